`timescale 1ns/1ps

// Random traffic on one lane, for the lock-step comparison with the lane of release 1.0.
module gating_random_tb;

  localparam real PERIOD_NS = 7.51;
  localparam real DRIVE_NS  = 1.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_start = 1'b0;
  logic [15:0] smp_offset = '0;
  logic [15:0] smp_phase = '0;
  logic        smp_valid = 1'b0;
  logic [47:0] smp_data = '0;
  wire         smp_ready;
  logic        smp_abort = 1'b0;
  wire         smp_idle;
  wire         rpt_valid;
  logic        rpt_ready = 1'b1;
  wire  [63:0] rpt_data;
  wire         rpt_last;
  wire  [15:0] rpt_offset;
  wire  [15:0] rpt_phase;
  logic        tbl_en = 1'b0;
  logic        tbl_we = 1'b0;
  logic [7:0]  tbl_addr = '0;
  logic [31:0] tbl_wdata = '0;
  wire  [31:0] tbl_rdata;
  logic [31:0] cfg_threshold = 32'h0100_0000;
  wire  [3:0]  scan_out;

  demod_lane dut (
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
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  logic [31:0] table_words [0:255];
  longint cycles = 0;
  longint limit = 1000000;
  longint starts = 0;
  longint reports = 0;
  longint aborts = 0;
  int seed = 1;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycles++;
    if (rpt_valid && rpt_ready && rpt_last)
      reports++;
  end

  // A burst's samples: mostly full scale tones on noise, sometimes silence or saturation.
  function automatic logic [23:0] component(int kind);
    case (kind)
      0: return 24'($urandom);
      1: return 24'($signed($urandom_range(2000)) - 1000);
      2: return ($urandom_range(1)) ? 24'h7F_FFFF : 24'h80_0000;
      default: return 24'($signed($urandom_range(8_000_000)) - 4_000_000);
    endcase
  endfunction

  task automatic drive_cycle(int kind, int valid_per_mille, int ready_per_mille);
    @(posedge clk);
    #(DRIVE_NS);
    smp_start = 1'b0;
    smp_abort = 1'b0;
    smp_valid = ($urandom_range(999) < valid_per_mille);
    smp_data = {component(kind), component(kind)};
    rpt_ready = ($urandom_range(999) < ready_per_mille);
    tbl_en = 1'b0;
    tbl_we = 1'b0;
    tbl_addr = 8'($urandom);
    tbl_wdata = $urandom;
    if ($urandom_range(199) == 0)
      cfg_threshold = ($urandom_range(1)) ? $urandom : 32'($urandom_range(1 << 26));
  endtask

  initial begin
    int kind;
    int valid_per_mille;
    int ready_per_mille;
    int table_per_mille;
    void'($value$plusargs("cycles=%d", limit));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $readmemh("tests/cases/table.hex", table_words);

    repeat (24) @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
    for (int w = 0; w < 256; w++) begin
      @(posedge clk);
      #(DRIVE_NS);
      tbl_en = 1'b1;
      tbl_we = 1'b1;
      tbl_addr = 8'(w);
      tbl_wdata = table_words[w];
    end

    while (cycles < limit) begin
      kind = $urandom_range(3);
      valid_per_mille = ($urandom_range(1)) ? 1000 : 300 + $urandom_range(700);
      ready_per_mille = ($urandom_range(1)) ? 1000 : 200 + $urandom_range(800);
      table_per_mille = ($urandom_range(3) == 0) ? 50 : 0;

      // Idle gap with table traffic, then a start
      repeat ($urandom_range(40)) begin
        drive_cycle(kind, valid_per_mille, ready_per_mille);
        if ($urandom_range(999) < table_per_mille) begin
          tbl_en = 1'b1;
          tbl_we = ($urandom_range(3) == 0);
          if (tbl_we && $urandom_range(1))
            tbl_wdata = table_words[tbl_addr];
        end
      end
      drive_cycle(kind, valid_per_mille, ready_per_mille);
      smp_start = 1'b1;
      smp_offset = 16'($urandom);
      smp_phase = 16'($urandom);
      starts++;

      // The burst, with strobes on the table port and an occasional abort or reset
      repeat (6000 + $urandom_range(800)) begin
        drive_cycle(kind, valid_per_mille, ready_per_mille);
        if ($urandom_range(999) < table_per_mille / 5) begin
          tbl_en = 1'b1;
          tbl_we = $urandom_range(1);
        end
        if ($urandom_range(19999) == 0) begin
          smp_abort = 1'b1;
          aborts++;
        end
        if ($urandom_range(199999) == 0) begin
          rst_n = 1'b0;
          repeat ($urandom_range(3) + 1) @(posedge clk);
          #(DRIVE_NS);
          rst_n = 1'b1;
        end
        if (cycles >= limit)
          break;
      end
    end
    $display("RANDOM cycles %0d starts %0d reports %0d aborts %0d", cycles, starts, reports, aborts);
    $finish;
  end

endmodule
