# VIEWS CHECK
# Our own comparison of the hand-off views with the final layout and with the
# sign-off figures of the same layout, once for each grade, with that grade's
# constraints and sign-off report. The slack sessions run in the timer that
# sign-off runs. Every session runs, and the judge fails on a crash, a missing or
# unread result, a report of another configuration, or a figure out of bounds.
VIEWS_ENV = HANDOFF_FLOW=$(HANDOFF_FLOW) HANDOFF_BUILD=$(HANDOFF_BUILD) VIEWS_RUN="$(PLACE_AND_ROUTE)" VIEWS_TIMING="$(TIMING)" \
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
