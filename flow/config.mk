# ============================================================================
# config.mk : ORFS synthesis settings for pme
# ============================================================================

# ---- design -----------------------------------------------------------------
export DESIGN_NAME     = pme_top
export DESIGN_NICKNAME = pme
export PLATFORM        = asap7
export VERILOG_FILES  ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export SDC_FILE        = constraints/pme_func.sdc

# ---- front end --------------------------------------------------------------
# The RTL uses packages, packed structs and typed ports, which slang elaborates.
export SYNTH_HDL_FRONTEND = slang

# Storage arrays are registers behind their own clock gates, read through
# AND-OR selects. Implicit memory inference would turn them into memories
# with unclocked write ports, which Yosys cannot map to flops.
export SYNTH_SLANG_ARGS = --no-implicit-memories

# ---- macros -----------------------------------------------------------------
PME_MACROS              = fakeram7_64x21 fakeram7_256x32 fakeram7_256x256
export ADDITIONAL_LEFS  = $(foreach macro,$(PME_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS  = $(foreach macro,$(PME_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# ---- corner and threshold voltages ------------------------------------------
# The platform maps at the fast corner unless told otherwise.
export CORNER = WC

# LVT comes first, so flops, tie cells and clock buffers are LVT. RVT must stay
# in the list, because the RTL instantiates ICGx1 and DFFASRHQNx1 in RVT. SLVT
# is kept out of synthesis and left to timing repair, within 25% of instances.
export ASAP7_USE_VT = LVT RVT

# ---- cells not to use -------------------------------------------------------
# The platform assigns this list after the design's, so only an override holds.
#   DFFHQx4   no scan twin, so the scan swap could not replace it
#   SDF* ICG* scan flops are swapped in after synthesis, and the RTL
#             instantiates its own clock gates
# The stock bar on every xp cell is a congestion setting; the XOR trees of
# the hashers are smaller with the xp cells, and the floorplan leaves
# routing room for them.
override export DONT_USE_CELLS = DFFHQx4_ASAP7_75t_* SDF* ICG*

# ---- mapping ----------------------------------------------------------------
# ABC maps against the core clock.
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The kit's full and half adder chains are slow at SS. Without the adder map,
# counters and tag compares go through ABC and map for delay.
export ADDER_MAP_FILE =

# Yosys's own generic ABC pass is skipped, so the Liberty mapping sees the
# unrestructured logic.
export SYNTH_ARGS = -noabc
