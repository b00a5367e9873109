# targets of the assembled block that sign-off does not measure
# The slice's DEF is counted once for each of its instances in the top, and
# the IR sum takes both levels' sign-off IR folders.
TOP_TARGETS_DEF ?= $(TOP_OUT)/$(TOP_FINAL_STAGE).def
TOP_TARGETS_SLICE_DEF ?= $(SLICE_OUT)/$(SLICE_FINAL_STAGE).def
TOP_TARGETS_SLICE_IR ?= $(SIGNOFF_OUT)/mtc_slice/ir
TOP_TARGETS_TOP_IR ?= $(SIGNOFF_OUT)/mtc_top/ir
TOP_TARGETS_OUT ?= $(TOP_OUT)/targets

TOP_TARGETS = python3 scripts/check_targets.py $(foreach lef,$(ASAP7_LEFS),--lef $(lef)) \
  --max-hold-share 7 --max-slvt 35 --max-ir-sum 3 --rails VDD VSS
TOP_BAD_TARGETS := 'hold buffers top:.*under 7' 'hold buffers block:.*under 7' 'slvt share top:.*at most 35' \
  'slvt share block:.*at most 35' 'ir sum VDD:.*at most 3' 'ir sum VSS: no IR report of the top' \
  'four-slice throughput:.*below' 'four-slice latency:.*over'

.PHONY: top-scripts top-scripts-bad flat-table-bad

$(TOP_OUT)/$(TOP_FINAL_STAGE).def: $(TOP_OUT)/$(TOP_FINAL_STAGE).odb ;
$(SLICE_OUT)/$(SLICE_FINAL_STAGE).def: $(SLICE_OUT)/$(SLICE_FINAL_STAGE).odb ;

top-scripts: $(TOP_TARGETS_DEF) $(TOP_TARGETS_SLICE_DEF)
	@mkdir -p $(TOP_TARGETS_OUT)
	$(TOP_TARGETS) --slice-def $(TOP_TARGETS_SLICE_DEF) --slice-ir $(TOP_TARGETS_SLICE_IR) \
	  --top-ir $(TOP_TARGETS_TOP_IR) $(TOP_TARGETS_DEF) | tee $(TOP_TARGETS_OUT)/targets.txt; exit $${PIPESTATUS[0]}

# hand-made layouts, IR reports and bench logs that break every rule
top-scripts-bad:
	@mkdir -p $(TOP_TARGETS_OUT)
	@if $(TOP_TARGETS) --slice-def tests/cases/top_bad_slice.def --slice-ir tests/cases/top_bad_ir/slice \
	  --top-ir tests/cases/top_bad_ir/top tests/cases/top_bad_targets.def > $(TOP_TARGETS_OUT)/targets_bad.txt; then \
	  echo "targets passed a bad top"; exit 1; fi
	@if FOUR_SLICE_LOGS=tests/cases/four_slice_slow scripts/four_slice.sh >> $(TOP_TARGETS_OUT)/targets_bad.txt; then \
	  echo "four-slice throughput passed a slow run"; exit 1; fi
	@for rule in $(TOP_BAD_TARGETS); do \
	  grep -q "^FAIL $$rule" $(TOP_TARGETS_OUT)/targets_bad.txt || { echo "rule not caught: $$rule"; exit 1; }; \
	done
	@echo "bad top rejected on every target"

# the flat timing table's clock limits, on a session that misses all three
flat-table-bad:
	@mkdir -p $(TOP_TARGETS_OUT)
	@if python3 scripts/flat_table.py tests/cases/flat_bad func_SS > $(TOP_TARGETS_OUT)/flat_bad.txt; then \
	  echo "flat table passed a bad clock"; exit 1; fi
	@for rule in 'clock insertion func_SS' 'clock skew block func_SS' 'clock skew slice func_SS'; do \
	  grep -q "^FAIL $$rule" $(TOP_TARGETS_OUT)/flat_bad.txt || { echo "rule not caught: $$rule"; exit 1; }; \
	done
	@echo "bad clock rejected on every limit"
