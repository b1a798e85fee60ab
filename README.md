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

Not signed off. The RTL is frozen at commit 7d39db4. `make signoff` ran in
one piece from a clean checkout of commit b6e714b (run 009, 4 h 17 min):
every stage to GDS, the timing ECO, the views, every own check and the full
sign-off in both modes at SS, TT and FF. That sign-off passed 26 checks,
failed electrical only because its slew row in `signoff/pending` had nothing
left to cover (the row is now removed), and left slack open on one
shift-mode hold endpoint. The layout figures below come from run 009 unless
a row names run 007, whose routed netlist before the ECO is the same.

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
- scan: eight chains of 636 to 637 flops, stitched by placement and flushed
  on the final layout (`make check-scan`, and `make check-scan-bad`);
- clock tree, routing on M2 to M7 with every third M7 track free, fill and
  GDS; a timing ECO on the routed database (`make eco`) that removed every
  slew miss and the scan-input hold misses of run 007;
- in run 009's sign-off: drc, lvs, routing, placement, grid, macros, ir,
  power, gatesim, equivalence, crossings, clocks, sdc, every electrical item
  and every functional-mode slack item at SS, TT and FF pass;
- hand-off views (`make views`): LEF with the reserved M7 tracks open and its
  check (`make check-lef`, `make check-lef-bad`), Liberty at SS, TT and FF
  each from a session of its own, SPEF and SDC of both modes;
- the IR report at 1.25 times the peak workload with bumps and bump phases
  (`make ir-report`, `make ir-report-bad`);
- the testbench on a gate netlist (`make check-bench-netlist`) passes every
  run on run 007's ECO netlist and on the synthesis netlist (941.7 per
  1000, 9 cycles) since commit 439a5fd, and fails on a cut output
  (`make check-bench-netlist-bad`).

Open (each with its row in `signoff/pending`):
- shift-mode hold: `rst_n` to `u_reset_sync.sync_meta/D` misses by 1.2 ps
  at FF, one of 11,177 endpoints (run 009);
- timing with the top level's bus on the reserved M7 tracks: setup at SS
  misses by 33.0 ps on 18 endpoints with the coupling at 2 (`make
  coupling`, run 009), with no repair under coupling yet;
- the four-state reset check (`make check-xcheck`) fails on the synthesis
  and the routed netlists: `m_axis_tuser` stays unknown for four edges after
  a reset from unknown flops, while `m_axis_tvalid` is 0, because its
  register has no reset;
- the netlist testbench failed in run 009 with the script of b6e714b; the
  fixed script has not yet run on run 009's ECO netlist;
- a second mutant draw (`--seed 2`) catches 25 of 30, under the bar of 26;
  the five survivors change no output that any input reaches
  (chapter Verification).

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| clock | 943 ps at SS | worst setup slack +3.4 ps (func, SS) in run 009; +127 ps at TT, +189 ps at FF in run 007 | sign-off, runs 009 and 007 (eco) |
| hold | 0 ps at every corner | func met at every corner; shift -1.2 ps (FF), one endpoint | sign-off, run 009 (eco) |
| throughput | at least 937.5 per 1000 with one INSERT per 256 headers | 941.7 per 1000 (RTL); 952.4 with one DELETE per 256 added | sign-off bench, runs `test=workload`, `test=churn` |
| decision latency | at most 10 cycles | 9 cycles, worst over every run (RTL) | sign-off bench |
| throughput and latency on a netlist | as above | 941.7 per 1000, 9 cycles on the synthesis netlist and on run 007's ECO netlist | `make check-bench-netlist` at commit 439a5fd |
| cells | about 48,000 planned | 28,797 synthesised (26,706 logic cells), 33,440 placed, 8 stash entries | sign-off, run 007 |
| outline | 1.5:1 at 54% | core 179.28 x 118.80 um (1.509:1), 54.00% at the floorplan, 56.7% routed | floorplan check, sign-off |
| SLVT share | at most 28% | 305 of 33,451 cells, 0.9% | `make check-slvt`, run 009 (eco) |
| static IR drop | at most 2.4% at peak | 1.10% (7.7 mV) at the workload's 38.1 mW (run 007); ir passes in run 009 at 38.1 mW | sign-off ir, runs 007 and 009 |
| IR at 1.25 times peak | at most 3% | 1.29% VDD, 1.14% VSS at the stated bump phase and within its tolerance; 2.07% at the fewest-bump phase (47.6 mW) | `make ir-report`, run 007 (eco) |
| DRC, LVS, routing | clean | pass, pass, pass (0 router violations) | sign-off, run 009 (eco) |
| clock | skew and slew | skew 48 ps, latency 392 ps, clock-pin slew 49.5 ps | sign-off clocks, run 007 (eco) |
| pins | headers west, decisions east, test and clocks south | held | `make check-floorplan` |
| reserved M7 tracks | every third track free | obstructed in the flow; 957 corridors open in the LEF | `make check-floorplan`, `make check-lef` |
| reserved-track coupling | setup and hold met | setup -33.0 ps at SS with the bus at 2; hold +9.6 ps at FF | `make coupling`, run 009 (eco) |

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
