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
# wide obstruction asks of a chip wire, and a notch of that spacing around each signal
# pin on M7, so that the chip reaches the pin along its track from outside the die
set m7 [[ord::get_db_tech] findLayer M7]
set m7_period [expr {$m7_period_tracks * $m7_pitch}]
set spacing [expr {[$m7 getSpacing [expr {round($m7_period * $dbu)}]] / double($dbu)}]
set half_width [expr {[$m7 getWidth] / 2.0 / $dbu}]
lassign $reserved_tracks first_reserved last_reserved
set columns {}
set left 0.0
for {set period 0} {$period < round($die_width / $m7_period)} {incr period} {
    set base [expr {$period * $m7_period + $m7_offset}]
    lappend columns [list $left [expr {$base + $first_reserved * $m7_pitch - $half_width - $spacing}]]
    set left [expr {$base + $last_reserved * $m7_pitch + $half_width + $spacing}]
}
lappend columns [list $left $die_width]

# pin notches
# each is held as its x span and the heights between which the obstruction stays
set notches {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M7"} continue
            set x1 [expr {[$box xMin] / double($dbu) - $spacing}]
            set x2 [expr {[$box xMax] / double($dbu) + $spacing}]
            if {[$box yMin] == [$die yMin]} {
                lappend notches [list $x1 $x2 [expr {[$box yMax] / double($dbu) + $spacing}] $die_height]
            } elseif {[$box yMax] == [$die yMax]} {
                lappend notches [list $x1 $x2 0.0 [expr {[$box yMin] / double($dbu) - $spacing}]]
            } else {
                error "[$bterm getName] has an M7 shape off the north and south edges"
            }
        }
    }
}

# columns cut at the notches
set rectangles {}
foreach column $columns {
    lassign $column left right
    set edges [list $left $right]
    foreach notch $notches {
        lassign $notch x1 x2
        if {$x2 > $left && $x1 < $right} {
            lappend edges [expr {max($x1, $left)}] [expr {min($x2, $right)}]
        }
    }
    set edges [lsort -real -unique $edges]
    set previous {}
    foreach from [lrange $edges 0 end-1] to [lrange $edges 1 end] {
        set middle [expr {($from + $to) / 2}]
        set bottom 0.0
        set top $die_height
        foreach notch $notches {
            lassign $notch x1 x2 low high
            if {$x1 < $middle && $middle < $x2} {
                set bottom [expr {max($bottom, $low)}]
                set top [expr {min($top, $high)}]
            }
        }
        if {$previous ne "" && [lindex $previous 1] == $from && [lindex $previous 2] == $bottom && [lindex $previous 3] == $top} {
            lset previous 1 $to
        } else {
            if {$previous ne ""} {
                lappend rectangles $previous
            }
            set previous [list $from $to $bottom $top]
        }
    }
    lappend rectangles $previous
}
set rectangles [lmap rectangle $rectangles {
    lassign $rectangle x1 x2 y1 y2
    format "      RECT %.3f %.3f %.3f %.3f ;" $x1 $y1 $x2 $y2
}]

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
puts "abstract: [llength $rectangles] M7 obstruction rectangles, [llength $notches] pin notches"
