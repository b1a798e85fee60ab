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
`views.rst` (hand-off views and the reserved-track coupling), `ir.rst` (the IR
report), `verification.rst` (runs, coverage and mutants) and
`design_review.rst`.

![Routed layout after the ECO, run 007](doc/layout.png)

## Status

Not signed off. The design is routed to GDS, the RTL is frozen at commit
7d39db4, and the full sign-off (`signoff run signoff/fse.toml`, both modes,
slow, typical and fast corners) passed 26 checks and failed two, which are
now listed in `signoff/pending` (that run ended in SIGNOFF FAIL, before the
listing). The layout figures come
from the flow of commit 53dc7d4 (routing with the flow of bd12122, then the
timing ECO), recorded in run 007 and `runs/signoff.csv`; the bench, coverage
and mutant figures from the same sign-off run, whose testbench is that of
commit 223186c.

Closed:
- specification, interface, table-update protocol and physical chapters, the
  review table with the covering run of each finding, and RTL freeze with
  the outline (core 179.280 x 118.800 um, die 183.600 x 123.120 um,
  22,605 um2);
- both protocol models pass (`make model`), and the earlier DELETE rule fails
  in both (`make model-bad`);
- full RTL with eight stash entries; every bench run passes, with 100% of
  lines and branches covered (one unreachable arm excluded with its reason),
  30 of 30 mutants caught at the default draw, and the churn check seen to
  fail on a stalled design (`make tb-churn-bad`);
- scan: eight chains of 636 flops, stitched by placement and flushed on the
  final layout (`make check-scan`, and `make check-scan-bad` on a cut chain);
- clock tree, routing on M2 to M7 with every third M7 track free, fill and
  GDS; a timing ECO on the routed database (`make eco`);
- in the sign-off run of the final layout: drc, lvs, routing, placement,
  grid, macros, ir, power, gatesim, equivalence, crossings, clocks, sdc and
  every functional-mode slack item at SS, TT and FF pass;
- hand-off views (`make views`): LEF with the reserved M7 tracks open and its
  check (`make check-lef`, `make check-lef-bad`), Liberty at SS, TT and FF
  each from a session of its own, SPEF and SDC of both modes;
- the IR report at 1.25 times the peak workload with bumps and bump phases
  (`make ir-report`, `make ir-report-bad`).

Open:
- shift-mode hold: `scan_in[6]` to `u_counters.bytes_7[33]/SI` misses by
  13.9 ps at SS after the ECO (`signoff/pending`);
- slew: six pins on `u_rss.u_table.chip_enable`, a net that only
  `test_mode` drives, read 1.081 ns at SS against 0.32 (`signoff/pending`);
  a trial ECO that freed `test_mode` for repair removed them but let three
  shift-mode hold misses of -56 ps back (run 008), so the next round frees
  `test_mode` while keeping the first round's order of SDC and parasitics;
- timing with the top level's bus on the reserved M7 tracks: setup at SS
  misses by 34.6 ps on 20 stash endpoints with the coupling at 2
  (`make coupling`, on the base layout of run 007; `signoff/pending`);
- the testbench on the final netlist (`make check-bench-netlist`) fails on
  the routed netlist with wrong lookup data from cycle 567 of the workload
  run (3,445 errors), while the sign-off's own gate simulation of that layout
  passes, and the same script passes every run on the synthesis netlist
  (941.7 per 1000, 9 cycles); the fault lies with the clock tree and repair
  buffers in a simulation without delays and is not found, so throughput and
  latency on the routed netlist are not measured (`signoff/pending`);
- the four-state reset check (`make check-xcheck`) fails on the synthesis
  and the routed netlists: `m_axis_tuser` stays unknown for four edges after
  a reset from unknown flops, while `m_axis_tvalid` is 0, because its
  register has no reset (`signoff/pending`);
- a second mutant draw (`--seed 2`) catches 25 of 30, under the bar of 26;
  the five survivors change no output that any input reaches
  (`signoff/pending`, chapter Verification);
- `make signoff` ran in one piece from a clean checkout only at commit
  844df49, before the ECO stage and the unread-input listing: in 5 h 31 min
  it reproduced the routed netlist of run 007 exactly, passed the flow,
  views, IR, scan, SLVT and floorplan steps, and failed coupling, the
  four-state check, the netlist testbench and the sign-off (24 passed;
  structure, slack, electrical and record failed, as in run 007's first
  sign-off). The ECO stage has not yet run from a clean checkout.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| clock | 943 ps at SS | worst setup slack +2.6 ps (func, SS); +127 ps at TT, +189 ps at FF | sign-off, run 007 (eco) |
| hold | 0 ps at every corner | func +10.1 ps (FF); shift -13.9 ps (SS), one endpoint | sign-off, run 007 (eco) |
| throughput | at least 937.5 per 1000 with one INSERT per 256 headers | 941.7 per 1000 (RTL); 952.4 with one DELETE per 256 added | sign-off bench, runs `test=workload`, `test=churn` |
| decision latency | at most 10 cycles | 9 cycles, worst over every run (RTL) | sign-off bench |
| throughput and latency on a netlist | as above | synthesis netlist: 941.7 per 1000, 9 cycles; routed netlist not measured | `scripts/bench_figures.sh` on the synthesis netlist of run 007 |
| cells | about 48,000 planned | 28,797 synthesised (26,706 logic cells), 33,440 placed, 8 stash entries | sign-off, run 007 |
| outline | 1.5:1 at 54% | core 179.28 x 118.80 um (1.509:1), 54.00% at the floorplan, 56.7% routed | floorplan check, sign-off |
| SLVT share | at most 28% | 305 of 33,440 cells, 0.9% | `make check-slvt`, run 007 (eco) |
| static IR drop | at most 2.4% at peak | 1.10% (7.7 mV) at the workload's 38.1 mW | sign-off ir, run 007 (eco) |
| IR at 1.25 times peak | at most 3% | 1.29% VDD, 1.14% VSS at the stated bump phase and within its tolerance; 2.07% at the fewest-bump phase (47.6 mW) | `make ir-report`, run 007 (eco) |
| DRC, LVS, routing | clean | pass, pass, pass (0 router violations) | sign-off, run 007 (eco) |
| clock | skew and slew | skew 48 ps, latency 392 ps, clock-pin slew 49.5 ps | sign-off clocks, run 007 (eco) |
| pins | headers west, decisions east, test and clocks south | held | `make check-floorplan` |
| reserved M7 tracks | every third track free | obstructed in the flow; 957 corridors open in the LEF | `make check-floorplan`, `make check-lef` |
| reserved-track coupling | setup and hold met | setup -34.6 ps at SS with the bus at 2; hold +4.5 ps at FF | `make coupling`, base layout of run 007 |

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
testbench hash and churn checks with their failing cases, the flow through
global placement with its own checks and their failing case (`make ci-flow
ci-flow-bad`), the early sign-off on the placed database (`make ci-early`),
and the floorplan check (`make check-floorplan`).

## Sign-off

    make signoff

runs every stage to GDS and the timing ECO (`make final eco`). Four lines
of checks then run side by side, each check with its failing case:

- the views and the coupling analysis,
- the IR report,
- the scan flush, the four-state reset check, the testbench on the final
  netlist and the SLVT check,
- the floorplan check and the full `signoff run signoff/fse.toml`.

Every step runs, and the count of failed steps ends it. A flow stage
restarts only when the content of its inputs or the thread count changes.
The flow runs on 12 threads (`FLOW_THREADS`), a pinned count because
detailed routing may differ with it.
