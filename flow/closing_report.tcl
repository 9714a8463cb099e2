source flow/settings.tcl
source flow/session.tcl
set ::clock_tree_built 1
set_thread_count $thread_count
read_views
read_db [file join $flow_dir final $design.odb]
read_sdc constraints/func.sdc
source [file join $kit setRC.tcl]
foreach macro $macro_masters {
    set cells [get_lib_cells */$macro]
    set_timing_derate -cell_delay -early [expr {1.0 - $macro_derate}] $cells
    set_timing_derate -cell_delay -late [expr {1.0 + $macro_derate}] $cells
}
foreach corner [dict keys $corner_libraries] {
    read_spef -corner $corner [file join $flow_dir final $design.$corner.spef]
}

set report [file join $flow_dir reports closing.rpt]
set channel [open $report w]

# unit of a path end: the first level of its instance name, or the port
proc unit_of {pin} {
    if {[get_property $pin is_port]} {
        return "port [get_full_name $pin]"
    }
    set name [get_full_name $pin]
    regsub {^\\} $name {} name
    set first [lindex [split $name "./"] 0]
    if {[string match {g_lane\[*} $first] || [string match u_* $first]} {
        return $first
    }
    return "top"
}

proc list_paths {channel title paths} {
    puts $channel $title
    puts $channel [format "%-9s %-24s %-24s %s" "slack ps" "start unit" "end unit" "start -> end"]
    foreach path $paths {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        puts $channel [format "%9.1f %-24s %-24s %s -> %s" [get_property $path slack] [unit_of $start] [unit_of $end] \
            [get_full_name $start] [get_full_name $end]]
    }
    puts $channel ""
}

# worst setup paths at the slow corner, worst hold paths at the fast corner
list_paths $channel "setup, func, slow corner, five worst endpoints" \
    [find_timing_paths -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
list_paths $channel "hold, func, fast corner, five worst endpoints" \
    [find_timing_paths -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]

# port paths, which the chip times flat
set inputs [get_ports -quiet {fa_* fb_* apb_p*}]
set outputs [get_ports -quiet {mu_* apb_prdata* apb_pready apb_pslverr}]
foreach corner {fast slow} {
    list_paths $channel "hold, func, $corner corner, inputs to their first registers" \
        [find_timing_paths -from $inputs -path_delay min -corner $corner -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
    list_paths $channel "hold, func, $corner corner, last registers to outputs" \
        [find_timing_paths -to $outputs -path_delay min -corner $corner -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
}
foreach corner {slow} {
    list_paths $channel "setup, func, $corner corner, inputs to their first registers" \
        [find_timing_paths -from $inputs -path_delay max -corner $corner -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
    list_paths $channel "setup, func, $corner corner, last registers to outputs" \
        [find_timing_paths -to $outputs -path_delay max -corner $corner -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
}

# full reports of the worst setup and hold path
report_checks -path_delay max -corner slow -format full_clock_expanded >> $report
close $channel
report_checks -path_delay min -corner fast -format full_clock_expanded >> $report
puts "report: $report"
