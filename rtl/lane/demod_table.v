// Single-port table of twiddles, chirp phases and fit kernel, read data captured beside the macro.
module demod_table (
  input         clk,
  input         enable,
  input         write,
  input  [7:0]  address,
  input  [31:0] write_data,
  output [31:0] read_data
);

  wire [31:0] dout;
  reg  [31:0] capture;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (enable & write),
    .A_REN       (enable & ~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (32'hFFFF_FFFF),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // READ CAPTURE
  always @(posedge clk)
    capture <= dout;

  assign read_data = capture;

endmodule
