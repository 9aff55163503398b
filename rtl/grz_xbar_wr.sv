// Write crossbar from the lanes to the context banks, with lock release and result commit.
module grz_xbar_wr
  import grz_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // COMPLETION REQUESTS
  input  logic [LANES-1:0]  cmp_req,
  input  logic [BANK_W-1:0] cmp_bank [LANES],
  input  logic [ROW_W-1:0]  cmp_row [LANES],
  input  context_t          cmp_context [LANES],
  input  result_t           cmp_result [LANES],
  input  logic [LOCK_W-1:0] cmp_lock [LANES],
  output logic [LANES-1:0]  cmp_grant,
  input  logic [3:0]        egress_free,

  // BANK TAKEN BY THE WRITE
  output logic              write_slot_valid,
  output logic [BANK_W-1:0] write_slot_bank,

  // BANK WRITE
  output logic [BANKS-1:0]  bank_wr_valid,
  output logic [ROW_W-1:0]  bank_wr_row,
  output context_t          bank_wr_data,

  // RELEASE AND COMMIT
  output logic              release_valid,
  output logic [LOCK_W-1:0] release_lock,
  output logic              commit_valid,
  output result_t           commit_result
);

  // ELBOW REGISTER
  logic              elbow_valid;
  logic [BANK_W-1:0] elbow_bank;
  logic [ROW_W-1:0]  elbow_row;
  context_t          elbow_context;
  logic [LOCK_W-1:0] elbow_lock;
  logic [7:0]        elbow_status;
  logic [8:0]        elbow_tag;
  logic [3:0]        elbow_opcode;

  // EGRESS ROOM
  // Commits granted in the last two cycles are not yet in egress_free. The
  // room is registered from this cycle's figures to keep the grant path short,
  // and a result delivered in this cycle is only counted one cycle later.
  logic [1:0] in_flight;
  logic [1:0] in_flight_next;
  logic [3:0] free_next;
  logic       egress_room;

  assign in_flight = 2'(elbow_valid) + 2'(release_valid);
  assign in_flight_next = 2'(write_slot_valid) + 2'(elbow_valid);
  assign free_next = egress_free - 4'(release_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_room <= 1'b0;
    end else begin
      egress_room <= free_next > 4'(in_flight_next);
    end
  end

  // ARBITRATION
  logic [LANES-1:0] priority_mask;            // lanes after the last grant
  logic [LANES-1:0] request_after;
  logic [LANES-1:0] winner;

  function automatic logic [LANES-1:0] lowest_set(input logic [LANES-1:0] bits);
    return bits & (~bits + LANES'(1));
  endfunction

  // The data and the write slot are selected by the winner alone, so the
  // large selection does not load the grant that goes back to the lanes.
  assign request_after = cmp_req & priority_mask;
  assign winner = (|request_after) ? lowest_set(request_after) : lowest_set(cmp_req);
  assign cmp_grant = egress_room ? winner : '0;
  assign write_slot_valid = egress_room && |cmp_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (write_slot_valid) begin
      priority_mask <= ~(cmp_grant | (cmp_grant - LANES'(1)));
    end
  end

  // GRANTED LANE
  logic [BANK_W-1:0] grant_bank;
  logic [ROW_W-1:0]  grant_row;
  context_t          grant_context;
  logic [LOCK_W-1:0] grant_lock;
  logic [7:0]        grant_status;
  logic [8:0]        grant_tag;
  logic [3:0]        grant_opcode;

  always_comb begin
    grant_bank = '0;
    grant_row = '0;
    grant_context = '0;
    grant_lock = '0;
    grant_status = '0;
    grant_tag = '0;
    grant_opcode = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      grant_bank |= winner[lane] ? cmp_bank[lane] : '0;
      grant_row |= winner[lane] ? cmp_row[lane] : '0;
      grant_context |= winner[lane] ? cmp_context[lane] : '0;
      grant_lock |= winner[lane] ? cmp_lock[lane] : '0;
      grant_status |= winner[lane] ? cmp_result[lane].status : '0;
      grant_tag |= winner[lane] ? cmp_result[lane].tag : '0;
      grant_opcode |= winner[lane] ? cmp_result[lane].opcode : '0;
    end
  end

  assign write_slot_bank = grant_bank;

  // ELBOW REGISTER LOAD
  logic clk_elbow;

  grz_clock_gate u_gate_elbow (
    .clk         (clk),
    .enable      (write_slot_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_elbow)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elbow_valid <= 1'b0;
    end else begin
      elbow_valid <= write_slot_valid;
    end
  end

  always_ff @(posedge clk_elbow) begin
    elbow_bank <= grant_bank;
    elbow_row <= grant_row;
    elbow_context <= grant_context;
    elbow_lock <= grant_lock;
    elbow_status <= grant_status;
    elbow_tag <= grant_tag;
    elbow_opcode <= grant_opcode;
  end

  // BANK WRITE
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign bank_wr_valid[bank] = elbow_valid && elbow_bank == BANK_W'(bank);
  end

  assign bank_wr_row = elbow_row;
  assign bank_wr_data = elbow_context;

  // RELEASE AND COMMIT REGISTER
  // The result fields that copy the context are taken from the elbow's context,
  // and the connection from its bank and row, so they are not stored twice.
  logic clk_commit;

  grz_clock_gate u_gate_commit (
    .clk         (clk),
    .enable      (elbow_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_commit)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= elbow_valid;
    end
  end

  always_ff @(posedge clk_commit) begin
    release_lock <= elbow_lock;
    commit_result.credit <= elbow_context.credit;
    commit_result.packets <= elbow_context.packets[15:0];
    commit_result.snd_una <= elbow_context.snd_una;
    commit_result.rcv_nxt <= elbow_context.rcv_nxt;
    commit_result.status <= elbow_status;
    commit_result.tag <= elbow_tag;
    commit_result.opcode <= elbow_opcode;
    commit_result.conn <= {elbow_row, elbow_bank};
  end

  assign commit_valid = release_valid;

  // CHECKS
  a_grant_has_room: assert property (@(posedge clk) disable iff (!rst_n)
    !write_slot_valid || egress_free > 4'(in_flight));

  a_one_grant: assert property (@(posedge clk) disable iff (!rst_n)
    (cmp_grant & (cmp_grant - LANES'(1))) == '0 && (cmp_grant & ~cmp_req) == '0);

  // The commit rebuilds these result fields from the context, bank and row.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    a_result_copies_context: assert property (@(posedge clk) disable iff (!rst_n)
      !cmp_req[lane]
      || (cmp_result[lane].conn == {cmp_row[lane], cmp_bank[lane]}
          && cmp_result[lane].rcv_nxt == cmp_context[lane].rcv_nxt
          && cmp_result[lane].snd_una == cmp_context[lane].snd_una
          && cmp_result[lane].packets == cmp_context[lane].packets[15:0]
          && cmp_result[lane].credit == cmp_context[lane].credit));
  end

endmodule
