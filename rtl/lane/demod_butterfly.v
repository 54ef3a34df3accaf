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
  reg [127:0]         operand0;
  reg [31:0]          addend0;
  reg [31:0]          addend1;
  reg [35:0]          real_first_offset2;
  reg [35:0]          imag_first_offset2;
  reg [35:0]          real_second_offset2;
  reg [35:0]          imag_second_offset2;
  reg [2:0]           shift2;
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

  // ROUNDING OFFSETS
  // The three roundings share one adder: the butterfly adds a*2**15 + 2**15
  // and drops 16 bits, the others add half of the dropped weight. Each offset
  // depends only on the post-processing and the addend, so it is formed in
  // the final add's cycle and registered beside the product; the rounding
  // cycle then starts its adder at registers.
  function automatic [35:0] first_offset;
    input [1:0]         post;
    input signed [15:0] addend;
    reg signed [35:0]   offset;
    begin
      if (post == POST_BUTTERFLY)
        offset = $signed({{4{addend[15]}}, addend, 16'd0}) >>> 1;
      else if (post == POST_ROUND13)
        offset = 36'sd4096;
      else
        offset = 36'sd16384;
      if (post == POST_BUTTERFLY)
        offset = offset + 36'sd32768;
      first_offset = offset;
    end
  endfunction

  function automatic [35:0] second_offset;
    input signed [15:0] addend;
    begin
      second_offset = $signed({{5{addend[15]}}, addend, 15'd0}) + 36'sd32768;
    end
  endfunction

  // The rounding's right shift: 16 bits after the butterfly, 13 after ROUND13, 15 otherwise, one-hot.
  function automatic [2:0] first_shift;
    input [1:0] post;
    begin
      if (post == POST_BUTTERFLY)
        first_shift = 3'b001;
      else if (post == POST_ROUND13)
        first_shift = 3'b010;
      else
        first_shift = 3'b100;
    end
  endfunction

  // FINAL ADD
  always @(posedge clk) begin
    real2               <= real_sum1 + real_carry1;
    imag2               <= imag_sum1 + imag_carry1;
    real_first_offset2  <= first_offset(post1, addend1[15:0]);
    imag_first_offset2  <= first_offset(post1, addend1[31:16]);
    real_second_offset2 <= second_offset(addend1[15:0]);
    imag_second_offset2 <= second_offset(addend1[31:16]);
    shift2              <= first_shift(post1);
  end

  // ROUNDING
  // Each sum is shifted right and saturated to 16 bits. The shifted value
  // fits when the sum's bits from 15 plus the shift up to the sign are all
  // equal, which needs no compare across the whole sum.
  wire [35:0] real_first_total  = real_first_offset2 + {{3{real2[32]}}, real2};
  wire [35:0] imag_first_total  = imag_first_offset2 + {{3{imag2[32]}}, imag2};
  wire [35:0] real_second_total = real_second_offset2 - {{3{real2[32]}}, real2};
  wire [35:0] imag_second_total = imag_second_offset2 - {{3{imag2[32]}}, imag2};

  wire [15:0] real_first_16;
  wire [15:0] real_first_13;
  wire [15:0] real_first_15;
  wire [15:0] imag_first_16;
  wire [15:0] imag_first_13;
  wire [15:0] imag_first_15;
  wire [15:0] real_second_16;
  wire [15:0] imag_second_16;

  demod_round_shift #(.SHIFT(16)) u_real_first_16  (.total(real_first_total),  .rounded(real_first_16));
  demod_round_shift #(.SHIFT(13)) u_real_first_13  (.total(real_first_total),  .rounded(real_first_13));
  demod_round_shift #(.SHIFT(15)) u_real_first_15  (.total(real_first_total),  .rounded(real_first_15));
  demod_round_shift #(.SHIFT(16)) u_imag_first_16  (.total(imag_first_total),  .rounded(imag_first_16));
  demod_round_shift #(.SHIFT(13)) u_imag_first_13  (.total(imag_first_total),  .rounded(imag_first_13));
  demod_round_shift #(.SHIFT(15)) u_imag_first_15  (.total(imag_first_total),  .rounded(imag_first_15));
  demod_round_shift #(.SHIFT(16)) u_real_second_16 (.total(real_second_total), .rounded(real_second_16));
  demod_round_shift #(.SHIFT(16)) u_imag_second_16 (.total(imag_second_total), .rounded(imag_second_16));

  always @(posedge clk) begin
    first3[15:0]   <= ({16{shift2[0]}} & real_first_16) | ({16{shift2[1]}} & real_first_13)
                    | ({16{shift2[2]}} & real_first_15);
    first3[31:16]  <= ({16{shift2[0]}} & imag_first_16) | ({16{shift2[1]}} & imag_first_13)
                    | ({16{shift2[2]}} & imag_first_15);
    second3[15:0]  <= real_second_16;
    second3[31:16] <= imag_second_16;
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

// Arithmetic right shift of a 36-bit sum by SHIFT bits, saturated to 16 bits.
module demod_round_shift #(
  parameter SHIFT = 16
) (
  input  [35:0] total,
  output [15:0] rounded
);

  // Bits 15+SHIFT to 34 must all equal the sign for the shifted sum to fit.
  wire [19-SHIFT:0] high = total[34:15+SHIFT];
  wire              sign = total[35];

  assign rounded = (!sign && (|high))  ? 16'h7FFF :
                   ( sign && !(&high)) ? 16'h8000 :
                                         total[15+SHIFT:SHIFT];

endmodule
