// Two-entry skid buffer for the sample stream at the west edge.
module demod_sample_buffer (
  input  wire        clk,
  input  wire        rst_n,

  // SAMPLE STREAM
  input  wire        s_axis_tvalid,
  output reg         s_axis_tready,
  input  wire [47:0] s_axis_tdata,
  input  wire [7:0]  s_axis_tuser,
  input  wire        s_axis_tlast,
  input  wire        first_allowed,      // the waiting first sample may start

  // HEAD OF BUFFER
  output wire [5:0]  timestamp,
  output reg         head_valid,
  input  wire        head_ready,
  output wire [47:0] head_data,
  output wire [7:0]  head_tag,
  output wire        head_last,
  output wire [5:0]  head_stamp
);

localparam WIDTH = 63;

reg  [5:0]       cycle_count;
reg  [WIDTH-1:0] head_payload;
reg  [WIDTH-1:0] skid_payload;
reg              skid_valid;
reg              boundary;           // next sample starts a burst

wire             accept;
wire             head_free;
wire             skid_valid_next;
wire             boundary_next;
wire             input_idle;
wire [WIDTH-1:0] input_payload;

// ACCEPT TIME STAMP
// Each sample carries the cycle of its acceptance so that the report aligner
// can count its latency from s_axis even though the lanes take samples later.
always @(posedge clk or negedge rst_n) begin
  if (!rst_n)
    cycle_count <= 6'd0;
  else
    cycle_count <= cycle_count + 6'd1;
end

assign timestamp = cycle_count;

// BUFFER CONTROL
assign accept = s_axis_tvalid && s_axis_tready;
assign head_free = !head_valid || head_ready;
assign input_payload = {cycle_count, s_axis_tlast, s_axis_tuser, s_axis_tdata};
assign skid_valid_next = head_free ? 1'b0 : (skid_valid || accept);

// BURST BOUNDARY
// A burst's first sample is taken only once the dispatcher has judged its tag
// with the buffer empty. AXI holds the sample while tready is low, so the tag
// can be read at the port before the sample is accepted.
assign boundary_next = accept ? s_axis_tlast : boundary;
assign input_idle = !head_valid && !skid_valid && !accept;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    head_valid <= 1'b0;
    skid_valid <= 1'b0;
    boundary <= 1'b1;
    s_axis_tready <= 1'b0;
  end else begin
    if (head_free)
      head_valid <= skid_valid || accept;
    skid_valid <= skid_valid_next;
    boundary <= boundary_next;
    s_axis_tready <= !skid_valid_next && (!boundary_next || (first_allowed && input_idle));
  end
end

// Payload
always @(posedge clk) begin
  if (head_free && skid_valid)
    head_payload <= skid_payload;
  else if (head_free && accept)
    head_payload <= input_payload;
  if (!head_free && accept)
    skid_payload <= input_payload;
end

assign head_data = head_payload[47:0];
assign head_tag = head_payload[55:48];
assign head_last = head_payload[56];
assign head_stamp = head_payload[62:57];

endmodule
