# SETTINGS
FLOW_BUILD := $(LEVEL_BUILD)
FLOW_RTL ?= $(DESIGN_RTL)
FLOW_SDC := flow/constraints/func.sdc
FLOW_SDC_FILES := $(wildcard flow/constraints/*.sdc)
FLOW_LIBERTY := $(shell echo 'source flow/config.tcl; puts $$slow_libraries' | FLOW_LEVEL=$(LEVEL) tclsh)
FLOW_SHIFT_SDC := flow/constraints/shift.sdc

# The layout is closed at the level's main grade's period, in ps (flow/levels.mk).
# The eight-lane block is signed off at both grades on it.
FLOW_CORE_PERIOD ?= $(LEVEL_PERIOD)
FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC) FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC) FLOW_THREADS=$(FLOW_THREADS) \
  CORE_PERIOD=$(FLOW_CORE_PERIOD) FLOW_DEFINES="$(DESIGN_DEFINES)"

.PHONY: synth floorplan spares place place-ci cts route eco final final-timing signoff-inputs power-sources equivalence check-floorplan check-routed unit-counts edge-crossings picture FORCE

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
spares: $(FLOW_BUILD)/spares.odb
place-ci: $(FLOW_BUILD)/spares.odb
place: $(FLOW_BUILD)/place.odb
cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb
final: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds final-timing

$(FLOW_BUILD):
	mkdir -p $@

# CONTENT STAMPS
# A stage reruns when the content of its scripts or sources changes, not on a new
# date alone. Each stamp holds the checksums of one stage's own inputs.
define content_stamp
$(FLOW_BUILD)/$(1).sum: FORCE | $(FLOW_BUILD)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
# The period is a setting, not a file, so it is kept in a file of its own.
$(FLOW_BUILD)/core_period.txt: FORCE | $(FLOW_BUILD)
	@echo $(FLOW_CORE_PERIOD) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call content_stamp,synth,$(FLOW_RTL) $(DESIGN_JSON) $(FLOW_SDC_FILES) $(FLOW_BUILD)/core_period.txt flow/config.tcl $(LEVEL_SETTINGS) tools/synthesis.tcl flow/vt_share.py))
$(FLOW_BUILD)/synth.sum: $(FLOW_BUILD)/core_period.txt
$(eval $(call content_stamp,floorplan,$(FLOW_SDC_FILES) flow/config.tcl $(LEVEL_SETTINGS) flow/setup.tcl flow/parasitics.tcl flow/floorplan.tcl flow/pin_order.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl flow/regions.tcl flow/lane_edge.tcl flow/slices.tcl))
$(eval $(call content_stamp,place_global,flow/place_global.tcl flow/clock_root.tcl flow/scan_stitch.tcl flow/checks.tcl flow/supplies.tcl))
$(eval $(call content_stamp,spares,flow/spares.tcl flow/clock_root.tcl))
$(eval $(call content_stamp,place,flow/place.tcl flow/control_band.tcl flow/lane_edge.tcl))
$(eval $(call content_stamp,cts,flow/cts.tcl flow/clock_root.tcl flow/clock_spread.tcl flow/control_band.tcl flow/lane_edge.tcl flow/macro_clocks.tcl))
$(eval $(call content_stamp,route,flow/route.tcl flow/control_band.tcl flow/lane_edge.tcl flow/decap.tcl))
$(eval $(call content_stamp,eco,flow/eco.tcl flow/control_band.tcl flow/lane_edge.tcl flow/decap.tcl))
$(eval $(call content_stamp,final,flow/final.tcl flow/decap.tcl flow/decap_capacitance.tcl))
$(eval $(call content_stamp,extract,flow/extract.tcl))
$(eval $(call content_stamp,final_timing,flow/final_timing.tcl flow/clock_spread.tcl))
$(eval $(call content_stamp,layout_merge,flow/gds_merge.py))

# A netlist stamp changes only when the netlist does, so a synthesis run that
# gives the same netlist (after a comment change in the RTL) stops there.
$(FLOW_BUILD)/synth.v.sum: $(FLOW_BUILD)/synth.v
	@grep -v "generated-by" $< | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.sum
	$(FLOW_ENV) FLOW_RTL="$(FLOW_RTL)" $(SYNTHESIS) > $(FLOW_BUILD)/synth.log 2>&1 || (tail -30 $(FLOW_BUILD)/synth.log; false)
	grep -E "FLOW-040|^cells|^area|worst slack" $(FLOW_BUILD)/synth.log
	python3 flow/vt_share.py $@

# UNIT COUNTS
# A second synthesis keeps the units apart, so that the band heights follow the
# cells of the units that each band holds.
FLOW_UNITS := flagfish_ingress flagfish_match flagfish_pipe flagfish_store flagfish_writeback flagfish_regs flagfish_apb flagfish_lane
unit-counts: $(FLOW_BUILD)/floorplan.odb
	mkdir -p $(FLOW_BUILD)/units
	FLOW_UNIT_COUNTS="$(FLOW_UNITS)" FLOW_DEFINES="$(DESIGN_DEFINES)" FLOW_BUILD=$(FLOW_BUILD)/units FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS) FLOW_RTL="$(FLOW_RTL)" \
	  $(SYNTHESIS) > $(FLOW_BUILD)/units/synth.log 2>&1 || (tail -30 $(FLOW_BUILD)/units/synth.log; false)
	python3 flow/band_heights.py $(FLOW_BUILD)/units/synth_units.rpt $(FLOW_BUILD)/outline.txt | tee $(FLOW_BUILD)/units/band_heights.txt

# FLOORPLAN
$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.v.sum $(FLOW_BUILD)/floorplan.sum
	$(FLOW_ENV) $(PLACE_AND_ROUTE) $(FLOW_BUILD)/floorplan.log flow/floorplan.tcl > /dev/null || (tail -30 $(FLOW_BUILD)/floorplan.log; false)

# PLACEMENT
$(FLOW_BUILD)/place_global.odb: $(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/place_global.sum
	$(FLOW_ENV) $(PLACE_AND_ROUTE) $(FLOW_BUILD)/place_global.log flow/place_global.tcl > /dev/null || (tail -30 $(FLOW_BUILD)/place_global.log; false)

# SPARE CELLS
# Spare gates and flops for metal-only fixes, placed legally and fixed among the
# globally placed cells, with their places recorded in spares.txt.
$(FLOW_BUILD)/spares.odb: $(FLOW_BUILD)/place_global.odb $(FLOW_BUILD)/spares.sum
	$(FLOW_ENV) $(PLACE_AND_ROUTE) $(FLOW_BUILD)/spares.log flow/spares.tcl > /dev/null || (tail -30 $(FLOW_BUILD)/spares.log; false)
	grep "^Spares:" $(FLOW_BUILD)/spares.log

$(FLOW_BUILD)/spares.txt $(FLOW_BUILD)/spares.v $(FLOW_BUILD)/spares.def: $(FLOW_BUILD)/spares.odb

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/spares.odb $(FLOW_BUILD)/place.sum
	$(FLOW_ENV) $(PLACE_AND_ROUTE) $(FLOW_BUILD)/place.log flow/place.tcl > /dev/null || (tail -30 $(FLOW_BUILD)/place.log; false)

# CLOCK TREE
$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/cts.sum
	$(FLOW_ENV) $(PLACE_AND_ROUTE) $(FLOW_BUILD)/cts.log flow/cts.tcl > /dev/null || (tail -30 $(FLOW_BUILD)/cts.log; false)
	grep -E "^core_clk (slow|fast)|^worst slack" $(FLOW_BUILD)/cts.log

# ROUTING
$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/route.sum
	$(FLOW_ENV) $(ROUTE) $(FLOW_BUILD)/route.log flow/route.tcl > /dev/null || (tail -30 $(FLOW_BUILD)/route.log; false)
	grep -E "^worst slack|^tns|^Router violations|^Antenna" $(FLOW_BUILD)/route.log

# EXTRACTION
# The routed and the final DEF, extracted as sign-off extracts its layout.
$(FLOW_BUILD)/%.spef: $(FLOW_BUILD)/%.def $(FLOW_BUILD)/extract.sum
	FLOW_EXTRACT_DEF=$< FLOW_EXTRACT_SPEF=$@ $(EXTRACT) flow/extract.tcl > $(FLOW_BUILD)/$*_extract.log 2>&1 || (tail -10 $(FLOW_BUILD)/$*_extract.log; false)

$(FLOW_BUILD)/route.def: $(FLOW_BUILD)/route.odb

# HOLD ECO
# The last hold misses, repaired on the extraction of the routed design.
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/route.odb $(FLOW_BUILD)/route.spef $(FLOW_BUILD)/eco.sum
	$(FLOW_ENV) $(ROUTE) $(FLOW_BUILD)/eco.log flow/eco.tcl > /dev/null || (tail -30 $(FLOW_BUILD)/eco.log; false)
	grep -E "^ECO|^worst slack|^Router violations|^Antenna" $(FLOW_BUILD)/eco.log

$(FLOW_BUILD)/eco.def: $(FLOW_BUILD)/eco.odb

# FINAL
# Fill, the final database, DEF and netlist, then the merged layout.
$(FLOW_BUILD)/final.def: $(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/final.sum
	$(FLOW_ENV) $(PLACE_AND_ROUTE) $(FLOW_BUILD)/final.log flow/final.tcl > /dev/null || (tail -30 $(FLOW_BUILD)/final.log; false)

# FINAL TIMING
# Each mode at each corner in a session of its own, on the final extraction, in
# the timer that sign-off runs. The timer reads the clock gate's arcs with their
# when condition as blocked wherever ENA or SE is held at 1, which leaves the
# registers behind every gate untimed in scan shift, so it reads run-time copies
# of the sequential libraries without it, as sign-off does.
FLOW_SEQ_SOURCES := $(filter %_SEQ_LVT_SS_nldm_220123.lib %_SEQ_SLVT_SS_nldm_220123.lib,$(FLOW_LIBERTY))
FLOW_SEQ_SOURCES += $(subst _SS_,_FF_,$(FLOW_SEQ_SOURCES)) $(subst _SS_,_TT_,$(FLOW_SEQ_SOURCES))
FLOW_SEQ_COPIES := $(addprefix $(FLOW_BUILD)/liberty/,$(notdir $(FLOW_SEQ_SOURCES)))

$(FLOW_BUILD)/liberty/%.lib: $(dir $(firstword $(FLOW_SEQ_SOURCES)))%.lib
	@mkdir -p $(@D)
	awk '/timing \(\) \{/ {arc = 1} /internal_power \(\) \{/ {arc = 0} arc && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ {next} {print}' $< > $@
	@test $$(grep -c 'ENA) + (!ENA' $@) -lt $$(grep -c 'ENA) + (!ENA' $<)

# Each speed grade of the level is timed at its own period: final_timing_GRADE_MODE_CORNER.
FLOW_GRADE_PERIODS := $(foreach grade,$(LEVEL_GRADES),$(call level_grade,$(grade),1):$(call level_grade,$(grade),2))
FLOW_TIMING_VIEWS := $(foreach grade,$(LEVEL_GRADE_NAMES),$(foreach view,func_slow func_fast shift_slow shift_fast,$(grade)_$(view))) \
  $(LEVEL_MAIN_GRADE)_func_typical
FLOW_TIMING_REPORTS := $(FLOW_TIMING_VIEWS:%=$(FLOW_BUILD)/final_timing_%.rpt)
view_part = $(word $(2),$(subst _, ,$(1)))
flow_view_env = FLOW_GRADE=$(call view_part,$(1),1) FLOW_MODE=$(call view_part,$(1),2) FLOW_CORNER=$(call view_part,$(1),3) \
  CORE_PERIOD=$(patsubst $(call view_part,$(1),1):%,%,$(filter $(call view_part,$(1),1):%,$(FLOW_GRADE_PERIODS)))
final-timing: $(FLOW_TIMING_REPORTS)

$(FLOW_TIMING_REPORTS): $(FLOW_BUILD)/final_timing_%.rpt: $(FLOW_BUILD)/final.spef $(FLOW_BUILD)/final_timing.sum $(FLOW_SEQ_COPIES)
	FLOW_LIBERTY_COPIES=$(FLOW_BUILD)/liberty $(FLOW_ENV) $(call flow_view_env,$*) \
	  $(TIMING) $(FLOW_BUILD)/final_timing_$*.log flow/final_timing.tcl > /dev/null || (tail -10 $(FLOW_BUILD)/final_timing_$*.log; false)
	grep -E "^final timing|^core_clk" $@

FLOW_LAYOUT_INPUTS := $(shell echo 'source flow/config.tcl; puts "-rd tech=$$layout_tech -rd \x27lef_files=$$tech_lef $$cell_lefs\x27 -rd \x27cell_layouts=$$cell_layouts\x27 -rd \x27allow_empty=$$layout_allow_empty\x27"' | FLOW_LEVEL=$(LEVEL) tclsh)
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/layout_merge.sum
	$(LAYOUT_MERGE) -rd def_file=$< $(FLOW_LAYOUT_INPUTS) -rd output=$@ -r flow/gds_merge.py > $(FLOW_BUILD)/layout_merge.log 2>&1 || (tail -10 $(FLOW_BUILD)/layout_merge.log; false)
	grep "^Layout merge" $(FLOW_BUILD)/layout_merge.log

# SIGN-OFF INPUTS
# Everything that the sign-off configuration reads from the build.
signoff-inputs: $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds final-timing

# EQUIVALENCE
# The last netlist through global placement, spares included, against the RTL,
# with scan held off.
equivalence: $(FLOW_BUILD)/equivalence.pass

$(FLOW_BUILD)/equivalence.pass: $(FLOW_BUILD)/spares.odb $(FLOW_RTL) $(EQUIVALENCE_JOB)
	rm -f $@
	FLOW_DEFINES="$(DESIGN_DEFINES)" $(EQUIVALENCE) $(FLOW_BUILD)/spares.v $(FLOW_BUILD)/synth_stages $(FLOW_BUILD)/equivalence \
	  $(FLOW_LIBERTY) -- $(FLOW_RTL) > $(FLOW_BUILD)/equivalence.log 2>&1 || (tail -20 $(FLOW_BUILD)/equivalence.log; false)
	tail -1 $(FLOW_BUILD)/equivalence.log
	touch $@

# FLOORPLAN CHECK
# Holds the legalized design to the floorplan, pin, slice, scan and layer targets.
check-floorplan: $(FLOW_BUILD)/place.odb
	$(FLOW_ENV) $(PLACE_AND_ROUTE) $(FLOW_BUILD)/check_floorplan.log flow/check_floorplan.tcl > /dev/null || (grep FAIL $(FLOW_BUILD)/check_floorplan.log; tail -3 $(FLOW_BUILD)/check_floorplan.log; false)
	grep -E "utilization|check:|lane edge:" $(FLOW_BUILD)/check_floorplan.log

# The same check on the final database, where the slice regions must still hold.
# The routed check reads the final layout in FINAL_BUILD, which a metal ECO may
# have written from this flow's final database.
FINAL_BUILD ?= $(FLOW_BUILD)
check-routed: $(FINAL_BUILD)/final.def
	FLOW_CHECK_DB=$(FINAL_BUILD)/final.odb FLOW_CHECK_ROUTED=1 $(FLOW_ENV) $(PLACE_AND_ROUTE) $(FINAL_BUILD)/check_routed.log flow/check_floorplan.tcl > /dev/null || (grep FAIL $(FINAL_BUILD)/check_routed.log; tail -3 $(FINAL_BUILD)/check_routed.log; false)
	grep -E "utilization|check:|slices:|lane edge:|^Macro clock:" $(FINAL_BUILD)/check_routed.log

# LANE EDGE CROSSINGS
# The nets across the lane bands' north edge on a stage's database (EDGE_STAGE),
# by the units or register groups at their ends, with the first global route's
# overflow along the edge by 10 um (flow/edge_crossings.py). At the derivative no
# slot or first-pass data net may cross it.
EDGE_STAGE ?= route
EDGE_FORBID := $(if $(filter flagfish_amo_l4,$(LEVEL)),--forbid "slot data" "first-pass data" "first-pass valid")
edge-crossings: $(FLOW_BUILD)/$(EDGE_STAGE).odb $(FLOW_BUILD)/route.odb
	EDGE_DB=$(FLOW_BUILD)/$(EDGE_STAGE).odb EDGE_OUT=$(FLOW_BUILD)/edge_crossings_$(EDGE_STAGE).tsv $(FLOW_ENV) \
	  $(PLACE_AND_ROUTE) $(FLOW_BUILD)/edge_crossings.log flow/edge_crossings.tcl > /dev/null \
	  || (tail -5 $(FLOW_BUILD)/edge_crossings.log; false)
	python3 flow/edge_crossings.py $(FLOW_BUILD)/edge_crossings_$(EDGE_STAGE).tsv $(FLOW_BUILD)/route_congestion.rpt \
	  $(EDGE_FORBID) > $(FLOW_BUILD)/edge_crossings_$(EDGE_STAGE).txt; status=$$?; cat $(FLOW_BUILD)/edge_crossings_$(EDGE_STAGE).txt; exit $$status

# PICTURE
picture: doc/layout_placed$(LEVEL_SUFFIX).png doc/layout$(LEVEL_SUFFIX).png doc/layout_units$(LEVEL_SUFFIX).png

# The picture is cut to 16 colours to stay small in the repository.
doc/layout_placed$(LEVEL_SUFFIX).png: $(FLOW_BUILD)/place.odb flow/picture.tcl
	FLOW_PICTURE_DEF=$(FLOW_BUILD)/place.def FLOW_PICTURE=$(FLOW_BUILD)/layout_placed.png $(LAYOUT_PICTURE) flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 || (tail -5 $(FLOW_BUILD)/picture.log; false)
	convert $(FLOW_BUILD)/layout_placed.png -colors 16 PNG8:$@

doc/layout$(LEVEL_SUFFIX).png: $(FLOW_BUILD)/final.def flow/picture.tcl
	FLOW_PICTURE_DEF=$(FLOW_BUILD)/final.def FLOW_PICTURE=$(FLOW_BUILD)/layout.png $(LAYOUT_PICTURE) flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 || (tail -5 $(FLOW_BUILD)/picture.log; false)
	convert $(FLOW_BUILD)/layout.png -colors 16 PNG8:$@

# The README picture: cells coloured by unit, with the bands, macros and pins and
# no wiring. It is drawn in 17 colours, so the cut to 32 loses none of them.
FLOW_PICTURE_INPUTS := $(shell echo 'source flow/config.tcl; puts "-rd \x27lef_files=$$tech_lef $$cell_lefs\x27 -rd lane_count=$$lane_count -rd core_margin=$$core_margin"' | FLOW_LEVEL=$(LEVEL) tclsh)
doc/layout_units$(LEVEL_SUFFIX).png: $(FLOW_BUILD)/final.def flow/picture_units.py
	$(LAYOUT_MERGE) -rd def_file=$< $(FLOW_PICTURE_INPUTS) -rd output=$(FLOW_BUILD)/layout_units.png -r flow/picture_units.py > $(FLOW_BUILD)/picture_units.log 2>&1 || (tail -5 $(FLOW_BUILD)/picture_units.log; false)
	grep "^Picture" $(FLOW_BUILD)/picture_units.log
	convert $(FLOW_BUILD)/layout_units.png -colors 32 PNG8:$@

# POWER SOURCES
# Writes the feed points of each rail under its bump pads, for the [power] table
# of the sign-off configuration.
power-sources: $(FLOW_BUILD)/final.def
	$(FLOW_ENV) $(PLACE_AND_ROUTE) $(FLOW_BUILD)/power_sources.log flow/power_sources.tcl > /dev/null || (tail -10 $(FLOW_BUILD)/power_sources.log; false)
	grep "^Power sources" $(FLOW_BUILD)/power_sources.log
