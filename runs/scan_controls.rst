Runs 2 to 5: constraints on the scan controls
=============================================

The flow SDC of run 1 bounded scan_en and scan_mode with a set_max_delay
and no clock, which left the 14,950 scan-enable pins of the placed block
unconstrained, so the CI flow stopped after global placement. Three
attempts followed.

*Run 2* gave both controls an input delay on clk_core and pclk. Through the
reset bypass, scan_mode then reached the APB outputs, whose 4 ns output
budget on pclk met the one-period bound between the clocks::

    Startpoint: scan_mode (input port clocked by clk_core)
    Endpoint: apb_prdata[28] (output port clocked by pclk)
       1134.00 1134.00   max_delay
      -4000.00 -2866.00   output external delay
              -3017.98   slack (VIOLATED)

Repair then spent 5,413 SLVT cells on paths that could not close.

*Run 3* held scan_mode at 0 and gave the scan ports their shift-mode
budgets of 4 ns, which the flow timed at the 1.134 ns core period
(scan_in[5] to a finder table flop, -3082 ps). The scan ports now keep
their functional-mode bounds in the flow, since their 4 ns budgets belong
to the 10 ns shift clock, which sign-off times in its own mode.

*Run 4* kept scan_mode at 0 by case analysis. Synthesis then reported the
clock out of reach::

    [FLOW-040] 90608 cells, 14955 of them registers, area 17711.4; the clock
    of 1134 ps is missed by 1162 ps, by an estimate of the layout

and built the solver's products with ripple-carry adders. Placement started
1.02 ns short, and the routed block ended at -37.8 ps with 22% SLVT cells.
Synthesis runs that changed one constraint at a time showed that the case
analysis on scan_mode alone caused it: with scan_mode bounded instead, the
same RTL met the clock with 5 ps to spare at 98,950 cells.

The same run also showed apb_penable reaching the APB outputs through the
completion gate in 1.76 ns, against 1.70 ns left by the 4 ns budgets on
both sides. Read data and error are held only in the completing cycle, so
they no longer pass that gate.

*Run 5* times scan_en from clk_core, bounds scan_mode, and has the APB
change.

.. list-table::
   :header-rows: 1

   * - run
     - synthesis
     - placement WNS (ps)
     - final WNS (ps)
     - final hold (ps)
     - SLVT
   * - 2
     - met
     - -3152
     - -3066
     - -1.8
     - 4.6%
   * - 4
     - 1162 ps short
     - -1016
     - -37.8
     - +4.9
     - 22.1%
   * - 5
     - met, 5 ps
     -
     - +30.1
     - +6.6
     - 0%

Run 5 placed at -66.1 ps, which the clock tree and repair took to +29.6 ps;
global routing reported an overflow of 780 tracks on 698 gcell edges and
detailed routing ended with no violation. The die is 227.296 x 152.280 um
(aspect 1.4926) with the symmetric M7 tracks.
