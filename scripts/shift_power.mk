# power and static IR drop of both levels while shifting, beside sign-off's workload
SHIFT_POWER_OUT ?= $(BUILD)/shift_power
SHIFT_POWER_SIGNOFF ?= $(BUILD)/signoff
SHIFT_POWER_PATTERNS ?= random alternating
# shift cycles after the longest chain is full, over which activity is taken
SHIFT_POWER_CYCLES ?= 1000
SHIFT_POWER_CMD ?= openroad -threads $(TOOL_THREADS) -no_splash -no_init -exit

# The SRAM estimates are for every cycle at 1.50 GHz. While shifting the
# SRAMs are clocked at 100 MHz, so they count at 0.6667 ns over 10 ns.
SHIFT_POWER_MACRO_SCALE ?= 0.06667

SHIFT_POWER_NETLISTS_slice = $(SCAN_SLICE_NETLIST)
SHIFT_POWER_NETLISTS_top = $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST)
SHIFT_POWER_DEF_slice = $(SLICE_OUT)/final.def
SHIFT_POWER_DEF_top = $(TOP_OUT)/final.def
SHIFT_POWER_LEFS_slice = $(ASAP7_LEFS)
SHIFT_POWER_LEFS_top = $(ASAP7_LEFS) $(TOP_SLICE_LEF)
SHIFT_POWER_LIBS_slice = $(ASAP7_LIBS_TT)
SHIFT_POWER_LIBS_top = $(ASAP7_LIBS_TT) $(TOP_SLICE_VIEWS)/mtc_slice_TT.lib
SHIFT_POWER_SDC_slice = $(SLICE_SHIFT_SDC)
SHIFT_POWER_SDC_top = $(TOP_SHIFT_SDC)
SHIFT_POWER_CONFIG_slice = signoff/mtc_slice.toml
SHIFT_POWER_CONFIG_top = signoff/mtc_top.toml
SHIFT_POWER_SIGNOFF_slice = $(SHIFT_POWER_SIGNOFF)/mtc_slice
SHIFT_POWER_SIGNOFF_top = $(SHIFT_POWER_SIGNOFF)/mtc_top

SHIFT_POWER_RUNS := $(foreach level,slice top,$(foreach pattern,func $(SHIFT_POWER_PATTERNS),$(level)_$(pattern)))
SHIFT_POWER_TABLE := $(SHIFT_POWER_OUT)/shift_power.txt

.PHONY: shift-power shift-power-bad

# feed points of a level: (level)
define shift_power_sources
$(SHIFT_POWER_OUT)/$(1)_sources/VDD.sources: $(SHIFT_POWER_CONFIG_$(1)) $(SHIFT_POWER_DEF_$(1)) scripts/shift_power.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/shift_power.py sources $(SHIFT_POWER_CONFIG_$(1)) $(SHIFT_POWER_DEF_$(1)) --out $$(@D)
endef

# static drop of a level from a table of instance powers: (level, run, instance table, SRAM share)
# A failed session removes its last report, so that a later make runs it again.
define shift_power_ir
$(SHIFT_POWER_OUT)/$(1)_$(2)/ir/VSS.log: $(3) $(SHIFT_POWER_OUT)/$(1)_sources/VDD.sources $(SHIFT_POWER_DEF_$(1)) \
  flow/common/static_ir.tcl
	@mkdir -p $$(@D)
	@echo "shift power: $(1) $(2), static drop"
	@IR_OUT=$$(@D) IR_DEF=$(SHIFT_POWER_DEF_$(1)) IR_LEFS="$(SHIFT_POWER_LEFS_$(1))" IR_INSTANCES=$(3) \
	  IR_SOURCES=$(SHIFT_POWER_OUT)/$(1)_sources IR_MACRO_SCALE=$(4) \
	  IR_MACRO_MW="$$$$($(PYTHON) scripts/shift_power.py macros $(SHIFT_POWER_CONFIG_$(1)))" \
	  $(SHIFT_POWER_CMD) flow/common/static_ir.tcl > $$(@D)/ir.log 2>&1 \
	  || { tail -20 $$(@D)/ir.log; rm -f $$@; exit 1; }
endef

# one shift pattern of a level: simulation, activity, power, then the static drop: (level, pattern)
define shift_power_run
$(SHIFT_POWER_OUT)/$(1)_$(2)/sim/activity.saif: SCAN_MARGIN = $(SHIFT_POWER_CYCLES)
$(SHIFT_POWER_OUT)/$(1)_$(2)/sim/activity.saif: SCAN_PATTERN = $(2)
$(SHIFT_POWER_OUT)/$(1)_$(2)/sim/activity.saif: $(SHIFT_POWER_NETLISTS_$(1)) scripts/scan_shift.py
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@echo "shift power: $(1) $(2), shift simulation"
	@{ $$(call scan_shift,$$(@D),$(SHIFT_POWER_NETLISTS_$(1)),$$(call SCAN_ACTIVITY,$$(@D))); } > $$(@D)/scan.log 2>&1 \
	  || { tail -20 $$(@D)/scan.log; exit 1; }
	@tail -1 $$(@D)/scan.log
	@test -s $$@ || { echo "shift power: the simulator wrote no activity to $$@"; exit 1; }

$(SHIFT_POWER_OUT)/$(1)_$(2)/activity.tsv: $(SHIFT_POWER_OUT)/$(1)_$(2)/sim/activity.saif scripts/shift_power.py
	$(PYTHON) scripts/shift_power.py activity $$< --scope $$$$(cat $$(<D)/top.txt)/dut --out $$@ \
	  || { rm -f $$@; exit 1; }

$(SHIFT_POWER_OUT)/$(1)_$(2)/power/instances.tsv: $(SHIFT_POWER_OUT)/$(1)_$(2)/activity.tsv $(SHIFT_POWER_DEF_$(1)) \
  $(SHIFT_POWER_SIGNOFF_$(1))/parasitics/TT.spef $(SHIFT_POWER_SDC_$(1)) flow/common/power.tcl
	@mkdir -p $$(@D)
	@echo "shift power: $(1) $(2), power"
	@POWER_OUT=$$(@D) POWER_DEF=$(SHIFT_POWER_DEF_$(1)) POWER_LEFS="$(SHIFT_POWER_LEFS_$(1))" \
	  POWER_LIBS="$(SHIFT_POWER_LIBS_$(1))" POWER_SPEF=$(SHIFT_POWER_SIGNOFF_$(1))/parasitics/TT.spef \
	  POWER_SDC=$(SHIFT_POWER_SDC_$(1)) POWER_ACTIVITY=$$< \
	  $(SHIFT_POWER_CMD) flow/common/power.tcl > $$(@D)/power.log 2>&1 \
	  || { tail -20 $$(@D)/power.log; rm -f $$@; exit 1; }

$(call shift_power_ir,$(1),$(2),$(SHIFT_POWER_OUT)/$(1)_$(2)/power/instances.tsv,$(SHIFT_POWER_MACRO_SCALE))
endef

$(foreach level,slice top,$(eval $(call shift_power_sources,$(level))))
$(foreach level,slice top,$(eval $(call shift_power_ir,$(level),func,$(SHIFT_POWER_SIGNOFF_$(level))/power/instances.tsv,1.0)))
$(foreach level,slice top,$(foreach pattern,$(SHIFT_POWER_PATTERNS),$(eval $(call shift_power_run,$(level),$(pattern)))))

# the table, removed when an item fails so that make does not take it as done
SHIFT_POWER_TABLE_CMD = $(PYTHON) scripts/shift_power.py table --patterns $(SHIFT_POWER_PATTERNS) \
  --slice-config $(SHIFT_POWER_CONFIG_slice) --top-config $(SHIFT_POWER_CONFIG_top) \
  --macro-scale $(SHIFT_POWER_MACRO_SCALE)

$(SHIFT_POWER_TABLE): $(foreach run,$(SHIFT_POWER_RUNS),$(SHIFT_POWER_OUT)/$(run)/ir/VSS.log) \
  $(SHIFT_POWER_SIGNOFF_slice)/report.json $(SHIFT_POWER_SIGNOFF_top)/report.json scripts/shift_power.py
	$(SHIFT_POWER_TABLE_CMD) --runs $(SHIFT_POWER_OUT) --signoff $(SHIFT_POWER_SIGNOFF) \
	  --slice-def $(SHIFT_POWER_DEF_slice) --top-def $(SHIFT_POWER_DEF_top) > $@ \
	  || { cat $@; rm -f $@; exit 1; }

shift-power: $(SHIFT_POWER_TABLE)
	@cat $<

# Hand-made runs, written by the case's script: the table must fail on the
# slice's shift drop over its limit and on the top's report without its drop.
SHIFT_POWER_BAD = $(SHIFT_POWER_OUT)/bad

shift-power-bad:
	@rm -rf $(SHIFT_POWER_BAD)
	@$(PYTHON) tests/cases/shift_power_bad.py $(SHIFT_POWER_BAD)
	@if $(SHIFT_POWER_TABLE_CMD) --patterns random truncated --runs $(SHIFT_POWER_BAD) \
	  --signoff $(SHIFT_POWER_BAD)/signoff --slice-def $(SHIFT_POWER_BAD)/slice.def \
	  --top-def $(SHIFT_POWER_BAD)/top.def > $(SHIFT_POWER_BAD)/table.txt; then \
	  echo "shift-power-bad: the table passed bad runs"; exit 1; fi
	@for message in '^FAIL ir mtc_slice random VSS: 1.30%.*at most 1.0%' \
	  "^SHIFT POWER FAIL: .*top_truncated/ir/VDD.log has no 'Percentage drop' line"; do \
	  grep -q "$$message" $(SHIFT_POWER_BAD)/table.txt \
	    || { echo "shift-power-bad: not caught: $$message"; cat $(SHIFT_POWER_BAD)/table.txt; exit 1; }; \
	done
	@echo "shift-power-bad: both faults caught"
