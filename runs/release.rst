Releases
========

Release 1.5
-----------

Release 1.5 is commit 8cd3b9d: the power recovery's gated base
(runs/power.rst) with the block at metal revisions 1 to 3, the three-lane
derivative and the compact build. Function, ports, ID, outlines,
floorplans, pins and every limit are those of release 1.4. Every
configuration in ``signoff/`` had first passed a whole sign-off run with
``--record``, each in a clean clone, with every own check passing apart
from the starting utilization of the block and the compact build, which
is listed (runs 23, D6, C7, E4 and R3-7).

The release runs were made in two clean clones of commit 8cd3b9d, two runs
at a time, each clone's runs one after the other, with ``THREADS=6`` and
sign-off at ``-j 4``:

- revision 3: ``make signoff-rev3 SIGNOFF_ARGS=--release`` rebuilt the
  block from synthesis to GDS and views, made revision 3 from the committed
  change list, and ran sign-off and the revision's own checks (88 minutes
  in all)::

      PASS  lock         2 of 2 items passed
      PASS  rebuilt      5 of 5 items passed
      PASS  frozen       4 of 4 items passed
      PASS  slack        36 of 36 items passed
      PASS  mutants      2 of 2 items passed
      PASS  goals        10 of 10 items passed
      PASS  record       21 of 21 items passed
      SIGNOFF PASS overlap_refit_rev3: 32 passed; not applicable: antenna,
          levels

- block: ``make signoff SIGNOFF_ARGS=--release`` in the same clone, on the
  block's build of that run (79 minutes): SIGNOFF PASS, 31 passed (lock 3
  of 3, rebuilt 5 of 5, goals 10 of 10, record 21 of 21 among them;
  frozen, antenna and levels not applicable).

- revision 2: ``make signoff-rev2 SIGNOFF_ARGS=--release`` in the same
  clone, after the block's run (79 minutes), on the block's build: it made
  revision 2 on the routed block and gave SIGNOFF PASS, 31 passed (lock 2
  of 2, frozen 4 of 4, goals 10 of 10, record 21 of 21 among them; rebuilt
  not applicable, since revision 2 lists no views, and antenna and levels
  not applicable). The target runs no own check on revision 2's
  layout; the block's own checks had run on its base. Release 1.4 had made
  no release run of revision 2.

- compact build: ``make signoff-compact SIGNOFF_ARGS=--release`` rebuilt
  it from synthesis to GDS and views in ``build/compact`` (76 minutes):
  SIGNOFF PASS, 31 passed (lock 3 of 3, rebuilt 5 of 5, goals 9 of 9,
  record 21 of 21 among them; frozen, antenna and levels not applicable).

- derivative: ``make signoff-lanes3 SIGNOFF_ARGS=--release`` in the second
  clone, after the compact run (93 minutes): SIGNOFF PASS, 31 passed (lock
  3 of 3, rebuilt 5 of 5, goals 10 of 10, record 21 of 21 among them;
  frozen, antenna and levels not applicable).

CI (``.ci/run``, with an empty HOME) passed all 18 steps in a third clean
clone of commit 8cd3b9d in 33.4 minutes, beside the revision 2 release
run.

The release bars took the project's own rows of ``signoff/pending`` (keyed
by an own check, not by a configuration) as the project's, and did not
count them as open. The own checks ran after each sign-off run on the same
layout. All passed on the derivative. On the block, revision 3 and the
compact build all passed except the floorplan check's starting
utilization, which reported OPEN from its listed row, as in the record
runs:

- block and revision 3: 49.5% of the core less the macros, against 52%
  within 2%;
- compact build: 70.8%, against the 73% within 2% of its area bound.

Release 1.5 therefore carries this item open. The outlines stay as
released, and the clock gates took the enable multiplexers of about 3,000
flops out of the netlist (runs/power.rst).

Neither clone's tree changed in the runs. Commit 8cd3b9d carries the
annotated tag ``v1.5`` where tags are carried. Each release run gave its
record run's figures again (record 21 of 21 against ``runs/signoff.csv``),
those in the table below among them. In every build, the one mutant that
survived is the ranker bank's clock gate held open (105, or 106 in
revision 3's numbering), which no bench at the ports can see (R64). The
power saved is against release 1.4's record runs (21, D5 and C6), with the
workload, the 2 mW per SRAM and sign-off's power check unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - block
     - revision 3
     - derivative
     - compact
   * - record run
     - 23
     - R3-7
     - D6
     - C7
   * - die area
     - 34,612.6 um2
     - 34,612.6 um2
     - 38,295.1 um2
     - 25,741.6 um2
   * - setup slack, SS
     - +28.3 ps
     - +28.3 ps
     - +37.5 ps
     - +26.5 ps
   * - hold slack, worst, FF
     - +11.1 ps
     - +11.1 ps
     - +12.4 ps
     - +10.3 ps
   * - port-register skew, both modes
     - 55.0 ps
     - 55.0 ps
     - 36.4 ps
     - 40.6 ps
   * - static drop
     - 1.39%
     - 1.39%
     - 1.66%
     - 1.32%
   * - power, workload at TT
     - 22.47 mW
     - 22.47 mW
     - 27.21 mW
     - 22.18 mW
   * - power in release 1.4
     - 37.70 mW
     - 37.70 mW
     - 42.95 mW
     - 37.21 mW
   * - power saved
     - 15.23 mW (40.4%)
     - 15.23 mW (40.4%)
     - 15.74 mW (36.6%)
     - 15.03 mW (40.4%)
   * - cell area
     - 16,462 um2
     - 16,462 um2
     - 18,288 um2
     - 16,059 um2
   * - wirelength
     - 717,362 um
     - 718,962 um
     - 806,341 um
     - 609,070 um
   * - mutants, all and control
     - 100% and 95%
     - 100% and 95%
     - 100% and 95%
     - 100% and 95%

Release 1.4
-----------

Release 1.4 is commit dcdbeb3: the block at metal revision 3, the
three-lane derivative and the compact build, all on the stack with Pad
(review finding R58, runs/stack_pad.rst). The compact build is the block's
RTL in an outline of 196.576 x 130.950 um (25,741.6 um2), 8,871.0 um2 or
25.6% less die than the block, closed at the block's limits (run C6,
runs/compact.rst). Every configuration in ``signoff/`` had first passed a
whole sign-off run on the stack with ``--record``, each in a clean clone,
with every own check passing (runs 21, D5, C6, E3 and R3-5). Revision 2
is not part of the release; its record run E3 passed on the same stack.

The release runs were made in two clean clones of commit dcdbeb3, two runs
at a time, each clone's two runs one after the other, with ``THREADS=6``
and sign-off at ``-j 4``:

- revision 3: ``make signoff-rev3 SIGNOFF_ARGS=--release`` rebuilt the
  block from synthesis to GDS and views, made revision 3 from the committed
  change list (49 spare cells, 294 pin edits, 102 nets routed, 0 router
  violations), and ran sign-off and the revision's own checks (73 minutes
  in all)::

      PASS  lock         2 of 2 items passed
      PASS  rebuilt      5 of 5 items passed
      PASS  frozen       4 of 4 items passed
      PASS  slack        36 of 36 items passed
      PASS  ir           2 of 2 items passed
      PASS  drc          3 of 3 items passed
      PASS  mutants      2 of 2 items passed
      PASS  goals        9 of 9 items passed
      PASS  record       21 of 21 items passed
      SIGNOFF PASS overlap_refit_rev3: 32 passed; not applicable: antenna,
          levels

  Every own check passed on the revision's layout (stack, M7 reservation,
  abstract, straps, rail ends, threshold share, floorplan, control
  outputs, spare islands with the used spares, scan shift through the
  revision's chains). The spare report gives the reach left near the
  register block as before, up to 50.3 um for NAND2.

- block: ``make signoff SIGNOFF_ARGS=--release`` in the same clone, on the
  block's build of that run (67 minutes): SIGNOFF PASS, 31 passed (lock 3
  of 3, rebuilt 5 of 5, goals 9 of 9, record 21 of 21 among them; frozen,
  antenna and levels not applicable), and every own check passed.

- compact build: ``make signoff-compact SIGNOFF_ARGS=--release`` rebuilt
  it from synthesis to GDS and views in ``build/compact`` (62 minutes):
  SIGNOFF PASS, 31 passed (lock 3 of 3, rebuilt 5 of 5, goals 8 of 8,
  record 21 of 21 among them; frozen, antenna and levels not applicable),
  and every own check passed on its layout.

- derivative: ``make signoff-lanes3 SIGNOFF_ARGS=--release`` in the second
  clone, after the compact run (80 minutes): SIGNOFF PASS, 31 passed (lock
  3 of 3, rebuilt 5 of 5, goals 9 of 9, record 21 of 21 among them;
  frozen, antenna and levels not applicable), and every own check passed.

Neither clone's tree changed in the runs. Commit dcdbeb3 carries the
annotated tag ``v1.4`` where tags are carried. Each release run gave its
record run's figures again (record 21 of 21 against ``runs/signoff.csv``),
those in the table below among them; in every build the
one mutant that survived is the ranker bank's clock gate held open (104,
105 in revision 3's and the derivative's numbering), which no bench at the
ports can see.

.. list-table::
   :header-rows: 1

   * - figure
     - block
     - revision 3
     - derivative
     - compact
   * - record run
     - 21
     - R3-5
     - D5
     - C6
   * - die area
     - 34,612.6 um2
     - 34,612.6 um2
     - 38,295.1 um2
     - 25,741.6 um2
   * - setup slack, SS
     - +86.5 ps
     - +86.5 ps
     - +79.1 ps
     - +66.7 ps
   * - hold slack, worst, FF
     - +3.9 ps
     - +3.9 ps
     - +6.6 ps
     - +11.2 ps
   * - power, workload at TT
     - 37.7 mW
     - 37.7 mW
     - 42.9 mW
     - 37.2 mW
   * - cell area
     - 17,114 um2
     - 17,114 um2
     - 19,000 um2
     - 16,385 um2
   * - wirelength
     - 727,635 um
     - 729,181 um
     - 816,432 um
     - 607,900 um
   * - mutants, all and control
     - 100% and 95%
     - 100% and 95%
     - 100% and 95%
     - 100% and 95%

Two release runs had been started early, in clean clones of commit
d2cc22f, before the records of runs 21, D5, C6 and R3-5 were committed.
The derivative's passed (SIGNOFF PASS, 31 checks, record 21 of 21, in 90
minutes). The compact build's was stopped by the machine's memory, with
three whole runs at once, before it gave a verdict; it gave none. Both
were run again on the release commit, above, with two runs at once.

Release 1.3
-----------

Release 1.3 is the block's base layers of release 1.2 (run 20) with metal
revision 3 (run R3-4, runs/metal_rev3.rst): CLEAR_ON_READ in CONFIG bit 8,
clear-on-read counters and ID 0x4F520003, made from spare cells. The
derivative stays at release 1.2; it has revision 3's bench (``make
bench-rev3`` at three lanes) but no revision 3 layout. Revision 3 was
first signed off with ``--record`` in a clean clone of commit 7af6404 (run
R3-4), and the block had passed ``make signoff`` in a second clean clone
of the same commit. In those clones, at commit 0c6032c, the release runs
were:

- revision 3: ``make signoff-rev3 SIGNOFF_ARGS=--release``, which found
  run R3-4's build up to date, ran ``signoff run
  signoff/overlap_refit_rev3.toml -j 4 --release`` and the own checks on
  the revision's layout (81 minutes, beside the block's run and CI)::

      PASS  lock         1 of 1 items passed
      PASS  rebuilt      5 of 5 items passed
      PASS  frozen       4 of 4 items passed
      PASS  slack        36 of 36 items passed
      PASS  ir           2 of 2 items passed
      PASS  drc          3 of 3 items passed
      PASS  mutants      2 of 2 items passed
      PASS  goals        9 of 9 items passed
      PASS  record       21 of 21 items passed
      SIGNOFF PASS overlap_refit_rev3: 32 passed; not applicable: antenna,
          levels

  and every own check passed (stack, M7 reservation, abstract, straps,
  rail ends, threshold share, floorplan, control outputs, spare islands
  with the used spares, scan shift with the revision's chains), with the
  spare report failing as it should on a list that leaves out a used
  spare.

- block: ``make signoff SIGNOFF_ARGS=--release``, on the build that had
  passed ``make signoff`` at commit 7af6404 (76 minutes)::

      PASS  lock         2 of 2 items passed
      PASS  rebuilt      5 of 5 items passed
      PASS  slack        36 of 36 items passed
      PASS  ir           2 of 2 items passed
      PASS  drc          3 of 3 items passed
      PASS  mutants      2 of 2 items passed
      PASS  goals        9 of 9 items passed
      PASS  record       21 of 21 items passed
      SIGNOFF PASS overlap_refit: 31 passed; not applicable: frozen,
          antenna, levels

  and every own check passed on the block's layout.

Neither clone's tree changed in the runs. Commit 0c6032c carries the
annotated tag ``v1.3`` where tags are carried. Revision 3's figures equal
those of run R3-4 and the base's, in the table below; mutant 105 (the
revision's numbering) and 104 (the block's) are the ranker bank's clock
gate held open, which no bench at the ports can see.

.. list-table::
   :header-rows: 1

   * - figure
     - revision 3, run R3-4
     - block, run 20
   * - setup slack, SS
     - +79.8 ps
     - +79.8 ps
   * - hold slack, worst, FF
     - +7.6 ps
     - +7.6 ps
   * - port-register skew, clk_core at SS
     - 9.4 ps
     - 9.4 ps
   * - static drop, worst rail
     - 2.00% (VSS)
     - 2.00% (VSS)
   * - power, workload at TT
     - 37.7 mW
     - 37.7 mW
   * - coverage, lines and branches
     - 100% and 100%
     - 100% and 100%
   * - mutants, all and control
     - 100% and 95% (105 survived)
     - 100% and 95% (104 survived)
   * - synthesized cells
     - 97,393 (patched copy)
     - 96,965
   * - frozen: base layers, placement, pins, outline
     - 0 changes each, 107 nets rerouted
     - not applicable

CI (``.ci/run``, clean clone of 0c6032c, empty HOME) passed all 16 steps
in 25.2 minutes beside the two release runs.

Release 1.2
-----------

Release 1.2 is commit 8777461, which holds both builds with spare-cell
islands, the metal-programmable revision (ID 0x4F520001, revision 0x01)
and the rail ends tied to the grid, on runs 20 and D4, with their records.
Each build was first rebuilt and signed off with ``--record`` in a clean
clone of commit cbf198e (runs/metal_base.rst). In those clones, at commit
8777461, the release runs were:

- block: ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=2``, which
  found run 20's build up to date, ran ``signoff run
  signoff/overlap_refit.toml -j 2 --release`` and the project's own
  checks (140 minutes, beside two other sign-off runs)::

      PASS  lock         2 of 2 items passed
      PASS  rebuilt      5 of 5 items passed
      PASS  slack        36 of 36 items passed
      PASS  ir           2 of 2 items passed
      PASS  mutants      2 of 2 items passed
      PASS  goals        9 of 9 items passed
      PASS  record       21 of 21 items passed
      SIGNOFF PASS overlap_refit: 31 passed; not applicable: frozen,
          antenna, levels

  and every own check passed (stack, M7 reservation, abstract, straps,
  rail ends, spare islands, threshold share, floorplan, scan shift,
  control outputs).

- derivative: ``make signoff-lanes3 SIGNOFF_ARGS=--release
  SIGNOFF_JOBS=2``, on run D4's build (157 minutes, beside the block's run
  and the ECO's sign-off)::

      PASS  lock         2 of 2 items passed
      PASS  rebuilt      5 of 5 items passed
      PASS  ir           2 of 2 items passed
      PASS  goals        9 of 9 items passed
      PASS  record       21 of 21 items passed
      SIGNOFF PASS overlap_refit_lanes3: 31 passed; not applicable:
          frozen, antenna, levels

  and every own check passed on the derivative's layout.

Commit 8777461 carries the annotated tag ``v1.2`` where tags are carried.
Its figures equal those of the record runs, in the table below.

.. list-table::
   :header-rows: 1

   * - figure
     - block, run 20
     - derivative, run D4
   * - setup slack, SS
     - +79.8 ps
     - +79.3 ps
   * - hold slack, worst, FF
     - +7.6 ps
     - +6.9 ps
   * - port-register skew, clk_core at SS
     - 9.4 ps
     - 9.8 ps
   * - static drop, worst rail
     - 2.00% (VSS)
     - 2.13% (VSS)
   * - power, workload at TT
     - 37.7 mW
     - 42.9 mW
   * - coverage, lines and branches
     - 100% and 100%
     - 100% and 100%
   * - mutants, all and control
     - 100% and 95% (104 survived)
     - 100% and 95% (105 survived)
   * - synthesized cells
     - 96,965
     - 108,813
   * - time of the clean-clone record run, build and sign-off
     - 66 minutes
     - 74 minutes

The revision 2 ECO of run 20 was signed off with its own configuration
(run E2, runs/metal_base.rst). It is not a release of its own: it shows
that the base of release 1.2 takes a metal-only change.

Release 1.1
-----------

Release 1.1 is commit d580f2d, which holds the block of release 1.0,
unchanged in its layout, configuration and views, and its three-lane
derivative with eight SRAMs, signed off on run D2. Both configurations
were run with the release bars at that commit, each in a clean clone that
first rebuilt its build from synthesis to GDS and views:

- block: ``make signoff SIGNOFF_ARGS=--release``, which rebuilt run 18's
  layout, ran ``signoff run signoff/overlap_refit.toml -j 3 --release``
  and the project's own checks::

      PASS  lock         2 of 2 items passed
      PASS  rebuilt      5 of 5 items passed
      PASS  slack        36 of 36 items passed
      PASS  ir           2 of 2 items passed
      PASS  mutants      2 of 2 items passed
      PASS  record       21 of 21 items passed
      SIGNOFF PASS overlap_refit: 31 passed; not applicable: frozen,
          antenna, levels

  and every own check passed (stack, M7 reservation, abstract, straps,
  threshold share, floorplan, scan shift, control outputs).

- derivative: ``make signoff-lanes3 SIGNOFF_ARGS=--release``, which
  rebuilt run D2's layout, ran ``signoff run
  signoff/overlap_refit_lanes3.toml -j 3 --release`` and the project's
  own checks on the derivative's layout::

      PASS  lock         2 of 2 items passed
      PASS  rebuilt      5 of 5 items passed
      PASS  ir           2 of 2 items passed
      PASS  goals        9 of 9 items passed
      PASS  record       21 of 21 items passed
      SIGNOFF PASS overlap_refit_lanes3: 31 passed; not applicable:
          frozen, antenna, levels

  and every own check passed, as for the block.

.. list-table::
   :header-rows: 1

   * - figure
     - block, release run
     - derivative, release run
   * - setup slack, SS
     - +80.5 ps
     - +80.8 ps
   * - hold slack, worst, FF
     - +8.9 ps
     - +7.5 ps
   * - port-register skew, clk_core at SS
     - 11.0 ps
     - 9.6 ps
   * - static drop, worst rail
     - 2.09% (VSS)
     - 2.82% (VSS)
   * - power, workload at TT
     - 37.8 mW
     - 42.9 mW
   * - coverage, lines and branches
     - 100% and 100%
     - 100% and 100%
   * - mutants, all and control
     - 100% and 95% (104 survived)
     - 100% and 95% (105 survived)
   * - synthesized cells
     - 99,380
     - 108,235
   * - time of the clean-clone run, build and sign-off
     - 85 minutes
     - 100 minutes

The derivative's record (``runs/signoff.csv``) was written by ``make
signoff-lanes3 SIGNOFF_ARGS=--record`` in a clean clone of commit 7abc2bd,
which ended in SIGNOFF PASS with every own check passing, and committed in
d580f2d. The annotated tag ``v1.1`` names commit d580f2d in the
repository where it was made.

Closed in 1.1: the derivative's targets and own checks on run D2, its
views proved rebuilt, the integration trial of both builds with the
chip's M7 straps (R36), and the review of the derivative's plan (R42 to
R45).

Open in 1.1, besides what release 1.0 left open: the derivative's VSS drop
of 2.82% rests on where the clock tree's buffers land beside the macros'
halos (run D1 read 3.19%); mutant 105, a ranker bank's clock gate held
open, changes nothing at the ports.

Release 1.0
-----------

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
