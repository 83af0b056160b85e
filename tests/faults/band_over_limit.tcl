source flow/config.tcl
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BANDS
set core [$block getCoreArea]
set control_y0 [expr {[$core yMax] - round($control_band_height * $dbu)}]
set lane_height [expr {double($control_y0 - [$core yMin]) / $lane_count}]
set rows [expr {2 * round($lane_height / $dbu / (2 * $row_height))}]
set shift [expr {round($rows * $row_height * $dbu)}]

# CONTROL CELLS INTO THE TOP LANE
# The cells in the lowest lane height of the control band, east of the slice
# boundary, drop by that height. Cells west of it would land in a macro keep-out.
set slice_x0 [expr {round(($macro_east_column_x + $slice_west_offset) * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || ![$inst isPlaced] || [[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  if {[$box yMin] < $control_y0 || [$box yMin] >= $control_y0 + $shift || [$box xMin] < $slice_x0} continue
  lassign [$inst getLocation] x y
  $inst setLocation $x [expr {$y - $shift}]
  incr moved
}
puts "fault: $moved control band cells moved $rows rows south"

write_db $::env(FAULT_DB)
