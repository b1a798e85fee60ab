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

=============================  ==================================================================
Patch                          Change
=============================  ==================================================================
``eco/hash-rtl.patch``         ``flow_index0`` and ``flow_index1`` (interface, Hashes)
``eco/hash-constraints.patch`` shift mode: ``scan_en`` a tester input, 0 to 3 ns, no case
                               analysis; both modes: SRAM setup and hold checks derated 10%
``eco/hash-flow.patch``        the ECO's shift round reads the bus at the bound (2 late, 0 early)
                               of the first round's database, keeps ``scan_en`` free and holds
                               no ``SE`` pin; both rounds route again after DRT-1231
``eco/hash-bench.patch``       model, keys of the protocol cases, service run, rank test
=============================  ==================================================================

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
beside it in another build folder:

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
7_2 shift round             running, see below
==========================  ========  ===========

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
routed again, and that routing was in its second iteration (9,370
violations after the first) when this record was written at 16:35. The
final report, GDS, views, sign-off and own checks of release 1.2 have not
run; the run goes on in the build folder, followed by release 1.2's lines
of ``make signoff``, and its results are not in the repository.

Beside it, release 1.0's flow (``make final eco``) ran from a clean
checkout of 60dbbfb at low priority, from 11:24 to 15:08; the
restored coupling check passes on its final layout (func setup +4.8 ps at
SS and shift hold +9.6 ps at FF at the bound, 10,320 shift endpoints timed).
Release 1.1 was not rebuilt.

