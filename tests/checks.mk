include tools/checks_simulator.mk

CHECKS_BUILD := build/checks
CHECKS_TIMEOUT := timeout 600

.PHONY: check-reset-x

# RESET CHECK
# The RTL starts unknown, both reset pins fall at once, and the run is repeated with
# both released, with the core reset alone released and with the APB reset alone released.
RESET_X_BUILD ?= $(CHECKS_BUILD)/reset_x
RESET_X_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESET_X_SOURCES = tb/fakeregfile_32x46.v tb/ICGx2_ASAP7_75t_L.v $(RESET_X_RTL) tests/reset_x/reset_x_tb.sv
RESET_X_RUNS := reset-x-both reset-x-core reset-x-apb

.PHONY: $(RESET_X_RUNS)

check-reset-x: $(RESET_X_RUNS)

$(RESET_X_RUNS): reset-x-%: $(RESET_X_SOURCES)
	mkdir -p $(RESET_X_BUILD)
	printf '%s\n' $(RESET_X_SOURCES) > $(RESET_X_BUILD)/files.f
	$(CHECKS_TIMEOUT) $(call CHECKS_SIMULATE,$(RESET_X_BUILD)/files.f,reset_x_tb) +release=$* \
	  > $(RESET_X_BUILD)/$*.log 2>&1 || (tail -20 $(RESET_X_BUILD)/$*.log; false)
	grep -x -B1 'RESET X PASS' $(RESET_X_BUILD)/$*.log
