LANE_BUILD := $(BENCH_BUILD)/lane
LANE_RTL := rtl/flagfish_lane_prefix.sv rtl/flagfish_lane_datapath.sv rtl/flagfish_lane.sv rtl/flagfish_clock_gate.sv
LANE_SOURCES := tb/ICGx2_ASAP7_75t_L.v $(LANE_RTL) tb/flagfish_lane_tb.sv
LANE_VECTORS := tests/cases/arith_lane.hex

.PHONY: lane-test lane-lint lane-files

# LINT
# The clock gate wrapper names a kit cell, so lint sees our model of that cell as well.
lane-lint:
	verilator --lint-only -Wall --top-module flagfish_lane $(DESIGN_DEFINES:%=-D%) tb/ICGx2_ASAP7_75t_L.v $(LANE_RTL)

# BENCH
# The simulator's own closing lines start with a dash and are not the bench's.
$(LANE_BUILD)/obj_dir/Vflagfish_lane_tb: $(LANE_SOURCES) $(DESIGN_JSON)
	mkdir -p $(LANE_BUILD)
	verilator -j 4 --binary --timing -Wno-fatal --top-module flagfish_lane_tb $(DESIGN_DEFINES:%=-D%) -Mdir $(LANE_BUILD)/obj_dir \
		$(LANE_SOURCES) > $(LANE_BUILD)/verilate.log 2>&1 || (cat $(LANE_BUILD)/verilate.log; exit 1)

lane-test: lane-lint $(LANE_BUILD)/obj_dir/Vflagfish_lane_tb $(LANE_VECTORS)
	set -o pipefail; $(LANE_BUILD)/obj_dir/Vflagfish_lane_tb +verilator+quiet +vectors=$(LANE_VECTORS) | tee $(LANE_BUILD)/lane.log
	test "$$(grep -v '^- ' $(LANE_BUILD)/lane.log | tail -n 1)" = "BENCH PASS"

# File list for other simulators
lane-files:
	mkdir -p $(LANE_BUILD)
	printf '%s\n' $(LANE_SOURCES) > $(LANE_BUILD)/lane.f
