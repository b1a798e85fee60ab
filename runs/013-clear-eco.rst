013: release 1.1, the counter clear as a functional ECO
=======================================================

Release 1.1 adds the clear bit of ``READ_COUNTER`` (specification, Counters;
interface, Counter read and clear). Its RTL, bench and reference model are
release 1.0's with ``eco/clear-rtl.patch`` and ``eco/clear-bench.patch``
applied to a copy. The layout is release 1.0's final database (run 012,
the timing ECO's ``6_final.odb``) with the change written into it by
``flow/clear_patch.tcl``, then the two timing rounds of release 1.0 run
again on it (``make clear``, flow variant ``clear``).

The ECO ran once, in the build of run 012 (a copy of it), from commit
f550b70 on 12 threads, from 11:18 to 13:43 UTC. Its inputs have kept their
content since, so the clean-checkout ``make signoff`` below found every
stage of both releases up to date.

Gate-level change
-----------------

The release's netlist has no names for its gates, so the change was read
from it first. The patched RTL, resynthesised with release 1.0's settings
(``make clear-synth``), has the same registers but for five:

==========================================  ==============================================
Register of the patched RTL                 In release 1.0's netlist
==========================================  ==============================================
``update_6`` (hit or clear)                 ``count_6``, same place, D from the new update
``use_bypass_packets_6``                    ``use_bypass_6``, D gated by ``~clear_packets_6``
``use_bypass_bytes_6``                      new
``clear_packets_6``, ``clear_bytes_6``      new
``operand_2[9]``                            same flop, D now selects descriptor bit 9 on a read
==========================================  ==============================================

The release's gate that feeds ``count_6`` gives ``~reset & count`` to the
write enables of both halves as well, so putting ``update = count | clear``
in its place makes a clear write like a hit with one OR gate. The old
bypass select reached 128 operand gates through buffers and inverters;
the script traced each gate's other input back to ``packets_7``,
``bytes_7`` or a counter array and moved the 64 byte gates, at their own
polarity, to the new select. The write data of the four register files
take one AND gate each ahead of their pins: 140 gates, because 12 bits of
the packet halves have hold buffers of their own. The three new flops are
scan flops, each stitched into a chain of 578 flops next to its nearest
neighbour, so the chains read 579, 579, 579, 578, 578, 579, 579, 579.

From the patch stage's log::

    [INFO FLW-0956] bypass select: 64 byte gates moved, 64 packet gates kept
    [INFO FLW-0959] 140 write data gates
    [INFO FLW-0964] chain lengths 579 579 579 578 578 579 579 579
    [INFO RSZ-0038] Inserted 17 buffers in 4 nets.
    [INFO FLW-0966] 152 cells added, 309 nets with changed pins
    [INFO FLW-0967] 326 nets rerouted after the functional ECO

The 152 cells are the three flops, the 140 write data gates and nine
gates of control. The script ends with its own copy of the legalise and
reroute steps of release 1.0's ``eco_route``, because it must also reroute
nets that only lost a pin, and release 1.0's ``eco_common.tcl`` stays as it
is; the timing rounds' make rules repeat release 1.0's with release 1.1's
paths for the same reason. Legalisation with every start cell locked moved only the
169 new cells (142.3 um in all). Detailed routing read 704, 144, 140, 3, 1,
1 and 0 violations.

Before the first run, release 1.0's counter loop was read on run 012's
final database at SS with the sign-off's parasitics: the write data had
+131 ps (packets) and +61.5 ps (bytes), the bypass select +299.5 ps, so one
gate after the adder fits. The design review (row 18) added that the clear
flags reach the write data through one gate and would miss hold at FF.

Timing rounds
-------------

The functional round (bus at 2 on late and 0 on early paths, both corners)
started from::

    worst slack max -24.26
    worst slack min -22.57
    0 | ... | -22.574 | -849.545 | u_counters.u_bytes_high.u_macro/wdata_in[14]

Setup missed on 13 endpoints led by ``m_axis_tready`` to
``u_egress.m_axis_tdata[59]``, the path on which release 1.0's round also
started, in the reference-register form of sessions with both corners
loaded, and two VT swaps mended it (+7.7 ps). Hold missed on 105 endpoints,
the write data pins behind the new clear flags, as the review foresaw; five
hold buffers mended them (+10.6 ps against the 10 ps margin). No clock leaf
was split, and 16 nets were routed again. The shift round added two hold
buffers and routed 4 nets again (hold +12.0 ps in the shift mode).

==================  ========  ==========  ==========  ================  ==============
Stage               UTC       Cells       Nets        Setup (session)   Hold (session)
                              added       rerouted
==================  ========  ==========  ==========  ================  ==============
patch               11:18     169         326         n/a               n/a
functional round    12:02     5           16          -24.3 to +7.7 ps  -22.6 to +10.6 ps
shift round         12:57     2           4           n/a               +12.0 ps (shift)
report and GDS      13:38
==================  ========  ==========  ==========  ================  ==============

The counter loop keeps its slack. On the final layout at SS with the
sign-off's parasitics (the ``func`` constraints and derates, in a session of
one corner), against release 1.0's final layout read the same way:

=========================================  ==============  ==============
Endpoint group                             release 1.0     release 1.1
=========================================  ==============  ==============
packet arrays' write data                  +131.0 ps       +137.4 ps
byte arrays' write data                    +61.5 ps        +68.0 ps
``bytes_7``                                +59.1 ps        +79.9 ps
bypass select (``use_bypass*_6``)          +299.5 ps       +213.7 ps
=========================================  ==============  ==============

Equivalence
-----------

On the functional round's database the sign-off's ``rtl`` check proved all
4,732 registers, 68 outputs and 1,278 macro inputs of the ECO's netlist
equal to the patched RTL. Its ``equiv`` check, against the resynthesised
patched RTL, proved all but two registers::

    error registers: 2 of 4632 registers' next states are undecided:
      u_key_builder.partial_low_3[0], u_key_builder.partial_low_3[24]

Both are Toeplitz XOR trees that the change does not touch. The ECO's
netlist keeps release 1.0's synthesis of them, and the resynthesis of the
patched RTL grouped these two differently, so the check's SAT sweep finds
no shared inner points and its fixed conflict limit (``&sat -C 50000``)
leaves them open. The miter that the check itself writes for the open
points (``equiv/abc.rest.aig``, 855 AND nodes) is proved by ABC's
``iprove``::

    build/signoff/fse-clear/equiv/abc.rest: i/o = 5606/ 4858  lat = 0  and = 855  lev = 19
    UNSATISFIABLE  Time =     1.27 sec
    EQUIV REST PASS

``make clear-equiv-rest`` repeats this after each sign-off, and ``make
clear-equiv-rest-bad`` shows it failing on two XOR trees that differ in one
product. The item stays open in ``signoff/pending`` as a limit of the
command, with this check standing in.

Sign-off
--------

``SIGNOFF_ARGS=--record make signoff`` ran from a clean checkout of commit
d3323ac (release 1.1's views committed) in a copy of the ECO's build, from
13:46:58 to 15:00:38 UTC, and ended ``28 passed, 0 failed``. Every stage of
both releases was up to date, so the run checked release 1.0 and release
1.1 as built.

=======================  ===================  ======  ====================================================
Step                     UTC                  Result  Notes
=======================  ===================  ======  ====================================================
flow, clear              13:46:58, 14:07:40   pass    every stage up to date
views, lef, coupling     13:47 to 14:00       pass    release 1.0, as run 012
ir, scan, xcheck, slvt   13:47 to 13:59       pass    release 1.0, as run 012
bench-netlist            13:47 to 14:37       pass    release 1.0, 12 of 12, 941.7 per 1000, 9 cycles
floorplan, signoff       13:50 to 14:07       pass    ``SIGNOFF PASS fse: 28 passed``
clear-views              14:07 to 14:11       pass    equal to the committed ``views/1.1``
clear-lef, -committed    14:11                pass    0 of 957 reserved tracks blocked
clear-coupling           14:11 to 14:21       pass    figures below
clear-ir                 14:07 to 14:18       pass    1.25% VDD, 1.14% VSS at 1.25 times peak
clear-scan               14:07 to 14:15       pass    8 chains flushed, 579 or 578 flops, 4,630 in all
clear-xcheck, -slvt      14:15 to 14:17       pass    synthesis and final netlists; 247 of 32,474 SLVT
clear-tb-bad             14:11 to 14:12       pass    319 and 4,694 errors on the two bad copies
clear-floorplan          14:12 to 14:13       pass    routed stage, 91 passed
clear-bench-netlist      14:07 to 15:00       pass    12 of 12 runs of the patched bench, 941.7 per 1000, 9 cycles
clear-signoff            14:13 to 14:31       pass    ``SIGNOFF OPEN fse-clear``, equiv open as listed
clear-equiv              14:31 to 14:32       pass    the leftover miter UNSATISFIABLE, and its bad case
=======================  ===================  ======  ====================================================

Two of release 1.1's lines remade the patched copy side by side at their
start (both ``clear-ir-report`` and ``clear-check-bench-netlist`` depend on
it, and the checkout's sources were newer than the copied build). Both
passed. ``make signoff`` now makes the copy once before the lines start.

Release 1.0 read::

    SIGNOFF PASS fse: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

with run 012's figures, rewritten unchanged into ``runs/signoff.csv``.
Release 1.1 read::

    OPEN  equiv        5 of 6 items passed, 826 s
    PASS  ir           2 of 2 items passed, 908 s
    PASS  gatesim      24 of 24 items passed, 964 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF OPEN fse-clear (not signed off): 28 passed; open: equiv; not applicable: lock, antenna, levels, faults, record

========================================  ========================  ========================
Figure                                    release 1.0 (run 012)     release 1.1 (run 013)
========================================  ========================  ========================
cells placed, synthesised                 32,301, 27,570            32,474, 27,987
registers                                 4,629                     4,632
cells added, removed, resized, moved      n/a                       179, 6, 2, 0
nets rerouted                             n/a                       435
setup at SS, TT, FF (func)                +12.8, +153.5, +224.7 ps  +15.0, +182.7, +241.8 ps
hold at SS, TT, FF (func)                 +34.3, +21.3, +11.7 ps    +33.6, +21.3, +12.0 ps
hold at FF (shift)                        +11.7 ps                  +12.0 ps
setup at SS with the bus at 2, bound      +9.4, +4.8 ps             +8.0, +5.5 ps
hold at FF with the bus at 0, bound       +12.0, +10.3 ps           +12.1, +10.9 ps
shift hold at the bound, SS and FF        +35.4, +10.7 ps           +35.4, +11.0 ps
power, peak workload                      37.903 mW                 37.920 mW
static drop at peak, VDD and VSS          1.07%, 0.95%              1.07%, 0.95%
drop at 1.25 times peak, VDD and VSS      1.25%, 1.14%              1.25%, 1.14%
clock skew, clock-pin slew at TT          59 ps, 46.2 ps            59 ps, 46.2 ps
SLVT                                      245 cells, 0.8%           247 cells, 0.8%
scan chains                               3 of 579, 5 of 578        6 of 579, 2 of 578
========================================  ========================  ========================

The worst setup path of release 1.1 at SS is ``u_key_builder.key_4[28]`` to
``u_insert_engine.entry_row1[7]`` (+15.0 ps). The ``m_axis_tready`` paths,
release 1.0's worst, gained from the functional round's two VT swaps.
The worst hold at FF is ``u_counters.rule_6[3]`` to a register file's write
address (+12.0 ps), a path that the change did not touch. With every
coupling capacitance of the block scaled as well as the bus's, beyond the
bound, setup reads -9.0 ps at SS and hold -25.3 ps at FF (release 1.0:
-20.0 and -25.0 ps), judged by no check.

Release sign-offs
-----------------

After the figures file was committed (40c0920), ``signoff run CONFIG
--release`` ran on the same build from a checkout of c7c7906 beside the
locked limits, one configuration at a time, ``-j 4`` each::

    SIGNOFF PASS fse: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF FAIL fse-clear (not signed off): 30 passed; failed: equiv; not applicable: antenna, levels, faults

Release 1.1's lock (1 of 1), record (21 of 21), rebuilt (4 of 4), frozen
(7 of 7) and goals (8 of 8) pass; at a release the pending list does not
apply, so the two undecided registers fail it. Release 1.1 is therefore not
signed off.

CI (``bash .ci/run`` from a clean clone with an empty HOME) passed 7 of 7
steps on d3323ac and on fccddbd, the function sign-off of release 1.1's
patched copy among them.

Not run or open
---------------

* No ``make signoff`` from an empty build folder has rebuilt both releases.
  From nothing it would take about 3 h 35 min (release 1.0's flow), 2 h 25
  min (the ECO) and an hour of checks, more than one session allows.
* ``equiv`` stays open as a limit of the command (``signoff/pending``).
* The readings beyond the bound and the top level's timing stay as for
  release 1.0.
