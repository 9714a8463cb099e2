Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan (R1 to R9). After the first
synthesis and the specification, the changed plan was reviewed again in the
same way (R10 to R18), and a third reading of the plan added R19 to R22.
The fixes of R20 to R22 after the freeze changed the word format, the resets
and the APB crossing, so the changed plan was reviewed once more in the same
way before their RTL was written (R23 to R34). The integration trial of the
abstract then found that a mirrored copy's pins miss the chip's tracks
(R35); the pin change that followed was reviewed in the same way (R36 to
R41). The three-lane derivative's outline, floorplan, grid and pins were
written into the plan before its first layout and reviewed in the same way,
together with the schedule at three lanes (R42 to R45). Release 1.1 was
then reviewed for what a change in the metal layers alone would need (R46
to R50). Before the revision 3 ECO, its specification change, patched RTL
and change list were reviewed in the same way (R51 to R57). That review
also simulated, on a model of its own, a read at the edge of a core reset,
the read of a saturated counter with and without an event at its edge,
two format errors at a read's edge, a CONFIG write after a counter read
(the handshake never lets them overlap), the PSLVERR cases of revision 2
at both settings, and the APB crossing's held read data and error, and
found nothing wrong in them; the change list matched the patched RTL in
200,000 random cycles of that model. For release 1.4 the derived stack was
found to remove Pad, which the requirements do not allow (R58). The compact
outline, floorplan, grid and pins were then reviewed in the same way before
its first layout, against the requirements and a placed trial of the same
outline (R59 to R63). That review found every physical rule held: die area
and aspect, pin places and pin positions by side and track, macro channels
and pin edges, the M7 bands in the layout and the abstract, strap shares,
strap feeds, SRAM supply joins, rail ends, spare reach on the 18 um grid,
and every pin, band and chip strap of a mirrored copy in the integration
trial.
For release 1.5 the clock-gating plan of the power recovery
(runs/power.rst) was reviewed in the same way, against the requirements,
the interface specification, a draft of its RTL and a trial layout of that
draft (R64 and R65). That review held every new enable open in turn on
copies of the RTL and ran the bench, and it also worked a synchronous reset
behind each gate, the first crossing, table access and SRAM access after
each reset, table loads and reads by APB in mid-traffic, scan shift and
capture through every new gate (the scan shift check on the trial
netlist), each enable's setup at SS and hold at FF on the trial layout
(at least 372.6 ps and 103.7 ps in the block, 218.3 ps and 93.3 ps in the
derivative), and the 44-cycle output at eight candidates of four stubs a
stream with up to seven merges a crossing, back to back, at two and three
lanes, and found nothing wrong in them.
Each finding below was shown with a failing case. No requirement was
eased.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - R1
     - A's trailers 21 cycles ahead of B's with one-stub candidates: a third
       A frame overwrites the headers of the crossing that is still being
       refit, so round 2 reads the wrong pt bin and the ranker the wrong
       output fields.
     - high
     - Headers and stub IDs are kept per frame until the crossing is
       scheduled, and each merge carries a descriptor (tag) from the
       pairing through its lane and the solver to the ranker.
     - bench run ``test=skew`` (largest legal skew both ways, one-stub
       candidates, 2 x LANES merges per crossing)
   * - R2
     - A and B share their only stub, every weighted hit lies in one
       chamber, or all but one weight is zero: det = 0, the slope reads 0,
       pt saturates and the merge ranks first.
     - high
     - The lane checks for two different radii with nonzero weight, the
       solver compares det with DET_FLOOR, and such merges pass unrefit
       with the higher-quality candidate's fields. Chi-square is formed
       from an exact numerator and can't go negative.
     - bench run ``test=degenerate``
   * - R3
     - Eight hits with w = 4096, r = +-500 to +-3500 and phi = 4r +- 1:
       exact chi-square 32768, but a 24-bit reciprocal applied to
       U - (Na T0 + Nb T1) gives -295,357 to +360,893.
     - high
     - The solver forms Nc = U det - Na T0 - Nb T1 exactly and divides it
       by det with the division rule of the interface specification,
       whose error bound is stated there.
     - bench run ``test=degenerate`` checks every refit against the exact
       quotient within the bound. A merge shares at least one stub, so it
       has at most seven hits: the run uses seven hits with the same slope
       and exact chi-square 32768, and the model alone checks the literal
       eight-hit case
   * - R4
     - Crossings 22 cycles apart: a ranker bank cleared at frame close
       loses words 2 to 4 of the crossing two before; some spacings need
       three insertions in one cycle.
     - medium
     - Words move to a four-word output register in cycle 43; each bank
       has its own insertion path for three insertions a cycle.
     - bench run ``test=workload`` at 22-cycle spacing, word by word
   * - R5
     - Both trailers at cycle 0 with B's last candidate completing at
       cycle -1 as merge 0: the slot is written after lane 0 reads it, and
       cycle 1 holds more logic than a period.
     - high
     - The last stub is flagged in its tag, stub IDs are compared as they
       arrive, pairs form at completion, and a read of a queued slot is
       forwarded.
     - bench run ``test=last``
   * - R6
     - A core reset released between the trailers of a crossing, or a
       frame lost on one link, pairs every later frame with the wrong
       partner when frames pair by arrival order.
     - critical
     - Frames pair by bx; each stream is ignored after a core reset up to
       and including its first trailer; unpaired frames are discarded and
       counted.
     - bench runs ``test=between`` and ``test=errors`` (dropped
       frame)
   * - R7
     - The estimates gave 56,000 cells with three lanes, and with six
       candidates a frame four lanes could never show two refits per lane.
     - medium
     - Eight candidates a frame, merges beyond 2 x LANES pass unrefit,
       LANES is set by the first synthesis, and the workload carries
       2 x LANES merges per crossing.
     - bench runs ``test=workload`` (FIGURE lines) and ``test=overflow``
   * - R8
     - A 163.0 um die reserves 848 of 2,547 M7 tracks, one short of a
       third, and a mirrored copy moves the bands.
     - high
     - The die width is a whole number of 48-track periods and the
       reserved band is tracks 16 to 31 of each period, which maps onto
       itself under mirroring.
     - the M7 reservation check on the routed layout and on the abstract
   * - R9
     - Lane 2's round-2 read at cycle 15 leaves no spare cycle before the
       output at 44.
     - medium
     - The schedule was corrected and the first product stage is fed from
       the table output.
     - bench FIGURE lines ``output_latency_min_cycles`` and
       ``output_latency_max_cycles``, and placed timing at SS of the lane
       and solver stages
   * - R10
     - A core reset of the minimum 4.5 ns is shorter than a pclk period: a
       DET_FLOOR write waiting for its acknowledge is still requested when
       the core leaves reset, so the core performs it although the access
       ended with PSLVERR.
     - high
     - After a core reset the core side takes no request until it has seen
       the previous request low; the pclk side learns of the reset through
       its own synchronizer on core_rst_n. Both are in the specification.
     - bench run ``test=resets`` (core reset in each phase of an APB
       transfer, at minimum length)
   * - R11
     - Seven bare trailers on A after a crossing bring frame f+8 onto slots
       {f mod 8, i} before round 2 reads them in cycle 13.
     - high
     - Slots lie in per-frame areas that are freed only after the last
       round-2 read of their crossing.
     - bench run ``test=errors``
   * - R12
     - The specification still gave three lanes after LANES was set to 2,
       so a bench written from it would expect merge 4 to be refit.
     - high
     - The specification and plan state two lanes and the first synthesis
       by unit; the bench reads CONFIG.
     - every bench run
   * - R13
     - A merge made with a frame that is then discarded: the specification
       did not say whether it survives or how merges are numbered after.
     - medium
     - Discarding a frame dissolves its merges and numbering restarts.
     - bench run ``test=errors``
   * - R14
     - Trailers of both streams at one edge while a frame waits had no
       defined outcome.
     - low
     - The waiting frame is discarded first, then the two new frames pair
       by bx.
     - bench run ``test=errors``
   * - R15
     - The platform's M7 tracks start 16 nm from the west edge, so with a
       width of whole periods a mirrored copy's tracks lie half a pitch off
       the chip's grid.
     - medium
     - The die is narrower than its whole periods by twice the track offset,
       so the tracks and bands are symmetric.
     - the M7 reservation check (mirror item) on the routed layout
   * - R16
     - The block uses the whole 3% drop, and the chip's grid down to the
       block edge adds its own.
     - medium
     - None in the block: this project has one level and the 3% is the
       specification's limit for it. The integration notes tell the chip
       owner that its own drop adds to the block's.
     - sign-off drop check
   * - R17
     - A register write waiting when presetn falls had no stated outcome.
     - low
     - Any write waiting then may or may not take effect.
     - bench run ``test=resets`` accepts either
   * - R18
     - After a core reset, was the first crossing dropped by the 22-cycle
       rule against a crossing from before the reset?
     - low
     - A core reset clears the reference of the previous crossing.
     - bench run ``test=between``
   * - R19
     - Crossing n fills bank 0; crossing n+2, also bank 0, has only its two
       trailers. A bank cleared by its first insertion would send crossing
       n's muons again.
     - high
     - Each bank is cleared when its crossing is scheduled (cycle 2),
       whether or not anything is inserted. Fixed and shown.
     - bench run ``test=empty``: five groups of a full crossing, an
       ordinary one and a bare one 44 cycles after the first, meeting both
       banks, with four zero words expected at cycle 44 to 47. A copy of
       the RTL whose bank clears only on its first insertion fails this run
       alone (``make bench-cases``)
   * - R20
     - B loses frame 101 and sends 102: B's stubs of 102 are compared with
       A's frame 101 until B's trailer shows 102, so crossing 102 loses its
       duplicates.
     - medium
     - Every finder word carries its frame number (bx mod 8) in tag bits
       5:3, frames are partners by number, and a word or trailer whose
       number disagrees is a counted format error. The buffer areas and
       ranker banks stay allocated by state (see R32). Fixed.
     - bench run ``test=errors``: B drops frame 101 and crossing 102's
       merges come out refit, as the model gives them, with misnumbered
       headers, stubs and trailers and a lost trailer counted in FORMAT
   * - R21
     - core_rst_n falls just before a clock edge: the asynchronously
       asserted reset reaches an SRAM's address flops before the edge and
       its write-enable flop after it, so a table entry is written with a
       wrong address. presetn can do the same to the held request.
     - high
     - Each reset synchronizer samples its pin and asserts as well as
       releases the internal reset at an edge, so static timing covers it
       to every flop. The outcome is stated edge by edge; the core reset's
       minimum is 30 ns and the APB reset's 40 ns. Fixed.
     - bench run ``test=resets`` at the minimum lengths, alone and
       together, checks the ports edge by edge around each reset; the
       fault that restores the asynchronous assertion fails it (sign-off
       ``faults``); sign-off ``crossings`` finds each pin feeding only a
       synchronizer in functional mode
   * - R22
     - presetn during a pending table write: a transfer that the requester
       presents while presetn is low is captured into the held request and
       can change a write that the core has not yet performed.
     - medium
     - The core copies command, address and data when it first sees the
       request and performs the access from the copy, and the pclk side
       captures nothing while its reset is asserted. Fixed.
     - bench run ``test=resets``: a table write waits for its lane,
       presetn falls and another transfer is presented during the reset;
       every table entry of every lane is then read back and checked
   * - R23
     - A write is requested, core_rst_n falls and rises after 30 ns, and
       the pclk side drops the request only at its own edge A + 2: the
       core's request synchronizer, reset to 0, reads as "request seen
       low", so the core performs the old write after its reset.
     - high
     - The core's request synchronizer has no reset and keeps sampling
       during the reset, so "seen low" needs a real low. Fixed.
     - bench run ``test=resets``: core reset in each phase of a transfer,
       with the written entry or register checked afterwards
   * - R24
     - The core answers a read of ID and the pclk side has synchronized the
       acknowledge when core_rst_n falls: the core's read data is cleared
       at its edge A + 2 and the access completes with 0 and no error.
     - high
     - The core's read data and error have no reset and hold their value
       until the next access. Fixed.
     - bench run ``test=resets``: a core reset just after the core's answer
       to a read
   * - R25
     - The APB reset text counted edges one earlier than the core reset
       text, and a transfer whose access phase is sampled at edge A + 1 is
       still performed while the requester never sees its completion.
     - medium
     - The text now gives edge A + 2 for both, and states that a transfer
       sampled at edge A or A + 1 may take effect and be served again,
       and that a repeated counter clear then loses the counts between.
     - bench run ``test=resets`` checks the APB outputs from edge A + 2 and
       accepts both outcomes for a transfer at A or A + 1
   * - R26
     - After an APB reset the requester holds psel and penable high: a
       completer that starts only on a setup cycle never starts.
     - medium
     - The specification states that the completer starts at the first
       edge with psel in idle, with or without a setup cycle. The RTL
       already did so.
     - bench run ``test=resets``: a transfer presented during presetn is
       served after it
   * - R27
     - A lane's clock gate is closed when the core reset arrives, so its
       flops would keep their state through the reset.
     - medium
     - None in the RTL: the lanes and ranker banks open their gates while
       the reset is asserted, and the solver's gated flops carry data only
       and have no reset value. The text now says "every flop that has a
       reset value".
     - ``make check-control`` (no unknown control output after reset) and
       sign-off ``gatesim`` from random start states
   * - R28
     - A DET_FLOOR write waits when the core reset arrives: afterwards the
       register reads its reset value, which is neither the old nor the new
       value that the text promised.
     - medium
     - The text now says that a table entry holds the old or new value and
       registers and counters hold their reset values.
     - bench run ``test=resets``
   * - R29
     - B loses frame 8 and both streams lose 9 to 15: A's waiting frame and
       both open frames carry number 0, and the open frames become partners
       only when the waiting one is discarded, after B's stubs have
       arrived.
     - low
     - The specification states the exception: such a crossing may miss
       duplicates.
     - bench run ``test=errors``, eight crossings lost in both orders of
       the trailers: exactly the two merges whose stubs are compared after
       the discard come out
   * - R30
     - The reason given for refusing four lanes said the refit would leave
       the solver after the output starts; it reaches the ranker one cycle
       after the output register is loaded.
     - low
     - Reworded.
     - none needed
   * - R31
     - The held request fields change about 10 ns after the request rises
       at the earliest, so their path into the core's copy must be bounded.
     - low
     - Every path between the clocks is already bounded to one core period
       by the clock constraints, the field bus included.
     - sign-off ``constrained`` and ``slack``
   * - R32
     - The plan argued that ranker banks chosen by number fail after a lost
       frame; a lost frame puts crossing n + 2 44 cycles after n. The
       failing case needs a finder that skips a bx.
     - low
     - Reworded; the banks and buffer areas stay allocated by state.
     - bench run ``test=workload`` at 22-cycle spacing
   * - R33
     - Which words set a frame's number was open: a reserved word or a
       stray stub first in a frame would discard the whole frame under one
       reading.
     - low
     - The first header that opens a candidate sets the number, or the
       trailer if no header did; words ignored for another format error
       set none, and a word adds at most one to FORMAT.
     - bench run ``test=errors``
   * - R34
     - A trailer that fails its number check at the same edge as the other
       stream's trailer: it was open whether the both-trailers rule
       applies.
     - low
     - It takes no part in pairing, so the other trailer is handled alone.
     - bench run ``test=errors``
   * - R35
     - Two copies, the second mirrored about its vertical axis on the
       3.072 um grid that keeps the M7 bands on the chip's tracks: its 189
       M5 pins on the north and south edges land 8 nm off the chip's M5
       tracks, and no die width avoids it, so the router cannot reach them.
     - high
     - The north and south pins move to M7, the only layer whose tracks lie
       symmetrically in the die, on tracks clear of the bands and straps,
       and the abstract opens a notch at each.
     - ``make integration``: the top's track check passes with every pin of
       both copies on the chip's tracks and routed, and ``make
       check-floorplan`` and ``make check-abstract`` hold the pins to their
       tracks and notches
   * - R36
     - Pins on track 5 of a period: a mirrored copy's straps end on track 0
       instead of 47, so a chip strap on track 47, which the unmirrored copy
       needs, lies 0.032 um from the mirrored copy's track-42 pins.
     - medium
     - The pins take tracks 6 to 12 and 35 to 41, which the mirror maps
       onto each other and which clear a strap on either track.
     - ``make check-floorplan`` (pin tracks from the settings), and
       ``make integration`` and ``make integration LANES=3`` with the
       chip's M7 straps on track 47 and track 0 at every strap end of both
       copies: router 0 violations against either copy's abstract, and the
       strap check finds no chip strap on a band or in a notch, the nearest
       0.160 um from a signal pin (views of commits 7abc2bd and c775c10;
       closed)
   * - R37
     - The plan gave the die width as a whole number of periods; read
       literally (227.328 um), every mirrored M7 track lies half a pitch off.
     - medium
     - The plan gives 3.072 P - 0.032 um, as the floorplan builds it.
     - ``make check-m7`` (mirror item) on the routed layout
   * - R38
     - A strap on track 47 of the last period would reach 0.256 um past the
       east edge, so "a strap on track 47 of each period" cannot hold.
     - low
     - The integration notes list the 73 straps of periods 0 to 72 and
       where they land in a mirrored copy.
     - ``make check-straps`` on the routed layout
   * - R39
     - The band openings leave block metal on tracks 15 and 32 at the
       default spacing from a chip wire, and a pin's notch fits only a wire
       of the default width: a wide chip net in a band, or a clock on a
       double-width rule into clk_core's notch, would break the spacing
       rule unseen.
     - low
     - The integration notes require the default rule for band nets and for
       the last segment into a notch.
     - none: a rule for the chip, stated in the integration notes
   * - R40
     - For a mirrored copy "origin" can mean the lower-left corner of the
       outline or the cell's own reference point, which differ by the die
       width and put every track 32 nm off under the second reading.
     - low
     - The notes define the origin as the outline's lower-left corner.
     - ``make integration`` places by that corner
   * - R41
     - The notes said that a notch "opens no other track", while it
       uncovers the neighbouring tracks' width over its length, and that
       820 of 1,184 chip nets left their tracks, a figure of an earlier
       trial.
     - low
     - Both sentences were reworded.
     - none needed
   * - R42
     - Derivative: the middle of the north edge falls halfway between
       tracks 1,865 and 1,878, and clk_core took the western one, six
       tracks from the strap of period 38; the grid generator cut that VSS
       strap 0.552 um short of the north edge, so one strap was fed at one
       end and 153 M7 feed points were listed, not 154. The plan also gave
       a strap on each of the 78 periods, where the last has none.
     - medium
     - In the derivative a tie goes to the track farther from a strap
       (track 1,878), so no strap is cut; the plan gives 77 straps. The
       block keeps its released pin and its cut strap, which the
       integration notes state.
     - the derivative's power grid: 77 M7 straps, none short of an edge;
       sign-off ``grid`` and ``ir`` with a feed point at both ends of every
       strap
   * - R43
     - Derivative: the plan gave 312 pin places on the north and south
       edges for 122 north pins; the 2 um corner keep-out closes one range
       at each end (308 places), and the layout has 123 north pins with
       clk_core.
     - low
     - The plan gives 308 places and 123 north pins.
     - ``make check-floorplan`` on the derivative's placed layout
   * - R44
     - Derivative: the plan gave 2.16 um between back-to-back tables; the
       site grid gives 2.170 and 2.116 um, and the VDD strap at the lane 1
       weight table's east edge covers its supply pins by 10 nm, where no
       via is placed (35 failed vias), so that table's VDD joins one strap.
     - low
     - The plan gives the built gaps and the table's single VDD strap.
     - sign-off ``ir`` on the derivative's routed layout
   * - R45
     - Derivative: the plan's synthesis area (20,632 um2) holds 5,099 um2
       of SRAM, so read as written scan replacement shrank the cells.
     - low
     - The plan gives the standard-cell area (15,534 um2) and the SRAMs'
       share.
     - none needed
   * - R46
     - Release 1.1: ID reads 0x4F520001 in any metal revision, since
       synthesis folds the constant into the read multiplexer, so software
       cannot tell a metal-only revision.
     - medium
     - ID bits 7:0 are a revision driven by one tie cell a bit, which
       synthesis keeps and the layout fixes beside a spare tie of the other
       level. A structural RTL change after the freeze with no change of
       function: the bench and equivalence pass unchanged.
     - every bench run; sign-off ``equiv`` and ``rtl``; ``make
       spare-report`` (each revision tie beside its spare); the revision 2
       ECO's sign-off, whose bench reads 0x4F520002
   * - R47
     - Release 1.1, both builds: a fix found after the base layers are made
       needs a new base, because the layouts hold no spare gate or flop.
     - high
     - Spare-cell islands on a grid of about 20 um, placed after placement
       and fixed before the clock tree, with a mix stated in the plan, every
       input tied by the island's own tie cell and every output open.
     - ``make spare-report`` on both routed layouts (every row position
       within 25 um of each kind of spare), ``make case-spares`` (a hole of
       nine islands fails), and sign-off of both builds with the spares in
   * - R48
     - Release 1.1, both builds: rails that begin at a macro halo, a
       blockage or the core edge reach their first via stack up to 6.1 um
       away. The derivative's first routed layout (run D1) read 3.19% VSS
       drop at a clock buffer 5.6 um out on such a rail, and its signed-off
       2.82% depended on where buffers landed; 852 VDD and 714 VSS rail
       ends of the block were farther than 1.5 um from a via stack.
     - high
     - The grid script ties every rail end farther than 1.5 um from its
       first via stack to the grid by an M3 strap joined to the rails and
       to the M6 straps of its net.
     - ``make check-rail-ends`` on both routed layouts (longest run at most
       1.5 um), ``make case-rail-ends`` (a run of 4.95 um fails), and
       sign-off ``ir`` on the first routed layout of each build
   * - R49
     - Release 1.1, both builds: each table meets one M7 strap of a net
       (R44 in the derivative, and every table's VSS in the block), so its
       supply current flows through a single via stack column.
     - low
     - Each SRAM's M4 supply pins also join the M6 straps over them, so
       every table's VDD and VSS reach at least three M6 straps besides
       their M7 straps.
     - sign-off ``macros`` and ``grid`` on both builds
   * - R50
     - Release 1.1, block: the VSS strap beside clk_core's pin stops
       0.552 um short of the north edge, so the chip cannot feed it there.
     - low
     - The grid script redraws an M7 strap cut short at a pin to the die
       edge at full width where the wide-metal spacing to every M7 pin
       holds; beside clk_core it leaves 0.096 um against 0.072 um.
     - ``make check-abstract`` and sign-off ``grid`` with a feed point at
       both ends of every strap (168 VSS points in the block)
   * - R51
     - Revision 3, change list: applied to revision 2's database, the list
       cannot build revision 3, because revision 2 already holds the spare
       tie of revision bit 1 and sets bit 0 to 0.
     - ambiguity
     - Revision 3 is made from the base metal of release 1.2, as revision 2
       was, and not on top of revision 2. Its RTL sets REVISION to 0x03, so
       the list moves bit 1 only. The ECO stage checks every spare and every
       disconnected pin against the list before it changes anything.
     - ``make rev3-case-base`` (the list on revision 2's database stops at
       ``spare_revision_1 already drives``); sign-off ``frozen`` from the
       base's final DEF; the revision 3 bench reads 0x4F520003
   * - R52
     - Revision 3, scan: the spare flop joins chain 8 in front of
       ``u_regs.det_floor[16]``, so the chain is one flop longer and
       inverts once more; a chain description of the base shifts every bit
       after the flop one slot late and inverted.
     - medium
     - The revision writes its own chain list (``build/rev3/scan_chains.tsv``
       from the change list), with the flop at chain 8, position 95, and the
       chains after it renumbered.
     - ``make rev3-checks`` (scan shift through the revision's netlist with
       its chain list); sign-off ``slack`` in shift mode at FF
   * - R53
     - Revision 3, change list: the meaning of each base net was given only
       per group of gates. Read another way, the "known register" net
       without its register-space term clears CROSSINGS on a read of
       0x4010 (13,444 mismatches in 200,000 random cycles of the reviewer's
       model).
     - medium
     - ``eco/revision_3.eco`` gives each base net it uses as an RTL
       expression, and equivalence compares the revision's netlist with the
       synthesis of the patched RTL register by register.
     - sign-off ``equiv`` and ``rtl`` of ``signoff/overlap_refit_rev3.toml``
   * - R54
     - Revision 3: with CLEAR_ON_READ at 1, an APB reset after the access
       phase of a counter read lets the core clear the counter while the
       requester never sees the completion; the read served again after
       the reset returns only later events, so the count is lost.
     - ambiguity
     - The interface specification states the case beside the repeated
       clear of a write (APB reset). The core cannot tell that a completion
       went unseen, so the RTL is unchanged.
     - revision 3 bench, run ``test=apb,clear_on_read`` (APB reset during a
       clearing read)
   * - R55
     - Revision 3: "the edge at which the read data is taken" is inside the
       core, so a test at the ports cannot place an event at it.
     - low
     - The specification adds the rule at the ports: every event is counted
       once, either in a value that a read returns or in the count that the
       read leaves.
     - revision 3 bench, run ``test=apb,clear_on_read`` (clear-edge sweeps
       per counter, a steady stream of two format errors an edge, reads under
       traffic summed against the model)
   * - R56
     - Revision 3: a core reset clears CLEAR_ON_READ between two polls, so
       later reads return running counts (5, then 8) and software that sums
       its reads counts 13 events for 8.
     - low
     - The specification tells software to read CONFIG back after any
       completion with PSLVERR and to write bit 8 again when it reads 0.
     - revision 3 bench, run ``test=apb,clear_on_read`` (bit 8 after a core
       reset, and reads that no longer clear)
   * - R57
     - Revision 3 RTL: ``clear_on_read`` was used in the register decode
       before its declaration; a strict reader (Icarus Verilog) stops with
       "Unable to bind wire/reg/memory".
     - low
     - The declaration moved up to the decode's.
     - the same reader accepts the patched RTL; sign-off ``design`` of the
       revision
   * - R58
     - The derived stack removes Pad with M8, M9 and V7 to V9, which the
       requirements do not allow. The derivation dropped extraction levels
       8, 9 and 10, and gave the tool's segmentation fault "with Pad left at
       routing level 8 and its patterns at level 10" as the reason. The
       kit's rules number layers by routing level, so that fault came from
       a mismatch that the derivation made: Pad moves to level 8 once M8
       and M9 are gone, and its patterns must move with it.
     - medium
     - The derivation keeps Pad in the technology LEF and the track set-up
       (VIA9Pad and the rule Pad_M9 go with V9), drops only the patterns of
       levels 8 and 9 and every entry that names them, renumbers Pad's from
       level 10 to 8, and sets LayerCount 8. The stack check allows no
       removal beyond M8, M9 and V7 to V9 and expects the renumbering.
     - ``make check-stack``; ``make case-stack-pad`` (the old derivation
       fails the check); extraction of the block's routed layout on the new
       set-up; every configuration's whole sign-off run on it
   * - R59
     - Compact outline: the requirements size the outline for 52% starting
       utilization, and the compact build starts at 72.9% (floorplan log
       72.94%), while the plan said that its targets were the block's. At
       52% the cells and SRAMs need a core of about 33,300 um2, so no
       outline within the 29,400 um2 bound can hold it.
     - low
     - The plan states that the compact build's area bound replaces the 52%
       rule, gives 72.9%, the largest outline within the bound and the
       aspect limits (68 periods by 511 rows, 62.4%), and why 64 periods was
       chosen.
     - ``make check-floorplan OUTLINE=compact`` (utilization against 73%);
       sign-off goals die_area_um2 and die_aspect
   * - R60
     - Compact outline: the plan gave the lane channel as 45.07 um, the
       figure before the tables are taken to the site grid; the placed
       channels are 43.784 to 88.830 um and 107.720 to 152.766 um, 45.046 um
       wide.
     - low
     - The plan gives 45.046 um and the 2.170 um between the back-to-back
       tables.
     - ``make check-floorplan OUTLINE=compact``
   * - R61
     - Compact outline: the plan gave 75 pins for the east edge; fb_valid
       and fb_data[71:0] are 73, as on the west edge, and the placed trial
       has 73 M4 pins on each.
     - low
     - The plan gives 73 pins on each edge.
     - ``make check-floorplan OUTLINE=compact`` (pin sides)
   * - R62
     - Compact outline: the plan called the global route's overflow "628
       edges"; the router counts 628 tracks on 582 gcell edges, and 62
       periods gave 2,499 tracks, nearly five times the block's 511.
     - low
     - The plan gives tracks and edges as the router counts them.
     - runs C4 and C5 (runs/compact.rst)
   * - R63
     - Compact outline: the plan gave the six SRAMs 12 mW for the drop;
       sign-off's run on the placed trial counts 20.0 mW of SRAM power out
       of 37.1 mW, from the SRAMs' views.
     - low
     - The plan says that the drop analysis takes the SRAMs' power from
       their views, above the specification's 2 mW each.
     - sign-off ``ir`` of the compact build (VDD 2.00%, VSS 1.82% on the
       trial)
   * - R64
     - Power recovery: the plan called every gate outside the solver, the
       ranker's entry stage and its output register the only hold of its
       registers. Held open on copies of the RTL, the lane gate, the SRAM
       gates, the ranker banks' gates, the matcher's merge-list gate and
       the queue's second entry changed no port in any bench run, because
       those registers keep or rebuild their value anyway.
     - low
     - The plan lists the gates whose registers have no other hold apart
       from those whose held-open state changes no port, and says that a
       mutant holding one of the latter open is caught by no bench.
     - the bench at two and three lanes on the held-open copies; sign-off
       ``mutants``
   * - R65
     - Power recovery: the specification said that the clock gates are
       open while a core reset lasts. A probe over the reset run saw 11 of
       14 gates closed at nearly every edge with rst_n low; no register
       behind them has a reset value, so no port was wrong.
     - low
     - The specification says that the gates of flip-flops with a reset
       value are held open while the reset lasts.
     - bench run ``test=resets``

Changes after the freeze that no review raised are listed here with their
reason:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - change
     - reason
     - covering test or run
   * - the second write-queue entry of each stub buffer is built only for
       three lanes
     - coverage showed it unreached at two lanes
     - ``make bench-queue`` and ``make bench-lanes3``: no write reaches a
       full queue, and three lanes do put a write behind another
   * - elaboration stops for a lane count other than 2 or 3
     - four lanes miss the 44-cycle output
     - ``make bench-lanes3`` for three lanes; elaboration with four lanes
       stops with its message
   * - every completion with PSLVERR has read data 0 (specification)
     - sign-off's mutant 102 survived, since the text gave read data 0 for
       address errors only
     - bench run ``test=resets``, core reset swept across a read's
       acknowledge
   * - the top takes its lane count from the macro OVERLAP_REFIT_LANES, 2
       when undefined
     - the derivative's sign-off may not override a parameter, and its
       design file defines the macro as 3; no other logic changed
     - the block's synthesized netlist is byte for byte the same; the
       derivative's sign-off bench runs at three lanes
   * - the reset pins arrive 10 ps after their clock edge (constraints)
     - CI's placement check found the synchronizers' first stages
       unconstrained
     - CI's placement check, sign-off ``constrained``
   * - clock gates on the register groups that hold in most cycles and on
       every SRAM, with the flop clock enables moved from multiplexers into
       the gates (release 1.5)
     - power recovery: the workload power was to fall by 10% in every build
       at unchanged function, outline and timing (runs/power.rst)
     - ``make bench-queue`` and ``make bench-lanes3``, the review of R64 and
       R65, sign-off ``equiv``, ``rtl`` and ``mutants`` of each build
   * - apb_prdata and apb_pslverr gated by the completing cycle, as
       apb_pready is, instead of by the synchronized APB reset alone
     - defect report against the specification (APB timing): with a read
       answer held at edge A of an APB reset and the requester reset from
       that edge, edge A + 1 sampled apb_pready 0 with apb_prdata
       0x13579BDF, or with apb_pslverr 1 for an unmapped read, because the
       internal reset asserts two edges after the pin
     - bench run ``test=apb``, whose APB reset trials fail on the old
       gating (``make bench-cases``, case ``apb_reset_ungated``) and pass
       on the new
   * - the data synchronizers of the APB handshake (u_regs.u_sync_request
       and u_apb.u_sync_acknowledge) on the scan chains, and the scan
       check's exemption narrowed to the reset synchronizers (layout flow)
     - defect report against the specification (Test mode: every flip-flop
       except those of the reset synchronizers forms 16 chains): the flow
       left the four flops off every chain, and the check exempted them
     - ``make check-floorplan`` (scan/full), which fails on the layout
       before the change; ``make check-scan-shift``; sign-off ``crossings``
       and ``equiv``
   * - twelve statements of the specification: the core reset's minimum
       length in pclk cycles, uncounted format errors before the first
       trailer after a core reset, the crossings that OVERFLOW and
       DEGENERATE count and the edges of their events, bits 31:16 of the
       counters and of a weight entry, the APB accesses refused in a core
       reset, the ninth header of a frame, a fifth stub, an access while
       clk_core is stopped, the window in which a refit reads its tables
       and DET_FLOOR, and the stub at the edge at which the waiting frame
       is discarded (left free)
     - report on the specification from its ports: "30 ns (27 cycles of
       clk_core)" was false, and eleven places left a reader who verifies
       the unit from its ports to guess
     - text only, each statement the design's behaviour as the report gives
       it; the RTL, bench and layout are unchanged by it, and no bench run
       was added for it
