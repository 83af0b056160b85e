SHELL := /bin/bash
.DEFAULT_GOAL := all

SIGNOFF_CONFIG := signoff/flagfish_amo.toml
SIGNOFF_JOBS ?= 4

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include tb/lane.mk
include model/cases.mk
include model/murphi.mk
include tests/checks.mk
include flow/handoff.mk

.PHONY: all ci check-function check-early signoff release check-vt-final check-scan-final check-spares-placed clean

all: place

# CI
# Function checks on the sources (coverage from RTL freeze on), the flow through
# legal placement, the equivalence proof of the globally placed netlist, the early
# constraint check and our own floorplan check. The function run also judges the
# legal placement, which gives the die area of the outline goal.
ci: lane-test model-test check-reset-x place-ci equivalence check-early check-floorplan check-function check-scan-shift check-spares-placed

check-function: $(FLOW_BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,placement,goals -D layout_def=$(FLOW_BUILD)/place.def \
	  -j $(SIGNOFF_JOBS) --out build/signoff/ci_function

check-early: build/flow/spares.def
	signoff run $(SIGNOFF_CONFIG) --early build/flow/spares.def -j $(SIGNOFF_JOBS) --out build/signoff/ci_early

# SIGN-OFF
# The whole flow to GDS, our own checks of the targets that the sign-off command
# does not measure (floorplan and slices after placement and after routing, band
# utilization, SLVT share of the final netlist, reset X, scan shift through the
# final netlist), the abstract and timing models that the run compares with the
# committed ones, then the whole sign-off run, whose figures go to runs/signoff.csv,
# and last the hand-off views with their check against that run.
SIGNOFF_OWN_CHECKS := check-floorplan check-routed check-vt-final check-reset-x check-scan-final check-spares

signoff: signoff-inputs $(SIGNOFF_OWN_CHECKS) handoff-views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record
	$(MAKE) handoff

# RELEASE
# The same run with the release bars, where nothing may be open and every planted
# fault must be caught, then the hand-off views and their check against it. A
# release compares its figures with the committed record and cannot write it, so
# the record comes from a make signoff run before it.
release: signoff-inputs $(SIGNOFF_OWN_CHECKS) handoff-views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release
	$(MAKE) handoff

check-vt-final: build/flow/final.def
	python3 flow/vt_share.py build/flow/final.v

check-spares-placed: build/flow/place.odb
	$(MAKE) check-spares SPARES_STAGE=place

check-scan-final: build/flow/final.def
	$(MAKE) check-scan-shift SCAN_NETLIST=build/flow/final.v SCAN_BUILD=build/checks/scan_shift_final

clean:
	rm -rf build/*
