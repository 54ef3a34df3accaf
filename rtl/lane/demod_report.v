// Peak list, context update and the eight-beat report handshake.
module demod_report (
  input         clk,
  input         rst_n,
  input         test_enable,
  input         clear,
  input         start,
  input  [15:0] offset,
  input  [15:0] phase,
  input  [31:0] threshold,
  input         peak_found,
  input  [31:0] peak_magnitude,
  input         fit_done,
  input  [2:0]  pass,
  input  [9:0]  peak_bin,
  input  [3:0]  candidate,
  input  [31:0] amplitude,
  input         report_start,
  input         report_ready,
  output        report_valid,
  output [63:0] report_data,
  output        report_last,
  output        report_done,
  output [15:0] report_offset,
  output [15:0] report_phase
);

  reg [15:0] applied_offset;
  reg [15:0] applied_phase;
  reg        above_threshold;
  reg [15:0] next_offset;
  reg [15:0] next_phase;
  reg [31:0] threshold_held;
  reg [44:0] entry [0:7];    // frequency in 44:32, amplitude in 31:0
  reg [44:0] head;
  reg        valid;
  reg        advance;        // the list moves on the cycle after a beat is taken
  reg        last;
  reg [2:0]  beat;

  wire taken = valid & report_ready;
  wire [12:0] frequency = {peak_bin, 3'd0} + {9'd0, candidate} - 13'd4;

  // CONTEXT
  always @(posedge clk) begin
    threshold_held <= threshold;
    if (start) begin
      applied_offset <= offset;
      applied_phase  <= phase;
    end
    if (peak_found & (pass == 3'd0))
      above_threshold <= (peak_magnitude >= threshold_held);
  end

  // The beat on the port is a copy of the head entry, so the ready input
  // loads only that copy. The list moves a cycle after a beat is taken, so a
  // second beat taken at once finds the next entry one place further on.
  // The port copies are reset so that no output is unknown before the first report.
  wire next_clk;

  demod_clock_gate u_next_clock_gate (
    .clk         (clk),
    .enable      (fit_done & (pass == 3'd0)),
    .test_enable (test_enable),
    .gated_clk   (next_clk)
  );

  always @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_offset <= 16'd0;
      next_phase  <= 16'd0;
    end else begin
      next_offset <= above_threshold ? applied_offset + {10'd0, candidate, 2'd0} - 16'd16 : applied_offset;
      next_phase  <= applied_phase + {applied_offset[7:0], 8'd0};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head    <= 45'd0;
      advance <= 1'b0;
    end else begin
      advance <= taken;
      if (report_start)
        head <= entry[0];
      else if (taken)
        head <= advance ? entry[2] : entry[1];
    end
  end

  // PEAK LIST
  // Each fit pushes its peak at the tail, and each beat taken pops the head.
  wire entry_clk;

  demod_clock_gate u_entry_clock_gate (
    .clk         (clk),
    .enable      (fit_done | advance),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  integer i;
  always @(posedge entry_clk) begin
    for (i = 0; i < 7; i = i + 1)
      entry[i] <= entry[i + 1];
    entry[7] <= {frequency, amplitude};
  end

  // HANDSHAKE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      last  <= 1'b0;
      beat  <= 3'd0;
    end else if (clear) begin
      valid <= 1'b0;
      last  <= 1'b0;
      beat  <= 3'd0;
    end else if (report_start) begin
      valid <= 1'b1;
      last  <= 1'b0;
      beat  <= 3'd0;
    end else if (taken) begin
      beat  <= beat + 3'd1;
      last  <= (beat == 3'd6);
      valid <= (beat != 3'd7);
    end
  end

  assign report_valid  = valid;
  assign report_data   = {5'd0, beat, 3'd0, head[44:32], 8'd0, head[31:0]};
  assign report_last   = last;
  assign report_done   = taken & (beat == 3'd7);
  assign report_offset = next_offset;
  assign report_phase  = next_phase;

endmodule
