# The spread of core_clk arrivals at the register and macro clock pins at each
# corner, midway between early and late as the port budgets count them. The
# timer's skew report also counts the clock gates' own pins. With judge set, a
# macro clock pin outside its window at the slow or fast corner, or with an edge
# slower than the clock slew bound, stops the session.
proc report_clock_spread {report {judge 0}} {
  global corners block macro_master macro_clock_pin_names macro_clock_window clock_slew_bound
  set spread [open $report a]
  set failures {}
  foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -scene $corner] : {}}]
    set arrivals {}
    set macro_arrivals {}
    set spare_arrivals {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] || [string match spare_*_dff_* [$inst getName]]} {
        set pins [list "[$inst getName]/CLK"]
      } elseif {$master eq $macro_master} {
        set pins [lmap pin $macro_clock_pin_names {format "%s/%s" [$inst getName] $pin}]
      } else {
        continue
      }
      foreach pin $pins {
        if {[llength $corners] > 1} {
          sta::with_output_to_variable text {report_arrival {*}$scene -digits 3 [get_pins $pin]}
          if {![regexp {\(core_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} continue
        } else {
          if {"core_clk" ni [lmap clock [get_property [get_pins $pin] clocks] {get_name $clock}]} continue
          set early [get_property [get_pins $pin] arrival_min_rise]
          set late [get_property [get_pins $pin] arrival_max_rise]
          if {![string is double -strict $early] || ![string is double -strict $late]} continue
        }
        set arrival [expr {($early + $late) / 2}]
        if {$master eq $macro_master} {
          lappend macro_arrivals $arrival
          if {[llength $corners] == 1} {
            set slew [expr {max([get_property [get_pins $pin] slew_max_rise], [get_property [get_pins $pin] slew_max_fall])}]
            set line [format "macro clock %s %s: arrival %.1f ps (%.1f to %.1f), slew %.1f ps" $corner $pin $arrival $early $late $slew]
            puts $spread $line
            puts $line
            if {$judge && [dict exists $macro_clock_window $corner]} {
              lassign [dict get $macro_clock_window $corner] window_early window_late
              if {$arrival < $window_early || $arrival > $window_late} {
                lappend failures [format "%s at %.1f ps lies outside its window of %s to %s ps at the %s corner" \
                  $pin $arrival $window_early $window_late $corner]
              }
            }
            if {$judge && $slew >= $clock_slew_bound} {
              lappend failures [format "%s has a clock edge of %.1f ps at the %s corner, bound %s ps" $pin $slew $corner $clock_slew_bound]
            }
          }
        } elseif {![string match SDFH* $master]} {
          lappend spare_arrivals $arrival
        } else {
          lappend arrivals $arrival
        }
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set line [format "core_clk %s: %d registers, arrival %.1f to %.1f ps, mean %.1f, spread %.1f; macros %.1f to %.1f ps" \
      $corner [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
      [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
    puts $spread $line
    puts $line
    if {[llength $spare_arrivals]} {
      set line [format "core_clk %s spare flops: %d, arrival %.1f to %.1f ps" $corner [llength $spare_arrivals] \
        [tcl::mathfunc::min {*}$spare_arrivals] [tcl::mathfunc::max {*}$spare_arrivals]]
      puts $spread $line
      puts $line
    }
  }
  if {$judge && [llength $macro_arrivals] != 2 * [llength [lsearch -all -inline -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] "^$macro_master\$"]]} {
    lappend failures "[llength $macro_arrivals] macro clock pins are clocked by core_clk"
  }
  foreach failure $failures {
    puts $spread "FAIL $failure"
    puts "FAIL $failure"
  }
  close $spread
  if {[llength $failures]} {
    error "clock spread: [llength $failures] macro clock pins fail"
  }
}
