Integration notes
=================

The block is handed over as GDS, a LEF abstract, Liberty views at the slow
and fast corners, a gate-level netlist, SPEF for each corner, the SDC of
each mode, and the stack script that derives the seven-layer technology
set-up. ``make views`` builds all of them from a clean checkout; the README
lists where they land.

Placement
---------

The processor holds two copies, one per overlap ring. Each copy must be
placed so that its west edge lies on an M7 track period boundary of the
chip: the block's M7 tracks start 0.016 um from its west edge with a pitch
of 0.064 um, so the block origin must sit at x = 3.072 n um (n an integer)
in the chip's M7 track frame, with the chip's tracks at offset 0.016 um.
The height must keep the M6 grid: place the origin at y = 0.064 m um plus
the chip's M6 offset, and on a standard-cell row boundary (0.270 um).

A copy may be mirrored about its vertical axis, with its origin on the
same 3.072 um grid. The die holds a whole number of 48-track periods and is
narrower than them by twice the track offset (32 nm), so its M7 tracks lie
symmetrically: under the mirror, track n of the block lands on the chip's
track 48P - 1 - n of the same frame (P periods), and the reserved bands
(tracks 16 to 31 of every period) map onto themselves. Rotations by 90
degrees are not allowed, because the block's M7 wiring is vertical.

M7 reservation
--------------

In each 48-track M7 period, counted from the block's west edge, tracks 16
to 31 are free of every block shape from the south edge to the north edge.
They carry chip nets that lost M8 and M9. The abstract obstructs M7
everywhere else and leaves exactly these bands open. No other layer above
M6 is used inside the block.

Supply
------

VDD and VSS enter at both ends of every M6 strap (west and east edges) and
every M7 strap (south and north edges). The chip's M6 and M7 straps must
meet them there. Sign-off of static drop assumes ideal sources at those
points. The requirement's 3% limit is the block's share only; a chip-level
budget must add the drop of its own grid to it.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
   * - west
     - M4
     - fa_valid, fa_data
   * - east
     - M4
     - fb_valid, fb_data
   * - south
     - M5
     - mu_valid, mu_last, mu_data
   * - north
     - M5
     - clk_core, core_rst_n, pclk, presetn, apb_*, scan_en, scan_mode,
       scan_in, scan_out

Timing
------

Port budgets count from the mean clock arrival at the block's registers,
so the chip's tree must balance the block's clk_core pin against its own
sinks with the insertion delay that the Liberty view gives. The finder
inputs have 510 ps of the period outside the block, mu_* 620 ps, and APB
4.0 ns. clk_core and pclk are asynchronous. The two reset pins are
asynchronous and are synchronized inside. Liberty views were written one
corner per session from an SDC without driving cells, so the fast view
carries fast clock-to-output figures.

The SRAM macros have typical-only Liberty; every figure that passes
through them is an estimate with a 10% derate.

Test
----

scan_en and scan_mode must be 0 in functional operation. In shift mode
both are 1 and the 16 chains run from scan_in to scan_out at up to
100 MHz: chains 0 to 14 on clk_core and chain 15 on pclk. The chains
invert (the scan flop has only an inverting output), so a shift pattern
comes out complemented when its chain holds an odd number of flops.
