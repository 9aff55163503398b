// Event port skid buffer and the event register of the lock check.
module grz_ingress
  import grz_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         accept_enable,

  // EVENT PORT
  input  logic         ev_valid,
  output logic         ev_ready,
  input  logic [127:0] ev_data,

  // LOCK CHECK
  output logic         new_valid,
  output event_t       new_event,
  output logic [3:0]   new_set,
  input  logic         new_take,

  output logic         count_accepted
);

  // SKID BUFFER
  logic [127:0] skid_data [2];
  logic [1:0]   skid_valid;
  logic [1:0]   skid_valid_next;
  logic         write_index;
  logic         read_index;
  logic         ready;
  logic         push;
  logic         pop;
  event_t       head;

  // The ready flop is cleared by a synchronous reset only, so the reset is
  // also applied at the port to drop ev_ready at the assertion edge.
  assign ev_ready = ready & rst_n;
  assign push = ev_valid & ev_ready;
  assign pop = (|skid_valid) & (!new_valid | new_take);
  assign head = skid_data[read_index];

  always_comb begin
    skid_valid_next = skid_valid;
    if (pop) begin
      skid_valid_next[read_index] = 1'b0;
    end
    if (push) begin
      skid_valid_next[write_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= '0;
      write_index <= 1'b0;
      read_index <= 1'b0;
      ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (push) begin
        write_index <= !write_index;
      end
      if (pop) begin
        read_index <= !read_index;
      end
      ready <= accept_enable & !(&skid_valid_next);
    end
  end

  // The free entry loads on every cycle with ready, valid or not, which keeps
  // the late ev_valid off the select of 128 data flops.
  for (genvar i = 0; i < 2; i++) begin : g_skid
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        skid_data[i] <= '0;
      end else if (ready && write_index == 1'(i)) begin
        skid_data[i] <= ev_data;
      end
    end
  end

  // EVENT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_valid <= 1'b0;
    end else begin
      new_valid <= pop | (new_valid & !new_take);
    end
  end

  // The gate takes the late new_take off the select of 132 flops.
  logic event_clk;

  grz_clock_gate u_gate_event (
    .clk         (clk),
    .enable      (pop | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      new_event <= '0;
      new_set <= '0;
    end else begin
      new_event <= head;
      new_set <= set_hash(head.conn);
    end
  end

  assign count_accepted = push;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!push || !(&skid_valid))
        else $error("event pushed into a full skid buffer");
      assert (!new_take || new_valid)
        else $error("event register taken while empty");
    end
  end

endmodule
