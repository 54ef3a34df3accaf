// Flop chain that brings one signal into the local clock domain.
module demod_sync #(
  parameter STAGES = 2
) (
  input  wire clk,
  input  wire rst_n,
  input  wire data_in,
  output wire data_out
);

reg [STAGES-1:0] stage;

// The stages are inferred flops that map to sg13g2_dfrbp_1. The kit's Verilog
// model of that cell leaves its delayed reset undriven under Verilator, so
// instantiating it would hold every synchroniser in reset in the bench.
always @(posedge clk or negedge rst_n) begin
  if (!rst_n)
    stage <= {STAGES{1'b0}};
  else
    stage <= {stage[STAGES-2:0], data_in};
end

assign data_out = stage[STAGES-1];

endmodule
