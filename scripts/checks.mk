# OWN CHECKS
# Targets of the requirements that signoff does not measure. Each -test target
# runs its check on a broken case and passes only if the check fails there for
# the reason that the case was built for.
FINAL_NETLIST ?= $(BUILD_DIR)/8_final.v
FINAL_DEF ?= $(BUILD_DIR)/8_final.def
CHECKS_DIR ?= $(BUILD_DIR)/checks
SCAN_NETLIST ?= $(FINAL_NETLIST)
SLVT_DEF ?= $(FINAL_DEF)
CLOCK_DEF ?= $(FINAL_DEF)
OWN_CHECK_RUN = $(check_run)
SCAN_LIBS := $(foreach vt,LVT SLVT RVT,$(foreach lib,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(lib)))
SRAM_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv

.PHONY: scan-sim scan-sim-test slvt-share slvt-share-test clock-layers clock-layers-test clock-spacing clock-spacing-test clock-report clock-report-test worst-paths worst-paths-test clock-levels

# SCAN SHIFT
# scan_shift NETLIST,DIR traces the chains, builds the cell models from
# Liberty and shifts every chain in the simulator.
scan_shift = { mkdir -p $(2) && rm -f $(2)/scan_shift.log \
  && python3 scripts/scan_chains.py $(1) $(2) \
  && $(call scan_models_run,$(2)/liberty_cells.v,$(SCAN_LIBS)) > $(2)/models.log 2>&1 \
  && SCAN_SIM_DIR=$(2) tclsh scripts/scan_cells.tcl \
  && { $(call scan_sim_run,$(2),-v $(2)/cells.v $(SRAM_MODELS) $(1) scripts/scan_shift_tb.sv -f $(2)/chains.f) \
         > $(2)/scan_shift.log 2>&1; status=$$?; grep -E '^(chain|SCAN SHIFT)|ERROR' $(2)/scan_shift.log; \
       test $$status -eq 0; } \
  && grep -q '^SCAN SHIFT PASS' $(2)/scan_shift.log; }

scan-sim:
	$(call scan_shift,$(SCAN_NETLIST),$(CHECKS_DIR)/scan)

# One netlist has a scan input moved onto the flop's D net, the other a scan
# enable tied low. The chain trace sees only the first.
scan-sim-test:
	@mkdir -p $(CHECKS_DIR)/scan-si $(CHECKS_DIR)/scan-se
	python3 tests/cases/break_scan_chain.py $(SCAN_NETLIST) $(CHECKS_DIR)/scan-si/broken.v si
	! $(call scan_shift,$(CHECKS_DIR)/scan-si/broken.v,$(CHECKS_DIR)/scan-si)
	grep -q '^SCAN SHIFT FAIL chain' $(CHECKS_DIR)/scan-si/scan_shift.log
	python3 tests/cases/break_scan_chain.py $(SCAN_NETLIST) $(CHECKS_DIR)/scan-se/broken.v se
	! $(call scan_shift,$(CHECKS_DIR)/scan-se/broken.v,$(CHECKS_DIR)/scan-se)
	grep -q '^SCAN SHIFT FAIL chain' $(CHECKS_DIR)/scan-se/scan_shift.log

# SLVT SHARE
slvt-share:
	@mkdir -p $(CHECKS_DIR)
	DEF=$(SLVT_DEF) $(OWN_CHECK_RUN) -log $(CHECKS_DIR)/slvt_share.log scripts/check_slvt_share.tcl

slvt-share-test:
	@mkdir -p $(CHECKS_DIR)
	! DEF=tests/cases/slvt_heavy.def $(OWN_CHECK_RUN) -log $(CHECKS_DIR)/slvt_share_test.log scripts/check_slvt_share.tcl
	grep -q '^FAIL SLVT share' $(CHECKS_DIR)/slvt_share_test.log

# CLOCK WIRE BY LAYER
clock-layers:
	@mkdir -p $(CHECKS_DIR)
	DEF=$(CLOCK_DEF) $(OWN_CHECK_RUN) -log $(CHECKS_DIR)/clock_layers.log scripts/check_clock_layers.tcl

clock-layers-test:
	@mkdir -p $(CHECKS_DIR)
	! DEF=tests/cases/bad_clock_layers.def $(OWN_CHECK_RUN) -log $(CHECKS_DIR)/clock_layers_test.log \
	  scripts/check_clock_layers.tcl
	grep -q 'trunk nets have wire off M6/M7 beyond pin access: clk_root' $(CHECKS_DIR)/clock_layers_test.log

# CLOCK TRUNK SPACING
# The trunks' double spacing on M6 and M7, from the final DEF. The failing
# case runs a signal wire one track beside a trunk; the passing case two.
SPACING_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

clock-spacing:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_trunk_spacing.py $(CLOCK_DEF) $(SPACING_LEFS) > $(CHECKS_DIR)/clock_spacing.log; \
	  status=$$?; head -25 $(CHECKS_DIR)/clock_spacing.log; tail -1 $(CHECKS_DIR)/clock_spacing.log; exit $$status

clock-spacing-test:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_trunk_spacing.py tests/cases/trunk_spacing/bad.def $(SPACING_LEFS) \
	  > $(CHECKS_DIR)/clock_spacing_test.log; test $$? -eq 1
	grep -q '^  M6 trunk beside signal: gap 0.032 um' $(CHECKS_DIR)/clock_spacing_test.log
	python3 scripts/check_trunk_spacing.py tests/cases/trunk_spacing/good.def $(SPACING_LEFS)

# CLOCK INSERTION, SKEW AND SLEW
# One run a corner on the final layout in the main mode, with the wires
# extracted; each fails on a clock slew over 60 ps at a register or macro
# clock pin, and on a sink net without extracted wire. The failing case
# drives 240 unrouted flops from one small buffer, and fails both ways.
CLOCK_REPORT_RUN = PLATFORM_DIR=$(PLATFORM_DIR) SLEW_LIMIT_PS=60 $(timer_run)

clock-report:
	@mkdir -p $(CHECKS_DIR)
	for corner in SS TT FF; do \
	  DEF=$(CLOCK_DEF) SDC=flow/grazer.sdc MODE=func_aged CORNER=$$corner CLOCKS="core_clk reg_clk" \
	    SPEF=$(CHECKS_DIR)/clocks_$$corner.spef \
	    $(CLOCK_REPORT_RUN) -log $(CHECKS_DIR)/clocks_$$corner.log scripts/report_clocks.tcl > /dev/null \
	    || status=1; \
	  sed -n '/^corner /,$$p' $(CHECKS_DIR)/clocks_$$corner.log | grep -v '^\[' ; \
	done; exit $${status:-0}

clock-report-test:
	@mkdir -p $(CHECKS_DIR)/clock-case
	python3 tests/cases/clock_fanout.py $(CHECKS_DIR)/clock-case/case.def
	! DEF=$(CHECKS_DIR)/clock-case/case.def SDC=tests/cases/clock_fanout.sdc MODE=func_aged CORNER=SS CLOCKS=core_clk \
	  SPEF=$(CHECKS_DIR)/clock-case/case.spef \
	  $(CLOCK_REPORT_RUN) -log $(CHECKS_DIR)/clock-case/report.log scripts/report_clocks.tcl > /dev/null
	grep -q '^FAIL 240 sinks of core_clk have clock slew over 60 ps' $(CHECKS_DIR)/clock-case/report.log
	grep -q '^FAIL 1 clock nets have no extracted wire' $(CHECKS_DIR)/clock-case/report.log

# WORST PATHS AND CLOCK LEVELS
# The worst setup paths at SS in func_aged and the worst hold paths at FF in
# every mode, one session each, on the final layout with a sign-off run's
# parasitics, and each session's worst slack against that run's. The clock
# levels split the core_clk insertion at SS by level of the tree.
SIGNOFF_RUN ?= build/signoff/grazer
SPEF_DIR ?= $(SIGNOFF_RUN)/parasitics
PATHS_DIR ?= $(BUILD_DIR)/paths
PATHS_COUNT ?= 10
HOLD_MODES ?= func_aged func_fresh shift_aged shift_fresh
worst-paths worst-paths-test clock-levels: THREADS = 4

# worst_paths CHECK,MODE,CORNER,RUN,SPEF_DIR,DIR: one session and its log.
worst_paths = ODB=$(BUILD_DIR)/8_final.odb SIGNOFF_RUN=$(4) SPEF=$(5)/$(3).spef SDC=flow/grazer.sdc \
  CHECK=$(1) MODE=$(2) CORNER=$(3) COUNT=$(PATHS_COUNT) OUT=$(6) \
  $(call layout_run,scripts/report_worst_paths.tcl,$(6)/$(1)_$(2)_$(3).log) > /dev/null

# A session counts only when its log ends with the table and the comparison.
worst-paths:
	@mkdir -p $(PATHS_DIR)
	status=0; \
	for session in setup,func_aged,SS $(foreach mode,$(HOLD_MODES),hold,$(mode),FF); do \
	  set -- $$(echo $$session | tr , ' '); check=$$1; mode=$$2; corner=$$3; \
	  log=$(PATHS_DIR)/$${check}_$${mode}_$${corner}.log; rm -f $$log; \
	  $(call worst_paths,$${check},$${mode},$${corner},$(SIGNOFF_RUN),$(SPEF_DIR),$(PATHS_DIR)) || status=1; \
	  sed -n '/^WORST /,$$p' $$log | grep -v '^\['; \
	  grep -h '^FAIL' $$log; \
	  grep -q '^WORST PATHS DONE' $$log || status=1; \
	done; exit $$status

clock-levels:
	@mkdir -p $(PATHS_DIR)
	ODB=$(BUILD_DIR)/8_final.odb SIGNOFF_RUN=$(SIGNOFF_RUN) SPEF=$(SPEF_DIR)/SS.spef SDC=flow/grazer.sdc \
	  MODE=func_aged CORNER=SS CLOCK=core_clk \
	  $(call layout_run,scripts/report_clock_levels.tcl,$(PATHS_DIR)/clock_levels_SS.log) > /dev/null; \
	  status=$$?; sed -n '/^CLOCK LEVELS/,$$p' $(PATHS_DIR)/clock_levels_SS.log | grep -v '^\['; \
	  grep -h '^FAIL' $(PATHS_DIR)/clock_levels_SS.log; exit $$status

# One run folder lacks its parasitics, the other has a cut-off report.json,
# and the clock levels are asked for a clock without a port.
worst-paths-test:
	@mkdir -p $(PATHS_DIR)/no-spef $(PATHS_DIR)/cut-report
	! $(call worst_paths,setup,func_aged,SS,$(SIGNOFF_RUN),$(PATHS_DIR)/no-spef,$(PATHS_DIR)/no-spef)
	grep -q '^FAIL missing file .*no-spef/SS.spef' $(PATHS_DIR)/no-spef/setup_func_aged_SS.log
	head -c 2000 $(SIGNOFF_RUN)/report.json > $(PATHS_DIR)/cut-report/report.json
	! $(call worst_paths,setup,func_aged,SS,$(PATHS_DIR)/cut-report,$(SPEF_DIR),$(PATHS_DIR)/cut-report)
	grep -q '^FAIL cannot parse .*cut-report/report.json' $(PATHS_DIR)/cut-report/setup_func_aged_SS.log
	! ODB=$(BUILD_DIR)/8_final.odb SIGNOFF_RUN=$(SIGNOFF_RUN) SPEF=$(SPEF_DIR)/SS.spef SDC=flow/grazer.sdc \
	  MODE=func_aged CORNER=SS CLOCK=no_clock \
	  $(call layout_run,scripts/report_clock_levels.tcl,$(PATHS_DIR)/cut-report/clock_levels.log) > /dev/null
	grep -q '^FAIL no net on the port no_clock' $(PATHS_DIR)/cut-report/clock_levels.log

# CELL ORIGIN
# Lists the instances of every stage checkpoint, one layout tool session
# each, then places every cell of the final layout by the stage at which it
# first appears and the name that its command gave it. The sign-off report
# beside SIGNOFF_REPORT gives the totals to agree with and the power table;
# set SIGNOFF_REPORT empty to leave both out.
CELL_ORIGIN_DIR ?= $(BUILD_DIR)/cell-origin
CELL_ORIGIN_POWER = $(if $(SIGNOFF_REPORT),$(dir $(SIGNOFF_REPORT))power/instances.tsv)
CELL_ORIGIN_STAGES := 2_floorplan 3_pdn 4_scan 5_1_global 5_2_stitch 5_3_place 6_1_tree 6_2_reorder 6_3_cts \
  7_1_groute 7_2_route 7_3_trunks 8_final
cell_origin_report = LIST_DIR=$(1) STAGES="$(2)" TOTALS=$(3) POWER_TSV=$(4) ORIGIN_TSV=$(1)/origin.tsv \
  tclsh scripts/report_cell_origin.tcl > $(1)/report.txt; status=$$?; cat $(1)/report.txt; exit $$status

.PHONY: cell-origin cell-origin-test

# A listing needs one thread only.
cell-origin: THREADS = 1
cell-origin:
	@mkdir -p $(CELL_ORIGIN_DIR)
	CHECKPOINT=$(BUILD_DIR)/1_synth.v TOP=grazer LIST=$(CELL_ORIGIN_DIR)/1_synth.tsv \
	  $(call layout_run,scripts/report_cell_origin.tcl,$(CELL_ORIGIN_DIR)/1_synth.log) > /dev/null
	for stage in $(CELL_ORIGIN_STAGES); do \
	  CHECKPOINT=$(BUILD_DIR)/$$stage.odb LIST=$(CELL_ORIGIN_DIR)/$$stage.tsv \
	    $(call layout_run,scripts/report_cell_origin.tcl,$(CELL_ORIGIN_DIR)/$$stage.log) > /dev/null || exit 1; \
	done
	$(call cell_origin_report,$(CELL_ORIGIN_DIR),1_synth $(CELL_ORIGIN_STAGES),$(SIGNOFF_REPORT),$(CELL_ORIGIN_POWER))

# The case has a cell under a name that no repair command gives, and a
# report whose placed-cell count is one short. Each alone must fail.
CELL_ORIGIN_CASE := tests/cases/cell_origin
CELL_ORIGIN_CASE_STAGES := 1_synth 2_floorplan 5_3_place 6_1_tree 7_2_route 8_final

cell-origin-test:
	@mkdir -p $(CHECKS_DIR)/cell-origin-good $(CHECKS_DIR)/cell-origin-unknown $(CHECKS_DIR)/cell-origin-totals
	cp $(CELL_ORIGIN_CASE)/*.tsv $(CHECKS_DIR)/cell-origin-good/
	( $(call cell_origin_report,$(CHECKS_DIR)/cell-origin-good,$(CELL_ORIGIN_CASE_STAGES),$(CELL_ORIGIN_CASE)/report.json,) )
	cp $(CELL_ORIGIN_CASE)/*.tsv $(CHECKS_DIR)/cell-origin-unknown/
	cat $(CELL_ORIGIN_CASE)/unknown_cell.tsv >> $(CHECKS_DIR)/cell-origin-unknown/7_2_route.tsv
	cat $(CELL_ORIGIN_CASE)/unknown_cell.tsv >> $(CHECKS_DIR)/cell-origin-unknown/8_final.tsv
	! ( $(call cell_origin_report,$(CHECKS_DIR)/cell-origin-unknown,$(CELL_ORIGIN_CASE_STAGES),$(CELL_ORIGIN_CASE)/report.json,) )
	grep -q '^FAIL 1 cells of no known origin, such as eco_fix7 ' $(CHECKS_DIR)/cell-origin-unknown/report.txt
	cp $(CELL_ORIGIN_CASE)/*.tsv $(CHECKS_DIR)/cell-origin-totals/
	! ( $(call cell_origin_report,$(CHECKS_DIR)/cell-origin-totals,$(CELL_ORIGIN_CASE_STAGES),$(CELL_ORIGIN_CASE)/report_short.json,) )
	grep -q '^FAIL placed_cells is 10 here and 9 in ' $(CHECKS_DIR)/cell-origin-totals/report.txt
