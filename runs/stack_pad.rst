Runs 21, D5, E3 and R3-5: the stack with Pad
=============================================

Up to release 1.3 the derived stack removed Pad with M8, M9 and V7 to V9
(review finding R58). From release 1.4 it keeps Pad, and the extraction
rules move Pad's patterns from level 10 to level 8 (commit 7aa8c87). Every
build shares the stack, so each configuration was built and signed off on
it again.

Extraction
----------

The block's routed layout of run 20 was extracted with the kit's
extraction tool on the old and the new set-up. Its DEF names a
non-default clock rule without an entry for Pad, which the new technology
LEF then refuses, so the rule was taken out of a copy of the DEF for this
test. Both set-ups extracted all 127,207 nets, and the two SPEF files were
equal byte for byte, because no shape stands on Pad. The segmentation fault
that release 1.0 gave as the reason for removing Pad was not seen.

Pins and floorplan
------------------

The first build of the block on the new stack (commit 7aa8c87) placed 309
of its 335 pins elsewhere: the pin placer reached 7,427 um of I/O
wirelength against 8,725 um in run 20. The block's and the derivative's
released floorplans must not change, so their pins are now taken from
lists that ``flow/pins/freeze_pins.py`` writes from the committed
abstracts (commit 025ee24). Both floorplans then equalled release 1.3's
but for the two Pad track lines of the DEF.

Layout
------

Through the clock tree the block's layout equalled run 20's. Global
routing differs with Pad in the layer set, and the repairs that follow it
took other paths: at commit 025ee24 the block ended with 116,524 cells and
4.2% SLVT. The revision ties' don't-touch mark (commit 217c060) then
changed the placement of a few tie cells as well. The layouts signed off
below are those of commit 2ca554a, whose views were refreshed from a clean
clone; the abstracts are unchanged, and the Liberty views and mode SDC
differ with the timing. The revision 3 change list, written again from
``eco/revision_3.eco`` on the new base, differs from release 1.3's only in
the name of the scan net that the spare flop joins.

Whole runs
----------

Every configuration in ``signoff/`` was then signed off on the new stack
with ``--record``, in clean clones beside the project's folder, and the
project's own checks ran on each layout:

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - commit
     - verdict
     - setup at SS
     - hold at FF
     - drop
     - power
   * - 21
     - block
     - 2ca554a
     - SIGNOFF PASS, 30 checks
     - +86.5 ps
     - +3.9 ps
     - 2.00%
     - 37.70 mW
   * - D5
     - three-lane derivative
     - dae3d2c
     - SIGNOFF PASS, 30 checks
     - +79.1 ps
     - +6.6 ps
     - 2.13%
     - 42.95 mW
   * - C6
     - compact build
     - 2c56713
     - SIGNOFF PASS, 30 checks
     - +66.7 ps
     - +11.2 ps
     - 1.77%
     - 37.21 mW
   * - E3
     - revision 2
     - 2ca554a
     - SIGNOFF PASS, 30 checks, frozen 0 changes
     - +86.5 ps
     - +3.9 ps
     - 2.00%
     - 37.70 mW
   * - R3-5
     - revision 3
     - 2ca554a
     - SIGNOFF PASS, 31 checks, frozen 0 changes
     - +86.5 ps
     - +3.9 ps
     - 2.00%
     - 37.71 mW

Sign-off's parasitics ran on the new set-up in every run (SS, TT and FF from
the derived rules), as did LVS and the DRC sample with Pad in the layer
map. Against release 1.3 the block's setup slack rose from +79.8 to
+86.5 ps and its hold slack fell from +7.6 to +3.9 ps, on a scan shift path
inside the solver; its port paths keep +9.8 ps. The derivative moved from
+79.3 and +6.9 ps to +79.1 and +6.6 ps. Every moved figure was recorded
again in ``runs/signoff.csv``.

Two runs were stopped by the machine's memory, not by a check: with three
whole runs at once, the kernel ended the sign-off processes of revisions 3
and 2, which had been given the higher kill priority. Both were run again
with at most two runs beside them (runs E3 and R3-5 above, 70 and 71
minutes). Revision 3's ECO placed 49 spare cells and routed 102 nets with
no violation; its own checks passed on its layout (``make rev3-checks``),
with the spare report failing as it should on a list that leaves out a
used spare. Revision 2's ECO moved the loads of revision bits 0 and 1 to
their spare ties with no violation.

