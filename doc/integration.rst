Integration notes
=================

The block is handed over as GDS, a LEF abstract, Liberty views at the slow
and fast corners, a gate-level netlist, SPEF for each corner, the SDC of
each mode, and the stack script that derives the seven-layer technology
set-up. ``make views`` builds all of them from a clean checkout; the README
lists where they land. The abstract, the two Liberty views and the SDC of
both modes are also kept in ``views/``, refreshed by ``make views-update``,
and sign-off proves them equal to the ones just built.

Placement
---------

The block is 227.296 um wide and 152.280 um tall (74 M7 periods less
32 nm by 556 rows and two 1.08 um margins), with the finder A pins on the
west edge, finder B on the east edge, the muon outputs on the south edge,
and APB, clocks, resets and scan on the north edge (see Pins).

The processor holds two copies, one per overlap ring. Each copy must be
placed so that its west edge lies on an M7 track period boundary of the
chip: the block's M7 tracks start 0.016 um from its west edge with a pitch
of 0.064 um, so the block origin must sit at x = 3.072 n um (n an integer)
in the chip's M7 track frame, with the chip's tracks at offset 0.016 um.
The height must keep the M6 grid: the block's M6 tracks start 0.016 um
from its south edge with a pitch of 0.064 um, so the origin must sit at
y = 0.064 m um in the chip's M6 track frame, with the chip's tracks at
offset 0.016 um, and on a standard-cell row boundary (0.270 um). Both
conditions repeat every 8.64 um.

A copy may be mirrored about its vertical axis, with its origin on the
same 3.072 um grid. Here the origin is the lower-left corner of the placed
outline, as a DEF placement gives it; the reference point of a mirrored
copy in GDS lies at its lower-right corner, 227.296 um further east, which
is not on the grid. The die holds a whole number of 48-track periods and is
narrower than them by twice the track offset (32 nm), so its M7 tracks lie
symmetrically: under the mirror, track n of the block lands on the chip's
track 48P - 1 - n of the same frame (P periods), and the reserved bands
(tracks 16 to 31 of every period) map onto themselves. Rotations by 90
degrees are not allowed, because the block's M7 wiring is vertical.

Every signal pin of a mirrored copy stays on the chip's tracks. The north
and south pins are on M7, whose tracks the mirror keeps, and the west and
east pins are on M4, which the mirror does not move in y. No die width
centres the M5 or M3 tracks as well as those of M7, so a pin on either
layer would land 8 or 24 nm off the chip's tracks in a mirrored copy.

M7 reservation
--------------

In each 48-track M7 period, counted from the block's west edge, tracks 16
to 31 are free of every block shape from the south edge to the north edge.
In die coordinates, band p (0 to 73) holds the track centres from
x = 3.072 p + 1.040 um to x = 3.072 p + 2.000 um, so the first band runs
from 1.040 to 2.000 um and the last from 225.296 to 226.256 um.
They carry chip nets that lost M8 and M9. The abstract obstructs M7
everywhere else and leaves exactly these bands open, except for a notch at
each M7 signal pin. The notch runs along the pin's track from the block
edge to 0.072 um past the pin's inner end and is 0.072 um wider than the
pin on each side, the spacing that the obstruction asks of a chip wire, so
a chip wire on that track reaches the pin from outside the block. No chip
wire can be routed on a neighbouring track through a notch, which is too
narrow for a second wire, and outside its notch the pin's own track is
obstructed. No other layer above M6 is used inside the block.

The band openings and the notches are sized for chip wires of the default
width and spacing (0.032 um wide, 0.032 um apart). The block routes on
tracks 15 and 32 of a period, next to the bands, and the openings leave
only the default spacing to that metal, so the chip's band nets and the
last segment into every notch must use the default rule; a wider net in a
band, a supply net for example, needs the block's own M7 kept off those
tracks.

Supply
------

VDD and VSS enter at both ends of every M6 strap (west and east edges) and
every M7 strap (south and north edges). The chip's M6 and M7 straps must
meet them there. The abstract gives each strap as a supply pin that reaches
both edges; the M7 obstruction covers the straps inside the block, so a chip
strap meets a strap end at the edge, at the strap's full width. The M7 straps are 0.544 um wide on
track 47 of periods 0 to 72 (73 straps, centred at x = 3.072 p + 3.024 um);
the last period has none, because its track 47 lies 16 nm from the east
edge. In a mirrored copy they land on track 0 of the chip's periods 1 to
73 of the block's frame. One strap end is missing: the VSS strap at
x = 113.616 um stops 0.552 um short of the north edge, where the grid
generator kept it clear of the 0.48 um clk_core pin six tracks to the
west, so that strap is fed from its south end only, and sign-off feeds it
there alone. Sign-off of static drop assumes ideal sources at those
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
     - M7
     - mu_valid, mu_last, mu_data
   * - north
     - M7
     - clk_core, core_rst_n, pclk, presetn, apb_*, scan_en, scan_mode,
       scan_in, scan_out

An M7 pin is 0.032 um wide and 0.069 um long (clk_core 0.48 um) and lies
on track 6 to 12 or 35 to 41 of a period, at least four tracks from the
next M7 pin. A chip wire reaches it on M7 along its track from outside the
block, through the pin's notch in the obstruction. clk_core is on the pin
track nearest the middle of the north edge, at x = 114.000 um in the
block.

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

The Liberty views of run 17 (commit 585ea83, the committed views) carry
the following figures, in ps, over the input slews and output loads of
their tables. Insertion delays are from the clock pin to the earliest and
the latest register, and input constraints and output delays are taken
at the block's clock pin, so they include the insertion delay.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - clk_core insertion delay, earliest register
     - 216 to 257
     - 127 to 147
   * - clk_core insertion delay, latest register
     - 314 to 356
     - 202 to 222
   * - pclk insertion delay, earliest to latest register
     - 65 to 119
     - 39 to 71
   * - clk_core minimum period
     - 1,066
     - 697
   * - fa_data and fb_data setup, worst
     - 154
     - 65
   * - fa_data and fb_data hold, worst
     - 203
     - 117
   * - fa_valid and fb_valid setup, worst
     - 195
     - 87
   * - apb_psel setup, worst
     - 239
     - 128
   * - mu_* clock to output
     - 308 to 654
     - 178 to 340
   * - apb_prdata clock to output
     - 189 to 650
     - 103 to 347
   * - apb_penable to apb_pready
     - 91 to 368
     - 48 to 176

The closing sign-off (run 18) read 11.0 ps of clk_core skew at the port
registers (5% of the period is allowed), 22.8 ps over all registers, and a
mean latency of 246 ps at SS and 145 ps at FF; pclk's mean latency is
78 ps at SS and 46 ps at FF. On the port paths,
which the chip times flat, the block keeps the following hold margin in
functional mode (``make closing-report``):

.. list-table::
   :header-rows: 1

   * - path
     - hold at FF
     - hold at SS
   * - APB inputs to their first registers
     - +10.5 ps
     - +31.6 ps
   * - finder inputs to their first registers
     - +23.5 ps
     - +65.6 ps
   * - apb_penable to apb_pready
     - +29.0 ps
     - +63.5 ps
   * - last registers to mu_* and APB outputs
     - +45.3 ps
     - +88.6 ps

The block's own static drop at the workload's 37.8 mW (20 mW of it the
SRAMs' assumed power) is 2.09% (14.6 mV) on the worst rail, fed ideally at
the 164 VDD and 167 VSS strap ends that ``signoff/power_sources.toml``
lists; the chip's drop down to those points adds to it.


Test
----

scan_en and scan_mode must be 0 in functional operation. In shift mode
both are 1 and the 16 chains run from scan_in to scan_out at up to
100 MHz: chains 0 to 14 on clk_core and chain 15 on pclk. The chains
invert (the scan flop has only an inverting output), so a shift pattern
comes out complemented when its chain holds an odd number of flops.

Placing the abstract
--------------------

``make integration`` places two copies as the processor will, from the
committed views, the derived technology set-up and the kit's cells alone,
and writes its results to ``build/integration``. The top
(``overlap_refit_pair``) stands both copies in one column of a die of
251.872 um x 333.720 um, so that chip nets cross both on the same tracks:
``u_ring0`` unmirrored at (12.288, 8.640) um and ``u_ring1`` mirrored about
its vertical axis at (12.288, 172.800) um, with a channel of 11.88 um
between them. One chip net runs on M7 from the south edge of the die to
the north edge on every reserved track of every band (1,184 nets), and the
ports of each copy go to top pins of their own. The top is timed at SS and
FF from the Liberty views with the budgets of the Timing section, counted
from the midpoint of the earliest and latest insertion delay that the view
gives for each clock pin.

The trial on the views with the north and south pins on M7 gave:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - chip nets straight on their reserved track across both copies
     - 1,184 of 1,184
   * - chip M7 shapes within spacing of a block's obstruction
     - 0
   * - router violations
     - 0
   * - port nets to the router, block pins left open
     - 670, 0
   * - signal pins on the chip's tracks, ``u_ring0``
     - 335 of 335
   * - signal pins on the chip's tracks, ``u_ring1`` (mirrored)
     - 335 of 335
   * - worst port setup slack, SS and FF
     - +174.6 ps and +357.8 ps
   * - worst port hold slack, SS and FF
     - +42.1 ps and +15.1 ps

The first trial, on the views of commit f61a3f9, could not wire the
mirrored copy's 189 north and south pins. They were on M5 and landed 8 or
24 nm off the chip's M5 tracks, and the router found no way into them.
The block was therefore laid out again with these pins on M7 (see Pins),
and the abstract's M7 obstruction was given a notch at each of them (see
M7 reservation). The bands and every other part of the obstruction are
unchanged. Mirrored copies can now be placed.

A band of 16 chip nets in 16 tracks is more than a global router counts in
its gcells, which do not line up with the bands. Routed globally with the
rest, chip nets spilled onto M4 to M6 over the blocks and the route failed.
The trial keeps the chip nets out of the global route, gives each a guide
along its track and starts it as a straight M7 wire, and the detailed
router keeps it there. In an earlier trial run with the guides alone and
no starting wire, 820 of the 1,184 nets changed tracks in the margins and
the channel.

The block's own sign-off figures stand beside the trial's in
``integration/block_figures.tsv``, with a column for the final sign-off
run.
