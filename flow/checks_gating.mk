# CLOCK GATING CHECKS
# Register activity of the lanes in the top bench's workload, from a monitor bound into demod_lane beside the held
# bench.
GATING := $(BUILD)/gating
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
GATING_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique -O1 -j 4

.PHONY: gating-activity
gating-activity:
	@rm -rf $(GATING)/activity && mkdir -p $(GATING)/activity
	python3 tb/gating/groups.py $(GATING)/activity/activity_bind.sv
	$(GATING_VERILATOR) --Mdir $(GATING)/activity/obj --top-module demod_tb -o bench \
		$(SRAM_MODELS) tb/gating/kit_cells.sv $(call rtl_files,demod) tb/demod_tb.sv \
		tb/gating/gating_activity.sv $(GATING)/activity/activity_bind.sv > $(GATING)/activity/build.log 2>&1 \
		|| { tail -30 $(GATING)/activity/build.log; exit 1; }
	$(GATING)/activity/obj/bench +test=workload > $(GATING)/activity/workload.log 2>&1
	@grep -q '^BENCH PASS' $(GATING)/activity/workload.log || { tail -5 $(GATING)/activity/workload.log; exit 1; }
	python3 tb/gating/activity_table.py $(GATING)/activity/workload.log demod_tb.dut.u_lane0 | tee $(GATING)/activity/table.txt
