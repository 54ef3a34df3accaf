// Sample intake: input scaling, dechirp phase, table requests and the first product of each sample.
module demod_ingest (
  input             clk,
  input             rst_n,
  input             test_enable,
  input             clear,
  input             start,
  input      [15:0] offset,
  input      [15:0] phase,
  input             sample_valid,
  input      [47:0] sample_data,
  output            sample_ready,
  input      [31:0] table_data,
  input             chirp_current_load,
  input             chirp_next_load,
  output            request_valid,
  output     [7:0]  request_address,
  output     [2:0]  request_kind,
  output     [1:0]  request_quadrant,
  output            request_fold,
  output            request_diagonal,
  output            request_butterfly,
  output            finished,
  output            issue_valid,
  output            issue_butterfly,
  output     [7:0]  issue_position,
  output     [31:0] issue_sample
);

  localparam [2:0] TABLE_CHIRP_CURRENT = 3'd1;
  localparam [2:0] TABLE_CHIRP_NEXT    = 3'd2;
  localparam [2:0] TABLE_DECHIRP       = 3'd3;
  localparam [2:0] TABLE_STEP          = 3'd4;

  reg        active;
  reg        prologue;
  reg [3:0]  frame;           // offset in the nine-cycle frame
  reg [8:0]  count;           // samples taken
  reg [15:0] carrier;         // offset f
  reg [15:0] accumulator;     // p + count*f
  reg [31:0] chirp_current;
  reg [31:0] chirp_next;
  reg        ready;
  reg        finished_pulse;
  reg [47:0] raw;
  reg [31:0] scaled;
  reg        raw_valid;
  reg        scaled_valid;
  reg [1:0]  raw_slot;
  reg [1:0]  scaled_slot;
  reg [7:0]  raw_index;
  reg [7:0]  scaled_index;

  wire transfer = sample_valid & ready;

  // FRAME AND SAMPLE COUNT
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active         <= 1'b0;
      prologue       <= 1'b0;
      frame          <= 4'd0;
      count          <= 9'd0;
      ready          <= 1'b0;
      finished_pulse <= 1'b0;
    end else if (clear) begin
      active         <= 1'b0;
      prologue       <= 1'b0;
      ready          <= 1'b0;
      finished_pulse <= 1'b0;
    end else begin
      finished_pulse <= transfer & (count == 9'd255);

      if (start) begin
        active   <= 1'b1;
        prologue <= 1'b1;
        frame    <= 4'd5;
        count    <= 9'd0;
      end else if (active) begin
        frame <= (frame == 4'd8) ? 4'd0 : frame + 4'd1;
        if (frame == 4'd6)
          prologue <= 1'b0;
        if (transfer)
          count <= count + 9'd1;
        if (transfer & (count == 9'd255))
          active <= 1'b0;
      end

      // Ready is offered only in the slot of the expected sample, so sample
      // n mod 4 always takes the same place in the frame.
      ready <= active & ~prologue & ~start & ~count[8]
               & ((frame == 4'd8) | (frame == 4'd1) | (frame == 4'd3) | (frame == 4'd5))
               & (count[1:0] == ((frame == 4'd8) ? 2'd0 : frame[2:1] + 2'd1));
    end
  end

  // CONTEXT AND CHIRP WORDS
  always @(posedge clk) begin
    if (start) begin
      carrier     <= offset;
      accumulator <= phase;
    end else if (transfer) begin
      accumulator <= accumulator + carrier;
    end

    if (chirp_current_load)
      chirp_current <= table_data;
    else if (transfer & (count[1:0] == 2'd3))
      chirp_current <= chirp_next;
  end

  wire chirp_next_clk;

  demod_clock_gate u_chirp_next_clock_gate (
    .clk         (clk),
    .enable      (chirp_next_load),
    .test_enable (test_enable),
    .gated_clk   (chirp_next_clk)
  );

  always @(posedge chirp_next_clk)
    chirp_next <= table_data;

  // TABLE REQUESTS
  reg  [7:0] chirp_byte;
  always @(*) begin
    case (count[1:0])
      2'd0:    chirp_byte = chirp_current[7:0];
      2'd1:    chirp_byte = chirp_current[15:8];
      2'd2:    chirp_byte = chirp_current[23:16];
      default: chirp_byte = chirp_current[31:24];
    endcase
  end

  wire [9:0] dechirp_index = accumulator[15:6] + {chirp_byte, 2'b00};
  wire [7:0] dechirp_angle = dechirp_index[7:0];
  wire [7:0] step_angle    = count[7:0];

  wire dechirp_slot = active & ~prologue
                      & ((frame == 4'd8) | (frame == 4'd1) | (frame == 4'd3) | (frame == 4'd5));
  wire step_slot    = active & ~prologue & ~frame[0] & (frame != 4'd8);
  wire chirp_slot   = active & (frame == 4'd7);

  reg        request_valid_out;
  reg [7:0]  request_address_out;
  reg [2:0]  request_kind_out;
  reg [1:0]  request_quadrant_out;
  reg        request_fold_out;
  reg        request_diagonal_out;

  always @(*) begin
    request_valid_out    = 1'b0;
    request_address_out  = 8'd0;
    request_kind_out     = 3'd0;
    request_quadrant_out = 2'd0;
    request_fold_out     = 1'b0;
    request_diagonal_out = 1'b0;
    if (start) begin
      request_valid_out   = 1'b1;
      request_address_out = 8'd128;
      request_kind_out    = TABLE_CHIRP_CURRENT;
    end else if (prologue & (frame == 4'd5)) begin
      request_valid_out   = 1'b1;
      request_address_out = 8'd129;
      request_kind_out    = TABLE_CHIRP_NEXT;
    end else if (dechirp_slot) begin
      request_valid_out    = 1'b1;
      request_address_out  = dechirp_angle[7] ? -dechirp_angle : dechirp_angle;
      request_kind_out     = TABLE_DECHIRP;
      request_quadrant_out = dechirp_index[9:8];
      request_fold_out     = dechirp_angle > 8'd128;
      request_diagonal_out = dechirp_angle == 8'd128;
    end else if (step_slot) begin
      request_valid_out    = 1'b1;
      request_address_out  = step_angle[7] ? -step_angle : step_angle;
      request_kind_out     = TABLE_STEP;
      request_fold_out     = step_angle > 8'd128;
      request_diagonal_out = step_angle == 8'd128;
    end else if (chirp_slot) begin
      request_valid_out   = 1'b1;
      request_address_out = 8'd129 + {2'b00, count[7:2]};
      request_kind_out    = TABLE_CHIRP_NEXT;
    end
  end

  assign request_valid     = request_valid_out;
  assign request_address   = request_address_out;
  assign request_kind      = request_kind_out;
  assign request_quadrant  = request_quadrant_out;
  assign request_fold      = request_fold_out;
  assign request_diagonal  = request_diagonal_out;
  assign request_butterfly = frame[2];

  // SAMPLE PATH
  // The largest positive input rounds to 16384, which is clamped.
  function automatic [15:0] scale;
    input [23:0] value;
    reg   [24:0] rounded;
    begin
      rounded = {value[23], value} + 25'd256;
      if (rounded[24:9] == 16'h4000)
        scale = 16'h3FFF;
      else
        scale = rounded[24:9];
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_valid    <= 1'b0;
      scaled_valid <= 1'b0;
    end else if (clear) begin
      raw_valid    <= 1'b0;
      scaled_valid <= 1'b0;
    end else begin
      raw_valid    <= transfer;
      scaled_valid <= raw_valid;
    end
  end

  // The raw sample loads whenever ready is offered, so that its gate sees a
  // register rather than the valid input. A load without a transfer leaves
  // raw_valid low, and nothing reads the value.
  wire raw_clk;
  wire scaled_clk;

  demod_clock_gate u_raw_clock_gate (
    .clk         (clk),
    .enable      (ready),
    .test_enable (test_enable),
    .gated_clk   (raw_clk)
  );

  always @(posedge raw_clk) begin
    raw       <= sample_data;
    raw_slot  <= count[1:0];
    raw_index <= count[7:0];
  end

  demod_clock_gate u_scaled_clock_gate (
    .clk         (clk),
    .enable      (raw_valid),
    .test_enable (test_enable),
    .gated_clk   (scaled_clk)
  );

  always @(posedge scaled_clk) begin
    scaled       <= {scale(raw[47:24]), scale(raw[23:0])};
    scaled_slot  <= raw_slot;
    scaled_index <= raw_index;
  end

  assign sample_ready    = ready;
  assign finished        = finished_pulse;
  assign issue_valid     = scaled_valid;
  assign issue_butterfly = scaled_slot[1];
  assign issue_position  = {scaled_index[0], scaled_index[1], scaled_index[2], scaled_index[3],
                            scaled_index[4], scaled_index[5], scaled_index[6], scaled_index[7]};
  assign issue_sample    = scaled;

endmodule
