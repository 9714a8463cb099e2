source flow/settings.tcl
source flow/session.tcl
open_checkpoint 2_floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set m7_period [expr {$m7_period_tracks * $m7_pitch}]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set first_row [lindex [$block getRows] 0]
set vss_row_offset [expr {[$first_row getOrient] eq "R0" ? 0 : 1}]
define_pdn_grid -name core -voltage_domains CORE -pins {M7}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -starts_with GROUND \
    -pitch [expr {2 * $m7_period}] -spacing [expr {$m7_period - $m7_strap_width}] \
    -offset [expr {$m7_offset + $m7_strap_track * $m7_pitch - $core_left}] -extend_to_boundary
# the rails' via stacks keep their cuts off the strap edges
add_pdn_connect -grid core -layers {M1 M7} -cut_pitch $strap_cut_pitch -max_columns $rail_stack_columns

# M6 straps
# each lies over a rail of its own net, so that the other net's rails beside it keep
# their via stacks to M7. They form a grid of their own, as the grid builder would
# take every rail next to them for an unconnected channel.
define_pdn_grid -name mesh -voltage_domains CORE -pins {M6}
add_pdn_stripe -grid mesh -layer M6 -width $m6_strap_width -starts_with GROUND \
    -pitch [expr {$m6_strap_rows * $row_height}] \
    -spacing [expr {$m6_power_strap_rows * $row_height - $m6_strap_width}] \
    -offset [expr {($m6_strap_first_row + $vss_row_offset) * $row_height}] -extend_to_boundary
add_pdn_connect -grid mesh -layers {M6 M7} -cut_pitch $strap_cut_pitch

pdngen -failed_via_report [file join $flow_dir reports 3_pdn_failed_vias.rpt]

# sram supply pins
# These are joined in a second pass over the finished straps, because a macro grid
# built together with them cuts the M6 straps at the SRAM edges. The M6 straps then
# run on over the SRAMs and are fed at both die edges.
pdngen -reset
define_pdn_grid -existing
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo 0
add_pdn_connect -grid sram -layers {M4 M7} -cut_pitch $strap_cut_pitch

pdngen -dont_add_pins -failed_via_report [file join $flow_dir reports 3_pdn_failed_sram_vias.rpt]

# V6 cuts
# a rail's via stack that ends on a strap crossing of its own net puts a second V6
# array next to the crossing's own, too close to it, and is cut back to M6
set cut_spacing [[[ord::get_db_tech] findLayer V6] getSpacing]
set removed 0
foreach net_name {VDD VSS} {
    set cuts {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M6"} continue
            lappend cuts [list $box [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]]
        }
    }
    set cuts [lsort -real -decreasing -index 5 $cuts]
    set kept {}
    foreach cut $cuts {
        lassign $cut box x1 y1 x2 y2
        set overlap 0
        foreach other $kept {
            lassign $other - a1 b1 a2 b2
            if {$x1 < $a2 + $cut_spacing && $a1 < $x2 + $cut_spacing && $y1 < $b2 + $cut_spacing && $b1 < $y2 + $cut_spacing} {
                set overlap 1
                break
            }
        }
        if {$overlap} {
            odb::dbSBox_destroy $box
            incr removed
        } else {
            lappend kept $cut
        }
    }
}
puts "pdn: $removed V6 arrays under the strap arrays removed"

# M2 end caps
# a generated M1-M2 via leaves 2 nm of M2 beyond its cuts, and the deck's corner
# rule for V1 asks 5 nm where a signal via stands near, so each such via of the
# grid gets an M2 pad that reaches past its cuts by the end cap
set m2 [[ord::get_db_tech] findLayer M2]
set end_cap [expr {round($m2_end_cap * $dbu)}]
set capped 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} continue
            odb::dbSBox_create $swire $m2 [expr {[$box xMin] - $end_cap}] [$box yMin] \
                [expr {[$box xMax] + $end_cap}] [$box yMax] STRIPE
            incr capped
        }
    }
}
puts "pdn: $capped M1-M2 via arrays given M2 end caps"

check_power_grid -net VDD
check_power_grid -net VSS

run_hook pdn
save_checkpoint 3_pdn
