Run 1: first layout of the full RTL
===================================

The first run took the two-lane RTL from synthesis to GDS in about three
minutes on eight threads. Synthesis gave 100,077 cells, and placement, the
clock tree and repair brought the block to 114,092 cells on a die of
227.328 x 152.550 um (74 M7 periods, aspect 1.4902).

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - setup WNS (ps)
     - hold WNS (ps)
   * - floorplan
     - 100,077
     - 52.2%
     -
     -
   * - placement
     - 105,740
     - 53.9%
     - -17.9
     - -10.2
   * - clock tree
     - 112,611
     - 56.3%
     - +32.4
     - +5.1
   * - global route
     - 114,092
     - 56.7%
     - +18.9
     - +6.3
   * - final, extracted
     - 114,092
     - 56.7%
     - +24.8
     - +4.6

Global routing reported an overflow of 570 (287 of it on M2) at 433
places, which detailed routing cleared with no violation. No SLVT cell was
needed.

Sign-off's power and drop checks were then run on this layout alone
(``--only power,ir``). The workload gave 38.1 mW at the typical corner, and
the static drop read 3.18% on VDD and 3.15% on VSS against the limit of
3%::

    fail drop/VDD: 3.178 % (at most 3), 22.2 mV at _112531_ (34.101, 110.43)
    fail drop/VSS: 3.146 % (at most 3), 22 mV at _126639_ (191.673, 95.04)

Only 9 of 242,518 supply pins were over the limit. They lie in the rows
beside the lane tables and beside stub buffer B, where the M6 straps stop
at the SRAM edges and so are fed from one die edge only. The SRAMs
obstruct M1 to M4 only, so the fix is to carry the M6 straps across them.

The run also showed that the die width rule of whole M7 periods does not
make the reserved bands symmetric: the platform's M7 tracks start 16 nm
from the west edge, so a mirrored copy had its tracks half a pitch off the
chip's grid. Later runs make the die narrower than the periods by twice
that offset.
