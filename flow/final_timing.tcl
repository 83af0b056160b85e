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

# MACRO PATHS
# The read data out of the register files, the address, enable and data into
# them, and the hold cells on the way in.
if {$mode eq "func"} {
  set macros [get_cells -filter "ref_name == $macro_master" *]
  set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
  set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
  set paths {}
  foreach {label side through} [list "read data" max $macro_outputs "read data" min $macro_outputs \
                                     "macro inputs" max $macro_inputs "macro inputs" min $macro_inputs] {
    if {$through eq $macro_outputs} {
      set ends [find_timing_paths -path_delay $side -through $through]
    } else {
      set ends [find_timing_paths -path_delay $side -to $through]
    }
    if {![llength $ends]} {
      error "macro paths: no $side path for $label"
    }
    lappend paths [format "%s %s %.2f ps" $label [expr {$side eq "max" ? "setup" : "hold"}] \
      [get_property [lindex $ends 0] slack]]
  }
  set hold_cells 0
  foreach pin $macro_inputs {
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    while {$net ne "NULL"} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![regexp {^hold\d+$|^HB} [expr {[regexp {^hold\d+$} [$driver getName]] ? [$driver getName] : [[$driver getMaster] getName]}]]} break
      incr hold_cells
      set net [[$driver findITerm A] getNet]
    }
  }
  set line "macro paths $grade $corners: [join $paths {, }], $hold_cells hold cells at the macro inputs"
  set summary [open $report a]
  puts $summary $line
  close $summary
  puts $line
}

source [file join [file dirname [info script]] clock_spread.tcl]
report_clock_spread $report [expr {$mode eq "func"}]

report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
