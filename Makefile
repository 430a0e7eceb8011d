# ============================================================================
# Makefile : pme implementation flow
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
include flow/config.mk

BUILD      = build/pme
# One run fills 14 of the 15 cores. A run repeats exactly only at the same
# thread count.
NUM_CORES  = 14
OPENROAD   = openroad -threads $(NUM_CORES) -no_init -no_splash -exit
SHELL      = /bin/bash
.SHELLFLAGS = -o pipefail -c

export FLOW_HOME PLATFORM_DIR BUILD NUM_CORES
export PME_MACROS ASAP7_USE_VT DONT_USE_CELLS
export SDC_FUNC  = constraints/pme_func.sdc
export SDC_SHIFT = constraints/pme_shift.sdc
export QT_QPA_PLATFORM = offscreen

.DEFAULT_GOAL := place
.PHONY: synth floorplan pdn scan place_global place ci-flow check clean
.DELETE_ON_ERROR:

# ---- build folder -----------------------------------------------------------
# build may be a link into a cache, possibly dangling on a fresh machine.
build:
	mkdir -p "$$(readlink -m build)"

$(BUILD): | build
	mkdir -p $(BUILD)/logs $(BUILD)/reports

# ---- content stamps ---------------------------------------------------------
# A stamp is rewritten only when its file's content changes, so a stage is
# redone when its inputs change, not when their dates do.
STAMPS  = $(BUILD)/stamps
stamped = $(patsubst %,$(STAMPS)/%.sha,$(1))

$(STAMPS)/%.sha: % FORCE | $(BUILD)
	@mkdir -p $(dir $@)
	@sha1sum $< | cmp -s - $@ || sha1sum $< > $@

.PHONY: FORCE
FORCE:

# ---- synthesis --------------------------------------------------------------
SYNTH_NETLIST = $(BUILD)/synth/1_2_yosys.v
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
       FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(VERILOG_FILES)" \
       WORK_HOME=$(BUILD)/orfs RESULTS_DIR=$(BUILD)/synth LOG_DIR=$(BUILD)/logs/synth \
       REPORTS_DIR=$(BUILD)/reports/synth OBJECTS_DIR=$(BUILD)/orfs/objects

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call stamped,$(VERILOG_FILES) flow/config.mk $(SDC_FUNC)) | $(BUILD)
	$(ORFS) $(SYNTH_NETLIST)
	awk '/ cells$$/ {print "synthesized: " $$1 " cells, " $$2 " um2 with macros"}' $(BUILD)/reports/synth/synth_stat.txt

# ---- own stages -------------------------------------------------------------
# Each stage reads the database of the one before and writes its own.
STAGE_COMMON = flow/common.tcl constraints/pme_common.sdc $(SDC_FUNC)
RUN_STAGE    = /usr/bin/time -f "$(@F) took %e s, peak %M kB" $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(1).log

floorplan:    $(BUILD)/floorplan.odb
pdn:          $(BUILD)/pdn.odb
scan:         $(BUILD)/scan.odb
place_global: $(BUILD)/place_global.odb
place:        $(BUILD)/place.odb

$(BUILD)/floorplan.odb: $(SYNTH_NETLIST) $(call stamped,flow/floorplan.tcl $(STAGE_COMMON))
	$(call RUN_STAGE,floorplan)

$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb $(call stamped,flow/pdn.tcl flow/supply_columns.tcl $(STAGE_COMMON))
	$(call RUN_STAGE,pdn)

$(BUILD)/scan.odb: $(BUILD)/pdn.odb $(call stamped,flow/scan.tcl $(STAGE_COMMON))
	$(call RUN_STAGE,scan)

$(BUILD)/place_global.odb: $(BUILD)/scan.odb $(call stamped,flow/place_global.tcl $(STAGE_COMMON))
	$(call RUN_STAGE,place_global)

$(BUILD)/place.odb: $(BUILD)/place_global.odb $(call stamped,flow/place_detail.tcl flow/supply_columns.tcl $(STAGE_COMMON))
	$(call RUN_STAGE,place_detail)

# ---- checks -----------------------------------------------------------------
# CI runs the flow through global placement, whose stages stop on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an unconnected supply.
# trial global route of the placed design, with its congestion map
.PHONY: congestion
congestion: $(BUILD)/place_global.odb
	$(call RUN_STAGE,congestion)

ci-flow: $(BUILD)/place_global.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

check: $(BUILD)/place.odb
	CHECK_STAGE=place $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

clean:
	rm -rf $(BUILD)

# ---- clock tree, routing and final views
include flow/backend.mk

# ---- continuous integration -------------------------------------------------
# Model and loader tests, the bench, its mutants and coverage on the RTL, the flow
# through global placement with the floorplan check, and sign-off's early
# look at the placed constraints and taps.
SIGNOFF = signoff run signoff/pme.toml -j $(NUM_CORES)

.PHONY: ci model-tests bench early reset-check
ci: model-tests bench ci-flow early reset-check

model-tests:
	python3 -m unittest discover -s tests -p 'test_*.py'

bench: | build
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/bench

early: $(BUILD)/place_global.odb
	$(SIGNOFF) --early $(BUILD)/place_global.odb --out build/signoff/early

# no control output unknown after reset, four-state, on the synthesized netlist
reset-check: $(SYNTH_NETLIST)
	scripts/reset_check.sh $(SYNTH_NETLIST)

include flow/signoff.mk
include flow/eco.mk
