Integration notes
=================

The block is handed over as GDS, a LEF abstract, Liberty views at the slow
and fast corners, a gate-level netlist, SPEF for each corner, the SDC of
each mode, and the stack script that derives the seven-layer technology
set-up. ``make views`` builds all of them from a clean checkout; the README
lists where they land. The abstract, the two Liberty views and the SDC of
both modes are also kept in ``views/``, refreshed by ``make views-update``,
and sign-off proves them equal to the ones just built.

Metal revision 3 (release 1.3) has views of its own in ``views/rev3``,
built by ``make rev3-views`` from its layout and proved by its sign-off.
Its abstract equals the block's but for the two header lines that name
the target, because the revision keeps the base layers, pins and outline.
In release 1.3 its Liberty tables differed from the block's by at most
0.18 ps (SS) and 0.12 ps (FF), where the change rerouted a clock leaf, the
reset and a scan enable net whole (not traced arc by arc), and its mode
SDC only in the register that port delays refer to. On the gated base the
two sets of tables were not compared again; their arcs no longer line up
one for one. Everything below holds for both.

Release 1.4 keeps Pad in the stack (see the stack script). The block's and
the derivative's outlines, pins and abstracts are those of release 1.3.
The power recovery after release 1.4 added clock gates in the RTL and
changed the clock tree, placement and routing, but not the abstracts.
After release 1.5, apb_prdata and apb_pslverr follow apb_penable through
the completing term, as apb_pready does, so the Liberty views carry
combinational arcs from apb_penable to them, and the data synchronizers of
the APB handshake are on the scan chains; the abstracts are unchanged, and
the Liberty views and the figures below are of runs 24, D7 and C8. Metal
revisions 2 and 3 were made again on run 24. The ID register reads
the same values on the release 1.4 base and on the new one, so software
can't tell the two apart. The compact build, the block in a smaller
outline, is described under Compact outline.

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
73 of the block's frame. Every strap reaches both of its edges. The VSS
strap at x = 113.616 um, beside the 0.48 um clk_core pin, was cut 0.552 um
short of the north edge up to release 1.1; from release 1.2 it runs to the
edge at full width, 0.096 um from the pin, which meets the wide-metal
spacing of 0.072 um, and the abstract gives its north end as a supply pin.
Sign-off of static drop assumes ideal sources at those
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
track nearest the middle of the north edge, at x = 113.232 um in the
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

The committed Liberty views carry the following figures, in ps, over the
input slews and output loads of their tables (``make liberty-figures``
prints this table from the views; the block's views are those of run 24,
commit 1a44046). Insertion delays are from the clock pin to the earliest
and the latest register, and input constraints and output delays are taken
at the block's clock pin, so they include the insertion delay. The
derivative's and the compact build's figures are under their own headings.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - clk_core insertion delay, earliest register
     - 155 to 199
     - 93 to 116
   * - clk_core insertion delay, latest register
     - 303 to 348
     - 171 to 194
   * - pclk insertion delay, earliest register
     - 59 to 105
     - 36 to 59
   * - pclk insertion delay, latest register
     - 65 to 110
     - 41 to 64
   * - clk_core minimum period
     - 1,110
     - 681
   * - fa_data and fb_data setup, worst
     - 148
     - 80
   * - fa_data and fb_data hold, worst
     - 216
     - 131
   * - fa_valid and fb_valid setup, worst
     - 175
     - 90
   * - apb_psel setup, worst
     - 254
     - 145
   * - mu_* clock to output
     - 322 to 663
     - 189 to 351
   * - apb_prdata clock to output
     - 167 to 595
     - 91 to 306
   * - apb_penable to apb_pready
     - 109 to 412
     - 58 to 205
   * - apb_penable to apb_prdata and apb_pslverr
     - 100 to 444
     - 52 to 222

The closing sign-off (run 24) read 51.8 ps of clk_core skew at the port
registers in both modes (5% of the period, 56.7 ps, is allowed in
functional mode), 66.6 ps over all registers, and a mean latency of 268 ps
at SS and 157 ps at FF; pclk's mean latency is 78 ps at SS and 45 ps at FF.
The port register farthest from the mean is the first flop of a scan
chain.
On the port paths,
which the chip times flat, the block keeps the following hold margin in
functional mode (``make closing-report``):

.. list-table::
   :header-rows: 1

   * - path
     - hold at FF
     - hold at SS
   * - APB inputs to their first registers
     - +13.5 ps
     - +37.9 ps
   * - finder inputs to their first registers
     - +19.5 ps
     - +57.6 ps
   * - apb_penable to apb_pready, apb_prdata and apb_pslverr
     - +49.4 ps
     - +101.4 ps
   * - last registers to mu_* and APB outputs
     - +31.3 ps
     - +56.8 ps

The block's own static drop at the workload's 22.4 mW (15.0 mW of it the
SRAMs' power, 12 mW of which is the specification's 2 mW each) is 1.32%
(9.2 mV) on the worst rail (VDD, inside the core, run 24), fed ideally at the 164 VDD and 168 VSS strap
ends that ``signoff/power_sources.toml`` lists; the chip's drop down to
those points adds to it.


Test
----

scan_en and scan_mode must be 0 in functional operation. In shift mode
both are 1 and the 16 chains run from scan_in to scan_out at up to
100 MHz: chains 0 to 14 on clk_core and chain 15 on pclk. The chains
invert (the scan flop has only an inverting output), so a shift pattern
comes out complemented when its chain holds an odd number of flops.
Every flip-flop but the six of the three reset synchronizers is on a
chain, the two data synchronizers of the APB handshake included, each
first stage directly in front of its second; the spare flops are on none.

Three-lane derivative
---------------------

The derivative is handed over in the same form as the block, with its
committed views in ``views/lanes3`` and every built file under
``build/lanes3`` (``make LANES=3``). Ports, pin sides, track rules, modes,
clocks and the test interface are the block's; only what follows differs.

*Placement.* The derivative is 239.584 um wide and 159.840 um tall (78 M7
periods less 32 nm by 584 rows and two 1.08 um margins). The placement
grid is the block's (origin at x = 3.072 n um, y on the 8.64 um grid), and
the mirror maps its tracks and bands onto themselves in the same way, with
track n landing on the chip's track 3,743 - n.

*M7 reservation.* Band p (0 to 77) holds the track centres from
x = 3.072 p + 1.040 um to x = 3.072 p + 2.000 um, the last from 237.584 to
238.544 um, 1,248 tracks in all.

*Supply.* The M7 straps are 0.544 um wide on track 47 of periods 0 to 76
(77 straps, centred at x = 3.072 p + 3.024 um), and in a mirrored copy they
land on track 0 of periods 1 to 77. Every M6 and M7 strap reaches both
edges: ``signoff/power_sources_lanes3.toml`` lists 172 VDD and 176 VSS
strap ends.

*Pins.* clk_core is on track 1,878 (track 6 of period 39) at
x = 120.208 um, because the middle of the north edge falls halfway between
that track and track 1,865, and the track farther from a strap was taken.
The west and east pins lie below the stub buffers, whose bottoms are at
y = 63.936 um.

*Timing.* The derivative's committed Liberty views (run D7) carry the
following figures, in ps, as for the block (``make liberty-figures
LANES=3``):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - clk_core insertion delay, earliest register
     - 126 to 168
     - 82 to 102
   * - clk_core insertion delay, latest register
     - 314 to 357
     - 189 to 210
   * - pclk insertion delay, earliest register
     - 54 to 100
     - 33 to 57
   * - pclk insertion delay, latest register
     - 58 to 103
     - 35 to 59
   * - clk_core minimum period
     - 1,114
     - 689
   * - fa_data and fb_data setup, worst
     - 162
     - 87
   * - fa_data and fb_data hold, worst
     - 229
     - 136
   * - fa_valid and fb_valid setup, worst
     - 267
     - 138
   * - apb_psel setup, worst
     - 229
     - 133
   * - mu_* clock to output
     - 335 to 691
     - 194 to 362
   * - apb_prdata clock to output
     - 158 to 626
     - 86 to 326
   * - apb_penable to apb_pready
     - 58 to 340
     - 30 to 168
   * - apb_penable to apb_prdata and apb_pslverr
     - 123 to 442
     - 65 to 229

The port paths keep this hold margin in functional mode (``make
closing-report LANES=3`` on run D7):

.. list-table::
   :header-rows: 1

   * - path
     - hold at FF
     - hold at SS
   * - APB inputs to their first registers
     - +11.6 ps
     - +35.6 ps
   * - finder inputs to their first registers
     - +22.3 ps
     - +50.3 ps
   * - apb_penable to apb_pready, apb_prdata and apb_pslverr
     - +29.2 ps
     - +63.4 ps
   * - last registers to mu_* and APB outputs
     - +25.9 ps
     - +59.2 ps

The derivative's sign-off run D7 read 22.9 ps of clk_core skew at the port
registers, 37.7 ps over all registers, and a mean latency of 285 ps at SS.
Its own static drop at the workload's 27.2 mW (19.5 mW of it the eight
SRAMs' power, 16 mW of which is the specification's allowance) is 1.38%
(9.7 mV) on VSS and 1.38% (9.65 mV) on VDD, fed ideally at the strap ends. Both
worst points are inside the core; with every rail end tied to the grid
within 1.5 um, no rail end is among them, where release 1.1 read 2.82% at
one.

Compact outline
---------------

The compact build is handed over in the same form as the block, with its
committed views in ``views/compact`` and every built file under
``build/compact`` (``make OUTLINE=compact``). Ports, pin sides, track
rules, modes, clocks and the test interface are the block's. Its pins were
placed afresh in the smaller outline, so their positions are its own;
since the power recovery they are frozen from its released abstract.

*Placement.* The compact build is 196.576 um wide and 130.950 um tall (64 M7
periods less 32 nm by 477 rows and two 1.08 um margins). The placement grid
is the block's (origin at x = 3.072 n um, y on the 8.64 um grid), and the
mirror maps its tracks and bands onto themselves in the same way, with
track n landing on the chip's track 3,071 - n.

*M7 reservation.* Band p (0 to 63) holds the track centres from
x = 3.072 p + 1.040 um to x = 3.072 p + 2.000 um, the last from 194.576 to
195.536 um, 1,024 tracks in all.

*Supply.* The M7 straps are 0.544 um wide on track 47 of periods 0 to 62
(63 straps, centred at x = 3.072 p + 3.024 um), and in a mirrored copy they
land on track 0 of periods 1 to 63. Every M6 and M7 strap reaches both
edges: ``signoff/power_sources_compact.toml`` lists 142 VDD and 144 VSS
strap ends.

*Pins.* clk_core is on track 1,542 (track 6 of period 32) at x = 98.704 um,
seven tracks from the strap of period 31. The west and east pins lie below
the stub buffers, whose bottoms are at y = 35.040 um.

*Timing.* The compact build's committed Liberty views (run C8) carry the
following figures, in ps, as for the block (``make liberty-figures
OUTLINE=compact``):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - clk_core insertion delay, earliest register
     - 107 to 151
     - 64 to 87
   * - clk_core insertion delay, latest register
     - 261 to 306
     - 156 to 180
   * - pclk insertion delay, earliest register
     - 62 to 107
     - 38 to 61
   * - pclk insertion delay, latest register
     - 67 to 112
     - 43 to 65
   * - clk_core minimum period
     - 1,119
     - 668
   * - fa_data and fb_data setup, worst
     - 254
     - 137
   * - fa_data and fb_data hold, worst
     - 225
     - 127
   * - fa_valid and fb_valid setup, worst
     - 180
     - 116
   * - apb_psel setup, worst
     - 233
     - 136
   * - mu_* clock to output
     - 371 to 780
     - 211 to 417
   * - apb_prdata clock to output
     - 168 to 657
     - 94 to 341
   * - apb_penable to apb_pready
     - 86 to 361
     - 45 to 182
   * - apb_penable to apb_prdata and apb_pslverr
     - 105 to 485
     - 55 to 257

The port paths keep this hold margin in functional mode (``make
closing-report OUTLINE=compact`` on run C8):

.. list-table::
   :header-rows: 1

   * - path
     - hold at FF
     - hold at SS
   * - APB inputs to their first registers
     - +14.0 ps
     - +37.8 ps
   * - finder inputs to their first registers
     - +18.2 ps
     - +47.1 ps
   * - apb_penable to apb_pready, apb_prdata and apb_pslverr
     - +41.2 ps
     - +89.6 ps
   * - last registers to mu_* and APB outputs
     - +52.6 ps
     - +107.8 ps

The compact build's sign-off run C8 read 13.0 ps of clk_core skew at the
port registers in functional mode (16.8 ps in shift), 31.7 ps over all
registers, and a mean latency of 256 ps at SS and 149 ps at FF; pclk's
mean latency is 83 ps at SS and 49 ps at FF. Its own static drop at the
workload's 22.3 mW (15.0 mW of it the SRAMs' power, 12 mW of which is the
specification's allowance) is 1.36% (9.5 mV) on VSS and 1.32% on VDD, fed
ideally at the strap ends. The worst points are logic cells inside the
core.

Placing the abstract
--------------------

``make integration`` places two copies as the processor will, from the
committed views, the derived technology set-up and the kit's cells alone,
and writes its results to ``build/integration`` (``make integration
LANES=3`` does the same for the derivative, from ``views/lanes3``, in
``build/lanes3/integration``, and ``make integration OUTLINE=compact`` for
the compact build, from ``views/compact``, in
``build/compact/integration``). The top (``overlap_refit_pair``) stands both
copies in one column, so that chip nets cross both on the same tracks:
``u_ring0`` unmirrored and ``u_ring1`` mirrored about its vertical axis
above it, four periods from the west edge of the die, with a channel
between them. One chip net runs on M7 from the south edge of the die to
the north edge on every reserved track of every band, and the ports of
each copy go to top pins of their own.

The top also carries the chip's M7 straps. Each continues a copy's strap
end at the strap's full width (0.544 um), on track 47 of the block's
periods for ``u_ring0`` and on track 0 of the next period for the mirrored
``u_ring1``, through the margins to the die edges. In the channel the two
copies' ends lie one track apart, and M7 takes rectangles only, so each
copy's strap runs to the middle of the channel and an M6 bridge with V6
cuts joins it to the other copy's strap of the same net. The two ends of a
bridge are always of one net, because every build is an even number of
periods wide. ``checks/top_straps.py`` then finds every strap end of both
copies met by a chip strap of its own net, and no chip strap within
spacing of a reserved track or in a pin's notch. The top is timed at SS
and FF from the Liberty views with the budgets of the Timing section,
counted from the midpoint of the earliest and latest insertion delay that
the view gives for each clock pin.

.. list-table::
   :header-rows: 1

   * - item
     - block
     - derivative
     - compact build
   * - views of commit
     - 2ca554a
     - 2ca554a
     - 2c56713
   * - die of the top
     - 251.872 x 333.720 um
     - 264.160 x 349.920 um
     - 221.152 x 295.110 um
   * - chip nets straight on their reserved track across both copies
     - 1,184 of 1,184
     - 1,248 of 1,248
     - 1,024 of 1,024
   * - chip M7 straps (VDD, VSS), M6 bridges in the channel
     - 144, 148, 73
     - 152, 156, 77
     - 124, 128, 63
   * - strap ends of each copy met by a chip strap
     - every one
     - every one
     - every one
   * - nearest chip strap to a signal pin
     - 0.096 um (the VSS strap beside clk_core)
     - 0.160 um
     - 0.160 um
   * - router violations
     - 0
     - 0
     - 0
   * - port nets to the router, block pins left open
     - 670, 0
     - 670, 0
     - 670, 0
   * - signal pins on the chip's tracks, both copies
     - 335 and 335
     - 335 and 335
     - 335 and 335
   * - worst port setup slack, SS and FF
     - +187.4 ps and +366.1 ps
     - +180.5 ps and +322.0 ps
     - +231.1 ps and +368.6 ps
   * - worst port hold slack, SS and FF
     - +39.6 ps and +14.2 ps
     - +39.6 ps and +14.7 ps
     - +28.9 ps and +15.1 ps

Chip straps over a copy's outline are not in the trial, because the
abstract obstructs M7 there; the chip meets the block at its strap ends.
The trial builds no chip grid below M7, no clock tree and no GDS of the
top, and no DRC deck runs on it, so the router's own rule check is the
only one on the straps, bridges and vias.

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

Each build's own sign-off figures stand beside the trial's in
``integration/block_figures.tsv``, ``integration/block_figures_lanes3.tsv``
and ``integration/block_figures_compact.tsv``.
