source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_root.tcl]
read_db $build/place_global.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BANDS
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set control_y0 [expr {$core_y1 - $control_band_height}]
set lane_height [expr {($control_y0 - $core_y0) / $lane_count}]

# OCCUPIED SITES
# Taps and the fixed lane registers by row, the macros with their halos and the
# hold keep-outs as boxes. Everything else is still unlegalized and moves around
# the spares, which are placed legally here and fixed.
set taken {}
set boxes {}
set halo [expr {round($macro_halo * $dbu)}]
set macro_x0 ""
set macro_x1 ""
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    set macro_x0 [expr {$macro_x0 eq "" ? [$box xMin] : min($macro_x0, [$box xMin])}]
  } elseif {[$inst isFixed]} {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set macro_x1 [expr {$macro_x1 eq "" ? [$box xMax] : max($macro_x1, [$box xMax])}]
}
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set step [expr {round($site_width * $dbu)}]
set height [expr {round($row_height * $dbu)}]

proc clear {x y width} {
  global taken boxes height core
  if {$x < [$core xMin] || $x + $width > [$core xMax]} {
    return 0
  }
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
        return 0
      }
    }
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x0 < $x + $width && $y < $y1 && $y0 < $y + $height} {
      return 0
    }
  }
  return 1
}

proc free_x {x y width} {
  global step
  for {set tries 0} {$tries < 2000} {incr tries} {
    set candidate [expr {$x + (($tries % 2) ? -1 : 1) * (($tries + 1) / 2) * $step}]
    if {[clear $candidate $y $width]} {
      return $candidate
    }
  }
  error "spares: no free site near [expr {double($x) / [[ord::get_db_block] getDbUnitsPerMicron]}] um in the row at $y"
}

# GROUP CELLS
set cells {}
foreach {master kind count tie} $spare_mix {
  for {set number 0} {$number < $count} {incr number} {
    lappend cells $master ${kind}_$number $tie
  }
}
foreach {tie master} $spare_tie_cells {
  lappend cells $master tie_${tie}_0 ""
}
set core_clock [[$block findBTerm core_clk] getNet]

# GROUP CENTRES
# Lane bands: groups in the ingress and store strip west of the macros, and the
# rest spread over the slices east of the hold keep-outs.
set groups {}
lassign $spare_control_grid columns rows
set index 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * ($core_x1 - $core_x0) / $columns}]
    set y [expr {$control_y0 + ($row + 0.5) * $control_band_height / $rows}]
    lappend groups [format "spare_control_g%02d" $index] control $x $y $cells $core_clock
    incr index
  }
}

# The eight-lane block sets neither: one west group a band and none in the channel.
if {![info exists spare_lane_west_columns]} {
  set spare_lane_west_columns 1
}
if {![info exists spare_channel_group]} {
  set spare_channel_group 0
}
set west_x1 [expr {double($macro_x0 - $halo) / $dbu}]
set east_x0 [expr {double($macro_x1) / $dbu}]
set channel_x [expr {double($macro_x0 + $macro_x1) / 2 / $dbu}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set y [expr {$core_y0 + ($lane + 0.5) * $lane_height}]
  set centres {}
  for {set column 0} {$column < $spare_lane_west_columns} {incr column} {
    lappend centres [expr {$core_x0 + ($column + 0.5) * ($west_x1 - $core_x0) / $spare_lane_west_columns}] $y
  }

  # Channel group
  # The channel between two macro columns is narrower than a group, so its group
  # takes the band's longest run of rows clear of the macros and keep-outs, which
  # lies between two macro pairs or beyond the outer ones.
  if {$spare_channel_group} {
    set band_y0 [expr {round(($core_y0 + $lane * $lane_height) * $dbu)}]
    set band_y1 [expr {round(($core_y0 + ($lane + 1) * $lane_height) * $dbu)}]
    set cursor $band_y0
    set span [list $band_y0 $band_y0]
    foreach box [lsort -integer -index 1 $boxes] {
      lassign $box box_x0 box_y0 box_x1 box_y1
      set end [expr {min($box_y0, $band_y1)}]
      if {$end - $cursor > [lindex $span 1] - [lindex $span 0]} {
        set span [list $cursor $end]
      }
      set cursor [expr {max($cursor, $box_y1)}]
    }
    if {$band_y1 - $cursor > [lindex $span 1] - [lindex $span 0]} {
      set span [list $cursor $band_y1]
    }
    if {[lindex $span 1] - [lindex $span 0] < 2 * $height} {
      error "spares: lane band $lane has no two rows clear of the macros for its channel group"
    }
    lappend centres $channel_x [expr {([lindex $span 0] + [lindex $span 1]) / 2.0 / $dbu}]
  }

  for {set column 0} {$column < $spare_lane_columns} {incr column} {
    lappend centres [expr {$east_x0 + ($column + 0.5) * ($core_x1 - $east_x0) / $spare_lane_columns}] $y
  }
  set number 0
  foreach {x centre_y} $centres {
    lappend groups "spare_lane${lane}_g$number" "lane $lane" $x $centre_y $cells $core_clock
    incr number
  }
}

# APB SPARE FLOPS
# A fix on the APB side cannot borrow a core_clk spare without a new clock branch,
# so apb_clk gets spare flops of its own, in groups of two flops and a low tie.
# u_apb holds 58 registers (61 on apb_clk with the reset synchronizer), and a late
# fix there, such as a field bit, a response flag or one more handshake stage,
# takes one or two flops. Two groups, each over one half of the registers, give
# two such fixes and keep every register well within reach.
set apb_clock [[$block findBTerm apb_clk] getNet]
set apb_group_count 2
set apb_group_flops 2
set apb_cells {}
foreach {master kind count tie} $spare_mix {
  if {$kind ne "dff"} continue
  for {set number 0} {$number < $apb_group_flops} {incr number} {
    lappend apb_cells $master dff_$number $tie
  }
}
lappend apb_cells [dict get $spare_tie_cells lo] tie_lo_0 ""

set band_box [lindex [[[$block findGroup control_band] getRegion] getBoundaries] 0]
set apb_registers {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
  if {![string match u_apb.* [$inst getName]] || [clock_root [$clock_pin getNet]] ne "apb_clk"} continue
  lappend apb_registers [list {*}[$inst getLocation] $inst]
}
if {[llength $apb_registers] < $apb_group_count} {
  error "spares: found [llength $apb_registers] apb_clk registers in u_apb"
}
set apb_registers [lsort -integer -index 0 $apb_registers]
set per_group [expr {double([llength $apb_registers]) / $apb_group_count}]
for {set index 0} {$index < $apb_group_count} {incr index} {
  set half [lrange $apb_registers [expr {round($index * $per_group)}] [expr {round(($index + 1) * $per_group) - 1}]]
  set x [expr {[tcl::mathop::+ {*}[lmap entry $half {lindex $entry 0}]] / double([llength $half]) / $dbu}]
  set y [expr {[tcl::mathop::+ {*}[lmap entry $half {lindex $entry 1}]] / double([llength $half]) / $dbu}]
  set y [expr {min(max($y, double([$band_box yMin]) / $dbu + $row_height), double([$band_box yMax]) / $dbu - $row_height)}]
  lappend groups "spare_apb_g$index" control $x $y $apb_cells $apb_clock
}

# INSERTION
# Each group fills two neighbouring rows from its centre outwards. Inputs go to the
# group's tie cells, outputs stay open, and the flops take their clock port's net,
# so that the tree builder gives them a leaf. Every spare but the flops is kept
# from repair, resizing and removal now. The flops are kept once the tree stands,
# since the tree builder cannot connect a kept flop.
set control_group [$block findGroup control_band]
set record [open $build/spares.txt w]
set inserted 0
foreach {group band centre_x centre_y cells clock_net} $groups {
  set first_row [expr {round(($centre_y - $core_y0) / $row_height - 1.0)}]
  set row_y [list [expr {round(($core_y0 + $first_row * $row_height) * $dbu)}] \
    [expr {round(($core_y0 + ($first_row + 1) * $row_height) * $dbu)}]]

  # Cells go to the shorter of the two rows, widest first.
  set row_cells {{} {}}
  set row_width {0 0}
  foreach {master kind tie} [lsort -stride 3 -decreasing -command {apply {{a b} {
    expr {[[[ord::get_db] findMaster $a] getWidth] - [[[ord::get_db] findMaster $b] getWidth]}
  }}} $cells] {
    set width [[$db findMaster $master] getWidth]
    set side [expr {[lindex $row_width 0] <= [lindex $row_width 1] ? 0 : 1}]
    lset row_cells $side [concat [lindex $row_cells $side] [list $master $kind $tie]]
    lset row_width $side [expr {[lindex $row_width $side] + $width}]
  }

  set nets {}
  foreach tie {lo hi} {
    if {"tie_${tie}_0" in $cells} {
      dict set nets $tie [odb::dbNet_create $block ${group}_tie_$tie]
    }
  }
  foreach side {0 1} {
    set y [lindex $row_y $side]
    set cursor [expr {round($centre_x * $dbu) - [lindex $row_width $side] / 2}]
    set cursor [expr {[$core xMin] + (($cursor - [$core xMin]) / $step) * $step}]
    foreach {master kind tie} [lindex $row_cells $side] {
      set master [$db findMaster $master]
      set width [$master getWidth]
      set x [free_x $cursor $y $width]
      set inst [odb::dbInst_create $block $master ${group}_$kind]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $x [expr {$x + $width}]]
      set cursor [expr {$x + $width}]
      if {$band eq "control"} {
        $control_group addInst $inst
      }

      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[string match tie_* $kind] && [$iterm isOutputSignal]} {
          $iterm connect [dict get $nets [lindex [split $kind _] 1]]
        } elseif {$pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect [dict get $nets $tie]
        }
      }
      if {![string match dff_* $kind]} {
        $inst setDoNotTouch 1
      }
      puts $record [format "%s %s %.3f %.3f %s %s" [$inst getName] [$master getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] [string map {" " ""} $band]]
      incr inserted
    }
  }
  foreach net [dict values $nets] {
    $net setDoNotTouch 1
  }
}
close $record
global_connect

# REACH
# From each functional register to the nearest spare of each kind, centre to
# centre, along the rows and columns. The APB flops count for the apb_clk
# registers alone.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set by_kind {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(apb|control|lane\d+)_g\d+_(\w+)_\d+$} [$inst getName] -> band kind]} continue
  dict lappend by_kind [expr {$band eq "apb" ? "apb_$kind" : $kind}] [centre $inst]
}
set reach {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set on_apb [expr {[clock_root [[$inst findITerm CLK] getNet]] eq "apb_clk"}]
  lassign [centre $inst] x y
  dict for {kind places} $by_kind {
    if {[string match apb_* $kind] && !$on_apb} continue
    set nearest ""
    foreach place $places {
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {![dict exists $reach $kind] || $nearest > [lindex [dict get $reach $kind] 0]} {
      dict set reach $kind [list $nearest [$inst getName]]
    }
  }
}
puts [format "Spares: %d cells in %d groups, %d flops on apb_clk for %d APB registers" \
  $inserted [expr {[llength $groups] / 6}] [expr {$apb_group_flops * $apb_group_count}] [llength $apb_registers]]
set over {}
foreach kind [lsort [dict keys $reach]] {
  lassign [dict get $reach $kind] distance register
  puts [format "Spares: reach of %s %.1f um at %s, limit %.1f um" $kind [expr {double($distance) / $dbu}] $register $spare_reach]
  if {double($distance) / $dbu > $spare_reach} {
    lappend over $kind
  }
}
if {[llength $over]} {
  error "spares: reach over $spare_reach um for [join $over {, }]"
}

# The grid check waits for legal placement, so only the new supply pins are
# checked here.
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      error "spares: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

write_db $build/spares.odb
write_def $build/spares.def
write_verilog $build/spares.v
