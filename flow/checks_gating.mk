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

# LOCK-STEP EQUIVALENCE
# The gated lane against the lane of release 1.0 (renamed copies of its files, written into the build folder), both
# on the same inputs: every run of the held top and lane benches, and long random runs. Every output bit is compared
# in every cycle outside scan mode. A bad copy whose gathered bins miss the loads from butterfly 1 must fail.
LOCKSTEP := python3 tb/gating/lockstep.py --build $(GATING) --jobs 4
GATING_BAD := $(GATING)/bad

.PHONY: check-gating-equiv
check-gating-equiv:
	@mkdir -p $(GATING)
	$(LOCKSTEP) --name lockstep 2>&1 | tee $(GATING)/lockstep.log
	@rm -rf $(GATING_BAD) && mkdir -p $(GATING_BAD)/rtl/lane
	@cp rtl/lane/demod_fit.v $(GATING_BAD)/rtl/lane/
	@patch -s -d $(GATING_BAD) -p1 < tests/cases/gating_bad/gathered_one_source.patch \
		|| { echo "check-gating-equiv: gathered_one_source.patch does not apply"; exit 1; }
	@if $(LOCKSTEP) --name lockstep_bad --benches lane,random --random-cycles 200000 --seeds 1 \
		--replace rtl/lane/demod_fit.v=$(GATING_BAD)/rtl/lane/demod_fit.v > $(GATING)/lockstep_bad.log 2>&1; then \
		cat $(GATING)/lockstep_bad.log; echo "check-gating-equiv: the bad copy passed"; exit 1; fi
	@grep -q 'differs from release 1.0' $(GATING)/lockstep_bad.log \
		|| { cat $(GATING)/lockstep_bad.log; echo "check-gating-equiv: the bad copy failed for another reason"; exit 1; }
	@grep -E '^(lane|random)|MISMATCH|differs' $(GATING)/lockstep_bad.log | head -12 | sed 's/^/bad copy: /'
	@echo "check-gating-equiv: the gated lane equals release 1.0 in every run, and the bad copy fails"
