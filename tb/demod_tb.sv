`timescale 1ns/1ps

module demod_tb;

  // CONSTANTS
  localparam int LANES = 4;
  localparam int CHANNELS = 32;
  localparam int SAMPLES = 256;
  localparam int LATENCY = 5000;
  localparam int INTERVAL_LIMIT = 1408;
  localparam int LATENCY_LIMIT = 5700;
  localparam int RATE_FROM = 15;           // 240 samples at 4 per 9 cycles
  localparam int RATE_SPAN = 540;
  localparam int BURST_WORDS = 264;
  localparam int MAX_BURSTS = 128;
  localparam real RESET_NS = 160.0;
  localparam real PCLK_NS = 20.0;
  localparam real DRIVE_NS = 1.0;          // inputs change this long after a rising edge
  localparam int FREE_WINDOW = 16;         // cycles a lane or channel may take to show free
  localparam int ABORT_WINDOW = 32;        // the same after a bad burst stops its lane
  localparam int DISPATCH_WAIT = 16;
  localparam int APB_TIMEOUT = 400;
  localparam int TAIL_SAMPLES = 8;         // last samples of a burst that may follow a pause
  localparam logic [31:0] THRESHOLD_RESET = 32'h0100_0000;

  localparam logic [11:0] A_CTRL = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h004;
  localparam logic [11:0] A_THRESHOLD = 12'h008;
  localparam logic [11:0] A_TABLE_LANE = 12'h00C;
  localparam logic [11:0] A_BAD_BURSTS = 12'h010;
  localparam logic [11:0] A_REFUSED = 12'h014;
  localparam logic [11:0] A_LATENCY = 12'h018;
  localparam logic [11:0] A_SEQUENCE = 12'h01C;
  localparam logic [11:0] A_CONTEXT = 12'h100;
  localparam logic [11:0] A_TABLE = 12'h800;

  localparam int GOOD = 0;
  localparam int BAD_TAG = 1;
  localparam int EARLY = 2;
  localparam int LATE = 3;
  localparam int MISSING = 4;
  localparam int CUT = 5;                  // a good burst that a reset cuts off before its report

  localparam int CORE = 0;
  localparam int APB = 1;
  localparam int BOTH = 2;

  // CLOCKS AND RESETS
  real period_ns = 7.51;
  real pclk_phase_ns = 0.0;
  int seed = 1;
  string test_name = "workload";
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  real last_pclk_rise = -1.0;
  real last_clk_rise = -1.0;

  always @(posedge pclk) last_pclk_rise = $realtime;
  always @(posedge clk) last_clk_rise = $realtime;

  // DUT PORTS
  logic source_valid = 1'b0;
  logic [47:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tvalid = source_valid & rst_n;
  wire s_axis_tready;
  logic m_axis_tready = 1'b1;
  wire m_axis_tvalid;
  wire [63:0] m_axis_tdata;
  wire m_axis_tlast;
  logic psel_q = 1'b0;
  logic penable_q = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire apb_psel = psel_q & presetn;
  wire apb_penable = penable_q & presetn;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_mode = 1'b0;
  wire [19:0] scan_out;
  int source_id = -1;                      // burst and sample that the stream carries
  int source_index = 0;

  demod dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(20'h0),
    .scan_out(scan_out)
  );

  // CASE DATA
  logic [31:0] table_words [0:255];
  logic [31:0] ctx_words [0:32];
  logic [63:0] in_words [0:BURST_WORDS*MAX_BURSTS];
  logic [63:0] exp_words [0:10*MAX_BURSTS-1];
  int burst_count = 0;
  string case_name = "";

  function automatic logic [47:0] sample_word(int burst, int index);
    return in_words[1 + BURST_WORDS*burst + 1 + index][47:0];
  endfunction

  function automatic logic [31:0] applied_header(int burst);
    return in_words[1 + BURST_WORDS*burst][31:0];
  endfunction

  function automatic int burst_tag(int burst);
    return int'(in_words[1 + BURST_WORDS*burst][39:32]);
  endfunction

  function automatic logic [31:0] context_word(logic [31:0] header);
    return {header[15:0], header[31:16]};
  endfunction

  function automatic logic [31:0] context_after(int burst);
    return exp_words[10*burst + 8][31:0];
  endfunction

  // FAILURES
  int errors = 0;
  int max_errors = 8;
  longint cyc = 0;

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
    if (errors >= max_errors)
      finish_run();
  endfunction

  function automatic void note(string what);
    $display("NOTE test=%s time=%0.3f ns cycle=%0d: %s", test_name, $realtime, cyc, what);
  endfunction

  // BENCH MODEL
  typedef struct {
    int kind;
    int burst;
    int second;                            // burst whose samples follow sample 255
    int tag;
    int length;
    int last_at;                           // sample carrying tlast, -1 for none
    int gap_pct;
    int pre_gap;
    int tail_gap;                          // longest pause before each of the last samples
  } burst_t;

  typedef struct {
    int id;
    int burst;
    int chan;
    longint dispatch_cyc;
    longint last_cyc;
    longint due;
    logic [31:0] applied;
    logic [31:0] after;
  } report_t;

  typedef struct {
    int id;
    logic [3:0] cand;                      // lanes that may hold the burst
    longint dispatch_cyc;
  } held_t;

  burst_t bursts[$];
  int source_queue[$];
  bit source_busy = 1'b0;
  report_t reports[$];
  held_t held[$];
  longint lane_free_by[LANES];
  logic [31:0] ctx_model[CHANNELS];
  logic [31:0] ctx_prior[CHANNELS];
  longint ctx_changed[CHANNELS];
  bit chan_busy[CHANNELS];
  longint chan_header[CHANNELS];
  longint chan_free_by[CHANNELS];
  logic [7:0] sequence_model = 8'd0;
  int bad_model = 0;
  int refused_model = 0;
  bit enable_sure = 1'b0;
  bit disable_sure = 1'b1;
  int beat_index = 0;
  bit valid_reported = 1'b0;
  longint header_cycles[$];
  longint dispatch_of[int];
  longint header_of[int];
  longint first_sample_cyc = 0;
  longint rate_from_cyc = 0;
  int latency_max = 0;
  bit latency_exact = 1'b0;
  bit stream_active = 1'b0;
  int stream_id = -1;
  longint stream_quiet_since = 0;
  longint last_dispatch_cyc = -1;
  int reports_done = 0;
  logic [3:0] lanes_reported = '0;
  int core_resets = 0;
  int apb_resets = 0;
  int hold_count = 0;
  int deferred_id = -1;
  bit monitor_on = 1'b0;

  function automatic void model_reset();
    reports.delete();
    held.delete();
    source_queue.delete();
    beat_index = 0;
    valid_reported = 1'b0;
    sequence_model = 8'd0;
    for (int e = 0; e < CHANNELS; e++) begin
      ctx_model[e] = '0;
      ctx_prior[e] = '0;
      ctx_changed[e] = cyc;
      chan_busy[e] = 1'b0;
      chan_header[e] = -1;
      chan_free_by[e] = cyc + FREE_WINDOW;
    end
    for (int l = 0; l < LANES; l++)
      lane_free_by[l] = cyc + FREE_WINDOW;
    bad_model = 0;
    refused_model = 0;
    enable_sure = 1'b0;
    disable_sure = 1'b1;
    stream_active = 1'b0;
    stream_quiet_since = cyc;
    hold_count = 0;
    deferred_id = -1;
  endfunction

  function automatic void ctx_set(int chan, logic [31:0] value);
    ctx_prior[chan] = ctx_model[chan];
    ctx_model[chan] = value;
    ctx_changed[chan] = cyc;
  endfunction

  function automatic bit ctx_matches(int chan, logic [31:0] value, longint start_cyc);
    return value == ctx_model[chan] || (value == ctx_prior[chan] && ctx_changed[chan] >= start_cyc);
  endfunction

  // LANE MODEL
  function automatic logic [3:0] lanes_held_sure();
    logic [3:0] mask = '0;
    foreach (held[i])
      if ($countones(held[i].cand) == 1)
        mask = mask | held[i].cand;
    return mask;
  endfunction

  function automatic logic [3:0] lanes_idle_sure();
    logic [3:0] mask = '0;
    foreach (held[i])
      mask = mask | held[i].cand;
    for (int l = 0; l < LANES; l++)
      if (cyc <= lane_free_by[l])
        mask[l] = 1'b1;
    return ~mask;
  endfunction

  function automatic int held_index(int id);
    foreach (held[i])
      if (held[i].id == id)
        return i;
    return -1;
  endfunction

  function automatic void lane_take(int id);
    logic [3:0] sure = lanes_held_sure();
    logic [3:0] idle = lanes_idle_sure();
    logic [3:0] cand = '0;
    for (int l = 0; l < LANES; l++) begin
      if (idle[l]) begin
        cand[l] = 1'b1;
        break;
      end
      if (!sure[l])
        cand[l] = 1'b1;
    end
    if (cand == 0) begin
      fail($sformatf("burst %0d started while every lane held a burst whose report had not left", id));
      cand = 4'b1111;
    end
    held.push_back('{id: id, cand: cand, dispatch_cyc: cyc});
  endfunction

  function automatic void lane_seen(int id, int lane);
    int index = held_index(id);
    if (index < 0) begin
      fail($sformatf("bench lost track of burst %0d", id));
      return;
    end
    if (!held[index].cand[lane])
      fail($sformatf("report of burst %0d came from lane %0d, expected one of lanes %b (lowest idle)",
                     id, lane, held[index].cand));
    held[index].cand = 4'b0001 << lane;
    foreach (held[i]) begin
      if (i != index && held[i].dispatch_cyc > held[index].dispatch_cyc && held[i].cand[lane]) begin
        if ($countones(held[i].cand) == 1)
          fail($sformatf("burst %0d went to lane %0d while burst %0d held it", held[i].id, lane, id));
        else
          held[i].cand[lane] = 1'b0;
      end
    end
  endfunction

  function automatic void lane_release(int id, int window);
    int index = held_index(id);
    if (index < 0)
      return;
    for (int l = 0; l < LANES; l++)
      if (held[index].cand[l] && lane_free_by[l] < cyc + window)
        lane_free_by[l] = cyc + window;
    held.delete(index);
  endfunction

  function automatic bit chan_free_sure(int chan);
    return !chan_busy[chan] && cyc > chan_free_by[chan];
  endfunction

  // STREAM MONITOR
  logic snap_rst = 1'b0;
  logic snap_s_valid = 1'b0;
  logic snap_s_ready = 1'b0;
  int snap_id = -1;
  int snap_index = 0;
  logic snap_m_valid = 1'b0;
  logic snap_m_ready = 1'b0;
  logic snap_m_last = 1'b0;
  logic [63:0] snap_m_data = '0;
  logic prev_m_valid = 1'b0;
  logic prev_m_ready = 1'b0;
  logic prev_m_last = 1'b0;
  logic [63:0] prev_m_data = '0;

  // Outputs are sampled on the falling edge and judged on the next rising edge, so the
  // order in which the simulator evaluates flops and bench processes cannot matter.
  always @(negedge clk) begin
    snap_rst = rst_n;
    snap_s_valid = s_axis_tvalid;
    snap_s_ready = s_axis_tready;
    snap_id = source_id;
    snap_index = source_index;
    snap_m_valid = m_axis_tvalid;
    snap_m_ready = m_axis_tready;
    snap_m_last = m_axis_tlast;
    snap_m_data = m_axis_tdata;
  end

  always @(posedge clk) begin
    cyc = cyc + 1;
    if (monitor_on)
      monitor_step();
  end

  function automatic void monitor_step();
    if (!snap_rst) begin
      if (snap_s_ready !== 1'b0)
        fail("s_axis_tready high during rst_n");
      if (snap_m_valid !== 1'b0)
        fail("m_axis_tvalid high during rst_n");
      prev_m_valid = 1'b0;
      hold_count = 0;
      return;
    end
    if (!rst_n)
      return;
    stream_step();
    report_step();
  endfunction

  function automatic void stream_step();
    deferred_step();
    if (snap_s_valid && snap_s_ready)
      sample_taken(snap_id, snap_index);
    if (snap_s_valid && !snap_s_ready && snap_index == 0) begin
      burst_t b = bursts[snap_id];
      if (enable_sure && b.kind != BAD_TAG && chan_free_sure(b.tag) && lanes_idle_sure() != 0
          && cyc > stream_quiet_since + FREE_WINDOW)
        hold_count++;
      else
        hold_count = 0;
      if (hold_count == DISPATCH_WAIT + 1)
        fail($sformatf("burst %0d (channel %0d) held off for %0d cycles with ENABLE set, its channel free and lanes %b idle",
                       snap_id, b.tag, DISPATCH_WAIT, lanes_idle_sure()));
    end else begin
      hold_count = 0;
    end
  endfunction

  function automatic bit may_start(int id);
    burst_t b = bursts[id];
    if (disable_sure)
      return 1'b0;
    if (b.kind == BAD_TAG)
      return 1'b1;
    return !chan_busy[b.tag] && cyc > chan_header[b.tag] && lanes_held_sure() != 4'b1111;
  endfunction

  function automatic void start_burst(int id);
    burst_t b = bursts[id];
    if (b.kind == BAD_TAG) begin
      bad_model++;
      return;
    end
    lane_take(id);
    chan_busy[b.tag] = 1'b1;
    dispatch_of[id] = cyc;
    if (b.kind != GOOD)
      return;
    if (context_word(applied_header(b.burst)) != exp_words[10*b.burst + 9][31:0])
      fail($sformatf("case %s burst %0d: applied context differs between the input and expected files",
                     case_name, b.burst));
    if (ctx_model[b.tag] != context_word(applied_header(b.burst)))
      fail($sformatf("bench set-up: channel %0d holds %h but case %s burst %0d needs %h",
                     b.tag, ctx_model[b.tag], case_name, b.burst, context_word(applied_header(b.burst))));
    reports.push_back('{id: id, burst: b.burst, chan: b.tag, dispatch_cyc: cyc, last_cyc: -1, due: -1,
                        applied: applied_header(b.burst), after: context_after(b.burst)});
  endfunction

  // A first sample taken while the burst may not start is an error. The bench then starts
  // the burst in its model once the DUT could have, so that one error does not cascade.
  function automatic void deferred_step();
    if (deferred_id >= 0 && may_start(deferred_id)) begin
      start_burst(deferred_id);
      deferred_id = -1;
    end
  endfunction

  function automatic void sample_taken(int id, int index);
    burst_t b = bursts[id];
    if (index == 0) begin
      stream_active = 1'b1;
      stream_id = id;
      first_sample_cyc = cyc;
      last_dispatch_cyc = cyc;
      if (may_start(id)) begin
        start_burst(id);
      end else begin
        if (disable_sure)
          fail($sformatf("first sample of burst %0d taken while ENABLE was low", id));
        else if (chan_busy[b.tag] || cyc <= chan_header[b.tag])
          fail($sformatf("first sample of burst %0d taken while channel %0d was in flight", id, b.tag));
        else
          fail($sformatf("first sample of burst %0d taken while every lane held a burst whose report had not left", id));
        deferred_id = id;
      end
    end
    if (deferred_id == id && (index == SAMPLES - 1 || index == b.last_at)) begin
      start_burst(id);
      deferred_id = -1;
    end
    if (index == RATE_FROM)
      rate_from_cyc = cyc;
    if (b.kind == GOOD && index == SAMPLES - 1) begin
      for (int i = reports.size() - 1; i >= 0; i--)
        if (reports[i].id == id) begin
          reports[i].last_cyc = cyc;
          reports[i].due = cyc + LATENCY;
        end
      if (b.gap_pct == 0 && b.tail_gap == 0 && cyc - rate_from_cyc > RATE_SPAN)
        fail($sformatf("burst %0d took %0d cycles from sample %0d to sample 255 with the source never waiting, limit %0d",
                       id, cyc - rate_from_cyc, RATE_FROM, RATE_SPAN));
    end
    if ((b.kind == EARLY && index == b.last_at) || ((b.kind == LATE || b.kind == MISSING) && index == SAMPLES - 1)) begin
      bad_model++;
      chan_busy[b.tag] = 1'b0;
      chan_free_by[b.tag] = cyc + ABORT_WINDOW;
      lane_release(id, ABORT_WINDOW);
    end
    if (index == b.last_at) begin
      stream_active = 1'b0;
      stream_quiet_since = cyc;
    end
  endfunction

  // REPORT MONITOR
  function automatic void report_step();
    bit expected;
    if (prev_m_valid && !prev_m_ready) begin
      if (!snap_m_valid)
        fail("m_axis_tvalid dropped before its beat was taken");
      else if (snap_m_data !== prev_m_data || snap_m_last !== prev_m_last)
        fail("m_axis beat changed while it waited for m_axis_tready");
    end
    expected = beat_index > 0 || (reports.size() > 0 && reports[0].due >= 0 && cyc >= reports[0].due);
    if (snap_m_valid !== expected && !valid_reported) begin
      valid_reported = 1'b1;
      if (expected && beat_index > 0)
        fail($sformatf("m_axis_tvalid low in the middle of a report (beat %0d)", beat_index));
      else if (expected)
        fail($sformatf("header of burst %0d not valid at its due cycle %0d (last sample at %0d)",
                       reports[0].id, reports[0].due, reports[0].last_cyc));
      else if (reports.size() > 0 && reports[0].due >= 0)
        fail($sformatf("m_axis_tvalid high %0d cycles before the next report (burst %0d) is due",
                       reports[0].due - cyc, reports[0].id));
      else
        fail("m_axis_tvalid high with no report due");
    end
    if (snap_m_valid && snap_m_ready)
      beat_taken();
    prev_m_valid = snap_m_valid;
    prev_m_ready = snap_m_ready;
    prev_m_last = snap_m_last;
    prev_m_data = snap_m_data;
  endfunction

  function automatic void beat_taken();
    report_t r;
    logic [63:0] expected;
    if (reports.size() == 0) begin
      fail($sformatf("unexpected report beat %h", snap_m_data));
      return;
    end
    r = reports[0];
    if (beat_index == 0) begin
      int lane = int'(snap_m_data[33:32]);
      int latency = int'(cyc - r.last_cyc);
      lane_seen(r.id, lane);
      lanes_reported[lane] = 1'b1;
      expected = {8'hA5, sequence_model, 3'b000, r.chan[4:0], 6'b000000, snap_m_data[33:32], r.applied};
      if (snap_m_data !== expected)
        fail($sformatf("header of burst %0d (case %s burst %0d): expected %h got %h",
                       r.id, case_name, r.burst, expected, snap_m_data));
      if (snap_m_last)
        fail("m_axis_tlast high on a header");
      if (latency > latency_max)
        latency_max = latency;
      if (latency_exact && cyc != r.due)
        fail($sformatf("header of burst %0d left %0d cycles after its last sample, expected %0d",
                       r.id, latency, LATENCY));
      header_cycles.push_back(cyc);
      header_of[r.id] = cyc;
      ctx_set(r.chan, r.after);
      chan_busy[r.chan] = 1'b0;
      chan_header[r.chan] = cyc;
      chan_free_by[r.chan] = cyc + FREE_WINDOW;
      sequence_model = sequence_model + 8'd1;
      valid_reported = 1'b0;
    end else begin
      expected = exp_words[10*r.burst + beat_index - 1];
      if (snap_m_data !== expected)
        fail($sformatf("peak %0d of burst %0d (case %s burst %0d): expected %h got %h",
                       beat_index - 1, r.id, case_name, r.burst, expected, snap_m_data));
      if (snap_m_last !== (beat_index == 8))
        fail($sformatf("m_axis_tlast %0d on beat %0d of a report", snap_m_last, beat_index + 1));
    end
    beat_index++;
    if (beat_index == 9) begin
      beat_index = 0;
      lane_release(r.id, FREE_WINDOW);
      void'(reports.pop_front());
      reports_done++;
    end
  endfunction

  // APB MONITOR
  always @(negedge pclk)
    if (monitor_on && !presetn && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      fail("apb_pready or apb_pslverr high during presetn");

  // CLOCK STEPS
  task automatic clk_tick();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic pclk_tick();
    @(posedge pclk);
    #(DRIVE_NS);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) clk_tick();
  endtask

  task automatic wait_until_cycle(longint target);
    while (cyc < target)
      clk_tick();
  endtask

  // SOURCE
  function automatic int queue_burst(int kind, int burst, int tag, int length, int last_at,
                                     int second, int gap_pct, int pre_gap);
    bursts.push_back('{kind: kind, burst: burst, second: second, tag: tag, length: length,
                       last_at: last_at, gap_pct: gap_pct, pre_gap: pre_gap, tail_gap: 0});
    source_queue.push_back(bursts.size() - 1);
    return bursts.size() - 1;
  endfunction

  function automatic int queue_good(int burst, int tag, int gap_pct);
    return queue_burst(GOOD, burst, tag < 0 ? burst_tag(burst) : tag, SAMPLES, SAMPLES - 1, burst, gap_pct, 0);
  endfunction

  function automatic int queue_tail(int burst, int gap_pct, int tail_gap);
    int id = queue_good(burst, -1, gap_pct);
    bursts[id].tail_gap = tail_gap;
    return id;
  endfunction

  task automatic send_burst(int id);
    burst_t b = bursts[id];
    int resets = core_resets;
    bit taken;
    source_valid = 1'b0;
    s_axis_tlast = 1'b0;
    repeat (b.pre_gap) begin
      clk_tick();
      if (core_resets != resets)
        return;
    end
    for (int i = 0; i < b.length; i++) begin
      while (b.gap_pct > 0 && $urandom_range(99) < b.gap_pct) begin
        source_valid = 1'b0;
        clk_tick();
        if (core_resets != resets)
          return;
      end

      // Pauses among the last samples bring them out of step with the lane's fixed
      // intake slots, which a source that never waits does not do.
      if (b.tail_gap > 0 && i >= SAMPLES - TAIL_SAMPLES && i < SAMPLES && $urandom_range(1) == 1) begin
        source_valid = 1'b0;
        repeat ($urandom_range(b.tail_gap, 1)) begin
          clk_tick();
          if (core_resets != resets)
            return;
        end
      end
      source_valid = 1'b1;
      source_id = id;
      source_index = i;
      s_axis_tdata = i < SAMPLES ? sample_word(b.burst, i) : sample_word(b.second, (i - SAMPLES) % SAMPLES);
      s_axis_tuser = i == 0 ? 8'(b.tag) : 8'($urandom_range(255));
      s_axis_tlast = i == b.last_at;
      do begin
        @(negedge clk);
        taken = s_axis_tready;
        clk_tick();
        if (core_resets != resets) begin
          source_valid = 1'b0;
          s_axis_tlast = 1'b0;
          return;
        end
      end while (!taken);
    end
  endtask

  task automatic source_run();
    int id;
    clk_tick();
    forever begin
      if (source_queue.size() > 0 && rst_n) begin
        id = source_queue.pop_front();
        source_busy = 1'b1;
        send_burst(id);
        source_busy = 1'b0;
      end else begin
        source_valid = 1'b0;
        s_axis_tlast = 1'b0;
        clk_tick();
      end
    end
  endtask

  // SINK
  int sink_low_pct = 0;
  int sink_stall_per_mille = 0;
  int sink_stall_left = 0;
  bit sink_manual = 1'b0;                  // the test drives m_axis_tready itself

  task automatic sink_run();
    forever begin
      clk_tick();
      if (sink_manual) begin
      end else if (sink_stall_left > 0) begin
        sink_stall_left--;
        m_axis_tready = 1'b0;
      end else if (sink_stall_per_mille > 0 && $urandom_range(999) < sink_stall_per_mille) begin
        sink_stall_left = $urandom_range(2500, 200);
        m_axis_tready = 1'b0;
      end else begin
        m_axis_tready = sink_low_pct == 0 || $urandom_range(99) >= sink_low_pct;
      end
    end
  endtask

  // APB MASTER
  real apb_duration_ns = 200.0;
  real apb_start_ns = 0.0;

  task automatic apb_xfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit err, output bit done,
                          output longint start_cyc, output longint end_cyc);
    int resets = apb_resets;
    int waited = 0;
    real start_time;
    rdata = '0;
    err = 1'b0;
    done = 1'b0;
    while (!presetn)
      pclk_tick();
    resets = apb_resets;
    if ($realtime - last_pclk_rise - DRIVE_NS > 0.001 || $realtime - last_pclk_rise - DRIVE_NS < -0.001)
      pclk_tick();
    psel_q = 1'b1;
    penable_q = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    start_cyc = cyc;
    start_time = $realtime;
    apb_start_ns = start_time;
    pclk_tick();
    if (apb_resets == resets) begin
      penable_q = 1'b1;
      forever begin
        @(negedge pclk);
        if (apb_resets != resets)
          break;
        if (apb_pready) begin
          rdata = apb_prdata;
          err = apb_pslverr;
          pclk_tick();
          done = apb_resets == resets;
          break;
        end
        waited++;
        if (waited > APB_TIMEOUT) begin
          fail($sformatf("APB access to 0x%03h never completed", addr));
          finish_run();
        end
        pclk_tick();
      end
    end
    psel_q = 1'b0;
    penable_q = 1'b0;
    end_cyc = cyc;
    if (done && !err)
      apb_duration_ns = $realtime - start_time;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    bit done;
    longint start_cyc;
    longint end_cyc;
    apb_xfer(1'b1, addr, data, rdata, err, done, start_cyc, end_cyc);
    if (!done)
      fail($sformatf("APB write to 0x%03h cut off", addr));
    else if (err)
      fail($sformatf("APB write of %h to 0x%03h refused", data, addr));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit err;
    bit done;
    longint start_cyc;
    longint end_cyc;
    apb_xfer(1'b0, addr, '0, data, err, done, start_cyc, end_cyc);
    if (!done)
      fail($sformatf("APB read of 0x%03h cut off", addr));
    else if (err)
      fail($sformatf("APB read of 0x%03h refused", addr));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string name);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s (0x%03h) read %h, expected %h", name, addr, data, expected));
  endtask

  task automatic expect_refused(bit write, logic [11:0] addr, logic [31:0] wdata, string why);
    logic [31:0] rdata;
    bit err;
    bit done;
    longint start_cyc;
    longint end_cyc;
    apb_xfer(write, addr, wdata, rdata, err, done, start_cyc, end_cyc);
    if (!done || !err)
      fail($sformatf("%s to 0x%03h not refused", why, addr));
    else
      refused_model++;
    if (!write && rdata !== 32'h0)
      fail($sformatf("refused read of 0x%03h returned %h, expected 0", addr, rdata));
  endtask

  task automatic write_context(int chan, logic [31:0] value);
    reg_write(A_CONTEXT + 12'(4*chan), value);
    ctx_set(chan, value);
  endtask

  task automatic check_context(int chan);
    logic [31:0] data;
    bit err;
    bit done;
    longint start_cyc;
    longint end_cyc;
    apb_xfer(1'b0, A_CONTEXT + 12'(4*chan), '0, data, err, done, start_cyc, end_cyc);
    if (!done || err)
      fail($sformatf("CONTEXT[%0d] read failed", chan));
    else if (!ctx_matches(chan, data, start_cyc))
      fail($sformatf("CONTEXT[%0d] read %h, expected %h", chan, data, ctx_model[chan]));
  endtask

  task automatic check_contexts();
    for (int e = 0; e < CHANNELS; e++)
      check_context(e);
  endtask

  task automatic set_enable(bit value);
    if (value)
      disable_sure = 1'b0;
    else
      enable_sure = 1'b0;
    reg_write(A_CTRL, {31'h0, value});
    enable_sure = value;
    disable_sure = !value;
  endtask

  // STATUS CHECK
  typedef struct {
    bit enabled;
    bit disabled;
    int lane_holder[LANES];
    logic [3:0] idle;
    bit streaming;
    int streaming_id;
    longint quiet_since;
    longint free_by;
    bit empty;
    bit waiting;                           // a first sample is offered and not yet taken
    longint dispatched;
    longint at;
  } status_view_t;

  function automatic status_view_t status_view();
    status_view_t view;
    view.enabled = enable_sure;
    view.disabled = disable_sure;
    for (int l = 0; l < LANES; l++)
      view.lane_holder[l] = -1;
    foreach (held[i])
      if ($countones(held[i].cand) == 1)
        for (int l = 0; l < LANES; l++)
          if (held[i].cand[l])
            view.lane_holder[l] = held[i].id;
    view.idle = lanes_idle_sure();
    view.streaming = stream_active && deferred_id != stream_id;
    view.streaming_id = stream_id;
    view.quiet_since = stream_quiet_since;
    view.free_by = 0;
    for (int l = 0; l < LANES; l++)
      if (lane_free_by[l] > view.free_by)
        view.free_by = lane_free_by[l];
    view.empty = held.size() == 0 && reports.size() == 0 && beat_index == 0 && !stream_active && deferred_id < 0;
    view.waiting = source_valid && source_index == 0;
    view.dispatched = last_dispatch_cyc;
    view.at = cyc;
    return view;
  endfunction

  function automatic void status_check(logic [31:0] value, status_view_t a, status_view_t b);
    bit steady = a.dispatched == b.dispatched && ((!a.waiting && !b.waiting) || (a.disabled && b.disabled));
    bit quiet = steady && a.at > a.quiet_since + FREE_WINDOW && a.at > a.free_by;
    bit idle_due = a.disabled && b.disabled && a.empty && b.empty && quiet;
    bit busy_due = a.enabled && b.enabled;
    for (int l = 0; l < LANES; l++)
      if (a.lane_holder[l] >= 0 && a.lane_holder[l] == b.lane_holder[l])
        busy_due = 1'b1;
    if (a.streaming && b.streaming && a.streaming_id == b.streaming_id)
      busy_due = 1'b1;
    if (idle_due && !value[0])
      fail($sformatf("STATUS %h: IDLE low with ENABLE low and nothing in progress", value));
    if (busy_due && value[0])
      fail($sformatf("STATUS %h: IDLE high while ENABLE was set or work was in progress", value));
    if (value[0] && value[6:1] != 0)
      fail($sformatf("STATUS %h: IDLE high together with a busy or pending bit", value));
    for (int l = 0; l < LANES; l++) begin
      if (a.lane_holder[l] >= 0 && a.lane_holder[l] == b.lane_holder[l] && !value[l+1])
        fail($sformatf("STATUS %h: lane %0d busy bit low while it held burst %0d", value, l, a.lane_holder[l]));
      if (a.idle[l] && b.idle[l] && steady && value[l+1])
        fail($sformatf("STATUS %h: lane %0d busy bit high while the lane was idle", value, l));
    end
    if (a.streaming && b.streaming && a.streaming_id == b.streaming_id && bursts[a.streaming_id].kind == GOOD
        && a.at > first_sample_cyc + FREE_WINDOW && !value[5])
      fail($sformatf("STATUS %h: burst-in-progress bit low during burst %0d", value, a.streaming_id));
    if (!a.streaming && !b.streaming && quiet && value[5])
      fail($sformatf("STATUS %h: burst-in-progress bit high between bursts", value));
  endfunction

  task automatic read_status(output logic [31:0] value);
    status_view_t a;
    status_view_t b;
    bit err;
    bit done;
    longint start_cyc;
    longint end_cyc;
    a = status_view();
    apb_xfer(1'b0, A_STATUS, '0, value, err, done, start_cyc, end_cyc);
    b = status_view();
    if (!done || err)
      fail("STATUS read failed");
    else
      status_check(value, a, b);
  endtask

  task automatic poll_idle(int limit);
    logic [31:0] value;
    for (int i = 0; i < limit; i++) begin
      read_status(value);
      if (value[0])
        return;
      wait_cycles(20);
    end
    fail("STATUS.IDLE never rose");
  endtask

  // RESETS
  real reset_at = 0.0;
  bit powered = 1'b0;
  real release_at = 0.0;

  task automatic pulse_reset(int kind);
    bit core = kind != APB;
    bit apb = kind != CORE;
    if (core) begin
      rst_n = 1'b0;
      core_resets++;
      model_reset();
    end
    if (apb) begin
      presetn = 1'b0;
      apb_resets++;
      psel_q = 1'b0;
      penable_q = 1'b0;
    end
    reset_at = $realtime;
    #0.1;
    // From a random start the internal reset may already be low, so an event simulator
    // clears the flops only at the first clock edge. Judge the first reset on edges alone.
    if (powered && core && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
      fail("s_axis_tready or m_axis_tvalid not low right after rst_n fell");
    if (powered && apb && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      fail("apb_pready or apb_pslverr not low right after presetn fell");
    #(RESET_NS - 0.1);
    if (core)
      rst_n = 1'b1;
    if (apb)
      presetn = 1'b1;
    release_at = $realtime;
    powered = 1'b1;
  endtask

  // SET-UP
  task automatic need_file(string path);
    int fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("missing case file %s", path));
      finish_run();
    end
    $fclose(fd);
  endtask

  task automatic load_table();
    need_file("tests/cases/table.hex");
    foreach (table_words[w])
      table_words[w] = '1;
    $readmemh("tests/cases/table.hex", table_words);
    if (table_words[0] != 32'h0000_7FFF || table_words[255] == '1) begin
      fail("tests/cases/table.hex malformed: word 0 must be (32767, 0) and all 256 words present");
      finish_run();
    end
  endtask

  task automatic load_case_table(string name);
    string path = {"tests/cases/", name, "_table.hex"};
    need_file(path);
    foreach (table_words[w])
      table_words[w] = '1;
    $readmemh(path, table_words);
    if (table_words[255] == '1) begin
      fail($sformatf("%s malformed: all 256 words must be present", path));
      finish_run();
    end
  endtask

  task automatic load_case(string name);
    string base = {"tests/cases/", name};
    case_name = name;
    need_file({base, "_ctx.hex"});
    need_file({base, "_in.hex"});
    need_file({base, "_exp.hex"});
    foreach (in_words[i])
      in_words[i] = '1;
    foreach (exp_words[i])
      exp_words[i] = '1;
    $readmemh({base, "_ctx.hex"}, ctx_words);
    $readmemh({base, "_in.hex"}, in_words);
    $readmemh({base, "_exp.hex"}, exp_words);
    burst_count = int'(in_words[0]);
    if (burst_count < 1 || burst_count > MAX_BURSTS || in_words[BURST_WORDS*burst_count] != 0
        || exp_words[10*burst_count - 1][63:32] != 0) begin
      fail($sformatf("case %s: files malformed or longer than %0d bursts", name, MAX_BURSTS));
      finish_run();
    end
    for (int b = 0; b < burst_count; b++)
      if (burst_tag(b) >= CHANNELS) begin
        fail($sformatf("case %s burst %0d has tag %0d", name, b, burst_tag(b)));
        finish_run();
      end
  endtask

  task automatic dut_load_table();
    for (int w = 0; w < 256; w++)
      reg_write(A_TABLE + 12'(4*w), table_words[w]);
  endtask

  task automatic setup_case();
    reg_write(A_THRESHOLD, ctx_words[32]);
    for (int e = 0; e < CHANNELS; e++)
      write_context(e, ctx_words[e]);
  endtask

  task automatic wait_drain(int limit);
    int waited = 0;
    while (source_queue.size() > 0 || source_busy || reports.size() > 0 || held.size() > 0 || beat_index > 0
           || deferred_id >= 0) begin
      clk_tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain: %0d bursts queued, %0d reports outstanding, %0d lanes held",
                       source_queue.size(), reports.size(), held.size()));
        finish_run();
      end
    end
  endtask

  task automatic wait_reports(int count, int limit);
    int waited = 0;
    while (reports_done < count) begin
      clk_tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("only %0d of %0d reports arrived", reports_done, count));
        finish_run();
      end
    end
  endtask

  function automatic int due_of(int id);
    foreach (reports[i])
      if (reports[i].id == id)
        return int'(reports[i].due);
    return -1;
  endfunction

  task automatic wait_due(int id, output longint due);
    int waited = 0;
    due = -1;
    while (due < 0) begin
      due = due_of(id);
      if (due < 0) begin
        clk_tick();
        waited++;
        if (waited > 20000) begin
          fail($sformatf("burst %0d never finished its samples", id));
          finish_run();
        end
      end
    end
  endtask

  function automatic bit channel_used(int chan);
    for (int b = 0; b < burst_count; b++)
      if (burst_tag(b) == chan)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int unused_channel(int skip);
    for (int e = CHANNELS - 1; e >= 0; e--)
      if (!channel_used(e) && e != skip)
        return e;
    return CHANNELS - 1 - skip % 2;
  endfunction

  task automatic check_table_sample();
    int words[6] = '{0, 127, 128, 191, 192, 255};
    for (int l = 0; l < LANES; l++) begin
      reg_write(A_TABLE_LANE, l);
      foreach (words[i])
        reg_expect(A_TABLE + 12'(4*words[i]), table_words[words[i]], $sformatf("TABLE[%0d] of lane %0d", words[i], l));
    end
    reg_write(A_TABLE_LANE, 0);
  endtask

  task automatic start_case(string name);
    load_table();
    load_case(name);
    dut_load_table();
    check_table_sample();
    setup_case();
  endtask

  task automatic final_checks();
    wait_drain(20000);
    set_enable(1'b0);
    poll_idle(400);
    reg_expect(A_STATUS, 32'h1, "STATUS");
    check_contexts();
    reg_expect(A_SEQUENCE, {24'h0, sequence_model}, "SEQUENCE");
    reg_expect(A_BAD_BURSTS, bad_model, "BAD_BURSTS");
    reg_expect(A_REFUSED, refused_model, "REFUSED");
  endtask


  // FIGURES
  task automatic report_figures();
    int count = header_cycles.size();
    int first = LANES;
    int rounds = (count - 1 - first) / LANES;
    int last = first + rounds * LANES;
    longint span;
    int interval;
    if (rounds < 1) begin
      fail($sformatf("only %0d reports, too few for a steady-state interval", count));
      return;
    end
    span = header_cycles[last] - header_cycles[first];
    interval = int'((span + (last - first) - 1) / (last - first));
    $display("NOTE symbol interval = (header cycle of report %0d - header cycle of report %0d) / %0d, whole rounds of the four lanes once all were in use",
             last, first, last - first);
    $display("FIGURE symbol_interval_cycles %0d", interval);
    $display("FIGURE report_latency_cycles %0d", latency_max);
    if (interval > INTERVAL_LIMIT)
      fail($sformatf("symbol interval %0d cycles, limit %0d", interval, INTERVAL_LIMIT));
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("report latency %0d cycles, limit %0d", latency_max, LATENCY_LIMIT));
  endtask

  // WORKLOAD
  task automatic test_workload();
    logic [31:0] value;
    start_case("workload");
    latency_exact = 1'b1;
    set_enable(1'b1);
    for (int b = 0; b < burst_count; b++)
      void'(queue_good(b, -1, 0));
    for (int i = 0; i < 3; i++) begin
      wait_cycles(2500 + $urandom_range(1500));
      read_status(value);
    end
    wait_drain(burst_count * 6000 + 12000);
    if (reports_done != burst_count)
      fail($sformatf("%0d reports for %0d bursts", reports_done, burst_count));
    report_figures();
    final_checks();
  endtask

  // BACK-PRESSURE
  task automatic test_backpressure();
    start_case("workload");
    sink_low_pct = 45;
    sink_stall_per_mille = 2;
    set_enable(1'b1);
    for (int b = 0; b < burst_count; b++)
      void'(queue_tail(b, 0, b % 2 == 1 ? 12 : 0));
    wait_drain(burst_count * 12000 + 20000);
    sink_low_pct = 0;
    sink_stall_per_mille = 0;
    sink_stall_left = 0;
    if (reports_done != burst_count)
      fail($sformatf("%0d reports for %0d bursts", reports_done, burst_count));
    if (latency_max < LATENCY + 200)
      fail($sformatf("back-pressure never delayed a report by 200 cycles (largest latency %0d)", latency_max));
    note($sformatf("largest latency under back-pressure %0d cycles", latency_max));
    final_checks();
  endtask

  // USERS
  task automatic test_users();
    string names[4] = '{"adjacent", "farnear", "fullscale", "eight"};
    int total = 0;
    latency_exact = 1'b1;
    load_table();
    dut_load_table();
    foreach (names[n]) begin
      load_case(names[n]);
      setup_case();
      if (n == 0)
        set_enable(1'b1);
      for (int b = 0; b < burst_count; b++)
        void'(queue_tail(b, 3, 12));
      total += burst_count;
      wait_drain(burst_count * 6000 + 12000);
      check_contexts();
    end

    // Saturating table
    // Its twiddles exceed unit magnitude and its kernel is +1 over the fit's offsets and
    // -1 beyond, so the pre-twiddle, the butterflies, the fit and the subtraction clip in
    // both directions. Six bursts queued together put one on every lane.
    set_enable(1'b0);
    poll_idle(400);
    load_case_table("saturate");
    dut_load_table();
    check_table_sample();
    load_case("saturate");
    setup_case();
    set_enable(1'b1);
    lanes_reported = '0;
    for (int b = 0; b < burst_count; b++)
      void'(queue_tail(b, 0, 12));
    total += burst_count;
    wait_drain(burst_count * 6000 + 12000);
    check_contexts();
    if (lanes_reported != 4'b1111)
      fail($sformatf("saturating case reached lanes %b only", lanes_reported));

    // Twiddle half-words of -32,768
    // The fold negates them in 16 bits, so they stay at -32,768 wherever the twiddle takes -c or -s.
    set_enable(1'b0);
    poll_idle(400);
    load_case_table("wrap");
    dut_load_table();
    check_table_sample();
    reg_expect(A_TABLE + 12'(4*64), table_words[64], "TABLE[64] of lane 0 after a write of two -32,768 halves");
    load_case("wrap");
    setup_case();
    set_enable(1'b1);
    for (int b = 0; b < burst_count; b++)
      void'(queue_tail(b, 0, 12));
    total += burst_count;
    wait_drain(burst_count * 6000 + 12000);
    check_contexts();

    // Standard table again
    set_enable(1'b0);
    poll_idle(400);
    load_table();
    dut_load_table();
    check_table_sample();

    if (reports_done != total)
      fail($sformatf("%0d reports for %0d bursts", reports_done, total));
    final_checks();
  endtask

  // BAD BURSTS
  task automatic test_bad();
    int expected_bad;
    start_case("workload");
    latency_exact = 1'b1;
    if (burst_count < 9) begin
      fail("workload case too short for the bad-burst run");
      return;
    end
    set_enable(1'b1);
    void'(queue_good(0, -1, 0));
    void'(queue_burst(BAD_TAG, 1, 32, SAMPLES, SAMPLES - 1, 1, 0, 0));
    void'(queue_good(1, -1, 0));
    void'(queue_burst(EARLY, 2, burst_tag(2), 100, 99, 2, 0, 0));
    void'(queue_good(2, -1, 0));
    void'(queue_burst(LATE, 3, burst_tag(3), 300, 299, 3, 0, 0));
    void'(queue_good(3, -1, 0));
    void'(queue_burst(MISSING, 4, burst_tag(4), 2*SAMPLES, 2*SAMPLES - 1, 5, 0, 0));
    void'(queue_good(4, -1, 0));
    void'(queue_burst(BAD_TAG, 5, 255, 37, 36, 5, 0, 40));
    void'(queue_burst(EARLY, 5, burst_tag(5), 1, 0, 5, 0, 0));
    void'(queue_good(5, -1, 0));
    void'(queue_burst(BAD_TAG, 6, 200, 300, 299, 6, 2, 0));
    void'(queue_burst(EARLY, 6, burst_tag(6), 255, 254, 6, 0, 0));
    void'(queue_good(6, -1, 0));
    void'(queue_burst(LATE, 7, burst_tag(7), 257, 256, 7, 0, 0));
    for (int b = 7; b < burst_count; b++)
      void'(queue_good(b, -1, 0));
    expected_bad = 9;
    wait_drain(burst_count * 8000 + 20000);
    if (reports_done != burst_count)
      fail($sformatf("%0d reports for %0d good bursts", reports_done, burst_count));
    if (bad_model != expected_bad)
      fail($sformatf("bench counted %0d bad bursts, expected %0d", bad_model, expected_bad));
    final_checks();
    reg_write(A_BAD_BURSTS, 32'h0000_5A5A);
    bad_model = 0;
    reg_expect(A_BAD_BURSTS, 32'h0, "BAD_BURSTS after a write");
  endtask

  // DISABLE
  task automatic test_disable();
    int stop_id;
    int bad_id;
    int stop_burst;
    longint due;
    start_case("workload");
    latency_exact = 1'b1;
    set_enable(1'b1);
    stop_burst = burst_count > 8 ? 6 : burst_count - 2;
    for (int b = 0; b < stop_burst; b++)
      void'(queue_good(b, -1, 0));
    stop_id = queue_good(stop_burst, -1, 0);
    bad_id = queue_burst(BAD_TAG, 0, 40, SAMPLES, SAMPLES - 1, 0, 0, 0);
    for (int b = stop_burst + 1; b < burst_count; b++)
      void'(queue_good(b, -1, 0));
    while (!(stream_active && stream_id == stop_id && source_index >= 64))
      clk_tick();
    set_enable(1'b0);
    if (!(stream_active && stream_id == stop_id))
      fail("the burst in progress ended before ENABLE was cleared; the run proves nothing");
    wait_due(stop_id, due);
    poll_idle(600);
    reg_expect(A_STATUS, 32'h1, "STATUS while disabled and drained");
    if (source_id != bad_id)
      fail("the source is not offering the burst after the one that ENABLE stopped; the run proves nothing");
    for (int l = 0; l < LANES; l++) begin
      reg_write(A_TABLE_LANE, l);
      for (int i = 0; i < 3; i++) begin
        int w = $urandom_range(255);
        reg_expect(A_TABLE + 12'(4*w), table_words[w], $sformatf("TABLE[%0d] of lane %0d", w, l));
      end
    end
    begin
      int w = $urandom_range(127);
      logic [31:0] scratch = table_words[w] ^ 32'h0F0F_F0F0;
      reg_write(A_TABLE + 12'(4*w), scratch);
      for (int l = 0; l < LANES; l++) begin
        reg_write(A_TABLE_LANE, l);
        reg_expect(A_TABLE + 12'(4*w), scratch, $sformatf("TABLE[%0d] of lane %0d", w, l));
      end
      reg_write(A_TABLE + 12'(4*w), table_words[w]);
      reg_expect(A_TABLE + 12'(4*w), table_words[w], $sformatf("TABLE[%0d] restored", w));
      reg_write(A_TABLE_LANE, 0);
    end
    check_contexts();
    set_enable(1'b1);
    wait_drain(burst_count * 6000 + 12000);
    if (reports_done != burst_count)
      fail($sformatf("%0d reports for %0d bursts", reports_done, burst_count));
    final_checks();
  endtask

  // REGISTERS
  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] threshold;
    logic [11:0] unmapped[10] = '{12'h020, 12'h024, 12'h07C, 12'h0FC, 12'h180, 12'h1FC, 12'h400, 12'h7FC, 12'hC00, 12'hFFC};
    logic [31:0] patterns[4];
    int pair_first = -1;
    int pair_second = -1;
    int chan;
    int idle_chan;
    int first_id;
    int second_id;
    longint due;

    reg_expect(A_CTRL, 32'h0, "CTRL");
    reg_expect(A_STATUS, 32'h1, "STATUS");
    reg_expect(A_THRESHOLD, THRESHOLD_RESET, "THRESHOLD");
    reg_expect(A_TABLE_LANE, 32'h0, "TABLE_LANE");
    reg_expect(A_BAD_BURSTS, 32'h0, "BAD_BURSTS");
    reg_expect(A_REFUSED, 32'h0, "REFUSED");
    reg_expect(A_LATENCY, LATENCY, "LATENCY");
    reg_expect(A_SEQUENCE, 32'h0, "SEQUENCE");
    check_contexts();

    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, $urandom};
    foreach (patterns[i]) begin
      reg_write(A_THRESHOLD, patterns[i]);
      reg_expect(A_THRESHOLD, patterns[i], "THRESHOLD");
    end
    threshold = patterns[3];
    for (int v = 3; v >= 0; v--) begin
      reg_write(A_TABLE_LANE, v);
      reg_expect(A_TABLE_LANE, v, "TABLE_LANE");
    end
    for (int e = 0; e < CHANNELS; e++)
      write_context(e, $urandom);
    check_contexts();
    set_enable(1'b1);
    reg_expect(A_CTRL, 32'h1, "CTRL");
    read_status(value);
    if (value[6:0] != 0)
      fail($sformatf("STATUS %h with ENABLE set and no traffic", value));
    set_enable(1'b0);
    reg_expect(A_CTRL, 32'h0, "CTRL");
    reg_expect(A_STATUS, 32'h1, "STATUS");
    reg_write(A_BAD_BURSTS, 32'hFFFF_FFFF);
    reg_expect(A_BAD_BURSTS, 32'h0, "BAD_BURSTS after a write");
    reg_write(A_REFUSED, 32'h0000_FFFF);
    reg_expect(A_REFUSED, 32'h0, "REFUSED after a write");

    // read-only registers ignore writes
    reg_write(A_STATUS, 32'hFFFF_FFFE);
    reg_expect(A_STATUS, 32'h1, "STATUS after a write");
    reg_write(A_LATENCY, 32'h0);
    reg_expect(A_LATENCY, LATENCY, "LATENCY after a write");
    reg_write(A_SEQUENCE, 32'hFF);
    reg_expect(A_SEQUENCE, 32'h0, "SEQUENCE after a write");
    reg_expect(A_CTRL, 32'h0, "CTRL after writes to read-only registers");

    // address bits 1:0
    reg_write(A_THRESHOLD | 12'h3, ~threshold);
    threshold = ~threshold;
    reg_expect(A_THRESHOLD, threshold, "THRESHOLD written at 0x00B");
    reg_expect(A_THRESHOLD | 12'h1, threshold, "THRESHOLD read at 0x009");
    reg_write(A_CONTEXT + 12'h016, 32'h1357_9BDF);
    ctx_set(5, 32'h1357_9BDF);
    check_context(5);

    // unmapped addresses
    foreach (unmapped[i]) begin
      reg_expect(unmapped[i], 32'h0, "unmapped address");
      reg_write(unmapped[i], $urandom | 32'h1);
      reg_expect(unmapped[i], 32'h0, "unmapped address after a write");
    end
    reg_expect(A_CTRL, 32'h0, "CTRL after unmapped writes");
    reg_expect(A_THRESHOLD, threshold, "THRESHOLD after unmapped writes");
    reg_expect(A_TABLE_LANE, 32'h0, "TABLE_LANE after unmapped writes");
    reg_expect(A_BAD_BURSTS, 32'h0, "BAD_BURSTS after unmapped writes");
    reg_expect(A_STATUS, 32'h1, "STATUS after unmapped writes");
    check_contexts();

    // table through every lane
    load_table();
    dut_load_table();
    for (int l = LANES - 1; l >= 0; l--) begin
      reg_write(A_TABLE_LANE, l);
      for (int w = 0; w < 256; w++)
        reg_expect(A_TABLE + 12'(4*w), table_words[w], $sformatf("TABLE[%0d] of lane %0d", w, l));
    end
    for (int i = 0; i < 4; i++) begin
      int w = $urandom_range(255);
      logic [31:0] scratch = $urandom;
      reg_write(A_TABLE + 12'(4*w), scratch);
      for (int l = 0; l < LANES; l++) begin
        reg_write(A_TABLE_LANE, l);
        reg_expect(A_TABLE + 12'(4*w), scratch, $sformatf("TABLE[%0d] of lane %0d", w, l));
      end
      reg_write(A_TABLE + 12'(4*w), table_words[w]);
      reg_expect(A_TABLE + 12'(4*w), table_words[w], $sformatf("TABLE[%0d] restored", w));
    end
    reg_write(A_TABLE_LANE, 0);

    // refusals under traffic
    load_case("workload");
    setup_case();
    latency_exact = 1'b1;
    for (int b = 0; b < burst_count && pair_first < 0; b++)
      for (int c = b + 1; c < burst_count; c++)
        if (burst_tag(c) == burst_tag(b)) begin
          pair_first = b;
          pair_second = c;
          break;
        end
    if (pair_first < 0) begin
      fail("workload case has no channel used twice; the in-flight wait is not tested");
      pair_first = 0;
      pair_second = -1;
    end
    chan = burst_tag(pair_first);
    idle_chan = unused_channel(chan);
    write_context(chan, context_word(applied_header(pair_first)));
    set_enable(1'b1);
    expect_refused(1'b0, A_TABLE, 32'h0, "TABLE read while not idle");
    expect_refused(1'b1, A_TABLE, ~table_words[0], "TABLE write while not idle");
    expect_refused(1'b1, A_TABLE + 12'(4*192), ~table_words[192], "TABLE write while not idle");
    first_id = queue_good(pair_first, -1, 0);
    if (pair_second >= 0)
      second_id = queue_good(pair_second, -1, 0);
    while (!(stream_active && stream_id == first_id && source_index >= 64))
      clk_tick();
    read_status(value);
    expect_refused(1'b1, A_CONTEXT + 12'(4*chan), $urandom, "CONTEXT write to a channel in flight");
    check_context(chan);
    write_context(idle_chan, $urandom);
    check_context(idle_chan);
    wait_due(first_id, due);
    wait_cycles(100);
    read_status(value);
    reg_expect(A_REFUSED, refused_model, "REFUSED");
    if (pair_second >= 0)
      context_race(second_id, chan);
    wait_drain(20000);
    if (pair_second >= 0) begin
      if (!header_of.exists(first_id) || !dispatch_of.exists(second_id))
        fail("in-flight pair did not complete");
      else
        note($sformatf("second burst on channel %0d started %0d cycles after the first one's header",
                       chan, dispatch_of[second_id] - header_of[first_id]));
    end
    reg_write(A_REFUSED, 32'h1);
    refused_model = 0;
    reg_expect(A_REFUSED, 32'h0, "REFUSED after a write");
    final_checks();
    reg_expect(A_TABLE, table_words[0], "TABLE[0] after a refused write");
    reg_expect(A_TABLE + 12'(4*192), table_words[192], "TABLE[192] after a refused write");
  endtask

  // Writes CONTEXT[chan] back to back from shortly before the report of burst id until one
  // is taken. Each write must either be refused with the entry left to the report, or be
  // taken after the report's update and not be overwritten by it.
  task automatic context_race(int id, int chan);
    longint due;
    logic [31:0] value;
    logic [31:0] rdata;
    bit err;
    bit done;
    longint start_cyc;
    longint end_cyc;
    int tries = 0;
    wait_due(id, due);
    wait_until_cycle(due - 40 - $urandom_range(20));
    forever begin
      value = $urandom;
      apb_xfer(1'b1, A_CONTEXT + 12'(4*chan), value, rdata, err, done, start_cyc, end_cyc);
      tries++;
      if (!done) begin
        fail("CONTEXT write cut off");
        return;
      end
      if (err) begin
        refused_model++;
        if (header_of.exists(id) && start_cyc > header_of[id] + FREE_WINDOW)
          fail($sformatf("CONTEXT[%0d] write refused %0d cycles after the channel's header left",
                         chan, start_cyc - header_of[id]));
      end else begin
        if (!header_of.exists(id) || header_of[id] > end_cyc)
          fail($sformatf("CONTEXT[%0d] write taken while its channel was in flight", chan));
        ctx_set(chan, value);
        break;
      end
      if (tries > 50) begin
        fail("CONTEXT writes around a report never taken");
        return;
      end
    end
    check_context(chan);
    note($sformatf("CONTEXT[%0d] write taken on try %0d, %0d cycles after the header", chan, tries,
                   header_of.exists(id) ? end_cyc - header_of[id] : -1));
  endtask

  // LAST SUBTRACTION AGAINST THE NEXT SCAN
  // One burst at a time, so every burst of the case runs on lane 0.
  task automatic test_rescan();
    start_case("rescan");
    latency_exact = 1'b1;
    set_enable(1'b1);
    lanes_reported = '0;
    for (int b = 0; b < burst_count; b++) begin
      void'(queue_good(b, -1, 0));
      wait_drain(12000);
    end
    if (reports_done != burst_count)
      fail($sformatf("%0d reports for %0d bursts", reports_done, burst_count));
    if (lanes_reported != 4'b0001)
      fail($sformatf("rescan case reached lanes %b, expected lane 0 alone", lanes_reported));
    final_checks();
  endtask

  // THRESHOLD WRITTEN DURING A BURST
  // The lane decides the context update from the THRESHOLD it held in the cycle before it found its first peak,
  // the first gather step after the first scan. Its fixed schedule puts that step 2,335 cycles after the last
  // sample is taken at the input, and the first fit's result 47 cycles later.
  localparam int FIRST_GATHER = 2335;      // last sample to the first gather step
  localparam int FIRST_FIT_END = 2382;     // last sample to the first fit's result
  localparam int EARLY_WRITE = 40;         // last sample to a write well before the first scan

  // Runs one burst alone on lane 0 with a THRESHOLD write that turns its decision over. A write served between
  // the first gather step and the end of the first fit must leave the update as the case expects. An early write
  // decides it, so an updated burst then keeps its offset. These writes break the interface's rule that THRESHOLD
  // is held through a burst, on purpose, to show which cycle's value counts.
  task automatic threshold_trial(int burst, bit early, output bit updated);
    logic [31:0] applied = applied_header(burst);
    logic [31:0] after = context_after(burst);
    logic [31:0] flipped;
    logic [31:0] data;
    bit err;
    bit done;
    longint start_cyc;
    longint end_cyc;
    longint due;
    longint last;
    int id;
    string outcome;
    updated = after[15:0] != applied[31:16];
    flipped = updated ? 32'hFFFF_FFFF : 32'h0;
    id = queue_good(burst, -1, 0);
    wait_due(id, due);
    last = due - LATENCY;
    wait_until_cycle(last + (early ? EARLY_WRITE : FIRST_GATHER + 2));
    apb_xfer(1'b1, A_THRESHOLD, flipped, data, err, done, start_cyc, end_cyc);
    if (!done || err)
      fail($sformatf("THRESHOLD write during burst %0d not served", id));
    if (early && end_cyc >= last + FIRST_GATHER)
      fail($sformatf("early THRESHOLD write of burst %0d ended %0d cycles after its last sample; the trial proves nothing",
                     id, end_cyc - last));
    if (!early && (start_cyc < last + FIRST_GATHER || end_cyc > last + FIRST_FIT_END))
      fail($sformatf("THRESHOLD write of burst %0d ran %0d to %0d cycles after its last sample, outside the first gather and fit; the trial proves nothing",
                     id, start_cyc - last, end_cyc - last));
    if (early) begin
      if (!updated)
        fail($sformatf("case %s burst %0d is not updated, so an early write cannot be checked", case_name, burst));
      foreach (reports[i])
        if (reports[i].id == id)
          reports[i].after = {after[31:16], applied[31:16]};
    end
    outcome = early ? "decided by the write" : updated ? "kept" : "still withheld";
    note($sformatf("burst %0d: THRESHOLD %h written %0d to %0d cycles after its last sample, expected update %s",
                   id, flipped, start_cyc - last, end_cyc - last, outcome));
    wait_drain(12000);
    check_context(burst_tag(burst));
    reg_expect(A_THRESHOLD, flipped, "THRESHOLD after the write during a burst");
    reg_write(A_THRESHOLD, ctx_words[32]);
  endtask

  task automatic test_threshold();
    bit updated;
    int kept = 0;
    int withheld = 0;
    start_case("threshold");
    latency_exact = 1'b1;
    set_enable(1'b1);
    lanes_reported = '0;
    for (int b = 0; b < burst_count; b++) begin
      threshold_trial(b, b == burst_count - 1, updated);
      if (b < burst_count - 1 && updated)
        kept++;
      else if (b < burst_count - 1)
        withheld++;
    end
    if (kept == 0 || withheld == 0)
      fail($sformatf("case %s: writes during the fit met %0d updated and %0d withheld bursts, need both", case_name,
                     kept, withheld));
    if (reports_done != burst_count)
      fail($sformatf("%0d reports for %0d bursts", reports_done, burst_count));
    if (lanes_reported != 4'b0001)
      fail($sformatf("threshold case reached lanes %b, expected lane 0 alone", lanes_reported));
    final_checks();
  endtask

  // CONTEXT WRITE AGAINST A REPORT'S UPDATE
  localparam int MEET_TRIALS = 8;
  localparam int MEET_LATE = 32;           // header taken this long after the access starts: surely after it
  localparam real MEET_PHASE_FROM = 0.40;  // pclk edge that starts an access, as a fraction of the clk period
  localparam real MEET_PHASE_TO = 0.47;

  // Every access starts on a pclk edge in the same narrow phase window after a clk edge, so the
  // access reaches the core the same number of clk cycles after its start in every trial.
  task automatic pclk_in_window();
    real phase;
    int edges = 0;
    forever begin
      @(posedge pclk);
      phase = $realtime - last_clk_rise;
      if (phase >= MEET_PHASE_FROM * period_ns && phase < MEET_PHASE_TO * period_ns)
        break;
      edges++;
      if (edges > 2000) begin
        fail("no pclk edge in the phase window for the CONTEXT write");
        finish_run();
      end
    end
    #(DRIVE_NS);
  endtask

  // With the header of burst id held on offer, writes or reads CONTEXT of its channel and takes the
  // header delay + 2 cycles after the access started. A refused write must leave the report's update
  // in the entry, a completed one its own value. A read returns the entry before or after the update.
  task automatic meet_trial(int id, bit write, int delay, output bit earlier);
    report_t r;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] data;
    bit err;
    bit done;
    bit read_err;
    bit read_done;
    longint start_cyc;
    longint end_cyc;
    longint read_start;
    longint read_end;
    longint start;
    int waited = 0;
    int taken_before = reports_done;
    earlier = 1'b0;
    while (!(reports.size() > 0 && reports[0].id == id && reports[0].due >= 0 && cyc >= reports[0].due + 4)) begin
      clk_tick();
      waited++;
      if (waited > 12000) begin
        fail($sformatf("header of burst %0d never came on offer", id));
        finish_run();
      end
    end
    r = reports[0];
    if (m_axis_tvalid !== 1'b1 || beat_index != 0)
      fail($sformatf("header of burst %0d not on offer while m_axis_tready was held low", id));
    old_value = context_word(r.applied);
    value = r.after ^ 32'h5AA5_C33C;
    pclk_in_window();
    start = cyc;
    fork
      apb_xfer(write, A_CONTEXT + 12'(4*r.chan), value, data, err, done, start_cyc, end_cyc);
      begin
        clk_tick();
        wait_until_cycle(start + 1 + delay);
        m_axis_tready = 1'b1;
        while (reports_done == taken_before)
          clk_tick();
        m_axis_tready = 1'b0;
      end
    join
    if (!header_of.exists(id) || header_of[id] != start + delay + 2) begin
      fail($sformatf("header of burst %0d not taken %0d cycles after the CONTEXT access started", id, delay + 2));
      return;
    end
    if (!done) begin
      fail($sformatf("CONTEXT[%0d] access cut off", r.chan));
      return;
    end

    // Read
    if (!write) begin
      earlier = data == old_value;
      if (err)
        fail($sformatf("CONTEXT[%0d] read refused", r.chan));
      else if (data !== old_value && data !== r.after)
        fail($sformatf("CONTEXT[%0d] read %h with the header taken %0d cycles after its start, expected %h or the update %h",
                       r.chan, data, delay + 2, old_value, r.after));
      return;
    end

    // Write
    earlier = err;
    if (err) begin
      refused_model++;
    end else begin
      if (header_of[id] > end_cyc)
        fail($sformatf("CONTEXT[%0d] write completed while its channel was in flight", r.chan));
      ctx_set(r.chan, value);
    end
    apb_xfer(1'b0, A_CONTEXT + 12'(4*r.chan), '0, data, read_err, read_done, read_start, read_end);
    if (!read_done || read_err)
      fail($sformatf("CONTEXT[%0d] read after the trial failed", r.chan));
    else if (data !== (err ? r.after : value))
      fail($sformatf("CONTEXT[%0d] %h after a %s write of %h with the header taken %0d cycles after its start, expected %h (update %h)",
                     r.chan, data, err ? "refused" : "completed", value, delay + 2, err ? r.after : value, r.after));
  endtask

  // A bisection over the delay from the access's start to the header ends on two delays one cycle
  // apart. For writes the longer is refused and the shorter completes, so on the longer one the
  // write reached the core in the cycle in which the update was written, and is refused there.
  task automatic meet_bisect(bit write, int first_burst, output int boundary);
    string what = write ? "write" : "read";
    string early_outcome = write ? "completed" : "returned the update";
    string late_outcome = write ? "refused" : "returned the entry before the update";
    int id;
    int chan;
    int early = 0;
    int late = MEET_LATE;
    int delay;
    bit earlier;
    boundary = -1;
    for (int trial = 0; trial < MEET_TRIALS; trial++) begin
      if (trial == 0)
        delay = early;
      else if (trial == 1)
        delay = late;
      else if (late - early > 1)
        delay = (early + late) / 2;
      else
        delay = trial % 2 == 0 ? late : early;
      chan = (5 + 3 * trial + (write ? 0 : 1)) % CHANNELS;
      write_context(chan, context_word(applied_header(first_burst + trial)));
      id = queue_good(first_burst + trial, chan, 0);
      meet_trial(id, write, delay, earlier);
      if (trial == 0 && earlier)
        fail($sformatf("CONTEXT %s %s with the header taken %0d cycles after its start", what, late_outcome, delay + 2));
      else if (trial == 1 && !earlier)
        fail($sformatf("CONTEXT %s %s with the header taken %0d cycles after its start", what, early_outcome, delay + 2));
      else if (trial > 1 && late - early > 1) begin
        if (earlier)
          late = delay;
        else
          early = delay;
      end else if (trial > 1 && earlier != (delay == late))
        fail($sformatf("CONTEXT %s %s on a repeat with the header taken %0d cycles after its start",
                       what, earlier ? late_outcome : early_outcome, delay + 2));
    end
    if (late - early != 1) begin
      fail($sformatf("CONTEXT %s bisection did not close: %s at %0d, %s at %0d", what, early_outcome, early + 2,
                     late_outcome, late + 2));
    end else begin
      boundary = late + 2;
      note($sformatf("CONTEXT %s %s with the header taken %0d cycles after its start, %s at %0d",
                     what, late_outcome, late + 2, early_outcome, early + 2));
    end
  endtask

  // A read and a write start alike and are served alike, so a read that still returns the entry
  // before the update was served in the cycle in which the update was written. A write started
  // the same way must be refused, or the write won over the update in that cycle.
  task automatic test_meet();
    int write_boundary;
    int read_boundary;
    start_case("workload");
    sink_manual = 1'b1;
    m_axis_tready = 1'b0;
    set_enable(1'b1);
    meet_bisect(1'b1, 0, write_boundary);
    meet_bisect(1'b0, MEET_TRIALS, read_boundary);
    if (write_boundary != read_boundary)
      fail($sformatf("CONTEXT write refused up to %0d cycles before the header, but a read returned the entry before the update up to %0d",
                     write_boundary, read_boundary));
    sink_manual = 1'b0;
    wait_drain(12000);
    final_checks();
  endtask

  // RESET OF THE CORE
  task automatic test_reset_core();
    int chan_a;
    int chan_b;
    int chan_c;
    int id_a;
    int id_b;
    int second;
    longint due;
    logic [31:0] data;
    bit err;
    bit done;
    longint start_cyc;
    longint end_cyc;
    start_case("short");
    latency_exact = 1'b1;
    second = burst_count > 1 ? 1 : 0;
    for (int i = 0; i < 9; i++) begin
      chan_a = (7 * i) % CHANNELS;
      chan_b = (chan_a + 11) % CHANNELS;
      chan_c = (chan_a + 23) % CHANNELS;
      reg_write(A_THRESHOLD, ctx_words[32]);
      reg_write(A_TABLE_LANE, 1 + i % 3);
      write_context(chan_a, context_word(applied_header(0)));
      write_context(chan_b, context_word(applied_header(second)));
      write_context(chan_c, context_word(applied_header(0)));
      set_enable(1'b1);
      id_a = queue_good(0, chan_a, 0);
      id_b = queue_good(second, chan_b, 0);
      if (i % 2 == 1)
        void'(queue_burst(CUT, 0, chan_b, SAMPLES, SAMPLES - 1, 0, 0, 0));
      wait_due(id_b, due);
      if (i % 2 == 0) begin
        wait_until_cycle(due - 300);
        void'(queue_good(0, chan_c, 0));
      end
      wait_until_cycle(due + i - 1);
      #(period_ns * (0.25 + 0.5 * $urandom_range(1000) / 1000.0) - DRIVE_NS);
      if (reports.size() == 0 || reports[0].id != id_b || beat_index != i)
        fail($sformatf("report of burst %0d not at beat %0d when rst_n was due", id_b, i));
      if (i % 3 == 2) begin
        fork
          pulse_reset(CORE);
          begin
            #(40.0 + $urandom_range(60));
            apb_xfer(1'b1, A_THRESHOLD, 32'hDEAD_0001, data, err, done, start_cyc, end_cyc);
            if (!done || !err)
              fail("APB write that started during rst_n completed without pslverr");
          end
        join
      end else begin
        pulse_reset(CORE);
      end
      if (i % 2 == 0) begin
        reg_expect(A_THRESHOLD, THRESHOLD_RESET, "THRESHOLD, first access after rst_n");
      end else begin
        reg_write(A_THRESHOLD, ctx_words[32]);
        reg_expect(A_THRESHOLD, ctx_words[32], "THRESHOLD written first after rst_n");
      end
      reg_expect(A_CTRL, 32'h0, "CTRL after rst_n");
      reg_expect(A_TABLE_LANE, 32'h0, "TABLE_LANE after rst_n");
      reg_expect(A_SEQUENCE, 32'h0, "SEQUENCE after rst_n");
      reg_expect(A_BAD_BURSTS, 32'h0, "BAD_BURSTS after rst_n");
      reg_expect(A_LATENCY, LATENCY, "LATENCY after rst_n");
      if (i % 3 != 2)
        reg_expect(A_REFUSED, 32'h0, "REFUSED after rst_n");
      read_status(data);
      reg_expect(A_STATUS, 32'h1, "STATUS after rst_n");
      check_context(chan_a);
      check_context(chan_b);
      check_context(chan_c);
    end
    reg_write(A_THRESHOLD, ctx_words[32]);
    write_context(chan_a, context_word(applied_header(0)));
    set_enable(1'b1);
    id_a = queue_good(0, chan_a, 0);
    wait_drain(12000);
    final_checks();
    scan_resets();
  endtask

  // RESETS IN SCAN MODE
  // Scan mode opens the context entries' clock gates, so their values are lost and the
  // check ends with both resets in mission mode.
  task automatic scan_resets();
    logic [31:0] data;
    bit err;
    bit done;
    longint start_cyc;
    longint end_cyc;
    logic [31:0] kept = 32'h5A5A_0F0F;
    int drop_id;
    int waited = 0;

    // Raw resets high
    reg_write(A_THRESHOLD, kept);
    clk_tick();
    scan_mode = 1'b1;
    wait_cycles(4);
    reg_expect(A_THRESHOLD, kept, "THRESHOLD after scan_mode rose");
    reg_write(A_THRESHOLD, ~kept);
    reg_expect(A_THRESHOLD, ~kept, "THRESHOLD written in scan mode");
    set_enable(1'b1);
    reg_expect(A_CTRL, 32'h1, "CTRL in scan mode");
    reg_expect(A_LATENCY, LATENCY, "LATENCY in scan mode");

    // A bad tag keeps s_axis_tready high while the rest of its burst is dropped
    drop_id = queue_burst(BAD_TAG, 0, 200, 4*SAMPLES, -1, 0, 0, 0);
    while (!(source_id == drop_id && source_index >= 64)) begin
      clk_tick();
      waited++;
      if (waited > 2000) begin
        fail("bad burst not taken in scan mode");
        finish_run();
      end
    end
    reg_expect(A_BAD_BURSTS, 32'h1, "BAD_BURSTS while a bad burst is dropped in scan mode");
    if (s_axis_tready !== 1'b1 || !source_busy)
      fail("s_axis_tready low while a bad burst was dropped in scan mode");

    // rst_n alone, cutting the bad burst
    fork
      pulse_reset(CORE);
      begin
        #(40.0 + $urandom_range(60));
        apb_xfer(1'b1, A_THRESHOLD, kept, data, err, done, start_cyc, end_cyc);
        if (!done || !err)
          fail("APB write during rst_n in scan mode completed without pslverr");
      end
    join
    reg_expect(A_THRESHOLD, THRESHOLD_RESET, "THRESHOLD, first access after rst_n in scan mode");
    reg_expect(A_CTRL, 32'h0, "CTRL after rst_n in scan mode");
    reg_expect(A_SEQUENCE, 32'h0, "SEQUENCE after rst_n in scan mode");
    reg_expect(A_REFUSED, 32'h0, "REFUSED after rst_n in scan mode");
    reg_expect(A_STATUS, 32'h1, "STATUS after rst_n in scan mode");

    // presetn alone
    reg_write(A_THRESHOLD, kept);
    pulse_reset(APB);
    reg_expect(A_THRESHOLD, kept, "THRESHOLD, first access after presetn in scan mode");

    // Back to mission mode
    clk_tick();
    scan_mode = 1'b0;
    pulse_reset(BOTH);
    reg_expect(A_THRESHOLD, THRESHOLD_RESET, "THRESHOLD after both resets following scan mode");
    reg_expect(A_STATUS, 32'h1, "STATUS after both resets following scan mode");
    check_contexts();
  endtask

  // RESET OF THE APB SIDE
  task automatic apb_cut(int what, int chan);
    logic [31:0] old_value = ctx_model[chan];
    logic [31:0] new_value = ctx_model[chan] ^ 32'hC3C3_3C3C;
    logic [31:0] data;
    logic [31:0] later;
    logic [11:0] addr;
    bit write = what != 3;
    bit err;
    bit done;
    bit read_err;
    bit read_done;
    longint start_cyc;
    longint end_cyc;
    int refused_before = refused_model;
    real offset = (apb_duration_ns + PCLK_NS) * $urandom_range(1000) / 1000.0;
    string where = $sformatf("presetn at %0.2f ns into a %s", offset,
                             what == 1 ? "CONTEXT write" : what == 2 ? "refused TABLE write" : "CONTEXT read");
    addr = what == 2 ? A_TABLE + 12'h00C : A_CONTEXT + 12'(4*chan);
    pclk_tick();
    fork
      apb_xfer(write, addr, new_value, data, err, done, start_cyc, end_cyc);
      begin
        #(offset);
        pulse_reset(APB);
      end
    join
    if (what == 2) begin
      if (done && !err)
        fail($sformatf("%s: the write completed without pslverr", where));
      reg_read(A_REFUSED, later);
      if (done ? later != refused_before + 1 : (later != refused_before && later != refused_before + 1))
        fail($sformatf("%s: REFUSED %0d, was %0d before", where, later, refused_before));
      refused_model = later;
    end else begin
      apb_xfer(1'b0, A_CONTEXT + 12'(4*chan), '0, later, read_err, read_done, start_cyc, end_cyc);
      if (!read_done || read_err)
        fail($sformatf("%s: first access after presetn not served", where));
      else if (what == 1 && done && later != new_value)
        fail($sformatf("%s: CONTEXT[%0d] %h after a completed write of %h", where, chan, later, new_value));
      else if (later != old_value && !(what == 1 && later == new_value))
        fail($sformatf("%s: CONTEXT[%0d] %h, expected %h%s", where, chan, later, old_value,
                       what == 1 ? $sformatf(" or %h", new_value) : ""));
      if (later != ctx_model[chan])
        ctx_set(chan, later);
      write_context(chan, $urandom);
      check_context(chan);
    end
  endtask

  task automatic test_reset_apb();
    int spare;
    start_case("workload");
    latency_exact = 1'b1;
    spare = unused_channel(-1);
    set_enable(1'b1);
    for (int b = 0; b < burst_count && b < 20; b++)
      void'(queue_good(b, -1, 0));
    for (int k = 0; k < 8; k++) begin
      wait_cycles(1000 + $urandom_range(1500));
      case (k % 4)
        0: begin
          #(PCLK_NS * $urandom_range(1000) / 1000.0);
          pulse_reset(APB);
          reg_expect(A_THRESHOLD, ctx_words[32], "THRESHOLD, first access after presetn");
        end
        default: apb_cut(k % 4, spare);
      endcase
    end
    while (beat_index != 3) begin
      if (reports.size() == 0 && source_queue.size() == 0 && !source_busy) begin
        fail("traffic ended before both resets could cut a report");
        break;
      end
      clk_tick();
    end
    #(period_ns * $urandom_range(900) / 1000.0);
    pulse_reset(BOTH);
    reg_expect(A_THRESHOLD, THRESHOLD_RESET, "THRESHOLD, first access after both resets");
    reg_expect(A_CTRL, 32'h0, "CTRL after both resets");
    reg_expect(A_STATUS, 32'h1, "STATUS after both resets");
    reg_expect(A_SEQUENCE, 32'h0, "SEQUENCE after both resets");
    reg_expect(A_BAD_BURSTS, 32'h0, "BAD_BURSTS after both resets");
    reg_expect(A_REFUSED, 32'h0, "REFUSED after both resets");
    reg_expect(A_TABLE_LANE, 32'h0, "TABLE_LANE after both resets");
    check_contexts();
    reg_write(A_THRESHOLD, ctx_words[32]);
    write_context(burst_tag(0), context_word(applied_header(0)));
    set_enable(1'b1);
    void'(queue_good(0, -1, 0));
    wait_drain(12000);
    final_checks();
  endtask

  // RESET SWEEP ACROSS ONE ACCESS
  task automatic sweep_one(int kind, bit write, real offset);
    logic [31:0] old_value = $urandom | 32'h0000_0100;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] later;
    bit err;
    bit done;
    longint start_cyc;
    longint end_cyc;
    real end_time = -1.0;
    real started_at = 0.0;
    real completion;
    bit first_after;
    int lead = offset < 0 ? int'($ceil(-offset / PCLK_NS)) + 1 : 1;
    string where = $sformatf("%s reset at %0.2f ns into a %s", kind == CORE ? "rst_n" : kind == APB ? "presetn" : "both",
                             offset, write ? "write" : "read");
    if (old_value == THRESHOLD_RESET)
      old_value = old_value ^ 32'h1;
    new_value = old_value ^ 32'h00FF_FF00;
    reg_write(A_THRESHOLD, old_value);
    if (kind != CORE && !enable_sure)
      set_enable(1'b1);
    pclk_tick();
    fork
      begin
        repeat (lead) pclk_tick();
        apb_xfer(write, A_THRESHOLD, new_value, data, err, done, start_cyc, end_cyc);
        end_time = $realtime;
        started_at = apb_start_ns;
      end
      begin
        #(lead * PCLK_NS + offset);
        pulse_reset(kind);
      end
    join
    // An access whose psel rose during rst_n but was first sampled after the release may
    // count either as one that started in reset or as the first access after it.
    completion = end_time - DRIVE_NS;
    first_after = offset < 0 && started_at + PCLK_NS - DRIVE_NS > release_at;
    if (kind == CORE) begin
      if (!done)
        fail($sformatf("%s: access cut off", where));
      else if (completion < reset_at) begin
        if (err)
          fail($sformatf("%s: refused before the reset", where));
        else if (!write && data != old_value)
          fail($sformatf("%s: read %h before the reset, expected %h", where, data, old_value));
      end else if (first_after) begin
        if (!write && !err && data != THRESHOLD_RESET)
          fail($sformatf("%s: read served after the reset returned %h, expected the reset value", where, data));
      end else begin
        if (offset < 0 && !err)
          fail($sformatf("%s: access that started during rst_n completed without pslverr", where));
        if (!write && !err && data != old_value)
          fail($sformatf("%s: read completed across the reset with %h, expected %h", where, data, old_value));
      end
    end
    reg_read(A_THRESHOLD, later);
    if (kind == CORE && first_after && write && done && !err) begin
      if (later != new_value)
        fail($sformatf("%s: write served after the reset, THRESHOLD %h, expected %h", where, later, new_value));
    end else if (kind != APB) begin
      if (later != THRESHOLD_RESET)
        fail($sformatf("%s: THRESHOLD %h after the reset, expected the reset value", where, later));
    end else if (write) begin
      if (!(later == new_value || (later == old_value && !done)))
        fail($sformatf("%s: THRESHOLD %h after the reset, expected %h%s", where, later, new_value,
                       done ? "" : $sformatf(" or %h", old_value)));
    end else if (later != old_value) begin
      fail($sformatf("%s: THRESHOLD %h after the reset, expected %h", where, later, old_value));
    end
    reg_expect(A_CTRL, kind == APB ? 32'h1 : 32'h0, {"CTRL after ", where});
    later = $urandom;
    reg_write(A_THRESHOLD, later);
    reg_expect(A_THRESHOLD, later, {"THRESHOLD written after ", where});
    wait_cycles(40);
    reg_expect(A_THRESHOLD, later, {"THRESHOLD some cycles after ", where});
  endtask

  task automatic test_reset_sweep();
    real step = 0.9 * period_ns;
    real span;
    int runs = 0;
    reg_write(A_THRESHOLD, 32'h1234_5678);
    reg_write(A_THRESHOLD, 32'h1234_5679);
    span = apb_duration_ns + 2.0 * PCLK_NS;
    note($sformatf("APB write takes %0.2f ns; sweeping resets over %0.2f ns in steps of %0.2f ns",
                   apb_duration_ns, span, step));
    for (int kind = CORE; kind <= BOTH; kind++)
      for (int write = 1; write >= 0; write--) begin
        real offset = (kind == CORE ? -RESET_NS + 10.0 : 0.05) + step * $urandom_range(1000) / 1000.0;
        while (offset < span) begin
          sweep_one(kind, write[0], offset);
          runs++;
          offset += offset < -2.0 * PCLK_NS ? 4.0 * step : step;
        end
      end
    note($sformatf("%0d reset placements", runs));
  endtask

  // RUNS
  function automatic real watchdog_ns(string name);
    case (name)
      "reset_core": return 1.2e6;
      "reset_sweep": return 1.5e6;
      "meet": return 1.5e6;
      default: return 1.0e6;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "users": test_users();
      "bad": test_bad();
      "disable": test_disable();
      "apb": test_apb();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_sweep": test_reset_sweep();
      "rescan": test_rescan();
      "meet": test_meet();
      "threshold": test_threshold();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.51;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 8;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($urandom(seed));
    pclk_phase_ns = PCLK_NS * (seed * 0.6180339887 - $floor(seed * 0.6180339887)) + 0.0371;
    $display("NOTE test=%s seed=%0d clk %0.3f ns pclk %0.1f ns first pclk edge at %0.4f ns",
             test_name, seed, period_ns, PCLK_NS, pclk_phase_ns);
    model_reset();
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(pclk_phase_ns);
        forever begin
          pclk = 1'b1;
          #(PCLK_NS / 2.0);
          pclk = 1'b0;
          #(PCLK_NS / 2.0);
        end
      end
      source_run();
      sink_run();
      begin
        #(watchdog_ns(test_name));
        fail("watchdog: the run did not finish");
        finish_run();
      end
    join_none
    #0.5;
    monitor_on = 1'b1;
    pulse_reset(BOTH);
    run_test(test_name);
    finish_run();
  end

endmodule
