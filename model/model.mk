MODEL_BUILD := $(BUILD)/model
MODEL_THREADS := 4
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model

model:
	@command -v rumur >/dev/null || { echo "rumur is not installed"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	$(PYTHON) model/ref.py
	set -e; for name in messages pipeline; do \
	  rumur model/mtc_$$name.m --output $(MODEL_BUILD)/$$name.c; \
	  gcc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  $(MODEL_BUILD)/$$name --threads $(MODEL_THREADS) > $(MODEL_BUILD)/$$name.log; \
	  grep -A2 "^Status" $(MODEL_BUILD)/$$name.log; \
	  grep "states," $(MODEL_BUILD)/$$name.log; \
	  grep -q "No error found" $(MODEL_BUILD)/$$name.log; \
	done
	$(PYTHON) model/perf.py --slices 8
	$(PYTHON) model/perf.py --slices 4
