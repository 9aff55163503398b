// Context bank of 256 rows of 256 bits in two SRAM macros, zeroed after reset.
module grz_bank
  import grz_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // READ REQUEST
  input  logic              rd_valid,
  input  logic [ROW_W-1:0]  rd_row,
  input  logic [LANE_W-1:0] rd_lane,
  input  logic [TAG_W-1:0]  rd_tag,
  input  logic              rd_register,

  // WRITE REQUEST
  input  logic              wr_valid,
  input  logic [ROW_W-1:0]  wr_row,
  input  context_t          wr_data,

  // READ DATA
  output logic              out_valid,
  output logic [LANE_W-1:0] out_lane,
  output logic [TAG_W-1:0]  out_tag,
  output context_t          out_data,
  output logic              out_register,

  output logic              zeroed
);

  // ZEROING
  logic [ROW_W-1:0] zero_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_row <= '0;
      zeroed <= 1'b0;
    end else if (!zeroed) begin
      zero_row <= zero_row + 1'b1;
      zeroed <= &zero_row;
    end
  end

  // INPUT REGISTER
  logic              sram_ce;
  logic              sram_we;
  logic [ROW_W-1:0]  sram_addr;
  context_t          sram_wdata;
  logic [LANE_W-1:0] access_lane;
  logic [TAG_W-1:0]  access_tag;
  logic              access_register;
  logic              clk_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= !zeroed || rd_valid || wr_valid;
      sram_we <= !zeroed || wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr <= !zeroed ? zero_row : (wr_valid ? wr_row : rd_row);
    access_lane <= rd_lane;
    access_tag <= rd_tag;
    access_register <= rd_register;
  end

  // The write data register is reset to zero and stays closed during zeroing,
  // so the zeroing writes take their data from it.
  grz_clock_gate u_gate_wdata (
    .clk         (clk),
    .enable      (wr_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_wdata)
  );

  always_ff @(posedge clk_wdata) begin
    if (!rst_n) begin
      sram_wdata <= '0;
    end else begin
      sram_wdata <= wr_data;
    end
  end

  // MACROS
  logic [127:0] rdata_low;
  logic [127:0] rdata_high;

  grz_sram_256x128 u_sram_low (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata[127:0]),
    .rdata (rdata_low)
  );

  grz_sram_256x128 u_sram_high (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata[255:128]),
    .rdata (rdata_high)
  );

  // READ IN FLIGHT
  // A read for the register port returns on out_register instead of out_valid.
  logic              read_pending;
  logic [LANE_W-1:0] read_lane;
  logic [TAG_W-1:0]  read_tag;
  logic              read_register;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      out_valid <= 1'b0;
      out_register <= 1'b0;
    end else begin
      read_pending <= sram_ce && !sram_we;
      out_valid <= read_pending && !read_register;
      out_register <= read_pending && read_register;
    end
  end

  always_ff @(posedge clk) begin
    read_lane <= access_lane;
    read_tag <= access_tag;
    read_register <= access_register;
    out_lane <= read_lane;
    out_tag <= read_tag;
  end

  // OUTPUT REGISTER
  logic clk_out;

  grz_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (clk_out)
  );

  always_ff @(posedge clk_out) begin
    out_data <= {rdata_high, rdata_low};
  end

  // CHECKS
  a_one_access: assert property (@(posedge clk) disable iff (!rst_n)
    !(rd_valid && wr_valid));

  a_idle_while_zeroing: assert property (@(posedge clk) disable iff (!rst_n)
    zeroed || !(rd_valid || wr_valid));

endmodule
