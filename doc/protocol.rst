Table updates
=============

The flow table is a set of keys held in three places: way 0 and way 1, each
256 rows of one entry, and the stash of ``STASH_ENTRIES`` flop entries. A key
may sit in way 0 at row ``h0(key)``, in way 1 at row ``h1(key)``, or in any
stash entry, and it is present in exactly one of them. ``INSERT`` writes only
the stash. ``DELETE`` clears the entry wherever it is. The insert engine
(``fse_insert_engine``) moves stash entries into the ways in bubble slots,
kicking occupants back into the stash when both candidate rows are full.
Descriptors cannot see a move: every lookup sees the table either wholly
before or wholly after each engine write.

Slot timing
-----------

A slot is the cycle in which ``fse_ingress`` accepts a descriptor or leaves a
bubble. Edge *n* of a slot accepted at edge *A* is edge *A + n - 1*. A way
SRAM takes one access per edge, at edge 3 of the slot that owns the edge.
Stage 5 compares against the stash register as it stands after edge 4 of the
slot, without a bypass.

=====================  ===============================================  ==========================================
Slot                   Edge 3                                           Edge 4 and edge 5
=====================  ===============================================  ==========================================
``LOOKUP``             read both ways at ``h0``, ``h1``                 data registered at 4, stash compare in stage 5
``INSERT``             read both ways                                   at 5: write a free stash entry, valid if absent
``DELETE``             read both ways                                   at 5: clear its stash entry
``DELETE`` bubble 1    no access                                        none
``DELETE`` bubble 2    clear the way entry that the ``DELETE`` found    none
engine read            read both ways at the rows of the entry in hand  data registered at 4
engine swap            write the entry in hand over the occupant        at 4: stash entry takes the occupant
engine write           write the entry in hand into a free row          at 4: stash entry cleared
=====================  ===============================================  ==========================================

The way clear at edge 3 of the second bubble is the same edge as edge 5 of
its ``DELETE``, so the way and stash halves of a ``DELETE`` take effect
together. The two halves of an engine write fall at edges 3 and 4 of one
bubble. A descriptor in the slot before the bubble reads the ways at edge 2 of
the bubble and compares the stash at edge 3, and a descriptor in the slot
after it reads at edge 4 and compares after edge 4, so neither sees the
half-written state.

Flow decisions
--------------

Every descriptor that carries a key (``LOOKUP``, ``INSERT``, ``DELETE``)
counts the hits among the two way entries read at its edge 3 and the stash
entries in stage 5. More than one hit cannot occur.

An ``INSERT`` of an absent key takes the lowest-numbered stash entry that is
free in stage 5, and returns ``FULL`` when none is. A stash entry that the
engine clears at the same edge 5 is not yet free to it, so such an ``INSERT``
may return ``FULL``. A second ``INSERT`` of the same key in the next slot
compares the stash after the first one's edge 5 and returns ``EXISTS``.
The lowest free entry takes the key and action of every ``INSERT``, present
or absent, and turns valid only for an absent key. A free entry's key and
action are never compared or moved, so the write of a present key has no
effect, and the stash clock enables need no compare result.

A ``DELETE`` that hits in a way clears that row in its second bubble. No
engine write can move the entry between the ``DELETE``'s edge 3 and its edge
5, because both edges that would carry it belong to the ``DELETE``'s own
bubbles.

The engine never writes a free stash entry and an ``INSERT`` never writes a
valid one, so their stash writes never meet on one entry.

Insert engine
-------------

The engine is idle while the stash is empty. Otherwise it serves the
lowest-numbered valid stash entry at or after its pointer, and moves the
pointer past that entry when the move ends. A move ends with a final write,
with abandonment, or when the entry it serves is found empty. An abandoned
entry stays in the stash and is served again when its turn comes.

A move is a sequence of bubbles:

1. Read. At edge 3 the engine takes the key of its stash entry as it stands,
   and reads way 0 at ``h0`` and way 1 at ``h1``.
2. Final write, if either row is free. Way 0 is taken first.
3. Swap, if both rows are full and fewer than six kicks have been made. The
   occupant kicked is the one in the way other than the one the entry in
   hand was kicked from (way 0 for an entry that came from an ``INSERT``).
   The way write data is the stash entry at edge 3, and the stash entry takes
   the occupant as read in step 1. The occupant is now the entry in hand, in
   the same stash entry, and the move goes back to step 1.
4. Abandonment, if both rows are full after six kicks. It needs no bubble.

The engine asks for a bubble only when the last bubble of either kind is at
least 16 slots back, and a request is granted by lowering ``s_axis_tready``
for the next slot. A move therefore needs at most 14 bubbles.

DELETE fence
~~~~~~~~~~~~

A ``DELETE`` is never held. From its acceptance until its edge 5 and its way
clear have taken effect, the engine asks for no bubble. At its acceptance the
engine also drops every bucket read it has not yet acted on:

==================================================  ================================================
Engine at the ``DELETE``'s acceptance               Action
==================================================  ================================================
idle, or waiting for a read bubble                  none
read bubble granted, data not yet registered        data is dropped when it arrives
read data held, or a write or swap chosen           dropped, a new read is needed
but its bubble not yet granted
write or swap bubble already granted                completes
==================================================  ================================================

A ``DELETE`` accepted at the edge that would grant an engine bubble takes
that slot. The engine's request is not granted, and a write or swap that it
had chosen is dropped as one not yet granted.

When the fence lifts, the engine reads its stash entry again, keeping its
kick count and the way the entry came from. If the ``DELETE`` has emptied
that stash entry, the move ends. If an ``INSERT`` has since filled it, the
engine moves the new key. Because ``DELETE`` bubbles count towards the
16-slot spacing, the first engine bubble after a ``DELETE`` accepted at edge
*A* comes at edge *A + 18* or later, well after the fence lifts at *A + 4*.

With ``DELETE`` descriptors accepted 33 or fewer cycles apart, each drops the
engine's read before its swap or write is granted, so no move advances, and
an ``INSERT`` can answer ``FULL`` until two ``DELETE`` descriptors come at
least 34 cycles apart.

Protocol models
---------------

Two Murphi models are checked with rumur under ``make model``, which fails if
either finds an error or runs past 300 s. The constant ``fence`` selects the
rule above. ``make model-bad`` sets it to false, which gives the earlier rule
(the engine keeps reads and starts moves across a ``DELETE``), and fails if
either model then passes.

Both models use three keys, two actions, two rows per way, two stash entries
and a kick limit of two instead of six. Keys 1 and 2 have rows (0, 1). Key 3
starts in way 0 row 0 and has rows (0, 0) in the first start state and
(0, 1) in the second, where every chain of three keys is abandoned. A kick
limit of two already reaches the limit on every chain the three keys can
form, because the third kick repeats the first.

The message model (``model/fse_messages.m``) runs the descriptors and the
engine's reads, swaps and writes as messages through one ordered slot queue of
depth two, with read data and write completion returned to the engine. Each
message acts atomically. The engine raises an error on read data or a write
completion in a phase that expects none. The environment is unbounded.

The pipeline model (``model/fse_pipeline.m``) steps one rule per clock edge
with the slot timing above, both ways, the stash, the ``DELETE`` bubbles and
the engine bubble spacing, scaled from 16 to 4 slots. Every slot that carries
no ``INSERT`` or ``DELETE`` is a ``LOOKUP`` of every key, so a lookup is
checked in every slot around every move. The environment issues at most five
``INSERT`` and ``DELETE`` descriptors per run.

Both models check, for each descriptor against an abstract set that only
``INSERT OK`` and ``DELETE OK`` change, in acceptance order:

* no key is seen twice, and every key is seen exactly when it is in the set,
  with the action of the ``INSERT`` that added it;
* every table state holds each key of the set exactly once and no other key
  (in the pipeline model, except between edges 3 and 4 of an engine write);
* every way entry sits in its own row;
* the engine always gets back to idle and every ``DELETE`` completes
  (liveness: such a state is reachable from every state), and no state is
  stuck;
* in the pipeline model, no two stash writes meet on one entry at one edge,
  and a way clear has its bubble.

Cover points confirm that the runs reach abandoned chains, ``FULL``, two
back-to-back ``INSERT`` of one key, a ``DELETE`` of the entry in hand, of a
kicked occupant and of an occupant just read, and a dropped read.

=================  ==========  ===========  =======  ========  ===================================
Model              ``fence``   States       Rules    Time      Result
=================  ==========  ===========  =======  ========  ===================================
message            true        3,096,224    6.3 M    28 s      no error
pipeline           true        3,550,505    7.5 M    115 s     no error
message            false       \            \        1 s       entry outside its own row, 13 steps
pipeline           false       \            \        27 s      two stash writes to one entry, 16 edges
=================  ==========  ===========  =======  ========  ===================================

Times are wall clock from ``make model`` (4 threads, 2 min 35 s in all) and
``make model-bad`` (1 thread, which gives the shortest trace).

The models leave out: more than three keys, rows, two stash entries and two
actions; kick chains longer than two; bubble spacing other than 4; more than
five updates per run in the pipeline model; credits and output
backpressure, which stop acceptance without changing the order of slots;
reset during a move; ``WRITE`` and ``READ_COUNTER``, which do not touch the
flow table; and hash functions, which appear only as the fixed row maps.

Earlier rule
~~~~~~~~~~~~

With ``fence`` false, the message model finds the loss of an acknowledged
``INSERT`` in 13 steps (rows as in the first start state):

1. ``INSERT`` key 1 and ``DELETE`` key 1 are accepted.
2. The ``INSERT`` takes stash entry 0, and the engine issues a read for it
   behind the ``DELETE``.
3. The ``DELETE`` clears stash entry 0. ``DELETE`` key 3 is accepted, and the
   read returns key 3 in way 0 row 0 and way 1 row 1 free.
4. ``INSERT`` key 3 is accepted. The ``DELETE`` clears way 0 row 0, and the
   engine chooses a final write to way 1 row 1 from its old read.
5. The ``INSERT`` of key 3 takes stash entry 0 and returns ``OK``.
6. The engine writes stash entry 0, now key 3, into way 1 row 1 and clears
   the stash entry. Key 3's rows are (0, 0), so no lookup finds it again.

With ``fence`` false, the pipeline model finds, with cycles counted from the
first acceptance: ``INSERT`` key 1 at 0 (stash entry 0 at edge 4), engine
read bubble at 6, ``DELETE`` key 1 at 7 (bubbles 8 and 9, stash cleared at
edge 11), ``INSERT`` key 1 at 12, engine final write bubble at 13 from the
read at 6. At edge 16 the ``INSERT`` writes stash entry 0 and the engine
clears it, so the acknowledged ``INSERT`` is lost.

Testbench cases
---------------

The cases use these keys and actions. All keys have ``h0 = 0``.

=====  =================  ======  ======================
Name   Key                ``h1``  Role
=====  =================  ======  ======================
K1     ``0x2040``         192     model key 1
K2     ``0x81000``        192     model key 2
K3     ``0x4080``         157     model key 3, first start state
K4     ``0x2040000``      192     model key 3, second start state
=====  =================  ======  ======================

Action A is ``0x00012001`` (queue 1, direct, rule 1) and action B is
``0x00022002`` (queue 2, direct, rule 2). A hit returns a decision with flow
hit set, direct set and the rule and queue of its action. A miss returns flow
hit clear and rule 0. ``m_axis_tready`` is held high, so every beat leaves 9
cycles after its acceptance.

Cycles are counted from the first descriptor of the case (cycle 0). An
engine bubble is a cycle in which ``s_axis_tready`` is low and no
``DELETE`` was accepted in the two cycles before. Where a case waits for an
engine bubble, it names the cycle of that bubble *b*. Fill every cycle not
listed with a ``LOOKUP`` of each key of the case in turn, and check every
such decision against the set: this is the lookup in every slot around a
move. Where an ``INSERT`` of an absent key returns ``FULL``, the case is
repeated after the stash drains.

Placement prefix P3 is ``INSERT`` K3 A followed by 40 cycles of lookups, after
which K3 is in way 0 row 0. Prefix P31 is P3, then ``INSERT`` K1 A and 40
cycles of lookups, after which K1 is in way 1 row 192. P41 is the same with K4
in place of K3.

========  ====================================================================  ===============================================
Case      Descriptors (kind key action at cycle)                                Expected beats
========  ====================================================================  ===============================================
TU1       ``INSERT`` K1 A at 0, ``INSERT`` K1 B at 1, ``LOOKUP`` K1 at 2        ``OK``, ``EXISTS``, hit rule 1
TU2       ``INSERT`` K1 A at 0, ``LOOKUP`` K1 at 1                              ``OK``, hit rule 1
TU3       ``DELETE`` K3 at 0 after P3, ``LOOKUP`` K3 at 3                       ``OK``, miss
TU4       after P3: ``INSERT`` K1 A at 0, ``DELETE`` K1 at *b* + 1 for the      ``OK``, ``OK``, miss on every later K1 lookup
          first engine bubble *b* (entry in hand)
TU5       after P31: ``INSERT`` K2 A at 0, ``DELETE`` K3 at *b* + 1 for the     ``OK``, ``OK``; K3 misses from the ``DELETE``
          first engine bubble *b* (occupant just read)                          on, K1 and K2 hit with rule 1 throughout
TU6       after P31: ``INSERT`` K2 A at 0, ``DELETE`` K3 at *b* + 1 for the     as TU5
          second engine bubble *b* (kicked occupant, now in the stash)
TU7       after P41: ``INSERT`` K2 B at 0, then 400 cycles of lookups, then     ``OK``; K1 and K4 hit rule 1, K2 hits rule 2 in
          ``DELETE`` K2                                                         every cycle; the chain is abandoned after six
                                                                                kicks and retried; ``DELETE`` K2 returns ``OK``
TU8       after P3: ``INSERT`` K1 A at 0, ``DELETE`` K1 at 1, ``DELETE`` K3     ``OK``, ``OK``, ``OK``, ``OK`` (or ``FULL``); K3
          at 4, ``INSERT`` K3 A at 7                                            hits rule 1 on every lookup from cycle 8 on
TU9       ``INSERT`` K1 A at 0, ``DELETE`` K1 at *b* + 1 for the first engine   ``OK``, ``OK``, ``OK`` (or ``FULL``); K1 misses
          bubble *b*, ``INSERT`` K1 B at *b* + 4 + *d*, for every *d* from 0    after the ``DELETE`` until the second
          to 40                                                                 ``INSERT``, then hits rule 2 in every cycle
========  ====================================================================  ===============================================

TU8 is the message model's counterexample and TU9 the pipeline model's; the
sweep over *d* places the second ``INSERT`` against every edge of the
engine's next bubble. TU4 to TU6 are the ``DELETE`` cases of an entry in
motion, and TU7 the abandoned chain. In TU7 the chain of six kicks ends with
K2 back in the stash, K4 in way 0 row 0 and K1 in way 1 row 192.
