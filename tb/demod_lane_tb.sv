`timescale 1ns/1ps

module demod_lane_tb;

  // CONSTANTS
  localparam int SAMPLES = 256;
  localparam int BURST_WORDS = 264;
  localparam int MAX_BURSTS = 8;
  localparam int REPORT_LIMIT = 4980;      // last sample to the lane's report
  localparam int READ_WAIT = 8;            // cycles from a table read to its word on tbl_rdata
  localparam int IDLE_WAIT = 4;            // cycles from an abort to smp_idle
  localparam real DRIVE_NS = 1.0;

  // CLOCK AND RESET
  real period_ns = 7.51;
  string test_name = "busy_port";
  int seed = 1;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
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
    if (table_words[255] == '1 || burst_count < 1 || burst_count > MAX_BURSTS
        || in_words[BURST_WORDS*burst_count] != 0 || exp_words[10*burst_count - 1][63:32] != 0) begin
      fail($sformatf("case %s: files malformed or longer than %0d bursts", name, MAX_BURSTS));
      finish_run();
    end
    cfg_threshold = ctx_words[32];
  endtask

  function automatic logic [31:0] applied_header(int burst);
    return in_words[1 + BURST_WORDS*burst][31:0];
  endfunction

  function automatic logic [47:0] sample_word(int burst, int index);
    return in_words[1 + BURST_WORDS*burst + 1 + index][47:0];
  endfunction

  // CLOCK STEPS
  task automatic tick();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) tick();
  endtask

  task automatic reset_lane();
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(2);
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
  endtask

  task automatic table_read(logic [7:0] address, output logic [31:0] data);
    tbl_en = 1'b1;
    tbl_we = 1'b0;
    tbl_addr = address;
    tick();
    tbl_en = 1'b0;
    wait_cycles(READ_WAIT);
    data = tbl_rdata;
  endtask

  task automatic table_expect(logic [7:0] address, string why);
    logic [31:0] data;
    table_read(address, data);
    if (data !== table_words[address])
      fail($sformatf("TABLE[%0d] %s: read %h, expected %h", address, why, data, table_words[address]));
  endtask

  task automatic load_table();
    int words[6] = '{0, 127, 128, 191, 192, 255};
    for (int w = 0; w < 256; w++)
      table_write(8'(w), table_words[w]);
    foreach (words[i])
      table_expect(8'(words[i]), "after loading");
  endtask

  // BURST
  longint last_sample_cyc = -1;

  // Sends the samples of one burst. With stop_at >= 0 the burst is aborted in the cycle in
  // which sample stop_at would be offered, or stop_after cycles after the last sample.
  task automatic send_burst(int burst, int stop_at, int stop_after);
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
      if (i == stop_at) begin
        abort_lane(burst, $sformatf("at sample %0d", i));
        return;
      end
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
    if (stop_after >= 0) begin
      wait_cycles(stop_after);
      abort_lane(burst, $sformatf("%0d cycles after its last sample", stop_after));
    end
  endtask

  task automatic abort_lane(int burst, string when);
    smp_valid = 1'b0;
    smp_abort = 1'b1;
    tick();
    smp_abort = 1'b0;
    for (int i = 0; i < IDLE_WAIT && smp_idle !== 1'b1; i++)
      tick();
    if (smp_idle !== 1'b1)
      fail($sformatf("burst %0d aborted %s: smp_idle low %0d cycles later", burst, when, IDLE_WAIT));
    note($sformatf("burst %0d aborted %s", burst, when));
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
    note($sformatf("report of burst %0d began %0d cycles after its last sample", burst, cyc - last_sample_cyc));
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

  // TABLE ACCESS WHILE BUSY
  // While the lane runs a burst, read and write strobes on the table port must leave the
  // table and the read-back word alone. The strobes start once smp_idle is low, since the
  // lane still serves the port in the cycle of its start.
  logic [31:0] held_word;
  bit poking = 1'b0;
  bit poke_stop = 1'b0;
  int poke_reads = 0;
  int poke_writes = 0;
  logic [7:0] poked[$];

  task automatic poke_table();
    poking = 1'b1;
    while (!poke_stop) begin
      if (smp_idle === 1'b0 && $urandom_range(15) == 0) begin
        tbl_addr = $urandom;
        tbl_we = $urandom_range(3) == 0;
        tbl_wdata = ~table_words[tbl_addr];
        tbl_en = 1'b1;
        if (tbl_we) begin
          poked.push_back(tbl_addr);
          poke_writes++;
        end else begin
          poke_reads++;
        end
        tick();
        tbl_en = 1'b0;
        tbl_we = 1'b0;
      end else begin
        tick();
      end
    end
    poking = 1'b0;
  endtask

  always @(negedge clk)
    if (poking && tbl_rdata !== held_word)
      fail($sformatf("tbl_rdata changed to %h while the lane was busy, last read-back %h", tbl_rdata, held_word));

  task automatic test_busy_port();
    load_case("short");
    load_table();
    table_read(8'd5, held_word);
    if (held_word !== table_words[5])
      fail($sformatf("TABLE[5] read %h, expected %h", held_word, table_words[5]));
    poke_stop = 1'b0;
    fork
      poke_table();
    join_none
    send_burst(0, -1, -1);
    take_report(0);
    poke_stop = 1'b1;
    while (poking)
      tick();
    note($sformatf("%0d reads and %0d writes offered to the table while busy", poke_reads, poke_writes));
    if (poke_reads < 100 || poke_writes < 30)
      fail("too few table strobes while busy");
    foreach (poked[i])
      table_expect(poked[i], "after a write while busy");
    table_expect(8'd200, "after the burst");

    // second burst on the unchanged table
    send_burst(1, -1, -1);
    take_report(1);
  endtask

  // ABORTS
  // Each aborted burst is followed at once by a good one, which must report as if the
  // aborted burst had never run. The points cover the intake, the transform, the scan,
  // gather and fit of the first peak, a later subtraction and the last peak.
  task automatic test_abort();
    int stop_after[6] = '{40, 1100, 2150, 2390, 3440, 4700};
    load_case("short");
    load_table();
    send_burst(2, 100, -1);
    send_burst(0, -1, -1);
    take_report(0);
    foreach (stop_after[i]) begin
      send_burst(i % burst_count, -1, stop_after[i]);
      send_burst((i + 1) % burst_count, -1, -1);
      take_report((i + 1) % burst_count);
    end
  endtask

  // RUNS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.51;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "busy_port";
    void'($urandom(seed));
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(2.0e6);
        fail("watchdog: the run did not finish");
        finish_run();
      end
    join_none
    reset_lane();
    case (test_name)
      "busy_port": test_busy_port();
      "abort": test_abort();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
