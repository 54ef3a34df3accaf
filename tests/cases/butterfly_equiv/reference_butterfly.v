// Generated: the butterfly of commit 04512d0, before the rounding offsets were registered a cycle early,
// written by 'git show 04512d0:rtl/lane/demod_butterfly.v'. It is the reference of make check-butterfly-equiv.
// Four-multiplier complex unit: operands, carry-save products, final add, rounding.
module demod_butterfly #(
  parameter TAG_WIDTH = 21
) (
  input                      clk,
  input                      rst_n,
  input                      clear,
  input  [TAG_WIDTH-1:0]     tag_next,
  input  [1:0]               post_next,
  input  [127:0]             operand_next,
  input  [31:0]              addend_next,
  output [TAG_WIDTH-1:0]     r0_tag,
  output [127:0]             r0_operand,
  output [TAG_WIDTH-1:0]     r2_tag,
  output [32:0]              r2_real,
  output [32:0]              r2_imag,
  output [TAG_WIDTH-1:0]     r3_tag,
  output [31:0]              r3_first,
  output [31:0]              r3_second
);

  localparam [1:0] POST_ROUND13   = 2'd1;
  localparam [1:0] POST_BUTTERFLY = 2'd2;

  reg [TAG_WIDTH-1:0] tag0;
  reg [TAG_WIDTH-1:0] tag1;
  reg [TAG_WIDTH-1:0] tag2;
  reg [TAG_WIDTH-1:0] tag3;
  reg [1:0]           post0;
  reg [1:0]           post1;
  reg [1:0]           post2;
  reg [127:0]         operand0;
  reg [31:0]          addend0;
  reg [31:0]          addend1;
  reg [31:0]          addend2;
  reg [32:0]          real_sum1;
  reg [32:0]          real_carry1;
  reg [32:0]          imag_sum1;
  reg [32:0]          imag_carry1;
  reg [32:0]          real2;
  reg [32:0]          imag2;
  reg [31:0]          first3;
  reg [31:0]          second3;

  wire [32:0] real_sum;
  wire [32:0] real_carry;
  wire [32:0] imag_sum;
  wire [32:0] imag_carry;

  // TAGS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag0 <= {TAG_WIDTH{1'b0}};
      tag1 <= {TAG_WIDTH{1'b0}};
      tag2 <= {TAG_WIDTH{1'b0}};
      tag3 <= {TAG_WIDTH{1'b0}};
    end else if (clear) begin
      tag0 <= {TAG_WIDTH{1'b0}};
      tag1 <= {TAG_WIDTH{1'b0}};
      tag2 <= {TAG_WIDTH{1'b0}};
      tag3 <= {TAG_WIDTH{1'b0}};
    end else begin
      tag0 <= tag_next;
      tag1 <= tag0;
      tag2 <= tag1;
      tag3 <= tag2;
    end
  end

  // OPERANDS
  always @(posedge clk) begin
    operand0 <= operand_next;
    addend0  <= addend_next;
    post0    <= post_next;
  end

  // PARTIAL PRODUCTS
  demod_product_sum u_real (
    .a0    (operand0[15:0]),
    .b0    (operand0[31:16]),
    .a1    (operand0[47:32]),
    .b1    (operand0[63:48]),
    .sum   (real_sum),
    .carry (real_carry)
  );

  demod_product_sum u_imag (
    .a0    (operand0[79:64]),
    .b0    (operand0[95:80]),
    .a1    (operand0[111:96]),
    .b1    (operand0[127:112]),
    .sum   (imag_sum),
    .carry (imag_carry)
  );

  always @(posedge clk) begin
    real_sum1   <= real_sum;
    real_carry1 <= real_carry;
    imag_sum1   <= imag_sum;
    imag_carry1 <= imag_carry;
    addend1     <= addend0;
    post1       <= post0;
  end

  // FINAL ADD
  always @(posedge clk) begin
    real2   <= real_sum1 + real_carry1;
    imag2   <= imag_sum1 + imag_carry1;
    addend2 <= addend1;
    post2   <= post1;
  end

  // ROUNDING
  function automatic [15:0] saturate;
    input signed [35:0] value;
    begin
      if (value > 36'sd32767)
        saturate = 16'h7FFF;
      else if (value < -36'sd32768)
        saturate = 16'h8000;
      else
        saturate = value[15:0];
    end
  endfunction

  // The three roundings share one adder: the butterfly adds a*2**15 + 2**15
  // and drops 16 bits, the others add half of the dropped weight.
  function automatic [15:0] round_first;
    input [1:0]         post;
    input signed [32:0] product;
    input signed [15:0] addend;
    reg signed [35:0]   offset;
    reg signed [35:0]   total;
    begin
      if (post == POST_BUTTERFLY)
        offset = $signed({{4{addend[15]}}, addend, 16'd0}) >>> 1;
      else if (post == POST_ROUND13)
        offset = 36'sd4096;
      else
        offset = 36'sd16384;
      if (post == POST_BUTTERFLY)
        offset = offset + 36'sd32768;
      total = offset + $signed({{3{product[32]}}, product});
      if (post == POST_BUTTERFLY)
        round_first = saturate(total >>> 16);
      else if (post == POST_ROUND13)
        round_first = saturate(total >>> 13);
      else
        round_first = saturate(total >>> 15);
    end
  endfunction

  function automatic [15:0] round_second;
    input signed [32:0] product;
    input signed [15:0] addend;
    begin
      round_second = saturate(($signed({{5{addend[15]}}, addend, 15'd0}) - $signed({{3{product[32]}}, product}) + 36'sd32768) >>> 16);
    end
  endfunction

  always @(posedge clk) begin
    first3[15:0]   <= round_first(post2, real2, addend2[15:0]);
    first3[31:16]  <= round_first(post2, imag2, addend2[31:16]);
    second3[15:0]  <= round_second(real2, addend2[15:0]);
    second3[31:16] <= round_second(imag2, addend2[31:16]);
  end

  assign r0_tag     = tag0;
  assign r0_operand = operand0;
  assign r2_tag     = tag2;
  assign r2_real    = real2;
  assign r2_imag    = imag2;
  assign r3_tag     = tag3;
  assign r3_first   = first3;
  assign r3_second  = second3;

endmodule
