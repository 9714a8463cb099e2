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

![layout](doc/layout.png)

The specification is [doc/interface.rst](doc/interface.rst), the plan with
floorplan and clocking [doc/plan.rst](doc/plan.rst), the review findings
[doc/design_review.rst](doc/design_review.rst), and the integration notes
[doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/index.rst).

## Status

The block is signed off: the whole sign-off run of run 12 ended in SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels, faults and record had nothing to judge), and every own check passed on the same layout. The figures below come from the layout of
run 12 (commit 73d5061, `make all`) and its whole sign-off run
(`signoff run signoff/overlap_refit.toml`), recorded in
`runs/signoff.csv`; the project's own checks ran on the same layout
(`make checks`). The run table and the record of every run that decided
something are in [runs/](runs/index.rst).

The RTL is frozen at commit ca03d27. The block is flat, so no timing
across levels is needed: sign-off times the whole block with its SRAMs.

Open points:

- The cell count is about twice the planned 50,000 (99,422 after
  synthesis, 119,142 placed), because the solver forms its numerators
  exactly; it is within the specification's ceiling and the size check.
  The plan's rule then set two lanes, so the block has six SRAMs, not
  eight, and refits four merges per crossing.
- With four lanes the schedule does not close (the solver would need 11
  stages); the RTL elaborates for 2 to 4, but only 2 and 3 meet the
  44-cycle output.
- Two mutants in control logic survive: a table address load in
  `core_regs` that only an APB reset of under 25 ns could reach, and the
  clock-gate enable of a ranker bank stuck on, which only adds loads.
  The bars are met (30 of 30, 18 of 20).
- Lines 61 to 66 of `rtl/stub_buffer.v` (the second write-queue entry) are
  not reached with two lanes.
- SRAM timing and power rest on the macros' typical-only views and are
  estimates.
- Review findings R19 to R22 (doc/design_review.rst): the asynchronous
  assertion of the core reset into synchronously reset flops can race a
  table write (R21), and a transfer presented during an APB reset can
  change a pending table write (R22); both are open. An empty crossing
  right after a full one of the same parity has no directed test yet
  (R19).
- The ASAP7 deck shows 16 classes of markers that stock blocks also have;
  sign-off does not count them. It ran on 74 of the die's 368 windows.

## Targets and results

| target | limit | measured | check |
|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C | 881.7 MHz (1.134 ns) | +44.8 ps setup slack | sign-off slack, every mode and corner |
| hold at FF | 0 ps, 8 ps uncertainty | +4.4 ps hold slack | sign-off slack |
| port budgets | fa/fb 510 ps in, mu 620 ps out, APB 4.0 ns | met | sign-off sdc and slack |
| skew at port registers | 5% or 30 ps | 16.6 ps | sign-off clocks |
| clock-pin slew at TT | 60 ps | 30.7 ps | sign-off clocks |
| output latency | exactly 44 cycles | 44 to 44 | bench workload |
| refits per lane per crossing | 2 | 2 | bench workload |
| die aspect | 1.49 to 1.51 | 1.4926 (227.296 x 152.280 um) | sign-off goals |
| starting utilization | 52% | 52.0% | `make check-floorplan` |
| SLVT share | at most 28% | 5.6% (6,679 of 119,142) | `make check-vt` |
| static IR drop per rail | at most 3% | 2.71% at 38.4 mW | sign-off ir |
| M6 and M7 strap shares | at most 20% each | 19.3% and 18.5% | `make check-straps` |
| M7 reservation | a third, unbroken | 1,184 of 3,552 tracks free in DEF, GDS and abstract | `make check-m7`, `make check-abstract` |
| reduced stack | only M8, M9, V7 to V9 (and Pad) removed | 17 entries removed | `make check-stack` |
| scan | 16 chains, 15 on clk_core, 1 on pclk | all shift through | `make check-scan-shift`, `make check-floorplan` |
| control outputs after reset | no unknown | none | `make check-control` |
| coverage | 90% lines and branches | 99.2% and 99.4% | sign-off coverage |
| mutants | 85% and 70% | 100% and 90% | sign-off mutants |
| cells (specification ceiling) | 100,000 planned-size ceiling, 1.5x for synthesis | 99,422 synthesized | sign-off size |

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, OpenROAD, KLayout with its Python module (`$PYTHON_EXE`),
Tcl, GNU make, and the installed sign-off command `signoff`, which is the
project's sign-off. Synthesis, layout, simulation and equivalence run on the
team's tools; [tools/README.rst](tools/README.rst) names them, their
versions and which runs each step, and `tools/tools.mk` holds their command
lines.

| command | what it does |
|---|---|
| `make ci` | the test command: the project's checks on their bad inputs, the flow through placement, sign-off of lock, design, bench, coverage and mutants, equivalence of the placed netlist with the RTL, the early sign-off of the placed block, and the floorplan, threshold and scan checks |
| `make all` | synthesis, floorplan, power grid, placement, clock tree, routing, ECO, final database, GDS, picture and the hand-off views |
| `make signoff` | `make all`, the sign-off feed points, the whole sign-off run and the project's own checks |
| `make stack` | the seven-layer technology set-up in `build/kit` |
| `make checks` | the project's own checks on the current layout |

Stages rerun when the contents of their inputs change. `THREADS` (default
8) sets the thread count of every layout step. `build/` holds every
generated file and is never committed.

The hand-off views land in `build/views`: the LEF abstract with the M7
bands free (`overlap_refit.lef`), Liberty at the slow and fast corners
(`overlap_refit_ss.lib`, `overlap_refit_ff.lib`), the netlist, SPEF for
each corner, and the SDC of each mode. The GDS is
`build/flow/final/overlap_refit.gds`, and the stack script is
`flow/stack/derive_stack.tcl`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, listed in `rtl/files.f`; `rtl/models/` holds simulation models of the macros and kit cells |
| `tb/` | the self-checking testbench and its reference model |
| `constraints/` | SDC for the flow and the two sign-off modes |
| `flow/` | the layout flow, one Tcl script per stage, with its settings and the stack script |
| `tools/` | everything that names the team's tools |
| `checks/` | the project's own checks, with their bad inputs in `tests/cases/` |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, plan, review and integration notes |
| `runs/` | the run table and records |
