# VIEWS CHECK
# Our own comparison of the hand-off views with the final layout and with the
# sign-off figures of the same layout. The slack sessions run in the timer that
# sign-off runs. Every session runs, and the judge fails on
# a crash, a missing or unread result, or a figure out of bounds.
VIEWS_ENV = HANDOFF_FLOW=$(HANDOFF_FLOW) HANDOFF_BUILD=$(HANDOFF_BUILD) VIEWS_RUN="$(PLACE_AND_ROUTE)" VIEWS_TIMING="$(TIMING)" \
  VIEWS_MODES="$(HANDOFF_MODES)" VIEWS_CORNERS="$(HANDOFF_CORNERS)" VIEWS_SITE=$(shell echo 'source flow/config.tcl; puts $$site' | tclsh)

check-views: $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_MODELS)
	$(VIEWS_ENV) tests/views/run.sh
	python3 tests/views/judge.py $(HANDOFF_BUILD)/check $(HANDOFF_SIGNOFF_REPORT) "$(HANDOFF_MODES)" "$(HANDOFF_CORNERS)"
