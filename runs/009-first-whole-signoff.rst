=====================================================
Run 009: routed database and the first whole sign-off
=====================================================

The route stage of commit 6e09023 ran on the global-route database of
run 008 (flow run ``qru``, 8 threads), and the final database, netlist,
SPEF and GDS followed from commit e58f7e5, whose flow files equal those of
6e09023. ``make signoff SIGNOFF_ARGS=--record`` then ran the sign-off
command whole, both modes at SS, TT and FF, and the project's own checks.
The verdict is ``SIGNOFF FAIL``: routing, drc, lvs, clocks and electrical
failed, and slack was already listed as open.

Route and final database
========================

Detailed routing repeated run 008's first two iterations and ended with
the same 7,651 markers after 2 hours 15 minutes of routing (peak 48 GB),
and fill then placed 522,746 fillers without an error. The final stage
took 3 minutes and the GDS 21 seconds. The router's markers, which the
picture of the stage does not show, are the cause of every layout failure
below.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7651.
   route: 7651 routing violations, 0 antenna violations
   [INFO DPL-0001] Placed 522746 filler instances.
   Design area 28056 um^2 63% utilization.

Sign-off
========

The whole run took 41 minutes with 6 jobs. Its figures are recorded in
``runs/signoff.csv``. The table lists every check that did not pass.

============ ==================================================================
Check        Result
============ ==================================================================
slack        setup -424.1 ps at SS (6,034 of 33,377 endpoints, 672.6 ns in
             all), -203.0 ps at TT, -173.9 ps at FF; hold -37.3 ps at SS,
             -45.8 ps at TT, -51.3 ps at FF on 3 to 20 scan-in paths;
             rst_n to m_axis_tvalid -56.3 ps against its output budget
clocks       port register skew 116.9 ps at SS (bar 44.45 ps); clock slew
             404 ps at TT (bar 60 ps) on 317 of 16,101 clock pins
electrical   slew over 320 ps on 85 pins at SS, 57 at TT, 76 at FF, all on
             clock nets
routing      7,237 rule hits in 29 rules and 690 shorts, 1,827 of the hits in
             the 40 um square at (160, 120) um; no open net
drc          352 hits in 9 rules that stock blocks do not have, most of them
             inside (140 to 200, 120 to 160) um
lvs          348 shorts, all from routing shorts
============ ==================================================================

Every other check passed: lock, size, structure, bench (12 of 12 runs on
the RTL), design, coverage (99.9% of lines, 99.5% of branches), mutants
(100%), crossings, equivalence, placement, gate-level simulation (18 of 18),
power (82.7 mW on the workload at TT), parasitics, corners, grid, IR drop
(2.18% on VDD and 2.07% on VSS against 3%, at u_rbank0), exceptions,
constrained, sdc, rtl, macros and goals. Antenna was not applicable, since
the kit has no antenna rules.

The own checks of ``make signoff`` passed on the final database: four-state
reset, turnaround (19 cycles), scan trace and flush (8 chains of 2,012 and
2,013 flops), the SLVT share (6.01% of 138,041 cells, bar 28%), the
reserved M7 tracks (1,362 of 4,085 tracks) and utilization (62.9%, bar 70%).
The clock tree report read placement parasitics in this run. It now reads
the final SPEF when the database has one.

Worst paths
===========

With extracted parasitics the worst setup groups are not the lane
arithmetic that binds at placement. They are selects of high fanout and
reads across the die, each of them a chain of 6 to 22 repair buffers. The
table gives the worst endpoint of each group at SS and its endpoints among
the 3,000 worst.

=========================================================== ========= =========
Group (start to end)                                        Endpoints Slack, ps
=========================================================== ========= =========
lane operand select (pick_kept, pick_turn) to own           20        -424.1
column load select (u_sequencer.cqt_tag_valid) to column    147       -409.8
egress read select (u_banks.epar_q) to eq_rdata, er_rdata   118       -383.6
column read select (u_banks.cpar_q) to cqs/cqt/cr_rdata     209       -346.1
lane result pick (a_pick) to result                         47        -359.2
write data select (source_select, result_copy) to q_wdata   227       -327.5
global stall (u_sequencer.stall) to egress, scalar files    800+      -301.1
=========================================================== ========= =========

The select of the column load drives 512 multiplexer bits. At placement
its path already ran through 22 buffers in a chain and read -30.6 ps,
which placement-stage repair does not see as a problem. The SRAMs' clock
pins arrived 14 to 128 ps after the leaf that drove them, so that Q bank 1
read data reached the egress read registers 257.5 ps late.

Next fixes
==========

These selects are to be cut in the RTL by register copies near their
loads and by balanced multiplexer trees, and the reads of the four Q banks
must not meet in one multiplexer ahead of a register. The tree stage now
gives each SRAM a clock buffer of its own beside its pin, fed from the net
above the nearest register leaf. Detailed routing needs fewer markers in
the crowded square at (160, 120) um before it can pass.
