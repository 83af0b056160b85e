source flow/config.tcl
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ONE SLOT REGISTER INTO THE SLICES
# Bit 200 of slot 1 belongs to element 6, which lane 2 works in its second pass,
# so its place is lane 2's lane edge region. It moves 20 um west, into the
# slices, on its own row.
set flop ""
foreach inst [$block getInsts] {
  if {[string match {u_writeback.gen_slot\[1\].data\[200\]*} [string map {\\ {}} [$inst getName]]]} {
    set flop $inst
  }
}
if {$flop eq ""} {
  error "no register for bit 200 of slot 1"
}
lassign [$flop getLocation] x y
set status [$flop getPlacementStatus]
$flop setPlacementStatus PLACED
$flop setLocation [expr {$x - round(20 * $dbu)}] $y
$flop setPlacementStatus $status
puts "fault: [$flop getName] moved 20 um west"

write_db $::env(FAULT_DB)
