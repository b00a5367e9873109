include $(dir $(lastword $(MAKEFILE_LIST)))../common/asap7.mk

SLICE_DIR := flow/mtc_slice
SLICE_OUT := build/mtc_slice
SLICE_RTL ?= rtl/mtc_slice.sv
SLICE_SOURCES = rtl/mtc_pkg.sv rtl/mtc_clock_gate.sv rtl/mtc_sync2.sv rtl/mtc_sram_tag.sv \
  rtl/mtc_sram_data.sv $(filter-out $(SLICE_RTL),$(wildcard rtl/mtc_slice_*.sv)) $(SLICE_RTL)
SLICE_SDC := constraints/mtc_slice_func.sdc
SLICE_SHIFT_SDC := constraints/mtc_slice_shift.sdc
SLICE_VIEWS_SDC := constraints/mtc_slice_func_views.sdc
SLICE_NETLIST := $(SLICE_OUT)/synth/mtc_slice.v

# outline at 62% utilization, a little under twice as tall as wide, so that
# eight of them around the spine give a block about twice as tall as wide
SLICE_WIDTH ?= 128
SLICE_HEIGHT ?= 220
SLICE_PLACE_DENSITY ?= 0.55

# final layout for sign-off: the ECO round on the routed database, which
# clocks input registers that lack setup slack later
SLICE_FINAL_STAGE ?= eco

# abstract and timing views from placed, cts or the final stage
# Views of the placed slice have no clock tree, so their clock pin carries
# every flop (2.7 pF) and the top's trunk cannot drive it. The top is built
# from the final stage's views.
SLICE_VIEW_STAGE ?= $(SLICE_FINAL_STAGE)
SLICE_VIEW_KEY = $(patsubst placed,place,$(patsubst routed,route,$(SLICE_VIEW_STAGE)))

SLICE_SETTINGS = SLICE_WIDTH=$(SLICE_WIDTH) SLICE_HEIGHT=$(SLICE_HEIGHT) \
  SLICE_PLACE_DENSITY=$(SLICE_PLACE_DENSITY)
SLICE_ENV = FLOW_OUT=$(SLICE_OUT) FLOW_PLATFORM=$(ASAP7_DIR) FLOW_SDC=$(SLICE_SDC) FLOW_HOOKS=$(PNR_HOOKS) \
  FLOW_LEFS="$(ASAP7_LEFS)" FLOW_LIBS_SS="$(ASAP7_LIBS_SS)" FLOW_LIBS_TT="$(ASAP7_LIBS_TT)" \
  FLOW_LIBS_FF="$(ASAP7_LIBS_FF)" FLOW_DONT_USE="$(ASAP7_DONT_USE)" \
  FLOW_TAP_CELL=TAPCELL_ASAP7_75t_R FLOW_FILL_CELLS="$(ASAP7_FILL_CELLS)" SLICE_NETLIST=$(SLICE_NETLIST) $(SLICE_SETTINGS)
SLICE_COMMON = flow/common/flow.tcl flow/common/scan.tcl $(SLICE_DIR)/setup.tcl $(PNR_HOOKS)

# stage keys
# A key holds a digest of a stage's inputs and of the key of the stage before
# it, and is rewritten only when that digest changes, so a stage reruns only
# when its inputs changed.
define slice_key
$(SLICE_OUT)/keys/$(1).key: slice-always $(if $(2),$(SLICE_OUT)/keys/$(2).key)
	@mkdir -p $$(@D)
	@{ sha256sum $(if $(2),$(SLICE_OUT)/keys/$(2).key) $(3); echo '$(4)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call slice_key,synth,,$(SLICE_SOURCES) $(SLICE_SDC) $(TOOLS_DIR)/synth.tcl flow/common/asap7.mk,\
  $(SYNTH_EFFORT) $(ASAP7_LIBS_SS) $(ASAP7_DONT_USE)))
$(eval $(call slice_key,floorplan,synth,$(SLICE_COMMON) \
  $(SLICE_DIR)/floorplan.tcl $(SLICE_DIR)/pdn.tcl $(SLICE_DIR)/scan_swap.tcl,$(SLICE_SETTINGS)))
$(eval $(call slice_key,place,floorplan,$(SLICE_COMMON) \
  $(SLICE_DIR)/place.tcl $(SLICE_DIR)/pins.tcl $(SLICE_DIR)/scan.tcl,$(SLICE_SETTINGS)))
$(eval $(call slice_key,views,$(SLICE_VIEW_KEY),$(SLICE_COMMON) \
  $(SLICE_DIR)/views.tcl $(SLICE_VIEWS_SDC) $(SLICE_SDC),$(SLICE_VIEW_STAGE)))
$(eval $(call slice_key,cts,place,$(SLICE_COMMON) $(SLICE_DIR)/cts.tcl,))
$(eval $(call slice_key,route,cts,$(SLICE_COMMON) $(SLICE_DIR)/route.tcl,))
$(eval $(call slice_key,eco,route,$(SLICE_COMMON) $(SLICE_DIR)/eco.tcl,))

.PHONY: slice-always slice-synth slice-floorplan slice-place slice-picture slice-final-picture slice-views \
  slice-check slice-check-bad slice-cts slice-route slice-eco slice-gds slice-all

# synthesis
$(SLICE_NETLIST): $(SLICE_OUT)/keys/synth.key
	@mkdir -p $(SLICE_OUT)/synth
	@echo "slice: $@"; SYNTH_TOP=mtc_slice SYNTH_OUT=$(SLICE_OUT)/synth SYNTH_SDC=$(SLICE_SDC) \
	  SYNTH_FILES="$(SLICE_SOURCES)" SYNTH_LIBS="$(ASAP7_LIBS_SS)" SYNTH_LEFS="$(ASAP7_LEFS)" \
	  SYNTH_DONT_USE="$(ASAP7_DONT_USE)" $(SYNTH_CMD) > $(SLICE_OUT)/synth/synth.log 2>&1 \
	  || { tail -40 $(SLICE_OUT)/synth/synth.log; exit 1; }
	@cat $(SLICE_OUT)/synth/cell_counts.txt

slice-synth: $(SLICE_NETLIST)

# layout stages
$(SLICE_OUT)/floorplan.odb: $(SLICE_OUT)/keys/floorplan.key $(SLICE_NETLIST)
	@echo "slice: $@"; $(SLICE_ENV) $(PNR_CMD) -log $(SLICE_OUT)/floorplan.log $(SLICE_DIR)/floorplan.tcl

$(SLICE_OUT)/placed.odb: $(SLICE_OUT)/keys/place.key $(SLICE_OUT)/floorplan.odb
	@echo "slice: $@"; $(SLICE_ENV) $(PNR_CMD) -log $(SLICE_OUT)/place.log $(SLICE_DIR)/place.tcl

$(SLICE_OUT)/views/mtc_slice.lef: $(SLICE_OUT)/keys/views.key $(SLICE_OUT)/$(SLICE_VIEW_STAGE).odb
	@echo "slice: $@"; for corner in SS TT FF; do \
	  $(SLICE_ENV) SLICE_VIEWS_SDC=$(SLICE_VIEWS_SDC) VIEW_CORNER=$$corner VIEW_STAGE=$(SLICE_VIEW_STAGE) \
	    $(PNR_CMD) -log $(SLICE_OUT)/views_$$corner.log $(SLICE_DIR)/views.tcl || exit 1; \
	done

$(SLICE_OUT)/cts.odb: $(SLICE_OUT)/keys/cts.key $(SLICE_OUT)/placed.odb
	@echo "slice: $@"; $(SLICE_ENV) $(PNR_CMD) -log $(SLICE_OUT)/cts.log $(SLICE_DIR)/cts.tcl

$(SLICE_OUT)/routed.odb: $(SLICE_OUT)/keys/route.key $(SLICE_OUT)/cts.odb
	@echo "slice: $@"; $(SLICE_ENV) $(PNR_CMD) -log $(SLICE_OUT)/route.log $(SLICE_DIR)/route.tcl

$(SLICE_OUT)/routed.spef: $(SLICE_OUT)/routed.odb flow/common/spef.tcl
	@echo "slice: $@"; $(SLICE_ENV) SPEF_DEF=$(SLICE_OUT)/routed.def SPEF_OUT=$@ \
	  $(GATE_CMD) -log $(SLICE_OUT)/spef.log flow/common/spef.tcl > /dev/null

$(SLICE_OUT)/eco.odb: $(SLICE_OUT)/keys/eco.key $(SLICE_OUT)/routed.odb $(SLICE_OUT)/routed.spef
	@echo "slice: $@"; $(SLICE_ENV) $(PNR_CMD) -log $(SLICE_OUT)/eco.log $(SLICE_DIR)/eco.tcl

$(SLICE_OUT)/final.def: $(SLICE_OUT)/$(SLICE_FINAL_STAGE).odb
	cp $(SLICE_OUT)/$(SLICE_FINAL_STAGE).def $@

# stream out, with the open layout viewer
$(SLICE_OUT)/final.gds: $(SLICE_OUT)/final.def flow/common/gds.py
	@echo "slice: $@"; LAYOUT_TECH=$(ASAP7_DIR)/KLayout/asap7.lyt LAYOUT_LEFS="$(ASAP7_LEFS)" \
	  LAYOUT_GDS="$(ASAP7_GDS)" LAYOUT_DEF=$(SLICE_OUT)/final.def LAYOUT_GDS_OUT=$@ \
	  klayout -zz -r flow/common/gds.py > $(SLICE_OUT)/gds.log 2>&1 || { tail -20 $(SLICE_OUT)/gds.log; exit 1; }

slice-floorplan: $(SLICE_OUT)/floorplan.odb
slice-place: $(SLICE_OUT)/placed.odb slice-picture
slice-views: $(SLICE_OUT)/views/mtc_slice.lef
slice-cts: $(SLICE_OUT)/cts.odb
slice-route: $(SLICE_OUT)/routed.odb
slice-gds: $(SLICE_OUT)/final.gds
slice-eco: $(SLICE_OUT)/eco.odb

# picture of the placed layout
$(SLICE_OUT)/placed.png: $(SLICE_OUT)/placed.odb
	@echo "slice: $@"; LAYOUT_LEFS="$(ASAP7_LEFS)" LAYOUT_DEF=$(SLICE_OUT)/placed.def LAYOUT_IMAGE=$@ \
	  $(VIEW_CMD) flow/common/picture.tcl

slice-picture: $(SLICE_OUT)/placed.png

# picture of the final layout
$(SLICE_OUT)/final.png: $(SLICE_OUT)/final.def
	@echo "slice: $@"; LAYOUT_LEFS="$(ASAP7_LEFS)" LAYOUT_DEF=$(SLICE_OUT)/final.def LAYOUT_IMAGE=$@ \
	  $(VIEW_CMD) flow/common/picture.tcl

slice-final-picture: $(SLICE_OUT)/final.png

# floorplan and scan rules on the placed layout
SLICE_CHECK = python3 scripts/check_floorplan.py --settings $(SLICE_DIR)/setup.tcl \
  $(foreach lef,$(ASAP7_LEFS),--lef $(lef)) --pins 'left:*' \
  --orient 'fakeram_256x128:R0,MY' --orient 'fakeram7_64x28:MY'

slice-check: $(SLICE_OUT)/placed.odb
	$(SLICE_CHECK) $(SLICE_OUT)/placed.def

# a hand-made layout that breaks the rules, which the check must reject
SLICE_BAD_RULES := utilization halos 'orientation fakeram_256x128' 'pin edges' 'pins on left edge' \
  'routing layers' 'scan chain 0' 'no plain flops'

slice-check-bad:
	@mkdir -p $(SLICE_OUT)
	@if $(SLICE_CHECK) tests/cases/slice_bad_floorplan.def > $(SLICE_OUT)/check_bad.txt; then \
	  echo "check passed a bad floorplan"; exit 1; fi
	@for rule in $(SLICE_BAD_RULES); do \
	  grep -q "^FAIL $$rule:" $(SLICE_OUT)/check_bad.txt || { echo "rule not caught: $$rule"; exit 1; }; \
	done
	@echo "bad floorplan rejected on every rule"

slice-all: slice-place slice-views slice-check

# targets that sign-off does not measure, on the final layout
# The slice's share of the 650 ps insertion limit is what the plan leaves
# after its 340 ps from the clock port to the slice pin.
SLICE_MAX_LATENCY ?= 310
SLICE_TARGETS = python3 scripts/check_targets.py $(foreach lef,$(ASAP7_LEFS),--lef $(lef)) \
  --utilization 62 --tolerance 2 --max-hold-share 7 --max-slvt 35 --max-latency $(SLICE_MAX_LATENCY) --max-skew 60
SLICE_BAD_TARGETS := utilization 'hold buffers' 'slvt share' 'clock latency SS' 'clock skew SS' 'clock skew FF'

.PHONY: slice-scripts slice-scripts-bad

slice-scripts: $(SLICE_OUT)/final.def
	$(SLICE_TARGETS) --clock-sinks $(SLICE_OUT)/reports/$(SLICE_FINAL_STAGE)_clock_sinks.tsv $(SLICE_OUT)/final.def \
	  | tee $(SLICE_OUT)/reports/targets.txt; exit $${PIPESTATUS[0]}

slice-scripts-bad:
	@mkdir -p $(SLICE_OUT)
	@if $(SLICE_TARGETS) --clock-sinks tests/cases/slice_bad_clock_sinks.tsv tests/cases/slice_bad_targets.def \
	  > $(SLICE_OUT)/targets_bad.txt; then echo "targets passed a bad layout"; exit 1; fi
	@for rule in $(SLICE_BAD_TARGETS); do \
	  grep -q "^FAIL $$rule:" $(SLICE_OUT)/targets_bad.txt || { echo "rule not caught: $$rule"; exit 1; }; \
	done
	@echo "bad layout rejected on every target"

# equivalence of the final netlist with the rtl
-include $(TOOLS_DIR)/slice_equiv.mk
