011: make signoff from a clean checkout for release 1.0
=======================================================

``SIGNOFF_ARGS=--record make signoff`` ran from a clean checkout of commit
173f9fa with an empty build folder, from 21:25:48 to the sign-off's end at
01:44:45 UTC (4 h 19 min); the last step, the failing case of the netlist
testbench, passed after it. The flow ran on 12 threads.
For its first 1 h 50 min an ECO trial on run 010's routed database shared
the machine (four cores), which slowed detailed routing (1 h 43 min against
1 h 34 min in run 010).

Release 1.0 is not given: the sign-off fails on setup, by a cause that the
ECO's clock leaf split brought in (below), and on the committed views.

Changes against run 010
-----------------------

* Bench: ``scan_out`` is a plain net of the testbench module, and the class
  reads a copy written when it changes. Verilator 5.046 raised the trigger
  of the interface member at every write, and the netlist rewrote it each
  time its cone was evaluated, so the gate simulation of run 010 stopped at
  time zero (NBA region not converging). ``make tb-scan-out-bad`` shows
  that the check still fails on a ``scan_out`` that is not 0.
* ECO, functional round: register clock pins over 60 ps at the slow corner
  go behind a new BUFx12 at their centroid, with 25 ps more hold
  uncertainty in that round's repair for the leaf wire that the unrouted
  nets lack. Run 010's TT miss (63.1 ps, 7 pins) was the far end of a
  90 um leaf of ``u_rss.row_clk_5``.
* The netlist testbench runs three runs at a time, in a line of its own.

Flow
----

The routed database before the ECO repeats run 010's: detailed routing gave
the same violation counts per iteration (8746, 916, 626, 49, 7, 7, 0), so
run 010's base layout, and an ECO trial on it, stand for this run's. From
the ECO logs::

    [INFO FLW-0941] 8 pins of clknet_4_15_0_u_rss.row_clk_5 behind eco_clkbuf_0 at 149.015 104.049 um
    [INFO FLW-0942] 1 clock leaves split
    [INFO RSZ-0051] Resized 20 instances: 0 up, 0 up match, 0 down, 20 VT
    [INFO RSZ-0032] Inserted 12 hold buffers.
    [INFO FLW-0930] 87 nets rerouted after the ECO
    ...
    [INFO RSZ-0038] Inserted 91 buffers in 2 nets.
    [INFO RSZ-0032] Inserted 59 hold buffers.
    [INFO FLW-0930] 176 nets rerouted after the ECO

The functional round's repair ended at +7.86 ps setup and +10.11 ps hold
at the bound, as in run 010.

Steps
-----

====================  ==============  ======  ==========================================
Step                  UTC             Result  Notes
====================  ==============  ======  ==========================================
flow                  21:25 to 01:23  pass    to GDS, both ECO rounds
views                 01:23 to 01:26  pass    abstract equal to run 010's, timing models not
lef, lef-committed    01:26           pass    0 of 957 reserved tracks blocked
coupling              01:26 to 01:33  FAIL    func setup at SS, below
IR report             01:23 to 01:35  pass    and its failing cases
scan                  01:23 to 01:30  pass    eight chains, 578 and 579 flops
four-state check      01:30 to 01:31  pass    synthesis and final netlists
SLVT                  01:31           pass    245 of 32,301 cells, 0.8%
netlist testbench     01:23 to ...    pass    12 of 12 runs, 941.7 per 1000, 9 cycles;
                                              failing case passed (ended after 01:58)
floorplan             01:26 to 01:27  pass
sign-off              01:27 to 01:44  FAIL    26 passed; failed slack, rebuilt
====================  ==============  ======  ==========================================

Sign-off
--------

Passed, among 26 checks: gatesim (24 of 24: every run on the synthesis and
the final netlist from three random starts and all ones), power
(37.903 mW), ir (1.07% VDD, 0.95% VSS at peak), clocks (clock-pin slew at
TT 46.2 ps, 0 of 4,629 pins over 60), hold (func +11.7 ps, shift +11.0 ps
at FF), DRC, LVS, routing, electrical and every goal. Failed::

    FAIL  rebuilt      1 of 4 items passed
            fail views/fse_ss.lib: 5 entries differ from build/views/fse_ss.lib:
            fse/m_axis_tready/timing/rise_constraint/values (222.44063 against 179.44405), ...
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.012683 ns (at least 0), m_axis_tready to
            u_egress.m_axis_tdata[59]$_DFFE_PP_/D; 3 of 10249 endpoints miss, by 0.03058 ns in all

``rebuilt``: the committed timing models were run 010's. They were renewed
from this run's views (commit 4c2ad57), and ``signoff run
signoff/fse.toml --release`` on the same build from that commit passed
``rebuilt`` and failed ``slack`` (the same item) and ``record`` (the
figures file was still run 010's; it is now this run's). A last
``signoff run signoff/fse.toml -j 4`` on the same build from commit
637b310, with the setup miss in ``signoff/pending``, read::

    SIGNOFF OPEN fse (not signed off): 28 passed; open: slack; not applicable: lock, frozen, antenna, levels, faults

Diagnosis of the setup miss
---------------------------

The port budgets count from a reference register that the SDC helper picks
as the one nearest the mean clock arrival, at the moment the SDC is read.
Sessions on run 010's and this run's final layouts, each with its own
SPEF at SS and the functional SDC, read:

==============================  ===============================  ===========================
Layout                          reference register               m_axis_tready to data[59]
==============================  ===============================  ===========================
run 010                         ``u_rss.row_data_5[70]``         +37.2 ps
run 011                         ``u_flow_match.key_way0_4[72]``  -12.7 ps
==============================  ===============================  ===========================

The split moved eight pins' clock by about 21 ps, the mean arrival by
0.09 ps (349.15 to 349.07 ps), and that was enough to change the nearest
register among thousands at nearly the same arrival. The new reference
shares less clock path with the egress registers, so the late and early
derates on the unshared part cost about 50 ps on every ``m_axis_tready``
path; the timing models' ``m_axis_tready`` constraints moved by the same
amount. The ECO's repair had read the SDC before the split and timed
against the old reference (+7.86 ps), which is why it did not repair the
paths. ``make coupling`` fails from the same cause: -15.3 ps with the bus
at 2, -25.6 ps at the bound.

The fix is for the next run: the budgets must not hang on a near-tie. Two
ways follow from the reading, both changes to the flow's inputs: count the
budgets from the mean arrival as a number (the helper's
``mean_clock_arrival``) rather than from one register, or read the SDC in
the ECO only after the clock edits, so that repair and sign-off pick the
same register. Neither has run.
