# SYNTHESIS, LAYOUT, SIMULATION AND EQUIVALENCE TOOLS
SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# OPEN TOOLS
# OpenROAD times the two steps at which the layout tool was seen to fail
# (README.rst) and draws the pictures, which ImageMagick scales.
OPEN_LAYOUT_TOOL ?= openroad
IMAGE_TOOL ?= magick

# HOOKS
# The layout tool's own commands that some flow stages need, as procedures
# that the stage scripts source from this file.
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# COMMANDS
# synth_run: synthesis of the RTL by the script in this folder.
# layout_run SCRIPT,LOG: one flow stage, at the pinned thread count.
# scan_sim_run DIR,FILES: the scan shift testbench on one thread, its
# compiled work kept in DIR.
# check_run and timer_run, followed by -log LOG SCRIPT: an own check of the
# layout on one thread, in the layout tool or in OpenROAD's timer.
# scan_models_run FILE,LIBS: cell models for the scan shift from Liberty.
# equiv_run NETLIST,WORKDIR,HINTS: a netlist against the RTL (DESIGN_FILES).
# equiv_netlists_run GOLDEN,CANDIDATE,WORKDIR: two netlists, register by register.
synth_run = $(SYNTH_TOOL) tools/synth.tcl
layout_run = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)
equiv_run = tools/equiv.sh
equiv_netlists_run = tools/equiv_netlists.sh
check_run = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads 1
timer_run = $(OPEN_LAYOUT_TOOL) -exit -no_init -no_splash -threads 1
scan_models_run = $(SYNTH_TOOL) models $(addprefix --lib ,$(2)) -o $(1)
scan_sim_run = $(SIM_TOOL) sim --top scan_shift_tb --timescale 1ns/1ps --threads 1 --build-threads 1 --cache $(1)/cache $(2)

# reset_sim_run TOP,FILES,PLUSARGS,LOG: four-state simulation of one testbench.
reset_sim_run = $(SIM_TOOL) sim -nospecify --timescale 1ns/1ps --threads 1 --build-threads 1 --top $(1) $(2) $(3) > $(4) 2>&1

# PICTURES
# picture_run and picture_gui_run, followed by -log LOG SCRIPT, draw a
# layout. image_halve IN,OUT scales a picture to half its size.
picture_run = $(OPEN_LAYOUT_TOOL) -exit -no_init -no_splash -threads 1
picture_gui_run = $(OPEN_LAYOUT_TOOL) -gui -exit -no_init -no_splash -threads 1
image_halve = $(IMAGE_TOOL) $(1) -resize 50% -strip -colors 256 $(2)
