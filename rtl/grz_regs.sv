// Register port, its crossing into core_clk, control, opcode table and counters.
module grz_regs
  import grz_pkg::*;
(
  // REGISTER PORT
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rp_req,
  input  logic        rp_we,
  input  logic [11:0] rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst_n,
  input  logic        handshake_rst_n,
  input  logic        scan_en,
  output row_t        opcode_rows [OPCODES],
  output logic        ctrl_enable,

  // STATUS AND EVENTS TO COUNT
  input  logic        zeroed,
  input  logic [6:0]  locks_held,
  input  logic [9:0]  events_parked,
  input  logic        egress_empty,
  input  logic        count_accepted,
  input  logic        count_delivered,
  input  logic        count_park,
  input  logic        count_stall,

  // CONTEXT READ
  output logic              ctx_start,
  output logic [CONN_W-1:0] ctx_conn,
  output logic [2:0]        ctx_select,
  input  logic              ctx_return,
  input  logic [31:0]       ctx_word
);

  localparam int COUNTERS = 4;
  localparam logic [31:0] ID_VALUE = {16'h475A, 8'h01, 8'(LANES)};

  // ADDRESS MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [8:0]  PAGE_COUNTERS = 9'h002;      // 0x010 to 0x017
  localparam logic [7:0]  PAGE_OPCODES = 8'h10;        // 0x100 to 0x10F
  localparam logic [11:0] ADDR_CTX_CONN = 12'h020;
  localparam logic [8:0]  PAGE_CTX_DATA = 9'h005;      // 0x028 to 0x02F

  // REQUEST SIDE (reg_clk)
  logic        request_toggle;
  logic        answer_toggle;
  logic        answer_sync;
  logic        answer_seen;
  logic        answer_change;
  logic        waiting;
  logic        acknowledge;
  logic        start;
  logic        held_we;
  logic [11:0] held_addr;
  logic [19:0] held_wdata;
  logic [31:0] answer_rdata;
  logic        request_clk;
  logic        rdata_clk;

  // Each request is answered by one answer toggle, and the two toggles
  // differ from the start of a request until its answer is seen.
  assign waiting = request_toggle ^ answer_seen;
  assign answer_change = answer_sync ^ answer_seen;
  assign start = rp_req & !waiting & !acknowledge;

  // The reset is applied at the port as well, because the acknowledge flop
  // clears only at the next edge.
  assign rp_ack = acknowledge & reg_rst_n;

  grz_sync u_sync_answer (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (answer_toggle),
    .q     (answer_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_toggle <= 1'b0;
      answer_seen <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (start) begin
        request_toggle <= !request_toggle;
      end
      answer_seen <= answer_sync;
      if (answer_change) begin
        acknowledge <= 1'b1;
      end else if (!rp_req) begin
        acknowledge <= 1'b0;
      end
    end
  end

  grz_clock_gate u_gate_request (
    .clk         (reg_clk),
    .enable      (start | !reg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!reg_rst_n) begin
      held_we <= 1'b0;
      held_addr <= '0;
      held_wdata <= '0;
    end else begin
      held_we <= rp_we;
      held_addr <= rp_addr;
      held_wdata <= rp_wdata[19:0];
    end
  end

  // Read data is held on the core side from the answer toggle until the
  // next request, so it is stable when the synchronized toggle arrives.
  grz_clock_gate u_gate_rdata (
    .clk         (reg_clk),
    .enable      (answer_change | !reg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!reg_rst_n) begin
      rp_rdata <= '0;
    end else begin
      rp_rdata <= answer_rdata;
    end
  end

  // ACCESS SIDE (core_clk)
  logic        request_sync;
  logic        request_seen;
  logic        request_change;
  logic        access_valid;
  logic        access_we;
  logic [11:0] access_addr;
  logic [19:0] access_wdata;
  logic        access_write;
  logic        access_read;
  logic        capture_clk;
  logic        answer_clk;

  assign request_change = request_sync ^ request_seen;

  // An access is dropped in a cycle of handshake reset, because its captured
  // request may have been sampled while the held registers were resetting.
  assign access_write = access_valid & access_we & handshake_rst_n;
  assign access_read = access_valid & !access_we & handshake_rst_n;

  grz_sync u_sync_request (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      request_seen <= 1'b0;
      access_valid <= 1'b0;
      answer_toggle <= 1'b0;
    end else begin
      request_seen <= request_sync;
      access_valid <= request_change;
      if (access_valid) begin
        answer_toggle <= !answer_toggle;
      end
    end
  end

  // The held request is sampled only on a change of the synchronized toggle.
  grz_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (request_change | !handshake_rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!handshake_rst_n) begin
      access_we <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      access_we <= held_we;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  // CONTROL
  logic clear;

  assign clear = access_write & (access_addr == ADDR_CTRL) & access_wdata[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b1;
    end else if (access_write && access_addr == ADDR_CTRL) begin
      ctrl_enable <= access_wdata[0];
    end
  end

  // OPCODE TABLE
  logic table_write;
  logic table_clk;

  assign table_write = access_write & (access_addr[11:4] == PAGE_OPCODES);

  grz_clock_gate u_gate_table (
    .clk         (clk),
    .enable      (table_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  for (genvar n = 0; n < OPCODES; n++) begin : g_row
    always_ff @(posedge table_clk) begin
      if (!rst_n) begin
        opcode_rows[n] <= reset_row(n);
      end else if (access_addr[3:0] == 4'(n)) begin
        opcode_rows[n] <= row_t'({access_wdata[19:4], access_wdata[1:0]});
      end
    end
  end

  // COUNTERS
  logic [COUNTERS-1:0] count;
  logic [47:0]         counter [COUNTERS];
  logic [15:0]         snapshot [COUNTERS];
  logic                snapshot_take;
  logic                snapshot_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= {count_stall, count_park, count_delivered, count_accepted};
    end
  end

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic        counter_clk;
    logic [47:0] value;

    grz_clock_gate u_gate_counter (
      .clk         (clk),
      .enable      (count[k] | clear | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n || clear) begin
        value <= '0;
      end else begin
        value <= value + 1'b1;
      end
    end

    assign counter[k] = value;
  end

  // Reading a low word keeps the high word of the same counter for a later read.
  assign snapshot_take = access_read & (access_addr[11:3] == PAGE_COUNTERS) & !access_addr[0];

  grz_clock_gate u_gate_snapshot (
    .clk         (clk),
    .enable      (snapshot_take | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  for (genvar k = 0; k < COUNTERS; k++) begin : g_snapshot
    always_ff @(posedge snapshot_clk) begin
      if (!rst_n) begin
        snapshot[k] <= '0;
      end else if (access_addr[2:1] == 2'(k)) begin
        snapshot[k] <= counter[k][47:32];
      end
    end
  end

  // CONTEXT READ
  // The read crossbar requests the bank and holds the context. A start while
  // a read is pending is ignored, and only the core reset ends a read, so it
  // runs on through a reg_clk reset.
  logic ctx_busy;
  logic ctx_done;
  logic ctx_conn_clk;

  assign ctx_start = access_write & (access_addr == ADDR_CTX_CONN) & !ctx_busy;
  assign ctx_select = access_addr[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_busy <= 1'b0;
      ctx_done <= 1'b0;
    end else if (ctx_start) begin
      ctx_busy <= 1'b1;
      ctx_done <= 1'b0;
    end else if (ctx_return) begin
      ctx_busy <= 1'b0;
      ctx_done <= 1'b1;
    end
  end

  grz_clock_gate u_gate_ctx_conn (
    .clk         (clk),
    .enable      (ctx_start | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ctx_conn_clk)
  );

  always_ff @(posedge ctx_conn_clk) begin
    if (!rst_n) begin
      ctx_conn <= '0;
    end else begin
      ctx_conn <= access_wdata[CONN_W-1:0];
    end
  end

  // READ DATA
  logic        idle;
  logic [31:0] status;
  logic [31:0] read_value;
  row_t        read_row;
  logic [1:0]  read_counter;
  logic [31:0] read_ctx_word;

  assign idle = (locks_held == '0) & egress_empty;
  assign status = {6'b0, events_parked, 1'b0, locks_held, 6'b0, idle, zeroed};
  assign read_row = opcode_rows[access_addr[3:0]];
  assign read_counter = access_addr[2:1];
  assign read_ctx_word = ctx_done ? ctx_word : '0;

  always_comb begin
    read_value = '0;
    if (access_addr[11:4] == PAGE_OPCODES) begin
      read_value = {12'b0, read_row.op3, read_row.op2, read_row.op1, read_row.op0, 2'b0, read_row.last};
    end else if (access_addr[11:3] == PAGE_COUNTERS && access_addr[0]) begin
      read_value = {16'b0, snapshot[read_counter]};
    end else if (access_addr[11:3] == PAGE_COUNTERS) begin
      read_value = counter[read_counter][31:0];
    end else if (access_addr[11:3] == PAGE_CTX_DATA) begin
      read_value = read_ctx_word;
    end else if (access_addr == ADDR_CTX_CONN) begin
      read_value = {14'b0, ctx_done, ctx_busy, 5'b0, ctx_conn};
    end else if (access_addr == ADDR_ID) begin
      read_value = ID_VALUE;
    end else if (access_addr == ADDR_CTRL) begin
      read_value = {31'b0, ctrl_enable};
    end else if (access_addr == ADDR_STATUS) begin
      read_value = status;
    end
  end

  grz_clock_gate u_gate_answer (
    .clk         (clk),
    .enable      (access_read | !handshake_rst_n),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (!handshake_rst_n) begin
      answer_rdata <= '0;
    end else begin
      answer_rdata <= read_value;
    end
  end

  // CHECKS
  always_ff @(posedge reg_clk) begin
    if (reg_rst_n) begin
      assert (!answer_change || waiting)
        else $error("register answer without a request");
    end
  end

  always_ff @(posedge clk) begin
    if (handshake_rst_n) begin
      assert (!(request_change && access_valid))
        else $error("register request while an access is in progress");
    end
  end

  a_ctx_return_pending: assert property (@(posedge clk) disable iff (!rst_n)
    !ctx_return || ctx_busy);

endmodule
