// Two-port transform bank with its read data captured beside the macro.
module demod_bank (
  input         clk,
  input         read_enable,
  input  [7:0]  read_address,
  output [31:0] read_data,
  input         write_enable,
  input  [7:0]  write_address,
  input  [31:0] write_data
);

  wire [31:0] dout;
  wire [31:0] unused_dout;
  reg  [31:0] capture;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (read_address),
    .A_DIN       (32'd0),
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
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_dout),
    .B_BM        (32'hFFFF_FFFF),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // READ CAPTURE
  always @(posedge clk)
    capture <= dout;

  assign read_data = capture;

  // ASSERTIONS
  always @(posedge clk) begin
    one_port_per_address : assert (!(read_enable && write_enable && (read_address == write_address)))
      else $error("bank read and write of word %0d in one cycle", read_address);
  end

endmodule
