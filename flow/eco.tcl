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

# threshold swaps
# an SLVT twin has the footprint and pins of its LVT cell, so cells on paths that
# still miss are swapped on the routed wires, with no new routing; the share stays
# within its target
proc swap_to_slvt {slack_limit} {
    global slvt_cells slvt_share_target
    set block [ord::get_db_block]
    set cells 0
    set slvt 0
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        incr cells
        set name [$master getName]
        if {[string match $slvt_cells $name]} {
            incr slvt
            continue
        }
        if {![string match *_L $name]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set value [get_property [sta::db_to_sta_pin $iterm] slack_max]
            if {[string is double -strict $value] && $value < $slack_limit} {
                lappend candidates [list $value $inst]
                break
            }
        }
    }
    set room [expr {int($slvt_share_target * $cells) - $slvt}]
    set swapped 0
    foreach entry [lsort -real -index 0 $candidates] {
        if {$swapped >= $room} break
        set inst [lindex $entry 1]
        set twin [[ord::get_db] findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
        if {$twin eq "NULL"} continue
        $inst swapMaster $twin
        incr swapped
    }
    puts [format "eco: %d cells to SLVT below %.1f ps, %d of %d cells SLVT" $swapped $slack_limit \
        [expr {$slvt + $swapped}] $cells]
    return $swapped
}

for {set round 0} {$round < 3 && [worst_slack -max] < 0} {incr round} {
    if {![swap_to_slvt $eco_slvt_slack]} break
    puts [format "eco: setup %.1f ps after threshold swaps" [worst_slack -max]]
}

# repair round, only where an end still misses
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "eco: setup %.1f ps, hold %.1f ps before" $setup $hold]
# a build may hold its routed hold slack to a floor above zero
if {![info exists eco_hold_floor]} {
    set eco_hold_floor 0
}
# a second round takes the ends that the first round's routing left below the floor
for {set round 0} {$round < 2 && ($setup < 0 || $hold < $eco_hold_floor)} {incr round} {
    remove_fillers
    set before [net_pins]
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
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts [format "eco: setup %.1f ps, hold %.1f ps after round %d" $setup $hold [expr {$round + 1}]]
}

# threshold returns
# Repair before routing swaps to SLVT against a margin that the routed wires no
# longer need, so SLVT cells go back to LVT, most slack first, while the worst
# setup slack stays at or above the ECO's own swap limit.
if {[info exists slvt_return] && $slvt_return} {
    set floor [expr {min($eco_slvt_slack, [worst_slack -max])}]
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || ![string match $slvt_cells [$master getName]]} continue
        set slack 1e30
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set value [get_property [sta::db_to_sta_pin $iterm] slack_max]
            if {[string is double -strict $value] && $value < $slack} {
                set slack $value
            }
        }
        lappend candidates [list $slack $inst]
    }
    set returned 0
    foreach entry [lsort -real -decreasing -index 0 $candidates] {
        set inst [lindex $entry 1]
        set master [$inst getMaster]
        set twin [[ord::get_db] findMaster [regsub {_SL$} [$master getName] _L]]
        if {$twin eq "NULL"} continue
        $inst swapMaster $twin
        if {[worst_slack -max] < $floor} {
            $inst swapMaster $master
        } else {
            incr returned
        }
    }
    puts [format "eco: %d of %d SLVT cells returned to LVT, setup %.1f ps, hold %.1f ps" $returned \
        [llength $candidates] [worst_slack -max] [worst_slack -min]]
}

run_hook eco
save_checkpoint 8_eco
report_stage 8_eco
