# flow gate of each routed level: the facts of its layout, judged against
# signoff/pending
# The gate reads what the flow left and builds nothing, so CI runs it after
# the level's route. GATE_CMD, the timer that runs its sessions, comes from
# the tool layer.
GATE_OUT ?= $(BUILD)/gate
GATE_PENDING ?= signoff/pending
GATE_MODES := func shift
GATE_CORNERS := SS FF
GATE_SESSIONS := $(foreach mode,$(GATE_MODES),$(foreach corner,$(GATE_CORNERS),$(mode)_$(corner)))

GATE_SLICE_DB ?= $(SLICE_OUT)/$(SLICE_FINAL_STAGE).def
GATE_SLICE_DRC ?= $(SLICE_OUT)/reports/$(patsubst routed,route,$(SLICE_FINAL_STAGE))_drc.rpt
GATE_SDC_mtc_slice_func = $(SLICE_SDC)
GATE_SDC_mtc_slice_shift = $(SLICE_SHIFT_SDC)

GATE_TOP_DB ?= $(TOP_OUT)/$(TOP_FINAL_STAGE).def
# the top's eco routes again after its edits and repair rounds, and its
# report counts the markers after the last of them
GATE_TOP_DRC ?= $(TOP_OUT)/reports/$(patsubst routed,route,$(TOP_FINAL_STAGE))_drc.rpt
GATE_SDC_mtc_top_func = $(TOP_SDC)
GATE_SDC_mtc_top_shift = $(TOP_SHIFT_SDC)

GATE_SDC_gate_bad_func = tests/cases/gate_bad.sdc
GATE_SDC_gate_bad_shift = tests/cases/gate_bad.sdc

# one session of a level (design, environment, layout, MODE_CORNER, parasitics)
# The first session extracts the parasitics and takes the layout facts. A
# session that fails leaves its facts without their last line, which the
# judge refuses.
gate_first = $(if $(filter $(1),$(firstword $(GATE_SESSIONS))),1,0)
gate_session = echo "gate $(1): $(4)"; start=$$(date +%s); \
  $(2) GATE_DB=$(3) GATE_MODE=$(firstword $(subst _, ,$(4))) \
  GATE_CORNER=$(lastword $(subst _, ,$(4))) GATE_SDC=$(GATE_SDC_$(1)_$(firstword $(subst _, ,$(4)))) \
  GATE_SPEF=$(5) GATE_EXTRACT=$(call gate_first,$(4)) GATE_LAYOUT=$(call gate_first,$(4)) \
  GATE_FACTS=$(GATE_OUT)/$(1)/facts_$(4).txt \
  $(GATE_CMD) -log $(GATE_OUT)/$(1)/gate_$(4).log flow/common/gate.tcl > /dev/null 2>&1 \
  || echo "gate $(1): $(4) session failed, see $(GATE_OUT)/$(1)/gate_$(4).log"; \
  echo "gate $(1): $(4) took $$(($$(date +%s) - start)) s";

# every session of a level, then the judge on their facts, the router's
# report and the pending list
# The first session extracts, and the other three read its parasitics side by
# side.
define gate_level
	@mkdir -p $(GATE_OUT)/$(1)
	@rm -f $(GATE_OUT)/$(1)/facts_*.txt $(GATE_OUT)/$(1)/gate_*.log $(GATE_OUT)/$(1)/parasitics.spef
	@$(call gate_session,$(1),$(2),$(3),$(firstword $(GATE_SESSIONS)),$(GATE_OUT)/$(1)/parasitics.spef)
	@$(foreach session,$(wordlist 2,$(words $(GATE_SESSIONS)),$(GATE_SESSIONS)),	  ( $(call gate_session,$(1),$(2),$(3),$(session),$(GATE_OUT)/$(1)/parasitics.spef) ) & ) wait
	@$(PYTHON) scripts/flow_gate.py --level $(1) --pending $(GATE_PENDING) --drc $(4) \
	  $(foreach session,$(GATE_SESSIONS),--session $(subst _, ,$(session)) \
	    $(GATE_OUT)/$(1)/facts_$(session).txt $(GATE_OUT)/$(1)/gate_$(session).log) \
	  | tee $(GATE_OUT)/$(1)/gate.txt; exit $${PIPESTATUS[0]}
endef

.PHONY: slice-gate top-gate gate-bad

slice-gate:
	$(call gate_level,mtc_slice,$(SLICE_ENV),$(GATE_SLICE_DB),$(GATE_SLICE_DRC))

top-gate:
	$(call gate_level,mtc_top,$(TOP_ENV),$(GATE_TOP_DB),$(GATE_TOP_DRC))

# a hand-made layout, its constraints and router report, which break every
# rule, judged once against a list that names none of its faults and once
# against one that names its hold items
# The first session cannot read back its parasitics, and the second finds no
# file of them.
GATE_BAD_OPEN := 'constraints func/SS' 'parasitics func/SS' 'unconstrained func/SS' 'slack setup/func/SS' \
  'slack output_setup/func/SS' 'parasitics func/FF' placement macros supply unrouted 'router drc'
GATE_BAD_LISTED := 'slack hold/func/SS' 'slack output_hold/func/SS'
GATE_BAD_JUDGE = $(PYTHON) scripts/flow_gate.py --level gate_bad --drc tests/cases/gate_bad_drc.rpt \
  --session func SS $(GATE_OUT)/gate_bad/facts_func_SS.txt $(GATE_OUT)/gate_bad/gate_func_SS.log \
  --session func FF $(GATE_OUT)/gate_bad/facts_func_FF.txt $(GATE_OUT)/gate_bad/gate_func_FF.log

# damaged facts, log, report and pending list, a session that crashed and
# one that left nothing, each of which must fail unread
GATE_UNREAD_RULES := pending 'constraints func/SS' 'facts func/SS' 'facts func/FF' 'constraints shift/SS' \
  'facts shift/SS' 'facts shift/FF' layout 'router drc'

gate-bad:
	@mkdir -p $(GATE_OUT)/gate_bad
	@rm -f $(GATE_OUT)/gate_bad/facts_*.txt $(GATE_OUT)/gate_bad/gate_*.log $(GATE_OUT)/gate_bad/*.spef
	@$(call gate_session,gate_bad,$(SLICE_ENV),tests/cases/gate_bad.def,func_SS,$(GATE_OUT)/gate_bad/parasitics.spef)
	@$(call gate_session,gate_bad,$(SLICE_ENV),tests/cases/gate_bad.def,func_FF,$(GATE_OUT)/gate_bad/no_such.spef)
	@if $(GATE_BAD_JUDGE) --pending tests/cases/gate_unlisted_pending > $(GATE_OUT)/gate_bad/gate.txt; then \
	  echo "gate passed a bad layout"; exit 1; fi
	@grep -q "^PASS pending:" $(GATE_OUT)/gate_bad/gate.txt || { echo "pending list not read"; exit 1; }
	@for rule in $(GATE_BAD_OPEN) $(GATE_BAD_LISTED); do \
	  grep -q "^FAIL $$rule:" $(GATE_OUT)/gate_bad/gate.txt || { echo "rule not caught: $$rule"; exit 1; }; \
	done
	@if $(GATE_BAD_JUDGE) --pending tests/cases/gate_bad_pending > $(GATE_OUT)/gate_bad/gate_listed.txt; then \
	  echo "gate passed a bad layout"; exit 1; fi
	@for rule in $(GATE_BAD_LISTED); do \
	  grep -q "^PASS $$rule:.*listed as" $(GATE_OUT)/gate_bad/gate_listed.txt \
	    || { echo "pending row not honoured: $$rule"; exit 1; }; \
	done
	@for rule in $(GATE_BAD_OPEN); do \
	  grep -q "^FAIL $$rule:" $(GATE_OUT)/gate_bad/gate_listed.txt \
	    || { echo "pending row covers too much: $$rule"; exit 1; }; \
	done
	@$(call gate_session,gate_bad,$(SLICE_ENV),tests/cases/gate_bad_drc.rpt,shift_SS,$(GATE_OUT)/gate_bad/parasitics.spef)
	@if $(PYTHON) scripts/flow_gate.py --level gate_bad --pending tests/cases/gate_unparsed_pending \
	  --drc tests/cases/gate_unparsed_drc.rpt \
	  --session func SS tests/cases/gate_unparsed_facts.txt tests/cases/gate_unparsed.log \
	  --session func FF tests/cases/gate_truncated_facts.txt tests/cases/gate_unparsed.log \
	  --session shift SS $(GATE_OUT)/gate_bad/facts_shift_SS.txt $(GATE_OUT)/gate_bad/gate_shift_SS.log \
	  --session shift FF $(GATE_OUT)/gate_bad/no_such_facts.txt $(GATE_OUT)/gate_bad/no_such.log \
	  > $(GATE_OUT)/gate_bad/unread.txt; then \
	  echo "gate passed unreadable inputs"; exit 1; fi
	@for rule in $(GATE_UNREAD_RULES); do \
	  grep -q "^FAIL $$rule:" $(GATE_OUT)/gate_bad/unread.txt || { echo "unread input not caught: $$rule"; exit 1; }; \
	done
	@echo "bad layout and unreadable inputs rejected on every rule"
