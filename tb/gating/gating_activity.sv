// Load and change counts of the lane's register groups, bound into every lane instance.
module gating_activity #(
  parameter int GROUPS = 1,
  parameter int BITS   = 1,
  parameter bit [16*GROUPS-1:0] WIDTHS = 16'd1     // group g in bits 16g+15:16g
) (
  input logic              clk,
  input logic              rst_n,
  input logic [GROUPS-1:0] load,
  input logic [BITS-1:0]   value
);

  longint cycles = 0;
  longint loads [GROUPS];
  longint changes [GROUPS];
  logic [BITS-1:0] previous;

  initial begin
    for (int g = 0; g < GROUPS; g++) begin
      loads[g]   = 0;
      changes[g] = 0;
    end
  end

  // Groups are packed from bit 0 upwards in list order
  always @(posedge clk) begin
    int low;
    if (rst_n) begin
      cycles++;
      low = 0;
      for (int g = 0; g < GROUPS; g++) begin
        if (load[g])
          loads[g]++;
        for (int b = low; b < low + int'(WIDTHS[16*g +: 16]); b++)
          if (value[b] !== previous[b]) begin
            changes[g]++;
            break;
          end
        low += int'(WIDTHS[16*g +: 16]);
      end
    end
    previous <= value;
  end

  final begin
    for (int g = 0; g < GROUPS; g++)
      $display("ACTIVITY %m group %0d cycles %0d loads %0d changes %0d", g, cycles, loads[g], changes[g]);
  end

endmodule
