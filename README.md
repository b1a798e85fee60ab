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

Not signed off, and not released. The figures below come from run 011
(`runs/011-release.rst`): `SIGNOFF_ARGS=--record make signoff` from a clean
checkout of commit 173f9fa with an empty build folder (4 h 19 min to the
sign-off's end). Its timing models were then committed (4c2ad57), and
`signoff run signoff/fse.toml --release` ran on the same build from that
commit. The routed database before the ECO repeats run 010's exactly.

The sign-off of run 011 passed 26 checks and failed two:
- `slack`: func setup at SS -12.7 ps on 3 of 10,249 endpoints,
  `m_axis_tready` into `u_egress.m_axis_tdata[59]`, `[47]` and `[62]`. The
  port budgets count from the register that the SDC helper finds nearest
  the mean clock arrival. The ECO's clock leaf split moved the mean by
  0.09 ps, and the reference flipped from `u_rss.row_data_5[70]` to
  `u_flow_match.key_way0_4[72]`, which shares less clock path with the
  egress registers, so the derates cost about 50 ps on these paths. The
  ECO's repair had read the SDC before the split and timed against the old
  reference. Open, with its row in `signoff/pending`; `make coupling` fails
  on the same paths (-15.3 ps with the bus at 2, -25.6 ps at the bound).
- `rebuilt`: the committed timing models were run 010's. Renewed in
  4c2ad57; the `--release` run from that commit passed `rebuilt`, and
  failed `slack` as above and `record` (the figures file, since renewed).

A last `signoff run signoff/fse.toml` on the same build from commit 637b310
reads `SIGNOFF OPEN`: 28 passed, `slack` open. Every own check of run 011
passed except `make coupling` (same paths); the netlist testbench passed
12 of 12 runs and its failing case.

Closed in run 011:
- the gate simulation of the final netlist, and with it power and IR: 24 of
  24 runs pass. Under Verilator 5.046 a member of the bench's interface
  raised its trigger at every write, and the netlist rewrote `scan_out`
  each time its cone was evaluated, so with the class reading it the NBA
  region never converged. `scan_out` is now a plain net of the bench's top
  module, read by the class through a copy; `make tb-scan-out-bad` shows
  that the check still fails on a wrong `scan_out`. Power 37.903 mW, static
  drop 1.07% (VDD) and 0.95% (VSS) at peak, and 1.25% and 1.14% at 1.25
  times peak (`make ir-report`);
- the clock slew: 46.2 ps at TT worst, none over 60. The functional ECO
  round puts register clock pins over 60 ps at the slow corner behind a new
  clock buffer at their centroid (8 pins of one 90 um `u_rss` leaf).

Closed since run 009 and held in run 011: the RTL changes after the freeze
(the output FIFO sized to the credits, the output register loaded only by
a beat with `m_axis_tuser` reset, the stash key compare out of the
clock-gate enables), each with its reason in the specification and rows 7
to 12 of the design review; clock nets on M4 to M6; shift-mode hold
(+11.0 ps at FF); the four-state reset check on both netlists; the bench's
reset, FIFO and stash cases and both mutant draws; the committed abstract
(`make check-lef-committed`); the outline fixed at the freeze (22,605 um2)
with the cell ceiling at 58,000.

Found and listed, not judged by any check: with the bus at the bound,
shift-mode hold misses by 33.9 ps at SS and 19.2 ps at FF (run 011) on
tester input paths into `u_ingress`, which the shift-mode ECO round,
reading no bus coupling, does not repair.

## Targets

Figures from run 011 (commit 173f9fa, `runs/011-release.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| clock | 943 ps at SS | worst setup slack -12.7 ps (func, SS, 3 endpoints), +136.7 ps at TT, +211.7 ps at FF | sign-off slack |
| hold | 0 ps at every corner | func +11.7 ps at FF; shift +11.0 ps at FF | sign-off slack |
| throughput | at least 937.5 per 1000 with one INSERT per 256 headers | 941.7 per 1000 (RTL); 952.4 with one DELETE per 256 added | sign-off bench |
| decision latency | at most 10 cycles | 9 cycles, worst over every run (RTL) | sign-off bench |
| throughput and latency on the final netlist | as above | 941.7 per 1000, 9 cycles; 12 of 12 runs pass on the ECO netlist; 24 of 24 gate-level runs in the sign-off | `make check-bench-netlist`, sign-off gatesim |
| cells | at most 58,000 (about 29,000 planned) | 27,570 synthesised (25,457 logic cells), 32,301 placed | sign-off size |
| outline | die fixed at the freeze, 22,600 to 22,610 um2 | 183.600 x 123.120 um, 22,605 um2 | sign-off goals, floorplan check |
| SLVT share | at most 28% | 245 of 32,301 cells, 0.8% | `make check-slvt` |
| power | peak workload | 37.903 mW (SRAM 20.700 of it estimated) | sign-off power |
| static IR drop | at most 2.4% at peak | 1.07% VDD, 0.95% VSS | sign-off ir |
| IR at 1.25 times peak | at most 3% | 1.25% VDD, 1.14% VSS at the stated bump phase | `make ir-report` |
| DRC, LVS, routing | clean | pass, pass, pass (0 router violations) | sign-off |
| clock | skew and slew | skew 59 ps, latency 414 ps, clock-pin slew 46.2 ps at TT (limit 60) | sign-off clocks |
| pins | headers west, decisions east, test and clocks south | held | `make check-floorplan` |
| reserved M7 tracks | every third track free | 957 corridors open in the LEF and the committed LEF | `make check-lef`, `make check-lef-committed` |
| reserved-track coupling | setup and hold met with the bus | fails: func setup -15.3 ps with the bus at 2, -25.6 ps at the bound (SS); func hold +10.3 ps at FF at the bound; shift hold at the bound -33.9 ps (SS) | `make coupling` |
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
