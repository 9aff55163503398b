.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn scan place cts route final picture picture-final picture-clocks picture-readme check check-test FORCE

# LAYOUT FLOW
# Each stage writes a checkpoint in BUILD_DIR and reruns only when the content
# of one of its inputs (scripts, settings or the previous checkpoint) changed.
THREADS := 8
export THREADS
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export BUILD_DIR ?= build/grazer
export SIGNOFF_MODE := flow
include tools/tools.mk
include scripts/checks.mk

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := flow/grazer.sdc
FLOW_COMMON := flow/libraries.tcl flow/wires.tcl $(SDC)

# The stamp FILE.inputs holds the hashes of the rule's prerequisites and is
# rewritten only when they change, so make goes by content rather than dates.
define stamp_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
scan: $(BUILD_DIR)/4_scan.odb
place: $(BUILD_DIR)/5_3_place.odb $(BUILD_DIR)/5_3_place_func_aged.rpt check
cts: $(BUILD_DIR)/6_3_cts.odb
route: $(BUILD_DIR)/7_3_trunks.odb
final: $(BUILD_DIR)/8_final.gds

# SYNTHESIS
$(BUILD_DIR)/synth.inputs: $(RTL_FILES) tools/synth.tcl $(SDC) FORCE
	$(call stamp_inputs,$(RTL_FILES) $(THREADS))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.inputs
	@mkdir -p $(BUILD_DIR)/synth
	SYNTH_DIR=$(BUILD_DIR)/synth SDC_FILE=$(SDC) RTL_FILES="$(RTL_FILES)" $(synth_run) > $(BUILD_DIR)/synth/synth.log 2>&1
	cp $(BUILD_DIR)/synth/grazer.v $@

# FLOORPLAN, POWER GRID AND SCAN SWAP
$(BUILD_DIR)/floorplan.inputs: $(BUILD_DIR)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(call stamp_inputs,$(THREADS))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.inputs
	$(call layout_run,flow/floorplan.tcl,$(BUILD_DIR)/2_floorplan.log)

$(BUILD_DIR)/pdn.inputs: $(BUILD_DIR)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(call stamp_inputs,$(THREADS))

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/pdn.inputs
	$(call layout_run,flow/pdn.tcl,$(BUILD_DIR)/3_pdn.log)

$(BUILD_DIR)/scan.inputs: $(BUILD_DIR)/3_pdn.odb flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(call stamp_inputs,$(THREADS))

$(BUILD_DIR)/4_scan.odb: $(BUILD_DIR)/scan.inputs
	$(call layout_run,flow/scan_swap.tcl,$(BUILD_DIR)/4_scan.log)

# PLACEMENT
$(BUILD_DIR)/global.inputs: $(BUILD_DIR)/4_scan.odb flow/place_global.tcl $(FLOW_COMMON) FORCE
	$(call stamp_inputs,$(THREADS))

$(BUILD_DIR)/5_1_global.odb: $(BUILD_DIR)/global.inputs
	$(call layout_run,flow/place_global.tcl,$(BUILD_DIR)/5_1_global.log)

$(BUILD_DIR)/stitch.inputs: $(BUILD_DIR)/5_1_global.odb flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(call stamp_inputs,$(THREADS))

$(BUILD_DIR)/5_2_stitch.odb: $(BUILD_DIR)/stitch.inputs
	$(call layout_run,flow/scan_stitch.tcl,$(BUILD_DIR)/5_2_stitch.log)

$(BUILD_DIR)/detail.inputs: $(BUILD_DIR)/5_2_stitch.odb flow/place_detail.tcl $(FLOW_COMMON) FORCE
	$(call stamp_inputs,$(THREADS))

$(BUILD_DIR)/5_3_place.odb: $(BUILD_DIR)/detail.inputs
	$(call layout_run,flow/place_detail.tcl,$(BUILD_DIR)/5_3_place.log)

# CLOCK TREE AND SCAN ORDER
$(BUILD_DIR)/tree.inputs: $(BUILD_DIR)/5_3_place.odb flow/cts.tcl $(FLOW_COMMON) $(LAYOUT_HOOKS) FORCE
	$(call stamp_inputs,$(THREADS))

$(BUILD_DIR)/6_1_tree.odb: $(BUILD_DIR)/tree.inputs
	$(call layout_run,flow/cts.tcl,$(BUILD_DIR)/6_1_tree.log)

$(BUILD_DIR)/reorder.inputs: $(BUILD_DIR)/6_1_tree.odb flow/scan_reorder.tcl $(FLOW_COMMON) FORCE
	$(call stamp_inputs,$(THREADS))

$(BUILD_DIR)/6_2_reorder.odb: $(BUILD_DIR)/reorder.inputs
	$(call layout_run,flow/scan_reorder.tcl,$(BUILD_DIR)/6_2_reorder.log)

$(BUILD_DIR)/cts.inputs: $(BUILD_DIR)/6_2_reorder.odb flow/cts_repair.tcl $(FLOW_COMMON) FORCE
	$(call stamp_inputs,$(THREADS))

$(BUILD_DIR)/6_3_cts.odb: $(BUILD_DIR)/cts.inputs
	$(call layout_run,flow/cts_repair.tcl,$(BUILD_DIR)/6_3_cts.log)

# ROUTING
$(BUILD_DIR)/groute.inputs: $(BUILD_DIR)/6_3_cts.odb flow/route_global.tcl $(FLOW_COMMON) FORCE
	$(call stamp_inputs,$(THREADS))

$(BUILD_DIR)/7_1_groute.odb: $(BUILD_DIR)/groute.inputs
	$(call layout_run,flow/route_global.tcl,$(BUILD_DIR)/7_1_groute.log)

$(BUILD_DIR)/droute.inputs: $(BUILD_DIR)/7_1_groute.odb flow/route_detail.tcl flow/clock_wires.tcl $(FLOW_COMMON) $(LAYOUT_HOOKS) FORCE
	$(call stamp_inputs,$(THREADS))

$(BUILD_DIR)/7_2_route.odb: $(BUILD_DIR)/droute.inputs
	$(call layout_run,flow/route_detail.tcl,$(BUILD_DIR)/7_2_route.log)

# TRUNK REPAIR
# An ECO on the routed design: trunk nets that the detailed route left with
# jogs below M6 are routed again alone.
$(BUILD_DIR)/trunks.inputs: $(BUILD_DIR)/7_2_route.odb flow/route_trunks.tcl flow/clock_wires.tcl $(FLOW_COMMON) $(LAYOUT_HOOKS) FORCE
	$(call stamp_inputs,$(THREADS))

$(BUILD_DIR)/7_3_trunks.odb: $(BUILD_DIR)/trunks.inputs
	$(call layout_run,flow/route_trunks.tcl,$(BUILD_DIR)/7_3_trunks.log)

# FILL AND FINAL VIEWS
$(BUILD_DIR)/final.inputs: $(BUILD_DIR)/7_3_trunks.odb flow/finish.tcl $(LAYOUT_HOOKS) FORCE
	$(call stamp_inputs,$(THREADS))

$(BUILD_DIR)/8_final.gds: $(BUILD_DIR)/final.inputs
	$(call layout_run,flow/finish.tcl,$(BUILD_DIR)/8_final.log)

# PLACEMENT REPORT IN THE MAIN MODE
$(BUILD_DIR)/5_3_place_func_aged.rpt: $(BUILD_DIR)/5_3_place.odb flow/report_place.tcl
	REPORT_MODE=func_aged $(call layout_run,flow/report_place.tcl,$(BUILD_DIR)/5_3_place_func_aged.log)
	sed -n '/^mode /,$$p' $(BUILD_DIR)/5_3_place_func_aged.log > $@

# PICTURE OF THE PLACEMENT
picture: $(BUILD_DIR)/place.png

$(BUILD_DIR)/place.png: $(BUILD_DIR)/5_3_place.odb scripts/picture.tcl
	DEF=$(BUILD_DIR)/5_3_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(picture_run) -log $(BUILD_DIR)/picture.log scripts/picture.tcl

# PICTURE OF THE FINAL LAYOUT
picture-final: $(BUILD_DIR)/final.png

$(BUILD_DIR)/final.png: $(BUILD_DIR)/8_final.gds scripts/picture.tcl
	DEF=$(BUILD_DIR)/8_final.def IMAGE=$@ LAYERS=1 WIDTH=600 QT_QPA_PLATFORM=offscreen \
	  $(picture_run) -log $(BUILD_DIR)/picture_final.log scripts/picture.tcl

# PICTURE OF THE CLOCK NETS
# The clock nets of the final layout alone, on their layers, over the macros.
picture-clocks: $(BUILD_DIR)/clocks.png

$(BUILD_DIR)/clocks.png: $(BUILD_DIR)/8_final.gds scripts/picture.tcl
	DEF=$(BUILD_DIR)/8_final.def IMAGE=$@ LAYERS=1 CLOCKS=1 WIDTH=600 QT_QPA_PLATFORM=offscreen \
	  $(picture_run) -log $(BUILD_DIR)/picture_clocks.log scripts/picture.tcl

# PICTURE FOR THE README
# Macros by role, placed cells and clock trunks of the final layout, written
# to PICTURE_DIR. Highlights and labels need the GUI, so it runs offscreen.
# Cells under a pixel high are not drawn, so the picture is drawn at twice
# its width and then halved.
PICTURE_DIR ?= $(BUILD_DIR)
picture-readme:
	@mkdir -p $(PICTURE_DIR)
	DEF=$(FINAL_DEF) IMAGE=$(PICTURE_DIR)/readme_double.png WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	  $(picture_gui_run) -log $(PICTURE_DIR)/picture_readme.log scripts/picture_readme.tcl
	$(call image_halve,$(PICTURE_DIR)/readme_double.png,$(PICTURE_DIR)/readme.png)

# HAND-OFF VIEWS
# The views that need no sign-off report go into VIEWS_DIR: the abstract, the
# pin order, the parasitics, a timing model for each corner and age in the
# functional mode (one session each), and the constraints of each mode with
# the port budgets written as figures. Those figures are the clock arrivals of
# one timer session for each mode and corner, SDC_JOBS at a time.
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEWS_INPUT ?= $(BUILD_DIR)/8_final.gds
VIEW_SESSIONS := slow:func_aged slow:func_fresh fast:func_aged fast:func_fresh
SDC_MODES := func_aged func_fresh shift_aged shift_fresh
SDC_CORNERS := SS TT FF
SDC_JOBS ?= 4
TIMER_RUN = $(timer_run)
VIEWS_SCRIPTS := flow/views.tcl scripts/sdc_timing.tcl scripts/write_sdc.py $(SDC)

.PHONY: views views-check views-check-test sdc-check sdc-check-test handoff
views: $(VIEWS_DIR)/views.done

$(VIEWS_DIR)/views.done: $(VIEWS_INPUT) $(VIEWS_SCRIPTS)
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/arrivals
	for view in $(VIEW_SESSIONS); do \
	  VIEW_CORNER=$${view%%:*} SIGNOFF_MODE=$${view#*:} VIEWS_DIR=$(VIEWS_DIR) \
	    $(call layout_run,flow/views.tcl,$(VIEWS_DIR)/logs/views_$${view%%:*}_$${view#*:}.log) > /dev/null || exit 1; \
	done
	for mode in $(SDC_MODES); do for corner in $(SDC_CORNERS); do echo $$mode $$corner; done; done \
	  | xargs -P $(SDC_JOBS) -n 2 sh -c 'DEF=$(BUILD_DIR)/8_final.def SPEF=$(VIEWS_DIR)/grazer.spef MODE=$$0 CORNER=$$1 \
	      SDC=$(SDC) STANDALONE=0 RESULT=$(VIEWS_DIR)/arrivals/flow_$$0_$$1.txt \
	      $(TIMER_RUN) -log $(VIEWS_DIR)/logs/flow_$$0_$$1.log scripts/sdc_timing.tcl > /dev/null'
	python3 scripts/write_sdc.py $(SDC) $(VIEWS_DIR)/arrivals $(VIEWS_DIR) $(BUILD_DIR)/8_final.def
	touch $@

# COMMITTED VIEWS
# views/ keeps the abstract, the timing models and the pin order of the
# layout under sign-off (revision 2, make eco-views-update), and
# views/release-1.0/ those of release 1.0. signoff's rebuilt check compares
# them with the views just built.
VIEW_FILES := grazer.lef grazer.pins grazer_SS_aged.lib grazer_SS_fresh.lib grazer_FF_aged.lib grazer_FF_fresh.lib
.PHONY: views-update
views-update: views
	cp $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) views/release-1.0/

# TIMING MODEL CHECK
# Each model is read under a wrapper that drives and captures every port from
# flops, and the same wrapper is timed flat around the routed netlist with
# its parasitics. Every functional data port must time within 2 ps in both,
# or have a line in scripts/views_reasons.txt. views-check-test moves one
# setup arc of the slow aged model by 10 ps and passes only if the check
# fails on that port.
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)/check
VIEWS_CHECK_RUN = $(call layout_run,scripts/views_check.tcl,$(VIEWS_CHECK_DIR)/$(1).log) > /dev/null

views-check: views
	@mkdir -p $(VIEWS_CHECK_DIR)
	python3 scripts/views_wrapper.py $(VIEWS_DIR)/grazer.pins $(VIEWS_DIR)/grazer_SS_aged.lib \
	  $(VIEWS_CHECK_DIR)/wrapper.v $(VIEWS_DIR)/grazer.spef $(VIEWS_CHECK_DIR)/wrapper.spef
	for view in $(VIEW_SESSIONS); do \
	  corner=$${view%%:*}; mode=$${view#*:}; tag=$$(echo $$corner | sed 's/slow/SS/; s/fast/FF/')_$${mode#func_}; \
	  VIEW_CORNER=$$corner VIEW_MODE=$$mode WRAPPER=$(VIEWS_CHECK_DIR)/wrapper.v MODEL=$(VIEWS_DIR)/grazer_$$tag.lib \
	    RESULT=$(VIEWS_CHECK_DIR)/model_$$tag.txt $(call VIEWS_CHECK_RUN,model_$$tag) || exit 1; \
	  VIEW_CORNER=$$corner VIEW_MODE=$$mode WRAPPER=$(VIEWS_CHECK_DIR)/wrapper.v NETLIST=$(BUILD_DIR)/8_final.v \
	    SPEF=$(VIEWS_CHECK_DIR)/wrapper.spef RESULT=$(VIEWS_CHECK_DIR)/flat_$$tag.txt $(call VIEWS_CHECK_RUN,flat_$$tag) || exit 1; \
	done
	python3 scripts/views_compare.py scripts/views_reasons.txt $(VIEWS_CHECK_DIR)/arcs.rst \
	  $(foreach tag,SS_aged SS_fresh FF_aged FF_fresh,$(VIEWS_CHECK_DIR)/model_$(tag).txt $(VIEWS_CHECK_DIR)/flat_$(tag).txt)

views-check-test: views-check
	python3 tests/cases/shift_model_arc.py $(VIEWS_DIR)/grazer_SS_aged.lib $(VIEWS_CHECK_DIR)/shifted.lib 'ev_data[5]' 10
	VIEW_CORNER=slow VIEW_MODE=func_aged WRAPPER=$(VIEWS_CHECK_DIR)/wrapper.v MODEL=$(VIEWS_CHECK_DIR)/shifted.lib \
	  RESULT=$(VIEWS_CHECK_DIR)/model_shifted.txt $(call VIEWS_CHECK_RUN,model_shifted)
	! python3 scripts/views_compare.py scripts/views_reasons.txt $(VIEWS_CHECK_DIR)/arcs_shifted.rst \
	  $(VIEWS_CHECK_DIR)/model_shifted.txt $(VIEWS_CHECK_DIR)/flat_SS_aged.txt > $(VIEWS_CHECK_DIR)/shifted.log
	grep -q '^FAIL SS func_aged input setup u_grazer/ev_data\[5\]' $(VIEWS_CHECK_DIR)/shifted.log

# WRITTEN CONSTRAINTS CHECK
# Each written SDC is read in a plain timer session, without the sign-off
# command's sdc.tcl, and must give the worst slack of the flow's SDC in the
# same mode and corner within 1 ps, over all paths, over the input paths and
# over the output paths, or have a line in scripts/sdc_reasons.txt.
# sdc-check-test moves the early core_clk arrival of one case 5 ps later and
# the late one 5 ps earlier, and passes only if the check fails there.
SDC_CHECK_CORNERS ?= SS FF
SDC_CHECK_DIR ?= $(VIEWS_DIR)/sdc-check
sdc_session = DEF=$(BUILD_DIR)/8_final.def SPEF=$(VIEWS_DIR)/grazer.spef MODE=$(1) CORNER=$(2) SDC=$(3) STANDALONE=1 \
  RESULT=$(4) $(TIMER_RUN) -log $(4:.txt=.log) scripts/sdc_timing.tcl > /dev/null

sdc-check: views
	@mkdir -p $(SDC_CHECK_DIR)
	for mode in $(SDC_MODES); do for corner in $(SDC_CHECK_CORNERS); do echo $$mode $$corner; done; done \
	  | xargs -P $(SDC_JOBS) -n 2 sh -c '$(call sdc_session,$$0,$$1,$(VIEWS_DIR)/grazer_$${0%_*}.sdc,$(SDC_CHECK_DIR)/written_$$0_$$1.txt)'
	python3 scripts/sdc_compare.py scripts/sdc_reasons.txt $(SDC_CHECK_DIR)/sdc.rst \
	  $(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CHECK_CORNERS),\
	    $(VIEWS_DIR)/arrivals/flow_$(mode)_$(corner).txt $(SDC_CHECK_DIR)/written_$(mode)_$(corner).txt))

sdc-check-test: views
	@mkdir -p $(SDC_CHECK_DIR)
	python3 tests/cases/move_arrival.py $(VIEWS_DIR)/grazer_func.sdc $(SDC_CHECK_DIR)/moved.sdc 5
	$(call sdc_session,func_aged,SS,$(SDC_CHECK_DIR)/moved.sdc,$(SDC_CHECK_DIR)/moved_func_aged_SS.txt)
	! python3 scripts/sdc_compare.py scripts/sdc_reasons.txt $(SDC_CHECK_DIR)/moved.rst $(VIEWS_DIR)/arrivals/flow_func_aged_SS.txt \
	  $(SDC_CHECK_DIR)/moved_func_aged_SS.txt > $(SDC_CHECK_DIR)/moved.log
	grep -qE '^FAIL func_aged SS (setup|hold) (inputs|outputs)' $(SDC_CHECK_DIR)/moved.log

# HAND-OFF
# The views above with the GDS, the netlist, the clock wire by layer, the scan
# chains and the fresh-versus-aged table of a full sign-off run
# (SIGNOFF_REPORT, written by make signoff), in HANDOFF_DIR.
HANDOFF_DIR ?= build/handoff
SIGNOFF_REPORT ?= build/signoff/grazer/report.json

handoff: views
	test -f $(SIGNOFF_REPORT) || { echo "handoff: no sign-off report $(SIGNOFF_REPORT)"; exit 1; }
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	cp $(VIEWS_DIR)/grazer.lef $(VIEWS_DIR)/grazer.pins $(VIEWS_DIR)/grazer.spef $(VIEWS_DIR)/*.lib \
	  $(VIEWS_DIR)/grazer_func.sdc $(VIEWS_DIR)/grazer_shift.sdc $(HANDOFF_DIR)/
	cp $(BUILD_DIR)/8_final.gds $(HANDOFF_DIR)/grazer.gds
	cp $(BUILD_DIR)/8_final.v $(HANDOFF_DIR)/grazer.v
	$(MAKE) clock-layers scan-sim
	sed -n '/^clock     kind/,/^CLOCK LAYERS/p' $(CHECKS_DIR)/clock_layers.log > $(HANDOFF_DIR)/clock_wire_by_layer.txt
	grep -q '^CLOCK LAYERS PASSED' $(HANDOFF_DIR)/clock_wire_by_layer.txt
	grep -E '^(chain|SCAN SHIFT)' $(CHECKS_DIR)/scan/scan_shift.log > $(HANDOFF_DIR)/scan_chains.txt
	grep -q '^SCAN SHIFT PASS' $(HANDOFF_DIR)/scan_chains.txt
	python3 scripts/fresh_vs_aged.py $(SIGNOFF_REPORT) "$(SIGNOFF_REPORT)" > $(HANDOFF_DIR)/fresh_vs_aged.rst
	cd $(HANDOFF_DIR) && sha256sum grazer.* grazer_*.sdc *.lib *.txt *.rst > SHA256SUMS
	ls -l $(HANDOFF_DIR)

# FLOORPLAN AND SCAN CHECK
# check-test runs the check on a floorplan that breaks its rules, and passes
# only if the check fails there.
CHECK_RUN = $(check_run)
check: $(BUILD_DIR)/5_3_place.odb
	FLOORPLAN_DEF=$(BUILD_DIR)/2_floorplan.def PLACED_DEF=$(BUILD_DIR)/5_3_place.def \
	  $(CHECK_RUN) -log $(BUILD_DIR)/check_floorplan.log scripts/check_floorplan.tcl
	DEF=$(BUILD_DIR)/2_floorplan.def $(CHECK_RUN) -log $(BUILD_DIR)/utilization_floorplan.log scripts/report_utilization.tcl
	DEF=$(BUILD_DIR)/5_3_place.def $(CHECK_RUN) -log $(BUILD_DIR)/utilization_place.log scripts/report_utilization.tcl

check-test:
	! FLOORPLAN_DEF=tests/cases/bad_floorplan.def PLACED_DEF=tests/cases/bad_floorplan.def \
	  $(CHECK_RUN) scripts/check_floorplan.tcl

# VERIFICATION AND SIGN-OFF
# Each signoff run gets its own folder, because a run empties the folder it writes.
SIGNOFF_CONFIG := signoff/grazer.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: bench early equiv model docs ci signoff signoff-release-1.1 signoff-release-1.0 flow-result flow-result-test reset-sim reset-sim-test own-checks own-checks-test

bench:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff-bench

early: $(BUILD_DIR)/5_3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/5_3_place.def --out build/signoff-early

# The final netlist of the flow against the RTL, with the hints of the
# synthesis run.
equiv: $(BUILD_DIR)/8_final.gds
	$(equiv_run) $(BUILD_DIR)/8_final.v build/equiv $(BUILD_DIR)/synth/hints

model:
	$(MAKE) -C model/protocol model
	python3 model/grazer_ref.py --self-test
	python3 model/grazer_perf.py

docs:
	mkdir -p build/docs
	for file in README.rst doc/*.rst model/README.rst tools/README.rst views/README.rst eco/1-peak/unit/README.rst; do \
	  python3 -m docutils --halt=warning $$file build/docs/$$(echo $$file | tr / _).html || exit 1; \
	done

# FLOW RESULT
# CI fails on router violations or negative slack at the end of routing that
# signoff/pending does not list. flow-result-test runs the check on a case
# that has both and passes only if the check fails there.
flow-result: $(BUILD_DIR)/7_3_trunks.odb
	python3 scripts/check_flow.py $(BUILD_DIR)/7_3_trunks_drc.rpt $(BUILD_DIR)/7_3_trunks_result.txt signoff/pending

flow-result-test:
	! python3 scripts/check_flow.py tests/cases/flow_result/route_drc.rpt tests/cases/flow_result/route_result.txt \
	  tests/cases/flow_result/pending

# FOUR-STATE RESET SIMULATION
# reset-sim-test holds the opcode table's clock gate closed while the core is
# in reset and passes only if the check then reports unknown outputs.
RESET_SIM_DIR ?= build/reset-sim
RESET_SIM_TB ?= tb/reset_four_state_tb.sv
RESET_SIM_FILES = $(RTL_FILES) tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $(RESET_SIM_TB)

reset-sim:
	@mkdir -p $(RESET_SIM_DIR)
	$(call reset_sim_run,reset_four_state_tb,$(RESET_SIM_FILES),,$(RESET_SIM_DIR)/reset.log) \
	  || { grep -E '^RESET FOUR-STATE|ERROR' $(RESET_SIM_DIR)/reset.log | head -40; exit 1; }
	grep '^RESET FOUR-STATE PASS' $(RESET_SIM_DIR)/reset.log

reset-sim-test:
	@mkdir -p $(RESET_SIM_DIR)
	! $(call reset_sim_run,reset_four_state_tb,$(RESET_SIM_FILES),+fault=table_gate,$(RESET_SIM_DIR)/fault.log)
	grep '^RESET FOUR-STATE FAIL' $(RESET_SIM_DIR)/fault.log

# OWN CHECKS ON THE FINAL LAYOUT
own-checks: final check scan-sim slvt-share clock-layers clock-spacing clock-report reset-sim views-check sdc-check
own-checks-test: check-test scan-sim-test slvt-share-test clock-layers-test clock-spacing-test clock-report-test reset-sim-test flow-result-test cell-origin-test

# CI builds release 1.0 to its final views and runs the revision 2 ECO on
# it through routing and its repair, with equivalence, the testbench of
# the patched copy and the unit testbench of PEAK with its faults.
ci: docs bench check-test early route flow-result final equiv own-checks-test eco-bench eco-flow-result eco-equiv \
  eco-unit eco-unit-test eco2-bench eco2-flow-result eco2-equiv eco2-equiv-test reg-reset-sim reg-reset-sim-test

# SIGN-OFF
# make signoff builds release 1.0's database, runs revision 2's ECO and the
# sampled-reset ECO on it and signs off the result with the last ECO's
# configuration. The committed views are compared with the ECO's (signoff's
# rebuilt check), so they are built first. The own checks run beside the
# sign-off run and after it whatever its verdict, and either failure fails
# the target. The hand-off follows, since its fresh-versus-aged table reads
# the run's report.
# SIGNOFF_FLAGS passes --release or --record to the run.
SIGNOFF_FLAGS ?=
signoff: eco2-final eco2-synth eco2-views
	status=0; \
	  { $(MAKE) eco2-own-checks > build/eco2-own-checks.log 2>&1; echo $$? > build/eco2-own-checks.status; } & \
	  signoff run $(ECO2_CONFIG) -j 4 -D base=$(ECO_BUILD_DIR) -D build=$(ECO2_BUILD_DIR) -D views=$(ECO2_VIEWS_DIR) \
	    $(SIGNOFF_FLAGS) --out build/signoff/grazer-eco2 || status=1; \
	  wait; cat build/eco2-own-checks.log; test "$$(cat build/eco2-own-checks.status)" = 0 || status=1; \
	  $(MAKE) eco2-handoff || status=1; exit $$status

# SIGN-OFF OF RELEASE 1.1
# Release 1.1 as it was signed off, from the same checkout. Its views are in
# views/release-1.1.
signoff-release-1.1: eco-final eco-synth eco-views
	status=0; \
	  { $(MAKE) eco-own-checks > build/eco1-own-checks.log 2>&1; echo $$? > build/eco1-own-checks.status; } & \
	  signoff run $(ECO_CONFIG) -j 4 -D release=$(BUILD_DIR) -D build=$(ECO_BUILD_DIR) -D views=$(ECO_VIEWS_DIR) \
	    $(SIGNOFF_FLAGS) --out build/signoff/grazer-eco1 || status=1; \
	  wait; cat build/eco1-own-checks.log; test "$$(cat build/eco1-own-checks.status)" = 0 || status=1; \
	  $(MAKE) eco-handoff || status=1; exit $$status

# SIGN-OFF OF RELEASE 1.0
# Release 1.0 as it was signed off, from the same checkout.
signoff-release-1.0: final views
	status=0; signoff run $(SIGNOFF_CONFIG) -j 4 -D build=$(BUILD_DIR) -D views=$(VIEWS_DIR) $(SIGNOFF_FLAGS) \
	  --out build/signoff/grazer || status=1; \
	  $(MAKE) own-checks || status=1; \
	  $(MAKE) handoff SIGNOFF_REPORT=build/signoff/grazer/report.json HANDOFF_DIR=build/handoff-release-1.0 \
	  || status=1; exit $$status

include eco/1-peak/eco.mk
include eco/1-peak/unit/unit.mk
include eco/2-reset/eco.mk
include tb/reg_reset.mk
