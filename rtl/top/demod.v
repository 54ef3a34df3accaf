// Demodulator top level with its four lanes.
module demod (
  input  wire        clk,
  // Each raw reset also feeds the far domain's synchroniser as data.
  // verilator lint_off SYNCASYNCNET
  input  wire        rst_n,
  input  wire        pclk,
  input  wire        presetn,
  // verilator lint_on SYNCASYNCNET

  // SAMPLE STREAM
  input  wire        s_axis_tvalid,
  output wire        s_axis_tready,
  input  wire [47:0] s_axis_tdata,
  input  wire [7:0]  s_axis_tuser,
  input  wire        s_axis_tlast,

  // REPORT STREAM
  output wire        m_axis_tvalid,
  input  wire        m_axis_tready,
  output wire [63:0] m_axis_tdata,
  output wire        m_axis_tlast,

  // APB
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,

  // SCAN
  input  wire        scan_en,
  input  wire        scan_mode,
  // The flow stitches the top's chains on scan_in[3:0].
  // verilator lint_off UNUSEDSIGNAL
  input  wire [19:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [19:0] scan_out
);

wire         core_rst_n;
wire         apb_rst_n;
wire         test_enable;

wire [5:0]   timestamp;
wire         head_valid;
wire         head_ready;
wire         first_allowed;
wire         port_in_flight;
wire [47:0]  head_data;
wire [7:0]   head_tag;
wire         head_last;
wire [5:0]   head_stamp;

wire [4:0]   dispatch_index;
wire [31:0]  context_value;
wire         context_access;
wire         dispatch_hold;
wire         dispatch_in_flight;
wire         flight_set;
wire         flight_clear;
wire [4:0]   burst_channel;
wire         burst_done;
wire [1:0]   burst_lane;
wire [5:0]   burst_elapsed;
wire         bad_burst;
wire         burst_active;

wire [3:0]   smp_start;
wire [15:0]  smp_offset;
wire [15:0]  smp_phase;
wire [3:0]   smp_valid;
wire [3:0]   smp_ready;
wire [47:0]  smp_data;
wire [3:0]   smp_abort;
wire [3:0]   smp_idle;

wire [3:0]   rpt_valid;
wire [3:0]   rpt_ready;
wire [255:0] rpt_data;
wire [3:0]   rpt_last;
wire [63:0]  rpt_offset;
wire [63:0]  rpt_phase;

wire         report_offered;
wire         report_landing;
wire         report_write;
wire [4:0]   report_index;
wire [31:0]  report_value;
wire [3:0]   holding;
wire         report_pending;
wire [7:0]   sequence_count;
wire [3:0]   lane_free;

wire         enable;
wire [31:0]  threshold;
wire [4:0]   register_index;
wire         register_in_flight;
wire         register_write;
wire [31:0]  register_write_data;

wire [3:0]   tbl_en;
wire         tbl_we;
wire [7:0]   tbl_addr;
wire [31:0]  tbl_wdata;
wire [127:0] tbl_rdata;

wire         request_toggle;
wire [9:0]   held_address;
wire         held_write;
wire [31:0]  held_write_data;
wire         acknowledge_toggle;
wire [31:0]  response_data;
wire         response_error;

// RESETS
demod_reset_sync u_core_reset_sync (
  .clk        (clk),
  .rst_n      (rst_n),
  .scan_mode  (scan_mode),
  .rst_n_sync (core_rst_n)
);

demod_reset_sync u_apb_reset_sync (
  .clk        (pclk),
  .rst_n      (presetn),
  .scan_mode  (scan_mode),
  .rst_n_sync (apb_rst_n)
);

// SCAN
assign test_enable = scan_mode || scan_en;
assign scan_out[3:0] = 4'd0;

// SAMPLE INPUT
demod_sample_buffer u_sample_buffer (
  .clk           (clk),
  .rst_n         (core_rst_n),
  .s_axis_tvalid (s_axis_tvalid),
  .s_axis_tready (s_axis_tready),
  .s_axis_tdata  (s_axis_tdata),
  .s_axis_tuser  (s_axis_tuser),
  .s_axis_tlast  (s_axis_tlast),
  .first_allowed (first_allowed),
  .timestamp     (timestamp),
  .head_valid    (head_valid),
  .head_ready    (head_ready),
  .head_data     (head_data),
  .head_tag      (head_tag),
  .head_last     (head_last),
  .head_stamp    (head_stamp)
);

// DISPATCH
// A lane whose report has not left m_axis does not take a new burst.
assign lane_free = smp_idle & ~holding;

demod_dispatcher u_dispatcher (
  .clk               (clk),
  .rst_n             (core_rst_n),
  .enable            (enable),
  .port_valid        (s_axis_tvalid),
  .port_tag          (s_axis_tuser),
  .first_allowed     (first_allowed),
  .timestamp         (timestamp),
  .head_valid        (head_valid),
  .head_ready        (head_ready),
  .head_data         (head_data),
  .head_tag          (head_tag),
  .head_last         (head_last),
  .head_stamp        (head_stamp),
  .context_index     (dispatch_index),
  .context_hold      (dispatch_hold),
  .context_value     (context_value),
  .context_in_flight (dispatch_in_flight),
  .port_in_flight    (port_in_flight),
  .flight_set        (flight_set),
  .flight_clear      (flight_clear),
  .burst_channel     (burst_channel),
  .lane_free         (lane_free),
  .smp_start         (smp_start),
  .smp_offset        (smp_offset),
  .smp_phase         (smp_phase),
  .smp_valid         (smp_valid),
  .smp_ready         (smp_ready),
  .smp_data          (smp_data),
  .smp_abort         (smp_abort),
  .burst_done        (burst_done),
  .sample_lane       (burst_lane),
  .burst_elapsed     (burst_elapsed),
  .bad_burst         (bad_burst),
  .burst_active      (burst_active)
);

// CONTEXT
demod_context_table u_context_table (
  .clk                 (clk),
  .rst_n               (core_rst_n),
  .test_enable         (test_enable),
  .dispatch_index      (dispatch_index),
  .port_index          (s_axis_tuser[4:0]),
  .register_index      (register_index),
  .register_access     (context_access),
  .read_value          (context_value),
  .dispatch_in_flight  (dispatch_in_flight),
  .port_in_flight      (port_in_flight),
  .register_in_flight  (register_in_flight),
  .flight_set          (flight_set),
  .flight_clear        (flight_clear),
  .flight_clear_index  (burst_channel),
  .register_write      (register_write),
  .register_write_data (register_write_data),
  .report_offered      (report_offered),
  .report_write        (report_write),
  .report_index        (report_index),
  .report_value        (report_value),
  .report_landing      (report_landing)
);

// REPORTS
demod_report_aligner u_report_aligner (
  .clk            (clk),
  .rst_n          (core_rst_n),
  .smp_start      (smp_start),
  .smp_offset     (smp_offset),
  .smp_phase      (smp_phase),
  .burst_channel  (burst_channel),
  .burst_done     (burst_done),
  .burst_lane     (burst_lane),
  .burst_elapsed  (burst_elapsed),
  .rpt_valid      (rpt_valid),
  .rpt_ready      (rpt_ready),
  .rpt_data       (rpt_data),
  .rpt_last       (rpt_last),
  .rpt_offset     (rpt_offset),
  .rpt_phase      (rpt_phase),
  .m_axis_tvalid  (m_axis_tvalid),
  .m_axis_tready  (m_axis_tready),
  .m_axis_tdata   (m_axis_tdata),
  .m_axis_tlast   (m_axis_tlast),
  .report_offered (report_offered),
  .report_write   (report_write),
  .report_index   (report_index),
  .report_value   (report_value),
  .holding        (holding),
  .report_pending (report_pending),
  .sequence_count (sequence_count)
);

// REGISTERS
demod_registers u_registers (
  .clk                (clk),
  .rst_n              (core_rst_n),
  .presetn            (presetn),
  .request_toggle     (request_toggle),
  .held_address       (held_address),
  .held_write         (held_write),
  .held_write_data    (held_write_data),
  .acknowledge_toggle (acknowledge_toggle),
  .response_data      (response_data),
  .response_error     (response_error),
  .enable             (enable),
  .threshold          (threshold),
  .lane_busy          (~lane_free),
  .burst_active       (burst_active),
  .report_pending     (report_pending),
  .bad_burst          (bad_burst),
  .sequence_count     (sequence_count),
  .context_index      (register_index),
  .context_access     (context_access),
  .dispatch_hold      (dispatch_hold),
  .context_value      (context_value),
  .context_in_flight  (register_in_flight),
  .context_write      (register_write),
  .context_write_data (register_write_data),
  .report_offered     (report_offered),
  .report_landing     (report_landing),
  .tbl_en             (tbl_en),
  .tbl_we             (tbl_we),
  .tbl_addr           (tbl_addr),
  .tbl_wdata          (tbl_wdata),
  .tbl_rdata          (tbl_rdata)
);

// APB BRIDGE
demod_apb_bridge u_apb_bridge (
  .pclk               (pclk),
  .rst_n              (apb_rst_n),
  .apb_psel           (apb_psel),
  .apb_penable        (apb_penable),
  .apb_pwrite         (apb_pwrite),
  .apb_paddr          (apb_paddr),
  .apb_pwdata         (apb_pwdata),
  .apb_prdata         (apb_prdata),
  .apb_pready         (apb_pready),
  .apb_pslverr        (apb_pslverr),
  .core_rst_n         (rst_n),
  .request_toggle     (request_toggle),
  .held_address       (held_address),
  .held_write         (held_write),
  .held_write_data    (held_write_data),
  .acknowledge_toggle (acknowledge_toggle),
  .response_data      (response_data),
  .response_error     (response_error)
);

// LANES

demod_lane u_lane0 (
  .clk           (clk),
  .rst_n         (core_rst_n),
  .smp_start     (smp_start[0]),
  .smp_offset    (smp_offset),
  .smp_phase     (smp_phase),
  .smp_valid     (smp_valid[0]),
  .smp_data      (smp_data),
  .smp_ready     (smp_ready[0]),
  .smp_abort     (smp_abort[0]),
  .smp_idle      (smp_idle[0]),
  .rpt_valid     (rpt_valid[0]),
  .rpt_ready     (rpt_ready[0]),
  .rpt_data      (rpt_data[63:0]),
  .rpt_last      (rpt_last[0]),
  .rpt_offset    (rpt_offset[15:0]),
  .rpt_phase     (rpt_phase[15:0]),
  .tbl_en        (tbl_en[0]),
  .tbl_we        (tbl_we),
  .tbl_addr      (tbl_addr),
  .tbl_wdata     (tbl_wdata),
  .tbl_rdata     (tbl_rdata[31:0]),
  .cfg_threshold (threshold),
  .scan_en       (scan_en),
  .scan_mode     (scan_mode),
  .scan_in       (scan_in[7:4]),
  .scan_out      (scan_out[7:4])
);

demod_lane u_lane1 (
  .clk           (clk),
  .rst_n         (core_rst_n),
  .smp_start     (smp_start[1]),
  .smp_offset    (smp_offset),
  .smp_phase     (smp_phase),
  .smp_valid     (smp_valid[1]),
  .smp_data      (smp_data),
  .smp_ready     (smp_ready[1]),
  .smp_abort     (smp_abort[1]),
  .smp_idle      (smp_idle[1]),
  .rpt_valid     (rpt_valid[1]),
  .rpt_ready     (rpt_ready[1]),
  .rpt_data      (rpt_data[127:64]),
  .rpt_last      (rpt_last[1]),
  .rpt_offset    (rpt_offset[31:16]),
  .rpt_phase     (rpt_phase[31:16]),
  .tbl_en        (tbl_en[1]),
  .tbl_we        (tbl_we),
  .tbl_addr      (tbl_addr),
  .tbl_wdata     (tbl_wdata),
  .tbl_rdata     (tbl_rdata[63:32]),
  .cfg_threshold (threshold),
  .scan_en       (scan_en),
  .scan_mode     (scan_mode),
  .scan_in       (scan_in[11:8]),
  .scan_out      (scan_out[11:8])
);

demod_lane u_lane2 (
  .clk           (clk),
  .rst_n         (core_rst_n),
  .smp_start     (smp_start[2]),
  .smp_offset    (smp_offset),
  .smp_phase     (smp_phase),
  .smp_valid     (smp_valid[2]),
  .smp_data      (smp_data),
  .smp_ready     (smp_ready[2]),
  .smp_abort     (smp_abort[2]),
  .smp_idle      (smp_idle[2]),
  .rpt_valid     (rpt_valid[2]),
  .rpt_ready     (rpt_ready[2]),
  .rpt_data      (rpt_data[191:128]),
  .rpt_last      (rpt_last[2]),
  .rpt_offset    (rpt_offset[47:32]),
  .rpt_phase     (rpt_phase[47:32]),
  .tbl_en        (tbl_en[2]),
  .tbl_we        (tbl_we),
  .tbl_addr      (tbl_addr),
  .tbl_wdata     (tbl_wdata),
  .tbl_rdata     (tbl_rdata[95:64]),
  .cfg_threshold (threshold),
  .scan_en       (scan_en),
  .scan_mode     (scan_mode),
  .scan_in       (scan_in[15:12]),
  .scan_out      (scan_out[15:12])
);

demod_lane u_lane3 (
  .clk           (clk),
  .rst_n         (core_rst_n),
  .smp_start     (smp_start[3]),
  .smp_offset    (smp_offset),
  .smp_phase     (smp_phase),
  .smp_valid     (smp_valid[3]),
  .smp_data      (smp_data),
  .smp_ready     (smp_ready[3]),
  .smp_abort     (smp_abort[3]),
  .smp_idle      (smp_idle[3]),
  .rpt_valid     (rpt_valid[3]),
  .rpt_ready     (rpt_ready[3]),
  .rpt_data      (rpt_data[255:192]),
  .rpt_last      (rpt_last[3]),
  .rpt_offset    (rpt_offset[63:48]),
  .rpt_phase     (rpt_phase[63:48]),
  .tbl_en        (tbl_en[3]),
  .tbl_we        (tbl_we),
  .tbl_addr      (tbl_addr),
  .tbl_wdata     (tbl_wdata),
  .tbl_rdata     (tbl_rdata[127:96]),
  .cfg_threshold (threshold),
  .scan_en       (scan_en),
  .scan_mode     (scan_mode),
  .scan_in       (scan_in[19:16]),
  .scan_out      (scan_out[19:16])
);

endmodule
