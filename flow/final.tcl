set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_db $build/eco.odb
source [file join [file dirname [info script]] parasitics.tcl]
set block [ord::get_db_block]

# FILL
# Every gap in the rows gets a filler so that the wells and rails run through.
# Decap cells are left out, since cells added after routing can break spacing to
# the wires, and the taps stay as they are.
filler_placement $fill_cells
global_connect
check_placement
source [file join [file dirname [info script]] supplies.tcl]

# The netlist leaves out the fillers, which have no pins but their supplies.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# TIMING ON EXTRACTED WIRES
# The router's own extraction, read after the outputs are written, since it
# drops the router's patches. It is handed to the timer at once (-for_timing):
# without that the timer saw no wires at all, and r09 read a hold miss there
# that sign-off, on extracted wires, did not see.
set ::clock_tree_built 1
read_modes
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set report $build/final_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_design_area >> $report
foreach corner $corners {
  report_clock_latency -scenes $corner >> $report
}
source [file join [file dirname [info script]] clock_spread.tcl]
report_clock_spread $report
report_checks -path_delay max -path_group core_clk -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay max -path_group core_clk -group_path_count 3 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
