source flow/settings.tcl
source flow/session.tcl
set ::clock_tree_built 1
open_checkpoint 6_grt

# layers, as for the global route stage
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# the whole block is routed again from its placement; the map must come out
# even where overflow is left
set reports [file join $flow_dir reports]
global_route -congestion_iterations 50 -congestion_report_file [file join $reports congestion_edges.rpt] \
    -allow_congestion -verbose

# capacity and usage of every gcell on every routing layer
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set grid [$block getGCellGrid]
set tech [[ord::get_db] getTech]
lassign [split $signal_layers -] lowest highest
set levels [list [[$tech findLayer $lowest] getRoutingLevel] [[$tech findLayer $highest] getRoutingLevel]]
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [lindex $levels 0]
        && [$layer getRoutingLevel] <= [lindex $levels 1]} {
        lappend layers $layer
    }
}

set table [file join $reports congestion.tsv]
set channel [open $table w]
puts $channel [format "die\t%.3f\t%.3f\t%.3f\t%.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach layer $layers {
    puts $channel "layer\t[$layer getName]\t[string tolower [$layer getDirection]]"
}
set columns [$grid getGridX]
set rows [$grid getGridY]
if {[lindex $columns end] < [$die xMax]} {
    lappend columns [$die xMax]
}
if {[lindex $rows end] < [$die yMax]} {
    lappend rows [$die yMax]
}
for {set column 0} {$column < [llength $columns] - 1} {incr column} {
    set left [expr {[lindex $columns $column] / double($dbu)}]
    set right [expr {[lindex $columns [expr {$column + 1}]] / double($dbu)}]
    for {set row 0} {$row < [llength $rows] - 1} {incr row} {
        set line [format "gcell\t%.3f\t%.3f\t%.3f\t%.3f" $left [expr {[lindex $rows $row] / double($dbu)}] \
            $right [expr {[lindex $rows [expr {$row + 1}]] / double($dbu)}]]
        foreach layer $layers {
            append line [format "\t%g\t%g" [$grid getCapacity $layer $column $row] [$grid getUsage $layer $column $row]]
        }
        puts $channel $line
    }
}
close $channel
puts "congestion: [llength $layers] layers, [expr {[llength $columns] - 1}] x [expr {[llength $rows] - 1}] gcells in $table"
