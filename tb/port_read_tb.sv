`timescale 1ns/1ps

module demod_lane_port_read_tb;

  // CONSTANTS
  localparam int SAMPLES = 256;
  localparam int BURST_WORDS = 264;
  localparam int MAX_BURSTS = 8;
  localparam int REPORT_LIMIT = 4980;      // last sample to the lane's report
  localparam int READ_WAIT = 8;            // cycles from a table read to its word on tbl_rdata
  localparam int RESET_CYCLES = 22;        // 160 ns at the core clock
  localparam int IDLE_HOLD = 32;
  localparam real DRIVE_NS = 1.0;

  // CLOCK AND RESET
  real period_ns = 7.51;
  string test_name = "port_read";
  int seed = 1;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  longint cyc = 0;

  always @(posedge clk)
    cyc = cyc + 1;

  // DUT PORTS
  logic smp_start = 1'b0;
  logic [15:0] smp_offset = '0;
  logic [15:0] smp_phase = '0;
  logic smp_valid = 1'b0;
  logic [47:0] smp_data = '0;
  wire smp_ready;
  logic smp_abort = 1'b0;
  wire smp_idle;
  wire rpt_valid;
  logic rpt_ready = 1'b1;
  wire [63:0] rpt_data;
  wire rpt_last;
  wire [15:0] rpt_offset;
  wire [15:0] rpt_phase;
  logic tbl_en = 1'b0;
  logic tbl_we = 1'b0;
  logic [7:0] tbl_addr = '0;
  logic [31:0] tbl_wdata = '0;
  wire [31:0] tbl_rdata;
  logic [31:0] cfg_threshold = '0;
  wire [3:0] scan_out;

  demod_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_start(smp_start),
    .smp_offset(smp_offset),
    .smp_phase(smp_phase),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_ready(smp_ready),
    .smp_abort(smp_abort),
    .smp_idle(smp_idle),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last),
    .rpt_offset(rpt_offset),
    .rpt_phase(rpt_phase),
    .tbl_en(tbl_en),
    .tbl_we(tbl_we),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_rdata(tbl_rdata),
    .cfg_threshold(cfg_threshold),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(4'h0),
    .scan_out(scan_out)
  );

  // FAILURES
  int errors = 0;

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test=%s: %0d errors", test_name, errors);
    $finish;
  endfunction

  function automatic void fail(string what);
    errors++;
    $display("BENCH FAIL test=%s time=%0.3f ns cycle=%0d: %s", test_name, $realtime, cyc, what);
    if (errors >= 8)
      finish_run();
  endfunction

  function automatic void note(string what);
    $display("NOTE test=%s cycle=%0d: %s", test_name, cyc, what);
  endfunction

  // CASE DATA
  logic [31:0] table_words [0:255];
  logic [31:0] ctx_words [0:32];
  logic [63:0] in_words [0:BURST_WORDS*MAX_BURSTS];
  logic [63:0] exp_words [0:10*MAX_BURSTS-1];
  int burst_count = 0;

  task automatic need_file(string path);
    int fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("missing case file %s", path));
      finish_run();
    end
    $fclose(fd);
  endtask

  task automatic load_case(string name);
    string base = {"tests/cases/", name};
    need_file("tests/cases/table.hex");
    need_file({base, "_ctx.hex"});
    need_file({base, "_in.hex"});
    need_file({base, "_exp.hex"});
    foreach (table_words[w])
      table_words[w] = '1;
    foreach (in_words[i])
      in_words[i] = '1;
    foreach (exp_words[i])
      exp_words[i] = '1;
    $readmemh("tests/cases/table.hex", table_words);
    $readmemh({base, "_ctx.hex"}, ctx_words);
    $readmemh({base, "_in.hex"}, in_words);
    $readmemh({base, "_exp.hex"}, exp_words);
    burst_count = int'(in_words[0]);
    if (table_words[255] == '1 || burst_count < 2 || burst_count > MAX_BURSTS
        || in_words[BURST_WORDS*burst_count] != 0 || exp_words[10*burst_count - 1][63:32] != 0) begin
      fail($sformatf("case %s: files malformed, or not 2 to %0d bursts", name, MAX_BURSTS));
      finish_run();
    end
    cfg_threshold = ctx_words[32];
  endtask

  // CLOCK STEPS
  task automatic tick();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) tick();
  endtask

  // READ-BACK WORD
  // tbl_rdata must hold the word of the last port read, or 0 from reset until the first
  // read. Only during a read's own wait may it move, once, from the old word to the new.
  // A wrong word fails once where it appears, and the stretch is summed up at its check point.
  logic [31:0] held_word = '0;
  logic [31:0] landing_word = '0;
  bit landing = 1'b0;
  int moves = 0;
  logic [31:0] last_seen = '0;
  bit wrong = 1'b0;
  longint held_cycles = 0;
  longint wrong_cycles = 0;
  int wrong_changes = 0;

  always @(negedge clk) begin
    bit bad;
    string what;
    if (landing) begin
      if (tbl_rdata !== last_seen)
        moves++;
      bad = (tbl_rdata !== held_word && tbl_rdata !== landing_word) || moves > 1;
      what = $sformatf("tbl_rdata %h, moved %0d times during a read of %h, old word %h",
                       tbl_rdata, moves, landing_word, held_word);
    end else begin
      bad = tbl_rdata !== held_word;
      what = $sformatf("tbl_rdata changed to %h with no read, last read-back %h (smp_idle %b)",
                       tbl_rdata, held_word, smp_idle);
    end
    if (bad) begin
      if (!wrong)
        fail(what);
      else if (tbl_rdata !== last_seen)
        wrong_changes++;
      wrong_cycles++;
    end else begin
      held_cycles++;
    end
    wrong = bad;
    last_seen = tbl_rdata;
  end

  task automatic check_point(string where);
    if (wrong_cycles != 0)
      fail($sformatf("%s: tbl_rdata wrong in %0d cycles, with %0d further changes", where, wrong_cycles, wrong_changes));
    wrong_cycles = 0;
    wrong_changes = 0;
  endtask

  // TABLE PORT
  task automatic table_write(logic [7:0] address, logic [31:0] data);
    tbl_en = 1'b1;
    tbl_we = 1'b1;
    tbl_addr = address;
    tbl_wdata = data;
    tick();
    tbl_en = 1'b0;
    tbl_we = 1'b0;
    tbl_addr = $urandom;
    tbl_wdata = $urandom;
  endtask

  // The strobe may come in the first cycle after a reset, so it is set up before the edge
  task automatic table_read(logic [7:0] address, string why);
    landing_word = table_words[address];
    last_seen = tbl_rdata;
    moves = 0;
    landing = 1'b1;
    tbl_en = 1'b1;
    tbl_we = 1'b0;
    tbl_addr = address;
    tick();
    tbl_en = 1'b0;
    tbl_addr = $urandom;
    wait_cycles(READ_WAIT);
    if (tbl_rdata !== table_words[address])
      fail($sformatf("TABLE[%0d] %s: read %h, expected %h", address, why, tbl_rdata, table_words[address]));
    held_word = table_words[address];
    landing = 1'b0;
  endtask

  task automatic load_table();
    for (int w = 0; w < 256; w++)
      table_write(8'(w), table_words[w]);
  endtask

  // RESET
  // The read-back register clears at once, and the table keeps its words
  task automatic reset_lane(string why);
    smp_valid = 1'b0;
    smp_start = 1'b0;
    rst_n = 1'b0;
    held_word = '0;
    #(0.5);
    if (tbl_rdata !== '0)
      fail($sformatf("tbl_rdata %h during the reset %s, expected 0", tbl_rdata, why));
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
  endtask

  // BURST
  longint last_sample_cyc = -1;

  function automatic logic [31:0] applied_header(int burst);
    return in_words[1 + BURST_WORDS*burst][31:0];
  endfunction

  function automatic logic [47:0] sample_word(int burst, int index);
    return in_words[1 + BURST_WORDS*burst + 1 + index][47:0];
  endfunction

  task automatic send_burst(int burst);
    logic [31:0] header = applied_header(burst);
    bit taken;
    if (smp_idle !== 1'b1)
      fail($sformatf("burst %0d: smp_idle low before the start", burst));
    smp_offset = header[31:16];
    smp_phase = header[15:0];
    smp_start = 1'b1;
    tick();
    smp_start = 1'b0;
    smp_offset = $urandom;
    smp_phase = $urandom;
    for (int i = 0; i < SAMPLES; i++) begin
      smp_valid = 1'b1;
      smp_data = sample_word(burst, i);
      do begin
        @(negedge clk);
        taken = smp_ready;
        tick();
      end while (!taken);
      last_sample_cyc = cyc;
    end
    smp_valid = 1'b0;
    smp_data = $urandom;
  endtask

  // REPORT
  bit report_expected = 1'b0;

  always @(negedge clk)
    if (rst_n && rpt_valid === 1'b1 && !report_expected)
      fail("rpt_valid high with no report due");

  task automatic take_report(int burst);
    logic [31:0] after = exp_words[10*burst + 8][31:0];
    int waited = 0;
    report_expected = 1'b1;
    while (rpt_valid !== 1'b1) begin
      tick();
      waited++;
      if (waited > REPORT_LIMIT + 100) begin
        fail($sformatf("no report for burst %0d", burst));
        finish_run();
      end
    end
    if (cyc - last_sample_cyc > REPORT_LIMIT)
      fail($sformatf("report of burst %0d began %0d cycles after its last sample, limit %0d",
                     burst, cyc - last_sample_cyc, REPORT_LIMIT));
    for (int p = 0; p < 8; p++) begin
      @(negedge clk);
      if (rpt_valid !== 1'b1)
        fail($sformatf("rpt_valid low on beat %0d of burst %0d", p, burst));
      if (rpt_data !== exp_words[10*burst + p])
        fail($sformatf("peak %0d of burst %0d: expected %h got %h", p, burst, exp_words[10*burst + p], rpt_data));
      if (rpt_last !== (p == 7))
        fail($sformatf("rpt_last %b on beat %0d of burst %0d", rpt_last, p, burst));
      if (rpt_offset !== after[15:0] || rpt_phase !== after[31:16])
        fail($sformatf("context update of burst %0d: expected offset %h phase %h, got %h %h",
                       burst, after[15:0], after[31:16], rpt_offset, rpt_phase));
      tick();
    end
    report_expected = 1'b0;
    wait_cycles(2);
    if (smp_idle !== 1'b1)
      fail($sformatf("smp_idle low after the report of burst %0d", burst));
  endtask

  // READ-BACK THROUGH BURSTS AND RESETS
  // The table port is left quiet while the lane is busy, so the lane's own table reads
  // (dechirp, twiddles, kernel) are the only reads. None of them may reach tbl_rdata.
  task automatic test_port_read();
    load_case("short");

    // loading
    load_table();
    check_point("table loaded, no read yet");
    table_read(8'd5, "after loading");
    table_write(8'd6, table_words[6]);
    wait_cycles(IDLE_HOLD);
    check_point("read and write at idle");

    // whole burst, table port quiet
    send_burst(0);
    take_report(0);
    wait_cycles(IDLE_HOLD);
    check_point("burst 0 and the idle cycles after it");
    table_read(8'd200, "after burst 0");
    check_point("read after burst 0");

    // reset in the transform
    send_burst(1);
    wait_cycles(1100);
    reset_lane("in the transform of burst 1");
    wait_cycles(IDLE_HOLD);
    if (smp_idle !== 1'b1)
      fail("smp_idle low after the reset in burst 1");
    check_point("reset in the transform of burst 1");
    table_read(8'd128, "after the reset in burst 1");

    // read in the first cycle after a reset
    reset_lane("at idle");
    table_read(8'd255, "in the first cycle after a reset");
    check_point("reads after the resets");

    // burst after the resets
    send_burst(1);
    take_report(1);
    wait_cycles(IDLE_HOLD);
    check_point("burst 1 and the idle cycles after it");
    table_read(8'd191, "after burst 1");
    check_point("read after burst 1");
    note($sformatf("tbl_rdata matched the last read-back in %0d cycles", held_cycles));
  endtask

  // RUNS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.51;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "port_read";
    void'($urandom(seed));
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(5.0e5);
        fail("watchdog: the run did not finish");
        finish_run();
      end
    join_none

    // The reset falls after time 0, so the read-back register, whose clock is gated off,
    // sees an edge on its asynchronous reset and leaves its random start value.
    #(DRIVE_NS);
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(2);
    case (test_name)
      "port_read": test_port_read();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
