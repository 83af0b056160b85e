# FOUR-LANE DERIVATIVE (flagfish_amo_l4)
# Settings that differ from the eight-lane block's in flow/config.tcl. The plan's
# section Derivative: four lanes derives each of them.

# FLOORPLAN
# The outline follows the eight-lane block's rule at its freeze: the synthesized
# cells without scan and the six macros at 54%, twice as tall as wide, snapped to
# eight sites and two rows.
set core_width 68.256
set core_height 136.620
set lane_count 4
# The control band's height at equal utilization by the unit areas is 66.15 um,
# but after placement there (r38) the control band stood at 55.6% and the lane
# bands at 69 to 72%, since the lane bands also take the ingress spill, the hold
# buffers and the fixed slices. 60.48 um (224 rows) evens them out at about 62%.
set control_band_height 60.48

# MACROS
# Macros j and j + 3 feed the same lanes in the two passes, so they stand in pairs,
# 0 to 2 in the west column and 3 to 5 in the east one. The channel between the
# columns holds the west column's hold buffers and address registers.
set macro_arrangement pairs
set macro_column_x 20.0
set macro_east_column_x 33.0
set macro_pitch 26.0                  ;# nominal pair pitch, closes up to fit the lane bands

# ROUTING
# At 1.25 ns setup repair leaves weak drivers on long nets, which the routed
# wires put over the slew limit (44 to 51 pins at SS in r38 and r39). Slew and
# load are repaired on the global routes, where the detailed route still takes
# the new cells; in the hold ECO the same repair left 67 router markers (r40).
set route_repair_design 1

# HOLD ECO
# The ECO's hold buffers took 19 pins of r41 over the slew limit. It repairs slew
# after hold, reads hold again and repairs what the slew repair took under its
# margin (flow/eco.tcl).
# Release 3.0 kept the ECO's new cells 4 um off the lane bands' north edge over
# the east 14 um, where the global route overflowed by 1,214 within 3 um of the
# edge at x = 60 to 70 um and the ECO's routing left markers (r38, r40). With the
# slots and the first pass in the lane bands that stretch carries no overflow
# (r51), and the keep-out would cover the top 4 um of band 3's lane edge region,
# where the hold cells of its slot inputs belong; it is dropped.
set eco_repair_design 1
set eco_keepout {}

# SPARE CELLS
# A band of 19.03 um leaves 20 - 9.52 - 2 = 8.5 um of reach along the rows, with
# 2 um for the spread of a group's cells. The west strip (18.4 um wide) and the
# slices east of the keep-outs (26.9 um) therefore take two columns of groups, and
# the channel between the macro columns takes one group a band.
set spare_lane_west_columns 2
set spare_lane_columns 2
set spare_channel_group 1


# LANE EDGE
# The response slots' and the first pass's data move to the lane bands, and the
# unnamed logic that reads the control band joins it (flow/lane_edge.tcl, the
# plan's section Derivative: the lane edge).
set lane_edge_regions 1
set control_band_cones 1
set lane_edge_fanout 16
# Each band's region holds its moved registers and their logic, a port buffer for
# each of its 136 memory data pins and two hold cells for each moved register (the
# new paths from the pins and the lanes are a few um long), at 60%.
set lane_edge_density 0.60
set lane_edge_hold_cells 2
set lane_edge_hold_cell HB1xp67_ASAP7_75t_L
