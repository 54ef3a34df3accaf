include = "signoff/demod_lane.limits.toml"
design = "designs/demod_lane.json"

# Release 1.1 holds the lane's power at the typical corner and the workload to this figure.
[[goal]]
figure = "power_mw"
max = 50

[files]
synth = "build/demod_lane/1_synth.v"
odb = "build/demod_lane/final.odb"
gds = "build/demod_lane/final.gds"

# Port budgets of the flow's own derivation: 60% of the period outside the lane, 30% for the static THRESHOLD,
# 40% for the reset that leaves the top's synchroniser.
[[timing.port]]
name = "cfg_threshold*"
modes = ["func"]
input_ns = [0.0, 2.253]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 3.004]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.506]
output_ns = [0.0, 4.506]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 24.0]
output_ns = [0.0, 24.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The lane's own bench drives its ports directly: table strobes while a burst runs and aborts past the intake,
# which the top never produces.
[[extra_bench]]
top = "demod_lane_tb"
files = ["tb/demod_lane_tb.sv"]
plusargs = ["+test=busy_port", "+test=abort"]

# Scan modes must open every clock gate, which no port shows, so this bench counts each gate's clock edges.
[[extra_bench]]
top = "demod_lane_test_mode_tb"
files = ["tb/gating/test_mode_tb.sv"]
plusargs = ["+test=test_mode"]

# A lane table read that nobody asked for only shows on tbl_rdata at the lane's own ports, never through the top.
[[extra_bench]]
top = "demod_lane_port_read_tb"
files = ["tb/port_read_tb.sv"]
plusargs = ["+test=port_read"]

[[mode]]
name = "func"
sdc = ["flow/sdc/demod_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/demod_lane.shift.sdc"]

[[allow]]
what = "unread_input"
names = ["smp_data[0]", "smp_data[1]", "smp_data[2]", "smp_data[3]", "smp_data[4]", "smp_data[5]", "smp_data[6]", "smp_data[7]", "smp_data[24]", "smp_data[25]", "smp_data[26]", "smp_data[27]", "smp_data[28]", "smp_data[29]", "smp_data[30]", "smp_data[31]"]
reason = "input scaling adds 256 and drops nine bits, so the low eight bits of I and Q never reach the result"

[[allow]]
what = "constant_output"
names = ["rpt_data[32]", "rpt_data[33]", "rpt_data[34]", "rpt_data[35]", "rpt_data[36]", "rpt_data[37]", "rpt_data[38]", "rpt_data[39]", "rpt_data[53]", "rpt_data[54]", "rpt_data[55]", "rpt_data[59]", "rpt_data[60]", "rpt_data[61]", "rpt_data[62]", "rpt_data[63]"]
reason = "the peak beat's bits 63:59, 55:53 and 39:32 are zero by the interface"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
