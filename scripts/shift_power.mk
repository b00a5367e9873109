# power and static IR drop of both levels' final layouts, on the testbench's
# workload and while shifting
SHIFT_POWER_OUT ?= $(BUILD)/shift_power
SHIFT_POWER_PATTERNS ?= random alternating
SHIFT_POWER_MODES = func $(SHIFT_POWER_PATTERNS)
SHIFT_POWER_CMD ?= $(GATE_CMD)
SHIFT_POWER_DESIGN ?= designs/mtc_top.json
SHIFT_POWER_SEED ?= 1

# shift cycles after the longest chain is full, over which activity is taken
SHIFT_POWER_CYCLES ?= 1000

# The SRAM estimates are for a cycle at 1.50 GHz. While shifting the SRAMs
# are clocked at 100 MHz, so they count at 0.6667 ns over 10 ns.
SHIFT_POWER_MACRO_SCALE ?= 0.06667

SHIFT_POWER_NETLISTS_slice = $(SCAN_SLICE_NETLIST)
SHIFT_POWER_NETLISTS_top = $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST)
SHIFT_POWER_DEF_slice = $(SLICE_OUT)/final.def
SHIFT_POWER_DEF_top = $(TOP_OUT)/final.def
SHIFT_POWER_LEFS_slice = $(ASAP7_LEFS)
SHIFT_POWER_LEFS_top = $(ASAP7_LEFS) $(TOP_SLICE_LEF)
SHIFT_POWER_LIBS_slice = $(ASAP7_LIBS_TT)
SHIFT_POWER_LIBS_top = $(ASAP7_LIBS_TT) $(TOP_SLICE_VIEWS)/mtc_slice_TT.lib
SHIFT_POWER_SDC_slice_func = $(SLICE_SDC)
SHIFT_POWER_SDC_slice_shift = $(SLICE_SHIFT_SDC)
SHIFT_POWER_SDC_top_func = $(TOP_SDC)
SHIFT_POWER_SDC_top_shift = $(TOP_SHIFT_SDC)
SHIFT_POWER_CONFIG_slice = signoff/mtc_slice.toml
SHIFT_POWER_CONFIG_top = signoff/mtc_top.toml
# the design under test in each run's testbench: (level, mode)
shift_power_scope = $(if $(filter slice_func,$(1)_$(2)),/gen_slice[0]/u_slice)
SHIFT_POWER_INPUTS_slice = $(SHIFT_POWER_DEF_slice) $(SHIFT_POWER_NETLISTS_slice)
SHIFT_POWER_INPUTS_top = $(SHIFT_POWER_DEF_top) $(SHIFT_POWER_NETLISTS_top) $(TOP_SLICE_LEF) \
  $(TOP_SLICE_VIEWS)/mtc_slice_TT.lib

SHIFT_POWER_RUNS := $(foreach level,slice top,$(foreach mode,$(SHIFT_POWER_MODES),$(level)_$(mode)))
SHIFT_POWER_TABLE := $(SHIFT_POWER_OUT)/shift_power.txt

# mode of a run and its clock period in ns: (mode)
shift_power_sdc_mode = $(if $(filter func,$(1)),func,shift)
shift_power_period = $(if $(filter func,$(1)),0.6667,10)

.PHONY: shift-power shift-power-bad shift-power-always

# The layouts are read, never built here. Each level's key lists its inputs
# with size and time, and is rewritten only when one of them changed, so that
# make reruns a level after a new layout and never reaches into the flow.
define shift_power_key
$(SHIFT_POWER_OUT)/$(1).key: shift-power-always
	@mkdir -p $$(@D)
	@for input in $(SHIFT_POWER_INPUTS_$(1)); do \
	  test -s $$$$input || { echo "shift power: $(1) input $$$$input is missing or empty"; exit 1; }; \
	done
	@stat -L -c '%n %s %Y' $(SHIFT_POWER_INPUTS_$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "shift power: $(1) inputs changed"; fi
endef

# feed points and parasitics of a level: (level)
define shift_power_level
$(SHIFT_POWER_OUT)/$(1)/sources/VDD.sources: $(SHIFT_POWER_OUT)/$(1).key $(SHIFT_POWER_CONFIG_$(1)) \
  scripts/shift_power.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/shift_power.py sources $(SHIFT_POWER_CONFIG_$(1)) $(SHIFT_POWER_DEF_$(1)) --out $$(@D)

$(SHIFT_POWER_OUT)/$(1)/TT.spef: $(SHIFT_POWER_OUT)/$(1).key flow/common/spef.tcl
	@mkdir -p $$(@D)
	@echo "shift power: $(1) parasitics"
	@FLOW_PLATFORM=$(ASAP7_DIR) FLOW_LEFS="$(SHIFT_POWER_LEFS_$(1))" SPEF_DEF=$(SHIFT_POWER_DEF_$(1)) SPEF_OUT=$$@ \
	  $(SHIFT_POWER_CMD) flow/common/spef.tcl > $$(@D)/spef.log 2>&1 \
	  || { tail -20 $$(@D)/spef.log; rm -f $$@; exit 1; }
endef

# activity of a shift pattern: the scan shift run, each chain full, then
# SHIFT_POWER_CYCLES more cycles: (level, pattern)
define shift_power_shift
$(SHIFT_POWER_OUT)/$(1)_$(2)/sim/activity.saif: SCAN_MARGIN = $(SHIFT_POWER_CYCLES)
$(SHIFT_POWER_OUT)/$(1)_$(2)/sim/activity.saif: SCAN_PATTERN = $(2)
$(SHIFT_POWER_OUT)/$(1)_$(2)/sim/activity.saif: $(SHIFT_POWER_OUT)/$(1).key scripts/scan_shift.py
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@echo "shift power: $(1) $(2), scan shift"
	@{ $$(call scan_shift,$$(@D),$(SHIFT_POWER_NETLISTS_$(1)),$$(call SCAN_ACTIVITY,$$(@D))); } > $$(@D)/scan.log 2>&1 \
	  || { tail -20 $$(@D)/scan.log; rm -f $$@; exit 1; }
	@tail -1 $$(@D)/scan.log
	@test -s $$@ || { echo "shift power: the simulator wrote no activity to $$@"; exit 1; }
endef

# activity of the testbench's workload run on the netlists, the kit's cells
# and wrappers taken from a scan run's file list: (level)
define shift_power_func
$(SHIFT_POWER_OUT)/$(1)_func/sim/activity.saif: $(SHIFT_POWER_OUT)/$(1).key $(SHIFT_POWER_DESIGN) \
  scripts/scan_shift.py scripts/shift_power.py tb/mtc_tb.sv
	@rm -rf $$(@D) && mkdir -p $$(@D)/cells
	@echo "shift power: $(1) func, workload"
	@{ $(SCAN_PREPARE) $(foreach netlist,$(SHIFT_POWER_NETLISTS_$(1)),--netlist $(netlist)) --out $$(@D)/cells \
	  && $(PYTHON) scripts/shift_power.py bench --design $(SHIFT_POWER_DESIGN) --shift-files $$(@D)/cells/files.f \
	    --out $$(@D) \
	  && $$(call workload_activity,$$(@D),$$@,$(SHIFT_POWER_SEED)); } > $$(@D)/prepare.log 2>&1 \
	  || { tail -20 $$(@D)/prepare.log $$(@D)/sim.log; rm -f $$@; exit 1; }
	@grep -q '^BENCH PASS' $$(@D)/sim.log || { tail -20 $$(@D)/sim.log; echo "shift power: the workload failed"; \
	  rm -f $$@; exit 1; }
	@grep '^workload:' $$(@D)/sim.log | tail -1
	@test -s $$@ || { echo "shift power: the simulator wrote no activity to $$@"; exit 1; }
endef

# activity, power and static drop of one run: (level, mode, SRAM share, slice run of the top)
# A failed session removes its output, so that a later make runs it again.
define shift_power_run
$(SHIFT_POWER_OUT)/$(1)_$(2)/activity.tsv: $(SHIFT_POWER_OUT)/$(1)_$(2)/sim/activity.saif scripts/shift_power.py
	$(PYTHON) scripts/shift_power.py activity $$< --scope "$$$$(cat $$(<D)/top.txt)/dut$(call shift_power_scope,$(1),$(2))" \
	  --period $(call shift_power_period,$(2)) --out $$@ || { rm -f $$@; exit 1; }

$(SHIFT_POWER_OUT)/$(1)_$(2)/power/instances.tsv: $(SHIFT_POWER_OUT)/$(1)_$(2)/activity.tsv \
  $(SHIFT_POWER_OUT)/$(1)/TT.spef $(SHIFT_POWER_SDC_$(1)_$(call shift_power_sdc_mode,$(2))) flow/common/power.tcl
	@mkdir -p $$(@D)
	@echo "shift power: $(1) $(2), power"
	@POWER_OUT=$$(@D) POWER_DEF=$(SHIFT_POWER_DEF_$(1)) POWER_LEFS="$(SHIFT_POWER_LEFS_$(1))" \
	  POWER_LIBS="$(SHIFT_POWER_LIBS_$(1))" POWER_SPEF=$(SHIFT_POWER_OUT)/$(1)/TT.spef \
	  POWER_SDC=$(SHIFT_POWER_SDC_$(1)_$(call shift_power_sdc_mode,$(2))) POWER_ACTIVITY=$$< \
	  $(SHIFT_POWER_CMD) flow/common/power.tcl > $$(@D)/power.log 2>&1 \
	  || { tail -20 $$(@D)/power.log; rm -f $$@; exit 1; }

$(SHIFT_POWER_OUT)/$(1)_$(2)/ir/VSS.log: $(SHIFT_POWER_OUT)/$(1)_$(2)/power/instances.tsv \
  $(SHIFT_POWER_OUT)/$(1)/sources/VDD.sources flow/common/static_ir.tcl $(if $(4),$(4)/power/instances.tsv)
	@mkdir -p $$(@D)
	@echo "shift power: $(1) $(2), static drop"
	@macros="$$$$($(PYTHON) scripts/shift_power.py macros $(SHIFT_POWER_CONFIG_$(1)) --scale $(3))" \
	  || { echo "$$$$macros"; exit 1; }; \
	blocks="$(if $(4),$$$$($(PYTHON) scripts/shift_power.py block $(4) --config $(SHIFT_POWER_CONFIG_slice) \
	  --def $(SHIFT_POWER_DEF_slice) --scale $(3)))" || { echo "$$$$blocks"; exit 1; }; \
	IR_OUT=$$(@D) IR_DEF=$(SHIFT_POWER_DEF_$(1)) IR_LEFS="$(SHIFT_POWER_LEFS_$(1))" IR_INSTANCES=$$< \
	  IR_MACRO_MW="$$$$macros" IR_BLOCK_MW="$$$$blocks" \
	  IR_SOURCES=$(SHIFT_POWER_OUT)/$(1)/sources \
	  $(SHIFT_POWER_CMD) flow/common/static_ir.tcl > $$(@D)/ir.log 2>&1 \
	  || { tail -20 $$(@D)/ir.log; rm -f $$@; exit 1; }
endef

$(foreach level,slice top,$(eval $(call shift_power_key,$(level))))
$(foreach level,slice top,$(eval $(call shift_power_level,$(level))))
$(foreach level,slice top,$(eval $(call shift_power_func,$(level))))
$(foreach level,slice top,$(foreach pattern,$(SHIFT_POWER_PATTERNS),$(eval $(call shift_power_shift,$(level),$(pattern)))))
$(foreach mode,$(SHIFT_POWER_MODES),$(eval $(call shift_power_run,slice,$(mode),$(if $(filter func,$(mode)),1.0,$(SHIFT_POWER_MACRO_SCALE)))))
$(foreach mode,$(SHIFT_POWER_MODES),$(eval $(call shift_power_run,top,$(mode),$(if $(filter func,$(mode)),1.0,$(SHIFT_POWER_MACRO_SCALE)),$(SHIFT_POWER_OUT)/slice_$(mode))))

# The top's drop takes about 8 GB a session, so its sessions run one at a time.
shift_power_top_ir = $(foreach mode,$(SHIFT_POWER_MODES),$(SHIFT_POWER_OUT)/top_$(mode)/ir/VSS.log)
$(foreach index,$(wordlist 2,$(words $(shift_power_top_ir)),$(shell seq 1 $(words $(shift_power_top_ir)))),\
  $(eval $(word $(index),$(shift_power_top_ir)): | $(word $(shell expr $(index) - 1),$(shift_power_top_ir))))

# the table, removed when an item fails so that make does not take it as done
SHIFT_POWER_TABLE_CMD = $(PYTHON) scripts/shift_power.py table --modes $(SHIFT_POWER_MODES) \
  --slice-config $(SHIFT_POWER_CONFIG_slice) --top-config $(SHIFT_POWER_CONFIG_top) \
  --macro-scale $(SHIFT_POWER_MACRO_SCALE)

$(SHIFT_POWER_TABLE): $(foreach run,$(SHIFT_POWER_RUNS),$(SHIFT_POWER_OUT)/$(run)/ir/VSS.log) scripts/shift_power.py
	$(SHIFT_POWER_TABLE_CMD) --runs $(SHIFT_POWER_OUT) --slice-def $(SHIFT_POWER_DEF_slice) \
	  --top-def $(SHIFT_POWER_DEF_top) > $@ || { cat $@; rm -f $@; exit 1; }

shift-power: $(SHIFT_POWER_TABLE)
	@cat $<

# Hand-made runs, written by the case's script: the table must fail on the
# slice's shift drop over its limit and on the top's report without its drop,
# and the activity on a SAIF net without its toggle count.
SHIFT_POWER_BAD = $(SHIFT_POWER_OUT)/bad

shift-power-bad:
	@rm -rf $(SHIFT_POWER_BAD)
	@$(PYTHON) tests/cases/shift_power_bad.py $(SHIFT_POWER_BAD)
	@if $(PYTHON) scripts/shift_power.py table --modes func random truncated \
	  --slice-config $(SHIFT_POWER_CONFIG_slice) --top-config $(SHIFT_POWER_CONFIG_top) \
	  --macro-scale $(SHIFT_POWER_MACRO_SCALE) --runs $(SHIFT_POWER_BAD) --slice-def $(SHIFT_POWER_BAD)/slice.def \
	  --top-def $(SHIFT_POWER_BAD)/top.def > $(SHIFT_POWER_BAD)/table.txt; then \
	  echo "shift-power-bad: the table passed bad runs"; exit 1; fi
	@for message in '^FAIL ir mtc_slice random VSS: 1.30%.*at most 1.0%' \
	  "^SHIFT POWER FAIL: .*top_truncated/ir/VDD.log has no 'Percentage drop' line"; do \
	  grep -q "$$message" $(SHIFT_POWER_BAD)/table.txt \
	    || { echo "shift-power-bad: not caught: $$message"; cat $(SHIFT_POWER_BAD)/table.txt; exit 1; }; \
	done
	@if $(PYTHON) scripts/shift_power.py activity $(SHIFT_POWER_BAD)/cut.saif --scope scan_shift_tb/dut --period 10 \
	  --out $(SHIFT_POWER_BAD)/cut.tsv > $(SHIFT_POWER_BAD)/cut.txt; then \
	  echo "shift-power-bad: the activity passed a cut SAIF file"; exit 1; fi
	@grep -q '^SHIFT POWER FAIL: .*cut.saif:10: unread line in the nets of scan_shift_tb/dut' $(SHIFT_POWER_BAD)/cut.txt \
	  || { echo "shift-power-bad: not caught: the cut SAIF net"; cat $(SHIFT_POWER_BAD)/cut.txt; exit 1; }
	@echo "shift-power-bad: all three faults caught"
