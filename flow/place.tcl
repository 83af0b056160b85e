source [file join [file dirname [info script]] setup.tcl]
read_db $build/spares.odb
read_constraints $::env(FLOW_SDC)
source [file join [file dirname [info script]] parasitics.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
source [file join [file dirname [info script]] control_band.tcl]

# PORT BUFFERS
# Sign-off asks for a buffer of its own between each switching port and the
# logic, and synthesis left the APB and flush ports on logic gates. The setting
# is kept in the database, so that later repairs keep the buffers too. Without
# it, setup repair took the buffer of mem_rsp_data[52] out again.
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# The port buffering above skips an input held by case analysis, which left
# scan_in[15] on logic in r10. Each input port whose net still reaches anything
# but one buffer gets a buffer of its own here. Clock ports keep their tree, and
# unread inputs (the listed APB address and data bits) stay unloaded.
set buffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in {core_clk apb_clk}} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1} {
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[string match "BUF*" [$master getName]]} continue
  }
  set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer \
    -buffer_name port_buffer -net_name port_net]
  lappend buffered [$bterm getName]
}
puts "Port buffers added after buffer_ports: [llength $buffered] ($buffered)"

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZATION
join_control_band
detailed_placement
optimize_mirroring

# TIMING REPAIR
# Setup is repaired at the slow corner with the derates and uncertainty of the
# constraints. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup
join_control_band
detailed_placement
check_placement

source [file join [file dirname [info script]] supplies.tcl]

# REPORTS
estimate_parasitics -placement
set report $build/place_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
foreach group {core_clk apb_clk} {
  report_checks -path_delay max -path_group $group -group_path_count 5 -fields {slew cap fanout} >> $report
}
report_worst_slack -max
report_tns
report_worst_slack -min

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
