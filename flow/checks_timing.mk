# TIMING CHECKS
# Each input may be set on make's command line, so that the checks also run on a scratch layout.
CHECK_OUT ?= $(BUILD)/timingchecks
CHECK_LEVELS ?= demod_lane demod
CHECK_DIR_demod_lane ?= $(BUILD)/demod_lane
CHECK_DIR_demod ?= $(BUILD)/demod

.PHONY: check-flat-timing check-correlation check-stage-margins check-utilisation check-timing-cases

BANNER := grep -v "^OpenROAD\|^Features\|^This program\|^Components"

# Arguments: design, stage, output folder, further settings.
define slack_session
mkdir -p $(3) && DESIGN=$(1) STAGE_DIR=$(CHECK_DIR_$(1)) STAGE=$(2) OUTPUT=$(3)/$(2).slack $(4) \
	$(OPENROAD) flow/checks/correlation.tcl > $(3)/$(2).log 2>&1 || { tail -5 $(3)/$(2).log; exit 1; }
endef

# FLAT TIMING
# Both netlists linked flat with each lane copy's extraction, one sta session for each mode and corner.
FLAT_TOP_NETLIST ?= $(CHECK_DIR_demod)/final.v
FLAT_TOP_SPEF ?= $(CHECK_DIR_demod)/final.spef
FLAT_LANE_NETLIST ?= $(CHECK_DIR_demod_lane)/final.v
FLAT_LANE_SPEF ?= $(CHECK_DIR_demod_lane)/final.spef
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_SDC ?=
FLAT_DIR ?= $(CHECK_OUT)/flat

# Arguments: modes, corners, SDC or empty for each mode's own, report folder, top SPEF.
define flat_sessions
mkdir -p $(4); \
status=0; \
for mode in $(1); do \
	for corner in $(2); do \
		MODE=$$mode CORNER=$$corner SDC=$(3) REPORT_DIR=$(4) TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(5) \
		LANE_NETLIST=$(FLAT_LANE_NETLIST) LANE_SPEF=$(FLAT_LANE_SPEF) \
			sta -no_init -exit flow/checks/flat_timing.tcl > $(4)/$$mode.$$corner.log 2>&1 || status=1; \
		grep -h "^flat $$mode $$corner" $(4)/$$mode.$$corner.log || tail -5 $(4)/$$mode.$$corner.log; \
	done; \
done; \
exit $$status
endef

check-flat-timing:
	@$(call flat_sessions,$(FLAT_MODES),$(FLAT_CORNERS),$(FLAT_SDC),$(FLAT_DIR),$(FLAT_TOP_SPEF))

# PORT CLOCKS
# The clock insertion delay and skew at the registers behind the top's ports, the lanes' included, from the same
# flat link as the flat timing, mission mode, one session for each corner.
PORT_CLOCK_DIR ?= $(CHECK_OUT)/port_clocks
PORT_CLOCK_CORNERS ?= slow fast

.PHONY: check-port-clocks
check-port-clocks:
	@mkdir -p $(PORT_CLOCK_DIR)
	@status=0; \
	for corner in $(PORT_CLOCK_CORNERS); do \
		CORNER=$$corner REPORT_DIR=$(PORT_CLOCK_DIR) TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
		LANE_NETLIST=$(FLAT_LANE_NETLIST) LANE_SPEF=$(FLAT_LANE_SPEF) \
			sta -no_init -exit flow/checks/port_clocks.tcl > $(PORT_CLOCK_DIR)/$$corner.log 2>&1 || status=1; \
		grep -h "^port clocks $$corner" $(PORT_CLOCK_DIR)/$$corner.log || tail -5 $(PORT_CLOCK_DIR)/$$corner.log; \
	done; \
	exit $$status

# CORRELATION AND STAGE MARGINS
# Correlation times one netlist twice, the global route's estimate of 9_groute.odb against the extraction of its
# own routed database, 10_droute.odb, both at the slow corner's RC spread. The stage margins time each stage's
# database at the same spread, and the synthesis netlist with its high-fanout nets ideal.
# Arguments: design.
define timing_level
.PHONY: check-correlation-$(1) check-stage-margins-$(1)
check-correlation-$(1):
	@mkdir -p $(CHECK_OUT)/$(1)/correlation
	@$(call slack_session,$(1),droute,$(CHECK_OUT)/$(1)/correlation,RC_SPREAD=1)
	@$(call slack_session,$(1),groute,$(CHECK_OUT)/$(1)/correlation,RC_SPREAD=1)
	@python3 flow/checks/correlation.py check "$(1) global route" $(CHECK_OUT)/$(1)/correlation/droute.slack \
		$(CHECK_OUT)/$(1)/correlation/groute.slack $(CHECK_OUT)/$(1)/correlation.table | tee $(CHECK_OUT)/$(1)/correlation.txt

check-stage-margins-$(1): stage-slack-$(1)
	@DESIGN=$(1) STAGE_DIR=$(CHECK_DIR_$(1)) SLACK_DIR=$(CHECK_OUT)/$(1) $(OPENROAD) flow/checks/stage_margins.tcl 2>&1 \
		| $(BANNER) | tee $(CHECK_OUT)/$(1)/stage_margins.txt

.PHONY: stage-slack-$(1) derive-margins-$(1)
stage-slack-$(1):
	@mkdir -p $(CHECK_OUT)/$(1)
	@$(call slack_session,$(1),synth,$(CHECK_OUT)/$(1))
	@$(call slack_session,$(1),place,$(CHECK_OUT)/$(1),RC_SPREAD=1)
	@$(call slack_session,$(1),cts,$(CHECK_OUT)/$(1),RC_SPREAD=1)
	@$(call slack_session,$(1),groute,$(CHECK_OUT)/$(1),RC_SPREAD=1)

# The margins of flow/stage_margins.tcl come from this: each stage's endpoints against the final extraction's.
derive-margins-$(1): stage-slack-$(1)
	@$(call slack_session,$(1),final,$(CHECK_OUT)/$(1),RC_SPREAD=1)
	@python3 flow/checks/correlation.py margins $(CHECK_OUT)/$(1)/final.slack --stages synth place cts groute \
		--estimates $(addprefix $(CHECK_OUT)/$(1)/,synth.slack place.slack cts.slack groute.slack) \
		| tee $(CHECK_OUT)/$(1)/margins.txt
endef
$(foreach level,demod_lane demod,$(eval $(call timing_level,$(level))))

check-correlation: $(addprefix check-correlation-,$(CHECK_LEVELS))
check-stage-margins: $(addprefix check-stage-margins-,$(CHECK_LEVELS))

# UTILISATION AND CHANNELS
UTIL_LANE_PLACED ?= $(CHECK_DIR_demod_lane)/7_place.odb
UTIL_LANE_FINAL ?= $(CHECK_DIR_demod_lane)/final.odb
UTIL_TOP_ODB ?= $(firstword $(wildcard $(CHECK_DIR_demod)/final.odb) $(CHECK_DIR_demod)/7_place.odb)

# Arguments: top database, log.
define utilisation_session
LANE_PLACED_ODB=$(UTIL_LANE_PLACED) LANE_FINAL_ODB=$(UTIL_LANE_FINAL) TOP_ODB=$(1) \
	$(OPENROAD) flow/checks/utilisation.tcl 2>&1 | $(BANNER) | tee $(2)
endef

check-utilisation:
	@mkdir -p $(CHECK_OUT)
	@$(call utilisation_session,$(UTIL_TOP_ODB),$(CHECK_OUT)/utilisation.txt)

# BAD INPUTS
# Each case feeds one check an input that it must refuse, and passes only when the check fails for the reason named.
# Two cases check that a check also passes where it should: the extracted slack against itself, and stage figures
# that meet the margins. The timing cases use the first level in CHECK_LEVELS.
CASES := $(CHECK_OUT)/cases
CASE_LEVEL := $(firstword $(CHECK_LEVELS))

check-timing-cases:
	@mkdir -p $(CASES)/$(CASE_LEVEL)
	@echo "case: shift with a tightened clock"
	@! ( $(call flat_sessions,shift,slow,tests/cases/timing_tight_clock/demod.shift.sdc,$(CASES)/tight_clock,$(FLAT_TOP_SPEF)) ) > /dev/null
	@grep "^flat shift slow: setup WNS -.* FAIL$$" $(CASES)/tight_clock/shift.slow.log
	@echo "case: flat timing with a foreign SPEF for the top"
	@! ( $(call flat_sessions,func,slow,,$(CASES)/foreign_spef,tests/cases/timing_foreign_spef/foreign.spef) ) > /dev/null
	@grep "loaded drivers without parasitics [1-9]" $(CASES)/foreign_spef/func.slow.log
	@echo "case: port clocks with a foreign SPEF for the top"
	@! $(MAKE) --no-print-directory check-port-clocks PORT_CLOCK_CORNERS=slow PORT_CLOCK_DIR=$(CASES)/port_clocks \
		FLAT_TOP_SPEF=tests/cases/timing_foreign_spef/foreign.spef > /dev/null
	@grep "^port clocks slow: clock drivers without parasitics [1-9]" $(CASES)/port_clocks/slow.log
	@echo "case: extraction with a foreign SPEF"
	@! ( $(call slack_session,$(CASE_LEVEL),final,$(CASES)/foreign_spef,STAGE_SPEF=tests/cases/timing_foreign_spef/foreign.spef) )
	@echo "case: routed extraction at the RC spread with a foreign SPEF"
	@! ( $(call slack_session,$(CASE_LEVEL),droute,$(CASES)/foreign_spef_spread,RC_SPREAD=1 STAGE_SPEF=tests/cases/timing_foreign_spef/foreign.spef) )
	@echo "case: extracted slack against itself"
	@$(call slack_session,$(CASE_LEVEL),final,$(CASES)/$(CASE_LEVEL))
	@python3 flow/checks/correlation.py check "extracted against itself" $(CASES)/$(CASE_LEVEL)/final.slack \
		$(CASES)/$(CASE_LEVEL)/final.slack $(CASES)/itself.table
	@echo "case: stage figures that meet the margins"
	@DESIGN=demod_lane STAGE_DIR=$(CHECK_DIR_demod_lane) SLACK_DIR=tests/cases/timing_margins_met \
		$(OPENROAD) flow/checks/stage_margins.tcl 2>&1 | $(BANNER)
	@echo "case: placement short of its margin"
	@! { DESIGN=demod_lane STAGE_DIR=$(CHECK_DIR_demod_lane) SLACK_DIR=tests/cases/timing_margins_short \
		$(OPENROAD) flow/checks/stage_margins.tcl > $(CASES)/margins_short.log 2>&1; }
	@grep "^FAIL demod_lane place" $(CASES)/margins_short.log
	@echo "case: a logic cell in the channel between lanes 0 and 1"
	@TOP_ODB=$(UTIL_TOP_ODB) OUTPUT=$(CASES)/channel_cell.odb $(OPENROAD) tests/cases/timing_channel_cell/move_cell.tcl > $(CASES)/channel_cell.log 2>&1
	@! { $(call utilisation_session,$(CASES)/channel_cell.odb,$(CASES)/channel_cell.txt) > /dev/null; }
	@grep "^FAIL channel u_lane0/u_lane1 holds 1 cells" $(CASES)/channel_cell.txt
	@echo "case: a channel 10 um too wide"
	@TOP_ODB=$(UTIL_TOP_ODB) OUTPUT=$(CASES)/channel_wide.odb $(OPENROAD) tests/cases/timing_channel_wide/move_lane.tcl > $(CASES)/channel_wide.log 2>&1
	@! { $(call utilisation_session,$(CASES)/channel_wide.odb,$(CASES)/channel_wide.txt) > /dev/null; }
	@grep "^FAIL channel u_lane2/u_lane3 is .* um wide, over" $(CASES)/channel_wide.txt
	@echo "case: a placed lane over its utilisation target"
	@LANE_ODB=$(UTIL_LANE_PLACED) OUTPUT=$(CASES)/dense.odb $(OPENROAD) tests/cases/utilisation_dense/add_cells.tcl > $(CASES)/dense.log 2>&1
	@! { LANE_PLACED_ODB=$(CASES)/dense.odb LANE_FINAL_ODB=$(UTIL_LANE_FINAL) TOP_ODB=$(UTIL_TOP_ODB) \
		$(OPENROAD) flow/checks/utilisation.tcl > $(CASES)/dense.txt 2>&1; }
	@grep "^FAIL lane placed utilisation .* is over the target of 52.0%" $(CASES)/dense.txt
	@echo "timing cases: every check failed where it should and passed where it should"
