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

Iteration 1 left 8,040 markers (run 014: 8,147), with no antenna
violation. The route stage took 2 hours 27 minutes (8,824 s) at a peak of
44.2 GB by the router's count, 45.3 GB for the process, of the machine's
47 GB:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0    297      0    152      0     25      0      6
   EOL                  0    408      0    106      0    179      0     21      0      9      0
   Metal Spacing      134    141      0   1107      0    487      0     73      0     14      0
   Recheck             12    445      0    325      0     40      0      1      0      0      0
   Short                0    290     15    240      3    333      5     24      0      7      0
   eolKeepOut           0   1767      0    397      0    848      0     99      0     30      0

The reroute stage (flow/scripts/reroute.tcl) did not run: it takes about
five hours to its iteration 6 (runs/018), and with it the flow does not fit
in a working session. Commit 84926d0 makes the flow leave it out by
default (``FLOW_REROUTE=1`` puts it back), so that ``make signoff`` takes
the route stage's database through the ECO.

ECO
===

The ECO stage ran for the first time on the block, in three starts.

1. At commit a877c69 the resizer's threshold-voltage swap took 410 cells,
   67 of them hold buffers HB4xp67 to BUFx4 of the other threshold voltage,
   since the twins of the hold buffers are barred with the other fractional
   drives. The stage's own twin check refused those 67 and stopped:

   .. code-block:: text

      eco: hold25806 changed from HB4xp67_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, which is not a threshold-voltage twin
      Error: eco.tcl, 97 eco: 67 changes other than threshold-voltage swaps

2. Commit 84926d0 keeps the 11,453 hold buffers out of the repair (a faster
   hold buffer would also give back the hold margin it was placed for). The
   stage then swapped 409 cells, all twins, and the flow went on to GDS and
   the views. The sign-off run of that database (commit 84926d0, stopped
   after 52 minutes, once its findings were in) failed ``parasitics``:
   911 of 135,283 loaded nets had no parasitics, and ``lvs`` found the same
   911 nets open, for example ``_026548_ (_182299_/A on M1 at 118.567
   73.746 um does not reach place16247/A)``. The route stage's database
   has a wire on every signal net and the ECO's had none on those 911: the
   resizer's swaps under the incremental global route, which the swaps need
   to run at all (runs/018), destroyed the wires of the swapped cells'
   nets. The scratch test on the platform's gcd example had checked the
   swaps and not the wires.

3. Commit 062ee0b splits the stage. eco.tcl finds and checks the swaps as
   before and writes them to 5_3_eco_swaps.txt without saving a database;
   eco_apply.tcl loads the routed database again, makes the swaps with
   odb's swapMaster without the global router, and fails if any signal net
   with two or more pins has no wire (flow/scripts/wire_check.tcl). The
   check failed on the database of start 2 (``911 signal nets have no wire,
   first _000134_ _000211_ _000397_ _000477_ _000594_``) and passed on the
   route stage's database and on the new ECO database. The platform's L and
   SL LEFs give every cell the same size and pins (a comparison of all 212
   cells), so a swap moves no pin.

The two sessions took 8 minutes together. With the flow's own extraction:

=============================== ===================== =====================
SS, mode func, extracted        Before the ECO        After the ECO
=============================== ===================== =====================
worst setup slack               -73.5 ps              -36.7 ps
setup TNS                       -3.33 ns              -0.57 ns
endpoints short of setup        251                   not counted
hold at SS / FF                 +15.5 / -8.5 ps       +15.5 / -8.5 ps
cells swapped                   --                    409, all twins
SLVT share                      --                    14.43% (19,542 of
                                                      135,464 cells)
=============================== ===================== =====================

The worst path after the ECO runs from the broadcast operand register
``u_lanes.broadcast[17]`` to ``u_lanes.g_lane[2].u_lane.p_ii_low[24]``;
repair_timing ended with RSZ-0062 (unable to repair all setup violations),
since no further swap improved a path.

Clock tree with routed parasitics
=================================

``make check-clock-tree`` on the final database with its extraction:

====== ============ ============ ============ =============== ============
Corner Registers,   Registers,   Register     Port registers, Worst clock
       min-max, ps  mean, ps     skew, ps     farthest, ps    slew, ps
====== ============ ============ ============ =============== ============
SS     489.8-606.6  533.6        116.7        -43.8           55.1
TT     373.0-479.4  408.1        106.4        -33.3           40.8
FF     304.2-408.3  336.6        104.1        -27.5           34.2
====== ============ ============ ============ =============== ============

The check fails on the plan's 50 ps (``FAIL clock_tree: register skew 116.7
ps at SS, limit 50.0 ps``; run 016: 96.6 ps). The same tree read 40.6 ps
with estimated parasitics after the tree stage, so the routed clock wires,
not the tree's plan, make the spread; the latest registers sit 72.9 ps
after the mean. Which branches they are on was not looked into in this
run. The SRAM clock pins lie 10.6 ps before the register mean at SS.

Sign-off
========

From a clean checkout of commit 1336d6e, with build/ linked to the build
folder of this run, ``make signoff SIGNOFF_ARGS=--record`` found every
stage up to date by its content stamp, built nothing, and ran
``signoff run signoff/qru.toml -j 6 --record`` (78 minutes, the routing
check alone 4,690 s) and then ``make -k checks``:

.. code-block:: text

   SIGNOFF OPEN qru (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, levels, faults, record

============== ================================================ ===================
Check          Run 019 (padded, route after iteration 1, ECO)   Run 016
============== ================================================ ===================
setup SS       -36.7 ps, 17 of 35,154 endpoints, 0.23 ns        -77.3 ps, 406,
               (broadcast operand to lane products)             6.76 ns
hold FF        -8.5 ps, 52 endpoints, 0.10 ns (scan-in and D    -4.5 ps, 3
               pins, worst u_scalar.giv_r[6] to                 (scan-in)
               u_lanes.carried_diagonal[6])
hold SS, TT    pass                                             +7.1, +1.8 ps
slew           121 pins at SS, 36 at TT, 65 at FF, worst        145, 79, 83;
               513.4 ps                                         397.6 ps
port skew      39.1 ps SS, 30.1 TT, 25.0 FF (limit 44.45)       39.1, 26.2, 17.4
clock slew     40.8 ps at TT                                    34.1 ps
IR drop        2.24% VDD, 2.12% VSS (estimate)                  2.24%, 2.11%
power          86.5 mW on the workload at TT (estimate)         86.4 mW
routing        51,416 rule hits, 785 shorts, no open            7,516, 754 shorts
deck           17 rules that stock blocks pass, 32,479 V1       486 hits in 14
               enclosure by M2, 2,907 M3 corner spacing         rules
LVS            340 shorts, 8 database wires on M2 missing from  350 shorts
               the GDS, no open
utilization    61.8%, 135,464 placed cells                      61.2%, 134,692
============== ================================================ ===================

The routing check's count is six times the router's own 8,040: 25,795 of
its hits are M2 min-area and 10,443 M3 corner spacing. The ECO's database
had lost every patch of the route (the small pieces of wire that the router
adds for minimum area and end-of-line rules): eco_apply.tcl saved it after
``extract_parasitics``, which drops them, as the sign-off command's note
says. On the first 20,000 wired nets the route stage's database holds
34,425 patches and the ECO's none. Commit 9021881 saves the database
before the extraction; run on a copy of this run's route and swap list, the
corrected stage kept all 34,425 patches with the same 409 swaps and the
same -36.7 ps. No sign-off has run on the corrected ECO, so the routing,
deck and LVS figures above overstate what the route leaves; the deck and
LVS with the corrected ECO follow.

The own checks after the sign-off run (``make -k checks``): four_state,
turnaround, scan_trace, scan_flush (8 chains of 2,123 and 2,124 flops),
vt_mix, m7_reserved (1,364 reserved M7 tracks, 2,728 of 2,728 block tracks
closed in the LEF) and utilization passed, test=pass_through at LANES = 4
passed at 99.0% of the budget, and the clock tree check failed on the
plan's 50 ps as above, so ``make signoff`` ended with a failure.

Deck and LVS with the corrected ECO
====================================

From a clean checkout of commit 1336d6e with the corrected eco_apply.tcl of
commit 9021881 in place, the ECO stage ran again (the same 409 swaps), then
fill, the final stage, GDS and views, and ``signoff run signoff/qru.toml
-j 6 --only drc,lvs`` on the result (the deck on the same 98 windows):

.. code-block:: text

   SIGNOFF PARTIAL qru (not signed off): 0 passed; open: drc, lvs; ...

================================ ======================== ====================
Deck rule or LVS item            Corrected ECO            ECO without patches
================================ ======================== ====================
V1 enclosure by M2 (V1.M2.EN.2)  0                        32,479
M2, M3 corner spacing            0                        402, 2,907
database wires missing from GDS  0                        8
M4 bends and spacing             390                      334
vias V3 to V6 spacing            56                       not listed apart
M5, M6 spacing; M3 width         26; 2                    24; 2
rules hit, in all                11                       17
LVS shorts                       361                      340
LVS opens                        0                        0
================================ ======================== ====================

So the V1 enclosure and corner-spacing hits came from the ECO's lost
patches, not from the padded legalization. What is left is the route's own
unfinished work in the lane array, as in run 016 (486 hits in 14 rules,
350 shorts). The routing check, which takes 78 minutes, was not run again.
The padding is off since commit a703c0c because it did not reduce the
router's markers; its comment was corrected after this result.

What was not done
=================

* The reroute stage did not run.
* No release run: ``signoff run signoff/qru.toml --release`` was started
  from the same checkout after the --record run and stopped after a few
  minutes, once the lost patches were found, since its database was not
  the one to release. Release 1.0 is not made.
* Commit a703c0c turns the padding off again after this run; no run has
  been made with the padding off and the scan-in margin, beyond the
  control's global route above.
