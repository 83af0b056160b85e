# SETTINGS
# Release 1.2 is release 1.1's layout with a metal-only patch. The flow above
# rebuilds 1.1's final database in FLOW_BUILD from the frozen sources; the patched
# sources, their synthesis and the patched layout go to ECO_BUILD.
ECO_BUILD ?= build/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_RTL_PATCH := eco/errors_flag.patch
ECO_SPARE_PATCH := $(shell echo 'source flow/eco_config.tcl; puts $$eco_patch' | tclsh)
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/design.json"))["files"]))')
ECO_ENV = FLOW_BUILD=$(ECO_BUILD) FLOW_SDC=$(FLOW_SDC) FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC) FLOW_THREADS=$(FLOW_THREADS)

.PHONY: eco-source eco-synth eco-layout eco-final-timing eco-signoff-inputs check-eco-base

eco-source: $(ECO_SOURCE)/design.json
eco-synth: $(ECO_BUILD)/synth/synth.v
eco-layout: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds eco-final-timing

# ECO STAMPS
# As in the flow, a stage reruns when the content of its inputs changes. The
# base layout counts by its final DEF.
define eco_stamp
$(ECO_BUILD)/$(1).sum: FORCE
	@mkdir -p $(ECO_BUILD)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call eco_stamp,source,$(ECO_RTL_PATCH) design.json flow/eco_source.py $(wildcard rtl/*.sv tb/*.sv tb/*.v)))
$(eval $(call eco_stamp,patch,$(FLOW_BUILD)/final.def $(ECO_SPARE_PATCH) flow/eco_patch.tcl flow/eco_config.tcl flow/setup.tcl))
$(eval $(call eco_stamp,route,flow/eco_route.tcl flow/eco_splice.py))
$(eval $(call eco_stamp,final,flow/eco_final.tcl))

# PATCHED SOURCES
# The RTL and bench patch of the change is applied to a copy of the frozen
# sources, whose design.json then names the copy's files.
$(ECO_SOURCE)/design.json: $(ECO_BUILD)/source.sum
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb design.json $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	python3 flow/eco_source.py $@ $(ECO_SOURCE)

# SYNTHESIS OF THE NEW RTL
# The netlist that sign-off proves the patched layout against.
$(ECO_BUILD)/synth/synth.v: $(ECO_SOURCE)/design.json $(FLOW_BUILD)/synth.sum
	mkdir -p $(ECO_BUILD)/synth
	FLOW_BUILD=$(ECO_BUILD)/synth FLOW_SDC=$(FLOW_SDC) FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC) FLOW_THREADS=$(FLOW_THREADS) \
	  FLOW_RTL="$(ECO_RTL)" $(SYNTHESIS) > $(ECO_BUILD)/synth/synth.log 2>&1 || (tail -30 $(ECO_BUILD)/synth/synth.log; false)
	grep -E "^cells|^area|worst slack" $(ECO_BUILD)/synth/synth.log

# BASE LAYOUT
# The patch starts from release 1.1's final database only. Its DEF must be byte
# for byte the one that run r16 built in a clean checkout of release 1.1.
ECO_BASE_CHECKSUM := eco/base_final_def.md5

check-eco-base: $(FLOW_BUILD)/final.def
	cd $(FLOW_BUILD) && md5sum --check --strict $(CURDIR)/$(ECO_BASE_CHECKSUM) || \
	  (echo "FAIL $(FLOW_BUILD)/final.def is not release 1.1's final DEF"; false)

# PATCH
# The spare patch on release 1.1's final database: pins move, no cell changes.
$(ECO_BUILD)/patched.def: $(FLOW_BUILD)/final.def $(ECO_BUILD)/patch.sum | check-eco-base
	FLOW_ECO_BASE=$(FLOW_BUILD) FLOW_ECO_PATCH=$(ECO_SPARE_PATCH) $(ECO_ENV) \
	  $(PLACE_AND_ROUTE) $(ECO_BUILD)/patch.log flow/eco_patch.tcl > /dev/null || (tail -30 $(ECO_BUILD)/patch.log; false)
	grep "^ECO" $(ECO_BUILD)/patch.log

# ROUTE
# The changed nets are routed in a session of their own that holds every other
# wire, and their routes are spliced into the patched layout.
$(ECO_BUILD)/spliced.def: $(ECO_BUILD)/patched.def $(ECO_BUILD)/route.sum
	$(ECO_ENV) $(ROUTE) $(ECO_BUILD)/route.log flow/eco_route.tcl > /dev/null || (tail -30 $(ECO_BUILD)/route.log; false)
	grep -E "^ECO route|^Router violations" $(ECO_BUILD)/route.log
	python3 flow/eco_splice.py $(ECO_BUILD)/patched.def $(ECO_BUILD)/routes.def $(ECO_BUILD)/changed_nets.txt $@

# FINAL
# The patched layout keeps release 1.1's outline, whose record the floorplan
# check reads beside the database.
$(ECO_BUILD)/final.def: $(ECO_BUILD)/spliced.def $(ECO_BUILD)/final.sum
	cp $(FLOW_BUILD)/outline.txt $(ECO_BUILD)/outline.txt
	$(ECO_ENV) $(ROUTE) $(ECO_BUILD)/final.log flow/eco_final.tcl > /dev/null || (tail -30 $(ECO_BUILD)/final.log; false)
	grep -E "^ECO|^Router violations|^Antenna violations|^Wiring faults" $(ECO_BUILD)/final.log
	grep -qx "Router violations: 0" $(ECO_BUILD)/final.log
	grep -qx "Antenna violations: 0" $(ECO_BUILD)/final.log
	grep -qx "Wiring faults: 0" $(ECO_BUILD)/final.log

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def $(FLOW_BUILD)/layout_merge.sum
	$(LAYOUT_MERGE) -rd def_file=$< $(FLOW_LAYOUT_INPUTS) -rd output=$@ -r flow/gds_merge.py > $(ECO_BUILD)/layout_merge.log 2>&1 || (tail -10 $(ECO_BUILD)/layout_merge.log; false)
	grep "^Layout merge" $(ECO_BUILD)/layout_merge.log

# FINAL TIMING
$(ECO_BUILD)/final.spef: $(ECO_BUILD)/final.def $(FLOW_BUILD)/extract.sum
	FLOW_EXTRACT_DEF=$< FLOW_EXTRACT_SPEF=$@ $(EXTRACT) flow/extract.tcl > $(ECO_BUILD)/final_extract.log 2>&1 || (tail -10 $(ECO_BUILD)/final_extract.log; false)

ECO_TIMING_REPORTS := $(FLOW_TIMING_VIEWS:%=$(ECO_BUILD)/final_timing_%.rpt)
ECO_PATH_REPORTS := $(ECO_BUILD)/eco_paths_slow.rpt $(ECO_BUILD)/eco_paths_fast.rpt
eco-final-timing: $(ECO_TIMING_REPORTS) $(ECO_PATH_REPORTS)

# The paths through the patch alone, in the functional mode at each corner.
$(ECO_PATH_REPORTS): $(ECO_BUILD)/eco_paths_%.rpt: $(ECO_BUILD)/final.spef flow/eco_timing.tcl $(FLOW_SEQ_COPIES)
	FLOW_CORNER=$* FLOW_LIBERTY_COPIES=$(FLOW_BUILD)/liberty $(ECO_ENV) \
	  $(TIMING) $(ECO_BUILD)/eco_paths_$*.log flow/eco_timing.tcl > /dev/null || (tail -10 $(ECO_BUILD)/eco_paths_$*.log; false)
	grep "^ECO paths" $(ECO_BUILD)/eco_paths_$*.log

$(ECO_TIMING_REPORTS): $(ECO_BUILD)/final_timing_%.rpt: $(ECO_BUILD)/final.spef $(FLOW_BUILD)/final_timing.sum $(FLOW_SEQ_COPIES)
	FLOW_MODE=$(word 1,$(subst _, ,$*)) FLOW_CORNER=$(word 2,$(subst _, ,$*)) FLOW_LIBERTY_COPIES=$(FLOW_BUILD)/liberty $(ECO_ENV) \
	  $(TIMING) $(ECO_BUILD)/final_timing_$*.log flow/final_timing.tcl > /dev/null || (tail -10 $(ECO_BUILD)/final_timing_$*.log; false)
	grep -E "^final timing|^core_clk" $@

# SIGN-OFF INPUTS
eco-signoff-inputs: check-eco-base $(ECO_BUILD)/synth/synth.v eco-layout
