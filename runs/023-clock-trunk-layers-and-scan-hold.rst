=======================================================
Run 023: clock trunk layers and scan-input hold buffers
=======================================================

Run 021 found that the registers' clock spread at SS grows from 40.6 ps
after the tree stage to 100 ps and more once routed, and that the global
route already shows it, with the H-tree's root net taking 99 ps by the
global route's estimate against 43 ps at the tree stage. This run tried
four ways of routing the clock's upper nets at the first global route, and
counted what the hold buffers of run 020 are for. Every trial started from
run 020's tree database (``4_cts.odb``, the flow of commit 99d0b94) in a
scratch session that repeats the route stage's first global route
(``pin_access`` and ``global_route -congestion_iterations 50``) and saves
it, followed by checks/clock_tree.tcl with ``QRU_ESTIMATE=global_route`` on
the saved database. The sessions' threads were pinned (4 or 6), and the
control repeated run 020's own first global route to the tenth of a
picosecond.

Clock layers at the first global route
======================================

The global router applies its clock layer range only to the clock nets
that drive no register (their guides in run 020 lie on M4 and above, the
leaves' on M2 and M3 too). The trials were:

* t1: clock nets on M6 and M7 (``clock_min_layer M6``), as a flow run from
  the floorplan in a build folder of its own. The tree stage came out equal
  to run 020's, and the first global route was stopped after 50 extra
  iterations and a restart in which the router began to drop the tree's
  non-default rules:

  .. code-block:: text

     [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_lanes.g_entry\[6\].row_clk

  The 2,016 upper clock nets, 1,203 of them pad buffers' short nets, each
  need via stacks from M1 to M6 at every pin.
* t2: double width and spacing on the 52 nets of the H-tree (``create_ndr``,
  ``assign_ndr``), layers as in run 020.
* t3: clock nets on M5 to M7.
* t4: layer assignment by resistance (``global_route -resistance_aware``),
  layers as in run 020.

The table gives the first global route's figures (setup at SS and hold
before any repair, register clock arrivals at SS by the global route's
estimate).

======= ============ ========= ========= ========= ============= ========== ========
Trial   Extra        WNS, ps   TNS, ns   Hold FF,  Registers at  Skew SS /  M7 use
        iterations                       ps        SS, ps        TT / FF,
                                                                 ps
======= ============ ========= ========= ========= ============= ========== ========
control 10           -138.4    -53.07    -18.7     498.0-568.7   70.7 /     2.84%
                                                                 62.3 /
                                                                 57.2
t1      over 50      --        --        --        --            --         --
t2      10           -189.1    -49.15    -17.7     472.8-534.5   61.7 /     2.88%
                                                                 52.3 /
                                                                 48.8
t3      17           -513.6    -144.52   --        --            --         --
t4      10           -89.9     -21.68    -8.6      443.0-485.6   42.6 /     10.00%
                                                                 30.7 /
                                                                 25.1
======= ============ ========= ========= ========= ============= ========== ========

Assigned by resistance, the route moves demand from M2 to M5 onto M6 and M7
(M2 56.9% to 54.7%, M4 42.1% to 39.3%, M6 27.1% to 31.8% and M7 2.8% to
10.0% of the resources) at a slightly shorter total (1,254,707 um against
1,261,244 um), with no overflow. The clock check passes at that estimate
(42.6 ps against the plan's 50 ps), and setup before repair improves by
48.5 ps and 31.4 ns. Commit a8ee260 gives every global route call of the
route stage ``-resistance_aware``; run 024 takes it through the route stage.
t2 and t3 were dropped: t2 shortens the H-tree's delay but not its spread
enough and costs 50 ps of setup, and t3 detours.

Hold buffers
============

Run 020's global route database holds 18,735 hold buffers (1,912 um2, 9.8%
of the cells' area), 10,133 from the tree stage and 8,602 from the route
stage. Traced forward through hold buffers to the registers they feed,
16,968 of them end on a scan input (SI), 180 on a data input and 1,587
elsewhere. The chains were stitched at placement by place alone, in bands,
so most scan inputs take their data from a register on another clock
leaf. On run 020's tree (``4_1_tree.odb``, before any repair, placement
estimate, scan enable free) the scan inputs' hold slack was:

=================================== ========= ========= =========== ===========
Link                                Links     Worst FF  Median FF   Under 10 ps
                                              ps        ps          at FF
=================================== ========= ========= =========== ===========
launch on the same clock leaf       3,209     +14.7     +19.4       0
launch on another leaf              13,771    -26.4     +5.3        9,002
=================================== ========= ========= =========== ===========

At SS the same-leaf links had at least +39.9 ps. Since the route stage
repairs hold to 25 ps, even same-leaf links get a buffer there. A chain
ordered by clock leaf within 10 um windows of height (keeping each chain's
flops and its ends) makes 12,538 of the 16,980 links same-leaf instead of
3,208, and shortens the chains from 74,209 to 66,187 um by Manhattan
distance. On run 020's tree reordered so, 3,026 scan inputs lie under 10 ps
at FF and 1,215 under 0 (before: 9,002 and 3,736). Commit 055e71a
(branch ``scan-leaf``) orders the chains so in the tree stage and holds
same-leaf scan inputs to the tree stage's 10 ps margin in the route
stage's hold repair; run 025 takes it through the route stage.

Wire demand in the hot square
=============================

Run 020's router markers and guides were read by RTL group with scratch
scripts on its global route database and its route after iteration 1. The
40 um square with the most markers lies at x = 120 to 160 um and y = 80
to 120 um (1,527 of the 8,318 markers). Cells cover 69.2% of it, hold
buffers 12.1% of that (1,312 cells, 1,229 of them on scan inputs). The
groups that the lanes' operand entries make up carry most of its wire:

============================================== ======== ============== ============
Nets                                           Markers  Guide in the   Routed in
                                               in the   square, um     the square,
                                               square                  um
============================================== ======== ============== ============
lane operand selects (pick registers, OR       423      25,616         15,738
trees, turn, u)
entry register outputs (column, row, carried,  333      19,137         11,183
kept, gather)
entry loading (results, landing, insert, gate  391      27,043         16,396
enables)
bank read data into the array                  169      12,980         9,137
Q and R write multiplexers                     334      17,884         11,326
clock tree and gated clocks                    342      16,752         9,400
scan chains and scan enable                    115      10,759         4,487
broadcast operand and its multiplexer          0        272            213
============================================== ======== ============== ============

A marker is counted in each group whose net it names. The entry registers
(column, row, carried, kept, turn, 2,688 flops) are declared once in the
lane array for all 16 positions and read by the bank write multiplexers
and the row shift as well as by the lanes, so the placer gathers the
three lanes' entries in one band at the array's centre, 57 to 101 um from
the lanes' operand registers. No lane reads another lane's entries. Moving
each lane's entries into the lane would cut the bits between the lanes and
the shared registers from about 5,900 to about 2,400, with no register or
cycle added, by a count from the RTL; its effect on the route was not
estimated by any placement.

What was not done
=================

No trial of this run was repaired, detail-routed or extracted; its figures
are the first global route's estimates. The trials' scratch sessions are
not kept, nor are the scripts that read the hot square.
