# Bakuri-FSE

Bakuri-FSE is the receive flow steering engine of one 400 GbE port of a
SmartNIC. For every parsed packet header it picks the receive queue, the
virtual function and the rule, and it counts packets and bytes per rule. It
is one flat block, `fse`, in ASAP7 at 1.06 GHz (943 ps), with twelve SRAM
macros: a dual-bucket cuckoo flow table with a stash on a 128-bit five-tuple
key, a two-way VF table on MAC and VLAN, Toeplitz RSS with a 128-queue
indirection table for each of 32 VFs, and per-rule packet and byte counters.
Configuration travels in-band on the same AXI4-Stream input.

The specification is in `doc/` (reStructuredText): `spec.rst` (the design,
pipeline, clocking, reset and budgets), `interface.rst` (ports, formats,
tables and ordering, enough to verify from), `protocol.rst` (table updates and
their model check), `physical.rst` (floorplan, power grid, integration rules),
`views.rst` (hand-off views and the reserved-track coupling),
`integration.rst` (placement, ports, clocks, power and the hand-off files
for the top level), `ir.rst` (the IR report), `verification.rst` (runs, coverage and mutants) and
`design_review.rst`.

![Final layout of run 010: SRAM macros named, cells shaded by unit](doc/layout.png)

The global-route congestion of the same layout is in `doc/congestion.png`,
and the hand-off to the top level in `doc/integration.rst`.

## Status

Not signed off, and not yet released. The figures below come from run 010
(`runs/010-closure.rst`): the flow to the routed database from a clean
checkout of commit 4a18d0d, then the two-round ECO, the views, every own
check and the full sign-off in the same build from commit cc00cbf, whose
flow inputs up to the routed database are those of 4a18d0d. One
`make signoff` from a clean checkout of a single commit has not yet run on
this RTL.

The sign-off of run 010 passed 24 checks, every slack, electrical, DRC,
LVS, routing, rebuilt and goal item among them, and failed four
(`gatesim`, `power`, `ir`, `clocks`). Of the own checks, the flow, views, both abstract checks,
the coupling analysis, the scan flush, the four-state check, the testbench
on the final netlist (12 of 12 runs), the SLVT check and the floorplan
check passed, and the IR report stopped with the power run.

Closed since run 009:
- the RTL changes after the freeze, each with its reason in the
  specification (Changes after the freeze) and reviewed in rows 7 to 12 of
  the design review: the output FIFO sized to the credits (9 entries), the
  output register loaded only by a beat with `m_axis_tuser` reset, and the
  stash key compare taken out of the stash clock-gate enables;
- timing with the top level's bus on the reserved M7 tracks: clock nets
  routed on M4 to M6, and an ECO round that repairs against the bound
  (bus at 2 on late and 0 on early paths); `make coupling` passes, with
  func setup at SS +7.8 ps and func hold at FF +3.2 ps at the bound;
- shift-mode hold: the ECO reads the parasitics before the SDC, so its
  port budgets count from the register that sign-off picks; +7.1 ps at FF;
- the four-state reset check passes on the synthesis and final netlists;
- the bench checks the reset rules (reset in mid-traffic, the first cycle
  after reset, resets of 4 to 300 cycles from random states), the FIFO full
  at each entry, and an `INSERT` of a present key into the stash entry
  that the engine serves; both mutant draws meet their bars (30 of 30,
  26 of 30);
- the hand-off views are committed under `views/` and proved equal to the
  rebuilt ones (`rebuilt`), and the committed abstract passes
  `make check-lef-committed`;
- the outline stays the one fixed at the freeze (die 183.600 x 123.120 um,
  22,605 um2), with the cell ceiling of the specification's limits at
  58,000 for a corrected planned size of about 29,000 synthesised cells.

Open in run 010, each then with its row in `signoff/pending`:
- the gate simulation of the final netlist stopped at time zero in the
  sign-off (`gatesim`, and with it `power`, `ir` and `make ir-report`);
- the clock slew at TT was 63.1 ps on 7 of 4,629 register clock pins, one
  leaf of a `u_rss` row clock gate (limit 60 ps).

Changed since run 010, to be judged by the clean-checkout run that follows
(its rows are taken out of `signoff/pending`, since the sign-off refuses a
row under which nothing fails):
- the gate simulation's stop: under Verilator 5.046 a member of the bench's
  interface raises its trigger at every write, and the netlist rewrites
  `scan_out` whenever its cone is evaluated, so with the class reading the
  member the NBA region never converged. `scan_out` is now a plain net of
  the bench's top module, and the class reads a copy written when it
  changes. Rebuilt with the sign-off's own command line on run 010's final
  netlist, the `churn` run passed from a random start and from all ones
  (about 6 s each); `make tb-scan-out-bad` shows that the check still fails
  on a `scan_out` that is not 0;
- the clock slew: the 7 pins over the limit and one more at the slow corner
  are the far end of one 90 um leaf of `u_rss.row_clk_5`, whose buffer sits
  beside the leaf's one other register. The functional ECO round now puts
  such pins behind a new BUFx12 at their centroid; on run 010's base
  layout, before routing, that left 14.3 ps at the moved pins at SS.
  The views in `views/` are still run 010's: where the split moves the
  timing models, the sign-off's `rebuilt` check will say so, and the views
  are then renewed from that run.

Found and listed, not judged by any check: with the bus at the bound,
shift-mode hold misses by 33.6 ps at SS and 26.0 ps at FF on tester input
paths (`s_axis_tdata` into `u_ingress`), which the shift-mode ECO round,
reading no bus coupling, does not repair.

## Targets

Figures from run 010 (commit cc00cbf) unless a row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clock | 943 ps at SS | worst setup slack +15.4 ps (func, SS), +166.7 ps at TT, +231.9 ps at FF | sign-off slack |
| hold | 0 ps at every corner | func +11.7 ps at FF; shift +7.1 ps at FF | sign-off slack |
| throughput | at least 937.5 per 1000 with one INSERT per 256 headers | 941.7 per 1000 (RTL); 952.4 with one DELETE per 256 added | sign-off bench |
| decision latency | at most 10 cycles | 9 cycles, worst over every run (RTL) | sign-off bench |
| throughput and latency on the final netlist | as above | 941.7 per 1000, 9 cycles; 12 of 12 runs pass on the ECO netlist | `make check-bench-netlist` |
| cells | at most 58,000 (about 29,000 planned) | 27,570 synthesised (25,457 logic cells), 32,290 placed | sign-off size |
| outline | die fixed at the freeze, 22,600 to 22,610 um2 | 183.600 x 123.120 um, 22,605 um2; 52.83% at the floorplan | sign-off goals, floorplan check |
| SLVT share | at most 28% | 245 of 32,290 cells, 0.8% | `make check-slvt` |
| static IR drop | at most 2.4% at peak | not run (power run stops); run 009: 1.10% at 38.1 mW | sign-off ir |
| IR at 1.25 times peak | at most 3% | not run; run 009: 1.29% VDD, 1.14% VSS | `make ir-report` |
| DRC, LVS, routing | clean | pass, pass, pass (0 router violations) | sign-off |
| clock | skew and slew | skew 57 ps, latency 414 ps, clock-pin slew 63.1 ps at TT (7 pins over 60) | sign-off clocks |
| pins | headers west, decisions east, test and clocks south | held | `make check-floorplan` |
| reserved M7 tracks | every third track free | obstructed in the flow; 957 corridors open in the LEF and the committed LEF | `make check-lef`, `make check-lef-committed` |
| reserved-track coupling | setup and hold met with the bus | func: setup +7.8 ps at SS, hold +3.2 ps at FF at the bound; shift hold at the bound -33.6 ps (SS) | `make coupling` |
| scan | eight balanced chains | 578 to 579 flops each, flushed | `make check-scan` |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the four SRAM and register-file macros |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models of the table-update protocol (`make model`) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `views/` | committed hand-off views (LEF abstract, Liberty at SS, TT and FF), written by `make views-commit` |
| `runs/` | run table and run records |

## Tools

The flow needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7
platform, Yosys with slang, Verilator, Icarus Verilog, KLayout, Python 3, the
machine's `signoff` command (the project's sign-off), and rumur from Debian
for `make model`.

## Test

The CI runs this from a clean checkout:

    make ci

It runs `signoff run signoff/fse.toml --only lock,design,bench,coverage,mutants`, the
testbench hash and churn checks with their failing cases, the failing case
of the bench's `scan_out` check (`make tb-scan-out-bad`), the flow through
global placement with its own checks and their failing case (`make ci-flow
ci-flow-bad`), the early sign-off on the placed database (`make ci-early`),
and the floorplan check (`make check-floorplan`).

## Sign-off

    make signoff

runs every stage to GDS and the timing ECO (`make final eco`): a
functional-mode round against the routed database extracted with the top
level's bus, which first splits any clock leaf whose register clock pins
exceed the clock slew limit at the slow corner, then a shift-mode round,
each with its own routing. The cell models of the netlist checks are built
next; the IR report, the scan line and the netlist testbench start at once,
the views next, and then the rest side by side, each check with its
failing case:

- the views, the abstract checks on the built and the committed LEF, and
  the coupling analysis,
- the IR report,
- the scan flush, the four-state reset check and the SLVT check,
- the testbench on the final netlist (its runs three at a time),
- the floorplan check and the full `signoff run signoff/fse.toml`
  (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`).

The committed views in `views/` must equal those just built, so after a
change to the layout they are renewed with `make views views-commit` and
committed before the sign-off. Every step runs, and the count of failed
steps ends it. A flow stage restarts only when the content of its inputs
or the thread count changes. The flow runs on 12 threads (`FLOW_THREADS`),
a pinned count because detailed routing may differ with it.
