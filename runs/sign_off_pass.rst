Run 12: signed off
==================

Run 12 (commit 73d5061) is the same netlist as run 11 with latest delays
of 10 ps on the ports that have no budget in a mode. ``make all`` routed it
at +37.0 ps setup and +4.6 ps hold with no router violation, and the whole
sign-off run (``signoff run signoff/overlap_refit.toml -j 8 --record``)
ended::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS overlap_refit: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +44.8 ps
   * - hold slack, worst (func and shift, FF)
     - +4.4 ps
   * - skew at port registers
     - 16.6 ps
   * - clock-pin slew at TT
     - 30.7 ps
   * - clock latency
     - 245 ps
   * - power, workload at TT
     - 38.4 mW, of which 20.0 mW is the SRAMs (estimate)
   * - static drop, worst rail
     - 2.71% (18.9 mV)
   * - cells synthesized / placed
     - 99,422 / 119,142
   * - coverage, lines and branches
     - 99.2% and 99.4%
   * - mutants, all and control
     - 100% and 90%
   * - DRC markers of classes that stock blocks also show (not judged)
     - 80,359 in 74 of 368 windows

The project's own checks (``make checks``) passed on the same layout: M7
reservation in DEF, GDS and abstract (1,184 of 3,552 tracks free), strap
shares 19.3% on M6 and 18.5% on M7, SLVT 5.6%, floorplan and scan targets,
all 16 chains shifting, and no unknown control output after reset.

Not checked here: timing and power through the SRAMs rest on their
typical-only views; the DRC deck ran on a sample of windows; the review
findings R19 to R22 that are marked open in the design review.

A clean clone then ran CI (``.ci/run`` with an empty HOME) in about seven
minutes: 10 passed, 0 failed. Its first try failed the placement check,
because the scan output gates were made after the supplies were connected;
commit 567cc3a connects them at stitching, and the rebuilt final DEF is
byte for byte the signed-off one.
