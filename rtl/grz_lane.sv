// Update lane that queues events, reads their contexts, runs their micro-operations and writes them back.
module grz_lane
  import grz_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // DISPATCH
  input  logic              in_push,
  input  event_t            in_event,
  input  logic [LOCK_W-1:0] in_lock,
  input  row_t              in_row,
  output logic              room,

  // CONTEXT READ
  output logic              rd_req,
  output logic [BANK_W-1:0] rd_bank,
  output logic [ROW_W-1:0]  rd_row,
  output logic [TAG_W-1:0]  rd_tag,
  input  logic              rd_grant,
  input  logic              ctx_valid,
  input  logic [TAG_W-1:0]  ctx_tag,
  input  context_t          ctx_data,

  // COMPLETION
  output logic              cmp_req,
  output logic [BANK_W-1:0] cmp_bank,
  output logic [ROW_W-1:0]  cmp_row,
  output context_t          cmp_context,
  output result_t           cmp_result,
  output logic [LOCK_W-1:0] cmp_lock,
  input  logic              cmp_grant
);

  localparam int DEPTH = LANE_DEPTH;

  typedef enum logic [2:0] {
    EMPTY   = 3'd0,
    WAITING = 3'd1,                            // read not granted yet
    READING = 3'd2,                            // read granted, context on its way
    READY   = 3'd3,                            // context in the buffer
    DONE    = 3'd4                             // micro-operations finished
  } entry_state_t;

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] pointer);
    return {pointer[DEPTH-2:0], pointer[DEPTH-1]};
  endfunction

  function automatic logic [TAG_W-1:0] index_of(input logic [DEPTH-1:0] pointer);
    logic [TAG_W-1:0] index;
    index = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      index |= pointer[entry] ? TAG_W'(entry) : '0;
    end
    return index;
  endfunction

  // True when a - b, taken as a signed 32-bit number, is greater than zero. The
  // sign of the difference comes from the top bits and the borrow out of the
  // low 31 bits, so no full subtraction is needed.
  function automatic logic after(input logic [31:0] a, input logic [31:0] b);
    logic borrow;
    borrow = a[30:0] < b[30:0];
    return !(a[31] ^ b[31] ^ borrow) && a != b;
  endfunction

  // ENTRIES
  entry_state_t      state [DEPTH];
  event_t            entry_event [DEPTH];
  logic [LOCK_W-1:0] entry_lock [DEPTH];
  row_t              entry_row [DEPTH];
  context_t          entry_context [DEPTH];
  logic [7:0]        entry_status [DEPTH];

  // One-hot pointers, each moving through the entries in arrival order
  logic [DEPTH-1:0]  tail;                     // next entry to fill
  logic [DEPTH-1:0]  issue;                    // next read to request
  logic [DEPTH-1:0]  run;                      // entry of the micro-operation unit
  logic [DEPTH-1:0]  head;                     // oldest entry, next to complete

  // MICRO-OPERATION SEQUENCER REGISTERS
  logic              busy;
  logic [1:0]        op_index;
  logic              op_last;
  logic              op_init;
  logic              op_seq;
  logic              op_rcv;
  logic              op_ack;
  logic              op_wnd;
  logic              op_credit;
  logic              op_count;
  logic              op_timer;
  logic              op_close;
  logic signed [17:0] credit_delta;            // window less length of the event

  // ENTRY EVENTS THIS CYCLE
  logic [DEPTH-1:0]  push_entry;
  logic [DEPTH-1:0]  grant_entry;
  logic [DEPTH-1:0]  arrive_entry;
  logic [DEPTH-1:0]  finish_entry;
  logic [DEPTH-1:0]  free_entry;
  logic [DEPTH-1:0]  run_entry;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_event
    assign push_entry[entry] = in_push && tail[entry];
    assign grant_entry[entry] = rd_req && rd_grant && issue[entry];
    assign arrive_entry[entry] = ctx_valid && ctx_tag == TAG_W'(entry);
    assign finish_entry[entry] = busy && op_last && run[entry];
    assign free_entry[entry] = cmp_req && cmp_grant && head[entry];
    assign run_entry[entry] = busy && run[entry];
  end

  // ENTRY STATE
  logic [DEPTH-1:0] is_empty;
  logic [DEPTH-1:0] is_waiting;
  logic [DEPTH-1:0] is_reading;
  logic [DEPTH-1:0] is_ready;
  logic [DEPTH-1:0] is_done;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_state
    assign is_empty[entry] = state[entry] == EMPTY;
    assign is_waiting[entry] = state[entry] == WAITING;
    assign is_reading[entry] = state[entry] == READING;
    assign is_ready[entry] = state[entry] == READY;
    assign is_done[entry] = state[entry] == DONE;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[entry] <= EMPTY;
      end else if (push_entry[entry]) begin
        state[entry] <= WAITING;
      end else if (grant_entry[entry]) begin
        state[entry] <= READING;
      end else if (arrive_entry[entry]) begin
        state[entry] <= READY;
      end else if (finish_entry[entry]) begin
        state[entry] <= DONE;
      end else if (free_entry[entry]) begin
        state[entry] <= EMPTY;
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= DEPTH'(1);
      issue <= DEPTH'(1);
      run <= DEPTH'(1);
      head <= DEPTH'(1);
    end else begin
      if (in_push) begin
        tail <= rotate(tail);
      end
      if (rd_req && rd_grant) begin
        issue <= rotate(issue);
      end
      if (busy && op_last) begin
        run <= rotate(run);
      end
      if (cmp_req && cmp_grant) begin
        head <= rotate(head);
      end
    end
  end

  // EVENT STORAGE
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_event_store
    logic              clk_event;
    event_t            stored_event;
    logic [LOCK_W-1:0] stored_lock;
    row_t              stored_row;

    grz_clock_gate u_gate_event (
      .clk         (clk),
      .enable      (push_entry[entry]),
      .test_enable (scan_en),
      .gated_clk   (clk_event)
    );

    always_ff @(posedge clk_event) begin
      stored_event <= in_event;
      stored_lock <= in_lock;
      stored_row <= in_row;
    end

    assign entry_event[entry] = stored_event;
    assign entry_lock[entry] = stored_lock;
    assign entry_row[entry] = stored_row;
  end

  // ROOM
  logic [DEPTH-1:0] occupied_next;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_room
    assign occupied_next[entry] = (!is_empty[entry] && !free_entry[entry]) || push_entry[entry];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b1;
    end else begin
      room <= !(&occupied_next);
    end
  end

  // READ REQUEST
  // Both outcomes of this cycle's request are prepared, and the grant, which
  // comes late from the crossbar, picks one of them.
  logic             read_granted;
  logic [DEPTH-1:0] issue_after;
  logic [DEPTH-1:0] wanting;
  event_t           event_stay;
  event_t           event_move;

  assign read_granted = rd_req && rd_grant;
  assign issue_after = rotate(issue);
  assign wanting = is_waiting | push_entry;

  // A pushed event requests its read in the next cycle, straight from the push.
  always_comb begin
    event_stay = (|(issue & push_entry)) ? in_event : '0;
    event_move = (|(issue_after & push_entry)) ? in_event : '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      event_stay |= (issue[entry] && !push_entry[entry]) ? entry_event[entry] : '0;
      event_move |= (issue_after[entry] && !push_entry[entry]) ? entry_event[entry] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
    end else begin
      rd_req <= read_granted ? |(issue_after & wanting) : |(issue & wanting);
    end
  end

  always_ff @(posedge clk) begin
    rd_bank <= read_granted ? event_move.conn[2:0] : event_stay.conn[2:0];
    rd_row <= read_granted ? event_move.conn[10:3] : event_stay.conn[10:3];
    rd_tag <= read_granted ? index_of(issue_after) : index_of(issue);
  end

  // MICRO-OPERATION SEQUENCER
  // The next micro-operation is decoded a cycle ahead, so the unit starts
  // each cycle from registered one-hot codes.
  logic [DEPTH-1:0] run_next;
  logic [DEPTH-1:0] ready_next;
  logic             start;
  logic [1:0]       index_next;
  row_t             row_next;
  logic [17:0]      entry_delta [DEPTH];
  logic [17:0]      delta_next;
  logic [3:0]       code_next;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_delta
    assign entry_delta[entry] = {2'b00, entry_event[entry].window} - {2'b00, entry_event[entry].length};
  end

  assign run_next = (busy && op_last) ? rotate(run) : run;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_ready
    assign ready_next[entry] = (is_ready[entry] && !finish_entry[entry]) || arrive_entry[entry];
  end

  assign start = |(run_next & ready_next);
  assign index_next = (busy && !op_last) ? op_index + 1'b1 : 2'd0;

  // Window less length is formed for every entry and selected after, so the
  // subtraction does not wait for the next entry to be known.
  always_comb begin
    row_next = '0;
    delta_next = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      row_next |= run_next[entry] ? entry_row[entry] : '0;
      delta_next |= run_next[entry] ? entry_delta[entry] : '0;
    end
  end

  always_comb begin
    case (index_next)
      2'd0: code_next = row_next.op0;
      2'd1: code_next = row_next.op1;
      2'd2: code_next = row_next.op2;
      default: code_next = row_next.op3;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      op_index <= '0;
      op_last <= 1'b0;
    end else begin
      busy <= start;
      op_index <= index_next;
      op_last <= index_next == row_next.last;
    end
  end

  always_ff @(posedge clk) begin
    op_init <= start && code_next == UOP_INIT;
    op_seq <= start && code_next == UOP_SEQ;
    op_rcv <= start && code_next == UOP_RCV;
    op_ack <= start && code_next == UOP_ACK;
    op_wnd <= start && code_next == UOP_WND;
    op_credit <= start && code_next == UOP_CREDIT;
    op_count <= start && code_next == UOP_COUNT;
    op_timer <= start && code_next == UOP_TIMER;
    op_close <= start && code_next == UOP_CLOSE;
    credit_delta <= signed'(delta_next);
  end

  // OPERANDS
  context_t c;
  event_t   e;

  always_comb begin
    c = '0;
    e = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      c |= run[entry] ? entry_context[entry] : '0;
      e |= run[entry] ? entry_event[entry] : '0;
    end
  end

  // MICRO-OPERATION RESULTS
  logic               seq_match;
  logic [31:0]        rcv_nxt_sum;
  logic [3:0]         errors_inc;
  logic [16:0]        rcv_wnd_diff;
  logic               una_advance;
  logic               nxt_advance;
  logic signed [17:0] credit_sum;
  logic [15:0]        credit_new;
  logic [31:0]        packets_inc;
  logic [47:0]        bytes_sum;
  logic               timer_zero;
  logic [15:0]        timer_new;

  assign seq_match = e.seq == c.rcv_nxt;
  assign rcv_nxt_sum = c.rcv_nxt + 32'(e.length);
  assign errors_inc = (&c.errors) ? c.errors : c.errors + 1'b1;

  assign rcv_wnd_diff = {1'b0, c.rcv_wnd} - {1'b0, e.length};

  assign una_advance = after(e.ack, c.snd_una);
  assign nxt_advance = after(e.ack, c.snd_nxt);

  assign credit_sum = signed'({2'b00, c.credit}) + credit_delta;
  assign credit_new = credit_sum[17] ? 16'd0 : (credit_sum[16] ? 16'hffff : credit_sum[15:0]);

  assign packets_inc = c.packets + 1'b1;
  assign bytes_sum = c.bytes + 48'(e.length);

  assign timer_zero = c.timer == '0;
  assign timer_new = e.flags[7] ? e.window : (timer_zero ? c.timer : c.timer - 1'b1);

  // NEXT CONTEXT
  context_t   updated;
  logic [7:0] status_bits;

  always_comb begin
    updated = c;
    status_bits = '0;

    if (op_init) begin
      updated = '0;
      updated.rcv_nxt = e.seq;
      updated.snd_una = e.ack;
      updated.snd_nxt = e.ack;
      updated.rcv_wnd = e.window;
      updated.snd_wnd = e.window;
      updated.state = STATE_OPEN;
      updated.flags_seen = e.flags;
      status_bits[ST_INIT] = 1'b1;
    end

    if (op_seq) begin
      if (seq_match) begin
        updated.rcv_nxt = rcv_nxt_sum;
        status_bits[ST_IN_ORDER] = 1'b1;
      end else begin
        updated.errors = errors_inc;
        status_bits[ST_OUT_OF_ORDER] = 1'b1;
      end
    end

    if (op_rcv) begin
      updated.flags_seen = c.flags_seen | e.flags;
      updated.rcv_wnd = rcv_wnd_diff[16] ? 16'd0 : rcv_wnd_diff[15:0];
    end

    if (op_ack) begin
      if (una_advance) begin
        updated.snd_una = e.ack;
        status_bits[ST_ACK_ADVANCE] = 1'b1;
      end else begin
        status_bits[ST_ACK_DUP] = 1'b1;
      end
      if (nxt_advance) begin
        updated.snd_nxt = e.ack;
      end
    end

    if (op_wnd) begin
      updated.snd_wnd = e.window;
    end

    if (op_credit) begin
      updated.credit = credit_new;
      status_bits[ST_CREDIT_SHORT] = credit_sum[17];
    end

    if (op_count) begin
      updated.packets = packets_inc;
      updated.bytes = bytes_sum;
    end

    if (op_timer) begin
      updated.timer = timer_new;
      status_bits[ST_TIMER_EXPIRE] = !e.flags[7] && timer_zero;
    end

    if (op_close) begin
      updated.state = STATE_CLOSED;
      updated.credit = '0;
      updated.timer = '0;
      status_bits[ST_CLOSED] = 1'b1;
    end
  end

  // CONTEXT BUFFERS
  // A buffer takes the returned context, then the result of each micro-operation.
  // The status is cleared with the returned context.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_context
    logic       clk_context;
    context_t   stored_context;
    logic [7:0] stored_status;

    grz_clock_gate u_gate_context (
      .clk         (clk),
      .enable      (arrive_entry[entry] || run_entry[entry]),
      .test_enable (scan_en),
      .gated_clk   (clk_context)
    );

    always_ff @(posedge clk_context) begin
      stored_context <= arrive_entry[entry] ? ctx_data : updated;
      stored_status <= arrive_entry[entry] ? 8'd0 : stored_status | status_bits;
    end

    assign entry_context[entry] = stored_context;
    assign entry_status[entry] = stored_status;
  end

  // COMPLETION
  logic [DEPTH-1:0] head_next;
  logic [DEPTH-1:0] done_next;
  context_t         head_context;
  event_t           head_event;
  logic [LOCK_W-1:0] head_lock;
  logic [7:0]       head_status;

  assign head_next = (cmp_req && cmp_grant) ? rotate(head) : head;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_done
    assign done_next[entry] = (is_done[entry] && !free_entry[entry]) || finish_entry[entry];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_req <= 1'b0;
    end else begin
      cmp_req <= |(head_next & done_next);
    end
  end

  always_comb begin
    head_context = '0;
    head_event = '0;
    head_lock = '0;
    head_status = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_context |= head[entry] ? entry_context[entry] : '0;
      head_event |= head[entry] ? entry_event[entry] : '0;
      head_lock |= head[entry] ? entry_lock[entry] : '0;
      head_status |= head[entry] ? entry_status[entry] : '0;
    end
  end

  assign cmp_bank = head_event.conn[2:0];
  assign cmp_row = head_event.conn[10:3];
  assign cmp_lock = head_lock;
  assign cmp_context = head_context;

  assign cmp_result.credit = head_context.credit;
  assign cmp_result.packets = head_context.packets[15:0];
  assign cmp_result.snd_una = head_context.snd_una;
  assign cmp_result.rcv_nxt = head_context.rcv_nxt;
  assign cmp_result.status = head_status;
  assign cmp_result.tag = head_event.tag;
  assign cmp_result.opcode = head_event.opcode;
  assign cmp_result.conn = head_event.conn;

  // CHECKS
  a_push_into_empty: assert property (@(posedge clk) disable iff (!rst_n)
    (push_entry & ~is_empty) == '0);

  a_grant_while_waiting: assert property (@(posedge clk) disable iff (!rst_n)
    (grant_entry & ~is_waiting) == '0);

  a_arrive_while_reading: assert property (@(posedge clk) disable iff (!rst_n)
    (arrive_entry & ~is_reading) == '0);

  a_run_when_ready: assert property (@(posedge clk) disable iff (!rst_n)
    (run_entry & ~is_ready) == '0);

  a_free_when_done: assert property (@(posedge clk) disable iff (!rst_n)
    (free_entry & ~is_done) == '0);

  a_request_in_order: assert property (@(posedge clk) disable iff (!rst_n)
    rd_req == (|(issue & is_waiting)));

  a_completion_in_order: assert property (@(posedge clk) disable iff (!rst_n)
    cmp_req == (|(head & is_done)));

endmodule
