012: make signoff from a clean checkout for release 1.0
=======================================================

``SIGNOFF_ARGS=--record make signoff`` ran from a clean checkout of commit
c542c0b with an empty build folder, on 12 threads, from 03:35:23 to
08:05:49 UTC (4 h 30 min; the sign-off step ended at 07:32:32, 3 h 57 min in). Beside it ran a sign-off of run 011's layout with
the new constraints (three jobs, 03:36 to 04:09), the CI of commit 22063d1
(a clean clone with an empty HOME, at the lowest priority, 04:09 to 04:43,
6 of 6 steps passed) and, once its own sign-off had ended, the release
sign-off below.

Every step passed, and the sign-off reads ``SIGNOFF PASS``. This is the
run of release 1.0.

Changes against run 011
-----------------------

Run 011 missed func setup at SS by 12.7 ps on three ``m_axis_tready`` paths.
Its record put the miss down to the port budgets' reference register, the
register that the SDC helper finds nearest the mean clock arrival, which
changed after the ECO's clock leaf split. A closer reading on run 011's
final layout, with its sign-off SPEF at SS, showed that the choice itself is
a near-tie and that the reference form costs the same on every register
near the mean. The thirty registers nearest the mean lie within 0.05 ps of
it. Timing the port paths against each of the ten nearest, and against the
mean as a number, read:

====================================  ==================  ===================
Port budgets counted from             ``m_axis_tready``   ``s_axis_*``
====================================  ==================  ===================
each of the ten registers nearest     -12.8 to -11.3 ps   +42.9 to +44.5 ps
``u_rss.row_data_5[70]`` (run 010's)  -1.9 ps             +74.5 ps
the mean arrival as a number          +12.8 ps            +68.6 ps
====================================  ==================  ===================

OpenSTA launches an input from a reference pin at that register's late
clock arrival and gives the path no reconvergence credit, so the register's
whole clock path is derated once late and once early against the capture
register. The budgets of the specification count from the mean arrival,
which the number gives exactly.

Two changes follow:

* Constraints: sign-off, and every session with one corner loaded, count
  the port budgets from ``mean_clock_arrival`` as a number. OpenSTA cannot
  give an input delay per corner, so sessions with both corners loaded (the
  flow's stages and both ECO rounds) keep ``at_mean_arrival``, the stricter
  reading. The flow's stages therefore time exactly as in run 011, and the
  layout is the same.
* Coupling analysis: each session reads the committed SDC of its mode after
  the parasitics, as sign-off reads it, and the parasitics again after it,
  rather than the integration SDC written by ``make views``. The integration SDC is now
  written with both corners loaded, so its port delays keep a reference
  register that holds at every corner.

The timing models are byte-identical under either form of the SDC, since
``write_timing_model`` sets the port delays aside. Run 011's record said
that the models moved with the reference register; they moved with the
layout.

Before starting the run, the new constraints were tried on run 011's final
layout (a copy of its build): ``make coupling`` passed, and ``signoff run``
passed every check but ``record``, whose figures file still held run 011's
setup slack.

Flow
----

The flow's stage metrics up to global routing equal run 011's, and
detailed routing gave the same violation counts per iteration
(8746, 916, 626, 49, 7, 7, 0). From the ECO logs::

    [INFO FLW-0941] 8 pins of clknet_4_15_0_u_rss.row_clk_5 behind eco_clkbuf_0 at 149.015 104.049 um
    [INFO RSZ-0051] Resized 20 instances: 0 up, 0 up match, 0 down, 20 VT
    [INFO RSZ-0032] Inserted 12 hold buffers.
    [INFO FLW-0930] 87 nets rerouted after the ECO
    ...
    [INFO RSZ-0038] Inserted 91 buffers in 2 nets.
    [INFO RSZ-0032] Inserted 59 hold buffers.
    [INFO FLW-0930] 176 nets rerouted after the ECO

These are run 011's lines, so the final layout is run 011's. The functional
round ends at +7.86 ps setup with the bus at the bound, as in run 011. Its
session has both corners loaded, so it times the ports against a reference
register.

Steps
-----

====================  ==============  ======  ==========================================
Step                  UTC             Result  Notes
====================  ==============  ======  ==========================================
flow                  03:35 to 07:10  pass    to GDS, both ECO rounds
cells                 07:10 to 07:11  pass
views                 07:11 to 07:14  pass    abstract and timing models equal run 011's
lef, lef-committed    07:14           pass    0 of 957 reserved tracks blocked
coupling              07:14 to 07:24  pass    figures below
IR report             07:11 to 07:22  pass    and its failing cases
scan                  07:11 to 07:18  pass    eight chains, 578 and 579 flops
four-state check      07:18 to 07:19  pass    synthesis and final netlists
SLVT                  07:19           pass    245 of 32,301 cells, 0.8%
floorplan             07:14 to 07:15  pass
sign-off              07:15 to 07:32  pass    SIGNOFF PASS, 28 passed
netlist testbench     07:11 to 08:05  pass    12 of 12 runs, 941.7 per 1000, 9 cycles; failing case passed
====================  ==============  ======  ==========================================

Sign-off
--------

The sign-off step (``signoff run signoff/fse.toml -j 6 --record``) read::

    SIGNOFF PASS fse: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``record`` wrote the figures file, which the later commit carries. Among
the checks: slack (36 of 36 items; setup +12.8 ps at SS on
``m_axis_tready`` to ``u_egress.m_axis_tdata[59]``, +153.5 ps at TT,
+224.7 ps at FF; hold +11.7 ps at FF in both modes, on
``u_counters.length_6[11]`` into an SRAM data pin), gatesim (24 of 24),
power (37.903 mW), ir (1.07% VDD, 0.95% VSS), clocks (slew 46.2 ps at TT,
port skew 37.8 ps at SS against 47.2), rebuilt (4 of 4), DRC, LVS and
routing. The lock is not applicable in the run's own checkout, which has no
locked limits beside it; ``signoff run signoff/fse.toml --release -j 8`` from commit ad5978e
(this run's sources with its figures file), in a checkout beside the
locked limits and on the same build, 07:33 to 07:56, read::

    SIGNOFF PASS fse: 30 passed; not applicable: frozen, antenna, levels, faults

with the lock 2 of 2 and ``record`` 21 of 21.

Figures
-------

Slacks in ps. Both runs have the same layout, so the changes come from the
constraints alone.

=======================================  ===========  ===========
Figure                                   run 011      run 012
=======================================  ===========  ===========
func setup at SS                         -12.7        +12.8
func setup at TT                         +136.7       +153.5
func setup at FF                         +211.7       +224.7
func hold at FF                          +11.7        +11.7
shift hold at FF                         +11.0        +11.7
coupling, review's case, setup at SS     -15.3        +9.4
coupling, review's case, hold at FF      +12.0        +12.0
coupling, bound, setup at SS             -25.6        +4.8
coupling, bound, func hold at FF         +10.3        +10.3
coupling, bound, shift hold at SS        -33.9        +35.4
coupling, bound, shift hold at FF        -19.2        +10.7
=======================================  ===========  ===========

The shift-mode misses at the bound in run 011 were port paths from the
tester's inputs, timed against the integration SDC's reference register.

Not judged by any check
-----------------------

* ``make coupling`` also scales every coupling capacitance of the block by
  ``read_spef`` (2 on late and 0 on early paths, every neighbour switching
  against its victim), beyond the bound: setup -20.0 ps at SS (9
  endpoints), hold -4.6 ps at SS and -25.0 ps at FF (211 endpoints). The
  check reports it and does not judge it.
* The flow's sessions with both corners loaded still time the port paths
  against the register nearest the mean, so the near-tie still decides
  which register they use. Sign-off no longer depends on it.
