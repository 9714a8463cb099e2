First whole sign-off and runs 6 to 9
====================================

The first whole sign-off run took the layout of run 5 (commit e7ea006).
Bench, coverage, design, size, sdc, constrained, equiv, rtl, crossings,
gatesim, LVS, routing, antenna, grid, placement, macros, electrical, power
and the drop all passed; the static drop read 2.11% on VDD and 2.29% on VSS
after the M6 straps were carried across the SRAMs (commit f3bf12f). Six
items failed:

.. list-table::
   :header-rows: 1

   * - check
     - failure
     - cause
     - fix
   * - structure
     - 16 scan outputs with two drivers
     - the stitch moved each scan output to its chain but left the port
       buffer that the placer had put on the old tie net
     - the stitch removes the old port net with its buffer and tie cell
   * - structure
     - 10 unread inputs, fa_data and fb_data bits 71:67
     - tag bits 7:3 are ignored by the specification
     - listed under ``[[allow]]`` with that reason
   * - slack
     - hold in shift mode, -33 ps at SS on 7 paths from scan_in
     - the flow never timed the chain ends for hold
     - the flow times the scan ports from the clock edge with no budget
   * - exceptions
     - 10 exceptions on scan ports in func mode and on functional ports in
       shift mode matched no path
     - case analysis disables those paths
     - ports without a budget in a mode get plain zero delays
   * - clocks
     - clock-pin slew 93.7 ps at TT on 38 register pins (limit 60)
     - each SRAM clock pin (25 fF) was hung on the nearest leaf of the
       tree, loading that leaf's buffer
     - the leaf that takes an SRAM gets the strongest tree buffer
   * - drc
     - V6.S.1-2-3 (23,002 markers in the sampled windows) and V1.S.3 (96)
     - the rails' via stacks to the M7 straps used the default cut pitch
     - the rail stacks take the same cut pitch as the strap vias

The mutants check could not start, because a variable part-select on the
left of an assignment in the matcher came out of the mutation reader in a
form that the simulator read differently; commit ca03d27 writes it at
constant indices.

Run 6 gave each SRAM a buffer of its own for the clock instead. That
delayed the SRAM clocks, and the hold repair after the tree grew to 5,987
buffers; the solver's product stages ended 43 ps short after routing, and
the ECO had to reroute 11,633 nets. Run 7 repeated it with one SRAM buffer
chained behind another and was stopped. Run 8 upsized the leaf buffer
instead and routed at -8.5 ps; its ECO then lost 10.5 ps, because it
repaired against placement estimates rather than the extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - route WNS (ps)
     - after ECO (ps)
     - hold (ps)
   * - 6
     - a buffer for each SRAM clock
     - -43.0
     - stopped
     - +6.0
   * - 8
     - leaf buffer upsized
     - -8.5
     - -19.0
     - +1.3

Run 9 repairs before routing with a setup margin of 50 ps, and the ECO
repairs against the extracted parasitics.
