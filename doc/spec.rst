Bakuri-FSE specification
========================

Bakuri-FSE is the receive flow steering engine of one 400 GbE port of a
multi-host SmartNIC. For every parsed packet header it picks the receive
queue, the virtual function (VF) and the rule, and it counts packets and
bytes per rule. The NIC carries two instances, one per port. The block is one
flat module, ``fse``, in ASAP7, clocked at 1.06 GHz (943 ps), with twelve
SRAM macros and about 29,000 synthesised standard cells (see Sizing).

Ports, descriptor and beat formats, table layouts and every ordering rule are
in the chapter *Bakuri-FSE interface*. The table-update protocol is in the
chapter *Table updates*, and the floorplan, power grid and integration rules
are in the chapter *Physical design*.

Function
--------

Descriptors arrive on a 256-bit AXI4-Stream input, at most one per cycle. A
``LOOKUP`` carries the destination MAC, the VLAN ID, the packet length and the
128-bit five-tuple flow key. Its decision leaves on the 64-bit AXI4-Stream
output, with the queue, VF, rule, hit flags and the 32-bit RSS hash.
Configuration travels in the same stream: ``INSERT`` and ``DELETE`` change
the flow table, ``WRITE`` loads the VF tables, the RSS indirection rows and the
Toeplitz secret, and ``READ_COUNTER`` returns a counter. Each descriptor
produces exactly one beat, in the order of acceptance.

A ``LOOKUP`` is resolved in three steps. The flow table, a dual-bucket cuckoo
hash table with a small stash, is searched for the key. The VF table, a
two-way set-associative table indexed by a hash of MAC and VLAN, is searched
for the destination. A flow hit gives the rule, the VF and either a direct
queue or RSS within the flow's VF. Without a flow hit the VF comes from the
VF table, or is 0. The queue is then read from the VF's 128-entry RSS
indirection table at the Toeplitz hash of the key.

Units
-----

=======================  =================================================================
Unit                     Work
=======================  =================================================================
``fse_ingress``          input register, credits, kind decode, bubbles, slot issue, reset sweep
``fse_key_builder``      cuckoo and VF index hashes, Toeplitz hash and its secret
``fse_vf_match``         VF key compare on both ways, VF action read
``fse_flow_match``       key compare on both ways and the stash, action select, INSERT and DELETE
``fse_insert_engine``    moves stash entries into the ways through bubble slots
``fse_counters``         packet and byte counters, read, add and write back with bypass
``fse_rss``              indirection read, lane and queue select
``fse_egress``           beat format, output register, 9-entry FIFO, credit return
=======================  =================================================================

Wrappers hold every macro and special cell: ``fse_sram_256x128``,
``fse_sram_256x32``, ``fse_sram_128x64``, ``fse_regfile_128x64``,
``fse_clock_gate``, ``fse_clock_mux`` and ``fse_reset_sync``. Each SRAM
wrapper holds its chip enable off in ``test_mode``, so scan shifting never
writes an array.

Memories
--------

==================  ======================  =====  ================================================
Table               Macro                   Count  Organisation
==================  ======================  =====  ================================================
flow keys           ``fakeram_256x128``     2      one per way, indexed by ``h0`` or ``h1``
flow actions        ``fakeram7_256x32``     2      one per way, action and valid bit
counters            ``fakeregfile_128x64``  4      packets and bytes, rules 0-127 and 128-255
VF keys             ``fakeram7_128x64``     2      one per way, valid, VLAN and MAC
VF actions          ``fakeram7_256x32``     1      indexed by way and VF index
RSS indirection     ``fakeram_256x128``     1      row ``{vf, hash[6:4]}``, sixteen 8-bit lanes
==================  ======================  =====  ================================================

The counter register files have separate read and write clocks, and both are
tied to ``clk``. The behavioural models of all four macro types are the
project's own (models/). The kit's model of the register file has other port
names than its abstract, and the kit's SRAM models OR a write into the old
word, so neither is used.

Pipeline
--------

Edge 1 is the edge at which a descriptor is accepted and captured in the
input register. An SRAM takes its address at an edge, and its data is
registered at the next edge.

====  ==============================================================================
Edge  Work
====  ==============================================================================
1     input register, kind decode
2     cuckoo and VF index hashes and the key registered
3     flow key, flow action and VF key SRAMs take their addresses, Toeplitz halves registered
4     SRAM data registered, Toeplitz hash done
5     key against both ways and the stash, action select, INSERT and DELETE decided,
      VF compare, VF action SRAM takes its address
6     VF action registered, counter read
7     decision VF, RSS SRAM takes its address
8     RSS row registered
9     lane and queue select, beat into the output register
====  ==============================================================================

A beat is taken at the edge after it enters the output register, so a
descriptor accepted at edge *A* with the output free leaves at edge *A* + 9.
The requirement allows ten cycles, and the tenth is margin.

Every descriptor kind passes through all nine stages, so beats leave in
order without reordering logic. A stage that a kind does not use carries it
unchanged. ``WRITE`` writes its table in the stage where lookups read that
table, which makes every write visible exactly to the descriptors accepted
after it.

Flow control
~~~~~~~~~~~~

The ingress holds a credit for every beat that the pipeline and the output
FIFO can still take. A descriptor takes a credit at acceptance, and its beat
returns the credit when it is taken on ``m_axis``. The number of credits
equals the round trip of one credit with the output free, that is the nine
cycles of latency plus the credit return delay. Fewer credits would lose
throughput, and more would let a standing backlog form after an output stall,
which would raise the latency of every later beat above nine cycles although
the output is free.

The output FIFO is sized to the credits. Ten credits allow ten beats past
the ingress, and while the output register holds one, the FIFO holds at most
nine. A beat reaches the egress only while the FIFO holds eight or fewer, so
the entry at the write pointer, which takes every arriving beat, never holds
an unread one. The FIFO therefore has nine entries. The output register loads
only when a beat enters it, and its ``m_axis_tuser`` bits are reset, so both
are known from reset on and the register does not toggle in idle cycles.

``s_axis_tready`` is a register. Its next value is computed from the credits
after this edge, from an engine bubble request one cycle ahead, from the
count of cycles since the last bubble, and from the kind field at the
``s_axis_tdata`` pins, so that a ``DELETE`` is followed by its two bubbles.
The pin is that register ANDed with the registered port enable of the reset
logic. An accepted descriptor never waits and the pipeline never stalls.

``m_axis_tready`` is the only input that is used in the same cycle. It loads
the output register and reads the FIFO. A registered ready would repeat or
lose beats at full rate.

Throughput
~~~~~~~~~~

The insert engine takes at most one bubble in every 16 cycles, counted from
the last bubble of either kind. A relocation needs at most 14 bubbles (one
read of both candidate buckets, a read and a swap for each of at most six
kicks, and the final write), or 224 cycles, and inserts arrive once per 256
headers, so the stash drains while moves succeed. With the output free and no
``DELETE``, at least 15 of every 16 cycles accept a descriptor, which is
937.5 per 1000. A ``DELETE`` costs its two bubbles, and they count against the
same spacing, so the engine yields to it.

Counters
--------

Rules are 8 bits. Each rule has a 64-bit packet counter and a 64-bit byte
counter, which wrap. A flow hit reads its rule's two counters at one edge and
writes the sums at the next, so the read, the add and the write back take one
cycle. A hit on the same rule in the next cycle takes the previous sum from a
bypass register instead of the stale array word. ``READ_COUNTER`` uses the
same read slot and sees every earlier update. The sweep after reset writes
zero into every counter.

From release 1.1 a ``READ_COUNTER`` with the clear bit set also writes. The
request carries bit 9 of the descriptor to stage 5 beside the rule and the
counter select. At edge 6 it reads the rule's two words as any read does, and
it registers which counter it clears. The sum path gives the words unchanged,
because a read adds nothing, and the returned beat is taken from the sums as
before. At edge 7 both words of the rule are written, the selected one as
zero and the other with its own value, so a clear is an update like a hit's.

A clear therefore joins the bypass. A hit or read on the same rule in the
next slot reads the array at the edge where the clear writes, so it takes its
operands from the bypass: the cleared counter as zero and the other counter
from the bypass register. Two slots later the array holds the cleared word.

=====  ================================================================
Edge   Counter work of a clearing read
=====  ================================================================
1      bits 9 and 8 and the rule captured with the descriptor
6      both words of the rule read, or taken from the bypass; clear flags registered
7      sums registered for the beat; selected word written as zero, the other unchanged
8      selected sum into the counter beat register
=====  ================================================================

A hit and a clear never write at one edge, since each slot writes at its own
edge 7. During the sweep no descriptor is accepted, so a clear waits for
``s_axis_tready`` and then finds every counter at zero.

Clocks, reset and test
----------------------

========  ===========  ==============================================================
Clock     Period       Use
========  ===========  ==============================================================
clk       943 ps       every register and macro in the functional mode
scan_clk  10 ns        every register in ``test_mode``, asynchronous to ``clk``
========  ===========  ==============================================================

``fse_clock_mux`` at the root of the tree selects ``scan_clk`` when
``test_mode`` is high. ``test_mode`` is static, so the mux never switches a
running clock. No transfer crosses between ``clk`` and ``scan_clk``, because
each mode clocks every register from one of the two, which ``test_mode``
selects at the root mux. Register groups with a common enable (configuration,
stash entries, FIFO entries, insert engine state) sit behind
``fse_clock_gate``, an integrated clock gate whose test enable is
``scan_en``. Every clock gate
whose group holds reset registers has the core reset in its enable, so a
gated group is clocked throughout reset.

``rst_n`` is sampled by ``clk`` in a two-stage synchroniser, so it asserts and
releases synchronously. One cycle after the synchroniser output falls, the
port enable register falls and closes both handshakes. One cycle after that,
the core reset asserts. The neighbours therefore see ``s_axis_tready`` and
``m_axis_tvalid`` change only at ``clk`` edges, and no transfer is accepted
while the logic behind a port is in reset. Control registers reset
synchronously, and data path registers have no reset. The minimum reset is
four ``clk`` cycles: two to pass the synchroniser with any phase of the
falling edge, one to close the handshakes and one for the core reset to act.
After release the ingress runs the initialisation sweep, 256 cycles that
write zero into every row of every table, and only then raises
``s_axis_tready``. In ``test_mode`` the synchroniser is bypassed, so the
tester drives the reset directly. ``scan_clk`` has no reset.

Scan
~~~~

Full scan replaces every flip-flop except the two synchroniser stages with a
scan flip-flop after the floorplan, and stitches eight chains by location,
balanced to within one flip-flop. The chains start at ``scan_in`` and end at
``scan_out``, which is held low while ``test_mode`` is low. The scan
flip-flops of the kit have an inverted output only, so the chains invert at
every stage. At about 6,000 flip-flops a pattern shifts in about 750 cycles,
7.5 us at 100 MHz.

Scan capture
~~~~~~~~~~~~

A capture cycle comes between two shifts. ``test_mode`` stays high,
``scan_en`` is low, and the tester gives one or more ``scan_clk`` pulses.
``fse_clock_mux`` still clocks every register from ``scan_clk``. With
``scan_en`` low each scan flip-flop takes its functional D input, and each
``fse_clock_gate`` passes a pulse only when its functional enable is high,
so a pulse moves the state that the shift loaded through the logic cone of
every scan flip-flop, as a ``clk`` edge would. The tester drives the inputs
and strobes the outputs, ``scan_out`` included, which shows the last
flip-flop of each chain. While ``test_mode`` is high, ``fse_reset_sync``
passes ``rst_n`` straight to ``port_enable``, so a low ``rst_n`` clears
``port_enable`` at the next pulse and sets ``core_reset`` at the one after.
The synchronous resets of the control registers are therefore exercised like
any other logic.

A capture cycle does not reach these parts:

* The SRAMs and register files. Each wrapper (``fse_sram_256x128``,
  ``fse_sram_256x32``, ``fse_sram_128x64``, ``fse_regfile_128x64``) ANDs its
  chip enables with ``~test_mode``, so no array is read or written. Logic
  whose only loads are macro inputs (addresses, write data, write and read
  enables) is therefore not observed. A macro that does not read keeps its
  last output word (the behaviour of the models in ``models/``), which the
  tester does not know. ``key_way0_4``, ``key_way1_4``, ``word_way0_4`` and
  ``word_way1_4`` in ``fse_flow_match``, ``entry0_4`` and ``entry1_4`` in
  ``fse_vf_match`` and ``row_8`` in ``fse_rss`` take that word directly.
  ``vf_6`` in ``fse_vf_match`` and ``packets_7`` and ``bytes_7`` in
  ``fse_counters`` take it through an AND with a scan flip-flop
  (``vf_hit_5``, ``use_low_6``, ``use_high_6``), which can mask it.
* The two synchroniser stages ``sync_meta`` and ``sync_out`` of
  ``fse_reset_sync``, which are plain flip-flops. They are clocked, but
  ``test_mode`` selects ``rst_n`` in place of ``sync_out``, so neither stage
  reaches a register.
* The ``clk`` input of ``fse_clock_mux``, which ``test_mode`` deselects.
* The scan inputs of the flip-flops, which ``scan_en`` low leaves
  unselected. The shift covers them.

Capture runs at the 10 ns of ``scan_clk``, so it shows stuck-at faults and
not whether a path meets 943 ps. Its timing mode is ``capture``
(``constraints/fse_capture.sdc``). No path in it has an exception. The SRAM
arcs stay timed, although their chip enables are held off. Release 1.2's
sign-off times this mode beside the functional and shift modes. The
sign-offs of releases 1.0 and 1.1 time func and shift only, and their shift
mode covers the same register paths, because the kit's scan flip-flops
check D and SI whatever SE is.

================  ====================================================================================
Setting           Value
================  ====================================================================================
clock             ``scan_clk``, 10 ns, uncertainty 28 ps setup and 8 ps hold
case analysis     ``test_mode`` 1, ``scan_en`` 0
input budget      ``s_axis_tdata``, ``s_axis_tvalid``, ``m_axis_tready``, ``rst_n``, ``scan_in``,
                  0 to 3 ns
output budget     every output, 0 to 3 ns
================  ====================================================================================

The port budgets count from the mean arrival of ``scan_clk`` at the
registers, as in the other modes. ``rst_n`` is timed as an input of
``scan_clk``, because the bypass takes it straight to ``port_enable``.
``scan_in`` keeps its budget and has no case analysis. It reaches only the
scan inputs that ``scan_en`` leaves unselected, but the kit's scan
flip-flops check setup and hold at the scan input whatever the scan enable,
so these paths are timed as in the shift mode.

``scan_en`` falls before each capture pulse and rises before the next shift,
so the tester changes it within the budget of its other inputs, 0 to 3 ns
after a ``scan_clk`` edge counted from the mean arrival at the registers.
The shift mode times it so, with no case analysis, to the ``SE`` pin of
every scan flip-flop and clock gate, at SS and FF, as extracted and with the
top level's bus at the bound. A fall at the start of that window then loads
no functional data on the last shift edge.

Timing budget
-------------

The budget holds at SS, 0.63 V, 100 C, with 5% on-chip variation on cells and
nets, 10% on the SRAMs (whose views are typical only) on their delays and on
their setup and hold checks, and 28 ps of setup uncertainty. The outside budgets of the ports count from the mean clock
arrival at the block's registers. Sign-off times them against that mean as a
number. Flow sessions with both corners loaded count from the register
nearest the mean instead, because an input delay can't differ by corner, and
that reading is the stricter one.

==================================================  ============================================
Path                                                Budget
==================================================  ============================================
header input to input register                      943 - 380 - 28 = 535 ps
output register to decision pin                     943 - 470 - 28 = 445 ps
``m_axis_tready`` to output register and FIFO read  943 - 470 - 28 = 445 ps
SRAM read to capture register                       about 240 ps (218 ps plus 10%) plus wire
key compare and action select (stage 5)             about 500 ps from registers
counter read, bypass, 64-bit add, write data        about 600 ps
hold at SRAM inputs, fast corner                    55 ps plus 8 ps uncertainty, about 30 ps of buffering a pin
==================================================  ============================================

Synthesis uses the flow's ABC area script (``ABC_AREA = 1``), which maps
with ABC's standard-cell mapper against the clock period and then sizes
gates, with LVT for flip-flops and clock buffers, RVT and LVT for logic, and
SLVT only where repair needs it. SLVT is held to 28% of the cells.

Sizing
------

Synthesis of the full RTL at the slow corner (run 002) gave 25,052 cells at
four stash entries and 30,136 at eight, with the twelve macros, so an entry
costs about 1,270 cells where the plan had 500. Each entry holds a 128-bit key
with its own comparator and a path into both ways. Even at eight entries the
design is about 18,000 cells under the first estimate of 48,000, because the
plan's buffers, inverters and enable muxes came out smaller than estimated.
``STASH_ENTRIES`` is therefore 8, the size within the allowed 2 to 8 that
comes nearest the plan. The planned size is corrected to about 29,000
synthesised cells at eight entries, and the cell ceiling of the
specification's limits is twice that, 58,000. The design is neither padded
nor cut to meet the first estimate. Every entry serves the function, because the stash
holds the inserts in motion and the entries of abandoned chains. The cell
count is reported as it comes out, and no logic is added to reach a size.

RTL freeze
----------

The RTL is frozen at commit 7d39db4. The routed design of that RTL (run 007)
meets 943 ps in the functional mode at every corner, and what the sign-off
run found after routing was in the flow (the scan enable's buffer tree and
hold on the tester's inputs), not in the RTL. The frozen RTL gives a core of
179.280 x 118.800 um in a die of 183.600 x 123.120 um (22,605 um2), at 54.00%
utilisation at the floorplan. From here on the RTL changes only for a reason
from a report, a review or a failing test, and the change names it.

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

=========================================  ====================================================================
Change                                     Reason
=========================================  ====================================================================
Output FIFO from 16 to 9 entries           At most nine beats wait in it at once (Flow control), so seven
                                           of the sixteen entries were never needed, and a mutant that loads
                                           the entry at the write pointer without a beat survived, because
                                           no input sequence could fill the FIFO.
Output register loads only on a beat,      The four-state reset check failed: ``m_axis_tuser`` stayed unknown
``m_axis_tuser`` reset                     for four edges after reset, because the register loaded unreset
                                           stage-8 data in every free cycle.
Stash entries take every INSERT's key      With the top level's bus on the reserved M7 tracks at coupling
and action, and turn valid only on a miss  factor 2, setup at SS missed by 33.0 ps at the stash clock gate
                                           enables and key selects, whose paths ran through the 128-bit key
                                           compare. A free entry's key has no effect, so the compare now
                                           sets only the valid bit.
=========================================  ====================================================================


Release 1.1
~~~~~~~~~~~

Release 1.1 adds the counter clear (Counters). Its RTL is release 1.0's with
``eco/clear-rtl.patch`` applied to a copy by ``make clear-src``, so ``rtl/``
stays release 1.0's and ``make signoff`` builds both. The change is taken
into release 1.0's final layout as a functional ECO (``flow/clear_patch.tcl``):
no new floorplan, placement, clock tree or routing from scratch.

=========================================  ====================================================================
Change                                     Reason
=========================================  ====================================================================
``READ_COUNTER`` bit 9 clears the counter  Software that reuses a rule for a new flow after a ``DELETE`` had
that it reads                              to keep a base value for each counter, and a separate clear after
                                           a read would lose the hits that arrive between the two.
=========================================  ====================================================================
