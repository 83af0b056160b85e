source [file join [file dirname [info script]] setup.tcl]

# NETLIST
read_verilog $build/synth.v
link_design flagfish_amo
read_constraints $::env(FLOW_SDC)
source [file join [file dirname [info script]] parasitics.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# Cell area is taken before scan, as the starting utilization is defined on the
# synthesized netlist.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$core_width eq "" || $core_height eq ""} {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_width [expr {ceil(sqrt($core_area / $core_aspect) / (8 * $site_width)) * 8 * $site_width}]
  set core_height [expr {ceil($core_aspect * $core_width / (2 * $row_height)) * 2 * $row_height}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set outline [open $build/outline.txt w]
puts $outline [format "cell_area_um2 %.1f" $cell_area]
puts $outline [format "macro_area_um2 %.1f" $macro_area]
puts $outline [format "core_um %.3f %.3f" $core_width $core_height]
puts $outline [format "die_um %.3f %.3f" $die_width $die_height]
puts $outline [format "utilization %.3f" $utilization]
close $outline
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# BANDS
# Bands count from the core as the rows cut it.
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set control_y0 [expr {$core_y1 - $control_band_height}]
set lane_height [expr {($control_y0 - $core_y0) / $lane_count}]

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] macros.tcl]

# The macros, their halos and keep-outs take this much of the lane bands.
set blocked 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set blocked [expr {$blocked + ([$box dx] / double($dbu) + 2 * $macro_halo) * ([$box dy] / double($dbu) + 2 * $macro_halo)}]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set blocked [expr {$blocked + [$box dx] * [$box dy] / double($dbu) / $dbu}]
}
set outline [open $build/outline.txt a]
puts $outline [format "lane_blocked_um2 %.1f" $blocked]
puts $outline [format "macro_pitch_least_um %.3f" [expr {$macro_height + 2 * $macro_halo}]]
puts $outline "macro_slots $pairs"
puts $outline "lane_count $lane_count"
close $outline

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] slices.tcl]

write_db $build/floorplan.odb
write_def $build/floorplan.def
