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

  // BANK READ
  output logic [BANKS-1:0]  bank_rd_valid,
  output logic [ROW_W-1:0]  bank_rd_row [BANKS],
  output logic [LANE_W-1:0] bank_rd_lane [BANKS],
  output logic [TAG_W-1:0]  bank_rd_tag [BANKS],

  // BANK READ DATA
  input  logic [BANKS-1:0]  bank_out_valid,
  input  logic [LANE_W-1:0] bank_out_lane [BANKS],
  input  logic [TAG_W-1:0]  bank_out_tag [BANKS],
  input  context_t          bank_out_data [BANKS],

  // CONTEXT RETURN
  output logic [LANES-1:0]  ctx_valid,
  output logic [TAG_W-1:0]  ctx_tag [LANES],
  output context_t          ctx_data [LANES]
);

  function automatic logic [LANES-1:0] lowest_set(input logic [LANES-1:0] bits);
    return bits & (~bits + LANES'(1));
  endfunction

  // ARBITRATION PER BANK
  logic [LANES-1:0] bank_grant [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic              blocked;
    logic [LANES-1:0]  request;
    logic [LANES-1:0]  request_after;
    logic [LANES-1:0]  winner;
    logic [LANES-1:0]  priority_mask;         // lanes after the last grant
    logic [ROW_W-1:0]  grant_row;
    logic [LANE_W-1:0] grant_lane;
    logic [TAG_W-1:0]  grant_tag;

    assign blocked = write_slot_valid && write_slot_bank == BANK_W'(bank);

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign request[lane] = rd_req[lane] && rd_bank[lane] == BANK_W'(bank);
    end

    // The round robin runs without the write slot, which arrives late and
    // only removes the winner.
    assign request_after = request & priority_mask;
    assign winner = (|request_after) ? lowest_set(request_after) : lowest_set(request);
    assign bank_grant[bank] = blocked ? '0 : winner;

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
        bank_rd_valid[bank] <= |bank_grant[bank];
      end
    end

    always_ff @(posedge clk) begin
      bank_rd_row[bank] <= grant_row;
      bank_rd_lane[bank] <= grant_lane;
      bank_rd_tag[bank] <= grant_tag;
    end
  end

  always_comb begin
    rd_grant = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      rd_grant |= bank_grant[bank];
    end
  end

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
    !write_slot_valid || bank_grant[write_slot_bank] == '0);

endmodule
