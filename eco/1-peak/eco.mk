# REVISION 2 ECO ON RELEASE 1.0
# The patches make a revision 2 copy of the RTL, testbench and model in
# ECO_BUILD_DIR/src. The ECO stages then add the patch module's cells to
# release 1.0's final database in RELEASE_BUILD_DIR, which make builds from
# the frozen flow first, and write their own databases in ECO_BUILD_DIR.
# ECO_FINAL_DIR links the final files under the release's names, so that the
# views, hand-off and own checks of the Makefile serve the ECO too.
.PHONY: eco-src eco-synth eco-insert eco-route eco-repair eco-final eco-flow-result eco-equiv eco-bench eco-views eco-check \
  eco-own-checks eco-handoff eco-views-update

ECO_DIR := eco/1-peak
ECO_BUILD_DIR ?= build/eco1
RELEASE_BUILD_DIR ?= build/grazer
ECO_FINAL_DIR := $(ECO_BUILD_DIR)/final
ECO_VIEWS_DIR := $(ECO_BUILD_DIR)/views
ECO_CONFIG := signoff/grazer_eco1.toml
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(ECO_DIR)/tb.patch $(ECO_DIR)/model.patch
RELEASE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_RTL_FILES := $(addprefix $(ECO_BUILD_DIR)/src/,$(RELEASE_RTL_FILES))

eco-src: $(ECO_BUILD_DIR)/src/applied
eco-synth: $(ECO_BUILD_DIR)/1_synth.v
eco-insert: $(ECO_BUILD_DIR)/eco_1_insert.odb
eco-route: $(ECO_BUILD_DIR)/eco_2_route.odb
eco-repair: $(ECO_BUILD_DIR)/eco_3_repair.odb
eco-final: $(ECO_BUILD_DIR)/eco_final.gds

# PATCHED COPY
$(ECO_BUILD_DIR)/src.inputs: $(RELEASE_RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv) model/grazer_ref.py $(ECO_PATCHES) FORCE
	$(call stamp_inputs,src)

$(ECO_BUILD_DIR)/src/applied: $(ECO_BUILD_DIR)/src.inputs
	rm -rf $(ECO_BUILD_DIR)/src && mkdir -p $(ECO_BUILD_DIR)/src
	cp -r rtl tb model $(ECO_BUILD_DIR)/src/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_BUILD_DIR)/src < $$patch || exit 1; done
	touch $@

$(ECO_RTL_FILES): $(ECO_BUILD_DIR)/src/applied

# SYNTHESIS OF THE PATCHED RTL
# Equivalence compares the ECO's netlist with this one.
$(ECO_BUILD_DIR)/synth.inputs: $(ECO_RTL_FILES) tools/synth.tcl $(SDC) FORCE
	$(call stamp_inputs,$(THREADS))

$(ECO_BUILD_DIR)/1_synth.v: $(ECO_BUILD_DIR)/synth.inputs
	@mkdir -p $(ECO_BUILD_DIR)/synth
	SYNTH_DIR=$(ECO_BUILD_DIR)/synth SDC_FILE=$(SDC) RTL_FILES="$(ECO_RTL_FILES)" $(synth_run) > $(ECO_BUILD_DIR)/synth/synth.log 2>&1
	cp $(ECO_BUILD_DIR)/synth/grazer.v $@

# SYNTHESIS OF THE PATCH MODULE
$(ECO_BUILD_DIR)/patch.inputs: $(ECO_BUILD_DIR)/src/rtl/grz_pkg.sv $(ECO_DIR)/peak_patch.sv $(ECO_DIR)/peak_patch.sdc \
  tools/synth.tcl scripts/netlist_cells.py FORCE
	$(call stamp_inputs,$(THREADS))

$(ECO_BUILD_DIR)/patch/cells.tcl: $(ECO_BUILD_DIR)/patch.inputs
	@mkdir -p $(ECO_BUILD_DIR)/patch
	SYNTH_TOP=grz_peak_patch SYNTH_DIR=$(ECO_BUILD_DIR)/patch SDC_FILE=$(ECO_DIR)/peak_patch.sdc \
	  RTL_FILES="$(ECO_BUILD_DIR)/src/rtl/grz_pkg.sv $(ECO_DIR)/peak_patch.sv" $(synth_run) > $(ECO_BUILD_DIR)/patch/synth.log 2>&1
	python3 scripts/netlist_cells.py $(ECO_BUILD_DIR)/patch/grz_peak_patch.v $@

# ECO STAGES
eco_run = FLOW_DIR=flow ECO_BUILD_DIR=$(ECO_BUILD_DIR) RELEASE_DB=$(RELEASE_BUILD_DIR)/8_final.odb \
  PATCH_CELLS=$(ECO_BUILD_DIR)/patch/cells.tcl STAGE_LOG=$(2) $(call layout_run,$(1),$(2))

$(ECO_BUILD_DIR)/insert.inputs: $(RELEASE_BUILD_DIR)/8_final.gds $(ECO_BUILD_DIR)/patch/cells.tcl $(ECO_DIR)/insert.tcl \
  flow/libraries.tcl FORCE
	$(call stamp_inputs,$(THREADS))

$(ECO_BUILD_DIR)/eco_1_insert.odb: $(ECO_BUILD_DIR)/insert.inputs
	$(call eco_run,$(ECO_DIR)/insert.tcl,$(ECO_BUILD_DIR)/eco_1_insert.log)

$(ECO_BUILD_DIR)/route.inputs: $(ECO_BUILD_DIR)/eco_1_insert.odb $(ECO_DIR)/route.tcl $(ECO_DIR)/held_nets.tcl flow/clock_wires.tcl $(FLOW_COMMON) \
  $(LAYOUT_HOOKS) FORCE
	$(call stamp_inputs,$(THREADS))

$(ECO_BUILD_DIR)/eco_2_route.odb: $(ECO_BUILD_DIR)/route.inputs
	$(call eco_run,$(ECO_DIR)/route.tcl,$(ECO_BUILD_DIR)/eco_2_route.log)

$(ECO_BUILD_DIR)/repair.inputs: $(ECO_BUILD_DIR)/eco_2_route.odb $(ECO_DIR)/repair.tcl $(ECO_DIR)/held_nets.tcl flow/clock_wires.tcl $(FLOW_COMMON) \
  $(LAYOUT_HOOKS) FORCE
	$(call stamp_inputs,$(THREADS))

$(ECO_BUILD_DIR)/eco_3_repair.odb: $(ECO_BUILD_DIR)/repair.inputs
	$(call eco_run,$(ECO_DIR)/repair.tcl,$(ECO_BUILD_DIR)/eco_3_repair.log)

$(ECO_BUILD_DIR)/final.inputs: $(ECO_BUILD_DIR)/eco_3_repair.odb $(ECO_DIR)/finish.tcl $(LAYOUT_HOOKS) FORCE
	$(call stamp_inputs,$(THREADS))

$(ECO_BUILD_DIR)/eco_final.gds: $(ECO_BUILD_DIR)/final.inputs
	$(call eco_run,$(ECO_DIR)/finish.tcl,$(ECO_BUILD_DIR)/eco_final.log)
	mkdir -p $(ECO_FINAL_DIR)
	for kind in odb def v gds; do ln -sf ../eco_final.$$kind $(ECO_FINAL_DIR)/8_final.$$kind; done

# The router's result of the ECO for CI, as for the release flow.
eco-flow-result: $(ECO_BUILD_DIR)/eco_3_repair.odb
	python3 scripts/check_flow.py $(ECO_BUILD_DIR)/eco_3_repair_check.rpt $(ECO_BUILD_DIR)/eco_3_repair_result.txt signoff/pending

# EQUIVALENCE
# The ECO's netlist against the patched RTL.
eco-equiv: $(ECO_BUILD_DIR)/eco_final.gds $(ECO_BUILD_DIR)/1_synth.v
	DESIGN_FILES="$(ECO_RTL_FILES)" $(equiv_run) $(ECO_FINAL_DIR)/8_final.v build/eco1-equiv $(ECO_BUILD_DIR)/synth/hints

# TESTBENCH ON THE PATCHED RTL
eco-bench: $(ECO_BUILD_DIR)/src/applied
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff-eco1-bench

# VIEWS AND OWN CHECKS OF THE ECO
# The Makefile's targets run on the ECO's final files. The floorplan check
# reads the release floorplan and the ECO's final placement.
ECO_MAKE = $(MAKE) BUILD_DIR=$(ECO_FINAL_DIR) RELEASE_BUILD_DIR=$(RELEASE_BUILD_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_INPUT=$(ECO_BUILD_DIR)/eco_final.gds \
  CHECKS_DIR=$(ECO_BUILD_DIR)/checks RTL_FILES="$(ECO_RTL_FILES)" RESET_SIM_DIR=$(ECO_BUILD_DIR)/reset-sim \
  RESET_SIM_TB=$(ECO_BUILD_DIR)/src/tb/reset_four_state_tb.sv

eco-views: $(ECO_BUILD_DIR)/eco_final.gds
	$(ECO_MAKE) views

eco-views-update: eco-views
	cp $(addprefix $(ECO_VIEWS_DIR)/,$(VIEW_FILES)) views/release-1.1/

eco-check: $(ECO_BUILD_DIR)/eco_final.gds
	@mkdir -p $(ECO_BUILD_DIR)/checks
	FLOORPLAN_DEF=$(RELEASE_BUILD_DIR)/2_floorplan.def PLACED_DEF=$(ECO_FINAL_DIR)/8_final.def \
	  $(CHECK_RUN) -log $(ECO_BUILD_DIR)/checks/check_floorplan.log scripts/check_floorplan.tcl

eco-own-checks: eco-check eco-views eco-unit
	$(ECO_MAKE) scan-sim slvt-share clock-layers clock-spacing clock-report reset-sim views-check sdc-check

# HAND-OFF OF REVISION 2
eco-handoff: $(ECO_BUILD_DIR)/eco_final.gds
	$(ECO_MAKE) handoff SIGNOFF_REPORT=build/signoff/grazer-eco1/report.json HANDOFF_DIR=build/handoff
