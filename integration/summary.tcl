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
set verdicts {}
foreach check {top_tracks top_straps} {
    lappend verdicts [lindex [lines_of [file join $out $check.rpt]] end]
}
set nearest {}
foreach line [lines_of [file join $out top_straps.rpt]] {
    if {[regexp {nearest strap ([0-9.]+) um from a signal pin} $line -> distance]} {
        lappend nearest $distance
    }
}

set table [lines_of $figures]
set columns [lrange [split [lindex $table 0] "\t"] 1 end]
set rows [lrange $table 1 end]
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
if {[llength $nearest] > 0} {
    append text [format "  nearest chip strap to a signal pin: %.3f um\n" [tcl::mathfunc::min {*}$nearest]]
}
foreach verdict $verdicts {
    append text "  $verdict\n"
}
append text "\n"
set row_format "%-20s  %-30s"
foreach column [lrange $columns 0 end-1] {
    append row_format "  %-[expr {max(12, [string length $column])}]s"
}
append row_format "  %s\n"
append text [format $row_format figure trial {*}$columns]
foreach row $rows value $trial_values {
    set fields [split $row "\t"]
    set recorded {}
    foreach column $columns field [lrange $fields 1 end] {
        lappend recorded [expr {$field eq "" ? "not yet recorded" : $field}]
    }
    append text [format $row_format [lindex $fields 0] $value {*}$recorded]
}
puts -nonewline $text
set channel [open [file join $out summary.txt] w]
puts -nonewline $channel $text
close $channel
