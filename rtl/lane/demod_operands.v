// Operand selection ahead of one butterfly, with the step twiddle carried for the pre-twiddle products.
module demod_operands #(
  parameter INDEX     = 0,
  parameter TAG_WIDTH = 21
) (
  input                      clk,
  input      [TAG_WIDTH-1:0] sequence_op,
  input      [4:0]           sequence_index,
  input                      ingest_issue,
  input      [7:0]           ingest_position,
  input      [31:0]          ingest_sample,
  input      [127:0]         own_r0_operand,
  input      [TAG_WIDTH-1:0] own_r3_tag,
  input      [31:0]          own_r3_first,
  input      [TAG_WIDTH-1:0] partner_r3_tag,
  input      [31:0]          partner_r3_first,
  input      [31:0]          bank_even,
  input      [31:0]          bank_odd,
  input      [15:0]          twiddle_cosine,
  input      [15:0]          twiddle_sine,
  input      [15:0]          twiddle_sine_negated,
  input                      twiddle_to_loop,
  input      [15:0]          kernel_value,
  input      [127:0]         fit_operand,
  input      [31:0]          peak_amplitude,
  output     [TAG_WIDTH-1:0] tag_next,
  output     [1:0]           post_next,
  output     [127:0]         operand_next,
  output     [31:0]          addend_next
);

  localparam [3:0] KIND_NONE      = 4'd0;
  localparam [3:0] KIND_INGEST    = 4'd1;
  localparam [3:0] KIND_TRANSFORM = 4'd2;
  localparam [3:0] KIND_SCAN      = 4'd3;
  localparam [3:0] KIND_GATHER    = 4'd4;
  localparam [3:0] KIND_FIT_SUM   = 4'd5;
  localparam [3:0] KIND_FIT_GAIN  = 4'd6;
  localparam [3:0] KIND_FIT_MATCH = 4'd7;
  localparam [3:0] KIND_SUB_SHAPE = 4'd8;
  localparam [3:0] KIND_SUB_APPLY = 4'd9;

  localparam [1:0] POST_ROUND15   = 2'd0;
  localparam [1:0] POST_ROUND13   = 2'd1;
  localparam [1:0] POST_BUTTERFLY = 2'd2;

  wire [3:0] sequence_kind = sequence_op[TAG_WIDTH-1:TAG_WIDTH-4];
  wire [3:0] own_r3_kind   = own_r3_tag[TAG_WIDTH-1:TAG_WIDTH-4];
  wire [1:0] own_r3_pass   = own_r3_tag[9:8];

  wire loop_issue  = (own_r3_kind == KIND_INGEST) & (own_r3_pass != 2'd3);
  wire apply_issue = (INDEX == 0) &
                     (partner_r3_tag[TAG_WIDTH-1:TAG_WIDTH-4] == KIND_SUB_SHAPE);

  // STEP TWIDDLE LOOP
  // The step twiddle of a sample is read once and travels beside its
  // products, four cycles a turn, for the three chained rotations.
  reg [31:0] step1;
  reg [31:0] step2;
  reg [31:0] step3;

  always @(posedge clk) begin
    if (twiddle_to_loop)
      step1 <= {twiddle_sine, twiddle_cosine};
    else
      step1 <= {own_r0_operand[63:48], own_r0_operand[31:16]};
    step2 <= step1;
    step3 <= step2;
  end

  wire [15:0] loop_sine_negated = -step3[31:16];

  // P CONSTANTS
  reg [15:0] p_cosine;
  reg [15:0] p_sine;
  wire [4:0] magnitude_index = sequence_index[4] ? -sequence_index : sequence_index;

  always @(*) begin
    case (magnitude_index[3:0])
      4'd0:    begin p_cosine =  16'sd32767; p_sine =      16'sd0; end
      4'd1:    begin p_cosine =  16'sd23241; p_sine =  16'sd23099; end
      4'd2:    begin p_cosine =    16'sd201; p_sine =  16'sd32766; end
      4'd3:    begin p_cosine = -16'sd22956; p_sine =  16'sd23382; end
      4'd4:    begin p_cosine = -16'sd32765; p_sine =    16'sd402; end
      4'd5:    begin p_cosine = -16'sd23522; p_sine = -16'sd22812; end
      4'd6:    begin p_cosine =   -16'sd603; p_sine = -16'sd32761; end
      4'd7:    begin p_cosine =  16'sd22667; p_sine = -16'sd23662; end
      4'd8:    begin p_cosine =  16'sd32757; p_sine =   -16'sd804; end
      4'd9:    begin p_cosine =  16'sd23801; p_sine =  16'sd22521; end
      4'd10:   begin p_cosine =   16'sd1005; p_sine =  16'sd32752; end
      4'd11:   begin p_cosine = -16'sd22375; p_sine =  16'sd23938; end
      4'd12:   begin p_cosine = -16'sd32745; p_sine =   16'sd1206; end
      4'd13:   begin p_cosine = -16'sd24075; p_sine = -16'sd22227; end
      4'd14:   begin p_cosine =  -16'sd1407; p_sine = -16'sd32737; end
      default: begin p_cosine =  16'sd22079; p_sine = -16'sd24211; end
    endcase
  end

  wire [15:0] p_sine_signed  = sequence_index[4] ? -p_sine : p_sine;
  wire [15:0] p_sine_negated = -p_sine_signed;

  // ROTATION OPERANDS
  reg  [31:0] rotate_value;
  reg  [15:0] rotate_cosine;
  reg  [15:0] rotate_sine;
  reg  [15:0] rotate_sine_negated;
  reg         rotate_conjugate;

  wire [31:0] gather_value = sequence_op[3] ? bank_odd : bank_even;
  wire        first_bank   = sequence_op[16];

  always @(*) begin
    rotate_value        = ingest_sample;
    rotate_cosine       = twiddle_cosine;
    rotate_sine         = twiddle_sine;
    rotate_sine_negated = twiddle_sine_negated;
    rotate_conjugate    = 1'b0;
    if (loop_issue) begin
      rotate_value        = own_r3_first;
      rotate_cosine       = step3[15:0];
      rotate_sine         = step3[31:16];
      rotate_sine_negated = loop_sine_negated;
    end else if (sequence_kind == KIND_TRANSFORM) begin
      rotate_value = first_bank ? bank_even : bank_odd;
    end else if (sequence_kind == KIND_GATHER) begin
      rotate_value        = gather_value;
      rotate_cosine       = p_cosine;
      rotate_sine         = p_sine_signed;
      rotate_sine_negated = p_sine_negated;
      rotate_conjugate    = 1'b1;
    end else if (sequence_kind == KIND_SUB_SHAPE) begin
      rotate_value        = peak_amplitude;
      rotate_cosine       = p_cosine;
      rotate_sine         = p_sine_signed;
      rotate_sine_negated = p_sine_negated;
    end
  end

  wire [15:0] rotate_real = rotate_value[15:0];
  wire [15:0] rotate_imag = rotate_value[31:16];
  wire [127:0] rotate_operand = {
    rotate_conjugate ? rotate_sine : rotate_sine_negated, rotate_real,
    rotate_cosine, rotate_imag,
    rotate_conjugate ? rotate_sine_negated : rotate_sine, rotate_imag,
    rotate_cosine, rotate_real
  };

  wire [127:0] scan_operand = {
    bank_odd[31:16], bank_odd[31:16], bank_odd[15:0], bank_odd[15:0],
    bank_even[31:16], bank_even[31:16], bank_even[15:0], bank_even[15:0]
  };

  wire [127:0] apply_operand = {
    32'd0, kernel_value, partner_r3_first[31:16],
    32'd0, kernel_value, partner_r3_first[15:0]
  };

  // SELECTION
  reg [TAG_WIDTH-1:0] tag_out;
  reg [1:0]           post_out;
  reg [127:0]         operand_out;
  reg [31:0]          addend_out;

  always @(*) begin
    tag_out     = {TAG_WIDTH{1'b0}};
    post_out    = POST_ROUND15;
    operand_out = rotate_operand;
    addend_out  = first_bank ? bank_odd : bank_even;
    if (ingest_issue) begin
      tag_out = {KIND_INGEST, {(TAG_WIDTH - 14){1'b0}}, 2'd0, ingest_position};
    end else if (loop_issue) begin
      tag_out = {KIND_INGEST, {(TAG_WIDTH - 14){1'b0}}, own_r3_pass + 2'd1, own_r3_tag[7:0]};
    end else if (apply_issue) begin
      tag_out     = {KIND_SUB_APPLY, partner_r3_tag[16:7], 7'd0};
      operand_out = apply_operand;
    end else if (sequence_kind != KIND_NONE) begin
      tag_out = sequence_op;
      case (sequence_kind)
        KIND_TRANSFORM: post_out    = POST_BUTTERFLY;
        KIND_SCAN:      operand_out = scan_operand;
        KIND_FIT_SUM:   operand_out = fit_operand;
        KIND_FIT_GAIN: begin
          operand_out = fit_operand;
          post_out    = POST_ROUND13;
        end
        KIND_FIT_MATCH: operand_out = fit_operand;
        default:        operand_out = rotate_operand;
      endcase
    end
  end

  assign tag_next     = tag_out;
  assign post_next    = post_out;
  assign operand_next = operand_out;
  assign addend_next  = addend_out;

endmodule
