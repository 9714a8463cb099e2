source flow/settings.tcl
source flow/session.tcl
set ::clock_tree_built 1
open_checkpoint 5_cts

# layers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# global route
set congestion [file join $flow_dir reports 6_grt_congestion.rpt]
global_route -congestion_iterations 50 -congestion_report_file $congestion -verbose

# antennas
repair_antennas
check_antennas -report_file [file join $flow_dir reports 6_grt_antennas.rpt]

# timing on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# overflow, one marker per congested edge
set markers 0
if {[file exists $congestion]} {
    set channel [open $congestion r]
    set markers [regexp -all {<violation>|violation type} [read $channel]]
    close $channel
}
puts "global route: $markers congested places"

run_hook grt
write_guides [file join $flow_dir 6_grt.guide]
save_checkpoint 6_grt
report_stage 6_grt
