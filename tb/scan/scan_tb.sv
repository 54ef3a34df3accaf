`timescale 1ns/1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int DEPTH = 1 << 15;
  localparam int MARGIN = 64;            // bits shifted beyond the longest chain in each pass
  localparam real PERIOD_NS = 40.0;      // shift clock of both domains

  // CHAIN TABLE
  // One word a chain from the driver: bit 31 traced, bit 30 on pclk, bit 29 inverted, bits 19:0 length.
  logic [31:0] chain_table [0:CHAINS-1];
  logic [CHAINS-1:0] applied [0:DEPTH-1];
  logic [31:0] lfsr [0:CHAINS-1];
  int checked [0:CHAINS-1][1:2];
  int wrong [0:CHAINS-1][1:2];
  int unknown [0:CHAINS-1][1:2];
  int first_bad [0:CHAINS-1];
  int seed = 1;
  string table_path;

  // DUT
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  demod dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (rst_n),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tdata  (48'd0),
    .s_axis_tuser  (8'd0),
    .s_axis_tlast  (1'b0),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tdata  (),
    .m_axis_tlast  (),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  demod_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .smp_start     (1'b0),
    .smp_abort     (1'b0),
    .smp_valid     (1'b0),
    .smp_data      (48'd0),
    .smp_offset    (16'd0),
    .smp_phase     (16'd0),
    .smp_ready     (),
    .smp_idle      (),
    .rpt_valid     (),
    .rpt_ready     (1'b0),
    .rpt_data      (),
    .rpt_last      (),
    .rpt_offset    (),
    .rpt_phase     (),
    .cfg_threshold (32'd0),
    .tbl_en        (1'b0),
    .tbl_we        (1'b0),
    .tbl_addr      (8'd0),
    .tbl_wdata     (32'd0),
    .tbl_rdata     ()
  );
`endif

  function automatic logic [31:0] step(input logic [31:0] value);
    return {1'b0, value[31:1]} ^ (value[0] ? 32'h80200003 : 32'h0);
  endfunction

  function automatic logic in_domain(input int chain, input int domain);
    return chain_table[chain][31] && chain_table[chain][30] == domain[0];
  endfunction

  // SHIFT
  // Both patterns go in back to back with scan_en held, so nothing is captured between them, and a flush of the
  // longest length brings the second one out. The other clock stays low, so a flop on it would break the chain.
  task automatic shift_domain(input int domain);
    int longest;
    int cycles;
    int total;
    int length;
    int source;
    int pattern;
    logic expected;
    logic observed;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (in_domain(chain, domain) && chain_table[chain][19:0] > longest)
        longest = chain_table[chain][19:0];
    if (longest == 0)
      return;
    cycles = longest + MARGIN;
    if (2 * cycles + longest > DEPTH)
      $fatal(1, "chain of %0d flops is longer than the harness holds", longest);
    total = 0;
    for (int phase = 1; phase <= 3; phase++) begin
      if (phase < 3)
        for (int chain = 0; chain < CHAINS; chain++)
          lfsr[chain] = (seed * 32'h9E3779B1) ^ (chain * 32'h85EBCA77) ^ (phase * 32'hC2B2AE3D) | 32'h1;
      for (int cycle = 0; cycle < (phase < 3 ? cycles : longest); cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++)
          if (in_domain(chain, domain)) begin
            scan_in[chain] = lfsr[chain][0];
            lfsr[chain] = step(lfsr[chain]);
          end
        applied[total] = scan_in;
        #(PERIOD_NS / 4);
        if (domain == 0)
          clk = 1'b1;
        else
          pclk = 1'b1;
        #(PERIOD_NS / 2);
        clk = 1'b0;
        pclk = 1'b0;
        #(PERIOD_NS / 4);
        total++;

        // The flop at the end of a chain of length L now holds the bit applied L shifts ago.
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (!in_domain(chain, domain))
            continue;
          length = chain_table[chain][19:0];
          if (total < length)
            continue;
          source = total - length;
          pattern = source < cycles ? 1 : 2;
          expected = applied[source][chain] ^ chain_table[chain][29];
          observed = scan_out[chain];
          checked[chain][pattern]++;
          if (observed !== 1'b0 && observed !== 1'b1) begin
            unknown[chain][pattern]++;
            if (first_bad[chain] < 0)
              first_bad[chain] = total;
          end else if (observed !== expected) begin
            wrong[chain][pattern]++;
            if (first_bad[chain] < 0)
              first_bad[chain] = total;
          end
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("chains=%s", table_path))
      $fatal(1, "no +chains table");
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++)
      chain_table[chain] = 32'hx;
    $readmemh(table_path, chain_table);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain]))
        $fatal(1, "chain table %s has no entry for chain %0d", table_path, chain);
      first_bad[chain] = -1;
      for (int pattern = 1; pattern <= 2; pattern++) begin
        checked[chain][pattern] = 0;
        wrong[chain][pattern] = 0;
        unknown[chain][pattern] = 0;
      end
    end

    // Test mode with the resets inactive; scan_mode bypasses the reset synchronisers.
    scan_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    #(4 * PERIOD_NS);

    shift_domain(0);
    shift_domain(1);

    for (int chain = 0; chain < CHAINS; chain++)
      if (chain_table[chain][31])
        for (int pattern = 1; pattern <= 2; pattern++)
          $display("RESULT %0d %0d %0d %0d %0d %0d", chain, pattern, checked[chain][pattern],
                   wrong[chain][pattern], unknown[chain][pattern], first_bad[chain]);
    $display("SCAN DONE");
    $finish;
  end

endmodule
