source flow/settings.tcl
source flow/session.tcl
source flow/views_header.tcl
set_thread_count $thread_count
read_views
read_db [file join $flow_dir final $design.odb]

set views $::env(VIEWS_DIR)
file mkdir $views
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# abstract
set raw [file join $views $design.raw.lef]
write_abstract_lef -bloat_occupied_layers $raw

# M7 obstruction
# replaced by one that leaves each reserved band free, widened by the spacing that a
# wide obstruction asks of a chip wire
set m7 [[ord::get_db_tech] findLayer M7]
set m7_period [expr {$m7_period_tracks * $m7_pitch}]
set spacing [expr {[$m7 getSpacing [expr {round($m7_period * $dbu)}]] / double($dbu)}]
set half_width [expr {[$m7 getWidth] / 2.0 / $dbu}]
lassign $reserved_tracks first_reserved last_reserved
set rectangles {}
set left 0.0
for {set period 0} {$period < round($die_width / $m7_period)} {incr period} {
    set base [expr {$period * $m7_period + $m7_offset}]
    set band_left [expr {$base + $first_reserved * $m7_pitch - $half_width - $spacing}]
    set band_right [expr {$base + $last_reserved * $m7_pitch + $half_width + $spacing}]
    lappend rectangles [format "      RECT %.3f %.3f %.3f %.3f ;" $left 0.0 $band_left $die_height]
    set left $band_right
}
lappend rectangles [format "      RECT %.3f %.3f %.3f %.3f ;" $left 0.0 $die_width $die_height]

set channel [open $raw r]
set lines [split [read -nonewline $channel] "\n"]
close $channel
set output {}
set in_obstruction 0
set skipping 0
set replaced 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        if {!$replaced} {
            lappend output "    LAYER M7 ;" {*}$rectangles
            set replaced 1
        }
        set in_obstruction 0
        set skipping 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set skipping [expr {$layer eq "M7"}]
        if {$skipping} {
            lappend output "    LAYER M7 ;" {*}$rectangles
            set replaced 1
            continue
        }
    }
    if {!$skipping} {
        lappend output $line
    }
}
if {!$replaced} {
    error "the abstract has no obstruction section"
}
set abstract [file join $views $design.lef]
set channel [open $abstract w]
puts $channel [join $output "\n"]
close $channel
file delete $raw
mark_generated $abstract
puts "abstract: [llength $rectangles] M7 obstruction rectangles"
