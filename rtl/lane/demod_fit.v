// Least-squares fit of the peak shape over five bins, nine candidate fractions.
module demod_fit #(
  parameter TAG_WIDTH = 21
) (
  input                      clk,
  input                      test_enable,
  input      [TAG_WIDTH-1:0] op0,
  input      [TAG_WIDTH-1:0] op1,
  input                      kernel_load,
  input      [3:0]           kernel_word,
  input      [31:0]          table_data,
  input      [TAG_WIDTH-1:0] r2_tag0,
  input      [32:0]          r2_real0,
  input      [32:0]          r2_imag0,
  input      [TAG_WIDTH-1:0] r2_tag1,
  input      [32:0]          r2_real1,
  input      [32:0]          r2_imag1,
  input      [TAG_WIDTH-1:0] r3_tag0,
  input      [31:0]          r3_first0,
  input      [TAG_WIDTH-1:0] r3_tag1,
  input      [31:0]          r3_first1,
  output     [127:0]         operand0,
  output     [127:0]         operand1,
  output     [3:0]           candidate,
  output     [31:0]          amplitude
);

  localparam [3:0] KIND_GATHER    = 4'd4;
  localparam [3:0] KIND_FIT_SUM   = 4'd5;
  localparam [3:0] KIND_FIT_GAIN  = 4'd6;
  localparam [3:0] KIND_FIT_MATCH = 4'd7;

  // GATHERED BINS
  // Y[i] for i = -2..2 is held at index i + 2.
  wire [31:0] gathered [0:4];

  wire gather0 = (r3_tag0[TAG_WIDTH-1:TAG_WIDTH-4] == KIND_GATHER);
  wire gather1 = (r3_tag1[TAG_WIDTH-1:TAG_WIDTH-4] == KIND_GATHER);

  genvar entry;
  generate
    for (entry = 0; entry < 5; entry = entry + 1) begin : g_gathered
      wire from0 = gather0 & (r3_tag0[2:0] == entry);
      wire from1 = gather1 & (r3_tag1[2:0] == entry);
      wire       gathered_clk;
      reg [31:0] bin;

      demod_clock_gate u_gathered_clock_gate (
        .clk         (clk),
        .enable      (from0 | from1),
        .test_enable (test_enable),
        .gated_clk   (gathered_clk)
      );

      always @(posedge gathered_clk)
        bin <= from1 ? r3_first1 : r3_first0;

      assign gathered[entry] = bin;
    end
  endgenerate

  // KERNEL
  // Butterfly 0 fits the even candidates, which only meet even kernel
  // offsets, so it keeps the low halves; butterfly 1 keeps the high halves.
  wire [15:0] kernel_even [0:10];
  wire [15:0] kernel_odd  [0:9];

  generate
    for (entry = 0; entry < 11; entry = entry + 1) begin : g_kernel
      wire       kernel_clk;
      reg [15:0] low;

      demod_clock_gate u_kernel_clock_gate (
        .clk         (clk),
        .enable      (kernel_load & (kernel_word == entry)),
        .test_enable (test_enable),
        .gated_clk   (kernel_clk)
      );

      always @(posedge kernel_clk)
        low <= table_data[15:0];

      assign kernel_even[entry] = low;

      if (entry < 10) begin : g_odd
        reg [15:0] high;

        always @(posedge kernel_clk)
          high <= table_data[31:16];

        assign kernel_odd[entry] = high;
      end
    end
  endgenerate

  // CANDIDATE CONSTANTS
  function automatic [15:0] gain;
    input [3:0] fraction;
    begin
      case (fraction)
        4'd0, 4'd8: gain = 16'd9780;
        4'd1, 4'd7: gain = 16'd9678;
        4'd2, 4'd6: gain = 16'd9606;
        4'd3, 4'd5: gain = 16'd9563;
        default:    gain = 16'd9549;
      endcase
    end
  endfunction

  // Kernel offsets |c - 4 - 8i| of the two bins in accumulation step p, as
  // register indices (offset / 2) for candidate c = 2q + side.
  function automatic [7:0] offsets;
    input [2:0] group;
    input [1:0] step;
    input       side;
    reg   [4:0] c;
    reg   [4:0] first;
    reg   [4:0] second;
    begin
      c = {1'b0, group, side};
      case (step)
        2'd0: begin
          first  = c + 5'd12;
          second = c + 5'd4;
        end
        2'd1: begin
          first  = (c >= 5'd4) ? c - 5'd4 : 5'd4 - c;
          second = 5'd12 - c;
        end
        default: begin
          first  = 5'd20 - c;
          second = 5'd0;
        end
      endcase
      offsets = {first[4:1], second[4:1]};
    end
  endfunction

  // Per butterfly: the correlation accumulator in carry-save form, the
  // resolved sum, two candidate correlations that alternate, and the scaled
  // amplitude. The accumulator loop is one adder level. The carry-save pair
  // is resolved in the two cycles after the last step, split at bit 17: the
  // first cycle adds the upper bits and keeps only the carry out of the lower
  // ones, the second takes that carry in and saturates.
  // Each element loads on its own gated clock, so the arrays are nets over
  // registers in the generate blocks; an array of registers with one write
  // port a clock is left unmapped by synthesis.
  wire       [34:0] sum_real [0:1];
  wire       [34:0] carry_real [0:1];
  wire       [34:0] sum_imag [0:1];
  wire       [34:0] carry_imag [0:1];
  reg               sum_final [0:1];
  wire       [2:0]  sum_group [0:1];
  wire       [17:0] resolved_real [0:1];   // bits 34:17
  wire       [17:0] resolved_imag [0:1];
  wire              resolved_carry_real [0:1];
  wire              resolved_carry_imag [0:1];
  reg               resolved_final [0:1];
  wire       [2:0]  resolved_group [0:1];
  wire       [31:0] correlation [0:3];
  wire       [31:0] scaled [0:1];

  // Bits 34:17 of a sum that already holds the rounding half, to 16 bits.
  function automatic [15:0] saturate17;
    input [17:0] upper;
    input        carry_in;
    reg   [17:0] value;
    begin
      value = upper + {17'd0, carry_in};
      if (~value[17] & (value[16] | value[15]))
        saturate17 = 16'h7FFF;
      else if (value[17] & ~(value[16] & value[15]))
        saturate17 = 16'h8000;
      else
        saturate17 = value[15:0];
    end
  endfunction

  function automatic carry17;
    input [34:0] sum;
    input [34:0] carry;
    reg   [17:0] lower;
    begin
      lower   = {1'b0, sum[16:0]} + {1'b0, carry[16:0]};
      carry17 = lower[17];
    end
  endfunction

  wire [TAG_WIDTH-1:0] r2_tag  [0:1];
  wire [34:0]          r2_real [0:1];
  wire [34:0]          r2_imag [0:1];
  wire [TAG_WIDTH-1:0] r3_tag  [0:1];
  wire [31:0]          r3_first [0:1];
  wire [TAG_WIDTH-1:0] op      [0:1];
  wire [127:0]         operand [0:1];

  assign r2_tag[0]   = r2_tag0;
  assign r2_tag[1]   = r2_tag1;
  assign r2_real[0]  = {{2{r2_real0[32]}}, r2_real0};
  assign r2_real[1]  = {{2{r2_real1[32]}}, r2_real1};
  assign r2_imag[0]  = {{2{r2_imag0[32]}}, r2_imag0};
  assign r2_imag[1]  = {{2{r2_imag1[32]}}, r2_imag1};
  assign r3_tag[0]   = r3_tag0;
  assign r3_tag[1]   = r3_tag1;
  assign r3_first[0] = r3_first0;
  assign r3_first[1] = r3_first1;
  assign op[0]       = op0;
  assign op[1]       = op1;

  genvar side;
  genvar parity;
  generate
    for (side = 0; side < 2; side = side + 1) begin : g_side
      wire [3:0] r2_kind = r2_tag[side][TAG_WIDTH-1:TAG_WIDTH-4];
      wire [1:0] r2_step = r2_tag[side][4:3];

      // ACCUMULATION
      // The first step takes the rounding half (2**16) as its carry in, so
      // the sum is resolved by a two-input add.
      wire [34:0] fold_real  = (r2_step == 2'd0) ? 35'd0 : sum_real[side];
      wire [34:0] fold_imag  = (r2_step == 2'd0) ? 35'd0 : sum_imag[side];
      wire [34:0] chain_real = (r2_step == 2'd0) ? 35'd65536 : carry_real[side];
      wire [34:0] chain_imag = (r2_step == 2'd0) ? 35'd65536 : carry_imag[side];
      wire [34:0] majority_real = (fold_real & chain_real) | (fold_real & r2_real[side]) | (chain_real & r2_real[side]);
      wire [34:0] majority_imag = (fold_imag & chain_imag) | (fold_imag & r2_imag[side]) | (chain_imag & r2_imag[side]);

      wire        accumulate = (r2_kind == KIND_FIT_SUM);
      wire        sum_clk;
      wire        resolved_clk;
      wire        scaled_clk;
      reg  [34:0] sum_real_held;
      reg  [34:0] carry_real_held;
      reg  [34:0] sum_imag_held;
      reg  [34:0] carry_imag_held;
      reg  [2:0]  sum_group_held;
      reg  [17:0] resolved_real_held;
      reg  [17:0] resolved_imag_held;
      reg         resolved_carry_real_held;
      reg         resolved_carry_imag_held;
      reg  [2:0]  resolved_group_held;
      reg  [31:0] scaled_held;

      always @(posedge clk) begin
        sum_final[side]      <= accumulate & (r2_step == 2'd2);
        resolved_final[side] <= sum_final[side];
      end

      demod_clock_gate u_sum_clock_gate (
        .clk         (clk),
        .enable      (accumulate),
        .test_enable (test_enable),
        .gated_clk   (sum_clk)
      );

      always @(posedge sum_clk) begin
        sum_real_held   <= fold_real ^ chain_real ^ r2_real[side];
        carry_real_held <= {majority_real[33:0], 1'b0};
        sum_imag_held   <= fold_imag ^ chain_imag ^ r2_imag[side];
        carry_imag_held <= {majority_imag[33:0], 1'b0};
        sum_group_held  <= r2_tag[side][2:0];
      end

      assign sum_real[side]   = sum_real_held;
      assign carry_real[side] = carry_real_held;
      assign sum_imag[side]   = sum_imag_held;
      assign carry_imag[side] = carry_imag_held;
      assign sum_group[side]  = sum_group_held;

      demod_clock_gate u_resolved_clock_gate (
        .clk         (clk),
        .enable      (sum_final[side]),
        .test_enable (test_enable),
        .gated_clk   (resolved_clk)
      );

      always @(posedge resolved_clk) begin
        resolved_real_held       <= sum_real_held[34:17] + carry_real_held[34:17];
        resolved_imag_held       <= sum_imag_held[34:17] + carry_imag_held[34:17];
        resolved_carry_real_held <= carry17(sum_real_held, carry_real_held);
        resolved_carry_imag_held <= carry17(sum_imag_held, carry_imag_held);
        resolved_group_held      <= sum_group_held;
      end

      assign resolved_real[side]       = resolved_real_held;
      assign resolved_imag[side]       = resolved_imag_held;
      assign resolved_carry_real[side] = resolved_carry_real_held;
      assign resolved_carry_imag[side] = resolved_carry_imag_held;
      assign resolved_group[side]      = resolved_group_held;

      // CORRELATIONS
      for (parity = 0; parity < 2; parity = parity + 1) begin : g_correlation
        wire       correlation_clk;
        reg [31:0] value;

        demod_clock_gate u_correlation_clock_gate (
          .clk         (clk),
          .enable      (resolved_final[side] & (resolved_group[side][0] == parity)),
          .test_enable (test_enable),
          .gated_clk   (correlation_clk)
        );

        always @(posedge correlation_clk)
          value <= {saturate17(resolved_imag_held, resolved_carry_imag_held),
                    saturate17(resolved_real_held, resolved_carry_real_held)};

        assign correlation[2*side + parity] = value;
      end

      demod_clock_gate u_scaled_clock_gate (
        .clk         (clk),
        .enable      (r3_tag[side][TAG_WIDTH-1:TAG_WIDTH-4] == KIND_FIT_GAIN),
        .test_enable (test_enable),
        .gated_clk   (scaled_clk)
      );

      always @(posedge scaled_clk)
        scaled_held <= r3_first[side];

      assign scaled[side] = scaled_held;

      // OPERANDS
      wire [3:0]  op_kind  = op[side][TAG_WIDTH-1:TAG_WIDTH-4];
      wire [1:0]  op_step  = op[side][4:3];
      wire [2:0]  op_group = op[side][2:0];
      wire [3:0]  op_candidate = {op_group, side[0]};
      wire [7:0]  op_offsets = offsets(op_group, op_step, side[0]);
      wire [15:0] kernel_first  = (side == 0) ? kernel_even[op_offsets[7:4]] : kernel_odd[op_offsets[7:4]];
      wire [15:0] kernel_second = (op_step == 2'd2) ? 16'd0 :
                                  (side == 0) ? kernel_even[op_offsets[3:0]] : kernel_odd[op_offsets[3:0]];
      wire [31:0] bin_first  = (op_step == 2'd0) ? gathered[0] : (op_step == 2'd1) ? gathered[2] : gathered[4];
      wire [31:0] bin_second = (op_step == 2'd0) ? gathered[1] : gathered[3];
      wire [31:0] held       = correlation[2*side + op_group[0]];
      wire [15:0] held_gain  = gain(op_candidate);

      reg [127:0] operand_out;
      always @(*) begin
        case (op_kind)
          KIND_FIT_GAIN:
            operand_out = {32'd0, held_gain, held[31:16], 32'd0, held_gain, held[15:0]};
          KIND_FIT_MATCH:
            operand_out = {32'd0, 32'd0, held[31:16], scaled[side][31:16], held[15:0], scaled[side][15:0]};
          default:
            operand_out = {kernel_second, bin_second[31:16], kernel_first, bin_first[31:16],
                           kernel_second, bin_second[15:0], kernel_first, bin_first[15:0]};
        endcase
      end

      assign operand[side] = operand_out;

      // ASSERTIONS
      // The gain step of a candidate reads its correlation in the cycle the
      // rounding lands. A write of the same group still in the accumulator,
      // the resolved sum or the rounding means the schedule is short.
      always @(posedge clk) begin
        if (op_kind == KIND_FIT_GAIN) begin
          correlation_landed : assert (!(((r2_kind == KIND_FIT_SUM) && (r2_tag[side][2:0] == op_group)) ||
                                         (sum_final[side] && (sum_group[side] == op_group)) ||
                                         (resolved_final[side] && (resolved_group[side] == op_group))))
            else $error("gain of candidate %0d read before its correlation landed", op_candidate);
        end
      end
    end
  endgenerate

  // MATCH
  // Both butterflies report the match of one candidate pair in the same
  // cycle. The pair is decided first, the even candidate being the lower
  // fraction and winning a tie, and the running best a cycle later.
  reg signed [34:0] pair_match;
  reg        [3:0]  pair_candidate;
  reg        [31:0] pair_amplitude;
  reg               pair_valid;
  reg               pair_first;
  reg signed [34:0] best_match;
  reg        [3:0]  best_candidate;
  reg        [31:0] best_amplitude;

  wire match0 = (r2_tag0[TAG_WIDTH-1:TAG_WIDTH-4] == KIND_FIT_MATCH);
  wire match1 = (r2_tag1[TAG_WIDTH-1:TAG_WIDTH-4] == KIND_FIT_MATCH);
  wire signed [34:0] value0 = r2_real[0];
  wire signed [34:0] value1 = r2_real[1];
  wire take_odd = match1 & (value1 > value0);

  wire pair_clk;
  wire best_clk;

  always @(posedge clk) begin
    pair_valid <= match0;
    pair_first <= (r2_tag0[2:0] == 3'd0);
  end

  // The pair is read only behind pair_valid, so it loads only for a match.
  demod_clock_gate u_pair_clock_gate (
    .clk         (clk),
    .enable      (match0),
    .test_enable (test_enable),
    .gated_clk   (pair_clk)
  );

  always @(posedge pair_clk) begin
    pair_match     <= take_odd ? value1 : value0;
    pair_candidate <= take_odd ? {r2_tag1[2:0], 1'b1} : {r2_tag0[2:0], 1'b0};
    pair_amplitude <= take_odd ? scaled[1] : scaled[0];
  end

  demod_clock_gate u_best_clock_gate (
    .clk         (clk),
    .enable      (pair_valid & (pair_first | (pair_match > best_match))),
    .test_enable (test_enable),
    .gated_clk   (best_clk)
  );

  always @(posedge best_clk) begin
    best_match     <= pair_match;
    best_candidate <= pair_candidate;
    best_amplitude <= pair_amplitude;
  end

  assign operand0  = operand[0];
  assign operand1  = operand[1];
  assign candidate = best_candidate;
  assign amplitude = best_amplitude;

endmodule
