MURPHI_BUILD := build/model
MURPHI_THREADS := 4
MURPHI_TIME_LIMIT := 300
MURPHI_MODELS := flagfish_messages flagfish_messages_rules_off flagfish_pipeline
MURPHI_CHECKERS := $(addprefix $(MURPHI_BUILD)/,$(MURPHI_MODELS))

.PHONY: model $(addprefix model-,$(MURPHI_MODELS))

model: $(addprefix model-,$(MURPHI_MODELS))

# The pipeline model canonicalizes each state over every permutation of its entries and
# lines. That costs time per state but leaves a third fewer states than the default sort.
MURPHI_OPTIONS_flagfish_pipeline := --symmetry-reduction exhaustive --pack-state off

# The message model with the full and age rules off by their registers (OPEN_LIMIT at the
# entry count, no age close) and more lines than entries, so that every entry can be OPEN
# with a request for another line waiting at M. Its liveness property asks that the queue
# empties and every flush ends.
$(MURPHI_BUILD)/flagfish_messages_rules_off.m: model/flagfish_messages.m model/murphi.mk
	mkdir -p $(MURPHI_BUILD)
	sed -e 's/^  ENTRY_COUNT: 3;/  ENTRY_COUNT: 2;/' -e 's/^  ADDRESS_COUNT: 2;/  ADDRESS_COUNT: 3;/' \
	  -e 's/^  OPEN_LIMIT: 1;/  OPEN_LIMIT: 2;/' -e 's/^  AGE_CLOSES: true;/  AGE_CLOSES: false;/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 4

$(MURPHI_BUILD)/flagfish_messages_rules_off.c: $(MURPHI_BUILD)/flagfish_messages_rules_off.m
	rumur --threads $(MURPHI_THREADS) --output $@ $<

$(addsuffix .c,$(filter-out %_rules_off,$(MURPHI_CHECKERS))): $(MURPHI_BUILD)/%.c: model/%.m model/murphi.mk
	mkdir -p $(MURPHI_BUILD)
	rumur --threads $(MURPHI_THREADS) $(MURPHI_OPTIONS_$*) --output $@ $<

$(MURPHI_CHECKERS): %: %.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A time-out, a crash or any reported error fails the target. The summary must also
# say that no error was found, so a checker that stops early cannot pass.
$(addprefix model-,$(MURPHI_MODELS)): model-%: $(MURPHI_BUILD)/%
	@echo "model $*: running, limit $(MURPHI_TIME_LIMIT) s"
	@start=$$(date +%s); \
	timeout $(MURPHI_TIME_LIMIT) ./$< > $(MURPHI_BUILD)/$*.log 2>&1; \
	status=$$?; \
	end=$$(date +%s); \
	grep -v -e '^[[:space:]]*thread [0-9]*:' -e 'further liveness' -e '^[[:space:]]*$$' $(MURPHI_BUILD)/$*.log | tail -n 16; \
	echo "model $*: exit $$status after $$((end - start)) s"; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, time-out"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "model $*: FAIL, see $(MURPHI_BUILD)/$*.log"; exit 1; fi; \
	if ! grep -q 'No error found' $(MURPHI_BUILD)/$*.log; then echo "model $*: FAIL, no verdict"; exit 1; fi; \
	echo "model $*: PASS"
