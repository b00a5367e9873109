# pin map of the top's layout, included in the integration notes
PIN_MAP_OUT ?= doc/integration_pins.rst
PIN_MAP_GROUPS := --lanes 4 --group 'port {}=req_*,rsp_*' --group 'BVH output=bvh_out_*' \
  --group 'fill=fill_*' --group 'miss=miss_*' --group 'clocks and resets=clk_csr,rst_*' \
  --group 'register port=csr_*' --group 'scan=scan_*' --group 'BVH input=bvh_in_*' --group 'core clock=clk_core'

# The map is taken from the layout that build/ holds, the final DEF where
# there is one, and never rebuilds it: a DEF prerequisite would start the
# top's flow. The commit is the last one that changed the layout's sources.
PIN_MAP_STAGE ?= $(if $(wildcard $(TOP_OUT)/final.def),final,placed)
PIN_MAP_DEF ?= $(TOP_OUT)/$(PIN_MAP_STAGE).def
PIN_MAP_COMMIT ?= $(shell git log -1 --format=%h -- rtl flow constraints tools designs)
PIN_MAP = python3 scripts/pin_map.py $(PIN_MAP_GROUPS) --straps M8,M9 --macro mtc_slice --commit '$(PIN_MAP_COMMIT)'

.PHONY: doc-pins doc-pins-bad

doc-pins:
	$(PIN_MAP) --source 'the $(PIN_MAP_STAGE) DEF' --out $(PIN_MAP_OUT) $(PIN_MAP_DEF)

# hand-made DEFs with a pin in no group, off the edges, in a corner and an unread item
PIN_MAP_BAD := 'req_mode is no bit of a bus' 'spare_out is in no group' 'group BVH output has no pin' \
  'req_valid\[3\] is on no edge' 'clk_core is in a corner' 'no supply strap on M8' 'no instance of mtc_slice' \
  "unread item '+ SPARE'"

doc-pins-bad:
	@mkdir -p $(TOP_OUT)
	@rm -f $(TOP_OUT)/pin_map_bad.rst
	@if $(PIN_MAP) --out $(TOP_OUT)/pin_map_bad.rst tests/cases/pin_map_bad.def 2> $(TOP_OUT)/pin_map_bad.txt; then \
	  echo "pin map passed a bad DEF"; exit 1; fi
	@if $(PIN_MAP) --out $(TOP_OUT)/pin_map_bad.rst tests/cases/pin_map_unread.def 2>> $(TOP_OUT)/pin_map_bad.txt; then \
	  echo "pin map passed an unread item"; exit 1; fi
	@if $(PIN_MAP) --out $(TOP_OUT)/pin_map_bad.rst $(TOP_OUT)/no_such.def 2>> $(TOP_OUT)/pin_map_bad.txt; then \
	  echo "pin map passed a missing DEF"; exit 1; fi
	@test ! -e $(TOP_OUT)/pin_map_bad.rst || { echo "pin map wrote a table from a bad DEF"; exit 1; }
	@for rule in $(PIN_MAP_BAD) 'no_such.def'; do \
	  grep -q "^ERROR.*$$rule" $(TOP_OUT)/pin_map_bad.txt || { echo "not caught: $$rule"; exit 1; }; \
	done
	@echo "bad DEFs rejected on every rule"
