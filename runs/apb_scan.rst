Runs 24, D7, C8, E5, R3-8 and R3-9: APB reset outputs and scanned synchronizers
================================================================================

Two defects stood against the specification after release 1.5, and both
changed the netlist, so every build was laid out again from synthesis:

- apb_prdata and apb_pslverr were gated by the synchronized APB reset
  alone, so an answer that the completer held at edge A of an APB reset
  showed at edge A + 1 with apb_pready 0 once the requester, reset from
  edge A, had dropped the access (specification, APB timing: both are 0
  except in the last cycle of an access). Both outputs are now gated by the
  completing term, as apb_pready is (commit 8df6220).
- The flow left the two data synchronizers of the APB handshake,
  u_regs.u_sync_request and u_apb.u_sync_acknowledge, plain and on no scan
  chain, and the floorplan check exempted them (specification, Test mode:
  only the reset synchronizers are unscanned). They are now on chains of
  their own clocks, each first stage directly in front of its second
  (commit 549bf5e).

The design review lists both changes with the report that gave their
reason and the tests that cover them.

The tests on the old RTL
------------------------

The bench's ``test=apb`` run gained two tests (``tb/overlap_refit_tb.sv``,
``apb_reset_in_access``): the requester drops a read of DET_FLOOR
(0x13579BDF), and then a refused read of 0x000C, in an APB reset whose pin
falls in the cycle after access edge m + 1 + k, for k = 0 to 7, in three
rounds at different phases of clk_core. The simulator ran the run on a copy
of the RTL with the old gating and on the new RTL, at two and three lanes.
On the old RTL both tests failed in each round at k = 2, that is with edge
A = m + 3 as in the report, at two lanes::

    ERROR at 20395.800 ns: APB reset, read held: apb_pready 0, apb_prdata 13579bdf,
      apb_pslverr 0 at pclk edge A + 1, after the requester dropped the access at edge A (m + 3)
    APB reset, read held: 9 trials ended by the APB reset, 15 completed
    ERROR at 24285.800 ns: APB reset, error held: apb_pready 0, apb_prdata 00000000,
      apb_pslverr 1 at pclk edge A + 1, after the requester dropped the access at edge A (m + 3)
    APB reset, error held: 9 trials ended by the APB reset, 15 completed
    BENCH FAIL: 12 errors in run apb

and likewise at three lanes (12 errors). On the new RTL the run passes at
two and three lanes with the same 9 and 15 trials each, and so does every
other bench run of the block (``make bench-queue``, ``make bench-lanes3``)
and of revision 3, whose patch still applies to the changed bench with its
hunks offset (``make bench-rev3``, 24 runs). ``make bench-cases`` keeps the
old gating as the bad case ``apb_reset_ungated`` and requires each test's
message from it.

The narrowed scan check on the old layout
-----------------------------------------

The floorplan check's scan/full item now exempts only the reset
synchronizers. Run on the placed layout of commit ae3b1e0 (release 1.5's
record, the layout before this change, built with ``make place-ci`` in a
clone), it failed::

    FAIL scan/full: 4 flops outside the reset synchronizers and the spares are on no chain:
      u_apb.u_sync_acknowledge.stage1$_SDFF_PP0_, u_apb.u_sync_acknowledge.stage2$_SDFF_PP0_,
      u_regs.u_sync_request.stage1$_DFF_P_, u_regs.u_sync_request.stage2$_DFF_P_
    floorplan: FAIL

On the new layouts of all three builds the item passes, with 14,498 flops
on the block's chains (16,531 in the derivative), the pclk chain 88 flops
long, u_regs.u_sync_request's stages at positions 19 and 20 of chain 7 and
u_apb.u_sync_acknowledge's at 37 and 38 of chain 15 in the block, and no
chain ending on a first stage.

Layouts
-------

Each build was laid out from synthesis with 6 threads (``make all``, about
6 minutes each, three side by side). Figures are the flow's own, from its
extracted report, worst of SS and FF.

.. list-table::
   :header-rows: 1

   * - figure
     - block, run 24
     - derivative, run D7
     - compact, run C8
   * - cells after synthesis (synthesis's count)
     - 92,538
     - 104,692
     - 92,538
   * - cells, final
     - 109,618
     - 122,651
     - 107,894
   * - utilization, final
     - 55.9%
     - 56.7%
     - 78.3%
   * - setup, hold (ps)
     - +24.0, +12.3
     - +20.3, +11.6
     - +15.5, +10.1
   * - global route overflow (tracks)
     - 171
     - 295
     - 351
   * - router violations after the ECO
     - 0
     - 0
     - 0

Sign-off's slack, clocks and electrical checks (``--only``) passed on the
three working layouts before the views were committed; the block read
setup +34.9 ps at SS, hold +9.4 ps at FF and 51.8 ps of port-register skew
in functional mode against 56.7 ps.

*Revision 3 (R3-8, R3-9).* The new synthesis gave revision 3's anchor
cells other names. ``eco/anchor_match.py`` matched them on the release 1.5
base's routed netlist (built from commit ae3b1e0 in a clone) and the new
one. The first remake from the new names (R3-8, in the working build)
routed 103 nets with no router violation and passed sign-off's frozen
check, but failed its equivalence on the 16 bits of
u_regs.u_crossing.count: the matcher compares inputs as a set, and the
crossing counter's new AOI21 carries the shared register write on pin A1,
where the old one had it on A2, so the change had moved the counter's
address decode instead. With the move on A1 (commit b880868) the remake
R3-9 passed equiv (6 of 6) and frozen (4 of 4). Its change list uses 49
spares around the register block, and the spare flop joins scan chain 7
in front of u_regs.copy_write_data[7].

*Revision 2 (E5).* The ECO moved the loads of bits 0 and 1 to their spare
ties with no router violation.

Record runs
-----------

Two clean clones of commit 6b48552, two runs at a time, ``THREADS=6`` and
sign-off at ``-j 4``, each with ``SIGNOFF_ARGS=--record``. The first clone
ran ``make signoff``, ``make signoff-rev2`` and ``make signoff-compact``,
the second ``make signoff-rev3`` and ``make signoff-lanes3``; each target
rebuilt its build from synthesis to GDS and views, or made its revision on
the block's layout, and all but revision 2's ran the project's own checks
after sign-off. The
final DEFs of every build and both revisions equal the working builds'
byte for byte.

.. list-table::
   :header-rows: 1

   * - run
     - target
     - verdict
     - time
     - own checks
   * - 24
     - ``make signoff``
     - SIGNOFF PASS, 30 passed (lock 2 of 2, rebuilt 5 of 5, gatesim 24 of
       24); frozen, antenna and levels had nothing to judge, and record
       wrote ``runs/signoff.csv``
     - 51 min
     - all passed but the starting utilization, OPEN from its row in
       ``signoff/pending`` (49.7% against 52% within 2%)
   * - R3-9
     - ``make signoff-rev3``
     - SIGNOFF PASS, 31 passed (frozen 4 of 4 with 0 changes to base
       layers, placement, pins and outline; equiv 6 of 6 against the
       patched copy's synthesis; rebuilt 5 of 5)
     - 54 min
     - ``make rev3-checks``: all passed but the same starting utilization;
       reach left 58.9 um to a NAND2 and 50.4 um to an OAI21
   * - E5
     - ``make signoff-rev2``
     - SIGNOFF PASS, 30 passed (frozen 4 of 4); rebuilt had nothing to
       judge, since revision 2 lists no views
     - 39 min
     - none run by the target; the layout is the block's but two tie
       connections
   * - D7
     - ``make signoff-lanes3``
     - SIGNOFF PASS, 30 passed (rebuilt 5 of 5)
     - 45 min
     - all passed (starting utilization 50.7%)
   * - C8
     - ``make signoff-compact``
     - SIGNOFF PASS, 30 passed (rebuilt 5 of 5)
     - 35 min
     - all passed but the starting utilization, OPEN from its row in
       ``signoff/pending`` (70.9% against 73% within 2%)

Sign-off's own summary of run 24 (the block), as printed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  grid         7 of 7 items passed, 48 s
    PASS  placement    4 of 4 items passed, 57 s
    PASS  size         2 of 2 items passed, 61 s
    PASS  structure    7 of 7 items passed, 67 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  crossings    7 of 7 items passed, 371 s
    PASS  lvs          7 of 7 items passed, 392 s
    PASS  equiv        6 of 6 items passed, 943 s
    PASS  coverage     3 of 3 items passed, 1060 s
    PASS  bench        16 of 16 items passed, 1178 s
    PASS  macros       11 of 11 items passed, 1178 s
    PASS  rtl          7 of 7 items passed, 1299 s
    PASS  power        4 of 4 items passed, 1306 s
    PASS  routing      6 of 6 items passed, 1458 s
    PASS  electrical   13 of 13 items passed, 1553 s
    PASS  parasitics   3 of 3 items passed, 1555 s
    PASS  slack        36 of 36 items passed, 1558 s
    PASS  ir           2 of 2 items passed, 1566 s
    PASS  corners      14 of 14 items passed, 1566 s
    PASS  gatesim      24 of 24 items passed, 2220 s
    PASS  constrained  19 of 19 items passed, 2296 s
    PASS  exceptions   3 of 3 items passed, 2296 s
    PASS  clocks       16 of 16 items passed, 2296 s
    PASS  sdc          21 of 21 items passed, 2296 s
    PASS  drc          3 of 3 items passed, 2468 s
    PASS  mutants      2 of 2 items passed, 2697 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 61 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS overlap_refit: 30 passed; not applicable: frozen, antenna, levels, record

and the verdicts of the other four::

    SIGNOFF PASS overlap_refit_rev3: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS overlap_refit_rev2: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS overlap_refit_lanes3: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS overlap_refit_compact: 30 passed; not applicable: frozen, antenna, levels, record

Figures of the record runs (sign-off at SS for setup, FF for hold, TT for
power and slew):

.. list-table::
   :header-rows: 1

   * - figure
     - block, run 24
     - revision 3, R3-9
     - derivative, D7
     - compact, C8
   * - workload power
     - 22.39 mW (run 23: 22.47)
     - 22.39 mW
     - 27.23 mW (D6: 27.21)
     - 22.27 mW (C7: 22.18)
   * - setup, hold slack
     - +34.9 ps, +9.4 ps (run 23: +28.3, +11.1)
     - +34.8 ps, +9.4 ps
     - +33.6 ps, +11.4 ps (D6: +37.5, +12.4)
     - +23.2 ps, +9.9 ps (C7: +26.5, +10.3)
   * - port-register skew, both modes
     - 51.8 ps (56.7 ps allowed in functional mode)
     - 52.2 ps
     - 22.9 ps
     - 13.0 ps functional, 16.8 ps shift
   * - clock-pin slew
     - 23.4 ps
     - 23.4 ps
     - 24.4 ps
     - 26.9 ps
   * - static drop, worst rail
     - 1.32% (9.2 mV)
     - 1.32%
     - 1.39% (9.7 mV)
     - 1.36% (9.5 mV)
   * - coverage, lines and branches
     - 100%, 99.7%
     - 100%, 99.7%
     - 100%, 100%
     - 100%, 99.7%
   * - mutants, all and control
     - 100%, 95% (105 survived, the bank gate)
     - 100%, 95% (106, the bank gate)
     - 100%, 95% (105, the bank gate)
     - 100%, 95% (105, the bank gate)
   * - cells after synthesis, placed
     - 92,532 and 109,879
     - 92,059 (the patched copy) and 109,879
     - 104,684 and 122,942
     - 92,532 and 108,121

The hold slack that sign-off reads at FF in the block (+9.4 ps, on a
table write path into a lane SRAM) and in the compact build (+9.9 ps) is
below the 10 ps that the ECO keeps on the flow's own extraction, where the
same layouts read +12.3 and +10.1 ps; the limit is 0 ps beyond the 8 ps
uncertainty.

CI
--

``.ci/run`` in a third clean clone, of commit 1950349 (6b48552 with two
bench comments changed), with an empty HOME, passed all 18 steps in 12.8
minutes beside the compact build's record run, and again on commit
ed64069, which adds these records, in 17.3 minutes.
