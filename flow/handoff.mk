# hand-off views of both levels for chip integration, from each level's final
# stage
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_SLICE = $(HANDOFF_OUT)/mtc_slice
HANDOFF_TOP = $(HANDOFF_OUT)/mtc_top
HANDOFF_WORK = $(HANDOFF_OUT)/work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SLICE_COUNT := 8

# the slice's views as the top's sessions read them
HANDOFF_SLICE_LEF ?= $(HANDOFF_SLICE)/mtc_slice.lef
HANDOFF_SLICE_LIB_SS ?= $(HANDOFF_SLICE)/mtc_slice_SS.lib
HANDOFF_SLICE_LIB_TT ?= $(HANDOFF_SLICE)/mtc_slice_TT.lib
HANDOFF_SLICE_LIB_FF ?= $(HANDOFF_SLICE)/mtc_slice_FF.lib

# The kit has no layout of the fakeram SRAMs, so both levels' GDS hold them as
# empty cells of their name, into which the memories' own layout is merged.
HANDOFF_BLACK_BOXES := fakeram_256x128 fakeram7_64x28
HANDOFF_SLICE_SRAMS := fakeram_256x128=6 fakeram7_64x28=4

HANDOFF_CLOCKS_mtc_slice := clk_core
HANDOFF_CLOCKS_mtc_top := clk_core,clk_csr
HANDOFF_SDC_mtc_slice_func = $(SLICE_SDC)
HANDOFF_SDC_mtc_slice_shift = $(SLICE_SHIFT_SDC)
HANDOFF_SDC_mtc_top_func = $(TOP_SDC)
HANDOFF_SDC_mtc_top_shift = $(TOP_SHIFT_SDC)
HANDOFF_TOP_VIEWS_SDC := constraints/mtc_top_func_views.sdc

HANDOFF_COMMIT = $(shell git rev-parse --short HEAD 2>/dev/null)$(if $(shell git status --porcelain \
  --untracked-files=no 2>/dev/null), with local changes)

# one tool run (command, log, outputs)
# It fails, and removes the outputs, when the tool exits with an error, and
# also when the tool reported an error and went on.
handoff_errors := '^(\[ERROR|Error)'
handoff_run = $(1) > $(2) 2>&1 || { tail -20 $(2); rm -f $(3); exit 1; }; \
  if grep -q -E $(handoff_errors) $(2); then grep -E $(handoff_errors) $(2) | head -5; \
    echo "$(2): the tool reported an error"; rm -f $(3); exit 1; fi
handoff_clean_log = if grep -q -E $(handoff_errors) $(1); then grep -E $(handoff_errors) $(1) | head -5; \
  echo "$(1): the tool reported an error"; exit 1; fi

.PHONY: handoff handoff-stages handoff-bad slice-budgets

# The views, parasitics and flat timing that the hand-off reuses must be of
# the final stages. The list of views is written only at the end of a run
# that passes, so it is removed first.
handoff-stages:
	@rm -f $(HANDOFF_OUT)/MANIFEST.tsv
	@test "$(SLICE_VIEW_STAGE)" = "$(SLICE_FINAL_STAGE)" \
	  || { echo "handoff: slice views of stage $(SLICE_VIEW_STAGE), not $(SLICE_FINAL_STAGE)"; exit 1; }
	@test "$(FLAT_SLICE_DB)" = "$(SLICE_OUT)/$(SLICE_FINAL_STAGE).odb" \
	  || { echo "handoff: slice parasitics from $(FLAT_SLICE_DB), not the final stage"; exit 1; }
	@test "$(FLAT_TOP_DB)" = "$(TOP_OUT)/$(TOP_FINAL_STAGE).odb" \
	  || { echo "handoff: top parasitics from $(FLAT_TOP_DB), not the final stage"; exit 1; }

# slice: abstract and timing views of the flow, one corner a run
HANDOFF_SLICE_VIEWS = $(HANDOFF_SLICE)/mtc_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/mtc_slice_$(corner).lib)

HANDOFF_SLICE_SOURCES = $(SLICE_OUT)/views/mtc_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_OUT)/views/mtc_slice_$(corner).lib)

$(HANDOFF_SLICE_VIEWS) &: $(SLICE_OUT)/views/mtc_slice.lef | handoff-stages
	@mkdir -p $(HANDOFF_SLICE)
	@rm -f $(HANDOFF_SLICE_VIEWS)
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_clean_log,$(SLICE_OUT)/views_$(corner).log);)
	@for view in $(HANDOFF_SLICE_SOURCES); do \
	  test -s $$view || { echo "handoff: slice view $$view is missing or empty"; exit 1; }; \
	done
	cp $(HANDOFF_SLICE_SOURCES) $(HANDOFF_SLICE)/

# slice: netlist and parasitics of the flat timing's extraction
$(HANDOFF_SLICE)/mtc_slice.spef $(HANDOFF_SLICE)/mtc_slice.v &: $(FLAT_PARASITICS)/mtc_slice.spef | handoff-stages
	@mkdir -p $(HANDOFF_SLICE)
	@rm -f $(HANDOFF_SLICE)/mtc_slice.spef $(HANDOFF_SLICE)/mtc_slice.v
	@$(call handoff_clean_log,$(FLAT_PARASITICS)/mtc_slice.log)
	cp $(FLAT_PARASITICS)/mtc_slice.spef $(FLAT_PARASITICS)/mtc_slice.v $(HANDOFF_SLICE)/

# slice: layout
$(HANDOFF_SLICE)/mtc_slice.gds: $(SLICE_OUT)/final.gds $(HANDOFF_SLICE)/mtc_slice.lef scripts/check_gds.py | handoff-stages
	@mkdir -p $(HANDOFF_WORK)
	$(PYTHON) scripts/check_gds.py $(SLICE_OUT)/final.gds --top mtc_slice --lef $(HANDOFF_SLICE)/mtc_slice.lef \
	  $(foreach sram,$(HANDOFF_SLICE_SRAMS),--cell $(sram)) $(foreach cell,$(HANDOFF_BLACK_BOXES),--black-box $(cell)) \
	  > $(HANDOFF_WORK)/mtc_slice_gds.txt || { cat $(HANDOFF_WORK)/mtc_slice_gds.txt; exit 1; }
	cp $(SLICE_OUT)/final.gds $@

# constraints of one level and mode (level, mode, layout, parasitics,
# environment, slice views)
# The flow gate's timer writes them, so that the reference pin of every port
# budget is chosen as sign-off chooses it, here at the slow corner.
define handoff_sdc
$(HANDOFF_OUT)/$(1)/$(1)_$(2).sdc: $(3) $(4) $(HANDOFF_SDC_$(1)_$(2)) flow/common/handoff_sdc.tcl \
  flow/common/liberty.tcl $(6) | handoff-stages
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: $$@"; $(call handoff_run,$(5) HANDOFF_DEF=$(3) HANDOFF_SPEF=$(4) \
	  HANDOFF_MODE_SDC=$(HANDOFF_SDC_$(1)_$(2)) HANDOFF_SDC_OUT=$$@ HANDOFF_WORK=$(HANDOFF_WORK) \
	  HANDOFF_CLOCKS="$(subst $(comma), ,$(HANDOFF_CLOCKS_$(1)))" $(GATE_CMD) flow/common/handoff_sdc.tcl,$(HANDOFF_WORK)/$(1)_$(2)_sdc.log,$$@)
endef
comma := ,

HANDOFF_SLICE_DEF = $(SLICE_OUT)/$(SLICE_FINAL_STAGE).def
HANDOFF_TOP_DEF = $(TOP_OUT)/$(TOP_FINAL_STAGE).def
HANDOFF_TOP_SDC_ENV = $(TOP_ENV) FLOW_LEFS="$(ASAP7_LEFS) $(HANDOFF_SLICE_LEF)" \
  FLOW_LIBS_SS="$(ASAP7_LIBS_SS) $(HANDOFF_SLICE_LIB_SS)"

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,mtc_slice,$(mode),$(HANDOFF_SLICE_DEF),$(HANDOFF_SLICE)/mtc_slice.spef,$$(SLICE_ENV))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,mtc_top,$(mode),$(HANDOFF_TOP_DEF),$(HANDOFF_TOP)/mtc_top.spef,$$(HANDOFF_TOP_SDC_ENV),$(HANDOFF_SLICE_LEF) $(HANDOFF_SLICE_LIB_SS))))

# top: parasitics of the flat timing's extraction, and the hierarchical
# netlist with the slice's, which the flat timing has linked and annotated
$(HANDOFF_TOP)/mtc_top.spef: $(FLAT_PARASITICS)/mtc_top.spef | handoff-stages
	@mkdir -p $(@D)
	@$(call handoff_clean_log,$(FLAT_PARASITICS)/mtc_top.log)
	cp $< $@

$(HANDOFF_TOP)/mtc_top.v: $(FLAT_OUT)/func_SS/instances.csv | handoff-stages
	@mkdir -p $(@D)
	@$(call handoff_clean_log,$(FLAT_OUT)/func_SS/flat.log)
	cat $(FLAT_PARASITICS)/mtc_slice.v $(FLAT_PARASITICS)/mtc_top.v > $@

# the top's parasitics and the slice's, once for each instance
$(HANDOFF_TOP)/mtc_top_parasitics.tcl: $(FLAT_OUT)/func_SS/instances.csv | handoff-stages
	@mkdir -p $(@D)
	@{ echo 'set here [file dirname [info script]]'; \
	  echo 'read_spef [file join $$here mtc_top.spef]'; \
	  awk -F, 'NR > 1 && $$1 != "spine" { printf "read_spef -path {%s} [file join $$here .. mtc_slice mtc_slice.spef]\n", $$1 }' $<; \
	} > $@
	@test $$(grep -c -- '-path' $@) = $(HANDOFF_SLICE_COUNT) \
	  || { echo "handoff: $@ names $$(grep -c -- '-path' $@) slice instances"; rm -f $@; exit 1; }

# top: abstract and timing views, one corner a run, each in a session that
# reads the slice's views of that corner
define handoff_top_view
$(call handoff_run,$(TOP_ENV) FLOW_LEFS="$(ASAP7_LEFS)" FLOW_LIBS_$(1)="$(ASAP7_LIBS_$(1))" VIEW_CORNER=$(1) \
  VIEW_OUT=$(strip $(2)) VIEW_SLICE_LEF=$(strip $(3)) VIEW_SLICE_LIB=$(strip $(4)) \
  VIEW_SLICE_COUNT=$(HANDOFF_SLICE_COUNT) VIEW_DEF=$(HANDOFF_TOP_DEF) VIEW_SPEF=$(HANDOFF_TOP)/mtc_top.spef \
  VIEW_SDC=$(HANDOFF_TOP_VIEWS_SDC) $(PNR_CMD) $(TOP_DIR)/views.tcl,$(5),$(6))
endef

define handoff_top_views
$(HANDOFF_TOP)/mtc_top_$(1).lib $(if $(filter SS,$(1)),$(HANDOFF_TOP)/mtc_top.lef) &: \
  $(HANDOFF_TOP_DEF) $(HANDOFF_TOP)/mtc_top.spef $(HANDOFF_SLICE_LEF) $(HANDOFF_SLICE_LIB_$(1)) \
  $(TOP_DIR)/views.tcl $(HANDOFF_TOP_VIEWS_SDC) $(TOP_SDC) | handoff-stages
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: top views $(1)"; $$(call handoff_top_view,$(1),$(HANDOFF_TOP),$(HANDOFF_SLICE_LEF),\
	  $(HANDOFF_SLICE_LIB_$(1)),$(HANDOFF_WORK)/mtc_top_views_$(1).log,\
	  $(HANDOFF_TOP)/mtc_top_$(1).lib $(if $(filter SS,$(1)),$(HANDOFF_TOP)/mtc_top.lef))
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_views,$(corner))))

# top: layout, checked against the slice's layout and the top's abstract
$(HANDOFF_TOP)/mtc_top.gds: $(TOP_OUT)/final.gds $(SLICE_OUT)/final.gds $(HANDOFF_TOP)/mtc_top.lef scripts/check_gds.py \
  | handoff-stages
	@mkdir -p $(HANDOFF_WORK)
	$(PYTHON) scripts/check_gds.py $(TOP_OUT)/final.gds --top mtc_top --lef $(HANDOFF_TOP)/mtc_top.lef \
	  --cell mtc_slice=$(HANDOFF_SLICE_COUNT) --same mtc_slice=$(SLICE_OUT)/final.gds \
	  $(foreach sram,$(HANDOFF_SLICE_SRAMS),--cell $(firstword $(subst =, ,$(sram)))=$$(($(lastword $(subst =, ,$(sram))) * $(HANDOFF_SLICE_COUNT)))) \
	  $(foreach cell,$(HANDOFF_BLACK_BOXES),--black-box $(cell)) \
	  > $(HANDOFF_WORK)/mtc_top_gds.txt || { cat $(HANDOFF_WORK)/mtc_top_gds.txt; exit 1; }
	cp $(TOP_OUT)/final.gds $@

HANDOFF_FILES = $(HANDOFF_SLICE_VIEWS) $(HANDOFF_SLICE)/mtc_slice.v $(HANDOFF_SLICE)/mtc_slice.spef \
  $(HANDOFF_SLICE)/mtc_slice.gds $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SLICE)/mtc_slice_$(mode).sdc) \
  $(HANDOFF_TOP)/mtc_top.gds $(HANDOFF_TOP)/mtc_top.v $(HANDOFF_TOP)/mtc_top.spef $(HANDOFF_TOP)/mtc_top_parasitics.tcl \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/mtc_top_$(mode).sdc) $(HANDOFF_TOP)/mtc_top.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/mtc_top_$(corner).lib)

# every view read back as its format, and the list of them
HANDOFF_CHECK = $(PYTHON) scripts/check_handoff.py $(1) \
  --lef mtc_slice/mtc_slice.lef M6 --lef mtc_top/mtc_top.lef M9 \
  $(foreach corner,$(HANDOFF_CORNERS),--lib mtc_slice/mtc_slice_$(corner).lib mtc_slice --lib mtc_top/mtc_top_$(corner).lib mtc_top) \
  --verilog mtc_slice/mtc_slice.v mtc_slice --verilog mtc_top/mtc_top.v mtc_slice,mtc_top \
  --spef mtc_slice/mtc_slice.spef mtc_slice --spef mtc_top/mtc_top.spef mtc_top \
  --parasitics mtc_top/mtc_top_parasitics.tcl $$(($(HANDOFF_SLICE_COUNT) + 1)) \
  $(foreach mode,$(HANDOFF_MODES),--sdc mtc_slice/mtc_slice_$(mode).sdc $(HANDOFF_CLOCKS_mtc_slice) \
    --sdc mtc_top/mtc_top_$(mode).sdc $(HANDOFF_CLOCKS_mtc_top)) \
  --gds mtc_slice/mtc_slice.gds --gds mtc_top/mtc_top.gds

handoff: $(HANDOFF_FILES) scripts/check_handoff.py
	@mkdir -p $(HANDOFF_WORK)
	@$(call HANDOFF_CHECK,$(HANDOFF_OUT)) --manifest $(HANDOFF_OUT)/MANIFEST.tsv --fact "commit $(HANDOFF_COMMIT)" \
	  --fact "slice stage $(SLICE_FINAL_STAGE)" --fact "top stage $(TOP_FINAL_STAGE)" \
	  | tee $(HANDOFF_WORK)/check.txt; exit $${PIPESTATUS[0]}

# port and clock budgets of the slice for doc/, from its final layout
SLICE_BUDGET_TABLE = $(HANDOFF_WORK)/slice_budgets.tsv
SLICE_BUDGET_UNTIMED := scan_en scan_in scan_out
SLICE_BUDGET_LIMITS = --insertion-limit $(SLICE_MAX_LATENCY) --skew-limit 60

$(SLICE_BUDGET_TABLE): $(SLICE_OUT)/$(SLICE_FINAL_STAGE).def $(SLICE_SDC) flow/mtc_slice/budgets.tcl flow/common/liberty.tcl
	@mkdir -p $(@D)
	@echo "handoff: $@"; $(call handoff_run,$(SLICE_ENV) BUDGET_DEF=$(SLICE_OUT)/$(SLICE_FINAL_STAGE).def \
	  BUDGET_SDC=$(SLICE_SDC) BUDGET_TABLE=$@ BUDGET_WORK=$(HANDOFF_WORK)/budgets $(GATE_CMD) flow/mtc_slice/budgets.tcl,\
	  $(HANDOFF_WORK)/slice_budgets.log,$@)

slice-budgets: $(SLICE_BUDGET_TABLE) scripts/slice_budgets.py
	$(PYTHON) scripts/slice_budgets.py $< --out doc/slice_budgets.rst --commit "$(HANDOFF_COMMIT)" \
	  --stage $(SLICE_FINAL_STAGE) --exclude $(SLICE_BUDGET_UNTIMED) $(SLICE_BUDGET_LIMITS)

# hand-made slice views, a layout, a log and measurements, which must each
# fail: the views read as their formats and by the top's session, the layout
# against the slice's, the log for a reported error and the measurements
# for a missing end and an untimed port group
HANDOFF_BAD = $(BUILD)/handoff_bad
HANDOFF_BAD_VIEWS := tests/cases/handoff_bad_views
HANDOFF_BAD_GDS_RULES := 'top cell' outline 'placements fakeram7_64x28' 'layout mtc_slice' 'empty cells'

handoff_bad_view = ( $(call handoff_top_view,$(1),$(HANDOFF_BAD)/mtc_top,$(2),$(3),$(HANDOFF_BAD)/views_$(4).log,) ) \
  > /dev/null 2>&1 && { echo "top views passed a bad slice view ($(4))"; exit 1; }; \
  grep -q "^top views: $(5)" $(HANDOFF_BAD)/views_$(4).log || { echo "bad slice view not caught: $(4)"; exit 1; };

handoff-bad:
	@rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)/mtc_slice $(HANDOFF_BAD)/mtc_top
	@cp $(HANDOFF_BAD_VIEWS)/* $(HANDOFF_BAD)/mtc_slice/
	@if $(PYTHON) scripts/check_handoff.py $(HANDOFF_BAD) --lef mtc_slice/mtc_slice.lef M6 \
	  $(foreach corner,$(HANDOFF_CORNERS),--lib mtc_slice/mtc_slice_$(corner).lib mtc_slice) \
	  > $(HANDOFF_BAD)/check.txt; then echo "hand-off check passed bad views"; exit 1; fi
	@for view in mtc_slice.lef $(foreach corner,$(HANDOFF_CORNERS),mtc_slice_$(corner).lib); do \
	  grep -q "^FAIL mtc_slice/$$view:" $(HANDOFF_BAD)/check.txt || { echo "bad view not caught: $$view"; exit 1; }; \
	done
	@$(call handoff_bad_view,SS,$(SLICE_OUT)/views/mtc_slice.lef,$(HANDOFF_BAD_VIEWS)/mtc_slice_SS.lib,cut_lib,slice view .* does not load)
	@$(call handoff_bad_view,TT,$(SLICE_OUT)/views/mtc_slice.lef,$(HANDOFF_BAD_VIEWS)/mtc_slice_TT.lib,empty_lib,missing slice view)
	@$(call handoff_bad_view,FF,$(SLICE_OUT)/views/mtc_slice.lef,$(HANDOFF_BAD_VIEWS)/mtc_slice_FF.lib,no_lib,missing slice view)
	@$(call handoff_bad_view,SS,$(HANDOFF_BAD_VIEWS)/mtc_slice.lef,$(SLICE_OUT)/views/mtc_slice_SS.lib,pins,slice pins differ)
	@$(PYTHON) tests/cases/handoff_bad_gds.py $(HANDOFF_BAD)/gds
	@if $(PYTHON) scripts/check_gds.py $(HANDOFF_BAD)/gds/top.gds --top mtc_top --lef $(HANDOFF_BAD_VIEWS)/mtc_slice.lef \
	  --cell mtc_slice=$(HANDOFF_SLICE_COUNT) --same mtc_slice=$(HANDOFF_BAD)/gds/slice.gds \
	  $(foreach sram,$(HANDOFF_SLICE_SRAMS),--cell $(firstword $(subst =, ,$(sram)))=$$(($(lastword $(subst =, ,$(sram))) * $(HANDOFF_SLICE_COUNT)))) \
	  $(foreach cell,$(HANDOFF_BLACK_BOXES),--black-box $(cell)) > $(HANDOFF_BAD)/gds.txt; then \
	  echo "gds check passed a bad layout"; exit 1; fi
	@for rule in $(HANDOFF_BAD_GDS_RULES); do \
	  grep -q "^FAIL $$rule:" $(HANDOFF_BAD)/gds.txt || { echo "gds rule not caught: $$rule"; exit 1; }; \
	done
	@touch $(HANDOFF_BAD)/error.out
	@( $(call handoff_run,cat tests/cases/handoff_error.log,$(HANDOFF_BAD)/error.log,$(HANDOFF_BAD)/error.out) ) \
	  > $(HANDOFF_BAD)/error.txt && { echo "a reported error passed"; exit 1; }; \
	  grep -q "the tool reported an error" $(HANDOFF_BAD)/error.txt && test ! -e $(HANDOFF_BAD)/error.out \
	  || { echo "reported error not caught"; exit 1; }
	@for table in cut untimed; do \
	  if $(PYTHON) scripts/slice_budgets.py tests/cases/slice_budgets_$$table.tsv --out $(HANDOFF_BAD)/budgets.rst \
	    --commit test --stage $(SLICE_FINAL_STAGE) --exclude $(SLICE_BUDGET_UNTIMED) $(SLICE_BUDGET_LIMITS) \
	    > $(HANDOFF_BAD)/budgets_$$table.txt; then \
	    echo "budgets passed a bad measurement ($$table)"; exit 1; fi; \
	done
	@grep -q "no end line" $(HANDOFF_BAD)/budgets_cut.txt && grep -q "lkp_valid has no timed path" $(HANDOFF_BAD)/budgets_untimed.txt \
	  || { echo "bad measurement not caught"; exit 1; }
	@echo "bad views, layout, log and measurements rejected"
