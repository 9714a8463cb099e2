Release 1.0
===========

Release 1.0 is commit 59e0c86, whose whole sign-off run with the release
bars (``signoff run signoff/overlap_refit.toml -j 4 --release``, in the
clean clone that had just built and signed off run 18 with ``make
signoff``) ended::

    PASS  rebuilt      5 of 5 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS overlap_refit: 31 passed; not applicable: frozen,
        antenna, levels

The layout is that of run 18 (commit f2eb1e7), which ``make signoff``
rebuilt from a clean clone with SIGNOFF PASS and every own check passing
(``runs/closure.rst``); commit 59e0c86 adds to it only the records, the
feed points and the figures of that run, and a bench check that catches
mutant 102. The figures of the README's table are those of the ``make
signoff`` run, recorded in ``runs/signoff.csv``, and the release run
compared its own with them (``record``).

.. list-table::
   :header-rows: 1

   * - figure
     - make signoff (run 18)
     - release run
   * - setup slack, func, SS
     - +80.5 ps
     - +80.5 ps
   * - hold slack, worst, FF
     - +8.9 ps
     - +8.9 ps
   * - static drop, worst rail
     - 2.09%
     - 2.09%
   * - power, workload at TT
     - 37.8 mW
     - 37.8 mW
   * - coverage, lines and branches
     - 100% and 100%
     - 100% and 100%
   * - mutants, all and control
     - 100% and 85%
     - 100% and 90%

The release run's bench already held the check that catches mutant 102,
so only mutants 104 and 109 survived it; commit d52f72f then added the
case that catches 109.

The annotated tag ``v1.0`` names commit 59e0c86 in the repository where
it was made. Later commits add a bench case that catches mutant 109, the
list of changes after the freeze and clarifications to the integration
notes; none of them changes the RTL, the constraints or the flow.

Closed: every target of the specification's limits and every own check
on run 18; review findings R1 to R41 except those marked open in the
design review (R36's chip straps, which the integration trial does not
build); the integration trial of the abstract with two copies, one
mirrored.

Open: the cell count is about twice the planned 50,000 (within the
ceiling), so the block has two lanes and six SRAMs; Pad is removed from
the derived stack beside M8, M9 and V7 to V9; SRAM timing and power rest
on typical-only views and are estimates; the DRC deck ran on a sample of
windows; mutant 104 (a ranker bank's clock gate held open) changes
nothing at the ports.
