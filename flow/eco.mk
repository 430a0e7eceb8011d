# ============================================================================
# eco.mk : kit-update ECO of the frozen pme layout
# ============================================================================

.PHONY: eco_kit eco eco_signoff eco_signoff-run eco_check

# The ECO starts from the frozen design's final database, which make
# rebuilds from the unchanged RTL and scripts, and writes its own folder.
ECO_BUILD   := build/pme_eco
ECO_START   := $(BUILD)/final.odb
ECO_KIT     := $(ECO_BUILD)/kit
ECO_SIGNOFF  = signoff run signoff/pme_eco.toml -j $(NUM_CORES) \
               -D build=$(ECO_BUILD) -D start=$(ECO_START) -D synth=$(SYNTH_NETLIST)

eco_kit: $(ECO_KIT)/banned_cells.txt
eco:     $(ECO_BUILD)/final.gds

$(ECO_BUILD): | build
	mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports

# ---- kit update -------------------------------------------------------------
$(ECO_KIT)/banned_cells.txt: $(call stamped,scripts/kit_update.py) | $(ECO_BUILD)
	python3 scripts/kit_update.py --platform $(PLATFORM_DIR) $(ECO_KIT)

# ---- ECO and final views ----------------------------------------------------
# BUILD is private to these targets, so the frozen stages that they depend on
# keep their own folder.
$(ECO_BUILD)/route_repair.odb: private BUILD = $(ECO_BUILD)
$(ECO_BUILD)/route_repair.odb: $(BUILD)/final.gds $(ECO_KIT)/banned_cells.txt \
                        $(call stamped,flow/eco.tcl flow/incremental.tcl flow/supply_columns.tcl flow/repair_routed.tcl $(STAGE_COMMON)) | $(ECO_BUILD)
	ECO_START=$(ECO_START) $(call RUN_STAGE,eco)

$(ECO_BUILD)/final.gds: private BUILD = $(ECO_BUILD)
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/route_repair.odb $(call stamped,flow/final.tcl $(STAGE_COMMON))
	$(call RUN_STAGE,final)

# ---- sign-off ---------------------------------------------------------------
eco_signoff: eco_signoff-run eco_check

eco_signoff-run: $(ECO_BUILD)/final.gds
	$(ECO_SIGNOFF) --out build/signoff/pme_eco

eco_check: $(ECO_BUILD)/final.gds
	START=$(ECO_START) ODB=$(ECO_BUILD)/final.odb BANNED=$(ECO_KIT)/banned_cells.txt \
	    $(OPENROAD) scripts/check_eco.tcl 2>&1 | tee $(ECO_BUILD)/logs/check_eco.log
