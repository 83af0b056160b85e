# LEVELS
# One flow builds both blocks. LEVEL names the one that a make call builds:
#   flagfish_amo     eight lanes, one layout closed at 900 MHz and signed off at both
#                    speed grades (flagfish_amo_900 and flagfish_amo)
#   flagfish_amo_l4  the four-lane derivative at 800 MHz, in its own outline
# Each level has its own design file, build folder, sign-off configurations and
# settings: flow/levels/LEVEL.tcl, where it exists, changes those of flow/config.tcl
# (which reads FLOW_LEVEL). The scripts are the same for both.
LEVEL ?= flagfish_amo
export FLOW_LEVEL := $(LEVEL)

ifeq ($(LEVEL),flagfish_amo)
DESIGN_JSON := design.json
LEVEL_SUFFIX :=
LEVEL_BUILD := build/flow
LEVEL_PERIOD := 1111
# Grades as GRADE:PERIOD_PS:CONFIGURATION; the first is the main one, at which the
# layout is closed.
LEVEL_GRADES := 900:1111:flagfish_amo_900 800:1250:flagfish_amo
# The final DEF of release 3.2's layout (run r58), which a rebuild must equal
LEVEL_FINAL_DEF_MD5 := c74f1438758b98368fcfdaa59d184449
LEVEL_FINAL_DEF_NAME := release 3.2's (r58)
else ifeq ($(LEVEL),flagfish_amo_l4)
DESIGN_JSON := designs/flagfish_amo_l4.json
LEVEL_SUFFIX := _l4
LEVEL_BUILD := build/flow_l4
LEVEL_PERIOD := 1250
LEVEL_GRADES := 800:1250:flagfish_amo_l4
LEVEL_FINAL_DEF_MD5 := 8c99cffd8d2a9a9a7eb06f6be28b4751
LEVEL_FINAL_DEF_NAME := release 3.2's (r58)
else
$(error LEVEL is flagfish_amo or flagfish_amo_l4, not $(LEVEL))
endif

LEVEL_SETTINGS := $(wildcard flow/levels/$(LEVEL).tcl)
level_grade = $(word $(2),$(subst :, ,$(1)))
LEVEL_GRADE_NAMES := $(foreach grade,$(LEVEL_GRADES),$(call level_grade,$(grade),1))
LEVEL_CONFIGS := $(foreach grade,$(LEVEL_GRADES),signoff/$(call level_grade,$(grade),3).toml)
LEVEL_MAIN_GRADE := $(call level_grade,$(firstword $(LEVEL_GRADES)),1)

# The design file's files and defines, read once.
design_field = $(shell python3 -c 'import json; design = json.load(open("$(DESIGN_JSON)")); print($(2).join(design$(1)))')
DESIGN_RTL := $(call design_field,["files"]," ")
DESIGN_BENCH_FILES := $(call design_field,["bench"]["files"]," ")
DESIGN_DEFINES := $(shell python3 -c 'import json; design = json.load(open("$(DESIGN_JSON)")); \
  print(" ".join(f"{name}={value}" for name, value in (design.get("defines") or {}).items()))')
