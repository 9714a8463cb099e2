lassign $argv out figures commit

proc lines_of {path} {
    if {![file exists $path]} {
        error "$path is missing"
    }
    set channel [open $path r]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    return $lines
}

proc field {lines pattern} {
    foreach line $lines {
        if {[regexp $pattern $line -> value]} {
            return $value
        }
    }
    error "no line matches $pattern"
}

set trial {}
foreach corner {ss ff} {
    set lines [lines_of [file join $out timing_$corner.rpt]]
    dict set trial $corner setup [field $lines {^worst: setup ([-+0-9.]+) ps}]
    dict set trial $corner hold [field $lines {^worst: .*hold ([-+0-9.]+) ps}]
    dict set trial $corner insertion [field $lines {^insertion clk_core: .*midpoint ([0-9.]+) ps}]
}
set layout [lines_of [file join $out layout.rpt]]
set verdict [lindex [lines_of [file join $out top_tracks.rpt]] end]

set rows [lrange [lines_of $figures] 1 end]
if {[llength $rows] != 3} {
    error "$figures must hold the setup, hold and latency rows"
}
set trial_values [list "[dict get $trial ss setup] at SS, [dict get $trial ff setup] at FF" \
                      "[dict get $trial ss hold] at SS, [dict get $trial ff hold] at FF" \
                      "[dict get $trial ss insertion] at SS, [dict get $trial ff insertion] at FF"]

set text "integration trial on the views of commit $commit\n"
foreach line $layout {
    append text "  $line\n"
}
append text "  $verdict\n\n"
append text [format "%-20s  %-30s  %-12s  %s\n" figure trial "run 12" "final run"]
foreach row $rows value $trial_values {
    lassign [split $row "\t"] name run final
    if {$final eq ""} {
        set final "not yet recorded"
    }
    append text [format "%-20s  %-30s  %-12s  %s\n" $name $value $run $final]
}
puts -nonewline $text
set channel [open [file join $out summary.txt] w]
puts -nonewline $channel $text
close $channel
