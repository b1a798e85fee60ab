019: the release run of releases 1.0, 1.1 and 1.2
==================================================

The release run is ``make signoff`` from a clean checkout whose build
folder starts empty: it builds release 1.0's flow and timing ECO, release
1.1's functional ECO on that, release 1.2's flow and three timing rounds in
its patched copy, and runs the sign-off and every own check on the three
layouts. Release 1.2 is signed off once this run reads ``SIGNOFF PASS`` for
the three configurations and every own check passes, and ``signoff run
signoff/fse_hash.toml --release`` passes on its build. Where one session
cannot hold it, the next invocation of ``make signoff``, from a new clean
checkout with the same build folder, continues from the stages already
built, found by the content of their inputs (the stage stamps of
``mk/flow.mk`` and of each ECO round).

First invocation
----------------

A clean clone of commit b6d9889, with ``build`` a link to an empty folder
(``/var/cache/release-run`` on this machine),
``SIGNOFF_ARGS=--record make signoff`` from 23:35:32 UTC on 26 December,
on 12 threads (``FLOW_THREADS``), release 1.0's and release 1.2's flows
side by side from the start as ``scripts/signoff.sh`` runs them. Its
record is ``build/signoff-steps/20261226-233532``. Commit b6d9889 differs
from the inputs of run 018 (48dbd3e) only in documents, run records,
committed views and figures, and ``scripts/signoff.sh`` and
``scripts/stage_times.py``, which keep each invocation's record and list
the stages that it built; no stage reads any of them.

The machine's cores were shared with other work on the host for most of
the session: ``vmstat`` read between 20% and 90% of the CPU time as stolen,
and the elapsed times below are up to two and a half times run 018's for
the same stages (release 1.2's global route 45:26 against 18:58).

Stages
~~~~~~

Times are UTC (26 and 27 December), from each stage log's end and the
elapsed time that the flow prints; the ECO rounds' logs print none. Release
1.0's functional round ran from the bus extraction after 6_1_merge (02:59)
to 04:00, and its shift round was running at the landing, as was release
1.2's functional round, started at 03:18.

=======  ================================  ==========  ==========
Release  Stage (log)                       Ended       Elapsed
=======  ================================  ==========  ==========
1.0      1_1_yosys_canonicalize            23:35:56    0:12.51
1.2      1_1_yosys_canonicalize            23:36:00    0:14.54
1.0      1_2_yosys                         23:39:37    3:37.16
1.2      1_2_yosys                         23:40:10    4:06.45
1.0      1_synth                           23:41:36    1:33.74
1.2      1_synth                           23:42:10    1:40.18
1.0      2_1_floorplan                     23:43:24    1:00.10
1.2      2_1_floorplan                     23:44:00    1:21.56
1.0      2_2_floorplan_macro               23:44:18    0:51.06
1.2      2_2_floorplan_macro               23:44:49    0:46.47
1.0      2_3_floorplan_tapcell             23:45:12    0:50.56
1.2      2_3_floorplan_tapcell             23:46:04    1:12.21
1.0      2_4_floorplan_pdn                 23:46:47    1:30.34
1.2      2_4_floorplan_pdn                 23:47:29    1:19.97
1.0      3_1_place_gp_skip_io              23:48:44    1:33.15
1.2      3_1_place_gp_skip_io              23:50:18    2:21.05
1.0      3_2_place_iop                     23:50:48    1:57.24
1.2      3_2_place_iop                     23:51:29    1:03.20
1.0      3_3_place_gp                      00:03:23    12:31.66
1.2      3_3_place_gp                      00:04:22    12:51.94
1.0      3_4_place_resized                 00:05:06    1:30.03
1.2      3_4_place_resized                 00:05:58    1:28.04
1.0      3_5_place_dp                      00:06:24    1:16.22
1.2      3_5_place_dp                      00:07:22    1:23.04
1.0      4_1_cts                           00:09:39    2:52.61
1.2      4_1_cts                           00:13:30    5:43.03
1.0      5_1_grt                           00:21:16    11:33.34
1.2      5_1_grt                           00:58:59    45:25.54
1.0      5_2_route                         02:54:02    2:32:28
1.0      5_3_fillcell                      02:54:26    0:22.61
1.0      6_1_fill                          02:55:07    0:20.59
1.0      6_report                          02:58:25    3:14.36
1.0      6_1_merge                         02:58:58    0:09.29
1.2      5_2_route                         03:11:24    2:12:13
1.2      5_3_fillcell                      03:11:57    0:31.42
1.2      6_1_fill                          03:12:43    0:22.00
1.2      6_report                          03:17:24    4:38.09
1.2      6_1_merge                         03:18:07    0:13.78
1.0      7_1_eco_coupling                  04:00:07    -
1.0      7_2_eco                           running
1.2      7_1_eco_coupling                  running
=======  ================================  ==========  ==========

Does the layout repeat?
~~~~~~~~~~~~~~~~~~~~~~~

Each stage of the flow prints the checksum of its database. The
reference for release 1.2 is run 018's build; for release 1.0 it is the
build of releases 1.0 and 1.1 that ran beside run 018 from a clean
checkout of 60dbbfb, whose stage stamps (the checksums of each stage's
inputs) equal this run's. Every stage of both flows up to the clock tree
gave the reference's checksum. Release 1.2's global route gave another
checksum, with a log that differs from run 018's only in run times, and the
DEF and the route guides written from both databases are byte-identical;
its detailed route and every later stage gave run 018's checksums again.

============================================  ================================================
Database or netlist                           Against the reference build
============================================  ================================================
release 1.0, ``5_route.odb``                  identical
release 1.0, ``6_final.odb``, ``.v``          identical
release 1.0, ECO ``7_1_coupling.odb``         identical
release 1.0, ECO ``6_final.odb``, ``.v``      identical
release 1.2, ``5_2_route.odb``                identical
release 1.2, ``6_final.odb``, ``.v``          identical
release 1.1, ECO ``7_0_patch.odb``            identical
release 1.1, ECO ``7_1_coupling.odb``         identical
release 1.2, ECO ``7_1_coupling.odb``         differs: 445 nets routed again, 441 in run 018
release 1.2, ECO and closure ``6_final.odb``  differ, following the functional round
============================================  ================================================

Release 1.2's functional round does not repeat run 018's. Its stamp (the
checksum of the round's inputs) equals run 018's, and its log is run 018's
line for line up to the count of nets that it routes again: 445 here, 441
in run 018; its routing then ended with 0 violations (3,899 after the first
iteration, 3,882 in run 018). Its input database and both bus extractions
(``bus_2.spef``, ``bus_0.spef``) are run 018's but for the SPEF date line,
and the round's cells, their places and their connections, dumped from
both ``7_1_coupling.odb``, are the same; only the set of nets whose wires
the round took differs.

The cause is in the patched copy's ``mk/flow_eco_access.mk``. It adds the
shift round's flop ``u_insert_engine.held_valid0`` to ``ECO_ACCESS_INSTS``
as a target-specific variable of the shift round's database
(``6_1_fill.odb: ECO_ACCESS_INSTS += ...``). GNU make passes a
target-specific value on to every prerequisite that it builds for that
target, so when the functional round is built on the way to the shift
round, as in this run, it routes that flop's nets again too (the 4 nets
that the round did not already take); in run 018 the functional round was
built before that line existed and was not built again after it. A
three-rule makefile shows the same with GNU Make 4.4.1 (``final: V += b``
gives ``mid`` the value ``a b`` when ``make final`` builds it, and ``a``
when ``make mid`` does). The comment of run record 018 that the
functional round's inputs "stay as they were" holds only for a round built
on its own. ``make signoff`` and ``make hash`` from an empty build folder
always build the functional round as a prerequisite of the shift round,
so this run's 445 is what the committed rules give; release 1.2's layout
from this run therefore differs from run 018's from this round on, and
its views, ``runs/signoff.csv`` and the README's figures follow this run.
A ``private`` qualifier on that variable would make the round's result
independent of the goal, but it changes release 1.2's layout and is not
part of this run.

The reference build of release 1.1 stopped after its functional round, so
release 1.1's shift round has no database to compare with; releases 1.0
and 1.1 are compared with runs 012 and 014 by the sign-off's ``rebuilt``
check (the committed views against those just built) and by ``record``
(the main figures against ``runs/signoff.csv``), below. Files that carry a
date (GDS, SPEF) are not compared by checksum.

Where the first invocation stood when the session ended
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 05:15 UTC release 1.0's ECO layout was written (04:57, identical to the
reference), and release 1.0's lines were running: views, both abstract
checks, the coupling check (``COUPLING PASS``), the floorplan, IR, scan,
four-state and SLVT checks had passed, and its netlist bench was running.
By 05:23 release 1.0's sign-off read ``SIGNOFF PASS fse: 29 passed; not
applicable: frozen, antenna, levels, faults, record``, with run 012's
figures (setup +12.8 ps, hold +11.7 ps, 37.903 mW, 27,570 synthesised
cells), and release 1.1's ECO had started. Release 1.2's functional round was written and its shift
round routing. Release 1.1's ECO starts when release 1.0's lines end, and
release 1.2's lines once release 1.1's lines and release 1.2's rounds have
ended. The invocation goes on until the session ends; its own steps'
records are in ``build/signoff-steps/20261226-233532``.

Second invocation
-----------------

A clean clone of commit a38e36d, with ``build`` linked to the same folder,
``SIGNOFF_ARGS=--record make signoff`` from 05:53:30 to 09:26 UTC on 27
December, on 12 threads; record ``build/signoff-steps/20261227-055330``.
Commit a38e36d differs from b6d9889 only in documents, run records and the
key of the row in ``signoff/pending``, which no stage reads. The first
invocation's stages that had not ended (release 1.1's ECO patch stage and
release 1.2's shift round) had written no database, and make started them
again; every finished stage was found by its stamp and not built again.
``vmstat`` read 0% to 20% of the CPU time as stolen.

Stages that this invocation built, from ``stages.txt`` (the flow's own
elapsed time; the ECO rounds print none):

=======  ================================  ==========  ==========
Release  Stage (log)                       Ended       Elapsed
=======  ================================  ==========  ==========
1.1      1_1_yosys_canonicalize            06:11:27    0:04.32
1.1      1_2_yosys                         06:12:17    0:49.68
1.2      7_2_eco (shift round)             06:37:26    -
1.2      eco 6_report                      06:40:45    3:07.11
1.2      eco 6_1_merge                     06:41:12    0:08.29
1.1      7_0_clear_patch                   06:48:13    -
1.2      7_3_closure (closing round)       07:21:00    -
1.2      closure 6_report                  07:23:18    2:09.59
1.2      closure 6_1_merge                 07:23:40    0:06.41
1.1      7_1_clear_coupling                07:34:19    -
1.1      7_2_clear_shift                   08:04:45    -
1.1      6_report                          08:07:09    2:14.99
1.1      6_1_merge                         08:07:33    0:07.02
=======  ================================  ==========  ==========

(``stages.txt`` also lists the two logs of the SLVT check's failing case,
which the checks write beside the flow's.)

Release 1.2's rounds on the functional round's layout of this run:

==============================  ==========================  ==========================
Round                           Run 018                     Run 019
==============================  ==========================  ==========================
shift round, nets routed again  190                         194
shift round, routing            0 violations                0 violations (1,319, 198,
                                                            174, 1, 0)
closing round, before repair    -25.25 ps setup, bound      -25.28 ps
closing round, after repair     +20.18 ps                   +20.16 ps
closing round, changes          151 resizes (128 Vt),       135 resizes (112 Vt),
                                28 pin swaps, 1 clone       28 pin swaps, 1 clone
closing round, nets routed      399, 0 violations           362, 0 violations
==============================  ==========================  ==========================

The invocation ended with ``43 passed, 0 failed``: the flows of the three
releases, every own check with its failing case, and

::

    SIGNOFF PASS fse: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS fse-clear: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS fse-hash: 29 passed; not applicable: frozen, antenna, levels, faults, record

(``record`` is not applicable because ``--record`` writes the figures
instead of comparing them). Releases 1.0 and 1.1 wrote ``runs/signoff.csv``
rows equal to the committed ones; release 1.2's rows changed as below.
Release 1.1's restored coupling check passed (``COUPLING PASS``; func
setup at SS +5.5 ps at the bound, +11.5 ps alone; hold at FF +10.9 ps
func and +9.4 ps shift at the bound).

Release 1.2, run 018 against run 019 (sign-off, own checks):

=======================================  ================  ================
Reading                                  Run 018           Run 019
=======================================  ================  ================
setup, func SS                           +11.3 ps          +11.1 ps
setup, TT and FF                         +165.3, +230.9    +165.4, +231.0
hold, FF (every mode)                    +11.3 ps          +11.3 ps
power                                    38.354 mW         38.353 mW
wire length                              250,790 um        250,785 um
cells in the layout                      36,976            36,976
SLVT                                     1,548 (4.2%)      1,532 (4.1%)
clock skew, latency, clock-pin slew      93, 404, 53.1 ps  93, 404, 53.0 ps
coupling, func setup SS, bound / alone   +1.6 / +7.8 ps    +2.0 / +8.2 ps
coupling, func hold FF, bound            +10.0 ps          +10.5 ps
coupling, shift hold SS / FF, bound      +34.3 / +10.0 ps  +34.3 / +10.5 ps
``scan_en`` hold FF, bound / extracted   +31.3 / +32.3 ps  +31.3 / +32.3 ps
IR at 1.25 x peak, VDD / VSS             1.26% / 1.11%     1.26% / 1.11%
sign-off IR drop                         1.08%             1.08%
netlist bench                            12 of 12          12 of 12
=======================================  ================  ================

After the run
~~~~~~~~~~~~~

From the run's checkout and build, ``make hash-views-commit`` wrote
``views/1.2``: the LEF is unchanged and the three Liberty files changed in
their figures only (the clock-tree latency at SS by +0.15 to +0.26 ps, for
example), within the 1% that the sign-off's ``rebuilt`` check allows, which
passed in the run. ``make hash-layout-image`` wrote the pictures; the
layout picture came out unchanged and the congestion picture changed.
Those files, the run's ``runs/signoff.csv`` and the empty pending list are
commit 97ad9af. On the run's build, from a checkout of 97ad9af, ``signoff
run signoff/NAME.toml --release -j 5`` for the three configurations, side
by side, read::

    SIGNOFF PASS fse: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fse-clear: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS fse-hash: 30 passed; not applicable: frozen, antenna, levels, faults

with ``lock``, ``rebuilt`` (4 of 4 each) and ``record`` (21 of 21, 21 of 21
and 22 of 22) passing.

Release 1.2 is signed off by this run.
