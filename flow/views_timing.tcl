source flow/settings.tcl
source flow/views_header.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
# one corner a session, since with both loaded the fast model takes the slow
# corner's clock-to-output times
foreach file [dict get $corner_libraries $corner] {
    read_liberty $file
}
read_db [file join $flow_dir final $design.odb]
read_spef [file join $flow_dir final $design.$corner.spef]

# no set_driving_cell, whose clock port driver would be counted into every arc
rename set_driving_cell set_driving_cell_as_written
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
foreach macro $macro_masters {
    set cells [get_lib_cells */$macro]
    set_timing_derate -cell_delay -early [expr {1.0 - $macro_derate}] $cells
    set_timing_derate -cell_delay -late [expr {1.0 + $macro_derate}] $cells
}

set tag [dict get {slow ss fast ff} $corner]
set model [file join $views ${design}_$tag.lib]
write_timing_model -library_name ${design}_$tag -cell_name $design $model
mark_generated $model
write_sdc [file join $views $design.$tag.model.sdc]
