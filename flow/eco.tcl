source flow/settings.tcl
source flow/session.tcl
set ::clock_tree_built 1
open_checkpoint 7_route

# timing on extracted wires
extract_and_annotate [file join $flow_dir 8_eco.spef]

set block [ord::get_db_block]

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set terms {}
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y,[[[$iterm getInst] getMaster] getName]"
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# repair round, only where an end still misses
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "eco: setup %.1f ps, hold %.1f ps before" $setup $hold]
if {$setup < 0 || $hold < 0} {
    remove_fillers
    set before [net_pins]
    estimate_parasitics -placement
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin
    repair_setup
    detailed_placement

    # nets whose pins changed or moved lose their wires and are routed again
    set after [net_pins]
    set rerouted 0
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr rerouted
        }
    }
    puts "eco: $rerouted nets to route again"
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] \
        -droute_end_iter $route_end_iteration \
        -output_drc [file join $flow_dir reports 8_eco_drc.rpt]
    extract_and_annotate [file join $flow_dir 8_eco.spef]
    puts [format "eco: setup %.1f ps, hold %.1f ps after" [worst_slack -max] [worst_slack -min]]
}

run_hook eco
save_checkpoint 8_eco
report_stage 8_eco
