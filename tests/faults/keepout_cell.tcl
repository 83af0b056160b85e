source flow/config.tcl
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HOLD KEEP-OUT OF MACRO 1
set macro [[$block findInst {u_store.gen_macro\[1\].u_sram.u_macro}] getBBox]
set strip ""
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  if {[$area xMin] >= [$macro xMax] && [$area xMin] - [$macro xMax] < 2 * $dbu && [$area yMin] <= [$macro yMin] && [$area yMax] >= [$macro yMax]} {
    set strip $area
  }
}
if {$strip eq ""} {
  error "macro 1 has no hold keep-out"
}

# A BUFFER INTO IT
# The buffer lands on the first site inside the strip, ten rows above its foot.
set buffer ""
foreach inst [$block getInsts] {
  if {![$inst isFixed] && [$inst isPlaced] && [string match BUF* [[$inst getMaster] getName]]} {
    set buffer $inst
    break
  }
}
set core [$block getCoreArea]
set site [expr {round($site_width * $dbu)}]
set row [expr {round($row_height * $dbu)}]
set x [expr {[$core xMin] + (([$strip xMin] - [$core xMin] + $site - 1) / $site) * $site}]
set y [expr {[$core yMin] + (([$strip yMin] - [$core yMin] + $row - 1) / $row + 10) * $row}]
$buffer setLocation $x $y
puts "fault: [$buffer getName] moved to ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"

write_db $::env(FAULT_DB)
