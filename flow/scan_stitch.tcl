set block [ord::get_db_block]
set dbu [$block getDefUnits]

set core_flops {}
set pclk_flops {}
set clocked {}
foreach clock {clk_core pclk} {
    foreach cell [all_registers -clock $clock -cells] {
        dict set clocked [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![dict exists $clocked $name]} {
        error "scan flop $name is reached by neither clk_core nor pclk"
    }
    lassign [$inst getLocation] x y
    set entry [list $inst $x $y]
    if {[dict get $clocked $name] eq "pclk"} {
        lappend pclk_flops $entry
    } else {
        lappend core_flops $entry
    }
}

# chains by placement
# the clk_core flops are cut into vertical stripes of equal count, and each chain runs
# down the west half of its stripe and back up the east half, so that both its ends
# lie near the scan pins on the north edge
set chains {}
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set stripe [lrange $core_flops [expr {$chain * $count / $core_chains}] [expr {($chain + 1) * $count / $core_chains - 1}]]
    set middle [lindex $stripe [expr {[llength $stripe] / 2}] 1]
    set down {}
    set up {}
    foreach entry $stripe {
        if {[lindex $entry 1] < $middle} {
            lappend down $entry
        } else {
            lappend up $entry
        }
    }
    dict set chains $chain [concat [lsort -integer -decreasing -index 2 $down] [lsort -integer -index 2 $up]]
}
dict set chains $pclk_chain [lsort -integer -index 1 $pclk_flops]
set chains [synchronizer_pairs $chains]

# scan input nets, made where a port has none
proc port_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

# the old port net goes, with the tie cell and any port buffer that drove it,
# so that the chain's last flop is the port's only driver
proc free_output {block port} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set iterm [lindex [$net getITerms] 0]
        if {![$iterm isOutputSignal]} break
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set next "NULL"
        if {[string match BUF* $master]} {
            set next [[$inst findITerm A] getNet]
        } elseif {![string match TIE* $master]} {
            break
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set table [open $::env(SCAN_CHAINS) w]
puts $table "chain\tposition\tinstance\tclock"
dict for {chain members} $chains {
    if {![llength $members]} {
        error "scan chain $chain is empty"
    }
    set clock [expr {$chain == $pclk_chain ? "pclk" : "clk_core"}]
    set previous [port_net $block "scan_in\[$chain\]"]
    set position 0
    foreach entry $members {
        set flop [lindex $entry 0]
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
            $output connect $previous
        }
        puts $table "$chain\t$position\t[string map {\\ {}} [$flop getName]]\t$clock"
        incr position
    }
    # the chain leaves through a gate on scan_en, so that scan_out stays 0 in
    # functional operation, as the RTL has it
    set port "scan_out\[$chain\]"
    free_output $block $port
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm Y] connect $gated
    [$block findBTerm $port] connect $gated
    $gate setLocation {*}[[lindex $members end 0] getLocation]
    $gate setPlacementStatus PLACED
    puts "scan chain $chain: $position flops on $clock"
}
close $table

# the new scan output gates take their supplies
global_connect
