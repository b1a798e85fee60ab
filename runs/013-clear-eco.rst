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
gates of control. Legalisation with every start cell locked moved only the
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
