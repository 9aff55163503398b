// Result queue in front of the result port, in commit order.
module grz_egress
  import grz_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // COMMIT
  input  logic         commit_valid,
  input  result_t      commit_result,
  output logic [3:0]   free_count,

  // RESULT PORT
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,

  output logic         count_delivered
);

  // The output register is one of the EGRESS_DEPTH entries, so the store
  // behind it holds one entry less.
  localparam int STORE_DEPTH = EGRESS_DEPTH - 1;
  localparam int POINTER_W = (STORE_DEPTH > 4) ? 3 : 2;
  localparam logic [POINTER_W-1:0] LAST_ENTRY = POINTER_W'(STORE_DEPTH - 1);

  // HANDSHAKE
  logic                 output_valid;
  logic                 deliver;
  logic                 output_open;
  logic                 store_empty;
  logic                 from_store;
  logic                 bypass;
  logic                 push;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W:0]   store_count;
  result_t              store [STORE_DEPTH];

  assign deliver = output_valid && res_ready;
  assign output_open = !output_valid || res_ready;
  assign store_empty = store_count == '0;
  assign from_store = output_open && !store_empty;
  assign bypass = output_open && store_empty && commit_valid;
  assign push = commit_valid && !bypass;

  // STORE
  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_entry
    logic    clk_entry;
    result_t word;

    // The entry at the write pointer is free whenever a result can commit,
    // so it is written on every commit, bypass or not. This keeps res_ready
    // out of the gate enable.
    grz_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (commit_valid && write_pointer == POINTER_W'(entry)),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      word <= commit_result;
    end

    assign store[entry] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      store_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (from_store) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      store_count <= store_count + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(from_store);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else if (output_open) begin
      output_valid <= !store_empty || commit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (output_open) begin
      res_data <= store_empty ? commit_result : store[read_pointer];
    end
  end

  assign res_valid = output_valid && rst_n;

  // ROOM AND DELIVERY COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 4'(EGRESS_DEPTH);
      count_delivered <= 1'b0;
    end else begin
      free_count <= free_count - 4'(commit_valid) + 4'(deliver);
      count_delivered <= deliver;
    end
  end

  // CHECKS
  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !commit_valid || free_count != '0);

  a_store_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    !push || store_count != (POINTER_W + 1)'(STORE_DEPTH));

endmodule
