// Channel context table of 32 gated entries with in-flight flags.
module demod_context_table (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_enable,

  // READ PORT
  input  wire [4:0]  dispatch_index,
  input  wire [4:0]  port_index,         // tag waiting at s_axis
  input  wire [4:0]  register_index,
  input  wire        register_access,
  output wire [31:0] read_value,

  // IN-FLIGHT FLAGS
  output wire        dispatch_in_flight,
  output wire        port_in_flight,
  output wire        register_in_flight,
  input  wire        flight_set,
  input  wire        flight_clear,
  input  wire [4:0]  flight_clear_index,

  // WRITE PORTS
  input  wire        register_write,
  input  wire [31:0] register_write_data,
  input  wire        report_offered,
  input  wire        report_write,
  input  wire [4:0]  report_index,
  input  wire [31:0] report_value,
  output wire        report_landing
);

reg  [31:0]   in_flight;
wire [1023:0] entry_values;
wire [31:0]   write_data;
wire [4:0]    read_index;
wire [511:0]  read_half;
wire [255:0]  read_quarter;
wire [127:0]  read_eighth;
wire [63:0]   read_sixteenth;
wire [31:0]   set_mask;
wire [31:0]   clear_mask;
reg           report_write_q;
reg  [4:0]    report_index_q;
reg  [31:0]   report_value_q;

// REPORT WRITE
// The header's update is taken in the cycle in which the header beat leaves
// and lands in its entry one cycle later. m_axis_tready then reaches only
// these registers, not the entries' clock gates, which see the clock ahead of
// their registers. The channel stays in flight until the entry is written.
always @(posedge clk or negedge rst_n) begin
  if (!rst_n)
    report_write_q <= 1'b0;
  else
    report_write_q <= report_write;
end

always @(posedge clk) begin
  if (report_write) begin
    report_index_q <= report_index;
    report_value_q <= report_value;
  end
end

assign report_landing = report_write_q;

// ENTRIES
// The register port never writes while a header is on offer or its update is
// landing, so one data mux serves all entries.
assign write_data = report_write_q ? report_value_q : register_write_data;

genvar e;
generate
  for (e = 0; e < 32; e = e + 1) begin : entry
    reg  [31:0] value;
    wire        entry_clk;

    demod_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((register_write && (register_index == e)) || (report_write_q && (report_index_q == e))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n)
        value <= 32'd0;
      else
        value <= write_data;
    end

    assign entry_values[32*e+31:32*e] = value;
  end
endgenerate

// READ PORT
// A register access takes the port for its cycle and dispatch waits.
assign read_index = register_access ? register_index : dispatch_index;
assign read_half = read_index[4] ? entry_values[1023:512] : entry_values[511:0];
assign read_quarter = read_index[3] ? read_half[511:256] : read_half[255:0];
assign read_eighth = read_index[2] ? read_quarter[255:128] : read_quarter[127:0];
assign read_sixteenth = read_index[1] ? read_eighth[127:64] : read_eighth[63:0];
assign read_value = read_index[0] ? read_sixteenth[63:32] : read_sixteenth[31:0];

// IN-FLIGHT FLAGS
assign dispatch_in_flight = in_flight[dispatch_index];
assign port_in_flight = in_flight[port_index];
assign register_in_flight = in_flight[register_index];
assign set_mask = flight_set ? (32'd1 << dispatch_index) : 32'd0;
assign clear_mask = (flight_clear ? (32'd1 << flight_clear_index) : 32'd0) |
                    (report_write_q ? (32'd1 << report_index_q) : 32'd0);

always @(posedge clk or negedge rst_n) begin
  if (!rst_n)
    in_flight <= 32'd0;
  else
    in_flight <= (in_flight | set_mask) & ~clear_mask;
end

// ASSERTIONS
// Judged only out of reset
always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
  end else begin
    register_write_alone : assert (!register_write || (!report_offered && !report_write_q))
      else $error("context written by a register access while a header is on offer or landing");
    register_write_idle : assert (!register_write || !register_in_flight)
      else $error("context write to channel %0d in flight", register_index);
    report_write_in_flight : assert (!report_write || in_flight[report_index])
      else $error("report for channel %0d that is not in flight", report_index);
    report_lands_in_flight : assert (!report_write_q || in_flight[report_index_q])
      else $error("report for channel %0d landing when not in flight", report_index_q);
    start_idle_channel : assert (!flight_set || !dispatch_in_flight)
      else $error("burst started for channel %0d in flight", dispatch_index);
    start_without_register_access : assert (!flight_set || !register_access)
      else $error("burst started while a register access holds the read port");
  end
end

endmodule
