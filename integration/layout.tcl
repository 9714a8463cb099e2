set design overlap_refit_pair
set block_design overlap_refit
set kit $::env(KIT_DIR)
set platform [file join $::env(FLOW_HOME) platforms asap7]
set out $::env(INTEGRATION_DIR)
set views $::env(INTEGRATION_VIEWS)
set_thread_count $::env(THREADS)

read_lef [file join $kit asap7_tech_1x_201209.lef]
read_lef [file join $platform lef asap7sc7p5t_28_L_1x_220121a.lef]
read_lef [file join $views $block_design.lef]
read_verilog integration/top.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# outline
# both copies stand in one column, so that the chip nets cross them on the
# same tracks; the origins keep to the placement grid of the integration notes
set m7_pitch 0.064
set m7_offset 0.016
set m7_period [expr {48 * $m7_pitch}]
set reserved_tracks {16 31}
set row_height 0.27
set placement_step 8.64
set margin_periods 4
set margin_rows 32
set channel_steps 2

set master [[ord::get_db] findMaster $block_design]
set block_width [expr {double([$master getWidth]) / $dbu}]
set block_height [expr {double([$master getHeight]) / $dbu}]
set block_periods [expr {round(($block_width + 2 * $m7_offset) / $m7_period)}]
set left [expr {$margin_periods * $m7_period}]
set die_width [expr {(2 * $margin_periods + $block_periods) * $m7_period - 2 * $m7_offset}]
set lower [expr {$margin_rows * $row_height}]
set upper [expr {$lower + (ceil($block_height / $placement_step) + $channel_steps - 1) * $placement_step}]
set die_height [expr {$upper + $block_height + $margin_rows * $row_height}]
set core_margin [expr {4 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source [file join $kit make_tracks.tcl]
puts [format "outline: die %.3f x %.3f um, copies at x %.3f um, y %.3f and %.3f um" \
    $die_width $die_height $left $lower $upper]

# copies
place_macro -macro_name u_ring0 -location [list $left $lower] -orientation R0 -exact
place_macro -macro_name u_ring1 -location [list $left $upper] -orientation MY -exact

# chip pins
# one pin at each end of every reserved track of the bands; the nets are made
# here rather than in the netlist, because their number follows the abstract
set pin_length 0.2
set chip_tracks {}
lassign $reserved_tracks first_reserved last_reserved
for {set period 0} {$period < $block_periods} {incr period} {
    for {set track $first_reserved} {$track <= $last_reserved} {incr track} {
        lappend chip_tracks [expr {$left + $m7_offset + ($period * 48 + $track) * $m7_pitch}]
    }
}
set chip_nets {}
foreach x $chip_tracks {
    set index [llength $chip_nets]
    set net [odb::dbNet_create $block "chip_south\[$index\]"]
    [odb::dbBTerm_create $net "chip_south\[$index\]"] setIoType INPUT
    [odb::dbBTerm_create $net "chip_north\[$index\]"] setIoType OUTPUT
    place_pin -pin_name "chip_south\[$index\]" -layer M7 -location [list $x [expr {$pin_length / 2}]] \
        -pin_size [list 0.032 $pin_length]
    place_pin -pin_name "chip_north\[$index\]" -layer M7 -location [list $x [expr {$die_height - $pin_length / 2}]] \
        -pin_size [list 0.032 $pin_length]
    lappend chip_nets $net
}

# chip wires
# drawn straight from pin to pin; left to the router, the chip nets swap tracks
# through the margins and the channel
set m7 [[ord::get_db_tech] findLayer M7]
set end_extension [expr {[$m7 getWidth] / 2}]
foreach net $chip_nets x $chip_tracks {
    set position [expr {round($x * $dbu)}]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $m7 ROUTED
    $encoder addPoint $position $end_extension
    $encoder addPoint $position [expr {round($die_height * $dbu) - $end_extension}]
    $encoder end
}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# strap ends
# the abstract gives the end of each M7 strap on the north and south edges as a
# supply pin shape; they are taken here in die coordinates, per copy and edge
set block_top [expr {round($block_height * $dbu)}]
set strap_ends {}
foreach inst [$block getInsts] {
    set origin_x [lindex [$inst getLocation] 0]
    set mirrored [expr {[$inst getOrient] eq "MY"}]
    set copy_bottom [lindex [$inst getLocation] 1]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set net [[$inst findITerm [$mterm getName]] getNet]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M7"} continue
                if {$mirrored} {
                    set x1 [expr {$origin_x + [$master getWidth] - [$box xMax]}]
                    set x2 [expr {$origin_x + [$master getWidth] - [$box xMin]}]
                } else {
                    set x1 [expr {$origin_x + [$box xMin]}]
                    set x2 [expr {$origin_x + [$box xMax]}]
                }
                if {[$box yMin] == 0} {
                    dict set strap_ends [$inst getName] south $x1 [list $x2 $copy_bottom $net]
                }
                if {[$box yMax] == $block_top} {
                    dict set strap_ends [$inst getName] north $x1 [list $x2 [expr {$copy_bottom + $block_top}] $net]
                }
            }
        }
    }
}

# chip straps
# Each strap continues a copy's strap end at its full width, because M7 takes
# rectangles only and a narrower or shifted strap would leave a jog where it
# meets the end. The margin straps run to the die edges.
set m7 [[ord::get_db_tech] findLayer M7]
set m6 [[ord::get_db_tech] findLayer M6]
set die_top [expr {round($die_height * $dbu)}]
set straps {}
dict for {x1 end} [dict get $strap_ends u_ring0 south] {
    lassign $end x2 y net
    lappend straps [list $net $m7 $x1 0 $x2 $y]
}
dict for {x1 end} [dict get $strap_ends u_ring1 north] {
    lassign $end x2 y net
    lappend straps [list $net $m7 $x1 $y $x2 $die_top]
}

# channel straps
# The copies' ends in the channel lie one track apart (track 47 of the
# unmirrored copy, track 0 of the next period of the mirrored one), so each
# copy's strap stops at a bridge on M6 in the middle of the channel, a spacing
# short of the other's, and vias join both to the bridge. The two ends of a
# bridge must be of one net, which holds while the block is an even number of
# periods wide.
set bridge_width [expr {round(0.416 * $dbu)}]
set bridge_gap [expr {round(0.072 * $dbu)}]
set m6_grid [$block findTrackGrid $m6]
set channel_middle [expr {round(($lower + $block_height + $upper) / 2 * $dbu)}]
set bridge_centre 0
foreach y [$m6_grid getGridY] {
    if {abs($y - $channel_middle) < abs($bridge_centre - $channel_middle)} {
        set bridge_centre $y
    }
}
set lower_end [expr {$bridge_centre - $bridge_gap / 2}]
set upper_end [expr {$lower_end + $bridge_gap}]
set bridge_bottom [expr {$bridge_centre - $bridge_width / 2}]
set bridge_top [expr {$bridge_bottom + $bridge_width}]

# bridge vias
# two rows of cuts under each stub's end, which covers them by the 11 nm end
# enclosure of V6
set end_enclosure [expr {round(0.011 * $dbu)}]
set cut_size [expr {round(0.032 * $dbu)}]
set cut_spacing [expr {round(0.048 * $dbu)}]
set cut_rows 2
set cut_columns 7
set via_height [expr {$cut_rows * $cut_size + ($cut_rows - 1) * $cut_spacing}]
set via_rule [[ord::get_db_tech] findViaGenerateRule M7_M6]
set bridge_via [odb::dbVia_create $block chip_bridge_via]
set params [$bridge_via getViaParams]
$params setBottomLayer $m6
$params setCutLayer [[ord::get_db_tech] findLayer V6]
$params setTopLayer $m7
$params setXCutSize $cut_size
$params setYCutSize $cut_size
$params setXCutSpacing $cut_spacing
$params setYCutSpacing $cut_spacing
$params setNumCutRows $cut_rows
$params setNumCutCols $cut_columns
$params setXBottomEnclosure 0
$params setYBottomEnclosure 0
$params setXTopEnclosure 0
$params setYTopEnclosure $end_enclosure
$bridge_via setViaParams $params
$bridge_via setViaGenerateRule $via_rule

# an end without a partner, where the other copy's strap stops short of its
# edge, keeps its stub and gets no bridge
set vias {}
set lower_ends [dict get $strap_ends u_ring0 north]
set upper_ends [dict get $strap_ends u_ring1 south]
dict for {x1 end} $lower_ends {
    lassign $end x2 y net
    lappend straps [list $net $m7 $x1 $y $x2 $lower_end]
}
dict for {a1 end} $upper_ends {
    lassign $end a2 y net
    lappend straps [list $net $m7 $a1 $upper_end $a2 $y]
}
dict for {x1 end} $lower_ends {
    lassign $end x2 - net
    dict for {a1 other} $upper_ends {
        lassign $other a2 - other_net
        if {$a1 >= $x2 || $a2 <= $x1} continue
        if {$other_net ne $net} {
            error "the channel bridge at x [expr {double($x1) / $dbu}] um would join [$net getName] to [$other_net getName]"
        }
        lappend straps [list $net $m6 [expr {min($x1, $a1)}] $bridge_bottom [expr {max($x2, $a2)}] $bridge_top]
        lappend vias [list $net [expr {($x1 + $x2) / 2}] [expr {$lower_end - $end_enclosure - $via_height / 2}]]
        lappend vias [list $net [expr {($a1 + $a2) / 2}] [expr {$upper_end + $end_enclosure + $via_height / 2}]]
    }
}

set strap_count [dict create VDD 0 VSS 0]
foreach strap $straps {
    lassign $strap net layer x1 y1 x2 y2
    if {[llength [$net getSWires]] == 0} {
        odb::dbSWire_create $net ROUTED
    }
    odb::dbSBox_create [lindex [$net getSWires] 0] $layer $x1 $y1 $x2 $y2 STRIPE
    if {$layer eq $m7} {
        dict incr strap_count [$net getName]
    }
}
foreach via $vias {
    lassign $via net x y
    odb::dbSBox_create [lindex [$net getSWires] 0] $bridge_via $x $y STRIPE
}
puts "chip straps on M7: VDD [dict get $strap_count VDD], VSS [dict get $strap_count VSS]"

# port pins
place_pins -hor_layers M4 -ver_layers M5

# block pins off the chip's tracks
# the router finds no way into a pin that lies off every track of its layer, so
# such pins are taken off their nets for the route and counted as open
set off_track {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set layer [$shape getTechLayer]
        set grid [$block findTrackGrid $layer]
        set box [$iterm getBBox]
        if {[$layer getDirection] eq "VERTICAL"} {
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            set tracks [$grid getGridX]
        } else {
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            set tracks [$grid getGridY]
        }
        if {$centre ni $tracks} {
            lappend off_track [list $iterm $net]
        }
    }
}
foreach entry $off_track {
    [lindex $entry 0] disconnect
}
puts "block pins off the chip's tracks: [llength $off_track]"

# global route
# the chip nets stay out of it, because its gcells do not line up with the
# bands and a band with all of its tracks taken spills onto the blocked layers
set_routing_layers -signal M2-M7
foreach net $chip_nets {
    $net setSpecial
}
global_route -congestion_report_file [file join $out congestion.rpt] -verbose
foreach net $chip_nets {
    $net clearSpecial
}

# chip net guides
# each chip net keeps to the gcell column of its track on M7, from edge to edge
set guides [file join $out $design.guide]
write_guides $guides
set columns [[$block getGCellGrid] getGridX]
lappend columns [[$block getDieArea] xMax]
set channel [open $guides a]
foreach net $chip_nets x $chip_tracks {
    set position [expr {round($x * $dbu)}]
    set column 0
    while {[lindex $columns $column+1] <= $position} {
        incr column
    }
    puts $channel "[$net getName]\n(\n[lindex $columns $column] 0 [lindex $columns $column+1] [expr {round($die_height * $dbu)}] M7\n)"
}
close $channel
read_guides $guides

# detailed route
set violations_file [file join $out route_drc.rpt]
detailed_route -output_drc $violations_file -verbose 1
set channel [open $violations_file r]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel

# parasitics
# extracted while the pins off the tracks are still off their nets, which would
# otherwise count as open
define_process_corner -ext_model_index 0 extraction
extract_parasitics -ext_model_file [file join $kit rcx_patterns.rules]
write_spef [file join $out $design.spef]

foreach entry $off_track {
    [lindex $entry 0] connect [lindex $entry 1]
}
write_db [file join $out $design.odb]
write_def [file join $out $design.def]
write_verilog [file join $out $design.v]

# results
set channel [open [file join $out layout.rpt] w]
puts $channel [format "die: %.3f x %.3f um" $die_width $die_height]
puts $channel "chip nets: [llength $chip_nets]"
puts $channel "chip straps on M7: VDD [dict get $strap_count VDD], VSS [dict get $strap_count VSS]"
puts $channel "channel bridges on M6: [expr {[llength $vias] / 2}]"
set signal_nets 0
foreach net [$block getNets] {
    incr signal_nets [expr {![$net isSpecial]}]
}
puts $channel "port nets to the router: [expr {$signal_nets - [llength $chip_nets] - [llength $off_track]}]"
puts $channel "block pins off the chip's tracks, left open: [llength $off_track]"
puts $channel "router violations: $violations"
close $channel
