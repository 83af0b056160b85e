# SETTINGS
# The views are built from the final database in HANDOFF_FLOW as it stands, and
# the rules depend on a checksum of its files rather than on the flow's stage
# rules, so a hand-off from a kept copy never rebuilds that copy: run make final
# first when the layout has changed.
HANDOFF_FLOW ?= $(FLOW_BUILD)
HANDOFF_BUILD ?= build/handoff
HANDOFF_SIGNOFF_REPORT ?= build/signoff/flagfish_amo/report.json
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_ENV = HANDOFF_FLOW=$(HANDOFF_FLOW) HANDOFF_BUILD=$(HANDOFF_BUILD)
HANDOFF_INPUTS := $(addprefix $(HANDOFF_FLOW)/,final.odb final.def final.v final.gds)
HANDOFF_LOGS := $(HANDOFF_BUILD)/logs

HANDOFF_LAYOUT_VIEWS := $(addprefix $(HANDOFF_BUILD)/flagfish_amo,.gds .lef .v _pg.v _slices.tcl)
HANDOFF_SPARES := $(HANDOFF_BUILD)/flagfish_amo_spares.csv
HANDOFF_SPEF := $(HANDOFF_CORNERS:%=$(HANDOFF_BUILD)/flagfish_amo_%.spef)
HANDOFF_SDC := $(HANDOFF_MODES:%=$(HANDOFF_BUILD)/flagfish_amo_%.sdc)
HANDOFF_MODELS := $(HANDOFF_CORNERS:%=$(HANDOFF_BUILD)/flagfish_amo_%.lib)
HANDOFF_SCRIPTS := flow/config.tcl flow/handoff/libraries.tcl

.PHONY: handoff handoff-views views check-views

handoff: $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_SPARES) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_MODELS) check-views

$(HANDOFF_BUILD)/inputs.sum: FORCE
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_BUILD)/work
	@md5sum $(HANDOFF_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SEQUENTIAL LIBRARIES
# The timer reads the clock gate's arcs with their when condition as blocked
# wherever ENA or SE is held at 1, which leaves the registers behind every gate
# untimed in scan shift. Run-time copies without it serve every session here.
HANDOFF_SEQ_SOURCES := $(shell echo 'source flow/config.tcl; foreach corner {$(HANDOFF_CORNERS)} { foreach library [string map [list _SS_ _$${corner}_] $$slow_libraries] { if {[string match *_SEQ_* $$library]} { puts $$library } } }' | tclsh)
HANDOFF_SEQ_COPIES := $(addprefix $(HANDOFF_BUILD)/liberty/,$(notdir $(HANDOFF_SEQ_SOURCES)))

$(HANDOFF_BUILD)/liberty/%.lib: $(dir $(firstword $(HANDOFF_SEQ_SOURCES)))%.lib
	@mkdir -p $(@D)
	awk '/timing \(\) \{/ {arc = 1} /internal_power \(\) \{/ {arc = 0} arc && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ {next} {print}' $< > $@
	@test $$(grep -c 'ENA) + (!ENA' $@) -lt $$(grep -c 'ENA) + (!ENA' $<)

# LAYOUT VIEWS
# The merged layout keeps the register file's cell empty, as the flow writes it.
$(HANDOFF_BUILD)/flagfish_amo.gds: $(HANDOFF_BUILD)/inputs.sum
	cp $(HANDOFF_FLOW)/final.gds $@

$(filter-out %.gds,$(HANDOFF_LAYOUT_VIEWS)) &: $(HANDOFF_BUILD)/inputs.sum flow/handoff/abstract.tcl flow/slices.tcl $(HANDOFF_SCRIPTS)
	$(HANDOFF_ENV) HANDOFF_RUN="$(PLACE_AND_ROUTE)" $(PLACE_AND_ROUTE) $(HANDOFF_LOGS)/abstract.log flow/handoff/abstract.tcl > /dev/null || (tail -20 $(HANDOFF_LOGS)/abstract.log; false)
	grep "^Abstract" $(HANDOFF_LOGS)/abstract.log

# SPARE LIST
# The spare cells for metal-only fixes, with their places and bands, and those
# that the spare patch in HANDOFF_SPARE_PATCH uses, if one is given.
HANDOFF_SPARE_PATCH ?=
$(HANDOFF_SPARES): $(HANDOFF_BUILD)/inputs.sum flow/handoff/spares.tcl flow/config.tcl $(HANDOFF_SPARE_PATCH)
	HANDOFF_SPARE_PATCH=$(HANDOFF_SPARE_PATCH) $(HANDOFF_ENV) $(PLACE_AND_ROUTE) $(HANDOFF_LOGS)/spares.log flow/handoff/spares.tcl > /dev/null || (tail -20 $(HANDOFF_LOGS)/spares.log; false)
	grep "^Spare list" $(HANDOFF_LOGS)/spares.log

# MASK LIST
# With HANDOFF_BASE_GDS set to the merged layout of the last release, every layer
# of the new one is compared with it, and the rule fails when a layer outside the
# metal-only change's eco_layers differs. The list can be given as
# HANDOFF_ECO_LAYERS where no settings file holds it yet.
HANDOFF_BASE_GDS ?=
HANDOFF_MASKS := $(HANDOFF_BUILD)/flagfish_amo_masks.csv
HANDOFF_ECO_SETTINGS := $(wildcard flow/config.tcl flow/eco_config.tcl)
HANDOFF_ECO_LAYERS ?= $(shell echo 'foreach file {$(HANDOFF_ECO_SETTINGS)} { source $$file }; if {[info exists eco_layers]} { puts [join $$eco_layers] }' | tclsh)
HANDOFF_LAYOUT_TECH = $(shell echo 'source flow/config.tcl; puts $$layout_tech' | tclsh)

ifneq ($(HANDOFF_BASE_GDS),)
handoff: $(HANDOFF_MASKS)
endif

$(HANDOFF_BUILD)/base.sum: FORCE
	@test -n "$(HANDOFF_BASE_GDS)" || (echo "FAIL no base layout: set HANDOFF_BASE_GDS"; false)
	@mkdir -p $(HANDOFF_LOGS)
	@md5sum $(HANDOFF_BASE_GDS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The DEF reader of the layout merge puts the region outlines on 31/0, a number
# that the kit leaves unnamed, so it is named here. Any other unnamed layer fails.
$(HANDOFF_MASKS): $(HANDOFF_BUILD)/inputs.sum $(HANDOFF_BUILD)/base.sum flow/handoff/mask_layers.py $(HANDOFF_ECO_SETTINGS)
	@test -n "$(HANDOFF_ECO_LAYERS)" || (echo "FAIL no eco_layers in $(HANDOFF_ECO_SETTINGS) and no HANDOFF_ECO_LAYERS"; false)
	python3 flow/handoff/mask_layers.py $(HANDOFF_BASE_GDS) $(HANDOFF_FLOW)/final.gds --permitted "$(HANDOFF_ECO_LAYERS)" \
	  --technology $(HANDOFF_LAYOUT_TECH) --name 31/0=REGIONS --threads $(FLOW_THREADS) --output $@ > $(HANDOFF_LOGS)/masks.log 2>&1 \
	  || (cat $(HANDOFF_LOGS)/masks.log; rm -f $@; false)
	cat $(HANDOFF_LOGS)/masks.log

# PARASITICS
# Each corner is extracted in its own session as sign-off extracts the layout.
# ASAP7's rules have one corner, so the three files are alike.
$(HANDOFF_BUILD)/flagfish_amo_%.spef: $(HANDOFF_BUILD)/inputs.sum flow/extract.tcl flow/config.tcl
	FLOW_EXTRACT_DEF=$(HANDOFF_FLOW)/final.def FLOW_EXTRACT_SPEF=$@ $(EXTRACT) flow/extract.tcl > $(HANDOFF_LOGS)/extract_$*.log 2>&1 || (tail -10 $(HANDOFF_LOGS)/extract_$*.log; false)

# CONSTRAINTS
# One file for each mode, with the port budgets' reference registers chosen over
# all three corners, so the extractions of all three are read.
$(HANDOFF_BUILD)/flagfish_amo_%.sdc $(HANDOFF_BUILD)/work/model_%.sdc: flow/constraints/%.sdc $(FLOW_SDC_FILES) $(HANDOFF_SPEF) $(HANDOFF_SEQ_COPIES) flow/handoff/constraints.tcl $(HANDOFF_SCRIPTS)
	HANDOFF_MODE=$* HANDOFF_SDC=$< $(HANDOFF_ENV) $(PLACE_AND_ROUTE) $(HANDOFF_LOGS)/constraints_$*.log flow/handoff/constraints.tcl > /dev/null || (tail -20 $(HANDOFF_LOGS)/constraints_$*.log; false)
	grep "^Constraints" $(HANDOFF_LOGS)/constraints_$*.log

# TIMING MODELS
# The functional mode, one corner to a session.
$(HANDOFF_BUILD)/flagfish_amo_%.lib: $(HANDOFF_BUILD)/flagfish_amo_%.spef $(HANDOFF_BUILD)/work/model_func.sdc $(HANDOFF_SEQ_COPIES) flow/handoff/model.tcl $(HANDOFF_SCRIPTS)
	HANDOFF_CORNER=$* $(HANDOFF_ENV) $(PLACE_AND_ROUTE) $(HANDOFF_LOGS)/model_$*.log flow/handoff/model.tcl > /dev/null || (tail -20 $(HANDOFF_LOGS)/model_$*.log; false)
	grep "^Model" $(HANDOFF_LOGS)/model_$*.log

# COMMITTED VIEWS
# Only the abstract and the timing models are kept in views/. The sign-off run
# compares the committed ones with those just built, so they are copied by hand
# (make views) after a layout change, never by the sign-off targets.
HANDOFF_COMMITTED := $(HANDOFF_BUILD)/flagfish_amo.lef $(HANDOFF_MODELS)
handoff-views: $(HANDOFF_COMMITTED)

views: $(HANDOFF_COMMITTED)
	mkdir -p views
	cp $^ views/

include tests/views/views.mk
