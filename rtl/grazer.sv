// Grazer-CUE top: connection context update engine of one 400GbE port.
module grazer
  import grz_pkg::*;
(
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,

  // EVENTS
  input  logic         ev_valid,
  output logic         ev_ready,
  input  logic [127:0] ev_data,

  // RESULTS
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,

  // REGISTER PORT
  input  logic         rp_req,
  input  logic         rp_we,
  input  logic [11:0]  rp_addr,
  input  logic [31:0]  rp_wdata,
  output logic         rp_ack,
  output logic [31:0]  rp_rdata,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic core_rst_sync_n;
  logic reg_rst_sync_n;
  logic core_rst_in_reg_n;
  logic reg_rst_in_core_n;
  logic reg_side_rst_n;
  logic handshake_rst_n;

  grz_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  grz_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_sync_n)
  );

  // Each side of the register handshake is held in reset by either reset pin,
  // so a short pulse on one domain cannot leave the other side's toggles stale.
  grz_reset_sync u_core_reset_to_reg (
    .clk       (reg_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_in_reg_n)
  );

  grz_reset_sync u_reg_reset_to_core (
    .clk       (core_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_in_core_n)
  );

  assign reg_side_rst_n  = reg_rst_sync_n & core_rst_in_reg_n;
  assign handshake_rst_n = core_rst_sync_n & reg_rst_in_core_n;

  // CONTROL BETWEEN UNITS
  logic                 ctrl_enable;
  row_t                 opcode_rows [OPCODES];
  logic [BANKS-1:0]     bank_zeroed;
  logic                 zeroed;

  assign zeroed = &bank_zeroed;

  // INGRESS TO LOCK CHECK
  logic                 new_valid;
  event_t               new_event;
  logic [3:0]           new_set;
  logic                 new_take;
  logic                 count_accepted;

  grz_ingress u_ingress (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .accept_enable  (zeroed & ctrl_enable),
    .ev_valid       (ev_valid),
    .ev_ready       (ev_ready),
    .ev_data        (ev_data),
    .new_valid      (new_valid),
    .new_event      (new_event),
    .new_set        (new_set),
    .new_take       (new_take),
    .count_accepted (count_accepted)
  );

  // LOCK CHECK AND PARKING
  logic                 release_valid;
  logic [LOCK_W-1:0]    release_lock;

  logic                 waiter_valid;
  event_t               waiter_event;
  logic [LOCK_W-1:0]    waiter_lock;
  logic                 waiter_take;
  logic [2:0]           waiters_in_flight;

  logic [1:0]           free_valid;
  logic [SLOT_W-1:0]    free_slot [2];
  logic                 wake_next_valid;
  logic                 wake_next_half;
  logic                 wake_next_pointer;

  logic                 park_valid;
  event_t               park_event;
  logic [SLOT_W-1:0]    park_slot;
  logic                 park_link;
  logic [SLOT_W-1:0]    park_tail;

  logic                 wake_valid;
  logic [LOCK_W-1:0]    wake_lock;
  logic [SLOT_W-1:0]    wake_slot;
  logic                 wake_last;

  logic                 head_valid;
  logic [LOCK_W-1:0]    head_lock;
  logic [SLOT_W-1:0]    head_slot;

  logic                 dispatch_push;
  event_t               dispatch_event;
  logic [LOCK_W-1:0]    dispatch_lock;
  logic [2:0]           dispatch_free;

  logic                 count_park;
  logic                 count_stall;
  logic [6:0]           locks_held;
  logic [9:0]           events_parked;

  grz_lock_table u_lock_table (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .new_valid         (new_valid),
    .new_event         (new_event),
    .new_set           (new_set),
    .new_take          (new_take),
    .waiter_valid      (waiter_valid),
    .waiter_event      (waiter_event),
    .waiter_lock       (waiter_lock),
    .waiter_take       (waiter_take),
    .waiters_in_flight (waiters_in_flight),
    .release_valid     (release_valid),
    .release_lock      (release_lock),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .wake_next_valid   (wake_next_valid),
    .wake_next_half    (wake_next_half),
    .wake_next_pointer (wake_next_pointer),
    .park_valid        (park_valid),
    .park_event        (park_event),
    .park_slot         (park_slot),
    .park_link         (park_link),
    .park_tail         (park_tail),
    .wake_valid        (wake_valid),
    .wake_lock         (wake_lock),
    .wake_slot         (wake_slot),
    .wake_last         (wake_last),
    .head_valid        (head_valid),
    .head_lock         (head_lock),
    .head_slot         (head_slot),
    .dispatch_free     (dispatch_free),
    .dispatch_push     (dispatch_push),
    .dispatch_event    (dispatch_event),
    .dispatch_lock     (dispatch_lock),
    .count_park        (count_park),
    .count_stall       (count_stall),
    .locks_held        (locks_held),
    .events_parked     (events_parked)
  );

  grz_park u_park (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .park_valid        (park_valid),
    .park_event        (park_event),
    .park_slot         (park_slot),
    .park_link         (park_link),
    .park_tail         (park_tail),
    .wake_valid        (wake_valid),
    .wake_lock         (wake_lock),
    .wake_slot         (wake_slot),
    .wake_last         (wake_last),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .wake_next_valid   (wake_next_valid),
    .wake_next_half    (wake_next_half),
    .wake_next_pointer (wake_next_pointer),
    .head_valid        (head_valid),
    .head_lock         (head_lock),
    .head_slot         (head_slot),
    .waiter_valid      (waiter_valid),
    .waiter_event      (waiter_event),
    .waiter_lock       (waiter_lock),
    .waiter_take       (waiter_take),
    .waiters_in_flight (waiters_in_flight)
  );

  // DISPATCH
  logic [LANES-1:0]     lane_push;
  event_t               lane_event;
  logic [LOCK_W-1:0]    lane_lock;
  row_t                 lane_row;
  logic [LANES-1:0]     lane_room;

  grz_dispatch u_dispatch (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .opcode_rows    (opcode_rows),
    .push           (dispatch_push),
    .push_event     (dispatch_event),
    .push_lock      (dispatch_lock),
    .free_count     (dispatch_free),
    .lane_push      (lane_push),
    .lane_event     (lane_event),
    .lane_lock      (lane_lock),
    .lane_row       (lane_row),
    .lane_room      (lane_room)
  );

  // UPDATE LANES
  logic [LANES-1:0]     rd_req;
  logic [BANK_W-1:0]    rd_bank [LANES];
  logic [ROW_W-1:0]     rd_row [LANES];
  logic [TAG_W-1:0]     rd_tag [LANES];
  logic [LANES-1:0]     rd_grant;

  logic [LANES-1:0]     ctx_valid;
  logic [TAG_W-1:0]     ctx_tag [LANES];
  context_t             ctx_data [LANES];

  logic [LANES-1:0]     cmp_req;
  logic [BANK_W-1:0]    cmp_bank [LANES];
  logic [ROW_W-1:0]     cmp_row [LANES];
  context_t             cmp_context [LANES];
  result_t              cmp_result [LANES];
  logic [LOCK_W-1:0]    cmp_lock [LANES];
  logic [LANES-1:0]     cmp_grant;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    grz_lane u_lane (
      .clk         (core_clk),
      .rst_n       (core_rst_sync_n),
      .scan_en     (scan_en),
      .in_push     (lane_push[i]),
      .in_event    (lane_event),
      .in_lock     (lane_lock),
      .in_row      (lane_row),
      .room        (lane_room[i]),
      .rd_req      (rd_req[i]),
      .rd_bank     (rd_bank[i]),
      .rd_row      (rd_row[i]),
      .rd_tag      (rd_tag[i]),
      .rd_grant    (rd_grant[i]),
      .ctx_valid   (ctx_valid[i]),
      .ctx_tag     (ctx_tag[i]),
      .ctx_data    (ctx_data[i]),
      .cmp_req     (cmp_req[i]),
      .cmp_bank    (cmp_bank[i]),
      .cmp_row     (cmp_row[i]),
      .cmp_context (cmp_context[i]),
      .cmp_result  (cmp_result[i]),
      .cmp_lock    (cmp_lock[i]),
      .cmp_grant   (cmp_grant[i])
    );
  end

  // CROSSBARS AND CONTEXT BANKS
  logic                 write_slot_valid;
  logic [BANK_W-1:0]    write_slot_bank;

  logic [BANKS-1:0]     bank_rd_valid;
  logic [ROW_W-1:0]     bank_rd_row [BANKS];
  logic [LANE_W-1:0]    bank_rd_lane [BANKS];
  logic [TAG_W-1:0]     bank_rd_tag [BANKS];
  logic [BANKS-1:0]     bank_rd_register;

  logic [BANKS-1:0]     bank_wr_valid;
  logic [ROW_W-1:0]     bank_wr_row;
  context_t             bank_wr_data;

  logic [BANKS-1:0]     bank_out_valid;
  logic [LANE_W-1:0]    bank_out_lane [BANKS];
  logic [TAG_W-1:0]     bank_out_tag [BANKS];
  context_t             bank_out_data [BANKS];
  logic [BANKS-1:0]     bank_out_register;

  logic                 ctx_start;
  logic [CONN_W-1:0]    ctx_conn;
  logic [2:0]           ctx_select;
  logic                 ctx_return;
  logic [31:0]          ctx_word;

  logic                 commit_valid;
  result_t              commit_result;
  logic [3:0]           egress_free;

  grz_xbar_rd u_xbar_rd (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .rd_req            (rd_req),
    .rd_bank           (rd_bank),
    .rd_row            (rd_row),
    .rd_tag            (rd_tag),
    .rd_grant          (rd_grant),
    .write_slot_valid  (write_slot_valid),
    .write_slot_bank   (write_slot_bank),
    .zeroed            (zeroed),
    .ctx_start         (ctx_start),
    .ctx_conn          (ctx_conn),
    .ctx_select        (ctx_select),
    .ctx_return        (ctx_return),
    .ctx_word          (ctx_word),
    .bank_rd_valid     (bank_rd_valid),
    .bank_rd_row       (bank_rd_row),
    .bank_rd_lane      (bank_rd_lane),
    .bank_rd_tag       (bank_rd_tag),
    .bank_rd_register  (bank_rd_register),
    .bank_out_valid    (bank_out_valid),
    .bank_out_lane     (bank_out_lane),
    .bank_out_tag      (bank_out_tag),
    .bank_out_data     (bank_out_data),
    .bank_out_register (bank_out_register),
    .ctx_valid         (ctx_valid),
    .ctx_tag           (ctx_tag),
    .ctx_data          (ctx_data)
  );

  grz_xbar_wr u_xbar_wr (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .cmp_req          (cmp_req),
    .cmp_bank         (cmp_bank),
    .cmp_row          (cmp_row),
    .cmp_context      (cmp_context),
    .cmp_result       (cmp_result),
    .cmp_lock         (cmp_lock),
    .cmp_grant        (cmp_grant),
    .egress_free      (egress_free),
    .write_slot_valid (write_slot_valid),
    .write_slot_bank  (write_slot_bank),
    .bank_wr_valid    (bank_wr_valid),
    .bank_wr_row      (bank_wr_row),
    .bank_wr_data     (bank_wr_data),
    .release_valid    (release_valid),
    .release_lock     (release_lock),
    .commit_valid     (commit_valid),
    .commit_result    (commit_result)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    grz_bank u_bank (
      .clk          (core_clk),
      .rst_n        (core_rst_sync_n),
      .scan_en      (scan_en),
      .rd_valid     (bank_rd_valid[b]),
      .rd_row       (bank_rd_row[b]),
      .rd_lane      (bank_rd_lane[b]),
      .rd_tag       (bank_rd_tag[b]),
      .rd_register  (bank_rd_register[b]),
      .wr_valid     (bank_wr_valid[b]),
      .wr_row       (bank_wr_row),
      .wr_data      (bank_wr_data),
      .out_valid    (bank_out_valid[b]),
      .out_lane     (bank_out_lane[b]),
      .out_tag      (bank_out_tag[b]),
      .out_data     (bank_out_data[b]),
      .out_register (bank_out_register[b]),
      .zeroed       (bank_zeroed[b])
    );
  end

  // EGRESS
  logic count_delivered;

  grz_egress u_egress (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .commit_valid    (commit_valid),
    .commit_result   (commit_result),
    .free_count      (egress_free),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .count_delivered (count_delivered)
  );

  // REGISTERS
  grz_regs u_regs (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_side_rst_n),
    .rp_req          (rp_req),
    .rp_we           (rp_we),
    .rp_addr         (rp_addr),
    .rp_wdata        (rp_wdata),
    .rp_ack          (rp_ack),
    .rp_rdata        (rp_rdata),
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .handshake_rst_n (handshake_rst_n),
    .scan_en         (scan_en),
    .opcode_rows     (opcode_rows),
    .ctrl_enable     (ctrl_enable),
    .zeroed          (zeroed),
    .locks_held      (locks_held),
    .events_parked   (events_parked),
    .egress_empty    (egress_free == 4'(EGRESS_DEPTH)),
    .count_accepted  (count_accepted),
    .count_delivered (count_delivered),
    .count_park      (count_park),
    .count_stall     (count_stall),
    .ctx_start       (ctx_start),
    .ctx_conn        (ctx_conn),
    .ctx_select      (ctx_select),
    .ctx_return      (ctx_return),
    .ctx_word        (ctx_word)
  );

  // SCAN
  // Chains are stitched after placement; until then the outputs are tied low.
  assign scan_out = '0;

endmodule
