// Report aligner that sends each lane's report exactly L cycles after its last sample.
module demod_report_aligner (
  input  wire         clk,
  input  wire         rst_n,

  // DISPATCH
  input  wire [3:0]   smp_start,
  input  wire [15:0]  smp_offset,
  input  wire [15:0]  smp_phase,
  input  wire [4:0]   burst_channel,
  input  wire         burst_done,
  input  wire [1:0]   burst_lane,
  input  wire [5:0]   burst_elapsed,

  // LANE REPORTS
  input  wire [3:0]   rpt_valid,
  output wire [3:0]   rpt_ready,
  input  wire [255:0] rpt_data,
  input  wire [3:0]   rpt_last,
  input  wire [63:0]  rpt_offset,
  input  wire [63:0]  rpt_phase,

  // REPORT STREAM
  output reg          m_axis_tvalid,
  input  wire         m_axis_tready,
  output wire [63:0]  m_axis_tdata,
  output wire         m_axis_tlast,

  // CONTEXT UPDATE
  output wire         report_offered,
  output wire         report_write,
  output wire [4:0]   report_index,
  output wire [31:0]  report_value,

  // STATUS
  output reg  [3:0]   holding,
  output wire         report_pending,
  output reg  [7:0]   sequence_count
);

// The countdown starts at the lane transfer of the last sample, which comes
// burst_elapsed cycles after its acceptance, and the header is loaded into the
// output register in the cycle before it leaves, so it leaves at L = 5,000.
localparam [12:0] COUNT_START = 13'd4998;

// Output entry of header flag, lane, last flag and data
localparam WIDTH = 68;

reg  [12:0]      countdown [0:3];
reg  [3:0]       counting;
reg  [36:0]      burst_info [0:3];
reg  [1:0]       queue_lane [0:3];
reg  [2:0]       queue_count;
reg              sending;
reg  [2:0]       beat_count;
reg              skid_valid;
reg  [WIDTH-1:0] skid_entry;
reg  [WIDTH-1:0] output_entry;

wire [1:0]       head_lane;
wire [1:0]       push_slot;
wire             head_due;
wire             input_ready;
wire             header_push;
wire             beat_push;
wire             push;
wire             report_end;
wire [63:0]      header_word;
wire [63:0]      lane_word;
wire [WIDTH-1:0] push_entry;
wire [WIDTH-1:0] refill_entry;
wire             output_free;
wire             output_taken;
wire             output_header;
wire [1:0]       output_lane;
wire [36:0]      head_info;
wire [4:0]       output_channel;

// APPLIED CONTEXT PER LANE
genvar l;
generate
  for (l = 0; l < 4; l = l + 1) begin : lane
    always @(posedge clk) begin
      if (smp_start[l])
        burst_info[l] <= {burst_channel, smp_phase, smp_offset};
    end

    // Countdown
    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        countdown[l] <= 13'd0;
        counting[l] <= 1'b0;
      end else if (burst_done && (burst_lane == l)) begin
        countdown[l] <= COUNT_START - {7'd0, burst_elapsed};
        counting[l] <= 1'b1;
      end else if (header_push && (head_lane == l)) begin
        counting[l] <= 1'b0;
      end else if (counting[l] && (countdown[l] != 13'd0)) begin
        countdown[l] <= countdown[l] - 13'd1;
      end
    end

    // Report lane
    assign rpt_ready[l] = sending && (head_lane == l) && input_ready;
  end
endgenerate

// DUE ORDER
// Reports fall due in the order of their last samples, so a queue filled at
// the last sample holds them in due order and no two are ever due together.
assign head_lane = queue_lane[0];
assign push_slot = queue_count[1:0] - {1'b0, report_end};
assign head_due = (queue_count != 3'd0) && counting[head_lane] && (countdown[head_lane] == 13'd0);

// The push lands after the shift, in the slot the shift leaves free.
always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    queue_lane[0] <= 2'd0;
    queue_lane[1] <= 2'd0;
    queue_lane[2] <= 2'd0;
    queue_lane[3] <= 2'd0;
    queue_count <= 3'd0;
  end else begin
    if (report_end) begin
      queue_lane[0] <= queue_lane[1];
      queue_lane[1] <= queue_lane[2];
      queue_lane[2] <= queue_lane[3];
    end
    if (burst_done)
      queue_lane[push_slot] <= burst_lane;
    queue_count <= queue_count + {2'd0, burst_done} - {2'd0, report_end};
  end
end

// REPORT SEQUENCE
assign head_info = burst_info[head_lane];
assign header_word = {8'hA5, sequence_count, 3'd0, head_info[36:32], 6'd0, head_lane, head_info[15:0], head_info[31:16]};
assign lane_word = rpt_data[64*head_lane +: 64];

assign header_push = !sending && head_due && input_ready;
assign beat_push = sending && input_ready && rpt_valid[head_lane];
assign report_end = beat_push && (beat_count == 3'd7);
assign push = header_push || beat_push;
assign push_entry = header_push ? {1'b1, head_lane, 1'b0, header_word} : {1'b0, head_lane, report_end, lane_word};

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    sending <= 1'b0;
    beat_count <= 3'd0;
  end else if (header_push) begin
    sending <= 1'b1;
    beat_count <= 3'd0;
  end else if (beat_push) begin
    beat_count <= beat_count + 3'd1;
    if (report_end)
      sending <= 1'b0;
  end
end

// OUTPUT REGISTER AND SKID
// The skid entry gives the aligner a registered ready, so m_axis_tready only
// steers the two output entries.
assign input_ready = !skid_valid;
assign output_free = !m_axis_tvalid || m_axis_tready;
assign output_taken = m_axis_tvalid && m_axis_tready;

// The next entry is prepared without m_axis_tready, which then only makes
// the final choice, since that input arrives late in the cycle.
assign refill_entry = skid_valid ? skid_entry :
                      push ? push_entry :
                      output_entry;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    m_axis_tvalid <= 1'b0;
    skid_valid <= 1'b0;
    output_entry <= {WIDTH{1'b0}};
  end else begin
    m_axis_tvalid <= output_free ? (skid_valid || push) : 1'b1;
    skid_valid <= output_free ? 1'b0 : (skid_valid || push);
    output_entry <= output_free ? refill_entry : output_entry;
  end
end

always @(posedge clk) begin
  if (push && !output_free)
    skid_entry <= push_entry;
end

assign m_axis_tdata = output_entry[63:0];
assign m_axis_tlast = output_entry[64];
assign output_lane = output_entry[66:65];
assign output_header = output_entry[67];

// CONTEXT UPDATE
// The entry is written in the cycle in which the header leaves. The lane still
// holds its report then, since at most one of its beats has been taken.
assign output_channel = burst_info[output_lane][36:32];
assign report_offered = m_axis_tvalid && output_header;
assign report_write = output_taken && output_header;
assign report_index = output_channel;
assign report_value = {rpt_phase[16*output_lane +: 16], rpt_offset[16*output_lane +: 16]};

always @(posedge clk or negedge rst_n) begin
  if (!rst_n)
    sequence_count <= 8'd0;
  else if (report_write)
    sequence_count <= sequence_count + 8'd1;
end

// LANES HOLDING A REPORT
// A lane stays taken until the last beat of its report has left m_axis.
always @(posedge clk or negedge rst_n) begin
  if (!rst_n)
    holding <= 4'd0;
  else
    holding <= (holding | (header_push ? (4'b0001 << head_lane) : 4'd0)) &
               ~(output_taken && m_axis_tlast ? (4'b0001 << output_lane) : 4'd0);
end

assign report_pending = (queue_count != 3'd0) || m_axis_tvalid;

// ASSERTIONS
// Judged only out of reset
always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
  end else begin
    report_ready_when_due : assert (!head_due || rpt_valid[head_lane])
      else $error("lane %0d has no report when it falls due", head_lane);
    report_stays_valid : assert (!sending || rpt_valid[head_lane])
      else $error("lane %0d dropped its report before the eighth beat", head_lane);
    report_last_on_eighth : assert (!beat_push || (rpt_last[head_lane] == report_end))
      else $error("lane %0d marks its last beat out of place", head_lane);
    report_held_for_header : assert (!report_write || rpt_valid[output_lane])
      else $error("lane %0d released its report before the header left", output_lane);
    queue_not_full : assert (!burst_done || report_end || (queue_count != 3'd4))
      else $error("report queue overflow");
  end
end

endmodule
