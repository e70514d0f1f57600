=========================================================
Run 033: gaps at short edges and the rest of the die
=========================================================

Sign-off's DRC runs the flow's KLayout deck on a draw of the die's 10 um
windows, 98 of 486, and a review draw of other windows on run 030's GDS
(``--seed 2``) met rules M6.S.1 and V3.W.1 beyond the sign-off's own draw
(runs/030). The deck's spacing rules on M1, M2 and M3 also leave out a
class of gap. Run 033 adds a check of that class over the whole die, runs
the deck on the whole die, and builds every stage again from an empty
build folder with the flow inputs of commit 0ba4020, which equal those of
run 032.

Gaps at short edges
===================

The kit's rules give the spacing of two M1, M2 or M3 edges by their
lengths: 18 nm where both are over 36 nm (S.1), 25 nm where one is over
36 nm and the other is not (S.2), 27 nm where both lie from 24 to 36 nm
(S.3) and 31 nm where both are under 24 nm (S.4-5). By the deck's rule
text, each rule keeps a spacing marker only where it touches no edge of
another length class: M1.S.1 drops markers that touch an edge of 36 nm or
less, and M1.S.2 drops those that touch an edge over 36 nm. A gap between
a short edge and a long one is then reported by none of the four rules,
however narrow it is.

``make check-short-edge-gaps`` (checks/short_edge_gaps.py, commit
4a2bb5c) measures every gap on M1, M2 and M3 of the whole GDS with whole
edges and the Euclidean metric, classes it by the lengths of its two
edges, and fails on any gap under 18 nm, which no rule allows whatever
the edges. The three line-end classes are printed, not judged: the kit's
own cells break them. Measured:

============================== ===== ======== ======== ======== ========
Layout                         Layer under    S.2      S.3      S.4-5
                                     18 nm    class,   class,   class,
                                              25 nm    27 nm    31 nm
============================== ===== ======== ======== ======== ========
flow's gcd, routed             M1    0        156      3        56
flow's gcd, routed             M2    0        0        0        0
flow's gcd, routed             M3    0        8        0        2
gcd, router's first pass only  M1    0        150      3        58
gcd, router's first pass only  M2    0        0        0        12
gcd, router's first pass only  M3    2        14       0        2
run 033's tree stage           M1    0        73,488   18,758   37,030
run 033's tree stage           M2    0        0        0        0
run 033's tree stage           M3    0        0        0        0
run 033's final GDS            M1    169      135,037  18,519   72,948
run 033's final GDS            M2    161      0        0        732
run 033's final GDS            M3    1,088    5,938    0        1,914
============================== ===== ======== ======== ======== ========

The gcd rows are ORFS's own gcd design on this platform, built by the
stock flow (``make DESIGN_CONFIG=.../designs/asap7/gcd/config.mk``), and
its global-routed database routed again with ``detailed_route
-droute_end_iter 0``, so that only the router's first pass stands. That
first pass leaves two M3 gaps of 15 nm, each between an edge of 34 nm and a
long one, and both lie in the router's own Metal Spacing markers
(flow/scripts/drc_places.py); the finished route has none. The tree-stage
rows are run 033's ``4_cts.odb``, written as DEF and streamed with the
flow's script: cells, taps, grid and pins, no signal wire. So a gap under
18 nm on M1 to M3 of the routed qru comes from its route, not from the
kit's cells, their placement or the grid. The check's self-test (two
wires 18 nm apart pass, a stub's tip 15 nm from a wire's side fails)
runs in ``make ci``.

The routed GDS
==============

The final GDS of run 033 (``build/flow/qru/final.gds``, below) has 1,418
gaps under 18 nm: 169 on M1, 161 on M2 and 1,088 on M3, the rows above.
A GDS streamed from the route stage's own database
(``5_2_detail_route.odb``), before the ECO and fill, gives the same
counts, so neither adds such a gap.

Each of the 1,418 lies inside a marker of the router's last iteration
(``reports/5_2_route_drc.rpt``, 13,057 markers), by
``flow/scripts/drc_places.py build/checks/short_edge_gaps/places.txt
build/flow/qru/reports/5_2_route_drc.rpt``:

===== ======== ==========================================================
Layer Gaps     Router markers that hold them
===== ======== ==========================================================
M1    169      Metal Spacing 169
M2    161      Metal Spacing 161, Lef58EolKeepOut 161,
               Lef58SpacingEndOfLine 92, Short 3
M3    1,088    Metal Spacing 1,088, Lef58EolKeepOut 201,
               Lef58SpacingEndOfLine 146, Short 5, Recheck 1
===== ======== ==========================================================

A gap lies in several markers where they overlap. The M1 and M3 counts
equal the Metal_Spacing hits on M1 (169) and M3 (1,088) of sign-off's
routing check in ``signoff/pending``; on M2 the check has 164.

The line-end classes, which the check prints and does not judge (its
header gives the reason: the kit's cells and the stock gcd route break
them), mostly lie outside the router's markers, so the router's rules
allow them and a converged route need not remove them:

===== ======== ======== ====================================
Layer Class    Gaps     Inside a router marker (same command,
                        ``--class CLASS``)
===== ======== ======== ====================================
M1    s2_25    135,037  0
M1    s3_27    18,519   0
M1    s45_31   72,948   259
M2    s45_31   732      717
M3    s2_25    5,938    994
M3    s45_31   1,914    200
===== ======== ======== ====================================

The tree-stage layout has none of them on M2 and M3, so those on M2 and
M3 come from the route: on M3 most are gaps of 21 nm between a short edge
and a long one (under S.2's 25 nm) and of 27 nm between two 18 nm line
ends (under S.4-5's 31 nm). By the kit's rule text these break M3.S.2 and
M3.S.4-5; neither sign-off's deck nor the router reports them. They are
listed as misses in ``signoff/pending`` (row ``drc_short_edges``).

Ten places at which the final GDS of commit 0ba4020, run 032's layout,
breaks the kit's rules M1.S.1 (2), M3.S.1 (5), M6.S.1, V3.W.1 and M2.S.1
are listed in runs/033-places.txt. Run 033's route, ECO and sign-off DRC
give run 032's figures (below), and each of the ten places lies inside a router marker
with no widening of the markers' boxes (``--class listed --near 0``):
the two M1 places in Metal Spacing markers, the M2 place in Metal Spacing
and Lef58EolKeepOut, the five M3 places in Metal Spacing (two also in
Lef58EolKeepOut and two in Lef58SpacingEndOfLine), the M6 place in Metal
Spacing and the V3 place in a Cut Short marker. Every one of them is
therefore a wire that the route stage leaves unfinished after iteration
1, and is counted among the routing check's items in ``signoff/pending``;
none comes from the cells, the grid or the pins.

The deck on the whole die
=========================

``make flow-drc`` runs the flow's deck on the whole final GDS and counts
its markers by rule (flow/scripts/drc_summary.py). As shipped, the deck
sets tiles of 1 mm and then KLayout's deep mode, which turns tiling off,
and runs on one core. Tried on run 033's tree-stage GDS:

* on the whole GDS, the deck's front-end rules held 18 GB for 30 minutes
  without reaching a metal rule, and the run was stopped;
* on a copy with the layers from M1 up (flow/scripts/drc_layers.py,
  commit 9fe4809), the M1 spacing rules took about 7 minutes each, and
  the rules of V1's enclosure in M1 had not ended 2 h 21 min after the
  start, at 8 GB. The run was stopped then, so that the detailed router,
  which peaks near 46 GB, had the memory.

``make flow-drc`` now runs a run-time copy of the deck that differs in
three lines and no rule (flow/scripts/drc_tiled.py): tiles of 20 um with
the deck's own 1 um border, no deep mode, and six threads. On the
interconnect copy of run 033's final GDS it ended in 2,668 s (13,884 s of
CPU) at a peak of 6.9 GB, beside the reroute below, with 170,199 markers in 27 of the deck's 258
rules. Of these, 167,910 lie in the 12 rules that stock blocks break too
and sign-off does not judge (V4.M5.AUX.2 55,604, V5.M6.AUX.2 45,424,
V2.M3.AUX.2 23,773, M1.S.2 18,505, M4.S.5 16,981 and seven more). The
other 2,289 lie in 15 rules that sign-off judges:

============ =========== =========== ===========
Rule         Whole die   Sign-off,   Sign-off,
                         default     ``--seed 3``
                         draw        draw
============ =========== =========== ===========
M4.S.2       766         404         248
M4.AUX.3     458         188         132
M4.S.1       412         180         126
V4.S.1-2-3   226         115         70
M5.S.2       140         76          54
V5.S.1-2-3   136         63          39
M6.S.2       68          36          20
V6.S.1-2-3   30          21          7
V3.S.2       22          13          3
M6.S.1       12          0           2
V3.S.1       7           4           1
M5.AUX.3     6           2           0
M3.W.1       4           2           0
M3.S.6       1           1           0
V3.W.1       1           0           0
Total        2,289       1,105       702
============ =========== =========== ===========

The sign-off columns are signoff 1.6d's counts on the same GDS (above),
each on 98 of the 486 windows. Among the whole die's markers are the
M6.S.1 marker at (119.708, 158.560) um and the V3.W.1 marker at
(126.258, 124.752) um of runs/033-places.txt. The deck reports no M1.S.1,
M2.S.1 or M3.S.1 marker anywhere on the die, which is the drop at short
edges that the check above measures.

Each of the 2,289 markers in the judged rules lies inside a marker of the
router's iteration 1 on its layer, within 0.05 um (``drc_summary.py
reports/drc_die.lyrdb --list reports/drc_die_places.txt``, then
``drc_places.py reports/drc_die_places.txt reports/5_2_route_drc.rpt
--class RULE`` for each rule): end-of-line keep-out and spacing markers
for M4.S.2, M5.S.2 and M6.S.2, shorts for M4.AUX.3 and M5.AUX.3, metal
spacing for M4.S.1 and M6.S.1, the cut spacing table for the V3 to V6
spacing rules, a cut short for V3.W.1, end-of-line keep-out and shorts
for M3.W.1 and a recheck marker for M3.S.6. So every marker that
sign-off would judge anywhere on the die is a wire of the unfinished
route, as every gap under 18 nm is. Tiling can split a marker at a
tile's edge; the counts are the report's and were not deduplicated. The
report judges nothing, and no item of ``signoff/pending`` rests on it.

The reroute stage
=================

Every marker above lies inside a marker of the router's iteration 1, so
they all wait on the route. The reroute stage (flow/scripts/reroute.tcl,
``make build/flow/qru/5_2_reroute.stamp``, six router threads) was started
on run 033's route, beside the DRC runs above. It destroyed the wires of
the 5,549 nets named in the route stage's 13,057 markers and kept those
of the other 130,560 nets. Its router's log:

========================= ============ ================================
Step                      Markers      Step's elapsed time, as logged
========================= ============ ================================
first pass                64,066       1:32:07 (peak 41.9 GB)
iteration 1               10,593       2:05:35 (peak 44.0 GB)
iteration 2               7,158        1:30:56 (peak 44.0 GB)
iteration 3               not ended    --
========================= ============ ================================

By the wall clock, iteration 1 ended 3 h 46 min after the stage's start
(pin access included) and iteration 2 at 5 h 17 min. Iteration 1's 10,593 markers are 19% fewer than the route
stage's 13,057, and are of the same kinds: metal spacing 3,455,
end-of-line keep-out 3,340, shorts 1,992, cut spacing 623, end-of-line
spacing 658 and rechecks 524, most on M2 to M4. The router writes its
database only at its end, after iteration 6, which at this pace lies
beyond the working session, so no GDS of the reroute exists and none of
the figures above is of it.

Rebuild
=======

Every stage ran again from an empty build folder. Synthesis took about
4 minutes, global placement 694 s, repair 151 s, detailed placement 45 s,
the tree stage 724 s and the global route stage 8,573 s. The global route
stage gave run 030's figures: 1,337,660 um of wire at the first global
route and 1,332,830 um at the second, -12.9 ps and -0.30 ns of setup at
its end, hold +29.8 ps at SS and +10.4 ps at FF, and 27,886 um2 of design
area (63%).

The route stage (6 router threads) then took 14,119 s at a peak of
45.8 GB: its router's first pass left 52,728 markers after 89 minutes and
iteration 1 left 13,057 after another 45, run 030's counts. The ECO
stage swapped 123 cells in 310 s and its extraction gave +2.2 ps of setup
at SS, 0.0 ns of TNS, hold +31.9 ps at SS and +11.6 ps at FF: run 032's
figures. Fill (533,602 filler cells), the final stage and the GDS
followed.

Sign-off's DRC drawn again
==========================

``signoff run signoff/qru.toml --only drc`` with signoff 1.6d on run
033's final GDS, each with its own ``--out`` and four cores (about 24
minutes each):

* with the default draw, the same 13 failing rule items and hit counts
  as run 032's sign-off, each matching its row in ``signoff/pending``
  (SIGNOFF PARTIAL);
* with ``--seed 3``, 11 failing rule items in another 98 windows: ten
  rules of the pending list with other counts, and M6.S.1, 2 hits at
  (170.90, 126.56) um, which the default draw does not meet (SIGNOFF
  FAIL, since M6.S.1 has no pending row).

Neither draw reports M1.S.1, M2.S.1, M3.S.1 or V3.W.1, though the
short-edge check finds 1,418 gaps under 18 nm over the die; the deck's
note says that 54,731 (default draw) and 49,882 (``--seed 3``) markers
lie in rules that stock blocks break too and are not judged. The two
'tool:' rows of ``signoff/pending`` therefore stand with this version.
