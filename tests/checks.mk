include tools/checks_simulator.mk

# Each level checks in its own folder (build/checks, build/checks_l4).
CHECKS_BUILD := $(LEVEL_BUILD:build/flow%=build/checks%)
CHECKS_TIMEOUT := timeout 600

.PHONY: check-reset-x check-scan-shift check-spares drc-windows

# RESET CHECK
# The RTL starts unknown, both reset pins fall at once, and the run is repeated with
# both released, with the core reset alone released and with the APB reset alone released.
RESET_X_BUILD ?= $(CHECKS_BUILD)/reset_x
RESET_X_RTL ?= $(DESIGN_RTL)
RESET_X_SOURCES = tb/fakeregfile_32x46.v tb/ICGx2_ASAP7_75t_L.v $(RESET_X_RTL) tests/reset_x/reset_x_tb.sv
RESET_X_RUNS := reset-x-both reset-x-core reset-x-apb

.PHONY: $(RESET_X_RUNS)

check-reset-x: $(RESET_X_RUNS)

$(RESET_X_RUNS): reset-x-%: $(RESET_X_SOURCES) $(DESIGN_JSON)
	mkdir -p $(RESET_X_BUILD)
	printf '%s\n' $(RESET_X_SOURCES) > $(RESET_X_BUILD)/$*.f
	$(CHECKS_TIMEOUT) $(call CHECKS_SIMULATE,$(RESET_X_BUILD)/$*.f,reset_x_tb,$(DESIGN_DEFINES)) +release=$* \
	  > $(RESET_X_BUILD)/$*.log 2>&1 || (tail -20 $(RESET_X_BUILD)/$*.log; false)
	grep -x -B1 'RESET X PASS' $(RESET_X_BUILD)/$*.log

# SCAN SHIFT
# The chains are traced in the netlist first, which gives each chain's length and
# inversions to the bench. Cell models come from the Liberty files of the flow.
# Both levels have the same scan ports: 15 chains on core_clk and one on apb_clk.
SCAN_NETLIST ?= $(FLOW_BUILD)/spares.v
SCAN_SPARES ?= $(FLOW_BUILD)/spares.txt
SCAN_PATCH ?=
SCAN_CHAINS ?= core_clk:15 apb_clk:1
SCAN_BUILD ?= $(CHECKS_BUILD)/scan_shift
SCAN_LIBERTY = $(filter-out %/fakeregfile_32x46.lib,$(shell echo 'source flow/config.tcl; puts $$slow_libraries' | FLOW_LEVEL=$(LEVEL) tclsh))
SCAN_MODELS := tb/fakeregfile_32x46.v

# The spare stage writes the stitched netlist, spares included, beside its database.
$(FLOW_BUILD)/spares.v: $(FLOW_BUILD)/spares.odb

check-scan-shift: $(SCAN_NETLIST) $(SCAN_MODELS) $(SCAN_SPARES)
	rm -rf $(SCAN_BUILD)
	mkdir -p $(SCAN_BUILD)
	@printf '%s\n' $(SCAN_LIBERTY) > $(SCAN_BUILD)/liberty.txt
	python3 tests/scan_shift/scan_chains.py $(SCAN_NETLIST) --liberty @$(SCAN_BUILD)/liberty.txt \
	  $(SCAN_CHAINS:%=--clock %) --spares $(SCAN_SPARES) $(if $(SCAN_PATCH),--patch $(SCAN_PATCH)) --out $(SCAN_BUILD) \
	  > $(SCAN_BUILD)/chains.log 2>&1 || (cat $(SCAN_BUILD)/chains.log; false)
	cat $(SCAN_BUILD)/chains.log
	python3 tests/scan_shift/cell_models.py $(SCAN_BUILD)/cells.txt --liberty @$(SCAN_BUILD)/liberty.txt \
	  --model $(SCAN_MODELS) --out $(SCAN_BUILD)/cell_models.v
	printf '%s\n' +incdir+$(SCAN_BUILD) $(SCAN_MODELS) $(SCAN_BUILD)/cell_models.v $(SCAN_NETLIST) \
	  tests/scan_shift/scan_shift_tb.sv > $(SCAN_BUILD)/files.f
	$(CHECKS_TIMEOUT) $(call CHECKS_SIMULATE,$(SCAN_BUILD)/files.f,scan_shift_tb) \
	  > $(SCAN_BUILD)/shift.log 2>&1 || (tail -20 $(SCAN_BUILD)/shift.log; false)
	grep '^chain ' $(SCAN_BUILD)/shift.log | sort -n -k2
	grep -x 'SCAN SHIFT PASS' $(SCAN_BUILD)/shift.log

# SPARE CELLS
# The spares in the netlist and the layout: the plan's kinds in every band, every
# input tied within its group, every flop of a core group on core_clk and every
# flop of an APB group on apb_clk, no output read, each at its place of insertion,
# every register within the plan's reach of a spare of each kind (an APB register
# also within reach of an APB spare flop), and the spares 1 to 2% of the cells.
# The plan comes from the settings of LEVEL. CI runs it on the legal placement,
# make signoff on the final layout.
# After a metal-only ECO, SPARES_LAYOUT names the patched netlist and DEF and
# SPARES_PATCH the spare patch: the used spares are held to the patch, the free
# ones to the rules above, and the reach over the free ones is given as well.
SPARES_STAGE ?= final
SPARES_LAYOUT ?= $(FLOW_BUILD)/$(SPARES_STAGE)
SPARES_PATCH ?=
SPARES_BUILD ?= $(CHECKS_BUILD)/spares_$(SPARES_STAGE)

check-spares: $(SPARES_LAYOUT).def $(FLOW_BUILD)/spares.txt $(SPARES_PATCH)
	mkdir -p $(SPARES_BUILD)
	python3 tests/spares/check_spares.py $(SPARES_LAYOUT).v $(SPARES_LAYOUT).def $(FLOW_BUILD)/spares.txt \
	  $(if $(SPARES_PATCH),--patch $(SPARES_PATCH)) --report $(SPARES_BUILD)/spares.json \
	  > $(SPARES_BUILD)/spares.log 2>&1 || (cat $(SPARES_BUILD)/spares.log; false)
	cat $(SPARES_BUILD)/spares.log

$(FLOW_BUILD)/place.def: $(FLOW_BUILD)/place.odb

# PLANTED FAULTS
# A fault of the sign-off configuration damages a built database with one script
# of tests/faults/ (make fault-NAME, FAULT_DB to pick the database). The scripts
# write the database in place, so they are run only in the copy of the project
# that the sign-off run plants the fault in.
FAULT_DB ?= $(FLOW_BUILD)/place.odb
FAULTS_BUILD := $(CHECKS_BUILD)/faults

fault-%: tests/faults/%.tcl
	mkdir -p $(FAULTS_BUILD)
	FAULT_DB=$(FAULT_DB) $(FLOW_ENV) $(PLACE_AND_ROUTE) $(FAULTS_BUILD)/$*.log $< > /dev/null || (tail -5 $(FAULTS_BUILD)/$*.log; false)
	grep "^fault:" $(FAULTS_BUILD)/$*.log

# DRC WINDOWS
# Sign-off's DRC runs the deck on 36 of the die's 128 windows, drawn by a seed. For
# a respin every window must have been checked once, over the draws of the release
# run and further --seed runs on the same layout, each given as LABEL=FOLDER of its
# drc folder.
DRC_DRAWS ?=

drc-windows:
	@test -n "$(DRC_DRAWS)" || (echo "FAIL no draws: set DRC_DRAWS"; false)
	mkdir -p $(CHECKS_BUILD)
	python3 tests/drc/windows.py $(DRC_DRAWS) --output $(CHECKS_BUILD)/drc_windows.csv
