Runs 14 to 17: closure after the review fixes
=============================================

The RTL changes after the freeze (frame numbers, reset assertion at a
clock edge, the core's copy of APB requests, the write queue sized by
lanes) were laid out on the frozen outline of 227.296 x 152.280 um. The
synthesized netlist of the closing run has 99,386 cells against the
frozen 99,422, and fills the fixed outline to 51.96% at the start, so the
outline still holds 52%. (Run 17's netlist, synthesized without input
delays on the reset pins, had 96,934 cells and 51.0%.)

*Run 14* (commit beea1ee) routed at +67.6 ps setup and +5.5 ps hold with
no router violation, and its sign-off run passed every layout, timing and
logic check (slack, clocks, electrical, drc, lvs, routing, grid, equiv,
rtl, crossings). The bench was still the one written before the new
specification, so the bench, coverage, mutants, gatesim, power, ir, goals
and faults checks failed with it. The crossings check confirmed the new
reset structure::

    PASS  crossings    7 of 7 items passed

*Run 15* repaired hold to 10 ps instead of 5, because the first
integration trial read +8.4 ps on the port paths at the fast corner and
flat timing at the chip reads a few picoseconds worse than the block
alone. It routed at +8.5 ps hold and +66.3 ps setup for 930 more cells.

*Run 16* moved the north and south pins to M7 (see the integration trial)
and *run 17* (commit 585ea83) restricted them to the tracks that the
mirror maps onto each other. Its whole sign-off run (``signoff run
signoff/overlap_refit.toml -j 4 --record`` on the build of run 17) passed
28 checks, with coverage, mutants, gatesim, power, faults and goals now
on the new bench, and failed one::

    ERROR ir           1 of 2 items passed
        error drop/VSS: power.sources: ['M7', 113.616, 152.008] lies on no
        wire of VSS

The feed points in ``signoff/power_sources.toml`` were still those of run
12. With clk_core on M7 six tracks west of it, the grid generator stops
the VSS strap at x = 113.616 um 0.552 um short of the north edge, so that
strap end no longer exists. ``make signoff`` writes the feed points from
the routed layout before it runs sign-off, and they are committed again
with the closing run. The same run left mutant 102 alive (a core answer
reaching the read data of an access that ends with PSLVERR at a core
reset), because the specification gave read data 0 only for address
errors; the specification and the bench were extended after it.

*Run 18* (commit f2eb1e7) times the reset pins 10 ps from their clock
edge, because CI's placement check found the synchronizers' first stages
unconstrained, and is the closing layout. It was built and signed off by
``make signoff SIGNOFF_ARGS=--record`` from a clean clone.

.. list-table::
   :header-rows: 1

   * - figure
     - run 12 (signed off before the fixes)
     - run 18
   * - setup WNS, flow report, SS
     - +37.0 ps
     - +69.7 ps
   * - hold WNS, flow report, FF
     - +4.6 ps
     - +9.2 ps
   * - cells synthesized / placed
     - 99,422 / 119,142
     - 99,386 / 117,237
   * - starting utilization in the frozen outline
     - 52.0%
     - 52.0%
   * - utilization after routing
     - 57.5%
     - 57.9%
   * - SLVT share
     - 5.6%
     - 0.2%
   * - global route overflow
     - 796
     - 500
   * - router violations
     - 0
     - 0

The closing run was ``make signoff SIGNOFF_ARGS=--record`` in a clean
clone of commit f2eb1e7 (67 minutes on eight threads for the layout and
four jobs for sign-off). It rebuilt the block from synthesis to GDS and
views, wrote the feed points, and ended::

    PASS  rebuilt      5 of 5 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS overlap_refit: 30 passed; not applicable: frozen,
        antenna, levels, record

and every own check passed on the same layout. The committed views equal
the rebuilt ones, so the layout of run 18 repeats exactly from a clean
checkout.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 12
     - run 18
   * - setup slack, func, SS
     - +44.8 ps
     - +80.5 ps
   * - hold slack, worst (func and shift, FF)
     - +4.4 ps
     - +8.9 ps
   * - skew at port registers
     - 16.6 ps
     - 11.0 ps
   * - clock-pin slew at TT
     - 30.7 ps
     - 29.0 ps
   * - clk_core latency, SS
     - 245 ps
     - 246 ps
   * - power, workload at TT
     - 38.4 mW
     - 37.8 mW, of which 20.0 mW is the SRAMs (estimate)
   * - static drop, worst rail
     - 2.71%
     - 2.09% (14.6 mV)
   * - coverage, lines and branches
     - 99.2% and 99.4%
     - 100% and 100%
   * - mutants, all and control
     - 100% and 90%
     - 100% and 85%

Three control mutants survived. Mutant 102 (a core answer reaching the
read data of an access that ends with PSLVERR at a core reset) survived
again, because this run's bench predates commit f533dc8, whose check and
finer reset sweep catch it. Mutant 104 holds a ranker bank's clock gate
open, which changes no value at the ports. Mutant 109 drops the best held
entry of bank 1 when two new entries beat it in the same cycle.



Worst paths
-----------

From ``make closing-report`` on the final layout of run 18, functional
mode, with the extracted parasitics. The setup paths at SS all lie in the
solver's product of U and det; the hold paths at FF are scan-shift
neighbours, stitched by placement, and APB input registers.

.. list-table:: Setup, SS, five worst endpoints
   :header-rows: 1

   * - slack (ps)
     - start
     - end
     - unit
   * - +69.7
     - u_solver.stage3_det[37]
     - u_solver.stage4_u_det_high[53]
     - solver, U times det product
   * - +69.7
     - u_solver.stage3_det[37]
     - u_solver.stage4_u_det_high[61]
     - solver, U times det product
   * - +71.3
     - u_solver.stage3_det[36]
     - u_solver.stage4_u_det_high[65]
     - solver, U times det product
   * - +72.2
     - u_solver.stage3_det[36]
     - u_solver.stage4_u_det_high[79]
     - solver, U times det product
   * - +72.7
     - u_solver.stage3_det[6]
     - u_solver.stage4_u_det_low[53]
     - solver, U times det product

.. list-table:: Hold, FF, five worst endpoints
   :header-rows: 1

   * - slack (ps)
     - start
     - end
     - unit
   * - +9.2
     - u_finder_a.headers_1[118]
     - u_finder_a.headers_1[116] (scan input)
     - finder input A, scan path
   * - +9.3
     - u_stub_b.queue_data_0[73]
     - u_solver.stage3_nb[21] (scan input)
     - stub buffer B to solver, scan path
   * - +9.4
     - u_solver.tag_stage[3][61]
     - u_solver.tag_stage[1][95] (scan input)
     - solver, scan path
   * - +9.5
     - u_finder_b.ids_0[28]
     - u_finder_b.ids_0[21] (scan input)
     - finder input B, scan path
   * - +9.5
     - u_ranker.g_bank[1].u_bank.held_entry[160]
     - u_finder_b.headers_0[132] (scan input)
     - ranker to finder input B, scan path

Port paths
----------

The chip times the port paths flat, so their hold margin is given on its
own. The budgets count from the mean clock arrival at the registers, so
these figures include the block's own clock skew.

.. list-table::
   :header-rows: 1

   * - path
     - hold at FF
     - hold at SS
     - setup at SS
   * - APB inputs to their first registers (worst: apb_pwdata[18])
     - +10.5 ps
     - +31.6 ps
     - more than 5 ns
   * - finder inputs to their first registers (worst: fa_data[0])
     - +23.5 ps
     - +65.6 ps
     - +138.5 ps (fa_valid)
   * - apb_penable to apb_pready
     - +29.0 ps
     - +63.5 ps
     - +1585.9 ps
   * - last registers to outputs (worst: mu_data[50])
     - +45.3 ps
     - +88.6 ps
     - +180.5 ps (mu_data[0])

The integration trial, which times two copies from the Liberty views with
the clock at the midpoint of the view's insertion delays, read +14.2 ps of
port hold at FF and +114.4 ps of port setup at SS.

Congestion
----------

.. image:: ../doc/congestion.png

A new global route of the layout that went to detailed routing
(``make congestion``) gives 544 tracks of overflow on 493 gcell edges,
against 500 in the flow's own last pass:

.. list-table::
   :header-rows: 1

   * - layer
     - overflow (tracks)
     - gcells over
   * - M2
     - 115
     - 87
   * - M3
     - 23
     - 14
   * - M4
     - 34
     - 32
   * - M5
     - 12
     - 12
   * - M6
     - 355
     - 343
   * - M7
     - 5
     - 5

M6 carries two thirds of it, almost all as single-track overflows (355
tracks on 343 gcells), and half of all the overflow lies over the lane 1
weight table at the east end of the table row, in a column at x = 190 um
along the table's east edge, 1 um inside it. The worst area is the corner
between that table and stub buffer B (71 tracks over, 119% at peak), then
a patch 30 um south of the lane 0 weight table in the solver (38 tracks,
108%) and the corner between stub buffer A and the lane 0 geometry table
(24 tracks, 119%). Every area peaks below 120%, and the router's last
pass left no gcell edge without a free track, so the detailed router,
which uses the tracks that the gcell averages hide, finished with no
violation both after routing and after the ECO's reroute.

Cell area by unit
-----------------

From the synthesis by module (``make synth-modules``), before scan
replacement and layout; the macros are not counted.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - fit solver, with its dividers and normalizers
     - 49,448
     - 6,922
   * - refit lanes, two
     - 19,345
     - 2,719
   * - finder inputs, two
     - 17,329
     - 2,511
   * - ranking network, with its two banks
     - 4,881
     - 712
   * - duplicate matcher
     - 4,397
     - 582
   * - stub buffers, two, without macros
     - 2,128
     - 302
   * - APB completer, core registers and counters
     - 1,474
     - 202
   * - top, synchronizers and clock gates
     - 399
     - 37
   * - total
     - 99,401
     - 13,988

Next for margin
---------------

Setup has about 70 ps on the solver's product stages, with the rest of
the block far above, so the next step there would be to balance the U
times det product across its two stages rather than to spend SLVT. Hold is the thin side: the worst figures are scan
shift neighbours and the APB input registers. A hold margin of 15 ps
on the port paths alone would give the chip more room without buffering every scan neighbour,
if the repair step can be given a margin per path group. The
overflow at the east end of the table row would ease with a soft blockage
in the gap between the lane 1 weight table and stub buffer B, like those
between the tables.

Not checked
-----------

The DRC deck ran on a sample of windows; SRAM timing and power rest on
typical-only views. The congestion map's unit attribution rests on
register names only.
