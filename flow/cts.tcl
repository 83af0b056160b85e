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

# SRAM CLOCK PINS
# The tree builder would put the twelve macro clock pins on a tree of their own,
# clocked well before the registers that they exchange data with. They leave the
# clock net here and are hung on the register tree once it stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  foreach pin $macro_clock_pin_names {
    set iterm [$inst findITerm $pin]
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}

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
# Each macro gets a leaf buffer of its own, a sibling of the ungated register leaf
# whose driver stands nearest. The two clock pins load 50 fF, three times a leaf of
# registers, so sharing a register leaf clocked the macro 40 ps late.
set macro_pins {}
foreach iterm $macro_clock_pins {
  dict lappend macro_pins [$iterm getInst] $iterm
}
dict for {inst iterms} $macro_pins {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  set best ""
  set best_distance 0
  foreach {net leaf_x leaf_y registers} [register_leaves] {
    set gated 0
    set upstream $net
    while {[set driver [clock_driver $upstream]] ne "NULL"} {
      set driver_inst [$driver getInst]
      if {[string match ICG* [[$driver_inst getMaster] getName]]} {
        set gated 1
        break
      }
      set upstream [[$driver_inst findITerm A] getNet]
    }
    if {$gated} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set parent [[[[clock_driver $best] getInst] findITerm A] getNet]
  set names {}
  foreach iterm $iterms {
    $iterm connect $parent
    lappend names "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  set buffer [insert_buffer -load_pins $names -buffer_cell $macro_clock_buffer \
    -buffer_name macro_clock -net_name macro_clock \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  set_dont_touch $buffer
  puts [format "Macro clock: %s beside %s, %.1f um away" [$inst getName] [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}

join_control_band
detailed_placement

# LEAF LEVELLING
# The tree builder balances gated branches coarsely, and a few leaves behind clock
# gates arrive 20 to 30 ps before the rest (lane 7's W registers). Each leaf that
# is more than the set limit early gets one buffer behind its driver, and the
# buffer is kept out of later repair.
estimate_parasitics -placement
for {set round 0} {$round < 2} {incr round} {
  set leaf_means {}
  set sum 0.0
  set count 0
  foreach {net x y registers} [register_leaves] {
    set leaf_sum 0.0
    foreach inst $registers {
      set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
      set leaf_sum [expr {$leaf_sum + $arrival}]
    }
    lappend leaf_means $net [expr {$leaf_sum / [llength $registers]}]
    set sum [expr {$sum + $leaf_sum}]
    incr count [llength $registers]
  }
  set mean [expr {$sum / $count}]
  set delayed 0
  foreach {net leaf_mean} $leaf_means {
    if {$leaf_mean > $mean - $clock_early_limit} continue
    set buffer [insert_buffer -net [$net getName] -buffer_cell $clock_level_buffer \
      -buffer_name clock_level -net_name clock_level]
    set_dont_touch $buffer
    incr delayed
  }
  puts [format "Leaf levelling: mean arrival %.1f ps, %d leaves delayed" $mean $delayed]
  if {!$delayed} break
  join_control_band
  detailed_placement
  estimate_parasitics -placement
}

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
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
foreach group {core_clk apb_clk} {
  report_checks -path_delay max -path_group $group -group_path_count 5 -fields {slew cap fanout} >> $report
  report_checks -path_delay min -path_group $group -group_path_count 5 -fields {slew cap fanout} >> $report
}
report_worst_slack -max
report_worst_slack -min

write_db $build/cts.odb
write_def $build/cts.def
