set corners $::env(FLOW_CORNER)
set report_only 1
source [file join [file dirname [info script]] setup.tcl]
read_def $build/final.def
read_spef $build/final.spef
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# USED FLOPS
set patch [open $::env(FLOW_ECO_PATCH)]
set used_flops {}
foreach line [split [read $patch] \n] {
  if {[regexp {^\s*spare\s+(\S+)\s+DFF} $line -> name]} {
    lappend used_flops $name
  }
}
close $patch

# PATCHED PATHS
# The worst setup and hold path into each used spare flop and through each pin
# that the patch changed, on the final extraction at one corner.
set listing [open $build/changed_nets.txt]
set nets [split [string trim [read $listing]] \n]
close $listing
set report [open $build/eco_paths_$corners.rpt w]
set worst {}
foreach side {max min} {
  set slacks {}
  foreach name $nets {
    if {[string match spare_*_tie_* $name]} continue
    set pins [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"]
    foreach pin $pins {
      set path [lindex [find_timing_paths -through $pin -path_delay $side] 0]
      if {$path eq ""} continue
      lappend slacks [list [expr {[$path slack] * 1e12}] [get_full_name $pin] [get_full_name [$path pin]]]
    }
  }
  set slacks [lsort -real -index 0 $slacks]
  puts $report "[expr {$side eq "max" ? "setup" : "hold"}] through the patched pins, worst first:"
  foreach entry $slacks {
    puts $report [format "  %8.2f ps  through %s  to %s" {*}$entry]
  }
  lappend worst [format %.2f [lindex $slacks 0 0]]
}
puts $report ""
close $report
foreach name $used_flops {
  report_checks -path_delay max -through [get_pins $name/D] -format full_clock_expanded >> $build/eco_paths_$corners.rpt
  report_checks -path_delay min -through [get_pins $name/D] -format full_clock_expanded >> $build/eco_paths_$corners.rpt
}

# A used spare flop is a functional register, so its clock arrival counts in the
# register spread, midway between early and late as there.
set arrivals {}
foreach name $used_flops {
  set pin [get_pins $name/CLK]
  set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  lappend arrivals [format "%s %.1f ps" $name $arrival]
}
set report [open $build/eco_paths_$corners.rpt a]
puts $report "used flop arrival: [join $arrivals {, }]"
close $report
puts "ECO paths $corners: setup [lindex $worst 0] ps, hold [lindex $worst 1] ps; used flop arrival [join $arrivals {, }]"
