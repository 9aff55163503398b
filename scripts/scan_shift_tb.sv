`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 100;     // cycles shifted beyond the longest chain

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Both clocks come from the tester's shift clock. scan_en opens every clock
  // gate through its SE pin and test_mode bypasses the reset synchronizers.
  grazer dut (
    .core_clk   (clk),
    .reg_clk    (clk),
    .core_rst_n (1'b1),
    .reg_rst_n  (1'b1),
    .ev_valid   (1'b0),
    .ev_ready   (),
    .ev_data    ('0),
    .res_valid  (),
    .res_ready  (1'b0),
    .res_data   (),
    .rp_req     (1'b0),
    .rp_we      (1'b0),
    .rp_addr    ('0),
    .rp_wdata   ('0),
    .rp_ack     (),
    .rp_rdata   (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int length [CHAINS];
  int inverting [CHAINS];
  int scan_flops;
  int cycles;
  int failures = 0;
  bit stimulus [CHAINS][];
  logic response [CHAINS][];

  // Each scan_out must show its scan_in bit of exactly `delay` cycles earlier,
  // inverted or not, on every cycle from `delay` on.
  function automatic int first_mismatch(int chain, int delay, bit invert);
    for (int cycle = delay; cycle < cycles; cycle++)
      if (response[chain][cycle] !== (stimulus[chain][cycle - delay] ^ invert))
        return cycle;
    return -1;
  endfunction

  // SETTINGS FROM THE CHAIN TRACE
  initial begin
    int longest;
    int traced;
    longest = 0;
    traced = 0;
    if (!$value$plusargs("scan_flops=%d", scan_flops))
      $fatal(1, "SCAN SHIFT FAIL: no +scan_flops");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]))
        $fatal(1, "SCAN SHIFT FAIL: no +length_%0d", chain);
      inverting[chain] = 0;
      void'($value$plusargs($sformatf("inverting_%0d=%%d", chain), inverting[chain]));
      longest = length[chain] > longest ? length[chain] : longest;
      traced += length[chain] > 0 ? length[chain] : 0;
    end
    // A chain that the trace could not follow is still shifted, and its delay
    // is sought up to the longest traced chain or an even share of the flops.
    if (longest == 0)
      longest = scan_flops / CHAINS;
    cycles = longest + MARGIN;

    // STIMULUS
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state;
      state = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
      stimulus[chain] = new[cycles];
      response[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stimulus[chain][cycle] = state[7];
      end
    end

    // SHIFT
    // Inputs change after the falling edge and outputs are read just before
    // the rising edge, at 100 MHz.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stimulus[chain][cycle];
      #3;
      for (int chain = 0; chain < CHAINS; chain++)
        response[chain][cycle] = scan_out[chain];
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end

    // CHECK EACH CHAIN
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatch;
      int found;
      bit found_invert;
      mismatch = -1;
      found = -1;
      found_invert = 0;
      if (length[chain] >= 0)
        mismatch = first_mismatch(chain, length[chain], inverting[chain]);
      if (length[chain] >= 0 && mismatch < 0) begin
        $display("chain %0d: %0d flops, shifts through in %0d cycles, %s", chain, length[chain], length[chain],
                 inverting[chain] ? "inverting" : "non-inverting");
        continue;
      end
      failures++;
      for (int delay = 0; delay < cycles - MARGIN / 2 && found < 0; delay++)
        for (int invert = 0; invert < 2 && found < 0; invert++)
          if (first_mismatch(chain, delay, invert) < 0) begin
            found = delay;
            found_invert = invert;
          end
      if (length[chain] < 0)
        $display("SCAN SHIFT FAIL chain %0d: not traced from scan_in to scan_out", chain);
      else
        $display("SCAN SHIFT FAIL chain %0d: expected %0d cycles %s, scan_out is %b at cycle %0d", chain,
                 length[chain], inverting[chain] ? "inverting" : "non-inverting", response[chain][mismatch],
                 mismatch);
      if (found >= 0)
        $display("SCAN SHIFT FAIL chain %0d: scan_out follows scan_in after %0d cycles, %s", chain, found,
                 found_invert ? "inverting" : "non-inverting");
      else
        $display("SCAN SHIFT FAIL chain %0d: scan_out follows scan_in at no delay up to %0d cycles", chain,
                 cycles - MARGIN / 2);
    end
    if (traced != scan_flops) begin
      failures++;
      $display("SCAN SHIFT FAIL: %0d of %0d scan flops are on traced chains", traced, scan_flops);
    end

    if (failures) begin
      $error("SCAN SHIFT FAIL: %0d", failures);
      $finish;
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d scan flops, %0d shift cycles", CHAINS, scan_flops, cycles);
    $finish;
  end

endmodule
