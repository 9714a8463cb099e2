Runs C1 to C6: the compact outline
==================================

The compact build is the two-lane block, RTL unchanged, in an outline at
least 15% smaller (doc/plan.rst, Compact outline). Runs C1 to C5 were
placement and routing trials of the outline and of three flow options
against cell growth, made with ``make OUTLINE=compact`` and a scratch copy
of ``flow/settings_compact.tcl`` in a build folder of their own. Run C6 is
the layout of the committed settings. Timing in the trial tables is the
flow's own, from its extracted report, worst of SS and FF.

Trials
------

*C1, 68 and 66 periods, the block's flow.* Both trials stopped at the spare
stage with "spares: found 7 revision ties, expected 8". Design repair in
placement had merged revision bit 6's tie cell into a neighbouring tie that
drives the same level, so that bit could no longer change by one
connection. The revision ties are now marked don't-touch before repair
(commit 217c060). The block kept all eight ties only by chance, and the
mark changes its placement in the tie cells alone.

*C2, 68 and 66 periods, to global route.* With the ties kept, both
outlines reached global route with the overflow of the block (511 tracks):

.. list-table::
   :header-rows: 1

   * - periods x rows
     - die (um2)
     - start
     - cells at 6_grt
     - utilization
     - SLVT
     - overflow (tracks)
     - setup (ps)
   * - 68 x 508
     - 29,098.9
     - 62.8%
     - 114,452
     - 70.4%
     - 2.4%
     - 741
     - +63.7
   * - 66 x 492
     - 27,367.2
     - 67.6%
     - 115,516
     - 76.0%
     - 1.1%
     - 759
     - +64.0

The growth from 96,965 synthesized cells was that of run 20, so the cell
count was traced before the outline was chosen (Cell growth below).

*C3, 68 and 66 periods, scan order and SLVT return, to GDS.* The chains
were stitched again after the clock tree, leaf by leaf: the steps between
clock leaves fell from 7,467 to 902 (68 periods) and from 8,010 to 1,064
(66 periods), and the tree stage's hold buffers from 6,332 in run 20 to
4,403 and 4,236. On the routed layout the ECO returned every SLVT cell to
LVT (979 and 260) and setup stayed at +40.8 and +44.2 ps. Both routed with
no violation, 111,841 and 113,002 cells. The 68-period trial's global
route left 2,257 tracks of overflow against 750 at 66 periods. The
detailed router cleared it; its cause was not traced, because the next
trials moved to smaller outlines.

*C4, 66, 64 and 62 periods, SRAM clocks two levels up.* Each SRAM's clock
buffer hangs two tree levels above its leaf. At 66 periods this cut the
tree stage's hold buffers from 4,236 to 3,868 (C3 against C4 at the same
outline).

.. list-table::
   :header-rows: 1

   * - periods x rows
     - die (um2)
     - start
     - cells routed
     - utilization
     - hold buffers (tree, route)
     - overflow (tracks)
     - router
     - setup (ps)
     - hold (ps)
   * - 66 x 492
     - 27,367.2
     - 67.6%
     - 112,304
     - 74.9%
     - 3,868, 658
     - 787
     - 0
     - +44.0
     - +9.2
   * - 64 x 477
     - 25,741.6
     - 72.9%
     - 108,744
     - 79.0%
     - 2,679, 549
     - 628
     - 0
     - +36.4
     - +9.7
   * - 62 x 462
     - 24,165.8
     - 78.9%
     - 108,407
     - 85.1%
     - 2,468, 710
     - 2,499
     - 0
     - +19.5
     - +8.9

A denser outline needs fewer hold buffers, because its clock leaves and
chains are shorter. 62 periods routed too, but with nearly five times the
block's overflow and 19.5 ps of setup slack once the SLVT cells went back.

*C5, 60 periods by 447 rows (22,639.8 um2), to global route.* The cells took
85.7% of the core at the start and 90.6% after the tree, and global route
left 3,322 tracks of overflow (7,341 before its last passes). The trial
stopped there.

64 periods by 477 rows was chosen (doc/plan.rst): the smallest outline
whose overflow stayed near the block's, with margin in setup. An 18 um
spare grid then gave 67 islands within 22.1 um of every row position.

Cell growth of run 20
---------------------

Run 20 synthesized 96,965 cells and placed 117,614 (117,384 core cells and
230 ties). The growth was counted instance by instance from its stage
databases, by instance name and master, and checked against the repair,
tree and tap counts of the logs:

.. list-table::
   :header-rows: 1

   * - kind
     - stage
     - cells
     - area (um2)
   * - scan replacement and later resizing of synthesized cells
     - floorplan and after
     - 0
     - +1,194.5
   * - hold buffers
     - clock tree (6,332), global route (1,906)
     - 8,238
     - +701.7
   * - placement buffers, 1,069 of them the scan_en tree
     - placement
     - 6,800
     - +582.4
   * - setup repair buffers and rebuilt logic
     - clock tree
     - 6,030
     - +565.6
   * - spare cells and the revision spares
     - spares
     - 1,856
     - +212.2
   * - clock tree
     - clock tree
     - 553
     - +113.8
   * - port buffers, slew buffers, tie copies, scan-out gates
     - placement
     - 388
     - +29.1
   * - synthesized cells removed by repair
     - placement, clock tree
     - -3,216
     - -299.7
   * - total
     -
     - 20,649
     - +3,100.3

The 4,060 taps and endcaps (118.4 um2) stand outside these counts; design
repair added only 17 slew buffers and no buffer for wire length, so a
smaller die saves nothing there. Of the hold buffers, 4,042 were on scan
shift paths: a step between flops on one clock leaf needed none (2 buffers
on 7,916 steps), a step to another leaf of the same gated clock 0.21, and a
step across clock-gate branches 1.40 (3,212 buffers on 2,289 steps), because
the chains are stitched by position before the tree exists. 3,119 were on
SRAM inputs, 2,766 of them on the stub buffers at about 5.3 per pin, whose
library hold time is 50 ps. The SLVT cells came from repair_setup's
threshold-swap pass at the clock tree (1,821) and at global route (1,245
more, 715 back), which ran against the 50 ps routing margin; the budget
proc returns cells to LVT only above its 25% target, so none went back. On
run 20's final database 2,102 of the 2,351 SLVT cells could return with
setup staying at +67.6 ps.

These figures chose the three options of runs C3 and C4.

Run C6: closure and sign-off
----------------------------

Run C6 is the layout of the committed settings. ``make signoff-compact
SIGNOFF_ARGS=--record`` in a clean clone of commit 2c56713 rebuilt it from
synthesis to GDS and views and ended in SIGNOFF PASS (30 checks passed;
frozen, antenna and levels had nothing to judge, and record wrote
``runs/signoff.csv``), in 77 minutes beside two other sign-off runs. Every
own check passed on the same layout (``make checks OUTLINE=compact``):
stack, M7 reservation in DEF, GDS and abstract, strap shares, rail ends,
spare report, threshold share, floorplan, scan shift through all 16 chains
and control outputs after reset. Its committed views were proved equal to
the rebuilt ones.

The first layout of these settings ended the routed stage with +3.3 ps of
hold slack on the path from scan_in[5] into its chain's first flop; the
scan order and the routing had left it there. The chip times port paths
flat, where hold reads 4 to 6 ps worse, so the ECO now takes a hold floor,
and the compact build gives it the repair margin of 10 ps (commit
4b25521). The ECO stage then inserted hold buffers on the routed layout,
rerouted 771 nets with no violation, and left every end at +11.1 ps or
more by the flow's timing. The SLVT return that follows sent all 468 SLVT
cells back to LVT at +54.2 ps.

Timing
------

Sign-off reads +66.7 ps of setup slack at SS and +11.2 ps of hold slack
at FF over both modes, 11.7 ps of clk_core skew at the port registers and
30.4 ps of clock-pin slew at TT. The five worst setup paths at SS of
sign-off's report all lie inside the solver's product stages:

.. list-table::
   :header-rows: 1

   * - slack
     - from
     - to
     - unit
   * - +66.7 ps
     - ``stage1_s1[1]``
     - ``stage2_s1_t1[70]``
     - solver
   * - +66.7 ps
     - ``stage3_t1[26]``
     - ``stage4_nb_t1_high[91]``
     - solver
   * - +66.9 ps
     - ``stage3_t1[26]``
     - ``stage4_nb_t1_high[92]``
     - solver
   * - +67.6 ps
     - ``stage1_s1[1]``
     - ``stage2_s1_t1[76]``
     - solver
   * - +69.7 ps
     - ``stage1_s1[1]``
     - ``stage2_s1_t1[79]``
     - solver

The worst hold paths at FF are scan shift paths, whose functional path is
the scan input of the next flop on its chain, and one APB input:

.. list-table::
   :header-rows: 1

   * - slack
     - from
     - to
     - unit
   * - +11.2 ps
     - ``u_stub_a.queue_data_0[63]``
     - ``u_stub_a.queue_data_0[39]``
     - stub buffer A
   * - +11.3 ps
     - ``u_finder_a.slot[194]``
     - ``u_finder_a.slot[153]``
     - finder A
   * - +11.4 ps
     - ``apb_pwdata[5]``
     - ``u_apb.request_write_data[5]``
     - port to APB completer
   * - +11.9 ps
     - ``u_solver.stage3_t0[0]``
     - ``u_solver.stage2_t0[26]``
     - solver
   * - +12.2 ps
     - ``u_finder_b.ids_0[79]``
     - ``u_finder_b.ids_1[126]``
     - finder B

Congestion and layout
---------------------

The flow's global route left 541 tracks of overflow, against 562 in the
block's run 21. The congestion map (``make congestion OUTLINE=compact``)
routes the same database afresh and reads 589 tracks on 559 gcells. In
the block's map of run 21 (502 tracks) 56% of the overflow lies over lane
1's weight table, at its corner with stub buffer B; in the compact build
none of it lies at the corners of the table row: 94% is over
standard cells, the worst of it in a strip 24 to 44 um south of lane 0's
weight table between the lanes and the solver (111% at the peak), on M2,
M4 and M6. The detailed router finished with no violation, both after
routing and after the ECO's reroute.

.. image:: ../doc/congestion_compact.png

.. image:: ../doc/layout_compact.png

Cells by kind and by unit
-------------------------

From ``make cell-report OUTLINE=compact`` on the final netlist. Taps and
endcaps are not in the netlist; fillers and decaps are left out. A cell
that synthesis named in no unit counts to the unit that its output reaches
first, so the unit figures include the repair, hold and clock cells that
serve the unit.

.. code-block:: text

   cells of overlap_refit.v by kind (fillers and decaps left out)
   kind                      cells   area um2
   synthesized cells         93527    14757.1
   repair buffers             8166      708.5
   hold buffers               4159      340.3
   rebuilt logic              2377      271.2
   spare cells                1482      169.3
   clock tree                  581      110.8
   port buffers                317       24.6
   other added cells            39        1.7
   scan output gates            16        1.5
   total                    110664    16385.0

   cells by unit, without taps and spares; an added cell counts to the unit that its output reaches first
   unit                      cells   area um2
   u_solver                  55895     7984.9
   g_lane[1]                  9550     1507.5
   g_lane[0]                  9173     1456.5
   u_finder_b                 8899     1445.6
   u_finder_a                 8786     1442.0
   u_ranker                   5377      887.1
   u_matcher                  4586      640.6
   (outputs and top)          3448      304.8
   u_regs                     1373      199.1
   u_stub_a                    917      145.7
   u_stub_b                    817      141.2
   u_apb                       341       57.8
   u_reset_core                  7        1.0
   u_reset_apb                   7        1.0
   u_reset_core_pclk             6        0.8
   total                    109182    16215.7

Block and compact build
-----------------------

The block's figures are of run 21 (commit 2ca554a), its layout on the same
stack, and the compact build's of run C6. Timing, drop, power and
wirelength are sign-off's; cells, SLVT and overflow are the flow's.
Power is sign-off's workload power at TT (``test=workload``).

.. list-table::
   :header-rows: 1

   * - figure
     - block (run 21)
     - compact (run C6)
     - change
   * - die
     - 227.296 x 152.280 um, 34,612.6 um2
     - 196.576 x 130.950 um, 25,741.6 um2
     - -25.6%
   * - starting utilization (cells after scan replacement)
     - 51.1%
     - 72.9%
     -
   * - final utilization (the flow's, over the core less the SRAMs)
     - 58.4%
     - 79.8%
     -
   * - cells (synthesis 96,965)
     - 118,062
     - 110,473
     - -6.4%
   * - cell area
     - 17,103.7 um2
     - 16,376.7 um2
     - -4.3%
   * - cells added after synthesis
     - 21,097
     - 13,508
     - -36%
   * - hold buffers (cell report)
     - 8,014
     - 4,159
     - -48%
   * - wirelength
     - 727,635 um
     - 607,900 um
     - -16.5%
   * - global-route overflow
     - 562 tracks
     - 541 tracks
     -
   * - setup slack at SS
     - +86.5 ps
     - +66.7 ps
     -
   * - hold slack at FF
     - +3.9 ps
     - +11.2 ps
     -
   * - static drop, worst rail
     - 2.00% (14.0 mV)
     - 1.77% (12.4 mV)
     -
   * - SLVT share
     - 2.4% (2,867)
     - 0%
     -
   * - power, total
     - 37.70 mW
     - 37.21 mW
     - -1.3%
   * - clock
     - 4.00 mW
     - 3.82 mW
     - -4.5%
   * - sequential
     - 10.23 mW
     - 10.22 mW
     - 0%
   * - combinational
     - 3.45 mW
     - 3.15 mW
     - -8.7%
   * - macro (SRAMs, from their views)
     - 20.03 mW
     - 20.02 mW
     - 0%
   * - leakage
     - 0.97 mW
     - 0.93 mW
     - -4.0%

The drop fell although the same SRAM power reaches the straps over a
smaller die: the feed points lie closer to the loads. Power changed
little, because the SRAMs draw more than half of it; the shorter wires and
the fewer buffers show in the clock and combinational parts.

Not checked
-----------

The three flow options were judged together at a few outlines, not each
alone on the final one. DRC ran on sign-off's sample of windows. The
integration trial's chip straps meet the M7 strap ends only, not the M6
ends at the west and east edges. Sign-off's power and drop rest on the
SRAMs' typical-only views and are estimates.
