Runs D1 and D2: first layouts of the three-lane derivative
==========================================================

The derivative (``make LANES=3``) was laid out in the outline fixed from
its first synthesis, 239.584 x 159.840 um, with the block's flow and
settings and two changes at the floorplan: a 6 um channel under a soft
blockage between each stub buffer's top and the table row, and, from run
D2, clk_core on the central pin track farther from a strap.

*Run D1* (commit 0056d78) was judged at global route before detailed
routing. The flow's last global-route pass left 426 tracks of overflow on
407 gcell edges, against 500 for the block's closing run, and a new global
route (``make congestion LANES=3``) gave 425 tracks, 90% of them over
standard cells in the solver east of the centre and none at the corners
where the stub buffers meet the table row, which held half of the block's
overflow. Every area peaked at or below 111%, so the layout went on to
detailed routing, which finished with no violation. The review of the
derivative's plan then found the VSS strap at x = 119.760 um cut 0.552 um
short of the north edge by the clock pin six tracks west of it (R42).

*Run D2* (commit 3de2e9a) put clk_core on track 1,878, seven tracks east
of that strap, and all 77 M7 straps reach both edges. Its views and feed
points were committed in c775c10, and it is the layout that went to
sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - run D1
     - run D2
   * - clk_core track
     - 1,865
     - 1,878
   * - M7 straps at full height
     - 76 of 77
     - 77 of 77
   * - global-route overflow, flow's last pass
     - 426
     - 465
   * - global-route overflow, ``make congestion``
     - 425 (90% over standard cells)
     - 479 (94% over standard cells)
   * - router violations
     - 0
     - 0
   * - setup WNS, flow report, SS
     - +65.1 ps
     - +70.5 ps
   * - hold WNS, flow report, FF
     - +8.4 ps
     - +7.1 ps
   * - cells after routing
     - 127,195
     - 128,456
   * - utilization at the floorplan / after routing
     - 52.0% / 57.6%
     - 52.0% / 58.2%
   * - SLVT share
     - 0.5%
     - 0.1%

*Static drop of run D1.* The first routed layout was rebuilt from commit
0056d78 and its drop read with ``signoff run
signoff/overlap_refit_lanes3.toml --only ir,power``, fed at the feed
points of that commit::

    PASS  power        4 of 4 items passed
        pass total: 42.99 mW on the run test=workload, mode func, corner TT
    FAIL  ir           1 of 2 items passed
        pass drop/VDD: 2.4939 % (at most 3), 17.5 mV at clkbuf_4_9__f_clk_core (64.314, 94.23)
        fail drop/VSS: 3.1853 % (at most 3), 22.3 mV at clkbuf_4_10__f_clk_core (102.384, 116.64)

The SRAMs draw 24.6 mW of the 43.0 mW. Away from one spot the VSS drop
stays under 15.4 mV (2.2%). The worst point is a clock buffer at the west
end of a VSS rail in the lane 1 channel, where the rail begins at the
geometry table's halo (x = 101.88 um). The VSS strap at x = 101.328 um
lies under the halo, so the rail's first via stack is on the next VSS
strap, 5.6 um east, and the buffer's current crosses that length of M1
rail; the rails above and below it read 10.4 mV.

``make all LANES=3 THREADS=8`` took 4 minutes 39 seconds for run D2, from
the floorplan to GDS and views.
