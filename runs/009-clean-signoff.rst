009: make signoff from a clean checkout, ECO second round
==========================================================

``make signoff`` ran in one piece from a clean checkout of commit b6e714b,
with an empty build folder, from 09:14 to 13:31 UTC (4 h 17 min). The flow
ran on 12 threads, and the checks after the flow in four lines side by side.
Every step ran: flow (to GDS and through the ECO), views, coupling, IR,
scan, four-state check, netlist testbench, SLVT, floorplan and the full
sign-off in both modes.

The routed netlist before the ECO (``base/6_final.v``) has the same sha1 as
that of run 007, which ran on eight threads, so the thread count changed
nothing up to the ECO. Detailed routing gave the same violation counts per
iteration (10300, 1250, 904, ..., 0) and took 1 h 35 min.

ECO changes against run 007
---------------------------

``test_mode`` is freed with ``scan_en`` for ``repair_design``, which now
buffers ``u_rss.u_table.chip_enable`` (100 buffers on two nets). For hold
repair, ``test_mode`` is held again, and the scan flops' SE pins are held
in place of ``scan_en``: OpenSTA passes no clock edge through an ICG whose
SE is held at 1, so with ``scan_en`` held, three of the eight chain heads
(behind clock gates) had no hold check in the ECO session. This was seen in
a scratch session on run 007's layout, where ``find_timing_paths`` found no
path from ``scan_in[2]``, ``scan_in[3]`` and ``scan_in[4]`` until the SE
pins were held instead. The eight chain heads get 30 ps more hold
uncertainty, and the script stops if it finds other than eight.

From the ECO log::

    [INFO RSZ-0038] Inserted 100 buffers in 2 nets.
    [INFO FLW-0931] 8 chain heads get 30 ps more hold margin
    [INFO RSZ-0046] Found 19 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 52 hold buffers.
    [INFO FLW-0930] 182 nets rerouted after the ECO

Results
-------

=================================  ==================  ==================
Item                               run 007 (eco)       run 009 (eco)
=================================  ==================  ==================
pins over the slew limit           6                   0
hold slack, shift                  -13.9 ps SS, 1 end  -1.2 ps FF, 1 end
worst shift-hold endpoint          scan_in[6] to SI    rst_n to sync_meta
setup slack, func, SS              +2.6 ps             +3.4 ps
sign-off checks passed             26                  26
=================================  ==================  ==================

Sign-off (``signoff run signoff/fse.toml``, in the clean run) read::

    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row fse:electrical:slew/*: remove the row
    OPEN  slack        35 of 36 items passed
            fail hold/shift/FF: -0.001247 ns (at least 0), rst_n to u_reset_sync.sync_meta$_DFF_P_/D; 1 of 11177 endpoints miss

The slew row has been removed from ``signoff/pending``, and the shift-hold
row now gives this miss. The failed steps of the clean run were coupling
(-33.0 ps setup at SS with the bus at factor 2), the four-state check
(``m_axis_tuser``), the netlist testbench (with the script of b6e714b,
before the netlist shell of 439a5fd) and the sign-off. Each has its row in
``signoff/pending``. The netlist testbench with the shell has not yet run
on this run's ECO netlist.
