include = ["signoff/flagfish_amo.limits.toml", "signoff/flagfish_amo.common.toml"]
design = "$sources"

# The sources and the flow's build folder; -D sources=FILE -D flow=FOLDER judges
# another build, such as CI's build of the patched sources. The layout DEF is the
# final one; CI's function run judges the legal placement (-D layout_def=...) for
# the placement check and the outline goal.
[vars]
sources = "design.json"
flow = "build/flow"
layout_def = "build/flow/final.def"

[files]
synth = "$flow/synth.v"
def = "$layout_def"
gds = "$flow/final.gds"

# FAULTS OF OUR OWN CHECKS
# Each fault damages a built file in the copy of the project and runs one of the
# checks that make signoff adds to the sign-off run. The commands name the damaged
# file's target with --assume-old, so that make checks the damaged file instead of
# building it again from its sources. needs keeps the large built files in the
# copy, because the project with its build is over 3 GB.

# Floorplan check after placement
[[fault]]
name = "lane_flop_outside_placed"
build = "make fault-lane_flop_outside"
command = "make --assume-old=build/flow/place.odb check-floorplan"
says = "outside the slice region of lane 3"
needs = ["build/flow/place.odb"]
release = true

[[fault]]
name = "pin_wrong_edge"
build = "make fault-pin_wrong_edge"
command = "make --assume-old=build/flow/place.odb check-floorplan"
says = "pin in_valid is on the north side, not west"
needs = ["build/flow/place.odb"]
release = true

[[fault]]
name = "pin_above_m7"
build = "make fault-pin_above_m7"
command = "make --assume-old=build/flow/place.odb check-floorplan"
says = "pin apb_psel lies above M7"
needs = ["build/flow/place.odb"]
release = true

[[fault]]
name = "band_over_limit"
build = "make fault-band_over_limit"
command = "make --assume-old=build/flow/place.odb check-floorplan"
says = "FAIL lane 7 band utilization"
needs = ["build/flow/place.odb"]
release = true

[[fault]]
name = "starting_utilization"
build = "sed -i 's/^utilization .*/utilization 0.45/' build/flow/outline.txt"
command = "make --assume-old=build/flow/place.odb check-floorplan"
says = "starting utilization is 45.0%, not 54%"
needs = ["build/flow/place.odb"]
release = true

[[fault]]
name = "macro_turned"
build = "make fault-macro_turned"
command = "make --assume-old=build/flow/place.odb check-floorplan"
says = "is turned R0, not MY"
needs = ["build/flow/place.odb"]
release = true

[[fault]]
name = "keepout_cell"
build = "make fault-keepout_cell"
command = "make --assume-old=build/flow/place.odb check-floorplan"
says = "lies in the hold keep-out of macro"
needs = ["build/flow/place.odb"]
release = true

[[fault]]
name = "scan_out_cut"
build = "make fault-scan_out_cut"
command = "make --assume-old=build/flow/place.odb check-floorplan"
says = "chain 3 does not reach scan_out[3]"
needs = ["build/flow/place.odb"]
release = true

[[fault]]
name = "pad_column_straps"
build = "make fault-pad_column_straps"
command = "make --assume-old=build/flow/place.odb check-floorplan"
says = "0 VDD M9 straps lie under the pad column at 10.0 um"
needs = ["build/flow/place.odb"]
release = true

# Floorplan check on the final database
[[fault]]
name = "lane_flop_outside_routed"
build = "make fault-lane_flop_outside FAULT_DB=build/flow/final.odb"
command = "make --assume-old=build/flow/final.def check-routed"
says = "outside the slice region of lane 3"
needs = ["build/flow/final.odb"]
release = true

# SLVT share of the final netlist
# Every LVT cell becomes its SLVT twin, which gives a share of 100%.
[[fault]]
name = "slvt_everywhere"
build = "sed -i 's/_ASAP7_75t_L /_ASAP7_75t_SL /' build/flow/final.v"
command = "make --assume-old=build/flow/final.def check-vt-final"
says = "100.0% (limit 32%)"
needs = ["build/flow/final.v"]
release = true

# Reset X in the RTL
[[fault]]
patch = "tests/faults/flush_reset_dropped.patch"
command = "make check-reset-x"
says = "flush_ready is unknown"
release = true

# Scan shift through the final netlist
[[fault]]
name = "clock_gate_test_off"
build = "python3 tests/faults/clock_gate_test_off.py build/flow/final.v"
command = "make --assume-old=build/flow/final.def check-scan-final"
says = "SCAN SHIFT FAIL"
needs = ["build/flow/final.v"]
release = true

# Spares in the final layout
[[fault]]
name = "spare_moved"
build = "python3 tests/faults/spare_moved.py build/flow/final.def"
command = "make --assume-old=build/flow/final.def --assume-old=build/flow/spares.txt check-spares"
says = "spare_lane3_g1_xor_0 moved from"
needs = ["build/flow/final.def", "build/flow/final.v", "build/flow/spares.txt"]
release = true

# HAND-OFF VIEWS
# The committed abstract and timing models equal those built from this layout.
[[rebuilt]]
committed = "views/flagfish_amo.lef"
built = "build/handoff/flagfish_amo.lef"

[[rebuilt]]
committed = "views/flagfish_amo_*.lib"
built = "build/handoff/flagfish_amo_*.lib"
