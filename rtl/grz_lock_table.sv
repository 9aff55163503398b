// Lock table of 64 connection locks and the one-cycle lock check.
module grz_lock_table
  import grz_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // NEW EVENT
  input  logic              new_valid,
  input  event_t            new_event,
  input  logic [3:0]        new_set,
  output logic              new_take,

  // WAITER
  input  logic              waiter_valid,
  input  event_t            waiter_event,
  input  logic [LOCK_W-1:0] waiter_lock,
  output logic              waiter_take,
  input  logic [2:0]        waiters_in_flight,

  // RELEASE
  input  logic              release_valid,
  input  logic [LOCK_W-1:0] release_lock,

  // PARKING
  input  logic [1:0]        free_valid,
  input  logic [SLOT_W-1:0] free_slot [2],
  input  logic              wake_next_valid,
  input  logic              wake_next_half,
  input  logic              wake_next_pointer,
  output logic              park_valid,
  output event_t            park_event,
  output logic [SLOT_W-1:0] park_slot,
  output logic              park_link,
  output logic [SLOT_W-1:0] park_tail,
  output logic              wake_valid,
  output logic [LOCK_W-1:0] wake_lock,
  output logic [SLOT_W-1:0] wake_slot,
  output logic              wake_last,
  input  logic              head_valid,
  input  logic [LOCK_W-1:0] head_lock,
  input  logic [SLOT_W-1:0] head_slot,

  // DISPATCH
  input  logic [2:0]        dispatch_free,
  output logic              dispatch_push,
  output event_t            dispatch_event,
  output logic [LOCK_W-1:0] dispatch_lock,

  // STATUS
  output logic              count_park,
  output logic              count_stall,
  output logic [6:0]        locks_held,
  output logic [9:0]        events_parked
);

  // The set index and the key together give back the connection index,
  // because the set hash is an XOR of the low bits with the key bits.
  localparam int KEY_W = CONN_W - 4;

  // TABLE
  logic [LOCKS-1:0]   lock_valid;
  logic [KEY_W-1:0]   lock_key [LOCKS];
  logic [COUNT_W-1:0] lock_count [LOCKS];        // waiters in the list
  logic [SLOT_W-1:0]  lock_head [LOCKS];
  logic [SLOT_W-1:0]  lock_tail [LOCKS];

  // RELEASE
  logic [COUNT_W-1:0] release_count;
  logic               release_empty;             // no waiter, the lock is freed
  logic               release_single;            // one waiter, its wake is the last

  // The count tests are made per entry ahead of the select, which keeps them
  // off the lock check's path.
  logic [LOCKS-1:0]   lock_empty;
  logic [LOCKS-1:0]   lock_single;

  assign release_count = lock_count[release_lock];
  assign release_empty = lock_empty[release_lock];
  assign release_single = lock_single[release_lock];

  assign wake_valid = release_valid && !release_empty;
  assign wake_lock = release_lock;
  assign wake_slot = lock_head[release_lock];
  assign wake_last = release_single;

  // WAYS OF THE EVENT'S SET
  logic [KEY_W-1:0]   new_key;
  logic               release_in_set;
  logic               pointer_read_next;
  logic [WAYS-1:0]    way_hit;
  logic [WAYS-1:0]    way_free;
  logic [WAYS-1:0]    way_empty;                 // list empty after this cycle's release
  logic [WAYS-1:0]    way_conflict;
  logic [SLOT_W-1:0]  way_tail [WAYS];
  logic [COUNT_W-1:0] way_count_parked [WAYS];

  assign new_key = new_event.conn[CONN_W-1:4];
  assign release_in_set = release_valid && release_lock[LOCK_W-1:2] == new_set;
  assign pointer_read_next = wake_next_valid && wake_next_pointer;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic [LOCK_W-1:0]  index;
    logic               valid;
    logic [COUNT_W-1:0] count;
    logic               empty;
    logic               released;
    logic               freed;

    assign index = {new_set, 2'(way)};
    assign valid = lock_valid[index];
    assign count = lock_count[index];
    assign empty = lock_empty[index];
    assign way_tail[way] = lock_tail[index];

    assign released = release_in_set && release_lock[1:0] == 2'(way);
    assign freed = released && release_empty;

    assign way_hit[way] = valid && !freed && lock_key[index] == new_key;
    assign way_free[way] = !valid || freed;
    assign way_empty[way] = empty || (released && release_single);

    // The pointer write goes to the macro half of the tail.
    assign way_conflict[way] = pointer_read_next && !way_empty[way] && way_tail[way][SLOT_W-1] == wake_next_half;

    // A release and a park in one cycle leave the count unchanged.
    assign way_count_parked[way] = released ? count : count + 1'b1;
  end

  // PARK SLOT
  // A wake read issued now owns its macro half in the next cycle, so the park
  // takes its slot from the other half.
  logic park_half;
  logic slot_ready;

  assign park_half = wake_next_valid ? !wake_next_half : !free_valid[0];
  assign slot_ready = free_valid[park_half];
  assign park_slot = free_slot[park_half];

  // DISPATCH ROOM
  // New events leave one dispatch entry for every waiter in flight, counting
  // the wake picked in this cycle.
  logic dispatch_room;

  always_comb begin
    if (wake_next_valid) begin
      dispatch_room = dispatch_free > waiters_in_flight + 3'd1;
    end else begin
      dispatch_room = dispatch_free > waiters_in_flight;
    end
  end

  // DECISION
  logic            check_new;
  logic [WAYS-1:0] first_free;
  logic [WAYS-1:0] park_way;
  logic [WAYS-1:0] alloc_way;
  logic            alloc;
  logic [1:0]      free_index;

  assign check_new = new_valid && !waiter_valid;
  assign first_free = way_free & ~(way_free - 1'b1);
  assign free_index = {first_free[2] || first_free[3], first_free[1] || first_free[3]};

  assign park_way = way_hit & ~way_conflict & {WAYS{check_new && slot_ready}};
  assign park_valid = park_way != '0;
  assign alloc = check_new && way_hit == '0 && way_free != '0 && dispatch_room;
  assign alloc_way = alloc ? first_free : '0;

  assign new_take = park_valid || alloc;
  assign waiter_take = waiter_valid && dispatch_free != '0;

  assign dispatch_push = waiter_take || alloc;
  assign dispatch_event = waiter_valid ? waiter_event : new_event;
  assign dispatch_lock = waiter_valid ? waiter_lock : {new_set, free_index};

  // PARK
  always_comb begin
    park_link = 1'b0;
    park_tail = '0;
    for (int way = 0; way < WAYS; way++) begin
      park_link |= way_hit[way] && !way_empty[way];
      park_tail |= way_tail[way] & {SLOT_W{way_hit[way]}};
    end
  end

  assign park_event = new_event;

  // ENTRY UPDATE
  for (genvar entry = 0; entry < LOCKS; entry++) begin : g_entry
    localparam int SET = entry / WAYS;
    localparam int WAY = entry % WAYS;

    logic               in_set;
    logic               released;
    logic               parked;
    logic               allocated;
    logic               head_loaded;
    logic               valid;
    logic [KEY_W-1:0]   key;
    logic [COUNT_W-1:0] count;
    logic [SLOT_W-1:0]  head;
    logic [SLOT_W-1:0]  tail;

    assign in_set = new_set == 4'(SET);
    assign released = release_valid && release_lock == LOCK_W'(entry);
    assign parked = in_set && park_way[WAY];
    assign allocated = in_set && alloc_way[WAY];
    assign head_loaded = head_valid && head_lock == LOCK_W'(entry);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        count <= '0;
      end else begin
        if (allocated) begin
          valid <= 1'b1;
        end else if (released && release_empty) begin
          valid <= 1'b0;
        end

        if (parked) begin
          count <= way_count_parked[WAY];
        end else if (released && !release_empty) begin
          count <= release_count - 1'b1;
        end
      end
    end

    // A lock is freed only with a count of zero, so a new lock needs no count
    // write. Key, head and tail have no reset, because they are written before
    // they are read.
    always_ff @(posedge clk) begin
      if (allocated) begin
        key <= new_key;
      end

      if (parked && way_empty[WAY]) begin
        head <= park_slot;
      end else if (head_loaded) begin
        head <= head_slot;
      end

      if (parked) begin
        tail <= park_slot;
      end
    end

    assign lock_valid[entry] = valid;
    assign lock_key[entry] = key;
    assign lock_count[entry] = count;
    assign lock_empty[entry] = count == '0;
    assign lock_single[entry] = count == COUNT_W'(1);
    assign lock_head[entry] = head;
    assign lock_tail[entry] = tail;
  end

  // STATUS
  assign count_park = park_valid;
  assign count_stall = (waiter_valid && !waiter_take) || (check_new && !new_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locks_held <= '0;
      events_parked <= '0;
    end else begin
      locks_held <= locks_held + 7'(alloc) - 7'(release_valid && release_empty);
      events_parked <= events_parked + 10'(park_valid) - 10'(wake_valid);
    end
  end

  // CHECKS
  a_release_of_valid_lock: assert property (@(posedge clk) disable iff (!rst_n)
    !release_valid || lock_valid[release_lock]);

  a_waiter_of_valid_lock: assert property (@(posedge clk) disable iff (!rst_n)
    !waiter_valid || lock_valid[waiter_lock]);

  a_waiter_lock_not_released: assert property (@(posedge clk) disable iff (!rst_n)
    !(waiter_valid && release_valid && release_lock == waiter_lock));

  a_one_hit: assert property (@(posedge clk) disable iff (!rst_n)
    (way_hit & (way_hit - 1'b1)) == '0);

  a_parked_count: assert property (@(posedge clk) disable iff (!rst_n)
    events_parked + 10'(park_valid) >= 10'(wake_valid) && events_parked <= 10'(SLOTS));

  a_locks_held: assert property (@(posedge clk) disable iff (!rst_n)
    locks_held <= 7'(LOCKS));

  // The head is loaded one cycle after the pointer is read, which is safe
  // only while no release and no new list of the same lock meet it.
  a_head_load_alone: assert property (@(posedge clk) disable iff (!rst_n)
    !head_valid
    || !(release_valid && release_lock == head_lock)
       && !(park_valid && !park_link && new_set == head_lock[LOCK_W-1:2] && way_hit[head_lock[1:0]]));

  for (genvar entry = 0; entry < LOCKS; entry++) begin : g_check
    a_count_range: assert property (@(posedge clk) disable iff (!rst_n)
      lock_valid[entry] ? lock_count[entry] <= COUNT_W'(SLOTS) : lock_count[entry] == '0);
  end

  // Valid ways of one set never hold the same key, so a connection has at
  // most one lock.
  for (genvar set = 0; set < SETS; set++) begin : g_check_set
    for (genvar first = 0; first < WAYS; first++) begin : g_first
      for (genvar second = first + 1; second < WAYS; second++) begin : g_second
        a_one_lock_per_connection: assert property (@(posedge clk) disable iff (!rst_n)
          !(lock_valid[set * WAYS + first] && lock_valid[set * WAYS + second]
            && lock_key[set * WAYS + first] == lock_key[set * WAYS + second]));
      end
    end
  end

endmodule
