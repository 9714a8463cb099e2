Interface specification
=======================

The overlap refit unit receives the candidate frames of the barrel finder (A)
and the endcap finder (B) for each bunch crossing, pairs the two frames of a
crossing by their bunch-crossing number, merges every pair of candidates that
share a stub, refits each merge over the union of its stubs, and sends the
best four muons of the crossing to the global muon sorter. Every crossing
leaves the unit exactly 44 clock cycles after its later trailer. The tables
that the refit reads are loaded over APB.

This document is written so that the unit can be verified from its ports. A
cycle is one period of clk_core, and "edge n" is the n-th rising edge of
clk_core. A word is *sampled* at the edge that ends the cycle in which it is
on the port.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - clk_core
     - in
     - 1
     -
     - core clock, 881.7 MHz (22 cycles per bunch crossing)
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - pclk
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to clk_core
   * - presetn
     - in
     - 1
     - async
     - APB reset, active low
   * - fa_valid, fa_data
     - in
     - 1, 72
     - clk_core
     - finder A stream (barrel)
   * - fb_valid, fb_data
     - in
     - 1, 72
     - clk_core
     - finder B stream (endcap)
   * - mu_valid, mu_last, mu_data
     - out
     - 1, 1, 64
     - clk_core
     - ranked-muon stream
   * - apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata
     - in
     - 1, 1, 1, 16, 32
     - pclk
     - APB3 requester side
   * - apb_prdata, apb_pready, apb_pslverr
     - out
     - 32, 1, 1
     - pclk
     - APB3 completer side
   * - scan_en, scan_mode
     - in
     - 1, 1
     -
     - scan shift enable and test mode, 0 in functional operation
   * - scan_in, scan_out
     - in, out
     - 16, 16
     -
     - scan chain ends; scan_out is 0 in functional operation

Finder streams
--------------

Both streams are valid-only: a word is taken at every edge at which its valid
is 1, and there is no back-pressure. Each word carries an 8-bit tag in bits
71:64 and a 64-bit payload in bits 63:0.

.. list-table:: Tag
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - type
     - 1 header, 2 stub, 3 trailer, 0 reserved
   * - 2
     - last
     - on a stub: the last stub of its candidate
   * - 5:3
     - number
     - the frame number, bits 2:0 of the bx of the frame that the word
       belongs to
   * - 7:6
     -
     - ignored

A frame is the sequence of words of one stream up to and including a trailer.
Inside the frame each candidate is a header followed by one to four stubs,
the last of which has the last bit set. A candidate is complete at the edge
at which its last stub is sampled.

.. list-table:: Header payload
   :header-rows: 1

   * - bits
     - field
   * - 8:0
     - pt (transverse momentum, unsigned)
   * - 9
     - charge
   * - 18:10
     - eta
   * - 34:19
     - phi (65536 units per turn)
   * - 38:35
     - quality (unsigned)
   * - 63:39
     - ignored

.. list-table:: Stub payload
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - phi (65536 units per turn)
   * - 23:16
     - chamber
   * - 25:24
     - station
   * - 28:26
     - quality
   * - 47:32
     - stub ID
   * - 31:29, 63:48
     - ignored

The trailer payload holds the bunch-crossing number (bx) in bits 11:0; the
other bits are ignored.

The finders keep the following contract:

- a frame holds at most eight candidates;
- trailers of one stream are at least 22 cycles apart;
- the trailers of A and B for one crossing carry the same bx and are less
  than 22 cycles apart.

Candidates are numbered in each frame from 0 in order of their headers.

Every word of a frame carries the frame number in its tag. The frame's
number is set by its first header that opens a candidate, or by its trailer
if no header did. Every later header and stub of the frame is checked
against it, and so is the trailer, together with its bx bits 2:0:

- a header or stub whose number differs is ignored and adds one to FORMAT;
- a trailer whose number, or whose bx bits 2:0, differ from the frame's
  number closes the frame and discards it. It adds one to FORMAT, is not
  counted in UNPAIRED, and takes no part in the pairing below, even when a
  trailer of the other stream is sampled at the same edge.

Reserved words, and headers and stubs that are ignored for a format error
of their own, set no number and are not checked against it. A fifth or
later stub of a candidate is checked, and when its number differs it does
not complete the candidate. A word adds at
most one to FORMAT. When a frame's trailer is lost, the words of the next
frame are ignored until its trailer discards both, and the stream is in step
again from the frame after.

Pairing of frames
-----------------

Frames pair by bx, never by arrival order. Each stream has at most one
*waiting* frame: a frame whose trailer has been sampled and that has no
partner yet.

When a trailer of stream S is sampled:

- if the other stream has a waiting frame with the same bx, the two frames
  form a crossing and the waiting frame is released;
- if the other stream has a waiting frame with another bx, that waiting frame
  is discarded and the frame of S becomes waiting;
- if S already has a waiting frame, that frame is discarded and the new frame
  of S becomes waiting (this only happens when the other stream misses
  frames);
- otherwise the frame of S becomes waiting.

When trailers of both streams are sampled at the same edge, a frame that
was already waiting is discarded first. The two new frames then form a
crossing if their bx are equal, and both are discarded otherwise.
Every discarded frame adds one to the UNPAIRED counter and has no output.

The *reference* of a crossing is the edge at which its later trailer is
sampled (edge 0 of the crossing). A crossing whose reference is less than 22
edges after the reference of the previous crossing that was scheduled is
dropped: it has no output and adds one to the DROPPED counter. A core
reset clears the reference of the previous crossing, so the first crossing
after a reset is never dropped. All other
crossings are scheduled, add one to the CROSSINGS counter, and produce an
output.

Duplicate matching
------------------

Two candidates, one from each frame of a crossing, *share a stub* when a stub
of one has the same stub ID as a stub of the other. Stub IDs are compared as
the stubs arrive, against the stubs already received of the frame that is
the *partner* of the stub's own frame at that time.

Two frames of different streams are partners when each is open or waiting
and both carry the same frame number. A frame is open from its first taken
word until its trailer, so a frame that has taken no word yet has no
partner. When the waiting frame and the open frame of one stream carry the
same number (outside the contract), only the waiting frame can be a partner.
At most one pair of partners exists at any time.

A stub of a frame that has no partner is compared later, from the other side,
when the stubs of its partner arrive. A stub is compared with a stub of the
other stream that is sampled at the same edge if the two frames are
partners. Every pair of stubs of two partner frames is therefore compared
exactly once, so a frame lost on one stream does not spoil the duplicates of
the next crossing. The one exception needs eight lost crossings: when a
stream's waiting frame has the same number as both open frames, the open
frames become partners only once the waiting frame is discarded, and the
comparisons that they missed until then are not made again, so that crossing
may miss duplicates. Whether a stub sampled at the edge at which the waiting
frame is discarded is compared with the new partner is free.

Merges are formed between the two frames that are partners. When one of the
two is discarded, their merges are dissolved and merge numbering starts
again at 0, so only merges between the two frames of the crossing reach the
output.

Pairs of candidates (merges) form in completion order. Candidates that
complete at the same edge are taken A first. Each candidate, when its turn
comes, is merged with the lowest-numbered candidate of the other frame that
is complete (at the same edge or earlier), is not yet in a merge, and shares
a stub with it. If there is none, it stays unmerged. Merges are numbered k = 0,
1, 2 ... in the order in which they form. A candidate is in at most one merge.

Refit
-----

Merges 0 to 2 x LANES - 1 of a crossing are refit (LANES is 2 in this
release, so four merges; the CONFIG register gives it). The unit can be
built with two or three lanes. With four, the last refit would reach the
ranker one cycle after the output register is loaded, so elaboration stops
with a message. Each merge is fitted over up to eight hits: the
stubs of its A candidate (hits 0 to 3) and those of its B candidate
(hits 4 to 7). A stub of B whose stub ID equals that of a stub of the A
candidate is not used, so a shared stub counts once. A missing stub is not
used.

For each used hit the unit reads two 32-bit table entries of its lane:

.. list-table::
   :header-rows: 1

   * - table
     - address
     - entry
   * - geometry
     - chamber
     - bits 15:0 radius r (signed, about the reference radius); bits 31:16
       phi alignment (signed)
   * - weight
     - {station, pt bin, stub quality} (2 + 3 + 3 bits)
     - bits 15:0 weight w (unsigned); bits 31:16 unused, stored and read back

The pt bin is bits 8:6 of the A candidate's pt. The hit's phi is
phi = (stub phi + alignment - A header phi) mod 65536, read as a signed 16-bit
number, so phi is measured from the A candidate's phi. An unused hit has w = 0.

The fit is the weighted least-squares line phi = a + b r. The sums below are
exact integers over the eight hits:

.. list-table::
   :header-rows: 1

   * - sum
     - definition
   * - S0, S1, S2
     - sum w, sum w r, sum w r^2
   * - T0, T1
     - sum w phi, sum w r phi
   * - U
     - sum w phi^2

From them, again exactly:

.. list-table::
   :header-rows: 1

   * - term
     - definition
   * - det
     - S0 S2 - S1^2
   * - Na
     - S2 T0 - S1 T1 (intercept numerator)
   * - Nb
     - S0 T1 - S1 T0 (slope numerator)
   * - Nc
     - U det - Na T0 - Nb T1 (chi-square times det, never negative)

The fit is *degenerate* when fewer than two different radii occur among the
used hits with nonzero weight, or when det is less than the DET_FLOOR
register. A degenerate merge is not refit (see Output).

The three results are quotients formed by the division DIV(X, D, M) of a
non-negative X by a positive D, saturated at M: let k = max(0, L - 24) where
L is the bit length of D; then DIV(X, D, M) = min(M, floor((X >> k) / (D >> k))).
The quotient therefore differs from the exact X / D by less than
2 + X / D x 2^-22, which is the error bound of every result.

.. list-table::
   :header-rows: 1

   * - result
     - value
   * - intercept a
     - DIV(abs(Na), det, 32767), negated when Na is negative
   * - pt
     - 511 when Nb = 0, else DIV(4096 det, abs(Nb), 511)
   * - chi-square
     - DIV(Nc, det, 65535)
   * - charge
     - 1 when Nb is negative

Because Nc is formed exactly before the division, chi-square keeps its
precision on strongly bent tracks, where U and the subtracted terms are many
orders larger than the result.

Output
------

Each scheduled crossing sends exactly four words. The first word is sampled
by the sorter at edge 44 of the crossing (44 edges after the reference), the
others at edges 45, 46 and 47. mu_valid is 1 for these four cycles, mu_last
is 1 with the fourth word, and mu_data, mu_valid and mu_last are 0 in every
other cycle.

.. list-table:: Muon word
   :header-rows: 1

   * - bits
     - field
   * - 8:0
     - pt
   * - 9
     - charge
   * - 18:10
     - eta
   * - 34:19
     - phi
   * - 38:35
     - quality
   * - 39
     - merged
   * - 40
     - refit
   * - 41
     - source (0 A, 1 B)
   * - 57:42
     - chi-square
   * - 63:58
     - bx bits 5:0

The candidates of a crossing give these words:

.. list-table::
   :header-rows: 1

   * - candidate
     - word
   * - unmerged candidate
     - its header's pt, charge, eta, phi and quality; merged 0, refit 0,
       source its stream, chi-square 0
   * - merge that is refit
     - the refit pt, charge and chi-square; eta of A; phi = (A phi + a)
       mod 65536; quality the larger of the two; merged 1, refit 1,
       source 0
   * - merge that is not refit (k of 2 x LANES or more, or degenerate)
     - the header fields of its candidate with the higher quality (A when
       equal); merged 1, refit 0, source that candidate's stream,
       chi-square 0

Every word also carries bits 5:0 of the crossing's bx. The words are ranked
by pt, then by quality, both larger first. Equal pt and quality are ordered
by an order number, lower first: k for merges, 8 + i for unmerged candidate
i of A and 16 + j for unmerged candidate j of B. The four best words are
sent best first. When the crossing has fewer than four words, the rest of
the four are 0 in every bit, bx included.

Errors in the finder streams
----------------------------

A word that breaks the frame format is handled as below, adds one to the
FORMAT counter, and leaves the schedule of every crossing unchanged.

.. list-table::
   :header-rows: 1

   * - word
     - outcome
   * - reserved type
     - ignored
   * - header with the last bit set
     - ignored; a candidate that is open is discarded
   * - header while a candidate is open
     - the open candidate is discarded and the header opens a new one
   * - header beyond the eighth of a frame, with the last bit 0
     - ignored, and a candidate that is open is discarded; every later stub
       of the frame is ignored and not counted again
   * - stub with no open candidate
     - ignored
   * - fifth or later stub of a candidate
     - not stored or compared; if its last bit is set, the candidate
       completes with its first four stubs
   * - trailer while a candidate is open
     - the open candidate is discarded and the frame closes

A discarded candidate keeps its number, never completes and is never output.
Frames with more than 22 words, or trailers of one stream closer than 22
cycles, are not errors in themselves; they act through the pairing and
spacing rules above.

Registers
---------

All registers are 32 bits wide and live in the clk_core domain. paddr bits
1:0 must be 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ID
     - RO
     - 0x4F5200, revision
     - bits 31:8 identification (0x4F5200), bits 7:0 revision
   * - 0x0004
     - CONFIG
     - RO, bit 8 RW from revision 3
     - LANES
     - bits 2:0 number of refit lanes (read-only), bit 8 CLEAR_ON_READ
       (revision 3 on; 0 before)
   * - 0x0008
     - DET_FLOOR
     - RW
     - 0x00000001
     - the smallest det that is refit
   * - 0x0010
     - CROSSINGS
     - RC
     - 0
     - scheduled crossings
   * - 0x0014
     - UNPAIRED
     - RC
     - 0
     - discarded frames
   * - 0x0018
     - DROPPED
     - RC
     - 0
     - crossings dropped by the 22-cycle spacing rule
   * - 0x001C
     - FORMAT
     - RC
     - 0
     - format errors in either stream
   * - 0x0020
     - OVERFLOW
     - RC
     - 0
     - merges beyond 2 x LANES in a scheduled crossing
   * - 0x0024
     - DEGENERATE
     - RC
     - 0
     - merges of scheduled crossings with a degenerate fit
   * - 0x4000 + 0x400 lane + 4 entry
     - GEOMETRY
     - RW
     - kept
     - geometry table entry (0 to 255) of a lane
   * - 0x5000 + 0x400 lane + 4 entry
     - WEIGHT
     - RW
     - kept
     - weight table entry of a lane

The revision in ID bits 7:0 is 0x01 in the base layers. Each of its bits is
set in the metal layers alone, so a metal-only revision of the chip changes it
and software can read which revision it runs on.

.. list-table::
   :header-rows: 1

   * - revision
     - ID
     - change
   * - 1
     - 0x4F520001
     - the base layers and their metal
   * - 2
     - 0x4F520002
     - ID only
   * - 3
     - 0x4F520003
     - CONFIG bit 8, CLEAR_ON_READ, and clear-on-read counters

The counters (RC) are 16 bits wide, read in bits 15:0 (bits 31:16 read 0),
and stop at 0xFFFF. A write of any value clears a counter; an event at the
edge of the clear is not counted. Counter events are counted per edge: two
format errors at one edge (one in each stream) add two. OVERFLOW counts a
crossing's merges at one edge, and DEGENERATE each degenerate merge at an
edge of its own, between the crossing's reference and its output. Each lane has its own copy of both tables, and
software loads every lane's copy.

From revision 3, CONFIG bit 8 (CLEAR_ON_READ) can be written and is cleared
by a core reset. A CONFIG write sets it from pwdata bit 8, ignores the other
bits and completes without PSLVERR. Bits 2:0 still read LANES and cannot be
written. With CLEAR_ON_READ at 1, a read of a counter returns its count and
clears the counter at the clk_core edge at which the read data is taken. An
event at that edge is counted after the clear, so the counter then reads 1,
or 2 for two format errors, and no event is lost between two reads. At the
ports, every event is counted once, either in a value that a read returns
or in the count that the read leaves. A write still clears a counter as
described above, at either setting. With CLEAR_ON_READ at 0, revision 3
behaves as revision 2 in every other respect. In revisions 1 and 2, CONFIG
is read-only and bit 8 reads 0.

A core reset clears CLEAR_ON_READ together with the counters, and later
reads return running counts again; an APB reset leaves it unchanged. Software that sums counter reads must
read CONFIG back after any completion with PSLVERR, and write bit 8 again
when it reads 0.

A transfer gets PSLVERR, with no effect and read data 0, when the address is
not in the table above, when paddr bits 1:0 are not 0, when the lane number
is LANES or more, or when it writes a read-only register (ID, and CONFIG in
revisions 1 and 2). Every completion with PSLVERR, those caused by a core
reset included, has read data 0.

A table entry that is written while a refit reads it gives that refit either
the old or the new value. A refit reads its table entries and DET_FLOOR after
its crossing's reference and before its first word. A write of DET_FLOOR while refits are in flight
applies to each of them either before or after the write. Table contents
survive every reset; they are undefined after power-up until written.

APB timing
----------

The unit is an APB3 completer with wait states. In idle it starts an access
at the first pclk edge at which apb_psel is 1, with or without a setup cycle
before it, and captures command, address and write data at that edge. Every access is carried to
the clk_core domain by a four-phase request and acknowledge, and apb_pready
is 1 only in the last cycle of an access, for at most 16 pclk cycles after
the access phase starts with both clocks running. While clk_core is stopped,
an access waits and completes once it runs again. The core copies the
command, address and write data of a transfer when it first sees the
request, and performs the access from that copy. apb_pslverr and apb_prdata
are 0 except in that cycle. A table access waits, inside that bound, for a
cycle in which its lane does not read the same table.

Resets
------

Each reset pin is sampled by a two-stage synchronizer in its own clock
domain, so the internal reset is asserted and released only at an edge of
that clock, two edges after the pin changes. Every other flip-flop resets
synchronously. Below, edge A is the first edge of the domain's clock at which
the pin is sampled 0 and edge R the first at which it is sampled 1 again;
because the pin is asynchronous, a change close to an edge may be seen at
that edge or at the next.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - core_rst_n
     - 30 ns (3 cycles of pclk)
     - the finder inputs, matching, lanes, solver, ranker, output, the core
       registers and counters, and the core side of the APB crossing
   * - presetn
     - 40 ns (4 cycles of pclk)
     - the APB completer and the pclk side of the crossing

The core reset must be seen by the synchronizer that carries it into the pclk
domain as well as by its own, so its minimum length covers three pclk
periods. core_rst_n and presetn may be asserted alone or together, at any
time. A reset of one domain alone leaves the other working.

*Core reset.* The unit works normally up to clk_core edge A + 1. At edge
A + 2 every core flip-flop that has a reset value takes it (the clock gates
of those flip-flops are held open while the reset lasts), so words sampled at edges A to A + 1 have
no lasting effect, words sampled from edge A + 2 on are
ignored, and the output ports are 0 from edge A + 3 on (an output word due
at edge A + 2 or earlier is sent as normal). A crossing scheduled before the
reset has no output after it. After the pin rises, the first word that can
be taken is the one sampled at edge R + 2. From then on each stream is
ignored up to and including its first trailer, and format errors in those
words are not counted, so a reset that ends between the trailers of a
crossing cannot shift the pairing.

The pclk side learns of the core reset through its own synchronizer, from
pclk edge A + 2 to pclk edge R + 2 of that domain. Every APB access taken at
pclk edges A + 2 to R + 1 of that domain completes in its first access cycle
with PSLVERR and has no effect, and one taken at R + 2 is served normally.
An access that is waiting at pclk edge A + 2 drops its request at that edge,
completes with PSLVERR in the next cycle and is never replayed. If it was a
table write, the entry holds either the old or the new value, while
registers and counters hold their reset values. After a core reset the core
side takes no request until it has sampled the request low after the reset,
so a request raised before the reset is never performed afterwards. An
access whose acknowledge the pclk side has sampled before its edge A + 2
completes with the core's answer, because the core's read data and error
are held through the reset.

*APB reset.* apb_pready, apb_pslverr and apb_prdata are 0 at pclk edges
A + 2 to R + 2, and the APB completer takes its reset value at edge A + 2.
A transfer presented in that time is not taken, leaves every register and
table entry unchanged, and waits until the reset ends; it is then served as
a new transfer. A transfer whose access phase is sampled at edge A or A + 1
is still taken and may take effect, and when the requester has not seen
its completion, it is served again after the reset (a repeated counter
clear then loses the events counted between the two clears, and with
CLEAR_ON_READ at 1 a repeated counter read returns only the events counted
after the first read, whose count is lost). A write that
was waiting when presetn fell may or may not take effect, and when it does,
it writes the address and data of its own transfer. The core keeps
refitting and sending crossings.

Test mode
---------

scan_en and scan_mode are 0 in functional operation. In scan shift both are
1: every flip-flop except those of the reset synchronizers forms 16 chains
from scan_in to scan_out, 15 clocked by clk_core and one by pclk, the clock
gates are open, and the resets of both domains follow their pins directly.

Outlines
--------

The unit is built in three outlines with the same ports, pin sides, clocks
and modes. Starting utilization is the area of the synthesized cells after
scan replacement over the core less the SRAMs.

.. list-table::
   :header-rows: 1

   * - build
     - lanes, SRAMs
     - die (um)
     - die area (um2)
     - starting utilization
   * - block
     - 2, 6
     - 227.296 x 152.280
     - 34,612.6
     - 52%
   * - three-lane derivative
     - 3, 8
     - 239.584 x 159.840
     - 38,295.1
     - 52%
   * - compact build's outline
     - 2, 6
     - 196.576 x 130.950
     - 25,741.6
     - 72.9%

The compact build's outline is bound by its die area of at most
29,400 um2 at the aspect of 1.49 to 1.51, which no outline at 52% meets; its
pin positions are its own.

Freeze
------

The RTL is frozen at commit ca03d27. Later changes to the RTL or to this
specification need a reason from a sign-off report, a review finding or a
failing test, and are listed in the design review.
