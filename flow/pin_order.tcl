# PIN ORDER
# Each group lists its pins south to north on the west and east edges, and west to
# east on the north and south edges. The stretch names where the group lies.
proc bus {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set pin_groups {}

# WEST: INGRESS
# The data bits rise from south to north in the transaction layer's order, an even
# share of them beside each lane band. The request's control fields and the
# handshake sit beside the control band, with in_ready at the north end.
set band_bits [expr {256 / $lane_count}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lappend pin_groups west "lane $lane" [bus in_data [expr {$band_bits * $lane}] [expr {$band_bits * $lane + $band_bits - 1}]]
}
lappend pin_groups west control [concat [bus in_mask 0 31] [bus in_addr 0 34] [bus in_op 0 1] in_fmt [bus in_tag 0 11] in_valid in_ready]

# EAST: MEMORY SIDE
# Each band takes the elements that its lane works: element k, and with four lanes
# element k + 4 as well.
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set names {}
  for {set element $lane} {$element < 8} {incr element $lane_count} {
    lappend names {*}[bus mem_wr_data [expr {32 * $element}] [expr {32 * $element + 31}]] \
      {*}[bus mem_wr_mask [expr {4 * $element}] [expr {4 * $element + 3}]] \
      {*}[bus mem_rsp_data [expr {32 * $element}] [expr {32 * $element + 31}]]
  }
  lappend pin_groups east "lane $lane" $names
}
lappend pin_groups east control [concat \
  mem_wr_valid [bus mem_wr_addr 0 34] mem_wr_credit \
  mem_rsp_valid mem_rsp_ready [bus mem_rsp_id 0 4] \
  mem_rd_valid mem_rd_ready [bus mem_rd_id 0 4] [bus mem_rd_addr 0 34]]

# NORTH: COMPLETION, FLUSH, CLOCKS, RESETS AND APB
# core_clk takes the middle of the edge, where the clock tree starts.
lappend pin_groups north west [concat cpl_valid [bus cpl_tag 0 11] flush_valid flush_ready flush_done [bus flush_addr 0 34] core_rst_n]
lappend pin_groups north middle core_clk
lappend pin_groups north east [concat apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_pready apb_pslverr \
  [bus apb_paddr 0 11] [bus apb_pwdata 0 31] [bus apb_prdata 0 31]]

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
lappend pin_groups south all $names
