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
release 1.2, ECO ``7_1_coupling.odb``         differs: 445 nets routed again, 441 in run 018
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

Release 1.0's layout is compared with run 012's by the sign-off's
``rebuilt`` check, which this run has not reached. Files that carry a date
(GDS, SPEF) are not compared by checksum.

Where the invocation stood at the landing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Continuing
~~~~~~~~~~

The next invocation is ``SIGNOFF_ARGS=--record make signoff`` from a new
clean checkout of main with ``build`` linked to the same folder. Its flow
steps find the finished stages by content and build the rest; every check
and sign-off step runs again, since they are not stamped. A stage that this
invocation was running when the session ended has no database of its own
and starts again from its beginning. Its record will stand in this file as
the second invocation.
