include = ["signoff/flagfish_amo.limits.toml", "signoff/flagfish_amo.common.toml"]
name = "flagfish_amo"
design = "build/eco/source/design.json"

# RELEASE 1.2
# Release 1.1's layout with the metal-only patch of STATUS.ERRORS. The sources are
# the frozen ones with the RTL and bench patch of eco/ applied in a copy, and the
# synthesized netlist is that of the copy, which the patched layout is proved
# against.
[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# The patch moves pins and routes the nets that they join on M1 to M4 (eco_layers
# in flow/eco_config.tcl). Cells, fill, decap, the clock tree and the grid stay
# those of release 1.1. The check holds the layers that it names unchanged, so the
# list gives every layer above the patch's: V4 to M9, the grid's M8 and M9 among
# them.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "metal-only functional ECO on release 1.1's base layers, from spare cells"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
# FAULTS OF OUR OWN CHECKS
# Each fault damages a built file in the copy of the project and runs one of the
# checks that make signoff adds to the sign-off run. The commands name the damaged
# file's target with --assume-old, so that make checks the damaged file instead of
# building it again from its sources, and call the check itself where make signoff
# calls it through a second make, which would not take those options. needs keeps
# the large built files in the copy, because the project with its build is over
# 3 GB. The placement checks read release 1.1's placement, which the patch keeps.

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
build = "make fault-lane_flop_outside FAULT_DB=build/eco/final.odb"
command = "make --assume-old=build/eco/final.def check-routed"
says = "outside the slice region of lane 3"
needs = ["build/eco/final.odb", "build/eco/outline.txt"]
release = true

# SLVT share of the final netlist
# Every LVT cell becomes its SLVT twin, which gives a share of 100%.
[[fault]]
name = "slvt_everywhere"
build = "sed -i 's/_ASAP7_75t_L /_ASAP7_75t_SL /' build/eco/final.v"
command = "make --assume-old=build/eco/final.def check-vt-final"
says = "100.0% (limit 32%)"
needs = ["build/eco/final.v"]
release = true

# Reset X in the patched RTL
[[fault]]
patch = "tests/faults/flush_reset_dropped.patch"
command = "make check-reset-eco"
says = "flush_ready is unknown"
release = true

# ERRORS test on the patched RTL
[[fault]]
name = "errors_event_wins"
build = "python3 tests/faults/errors_event_wins.py build/eco/source/rtl/flagfish_regs.sv"
command = "make --assume-old=build/eco/source/design.json check-errors-eco"
says = "ERRORS FLAG FAIL:"
release = true

# Scan shift through the final netlist
[[fault]]
name = "clock_gate_test_off"
build = "python3 tests/faults/clock_gate_test_off.py build/eco/final.v"
command = "make --assume-old=build/eco/final.def --assume-old=build/flow/spares.txt check-scan-shift SCAN_NETLIST=build/eco/final.v SCAN_PATCH=eco/errors_flag.spares SCAN_BUILD=build/checks/scan_shift_final"
says = "SCAN SHIFT FAIL"
needs = ["build/eco/final.v", "build/flow/spares.txt"]
release = true

# Spares in the patched layout
[[fault]]
name = "spare_moved"
build = "python3 tests/faults/spare_moved.py build/eco/final.def"
command = "make --assume-old=build/eco/final.def --assume-old=build/flow/spares.txt check-spares SPARES_LAYOUT=build/eco/final SPARES_PATCH=eco/errors_flag.spares"
says = "spare_lane3_g1_xor_0 moved from"
needs = ["build/eco/final.def", "build/eco/final.v", "build/flow/spares.txt"]
release = true

[[fault]]
name = "spare_miswired"
build = "python3 tests/faults/spare_miswired.py build/eco/final.v"
command = "make --assume-old=build/eco/final.def --assume-old=build/flow/spares.txt check-spares SPARES_LAYOUT=build/eco/final SPARES_PATCH=eco/errors_flag.spares"
says = "spare_control_g13_nor2_1/B is on u_regs._0450_, the patch connects it to u_regs._0451_"
needs = ["build/eco/final.def", "build/eco/final.v", "build/flow/spares.txt"]
release = true

# Start of the patch
# The patch starts only from release 1.1's final DEF.
[[fault]]
name = "base_layout_changed"
build = "echo '# changed' >> build/flow/final.def"
command = "make --assume-old=build/flow/final.def check-eco-base"
says = "final.def: FAILED"
needs = ["build/flow/final.def"]
release = true

# Mask list
# A spare moved in the new layout changes the base layers, which no metal-only
# change may.
[[fault]]
name = "mask_base_layer"
build = "python3 tests/faults/mask_base_layer.py build/eco/final.gds"
command = "make build/handoff/flagfish_amo_masks.csv"
says = "FAIL 11/0 Active drawing differs"
needs = ["build/eco/final.gds", "build/eco/final.odb", "build/eco/final.def", "build/eco/final.v", "build/flow/final.gds"]
release = true

# HAND-OFF VIEWS
# The committed abstract and timing models equal those built from this layout.
[[rebuilt]]
committed = "views/flagfish_amo.lef"
built = "build/handoff/flagfish_amo.lef"

[[rebuilt]]
committed = "views/flagfish_amo_*.lib"
built = "build/handoff/flagfish_amo_*.lib"
