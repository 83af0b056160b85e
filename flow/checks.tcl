# UNCONSTRAINED ENDPOINTS
# The constraints leave three kinds of endpoint without a clocked check on purpose:
# scan outputs and the scan inputs of the first flops, which are cut outside shift,
# and the first reset synchronizer stages, which have a maximum delay from their
# pins instead. Any other unconstrained endpoint stops the stage.
sta::with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
set unexpected {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} continue
  set starts [lmap start [get_fanin -to $name -startpoints_only] {get_full_name $start}]
  if {[regexp {^scan_out\[\d+\]$} $name]} continue
  if {[string match */SI $name] && [llength $starts] == 1 && [string match scan_in* [lindex $starts 0]]} continue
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
