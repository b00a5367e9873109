# Herse-MTC build: RTL checks, models, both levels' flows and sign-off

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build
PYTHON ?= python3
THREADS ?= 4

.PHONY: all help ci ci-function ci-flow ci-early ci-checks signoff

all: help

help:
	@echo "make bench            run the testbench in the simulator"
	@echo "make model            run the Murphi models and the performance model"
	@echo "make slice-place      synthesize, floorplan and place mtc_slice"
	@echo "make top-place        synthesize, floorplan and place mtc_top"
	@echo "make flat-timing      flat timing of the top with its slices, four sessions"
	@echo "make handoff          hand-off views of both levels in build/handoff"
	@echo "make slice-budgets    the slice's port and clock budgets in doc/slice_budgets.rst"
	@echo "make doc-pins         pin map of the top's layout in build/ for the integration notes"
	@echo "make shift-power      power and static IR drop of both levels while shifting"
	@echo "make ci               what CI runs"
	@echo "make signoff          rebuild every level and run the whole sign-off"

-include tools/tools.mk
-include tools/sim.mk
-include model/model.mk
-include flow/mtc_slice/slice.mk
-include flow/mtc_top/top.mk
-include scripts/targets.mk
-include tools/scan_sim.mk
-include tools/flat.mk
-include scripts/gate.mk
-include flow/handoff.mk
-include scripts/doc.mk
-include scripts/shift_power.mk

# what CI runs, on a clean checkout
SIGNOFF_OUT := $(BUILD)/signoff
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

ci: ci-function ci-flow ci-equiv ci-early ci-checks

# both levels' function checks side by side, then the four-slice throughput and the bench's bad cases
ci-function:
	mkdir -p $(BUILD)
	signoff run signoff/mtc_top.toml --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(SIGNOFF_OUT)/ci_top_function \
	  > $(BUILD)/ci_top_function.log 2>&1 & top=$$!; \
	signoff run signoff/mtc_slice.toml --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(SIGNOFF_OUT)/ci_slice_function \
	  > $(BUILD)/ci_slice_function.log 2>&1; slice=$$?; \
	wait $$top; top=$$?; \
	tail -25 $(BUILD)/ci_top_function.log; tail -25 $(BUILD)/ci_slice_function.log; \
	test $$top = 0 && test $$slice = 0
	scripts/four_slice.sh
	$(MAKE) bench-bad bench-bad-double bench-before

# both levels to GDS
# Each level runs alone, on the thread count that its recorded runs used, so
# that CI repeats them exactly.
FLOW_THREADS ?= 8

ci-flow:
	$(MAKE) slice-gds TOOL_THREADS=$(FLOW_THREADS)
	$(MAKE) top-gds TOOL_THREADS=$(FLOW_THREADS)

ci-equiv: ci-flow
	$(MAKE) slice-equiv
	$(MAKE) top-equiv

ci-early: ci-flow
	signoff run signoff/mtc_slice.toml --early $(SLICE_OUT)/placed.def --out $(SIGNOFF_OUT)/ci_slice_early
	signoff run signoff/mtc_top.toml --early $(TOP_OUT)/placed.def --out $(SIGNOFF_OUT)/ci_top_early

ci-checks: ci-flow
	$(MAKE) slice-check slice-check-bad top-check top-check-bad slice-scripts slice-scripts-bad top-scripts-bad \
	  flat-table-bad gate-bad handoff-bad doc-pins-bad
	$(MAKE) slice-gate
	$(MAKE) top-gate
	$(MAKE) scan-shift-slice scan-shift-top scan-shift-bad shift-power-bad

# every level from a clean checkout to GDS, then the whole sign-off and the project's scripts
signoff:
	$(MAKE) slice-gds TOOL_THREADS=$(FLOW_THREADS)
	$(MAKE) top-gds TOOL_THREADS=$(FLOW_THREADS)
	$(MAKE) slice-scripts top-check
	signoff run signoff/mtc_slice.toml -j 8 --out $(SIGNOFF_OUT)/mtc_slice
	signoff run signoff/mtc_top.toml -j 4 --out $(SIGNOFF_OUT)/mtc_top
	$(MAKE) top-scripts flat-timing scan-shift shift-power
