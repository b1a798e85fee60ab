021: the release run of the mended layouts
==========================================

The release run is ``make signoff`` from a clean checkout whose build
folder starts empty (chapter Sign-off of the README): release 1.0's flow,
its timing ECO and its grid via mend, release 1.1's functional ECO on
release 1.0's routed layout and its mend, release 1.2's flow, rounds and
mend in its patched copy, and the sign-off and every own check on the
three final layouts. It is the run that the row ``release-run`` of
``signoff/pending`` waited for. Where one session cannot hold it, the next
invocation of ``make signoff``, from a new clean checkout with the same
build folder, continues from the stages already built, found by the
content of their inputs.

First invocation
----------------

A clean clone of commit 95d3315, with ``build`` a link to an empty folder
(``/var/cache/release021/build`` on this machine),
``SIGNOFF_ARGS=--record make signoff`` from 02:22:02 UTC on 28 December, on
12 threads (``FLOW_THREADS``); its record is
``build/signoff-steps/20261228-022202``. Its inputs are those of every
stage of run 020.

The same cores served the end of run 020 (release 1.1's and 1.2's rounds,
mends, checks and sign-off in the development build) until 06:05 UTC.
The release run ran at the lowest CPU priority (``nice -n 19``), so that it
took the cores that the development build left, which changes no result at
a pinned thread count. A detailed route of this block takes up to 18 GB
and the machine has 47 GB without swap, so a watcher outside the project
stopped (``SIGSTOP``) each routing session of either build that started
while the memory that it would need was taken, and continued it once the
running ones had left room; the elapsed times below count the stopped
time. Up to the last reading below it had stopped none: each routing
session found its memory free when it started.

Stages
~~~~~~

From ``scripts/stage_times.py`` on the run's log folders (the flow's own
elapsed time), UTC on 28 December:

=======  ================================  ==========  ==========
Release  Stage (log)                       Ended       Elapsed
=======  ================================  ==========  ==========
1.0      1_1_yosys_canonicalize            02:22:17    0:04.82
1.2      1_1_yosys_canonicalize            02:22:21    0:06.83
1.0      1_2_yosys                         02:23:29    1:11.18
1.2      1_2_yosys                         02:23:42    1:19.87
1.0      1_synth                           02:24:02    0:23.18
1.2      1_synth                           02:24:14    0:22.99
1.0      2_1_floorplan                     02:28:47    4:20.42
1.2      2_1_floorplan                     02:34:47    10:01.66
1.0      2_2_floorplan_macro               02:34:59    5:12.02
1.2      2_2_floorplan_macro               02:35:12    0:24.26
1.0      2_3_floorplan_tapcell             02:35:24    0:23.64
1.2      2_3_floorplan_tapcell             02:41:52    6:38.47
1.0      2_4_floorplan_pdn                 02:42:04    5:37.84
1.2      2_4_floorplan_pdn                 02:42:26    0:31.64
1.0      3_1_place_gp_skip_io              02:42:43    0:22.55
1.2      3_1_place_gp_skip_io              02:47:33    4:57.31
1.0      3_2_place_iop                     02:47:37    4:53.14
1.2      3_2_place_iop                     02:48:42    1:07.47
1.0      3_3_place_gp                      03:22:12    34:33.63
1.2      3_3_place_gp                      03:23:18    34:34.88
1.0      3_4_place_resized                 03:23:59    1:38.25
1.2      3_4_place_resized                 03:25:12    1:46.05
1.0      3_5_place_dp                      03:25:37    1:36.48
1.2      3_5_place_dp                      03:26:48    1:34.15
1.0      4_1_cts                           03:30:13    4:09.53
1.0      5_1_grt                           04:08:32    38:08.77
1.2      4_1_cts                           04:12:50    45:32.75
1.2      5_1_grt                           04:57:53    44:39.26
1.0      5_2_route                         06:52:52    2:44:11
1.0      5_3_fillcell                      06:53:18    0:24.42
1.0      6_1_fill                          06:54:03    0:22.12
1.0      6_report                          06:57:09    3:02.06
1.0      6_1_merge                         06:57:38    0:07.77
1.0      7_1_eco_coupling                  running
1.2      5_2_route                         running
=======  ================================  ==========  ==========

The elapsed times are up to three times run 019's for the same stages,
since the run took only the cores that the development build left.

Does the layout repeat?
~~~~~~~~~~~~~~~~~~~~~~~

Every database that the run has written so far is byte-identical to the
same stage's in run 020's development build (``sha1sum`` of the ``.odb``):
``1_synth``, ``2_1_floorplan``, ``2_4_floorplan_pdn``, ``3_3_place_gp``,
``3_5_place_dp``, ``4_1_cts``, ``5_1_grt``, ``5_2_route``, ``5_route`` and
``6_final`` of release 1.0 (and its ``6_final.v`` and ``6_final.def``), and
``1_synth``, ``2_4_floorplan_pdn``, ``3_5_place_dp``, ``4_1_cts`` and
``5_1_grt`` of release 1.2.

Where the first invocation stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 07:07 UTC release 1.0's flow had written its routed layout
(``6_final``, 0 violations) and its functional ECO round
(``7_1_eco_coupling``) was running; release 1.2's detailed routing had
reached 0 violations. The invocation was stopped at about 07:45 UTC with
the session, while both releases' functional rounds ran; a stopped round
writes no database, so the next invocation ran them again from their start.

Second invocation
-----------------

The same clone, brought to commit 9c1bb7a by a fast-forward
(``git pull --ff-only``; the commits after 95d3315 change only the README,
two chapters, the run records, ``runs/runs.csv`` and ``signoff/pending``,
none of which a stage reads, so no built stage was redone), with
``build`` still linked to ``/var/cache/release021/build``:
``SIGNOFF_ARGS=--record nice -n 19 make signoff`` from 07:52:38 UTC on 28
December, 12 threads; record ``build/signoff-steps/20261228-075238``. The
same watcher ran beside it and stopped no routing session (each found its
memory free). Nothing else ran on the machine but the sign-off runs on the
development build listed in run record 020 (Release bars on the mended
layouts).

The project's root lies outside the folder that holds the locked limits,
so release 1.0's sign-off step read ``N/A lock: there is no
../shared/lock, so nothing was compared``. From about 10:45 UTC that folder was
linked beside the clone, and the sign-off steps of releases 1.1 and 1.2
compared the lock (``lock`` passed in both). The locked limits of release
1.0 were compared by ``signoff run signoff/fse.toml --release`` on the
development build's mended layout, which is byte-identical to this run's
(below).

Stages
~~~~~~

From ``scripts/stage_times.py`` on the run's log folders (the elapsed
column is the flow's own; '-' where the stage's script prints none), UTC
on 28 December:

=======  ==========================================  ========  ========
Release  Stage (log)                                 Ended     Elapsed
=======  ==========================================  ========  ========
1.0      ``base/7_1_eco_coupling`` (functional)      08:45:12  -
1.2      ``base/7_1_eco_coupling`` (functional)      09:18:51  -
1.0      ``base/7_2_eco`` (timing round)             09:40:25  -
1.0      ``eco`` report, GDS                         09:45:15  3:53.03
1.0      ``eco_grid/7_4_eco_grid`` (mend)            09:45:34  -
1.0      ``eco_grid`` report, GDS                    09:49:41  3:27.69
1.1      ``clear`` resynthesis (``1_2_yosys``)       10:19:55  1:01.59
1.2      ``base/7_2_eco`` (shift round)              10:22:53  -
1.2      ``eco`` report, GDS                         10:29:14  4:58.68
1.1      ``clear/7_0_clear_patch``                   11:18:11  -
1.2      ``closure/7_3_closure`` (closing round)     11:35:49  -
1.2      ``closure`` report, GDS                     11:40:23  3:34.53
1.2      ``closure_grid/7_4_closure_grid`` (mend)    11:40:43  -
1.2      ``closure_grid`` report, GDS                11:45:17  3:44.53
1.1      ``clear/7_1_clear_coupling`` (functional)   12:18:33  -
1.1      ``clear/7_2_clear_shift`` (shift round)     13:03:28  -
1.1      ``clear`` report, GDS                       13:07:37  3:20.47
1.1      ``clear_grid/7_4_clear_grid`` (mend)        13:07:55  -
1.1      ``clear_grid`` report, GDS                  13:11:25  2:46.57
=======  ==========================================  ========  ========

Steps
~~~~~

``scripts/signoff.sh`` keeps each step's command, start, end, log and
result. Steps, UTC:

============================  ========  ========  ======
Step                          Start     End       Result
============================  ========  ========  ======
``flow`` (release 1.0)        07:52:38  09:49:41  pass
``hash`` (release 1.2 flow)   07:52:38  11:45:17  pass
release 1.0's 13 lines        09:49:41  10:46:58  pass
``clear`` (release 1.1 ECO)   10:18:24  13:11:25  pass
release 1.1's 15 lines        13:11:25  13:50:04  pass
release 1.2's 15 lines        13:50:04  14:37:14  pass
============================  ========  ========  ======

The sign-off steps read:

- release 1.0 (``eco_grid``): ``SIGNOFF PASS fse: 28 passed; not
  applicable: lock, frozen, antenna, levels, faults, record``;
- release 1.1 (``clear_grid``): ``SIGNOFF PASS fse-clear: 30 passed; not
  applicable: antenna, levels, faults, record``;
- release 1.2 (``closure_grid``): ``SIGNOFF PASS fse-hash: 29 passed; not
  applicable: frozen, antenna, levels, faults, record``.

``--record`` left ``runs/signoff.csv`` unchanged by all three. The via
enclosure check passed on each final layout (``VIA ENCLOSURE PASS``, 0 of
66,799 V7 cuts missed, no miss on any rule) and saw the 67 V7.M7.EN.1
misses of 66,866 cuts on each routed layout before the mend; the IR
reports passed; the views built equal ``views/``, ``views/1.1`` and
``views/1.2`` byte for byte; the scan flush, four-state, SLVT, coupling and
netlist bench checks, each with its failing case, passed on the mended
layouts, which they had not read before.

Does the layout repeat?
~~~~~~~~~~~~~~~~~~~~~~~

Every database compared is byte-identical to the same stage's in run 020's
development build (``sha1sum``): release 1.0's ``eco/7_1_coupling``,
``eco/6_final`` (``.odb`` and ``.v``) and ``eco_grid/6_final`` (``.odb``
and ``.v``); release 1.1's ``clear/7_0_patch``, ``clear/6_final`` and
``clear_grid/6_final`` (``.odb`` and ``.v``); release 1.2's
``base/6_final``, ``eco/7_1_coupling``, ``closure/6_final`` and
``closure_grid/6_final`` (``.odb`` and ``.v``). The three final GDS files
differ from run 020's only in their time stamps: KLayout's ``LayoutDiff``
finds them identical (and finds the mended and the routed GDS of release
1.0 different). Release 1.1's resynthesised netlist differs from run 020's
only in the ``src`` attributes, which name the build folder.

Result
~~~~~~

The invocation ended at 14:37:14 UTC with ``46 passed, 0 failed``. All 46
steps passed: the three flows to their final, mended layouts, the
sign-off of each at ``SIGNOFF PASS``, and every own check with its failing
case. The release run that the row ``release-run`` of ``signoff/pending``
waited for is therefore made, and the row is gone. The row
``drc-via-enclosure`` stands: the sign-off's drc read 50 of the die's 247
windows in this run too, so the design is not signed off (README,
Status).
