// APB target in pclk that passes each access to the core through a toggle handshake.
module demod_apb_bridge (
  input  wire        pclk,
  input  wire        rst_n,

  // APB
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [11:0] apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  wire [31:0] apb_pwdata,
  output reg  [31:0] apb_prdata,
  output reg         apb_pready,
  output reg         apb_pslverr,

  // HANDSHAKE TO THE CORE
  input  wire        core_rst_n,
  output reg         request_toggle,
  output reg  [9:0]  held_address,
  output reg         held_write,
  output reg  [31:0] held_write_data,
  input  wire        acknowledge_toggle,
  input  wire [31:0] response_data,
  input  wire        response_error
);

reg  taken;
reg  waiting;

wire acknowledge;
wire core_running;
wire access;
wire send;
wire answer;

// HANDSHAKE SYNCHRONISERS
// The core reset arrives in two stages and the acknowledge toggle in three,
// so this side is always blocked before the toggle cleared by rst_n arrives.
demod_sync #(
  .STAGES (3)
) u_acknowledge_sync (
  .clk      (pclk),
  .rst_n    (rst_n),
  .data_in  (acknowledge_toggle),
  .data_out (acknowledge)
);

// Takes the raw core reset and is not reset here, so that an access in the
// first cycles after either reset already finds the core running.
demod_sync #(
  .STAGES (2)
) u_core_running_sync (
  .clk      (pclk),
  .rst_n    (1'b1),
  .data_in  (core_rst_n),
  .data_out (core_running)
);

// ACCESS CONTROL
// An access is judged one cycle after its access phase begins, so that one
// starting as rst_n is released already finds the core running.
assign access = apb_psel && apb_penable && !apb_pready && !taken && !waiting;
assign send = taken && core_running;
assign answer = waiting && core_running && (acknowledge == request_toggle);

always @(posedge pclk or negedge rst_n) begin
  if (!rst_n) begin
    request_toggle <= 1'b0;
    taken <= 1'b0;
    waiting <= 1'b0;
    apb_pready <= 1'b0;
    apb_pslverr <= 1'b0;
    apb_prdata <= 32'd0;
  end else begin
    apb_pready <= 1'b0;
    apb_pslverr <= 1'b0;
    taken <= access;
    if (!core_running) begin
      request_toggle <= 1'b0;
      waiting <= 1'b0;
      if (taken || waiting) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= 32'd0;
      end
    end else if (answer) begin
      waiting <= 1'b0;
      apb_pready <= 1'b1;
      apb_pslverr <= response_error;
      apb_prdata <= response_data;
    end else if (send) begin
      request_toggle <= !request_toggle;
      waiting <= 1'b1;
    end
  end
end

// HELD REQUEST
// Not reset, so that a request in flight reads stable values.
always @(posedge pclk) begin
  if (send) begin
    held_address <= apb_paddr[11:2];
    held_write <= apb_pwrite;
    held_write_data <= apb_pwdata;
  end
end

endmodule
