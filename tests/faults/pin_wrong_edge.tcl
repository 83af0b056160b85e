read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set top [expr {double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron]}]

# IN_VALID ON THE NORTH EDGE
# It goes between core_rst_n and core_clk, on the layer of the north pins.
place_pin -pin_name in_valid -layer M5 -location [list 38.208 $top] -force_to_die_boundary
puts "fault: in_valid placed on the north edge"

write_db $::env(FAULT_DB)
