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

# The latency run against the return arbiter of 9378364, which sends a return that waits for its
# port three cycles late. The run must fail, and on the bench's return slot check.
BENCH_BAD_DIR ?= build/bench_bad
BENCH_BAD_ARBITER := tests/cases/return_arbiter_late.sv
BENCH_BAD_MESSAGE := neither the port nor the slice returns anything

.PHONY: bench-bad
bench-bad:
	cd $(SIM_ROOT) && rm -rf $(BENCH_BAD_DIR) && $(PYTHON) scripts/bench_lists.py $(BENCH_DESIGN) $(BENCH_BAD_DIR)
	cd $(SIM_ROOT) && sed -i 's|^rtl/mtc_return_arbiter\.sv$$|$(BENCH_BAD_ARBITER)|' $(BENCH_BAD_DIR)/files.f
	@cd $(SIM_ROOT) && grep -qx '$(BENCH_BAD_ARBITER)' $(BENCH_BAD_DIR)/files.f \
	  || { echo "FAIL bench-bad: no return arbiter to replace in the bench's files"; exit 1; }
	@cd $(SIM_ROOT) && run=$$(grep -m 1 '^+test=latency ' $(BENCH_BAD_DIR)/runs.txt) \
	  || { echo "FAIL bench-bad: no latency run in $(BENCH_DESIGN)"; exit 1; }; \
	if $(SIM_TOOL) sim -f $(BENCH_BAD_DIR)/files.f --top $$(cat $(BENCH_BAD_DIR)/top.txt) \
	    --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) --seed 1 $$run > $(BENCH_BAD_DIR)/latency.log 2>&1; then \
	  echo "FAIL bench-bad: the latency run passed on the late return arbiter"; exit 1; \
	fi; \
	if ! grep -m 1 '^ERROR.*$(BENCH_BAD_MESSAGE)' $(BENCH_BAD_DIR)/latency.log; then \
	  tail -n 5 $(BENCH_BAD_DIR)/latency.log; \
	  echo "FAIL bench-bad: the latency run failed, but not on a return left waiting"; exit 1; \
	fi; \
	echo "bench-bad: the latency run fails on the late return arbiter, as it must"

# every installed tool that the build calls
.PHONY: tools-check
tools-check:
	@for tool in signoff verilator yosys openroad klayout gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done; echo "tools present"
