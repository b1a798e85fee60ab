Verification
============

The testbench ``fse_tb`` drives the block through its ports alone and
checks every beat against the reference model ``fse_model``, which holds the
tables as the chapter *Bakuri-FSE interface* defines them. Every table is
loaded through in-band ``WRITE`` descriptors. ``make tb`` runs the twelve
runs of ``design.json`` under ``signoff run`` with coverage and mutants. Each
run stops at a watchdog of 40,000 ``clk`` cycles, and passes when its last
line is ``BENCH PASS``.

Every run checks the following:

* each beat equals the model's prediction, in the order of acceptance, and an
  ``INSERT`` of an absent key may answer ``OK`` or ``FULL``, after which the
  model follows the block's answer;
* a beat taken with the output free leaves exactly 9 cycles after its
  descriptor was accepted;
* ``s_axis_tready`` is low only in reset and the sweep, in the two bubbles
  of a ``DELETE``, in an engine bubble at least 16 cycles after the last
  bubble of either kind, or for missing credits;
* at most ten descriptors are outstanding, one for each credit;
* both handshakes and a valid beat change only at a rising edge of ``clk``,
  or of ``scan_clk`` in ``test_mode``;
* while ``m_axis_tvalid`` is low the output keeps the last beat, except in
  the three edges where a reset closes the port and takes hold, and
  ``m_axis_tuser`` reads 0 from then until the next beat, because the output
  register loads only when a beat enters it;
* ``scan_out`` is 0 while ``test_mode`` is low.

Runs
----

======================  ======================================================================
Run (``+test=``)        Content
======================  ======================================================================
``workload``            an ``INSERT`` forced into a six-kick move every 240 cycles, among
                        64-byte headers that all hit; throughput figure and power activity
``random``              every descriptor kind at random under random backpressure, from
                        seeds 1 and 2
``delete_lookup``       ordering cases TU1 to TU3 and TU8, ``DELETE`` then ``LOOKUP`` with and
                        without a move in progress
``delete_motion``       cases TU4 to TU7 and TU9, an abandoned chain, the engine order cases
                        below, 84 ``INSERT`` descriptors of a present key into the entry in
                        hand (see Insert of a present key), and a ``DELETE`` at 14 points of
                        a six-kick move
``fill``                both ways filled to 512 keys, first ``FULL`` at exactly 520; in
                        release 1.2 followed by the service run (see Flows of one service)
``counters``            hits on one rule in consecutive cycles, ``READ_COUNTER`` right after a
                        hit, rules 0, 127, 128 and 255
``writes``              ``WRITE`` of each table during traffic
``credits``             output stalls of 1 to 150 cycles, and a full FIFO with its write
                        pointer at each of the nine entries (see Output FIFO)
``reset_phase``         ten resets of 4 to 7 cycles at phases across the ``clk`` period, in
                        mid-traffic, then the backlog and random-state resets below
``reset_stash``         resets over a full stash, during a move and with beats waiting,
                        twelve first-cycle cases below, then the ``test_mode`` session
``churn``               one ``INSERT`` and one ``DELETE`` per 256 descriptors, held to the
                        lowest throughput that the bubble rules allow
======================  ======================================================================

Reset
-----

The chapter *Bakuri-FSE interface*, section Reset, gives what the bench
checks after every reset: no transfer while the port is closed, every
descriptor in flight and every beat waiting dropped, ``s_axis_tready`` low
through the 256-cycle sweep, and every table, counter, stash entry and the
secret at their reset values afterwards. The block has one reset and no
transfer between clocks in the functional mode, so every case below is a
reset of ``rst_n`` alone.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - What is driven and checked
   * - in mid-traffic, with descriptors in the pipeline and beats waiting
     - ``reset_phase``
     - Three resets of 4, 6 and 8 cycles. ``rst_n`` falls in the low phase of
       ``clk`` once a descriptor was accepted in the last four edges and two
       beats wait, with 30 to 59% output ready, and the output stalls until
       the reset takes hold. Each reset must drop at least one descriptor in
       the pipeline and one beat in the egress. Traffic is offered through the
       reset and for 210 cycles after the sweep, and every beat is checked.
   * - first cycle after the reset
     - ``reset_stash``
     - Twelve resets of 4 to 6 cycles. A descriptor of each kind is at the
       pins from the moment ``rst_n`` rises, and again first in the cycle where
       ``s_axis_tready`` rises. It must be taken at the first edge with
       ``s_axis_tready`` high, and its beat is checked. An ``INSERT`` there
       must answer ``OK``. Traffic held through the other resets of
       ``reset_phase`` is checked the same way.
   * - minimum length and longer, from a random state
     - ``reset_phase``
     - Eight resets of 4, 4, 4, 4, 5, 9, 33 and 300 cycles at random phases.
       Random traffic of every kind under 40 to 100% output ready runs for 30
       to 329 cycles, and the reset comes while it runs or just after it
       stops. After the sweep eight ``INSERT`` descriptors back to back must
       answer ``OK``, earlier keys miss, counters read 0, a ``DELETE`` of an
       earlier key answers ``NOT_FOUND``, and decisions come from zeroed RSS
       rows and the reset secret.
   * - phase of ``rst_n``
     - ``reset_phase``
     - Ten resets of 4 to 7 cycles in mid-traffic, with ``rst_n`` falling from
       1 ps after a rising edge of ``clk`` to 1 ps before the next.
   * - full stash, move in progress, beats waiting
     - ``reset_stash``
     - Resets of 4 cycles over a full stash with the engine kicking, during a
       six-kick move, and with the output stalled.
   * - ``test_mode``
     - ``reset_stash``
     - The session below, with ``rst_n`` acting directly.

In runs of ``reset_phase`` with ``+seed=1`` to ``+seed=10`` the three
mid-traffic resets dropped 1 to 5 descriptors in the pipeline and 4 to 9
beats in the egress.

Output FIFO
-----------

Ten credits allow one beat in the output register and nine in the FIFO. The
``credits`` run checks after every stall of 64 cycles or more that ten
descriptors are outstanding, all ten beats have reached the egress and
``s_axis_tready`` is low, so the FIFO is full and its write pointer stands at
its head. The bench counts the beats that enter the FIFO rather than the
output register, which gives the write pointer modulo nine. Ten stalls of 24
cycles, each followed by one cycle of ready, move the write pointer on by one
entry each, so the FIFO is full once with the write pointer at every entry,
and the bench fails if one is missed. Every beat that leaves afterwards is
checked against the model.

Test mode
---------

The ``reset_stash`` run ends with a session in ``test_mode``, in which
``scan_clk`` (10 ns) clocks every register, ``rst_n`` bypasses the
synchroniser and no SRAM or register file is enabled. Both clocks are low
whenever ``test_mode`` changes, so the root clock gets no extra edge. The
session checks that:

* ``s_axis_tready`` falls at the first ``scan_clk`` edge that samples
  ``rst_n`` low, and rises after the sweep on ``scan_clk`` (259 edges after
  release);
* status beats of ``WRITE`` and reserved descriptors leave 9 ``scan_clk``
  cycles after acceptance, and no port moves at a falling ``scan_clk`` edge;
* after ``test_mode`` falls, with no reset in between, every flow, VF entry,
  RSS row and counter reads as before the session, although the sweep, four
  ``WRITE`` descriptors of each SRAM table and an engine write into flow way 0
  ran in ``test_mode``. The secret is a register and returns to its reset
  value.

Outside the session every run checks that ``scan_out`` is low. The session
does not shift, because the RTL has no scan flip-flops. The chains are
checked on the netlist by the scan flush (``make check-scan``).

``scan_out`` is a plain net of the testbench module, not a member of the
interface, and the class reads a copy that the module writes when the net
changes. Verilator 5.046 raises the trigger of an interface member that a
class reads at every write, changed or not, and on the final netlist the
logic that writes ``scan_out`` was evaluated again by that trigger, so the
gate simulation stopped at time zero with the NBA region not converging.
``make tb-scan-out-bad`` builds the RTL with ``scan_out`` tied to ``0x5a``
and requires the ``workload`` run to fail with the ``scan_out`` error.

Decision beats inside the session are checked for their kind only, because
their fields come from SRAM outputs that hold their last read. Every key has
reached the ways before the session, because the reset in ``test_mode``
empties the stash. The last lookup before the session reads two invalid
flow action words, which the engine reads again in ``test_mode`` and so
places its ``INSERT`` in way 0.

The testbench module writes ``test_mode`` itself, because Verilator does not
evaluate a netlist's logic that depends on ``test_mode`` alone again when the
class writes the pin through its virtual interface. For the same reason the
netlist testbench (``make check-bench-netlist``) places the gate netlist under
a shell (``tests/netlist_shell.sv``) whose process copies every other pin the
class writes. In the routed netlist the scan mux of the chain 0 head
``u_ingress.data_1[7]`` reads ``s_axis_tdata[7]``, ``scan_in[0]`` and
``scan_en`` alone, so without the shell that register keeps the value it had
at time zero.

Engine order
------------

The chapter *Table updates* fixes the order in which the engine serves the
stash. The ``delete_motion`` run holds it to that order with three cases:

* For each stash entry *e*, *e* keys that move with a read and a final write
  fill entries 0 to *e* - 1, and a key K in entry *e* kicks its way 0
  occupant. The case must take 2\ *e* + 4 engine bubbles. K is looked up in
  every slot, including the one whose stage 5 compares the stash at the edge
  where entry *e* takes the occupant in place of K.
* Once every entry has been served, eight ``INSERT`` descriptors back to back
  must all answer ``OK``.
* The engine picks X in entry 0 and X is deleted, so the engine's read finds
  the entry empty and its pointer moves to entry 1. Z refills entry 0 one
  slot before that read bubble, and Y in entry 1 must be served before Z. This
  order takes 5 engine bubbles and the other order 7.

Insert of a present key
-----------------------

Every ``INSERT`` writes its key and action into the lowest free stash entry,
which turns valid only for an absent key (chapter *Table updates*). The
``delete_motion`` run aims that write at the entry in hand after a ``DELETE``
of its key has emptied it, or at two of the points after the engine's final
write has. Each trial starts with an empty stash, so the entry in hand
is entry 0. K moves with a read and a final write. J finds P in way 0 and Q
in way 1 and kicks P, so after the swap P is the entry in hand until its own
final write into way 1. A ``DELETE`` of the entry in hand comes at one of the
14 points below, where *b* is the slot named.

==========================================  ==========================================================  =======
``DELETE`` at                               Engine at the ``DELETE``                                    Bubbles
==========================================  ==========================================================  =======
*b* + 1 for the ``INSERT`` of K             entry picked at the ``DELETE``'s edge 5                     1
*b* + 1, 2, 3 for K's read bubble           read bubble granted, data not yet registered                2
*b* + 4 for K's read bubble                 read data held                                              2
*b* + 15 for K's read bubble                read data held, and the ``DELETE`` keeps the final write    2
                                            from its grant
*b* + 1 for K's final write bubble          K in way 0 and the entry cleared by the engine              2
*b* + 1, 2, 3 for J's swap bubble           the entry takes P at edge *b* + 3                           3
*b* + 1, 4, 15 for P's read bubble          as for K                                                    4
*b* + 1 for P's final write bubble          P in way 1 and the entry cleared by the engine              4
==========================================  ==========================================================  =======

An ``INSERT`` with action B of a present key (Y for K, J for P) follows at
*D* + 3, *D* + 14, 15, 16, 17 or 19 for the ``DELETE`` at *D*, so there are 84
trials. *D* + 3 is the first slot after the ``DELETE``'s bubbles. Where the
move still has a bubble after the ``DELETE``'s point, the engine's next read
of the emptied entry comes in the bubble at *D* + 18, and the other slots
place the ``INSERT``'s stash write at edges 1, 2, 3, 4 and 6 of that bubble. Edge 5
cannot be reached, because the ``INSERT`` would need the bubble's own slot.
Each trial checks that:

* every beat equals the model's, the first ``INSERT`` and the ``DELETE``
  answer ``OK``, the ``INSERT`` of the present key answers ``EXISTS``, and so
  does the same ``INSERT`` again after the engine's read;
* lookups in every free slot give the present key action A alone and miss
  the deleted key, and every other key of the trial hits or misses as the
  model holds it;
* the trial takes exactly the engine bubbles in the table, and the read of
  the emptied entry comes at *D* + 18 and ends the move.

After the last trial eight ``INSERT`` descriptors back to back must all
answer ``OK``, so no stash entry was left valid. The trials take 7,418 cycles,
and the run takes 31,479 cycles, against 23,918 before.

Four copies of the RTL of commit 1c22a6b were run with this bench and with
the bench of that commit, which has no such trials (``signoff run
signoff/fse.toml --only design,bench -j 2``). Each copy changes the stash of ``fse_flow_match`` alone,
except the third, which also takes ``engine_request`` into it.

=================================================  =================  =================  ===================
Copy                                               Runs failing,      Runs failing,      ``delete_motion``
                                                   bench without      this bench         with this bench
                                                   the trials
=================================================  =================  =================  ===================
``EXISTS`` write sets the entry valid              6 of 12            7 of 12            1,275 errors
that, only into the entry named by ``entry``       3 of 12            4 of 12            1,079 errors
that, only while ``engine_request`` is high        1 of 12            2 of 12            1,079 errors
entry rows loaded on every ``INSERT`` write        0 of 12            0 of 12            passes
=================================================  =================  =================  ===================

In every failing copy the first error comes in the first trial, where a
lookup of Y returns rule 3 and queue 3, the OR of actions A and B.
``delete_motion`` without the trials passes on all four copies. The third
copy sets the valid bit only in the situation of the trials, and of the
other runs only ``random`` with ``+seed=2`` catches it, with lookups that
return the OR of two actions.

The fourth copy selects the rows of the entry in hand with every ``INSERT``
write instead of ``stash_fill``, which the chapter *Design review* (second
review) names as an alternative. A probe of the engine's read rows in a copy
with and without the change showed the rows differing in 12 reads, exactly
the trials whose write lands at edge 2 of the read bubble, and each of those
reads found the entry free. No port can therefore tell the two selects
apart.

Churn bound
-----------

The ``churn`` run compares its throughput with the lowest figure that the
bubble rules allow: 256 descriptors with a ``DELETE`` take at most
256 + 2 + 17 cycles. The bound sums the per-cycle rules, so a design that
breaks it also breaks a per-cycle check. ``make tb-churn-bad`` shows the bound
itself failing on a copy of the RTL in which every engine bubble holds
``s_axis_tready`` low for a second slot.

=========================  ======================  ===================
Design                     ``churn_throughput``    Lowest allowed
=========================  ======================  ===================
RTL                        952.4 per 1000          930.7 per 1000
second slot per bubble     916.6 per 1000          930.7 per 1000
=========================  ======================  ===================

The bad copy also fails 874 per-cycle checks, and its run ends with
``BENCH FAIL``.

Mutants
-------

The draw follows the text of the RTL, so the RTL of commit 0e457f6 (a 9-entry
output FIFO, an output register that loads only on a beat, and stash entries
that take every ``INSERT``'s key) draws other mutants than the frozen RTL. On
that RTL, ``signoff run signoff/fse.toml --only design,bench,mutants -j 2``,
and the same with ``--seed 2``, give:

==========================  ========================  ===================================
Draw                        Bench of commit 1f2d6cf   Bench with the reset and FIFO cases
==========================  ========================  ===================================
default, all modules        30 of 30                  30 of 30
default, control logic      20 of 20                  20 of 20
``--seed 2``, all modules   26 of 30                  26 of 30
``--seed 2``, control       20 of 20                  20 of 20
==========================  ========================  ===================================

The bar is 26 of 30 and 14 of 20, so both draws pass. In the second draw the
prover shows two more mutants to change no output, and they are replaced.
On the frozen RTL the second draw had caught 25 of 30. Its survivor in FIFO
entry 12 went with the seven entries that no beat could reach, and the
``credits`` run now fills the FIFO with the write pointer at every entry (see
Output FIFO), so a load of that entry without a beat fails the run (shown on
copies of the RTL for entries 0, 4 and 8).

The four survivors of the second draw change no output that any input
sequence within a run reaches. The prover leaves them undecided within its
time:

======  =====================================================  ==============================================================
Number  Change                                                 Why no run can catch it
======  =====================================================  ==============================================================
1       bit 62 of output FIFO entry 7 stuck at 0               only a counter beat of at least 2\ :sup:`62` sets that bit.
                                                               Counters start from 0 after the sweep and a hit adds at most
                                                               65,535 bytes, so it takes over 7 x 10\ :sup:`13` hits
22      way data registers load in every cycle                 the extra loads follow a ``DELETE`` clear or the sweep, in
                                                               slots with no descriptor in stage 5 and no engine read, and
                                                               every later slot loads its own read
26      bit 4 of the entry in hand cleared while the engine    the engine picks its entry again before a read uses it
        idles with an empty stash
28      the wrapped half of the serving order takes entry 6    that candidate can win only when no entry is valid, and the
        as valid                                               pick is then unused
======  =====================================================  ==============================================================

Coverage
--------

Before the ``test_mode`` session the runs left three points uncovered:

=====================================================  =====================================================================
Point                                                  Answer
=====================================================  =====================================================================
``fse_clock_mux``: ``scan_clk`` arm of the root mux    covered by the ``test_mode`` session
``fse_reset_sync``: ``rst_n`` arm of the bypass        covered by the ``test_mode`` session
``fse_insert_engine``: ``default`` arm of the phase    excluded in ``signoff/fse.toml``: the phase is reset to ``IDLE``
case                                                   and every arm assigns one of the five enumerated codes
=====================================================  =====================================================================

With the session and the exclusion, the runs cover 480 of 480 lines and 165
of 165 branches (``signoff run signoff/fse.toml --only design,coverage``,
commit 23f0ce4), against 480 of 482 and 163 of 166 before.
On the RTL of commit 0e457f6, with the reset and FIFO cases, the same command
gives 487 of 487 lines and 171 of 171 branches.

Release 1.1
-----------

Release 1.1 runs the same twelve runs from its own copy of the bench and the
reference model (``eco/clear-bench.patch``), on its own copy of the RTL
(``eco/clear-rtl.patch``), both made by ``make clear-src``. The model zeroes
the counter that bit 8 selects when it commits a ``READ_COUNTER`` with bit 9
set, and predicts the returned value from the counter before the clear.

The ``counters`` run adds 472 trials, each of which clears both counters of
its rule, adds two hits and then places every event at a planned cycle. A
trial fails if an event is accepted late. Once the trial ends, every hit must
appear in exactly one clearing read or in the final plain read of both
counters, and the model checks every beat as well.

=============================================  ===========================================================
Trials                                         Cases
=============================================  ===========================================================
ten patterns, spacings 0 to 10                 hit then clear, clear then hit, three hits through the
                                               bypass then a clear and the reverse, hit-clear-hit,
                                               hit-clear-hit-clear, two clears back to back, a clear,
                                               a plain read and a clear of the other counter, plain
                                               reads around a clear, a clear of each counter
rules 5 and 200, both counters                 low and high half; the gap cycles are idle, hits on the
                                               same row of the other half, hits on another rule of the
                                               same half, or misses
rules 0, 127, 128, 255                         first and last rule of each half
rules 99 and 230                               never hit
rule reuse                                     ``DELETE``, ``INSERT`` of a new flow with the same rule,
                                               a hit, both clears
sweep                                          a clear held at the pins through the sweep and one at
                                               the first ready cycle, each accepted at the sweep's end
                                               and returning zero
=============================================  ===========================================================

The random traffic of every run sets bit 9 on one ``READ_COUNTER`` in three,
with random bits 252 to 10, so ``random``, ``credits``, ``reset_phase`` and
``reset_stash`` clear too, and ``reset_stash`` makes both of its first-cycle
``READ_COUNTER`` descriptors clearing reads. The ``counters`` run sends 1,714
clearing reads and grows from 2,965 to 21,138 cycles, and the twelve runs
from 122,512 to 140,641.

In a copy of the project with both patches applied to ``rtl/`` and ``tb/``,
``signoff run signoff/fse.toml --only design,bench,coverage,mutants -j 4``
(and ``--seed 2`` for the second draw) gave, on the bench patch as committed:

======================  ==============================================
Check                   Result
======================  ==============================================
bench                   12 of 12 runs pass, 941.7 per 1000, 9 cycles, churn 952.4 per 1000
coverage                492 of 492 lines, 175 of 175 branches
mutants, first draw     30 of 30, control 20 of 20
mutants, ``--seed 2``   26 of 30 (two proved equivalent), control 20 of 20
======================  ==============================================

The four survivors of the second draw are those of release 1.0's list above
(``fse_egress`` stored bit 62, ``fse_flow_match`` ``read_3``, and two in the
insert engine's pick logic); release 1.0's bench leaves the same four on the
patched RTL.

``make clear-tb-bad`` builds two copies of the patched RTL, one whose clear
leaves the bypass and one whose clear writes nothing, and the ``counters``
run must fail on each. It reads 319 and 4,694 errors, the first on a clear
followed by a hit in the next cycle, which returns the hit twice.

Equivalence of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off compares release 1.1's final netlist with the patched RTL in two
ways: ``rtl`` against the RTL itself, and ``equiv`` against a synthesised
reference (``files.synth``). Release 1.1's reference is the patched RTL
resynthesised incrementally, as an ECO flow keeps the unchanged part of a
design: ``make clear-equiv-reference`` runs ``scripts/equiv_reference.py``,
which takes the fan-in cone of every endpoint of ``u_counters`` (the module
that the patch changes; the patch's one line in ``fse.sv`` is a port of
``u_counters``) from the resynthesis of the patched RTL with release 1.0's
settings (``make clear-synth``), and the cone of every other endpoint and of
each output from release 1.0's synthesis of the same, unchanged RTL.
Endpoints are flip-flops, latches, clock gates and memories; their names and output
nets are the resynthesis's, and logic that both halves read is copied into
each. The script stops on any line it does not parse, a cell without
Liberty, a net without a driver or with two, and an unchanged endpoint that
is missing from release 1.0's synthesis or is another cell there; Yosys then
reads the result with ``check -assert``. On release 1.1 it takes 304
endpoints and 1,703 gates from the resynthesis and 4,362 endpoints, 76
output bits and 21,549 gates from release 1.0's synthesis, 27,918 cells in
all.

Against the flat resynthesis, as in run 013, ``equiv`` proved 4,630 of 4,632
registers and left two Toeplitz registers of the key builder,
``partial_low_3[0]`` and ``[24]``, undecided: the resynthesis maps the
unchanged key builder again and groups their 64-input XOR trees otherwise
than release 1.0's synthesis, whose gates the ECO's netlist keeps, and the
check's conflict limit is fixed (``patience = 4`` leaves it at 50,000 and
gave the same two points). Against the incremental reference the unchanged
logic meets its own synthesis and the ECO's hand-written gates in
``u_counters`` meet the resynthesised ones; ``equiv`` passes 6 of 6 items
(run record 014). ``gatesim`` runs the patched bench on the reference too,
24 of 24 runs passing, so the reference is checked against the patched
bench and the model as well as against the final netlist.

``make clear-equiv-reference-cases`` (in CI) runs the script on two small
netlists in ``tests/cases/equiv_reference``: the reference must take the
unchanged register's cone from the first and the changed one's from the
second, line for line as ``expected.txt`` gives, and a first netlist
without the unchanged register must be refused.

Flows of one service
--------------------

Release 1.2's bench adds the service run, which the fill run starts after
its own check, a reset and the sweep (``+test=fill +then=service``), since
the sign-off allows twelve runs. ``m_axis_tready`` is held high. Every key
equals one random base key but for the source address ``[127:96]`` and the
source port ``[63:48]``, which are random: the flows of many clients to one
service. The run inserts one key, then sends ``LOOKUP`` descriptors of the
keys already present until ``s_axis_tready`` has stayed high for 40 cycles
(600 cycles at most), so that the engine has placed the key, and so on until
an ``INSERT`` answers ``FULL``. It fails when fewer than 200 flows are then
present, and gives their count as the sign-off figure
``bench_service_flows`` (a goal of release 1.2's configuration).

``make hash-service`` builds the bench on copies of the RTL with 8 and 2
stash entries and runs the service run alone with seeds 1 to 6; every run
must pass. ``make hash-service-bad`` does the same with release 1.1's
``fse_pkg`` and reference model, whose flow indices reach 8 rows of way 1
for these keys, and every run must fail on the count alone.

``tests/hash_rank.tcl`` builds both index matrices from the section Hashes
and checks rank 8 for each and 16 together on the whole key, on every
aligned 16-bit word and on every pair of bytes, and rank 8 of each way on
every byte (179 ranks). ``make hash-rank-bad`` must see it reject release
1.1's matrices, the first definition of release 1.2 (each word's bytes
rotated, which fails 56 byte pairs), two equal ways and a repeated row.

