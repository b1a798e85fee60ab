Design review
=============

The plan was reviewed twice by engineers who had no part in it, from the
requirements and the plan alone. Each finding below was worked through the
design with a concrete case, and the plan or the specification now carries
the fix. The last column names the testbench run (``+test=NAME``), model or
sign-off check that covers the finding.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 40 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A LOOKUP accepted right after a DELETE waited behind its two bubbles and left 11 or more cycles after acceptance.
     - serious
     - The kind is decoded at the pins into the ``s_axis_tready`` register, so an accepted descriptor never waits.
     - ``delete_lookup``, latency figure of every run
   * - 2
     - A DELETE of a stash entry or occupant that the engine had already read let the engine write the deleted key back, or lose a newer INSERT.
     - serious
     - The engine starts nothing and discards unused reads from a DELETE's acceptance until its stash and way updates have taken effect.
     - ``make model``, ``delete_motion``
   * - 3
     - A registered ``m_axis_tready`` repeated or lost beats at full rate.
     - serious
     - ``m_axis_tready`` is the one unregistered input, into the output load and the FIFO read.
     - ``random``, ``credits``
   * - 4
     - A descriptor taken at the first edge of reset produced no beat.
     - serious
     - Reset asserts synchronously, and the handshakes close one cycle before the core reset acts.
     - ``reset_phase``
   * - 5
     - With the stash clock gate closed during reset, stash valid bits survived a 4-cycle reset and old keys hit after the sweep.
     - serious
     - Every clock gate of a group with reset registers has the core reset in its enable.
     - ``reset_stash``, gate-level simulation from random starts
   * - 6
     - SRAM power was counted twice, through the kit's flat per-edge energy and through the stated figures.
     - serious
     - Sign-off and the power run read copies of the SRAM Liberty without power tables, and the stated figures come in per instance.
     - sign-off ``power`` and ``ir``
   * - 7
     - Four counter register files did not fit the east column under the RSS macro.
     - serious
     - The VF compare column is narrowed and the columns move west, giving a 54-um east column.
     - floorplan check in CI, layout picture
   * - 8
     - At another bump phase the block gets three bumps per net instead of four.
     - serious
     - Integration places the origin at (25, 25) um modulo 50 from a VDD bump, and the IR report also gives the worst phase.
     - sign-off ``ir`` with the stated bumps, IR report
   * - 9
     - A cuckoo hash of rank 7 or less reaches at most half its way.
     - minor
     - Both matrices have rank 8 and their 16 rows rank 16.
     - ``tests/hash_rank``
   * - 10
     - A failed chain could hold a DELETE forever.
     - minor
     - A move ends after six kicks, and a DELETE is never held.
     - ``make model``, ``fill``
   * - 11
     - The peak workload did not relocate at full rate.
     - minor
     - The workload run issues a longest-relocation INSERT as soon as the engine is free, at least one per 256 headers.
     - ``workload`` throughput figure
   * - 12
     - About 1,000 SRAM input pins were short of hold at the fast corner.
     - minor
     - Hold buffers are in the size estimate, and pin edges keep room for them.
     - hold slack at the fast corner in sign-off
   * - 13
     - Flow action macros stood under 5 um from facing pin edges.
     - minor
     - Facing pin edges keep at least 5 um.
     - floorplan check in CI
   * - 14
     - The stash size was set to reach a cell count.
     - minor
     - No change. The requirements let synthesis set it within 2 to 8, and every entry holds moving or abandoned entries.
     - cell count in the synthesis record

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 40 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A move started between a DELETE's release and its edge 5 wrote the deleted flow back, or lost an INSERT that had taken the freed stash entry.
     - serious
     - The engine selects no entry and starts no move from a DELETE's acceptance until its stash clear and way clear have taken effect.
     - ``make model`` and its failing variant, ``delete_motion``
   * - 2
     - A DELETE held for a whole move stopped lookups for about 224 cycles, so a table of steady size reached about half the required throughput.
     - serious
     - A DELETE is never held. It stops the move after the bubbles already issued, and its two bubbles count against the one-in-16 spacing.
     - ``churn`` (throughput with one INSERT and one DELETE per 256 headers, 952.4 per 1000 against a bound of 930.7), ``delete_lookup``, ``delete_motion``
   * - 3
     - Asynchronous reset assertion reached the handshake pins of running neighbours inside their setup window.
     - serious
     - The reset is synchronised on assertion too, and the handshakes close from ``clk`` registers one cycle before the core reset.
     - ``reset_phase``, with a check in every run that the handshake pins change only at rising edges of ``clk``
   * - 4
     - The bump rule alone does not align the reserved M7 tracks with the top level: a 200-um offset leaves a remainder of 2 tracks in 3.
     - serious
     - The origin must also sit on the top level's reserved tracks modulo 192 nm in x, and the bump phase is allowed 96 nm.
     - integration notes in the chapter Physical design
   * - 5
     - After one output stall the FIFO kept a standing backlog, and every later decision took 13 or 14 cycles with the output free.
     - serious
     - The credits equal the unstalled round trip, so no backlog can form while the output is free.
     - ``credits``
   * - 6
     - Timing and the Liberty model are signed off without the host bus on the reserved M7 tracks beside the block's wires.
     - serious
     - ``make coupling`` extracts the block with a wire on every reserved track and times it with the bus coupling at 2 (setup) and 0 (hold), and the Liberty models come from that bounded extraction. The stash key compare left the clock-gate enables, clock nets keep off M7, and an ECO round repairs against the bound. In run 010 func setup at SS reads +7.8 ps and func hold at FF +3.2 ps at the bound. Shift-mode hold at the bound still misses on tester input paths (-33.6 ps at SS), which no check judges.
     - ``make coupling`` (passes in run 010)
   * - 7
     - Output FIFO cut from 16 to 9 entries after the freeze. Checked whether a beat can reach the egress while all nine entries hold unread beats, which would overwrite the head through the tail entry's clock gate. The credits in use always equal the beats in stages 1 to 8, the FIFO and the output register: ``beat_taken`` in ``fse`` and ``take`` in ``fse_egress`` are the same product of ``output_valid``, the port enable and ``m_axis_tready``, so a credit returns at the edge where its beat leaves, nothing is accepted or taken while the port enable is low, and the core reset clears the credits, every stage valid bit, ``fifo_count`` and ``output_valid`` at one edge. The FIFO holds beats only while the output register holds one. A beat in stage 8 is therefore one of at most ten, with at most eight in the FIFO. No failing case was found.
     - none
     - No change. The pointers wrap from 8 to 0 in every combination of arriving beat, free output register and empty FIFO, and ``fifo_count`` needs 0 to 9 in four bits.
     - ``credits``, ``random`` and ``reset_phase``, which pass on the changed RTL. A review simulation of ``fse_ingress`` and ``fse_egress`` with the stage valid chain (three seeds of 400,000 cycles, random and long ``m_axis_tready`` stalls, resets of 4 to 7 cycles) reached nine entries, took 4,889 to 8,822 beats into a FIFO that held eight, and lost, repeated or reordered none. With eleven credits it failed in the first stall.
   * - 8
     - Output register loads only on a beat, with ``m_axis_tuser`` reset. Checked that ``output_free & (valid_8 | ~fifo_empty)`` is true exactly at the edges where ``output_valid`` is set with a new beat, so every beat is loaded once and in order at full rate and under every ready pattern, and a held beat stays while ``m_axis_tready`` is low. ``m_axis_tdata`` has no reset, but it is loaded with each beat at the edge where ``m_axis_tvalid`` rises. No failing case was found. Latency stays 9 cycles, because a beat that finds the FIFO empty and the output free loads at the same edge as before.
     - none
     - No change.
     - ``tests/xcheck_tb.sv`` run on the RTL under Icarus as a review run: the frozen RTL reads ``m_axis_tuser`` xx after edge 5, the changed RTL passes, and its LOOKUP beat is taken 9 edges after acceptance. The check on a netlist of the changed RTL has not run.
   * - 9
     - The new load term sits on the ``m_axis_tready`` path (445 ps), whose ``m_axis_tdata`` endpoints already miss by up to 33.6 ps in the coupling bound of run 009's layout, and ``m_axis_tuser`` now shares that enable. No failing case was shown. In a synthesis of ``fse_egress`` alone (Yosys and ABC at SS, RVT, no placement or sizing), ``m_axis_tready`` reaches an ``m_axis_tdata`` D pin through five cells before and after the change, because the term folds into the gate that takes ``m_axis_tready``.
     - none
     - No change.
     - sign-off slack and ``make coupling`` on the first layout of the changed RTL, neither run yet
   * - 10
     - Every ``INSERT`` now writes its key and action into the lowest free stash entry, which turns valid only on a miss. Checked for a write that becomes visible. The compare and the action select read a stash key only through ``stash_valid``, and a ``DELETE`` clears only valid hits. The insert engine writes its entry in hand to a way only in an act after a read that found the entry valid. A ``DELETE`` whose edge 5 could fall before the act's stash update is accepted after that read and sends the engine back to a new read, so the entry is still valid and no ``INSERT`` can write it. A read of an entry that an ``EXISTS`` has just written finds it free and ends the move. Its rows then come from the key before that edge for one cycle, because ``stash_fill`` carries the miss. Engine loads and clears take only valid entries, and an ``INSERT`` writes only free ones, as the stash stood before the edge. An ``INSERT`` that finds the stash full writes nothing, and no ``INSERT`` is a bad request, because ``BAD_REQUEST`` comes from the kind or the table alone. No failing case was found.
     - none
     - No change. The row registers of the entry in hand could take ``insert_write`` instead of ``stash_fill`` as their select. They would then follow the stash key after every write, and the 128-bit compare would leave that select too.
     - ``delete_motion``, whose 84 trials of an ``EXISTS`` into the entry in hand just emptied by a ``DELETE`` pass on the changed RTL and fail on a copy in which that write sets the entry valid. ``make model`` holds a free entry's key as undefined.
   * - 11
     - The mutant results rest on the 16-entry FIFO. Survivor 28 of the second draw (a FIFO entry loaded without ``valid_8``) is given as unreachable because ten credits keep the FIFO below 16, but nine entries now fill. With that change applied to every entry of the changed RTL, the bench of the same commit fails ``credits`` and both ``random`` runs on wrong beats. The bench's ``OUTSTANDING_MAX`` of 17 still counts 16 FIFO entries and the output register, against 10 now.
     - minor
     - The mutant draws are run again on the changed RTL, and the chapter Verification and the ``mutants_seed2`` row of ``signoff/pending`` follow. The bench bound becomes 10.
     - ``signoff run`` mutants at the default draw and ``--seed 2``
   * - 12
     - The changes-after-the-freeze table gives as its first reason that the seven entries above nine never held a beat. The 16-entry FIFO's pointers wrapped through every entry. A review simulation of the frozen egress kept beats in entries 9 to 15 4,131 times in 100,000 cycles, and at most nine entries were occupied at once. The slot table in the chapter Table updates still has an ``INSERT`` write a free stash entry only if its key is absent.
     - minor
     - The reason reads that at most nine entries hold beats at once. The slot table says that every ``INSERT`` writes the key and action of the lowest free entry and sets it valid only if the key is absent.
     - the specification and the chapter Table updates

Release 1.1 review
------------------

The counter clear of release 1.1 (``eco/clear-rtl.patch`` and the sections
Counter read and clear, Ordering and Counters) was reviewed in the same way,
against the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 40 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - The section Counter read and clear lets software take the values of two clearing reads after a ``DELETE`` as the old flow's totals. A ``DELETE`` of flow F with rule 9, an ``INSERT`` of flow G with rule 9, a ``LOOKUP`` that hits G, and then the two clearing reads return F's packets plus one and F's bytes plus G's length, as the Ordering table requires. The values are also wrong when another flow carries rule 9, and they count only from the rule's last clear.
     - minor
     - The sentence says that both clears are accepted after the ``DELETE`` and before the ``INSERT`` that gives the rule to a new flow, that they return the counts since the rule was last cleared, and that they are one flow's totals only while no other flow carries the rule.
     - the chapter Interface, and the rule-reuse sequence of ``counters`` (``DELETE``, ``INSERT`` of a new flow with the same rule, a hit, both clears)
   * - 14
     - The Ordering row for two clearing reads of one counter is written for a back-to-back pair, but its outcome counts hits accepted between them, and a back-to-back pair has none. A clear, a hit and a second clear one cycle apart (the hit takes the cleared counter from the bypass as zero, and the second clear takes the hit's sum from the bypass) is given only through the row of a clear followed by a hit.
     - minor
     - The row reads: two clearing ``READ_COUNTER`` of one counter, at any spacing, and the second returns the hits accepted between them, or zero if there are none.
     - the Ordering table, and the ``counters`` trials "hit, clear, hit, clear" at spacings 0 and 1
   * - 15
     - Counter pipeline with the clear. A hit and a clear on one rule were worked through edges 5 to 8 at every spacing in both orders. A request one slot behind a clear reads the array at the clear's write edge, so it gets the old word. It then takes the cleared counter as zero, because ``use_bypass_packets_6`` or ``use_bypass_bytes_6`` is low while ``use_low_6`` and ``use_high_6`` are low, and the other counter from ``packets_7`` or ``bytes_7``. Two slots behind, the array already holds the cleared word. The beat takes ``packets_7`` and ``bytes_7``, which hold the sum ahead of the write gating, so a clear returns the value from before it. Hits through the bypass on both sides of a clear, clears back to back, a packets clear then a bytes read and the reverse, rules in both halves and the rule of the other half with the same low bits were traced. No failing case was found.
     - none
     - No change.
     - A review simulation of the patched ``fse_counters`` under Icarus against an in-order reference: 1,200 directed checks (the cases above with the pair one to six cycles apart, on rules 5, 127, 128 and 133 and each counter) and 200,000 random slots on a few rules at five seeds (about 80,900 beats and 50,000 clears each), with resets at nine phases of a clear in flight. Every check passes. The same simulation fails release 1.0's counters and four altered copies (bypass not masked by the clear, write not zeroed, clear left out of the bypass, byte write gated by the packet flag). The full testbench with bit 9 random in every ``READ_COUNTER`` and a model that clears passes 12 of 12 runs (941.7 per 1000, 9 cycles, churn 952.4). In the bench of release 1.1, the ``counters`` trials (472 trials: ten patterns at spacings 0 to 10 on rules 5 and 200, both counters, the first and last rule of each half, and clears of rules never hit, with 1,714 clearing reads in the run) and both ``random`` runs pass on the patched RTL, and the trials fail the copy that leaves the clear out of the bypass.
   * - 16
     - Release 1.0 behaviour. With bit 9 low, ``clear`` is 0, so ``update`` equals the old ``count``, both clear flags are low, the write data equal the sums and both bypass selects equal the old ``use_bypass_6``. ``clear`` needs ``read_5``, so no other kind can set it, and the ingress, egress and slot issue are unchanged. No failing case was found.
     - none
     - No change.
     - Release 1.0's testbench, all 12 runs, gives the same figures and messages on the patched RTL as on release 1.0's RTL (941.7 per 1000, 9 cycles, churn 952.4).
   * - 17
     - Reset, sweep and unknown start. The four new registers have no reset. The first core reset edge clears ``read_5``, so the clear flags and bypass selects are 0 from the second, and the minimum reset gives four core reset edges. During the sweep no operand is selected and the flags are low, so the sweep still writes zeros, and a clear in flight at reset is dropped before the sweep clears every counter. No failing case was found.
     - none
     - No change.
     - A review copy of ``tests/xcheck_tb.sv`` on the patched RTL under Icarus from an unknown start with the minimum reset: the ``LOOKUP`` beat is known, and four reads of rule 0 after it (three clearing, one plain) return known zero counter beats, with the counter control registers known. In the bench of release 1.1, the clear held through the sweep and the clear at the first ready cycle in ``counters``, the clearing reads at the first ready cycle in ``reset_stash``, and the random clearing reads around resets in ``reset_phase`` (125) pass.
   * - 18
     - Counter loop timing. The bypass loop (``packets_7`` and ``bytes_7`` through the operand select and the adder back to themselves) gains no gate. The write data of the four register files gain one gate after the adder. ``update`` adds a gate before ``write_low_6`` and ``write_high_6``, and the bypass selects take a third input. On run 012's final database at SS with its parasitics and the ``func`` derates, release 1.0 has +61.5 ps at the write data (``bytes_high`` read to ``bytes_low`` write), +59.1 ps at ``bytes_7``, +446 ps at the write enables and +299.5 ps at the bypass select. One gate of 25 to 40 ps leaves the write data positive, so no failing case was shown. Hold is the tighter side. The clear flags reach all 256 write-data pins through one gate, where release 1.0's shortest paths there have two (``length_6`` through two XORs and two hold buffers to ``bytes_high``, +11.7 ps at FF), so each flag path needs about 20 to 55 ps of hold delay (estimate). Release 1.0's hold repair put two of its buffers on the loop's worst setup path.
     - none
     - No change to the RTL. The ECO's hold repair should put that delay on the two flag nets ahead of their fanout, not at the write-data pins, which lie on the setup path of the loop.
     - Run 013: the functional round found the predicted hold miss (-22.6 ps at a byte array's write data, 105 endpoints behind the clear flags) and mended it with five hold buffers; the sign-off reads setup +15.0 ps at SS and hold +12.0 ps at FF, and the write data +137.4 ps (packets) and +68.0 ps (bytes) at SS
   * - 19
     - New cells. The two clear flags each gate one counter's write data and bypass select, the bypass select is split per counter, ``update_6`` replaces ``count_6``, and bit 9 uses an operand flop that already carries bit 9 of the length. One flag beside ``select_6`` would save a flop but add a decode gate at each use. A synthesis of ``fse_counters`` alone (Yosys and ABC, RVT at SS) grows from 1,143 to 1,328 cells, mostly the write-data gates. Every new cell serves the clear. No failing case was found.
     - none
     - No change.
     - ``cells_added`` of the ECO's sign-off, run 013: 179 (goal at most 300), of which 152 from the patch
