=========================================
Run 015: the ECO stage on run 014's route
=========================================

Flow run ``r014`` continued from its detail-routed database (iteration 1,
8,147 markers) through the ECO stage, for the first time. The stages up to
5_2_detail_route are those of run 014, built from commit c3fa6e6; their
content stamps equal the files of commits 1320576 and 4e5d7ce. Commit
6ef4e3e had changed the synthesis stamp's format (design.json's source list
recorded as a value), so the stamps of run 014 were written again once with
``FLOW_ADOPT=1``, after every source digest in the old synthesis stamp was
compared with the files and found equal. The ECO stage ran from commits
1320576 (eco.tcl) and 4e5d7ce (eco_route.tcl), 8 threads.

ECO on the extracted database
=============================

eco.tcl extracted the routed database (1,232,995 wires, 134,504 nets) and
read the parasitics at each corner. Timing at SS in mode func before the
ECO:

.. code-block:: text

   timing at 5_3_eco_before
   worst slack max -77.3
   tns max -6758.8
   Startpoint: u_ingress.skid_pick[0]$_DFF_P_
   Endpoint: u_ingress.skid_head[19]$_DFFE_PP_
   hold at slow   clk   7.1
   hold at fast   clk  -4.5

146 pins were over the 320 ps slew limit at SS. The worst setup path has 18
cells from the ingress skid's pick register to its head register, with
191.2 ps on one clone buffer's wire (clone34632), and a launch clock 74.1 ps
later than the capture clock (507.5 against 433.4 ps).

The repair then ran with the extracted parasitics on unchanged nets and
wire load on the nets it changed (EST-0027):

.. code-block:: text

   [INFO RSZ-0034] Found 103 slew violations.
   [INFO RSZ-0038] Inserted 99 buffers in 103 nets.
   [INFO RSZ-0094] Found 368 endpoints with setup violations.
          0* |  ... |  -63.620 |    -1812.7 |    -5029.7 |    368 | u_lanes.g_lane\[2\].u_lane.p_ii_low\[24\]$_DFF_P_/D
       final |  ... |  -19.116 |     -214.4 |     -341.5 |     74 | u_lanes.g_lane\[2\].u_lane.p_ii_low\[24\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 1276 instances: 27 up, 0 up match, 0 down, 1249 VT
   [INFO RSZ-0049] Cloned 7 instances.
   [INFO RSZ-0046] Found 263 endpoints with hold violations.
       final |       0 |     254 |  ...  |  10.009 |   0.000 | u_lanes.g_lane[0].u_lane.g_acc[5].bank_re[29]$_DFF_P_/SI
   eco: 1616 new or resized cells

The -19.1 ps is the resizer's own figure, with wire load on the changed
nets; the routed figure comes from the final stage's extraction. Detailed
placement moved the 1,616 new and resized cells at most 14.6 um, with the
other cells locked, and 3,294 nets lost their wires. The session took 340 s
and held 5.5 GB.

The router does not keep a routed database
==========================================

The ECO stage's first version routed in the same session. Its router took
every net again from its guides: track assignment handled 607,169 vertical
and 443,019 horizontal wires, as in run 014's route from global route
(606,112 and 442,312), and the session held 7.8 GB before the first pass
against run 014's 4.6 GB, the parasitics and timing graph being loaded. Run
014's router alone peaked at 44.7 GB of the machine's 47 GB, so this route
would have run out of memory; it was stopped at 10% of its first pass, with
the machine at 41.6 GB. Commit 1320576 moves the route into a session of its
own, eco_route.tcl, which loads the database with its guides and nothing
else; eco.tcl now fails if a signal net has no guides.

The second route, from the ECO's database with the wires of the untouched
nets still in place, held 4.4 GB before its first pass, but at 30% of it
reported

.. code-block:: text

   Completing 20% with 0 violations.
   Completing 30% with 1877629 violations.
       elapsed time = 00:14:15, memory = 46979.31 (MB).

against 11,254 violations at 30% in run 014's route. The router routes every
net from its guides but keeps the wires that the net already has beside the
new ones. The run was stopped. Commit 4e5d7ce destroys the wires of every
signal net (131,542 nets) ahead of the route and keeps the guides, so that
the ECO's route is a whole detailed route of the changed database, as long
as the route stage's: its first pass took 51 minutes and iteration 1 another
73 minutes in run 014.

The ECO's route
===============

The route of commit 4e5d7ce ran from 04:05 to 06:57 UTC with 8 threads and
the machine at 44.6 GB at most:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 45828.
   [INFO DRT-0267] cpu time = 06:49:50, elapsed time = 00:52:44, memory = 38206.30 (MB), peak = 39942.13 (MB)
   [INFO DRT-0199]   Number of violations = 9063.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    349      0    150      0     28      0      2      0
   EOL                  0    444      0    150      0    247      0     22      0      9      0      1
   Metal Spacing      186    159      0   1220      0    532      0     79      0     14      0      1
   Recheck             15    460      0    307      0     31      0      0      0      0      0      0
   Short                0    331     10    233      3    345      1     22      0     12      0      0
   eolKeepOut           0   1965      0    515      0   1094      0     96      0     27      0      3
   [INFO DRT-0267] cpu time = 10:57:56, elapsed time = 01:24:05, memory = 41415.79 (MB), peak = 43778.98 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 30% with 8234 violations.
       Completing 40% with 8234 violations.

The first pass left 45,828 markers (run 014: 43,454) and iteration 1 left
9,063 (run 014: 8,147), with the same spread over layers and rules: M2
end-of-line keep-out first, then metal spacing on M3. Iteration 2 had
removed 829 markers in its first 30%, about 30 minutes, at the pace of
iteration 1. At about 70 minutes an iteration and some 10% fewer markers
each, the twenty iterations could not end in the session, and the router
saves nothing before its last iteration, so the run was stopped. The
route, not the ECO, is what the block's closure now waits for: the lane
array's wire demand (runs 013 and 014) leaves the router thousands of
markers that it removes only slowly.
