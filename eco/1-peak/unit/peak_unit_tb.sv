`timescale 1ns/1ps

module peak_unit_tb;
  import grz_pkg::*;

  localparam real REG_PERIOD = 4.0;
  localparam real RESET_NS = 8.0;                // minimum reset length, alone or together
  localparam int  ACK_RISE_EDGES = 8;            // reg_clk edges from the first sampled request
  localparam int  ACK_FALL_EDGES = 2;
  localparam int  ACK_WAIT_LIMIT = 40;           // reg_clk cycles, also across a reset
  localparam int  TAKE_LIMIT = 40;               // core cycles for an offered event
  localparam int  ZEROING_CYCLES = 260;          // zeroed rises this long after the core reset
  localparam int  HISTORY = 1 << 19;             // core cycles kept for the expected values
  localparam real TIME_LIMIT_NS = 400000.0;

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CTRL      = 12'h001;
  localparam logic [11:0] ADDR_STATUS    = 12'h002;
  localparam logic [11:0] ADDR_PEAK      = 12'h003;
  localparam logic [11:0] ADDR_STALLS_LO = 12'h016;

  localparam logic [31:0] ID_VALUE = {16'h475A, 8'h02, 8'(LANES)};
  localparam logic [31:0] CTRL_CLEAR = 32'h0000_0003;    // clear, enable kept at 1

  // PLUSARGS
  // +seed=N moves the reg_clk phase and the phase of every reset.
  int seed = 1;
  real reg_phase;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    reg_phase = 0.1 + real'($urandom_range(0, 3800)) / 1000.0;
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

  initial begin
    #0.001;
    #(reg_phase);
    forever begin
      #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
    end
  end

  // RESETS
  // Synchronized as at the top level, so that each side of the register
  // handshake leaves reset as it does in the block.
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic core_rst_sync_n;
  logic reg_rst_sync_n;
  logic core_rst_in_reg_n;
  logic reg_rst_in_core_n;
  logic reg_side_rst_n;
  logic handshake_rst_n;

  grz_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_sync_n)
  );

  grz_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (1'b0),
    .rst_out_n (reg_rst_sync_n)
  );

  grz_reset_sync u_core_reset_to_reg (
    .clk       (reg_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_in_reg_n)
  );

  grz_reset_sync u_reg_reset_to_core (
    .clk       (core_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (1'b0),
    .rst_out_n (reg_rst_in_core_n)
  );

  assign reg_side_rst_n = reg_rst_sync_n & core_rst_in_reg_n;
  assign handshake_rst_n = core_rst_sync_n & reg_rst_in_core_n;

  // LOCK TABLE
  logic              new_valid = 1'b0;
  event_t            new_event = '0;
  logic [3:0]        new_set = '0;
  logic              new_take;
  logic              waiter_take;
  logic              release_valid = 1'b0;
  logic [LOCK_W-1:0] release_lock = '0;
  logic [1:0]        free_valid = '0;
  logic [SLOT_W-1:0] free_slot [2] = '{'0, '0};
  logic              wake_next_valid = 1'b0;
  logic              wake_next_half = 1'b0;
  logic              wake_next_pointer = 1'b0;
  logic              park_valid;
  event_t            park_event;
  logic [SLOT_W-1:0] park_slot;
  logic              park_link;
  logic [SLOT_W-1:0] park_tail;
  logic              wake_valid;
  logic [LOCK_W-1:0] wake_lock;
  logic [SLOT_W-1:0] wake_slot;
  logic              wake_last;
  logic              head_valid = 1'b0;
  logic [LOCK_W-1:0] head_lock = '0;
  logic [SLOT_W-1:0] head_slot = '0;
  logic              dispatch_push;
  event_t            dispatch_event;
  logic [LOCK_W-1:0] dispatch_lock;
  logic              count_park;
  logic              count_stall;
  logic [6:0]        locks_held;
  logic [9:0]        events_parked;

  grz_lock_table u_lock_table (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .new_valid         (new_valid),
    .new_event         (new_event),
    .new_set           (new_set),
    .new_take          (new_take),
    .waiter_valid      (1'b0),
    .waiter_event      ('0),
    .waiter_lock       ('0),
    .waiter_take       (waiter_take),
    .waiters_in_flight (3'd0),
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
    .dispatch_free     (3'(DISPATCH_DEPTH)),
    .dispatch_push     (dispatch_push),
    .dispatch_event    (dispatch_event),
    .dispatch_lock     (dispatch_lock),
    .count_park        (count_park),
    .count_stall       (count_stall),
    .locks_held        (locks_held),
    .events_parked     (events_parked)
  );

  // REGISTER UNIT
  logic        rp_req = 1'b0;
  logic        rp_we = 1'b0;
  logic [11:0] rp_addr = '0;
  logic [31:0] rp_wdata = '0;
  logic        rp_ack;
  logic [31:0] rp_rdata;
  logic        zeroed = 1'b0;
  row_t        opcode_rows [OPCODES];
  logic        ctrl_enable;
  logic        ctx_start;
  logic [CONN_W-1:0] ctx_conn;
  logic [2:0]  ctx_select;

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
    .scan_en         (1'b0),
    .opcode_rows     (opcode_rows),
    .ctrl_enable     (ctrl_enable),
    .zeroed          (zeroed),
    .locks_held      (locks_held),
    .events_parked   (events_parked),
    .egress_empty    (1'b1),
    .count_accepted  (1'b0),
    .count_delivered (1'b0),
    .count_park      (count_park),
    .count_stall     (count_stall),
    .ctx_start       (ctx_start),
    .ctx_conn        (ctx_conn),
    .ctx_select      (ctx_select),
    .ctx_return      (1'b0),
    .ctx_word        (32'h0)
  );

  // REPORTING
  string phase = "start";
  int    register_checks = 0;
  int    handshake_checks = 0;

  function automatic void fail(string message);
    $display("PEAK UNIT FAIL [%s] t=%0.3f ns: %s", phase, $realtime, message);
    $fatal(1, "PEAK UNIT FAIL");
  endfunction

  function automatic void expect_word(string what, logic [31:0] got, logic [31:0] want);
    register_checks++;
    if (got !== want)
      fail($sformatf("%s reads %h, expected %h", what, got, want));
  endfunction

  function automatic void expect_handshake(bit condition, string message);
    handshake_checks++;
    if (!condition)
      fail(message);
  endfunction

  initial begin
    #(TIME_LIMIT_NS);
    fail("time-out");
  end

  // FIELD PACKING
  function automatic logic [31:0] peak_word(int locks, int parked);
    return {6'b0, 10'(parked), 1'b0, 7'(locks), 8'b0};
  endfunction

  function automatic logic [31:0] status_word(int locks, int parked, bit zeroed_bit);
    return {6'b0, 10'(parked), 1'b0, 7'(locks), 6'b0, locks == 0, zeroed_bit};
  endfunction

  function automatic logic [3:0] lock_set(logic [10:0] conn);
    return conn[3:0] ^ conn[7:4] ^ {1'b0, conn[10:8]};
  endfunction

  function automatic event_t make_event(logic [10:0] conn);
    event_t value;
    value = {$urandom, $urandom, $urandom, $urandom};
    value.conn = conn;
    return value;
  endfunction

  // LOCK AND LIST MODEL
  typedef struct {
    bit valid;
    int lock;
    int slot;
    bit last;
    int next;
  } wake_record_t;

  int           locks_now = 0;
  int           parked_now = 0;
  bit           lock_held [LOCKS];
  logic [10:0]  lock_conn [LOCKS];
  int           lock_list [LOCKS][$];            // parked slots, oldest first
  bit           head_pending [LOCKS];            // next pointer of a wake not yet loaded
  int           set_count [SETS];
  int           conn_lock [int];
  int           free_pool [2][$];
  wake_record_t stage [4];                       // pick, access, output, data

  // CYCLE MODEL
  // Each cycle is recorded as the expected STATUS word of that cycle and the
  // expected PEAK word of a read in the next one, so that a read in traffic
  // is checked exactly once its access cycle is known.
  bit [31:0] status_history [HISTORY];
  bit [31:0] peak_history [HISTORY];
  int        cycle = 0;
  int        running_locks = 0;
  int        running_parked = 0;
  int        zeroing_count = 0;
  bit        offer_taken = 1'b0;
  int        stall_cycles = 0;
  int        park_wake_cycles = 0;               // a park and a wake in one cycle
  int        alloc_free_cycles = 0;              // a new lock and a freed one in one cycle
  bit        request_clear = 1'b0;
  int        accesses = 0;
  int        access_cycle = 0;
  event      cycle_done;

  function automatic void reset_model();
    locks_now = 0;
    parked_now = 0;
    conn_lock.delete();
    for (int lock = 0; lock < LOCKS; lock++) begin
      lock_held[lock] = 1'b0;
      lock_list[lock].delete();
      head_pending[lock] = 1'b0;
    end
    for (int set = 0; set < SETS; set++)
      set_count[set] = 0;
    for (int half = 0; half < 2; half++) begin
      free_pool[half].delete();
      for (int row = 0; row < SLOTS / 2; row++)
        free_pool[half].push_back(half * (SLOTS / 2) + row);
    end
    for (int k = 0; k < 4; k++)
      stage[k].valid = 1'b0;
  endfunction

  initial reset_model();

  // The specification times STATUS and PEAK by the core cycle in which an
  // access is performed, which no port of the unit shows. The access cycle
  // is therefore taken from the register unit's access strobes, the only
  // internal signals that the bench reads.
  wire access_strobe = u_regs.access_read === 1'b1 || u_regs.access_write === 1'b1;

  always @(posedge core_clk) begin
    bit           in_reset;
    bit           freed;
    wake_record_t woken;
    int           lock;
    int           slot;
    int           half;
    logic [10:0]  conn;

    in_reset = core_rst_sync_n !== 1'b1;
    freed = 1'b0;
    woken.valid = 1'b0;

    if (cycle >= HISTORY)
      fail("cycle history full");

    // expected words of the ending cycle
    status_history[cycle] = status_word(locks_now, parked_now, zeroed);
    if (in_reset || (access_strobe && request_clear)) begin
      running_locks = 0;
      running_parked = 0;
    end else begin
      if (locks_now > running_locks)
        running_locks = locks_now;
      if (parked_now > running_parked)
        running_parked = parked_now;
    end
    peak_history[cycle] = peak_word(running_locks, running_parked);

    if (access_strobe) begin
      accesses++;
      access_cycle = cycle;
    end

    if (in_reset) begin
      reset_model();
      new_valid <= 1'b0;
      release_valid <= 1'b0;
      zeroing_count = 0;
      zeroed <= 1'b0;
    end else begin
      // release first, so that a freed way can be taken in the same cycle
      if (release_valid === 1'b1) begin
        lock = release_lock;
        expect_handshake(lock_held[lock], $sformatf("bench released lock %0d, which it does not hold", lock));
        if (lock_list[lock].size() != 0) begin
          expect_handshake(wake_valid === 1'b1 && wake_lock == lock, $sformatf("no wake on the release of lock %0d", lock));
          expect_handshake(wake_slot == lock_list[lock][0],
                           $sformatf("lock %0d wakes slot %0d, its head is %0d", lock, wake_slot, lock_list[lock][0]));
          expect_handshake(wake_last == (lock_list[lock].size() == 1), $sformatf("wake_last %b on lock %0d", wake_last, lock));
          woken.valid = 1'b1;
          woken.lock = lock;
          woken.slot = lock_list[lock].pop_front();
          woken.last = lock_list[lock].size() == 0;
          woken.next = woken.last ? 0 : lock_list[lock][0];
          head_pending[lock] = !woken.last;
          parked_now--;
        end else begin
          expect_handshake(wake_valid === 1'b0, $sformatf("wake on the release of lock %0d with no waiter", lock));
          lock_held[lock] = 1'b0;
          freed = 1'b1;
          conn_lock.delete(lock_conn[lock]);
          set_count[lock_set(lock_conn[lock])]--;
          locks_now--;
        end
        release_valid <= 1'b0;
      end else if (wake_valid !== 1'b0) begin
        fail("wake without a release");
      end

      // new event
      if (new_valid === 1'b1 && new_take === 1'b1) begin
        conn = new_event.conn;
        if (conn_lock.exists(conn)) begin
          lock = conn_lock[conn];
          slot = park_slot;
          half = slot / (SLOTS / 2);
          expect_handshake(park_valid === 1'b1, $sformatf("connection %h of held lock %0d was not parked", conn, lock));
          expect_handshake(free_pool[half].size() != 0 && free_valid[half] === 1'b1 && free_pool[half][0] == slot,
                           $sformatf("park took slot %0d, which was not offered", slot));
          void'(free_pool[half].pop_front());
          lock_list[lock].push_back(slot);
          parked_now++;
          if (woken.valid)
            park_wake_cycles++;
        end else begin
          lock = dispatch_lock;
          expect_handshake(park_valid === 1'b0 && dispatch_push === 1'b1,
                           $sformatf("connection %h without a lock was not dispatched", conn));
          expect_handshake(!lock_held[lock], $sformatf("connection %h got lock %0d, which is held", conn, lock));
          lock_held[lock] = 1'b1;
          lock_conn[lock] = conn;
          conn_lock[conn] = lock;
          set_count[lock_set(conn)]++;
          locks_now++;
          if (freed)
            alloc_free_cycles++;
        end
        offer_taken = 1'b1;
        new_valid <= 1'b0;
      end else if (new_valid === 1'b1) begin
        stall_cycles++;
      end

      // park unit stages
      // A woken slot returns to the free pool as its waiter leaves the data
      // stage, and the head is loaded in that stage unless the wake was the last.
      if (stage[3].valid) begin
        free_pool[stage[3].slot / (SLOTS / 2)].push_back(stage[3].slot);
        if (!stage[3].last)
          head_pending[stage[3].lock] = 1'b0;
      end
      stage[3] = stage[2];
      stage[2] = stage[1];
      stage[1] = stage[0];
      stage[0] = woken;

      if (zeroing_count < ZEROING_CYCLES) begin
        zeroing_count++;
      end else begin
        zeroed <= 1'b1;
      end
    end

    wake_next_valid <= stage[0].valid;
    wake_next_half <= stage[0].valid && stage[0].slot >= SLOTS / 2;
    wake_next_pointer <= stage[0].valid && !stage[0].last;
    head_valid <= stage[3].valid && !stage[3].last;
    head_lock <= stage[3].valid ? LOCK_W'(stage[3].lock) : '0;
    head_slot <= stage[3].valid ? SLOT_W'(stage[3].next) : '0;
    for (int k = 0; k < 2; k++) begin
      free_valid[k] <= free_pool[k].size() != 0;
      free_slot[k] <= free_pool[k].size() != 0 ? SLOT_W'(free_pool[k][0]) : '0;
    end

    cycle++;
    -> cycle_done;
  end

  // LOCK TABLE DRIVERS
  int key_counter = 0;
  int alloc_pointer = 0;
  int park_pointer = 0;
  int wake_pointer = 0;

  function automatic logic [10:0] new_connection(int set);
    logic [6:0]  key;
    logic [10:0] conn;
    do begin
      key = 7'(key_counter);
      key_counter++;
      conn = {key, 4'(set) ^ key[3:0] ^ {1'b0, key[6:4]}};
    end while (conn_lock.exists(conn));
    return conn;
  endfunction

  task automatic present(logic [10:0] conn);
    @(negedge core_clk);
    new_event = make_event(conn);
    new_set = lock_set(conn);
    offer_taken = 1'b0;
    new_valid = 1'b1;
  endtask

  task automatic wait_taken();
    int waited;
    waited = 0;
    do begin
      @(cycle_done);
      waited++;
      if (waited > TAKE_LIMIT)
        fail($sformatf("event of connection %h not taken in %0d cycles", new_event.conn, TAKE_LIMIT));
    end while (!offer_taken);
  endtask

  task automatic offer(logic [10:0] conn);
    present(conn);
    wait_taken();
  endtask

  // New connections, spread over the sets that have a free way
  task automatic allocate(int count);
    int set;
    repeat (count) begin
      set = -1;
      for (int k = 0; k < SETS; k++) begin
        if (set < 0 && set_count[(alloc_pointer + k) % SETS] < WAYS)
          set = (alloc_pointer + k) % SETS;
      end
      if (set < 0)
        fail("bench: no set has a free way");
      alloc_pointer = (set + 1) % SETS;
      offer(new_connection(set));
    end
  endtask

  task automatic allocate_in_set(int set, int count);
    repeat (count)
      offer(new_connection(set));
  endtask

  // Events of held connections, round robin over the locks
  task automatic park(int count);
    int lock;
    repeat (count) begin
      lock = -1;
      for (int k = 0; k < LOCKS; k++) begin
        if (lock < 0 && lock_held[(park_pointer + k) % LOCKS])
          lock = (park_pointer + k) % LOCKS;
      end
      if (lock < 0)
        fail("bench: no lock held to park on");
      park_pointer = (lock + 1) % LOCKS;
      offer(lock_conn[lock]);
    end
  endtask

  task automatic unlock(int lock);
    while (head_pending[lock])
      @(cycle_done);
    @(negedge core_clk);
    release_lock = LOCK_W'(lock);
    release_valid = 1'b1;
    @(cycle_done);
  endtask

  // Wakes, round robin over the locks with waiters, gap cycles apart
  task automatic wake(int count, int gap = 0);
    int lock;
    while (count > 0) begin
      lock = -1;
      for (int k = 0; k < LOCKS; k++) begin
        if (lock < 0 && lock_list[(wake_pointer + k) % LOCKS].size() != 0 && !head_pending[(wake_pointer + k) % LOCKS])
          lock = (wake_pointer + k) % LOCKS;
      end
      if (lock >= 0) begin
        wake_pointer = (lock + 1) % LOCKS;
        unlock(lock);
        count--;
        wait_cycles(gap);
      end else if (parked_now == 0) begin
        fail("bench: nothing left to wake");
      end else begin
        @(cycle_done);
      end
    end
  endtask

  // Wakes every waiter of the first held locks, then frees them
  task automatic retire(int count);
    int chosen [$];
    for (int lock = 0; lock < LOCKS && chosen.size() < count; lock++) begin
      if (lock_held[lock])
        chosen.push_back(lock);
    end
    if (chosen.size() < count)
      fail("bench: fewer locks held than to retire");
    foreach (chosen[k]) begin
      while (lock_list[chosen[k]].size() != 0)
        unlock(chosen[k]);
    end
    foreach (chosen[k])
      unlock(chosen[k]);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(cycle_done);
  endtask

  // REGISTER PORT
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input bit timed,
                        output logic [31:0] rdata, output int performed);
    int edges;
    @(negedge reg_clk);
    rp_we = write;
    rp_addr = addr;
    rp_wdata = wdata;
    request_clear = write && addr == ADDR_CTRL && wdata[1];
    accesses = 0;
    rp_req = 1'b1;

    edges = 0;
    do begin
      @(negedge reg_clk);
      edges++;
      if (edges > ACK_WAIT_LIMIT)
        fail($sformatf("no rp_ack for the access of %h", addr));
    end while (rp_ack !== 1'b1);
    if (timed)
      expect_handshake(edges - 1 <= ACK_RISE_EDGES, $sformatf("rp_ack rose %0d edges after the request", edges - 1));
    rdata = rp_rdata;
    performed = access_cycle;
    expect_handshake(accesses == 1, $sformatf("access of %h performed %0d times", addr, accesses));

    rp_req = 1'b0;
    edges = 0;
    do begin
      @(negedge reg_clk);
      edges++;
      if (edges > ACK_WAIT_LIMIT)
        fail("rp_ack stays high");
    end while (rp_ack !== 1'b0);
    if (timed)
      expect_handshake(edges - 1 <= ACK_FALL_EDGES, $sformatf("rp_ack fell %0d edges after the request", edges - 1));
    request_clear = 1'b0;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] value, output int performed);
    access(1'b0, addr, '0, 1'b1, value, performed);
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    int          performed;
    access(1'b1, addr, value, 1'b1, unused, performed);
  endtask

  task automatic clear_counters();
    logic [31:0] value;
    int          performed;
    write(ADDR_CTRL, CTRL_CLEAR);
    read(ADDR_CTRL, value, performed);
    expect_word("CTRL after a clear", value, 32'h1);
  endtask

  function automatic void bench_agrees(string what, logic [31:0] history, logic [31:0] want);
    if (history !== want)
      fail($sformatf("bench model gives %h for %s, the sequence expects %h", history, what, want));
  endfunction

  task automatic check_peak(int locks, int parked, string what);
    logic [31:0] value;
    int          performed;
    read(ADDR_PEAK, value, performed);
    bench_agrees(what, peak_history[performed - 1], peak_word(locks, parked));
    expect_word({"PEAK ", what}, value, peak_word(locks, parked));
  endtask

  task automatic check_status(int locks, int parked, string what);
    logic [31:0] value;
    int          performed;
    read(ADDR_STATUS, value, performed);
    bench_agrees(what, status_history[performed], status_word(locks, parked, status_history[performed][0]));
    expect_word({"STATUS ", what}, value, status_history[performed]);
  endtask

  // Reads whose value depends on the cycle in which they are performed
  task automatic check_peak_in_traffic(string what, output int performed);
    logic [31:0] value;
    read(ADDR_PEAK, value, performed);
    expect_word({"PEAK ", what}, value, peak_history[performed - 1]);
  endtask

  // RESET PULSES
  // Asserted at a random point inside a core cycle, never on its rising edge.
  task automatic reset_phase();
    @(posedge core_clk);
    #(0.02 + real'($urandom_range(0, 840)) / 1000.0);
  endtask

  task automatic wait_zeroed();
    while (zeroed !== 1'b1)
      @(cycle_done);
    wait_cycles(4);
  endtask

  // SEQUENCES
  int locks_marks [] = '{1, 2, 4, 8, 16, 32, 63, 64};
  int parked_marks [] = '{1, 2, 4, 8, 16, 32, 64, 128, 256, 511, 512};

  initial begin
    logic [31:0] value;
    int          performed;
    int          locks_before;
    int          parked_before;
    int          clear_cycle;
    logic [10:0] fifth;
    int          first_lock;

    $display("PEAK UNIT seed %0d, reg_clk phase %0.3f ns", seed, reg_phase);

    // BOTH RESETS FROM THE START
    // Asserted before the first core_clk edge, so that the design's
    // assertions never see an unknown reset.
    phase = "reset";
    #0.1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_zeroed();

    // ID AND RESET VALUES
    phase = "id";
    read(ADDR_ID, value, performed);
    expect_word("ID", value, ID_VALUE);
    expect_word("ID revision [15:8]", {24'b0, value[15:8]}, 32'h02);
    check_peak(0, 0, "after reset");
    check_status(0, 0, "after reset");
    write(ADDR_PEAK, 32'hFFFF_FFFF);
    check_peak(0, 0, "after a write to it");

    // FILL THE LOCK TABLE
    // Sixty-four connections, each set in turn, no release. The marks set
    // each bit of the locks field alone, and 63 sets all the lower ones.
    phase = "fill";
    foreach (locks_marks[k]) begin
      allocate(locks_marks[k] - locks_now);
      check_peak(locks_marks[k], 0, $sformatf("at %0d locks", locks_marks[k]));
      check_status(locks_marks[k], 0, $sformatf("at %0d locks", locks_marks[k]));
    end

    // FILL THE PARKING LISTS
    phase = "park";
    foreach (parked_marks[k]) begin
      park(parked_marks[k] - parked_now);
      check_peak(64, parked_marks[k], $sformatf("at %0d parked", parked_marks[k]));
      check_status(64, parked_marks[k], $sformatf("at %0d parked", parked_marks[k]));
    end

    // DRAIN
    phase = "drain";
    wake(128);
    check_status(64, 384, "after 128 wakes");
    check_peak(64, 512, "after 128 wakes");
    wake(384);
    check_status(64, 0, "after every wake");
    check_peak(64, 512, "after every wake");
    retire(32);
    check_status(32, 0, "with 32 locks freed");
    check_peak(64, 512, "with 32 locks freed");
    retire(32);
    check_status(0, 0, "with every lock freed");
    check_peak(64, 512, "with every lock freed");

    // REG_CLK RESET AT REST
    // The PEAK read is requested while the reset is asserted, so it is
    // performed in the first cycle the handshake allows.
    phase = "reg reset at rest";
    reset_phase();
    reg_rst_n = 1'b0;
    fork
      begin
        #(RESET_NS);
        reg_rst_n = 1'b1;
      end
      begin
        access(1'b0, ADDR_PEAK, '0, 1'b0, value, performed);
      end
    join
    expect_word("PEAK across a reg_clk reset", value, peak_word(64, 512));
    check_peak(64, 512, "after a reg_clk reset");
    check_status(0, 0, "after a reg_clk reset");
    read(ADDR_CTRL, value, performed);
    expect_word("CTRL after a reg_clk reset", value, 32'h1);

    // CLEAR
    phase = "clear";
    clear_counters();
    check_peak(0, 0, "after a clear at rest");
    allocate(23);
    park(100);
    check_peak(23, 100, "after a partial refill");
    check_status(23, 100, "after a partial refill");
    retire(13);
    locks_before = locks_now;
    parked_before = parked_now;
    check_peak(23, 100, "after 13 locks retired");
    check_status(locks_before, parked_before, "after 13 locks retired");
    clear_counters();
    check_peak(locks_before, parked_before, "after a clear with locks held");
    allocate(30);
    park(50);
    check_peak(locks_before + 30, parked_before + 50, "after a refill past the clear");
    retire(locks_now);
    check_peak(locks_before + 30, parked_before + 50, "after the drain");
    check_status(0, 0, "after the drain");

    // SWEEP AFTER CLEARS
    // Each mark is the only high-water mark since its clear.
    phase = "sweep";
    foreach (locks_marks[k]) begin
      clear_counters();
      allocate(locks_marks[k]);
      check_peak(locks_marks[k], 0, $sformatf("swept to %0d locks", locks_marks[k]));
      retire(locks_marks[k]);
      check_peak(locks_marks[k], 0, $sformatf("swept to %0d locks and drained", locks_marks[k]));
    end
    allocate(64);
    foreach (parked_marks[k]) begin
      clear_counters();
      check_peak(64, 0, $sformatf("cleared before %0d parked", parked_marks[k]));
      park(parked_marks[k]);
      check_peak(64, parked_marks[k], $sformatf("swept to %0d parked", parked_marks[k]));
      wake(parked_marks[k]);
      check_peak(64, parked_marks[k], $sformatf("swept to %0d parked and woken", parked_marks[k]));
    end
    retire(64);

    // READS IN A RISING COUNT
    // One lock or one park in every cycle across the read, so that the
    // occupancy rises in the read's own cycle.
    phase = "rising";
    clear_counters();
    check_peak(0, 0, "before the lock ramp");
    fork
      allocate(64);
      begin
        wait_cycles(12);
        check_peak_in_traffic("during the lock ramp", performed);
      end
    join
    if (status_history[performed][14:8] == status_history[performed - 1][14:8])
      fail("the lock ramp did not rise in the cycle of the PEAK read");

    fork
      park(300);
      begin
        wait_cycles(12);
        check_peak_in_traffic("during the park ramp", performed);
      end
    join
    if (status_history[performed][25:16] == status_history[performed - 1][25:16])
      fail("the park ramp did not rise in the cycle of the PEAK read");

    fork
      park(100);
      begin
        wait_cycles(12);
        read(ADDR_STATUS, value, performed);
        expect_word("STATUS during the park ramp", value, status_history[performed]);
      end
    join
    check_peak(64, 400, "after the ramps");

    // CLEARS IN A FALLING COUNT
    // One wake or one free in every cycle across the clear, so that the
    // clear's own cycle is higher than every later one.
    phase = "falling";
    fork
      wake(400);
      begin
        wait_cycles(12);
        write(ADDR_CTRL, CTRL_CLEAR);
        clear_cycle = access_cycle;
      end
    join
    if (status_history[clear_cycle][25:16] == status_history[clear_cycle + 1][25:16])
      fail("the wakes did not fall across the clear");
    check_peak(64, status_history[clear_cycle + 1][25:16], "after a clear during wakes");

    fork
      retire(64);
      begin
        wait_cycles(12);
        write(ADDR_CTRL, CTRL_CLEAR);
        clear_cycle = access_cycle;
      end
    join
    if (status_history[clear_cycle][14:8] == status_history[clear_cycle + 1][14:8])
      fail("the frees did not fall across the clear");
    check_peak(status_history[clear_cycle + 1][14:8], 0, "after a clear during frees");

    // MIXED TRAFFIC
    // Parks meet wakes, and new locks meet freed ones, in the same cycles.
    // The wakes are spaced because a wake in every cycle from the half that
    // holds a list's tail holds every park onto that list.
    phase = "mixed";
    clear_counters();
    allocate(32);
    park(100);
    park_wake_cycles = 0;
    fork
      park(150);
      wake(150, 2);
      begin
        wait_cycles(30);
        check_peak_in_traffic("during parks and wakes", performed);
      end
    join
    if (park_wake_cycles == 0)
      fail("no park met a wake");
    check_peak_in_traffic("after parks and wakes", performed);
    check_status(32, 100, "after parks and wakes");
    wake(100);
    alloc_free_cycles = 0;
    fork
      retire(32);
      allocate(32);
      begin
        wait_cycles(15);
        check_peak_in_traffic("during new and freed locks", performed);
      end
    join
    if (alloc_free_cycles == 0)
      fail("no new lock met a freed one");
    check_peak_in_traffic("after new and freed locks", performed);
    check_status(32, 0, "after new and freed locks");
    retire(32);
    $display("PEAK UNIT mixed traffic: %0d cycles with a park and a wake, %0d with a new and a freed lock",
             park_wake_cycles, alloc_free_cycles);

    // FULL SET
    // Four connections of set 0 hold its ways, and a fifth waits in the lock
    // check until one of them is freed. PEAK shows 4 locks throughout.
    phase = "full set";
    clear_counters();
    stall_cycles = 0;
    allocate_in_set(0, 4);
    first_lock = conn_lock[new_event.conn];
    fifth = new_connection(0);
    present(fifth);
    repeat (40) begin
      @(cycle_done);
      expect_handshake(!offer_taken, "a fifth connection of a full set was taken");
    end
    check_peak(4, 0, "while set 0 is full");
    check_status(4, 0, "while set 0 is full");
    expect_handshake(!offer_taken, "a fifth connection of a full set was taken");
    unlock(first_lock);
    expect_handshake(offer_taken, "the fifth connection did not take the freed way in the cycle of the release");
    wait_cycles(4);
    read(ADDR_STALLS_LO, value, performed);
    expect_word("STALLS_LO after the full set", value, 32'(stall_cycles));
    check_peak(4, 0, "after the full set");
    retire(4);

    // REG_CLK RESET IN TRAFFIC
    phase = "reg reset in traffic";
    clear_counters();
    allocate(30);
    park(50);
    check_peak(30, 50, "before a reg_clk reset in traffic");
    fork
      park(80);
      begin
        wait_cycles(20);
        reset_phase();
        reg_rst_n = 1'b0;
        fork
          begin
            #(RESET_NS);
            reg_rst_n = 1'b1;
          end
          begin
            access(1'b0, ADDR_PEAK, '0, 1'b0, value, performed);
          end
        join
        expect_word("PEAK across a reg_clk reset in traffic", value, peak_history[performed - 1]);
      end
    join
    check_peak(30, 130, "after a reg_clk reset in traffic");
    check_status(30, 130, "after a reg_clk reset in traffic");

    // CORE RESET ALONE IN TRAFFIC
    phase = "core reset in traffic";
    fork
      park(200);
    join_none
    wait_cycles(20);
    reset_phase();
    core_rst_n = 1'b0;
    disable fork;
    fork
      begin
        #(RESET_NS);
        core_rst_n = 1'b1;
      end
      begin
        access(1'b0, ADDR_PEAK, '0, 1'b0, value, performed);
      end
    join
    expect_word("PEAK in the first access after a core reset", value, peak_word(0, 0));
    check_status(0, 0, "during the zeroing");
    wait_zeroed();
    check_peak(0, 0, "after a core reset");
    allocate(5);
    park(7);
    check_peak(5, 7, "after a core reset and a refill");

    // BOTH RESETS IN TRAFFIC
    phase = "both resets in traffic";
    park(60);
    check_peak(5, 67, "before both resets");
    fork
      park(200);
    join_none
    wait_cycles(20);
    reset_phase();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    disable fork;
    fork
      begin
        #(RESET_NS);
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
      end
      begin
        access(1'b0, ADDR_PEAK, '0, 1'b0, value, performed);
      end
    join
    expect_word("PEAK in the first access after both resets", value, peak_word(0, 0));
    wait_zeroed();
    check_peak(0, 0, "after both resets");
    allocate(3);
    park(2);
    check_peak(3, 2, "after both resets and a refill");
    check_status(3, 2, "after both resets and a refill");

    phase = "end";
    $display("PEAK UNIT PASS: %0d register checks, %0d handshake checks, %0d core cycles",
             register_checks, handshake_checks, cycle);
    $finish;
  end

endmodule
