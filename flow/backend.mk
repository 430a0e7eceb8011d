# ============================================================================
# backend.mk : scan stitching, clock tree, routing and final views
# ============================================================================

.PHONY: stitch cts global_route route post_route route_repair final scan_flush

stitch: $(BUILD)/stitch.odb
cts:    $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
route:  $(BUILD)/route.odb
post_route: $(BUILD)/post_route.odb
route_repair: $(BUILD)/route_repair.odb
final:  $(BUILD)/final.gds

$(BUILD)/stitch.odb: $(BUILD)/place.odb $(call stamped,flow/scan_stitch.tcl $(STAGE_COMMON))
	$(call RUN_STAGE,scan_stitch)

$(BUILD)/cts.odb: $(BUILD)/stitch.odb $(call stamped,flow/cts.tcl flow/clock_balance.tcl $(STAGE_COMMON))
	$(call RUN_STAGE,cts)

# Global routing with its repairs takes over an hour, and detailed routing
# as long again, so each has its own stage.
$(BUILD)/global_route.odb: $(BUILD)/cts.odb $(call stamped,flow/route.tcl flow/layers.tcl $(STAGE_COMMON))
	$(call RUN_STAGE,route)

$(BUILD)/route.odb: $(BUILD)/global_route.odb $(call stamped,flow/droute.tcl $(STAGE_COMMON))
	$(call RUN_STAGE,droute)

# Repair on the route stage's extracted wires, then every net routed again.
$(BUILD)/post_route.odb: $(BUILD)/route.odb $(call stamped,flow/post_route.tcl flow/incremental.tcl flow/supply_columns.tcl flow/clock_balance.tcl $(STAGE_COMMON))
	$(call RUN_STAGE,post_route)

# Repair on the extraction of the post-route stage's route, by swaps of
# threshold voltage that change no wire.
$(BUILD)/route_repair.odb: $(BUILD)/post_route.odb $(call stamped,flow/route_repair.tcl flow/port_skew.tcl flow/repair_routed.tcl flow/incremental.tcl flow/supply_columns.tcl flow/clock_balance.tcl $(STAGE_COMMON))
	$(call RUN_STAGE,route_repair)

$(BUILD)/final.gds: $(BUILD)/route_repair.odb $(call stamped,flow/final.tcl $(STAGE_COMMON))
	$(call RUN_STAGE,final)

# Final views straight from the detailed route, without the post-route
# repair, for a run that cannot wait for it. Not part of make signoff.
.PHONY: final_from_route
final_from_route: $(BUILD)/route.odb
	FINAL_FROM=route $(call RUN_STAGE,final)

# ---- hand-off views ----------------------------------------------------------
# GDS, LEF, netlist and constraints, with parasitics and a timing model for
# each corner, written in one session a corner.
.PHONY: views
views: $(BUILD)/views/pme_FF.lib

$(BUILD)/views/pme_SS.lib: $(BUILD)/final.gds $(call stamped,flow/views.tcl scripts/check_port_delays.py)
	PME_CORNER=SS $(call RUN_STAGE,views)

$(BUILD)/views/pme_FF.lib: $(BUILD)/views/pme_SS.lib
	PME_CORNER=FF $(call RUN_STAGE,views)

# ---- scan flush ---------------------------------------------------------------
scan_flush: $(BUILD)/final.gds
	scripts/scan_flush.sh $(BUILD)/final.v $(BUILD)/scan_flush

# Further detailed routing on the post-route database (a trial stage, not
# part of make final): make route_cleanup NUM_CORES=N.
.PHONY: route_cleanup
route_cleanup: $(BUILD)/post_route.odb
	$(call RUN_STAGE,route_cleanup)
