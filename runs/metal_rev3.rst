Runs R3-1 to R3-4: revision 3, clear-on-read counters from spare cells
======================================================================

Revision 3 adds CONFIG bit 8 (CLEAR_ON_READ) and a read that clears a
counter (doc/interface.rst, Registers). It was made in the metal layers
alone on the block's routed database of release 1.2 (run 20), the base of
revision 2, with spare cells of the islands for every new gate and a spare
flop for the new register. The base's RTL, bench, scripts and layout are
unchanged; ``eco/revision_3.patch`` holds the RTL and bench change, and
``make rev3`` builds the revision beside the base in ``build/rev3``.

Change list
-----------

The change is written as gates in ``eco/revision_3.eco``: each gate names
an island kind, its inputs as new nets or as nets of the base netlist
(given with their RTL meaning there), and each base pin that moves to a new
net. ``eco/spare_pick.py`` picks the spares on the base's routed DEF,
nearest first and then by swaps that shorten the wires, the clock-tree leaf
nearest the spare flop, and the chain flop on that leaf nearest to it; it
writes ``eco/revision_3.changes`` (49 spares, 123 disconnections, 171
connections, 48 new nets). The function of the change:

- Counters. The six counters share one select into their clear terms,
  the base's register write. The change moves the six AO21 inputs of that
  select to a new net that is the register write or a counter read with
  CLEAR_ON_READ set, so each counter's own address decode clears it on a
  read as on a write. For the 11 low bits that count events (one for
  CROSSINGS, DROPPED and DEGENERATE, two for UNPAIRED and FORMAT, four for
  OVERFLOW), an OAI21 or OAI22 behind the flop's D adds the event of the
  read's edge after the clear.
- CONFIG. A CONFIG write out of reset loads bit 8 of the write data into
  the spare flop, which holds otherwise and is cleared by the core reset
  through its D input (the register has a synchronous reset). An AO22
  used as an AND removes the PSLVERR of the CONFIG write, and an OAI21
  puts the flop into read data bit 8 of a CONFIG read.
- ID. The revision tie of bit 1 gives its net to ``spare_revision_1``
  (TIEHI), so ID reads 0x4F520003.

.. list-table::
   :header-rows: 1
   :widths: 28 34 14 24

   * - function
     - spares (island)
     - kind
     - distance, um
   * - reset, a strong copy of ``rst_n``
     - c03_r06 inv_strong_0
     - INVx4
     - 1.6
   * - access in DECODE: start and known, aligned
     - c04_r07 nand2_0, c03_r07 nand2_1, c04_r07 nor2_0
     - NAND2, NAND2, NOR2
     - 3.5, 18.3, 11.1
   * - read armed: read, out of reset, CLEAR_ON_READ
     - c03_r06 nand2_1, c04_r06 nor2_1
     - NAND2, NOR2
     - 17.8, 4.5
   * - clear select of the six counters
     - c04_r06 aoi21_0, c04_r06 inv_strong_0
     - AOI21, INVx4
     - 12.1, 9.6
   * - read clear, and one per counter
     - c04_r06 nand2_1, c04_r05 inv_strong_0; c04_r05 nand2_1, c03_r05
       nand2_1, c03_r05 nand2_0, c04_r05 nand2_0, c04_r04 nand2_1,
       c05_r05 nand2_0
     - NAND2, INVx4, 6 x NAND2
     - 5.9, 4.2; 11.4, 18.7, 16.2, 6.8, 13.2, 16.0
   * - event of the read's edge, 11 low bits
     - 11 INVx1 and 11 OAI21 or OAI22 in c03_r04 to c05_r05
     - INV, OAI21, OAI22
     - 1.4 to 25.9
   * - CONFIG write decode
     - c04_r06 nand2_0, c03_r06 nand2_0, c04_r06 nor2_0, c04_r07 nand2_1,
       c03_r07 nand2_0
     - NAND2, NOR2
     - 5.4, 18.3, 13.1, 6.2, 20.9
   * - CLEAR_ON_READ next state, and the register
     - c04_r07 oai22_0; c04_r06 flop_1
     - OAI22, SDFHx1
     - 11.7; 9.8
   * - no PSLVERR on a CONFIG write
     - c04_r07 mux_0
     - AO22
     - 6.7
   * - CONFIG read data bit 8
     - c04_r07 inv_0, c04_r07 oai21_0
     - INV, OAI21
     - 3.8, 14.2
   * - ID bit 1
     - ``spare_revision_1``
     - TIEHI
     - 0.2

The distance is from the spare to the middle of the cells it joins. Every
island used lies between columns 3 and 5 and rows 4 and 7 of the spare
grid, around the register block. The spare flop:

- takes its clock from ``clknet_leaf_108_clk_core``, whose buffer stands
  2.0 um away (the nearest clk_core leaf);
- gets the core reset through its D input, as the RTL's synchronous reset
  gives it;
- joins scan chain 8 at position 95, in front of
  ``u_regs.det_floor[16]`` on the same leaf (3.1 um away), and takes that
  flop's scan enable; the revision's chain list
  (``build/rev3/scan_chains.tsv``) has it there, and chain 8 is one flop
  longer.

The list needed no hold fix (see Timing below), so no spare buffer was
used. Applied to revision 2's database instead of the base, the stage
stops before any edit (``make rev3-case-base``: ``spare_revision_1
already drives _017248_``), R51.

Runs
----

*R3-1*, first list (tree before commit 68c31ee). The ECO stage routed its
100 changed nets with no violation in 31 s, but the flow's timing of the
result read setup -281.1 ps, at ``u_regs.u_degenerate.count[0]``. The
path showed three causes: the list took ``rst_n`` from the base's INVx1
``rebuffer4620``, whose 14 loads grew by nine (37.4 fF, 335 ps slew, 166 ps
of delay); it fed a read clear into each counter's reset term through two
NAND2 levels per counter after a shared INVx4; and weak spares (NOR2xp33,
NAND2xp5) drove nets 20 um long between islands (slews of 190 to 235 ps)::

    14   37.4  334.7  166.1  576.2 v rebuffer4620/Y (INVx1_ASAP7_75t_L)
     2    8.3  201.3   83.0  750.0 ^ spare_c04_r06_nand2_1/Y (NAND2xp5_ASAP7_75t_L)
     2    9.4  188.4  123.9  935.5 ^ spare_c03_r04_nand2_1/Y (NAND2xp5_ASAP7_75t_L)
                            -281.1   slack (VIOLATED)

*R3-2*, the list before its scan entry (not committed). The reset now
comes from a spare INVx4 on the stronger ``rebuffer4630`` (one load more
there), and the read clear joins the counters where their write select
enters (the AO21s' A2), through one AOI21 and one INVx4 for all six
counters, so the counters' high bits gain two levels instead of four. The
flow's timing read setup +68.0 ps and hold +8.2 ps, the base's own worst
paths; the worst path of the change was +133.8 ps. Sign-off ``equiv``,
``rtl``, ``frozen`` and ``structure`` of that layout passed (20 minutes,
``--only``).

*R3-3*, the list of commit 22d3af8 as committed, with the spare flop in
chain 8. Timing at the flop: D +460.4 ps setup at SS and +35.0 ps hold at
FF, SI +887.6 ps and +40.3 ps, and ``u_regs.det_floor[16]``'s SI +27.0 ps
hold at FF in both modes. This is the revision's layout; sign-off of it
follows.

Timing of the touched paths
---------------------------

``make rev3-timing`` times, on the revision and on the base, every endpoint
that a changed net reaches (1,113, most of them through the reset net
``net4630``, which gained one load), at SS for setup and at FF for hold,
one corner a session (``build/rev3/reports/timing``). Worst slack by
register group, R3-3:

.. list-table::
   :header-rows: 1

   * - endpoints
     - setup at SS, base
     - setup at SS, revision 3
     - hold at FF, base
     - hold at FF, revision 3
   * - CROSSINGS, UNPAIRED, DROPPED, FORMAT, OVERFLOW, DEGENERATE (96 flops)
     - +299.6 ps (OVERFLOW)
     - +134.1 ps (DEGENERATE)
     - +32.0 ps
     - +32.0 ps
   * - ``u_regs.response_data`` (32; bit 8 is changed)
     - +381.8 ps (bit 8 +401.6 ps)
     - +343.3 ps (bit 8 +343.3 ps)
     - +29.3 ps
     - +29.3 ps
   * - ``u_regs.response_error``
     - +629.8 ps
     - +538.0 ps
     - +41.0 ps
     - +59.7 ps
   * - ``u_regs.det_floor`` (33 ends; bit 16's scan input is changed)
     -
     -
     - +36.0 ps
     - +27.0 ps
   * - CLEAR_ON_READ flop, D
     - not timed (tied)
     - +460.4 ps
     - not timed (tied)
     - +35.0 ps
   * - every endpoint reached
     - +95.9 ps (``u_solver.chi_square[0]``)
     - +95.9 ps, unchanged
     - +12.3 ps (``u_solver.out_tag[55]``)
     - +12.3 ps, unchanged

Per counter, setup at SS went from +307.2 to +134.1 ps (DEGENERATE), from
+299.6 to +170.3 ps (OVERFLOW), +310.8 to +219.2 ps (UNPAIRED), +346.2 to
+243.4 ps (FORMAT) and +356.3 to +251.5 ps (DROPPED). No endpoint's hold at
FF fell below +12.3 ps, the base's worst in that set; the hold of
``u_regs.det_floor`` fell from +36.0 to +27.0 ps, at the scan input that
the spare flop now drives.

*Clock of the spare flop.* ``make rev3-timing`` writes the flop's clock
figures beside the tables: leaf ``clknet_leaf_108_clk_core``, clock-pin
slew 34.6 ps at SS and 18.8 ps at FF, arrival 270.3 ps at SS. Its skew to
the 22 registers that launch into it is -1.8 to +2.1 ps at SS (-0.9 to
+0.6 ps at FF), and to the 98 that capture from it -3.2 to +2.2 ps (-1.6
to +1.1 ps), capture minus launch; ``u_regs.copy_write_data[8]`` -1.5 ps,
``u_regs.det_floor[16]`` -0.3 ps.

Layout detail
-------------

.. image:: metal_rev3.png

``make rev3-picture`` draws the window around the change from the
revision's DEF: the 49 used spares in red (the spare flop outlined), the
base cells on the changed nets in blue, the clock leaf buffer in yellow,
and the routed wires of 92 changed nets by layer (2,157 um in all; the
island tie nets and all but the flop's end of the clock net are left out).
The long wires are the reset net ``net4630`` and the scan enable
``net8951``, rerouted whole because each gained a pin. The picture is
generated; ``runs/metal_rev3.png`` is a copy of
``build/rev3/final/eco_revision_3.png``.

Sign-off (run R3-4)
-------------------

Run R3-4 is ``make all`` and then ``make signoff-rev3 SIGNOFF_ARGS=--record``
in a clean clone of commit 7af6404 (90 minutes, beside a sign-off of the
block). The clone rebuilt the base to the same final DEF as run 20, wrote
the same change list as the committed one, and made the revision's DEF
byte for byte equal to R3-3's. The whole sign-off run of
``signoff/overlap_refit_rev3.toml`` ended in SIGNOFF PASS (31 checks
passed; antenna and levels had nothing to judge, and record wrote the
configuration's rows in ``runs/signoff.csv``)::

    PASS  frozen       4 of 4 items passed
        base_layers: 0 changes
        placement: 0 changes
        pins: 0 changes
        outline: 0 changes
    PASS  equiv        6 of 6 items passed
        registers: 14507 of 14507 registers' next states proved equal to the synthesised netlist
    PASS  rebuilt      5 of 5 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
        drop/VSS 2.0041 % (at most 3), 14 mV at clkbuf_leaf_12_clk_core (78.948, 54.54)
    PASS  mutants      2 of 2 items passed
        control: 95 % (at least 70), 19 of 20 caught
    SIGNOFF PASS overlap_refit_rev3: 31 passed; not applicable: antenna, levels, record

*Frozen.* The check's figures are 1 cell added and 1 removed, none moved
or resized, and 107 nets rerouted. The one of each is the revision tie of
bit 1, whose output is open in the revision, and its spare, whose output
was open in the base; revision 2 counted two of each for its two bits. It names no cell, so the configuration has
no ``except``.

*Equivalence.* The revision's netlist was compared with the synthesis of
the patched copy (97,393 cells) and every register's next state, clock and
reset proved equal, the spare flop's among them: equivalence paired it
with ``u_regs.clear_on_read`` with no setting, and no register rests on
random cycles. ``rtl`` proved 12,970 of 14,507 registers against the RTL
and found no difference in 64 random runs of 20,000 cycles for the rest,
lane pipeline registers (``g_lane[0].u_lane.stage2_wphi`` and others) as in
the base.

*Bench and mutants.* Every bench run of the patched copy passed, with the
clear-on-read tests in ``test=apb,clear_on_read``, and so did gate
simulation of both netlists. Coverage was 100% of lines and branches.
Mutants: 30 of 30 and 19 of 20 caught. Of the draw, mutant 90 is in the
new logic (``register_read`` with ``start & register_hit`` stuck at 1) and
was caught by ``test=apb,clear_on_read``; the survivor is 105, the ranker
bank's clock gate held open, as in the base. Sign-off's fault (the
asynchronously asserted reset) was caught by the clear-edge sweep of the
same run.

*Targets.* Timing and drop are the base's: setup +79.8 ps at SS and hold
+7.6 ps at FF with the same uncertainty and OCV, port skew 9.4 ps, clock
slew 28.4 ps, drop 2.00% (VSS) at 37.7 mW; every port budget holds.
``make rev3-checks`` in the same clone passed every own check on the
revision's layout: M7 reservation (1,184 of 3,552 tracks free, in DEF,
GDS and abstract), strap shares 19.3% and 18.5%, rail ends 1.317 um at
most, scan shift through all 16 chains (chain 8 with 961 flops), control
outputs, threshold share, and the floorplan of the base, which the change
keeps. The spare report lists the 48 island spares used and gives the
reach left for each kind:

.. list-table::
   :header-rows: 1

   * - kinds
     - farthest row position from a free spare, after the change
   * - aoi22, buf, buf_strong, clock_gate, flop, tie_high, tie_low, xor2, xnor2
     - 20.7 to 21.9 um (unchanged)
   * - aoi21, inv, inv_strong, nor2
     - 28.7 to 29.7 um
   * - mux, oai22
     - 37.1 and 38.0 um
   * - oai21, nand2
     - 48.5 and 50.3 um

The farthest positions lie around the register block, where the change
took the nearby spares, against the 25 um planned for an unused grid.
``make rev3-case-spares`` shows the report failing when the list leaves
out one used spare.

*DRC.* Sign-off's deck ran on 74 of the die's 368 windows and found no
violation. ``eco/drc_windows.py`` on that run's windows, with the window
taken as the extent of its vias, finds wires of the changed nets in 10 of
them: window 36 (78.4 to 89.6 um, 104.1 to 114.8 um) over the counters
holds 37 changed nets, windows 44 and 45 over the register decode hold 15
and 24, window 17 holds 21, and six more hold parts of the rerouted long
nets. The router's own check of the ECO (``eco_spares_drc.rpt``) has no
violation on the 102 nets it routed.
