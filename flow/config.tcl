# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeregfile_32x46.lef]
set slow_libraries {}
foreach vt {LVT SLVT} {
  lappend slow_libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {INVBUF_*_SS_nldm_220122 AO_*_SS_nldm_211120 OA_*_SS_nldm_211120 SIMPLE_*_SS_nldm_211120} {
    lappend slow_libraries $platform/lib/NLDM/asap7sc7p5t_[string map [list * $vt] $group].lib.gz
  }
}
lappend slow_libraries $platform/lib/NLDM/fakeregfile_32x46.lib
set fast_libraries [string map {_SS_ _FF_} $slow_libraries]
set typical_libraries [string map {_SS_ _TT_} $slow_libraries]   ;# the clock edge rates at the macro pins
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27

# CELLS
# Flops are limited to those with a scan twin of the same output (DFFHQN to SDFH),
# since scan is swapped in after the floorplan. The kit's fractional drive strengths
# are left out against pin congestion.
set dont_use_cells {
  DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*
  *x1p*_ASAP7* *xp*_ASAP7*
}
set tap_cell TAPCELL_ASAP7_75t_L
set macro_master fakeregfile_32x46

# FLOORPLAN
# The outline is the one that the full design's synthesized area gave at the
# starting utilization, twice as tall as wide, and stays fixed from here on. With
# the width and height left empty, the floorplan sizes the core from the netlist
# again. The control band height follows the unit areas (make unit-counts).
set core_utilization 0.54
set core_aspect 2.0
set core_width 75.168
set core_height 150.66
set core_margin 1.08
set control_band_height 51.84
set lane_count 8

# MACROS
# The column stands 20 um in from the west edge so that the ingress data flops fit
# between the pins and the macros.
set macro_arrangement column
set macro_column_x 20.0
set macro_east_column_x $macro_column_x   ;# the east-most column, where the slices start
set macro_pitch 19.6                  ;# nominal, closes up where the lane bands are short
set macro_halo 0.54
set hold_keepout_width 2.7
set tap_distance 25

# REGIONS
set control_units {u_match u_pipe u_writeback u_regs u_apb u_core_reset u_apb_reset}

# SLICES
# Lane registers start past the macros and their hold keep-outs, and stop short of
# the east edge, which the memory data flops take.
set slice_west_offset 12.0
set slice_east_margin 4.0

# POWER GRID
# Bumps of each rail on a 40 um grid with 16 um pads, VDD and VSS half a pitch
# apart in both directions. The first VDD pad is a quarter pitch in from the
# south-west corner.
set pad_pitch 40.0
set pad_size 16.0
set pad_first {VDD {10.0 10.0} VSS {30.0 30.0}}
set pad_strap_pitch 4.0
set pad_strap_width 1.6

# PINS
set pin_layer_vertical_edges M4
set pin_layer_horizontal_edges M5

# ROUTING LAYERS
set signal_layers M1-M7
set clock_layers M4-M7

# PLACEMENT
set place_density 0.64
set port_buffer BUFx2_ASAP7_75t_L
set placed_utilization_limit 0.75
set scan_chains_core 15

# CLOCK TREE
# Times are in ps. The slew bounds hold at the slow corner, where the tree is
# built, which leaves room under the typical corner's limit of 60 ps. Leaves of
# 16 registers within 15 um keep the slew at the dense control band registers
# near 70 ps, where the default clusters of up to 64 gave 170 ps.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_max_skew 35
set clock_max_slew 50
set clock_max_sink_slew 60
set clock_cluster_size 16
set clock_cluster_diameter 15
set clock_early_limit 10
set clock_level_rounds 5
set clock_level_buffer BUFx4_ASAP7_75t_L
set clock_level_late_buffer BUFx12_ASAP7_75t_L   ;# a levelled leaf that routes late
set clock_late_limit 10
set macro_clock_pin_names {rclk wclk}
set macro_clock_buffer BUFx12_ASAP7_75t_L
set macro_clock_window {slow {215 260} fast {120 156}}   ;# arrival at the macro clock pins
set clock_slew_bound 60   ;# the limits' clock slew at TT
set macro_clock_level_limit 8   ;# ps before the window's middle that a macro clock pin may come
set macro_clock_leaves 8   ;# register leaves whose tree nets a macro clock gate may hang on

# SPARE CELLS
# Each group holds the gates for a counter bit, an equality compare bit, an AND-OR
# select and a register with a synchronous reset, with a tie cell of each value.
# Columns: master, kind, count and the tie that holds its inputs. The control band
# gets a grid of 5 x 4 groups, and each lane band one group west of the macro
# column and three across the slices. Reach is the largest distance in um from any
# register to the nearest spare of each kind.
set spare_mix {
  DFFHQNx1_ASAP7_75t_L dff   2 lo
  XOR2x1_ASAP7_75t_L   xor   1 lo
  XNOR2x1_ASAP7_75t_L  xnor  1 lo
  NAND2x1_ASAP7_75t_L  nand2 2 hi
  NOR2x1_ASAP7_75t_L   nor2  2 lo
  AND2x2_ASAP7_75t_L   and2  1 lo
  AO22x1_ASAP7_75t_L   ao22  1 hi
  INVx2_ASAP7_75t_L    inv   1 hi
  BUFx2_ASAP7_75t_L    buf   1 hi
}
set spare_tie_cells {lo TIELOx1_ASAP7_75t_L hi TIEHIx1_ASAP7_75t_L}
set spare_control_grid {5 4}
set spare_lane_columns 3
set spare_reach 20.0

# SCAN ORDER
# After the tree the next flop of a chain is chosen among the next few in
# placement order by distance plus a price on the shift path's hold risk. A risk
# up to the free amount fits in the fast corner's clock-to-output less the hold
# time, the uncertainty and the repair margin.
set scan_order_window 24
set scan_order_free_risk 4     ;# ps at the fast corner
set scan_order_price 3.0       ;# um of extra wire worth one ps of hold risk

# TIMING REPAIR
# The register file inputs need 50 ps of hold, 55 ps with the 10% derate on its
# view, so hold is repaired with a margin for the routed wires.
set cts_setup_margin 15
set cts_hold_margin 10
set hold_delay_cells {HB*xp67_ASAP7_75t_L}

# GLOBAL ROUTE
# M1 holds the cells' pins and is reached only for pin access. Signal wires on M1
# left corner spacing markers among the packed hold cells in front of the macro
# pins, so the routers start at M2.
set route_layer_adjustments {M1 1.0 M2-M7 0.25}
set route_bottom_layer M2
set route_setup_margin 10
set route_hold_margin 5
set route_repair_design 0      ;# electrical repair on the global routes, per level
set route_slew_margin 20      ;# percent below the slew and capacitance limits

# HOLD ECO
# The routed design is repaired for hold on the extraction that sign-off runs,
# with a margin of 12 ps so that the block keeps 10 ps after the ECO's own routing
# and has room for the 4 to 6 ps that flat timing at the top takes.
set eco_hold_margin 12
set eco_setup_margin 10
set eco_repair_design 0        ;# electrical repair after hold, per level
set eco_slew_margin 5         ;# percent below the slew and capacitance limits
set eco_keepout {}             ;# width and half height of a strip kept from new cells

# EXTRACTION
# The technology LEF gives the cuts no resistance. They take the platform's
# estimate values in ohms per cut (V9 as V8), as sign-off's extraction does.
set extraction_rules $platform/rcx_patterns.rules
set cut_resistances {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# DECAP AND FILL
# Each threshold flavour has its own decap and filler cells, which must match
# their neighbours.
set decap_cells {}
foreach flavour {L SL} {
  foreach size {10 6 4 2 1} {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$flavour
  }
}
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# LAYOUT MERGE
# The register file has no layout, so its cell stays empty in the merged layout
# and is checked as a black box at its pins.
set cell_layouts [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
set layout_tech $platform/KLayout/asap7.lyt
set layout_allow_empty {fakeregfile_.*}

# POWER SOURCES
set source_layer M9
set source_step 2.0

# LEVELS
# A level other than the eight-lane block changes the settings above in a file of
# its own (flow/levels.mk).
if {[info exists ::env(FLOW_LEVEL)] && $::env(FLOW_LEVEL) ne "flagfish_amo"} {
  source [file join [file dirname [info script]] levels $::env(FLOW_LEVEL).tcl]
}
