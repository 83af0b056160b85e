# LANE EDGE (four-lane derivative)
# The plan's section Derivative: the lane edge gives the reasons. Two settings:
#   lane_edge_regions   the response slots' data and the first pass's data and valid
#                       registers go to the lane bands by element (elements k and
#                       k + 4 to band k), east of the slices, each band in a region
#                       of its own with the logic between them and the lanes or pins
#   control_band_cones  logic that synthesis named after no unit joins the control
#                       band where it reads control band registers (the match
#                       unit's address compare)
# Synthesis names a combinational cell only by its unit, or by none where it merged
# logic across units, so the logic is found by connectivity: a cell joins a group
# when every one of its inputs is driven by a member of that group or by a net of
# more than lane_edge_fanout loads (selects and broadcast addresses), and at least
# one is driven by a member. A cell that joins may bring its own loads in, so the
# rule runs until no cell joins.

foreach {setting value} {lane_edge_regions 0 control_band_cones 0 lane_edge_fanout 16} {
  if {![info exists $setting]} {
    set $setting $value
  }
}

# The band of a moved register, or -1.
proc lane_edge_band {name} {
  global lane_count
  if {[regexp {^u_writeback\.gen_slot\[\d\]\.data\[(\d+)\]} $name -> bit]} {
    return [expr {($bit / 32) % $lane_count}]
  }
  if {[regexp {^u_writeback\.gen_two_pass\.first_data\[(\d+)\]} $name -> bit]} {
    return [expr {$bit / 32}]
  }
  if {[regexp {^u_writeback\.gen_two_pass\.first_valid\[(\d+)\]} $name -> bit]} {
    return [expr {$bit / 2}]
  }
  return -1
}

# A cell that leaves the control band by name: a moved register or the clock gate
# of a moved group. The gates join no group, so that global placement puts each
# among the registers it clocks.
proc lane_edge_moved {inst} {
  global lane_edge_regions
  if {!$lane_edge_regions} {
    return 0
  }
  set name [lane_edge_name $inst]
  if {[lane_edge_band $name] >= 0} {
    return 1
  }
  return [regexp {^u_writeback\.(gen_slot\[\d\]|gen_two_pass)\.u_gate\.} $name]
}

# A cell named after no unit but the write-back: unnamed logic, repair buffers and
# port buffers.
proc lane_edge_unit_free {name} {
  set unit [lindex [split $name .] 0]
  return [expr {![regexp {^(gen_lane\[|u_)} $unit] || $unit eq "u_writeback"}]
}

proc lane_edge_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Cells that may join by connectivity: combinational cells of the write-back unit
# (for the band groups) or of no unit (for both), never a clock gate.
proc lane_edge_candidate {inst units from} {
  if {[$inst isFixed]} {
    return 0
  }
  set group [$inst getGroup]
  if {$group ne "NULL" && $group ne $from} {
    return 0
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
    return 0
  }
  set name [lane_edge_name $inst]
  if {[regexp {^_\d+_$} $name]} {
    return 1
  }
  return [expr {[lindex [split $name .] 0] in $units}]
}

proc lane_edge_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Grows the given groups by the rule above. groups: the dbGroups to grow; units:
# the unit names whose combinational cells may join besides unnamed cells; from: a
# group whose cells of those units may leave it to join (or NULL).
proc lane_edge_grow {groups units {from NULL}} {
  global lane_edge_fanout
  set block [ord::get_db_block]
  set joined [dict create]
  foreach group $groups {
    dict set joined [$group getName] 0
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![lane_edge_candidate $inst $units $from]} continue
      set target NULL
      set fits 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] > $lane_edge_fanout + 1} continue
        set driver [lane_edge_driver $net]
        if {$driver eq "NULL"} {
          set fits 0
          break
        }
        set group [$driver getGroup]
        if {$group eq "NULL" || [lsearch -exact $groups $group] < 0 || ($target ne "NULL" && $group ne $target)} {
          set fits 0
          break
        }
        set target $group
      }
      if {!$fits || $target eq "NULL" || $target eq [$inst getGroup]} continue
      if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] removeInst $inst
      }
      $target addInst $inst
      dict incr joined [$target getName]
      set changed 1
    }
  }
  return $joined
}

# The band groups: one region a lane band, from region_x0 to the core's east edge,
# over the band's whole rows. Returns the groups.
proc lane_edge_groups {region_x0} {
  global block dbu core_x1 core_y0 row_height lane_height lane_count
  set groups {}
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    set band_y0 [expr {$core_y0 + $lane * $lane_height}]
    set first_row [expr {int(ceil(($band_y0 - $core_y0) / $row_height - 1e-6))}]
    set last_row [expr {int(floor(($band_y0 + $lane_height - $core_y0) / $row_height + 1e-6))}]
    set region [odb::dbRegion_create $block lane_edge_${lane}_seed]
    odb::dbBox_create $region [expr {round($region_x0 * $dbu)}] \
      [expr {round(($core_y0 + $first_row * $row_height) * $dbu)}] \
      [expr {round($core_x1 * $dbu)}] [expr {round(($core_y0 + $last_row * $row_height) * $dbu)}]
    lappend groups [odb::dbGroup_create $region lane_edge_$lane]
  }
  foreach inst [$block getInsts] {
    set lane [lane_edge_band [lane_edge_name $inst]]
    if {$lane >= 0} {
      [lindex $groups $lane] addInst $inst
    }
  }
  return $groups
}

# Cell area of a group's members, in um2.
proc lane_edge_area {group} {
  global dbu
  set area 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# The band of a memory data pin (mem_rsp_data, mem_wr_data, mem_wr_mask), or -1.
proc lane_edge_pin_band {name} {
  global lane_count
  if {[regexp {^mem_(rsp|wr)_data\[(\d+)\]$} $name -> kind bit]} {
    return [expr {($bit / 32) % $lane_count}]
  }
  if {[regexp {^mem_wr_mask\[(\d+)\]$} $name -> bit]} {
    return [expr {($bit / 4) % $lane_count}]
  }
  return -1
}

# FLOORPLAN
# Forms the groups, sizes the band regions from their cells and moves the slices'
# east bound to the regions' west edge. Each region holds its members, a port
# buffer for each of its band's memory data pins and lane_edge_hold_cells hold
# cells for each moved register, at lane_edge_density.
proc lane_edge_floorplan {control_group} {
  global block dbu core_x1 site_width lane_count lane_height row_height slice_east_margin
  global lane_edge_regions control_band_cones lane_edge_density lane_edge_hold_cells
  global lane_edge_hold_cell port_buffer
  if {$lane_edge_regions} {
    set groups [lane_edge_groups [expr {$core_x1 - $site_width}]]
    set joined [lane_edge_grow $groups {u_writeback} $control_group]
    puts "Lane edge: joined by connectivity: $joined"
    set pins [dict create]
    foreach bterm [$block getBTerms] {
      set lane [lane_edge_pin_band [$bterm getName]]
      if {$lane >= 0} {
        dict incr pins $lane
      }
    }
    set buffer [[ord::get_db] findMaster $port_buffer]
    set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
    set hold [[ord::get_db] findMaster $lane_edge_hold_cell]
    set hold_area [expr {double([$hold getWidth]) * [$hold getHeight] / $dbu / $dbu}]
    set width 0.0
    for {set lane 0} {$lane < $lane_count} {incr lane} {
      set group [lindex $groups $lane]
      set registers 0
      foreach inst [$group getInsts] {
        if {[lane_edge_band [lane_edge_name $inst]] >= 0} {
          incr registers
        }
      }
      set cells [lane_edge_area $group]
      set room [expr {$cells + [dict get $pins $lane] * $buffer_area + $registers * $lane_edge_hold_cells * $hold_area}]
      set box [lindex [[$group getRegion] getBoundaries] 0]
      set height [expr {double([$box dy]) / $dbu}]
      set needed [expr {$room / $lane_edge_density / $height}]
      puts [format "Lane edge: band %d: %d cells (%d registers), %.1f um2, with pin buffers and hold room %.1f um2, %.2f um at %.0f%%" \
        $lane [llength [$group getInsts]] $registers $cells $room $needed [expr {100 * $lane_edge_density}]]
      set width [expr {max($width, $needed)}]
    }
    set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
    set region_x0 [expr {round(($core_x1 - $width) * $dbu)}]
    # A region's box stays as made, so each group moves to a region of its width.
    foreach group $groups {
      set seed [$group getRegion]
      set box [lindex [$seed getBoundaries] 0]
      set region [odb::dbRegion_create $block [$group getName]]
      odb::dbBox_create $region $region_x0 [$box yMin] [expr {round($core_x1 * $dbu)}] [$box yMax]
      $seed removeGroup $group
      $region addGroup $group
      odb::dbRegion_destroy $seed
    }
    set slice_east_margin $width
    puts [format "Lane edge: regions %.3f um wide, the slices end at x = %.3f um" $width [expr {$core_x1 - $width}]]
  }
  if {$control_band_cones} {
    set joined [lane_edge_grow [list $control_group] {}]
    puts "Lane edge: unnamed cells joined by connectivity: $joined"
  }
}

# CLOCK GATES OF THE MOVED GROUPS
# The gates of the two response slots and of the first pass.
proc lane_edge_gates {} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] \
          && [regexp {^u_writeback\.(gen_slot\[\d\]|gen_two_pass)\.u_gate\.} [lane_edge_name $inst]]} {
      lappend gates $inst
    }
  }
  return $gates
}

# The registers that a gate clocks, through the tree's buffers.
proc lane_edge_gate_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $inst
      } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $registers
}

# Each gate's place and its registers' clock arrivals at the slow corner against
# the mean of all core_clk registers (the tree's reference), with the number of
# its registers more than 10 ps either side.
proc lane_edge_gate_report {file} {
  global dbu lane_edge_regions
  if {!$lane_edge_regions} {
    return
  }
  set block [ord::get_db_block]
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    if {$arrival eq "" || [clock_root [[$inst findITerm CLK] getNet]] ne "core_clk"} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  set reference [expr {$sum / $count}]
  set out [open $file a]
  puts $out "Lane edge clock gates at the slow corner (register mean [format %.1f $reference] ps)"
  puts $out [format "%-40s %8s %8s %6s %8s %8s %8s %6s %6s" gate x_um y_um leaves mean_ps min_ps max_ps early late]
  foreach gate [lane_edge_gates] {
    set registers [lane_edge_gate_registers $gate]
    set arrivals {}
    foreach inst $registers {
      lappend arrivals [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    }
    lassign [$gate getLocation] x y
    set early 0
    set late 0
    foreach arrival $arrivals {
      if {$arrival < $reference - 10} {incr early}
      if {$arrival > $reference + 10} {incr late}
    }
    set mean [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : 0}]
    set line [format "%-40s %8.2f %8.2f %6d %8.1f %8.1f %8.1f %6d %6d" [lane_edge_name $gate] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $registers] $mean \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $early $late]
    puts $out $line
    puts "Lane edge gate: $line"
  }
  close $out
}

# Before the tree is built, each gate stands at the middle height of its moved
# registers, just west of the band regions, and stays there. Its leaves then
# spread about 38 um north and south of it, against 76 um from the control band.
proc lane_edge_place_gates {} {
  global lane_edge_regions dbu
  if {!$lane_edge_regions} {
    return
  }
  set block [ord::get_db_block]
  set west ""
  foreach group [$block getGroups] {
    if {[string match lane_edge_* [$group getName]]} {
      set west [[lindex [[$group getRegion] getBoundaries] 0] xMin]
    }
  }
  set gates [lane_edge_gates]
  foreach gate $gates {
    set sum 0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [lane_edge_band [lane_edge_name $inst]] < 0} continue
      lassign [$inst getLocation] x y
      incr sum $y
      incr count
    }
    if {!$count} {
      error "lane edge: gate [$gate getName] clocks no moved register"
    }
    $gate setLocation [expr {$west - [[$gate getMaster] getWidth]}] [expr {$sum / $count}]
    $gate setPlacementStatus PLACED
  }
  detailed_placement
  foreach gate $gates {
    $gate setPlacementStatus FIRM
    lassign [$gate getLocation] x y
    puts [format "Lane edge: gate %s at (%.2f, %.2f) um" [lane_edge_name $gate] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

# HOLD AT THE MOVED REGISTERS
# The worst hold slack over both corners and the count under the target, at the
# slot data inputs, the first pass's inputs and the scan inputs of the moved
# registers, with the label of the step that reads it.
proc lane_edge_hold_report {file step} {
  global lane_edge_regions
  if {!$lane_edge_regions} {
    return
  }
  set block [ord::get_db_block]
  set kinds [dict create]
  foreach inst [$block getInsts] {
    set name [lane_edge_name $inst]
    if {[lane_edge_band $name] < 0} continue
    set group [expr {[string match *gen_slot* $name] ? "slot D" : "first-pass D"}]
    foreach {pin kind} [list D $group SI "moved SI"] {
      set slack [get_property [get_pins "[$inst getName]/$pin"] slack_min]
      if {$slack eq "" || $slack eq "INF"} continue
      if {![dict exists $kinds $kind]} {
        dict set kinds $kind [list $slack $name 0 0]
      }
      lassign [dict get $kinds $kind] worst worst_name under count
      if {$slack < $worst} {
        set worst $slack
        set worst_name $name
      }
      if {$slack < 10.0} {
        incr under
      }
      dict set kinds $kind [list $worst $worst_name $under [incr count]]
    }
  }
  set out [open $file a]
  dict for {kind values} $kinds {
    lassign $values worst name under count
    set line [format "Lane edge hold %s: %s: worst %.1f ps at %s, %d of %d under 10 ps" $step $kind $worst $name $under $count]
    puts $out $line
    puts $line
  }
  close $out
}
