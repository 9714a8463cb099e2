Implementation plan
===================

The overlap refit unit merges the candidates that the barrel finder (A) and
the endcap finder (B) both built from shared stubs, refits each merge over
the union of its stubs, and ranks the muons of each bunch crossing. It runs
on clk_core at 881.7 MHz, 22 cycles per bunch crossing, and sends every
crossing exactly 44 cycles after its later trailer. It is one flat block on
ASAP7 with M8 and M9 removed from the stack, handed over as GDS, a LEF
abstract, Liberty views and a netlist. The processor holds two copies, one
per overlap ring.

Behaviour at the ports, the register map and the fit arithmetic are given in
the interface specification. This document gives the structure, schedule,
clocking and floorplan.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - finder input, x2
     - finder_input
     - input register, frame decoder, candidate assembler, candidate table
       of the live frames, slot write to the stub buffer
   * - stub buffer, x2
     - stub_buffer, sram_64x256
     - one 256-bit slot a candidate in the area of its frame; two-entry
       write queue
   * - duplicate matcher
     - dup_matcher
     - stub ID compares as stubs arrive, share matrix, pairing at
       completion, frame pairing by bx, crossing record, lane schedule,
       insertion of unmerged candidates
   * - refit lane, x LANES
     - refit_lane, sram_256x32 x 2
     - one hit a cycle from its geometry and weight tables, products in
       four stages, six exact accumulators, radius check
   * - fit solver
     - fit_solver
     - exact det and numerators, normalized divisions, 12 stages, one refit
       a cycle
   * - ranking network
     - rank_network
     - two banks of a sorted top four with three insertions a cycle, output
       register of four words
   * - APB and registers
     - apb_slave, core_regs
     - APB3 completer on pclk, four-phase crossing to clk_core, registers,
       counters and table access
   * - wrappers
     - clock_gate, sync_cell, reset_sync, sram_*
     - the only modules that instantiate kit cells or macros

The SRAM count is 2 + 2 x LANES. LANES is set by the first synthesis (see
Size).

Size
----

The first synthesis (flat, LVT at the slow corner, every module kept for
counting) gave these cells with two lanes:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - finder inputs, two
     - 17,348
   * - stub buffers, two, without macros
     - 4,249
   * - duplicate matcher
     - 4,234
   * - refit lanes, two, without macros
     - 19,285
   * - fit solver
     - 51,054
   * - ranking network
     - 4,828
   * - APB and registers
     - 1,311
   * - top, synchronizers and clock gates
     - 399
   * - total
     - 102,708

The solver is about four times the first estimate, because the exact
numerators need about 17,000 partial-product bits. Two lanes come nearest
the planned 50,000 cells (three would give about 112,000), so LANES is 2
and the block has six SRAMs. The schedule below is written for three lanes;
with two, the last refit leaves the solver one cycle early and waits in
the ranker. Four lanes would move the last round-2 read to cycle 16 and
need an 11-stage solver, which this design does not have, so elaboration
stops with a message for any LANES other than 2 or 3.

Schedule
--------

Cycle 0 is the cycle in which the later trailer of a crossing is on the
input port. The table is for LANES = 3; with two lanes the lane-2 rows are
absent.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - -1
     - last stub of the later frame on the port, at the latest
   * - 0
     - that stub is compared in the input register; the trailer is on the
       port
   * - 1
     - the last completion is paired, the frame pair is decided by bx, and
       the crossing record is registered; the last slot is written
   * - 2 to 9
     - unmerged candidates A_i and B_i are inserted in the ranker in
       cycle 2 + i
   * - 2, 3, 4
     - round-1 stub reads of lanes 0, 1, 2 (both buffers at once, one lane a
       cycle)
   * - 13, 14, 15
     - round-2 stub reads
   * - T+1
     - lane start: slots and descriptor captured
   * - T+2 to T+9
     - table reads for hits 0 to 7
   * - T+10 to T+13
     - products of the last hit, the first stage fed from the table output
   * - T+14
     - last accumulate
   * - 30 to 41
     - solver stages of the last refit (lane 2, round 2)
   * - 42
     - last result inserted in the ranker
   * - 43
     - four words loaded into the output register
   * - 44 to 47
     - the four words on mu_data, mu_last with the fourth

The lanes of the next crossing start no earlier than cycle 24, after the
round-2 reads of this one. A completed candidate is written in the next
cycle unless a read burst holds the buffer port; a candidate completes at
most every second cycle, so a write waits behind at most LANES - 1 others:
the queue has one entry with two lanes and two with three. All slots of a
crossing are written by cycle 1 and the queue has emptied by then, so a
lane never reads a queued slot and no forwarding path is needed.

Every finder word carries its frame number (bx mod 8) in tag bits 5:3.
Each finder input keeps the number of its open and waiting frames, and the
matcher compares a stub only against the stored stubs of the other
stream's frame with the same number, which selects the partner's half of
the candidate table. The share matrix belongs to that pair of partners,
whichever frames were discarded before them, so a frame lost on one link no
longer spoils the duplicates of the next crossing. Under the contract the
partners are the same frames as before, and the schedule is unchanged.

The number does not select the stub buffer area or the ranker bank. Both
stay allocated by state (areas by the live frames, banks alternating by
scheduled crossing), because outside the contract frames of equal number
can follow each other closely: seven bare trailers bring frame n + 8 onto
the area of frame n while round 2 still reads it, and a finder that skips
a bx brings crossings n and n + 2 22 cycles apart, so they would share one
bank and overwrite the words of n before they leave.

Each stream's stub buffer is split into areas of eight slots. A frame gets
an area when it opens, and the area is freed when the frame is discarded
or after the last round-2 read of its crossing. At most three frames of a
stream are live at once (the one being read, the waiting one and the open
one), so a frame being read is never overwritten, even when discarded
frames follow each other closely. A slot address of frame number mod 8
would fail there: seven bare trailers after a crossing bring the eighth
frame onto the slots that round 2 still reads.

Arithmetic
----------

Weights are 16 bits unsigned, radii and phi 16 bits signed. The exact sums
need at most the following widths, for eight hits at full scale:

.. list-table::
   :header-rows: 1

   * - sum
     - bound
     - bits
   * - S0
     - 8 x 65535
     - 19 unsigned
   * - S1, T0
     - 8 x 65535 x 2^15
     - 35 signed
   * - S2, U
     - 8 x 65535 x 2^30
     - 49 unsigned
   * - T1
     - 8 x 65535 x 2^30
     - 50 signed

The solver forms det, Na, Nb and Nc exactly, so the only rounding is the
final division with a 24-bit normalized divisor. This costs wide products
(Nc needs three products of about 50 x 70 bits) but removes the
cancellation on bent tracks that a reciprocal applied to
U - (Na T0 + Nb T1) suffers.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
   * - clk_core
     - 1.134 ns, setup uncertainty 34 ps, hold 8 ps
     - 10 ns
   * - pclk
     - 10 ns, asynchronous to clk_core, setup uncertainty 300 ps, hold 8 ps
     - 10 ns

OCV is 5% on cells and nets and 10% on the SRAMs, whose Liberty is typical
only, so timing through the SRAMs is an estimate. Each reset pin enters its
domain through a two-stage synchronizer that both asserts and releases the
internal reset at a clock edge, and every flip-flop resets synchronously,
because ASAP7 has no scan flop with an asynchronous reset. Static timing
then covers the internal reset to every flip-flop and SRAM input, so no flop
can see a reset one edge before its neighbour (an asynchronously asserted
reset could reach an SRAM's address flops before an edge and its write
enable after it, and write a table entry at a wrong address). The cost is
two cycles between the pin and the reset, which the specification states
edge by edge. In shift mode scan_mode passes both pins straight to the
logic, through a mux of kit cells kept through synthesis.

The APB crossing is a four-phase request and acknowledge. The pclk side
captures command, address and write data with the request, and takes
nothing while its own reset is asserted. The core copies the three when it
first sees the synchronized request and performs the access from that copy,
so the held fields need only be stable for the two or three core cycles of
the request synchronizer. A transfer presented while presetn is low can
therefore not change a write that the core still has to perform. After a
core reset the core side takes no request until it has seen the request
low; otherwise a request raised before the reset could be performed after
it. The core's request synchronizer therefore has no reset and keeps
sampling the request while the core is in reset, so that its reset value
is never taken for a low request, and the core's read data and error have
no reset either, so that an answer that the pclk side has already seen
survives a core reset. The field bus from pclk to the core's copy
registers is bounded to one core period, like every path between the
clocks. The pclk side learns of a core reset through its own synchronizer on
core_rst_n, so the core reset lasts at least three pclk periods (30 ns).

*Clock gates.* Registers that hold their value in most cycles of the
workload are clocked through a clock gate (the clock_gate wrapper around
ICGx1), and so is every SRAM. Each gate latches its enable while clk_core is
low, so the enable is formed in the cycle before the edge that it passes,
from registers of clk_core. Every test enable is scan_en, so all gates are
open during shift, and capture uses the functional enables. A gate is a
sink of the clk_core tree and drives a subtree of its own. The gate of an
SRAM drives the macro's clock pin alone and, like the SRAMs before it,
takes its clock two tree levels above its leaf, because the SRAM inputs
need 50 ps of hold. Gates whose registers reset synchronously are held
open while rst_n is low. The others gate registers without reset.

.. list-table::
   :header-rows: 1

   * - gated group (flops)
     - enable
     - formed from
     - reset through the gate
   * - lane, control and datapath (about 1,050)
     - rst_n low, start, read_active, pipe_active, result_valid,
       table_request or table_done
     - lane registers, lane_start of the matcher, table_request of the
       register block
     - held open
   * - lane, captured hits and tag (466)
     - start
     - lane_start of the matcher
     - none behind it
   * - lane geometry and weight SRAMs
     - the SRAM's own enable (a hit read, or a granted table access)
     - read_active, table_request and table_done
     - none behind it
   * - stub buffer SRAM
     - the SRAM's own enable (a read, a direct write or a drain)
     - read_enable of the matcher, write_enable of the finder, queue valid
       bits
     - none behind it
   * - stub write queue, head entry (262)
     - a push into the head, or a drain with a second entry waiting
     - write_enable, read_enable, queue valid bits
     - none behind it
   * - stub write queue, second entry (262, three lanes)
     - a push behind the head
     - write_enable, read_enable, queue valid bits
     - none behind it
   * - finder stub slot 0 to 3 (64 each)
     - an accepted header, or a stub stored at that position
     - the finder's word register and assembler state
     - none behind it
   * - finder candidate table, half 0 or 1 (848 each)
     - an accepted header, a stored stub or a completion while that half
       is open
     - the word register, assembler state and open_bank
     - none behind it
   * - finder crossing record (336)
     - capture
     - both finders' word registers and the matcher's pairing state
     - none behind it
   * - matcher merge lists (96)
     - a merge found for either stream
     - the row, column and pending registers and the partner's complete
       bits
     - none behind it
   * - matcher crossing record (103)
     - capture
     - as the finder crossing record
     - none behind it
   * - solver stage 1 to 11
     - a refit entering the stage (in_valid, then valid_stage)
     - the lanes' result_valid, then the solver's valid_stage
     - none behind it
   * - ranker entry stage (210)
     - an insert from either stream or a refit result
     - the matcher's crossing record and crossing_complete, the solver's
       out_valid
     - none behind it
   * - ranker bank 0 or 1 (280 each)
     - rst_n low, a clear or an insert into the bank
     - the ranker's input stage
     - held open
   * - ranker output register (264)
     - rst_n low, a transfer or a word still to shift out
     - the bank timers and out_valid
     - held open

The registers left on the free clock change in most cycles or are few:
the finders' word registers (whose enable is the valid port itself, with
the port's input budget only), assembler and frame state, the matcher's
pairing and schedule state, the solver's valid chain and output registers,
the ranker's timers, the register block and the reset synchronizers.

An SRAM whose clock is stopped keeps its read data. The data of an access
is used only in the cycle after it (a lane takes its slots on start, the
lane's stage 1 takes the table data, and the register block takes a table
read on table_done), so no logic relies on the held data. A lane's stage 1
also loads the held table data in idle cycles of the lane clock, where
it is multiplied by a zero weight or not used.

The finder slots, table halves and crossing record, the matcher's crossing
record, the lanes' captured hits and the write queue's head entry have no
hold but their gate, with no recirculating multiplexer beside it, so a gate
of theirs held open shows as a wrong value at the ports. The other gates
stop registers that would keep or rebuild their value anyway, or whose
held values are never read: the solver stages, the ranker's entry stage,
banks and output register, the matcher's merge lists (whose next values
default to the held ones), the lane gate (whose registers have their own
load conditions), the queue's second entry (valid for one cycle at most)
and the SRAM gates (whose enable is the SRAM's own). Held open, these
change no port, and only the power shows it. A mutant that holds one of
them open is caught by no bench at the ports.

Full scan uses muxed-D flops in 16 chains,
15 on clk_core and one on pclk, never mixed, so no lockup latches are
needed. Reset synchronizer flops are not scanned, and scan_mode passes the
reset pins straight to the logic. The two data synchronizers of the APB
handshake are scanned, each on a chain of its own clock with its first stage
directly in front of its second, so that the first stage drives the second
alone and no chain ends on it. Each chain leaves through an AND gate on
scan_en, so scan_out is 0 in functional operation, as the RTL ties it.

Physical plan
-------------

*Stack.* The technology set-up is derived at build time from the installed
ASAP7 platform by removing M8, M9, V7, V8 and V9, with every via and via
rule that uses them, from the technology LEF, the RC settings, the
extraction rules and the track file. Pad stays. The extraction rules number
layers by routing level, so Pad's patterns move from level 10 to level 8,
where Pad stands once M8 and M9 are gone, and LayerCount becomes 8. A
second script compares the result with the platform and fails on any other
difference. Signals route on M2 to M7.

*Frozen pins.* The block and the three-lane derivative take their pins from
lists written from their committed abstracts (``flow/pins/``), so that a
change of the tools or the stack cannot move a released pin; the pin
placer places only the pins of a new outline.

*Outline.* The outline was fixed at RTL freeze at 227.296 x 152.280 um
(aspect 1.4926, inside the specification's 1.49 to 1.51), where the standard
cells of the frozen netlist after scan replacement filled 52% of the core
less the macros. The width is 74 periods of 48 M7 tracks (3.072 um) less
twice the track offset, 3.072 P - 0.032 um, so the die holds exactly 3,552
M7 tracks and they lie symmetrically in it.

*Floorplan.* Stub buffer A stands at the west edge and B at the east edge,
level with the lanes, with their pin edges facing the centre. Each lane is
a column under its own pair of tables along the north edge, the two
tables' pin edges facing the lane between them. The solver lies below the
lanes, and the ranker and output registers along the south edge.

*Pins.* Pins are on M4 on the west and east edges and on M7 on the north
and south edges. M7 is the only signal layer whose tracks lie
symmetrically in the die, so a mirrored copy keeps its M7 pins on the
chip's tracks. A mirrored copy's M5 pins would miss the chip's M5 tracks
by 8 nm, and its M3 pins the M3 tracks by 24 nm. The mirror does not move
the west and east pins in y, so they keep their M4 tracks. An M7 pin is
0.032 um wide and takes track 6 to 12 or 35 to 41 of a period. The strap
on track 47 is 0.544 um wide and must keep the wide-metal spacing of
0.072 um from a pin, which closes tracks 42 to 47 and tracks 0 to 4 of the
next period. Track 5 would also clear it, but the two ranges are chosen to
map onto each other under the mirror (track t to 47 - t), so that in a
mirrored copy, whose straps end on track 0 of a period instead of 47, the
pins still clear a chip strap on either track. The abstract opens a notch of that
spacing on both sides of each M7 pin (0.088 um from the track), and at
least the M7 width of obstruction must remain between two openings.
Tracks 12 and 35 leave 0.080 um before a band, tracks 13 and 34 only
0.016 um. For the same reason neighbouring M7 pins stand at least four
tracks apart, which leaves 0.080 um between their notches. clk_core takes
the pin track nearest the middle of the north edge.

*M7 reservation.* In each period of 48 M7 tracks counted from the die's
west edge, tracks 16 to 31 are reserved for chip nets, as bands that run
unbroken from the south edge to the north edge. Because the width is a
whole number of periods, exactly a third of the tracks is reserved, and
the band maps onto itself when a copy is mirrored. No block wire, via, pin,
strap or fill touches a reserved track. The LEF abstract leaves exactly
these bands free, and besides them only a notch at each M7 pin, from the
die edge to 0.072 um past the pin's inner end and 0.072 um to either side
of it, through which a chip wire on the pin's track reaches the pin. A
notch opens no other track.

*Power grid.* M1 rails, M6 straps (horizontal) and M7 straps (vertical,
between the reserved bands), each on at most 20% of its layer's tracks. The
SRAM supply pins on M4 join the M7 straps above them by via stacks. The
supply enters at both ends of every M6 and M7 strap, where the chip's grid
meets the block, and sign-off feeds it there. Static drop must stay at or
under 3% per rail with 2 mW per SRAM.

*Clocks.* clk_core enters on the north edge near the middle and is
buffered to the centre. SRAM clock pins are hung on the register tree after
it is built, so that they are not clocked early, each through a buffer of
its own beside its leaf's driver, so that the SRAM's 25 fF pin and its wire
do not slow the edges of the registers on that leaf. The pclk tree stays in
the north strip.

*Threshold voltage.* LVT is the base flavour; SLVT goes only where LVT
misses, on at most 28% of cells. Repair before routing aims 50 ps above zero,
because routing cost the solver's product stages up to that much against the
placement estimate, and the ECO on the routed block swaps the cells of paths
that still miss to their SLVT twins, which have the same footprint and pins,
so no wire changes.

*Power grid vias.* The rails' via stacks to the M7 straps take the straps'
cut pitch and at most four cut columns, and each M1-M2 via of the grid gets
an M2 pad 5 nm past its cuts, which the deck's V1 corner rule asks where a
signal via stands near.

*Rail ends.* A rail that ends at a macro halo or at the core edge reached
its first via stack up to 6.1 um away in release 1.1, so the cells at its
end were fed through that much M1 from one side. Every rail end farther than
1.5 um from the first via stack on its rail is now tied to the grid by a
vertical M3 strap of 0.09 um. The tie crosses the rails of its net that end
at the same x, joins each of them through an M1-M3 via stack, and joins
every M6 strap of its net that it crosses, to which it is lengthened if it
crosses none. It stands on the first M3 track inside the rail ends that
keeps 0.1 um from the M7 straps of the other net. The limit is a quarter of
the 6.144 um between two straps of one net, so a cell at a rail end sees no
more M1 than a cell midway between two straps, which is fed from both
sides. The block has 18 ties and the derivative 20. The SRAM supply pins
also join the M6 straps over them through M4-M6 via stacks, because a table
only 8.36 um wide can meet a single M7 strap of a net, and every M6 and M7
strap runs from die edge to die edge. ``make check-rail-ends`` reads the
longest run from a rail end to its first via stack from the routed DEF and
fails above 1.5 um.

*Spare cells.* A fix found after the base layers are made must be possible
in the metal layers alone, so the base carries spare cells. After placement
and before the clock tree, one island of spares is placed at each point of a
regular grid about 20 um apart (11 x 8 points in the block, 12 x 8 in the
derivative). Each island goes to the free place nearest its point, off the
macros' halos, the soft blockages of the channels and a 3 um margin inside
the core edge, where the port buffers stand. A point with no free place
within half a pitch, over a macro, gets no island. Every island holds the
same 22 cells in two rows:

.. list-table::
   :header-rows: 1
   :widths: 16 26 8 50

   * - kind
     - cell
     - count
     - use
   * - nand2, nor2
     - NAND2xp5, NOR2xp33
     - 2, 2
     - a missing or inverted term in the pairing, schedule or counter logic
   * - inv
     - INVx1
     - 2
     - polarity, and the select of the multiplexer
   * - inv_strong, buf_strong
     - INVx4, BUFx8
     - 1, 1
     - a new net with a large load, such as an enable to a register bank
   * - buf
     - BUFx2
     - 2
     - hold repair of a changed path, with the flow's own hold buffer
   * - aoi21, oai21, aoi22, oai22
     - AOI21xp5, OAI21xp5, AOI22xp5, OAI22xp5
     - 1 each
     - an enable or priority term in one stage
   * - xor2, xnor2
     - XOR2xp5, XNOR2xp5
     - 1, 1
     - a compare or sign bit of the stub matcher, the solver or the ranker
   * - mux
     - AO22x1
     - 1
     - a 2:1 multiplexer with an inverter on its select, since the kit has
       no multiplexer cell
   * - flop
     - SDFHx1
     - 2
     - a state or pipeline bit, in the design's own scan flop type
   * - clock_gate
     - ICGx1
     - 1
     - a clock enable for new or changed registers
   * - tie_high, tie_low
     - TIEHIx1, TIELOx1
     - 1, 1
     - constants; the TIELO also ties every input of its island

Every spare input is tied low by its own island's TIELO and every output is
left open, so the spares add no path, load or toggle to the working logic.
The cells are fixed, so that no later stage moves them, and don't-touch, with
the exception of the flops, which the clock tree builder refuses to pass
when they are don't-touch. The spare flops are on no scan chain and no clock
tree; their clock, data, scan input and scan enable are tied low. An ECO
that uses one connects its CLK to the nearest leaf net of the clock tree,
checks that leaf's skew and repairs hold with the island's buffers; the flop
stays off the scan chains unless the ECO restitches one. Sign-off needs no entry for the spares: equivalence ignores
the unread spare flops, and every spare input is tied, so no check finds an
unread input or an undriven net. Cells are named
spare_cCC_rRR_KIND_N by island, so that an ECO script and the frozen
sign-off find them. ``make spare-report`` writes the island table and the
largest distance from any row position to the nearest spare of each kind,
and fails above 25 um.

.. list-table::
   :header-rows: 1

   * - figure
     - block
     - derivative
   * - islands (grid points over a macro without one)
     - 84 (4)
     - 90 (6)
   * - spare cells, area
     - 1,848, 212.2 um2
     - 1,980, 227.4 um2
   * - share of the placed cell area
     - 1.37%
     - 1.31%
   * - farthest row position from a spare of each kind
     - 20.4 to 22.4 um
     - 20.7 to 22.6 um
   * - starting utilization without the spares, spares beside it
     - 50.8%, 0.72% of the free core
     - 51.8%, 0.71%

The figures are those of runs 20 and D4 (``make spare-report`` and ``make
check-floorplan``). The floorplan check counts the synthesized cells alone
toward the 52% of the outline and gives the spares beside them.

*Revision.* ID bits 7:0 hold the revision, 0x01 in the base. Each bit comes
from a tie cell of its own in the RTL (u_regs.g_revision[N].g_tie.u_tie),
which synthesis keeps, and the spare stage fixes a spare tie of the other
level beside it (spare_revision_N). A new revision moves the load of each
changed bit from one tie to its neighbour, a change of the metal layers
alone.

*Metal revisions.* Each revision is made from the base metal of the
block's current base, not from the revision before it, and its RTL holds
the whole new revision number. Revision 2 changes ID only. Revision 3 adds
CLEAR_ON_READ from 47 spare gates of the islands around the register block
and one spare flop, clocked from the nearest clk_core leaf and stitched
into the scan chain that passes nearest (chain 7 on run 24's base,
runs/apb_scan.rst). Its ECO is written as gates of
island kinds in ``eco/revision_3.eco``; ``eco/spare_pick.py`` chooses the
spares and writes the change list that the ECO stage follows. A spare
report after an ECO (``--used``) lists the spares used and gives the reach
that is left for each kind against the planned 25 um, without judging it.

Three-lane derivative
---------------------

The project also builds the block with three lanes and eight SRAMs, the
specification's planned refit capacity: six merged candidates a crossing
refitted, against four with two lanes. Its top module, ports, clocks, modes
and instance names are the block's. Only the lane count differs. The
derivative's design file defines the macro OVERLAP_REFIT_LANES as 3, which
the top takes as the default of LANES (2 when the macro is not defined), so
the bench, equivalence and every other tool see three lanes without a
parameter override. ``make LANES=3`` builds it in a folder of its own, and
its sign-off has a configuration of its own.

*Size.* The first synthesis at three lanes (flat, LVT at the slow corner,
the block's script) gave 108,243 cells, 16,537 of them registers. Their
area of 20,632 um2 holds 5,099 um2 of SRAM by the Liberty views, so the
standard cells take 15,534 um2, and 16,738.5 um2 after scan replacement,
whose scan flops are wider. The eight SRAMs take 5,218.9 um2 of the core by
their LEF outlines (two stub buffers of 33.25 x 46.8 um, six tables of
8.36 x 42.0 um).

*Schedule.* The schedule table above is written for three lanes: round-1
reads in cycles 2, 3 and 4, round-2 reads in 13, 14 and 15, the last
refit (lane 2, round 2) through the solver in cycles 30 to 41, and the
output from cycle 44. The solver takes the lanes' sums in lane order each
round, one lane a cycle, so the third lane adds one cycle to each round and
no stage. The stub buffers' write queue has two entries.

*Outline.* 239.584 x 159.840 um, aspect 1.4989. The width is 78 M7 periods
less twice the track offset (78 x 3.072 - 0.032 um), so the die holds 3,744
M7 tracks, 1,248 of them reserved, and the bands map onto themselves under
the mirror. The height is 584 rows of 0.270 um and the two 1.08 um margins.
The core is 237.384 x 157.680 um (4,396 sites by 584 rows); the standard
cells of the netlist after scan replacement take 51.96% of it less the
SRAMs. The outline is fixed from here on: later netlists report the
utilization that they reach in it. Die area 38,295.1 um2.

*Floorplan.* As for the block, with one change at the corners. Stub
buffer A stands at the west edge, mirrored so that its pin edge faces east,
and B at the east edge, pins facing west. The six tables stand along the
north edge between the two stub buffers, in three columns of 56.961 um
(the span of 170.884 um between the stub buffers' pin edges, divided by
three). In each column the lane's geometry table (mirrored, pins east) and
weight table (pins west) face each other across a channel of 38.081 um,
and neighbouring lanes' tables stand back to back, 2.170 um (lanes 0 and
1) and 2.116 um (lanes 1 and 2) apart, because each table's position is
taken to the 0.054 um site grid and the table is 8.36 um wide. The lanes
fill the columns under their tables, the solver lies below the lanes, and
the ranker and output registers along the south edge.

*Corner channels.* In the block each stub buffer's top stands 1.08 um
under the table row, so the cells in the corner above a stub buffer (33 by
43 um, bounded by the die edges, the stub buffer and the outer table) reach
the core on M2 to M4 only through the gap where the stub buffer's corner
meets the outer table's. Half of the block's last global-route overflow lay
there, at the east end of the table row beside stub buffer B, and a further
part at the same corner on the west side. The derivative therefore lowers
each stub buffer by a 6 um channel under the table row, from its first
layout, and keeps the channel under a soft blockage from the core edge to
6 um past the stub buffer's pin edge. As in the block, soft blockages 6 um
deep line both sides of each lane's channel over the table row's height, so
that only hold and repair buffers stand in front of the table pins. The
floorplan is judged at global route, by the congestion map and the overflow,
before detailed routing.

*Pins.* The block's sides and track rules: M4 on the west and east edges
(finder A west and B east, below the stub buffers), M7 on the north and
south edges on tracks 6 to 12 and 35 to 41 of a period, at least four
tracks apart. The middle of the north edge falls halfway between track
1,865 (track 41 of period 38) and track 1,878 (track 6 of period 39).
clk_core takes track 1,878 (x = 120.208 um), seven tracks from the strap
of period 38, because the grid generator cuts a strap back from the
0.48 um clock pin six tracks away. The block's clk_core stands on track
41, where the grid script now redraws that strap to the edge. With the 2 um corner keep-out, each of the north and south
edges has 308 pin places, for 123 north pins (clk_core among them) and 66
south pins. The west and east pins stand below the stub buffers, whose
bottoms are at y = 63.936 um.

*M7 reservation.* Tracks 16 to 31 of each of the 78 periods, as bands from
the south to the north edge, in the layout and in the abstract.

*Power grid.* As for the block: M6 straps every 12 rows, M7 straps of
0.544 um on track 47 of periods 0 to 76 (77 straps, since track 47 of the
last period lies on the east edge), each at most 20% of its layer's
tracks, fed at both ends of every strap. The VDD strap at x = 147.408 um
covers the lane 1 weight table's supply pins by only 10 nm at the table's
east edge, where the grid generator places no via, so that table's VDD
met one M7 strap alone in release 1.1; the M4-M6 joins now give every
table's VDD and VSS at least three M6 straps besides its M7 straps. The eight SRAMs draw 16 mW by the
specification's assumption (2 mW each), instead of 12; the drop limit stays
3% a rail. The drop is read on the first routed layout.

Compact outline
---------------

The compact build is the two-lane block in a smaller outline, for die area.
Its RTL, top module, ports, clocks, modes, instance names, six SRAMs and ID
(0x4F520001, with the metal-programmable revision field) are the block's,
and its limits are the block's with a die area of at most 29,400 um2 at the
same aspect. ``make OUTLINE=compact`` builds it in a folder of its own,
with settings of its own read after the block's, and ``make
signoff-compact`` signs it off with a configuration of its own. The block's
floorplan and pins are unchanged.

*Outline.* 196.576 x 130.950 um, aspect 1.5012, die area 25,741.6 um2
(25.6% below the block's 34,612.6 um2, and 12.4% below the
specification's bound of 29,400 um2). The width is 64 M7 periods less
twice the track offset (64 x 3.072 - 0.032 um), so the die holds 3,072 M7
tracks, 1,024 of them reserved, and the bands map onto themselves under the
mirror. The height is 477 rows of 0.270 um and the two 1.08 um margins. The
core is 194.400 x 128.790 um (3,600 sites by 477 rows); the standard cells
of the netlist after scan replacement take 72.9% of it less the SRAMs.

The requirements size the block's outline for 52% starting utilization. The
compact build's area bound replaces that rule: at 52% the cells and SRAMs
would need a core of about 33,300 um2, and the largest outline within the
bound and the aspect limits (68 periods by 511 rows, 29,268 um2) starts at
62.4%. The outline was
chosen from placement and routing trials at 68, 66, 64, 62 and 60 periods
(runs C1 to C5). Every trial that reached routing routed without a
violation. At 64 periods the global route left 628 tracks of overflow on
582 gcell edges, against the block's 511 tracks, and the routed setup slack
was 36.4 ps after the SLVT returns. At 62 periods the overflow was nearly
five times the block's (2,499 tracks) and the slack fell to 19.5 ps, so 64
periods is the smallest outline that keeps the block's routing margin.

*Floorplan.* As for the block, with the derivative's corner channels. Stub
buffer A stands at the west edge, mirrored so that its pin edge faces east,
and B at the east edge, pins facing west, from y = 35.040 to 81.840 um. The
four tables stand along the north edge from y = 87.840 um, in two columns of
63.950 um between the stub buffers' pin edges. In each column the lane's
geometry table (mirrored, pins east) and weight table (pins west) face each
other across a channel of 45.046 um, and the two lanes' tables stand back
to back, 2.170 um apart. The lanes fill the columns under their tables, the solver lies below
the lanes, and the ranker and output registers along the south edge. In the
block's last global route half of the overflow lay at the corner where
stub buffer B meets lane 1's weight table, so each stub buffer's top stands
6 um under the table row, and that channel carries a soft blockage from the
core edge to 6 um past the stub buffer's pin edge. Soft blockages 6 um deep
line both sides of each lane's channel over the table row's height, so that
only hold and repair buffers stand in front of the table pins.

*Pins.* The block's sides and track rules: M4 on the west and east edges
(finder A west and B east, below the stub buffers, from y = 3.08 to
33.04 um, 156 places at four M4 tracks for 73 pins on each edge), M7 on the
north and south edges on tracks 6 to 12 and 35 to 41 of a period, at least
four tracks apart. clk_core takes track 1,542 (track 6 of period 32,
x = 98.704 um), seven tracks from the strap of period 31. The pin placer
places the other pins in this outline; they are not the block's.

*M7 reservation.* Tracks 16 to 31 of each of the 64 periods, as bands from
the south to the north edge, in the layout and in the abstract.

*Power grid.* As for the block: M6 straps every 12 rows, M7 straps of
0.544 um on track 47 of periods 0 to 62 (63 straps), each at most 20% of
its layer's tracks, rail ends tied as in the block, and the supply fed at
both ends of every strap. The SRAMs' current reaches the straps over a
smaller die, through 63 M7 straps instead of 73, so the current per strap
rises by about a sixth. Sign-off's drop analysis takes the SRAMs' power
from their views (20.0 mW of the 37.1 mW in the placed trial), more than
the specification's assumption of 2 mW each. The drop is read on the first
routed layout.

*Spare cells.* The block's island, kind mix and reach of about 25 um from any
row position. The islands stand on an 18 um grid instead of 20 um, because
on a 20 um grid the positions over the stub buffers drop out and the corner
channels lie up to 27 um from the nearest spare of a kind. The revision
ties stand beside their spares, as in the block.

*Cell growth.* In the block the placed and routed layout holds 20,649 cells
more than synthesis gave (run 20). Scan replacement and resizing, taps,
spares, the clock tree and placement buffers have causes that the compact
build shares. Three parts have none:

- The chains are stitched by position before the clock tree exists, so a
  chain steps between clock leaves and clock-gate branches at random, and
  hold repair then buffered 4,042 shift paths. The compact build stitches
  each chain again once the tree stands: the chain keeps its flops and
  ports and visits its leaves in turn.
- The SRAMs need 50 ps of hold at their inputs, which took 3,119 buffers,
  2,766 of them at the stub buffers. The compact build hangs each SRAM's
  clock buffer two tree levels above its leaf, where the edge comes earlier;
  the stub buffers' other checks had at least 203 ps to spare.
- Repair before routing swaps cells to SLVT against the 50 ps margin for
  routing, and none went back once the routed paths had the slack. The
  compact build returns SLVT cells to LVT on the routed, extracted layout,
  most slack first, while the worst setup slack stays at or above the ECO's
  swap limit of 15 ps.

From release 1.5 the block and the derivative take the same three options
and the same hold floor of 10 ps on the routed layout, as part of the
power recovery, because hold buffers on shift paths switch with the
functional data.

Targets and margins are the block's: uncertainty, derates, the hold margin,
the port budgets, the drop limit and the strap shares.
