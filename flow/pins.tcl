source [file join [file dirname [info script]] pin_order.tcl]

# PIN PLACEMENT
# A group's pins are spread evenly over its stretch of the edge. Each lands on a
# track of its layer.
set middle [expr {$die_width / 2}]
set track_pitch 0.048
set track_offset 0.012
foreach {edge stretch names} $pin_groups {
  switch -glob $stretch {
    "lane *" {
      set from [expr {$core_y0 + [lindex $stretch 1] * $lane_height}]
      set to [expr {$from + $lane_height}]
    }
    control { set from $control_y0; set to $core_y1 }
    west { set from $core_x0; set to [expr {$middle - 0.5}] }
    middle { set from [expr {$middle - 0.5}]; set to [expr {$middle + 0.5}] }
    east { set from [expr {$middle + 0.5}]; set to $core_x1 }
    all { set from $core_x0; set to $core_x1 }
  }
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
    switch $edge {
      west  { set layer $pin_layer_vertical_edges; set location [list 0 $along]; set size {0.192 0.024} }
      east  { set layer $pin_layer_vertical_edges; set location [list $die_width $along]; set size {0.192 0.024} }
      south { set layer $pin_layer_horizontal_edges; set location [list $along 0]; set size {0.024 0.192} }
      north { set layer $pin_layer_horizontal_edges; set location [list $along $die_height]; set size {0.024 0.192} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
