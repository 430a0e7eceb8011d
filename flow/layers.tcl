# ============================================================================
# layers.tcl : global-route layer adjustments, read by the routing stage and
# by the trial route of the placed design (congestion.tcl)
# ============================================================================
#
# set_layers keeps signals on M2 to M7 and the clock on M4 to M7, so M8 and M9
# hold only the supply. The data flows west to east, so the horizontal layers
# carry about three times the vertical demand, and they bind: M4 and M6 are
# derated by 5% only and M2 by 15%. In run 14 M2 at 45% (and M3 at 35%)
# overflowed 1,593 after the tree, 738 of it on M4 and 599 on M6, against 278
# in run 13, since the horizontal demand that M2 gave up went to M4 and M6. M3
# holds vertical pin access and had room (49% used), so it stays at 35%; M5
# and M7 keep the platform's 25%.
proc route_layer_adjustments {} {
  set_global_routing_layer_adjustment M2 0.15
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4 0.05
  set_global_routing_layer_adjustment M5 0.25
  set_global_routing_layer_adjustment M6 0.05
  set_global_routing_layer_adjustment M7 0.25
}
