=======================================================
Run 013: congestion in the lane array and wire estimate
=======================================================

The build folder was empty at the start of this run, so flow run ``r013``
rebuilt commit 3f1d370 (the RTL of run 012, the clock gate balancing of
commit 6f75062 and the fixed outline) from synthesis to global route with
4 threads, 8 for global route. It reproduced run 012 up to the tree and
gave the first global route with the balanced tree. Its databases were then
read for the cause of the detailed router's markers in the lane array and
of the gap between placement and routed timing.

Flow figures
============

The table lists the slack at SS in mode func after each stage, with the
flow's estimated parasitics.

============================== ========= =========== ==================================
Stage                          WNS, ps   TNS, ns     Note
============================== ========= =========== ==================================
synthesis                      --        --          116,335 cells, 23,350.8 um2
placement and repair           -1.7      -0.004      as run 012
tree, balanced, and repair     -28.9     -0.84       9,898 hold buffers (see below)
global route, before repair    -267.8    -148.3      0 overflow after 18 extra iterations,
                                                     1,347,331 um
global route, after repair     -171.5    -91.8       27 hold buffers and 4 on scan-in
                                                     pins, 0 overflowing gcells after the
                                                     incremental route (run 012: 1)
============================== ========= =========== ==================================

The tree stage's log reads ``Inserted 3000 hold buffers`` (RSZ-0032), but
its database holds 9,898 cells named by hold repair. The figures of 3,000
and 4,935 hold buffers given for the balancing and for run 012 were read from
that log line and understate the count.

The global-route stage's count of overflowing gcells after the incremental
route, corrected in commit 296d8ce, ran here for the first time and found
no report, since no overflow remained.

Congestion in the lane array
============================

The final congestion report of the global route shows the upper layers
nearly idle over the whole die:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              618106        360226           58.28%             0 /  0 /  0
   M3             1183433        548412           46.34%             0 /  0 /  0
   M4             1105432        500397           45.27%             0 /  0 /  0
   M5             1052137        229232           21.79%             0 /  0 /  0
   M6              970078        255731           26.36%             0 /  0 /  0
   M7              544515         18843            3.46%             0 /  0 /  0

The guides were summed in 10 um bins against the raw track length of each
layer (flow/scripts/hotspot.tcl for one window; the whole-die maps were
made by a throwaway script of the same kind). In the lane array, from x =
100 to 180 um and y = 80 to 130 um, M4 reaches 90 to 95% of its raw tracks,
M3 80 to 86%, M6 70 to 74%, M2 60 to 74% and M5 about 60%, while M7 stays
below 30%. In the 40 um square at (120, 80) um, where run 012 left 2,515
markers, the guides fill 78% of the raw track length of M2 to M7 (152,000
um of 196,000 um), and the cells cover 70.6% of its area.

The placer cannot spread the array further. With the placement density of
0.60 and one site of padding a side, it reported:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density 0.6800.
   [INFO GPL-0110] Timing-driven: new target density: 0.7156846

so the cells are already at the uniform density that the fixed outline
allows, and the tree and hold buffers (2,100 um2 from placement to global
route) land among the array's registers. The drivers inside the square are
the lanes' operand select registers (g_half, about 200 nets a lane) and the
unnamed gates of the operand multiplexers, which flat synthesis leaves
without a module name. The router's markers follow from wire demand at the
limit of M2 to M4, with M7 and M5 far from theirs.

Wire estimate against global route
==================================

flow/scripts/wire_estimate.tcl timed run 013's repaired global-route
database once with the placement estimate and once with the global route's
parasitics:

=============================== ========= ===========
Parasitics                      WNS, ps   TNS, ns
=============================== ========= ===========
placement estimate              -240.1    -29.5
global route                    -171.5    -91.8
=============================== ========= ===========

The worst endpoints at global route are the accumulators of lane 0 (-171.5
ps), which read -80.1 ps with the placement estimate. The 202 nets of the
50 worst paths have pin boxes of 2,051 um in all and guides of 4,367 um;
the longest run two to three times their box (85.8 um of box, 247.9 um of
guide). The estimate's wire resistance (32 ohm/um) is close to the mean of
the layers that the global route took (28 ohm/um by demand), so the gap
comes from detours around the congested array, not from the layer RC.

Synthesis with the fractional drives
====================================

Flow run ``xp`` synthesized the same RTL without the bar on the *xp* and
*x1p* cells: 130,039 cells and 12,744 um2 of logic (21,322.3 um2 with the
memories) against 116,335 and 14,772 um2. It placed at -350.8 ps and -195.6
ns before repair and -62.6 ps and -30.5 ns after, against +0.2 ps, for 4%
less area after repair. The bar stays, with that reason in
flow/scripts/settings.tcl.

Layer adjustments pushed upward
===============================

Flow run ``e1`` placed and built the tree from run 013's synthesis with the
global-route adjustments of M3 and M4 raised from 0.30 and 0.15 to 0.40 and
0.30, so that the router would move demand from M3 and M4 to M5 to M7, and
with a placement density of 0.50. The density had no effect, since the
placer raises any target below 0.68 to that value. The global route needed
29 extra iterations (run 013: 18) and ended without overflow at 1,442,232 um (7%
more). In the lane array the peak usage of M4 fell from 95% to 90% and of M3
from 86% to 80%, but M5 rose from 63% to 84% and M6 from 74% to 83%, M2
stayed at 76%, and M7 still stayed near 30%. Setup at SS before repair was
-545.7 ps and -260.9 ns against -267.8 ps and -148.3 ns. The change was
dropped: it moves the hot spot up a layer without relieving M2, where most
of the router's markers lie, and costs timing.

What was not done
=================

No detailed route ran on these databases, so the markers are inferred from
run 012 and the guide maps. The wire estimate was compared with global
route only, not with extracted parasitics of a routed database.
