source flow/settings.tcl
source flow/session.tcl
open_checkpoint 3_pdn

set_routing_layers -signal $signal_layers -clock $clock_layers

# global placement
global_placement -density $place_density -timing_driven -routability_driven

# scan chains
source flow/scan_stitch.tcl

# revision ties
# repair merges tie cells whose loads a neighbour can serve; each revision bit
# keeps its own tie, so that the bit changes by one connection in the metal
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_regs\.g_revision\\?\[\d+\\?\]\.g_tie\.u_tie$} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# port buffers and repair
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

run_hook place
save_checkpoint 4_place
report_stage 4_place
