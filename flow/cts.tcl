set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_db $build/place.odb
read_constraints $::env(FLOW_SDC)
source [file join [file dirname [info script]] parasitics.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] clock_root.tcl]
source [file join [file dirname [info script]] control_band.tcl]

# CLOCK WIRES
# The tree's nets are routed on M4 and above, so they are estimated with M5's
# values in place of the platform's clock estimate, which is near M1's.
set_wire_rc -clock -layer M5

# SRAM CLOCK GATES
# Each macro clock pin has a clock gate of its own in the netlist. The tree builder
# would put the gates on a tree of their own, clocked well before the registers
# that the macros exchange data with, so the gates leave the clock net here and
# are hung on the register tree once it stands. Each gate goes to its pin, just
# east of the hold keep-out, where its leaf buffer will stand too.
proc macro_clock_gate {iterm} {
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
      return [$other getInst]
    }
  }
  error "macro clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
}

proc keepout_edge {inst} {
  global block dbu
  set box [$inst getBBox]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] >= [$box xMax] && [$area xMin] - [$box xMax] < 2 * $dbu && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
      return [$area xMax]
    }
  }
  error "macro [$inst getName] has no hold keep-out"
}

set macro_clock_pins {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set edge [keepout_edge $inst]
  foreach pin $macro_clock_pin_names {
    set iterm [$inst findITerm $pin]
    set gate [macro_clock_gate $iterm]
    lassign [$iterm getAvgXY] found pin_x pin_y
    $gate setLocation $edge [expr {$pin_y - [[$gate getMaster] getHeight] / 2}]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] disconnect
    lappend macro_clock_pins $iterm
    lappend macro_gates $gate
  }
}

# GATES OF THE MOVED GROUPS (four-lane derivative, flow/lane_edge.tcl)
lane_edge_place_gates

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -max_sink_slew $clock_max_sink_slew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# CLOCK LEAVES
# Leaf nets of the core_clk register tree, with their drivers' places.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc register_leaves {} {
  global block
  set leaves {}
  foreach net [$block getNets] {
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set registers {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend registers [$iterm getInst]
      }
    }
    if {![llength $registers] || [clock_root $net] ne "core_clk"} continue
    lassign [$driver getAvgXY] found x y
    lappend leaves $net $x $y $registers
  }
  return $leaves
}

# SRAM CLOCK BUFFERS
# Each gate drives its pin through a leaf buffer beside it, since the gate alone
# gives a slow edge at the pin's load. The gate hangs on the tree net, among those
# above the ungated register leaves whose drivers stand nearest, that brings the
# pin closest to the middle of its window at the slow corner. The levels of one
# branch lie about 45 ps apart, so the nets of several branches are tried, and a
# pin that still comes more than a set limit early gets a levelling buffer ahead
# of its gate.
proc slow_arrival {pin} {
  sta::with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin]}
  if {![regexp {\(core_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    return ""
  }
  return $late
}

proc ungated_leaves {} {
  set leaves {}
  foreach {net leaf_x leaf_y registers} [register_leaves] {
    set upstream $net
    set gated 0
    while {[set driver [clock_driver $upstream]] ne "NULL"} {
      set driver_inst [$driver getInst]
      if {[string match ICG* [[$driver_inst getMaster] getName]]} {
        set gated 1
        break
      }
      set upstream [[$driver_inst findITerm A] getNet]
    }
    if {!$gated} {
      lappend leaves $net $leaf_x $leaf_y
    }
  }
  return $leaves
}

lassign [dict get $macro_clock_window slow] window_early window_late
set window_middle [expr {($window_early + $window_late) / 2.0}]
set leaves [ungated_leaves]
foreach iterm $macro_clock_pins gate $macro_gates {
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  lassign [$iterm getAvgXY] found x y
  set buffer [insert_buffer -load_pins [list $pin] -buffer_cell $macro_clock_buffer \
    -buffer_name macro_clock -net_name macro_clock \
    -location [list [expr {double([lindex [$gate getLocation] 0]) / $dbu}] [expr {double($y) / $dbu}]]]
  set_dont_touch $buffer

  set nearest {}
  foreach {net leaf_x leaf_y} $leaves {
    lappend nearest [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $net]
  }
  set candidates {}
  foreach leaf [lrange [lsort -integer -index 0 $nearest] 0 [expr {$macro_clock_leaves - 1}]] {
    set upstream [[[clock_driver [lindex $leaf 1]] getInst] findITerm A]
    while {$upstream ne "NULL" && [set net [$upstream getNet]] ne "NULL"} {
      if {[lsearch -exact $candidates $net] < 0} {
        lappend candidates $net
      }
      set driver [clock_driver $net]
      if {$driver eq "NULL"} break
      set upstream [[$driver getInst] findITerm A]
    }
  }
  set clock [$gate findITerm CLK]
  set chosen ""
  set chosen_arrival ""
  set tried {}
  foreach net $candidates {
    $clock connect $net
    estimate_parasitics -placement
    set arrival [slow_arrival $pin]
    $clock disconnect
    if {$arrival eq ""} continue
    lappend tried [format "%s %.1f" [$net getName] $arrival]
    if {$chosen eq "" || abs($arrival - $window_middle) < abs($chosen_arrival - $window_middle)} {
      set chosen $net
      set chosen_arrival $arrival
    }
  }
  if {$chosen eq ""} {
    error "macro clock: no tree net clocks $pin"
  }
  $clock connect $chosen
  set level ""
  if {$chosen_arrival < $window_middle - $macro_clock_level_limit} {
    lassign [$gate getLocation] gate_x gate_y
    set level [insert_buffer -load_pins [list "[$gate getName]/CLK"] -buffer_cell $clock_level_buffer \
      -buffer_name macro_clock_level -net_name macro_clock_level \
      -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]]]
    estimate_parasitics -placement
    set levelled [slow_arrival $pin]
    if {abs($levelled - $window_middle) < abs($chosen_arrival - $window_middle)} {
      set_dont_touch $level
      puts [format "Macro clock: %s levelled from %.1f to %.1f ps" $pin $chosen_arrival $levelled]
      set chosen_arrival $levelled
    } else {
      remove_buffers [list [get_full_name $level]]
      set level ""
    }
  }
  set_dont_touch [get_cells [$gate getName]]
  puts [format "Macro clock: %s on %s through gate %s, %.1f ps at the slow corner (tried %s)" $pin \
    [$chosen getName] [$gate getName] $chosen_arrival [join $tried ", "]]
}
estimate_parasitics -placement

join_control_band
detailed_placement
foreach inst [$block getInsts] {
  if {[lsearch -exact $macro_gates $inst] >= 0 || [string match macro_clock* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# SPARE FLOPS
# The spare flops have their clock leaves now and are kept from here on, as the
# other spares are since their insertion.
set kept 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_.*_dff_\d+$} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "Spare flops kept: $kept"

# LEAF LEVELLING
# The tree builder balances gated branches coarsely, and a few leaves behind clock
# gates arrive 20 to 30 ps before the rest (lane 7's W registers, lanes 0 and 1's
# X0 registers, which have one buffer fewer). Each leaf that is more than the set
# limit before the tree's mean gets one buffer behind its driver, and the buffer
# is kept out of later repair. The mean is taken once, before any leaf is
# delayed: measured again every round it rose with each delayed leaf, and r12
# stopped after two rounds with the X0 leaves 21 ps early, while more rounds
# against a 10 ps limit delayed more leaves each round. A levelled leaf that
# lands more than the late limit after the mean gets the stronger buffer.
proc leaf_means {} {
  set means {}
  foreach {net x y registers} [register_leaves] {
    set sum 0.0
    foreach inst $registers {
      set sum [expr {$sum + [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]}]
    }
    lappend means $net [expr {$sum / [llength $registers]}] [llength $registers]
  }
  return $means
}

estimate_parasitics -placement
set sum 0.0
set count 0
foreach {net leaf_mean registers} [leaf_means] {
  set sum [expr {$sum + $leaf_mean * $registers}]
  incr count $registers
}
set reference [expr {$sum / $count}]
for {set round 0} {$round < $clock_level_rounds} {incr round} {
  set delayed 0
  foreach {net leaf_mean registers} [leaf_means] {
    if {$leaf_mean > $reference - $clock_early_limit} continue
    set buffer [insert_buffer -net [$net getName] -buffer_cell $clock_level_buffer \
      -buffer_name clock_level -net_name clock_level]
    set_dont_touch $buffer
    incr delayed
  }
  puts [format "Leaf levelling: mean arrival %.1f ps, %d leaves delayed" $reference $delayed]
  if {!$delayed} break
  join_control_band
  detailed_placement
  estimate_parasitics -placement
}
set resized 0
foreach {net leaf_mean registers} [leaf_means] {
  set driver [[clock_driver $net] getInst]
  if {![string match clock_level* [$driver getName]] || $leaf_mean < $reference + $clock_late_limit} continue
  unset_dont_touch [get_cells [$driver getName]]
  replace_cell [get_cells [$driver getName]] [get_lib_cells $clock_level_late_buffer]
  set_dont_touch [get_cells [$driver getName]]
  incr resized
}
puts "Leaf levelling: $resized levelling buffers sized up"
estimate_parasitics -placement

# SCAN ORDER
# A shift path between flops on different clock branches pays the derates on
# both branches below the point where they part, which is 20 to 25 ps at the fast
# corner between two entries of the match unit, so stitching by place alone left
# about 2,400 hold buffers on shift paths (r12). Each chain keeps its flops and
# both ends, and is walked again from its first flop. The next flop is the
# cheapest of the next few unvisited ones in the stitched order, by distance plus
# a price on its hold risk: the capture's late arrival less the launch's early
# one, less the pessimism that the common clock path takes back. A flop left
# behind by more than the window is taken at once, so no long wire runs back to
# it at the end.
proc fast_arrival {pin} {
  global fast_arrivals
  if {![dict exists $fast_arrivals $pin]} {
    sta::with_output_to_variable text {report_arrival -scene fast -digits 3 [get_pins $pin]}
    if {![regexp {\((core|apb)_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> clock early late]} {
      error "scan order: no clock arrival at $pin"
    }
    dict set fast_arrivals $pin [list $early $late]
  }
  return [dict get $fast_arrivals $pin]
}
set fast_arrivals [dict create]

proc clock_path {inst} {
  global clock_paths
  if {![dict exists $clock_paths $inst]} {
    set path {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} break
      set buffer [$driver getInst]
      lappend path "[$buffer getName]/[[$driver getMTerm] getName]"
      set input [$buffer findITerm A]
      if {$input eq "NULL"} {
        set input [$buffer findITerm CLK]
      }
      set net [$input getNet]
    }
    dict set clock_paths $inst $path
  }
  return [dict get $clock_paths $inst]
}
set clock_paths [dict create]

proc hold_risk {from to} {
  set common ""
  set capture_path [clock_path $to]
  foreach pin [clock_path $from] {
    if {$pin in $capture_path} {
      set common $pin
      break
    }
  }
  set credit 0.0
  if {$common ne ""} {
    lassign [fast_arrival $common] early late
    set credit [expr {$late - $early}]
  }
  set launch [lindex [fast_arrival "[$from getName]/CLK"] 0]
  set capture [lindex [fast_arrival "[$to getName]/CLK"] 1]
  return [expr {$capture - $launch - $credit}]
}

proc scan_cost {from to} {
  global scan_order_free_risk scan_order_price dbu
  lassign [$from getLocation] from_x from_y
  lassign [$to getLocation] to_x to_y
  set distance [expr {double(abs($to_x - $from_x) + abs($to_y - $from_y)) / $dbu}]
  return [expr {$distance + $scan_order_price * max(0.0, [hold_risk $from $to] - $scan_order_free_risk)}]
}

proc risky_links {chain} {
  global scan_order_free_risk
  set count 0
  for {set index 1} {$index < [llength $chain]} {incr index} {
    if {[hold_risk [lindex $chain $index-1] [lindex $chain $index]] > $scan_order_free_risk} {
      incr count
    }
  }
  return $count
}

set record [open $build/scan_chains.txt]
set chains {}
while {[gets $record line] >= 0} {
  lappend chains [lmap name [lrange $line 4 end] {$block findInst $name}]
}
close $record

set late_before 0
set late_after 0
set reordered {}
foreach chain $chains {
  incr late_before [risky_links $chain]
  set last [lindex $chain end]
  set waiting [lrange $chain 1 end-1]
  set order [list [lindex $chain 0]]
  set reached 0
  while {[llength $waiting]} {
    set current [lindex $order end]
    set pick 0
    if {$reached - [lsearch -exact $chain [lindex $waiting 0]] < $scan_order_window} {
      set best ""
      set window [lrange $waiting 0 [expr {$scan_order_window - 1}]]
      for {set index 0} {$index < [llength $window]} {incr index} {
        set cost [scan_cost $current [lindex $window $index]]
        if {$best eq "" || $cost < $best} {
          set best $cost
          set pick $index
        }
      }
    }
    set next [lindex $waiting $pick]
    set reached [expr {max($reached, [lsearch -exact $chain $next])}]
    lappend order $next
    set waiting [lreplace $waiting $pick $pick]
  }
  lappend order $last
  incr late_after [risky_links $order]
  lappend reordered $order
}

foreach order $reordered {
  for {set index 1} {$index < [llength $order]} {incr index} {
    set from [lindex $order $index-1]
    set net [[$from findITerm QN] getNet]
    set input [[lindex $order $index] findITerm SI]
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
    }
  }
}
set record [open $build/scan_chains_cts.txt w]
set index 0
foreach order $reordered {
  puts $record "chain $index [llength $order] [lmap inst $order {$inst getName}]"
  incr index
}
close $record
puts "Scan order: $late_before shift links with a hold risk over $scan_order_free_risk ps at the fast corner before, $late_after after"

# HOLD KEEP-OUTS
# The strips in front of the macro pin edges were kept free for hold buffers and
# are opened now, just before hold repair.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# CONSTRAINTS AGAIN
# Port delays are given against the mean clock arrival at the registers, which is
# known only once the tree stands.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
read_modes

file delete -force $build/cts_lane_edge_hold.rpt
lane_edge_hold_report $build/cts_lane_edge_hold.rpt "after the tree"

# TIMING REPAIR
repair_timing -setup -setup_margin $cts_setup_margin

# The hold delay cells are barred from synthesis and setup repair and freed for
# hold repair alone, where one of them does the work of three of the smallest
# buffers.
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $cts_hold_margin
set_dont_use [get_lib_cells $hold_delay_cells]
join_control_band
detailed_placement
check_placement

source [file join [file dirname [info script]] supplies.tcl]

# REPORTS
estimate_parasitics -placement
set report $build/cts_timing.rpt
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
lane_edge_gate_report $report
lane_edge_hold_report $report "after the tree's repair"
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
foreach group {core_clk apb_clk} {
  report_checks -path_delay max -path_group $group -group_path_count 5 -fields {slew cap fanout} >> $report
  report_checks -path_delay min -path_group $group -group_path_count 5 -fields {slew cap fanout} >> $report
}
report_worst_slack -max
report_worst_slack -min

source [file join [file dirname [info script]] macro_clocks.tcl]
set failures [macro_clock_failures $block]
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "macro clock check: [llength $failures] failures"
}
puts "macro clock check: pass"

write_db $build/cts.odb
write_def $build/cts.def
