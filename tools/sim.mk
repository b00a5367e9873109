SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

TOOL_THREADS ?= 4
PYTHON ?= python3
SIM_TOOL ?= poppy
VERILATOR ?= verilator

BENCH_DESIGN ?= designs/mtc_top.json
BENCH_SEEDS ?= 1 2
FOUR_STATE_DIR ?= build/four_state
VERILATOR_BENCH_DIR ?= build/bench

.PHONY: bench-four-state bench-verilator

# four-state runs, in which an unknown control output after reset fails the bench
FOUR_STATE_SIM = $(SIM_TOOL) sim -f $(FOUR_STATE_DIR)/files.f --top $$(cat $(FOUR_STATE_DIR)/top.txt) \
  --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS)

bench-four-state:
	cd $(SIM_ROOT) && rm -rf $(FOUR_STATE_DIR) && $(PYTHON) scripts/bench_lists.py $(BENCH_DESIGN) $(FOUR_STATE_DIR)
	cd $(SIM_ROOT) && $(FOUR_STATE_SIM) --lint-only > $(FOUR_STATE_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(FOUR_STATE_DIR)/build.log; exit 1; }
	cd $(SIM_ROOT) && status=0; for seed in $(BENCH_SEEDS); do \
	  scripts/bench_runs.sh $(FOUR_STATE_DIR) seed$$seed $(FOUR_STATE_SIM) \
	    --cache $(FOUR_STATE_DIR)/cache --seed $$seed || status=1; \
	done; exit $$status

# two-state runs, built as the sign-off bench check builds them
bench-verilator:
	cd $(SIM_ROOT) && rm -rf $(VERILATOR_BENCH_DIR) && $(PYTHON) scripts/bench_lists.py $(BENCH_DESIGN) $(VERILATOR_BENCH_DIR)
	cd $(SIM_ROOT) && $(VERILATOR) --binary --timing --timescale 1ns/1ps -j $(TOOL_THREADS) \
	  -Wno-fatal -Wno-lint -Wno-style --top-module $$(cat $(VERILATOR_BENCH_DIR)/top.txt) \
	  -Mdir $(VERILATOR_BENCH_DIR)/obj -o bench -f $(VERILATOR_BENCH_DIR)/files.f \
	  > $(VERILATOR_BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(VERILATOR_BENCH_DIR)/build.log; exit 1; }
	cd $(SIM_ROOT) && scripts/bench_runs.sh $(VERILATOR_BENCH_DIR) "" $(VERILATOR_BENCH_DIR)/obj/bench

# every installed tool that the build calls
.PHONY: tools-check
tools-check:
	@for tool in signoff verilator yosys openroad klayout gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done; echo "tools present"
