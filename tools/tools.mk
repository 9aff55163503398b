# SYNTHESIS, LAYOUT, SIMULATION AND EQUIVALENCE TOOLS
SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# COMMANDS
# synth_run: synthesis of the RTL by the script in this folder.
# layout_run SCRIPT,LOG: one flow stage, at the pinned thread count.
synth_run = $(SYNTH_TOOL) tools/synth.tcl
layout_run = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)
equiv_run = tools/equiv.sh
