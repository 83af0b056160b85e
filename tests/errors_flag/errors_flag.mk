.PHONY: check-errors-flag errors-flag-four-state errors-flag-verilator

# ERROR FLAG
# STATUS.ERRORS across a counter wrap and a clear in the cycle of an error event, judged
# inside the register block. The counters are preloaded by hierarchical assignment, so the
# test runs on RTL only, in the four-state simulator and in Verilator.
ERRORS_FLAG_BUILD ?= $(CHECKS_BUILD)/errors_flag
ERRORS_FLAG_RTL ?= $(DESIGN_RTL)
ERRORS_FLAG_SOURCES = tb/fakeregfile_32x46.v tb/ICGx2_ASAP7_75t_L.v $(ERRORS_FLAG_RTL) tb/flagfish_pool_model.sv \
  tb/flagfish_apb_master.sv tests/errors_flag/errors_flag_tb.sv tests/levels/errors_flag_lanes.sv
ERRORS_FLAG_TIMEOUT := timeout 600

check-errors-flag: errors-flag-four-state errors-flag-verilator

errors-flag-four-state: $(ERRORS_FLAG_SOURCES) $(DESIGN_JSON)
	mkdir -p $(ERRORS_FLAG_BUILD)
	printf '%s\n' $(ERRORS_FLAG_SOURCES) > $(ERRORS_FLAG_BUILD)/four_state.f
	$(ERRORS_FLAG_TIMEOUT) $(call CHECKS_SIMULATE,$(ERRORS_FLAG_BUILD)/four_state.f,errors_flag_tb,$(DESIGN_DEFINES)) \
	  > $(ERRORS_FLAG_BUILD)/four_state.log 2>&1 || (tail -20 $(ERRORS_FLAG_BUILD)/four_state.log; false)
	grep -x -B2 'ERRORS FLAG PASS' $(ERRORS_FLAG_BUILD)/four_state.log

# The binary is rebuilt on every run, because the RTL list can point at another copy.
errors-flag-verilator: $(ERRORS_FLAG_SOURCES) $(DESIGN_JSON)
	rm -rf $(ERRORS_FLAG_BUILD)/verilator
	mkdir -p $(ERRORS_FLAG_BUILD)/verilator
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module errors_flag_tb \
	  $(DESIGN_DEFINES:%=-D%) -Mdir $(ERRORS_FLAG_BUILD)/verilator/obj -o ../simv $(ERRORS_FLAG_SOURCES) \
	  > $(ERRORS_FLAG_BUILD)/verilator/build.log 2>&1 || (grep -m 20 '^%Error' $(ERRORS_FLAG_BUILD)/verilator/build.log; false)
	$(ERRORS_FLAG_TIMEOUT) $(ERRORS_FLAG_BUILD)/verilator/simv > $(ERRORS_FLAG_BUILD)/verilator.log 2>&1 \
	  || (tail -20 $(ERRORS_FLAG_BUILD)/verilator.log; false)
	! grep -q -e '^%Error' -e 'ERRORS FLAG FAIL' $(ERRORS_FLAG_BUILD)/verilator.log
	grep -x -B2 'ERRORS FLAG PASS' $(ERRORS_FLAG_BUILD)/verilator.log
