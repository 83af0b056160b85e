# SETTINGS
# A metal-only change on a finished layout. ECO_BASE is the final database folder
# that the change starts from, and it is read, never rebuilt. ECO_SPARE_PATCH
# names the spares and pins that the change connects. ECO_RTL_PATCH, if given,
# is applied to a copy of the sources, whose synthesis is the reference that the
# patched layout is proved against.
ECO_BASE ?= $(FLOW_BUILD)
ECO_BUILD ?= build/eco
ECO_SPARE_PATCH ?=
ECO_RTL_PATCH ?=
ECO_SOURCE := $(ECO_BUILD)/source
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/design.json"))["files"]))')

# The change keeps the period that the base was closed at.
ECO_CORE_PERIOD = $(shell cat $(ECO_BASE)/core_period.txt 2>/dev/null)
ECO_ENV = FLOW_BUILD=$(ECO_BUILD) FLOW_SDC=$(FLOW_SDC) FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC) FLOW_THREADS=$(FLOW_THREADS) \
  CORE_PERIOD=$(ECO_CORE_PERIOD) FLOW_ECO_BASE=$(ECO_BASE) FLOW_ECO_PATCH=$(ECO_SPARE_PATCH)

.PHONY: eco-inputs eco-source eco-synth eco-layout eco-final-timing eco-signoff-inputs eco-check-spares

eco-source: $(ECO_SOURCE)/design.json
eco-synth: $(ECO_BUILD)/synth/synth.v
eco-layout: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds eco-final-timing
eco-signoff-inputs: eco-synth eco-layout

# INPUTS
# The base is taken as it stands, so a missing file stops the stage here rather
# than starting a build of the base.
eco-inputs:
	@test -n "$(ECO_SPARE_PATCH)" || (echo "FAIL no spare patch: give one, as in make eco-layout ECO_SPARE_PATCH=eco/NAME.spares"; false)
	@test -f "$(ECO_SPARE_PATCH)" || (echo "FAIL spare patch $(ECO_SPARE_PATCH) does not exist"; false)
	@test -z "$(ECO_RTL_PATCH)" || test -f "$(ECO_RTL_PATCH)" || (echo "FAIL RTL patch $(ECO_RTL_PATCH) does not exist"; false)
	@for file in final.odb final.def outline.txt core_period.txt spares.txt; do \
	  test -f $(ECO_BASE)/$$file || { echo "FAIL $(ECO_BASE)/$$file is missing: ECO_BASE must be a final database folder"; exit 1; }; \
	done

# ECO STAMPS
# As in the flow, a stage reruns when the content of its inputs changes. The
# base counts by its final database and DEF.
define eco_stamp
$(ECO_BUILD)/$(1).sum: FORCE | eco-inputs
	@mkdir -p $(ECO_BUILD)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call eco_stamp,source,$(ECO_RTL_PATCH) $(DESIGN_JSON) flow/eco_source.py $(wildcard rtl/*.sv tb/*.sv tb/*.v)))
$(eval $(call eco_stamp,synth,$(FLOW_SDC_FILES) flow/config.tcl tools/synthesis.tcl $(ECO_BASE)/core_period.txt))
$(eval $(call eco_stamp,patch,$(ECO_BASE)/final.odb $(ECO_BASE)/final.def $(ECO_SPARE_PATCH) flow/eco_patch.tcl flow/setup.tcl))
$(eval $(call eco_stamp,route,flow/eco_route.tcl flow/eco_config.tcl flow/eco_splice.py))
$(eval $(call eco_stamp,final,flow/eco_final.tcl))
$(eval $(call eco_stamp,extract,flow/extract.tcl))
$(eval $(call eco_stamp,timing,flow/final_timing.tcl flow/clock_spread.tcl flow/eco_timing.tcl $(ECO_SPARE_PATCH)))
$(eval $(call eco_stamp,layout_merge,flow/gds_merge.py))

# SOURCES
# A copy of the sources, with the RTL and bench patch applied if there is one.
# The copy's design.json is the level's design file, naming the copy's files.
$(ECO_SOURCE)/design.json: $(ECO_BUILD)/source.sum
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	cp $(DESIGN_JSON) $(ECO_SOURCE)/design.json
	$(if $(ECO_RTL_PATCH),patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $(ECO_RTL_PATCH))
	python3 flow/eco_source.py $@ $(ECO_SOURCE)

# SYNTHESIS OF THE CHANGED RTL
# With the level's defines, as every other synthesis.
$(ECO_BUILD)/synth/synth.v: $(ECO_SOURCE)/design.json $(ECO_BUILD)/synth.sum
	mkdir -p $(ECO_BUILD)/synth
	FLOW_BUILD=$(ECO_BUILD)/synth FLOW_SDC=$(FLOW_SDC) FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC) FLOW_THREADS=$(FLOW_THREADS) \
	  CORE_PERIOD=$(ECO_CORE_PERIOD) FLOW_DEFINES="$(DESIGN_DEFINES)" FLOW_RTL="$(ECO_RTL)" $(SYNTHESIS) > $(ECO_BUILD)/synth/synth.log 2>&1 \
	  || (tail -30 $(ECO_BUILD)/synth/synth.log; false)
	grep -E "^cells|^area|worst slack" $(ECO_BUILD)/synth/synth.log

# PATCH
# The spare patch on the base's final database: pins move, no cell changes.
$(ECO_BUILD)/patched.def: $(ECO_BUILD)/patch.sum
	$(ECO_ENV) $(PLACE_AND_ROUTE) $(ECO_BUILD)/patch.log flow/eco_patch.tcl > /dev/null || (tail -30 $(ECO_BUILD)/patch.log; false)
	grep "^ECO" $(ECO_BUILD)/patch.log

# ROUTE
# The changed nets are routed in a session of their own that holds every other
# wire, and their routes are spliced into the patched layout.
$(ECO_BUILD)/spliced.def: $(ECO_BUILD)/patched.def $(ECO_BUILD)/route.sum
	$(ECO_ENV) $(ROUTE) $(ECO_BUILD)/route.log flow/eco_route.tcl > /dev/null || (tail -30 $(ECO_BUILD)/route.log; false)
	grep -E "^ECO route|^Router violations" $(ECO_BUILD)/route.log
	python3 flow/eco_splice.py $(ECO_BUILD)/patched.def $(ECO_BUILD)/routes.def $(ECO_BUILD)/changed_nets.txt $@

# FINAL
# The patched layout keeps the base's outline, whose record the floorplan check
# reads beside the database.
$(ECO_BUILD)/final.def: $(ECO_BUILD)/spliced.def $(ECO_BUILD)/final.sum
	cp $(ECO_BASE)/outline.txt $(ECO_BUILD)/outline.txt
	$(ECO_ENV) $(ROUTE) $(ECO_BUILD)/final.log flow/eco_final.tcl > /dev/null || (tail -30 $(ECO_BUILD)/final.log; false)
	grep -E "^ECO|^Router violations|^Antenna violations|^Wiring faults" $(ECO_BUILD)/final.log
	grep -qx "Router violations: 0" $(ECO_BUILD)/final.log
	grep -qx "Antenna violations: 0" $(ECO_BUILD)/final.log
	grep -qx "Wiring faults: 0" $(ECO_BUILD)/final.log

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def $(ECO_BUILD)/layout_merge.sum
	$(LAYOUT_MERGE) -rd def_file=$< $(FLOW_LAYOUT_INPUTS) -rd output=$@ -r flow/gds_merge.py > $(ECO_BUILD)/layout_merge.log 2>&1 || (tail -10 $(ECO_BUILD)/layout_merge.log; false)
	grep "^Layout merge" $(ECO_BUILD)/layout_merge.log

# FINAL TIMING
$(ECO_BUILD)/final.spef: $(ECO_BUILD)/final.def $(ECO_BUILD)/extract.sum
	FLOW_EXTRACT_DEF=$< FLOW_EXTRACT_SPEF=$@ $(EXTRACT) flow/extract.tcl > $(ECO_BUILD)/final_extract.log 2>&1 || (tail -10 $(ECO_BUILD)/final_extract.log; false)

ECO_TIMING_REPORTS := $(FLOW_TIMING_VIEWS:%=$(ECO_BUILD)/final_timing_%.rpt)
ECO_PATH_REPORTS := $(ECO_BUILD)/eco_paths_slow.rpt $(ECO_BUILD)/eco_paths_fast.rpt
eco-final-timing: $(ECO_TIMING_REPORTS) $(ECO_PATH_REPORTS)

# The paths through the patch alone, in the functional mode at each corner.
$(ECO_PATH_REPORTS): $(ECO_BUILD)/eco_paths_%.rpt: $(ECO_BUILD)/final.spef $(ECO_BUILD)/timing.sum $(FLOW_SEQ_COPIES)
	FLOW_CORNER=$* FLOW_LIBERTY_COPIES=$(FLOW_BUILD)/liberty $(ECO_ENV) \
	  $(TIMING) $(ECO_BUILD)/eco_paths_$*.log flow/eco_timing.tcl > /dev/null || (tail -10 $(ECO_BUILD)/eco_paths_$*.log; false)
	grep "^ECO paths" $(ECO_BUILD)/eco_paths_$*.log

$(ECO_TIMING_REPORTS): $(ECO_BUILD)/final_timing_%.rpt: $(ECO_BUILD)/final.spef $(ECO_BUILD)/timing.sum $(FLOW_SEQ_COPIES)
	FLOW_LIBERTY_COPIES=$(FLOW_BUILD)/liberty $(ECO_ENV) $(call flow_view_env,$*) \
	  $(TIMING) $(ECO_BUILD)/final_timing_$*.log flow/final_timing.tcl > /dev/null || (tail -10 $(ECO_BUILD)/final_timing_$*.log; false)
	grep -E "^final timing|^core_clk" $@

# SPARES AFTER THE CHANGE
# The used spares against the patch and the free ones against the spare rules,
# with the base's record of the spares as inserted.
eco-check-spares: $(ECO_BUILD)/final.def
	$(MAKE) --assume-old=$(ECO_BASE)/spares.txt check-spares FLOW_BUILD=$(ECO_BASE) SPARES_STAGE=eco \
	  SPARES_LAYOUT=$(ECO_BUILD)/final SPARES_PATCH=$(ECO_SPARE_PATCH) SPARES_BUILD=$(ECO_BUILD)/spares
