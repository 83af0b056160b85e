# SLICE REGIONS
# Lane k owns its band from the hold keep-outs of the macro column to the east
# edge. Its pipeline registers are fixed there in columns, one group of columns for
# each stage from X0 in the west to W+1 in the east, with bits rising from the south
# of the band, so each bit's path runs east along a few rows.
set slice_x0 [expr {$core_x0 + round(($macro_east_column_x + $slice_west_offset - $core_x0) / $site_width) * $site_width}]
set slice_x1 [expr {$core_x1 - $slice_east_margin}]
set stages {x0 x1 x2 x3 w w1}
set flop_height [expr {round($row_height * $dbu)}]

# Fixed cells already in the rows (taps and end caps), by row.
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

proc free_x {taken y x width step} {
  for {set tries 0} {$tries < 400} {incr tries} {
    set candidate [expr {$x + (($tries % 2) ? -1 : 1) * (($tries + 1) / 2) * $step}]
    set clear 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {$candidate < [lindex $span 1] && [lindex $span 0] < $candidate + $width} {
          set clear 0
          break
        }
      }
    }
    if {$clear} {
      return $candidate
    }
  }
  error "no free site near $x in the row at $y"
}

set fixed 0
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set band_y0 [expr {$core_y0 + $lane * $lane_height}]
  set first_row [expr {int(ceil(($band_y0 - $core_y0) / $row_height - 1e-6))}]
  set rows [expr {int(floor(($band_y0 + $lane_height - $core_y0) / $row_height + 1e-6)) - $first_row}]

  # Pipeline registers of the lane, by stage and bit.
  set by_stage {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first "gen_lane\[$lane\].u_lane." $name] != 0} continue
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set leaf [lindex [split $name .] end]
    if {![regexp {^(x0|x1|x2|x3|w1|w)_} $leaf -> stage]} {
      error "lane register $name belongs to no pipeline stage"
    }
    set bit 0
    regexp {\[(\d+)\]} $leaf -> bit
    dict lappend by_stage $stage [list $bit $name $inst]
  }

  set column_count 0
  foreach stage $stages {
    if {[dict exists $by_stage $stage]} {
      incr column_count [expr {int(ceil(double([llength [dict get $by_stage $stage]]) / $rows))}]
    }
  }
  set column_pitch [expr {($slice_x1 - $slice_x0) / max($column_count, 1)}]

  set column 0
  foreach stage $stages {
    if {![dict exists $by_stage $stage]} continue
    set flops [lsort -integer -index 0 [lsort -index 1 [dict get $by_stage $stage]]]
    set index 0
    foreach flop $flops {
      set inst [lindex $flop 2]
      set width [[$inst getMaster] getWidth]
      set x [expr {$slice_x0 + ($column + $index / $rows + 0.5) * $column_pitch}]
      set x [expr {round(($core_x0 + round(($x - $core_x0) / $site_width) * $site_width) * $dbu)}]
      set y [expr {round(($core_y0 + ($first_row + $index % $rows) * $row_height) * $dbu)}]
      set x [free_x $taken $y $x $width [expr {round($site_width * $dbu)}]]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $x [expr {$x + $width}]]
      incr index
      incr fixed
    }
    incr column [expr {int(ceil(double([llength $flops]) / $rows))}]
  }
}
puts "Slices: $fixed lane pipeline flops fixed"
