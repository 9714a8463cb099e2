source flow/settings.tcl
source flow/session.tcl
set_thread_count $thread_count
read_views
read_db [file join $flow_dir 4_place.odb]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}

# constraints that match nothing
# every object query is watched while the constraints are read
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ${query}_unwatched
    proc $query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list QUERY_unwatched {*}$args]]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::empty_queries "QUERY $args"
        }
        return $found
    }]
}
read_constraints
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename ${query}_unwatched $query
}
foreach query $::empty_queries {
    lappend failures "constraint matches nothing: $query"
}

# unconstrained endpoints
estimate_parasitics -placement
set unconstrained [with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}]
foreach line [split $report "\n"] {
    if {[string trim $line] ne ""} {
        lappend failures "unconstrained: [string trim $line]"
    }
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro $name is turned [$inst getOrient]"
    }
    foreach other $macros {
        lassign $other other_name x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            lappend failures "macros $name and $other_name overlap"
        }
    }
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $macros]} {
    lappend failures "no macros found"
}

# supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "power grid $net: $message"
    }
}

# legal placement
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}

set report [file join $flow_dir reports place_checks.rpt]
set channel [open $report w]
foreach failure $failures {
    puts $channel $failure
}
close $channel
if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "FAIL $failure"
    }
    error "[llength $failures] placement checks failed, listed in $report"
}
puts "placement checks passed"
