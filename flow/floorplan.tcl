source flow/settings.tcl
source flow/session.tcl

set_thread_count $thread_count
read_views
read_verilog $synth_netlist
link_design $design
read_constraints

# scan flops
source flow/scan_replace.tcl

# outline
# The outline was fixed at RTL freeze from the frozen netlist at 52% and is no
# longer recomputed from the cell area, so later netlists report the
# utilization that they reach in it. The die holds a whole number of M7 periods
# and is narrower than them by twice the track offset, so that the tracks lie
# symmetrically in it and the reserved bands map onto themselves in a mirrored
# copy.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach library [[ord::get_db] getLibs] {
    set found [$library findSite $site]
    if {$found ne "NULL"} {
        set tech_site $found
    }
}
set site_width [expr {double([$tech_site getWidth]) / $dbu}]
set row_height [expr {double([$tech_site getHeight]) / $dbu}]
set m7_period [expr {$m7_period_tracks * $m7_pitch}]

set die_width [expr {$die_periods * $m7_period - 2 * $m7_offset}]
set sites [expr {int(($die_width - 2 * $core_margin) / $site_width)}]
set rows $core_rows
set reached [expr {$cell_area / ($sites * $site_width * $rows * $row_height - $macro_area)}]
set die_height [expr {$rows * $row_height + 2 * $core_margin}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $sites * $site_width}]
set core_top [expr {$core_bottom + $rows * $row_height}]
puts [format "outline: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um (%d M7 periods, aspect %.4f), utilization %.2f %%" \
    $cell_area $macro_area $die_width $die_height [expr {round(($die_width + 2 * $m7_offset) / $m7_period)}] \
    [expr {$die_width / $die_height}] [expr {100 * $reached}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source [file join $kit make_tracks.tcl]

# macros by role
set stub_buffers {}
set tables {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram7_64x256"} {
        if {[string match *u_stub_a* $name]} {
            dict set stub_buffers a $inst
        } elseif {[string match *u_stub_b* $name]} {
            dict set stub_buffers b $inst
        }
    } elseif {$master eq "fakeram7_256x32"} {
        if {![regexp {g_lane\W*(\d+)} $name -> lane]} {
            error "table $name names no lane"
        }
        if {[string match *u_geometry* $name]} {
            dict set tables $lane geometry $inst
        } elseif {[string match *u_weight* $name]} {
            dict set tables $lane weight $inst
        }
    }
}
if {[dict size $stub_buffers] != 2} {
    error "expected the stub buffers A and B, found [dict keys $stub_buffers]"
}
set lanes [lsort -integer [dict keys $tables]]
foreach lane $lanes {
    if {[dict size [dict get $tables $lane]] != 2} {
        error "lane $lane lacks its geometry or weight table"
    }
}
puts "macros: 2 stub buffers, [llength $lanes] lanes"

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# place_macro moves a macro up onto the M4 track grid of its pins, so positions
# that must stay inside the core are taken down to that grid first
proc snap_down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

# room for the hold buffers on a table's pin side
proc pin_side_room {inst} {
    global hold_buffers_per_pin hold_buffer hold_buffer_density row_height
    set inputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    set buffer [[ord::get_db] findMaster $hold_buffer]
    set dbu [[ord::get_db_block] getDefUnits]
    set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
    lassign [macro_size $inst] width height
    expr {$inputs * $hold_buffers_per_pin * $buffer_area / ($height * $hold_buffer_density)}
}

# stub buffers
# the pins are on the left edge as drawn, so stub A is mirrored to face east
lassign [macro_size [dict get $tables [lindex $lanes 0] geometry]] table_width table_height
set m4_pitch 0.048
set table_bottom [snap_down [expr {$core_top - $table_height}] $m4_pitch]
lassign [macro_size [dict get $stub_buffers a]] stub_width stub_height
# the block keeps a halo between the stub buffers' tops and the table row; the
# derivative leaves a channel there (stub_table_channel), so that the corners
# above the stub buffers reach the core through more than the gap between two
# macros' corners
if {![info exists stub_table_channel]} {
    set stub_table_channel $macro_row_halo
}
set stub_bottom [snap_down [expr {$table_bottom - $stub_table_channel - $stub_height}] $m4_pitch]
if {$stub_bottom < $core_bottom} {
    error "the core is too low for a stub buffer under the table row"
}
place_macro -macro_name [[dict get $stub_buffers a] getName] -orientation MY \
    -location [list $core_left $stub_bottom]
place_macro -macro_name [[dict get $stub_buffers b] getName] -orientation R0 \
    -location [list [expr {$core_right - $stub_width}] $stub_bottom]

# tables
# a lane's geometry table (mirrored) and weight table face each other across the
# lane's channel, and neighbouring lanes' tables stand back to back
set span_left [expr {$core_left + $stub_width}]
set span_right [expr {$core_right - $stub_width}]
set column [expr {($span_right - $span_left) / [llength $lanes]}]
set table_channel [expr {$column - 2 * $table_width - 2 * $macro_row_halo}]
set needed [expr {2 * [pin_side_room [dict get $tables [lindex $lanes 0] geometry]]}]
if {$table_channel < $needed} {
    error [format "table channel %.2f um is narrower than the %.2f um the hold buffers need" $table_channel $needed]
}
set channels {}
foreach lane $lanes {
    set left [snap [expr {$span_left + $lane * $column + $macro_row_halo}] $site_width]
    set right [snap [expr {$span_left + ($lane + 1) * $column - $macro_row_halo - $table_width}] $site_width]
    place_macro -macro_name [[dict get $tables $lane geometry] getName] -orientation MY \
        -location [list $left $table_bottom]
    place_macro -macro_name [[dict get $tables $lane weight] getName] -orientation R0 \
        -location [list $right $table_bottom]
    lappend channels [list [expr {$left + $table_width}] $table_bottom $right $core_top]
}
puts [format "tables: column %.2f um, channel %.2f um (hold buffers need %.2f um)" $column $table_channel $needed]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        if {[$box xMin] < [expr {round($core_left * $dbu)}] || [$box xMax] > [expr {round($core_right * $dbu)}] ||
            [$box yMin] < [expr {round($core_bottom * $dbu)}] || [$box yMax] > [expr {round($core_top * $dbu)}]} {
            error "macro [$inst getName] lies outside the core"
        }
    }
}

# channel blockages
# soft, so that hold and repair buffers may still be legalized in front of the pins
set corner_channels {}
if {$stub_table_channel > $macro_row_halo} {
    # the channels between the stub buffers' tops and the table row, from the
    # core edge to a blockage depth past the stub buffers' pin edges
    set stub_top [expr {$stub_bottom + $stub_height}]
    set corner_channels [list \
        [list $core_left $stub_top [expr {$core_left + $stub_width + $channel_blockage_depth}] $table_bottom] \
        [list [expr {$core_right - $stub_width - $channel_blockage_depth}] $stub_top $core_right $table_bottom]]
    foreach corner $corner_channels {
        lassign $corner x1 y1 x2 y2
        set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
        $blockage setSoft
    }
    puts [format "corner channels: %.2f um between the stub buffers and the table row" [expr {$table_bottom - $stub_top}]]
}
foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    if {$x2 - $x1 > 2 * $channel_blockage_depth} {
        set strips [list [list $x1 [expr {$x1 + $channel_blockage_depth}]] [list [expr {$x2 - $channel_blockage_depth}] $x2]]
    } else {
        set strips [list [list $x1 $x2]]
    }
    foreach strip $strips {
        lassign $strip left right
        set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($right * $dbu)}] [expr {round($y2 * $dbu)}]]
        $blockage setSoft
    }
}

# M7 reservation
set m7 [[ord::get_db_tech] findLayer M7]
lassign $reserved_tracks first_reserved last_reserved
set half_width [expr {[$m7 getWidth] / 2.0 / $dbu}]
set periods [expr {round(($die_width + 2 * $m7_offset) / $m7_period)}]
for {set period 0} {$period < $periods} {incr period} {
    set base [expr {$period * $m7_period + $m7_offset}]
    set x1 [expr {$base + $first_reserved * $m7_pitch - $half_width}]
    set x2 [expr {$base + $last_reserved * $m7_pitch + $half_width}]
    odb::dbObstruction_create $block $m7 [expr {round($x1 * $dbu)}] 0 \
        [expr {round($x2 * $dbu)}] [expr {round($die_height * $dbu)}]
}
puts "m7 reservation: $periods bands"

# pins
# a released outline keeps its abstract's pins, frozen in a generated list
if {[info exists frozen_pins]} {
    source $frozen_pins
    foreach shape $frozen_pin_shapes {
        lassign $shape name layer_name x1 y1 x2 y2
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "frozen pin $name is not a port of the design"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer_name] $x1 $y1 $x2 $y2
        $bpin setPlacementStatus [expr {$name eq "clk_core" ? "FIRM" : "PLACED"}]
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
            error "port [$bterm getName] has no frozen pin"
        }
    }
    puts "pins: [llength $frozen_pin_shapes] frozen from $frozen_pins"
} else {
    # pins by prefix
    set edges {west {} east {} north {} south {}}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        switch -glob -- $name {
            fa_* { dict lappend edges west $name }
            fb_* { dict lappend edges east $name }
            mu_* { dict lappend edges south $name }
            clk_core {}
            default { dict lappend edges north $name }
        }
    }
    set pin_top [expr {$stub_bottom - $pin_edge_clearance}]
    set_io_pin_constraint -region left:[expr {$core_bottom + $pin_edge_clearance}]-$pin_top -pin_names [dict get $edges west]
    set_io_pin_constraint -region right:[expr {$core_bottom + $pin_edge_clearance}]-$pin_top -pin_names [dict get $edges east]
    set_io_pin_constraint -region bottom:* -pin_names [dict get $edges south]
    set_io_pin_constraint -region top:* -pin_names [dict get $edges north]

    # M7 pin tracks and the closed stretches between them
    set pin_ranges {}
    for {set period 0} {$period < $periods} {incr period} {
        foreach range $m7_pin_tracks {
            lassign $range first last
            lappend pin_ranges [list [expr {$period * $m7_period_tracks + $first}] [expr {$period * $m7_period_tracks + $last}]]
        }
    }
    set closed {}
    set from 0.0
    foreach range $pin_ranges {
        lassign $range first last
        foreach edge {top bottom} {
            lappend closed -exclude [format "%s:%.3f-%.3f" $edge $from [expr {$m7_offset + ($first - 0.5) * $m7_pitch}]]
        }
        set from [expr {$m7_offset + ($last + 0.5) * $m7_pitch}]
    }
    foreach edge {top bottom} {
        lappend closed -exclude [format "%s:%.3f-%.3f" $edge $from $die_width]
    }

    # clk_core on the pin track nearest the middle of the north edge
    # The grid generator cuts a strap back from the long clock pin six tracks
    # away. With clock_pin_tie set to clear, the track farther from a strap wins a
    # tie, otherwise the western one, as in the released block.
    proc strap_distance {track} {
        global m7_period_tracks m7_strap_track
        set offset [expr {($track - $m7_strap_track) % $m7_period_tracks}]
        expr {min($offset, $m7_period_tracks - $offset)}
    }
    if {![info exists clock_pin_tie]} {
        set clock_pin_tie west
    }
    set middle [expr {($die_width / 2 - $m7_offset) / $m7_pitch}]
    set clock_track [lindex $pin_ranges 0 0]
    foreach range $pin_ranges {
        lassign $range first last
        set track [expr {max($first, min($last, round($middle)))}]
        set nearer [expr {abs($track - $middle) < abs($clock_track - $middle) - 1e-9}]
        set equal [expr {abs(abs($track - $middle) - abs($clock_track - $middle)) < 1e-9}]
        if {$nearer || ($equal && $clock_pin_tie eq "clear" && [strap_distance $track] > [strap_distance $clock_track])} {
            set clock_track $track
        }
    }
    puts [format "clk_core: M7 track %d, x %.3f um" $clock_track [expr {$m7_offset + $clock_track * $m7_pitch}]]
    set clock_x [expr {$m7_offset + $clock_track * $m7_pitch}]
    set m7_width [expr {[$m7 getWidth] / double($dbu)}]
    place_pin -pin_name clk_core -layer [dict get $pin_layers north] \
        -location [list $clock_x $die_height] \
        -pin_size [list $m7_width 0.48] -force_to_die_boundary
    # the other north pins keep their distance from it
    lappend closed -exclude [format "top:%.3f-%.3f" [expr {$clock_x - ($m7_pin_distance - 0.5) * $m7_pitch}] \
        [expr {$clock_x + ($m7_pin_distance - 0.5) * $m7_pitch}]]
    place_pins -hor_layers [dict get $pin_layers west] -ver_layers [dict get $pin_layers north] \
        -corner_avoidance $pin_edge_clearance -min_distance $m7_pin_distance -min_distance_in_tracks {*}$closed
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

run_hook floorplan
save_checkpoint 2_floorplan
report_stage 2_floorplan
