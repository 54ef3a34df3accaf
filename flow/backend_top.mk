# TOP BACK END
# The clock H and trees, routing, a repair stage on the extracted routed database, fill, the final views and the
# GDS of the top, one session a stage. The top's
# own stage scripts stand beside its settings, and a stage reruns when the hash of one of its inputs changes, as
# the lane's stages do.
TOP := $(BUILD)/demod
TOP_REPORTS := flow/scripts/reports.tcl flow/demod/reports.tcl

# Every stage reads the lane's views, whose Liberty changes with the routed lane while its LEF stays the same.
# Arguments: output file, stage script, further inputs.
define top_stage
$(TOP)/$(basename $(1)).inputs: FORCE $(3) $(LANE_VIEWS)
	@mkdir -p $$(@D)
	@$(STAMP) $$@ $(2) flow/scripts/load.tcl $(RC_TABLE_demod) flow/margins.tcl flow/demod/settings.tcl flow/sdc/demod.func.sdc flow/sdc/demod.shift.sdc $(KIT)/kit.tcl $(3) $(LANE_VIEWS)

$(TOP)/$(1): $(TOP)/$(basename $(1)).inputs
	@echo "demod: $(basename $(1))"
	@DESIGN=demod STAGE_DIR=$$(@D) $(OPENROAD) $(2) > $(TOP)/$(basename $(1)).log 2>&1 \
		|| { tail -30 $(TOP)/$(basename $(1)).log; exit 1; }
endef

$(eval $(call top_stage,8_cts.odb,flow/demod/cts.tcl,$(TOP)/7_place.odb $(TOP_REPORTS) flow/scripts/rc_spread.tcl flow/scripts/clock_sizing.tcl))
$(eval $(call top_stage,9_groute.odb,flow/demod/global_route.tcl,$(TOP)/8_cts.odb $(TOP_REPORTS) flow/scripts/rc_spread.tcl))
$(eval $(call top_stage,10_droute.odb,flow/scripts/detail_route.tcl,$(TOP)/9_groute.odb))
$(eval $(call top_stage,11_eco.odb,flow/scripts/eco_rounds.tcl,$(TOP)/10_droute.odb flow/demod/eco.tcl $(TOP_REPORTS) flow/scripts/extract.tcl flow/scripts/rc_spread.tcl))
$(eval $(call top_stage,12_fill.odb,flow/demod/fill.tcl,$(TOP)/11_eco.odb))
$(eval $(call top_stage,final.odb,flow/demod/final.tcl,$(TOP)/12_fill.odb $(TOP_REPORTS) flow/scripts/rc_spread.tcl))
$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb ;

# GDS
# KLayout streams the DEF with the kit's cell layouts and puts the routed lane's GDS into the lane's cell.
$(TOP)/gds.inputs: FORCE $(TOP)/final.odb $(LANE)/final.gds
	@$(STAMP) $@ flow/demod/gds.py $(KIT)/kit.tcl $(TOP)/final.def $(LANE)/views/demod_lane.lef $(LANE)/final.gds \
		value:PDK_ROOT=$(PDK_ROOT)

$(TOP)/final.gds: $(TOP)/gds.inputs
	@echo "demod: gds"
	@DESIGN=demod STAGE_DIR=$(TOP) LANE_DIR=$(LANE) klayout -zz -r flow/demod/gds.py > $(TOP)/gds.log 2>&1 \
		|| { tail -30 $(TOP)/gds.log; exit 1; }

.PHONY: top-cts top-route top-eco top-final top-gds
top-cts: $(TOP)/8_cts.odb
top-route: $(TOP)/10_droute.odb
top-eco: $(TOP)/11_eco.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds
