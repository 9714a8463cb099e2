source flow/settings.tcl
source flow/session.tcl
source flow/views_header.tcl
set mode $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)
set_thread_count $thread_count
read_views
read_db [file join $flow_dir final $design.odb]
foreach corner [dict keys $corner_libraries] {
    read_spef -corner $corner [file join $flow_dir final $design.$corner.spef]
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set constraints [file join $views $design.$mode.sdc]
write_sdc $constraints
mark_generated $constraints
