// Revision 2 logic added to release 1.0's netlist: the PEAK registers and the answer select.
module grz_peak_patch
  import grz_pkg::*;
(
  input  logic       clk,
  input  logic       test_mode,

  // RESET SYNCHRONIZER OUTPUTS
  input  logic       core_bypass_n,       // u_core_reset_sync.u_bypass_gate
  input  logic       core_second_n,       // u_core_reset_sync.second, inverted
  input  logic       reg_bypass_n,        // u_reg_reset_to_core.u_bypass_gate
  input  logic       reg_second_n,        // u_reg_reset_to_core.second, inverted

  // ACCESS REGISTERS, INVERTED
  input  logic       access_valid_n,
  input  logic       access_we_n,
  input  logic       access_clear_n,      // access_wdata[1]
  input  logic [11:0] access_addr_n,

  // OCCUPANCY REGISTERS, INVERTED
  input  logic [6:0] locks_held_n,
  input  logic [9:0] events_parked_n,

  // ANSWER REGISTER BITS [14:8] AND [25:16]
  input  logic [6:0] base_locks,          // release 1.0's D
  input  logic [9:0] base_events,
  output logic [6:0] answer_locks,
  output logic [9:0] answer_events
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_PEAK = 12'h003;

  // RESETS
  // The release netlist's reset nets are buffered trees without RTL names,
  // so both resets are formed again from their synchronizers.
  logic rst_n;
  logic handshake_rst_n;

  assign rst_n = core_bypass_n & (!core_second_n | test_mode);
  assign handshake_rst_n = rst_n & reg_bypass_n & (!reg_second_n | test_mode);

  // COUNTER CLEAR
  logic [11:0] access_addr;
  logic        clear;

  assign access_addr = ~access_addr_n;
  assign clear = !access_valid_n & !access_we_n & handshake_rst_n & (access_addr == ADDR_CTRL) & !access_clear_n;

  // PEAK OCCUPANCY
  logic [6:0] locks_held;
  logic [9:0] events_parked;
  logic [6:0] peak_locks;
  logic [9:0] peak_events;

  assign locks_held = ~locks_held_n;
  assign events_parked = ~events_parked_n;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      peak_locks <= '0;
      peak_events <= '0;
    end else begin
      if (locks_held > peak_locks) begin
        peak_locks <= locks_held;
      end
      if (events_parked > peak_events) begin
        peak_events <= events_parked;
      end
    end
  end

  // ANSWER SELECT
  // The release D already reads 0 at PEAK's address and in handshake reset,
  // so the PEAK fields are ORed onto it, and the late release path passes a
  // single gate. ID's revision field changes from 0x01 to 0x02 in bits 8
  // and 9 alone.
  logic select_id;
  logic select_peak;

  assign select_id = handshake_rst_n & (access_addr == ADDR_ID);
  assign select_peak = handshake_rst_n & (access_addr == ADDR_PEAK);

  always_comb begin
    answer_locks = base_locks | ({7{select_peak}} & peak_locks);
    answer_events = base_events | ({10{select_peak}} & peak_events);
    answer_locks[0] = (base_locks[0] & !select_id) | (select_peak & peak_locks[0]);
    answer_locks[1] = base_locks[1] | select_id | (select_peak & peak_locks[1]);
  end

endmodule
