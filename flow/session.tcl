proc read_views {} {
    global tech_lef cell_lefs macro_lefs corner_libraries
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    define_corners {*}[dict keys $corner_libraries]
    dict for {corner files} $corner_libraries {
        foreach file $files {
            read_liberty -corner $corner $file
        }
    }
}

proc read_constraints {} {
    global flow_sdc kit macro_masters macro_derate dont_use_cells slvt_cells
    read_sdc $flow_sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source [file join $kit setRC.tcl]

    # the SRAM views are typical only, so they carry a wider derate at both corners
    foreach macro $macro_masters {
        set cells [get_lib_cells */$macro]
        set_timing_derate -cell_delay -early [expr {1.0 - $macro_derate}] $cells
        set_timing_derate -cell_delay -late [expr {1.0 + $macro_derate}] $cells
    }

    set_dont_use $dont_use_cells
    set_dont_use $slvt_cells
}

proc open_checkpoint {stage} {
    global flow_dir thread_count
    set_thread_count $thread_count
    read_views
    read_db [file join $flow_dir $stage.odb]
    read_constraints
}

proc save_checkpoint {stage} {
    global flow_dir
    write_db [file join $flow_dir $stage.odb]
    write_def [file join $flow_dir $stage.def]
    write_verilog [file join $flow_dir $stage.v]
}

# stage hook
proc run_hook {stage} {
    if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
        set hook [file join $::env(FLOW_HOOKS) $stage.tcl]
        if {[file exists $hook]} {
            uplevel #0 [list source $hook]
        }
    }
}

proc report_stage {stage} {
    global flow_dir slvt_cells
    set report [file join $flow_dir reports $stage.rpt]
    file mkdir [file dirname $report]

    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set cells 0
    set slvt 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] ne "CORE"} continue
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match $slvt_cells [$master getName]]} {
            incr slvt
        }
    }
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    set channel [open $report w]
    puts $channel [format "die %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
    puts $channel [format "cells %d, cell area %.1f um2, macro area %.1f um2" $cells $cell_area $macro_area]
    puts $channel [format "utilization %.1f %%" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
    puts $channel [format "slvt cells %d (%.1f %%)" $slvt [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
    close $channel
    puts [format "%s: %d cells, utilization %.1f %%, slvt %.1f %%" $stage $cells \
        [expr {100.0 * $cell_area / ($core_area - $macro_area)}] [expr {$cells ? 100.0 * $slvt / $cells : 0}]]

    set channel [open $report a]
    foreach {delay check} {max setup min hold} {
        set line [format "%s: worst slack %.1f ps, total negative slack %.1f ps" $check \
            [worst_slack -$delay] [total_negative_slack -$delay]]
        puts $channel $line
        puts "$stage $line"
    }
    close $channel
    foreach corner [dict keys $::corner_libraries] {
        report_checks -path_delay max -corner $corner -group_path_count 3 -format full_clock_expanded >> $report
        report_checks -path_delay min -corner $corner -group_path_count 3 -format full_clock_expanded >> $report
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    puts "report: $report"
}

# setup repair, LVT first and SLVT only by threshold swaps
proc repair_setup {} {
    global slvt_cells dont_use_cells setup_margin
    repair_timing -setup -setup_margin $setup_margin
    unset_dont_use $slvt_cells
    set_dont_use $dont_use_cells
    repair_timing -setup -setup_margin $setup_margin -sequence vt_swap
    set_dont_use $slvt_cells
    limit_slvt
}

# SLVT budget
# while the share is over its target, the SLVT cells with the most setup slack go
# back to their LVT twins
proc limit_slvt {} {
    global slvt_cells slvt_share_target slvt_swap_slack
    set block [ord::get_db_block]
    set cells 0
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        incr cells
        if {![string match $slvt_cells [$master getName]]} continue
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
    set excess [expr {[llength $candidates] - int($slvt_share_target * $cells)}]
    set swapped 0
    foreach entry [lsort -real -decreasing -index 0 $candidates] {
        if {$swapped >= $excess} break
        lassign $entry slack inst
        if {$slack < $slvt_swap_slack} break
        set twin [[ord::get_db] findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
        if {$twin eq "NULL"} continue
        $inst swapMaster $twin
        incr swapped
    }
    set left [expr {[llength $candidates] - $swapped}]
    puts [format "slvt: %d of %d cells (%.1f %%), %d returned to LVT" $left $cells \
        [expr {100.0 * $left / $cells}] $swapped]
}

# extracted parasitics reach the timer only through SPEF, read for each corner
proc extract_and_annotate {spef} {
    global kit corner_libraries
    define_process_corner -ext_model_index 0 extraction
    extract_parasitics -ext_model_file [file join $kit rcx_patterns.rules]
    write_spef $spef
    foreach corner [dict keys $corner_libraries] {
        read_spef -corner $corner $spef
    }
}

# A data synchronizer's first stage goes on its chain directly in front of its
# second stage, so that in every mode it drives the second stage alone, and no
# chain ends on it. Entries are lists whose first element is the instance.
proc synchronizer_pairs {chains} {
    set first {}
    dict for {chain entries} $chains {
        foreach entry $entries {
            set name [string map {\\ {}} [[lindex $entry 0] getName]]
            if {[regexp {^(.*u_sync[^./]*[./])stage1(\$.*)?$} $name -> prefix]} {
                dict set first $prefix [list $chain $entry]
            }
        }
    }
    set paired {}
    dict for {chain entries} $chains {
        set order {}
        foreach entry $entries {
            set name [string map {\\ {}} [[lindex $entry 0] getName]]
            if {[regexp {^(.*u_sync[^./]*[./])stage1(\$.*)?$} $name]} continue
            if {[regexp {^(.*u_sync[^./]*[./])stage2(\$.*)?$} $name -> prefix] && [dict exists $first $prefix]} {
                lappend order [lindex [dict get $first $prefix] 1]
                dict unset first $prefix
            }
            lappend order $entry
        }
        dict set paired $chain $order
    }
    if {[dict size $first]} {
        error "synchronizer first stages with no second stage on a chain: [dict keys $first]"
    }
    return $paired
}
