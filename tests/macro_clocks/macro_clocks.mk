.PHONY: check-macro-clocks check-macro-clocks-rtl

# MACRO CLOCKS
# Bench runs with a monitor bound into every macro, which holds each rclk and wclk
# edge to the port's enable of that cycle, sampled at the falling edge of core_clk.
# check-macro-clocks runs a netlist with cell models from the Liberty files of the
# flow, check-macro-clocks-rtl the RTL of the level's design file. Both run at the
# period at which the level's layout is closed (1.111 ns for the eight-lane block,
# 1.25 ns for the four-lane derivative).
MACRO_CLOCKS_BUILD ?= $(CHECKS_BUILD)/macro_clocks
MACRO_CLOCKS_NETLIST ?= $(FLOW_BUILD)/final.v
MACRO_CLOCKS_RTL ?= $(DESIGN_RTL)
MACRO_CLOCKS_PERIOD ?= $(shell awk 'BEGIN { print $(LEVEL_PERIOD) / 1000 }')
MACRO_CLOCKS_LIBERTY = $(SCAN_LIBERTY)
MACRO_CLOCKS_MODELS := tb/fakeregfile_32x46.v tb/ICGx2_ASAP7_75t_L.v
MACRO_CLOCKS_BENCH = $(filter-out $(MACRO_CLOCKS_MODELS),$(DESIGN_BENCH_FILES))
MACRO_CLOCKS_MONITOR := tests/macro_clocks/macro_clock_monitor.sv

# At eight lanes the workload streams a request every cycle, so each macro port works in bursts
# there and never for a single cycle. The first random run gives both kinds.
MACRO_CLOCKS_WORKLOAD := +test=workload +macro_clock_accesses=back_to_back
MACRO_CLOCKS_RANDOM := +test=random +seed=1 +macro_clock_accesses=isolated,back_to_back

# At four lanes a request takes two cycles and reads each macro once, so a read
# port never works in two cycles running, and the workload gives both kinds at the
# write ports.
ifneq ($(filter FLAGFISH_LANES=4,$(DESIGN_DEFINES)),)
MACRO_CLOCKS_WORKLOAD := +test=workload +macro_clock_accesses=isolated,back_to_back +macro_clock_read_accesses=isolated
MACRO_CLOCKS_RANDOM += +macro_clock_read_accesses=isolated
endif

# The final stage writes its netlist beside the DEF.
$(FLOW_BUILD)/final.v: $(FLOW_BUILD)/final.def

# A run passes when the monitors give their pass line and the bench passes.
# Arguments are the run folder, which holds the file list, the run name, the
# bench arguments and the defines.
define macro_clocks_run
	$(CHECKS_TIMEOUT) $(call CHECKS_SIMULATE,$(1)/files.f,flagfish_amo_tb,$(4)) $(3) +period_ns=$(MACRO_CLOCKS_PERIOD) \
	  > $(1)/$(2).log 2>&1 || (tail -20 $(1)/$(2).log; false)
	sed -n 's/^macro clocks: /$(2): /p' $(1)/$(2).log
	grep -q -x 'MACRO CLOCKS PASS' $(1)/$(2).log \
	  || (grep '^MACRO CLOCKS FAIL' $(1)/$(2).log || echo "MACRO CLOCKS FAIL no verdict in $(1)/$(2).log"; false)
	grep -q -x 'BENCH PASS' $(1)/$(2).log || (echo "MACRO CLOCKS FAIL $(2) did not pass the bench, see $(1)/$(2).log"; false)
endef

check-macro-clocks: $(MACRO_CLOCKS_NETLIST) $(MACRO_CLOCKS_MODELS) $(MACRO_CLOCKS_BENCH) $(MACRO_CLOCKS_MONITOR)
	rm -rf $(MACRO_CLOCKS_BUILD)/netlist
	mkdir -p $(MACRO_CLOCKS_BUILD)/netlist
	@printf '%s\n' $(MACRO_CLOCKS_LIBERTY) > $(MACRO_CLOCKS_BUILD)/netlist/liberty.txt
	python3 tests/macro_clocks/netlist_cells.py $(MACRO_CLOCKS_NETLIST) --liberty @$(MACRO_CLOCKS_BUILD)/netlist/liberty.txt \
	  --out $(MACRO_CLOCKS_BUILD)/netlist/cells.txt
	python3 tests/scan_shift/cell_models.py $(MACRO_CLOCKS_BUILD)/netlist/cells.txt \
	  --liberty @$(MACRO_CLOCKS_BUILD)/netlist/liberty.txt --model $(MACRO_CLOCKS_MODELS) \
	  --out $(MACRO_CLOCKS_BUILD)/netlist/cell_models.v
	printf '%s\n' $(MACRO_CLOCKS_MODELS) $(MACRO_CLOCKS_BUILD)/netlist/cell_models.v $(MACRO_CLOCKS_NETLIST) \
	  $(MACRO_CLOCKS_BENCH) $(MACRO_CLOCKS_MONITOR) > $(MACRO_CLOCKS_BUILD)/netlist/files.f
	$(call macro_clocks_run,$(MACRO_CLOCKS_BUILD)/netlist,workload,$(MACRO_CLOCKS_WORKLOAD))
	$(call macro_clocks_run,$(MACRO_CLOCKS_BUILD)/netlist,random_1,$(MACRO_CLOCKS_RANDOM))
	@echo "MACRO CLOCKS PASS"

check-macro-clocks-rtl: $(MACRO_CLOCKS_RTL) $(MACRO_CLOCKS_MODELS) $(MACRO_CLOCKS_BENCH) $(MACRO_CLOCKS_MONITOR) $(DESIGN_JSON)
	rm -rf $(MACRO_CLOCKS_BUILD)/rtl
	mkdir -p $(MACRO_CLOCKS_BUILD)/rtl
	printf '%s\n' $(MACRO_CLOCKS_MODELS) $(MACRO_CLOCKS_RTL) $(MACRO_CLOCKS_BENCH) $(MACRO_CLOCKS_MONITOR) \
	  > $(MACRO_CLOCKS_BUILD)/rtl/files.f
	$(call macro_clocks_run,$(MACRO_CLOCKS_BUILD)/rtl,workload,$(MACRO_CLOCKS_WORKLOAD),$(DESIGN_DEFINES))
	$(call macro_clocks_run,$(MACRO_CLOCKS_BUILD)/rtl,random_1,$(MACRO_CLOCKS_RANDOM),$(DESIGN_DEFINES))
	@echo "MACRO CLOCKS PASS"
