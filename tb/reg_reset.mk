# REGISTER ACCESS CUT BY A REG_CLK RESET
# reg-reset-sim-test runs the check on the revision 2 RTL in ECO_BUILD_DIR/src,
# whose access strobes take the handshake reset without sampling it, and
# passes only if the check then reports changes between core_clk edges.
.PHONY: reg-reset-sim reg-reset-sim-test

REG_RESET_DIR ?= build/reg-reset
REG_RESET_TB ?= tb/reg_reset_access_tb.sv
REG_RESET_RTL_FILES ?= $(addprefix build/eco2/src/,$(RELEASE_RTL_FILES))
REG_RESET_MODELS = tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

reg-reset-sim: $(REG_RESET_RTL_FILES)
	@mkdir -p $(REG_RESET_DIR)
	$(call reset_sim_run,reg_reset_access_tb,$(REG_RESET_RTL_FILES) $(REG_RESET_MODELS) $(REG_RESET_TB),,$(REG_RESET_DIR)/access.log) \
	  || { grep -E '^REG RESET ACCESS|ERROR' $(REG_RESET_DIR)/access.log | head -40; exit 1; }
	grep '^REG RESET ACCESS PASS' $(REG_RESET_DIR)/access.log

reg-reset-sim-test: $(ECO_BUILD_DIR)/src/applied
	@mkdir -p $(REG_RESET_DIR)
	! $(call reset_sim_run,reg_reset_access_tb,$(ECO_RTL_FILES) $(REG_RESET_MODELS) $(REG_RESET_TB),,$(REG_RESET_DIR)/unsampled.log)
	grep '^REG RESET ACCESS FAIL' $(REG_RESET_DIR)/unsampled.log
