.PHONY: check-design-files

# DESIGN FILES
# The derivative's design file must be the eight-lane block's with only the lane
# count define added.
LEVELS_BASE_DESIGN ?= design.json
LEVELS_L4_DESIGN ?= designs/flagfish_amo_l4.json

check-design-files: tests/levels/check_design_files.py $(LEVELS_BASE_DESIGN) $(LEVELS_L4_DESIGN)
	python3 tests/levels/check_design_files.py $(LEVELS_BASE_DESIGN) $(LEVELS_L4_DESIGN) --define FLAGFISH_LANES=4
