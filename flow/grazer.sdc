# MODE
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func_aged func_fresh shift_aged shift_fresh flow}} {
  error "grazer.sdc: unknown mode '$mode'"
}
set shift [string match shift_* $mode]
set aged [expr {$mode ne "func_fresh" && $mode ne "shift_fresh"}]

# CLOCKS
set core_period [expr {$shift ? 10000 : 909}]
set reg_period [expr {$shift ? 10000 : 4000}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DESIGN RULES
set_max_transition 100 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {$aged} {
  set_timing_derate -late -cell_delay -data 1.1235
  set_timing_derate -late -cell_delay -clock 1.092
}

# The SRAMs have a typical view only, so they carry 10% each way, and the aged
# late figure adds the 7% data-cell aging on top.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay [expr {$aged ? 1.177 : 1.10}] $sram_cells

# TEST CONTROLS
# Shift modes hold the scan enable and the reset bypass on, functional modes
# hold both off.
if {$mode ne "flow"} {
  set_case_analysis [expr {$shift ? 1 : 0}] [get_ports {scan_en test_mode}]
}
# The flow variant leaves scan_en free so that shift paths get hold repair, but
# holds the reset bypass off, since through it a raw reset pin would reach
# ev_ready and rp_ack within the functional reset bound.
if {$mode eq "flow"} {
  set_case_analysis 0 [get_ports test_mode]
}

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set reg_ref [at_mean_arrival reg_clk]

if {$shift} {
  set event_budget [expr {0.4 * $core_period}]
  set result_budget [expr {0.4 * $core_period}]
  set register_budget [expr {0.4 * $reg_period}]
} else {
  set event_budget 360
  set result_budget 410
  set register_budget 2000
}

# EVENTS
set_input_delay {*}$core_ref -max $event_budget [get_ports {ev_valid ev_data[*]}]
set_input_delay {*}$core_ref -min 0 [get_ports {ev_valid ev_data[*]}]
set_output_delay {*}$core_ref -max $event_budget [get_ports ev_ready]
set_output_delay {*}$core_ref -min 0 [get_ports ev_ready]

# RESULTS
set_input_delay {*}$core_ref -max $result_budget [get_ports res_ready]
set_input_delay {*}$core_ref -min 0 [get_ports res_ready]
set_output_delay {*}$core_ref -max $result_budget [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_ref -min 0 [get_ports {res_valid res_data[*]}]

# REGISTER PORT
set_input_delay {*}$reg_ref -max $register_budget [get_ports {rp_req rp_we rp_addr[*] rp_wdata[*]}]
set_input_delay {*}$reg_ref -min 0 [get_ports {rp_req rp_we rp_addr[*] rp_wdata[*]}]
set_output_delay {*}$reg_ref -max $register_budget [get_ports {rp_ack rp_rdata[*]}]
set_output_delay {*}$reg_ref -min 0 [get_ports {rp_ack rp_rdata[*]}]

# FLOW HOLD ON INPUTS
# The flow times both corners in one session, so its port budgets take a
# reference register that suits both, while sign-off picks one at each
# corner. On layout 12, ev_data[99] kept 6.49 ps of hold in the flow and
# missed by 0.08 ps in sign-off run p12, with the reference clock 3.7 ps
# earlier and the capture clock 2.3 ps later there. The flow therefore
# judges input hold 10 ps early.
if {$mode eq "flow"} {
  set_input_delay {*}$core_ref -min -10 [get_ports {ev_valid ev_data[*] res_ready}]
  set_input_delay {*}$reg_ref -min -10 [get_ports {rp_req rp_we rp_addr[*] rp_wdata[*]}]
}

# TEST PORTS
# Chain 15 holds the reg_clk flops, so its ports are timed on that clock.
set core_test_budget [expr {0.4 * $core_period}]
set reg_test_budget [expr {0.4 * $reg_period}]
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_ref -max $core_test_budget $core_test_inputs
set_input_delay {*}$core_ref -min 0 $core_test_inputs
set_output_delay {*}$core_ref -max $core_test_budget $core_test_outputs
set_output_delay {*}$core_ref -min 0 $core_test_outputs
set_input_delay {*}$reg_ref -max $reg_test_budget [get_ports {scan_in[15]}]
set_input_delay {*}$reg_ref -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_ref -max $reg_test_budget [get_ports {scan_out[15]}]
set_output_delay {*}$reg_ref -min 0 [get_ports {scan_out[15]}]

# In the flow variant the free scan enable is timed on core_clk, and the
# functional periods of the two clocks have no common edge. Its paths to the
# reg_clk flops are left out there, and every signoff mode holds it constant.
if {$mode eq "flow"} {
  set_false_path -from [get_ports scan_en] -to [get_clocks reg_clk]
}
# Its setup paths at the functional period exist in no signoff mode, since the
# shift modes hold it at 1 and the functional modes at 0, so the flow keeps
# only its hold paths. They would otherwise reach the clock gates, which the
# tree clocks about 200 ps ahead of their flops.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}

# RESETS
if {$shift} {
  # The tester holds both resets released while it shifts, so no reset path
  # switches in the shift modes.
  set_case_analysis 1 [get_ports {core_rst_n reg_rst_n}]
} else {
  # Both reset pins are asynchronous to both clocks, and their paths to the
  # synchronizers are bounded by one core period.
  set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
  # No hold check on the asynchronous reset pins, whose edges have no fixed phase.
  set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
  # Reset assertion reaches ev_ready, res_valid and rp_ack only through the
  # synchronizers' asynchronous clear, which the timer does not follow, since
  # the test-mode bypass ends at a constant in these modes. No port-to-port
  # path from the reset pins is left to except (signoff exceptions, make
  # early on layout 4).
}

# REGISTER PORT CROSSINGS
# The toggle handshake in u_regs carries the request toggle, and the write
# enable, address and data held beside it, from reg_clk into core_clk. These
# launches are bounded by one core period.
set reg_to_core [get_cells {u_regs.request_toggle* u_regs.held_*}]
set_max_delay 909 -ignore_clock_latency -from $reg_to_core -to [get_clocks core_clk]
# No hold check on the request toggle and held data, which are stable when sampled.
set_false_path -hold -from $reg_to_core -to [get_clocks core_clk]

# The answer toggle and the read data held beside it return to reg_clk the same way.
set core_to_reg [get_cells {u_regs.answer_toggle* u_regs.answer_rdata*}]
set_max_delay 909 -ignore_clock_latency -from $core_to_reg -to [get_clocks reg_clk]
# No hold check on the answer toggle and held read data, which are stable when sampled.
set_false_path -hold -from $core_to_reg -to [get_clocks reg_clk]
