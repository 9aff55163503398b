`timescale 1ns/1ps

module reg_reset_access_tb;
  import grz_pkg::*;

  localparam real REG_PERIOD = 4.0;
  localparam real RESET_NS = 8.0;                // minimum reset length of either domain
  localparam real CUT_HIGH_NS = 0.45;            // reg_rst_n after the access edge, clock high
  localparam real CUT_LOW_NS = 0.80;             // the same, late in the low phase
  localparam int  READY_LIMIT = 600;             // core cycles from release to ev_ready
  localparam int  RESULT_LIMIT = 300;
  localparam int  ACCESS_LIMIT = 60;             // core cycles from rp_req to access_valid
  localparam int  ACK_LIMIT = 20;                // reg_clk cycles
  localparam int  POLL_LIMIT = 20;               // CTX_CONN reads while busy
  localparam int  BUSY_LIMIT = 32;               // core cycles of ctx_busy after the grant
  localparam int  COUNTERS = 4;
  localparam logic [11:0] OPCODE_TRIAL_ADDR = 12'h105;
  localparam logic [31:0] OPCODE_TRIAL_ROW = 32'h0000_7652;

  // ADDRESSES
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_EVENTS_LO = 12'h010;
  localparam logic [11:0] ADDR_CTX_CONN = 12'h020;

  // CLOCKS
  logic    core_clk = 1'b0;
  logic    reg_clk = 1'b0;
  realtime core_edge = -1.0;                     // time of the last core_clk rising edge

  // core_clk at 0.909 ns, in whole picoseconds. The edge time is stored
  // before the edge, so that every change caused by the edge, in any delta
  // cycle of its time step, compares equal to it.
  initial begin
    forever begin
      #0.455;
      core_edge = $realtime;
      core_clk = 1'b1;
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

  // REPORTING
  string trial = "start";
  bit    watching = 1'b0;
  int    violations = 0;
  int    errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors + violations <= 40)
      $display("REG RESET ACCESS ERROR [%s] t=%0.3f ns: %s", trial, $realtime, message);
  endfunction

  // EDGE MONITOR
  // A change is allowed only in the time step of a core_clk rising edge.
  // Zero-delay simulation moves every receiver of a signal at the same
  // instant, so a change between edges is the only trace left of an update
  // that silicon delivers to each receiver at its own time.
  localparam int WATCHED = 7 + COUNTERS;

  string names [WATCHED];
  int    changes [WATCHED];

  initial begin
    names[0] = "u_regs.access_write";
    names[1] = "u_regs.access_read";
    names[2] = "u_regs.clear";
    names[3] = "u_regs.ctx_start";
    names[4] = "u_regs.u_gate_table.enable";
    names[5] = "u_regs.u_gate_snapshot.enable";
    names[6] = "u_regs.u_gate_ctx_conn.enable";
    for (int k = 0; k < COUNTERS; k++)
      names[7 + k] = $sformatf("u_regs.g_counter[%0d].u_gate_counter.enable", k);
    for (int n = 0; n < WATCHED; n++)
      changes[n] = 0;
  end

  function automatic void changed(int index, logic value);
    if (!watching || core_rst_n !== 1'b1)
      return;
    changes[index]++;
    if ($realtime == core_edge)
      return;
    violations++;
    if (errors + violations <= 40)
      $display("REG RESET ACCESS ERROR [%s] t=%0.3f ns: %s changed to %b %0.3f ns after the core_clk edge",
               trial, $realtime, names[index], value, $realtime - core_edge);
  endfunction

  always @(dut.u_regs.access_write)
    changed(0, dut.u_regs.access_write);

  always @(dut.u_regs.access_read)
    changed(1, dut.u_regs.access_read);

  always @(dut.u_regs.clear)
    changed(2, dut.u_regs.clear);

  always @(dut.u_regs.ctx_start)
    changed(3, dut.u_regs.ctx_start);

  always @(dut.u_regs.u_gate_table.enable)
    changed(4, dut.u_regs.u_gate_table.enable);

  always @(dut.u_regs.u_gate_snapshot.enable)
    changed(5, dut.u_regs.u_gate_snapshot.enable);

  always @(dut.u_regs.u_gate_ctx_conn.enable)
    changed(6, dut.u_regs.u_gate_ctx_conn.enable);

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter_watch
    always @(dut.u_regs.g_counter[k].u_gate_counter.enable)
      changed(7 + k, dut.u_regs.g_counter[k].u_gate_counter.enable);
  end

  // CONTEXT READ STATE
  // ctx_busy and the read crossbar's ctx_pending are set by one start. The
  // pending flag clears at the grant and ctx_busy at the return a few cycles
  // later, so pending without busy, or busy long after the grant, is a read
  // that the two sides took differently.
  int busy_alone = 0;
  int busy_longest = 0;

  always @(negedge core_clk) begin
    if (watching && core_rst_n === 1'b1) begin
      if (dut.u_xbar_rd.ctx_pending === 1'b1 && dut.u_regs.ctx_busy !== 1'b1)
        fail($sformatf("ctx_pending is 1 and ctx_busy is %b", dut.u_regs.ctx_busy));
      if (dut.u_regs.ctx_busy === 1'b1 && dut.u_xbar_rd.ctx_pending !== 1'b1)
        busy_alone++;
      else
        busy_alone = 0;
      if (busy_alone > busy_longest)
        busy_longest = busy_alone;
      if (busy_alone == BUSY_LIMIT + 1)
        fail($sformatf("ctx_busy is 1 for %0d cycles without ctx_pending", busy_alone));
    end
  end

  // REGISTER PORT
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    int waited;
    @(negedge reg_clk);
    rp_we = write;
    rp_addr = address;
    rp_wdata = data;
    rp_req = 1'b1;
    waited = 0;
    while (rp_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    value = rp_rdata;
    if (rp_ack !== 1'b1) begin
      fail($sformatf("no rp_ack for a %s of 0x%03h (rp_ack %b)", write ? "write" : "read", address, rp_ack));
      value = 'x;
    end
    rp_req = 1'b0;
    waited = 0;
    while (rp_ack !== 1'b0 && waited < ACK_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (rp_ack !== 1'b0)
      fail($sformatf("rp_ack stays %b after rp_req fell", rp_ack));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    access(1'b0, address, '0, value);
  endtask

  task automatic read_id();
    logic [31:0] value;
    read_register(ADDR_ID, value);
    if (value[31:16] !== 16'h475A || value[7:0] !== 8'(LANES))
      fail($sformatf("ID reads %h", value));
  endtask

  task automatic read_counters(output logic [31:0] values [COUNTERS]);
    for (int k = 0; k < COUNTERS; k++)
      read_register(ADDR_EVENTS_LO + 12'(2 * k), values[k]);
  endtask

  // EVENTS
  // One INIT, COUNT event (opcode 3) and its result.
  task automatic one_event(input logic [10:0] conn);
    event_t event_word;
    int     waited;
    event_word = '0;
    event_word.conn = conn;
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

  // ACCESS CUT BY A REG_CLK RESET
  // The request is raised, and reg_rst_n is asserted assert_ns after the
  // core_clk edge that raised access_valid for it. The requester is in the
  // reg_clk domain, so rp_req falls with the reset.
  real assert_ns;

  task automatic cut_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    bit found;
    @(negedge reg_clk);
    rp_we = write;
    rp_addr = address;
    rp_wdata = data;
    rp_req = 1'b1;
    found = 1'b0;
    waited = 0;
    while (!found && waited < ACCESS_LIMIT) begin
      @(posedge core_clk);
      #(assert_ns);
      found = dut.u_regs.access_valid === 1'b1;
      waited++;
    end
    if (!found) begin
      fail($sformatf("access_valid did not rise within %0d core cycles of rp_req", ACCESS_LIMIT));
    end else begin
      if (dut.u_regs.access_we !== write || dut.u_regs.access_addr !== address)
        fail($sformatf("access_valid is for we %b address 0x%03h", dut.u_regs.access_we, dut.u_regs.access_addr));
      $display("[%s] reg_rst_n asserted at %0.3f ns, %0.3f ns after the edge that raised access_valid",
               trial, $realtime, $realtime - core_edge);
    end
    reg_rst_n = 1'b0;
    rp_req = 1'b0;
    #(RESET_NS);
    reg_rst_n = 1'b1;
    read_id();
  endtask

  // TRIALS
  // A context read that was cut is started again, as software would.
  task automatic ctx_conn_trial(input logic [10:0] conn);
    logic [31:0] value;
    int          polls;
    bit          performed;
    trial = $sformatf("ctx_conn %0.2f", assert_ns);
    cut_access(1'b1, ADDR_CTX_CONN, 32'(conn));

    polls = 0;
    do begin
      read_register(ADDR_CTX_CONN, value);
      polls++;
    end while (value[16] === 1'b1 && polls < POLL_LIMIT);
    if (value[16] !== 1'b0)
      fail($sformatf("CTX_CONN busy after %0d reads: %h", polls, value));
    performed = value[17] === 1'b1 && value[10:0] === conn;
    if (!performed) begin
      write_register(ADDR_CTX_CONN, 32'(conn));
      polls = 0;
      do begin
        read_register(ADDR_CTX_CONN, value);
        polls++;
      end while (value[16] === 1'b1 && polls < POLL_LIMIT);
      if (value[17:16] !== 2'b10 || value[10:0] !== conn)
        fail($sformatf("CTX_CONN reads %h after a new write and %0d reads", value, polls));
    end
    if (dut.u_regs.ctx_busy !== 1'b0 || dut.u_xbar_rd.ctx_pending !== 1'b0)
      fail($sformatf("ctx_busy %b and ctx_pending %b after the read", dut.u_regs.ctx_busy,
                     dut.u_xbar_rd.ctx_pending));
    $display("[%s] cut write %s, CTX_CONN reads %h", trial, performed ? "performed" : "dropped", value);
  endtask

  task automatic opcode_trial(input logic [31:0] row);
    logic [31:0] first;
    logic [31:0] last;
    trial = $sformatf("opcode %0.2f", assert_ns);
    read_register(OPCODE_TRIAL_ADDR, first);
    cut_access(1'b1, OPCODE_TRIAL_ADDR, row);
    read_register(OPCODE_TRIAL_ADDR, last);
    if (last !== first && last !== row)
      fail($sformatf("row 0x%03h reads %h, neither %h nor %h", OPCODE_TRIAL_ADDR, last, first, row));
    $display("[%s] row 0x%03h reads %h (%h before)", trial, OPCODE_TRIAL_ADDR, last, first);
  endtask

  // The four counters are either all cleared or all kept. No event is in
  // flight from the first read to the last, so none of them moves otherwise.
  task automatic clear_trial();
    logic [31:0] first [COUNTERS];
    logic [31:0] last [COUNTERS];
    logic [31:0] enable;
    bit          all_kept;
    bit          all_cleared;
    trial = $sformatf("clear %0.2f", assert_ns);
    read_counters(first);
    if (first[0] === 32'd0)
      fail("EVENTS is 0 before the clear, so a clear cannot be told from none");
    cut_access(1'b1, ADDR_CTRL, 32'h0000_0003);
    read_counters(last);
    all_kept = 1'b1;
    all_cleared = 1'b1;
    for (int k = 0; k < COUNTERS; k++) begin
      all_kept &= last[k] === first[k];
      all_cleared &= last[k] === 32'd0;
    end
    if (!all_kept && !all_cleared)
      fail($sformatf("counters %h %h %h %h after the cut clear, %h %h %h %h before",
                     last[0], last[1], last[2], last[3], first[0], first[1], first[2], first[3]));
    read_register(ADDR_CTRL, enable);
    if (enable !== 32'd1)
      fail($sformatf("CTRL reads %h", enable));
    $display("[%s] counters %s (EVENTS %0d before)", trial, all_cleared ? "cleared" : "kept", first[0]);
  endtask

  task automatic snapshot_trial();
    logic [31:0] value;
    trial = $sformatf("snapshot %0.2f", assert_ns);
    cut_access(1'b0, ADDR_EVENTS_LO, '0);
    read_register(ADDR_EVENTS_LO, value);
    $display("[%s] EVENTS_LO reads %0d after the cut read", trial, value);
  endtask

  // SEQUENCE
  // Both resets are applied before the first clock edge, so that every flop
  // leaves its unknown start state. Each round cuts the four accesses at one
  // point of the core_clk cycle, and its events give the counters a value
  // for the clear.
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    watching = 1'b1;
    wait_ready();
    read_id();

    for (int round = 0; round < 2; round++) begin
      assert_ns = round == 0 ? CUT_HIGH_NS : CUT_LOW_NS;
      for (int n = 0; n < 2; n++)
        one_event(11'(5 + n));
      ctx_conn_trial(11'(20 + round));
      opcode_trial(OPCODE_TRIAL_ROW ^ 32'(round << 16));
      clear_trial();
      snapshot_trial();
    end

    trial = "end";
    repeat (20) @(negedge core_clk);
    for (int n = 0; n < WATCHED; n++)
      if (changes[n] == 0)
        fail($sformatf("%s never changed", names[n]));
    $display("ctx_busy without ctx_pending for at most %0d cycles", busy_longest);
    if (errors == 0 && violations == 0) begin
      $display("REG RESET ACCESS PASS: 8 accesses cut %0.2f and %0.2f ns into their core_clk cycle, reset %0.1f ns",
               CUT_HIGH_NS, CUT_LOW_NS, RESET_NS);
      $finish;
    end else begin
      $display("REG RESET ACCESS FAIL: %0d changes between core_clk edges, %0d other errors", violations, errors);
      $fatal(1, "register access reset check failed");
    end
  end

  initial begin
    #5000.0;
    fail("time limit");
    $display("REG RESET ACCESS FAIL: time limit, %0d changes between core_clk edges, %0d other errors",
             violations, errors);
    $fatal(1, "register access reset check timed out");
  end

endmodule
