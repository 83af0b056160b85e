# TEST CASES
CASES_MODEL = python3 model/flagfish_ref.py
CASES_EXACT += random_1 random_2 workload same_address

.PHONY: cases
cases:
	$(CASES_MODEL) lane tests/cases/arith_lane.hex
	$(CASES_MODEL) random --seed 1 --count 1500 --addresses 40 tests/cases/random_1.txt
	$(CASES_MODEL) random --seed 2 --count 1500 --addresses 40 tests/cases/random_2.txt
	$(CASES_MODEL) workload --seed 1 tests/cases/workload.txt
	$(CASES_MODEL) same_address --seed 1 tests/cases/same_address.txt
	@set -e; for scenario in tests/cases/*.txt; do \
	  name=$$(basename $$scenario .txt); \
	  case " $(strip $(CASES_EXACT)) " in *" $$name "*) exact=--exact ;; *) exact= ;; esac; \
	  echo "$(CASES_MODEL) traffic $$exact $$scenario"; \
	  $(CASES_MODEL) traffic $$exact $$scenario; \
	done

# MODEL SELF-TESTS
.PHONY: model-test
model-test:
	python3 -m pytest -q -p no:cacheprovider model/
