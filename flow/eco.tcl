set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_db $build/route.odb
source [file join [file dirname [info script]] parasitics.tcl]
set block [ord::get_db_block]
source [file join [file dirname [info script]] control_band.tcl]
source [file join [file dirname [info script]] decap.tcl]

# HOLD ECO ON THE ROUTED DESIGN
# Hold at global route is repaired on estimated wires. On extracted wires a few
# port input paths into the response skid read several ps worse (r11: -10.3 ps at
# mem_rsp_data[29], where global route read +6.0), so the last misses are
# repaired here on the routed design's extraction, as an ECO: only new and
# resized cells move, and only their nets are routed again.
set ::clock_tree_built 1
read_modes
read_spef $build/route.spef
puts "ECO before:"
report_worst_slack -min
report_worst_slack -max

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# LATE LEVELLED LEAVES
# The tree's leaf levelling delays early leaves by one buffer on estimated wires,
# and sizes up those that land late there. On the routed extraction more of them
# can land late (r11: up to 23 ps after the mean, so the register spread read
# 44.6 ps), so a levelling buffer still at the small size whose leaf is late by
# more than the limit is sized up here.
proc register_arrival {pin} {
  sta::with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin]}
  if {![regexp {\(core_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}
set sum 0.0
set count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set arrival [register_arrival "[$inst getName]/CLK"]
  if {$arrival eq ""} continue
  set sum [expr {$sum + $arrival}]
  incr count
}
set mean [expr {$sum / $count}]
set resized 0
foreach inst [$block getInsts] {
  if {![string match clock_level* [$inst getName]]} continue
  set leaf_sum 0.0
  set leaf_count 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal] || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
    set arrival [register_arrival "[[$iterm getInst] getName]/CLK"]
    if {$arrival eq ""} continue
    set leaf_sum [expr {$leaf_sum + $arrival}]
    incr leaf_count
  }
  if {!$leaf_count || $leaf_sum / $leaf_count < $mean + $clock_late_limit} continue
  if {[[$inst getMaster] getName] eq $clock_level_late_buffer} continue
  unset_dont_touch [get_cells [$inst getName]]
  replace_cell [get_cells [$inst getName]] [get_lib_cells $clock_level_late_buffer]
  set_dont_touch [get_cells [$inst getName]]
  incr resized
}
puts [format "ECO clock: mean arrival %.1f ps, %d levelling buffers sized up" $mean $resized]

# EARLY LEAVES
# Leaves that the tree stage found within its limit on estimated wires can land
# early on the routed extraction. With the spares among the sinks the tree changed,
# and the west-edge ingress leaves behind their clock gates read 15 ps before the
# mean, which took the spread to 37.6 ps. Such a leaf gets the stronger levelling
# buffer behind its driver, whose delay is near that gap, and its nets are routed
# again with the repairs.
set levelled {}
foreach net [$block getNets] {
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![llength $sinks] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  if {[string match clock_level* [[$driver getInst] getName]]} continue
  set leaf_sum 0.0
  set leaf_count 0
  foreach inst $sinks {
    set arrival [register_arrival "[$inst getName]/CLK"]
    if {$arrival eq ""} continue
    set leaf_sum [expr {$leaf_sum + $arrival}]
    incr leaf_count
  }
  if {$leaf_count && $leaf_sum / $leaf_count < $mean - $clock_early_limit} {
    lappend levelled $net
  }
}
foreach net $levelled {
  set buffer [insert_buffer -net [$net getName] -buffer_cell $clock_level_late_buffer \
    -buffer_name clock_level -net_name clock_level]
  set_dont_touch $buffer
}
puts [format "ECO clock: %d early leaves levelled" [llength $levelled]]

# Decap and fill leave the rows while the new cells are legalized, and fill the
# gaps again after, before the router runs.
remove_fillers
global_route -start_incremental
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
set_dont_use [get_lib_cells $hold_delay_cells]

# REPAIR STEPS
# After each repair the worst hold endpoint over the path groups is read, and the cells that the step
# added or resized are kept by step, to be counted by region once legalized.
proc eco_worst_hold {} {
  sta::with_output_to_variable text {report_checks -path_delay min -group_path_count 1 -format end}
  set worst ""
  foreach {line pin slack} [regexp -all -inline -line {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $text] {
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $pin]
    }
  }
  if {$worst eq ""} {
    error "ECO: the worst hold endpoint was not read"
  }
  return $worst
}
proc eco_step_cells {step} {
  global block masters eco_steps
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    set earlier 0
    dict for {other names} $eco_steps {
      if {[dict exists $names $name]} {
        set earlier 1
        break
      }
    }
    if {!$earlier} {
      dict set cells $name 1
    }
  }
  dict set eco_steps $step $cells
  lassign [eco_worst_hold] slack pin
  puts "ECO step $step: [dict size $cells] cells, worst hold $slack ps at $pin"
}
set eco_steps [dict create]
eco_step_cells "hold repair"

# ELECTRICAL REPAIR
# A hold buffer on a long net behind a weak driver can take it over the slew
# limit (the derivative's r41: 19 pins at SS). Where a level asks for it, the
# pins over the limit less the margin are repaired after hold, hold is read
# again, and where the slew repair took it under the ECO's margin it is repaired
# once more, so that the later repair does not undo the earlier one's margin.
# Only then: called with no endpoint under its margin, the hold repair pads
# thousands of endpoints that meet it (r52: 656 buffers, 0.6% of the area).
if {$eco_repair_design} {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  eco_step_cells "slew repair"
  if {[lindex [eco_worst_hold] 0] < $eco_hold_margin} {
    unset_dont_use [get_lib_cells $hold_delay_cells]
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
    set_dont_use [get_lib_cells $hold_delay_cells]
    eco_step_cells "hold repair after slew"
  } else {
    puts "ECO: hold after the slew repair is within the ECO's margin, no second hold repair"
  }
}

# Cells that are new or were resized stay movable; every other cell is locked
# while the new ones are legalized, and the wires of every net on a changed
# cell are taken up for the router.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# A level may keep the new cells out of a crowded spot: a strip along the east
# edge, so wide, and so high on each side of the lane bands' north edge. There
# the derivative's ECO routing left 21 and 67 markers (r38, r40).
set keepout ""
if {[llength $eco_keepout]} {
  lassign $eco_keepout width height
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set boundary [expr {[$core yMax] - round($control_band_height * $dbu)}]
  set keepout [odb::dbBlockage_create $block [expr {[$core xMax] - round($width * $dbu)}] \
    [expr {$boundary - round($height * $dbu)}] [$core xMax] [expr {$boundary + round($height * $dbu)}]]
}
join_control_band
detailed_placement
if {$keepout ne ""} {
  odb::dbBlockage_destroy $keepout
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# New cells by step and region, once legalized: the control band, each lane
# band's lane edge region, the rest of each lane band.
proc eco_region {inst} {
  global block
  lassign [$inst getLocation] x y
  foreach group [$block getGroups] {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return [$group getName]
    }
  }
  set core [$block getCoreArea]
  set control_y0 [expr {[$core yMax] - round($::control_band_height * [$block getDbUnitsPerMicron])}]
  set lane [expr {int(double($y - [$core yMin]) / ($control_y0 - [$core yMin]) * $::lane_count)}]
  return "lane $lane band"
}
set regions_out [open $build/eco_cells.rpt w]
dict for {step names} $eco_steps {
  set by_region [dict create]
  foreach name [dict keys $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    dict incr by_region [eco_region $inst]
  }
  set line "ECO cells of step $step by region: [lsort -stride 2 -index 0 $by_region]"
  puts $regions_out $line
  puts $line
}
close $regions_out

filler_placement [concat $decap_cells $fill_cells]
global_connect
report_decap $build/eco_decap.rpt
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "ECO cells: [llength $changed] new or resized, [dict size $nets] nets routed again"

detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
set markers [open $build/eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $markers]]
close $markers
puts "Router violations: $violations"
set antennas [check_antennas -report_file $build/eco_antennas.rpt]
puts "Antenna violations: $antennas"

write_db $build/eco.odb
write_def $build/eco.def

