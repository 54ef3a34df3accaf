`timescale 1ns/1ps

module demod_context_tb;

  // CONSTANTS
  localparam int CHANNELS = 32;
  localparam int SAMPLES = 256;
  localparam int BURST_WORDS = 264;
  localparam int BURSTS = 3;
  localparam int LATENCY = 5000;
  localparam int BURST_CYCLES = 576;
  localparam int DISPATCH_WAIT = 16;
  localparam int WAIT_CYCLES = 100;
  localparam int HOLD_CYCLES = 3000;
  localparam int REPORT_WAIT = 12000;
  localparam int APB_TIMEOUT = 2000;
  localparam int WAITING_CHANNEL = 9;
  localparam real PCLK_NS = 20.0;
  localparam real PCLK_PHASE_NS = 3.3371;
  localparam real RESET_NS = 160.0;
  localparam real DRIVE_NS = 1.0;
  localparam real WATCHDOG_NS = 800_000.0;

  localparam logic [11:0] A_CTRL = 12'h000;
  localparam logic [11:0] A_THRESHOLD = 12'h008;
  localparam logic [11:0] A_REFUSED = 12'h014;
  localparam logic [11:0] A_LATENCY = 12'h018;
  localparam logic [11:0] A_SEQUENCE = 12'h01C;
  localparam logic [11:0] A_CONTEXT = 12'h100;
  localparam logic [11:0] A_TABLE = 12'h800;

  // CLOCKS
  real period_ns = 7.51;
  string test_name = "";
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  longint cyc = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  always @(posedge clk)
    cyc = cyc + 1;

  // DUT
  logic s_axis_tvalid = 1'b0, s_axis_tlast = 1'b0, m_axis_tready = 1'b0;
  logic [47:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tuser = '0;
  wire s_axis_tready, m_axis_tvalid, m_axis_tlast;
  wire [63:0] m_axis_tdata;
  logic psel_q = 1'b0, penable_q = 1'b0, apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready, apb_pslverr;
  wire [19:0] scan_out;

  demod dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .s_axis_tvalid(s_axis_tvalid), .s_axis_tready(s_axis_tready), .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser), .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid), .m_axis_tready(m_axis_tready), .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .apb_psel(psel_q & presetn), .apb_penable(penable_q & presetn), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(20'h0), .scan_out(scan_out)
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

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // CASE DATA
  logic [31:0] table_words [0:255];
  logic [31:0] case_contexts [0:32];  // 32 entries, then THRESHOLD
  logic [63:0] in_words [0:BURST_WORDS*BURSTS];
  logic [63:0] exp_words [0:10*BURSTS-1];

  function automatic logic [47:0] sample_word(int burst, int index);
    return in_words[1 + BURST_WORDS*burst + 1 + index][47:0];
  endfunction

  function automatic int burst_channel(int burst);
    return int'(in_words[1 + BURST_WORDS*burst][39:32]);
  endfunction

  function automatic logic [31:0] entry_after(int burst);
    return exp_words[10*burst + 8][31:0];
  endfunction

  task automatic load_case();
    table_words[255] = '1;
    in_words[0] = '0;
    $readmemh("tests/cases/table.hex", table_words);
    $readmemh("tests/cases/short_ctx.hex", case_contexts);
    $readmemh("tests/cases/short_in.hex", in_words);
    $readmemh("tests/cases/short_exp.hex", exp_words);
    if (table_words[255] == '1 || in_words[0] != 64'(BURSTS) || burst_channel(2) == WAITING_CHANNEL) begin
      fail("tests/cases/table.hex or the short case is missing or not the one this bench was written for");
      finish_run();
    end
  endtask

  // CLOCK STEPS
  task automatic clk_tick();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic pclk_tick();
    @(posedge pclk);
    #(DRIVE_NS);
  endtask

  // APB MASTER
  int apb_resets = 0;
  bit monitor_on = 1'b0;

  // An access that presetn cuts off returns with done low.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, output bit done);
    int resets = apb_resets;
    int waited = 0;
    read_data = '0;
    error = 1'b0;
    done = 1'b0;
    pclk_tick();
    psel_q = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    pclk_tick();
    penable_q = 1'b1;
    while (!done && apb_resets == resets) begin
      @(negedge pclk);
      if (apb_resets == resets && apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        done = 1'b1;
      end
      pclk_tick();
      if (++waited > APB_TIMEOUT) begin
        fail($sformatf("APB access to 0x%03h never completed", address));
        finish_run();
      end
    end
    psel_q = 1'b0;
    penable_q = 1'b0;
  endtask

  function automatic string outcome(bit done, bit error);
    if (!done)
      return "not completed";
    return error ? "refused" : "completed";
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit done;
    apb_access(1'b1, address, data, read_data, error, done);
    if (!done || error)
      fail($sformatf("APB write of %h to 0x%03h %s", data, address, outcome(done, error)));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    bit error;
    bit done;
    apb_access(1'b0, address, '0, data, error, done);
    if (!done || error)
      fail($sformatf("read of %s %s", name, outcome(done, error)));
    else if (data !== expected)
      fail($sformatf("%s read %h, expected %h", name, data, expected));
  endtask

  function automatic logic [11:0] context_address(int channel);
    return A_CONTEXT + 12'(4*channel);
  endfunction

  always @(negedge pclk)
    if (monitor_on && !presetn && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      fail("apb_pready or apb_pslverr high during presetn");

  // SOURCE
  typedef struct {int burst; int channel; int lane; longint last_cyc;} report_t;

  report_t reports[$];
  longint burst_offered = 0;
  longint burst_first = 0;
  longint burst_last = 0;

  // The source never waits: s_axis_tvalid stays high from the first sample to the last. The
  // lane is the one that the report must name, the lowest idle when the burst starts.
  task automatic send_burst(int burst, int lane);
    bit taken;
    burst_offered = -1;
    for (int i = 0; i < SAMPLES; i++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = sample_word(burst, i);
      s_axis_tuser = 8'(burst_channel(burst));
      s_axis_tlast = i == SAMPLES - 1;
      do begin
        @(negedge clk);
        if (burst_offered < 0)
          burst_offered = cyc;
        taken = s_axis_tready === 1'b1;
        if (taken && i == 0) begin
          burst_first = cyc;
          reports.push_back('{burst: burst, channel: burst_channel(burst), lane: lane, last_cyc: -1});
        end
        if (taken && i == SAMPLES - 1) begin
          burst_last = cyc;
          reports[reports.size() - 1].last_cyc = cyc;
        end
        clk_tick();
      end while (!taken);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // REPORT MONITOR
  int beat = 0;
  int reports_done = 0;
  logic [7:0] sequence_count = 8'd0;
  bit header_seen = 1'b0;
  bit report_wrong = 1'b0;
  longint previous_done = 0;
  longint header_taken[CHANNELS] = '{default: -1};
  logic held_valid = 1'b0;
  logic [64:0] held_beat = '0;

  always @(negedge clk)
    if (monitor_on)
      report_step();

  function automatic void report_step();
    report_t r;
    logic [63:0] expected;
    if (held_valid && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== held_beat))
      fail("report beat withdrawn or changed before it was taken");
    held_valid = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    held_beat = {m_axis_tlast, m_axis_tdata};
    if (m_axis_tvalid !== 1'b1)
      return;
    if (reports.size() == 0 || reports[0].last_cyc < 0) begin
      fail("m_axis_tvalid high with no report due");
      return;
    end
    r = reports[0];

    // Header offer time
    if (beat == 0 && !header_seen) begin
      header_seen = 1'b1;
      if (previous_done < r.last_cyc + LATENCY && cyc != r.last_cyc + LATENCY)
        fail($sformatf("header of channel %0d offered %0d cycles after its last sample, expected %0d",
                       r.channel, cyc - r.last_cyc, LATENCY));
    end
    if (m_axis_tready !== 1'b1)
      return;

    // Only the first wrong beat of a report is told, since a wrong context changes every peak.
    if (beat == 0) begin
      expected = {8'hA5, sequence_count, 3'b000, 5'(r.channel), 6'b000000, 2'(r.lane),
                  in_words[1 + BURST_WORDS*r.burst][31:0]};
      header_taken[r.channel] = cyc;
      sequence_count++;
    end else begin
      expected = exp_words[10*r.burst + beat - 1];
    end
    if ((m_axis_tdata !== expected || m_axis_tlast !== (beat == 8)) && !report_wrong) begin
      report_wrong = 1'b1;
      fail($sformatf("beat %0d of the report of channel %0d: expected %h last %b, got %h last %b", beat + 1,
                     r.channel, expected, beat == 8, m_axis_tdata, m_axis_tlast));
    end
    beat++;
    if (beat == 9) begin
      report_wrong = 1'b0;
      beat = 0;
      header_seen = 1'b0;
      previous_done = cyc;
      void'(reports.pop_front());
      reports_done++;
    end
  endfunction

  // With header set, also waits for the next report's header to be on offer.
  task automatic wait_reports(int count, bit header);
    int waited = 0;
    while (reports_done < count || (header && !header_seen)) begin
      if (++waited > REPORT_WAIT) begin
        fail($sformatf("report %0d never %s", reports_done + 1, header ? "offered" : "taken"));
        finish_run();
      end
      clk_tick();
    end
  endtask

  // SET-UP
  task automatic set_up();
    load_case();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    clk_tick();
    monitor_on = 1'b1;
    for (int w = 0; w < 256; w++)
      reg_write(A_TABLE + 12'(4*w), table_words[w]);
    reg_write(A_THRESHOLD, case_contexts[CHANNELS]);
    for (int e = 0; e < CHANNELS; e++)
      reg_write(context_address(e), case_contexts[e]);
    reg_write(A_CTRL, 32'h1);
  endtask

  // CONTEXT WRITE BEHIND A HELD HEADER
  // The write goes to the core while the header is held, the burst follows once the write
  // waits there, and the header is taken HOLD_CYCLES after the burst is offered.
  task automatic burst_behind_write(int burst, int lane, int channel, logic [31:0] value,
                                    output bit error, output bit done, output longint done_cyc);
    logic [31:0] read_data;
    bit finished = 1'b0;
    fork
      begin
        apb_access(1'b1, context_address(channel), value, read_data, error, done);
        finished = 1'b1;
        done_cyc = cyc;
      end
      begin
        repeat (WAIT_CYCLES) clk_tick();
        if (finished)
          fail($sformatf("CONTEXT[%0d] write completed while a header of channel %0d was on offer", channel,
                         reports[0].channel));
        fork
          send_burst(burst, lane);
          begin
            repeat (HOLD_CYCLES) clk_tick();
            m_axis_tready = 1'b1;
          end
        join
      end
    join
    if (burst_first - burst_offered > DISPATCH_WAIT)
      fail($sformatf("first sample of channel %0d held off %0d cycles with lanes idle and the channel free",
                     burst_channel(burst), burst_first - burst_offered));
    if (burst_last - burst_first > BURST_CYCLES)
      fail($sformatf("burst of channel %0d with CONTEXT[%0d] waiting: 256 samples took %0d cycles, limit %0d",
                     burst_channel(burst), channel, burst_last - burst_first, BURST_CYCLES));
    else
      $display("NOTE test=%s: burst of channel %0d with CONTEXT[%0d] waiting: 256 samples in %0d cycles",
               test_name, burst_channel(burst), channel, burst_last - burst_first);
  endtask

  // WAITING WRITE AGAINST DISPATCH
  task automatic test_wait_dispatch();
    logic [31:0] waiting_value = 32'h5A09_0990;
    logic [31:0] racing_value = 32'h3C1E_A5C3;
    bit error;
    bit done;
    longint done_cyc;
    set_up();

    // Other channel's burst
    send_burst(0, 0);
    wait_reports(0, 1'b1);
    burst_behind_write(1, 1, WAITING_CHANNEL, waiting_value, error, done, done_cyc);
    if (!done || error)
      fail($sformatf("CONTEXT[%0d] write %s, expected completed once the header of channel %0d was taken",
                     WAITING_CHANNEL, outcome(done, error), burst_channel(0)));
    else if (done_cyc <= header_taken[burst_channel(0)])
      fail($sformatf("CONTEXT[%0d] write completed before the header of channel %0d was taken",
                     WAITING_CHANNEL, burst_channel(0)));
    reg_expect(context_address(WAITING_CHANNEL), waiting_value, $sformatf("CONTEXT[%0d]", WAITING_CHANNEL));

    // Same channel's burst
    wait_reports(1, 1'b0);
    m_axis_tready = 1'b0;
    reg_expect(A_REFUSED, 32'd0, "REFUSED before the overtaken write");
    wait_reports(1, 1'b1);
    burst_behind_write(2, 0, burst_channel(2), racing_value, error, done, done_cyc);
    if (!done || !error)
      fail($sformatf("CONTEXT[%0d] write %s, expected refused: a burst of channel %0d started while it waited",
                     burst_channel(2), outcome(done, error), burst_channel(2)));
    reg_expect(A_REFUSED, 32'd1, "REFUSED after the overtaken write");

    // Entries after the reports
    wait_reports(BURSTS, 1'b0);
    for (int b = 0; b < BURSTS; b++)
      reg_expect(context_address(burst_channel(b)), entry_after(b),
                 $sformatf("CONTEXT[%0d] after its report", burst_channel(b)));
    reg_expect(context_address(WAITING_CHANNEL), waiting_value, $sformatf("CONTEXT[%0d]", WAITING_CHANNEL));
    reg_expect(A_SEQUENCE, 32'(BURSTS), "SEQUENCE");
  endtask

  // APB RESET WHILE A WRITE WAITS
  task automatic test_apb_reset_wait();
    logic [31:0] waiting_value = 32'hC0DE_0909;
    logic [31:0] read_data;
    bit error;
    bit done = 1'b0;
    set_up();

    // Write behind the header
    send_burst(0, 0);
    wait_reports(0, 1'b1);
    fork
      apb_access(1'b1, context_address(WAITING_CHANNEL), waiting_value, read_data, error, done);
      begin
        repeat (WAIT_CYCLES) clk_tick();
        if (done)
          fail($sformatf("CONTEXT[%0d] write completed while a header of channel %0d was on offer",
                         WAITING_CHANNEL, burst_channel(0)));
        presetn = 1'b0;
        apb_resets++;
        psel_q = 1'b0;
        penable_q = 1'b0;
        #(RESET_NS);
        presetn = 1'b1;
      end
    join

    // First access after presetn
    fork
      reg_expect(A_LATENCY, 32'(LATENCY), "LATENCY, first access after presetn");
      begin
        repeat (WAIT_CYCLES) clk_tick();
        m_axis_tready = 1'b1;
      end
    join

    // Entries after the report
    wait_reports(1, 1'b0);
    reg_expect(context_address(WAITING_CHANNEL), waiting_value,
               $sformatf("CONTEXT[%0d] after presetn cut off its write", WAITING_CHANNEL));
    reg_expect(context_address(burst_channel(0)), entry_after(0),
               $sformatf("CONTEXT[%0d] after its report", burst_channel(0)));
    reg_expect(A_REFUSED, 32'd0, "REFUSED");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "wait_dispatch";
    case (test_name)
      "wait_dispatch": test_wait_dispatch();
      "apb_reset_wait": test_apb_reset_wait();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
