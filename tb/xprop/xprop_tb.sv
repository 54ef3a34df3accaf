`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_HALF_NS = 3.755;
  localparam real PCLK_HALF_NS = 10.0;
  localparam real PCLK_PHASE_NS = 3.1;   // the clocks are asynchronous
  // The interface gives 160 ns, eight pclk and 22 clk cycles for the shortest reset. The 22 clk cycles take the
  // longest, so each reset is held for them.
  localparam real RESET_NS = 22 * 7.51;
  localparam int IDLE_CYCLES = 400;
  localparam int APB_TIMEOUT = 200;
  localparam int READS = 12;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'bx;
  logic presetn = 1'bx;

  always #(CLK_HALF_NS) clk = !clk;

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_HALF_NS) pclk = !pclk;
  end

  // DUT
  // Inputs the interface leaves free are X: stream data while tvalid is low, APB address and data while psel is
  // low, write data on reads, and the scan inputs in mission mode.
  logic s_axis_tvalid = 1'b0;
  logic [47:0] s_axis_tdata = 'x;
  logic [7:0] s_axis_tuser = 'x;
  logic s_axis_tlast = 1'bx;
  logic m_axis_tready = 1'bx;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'bx;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [19:0] scan_in = 'x;

  wire s_axis_tready;
  wire m_axis_tvalid;
  wire [63:0] m_axis_tdata;
  wire m_axis_tlast;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [19:0] scan_out;

  demod dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // OUTPUT CHECKS
  // Sampled at each rising edge of the output's clock, from the first reset release on.
  logic checking = 1'b0;
  int samples = 0;
  int failures = 0;
  string phase = "power-up";

  task automatic unknown(input string port);
    failures++;
    $display("XPROP X %s %0.2f %s", port, $realtime, phase);
  endtask

  always @(posedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(s_axis_tready))
        unknown("s_axis_tready");
      if ($isunknown(m_axis_tvalid))
        unknown("m_axis_tvalid");
      if ($isunknown(m_axis_tlast))
        unknown("m_axis_tlast");
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))
        unknown("m_axis_tdata");
      if ($isunknown(scan_out))
        unknown("scan_out");
    end
  end

  always @(posedge pclk) begin
    if (checking) begin
      samples++;
      if ($isunknown(apb_pready))
        unknown("apb_pready");
      if ($isunknown(apb_pslverr))
        unknown("apb_pslverr");
      if (apb_pready === 1'b1 && $isunknown(apb_prdata))
        unknown("apb_prdata");
    end
  end

  // RANDOM READY
  integer seed = 1;

  initial
    void'($value$plusargs("seed=%d", seed));

  // Random once the core is out of reset, unknown while it is in reset.
  always @(negedge clk) begin
    if (rst_n === 1'b1)
      m_axis_tready <= $random(seed);
    else
      m_axis_tready <= 1'bx;
  end

  // APB READ
  int reads = 0;
  int timeouts = 0;

  task automatic apb_read(input logic [11:0] address);
    int waited;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    if (apb_pready !== 1'b1) begin
      timeouts++;
      $display("XPROP APB read of %h got no pready in %0d cycles, %s", address, APB_TIMEOUT, phase);
    end else begin
      reads++;
      $display("XPROP read %h = %h pslverr %b, %s", address, apb_prdata, apb_pslverr, phase);
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
  endtask

  // Every register with a reset value, and an unmapped address.
  logic [11:0] addresses [0:READS-1] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C,
                                         12'h100, 12'h17C, 12'h020, 12'h7FC};

  task automatic idle_and_read(input string name);
    phase = name;
    repeat (IDLE_CYCLES)
      @(posedge clk);
    for (int index = 0; index < READS; index++)
      apb_read(addresses[index]);
  endtask

  // SEQUENCE
  initial begin
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    idle_and_read("after both resets");

    // The core reset alone, with a read that starts while the core side is in reset.
    #(2.3);
    phase = "during rst_n alone";
    rst_n = 1'b0;
    fork
      #(RESET_NS) rst_n = 1'b1;
      apb_read(12'h004);
    join
    idle_and_read("after rst_n alone");

    #(5.7);
    phase = "during presetn alone";
    presetn = 1'b0;
    #(RESET_NS);
    presetn = 1'b1;
    idle_and_read("after presetn alone");

    $display("XPROP DONE samples %0d failures %0d reads %0d timeouts %0d", samples, failures, reads, timeouts);
    $finish;
  end

endmodule
