# Bakuri-FSE

Bakuri-FSE is the receive flow steering engine of one 400 GbE port of a
SmartNIC. For every parsed packet header it picks the receive queue, the
virtual function and the rule, and it counts packets and bytes per rule. It
is one flat block, `fse`, in ASAP7 at 1.06 GHz (943 ps), with twelve SRAM
macros: a dual-bucket cuckoo flow table with a stash on a 128-bit five-tuple
key, a two-way VF table on MAC and VLAN, Toeplitz RSS with a 128-queue
indirection table for each of 32 VFs, and per-rule packet and byte counters.
Configuration travels in-band on the same AXI4-Stream input.

Three releases are kept and built. Release 1.0 is the block as first
signed off. Release 1.1 adds a clear to `READ_COUNTER` (descriptor bit 9
zeroes the counter that it reads, in the same pass), taken into release
1.0's routed database as a functional ECO. Release 1.2 mends the
flow-index hashes, which left the flows of one service a single way, and
restores three timing checks (`scan_en`, the SRAM checks, the coupling
check's verdict), as a new run of the whole flow. Release 1.0's RTL, bench,
constraints and flow scripts stay as they were; release 1.1's RTL and bench
are the patches `eco/clear-*.patch`, and release 1.2's are those and
`eco/hash-*.patch`, which make applies to copies. Each release's final
layout is its routed layout with the power grid's vias mended by a scripted
stage (section Grid via mend), and the sign-off reads the mended layouts.

The specification is in `doc/` (reStructuredText): `spec.rst` (the design,
pipeline, clocking, reset and budgets), `interface.rst` (ports, formats,
tables and ordering, enough to verify from), `protocol.rst` (table updates and
their model check), `physical.rst` (floorplan, power grid, integration rules),
`views.rst` (hand-off views and the reserved-track coupling),
`integration.rst` (placement, ports, clocks, power and the hand-off files
for the top level), `ir.rst` (the IR report), `verification.rst` (runs, coverage and mutants) and
`design_review.rst`.

![Final layout of run 012: SRAM macros named, cells shaded by unit](doc/layout.png)

The global-route congestion of the same layout is in `doc/congestion.png`,
and the hand-off to the top level in `doc/integration.rst`.

## Status

The design is not signed off, because one row of `signoff/pending` stands:
`drc-via-enclosure`, whose reason starts with `tool:`. The sign-off's drc
reads a sample of the die's windows (50 of 247, at the release bars too),
so `make check-vias` stands in for the deck's enclosure rules over the
whole die; a fault of the command leaves the design not signed off.

Apart from that row, each release meets the requirement's sign-off. Run
021 (`runs/021-release-run.rst`), one `make signoff` from a clean checkout
with an empty build folder (commit 95d3315, continued by a second
invocation at 9c1bb7a after the first was stopped; the commits between
change documents only), built all three final layouts, the routed layouts
with the power grid's vias mended (section Grid via mend), and every step
passed on them:

| Release | Final layout | Sign-off in run 021 | `--release` (run 020's build, byte-identical databases) | Via enclosure (`make check-vias`) | Views |
|---|---|---|---|---|---|
| 1.0 | `eco_grid` | `SIGNOFF PASS fse: 28 passed` (lock not applicable there, see below) | `SIGNOFF PASS fse: 30 passed` | 0 of 66,799 V7 cuts missed, no miss on any rule; 67 V7.M7.EN.1 misses before the mend | equal `views/` |
| 1.1 | `clear_grid` | `SIGNOFF PASS fse-clear: 30 passed` | `SIGNOFF PASS fse-clear: 31 passed` | as release 1.0 | equal `views/1.1/` |
| 1.2 | `closure_grid` | `SIGNOFF PASS fse-hash: 29 passed` | `SIGNOFF PASS fse-hash: 30 passed` | as release 1.0 | equal `views/1.2/` |

The routed layouts before the mend, which runs 012, 014 and 019 signed off,
break V7.M7.EN.1 in 67 places each: the grid puts the top cut row of the
via arrays between the VSS risers and the top M8 strap 9 nm from the
risers' end, and the rule asks 11 nm. In run 021 the project's root lay
where the locked limits could not be found, so release 1.0's sign-off step
compared no locked limit (`lock` not applicable); the `--release` runs,
made from a root beside them on run 020's build, compared them, and run
021's final databases and netlists are byte-identical to that build's.
`--record` left `runs/signoff.csv` unchanged, so the recorded figures are
those of runs 012, 014 and 019, and so are the README's.

## Grid via mend

`flow/grid_vias.tcl` runs on the final routed database of each release
(`mk/grid.mk`, `doc/physical.rst`, Grid via mend). For every supply via
between M7 and M8 it measures each cut against the M7 wires of its net, and
where a row of cuts has less than 11 nm on both pairs of sides it puts in
the via's place one of the same rule, cut size and pitch without that row,
so that the other rows keep their places. On each release's layout it
mends the 67 arrays at the top M8 strap, one row each (23 to 22 cuts).
Nothing else changes: in run 020 each mended layout's netlist equals the
routed one's, and the views built from it equal the committed ones byte for
byte; on release 1.0 its DEF differs only in those 67 vias and the new via
definition. The grid script (`flow/pdn.tcl`) stays as release 1.0 ran it, so
that each release's flow repeats its run.

| Release | Routed layout (flow variant) | Final layout, mended | Sign-off configuration |
|---|---|---|---|
| 1.0 | `eco` | `eco_grid` | `signoff/fse.toml` |
| 1.1 | `clear` | `clear_grid` | `signoff/fse_clear.toml` |
| 1.2 | `closure`, in release 1.2's copy | `closure_grid` | `signoff/fse_hash.toml` |

`make check-vias` (`clear-check-vias`, `hash-check-vias`;
`scripts/check_via_enclosure.py`) measures every cut of the final GDS over
the whole die, at its short edges as along its sides, against the deck's
rules of enclosure on two opposite sides (V2 to V9 by the metal below and
above as the deck names them, V1 by M1 at its 2-nm floor) and fails on any
miss. `make check-vias-bad` must see it fail on the layout before the mend
(V7.M7.EN.1), and `make check-vias-cases` on a hand-made layout with three
misses while it passes the good one. The sign-off's drc reads a sample of
the die's windows (50 of 247 at `--seed 37`), so this check stands in for
the enclosure rules over the whole die; `signoff/pending` says so in the
row `drc-via-enclosure`, whose reason starts with `tool:`.

### Release 1.0

Run 012 signed off release 1.0's routed layout, before the grid via mend.
Its final layout is that layout with the grid vias mended, which the
release run 021 built and judged (`SIGNOFF PASS fse`, every own check
passing); the design is not signed off while the tool row of section Status
stands. Its sources,
views and constraints are those of
commit c542c0b, on which the clean-checkout run below was made; commit
ad5978e adds that run's figures file (`runs/signoff.csv`) and layout
pictures, and the commits after it add only the run's record, this README
and the documents' figures.

Run 012 (`runs/012-release.rst`) is `SIGNOFF_ARGS=--record make signoff`
from a clean checkout of c542c0b with an empty build folder, on 12 threads
(4 h 30 min, the sign-off step ending after 3 h 57 min). Its sign-off reads `SIGNOFF PASS` (28 passed; not
applicable: lock, frozen, antenna, levels, faults, record), and every own
check passed, `make coupling` included. `signoff run signoff/fse.toml
--release` on that build from ad5978e, with the locked limits compared,
reads `SIGNOFF PASS fse: 30 passed; not applicable: frozen, antenna, levels,
faults` (the lock 2 of 2, `record` 21 of 21). No row of `signoff/pending`
named release 1.0 then, and the committed views equal those that the run
built (`rebuilt`).

Closed in run 012: func setup at SS, which run 011 missed by 12.7 ps on
three `m_axis_tready` paths. The port budgets counted from the register
nearest the mean clock arrival, a near-tie among thousands of registers,
and OpenSTA derates that register's whole clock path late and early with
no reconvergence credit. Sign-off and every session with one corner loaded
now count from the mean arrival as a number (`mean_clock_arrival`), which
is what the budgets state. Sessions with both corners loaded (the flow's
stages and the ECO) keep the register, because an input delay can't differ
by corner, and that reading is the stricter one. The layout repeats run 011's
exactly, and the coupling analysis reads the committed SDC as sign-off does. On the same
paths setup reads +12.8 ps at SS, +9.4 ps with the bus at 2 and +4.8 ps at
the bound.

Held since earlier runs: the RTL changes after the freeze (the output FIFO
sized to the credits, the output register loaded only by a beat with
`m_axis_tuser` reset, the stash key compare out of the clock-gate enables),
each with its reason in the specification and rows 7 to 12 of the design
review; clock nets on M4 to M6; the clock leaf split in the ECO (clock-pin
slew 46.2 ps at TT); the gate simulation of the final netlist; the
four-state reset check on both netlists; the bench's reset, FIFO and stash
cases and both mutant draws; the committed abstract; the outline fixed at
the freeze (22,605 um2) with the cell ceiling at 58,000.

Open, and judged by no check:
- every coupling capacitance of the block at the bound as well as the bus's
  (2 on late and 0 on early paths) reads -227.4 ps setup at SS and -41.5 ps
  hold at FF (`doc/views.rst`, Crosstalk bound; run 012's -20.0 and -25.0 ps
  had the block's own coupling at 1, since `read_spef` keeps its factor as
  a bool); the bound with the bus alone passes;
- `scan_en` is held constant in every mode and timed in none, and the SRAM
  checks are the views' 50 ps without the 10% that the specification puts
  on the SRAMs (both mended in release 1.2, whose constraints release 1.0
  does not take);
- crosstalk beyond the bound (a bus edge faster than its victim's, glitches)
  is not analysed, and no timing of the top level has been run;
- the SRAM views are typical only (10% derate at SS and FF), and their
  power (20.700 mW of 37.903) is the stated figures.

Release 1.1's commits leave release 1.0's RTL, bench, constraints and flow
scripts as they were. They widen three of its check scripts
(`scripts/check_floorplan.tcl` reads a routed database,
`scripts/bench_figures.sh` and `mk/ir.mk` take another design file and
configuration), with release 1.0's reports byte-identical. Run 013
(`runs/013-clear-eco.rst`), `make signoff` from a clean checkout of
d3323ac, found release 1.0's stages up to date and signed it off again:
`SIGNOFF PASS fse: 28 passed`, with the figures of run 012, and
`signoff run signoff/fse.toml --release` on that build, from a checkout of
c7c7906 beside the locked limits, reads `SIGNOFF PASS fse: 30 passed`.
Run 014 (`runs/014-clear-equiv.rst`, clean checkout of ff2fa84) did the
same again, with the same figures: `SIGNOFF PASS fse: 28 passed`, and
`--release` from 46f004f `SIGNOFF PASS fse: 30 passed`.

### Release 1.0 targets

Figures from run 012 (commit c542c0b, `runs/012-release.rst`), on the
routed layout before the grid via mend, but the rows DRC, LVS and routing
and via enclosure, which are those of runs 020 and 021 on the mended layout (`eco_grid`).
The sign-offs of the mended layout in runs 020 and 021 recorded the same
figures as run 012 (`runs/signoff.csv` unchanged by their `--record`). The
release is not signed off while the tool row of section Status stands.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clock | 943 ps at SS | worst setup slack +12.8 ps (func, SS), +153.5 ps at TT, +224.7 ps at FF | sign-off slack |
| hold | 0 ps at every corner | func +11.7 ps at FF; shift +11.7 ps at FF | sign-off slack |
| throughput | at least 937.5 per 1000 with one INSERT per 256 headers | 941.7 per 1000 (RTL); 952.4 with one DELETE per 256 added | sign-off bench |
| decision latency | at most 10 cycles | 9 cycles, worst over every run (RTL) | sign-off bench |
| throughput and latency on the final netlist | as above | 941.7 per 1000, 9 cycles; 12 of 12 runs pass on the ECO netlist; 24 of 24 gate-level runs in the sign-off | `make check-bench-netlist`, sign-off gatesim |
| cells | at most 58,000 (about 29,000 planned) | 27,570 synthesised (25,457 logic cells), 32,301 placed | sign-off size |
| outline | die fixed at the freeze, 22,600 to 22,610 um2 | 183.600 x 123.120 um, 22,605 um2 | sign-off goals, floorplan check |
| SLVT share | at most 28% | 245 of 32,301 cells, 0.8% | `make check-slvt` |
| power | peak workload | 37.903 mW (SRAM 20.700 of it estimated) | sign-off power |
| static IR drop | at most 2.4% at peak | 1.07% VDD, 0.95% VSS | sign-off ir |
| IR at 1.25 times peak | at most 3% | 1.25% VDD, 1.14% VSS at the stated bump phase | `make ir-report` |
| DRC, LVS, routing | clean | mended layout (runs 020 and 021, the same database): drc pass on the 50 of 247 windows that it reads, at its own draw and at `--seed 37`, lvs pass, routing pass (0 router violations); the routed layout before the mend breaks V7.M7.EN.1 in 67 places | sign-off |
| via enclosure | 11 nm of M7 beyond each V7 cut, and the deck's other two-opposite-sides rules, over the whole die | 0 of 66,799 V7 cuts missed on the mended layout, no miss on any rule; 67 V7.M7.EN.1 misses on the routed layout before the mend (runs 020 and 021) | `make check-vias`, `make check-vias-bad` |
| clock | skew and slew | skew 59 ps, latency 414 ps, clock-pin slew 46.2 ps at TT (limit 60) | sign-off clocks |
| pins | headers west, decisions east, test and clocks south | held | `make check-floorplan` |
| reserved M7 tracks | every third track free | 957 corridors open in the LEF and the committed LEF | `make check-lef`, `make check-lef-committed` |
| reserved-track coupling | setup and hold met with the bus at the bound (2 late, 0 early) | met, as the restored check judges it (this session, on release 1.0's layout rebuilt from 60dbbfb): func setup +4.8 ps (SS), +221.0 ps (FF); func hold +33.1 ps (SS), +10.3 ps (FF); shift hold +31.2 ps (SS), +9.6 ps (FF), 10,320 endpoints | `make coupling` |
| scan | eight balanced chains | 578 to 579 flops each, flushed | `make check-scan` |

## Release 1.1

Release 1.1 adds the counter clear (`doc/interface.rst`, Counter read and
clear; `doc/spec.rst`, Counters). `eco/clear-rtl.patch` changes
`fse_counters` and one port connection of `fse`, and `eco/clear-bench.patch`
the reference model and the bench (472 clear trials in the `counters` run,
clearing reads in the random traffic). `make clear-src` applies both to a
copy under `build/clear/src`. `make clear` writes the change into release
1.0's final database with `flow/clear_patch.tcl` (3 scan flops, 140 write
data gates, 9 gates of control, byte bypass select split off, three flops
renamed as the resynthesised RTL names them), routes the changed nets, and
runs release 1.0's two timing rounds on it. Its sign-off configuration is
`signoff/fse_clear.toml` (`fse-clear`), with the same locked limits, a
`[frozen]` table from release 1.0's final database and its own goals;
its views are committed under `views/1.1/`. The design review's rows 13 to
19 cover the change.

![Final layout of release 1.1 (run 013)](doc/layout-1.1.png)

Run 014 (`runs/014-clear-equiv.rst`) is `SIGNOFF_ARGS=--record make
signoff` from a clean checkout of ff2fa84, in a copy of run 013's build with
everything of release 1.1 removed, so that the run built the patched copy,
its resynthesis, the equivalence reference and the whole ECO again from
release 1.0's final database (16:53 to 19:40 UTC, 28 steps passed, 0 failed). The ECO's
final netlist and DEF are byte-identical to run 013's. Release 1.1's
sign-off reads `SIGNOFF PASS fse-clear: 29 passed` (not applicable: lock,
antenna, levels, faults, record), and every own check on release 1.1's
layout passed: views equal to `views/1.1`, both abstract checks, coupling,
IR report, scan flush, four-state check, SLVT, floorplan (on the routed
database), the clear bench's failing cases, the equivalence reference's
cases, and the patched bench on release 1.1's final netlist (12 of 12 runs, 941.7 per 1000, 9 cycles).
`signoff run signoff/fse_clear.toml --release` on that build, from a
checkout of 46f004f beside the locked limits, reads `SIGNOFF PASS fse-clear: 31 passed; not applicable: antenna, levels,
faults` (lock 1 of 1, record 21 of 21, rebuilt 4 of 4, frozen 7 of 7,
goals 8 of 8). That is the routed layout before the grid via mend; the
final layout, that layout mended, passed the release run 021 (section
Status).

Closed in run 014: `equiv`, which run 013 left open on two Toeplitz
registers of unchanged logic (`u_key_builder.partial_low_3[0]` and `[24]`)
at the check's fixed conflict limit. Three attempts are recorded: the flat
resynthesis of the patched RTL (run 013, two undecided), the same with
`patience = 4` (the conflict limit stays, two undecided), and the reference
that the sign-off now reads, the patched RTL resynthesised incrementally
(`make clear-equiv-reference`, `doc/verification.rst`, Equivalence of
release 1.1): the endpoints of `u_counters`, the changed module, take their
cones from the resynthesis, every other endpoint and the outputs from
release 1.0's synthesis of the unchanged RTL, whose gates the ECO's netlist
keeps. `equiv` passes 6 of 6 items on it, `gatesim` runs the patched bench
on it (24 of 24), and `rtl` still proves all 4,732 registers against the
patched RTL itself.

Not done:
- the readings beyond the bound and the top level's timing stay as for
  release 1.0, and the top level must time `m_axis_tready`'s hold again
  with release 1.1's models (`doc/integration.rst`, Release 1.1).

### Release 1.1 targets

Figures from run 014 (commit ff2fa84, `runs/014-clear-equiv.rst`), on the
routed layout before the grid via mend; every figure equals run 013's but
the synthesised cells, which now count the equivalence reference. The rows
DRC, LVS and routing and via enclosure are those of runs 020 and 021 on the mended layout
(`clear_grid`). The sign-offs of the mended layout in runs 020 and 021 recorded the same
figures as run 014 (`runs/signoff.csv` unchanged by their `--record`). The
release is not signed off while the tool row of section Status stands.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clock | 943 ps at SS | worst setup slack +15.0 ps (func, SS), +182.7 ps at TT, +241.8 ps at FF | sign-off slack |
| hold | 0 ps at every corner | func +12.0 ps at FF; shift +12.0 ps at FF | sign-off slack |
| throughput | at least 937.5 per 1000 with one INSERT per 256 headers | 941.7 per 1000 (RTL); 952.4 with one DELETE per 256 added | sign-off bench |
| decision latency | at most 10 cycles | 9 cycles, worst over every run (RTL) | sign-off bench |
| throughput and latency on the final netlist | as above | 941.7 per 1000, 9 cycles; 12 of 12 runs of the patched bench pass on the ECO netlist; 24 of 24 gate-level runs in the sign-off | `make clear-check-bench-netlist`, sign-off gatesim |
| ECO size | goals of `signoff/fse_clear.toml` | 179 cells added (at most 300), 6 removed (10), 2 resized, 0 moved (25), 435 nets rerouted (600) | sign-off frozen, goals |
| frozen | ports, pins, pin order, outline, placement, clock tree | 0 changes each | sign-off frozen |
| equivalence | final netlist against the patched RTL | 4,732 of 4,732 registers proved (rtl); equiv against the incremental reference, 6 of 6 items | sign-off rtl, equiv |
| cells | at most 58,000 | 27,906 in the equivalence reference (25,769 logic cells), 32,474 placed | sign-off size |
| SLVT share | at most 28% | 247 of 32,474 cells, 0.8% | `make clear-check-slvt` |
| power | peak workload | 37.920 mW (SRAM 20.700 of it estimated) | sign-off power |
| static IR drop | at most 2.4% at peak | 1.07% VDD, 0.95% VSS | sign-off ir |
| IR at 1.25 times peak | at most 3% | 1.25% VDD, 1.14% VSS at the stated bump phase | `make clear-ir-report` |
| DRC, LVS, routing | clean | mended layout (runs 020 and 021, the same database): drc pass on the 50 of 247 windows that it reads, at its own draw and at `--seed 37`, lvs pass, routing pass (0 router violations); the routed layout before the mend breaks V7.M7.EN.1 in 67 places | sign-off |
| via enclosure | as release 1.0 | 0 of 66,799 V7 cuts missed on the mended layout, no miss on any rule; 67 V7.M7.EN.1 misses on the routed layout before the mend (runs 020 and 021) | `make clear-check-vias`, `make clear-check-vias-bad` |
| clock | skew and slew | skew 59 ps, latency 414 ps, clock-pin slew 46.2 ps at TT (limit 60) | sign-off clocks |
| reserved M7 tracks | every third track free | 957 corridors open in the LEF and the committed LEF; 0 block shapes on them in the routed layout | `make clear-check-lef`, `clear-check-lef-committed`, `clear-check-floorplan` |
| reserved-track coupling | setup and hold met with the bus at the bound (2 late, 0 early) | run 014, with the check as it was then: func setup +5.5 ps at the bound (SS); func hold +10.9 ps at the bound (FF); shift hold at the bound +35.4 ps (SS), +11.0 ps (FF), the registers behind the clock gates left out. The restored check has not run on release 1.1's layout | `make clear-coupling` |
| scan | eight balanced chains | 578 to 579 flops each (4,630), flushed | `make clear-check-scan` |

## Release 1.2

Release 1.2 mends the flow-index hashes and restores three timing checks
that were weaker than the specification. It is a new run of the whole flow
with release 1.0's settings, on release 1.1's RTL with the patches
`eco/hash-*.patch`, which `make hash-src` applies to a copy of the tree
(`build/hash/src`); `make hash` runs the flow and the timing ECO inside the
copy, with its own build folder (`build/hash/build`).

- Flow indices (`doc/interface.rst`, Hashes): byte k of the key times x^k
  for way 0 and x^2k for way 1 in GF(2^8). Release 1.1's way-1 index took
  the parity of each 16-bit word, so the flows of many clients to one
  service (random source address and port) reached 8 of way 1's 256 rows,
  and the first `FULL` came at 59 to 112 flows. Any two bytes of the key now
  reach every pair of rows. The bench's service run (after the fill run)
  fails below 200 flows; `make hash-service` runs it at 8 and 2 stash
  entries, and `make hash-service-bad` sees it fail with release 1.1's
  matrices. `tests/hash_rank.tcl` checks the ranks of every word, byte and
  pair of bytes, and rejects release 1.1's matrices and the first
  definition of this release, which coupled the two ways for keys that
  differ in even bytes only (design review row 30).
- `scan_en` (`doc/spec.rst`, Scan capture; `doc/integration.rst`, Scan):
  the shift mode times it as a tester input with the budget of the other
  inputs, 0 to 3 ns against `scan_clk`, to the `SE` pin of every scan
  flip-flop and clock gate; the false path that the shift round of releases
  1.0 and 1.1 set is gone, and the shift round repairs hold on it with the
  bus at the bound. `make check-scan-en` (`scripts/check_scan_en.tcl`)
  times it at SS and FF, as extracted and at the bound, and fails on an
  unreached `SE` pin or a negative slack; its failing case holds `scan_en`
  by case analysis, as release 1.0's shift constraints do.
- SRAM checks: both modes derate the macros' setup and hold checks by 10%
  (55 ps), as their delays are derated (`doc/spec.rst`, Timing budget).
- The coupling check (`make coupling`, `doc/views.rst`): it judges the
  bound, the bus coupling at 2 on late paths and 0 on early ones with the
  clock branches included, in both modes at SS and FF, setup and hold, and
  fails on any negative slack, any missing run, any unconstrained endpoint
  but the bounded input of the reset synchroniser, and a shift check that
  times fewer endpoints than func; its runs read copies of the kit's
  sequential Liberty without the clock gate's condition, so the shift mode
  times the registers behind the 22 clock gates. `make coupling-bad` sees
  the report fail on seven spoilt copies of its hand-made runs. These rules
  serve all three releases.

Its sign-off configuration is `signoff/fse_hash.toml` (`fse-hash`), with the
same locked limits, the modes `func`, `shift` and `capture` from the copy's
constraints, equivalence against its own synthesis, the patched bench,
coverage and mutants, a goal of at least 200 flows in the service run, and
`[[rebuilt]]` for `views/1.2/`. Its views are committed under `views/1.2/`
by `make hash-views-commit`, and its checks are release 1.0's rules made
inside the copy (`mk/hash.mk`). The design review's rows 30 to 35 cover the
release.

![Final layout of release 1.2 (run 019, closing round)](doc/layout-1.2.png)

Run 019 (`runs/019-release-run.rst`), the release run, built release
1.2's layout with `make signoff` from a clean checkout with an empty build
folder, on 12 threads: the flow to GDS, the functional round at the bound,
the shift round (`scan_en` and `test_mode` trees, hold with `scan_en` free)
and the closing round (`flow/eco_close.tcl`, flow variant `closure`), which
repairs slew, setup with 20 ps of margin and hold at the bound on the
routed layout of the two rounds and routes only the nets that it changes.
Each round fails when its routing leaves a violation. The closing round's
layout is release 1.2's final one. Run 018 (`runs/018-hash-run.rst`) made
the same stages in a development build over two sessions; run 019's
functional round routes 445 nets again where run 018's
routed 441 (section Open for release 1.2), so its layout and figures differ
slightly from run 018's, and `views/1.2`, `runs/signoff.csv` and the
pictures are run 019's.

Its sign-off in run 019, `signoff run signoff/fse_hash.toml -j 6 --record`
on the closing round's layout, reads `SIGNOFF PASS fse-hash: 29 passed; not
applicable: frozen, antenna, levels, faults, record`, with the func, shift
and capture modes at SS, TT and FF. Release 1.2's own checks on that layout
passed in the same run: views, both abstract checks, coupling, `scan_en`
timing with its two failing cases, IR report, scan flush, four-state reset
check, SLVT, the floorplan check on the floorplan, placed and routed
databases, the rank test and service runs with their failing cases, and the
patched bench on the final netlist (12 of 12 runs, 941.7 per 1000, 9
cycles), which fails as it must with the `m_axis_tuser` driver cut. `make
hash-views-commit` and `make hash-layout-image` then wrote `views/1.2` and
the pictures from that build (commit 97ad9af), and `signoff run
signoff/fse_hash.toml --release` on it reads `SIGNOFF PASS fse-hash: 30
passed; not applicable: frozen, antenna, levels, faults` (lock 1 of 1,
record 22 of 22, rebuilt 4 of 4). That is the routed layout before the
grid via mend; the final layout, that layout mended, passed the release
run 021 (section Status).

### Release 1.2 targets

Figures from run 019's closing round (the release run, stages of commit
b6d9889, `runs/019-release-run.rst`), on the routed layout before the grid
via mend, but the rows DRC, LVS and routing and via enclosure, which are
those of runs 020 and 021 on the mended layout (`closure_grid`). The sign-offs of the
mended layout in runs 020 and 021 recorded the same figures as run 019
(`runs/signoff.csv` unchanged by their `--record`). The release is not
signed off while the tool row of section Status stands.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clock | 943 ps at SS | worst setup slack +11.1 ps (func, SS), +165.4 ps at TT, +231.0 ps at FF | sign-off slack |
| hold | 0 ps at every corner | +11.3 ps at FF in every mode (func, shift, capture) | sign-off slack |
| throughput | at least 937.5 per 1000 with one INSERT per 256 headers | 941.7 per 1000 (RTL); 952.4 with one DELETE per 256 added | sign-off bench |
| decision latency | at most 10 cycles | 9 cycles, worst over every run (RTL) | sign-off bench |
| one service's flows | at least 200 at the first `FULL` | 343 in the sign-off's service run; 331 to 381 (8 stash entries) and 289 to 353 (2) over six seeds | sign-off goals, `make hash-service` |
| throughput and latency on the final netlist | as above | 941.7 per 1000, 9 cycles; 12 of 12 runs of the patched bench pass on the closing round's netlist; 24 of 24 gate-level runs in the sign-off | `make hash-check-bench-netlist`, sign-off gatesim |
| cells | at most 58,000 | 30,101 synthesised (27,913 logic cells), 36,976 in the layout | sign-off size, `make hash-check-slvt` |
| outline | die fixed at the freeze, 22,600 to 22,610 um2 | 183.600 x 123.120 um, 22,605 um2 | sign-off goals, floorplan check |
| SLVT share | at most 28% | 1,532 of 36,976 cells, 4.1% | `make hash-check-slvt` |
| power | peak workload | 38.353 mW (SRAM 20.700 of it estimated) | sign-off power |
| static IR drop | at most 2.4% at peak | 1.08% VDD, 0.92% VSS | sign-off ir |
| IR at 1.25 times peak | at most 3% | 1.26% VDD, 1.11% VSS at the stated bump phase | `make hash-ir-report` |
| DRC, LVS, routing | clean | mended layout (runs 020 and 021, the same database): drc pass on the 50 of 247 windows that it reads, at its own draw and at `--seed 37`, lvs pass, routing pass (0 router violations); the routed layout before the mend breaks V7.M7.EN.1 in 67 places | sign-off |
| via enclosure | as release 1.0 | 0 of 66,799 V7 cuts missed on the mended layout, no miss on any rule; 67 V7.M7.EN.1 misses on the routed layout before the mend (runs 020 and 021) | `make hash-check-vias`, `make hash-check-vias-bad` |
| clock | skew and slew | skew 93 ps, latency 404 ps, clock-pin slew 53.0 ps at TT (limit 60) | sign-off clocks |
| reserved M7 tracks | every third track free | 957 corridors open in the LEF and the committed LEF; 0 block shapes on them in the routed layout | `make hash-check-lef`, `hash-check-lef-committed`, `hash-check-floorplan` |
| reserved-track coupling | setup and hold met with the bus at the bound (2 late, 0 early) | func setup +2.0 ps (SS), +228.0 ps (FF); func hold +34.3 ps (SS), +10.5 ps (FF); shift hold +34.3 ps (SS), +10.5 ps (FF), 14,978 shift endpoints | `make hash-coupling` |
| `scan_en` | 0 to 3 ns tester budget to every `SE` pin | hold +31.3 ps at FF at the bound, +32.3 ps as extracted; 4,652 `SE` pins reached through 89 buffers, no other load | `make hash-check-scan-en` |
| scan | eight balanced chains | 578 to 579 flops each (4,630), flushed | `make hash-check-scan` |

Open for release 1.2:
- setup at the bound reads +2.0 ps at SS with OpenSTA's whole
  reconvergence credit on the shared clock path, which design review row 23
  finds optimistic for setup; that row stays open, as the crosstalk bound
  of the block's own coupling does;
- a retry inside an ECO round after DRT-1231 continues from the stopped
  router's database and left 194 violations in run 018; the rounds route
  the two flops concerned from the start instead, and the retry stays only
  as a fallback that the routing check now stops;
- the shift round's flop `u_insert_engine.held_valid0` is added to
  `ECO_ACCESS_INSTS` as a target-specific variable of the shift round's
  database (`mk/flow_eco_access.mk` in the copy), and GNU make passes it on
  to the functional round when it builds that round as the shift round's
  prerequisite, as `make hash` and `make signoff` always do: the functional
  round then routes that flop's nets again too (445 nets, 441 when built on
  its own). The committed rules give the same layout from an empty build
  folder every time, but the round's result depends on the goal; a
  `private` qualifier would end that and change release 1.2's layout, so it
  is left for a later release;
- the top level's timing has not been run with release 1.2's models, whose
  clock-to-output of `m_axis_tvalid` rose by up to 69.8 ps at SS
  (`doc/integration.rst`, Release 1.2).

## Deferred: crosstalk bound

The block's own crosstalk at a bound (every coupling capacitance of the
block and the bus grounded at 2 on late paths and 0 on early ones) was
begun, with a capture mode, as an ECO on release 1.1's database and is
deferred; it is not a release. Release 1.2's sign-off configuration has
the capture mode, with its own copy of `constraints/fse_capture.sdc`. The
deferred work's files stay in the tree, outside `make signoff` and CI:
`mk/flow_eco_xtalk.mk`, `mk/xtalk.mk`, `mk/xtalk_coupling.mk`,
`flow/xtalk_*.tcl`, `scripts/xtalk_*`, `scripts/spef_double_coupling.sh`
and `signoff/fse_xtalk.toml`. They run as committed at 60dbbfb (run
records 015 to 017); since then only their comments, the folders of their
views and pictures (`views/xtalk`, `doc/*-xtalk.png`) and the capture
mode's SRAM check derate have changed. What they found stands in
`doc/views.rst` (Crosstalk bound): on releases 1.0 and 1.1 the bound reads
-227.4 and -230.4 ps of setup at SS and -41.5 and -41.9 ps of hold at FF.
Their ECO did not reach a routed database (run 016).

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the four SRAM and register-file macros |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models of the table-update protocol (`make model`) |
| `constraints/` | SDC by mode (`func`, `shift`, `capture`); releases 1.0 and 1.1 sign off `func` and `shift`, and release 1.2's three are patched in its copy |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `views/` | committed hand-off views (LEF abstract, Liberty at SS, TT and FF), written by `make views-commit`; release 1.1's in `views/1.1/` and release 1.2's in `views/1.2/`, by `make clear-views-commit` and `make hash-views-commit` |
| `eco/` | release 1.1's RTL and bench patches (`clear-*`), applied to a copy by `make clear-src`, and release 1.2's RTL, constraints, flow and bench patches (`hash-*`), applied after them to a copy of the tree by `make hash-src` |
| `runs/` | run table and run records |

## Tools

The flow needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7
platform, Yosys with slang, Verilator, Icarus Verilog, KLayout, Python 3,
`patch` and `rsync` (the patched copies), the machine's `signoff` command
(the project's sign-off), and rumur from Debian for `make model`.

## Test

The CI runs this from a clean checkout:

    make ci

It runs `signoff run signoff/fse.toml --only lock,design,bench,coverage,mutants`, the
testbench hash and churn checks with their failing cases and the failing
case of the bench's `scan_out` check (`make tb-scan-out-bad`). For release
1.1 it builds the patched copy and runs `signoff run signoff/fse_clear.toml
--only lock,design,bench,coverage,mutants` on it, with the failing cases of
the clear trials (`make clear-tb-bad`) and the equivalence reference
script's cases (`make clear-equiv-reference-cases`). For release 1.2 it
builds its copy, runs the rank test and the service run with their failing
cases (`make hash-rank hash-rank-bad hash-service hash-service-bad`) and
`signoff run signoff/fse_hash.toml --only lock,design,bench,coverage,mutants`,
and then, in the copy, the flow through global placement with its own
checks and their failing case (`make hash-ci-flow`), the early sign-off on
the placed database (`make hash-ci-early`) and the floorplan check (`make
hash-ci-floorplan`), the coupling report's failing cases (`make
coupling-bad`), and the via enclosure check on its hand-made layouts (`make
check-vias-cases`). From a clean clone with an empty HOME it passed 10 of
10 steps on e2bbed8 (22 minutes).

## Sign-off

    make signoff

runs release 1.2's flow in its copy (`make hash-src hash`) from the start,
beside release 1.0's, since neither reads the other's stages. Release 1.2's
`make hash` runs the flow, the two timing rounds and the closing round
(`mk/flow_eco_close.mk` in the copy), each round failing when its routing
leaves a violation. Release 1.0's
flow runs every stage to GDS and the timing ECO (`make final eco`, which
ends with the grid via mend): a
functional-mode round against the routed database extracted with the top
level's bus, which first splits any clock leaf whose register clock pins
exceed the clock slew limit at the slow corner, then a shift-mode round,
each with its own routing. The cell models of the netlist checks are built
next; the IR report, the scan line and the netlist testbench start at once,
the views next, and then the rest side by side, each check with its
failing case:

- the views, the abstract checks on the built and the committed LEF, and
  the coupling check,
- the IR report, then the via enclosure check on the whole layout and its
  failing cases (`make check-vias check-vias-bad`),
- the scan flush, the four-state reset check and the SLVT check,
- the testbench on the final netlist (its runs three at a time),
- the floorplan check and the full `signoff run signoff/fse.toml`
  (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`).

Once release 1.0's lines but its netlist testbench have ended, `make
clear-src clear-synth clear-equiv-reference clear` builds release 1.1 (the
patched copy, its resynthesis and the equivalence reference, then the
functional ECO and the two timing rounds on its result), and release 1.1's lines follow in the same pattern with the
`clear-` targets of `mk/clear.mk` and `mk/grid.mk`: views, abstract checks and coupling;
IR report and via enclosure; scan flush, four-state and SLVT checks; the patched bench on
release 1.1's final netlist; the clear bench's failing cases, the
floorplan check on the routed database, `signoff run signoff/fse_clear.toml`
and the equivalence reference script's cases (`make
clear-equiv-reference-cases`).

Once release 1.1's lines and release 1.2's flow have ended, release 1.2's
lines follow with the `hash-` targets of `mk/hash.mk`, `mk/hash_tb.mk` and
`mk/hash_src.mk`, which make release 1.0's rules inside the copy: views,
abstract checks, the coupling check and the `scan_en` check; IR report and
via enclosure;
scan flush, four-state and SLVT checks; the patched bench on release 1.2's
final netlist; the rank test and the service run at both stash sizes with
their failing cases, the floorplan check on the floorplan, placed and routed
databases, and `signoff run signoff/fse_hash.toml`.

The committed views in `views/`, `views/1.1/` and `views/1.2/` must equal
those just built, so after a change to a layout they are renewed with `make
views views-commit`, `make clear-views clear-views-commit` or `make
hash-views hash-views-commit` and committed before the sign-off. Every step
runs, and the count of failed steps ends it. Each invocation keeps its
record in `build/signoff-steps/START` (its start in UTC; `latest` links the
newest): each step's command, log, start, end and result, and
`stages.txt`, the flow's stages that the invocation built with the tools'
elapsed times (`scripts/stage_times.py`). A flow stage restarts only
when the content of its inputs or the thread count changes. The flow runs
on 12 threads (`FLOW_THREADS`), a pinned count because detailed routing may
differ with it.
