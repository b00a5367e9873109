SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

TOOL_THREADS ?= 4
PYTHON ?= python3
SIM_TOOL ?= poppy

SCAN_SLICE_NETLIST ?= $(SLICE_OUT)/$(SLICE_FINAL_STAGE).v
SCAN_TOP_NETLIST ?= $(TOP_OUT)/$(TOP_FINAL_STAGE).v
SCAN_DIR ?= build/scan_shift
SCAN_KIT ?= $(ASAP7_DIR)/verilog/stdcell
SCAN_MACRO_MODELS ?= $(sort $(wildcard $(SCAN_ROOT)/tb/models/*.sv))
SCAN_MARGIN ?= 128
SCAN_PATTERN ?= random
SCAN_TIMEOUT ?= 1800

# four-state, zero delay, from X
SCAN_SIM = $(SIM_TOOL) sim -nospecify --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS)

SCAN_PREPARE = $(PYTHON) scripts/scan_shift.py prepare --kit $(SCAN_KIT) --macro-models $(SCAN_MACRO_MODELS) \
  --margin $(SCAN_MARGIN) --pattern $(SCAN_PATTERN)

# trace, simulate and check one level: (folder, netlists, more simulator options)
scan_shift = $(SCAN_PREPARE) $(foreach netlist,$(2),--netlist $(netlist)) --out $(1) \
  && { timeout $(SCAN_TIMEOUT) $(SCAN_SIM) -f $(1)/files.f --top $$(cat $(1)/top.txt) $(3) > $(1)/sim.log 2>&1; \
  $(PYTHON) scripts/scan_shift.py check --out $(1) --status $$?; }

# simulator options that write the activity of the design under test as SAIF,
# from the cycle after every chain is full to the end: (folder)
SCAN_ACTIVITY = --activity $(1)/activity.saif --activity-scope $$(cat $(1)/top.txt).dut \
  --activity-from $$(cat $(1)/steady.txt)

# one testbench run on netlists that writes the activity of its design under
# test as SAIF over the whole run: (folder with files.f, top.txt and run.txt,
# SAIF file, seed)
workload_activity = timeout $(SCAN_TIMEOUT) $(SCAN_SIM) -f $(1)/files.f --top $$(cat $(1)/top.txt) --seed $(3) \
  $$(cat $(1)/run.txt) --activity $(2) --activity-scope $$(cat $(1)/top.txt).dut > $(1)/sim.log 2>&1

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-bad

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice:
	cd $(SCAN_ROOT) && $(call scan_shift,$(SCAN_DIR)/slice,$(SCAN_SLICE_NETLIST))

# the slices' chains run through the slice netlist
scan-shift-top:
	cd $(SCAN_ROOT) && $(call scan_shift,$(SCAN_DIR)/top,$(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST))

# A fault in a copy of the slice netlist passes only when the check fails
# with the fault's own message, so a check that stops early for another reason
# fails here: (fault, instance, copy, grep arguments for the message)
SCAN_BAD = $(SCAN_DIR)/bad

define scan_fault
	cd $(SCAN_ROOT) && $(PYTHON) tests/cases/scan_break.py $(1) '$(2)' $(SCAN_SLICE_NETLIST) $(SCAN_BAD)/$(3).v
	cd $(SCAN_ROOT) && { $(call scan_shift,$(SCAN_BAD)/$(3),$(SCAN_BAD)/$(3).v); } > $(SCAN_BAD)/$(3).log 2>&1; \
	  status=$$?; grep $(4) $(SCAN_BAD)/$(3).log && test $$status = 1 \
	  || { echo "scan-shift-bad: $(1) on $(2) was not caught"; tail -n 20 $(SCAN_BAD)/$(3).log; exit 1; }
endef

scan-shift-bad:
	cd $(SCAN_ROOT) && rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)
	$(call scan_fault,si-loop,u_fill.g_entry[1].line[0],si_loop,-F 'on no chain: a piece of 1 from u_fill.g_entry[1].line[0]')
	$(call scan_fault,attribute,u_fill.g_entry[0].u_gate.u_icg,attribute,-E 'attribute\.v:[0-9]+: unread construct')
	$(call scan_fault,se-low,u_fill.g_entry[1].line[0],se_low,-E '^chain +[0-9]+ .* wrong.*: FAIL$$')
	$(call scan_fault,gate-low,u_fill.g_entry[0].u_gate.u_icg,gate_low,-E '^chain +[0-9]+ .* unknown.*: FAIL$$')
	@echo "scan-shift-bad: all four faults caught"
