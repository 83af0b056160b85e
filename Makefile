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

.PHONY: all ci check-function check-early signoff clean

all: place

# CI
# Function checks on the sources, the flow through global placement, the equivalence
# proof of its netlist, the early constraint check and our own floorplan check.
ci: check-function lane-test model-test check-reset-x place-ci equivalence check-early check-floorplan check-scan-shift

check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,goals -j $(SIGNOFF_JOBS) --out build/signoff/ci_function

check-early: build/flow/place_global.def
	signoff run $(SIGNOFF_CONFIG) --early build/flow/place_global.def -j $(SIGNOFF_JOBS) --out build/signoff/ci_early

# SIGN-OFF
signoff: final
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

clean:
	rm -rf build/*
