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
and handed off from `views/lanes3`. Where this README names no build, it
speaks of the block.

![layout](doc/layout.png)

The picture is drawn by `make picture` from the final DEF of run 18 and
shows the M7 bands reserved for chip nets in orange. The router's
congestion map of the same run, [doc/congestion.png](doc/congestion.png),
comes from `make congestion`. The derivative's layout of run D2,
[doc/layout_lanes3.png](doc/layout_lanes3.png), and its congestion map,
[doc/congestion_lanes3.png](doc/congestion_lanes3.png), come from the same
targets with `LANES=3`.

The specification is [doc/interface.rst](doc/interface.rst), the plan with
floorplan and clocking [doc/plan.rst](doc/plan.rst), the review findings
[doc/design_review.rst](doc/design_review.rst), and the integration notes
[doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/index.rst).

## Status

### Block (two lanes, six SRAMs)

The block is signed off on run 18: `make signoff SIGNOFF_ARGS=--record`
in a clean clone of commit f2eb1e7 rebuilt it from synthesis to GDS and
views and ended in SIGNOFF PASS (30 checks passed; frozen, antenna and
levels had nothing to judge, and record wrote `runs/signoff.csv`), and
every own check passed on the same layout. Its layout, configuration,
views and records did not change with the derivative; the release runs
under Release show it rebuilt from a clean clone again. The RTL was frozen
at commit ca03d27 and changed after it only for review findings R19 to
R22, the findings of their review, and three changes with a reason of
their own (the unreached second write-queue entry, the lane counts that
miss the schedule, and the lane count taken from a macro), all listed in
doc/design_review.rst.

The block is flat, so no timing across levels is needed: sign-off times
the whole block with its SRAMs.

Open points and weaknesses of the block:

- The cell count is about twice the planned 50,000 (99,380 after
  synthesis, 117,278 placed), because the solver forms its numerators
  exactly (about 49,000 cells); it is within the specification's ceiling
  and the size check. The plan's rule then set two lanes, so the block
  has six SRAMs, not eight, and refits four merges per crossing.
- The unit is built with two or three lanes. With four the last refit
  reaches the ranker one cycle after the output register is loaded, so
  elaboration stops.
- The derived stack removes Pad as well as M8, M9 and V7 to V9, which the
  requirements do not ask: with Pad left at routing level 8 and its
  extraction patterns at level 10, extraction ends in a segmentation
  fault. `make check-stack` prints every removed entry and names Pad as
  the one extra removal.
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
- The specification leaves open whether a stub sampled at the edge where
  the waiting frame of the eight-lost-crossings exception is discarded is
  compared with the new partner; the bench does not test that edge.
- Three control mutants survived the closing run (the bars, 85% and 70%,
  are met at 100% and 85%). Mutant 102 is caught by the bench of commit
  f533dc8 and mutant 109 (bank 1 dropping its best held entry when two
  new words beat it in one cycle) by that of commit d52f72f, both newer
  than that run and shown on hand-mutated copies; mutant 104 holds a
  ranker bank's clock gate open, which changes no value at the ports, so
  no bench at the ports can catch it. The release 1.1 run caught every
  mutant but 104 (100% and 95%).
- The VSS strap beside clk_core's M7 pin stops 0.552 um short of the north
  edge and is fed from its south end only; sign-off feeds it there.

### Three-lane derivative (three lanes, eight SRAMs)

The derivative is signed off on run D2 (layout of commit 3de2e9a): a whole
run on its build passed every check but `record`, which had no row yet,
and `make signoff-lanes3 SIGNOFF_ARGS=--record` in a clean clone then
rebuilt it and ended in SIGNOFF PASS (see Release). Every own check passed
on its layout (`make checks LANES=3`). Its outline was fixed from its first
synthesis (doc/plan.rst, Three-lane derivative), its floorplan was reviewed
before the first layout (R42 to R45), and its views in `views/lanes3` are
proved equal to the rebuilt ones. The integration trial of its abstract,
with chip straps, passed (doc/integration.rst).

Open points and weaknesses of the derivative:

- Its VSS drop is 2.82% against the 3% limit. The worst point is a clock
  buffer on a rail that begins at stub buffer A's halo and reaches its
  first via stack 4.2 um further on; run D1 put one on such a rail 5.6 um
  long and read 3.19%, which fails. Rails beside the macros are not tied
  to the grid at their ends (runs/lanes3_closure.rst).
- Control mutant 105 (a ranker bank's clock gate held open) survived its
  sign-off run; like the block's mutant 104 it changes no value at the
  ports.
- The table of lane 1's weights joins VDD through one strap only, because
  the strap at its east edge covers its supply pins by 10 nm (R44).
- What the block lists about Pad, the SRAM views, the DRC sample and the
  integration trial holds for the derivative too.

## Targets and results

Block figures are of run 18 (commit f2eb1e7), from its whole sign-off run
(`make signoff SIGNOFF_ARGS=--record` in a clean clone of f2eb1e7,
recorded in `runs/signoff.csv`) and the project's own checks on the same
layout. Derivative figures are of run D2 (layout of commit 3de2e9a, views
of c775c10), from its whole sign-off run on that build and `make checks
LANES=3` on the same layout; its record run from a clean clone is under
Release. The integration rows name the commit of the views they placed.

| target | limit | block, run 18 | derivative, run D2 | check |
|---|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C | 881.7 MHz (1.134 ns) | +80.5 ps setup slack | +80.8 ps setup slack | sign-off slack, every mode and corner |
| hold at FF | 0 ps, 8 ps uncertainty | +8.9 ps; port paths +10.5 ps in, +45.3 ps out | +7.5 ps; port paths +11.1 ps in, +52.5 ps out | sign-off slack; `make closing-report` |
| port budgets | fa/fb 510 ps in, mu 620 ps out, APB 4.0 ns | met | met | sign-off sdc and slack |
| skew at port registers | 5% or 30 ps | 11.0 ps | 9.6 ps | sign-off clocks |
| clock-pin slew at TT | 60 ps | 29.0 ps | 29.1 ps | sign-off clocks |
| output latency | exactly 44 cycles | 44 to 44 | 44 to 44 | bench workload |
| refits per lane per crossing | 2 | 2 (two lanes) | 2 (three lanes) | bench workload |
| die aspect | 1.49 to 1.51 | 1.4926 (227.296 x 152.280 um) | 1.4989 (239.584 x 159.840 um) | sign-off goals |
| die area | block 34,520 to 34,700 um2; derivative 38,205 to 38,385 um2 | 34,612.6 um2 | 38,295.1 um2 | sign-off goals |
| starting utilization | 52% (fixed outline) | 51.7% synthesized, 52.0% after scan replacement | 52.0% after scan replacement | `make check-floorplan` |
| SLVT share | at most 28% | 0.2% (186 of 117,278) | 0.1% (192 of 128,497) | `make check-vt` |
| static IR drop per rail | at most 3% | 2.09% (14.6 mV) at 37.8 mW | 2.82% (19.7 mV) at 42.9 mW | sign-off ir |
| M6 and M7 strap shares | at most 20% each | 19.3% and 18.5% | 19.1% and 18.5% | `make check-straps` |
| M7 reservation | a third, unbroken | 1,184 of 3,552 tracks free in DEF, GDS and abstract | 1,248 of 3,744 | `make check-m7`, `make check-abstract` |
| mirrored copy | every pin and band on the chip's tracks | 335 of 335 pins, 1,184 chip nets straight (views of 7abc2bd) | 335 of 335 pins, 1,248 chip nets straight (views of c775c10) | `make integration` |
| chip M7 straps in the trial | router clean, none on a band or in a notch | 0 violations, every strap end met | 0 violations, every strap end met | `make integration`, strap check |
| reduced stack | only M8, M9, V7 to V9 removed | those and Pad, 218 entries | the same | `make check-stack` |
| scan | 16 chains, 15 on clk_core, 1 on pclk | all shift through | all shift through | `make check-scan-shift`, `make check-floorplan` |
| control outputs after reset | no unknown | none | none | `make check-control` |
| coverage | 90% lines and branches | 100% and 100% | 100% and 100% | sign-off coverage |
| mutants | 85% and 70% | 100% and 85% | 100% and 95% | sign-off mutants |
| cells (specification's plan) | block 100,000, derivative 112,000; 1.5x for synthesis | 99,380 synthesized | 108,235 synthesized | sign-off size |

Closed: every row above for both builds. Open: the weaknesses listed
under Status; no target of either limits file is missed.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, KLayout with its Python module (`$PYTHON_EXE`), Tcl, GNU
make, and the installed sign-off command `signoff`, which is the project's
sign-off. Synthesis, layout, simulation and equivalence run on the team's
tools; [tools/README.rst](tools/README.rst) names them, their versions and
which runs each step, and `tools/tools.mk` holds their command lines.

| command | what it does |
|---|---|
| `make ci` | the test command: the project's checks on their bad inputs, the flow through placement, sign-off of lock, design, bench, coverage and mutants, equivalence of the placed netlist with the RTL, the early sign-off of the placed block, and the floorplan, threshold and scan checks; then the derivative's lock, design and bench, its flow through placement and its early sign-off |
| `make all` | synthesis, floorplan, power grid, placement, clock tree, routing, ECO, final database, GDS, picture and the hand-off views |
| `make signoff` | the block: `make all`, the sign-off feed points, the whole sign-off run (`SIGNOFF_ARGS=--record` or `--release` pass on) and the project's own checks |
| `make signoff-lanes3` | the same for the derivative, in `build/lanes3` |
| `make checks` | the project's own checks on the current layout |
| `make stack` | the seven-layer technology set-up in `build/kit` |
| `make views-update` | copies the built abstract, Liberty models and mode SDC into `views/` (`views/lanes3` with `LANES=3`) |
| `make liberty-figures` | the port figures of the committed Liberty views, as the integration notes give them |
| `make integration` | places two copies of the committed abstract, one mirrored, with chip nets on every reserved M7 track and the chip's M7 straps, and times the pair |
| `make closing-report` | the worst setup and hold paths of the final layout by unit, and the port paths |
| `make picture`, `make congestion` | the layout picture and the global router's congestion map |
| `make bench-queue`, `make bench-lanes3`, `make bench-cases` | bench runs beside sign-off: the write-queue assertion at two lanes, the three-lane build, and two bad RTL cases |

`.ci/run` passed all 12 steps of `make ci` in 19.5 minutes from a clean
clone of commit 66b75c3 with an empty HOME; the derivative's flow through
placement and its early sign-off are part of it, within the 20 minutes
that CI is given.

Every target builds the block by default and the derivative with
`LANES=3`, whose stages, stamps, views and sign-off folder are its own
(`build/lanes3`). Stages rerun when the contents of their inputs change.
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
| derivative: LEF abstract, Liberty SS and FF, SDC func and shift | `views/lanes3/` (committed), `build/lanes3/views/` | `make views LANES=3`, `make views-update LANES=3` |

Sign-off proves each build's committed views equal to the ones just built
(`[[rebuilt]]` in `signoff/overlap_refit.toml` and
`signoff/overlap_refit_lanes3.toml`). The integration notes give the
placement grid, pins, supply feed points and port timing of both builds.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, listed in `rtl/files.f`; `rtl/models/` holds simulation models of the macros and kit cells |
| `tb/` | the self-checking testbench and its reference model |
| `constraints/` | SDC for the flow and the two sign-off modes |
| `flow/` | the layout flow, one Tcl script per stage, with its settings and the stack script |
| `integration/` | the trial of the abstract as chip integration places it |
| `views/` | the committed hand-off views, the derivative's in `views/lanes3/` |
| `tools/` | everything that names the team's tools |
| `checks/` | the project's own checks, with their bad inputs in `tests/cases/` |
| `tests/faults/` | faults that sign-off plants to see them caught |
| `signoff/` | the sign-off configurations of both builds, the locked limits and the open items |
| `doc/` | specification, plan, review and integration notes |
| `runs/` | the run table and records |

## Release

Release 1.1 is commit d580f2d (annotated tag `v1.1` where the tag is
carried): the block of release 1.0, unchanged, and its three-lane
derivative on run D2. At that commit, in a clean clone for each, `make
signoff SIGNOFF_ARGS=--release` rebuilt the block and `make signoff-lanes3
SIGNOFF_ARGS=--release` the derivative from synthesis to GDS and views,
and both whole sign-off runs with the release bars ended in SIGNOFF PASS
(31 checks passed each, lock and record among them; frozen, antenna and
levels had nothing to judge), with every own check passing on each
layout. Their figures equal those in the table above. The record is
[runs/release.rst](runs/release.rst).

- Closed in 1.1: the derivative's targets and own checks, its views proved
  rebuilt, the integration trial of both builds with the chip's M7 straps
  (R36), the review of the derivative's plan (R42 to R45), and the block
  rebuilt from a clean clone to SIGNOFF PASS.
- Open in 1.1: the weaknesses listed under Status for each build, among
  them the derivative's drop margin at the rail ends beside the macros
  and the ranker's clock-gate mutants, which no test at the ports can
  see.
- Block figures in this README come from run 18 (commit f2eb1e7) and
  derivative figures from run D2 (layout of commit 3de2e9a), unless a row
  names another run; the release runs of 1.1 reproduced both.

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
