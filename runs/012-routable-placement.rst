==========================================================
Run 012: routable placement and a clean-checkout sign-off
==========================================================

Run 011's RTL placed within 13 ns of TNS but did not route globally. This
record gives the cause that was found on run 011's databases, the changes
to placement, global route and detailed route that followed, and run 012,
which built the block with those changes by ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout with an empty build folder.

Cause of run 011's overflow
===========================

Global route on run 011's tree database (5 extra iterations a round, with
congestion allowed so that the map could be read) ended with 671
overflows in 550 gcells: 415 on M6, 211 on M4 and 44 on M2. Of the 550
gcells, 396 lay over the two R banks (x from 114.2 to 147.7 um, y from
131.9 to 173.9 um), 59 within 12 um of them and 94 in the logic. The
memories' obstructions cover M1 to M4, so over them only M6 carries wires
east to west, and the global-route adjustment of 0.25 on M4 to M7 took 32%
of M6 there, power straps included. M7 was 3.6% used and M5 22%.

The same database, with M6 held back by 0.05 and the other layers as
below, routed without overflow after 24 extra iterations (wire length
1.909 million um of usage); M6 then lost 12% to the straps. The placement
density map showed the hot spot over x from 100 to 165 um and y from 90
to 100 um: the west half of the Q read data, the lanes' operand selects,
the column buffer's read data and the p data.

Changes
=======

======================================= ======================================================
File                                    Change
======================================= ======================================================
flow/scripts/settings.tcl               global-route adjustments M2 0.50, M3 0.30, M4 0.15,
                                        M5 0.20, M6 0.05, M7 0.20 (M4 to M7 were 0.25)
flow/scripts/global_place.tcl           routing layers and adjustments set before placement;
                                        placement routability- and timing-driven, one site of
                                        padding each side
flow/scripts/global_route.tcl           the incremental route after repair may leave up to 20
                                        overflowing gcells to the detailed router; more stop
                                        the stage
flow/scripts/route.tcl                  detailed routing runs until clean, capped at 20
                                        iterations (was 1)
======================================= ======================================================

On run 011's RTL, timing- and routability-driven placement placed at
-11.3 ps / -57.7 ps against -187.9 ps / -12.5 ns.

Run 012
=======

The clean checkout was cloned from commit ae4fdeb and started empty. The
first attempt stopped in the global-route stage: the incremental route
after repair left one overflowing gcell at (147.1, 131.7) um, at a corner
of an R bank, on two clock nets of a capture gate (GRT-0116), where the
full route had none. Commits e7bb8e6 (route.tcl) and 07ecb0c
(global_route.tcl) were pulled into the checkout, and the build restarted
in a new, empty build folder from commit 07ecb0c. Every
stage's content stamp therefore records the files of commit 07ecb0c.

Synthesis to the tree
---------------------

========================================= ====================
Stage                                     Run 012
========================================= ====================
Synthesized cells                         116,328
Standard cell / SRAM area (um2)           14,953.7 / 8,578.5
After global placement, SS                -128.7 ps / -19.5 ns
After placement repair and legalization   -1.7 ps / -3.9 ps
Cell area after placement (um2)           25,307 (57%)
After the tree, before repair             -125.5 ps / -28.0 ns
After the tree and repair                 -39.2 ps / -2.28 ns
Hold buffers at the tree                  4,935
========================================= ====================

Placed timing at SS with scan flops, clock gates, 5% OCV and the
specification's uncertainty is within 1.7 ps of the period.

On the tree database the registers' mean clock arrival at SS ranged, by
clock gate, from 376.9 ps to 498.8 ps over the 218 gates. Gates with
three buffer levels below them had no delay buffer above and came early;
gates with two levels had four to six delay buffers and came late. The
balancing of the gate branches that commit 6f75062 adds after the tree
came from this database (see the tree stage's comment); run 012 itself
was built without it.

Global route
------------

The full global route ended without overflow after 13 extra iterations,
1,338,833 um of wire. Setup read -271.0 ps / -114.7 ns before repair and
-189.6 ps / -69.2 ns after it, with 2,365 hold buffers. The incremental
route after repair left one overflowing gcell at (147.1, 131.7) um, the
same two clock nets of capture gate 2 as in the first attempt, and the
stage went on; it printed 0 for that gcell, since the router wrote its
report over the first report's name (corrected in commit 296d8ce). The
stage took 44 minutes.

The worst path at global route runs from the sequencer's configuration
register cfg_m[0] through the sequencer's next-state decode of the lane
operation (about twenty cells, 992 ps of data path) to a lane's u pick
register. Its launch clock, a free register behind six delay buffers on
the register tree's root, arrives at 543.2 ps; its capture clock, behind
the lane's control gate, at 427.4 ps.

Detailed route
--------------

With the 20-iteration cap of commit e7bb8e6 the router's first pass took
46 minutes, held 41 GB (peak 40.9 GB by the router's count, 42.7 GB for
the machine) and left 45,304 markers:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 45304.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    974      0    758      0    136      0     30      0
   EOL                  0      0   1698      0    460      0    643      0    101      0     22      0      3
   Metal Spacing      234      0    949      0   2765      0   2121      0    538      0    209      0     15
   Recheck             37      0   5431      0   3804      0   1355      0    431      0    102      0     15
   Short                0      3   2540     97   1024     56   1849     82    467     24    294      9     22
   eolKeepOut           0      0  10716      0   1670      0   3027      0    494      0     90      0      9

Twenty iterations at that pace could not end in the session, and the
router's memory was within 5 GB of the machine's, so the run was stopped
in iteration 1. Commit fc32ccc sets the cap back to iteration 1, as in runs
008 and 009, and the route stage ran again from the same global-route
database: the checkout was set to commit 07ecb0c with fc32ccc's route.tcl
(branch run012), so the stamps of every stage up to global route record
the files of 07ecb0c and the route stage those of fc32ccc.

The second route stage took 1 hour 57 minutes (peak 45.2 GB) and ended
after iteration 1 with 9,574 markers, 2,515 of them in the 40 um square at
(120, 80) um, inside the lane array where the placement density map was
hottest; fill placed 548,668 fillers.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9574.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0    347      0    180      0     20      0      7
   EOL                  0    447      0    135      0    251      0     25      0     11      0
   Metal Spacing      125    192      0   1297      0    547      0     75      0     19      0
   Recheck             13    382      0    285      0     32      0      0      0      0      0
   Short                0    355     18    302      3    382      7     35      0     18      0
   eolKeepOut           0   2148      0    517      0   1208      0    129      0     60      0

The final stage's own timing with the extracted parasitics read setup
-213.0 ps / -65.4 ns at SS and hold +12.0 ps at SS and -4.6 ps at FF.

Sign-off
========

``make signoff SIGNOFF_ARGS=--record`` then ran the sign-off command whole,
both modes at SS, TT and FF, in 48 minutes with 6 jobs, and the own
checks. The verdict is ``SIGNOFF OPEN qru (not signed off): 22 passed;
open: routing, drc, lvs, slack, clocks, electrical``. Its figures are
recorded in ``runs/signoff.csv``. The table lists every check that did not
pass.

============ ==================================================================
Check        Result
============ ==================================================================
slack        setup -213.0 ps at SS (1,086 of 34,948 endpoints, 65.3 ns in
             all), worst from rst_q to a lane product gate's enable; TT
             +31.5 ps and FF +161.5 ps pass; hold +12.0 ps at SS, +9.0 ps at
             TT, -4.6 ps at FF on 7 ingress endpoints; rst_n to
             m_axis_tvalid -10.2 ps against its output budget at SS
clocks       port register skew 63.3 ps at SS (138 of 289 over 44.45 ps),
             62.2 ps at TT, 62.1 ps at FF; clock slew 173.3 ps at TT on 92
             of 16,885 clock pins
electrical   slew over 320 ps on 221 pins at SS, 51 at TT, 58 at FF
routing      8,184 rule hits in 31 rules and 1,003 shorts; no open net
drc          524 hits in 10 rules that stock blocks do not have, on 98 of
             the 486 windows
lvs          457 shorts, all from routing shorts
============ ==================================================================

Every other check passed: lock, size, structure, bench (12 of 12 runs),
design, coverage (99.95% of lines, 99.62% of branches), mutants (100% of 30,
100% of 20 control mutants), crossings, equivalence, placement, gate-level
simulation (18 of 18), power (83.9 mW on the workload at TT, 40.3 mW of it
the SRAMs at the specification's estimates), parasitics, corners, grid, IR
drop (2.23% on VDD and 2.10% on VSS against 3%, at u_rbank0), exceptions,
constrained, sdc, rtl, macros and goals. Antenna was not applicable.

Against run 009, setup at SS improved from -424.1 to -213.0 ps and the
failing endpoints from 6,034 to 1,086, hold at SS and TT now passes, and
port register skew fell from 116.9 to 63.3 ps; the routing markers rose
from 7,651 to 9,574.

Own checks
==========

============================== =============================================
Check                          Result
============================== =============================================
four-state reset               pass at LANES 3 and 4
turnaround                     19 cycles over 305 tones, limit 24: pass
pass-through throughput        fails: 111.1% at LANES 3, 127.5% at LANES 4
scan flush                     8 chains of 2,110 and 2,111 flops: pass
Vt mix                         SLVT 14.73% of 134,981 cells: pass
reserved M7 tracks             1,364 reserved tracks clear: pass
utilization                    61.3%, aspect 1.5003: pass
clock tree, SS registers       378.3 to 568.6 ps (190.3 ps), mean 457.6 ps
clock tree, SS SRAM pins       477.2 to 584.9 ps, 61.2 ps after the
                               register mean
============================== =============================================

Next
====

The worst routed paths call for registering the sequencer's decode of the
lane operation a cycle earlier, away from the configuration registers, and
the markers call for fewer wires in the lane array's centre before the
router's first pass can leave few enough for more iterations. The clock
gate balancing of commit 6f75062 and the corrected overflow count of
commit 296d8ce have not been routed.
