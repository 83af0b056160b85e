SHELL := /bin/bash
.DEFAULT_GOAL := all

# Two levels come from the same sources and flow (flow/levels.mk): the eight-lane
# block, one layout closed at 900 MHz and signed off at both speed grades
# (flagfish_amo_900 at 1.111 ns and flagfish_amo at 1.25 ns), and the four-lane
# derivative flagfish_amo_l4 at 1.25 ns. LEVEL picks the one that a make call builds.
SIGNOFF_JOBS ?= 4

include flow/levels.mk
GRADE_CONFIGS := $(LEVEL_CONFIGS)
MAIN_CONFIG := $(firstword $(LEVEL_CONFIGS))

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include tb/lane.mk
include model/cases.mk
include model/murphi.mk
include tests/checks.mk
include tests/errors_flag/errors_flag.mk
include tests/full_buffer/full_buffer.mk
include tests/macro_clocks/macro_clocks.mk
include tests/levels/levels.mk
include flow/handoff.mk
include flow/eco.mk

.PHONY: all ci check-function check-early signoff signoff-level signoff-grades release release-level release-grades timing-agreement check-final-def check-vt-final check-scan-final \
  check-spares-placed check-spares-final clean

all: place

# CI
# The sources through synthesis and legal placement at 900 MHz, in a build folder
# of its own. On it run the function checks (coverage from RTL freeze on), the
# equivalence proof of the globally placed netlist, the early constraint check,
# our own floorplan, scan and spare checks, the ERRORS test and the full buffer test. The function run
# also judges the legal placement, which gives the die area of the outline goal.
# The four-lane derivative takes the same path in a folder of its own.
CI_CHECKS := check-design-files lane-test model-test check-reset-x place-ci equivalence check-early check-floorplan check-function \
  check-scan-shift check-spares-placed check-errors-flag check-full-buffer check-macro-clocks-rtl
CI_CHECKS_L4 := check-reset-x place-ci equivalence check-early check-floorplan check-function \
  check-scan-shift check-spares-placed check-errors-flag check-full-buffer check-macro-clocks-rtl

ci:
	$(MAKE) $(CI_CHECKS) FLOW_BUILD=build/ci
	$(MAKE) $(CI_CHECKS_L4) LEVEL=flagfish_amo_l4 FLOW_BUILD=build/ci_l4

check-function: $(FLOW_BUILD)/place.odb
	signoff run $(MAIN_CONFIG) --only lock,design,bench,coverage,mutants,placement,goals \
	  -D flow=$(FLOW_BUILD) -D layout_def=$(FLOW_BUILD)/place.def -j $(SIGNOFF_JOBS) --out build/signoff/ci_function$(LEVEL_SUFFIX)

check-early: $(FLOW_BUILD)/spares.def
	signoff run $(MAIN_CONFIG) --early $(FLOW_BUILD)/spares.def -D flow=$(FLOW_BUILD) \
	  -j $(SIGNOFF_JOBS) --out build/signoff/ci_early$(LEVEL_SUFFIX)

# SIGN-OFF
# For each level, the layout from the sources, then our own checks of the
# targets that the sign-off command does not measure (floorplan and slices after
# placement and after routing, SLVT share of the final netlist, reset X, the
# ERRORS test and the full buffer test, scan shift through the final netlist,
# spares, macro clocks, the layout against the release's), the abstract and
# timing models that the runs compare with the committed ones, then the whole
# sign-off run of each grade, whose figures go to runs/signoff.csv, and last the
# hand-off views with their check against the runs.
LEVELS := flagfish_amo flagfish_amo_l4
SIGNOFF_OWN_CHECKS := check-floorplan check-routed check-vt-final check-reset-x check-errors-flag check-full-buffer check-scan-final \
  check-spares-final check-macro-clocks check-final-def

signoff:
	set -e; for level in $(LEVELS); do $(MAKE) signoff-level LEVEL=$$level; done

signoff-level: signoff-inputs $(SIGNOFF_OWN_CHECKS)
	$(MAKE) handoff-views
	$(MAKE) signoff-grades
	$(MAKE) timing-agreement
	$(MAKE) handoff

signoff-grades:
	set -e; for config in $(GRADE_CONFIGS); do signoff run $$config -j $(SIGNOFF_JOBS) --record; done

# RELEASE
# The same runs with the release bars, where nothing may be open and every
# planted fault must be caught, then the hand-off views and their check against
# them. A release compares its figures with the committed record and cannot
# write it, so the record comes from a make signoff run before it.
release:
	set -e; for level in $(LEVELS); do $(MAKE) release-level LEVEL=$$level; done

release-level: signoff-inputs $(SIGNOFF_OWN_CHECKS)
	$(MAKE) handoff-views
	$(MAKE) release-grades
	$(MAKE) timing-agreement
	$(MAKE) handoff

release-grades:
	set -e; for config in $(GRADE_CONFIGS); do signoff run $$config -j $(SIGNOFF_JOBS) --release; done

# Each level's final DEF must equal that of the release's layout run byte for byte
# (flow/levels.mk).
check-final-def: $(FLOW_BUILD)/final.def
	@if [ -n "$(LEVEL_FINAL_DEF_MD5)" ]; then \
	  echo "$(LEVEL_FINAL_DEF_MD5)  $(FLOW_BUILD)/final.def" | md5sum --check --strict \
	    || { echo "FAIL $(FLOW_BUILD)/final.def differs from $(LEVEL_FINAL_DEF_NAME)"; false; }; \
	else \
	  echo "$(LEVEL) has no earlier layout to match"; \
	fi

# The flow's final timing of each grade beside that grade's sign-off figures.
timing-agreement:
	set -e; for grade in $(LEVEL_GRADES); do \
	  python3 flow/timing_agreement.py $(FLOW_BUILD) $${grade%%:*} build/signoff/$${grade##*:}/report.json; \
	done

# OWN CHECKS OF THE FINAL LAYOUT
check-vt-final: $(FLOW_BUILD)/final.def
	python3 flow/vt_share.py $(FLOW_BUILD)/final.v

check-spares-placed: $(FLOW_BUILD)/place.odb
	$(MAKE) check-spares SPARES_STAGE=place

check-spares-final: $(FLOW_BUILD)/final.def
	$(MAKE) check-spares SPARES_STAGE=final

# The final netlist and the spare list come with the final DEF. The inner make is
# told not to remake them, since it does not inherit --assume-old: in a sign-off
# fault's copy, which lacks the large databases, it rebuilt the layout and then
# checked a clean netlist in place of the damaged one (r48).
check-scan-final: $(FLOW_BUILD)/final.def
	$(MAKE) -o $(FLOW_BUILD)/final.v -o $(FLOW_BUILD)/spares.txt check-scan-shift \
	  SCAN_NETLIST=$(FLOW_BUILD)/final.v SCAN_BUILD=$(CHECKS_BUILD)/scan_shift_final

clean:
	rm -rf build/*
