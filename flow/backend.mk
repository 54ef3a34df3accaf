# LANE BACK END
# Clock tree, routing, the repair of extracted timing, fill and the final views, one session a stage. Each stage
# reruns when the hash of one of its inputs changes, as the front end's stages do.
LANE := $(BUILD)/demod_lane

$(eval $(call stage,demod_lane,8_cts.odb,cts.tcl,$(LANE)/7_place.odb flow/scripts/reports.tcl flow/scripts/clock_sizing.tcl))
$(eval $(call stage,demod_lane,9_groute.odb,global_route.tcl,$(LANE)/8_cts.odb flow/scripts/reports.tcl))
$(eval $(call stage,demod_lane,10_droute.odb,detail_route.tcl,$(LANE)/9_groute.odb))
$(eval $(call stage,demod_lane,11_eco.odb,eco_rounds.tcl,$(LANE)/10_droute.odb flow/scripts/eco.tcl flow/scripts/reports.tcl flow/scripts/extract.tcl))
$(eval $(call stage,demod_lane,12_fill.odb,fill.tcl,$(LANE)/11_eco.odb))
$(eval $(call stage,demod_lane,final.odb,final.tcl,$(LANE)/12_fill.odb flow/scripts/reports.tcl))
$(LANE)/final.def $(LANE)/final.v $(LANE)/final.spef: $(LANE)/final.odb ;

# GDS
# The final stage writes the DEF beside the database, and KLayout streams it with the kit's cell layouts.
$(LANE)/gds.inputs: FORCE $(LANE)/final.odb
	@$(STAMP) $@ flow/scripts/gds.py $(KIT)/kit.tcl $(LANE)/final.def value:PDK_ROOT=$(PDK_ROOT)

$(LANE)/final.gds: $(LANE)/gds.inputs
	@echo "demod_lane: gds"
	@DESIGN=demod_lane STAGE_DIR=$(LANE) klayout -zz -r flow/scripts/gds.py > $(LANE)/gds.log 2>&1 \
		|| { tail -30 $(LANE)/gds.log; exit 1; }

.PHONY: lane-cts lane-route lane-eco lane-final lane-gds
lane-cts: $(LANE)/8_cts.odb
lane-route: $(LANE)/10_droute.odb
lane-eco: $(LANE)/11_eco.odb
lane-final: $(LANE)/final.odb
lane-gds: $(LANE)/final.gds
