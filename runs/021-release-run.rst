021: the release run of the mended layouts
==========================================

The release run is ``make signoff`` from a clean checkout whose build
folder starts empty (chapter Sign-off of the README): release 1.0's flow,
its timing ECO and its grid via mend, release 1.1's functional ECO on
release 1.0's routed layout and its mend, release 1.2's flow, rounds and
mend in its patched copy, and the sign-off and every own check on the
three final layouts. It is the run that the row ``release-run`` of
``signoff/pending`` waits for. Where one session cannot hold it, the next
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

Where the run stood when this record was last written
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 07:07 UTC release 1.0's flow had written its routed layout
(``6_final``, 0 violations) and its functional ECO round
(``7_1_eco_coupling``) was running; release 1.2's detailed routing had
reached 0 violations and was writing its database. None of the mends,
checks or sign-off runs of the release run had started, so the run has
judged nothing yet. The
invocation goes on until the session ends; its own steps' records are in
``build/signoff-steps/20261228-022202``, and the next invocation, from a
clean checkout with ``build`` linked to the same folder, continues from the
stages that have ended.
