TOP_DIR := flow/mtc_top
TOP_OUT := build/mtc_top
TOP_RTL ?= rtl/mtc_top.sv
TOP_SOURCES = rtl/mtc_pkg.sv \
  $(filter-out rtl/mtc_pkg.sv rtl/mtc_slice%.sv rtl/mtc_sram_%.sv $(TOP_RTL),$(wildcard rtl/*.sv)) $(TOP_RTL)
TOP_SDC := constraints/mtc_top_func.sdc
TOP_SHIFT_SDC := constraints/mtc_top_shift.sdc
TOP_NETLIST := $(TOP_OUT)/synth/mtc_top.v

# the slice as a hardened block, by its abstract and slow-corner view
TOP_SLICE_LEF ?= $(SLICE_OUT)/views/mtc_slice.lef
TOP_SLICE_LIB ?= $(SLICE_OUT)/views/mtc_slice_SS.lib

# outline: from the slice abstract unless given
TOP_WIDTH ?=
TOP_HEIGHT ?=
TOP_SPINE_WIDTH ?= 130
TOP_HEAD_HEIGHT ?= 40
TOP_FOOT_HEIGHT ?= 25
TOP_MID_HEIGHT ?= 90
TOP_FOOT_REACH ?= 30
TOP_PLACE_DENSITY ?= 0.45
TOP_REGISTER_PADDING ?= 2
TOP_REPAIR_PERIODS ?= 950 800

TOP_SETTINGS = TOP_WIDTH=$(TOP_WIDTH) TOP_HEIGHT=$(TOP_HEIGHT) TOP_SPINE_WIDTH=$(TOP_SPINE_WIDTH) \
  TOP_HEAD_HEIGHT=$(TOP_HEAD_HEIGHT) TOP_FOOT_HEIGHT=$(TOP_FOOT_HEIGHT) \
  TOP_MID_HEIGHT=$(TOP_MID_HEIGHT) TOP_FOOT_REACH=$(TOP_FOOT_REACH) \
  TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) TOP_REGISTER_PADDING=$(TOP_REGISTER_PADDING) \
  TOP_REPAIR_PERIODS="$(TOP_REPAIR_PERIODS)"
TOP_ENV = FLOW_OUT=$(TOP_OUT) FLOW_PLATFORM=$(ASAP7_DIR) FLOW_SDC=$(TOP_SDC) \
  FLOW_LEFS="$(ASAP7_LEFS) $(TOP_SLICE_LEF)" FLOW_LIBS_SS="$(ASAP7_LIBS_SS) $(TOP_SLICE_LIB)" \
  FLOW_DONT_USE="$(ASAP7_DONT_USE)" FLOW_TAP_CELL=TAPCELL_ASAP7_75t_R \
  TOP_NETLIST=$(TOP_NETLIST) $(TOP_SETTINGS)
TOP_COMMON := flow/common/flow.tcl flow/common/scan.tcl $(TOP_DIR)/setup.tcl

# stage keys
# A key holds a digest of a stage's inputs and of the key before it, and is
# rewritten only when that digest changes, so a stage reruns only when its
# inputs changed.
define top_key
$(TOP_OUT)/keys/$(1).key: top-always
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "top $(1): inputs changed"; fi
endef

$(eval $(call top_key,synth,$(TOP_SOURCES) $(TOP_SDC) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) \
  $(TOOLS_DIR)/synth.tcl flow/common/asap7.mk,$(SYNTH_EFFORT) $(ASAP7_LIBS_SS) $(ASAP7_DONT_USE)))
$(eval $(call top_key,floorplan,$(TOP_OUT)/keys/synth.key $(TOP_COMMON) $(TOP_DIR)/floorplan.tcl \
  $(TOP_DIR)/pins.tcl $(TOP_DIR)/pdn.tcl $(TOP_DIR)/scan_swap.tcl,$(TOP_SETTINGS)))
$(eval $(call top_key,place,$(TOP_OUT)/keys/floorplan.key $(TOP_COMMON) $(TOP_DIR)/place.tcl \
  $(TOP_DIR)/scan.tcl,$(TOP_SETTINGS)))
$(eval $(call top_key,congestion,$(TOP_OUT)/keys/place.key $(TOP_COMMON) $(TOP_DIR)/congestion.tcl,))

.PHONY: top-always top-synth top-floorplan top-place top-picture top-congestion top-all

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

top-floorplan: $(TOP_OUT)/floorplan.odb
top-place: $(TOP_OUT)/placed.odb top-picture
top-congestion: $(TOP_OUT)/congestion_markers.rpt

# picture of the placed layout
$(TOP_OUT)/placed.png: $(TOP_OUT)/placed.odb
	LAYOUT_LEFS="$(ASAP7_LEFS) $(TOP_SLICE_LEF)" LAYOUT_DEF=$(TOP_OUT)/placed.def LAYOUT_IMAGE=$@ \
	  $(VIEW_CMD) flow/common/picture.tcl

top-picture: $(TOP_OUT)/placed.png

top-all: top-place top-congestion
