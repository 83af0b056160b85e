set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_db $build/cts.odb
source [file join [file dirname [info script]] parasitics.tcl]
set block [ord::get_db_block]
source [file join [file dirname [info script]] control_band.tcl]
source [file join [file dirname [info script]] decap.tcl]

# CONSTRAINTS
# The port delays follow the mean clock arrival, which is read from the wires'
# estimate, so the constraints are read once more after it.
set ::clock_tree_built 1
read_modes
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_modes

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/route_congestion.rpt

# REPAIR AT GLOBAL ROUTE
# The routed clock trunks shift the arrivals by some ps, so setup and hold are
# repaired again on the global routes, with the hold delay cells freed as after
# the clock tree.
estimate_parasitics -global_routing
global_route -start_incremental
if {$route_repair_design} {
  repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
}
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use [get_lib_cells $hold_delay_cells]
join_control_band
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion_repaired.rpt

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
set report $build/route_global_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -path_group core_clk -group_path_count 30 -format end >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay max -path_group core_clk -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} >> $report
report_worst_slack -max
report_tns
report_worst_slack -min

# DECAP AND FILL
# The gaps take decap cells now, so that the router sees their first-metal
# shapes, since cells added after routing can break spacing to the wires. The
# filler puts the widest cell that fits first, so plain fillers take only what is
# narrower than the smallest decap.
filler_placement [concat $decap_cells $fill_cells]
global_connect
report_decap $build/route_decap.rpt

# DETAILED ROUTE
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

set markers [open $build/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $markers]]
close $markers
puts "Router violations: $violations"

# ANTENNAS
set antennas [check_antennas -report_file $build/route_antennas.rpt]
puts "Antenna violations: $antennas"

write_db $build/route.odb
write_def $build/route.def
