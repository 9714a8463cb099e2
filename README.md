# Overlap refit unit

The overlap refit unit is the block of a Level-1 muon trigger processor
that merges the candidates which the barrel and endcap track finders both
built from shared stubs, refits each merge by weighted least squares in phi
against radius over the union of its stubs, and sends the best four muons
of every bunch crossing to the global muon sorter, exactly 44 cycles after
the crossing's later trailer. It runs at 881.7 MHz (22 cycles per bunch
crossing) and is implemented as one flat ASAP7 block on a seven-layer
stack with M8 and M9 removed, with two refit lanes and six SRAM macros.
The processor holds two copies, one per overlap ring.

The project holds the two-lane block and its three-lane derivative, which
refits six merged candidates per crossing instead of four with eight SRAMs,
the specification's planned capacity. The derivative has the block's top,
ports, clocks, modes and instance names; it is selected by `make LANES=3`,
built in `build/lanes3`, signed off with `signoff/overlap_refit_lanes3.toml`
and handed off from `views/lanes3`. The compact build is the block in an
outline 25.6% smaller (196.576 x 130.950 um); it is selected by `make
OUTLINE=compact`, built in `build/compact`, signed off with
`signoff/overlap_refit_compact.toml` and handed off from `views/compact`.
Where this README names no build, it speaks of the block.

![layout](doc/layout.png)

The picture is drawn by `make picture` from the final DEF of run 24 and
shows the M7 bands reserved for chip nets in orange and the spare-cell
islands in red. The router's congestion map of the same run,
[doc/congestion.png](doc/congestion.png), comes from `make congestion`.
The derivative's layout of run D7,
[doc/layout_lanes3.png](doc/layout_lanes3.png), and its congestion map,
[doc/congestion_lanes3.png](doc/congestion_lanes3.png), come from the same
targets with `LANES=3`. The compact build's layout of run C8,
[doc/layout_compact.png](doc/layout_compact.png), and its congestion map,
[doc/congestion_compact.png](doc/congestion_compact.png), come from the
same targets with `OUTLINE=compact`.

The specification is [doc/interface.rst](doc/interface.rst), the plan with
floorplan and clocking [doc/plan.rst](doc/plan.rst), the review findings
[doc/design_review.rst](doc/design_review.rst), and the integration notes
[doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/index.rst).

## Status

### APB completer and scanned synchronizers (after release 1.5)

apb_prdata and apb_pslverr are gated by the completing cycle, as
apb_pready is, so a read answer or an error that the completer holds when
an APB reset drops the access stays off the ports; and the two data
synchronizers of the APB handshake are on the scan chains of their clocks,
each first stage directly in front of its second. Both changed the
netlist, so every build was laid out again from synthesis (runs 24, D7 and
C8), and revisions 2 and 3 were made again on run 24 (E5 and R3-9, with
revision 3's anchors matched anew), at unchanged ports, outlines,
floorplans, pins, abstracts and limits. Every configuration in `signoff/`
then passed a whole sign-off run with `--record` in a clean clone of
commit 6b48552, and every own check passed on each layout but the open
starting utilization. doc/design_review.rst gives the reason and the
covering test of each change, and [runs/apb_scan.rst](runs/apb_scan.rst)
the runs. Later commits change documents and two bench comments only.
This base is not released; release 1.5 keeps its commit and tag.

Open points and weaknesses of this change:

- apb_penable now drives the gates of apb_prdata and apb_pslverr too, so
  its arc to apb_pready grew from 54 to 333 ps to 109 to 412 ps at SS in
  the block, and its arcs to read data and error take 100 to 444 ps, well
  inside the APB budget of 4.0 ns; a chip that times the block flat sees
  the longer arcs.
- `eco/anchor_match.py` compares a cell's inputs as a set, not pin by
  pin. Revision 3's first remake on the new base (R3-8) moved the wrong
  pin of the crossing counter's clear term and failed equivalence; the
  pin of every move was then read from the netlist, and sign-off's
  equivalence is the check of it.
- Sign-off reads the hold slack at FF as +9.4 ps in the block (run 24;
  +11.1 ps in run 23) and +9.9 ps in the compact build (run C8; +10.3 ps
  in C7), below the 10 ps that the ECO keeps on the flow's own extraction
  (+12.3 and +10.1 ps there). The limit is 0 ps beyond the 8 ps
  uncertainty.

### Power recovery (after release 1.4)

Clock gates now stop the registers that hold their value in most cycles
of the workload and every SRAM (doc/plan.rst, Clocks, resets and modes),
at unchanged function, ports, outlines, floorplans, pins and limits. The
power analysis that chose them, the runs and the figures before and after
are in [runs/power.rst](runs/power.rst); the plan was reviewed before the
RTL changed (R64, R65). Sign-off's workload power at TT fell from 37.70 to
22.47 mW in the block (run 23), from 42.95 to 27.21 mW in the derivative
(run D6) and from 37.21 to 22.18 mW in the compact build (run C7),
so each build meets its goal of 10% less (runs 24, D7 and C8 read 22.39,
27.23 and 22.27 mW), which its own configuration
holds as a `[[goal]]`. The compact build's three flow options and its hold
floor of 10 ps now apply to every build: the block's hold buffers went from
8,014 to 5,432 and its hold slack at FF from +3.9 to +11.1 ps. Revisions 2
and 3 were made again on the new block, with spares picked anew (runs
E4 and R3-7). ID does not tell the new base from release 1.4's:
revision 1 reads 0x4F520001 on both, and revisions 2 and 3 read the same
IDs on either. Release 1.5 is commit 8cd3b9d, signed off with the
release bars on the gated base (see Release).

Open points and weaknesses of the power recovery:

- The block's starting utilization is 49.7% of its released outline (run
  24), below the requirements' 52% within 2%, because the gates took the
  enable multiplexers of about 3,000 flops out of the netlist and the
  outline stays as released. `make check-floorplan` lists the item as OPEN
  from `signoff/pending`. The compact build's 70.9% misses its planned 73%
  within 2% for the same cause and is listed too; the derivative's 50.7%
  passes.
- Port-register skew in the block is 51.8 ps at SS in both modes (run 24;
  7.8 ps in release 1.4), against 56.7 ps allowed in functional mode, at
  the first flop of a scan chain that the chain order by clock leaf put on
  a late leaf. The derivative reads 22.9 ps.
- Setup slack at SS is +34.9 ps in the block and +33.6 ps in the
  derivative (runs 24 and D7; +86.5 and +79.1 ps in release 1.4), because
  the ECO returns SLVT cells to LVT while the routed setup slack stays
  above 15 ps.
- Held open, the gates of the solver stages, the ranker's entry stage,
  banks and output register, the matcher's merge lists, the lane gate, the
  queue's second entry and the SRAMs change no port (R64), so a mutant
  that holds one of them open can be caught by no bench at the ports, like
  the bank gate's mutant 105. The record runs drew none of the new ones.
- The finder word registers, the valid and complete bits, the matcher's
  share matrix and pairing state, the solver's output registers and the
  register block stay on the free clock (1.18 mW in run 23).
- The power figures rest on the SRAMs' typical-only views and on a
  workload run without cell delays, as sign-off notes.

### Block (two lanes, six SRAMs)

The block is signed off on run 24 (commit 6b48552): `make signoff
SIGNOFF_ARGS=--record` in a clean clone rebuilt it from synthesis to GDS
and views and ended in SIGNOFF PASS (30 checks passed; frozen, antenna and
levels had nothing to judge, and record wrote `runs/signoff.csv`), and
every own check passed on the same layout but the starting utilization,
listed as open. Release 1.5 signed it off on run 23 (commit 288a430), the
gated base before the APB and scan changes. Its outline, floorplan, pins and
abstract are those of run 20 (release 1.2), whose base layers release 1.3
kept under metal revision 3. Release 1.4 signed it off on run 21 (commit
2ca554a), on the stack with Pad, whose global route and repairs took
other paths than run 20's (runs/stack_pad.rst). Release
1.2 added spare-cell islands, a metal-programmable revision in ID and rail
ends tied to the grid (review findings R46 to R50, runs/metal_base.rst).
The RTL was frozen at commit ca03d27 and changed after it only for review
findings R19 to R22, the findings of their review, R46 (the revision
ties), and three changes with a reason of their own (the unreached second
write-queue entry, the lane counts that miss the schedule, and the lane
count taken from a macro), after release 1.5 for two defect reports (read
data and error gated by the completing cycle; the data synchronizers
scanned, in the flow), all listed in doc/design_review.rst.

The block is flat, so no timing across levels is needed: sign-off times
the whole block with its SRAMs.

Open points and weaknesses of the block:

- The cell count is about twice the planned 50,000 (92,532 after
  synthesis, 109,879 placed in run 24), because the solver forms its numerators
  exactly (about 49,000 cells); it is within the specification's ceiling
  and the size check. The plan's rule then set two lanes, so the block
  has six SRAMs, not eight, and refits four merges per crossing.
- The unit is built with two or three lanes. With four the last refit
  reaches the ranker one cycle after the output register is loaded, so
  elaboration stops.
- Up to release 1.3 the derived stack removed Pad as well as M8, M9 and
  V7 to V9, which the requirements do not allow (review finding R58).
  From release 1.4 it keeps Pad: the extraction rules move Pad's patterns
  from level 10 to level 8, where Pad stands once M8 and M9 are gone, and
  `make check-stack` fails on any removal beyond M8, M9 and V7 to V9
  (`make case-stack-pad` shows it failing on the old derivation).
- SRAM timing and power rest on the macros' typical-only views and are
  estimates. The ASAP7 DRC deck ran on a sample of 74 of the die's 368
  windows, and shows classes of markers that stock blocks also have,
  which sign-off does not count.
- The write-queue assertion and the three-lane runs run beside sign-off
  (`make bench-queue`, `make bench-lanes3`), because sign-off's bench may
  not reach into the design or set its parameters.
- The integration trial carries the chip's M7 straps (R36 closed), but the
  top it builds has no chip grid below M7, no clock tree, no GDS and no
  DRC run, so the router's rule check is the only one on the chip straps
  and their M6 bridges. The top's own check does not require that one chip
  net spans both copies; that was seen in the DEF.
- Three control mutants survived the closing run (the bars, 85% and 70%,
  are met at 100% and 85%). Mutant 102 is caught by the bench of commit
  f533dc8 and mutant 109 (bank 1 dropping its best held entry when two
  new words beat it in one cycle) by that of commit d52f72f, both newer
  than that run and shown on hand-mutated copies; mutant 104 holds a
  ranker bank's clock gate open, which changes no value at the ports, so
  no bench at the ports can catch it. The runs of releases 1.1 and 1.2
  caught every mutant but 104 (100% and 95%), and so did runs 23 and 24
  and the derivative's D6 and D7, where the same bank-gate mutant is
  numbered 105.
- Revision 3 used 47 spare gates and a spare flop near the register
  block, so the spares left there reach less far: up to 58.9 um from a row
  position to the nearest free NAND2 and 50.4 um to an OAI21 on run 24's
  base (run R3-9), against the planned 25 um (`make rev3-checks`, spare
  report). A later ECO in that
  area takes spares from farther islands.
- Revision 3's clock-gate cells and buffers of the islands were not used,
  so no run has shown a spare clock gate or a hold fix with spare buffers;
  the spare flop needed none.
- The revision ties moved synthesis from 99,380 to 96,965 cells with no
  change of function (equivalence and the RTL check pass); the clock gates
  then took it to 92,757, and the APB and scan changes to 92,532. SLVT
  cells that a routed path does not need go back to LVT in every build
  since the power recovery (1,261 of 1,261 in run 24), so the SLVT share
  is 0%.
- Run 24's worst hold slack at sign-off is +9.4 ps at FF (run 23: +11.1
  ps, run 21: +3.9 ps), on a table write path into a lane SRAM; the ECO holds every routed end to the 10 ps margin
  on the flow's extraction, where the worst end reads +12.3 ps. The port
  paths keep +13.5 ps or more (`make closing-report`). Timing of a chip top that reads both copies flat,
  with its own clock tree, can find hold inside a block a few ps worse
  than the block alone; no such flat run of a chip top was made here (the
  integration top has no clock tree).

### Revision 3 (metal only, on the block's base layers)

Revision 3 adds CLEAR_ON_READ (CONFIG bit 8) and clear-on-read counters
in the metal layers alone, on the block's base layers, and reads ID
0x4F520003 (runs R3-1 to R3-4, runs/metal_rev3.rst). On run 24's base it
is signed off on run R3-9 (commit 6b48552, runs/apb_scan.rst), and on the
gated base of release 1.5 it was signed off on run R3-7 (commit 3ff4b8e,
runs/power.rst), both described under Revisions and metal-only changes;
the paragraph below is release 1.4's. Release 1.3 made it
on run 20's base. On the stack with Pad the change list was written again
on run 21's base, where it differs only in the name of the scan net that
the spare flop joins, and the revision is signed off on run R3-5 (commit
2ca554a): `make signoff-rev3 SIGNOFF_ARGS=--record` in the clean clone that
had built run 21 made the ECO from the committed change list and ended in
SIGNOFF PASS (31 checks passed; antenna and levels had nothing to judge,
and record wrote `runs/signoff.csv`), with base layers, placement, pins and outline unchanged
and no `except` entry, and every own check passed on the
revision's layout (`make rev3-checks`) (runs/stack_pad.rst). Its specification change, patched RTL and change
list were reviewed before the ECO (R51 to R57). Its bench passes at two
and three lanes (`make bench-rev3`).

Open points and weaknesses of revision 3:

- The spare flop joins a scan chain of the base (chain 7 on run 24's
  base, chain 8 before), which is then one flop longer and inverts once
  more (R52). The chain list of the revision says so, and the
  scan check shifts through it; any test patterns made for the base's
  chains do not fit revision 3.
- With CLEAR_ON_READ at 1, a counter read whose completion an APB reset
  hides loses its count (R54), and a core reset returns the counters to
  running counts (R56); both are stated in the specification for
  software, not changed in the design.
- The bench's clear-edge sweeps place each event in a fixed window of
  input slots; a later change of an event's latency needs the window
  widened. Only FORMAT is driven into saturation with the bit at 1, and
  an APB reset is tried only with the first access cycle at edge A or
  A + 1 (one phase of the two clocks).
- Mutant testing samples the whole design; whether it drew a mutant of
  the new logic is given in runs/metal_rev3.rst.

### Three-lane derivative (three lanes, eight SRAMs)

The derivative is signed off on run D7 (commit 6b48552): `make
signoff-lanes3 SIGNOFF_ARGS=--record` in a clean clone rebuilt it and
ended in SIGNOFF PASS (30 checks passed; frozen, antenna and levels had
nothing to judge, and record wrote `runs/signoff.csv`), and every own
check passed on its layout. Release 1.5 signed it off on run D6 (commit
288a430). Its floorplan, pins and abstract are those of
run D4 (release 1.2); its routing, timing and Liberty views changed with
the stack in release 1.4 (run D5, runs/stack_pad.rst), with the clock
gates (runs/power.rst) and with the APB and scan changes
(runs/apb_scan.rst). It carries the block's spare islands, revision
ties and tied grid. Its outline was fixed from its first synthesis
(doc/plan.rst, Three-lane derivative), its floorplan was reviewed before
the first layout (R42 to R45), and its views in `views/lanes3` are proved
equal to the rebuilt ones. The integration trial of its abstract, with
chip straps, passed (doc/integration.rst).

Open points and weaknesses of the derivative:

- Control mutant 105 (a ranker bank's clock gate held open) survived its
  sign-off runs D5, D6 and D7; like the block's mutant 104 it changes no value
  at the ports.
- What the block lists about the SRAM views, the DRC sample, the
  integration trial and the unused logic spares holds for the derivative
  too. Its DRC deck ran on 77 of 384 windows.

### Compact outline (two lanes, six SRAMs, 25,741.6 um2)

The compact build is the block, RTL and ports unchanged, in an outline of
196.576 x 130.950 um: 25.6% less die area than the block's 34,612.6 um2,
within the specification's bound of 29,400 um2 and its 1.49 to 1.51
aspect. It is selected by `make OUTLINE=compact`, built in
`build/compact`, signed off with `signoff/overlap_refit_compact.toml` and
handed off from `views/compact`. The outline was chosen from placement
and routing trials at 68 to 60 M7 periods (runs C1 to C5), and its outline,
floorplan, grid and pins were reviewed before its first layout (R59 to
R63). Release 1.4 signed it off on run C6 (commit 2c56713,
runs/compact.rst), and release 1.5, with the clock gates, on run C7
(commit 228c243). It is signed off on run C8 (commit 6b48552): `make
signoff-compact SIGNOFF_ARGS=--record` in a clean clone rebuilt it and
ended in SIGNOFF PASS (30 checks passed; frozen, antenna and levels had
nothing to judge, and record wrote `runs/signoff.csv`), and every own
check passed on its layout but the starting utilization, listed as open.
Its pins are now frozen from its released abstract, as the block's are.

Three flow options, first set for this build alone and since the power
recovery for every build, take out cell growth that had no cause in it (doc/plan.rst, Cell growth): the scan chains are
stitched again leaf by leaf once the clock tree stands, each SRAM takes
its clock two tree levels above its leaf, and SLVT cells go back to LVT
on the routed layout while setup stays above 15 ps. With the smaller die
they cut the cells added after synthesis from 21,097 (run 21) to 13,508,
the hold buffers from 8,014 to 4,159, and SLVT from 2.4% to none. Its
ECO also holds the routed hold slack to the repair margin of 10 ps, because
routing had left a scan input's port path at +3.3 ps; that added 379 cells.

Open points and weaknesses of the compact build:

- It starts at 70.9% utilization (run C8; 72.9% in release 1.4, before
  the clock gates), below its planned 73% within 2%, which `make
  check-floorplan` lists as OPEN, and against the 52% of the requirements'
  outline rule, which the area bound replaces (R59); the final layout
  holds 78.3% in run C8 (79.8% in C6). Hold and repair buffers of a later ECO find less room than
  in the block.
- Its pins were placed afresh in the smaller outline, so a chip that
  swaps it for the block must wire them anew; sides and track rules are
  the block's.
- The three flow options were judged by trial (runs C3 and C4), not each
  alone on the final outline; the block and the derivative took them
  together with the clock gates, so no run shows their effect there apart. The SRAM clock two levels up cut hold
  buffers by 9% at 66 periods; the scan order and the denser outline did
  most of the rest.
- The integration trial carries no chip straps to the M6 strap ends at
  the west and east edges (the block's trial has none either).
- What the block lists about the SRAM views, the DRC sample and the
  integration top holds for the compact build too. Its DRC deck ran on
  56 of 280 windows.

## Targets and results

Block figures are of run 24, derivative figures of run D7, compact
figures of run C8, revision 2's of run E5 and revision 3's of run R3-9,
all on commit 6b48552, from their whole sign-off runs (`make signoff`,
`make signoff-lanes3`, `make signoff-compact`, `make signoff-rev2` and
`make signoff-rev3`, with `SIGNOFF_ARGS=--record`, each in a clean clone,
recorded in `runs/signoff.csv`) and the project's own checks on the same
layouts; the own checks' figures and `make closing-report` were read on
the working builds, whose final DEFs equal the clean clones' byte for byte.
The power row gives release 1.4's figure beside each. The
integration rows name the commit of the views they placed; the abstracts
have not changed since. runs/compact.rst compares the block and the
compact build of release 1.4 in full, runs/power.rst the builds before and
after the clock gates.

| target | limit | block, run 24 | derivative, run D7 | compact, run C8 | check |
|---|---|---|---|---|---|
| workload power at TT | block 33.9 mW, derivative 38.6 mW, compact 33.4 mW (10% below release 1.4) | 22.39 mW (37.70 in run 21) | 27.23 mW (42.95 in run D5) | 22.27 mW (37.21 in run C6) | sign-off power and goals |
| clk_core at SS, 0.63 V, 100 C | 881.7 MHz (1.134 ns) | +34.9 ps setup slack | +33.6 ps setup slack | +23.2 ps setup slack | sign-off slack, every mode and corner |
| hold at FF | 0 ps, 8 ps uncertainty; 10 ps kept by the ECO | +9.4 ps (+12.3 ps on the flow's extraction); port paths +13.5 ps in, +31.3 ps out | +11.4 ps; port paths +11.6 ps in, +25.9 ps out | +9.9 ps (+10.1 ps on the flow's extraction); port paths +14.0 ps in, +52.6 ps out | sign-off slack; `make closing-report` |
| port budgets | fa/fb 510 ps in, mu 620 ps out, APB 4.0 ns | met | met | met | sign-off sdc and slack |
| skew at port registers | 5% or 30 ps | 51.8 ps in both modes (0.5 ns allowed in shift) | 22.9 ps in both modes | 13.0 ps in functional mode (16.8 ps in shift) | sign-off clocks |
| clock-pin slew at TT | 60 ps | 23.4 ps | 24.4 ps | 26.9 ps | sign-off clocks |
| output latency | exactly 44 cycles | 44 to 44 | 44 to 44 | 44 to 44 | bench workload |
| refits per lane per crossing | 2 | 2 (two lanes) | 2 (three lanes) | 2 (two lanes) | bench workload |
| die aspect | 1.49 to 1.51 | 1.4926 (227.296 x 152.280 um) | 1.4989 (239.584 x 159.840 um) | 1.5012 (196.576 x 130.950 um) | sign-off goals |
| die area | block 34,520 to 34,700 um2; derivative 38,205 to 38,385 um2; compact at most 29,400 um2 | 34,612.6 um2 | 38,295.1 um2 | 25,741.6 um2 (25.6% below the block) | sign-off goals |
| starting utilization | block and derivative 52% (fixed outline); compact set by its area bound (R59) | 49.7% synthesized cells, open (listed in `signoff/pending`), spares 0.72% beside them | 50.7% synthesized cells, spares 0.71% beside them | 70.9% synthesized cells (73% planned), open (listed in `signoff/pending`), spares 0.83% beside them | `make check-floorplan` |
| SLVT share | at most 28% | 0% (0 of 109,879) | 0% (0 of 122,942) | 0% (0 of 108,121) | `make check-vt` |
| static IR drop per rail | at most 3% | 1.32% (9.2 mV) at 22.4 mW | 1.39% (9.7 mV) at 27.2 mW | 1.36% (9.5 mV) at 22.3 mW | sign-off ir |
| rail end to its first via stack | at most 1.5 um (plan) | 1.317 um | 1.287 um | 1.311 um | `make check-rail-ends` |
| spare cells | every row position within about 25 um of each kind; 1 to 2% of the cell area | 84 islands, 22.4 um at most, 212.2 um2 (1.40% of the placed cells) | 90 islands, 22.6 um at most, 227.4 um2 (1.34% of the placed cells) | 67 islands, 22.1 um at most, 169.3 um2 (1.13% of the placed cells) | `make spare-report` |
| M6 and M7 strap shares | at most 20% each | 19.3% and 18.5% | 19.1% and 18.5% | 19.3% and 18.5% | `make check-straps` |
| M7 reservation | a third, unbroken | 1,184 of 3,552 tracks free in DEF, GDS and abstract | 1,248 of 3,744 | 1,024 of 3,072 | `make check-m7`, `make check-abstract` |
| mirrored copy | every pin and band on the chip's tracks | 335 of 335 pins, 1,184 chip nets straight (views of 2ca554a) | 335 of 335 pins, 1,248 chip nets straight (views of 2ca554a) | 335 of 335 pins, 1,024 chip nets straight (views of 2c56713) | `make integration` |
| chip M7 straps in the trial | router clean, none on a band or in a notch | 0 violations, every strap end met | 0 violations, every strap end met | 0 violations, every strap end met | `make integration`, strap check |
| reduced stack | only M8, M9, V7 to V9 removed | those alone, 161 entries; Pad kept, its extraction patterns at level 8 | the same | the same | `make check-stack` |
| scan | 16 chains, 15 on clk_core, 1 on pclk; every flop but the reset synchronizers' | all shift through; the data synchronizers on their chains, each first stage before its second; no spare flop on a chain; each chain visiting its clock leaves in turn | the same | the same | `make check-scan-shift`, `make check-floorplan` |
| control outputs after reset | no unknown | none | none | none | `make check-control` |
| coverage | 90% lines and branches | 100% and 99.7% | 100% and 100% | 100% and 99.7% | sign-off coverage |
| mutants | 85% and 70% | 100% and 95% | 100% and 95% | 100% and 95% | sign-off mutants |
| cells (specification's plan) | block and compact 100,000, derivative 112,000; 1.5x for synthesis | 92,532 synthesized | 104,684 synthesized | 92,532 synthesized | sign-off size |
| revision 2, metal only | base layers, placement, pins and outline unchanged; ID reads 0x4F520002 | run E5: 0 changes to each, the loads of bits 0 and 1 moved to their spare ties with no router violation, ID 0x4F520002 in every bench run | not made | not made | sign-off of `signoff/overlap_refit_rev2.toml` |
| revision 3, metal only | base layers, placement, pins and outline unchanged; spares only; ID reads 0x4F520003 | run R3-9: 0 changes to each, 103 nets routed by the ECO, 49 spare cells with the spare flop among them, ID 0x4F520003 | not made | not made | sign-off of `signoff/overlap_refit_rev3.toml` |
| revision 3, the block's limits on its layout | as the block | setup +34.8 ps, hold +9.4 ps, port skew 52.2 ps, drop 1.32%, every own check but the open starting utilization | not made | not made | sign-off of `signoff/overlap_refit_rev3.toml`, `make rev3-checks` |
| revision 3 bench and mutants | 85% and 70%; the bench at two and three lanes | 100% and 95% (106 survived, the bank gate); the bench at two lanes in sign-off and at three in CI | bench of revision 3 at three lanes | not made | sign-off of `signoff/overlap_refit_rev3.toml`, `make bench-rev3` |

Closed: every row above for the three builds and both revisions on run 24's base, the power goals among them, each from a whole run with `--record` that passed. Open: the block's and the compact build's starting utilization (listed in `signoff/pending`), and the weaknesses listed under Status. No release run was made on this base; release 1.5's release runs gave its figures (runs 23, D6, C7, E4 and R3-7) again (see Release).

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, KLayout with its Python module (`$PYTHON_EXE`), Tcl, GNU
make, and the installed sign-off command `signoff`, which is the project's
sign-off. Synthesis, layout, simulation and equivalence run on the team's
tools; [tools/README.rst](tools/README.rst) names them, their versions and
which runs each step, and `tools/tools.mk` holds their command lines.

| command | what it does |
|---|---|
| `make ci` | the test command: the project's checks on their bad inputs, the flow through placement, sign-off of lock, design, bench, coverage and mutants, equivalence of the placed netlist with the RTL, the early sign-off of the placed block, and the floorplan, spare, rail-end, threshold and scan checks of the placed layout; then the derivative's lock, design and bench, its flow through placement and its early sign-off; then revision 3's design check and bench (`make signoff-ci-rev3`, in `build/rev3/signoff-ci`) and its bench at three lanes; then the compact build's lock and design checks, its flow through placement and its early sign-off |
| `make all` | synthesis, floorplan, power grid, placement, clock tree, routing, ECO, final database, GDS, picture and the hand-off views |
| `make signoff` | the block: `make all`, the sign-off feed points, the whole sign-off run (`SIGNOFF_ARGS=--record` or `--release` pass on) and the project's own checks |
| `make signoff-lanes3` | the same for the derivative, in `build/lanes3` |
| `make signoff-compact` | the same for the compact build, in `build/compact` |
| `make checks` | the project's own checks on the current layout |
| `make spare-report` | the spare islands of the routed layout, their contents and the farthest row position from each kind of spare |
| `make check-rail-ends` | the longest run of a rail from its end to its first via stack in the routed DEF |
| `make rev2`, `make signoff-rev2` | the revision 2 metal-only ECO on the block's routed database, and its sign-off with frozen base layers |
| `make rev3`, `make signoff-rev3` | the revision 3 ECO from spare cells on the block's routed database (patched copy, its synthesis, the ECO, GDS and views in `build/rev3`), and its sign-off with frozen base layers followed by the own checks on its layout |
| `make rev3-checks` | the project's own checks on revision 3's layout, with the spare report listing the used spares and the reach left, the scan shift through the revision's chains, and the spare report's bad case |
| `make rev3-changes`, `make rev3-timing`, `make rev3-picture` | the change list written again from `eco/revision_3.eco`, the timing of every endpoint that the change reaches on the revision and the base, and the layout detail of the change |
| `make bench-rev3`, `make rev3-views-update` | every bench run of the patched copy at two and three lanes; copies revision 3's built views into `views/rev3/` |
| `make stack` | the seven-layer technology set-up in `build/kit` |
| `make check-stack`, `make case-stack-pad` | the set-up against the kit (only M8, M9 and V7 to V9 removed, Pad's extraction patterns at level 8), and the check failing on the derivation of releases 1.0 to 1.3, which removed Pad |
| `make views-update` | copies the built abstract, Liberty models and mode SDC into `views/` (`views/lanes3` with `LANES=3`) |
| `make liberty-figures` | the port figures of the committed Liberty views, as the integration notes give them |
| `make integration` | places two copies of the committed abstract, one mirrored, with chip nets on every reserved M7 track and the chip's M7 straps, and times the pair |
| `make closing-report` | the worst setup and hold paths of the final layout by unit, and the port paths |
| `make cell-report` | the final layout's cells and area by kind (synthesized, repair, hold, clock tree, spares and others) and by unit |
| `make picture`, `make congestion` | the layout picture and the global router's congestion map |
| `make bench-queue`, `make bench-lanes3`, `make bench-cases` | bench runs beside sign-off: the write-queue assertion at two lanes, the three-lane build, and three bad RTL cases, the last of which each APB reset trial of `test=apb` must catch |
| `make power-activity`, `make power-breakdown` | the clocked, load and change counts of the register groups and the SRAM clock edges, reads and writes under the bench's workload (`LANES=3` for the derivative); the routed block's power by kind of cell, unit, clock gate and clock subtree from a sign-off run's power table and activity (`POWER_RUN` names another run folder) |

`.ci/run` passed all 18 steps of `make ci` in 29.3 minutes from a clean
clone of commit 639bd02 (the gated base) with an empty HOME, while two
whole sign-off runs shared the machine (30.9 minutes on 228c243); the derivative's flow through
placement and its early sign-off, revision 3's design check and bench at
two and three lanes, and the compact build's design check (`make
signoff-ci-compact`) and flow through placement with its early sign-off
(`make early-ci-compact`) are part of it, within the 35 minutes that CI is
allowed.

Every target builds the block by default, the derivative with `LANES=3`
and the compact build with `OUTLINE=compact`, each with stages, stamps,
views and a sign-off folder of its own (`build/lanes3`, `build/compact`). Stages rerun when the contents of their inputs change.
`THREADS` (default 8) sets the thread count of every layout step.
`build/` holds every generated file and is never committed.

## Hand-off

| view | where | notes |
|---|---|---|
| GDS | `build/flow/final/overlap_refit.gds` | `make all` |
| LEF abstract | `views/overlap_refit.lef` (committed), `build/views/` | M7 obstructed except the reserved bands and a notch at each M7 pin |
| Liberty, SS and FF | `views/overlap_refit_ss.lib`, `views/overlap_refit_ff.lib` (committed) | each corner written in its own session, from an SDC without driving cells |
| SDC, func and shift | `views/overlap_refit.func.sdc`, `views/overlap_refit.shift.sdc` (committed) | |
| netlist | `build/views/overlap_refit.v` | `make views` |
| SPEF, SS and FF | `build/views/overlap_refit.slow.spef`, `overlap_refit.fast.spef` | `make views` |
| stack script | `flow/stack/derive_stack.tcl` | `tclsh flow/stack/derive_stack.tcl OUTPUT_DIR` with `$FLOW_HOME` set |
| derivative: GDS, netlist, SPEF | `build/lanes3/flow/final/overlap_refit.gds`, `build/lanes3/views/` | `make all LANES=3` |
| revision 2: GDS, DEF, netlist, SPEF | `build/rev2/final/` | `make rev2`, from the block's final database |
| revision 3: GDS, DEF, netlist, SPEF | `build/rev3/final/` | `make rev3`, from the block's final database |
| revision 3: LEF abstract, Liberty SS and FF, SDC func and shift | `views/rev3/` (committed), `build/rev3/views/` | `make rev3-views`, `make rev3-views-update`; the abstract's body equals the block's, and only its two header lines differ |
| derivative: LEF abstract, Liberty SS and FF, SDC func and shift | `views/lanes3/` (committed), `build/lanes3/views/` | `make views LANES=3`, `make views-update LANES=3` |
| compact build: GDS, netlist, SPEF | `build/compact/flow/final/overlap_refit.gds`, `build/compact/views/` | `make all OUTLINE=compact` |
| compact build: LEF abstract, Liberty SS and FF, SDC func and shift | `views/compact/` (committed), `build/compact/views/` | `make views OUTLINE=compact`, `make views-update OUTLINE=compact`; its own outline and pins |

Sign-off proves each build's committed views equal to the ones just built
(`[[rebuilt]]` in `signoff/overlap_refit.toml`,
`signoff/overlap_refit_lanes3.toml`, `signoff/overlap_refit_compact.toml`
and, for revision 3, `signoff/overlap_refit_rev3.toml`). The integration notes give the
placement grid, pins, supply feed points and port timing of both builds.

## Revisions and metal-only changes

The block's base layers carry three metal revisions. Releases 1.2 and 1.3
made them on run 20; on the stack with Pad they are made on run 21, whose
floorplan, placement of all but a few tie cells, and pins are run 20's.
ID (address 0x0000) tells them apart: bits 31:8 are the identification
0x4F5200 and bits 7:0 the revision.

| revision | ID | change | build | sign-off |
|---|---|---|---|---|
| 1 | 0x4F520001 | the base layers and their metal (run 21) | `make all` | `make signoff` |
| 2 | 0x4F520002 | ID only: the loads of revision bits 0 and 1 move to their spare ties | `make rev2` | `make signoff-rev2` |
| 3 | 0x4F520003 | CONFIG bit 8 (CLEAR_ON_READ) and clear-on-read counters, from spare gates and a spare flop; ID bit 1 moves to its spare tie | `make rev3` | `make signoff-rev3` |

Each revision is made from the base metal, not from the revision before
it, and its RTL holds its whole revision number, so revision 3 includes
revision 2's ID change. The derivative and the compact build are at
revision 1: they have revision 3's bench, which `make bench-rev3` runs at
three lanes as well as two, but no revision 3 layout.

Each revision bit is driven by a tie cell of its own
(`u_regs.g_revision[N].g_tie.u_tie`), fixed beside a spare tie of the
other level (`spare_revision_N`), and both builds carry spare-cell islands
about every 20 um (doc/plan.rst, Spare cells). A metal-only change is made
as an ECO on the block's routed database, never in the base's RTL, bench
or scripts, so that `make` still rebuilds the base:

1. The RTL and bench change is a patch in `eco/` (`eco/revision_2.patch`,
   `eco/revision_3.patch`). Make applies it to a copy in
   `build/revN/source` and synthesizes the copy for equivalence.
2. A scripted stage changes the final database of the base: revision 2's
   `flow/eco_revision.tcl` moves the revision ties, and revision 3's
   `flow/eco_spares.tcl` follows the change list `eco/revision_3.changes`,
   which `eco/spare_pick.py` writes from the gates of
   `eco/revision_3.eco` and the base's layout. Each stage routes the
   changed nets incrementally and writes a new database, DEF, netlist,
   SPEF and GDS to `build/revN/final` beside the base's; revision 3 also
   writes its views and its scan chain list.
3. A configuration of its own (`signoff/overlap_refit_revN.toml`) signs it
   off with the base's limits, the patched copy for the design, bench,
   mutants and equivalence, and a `[frozen]` table that starts at the
   base's final DEF and keeps base layers, placement, pins and outline.
   An `except` entry may name only a cell that a metal change may
   reconnect, with its reason; neither revision needed one.

Revision 2 was made so on run 20 (run E2, runs/metal_base.rst): the ECO
moved the loads of bits 0 and 1 to their spare ties and rerouted those two
nets with no router violation, and the whole sign-off run of
`signoff/overlap_refit_rev2.toml` (`make signoff-rev2
SIGNOFF_ARGS=--record` in a clean clone of commit 8777461) ended in
SIGNOFF PASS, with base layers, placement, pins and outline unchanged, no
`except` entry, and every bench run reading ID 0x4F520002.

Revision 3 (runs R3-1 to R3-4, runs/metal_rev3.rst) uses 47 spare gates
of nine islands around the register block, the spare flop
`spare_c04_r06_flop_1` and the revision spare of bit 1. The flop takes its
clock from the nearest clk_core leaf (`clknet_leaf_108_clk_core`, 34.6 ps
clock-pin slew at SS, skew within 3.2 ps to every register it talks to),
gets the core reset through its D input as the RTL's synchronous reset
gives it, needed no hold fix, and joins scan chain 8 in front of
`u_regs.det_floor[16]`, so that chain is one flop longer.
The whole sign-off run of `signoff/overlap_refit_rev3.toml` (run R3-4,
`make signoff-rev3 SIGNOFF_ARGS=--record` in a clean clone of commit
7af6404) ended in SIGNOFF PASS: base layers, placement, pins and outline
unchanged, 107 nets rerouted, no `except` entry, equivalence of every
register with the synthesis of the patched copy (the spare flop paired
with `u_regs.clear_on_read` unaided), and timing and drop those of the
base. The router's own check of the rerouted nets found no violation, and
10 of the 74 windows of sign-off's DRC sample hold wires of the change
(`eco/drc_windows.py`).

On the stack with Pad both revisions were made again on run 21's base
(runs/stack_pad.rst). Revision 3's change list, written again from
`eco/revision_3.eco`, uses the same spares and differs only in the name of
the scan net that the spare flop joins; its ECO routed 102 nets with no
violation, and its whole run (R3-5) ended in SIGNOFF PASS with 0 changes
to base layers, placement, pins and outline, every register proved equal
to the patched copy's synthesis, and every own check passing. Revision 2's ECO moved the loads of bits 0 and 1 to their spare ties
with no router violation, and its whole run (E3) ended in SIGNOFF PASS
with 0 changes to base layers, placement, pins and outline.

On the gated base both revisions were made again (runs/power.rst).
Revision 2's ECO moved the loads of bits 0 and 1 to their spare ties with
no router violation, and its whole run (E4) ended in SIGNOFF PASS with
frozen base layers, placement, pins and outline. Revision 3's change
names base nets by the cells that drive them in the routed netlist, and
the gated synthesis gave those names to other cells, so its first remake
(R3-6) hooked into finder logic and failed equivalence. Its anchors now
name the cells of the gated base that `eco/anchor_match.py` matched to the
old ones by simulating both netlists with the same register values; the
spare picker then chose 49 spares around the register block again and
the ECO routed 104 nets with no router violation. Its whole run (R3-7,
commit 3ff4b8e) ended in SIGNOFF PASS (31 checks) with 0 changes to base
layers, placement, pins and outline, every register proved equal to the
patched copy's synthesis, and every own check passing but the starting
utilization, listed as open.

On run 24's base, with read data and error gated by the completing cycle
and the data synchronizers scanned, both revisions were made again
(runs/apb_scan.rst). The new synthesis renamed the anchor cells once more;
`eco/anchor_match.py` matched them against release 1.5's routed netlist.
Because it compares a cell's inputs as a set, the first remake (R3-8)
moved the wrong input of the crossing counter's clear term, whose new
AOI21 carries the register write on A1, and failed equivalence on that
counter's 16 bits; the change now moves A1 there. The spare picker chose
49 spares around the register block, the spare flop
`spare_c04_r07_flop_0` joins scan chain 7 in front of
`u_regs.copy_write_data[7]`, and the ECO routed 103 nets with no router
violation. Revision 3's whole run (R3-9, commit 6b48552) ended in SIGNOFF
PASS (31 checks) with 0 changes to base layers, placement, pins and
outline, every register proved equal to the patched copy's synthesis, and
every own check passing but the starting utilization, listed as open.
Revision 2's ECO moved the loads of bits 0 and 1 to their spare ties with
no router violation, and its whole run (E5) ended in SIGNOFF PASS (30
checks) with frozen base layers, placement, pins and outline. The patches,
change and scripts serve the current base; the change lists of the
earlier bases run at their commits (release 1.5's base at 8cd3b9d,
release 1.4's at dcdbeb3).

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, listed in `rtl/files.f`; `rtl/models/` holds simulation models of the macros and kit cells |
| `tb/` | the self-checking testbench and its reference model |
| `constraints/` | SDC for the flow and the two sign-off modes |
| `flow/` | the layout flow, one Tcl script per stage, with its settings (`settings_lanes3.tcl` and `settings_compact.tcl` for the other builds), the stack script, and the released builds' frozen pin lists (`flow/pins/`, generated from the committed abstracts) |
| `integration/` | the trial of the abstract as chip integration places it |
| `views/` | the committed hand-off views, the derivative's in `views/lanes3/`, the compact build's in `views/compact/` and revision 3's in `views/rev3/` |
| `eco/` | metal-only changes: the RTL and bench patches of revisions 2 and 3, revision 3's change as gates (`revision_3.eco`), its generated change list (`revision_3.changes`) with its generator (`spare_pick.py`), and their make include |
| `tools/` | everything that names the team's tools |
| `checks/` | the project's own checks, with their bad inputs in `tests/cases/` |
| `tests/faults/` | faults that sign-off plants to see them caught |
| `signoff/` | the sign-off configurations of the three builds and of revisions 2 and 3, the locked limits and the open items |
| `doc/` | specification, plan, review and integration notes |
| `runs/` | the run table and records |

## Release

Release 1.5 is commit 8cd3b9d (annotated tag `v1.5` where the tag is
carried): the power recovery's gated base, with the block at metal
revisions 1 to 3, the three-lane derivative and the compact build, at
release 1.4's function, ports, ID, outlines, floorplans, pins and limits.
Every configuration in `signoff/` first passed a whole sign-off run with
`--record` (runs 23, D6, C7, E4 and R3-7). Then, in two clean clones of
commit 8cd3b9d, `make signoff-rev3`, `make signoff`, `make signoff-rev2`,
`make signoff-compact` and `make signoff-lanes3`, each with
`SIGNOFF_ARGS=--release`, rebuilt each build from synthesis to GDS and
views, made revisions 2 and 3 on the block's layout, and ended in SIGNOFF
PASS (32, 31, 31, 31 and 31 checks passed; lock and record 21 of 21 in
each, rebuilt 5 of 5 in all but revision 2, which lists no views, and
frozen 4 of 4 for both revisions). CI passed all 18 steps on the same
commit in 33.4 minutes. The record is
[runs/release.rst](runs/release.rst).

- Closed in 1.5: workload power at TT 40.4% below release 1.4 in the
  block (22.47 against 37.70 mW, so in revisions 2 and 3 too), 36.6% in
  the derivative (27.21 against 42.95 mW) and 40.4% in the compact build
  (22.18 against 37.21 mW), each within its goal; hold at FF of at least
  +10 ps in every build (block +11.1 ps); revisions 2 and 3 made again on
  the gated base.
- Open in 1.5: the starting utilization of the block (49.5%, against 52%
  within 2%) and of the compact build (70.8%, against 73% within 2%). The
  floorplan check reported both as OPEN after the release runs, from their
  rows in `signoff/pending`. The release bars took those rows as the
  project's own and did not count them. Also open: the weaknesses listed
  under Status, among them the block's port-skew margin of 4.4 ps in
  functional mode and the lower setup slack from the SLVT return.
- Release 1.4 keeps its commit and tag; its builds were not made again
  for release 1.5.

Release 1.4 is commit dcdbeb3 (annotated tag `v1.4` where the tag is
carried): the block at metal revision 3, the three-lane derivative and the
compact build, all on the stack with Pad. Every configuration in
`signoff/` first passed a whole sign-off run on that stack with
`--record` (runs 21, D5, C6, E3 and R3-5). Then, in two clean clones of
commit dcdbeb3, `make signoff-rev3`, `make signoff`, `make
signoff-compact` and `make signoff-lanes3`, each with
`SIGNOFF_ARGS=--release`, rebuilt each build from synthesis to GDS and
views and ended in SIGNOFF PASS (32, 31, 31 and 31 checks passed; lock,
rebuilt 5 of 5 and record 21 of 21 in each, frozen 4 of 4 for revision
3), with every own check passing on each layout. The record is
[runs/release.rst](runs/release.rst).

- Closed in 1.4: the stack keeps Pad and differs from the kit only by M8,
  M9 and V7 to V9 (R58); the compact build, signed off at 25,741.6 um2 with
  its views and integration trial (R59 to R63, runs C1 to C6); every
  configuration signed off again on the new stack.
- Area saved: the compact build's die is 8,871.0 um2 (25.6%) smaller than
  the block's, at the block's timing, drop and power limits; its cell area
  is 16,385 against 17,114 um2 and its power 37.2 against 37.7 mW.
- Each build's figures, with their runs: block run 21, revision 3 run
  R3-5, derivative run D5, compact run C6 (Targets and results).
- Open in 1.4: the weaknesses listed under Status, among them the compact
  build's 79.8% final utilization and its own pins, the block's hold slack
  of +3.9 ps, and those carried over from 1.3.

Release 1.3 is commit 0c6032c (annotated tag `v1.3` where the tag is
carried): the block's base layers of release 1.2 (run 20) with metal
revision 3 (run R3-4), which adds CLEAR_ON_READ and clear-on-read counters
and reads ID 0x4F520003. The derivative stays at release 1.2. In the clean
clones of commit 7af6404 that had signed off revision 3 with `--record`
and the block with `make signoff`, at commit 0c6032c, `make signoff-rev3
SIGNOFF_ARGS=--release` and `make signoff SIGNOFF_ARGS=--release`
ended in SIGNOFF PASS (32 and 31 checks passed, lock, rebuilt and record
among them; frozen passed for revision 3 and had nothing to judge for the
block), with every own check passing on each layout. The record is
[runs/release.rst](runs/release.rst).

- Closed in 1.3: a functional change in the metal layers alone, from
  logic spares and a spare flop clocked from the tree and stitched into a
  scan chain, signed off with frozen base layers (runs R3-1 to R3-4); the
  review of the change (R51 to R57); revision 3's views proved rebuilt.
- Open in 1.3: the weaknesses listed under Status, among them the spare
  reach left around the register block, the longer scan chain 8, the
  counts that an APB reset or a core reset can lose in clear-on-read use
  (stated in the specification), and the ranker's clock-gate mutants.
- Its figures came from runs 20 and D4 (commit cbf198e), run E2 (commit
  8777461) and run R3-4 (commit 7af6404). The figures in this README now
  come from the runs on the stack with Pad (see Targets and results).

Release 1.2 is commit 8777461 (annotated tag `v1.2` where the tag is
carried): both builds with spare-cell islands, the metal-programmable
revision and the tied grid, on runs 20 and D4 with their records. Each
build was rebuilt and signed off with `--record` in a clean clone (commit
cbf198e), and in those clones at commit 8777461 `make signoff
SIGNOFF_ARGS=--release` and `make signoff-lanes3 SIGNOFF_ARGS=--release`
ended in SIGNOFF PASS (31 checks passed each, lock, rebuilt and record
among them; frozen, antenna and levels had nothing to judge), with every
own check passing on each layout. The record is
[runs/release.rst](runs/release.rst).

- Closed in 1.2: spare cells in both builds (R47), the revision in ID
  bits 7:0 (R46), every rail end within 1.5 um of a via stack (R48),
  every table on at least three M6 straps besides its M7 straps (R49),
  every strap at both of its edges (R50), the views refreshed and proved
  rebuilt, the integration trial on them, and the revision 2 metal-only
  change signed off with frozen base layers (run E2).
- Open in 1.2: the weaknesses listed under Status for each build, among
  them the ranker's clock-gate mutants, the unused logic spares, and the
  synthesis and SLVT shifts that the revision ties brought.
- Figures in this README come from runs 20 and D4 (commit cbf198e) and
  run E2 (commit 8777461), unless a row names another run.

Release 1.1 is commit d580f2d (annotated tag `v1.1` where the tag is
carried): the block of release 1.0, unchanged, and its three-lane
derivative on run D2. At that commit, in a clean clone for each, `make
signoff SIGNOFF_ARGS=--release` rebuilt the block and `make signoff-lanes3
SIGNOFF_ARGS=--release` the derivative from synthesis to GDS and views,
and both whole sign-off runs with the release bars ended in SIGNOFF PASS
(31 checks passed each, lock and record among them; frozen, antenna and
levels had nothing to judge), with every own check passing on each
layout. Their figures were those of runs 18 and D2. The record is
[runs/release.rst](runs/release.rst).

- Closed in 1.1: the derivative's targets and own checks, its views proved
  rebuilt, the integration trial of both builds with the chip's M7 straps
  (R36), the review of the derivative's plan (R42 to R45), and the block
  rebuilt from a clean clone to SIGNOFF PASS.
- Open in 1.1: the weaknesses listed under Status for each build, among
  them the derivative's drop margin at the rail ends beside the macros
  and the ranker's clock-gate mutants, which no test at the ports can
  see.
- Its block figures came from run 18 (commit f2eb1e7) and its derivative
  figures from run D2 (layout of commit 3de2e9a); the release runs of 1.1
  reproduced both.

Release 1.0 is commit 59e0c86 (annotated tag `v1.0` where the tag is
carried), the layout of run 18 with its records. Its whole sign-off run
with the release bars (`signoff run signoff/overlap_refit.toml -j 4
--release`, in the clean clone that had just built run 18 with `make
signoff`) ended in SIGNOFF PASS (31 checks passed, record within 2% of
`runs/signoff.csv`; frozen, antenna and levels had nothing to judge). The
record is [runs/release.rst](runs/release.rst).

- Closed: every target of the specification's limits and every own check,
  on run 18; the review findings of doc/design_review.rst but R36's chip
  straps; the integration trial of the abstract with one copy mirrored.
- Open: about twice the planned cells, so two lanes and six SRAMs; Pad
  removed from the stack as well; SRAM timing and power are estimates on
  typical-only views; the DRC deck ran on a sample of windows; mutant 104
  is invisible at the ports. See Status.
- Its figures came from run 18 (commit f2eb1e7, `make signoff` in a
  clean clone).
