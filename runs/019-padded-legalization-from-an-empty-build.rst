=====================================================
Run 019: padded legalization, from an empty build
=====================================================

The machine of runs 014 to 018 was replaced, and with it the build folder,
so every stage ran again from an empty build folder in flow run ``qru``
(the run that ``make signoff`` uses), from commit a877c69 of main with 4
threads a stage and 8 for global and detailed route. Commit a877c69 changed
two things against run 014's flow:

* every legalization keeps one site free on each side of a cell
  (``detail_padding`` in flow/scripts/settings.tcl), as global placement
  already pads its cells. Run 014's router left 20,827 of its 43,454
  first-pass markers on M2, 10,602 of them end-of-line keep-out, and the
  legalizer had abutted a third of the neighbouring cells, so pin access on
  M2 was the suspect;
* at global route, scan-in pins get a hold buffer of their own up to the
  10 ps hold margin rather than up to 0, since run 016 signed off three of
  them 4.5 ps short at FF.

A control, flow run ``qru`` in a second work tree at commit cb34248 with
only the scan-in change (the flow of run 014 otherwise), ran beside it to
global route.

Placement and global route
==========================

Slack at SS in mode func with the flow's estimated parasitics:

============================== ===================== =====================
Stage                          Run 019 (padded)      Control (= run 014)
============================== ===================== =====================
synthesis                      116,908 cells,        the same
                               23,373.2 um2
global placement               -83.8 ps, -5.36 ns    -80.7 ps, -5.09 ns
placement and repair           +0.3 ps, 0            +1.8 ps, 0
abutted neighbour pairs        0 of 118,308          40,645 of 118,304
HPWL after legalization        811,657 um            802,948 um
tree and repair                -14.4 ps, -0.48 ns    -52.4 ps, -6.10 ns
global route, before repair    -113.5 ps, -44.0 ns   -138.4 ps, -53.1 ns
global route, after repair     -52.2 ps, -3.97 ns    -74.1 ps, -11.58 ns
global route wire              1,290,989 um,         1,261,244 um,
                               9 extra iterations    9 extra iterations
hold buffers, tree and route   10,165 and 1,289      10,133 and 618
pin access at global route     7 s                   5 min 25 s
============================== ===================== =====================

The control equals run 014 in every figure above, so the flow repeats
exactly at a fixed thread count on the new machine. Both global routes
ended without overflow and left no overflowing gcell after repair. The
scan-in step found no scan-in pin under the 10 ps margin in either run
(``global_route: 0 hold buffers on scan-in pins``), since hold repair had
already met the margin there; run 016's misses arose between global route
and extraction, so this change does not address them.

The own clock tree check on 4_cts.odb (estimated parasitics) passes:
register skew 40.6 ps at SS (run 014: 40.3), port registers 25.5 ps, worst
clock slew 55.8 ps at SS and 41.0 ps at TT.

In the 40 um square at (120, 80) um the guides of M2 to M7 come to
146,073 um against 145,998 um in the control (run 014: 146,000), and the
cells cover 67.0% against 66.7% (flow/scripts/hotspot.tcl on each
5_1_global_route.odb).

Detailed route
==============

The router's first pass on the padded placement took 55.9 minutes at a
peak of 40.3 GB and left 44,076 markers, against 43,454 in run 014:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0   1070      0    758      0    108      0     20      0
   EOL                  0      0   1684      0    428      0    613      0     92      0     27      0      7
   Metal Spacing      255      0    840      0   2780      0   2384      0    526      0    138      0     22
   Recheck             34      0   5341      0   3514      0   1299      0    372      0     92      0      8
   Short                0      1   2421    112    904     40   2028    106    400     20    244      4      0
   eolKeepOut           0      0  10404      0   1557      0   2892      0    420      0     90      0     21

End-of-line keep-out on M2 stands at 10,404 against 10,602, so the
abutted cells were not the cause of the M2 markers: pin access at global
route became 46 times faster, but the router's markers follow the wire
demand in the lane array, which the padding leaves as it was. The padding
stays in the flow, since this run and its database follow it; global
route after repair read 21.9 ps better than the control, which one pair of
runs does not separate from placement noise. It is not a fix for routing.
