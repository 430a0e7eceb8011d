# ============================================================================
# pme_common.sdc : clocks, drive, derates and crossings shared by both modes
# ============================================================================

# ---- clock quality ----------------------------------------------------------
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---- outside drive and load -------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---- on-chip variation ------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views exist at the typical corner only, so their delays carry a
# wider derate than the standard cells at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# ---- clk and pclk crossing --------------------------------------------------
# clk and pclk are asynchronous. Only the request and acknowledge bits are
# synchronized, and address, write data and read data are held while they
# cross, so these paths are bounded to one core cycle instead of cut.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# A hold check between asynchronous clocks has no fixed edge pair to judge.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ---- asynchronous resets ----------------------------------------------------
# rst_n and presetn are asserted without a clock and released through the
# reset synchronizers, so their spread is bounded to one core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# Assertion has no clock edge to hold against.
set_false_path -hold -from [get_ports {rst_n presetn}]

# ---- port groups ------------------------------------------------------------
set packet_inputs   [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set packet_outputs  [get_ports s_axis_tready]
set hit_inputs      [get_ports m_axis_tready]
set hit_outputs     [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set through_inputs  [get_ports {pt_in_data[*] pt_in_side[*]}]
set through_outputs [get_ports {pt_out_data[*] pt_out_side[*]}]
set apb_inputs      [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs     [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# The last chain holds the pclk flops, every other chain the clk flops.
set chains [llength [get_ports {scan_in[*]}]]
set scan_clk_inputs  {}
set scan_clk_outputs {}
for {set chain 0} {$chain < $chains - 1} {incr chain} {
    set scan_clk_inputs  [concat $scan_clk_inputs  [get_ports "scan_in\[$chain\]"]]
    set scan_clk_outputs [concat $scan_clk_outputs [get_ports "scan_out\[$chain\]"]]
}
set scan_pclk_inputs  [get_ports "scan_in\[[expr {$chains - 1}]\]"]
set scan_pclk_outputs [get_ports "scan_out\[[expr {$chains - 1}]\]"]

source /opt/signoff/sdc.tcl
