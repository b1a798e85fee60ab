020: grid via mend of releases 1.0, 1.1 and 1.2
===============================================

The power grid's via arrays between the M7 risers and the top M8 strap
had their top cut row 9 nm from the end of each VSS riser, where
V7.M7.EN.1 asks 11 nm of M7 on two opposite sides, and a riser is as wide
as the cut. The layouts of all three releases had the 67 misses, since
their power grid is release 1.0's. This run builds the three layouts again
from an empty build folder, puts each through the grid via mend
(``flow/grid_vias.tcl``, ``mk/grid.mk``; chapter Physical design, section
Grid via mend), measures the mended layouts and runs the sign-off on
them.

Build
-----

``build`` a link to an empty folder (``/var/cache/dev-build`` on this
machine), 12 threads (``FLOW_THREADS``). From 18:14 UTC on 27 December,
in the project's checkout at 5df4205, ``make final eco`` (release 1.0's
flow and timing ECO) and ``make hash-src hash`` (release 1.2's copy, flow
and three timing rounds) side by side, as ``scripts/signoff.sh`` runs them;
every input of their stages is that of the release run 019 (b6d9889 and
a38e36d differ from 5df4205 only in documents, run records, committed
views and figures). The mend stage, the checks and the configurations of
commits a00fbeb and 84706cb came in while the flows ran; none of them is
an input of a stage that the flows built. ``vmstat`` read no stolen CPU
time.

Release 1.0
-----------

``make final eco`` wrote release 1.0's routed layout (the flow to GDS and
the two timing rounds, ``eco/6_final.*``) at 23:11 UTC; its routing
reports 0 violations. The grid via mend (``make eco``, 23:14:44 to
23:19:23, the mend itself 9 s) measured 66,866 grid cuts on V7, mended 67
vias, dropped 67 cut rows and made one new via definition
(``via7_8_32_1809_23_1_80_80_rows_0_21``, 22 rows of the 23 of
``via7_8_32_1809_23_1_80_80``). Against the routed layout:

* ``6_final.v`` is identical;
* ``6_final.def`` differs in 69 lines against 70: the via count, the new
  via definition, the 67 vias of VSS at y = 120.024 um instead of
  120.064 um, and the first shape of the VSS wiring, which DEF writes
  with ``ROUTED`` and which is now another shape;
* ``make views`` gave an abstract and three timing models byte-identical
  to the committed ``views/``, and ``make check-lef check-lef-bad
  check-lef-committed`` passed.

``make check-vias check-vias-bad`` (``scripts/check_via_enclosure.py``,
3.5 minutes a layout):

=====================  ==============  =====================================
Layout                 V7 cuts         Result
=====================  ==============  =====================================
``base/6_final.gds``   66,866          67 V7.M7.EN.1 misses, at y = 120.944
                                       um, x = 2.256 um and every 2.688 um
``eco/6_final.gds``    66,866          the same 67 misses
``eco_grid/6_final``   66,799          VIA ENCLOSURE PASS, 0 misses on any
``.gds``                               rule
=====================  ==============  =====================================

Every other rule that it measures had no miss on the three layouts (for
``eco_grid``: 1,449,292 V1, 230,039 V2, 72,214 V3, 54,105 V4, 8,170 V5,
8,953 V6 and 313,365 V8 cuts). The hand-made cases gave what the rule
asks (``make check-vias-cases``).

``make ir-report`` on the mended layout: ``IR REPORT PASS``, 1.25% VDD and
1.14% VSS at the stated bump phase at 1.25 times peak, release 1.0's
figures; its failing cases failed as they must.

``signoff run signoff/fse.toml -j 3 --record`` on the mended layout, from
23:33 to 00:24 UTC, with the other work of this run beside it:

    SIGNOFF PASS fse: 29 passed; not applicable: frozen, antenna, levels, faults, record

``--record`` left ``runs/signoff.csv`` unchanged: every figure that it
records equals run 012's (setup +12.8 ps at SS, hold +11.7 ps at FF,
37.903 mW, static IR 1.07% VDD and 0.95% VSS, 27,570 synthesised cells).
Its drc read 50 of the die's 247 windows and found no judged marker, and
its ``rebuilt`` check passed 4 of 4. ``signoff run signoff/fse.toml --only
drc --seed 37 --out build/signoff/drc37-fse`` on the mended layout, whose
50 windows cover the first of the 67 places, passed too (``drc`` 3 of 3, no
judged marker; ``SIGNOFF PARTIAL``, as ``--only`` makes every run). The
same draw on the floorplan's layout before the mend (a scratch
configuration naming ``2_floorplan.odb`` and its GDS, drc alone) marked 22
of the 67 places V7.M7.EN.1, the first one, at x = 2.24 um, among them.

The scan flush, the four-state reset check, the SLVT check, the coupling
check and the netlist bench read only the netlist and the signal wires,
which the mend leaves as they are, and were not run again on the mended
layout; ``make signoff`` did not run end to end in this session.

Releases 1.1 and 1.2
--------------------

Release 1.1's ECO (``make clear-src clear-synth clear-equiv-reference
clear``, from 23:19 UTC) and release 1.2's rounds shared the cores with
release 1.0's lines and with CI, and the session ended before either
mended layout was built: a routing round that the session's end stops
writes no database, and the next ``make`` starts it again from the stage
before it.

The next session continued in a clean checkout of 95d3315 with ``build``
linked to the same folder, from 02:20 UTC on 28 December: ``make clear-src
clear-synth clear-equiv-reference clear`` and ``make hash-src hash`` side
by side, on 12 threads. Every stage that had ended was found by its stamp;
release 1.1's resynthesis ran again (the patched copy is remade when its
sources' dates are newer, as in a new checkout) and wrote the same netlist,
which no later stage of the ECO reads. The release run 021 started beside
it at the lowest CPU priority (``runs/021-release-run.rst``).

=======  ====================================  ==========
Release  Stage (log)                           Ended
=======  ====================================  ==========
1.2      ``7_3_closure`` (closing round)       03:31:07
1.2      ``closure`` report and GDS            03:36:31
1.2      ``7_4_closure_grid`` (mend)           03:37:00
1.2      ``closure_grid`` report and GDS       03:42:10
1.1      ``7_1_clear_coupling`` (functional)   03:47:01
1.1      ``7_2_clear_shift`` (shift round)     04:46:49
1.1      ``clear`` report and GDS              04:51:43
1.1      ``7_4_clear_grid`` (mend)             04:52:10
1.1      ``clear_grid`` report and GDS         04:56:30
=======  ====================================  ==========

Release 1.2's closing round routed 362 nets again with 0 violations, as
in run 019; release 1.1's two rounds routed 16 and 4 nets again with 0
violations. On each layout the mend measured 66,866 grid cuts on V7,
mended 67 vias and dropped 67 cut rows, with the same new via definition
as on release 1.0. Each mended netlist (``6_final.v``) is identical to the
routed one.

===============================  ===============================  ===============================
Reading                          Release 1.1 (``clear_grid``)     Release 1.2 (``closure_grid``)
===============================  ===============================  ===============================
``make *check-vias``             VIA ENCLOSURE PASS: 0 of 66,799  VIA ENCLOSURE PASS: 0 of 66,799
                                 V7 cuts missed, no miss on any   V7 cuts missed, no miss on any
                                 rule                             rule
``make *check-vias-bad``         67 V7.M7.EN.1 misses on the      67 V7.M7.EN.1 misses on the
                                 routed layout, as it must        routed layout, as it must
views, against the committed     ``views/1.1``: byte-identical    ``views/1.2``: byte-identical
``make *check-lef*``             passed, with the failing case    passed, with the failing case
``make *ir-report``              IR REPORT PASS, 1.25% VDD,       IR REPORT PASS, 1.26% VDD,
                                 1.14% VSS (release 1.1's)        1.11% VSS (release 1.2's)
``make *check-floorplan``        routed: 91 passed, 0 failed      floorplan 91, placed 90, routed
                                                                  91 passed, 0 failed
``signoff run -j 3 --record``    ``SIGNOFF PASS fse-clear: 30     ``SIGNOFF PASS fse-hash: 29
                                 passed; not applicable:          passed; not applicable: frozen,
                                 antenna, levels, faults,         antenna, levels, faults,
                                 record``                         record``
``runs/signoff.csv`` after it    unchanged                        unchanged
``--only drc --seed 37``         pass, 3 of 3 (no judged marker)  pass, 3 of 3 (no judged marker)
===============================  ===============================  ===============================

The other rules that ``check-vias`` measures had no miss on either layout
(release 1.1: 1,449,833 V1, 230,503 V2, 72,557 V3, 54,394 V4, 8,258 V5,
8,957 V6 and 313,365 V8 cuts; release 1.2: 1,461,752 V1, 247,544 V2,
77,712 V3, 55,402 V4, 8,641 V5, 9,015 V6 and 313,365 V8 cuts). Release
1.2's sign-off ran from 03:49 to 04:31 UTC, release 1.1's from 05:02 to
05:35.

As for release 1.0, the scan flush, the four-state reset check, the SLVT
check, the coupling check and the netlist bench read only the netlist and
the signal wires, which the mend leaves as they are, and were not run again
on the mended layouts, and ``signoff run --release`` was not run on them.
These layouts come from a development build that separate invocations of
``make`` filled; the release run 021 builds them from an empty folder with
every check.

Release bars on the mended layouts
----------------------------------

On 28 December, with signoff 1.6d, on the same development build and from
a checkout of 9c1bb7a (the root beside the locked limits):

* ``signoff run signoff/fse.toml --only drc`` on ``eco_grid`` at its own
  draw: drc pass, 3 of 3 items; the note reads "the deck ran on 50 of the
  die's 247 windows". ``--only`` with ``--release`` is refused ("a release
  runs every check").
* ``signoff run NAME.toml --release -j 2`` for the three configurations,
  one after another at the lowest CPU priority beside the release run 021:

  - ``fse`` (``eco_grid``): ``SIGNOFF PASS fse: 30 passed; not applicable:
    frozen, antenna, levels, faults``;
  - ``fse_clear`` (``clear_grid``): ``SIGNOFF PASS fse-clear: 31 passed;
    not applicable: antenna, levels, faults``;
  - ``fse_hash`` (``closure_grid``): ``SIGNOFF PASS fse-hash: 30 passed;
    not applicable: frozen, antenna, levels, faults``.

  ``lock`` and ``record`` passed in each. At the release bars too the drc
  read 50 of the 247 windows, so the row ``drc-via-enclosure`` of
  ``signoff/pending`` stands as a fault of the command.

These runs read the development build's layouts; the release run 021's
final databases are byte-identical to them (run record 021).
