// One demodulator lane: ingest, pruned 1,024-point transform and eight-peak loop.
module demod_lane #(
  parameter BUTTERFLIES = 2
) (
  input         clk,
  input         rst_n,
  input         smp_start,
  input  [15:0] smp_offset,
  input  [15:0] smp_phase,
  input         smp_valid,
  input  [47:0] smp_data,
  output        smp_ready,
  input         smp_abort,
  output        smp_idle,
  output        rpt_valid,
  input         rpt_ready,
  output [63:0] rpt_data,
  output        rpt_last,
  output [15:0] rpt_offset,
  output [15:0] rpt_phase,
  input         tbl_en,
  input         tbl_we,
  input  [7:0]  tbl_addr,
  input  [31:0] tbl_wdata,
  output [31:0] tbl_rdata,
  input  [31:0] cfg_threshold,
  input         scan_en,
  input         scan_mode,
  input  [3:0]  scan_in,
  output [3:0]  scan_out
);

  localparam TAG_WIDTH = 21;

  localparam [3:0] KIND_INGEST    = 4'd1;
  localparam [3:0] KIND_TRANSFORM = 4'd2;
  localparam [3:0] KIND_SUB_APPLY = 4'd9;

  localparam [2:0] TABLE_CHIRP_CURRENT = 3'd1;
  localparam [2:0] TABLE_CHIRP_NEXT    = 3'd2;
  localparam [2:0] TABLE_STEP          = 3'd4;
  localparam [2:0] TABLE_KERNEL        = 3'd6;

  // CONTROL
  // An abort stops the sample handshake and the phases at once. The flush
  // of the pipelines follows a cycle later, which keeps the abort input off
  // several hundred flops; a burst started in that cycle is not yet in them.
  wire idle;
  wire start = smp_start & idle;

  // Scan shift and the scan test mode hold every clock gate open.
  wire test_enable = scan_mode | scan_en;
  wire abort = smp_abort & ~idle;
  reg  flush;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      flush <= 1'b0;
    else
      flush <= abort;
  end

  wire        ingest_request;
  wire [7:0]  ingest_address;
  wire [2:0]  ingest_kind;
  wire [1:0]  ingest_quadrant;
  wire        ingest_fold;
  wire        ingest_diagonal;
  wire        ingest_butterfly;
  wire        ingest_finished;
  wire        issue_valid;
  wire        issue_butterfly;
  wire [7:0]  issue_position;
  wire [31:0] issue_sample;

  wire        table_enable;
  wire        table_write;
  wire [7:0]  table_address;
  wire [31:0] table_write_data;
  wire [31:0] table_data;
  wire [2:0]  table_kind;
  wire [1:0]  table_quadrant;
  wire        table_fold;
  wire        table_diagonal;
  wire [3:0]  table_extra;
  wire        table_port_read;

  wire [3:0]  bank_read_enable;
  wire [7:0]  bank_read_address [0:3];
  wire [31:0] bank_data [0:3];

  wire [TAG_WIDTH-1:0] op [0:1];
  wire [4:0]           op_index [0:1];
  wire                 report_start;
  wire                 report_done;
  wire                 peak_found;
  wire                 fit_done;
  wire [2:0]           pass;
  wire                 scan_read;
  wire [9:0]           peak_bin;
  wire [31:0]          peak_magnitude;
  wire [3:0]           fit_candidate;
  wire [31:0]          fit_amplitude;
  wire [127:0]         fit_operand [0:1];

  wire [TAG_WIDTH-1:0] r0_tag [0:1];
  wire [127:0]         r0_operand [0:1];
  wire [TAG_WIDTH-1:0] r2_tag [0:1];
  wire [32:0]          r2_real [0:1];
  wire [32:0]          r2_imag [0:1];
  wire [TAG_WIDTH-1:0] r3_tag [0:1];
  wire [31:0]          r3_first [0:1];
  wire [31:0]          r3_second [0:1];

  demod_ingest u_ingest (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .clear              (abort),
    .start              (start),
    .offset             (smp_offset),
    .phase              (smp_phase),
    .sample_valid       (smp_valid),
    .sample_data        (smp_data),
    .sample_ready       (smp_ready),
    .table_data         (table_data),
    .chirp_current_load (table_kind == TABLE_CHIRP_CURRENT),
    .chirp_next_load    (table_kind == TABLE_CHIRP_NEXT),
    .request_valid      (ingest_request),
    .request_address    (ingest_address),
    .request_kind       (ingest_kind),
    .request_quadrant   (ingest_quadrant),
    .request_fold       (ingest_fold),
    .request_diagonal   (ingest_diagonal),
    .request_butterfly  (ingest_butterfly),
    .finished           (ingest_finished),
    .issue_valid        (issue_valid),
    .issue_butterfly    (issue_butterfly),
    .issue_position     (issue_position),
    .issue_sample       (issue_sample)
  );

  demod_sequencer #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .start              (start),
    .abort              (abort),
    .flush              (flush),
    .ingest_finished    (ingest_finished),
    .report_done        (report_done),
    .port_enable        (tbl_en),
    .port_write         (tbl_we),
    .port_address       (tbl_addr),
    .port_data          (tbl_wdata),
    .ingest_request     (ingest_request),
    .ingest_address     (ingest_address),
    .ingest_kind        (ingest_kind),
    .ingest_quadrant    (ingest_quadrant),
    .ingest_fold        (ingest_fold),
    .ingest_diagonal    (ingest_diagonal),
    .ingest_butterfly   (ingest_butterfly),
    .peak_bin           (peak_bin),
    .fit_candidate      (fit_candidate),
    .r0_tag0            (r0_tag[0]),
    .r0_tag1            (r0_tag[1]),
    .table_enable       (table_enable),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_kind         (table_kind),
    .table_quadrant     (table_quadrant),
    .table_fold         (table_fold),
    .table_diagonal     (table_diagonal),
    .table_extra        (table_extra),
    .table_port_read    (table_port_read),
    .bank_read_enable   (bank_read_enable),
    .bank_read_address0 (bank_read_address[0]),
    .bank_read_address1 (bank_read_address[1]),
    .bank_read_address2 (bank_read_address[2]),
    .bank_read_address3 (bank_read_address[3]),
    .op0                (op[0]),
    .op1                (op[1]),
    .op_index0          (op_index[0]),
    .op_index1          (op_index[1]),
    .idle               (idle),
    .report_start       (report_start),
    .peak_found         (peak_found),
    .fit_done           (fit_done),
    .pass               (pass),
    .scan_read          (scan_read)
  );

  // TABLE
  demod_table u_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_data)
  );

  wire [15:0] twiddle_cosine;
  wire [15:0] twiddle_sine;
  wire [15:0] twiddle_sine_negated;

  demod_twiddle u_twiddle (
    .word         (table_data),
    .quadrant     (table_quadrant),
    .fold         (table_fold),
    .diagonal     (table_diagonal),
    .cosine       (twiddle_cosine),
    .sine         (twiddle_sine),
    .sine_negated (twiddle_sine_negated)
  );

  wire [15:0] kernel_value = table_extra[0] ? table_data[31:16] : table_data[15:0];

  reg  [31:0] table_read_data;
  wire        table_read_clk;

  demod_clock_gate u_table_read_clock_gate (
    .clk         (clk),
    .enable      (table_port_read),
    .test_enable (test_enable),
    .gated_clk   (table_read_clk)
  );

  always @(posedge table_read_clk or negedge rst_n) begin
    if (!rst_n)
      table_read_data <= 32'd0;
    else
      table_read_data <= table_data;
  end

  assign tbl_rdata = table_read_data;

  // BANKS
  reg  [3:0]  write_enable;
  wire [7:0]  write_address [0:3];
  wire [31:0] write_data [0:3];

  demod_bank u_bank0 (
    .clk           (clk),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address[0]),
    .read_data     (bank_data[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0])
  );

  demod_bank u_bank1 (
    .clk           (clk),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address[1]),
    .read_data     (bank_data[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1])
  );

  demod_bank u_bank2 (
    .clk           (clk),
    .read_enable   (bank_read_enable[2]),
    .read_address  (bank_read_address[2]),
    .read_data     (bank_data[2]),
    .write_enable  (write_enable[2]),
    .write_address (write_address[2]),
    .write_data    (write_data[2])
  );

  demod_bank u_bank3 (
    .clk           (clk),
    .read_enable   (bank_read_enable[3]),
    .read_address  (bank_read_address[3]),
    .read_data     (bank_data[3]),
    .write_enable  (write_enable[3]),
    .write_address (write_address[3]),
    .write_data    (write_data[3])
  );

  // SUBTRACTION RESULT
  // Each bank subtracts the shape from its own read data, so the read data
  // never crosses the lane; only the shape is sent to all four banks.
  wire [9:0]  apply_bin  = r3_tag[0][16:7];
  wire [1:0]  apply_bank = {apply_bin[0], ^apply_bin[9:2]};

  function automatic [15:0] difference;
    input [15:0] minuend;
    input [15:0] subtrahend;
    reg   [16:0] wide;
    begin
      wide = {minuend[15], minuend} - {subtrahend[15], subtrahend};
      if (wide[16] != wide[15])
        difference = wide[16] ? 16'h8000 : 16'h7FFF;
      else
        difference = wide[15:0];
    end
  endfunction

  // BANK WRITES
  // Each bank takes at most one of these in a cycle: the transform result of
  // its own butterfly, an ingest product of either butterfly, or a subtraction.
  wire [3:0] kind3_0 = r3_tag[0][TAG_WIDTH-1:TAG_WIDTH-4];
  wire [3:0] kind3_1 = r3_tag[1][TAG_WIDTH-1:TAG_WIDTH-4];

  genvar w;
  generate
    for (w = 0; w < 4; w = w + 1) begin : g_write
      wire [TAG_WIDTH-1:0] own_tag    = r3_tag[w / 2];
      wire                 transform  = (own_tag[TAG_WIDTH-1:TAG_WIDTH-4] == KIND_TRANSFORM);
      wire                 first      = (own_tag[16] == w[0]);
      wire                 ingest0    = (kind3_0 == KIND_INGEST) & (r3_tag[0][8] == w[1]) & (^r3_tag[0][7:0] == w[0]);
      wire                 ingest1    = (kind3_1 == KIND_INGEST) & (r3_tag[1][8] == w[1]) & (^r3_tag[1][7:0] == w[0]);
      wire                 subtract   = (kind3_0 == KIND_SUB_APPLY) & (apply_bank == w);
      wire                 write_clk;
      reg  [7:0]           address;
      reg  [31:0]          data;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          write_enable[w] <= 1'b0;
        else
          write_enable[w] <= ~flush & (transform | ingest0 | ingest1 | subtract);
      end

      // The address and data load only for a write, whose strobe follows a
      // cycle later; without one the macro ignores them.
      demod_clock_gate u_bank_write_clock_gate (
        .clk         (clk),
        .enable      (transform | ingest0 | ingest1 | subtract),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
      );

      always @(posedge write_clk) begin
        if (transform) begin
          address <= first ? own_tag[15:8] : own_tag[7:0];
          data    <= first ? r3_first[w / 2] : r3_second[w / 2];
        end else if (subtract) begin
          address <= {apply_bin[1], apply_bin[9:3]};
          data    <= {difference(bank_data[w][31:16], r3_first[0][31:16]),
                      difference(bank_data[w][15:0], r3_first[0][15:0])};
        end else if (ingest1) begin
          address <= {r3_tag[1][9], r3_tag[1][7:1]};
          data    <= r3_first[1];
        end else begin
          address <= {r3_tag[0][9], r3_tag[0][7:1]};
          data    <= r3_first[0];
        end
      end

      assign write_address[w] = address;
      assign write_data[w]    = data;
    end
  endgenerate

  // BUTTERFLIES
  wire [TAG_WIDTH-1:0] tag_next [0:1];
  wire [1:0]           post_next [0:1];
  wire [127:0]         operand_next [0:1];
  wire [31:0]          addend_next [0:1];

  demod_operands #(
    .INDEX     (0),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_operands0 (
    .clk                  (clk),
    .sequence_op          (op[0]),
    .sequence_index       (op_index[0]),
    .ingest_issue         (issue_valid & ~issue_butterfly),
    .ingest_position      (issue_position),
    .ingest_sample        (issue_sample),
    .own_r0_operand       (r0_operand[0]),
    .own_r3_tag           (r3_tag[0]),
    .own_r3_first         (r3_first[0]),
    .partner_r3_tag       (r3_tag[1]),
    .partner_r3_first     (r3_first[1]),
    .bank_even            (bank_data[0]),
    .bank_odd             (bank_data[1]),
    .twiddle_cosine       (twiddle_cosine),
    .twiddle_sine         (twiddle_sine),
    .twiddle_sine_negated (twiddle_sine_negated),
    .twiddle_to_loop      ((table_kind == TABLE_STEP) & ~table_extra[0]),
    .kernel_value         (kernel_value),
    .fit_operand          (fit_operand[0]),
    .peak_amplitude       (fit_amplitude),
    .tag_next             (tag_next[0]),
    .post_next            (post_next[0]),
    .operand_next         (operand_next[0]),
    .addend_next          (addend_next[0])
  );

  demod_butterfly #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_butterfly0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (flush),
    .tag_next     (tag_next[0]),
    .post_next    (post_next[0]),
    .operand_next (operand_next[0]),
    .addend_next  (addend_next[0]),
    .r0_tag       (r0_tag[0]),
    .r0_operand   (r0_operand[0]),
    .r2_tag       (r2_tag[0]),
    .r2_real      (r2_real[0]),
    .r2_imag      (r2_imag[0]),
    .r3_tag       (r3_tag[0]),
    .r3_first     (r3_first[0]),
    .r3_second    (r3_second[0])
  );

  // Elaboration stops at any BUTTERFLIES other than 2, because the schedule
  // issues to two butterflies and a lane without the second computes wrong
  // results.
  generate
    if (BUTTERFLIES == 2) begin : g_second
    demod_operands #(
      .INDEX     (1),
      .TAG_WIDTH (TAG_WIDTH)
    ) u_operands1 (
      .clk                  (clk),
      .sequence_op          (op[1]),
      .sequence_index       (op_index[1]),
      .ingest_issue         (issue_valid & issue_butterfly),
      .ingest_position      (issue_position),
      .ingest_sample        (issue_sample),
      .own_r0_operand       (r0_operand[1]),
      .own_r3_tag           (r3_tag[1]),
      .own_r3_first         (r3_first[1]),
      .partner_r3_tag       (r3_tag[0]),
      .partner_r3_first     (r3_first[0]),
      .bank_even            (bank_data[2]),
      .bank_odd             (bank_data[3]),
      .twiddle_cosine       (twiddle_cosine),
      .twiddle_sine         (twiddle_sine),
      .twiddle_sine_negated (twiddle_sine_negated),
      .twiddle_to_loop      ((table_kind == TABLE_STEP) & table_extra[0]),
      .kernel_value         (kernel_value),
      .fit_operand          (fit_operand[1]),
      .peak_amplitude       (fit_amplitude),
      .tag_next             (tag_next[1]),
      .post_next            (post_next[1]),
      .operand_next         (operand_next[1]),
      .addend_next          (addend_next[1])
    );

    demod_butterfly #(
      .TAG_WIDTH (TAG_WIDTH)
    ) u_butterfly1 (
      .clk          (clk),
      .rst_n        (rst_n),
      .clear        (flush),
      .tag_next     (tag_next[1]),
      .post_next    (post_next[1]),
      .operand_next (operand_next[1]),
      .addend_next  (addend_next[1]),
      .r0_tag       (r0_tag[1]),
      .r0_operand   (r0_operand[1]),
      .r2_tag       (r2_tag[1]),
      .r2_real      (r2_real[1]),
      .r2_imag      (r2_imag[1]),
      .r3_tag       (r3_tag[1]),
      .r3_first     (r3_first[1]),
      .r3_second    (r3_second[1])
    );
    end else begin : g_unsupported
      $fatal(1, "demod_lane: BUTTERFLIES must be 2, because the schedule issues every cycle to two butterflies");
    end
  endgenerate

  // PEAK LOOP
  demod_scan #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_scan (
    .clk            (clk),
    .test_enable    (test_enable),
    .r2_tag0        (r2_tag[0]),
    .r2_real0       (r2_real[0]),
    .r2_imag0       (r2_imag[0]),
    .r2_real1       (r2_real[1]),
    .r2_imag1       (r2_imag[1]),
    .peak_bin       (peak_bin),
    .peak_magnitude (peak_magnitude)
  );

  demod_fit #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_fit (
    .clk         (clk),
    .test_enable (test_enable),
    .op0         (op[0]),
    .op1         (op[1]),
    .kernel_load (table_kind == TABLE_KERNEL),
    .kernel_word (table_extra),
    .table_data  (table_data),
    .r2_tag0     (r2_tag[0]),
    .r2_real0    (r2_real[0]),
    .r2_imag0    (r2_imag[0]),
    .r2_tag1     (r2_tag[1]),
    .r2_real1    (r2_real[1]),
    .r2_imag1    (r2_imag[1]),
    .r3_tag0     (r3_tag[0]),
    .r3_first0   (r3_first[0]),
    .r3_tag1     (r3_tag[1]),
    .r3_first1   (r3_first[1]),
    .operand0    (fit_operand[0]),
    .operand1    (fit_operand[1]),
    .candidate   (fit_candidate),
    .amplitude   (fit_amplitude)
  );

  // REPORT
  demod_report u_report (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .clear          (flush),
    .start          (start),
    .offset         (smp_offset),
    .phase          (smp_phase),
    .threshold      (cfg_threshold),
    .peak_found     (peak_found),
    .peak_magnitude (peak_magnitude),
    .fit_done       (fit_done),
    .pass           (pass),
    .peak_bin       (peak_bin),
    .candidate      (fit_candidate),
    .amplitude      (fit_amplitude),
    .report_start   (report_start),
    .report_ready   (rpt_ready),
    .report_valid   (rpt_valid),
    .report_data    (rpt_data),
    .report_last    (rpt_last),
    .report_done    (report_done),
    .report_offset  (rpt_offset),
    .report_phase   (rpt_phase)
  );

  assign smp_idle = idle;
  assign scan_out = 4'd0;

  // ASSERTIONS
  // Every subtraction write must land before the next scan reads the banks.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      scan_after_writes : assert (!(scan_read && (write_enable != 4'd0)))
        else $error("scan read while a bank write is pending");
    end
  end

endmodule
