`timescale 1ns/1ps

// GATE PROBES
// The probes are bound into the kit gate cell and not reached through dut, because the
// mutant runs simulate a flattened copy of the lane in which only the cell instances keep
// their names. Each probe enrols under its own path, which the bench matches to its list.
package test_mode_probes;

  localparam int MOST = 64;

  int enrolled = 0;
  string paths [MOST] = '{default: ""};
  longint edges [MOST] = '{default: 0};
  longint enabled [MOST] = '{default: 0};
  bit counting = 1'b0;

  function automatic int enrol(string path);
    int index = enrolled;
    enrolled++;
    if (index < MOST)
      paths[index] = path;
    return index;
  endfunction

endpackage

module test_mode_gate_probe (
  input wire CLK,
  input wire GATE,
  input wire SCE,
  input wire GCLK
);

  int index = -1;

  initial
    index = test_mode_probes::enrol($sformatf("%m"));

  always @(posedge GCLK)
    if (test_mode_probes::counting && index >= 0 && index < test_mode_probes::MOST)
      test_mode_probes::edges[index]++;

  // enable as the latch takes it, while the clock is low
  always @(negedge CLK)
    if (test_mode_probes::counting && index >= 0 && index < test_mode_probes::MOST && GATE !== 1'b0)
      test_mode_probes::enabled[index]++;

endmodule

bind sg13g2_slgcp_1 test_mode_gate_probe u_test_mode_probe (
  .CLK  (CLK),
  .GATE (GATE),
  .SCE  (SCE),
  .GCLK (GCLK)
);

module demod_lane_test_mode_tb;

  // CONSTANTS
  localparam int GATES = 42;
  localparam int WINDOW = 100;             // functional clocks counted in each window
  localparam int SETTLE = 2;               // cycles from a mode change to the first counted edge
  localparam real DRIVE_NS = 1.0;

  // Instances of demod_clock_gate in the lane, as the probes must find them
  string gate_names [GATES] = '{
    "u_ingest.u_chirp_next_clock_gate",
    "u_ingest.u_raw_clock_gate",
    "u_ingest.u_scaled_clock_gate",
    "u_fit.g_gathered[0].u_gathered_clock_gate",
    "u_fit.g_gathered[1].u_gathered_clock_gate",
    "u_fit.g_gathered[2].u_gathered_clock_gate",
    "u_fit.g_gathered[3].u_gathered_clock_gate",
    "u_fit.g_gathered[4].u_gathered_clock_gate",
    "u_fit.g_kernel[0].u_kernel_clock_gate",
    "u_fit.g_kernel[1].u_kernel_clock_gate",
    "u_fit.g_kernel[2].u_kernel_clock_gate",
    "u_fit.g_kernel[3].u_kernel_clock_gate",
    "u_fit.g_kernel[4].u_kernel_clock_gate",
    "u_fit.g_kernel[5].u_kernel_clock_gate",
    "u_fit.g_kernel[6].u_kernel_clock_gate",
    "u_fit.g_kernel[7].u_kernel_clock_gate",
    "u_fit.g_kernel[8].u_kernel_clock_gate",
    "u_fit.g_kernel[9].u_kernel_clock_gate",
    "u_fit.g_kernel[10].u_kernel_clock_gate",
    "u_fit.g_side[0].u_sum_clock_gate",
    "u_fit.g_side[0].u_resolved_clock_gate",
    "u_fit.g_side[0].g_correlation[0].u_correlation_clock_gate",
    "u_fit.g_side[0].g_correlation[1].u_correlation_clock_gate",
    "u_fit.g_side[0].u_scaled_clock_gate",
    "u_fit.g_side[1].u_sum_clock_gate",
    "u_fit.g_side[1].u_resolved_clock_gate",
    "u_fit.g_side[1].g_correlation[0].u_correlation_clock_gate",
    "u_fit.g_side[1].g_correlation[1].u_correlation_clock_gate",
    "u_fit.g_side[1].u_scaled_clock_gate",
    "u_fit.u_pair_clock_gate",
    "u_fit.u_best_clock_gate",
    "u_scan.u_pairs_clock_gate",
    "u_scan.u_winner_clock_gate",
    "u_scan.u_best_clock_gate",
    "u_report.u_next_clock_gate",
    "u_report.u_entry_clock_gate",
    "u_sequencer.u_subtraction_clock_gate",
    "u_table_read_clock_gate",
    "g_write[0].u_bank_write_clock_gate",
    "g_write[1].u_bank_write_clock_gate",
    "g_write[2].u_bank_write_clock_gate",
    "g_write[3].u_bank_write_clock_gate"
  };

  // CLOCK AND RESET
  real period_ns = 7.51;
  string test_name = "test_mode";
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
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [3:0] scan_in = '0;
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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // FAILURES
  int errors = 0;

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL test=%s: %0d errors", test_name, errors);
      $fatal(1);
    end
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

  // CLOCK STEPS
  task automatic tick();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) tick();
  endtask

  task automatic reset_lane();
    scan_en = 1'b0;
    scan_mode = 1'b0;
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(2);
  endtask

  // PROBE NAMES
  // A bound probe reports a path such as
  // demod_lane_test_mode_tb.dut.u_fit.g_kernel[1].u_kernel_clock_gate.u_gate.u_test_mode_probe,
  // with the part below dut written as one escaped name in the flattened copy.
  int probe_of [GATES];

  function automatic string gate_path(string path);
    string plain = "";
    string head = "demod_lane_test_mode_tb.dut.";
    string tail = ".u_gate.u_test_mode_probe";
    foreach (path[i])
      if (path[i] != "\\" && path[i] != " ")
        plain = {plain, path.substr(i, i)};
    if (plain.len() <= head.len() + tail.len()
        || plain.substr(0, head.len() - 1) != head
        || plain.substr(plain.len() - tail.len(), plain.len() - 1) != tail)
      return "";
    return plain.substr(head.len(), plain.len() - tail.len() - 1);
  endfunction

  task automatic match_probes();
    bit claimed [test_mode_probes::MOST];
    foreach (claimed[p])
      claimed[p] = 1'b0;
    if (test_mode_probes::enrolled != GATES)
      fail($sformatf("%0d kit clock gates in the lane, expected %0d", test_mode_probes::enrolled, GATES));
    foreach (gate_names[g]) begin
      probe_of[g] = -1;
      for (int p = 0; p < test_mode_probes::enrolled && p < test_mode_probes::MOST; p++)
        if (gate_path(test_mode_probes::paths[p]) == gate_names[g]) begin
          if (probe_of[g] >= 0)
            fail($sformatf("gate %s found twice", gate_names[g]));
          probe_of[g] = p;
          claimed[p] = 1'b1;
        end
      if (probe_of[g] < 0)
        fail($sformatf("gate %s not found in the lane", gate_names[g]));
    end
    for (int p = 0; p < test_mode_probes::enrolled && p < test_mode_probes::MOST; p++)
      if (!claimed[p])
        fail($sformatf("kit clock gate %s is not in the list", test_mode_probes::paths[p]));
    if (errors != 0)
      finish_run();
  endtask

  // COUNTING WINDOW
  task automatic count_window();
    wait_cycles(SETTLE);
    foreach (test_mode_probes::edges[p]) begin
      test_mode_probes::edges[p] = 0;
      test_mode_probes::enabled[p] = 0;
    end
    test_mode_probes::counting = 1'b1;
    for (int i = 0; i < WINDOW; i++) begin
      if (scan_en || scan_mode)
        scan_in = 4'($urandom);
      tick();
    end
    test_mode_probes::counting = 1'b0;
    scan_in = '0;
  endtask

  // Every gate must pass every edge of the window
  task automatic expect_open(bit shift, bit test);
    string mode = $sformatf("scan_en=%0b scan_mode=%0b", shift, test);
    int short_gates = 0;
    reset_lane();
    scan_en = shift;
    scan_mode = test;
    count_window();
    foreach (gate_names[g]) begin
      longint seen = test_mode_probes::edges[probe_of[g]];
      if (seen != WINDOW) begin
        short_gates++;
        fail($sformatf("%s: gate %s passed %0d of %0d clock edges", mode, gate_names[g], seen, WINDOW));
      end
    end
    if (short_gates == 0)
      note($sformatf("%s: all %0d gates passed %0d of %0d clock edges", mode, GATES, WINDOW, WINDOW));
    scan_en = 1'b0;
    scan_mode = 1'b0;
  endtask

  // With the lane idle in mission mode, a gate whose enable stays low must pass no edge
  task automatic expect_closed(string when);
    int closed = 0;
    int leaking = 0;
    reset_lane();
    count_window();
    foreach (gate_names[g]) begin
      longint seen = test_mode_probes::edges[probe_of[g]];
      longint opened = test_mode_probes::enabled[probe_of[g]];
      if (opened == 0) begin
        closed++;
        if (seen != 0) begin
          leaking++;
          fail($sformatf("mission mode %s: gate %s passed %0d clock edges with its enable low", when, gate_names[g], seen));
        end
      end else begin
        note($sformatf("mission mode %s: gate %s enabled in %0d of %0d cycles, not judged", when, gate_names[g], opened, WINDOW));
      end
    end
    if (closed == 0)
      fail($sformatf("mission mode %s: no gate had its enable low, so the window shows nothing", when));
    else if (leaking == 0)
      note($sformatf("mission mode %s: %0d of %0d gates closed and passed no clock edge", when, closed, GATES));
  endtask

  task automatic test_test_mode();
    match_probes();
    expect_closed("after reset");
    expect_open(1'b1, 1'b0);
    expect_open(1'b0, 1'b1);
    expect_open(1'b1, 1'b1);
    expect_closed("after the scan windows");
  endtask

  // RUNS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.51;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "test_mode";
    void'($urandom(seed));
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(1.0e5);
        fail("watchdog: the run did not finish");
        finish_run();
      end
    join_none
    reset_lane();
    case (test_name)
      "test_mode": test_test_mode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
