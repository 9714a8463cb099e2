Power recovery
==============

Release 1.4 draws 37.70 mW under the workload at TT (block run 21), 37.21 mW
in the compact outline (run C6) and 42.95 mW in the three-lane derivative
(run D5). The target of release 1.5 is at least 10% less in every build, at
unchanged function, outline and timing, with sign-off's power check as it is
and 2 mW an SRAM still counted.

Where the power goes
--------------------

The figures below are from the block's release run of commit dcdbeb3
(``make signoff SIGNOFF_ARGS=--release`` in a clean clone, which gave run
21's figures again). ``make power-breakdown`` reads sign-off's power table
(``power/instances.tsv``), its activity of the final netlist and the routed
netlist, and traces every flop's clock back to a clock gate or a port.
``make power-activity`` counts register groups and SRAM accesses in the
simulator on the RTL of the same commit, under the bench's workload (10,912
cycles after the core reset). Sign-off's workload covers the whole bench
run, table loads and APB reads included, so the lanes stand idle in three
quarters of its cycles.

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - mW
   * - flops
     - 14,504
     - 10.228
   * - clock gates
     - 5
     - 0.003
   * - clock-tree buffers
     - 551
     - 3.994
   * - hold buffers
     - 8,014
     - 0.248
   * - other repair buffers
     - 15,411
     - 1.068
   * - combinational
     - 77,897
     - 2.133
   * - SRAMs, by their views
     - 6
     - 8.028
   * - spares and ties
     - 1,905
     - 0.002
   * - SRAM allowance, 2 mW each
     - 6
     - 12.000
   * - sign-off total
     -
     - 37.705

A flop's clock pin takes 0.64 fJ an edge (the median of flops whose data
never changed), which is 1.13 uW for a flop clocked in every cycle. The
6,812 flops on the free clk_core tree draw 7.55 mW and the free tree 3.09
mW of the 3.99 mW of clock buffers, against 0.90 mW for the 4,592 flops
behind the five gates of release 1.4.

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - mW
     - with an enable multiplexer
     - clock gate (share of cycles clocked)
   * - u_finder_a, u_finder_b
     - 2,482 each
     - 2.73, 2.75
     - 2,474 each
     - none
   * - g_lane[0], g_lane[1]
     - 1,504 each
     - 0.60 each
     - 823 each
     - lane gate (25.7%)
   * - u_solver
     - 4,184
     - 1.61
     - 0
     - datapath gate on 4,032 flops (24.1%)
   * - u_ranker
     - 1,052
     - 0.61
     - 12
     - bank gates on 560 flops (3.1%)
   * - u_matcher
     - 401
     - 0.45
     - 251
     - none
   * - u_stub_a, u_stub_b
     - 263 each
     - 0.29, 0.28
     - 262 each
     - none
   * - u_regs, u_apb, reset synchronizers
     - 369
     - 0.31
     - 252
     - none

Each SRAM's view charges the same energy at every clock edge, access or
not (1.345 pJ an edge for the 64x256 macro). The stub buffers' SRAMs are on
the free clock and the lane SRAMs on the lane gate.

.. list-table::
   :header-rows: 1

   * - SRAM
     - mW by its view
     - clock edges
     - reads
     - writes
   * - u_stub_a.u_ram, u_stub_b.u_ram
     - 2.51, 2.53
     - 10,955
     - 480
     - 480
   * - g_lane[0] and g_lane[1] geometry
     - 0.75 each
     - 2,817 and 2,815
     - 1,920
     - 46 and 52
   * - g_lane[0] and g_lane[1] weight
     - 0.74, 0.75
     - 2,817 and 2,815
     - 1,927
     - 32

Edges are from sign-off's netlist activity, reads and writes from the
simulator. The two agree on every read and write. The netlist run has 43
edges more, from the reset, during which the lane gates stand open. The
geometry writes and the weight reads above 1,920 are the table loads and
the APB table reads of the workload.

Register groups
---------------

A group is clocked in a cycle if its clock passes an edge, loaded if the
RTL's condition lets it take a new value, and changed if any bit changes.
Shares are of the 10,912 cycles. Where two figures are given, they are the
two finders or the two stub buffers, which see different traffic (stream
A's trailer comes three cycles ahead of B's, so B always fills the same
table half).

.. list-table::
   :header-rows: 1

   * - register group
     - flops
     - clocked
     - loaded
     - changed
   * - finder word register
     - 72
     - 100%
     - 23.1%
     - 23.1%
   * - finder stub slot, each of 4
     - 64
     - 100%
     - 8.8%
     - 8.8%
   * - finder table half 0
     - 848
     - 100%
     - 11.0%, 22.0%
     - 11.0%, 22.0%
   * - finder table half 1
     - 848
     - 100%
     - 11.0%, 0%
     - 11.0%, 0%
   * - finder valid and complete bits
     - 80
     - 100%
     - 18.7%
     - 18.7%
   * - finder crossing record
     - 336
     - 100%
     - 1.1%
     - 1.1%
   * - matcher merge lists
     - 96
     - 100%
     - 4.4%
     - 3.6%
   * - matcher share matrix and merged bits
     - 84
     - 100%
     - 22.0%
     - 8.1%
   * - matcher pairing and schedule
     - 60
     - 100%
     - 100%
     - 21.2 to 24.2%
   * - matcher crossing record
     - 123
     - 100%
     - 1.1%
     - 1.1%
   * - stub write queue entry
     - 262
     - 100%
     - 0%, 1.1%
     - 0%, 1.1%
   * - lane captured hits
     - 466
     - 25.4%
     - 2.2%
     - 2.2%
   * - lane stages 1 to 3 and products
     - 663
     - 25.4%
     - 25.4%
     - 19.8 to 22.0%
   * - lane sums, radius and result tag
     - 353
     - 25.4%
     - 2.2 to 19.8%
     - 2.2 to 15.4%
   * - solver stages 1 to 3, 5 and 6
     - 1,483
     - 24.2%
     - 24.2%
     - 6.6%
   * - solver stage 4 and result flags
     - 775
     - 24.2%
     - 24.2%
     - 22.0%
   * - solver divider stages
     - 649
     - 24.2%
     - 24.2%
     - 17.6%
   * - solver tag stages
     - 1,067
     - 24.2%
     - 24.2%
     - 24.2%
   * - solver output registers
     - 141
     - 100%
     - 100%
     - 6.6%
   * - ranker entry stage
     - 210
     - 100%
     - 100%
     - 19.8%
   * - ranker bank entries, each
     - 276
     - 2.7%
     - 2.7%
     - 2.7%
   * - ranker output register
     - 256
     - 100%
     - 100%
     - 5.5%
   * - register block
     - 275
     - 100%
     - 100%
     - 16.4%

With three lanes the same count (14,307 cycles) gives each lane SRAM 1,920
reads in 2,772 lane-clock edges, the stub SRAMs 720 reads and 720 writes in
every cycle, and the solver stages a refit in 6.7% of the cycles.

Reducible power
---------------

The power that can go if each group or SRAM were clocked only in the cycles
in which it loads or is accessed, by the flop and SRAM energies above,
ranks as follows (block, mW):

.. list-table::
   :header-rows: 1

   * - source
     - reducible
   * - stub buffer SRAMs, clocked in every cycle for 8.8% accesses
     - 4.33
   * - finder table halves
     - 3.40
   * - finder crossing records
     - 0.75
   * - lane SRAMs, clocked with the lane for 70% accesses
     - 0.70
   * - stub write queue entries
     - 0.59
   * - finder stub slots
     - 0.53
   * - solver stages, clocked with the whole pipeline (24.2%) for one
       refit a stage (4.4%)
     - about 0.9
   * - matcher crossing record and merge lists
     - 0.24
   * - lane captured hits
     - 0.24
   * - ranker output register and entry stage (only its changes)
     - 0.46
   * - finder word registers, valid bits and the rest
     - under 0.5

Each gated flop also takes its share of the free tree's leaf buffers away,
about 0.45 uW a flop. Together the list comes to about 12 mW, of which
about 5.0 mW is in the SRAMs. The clock gates of doc/plan.rst (Clocks,
resets and modes) take the SRAMs, the finder tables, slots and crossing
records, the write queues, the solver stages, the matcher's records, the
lanes' captured hits and the ranker's entry stage and output register. The
finder word registers stay on the free clock because their enable is the
valid port itself, and the valid bits, the matcher's share matrix and the
register block stay there because they change often or are few.

Clock gates
-----------

The gates of doc/plan.rst (Clocks, resets and modes) went into the RTL at
commit 523ec3f: a gate in each SRAM wrapper, enabled by the SRAM's own
enable, and gates for the finder slots, table halves and crossing record,
the matcher's merge lists and crossing record, the write queue entries,
the lanes' captured hits, the ranker's entry stage and output register,
and one for each of the eleven solver stages. The registers behind them
lost their enable multiplexers, so synthesis gives 92,757 cells against
96,965, with the same 14,504 registers and 43 clock gates against 5. The
compact build's three flow options and its hold floor of 10 ps now apply
to every build (commit a204da3), and an SRAM gate's clock pin takes the
SRAM's place two tree levels above its leaf.

``make power-activity`` on the gated RTL gives the clocked shares below
(block, of the 10,912 cycles of the workload, loads as before).

.. list-table::
   :header-rows: 1

   * - register group or SRAM
     - clocked in release 1.4
     - clocked now
   * - finder stub slot, each of 4
     - 100%
     - 8.8%
   * - finder table halves
     - 100%
     - 0 to 22.0%
   * - finder crossing record, matcher crossing record (its gated part)
     - 100%
     - 1.1%
   * - matcher merge lists
     - 100%
     - 4.4%
   * - stub write queue entry
     - 100%
     - 0 and 1.1%
   * - lane captured hits
     - 25.4%
     - 2.2%
   * - solver stages 1 to 11, each
     - 24.2%
     - 4.4%
   * - ranker entry stage
     - 100%
     - 4.4%
   * - ranker output register
     - 100%
     - 5.5%
   * - stub buffer SRAM edges
     - 100%
     - 8.8%
   * - lane SRAM edges
     - 25.4%
     - 18.0 to 18.1%

The finder word registers, valid and complete bits, the matcher's share
matrix, pairing and schedule state, the solver's output registers and the
register block stay on the free clock. The derivative's count (14,307
cycles) gives the solver stages 5.0% each and the stub SRAMs 10.1%.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it decided
   * - T1
     - The gated RTL of the plan, before its commit, taken to GDS in all
       three builds. Sign-off's power, slack and clocks of the block gave
       22.57 mW, setup +25.3 ps and hold +12.2 ps. The compact build's ECO
       left a hold end at 9.7 ps, so the ECO got a second round (commit
       4e161a8), which brought it to 10.0 ps. The compact build's pins
       moved with the new netlist, because that build placed its own, so
       they were frozen from its released abstract (commit 480d772).
   * - 22
     - The block's whole run with ``--record`` on 58d94a8 failed only in
       electrical: one SRAM gate's output had a slew of 327.5 ps at SS,
       over the Liberty limit of 320 ps, because the ICGx1 drove the wire
       to the macro's clock pin alone. Its other 29 checks passed,
       mutants at 100% and 95% among them. The compact build's run on
       95c520c was stopped for the same cause. Each SRAM pin now gets a
       buffer beside its gate (commit 2132cbe).
   * - 23
     - The block's whole run with ``--record`` on 288a430 in a clean clone
       passed (30 checks), and every own check passed but the starting
       utilization, which is listed as open (below).
   * - D6
     - The derivative's whole run with ``--record`` on 288a430 in a clean
       clone passed (30 checks), and every own check passed.
   * - R3-6
     - Revision 3 made again on run 23's base from the committed change
       (288a430): the spare picker chose spares across the die, and the
       whole run failed equivalence on 104 registers of the finders and
       electrical on the slew of far spares, then was stopped. The change
       names base nets by the cells that drive them in the routed
       netlist, and the gated synthesis had given other cells those
       names. ``eco/anchor_match.py`` found the cells of the new base
       whose logic gives the old anchors' values, and the change was
       anchored to them (commits 658f66a and 3ff4b8e).
   * - R3-7
     - Revision 3 from the re-anchored change (commit 3ff4b8e, in the
       clone of run 23) passed its whole run with ``--record`` (31
       checks): frozen 4 of 4 with 0 changes to base layers, placement,
       pins and outline, equivalence with the patched copy's synthesis,
       setup +28.3 ps, hold +11.1 ps, 22.47 mW, mutants 100% and 95%, and
       every own check of ``make rev3-checks`` passing but the starting
       utilization, listed as open.
   * - E4
     - Revision 2 made again on run 23's base (commit 228c243, in the
       clone of run 23) passed its whole run with ``--record`` (30
       checks), with frozen 4 of 4 (base layers, placement, pins and
       outline unchanged); its bench, which reads ID 0x4F520002, passed.
   * - C7
     - The compact build's whole run with ``--record`` on 228c243 (the
       views of 288a430 and revision 3's first remake) in a clean clone
       passed (30 checks). Its own floorplan check failed on the starting
       utilization (70.8% against 73% within 2%), for the block's cause,
       and stopped the own checks there; with the item listed as open in
       ``signoff/pending`` every own check passed on the same layout.

Block
-----

Run 21 is release 1.4 (commit 2ca554a) and run 23 the gated block
(commit 288a430), both from whole sign-off runs at TT under the same
workload, with 2 mW an SRAM in the macro power.

.. list-table::
   :header-rows: 1

   * - figure
     - run 21
     - run 23
   * - workload power
     - 37.70 mW
     - 22.47 mW (40.4% less; goal at most 33.9 mW)
   * - clock, sequential, combinational
     - 4.00, 10.23, 3.45 mW
     - 1.62, 3.17, 2.72 mW
   * - macro, leakage
     - 20.03, 0.97 mW
     - 14.96, 0.93 mW
   * - cells after synthesis, placed and routed
     - 96,965 and 118,287
     - 92,757 and 110,952
   * - cell area
     - 17,113.5 um2
     - 16,461.8 um2
   * - hold buffers
     - 8,014
     - 5,432
   * - flops behind a gate that the workload stops
     - 4,592 of 14,504 (31.7%)
     - 13,373 of 14,504 (92.2%)
   * - stub SRAM clock edges for 960 accesses, each
     - 10,955
     - 960
   * - lane SRAM clock edges for about 1,960 accesses, each
     - 2,815 to 2,817
     - 1,959 to 1,972
   * - setup slack at SS, hold slack at FF
     - +86.5 ps, +3.9 ps
     - +28.3 ps, +11.1 ps
   * - port-register skew, clock-pin slew at TT
     - 7.8 ps, 29.3 ps
     - 55.0 ps, 25.2 ps
   * - static drop
     - 2.00%
     - 1.39%

Power by kind in run 23 (``make power-breakdown``): flops 3.17 mW,
clock gates 0.02 mW, clock-tree buffers 1.60 mW (the free tree 0.88 mW),
hold buffers 0.09 mW, other repair buffers 0.85 mW, combinational logic
1.78 mW and the SRAMs' views 2.96 mW. The 1,039 flops left on the free
clk_core tree draw 1.18 mW, against 7.55 mW for 6,812 in run 21.

Setup slack fell from +86.5 ps to +28.3 ps because the ECO now returns
SLVT cells to LVT while the routed setup slack stays above 15 ps (2,156
of 2,159 went back). The port-register skew rose from 7.8 ps to 55.0 ps
(52.3 ps in functional mode at SS, against the limit of 56.7 ps), at
u_regs.copy_write_data[2], the first flop of a scan chain, which the chain
order by clock leaf put on a leaf 52 ps behind the mean of the port
registers. The check passes with 4.4 ps to spare in functional mode.

Derivative
----------

Run D5 is release 1.4 (commit dae3d2c) and run D6 the gated derivative
(commit 288a430). Only D5's total and its recorded figures were kept, so
its power by kind and its hold buffers are not given.

.. list-table::
   :header-rows: 1

   * - figure
     - run D5
     - run D6
   * - workload power
     - 42.95 mW
     - 27.21 mW (36.6% less; goal at most 38.6 mW)
   * - clock, sequential, combinational
     - not kept
     - 1.60, 3.24, 2.86 mW
   * - macro, leakage
     - not kept
     - 19.52, 1.21 mW
   * - cells after synthesis, placed and routed
     - 108,813 and 130,651
     - 104,065 and 123,067
   * - cell area
     - 18,999.6 um2
     - 18,287.9 um2
   * - hold buffers
     - not kept
     - 6,626
   * - flops behind a gate that the workload stops
     - not kept
     - 15,401 of 16,537 (93.1%)
   * - stub SRAM clock edges for 1,440 accesses, each
     - every cycle
     - 1,440
   * - lane SRAM clock edges for about 1,960 accesses, each
     - with the lane gate
     - 1,957 to 1,963
   * - setup slack at SS, hold slack at FF
     - +79.1 ps, +6.6 ps
     - +37.5 ps, +12.4 ps
   * - port-register skew, clock-pin slew at TT
     - 8.9 ps, 30.9 ps
     - 36.4 ps, 25.6 ps
   * - static drop
     - 2.13%
     - 1.66%

Compact build
-------------

Run C6 is release 1.4 (commit 2c56713) and run C7 the gated compact build.
Its flow options were already those now used by every build, so the
change is the clock gates alone, with the pins frozen from its released
abstract.

.. list-table::
   :header-rows: 1

   * - figure
     - run C6
     - run C7
   * - workload power
     - 37.21 mW
     - 22.18 mW (40.4% less; goal at most 33.4 mW)
   * - clock, sequential, combinational
     - 3.82, 10.22, 3.15 mW
     - 1.45, 3.20, 2.58 mW
   * - macro, leakage
     - 20.02, 0.93 mW
     - 14.95, 0.92 mW
   * - cells after synthesis, placed and routed
     - 96,965 and 110,664
     - 92,757 and 106,370
   * - cell area
     - 16,385 um2
     - 16,058.7 um2
   * - hold buffers
     - 4,159
     - 4,103
   * - setup slack at SS, hold slack at FF
     - +66.7 ps, +11.2 ps
     - +26.5 ps, +10.3 ps
   * - port-register skew, clock-pin slew at TT
     - 11.7 ps, 30.4 ps
     - 40.6 ps, 30.0 ps
   * - static drop
     - 1.77%
     - 1.32%

Setup slack fell here too, because C7 returned every SLVT cell (2,458) to
LVT while the flow's routed setup slack stayed above 15 ps.

Release
-------

Release 1.5 is commit 8cd3b9d, on the gated base of these runs. Its
release runs rebuilt each build in a clean clone and gave the figures of
runs 23, D6, C7, E4 and R3-7 again, power among them (record 21 of 21 in
each, release.rst).
