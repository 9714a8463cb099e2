Runs
====

One row per layout run that decided something. Timing is from the flow's own
extracted report at the slow and fast corners (worst of both), overflow is
the global router's total, DRC is the detailed router's count, and area is
the standard-cell area over the core less the macros. Each row has a record
beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - utilization
     - record
   * - 1
     - before 124861d (flow SDC with scan controls bounded)
     - GDS
     - +24.8
     - 0
     - +4.6
     - 570
     - 0
     - 114,092
     - 56.7%
     - first_layout.rst
   * - 2
     - 4c7b3ca
     - GDS
     - -3065.9
     - -193,434
     - -1.8
     -
     - 0
     - 117,080
     - 57.8%
     - scan_controls.rst
   * - 3
     - 4c7b3ca, scan ports at shift budgets
     - GDS
     - -3082.3
     - -651,271
     - -5.8
     -
     - 0
     -
     -
     - scan_controls.rst
   * - 4
     - 92b4ac5, scan_mode held at 0
     - GDS
     - -37.8
     - -2,549
     - +4.9
     -
     - 0
     - 115,210
     - 60.8%
     - scan_controls.rst
   * - 5
     - e7ea006 (grid of 8982ce1)
     - GDS
     - +30.1
     - 0
     - +6.6
     - 780
     - 0
     - 115,268
     - 57.7%
     - scan_controls.rst
   * - 6
     - between 290d8fa and 5ab847f (a buffer for each SRAM clock)
     - ECO, stopped
     - -43.0
     - -159
     - +6.0
     -
     -
     -
     -
     - sign_off_one.rst
   * - 8
     - between 290d8fa and 5ab847f (leaf buffer upsized)
     - GDS
     - -19.0
     - -81
     - +1.3
     -
     - 0
     - 115,539
     - 57.4%
     - sign_off_one.rst
   * - 9
     - 5ab847f
     - GDS
     - +16.5
     - 0
     - +3.1
     -
     - 0
     - 116,005
     - 57.3%
     - sign_off_one.rst
   * - 10
     - f6657b3
     - GDS
     - +12.1
     - 0
     - +5.0
     - 913
     - 0
     - 116,028
     - 57.5%
     - sign_off_two.rst
   * - 11
     - 88b86fc
     - GDS
     - +24.1
     - 0
     - +3.1
     - 796
     - 0
     - 119,472
     - 59.0%
     - sign_off_two.rst
   * - 12
     - 73d5061
     - GDS, SIGNOFF PASS
     - +37.0 (sign-off +44.8)
     - 0
     - +4.6 (sign-off +4.4)
     - 796
     - 0
     - 119,142
     - 57.5%
     - sign_off_pass.rst
   * - 13
     - f61a3f9 (synchronous reset assertion, APB copy, one-entry queue)
     - GDS
     - -2989.8
     - -101,576
     - +7.3
     - 482
     - 0
     - 116,228
     - 56.9%
     - presetn_bound.rst
   * - 14
     - beea1ee (frame numbers)
     - GDS, sign-off
     - +67.6
     - 0
     - +5.5
     - 401
     - 0
     - 113,895
     - 56.9%
     - closure.rst
   * - 15
     - 08862a2 with hold repaired to 10 ps
     - GDS
     - +66.3
     - 0
     - +8.5
     - 414
     - 0
     - 114,824
     - 57.1%
     - closure.rst
   * - 16
     - e5ee5fa with the north and south pins on M7 tracks 5 to 12 and 35 to 41
     - GDS, integration trial
     - +66.0
     - 0
     - +10.9
     - 515
     - 0
     - 119,122
     - 58.4%
     - integration_trial.rst
   * - 17
     - 585ea83 (pins on M7 tracks 6 to 12 and 35 to 41)
     - GDS, sign-off
     - +68.1
     - 0
     - +8.4
     - 465
     - 0
     - 117,042
     - 57.8%
     - closure.rst
   * - 18
     - f2eb1e7 (reset pins timed from their clock edge), clean clone
     - GDS, sign-off PASS
     - +69.7
     - 0
     - +9.2
     - 500
     - 0
     - 117,237
     - 57.9%
     - closure.rst
   * - 19
     - 03c28ec (spare islands, grid of 1.1)
     - GDS; sign-off of the groups that spares touch, PASS
     - +68.7
     - 0
     - +6.8
     - 581
     - 0
     - 118,855
     - 58.7%
     - metal_base.rst
   * - G1
     - c8e3ee8 with the rail-end ties
     - GDS; static drop read
     -
     -
     -
     - 645
     - 0
     -
     -
     - metal_base.rst
   * - 20
     - cbf198e (spares, revision ties, tied grid), clean clone
     - GDS, sign-off PASS
     - +68.0
     - 0
     - +8.2
     - 511
     - 0
     - 117,384
     - 58.1%
     - metal_base.rst
   * - E1
     - ECO of run 20's layout, revision 1 to 2
     - routed; frozen, equiv, design, bench, routing PASS
     - +68.0
     - 0
     - +8.2
     -
     - 0
     - 117,384
     - 58.1%
     - metal_base.rst
   * - E2
     - 8777461, clean clone, ``make signoff-rev2``
     - sign-off PASS, frozen base layers
     - +68.0
     - 0
     - +8.2
     -
     - 0
     - 117,384
     - 58.1%
     - metal_base.rst
   * - R3-1
     - ECO of run 20's layout, revision 1 to 3, first change list
     - routed; setup missed
     - -281.1
     - -7,340.5
     - +8.2
     -
     - 0
     - 117,384
     - 58.1%
     - metal_rev3.rst
   * - R3-2
     - the same, the change list reworked for timing, no scan entry
     - routed; equiv, rtl, frozen, structure PASS
     - +68.0
     - 0
     - +8.2
     -
     - 0
     - 117,384
     - 58.1%
     - metal_rev3.rst
   * - R3-3
     - 22d3af8 to 7af6404, the spare flop in scan chain 8
     - routed; checks of the layout and sign-off's layout groups
     - +68.0
     - 0
     - +8.2
     -
     - 0
     - 117,384
     - 58.1%
     - metal_rev3.rst
   * - R3-4
     - 7af6404, clean clone, ``make signoff-rev3``
     - GDS, sign-off PASS, frozen base layers
     - +68.0
     - 0
     - +8.2
     -
     - 0
     - 117,384
     - 58.1%
     - metal_rev3.rst
   * - 21
     - 2ca554a (stack with Pad, frozen pins), clean clone
     - GDS, sign-off PASS
     - +75.0
     - 0
     - +5.1
     - 562
     - 0
     - 118,062
     - 58.4%
     - stack_pad.rst
   * - R3-5
     - 2ca554a, clean clone of run 21, ``make signoff-rev3``
     - GDS, sign-off PASS, frozen base layers
     - +75.0
     - 0
     - +5.1
     -
     - 0
     - 118,062
     - 58.4%
     - stack_pad.rst
   * - E3
     - 2ca554a, clean clone of run 21, ``make signoff-rev2``
     - sign-off PASS, frozen base layers
     - +75.0
     - 0
     - +5.1
     -
     - 0
     - 118,062
     - 58.4%
     - stack_pad.rst
   * - T1
     - trial of the gated RTL before its commit, 8 threads
     - GDS, sign-off of slack, power and clocks
     - +16.6
     - 0
     - +12.3
     - 701
     - 0
     - 115,581
     - 57.7%
     - power.rst
   * - 22
     - 58d94a8, clean clone
     - GDS, sign-off FAIL (electrical: SRAM gate slew)
     - +16.6
     - 0
     - +12.3
     - 701
     - 0
     - 115,581
     - 57.7%
     - power.rst
   * - 23
     - 288a430 (SRAM clock buffers), clean clone
     - GDS, sign-off PASS
     - +19.4
     - 0
     - +12.3
     - 792
     - 0
     - 110,691
     - 56.2%
     - power.rst
   * - R3-6
     - 288a430, clean clone of run 23, ``make signoff-rev3``, old anchors
     - stopped after equiv and electrical failed
     -
     -
     -
     -
     - 0
     -
     -
     - power.rst
   * - E4
     - 228c243 (run 23's base), clean clone of run 23, ``make signoff-rev2``
     - sign-off PASS, frozen base layers
     - +19.4
     - 0
     - +12.3
     -
     - 0
     - 110,691
     - 56.2%
     - power.rst
   * - R3-7
     - 3ff4b8e (anchors of the gated base), clean clone of run 23, ``make signoff-rev3``
     - GDS, sign-off PASS, frozen base layers
     - +19.4
     - 0
     - +12.3
     -
     - 0
     - 110,691
     - 56.2%
     - power.rst
   * - 24
     - 6b48552 (read data and error gated by the completing cycle, data synchronizers scanned), clean clone
     - GDS, sign-off PASS
     - +24.0
     - 0
     - +12.3
     - 171
     - 0
     - 109,618
     - 55.9%
     - apb_scan.rst
   * - R3-8
     - anchors matched anew, crossing counter moved on A2 (not committed), working build of run 24
     - ECO, equiv failed
     - +23.9
     - 0
     - +12.3
     - 
     - 0
     - 109,618
     - 55.9%
     - apb_scan.rst
   * - R3-9
     - 6b48552 (crossing counter moved on A1), clean clone of run 24's rebuild, ``make signoff-rev3``
     - GDS, sign-off PASS, frozen base layers
     - +23.9
     - 0
     - +12.3
     - 
     - 0
     - 109,618
     - 55.9%
     - apb_scan.rst
   * - E5
     - 6b48552, clean clone of run 24, ``make signoff-rev2``
     - sign-off PASS, frozen base layers
     - +24.0
     - 0
     - +12.3
     - 
     - 0
     - 109,618
     - 55.9%
     - apb_scan.rst

Release 1.0 is commit 59e0c86 on the layout of run 18; its sign-off run
with the release bars passed (release.rst). Release 1.1 is commit d580f2d,
with the block of run 18 and the derivative of run D2; both sign-off runs
with the release bars passed, each after a rebuild in a clean clone
(release.rst). Release 1.2 holds runs 20 and D4, with the spares, the
revision ties and the tied grid, and the revision 2 ECO (E2) of run 20
(metal_base.rst, release.rst). Runs R3-1 to R3-4 made revision 3 from
spare cells on the same base (metal_rev3.rst). Run 21 is the block on the
stack with Pad, with release 1.2's floorplan and pins, and E3 and R3-5
are revisions 2 and 3 on it (stack_pad.rst). Release 1.4 is commit dcdbeb3:
revision 3 on the block of run 21, the derivative of run D5 and the
compact build of run C6, whose release runs passed, each after a rebuild
in a clean clone (release.rst). Runs 23, D6 and C7 are the builds
with the power recovery's clock gates, and E4 and R3-7 revisions 2 and 3
on run 23 (power.rst). Release 1.5 is commit 8cd3b9d, on that base, whose
five release runs passed, each after a rebuild in a clean clone
(release.rst). Runs 24, D7 and C8 are the builds with APB read data
and error gated by the completing cycle and the data synchronizers of the
APB handshake scanned, and E5, R3-8 and R3-9 revisions 2 and 3 on run 24
(apb_scan.rst).

Three-lane derivative
---------------------

The derivative's runs (``make LANES=3``) are numbered D1 up, with the same
columns. ``signoff.csv`` holds the recorded figures of every
configuration, by name.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - utilization
     - record
   * - D1
     - 0056d78 (corner channels under the stub buffers)
     - GDS; static drop read, VSS 3.19% (fails)
     - +65.1
     - 0
     - +8.4
     - 426
     - 0
     - 127,195
     - 57.6%
     - lanes3_layout.rst
   * - D2
     - 3de2e9a (clk_core clear of the straps), views c775c10
     - GDS, sign-off (record then written from a clean clone)
     - +70.5
     - 0
     - +7.1
     - 465
     - 0
     - 128,456
     - 58.2%
     - lanes3_layout.rst, lanes3_closure.rst
   * - D3
     - 03c28ec (spare islands, grid of 1.1)
     - GDS
     - +72.0
     - 0
     - +7.9
     - 339
     - 0
     - 130,210
     - 58.7%
     - metal_base.rst
   * - G2
     - c8e3ee8 with the rail-end ties
     - GDS; static drop read
     -
     -
     -
     - 254
     - 0
     -
     -
     - metal_base.rst
   * - D4
     - cbf198e (spares, revision ties, tied grid), clean clone
     - GDS, sign-off PASS
     - +71.8
     - 0
     - +5.7
     - 315
     - 0
     - 129,495
     - 58.6%
     - metal_base.rst
   * - D5
     - dae3d2c (stack with Pad, frozen pins), clean clone
     - GDS, sign-off PASS
     - +65.3
     - 0
     - +5.5
     - 342
     - 0
     - 130,414
     - 59.0%
     - stack_pad.rst
   * - T1
     - trial of the gated RTL before its commit, 6 threads
     - GDS
     - +45.8
     - 0
     - +12.6
     -
     - 0
     - 126,434
     - 58.2%
     - power.rst
   * - D6
     - 288a430 (gated RTL, SRAM clock buffers), clean clone
     - GDS, sign-off PASS
     - +27.0
     - 0
     - +12.5
     - 217
     - 0
     - 122,776
     - 56.7%
     - power.rst
   * - D7
     - 6b48552 (read data and error gated by the completing cycle, data synchronizers scanned), clean clone
     - GDS, sign-off PASS
     - +20.3
     - 0
     - +11.6
     - 295
     - 0
     - 122,651
     - 56.7%
     - apb_scan.rst

Compact outline
---------------

The compact build's runs (``make OUTLINE=compact``) are numbered C1 up,
with the same columns. C1 to C5 were trials with scratch settings between
commits 025ee24 and 24066c3; where a run holds several outlines, the
figures are given in the order of the outlines.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - utilization
     - record
   * - C1
     - 68 and 66 periods, the block's flow
     - spares, stopped: a revision tie merged away
     -
     -
     -
     -
     -
     -
     -
     - compact.rst
   * - C2
     - 68 and 66 periods, revision ties kept
     - global route
     - +63.7, +64.0
     - 0
     - +10.0, +10.0
     - 741, 759
     -
     - 114,452, 115,516
     - 70.4%, 76.0%
     - compact.rst
   * - C3
     - 68 and 66 periods, scan order and SLVT return
     - GDS
     - +40.8, +44.2
     - 0
     - +9.7, +9.7
     - 2,257, 750
     - 0, 0
     - 111,841, 113,002
     - 69.5%, 75.3%
     - compact.rst
   * - C4
     - 66, 64 and 62 periods, SRAM clocks two levels up
     - GDS
     - +44.0, +36.4, +19.5
     - 0
     - +9.2, +9.7, +8.9
     - 787, 628, 2,499
     - 0, 0, 0
     - 112,304, 108,744, 108,407
     - 74.9%, 79.0%, 85.1%
     - compact.rst
   * - C5
     - 60 periods
     - global route, stopped
     - +58.3
     - 0
     - +10.0
     - 3,322
     -
     - 105,475
     - 90.6%
     - compact.rst
   * - C6
     - 2c56713 (64 periods, hold floor), clean clone
     - GDS, sign-off PASS
     - +54.2
     - 0
     - +11.1
     - 541
     - 0
     - 110,473
     - 79.8%
     - compact.rst
   * - T1
     - trial of the gated RTL before its commit, 6 threads
     - GDS, ECO hold 9.7 ps, then 10.0 ps in a second round
     - +15.4
     - 0
     - +10.0
     -
     - 0
     - 108,921
     - 79.3%
     - power.rst
   * - C7
     - 228c243 (gated RTL, frozen pins, SRAM clock buffers), clean clone
     - GDS, sign-off PASS
     - +18.1
     - 0
     - +10.7
     - 497
     - 0
     - 106,143
     - 78.2%
     - power.rst
   * - C8
     - 6b48552 (read data and error gated by the completing cycle, data synchronizers scanned), clean clone
     - GDS, sign-off PASS
     - +15.5
     - 0
     - +10.1
     - 351
     - 0
     - 107,894
     - 78.3%
     - apb_scan.rst
