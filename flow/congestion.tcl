# ============================================================================
# congestion.tcl : trial global route of the placed design
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage place_global

# ---- trial route ------------------------------------------------------------
# The layer adjustments of the routing stage, from layers.tcl, but the route
# is kept with its overflow, so that a placement can be judged by its
# congestion map.
set reports $build/reports
source [file join [file dirname [info script]] layers.tcl]
route_layer_adjustments
global_route -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $reports/congestion_trial.rpt -verbose

# ---- congestion map ---------------------------------------------------------
save_image -resolution 0.3 $build/congestion.png \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {{Heat Maps/Routing Congestion} true}
