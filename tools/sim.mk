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
# The simulator's --seed does not reach the bench's own generator, so each seed is also given as
# +seed; before that, both seeds ran the same bench.
FOUR_STATE_SIM = $(SIM_TOOL) sim -f $(FOUR_STATE_DIR)/files.f --top $$(cat $(FOUR_STATE_DIR)/top.txt) \
  --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS)

bench-four-state:
	cd $(SIM_ROOT) && rm -rf $(FOUR_STATE_DIR) && $(PYTHON) scripts/bench_lists.py $(BENCH_DESIGN) $(FOUR_STATE_DIR)
	cd $(SIM_ROOT) && $(FOUR_STATE_SIM) --lint-only > $(FOUR_STATE_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(FOUR_STATE_DIR)/build.log; exit 1; }
	cd $(SIM_ROOT) && status=0; for seed in $(BENCH_SEEDS); do \
	  scripts/bench_runs.sh $(FOUR_STATE_DIR) seed$$seed $(FOUR_STATE_SIM) \
	    --cache $(FOUR_STATE_DIR)/cache --seed $$seed +seed=$$seed || status=1; \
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

# The collide run against a head whose port 3 lane also takes port 1's selects and valid bits, so
# that slice 3 sends the first of the two rays on one key on ports 1 and 3 at once. Bench seed
# 62305 gives ports 1 and 3 the same first ray tag, so the copy on port 3 matches that port's own
# open lookup and passes the tag check. The run must fail, and first on the check that a slice
# returns on one port a cycle.
BENCH_DOUBLE_DIR ?= build/bench_bad_double
BENCH_DOUBLE_HEAD := tests/cases/head_return_copy.sv
BENCH_DOUBLE_SEED := 62305
BENCH_DOUBLE_MESSAGE := slice [0-9]* returns on ports [0-9]* and [0-9]* in one cycle

.PHONY: bench-bad-double
bench-bad-double:
	cd $(SIM_ROOT) && rm -rf $(BENCH_DOUBLE_DIR) && $(PYTHON) scripts/bench_lists.py $(BENCH_DESIGN) $(BENCH_DOUBLE_DIR)
	cd $(SIM_ROOT) && sed -i 's|^rtl/mtc_head\.sv$$|$(BENCH_DOUBLE_HEAD)|' $(BENCH_DOUBLE_DIR)/files.f
	@cd $(SIM_ROOT) && grep -qx '$(BENCH_DOUBLE_HEAD)' $(BENCH_DOUBLE_DIR)/files.f \
	  || { echo "FAIL bench-bad-double: no head to replace in the bench's files"; exit 1; }
	@cd $(SIM_ROOT) && run=$$(grep -m 1 '^+test=collide[ ,]' $(BENCH_DOUBLE_DIR)/runs.txt) \
	  || { echo "FAIL bench-bad-double: no collide run in $(BENCH_DESIGN)"; exit 1; }; \
	if $(SIM_TOOL) sim -f $(BENCH_DOUBLE_DIR)/files.f --top $$(cat $(BENCH_DOUBLE_DIR)/top.txt) \
	    --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) --seed 1 $$run +seed=$(BENCH_DOUBLE_SEED) \
	    > $(BENCH_DOUBLE_DIR)/collide.log 2>&1; then \
	  echo "FAIL bench-bad-double: the collide run passed on the head that copies port 1 onto port 3"; exit 1; \
	fi; \
	first=$$(grep -m 1 '^ERROR' $(BENCH_DOUBLE_DIR)/collide.log); \
	echo "$$first"; \
	if ! echo "$$first" | grep -q '$(BENCH_DOUBLE_MESSAGE)'; then \
	  tail -n 5 $(BENCH_DOUBLE_DIR)/collide.log; \
	  echo "FAIL bench-bad-double: the collide run failed, but not first on one slice returning on two ports"; exit 1; \
	fi; \
	echo "bench-bad-double: the collide run fails on one slice returning on two ports, as it must"

# The tests added with the mends of the request crossbar, the register handshake and the miss
# table, each alone against the RTL before those mends (84a0ebd). Each must fail, and on its
# own rule; the bench lists them in runs with other tests.
BENCH_BEFORE_DIR ?= build/bench_before
BENCH_BEFORE_FILES := rtl/mtc_request_crossbar.sv=tests/cases/request_crossbar_port_order.sv \
  rtl/mtc_csr_regs.sv=tests/cases/csr_regs_core_reset.sv \
  rtl/mtc_slice_miss_table.sv=tests/cases/miss_table_no_bypass.sv
BENCH_BEFORE_RUNS := 'share:must be taken in bounded time' \
  'reset_access:acknowledge must come after its effect' \
  'replay_wake:expected it to allocate the freed entry' \
  'unasked_fill:got no return in [0-9]* cycles, expected exactly one'

.PHONY: bench-before
bench-before:
	cd $(SIM_ROOT) && rm -rf $(BENCH_BEFORE_DIR) && $(PYTHON) scripts/bench_lists.py $(BENCH_DESIGN) $(BENCH_BEFORE_DIR)
	@cd $(SIM_ROOT) && for pair in $(BENCH_BEFORE_FILES); do \
	  mended=$${pair%%=*}; before=$${pair#*=}; \
	  grep -qx "$$mended" $(BENCH_BEFORE_DIR)/files.f \
	    || { echo "FAIL bench-before: no $$mended to replace in the bench's files"; exit 1; }; \
	  sed -i "s|^$$mended\$$|$$before|" $(BENCH_BEFORE_DIR)/files.f; \
	done
	cd $(SIM_ROOT) && $(VERILATOR) --binary --timing --timescale 1ns/1ps -j $(TOOL_THREADS) \
	  -Wno-fatal -Wno-lint -Wno-style --top-module $$(cat $(BENCH_BEFORE_DIR)/top.txt) \
	  -Mdir $(BENCH_BEFORE_DIR)/obj -o bench -f $(BENCH_BEFORE_DIR)/files.f \
	  > $(BENCH_BEFORE_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(BENCH_BEFORE_DIR)/build.log; exit 1; }
	@cd $(SIM_ROOT) && status=0; for entry in $(BENCH_BEFORE_RUNS); do \
	  run=$${entry%%:*}; message=$${entry#*:}; log=$(BENCH_BEFORE_DIR)/$$run.log; \
	  listed=$$(grep -m 1 -E "^\+test=([a-z_]+,)*$$run[ ,]" $(BENCH_BEFORE_DIR)/runs.txt) \
	    || { echo "FAIL bench-before: no run of $$run in $(BENCH_DESIGN)"; status=1; continue; }; \
	  period=$$(echo "$$listed" | grep -o '+period_ns=[^ ]*'); \
	  if timeout 300 $(BENCH_BEFORE_DIR)/obj/bench +test=$$run $$period < /dev/null > $$log 2>&1; then \
	    echo "FAIL bench-before: $$run passed on the RTL before the mend"; status=1; \
	  elif grep -m 1 "^ERROR.*$$message" $$log; then \
	    echo "bench-before: $$run fails on the RTL before the mend, as it must"; \
	  else \
	    tail -n 3 $$log; echo "FAIL bench-before: $$run failed, but not on '$$message'"; status=1; \
	  fi; \
	done; exit $$status

# every installed tool that the build calls
.PHONY: tools-check
tools-check:
	@for tool in signoff verilator yosys openroad klayout gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done; echo "tools present"
