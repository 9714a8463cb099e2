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
