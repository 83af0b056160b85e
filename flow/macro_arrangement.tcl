source [file join [file dirname [info script]] setup.tcl]
set database [expr {[info exists ::env(FLOW_COMPARE_DB)] ? $::env(FLOW_COMPARE_DB) : "$build/cts.odb"}]
read_db $database
read_constraints $::env(FLOW_SDC)
source [file join [file dirname [info script]] parasitics.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $build/macro_arrangement.rpt w]
proc line {text} {
  global report
  puts $report $text
  puts "Macro arrangement: $text"
}

# MACRO PATHS
# Read data through the lanes' X0 stage, the address and enables into the
# macros, and the ingress control paths from the west pins.
estimate_parasitics -placement
set macros [get_cells -filter "ref_name == $macro_master" *]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
foreach {label arguments} [list \
  "read data" [list -through $macro_outputs] \
  "macro inputs" [list -to $macro_inputs] \
  "ingress" [list -from [get_ports in_*]]] {
  set ends [find_timing_paths -path_delay max {*}$arguments]
  if {![llength $ends]} {
    error "macro arrangement: no path for $label"
  }
  line [format "%s setup %.2f ps" $label [get_property [lindex $ends 0] slack]]
}

# HOLD CELLS AT THE MACRO INPUTS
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
    if {$driver eq "NULL" || ![string match HB* [[$driver getMaster] getName]]} break
    incr hold_cells
    set net [[$driver findITerm A] getNet]
  }
}
line "$hold_cells hold cells at the macro inputs"

# M6 ACROSS THE MACROS
# Only M6 runs east-west above the macros' blockage. A net with a pin on a macro
# crosses another macro when the bounding box of its pins spans that macro's
# width within its height. Tracks are M6's free ones over the macro's height.
set m6 [[[ord::get_db] getTech] findLayer M6]
set pitch [$m6 getPitch]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set crossing 0
  foreach other [$block getInsts] {
    if {![[$other getMaster] isBlock] || $other eq $macro} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set x0 [$box xMax]
      set x1 [$box xMin]
      set y [lindex [$iterm getAvgXY] 2]
      foreach pin [$net getITerms] {
        lassign [$pin getAvgXY] found x y_pin
        if {$found} {
          set x0 [expr {min($x0, $x)}]
          set x1 [expr {max($x1, $x)}]
        }
      }
      if {$x0 <= [$box xMin] && $x1 >= [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        incr crossing
      }
    }
  }
  set supply 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} continue
        set overlap [expr {min([$wire yMax], [$box yMax]) - max([$wire yMin], [$box yMin])}]
        if {$overlap > 0 && [$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin]} {
          incr supply [expr {($overlap + $pitch - 1) / $pitch + 1}]
        }
      }
    }
  }
  set tracks [expr {[$box dy] / $pitch - $supply}]
  if {$crossing} {
    line [format "%s: %d nets cross it on M6, %d free M6 tracks (%.0f%%)" [$macro getName] $crossing $tracks \
      [expr {100.0 * $crossing / $tracks}]]
  }
}

# CONGESTION
# A global route of the database gives the overflow (in the log) and the
# congested cells.
global_route -congestion_iterations 30 -congestion_report_file $build/macro_arrangement_congestion.rpt -allow_congestion
close $report
