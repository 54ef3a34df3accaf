# PRE-ROUTE WIRE MODEL
# The estimator's wire values, fitted to the extraction of both levels' routed databases (make rc-table). Both
# levels read that table; the top then reads its global route's layer and via values fitted to the top alone
# (make rc-table-demod), while its placement keeps the values of both levels. The table is written into the build
# folder; copying it over flow/rc_table.tcl or flow/rc_table_demod.tcl is a deliberate step, since stages read it.
RC_FIT_OUT ?= $(BUILD)/rc_fit
RC_FIT_LEVELS ?= demod_lane demod
RC_FIT_GENERATOR ?= make rc-table
RC_FIT_ARGS ?=
RC_FIT_DIR_demod_lane ?= $(BUILD)/demod_lane
RC_FIT_DIR_demod ?= $(BUILD)/demod
# No clock net gets a placement estimate once the tree is built, so the clock's single wire values stay as last
# fitted on routed length (record "Pre-route wire model fit").
RC_FIT_CLOCK ?= 1.094 0.1787

.PHONY: rc-table rc-table-demod
rc-table:
	@for level in $(RC_FIT_LEVELS); do \
		case $$level in demod_lane) dir=$(RC_FIT_DIR_demod_lane);; demod) dir=$(RC_FIT_DIR_demod);; esac; \
		for stage in estimate:9_groute routed:10_droute; do \
			mkdir -p $(RC_FIT_OUT)/$$level; \
			DESIGN=$$level STAGE_DIR=$$dir RC_FIT_STAGE=$${stage%%:*} RC_FIT_DB=$$dir/$${stage##*:}.odb \
				RC_FIT_OUT=$(RC_FIT_OUT)/$$level $(OPENROAD) flow/scripts/rc_fit.tcl \
				> $(RC_FIT_OUT)/$$level/$${stage%%:*}.log 2>&1 || { tail -5 $(RC_FIT_OUT)/$$level/$${stage%%:*}.log; exit 1; }; \
		done; \
	done
	@python3 flow/scripts/rc_fit.py fit --clock $(RC_FIT_CLOCK) --weighting plain $(RC_FIT_ARGS) \
		$(foreach level,$(RC_FIT_LEVELS),--level $(level) $(RC_FIT_OUT)/$(level) $(RC_FIT_DIR_$(level))/10_droute.spef) \
		--table $(RC_FIT_OUT)/rc_table.tcl --generator "$(RC_FIT_GENERATOR) (flow/scripts/rc_fit.tcl, flow/scripts/rc_fit.py)" \
		--sources $(foreach level,$(RC_FIT_LEVELS),$(RC_FIT_DIR_$(level))/{9_groute.odb,10_droute.odb,10_droute.spef}) \
		| tee $(RC_FIT_OUT)/fit.txt

rc-table-demod:
	@$(MAKE) --no-print-directory rc-table RC_FIT_LEVELS=demod RC_FIT_OUT=$(BUILD)/rc_fit_demod RC_FIT_GENERATOR="make rc-table-demod" RC_FIT_ARGS=--layers-only
