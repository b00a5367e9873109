# flat timing of the top with every slice's own netlist and parasitics
# laypnr times the flat design in about 20 s and 2.8 GB a session. sta runs the same
# script (FLAT_CMD="sta -threads 4 -no_splash -no_init -exit") in 19 minutes and 9 GB.
FLAT_OUT ?= $(BUILD)/flat
FLAT_SLICE_DB ?= $(SLICE_OUT)/$(SLICE_FINAL_STAGE).odb
FLAT_TOP_DB ?= $(TOP_OUT)/$(TOP_FINAL_STAGE).odb
FLAT_CMD ?= $(PNR_CMD)
FLAT_MIN_ANNOTATED ?= 99.9
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
FLAT_SDC_func = $(TOP_SDC)
FLAT_SDC_shift = $(TOP_SHIFT_SDC)
FLAT_PARASITICS := $(FLAT_OUT)/parasitics
FLAT_INPUTS = $(FLAT_PARASITICS)/mtc_slice.spef $(FLAT_PARASITICS)/mtc_top.spef

.PHONY: flat-extract flat-timing flat-func-SS flat-func-FF flat-shift-SS flat-shift-FF

# parasitics and netlist of each routed database
define flat_extract
$(FLAT_PARASITICS)/$(1).spef: $(2) flow/common/extract.tcl flow/common/flow.tcl
	@mkdir -p $$(@D)
	@echo "flat: $$@"; FLOW_PLATFORM=$(ASAP7_DIR) FLOW_TAP_CELL=TAPCELL_ASAP7_75t_R \
	  FLOW_FILL_CELLS="$(ASAP7_FILL_CELLS)" EXTRACT_DB=$(2) EXTRACT_SPEF=$$@ EXTRACT_NETLIST=$(FLAT_PARASITICS)/$(1).v \
	  $(PNR_CMD) flow/common/extract.tcl > $(FLAT_PARASITICS)/$(1).log 2>&1 \
	  || { tail -20 $(FLAT_PARASITICS)/$(1).log; rm -f $$@; exit 1; }

$(FLAT_PARASITICS)/$(1).v: $(FLAT_PARASITICS)/$(1).spef ;
endef

$(eval $(call flat_extract,mtc_slice,$(FLAT_SLICE_DB)))
$(eval $(call flat_extract,mtc_top,$(FLAT_TOP_DB)))

flat-extract: $(FLAT_INPUTS)

# one session a mode and corner, with that corner's libraries alone
# The table is removed when the script finds a fault, so that a later make
# does not take a failed session as done.
define flat_session
$(FLAT_OUT)/$(1)_$(2)/instances.csv: $(FLAT_INPUTS) $(FLAT_SDC_$(1)) flow/common/flat_timing.tcl flow/common/flow.tcl
	@mkdir -p $$(@D)
	@echo "flat: $(1) $(2)"; FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$$(@D) FLAT_LIBS="$(ASAP7_LIBS_$(2))" \
	  FLAT_SDC=$(FLAT_SDC_$(1)) FLAT_TOP_NETLIST=$(FLAT_PARASITICS)/mtc_top.v \
	  FLAT_TOP_SPEF=$(FLAT_PARASITICS)/mtc_top.spef FLAT_SLICE_NETLIST=$(FLAT_PARASITICS)/mtc_slice.v \
	  FLAT_SLICE_SPEF=$(FLAT_PARASITICS)/mtc_slice.spef FLAT_MIN_ANNOTATED=$(FLAT_MIN_ANNOTATED) \
	  $(FLAT_CMD) flow/common/flat_timing.tcl > $$(@D)/flat.log 2>&1 \
	  || { tail -20 $$(@D)/flat.log; rm -f $$@; exit 1; }

flat-$(1)-$(2): $(FLAT_OUT)/$(1)_$(2)/instances.csv
	@cat $(FLAT_OUT)/$(1)_$(2)/flat.txt
endef

$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call flat_session,$(mode),$(corner)))))

$(FLAT_OUT)/flat.txt: $(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/$(session)/instances.csv) scripts/flat_table.py
	$(PYTHON) scripts/flat_table.py $(FLAT_OUT) $(FLAT_SESSIONS) > $@ || { cat $@; rm -f $@; exit 1; }

flat-timing: $(FLAT_OUT)/flat.txt
	@cat $<
