# Pins are spread evenly over a stretch of one edge, in the order given, from
# south to north or from west to east. Each lands on a track of its layer.
proc place_pins_along {names edge from to} {
  global die_width die_height pin_layer_vertical_edges pin_layer_horizontal_edges
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set track_pitch 0.048
  set track_offset 0.012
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

proc bus {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# WEST: INGRESS
# Each lane's 32 data bits face its own band. The request's control fields and the
# handshake sit beside the control band, with in_ready at the north end.
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set y0 [expr {$core_y0 + $lane * $lane_height}]
  place_pins_along [bus in_data [expr {32 * $lane}] [expr {32 * $lane + 31}]] west $y0 [expr {$y0 + $lane_height}]
}
set names [concat [bus in_mask 0 31] [bus in_addr 0 34] [bus in_op 0 1] in_fmt [bus in_tag 0 11] in_valid in_ready]
place_pins_along $names west $control_y0 $core_y1

# EAST: MEMORY SIDE
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set y0 [expr {$core_y0 + $lane * $lane_height}]
  set names [concat \
    [bus mem_wr_data [expr {32 * $lane}] [expr {32 * $lane + 31}]] \
    [bus mem_wr_mask [expr {4 * $lane}] [expr {4 * $lane + 3}]] \
    [bus mem_rsp_data [expr {32 * $lane}] [expr {32 * $lane + 31}]]]
  place_pins_along $names east $y0 [expr {$y0 + $lane_height}]
}
set names [concat \
  mem_wr_valid [bus mem_wr_addr 0 34] mem_wr_credit \
  mem_rsp_valid mem_rsp_ready [bus mem_rsp_id 0 4] \
  mem_rd_valid mem_rd_ready [bus mem_rd_id 0 4] [bus mem_rd_addr 0 34]]
place_pins_along $names east $control_y0 $core_y1

# NORTH: COMPLETION, FLUSH, CLOCKS, RESETS AND APB
# core_clk takes the middle of the edge, where the clock tree starts.
set middle [expr {$die_width / 2}]
set names [concat cpl_valid [bus cpl_tag 0 11] flush_valid flush_ready flush_done [bus flush_addr 0 34] core_rst_n]
place_pins_along $names north $core_x0 [expr {$middle - 0.5}]
place_pins_along core_clk north [expr {$middle - 0.5}] [expr {$middle + 0.5}]
set names [concat apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_pready apb_pslverr \
  [bus apb_paddr 0 11] [bus apb_pwdata 0 31] [bus apb_prdata 0 31]]
place_pins_along $names north [expr {$middle + 0.5}] $core_x1

# SOUTH: SCAN
# Chain i enters and leaves beside its own stretch of the edge, and scan_en sits
# at the middle.
set names {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  if {$chain == 7} {
    lappend names scan_en
  }
}
place_pins_along $names south $core_x0 $core_x1
