// Peak scan over four magnitudes a cycle, lowest bin on a tie.
module demod_scan #(
  parameter TAG_WIDTH = 21
) (
  input                      clk,
  input                      test_enable,
  input      [TAG_WIDTH-1:0] r2_tag0,
  input      [32:0]          r2_real0,
  input      [32:0]          r2_imag0,
  input      [32:0]          r2_real1,
  input      [32:0]          r2_imag1,
  output     [9:0]           peak_bin,
  output     [31:0]          peak_magnitude
);

  localparam [3:0] KIND_SCAN = 4'd3;

  // A key is the magnitude followed by the inverted bin, so the larger key
  // is the stronger bin, or the lower bin of two equal magnitudes.
  wire       scan = (r2_tag0[TAG_WIDTH-1:TAG_WIDTH-4] == KIND_SCAN);
  wire [7:0] word = r2_tag0[7:0];
  wire       word_parity = ^word[6:0];

  function automatic [9:0] bin_of;
    input [7:0] address;
    input       parity;
    input [1:0] bank;
    begin
      bin_of = {address[6:0], bank[0] ^ parity, address[7], bank[1]};
    end
  endfunction

  wire [41:0] key0 = {r2_real0[31:0], ~bin_of(word, word_parity, 2'd0)};
  wire [41:0] key1 = {r2_imag0[31:0], ~bin_of(word, word_parity, 2'd1)};
  wire [41:0] key2 = {r2_real1[31:0], ~bin_of(word, word_parity, 2'd2)};
  wire [41:0] key3 = {r2_imag1[31:0], ~bin_of(word, word_parity, 2'd3)};

  reg        valid1;
  reg        first1;
  reg [41:0] low_pair;
  reg [41:0] high_pair;
  reg        valid2;
  reg        first2;
  reg [41:0] winner;
  reg [41:0] best;

  // COMPARE TREE
  // Each stage loads only behind its valid, which is all that reads it.
  wire pairs_clk;
  wire winner_clk;
  wire best_clk;

  always @(posedge clk) begin
    valid1 <= scan;
    first1 <= scan & (word == 8'd0);
    valid2 <= valid1;
    first2 <= first1;
  end

  demod_clock_gate u_pairs_clock_gate (
    .clk         (clk),
    .enable      (scan),
    .test_enable (test_enable),
    .gated_clk   (pairs_clk)
  );

  always @(posedge pairs_clk) begin
    low_pair  <= (key1 > key0) ? key1 : key0;
    high_pair <= (key3 > key2) ? key3 : key2;
  end

  demod_clock_gate u_winner_clock_gate (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (test_enable),
    .gated_clk   (winner_clk)
  );

  always @(posedge winner_clk)
    winner <= (high_pair > low_pair) ? high_pair : low_pair;

  demod_clock_gate u_best_clock_gate (
    .clk         (clk),
    .enable      (valid2 & (first2 | (winner > best))),
    .test_enable (test_enable),
    .gated_clk   (best_clk)
  );

  always @(posedge best_clk)
    best <= winner;

  assign peak_bin       = ~best[9:0];
  assign peak_magnitude = best[41:10];

endmodule
