Physical design
===============

The block ``fse`` is one flat rectangle, 1.5 times as wide as it is tall,
with its data flowing from the header pins on the west edge to the decision
pins on the east edge. The twelve SRAM macros stand in six columns across
the core, in the order in which the pipeline reads them, and the logic of
each stage fills the columns between them. The floorplan, the pins and the
power grid are made by the flow hooks in ``flow/``, which find every macro
and port by query and derive every size but the outline from the netlist. The figures below
are those of the netlist with eight stash entries.

Outline
-------

The outline is fixed. It was sized at the RTL freeze for 54% utilisation of
cells and macros at the floorplan, counting each flip-flop as the scan
flip-flop that replaces it at the end of the floorplan step (SDFH for DFFHQN
of the same drive). The changes after the freeze removed seven FIFO entries,
and the same outline now holds the cells at 52.83%.

===============================  ===========================
Quantity                         Value
===============================  ===========================
macros (LEF area)                7,113 um2
core                             179.280 x 118.800 um, 21,298 um2
die                              183.600 x 123.120 um, 22,605 um2
core margin                      2.160 um on every side
utilisation at the floorplan     54.00% at the freeze, 52.83% since
===============================  ===========================

The floorplan check holds the core to this outline and the utilisation at
the floorplan to at most 55%.

The height is rounded to a multiple of 2.16 um, the common multiple of the
0.27-um rows and the 0.048-um M4 tracks, so that a macro flush with the top
or the bottom of the core has its pins on track. The width was set to
restore the utilisation in steps of 0.432 um, and the outline came out at
1.509:1. The core margin is a multiple of the site width, the row height and
the M4 pitch.

Column plan
-----------

The six macro columns keep their own widths (16.72 um each). What remains,
78.5 um, is shared among the logic columns in the proportions of the plan's
187-um outline, that is 40, 12, 13.3 and 20.6 parts for the ingress and key
builder, the VF compare, the pin room of the flow action pair and the east
room.

==================  ===================  ===================================================
x (um)              Column               Contents
==================  ===================  ===================================================
2.2 to 38.7         ingress, 36.6 um     input register, decode, hashes, Toeplitz array
38.7 to 49.7        VF compare, 11.0 um  VF key compare, VF action address
49.7 to 66.4        VF                   VF key way 1 south, VF action middle, VF key way 0 north
66.5 to 83.2        flow key way 0       flush north, pins east into the flow channel
83.2 to 112.2       flow channel         flow action pair flush south, key pipeline, stash,
                                         compare and action select above it
112.2 to 128.9      flow key way 1       flush north, pins west into the flow channel
128.9 to 145.7      RSS                  flush north, pins east towards the egress
145.7 to 181.0      east                 counter block in the south-east corner, egress
                                         logic above it, decision pins on the east edge
==================  ===================  ===================================================

The VF macros stand 85.2 um tall together, which leaves two gaps of 16.8 um
between them. The key and the hashes reach the flow channel through the
lower gap and the pocket under flow key way 0. The VF action is 8.36 um
wide against the 16.72 um of the VF keys, so it stands against the east
side of the column, back to back with flow key way 0, and leaves no
narrow rows behind it.

The two flow action macros stand back to back in the middle of the flow
channel, which leaves 6.12 um between each flow action pin edge and the pin
edge of the flow key that faces it. The plan had the two back edges 3 um
apart, which would have made a sliver of rows 42 um long with no use.

The counter files cannot stand in one row under the RSS, as the plan had
them. The RSS (84.0 um) and a counter file (33.6 um) would leave 1.2 um
between them in the 118.8-um core, less than their two 2-um halos, so the
counter channels would be closed at the top. They form a block of two
face-to-face pairs, packets below and bytes above, in the south-east corner.
Both pairs share one vertical channel of 9.43 um that holds the two adders
and the bypass, and opens north towards the egress. The RSS pin edge faces
the back edges of the west pair across 9.16 um, and the egress logic and the
decision pins lie above the block.

Macros
------

Each macro is found by its master and a pattern on its instance name. A
macro with its pins on the west edge stands in R0, and one with its pins on
the east edge is the mirrored copy (MY), placed with ``place_macro`` so that
its pins land on the M4 tracks. Every x is chosen so that the centres of the
M4 pin stubs lie on the 0.048-um M5 tracks. Positions are the lower left
corner in die coordinates.

=================  ======================  ========  ========  ===========  ==========
Role               Master                  x (um)    y (um)    Orientation  Pin edge
=================  ======================  ========  ========  ===========  ==========
VF key way 0       ``fakeram7_128x64``     49.728    99.360    R0           west
VF key way 1       ``fakeram7_128x64``     49.728    2.160     R0           west
VF action          ``fakeram7_256x32``     58.080    40.560    R0           west
flow key way 0     ``fakeram_256x128``     66.488    36.960    MY           east
flow action way 0  ``fakeram7_256x32``     89.328    2.160     R0           west
flow action way 1  ``fakeram7_256x32``     97.696    2.160     MY           east
flow key way 1     ``fakeram_256x128``     112.176   36.960    R0           west
RSS                ``fakeram_256x128``     128.936   36.960    MY           east
packets, low       ``fakeregfile_128x64``  154.816   2.160     MY           east
packets, high      ``fakeregfile_128x64``  172.608   2.160     R0           west
bytes, low         ``fakeregfile_128x64``  154.816   35.760    MY           east
bytes, high        ``fakeregfile_128x64``  172.608   35.760    R0           west
=================  ======================  ========  ========  ===========  ==========

Channels and keep-outs
----------------------

A pin edge that faces another macro keeps at least 5 um of room, so that its
pins can be reached and their hold buffers placed. The tap step cuts the rows
2 um from every macro edge (``MACRO_ROWS_HALO_X`` and ``_Y`` of the
platform), which is the keep-out around each macro.

===================================================  ==========  ================
Pin edge                                             Room (um)   Rows (um wide)
===================================================  ==========  ================
flow key way 0 and flow action way 0, facing         6.12        2.1 where both overlap in height
flow action way 1 and flow key way 1, facing         6.12        2.1 where both overlap in height
RSS, facing the counter block                        9.16        5.2
counter pairs, facing across the channel             9.43        5.4
VF macros, facing the VF compare column              47.6        open
===================================================  ==========  ================

The rows between a flow key and its flow action are 2.1 um wide over the
7.2 um in which the two macros overlap in height. The platform's tap cell is
also its end cap, so every row segment, however short, ends in a tap on both
sides and stays within the tap distance. The floorplan check holds every row
segment to having a tap.

About 1,000 SRAM inputs need roughly five hold buffers each at the fast
corner (BUFx2, 0.0875 um2). For a flow key (139 inputs) that is 61 um2, or
0.7 um of depth along its 84-um pin edge when packed, and the flow channel in
front of it is 29 um wide above the flow action pair. Each counter channel
serves two facing files with 82 live inputs each (the write masks are tied),
2.1 um of depth against 5.4 um of rows.

Pins
----

All pins are placed at the floorplan, on tracks, and fixed.

===================  ======  =====  ==============================================
Ports                Edge    Layer  Span
===================  ======  =====  ==============================================
``s_axis_*``         west    M4     full core height, ``tdata`` bit 0 at the bottom,
                                    the kind field, ``tvalid`` and ``tready`` at the top
``m_axis_*``         east    M4     above the counter block, ``tdata`` bit 0 lowest,
                                    then ``tuser``, ``tvalid``, ``tready``
clock, reset, test   south   M5     1 um apart, centred on the open stretch of the
                                    south edge nearest the die centre
===================  ======  =====  ==============================================

The south group lies from x = 68.8 to 88.8 um, under flow key way 0, because
the flow action pair stands flush with the core bottom at the die centre.
There the clock mux and the first buffers of the tree sit in rows. From west
to east the group holds ``scan_in[7:0]``, ``scan_en``, ``rst_n``, ``clk``,
``test_mode``, ``scan_clk`` and ``scan_out[0:7]``. No pin uses M7.

Reserved M7 tracks
------------------

The M7 tracks lie at x = 0.016 + 0.064 k um from the die origin. Every track
whose index k is divisible by three belongs to the top level, which runs its
host-interface bus across the block on them. Each reserved track is a routing
obstruction of the block from the power grid step on (954 of 2,862 tracks),
and the power grid uses only the tracks between them. The floorplan check
holds every M7 shape of the block at least the M7 spacing away from a
reserved track.

Power grid
----------

Supply enters on M9 from the package's bumps and reaches the cell rails
through every layer from M9 down. M6 and M8 both run horizontally, so M7
risers on the free tracks join them.

=====  ==========  ===========  ================  ==========================================
Layer  Direction   Width (um)   Pitch of a pair   Use
=====  ==========  ===========  ================  ==========================================
M1     horizontal  0.018        0.54              cell rails
M2     horizontal  0.018        0.54              cell rails
M5     vertical    0.12         2.7               straps, also to the macros' M4 rails
M6     horizontal  0.288        5.4               straps
M7     vertical    0.032        2.688             risers, VDD and VSS on the two free tracks
                                                  of one reserved period
M8     horizontal  2.0          6.0               mesh, 1.0 um spacing
M9     vertical    1.5          5.0               mesh and pins, 1.0 um spacing
=====  ==========  ===========  ================  ==========================================

A riser is one wire wide, because any wider strap would reach a reserved
track or its spacing. The riser pitch is 14 periods of the reserved pattern
(14 x 0.192 um). On M8 and M9 every strap longer than 1 um needs 1.0 um of
spacing, so a wider strap gains little, and the mesh covers a third of each
layer. The M9 pitch of 5 um divides the bump pitch, and a VDD strap runs
through the centre of every bump column, so each VDD pad covers three VDD
straps and each VSS pad four VSS straps.

Via arrays use cut pitches of 0.08 um between M6, M7 and M8 and 0.114 um
between M8 and M9, which keep them within the V6, V7 and V8 spacing rules.

Each via array fills the crossing of the two wires that it joins, and a V7
cut is as wide as its riser, so the riser encloses a V7 cut along its length
only, and V7.M7.EN.1 asks 11 nm of M7 beyond the cut at both ends. The core
edge cuts the top M8 strap (VSS) short, and the VSS risers end 9 nm above
the top row of the 23-row arrays that join them to it. The grid script
stays as release 1.0 ran it, and a scripted stage on each release's routed
layout mends the arrays (section Grid via mend).
The platform gives M8 and M9 no resistance, so every drop analysis sets them
to 8.4e-3 and 8.9e-3 kOhm/um (``set_layer_rc``).

Grid via mend
-------------

``flow/grid_vias.tcl`` runs on the final routed database of each release
(``mk/grid.mk``). For every via of a supply net between M7 and M8 it
measures each cut against the M7 wires of its net, along the riser and
across it, and where a row of cuts has less than 11 nm on both pairs of
sides, it puts in the via's place one of the same rule, cut size and pitch
without that row, so that the other rows keep their places. It stops,
writing nothing, where a via would lose every row or a row inside the
array, or where a cut stands on no wire of its net. Nothing else of the
database changes: cells, signal wires, the other grid wires and vias, the
M7 shapes and the abstract stay as they were.

On the layout of each release it mends the 67 arrays at the top M8 strap,
one row each (23 to 22 cuts), and nothing else (run 020). The mended layout is a flow variant of its own,
whose final report and GDS come from the flow's steps, and it is the
release's final layout and hand-off GDS:

=======  ===============================  ==============================================
Release  Routed layout                    Mended layout (final)
=======  ===============================  ==============================================
1.0      flow variant ``eco``             ``build/flow/results/asap7/fse/eco_grid``
1.1      flow variant ``clear``           ``build/flow/results/asap7/fse/clear_grid``
1.2      ``closure`` in release 1.2's     ``build/hash/build/flow/results/asap7/fse/``
         copy                             ``closure_grid``
=======  ===============================  ==============================================

Release 1.1's ECO starts from release 1.0's routed layout before the mend,
as it did when it was built, and is mended in turn.

``make check-vias`` (``clear-check-vias``, ``hash-check-vias``) measures
every cut of the final GDS, over the whole die, against the deck's rules of
enclosure on at least two opposite sides (``scripts/check_via_enclosure.py``:
V2.M2, V3.M3, V3.M4, V4.M4, V5.M5, V6.M6, V7.M7, V8.M8, V8.M9 and V9.M9 at
the deck's values, and V1.M1 at the 2 nm that every V1 needs; the deck's
5 nm for V1 away from other shapes and its one-side rules are not
measured), at the cuts' short edges as along their sides. Its failing
cases: the layout before the mend must miss V7.M7.EN.1, and of two hand-made
layouts (``tests/cases/via_enclosure_cases.py``) the good one must pass and
the bad one must miss its three cuts. The sign-off's drc runs the deck on a
sample of the die's windows, so this check stands in for the enclosure
rules over the whole die (``signoff/pending``, row ``drc-via-enclosure``).

Bumps and IR budget
-------------------

The bumps stand on a 50-um array, VDD and VSS alternating in both
directions, with a 16-um pad. The block origin lies at (25, 25) um modulo 50
from a VDD bump, so in block coordinates the VDD bumps are at
(25 + 50 i, 25 + 50 j) with i + j even, and the VSS bumps where i + j is odd.
Only a bump whose pad lies wholly over the die is counted as a source. That
gives four bumps per net at the rule's phase. Sign-off feeds each such bump
at every M9 strap of its net under the pad, at 2-um steps along the 16 um
that the pad covers. ``make bump-sources`` writes these points for the
``[power]`` sources of the sign-off configuration.

The limit is 3% at 1.25 times the peak workload's power. Static drop is
linear in current, so the peak workload is held to 3 / 1.25 = 2.4%.

Until the workload runs on the final netlist, ``make ir-estimate`` gives the
drop of the placed database with the SRAMs at their stated 20.7 mW and the
logic at 50 mW spread over the cells by area, 70.7 mW in all, the top of the
estimated range, at 0.7 V.

=========================================  =============  =============
Bump phase                                 VDD drop       VSS drop
=========================================  =============  =============
(25, 25), four bumps per net               1.47%          1.20%
worst phase (26, 16), three bumps per net  2.61%          2.03%
=========================================  =============  =============

These figures are estimates. They rest on a power spread by area and on the
SRAMs' abstract views. At the worst phase the VDD estimate is over the
limit at the top of the power range, and the sign-off run with the workload's
power decides.

Integration
-----------

The top level must place the block so that both of these hold:

* The block origin lies at (25, 25) um modulo 50 from a VDD bump.
* The reserved tracks match. The block's reserved M7 tracks are at
  x = 0.016 + 0.192 m um from its origin, and they must fall on the top
  level's reserved tracks, so the origin's x is fixed modulo 192 nm. The bump
  rule alone does not give this, because 50 um is not a multiple of 192 nm.
  The bump phase therefore may be off (25, 25) by up to 96 nm in x.

The LEF abstract obstructs M7 over the whole block except on the reserved
tracks, so that the top level's router uses them and nothing else of M7.
The block's supply pins are its M9 straps. Its signal pins are on M4 (west
and east) and M5 (south), on the tracks of the block's own grid, which
starts at its origin.

Flow hooks
----------

==================  =========================  ==============================================
Variable            File                       Work
==================  =========================  ==============================================
``FOOTPRINT_TCL``   ``flow/floorplan.tcl``     outline, rows, tracks and macros, before the
                                               scan swap
``IO_CONSTRAINTS``  ``flow/pins.tcl``          every pin, at the end of the floorplan step
``PDN_TCL``         ``flow/pdn.tcl``           power grid
``POST_PDN_TCL``    ``flow/m7_reserve.tcl``    obstructions on the reserved M7 tracks
==================  =========================  ==============================================

The obstructions follow the grid, because the grid generator keeps more than
the wire spacing from an obstruction and would drop the risers beside it.
``make check-floorplan`` holds the floorplan and placed databases and the
flow's routing layers to this chapter, and shows on a spoilt copy of the
placed database that a moved macro and a pin on the wrong edge fail.
