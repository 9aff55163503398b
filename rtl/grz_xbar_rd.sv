// Read crossbar between the lanes and the context banks, requests out and contexts back.
module grz_xbar_rd
  import grz_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // READ REQUESTS
  input  logic [LANES-1:0]  rd_req,
  input  logic [BANK_W-1:0] rd_bank [LANES],
  input  logic [ROW_W-1:0]  rd_row [LANES],
  input  logic [TAG_W-1:0]  rd_tag [LANES],
  output logic [LANES-1:0]  rd_grant,

  // BANK TAKEN BY THE WRITE
  input  logic              write_slot_valid,
  input  logic [BANK_W-1:0] write_slot_bank,

  // CONTEXT READ FOR THE REGISTER PORT
  input  logic              zeroed,
  input  logic              ctx_start,
  input  logic [CONN_W-1:0] ctx_conn,
  input  logic [2:0]        ctx_select,
  output logic              ctx_return,
  output logic [31:0]       ctx_word,

  // BANK READ
  output logic [BANKS-1:0]  bank_rd_valid,
  output logic [ROW_W-1:0]  bank_rd_row [BANKS],
  output logic [LANE_W-1:0] bank_rd_lane [BANKS],
  output logic [TAG_W-1:0]  bank_rd_tag [BANKS],
  output logic [BANKS-1:0]  bank_rd_register,

  // BANK READ DATA
  input  logic [BANKS-1:0]  bank_out_valid,
  input  logic [LANE_W-1:0] bank_out_lane [BANKS],
  input  logic [TAG_W-1:0]  bank_out_tag [BANKS],
  input  context_t          bank_out_data [BANKS],
  input  logic [BANKS-1:0]  bank_out_register,

  // CONTEXT RETURN
  output logic [LANES-1:0]  ctx_valid,
  output logic [TAG_W-1:0]  ctx_tag [LANES],
  output context_t          ctx_data [LANES]
);

  function automatic logic [LANES-1:0] lowest_set(input logic [LANES-1:0] bits);
    return bits & (~bits + LANES'(1));
  endfunction

  // CONTEXT READ REQUEST
  // The request waits for a cycle that no lane wants, and after 16 cycles
  // turns urgent and goes ahead of the lanes. Only the write slot comes first.
  logic              ctx_pending;
  logic              ctx_req;
  logic              ctx_urgent;
  logic              ctx_grant;
  logic [4:0]        ctx_wait;
  logic [BANK_W-1:0] ctx_bank;
  logic [ROW_W-1:0]  ctx_row;

  assign ctx_req = ctx_pending & zeroed;
  assign ctx_urgent = ctx_wait[4];
  assign ctx_bank = ctx_conn[BANK_W-1:0];
  assign ctx_row = ctx_conn[CONN_W-1:BANK_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_pending <= 1'b0;
      ctx_wait <= '0;
    end else if (ctx_start) begin
      ctx_pending <= 1'b1;
      ctx_wait <= '0;
    end else begin
      if (ctx_grant) begin
        ctx_pending <= 1'b0;
      end
      if (ctx_req && !ctx_urgent) begin
        ctx_wait <= ctx_wait + 1'b1;
      end
    end
  end

  // ARBITRATION PER BANK
  logic [LANES-1:0] bank_grant [BANKS];
  logic [BANKS-1:0] ctx_take;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic              blocked;
    logic              ctx_here;
    logic              ctx_first;
    logic              ctx_wins;
    logic [LANES-1:0]  request;
    logic [LANES-1:0]  request_after;
    logic [LANES-1:0]  winner;
    logic [LANES-1:0]  priority_mask;         // lanes after the last grant
    logic [ROW_W-1:0]  grant_row;
    logic [LANE_W-1:0] grant_lane;
    logic [TAG_W-1:0]  grant_tag;

    assign blocked = write_slot_valid && write_slot_bank == BANK_W'(bank);

    assign ctx_here = ctx_req && ctx_bank == BANK_W'(bank);
    assign ctx_first = ctx_here && ctx_urgent;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign request[lane] = rd_req[lane] && rd_bank[lane] == BANK_W'(bank);
    end

    // The round robin runs without the write slot, which arrives late and
    // only removes the winner.
    assign request_after = request & priority_mask;
    assign winner = (|request_after) ? lowest_set(request_after) : lowest_set(request);
    assign bank_grant[bank] = (blocked || ctx_first) ? '0 : winner;
    assign ctx_wins = ctx_here && (ctx_urgent || request == '0);
    assign ctx_take[bank] = ctx_wins && !blocked;

    a_ctx_ahead_urgent: assert property (@(posedge clk) disable iff (!rst_n)
      !(ctx_take[bank] && request != '0) || ctx_urgent);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_mask <= '1;
      end else if (|bank_grant[bank]) begin
        priority_mask <= ~(bank_grant[bank] | (bank_grant[bank] - LANES'(1)));
      end
    end

    always_comb begin
      grant_row = '0;
      grant_lane = '0;
      grant_tag = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        grant_row |= winner[lane] ? rd_row[lane] : '0;
        grant_lane |= winner[lane] ? LANE_W'(lane) : '0;
        grant_tag |= winner[lane] ? rd_tag[lane] : '0;
      end
    end

    // ELBOW REGISTER
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_rd_valid[bank] <= 1'b0;
      end else begin
        bank_rd_valid[bank] <= |bank_grant[bank] || ctx_take[bank];
      end
    end

    always_ff @(posedge clk) begin
      bank_rd_row[bank] <= ctx_wins ? ctx_row : grant_row;
      bank_rd_lane[bank] <= grant_lane;
      bank_rd_tag[bank] <= grant_tag;
      bank_rd_register[bank] <= ctx_wins;
    end
  end

  always_comb begin
    rd_grant = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      rd_grant |= bank_grant[bank];
    end
  end

  assign ctx_grant = |ctx_take;

  // RETURN FOR THE REGISTER PORT
  context_t ctx_hit_data;
  context_t ctx_read_data;
  logic     clk_ctx_return;

  always_comb begin
    ctx_hit_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      ctx_hit_data |= bank_out_register[bank] ? bank_out_data[bank] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_return <= 1'b0;
    end else begin
      ctx_return <= |bank_out_register;
    end
  end

  grz_clock_gate u_gate_ctx_return (
    .clk         (clk),
    .enable      (|bank_out_register),
    .test_enable (scan_en),
    .gated_clk   (clk_ctx_return)
  );

  always_ff @(posedge clk_ctx_return) begin
    ctx_read_data <= ctx_hit_data;
  end

  // The word is selected here, so that only 32 bits run to the register unit.
  assign ctx_word = ctx_read_data[ctx_select * 32 +: 32];

  // RETURN PER LANE
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [BANKS-1:0] hit;
    logic [TAG_W-1:0] hit_tag;
    context_t         hit_data;
    context_t         data;
    logic             clk_context;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign hit[bank] = bank_out_valid[bank] && bank_out_lane[bank] == LANE_W'(lane);
    end

    always_comb begin
      hit_tag = '0;
      hit_data = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        hit_tag |= hit[bank] ? bank_out_tag[bank] : '0;
        hit_data |= hit[bank] ? bank_out_data[bank] : '0;
      end
    end

    grz_clock_gate u_gate_context (
      .clk         (clk),
      .enable      (|hit),
      .test_enable (scan_en),
      .gated_clk   (clk_context)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ctx_valid[lane] <= 1'b0;
      end else begin
        ctx_valid[lane] <= |hit;
      end
    end

    always_ff @(posedge clk) begin
      ctx_tag[lane] <= hit_tag;
    end

    always_ff @(posedge clk_context) begin
      data <= hit_data;
    end

    assign ctx_data[lane] = data;

    // CHECKS
    logic [BANKS-1:0] granted;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_granted
      assign granted[bank] = bank_grant[bank][lane];
    end

    a_one_grant: assert property (@(posedge clk) disable iff (!rst_n)
      (granted & (granted - BANKS'(1))) == '0);

    a_one_return: assert property (@(posedge clk) disable iff (!rst_n)
      (hit & (hit - BANKS'(1))) == '0);
  end

  a_grant_requested: assert property (@(posedge clk) disable iff (!rst_n)
    (rd_grant & ~rd_req) == '0);

  a_write_bank_free: assert property (@(posedge clk) disable iff (!rst_n)
    !write_slot_valid || (bank_grant[write_slot_bank] == '0 && !ctx_take[write_slot_bank]));

  a_ctx_bank_alone: assert property (@(posedge clk) disable iff (!rst_n)
    !ctx_grant || bank_grant[ctx_bank] == '0);

  a_ctx_start_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !ctx_start || !ctx_pending);

  a_ctx_grant_pending: assert property (@(posedge clk) disable iff (!rst_n)
    !ctx_grant || ctx_pending);

  a_ctx_after_zeroing: assert property (@(posedge clk) disable iff (!rst_n)
    !ctx_grant || zeroed);

  a_ctx_one_return: assert property (@(posedge clk) disable iff (!rst_n)
    (bank_out_register & (bank_out_register - BANKS'(1))) == '0);

endmodule
