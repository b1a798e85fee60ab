Bakuri-FSE interface
====================

The block ``fse`` takes one parsed header descriptor per cycle on a 256-bit
AXI4-Stream input and returns exactly one 64-bit beat on a 64-bit AXI4-Stream
output for every descriptor it accepts, in the order of acceptance. Every port
is synchronous to ``clk`` except the scan and reset pins noted below.

Ports
-----

=================  ===  =====  =====  ==========================================================
Port               Dir  Width  Side   Function
=================  ===  =====  =====  ==========================================================
``clk``            in   1      south  core clock, 943 ps
``rst_n``          in   1      south  reset, active low, sampled by ``clk`` (see Reset)
``s_axis_tdata``   in   256    west   descriptor
``s_axis_tvalid``  in   1      west   descriptor valid
``s_axis_tready``  out  1      west   descriptor accepted at a rising edge where valid and ready are both high
``m_axis_tdata``   out  64     east   decision or response beat
``m_axis_tuser``   out  2      east   beat kind
``m_axis_tvalid``  out  1      east   beat valid
``m_axis_tready``  in   1      east   beat taken at a rising edge where valid and ready are both high
``scan_clk``       in   1      south  scan shift clock, 10 ns, asynchronous to ``clk``; while ``test_mode`` is low it clocks nothing and may run or stop
``test_mode``      in   1      south  static; high selects ``scan_clk`` for every register
``scan_en``        in   1      south  shift enable
``scan_in``        in   8      south  scan chain inputs
``scan_out``       out  8      south  scan chain outputs, low while ``test_mode`` is low
=================  ===  =====  =====  ==========================================================

``s_axis_tready`` and every output except ``scan_out`` come straight from
registers. ``m_axis_tready`` is the one input that is used in the same cycle.
A beat that is valid stays valid with the same data and user bits until it is
taken. ``s_axis_tready`` may fall and rise in any cycle, whether or not
``s_axis_tvalid`` is high, and ``s_axis_tvalid`` need not wait for it.

Descriptors
-----------

The kind is in ``s_axis_tdata[255:253]``. Bits not listed for a kind are
ignored.

====  ================  ==========================================================
Kind  Name              Fields
====  ================  ==========================================================
0     ``LOOKUP``        ``[127:0]`` flow key, ``[175:128]`` destination MAC, ``[187:176]`` VLAN ID, ``[207:192]`` packet length in bytes
1     ``INSERT``        ``[127:0]`` flow key, ``[159:128]`` flow action
2     ``DELETE``        ``[127:0]`` flow key
3     ``WRITE``         ``[159:0]`` data, ``[167:160]`` address, ``[171:168]`` table
4     ``READ_COUNTER``  ``[7:0]`` rule, ``[8]`` counter (0 packets, 1 bytes), ``[9]`` clear (release 1.1)
5-7   reserved          answered with status ``BAD_REQUEST``
====  ================  ==========================================================

The flow key is the 128-bit five-tuple key as the parser builds it. The block
treats it as an opaque value. An untagged packet carries VLAN ID 0.

Flow action
~~~~~~~~~~~

===========  ==========  ======================================================
Bits         Field       Meaning
===========  ==========  ======================================================
``[7:0]``    queue       receive queue when ``direct`` is set
``[12:8]``   vf          virtual function of the flow
``[13]``     direct      1: queue is ``queue``; 0: queue comes from RSS in ``vf``
``[23:16]``  rule        counter index of the flow
others       reserved    stored and ignored
===========  ==========  ======================================================

Tables written by ``WRITE``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Table
     - Name
     - Address
     - Data
   * - 0
     - VF key, way 0
     - ``[6:0]`` index
     - ``[47:0]`` MAC, ``[59:48]`` VLAN ID, ``[60]`` valid
   * - 1
     - VF key, way 1
     - ``[6:0]`` index
     - as table 0
   * - 2
     - VF action
     - ``[7]`` way, ``[6:0]`` index
     - ``[4:0]`` vf, ``[31:5]`` stored and ignored
   * - 3
     - RSS row
     - ``[7:3]`` vf, ``[2:0]`` hash bits 6 to 4
     - ``[127:0]`` sixteen queues, lane *n* in ``[8n+7:8n]``
   * - 4
     - Toeplitz secret
     - ignored
     - ``[159:0]`` secret, ``[159]`` first
   * - 5-15
     - reserved
     - \-
     - answered with ``BAD_REQUEST``, nothing written

Address bit 7 is ignored for tables 0 and 1. Data bits that a table does not
list are ignored. A ``WRITE`` returns ``OK``.

Beats
-----

``m_axis_tuser`` gives the beat kind.

=====  ==========  =============================================================
tuser  Beat        Fields of ``m_axis_tdata``
=====  ==========  =============================================================
0      decision    ``[31:0]`` RSS hash, ``[39:32]`` queue, ``[44:40]`` vf, ``[55:48]`` rule, ``[56]`` flow hit, ``[57]`` VF hit, ``[58]`` direct
1      status      ``[3:0]`` status, ``[6:4]`` descriptor kind
2      counter     ``[63:0]`` counter value
=====  ==========  =============================================================

Unlisted bits are zero. Tuser 3 is never sent. ``LOOKUP`` returns a decision,
``READ_COUNTER`` a counter beat, and every other kind a status beat.

======  ===============  ================================================
Status  Name             Meaning
======  ===============  ================================================
0       ``OK``           done
1       ``EXISTS``       ``INSERT`` of a key that is present
2       ``FULL``         ``INSERT`` found no free stash entry
3       ``NOT_FOUND``    ``DELETE`` of a key that is absent
4       ``BAD_REQUEST``  reserved kind or table
======  ===============  ================================================

Lookup
------

Hashes
~~~~~~

All hashes are linear over GF(2). Bit *i* of the flow key is ``key[i]``.

* Flow indices. Byte *k* of the key is ``b[k] = key[8k+7:8k]``, for *k* = 0
  to 15. In GF(2^8) modulo x^8 + x^4 + x^3 + x^2 + 1, where the product with
  *x* is ``{v[6:0], 0}`` XORed with ``0x1d`` when ``v[7]`` is set, the index
  of way 0 is ``h0`` = XOR over *k* of x^k times ``b[k]``, and the index of
  way 1 is ``h1`` = XOR over *k* of x^2k times ``b[k]``. Each matrix has
  rank 8, and the 16 rows together have rank 16. Because the ratio of the
  two ways, x^k, differs for every byte, any two bytes of the key together
  reach all 65,536 pairs of rows. Keys that differ in any one or two bytes,
  or in a field of two bytes or more that starts on a byte boundary (an
  address, a port), are therefore spread over the pairs of rows as random
  keys are. A field that starts inside a byte can reach fewer rows (an 8-bit
  field at bit 4 reaches 128 rows of way 0 and 64 of way 1).
* VF index, ``v[r]`` for *r* = 0 to 6: the parity of every bit *i* of the
  60-bit value ``{VLAN, MAC}`` (MAC in bits 47 to 0) with ``i mod 7 = r``.
* RSS hash: the Toeplitz hash of the 128-bit key with the 160-bit secret
  ``S``. For *j* = 0 to 127, if ``key[127-j]`` is set, ``S[159-j:128-j]`` is
  XORed into the 32-bit result. After reset ``S`` is
  ``0x6d5a56da255b0ec24167253d43a38fb0d0ca2bcb``.

Decision
~~~~~~~~

The flow table is a set of keys, each with an action. A ``LOOKUP`` hits when
its key is in the set. The VF table hits when way 0 or way 1 at index ``v``
is valid and holds the descriptor's MAC and VLAN ID. When both ways match,
way 0 is taken. The VF action is read at address ``{way, v}``.

=================  ======================================  ============================
Case               vf                                      queue
=================  ======================================  ============================
flow hit, direct   action vf                               action queue
flow hit           action vf                               RSS lane of that vf
flow miss, VF hit  VF action vf                            RSS lane of that vf
both miss          0                                       RSS lane of vf 0
=================  ======================================  ============================

The RSS lane is lane ``hash[3:0]`` of RSS row ``{vf, hash[6:4]}``. The rule
is the action's rule on a flow hit and 0 on a miss. ``direct`` is the
action's bit on a flow hit and 0 on a miss. A flow hit adds one to the packet
counter and the packet length to the byte counter of its rule. A miss counts
nothing. Counters are 64 bits wide and wrap.

Counter read and clear
----------------------

``READ_COUNTER`` returns the counter that bit 8 selects, with every hit of
every descriptor accepted before it counted. From release 1.1, a
``READ_COUNTER`` with bit 9 set returns the same beat and, in the same pass
through the pipeline, sets that counter to zero. The rule's other counter
keeps its value. Each hit is then counted in exactly one clearing read: a hit
accepted before the clear is in the value that the clear returns, and a hit
accepted after it is in the next read, whatever the spacing between them. With
bit 9 clear the counter is not written. In release 1.0 bit 9 is ignored, like
every other unlisted bit.

A clearing read returns the hits since the counter was last cleared or
swept. Software that reuses a rule for a new flow sends two clearing
``READ_COUNTER`` descriptors, one with bit 8 clear and one with it set, after
the old flow's ``DELETE`` and before the ``INSERT`` that gives the rule to
the new flow. The returned values are the old flow's totals only while no
other flow uses the rule.

Flow table updates
------------------

``INSERT`` returns ``EXISTS`` if its key is present, ``FULL`` if no stash
entry is free, and otherwise ``OK``, after which the key is present with the
given action. The action of a present key is never changed by ``INSERT``.
``DELETE`` returns ``NOT_FOUND`` if its key is absent, and otherwise ``OK``,
after which the key is absent. The insert engine moves entries between the
stash and the two ways, and no descriptor can see a move: membership and
actions change only through ``INSERT`` and ``DELETE``. Whether an ``INSERT``
finds the stash full depends on the engine's progress, so a testbench must
accept either ``OK`` or ``FULL`` for an ``INSERT`` of an absent key, and follow
the block's answer.

Ordering
--------

Every descriptor sees the effect of every descriptor accepted before it, and
of none accepted after it. The cases where requests meet on one resource:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two ``INSERT`` of one key, back to back
     - the first returns ``OK`` or ``FULL``; after ``OK`` the second returns ``EXISTS``
   * - ``INSERT`` then ``LOOKUP`` of its key
     - the ``LOOKUP`` hits, in any cycle after the ``INSERT``
   * - ``DELETE`` then ``LOOKUP`` of its key
     - the ``LOOKUP`` misses, in any cycle after the ``DELETE``
   * - ``DELETE`` of an entry the engine is moving
     - ``OK``; the move stops, and the key never reappears
   * - ``LOOKUP`` in any cycle around a move
     - hits with the same action as before the move
   * - hit, then ``READ_COUNTER`` of its rule
     - the value includes that hit, even in the next cycle
   * - hits on one rule in consecutive cycles
     - each is counted
   * - hit, then clearing ``READ_COUNTER`` of its rule, at any spacing
     - the returned value includes the hit, and the counter reads zero afterwards
   * - clearing ``READ_COUNTER``, then hit on its rule, at any spacing
     - the hit is not in the returned value, and the next read returns it
   * - two clearing ``READ_COUNTER`` of one counter, at any spacing
     - the second returns the hits accepted between them, or zero
   * - clearing ``READ_COUNTER`` of the packet counter, then read of the byte counter
     - the byte counter is unchanged by the clear, and the reverse holds too
   * - ``READ_COUNTER`` with bit 9 set while ``s_axis_tready`` is low for the sweep
     - not accepted until the sweep ends; then it returns zero and clears zero
   * - ``WRITE`` of a VF key, VF action, RSS row or the secret, during traffic
     - descriptors after the ``WRITE`` use the new value, those before it the old

Throughput and latency
----------------------

A descriptor is accepted at edge *A* and its beat is taken at edge *T*. With
``m_axis_tready`` high from edge *A* to edge *T*, every beat has
``T - A = 9``, whatever came before. This holds after any earlier
backpressure, because the ingress admits only as many descriptors as the
unstalled round trip needs.

``s_axis_tready`` is low in these cycles only:

* reset and the initialisation sweep that follows it (256 cycles);
* the two cycles after a ``DELETE`` is accepted;
* a bubble that the insert engine asks for, at most one in every 16 cycles,
  counted from the last bubble of either kind;
* when no credit is left because beats are waiting on ``m_axis_tready``.

With ``m_axis_tready`` high and one ``INSERT`` per 256 descriptors, at least
15 descriptors are accepted in every 16 cycles on average.

Reset
-----

``rst_n`` is sampled by ``clk`` through a two-stage synchroniser. Both
handshakes close one cycle after the synchronised reset falls, and the rest
of the block is reset one cycle after that, so a reset never cuts a transfer
and no port accepts a transfer while the logic behind it is in reset. The
minimum reset is four ``clk`` cycles of ``rst_n`` low. Every descriptor in
flight when the reset acts is dropped without a beat, and every beat waiting
is dropped. After ``rst_n`` rises, the sweep clears every table in 256 cycles,
then ``s_axis_tready`` rises. Counting the first rising edge of ``clk`` that
samples ``rst_n`` high as edge 0, ``s_axis_tready`` rises after edge 260, so
the first descriptor can be accepted at edge 261. After the sweep every table
entry reads as zero: every VF key and flow entry is invalid, every RSS queue
and VF action vf is 0, and every counter is 0. The stash is empty and the
secret has its reset value.

In ``test_mode`` the synchroniser is bypassed and ``rst_n`` acts directly,
and ``s_axis_tready`` rises two ``scan_clk`` edges earlier. ``scan_clk`` has
no reset. ``test_mode`` changes only while ``clk`` and ``scan_clk`` are both
stopped low, and after it falls a reset of at least the minimum length comes
before the first descriptor.
