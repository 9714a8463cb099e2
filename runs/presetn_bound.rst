Run 13: the presetn bound
=========================

Run 13 (commit f61a3f9) was the first layout after the reset, APB and
write-queue changes, before the frame numbers. Setup missed by 3 ns on
every APB read data output::

    Startpoint: presetn (input port)
    Endpoint: apb_prdata[17] (output port clocked by pclk)
        -2989.83   slack (VIOLATED)

Commit bee63a3 had tightened the bound on presetn from a pclk period to a
core period, to match core_rst_n. In the flow's SDC scan_mode is free, so
the path from presetn through the scan bypass to the APB outputs is timed,
and a 1.134 ns bound less the 4 ns output budget cannot be met. The repair
then spent SLVT on the whole block to no effect (21.4% of cells against
5.6% in run 12). Commit 2c5fce4 restored the pclk period, which is the only
domain that samples presetn; run 14 then routed at +67.6 ps setup with
1.3% SLVT.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 14
   * - setup WNS, flow report
     - -2989.8 ps
     - +67.6 ps
   * - hold WNS, flow report
     - +7.3 ps
     - +5.5 ps
   * - SLVT share
     - 21.4%
     - 1.3%
   * - cells
     - 116,228
     - 113,895
