# scan order by clock leaf
# The chains were stitched by position before the tree existed, so a chain
# steps between leaves and between clock-gate branches at random, and every such
# step takes hold buffers for the skew. Each chain keeps its flops and ports,
# and now visits its leaves one after another, each leaf's flops in their
# placed order.
set block [ord::get_db_block]

# chains as stitched at placement, traced from each scan input through the
# flops' SI and QN pins and any buffer between them
proc next_scan_input {net} {
    while {$net ne "NULL"} {
        set buffer ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [$master getName]]} {
                return $iterm
            }
            if {[string match BUF* [$master getName]]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq ""} {
            return ""
        }
        set net [[$buffer getFirstOutput] getNet]
    }
    return ""
}

set chains {}
for {set chain 0} {$chain <= max($core_chains, $pclk_chain)} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} continue
    set members {}
    set iterm [next_scan_input [$port getNet]]
    while {$iterm ne ""} {
        set flop [$iterm getInst]
        lappend members [$flop getName]
        set iterm [next_scan_input [[$flop findITerm QN] getNet]]
    }
    if {![llength $members]} {
        error "scan chain $chain: no flop follows scan_in\[$chain\]"
    }
    set position 0
    foreach name $members {
        dict set chains $chain members $position $name
        incr position
    }
    dict set chains $chain clock [expr {$chain == $pclk_chain ? "pclk" : "clk_core"}]
}

set traced 0
set seen {}
dict for {chain entry} $chains {
    foreach name [dict values [dict get $entry members]] {
        if {[dict exists $seen $name]} {
            error "scan flop $name is traced on two chains"
        }
        dict set seen $name $chain
        incr traced
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr scan_flops
    }
}
if {$traced != $scan_flops} {
    error "scan order: traced $traced flops on the chains, the design has $scan_flops scan flops"
}

set table [open $::env(SCAN_CHAINS) w]
puts $table "chain\tposition\tinstance\tclock"
set steps_before 0
set steps_after 0
set freed 0
foreach chain [lsort -integer [dict keys $chains]] {
    set members [dict get $chains $chain members]
    set flops {}
    foreach position [lsort -integer [dict keys $members]] {
        set inst [$block findInst [dict get $members $position]]
        if {$inst eq "NULL"} {
            error "scan chain $chain: no instance [dict get $members $position]"
        }
        lappend flops $inst
    }

    # leaves in the order of their middle flop along the old chain
    set leaves {}
    set previous ""
    set index 0
    foreach flop $flops {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        dict lappend leaves $leaf [list $index $flop]
        if {$previous ne "" && $leaf ne $previous} {
            incr steps_before
        }
        set previous $leaf
        incr index
    }
    set ranked {}
    dict for {leaf entries} $leaves {
        lappend ranked [list [lindex $entries [expr {[llength $entries] / 2}] 0] $leaf]
    }
    set order {}
    foreach entry [lsort -integer -index 0 $ranked] {
        foreach member [dict get $leaves [lindex $entry 1]] {
            lappend order [lindex $member 1]
        }
    }
    set order [lmap entry [dict get [synchronizer_pairs [dict create $chain [lmap flop $order {list $flop}]]] $chain] {lindex $entry 0}]
    incr steps_after [expr {[dict size $leaves] - 1}]

    # stitch again, from the chain's scan input net to its output gate
    set first_si [[lindex $flops 0] findITerm SI]
    set previous [$first_si getNet]
    set old_nets {}
    foreach flop $flops {
        set si [$flop findITerm SI]
        lappend old_nets [$si getNet]
        $si disconnect
    }
    set position 0
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        puts $table "$chain\t$position\t[string map {\\ {}} [$flop getName]]\t[dict get $chains $chain clock]"
        incr position
    }
    set gate [$block findInst "scan_out_gate_$chain"]
    [$gate findITerm A] disconnect
    [$gate findITerm A] connect $previous

    # buffers that fed only scan inputs are left without loads
    foreach net [lsort -unique $old_nets] {
        while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
            set driver [lindex [$net getITerms] 0]
            if {![$driver isOutputSignal] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
            set inst [$driver getInst]
            set next [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr freed
            set net $next
        }
    }
}
close $table
puts "scan order: $steps_before steps between leaves before, $steps_after after, $freed buffers freed"
