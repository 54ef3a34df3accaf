// Burst dispatcher that checks each burst and streams it to an idle lane.
module demod_dispatcher (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        enable,

  // SAMPLE PORT
  input  wire        port_valid,
  input  wire [7:0]  port_tag,
  output wire        first_allowed,

  // HEAD OF SAMPLE BUFFER
  input  wire [5:0]  timestamp,
  input  wire        head_valid,
  output wire        head_ready,
  input  wire [47:0] head_data,
  input  wire [7:0]  head_tag,
  input  wire        head_last,
  input  wire [5:0]  head_stamp,

  // CONTEXT TABLE
  output wire [4:0]  context_index,
  input  wire        context_hold,
  input  wire [31:0] context_value,
  input  wire        context_in_flight,
  input  wire        port_in_flight,
  output wire        flight_set,
  output wire        flight_clear,
  output reg  [4:0]  burst_channel,

  // LANES
  input  wire [3:0]  lane_free,
  output reg  [3:0]  smp_start,
  output reg  [15:0] smp_offset,
  output reg  [15:0] smp_phase,
  output wire [3:0]  smp_valid,
  input  wire [3:0]  smp_ready,
  output reg  [47:0] smp_data,
  output reg  [3:0]  smp_abort,

  // REPORT ALIGNER
  output wire        burst_done,
  output reg  [1:0]  sample_lane,
  output wire [5:0]  burst_elapsed,

  // STATUS
  output wire        bad_burst,
  output wire        burst_active
);

localparam HEAD   = 2'd0;
localparam STREAM = 2'd1;
localparam DROP   = 2'd2;

reg  [1:0] state;
reg  [1:0] burst_lane;
reg  [7:0] sample_count;
reg        sample_valid;
reg        sample_final;
reg  [5:0] sample_stamp;

wire       tag_bad;
wire       port_tag_bad;
wire       head_start;
wire       head_drop;
wire       stream_take;
wire       early_last;
wire       missing_last;
wire       stream_bad;
wire       stream_load;
wire       drop_take;
wire       sample_transfer;
wire [1:0] free_lane;
wire [3:0] burst_lane_mask;

// LANE CHOICE
assign free_lane = lane_free[0] ? 2'd0 :
                   lane_free[1] ? 2'd1 :
                   lane_free[2] ? 2'd2 :
                   2'd3;

assign burst_lane_mask = 4'b0001 << burst_lane;

// FIRST SAMPLE CHECKS
// The first sample is judged at the port while the buffer is empty, so a burst
// that may not start is never accepted. A bad tag is only judged while
// enabled, so such a burst waits like any other.
assign port_tag_bad = port_tag[7:5] != 3'd0;
assign first_allowed = (state == HEAD) && port_valid && enable && (port_tag_bad || (!port_in_flight && (lane_free != 4'd0)));

// HEAD CHECKS
// Only the dispatcher takes lanes or sets in-flight flags, so what was judged
// at the port still holds when the sample reaches the head.
assign tag_bad = head_tag[7:5] != 3'd0;
assign context_index = head_tag[4:0];
assign head_start = (state == HEAD) && head_valid && !tag_bad && !context_hold;
assign head_drop = (state == HEAD) && head_valid && tag_bad;

// LENGTH CHECKS
// A bad sample is only acted on once the sample register has drained, so the
// abort never meets a pending transfer to the lane.
assign stream_take = (state == STREAM) && head_valid && !sample_valid;
assign early_last = head_last && (sample_count != 8'd255);
assign missing_last = !head_last && (sample_count == 8'd255);
assign stream_bad = stream_take && (early_last || missing_last);
assign stream_load = stream_take && !early_last && !missing_last;
assign drop_take = (state == DROP) && head_valid;

assign head_ready = head_drop || stream_take || drop_take;
assign bad_burst = head_drop || stream_bad;
assign flight_set = head_start;
assign flight_clear = stream_bad;

// BURST STATE
always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    state <= HEAD;
    burst_lane <= 2'd0;
    burst_channel <= 5'd0;
    sample_count <= 8'd0;
    smp_start <= 4'd0;
    smp_abort <= 4'd0;
    smp_offset <= 16'd0;
    smp_phase <= 16'd0;
  end else begin
    smp_start <= 4'd0;
    smp_abort <= 4'd0;

    // Start
    if (head_start) begin
      state <= STREAM;
      burst_lane <= free_lane;
      burst_channel <= head_tag[4:0];
      sample_count <= 8'd0;
      smp_start <= 4'b0001 << free_lane;
      smp_offset <= context_value[15:0];
      smp_phase <= context_value[31:16];
    end

    // Bad tag
    if (head_drop && !head_last)
      state <= DROP;

    // Samples
    if (stream_load) begin
      sample_count <= sample_count + 8'd1;
      if (sample_count == 8'd255)
        state <= HEAD;
    end

    // Bad length
    if (stream_bad) begin
      smp_abort <= burst_lane_mask;
      if (early_last)
        state <= HEAD;
      else
        state <= DROP;
    end

    // Rest of a bad burst
    if (drop_take && head_last)
      state <= HEAD;
  end
end

// SAMPLE REGISTER
// Loading only into an empty register still meets the lane's pace, since a
// lane takes at most one sample every other cycle.
assign sample_transfer = sample_valid && smp_ready[sample_lane];

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    sample_valid <= 1'b0;
    sample_final <= 1'b0;
    sample_lane <= 2'd0;
  end else begin
    if (stream_load) begin
      sample_valid <= 1'b1;
      sample_final <= (sample_count == 8'd255);
      sample_lane <= burst_lane;
    end else if (sample_transfer) begin
      sample_valid <= 1'b0;
    end
  end
end

always @(posedge clk) begin
  if (stream_load) begin
    smp_data <= head_data;
    sample_stamp <= head_stamp;
  end
end

assign smp_valid = sample_valid ? (4'b0001 << sample_lane) : 4'd0;

// BURST COMPLETION
assign burst_done = sample_transfer && sample_final;
assign burst_elapsed = timestamp - sample_stamp;
assign burst_active = (state != HEAD) || sample_valid;

// ASSERTIONS
// Judged only out of reset
always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
  end else begin
    final_sample_in_time : assert (!burst_done || burst_elapsed < 6'd16)
      else $error("last sample reached the lane %0d cycles after its acceptance", burst_elapsed);
    start_lane_free : assert (!head_start || (lane_free != 4'd0 && !context_in_flight))
      else $error("burst started with no free lane or with its channel in flight");
    no_valid_on_start : assert ((smp_start & smp_valid) == 4'd0)
      else $error("sample offered to a lane in its start cycle");
  end
end

endmodule
