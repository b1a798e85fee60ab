014: release 1.1, equivalence and the ECO built again
=====================================================

Run 013 left release 1.1's sign-off open on one item: ``equiv`` left two
registers of unchanged logic undecided. This run records three attempts at
it, the third of which closes it, and a ``make signoff`` from a clean
checkout in which the ECO stage was built again from release 1.0's final
database.

Equivalence: three attempts
---------------------------

``equiv`` compares the final netlist with ``files.synth`` register by
register, with ABC's ``&fraig -x -C 50000`` and ``&sat -C 50000`` on the
miter (its command line in ``equiv/abc.log.cmd``). The two open points are
``u_key_builder.partial_low_3[0]`` and ``[24]``, each the XOR of 64 products
of a secret bit and a key bit.

======================================  ===============================  ===========================================
Attempt                                 Reference and setting            Result
======================================  ===============================  ===========================================
1 (run 013)                             flat resynthesis of the patched  4,630 of 4,632 registers proved, the two
                                        RTL, release 1.0's settings      above undecided (826 s)
2 (this run, 15:54 UTC)                 the same, with ``patience = 4``  the same two undecided (192 s): the
                                        in a scratch copy of the         conflict limit stays 50,000, since
                                        configuration                    patience scales time-outs only
3 (this run, 16:43 UTC)                 the patched RTL resynthesised    6 of 6 items passed (36 s); with
                                        incrementally                    ``gatesim`` 24 of 24 on it
======================================  ===============================  ===========================================

Why the flat resynthesis fails here: release 1.0's netlist, which the ECO
keeps, and a flat resynthesis of the patched RTL both map the whole design
in one ABC run (``strash; dch; map``), and the change in ``u_counters``
alters that run's input, so the unchanged Toeplitz trees come out grouped
otherwise. Read with a scratch script (not committed) that lists the leaf
set of every inner XOR node, the resynthesis shares fewer than ten of the 63
inner nodes with the final netlist on about half of the 64 hash bits, 7 on
bit 0 and 8 on bit 24; most such bits were still proved, and these two ran
out of conflicts. A longer time-out cannot help, and a fresh draw
of the flat synthesis would only reshuffle the groupings.

The third attempt builds the reference as an incremental synthesis does
(``make clear-equiv-reference``, ``scripts/equiv_reference.py``): the
endpoints of ``u_counters``, the module that the patch changes, take their
cones from the flat resynthesis, and every other endpoint and the outputs
take theirs from release 1.0's synthesis of the same RTL. It takes 304
endpoints and 1,703 gates from the resynthesis and 4,362 endpoints, 76
output bits and 21,549 gates from release 1.0's synthesis (27,918 cells),
and Yosys reads it with ``check -assert``. So ``equiv`` now holds the ECO's
hand-written gates in ``u_counters`` against the resynthesised ones, and
the rest of the final netlist against the synthesis it came from. The
``rtl`` check, against the patched RTL itself, is unchanged and proves all
4,732 registers; ``gatesim`` runs the patched bench on the reference as
well. ``make clear-equiv-reference-cases`` checks the script on small
netlists and sees it refuse one without an unchanged register.

Attempts 2 and 3 ran on run 013's build (``signoff run ... --only equiv``,
``--only equiv,size`` and ``--only equiv,size,gatesim``); the figures
below are from the full run.

Sign-off
--------

A ``make signoff`` from an empty build folder would take about seven hours
(run 012's flow, the ECO and the checks) in one piece, and none has. This
run therefore starts from a copy of run 013's build with everything of
release 1.1 removed: the flow variant ``clear`` (results, logs, reports,
objects and its two stamps), ``build/clear`` and release 1.1's sign-off
folders. Release 1.0's stages stay; they were built from an empty folder
in run 012 (commit c542c0b) and their inputs have kept their content.

The first start, from commit 7b5e03f at 15:59, was stopped at 16:45 during
the ECO's patch step to take in the third attempt; its results were
removed the same way. ``SIGNOFF_ARGS=--record make signoff`` then ran from a
clean checkout of ff2fa84, from 16:53:31 to 19:40:04 UTC, and ended
``28 passed, 0 failed``.

=======================  ===================  ======  ====================================================
Step                     UTC                  Result  Notes
=======================  ===================  ======  ====================================================
flow                     16:53                pass    release 1.0's stages up to date
views, lef, coupling     16:53 to 17:07       pass    release 1.0, as run 012
ir, scan, xcheck, slvt   16:53 to 17:04       pass    release 1.0, as run 012
bench-netlist            16:53 to 17:40       pass    release 1.0, 12 of 12 runs
floorplan, signoff       16:56 to 17:13       pass    ``SIGNOFF PASS fse: 28 passed``
clear                    17:13 to 18:58       pass    patched copy, resynthesis, reference, then the ECO
clear-views              18:58 to 19:01       pass    equal to the committed ``views/1.1``
clear-lef, -committed    19:01                pass
clear-coupling           19:01 to 19:09       pass    ``COUPLING PASS``, report as run 013's
clear-ir                 18:58 to 19:06       pass    ``IR REPORT PASS``, report as run 013's, and its bad case
clear-scan               18:58 to 19:04       pass    4,630 scan flops, 578 to 579 a chain, flushed
clear-xcheck, -slvt      19:04 to 19:05       pass    reference and final netlists; the bad cases fail
clear-tb-bad             19:01 to 19:02       pass    both bad copies fail the ``counters`` run
clear-floorplan          19:02 to 19:03       pass    routed stage
clear-signoff            19:03 to 19:16       pass    ``SIGNOFF PASS fse-clear: 29 passed``
clear-equiv              19:16 to 19:17       pass    the reference script's cases
clear-bench-netlist      18:58 to 19:40       pass    12 of 12 runs of the patched bench, 941.7 per 1000, 9 cycles
=======================  ===================  ======  ====================================================

The ECO built again: its stage logs read as run 013's, line for line but
for times and paths (the patch step's ``152 cells added, 309 nets with
changed pins``, ``326 nets rerouted``; the functional round from -24.26 ps
setup and -22.57 ps hold to +7.70 and +10.56 ps), and its final netlist and
DEF are byte-identical to run 013's (the GDS differs in its date only).
Release 1.1's views equal the committed ``views/1.1``.

Release 1.1 read::

    PASS  equiv        6 of 6 items passed, 87 s
    PASS  rtl          6 of 6 items passed, 606 s
    PASS  gatesim      24 of 24 items passed, 725 s
    PASS  frozen       7 of 7 items passed, 111 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS fse-clear: 29 passed; not applicable: lock, antenna, levels, faults, record

Of its 105 figures, all equal run 013's but three: ``synth_cells`` 27,906
(was 27,987) and ``logic_cells`` 25,769 (25,874), which now count the
incremental reference, and the RTL simulation time. ``runs/signoff.csv``
takes the new ``synth_cells``; release 1.0's rows are unchanged.

Release sign-offs
-----------------

After the figures file was committed (46f004f), ``signoff run CONFIG
--release`` ran on the same build from a checkout of 46f004f beside the
locked limits, both configurations side by side, ``-j 4`` each, from
19:17 to 19:37 UTC::

    SIGNOFF PASS fse: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fse-clear: 31 passed; not applicable: antenna, levels, faults

Release 1.1's lock (1 of 1), record (21 of 21), rebuilt (4 of 4), frozen
(7 of 7), goals (8 of 8) and equiv (6 of 6) pass. Release 1.0's reads as in
runs 012 and 013.

CI (``bash .ci/run`` from a clean clone with an empty HOME) passed 7 of 7
steps on ff2fa84 and on bae96a8, the equivalence reference script's cases
among them.

Not run or open
---------------

* No single ``make signoff`` has rebuilt both releases from an empty build
  folder in one run; release 1.0's stages come from run 012, built from
  empty with the same inputs.
* The readings beyond the bound and the top level's timing stay as for
  release 1.0.
