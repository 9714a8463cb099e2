source flow/settings.tcl
source flow/session.tcl
open_checkpoint 4_spares

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# sram clock pins off the tree
# the tree builder would give the SRAMs a macro tree of their own, clocked well ahead
# of the registers, so their clock pins wait until the register tree stands. An SRAM
# behind a clock gate of its own stays on that gate, and the gate's clock pin waits
# in its place.
set sram_clocks {}
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] has no clock"
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        if {[llength [$net getITerms]] != 2} {
            error "the clock gate of [$inst getName] drives more than the SRAM"
        }
        set pin [[$driver getInst] findITerm CLK]
        set net [$pin getNet]
    }
    lappend sram_clocks [list $pin [$net getName]]
    $pin disconnect
}

# tree
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable
set_propagated_clock [all_clocks]

# sram clock pins onto the nearest leaf of their own clock
proc clock_leaves {net} {
    set leaves {}
    set drives_sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[lsearch -exact $::cts_buffers [$master getName]] >= 0 || [$master getName] eq $::cts_root_buffer} {
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend leaves {*}[clock_leaves [$output getNet]]
            }
        } else {
            set drives_sinks 1
        }
    }
    if {$drives_sinks} {
        lappend leaves $net
    }
    return $leaves
}

foreach entry $sram_clocks {
    lassign $entry pin net_name
    set inst [$pin getInst]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf [clock_leaves [$block findNet $net_name]] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} {
            set distance 0
        } else {
            lassign [[$driver getInst] getLocation] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        }
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        set best [$block findNet $net_name]
    }

    # an SRAM needs 50 ps of hold at its inputs, so a build may clock it some
    # tree levels above its leaf, where the edge comes earlier
    if {[info exists sram_clock_levels_up]} {
        for {set level 0} {$level < $sram_clock_levels_up} {incr level} {
            set driver [$best getFirstOutput]
            if {$driver eq "NULL"} break
            set master [[[$driver getInst] getMaster] getName]
            if {[lsearch -exact $cts_buffers $master] < 0 && $master ne $cts_root_buffer} break
            set input [[$driver getInst] findITerm A]
            if {[$input getNet] eq "NULL"} break
            set best [$input getNet]
        }
    }
    $pin connect $best
    puts [format "sram clock: %s on %s, %.1f um from its driver" [$inst getName] [$best getName] \
        [expr {$best_distance / double([$block getDefUnits])}]]
}

# each SRAM clock pin gets a buffer of its own beside the driver of its net: on a leaf
# the pin and its wire would otherwise slow the edges of the leaf's registers, and an
# SRAM's own clock gate is too weak for the wire
set dbu [$block getDefUnits]
foreach pin $sram_pins {
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -buffer_cell $cts_root_buffer -load_pins [list [sta::db_to_sta_pin $pin]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name sram_clock_buffer -net_name sram_clock
}
detailed_placement

if {[info exists scan_order_by_leaf] && $scan_order_by_leaf} {
    source flow/scan_reorder.tcl
}

# constraints with the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# timing repair at both corners
repair_clock_nets
report_clock_skew
repair_setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

run_hook cts
save_checkpoint 5_cts
report_stage 5_cts
report_clock_skew >> [file join $flow_dir reports 5_cts.rpt]
