# SETTINGS
# The views are built from the final database in HANDOFF_FLOW as it stands, and
# the rules depend on a checksum of its files rather than on the flow's stage
# rules, so a hand-off from a kept copy never rebuilds that copy: run make final
# first when the layout has changed.
HANDOFF_FLOW ?= $(FLOW_BUILD)
HANDOFF_BUILD ?= $(patsubst build/flow%,build/handoff%,$(LEVEL_BUILD))
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# CELL NAME
# Every view carries the level's name. The layout carries the design's (the RTL
# top), and the scripts write their views under it, so a level of another name
# has them written into a folder of their own and renamed from there.
HANDOFF_DESIGN := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
HANDOFF_CELL := $(LEVEL)
ifeq ($(HANDOFF_CELL),$(HANDOFF_DESIGN))
HANDOFF_WRITE := $(HANDOFF_BUILD)
HANDOFF_RENAME_CHECK :=
else
HANDOFF_WRITE := $(HANDOFF_BUILD)/$(HANDOFF_DESIGN)
HANDOFF_RENAME_CHECK := handoff-rename-check
endif
HANDOFF_ENV = HANDOFF_FLOW=$(HANDOFF_FLOW) HANDOFF_BUILD=$(HANDOFF_WRITE)
HANDOFF_INPUTS := $(addprefix $(HANDOFF_FLOW)/,final.odb final.def final.v final.gds)
HANDOFF_LOGS := $(HANDOFF_WRITE)/logs

# SPEED GRADES
# Each grade of the level (flow/levels.mk) has its own sign-off configuration,
# whose modes give CORE_PERIOD in ps, and its own report. The eight-lane layout is
# signed off at two. HANDOFF_SIGNOFF_REPORT lists the reports in the order of
# HANDOFF_GRADES.
HANDOFF_GRADES := $(LEVEL_GRADE_NAMES)
$(foreach grade,$(LEVEL_GRADES),$(eval HANDOFF_CONFIG_$(call level_grade,$(grade),1) := signoff/$(call level_grade,$(grade),3).toml))
HANDOFF_SIGNOFF_REPORT ?= $(foreach grade,$(HANDOFF_GRADES),build/signoff/$(basename $(notdir $(HANDOFF_CONFIG_$(grade))))/report.json)
HANDOFF_REPORT_PAIRS = $(join $(HANDOFF_GRADES),$(addprefix =,$(HANDOFF_SIGNOFF_REPORT)))
handoff_report = $(patsubst $(1)=%,%,$(filter $(1)=%,$(HANDOFF_REPORT_PAIRS)))
HANDOFF_PERIOD_READER := import sys, tomllib; modes = tomllib.load(open(sys.argv[1], "rb")).get("mode", []); \
  print(*[mode.get("vars", {}).get("CORE_PERIOD", "") for mode in modes if mode.get("name") == sys.argv[2]])
handoff_period = $(shell python3 -c '$(HANDOFF_PERIOD_READER)' $(HANDOFF_CONFIG_$(1)) $(2))

# VIEWS
# As the scripts write them, and as they are handed off. The layout is renamed
# from the final GDS.
HANDOFF_WRITTEN := $(HANDOFF_WRITE)/$(HANDOFF_DESIGN)
HANDOFF_LAYOUT_WRITTEN := $(addprefix $(HANDOFF_WRITTEN),.lef .v _pg.v _slices.tcl)
HANDOFF_SPARES_WRITTEN := $(HANDOFF_WRITTEN)_spares.csv
HANDOFF_SPEF_WRITTEN := $(HANDOFF_CORNERS:%=$(HANDOFF_WRITTEN)_%.spef)
HANDOFF_SDC_WRITTEN := $(foreach grade,$(HANDOFF_GRADES),$(HANDOFF_MODES:%=$(HANDOFF_WRITTEN)_$(grade)_%.sdc))
HANDOFF_MODELS_WRITTEN := $(HANDOFF_CORNERS:%=$(HANDOFF_WRITTEN)_%.lib)

handoff_named = $(patsubst $(HANDOFF_WRITTEN)%,$(HANDOFF_BUILD)/$(HANDOFF_CELL)%,$(1))
HANDOFF_LAYOUT_VIEWS := $(HANDOFF_BUILD)/$(HANDOFF_CELL).gds $(call handoff_named,$(HANDOFF_LAYOUT_WRITTEN))
HANDOFF_SPARES := $(call handoff_named,$(HANDOFF_SPARES_WRITTEN))
HANDOFF_SPEF := $(call handoff_named,$(HANDOFF_SPEF_WRITTEN))
HANDOFF_SDC := $(call handoff_named,$(HANDOFF_SDC_WRITTEN))
HANDOFF_MODELS := $(call handoff_named,$(HANDOFF_MODELS_WRITTEN))
HANDOFF_SCRIPTS := flow/config.tcl flow/handoff/libraries.tcl

# The eight-lane block's layers are listed against release 2.0 (see MASK LIST).
# The derivative has no earlier release, so it has no mask list.
ifeq ($(LEVEL),flagfish_amo)
HANDOFF_MASKS := $(HANDOFF_BUILD)/flagfish_amo_masks.csv
else
HANDOFF_MASKS :=
endif

.PHONY: handoff handoff-views views check-views handoff-rename-check release-1-2-layout release-2-0-layout

handoff: $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_SPARES) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_MODELS) $(HANDOFF_MASKS) $(HANDOFF_RENAME_CHECK) check-views
ifeq ($(HANDOFF_MASKS),)
	@echo "No mask list: $(LEVEL) has no earlier release whose layers it could be compared with"
endif

$(HANDOFF_WRITE)/inputs.sum: FORCE
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WRITE)/work
	@md5sum $(HANDOFF_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SEQUENTIAL LIBRARIES
# The timer reads the clock gate's arcs with their when condition as blocked
# wherever ENA or SE is held at 1, which leaves the registers behind every gate
# untimed in scan shift. Run-time copies without it serve every session here.
HANDOFF_SEQ_SOURCES := $(shell echo 'source flow/config.tcl; foreach corner {$(HANDOFF_CORNERS)} { foreach library [string map [list _SS_ _$${corner}_] $$slow_libraries] { if {[string match *_SEQ_* $$library]} { puts $$library } } }' | tclsh)
HANDOFF_SEQ_COPIES := $(addprefix $(HANDOFF_WRITE)/liberty/,$(notdir $(HANDOFF_SEQ_SOURCES)))

$(HANDOFF_WRITE)/liberty/%.lib: $(dir $(firstword $(HANDOFF_SEQ_SOURCES)))%.lib
	@mkdir -p $(@D)
	awk '/timing \(\) \{/ {arc = 1} /internal_power \(\) \{/ {arc = 0} arc && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ {next} {print}' $< > $@
	@test $$(grep -c 'ENA) + (!ENA' $@) -lt $$(grep -c 'ENA) + (!ENA' $<)

# LAYOUT VIEWS
# The merged layout keeps the register file's cell empty, as the flow writes it.
ifeq ($(HANDOFF_CELL),$(HANDOFF_DESIGN))
$(HANDOFF_BUILD)/$(HANDOFF_CELL).gds: $(HANDOFF_WRITE)/inputs.sum
	cp $(HANDOFF_FLOW)/final.gds $@
else
$(HANDOFF_BUILD)/$(HANDOFF_CELL).gds: $(HANDOFF_WRITE)/inputs.sum flow/handoff/rename.py
	python3 flow/handoff/rename.py $(HANDOFF_DESIGN) $(HANDOFF_CELL) $(HANDOFF_FLOW)/final.gds $@
endif

$(HANDOFF_LAYOUT_WRITTEN) &: $(HANDOFF_WRITE)/inputs.sum flow/handoff/abstract.tcl flow/slices.tcl $(HANDOFF_SCRIPTS)
	$(HANDOFF_ENV) HANDOFF_RUN="$(PLACE_AND_ROUTE)" $(PLACE_AND_ROUTE) $(HANDOFF_LOGS)/abstract.log flow/handoff/abstract.tcl > /dev/null || (tail -20 $(HANDOFF_LOGS)/abstract.log; false)
	grep "^Abstract" $(HANDOFF_LOGS)/abstract.log

# SPARE LIST
# The spare cells for metal-only fixes, with their places and bands, and those
# that the spare patch in HANDOFF_SPARE_PATCH uses, if one is given.
HANDOFF_SPARE_PATCH ?=
$(HANDOFF_SPARES_WRITTEN): $(HANDOFF_WRITE)/inputs.sum flow/handoff/spares.tcl flow/config.tcl $(HANDOFF_SPARE_PATCH)
	HANDOFF_SPARE_PATCH=$(HANDOFF_SPARE_PATCH) $(HANDOFF_ENV) $(PLACE_AND_ROUTE) $(HANDOFF_LOGS)/spares.log flow/handoff/spares.tcl > /dev/null || (tail -20 $(HANDOFF_LOGS)/spares.log; false)
	grep "^Spare list" $(HANDOFF_LOGS)/spares.log

# RELEASE 2.0 LAYOUT
# Release 2.1 is a respin of release 2.0, so its mask list compares every layer
# with release 2.0's merged layout, which the flow writes in an export of commit
# 1f89291 into a build folder of its own. The export's make is called as a plain
# command without this make's flags, so it inherits no variable that names a
# folder of this checkout, and a dry run (make -n) does not start it.
HANDOFF_RELEASE_2_0 ?= build/release_2_0
HANDOFF_RELEASE_2_0_COMMIT := 1f89291
HANDOFF_RELEASE_2_0_GDS := $(HANDOFF_RELEASE_2_0)/source/build/flow/final.gds
HANDOFF_BASE_GDS ?= $(HANDOFF_RELEASE_2_0_GDS)

release-2-0-layout: $(HANDOFF_RELEASE_2_0_GDS)

$(HANDOFF_RELEASE_2_0)/source/Makefile:
	rm -rf $(HANDOFF_RELEASE_2_0)/export
	mkdir -p $(HANDOFF_RELEASE_2_0)/export
	set -o pipefail; git archive --format=tar $(HANDOFF_RELEASE_2_0_COMMIT) | tar -x -C $(HANDOFF_RELEASE_2_0)/export
	rm -rf $(HANDOFF_RELEASE_2_0)/source
	mv $(HANDOFF_RELEASE_2_0)/export $(HANDOFF_RELEASE_2_0)/source

$(HANDOFF_RELEASE_2_0_GDS): $(HANDOFF_RELEASE_2_0)/source/Makefile
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C $(HANDOFF_RELEASE_2_0)/source build/flow/final.gds > $(HANDOFF_RELEASE_2_0)/layout.log 2>&1 \
	  || (tail -30 $(HANDOFF_RELEASE_2_0)/layout.log; false)
	grep "^Layout merge" $(HANDOFF_RELEASE_2_0)/layout.log
	md5sum $(HANDOFF_RELEASE_2_0)/source/build/flow/final.def

# RELEASE 1.2 LAYOUT
# Release 2.0's mask list compared every layer with release 1.2's merged layout,
# which make eco-layout writes in a checkout of commit 4454baf, here an export of
# that commit built in the same way.
HANDOFF_RELEASE_1_2 ?= build/release_1_2
HANDOFF_RELEASE_1_2_COMMIT := 4454baf
HANDOFF_RELEASE_1_2_GDS := $(HANDOFF_RELEASE_1_2)/source/build/eco/final.gds

release-1-2-layout: $(HANDOFF_RELEASE_1_2_GDS)

$(HANDOFF_RELEASE_1_2)/source/Makefile:
	rm -rf $(HANDOFF_RELEASE_1_2)/export
	mkdir -p $(HANDOFF_RELEASE_1_2)/export
	set -o pipefail; git archive --format=tar $(HANDOFF_RELEASE_1_2_COMMIT) | tar -x -C $(HANDOFF_RELEASE_1_2)/export
	rm -rf $(HANDOFF_RELEASE_1_2)/source
	mv $(HANDOFF_RELEASE_1_2)/export $(HANDOFF_RELEASE_1_2)/source

$(HANDOFF_RELEASE_1_2_GDS): $(HANDOFF_RELEASE_1_2)/source/Makefile
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C $(HANDOFF_RELEASE_1_2)/source eco-layout > $(HANDOFF_RELEASE_1_2)/eco_layout.log 2>&1 \
	  || (tail -30 $(HANDOFF_RELEASE_1_2)/eco_layout.log; false)
	grep "^Layout merge" $(HANDOFF_RELEASE_1_2)/eco_layout.log

# MASK LIST
# Every layer of the new merged layout is compared with the same layer of
# HANDOFF_BASE_GDS by XOR, and the list gives each one's state. It fails only when
# the comparison cannot run or a layer is drawn in one file alone.
ifneq ($(HANDOFF_MASKS),)
HANDOFF_LAYOUT_TECH = $(shell echo 'source flow/config.tcl; puts $$layout_tech' | tclsh)

$(HANDOFF_WRITE)/base.sum: $(HANDOFF_BASE_GDS) FORCE
	@test -n "$(HANDOFF_BASE_GDS)" || (echo "FAIL no base layout: set HANDOFF_BASE_GDS"; false)
	@mkdir -p $(HANDOFF_LOGS)
	@md5sum $(HANDOFF_BASE_GDS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The DEF reader of the layout merge puts the region outlines on 31/0, a number
# that the kit leaves unnamed, so it is named here.
$(HANDOFF_MASKS): $(HANDOFF_WRITE)/inputs.sum $(HANDOFF_WRITE)/base.sum flow/handoff/mask_layers.py
	python3 flow/handoff/mask_layers.py $(HANDOFF_BASE_GDS) $(HANDOFF_FLOW)/final.gds \
	  --technology $(HANDOFF_LAYOUT_TECH) --name 31/0=REGIONS --threads $(FLOW_THREADS) --output $@ > $(HANDOFF_LOGS)/masks.log 2>&1 \
	  || (cat $(HANDOFF_LOGS)/masks.log; rm -f $@; false)
	cat $(HANDOFF_LOGS)/masks.log
endif

# PARASITICS
# Each corner is extracted in its own session as sign-off extracts the layout.
# ASAP7's rules have one corner, so the three files are alike.
$(HANDOFF_WRITTEN)_%.spef: $(HANDOFF_WRITE)/inputs.sum flow/extract.tcl flow/config.tcl
	FLOW_EXTRACT_DEF=$(HANDOFF_FLOW)/final.def FLOW_EXTRACT_SPEF=$@ $(EXTRACT) flow/extract.tcl > $(HANDOFF_LOGS)/extract_$*.log 2>&1 || (tail -10 $(HANDOFF_LOGS)/extract_$*.log; false)

# CONSTRAINTS
# One file for each grade and mode, with the grade's CORE_PERIOD from its
# sign-off configuration and the port budgets' reference registers chosen over all
# three corners, so the extractions of all three are read. Shift mode differs
# between the grades too, in the crossing and reset bounds.
define handoff_constraints
$(HANDOFF_WRITTEN)_$(1)_%.sdc $(HANDOFF_WRITE)/work/model_$(1)_%.sdc: flow/constraints/%.sdc $(FLOW_SDC_FILES) $(HANDOFF_CONFIG_$(1)) $(HANDOFF_SPEF_WRITTEN) $(HANDOFF_SEQ_COPIES) flow/handoff/constraints.tcl $(HANDOFF_SCRIPTS)
	@test -n "$$(call handoff_period,$(1),$$*)" || (echo "FAIL no CORE_PERIOD for mode $$* in $(HANDOFF_CONFIG_$(1))"; false)
	CORE_PERIOD=$$(call handoff_period,$(1),$$*) HANDOFF_GRADE=$(1) HANDOFF_MODE=$$* HANDOFF_SDC=$$< $$(HANDOFF_ENV) \
	  $$(PLACE_AND_ROUTE) $$(HANDOFF_LOGS)/constraints_$(1)_$$*.log flow/handoff/constraints.tcl > /dev/null || (tail -20 $$(HANDOFF_LOGS)/constraints_$(1)_$$*.log; false)
	grep "^Constraints" $$(HANDOFF_LOGS)/constraints_$(1)_$$*.log
endef
$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_constraints,$(grade))))

# TIMING MODELS
# The functional mode, one corner to a session. The writer puts no period or port
# budget into a model (the models from both grades' constraints were equal byte
# for byte), so one set serves both grades, written from the constraints of the
# grade that the layout is closed at. The views check compares its arcs with the
# netlist under each grade's constraints.
HANDOFF_MODEL_GRADE := $(firstword $(HANDOFF_GRADES))
HANDOFF_MODEL_SDC := $(HANDOFF_WRITE)/work/model_$(HANDOFF_MODEL_GRADE)_func.sdc

$(HANDOFF_WRITTEN)_%.lib: $(HANDOFF_WRITTEN)_%.spef $(HANDOFF_MODEL_SDC) $(HANDOFF_SEQ_COPIES) flow/handoff/model.tcl $(HANDOFF_SCRIPTS)
	HANDOFF_CORNER=$* HANDOFF_MODEL_SDC=$(HANDOFF_MODEL_SDC) $(HANDOFF_ENV) $(PLACE_AND_ROUTE) $(HANDOFF_LOGS)/model_$*.log flow/handoff/model.tcl > /dev/null || (tail -20 $(HANDOFF_LOGS)/model_$*.log; false)
	grep "^Model" $(HANDOFF_LOGS)/model_$*.log

# COMMITTED VIEWS
# Only the abstract and the timing models are kept in views/. The sign-off run
# compares the committed ones with those just built, so they are copied by hand
# (make views) after a layout change, never by the sign-off targets.
HANDOFF_COMMITTED := $(HANDOFF_BUILD)/$(HANDOFF_CELL).lef $(HANDOFF_MODELS)
handoff-views: $(HANDOFF_COMMITTED)

views: $(HANDOFF_COMMITTED)
	mkdir -p views
	cp $^ views/

# RENAMED VIEWS
# Each view is the written one with the design's name replaced by the level's
# where it stands as a name of its own, leads a Liberty library's name or the
# slice script's file name (tests/views/renamed.py checks them).
HANDOFF_NAME_SUFFIXES := $(HANDOFF_CORNERS) slices
ifneq ($(HANDOFF_CELL),$(HANDOFF_DESIGN))
$(HANDOFF_BUILD)/$(HANDOFF_CELL)%: $(HANDOFF_WRITTEN)% flow/handoff/rename.py
	python3 flow/handoff/rename.py $(HANDOFF_DESIGN) $(HANDOFF_CELL) $< $@ --suffixes "$(HANDOFF_NAME_SUFFIXES)"

# The written views are kept, since the rename check reads them.
.SECONDARY: $(HANDOFF_SPEF_WRITTEN) $(HANDOFF_SDC_WRITTEN) $(HANDOFF_MODELS_WRITTEN)
endif

include tests/views/views.mk
