.PHONY: check-full-buffer full-buffer-four-state full-buffer-verilator

# FULL BUFFER
# A full buffer with OPEN_LIMIT at 32 or more and AGE_LIMIT at 255: an allocation that
# finds every entry OPEN closes the oldest, within a bound on the first locked read and
# on flush_done, and 32 open lines with no allocation waiting stay open. RTL only, in the
# four-state simulator and in Verilator, at the level's lane count.
FULL_BUFFER_BUILD ?= $(CHECKS_BUILD)/full_buffer
FULL_BUFFER_RTL ?= $(DESIGN_RTL)
FULL_BUFFER_SOURCES = tb/fakeregfile_32x46.v tb/ICGx2_ASAP7_75t_L.v $(FULL_BUFFER_RTL) tb/flagfish_pool_model.sv \
  tb/flagfish_apb_master.sv tests/full_buffer/full_buffer_tb.sv
FULL_BUFFER_TIMEOUT := timeout 600

check-full-buffer: full-buffer-four-state full-buffer-verilator

full-buffer-four-state: $(FULL_BUFFER_SOURCES) $(DESIGN_JSON)
	mkdir -p $(FULL_BUFFER_BUILD)
	printf '%s\n' $(FULL_BUFFER_SOURCES) > $(FULL_BUFFER_BUILD)/four_state.f
	$(FULL_BUFFER_TIMEOUT) $(call CHECKS_SIMULATE,$(FULL_BUFFER_BUILD)/four_state.f,full_buffer_tb,$(DESIGN_DEFINES)) \
	  > $(FULL_BUFFER_BUILD)/four_state.log 2>&1 || (tail -20 $(FULL_BUFFER_BUILD)/four_state.log; false)
	grep -e '^LANES' -e 'first locked read' -e 'flush_done in' $(FULL_BUFFER_BUILD)/four_state.log
	grep -x 'FULL BUFFER PASS' $(FULL_BUFFER_BUILD)/four_state.log

# The binary is rebuilt on every run, because the RTL list can point at another copy.
full-buffer-verilator: $(FULL_BUFFER_SOURCES) $(DESIGN_JSON)
	rm -rf $(FULL_BUFFER_BUILD)/verilator
	mkdir -p $(FULL_BUFFER_BUILD)/verilator
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module full_buffer_tb \
	  $(DESIGN_DEFINES:%=-D%) -Mdir $(FULL_BUFFER_BUILD)/verilator/obj -o ../simv $(FULL_BUFFER_SOURCES) \
	  > $(FULL_BUFFER_BUILD)/verilator/build.log 2>&1 || (grep -m 20 '^%Error' $(FULL_BUFFER_BUILD)/verilator/build.log; false)
	$(FULL_BUFFER_TIMEOUT) $(FULL_BUFFER_BUILD)/verilator/simv > $(FULL_BUFFER_BUILD)/verilator.log 2>&1 \
	  || (tail -20 $(FULL_BUFFER_BUILD)/verilator.log; false)
	! grep -q -e '^%Error' -e 'FULL BUFFER FAIL' $(FULL_BUFFER_BUILD)/verilator.log
	grep -x 'FULL BUFFER PASS' $(FULL_BUFFER_BUILD)/verilator.log
