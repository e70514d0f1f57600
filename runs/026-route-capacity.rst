=====================================================
Runs 026 to 029: global-route capacity and the router
=====================================================

Run 025's router left 56,308 markers after its first pass and 11,052 after
iteration 1 (runs/024). This record asks where the wire that the router
cannot place comes from, and tries four changes at placement and global
route that give the router less to do in the lane array. Each is judged by
its global route and by the router's first pass alone, which is the part
of a route that fits in a working session beside the other runs.

Synthesis probe: adder and multiplier architecture
==================================================

Of run 025's 116,908 synthesized cells, 14,290 are AO21 and 9,004 AND2,
the generate and propagate cells of the Kogge-Stone carry trees that the
flow's synthesis maps every adder to (the platform's
``lcu_kogge_stone.v``, the flow's default when no operator option is
given). Kogge-Stone has the most prefix cells and the longest crossing
wires of the parallel adders, so three other mappings were synthesized on
commit c67d3ae in scratch folders (synthesis only, by ``make flow-synth``
with ``SYNTH_OPERATIONS_ARGS`` on the command line). Counts are Yosys's,
before the floorplan removes the buffers:

====================================== ========= =========== ====== ====== ====== ======
Adders and multipliers                 Cells     Area (um2)  XOR2   AO21   MAJ    AND2
====================================== ========= =========== ====== ====== ====== ======
Kogge-Stone (the flow's, run 025)      116,908   23,373.2    15,128 14,290 3,489  9,004
Kogge-Stone, Booth multipliers         119,219   23,485.2    13,499 14,744 2,526  5,976
Brent-Kung (Yosys's own map)           113,266   23,102.2    15,383 12,533 3,869  7,264
Brent-Kung, Booth multipliers          114,526   23,130.8    13,550 12,503 2,730  4,766
====================================== ========= =========== ====== ====== ====== ======

ABC maps the whole netlist again with its area script, buffered and sized
to the clock period, so the architecture chosen before it moves the count
by 3% at most (Brent-Kung:
-3.1% cells, -1.2% area). That does not change the lane array's wire by
the amount that the router needs, and the synthesis stays as it is.
None of the three netlists was placed.

.. The sections below are filled in as the runs end.

Where the router's wire lies
============================

A scratch script (not part of the flow) measured the global-route guides
of each layer in 20 um bins, as the guide length along the layer's
direction over the raw track length of the bin. It was run on run 025's
tree database with a first global route of the route stage's own
settings (probe g0; its wirelength, 1,237,606 um, equals run 025's first
route to the micron), and on run 025's saved global route database, after
the stage's repair and its incremental route. Means over the lane array's
hot window, x 100 to 200 um and y 80 to 120 um, where run 025's router
left most markers (runs/024):

============================== ==== ==== ==== ==== ==== ====
Guides / raw tracks (%)        M2   M3   M4   M5   M6   M7
============================== ==== ==== ==== ==== ==== ====
run 025, first route (g0)      63   71   78   44   63   11
run 025, saved after repair    58   62   82   48   84   33
============================== ==== ==== ==== ==== ==== ====

Summed over the die, the saved guides hold 40% more M6 and 2.8 times the
M7 of the first route, and 6 to 9% less M2 and M3: the incremental route
that follows the repair assigns layers by resistance again
(``-resistance_aware``) and lifts wire that the first route had left low.
In the hot window M4 and M6 then carry guides on 82% and 84% of their raw
tracks, and up to 103% in single bins, while the global router's derated
capacity there is 85% (M4, adjustment 0.15) and about 83% (M6, adjustment
0.05 after the straps). The router's first pass in run 025 left its most
markers on exactly these layers: M6 spacing 3,562 and shorts 3,036, M4
end-of-line keep-out 4,070. Over the R banks (x 120 to 140 um, north of
y 132 um) M6 is the only east-west layer and carries 94 to 101% of its
raw tracks; few markers lie there, since those wires run straight.

A further probe (g2) routed run 025's tree as g0 did and then ran an
incremental route with layer assignment by resistance and no change in
between: every guide stayed as the first route had put it, to the
integer percent in every bin. The extra M6 and M7 therefore come with
the stage's repair (982 slew buffers, 2,584 hold buffers, 2,009 resized
cells, and the legalization after them): the nets that it adds or moves
are routed by the incremental route, which runs no extra iterations, into
the capacity that the first route left, and in the lane array that
capacity lies on M4 and M6. Which nets moved to which layer was not
counted.

The global router thus counts as free nearly every raw track of M4 and
M6, and the incremental route fills them, which the detailed router
cannot use at that density. The trials below
derate those layers nearer to what the router can place, so that the
global router spreads the wire and the placer, which reads the same
adjustments in its routability mode, sees the congestion.

Trials at placement and global route
====================================

Each trial ran on a branch of commit c67d3ae in a work tree and build
folder of its own, its synthesis copied from run 025's by its content
stamp and every stage from the floorplan built again (4 threads a stage,
8 for global route; three trials side by side). The layer adjustments are
the capacity that the global router holds back on each layer, and the
global placer reads the same values in its routability mode.

* Run 026 (branch grt-cal, commit 0dfea2c): adjustments M2 0.50, M3
  0.35, M4 0.35, M5 0.30, M6 0.20, M7 0.20 (run 025: 0.50, 0.30, 0.15,
  0.20, 0.05, 0.20), for placement and global route.
* Run 027 (branch grt-cal-m2): as run 026 with M2 at 0.65, since M2
  end-of-line keep-out is the largest class of first-pass markers (9,507
  in run 025), and M2 carries the pins' access.
* Run 028 (branch grt-cal-place): as run 026 at global route, but the
  placer reads M2 0.50, M3 0.45, M4 0.45, M5 0.40, M6 0.40, M7 0.30, so
  that its routability mode inflates the cells of the hot window.

A scratch probe (g1) first routed run 025's tree database with run 026's
adjustments: no overflow after 31 extra iterations (run 025's first route
needed 9), 1,324,165 um of wire (+7.0%), and in the hot window M4 down
from 78 to 65% of its raw tracks, M5 up from 44 to 54%, M2, M3 and M6
within 2 points. A probe with a region adjustment of 0.05 on M6 over each
macro (to keep the R banks' east-west layer free) was stopped: the global
router then counted M6 at 1,864,270 of its 1,105,308 raw resources
(a reduction of -68.67%), so region adjustments are not used.

============================== ================= ================= =================
Stage                          Run 025           Run 026           Run 028
============================== ================= ================= =================
global placement, SS           -80.7 ps,         -96.6 ps,         -69.0 ps,
                               -5.09 ns          -2.30 ns          -3.12 ns
placer's largest inflation     +0.20% of area    +0.44%            +1.10%
tree stage, SS after repair    -58.0 ps,         -13.9 ps,         -23.8 ps,
                               -6.68 ns          -0.27 ns          -0.59 ns
hold buffers at the tree       4,815             4,833             4,873
first global route: extra      9, 6 min          63 (one clock     61 (one clock
iterations, time                                 net's double      net's double
                                                 spacing dropped), spacing dropped),
                                                 61 min            59 min
first route wirelength         1,237,606 um      1,367,842 um      1,342,845 um
                                                 (+10.5%)          (+8.5%)
setup before repair            -89.0 ps,         -49.9 ps,         -40.1 ps,
                               -22.71 ns         -15.69 ns         -4.35 ns
slew repair                    586 pins,         1,353 pins,       1,279 pins,
                               982 buffers       2,440 buffers     2,293 buffers
hold buffers at global route   2,584             257               (stopped)
after repair, SS               -12.1 ps,         -25.2 ps,         --
                               -0.23 ns          -1.06 ns
hold after repair, SS / FF     +36.9 / +14.3 ps  +39.2 / +10.0 ps  --
design area                    27,210 um2, 61%   27,445 um2, 62%   --
global route stage             3,508 s           8,196 s           --
============================== ================= ================= =================

Run 027's first global route had not cleared its overflow after 84 extra
iterations and 2 h 20 min (with one clock net's double spacing dropped
on the way), and was stopped so that its memory was free for the router:
with M2 at 0.65 the global router finds no room for the wire that it then
moves off M2. Run 028 was stopped for the same reason in its setup repair
at global route, after 6,453 s of the stage; its placement and first
route are in the table.

The router's first pass on run 026
==================================

Run 026's global route database was routed by the detailed router's first
pass alone, in a scratch session (``detailed_route -droute_end_iter 0``,
6 threads, the route stage's layers; not the flow's route stage, which
runs iteration 1 as well):

============================== ===================== =====================
First pass                     Run 025               Run 026
============================== ===================== =====================
markers                        56,308                55,748
M2 end-of-line keep-out        9,507                 9,009
M4 end-of-line keep-out        4,070                 3,708
M6 spacing / shorts            3,562 / 3,036         3,372 / 2,769
M5 spacing / shorts            1,788 / 848           2,295 / 1,197
V4 / V5 cut spacing            1,021 / 1,453         1,352 / 1,400
wire after the pass            1,014,572 um          1,078,377 um
time, peak memory              82 min, 40.0 GB       78 min, 42.2 GB
============================== ===================== =====================

The derated capacity spread the first route (M4 in the hot window from 78
to 65% of its raw tracks in probe g1), but the database that reaches the
router, after the stage's repair and incremental route, holds M4 and M6
on 85% of their raw tracks in the hot window again (M2 62, M3 62, M5 72,
M7 45%), and M5 and M7 more than run 025's. The first pass leaves as
many markers as before (-1%), with 6% more wire, a worse setup at global
route (-25.2 ps and -1.06 ns against -12.1 ps and -0.23 ns) and a global
route stage 2.3 times as long. The first-pass markers also lie all over
the logic: of the 44,835 in the report that the router wrote (its own
count at the end of the pass is 55,748; the difference was not traced),
29% lie in the hot window and 36% south of y = 80 um, so the first pass
alone does not show the hot window's share; run 025's iteration 1 had left
most of its markers there. The adjustments stay as they were.

What was not done
=================

* No trial reached the flow's detailed route stage, ECO or sign-off, and
  no figure of the block in the README changed by these runs; the
  branches grt-cal, grt-cal-m2 and grt-cal-place are not merged.
* Run 028's repair and run 027's global route did not end, so neither
  reached the router; their memory was needed by the router's first pass
  (42.2 GB at its peak on the machine's 47 GB).
* The probe that reroutes run 025's repaired database in full (below)
  was first stopped by the memory guard while the router ran, and
  started again after it.
* The synthesis probe's netlists were not placed, and their timing was
  not read.

Routing every net again after the repair
========================================

A scratch probe (p4) loaded run 025's saved global route database, after
its repair, and routed every net again with the route stage's own
settings and rip-up and reroute (``global_route -congestion_iterations
50 -resistance_aware``, run 025's adjustments): no overflow, 7 min 46 s,
1,243,294 um of wire. Its guides look like a first route's again:

============================== ==== ==== ==== ==== ==== ====
Guides / raw tracks (%)        M2   M3   M4   M5   M6   M7
============================== ==== ==== ==== ==== ==== ====
run 025, first route (g0)      63   71   78   44   63   11
run 025, saved after repair    58   62   82   48   84   33
run 025's netlist routed again 63   71   76   45   60   10
(p4)
============================== ==== ==== ==== ==== ==== ====

Commit 72b3b2b (branch full-reroute) makes this the route stage: after
the repair and its legalization every net is routed again in place of
the incremental route. Run 029 builds that stage from run 025's tree
database (flow inputs of main up to the tree, equal by their content
stamps), and the detailed router's first pass runs on the probe's
database, whose netlist and placement are run 025's, so that its count
compares with run 025's 56,308 on the guides alone.

First pass on the rerouted database, and run 029
=================================================

The router's first pass on the probe's database (same scratch session
settings as for run 026) against run 025's first pass on its own saved
database, same netlist and placement:

============================== ===================== =====================
First pass                     Run 025               Run 025's netlist
                                                     routed again (p4)
============================== ===================== =====================
markers                        56,308                51,047 (-9.3%)
M2 end-of-line keep-out        9,507                 10,176
M2 shorts / M3 spacing         1,527 / 1,958         1,984 / 2,559
M4 end-of-line keep-out        4,070                 3,137
M5 spacing / shorts            1,788 / 848           1,386 / 559
M6 spacing / shorts            3,562 / 3,036         2,562 / 1,832
V3 to V6 cut spacing           695 / 1,021 / 1,453   671 / 639 / 882 /
                               / 787                 632
wire after the pass            1,014,572 um          1,016,773 um
time, peak memory              82 min, 40.0 GB       71 min, 40.7 GB
============================== ===================== =====================

The markers on M4 to M6 and on the vias between them fall by a fifth
to two fifths, those on M2 and M3 rise with the wire that the full route
keeps there, and the pass leaves 9% fewer in all, 11 minutes sooner. The
lane array stays where the markers gather: the first pass still leaves
about 51,000, an order of magnitude above the few thousand that a route
converging in a session would need, so the layer mix of the guides moves
markers between layers more than it removes them.

Run 029 (commit 72b3b2b) built the route stage with the full reroute from
run 025's tree database in 3,918 s (run 025: 3,508 s). Its first route,
repair and hold buffers equal run 025's, figure for figure; the second
route took 6 min 29 s, 1,245,253 um, no overflow, and its saved guides
match the probe's (hot window M2 64, M3 72, M4 77, M5 44, M6 58, M7 10%).
After the stage, with the global route's parasitics: setup at SS -21.0 ps
and -0.49 ns (run 025: -12.1 ps and -0.23 ns), hold +36.3 ps at SS and
+14.3 ps at FF (run 025: +36.9 and +14.3), 27,210 um2. The repair sized
against the earlier routes, so the reroute costs 9 ps of setup by this
estimate. Run 029's database was not routed in detail.

The full reroute is taken into the route stage (merged from branch
full-reroute): it gives the router 9% fewer first-pass markers for 9 ps
of estimated setup. The routing miss stands: three different, measured
attempts on the route's input in this record (derated capacity for the
global router, the same for the placer, and the full reroute after the
repair), with run 019's padded legalization before them (44,076), left
the first pass between 44,000 and 56,000 markers. The cause that they
share is the lane array's wire: its hot window carries guides on 58 to
85% of the raw tracks of M2, M3, M4 and M6 however the layers are shared
out, with the R banks closing the north to every east-west layer but M6.
