set design overlap_refit_pair
set block_design overlap_refit
set kit $::env(KIT_DIR)
set platform [file join $::env(FLOW_HOME) platforms asap7]
set out $::env(INTEGRATION_DIR)
set_thread_count $::env(THREADS)

read_lef [file join $kit asap7_tech_1x_201209.lef]
read_lef [file join $platform lef asap7sc7p5t_28_L_1x_220121a.lef]
read_lef views/$block_design.lef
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
# one pin at each end of every reserved track of the bands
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
    place_pin -pin_name "chip_south\[$index\]" -layer M7 -location [list $x [expr {$pin_length / 2}]] \
        -pin_size [list 0.032 $pin_length]
    place_pin -pin_name "chip_north\[$index\]" -layer M7 -location [list $x [expr {$die_height - $pin_length / 2}]] \
        -pin_size [list 0.032 $pin_length]
    lappend chip_nets [$block findNet "chip_south\[$index\]"]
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
puts $channel "port nets to the router: [expr {[llength [$block getNets]] - [llength $chip_nets] - [llength $off_track]}]"
puts $channel "block pins off the chip's tracks, left open: [llength $off_track]"
puts $channel "router violations: $violations"
close $channel
