TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TOOL_THREADS ?= 4

# synthesis: gatesyn, driven by tools/synth.tcl and the SYNTH_* variables
SYNTH_TOOL ?= gatesyn
SYNTH_EFFORT ?= medium
SYNTH_CMD = SYNTH_THREADS=$(TOOL_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SIGNOFF_SDC_DIR=/opt/signoff $(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl

# place and route: laypnr, which runs OpenROAD scripts
PNR_TOOL ?= laypnr
PNR_CMD = $(PNR_TOOL) -threads $(TOOL_THREADS) -no_splash -no_init -exit

# pictures and anything laypnr does not draw: OpenROAD itself
VIEW_CMD = QT_QPA_PLATFORM=offscreen openroad -threads $(TOOL_THREADS) -no_splash -no_init -exit

# simulation: poppy (four-state by default)
SIM_TOOL ?= poppy
SIM_CMD = $(SIM_TOOL) sim

# equivalence: eqcheck with a job file written per run
EQ_TOOL ?= eqcheck
EQ_CMD = $(EQ_TOOL) --config
EQ_REF_CMD = $(SYNTH_TOOL) ref --threads $(TOOL_THREADS)

# options of laypnr's own, sourced by the flow scripts of both levels
PNR_HOOKS := $(TOOLS_DIR)/pnr_hooks.tcl
PNR_ECO_HOOKS := $(TOOLS_DIR)/pnr_eco_hooks.tcl

# timer of the flow gate's sessions: OpenROAD itself, on the DEF
# laypnr timed output ports against the reference pins of their budgets 20 ps
# and more apart from sign-off's timer: on the routed slice ret_tag[15] had
# -5.8 ps of setup slack in laypnr and +14.2 ps at sign-off, and mis_hash[19]
# -1.7 ps of hold at FF against +9.9 ps.
GATE_CMD = openroad -threads $(TOOL_THREADS) -no_splash -no_init -exit
