# SIMULATION CHECKS
# Scan shift through every chain of the gate netlists, and a four-state run of the top's resets on the RTL. The top
# is shifted flat, with the lane's netlist under its four lane instances. NETLIST="top.v lane.v" or NETLIST=lane.v
# checks one design instead of the flow's two.
SIMCHECKS := $(BUILD)/simchecks
LANE_NETLIST ?= $(BUILD)/demod_lane/final.v
TOP_NETLIST ?= $(BUILD)/demod/final.v
SCAN_SIMULATOR ?= icarus
SCAN_SHIFT := python3 flow/checks/scan_shift.py --build $(SIMCHECKS) --simulator $(SCAN_SIMULATOR) --jobs 2
XPROP := python3 flow/checks/xprop.py --build $(SIMCHECKS)

.PHONY: check-scan-shift check-xprop check-sim-bad

check-scan-shift:
	@mkdir -p $(SIMCHECKS)
ifdef NETLIST
	$(SCAN_SHIFT) --name netlist $(NETLIST) 2>&1 | tee $(SIMCHECKS)/scan_shift_netlist.log
else
	@status=0; \
	$(SCAN_SHIFT) --name demod_lane $(LANE_NETLIST) 2>&1 | tee $(SIMCHECKS)/scan_shift_demod_lane.log || status=1; \
	$(SCAN_SHIFT) --name demod $(TOP_NETLIST) $(LANE_NETLIST) 2>&1 | tee $(SIMCHECKS)/scan_shift_demod.log || status=1; \
	exit $$status
endif

check-xprop:
	@mkdir -p $(SIMCHECKS)
	$(XPROP) --name xprop 2>&1 | tee $(SIMCHECKS)/xprop.log

# BAD INPUTS
# Each check runs on a broken copy of its input and must fail there, for the reason the copy was made to show. Chain
# 1 gets one flop's scan enable tied low, which only the shift finds, and then one scan input tied low, which the
# trace finds. The sample buffer loses the reset of its burst boundary, which leaves s_axis_tready unknown.
SCAN_BAD_NETLIST ?= $(LANE_NETLIST)
BAD := $(SIMCHECKS)/bad

check-sim-bad:
	@mkdir -p $(BAD)
	python3 tests/cases/scan_bad/break_chain.py $(SCAN_BAD_NETLIST) $(BAD)/scan_enable.v --fault enable --chain 1
	@if $(SCAN_SHIFT) --name bad_enable $(BAD)/scan_enable.v > $(BAD)/scan_enable.log 2>&1; then \
		cat $(BAD)/scan_enable.log; echo "check-sim-bad: scan shift passed a chain with a scan enable tied low"; exit 1; fi
	@cat $(BAD)/scan_enable.log
	@grep -Eq '^1 .* FAIL first bad bit' $(BAD)/scan_enable.log && [ $$(grep -Ec '^[023] .* PASS$$' $(BAD)/scan_enable.log) -eq 3 ] \
		|| { echo "check-sim-bad: scan shift did not fail on chain 1 alone"; exit 1; }

	python3 tests/cases/scan_bad/break_chain.py $(SCAN_BAD_NETLIST) $(BAD)/scan_input.v --fault input --chain 1
	@if $(SCAN_SHIFT) --name bad_input $(BAD)/scan_input.v > $(BAD)/scan_input.log 2>&1; then \
		cat $(BAD)/scan_input.log; echo "check-sim-bad: scan shift passed a chain with a scan input tied low"; exit 1; fi
	@cat $(BAD)/scan_input.log
	@grep -Eq '^1 .* FAIL trace' $(BAD)/scan_input.log && grep -q 'scan flops on no chain' $(BAD)/scan_input.log \
		|| { echo "check-sim-bad: scan shift did not fail on the trace of chain 1"; exit 1; }

	python3 tests/cases/xprop_bad/remove_reset.py rtl/top/demod_sample_buffer.v boundary $(BAD)/demod_sample_buffer.v
	@if $(XPROP) --name bad_xprop --replace rtl/top/demod_sample_buffer.v=$(BAD)/demod_sample_buffer.v \
		> $(BAD)/xprop.log 2>&1; then \
		cat $(BAD)/xprop.log; echo "check-sim-bad: xprop passed an RTL file with a reset removed"; exit 1; fi
	@grep -v '^XPROP read' $(BAD)/xprop.log
	@grep -q '^xprop: s_axis_tready X or Z' $(BAD)/xprop.log \
		|| { echo "check-sim-bad: xprop failed without an unknown s_axis_tready"; exit 1; }
	@echo "check-sim-bad: both checks fail on their bad inputs"

# BUTTERFLY EQUIVALENCE
# The butterfly against its copy from before the rounding offsets were registered a cycle early (commit 04512d0),
# and three bad copies that must fail: a rounding shifted by 14 in place of 13, an output held by a register without
# reset, and an unknown value on an output.
BUTTERFLY_EQUIV := REFERENCE=tests/cases/butterfly_equiv/reference_butterfly.v PRODUCTS=rtl/lane/demod_product_sum.v
BUTTERFLY_BAD := shift held_flop unknown

.PHONY: check-butterfly-equiv
check-butterfly-equiv:
	@rm -rf $(SIMCHECKS)/butterfly_equiv && mkdir -p $(SIMCHECKS)/butterfly_equiv
	@$(BUTTERFLY_EQUIV) CANDIDATE=rtl/lane/demod_butterfly.v yosys -q -c flow/checks/butterfly_equiv.tcl \
		-l $(SIMCHECKS)/butterfly_equiv/rtl.log > /dev/null || { tail -3 $(SIMCHECKS)/butterfly_equiv/rtl.log; exit 1; }
	@grep "^butterfly equivalence\|^BUTTERFLY" $(SIMCHECKS)/butterfly_equiv/rtl.log
	@for bad in $(BUTTERFLY_BAD); do \
		mkdir -p $(SIMCHECKS)/butterfly_equiv/$$bad/rtl/lane; \
		cp rtl/lane/demod_butterfly.v $(SIMCHECKS)/butterfly_equiv/$$bad/rtl/lane/; \
		patch -s -d $(SIMCHECKS)/butterfly_equiv/$$bad -p1 < tests/cases/butterfly_equiv/$$bad.patch \
			|| { echo "check-butterfly-equiv: $$bad.patch does not apply"; exit 1; }; \
		if $(BUTTERFLY_EQUIV) CANDIDATE=$(SIMCHECKS)/butterfly_equiv/$$bad/rtl/lane/demod_butterfly.v \
			yosys -q -c flow/checks/butterfly_equiv.tcl -l $(SIMCHECKS)/butterfly_equiv/$$bad.log > /dev/null; then \
			echo "check-butterfly-equiv: the bad copy $$bad passed"; exit 1; fi; \
		grep -q "^BUTTERFLY EQUIVALENCE FAIL" $(SIMCHECKS)/butterfly_equiv/$$bad.log \
			|| { tail -3 $(SIMCHECKS)/butterfly_equiv/$$bad.log; echo "check-butterfly-equiv: $$bad failed for another reason"; exit 1; }; \
		grep "^butterfly equivalence" $(SIMCHECKS)/butterfly_equiv/$$bad.log | sed "s/^/bad copy $$bad: /"; \
	done
	@echo "check-butterfly-equiv: the butterfly equals its reference, and every bad copy fails"
