source flow/settings.tcl
source flow/session.tcl
set ::clock_tree_built 1
open_checkpoint 6_grt
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides [file join $flow_dir 6_grt.guide]

# fill
# before the detailed route, which then keeps its wires clear of the decaps
filler_placement $fill_cells
global_connect

# detailed route
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -droute_end_iter $route_end_iteration \
    -output_drc [file join $flow_dir reports 7_route_drc.rpt] -verbose 1

check_placement -verbose

run_hook route
save_checkpoint 7_route
extract_and_annotate [file join $flow_dir 7_route.spef]
report_stage 7_route
