// Queue of granted events that hands the oldest one to a lane with room.
module grz_dispatch
  import grz_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  row_t              opcode_rows [OPCODES],

  // FROM LOCK CHECK
  input  logic              push,
  input  event_t            push_event,
  input  logic [LOCK_W-1:0] push_lock,
  output logic [2:0]        free_count,

  // TO LANES
  output logic [LANES-1:0]  lane_push,
  output event_t            lane_event,
  output logic [LOCK_W-1:0] lane_lock,
  output row_t              lane_row,
  input  logic [LANES-1:0]  lane_room
);

  localparam int INDEX_W = $clog2(DISPATCH_DEPTH);

  // QUEUE
  event_t             entry_event [DISPATCH_DEPTH];
  logic [LOCK_W-1:0]  entry_lock [DISPATCH_DEPTH];
  row_t               entry_row [DISPATCH_DEPTH];
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic               head_valid;
  logic               pop;
  row_t               push_row;

  assign push_row = opcode_rows[push_event.opcode];
  assign head_valid = free_count != 3'(DISPATCH_DEPTH);

  for (genvar i = 0; i < DISPATCH_DEPTH; i++) begin : g_entry
    logic              write;
    logic              entry_clk;
    event_t            stored_event;
    logic [LOCK_W-1:0] stored_lock;
    row_t              stored_row;

    assign write = push & (write_index == INDEX_W'(i));

    grz_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (write | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        stored_event <= '0;
        stored_lock <= '0;
        stored_row <= '0;
      end else begin
        stored_event <= push_event;
        stored_lock <= push_lock;
        stored_row <= push_row;
      end
    end

    assign entry_event[i] = stored_event;
    assign entry_lock[i] = stored_lock;
    assign entry_row[i] = stored_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      free_count <= 3'(DISPATCH_DEPTH);
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      free_count <= free_count + 3'(pop) - 3'(push);
    end
  end

  // LANE SELECTION
  // Round robin starts after the lane that took the last event. The mask
  // holds the lanes above it and is empty when that lane was the highest.
  logic [LANES-1:0] after_last;
  logic [LANES-1:0] after_last_next;
  logic [LANES-1:0] candidates;
  logic [LANES-1:0] choice;

  always_comb begin
    if ((lane_room & after_last) != '0) begin
      candidates = lane_room & after_last;
    end else begin
      candidates = lane_room;
    end
  end

  // Lowest candidate wins
  always_comb begin
    logic found;

    found = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      choice[i] = candidates[i] & !found;
      after_last_next[i] = found;
      found = found | candidates[i];
    end
  end

  assign pop = head_valid & (lane_room != '0);
  assign lane_push = pop ? choice : '0;
  assign lane_event = entry_event[read_index];
  assign lane_lock = entry_lock[read_index];
  assign lane_row = entry_row[read_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (pop) begin
      after_last <= after_last_next;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!push || free_count != '0)
        else $error("dispatch queue pushed while full");
      assert (free_count <= 3'(DISPATCH_DEPTH))
        else $error("dispatch free count out of range");
      assert ((lane_push & (lane_push - 1'b1)) == '0)
        else $error("more than one lane push in a cycle");
      assert ((lane_push & ~lane_room) == '0)
        else $error("lane pushed without room");
    end
  end

endmodule
