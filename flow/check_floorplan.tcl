source [file join [file dirname [info script]] setup.tcl]
set database [expr {[info exists ::env(FLOW_CHECK_DB)] ? $::env(FLOW_CHECK_DB) : "$build/place.odb"}]
set routed [expr {[info exists ::env(FLOW_CHECK_ROUTED)] && $::env(FLOW_CHECK_ROUTED)}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# OUTLINE
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set aspect [expr {($core_y1 - $core_y0) / ($core_x1 - $core_x0)}]
if {abs($aspect - $core_aspect) > 0.02 * $core_aspect} {
  fail [format "core is %.3f times as tall as wide, not %.1f" $aspect $core_aspect]
}
set outline [open [file join [file dirname $database] outline.txt]]
set start [lindex [regexp -inline -line {^utilization (\S+)} [read $outline]] 1]
close $outline
if {abs($start - $core_utilization) > 0.02} {
  fail [format "starting utilization is %.1f%%, not %.0f%%" [expr {100 * $start}] [expr {100 * $core_utilization}]]
}

# UTILIZATION
# Cells count where their centre lies. Taps and macros count towards the core,
# fillers do not, and a band's area excludes the macros and keep-outs inside it.
set control_y0 [expr {$core_y1 - $control_band_height}]
set lane_height [expr {($control_y0 - $core_y0) / $lane_count}]
set bands [list control $control_y0 $core_y1]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lappend bands "lane $lane" [expr {$core_y0 + $lane * $lane_height}] [expr {$core_y0 + ($lane + 1) * $lane_height}]
}
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocked [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend blocked [$blockage getBBox]
}
set used 0.0
set band_used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set used [expr {$used + $area}]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach {band y0 y1} $bands {
    if {$y >= $y0 && $y < $y1} {
      set before [expr {[dict exists $band_used $band] ? [dict get $band_used $band] : 0.0}]
      dict set band_used $band [expr {$before + $area}]
    }
  }
}
set core_utilization_placed [expr {$used / $core_area}]
puts [format "core utilization %.1f%%" [expr {100 * $core_utilization_placed}]]
if {$core_utilization_placed > $placed_utilization_limit} {
  fail [format "core utilization %.1f%% is over %.0f%%" [expr {100 * $core_utilization_placed}] [expr {100 * $placed_utilization_limit}]]
}
foreach {band y0 y1} $bands {
  set free [expr {($core_x1 - $core_x0) * ($y1 - $y0)}]
  foreach box $blocked {
    set overlap [expr {min([um [$box yMax]], $y1) - max([um [$box yMin]], $y0)}]
    if {$overlap > 0} {
      set free [expr {$free - $overlap * ([um [$box xMax]] - [um [$box xMin]])}]
    }
  }
  set share [expr {[dict exists $band_used $band] ? [dict get $band_used $band] / $free : 0.0}]
  puts [format "%s band utilization %.1f%%" $band [expr {100 * $share}]]
  if {$share > $placed_utilization_limit} {
    fail [format "%s band utilization %.1f%% is over %.0f%%" $band [expr {100 * $share}] [expr {100 * $placed_utilization_limit}]]
  }
}

# MACROS
# MY at the set distance from the west edge, in one column or in pairs, on the set
# pitch, each macro centred within the lane bands that work its bits.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  regexp {gen_macro\\?\[(\d+)\\?\]} [$inst getName] -> index
  dict set macros $index $inst
}
if {[dict size $macros] != 6} {
  fail "[dict size $macros] macros, not 6"
}
# The entry word holds eight word lanes of 34 bits, four in macros 0 to 2 and four
# in macros 3 to 5. Lane k works word lanes k, k + lane_count and so on.
set lane_bits {}
for {set word 0} {$word < 8} {incr word} {
  set base [expr {$word < 4 ? 34 * $word : 138 + 34 * ($word - 4)}]
  lappend lane_bits [expr {$word % $lane_count}] $base [expr {$base + 33}]
}
set slots [expr {$macro_arrangement eq "pairs" ? 3 : 6}]
dict for {index inst} $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ne "MY"} {
    fail "macro $name is turned [$inst getOrient], not MY"
  }
  set column_x [expr {$index < $slots ? $macro_column_x : $macro_east_column_x}]
  if {abs([um [$box xMin]] - $column_x) > 0.5} {
    fail [format "macro %s stands %.2f um from the west edge, not %.1f" $name [um [$box xMin]] $column_x]
  }
  set centre [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set low {}
  set high {}
  foreach {lane first last} $lane_bits {
    if {$last >= 46 * $index && $first <= 46 * $index + 45} {
      if {$low eq "" || $lane < $low} { set low $lane }
      if {$high eq "" || $lane > $high} { set high $lane }
    }
  }
  set band_low [expr {$core_y0 + $low * $lane_height}]
  set band_high [expr {$core_y0 + ($high + 1) * $lane_height}]
  if {$centre < $band_low || $centre > $band_high} {
    fail [format "macro %s centre %.2f lies outside lanes %d to %d (%.2f to %.2f)" $name $centre $low $high $band_low $band_high]
  }
  if {[dict exists $macros [expr {$index + 1}]] && ($index + 1) % $slots != 0} {
    set next [[dict get $macros [expr {$index + 1}]] getBBox]
    set pitch [um [expr {([$next yMin] + [$next yMax] - [$box yMin] - [$box yMax]) / 2}]]
    set least [expr {[um [$box dy]] + 2 * $macro_halo}]
    if {$pitch < $least - 0.3 || $pitch > $macro_pitch + 0.3} {
      fail [format "macros %d and %d are %.2f um apart, not between %.2f and %.1f" $index [expr {$index + 1}] $pitch $least $macro_pitch]
    }
  }

  # Hold keep-out in front of the pin edge, clear of every movable cell. The clock
  # tree stage opens it for the hold buffers, so a routed database has none.
  if {$routed} continue
  set strip {}
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] >= [$box xMax] && [$area xMin] - [$box xMax] < 2 * $dbu && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
      set strip $area
    }
  }
  if {$strip eq ""} {
    fail "macro $name has no hold keep-out at its pin edge"
  } elseif {[um [expr {[$strip xMax] - [$strip xMin]}]] < $hold_keepout_width - 0.01} {
    fail "the hold keep-out of macro $name is narrower than $hold_keepout_width um"
  } else {
    foreach other [$block getInsts] {
      if {[$other isFixed] || ![$other isPlaced]} continue
      set cell [$other getBBox]
      if {[$cell xMin] < [$strip xMax] && [$strip xMin] < [$cell xMax] && [$cell yMin] < [$strip yMax] && [$strip yMin] < [$cell yMax]} {
        fail "[$other getName] lies in the hold keep-out of macro $name"
        break
      }
    }
  }
}

# PINS
# Every pin on its edge and layer, in the stated order.
source [file join [file dirname [info script]] pin_order.tcl]
set edge_names {}
foreach {edge stretch names} $pin_groups {
  dict lappend edge_names $edge {*}$names
}
dict for {edge names} $edge_names {
  set layer [expr {$edge in {west east} ? $pin_layer_vertical_edges : $pin_layer_horizontal_edges}]
  set last -1
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "pin $name is missing"
      continue
    }
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
    if {$side ne $edge} {
      fail "pin $name is on the $side side, not $edge"
    }
    if {[[$box getTechLayer] getName] ne $layer} {
      fail "pin $name is on [[$box getTechLayer] getName], not $layer"
    }
    set along [expr {$edge in {west east} ? $y : $x}]
    if {$along <= $last} {
      fail "pin $name is out of order on the $edge edge"
    }
    set last $along
  }
}
set listed [concat {*}[dict values $edge_names]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
    fail "pin [$bterm getName] has no place in the pin order"
  }
}

# SLICES
# Every lane pipeline flop lies inside its lane's slice region.
set slice_x0 [expr {$core_x0 + round(($macro_east_column_x + $slice_west_offset - $core_x0) / $site_width) * $site_width}]
set outside 0
set pipeline 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^gen_lane\[(\d+)\]\.u_lane\.} $name -> lane]} continue
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr pipeline
  set box [$inst getBBox]
  set y0 [expr {$core_y0 + $lane * $lane_height}]
  if {[um [$box xMin]] < $slice_x0 - 1e-6 || [um [$box xMax]] > $core_x1 + 1e-6 || [um [$box yMin]] < $y0 - 1e-6 || [um [$box yMax]] > $y0 + $lane_height + 1e-6} {
    incr outside
    if {$outside <= 5} {
      fail "lane flop $name lies outside the slice region of lane $lane"
    }
  }
}
puts "slices: $pipeline lane pipeline flops, $outside outside their regions"
if {$pipeline == 0} {
  fail "no lane pipeline flops found"
}

# LANE EDGE
# With the lane edge regions (flow/lane_edge.tcl), each band's region lies east of
# the slices within its band's rows, every moved register (the response slots'
# data, the first pass's data and valid bits) belongs to its band's region and lies
# inside it, and each region's placed utilization, by the cells whose centre lies
# inside it, is within the placed limit.
source [file join [file dirname [info script]] lane_edge.tcl]
if {$lane_edge_regions} {
  set edge_boxes {}
  set edge_groups {}
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    set group [$block findGroup lane_edge_$lane]
    if {$group eq "NULL"} {
      fail "no lane edge region for lane $lane"
      continue
    }
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set y0 [expr {$core_y0 + $lane * $lane_height}]
    if {[um [$box yMin]] < $y0 - 1e-6 || [um [$box yMax]] > $y0 + $lane_height + 1e-6 || abs([um [$box xMax]] - $core_x1) > 1e-6} {
      fail [format "lane edge region of lane %d (%.3f, %.3f) to (%.3f, %.3f) leaves its band or the east edge" $lane \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    dict set edge_boxes $lane $box
    dict set edge_groups $lane $group
  }
  set moved 0
  set astray 0
  foreach inst [$block getInsts] {
    set name [lane_edge_name $inst]
    set lane [lane_edge_band $name]
    if {$lane < 0 || ![dict exists $edge_boxes $lane]} continue
    incr moved
    set box [dict get $edge_boxes $lane]
    set cell [$inst getBBox]
    if {[$inst getGroup] ne [dict get $edge_groups $lane] || [$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] \
          || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
      incr astray
      if {$astray <= 5} {
        fail "moved register $name lies outside the lane edge region of lane $lane"
      }
    }
  }
  puts "lane edge: $moved moved registers, $astray outside their regions"
  if {$moved != 2 * 256 + 128 + 8} {
    fail "lane edge: $moved moved registers found, not [expr {2 * 256 + 128 + 8}]"
  }
  dict for {lane box} $edge_boxes {
    set used 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_SPACER" || [$master isBlock] || ![$inst isPlaced]} continue
      set cell [$inst getBBox]
      set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
      set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
      if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
      set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set share [expr {$used / ([um [$box dx]] * [um [$box dy]])}]
    puts [format "lane_edge_%d region utilization %.1f%%" $lane [expr {100 * $share}]]
    if {$share > $placed_utilization_limit} {
      fail [format "lane_edge_%d region utilization %.1f%% is over %.0f%%" $lane [expr {100 * $share}] [expr {100 * $placed_utilization_limit}]]
    }
  }
}

# SCAN CHAINS
# Each chain runs from scan_in[i] through scan inputs to scan_out[i], through any
# buffers that repair put on the way. Chains 0 to 14 hold only core_clk flops and
# chain 15 only apb_clk flops, every flop is on one chain, and no chain ends on a
# synchronizer's first stage.
source [file join [file dirname [info script]] clock_root.tcl]

# Scan inputs and ports that a net reaches, directly or behind buffers.
proc chain_loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    lappend found port [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found flop $inst
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[chain_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

set on_chain {}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
for {set chain 0} {$chain < $scan_chains_core + 1} {incr chain} {
  set expected [expr {$chain < $scan_chains_core ? "core_clk" : "apb_clk"}]
  set loads [chain_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  set last ""
  set reaches 0
  while {1} {
    set next ""
    foreach {kind object} $loads {
      if {$kind eq "flop"} {
        set next $object
      } elseif {$object eq "scan_out\[$chain\]"} {
        set reaches 1
      }
    }
    if {$next eq "" || $reaches} break
    if {[dict exists $on_chain [$next getName]]} {
      fail "[$next getName] is on two chains or a loop"
      break
    }
    dict set on_chain [$next getName] $chain
    set root [clock_root [[$next findITerm CLK] getNet]]
    if {$root ne $expected} {
      fail "chain $chain holds [$next getName] on $root"
    }
    incr length
    set last $next
    set loads [chain_loads [[$next findITerm QN] getNet]]
  }
  if {!$reaches} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$last ne "" && [regexp {stage1} [$last getName]]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  }
  puts "chain $chain: $length flops on $expected"
}
if {[dict size $on_chain] != $flops} {
  fail "[expr {$flops - [dict size $on_chain]}] of $flops scan flops are on no chain"
}

# LAYERS AND GRID
# Signals route on M1 to M7 and the supply mesh uses M8 and M9.
if {$signal_layers ne "M1-M7"} {
  fail "signal layers are $signal_layers, not M1-M7"
}
foreach net {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M1 M2 M5 M6 M8 M9} {
    if {![dict exists $layers $layer]} {
      fail "$net has no straps on $layer"
    }
  }
}
# Two M5 straps of each rail cross every macro. Every bump pad that lies over the
# die at all has M9 straps under the part that does: three under each pad of a
# whole column, and two under a pad that the die's edge cuts.
proc straps {net layer} {
  global block
  set found {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} {
        lappend found [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return $found
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getName] [$inst getBBox]
  }
}
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
foreach net {VDD VSS} {
  set m5 [straps $net M5]
  foreach {name box} $macro_boxes {
    set across 0
    foreach strap $m5 {
      lassign $strap x0 y0 x1 y1
      if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y1 - $y0 > [$box dy] / 2 && $y0 < [$box yMax] && $y1 > [$box yMin]} {
        incr across
      }
    }
    if {$across < 2} {
      fail "$across $net M5 straps cross macro $name"
    }
  }

  # Pads column by column
  set m9 [straps $net M9]
  lassign [dict get $pad_first $net] first_x first_y
  for {set x $first_x} {$x - $pad_size / 2 < $die_x1} {set x [expr {$x + $pad_pitch}]} {
    set pad_x0 [expr {$x - $pad_size / 2}]
    set pad_x1 [expr {min($x + $pad_size / 2, $die_x1)}]
    set whole [expr {$x + $pad_size / 2 <= $die_x1}]
    set fewest ""
    for {set y $first_y} {$y - $pad_size / 2 < $die_y1} {set y [expr {$y + $pad_pitch}]} {
      set pad_y0 [expr {$y - $pad_size / 2}]
      set pad_y1 [expr {min($y + $pad_size / 2, $die_y1)}]
      set under 0
      foreach strap $m9 {
        lassign [lmap value $strap {um $value}] x0 y0 x1 y1
        if {$x0 >= $pad_x0 && $x1 <= $pad_x1 && $y0 < $pad_y1 && $y1 > $pad_y0} {
          incr under
        }
      }
      if {$whole} {
        if {$fewest eq "" || $under < $fewest} {
          set fewest $under
        }
      } elseif {$under < 2} {
        fail [format "%d %s M9 straps lie under the pad at (%.1f, %.1f) um, which reaches %.1f um over the die, where 2 are needed" \
          $under $net $x $y [expr {$pad_x1 - $pad_x0}]]
      }
    }
    if {$whole && $fewest < 3} {
      fail [format "%d %s M9 straps lie under the pad column at %.1f um" $fewest $net $x]
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > 7} {
          fail "pin [$bterm getName] lies above M7"
        }
      }
    }
  }
}

# MACRO CLOCK GATES
# From the clock tree on, each macro clock pin hangs on its own gate and buffer.
if {$routed} {
  source [file join [file dirname [info script]] macro_clocks.tcl]
  foreach failure [macro_clock_failures $block] {
    fail $failure
  }
}

if {[llength $failures]} {
  error "floorplan check: [llength $failures] failures"
}
puts "floorplan check: pass"
