`timescale 1ns/1ps

module reset_four_state_tb;
  import grz_pkg::*;

  localparam real REG_PERIOD = 4.0;
  localparam real RESET_NS = 8.0;                // minimum reset length of either domain
  localparam int  READY_LIMIT = 600;             // core cycles from release to ev_ready
  localparam int  RESULT_LIMIT = 300;
  localparam int  ACK_LIMIT = 20;                // reg_clk cycles
  localparam int  TAIL_CYCLES = 100;
  localparam logic [31:0] ID_VALUE = {16'h475A, 8'h01, 8'(LANES)};

  // PLUSARGS
  // +reset_ns=N changes the length of every reset pulse, and +fault=table_gate
  // closes the opcode table's clock gate while the core domain is in reset.
  // Both exist to show that the check fails on a bad reset.
  real   reset_ns = RESET_NS;
  string fault = "none";

  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("fault=%s", fault));
  end

  // CLOCKS
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  // core_clk at 0.909 ns, in whole picoseconds
  initial begin
    forever begin
      #0.455 core_clk = 1'b1;
      #0.454 core_clk = 1'b0;
    end
  end

  // reg_clk starts at an odd phase, unrelated to core_clk
  initial begin
    #1.37;
    forever begin
      #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
    end
  end

  // DEVICE UNDER TEST
  logic         core_rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic         ev_valid = 1'b0;
  logic [127:0] ev_data = '0;
  logic         res_ready = 1'b1;
  logic         rp_req = 1'b0;
  logic         rp_we = 1'b0;
  logic [11:0]  rp_addr = '0;
  logic [31:0]  rp_wdata = '0;
  logic         ev_ready;
  logic         res_valid;
  logic [127:0] res_data;
  logic         rp_ack;
  logic [31:0]  rp_rdata;
  logic [15:0]  scan_out;

  grazer dut (
    .core_clk   (core_clk),
    .reg_clk    (reg_clk),
    .core_rst_n (core_rst_n),
    .reg_rst_n  (reg_rst_n),
    .ev_valid   (ev_valid),
    .ev_ready   (ev_ready),
    .ev_data    (ev_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .rp_req     (rp_req),
    .rp_we      (rp_we),
    .rp_addr    (rp_addr),
    .rp_wdata   (rp_wdata),
    .rp_ack     (rp_ack),
    .rp_rdata   (rp_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  // FAULT INJECTION
  // The gate is held closed for as long as the synchronized core reset lasts,
  // which is the fault that leaves gated flops at their start state.
  initial begin
    #0.001;
    if (fault == "table_gate") begin
      forever begin
        wait (dut.u_regs.rst_n === 1'b0);
        force dut.u_regs.u_gate_table.enable = 1'b0;
        wait (dut.u_regs.rst_n === 1'b1);
        release dut.u_regs.u_gate_table.enable;
      end
    end
  end

  // REPORTING
  string phase = "start";
  bit    watching = 1'b0;
  int    errors = 0;
  int    unknown_samples = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("RESET FOUR-STATE ERROR [%s] t=%0.3f ns: %s", phase, $realtime, message);
  endfunction

  // UNKNOWN OUTPUTS
  // Sampled 1 ps after every edge of either clock, from the first reset on.
  // ev_ready, res_valid and rp_ack are the one-bit outputs, and scan_out is
  // tied low. Data outputs count only while their valid is high.
  task automatic sample(string clock);
    if (!watching)
      return;
    if ($isunknown({ev_ready, res_valid, rp_ack, scan_out})) begin
      unknown_samples++;
      fail($sformatf("at a %s edge: ev_ready %b res_valid %b rp_ack %b scan_out %h",
                     clock, ev_ready, res_valid, rp_ack, scan_out));
    end
    if (res_valid === 1'b1 && $isunknown(res_data)) begin
      unknown_samples++;
      fail($sformatf("res_data unknown while res_valid is 1: %h", res_data));
    end
    if (rp_ack === 1'b1 && !rp_we && $isunknown(rp_rdata)) begin
      unknown_samples++;
      fail($sformatf("rp_rdata unknown while rp_ack is 1: %h", rp_rdata));
    end
  endtask

  always @(core_clk) begin
    #0.001;
    sample("core_clk");
  end

  always @(reg_clk) begin
    #0.001;
    sample("reg_clk");
  end

  // RESET PULSES
  task automatic pulse(input bit core, input bit regs);
    watching = 1'b1;
    if (reset_ns <= 0.0)
      return;
    if (core)
      core_rst_n = 1'b0;
    if (regs)
      reg_rst_n = 1'b0;
    #(reset_ns);
    if (core)
      core_rst_n = 1'b1;
    if (regs)
      reg_rst_n = 1'b1;
  endtask

  // TRAFFIC AFTER A RESET
  task automatic wait_ready();
    int waited;
    waited = 0;
    while (ev_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (ev_ready !== 1'b1)
      fail($sformatf("ev_ready is %b %0d cycles after the release", ev_ready, READY_LIMIT));
  endtask

  task automatic read_id();
    int waited;
    @(negedge reg_clk);
    rp_we = 1'b0;
    rp_addr = 12'h000;
    rp_req = 1'b1;
    waited = 0;
    while (rp_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (rp_ack !== 1'b1)
      fail($sformatf("no rp_ack for a read of ID (rp_ack %b)", rp_ack));
    else if (rp_rdata !== ID_VALUE)
      fail($sformatf("ID reads %h", rp_rdata));
    rp_req = 1'b0;
    waited = 0;
    while (rp_ack !== 1'b0 && waited < ACK_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  // One INIT, COUNT event (opcode 3) on connection 5, and its result.
  task automatic one_event();
    event_t event_word;
    int     waited;
    event_word = '0;
    event_word.conn = 11'd5;
    event_word.opcode = 4'd3;
    event_word.seq = 32'h0000_1000;
    event_word.ack = 32'h0000_2000;
    event_word.window = 16'd512;
    @(negedge core_clk);
    ev_data = event_word;
    ev_valid = 1'b1;
    do
      @(posedge core_clk);
    while (ev_ready !== 1'b1);
    @(negedge core_clk);
    ev_valid = 1'b0;
    waited = 0;
    while (res_valid !== 1'b1 && waited < RESULT_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (res_valid !== 1'b1)
      fail($sformatf("no result %0d cycles after the event (res_valid %b)", RESULT_LIMIT, res_valid));
  endtask

  task automatic after_reset(input bit core);
    realtime released;
    released = $realtime;
    if (core)
      wait_ready();
    read_id();
    if (ev_ready === 1'b1)
      one_event();
    repeat (TAIL_CYCLES) @(negedge core_clk);
    $display("[%s] checked from the release at %0.3f ns to %0.3f ns", phase, released, $realtime);
  endtask

  // SEQUENCE
  // Every flop and memory word starts unknown. Both resets are applied
  // together before the first clock edge, so that the design's own assertions
  // see a known reset, then each reset alone, each at the given length.
  initial begin
    #0.1;
    phase = "both";
    pulse(1'b1, 1'b1);
    after_reset(1'b1);

    phase = "core_rst_n";
    pulse(1'b1, 1'b0);
    after_reset(1'b1);

    phase = "reg_rst_n";
    pulse(1'b0, 1'b1);
    after_reset(1'b0);

    if (errors == 0) begin
      $display("RESET FOUR-STATE PASS (reset %0.1f ns, fault %s)", reset_ns, fault);
      $finish;
    end
    $display("RESET FOUR-STATE FAIL: %0d errors, %0d unknown samples (reset %0.1f ns, fault %s)",
             errors, unknown_samples, reset_ns, fault);
    $fatal(1, "four-state reset check failed");
  end

  initial begin
    #20000.0;
    fail("time limit");
    $display("RESET FOUR-STATE FAIL: time limit");
    $fatal(1, "four-state reset check timed out");
  end

endmodule
