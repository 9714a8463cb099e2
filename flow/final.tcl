source flow/settings.tcl
source flow/session.tcl
set ::clock_tree_built 1
open_checkpoint 8_eco

set final [file join $flow_dir final]
file mkdir $final

# database and netlist
write_db [file join $final $design.odb]
write_def [file join $final $design.def]
set physical {}
foreach pattern $physical_cells {
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[string match $pattern [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
}
write_verilog -remove_cells $physical [file join $final $design.v]

# parasitics
# the kit has one set of extraction rules, so both corners get the same file
extract_and_annotate [file join $final $design.slow.spef]
file copy -force [file join $final $design.slow.spef] [file join $final $design.fast.spef]

report_stage final
