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
