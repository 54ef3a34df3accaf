// Twiddle from a table word: octant fold, the 45 degree constant and the quadrant turn.
module demod_twiddle (
  input  [31:0] word,
  input  [1:0]  quadrant,
  input         fold,
  input         diagonal,
  output [15:0] cosine,
  output [15:0] sine,
  output [15:0] sine_negated
);

  localparam [15:0] DIAGONAL = 16'd23170;

  wire [15:0] base_cosine = diagonal ? DIAGONAL : (fold ? word[31:16] : word[15:0]);
  wire [15:0] base_sine   = diagonal ? DIAGONAL : (fold ? word[15:0] : word[31:16]);
  wire [15:0] minus_cosine = -base_cosine;
  wire [15:0] minus_sine   = -base_sine;

  reg [15:0] cosine_out;
  reg [15:0] sine_out;
  reg [15:0] sine_negated_out;

  always @(*) begin
    case (quadrant)
      2'd0: begin
        cosine_out       = base_cosine;
        sine_out         = base_sine;
        sine_negated_out = minus_sine;
      end
      2'd1: begin
        cosine_out       = minus_sine;
        sine_out         = base_cosine;
        sine_negated_out = minus_cosine;
      end
      2'd2: begin
        cosine_out       = minus_cosine;
        sine_out         = minus_sine;
        sine_negated_out = base_sine;
      end
      default: begin
        cosine_out       = base_sine;
        sine_out         = minus_cosine;
        sine_negated_out = base_cosine;
      end
    endcase
  end

  assign cosine       = cosine_out;
  assign sine         = sine_out;
  assign sine_negated = sine_negated_out;

endmodule
