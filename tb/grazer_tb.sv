`timescale 1ns/1ps

module grazer_tb;
  import grz_pkg::*;

  localparam int CONNS = 2048;
  localparam int TAGS = 512;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam realtime FAR = 1.0e15;
  localparam int ERROR_LIMIT = 20;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int REG_TIMEOUT = 400;              // reg_clk cycles out of reset
  localparam real RESET_NS = 8.0;                // minimum reset length of either domain

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h001;
  localparam logic [11:0] ADDR_STATUS     = 12'h002;
  localparam logic [11:0] ADDR_EVENTS_LO  = 12'h010;
  localparam logic [11:0] ADDR_EVENTS_HI  = 12'h011;
  localparam logic [11:0] ADDR_RESULTS_LO = 12'h012;
  localparam logic [11:0] ADDR_RESULTS_HI = 12'h013;
  localparam logic [11:0] ADDR_PARKS_LO   = 12'h014;
  localparam logic [11:0] ADDR_PARKS_HI   = 12'h015;
  localparam logic [11:0] ADDR_STALLS_LO  = 12'h016;
  localparam logic [11:0] ADDR_STALLS_HI  = 12'h017;
  localparam logic [11:0] ADDR_CTX_CONN   = 12'h020;
  localparam logic [11:0] ADDR_CTX_DATA   = 12'h028;
  localparam logic [11:0] ADDR_OPCODE     = 12'h100;

  localparam logic [31:0] ID_VALUE = {16'h475A, 8'h01, 8'(LANES)};
  localparam logic [31:0] STATUS_QUIET = 32'h0000_0003;

  // OPCODES OF THE RESET TABLE BY LENGTH
  localparam logic [3:0] OP_TWO   = 4'd5;         // WND, CREDIT
  localparam logic [3:0] OP_THREE = 4'd0;         // SEQ, RCV, COUNT
  localparam logic [3:0] OP_FOUR  = 4'd2;         // SEQ, ACK, RCV, COUNT

  // PLUSARGS AND CLOCKS
  string test_name = "workload";
  int    seed = 1;
  real   core_period = 0.909;
  real   reg_period = 4.0;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    int high_ps;
    int low_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    high_ps = $rtoi(core_period * 500.0);
    low_ps = $rtoi(core_period * 1000.0 + 0.5) - high_ps;
    forever begin
      #(low_ps / 1000.0) core_clk = 1'b1;
      #(high_ps / 1000.0) core_clk = 1'b0;
    end
  end

  // reg_clk starts at an odd phase and is never aligned with core_clk
  initial begin
    #1.37;
    forever begin
      #(reg_period / 2.0) reg_clk = ~reg_clk;
    end
  end

  // DEVICE UNDER TEST
  logic         core_rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic         ev_valid = 1'b0;
  logic [127:0] ev_data = '0;
  logic         res_ready = 1'b0;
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

  // ERROR REPORTING
  int  errors = 0;
  bit  checks_on = 1'b0;
  bit  finished = 1'b0;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [%s] t=%0.3f ns: %s", test_name, $realtime, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endfunction

  function automatic void note(string message);
    $display("[%s] t=%0.3f ns: %s", test_name, $realtime, message);
  endfunction

  // RANDOM NUMBERS
  // A local generator keeps a seed's stimulus the same in every simulator.
  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32] ^ rng_state[31:0];
  endfunction

  function automatic int rand_below(int limit);
    logic [31:0] value;
    value = rand32();
    return int'(value % 32'(limit));
  endfunction

  // REFERENCE MODEL
  typedef struct packed {
    context_t   ctx;
    logic [7:0] status;
  } step_t;

  typedef struct packed {
    context_t ctx;
    result_t  result;
  } outcome_t;

  function automatic logic after32(logic [31:0] a, logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return !difference[31] && (difference != 32'd0);
  endfunction

  function automatic step_t run_uop(logic [3:0] op, event_t e, step_t s);
    context_t    c;
    context_t    n;
    logic [7:0]  status;
    logic [16:0] sum;
    logic [16:0] rest;
    c = s.ctx;
    n = s.ctx;
    status = s.status;
    case (op)
      UOP_INIT: begin
        n = '0;
        n.rcv_nxt = e.seq;
        n.snd_una = e.ack;
        n.snd_nxt = e.ack;
        n.rcv_wnd = e.window;
        n.snd_wnd = e.window;
        n.state = STATE_OPEN;
        n.flags_seen = e.flags;
        status[ST_INIT] = 1'b1;
      end
      UOP_SEQ: begin
        if (e.seq == c.rcv_nxt) begin
          n.rcv_nxt = c.rcv_nxt + {16'd0, e.length};
          status[ST_IN_ORDER] = 1'b1;
        end else begin
          status[ST_OUT_OF_ORDER] = 1'b1;
          n.errors = (c.errors == 4'd15) ? 4'd15 : c.errors + 4'd1;
        end
      end
      UOP_RCV: begin
        n.flags_seen = c.flags_seen | e.flags;
        n.rcv_wnd = (c.rcv_wnd > e.length) ? c.rcv_wnd - e.length : 16'd0;
      end
      UOP_ACK: begin
        if (after32(e.ack, c.snd_una)) begin
          n.snd_una = e.ack;
          status[ST_ACK_ADVANCE] = 1'b1;
        end else begin
          status[ST_ACK_DUP] = 1'b1;
        end
        if (after32(e.ack, c.snd_nxt))
          n.snd_nxt = e.ack;
      end
      UOP_WND: n.snd_wnd = e.window;
      UOP_CREDIT: begin
        sum = {1'b0, c.credit} + {1'b0, e.window};
        if (sum >= {1'b0, e.length}) begin
          rest = sum - {1'b0, e.length};
          n.credit = rest[16] ? 16'hFFFF : rest[15:0];
        end else begin
          n.credit = 16'd0;
          status[ST_CREDIT_SHORT] = 1'b1;
        end
      end
      UOP_COUNT: begin
        n.packets = c.packets + 32'd1;
        n.bytes = c.bytes + {32'd0, e.length};
      end
      UOP_TIMER: begin
        if (e.flags[7])
          n.timer = e.window;
        else if (c.timer == 16'd0)
          status[ST_TIMER_EXPIRE] = 1'b1;
        else
          n.timer = c.timer - 16'd1;
      end
      UOP_CLOSE: begin
        n.state = STATE_CLOSED;
        n.credit = 16'd0;
        n.timer = 16'd0;
        status[ST_CLOSED] = 1'b1;
      end
      default: ;
    endcase
    return '{ctx: n, status: status};
  endfunction

  function automatic outcome_t run_event(context_t c, event_t e, row_t row);
    step_t    s;
    outcome_t o;
    logic [3:0] ops [4];
    ops[0] = row.op0;
    ops[1] = row.op1;
    ops[2] = row.op2;
    ops[3] = row.op3;
    s = '{ctx: c, status: 8'd0};
    for (int i = 0; i <= int'(row.last); i++)
      s = run_uop(ops[i], e, s);
    o.ctx = s.ctx;
    o.result.conn = e.conn;
    o.result.opcode = e.opcode;
    o.result.tag = e.tag;
    o.result.status = s.status;
    o.result.rcv_nxt = s.ctx.rcv_nxt;
    o.result.snd_una = s.ctx.snd_una;
    o.result.packets = s.ctx.packets[15:0];
    o.result.credit = s.ctx.credit;
    return o;
  endfunction

  function automatic logic [31:0] row_word(row_t row);
    return {12'd0, row.op3, row.op2, row.op1, row.op0, 2'b00, row.last};
  endfunction

  function automatic row_t word_row(logic [31:0] word);
    return '{op3: word[19:16], op2: word[15:12], op1: word[11:8], op0: word[7:4], last: word[1:0]};
  endfunction

  function automatic row_t make_row(int last, logic [3:0] op0, logic [3:0] op1, logic [3:0] op2, logic [3:0] op3);
    return '{op3: op3, op2: op2, op1: op1, op0: op0, last: 2'(last)};
  endfunction

  // SCOREBOARD STATE
  typedef struct {
    event_t  ev;
    realtime accept_time;
    longint  accept_cycle;
    int      low_version;
  } pending_t;

  typedef struct {
    event_t ev;
    longint at_edge;
    bit     fill;                                // payload drawn when the event is presented
  } offer_t;

  pending_t expected [CONNS][$];
  context_t ctx_model [CONNS];
  context_t ctx_ahead [CONNS];                   // stimulus only: the context after every accepted event
  int       conn_version [CONNS][OPCODES];

  // Per connection since the last core reset, for the context read: the acceptance and result
  // times of its events, and the context after each prefix of them whose last result has arrived.
  realtime  accept_log [CONNS][$];
  realtime  result_log [CONNS][$];
  context_t state_log [CONNS][$];

  // Every row written since the last core reset; an event may run any version whose request
  // had started before its result and none older than the last one acknowledged before it was accepted.
  row_t     version_row [OPCODES][$];
  realtime  version_req [OPCODES][$];
  realtime  version_ack [OPCODES][$];

  longint   cycle = 0;
  longint   outstanding = 0;
  longint   n_accepted = 0;                      // since the last core reset or counter clear
  longint   n_results = 0;
  longint   n_parks_planned = 0;
  longint   last_progress = 0;
  int       ambiguous = 0;
  logic [8:0] tag_counter = '0;

  longint   accept_edge [TAGS];
  longint   result_edge [TAGS];
  bit       result_seen [TAGS];
  bit       golden_armed [TAGS];
  logic [127:0] golden_mask [TAGS];
  logic [127:0] golden_value [TAGS];

  int       recent [$];
  offer_t   offer_q [$];
  bit       accepted_now = 1'b0;

  function automatic void reset_versions();
    for (int op = 0; op < OPCODES; op++) begin
      version_row[op].delete();
      version_req[op].delete();
      version_ack[op].delete();
      version_row[op].push_back(reset_row(op));
      version_req[op].push_back(0.0);
      version_ack[op].push_back(0.0);
    end
  endfunction

  function automatic row_t newest_row(int op);
    return version_row[op][version_row[op].size() - 1];
  endfunction

  function automatic int low_version(int op, realtime when);
    int low;
    low = 0;
    for (int v = 0; v < version_row[op].size(); v++)
      if (version_ack[op][v] < when)
        low = v;
    return low;
  endfunction

  function automatic void clear_model();
    for (int c = 0; c < CONNS; c++) begin
      expected[c].delete();
      accept_log[c].delete();
      result_log[c].delete();
      state_log[c].delete();
      state_log[c].push_back('0);
      ctx_model[c] = '0;
      ctx_ahead[c] = '0;
      for (int op = 0; op < OPCODES; op++)
        conn_version[c][op] = 0;
    end
    for (int t = 0; t < TAGS; t++)
      golden_armed[t] = 1'b0;
    reset_versions();
    recent.delete();
    outstanding = 0;
    n_accepted = 0;
    n_results = 0;
    n_parks_planned = 0;
  endfunction

  function automatic void show_outstanding();
    int shown;
    shown = 0;
    for (int c = 0; c < CONNS && shown < 6; c++)
      if (expected[c].size() != 0) begin
        note($sformatf("outstanding: conn %0d, %0d events, oldest tag %0d opcode %0d accepted at cycle %0d",
                       c, expected[c].size(), expected[c][0].ev.tag, expected[c][0].ev.opcode, expected[c][0].accept_cycle));
        shown++;
      end
  endfunction

  bit give_up = 1'b0;

  always @(posedge give_up) begin
    show_outstanding();
    finish_run();
  end

  function automatic void accept(event_t e);
    pending_t p;
    p.ev = e;
    p.accept_time = $realtime;
    p.accept_cycle = cycle;
    p.low_version = low_version(e.opcode, $realtime);
    expected[e.conn].push_back(p);
    accept_log[e.conn].push_back($realtime);
    outstanding++;
    n_accepted++;
    last_progress = cycle;
    accept_edge[e.tag] = cycle;
    result_seen[e.tag] = 1'b0;
    ctx_ahead[e.conn] = run_event(ctx_ahead[e.conn], e, newest_row(e.opcode)).ctx;
    recent.push_back(e.conn);
    if (recent.size() > 8)
      void'(recent.pop_front());
  endfunction

  function automatic string show_result(result_t r);
    return $sformatf("conn %0d op %0d tag %0d status %02h rcv_nxt %08h snd_una %08h packets %04h credit %04h",
                     r.conn, r.opcode, r.tag, r.status, r.rcv_nxt, r.snd_una, r.packets, r.credit);
  endfunction

  function automatic void check_result(logic [127:0] data);
    result_t  got;
    pending_t p;
    outcome_t o;
    outcome_t chosen;
    int       op;
    int       low;
    int       high;
    int       found;
    got = data;
    if ($isunknown(data)) begin
      fail($sformatf("res_data has unknown bits: %h", data));
      return;
    end
    if (expected[got.conn].size() == 0) begin
      fail($sformatf("result with no outstanding event: %s", show_result(got)));
      return;
    end
    p = expected[got.conn].pop_front();
    op = p.ev.opcode;
    low = p.low_version;
    if (conn_version[got.conn][op] > low)
      low = conn_version[got.conn][op];
    high = version_row[op].size() - 1;
    found = -1;
    for (int v = low; v <= high; v++) begin
      o = run_event(ctx_model[got.conn], p.ev, version_row[op][v]);
      if (o.result == got) begin
        if (found < 0) begin
          found = v;
          chosen = o;
        end else if (o.ctx != chosen.ctx) begin
          ambiguous++;
        end
      end
    end
    if (found < 0) begin
      o = run_event(ctx_model[got.conn], p.ev, version_row[op][high]);
      fail($sformatf("result mismatch (accepted at cycle %0d, rows %0d..%0d)\n    expected %s\n    got      %s",
                     p.accept_cycle, low, high, show_result(o.result), show_result(got)));
      chosen = o;
      found = high;
    end
    ctx_model[got.conn] = chosen.ctx;
    state_log[got.conn].push_back(chosen.ctx);
    result_log[got.conn].push_back($realtime);
    conn_version[got.conn][op] = found;
    outstanding--;
    n_results++;
    last_progress = cycle;
    result_edge[got.tag] = cycle;
    result_seen[got.tag] = 1'b1;
    if (golden_armed[got.tag]) begin
      golden_armed[got.tag] = 1'b0;
      if ((data & golden_mask[got.tag]) != golden_value[got.tag])
        fail($sformatf("hand-computed fields differ for tag %0d: want %h under mask %h, got %s",
                       got.tag, golden_value[got.tag], golden_mask[got.tag], show_result(got)));
    end
  endfunction

  // CONTEXT READ CHECK
  // A read returns the context after some prefix of its connection's accepted events: at least
  // every event whose result left before the CTX_CONN write's request, and no event accepted after
  // the acknowledge of the CTX_CONN read that first saw done. Contexts after events still in
  // flight are derived from the last result, with every opcode row version they may run.
  localparam int STATE_LIMIT = 64;

  int read_low = 0;
  int read_high = 0;

  function automatic logic [11:0] field_changes(context_t a, context_t b);
    return {a.errors != b.errors, a.flags_seen != b.flags_seen, a.state != b.state, a.timer != b.timer,
            a.bytes != b.bytes, a.packets != b.packets, a.credit != b.credit, a.snd_wnd != b.snd_wnd,
            a.rcv_wnd != b.rcv_wnd, a.snd_nxt != b.snd_nxt, a.snd_una != b.snd_una, a.rcv_nxt != b.rcv_nxt};
  endfunction

  string field_name [12] = '{"rcv_nxt", "snd_una", "snd_nxt", "rcv_wnd", "snd_wnd", "credit",
                             "packets", "bytes", "timer", "state", "flags_seen", "errors"};

  function automatic string show_context(context_t c);
    string numbers;
    string counts;
    numbers = $sformatf("rcv_nxt %08h snd_una %08h snd_nxt %08h rcv_wnd %04h snd_wnd %04h credit %04h",
                        c.rcv_nxt, c.snd_una, c.snd_nxt, c.rcv_wnd, c.snd_wnd, c.credit);
    counts = $sformatf("packets %08h bytes %012h timer %04h state %0d flags_seen %02h errors %0d",
                       c.packets, c.bytes, c.timer, c.state, c.flags_seen, c.errors);
    return {numbers, " ", counts};
  endfunction

  function automatic string show_changes(logic [11:0] changes);
    string names;
    names = "";
    for (int f = 0; f < 12; f++)
      if (changes[f])
        names = {names, " ", field_name[f]};
    return names;
  endfunction

  function automatic int read_prefix(int conn, context_t got, realtime req_time, realtime done_ack);
    context_t states [$];
    context_t next [$];
    context_t state;
    pending_t p;
    int       confirmed;
    int       first;
    int       op;
    bit       seen;
    read_low = 0;
    while (read_low < result_log[conn].size() && result_log[conn][read_low] < req_time)
      read_low++;
    read_high = 0;
    while (read_high < accept_log[conn].size() && accept_log[conn][read_high] <= done_ack)
      read_high++;
    confirmed = state_log[conn].size() - 1;
    for (int k = read_low; k <= read_high && k <= confirmed; k++)
      if (state_log[conn][k] == got)
        return k;

    states.push_back(state_log[conn][confirmed]);
    for (int j = 0; j < expected[conn].size() && confirmed + 1 + j <= read_high; j++) begin
      p = expected[conn][j];
      op = p.ev.opcode;
      first = (conn_version[conn][op] > p.low_version) ? conn_version[conn][op] : p.low_version;
      next.delete();
      foreach (states[s])
        for (int v = first; v < version_row[op].size(); v++) begin
          state = run_event(states[s], p.ev, version_row[op][v]).ctx;
          seen = 1'b0;
          foreach (next[i])
            if (next[i] == state)
              seen = 1'b1;
          if (!seen && next.size() < STATE_LIMIT)
            next.push_back(state);
        end
      states = next;
      if (confirmed + 1 + j >= read_low)
        foreach (states[s])
          if (states[s] == got)
            return confirmed + 1 + j;
    end
    return -1;
  endfunction

  // STIMULUS
  typedef enum int {GEN_OFF, GEN_RANDOM} gen_mode_t;
  typedef enum int {OPS_WORKLOAD, OPS_ANY, OPS_LIST} ops_mode_t;
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_BURSTS} ready_mode_t;

  gen_mode_t   gen_mode = GEN_OFF;
  ops_mode_t   ops_mode = OPS_WORKLOAD;
  ready_mode_t ready_mode = READY_LOW;
  int          pool [$];
  int          op_list [$];
  int          collide_permille = 0;
  int          ready_percent = 100;
  int          burst_left = 0;
  bit          burst_high = 1'b1;
  int          burst_low_max = 600;
  int          burst_high_max = 300;
  int          next_fresh = 0;

  function automatic int pick_opcode();
    int pick;
    case (ops_mode)
      OPS_ANY:  return rand_below(16);
      OPS_LIST: return op_list[rand_below(op_list.size())];
      default: begin
        // half from three-step rows, a quarter each from four- and two-step rows: three on average
        pick = rand_below(4);
        if (pick == 2)
          return (rand_below(2) == 0) ? 2 : 9;
        if (pick == 3)
          return 3 + rand_below(4);
        pick = rand_below(10);
        return (pick < 4) ? ((pick < 2) ? pick : pick + 5) : pick + 6;
      end
    endcase
  endfunction

  // Events are created with their connection, opcode and tag only; the driver draws the
  // payload when it presents them, from the context that all accepted events have left.
  function automatic event_t make_event(int conn, int op);
    event_t e;
    e = '0;
    e.conn = 11'(conn);
    e.opcode = 4'(op);
    e.tag = tag_counter;
    tag_counter = tag_counter + 9'd1;
    return e;
  endfunction

  function automatic event_t fill_event(event_t e);
    context_t c;
    c = ctx_ahead[e.conn];
    e.flags = 8'(rand32());
    if (rand_below(4) != 0)
      e.flags[7] = 1'b0;
    case (rand_below(20))
      0:       e.length = 16'd0;
      1:       e.length = 16'(rand32());
      default: e.length = 16'(1 + rand_below(1500));
    endcase
    e.seq = (rand_below(2) == 0) ? c.rcv_nxt : rand32();
    case (rand_below(6))
      0, 1:    e.ack = c.snd_una + 32'(1 + rand_below(3000));
      2:       e.ack = c.snd_una - 32'(rand_below(3000));
      3:       e.ack = c.snd_una + 32'h8000_0000 - 32'(rand_below(2));
      default: e.ack = rand32();
    endcase
    e.window = (rand_below(4) == 0) ? 16'(rand_below(64)) : 16'(rand32());
    return e;
  endfunction

  function automatic event_t generate_event();
    int conn;
    int depth;
    if (recent.size() > 0 && rand_below(1000) < collide_permille) begin
      depth = (recent.size() < 4) ? recent.size() : 4;
      conn = recent[recent.size() - 1 - rand_below(depth)];
    end else begin
      conn = pool[rand_below(pool.size())];
    end
    return make_event(conn, pick_opcode());
  endfunction

  function automatic int fresh_conn();
    int conn;
    conn = next_fresh;
    next_fresh = (next_fresh + 389) % CONNS;
    return conn;
  endfunction

  function automatic int offer(event_t e, longint at_edge);
    offer_q.push_back('{ev: e, at_edge: at_edge, fill: 1'b1});
    return int'(e.tag);
  endfunction

  function automatic void offer_fixed(event_t e);
    offer_q.push_back('{ev: e, at_edge: 0, fill: 1'b0});
  endfunction

  function automatic void offer_fixed_at(event_t e, longint at_edge);
    offer_q.push_back('{ev: e, at_edge: at_edge, fill: 1'b0});
  endfunction

  function automatic void golden(int tag, logic [127:0] mask, logic [127:0] value);
    golden_armed[tag] = 1'b1;
    golden_mask[tag] = mask;
    golden_value[tag] = value;
  endfunction

  // Hand-computed fields of one result; a negative argument is not checked.
  function automatic void golden_fields(int tag, longint status, longint rcv_nxt, longint snd_una,
                                        longint packets, longint credit);
    result_t mask;
    result_t value;
    mask = '0;
    value = '0;
    if (status >= 0) begin
      mask.status = '1;
      value.status = 8'(status);
    end
    if (rcv_nxt >= 0) begin
      mask.rcv_nxt = '1;
      value.rcv_nxt = 32'(rcv_nxt);
    end
    if (snd_una >= 0) begin
      mask.snd_una = '1;
      value.snd_una = 32'(snd_una);
    end
    if (packets >= 0) begin
      mask.packets = '1;
      value.packets = 16'(packets);
    end
    if (credit >= 0) begin
      mask.credit = '1;
      value.credit = 16'(credit);
    end
    golden(tag, mask, value);
  endfunction

  // CORE PORT MONITOR
  logic         res_valid_prev = 1'b0;
  logic         res_ready_prev = 1'b0;
  logic [127:0] res_data_prev = '0;
  bit           core_reset_seen = 1'b0;
  bit           awaiting_ready = 1'b0;
  longint       release_cycle = 0;
  longint       ready_rise_cycles = 0;
  longint       enable_low_from = NEVER;
  longint       transfers_while_disabled = 0;
  longint       last_ready_high = 0;

  realtime      last_rise = 0.0;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    last_rise = $realtime;
    accepted_now = 1'b0;

    if (checks_on) begin
      if ($isunknown({ev_ready, res_valid}))
        fail($sformatf("unknown ev_ready %b or res_valid %b", ev_ready, res_valid));
      if (core_rst_n && awaiting_ready && ev_ready === 1'b1) begin
        awaiting_ready = 1'b0;
        ready_rise_cycles = cycle - release_cycle;
        if (ready_rise_cycles < 256)
          fail($sformatf("ev_ready rose %0d cycles after core reset release, before the zeroing", ready_rise_cycles));
      end
      if (core_rst_n && awaiting_ready && cycle - release_cycle > 600) begin
        awaiting_ready = 1'b0;
        fail("ev_ready still low 600 cycles after core reset release");
      end
      if (ev_ready === 1'b1 && cycle >= enable_low_from)
        fail("ev_ready high while CTRL.enable is 0");
      if (res_valid_prev && !res_ready_prev && core_rst_n && !core_reset_seen) begin
        if (res_valid !== 1'b1)
          fail("res_valid fell before its transfer");
        else if (res_data !== res_data_prev)
          fail("res_data changed before its transfer");
      end
    end

    if (ev_ready === 1'b1)
      last_ready_high = cycle;
    if (ev_valid && ev_ready === 1'b1) begin
      accepted_now = 1'b1;
      if (core_rst_n)
        accept(event_t'(ev_data));
    end
    if (res_valid === 1'b1 && res_ready && core_rst_n)
      check_result(res_data);

    res_valid_prev = (res_valid === 1'b1);
    res_ready_prev = res_ready;
    res_data_prev = res_data;
    core_reset_seen = 1'b0;

    if (checks_on && outstanding > 0 && cycle - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no transfer for %0d cycles with %0d events outstanding", WATCHDOG_CYCLES, outstanding));
      give_up = 1'b1;
    end
  end

  // CORE PORT DRIVER
  // Inputs change on the falling edge, so every rising edge sees them settled.
  always @(negedge core_clk) begin
    if (!ev_valid || accepted_now) begin
      if (offer_q.size() == 0 && gen_mode == GEN_RANDOM)
        void'(offer(generate_event(), 0));
      if (offer_q.size() > 0 && offer_q[0].at_edge <= cycle + 1) begin
        ev_data = offer_q[0].fill ? fill_event(offer_q[0].ev) : offer_q[0].ev;
        ev_valid = 1'b1;
        void'(offer_q.pop_front());
      end else begin
        ev_valid = 1'b0;
      end
    end

    case (ready_mode)
      READY_HIGH:   res_ready = 1'b1;
      READY_LOW:    res_ready = 1'b0;
      READY_RANDOM: res_ready = (rand_below(100) < ready_percent);
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_high = !burst_high;
          burst_left = burst_high ? 1 + rand_below(burst_high_max) : 1 + rand_below(burst_low_max);
        end
        burst_left--;
        res_ready = burst_high && (rand_below(100) < ready_percent);
      end
      default: res_ready = 1'b1;
    endcase
  end

  // REGISTER PORT STATE
  bit          reg_busy = 1'b0;
  int          reg_version = -1;
  logic [11:0] reg_addr_now = '0;
  logic [31:0] reg_data_now = '0;
  realtime     reg_req_time = 0.0;
  realtime     reg_ack_time = 0.0;
  longint      reg_req_cycle = 0;
  longint      accepted_at_req = 0;
  longint      accepted_at_ack = 0;
  longint      results_at_req = 0;
  longint      results_at_ack = 0;
  bit          ctrl_enable_model = 1'b1;
  logic        ack_prev = 1'b0;
  logic        req_prev = 1'b0;
  logic        we_prev = 1'b0;
  logic [31:0] rdata_prev = '0;
  bit          reg_reset_seen = 1'b0;

  // RESET MONITOR
  bit      req_at_core_release = 1'b0;
  bit      req_at_reg_release = 1'b0;
  bit      ctx_write_at_core_release = 1'b0;
  realtime core_release_time = 0.0;
  realtime core_reset_time = 0.0;

  always @(negedge core_rst_n) begin
    core_reset_time = $realtime;
    clear_model();
    core_reset_seen = 1'b1;
    awaiting_ready = 1'b0;
    enable_low_from = NEVER;
    if (reg_busy && reg_version >= 0)
      reg_version = -1;
    if (checks_on) begin
      #0.001;
      if (ev_ready !== 1'b0)
        fail("ev_ready not low at once when core_rst_n is asserted");
      if (res_valid !== 1'b0)
        fail("res_valid not low at once when core_rst_n is asserted");
      if (rp_ack !== 1'b0)
        fail("rp_ack not low at once when core_rst_n is asserted");
    end
  end

  always @(posedge core_rst_n) begin
    release_cycle = cycle;
    core_release_time = $realtime;
    awaiting_ready = 1'b1;
    req_at_core_release = rp_req;
    ctx_write_at_core_release = rp_req && rp_we && rp_addr == ADDR_CTX_CONN;
    if (reg_busy && rp_req && rp_we && reg_addr_now[11:4] == 8'h10) begin
      version_row[reg_addr_now[3:0]].push_back(word_row(reg_data_now));
      version_req[reg_addr_now[3:0]].push_back($realtime);
      version_ack[reg_addr_now[3:0]].push_back(FAR);
      reg_version = version_row[reg_addr_now[3:0]].size() - 1;
    end
  end

  always @(posedge reg_rst_n) req_at_reg_release = rp_req;

  always @(negedge reg_rst_n) begin
    reg_reset_seen = 1'b1;
    if (checks_on) begin
      #0.001;
      if (rp_ack !== 1'b0)
        fail("rp_ack not low at once when reg_rst_n is asserted");
    end
  end

  // RESET STATE AT THE PORTS
  // Judged 1 ps after each edge, so that a reset asserted in the same time step
  // as the edge has reached the outputs through the synchronizers' clear.
  always @(posedge core_clk) begin
    if (checks_on) begin
      #0.001;
      if (!core_rst_n) begin
        if (ev_ready !== 1'b0)
          fail("ev_ready high at a core_clk edge while core_rst_n is asserted");
        if (res_valid !== 1'b0)
          fail("res_valid high at a core_clk edge while core_rst_n is asserted");
      end
      if ((!core_rst_n || !reg_rst_n) && rp_ack !== 1'b0)
        fail("rp_ack high at a core_clk edge while a reset is asserted");
    end
  end

  always @(posedge reg_clk) begin
    if (checks_on) begin
      #0.001;
      if ((!reg_rst_n || !core_rst_n) && rp_ack !== 1'b0)
        fail("rp_ack high at a reg_clk edge while a reset is asserted");
    end
  end

  // REGISTER PORT MONITOR
  always @(negedge core_rst_n) reg_reset_seen = 1'b1;

  always @(posedge reg_clk) begin
    if (checks_on) begin
      if ($isunknown(rp_ack))
        fail("rp_ack unknown");
      if (rp_ack === 1'b1 && !ack_prev && !req_prev)
        fail("rp_ack rose without a request");
      if (rp_ack === 1'b0 && ack_prev && req_prev && !reg_reset_seen)
        fail("rp_ack fell while rp_req was still held");
      if (rp_ack === 1'b1 && ack_prev && !we_prev && rp_rdata !== rdata_prev)
        fail($sformatf("rp_rdata changed from %h to %h while rp_ack was high", rdata_prev, rp_rdata));
    end
    if (rp_ack === 1'b1 && !ack_prev)
      reg_reset_seen = 1'b0;
    ack_prev = (rp_ack === 1'b1);
    req_prev = rp_req;
    we_prev = rp_we;
    rdata_prev = rp_rdata;
  end

  // REGISTER PORT DRIVER
  // One process drives every register access, so each call site stays small.
  bit          reg_pending = 1'b0;
  logic        reg_cmd_we = 1'b0;
  logic [11:0] reg_cmd_addr = '0;
  logic [31:0] reg_cmd_data = '0;
  logic [31:0] reg_cmd_rdata = '0;
  realtime     ack_rise_time = 0.0;
  realtime     last_req_time = 0.0;              // rp_req driven high, on a falling reg_clk edge
  realtime     last_ack_time = 0.0;              // the rp_ack rise that ended the access

  always @(posedge rp_ack) ack_rise_time = $realtime;

  task automatic reg_access(input logic we, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata);
    reg_cmd_we = we;
    reg_cmd_addr = addr;
    reg_cmd_data = data;
    reg_pending = 1'b1;
    wait (reg_pending == 1'b0);
    rdata = reg_cmd_rdata;
  endtask

  initial begin : reg_server
    logic        we;
    logic [11:0] addr;
    logic [31:0] data;
    int          waited;
    forever begin
      wait (reg_pending == 1'b1);
      we = reg_cmd_we;
      addr = reg_cmd_addr;
      data = reg_cmd_data;
      reg_cmd_rdata = '0;
      @(negedge reg_clk);
      waited = 0;
      while (rp_ack !== 1'b0 && waited <= REG_TIMEOUT) begin
        @(negedge reg_clk);
        waited++;
      end
      if (waited > REG_TIMEOUT)
        fail("rp_ack stayed high before a new request");
      rp_we = we;
      rp_addr = addr;
      rp_wdata = data;
      rp_req = 1'b1;
      reg_busy = 1'b1;
      reg_addr_now = addr;
      reg_data_now = data;
      reg_req_time = $realtime;
      reg_req_cycle = cycle;
      accepted_at_req = n_accepted;
      results_at_req = n_results;
      reg_version = -1;
      if (we && addr[11:4] == 8'h10) begin
        version_row[addr[3:0]].push_back(word_row(data));
        version_req[addr[3:0]].push_back($realtime);
        version_ack[addr[3:0]].push_back(FAR);
        reg_version = version_row[addr[3:0]].size() - 1;
      end
      if (we && addr == ADDR_CTRL && data[0])
        enable_low_from = NEVER;

      waited = 0;
      forever begin
        @(negedge reg_clk);
        if (rp_ack === 1'b1)
          break;
        if (core_rst_n && reg_rst_n)
          waited++;
        if (waited > REG_TIMEOUT) begin
          fail($sformatf("no rp_ack for the access to %03h", addr));
          break;
        end
      end
      reg_cmd_rdata = rp_rdata;
      reg_ack_time = $realtime;
      accepted_at_ack = n_accepted;
      results_at_ack = n_results;
      if (reg_version >= 0)
        version_ack[addr[3:0]][reg_version] = $realtime;
      if (we && addr == ADDR_CTRL) begin
        ctrl_enable_model = data[0];
        if (!data[0])
          enable_low_from = cycle + 3;
      end
      rp_req = 1'b0;

      waited = 0;
      forever begin
        @(negedge reg_clk);
        if (rp_ack === 1'b0)
          break;
        waited++;
        if (waited > REG_TIMEOUT) begin
          fail($sformatf("rp_ack did not fall after the access to %03h", addr));
          break;
        end
      end
      last_req_time = reg_req_time;
      last_ack_time = ack_rise_time;
      reg_busy = 1'b0;
      reg_version = -1;
      reg_pending = 1'b0;
    end
  end

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input string name);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      fail($sformatf("%s (%03h) reads %h, expected %h", name, addr, data, value));
  endtask

  task automatic read_counter(input logic [11:0] addr_lo, output longint value);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(addr_lo, low);
    reg_read(addr_lo + 12'd1, high);
    if (high[31:16] != 16'd0)
      fail($sformatf("counter %03h high word has bits above 15: %h", addr_lo + 12'd1, high));
    value = longint'({high[15:0], low});
  endtask

  task automatic expect_counter(input logic [11:0] addr_lo, input longint value, input string name);
    longint got;
    read_counter(addr_lo, got);
    if (got != value)
      fail($sformatf("%s counter reads %0d, expected %0d", name, got, value));
  endtask

  task automatic expect_row(input int op, input row_t row);
    reg_expect(ADDR_OPCODE + 12'(op), row_word(row), $sformatf("OPCODE[%0d]", op));
  endtask

  // CONTEXT READ ACCESSES
  localparam int CTX_DONE_REG_CYCLES = 7;       // after the write's rp_ack
  localparam int CTX_DONE_CORE_CYCLES = 312;    // after the release of core_rst_n

  typedef struct {
    int      conn;
    realtime req_time;                           // CTX_CONN write request driven
    realtime write_ack;                          // its rp_ack rise
    realtime done_ack;                           // rp_ack rise of the first CTX_CONN read with done
    int      polls;
  } ctx_read_t;

  int ctx_checked = 0;
  int ctx_spanned = 0;                           // reads with events of the connection between the bounds
  int ctx_inside = 0;                            // reads that returned a state strictly between the bounds
  int ctx_ignored = 0;                           // second writes seen ignored
  int ctx_discarded = 0;                         // data rejected by the last CTX_CONN read

  task automatic ctx_start(input int conn, input bit junk, output ctx_read_t r);
    logic [31:0] data;
    data = {21'd0, 11'(conn)};
    if (junk)
      data = data | 32'hFFFF_F800;
    reg_write(ADDR_CTX_CONN, data);
    r.conn = conn;
    r.req_time = last_req_time;
    r.write_ack = last_ack_time;
    r.done_ack = 0.0;
    r.polls = 0;
  endtask

  // Reserved bits read 0 and busy is never set with done. A negative conn skips the conn check.
  task automatic ctx_status(input int conn, output logic [31:0] word);
    reg_read(ADDR_CTX_CONN, word);
    if ((word & 32'hFFFC_F800) != 32'd0)
      fail($sformatf("CTX_CONN reserved bits set: %h", word));
    if (conn >= 0 && int'(word[10:0]) != conn)
      fail($sformatf("CTX_CONN.conn reads %0d, expected %0d", word[10:0], conn));
    if (word[16] && word[17])
      fail($sformatf("CTX_CONN busy and done both set: %h", word));
  endtask

  // A poll first sampled this late must see done.
  function automatic realtime ctx_deadline(ctx_read_t r);
    realtime after_write;
    realtime after_reset;
    after_write = r.write_ack + CTX_DONE_REG_CYCLES * reg_period;
    after_reset = core_release_time + CTX_DONE_CORE_CYCLES * core_period;
    return (after_write > after_reset) ? after_write : after_reset;
  endfunction

  // The request of a poll is first sampled half a reg_clk period after it is driven. A CTX_DATA
  // word read between two polls that still see done = 0 must be 0.
  task automatic ctx_wait(inout ctx_read_t r, input bit peek);
    logic [31:0] word;
    logic [31:0] data;
    bit          data_read;
    bit          late;
    int          index;
    data_read = 1'b0;
    late = 1'b0;
    index = 0;
    forever begin
      ctx_status(r.conn, word);
      r.polls++;
      if (data_read && !word[17] && data != 32'd0)
        fail($sformatf("CTX_DATA[%0d] reads %h while CTX_CONN.done is 0", index, data));
      if (word[17]) begin
        r.done_ack = last_ack_time;
        break;
      end
      if (!word[16]) begin
        fail($sformatf("CTX_CONN reads %h after a read of connection %0d was started", word, r.conn));
        break;
      end
      if (!late && last_req_time + reg_period / 2.0 >= ctx_deadline(r)) begin
        late = 1'b1;
        fail($sformatf("CTX_CONN.done still 0 in a read sampled %0.2f reg_clk cycles after the write of connection %0d",
                       (last_req_time + reg_period / 2.0 - r.write_ack) / reg_period, r.conn));
      end
      if (r.polls > 60) begin
        fail($sformatf("CTX_CONN.done never rose for connection %0d", r.conn));
        break;
      end
      data_read = 1'b0;
      if (peek) begin
        index = r.polls % 8;
        reg_read(ADDR_CTX_DATA + 12'(index), data);
        data_read = 1'b1;
      end
    end
  endtask

  task automatic ctx_fetch(input int first, output context_t got);
    logic [255:0] bits;
    logic [31:0]  word;
    int           index;
    bits = '0;
    for (int i = 0; i < 8; i++) begin
      index = (first + i) % 8;
      reg_read(ADDR_CTX_DATA + 12'(index), word);
      bits[index * 32 +: 32] = word;
    end
    got = context_t'(bits);
  endtask

  task automatic ctx_check(input ctx_read_t r, input context_t got, input string label, output int prefix);
    context_t nearest;
    int       confirmed;
    prefix = read_prefix(r.conn, got, r.req_time, r.done_ack);
    ctx_checked++;
    if (read_high > read_low)
      ctx_spanned++;
    if (prefix > read_low && prefix < read_high)
      ctx_inside++;
    if (prefix < 0) begin
      confirmed = state_log[r.conn].size() - 1;
      nearest = state_log[r.conn][(read_high < confirmed) ? read_high : confirmed];
      fail($sformatf("%s context read of connection %0d matches no prefix of %0d to %0d events\n    got       %s\n    prefix %0d  %s\n    differs in%s",
                     label, r.conn, read_low, read_high, show_context(got),
                     (read_high < confirmed) ? read_high : confirmed, show_context(nearest),
                     show_changes(field_changes(got, nearest))));
    end
  endtask

  // The words count only if CTX_CONN still shows done and the same connection after them, and a
  // core reset among them must leave done at 0. Times are taken at the rp_ack rises, because an
  // access returns only after its rp_ack has fallen.
  task automatic ctx_confirm(inout ctx_read_t r, input int turn, input string label);
    context_t    got;
    logic [31:0] word;
    int          prefix;
    r.done_ack = last_ack_time;
    ctx_fetch(turn, got);
    ctx_status(-1, word);
    if (core_reset_time >= r.done_ack) begin
      if (core_reset_time < last_ack_time) begin
        if (word[17])
          fail($sformatf("CTX_CONN reads %h after a core reset among the CTX_DATA reads", word));
        ctx_discarded++;
      end
    end else if (!word[17] || int'(word[10:0]) != r.conn) begin
      fail($sformatf("CTX_CONN reads %h after the CTX_DATA reads of connection %0d", word, r.conn));
    end else begin
      ctx_check(r, got, label, prefix);
    end
  endtask

  // Start, poll and fetch one context read, and check it.
  task automatic ctx_read(input int conn, input int turn, input string label, output int prefix,
                          output context_t got);
    ctx_read_t r;
    ctx_start(conn, turn % 2 == 1, r);
    ctx_wait(r, 1'b1);
    ctx_fetch(turn, got);
    ctx_check(r, got, label, prefix);
  endtask

  // WAITING
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_idle(input int limit = 40000);
    int waited;
    waited = 0;
    while (outstanding != 0 || offer_q.size() != 0 || ev_valid) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not drained after %0d cycles: %0d outstanding, %0d offers", limit, outstanding, offer_q.size()));
        give_up = 1'b1;
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_tag(input int tag, input int limit = 5000);
    int waited;
    waited = 0;
    while (!result_seen[tag]) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no result for tag %0d after %0d cycles", tag, limit));
        give_up = 1'b1;
      end
    end
  endtask

  task automatic wait_ready(input int limit = 1000);
    int waited;
    waited = 0;
    while (ev_ready !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("ev_ready did not rise");
        give_up = 1'b1;
      end
    end
  endtask

  task automatic drain();
    gen_mode = GEN_OFF;
    ready_mode = READY_HIGH;
    wait_idle();
  endtask

  // Counters, STATUS and PARKS at rest; parks < 0 skips the PARKS check.
  task automatic check_quiet(input longint parks);
    longint stalls;
    drain();
    reg_expect(ADDR_STATUS, STATUS_QUIET, "STATUS at rest");
    expect_counter(ADDR_EVENTS_LO, n_accepted, "EVENTS");
    expect_counter(ADDR_RESULTS_LO, n_results, "RESULTS");
    if (parks >= 0)
      expect_counter(ADDR_PARKS_LO, parks, "PARKS");
    read_counter(ADDR_STALLS_LO, stalls);
    note($sformatf("at rest: %0d events, %0d results, %0d stall cycles", n_accepted, n_results, stalls));
  endtask

  // RESET PULSES
  task automatic pulse_resets(input bit core, input bit regs, input real length_ns);
    if (core)
      core_rst_n = 1'b0;
    if (regs)
      reg_rst_n = 1'b0;
    #(length_ns);
    if (core)
      core_rst_n = 1'b1;
    if (regs)
      reg_rst_n = 1'b1;
  endtask

  // Both pins asserted for the minimum length, the second one up to 3 ns after the first.
  task automatic pulse_both(input real skew_ns);
    fork
      begin
        core_rst_n = 1'b0;
        #(RESET_NS);
        core_rst_n = 1'b1;
      end
      begin
        #(skew_ns);
        reg_rst_n = 1'b0;
        #(RESET_NS);
        reg_rst_n = 1'b1;
      end
    join
  endtask

  // LATENCY MEASUREMENT
  // Edges from acceptance to the result transfer of a lone event, by opcode.
  longint lone_latency [OPCODES];

  task automatic measure_lone(input int op);
    event_t e;
    int     tag;
    longint edge_at;
    wait_idle();
    ready_mode = READY_HIGH;
    e = make_event(fresh_conn(), op);
    edge_at = cycle + 3;
    tag = offer(e, edge_at);
    wait_tag(tag);
    if (accept_edge[tag] != edge_at)
      fail($sformatf("lone event accepted at edge %0d, offered for edge %0d", accept_edge[tag], edge_at));
    lone_latency[op] = result_edge[tag] - accept_edge[tag];
    note($sformatf("lone event of opcode %0d: result %0d edges after acceptance", op, lone_latency[op]));
    wait_idle();
  endtask

  // HELPERS FOR DIRECTED SEQUENCES
  task automatic at_core_step();
    @(posedge core_clk);
    #0.01;
  endtask

  function automatic int conn_in(int set, int bank);
    logic [2:0]  high;
    logic [3:0]  low;
    logic [3:0]  middle;
    high = 3'(rand32());
    low = {1'(rand32()), 3'(bank)};
    middle = 4'(set) ^ low ^ {1'b0, high};
    return int'({high, middle, low});
  endfunction

  int bank_rows [8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  function automatic int conn_of_bank(int bank);
    int conn;
    conn = int'({8'(bank_rows[bank]), 3'(bank)});
    bank_rows[bank] = (bank_rows[bank] + 37) % 256;
    return conn;
  endfunction

  task automatic use_pool(input int size);
    pool.delete();
    for (int i = 0; i < size; i++)
      pool.push_back(fresh_conn());
  endtask

  task automatic read_status(output logic [31:0] word);
    reg_read(ADDR_STATUS, word);
  endtask

  // Results the egress holds with res_ready low, found from STATUS.locks with 20 events stuck.
  task automatic probe_egress(output int capacity);
    logic [31:0] word;
    wait_idle();
    ready_mode = READY_LOW;
    for (int i = 0; i < 20; i++)
      void'(offer(make_event(fresh_conn(), OP_TWO), 0));
    wait_cycles(200);
    read_status(word);
    capacity = 20 - int'(word[14:8]);
    if (word[14:8] == 7'd0 || word[25:16] != 10'd0 || word[1:0] != 2'b01)
      fail($sformatf("STATUS with 20 events and res_ready low reads %h", word));
    note($sformatf("egress holds %0d results with res_ready low", capacity));
    ready_mode = READY_HIGH;
    wait_idle();
  endtask

  // WORKLOAD
  logic [63:0] workload_seed = '0;
  bit          reader_on = 1'b0;
  bit          reader_busy = 1'b0;

  // Context reads back to back, half of them of the connection accepted last. They draw no
  // random numbers, so the event stream is the same as in a window without them.
  task automatic ctx_reader();
    context_t got;
    int       conn;
    int       prefix;
    int       turn;
    int       spanned;
    reader_busy = 1'b1;
    turn = 0;
    spanned = ctx_spanned;
    while (reader_on) begin
      if (turn % 2 == 0 && recent.size() > 0)
        conn = recent[recent.size() - 1];
      else
        conn = pool[(turn * 97) % pool.size()];
      ctx_read(conn, turn, "workload", prefix, got);
      turn++;
    end
    note($sformatf("%0d context reads during the workload, %0d with events of the connection between the bounds",
                   turn, ctx_spanned - spanned));
    reader_busy = 1'b0;
  endtask

  task automatic workload_window(input bit reads, output longint rate);
    longint start_cycle;
    longint start_events;
    longint parks;
    longint events;
    rng_state = workload_seed;
    tag_counter = '0;
    recent.delete();
    ops_mode = OPS_WORKLOAD;
    collide_permille = 80;
    ready_mode = READY_HIGH;
    gen_mode = GEN_RANDOM;
    wait_cycles(1500);
    start_cycle = cycle;
    start_events = n_accepted;
    if (reads) begin
      $display("FIGURE workload_start_ns %0d", longint'($realtime));
      reader_on = 1'b1;
      fork
        ctx_reader();
      join_none
    end
    wait_cycles(6000);
    events = n_accepted - start_events;
    rate = events * 1000 / (cycle - start_cycle);
    if (reads)
      $display("FIGURE workload_end_ns %0d", longint'($realtime));
    if (reads)
      note($sformatf("%0d events accepted in %0d cycles with context reads", events, cycle - start_cycle));
    else
      note($sformatf("%0d events accepted in %0d cycles without context reads", events, cycle - start_cycle));
    reader_on = 1'b0;
    wait (reader_busy == 1'b0);
    drain();
    read_counter(ADDR_PARKS_LO, parks);
    note($sformatf("%0d of %0d events parked (%0d per thousand)", parks, n_accepted, parks * 1000 / n_accepted));
    check_quiet(-1);
  endtask

  // The same seed runs twice from a core reset, without and then with context reads, and the
  // run with reads must keep the required rate.
  localparam int REQUIRED_PER_KCYCLE = 541;

  task automatic test_workload();
    longint quiet_rate;
    longint rate;
    pool.delete();
    for (int i = 0; i < 1024; i++)
      pool.push_back((i * 1237) % CONNS);
    workload_seed = rng_state;
    workload_window(1'b0, quiet_rate);
    $display("FIGURE events_per_kcycle_without_reads %0d", quiet_rate);
    pulse_resets(1'b1, 1'b0, RESET_NS);
    wait_ready();
    wait_cycles(2);
    workload_window(1'b1, rate);
    $display("FIGURE events_per_kcycle %0d", rate);
    if (rate < REQUIRED_PER_KCYCLE)
      fail($sformatf("%0d events per 1,000 cycles with context reads, below %0d", rate, REQUIRED_PER_KCYCLE));
    if (rate != quiet_rate)
      note($sformatf("context reads changed the workload from %0d to %0d events per 1,000 cycles", quiet_rate, rate));
  endtask

  // WAKEUP
  // A waiter's lock check is placed from its result edge, less the check-to-result
  // latency of a lone event (K = 1, E = 1), and the holder's write-back one edge before its result.
  task automatic test_wakeup();
    int     ops [3];
    int     worst;
    int     wake;
    int     conn;
    int     tags [3];
    int     waiters;
    longint start;
    ops = '{int'(OP_TWO), int'(OP_THREE), int'(OP_FOUR)};
    for (int i = 0; i < 3; i++)
      measure_lone(ops[i]);
    worst = 0;
    for (int i = 0; i < 12; i++) begin
      wait_idle();
      conn = fresh_conn();
      waiters = (i < 9) ? 1 : 2;
      start = cycle + 4;
      tags[0] = offer(make_event(conn, ops[i % 3]), start);
      for (int w = 1; w <= waiters; w++)
        tags[w] = offer(make_event(conn, ops[(i / 3 + w) % 3]), start + w);
      n_parks_planned += waiters;
      wait_idle();
      for (int w = 0; w <= waiters; w++)
        if (accept_edge[tags[w]] != start + w)
          fail($sformatf("event %0d of the pair accepted at edge %0d, offered for %0d", w, accept_edge[tags[w]], start + w));
      for (int w = 1; w <= waiters; w++) begin
        wake = int'(result_edge[tags[w]] - result_edge[tags[w - 1]]) - int'(lone_latency[ops[(i / 3 + w) % 3]]) + 3;
        note($sformatf("wake %0d of connection %0d: lock check %0d cycles after the write-back", w, conn, wake));
        if (wake > worst)
          worst = wake;
      end
    end
    check_quiet(n_parks_planned);
    $display("FIGURE wakeup_cycles %0d", worst);
  endtask

  // ORDER
  // A same-connection event parks with its lock check in cycle W + offset, W being the write-back
  // of the holder of a lock with one or two waiters. With cross set, it parks onto another
  // connection whose list is being woken at the same time.
  task automatic park_around_release(input int waiters, input bit across, input int offset);
    int     conn;
    int     other;
    int     holder_tag;
    int     late_tag;
    longint start;
    longint late_edge;
    wait_idle();
    conn = fresh_conn();
    other = fresh_conn();
    start = cycle + 4;
    if (across) begin
      for (int i = 0; i < 3; i++)
        void'(offer(make_event(other, OP_FOUR), start + i));
      n_parks_planned += 2;
      start += 3;
    end
    holder_tag = offer(make_event(conn, OP_TWO), start);
    for (int i = 1; i <= waiters; i++)
      void'(offer(make_event(conn, OP_THREE), start + i));
    n_parks_planned += waiters;
    late_edge = start + lone_latency[OP_TWO] - 3 + offset;
    if (late_edge <= start + waiters)
      fail("sweep offset falls before the waiters");
    late_tag = offer(make_event(across ? other : conn, OP_FOUR), late_edge);
    n_parks_planned += 1;
    wait_idle();
    if (accept_edge[holder_tag] != start || accept_edge[late_tag] != late_edge)
      fail($sformatf("sweep events accepted at %0d and %0d, offered for %0d and %0d",
                     accept_edge[holder_tag], accept_edge[late_tag], start, late_edge));
  endtask

  // LANES + 1 locks with one waiter each are released on consecutive cycles when res_ready rises,
  // so the last wake waits for room in the waiter queue; a new event of the last connection
  // is offered at the given offset from that rise.
  task automatic waiter_queue_full(input int capacity, input int offset);
    int     conns [LANES + 1];
    longint rise;
    wait_idle();
    ready_mode = READY_LOW;
    for (int i = 0; i < capacity; i++)
      void'(offer(make_event(fresh_conn(), OP_TWO), 0));
    wait_cycles(80);
    for (int i = 0; i <= LANES; i++) begin
      conns[i] = fresh_conn();
      void'(offer(make_event(conns[i], OP_TWO), 0));
    end
    wait_cycles(50);
    for (int i = 0; i <= LANES; i++)
      void'(offer(make_event(conns[i], OP_THREE), 0));
    wait_cycles(30);
    at_core_step();
    ready_mode = READY_HIGH;
    rise = cycle + 1;
    void'(offer(make_event(conns[LANES], OP_FOUR), rise + offset));
    n_parks_planned += LANES + 2;
    wait_idle();
  endtask

  // Three lone events of one bank and opcode go to consecutive lanes. The second one's read
  // may lose its first cycle to the first one's write-back, and the third one's read starts
  // one cycle later. Bank arbitration is round robin from the last grant, which was the
  // first event's read, so the second event wins that cycle and its result leaves first.
  int read_delays = 0;

  task automatic read_after_write(input int bank, input int offset);
    int     tags [3];
    longint start;
    wait_idle();
    start = cycle + 4;
    tags[0] = offer(make_event(conn_of_bank(bank), OP_TWO), start);
    tags[1] = offer(make_event(conn_of_bank(bank), OP_TWO), start + offset);
    tags[2] = offer(make_event(conn_of_bank(bank), OP_TWO), start + offset + 1);
    wait_idle();
    for (int i = 0; i < 3; i++)
      if (accept_edge[tags[i]] != start + ((i == 0) ? 0 : offset + i - 1))
        fail($sformatf("bank %0d event %0d accepted at edge %0d out of its slot", bank, i, accept_edge[tags[i]]));
    if (result_edge[tags[1]] - accept_edge[tags[1]] > lone_latency[OP_TWO])
      read_delays++;
    if (result_edge[tags[2]] <= result_edge[tags[1]])
      fail($sformatf("bank %0d, offset %0d: the later read overtook one that met a write (results at %0d and %0d)",
                     bank, offset, result_edge[tags[1]], result_edge[tags[2]]));
  endtask

  task automatic test_order();
    int capacity;
    int sweeps;
    measure_lone(OP_TWO);
    measure_lone(OP_THREE);
    measure_lone(OP_FOUR);

    for (int variant = 0; variant < 4; variant++)
      for (int offset = -3; offset <= 8; offset++)
        park_around_release(1 + variant / 2, variant % 2, offset);
    check_quiet(n_parks_planned);

    probe_egress(capacity);
    for (int offset = 0; offset <= 14; offset++)
      waiter_queue_full(capacity, offset);
    check_quiet(n_parks_planned);

    // every bank, offsets around the write-back, and each lane for the first event
    ready_mode = READY_HIGH;
    sweeps = 0;
    for (int bank = 0; bank < 8; bank++)
      for (int offset = int'(lone_latency[OP_TWO]) - 10; offset <= int'(lone_latency[OP_TWO]) - 4; offset++)
        for (int lane = 0; lane < LANES && offset > 0; lane++) begin
          read_after_write(bank, offset);
          sweeps++;
        end
    note($sformatf("%0d of %0d second reads met a write-back", read_delays, sweeps));
    if (read_delays == 0)
      fail("no read met a write-back in the bank sweep");
    check_quiet(n_parks_planned);

    use_pool(6);
    ops_mode = OPS_ANY;
    collide_permille = 0;
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    gen_mode = GEN_RANDOM;
    wait_cycles(3000);
    check_quiet(-1);
  endtask

  // BACKPRESSURE
  // A lane takes reads for two banks back to back while completions write the same two banks.
  task automatic two_bank_burst(input int capacity, input int offset);
    int     banks [2];
    longint rise;
    wait_idle();
    banks[0] = rand_below(8);
    banks[1] = (banks[0] + 1 + rand_below(7)) % 8;
    ready_mode = READY_LOW;
    for (int i = 0; i < capacity + 14; i++)
      void'(offer(make_event(conn_of_bank(banks[i % 2]), OP_FOUR), 0));
    wait_cycles(80);
    at_core_step();
    ready_mode = READY_HIGH;
    rise = cycle + 1;
    for (int i = 0; i < 8; i++)
      void'(offer(make_event(conn_of_bank(banks[i % 2]), (i < 4) ? OP_TWO : OP_FOUR), rise + offset + i));
    wait_idle();
  endtask

  task automatic test_backpressure();
    int capacity;
    use_pool(64);
    ops_mode = OPS_WORKLOAD;
    collide_permille = 150;
    ready_mode = READY_BURSTS;
    ready_percent = 90;
    burst_low_max = 800;
    burst_high_max = 300;
    gen_mode = GEN_RANDOM;
    wait_cycles(8000);
    ready_mode = READY_RANDOM;
    ready_percent = 20;
    wait_cycles(1500);
    check_quiet(-1);

    probe_egress(capacity);
    for (int offset = 0; offset < 12; offset++)
      two_bank_burst(capacity, offset);
    check_quiet(-1);
  endtask

  // PARK_FULL
  task automatic test_park_full();
    logic [31:0] word;
    int     holders [3];
    int     stuck;
    int     fillers;
    longint stalls_before;
    longint stalls_after;
    ready_mode = READY_LOW;
    fillers = 0;
    stuck = 0;
    while (stuck == 0 && fillers < 40) begin
      for (int i = 0; i < 10; i++)
        void'(offer(make_event(fresh_conn(), OP_TWO), 0));
      fillers += 10;
      wait_cycles(150);
      read_status(word);
      stuck = int'(word[14:8]);
    end
    if (stuck == 0)
      fail("no lock held with 40 events and res_ready low");

    for (int i = 0; i < 3; i++) begin
      holders[i] = fresh_conn();
      void'(offer(make_event(holders[i], OP_TWO), 0));
    end
    wait_cycles(80);
    reg_expect(ADDR_STATUS, {6'd0, 10'd0, 1'b0, 7'(stuck + 3), 6'd0, 2'b01}, "STATUS with three holders");

    for (int i = 0; i < 100; i++)
      void'(offer(make_event(holders[i % 3], pick_opcode()), 0));
    wait_idle_offers();
    wait_cycles(20);
    reg_expect(ADDR_STATUS, {6'd0, 10'd100, 1'b0, 7'(stuck + 3), 6'd0, 2'b01}, "STATUS with 100 parked");
    expect_counter(ADDR_PARKS_LO, 100, "PARKS");

    for (int i = 0; i < 420; i++)
      void'(offer(make_event(holders[i % 3], pick_opcode()), 0));
    wait_cycles(600);
    reg_expect(ADDR_STATUS, {6'd0, 10'd512, 1'b0, 7'(stuck + 3), 6'd0, 2'b01}, "STATUS with parking full");
    expect_counter(ADDR_PARKS_LO, 512, "PARKS with parking full");
    if (cycle - last_ready_high < 200)
      fail($sformatf("ev_ready high %0d cycles ago with parking full", cycle - last_ready_high));
    read_counter(ADDR_STALLS_LO, stalls_before);
    wait_cycles(200);
    read_counter(ADDR_STALLS_LO, stalls_after);
    if (stalls_after - stalls_before < 200)
      fail($sformatf("STALLS rose by %0d over more than 200 held cycles", stalls_after - stalls_before));

    ready_mode = READY_HIGH;
    wait_idle();
    check_quiet(520);

    use_pool(4);
    ops_mode = OPS_ANY;
    collide_permille = 0;
    ready_mode = READY_BURSTS;
    ready_percent = 70;
    burst_low_max = 900;
    burst_high_max = 200;
    gen_mode = GEN_RANDOM;
    wait_cycles(6000);
    check_quiet(-1);
  endtask

  task automatic wait_idle_offers();
    int waited;
    waited = 0;
    while (offer_q.size() != 0 || ev_valid) begin
      @(negedge core_clk);
      waited++;
      if (waited > 5000) begin
        fail("offers not accepted");
        give_up = 1'b1;
      end
    end
  endtask

  // SET_FULL
  // Four locks fill one set and a fifth connection of the set waits; it must take the way freed
  // by the first release in the release cycle and count one stall for every cycle held.
  task automatic set_full_case(input int set, input int first_bank, input int kind);
    int     conns [6];
    int     tags [6];
    longint start;
    longint first_result;
    longint stalls_before;
    longint stalls_after;
    longint held;
    read_counter(ADDR_STALLS_LO, stalls_before);
    wait_idle();
    for (int i = 0; i < 5; i++) begin
      conns[i] = conn_in(set, (first_bank + i) % 8);
      if (set_hash(11'(conns[i])) != 4'(set))
        fail("bench error: connection outside its set");
    end
    if (kind == 1)
      conns[4] = conns[1];
    conns[5] = conns[3];
    start = cycle + 4;
    for (int i = 0; i < 4; i++)
      tags[i] = offer(make_event(conns[i], OP_TWO), start + i);
    tags[4] = offer(make_event(conns[4], OP_THREE), start + 4);
    if (kind == 1)
      n_parks_planned += 1;
    if (kind == 2) begin
      tags[5] = offer(make_event(conns[5], OP_THREE), start + 5);
      n_parks_planned += 1;
    end
    wait_idle();
    read_counter(ADDR_STALLS_LO, stalls_after);
    first_result = result_edge[tags[0]];
    for (int i = 1; i < 4; i++)
      if (result_edge[tags[i]] < first_result)
        first_result = result_edge[tags[i]];
    if (kind == 1) begin
      if (stalls_after != stalls_before)
        fail($sformatf("%0d stall cycles for a park into a full set", stalls_after - stalls_before));
    end else begin
      held = first_result - accept_edge[tags[4]] - 3;
      if (stalls_after - stalls_before < held || (kind == 0 && stalls_after - stalls_before != held))
        fail($sformatf("set full for %0d cycles counted %0d stall cycles", held, stalls_after - stalls_before));
      if (kind == 0 && result_edge[tags[4]] != first_result + lone_latency[OP_THREE] - 3)
        fail($sformatf("waiting event's result at edge %0d, expected %0d from the first release",
                       result_edge[tags[4]], first_result + lone_latency[OP_THREE] - 3));
    end
  endtask

  task automatic test_set_full();
    int sets [2];
    measure_lone(OP_TWO);
    measure_lone(OP_THREE);
    for (int i = 0; i < 12; i++)
      set_full_case(rand_below(16), i % 8, i % 3);
    check_quiet(n_parks_planned);

    sets[0] = rand_below(16);
    sets[1] = (sets[0] + 1 + rand_below(15)) % 16;
    pool.delete();
    for (int i = 0; i < 24; i++)
      pool.push_back(conn_in(sets[i % 2], rand_below(8)));
    ops_mode = OPS_WORKLOAD;
    collide_permille = 50;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    gen_mode = GEN_RANDOM;
    wait_cycles(3000);
    check_quiet(-1);
  endtask

  // REGS
  row_t pattern_a [3];
  row_t pattern_b [3];

  task automatic check_counter_live(input logic [11:0] addr_lo, input bit events, input string name);
    logic [31:0] low;
    logic [31:0] high;
    longint lower;
    longint upper;
    reg_read(addr_lo, low);
    lower = (events ? accepted_at_req : results_at_req) - 2;
    upper = events ? accepted_at_ack : results_at_ack;
    if (longint'(low) < lower || longint'(low) > upper)
      fail($sformatf("%s low word %0d read while counting, outside %0d..%0d", name, low, lower, upper));
    reg_read(addr_lo + 12'd1, high);
    if (high != 32'd0)
      fail($sformatf("%s high word snapshot %h, expected 0", name, high));
  endtask

  task automatic test_regs();
    logic [31:0] word;
    logic [11:0] unmapped [18];
    row_t        row;
    longint      previous_parks;
    longint      previous_stalls;
    longint      value;
    longint      clear_at_req;
    longint      clear_at_ack;

    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_CTRL, 32'd1, "CTRL after reset");
    reg_expect(ADDR_STATUS, STATUS_QUIET, "STATUS after reset");
    for (int i = 0; i < 8; i++)
      reg_expect(ADDR_EVENTS_LO + 12'(i), 32'd0, "counter after reset");
    for (int op = 0; op < OPCODES; op++)
      expect_row(op, reset_row(op));

    unmapped = '{12'h003, 12'h00F, 12'h018, 12'h01F, 12'h021, 12'h027, 12'h030, 12'h0FF, 12'h110,
                 12'h11F, 12'h200, 12'h401, 12'h411, 12'h501, 12'h801, 12'h901, 12'h911, 12'hFFF};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'd0, "unmapped address");
    end
    // a write of 0 to each address one bit away from CTRL must leave enable set
    for (int bit_index = 1; bit_index < 12; bit_index++) begin
      if ((ADDR_CTRL ^ (12'd1 << bit_index)) != ADDR_OPCODE + 12'd1)
        reg_write(ADDR_CTRL ^ (12'd1 << bit_index), 32'h0);
    end
    reg_expect(ADDR_CTRL, 32'd1, "CTRL after writes to its neighbouring addresses");
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    for (int i = 0; i < 8; i++)
      reg_write(ADDR_EVENTS_LO + 12'(i), 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_CTRL, 32'd1, "CTRL after unmapped writes");
    reg_expect(ADDR_STATUS, STATUS_QUIET, "STATUS after a write");
    for (int i = 0; i < 8; i++)
      reg_expect(ADDR_EVENTS_LO + 12'(i), 32'd0, "counter after a write");
    for (int op = 0; op < OPCODES; op++)
      expect_row(op, reset_row(op));

    // rows hold only their fields
    for (int op = 0; op < OPCODES; op++) begin
      word = rand32();
      reg_write(ADDR_OPCODE + 12'(op), word);
      expect_row(op, word_row(word));
    end
    use_pool(32);
    ops_mode = OPS_ANY;
    collide_permille = 100;
    ready_mode = READY_HIGH;
    gen_mode = GEN_RANDOM;
    wait_cycles(800);
    check_quiet(-1);

    // rows rewritten under traffic
    pattern_a[0] = make_row(3, UOP_COUNT, UOP_COUNT, UOP_COUNT, UOP_COUNT);
    pattern_b[0] = make_row(3, UOP_ACK, UOP_ACK, UOP_ACK, UOP_ACK);
    pattern_a[1] = make_row(3, UOP_SEQ, UOP_SEQ, UOP_SEQ, UOP_SEQ);
    pattern_b[1] = make_row(3, UOP_COUNT, UOP_COUNT, UOP_COUNT, UOP_COUNT);
    pattern_a[2] = make_row(1, UOP_COUNT, UOP_COUNT, UOP_NOP, UOP_NOP);
    pattern_b[2] = make_row(3, UOP_ACK, UOP_ACK, UOP_ACK, UOP_ACK);
    for (int i = 0; i < 3; i++)
      reg_write(ADDR_OPCODE + 12'(10 + i), row_word(pattern_a[i]));
    use_pool(256);
    op_list = '{10, 10, 11, 11, 12, 12, 0, 2, 7, 9};
    ops_mode = OPS_LIST;
    collide_permille = 100;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    gen_mode = GEN_RANDOM;
    wait_cycles(200);
    for (int i = 0; i < 36; i++) begin
      row = ((i / 3) % 2 == 0) ? pattern_b[i % 3] : pattern_a[i % 3];
      reg_write(ADDR_OPCODE + 12'(10 + i % 3), row_word(row) | (rand32() & 32'hFFF0_000C));
      if (i % 6 == 5) begin
        check_counter_live(ADDR_EVENTS_LO, 1'b1, "EVENTS");
        check_counter_live(ADDR_RESULTS_LO, 1'b0, "RESULTS");
      end
      wait_cycles(rand_below(60));
    end
    check_quiet(-1);
    for (int i = 0; i < 3; i++)
      expect_row(10 + i, pattern_a[i]);

    // counters read while counting
    gen_mode = GEN_RANDOM;
    ready_mode = READY_RANDOM;
    previous_parks = 0;
    previous_stalls = 0;
    for (int i = 0; i < 6; i++) begin
      check_counter_live(ADDR_EVENTS_LO, 1'b1, "EVENTS");
      check_counter_live(ADDR_RESULTS_LO, 1'b0, "RESULTS");
      read_counter(ADDR_PARKS_LO, value);
      if (value < previous_parks || value > n_accepted)
        fail($sformatf("PARKS reads %0d after %0d", value, previous_parks));
      previous_parks = value;
      read_counter(ADDR_STALLS_LO, value);
      if (value < previous_stalls)
        fail($sformatf("STALLS reads %0d after %0d", value, previous_stalls));
      previous_stalls = value;
    end

    // enable low: accepted events drain, ev_ready stays low, reg_rst_n alone keeps CTRL
    reg_write(ADDR_CTRL, 32'd0);
    wait_outstanding(4000);
    reg_expect(ADDR_CTRL, 32'd0, "CTRL after disable");
    reg_expect(ADDR_STATUS, STATUS_QUIET, "STATUS while disabled and drained");
    #(rand_below(4000) / 1000.0);
    pulse_resets(1'b0, 1'b1, RESET_NS);
    wait_cycles(100);
    reg_expect(ADDR_CTRL, 32'd0, "CTRL after reg_rst_n alone");
    reg_write(ADDR_CTRL, 32'd1);
    wait_cycles(400);

    // clear at rest and under traffic
    check_quiet(-1);
    reg_write(ADDR_CTRL, 32'd3);
    n_accepted = 0;
    n_results = 0;
    reg_expect(ADDR_CTRL, 32'd1, "CTRL after clear");
    for (int i = 0; i < 8; i++)
      reg_expect(ADDR_EVENTS_LO + 12'(i), 32'd0, "counter after clear");
    gen_mode = GEN_RANDOM;
    ready_mode = READY_HIGH;
    wait_cycles(500);
    check_quiet(-1);
    gen_mode = GEN_RANDOM;
    wait_cycles(300);
    reg_write(ADDR_CTRL, 32'd3);
    clear_at_req = accepted_at_req;
    clear_at_ack = accepted_at_ack;
    wait_cycles(100);
    reg_read(ADDR_EVENTS_LO, word);
    if (longint'(word) < accepted_at_req - clear_at_ack - 2 || longint'(word) > accepted_at_ack - clear_at_req)
      fail($sformatf("EVENTS reads %0d after a clear under traffic, outside %0d..%0d", word,
                     accepted_at_req - clear_at_ack - 2, accepted_at_ack - clear_at_req));
    drain();
  endtask

  task automatic wait_outstanding(input int limit);
    int waited;
    waited = 0;
    while (outstanding != 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("accepted events did not drain");
        give_up = 1'b1;
      end
    end
  endtask

  // RESETS
  task automatic touch_all(input bit fresh);
    int order [$];
    for (int c = 0; c < CONNS; c++)
      order.push_back(c);
    order.shuffle();
    ready_mode = READY_HIGH;
    foreach (order[i])
      void'(offer(make_event(order[i], fresh ? op_list[rand_below(op_list.size())] : rand_below(16)), 0));
    wait_idle();
  endtask

  task automatic random_phase();
    #(rand_below(4000) / 1000.0);
  endtask

  // Length in core cycles of one register write, from rp_req rising to rp_ack falling.
  task automatic measure_transfer(output int span);
    longint start;
    fork
      reg_write(ADDR_OPCODE + 12'd12, row_word(reset_row(12)));
      begin
        wait (rp_req === 1'b1);
        start = cycle;
      end
    join
    span = int'(cycle - start);
    note($sformatf("a register write takes %0d core cycles", span));
  endtask

  // kind: 0 core_rst_n, 1 reg_rst_n, 2 both
  task automatic reset_in_transfer(input int kind, input int delay, input bit write);
    row_t        row;
    logic [31:0] word;
    row = make_row(rand_below(4), 4'(rand32()), 4'(rand32()), 4'(rand32()), 4'(rand32()));
    fork
      if (write)
        reg_write(ADDR_OPCODE + 12'd12, row_word(row));
      else
        reg_read(ADDR_ID, word);
      begin
        wait (rp_req === 1'b1);
        repeat (delay) @(posedge core_clk);
        #(rand_below(900) / 1000.0);
        if (kind == 2)
          pulse_both(rand_below(3000) / 1000.0);
        else
          pulse_resets(kind == 0, kind == 1, RESET_NS);
      end
    join
    if (!write && word !== ID_VALUE)
      fail($sformatf("ID read across a reset (kind %0d, cycle %0d) gave %h", kind, delay, word));
    if (write) begin
      reg_read(ADDR_OPCODE + 12'd12, word);
      if (word !== row_word((kind == 1 || req_at_core_release) ? row : reset_row(12)))
        fail($sformatf("OPCODE[12] reads %h after a reset (kind %0d) %0d cycles into its write of %h",
                       word, kind, delay, row_word(row)));
    end
  endtask

  task automatic test_resets();
    logic [31:0] word;
    row_t        custom;
    int          span;

    // contexts everywhere nonzero
    op_list = '{0, 1, 2, 7, 8, 9};
    touch_all(1'b1);
    check_quiet(-1);

    // core_rst_n alone with the egress full and res_ready low
    custom = make_row(2, UOP_COUNT, UOP_SEQ, UOP_ACK, UOP_NOP);
    reg_write(ADDR_OPCODE + 12'd10, row_word(custom));
    use_pool(256);
    ops_mode = OPS_WORKLOAD;
    collide_permille = 100;
    ready_mode = READY_LOW;
    gen_mode = GEN_RANDOM;
    wait_cycles(150);
    if (res_valid !== 1'b1)
      fail("res_valid low with the egress expected full");
    random_phase();
    pulse_resets(1'b1, 1'b0, RESET_NS);
    ready_mode = READY_HIGH;
    wait_ready();
    wait_cycles(400);
    gen_mode = GEN_OFF;
    drain();
    expect_row(10, reset_row(10));
    reg_expect(ADDR_CTRL, 32'd1, "CTRL after core reset");

    // zeroed contexts seen through events without INIT
    touch_all(1'b1);
    check_quiet(-1);

    // an access held across each reset is performed after it
    fork
      reg_read(ADDR_STATUS, word);
      begin
        wait (rp_req === 1'b1);
        #0.5;
        pulse_resets(1'b1, 1'b0, RESET_NS);
      end
    join
    if (word !== 32'h0000_0002)
      fail($sformatf("STATUS read in the first access after core reset gave %h, expected zeroing in progress", word));
    wait_ready();
    fork
      reg_read(ADDR_ID, word);
      begin
        wait (rp_req === 1'b1);
        #0.5;
        pulse_resets(1'b0, 1'b1, RESET_NS);
      end
    join
    if (word !== ID_VALUE)
      fail($sformatf("ID read across reg_rst_n gave %h", word));

    // a request already held when each reset ends, and an event offered when ev_ready returns
    fork
      pulse_both(0.0);
      begin
        #1.0;
        reg_read(ADDR_ID, word);
      end
    join
    if (word !== ID_VALUE)
      fail($sformatf("ID read at the release of both resets gave %h", word));
    void'(offer(make_event(fresh_conn(), OP_FOUR), 0));
    wait_ready();
    wait_idle();

    // reg_rst_n alone in traffic: rows, counters and events unaffected
    custom = make_row(3, UOP_ACK, UOP_COUNT, UOP_TIMER, UOP_CREDIT);
    reg_write(ADDR_OPCODE + 12'd11, row_word(custom));
    ops_mode = OPS_ANY;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    gen_mode = GEN_RANDOM;
    for (int i = 0; i < 4; i++) begin
      wait_cycles(100 + rand_below(200));
      random_phase();
      pulse_resets(1'b0, 1'b1, RESET_NS);
    end
    wait_cycles(200);
    check_quiet(-1);
    expect_row(11, custom);

    // both in traffic, then core_rst_n 300 ps and 100 ps before an edge that transfers
    ops_mode = OPS_WORKLOAD;
    ready_mode = READY_RANDOM;
    gen_mode = GEN_RANDOM;
    wait_cycles(300);
    random_phase();
    pulse_both(rand_below(3000) / 1000.0);
    wait_ready();
    for (int i = 0; i < 2; i++) begin
      ready_mode = READY_HIGH;
      gen_mode = GEN_RANDOM;
      wait_cycles(200 + rand_below(100));
      do begin
        @(negedge core_clk);
        #0.01;
      end while (!(ev_valid && ev_ready === 1'b1 && res_valid === 1'b1));
      #(last_rise + core_period - ((i == 0) ? 0.3 : 0.1) - $realtime);
      pulse_resets(1'b1, 1'b0, RESET_NS);
      wait_ready();
    end
    wait_cycles(300);
    gen_mode = GEN_OFF;
    check_quiet(-1);

    // a reset in each core cycle of a register transfer
    measure_transfer(span);
    for (int kind = 0; kind < 3; kind++)
      for (int delay = 0; delay <= span + 2; delay++) begin
        reset_in_transfer(kind, delay, 1'b1);
        reset_in_transfer(kind, delay, 1'b0);
      end
    wait_ready();

    ops_mode = OPS_WORKLOAD;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    gen_mode = GEN_RANDOM;
    wait_cycles(1000);
    check_quiet(-1);
  endtask

  // OPS
  task automatic send_checked(input event_t e, input longint status, input longint rcv_nxt,
                              input longint snd_una, input longint packets, input longint credit);
    golden_fields(int'(e.tag), status, rcv_nxt, snd_una, packets, credit);
    offer_fixed(e);
    wait_idle();
  endtask

  function automatic event_t directed(int conn, int op, logic [31:0] seq, logic [31:0] ack,
                                      logic [15:0] length, logic [15:0] window, logic [7:0] flags);
    event_t e;
    e = make_event(conn, op);
    e.seq = seq;
    e.ack = ack;
    e.length = length;
    e.window = window;
    e.flags = flags;
    return e;
  endfunction

  task automatic test_ops();
    int   conn;
    logic [31:0] word;

    // reset table, edges of every micro-operation
    conn = fresh_conn();
    send_checked(directed(conn, 3, 32'hFFFF_FFF0, 32'h7FFF_FFF0, 16'h0020, 16'h0040, 8'h81),
                 8'h80, 32'hFFFF_FFF0, 32'h7FFF_FFF0, 1, 0);
    send_checked(directed(conn, 0, 32'hFFFF_FFF0, 32'h0, 16'h0020, 16'h0, 8'h0),
                 8'h01, 32'h0000_0010, 32'h7FFF_FFF0, 2, 0);
    for (int i = 0; i < 17; i++) begin
      send_checked(directed(conn, 0, 32'h0, 32'h0, 16'h0005, 16'h0, 8'h0),
                   8'h02, 32'h0000_0010, -1, 3 + i, -1);
    end
    send_checked(directed(conn, 1, 32'h0, 32'hFFFF_FFEF, 16'd100, 16'd100, 8'h0),
                 8'h04, -1, 32'hFFFF_FFEF, 19, 0);
    send_checked(directed(conn, 1, 32'h0, 32'h7FFF_FFEF, 16'd101, 16'd100, 8'h0),
                 8'h18, -1, 32'hFFFF_FFEF, 19, 0);
    send_checked(directed(conn, 1, 32'h0, 32'hFFFF_FFEF, 16'd0, 16'hFFFF, 8'h0),
                 8'h08, -1, 32'hFFFF_FFEF, 19, 16'hFFFF);
    send_checked(directed(conn, 1, 32'h0, 32'h0000_0005, 16'd0, 16'hFFFF, 8'h0),
                 8'h04, -1, 32'h0000_0005, 19, 16'hFFFF);
    send_checked(directed(conn, 1, 32'h0, 32'h0000_0005, 16'hFFFF, 16'd0, 8'h0),
                 8'h08, -1, 32'h0000_0005, 19, 0);
    send_checked(directed(conn, 6, 32'h0, 32'h0, 16'd0, 16'd2, 8'h80),
                 8'h00, -1, -1, 20, -1);
    send_checked(directed(conn, 6, 32'h0, 32'h0, 16'd0, 16'd9, 8'h7F),
                 8'h00, -1, -1, 21, -1);
    send_checked(directed(conn, 6, 32'h0, 32'h0, 16'd0, 16'd9, 8'h00),
                 8'h00, -1, -1, 22, -1);
    send_checked(directed(conn, 6, 32'h0, 32'h0, 16'd0, 16'd9, 8'h00),
                 8'h20, -1, -1, 23, -1);
    send_checked(directed(conn, 6, 32'h0, 32'h0, 16'd0, 16'd9, 8'h00),
                 8'h20, -1, -1, 24, -1);
    send_checked(directed(conn, 5, 32'h0, 32'h0, 16'd100, 16'd500, 8'h00),
                 8'h00, -1, -1, 24, 400);
    send_checked(directed(conn, 6, 32'h0, 32'h0, 16'd0, 16'd7, 8'h80),
                 8'h00, -1, -1, 25, 400);
    send_checked(directed(conn, 4, 32'h0, 32'h0, 16'd3, 16'd0, 8'h00),
                 8'h40, -1, -1, 26, 0);
    send_checked(directed(conn, 6, 32'h0, 32'h0, 16'd0, 16'd0, 8'h00),
                 8'h20, -1, -1, 27, 0);

    // every opcode of the reset table
    pool.delete();
    for (int i = 0; i < 8; i++)
      pool.push_back(fresh_conn());
    for (int op = 0; op < OPCODES; op++)
      for (int i = 0; i < 12; i++)
        void'(offer(make_event(pool[rand_below(8)], op), 0));
    ready_mode = READY_HIGH;
    wait_idle();
    ops_mode = OPS_ANY;
    collide_permille = 0;
    gen_mode = GEN_RANDOM;
    wait_cycles(400);
    check_quiet(-1);

    // the step count and the unused codes
    conn = fresh_conn();
    send_checked(directed(conn, 3, 32'd1000, 32'd2000, 16'd10, 16'd300, 8'h00),
                 8'h80, 1000, 2000, 1, 0);
    for (int last = 0; last < 4; last++) begin
      reg_write(ADDR_OPCODE + 12'd10, row_word(make_row(last, UOP_COUNT, UOP_COUNT, UOP_COUNT, UOP_COUNT)));
      send_checked(directed(conn, 10, 32'd0, 32'd0, 16'd1, 16'd0, 8'h00),
                   8'h00, 1000, 2000, 1 + (last + 1) * (last + 2) / 2, 0);
    end
    reg_write(ADDR_OPCODE + 12'd11, row_word(make_row(3, UOP_NOP, 4'd10, 4'd15, UOP_COUNT)));
    send_checked(directed(conn, 11, 32'd0, 32'd0, 16'd1, 16'd0, 8'hFF),
                 8'h00, 1000, 2000, 12, 0);
    reg_write(ADDR_OPCODE + 12'd12, row_word(make_row(0, UOP_INIT, UOP_COUNT, UOP_COUNT, UOP_COUNT)));
    send_checked(directed(conn, 12, 32'd1234, 32'd5678, 16'd1, 16'd0, 8'h00),
                 8'h80, 1234, 5678, 0, 0);
    reg_write(ADDR_OPCODE + 12'd13, row_word(make_row(2, UOP_CLOSE, UOP_INIT, UOP_COUNT, UOP_COUNT)));
    send_checked(directed(conn, 13, 32'd77, 32'd88, 16'd1, 16'd0, 8'h00),
                 8'hC0, 77, 88, 1, 0);
    reg_write(ADDR_OPCODE + 12'd14, row_word(make_row(3, UOP_SEQ, UOP_SEQ, UOP_SEQ, UOP_SEQ)));
    send_checked(directed(conn, 14, 32'd77, 32'd0, 16'd10, 16'd0, 8'h00),
                 8'h03, 87, 88, 1, 0);
    reg_write(ADDR_OPCODE + 12'd15, row_word(make_row(3, UOP_CREDIT, UOP_CREDIT, UOP_CREDIT, UOP_CREDIT)));
    send_checked(directed(conn, 15, 32'd0, 32'd0, 16'd30, 16'd100, 8'h00),
                 8'h00, 87, 88, 1, 280);
    reg_write(ADDR_OPCODE + 12'd9, row_word(make_row(3, UOP_TIMER, UOP_TIMER, UOP_TIMER, UOP_WND)));
    send_checked(directed(conn, 9, 32'd0, 32'd0, 16'd0, 16'd0, 8'h00),
                 8'h20, 87, 88, 1, 280);
    reg_write(ADDR_OPCODE + 12'd8, row_word(make_row(3, UOP_ACK, UOP_ACK, UOP_RCV, UOP_ACK)));
    send_checked(directed(conn, 8, 32'd0, 32'd89, 16'd0, 16'd0, 8'h00),
                 8'h0C, 87, 89, 1, 280);

    // random rows, read back with their unused bits cleared
    for (int op = 0; op < OPCODES; op++) begin
      word = rand32();
      reg_write(ADDR_OPCODE + 12'(op), word);
      expect_row(op, word_row(word));
    end
    use_pool(8);
    ops_mode = OPS_ANY;
    collide_permille = 200;
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    gen_mode = GEN_RANDOM;
    wait_cycles(1500);
    check_quiet(-1);
  endtask


  // CTX
  int ctx_conns [8];

  // Payload from the context ahead, such that every micro-operation of the row changes a field.
  // Rows: 3 INIT, COUNT; 10 SEQ, RCV, ACK, WND; 11 CREDIT, COUNT, TIMER, SEQ out of order;
  // 12 TIMER, CLOSE, COUNT; 13 SEQ, WND, COUNT, TIMER.
  function automatic event_t changing_event(int conn, int op);
    event_t   e;
    context_t c;
    int       free_bit;
    c = ctx_ahead[conn];
    e = make_event(conn, op);
    e.length = 16'(1 + rand_below(200));
    e.flags = 8'h01 << rand_below(7);
    e.seq = c.rcv_nxt;
    e.ack = c.snd_nxt + 32'(1 + rand_below(5000));
    e.window = c.snd_wnd + 16'(1 + rand_below(1000));
    case (op)
      3: begin
        e.seq = rand32();
        e.ack = rand32();
        e.window = 16'h8000 | 16'(rand32());
      end
      10: begin
        free_bit = rand_below(8);
        for (int i = 0; i < 8 && c.flags_seen[free_bit]; i++)
          free_bit = (free_bit + 1) % 8;
        e.flags = 8'h01 << free_bit;
      end
      11: begin
        e.flags = 8'h80;
        e.seq = c.rcv_nxt + 32'(1 + rand_below(1000));
        e.window = c.timer + 16'(1 + rand_below(1000));
        if (e.window == e.length)
          e.window = e.window + 16'd1;
      end
      12: e.flags = 8'h00;
      13: begin
        e.flags = 8'h80;
        if (e.window == c.timer)
          e.window = e.window + 16'd1;
      end
      default: ;
    endcase
    return e;
  endfunction

  // Every field after known updates, one connection in each bank, events spread over the lanes.
  task automatic ctx_fields();
    int          rounds [9];
    int          changed [12];
    int          prefix;
    logic [11:0] changes;
    logic [31:0] word;
    context_t    last [8];
    context_t    got;
    reg_write(ADDR_OPCODE + 12'd10, row_word(make_row(3, UOP_SEQ, UOP_RCV, UOP_ACK, UOP_WND)));
    reg_write(ADDR_OPCODE + 12'd11, row_word(make_row(3, UOP_CREDIT, UOP_COUNT, UOP_TIMER, UOP_SEQ)));
    reg_write(ADDR_OPCODE + 12'd12, row_word(make_row(2, UOP_TIMER, UOP_CLOSE, UOP_COUNT, UOP_NOP)));
    reg_write(ADDR_OPCODE + 12'd13, row_word(make_row(3, UOP_SEQ, UOP_WND, UOP_COUNT, UOP_TIMER)));
    rounds = '{3, 10, 11, 10, 11, 12, 3, 11, 10};
    for (int f = 0; f < 12; f++)
      changed[f] = 0;
    for (int bank = 0; bank < 8; bank++) begin
      ctx_conns[bank] = conn_of_bank(bank);
      last[bank] = '0;
    end
    ready_mode = READY_HIGH;
    foreach (rounds[round]) begin
      for (int bank = 0; bank < 8; bank++)
        offer_fixed(changing_event(ctx_conns[bank], rounds[round]));
      wait_idle();
      for (int bank = 0; bank < 8; bank++) begin
        ctx_read(ctx_conns[bank], round + bank, "directed", prefix, got);
        if (prefix >= 0 && prefix != accept_log[ctx_conns[bank]].size())
          fail($sformatf("directed read of connection %0d returned prefix %0d of %0d events at rest",
                         ctx_conns[bank], prefix, accept_log[ctx_conns[bank]].size()));
        changes = field_changes(got, last[bank]);
        for (int f = 0; f < 12; f++)
          if (changes[f])
            changed[f]++;
        last[bank] = got;
        ctx_status(ctx_conns[bank], word);
        if (!word[17])
          fail("CTX_CONN.done fell after the data was read");
      end
    end
    for (int f = 0; f < 12; f++) begin
      if (changed[f] == 0)
        fail($sformatf("bench: no directed read saw %s change", field_name[f]));
      else
        note($sformatf("%s changed in %0d of %0d directed reads", field_name[f], changed[f], 8 * $size(rounds)));
    end
  endtask

  // A read that meets the write-back of its connection. The read request is fixed and the event
  // is accepted at each edge across it. The event changes both halves of the context.
  task automatic ctx_meet();
    ctx_read_t r;
    context_t  got;
    event_t    e;
    int        conn;
    int        prefix;
    int        earlier;
    int        later;
    int        events;
    longint    base;
    earlier = 0;
    later = 0;
    ready_mode = READY_HIGH;
    for (int edge_offset = 4; edge_offset <= 48; edge_offset++) begin
      wait_idle();
      conn = ctx_conns[edge_offset % 8];
      events = accept_log[conn].size();
      e = changing_event(conn, 13);
      @(negedge reg_clk);
      base = cycle;
      offer_fixed_at(e, base + edge_offset);
      repeat (5) @(negedge reg_clk);
      ctx_start(conn, 1'b0, r);
      ctx_wait(r, 1'b0);
      ctx_fetch(edge_offset, got);
      ctx_check(r, got, "meeting", prefix);
      if (accept_edge[e.tag] != base + edge_offset)
        fail($sformatf("meeting event accepted at edge %0d, offered for %0d", accept_edge[e.tag], base + edge_offset));
      if (prefix == events)
        earlier++;
      else if (prefix == events + 1)
        later++;
    end
    note($sformatf("reads meeting a write-back: %0d before it, %0d after it", earlier, later));
    if (earlier == 0 || later == 0)
      fail("bench: the sweep did not cross the write-back");
    wait_idle();
  endtask

  // Reads of a connection while its events are held, parked and woken, started across the burst.
  task automatic ctx_locked();
    context_t got;
    int       ops [5];
    int       conn;
    int       prefix;
    int       locked;
    int       inside_start;
    longint   base;
    ops = '{0, 1, 2, 7, 9};
    locked = 0;
    inside_start = ctx_inside;
    for (int step = 0; step < 32; step++) begin
      wait_idle();
      conn = ctx_conns[step % 8];
      ready_mode = READY_RANDOM;
      ready_percent = 50;
      base = cycle;
      for (int i = 0; i < 6; i++)
        void'(offer(make_event(conn, ops[rand_below(5)]), base + 3 + i));
      wait_cycles(step * 5);
      if (expected[conn].size() >= 2)
        locked++;
      ctx_read(conn, step, "locked", prefix, got);
    end
    ready_mode = READY_HIGH;
    wait_idle();
    note($sformatf("locked: %0d reads started with two or more events of the connection in flight, %0d returned a state between the bounds",
                   locked, ctx_inside - inside_start));
    if (locked == 0)
      fail("bench: no read started while its connection was locked");
  endtask

  // Two-step events on 48 connections of one bank keep the completion port busy, so that write-backs
  // hold the bank for long runs once a read has turned urgent.
  task automatic bank_traffic(input int bank);
    pool.delete();
    for (int i = 0; i < 48; i++)
      pool.push_back(conn_of_bank(bank));
    op_list = '{int'(OP_TWO)};
    ops_mode = OPS_LIST;
    collide_permille = 0;
    ready_mode = READY_HIGH;
    gen_mode = GEN_RANDOM;
  endtask

  task automatic mixed_traffic();
    pool.delete();
    for (int bank = 0; bank < 8; bank++)
      for (int i = 0; i < 4; i++)
        pool.push_back(conn_of_bank(bank));
    ops_mode = OPS_WORKLOAD;
    collide_permille = 50;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    gen_mode = GEN_RANDOM;
  endtask

  // Every event in one bank at full rate, a read of that bank polled once with its
  // request first sampled exactly at the deadline, and on odd rounds a second write of another
  // connection right after the first.
  task automatic ctx_bound();
    ctx_read_t   r;
    ctx_read_t   second;
    context_t    got;
    logic [31:0] word;
    int          conn;
    int          other;
    int          prefix;
    int          ignored;
    ignored = 0;
    for (int round = 0; round < 24; round++) begin
      bank_traffic(round % 8);
      wait_cycles(150);
      conn = recent[recent.size() - 1];
      other = recent[recent.size() - 2];
      if (other == conn)
        other = pool[0];
      ctx_start(conn, 1'b0, r);
      if (round % 2 == 1)
        ctx_start(other, 1'b1, second);
      if (ctx_deadline(r) - reg_period / 2.0 - 0.1 > $realtime)
        #(ctx_deadline(r) - reg_period / 2.0 - 0.1 - $realtime);
      ctx_status(-1, word);
      if (round % 2 == 0 && last_req_time + reg_period / 2.0 - ctx_deadline(r) > 0.01)
        note($sformatf("deadline poll sampled %0.3f ns after the deadline", last_req_time + reg_period / 2.0 - ctx_deadline(r)));
      if (int'(word[10:0]) == conn) begin
        if (round % 2 == 1) begin
          ignored++;
          ctx_ignored++;
        end
        if (!word[17])
          fail($sformatf("CTX_CONN.done is 0 in a read sampled %0.2f reg_clk cycles after the write's rp_ack, bank %0d busy",
                         (last_req_time + reg_period / 2.0 - r.write_ack) / reg_period, round % 8));
      end else if (round % 2 == 1 && int'(word[10:0]) == other) begin
        r = second;
      end else begin
        fail($sformatf("CTX_CONN reads %h after writes of connections %0d and %0d", word, conn, other));
      end
      ctx_wait(r, 1'b0);
      ctx_fetch(round, got);
      ctx_check(r, got, "busy bank", prefix);
      gen_mode = GEN_OFF;
      wait_idle();
    end
    note($sformatf("busy banks: %0d of 12 second writes ignored while a read was pending", ignored));
  endtask

  // reg_rst_n alone in each core cycle of a CTX_CONN write and of the read behind it.
  task automatic ctx_reg_reset(input int delay);
    ctx_read_t r;
    context_t  got;
    int        prefix;
    fork
      ctx_start(ctx_conns[delay % 8], 1'b0, r);
      begin
        wait (rp_req === 1'b1);
        repeat (delay) @(posedge core_clk);
        #(rand_below(900) / 1000.0);
        pulse_resets(1'b0, 1'b1, RESET_NS);
      end
    join
    ctx_wait(r, 1'b1);
    ctx_fetch(delay, got);
    ctx_check(r, got, $sformatf("reg_rst_n at cycle %0d", delay), prefix);
  endtask

  // reg_rst_n from the acknowledge of a CTX_CONN write on a busy bank, and a write of another
  // connection held across the release. The second write is ignored or starts a new read, and
  // conn tells which one the data belongs to.
  int ignored_across_reset = 0;

  task automatic ctx_reg_reset_second(input int round);
    ctx_read_t   r;
    ctx_read_t   second;
    context_t    got;
    logic [31:0] word;
    int          conn;
    int          other;
    int          prefix;
    bank_traffic(round % 8);
    wait_cycles(150);
    conn = recent[recent.size() - 1];
    other = ctx_conns[(round + 1) % 8];
    fork
      begin
        ctx_start(conn, 1'b0, r);
        ctx_start(other, 1'b0, second);
      end
      begin
        wait (rp_req === 1'b1);
        wait (rp_req === 1'b0);
        pulse_resets(1'b0, 1'b1, RESET_NS);
      end
    join
    if (!req_at_reg_release)
      fail("bench: second CTX_CONN write not held at the release of reg_rst_n");
    ctx_status(-1, word);
    if (int'(word[10:0]) == conn) begin
      ctx_ignored++;
      ignored_across_reset++;
    end else if (int'(word[10:0]) == other) begin
      r = second;
    end else begin
      fail($sformatf("CTX_CONN reads %h after writes of connections %0d and %0d across reg_rst_n", word, conn, other));
    end
    ctx_wait(r, 1'b1);
    ctx_confirm(r, round, "second write across reg_rst_n");
    gen_mode = GEN_OFF;
    wait_idle();
  endtask

  // core_rst_n alone in each core cycle of a CTX_CONN write, of the read, of the polls whose
  // answers cross back and of the CTX_DATA reads. The read is abandoned unless the write is still
  // requested at the release, in which case it is performed again and waits for the zeroing.
  task automatic ctx_core_reset(input int delay);
    ctx_read_t   r;
    context_t    got;
    logic [31:0] word;
    logic [31:0] data;
    bit          stop;
    bit          renewed;
    int          conn;
    int          prefix;
    conn = ctx_conns[delay % 8];
    stop = 1'b0;
    fork
      begin
        ctx_start(conn, 1'b0, r);
        while (!stop) begin
          ctx_status(-1, word);
          if (word[17] && int'(word[10:0]) == conn && !stop)
            ctx_confirm(r, delay, "before core_rst_n");
        end
      end
      begin
        wait (rp_req === 1'b1);
        repeat (delay) @(posedge core_clk);
        #(rand_below(900) / 1000.0);
        pulse_resets(1'b1, 1'b0, RESET_NS);
        stop = 1'b1;
      end
    join
    renewed = ctx_write_at_core_release;
    for (int n = 0; n < 8; n++) begin
      reg_read(ADDR_CTX_DATA + 12'((n + delay) % 8), data);
      if (data != 32'd0)
        fail($sformatf("CTX_DATA[%0d] reads %h during zeroing after core_rst_n at cycle %0d", (n + delay) % 8, data, delay));
    end
    ctx_status(renewed ? conn : 0, word);
    if (!renewed && word != 32'd0)
      fail($sformatf("CTX_CONN reads %h after core_rst_n at cycle %0d of a read", word, delay));
    if (renewed && !word[16] && !word[17])
      fail($sformatf("CTX_CONN reads %h during zeroing with a read started after core_rst_n", word));
    wait_ready();
    wait_cycles(60);
    if (renewed) begin
      ctx_wait(r, 1'b0);
      ctx_fetch(delay, got);
      ctx_check(r, got, "renewed after core_rst_n", prefix);
    end else begin
      reg_expect(ADDR_CTX_CONN, 32'd0, "CTX_CONN after an abandoned read");
    end
  endtask

  // A CTX_CONN write held across the release of each reset, so that the first reg_clk
  // edge after it sees the request. After a core reset the read waits for the zeroing, and a
  // second write during the zeroing is ignored.
  task automatic ctx_after_reset(input int kind, input bit event_at_ready);
    ctx_read_t   r;
    ctx_read_t   second;
    context_t    got;
    logic [31:0] word;
    int          conn;
    int          prefix;
    conn = ctx_conns[kind + 2 * event_at_ready];
    fork
      if (kind == 2)
        pulse_both(rand_below(3000) / 1000.0);
      else
        pulse_resets(kind == 0, kind == 1, RESET_NS);
      begin
        #1.0;
        ctx_start(conn, 1'b0, r);
      end
    join
    if ((kind != 0 && !req_at_reg_release) || (kind != 1 && !req_at_core_release))
      fail("bench: CTX_CONN write not held at the release");
    if (event_at_ready)
      void'(offer(make_event(conn, OP_FOUR), 0));
    if (kind != 1) begin
      if (!awaiting_ready)
        fail("bench: zeroing ended before the read was started");
      ctx_start(ctx_conns[7], 1'b0, second);
      ctx_status(conn, word);
      if (!word[16])
        fail($sformatf("CTX_CONN reads %h during zeroing", word));
      if (int'(word[10:0]) == conn)
        ctx_ignored++;
    end
    ctx_wait(r, 1'b1);
    if (kind != 1) begin
      reg_read(ADDR_STATUS, word);
      if (!word[0])
        fail("CTX_CONN.done rose before STATUS.zeroed");
    end
    ctx_fetch(kind, got);
    ctx_check(r, got, $sformatf("first after reset kind %0d", kind), prefix);
    if (kind != 1 && !event_at_ready && got != '0)
      fail("context read after a core reset is not zero");
    wait_ready();
    wait_idle();
  endtask

  // A read pending through the zeroing when reg_rst_n pulses, and a CTX_CONN write of another
  // connection held across the release of reg_rst_n, which must be ignored.
  task automatic ctx_zeroing_reg_reset();
    ctx_read_t   r;
    ctx_read_t   second;
    logic [31:0] word;
    int          conn;
    int          other;
    conn = ctx_conns[4];
    other = ctx_conns[5];
    fork
      pulse_resets(1'b1, 1'b0, RESET_NS);
      begin
        #1.0;
        ctx_start(conn, 1'b0, r);
      end
    join
    fork
      pulse_resets(1'b0, 1'b1, RESET_NS);
      begin
        #1.0;
        ctx_start(other, 1'b0, second);
      end
    join
    if (!awaiting_ready || !req_at_reg_release)
      fail("bench: second CTX_CONN write not held across reg_rst_n during the zeroing");
    ctx_status(conn, word);
    if (int'(word[10:0]) == conn && word[16]) begin
      ctx_ignored++;
      ignored_across_reset++;
    end else begin
      fail($sformatf("CTX_CONN reads %h after a write of connection %0d during the pending read of %0d", word, other, conn));
    end
    ctx_wait(r, 1'b1);
    ctx_confirm(r, 3, "pending across reg_rst_n");
    wait_ready();
    wait_idle();
  endtask

  task automatic ctx_refill();
    for (int bank = 0; bank < 8; bank++)
      offer_fixed(changing_event(ctx_conns[bank], 3));
    wait_idle();
  endtask

  task automatic ctx_resets();
    int span;
    measure_transfer(span);
    mixed_traffic();
    for (int delay = 0; delay <= span + 12; delay++)
      ctx_reg_reset(delay);
    gen_mode = GEN_OFF;
    drain();
    ctx_after_reset(1, 1'b0);
    for (int round = 0; round < 16; round++)
      ctx_reg_reset_second(round);
    mixed_traffic();

    mixed_traffic();
    for (int delay = 0; delay <= span + 40; delay++)
      ctx_core_reset(delay);
    gen_mode = GEN_OFF;
    drain();

    ctx_refill();
    ctx_after_reset(0, 1'b0);
    ctx_refill();
    ctx_after_reset(2, 1'b0);
    ctx_after_reset(0, 1'b1);
    ctx_zeroing_reg_reset();
    note($sformatf("%0d writes held across reg_rst_n met a pending read and were ignored", ignored_across_reset));
  endtask

  task automatic test_ctx();
    logic [31:0] word;
    ctx_status(0, word);
    if (word != 32'd0)
      fail($sformatf("CTX_CONN reads %h after reset", word));
    for (int n = 0; n < 8; n++)
      reg_expect(ADDR_CTX_DATA + 12'(n), 32'd0, "CTX_DATA after reset");
    ctx_fields();
    ctx_meet();
    ctx_locked();
    ctx_bound();
    ctx_resets();
    note($sformatf("%0d context reads checked, %0d with events of the connection between the bounds, %0d returned a state strictly between them",
                   ctx_checked, ctx_spanned, ctx_inside));
    note($sformatf("%0d second writes ignored, %0d fetches rejected after a core reset among the CTX_DATA reads",
                   ctx_ignored, ctx_discarded));
    if (ctx_discarded == 0)
      fail("bench: no core reset met the CTX_DATA reads");
    if (ignored_across_reset == 0)
      fail("bench: no write held across reg_rst_n met a pending read");
    if (ctx_ignored == 0)
      fail("bench: no second CTX_CONN write met a pending read");
    check_quiet(-1);
  endtask


  // MAIN SEQUENCE
  initial begin
    logic [31:0] word;
    #0.001;
    rng_state = rng_state ^ {32'(seed), 32'(seed) * 32'h2545_F491};
    void'(rand32());
    clear_model();
    for (int t = 0; t < TAGS; t++) begin
      accept_edge[t] = 0;
      result_edge[t] = 0;
      result_seen[t] = 1'b0;
      golden_mask[t] = '0;
      golden_value[t] = '0;
    end
    for (int op = 0; op < OPCODES; op++)
      lone_latency[op] = 0;

    // Both resets are asserted by an edge, so that their asynchronous clears act from any
    // start state, and outputs are judged only once they have.
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #2.0;
    checks_on = 1'b1;
    #18.0;
    reg_rst_n = 1'b1;
    #3.1;
    core_rst_n = 1'b1;
    wait_ready(1000);
    wait_cycles(2);
    note($sformatf("ev_ready rose %0d cycles after core reset release", ready_rise_cycles));
    ready_mode = READY_HIGH;

    case (test_name)
      "workload":     test_workload();
      "wakeup":       test_wakeup();
      "order":        test_order();
      "backpressure": test_backpressure();
      "park_full":    test_park_full();
      "set_full":     test_set_full();
      "regs":         test_regs();
      "resets":       test_resets();
      "ops":          test_ops();
      "ctx":          test_ctx();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    if (ambiguous != 0)
      note($sformatf("%0d results matched two opcode rows with different contexts", ambiguous));
    finish_run();
  end

  // Absolute limit of one run.
  initial begin
    #2000000.0;
    fail("run exceeded 2 ms of simulated time");
    finish_run();
  end

endmodule
