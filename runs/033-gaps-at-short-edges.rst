=========================================================
Run 033: gaps at short edges and the rest of the die
=========================================================

Sign-off's DRC runs the flow's KLayout deck on a draw of the die's 10 um
windows, 98 of 486, and a review draw of other windows on run 030's GDS
(``--seed 2``) met rules M6.S.1 and V3.W.1 beyond the sign-off's own draw
(runs/030). The deck's spacing rules on M1, M2 and M3 also leave out a
class of gap. Run 033 adds a check of that class over the whole die, tries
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

The deck on the whole die
=========================

``make flow-drc`` runs the flow's deck on the whole final GDS and counts
its markers by rule (flow/scripts/drc_summary.py). Tried on run 033's
tree-stage GDS:

* on the whole GDS, the deck's front-end rules held 18 GB for 30 minutes
  on one core without reaching a metal rule, and the run was stopped;
* on a copy with the layers from M1 up (flow/scripts/drc_layers.py,
  commit 9fe4809), the M1 spacing rules took about 7 minutes each, and
  the rules of V1's enclosure in M1 had not ended 2 h 21 min after the
  start, at 8 GB. The run was stopped then, so that the detailed router,
  which peaks near 46 GB, had the memory.

The deck runs its rules in KLayout's deep mode, on one core. No
whole-die figure of the deck's rules exists, on this run or an earlier
one.

Rebuild
=======

Every stage ran again from an empty build folder. Synthesis took about
4 minutes, global placement 694 s, repair 151 s, detailed placement 45 s,
the tree stage 724 s and the global route stage 8,573 s. The global route
stage gave run 030's figures: 1,337,660 um of wire at the first global
route and 1,332,830 um at the second, -12.9 ps and -0.30 ns of setup at
its end, hold +29.8 ps at SS and +10.4 ps at FF, and 27,886 um2 of design
area (63%).
