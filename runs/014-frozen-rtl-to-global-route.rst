===================================================
Run 014: frozen RTL, planned clock tree, stall tree
===================================================

Flow run ``r014`` built commit c3fa6e6 from synthesis to global route with
4 threads, 8 for global route. The commit holds the RTL frozen at 344f807
(registered lane operation, port reset registers, the stall as one
register, the minimum tone time), the clock tree built to a plan and the
stall net built as a buffer tree at global placement. The route stage ran
only to measure the router's first pass, since the lane array's
congestion is unchanged (below) and setup at global route still misses.

Figures
=======

The table lists the slack at SS in mode func after each stage with the
flow's estimated parasitics, against run 013 (the RTL and flow of run 012
with the balanced gates).

============================== ===================== =====================
Stage                          Run 014               Run 013
============================== ===================== =====================
synthesis                      116,908 cells,        116,335 cells,
                               23,373.2 um2          23,350.8 um2
global placement               -80.7 ps, -5.09 ns    -128.7 ps, -19.50 ns
placement and repair           +1.8 ps, 0            -1.7 ps, -0.004 ns
tree and repair                -52.4 ps, -6.10 ns    -28.9 ps, -0.84 ns
global route, before repair    -138.4 ps, -53.1 ns   -267.8 ps, -148.3 ns
global route, after repair     -74.1 ps, -11.6 ns    -171.5 ps, -91.8 ns
global route wire              1,261,244 um,         1,347,331 um,
                               9 extra iterations    18 extra iterations
hold cells at global route     10,751                11,929
============================== ===================== =====================

Global route ended without overflow, and the incremental route after
repair left no overflowing gcell. The stage took 21 minutes against 47.

Stall tree
==========

.. code-block:: text

   stall_tree: u_sequencer.stall$_SDFF_PN0_ at (130.5, 91.9) um, 569 loads (279 inverted, 12 critical), 28 repeaters replaced
     166 cells built, 0 resized and 0 removed since, latency 362.8 ps, worst slack 169.4 ps at SS

Repair did not touch the tree. With the global route's parasitics the
stall's worst endpoint is the clock gate enable of scalar stage 7 at -2.4
ps, so the one register nearly closes its net in one cycle without an
exception.

Clock tree
==========

The own clock tree check (``make check-clock-tree`` on 4_cts.odb,
estimated parasitics) passes at every corner:

====== ============ ============ ================= ===============
Corner Registers,   Skew, ps     Port registers,   Worst clock
       mean, ps                  farthest, ps      slew, ps
====== ============ ============ ================= ===============
SS     477.7        40.3         +18.1             32.9
TT     356.4        33.9         +16.9             24.3
FF     287.1        28.7         +16.0             21.5
====== ============ ============ ================= ===============

The SRAM clock pins lie within 1.7 ps of the register mean. Run 012 had
190.3 ps of skew and 63.3 ps of port skew at sign-off.

Worst paths
===========

After the tree, the worst path runs from the broadcast operand register
``u_lanes.broadcast[11]`` through four buffers and the lane multiplier to
``u_lanes.g_lane[1].u_lane.p_rr_high[23]`` (-52.4 ps). Launch and capture
clocks share only the top of the tree, so the 5% derate on about 480 ps of
insertion counts against it. At global route the worst paths are in
ingress (``u_ingress.skid_pick[0]`` to ``skid_head``, -74.1 ps), which read
+32.9 ps with the placement estimate. flow/scripts/wire_estimate.tcl gives
-51.2 ps and -2.08 ns with the placement estimate against -74.1 ps and
-11.6 ns with the global route's parasitics on the same database (run 013:
-240.1 ps against -171.5 ps), and the nets of the 50 worst paths run 1.96
times their pin boxes.

Congestion
==========

In the 40 um square at (120, 80) um the guides of M2 to M7 come to
146,000 um (run 013: 152,000), and the cells cover 66.7% of the square
(70.6%). The peak usage of a 10 um bin is 93% of the raw tracks on M4 and
86% on M3, as in run 013. The new clock tree and the registered decode
shortened the wires elsewhere but did not thin the lane array, so a
detailed route is expected to leave markers there as in run 012.

Detailed route, first pass
==========================

To measure the router on the frozen RTL, the route stage (stop after
iteration 1) was started on run 014's global-route database with 8
threads, after commit 6ef4e3e. The merge of the bench's run list had made
the stamps stale with an unchanged netlist, so the stages up to global
route were adopted (``FLOW_ADOPT=1``) rather than rebuilt. The first pass
took 51 minutes at a peak of 40.4 GB and left 43,454 markers, against
45,304 in run 012:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1076      0    663      0    106      0     17      0
   EOL                  0   1666      0    420      0    572      0     94      0     25      0      8
   Metal Spacing      256    885      0   2683      0   2185      0    518      0    147      0     14
   Recheck             28   5095      0   3430      0   1311      0    396      0    108      0     12
   Short                0   2579    110    922     43   1947     87    389     16    247      0      3
   eolKeepOut           0  10602      0   1511      0   2730      0    444      0     84      0     24

The distribution by layer and rule is that of run 012, with end-of-line
keep-out on M2 first, as the unchanged congestion of the lane array
predicts.

Iteration 1 left 8,147 markers (run 012: 9,574), 1,539 of them in the 40
um square at (120, 80) um (run 012: 2,515), with no antenna violation. The
stage took 2 hours 12 minutes at a peak of 44.7 GB of the machine's 47 GB.
The 40 um squares with the most markers are at (120, 80), (160, 120) and
(160, 80) um (1,539, 926 and 782), the lane array and its east side. The
database 5_2_detail_route.odb is kept in the build folder; the ECO stage,
final database, extraction and sign-off were not run on it in this
session.

What was not done
=================

Apart from the route stage above, no extraction or sign-off ran on this
database. The timing figures are the flow's estimates. The ECO stage (flow/scripts/eco.tcl) and
the views scripts have not run on a routed database.
