Integration
===========

The NIC top level carries two instances of ``fse``, one for each 400 GbE
port. Each instance is a hard macro of 183.600 x 123.120 um that takes its
supply from the package bumps directly above it, has its signal pins on the
west, east and south edges, and lets the top level's host-interface bus cross
it on every third M7 track. Release 1.0 is described below, and what no
check judges is listed under Open items. Release 1.1, which adds the counter
clear as an ECO on release 1.0's layout, is described under Release 1.1,
and release 1.2, a new layout with new flow indices and restored timing
checks, under Release 1.2. Each release's hand-off GDS is its routed layout
with the grid vias mended (chapter Physical design, section Grid via mend);
the mend changes the V7 cuts of 67 grid via arrays, and the views built
from the mended layouts equal the committed ones (run 020).

None of the three releases is signed off on its hand-off GDS. Runs 012,
014 and 019 signed off the routed layouts, which break V7.M7.EN.1 in 67
places each. The mended layouts passed the release run 021, one ``make
signoff`` from a clean checkout with an empty build folder, with every own
check passing, and the via enclosure check over the whole die; but the
sign-off's drc reads only a sample of the die's windows, a fault of the
command that the via enclosure check stands in for, and while that stands
open the project's README says that the design is not signed off.

Placement
---------

Origin
~~~~~~

The block origin is the lower left corner of its die, and every position in
the views is relative to it. Let the origin lie at (X, Y) in the top level's
coordinates. Two rules fix it.

The reserved tracks must match. The block's M7 tracks lie at
X + 0.016 + 0.064 k um, and those with k divisible by three, at
X + 0.016 + 0.192 m um, are reserved for the bus. They must fall on the
top level's reserved tracks, so X + 0.016 must equal the x of one of the top
level's reserved tracks, modulo 0.192 um. When the top level uses the kit's
M7 grid from its own origin (0.016 + 0.064 K um) and reserves the tracks with
K divisible by three, X must be a multiple of 0.192 um.

The bump phase must match. The package's bumps stand on a 50-um array,
VDD and VSS alternating in both directions. The grid of the block and its IR
analysis place the VDD bumps at (25 + 50 i, 25 + 50 j) um in block
coordinates with i + j even, and the VSS bumps where i + j is odd. So the
point (X + 25, Y + 25) must be the centre of a VDD bump. A step of 50 um in x
or y alone lands on a VSS bump, so the origins of two instances in one row
lie a multiple of 100 um apart, within the tolerance below.

Both rules cannot hold exactly in x, because 50 um is not a multiple of
0.192 um. X is therefore the position allowed by the track rule that is
nearest to the bump rule's, which is never more than half of 0.192 um, that
is 96 nm, away from it. The IR report solves the grid at 16 phases up to
96 nm off in x and finds the same feed points and the same drop as at the
stated phase, because the nearest M9 strap centre lies 0.5 um inside a pad
edge. Y follows the bump rule exactly.

==================================================================  ======================
Rule                                                                Tolerance
==================================================================  ======================
X + 0.016 um lies on a reserved M7 track of the top level           none
(X + 25, Y + 25) um is the centre of a VDD bump, not of a VSS bump  96 nm in x, none in y
==================================================================  ======================

The west and east pins lie on the block's own M4 grid, at
Y + 0.012 + 0.048 n um. A Y that is not on the top level's M4 grid puts them
between the top level's M4 tracks, which the top level's router must then
reach off its grid.

Orientation
~~~~~~~~~~~

Only R0 (N) is allowed. The pin sides (headers west, decisions east, clocks
and test south) are part of the block's specification. A rotation turns the
reserved tracks horizontal, and a mirror moves them and the M9 straps to
phases that neither the track rule nor the IR report covers.

Halo
~~~~

The block needs no keep-out inside its outline beyond its abstract. Its core
stands 2.16 um inside the die edge, and the abstract obstructs M1 to M6, M8
and M9 over the whole outline, and every M7 track except the reserved ones.
Outside the outline the top level keeps a halo of 2 um on every side, the
kit's macro halo (``MACRO_ROWS_HALO_X`` and ``_Y``), the same one the block
keeps around its own SRAMs. The top level's rows then end with their tap
cells clear of the die edge, and the M4 pins on the west and east edges and
the M5 pins on the south edge can be reached without crossing a cell. The
north edge has no pins.

Example
~~~~~~~

Take a top level whose M7 tracks are the kit's grid from its own origin,
with every track whose index is divisible by three reserved, so that X must
be a multiple of 0.192 um. Take the package's VDD bumps at (50 a, 50 b) um
with a + b even. Two instances stand side by side at Y = 125 um.

.. list-table::
   :header-rows: 1

   * - Instance
     - X (um)
     - Y (um)
     - VDD bump at (X + 25, Y + 25)
     - x off the bump
     - first reserved track (um)
   * - port 0
     - 225.024 (1172 x 0.192)
     - 125.000
     - (250, 150), a + b = 8
     - +0.024 um
     - 225.040
   * - port 1
     - 425.088 (2214 x 0.192)
     - 125.000
     - (450, 150), a + b = 12
     - +0.088 um
     - 425.104

Both first reserved tracks are at 0.016 + 0.192 M um, that is on tracks 3516
and 6642 of the top level. The bump rule alone would put port 1 at 375 um,
where it overlaps port 0, or at 475 um, where (500, 150) is a VSS bump, so
the next origin is 200 um on. The gap between the dies is
425.088 - (225.024 + 183.600) = 16.464 um, of which 12.464 um remains
between the two halos. The 68 decision pins of port 0 and the 258 header
pins of port 1 face each other across it, and their wires leave it to the
north or the south. Y = 125 um is 8 nm above a multiple of the 0.048-um M4
pitch, so the west and east pins of both instances lie 8 nm above the top
level's M4 tracks in this example.

Reserved M7 tracks
------------------

The top level owns every third M7 track across the block and runs its
host-interface bus on them. The abstract leaves them open and obstructs
every other M7 track with a strip of exactly the wire width, so the bus must
keep to these figures:

=====================================  ==============================================
Item                                   Rule
=====================================  ==============================================
tracks                                 x = 0.016 + 0.192 m um from the block origin,
                                       m = 0 to 956, 957 tracks
extent                                 the die's full height, y = 0 to 123.120 um
wire width                             0.032 um, the M7 minimum, centred on the track
space to the strips on each side       0.032 um, the M7 minimum spacing
pitch of bus wires                     0.192 um, 0.160 um between edges
vias within the outline                none, because M6 and M8 are obstructed
=====================================  ==============================================

A wider wire, or a wire off the track centre, breaks the spacing to a strip.
A shape wider than 0.032 um needs 0.072 um of M7 spacing, which no wire on a
reserved track can keep.

Coupling bound
~~~~~~~~~~~~~~

The block's M7 wires on the free tracks, and its M6 wires below, couple to
the bus. Its timing takes the bus in by grounding the capacitance to the bus
wires at a factor, separately for late and early paths. The SS model takes
2 on late and 0 on early paths, the TT model 1 on both and the FF model 0 on
both (table under Timing models). ``make coupling`` times the block's own
paths with the bus at 2 for setup at SS and at 0 for hold at FF, and at a
bound of 2 on late and 0 on early paths at both corners.

A factor of 2 is the bound for a bus edge that switches against the victim
and is no faster than the victim's edge. The top level must therefore keep
every bus edge over the block no faster than the edges of the block's nets
that it couples to. It can hold the bus's transition over the block at or
above the block's worst slew at each corner, or check the coupled nets one
by one, since the bus extraction names every one of them with its
capacitance (``build/views/coupling/bus.spef``). The same file gives the
coupling of each bus wire to the block, which the top level's own timing
of the bus must include, because the block's nets are aggressors too.

Ports and budgets
-----------------

In the functional mode every port except ``rst_n`` and the test pins is
synchronous to ``clk``. The outside figures are those that the block was
signed off against. Each counts from the mean arrival of the clock at the
block's port registers, so the neighbours' registers are taken to be clocked
at the same time as the block's. The inside figure is what is left of the
943-ps period after the outside figure and 28 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge, layer
     - Functional mode, outside (max, min)
     - Inside the block
   * - header input
     - ``s_axis_tdata[255:0]``, ``s_axis_tvalid`` in
     - west, M4
     - 380 ps, 0 ps
     - 943 - 380 - 28 = 535 ps to the input register
   * - header ready
     - ``s_axis_tready`` out
     - west, M4
     - 380 ps, 0 ps
     - 535 ps from its register
   * - decision output
     - ``m_axis_tdata[63:0]``, ``m_axis_tuser[1:0]``, ``m_axis_tvalid`` out
     - east, M4
     - 470 ps, 0 ps
     - 943 - 470 - 28 = 445 ps from the output register
   * - decision ready
     - ``m_axis_tready`` in
     - east, M4
     - 470 ps, 0 ps
     - 445 ps to the output register and the FIFO read
   * - reset
     - ``rst_n`` in
     - south, M5
     - asynchronous, no input delay
     - at most 943 ps from the pin to the first synchroniser stage, no
       hold check
   * - clocks
     - ``clk``, ``scan_clk`` in
     - south, M5
     - clock roots (``scan_clk`` clocks nothing and may run or stop)
     - see Clocks, reset and test
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]`` in
     - south, M5
     - held at 0 (``scan_in`` free, as 0)
     - timed in the shift mode
   * - test
     - ``scan_out[7:0]`` out
     - south, M5
     - held low by ``test_mode``
     - timed in the shift mode

In the shift mode every input and output has 3 ns of outside delay against
``scan_clk``, and 0 ns for hold. Both modes drive every input with
``BUFx4_ASAP7_75t_R`` and load every output with 4 fF.
``m_axis_tready`` is the only input that reaches logic before a register,
and every output comes from a register except ``scan_out``, which is the
last flop of its chain ANDed with ``test_mode``.

Integration constraints
~~~~~~~~~~~~~~~~~~~~~~~

``make views`` reads the committed constraints of each mode with the routed
netlist, the clock tree and the hand-off parasitics, and writes them out
again as ``build/views/fse_func.sdc`` and ``build/views/fse_shift.sdc``.
Their port delays are fixed to one register clock pin of the block
(``-reference_pin``), the one nearest the mean clock arrival, so they need
only the netlist and hold at every corner. Sign-off counts the same budgets
from the mean arrival itself. The register's clock path is derated late and
early with no reconvergence credit, so these constraints read stricter than
sign-off on port paths, by about 25 ps on ``m_axis_tready``.

===================  =========  =================================================================
File                 Mode       Settings
===================  =========  =================================================================
``fse_func.sdc``     func       ``clk`` at 943 ps, ``test_mode``, ``scan_en`` and ``scan_in`` at 0
``fse_shift.sdc``    shift      ``scan_clk`` at 10 ns, ``test_mode`` and ``scan_en`` at 1
===================  =========  =================================================================

Timing models
~~~~~~~~~~~~~

The timing models are of the functional mode. The shift mode has no model,
and the top level times it with the netlist, the SPEF and
``fse_shift.sdc``.

==============  ==================  ===========  ============  ==========================================
Model           Conditions          Bus, late    Bus, early    Serves
==============  ==================  ===========  ============  ==========================================
``fse_ss.lib``  SS, 0.63 V, 100 C   2            0             setup of paths into and out of the block
``fse_tt.lib``  TT, 0.70 V, 25 C    1            1             typical timing
``fse_ff.lib``  FF, 0.77 V, 0 C     0            0             hold of paths into and out of the block
==============  ==================  ===========  ============  ==========================================

The models carry the clock insertion delay of the block in their arcs, with
the clock's source latency set to zero, and no on-chip variation derate. The
top level derates the block as one cell. No port path reaches an SRAM pin,
so the SRAMs' 10% derate is missed in no arc.

Clocks, reset and test
----------------------

========  ===========  =====================================================================
Clock     Period       Use
========  ===========  =====================================================================
clk       943 ps       every register and macro in the functional mode
scan_clk  10 ns        every register while ``test_mode`` is high, asynchronous to ``clk``
========  ===========  =====================================================================

``test_mode`` is static and selects one of the two clocks at the root mux of
the block's tree. Each mode clocks every register from one of the two, so no
transfer crosses between them, and the top level needs no synchroniser or
exception between the two. While ``test_mode`` is low, ``scan_clk`` clocks
nothing and may run or stop.

Reset
~~~~~

``rst_n`` is active low and is sampled by ``clk`` through a two-stage
synchroniser, so ``clk`` must run throughout a reset. The block resets in
this order:

1. ``rst_n`` falls at any phase of ``clk``, and the synchroniser output
   falls within two edges.
2. One cycle later the port enable falls, and ``s_axis_tready`` and
   ``m_axis_tvalid`` are low. No transfer is accepted from here on.
3. One cycle later the core reset acts on the control registers.
4. After ``rst_n`` rises and passes the synchroniser, the block clears every
   table in a sweep of 256 cycles and then raises ``s_axis_tready``.
   Counting the first rising edge of ``clk`` that samples ``rst_n`` high as
   edge 0, ``s_axis_tready`` rises after edge 260, so the first descriptor
   can be accepted at edge 261. In ``test_mode`` it rises two ``scan_clk``
   edges earlier.

The minimum reset is four ``clk`` cycles of ``rst_n`` low. Descriptors in
flight and beats waiting when the reset acts are dropped without a beat.
``m_axis_tvalid`` and ``m_axis_tuser`` are reset to zero, and
``m_axis_tdata`` is loaded with each beat, so the queue manager must still
qualify the data with ``m_axis_tvalid``. In
``test_mode`` the synchroniser is bypassed and ``rst_n`` acts directly.
``scan_clk`` has no reset.

Scan
~~~~

Every flop except the two synchroniser stages is a scan flop. Chain n runs
from ``scan_in[n]`` to ``scan_out[n]``, for n = 0 to 7, and the chains are
balanced to within one flop. The kit's scan flops have an inverted output
only, so each stage inverts, and a chain of odd length returns the
complement of what was shifted in. The lengths and the inversion of each
chain are in the table of figures.

A shift runs with ``test_mode`` and ``scan_en`` high and ``scan_clk`` at
100 MHz. ``scan_in`` changes after the falling edge of ``scan_clk``, and
``scan_out`` is read before the rising edge. ``scan_en`` falls before each
capture pulse and rises before the next shift, within the budget of the
tester's other inputs, 0 to 3 ns after a ``scan_clk`` edge. Release 1.2's
shift mode times it so to every ``SE`` pin; releases 1.0 and 1.1 hold it
constant in every mode, so on them the tester must change it well clear of
the ``scan_clk`` edges. Shift data reaches
``scan_out[n]`` after as many ``scan_clk`` edges as chain n has flops. The
chip enables of the SRAMs are held off while ``test_mode`` is high, so
shifting never writes an array.

Power
-----

The peak workload is back-to-back minimum headers that all hit, each
updating a counter, with inserts relocating at full rate. Its power was
measured at the typical corner with the activity of that workload on the
routed netlist. The twelve SRAMs draw the figures stated for their sizes at
1.06 GHz (2.5 mW for a 256x128, 1.8 mW for a 128x64 register file, 1.2 mW
for a 256x32 or 128x64). Their views are typical only, so these figures are
estimates.

The supply limit is 3% per rail at 1.25 times the peak power, from the
package to the block's cells. The drops of the levels add, so the block's
own static drop at 1.25 times peak takes part of the 3%, and the rest is
left for the package, the bumps and the top level's grid. The block's figure
is solved from ideal sources at the bump feed points of the stated phase. At
that phase four bumps of each net lie wholly over the die, in block
coordinates VDD at (25, 25), (75, 75), (125, 25) and (175, 75) um and VSS at
(25, 75), (75, 25), (125, 75) and (175, 25) um. The top level connects each
of them to the block's supply pins, its M9 straps of the same net. These are
1.5 um wide and run from y = 2.151 to 120.969 um, VDD centred at x = 5 n um
and VSS at x = 2.5 + 5 n um.

Figures
-------

Every measured figure of this chapter stands here, once, with the run that
made it. Run 012 is ``make signoff`` from a clean checkout of commit
c542c0b, and its sign-off passes on the routed layout before the grid via
mend; run 020's sign-off of the mended layout recorded the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - power of the peak workload, one instance
     - 37.903 mW (logic and clock 15.532, macro pins and leakage 1.671,
       SRAM estimate 20.700)
     - sign-off power and IR report, run 012
   * - power at 1.25 times peak, one instance
     - 47.378 mW (SRAM estimate 25.875)
     - IR report, run 012
   * - static drop at peak
     - VDD 1.07% (7.48 mV), VSS 0.95% (6.63 mV)
     - sign-off ir, run 012
   * - static drop at 1.25 times peak, stated phase and within 96 nm of it
     - VDD 1.25% (8.76 mV), VSS 1.14% (7.97 mV) of 0.70 V
     - IR report, run 012
   * - share of 3% left for the package, bumps and top level's grid
     - VDD 1.75% (12.24 mV), VSS 1.86% (13.03 mV)
     - 3% (21.0 mV) less the drop above
   * - static drop at the fewest-bump phase (26, 16) um, outside the rules
     - VDD 2.03%, VSS 1.94%
     - IR report, run 012
   * - mean arrival of ``clk`` at the registers
     - 349 ps at SS, 250 ps at TT, 195 ps at FF
     - sign-off clocks, run 012
   * - clock-pin slew at TT
     - 46.2 ps worst (limit 60 ps)
     - sign-off clocks, run 012
   * - bus coupling
     - 957 bus wires, 1,737 block nets, 3,571 capacitors, 355.8 fF
     - ``make coupling``, run 012
   * - func setup at SS, block alone, with the bus at 2, and at the bound
     - +12.8 ps, +9.4 ps and +4.8 ps, all on ``m_axis_tready`` into
       ``u_egress.m_axis_tdata``
     - sign-off slack and ``make coupling``, run 012
   * - func hold at FF, block alone, with the bus at 0, and at the bound
     - +11.7 ps, +12.0 ps and +10.3 ps
     - sign-off slack and ``make coupling``, run 012
   * - shift hold at FF, block alone
     - +11.7 ps
     - sign-off slack, run 012
   * - shift hold with the bus at the bound
     - +35.4 ps at SS, +10.7 ps at FF
     - ``make coupling``, run 012
   * - scan chains 0 to 2, and 3 to 7
     - 579 flops each, and 578 flops each
     - ``make check-scan``, run 012
   * - mutant draws
     - 30 of 30 and, at the second draw, 26 of 30 (bar 26)
     - ``signoff run`` mutants, RTL of commit 0e457f6

Not analysed, and estimates
---------------------------

* The SRAM views are typical only. Timing at SS and FF takes them with a
  derate of 10% each way, and their power is the stated figures.
* The power comes from a simulation without cell delays, so glitch power is
  left out.
* The kit's SRAM macros have no layout. The GDS holds them as empty cells,
  and the sign-off's DRC took them as their LEF pins.
* Crosstalk beyond the bound is not analysed: a bus edge faster than its
  victim's, and glitches on quiet nets of the block. OpenSTA has no
  crosstalk analysis.
* The hold arcs of the FF model take the capture clock with the bus coupling
  at 0. The integration constraints of both modes choose their reference
  register from the hand-off SPEF read at both corners.
* No timing of the top level has been run, with either instance, the top
  level's clock tree or the neighbours' real paths.
* The IR analysis leaves out the bumps, the package and the top level's
  grid. It covers R0 at the stated phase and within 96 nm of it in x, and
  not an offset in y. Current density is not judged.
* Capture cycles (``test_mode`` high, ``scan_en`` low) have no mode of their
  own in releases 1.0 and 1.1. Their shift mode times the same register
  paths, because the kit's scan flip-flops check D and SI whatever SE is.
  ``scan_en`` is a constant in every mode of releases 1.0 and 1.1. Release
  1.2 times it as a tester input of the shift mode, and its sign-off
  configuration has the capture mode as well.

Open items
----------

No check of either release fails, and ``signoff/pending`` is empty:
release 1.1's equivalence check, which left two registers of unchanged
logic undecided against a flat resynthesis, passes against the patched RTL
resynthesised incrementally (run record 014). Releases 1.0 and 1.1 are
not held to the block's own crosstalk bound. With every coupling
capacitance of the block scaled as well as the bus's (2 on late and 0 on
early paths), release 1.0 reads -227.4 ps setup at SS and -41.5 ps hold at
FF, and release 1.1 -230.4 and -41.9 ps (chapter Views, Crosstalk bound).
The figures reported before, -20.0 and -25.0 ps in run 012, had the block's
own coupling at 1 on late paths, because OpenSTA keeps the scaling factor
of a SPEF as a bool. Release 1.2 takes the bound on. The top level's own
timing, with both instances, its clock tree and the neighbours' real paths,
has not been run.

Release 1.1
-----------

Release 1.1 adds the clear bit of ``READ_COUNTER`` (chapter Interface,
Counter read and clear). The top level sees it only in its software: a
``READ_COUNTER`` with bit 9 set returns the counter as before and sets it
to zero. Release 1.0 ignores bit 9, so software written for release 1.1
reads counters without clearing them on a release 1.0 block.

The layout is release 1.0's with the change written in by an ECO: the
outline, the pins and their order, the placement of every cell of release
1.0 and the clock tree are unchanged, and the sign-off's ``frozen`` check
holds them so. For the top level this means:

* The abstract ``views/1.1/fse.lef`` equals ``views/fse.lef`` but for its
  notice line, so the floorplan, the halo, the reserved M7 tracks and the
  power connection stay as above.
* The timing models ``views/1.1/fse_ss.lib``, ``fse_tt.lib`` and
  ``fse_ff.lib`` replace release 1.0's. Their arcs differ by at most 1.2 ps
  but at ``m_axis_tready``, where the ECO's timing round made the path to
  the output register faster. Its setup requirement fell by up to 48.6 ps
  at SS and 16.5 ps at FF, and its hold requirement rose by up to 15.7 ps
  at SS and 10.3 ps at FF (200.4 ps at SS and 125.7 ps at FF at the tables'
  largest entry). The top level's hold check of ``m_axis_tready`` must be
  run again with release 1.1's models.
* The integration constraints, budgets, clocks, reset, scan and power rules
  are those of release 1.0. The scan chains hold 579, 579, 579, 578, 578,
  579, 579 and 579 flops (chains 0 to 7), three more than release 1.0's.

Release 1.1's hand-off files are built by ``make clear`` (GDS and netlist,
``build/flow/results/asap7/fse/clear_grid/6_final.gds`` and ``6_final.v``,
with the grid vias mended, chapter Physical design, section Grid via mend) and
``make clear-views`` (abstract, timing models, SPEF and SDC in
``build/clear/views``), and ``make clear-ir-report`` writes its IR report
to ``build/clear/ir/report.txt``.

Release 1.2
-----------

Release 1.2 is a new layout of the same block: new flow indices (chapter
Interface, Hashes), ``scan_en`` timed in the shift mode, and the SRAM checks
derated by 10%. Its routed layout was signed off in run 019, the release
run, one ``make signoff`` from a clean checkout with an empty build folder;
its views are that run's. Its hand-off GDS, that layout with the grid vias
mended, is not signed off (see the start of this chapter). Its
ports, pins, outline, macro places, power grid and reserved tracks are
release 1.0's, as the floorplan and its check hold them; its cells, clock tree and routing are new. Its views are in
``views/1.2`` (``make hash-views``, ``make hash-views-commit``), built from
``build/hash/build/flow/results/asap7/fse/closure_grid/6_final.*``, and its IR report
is ``make hash-ir-report``. Its constraints are those of the patched copy,
``build/hash/src/constraints``: the functional mode is release 1.1's with
the SRAM check derate, and the shift mode times ``scan_en`` with the
tester's budget (section Scan).

The layout differs from release 1.1's inside the outline only, so for the
top level:

* The abstract ``views/1.2/fse.lef`` equals ``views/1.1/fse.lef`` but for
  its notice line, so the floorplan, the halo, the reserved M7 tracks and
  the power connection stay as above. ``make
  hash-check-lef`` and ``make hash-check-lef-committed`` hold it to the
  reserved tracks.
* The timing models ``views/1.2/fse_ss.lib``, ``fse_tt.lib`` and
  ``fse_ff.lib`` have the same arcs as release 1.1's, with new values.
  ``scripts/lib_compare.py`` gives the largest change of every table. At SS
  the clock-to-output of ``m_axis_tvalid`` rose by up to 69.8 ps (684.4 ps
  at the smallest load, against 614.6 ps) and that of ``s_axis_tready`` by
  59.3 ps. The setup requirement of ``s_axis_tdata[9]`` rose by 87.1 ps and
  its hold requirement fell by 92.0 ps. At FF the largest change is 54.4
  ps (``m_axis_tvalid``). The largest setup requirement of any input stays
  at ``s_axis_tvalid`` (76.5 ps at SS, 21.5 ps at FF) and the largest hold
  requirement moves by under 1 ps (244.0 ps at SS, 143.8 ps at FF). These figures
  are those of the release run's models (run 019), which differ from the
  development build's (run 018) by at most 0.6 ps at SS and 0.3 ps at FF.
  The top level's timing must be run again with release 1.2's models.
* The integration constraints, budgets, clocks, reset and power rules are
  release 1.0's. ``scan_en`` has the tester's budget (section Scan). The
  scan chains hold 579 flops each (chains 0 to 5) and 578 (chains 6 and
  7), 4,630 in all.

Release 1.2's hand-off files are built by ``make hash`` (GDS and netlist,
``build/hash/build/flow/results/asap7/fse/closure_grid/6_final.gds`` and
``6_final.v``, with the grid vias mended) and ``make hash-views`` (abstract, timing models, SPEF and
SDC in ``build/hash/build/views``), and ``make hash-ir-report`` writes its
IR report to ``build/hash/build/ir/report.txt``.

Hand-off files
--------------

Built files lie in the build folder, ``build`` unless ``BUILD`` names
another. ``make check-lef``
holds the built abstract to the reserved tracks, and ``make
check-lef-committed`` the committed one. The sign-off's ``rebuilt`` check
compares the committed abstract and timing models with those just built.

.. list-table::
   :header-rows: 1

   * - File
     - Corner or mode
     - Made by
     - Committed
   * - ``build/flow/results/asap7/fse/eco_grid/6_final.gds``
     - final layout, the timing ECO's with the grid vias mended
     - ``make eco``
     - no
   * - ``build/flow/results/asap7/fse/eco_grid/6_final.v``
     - netlist of the final layout
     - ``make eco``
     - no
   * - ``build/views/fse.lef``
     - abstract, reserved M7 tracks open
     - ``make views``
     - as ``views/fse.lef``, by ``make views-commit``
   * - ``build/views/fse_ss.lib``
     - SS, 0.63 V, 100 C, func, bus at 2 late and 0 early
     - ``make views``
     - as ``views/fse_ss.lib``, by ``make views-commit``
   * - ``build/views/fse_tt.lib``
     - TT, 0.70 V, 25 C, func, bus at 1
     - ``make views``
     - as ``views/fse_tt.lib``, by ``make views-commit``
   * - ``build/views/fse_ff.lib``
     - FF, 0.77 V, 0 C, func, bus at 0
     - ``make views``
     - as ``views/fse_ff.lib``, by ``make views-commit``
   * - ``build/views/fse.spef``
     - the block alone, at the extraction's default coupling threshold
     - ``make views``
     - no
   * - ``build/views/coupling/bus.spef``
     - the block with a wire on every reserved track, every coupling kept
     - ``make views``
     - no
   * - ``build/views/fse_func.sdc``
     - func
     - ``make views``
     - no
   * - ``build/views/fse_shift.sdc``
     - shift
     - ``make views``
     - no
   * - ``build/ir/report.txt``
     - TT, 0.70 V, 1.25 times the peak workload, stated and margin phases
     - ``make ir-report``
     - no
   * - ``build/views/coupling/report.txt``
     - func and shift at SS and FF, with and without the bus
     - ``make coupling``
     - no
