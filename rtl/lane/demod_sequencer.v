// Fixed schedule of the lane: phases, bank and table addressing, and butterfly operations.
module demod_sequencer #(
  parameter TAG_WIDTH = 21
) (
  input                      clk,
  input                      rst_n,
  input                      test_enable,
  input                      start,
  input                      abort,
  input                      flush,
  input                      ingest_finished,
  input                      report_done,
  input                      port_enable,
  input                      port_write,
  input      [7:0]           port_address,
  input      [31:0]          port_data,
  input                      ingest_request,
  input      [7:0]           ingest_address,
  input      [2:0]           ingest_kind,
  input      [1:0]           ingest_quadrant,
  input                      ingest_fold,
  input                      ingest_diagonal,
  input                      ingest_butterfly,
  input      [9:0]           peak_bin,
  input      [3:0]           fit_candidate,
  input      [TAG_WIDTH-1:0] r0_tag0,
  input      [TAG_WIDTH-1:0] r0_tag1,
  output                     table_enable,
  output                     table_write,
  output     [7:0]           table_address,
  output     [31:0]          table_write_data,
  output     [2:0]           table_kind,
  output     [1:0]           table_quadrant,
  output                     table_fold,
  output                     table_diagonal,
  output     [3:0]           table_extra,
  output                     table_port_read,
  output     [3:0]           bank_read_enable,
  output     [7:0]           bank_read_address0,
  output     [7:0]           bank_read_address1,
  output     [7:0]           bank_read_address2,
  output     [7:0]           bank_read_address3,
  output     [TAG_WIDTH-1:0] op0,
  output     [TAG_WIDTH-1:0] op1,
  output     [4:0]           op_index0,
  output     [4:0]           op_index1,
  output                     idle,
  output                     report_start,
  output                     peak_found,
  output                     fit_done,
  output     [2:0]           pass,
  output reg                 scan_read        // banks read for the scan this cycle
);

  localparam [3:0] KIND_TRANSFORM = 4'd2;
  localparam [3:0] KIND_SCAN      = 4'd3;
  localparam [3:0] KIND_GATHER    = 4'd4;
  localparam [3:0] KIND_FIT_SUM   = 4'd5;
  localparam [3:0] KIND_FIT_GAIN  = 4'd6;
  localparam [3:0] KIND_FIT_MATCH = 4'd7;
  localparam [3:0] KIND_SUB_SHAPE = 4'd8;
  localparam [3:0] KIND_SUB_APPLY = 4'd9;

  localparam [2:0] TABLE_TRANSFORM  = 3'd5;
  localparam [2:0] TABLE_KERNEL     = 3'd6;
  localparam [2:0] TABLE_SUB_KERNEL = 3'd7;

  localparam [2:0] PHASE_IDLE      = 3'd0;
  localparam [2:0] PHASE_INGEST    = 3'd1;
  localparam [2:0] PHASE_DRAIN     = 3'd2;
  localparam [2:0] PHASE_TRANSFORM = 3'd3;
  localparam [2:0] PHASE_PASS      = 3'd4;
  localparam [2:0] PHASE_REPORT    = 3'd5;

  // Step numbers within a phase. Each is the cycle in which an address is
  // decoded; the read itself happens one cycle later.
  localparam [11:0] DRAIN_LAST        = 12'd10;
  localparam [11:0] TRANSFORM_ISSUES  = 12'd2048;
  localparam [11:0] TRANSFORM_LAST    = 12'd2054;
  localparam [11:0] SCAN_ISSUES       = 12'd256;
  localparam [11:0] KERNEL_WORDS      = 12'd11;
  localparam [11:0] GATHER_FIRST      = 12'd264;
  localparam [11:0] FIT_FIRST         = 12'd270;
  localparam [11:0] FIT_LAST          = 12'd305;
  localparam [11:0] FIT_RESULT        = 12'd311;
  localparam [11:0] SUB_FIRST         = 12'd309;
  localparam [11:0] SUB_LAST          = 12'd340;
  localparam [11:0] PASS_LAST         = 12'd349;

  reg [2:0]  phase;
  reg [11:0] step;
  reg [2:0]  pass_count;
  reg        report_pulse;
  reg        idle_flag;

  // PHASES
  // An abort overrides only the phase. The counters run on, since every
  // phase that uses them starts them again.
  wire drain_done     = (phase == PHASE_DRAIN) & (step == DRAIN_LAST);
  wire transform_done = (phase == PHASE_TRANSFORM) & (step == TRANSFORM_LAST);
  wire pass_done      = (phase == PHASE_PASS) & (step == PASS_LAST);
  wire loop_done      = pass_done & (pass_count == 3'd7);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= PHASE_IDLE;
      idle_flag <= 1'b1;
    end else if (abort) begin
      phase     <= PHASE_IDLE;
      idle_flag <= 1'b1;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase     <= PHASE_INGEST;
            idle_flag <= 1'b0;
          end
        end
        PHASE_INGEST: begin
          if (ingest_finished)
            phase <= PHASE_DRAIN;
        end
        PHASE_DRAIN: begin
          if (drain_done)
            phase <= PHASE_TRANSFORM;
        end
        PHASE_TRANSFORM: begin
          if (transform_done)
            phase <= PHASE_PASS;
        end
        PHASE_PASS: begin
          if (loop_done)
            phase <= PHASE_REPORT;
        end
        PHASE_REPORT: begin
          if (report_done) begin
            phase     <= PHASE_IDLE;
            idle_flag <= 1'b1;
          end
        end
        default: phase <= PHASE_IDLE;
      endcase
    end
  end

  // STEP COUNTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step         <= 12'd0;
      pass_count   <= 3'd0;
      report_pulse <= 1'b0;
    end else begin
      report_pulse <= loop_done & ~abort;
      if ((phase == PHASE_INGEST) | drain_done | transform_done | pass_done)
        step <= 12'd0;
      else
        step <= step + 12'd1;
      if (transform_done)
        pass_count <= 3'd0;
      else if (pass_done)
        pass_count <= pass_count + 3'd1;
    end
  end

  wire in_transform = (phase == PHASE_TRANSFORM) & (step < TRANSFORM_ISSUES);
  wire in_pass      = (phase == PHASE_PASS);
  wire in_scan      = in_pass & (step < SCAN_ISSUES);
  wire in_kernel    = in_pass & (step < KERNEL_WORDS);
  wire in_gather    = in_pass & (step >= GATHER_FIRST) & (step < GATHER_FIRST + 12'd3);

  // TRANSFORM ADDRESSES
  // Butterfly t of stage s takes positions a and a + 2**s, where a is t with
  // a zero inserted at bit s, and twiddle index (t mod 2**s) * 2**(9-s).
  wire [2:0] stage    = step[10:8];
  wire       half     = step[7];
  wire [6:0] position = step[6:0];
  wire [6:0] low_mask = (7'd1 << stage) - 7'd1;
  wire [7:0] upper    = {1'b0, position & ~low_mask} << 1;
  wire [7:0] first    = upper | {1'b0, position & low_mask};
  wire [7:0] second   = first | (8'd1 << stage);
  wire [9:0] twiddle  = {3'd0, position & low_mask} << (4'd9 - {1'b0, stage});
  wire       first_bank  = ^first;
  wire [7:0] first_word  = {half, first[7:1]};
  wire [7:0] second_word = {half, second[7:1]};
  wire [7:0] twiddle_angle = twiddle[7:0];

  // GATHER ADDRESSES
  wire [1:0] gather_step  = step[1:0] - GATHER_FIRST[1:0];
  wire [9:0] gather_even  = peak_bin + {7'd0, gather_step, 1'b0} - 10'd2;
  wire [9:0] gather_odd   = peak_bin + {7'd0, gather_step, 1'b0} - 10'd1;
  wire       even_pair    = peak_bin[0];
  wire [9:0] gather_bin0  = even_pair ? gather_odd : gather_even;
  wire [9:0] gather_bin1  = even_pair ? gather_even : gather_odd;
  wire       gather_valid0 = ~even_pair | (gather_step != 2'd2);
  wire       gather_valid1 = even_pair | (gather_step != 2'd2);
  wire [2:0] gather_index0 = even_pair ? {gather_step, 1'b1} : {gather_step, 1'b0};
  wire [2:0] gather_index1 = even_pair ? {gather_step, 1'b0} : {gather_step, 1'b1};

  // SUBTRACTION ADDRESSES
  wire [9:0] apply_bin = r0_tag0[16:7];
  wire       apply     = (r0_tag0[TAG_WIDTH-1:TAG_WIDTH-4] == KIND_SUB_APPLY);

  // BANK READS
  reg [3:0] read_enable;
  reg [7:0] read_address [0:3];
  reg [TAG_WIDTH-1:0] token0 [1:3];
  reg [TAG_WIDTH-1:0] token1 [1:3];

  integer b;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 4'd0;
      token0[1]   <= {TAG_WIDTH{1'b0}};
      token1[1]   <= {TAG_WIDTH{1'b0}};
    end else if (flush) begin
      read_enable <= 4'd0;
      token0[1]   <= {TAG_WIDTH{1'b0}};
      token1[1]   <= {TAG_WIDTH{1'b0}};
    end else begin
      read_enable <= 4'd0;
      token0[1]   <= {TAG_WIDTH{1'b0}};
      token1[1]   <= {TAG_WIDTH{1'b0}};
      if (in_transform) begin
        read_enable <= 4'b1111;
        token0[1]   <= {KIND_TRANSFORM, first_bank, first_word, second_word};
        token1[1]   <= {KIND_TRANSFORM, first_bank, first_word, second_word};
      end else if (in_scan) begin
        read_enable <= 4'b1111;
        token0[1]   <= {KIND_SCAN, 9'd0, step[7:0]};
        token1[1]   <= {KIND_SCAN, 9'd0, step[7:0]};
      end else if (in_gather) begin
        read_enable <= {gather_valid1 & ^gather_bin1[9:2], gather_valid1 & ~^gather_bin1[9:2],
                        gather_valid0 & ^gather_bin0[9:2], gather_valid0 & ~^gather_bin0[9:2]};
        token0[1]   <= gather_valid0 ? {KIND_GATHER, 13'd0, ^gather_bin0[9:2], gather_index0} : {TAG_WIDTH{1'b0}};
        token1[1]   <= gather_valid1 ? {KIND_GATHER, 13'd0, ^gather_bin1[9:2], gather_index1} : {TAG_WIDTH{1'b0}};
      end else if (apply) begin
        read_enable <= 4'b0001 << {apply_bin[0], ^apply_bin[9:2]};
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      scan_read <= 1'b0;
    else
      scan_read <= in_scan & ~flush & ~in_transform;
  end

  always @(posedge clk) begin
    for (b = 0; b < 4; b = b + 1) begin
      if (in_transform)
        read_address[b] <= (b[0] == first_bank) ? first_word : second_word;
      else if (in_scan)
        read_address[b] <= step[7:0];
      else if (in_gather)
        read_address[b] <= b[1] ? {gather_bin1[1], gather_bin1[9:3]} : {gather_bin0[1], gather_bin0[9:3]};
      else
        read_address[b] <= {apply_bin[1], apply_bin[9:3]};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token0[2] <= {TAG_WIDTH{1'b0}};
      token0[3] <= {TAG_WIDTH{1'b0}};
      token1[2] <= {TAG_WIDTH{1'b0}};
      token1[3] <= {TAG_WIDTH{1'b0}};
    end else if (flush) begin
      token0[2] <= {TAG_WIDTH{1'b0}};
      token0[3] <= {TAG_WIDTH{1'b0}};
      token1[2] <= {TAG_WIDTH{1'b0}};
      token1[3] <= {TAG_WIDTH{1'b0}};
    end else begin
      token0[2] <= token0[1];
      token0[3] <= token0[2];
      token1[2] <= token1[1];
      token1[3] <= token1[2];
    end
  end

  // FIT SLOTS
  // Slot (q, x) of each butterfly: x = 0..2 accumulate candidate q, x = 3
  // scales candidate q-1 and x = 4 matches candidate q-2. Butterfly 0 takes
  // the even candidates 0..8, butterfly 1 the odd ones 1..7.
  reg       fit_run;
  reg [2:0] fit_group;
  reg [2:0] fit_slot;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_run   <= 1'b0;
      fit_group <= 3'd0;
      fit_slot  <= 3'd0;
    end else if (flush) begin
      fit_run <= 1'b0;
    end else if (in_pass & (step == FIT_FIRST)) begin
      fit_run   <= 1'b1;
      fit_group <= 3'd0;
      fit_slot  <= 3'd0;
    end else if (fit_run) begin
      fit_slot <= (fit_slot == 3'd4) ? 3'd0 : fit_slot + 3'd1;
      if (fit_slot == 3'd4)
        fit_group <= fit_group + 3'd1;
      if (step == FIT_LAST)
        fit_run <= 1'b0;
    end
  end

  wire [2:0] fit_candidate_group = (fit_slot < 3'd3) ? fit_group :
                                   (fit_slot == 3'd3) ? fit_group - 3'd1 : fit_group - 3'd2;
  wire       fit_started = (fit_slot < 3'd3) | ((fit_slot == 3'd3) & (fit_group >= 3'd1)) |
                           (fit_group >= 3'd2);
  wire [3:0] fit_kind    = (fit_slot < 3'd3) ? KIND_FIT_SUM :
                           (fit_slot == 3'd3) ? KIND_FIT_GAIN : KIND_FIT_MATCH;
  wire       fit_valid0  = fit_run & fit_started & (fit_candidate_group <= 3'd4);
  wire       fit_valid1  = fit_run & fit_started & (fit_candidate_group <= 3'd3);

  // SUBTRACTION SLOTS
  reg              sub_run;
  reg signed [4:0] sub_index;
  reg [9:0]        sub_bin;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_run <= 1'b0;
    end else if (flush) begin
      sub_run <= 1'b0;
    end else if (in_pass & (step == SUB_FIRST)) begin
      sub_run <= 1'b1;
    end else if (step == SUB_LAST) begin
      sub_run <= 1'b0;
    end
  end

  wire sub_first = in_pass & (step == SUB_FIRST);
  wire sub_clk;

  demod_clock_gate u_subtraction_clock_gate (
    .clk         (clk),
    .enable      (sub_first | sub_run),
    .test_enable (test_enable),
    .gated_clk   (sub_clk)
  );

  always @(posedge sub_clk) begin
    if (sub_first) begin
      sub_index <= -5'sd15;
      sub_bin   <= peak_bin - 10'd15;
    end else begin
      sub_index <= sub_index + 5'sd1;
      sub_bin   <= sub_bin + 10'd1;
    end
  end

  // DIRECT OPERATIONS
  reg [TAG_WIDTH-1:0] direct0;
  reg [TAG_WIDTH-1:0] direct1;
  reg                 shape;
  reg [9:0]           shape_bin;
  reg signed [4:0]    shape_index;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      direct0 <= {TAG_WIDTH{1'b0}};
      direct1 <= {TAG_WIDTH{1'b0}};
      shape   <= 1'b0;
    end else if (flush) begin
      direct0 <= {TAG_WIDTH{1'b0}};
      direct1 <= {TAG_WIDTH{1'b0}};
      shape   <= 1'b0;
    end else begin
      direct0 <= fit_valid0 ? {fit_kind, 12'd0, fit_slot[1:0], fit_candidate_group} : {TAG_WIDTH{1'b0}};
      direct1 <= fit_valid1 ? {fit_kind, 12'd0, fit_slot[1:0], fit_candidate_group} : {TAG_WIDTH{1'b0}};
      shape   <= sub_run;
    end
  end

  always @(posedge clk) begin
    shape_bin   <= sub_bin;
    shape_index <= sub_index;
  end

  wire signed [8:0] shape_offset   = $signed({5'd0, fit_candidate}) - 9'sd4 - $signed({shape_index, 3'd0});
  wire        [8:0] shape_distance = shape_offset[8] ? -shape_offset : shape_offset;

  assign op0 = token0[3] | direct0;
  assign op1 = shape ? {KIND_SUB_SHAPE, shape_bin, shape_distance[6:0]} : (token1[3] | direct1);

  // P constants are picked by the signed bin offset i.
  reg [4:0] gather_offset0;
  reg [4:0] gather_offset1;
  always @(*) begin
    gather_offset0 = {2'b00, token0[3][2:0]} - 5'd2;
    gather_offset1 = {2'b00, token1[3][2:0]} - 5'd2;
  end

  assign op_index0 = gather_offset0;
  assign op_index1 = shape ? shape_index : gather_offset1;

  // TABLE
  wire       shape_read     = (r0_tag1[TAG_WIDTH-1:TAG_WIDTH-4] == KIND_SUB_SHAPE);
  wire [6:0] shape_read_distance = r0_tag1[6:0];

  reg        access_enable;
  reg        access_write;
  reg [7:0]  access_address;
  reg [31:0] access_data;
  reg [9:0]  access_token [1:3];   // kind, quadrant, fold, diagonal
  reg [3:0]  access_extra [1:3];
  reg        port_read [1:3];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_enable   <= 1'b0;
      access_write    <= 1'b0;
      access_token[1] <= 10'd0;
      access_token[2] <= 10'd0;
      access_token[3] <= 10'd0;
      port_read[1]    <= 1'b0;
      port_read[2]    <= 1'b0;
      port_read[3]    <= 1'b0;
    end else begin
      access_enable   <= 1'b0;
      access_write    <= 1'b0;
      access_token[1] <= 10'd0;
      port_read[1]    <= 1'b0;
      if (ingest_request) begin
        access_enable   <= 1'b1;
        access_token[1] <= {ingest_kind, ingest_quadrant, ingest_fold, ingest_diagonal, 3'd0};
      end else if ((phase == PHASE_IDLE) & port_enable) begin
        access_enable <= 1'b1;
        access_write  <= port_write;
        port_read[1]  <= ~port_write;
      end else if (in_transform) begin
        access_enable   <= 1'b1;
        access_token[1] <= {TABLE_TRANSFORM, twiddle[9:8], twiddle_angle > 8'd128, twiddle_angle == 8'd128, 3'd0};
      end else if (in_kernel) begin
        access_enable   <= 1'b1;
        access_token[1] <= {TABLE_KERNEL, 7'd0};
      end else if (shape_read) begin
        access_enable   <= 1'b1;
        access_token[1] <= {TABLE_SUB_KERNEL, 7'd0};
      end
      access_token[2] <= access_token[1];
      access_token[3] <= access_token[2];
      port_read[2]    <= port_read[1];
      port_read[3]    <= port_read[2];
    end
  end

  always @(posedge clk) begin
    access_data <= port_data;
    if (ingest_request) begin
      access_address  <= ingest_address;
      access_extra[1] <= {3'd0, ingest_butterfly};
    end else if (phase == PHASE_IDLE) begin
      access_address  <= port_address;
      access_extra[1] <= 4'd0;
    end else if (in_transform) begin
      access_address  <= twiddle_angle[7] ? -twiddle_angle : twiddle_angle;
      access_extra[1] <= 4'd0;
    end else if (in_kernel) begin
      access_address  <= 8'd192 + step[7:0];
      access_extra[1] <= step[3:0];
    end else begin
      access_address  <= 8'd192 + {2'b00, shape_read_distance[6:1]};
      access_extra[1] <= {3'd0, shape_read_distance[0]};
    end
    access_extra[2] <= access_extra[1];
    access_extra[3] <= access_extra[2];
  end

  assign table_enable      = access_enable;
  assign table_write       = access_write;
  assign table_address     = access_address;
  assign table_write_data  = access_data;
  assign table_kind        = access_token[3][9:7];
  assign table_quadrant    = access_token[3][6:5];
  assign table_fold        = access_token[3][4];
  assign table_diagonal    = access_token[3][3];
  assign table_extra       = access_extra[3];
  assign table_port_read   = port_read[3];

  assign bank_read_enable   = read_enable;
  assign bank_read_address0 = read_address[0];
  assign bank_read_address1 = read_address[1];
  assign bank_read_address2 = read_address[2];
  assign bank_read_address3 = read_address[3];

  assign idle         = idle_flag;
  assign report_start = report_pulse;
  assign peak_found   = in_pass & (step == GATHER_FIRST);
  assign fit_done     = in_pass & (step == FIT_RESULT);
  assign pass         = pass_count;

endmodule
