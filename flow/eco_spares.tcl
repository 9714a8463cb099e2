source flow/settings.tcl
source flow/session.tcl
set ::clock_tree_built 1

set_thread_count $thread_count
read_views
read_db $::env(ECO_BASE_DB)
read_constraints
set block [ord::get_db_block]

proc pin_of {instance_pin} {
    global block
    if {![regexp {^(.+)/([^/]+)$} $instance_pin -> name pin]} {
        error "eco: cannot read the pin $instance_pin"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    return $iterm
}

# change list
set channel [open $::env(ECO_CHANGES) r]
set lines [split [read $channel] \n]
close $channel
set used {}
set edits {}
foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [split $line]
    switch -- [lindex $words 0] {
        use {
            lassign $words - name kind master
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: no spare $name"
            }
            if {[[$inst getMaster] getName] ne $master} {
                error "eco: $name is [[$inst getMaster] getName], the list says $master"
            }
            if {![$inst isPlaced]} {
                error "eco: $name is not placed"
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    error "eco: $name already drives [[$iterm getNet] getName]"
                }
            }
            lappend used $inst
        }
        clock - scan {}
        disconnect - connect {
            if {[llength $words] != 3} {
                error "eco: cannot read '$line'"
            }
            lappend edits $words
        }
        default {
            error "eco: cannot read '$line'"
        }
    }
}
puts "eco: [llength $used] spare cells, [llength $edits] pin edits"

# incremental route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# The spare stage makes spares and ties don't-touch, and the database refuses
# to connect a pin of a don't-touch cell or net, so the flag is lifted around
# each edit.
proc untouched {objects script} {
    foreach object $objects {
        set held($object) [$object isDoNotTouch]
        $object setDoNotTouch 0
    }
    uplevel 1 $script
    foreach object $objects {
        $object setDoNotTouch $held($object)
    }
}

set touched {}
set created 0
foreach edit $edits {
    lassign $edit action instance_pin net_name
    set iterm [pin_of $instance_pin]
    set inst [$iterm getInst]
    if {$action eq "disconnect"} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $net_name} {
            set found [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
            error "eco: $instance_pin is on $found, the list says $net_name"
        }
        untouched [list $inst $net] {
            $iterm disconnect
        }
    } else {
        if {[$iterm getNet] ne "NULL"} {
            error "eco: $instance_pin is still on [[$iterm getNet] getName]"
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
            incr created
        }
        untouched [list $inst $net] {
            $iterm connect $net
        }
    }
    dict set touched [$net getName] $net
}

# every net keeps one driver and a load
dict for {name net} $touched {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads == 0} {
        error "eco: $name has $drivers drivers and $loads loads after the edits"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets to route, $created of them new"
global_route -end_incremental

set drc_report [file join $flow_dir reports eco_spares_drc.rpt]
file delete $drc_report
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -droute_end_iter $route_end_iteration \
    -output_drc $drc_report -verbose 1

# router result
# the router writes its report even when it is empty, so a missing one means
# the count is unknown
if {![file exists $drc_report]} {
    error "eco: the router wrote no report $drc_report"
}
set channel [open $drc_report r]
set violations [regexp -all {violation type} [read $channel]]
close $channel
puts "eco: $violations routing violations"
if {$violations} {
    error "eco: the router left $violations violations, see $drc_report"
}
set unrouted 0
dict for {name net} $touched {
    if {[$net getWire] eq "NULL"} {
        puts "eco: $name has no wires after routing"
        incr unrouted
    }
}
if {$unrouted} {
    error "eco: $unrouted changed nets have no wires"
}
check_placement -verbose
check_antennas -report_file [file join $flow_dir reports eco_spares_antennas.rpt]

# changed nets, for the record
set channel [open [file join $flow_dir reports eco_spares_nets.txt] w]
dict for {name net} $touched {
    puts $channel $name
}
close $channel

run_hook eco_spares

# database and netlist
set final [file join $flow_dir final]
file mkdir $final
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
extract_and_annotate [file join $final $design.slow.spef]
file copy -force [file join $final $design.slow.spef] [file join $final $design.fast.spef]

report_stage eco_spares
