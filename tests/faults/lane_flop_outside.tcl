source flow/config.tcl
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LANE 3 FLOP
set flop ""
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {gen_lane\[3\].u_lane.*} $name] && [string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "no lane 3 pipeline flop"
}

# TWO LANES NORTH
# The shift is an even number of rows, so the flop keeps the orientation of its
# row. The slice flops are FIRM, which refuses a new origin, so the status is
# lifted for the move.
set core [$block getCoreArea]
set lane_height [expr {(double([$core dy]) / $dbu - $control_band_height) / $lane_count}]
set rows [expr {2 * round($lane_height / $row_height)}]
lassign [$flop getLocation] x y
set status [$flop getPlacementStatus]
$flop setPlacementStatus PLACED
$flop setLocation $x [expr {$y + round($rows * $row_height * $dbu)}]
$flop setPlacementStatus $status
puts "fault: [$flop getName] moved $rows rows north"

write_db $::env(FAULT_DB)
