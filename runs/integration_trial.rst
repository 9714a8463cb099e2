Integration trial
=================

This is the integration trial on the views of commit f61a3f9. The views
came from the ``make all`` that was running when the trial began, in a work
tree at commit f2734dc that also held edits of others not yet committed.
``make views -o build/flow/final/overlap_refit.odb THREADS=4`` wrote the
views again from that layout with their header (63 s, bodies equal to the
first build; the ``-o`` kept the edited RTL from starting a new layout),
``make views-update`` copied them to ``views/``, and ``signoff run
signoff/overlap_refit.toml --only rebuilt`` passed 5 of 5 items in 2 s.
``make integration THREADS=4`` then took 6 s, and ended in a failure of the
top's own check::

    FAIL u_ring1/pins: 146 of 335 signal pin shapes lie on a chip track of their layer
    integration trial on the views of commit f61a3f9 with uncommitted views or trial files
      die: 251.872 x 333.720 um
      chip nets: 1184
      port nets to the router: 481
      block pins off the chip's tracks, left open: 189
      router violations: 0
      top_tracks: FAIL

Every other item of that check passed on both copies: the placement grid,
the bands of the abstract in the chip's frame (1,184 free tracks, all
reserved), no chip M7 shape within spacing of an obstruction, and 1,184 of
1,184 reserved tracks crossed from the south edge to the north edge.

Timing
------

Clocks start at the blocks' clock pins, and the budgets count from the
midpoint of the insertion delays in the view (clk_core 187.1 to 301.1 ps at
SS, 120.7 to 190.5 ps at FF).

.. list-table::
   :header-rows: 1

   * - interface
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - ring0 finder inputs
     - +215.6 ps
     - +63.5 ps
     - +365.2 ps
     - +34.2 ps
   * - ring0 muon outputs
     - +253.2 ps
     - +102.8 ps
     - +372.9 ps
     - +43.9 ps
   * - ring0 APB inputs
     - +1493.6 ps
     - +52.2 ps
     - +1586.4 ps
     - +22.4 ps
   * - ring0 APB outputs
     - +1493.6 ps
     - +170.0 ps
     - +1586.4 ps
     - +98.3 ps
   * - ring1 finder inputs
     - +204.3 ps
     - +76.0 ps
     - +358.2 ps
     - +42.0 ps
   * - ring1 muon outputs
     - +268.1 ps
     - +88.8 ps
     - +382.0 ps
     - +35.2 ps
   * - ring1 APB inputs
     - +1602.4 ps
     - +28.4 ps
     - +1649.3 ps
     - +8.4 ps
   * - ring1 APB outputs
     - +1602.4 ps
     - +77.7 ps
     - +1649.3 ps
     - +36.7 ps

The block's run 12 signed off at +44.8 ps setup (SS) and +4.4 ps hold (FF)
over all its paths, with a clock latency of 245 ps. The worst APB setup
path runs from apb_penable to apb_pready, which the view gives as a
combinational arc. The finder inputs fa_data[71:67] and fb_data[71:67]
have no arc in the view and are untimed, as the interface leaves them
unread.

Problems found
--------------

The mirrored copy's 189 north and south pins (M5) cannot be reached. In
the block they sit on its M5 tracks at 0.012 um offset and 0.048 um pitch;
mirrored at x = 12.288 um they land 0.008 um off the chip's M5 tracks, and
for any origin that keeps the M7 bands on the chip's tracks they miss by
0.008 or 0.024 um, since no die width centres both the M7 and the M5 tracks
of the kit. As received, the detailed route stopped without a way into any
of the 189 pins. The trial now takes them off their nets for the route and
reports them open. Placing the copy without an exact position moved it
0.008 um east, onto the M5 tracks, and the route then ended with 92
violations, 74 of them M7 shorts with the obstruction. The pin edges of
the block must change, which needs a new layout run, so no view was
changed for it.

The placement rule for y in the integration notes added the chip's M6
offset to a multiple of 0.064 um. At y = 6.480 um, which follows that
rule, the block's M6 tracks lay 0.016 um off the chip's, and the top's check
failed its grid item on both copies. The notes now ask for y = 0.064 m um
in the chip's M6 track frame; the trial uses 8.640 um and 172.800 um.

The chip nets could not go through the global route with the rest. Its
gcells do not line up with the bands, and with all 16 tracks of a band
taken, chip nets spilled onto M4 to M6 over the blocks and the route failed
with congestion on 447 gcell edges. The trial keeps them out of the global
route, writes a guide along each track and starts each net as a straight
M7 wire.

.. list-table::
   :header-rows: 1

   * - chip nets
     - global route
     - detailed route
     - straight across both copies
   * - routed with the rest
     - failed, 447 congested edges
     - not reached
     - not reached
   * - guide along the track
     - passed
     - 0 violations
     - 364 of 1,184
   * - guide and a straight starting wire
     - passed
     - 0 violations
     - 1,184 of 1,184

The M7 reservation check of the block cannot judge a top: it counts every
shape of the DEF that it is given against the reserved tracks of that DEF's
die, so on the top it failed all 3,564 chip M7 shapes, which belong there,
and never saw the abstracts. The top has its own check (``top_tracks.py``),
which fails on ``tests/cases/top_mirror_off_grid.def`` and passes on
``tests/cases/top_clear.def`` within ``make integration``.

The views carried a first line naming the layout tool. The generators now
replace the leading comments with a header that names ``make views``, so
the committed copies equal a rebuild byte for byte.

Not checked
-----------

- The top has no power grid, so the blocks' supply pins are not joined and
  the straps' meeting points are untried.
- The top has no clock tree. The clock pins' slew comes from the top's own
  wire on ``u_ring0`` and is zero on ``u_ring1``.
- The open nets of ``u_ring1`` (clocks, APB, muon outputs and the other
  north and south pins) are timed without wire.
- The midpoint of the insertion delays stands for the mean register
  arrival; the earliest or the latest would move every port slack by about
  57 ps at SS.
- Only functional mode is timed. Scan and reset ports have no budget at the
  top and are untimed.
- No GDS of the top was written and no DRC deck ran on it.
- ``make ci`` does not run the top's check or its cases.

Second trial
------------

The north and south pins were moved to M7, the only layer whose tracks are
centred in the die, so that a mirrored copy keeps them on the chip's
tracks. The floorplan closes every stretch of those two edges except
tracks 5 to 12 and 35 to 41 of each period, places the pins there at least
four tracks apart, and puts clk_core on track 1781 (x = 114.000 um), the
pin track nearest the middle of the north edge. The abstract's M7
obstruction keeps its bands and gains a notch around each of the 189 pins,
0.072 um to either side of the pin and 0.072 um past its inner end. The
west and east pins stay on M4. Their least distance grew from two to four
M4 tracks, because the pin placer takes one distance in tracks for both
layers. On the same netlist the wire length of the port nets at the
floorplan rose from 7,637 um to 7,742 um.

The layout ran on commit e5ee5fa with these edits, in a work tree of its
own, with ``make all THREADS=4`` (8 min, 119,122 cells). The route ended
with 0 violations, setup +66.0 ps and hold -4.4 ps. The ECO added 1,751
hold buffers, routed 3,771 nets again and ended with::

    [INFO DRT-0199]   Number of violations = 0.
    8_eco setup: worst slack 66.0 ps, total negative slack 0.0 ps
    8_eco hold: worst slack 10.9 ps, total negative slack 0.0 ps

The floorplan, M7 reservation and abstract checks passed: 189 of 189 M7
pins on their tracks with no pair closer than four tracks, no M7 shape
within spacing of a reserved track in the DEF or the GDS, and no track of
the abstract open outside a band or a pin. ``make views-update`` refreshed
the committed views from that layout, and ``make integration THREADS=4``
passed in 12 s::

    integration trial on the views of commit e5ee5fa with uncommitted views or trial files
      die: 251.872 x 333.720 um
      chip nets: 1184
      port nets to the router: 670
      block pins off the chip's tracks, left open: 0
      router violations: 0
      top_tracks: PASS

.. list-table::
   :header-rows: 1

   * - item
     - first trial
     - second trial
   * - north and south pins
     - M5
     - M7
   * - signal pins on the chip's tracks, ``u_ring0``
     - 335 of 335
     - 335 of 335
   * - signal pins on the chip's tracks, ``u_ring1`` (mirrored)
     - 146 of 335
     - 335 of 335
   * - block pins left open
     - 189
     - 0
   * - port nets to the router
     - 481
     - 670
   * - router violations
     - 0
     - 0
   * - chip nets straight across both copies
     - 1,184 of 1,184
     - 1,184 of 1,184
   * - chip M7 shapes within spacing of an obstruction or pin
     - 0
     - 0
   * - top's check
     - FAIL
     - PASS
   * - worst port setup slack, SS and FF
     - +204.3 ps and +358.2 ps
     - +174.6 ps and +357.8 ps
   * - worst port hold slack, SS and FF
     - +28.4 ps and +8.4 ps
     - +42.1 ps and +15.1 ps

The top's check now lets a chip wire touch a block pin of its own net. On
the first trial no chip wire reached an M7 pin, so the rule did not arise.
A count by hand on the top's DEF found a chip M7 wire of the pin's own
net on every one of the 378 M7 pins of the two copies, and the router's
own wiring check, run by hand on the top's database, found no open net.

Timing of the second trial, from the midpoint of the insertion delays in
the new views (clk_core 220.1 to 319.1 ps at SS, 131.4 to 205.8 ps at FF):

.. list-table::
   :header-rows: 1

   * - interface
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - ring0 finder inputs
     - +194.0 ps
     - +75.0 ps
     - +368.8 ps
     - +43.7 ps
   * - ring0 muon outputs
     - +329.5 ps
     - +84.9 ps
     - +411.4 ps
     - +35.4 ps
   * - ring0 APB inputs
     - +1439.6 ps
     - +45.3 ps
     - +1552.9 ps
     - +17.6 ps
   * - ring0 APB outputs
     - +1439.6 ps
     - +208.8 ps
     - +1552.9 ps
     - +114.0 ps
   * - ring1 finder inputs
     - +174.6 ps
     - +96.5 ps
     - +357.8 ps
     - +55.7 ps
   * - ring1 muon outputs
     - +270.7 ps
     - +82.4 ps
     - +368.9 ps
     - +35.3 ps
   * - ring1 APB inputs
     - +1561.2 ps
     - +42.1 ps
     - +1629.7 ps
     - +15.1 ps
   * - ring1 APB outputs
     - +1561.2 ps
     - +111.9 ps
     - +1629.7 ps
     - +55.5 ps

The ports of ``u_ring1`` now have wire of their own, so no net of the top
is timed without wire. The two trials ran on views of different layouts
(the first from a work tree at commit f2734dc with RTL edits not yet
committed, and the hold margin of the repair has since gone from 5 to
10 ps), so the changes in slack are not due to the pins alone. The
finder inputs fa_data[71:70] and fb_data[71:70] have no arc in the new
view and are untimed.

Sign-off's ``drc``, ``lvs``, ``routing``, ``slack`` and ``rebuilt`` items
passed on the new layout and views (20 min), with setup slack +76.3 ps
(SS) and hold slack +10.6 ps (FF), against the +44.8 ps and +4.4 ps of
run 12. The DRC deck ran on 74 of the die's 368 windows, as sign-off
draws them.

Not checked in the second trial:

- The views in the work tree of the run were refreshed but not committed,
  which the summary line states.
- The block was not signed off in full. Only the items above ran, and
  only nine of the 74 DRC windows reach the north or south edge, where the
  M7 pins are.
- No layout with the M5 pins was run on the same netlist, so the cost of
  the move in the block's own timing is not measured.
- The top still has no power grid, no clock tree and no GDS, and no DRC
  deck ran on it, so the notches were judged by the router and the top's
  check only.
- ``make ci`` still does not run the top's check or its cases.
