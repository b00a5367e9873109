TOP_DIR := flow/mtc_top
TOP_OUT ?= build/mtc_top
TOP_RTL ?= rtl/mtc_top.sv
TOP_SOURCES = rtl/mtc_pkg.sv \
  $(filter-out rtl/mtc_pkg.sv rtl/mtc_slice%.sv rtl/mtc_sram_%.sv $(TOP_RTL),$(wildcard rtl/*.sv)) $(TOP_RTL)
TOP_SDC := constraints/mtc_top_func.sdc
TOP_SHIFT_SDC := constraints/mtc_top_shift.sdc
TOP_NETLIST := $(TOP_OUT)/synth/mtc_top.v

# the slice as a hardened block, by its abstract and slow-corner view
TOP_SLICE_VIEWS ?= $(SLICE_OUT)/views
TOP_SLICE_LEF ?= $(TOP_SLICE_VIEWS)/mtc_slice.lef
TOP_SLICE_LIB ?= $(TOP_SLICE_VIEWS)/mtc_slice_SS.lib
TOP_SLICE_LIB_FF ?= $(TOP_SLICE_VIEWS)/mtc_slice_FF.lib
TOP_SLICE_GDS ?= $(SLICE_OUT)/final.gds

# outline: from the slice abstract unless given
TOP_WIDTH ?=
TOP_HEIGHT ?=
TOP_SPINE_WIDTH ?= 210
TOP_HEAD_HEIGHT ?= 40
TOP_FOOT_HEIGHT ?= 25
TOP_MID_HEIGHT ?= 90
TOP_FOOT_REACH ?= 30
TOP_PIN_OVERHANG ?= 15
TOP_PLACE_DENSITY ?= 0.45
TOP_REGISTER_PADDING ?= 2
TOP_REPAIR_PERIODS ?= 950 800
TOP_TRUNK_STEP ?= 90
TOP_ROUTE_ADJUST ?= 0
# rounds of detailed routing, after which what is left is listed
TOP_ROUTE_ITERATIONS ?= 8
# the layout that is streamed and signed off: routed, or eco, which swaps Vt,
# resizes and buffers, routes incrementally and repairs on extracted wires
TOP_FINAL_STAGE ?= eco
TOP_ECO_SLVT_SHARE ?= 33.0
TOP_ECO_SWAP_SLACKS ?= 150 100 70 50
TOP_ECO_KEEP_SLACK ?= 30
# useful skew at the clock roots in the ECO stage: 0 leaves it out
TOP_ECO_USEFUL_SKEW ?= 0

TOP_SETTINGS = TOP_WIDTH=$(TOP_WIDTH) TOP_HEIGHT=$(TOP_HEIGHT) TOP_SPINE_WIDTH=$(TOP_SPINE_WIDTH) \
  TOP_HEAD_HEIGHT=$(TOP_HEAD_HEIGHT) TOP_FOOT_HEIGHT=$(TOP_FOOT_HEIGHT) \
  TOP_MID_HEIGHT=$(TOP_MID_HEIGHT) TOP_FOOT_REACH=$(TOP_FOOT_REACH) TOP_PIN_OVERHANG=$(TOP_PIN_OVERHANG) \
  TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) TOP_REGISTER_PADDING=$(TOP_REGISTER_PADDING) \
  TOP_REPAIR_PERIODS="$(TOP_REPAIR_PERIODS)"
TOP_CTS_SETTINGS = TOP_TRUNK_STEP=$(TOP_TRUNK_STEP)
TOP_ROUTE_SETTINGS = TOP_ROUTE_ADJUST=$(TOP_ROUTE_ADJUST) TOP_ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS)
TOP_ECO_SETTINGS = TOP_ECO_SLVT_SHARE=$(TOP_ECO_SLVT_SHARE) TOP_ECO_SWAP_SLACKS="$(TOP_ECO_SWAP_SLACKS)" \
  TOP_ECO_KEEP_SLACK=$(TOP_ECO_KEEP_SLACK) TOP_ECO_USEFUL_SKEW=$(TOP_ECO_USEFUL_SKEW) \
  TOP_ECO_HOOKS=$(PNR_ECO_HOOKS)
TOP_ENV = FLOW_OUT=$(TOP_OUT) FLOW_PLATFORM=$(ASAP7_DIR) FLOW_SDC=$(TOP_SDC) \
  FLOW_LEFS="$(ASAP7_LEFS) $(TOP_SLICE_LEF)" FLOW_LIBS_SS="$(ASAP7_LIBS_SS) $(TOP_SLICE_LIB)" \
  FLOW_DONT_USE="$(ASAP7_DONT_USE)" FLOW_TAP_CELL=TAPCELL_ASAP7_75t_R \
  FLOW_LIBS_FF="$(ASAP7_LIBS_FF) $(TOP_SLICE_LIB_FF)" FLOW_HOOKS=$(PNR_HOOKS) \
  FLOW_FILL_CELLS="$(ASAP7_FILL_CELLS)" TOP_NETLIST=$(TOP_NETLIST) $(TOP_SETTINGS) \
  $(TOP_CTS_SETTINGS) $(TOP_ROUTE_SETTINGS) $(TOP_ECO_SETTINGS)
TOP_COMMON := flow/common/flow.tcl flow/common/scan.tcl $(TOP_DIR)/setup.tcl

# stage keys
# A key holds a digest of a stage's inputs and of the key before it, and is
# rewritten only when that digest changes, so a stage reruns only when its
# inputs changed. The slice's views are made before the first key is taken,
# since a key taken without them changes once they exist.
define top_key
$(TOP_OUT)/keys/$(1).key: top-always $(filter %.key %.lef,$(2))
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "top $(1): inputs changed"; fi
endef

$(eval $(call top_key,synth,$(TOP_SOURCES) $(TOP_SDC) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) \
  $(TOOLS_DIR)/synth.tcl flow/common/asap7.mk,$(SYNTH_EFFORT) $(ASAP7_LIBS_SS) $(ASAP7_DONT_USE)))
$(eval $(call top_key,floorplan,$(TOP_OUT)/keys/synth.key $(TOP_COMMON) $(TOP_DIR)/floorplan.tcl \
  $(TOP_DIR)/pins.tcl $(TOP_DIR)/pdn.tcl $(TOP_DIR)/scan_swap.tcl,$(TOP_SETTINGS)))
$(eval $(call top_key,place,$(TOP_OUT)/keys/floorplan.key $(TOP_COMMON) $(PNR_HOOKS) $(TOP_DIR)/place.tcl \
  $(TOP_DIR)/scan.tcl,$(TOP_SETTINGS)))
$(eval $(call top_key,congestion,$(TOP_OUT)/keys/place.key $(TOP_COMMON) $(PNR_HOOKS) $(TOP_DIR)/congestion.tcl,))
$(eval $(call top_key,cts,$(TOP_OUT)/keys/place.key $(TOP_COMMON) $(PNR_HOOKS) $(TOP_DIR)/cts.tcl \
  $(TOP_DIR)/trunk.tcl $(TOP_DIR)/clock_report.tcl $(TOP_SLICE_LIB_FF),$(TOP_CTS_SETTINGS)))
$(eval $(call top_key,global_route,$(TOP_OUT)/keys/cts.key $(TOP_COMMON) $(PNR_HOOKS) \
  $(TOP_DIR)/global_route.tcl $(TOP_DIR)/clock_report.tcl,$(TOP_ROUTE_SETTINGS)))
$(eval $(call top_key,route,$(TOP_OUT)/keys/global_route.key $(TOP_COMMON) $(PNR_HOOKS) \
  $(TOP_DIR)/route.tcl $(TOP_DIR)/clock_report.tcl,$(TOP_ROUTE_SETTINGS)))
$(eval $(call top_key,eco,$(TOP_OUT)/keys/route.key $(TOP_COMMON) $(PNR_HOOKS) $(PNR_ECO_HOOKS) \
  $(TOP_DIR)/eco.tcl $(TOP_DIR)/clock_report.tcl,$(TOP_ECO_SETTINGS)))

.PHONY: top-always top-synth top-floorplan top-place top-picture top-congestion top-cts \
  top-global-route top-route top-eco top-gds top-routed-picture top-congestion-map top-paths top-all

# synthesis, each slice a hardened block
$(TOP_NETLIST): $(TOP_OUT)/keys/synth.key $(TOP_SLICE_LEF) $(TOP_SLICE_LIB)
	@mkdir -p $(TOP_OUT)/synth
	SYNTH_TOP=mtc_top SYNTH_OUT=$(TOP_OUT)/synth SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_FILES="$(TOP_SOURCES)" SYNTH_LIBS="$(ASAP7_LIBS_SS) $(TOP_SLICE_LIB)" \
	  SYNTH_LEFS="$(ASAP7_LEFS) $(TOP_SLICE_LEF)" SYNTH_DONT_USE="$(ASAP7_DONT_USE)" \
	  $(SYNTH_CMD) > $(TOP_OUT)/synth/synth.log 2>&1 \
	  || { tail -40 $(TOP_OUT)/synth/synth.log; exit 1; }
	@cat $(TOP_OUT)/synth/cell_counts.txt

top-synth: $(TOP_NETLIST)

# layout stages
$(TOP_OUT)/floorplan.odb: $(TOP_OUT)/keys/floorplan.key $(TOP_NETLIST)
	@echo "top: $@"; $(TOP_ENV) $(PNR_CMD) -log $(TOP_OUT)/floorplan.log $(TOP_DIR)/floorplan.tcl

$(TOP_OUT)/placed.odb: $(TOP_OUT)/keys/place.key $(TOP_OUT)/floorplan.odb
	@echo "top: $@"; $(TOP_ENV) $(PNR_CMD) -log $(TOP_OUT)/place.log $(TOP_DIR)/place.tcl

$(TOP_OUT)/congestion_markers.rpt: $(TOP_OUT)/keys/congestion.key $(TOP_OUT)/placed.odb
	@echo "top: $@"; $(TOP_ENV) $(PNR_CMD) -log $(TOP_OUT)/congestion.log $(TOP_DIR)/congestion.tcl

$(TOP_OUT)/cts.odb: $(TOP_OUT)/keys/cts.key $(TOP_OUT)/placed.odb
	@echo "top: $@"; $(TOP_ENV) $(PNR_CMD) -log $(TOP_OUT)/cts.log $(TOP_DIR)/cts.tcl

$(TOP_OUT)/global_route.odb: $(TOP_OUT)/keys/global_route.key $(TOP_OUT)/cts.odb
	@echo "top: $@"; $(TOP_ENV) $(PNR_CMD) -log $(TOP_OUT)/global_route.log $(TOP_DIR)/global_route.tcl

$(TOP_OUT)/routed.odb: $(TOP_OUT)/keys/route.key $(TOP_OUT)/global_route.odb
	@echo "top: $@"; $(TOP_ENV) $(PNR_CMD) -log $(TOP_OUT)/route.log $(TOP_DIR)/route.tcl

$(TOP_OUT)/routed.spef: $(TOP_OUT)/routed.odb flow/common/spef.tcl
	@echo "top: $@"; $(TOP_ENV) SPEF_DEF=$(TOP_OUT)/routed.def SPEF_OUT=$@ \
	  $(GATE_CMD) -log $(TOP_OUT)/spef.log flow/common/spef.tcl > /dev/null

$(TOP_OUT)/eco.odb: $(TOP_OUT)/keys/eco.key $(TOP_OUT)/routed.odb $(TOP_OUT)/routed.spef
	@echo "top: $@"; $(TOP_ENV) $(PNR_CMD) -log $(TOP_OUT)/eco.log $(TOP_DIR)/eco.tcl

$(TOP_OUT)/routed.v: $(TOP_OUT)/routed.odb ;
$(TOP_OUT)/eco.v: $(TOP_OUT)/eco.odb ;
$(TOP_OUT)/cts.v: $(TOP_OUT)/cts.odb ;

# stream out, slice layout merged in
# The layout viewer looks for relative LEF paths beside the DEF, so the
# slice's views are given in full.
$(TOP_OUT)/final.def: $(TOP_OUT)/$(TOP_FINAL_STAGE).odb
	cp $(TOP_OUT)/$(TOP_FINAL_STAGE).def $@

$(TOP_OUT)/final.gds: $(TOP_OUT)/final.def $(TOP_SLICE_GDS) flow/common/gds.py
	@echo "top: $@"; LAYOUT_TECH=$(ASAP7_DIR)/KLayout/asap7.lyt LAYOUT_LEFS="$(ASAP7_LEFS) $(abspath $(TOP_SLICE_LEF))" \
	  LAYOUT_GDS="$(ASAP7_GDS) $(abspath $(TOP_SLICE_GDS))" LAYOUT_DEF=$(TOP_OUT)/final.def LAYOUT_GDS_OUT=$@ \
	  klayout -zz -r flow/common/gds.py > $(TOP_OUT)/gds.log 2>&1 || { tail -20 $(TOP_OUT)/gds.log; exit 1; }

top-floorplan: $(TOP_OUT)/floorplan.odb
top-place: $(TOP_OUT)/placed.odb top-picture
top-congestion: $(TOP_OUT)/congestion_markers.rpt
top-cts: $(TOP_OUT)/cts.odb
top-global-route: $(TOP_OUT)/global_route.odb top-congestion-map
top-route: $(TOP_OUT)/routed.odb top-routed-picture
top-eco: $(TOP_OUT)/eco.odb
top-gds: $(TOP_OUT)/final.gds

# picture of the placed layout
$(TOP_OUT)/placed.png: $(TOP_OUT)/placed.odb
	LAYOUT_LEFS="$(ASAP7_LEFS) $(TOP_SLICE_LEF)" LAYOUT_DEF=$(TOP_OUT)/placed.def LAYOUT_IMAGE=$@ \
	  $(VIEW_CMD) flow/common/picture.tcl

top-picture: $(TOP_OUT)/placed.png

# routed layout and the global-route congestion map
$(TOP_OUT)/routed.png: $(TOP_OUT)/routed.odb
	LAYOUT_LEFS="$(ASAP7_LEFS) $(TOP_SLICE_LEF)" LAYOUT_DEF=$(TOP_OUT)/routed.def LAYOUT_IMAGE=$@ \
	  $(VIEW_CMD) flow/common/picture.tcl

$(TOP_OUT)/congestion.png: $(TOP_OUT)/global_route.odb flow/common/congestion_map.py
	$(PYTHON) flow/common/congestion_map.py --def $(TOP_OUT)/global_route.def \
	  --report $(TOP_OUT)/reports/congestion.rpt --lef $(TOP_SLICE_LEF) --out $@

top-routed-picture: $(TOP_OUT)/routed.png
top-congestion-map: $(TOP_OUT)/congestion.png

# lane, grant, fill and miss paths of one stage (placed, global_route or routed)
TOP_PATH_STAGE ?= routed

top-paths: $(TOP_OUT)/$(TOP_PATH_STAGE).odb
	$(TOP_ENV) TOP_PATH_STAGE=$(TOP_PATH_STAGE) $(PNR_CMD) -log $(TOP_OUT)/paths_$(TOP_PATH_STAGE).log \
	  $(TOP_DIR)/paths.tcl

top-all: top-place top-route top-gds

# equivalence of the last netlist, in the tool folder
-include $(TOOLS_DIR)/top_equiv.mk

# floorplan and scan rules on the placed top
# The outline is about twice as tall as wide, and no plain channel beside a
# slice (to the die's side edge, between pairs, to the spine's rows past the
# halo) is wider than 10 um, as the specification's floorplan gives them.
TOP_CHECK_RULES = --settings $(TOP_DIR)/setup.tcl --chain-first 64 \
  --orient-by-side 'mtc_slice:MY:R0' --pins 'top:req_*,rsp_*,bvh_out_*' \
  --pins 'bottom:miss_*,fill_*,bvh_in_*,csr_*,scan_*,clk_csr,rst_*' --pins 'left:clk_core' \
  --ratio 1.8:2.2 --channels 'mtc_slice:10' \
  --halo-allow 'PHY_EDGE_clock_port_row_*' --halo-allow clk_trunk_port
TOP_CHECK = python3 scripts/check_floorplan.py $(foreach lef,$(ASAP7_LEFS) $(TOP_SLICE_LEF),--lef $(lef)) \
  $(TOP_CHECK_RULES)

.PHONY: top-check top-check-bad
top-check: $(TOP_OUT)/placed.odb
	$(TOP_CHECK) $(TOP_OUT)/placed.def

# a hand-made top of the old 548 x 795 um outline with wide channels, and a
# slice abstract of its own, which the check must reject
TOP_BAD_RULES := 'outline ratio' 'channel to die edge mtc_slice' 'channel between pairs mtc_slice' \
  'channel to spine mtc_slice'

top-check-bad:
	@mkdir -p $(TOP_OUT)
	@if python3 scripts/check_floorplan.py --lef $(ASAP7_TECH_LEF) --lef tests/cases/top_bad_outline.lef \
	  $(TOP_CHECK_RULES) tests/cases/top_bad_outline.def > $(TOP_OUT)/check_bad.txt; then \
	  echo "check passed a bad floorplan"; exit 1; fi
	@for rule in $(TOP_BAD_RULES); do \
	  grep -q "^FAIL $$rule:" $(TOP_OUT)/check_bad.txt || { echo "rule not caught: $$rule"; exit 1; }; \
	done
	@echo "bad top floorplan rejected on the outline and every channel"
