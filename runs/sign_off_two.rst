Sign-off of runs 9 to 11
========================

*Run 9* (commit 5ab847f) closed every failure of the first sign-off but
three, and the mutants check ran for the first time (30 of 30 caught, 18 of
20 in control logic). The bench had been written to the specification's
rule that scan_out is 0 in functional operation, and the stitched chains
broke it on every gate-level run::

    fail final/test=workload: ... ERROR at 5.954 ns: scan_out is 5df3 in
    functional operation at edge 4

The clock-pin slew was still over at TT (71.9 ps on 29 pins) with the leaf
buffer upsized, and the V1 corner rule (V1.S.3) kept 100 markers in the
sampled windows. The sdc check also refused zero delays on ports that the
limits give no budget in a mode.

*Run 10* (commit f6657b3) gates each chain's end with scan_en, gives each
SRAM clock pin a buffer beside its leaf's driver, bounds functional
outputs in shift mode instead of timing them, and limits the rail stacks
to four cut columns. Gate-level simulation, power, drop and clocks then
passed (26 of 28 checks). Two failed::

    fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0] ...
    fail rule/V1.S.3: 67 of 'Min. corner-to-corner spacing between two V1
        instances, both without a 5 nm M2 end-cap: 30nm' ...

The constrained check wants a delay on every input in every mode, so ports
without a budget get zero delays again, now allowed by port entries of the
project's own configuration. The V1 markers had moved from the strap edges
into the stacks: the generated M1-M2 via leaves only 2 nm of M2 beyond its
cuts. A fixed VIA12, whose M2 overhangs by 5 nm, left every rail stack
unbuilt (PSM-0069 on VDD, 514 parts cut off), so *run 11* (commit 88b86fc)
adds an M2 pad 5 nm past the cuts of each of the grid's 17,299 M1-M2 via
arrays instead.

.. list-table::
   :header-rows: 1

   * - sign-off of run
     - passed
     - failed
     - setup (ps)
     - hold (ps)
     - drop VDD / VSS
     - power (mW)
   * - 9
     - 22
     - gatesim, power, ir, drc, clocks, sdc
     - +34.1
     - +2.8
     - not run
     - not run
   * - 10
     - 26
     - constrained, drc
     - +22.2
     - +5.5
     - 2.48% worst
     - 38.5

*Run 11* (commit 88b86fc) passed 27 checks including DRC, with the M2
end caps in place; only sdc failed, on the zero latest delays::

    fail input_delay/func: scan_in[0] ...: [0, 0] ns against the mean clock
        arrival at SS (max above 0)

Run 12 gives those ports 10 ps against entries of 5 ps (sign_off_pass.rst).
