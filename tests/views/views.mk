# VIEWS CHECK
# Our own comparison of the hand-off views with the final layout and with the
# sign-off figures of the same layout, once for each grade, with that grade's
# constraints and sign-off report. The slack sessions run in the timer that
# sign-off runs. Every session runs, and the judge fails on a crash, a missing or
# unread result, a report of another configuration, or a figure out of bounds.
VIEWS_ENV = HANDOFF_FLOW=$(HANDOFF_FLOW) HANDOFF_BUILD=$(HANDOFF_BUILD) HANDOFF_WRITE=$(HANDOFF_WRITE) VIEWS_RUN="$(PLACE_AND_ROUTE)" VIEWS_TIMING="$(TIMING)" \
  VIEWS_MODES="$(HANDOFF_MODES)" VIEWS_CORNERS="$(HANDOFF_CORNERS)" VIEWS_SITE=$(shell echo 'source flow/config.tcl; puts $$site' | tclsh)
VIEWS_GRADE_CHECKS := $(HANDOFF_GRADES:%=check-views-%)

.PHONY: $(VIEWS_GRADE_CHECKS)

check-views: $(VIEWS_GRADE_CHECKS)

$(VIEWS_GRADE_CHECKS): check-views-%: $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_MODELS)
	@test $(words $(HANDOFF_SIGNOFF_REPORT)) -eq $(words $(HANDOFF_GRADES)) || \
	  (echo "FAIL $(words $(HANDOFF_SIGNOFF_REPORT)) sign-off reports given for the grades $(HANDOFF_GRADES)"; false)
	VIEWS_GRADE=$* VIEWS_CHECK=$(HANDOFF_BUILD)/check_$* $(VIEWS_ENV) tests/views/run.sh
	python3 tests/views/judge.py $(HANDOFF_BUILD)/check_$* $(call handoff_report,$*) "$(HANDOFF_MODES)" "$(HANDOFF_CORNERS)" \
	  $(basename $(notdir $(HANDOFF_CONFIG_$*)))

# RENAMED VIEWS
# Each view under the level's name against the one that it was renamed from, and
# the layout against the final GDS that sign-off judged, layer by layer.
ifeq ($(HANDOFF_CELL),$(HANDOFF_DESIGN))
handoff-rename-check:
	@echo "No renamed views: the views of $(HANDOFF_CELL) carry the design's own name"
else
HANDOFF_RENAMED_PAIRS := $(foreach view,$(HANDOFF_LAYOUT_WRITTEN) $(HANDOFF_SPARES_WRITTEN) $(HANDOFF_SPEF_WRITTEN) $(HANDOFF_SDC_WRITTEN) \
  $(HANDOFF_MODELS_WRITTEN),$(view) $(call handoff_named,$(view)))

handoff-rename-check: $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_SPARES) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_MODELS)
	python3 tests/views/renamed.py $(HANDOFF_DESIGN) $(HANDOFF_CELL) --suffixes "$(HANDOFF_NAME_SUFFIXES)" --threads $(FLOW_THREADS) \
	  --layout $(HANDOFF_FLOW)/final.gds $(HANDOFF_BUILD)/$(HANDOFF_CELL).gds $(HANDOFF_RENAMED_PAIRS) > $(HANDOFF_BUILD)/check_renamed.txt \
	  || (cat $(HANDOFF_BUILD)/check_renamed.txt; false)
	cat $(HANDOFF_BUILD)/check_renamed.txt
endif
