020: grid via mend of releases 1.0, 1.1 and 1.2
===============================================

The power grid's via arrays between the M7 risers and the top M8 strap
had their top cut row 9 nm from the end of each VSS riser, where
V7.M7.EN.1 asks 11 nm of M7 on two opposite sides, and a riser is as wide
as the cut. The layouts of all three releases had the 67 misses, since
their power grid is release 1.0's. This run builds the three layouts again
from an empty build folder, puts each through the grid via mend
(``flow/grid_vias.tcl``, ``mk/grid.mk``; chapter Physical design, section
Grid via mend), and measures and signs off the mended layouts.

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

``signoff run signoff/fse.toml -j 3 --record`` on the mended layout started
at 23:33 UTC; at the commit that adds this record it had passed lock,
rebuilt, placement, size, design, structure, grid, crossings, lvs and
equiv, and was running.

Releases 1.1 and 1.2
--------------------

At the same commit, release 1.1's ECO (``make clear-src clear-synth
clear-equiv-reference clear``, from 23:19 UTC) was routing its patch
round, and release 1.2's shift round was routing; neither mended layout
was built.
