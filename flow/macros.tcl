# MACRO COLUMN
# Macro j holds bits 46j to 46j+45 of the entry word, which belong to lanes about
# 1.35j apart, so the column is spread on an even pitch about the middle of the
# lane bands. Where the lane bands are shorter than six pitches, the pitch shrinks
# down to the macro height and its halos, and the column then starts at the south
# edge of the core and may reach into the control band. MY turns the pins, which
# the view has on its west edge, to face the lanes.
set lane_middle [expr {($core_y0 + $control_y0) / 2}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}
set macro_height [expr {double([[[lindex $macros 0] getMaster] getHeight]) / $dbu}]
if {$macro_arrangement eq "pairs"} {
  # PAIRS
  # With two passes, macros j and j + 3 feed the same lanes, so they stand side by
  # side: macros 0 to 2 in the west column, 3 to 5 in the east one, the pairs on an
  # even pitch about the middle of the lane bands.
  set pairs [expr {[llength $macros] / 2}]
  set column_pitch [expr {min($macro_pitch, ($control_y0 - $core_y0) / $pairs)}]
  set column_pitch [expr {max($column_pitch, $macro_height + 2 * $macro_halo)}]
  set column_y0 [expr {max($lane_middle - $pairs / 2.0 * $column_pitch, $core_y0)}]
  set column_xs [list $macro_column_x $macro_east_column_x]
} else {
  set pairs [llength $macros]
  set column_pitch [expr {min($macro_pitch, ($control_y0 - $core_y0) / [llength $macros])}]
  set column_pitch [expr {max($column_pitch, $macro_height + 2 * $macro_halo)}]
  set column_y0 [expr {$lane_middle - [llength $macros] / 2.0 * $column_pitch}]
  set column_y0 [expr {max($column_y0, $core_y0)}]
  set column_xs [list $macro_column_x]
}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {gen_macro\\?\[(\d+)\\?\]} $name -> index]} {
    error "macro $name has no column index"
  }
  set slot [expr {$index % $pairs}]
  set column_x [lindex $column_xs [expr {$index / $pairs}]]
  set y [expr {$column_y0 + ($slot + 0.5) * $column_pitch - $macro_height / 2}]
  set y [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
  set x [expr {$core_x0 + round(($column_x - $core_x0) / $site_width) * $site_width}]
  place_macro -macro_name $name -location [list $x $y] -orientation MY
  $inst setPlacementStatus FIRM
}

# HOLD KEEP-OUTS
# Every macro input needs about five hold buffers at the fast corner. A strip in front of each pin edge is kept free of placement until hold
# repair, so those buffers land next to the pins. The strip starts behind the end
# caps of the rows that the halo cuts.
set tap_width [[[ord::get_db] findMaster $tap_cell] getWidth]
set site_dbu [expr {round($site_width * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set core_left [expr {round($core_x0 * $dbu)}]
  set x0 [expr {[$box xMax] + round($macro_halo * $dbu) + $tap_width - $core_left}]
  set x0 [expr {$core_left + (($x0 + $site_dbu - 1) / $site_dbu) * $site_dbu}]
  set x1 [expr {$x0 + round($hold_keepout_width * $dbu)}]
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
}
