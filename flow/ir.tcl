source flow/settings.tcl
source flow/session.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach file [regsub -all {_SS_} [dict get $corner_libraries slow] {_TT_}] {
    read_liberty $file
}
read_db [file join $flow_dir 4_place.odb]
read_sdc $flow_sdc
source [file join $kit setRC.tcl]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set reports [file join $flow_dir reports]

# sram power
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
    }
}

# feed points at both ends of every strap
foreach {net_name voltage} [list VDD $typical_supply VSS 0.0] {
    set sources [file join $reports ir_$net_name.sources]
    set channel [open $sources w]
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni {M6 M7}} continue
            set width [expr {min([$box dx], [$box dy]) / double($dbu)}]
            if {[[$box getTechLayer] getName] eq "M7"} {
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                if {[$box yMin] <= [$die yMin]} { puts $channel "$x,[expr {[$box yMin] / double($dbu) + $width / 2}],$width,$voltage" }
                if {[$box yMax] >= [$die yMax]} { puts $channel "$x,[expr {[$box yMax] / double($dbu) - $width / 2}],$width,$voltage" }
            } else {
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                if {[$box xMin] <= [$die xMin]} { puts $channel "[expr {[$box xMin] / double($dbu) + $width / 2}],$y,$width,$voltage" }
                if {[$box xMax] >= [$die xMax]} { puts $channel "[expr {[$box xMax] / double($dbu) - $width / 2}],$y,$width,$voltage" }
            }
        }
    }
    close $channel

    set map [file join $reports ir_$net_name.csv]
    analyze_power_grid -net $net_name -vsrc $sources -voltage_file $map
    set worst 0.0
    set channel [open $map r]
    gets $channel
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        set drop [expr {abs([lindex $fields end] - $voltage)}]
        if {$drop > $worst} {
            set worst $drop
        }
    }
    close $channel
    puts [format "ir: %s worst drop %.2f mV, %.2f %% of %.2f V" $net_name [expr {1000 * $worst}] \
        [expr {100 * $worst / $typical_supply}] $typical_supply]
}
