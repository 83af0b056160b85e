# UNCONSTRAINED ENDPOINTS
# The first stages of the reset synchronizers are timed by a maximum delay from
# their pins, not by a clock, and check_setup lists them. Any other unconstrained
# endpoint stops the stage.
sta::with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
set unexpected {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} continue
  set starts [lmap start [get_fanin -to $name -startpoints_only] {get_full_name $start}]
  if {[string match */D $name] && [llength $starts] && ![llength [lsearch -all -inline -not -regexp $starts {^(core|apb)_rst_n$}]]} continue
  lappend unexpected $name
}
if {[llength $unexpected]} {
  puts $text
  error "unconstrained endpoints: [lrange $unexpected 0 9]"
}

# MACROS
# Every macro is fixed, turned MY, inside the core, on the site grid and clear of
# every other macro.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro $name is not fixed"
  }
  if {[$inst getOrient] ne "MY"} {
    error "macro $name is turned [$inst getOrient], not MY"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width} {
    error "macro $name is off the site grid"
  }
  foreach {other x0 y0 x1 y1} $macro_boxes {
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      error "macro $name overlaps $other"
    }
  }
  lappend macro_boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
puts "Checks: constraints and macros hold"
