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

Crosstalk-bound and capture review
----------------------------------

The capture mode (``constraints/fse_capture.sdc``, the section
Scan capture, and the RTL, scan stitch and crossing entries that it rests on)
and the method of its crosstalk bound (``make xtalk-coupling`` with the
extraction rules, scripts and run record 015 that it uses, and the ECO stages
that read the same bound) were reviewed in the same way, against the
requirements, the plan and the targets of the crosstalk-bound ECO, which is deferred. The cases were worked on
release 1.1's final layout, with the rule's own extractions and OpenSTA
sessions set up as the rule sets them up.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 40 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - The shift mode is half timed outside sign-off. The rule, ``make coupling`` and the ECO's rounds read the kit's own Liberty, whose rising clock arc of ``ICGx2_ASAP7_75t_L`` carries ``when : "(ENA) + (!ENA * SE)"``. With ``scan_en`` held at 1 that condition is true, so OpenSTA disables the unconditional rising arc and every ``fse_clock_gate`` passes only the falling edge. Every register behind the 22 clock gates then has no active clock in the shift mode. On release 1.1's layout the shift runs time 4,937 endpoints where the capture runs time 10,326 (1,905 of 4,630 ``SI`` pins), and ``check_setup`` lists 2,789 unconstrained endpoints (2,658 ``SI`` pins, the 128 ``D`` pins of ``u_rss.row_data_6`` and ``scan_out[2]`` to ``[4]``). The gated registers also drop out of the mean clock arrival, so the 23 tester input paths compared read 3.4 to 3.5 ps more slack than in the capture mode. The report's shift rows read -11.9 ps on 4 endpoints at SS and -25.9 ps on 209 at FF, where the same runs with the Liberty copies that sign-off reads (that condition removed) read -28.1 ps on 72 and -41.9 ps on 961, exactly the capture rows. ``xtalk_report.py`` passes a run that timed half the block. Its verdict on release 1.1's layout stands only because the capture runs time the same checks.
     - serious
     - The rule, ``make coupling`` and the ECO sessions read Liberty copies without the clock gates' condition, made at build time as the SRAM copies are. The report fails a run with an unconstrained endpoint, or with fewer timed endpoints than its nominal run. The shift figures of run record 015 and the comment in ``mk/flow_eco_xtalk.mk`` are corrected.
     - Rule: ``make xtalk-coupling`` and its failing case now read copies of the sequential libraries without the condition (``mk/xtalk_coupling.mk``); on release 1.1's layout the shift rows then equal the capture rows (-28.1 ps on 72 at SS, -41.9 ps on 961 at FF). The ECO's rounds hold the scan flops' ``SE`` pins instead of ``scan_en`` in the shift mode, as release 1.0's shift round does. ``make coupling`` (every release) now reads the same copies, and judges the bound of both modes at SS and FF; on release 1.0's final layout its shift runs time 10,320 endpoints. The report does not compare the timed endpoint count with another run's (row 34).
   * - 21
     - The capture mode reads the shift mode's slack. With the Liberty copies that sign-off reads, this holds on release 1.1's layout: hold at the bound at FF reads -41.9 ps on 961 of 10,326 endpoints in both modes, and as extracted at SS both read hold +33.4 ps and setup +6,500.9 ps. The reason is that ``scan_en`` reaches only the ``SE`` pins of 4,630 scan flip-flops and 22 clock gates, constant in both modes, and the scan flip-flops' ``D`` and ``SI`` checks have an unconditional arc beside those that depend on ``SE``. With the kit's own Liberty it does not hold (row 20). The capture mode therefore adds no check to the shift mode, and the one timing difference between the two cycles, the ``scan_en`` transition, is timed in neither (row 22). No failing case beyond rows 20 and 22 was found.
     - none
     - The section Scan capture and run record 015 say that the two modes time the same checks with the sign-off's Liberty, and why.
     - review runs; sign-off timing of both modes on the deferred ECO's layout, not run
   * - 22
     - ``scan_en`` switches twice in every pattern, low before the capture pulse and high before the next shift. It is a case-analysis constant in all three modes and has no port budget, so its 4,652 loads (the ``SE`` pins of 4,630 scan flip-flops and 22 clock gates, from ``scan_en_in_buffer``) are timed nowhere, and the specification does not say when the tester may change it. Timed as a tester input like the others (the capture constraints without its case analysis, 0 to 3 ns against the mean ``scan_clk`` arrival), release 1.1's layout misses hold at FF: -3.4 ps on 5 endpoints as extracted, the worst at ``u_flow_match.word_way0_4[7]`` behind ``u_read_gate``, and -38.7 ps on 46 at the bound. Setup passes (+6,036.7 ps). A fall of ``scan_en`` at the earliest time of the budget can therefore let the last shift edge load functional data into those registers.
     - serious
     - The section Scan capture gives ``scan_en`` a tester budget, the shift mode's 0 to 3 ns or a later window that the tester keeps. An own timing run times ``scan_en`` to every ``SE`` pin at SS and FF, as extracted and at the bound, with the capture constraints less the case analysis of ``scan_en``. The shift and capture constraints keep their case analysis.
     - Release 1.2: its shift mode times ``scan_en`` with the budget (0 to 3 ns) and no case analysis, its shift round repairs hold on it at the bound, and ``make check-scan-en`` times it to every ``SE`` pin at SS and FF, as extracted and at the bound. Releases 1.0 and 1.1 stay as released.
   * - 23
     - Reconvergence credit on setup at the bound. A setup check launches and captures on edges one cycle apart, so the bus and the block's own neighbours can switch against the launch edge and with the capture edge. OpenSTA credits back the whole difference between the late and early arrival at the branch point, so the 2 and 0 on the shared clock path drop out of every setup check. On the twelve worst func setup endpoints at SS of release 1.1's layout the credit is 54.2 to 77.8 ps at the bound and 13.4 to 41.8 ps as extracted (``u_flow_match.queue_5[1]``: 77.8 and 27.5 ps), so 12.4 to 50.3 ps more, mostly coupling on the shared clock path, is taken off the miss (estimate, the worst path can differ between the two runs). Run record 015 notes that the credit covers the root clock net ``_24123_``, which has 60.5% of its capacitance to bus wires. For hold, launch and capture share one edge, and the credit is right.
     - serious
     - Setup at the bound takes only the part of the credit that the as-extracted run takes on the same path, or is read with reconvergence removal off, which is stricter by the derate credit (about 27 ps here). Hold keeps the whole credit. The setup figures of run record 015 follow.
     - not covered
   * - 24
     - Hold repair against setup at the bound. 17 endpoints of release 1.1's layout miss both func setup at SS and func hold at FF at the bound, among them the worst setup endpoint ``u_flow_match.u_action_way1.u_macro/we_in`` (-230.4 ps setup, -6.1 ps hold) and ``u_action_way0.u_macro/we_in`` (-70.3 and -12.7 ps). The functional round repairs hold there with 5 ps of margin and ``-allow_setup_violations``, so each delay cell (at least 11 ps at FF, more at SS) deepens a setup miss that the target requires to close. The round then repairs setup only as extracted, and no step reads setup at the bound after the hold repair. The plan's setup repair at the bound is a trial outside the flow. At these endpoints both targets can only be met if the setup side is made faster first.
     - serious
     - The functional round repairs setup at the bound ahead of its hold repair, logs func setup WNS, TNS and the failing count at the bound before and after the hold repair, and fails when the hold repair raises that count. Run record 015 lists the 17 endpoints.
     - The round logs setup at the bound before and after its hold repair (``xtalk_setup_cells``). In run 016 the repair took setup at the bound from -121.5 ps on 38 endpoints to -159.9 ps on 132, before routing; the round does not fail on it, and the setup target at the bound stays open (run record 016).
   * - 25
     - The shift round holds only the shift constraints, in which functional paths have about 6.4 ns of setup slack, so its repairs cannot see func setup, and no round runs the capture mode. Checked the endpoints concerned on release 1.1's layout. The hold misses of the test modes at the bound that func does not share are tester input paths into ``u_ingress.data_1``, ``kind_1``, ``valid_1`` and ``delete_pending`` and, through ``m_axis_tready``, into ``u_egress.fifo_count`` and ``read_pointer``, plus ``scan_out[2]``. Their func setup at SS reads +128.8 to +358.0 ps as extracted, and none is an ``m_axis_tdata`` path. The capture mode reads these paths 3.4 to 3.5 ps lower than the shift round (row 20), which the round's 5 ps of margin covers. No failing case was found.
     - none
     - No change.
     - sign-off ``setup_slack_ns`` goal (+12.8 ps) and ``make xtalk-coupling``, on the deferred ECO's layout, not run
   * - 26
     - The ECO's late SPEF is doubled in place. ``%_bus_2.spef`` is written by ``coupling_spef.py`` and then doubled into itself by ``spef_double_coupling.sh``, and no make file sets ``.DELETE_ON_ERROR``. If the doubling fails after the grounding (a full disk, which the script also reports as a SPEF without coupling), the file stays with the block's own coupling at 1 and newer than its database, and the next ``make xtalk`` runs the round on it, which is the reading that run record 015 found wrong. The round cannot tell the two files apart.
     - minor
     - The doubled copy gets a name of its own, as in the rule (``bound_late.spef``), and the round logs the coupling total of the late SPEF that it reads.
     - Fixed: the round reads ``%_late.spef``, a copy of its own that ``scripts/spef_double_coupling.sh`` writes through a temporary file, and the early SPEF at a factor of 0. The round does not log the late SPEF's coupling total.
   * - 27
     - What the bound leaves out. Grounding each coupling capacitance at 2 and 0 bounds delay only for an aggressor edge no faster than its victim's. The integration notes hold the bus edge to that, but nothing holds the block's own aggressors: on release 1.1's layout 13,431 data nets couple 1,074 fF to clock nets (found by their names, an estimate), whose ``BUFx12`` edges are sharper than most data edges, and a faster aggressor takes the delay beyond the factor of 2 on late paths and below 0 on early ones. Glitches are not analysed, on the quiet nets of the test mode in particular: ``rst_n``, ``test_mode`` and ``scan_en`` at their pins have 13.5 to 22% of their capacitance to bus wires, and ``u_flow_match.u_key_way0.chip_enable``, which test mode holds low so that shifting never writes the macro, has 11.3 of its 17.4 fF to neighbours. Timing windows are not used, which makes the bound pessimistic and is no failing case.
     - minor
     - The chapter Views and the integration notes say that the block's own bound assumes aggressor edges no faster than their victims', give the coupling of data nets to clock nets as its main exception with its figure on the deferred ECO's layout, and list the glitch check of the test-mode nets and SRAM enables as not run.
     - not covered
   * - 28
     - Each statement of the section Scan capture was traced through ``fse_clock_mux``, ``fse_clock_gate`` (``test_enable`` is ``scan_en``), ``fse_reset_sync`` (``port_enable`` takes ``rst_n`` at the next pulse and ``core_reset`` follows at the one after), the four SRAM wrappers and their models, the registers that take a macro word (directly, or through ``vf_hit_5``, ``use_low_6`` and ``use_high_6``), and ``flow/scan_stitch.tcl``. Each holds. ``scan_out`` is the ``QN`` of each chain's last flip-flop ANDed with ``test_mode``, so it shows that flip-flop's inverse. The capture constraints set what the section states, and both case analyses have their reason. Two timed checks cannot act in a capture cycle: ``rst_n`` into ``u_reset_sync.sync_meta``, whose stages reach no register in test mode, and the SRAM inputs, whose chip enables are held off (489 of the 961 hold misses at FF at the bound). They cost nothing that the functional mode does not need already. The ``rst_n`` crossing entry of the capture mode gives a true reason. No failing case was found.
     - none
     - No change. The section can say that ``scan_out`` shows the last flip-flop inverted.
     - ``make xtalk-check-scan`` and the four-state reset check. No simulation runs a capture cycle.
   * - 29
     - The report's guards. Copies of the rule's runs on release 1.1's layout were altered and read by ``scripts/xtalk_report.py``. A missing run, a run without its hold result, an endpoint list one short of its count, a file cut inside its last line, an empty file and a check that timed no path each exit 2. The runs as they stand exit 1 with ``XTALK FAIL``, a slack printed as -0.0 fails, and runs with every slack at +5.0 ps exit 0. A stale run is remade, because every run depends on its constraints and, through the extractions, on the database named in ``source.txt``. Each coupling capacitance of ``bound_late.spef`` is twice that of ``bus_keep.spef`` (1,071,635 entries, ratio 1.999992 to 2.000008), and every capacitor between two block nets is listed in both nets (533,948 pairs) while the 3,739 to bus wires are listed once, which OpenSTA grounds on the block node alone. No failing case was found beyond row 20.
     - none
     - No change beyond row 20.
     - review runs of ``scripts/xtalk_report.py``

Release 1.2 review
------------------

The changes of release 1.2 (``eco/hash-rtl.patch``,
``eco/hash-constraints.patch``, ``eco/hash-flow.patch`` and
``eco/hash-bench.patch``, the coupling and scan enable checks, and the
sections Hashes, Timing budget and Scan capture) were reviewed in the same
way, against the requirements, the plan and the specification. The cases were
worked on the patched copy's RTL and bench, on release 1.2's database after
clock tree synthesis, and on small netlists. No routed database of release 1.2
existed, so nothing here reads its slack.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 40 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - Flows that differ only in even bytes of the key share one row pair per value of ``h0``. An even byte ``b[2r]`` enters both indices as ``rotl(b[2r], r)``, so ``h1`` is ``h0`` XOR a constant over such a set, and any two even bytes reach 256 of the 65,536 row pairs, each of which holds two flows. Any two odd bytes reach 1,024 pairs (rank 10 of 16). With the source address in ``[127:96]`` and the source port in ``[63:48]``, as the service run lays out the key, and the destination address and port in ``[95:64]`` and ``[47:32]``, the last octet of each address and the low byte of each port are even bytes. Clients of one /24 talking to servers of one /24 on fixed ports, or clients of one /24 with source ports from one block of 256, are such sets. The service run on the patched RTL with its keys drawn that way (six seeds each) reached its first ``FULL`` at 123 to 187 flows (both last octets), 126 to 169 (last octet and port block) and 113 to 196 (both port low bytes) at 8 stash entries, and at 26 to 185 at 2 entries, against the goal of 200 and 316 to 368 with the run's own keys. The third octets of both addresses (two odd bytes) gave 214 to 286 at 8 entries and 148 to 198 at 2. Every rank that the section Hashes states holds, and the RTL, the model and the section agree on every single-bit key and on 2,000 random keys. A flow and its reverse (7 of 200,000 random flows share both rows), sequential ports and sequential addresses (493 to 520 flows) gave no failing case.
     - serious
     - Each byte of the key gets its own ratio between its two maps, for example ``h0`` the XOR over *k* of x^k times ``b[k]`` and ``h1`` the XOR over *k* of x^2k times ``b[k]`` in the same field. Every pair of bytes then reaches all 65,536 row pairs, and every word and byte keeps its ranks. In an idealised model of the table (two ways of 256 rows, six kicks, the stash) these indices hold 284 to 377 flows at 8 entries for the sets above, where the present ones hold 112 to 210 for the even-byte sets. Each copy of the index trees grows from 264 to about 770 two-input XORs, with up to 62 key bits a bit, which synthesis must confirm for stage 2. ``tests/hash_rank.tcl`` checks the rank of every pair of bytes, and the service run also draws one set from two even bytes.
     - Fixed as proposed: the section Hashes and the RTL take byte *k* times x^k for way 0 and x^2k for way 1. ``tests/hash_rank.tcl`` checks all 120 byte pairs and rejects the first definition (variant ``word``, 56 pairs). The service procedure with the sets above (a measurement, not a bench run) then filled 312 to 366 flows at 8 stash entries and 251 to 352 at 2. The service run itself still varies 48 bits.
   * - 31
     - The constraints of both modes were checked on release 1.2's database after clock tree synthesis with release 1.2's ``fse_shift.sdc``, once with the kit's Liberty and once with the copies without the clock gates' condition, and with ``fse_capture.sdc`` and the kit's Liberty. ``scan_en`` reaches, through ``scan_en_in_buffer`` alone, exactly the 4,652 ``SE`` pins (4,630 scan flip-flops and 22 clock gates) and nothing else, and each of them has a setup and a hold path from ``scan_en``. The clock gates' ``SE`` pins are timed as clock gating checks from the Liberty's setup and hold arcs. The shift mode now times 14,978 endpoints with either Liberty, which are the capture mode's 10,326 (the same ``D`` and ``SI`` pins) and the ``SE`` pins, so the kit's condition no longer drops the gated registers (row 20). The check derate was measured on a small netlist of a flip-flop and ``fakeram_256x128``: an early check derate of 1.3 raised the hold check from 50 to 65 ps and left setup alone, and a late one of 1.2 raised setup from 50 to 60 ps. The four macros' views have only setup and hold arcs, all of 50 ps, so both derates tighten. No failing case was found. On that database one ``BUFx2`` still drives all 4,652 pins (setup -7,684 ps), because the ECO builds the tree, so slack on ``scan_en`` can only be read on the ECO's layout.
     - none
     - No change.
     - ``make hash-check-scan-en`` and ``make hash-coupling`` on release 1.2's ECO layout, not run
   * - 32
     - The shift round of ``flow/eco.tcl`` and its rules in ``mk/flow_eco.mk`` were traced. The round reads the first round's database, and the late and early SPEFs are extracted from that database with the bus and grounded at 2 and 0, which is the bound that ``make coupling`` judges. OpenSTA keeps the two files apart: on a small netlist a ``-max`` SPEF of 200 fF and then a ``-min`` SPEF of 5 fF each stayed on their own side. ``scan_en`` keeps its tester budget through ``repair_design`` and the hold repair, ``test_mode`` is held again before the hold repair, and the shift SDC is now among the ECO's inputs. Because the shift mode with ``scan_en`` free times every register with the kit's Liberty (row 31), the round's sessions see the gated registers. No failing case was found. As in row 25, nothing reads func setup after the round's hold repair, and the bound gives that repair more endpoints than the extraction did.
     - none
     - No change. The round can log func setup at the bound before and after its hold repair, as the functional round does (row 24).
     - ``make hash-coupling`` (func setup at SS at the bound) and sign-off on release 1.2's ECO layout, not run
   * - 33
     - The bench's model, ``key_at``, the protocol keys and the service run were checked. ``key_at`` solves the change (l, h) of word 0 from l ^ h and l ^ ``times_x(h)``, which has one solution because x + 1 is invertible in the field. K1, K2 and K4 have rows (0, 3) and K3 (0, 6), as in the section Testbench cases of the chapter Table updates, so in TU5 and TU6 K3 is still the occupant read and kicked (its other row, way 1 row 6, is free), and in TU7 three keys still share two rows and the chain is abandoned. The fill run still reaches its first ``FULL`` at exactly 520 keys, which also holds the RTL's indices to the model's. The sweep zeroes the RSS rows, as the model's clear after the reset between fill and service assumes. The service run fails on the key sets of row 30, so it can fail, but its own keys cannot show that row. No failing case was found beyond row 30.
     - none
     - No change beyond row 30.
     - The patched copy's bench, all 12 runs at 8 stash entries, under Verilator as a review run: every run passes (workload 941.7 per 1000, fill then service with 333 flows at the first ``FULL``). ``make hash-service-bad`` was not run.
   * - 34
     - ``scripts/coupling_report.py`` fails a run that times no endpoint, but accepts any smaller count. Copies of ``tests/cases/coupling_runs`` whose four shift runs time 4,937 endpoints in place of 10,326 (row 20's half-timed shift mode) give ``COUPLING PASS``, and ``scripts/coupling_timing.tcl`` does not count unconstrained endpoints. The Liberty copies remove row 20's cause, so today's verdict is not wrong, but the guard that row 20 asked for is missing. ``scripts/check_scan_en.tcl`` looks for paths from ``scan_en`` towards the ``SE`` pins only, so a load that is not an ``SE`` pin would go unseen (none today, row 31). ``make coupling-bad`` passes its four cases. ``make check-scan-en`` and its failing case have not run, for lack of a routed database.
     - minor
     - ``coupling_timing.tcl`` writes the count of unconstrained endpoints from ``check_setup``, and the report fails on any, and on a shift run that times fewer endpoints than the func run of the same parasitics. ``check_scan_en.tcl`` fails when ``scan_en`` reaches a pin that is not an ``SE`` pin.
     - ``make coupling-bad`` (a run without its count, a shift run with unconstrained endpoints, the reset endpoint unbounded, shift runs timing 4,937 endpoints against 10,326) and ``make check-scan-en-bad`` (an extra flip-flop on the ``scan_en`` tree fails the fan-out walk). On release 1.0's final layout the report passes with the reset synchroniser's first stage as the one unconstrained ``func`` endpoint, and ``scan_en`` reaches 4,649 ``SE`` pins and nothing else.
   * - 35
     - The section Hashes matches the RTL and the model (row 30), and each rank it states holds. Its last sentence holds only for fields that start on a byte boundary (an 8-bit field at bit 4 reaches 128 rows of way 1), and the section says nothing of the row pair, which decides how many flows fit (row 30). The new paragraph of Scan capture matches ``fse_shift.sdc`` and ``check-scan-en``, and the check derate of Timing budget matches the constraints and OpenSTA's reading of them (row 31). The section Scan capture gives the capture mode its own constraints, and the plan lists capture as a mode from release 1.2, but ``signoff/fse_hash.toml`` times func and shift alone. With ``scan_en`` free the shift mode times every endpoint of the capture mode (row 31), so nothing is left untimed, but no document says so.
     - minor
     - The section Hashes says that fields are taken on byte boundaries and, once the indices change, that every two bytes reach every row pair. The section Scan capture says that release 1.2 times the capture cycle through the shift mode, or ``signoff/fse_hash.toml`` gains the capture mode.
     - The section Hashes states the byte-boundary condition with a field at bit 4 as the example (128 rows of way 0 and 64 of way 1, counted with the section's matrices). ``signoff/fse_hash.toml`` times the capture mode with the copy's ``constraints/fse_capture.sdc``, beside the func and shift modes.
