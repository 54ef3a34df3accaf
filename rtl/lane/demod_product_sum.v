// Sum of two signed 16x16 products as a carry-save pair, modulo 2**33.
module demod_product_sum (
  input  [15:0] a0,
  input  [15:0] b0,
  input  [15:0] a1,
  input  [15:0] b1,
  output [32:0] sum,
  output [32:0] carry
);

  // Each partial product is stored with its sign bit inverted, which turns it
  // into an unsigned row. The rows then need the constant below, minus 2**(16+2i)
  // for each of the 16 rows, instead of any sign extension.
  localparam [32:0] SIGN_CORRECTION = 33'h1_5556_0000;

  wire [32:0] row [0:52];
  wire [16:0] multiplier0 = {b0, 1'b0};
  wire [16:0] multiplier1 = {b1, 1'b0};
  wire [15:0] negate0;
  wire [15:0] negate1;

  genvar i;
  generate
    // BOOTH PARTIAL PRODUCTS
    for (i = 0; i < 8; i = i + 1) begin : g_booth
      wire [2:0]  triple0 = multiplier0[2*i+2:2*i];
      wire [2:0]  triple1 = multiplier1[2*i+2:2*i];
      wire        one0    = triple0[1] ^ triple0[0];
      wire        one1    = triple1[1] ^ triple1[0];
      wire        two0    = (triple0 == 3'b011) | (triple0 == 3'b100);
      wire        two1    = (triple1 == 3'b011) | (triple1 == 3'b100);
      wire [16:0] scaled0 = one0 ? {a0[15], a0} : (two0 ? {a0, 1'b0} : 17'd0);
      wire [16:0] scaled1 = one1 ? {a1[15], a1} : (two1 ? {a1, 1'b0} : 17'd0);
      wire [16:0] signed0 = triple0[2] ? ~scaled0 : scaled0;
      wire [16:0] signed1 = triple1[2] ? ~scaled1 : scaled1;
      wire [32:0] placed0 = {16'd0, ~signed0[16], signed0[15:0]};
      wire [32:0] placed1 = {16'd0, ~signed1[16], signed1[15:0]};

      assign row[i]     = placed0 << (2*i);
      assign row[8 + i] = placed1 << (2*i);
      assign negate0[2*i]   = triple0[2];
      assign negate0[2*i+1] = 1'b0;
      assign negate1[2*i]   = triple1[2];
      assign negate1[2*i+1] = 1'b0;
    end
  endgenerate

  assign row[16] = {17'd0, negate0};
  assign row[17] = {17'd0, negate1};
  assign row[18] = SIGN_CORRECTION;

  // CARRY-SAVE TREE
  // Rows are consumed three at a time in order and each adder appends its two
  // results, which gives a six-level tree for nineteen rows.
  generate
    for (i = 0; i < 17; i = i + 1) begin : g_compress
      wire [32:0] x = row[3*i];
      wire [32:0] y = row[3*i+1];
      wire [32:0] z = row[3*i+2];
      wire [32:0] majority = (x & y) | (x & z) | (y & z);

      assign row[19 + 2*i] = x ^ y ^ z;
      assign row[20 + 2*i] = {majority[31:0], 1'b0};
    end
  endgenerate

  assign sum   = row[51];
  assign carry = row[52];

endmodule
