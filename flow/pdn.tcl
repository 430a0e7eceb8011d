# ============================================================================
# pdn.tcl : power grid of pme from M1 rails to M9
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage floorplan

# ---- supply nets ------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- core grid --------------------------------------------------------------
# The block is fed through its M9 straps. M8 and M9 carry nothing but supply.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# The south band draws most of the current. With M7 at 10.8 um and M8 and M9
# at 25 um, the static drop there was 4.7% on VDD and 5.9% on VSS (run 06),
# most of it along the upper straps, so their pitches are halved.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4  -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 12.5 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 12.5 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# pdngen's default via arrays break the cut spacing rules of V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---- SRAM grids -------------------------------------------------------------
# The SRAM supply pins run across the macro on M4. M5 straps over each macro
# pick them up and meet the core grid's M6. On the pin sides the halo equals
# the floorplan's keep-out, so that no core strap or via stack stands beside
# the pins. Above and below it is one row less: with the full keep-out the
# outer row's rail lay on the halo edge and got no via to M5, so 38 um of the
# VSS rail under bank 0 was fed along M1 and M2 alone (7.38% drop, run 09).
define_pdn_grid -name sram -macro -cells $::env(PME_MACROS) -voltage_domains CORE \
    -halo {2.16 1.89 2.16 1.89}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# The shortest M5 pieces go again (supply_columns.tcl).
source [file join [file dirname [info script]] supply_columns.tcl]
trim_supply_stubs

# ---- checks -----------------------------------------------------------------
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage pdn
