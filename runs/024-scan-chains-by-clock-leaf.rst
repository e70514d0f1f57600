===================================================
Runs 024 and 025: scan chains ordered by clock leaf
===================================================

Run 023 counted 18,735 hold buffers in run 020's global route database,
16,968 of them on scan inputs, and found that a scan input fed from a
register on its own clock leaf had at least 14.7 ps of hold slack at FF on
run 020's tree, while three in five of the others had less than 10 ps. The
placement stage stitches the chains by place alone, in bands, so four links
in five crossed from one clock leaf to another.

Commit 85acdfb orders the chains again at the tree stage, after the tree is
balanced (flow/scripts/scan_order.tcl, called from flow/scripts/cts.tcl):
each chain keeps its first and last register and its length; its other
registers are grouped by chip half, by clock leaf net and by 10 um windows
in y (``scan_window``), the groups follow each other in the order of their
mean place on the old chain, and each scan input is connected again to the
inverted output of the register before it. At global route, scan inputs fed
from their own clock leaf are held to the tree stage's 10 ps hold margin
instead of the route stage's 25 ps: their check arc is disabled for the
first hold repair (25 ps, every other endpoint) and enabled again for a
second repair at 10 ps, in the same session. No constraint of the sign-off
changes. Commit 28a3091 runs the detailed router on 6 threads instead of 8
(``detail_route_threads``), since run 020's router peaked at 46.7 GB of the
machine's 47 GB.

The build folder was empty at the start. Run 024 is the control: flow run
``qru`` from commit 59197bb of main, whose flow inputs equal those of
a8ee260 (global route with layer assignment by resistance, slew repair at a
40% margin), from synthesis to global route. Run 025 is the trial: commit
28a3091 in a work tree of its own with its own build folder, its synthesis
copied from run 024's by its content stamp (the change does not reach
synthesis), and every stage from the floorplan built again. Both ran with 4
threads a stage and 8 for global route, side by side on the machine.

Placement and tree
==================

Placement is the same in both runs and equals run 020's, figure for figure:
-80.7 ps and -5.09 ns at SS after global placement, +1.8 ps after
legalization, 25,384 um2. Slack at SS in mode func with the flow's
estimated parasitics, and hold buffers:

============================== ===================== =====================
Tree stage                     Run 024 (control)     Run 025 (by leaf)
============================== ===================== =====================
scan links within one leaf     --                    12,538 of 16,980
hold endpoints before repair   10,370                4,395
hold buffers inserted          10,133                4,815
setup after repair             -52.4 ps, -6.10 ns    -58.0 ps, -6.68 ns
hold after repair, SS / FF     +11.3 / +3.1 ps       +12.4 / +9.9 ps
design area after the stage    27,333 um2, 61%       26,791 um2, 60%
tree stage                     774 s                 486 s
============================== ===================== =====================

Global route
============

============================== ===================== =====================
Route stage                    Run 024 (control)     Run 025 (by leaf)
============================== ===================== =====================
first global route             -89.9 ps, -21.68 ns   -89.0 ps, -22.71 ns
                               1,254,707 um, no      1,237,606 um, no
                               overflow              overflow
hold at SS / FF before repair  +3.5 / -8.6 ps        +6.3 / -5.0 ps
slew repair at a 40% margin    623 slew, 7 cap       586 slew, 6 cap
                               violations, 1,063     violations, 982
                               buffers in 558 nets   buffers in 516 nets
setup repair                   -16.8 ps left on 175  -11.7 ps left on 63
                               endpoints             endpoints
hold repair                    8,899 endpoints, 18.2 2,765 endpoints (own
                               ps reached against    leaf at 10 ps, the
                               the 25 ps margin      rest at 25 ps), 2,584
                                                     buffers, +1.0% area
scan-in buffers of their own   stopped (below)       0
after repair                   --                    -12.1 ps, -0.23 ns
hold after repair, SS / FF     --                    +36.9 / +14.3 ps
overflow after the incremental --                    0
route
hold buffers in the database   --                    7,399 (755 um2)
cells without taps and fillers --                    132,318 (18,469 um2)
design area                    --                    27,210 um2, 61%
route stage                    7,752 s, stopped      3,508 s
============================== ===================== =====================

Run 024 stopped in the step that gives scan inputs left short of the
margin a hold buffer of their own, with no database saved:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 50 hold buffers.
   .../stl_vector.h:1149: ... Assertion '__n < this->size()' failed.
   Signal 6 received
    7# sta::Properties::getProperty(sta::PathEnd*, ...) in /usr/local/bin/openroad.bin

The step read the path ends of a corner and put a buffer on each short
scan input in the same loop, so the path ends still to be read referred
to a timing graph that the buffers had changed; that cause was read from
the stack and the loop. It was not reproduced: in a scratch session on
run 025's global route database (placement legalized first, hold margin
raised to 40 ps so that the step has work), the loop as it stood
buffered 205 scan inputs (5 at SS, 200 at FF) without fault, and so did
the loop that lists a corner's pins first. Run 025 had no scan input
short of the margin and passed the step; run 020 passed it too (its log
is not kept). The step now lists a corner's pins before it inserts any
buffer, as a guard (the commit after 5af8beb); run 025's figures do not
depend on the step, since it inserted none there.

Run 020, the last control through this stage, ended it at -70.7 ps and
-6.05 ns with 18,735 hold buffers and 63% utilization; it had neither the
layer assignment by resistance nor the 40% slew margin.

The own clock tree check with the global route's parasitics
(``QRU_ESTIMATE=global_route`` on run 025's ``5_1_global_route.odb``)
passes: register arrivals at SS from 446.6 to 488.6 ps, 42.0 ps of skew
(TT 33.2 ps, FF 29.6 ps), the SRAM clock pins within 15.6 ps and 1.1 ps of
the registers' mean, port registers 23.4 ps at SS, worst clock slew 35.0
ps at SS.

Detailed route
==============

Run 025's route stage ran on 6 threads, with nothing else on the machine.
The router's first pass took 82 minutes (run 020 on 8 threads: 56) at a
peak of 40.0 GB by the router's count (run 020: 45.6 GB), and left 56,308
markers against run 020's 44,261 and run 019's 44,076:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    695      0   1021      0   1453      0    787      0
   EOL                  0      0   1407      0    284      0    826      0    603      0    177      0     38
   Metal Spacing      296      0    694      0   1958      0   1435      0   1788      0   3562      0    902
   Recheck             25      0   4384      0   3147      0   1704      0   1159      0    701      0    130
   Short                0      1   1527     66    539     27   1589    145    848    176   3036     67    574
   eolKeepOut           0      0   9507      0   1051      0   4070      0   2819      0    967      0    123

Against run 019's first pass (the table in runs/019), M2 to M4 have
fewer markers (M2 end-of-line keep-out 9,507 against 10,404, M3 spacing
1,958 against 2,780, M4 spacing 1,435 against 2,384), and M5 to M7 have
many more: M6 spacing 3,562 against 138 and shorts 3,036 against 244, M5
end-of-line keep-out 2,819 against 420, cut spacing on V5 1,453 against
108. The global route's layer assignment by resistance (commit a8ee260)
moved wire from M2 to M5 onto M6 and M7 (runs/023), and the global
router counts M6 at 95% of its tracks (adjustment 0.05), where the power
straps take about 12% (runs/012).

Iteration 1 took 148 minutes (run 020 on 8 threads: 83) and left 11,052
markers against run 020's 8,318:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    411      0    394      0    129      0     61      0
   EOL                  0    345      0    108      0    381      0     86      0     36      0      3
   Metal Spacing      156    132      0    978      0    563      0    297      0    251      0      7
   Recheck             16    464      0    318      0     40      0      1      0      0      0      0
   Short                0    375     19    262      4    512      9    111      2    101      1      3
   eolKeepOut           0   1635      0    423      0   1821      0    438      0    150      0      9

Against run 020 after iteration 1, M2 and M3 are about where they were
(M2 end-of-line keep-out 1,635 against 1,893, M3 spacing 978 against
1,177), and M4 to M6 have more: M4 end-of-line keep-out 1,821 against
976, V4 cut spacing 394 against 164, M5 438 against 123 and M6 150 against
30, M5 and M6 spacing 297 and 251 against 81 and 10. The wire that layer
assignment by resistance lifted to M5 and M6 reaches them by via stacks
through M4, and the markers left follow it there.

The route stage took 14,379 s at a peak of 43.9 GB by the router's count
and 44.9 GB for the process (run 020 on 8 threads: 8,830 s, 45.6 and 46.7
GB). Two fewer threads cut the peak by 1.8 GB only and cost 63% more
time, so the router's memory is held by the design's route data, not by
its threads, and no thread count leaves a quarter of the machine free.

ECO, views and sign-off
=======================

``make flow-final`` went on from the route: the ECO stage wrote 52
threshold-voltage swaps, then fill, the final database and the GDS.
``make views`` rebuilt the views, and the three Liberty files changed
(commit 5af8beb; the LEF came out the same). ``make signoff
SIGNOFF_ARGS=--record`` then ran from a clean checkout of commit 5af8beb
with its build folder linked to run 025's, every stage reading "inputs
unchanged". Its figures against run 020's sign-off:

============================== ===================== =====================
Sign-off                       Run 020               Run 025
============================== ===================== =====================
setup at SS, func              -76.4 ps, 58          -19.8 ps, 5
                               endpoints, -1.27 ns   endpoints, -0.03 ns
setup at TT / FF               +126.2 / +192.2 ps    +150.7 / +209.9 ps
hold at SS / TT / FF           +36.1 / +21.3 /       +34.1 / +18.3 / +2.4
                               +10.7 ps              ps
electrical (slew, cap)         45 slew pins over     pass (the row in
                               320 ps at SS          pending had to go)
LVS shorts                     389                   499
============================== ===================== =====================

The worst setup path runs, as in run 020, from the broadcast operand
register u_lanes.broadcast[29] to a product register of lane 2
(p_ii_high[19]). The electrical check passed, but sign-off failed it
because signoff/pending still held its row; the row is removed in the
commit after this record.

The verdict, after 2,979 s (the routing check last):

.. code-block:: text

   SIGNOFF FAIL qru (not signed off): 24 passed; failed: electrical; open: routing, drc, lvs, slack; not applicable: frozen, antenna, levels, faults, record

The routing check passed 4 of 39 items and the DRC check 3 of 17 (M4
bends 146, M4 vertical spacing 150 and horizontal spacing 322 among the
rules that stock blocks do not have); their full counts were not summed
for this record.

Own checks on run 025
=====================

``make -k checks`` ran again from the clean checkout of commit 5af8beb on
run 025's build (the first try had been cut off by the end of a working
session). Every own check passed but the clock tree's:

============================== ==============================================
Check                          Run 025
============================== ==============================================
four_state                     pass at LANES 3 and 4
turnaround                     20 cycles at most over 367 tones (limit 24)
pass_through at LANES 4        pass, 99.0% of the budget
scan_trace, scan_flush         8 chains, 16,988 flops, every chain flushed
vt_mix                         SLVT 14.59% of 132,319 cells (limit 28%)
m7_reserved                    1,364 reserved tracks closed in the database
                               and the LEF
utilization                    60.8% (bar 70%)
clock_tree                     FAIL: register skew 60.0 ps at SS, limit 50
============================== ==============================================

The clock tree check reads the flow's extraction of the final database
(``final.spef``), late arrivals with the constraints' derates:

.. code-block:: text

   corner sinks           count    min_ps   mean_ps    max_ps   skew_ps  offset_ps
   SS     registers       16988     448.7     472.9     508.6      60.0      +35.8
   SS     macros              7     449.8     469.0     482.6      32.8      -23.1
   SS     port_registers    289     452.5     469.7     478.7      26.2      -20.3
   TT     registers       16988     332.9     351.2     380.7      47.8      +29.5
   FF     registers       16988     266.4     282.0     311.8      45.4      +29.8
   SS worst clock slew 38.6 ps (u_egress.q_word[4]$_DFF_P_/CLK), 0 pins over

Register skew at SS fell from run 020's 97.2 ps to 60.0 ps, against the
plan's 50 ps and the global route's estimate of 42.0 ps; the spread is one
sided (the latest register lies 35.8 ps after the mean, the earliest 24.2
ps before it), so a few late leaves set it. Which leaves those are was not
read for this record. Port register skew is 26.2 ps at SS against the
44.45 ps limit.

What was not done
=================

* Run 024 did not finish the route stage, so the two flows are compared
  after the route stage's hold repair only by run 020's figures, which
  lack the layer assignment by resistance and the 40% slew margin.
* The cause of run 024's stop is not known, and run 024 was not
  repeated.
* Fewer than 6 threads were not tried for the detailed router.
* The README's picture stays run 020's; run 025's routed picture, drawn
  by flow/scripts/image.tcl at 0.8 um a pixel, is
  doc/images/qru_routed_run025.png.
