include = "signoff/demod.limits.toml"
design = "designs/demod.json"

# Release 1.1 holds the block's power at the typical corner and the workload to this figure.
[[goal]]
figure = "power_mw"
max = 220

[files]
synth = "build/demod/1_synth.v"
odb = "build/demod/final.odb"
gds = "build/demod/final.gds"

# The scan chains stay timed in mission mode, and the stream and APB budgets carry over to the shift mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "demod_lane"
lef = "build/demod_lane/views/demod_lane.lef"
gds = "build/demod_lane/final.gds"
lib = { slow = "build/demod_lane/views/demod_lane_slow.lib", typical = "build/demod_lane/views/demod_lane_typ.lib", fast = "build/demod_lane/views/demod_lane_fast.lib" }

# The waiting CONTEXT write and the new request after presetn, each a fault that the main bench, at its twelve runs,
# has no room to show.
[[extra_bench]]
top = "demod_context_tb"
files = ["tb/demod_context_tb.sv"]
plusargs = ["+test=wait_dispatch", "+test=apb_reset_wait"]

[[mode]]
name = "func"
sdc = ["flow/sdc/demod.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/demod.shift.sdc"]

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are byte addresses whose bits 1:0 the interface ignores"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's four chains are stitched by location after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["request_toggle"]
stages = 3
reason = "the APB request toggle enters clk through three stages, one more than the reset block, so the block always comes first"

[[crossing]]
scheme = "synchroniser"
from = ["acknowledge_toggle"]
stages = 3
reason = "the acknowledge toggle returns to pclk through three stages, one more than the reset block"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_apb_bridge.u_core_running_sync.stage*"]
stages = 2
reason = "the APB side blocks its half while the core reset is asserted, through two stages of its own"

[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
to = ["u_registers.u_apb_running_sync.stage*"]
stages = 2
reason = "the core side blocks its half while the APB reset is asserted, through two stages of its own"

[[crossing]]
scheme = "qualified"
from = ["held_address", "held_write", "held_write_data"]
reason = "the request's address and data are held in pclk and taken in clk only once the request toggle has passed its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["response_data", "response_error"]
reason = "the response is held in clk and taken in pclk only once the acknowledge toggle has passed its synchroniser"

[[crossing]]
scheme = "static"
from = ["u_lane*.rpt_data[32]", "u_lane*.rpt_data[33]", "u_lane*.rpt_data[34]", "u_lane*.rpt_data[35]", "u_lane*.rpt_data[36]", "u_lane*.rpt_data[37]", "u_lane*.rpt_data[38]", "u_lane*.rpt_data[39]", "u_lane*.rpt_data[53]", "u_lane*.rpt_data[54]", "u_lane*.rpt_data[55]", "u_lane*.rpt_data[59]", "u_lane*.rpt_data[60]", "u_lane*.rpt_data[61]", "u_lane*.rpt_data[62]", "u_lane*.rpt_data[63]"]
reason = "the peak beat's bits 39:32, 55:53 and 63:59 are tied to zero inside the lane, so its view gives them no clock"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage reset synchroniser in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronisers, and the tester holds both resets inactive while it shifts"

# The kit's extra rules are left out at the top, as a release of over 10,000 cells leaves them out. At the top's
# core two of their decks ran over 95 minutes each (make signoff of 8878f9f). The lane's runs keep them.
[decks]
extra_rules = false
