// Release 1.0 lane run beside each lane on the same inputs, every output compared every cycle.
module gating_lockstep (
  input logic        clk,
  input logic        rst_n,
  input logic        smp_start,
  input logic [15:0] smp_offset,
  input logic [15:0] smp_phase,
  input logic        smp_valid,
  input logic [47:0] smp_data,
  input logic        smp_ready,
  input logic        smp_abort,
  input logic        smp_idle,
  input logic        rpt_valid,
  input logic        rpt_ready,
  input logic [63:0] rpt_data,
  input logic        rpt_last,
  input logic [15:0] rpt_offset,
  input logic [15:0] rpt_phase,
  input logic        tbl_en,
  input logic        tbl_we,
  input logic [7:0]  tbl_addr,
  input logic [31:0] tbl_wdata,
  input logic [31:0] tbl_rdata,
  input logic [31:0] cfg_threshold,
  input logic        scan_en,
  input logic        scan_mode,
  input logic [3:0]  scan_in,
  input logic [3:0]  scan_out
);

  localparam int SHOWN = 8;

  logic        reference_smp_ready;
  logic        reference_smp_idle;
  logic        reference_rpt_valid;
  logic [63:0] reference_rpt_data;
  logic        reference_rpt_last;
  logic [15:0] reference_rpt_offset;
  logic [15:0] reference_rpt_phase;
  logic [31:0] reference_tbl_rdata;
  logic [3:0]  reference_scan_out;

  gating_reference_demod_lane u_reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_start     (smp_start),
    .smp_offset    (smp_offset),
    .smp_phase     (smp_phase),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .smp_ready     (reference_smp_ready),
    .smp_abort     (smp_abort),
    .smp_idle      (reference_smp_idle),
    .rpt_valid     (reference_rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (reference_rpt_data),
    .rpt_last      (reference_rpt_last),
    .rpt_offset    (reference_rpt_offset),
    .rpt_phase     (reference_rpt_phase),
    .tbl_en        (tbl_en),
    .tbl_we        (tbl_we),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_rdata     (reference_tbl_rdata),
    .cfg_threshold (cfg_threshold),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (reference_scan_out)
  );

  // Outputs in port order, 136 bits
  wire [135:0] gated     = {smp_ready, smp_idle, rpt_valid, rpt_data, rpt_last, rpt_offset, rpt_phase,
                            tbl_rdata, scan_out};
  wire [135:0] reference = {reference_smp_ready, reference_smp_idle, reference_rpt_valid, reference_rpt_data,
                            reference_rpt_last, reference_rpt_offset, reference_rpt_phase, reference_tbl_rdata,
                            reference_scan_out};

  function automatic string port_of(int bit_index);
    if (bit_index >= 135) return "smp_ready";
    if (bit_index >= 134) return "smp_idle";
    if (bit_index >= 133) return "rpt_valid";
    if (bit_index >= 69)  return $sformatf("rpt_data[%0d]", bit_index - 69);
    if (bit_index >= 68)  return "rpt_last";
    if (bit_index >= 52)  return $sformatf("rpt_offset[%0d]", bit_index - 52);
    if (bit_index >= 36)  return $sformatf("rpt_phase[%0d]", bit_index - 36);
    if (bit_index >= 4)   return $sformatf("tbl_rdata[%0d]", bit_index - 4);
    return $sformatf("scan_out[%0d]", bit_index);
  endfunction

  // Scan mode opens the gates, so the lanes may part until the next reset.
  longint cycles = 0;
  longint compared = 0;
  longint excused = 0;
  longint mismatches = 0;
  logic   parted = 1'b0;

  always @(posedge clk) begin
    if (scan_mode || scan_en)
      parted <= 1'b1;
    else if (!rst_n)
      parted <= 1'b0;
  end

  // Outputs settle after the rising edge, so they are compared on the falling one.
  always @(negedge clk) begin
    cycles++;
    if (parted || scan_mode || scan_en) begin
      excused++;
    end else begin
      compared++;
      if (gated !== reference) begin
        mismatches++;
        if (mismatches <= SHOWN)
          for (int b = 135; b >= 0; b--)
            if (gated[b] !== reference[b]) begin
              $display("LOCKSTEP MISMATCH %m cycle %0d %s gated %b release 1.0 %b", cycles, port_of(b), gated[b],
                       reference[b]);
              break;
            end
      end
    end
  end

  final
    $display("LOCKSTEP %m cycles %0d compared %0d excused %0d mismatches %0d", cycles, compared, excused, mismatches);

endmodule

bind demod_lane gating_lockstep u_gating_lockstep (
  .clk           (clk),
  .rst_n         (rst_n),
  .smp_start     (smp_start),
  .smp_offset    (smp_offset),
  .smp_phase     (smp_phase),
  .smp_valid     (smp_valid),
  .smp_data      (smp_data),
  .smp_ready     (smp_ready),
  .smp_abort     (smp_abort),
  .smp_idle      (smp_idle),
  .rpt_valid     (rpt_valid),
  .rpt_ready     (rpt_ready),
  .rpt_data      (rpt_data),
  .rpt_last      (rpt_last),
  .rpt_offset    (rpt_offset),
  .rpt_phase     (rpt_phase),
  .tbl_en        (tbl_en),
  .tbl_we        (tbl_we),
  .tbl_addr      (tbl_addr),
  .tbl_wdata     (tbl_wdata),
  .tbl_rdata     (tbl_rdata),
  .cfg_threshold (cfg_threshold),
  .scan_en       (scan_en),
  .scan_mode     (scan_mode),
  .scan_in       (scan_in),
  .scan_out      (scan_out)
);
