source [file join [file dirname [info script]] .. config.tcl]
set flow $::env(HANDOFF_FLOW)
set build $::env(HANDOFF_BUILD)
file mkdir $build/work

read_db $flow/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# POWER PINS
# The top joins the grid on M9 and may drop to M8, so the M8 straps join the M9
# straps in each supply pin. This changes the loaded database only.
set m8 [$tech findLayer M8]
foreach name {VDD VSS} {
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set straps 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m8} continue
      odb::dbBox_create $bpin $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr straps
    }
  }
  if {!$straps} {
    error "no M8 straps on $name"
  }
}
write_abstract_lef $build/work/abstract.lef

# OBSTRUCTIONS
# Each signal layer is closed over the whole die but for a window around every pin
# on it, one spacing wide, so that the top can reach the pins from outside and
# never routes over the block below M8.
proc obstruction {windows x0 y0 x1 y1} {
  set edges [list $y0 $y1]
  foreach window $windows {
    lappend edges [lindex $window 1] [lindex $window 3]
  }
  set edges [lsort -integer -unique $edges]
  set rectangles {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set spans {}
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      if {$wy0 < $high && $low < $wy1} {
        lappend spans [list $wx0 $wx1]
      }
    }
    set x $x0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span sx0 sx1
      if {$sx0 > $x} {
        lappend rectangles [list $x $low $sx0 $high]
      }
      set x [expr {max($x, $sx1)}]
    }
    if {$x < $x1} {
      lappend rectangles [list $x $low $x1 $high]
    }
  }

  # Rectangles of equal span in adjacent slabs are joined.
  set joined {}
  foreach rectangle [lsort -integer -index 1 [lsort -integer -index 0 $rectangles]] {
    lassign $rectangle rx0 ry0 rx1 ry1
    if {[dict exists $joined $rx0,$rx1,$ry0]} {
      set ry0 [dict get $joined $rx0,$rx1,$ry0]
      dict unset joined $rx0,$rx1,[lindex $rectangle 1]
    }
    dict set joined $rx0,$rx1,$ry1 $ry0
  }
  set result {}
  dict for {key ry0} $joined {
    lassign [split $key ,] rx0 rx1 ry1
    lappend result [list $rx0 $ry0 $rx1 $ry1]
  }
  lsort -integer -index 1 [lsort -integer -index 0 $result]
}

set windows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set space [$layer getSpacing]
      dict lappend windows [$layer getName] [list \
        [expr {max([$die xMin], [$box xMin] - $space)}] [expr {max([$die yMin], [$box yMin] - $space)}] \
        [expr {min([$die xMax], [$box xMax] + $space)}] [expr {min([$die yMax], [$box yMax] + $space)}]]
    }
  }
}

proc microns {value} {
  global dbu
  string trimright [string trimright [format %.3f [expr {double($value) / $dbu}]] 0] .
}

set obstructions {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  lappend obstructions "    LAYER $layer ;"
  set layer_windows [expr {[dict exists $windows $layer] ? [dict get $windows $layer] : {}}]
  foreach rectangle [obstruction $layer_windows [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    lappend obstructions "      RECT [join [lmap value $rectangle {microns $value}] { }] ;"
  }
}

# ABSTRACT
# The writer's pins and outline are kept. Its own obstructions cover pins and
# implant layers, so they are replaced.
set channel [open $build/work/abstract.lef]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set abstract [list "# Abstract of flagfish_amo, written by flow/handoff/abstract.tcl from the final database"]
set in_obstructions 0
foreach line $lines {
  if {[string match "# *" $line]} continue
  if {[string trim $line] eq "OBS"} {
    set in_obstructions 1
    lappend abstract $line {*}$obstructions
    continue
  }
  if {$in_obstructions} {
    if {[string trim $line] eq "END"} {
      set in_obstructions 0
      lappend abstract $line
    }
    continue
  }
  if {[regexp {^\s*SIZE } $line]} {
    lappend abstract "  ORIGIN 0 0 ;" $line "  SITE $site ;"
    continue
  }
  lappend abstract $line
}
set channel [open $build/flagfish_amo.lef w]
puts $channel [join $abstract \n]
close $channel

# NETLISTS
write_verilog -remove_cells $fill_cells $build/flagfish_amo.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $build/flagfish_amo_pg.v

# SLICE SCRIPT
# The flow's slice script with the floorplan figures that it reads from the
# floorplan stage written in as numbers.
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set lane_height [expr {($core_y1 - $control_band_height - $core_y0) / $lane_count}]
# With lane edge regions the floorplan moved the slices' east bound to their west
# edge (flow/lane_edge.tcl), which the database keeps.
foreach group [$block getGroups] {
  if {[string match lane_edge_* [$group getName]]} {
    set slice_east_margin [expr {$core_x1 - double([[lindex [[$group getRegion] getBoundaries] 0] xMin]) / $dbu}]
  }
}
set channel [open [file join [file dirname [info script]] .. slices.tcl]]
set body [read $channel]
close $channel
set figures {}
foreach name {core_x0 core_y0 core_x1 lane_height lane_count macro_east_column_x slice_west_offset slice_east_margin site_width row_height} {
  lappend figures "set $name [set $name]"
}
set prologue {
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(SLICES_DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FLOORPLAN FIGURES
@FIGURES@

# RELEASE
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {gen_lane\[*\].u_lane.*} $name] && [string match SDFH* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
}
set channel [open $build/flagfish_amo_slices.tcl w]
puts $channel "# Run with a database of flagfish_amo from the floorplan on:"
puts $channel "#   SLICES_DB=in.odb SLICES_OUT=out.odb $::env(HANDOFF_RUN) slices.log flagfish_amo_slices.tcl"
puts $channel "# or source it in a session that holds the block. Lane registers that are"
puts $channel "# already fixed are released first, so a rerun puts them back where they were."
puts $channel [string map [list @FIGURES@ [join $figures \n]] $prologue]
puts $channel $body
puts $channel "if {\[info exists ::env(SLICES_OUT)\]} {\n  write_db \$::env(SLICES_OUT)\n}"
close $channel
puts "Abstract: [llength [$block getBTerms]] pins, [expr {[llength $obstructions] - 7}] obstruction rectangles on M1 to M7"
