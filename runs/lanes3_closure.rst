Run D2: closure and sign-off of the three-lane derivative
=========================================================

Run D2 (layout of commit 3de2e9a, views and feed points committed in
c775c10) is the derivative's closing layout. A whole sign-off run on its
build (``signoff run signoff/overlap_refit_lanes3.toml -j 3``) passed 30
checks, with frozen, antenna and levels not applicable, and failed only
``record``, because ``runs/signoff.csv`` had no row for the derivative
yet::

    ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for overlap_refit_lanes3: run once with --record, and commit it

The derivative was then rebuilt from a clean clone with ``make
signoff-lanes3 SIGNOFF_ARGS=--record`` (Release records its result), and
every own check passed on the same layout (``make checks LANES=3``):
stack, M7 reservation in DEF, GDS and abstract, strap shares, threshold
share, floorplan, scan shift through all 16 chains, and control outputs
after reset.

Timing
------

Sign-off reads +80.8 ps of setup slack at SS and +7.5 ps of hold slack at
FF, over both modes. The five worst setup paths at SS of the flow's
extracted report (``make closing-report LANES=3``) all lie inside the
solver's product stages:

.. list-table::
   :header-rows: 1

   * - slack
     - from
     - to
     - unit
   * - +70.5 ps
     - ``stage1_t0[1]``
     - ``stage2_s2_t0[69]``
     - solver
   * - +71.8 ps
     - ``stage3_det[20]``
     - ``stage4_u_det_low[69]``
     - solver
   * - +73.5 ps
     - ``stage1_t0[1]``
     - ``stage2_s2_t0[80]``
     - solver
   * - +73.8 ps
     - ``stage3_det[38]``
     - ``stage4_u_det_high[73]``
     - solver
   * - +73.8 ps
     - ``stage1_s1[3]``
     - ``stage2_s1_t1[74]``
     - solver

The worst hold paths at FF are scan-shift neighbours, whose functional
path is the scan input of the next flop on its chain:

.. list-table::
   :header-rows: 1

   * - slack
     - from
     - to
     - units crossed
   * - +7.1 ps
     - ``u_finder_b.headers_0[217]``
     - ``g_lane[2].u_lane.stub_id[89]`` (SI)
     - finder B to lane 2
   * - +7.1 ps
     - ``u_finder_b.headers_0[218]``
     - ``g_lane[2].u_lane.stub_id[121]`` (SI)
     - finder B to lane 2
   * - +8.2 ps
     - ``u_ranker.stage_entry[196]``
     - ``u_solver.tag_stage[11][39]`` (SI)
     - ranker to solver
   * - +8.2 ps
     - ``u_finder_b.ids_1[424]``
     - ``u_solver.tag_stage[4][90]`` (SI)
     - finder B to solver
   * - +8.2 ps
     - ``u_finder_b.ids_0[242]``
     - ``u_solver.tag_stage[6][94]`` (SI)
     - finder B to solver

On the port paths, which the chip times flat, the margin is +11.1 ps at
FF from the APB inputs (``apb_paddr[8]``), +23.3 ps from the finder inputs,
+47.9 ps from apb_penable to apb_pready and +52.5 ps from the last
registers to the outputs; the integration notes give the table.

Congestion
----------

.. image:: ../doc/congestion_lanes3.png

A new global route of the layout that went to detailed routing (``make
congestion LANES=3``) gives 479 tracks of overflow on 453 gcell edges, M2
247, M4 106, M6 102, M3 22 and M5 and M7 one each. 94% of it lies over
standard cells in the solver, east of the centre (the worst area at
x = 168 to 170 um, y = 60 to 71 um, 57 tracks, 111% at peak). The corners
between the stub buffers and the table row, which held half of the
block's overflow, have none, and the tables themselves 6% (lane 2's pair
most). The detailed router finished with no violation.

Cell area by unit
-----------------

From the synthesis by module (``make synth-modules LANES=3``), before scan
replacement and layout; the SRAMs are not counted.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - fit solver, with its dividers and normalizers
     - 50,725
     - 7,060
   * - refit lanes, three
     - 28,087
     - 4,019
   * - finder inputs, two
     - 17,319
     - 2,511
   * - ranking network, with its two banks
     - 4,896
     - 719
   * - duplicate matcher
     - 4,550
     - 590
   * - stub buffers, two, without macros
     - 4,081
     - 592
   * - APB completer, core registers and counters
     - 1,507
     - 207
   * - top, synchronizers and clock gates
     - 380
     - 35
   * - total
     - 111,545
     - 15,733

The third lane adds 8,742 cells, and the stub buffers double, since their
write queues hold two entries at three lanes.

The two builds
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - block, run 18
     - derivative, run D2
   * - lanes, SRAMs
     - 2, 6
     - 3, 8
   * - cells synthesized / after routing
     - 99,380 / 117,278
     - 108,235 / 128,497
   * - die
     - 227.296 x 152.280 um (34,612.6 um2)
     - 239.584 x 159.840 um (38,295.1 um2)
   * - utilization at the start / after routing
     - 52.0% / 57.9%
     - 52.0% / 58.2%
   * - setup slack, SS
     - +80.5 ps
     - +80.8 ps
   * - hold slack, FF
     - +8.9 ps
     - +7.5 ps
   * - port-register skew, clk_core at SS
     - 11.0 ps
     - 9.6 ps
   * - global-route overflow, flow's last pass
     - 500
     - 465
   * - static drop, worst rail
     - 2.09% at 37.8 mW
     - 2.82% at 42.9 mW
   * - SRAM power assumed
     - 12 mW
     - 16 mW
   * - SLVT share
     - 0.2%
     - 0.1%
   * - M6 and M7 strap shares
     - 19.3% and 18.5%
     - 19.1% and 18.5%
   * - mutants caught, all and control
     - 100% and 85%
     - 100% and 95%

The drop rose by more than the power, because the derivative's worst VSS
point (19.7 mV at a clock buffer beside stub buffer A) sits on a rail that
reaches its first via stack 4.2 um from the rail's end at the macro halo.
Away from such rail ends the VSS drop stays near 15 mV (2.2%).

Weaknesses and what was not checked
-----------------------------------

- The drop margin (0.18 points to the 3% limit) depends on where the
  clock tree's buffers land, as run D1 (3.19%) showed. Rails that begin
  at a macro's halo reach their first via stack up to 6.1 um away. Ties
  from those rail ends to the grid would remove the dependence, and were
  not built.
- Control mutant 105 (a ranker bank's clock gate held open) survived. It
  changes no value at the ports, like the block's mutant 104.
- The DRC deck ran on 77 of the die's 384 windows; SRAM timing and power
  rest on typical-only views.
