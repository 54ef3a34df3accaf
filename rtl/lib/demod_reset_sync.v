// Reset synchroniser with asynchronous assertion and synchronous release.
module demod_reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire scan_mode,
  output wire rst_n_sync
);

reg [1:0] stage;

// Release chain
always @(posedge clk or negedge rst_n) begin
  if (!rst_n)
    stage <= 2'b00;
  else
    stage <= {stage[0], 1'b1};
end

// Kit mux so that scan keeps direct control of the reset
sg13g2_mux2_1 u_bypass (
  .A0 (stage[1]),
  .A1 (rst_n),
  .S  (scan_mode),
  .X  (rst_n_sync)
);

endmodule
