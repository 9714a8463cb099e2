set design overlap_refit_pair
set block_design overlap_refit
set kit $::env(KIT_DIR)
set platform [file join $::env(FLOW_HOME) platforms asap7]
set out $::env(INTEGRATION_DIR)
set corner $::env(TIMING_CORNER)
set_thread_count $::env(THREADS)

set views $::env(INTEGRATION_VIEWS)
set model [file join $views ${block_design}_$corner.lib]
set buffers [file join $platform lib NLDM asap7sc7p5t_INVBUF_LVT_[string toupper $corner]_nldm_220122.lib.gz]
read_lef [file join $kit asap7_tech_1x_201209.lef]
read_lef [file join $platform lef asap7sc7p5t_28_L_1x_220121a.lef]
read_lef [file join $views $block_design.lef]
read_liberty $model
read_liberty $buffers
read_db [file join $out $design.odb]
read_spef [file join $out $design.spef]

# insertion delay
# the view gives the earliest and the latest register's clock behind each clock
# pin; their midpoint stands for the mean arrival that the budgets count from
proc insertion_delay {model pin} {
    set channel [open $model r]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "$model has no pin $pin"
    }
    set end [string first "pin(" $text [expr {$start + 1}]]
    set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set delays {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list KIND $kind] {timing_type : KIND;.*?cell_rise.*?values\("([-0-9.e]+)[,"]}]
        if {![regexp $pattern $group -> delay]} {
            error "$model gives no $kind for $pin"
        }
        lappend delays $delay
    }
    return $delays
}
lassign [insertion_delay $model clk_core] core_earliest core_latest
lassign [insertion_delay $model pclk] apb_earliest apb_latest
set core_insertion [expr {($core_earliest + $core_latest) / 2.0}]
set apb_insertion [expr {($apb_earliest + $apb_latest) / 2.0}]
read_sdc integration/top.sdc

# worst slack by interface
# input budgets end on the blocks' pins, output budgets on the top's ports
set groups {}
foreach ring {ring0 ring1} {
    lappend groups "$ring finder inputs" [get_pins "u_$ring/fa_valid u_$ring/fa_data\[*\] u_$ring/fb_valid u_$ring/fb_data\[*\]"]
    lappend groups "$ring muon outputs" [get_ports "${ring}_mu_valid ${ring}_mu_last ${ring}_mu_data\[*\]"]
    lappend groups "$ring apb inputs" [get_pins "u_$ring/apb_psel u_$ring/apb_penable u_$ring/apb_pwrite \
        u_$ring/apb_paddr\[*\] u_$ring/apb_pwdata\[*\]"]
    lappend groups "$ring apb outputs" [get_ports "${ring}_apb_prdata\[*\] ${ring}_apb_pready ${ring}_apb_pslverr"]
}
set report [file join $out timing_$corner.rpt]
set channel [open $report w]
puts $channel [format "insertion clk_core: %.1f to %.1f ps, midpoint %.1f ps" $core_earliest $core_latest $core_insertion]
puts $channel [format "insertion pclk: %.1f to %.1f ps, midpoint %.1f ps" $apb_earliest $apb_latest $apb_insertion]

# a pin with no arc in the view, such as an unread tag bit, has no slack
foreach {name endpoints} $groups {
    set untimed {}
    set worst {}
    foreach endpoint $endpoints {
        foreach {check property} {setup slack_max hold slack_min} {
            set slack [get_property $endpoint $property]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                lappend untimed [get_full_name $endpoint]
                break
            }
            if {![dict exists $worst $check] || $slack < [dict get $worst $check]} {
                dict set worst $check $slack
            }
        }
    }
    if {[dict size $worst] != 2} {
        error "no $name path is timed"
    }
    puts $channel [format "%s: %d endpoints, setup %+.1f ps, hold %+.1f ps, untimed %d %s" $name \
        [llength $endpoints] [dict get $worst setup] [dict get $worst hold] [llength [lsort -unique $untimed]] \
        [join [lsort -unique $untimed]]]
}
puts $channel [format "worst: setup %+.1f ps, hold %+.1f ps" [worst_slack -max] [worst_slack -min]]
close $channel

report_checks -path_delay max -group_path_count 2 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
puts "timing $corner: $report"
