source flow/settings.tcl
source flow/session.tcl
set ::clock_tree_built 1
set_thread_count $thread_count
read_views
read_db $::env(TIMING_DB)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source [file join $kit setRC.tcl]
foreach macro $macro_masters {
    set cells [get_lib_cells */$macro]
    set_timing_derate -cell_delay -early [expr {1.0 - $macro_derate}] $cells
    set_timing_derate -cell_delay -late [expr {1.0 + $macro_derate}] $cells
}
set corner $::env(TIMING_CORNER)
read_spef -corner $corner $::env(TIMING_SPEF)

# endpoints
# every register or port that a changed net reaches, found on the revision and
# read back for the base, so that both are timed at the same ends
set ends {}
if {[info exists ::env(TIMING_ENDPOINTS)]} {
    set channel [open $::env(TIMING_ENDPOINTS) r]
    foreach name [split [string trim [read $channel]] \n] {
        set end [get_pins -quiet $name]
        if {$end eq ""} {
            set end [get_ports $name]
        }
        dict set ends $name $end
    }
    close $channel
} else {
    set channel [open $::env(TIMING_NETS) r]
    set names [split [string trim [read $channel]] \n]
    close $channel
    foreach name $names {
        if {[string match spare_*_low $name] || [string match clknet_* $name]} continue
        foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == output"] {
            foreach end [get_fanout -from $pin -flat -endpoints_only] {
                dict set ends [get_full_name $end] $end
            }
        }
    }
}

set delay [dict get {slow max fast min} $corner]
set output [open $::env(TIMING_REPORT) w]
puts $output "# endpoint\tworst $delay slack ps, $corner corner\tstartpoint"
foreach name [lsort [dict keys $ends]] {
    set paths [find_timing_paths -to [dict get $ends $name] -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
        puts $output "$name\tunconstrained\t-"
        continue
    }
    set path [lindex $paths 0]
    puts $output [format "%s\t%.1f\t%s" $name [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
close $output
if {![info exists ::env(TIMING_ENDPOINTS)]} {
    set channel [open $::env(TIMING_REPORT).ends w]
    puts $channel [join [lsort [dict keys $ends]] \n]
    close $channel
}
puts "eco timing: [dict size $ends] endpoints, $corner corner, [file tail $::env(TIMING_DB)]"

# clock of a new flop
# its leaf, clock-pin slew and arrival, and the skew to every register that
# launches into it or captures from it (capture minus launch)
if {[info exists ::env(TIMING_FLOP)] && $::env(TIMING_FLOP) ne ""} {
    set flop $::env(TIMING_FLOP)
    set level [dict get {slow max fast min} $corner]
    set clock_pin [get_pins $flop/CLK]
    set arrival [get_property $clock_pin arrival_${level}_rise]
    set output [open $::env(TIMING_REPORT).clock w]
    puts $output [format "# %s, %s corner: leaf %s, clock-pin slew %.1f ps, arrival %.1f ps" $flop $corner \
        [get_full_name [get_nets -of_objects $clock_pin]] [get_property $clock_pin slew_${level}_rise] $arrival]
    puts $output "# register\tdirection\tclock arrival ps\tskew ps"
    set launching {}
    foreach start [get_fanin -to [get_pins $flop/D] -flat -startpoints_only] {
        set cell [get_cells -quiet -of_objects $start]
        if {$cell eq "" || [get_full_name $cell] eq $flop} continue
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$pin ne ""} {
            dict set launching [get_full_name $cell] $pin
        }
    }
    dict for {name pin} $launching {
        set other [get_property $pin arrival_${level}_rise]
        puts $output [format "%s\tinto the flop\t%.1f\t%.1f" $name $other [expr {$arrival - $other}]]
    }
    set capturing {}
    foreach end [get_fanout -from [get_pins $flop/QN] -flat -endpoints_only] {
        set cell [get_cells -quiet -of_objects $end]
        if {$cell eq "" || [get_full_name $cell] eq $flop} continue
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$pin ne ""} {
            dict set capturing [get_full_name $cell] $pin
        }
    }
    dict for {name pin} $capturing {
        set other [get_property $pin arrival_${level}_rise]
        puts $output [format "%s\tfrom the flop\t%.1f\t%.1f" $name $other [expr {$other - $arrival}]]
    }
    close $output
}
