read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# APB_PSEL ON M9
# M9 runs north to south like M5, so the pin stays on the north edge.
set box [lindex [[lindex [[$block findBTerm apb_psel] getBPins] 0] getBoxes] 0]
set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
place_pin -pin_name apb_psel -layer M9 -location [list $x $y] -force_to_die_boundary
puts "fault: apb_psel moved to M9"

write_db $::env(FAULT_DB)
