====================================================
Run 020: wider hold and slew margins at global route
====================================================

Run 019 signed off with hold 8.5 ps short at FF on 52 endpoints and 121
pins over the 320 ps slew limit at SS. Both come from the route stage's
repair working on estimates that fall short of the extraction:

* hold: the repair at global route reached +10.0 ps at FF (its margin),
  the incremental route after it +4.4 ps, and the extracted parasitics
  -8.5 ps, so about 18.5 ps of estimate error;
* slew: the repair at global route works to a 10% margin (288 ps), and the
  worst extracted pins, 330 to 350 ps and up to 513 ps, lie on nets of 9 to
  72 loads that the repair had buffered (for example ``net16581``, a
  BUFx6f driving 57 loads), so up to about 20% of estimate error.

Commit 99d0b94 gives the route stage margins of its own in
flow/scripts/settings.tcl: hold repair to 25 ps (``route_hold_margin``,
which the scan-in step uses too) and repair_design at a 25% margin
(``route_slew_margin``); the tree stage keeps 10 ps and 10%. Commit a703c0c
had turned the padded legalization of run 019 off again, so this run is
run 014's flow with the corrected ECO and these margins. Flow run ``qru``
ran from the floorplan (synthesis up to date by its stamp) with 4 threads
a stage and 8 for global and detailed route; the own CI target ran beside
it during global placement.

Placement and global route
==========================

Slack at SS in mode func with the flow's estimated parasitics:

============================== ===================== =====================
Stage                          Run 020               Run 019 (padded)
============================== ===================== =====================
global placement               -80.7 ps, -5.09 ns    -83.8 ps, -5.36 ns
placement and repair           +1.3 ps, 0            +0.3 ps, 0
tree and repair                -52.4 ps, -6.10 ns    -14.4 ps, -0.48 ns
global route, before repair    -138.4 ps, -53.07 ns  -113.5 ps, -44.0 ns
slew repair at global route    148 slew and 1 cap    34 slew violations,
                               violations, 253       61 buffers in 34 nets
                               buffers in 143 nets
setup repair at global route   -121.7 to -48.4 ps,   not read
                               2,752 cells resized
                               (2,683 by Vt)
hold repair at global route    9,425 endpoints,      1,500 endpoints,
                               2,068 buffers, +3.2%  1,289 buffers
                               area, about 60 min
global route, after repair     -70.7 ps, -6.05 ns    -52.2 ps, -3.97 ns
hold after repair, SS / FF     +32.4 / +10.0 ps      +17.2 / +4.4 ps
utilization after repair       63%                   62%
global route stage             6,525 s               1,298 s
============================== ===================== =====================

Up to the tree the run equals run 014 (the control of run 019), figure for
figure. The route stage's hold repair at 25 ps took an hour and 2,068 hold
buffers, and the incremental route and legalization after it gave back 15
ps at FF, as in run 019 (10 ps margin, +4.4 ps after). Setup after the
stage is 3.4 ps better than run 014's -74.1 ps. No overflow remained.

Detailed route
==============

The router's first pass took 56.3 minutes and left 44,261 markers (run
014: 43,454; run 019: 44,076); iteration 1 took 83.1 minutes more and left
8,318 (run 014: 8,147; run 019: 8,040), so the wider margins and their
2,068 hold buffers left the routing about where it was:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0    300      0    164      0     21      0      1
   EOL                  0    379      0    123      0    210      0     26      0      8      0
   Metal Spacing      158    150      0   1177      0    508      0     81      0     10      0
   Recheck             11    336      0    222      0     23      0      0      0      0      0
   Short                0    302     11    255      2    326      1     21      0      7      0
   eolKeepOut           0   1893      0    463      0    976      0    123      0     30      0

The route stage took 8,830 s at a peak of 45.6 GB by the router's count
and 46.7 GB for the process, of the machine's 47 GB: nothing else ran
beside it.


ECO
===

The ECO stage (eco.tcl, then eco_apply.tcl with the router's patches kept)
took 6 minutes. With the flow's own extraction:

=============================== ===================== =====================
SS, mode func, extracted        Before the ECO        After the ECO
=============================== ===================== =====================
worst setup slack               -84.8 ps              -76.4 ps
setup TNS                       -4.15 ns              -1.33 ns
hold at SS / FF                 +36.1 / +10.7 ps      +36.1 / +10.7 ps
cells swapped                   --                    801, all twins
SLVT share                      --                    14.45% (20,651 of
                                                      142,920 cells)
=============================== ===================== =====================

Hold at FF now keeps 10.7 ps once extracted (run 019: -8.5 ps). Setup is
39.7 ps worse than run 019's -36.7 ps after its ECO and about equal to
run 016's -77.3 ps on run 014's route. The worst path runs from the
broadcast operand register ``u_lanes.broadcast[29]``, launched at 503.5
ps, to ``u_lanes.g_lane[2].u_lane.p_ri_high[23]``, captured at 403.4 ps:
the capture register's clock comes 100 ps before the launch, and the
cloned NOR2x2 that drives the operand across the lanes takes 148.5 ps.


Views
=====

``make flow-final views views-update`` in the work tree of main wrote the
views from the final database; the three Liberty models changed and the
LEF came out byte for byte as before (commit 1b1c0ad, whose message names
the LEF too, though only the Liberty files changed in it).


Sign-off
========

From a clean checkout of commit 1b1c0ad, with build/ linked to the build
folder of this run, ``make signoff SIGNOFF_ARGS=--record`` found every
stage up to date by its content stamp, rebuilt the views (equal to the
committed ones), and ran ``signoff run signoff/qru.toml -j 6 --record``
(50 minutes, the routing check 2,127 s against run 019's 4,690 s) and then
``make -k checks``:

.. code-block:: text

   SIGNOFF OPEN qru (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, levels, faults, record

============== ================================================ ==================
Check          Run 020                                          Run 019
============== ================================================ ==================
setup SS       -76.4 ps, 58 of 35,154 endpoints, 1.27 ns        -36.7 ps, 17,
               (broadcast operand to lane products)             0.23 ns
setup TT, FF   +126.2, +192.2 ps                                pass
hold SS, TT,   +36.1, +21.3, +10.7 ps                           +15.5, pass,
FF                                                              -8.5 ps
slew           45 pins at SS, 22 at TT, 23 at FF, worst         121, 36, 65;
               363.7 ps                                         513.4 ps
capacitance    pass, worst 17.3 of 23.0 fF                      pass
port skew      37.2 ps SS, 24.6 TT, 16.0 FF (limit 44.45)       39.1, 30.1, 25.0
clock slew     34.0 ps at TT                                    40.8 ps
IR drop        2.24% VDD, 2.12% VSS (estimate)                  2.24%, 2.12%
power          86.8 mW on the workload at TT (estimate)         86.5 mW
routing        7,146 rule hits, 839 shorts, no open             51,416 (ECO had
                                                                lost its
                                                                patches), 785
deck           463 hits in 11 rules that stock blocks pass      474 in 11 (with
                                                                the corrected
                                                                ECO)
LVS            389 shorts, no open                              361 (corrected
                                                                ECO)
utilization    63.5%, 142,920 placed cells, 19,527.4 um2        61.8%, 135,464
============== ================================================ ==================

The own checks (``make -k checks``) passed except the clock tree check:

.. code-block:: text

   FAIL clock_tree: register skew 97.2 ps at SS, limit 50.0 ps

====== ============ ============ ============ =============== ============
Corner Registers,   Registers,   Register     Port registers, Worst clock
       min-max, ps  mean, ps     skew, ps     farthest, ps    slew, ps
====== ============ ============ ============ =============== ============
SS     446.5-543.7  490.0        97.2         -40.1           40.8
TT     345.4-422.8  375.5        77.3         -26.5           34.0
FF     290.5-355.3  311.5        64.8         -17.2           31.5
====== ============ ============ ============ =============== ============

runs/signoff.csv holds this run's figures.

The margins did what they were set for: hold passes at every corner once
extracted, and the slew misses fell from 121 to 45 pins at SS, the worst
from 513.4 to 363.7 ps. They cost setup: the 2,068 hold buffers and the
legalization around them left global route 18.5 ps short of run 019 after
repair, and the extracted setup after the ECO 39.7 ps short of it. Slew
repair at a 25% margin still leaves 45 pins, so the estimate error on
those nets exceeds 25%. The routing check's hits fell from 51,416 to 7,146
with the ECO's patches kept.

Release run
===========

In the same checkout, on the same results and with runs/signoff.csv as
the first run had written it, ``signoff run signoff/qru.toml --release -j 6
--out build/signoff/release`` (38 minutes):

.. code-block:: text

   SIGNOFF FAIL qru (not signed off): 25 passed; failed: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, levels, faults

The same five checks as in the first run are open, and under the release
bars an open item fails; the record check passed (17 figures within 2%).
Commit 1b1c0ad is tagged ``v1.0``, and the qru release 1.0 notes give the
release.
