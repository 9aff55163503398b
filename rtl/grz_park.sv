// Parking slots, their macros, the wake scheduler and the waiter queue.
module grz_park
  import grz_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // PARK FROM THE LOCK CHECK
  input  logic              park_valid,
  input  event_t            park_event,
  input  logic [SLOT_W-1:0] park_slot,
  input  logic              park_link,
  input  logic [SLOT_W-1:0] park_tail,

  // RELEASE OF A LOCK WITH WAITERS
  input  logic              wake_valid,
  input  logic [LOCK_W-1:0] wake_lock,
  input  logic [SLOT_W-1:0] wake_slot,
  input  logic              wake_last,

  // TO THE LOCK CHECK
  output logic [1:0]        free_valid,
  output logic [SLOT_W-1:0] free_slot [2],
  output logic              wake_next_valid,
  output logic              wake_next_half,
  output logic              wake_next_pointer,
  output logic              head_valid,
  output logic [LOCK_W-1:0] head_lock,
  output logic [SLOT_W-1:0] head_slot,

  // WAITER QUEUE
  output logic              waiter_valid,
  output event_t            waiter_event,
  output logic [LOCK_W-1:0] waiter_lock,
  input  logic              waiter_take,
  output logic [2:0]        waiters_in_flight
);

  localparam int HALF_SLOTS = SLOTS / 2;
  localparam int ROW_BITS = SLOT_W - 1;
  localparam int QUEUE_W = $clog2(LANES);

  // Lowest set bit of 16, as an index
  function automatic logic [3:0] lowest_of_16(input logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  // READ PIPELINE
  // The pick register is the first stage. The access stage is the cycle of the
  // macro access, the output stage the cycle in which the read data is on the
  // macro pins, and the data stage the cycle after the data registers load.
  logic              pick_valid;
  logic [LOCK_W-1:0] pick_lock;
  logic [SLOT_W-1:0] pick_slot;
  logic              pick_last;

  logic              access_valid;
  logic [LOCK_W-1:0] access_lock;
  logic [SLOT_W-1:0] access_slot;
  logic              access_last;

  logic              output_valid;
  logic [LOCK_W-1:0] output_lock;
  logic [SLOT_W-1:0] output_slot;
  logic              output_last;

  logic              data_valid;
  logic [LOCK_W-1:0] data_lock;
  logic [SLOT_W-1:0] data_slot;
  logic              data_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      output_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      access_valid <= pick_valid;
      output_valid <= access_valid;
      data_valid <= output_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_lock <= pick_lock;
    access_slot <= pick_slot;
    access_last <= pick_last;
    output_lock <= access_lock;
    output_slot <= access_slot;
    output_last <= access_last;
    data_lock <= output_lock;
    data_slot <= output_slot;
    data_last <= output_last;
  end

  assign wake_next_valid = pick_valid;
  assign wake_next_half = pick_slot[SLOT_W-1];
  assign wake_next_pointer = !pick_last;

  // WAKE STATE PER LOCK
  logic [LOCKS-1:0]  pending;
  logic [SLOT_W-1:0] pending_slot [LOCKS];
  logic [LOCKS-1:0]  pending_last;

  for (genvar lock = 0; lock < LOCKS; lock++) begin : g_lock
    logic              set_here;
    logic              issued_here;
    logic              flag;
    logic [SLOT_W-1:0] slot;
    logic              last;

    assign set_here = wake_valid && wake_lock == LOCK_W'(lock);
    assign issued_here = pick_valid && pick_lock == LOCK_W'(lock);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flag <= 1'b0;
      end else begin
        flag <= (flag && !issued_here) || set_here;
      end
    end

    always_ff @(posedge clk) begin
      if (set_here) begin
        slot <= wake_slot;
        last <= wake_last;
      end
    end

    assign pending[lock] = flag;
    assign pending_slot[lock] = slot;
    assign pending_last[lock] = last;
  end

  // WAKE PICK
  // The pick for the next cycle is registered, so that the lock check sees it
  // early. It is chosen round robin among the locks already pending, leaving
  // out the one issued now. A release in this cycle is taken directly when no
  // other lock is pending, which keeps the per-lock registers off this path.
  logic [2:0]        occupancy;                  // waiter queue entries plus reads in flight
  logic [2:0]        occupancy_next;
  logic [LOCKS-1:0]  eligible;
  logic [LOCKS-1:0]  eligible_after;
  logic [LOCKS-1:0]  choice;
  logic [LOCK_W-1:0] last_pick;
  logic [LOCK_W-1:0] choice_lock;
  logic [SLOT_W-1:0] choice_slot;
  logic              choice_last;
  logic              older;

  assign eligible = pending & ~({{(LOCKS - 1){1'b0}}, pick_valid} << pick_lock);
  assign eligible_after = eligible & ~((LOCKS'(2) << last_pick) - 1'b1);
  assign older = eligible != '0;

  always_comb begin
    if (eligible_after != '0) begin
      choice = eligible_after & (~eligible_after + 1'b1);
    end else begin
      choice = eligible & (~eligible + 1'b1);
    end
  end

  always_comb begin
    choice_lock = '0;
    choice_slot = '0;
    choice_last = 1'b0;
    for (int lock = 0; lock < LOCKS; lock++) begin
      choice_lock |= LOCK_W'(lock) & {LOCK_W{choice[lock]}};
      choice_slot |= pending_slot[lock] & {SLOT_W{choice[lock]}};
      choice_last |= pending_last[lock] && choice[lock];
    end
  end

  assign occupancy_next = occupancy + 3'(pick_valid) - 3'(waiter_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      occupancy <= '0;
      last_pick <= '0;
    end else begin
      pick_valid <= (older || wake_valid) && occupancy_next < 3'(LANES);
      occupancy <= occupancy_next;
      if (pick_valid) begin
        last_pick <= pick_lock;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (older) begin
      pick_lock <= choice_lock;
      pick_slot <= choice_slot;
      pick_last <= choice_last;
    end else begin
      pick_lock <= wake_lock;
      pick_slot <= wake_slot;
      pick_last <= wake_last;
    end
  end

  assign waiters_in_flight = occupancy;

  // MACRO INPUT REGISTERS
  // A park decided in this cycle and the wake issued in this cycle both
  // access the macros in the next one.
  logic [1:0]        wake_here;
  logic [1:0]        pointer_read;
  logic [1:0]        park_here;
  logic [1:0]        link_here;

  logic [1:0]        payload_ce;
  logic [1:0]        payload_we;
  logic [7:0]        payload_addr [2];
  logic [127:0]      payload_wdata;
  logic [1:0]        next_ce;
  logic [1:0]        next_we;
  logic [7:0]        next_addr [2];
  logic [SLOT_W-1:0] next_wdata;
  logic              write_clk;

  for (genvar half = 0; half < 2; half++) begin : g_access
    assign wake_here[half] = pick_valid && pick_slot[SLOT_W-1] == 1'(half);
    assign pointer_read[half] = wake_here[half] && !pick_last;
    assign park_here[half] = park_valid && park_slot[SLOT_W-1] == 1'(half);
    assign link_here[half] = park_valid && park_link && park_tail[SLOT_W-1] == 1'(half);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        payload_ce[half] <= 1'b0;
        payload_we[half] <= 1'b0;
        next_ce[half] <= 1'b0;
        next_we[half] <= 1'b0;
      end else begin
        payload_ce[half] <= wake_here[half] || park_here[half];
        payload_we[half] <= !wake_here[half];
        next_ce[half] <= pointer_read[half] || link_here[half];
        next_we[half] <= !pointer_read[half];
      end
    end

    always_ff @(posedge clk) begin
      payload_addr[half] <= wake_here[half] ? pick_slot[ROW_BITS-1:0] : park_slot[ROW_BITS-1:0];
      next_addr[half] <= pointer_read[half] ? pick_slot[ROW_BITS-1:0] : park_tail[ROW_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    next_wdata <= park_slot;
  end

  grz_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (park_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    payload_wdata <= park_event;
  end

  // MACROS
  logic [127:0] payload_rdata [2];
  logic [31:0]  next_rdata [2];

  grz_sram_256x128 u_payload_0 (
    .clk   (clk),
    .ce    (payload_ce[0]),
    .we    (payload_we[0]),
    .addr  (payload_addr[0]),
    .wdata (payload_wdata),
    .rdata (payload_rdata[0])
  );

  grz_sram_256x128 u_payload_1 (
    .clk   (clk),
    .ce    (payload_ce[1]),
    .we    (payload_we[1]),
    .addr  (payload_addr[1]),
    .wdata (payload_wdata),
    .rdata (payload_rdata[1])
  );

  grz_sram_256x32 u_next_0 (
    .clk   (clk),
    .ce    (next_ce[0]),
    .we    (next_we[0]),
    .addr  (next_addr[0]),
    .wdata (32'(next_wdata)),
    .rdata (next_rdata[0])
  );

  grz_sram_256x32 u_next_1 (
    .clk   (clk),
    .ce    (next_ce[1]),
    .we    (next_we[1]),
    .addr  (next_addr[1]),
    .wdata (32'(next_wdata)),
    .rdata (next_rdata[1])
  );

  // DATA REGISTERS
  event_t            payload_data [2];
  logic [SLOT_W-1:0] next_data [2];

  for (genvar half = 0; half < 2; half++) begin : g_data
    logic   data_clk;
    event_t payload;

    grz_clock_gate u_gate_data (
      .clk         (clk),
      .enable      (output_valid && output_slot[SLOT_W-1] == 1'(half)),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      payload <= payload_rdata[half];
    end

    assign payload_data[half] = payload;

    always_ff @(posedge clk) begin
      next_data[half] <= next_rdata[half][SLOT_W-1:0];
    end
  end

  // The returned pointer becomes the lock's head. The last waiter's wake
  // read no pointer and leaves the head alone.
  assign head_valid = data_valid && !data_last;
  assign head_lock = data_lock;
  assign head_slot = next_data[data_slot[SLOT_W-1]];

  // WAITER QUEUE
  event_t             entry_event [LANES];
  logic [LOCK_W-1:0]  entry_lock [LANES];
  logic [QUEUE_W-1:0] write_index;
  logic [QUEUE_W-1:0] read_index;
  logic [2:0]         queue_count;
  logic [2:0]         queue_count_next;
  event_t             push_event;

  assign push_event = payload_data[data_slot[SLOT_W-1]];
  assign queue_count_next = queue_count + 3'(data_valid) - 3'(waiter_take);

  for (genvar entry = 0; entry < LANES; entry++) begin : g_entry
    logic              entry_clk;
    event_t            stored_event;
    logic [LOCK_W-1:0] stored_lock;

    grz_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (data_valid && write_index == QUEUE_W'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_event <= push_event;
      stored_lock <= data_lock;
    end

    assign entry_event[entry] = stored_event;
    assign entry_lock[entry] = stored_lock;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      queue_count <= '0;
      waiter_valid <= 1'b0;
    end else begin
      if (data_valid) begin
        write_index <= (write_index == QUEUE_W'(LANES - 1)) ? '0 : write_index + 1'b1;
      end
      if (waiter_take) begin
        read_index <= (read_index == QUEUE_W'(LANES - 1)) ? '0 : read_index + 1'b1;
      end
      queue_count <= queue_count_next;
      waiter_valid <= queue_count_next != '0;
    end
  end

  // The select is written out, because LANES need not be a power of two.
  always_comb begin
    waiter_event = '0;
    waiter_lock = '0;
    for (int entry = 0; entry < LANES; entry++) begin
      waiter_event |= entry_event[entry] & {$bits(event_t){read_index == QUEUE_W'(entry)}};
      waiter_lock |= entry_lock[entry] & {LOCK_W{read_index == QUEUE_W'(entry)}};
    end
  end

  // FREE SLOTS
  // A park clears its slot from the bitmap one cycle late, to keep the late
  // park decision off the 512 bitmap flops. Until then the slot is masked
  // from the search. A slot returns to the bitmap as its waiter enters the
  // waiter queue.
  logic              taken_valid;                // park of the last cycle
  logic [SLOT_W-1:0] taken_slot;
  logic [SLOTS-1:0]  free_map;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= park_valid;
    end
  end

  always_ff @(posedge clk) begin
    taken_slot <= park_slot;
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [HALF_SLOTS-1:0] map;
    logic [HALF_SLOTS-1:0] taken;
    logic [HALF_SLOTS-1:0] returned;
    logic [HALF_SLOTS-1:0] candidate;
    logic [HALF_SLOTS-1:0] search;
    logic [15:0]           group_any;
    logic [3:0]            group_lowest [16];
    logic [3:0]            group;
    logic [3:0]            bit_index;
    logic                  moving;

    assign taken = (taken_valid && taken_slot[SLOT_W-1] == 1'(half)) ? HALF_SLOTS'(1) << taken_slot[ROW_BITS-1:0] : '0;
    assign returned = (data_valid && data_slot[SLOT_W-1] == 1'(half)) ? HALF_SLOTS'(1) << data_slot[ROW_BITS-1:0] : '0;
    assign candidate = free_valid[half] ? HALF_SLOTS'(1) << free_slot[half][ROW_BITS-1:0] : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        map <= '1;
      end else begin
        map <= (map & ~taken) | returned;
      end
    end

    // Lowest free slot other than the candidate and the slot taken last cycle
    assign search = map & ~taken & ~candidate;

    // Every group finds its lowest slot in parallel with the search for the group
    for (genvar g = 0; g < 16; g++) begin : g_group
      assign group_any[g] = search[g * 16 +: 16] != '0;
      assign group_lowest[g] = lowest_of_16(search[g * 16 +: 16]);
    end

    assign group = lowest_of_16(group_any);
    assign bit_index = group_lowest[group];

    // The park decision is the last select: a candidate that was not taken stays.
    assign moving = (park_valid && park_slot[SLOT_W-1] == 1'(half)) || !free_valid[half];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_valid[half] <= 1'b0;
      end else if (moving) begin
        free_valid[half] <= group_any != '0;
      end
    end

    always_ff @(posedge clk) begin
      if (moving) begin
        free_slot[half] <= {1'(half), group, bit_index};
      end
    end

    assign free_map[half * HALF_SLOTS +: HALF_SLOTS] = map;
  end

  // CHECKS
  logic [SLOTS-1:0] free_now;

  assign free_now = free_map & ~(SLOTS'(taken_valid) << taken_slot);

  a_park_takes_free_slot: assert property (@(posedge clk) disable iff (!rst_n)
    !park_valid || (free_now[park_slot] && free_valid[park_slot[SLOT_W-1]]
                    && free_slot[park_slot[SLOT_W-1]] == park_slot));

  a_wake_reads_used_slot: assert property (@(posedge clk) disable iff (!rst_n)
    !pick_valid || !free_now[pick_slot]);

  a_returned_slot_used: assert property (@(posedge clk) disable iff (!rst_n)
    !data_valid || !free_map[data_slot]);

  a_one_payload_access: assert property (@(posedge clk) disable iff (!rst_n)
    (wake_here & park_here) == '0);

  a_one_pointer_access: assert property (@(posedge clk) disable iff (!rst_n)
    (pointer_read & link_here) == '0);

  a_queue_room: assert property (@(posedge clk) disable iff (!rst_n)
    queue_count <= 3'(LANES) && (!data_valid || queue_count < 3'(LANES) || waiter_take));

  a_take_from_queue: assert property (@(posedge clk) disable iff (!rst_n)
    !waiter_take || waiter_valid);

  a_occupancy: assert property (@(posedge clk) disable iff (!rst_n)
    occupancy == queue_count + 3'(access_valid) + 3'(output_valid) + 3'(data_valid)
    && occupancy <= 3'(LANES));

  // A lock is released only while HELD, so it has no wake pending, in flight
  // or queued.
  logic wake_lock_in_handoff;

  always_comb begin
    wake_lock_in_handoff = pending[wake_lock];
    wake_lock_in_handoff |= access_valid && access_lock == wake_lock;
    wake_lock_in_handoff |= output_valid && output_lock == wake_lock;
    wake_lock_in_handoff |= data_valid && data_lock == wake_lock;
    for (int entry = 0; entry < LANES; entry++) begin
      wake_lock_in_handoff |= 3'((entry + LANES - int'(read_index)) % LANES) < queue_count
                              && entry_lock[entry] == wake_lock;
    end
  end

  a_release_while_held: assert property (@(posedge clk) disable iff (!rst_n)
    !wake_valid || !wake_lock_in_handoff);

endmodule
