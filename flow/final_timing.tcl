set corners $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set grade $::env(FLOW_GRADE)
set report_only 1
source [file join [file dirname [info script]] setup.tcl]
read_def $build/final.def
read_spef $build/final.spef
set block [ord::get_db_block]

# TIMING ON EXTRACTED WIRES
# One corner and one mode to a session, on sign-off's extraction, since with both
# corners loaded the port budgets, which follow the mean clock arrival, took the
# slow corner's arrival and read setup 3 ps kinder at the slow corner. The timer
# reads the DEF, as its database format differs from the flow's.
set ::clock_tree_built 1
read_constraints [expr {$mode eq "func" ? $::env(FLOW_SDC) : $::env(FLOW_SHIFT_SDC)}]
set slack {}
foreach side {max min} {
  lappend slack [format %.2f [expr {[sta::worst_slack_cmd $side] * 1e12}]]
}
set report $build/final_timing_${grade}_${mode}_${corners}.rpt
set summary [open $report w]
puts $summary "final timing $grade $mode $corners: setup [lindex $slack 0] ps, hold [lindex $slack 1] ps"
close $summary
puts "final timing $grade $mode $corners: setup [lindex $slack 0] ps, hold [lindex $slack 1] ps"
report_tns >> $report
report_tns -min >> $report
report_clock_latency >> $report
source [file join [file dirname [info script]] clock_spread.tcl]
report_clock_spread $report [expr {$mode eq "func"}]
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
