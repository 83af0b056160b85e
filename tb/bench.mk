include tools/simulator.mk

# Each level builds in its own folder (build/bench, build/bench_l4) from its design
# file (flow/levels.mk).
BENCH_BUILD ?= $(LEVEL_BUILD:build/flow%=build/bench%)
BENCH_TOP := flagfish_amo_tb
BENCH_PERIOD := 1.25
BENCH_TIMEOUT := timeout 900
BENCH_SOURCES := $(DESIGN_RTL) $(DESIGN_BENCH_FILES)
BENCH_MODELS := tb/ICGx2_ASAP7_75t_L.v
VERILATOR_BENCH = verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module $(BENCH_TOP) $(DESIGN_DEFINES:%=-D%)

.PHONY: bench bench-4state

# RUNS
# Runs every plusargs entry of the bench from the repository root. A run passes when its
# last line, leaving out the simulator's own report lines, is BENCH PASS. A failure listed
# in tb/pending (the one list of open items) under the given key prefix is reported as a known miss and does not stop make.
# Arguments are the log folder, the run command and the key prefix.
define bench_runs
	@set -u; passed=0; failed=0; missed=0; total=0; \
	while read -r arguments; do \
	  name=$$(echo "$$arguments" | sed 's/^+//; s/ +/,/g'); \
	  log=$(1)/$$name.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_TIMEOUT) $(2) $$arguments +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || true; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  total=$$(( total + milliseconds )); \
	  verdict=$$(grep -v -e '^- ' -e '^ *$$' $$log | tail -n 1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^%Error' $$log; then \
	    passed=$$(( passed + 1 )); echo "pass  $$name  $$milliseconds ms"; \
	  elif grep -qs "^$(3):$$name " tb/pending; then \
	    missed=$$(( missed + 1 )); echo "miss  $$name  (listed in tb/pending)"; \
	  else \
	    failed=$$(( failed + 1 )); \
	    echo "FAIL  $$name  $$(grep -m 1 -e ERROR -e '^%Error' $$log || echo "$$verdict")"; \
	  fi; \
	done < <(python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))'); \
	echo "runs took $$total ms in all, logs in $(1)"; \
	echo "$$passed passed, $$(( failed + missed )) failed"; \
	test $$failed -eq 0
endef

# VERILATOR
$(BENCH_BUILD)/verilator/simv: $(BENCH_SOURCES) $(BENCH_MODELS) $(DESIGN_JSON)
	mkdir -p $(BENCH_BUILD)/verilator
	$(VERILATOR_BENCH) -Mdir $(BENCH_BUILD)/verilator/obj -o ../simv $(BENCH_MODELS) $(BENCH_SOURCES) \
	  > $(BENCH_BUILD)/verilator/build.log 2>&1 || (grep -m 20 '^%Error' $(BENCH_BUILD)/verilator/build.log; false)

bench: SHELL := /bin/bash
bench: $(BENCH_BUILD)/verilator/simv
	$(call bench_runs,$(BENCH_BUILD)/verilator,$(BENCH_BUILD)/verilator/simv,$(LEVEL):bench)

# FOUR-STATE SIMULATOR
bench-4state: SHELL := /bin/bash
bench-4state: $(BENCH_SOURCES) $(BENCH_MODELS) $(DESIGN_JSON)
	mkdir -p $(BENCH_BUILD)/four_state
	printf '%s\n' $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_BUILD)/four_state/files.f
	$(call bench_runs,$(BENCH_BUILD)/four_state,$(call SIM_COMMAND,$(BENCH_BUILD)/four_state/files.f,$(BENCH_BUILD)/four_state/cache,$(BENCH_TOP),$(DESIGN_DEFINES)),$(LEVEL):bench-4state)
