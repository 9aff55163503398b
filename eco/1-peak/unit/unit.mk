# UNIT TESTBENCH OF PEAK
# The patched lock table and register unit with their ports driven directly,
# which fills the lock table to 64 locks and the parking lists to 512.
# eco-unit-test runs the bench on each fault patch and passes only if the
# bench fails on every one of them.
.PHONY: eco-unit eco-unit-test

ECO_BUILD_DIR ?= build/eco1
UNIT_DIR := eco/1-peak/unit
UNIT_BUILD_DIR := build/eco-unit
UNIT_RTL := grz_pkg.sv grz_sync.sv grz_reset_sync.sv grz_clock_gate.sv grz_lock_table.sv grz_regs.sv
UNIT_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
UNIT_FAULTS := peak_clear peak_locks_stuck peak_locks_bit5

# The fault patches name the patched copy by its path under the default
# ECO_BUILD_DIR, so each scratch copy is laid out under that path.
UNIT_FAULT_RTL := build/eco1/src/rtl

# unit_files RTL_DIR: the bench's sources with the RTL from RTL_DIR
unit_files = $(addprefix $(1)/,$(UNIT_RTL)) $(UNIT_CELLS) $(UNIT_DIR)/peak_unit_tb.sv

eco-unit: $(ECO_BUILD_DIR)/src/applied
	@mkdir -p $(UNIT_BUILD_DIR)
	$(call reset_sim_run,peak_unit_tb,$(call unit_files,$(ECO_BUILD_DIR)/src/rtl),,$(UNIT_BUILD_DIR)/unit.log) \
	  || { grep -i -E 'PEAK UNIT|error|fatal' $(UNIT_BUILD_DIR)/unit.log | head -20; exit 1; }
	! grep -i -E 'error|fatal' $(UNIT_BUILD_DIR)/unit.log
	grep '^PEAK UNIT PASS' $(UNIT_BUILD_DIR)/unit.log

eco-unit-test: $(ECO_BUILD_DIR)/src/applied
	@mkdir -p $(UNIT_BUILD_DIR)
	status=0; \
	for fault in $(UNIT_FAULTS); do \
	  copy=$(UNIT_BUILD_DIR)/fault-$$fault; \
	  rm -rf $$copy && mkdir -p $$copy/$(UNIT_FAULT_RTL); \
	  cp $(addprefix $(ECO_BUILD_DIR)/src/rtl/,$(UNIT_RTL)) $$copy/$(UNIT_FAULT_RTL)/; \
	  if ! patch -p1 -s -d $$copy < eco/1-peak/faults/$$fault.patch; then \
	    echo "$$fault: patch does not apply"; status=1; \
	  elif $(call reset_sim_run,peak_unit_tb,$(call unit_files,$$copy/$(UNIT_FAULT_RTL)),,$$copy/unit.log); then \
	    echo "$$fault: bench passed"; status=1; \
	  elif grep -q '^PEAK UNIT FAIL' $$copy/unit.log; then \
	    echo "$$fault: caught, $$(grep -m1 '^PEAK UNIT FAIL' $$copy/unit.log)"; \
	  else \
	    echo "$$fault: bench did not run to a check"; tail -5 $$copy/unit.log; status=1; \
	  fi; \
	done; \
	exit $$status
