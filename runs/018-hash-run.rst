018: release 1.2, a new run with the mended hashes and timing checks
=====================================================================

Release 1.2 mends the flow-index hashes and restores three timing checks
(scan_en, the SRAM checks, the coupling check's verdict). The hashes change
the index logic of ``fse_key_builder`` and ``fse_insert_engine``, and the
scan_en budget needs its own hold repair on the enable tree of 4,652 pins,
so the release is a new run of the whole flow rather than an ECO on release
1.1's database. Release 1.1's database also did not exist in this session's
build folder. The run is release 1.0's flow with its settings, the timing ECO changed
as ``eco/hash-flow.patch`` gives, made in a copy of the tree with ``eco/clear-*.patch`` and
``eco/hash-*.patch`` applied (``make hash``), on 12 threads.

Inputs
------

===============================  ==================================================================
Patch                            Change
===============================  ==================================================================
``eco/hash-rtl.patch``           ``flow_index0`` and ``flow_index1`` (interface, Hashes)
``eco/hash-constraints.patch``   shift mode: ``scan_en`` a tester input, 0 to 3 ns, no case
                                 analysis; both modes: SRAM setup and hold checks derated 10%
``eco/hash-flow.patch``          the ECO's shift round reads the bus at the bound (2 late, 0 early)
                                 of the first round's database, keeps ``scan_en`` free and holds
                                 no ``SE`` pin; both rounds route again after DRT-1231; a closing
                                 round; every round fails on a routing violation
``eco/hash-bench.patch``         model, keys of the protocol cases, service run, rank test
===============================  ==================================================================

The run was made twice. The first, from 11:27 UTC, used a first definition
of the indices (each word's two bytes XORed for way 0, the low byte XOR the
high byte times x for way 1, each word's term rotated by its index). Review
found that it couples the two ways for keys that differ in even bytes only
(``h1`` is ``h0`` XOR a constant over such a set), and the bench's service
procedure with keys drawn from the last octets of both addresses or the low
bytes of both ports filled only 113 to 196 flows at 8 stash entries (design
review row 30). That run was stopped in detailed routing at 12:10. The
second, from 12:11 UTC and commit deadffc's patches, uses the indices that
the interface now states (byte *k* times x^k for way 0 and x^2k for way 1),
under which any two bytes reach every pair of rows.

Stages
------

The second run's stages (end of each log, UTC, and the tool's elapsed
time), on 12 threads, with release 1.0's flow running at low priority
beside it in another build folder in the first session:

==========================  ========  ===========
Stage                       Ended     Elapsed
==========================  ========  ===========
1_2_yosys (synthesis)       12:12:53  1:03
2_1 to 2_4 floorplan        12:15:17
3_1 to 3_5 placement        12:22:46  4:02 global
4_1_cts                     12:35:39  12:33
5_1_grt                     12:54:44  18:58
5_2_route                   14:04:40  1:09:50
5_3 fill, 6_1, 6_report     14:09:21  3:27 report
7_1 functional round        14:53     stopped, DRT-1231
7_1 functional round again  15:44:18  routed with 0 violations
7_2 shift round             16:35     stopped by the session's end
7_2 shift round again       19:06     194 violations after the retry
7_2 shift round, third      19:52:40  routed with 0 violations, GDS
7_3 closing round           21:01:04  routed with 0 violations, GDS
==========================  ========  ===========

The second session's stages ran on 12 threads too, with release 1.1's
rebuild at low priority in another build folder.

Readings
--------

Synthesis gave 30,113 cells and 10,961.0 um2 (release 1.0's RTL: 27,582 and
10,749.4 um2 in the same session; the first definition: 28,164). Each copy
of the index trees (the key builder's and the insert engine's) takes about
50 key bits for each index bit, where release 1.1's took 15 or 16.

First run, first definition: after the tree, hold repair stopped at -50.9
ps on the RSS table's write data pins (RSZ-0064), whose clock arrived 157 ps
late over the wire from the register tree's branch to the macro's own clock
buffer; global routing's repair then closed it (+15.0 ps, 555 buffers).

Second run: the insert engine's row registers (``entry_row0``,
``entry_row1``), which hash the entry in hand behind the stash's 8-way
select, became the critical paths. After the tree, setup repair took 617 s
(56 s for release 1.0) from about -90 ps on 152 endpoints to -0.61 ps, and
hold read +13.87 ps (2,117 hold buffers). After global routing: setup +0.17
ps (81 endpoints repaired), hold +15.03 ps, no overflow. The final report
before the ECO reads +0.35 ps of setup, with both corners in one session.

The functional round read -30.5 ps of setup at the bound on 13 endpoints
and +6.8 ps of hold, and found 159 register clock pins over the 60 ps slew
limit at SS, most of them stash key registers (up to 144 ps), whose 22
leaves it split. Its repairs gave +5.04 ps of setup and +10.05 ps of hold
at the bound before routing (31 resizes, 160 hold buffers), and 441 nets
were routed again.

Its first routing stopped after 43 minutes with DRT-1231 on
``u_key_builder.key_2[66]``'s ``D`` pin, a flop whose nets the round had not
touched (the trap that the sign-off's notes describe). The rounds now route
that flop's nets with their own and, on such a stop, read the pin from the
log and route its instance's nets again (``eco/hash-flow.patch``). The
second routing of the round ended with 0 violations (3,882 after the first
iteration).

The shift round started at 15:44. With ``scan_en`` free it read -23,702 ps
of setup and -4,996 ps of hold before repair, since one ``BUFx2`` drove all
4,652 ``SE`` pins; ``repair_design`` put 90 buffers on the ``scan_en`` and
``test_mode`` nets, and the hold repair at the bound (15 endpoints) added 68
buffers and read +10.12 ps before routing, with 190 nets routed again. Its
detailed routing stopped in the third iteration (365 violations after the
second) with DRT-1231 on ``u_insert_engine.held_valid0``'s ``SI`` pin. The
retry read the pin from the log, took the wires of that flop's 5 nets and
routed again. The session ended while that routing ran.

Second session
--------------

The build folder survived, so the shift round ran again from its start
(17:14 UTC, same inputs), repeated the first session's figures and stopped
at the same pin in the third iteration. The retry's routing started from
9,370 violations, came down to 194 in five iterations and then held 194 for
59 more (101 metal spacing on M2, 35 on M1, 25 on M3, 14 shorts, most
between the root nets of the gated clock trees and the rails). The round
does not look at the router's count, so the flow went on to the final
report and GDS (19:06). The retry continues from the stopped router's
database, whose partial wires the second routing could not clean.

Two changes followed, both in ``mk/flow_eco_access.mk`` of the copy, so that
the functional round's inputs, and its result, stay as they were. The shift
round now routes ``held_valid0``'s nets with its own from the start, as both
rounds already do for ``u_key_builder.key_2[66]``, and each round's routing
report must list no violation before the next step runs. The shift round
then ran again from 19:08 and routed clean in 36 minutes (2,808, 366 and
302 violations after the first three iterations, then 0); GDS at 19:52.

The two-round layout missed:

=================================  ===============================================================
Check                              Reading
=================================  ===============================================================
sign-off ``slack``, func SS        -16.1 ps, 3 endpoints, -29.8 ps in all
                                   (``engine_entry_3[1]`` to ``entry_row1[3]``)
sign-off ``electrical``            26 pins over the 320 ps slew limit at SS (330 ps), 38 at FF,
                                   all on ``net5512`` (73 loads, over 32 x 23 um)
``make coupling``, func setup SS   -25.3 ps at the bound on 10 endpoints, -18.6 ps alone
=================================  ===============================================================

Every other reading of the coupling check passed (func hold +10.4 ps at FF
at the bound, shift hold +10.4 ps, shift 14,978 endpoints). The failing
paths are the insert engine's row registers, which the functional round had
repaired to +5.04 ps at the bound with estimated wires on the nets it
changed; once routed, those nets came out about 30 ps slower. A closing
round (``flow/eco_close.tcl``, flow variant ``closure``) therefore repairs
slew, capacitance, setup and hold on the routed layout of the two rounds,
with the bus at the bound as the first round, 20 ps of setup margin and
10 ps of slew margin, and routes only the nets that it changes. Its layout
is release 1.2's final one.

The closing round ran from 20:09 to 21:01. It read -25.25 ps of setup at
the bound and +10.43 ps of hold, put one buffer on ``net5512``, and
repaired 32 setup endpoints with 151 resizes (128 of them to a faster Vt),
28 pin swaps and one clone, to +20.18 ps before routing; hold needed
nothing. 399 nets were routed again, clean after five iterations (1,007,
153, 133, 1 and 0 violations, 36 minutes). The flow's final report, with
both corners in one session, reads +11.27 ps of setup.

=================================  =========================  =========================
Reading                            Two rounds                 Closing round
=================================  =========================  =========================
sign-off setup, func SS            -16.1 ps                   +11.3 ps
sign-off hold, FF                  +11.0 ps                   +11.3 ps
sign-off slew                      26 pins over at SS         none over
coupling, func setup SS, bound     -25.3 ps                   +1.6 ps
coupling, func setup SS, alone     -18.6 ps                   +7.8 ps
coupling, hold FF, bound           +10.4 ps                   +10.0 ps
=================================  =========================  =========================

As in the first round, the setup repaired before routing was not all kept:
+20.2 ps at the bound before routing became +1.6 ps once routed, on the
same insert engine paths.

Release 1.2's lines of ``make signoff`` then ran on the closing round's
layout, from 21:01: ``SIGNOFF PASS fse-hash: 29 passed; not applicable:
frozen, antenna, levels, faults, record`` (func, shift and capture modes),
and every own check passed (views, both abstract checks, ``COUPLING PASS``,
``SCAN_EN PASS`` with both failing cases, ``IR REPORT PASS``, scan flush,
four-state check, SLVT 4.2%, floorplan on three databases, rank and
service runs with their failing cases, and the patched bench on the final
netlist, 12 of 12 runs, 941.7 per 1000 and 9 cycles, which fails with the ``m_axis_tuser`` driver
cut).
The views were committed as ``views/1.2`` and the sign-off's figures as
``runs/signoff.csv`` (commit 8e1ed3c). ``signoff run signoff/fse_hash.toml
--release -j 4`` on the same build from that commit then read ``SIGNOFF
PASS fse-hash: 30 passed; not applicable: frozen, antenna, levels, faults``
(lock 1 of 1, rebuilt 4 of 4, record 22 of 22), from 21:22 to 22:11.

Release 1.1's rebuild (``make clear-src clear-synth clear-equiv-reference
clear`` in a clean checkout of 60dbbfb, low priority) ran beside these
stages for the restored coupling check on its layout. It was stopped in
its shift round's routing at 21:47, to leave the cores to release 1.2's
lines, so that check has still not run on release 1.1's layout.

In the first session, release 1.0's flow (``make final eco``) ran beside
the run from a clean checkout of 60dbbfb at low priority, from 11:24 to
15:08; the
restored coupling check passes on its final layout (func setup +4.8 ps at
SS and shift hold +9.6 ps at FF at the bound, 10,320 shift endpoints timed).

