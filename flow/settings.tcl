set design overlap_refit

# files
set platform [file join $::env(FLOW_HOME) platforms asap7]
set kit $::env(KIT_DIR)
set flow_dir $::env(FLOW_DIR)
set synth_netlist $::env(SYNTH_NETLIST)
set flow_sdc $::env(FLOW_SDC)
set thread_count $::env(THREADS)

set tech_lef [file join $kit asap7_tech_1x_201209.lef]
set cell_lefs [list \
    [file join $platform lef asap7sc7p5t_28_L_1x_220121a.lef] \
    [file join $platform lef asap7sc7p5t_28_SL_1x_220121a.lef]]
set macro_masters {fakeram7_64x256 fakeram7_256x32}
set macro_lefs [lmap macro $macro_masters { file join $platform lef $macro.lef }]
set cell_gds [list \
    [file join $platform gds asap7sc7p5t_28_L_220121a.gds] \
    [file join $platform gds asap7sc7p5t_28_SL_220121a.gds]]

# corners
# SLVT is read for timing repair only
set corner_libraries {}
foreach {corner tag} {slow SS fast FF} {
    set files {}
    foreach vt {LVT SLVT} {
        foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                           OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                           SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
            lappend files [file join $platform lib NLDM asap7sc7p5t_$group]
        }
    }
    foreach macro $macro_masters {
        lappend files [file join $platform lib NLDM $macro.lib]
    }
    dict set corner_libraries $corner $files
}
set macro_derate 0.10

# cells
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_* DFFLQx4_*}
set slvt_cells {*_ASAP7_75t_SL}
set slvt_share_target 0.25
set slvt_swap_slack 20
set tap_cell TAPCELL_ASAP7_75t_L
set hold_buffer BUFx2_ASAP7_75t_L
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L
                DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
                DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL}
set physical_cells {TAPCELL* FILLER* DECAP*}
set site asap7sc7p5t

# floorplan
# outline fixed at RTL freeze: 74 M7 periods by 556 rows, 227.296 x 152.280 um
set utilization 0.52
set die_periods 74
set core_rows 556
set core_margin 1.08
set m7_pitch 0.064
set m7_offset 0.016
set m7_period_tracks 48
set reserved_tracks {16 31}
set tap_distance 25
set macro_row_halo 1.08
set hold_buffers_per_pin 5
set hold_buffer_density 0.5
set pin_edge_clearance 2.0
set channel_blockage_depth 6.0

# pins
# north and south pins are on M7, the only layer whose tracks a mirrored copy keeps.
# Tracks 6 to 12 and 35 to 41 of a period keep a pin clear of the straps by the wide
# spacing and its notch in the abstract clear of the bands. The two ranges map onto
# each other under the mirror (track t to 47 - t), so a chip strap on track 47 or on
# track 0, where the two copies' straps end, clears the pins of both. Four tracks
# between pins leave obstruction between their notches.
set pin_layers {west M4 east M4 south M7 north M7}
# the released block keeps its abstract's pins
set frozen_pins flow/pins/overlap_refit.tcl
set m7_pin_tracks {{6 12} {35 41}}
set m7_pin_distance 4

# scan
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# the reset synchronizers stay off the chains; the data synchronizers are scanned
set scan_skip_patterns {*u_reset*}
set core_chains 15
set pclk_chain 15
set scan_out_gate AND2x2_ASAP7_75t_L

# power grid
# an M7 strap of 0.544 um on track 47 of each period covers 9 of its 48 tracks
set m7_strap_width 0.544
set m7_strap_track 47
set m6_strap_width 0.288
# a VDD strap lies an odd number of rows above its VSS strap, so that both sit on
# rails of their own net
set m6_strap_rows 12
set m6_power_strap_rows 5
set m6_strap_first_row 4
set strap_cut_pitch {0.08 0.08}
set rail_stack_columns 4
set m2_end_cap 0.005
# a rail end farther than this from its first via stack gets a tie of its own
# net on M3, joined to the rails and to the M6 straps that it crosses
set rail_tie_reach 1.5
set rail_tie_layer M3
set rail_tie_width 0.09
set rail_tie_clearance 0.1
set typical_supply 0.70
set sram_power 0.002

# placement
set place_density 0.62

# spare cells
# one island a grid point, about every 20 um, as two rows of cells; the kit
# has no 2:1 multiplexer cell, so the island's AO22 with one of its inverters
# serves as one
set spare_pitch 20.0
set spare_edge_clearance 3.0
set spare_island {
    {{nand2 NAND2xp5_ASAP7_75t_L} {nand2 NAND2xp5_ASAP7_75t_L} {nor2 NOR2xp33_ASAP7_75t_L} {nor2 NOR2xp33_ASAP7_75t_L}
     {inv INVx1_ASAP7_75t_L} {inv INVx1_ASAP7_75t_L} {inv_strong INVx4_ASAP7_75t_L} {buf BUFx2_ASAP7_75t_L}
     {buf BUFx2_ASAP7_75t_L} {buf_strong BUFx8_ASAP7_75t_L} {aoi21 AOI21xp5_ASAP7_75t_L} {oai21 OAI21xp5_ASAP7_75t_L}
     {aoi22 AOI22xp5_ASAP7_75t_L} {oai22 OAI22xp5_ASAP7_75t_L} {xor2 XOR2xp5_ASAP7_75t_L} {xnor2 XNOR2xp5_ASAP7_75t_L}}
    {{flop SDFHx1_ASAP7_75t_L} {flop SDFHx1_ASAP7_75t_L} {clock_gate ICGx1_ASAP7_75t_L} {mux AO22x1_ASAP7_75t_L}
     {tie_high TIEHIx1_ASAP7_75t_L} {tie_low TIELOx1_ASAP7_75t_L}}
}
set spare_free_cells SDFH*

# clock tree
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
# the chip times the port paths flat, where hold reads 4 to 6 ps worse than in
# the block alone, so repair leaves 10 ps
set hold_margin 10
# routing costs the solver's product stages up to 50 ps against the placement
# estimate, so repair before routing aims that far above zero
set setup_margin 50
# the scan chains visit their clock leaves in turn, stitched again once the
# tree stands, and the SRAMs and their clock gates take their clock two tree
# levels above their leaf, for the hold at the SRAM inputs; each cut the hold
# buffers, which switch with the data of their paths
set scan_order_by_leaf 1
set sram_clock_levels_up 2

# the ECO swaps cells on paths with less slack than this to SLVT, and returns
# SLVT cells that a routed path does not need
set eco_slvt_slack 15
set slvt_return 1

# the chip times port paths flat, where hold reads 4 to 6 ps worse, and
# detailed routing can take a path below the repair margin, so the ECO repairs
# until every end keeps the hold margin again
set eco_hold_floor $hold_margin

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustments {M2 0.5 M3 0.35 M4 0.25 M5 0.2 M6 0.2 M7 0.2}
set route_end_iteration 64

# the build's own settings, such as the derivative's outline, come last
if {[info exists ::env(VARIANT_SETTINGS)] && $::env(VARIANT_SETTINGS) ne ""} {
    source $::env(VARIANT_SETTINGS)
}
