SHELL := /bin/bash
.DEFAULT_GOAL := all

# Release 1.2 is signed off as release 1.1's layout with the metal-only patch of
# eco/. The other configuration judges a build from sources alone, such as CI's
# build of the patched sources through placement.
SIGNOFF_CONFIG := signoff/flagfish_amo_eco.toml
BUILD_CONFIG := signoff/flagfish_amo.toml
SIGNOFF_JOBS ?= 4

# The layout that ships is the patched one, which the routed checks and the
# hand-off read. The mask list compares its layout with release 1.1's.
ECO_BUILD := build/eco
FINAL_BUILD := $(ECO_BUILD)
HANDOFF_FLOW := $(ECO_BUILD)
HANDOFF_BASE_GDS := build/flow/final.gds
HANDOFF_SPARE_PATCH := eco/errors_flag.spares

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include tb/lane.mk
include model/cases.mk
include model/murphi.mk
include tests/checks.mk
include tests/errors_flag/errors_flag.mk
include flow/handoff.mk
include flow/eco.mk
include flow/picture_eco.mk

.PHONY: all ci check-function check-early signoff release check-vt-final check-reset-eco check-errors-eco check-scan-final check-spares-placed check-spares-final clean

all: place

# CI
# CI builds release 1.2's sources from scratch, as a base-layer respin would: the
# patched copy of the frozen sources through synthesis and legal placement in a
# build folder of its own. On it run the function checks (coverage from RTL
# freeze on), the equivalence proof of the globally placed netlist, the early
# constraint check, our own floorplan, scan and spare checks and the ERRORS
# test. The function run also judges the legal placement, which gives the die
# area of the outline goal.
CI_BUILD := build/respin
CI_CHECKS := lane-test model-test check-reset-x place-ci equivalence check-early check-floorplan check-function \
  check-scan-shift check-spares-placed check-errors-flag

ci: eco-source
	$(MAKE) $(CI_CHECKS) FLOW_BUILD=$(CI_BUILD) FLOW_RTL="$(ECO_RTL)" RESET_X_RTL="$(ECO_RTL)" ERRORS_FLAG_RTL="$(ECO_RTL)" \
	  FUNCTION_SOURCES=$(ECO_SOURCE)/design.json

FUNCTION_SOURCES ?= design.json
check-function: $(FLOW_BUILD)/place.odb
	signoff run $(BUILD_CONFIG) --only lock,design,bench,coverage,mutants,placement,goals \
	  -D sources=$(FUNCTION_SOURCES) -D flow=$(FLOW_BUILD) -D layout_def=$(FLOW_BUILD)/place.def \
	  -j $(SIGNOFF_JOBS) --out build/signoff/ci_function

check-early: $(FLOW_BUILD)/spares.def
	signoff run $(BUILD_CONFIG) --early $(FLOW_BUILD)/spares.def -D sources=$(FUNCTION_SOURCES) -D flow=$(FLOW_BUILD) \
	  -j $(SIGNOFF_JOBS) --out build/signoff/ci_early

# SIGN-OFF
# Release 1.1's layout from the frozen sources, the patched sources and their
# synthesis, the patch on the final database, then our own checks of the targets
# that the sign-off command does not measure (floorplan and slices after placement
# and after routing, SLVT share of the final netlist, reset X and the ERRORS test
# on the patched RTL, scan shift through the final netlist, the spares against the
# patch), the stuck-at faults that the patch's unscanned register costs, the
# abstract and timing models that the run compares with the committed ones, then
# the whole sign-off run, whose figures go to runs/signoff.csv, and last the
# hand-off views with their check against that run.
SIGNOFF_OWN_CHECKS := check-floorplan check-routed check-vt-final check-reset-eco check-errors-eco check-scan-final check-spares-final

signoff: signoff-inputs eco-signoff-inputs $(SIGNOFF_OWN_CHECKS) stuck-at-cost
	$(MAKE) handoff-views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record
	$(MAKE) handoff

# RELEASE
# The same run with the release bars, where nothing may be open and every planted
# fault must be caught, then the hand-off views and their check against it. A
# release compares its figures with the committed record and cannot write it, so
# the record comes from a make signoff run before it.
release: signoff-inputs eco-signoff-inputs $(SIGNOFF_OWN_CHECKS) stuck-at-cost
	$(MAKE) handoff-views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release
	$(MAKE) handoff

# OWN CHECKS OF THE PATCHED LAYOUT
check-vt-final: $(ECO_BUILD)/final.def
	python3 flow/vt_share.py $(ECO_BUILD)/final.v

check-reset-eco: $(ECO_SOURCE)/design.json
	$(MAKE) check-reset-x RESET_X_RTL="$(ECO_RTL)"

check-errors-eco: $(ECO_SOURCE)/design.json
	$(MAKE) check-errors-flag ERRORS_FLAG_RTL="$(ECO_RTL)"

check-spares-placed: $(FLOW_BUILD)/place.odb
	$(MAKE) check-spares SPARES_STAGE=place

check-spares-final: $(ECO_BUILD)/final.def
	$(MAKE) check-spares SPARES_STAGE=final SPARES_LAYOUT=$(ECO_BUILD)/final SPARES_PATCH=$(ECO_SPARE_PATCH)

check-scan-final: $(ECO_BUILD)/final.def
	$(MAKE) check-scan-shift SCAN_NETLIST=$(ECO_BUILD)/final.v SCAN_PATCH=$(ECO_SPARE_PATCH) SCAN_BUILD=build/checks/scan_shift_final

clean:
	rm -rf build/*
