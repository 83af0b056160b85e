include = ["signoff/flagfish_amo_l4.limits.toml", "signoff/flagfish_amo.shared.toml"]
design = "$sources"

# The four-lane derivative at 800 MHz: release 2.1's RTL with LANES = 4, set by
# its design file, in its own outline and build folder. -D flow=FOLDER judges
# another build, such as CI's build through placement, and -D layout_def=FILE
# another DEF of it.
[vars]
level = "flagfish_amo_l4"
sources = "designs/flagfish_amo_l4.json"
flow = "build/flow_l4"
layout_def = "build/flow_l4/final.def"

[files]
synth = "$flow/synth.v"
def = "$layout_def"
gds = "$flow/final.gds"

# MODES
# CORE_PERIOD (ps) sets the functional period and the port budgets, which keep
# their share of it. Shift mode takes it for the crossing bound alone.
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]
vars = { CORE_PERIOD = "1250" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]
vars = { CORE_PERIOD = "1250" }

# POWER
# The four-lane workload at this level's period, set here so that the bench's own
# default does not decide the figure.
[power]
workload = "test=workload +period_ns=1.25"

# The bump pads feed the grid through the M9 strap segments under the part of
# each pad over the die, as points 2 um apart along each strap (written by make
# power-sources from the routed grid, flow/power_sources.tcl).
sources.VDD = [
  ["M9", 16.000, 3.000],
  ["M9", 16.000, 5.000],
  ["M9", 16.000, 7.000],
  ["M9", 16.000, 9.000],
  ["M9", 16.000, 11.000],
  ["M9", 16.000, 13.000],
  ["M9", 16.000, 15.000],
  ["M9", 16.000, 17.000],
  ["M9", 12.000, 3.000],
  ["M9", 12.000, 5.000],
  ["M9", 12.000, 7.000],
  ["M9", 12.000, 9.000],
  ["M9", 12.000, 11.000],
  ["M9", 12.000, 13.000],
  ["M9", 12.000, 15.000],
  ["M9", 12.000, 17.000],
  ["M9", 8.000, 3.000],
  ["M9", 8.000, 5.000],
  ["M9", 8.000, 7.000],
  ["M9", 8.000, 9.000],
  ["M9", 8.000, 11.000],
  ["M9", 8.000, 13.000],
  ["M9", 8.000, 15.000],
  ["M9", 8.000, 17.000],
  ["M9", 4.000, 3.000],
  ["M9", 4.000, 5.000],
  ["M9", 4.000, 7.000],
  ["M9", 4.000, 9.000],
  ["M9", 4.000, 11.000],
  ["M9", 4.000, 13.000],
  ["M9", 4.000, 15.000],
  ["M9", 4.000, 17.000],
  ["M9", 16.000, 43.000],
  ["M9", 16.000, 45.000],
  ["M9", 16.000, 47.000],
  ["M9", 16.000, 49.000],
  ["M9", 16.000, 51.000],
  ["M9", 16.000, 53.000],
  ["M9", 16.000, 55.000],
  ["M9", 16.000, 57.000],
  ["M9", 12.000, 43.000],
  ["M9", 12.000, 45.000],
  ["M9", 12.000, 47.000],
  ["M9", 12.000, 49.000],
  ["M9", 12.000, 51.000],
  ["M9", 12.000, 53.000],
  ["M9", 12.000, 55.000],
  ["M9", 12.000, 57.000],
  ["M9", 8.000, 43.000],
  ["M9", 8.000, 45.000],
  ["M9", 8.000, 47.000],
  ["M9", 8.000, 49.000],
  ["M9", 8.000, 51.000],
  ["M9", 8.000, 53.000],
  ["M9", 8.000, 55.000],
  ["M9", 8.000, 57.000],
  ["M9", 4.000, 43.000],
  ["M9", 4.000, 45.000],
  ["M9", 4.000, 47.000],
  ["M9", 4.000, 49.000],
  ["M9", 4.000, 51.000],
  ["M9", 4.000, 53.000],
  ["M9", 4.000, 55.000],
  ["M9", 4.000, 57.000],
  ["M9", 16.000, 83.000],
  ["M9", 16.000, 85.000],
  ["M9", 16.000, 87.000],
  ["M9", 16.000, 89.000],
  ["M9", 16.000, 91.000],
  ["M9", 16.000, 93.000],
  ["M9", 16.000, 95.000],
  ["M9", 16.000, 97.000],
  ["M9", 12.000, 83.000],
  ["M9", 12.000, 85.000],
  ["M9", 12.000, 87.000],
  ["M9", 12.000, 89.000],
  ["M9", 12.000, 91.000],
  ["M9", 12.000, 93.000],
  ["M9", 12.000, 95.000],
  ["M9", 12.000, 97.000],
  ["M9", 8.000, 83.000],
  ["M9", 8.000, 85.000],
  ["M9", 8.000, 87.000],
  ["M9", 8.000, 89.000],
  ["M9", 8.000, 91.000],
  ["M9", 8.000, 93.000],
  ["M9", 8.000, 95.000],
  ["M9", 8.000, 97.000],
  ["M9", 4.000, 83.000],
  ["M9", 4.000, 85.000],
  ["M9", 4.000, 87.000],
  ["M9", 4.000, 89.000],
  ["M9", 4.000, 91.000],
  ["M9", 4.000, 93.000],
  ["M9", 4.000, 95.000],
  ["M9", 4.000, 97.000],
  ["M9", 16.000, 123.000],
  ["M9", 16.000, 125.000],
  ["M9", 16.000, 127.000],
  ["M9", 16.000, 129.000],
  ["M9", 16.000, 131.000],
  ["M9", 16.000, 133.000],
  ["M9", 16.000, 135.000],
  ["M9", 16.000, 137.000],
  ["M9", 12.000, 123.000],
  ["M9", 12.000, 125.000],
  ["M9", 12.000, 127.000],
  ["M9", 12.000, 129.000],
  ["M9", 12.000, 131.000],
  ["M9", 12.000, 133.000],
  ["M9", 12.000, 135.000],
  ["M9", 12.000, 137.000],
  ["M9", 8.000, 123.000],
  ["M9", 8.000, 125.000],
  ["M9", 8.000, 127.000],
  ["M9", 8.000, 129.000],
  ["M9", 8.000, 131.000],
  ["M9", 8.000, 133.000],
  ["M9", 8.000, 135.000],
  ["M9", 8.000, 137.000],
  ["M9", 4.000, 123.000],
  ["M9", 4.000, 125.000],
  ["M9", 4.000, 127.000],
  ["M9", 4.000, 129.000],
  ["M9", 4.000, 131.000],
  ["M9", 4.000, 133.000],
  ["M9", 4.000, 135.000],
  ["M9", 4.000, 137.000],
  ["M9", 56.000, 3.000],
  ["M9", 56.000, 5.000],
  ["M9", 56.000, 7.000],
  ["M9", 56.000, 9.000],
  ["M9", 56.000, 11.000],
  ["M9", 56.000, 13.000],
  ["M9", 56.000, 15.000],
  ["M9", 56.000, 17.000],
  ["M9", 52.000, 3.000],
  ["M9", 52.000, 5.000],
  ["M9", 52.000, 7.000],
  ["M9", 52.000, 9.000],
  ["M9", 52.000, 11.000],
  ["M9", 52.000, 13.000],
  ["M9", 52.000, 15.000],
  ["M9", 52.000, 17.000],
  ["M9", 48.000, 3.000],
  ["M9", 48.000, 5.000],
  ["M9", 48.000, 7.000],
  ["M9", 48.000, 9.000],
  ["M9", 48.000, 11.000],
  ["M9", 48.000, 13.000],
  ["M9", 48.000, 15.000],
  ["M9", 48.000, 17.000],
  ["M9", 44.000, 3.000],
  ["M9", 44.000, 5.000],
  ["M9", 44.000, 7.000],
  ["M9", 44.000, 9.000],
  ["M9", 44.000, 11.000],
  ["M9", 44.000, 13.000],
  ["M9", 44.000, 15.000],
  ["M9", 44.000, 17.000],
  ["M9", 56.000, 43.000],
  ["M9", 56.000, 45.000],
  ["M9", 56.000, 47.000],
  ["M9", 56.000, 49.000],
  ["M9", 56.000, 51.000],
  ["M9", 56.000, 53.000],
  ["M9", 56.000, 55.000],
  ["M9", 56.000, 57.000],
  ["M9", 52.000, 43.000],
  ["M9", 52.000, 45.000],
  ["M9", 52.000, 47.000],
  ["M9", 52.000, 49.000],
  ["M9", 52.000, 51.000],
  ["M9", 52.000, 53.000],
  ["M9", 52.000, 55.000],
  ["M9", 52.000, 57.000],
  ["M9", 48.000, 43.000],
  ["M9", 48.000, 45.000],
  ["M9", 48.000, 47.000],
  ["M9", 48.000, 49.000],
  ["M9", 48.000, 51.000],
  ["M9", 48.000, 53.000],
  ["M9", 48.000, 55.000],
  ["M9", 48.000, 57.000],
  ["M9", 44.000, 43.000],
  ["M9", 44.000, 45.000],
  ["M9", 44.000, 47.000],
  ["M9", 44.000, 49.000],
  ["M9", 44.000, 51.000],
  ["M9", 44.000, 53.000],
  ["M9", 44.000, 55.000],
  ["M9", 44.000, 57.000],
  ["M9", 56.000, 83.000],
  ["M9", 56.000, 85.000],
  ["M9", 56.000, 87.000],
  ["M9", 56.000, 89.000],
  ["M9", 56.000, 91.000],
  ["M9", 56.000, 93.000],
  ["M9", 56.000, 95.000],
  ["M9", 56.000, 97.000],
  ["M9", 52.000, 83.000],
  ["M9", 52.000, 85.000],
  ["M9", 52.000, 87.000],
  ["M9", 52.000, 89.000],
  ["M9", 52.000, 91.000],
  ["M9", 52.000, 93.000],
  ["M9", 52.000, 95.000],
  ["M9", 52.000, 97.000],
  ["M9", 48.000, 83.000],
  ["M9", 48.000, 85.000],
  ["M9", 48.000, 87.000],
  ["M9", 48.000, 89.000],
  ["M9", 48.000, 91.000],
  ["M9", 48.000, 93.000],
  ["M9", 48.000, 95.000],
  ["M9", 48.000, 97.000],
  ["M9", 44.000, 83.000],
  ["M9", 44.000, 85.000],
  ["M9", 44.000, 87.000],
  ["M9", 44.000, 89.000],
  ["M9", 44.000, 91.000],
  ["M9", 44.000, 93.000],
  ["M9", 44.000, 95.000],
  ["M9", 44.000, 97.000],
  ["M9", 56.000, 123.000],
  ["M9", 56.000, 125.000],
  ["M9", 56.000, 127.000],
  ["M9", 56.000, 129.000],
  ["M9", 56.000, 131.000],
  ["M9", 56.000, 133.000],
  ["M9", 56.000, 135.000],
  ["M9", 56.000, 137.000],
  ["M9", 52.000, 123.000],
  ["M9", 52.000, 125.000],
  ["M9", 52.000, 127.000],
  ["M9", 52.000, 129.000],
  ["M9", 52.000, 131.000],
  ["M9", 52.000, 133.000],
  ["M9", 52.000, 135.000],
  ["M9", 52.000, 137.000],
  ["M9", 48.000, 123.000],
  ["M9", 48.000, 125.000],
  ["M9", 48.000, 127.000],
  ["M9", 48.000, 129.000],
  ["M9", 48.000, 131.000],
  ["M9", 48.000, 133.000],
  ["M9", 48.000, 135.000],
  ["M9", 48.000, 137.000],
  ["M9", 44.000, 123.000],
  ["M9", 44.000, 125.000],
  ["M9", 44.000, 127.000],
  ["M9", 44.000, 129.000],
  ["M9", 44.000, 131.000],
  ["M9", 44.000, 133.000],
  ["M9", 44.000, 135.000],
  ["M9", 44.000, 137.000],
]
sources.VSS = [
  ["M9", 36.000, 23.000],
  ["M9", 36.000, 25.000],
  ["M9", 36.000, 27.000],
  ["M9", 36.000, 29.000],
  ["M9", 36.000, 31.000],
  ["M9", 36.000, 33.000],
  ["M9", 36.000, 35.000],
  ["M9", 36.000, 37.000],
  ["M9", 32.000, 23.000],
  ["M9", 32.000, 25.000],
  ["M9", 32.000, 27.000],
  ["M9", 32.000, 29.000],
  ["M9", 32.000, 31.000],
  ["M9", 32.000, 33.000],
  ["M9", 32.000, 35.000],
  ["M9", 32.000, 37.000],
  ["M9", 28.000, 23.000],
  ["M9", 28.000, 25.000],
  ["M9", 28.000, 27.000],
  ["M9", 28.000, 29.000],
  ["M9", 28.000, 31.000],
  ["M9", 28.000, 33.000],
  ["M9", 28.000, 35.000],
  ["M9", 28.000, 37.000],
  ["M9", 24.000, 23.000],
  ["M9", 24.000, 25.000],
  ["M9", 24.000, 27.000],
  ["M9", 24.000, 29.000],
  ["M9", 24.000, 31.000],
  ["M9", 24.000, 33.000],
  ["M9", 24.000, 35.000],
  ["M9", 24.000, 37.000],
  ["M9", 36.000, 63.000],
  ["M9", 36.000, 65.000],
  ["M9", 36.000, 67.000],
  ["M9", 36.000, 69.000],
  ["M9", 36.000, 71.000],
  ["M9", 36.000, 73.000],
  ["M9", 36.000, 75.000],
  ["M9", 36.000, 77.000],
  ["M9", 32.000, 63.000],
  ["M9", 32.000, 65.000],
  ["M9", 32.000, 67.000],
  ["M9", 32.000, 69.000],
  ["M9", 32.000, 71.000],
  ["M9", 32.000, 73.000],
  ["M9", 32.000, 75.000],
  ["M9", 32.000, 77.000],
  ["M9", 28.000, 63.000],
  ["M9", 28.000, 65.000],
  ["M9", 28.000, 67.000],
  ["M9", 28.000, 69.000],
  ["M9", 28.000, 71.000],
  ["M9", 28.000, 73.000],
  ["M9", 28.000, 75.000],
  ["M9", 28.000, 77.000],
  ["M9", 24.000, 63.000],
  ["M9", 24.000, 65.000],
  ["M9", 24.000, 67.000],
  ["M9", 24.000, 69.000],
  ["M9", 24.000, 71.000],
  ["M9", 24.000, 73.000],
  ["M9", 24.000, 75.000],
  ["M9", 24.000, 77.000],
  ["M9", 36.000, 103.000],
  ["M9", 36.000, 105.000],
  ["M9", 36.000, 107.000],
  ["M9", 36.000, 109.000],
  ["M9", 36.000, 111.000],
  ["M9", 36.000, 113.000],
  ["M9", 36.000, 115.000],
  ["M9", 36.000, 117.000],
  ["M9", 32.000, 103.000],
  ["M9", 32.000, 105.000],
  ["M9", 32.000, 107.000],
  ["M9", 32.000, 109.000],
  ["M9", 32.000, 111.000],
  ["M9", 32.000, 113.000],
  ["M9", 32.000, 115.000],
  ["M9", 32.000, 117.000],
  ["M9", 28.000, 103.000],
  ["M9", 28.000, 105.000],
  ["M9", 28.000, 107.000],
  ["M9", 28.000, 109.000],
  ["M9", 28.000, 111.000],
  ["M9", 28.000, 113.000],
  ["M9", 28.000, 115.000],
  ["M9", 28.000, 117.000],
  ["M9", 24.000, 103.000],
  ["M9", 24.000, 105.000],
  ["M9", 24.000, 107.000],
  ["M9", 24.000, 109.000],
  ["M9", 24.000, 111.000],
  ["M9", 24.000, 113.000],
  ["M9", 24.000, 115.000],
  ["M9", 24.000, 117.000],
  ["M9", 68.000, 23.000],
  ["M9", 68.000, 25.000],
  ["M9", 68.000, 27.000],
  ["M9", 68.000, 29.000],
  ["M9", 68.000, 31.000],
  ["M9", 68.000, 33.000],
  ["M9", 68.000, 35.000],
  ["M9", 68.000, 37.000],
  ["M9", 64.000, 23.000],
  ["M9", 64.000, 25.000],
  ["M9", 64.000, 27.000],
  ["M9", 64.000, 29.000],
  ["M9", 64.000, 31.000],
  ["M9", 64.000, 33.000],
  ["M9", 64.000, 35.000],
  ["M9", 64.000, 37.000],
  ["M9", 68.000, 63.000],
  ["M9", 68.000, 65.000],
  ["M9", 68.000, 67.000],
  ["M9", 68.000, 69.000],
  ["M9", 68.000, 71.000],
  ["M9", 68.000, 73.000],
  ["M9", 68.000, 75.000],
  ["M9", 68.000, 77.000],
  ["M9", 64.000, 63.000],
  ["M9", 64.000, 65.000],
  ["M9", 64.000, 67.000],
  ["M9", 64.000, 69.000],
  ["M9", 64.000, 71.000],
  ["M9", 64.000, 73.000],
  ["M9", 64.000, 75.000],
  ["M9", 64.000, 77.000],
  ["M9", 68.000, 103.000],
  ["M9", 68.000, 105.000],
  ["M9", 68.000, 107.000],
  ["M9", 68.000, 109.000],
  ["M9", 68.000, 111.000],
  ["M9", 68.000, 113.000],
  ["M9", 68.000, 115.000],
  ["M9", 68.000, 117.000],
  ["M9", 64.000, 103.000],
  ["M9", 64.000, 105.000],
  ["M9", 64.000, 107.000],
  ["M9", 64.000, 109.000],
  ["M9", 64.000, 111.000],
  ["M9", 64.000, 113.000],
  ["M9", 64.000, 115.000],
  ["M9", 64.000, 117.000],
]

# FAULTS OF THIS LAYOUT
# The faults that name the derivative's lanes, pads and spares; the general ones
# are in flagfish_amo.shared.toml.

# Floorplan check after placement
[[fault]]
name = "lane_flop_outside_placed"
build = "make LEVEL=$level FLOW_BUILD=$flow fault-lane_flop_outside"
command = "make LEVEL=$level FLOW_BUILD=$flow --assume-old=$flow/place.odb check-floorplan"
says = "outside the slice region of lane 3"
needs = ["$flow/place.odb"]
release = true

[[fault]]
name = "slot_outside_region_placed"
build = "make LEVEL=$level FLOW_BUILD=$flow fault-slot_outside_region"
command = "make LEVEL=$level FLOW_BUILD=$flow --assume-old=$flow/place.odb check-floorplan"
says = "outside the lane edge region of lane 2"
needs = ["$flow/place.odb"]
release = true

[[fault]]
name = "edge_region_over_limit"
build = "make LEVEL=$level FLOW_BUILD=$flow fault-edge_region_over_limit"
command = "make LEVEL=$level FLOW_BUILD=$flow --assume-old=$flow/place.odb check-floorplan"
says = "FAIL lane_edge_3 region utilization"
needs = ["$flow/place.odb"]
release = true

[[fault]]
name = "pin_wrong_edge"
build = "make LEVEL=$level FLOW_BUILD=$flow fault-pin_wrong_edge"
command = "make LEVEL=$level FLOW_BUILD=$flow --assume-old=$flow/place.odb check-floorplan"
says = "pin in_valid is on the north side, not west"
needs = ["$flow/place.odb"]
release = true

[[fault]]
name = "pin_above_m7"
build = "make LEVEL=$level FLOW_BUILD=$flow fault-pin_above_m7"
command = "make LEVEL=$level FLOW_BUILD=$flow --assume-old=$flow/place.odb check-floorplan"
says = "pin apb_psel lies above M7"
needs = ["$flow/place.odb"]
release = true

[[fault]]
name = "band_over_limit"
build = "make LEVEL=$level FLOW_BUILD=$flow fault-band_over_limit"
command = "make LEVEL=$level FLOW_BUILD=$flow --assume-old=$flow/place.odb check-floorplan"
says = "FAIL lane 3 band utilization"
needs = ["$flow/place.odb"]
release = true

[[fault]]
name = "starting_utilization"
build = "sed -i 's/^utilization .*/utilization 0.45/' $flow/outline.txt"
command = "make LEVEL=$level FLOW_BUILD=$flow --assume-old=$flow/place.odb check-floorplan"
says = "starting utilization is 45.0%, not 54%"
needs = ["$flow/place.odb"]
release = true

[[fault]]
name = "macro_turned"
build = "make LEVEL=$level FLOW_BUILD=$flow fault-macro_turned"
command = "make LEVEL=$level FLOW_BUILD=$flow --assume-old=$flow/place.odb check-floorplan"
says = "is turned R0, not MY"
needs = ["$flow/place.odb"]
release = true

[[fault]]
name = "keepout_cell"
build = "make LEVEL=$level FLOW_BUILD=$flow fault-keepout_cell"
command = "make LEVEL=$level FLOW_BUILD=$flow --assume-old=$flow/place.odb check-floorplan"
says = "lies in the hold keep-out of macro"
needs = ["$flow/place.odb"]
release = true

[[fault]]
name = "scan_out_cut"
build = "make LEVEL=$level FLOW_BUILD=$flow fault-scan_out_cut"
command = "make LEVEL=$level FLOW_BUILD=$flow --assume-old=$flow/place.odb check-floorplan"
says = "chain 3 does not reach scan_out[3]"
needs = ["$flow/place.odb"]
release = true

[[fault]]
name = "pad_column_straps"
build = "make LEVEL=$level FLOW_BUILD=$flow fault-pad_column_straps"
command = "make LEVEL=$level FLOW_BUILD=$flow --assume-old=$flow/place.odb check-floorplan"
says = "0 VDD M9 straps lie under the pad column at 10.0 um"
needs = ["$flow/place.odb"]
release = true

[[fault]]
name = "cut_pad_straps"
build = "make LEVEL=$level FLOW_BUILD=$flow fault-cut_pad_straps"
command = "make LEVEL=$level FLOW_BUILD=$flow --assume-old=$flow/place.odb check-floorplan"
says = "0 VSS M9 straps lie under the pad at (70.0, 30.0) um"
needs = ["$flow/place.odb"]
release = true

# Floorplan check on the final database
[[fault]]
name = "slot_outside_region_routed"
build = "make LEVEL=$level FLOW_BUILD=$flow fault-slot_outside_region FAULT_DB=$flow/final.odb"
command = "make LEVEL=$level FLOW_BUILD=$flow --assume-old=$flow/final.def check-routed"
says = "outside the lane edge region of lane 2"
needs = ["$flow/final.odb"]
release = true

[[fault]]
name = "lane_flop_outside_routed"
build = "make LEVEL=$level FLOW_BUILD=$flow fault-lane_flop_outside FAULT_DB=$flow/final.odb"
command = "make LEVEL=$level FLOW_BUILD=$flow --assume-old=$flow/final.def check-routed"
says = "outside the slice region of lane 3"
needs = ["$flow/final.odb"]
release = true

# Spares in the final layout
[[fault]]
name = "spare_moved"
build = "python3 tests/faults/spare_moved.py $flow/final.def spare_lane1_g2_xor_0"
command = "make LEVEL=$level FLOW_BUILD=$flow --assume-old=$flow/final.def --assume-old=$flow/spares.txt check-spares"
says = "spare_lane1_g2_xor_0 moved from"
needs = ["$flow/final.def", "$flow/final.v", "$flow/spares.txt"]
release = true

[[fault]]
name = "spare_apb_reclocked"
build = "python3 tests/faults/spare_apb_reclocked.py $flow/final.v spare_apb_g1_dff_0"
command = "make LEVEL=$level FLOW_BUILD=$flow --assume-old=$flow/final.def --assume-old=$flow/spares.txt check-spares"
says = "spare_apb_g1_dff_0/CLK is not clocked by apb_clk"
needs = ["$flow/final.def", "$flow/final.v", "$flow/spares.txt"]
release = true


# HAND-OFF VIEWS
# The committed abstract and timing models, under the derivative's cell name,
# equal those built from this layout.
[[rebuilt]]
committed = "views/flagfish_amo_l4.lef"
built = "build/handoff_l4/flagfish_amo_l4.lef"

[[rebuilt]]
committed = "views/flagfish_amo_l4_??.lib"
built = "build/handoff_l4/flagfish_amo_l4_??.lib"
