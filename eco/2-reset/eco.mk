# SAMPLED HANDSHAKE RESET, AN ECO ON RELEASE 1.1
# The patch makes a copy of revision 2's RTL, testbench and model in
# ECO2_BUILD_DIR/src. The ECO stages then edit release 1.1's final database
# in ECO_BUILD_DIR, which make builds from release 1.0 and revision 2's ECO
# first, and write their own databases in ECO2_BUILD_DIR.
.PHONY: eco2-src eco2-synth eco2-insert eco2-route eco2-repair eco2-final eco2-flow-result eco2-equiv eco2-equiv-test eco2-bench \
  eco2-views eco2-check eco2-own-checks eco2-handoff eco2-views-update

ECO2_DIR := eco/2-reset
ECO2_BUILD_DIR ?= build/eco2
ECO2_FINAL_DIR := $(ECO2_BUILD_DIR)/final
ECO2_VIEWS_DIR := $(ECO2_BUILD_DIR)/views
ECO2_CONFIG := signoff/grazer_eco2.toml
ECO2_RTL_FILES := $(addprefix $(ECO2_BUILD_DIR)/src/,$(RELEASE_RTL_FILES))

eco2-src: $(ECO2_BUILD_DIR)/src/applied
eco2-synth: $(ECO2_BUILD_DIR)/1_synth.v
eco2-insert: $(ECO2_BUILD_DIR)/eco_1_insert.odb
eco2-route: $(ECO2_BUILD_DIR)/eco_2_route.odb
eco2-repair: $(ECO2_BUILD_DIR)/eco_3_repair.odb
eco2-final: $(ECO2_BUILD_DIR)/eco_final.gds

# PATCHED COPY
$(ECO2_BUILD_DIR)/src.inputs: $(ECO_BUILD_DIR)/src.inputs $(ECO2_DIR)/rtl.patch FORCE
	$(call stamp_inputs,src)

$(ECO2_BUILD_DIR)/src/applied: $(ECO2_BUILD_DIR)/src.inputs $(ECO_BUILD_DIR)/src/applied
	rm -rf $(ECO2_BUILD_DIR)/src && mkdir -p $(ECO2_BUILD_DIR)/src
	cp -r $(ECO_BUILD_DIR)/src/rtl $(ECO_BUILD_DIR)/src/tb $(ECO_BUILD_DIR)/src/model $(ECO2_BUILD_DIR)/src/
	patch -p1 -s -d $(ECO2_BUILD_DIR)/src < $(ECO2_DIR)/rtl.patch
	touch $@

$(ECO2_RTL_FILES): $(ECO2_BUILD_DIR)/src/applied

# SYNTHESIS OF THE PATCHED RTL
# Equivalence compares the ECO's netlist with this one.
$(ECO2_BUILD_DIR)/synth.inputs: $(ECO2_RTL_FILES) tools/synth.tcl $(SDC) FORCE
	$(call stamp_inputs,$(THREADS))

$(ECO2_BUILD_DIR)/1_synth.v: $(ECO2_BUILD_DIR)/synth.inputs
	@mkdir -p $(ECO2_BUILD_DIR)/synth
	SYNTH_DIR=$(ECO2_BUILD_DIR)/synth SDC_FILE=$(SDC) RTL_FILES="$(ECO2_RTL_FILES)" $(synth_run) > $(ECO2_BUILD_DIR)/synth/synth.log 2>&1
	cp $(ECO2_BUILD_DIR)/synth/grazer.v $@

# ECO STAGES
eco2_run = FLOW_DIR=flow ECO_BUILD_DIR=$(ECO2_BUILD_DIR) BASE_DB=$(ECO_BUILD_DIR)/eco_final.odb STAGE_LOG=$(2) \
  $(call layout_run,$(1),$(2))

$(ECO2_BUILD_DIR)/insert.inputs: $(ECO_BUILD_DIR)/eco_final.gds $(ECO2_DIR)/insert.tcl $(FLOW_COMMON) FORCE
	$(call stamp_inputs,$(THREADS))

$(ECO2_BUILD_DIR)/eco_1_insert.odb: $(ECO2_BUILD_DIR)/insert.inputs
	$(call eco2_run,$(ECO2_DIR)/insert.tcl,$(ECO2_BUILD_DIR)/eco_1_insert.log)

$(ECO2_BUILD_DIR)/route.inputs: $(ECO2_BUILD_DIR)/eco_1_insert.odb $(ECO2_DIR)/route.tcl $(ECO2_DIR)/held_nets.tcl flow/clock_wires.tcl \
  $(FLOW_COMMON) $(LAYOUT_HOOKS) FORCE
	$(call stamp_inputs,$(THREADS))

$(ECO2_BUILD_DIR)/eco_2_route.odb: $(ECO2_BUILD_DIR)/route.inputs
	$(call eco2_run,$(ECO2_DIR)/route.tcl,$(ECO2_BUILD_DIR)/eco_2_route.log)

$(ECO2_BUILD_DIR)/repair.inputs: $(ECO2_BUILD_DIR)/eco_2_route.odb $(ECO2_DIR)/repair.tcl $(ECO2_DIR)/held_nets.tcl flow/clock_wires.tcl \
  $(FLOW_COMMON) $(LAYOUT_HOOKS) FORCE
	$(call stamp_inputs,$(THREADS))

$(ECO2_BUILD_DIR)/eco_3_repair.odb: $(ECO2_BUILD_DIR)/repair.inputs
	$(call eco2_run,$(ECO2_DIR)/repair.tcl,$(ECO2_BUILD_DIR)/eco_3_repair.log)

$(ECO2_BUILD_DIR)/final.inputs: $(ECO2_BUILD_DIR)/eco_3_repair.odb $(ECO2_DIR)/finish.tcl $(LAYOUT_HOOKS) FORCE
	$(call stamp_inputs,$(THREADS))

$(ECO2_BUILD_DIR)/eco_final.gds: $(ECO2_BUILD_DIR)/final.inputs
	$(call eco2_run,$(ECO2_DIR)/finish.tcl,$(ECO2_BUILD_DIR)/eco_final.log)
	mkdir -p $(ECO2_FINAL_DIR)
	for kind in odb def v gds; do ln -sf ../eco_final.$$kind $(ECO2_FINAL_DIR)/8_final.$$kind; done

# The router's result of the ECO for CI, as for the release flow.
eco2-flow-result: $(ECO2_BUILD_DIR)/eco_3_repair.odb
	python3 scripts/check_flow.py $(ECO2_BUILD_DIR)/eco_3_repair_check.rpt $(ECO2_BUILD_DIR)/eco_3_repair_result.txt signoff/pending

# EQUIVALENCE
# The ECO's netlist against the patched RTL, in two proofs: the RTL against
# its synthesis, guided by that synthesis's stages, and the synthesized
# netlist against the ECO's, register by register. The ECO's netlist keeps
# release 1.0's synthesis, to which the stages of the new synthesis do not
# lead (runs/2026-12-25-reset-eco.rst). eco2-equiv-test passes only if the
# second proof finds release 1.1's netlist different.
eco2-equiv: $(ECO2_BUILD_DIR)/eco_final.gds $(ECO2_BUILD_DIR)/1_synth.v
	DESIGN_FILES="$(ECO2_RTL_FILES)" $(equiv_run) $(ECO2_BUILD_DIR)/1_synth.v build/eco2-equiv-synth $(ECO2_BUILD_DIR)/synth/hints
	$(equiv_netlists_run) $(ECO2_BUILD_DIR)/1_synth.v $(ECO2_FINAL_DIR)/8_final.v build/eco2-equiv

eco2-equiv-test: $(ECO_BUILD_DIR)/eco_final.gds $(ECO2_BUILD_DIR)/1_synth.v
	status=0; $(equiv_netlists_run) $(ECO2_BUILD_DIR)/1_synth.v $(ECO_BUILD_DIR)/eco_final.v build/eco2-equiv-test || status=$$?; \
	  test $$status -eq 1

# TESTBENCH ON THE PATCHED RTL
eco2-bench: $(ECO2_BUILD_DIR)/src/applied
	signoff run $(ECO2_CONFIG) --only lock,design,bench --out build/signoff-eco2-bench

# VIEWS AND OWN CHECKS OF THE ECO
# The Makefile's targets run on the ECO's final files. The floorplan check
# reads the release floorplan and the ECO's final placement.
ECO2_MAKE = $(MAKE) BUILD_DIR=$(ECO2_FINAL_DIR) RELEASE_BUILD_DIR=$(RELEASE_BUILD_DIR) VIEWS_DIR=$(ECO2_VIEWS_DIR) \
  VIEWS_INPUT=$(ECO2_BUILD_DIR)/eco_final.gds CHECKS_DIR=$(ECO2_BUILD_DIR)/checks RTL_FILES="$(ECO2_RTL_FILES)" \
  RESET_SIM_DIR=$(ECO2_BUILD_DIR)/reset-sim RESET_SIM_TB=$(ECO2_BUILD_DIR)/src/tb/reset_four_state_tb.sv

eco2-views: $(ECO2_BUILD_DIR)/eco_final.gds
	$(ECO2_MAKE) views

eco2-views-update: eco2-views
	cp $(addprefix $(ECO2_VIEWS_DIR)/,$(VIEW_FILES)) views/

eco2-check: $(ECO2_BUILD_DIR)/eco_final.gds
	@mkdir -p $(ECO2_BUILD_DIR)/checks
	FLOORPLAN_DEF=$(RELEASE_BUILD_DIR)/2_floorplan.def PLACED_DEF=$(ECO2_FINAL_DIR)/8_final.def \
	  $(CHECK_RUN) -log $(ECO2_BUILD_DIR)/checks/check_floorplan.log scripts/check_floorplan.tcl

eco2-own-checks: eco2-check eco2-views eco-unit reg-reset-sim
	$(ECO2_MAKE) scan-sim slvt-share clock-layers clock-spacing clock-report reset-sim views-check sdc-check

# HAND-OFF
eco2-handoff: $(ECO2_BUILD_DIR)/eco_final.gds
	$(ECO2_MAKE) handoff SIGNOFF_REPORT=build/signoff/grazer-eco2/report.json HANDOFF_DIR=build/handoff
