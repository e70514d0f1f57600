=========================================
Run 031: slew ECO by buffers, as a trial
=========================================

Run 030's sign-off found slew over the 320 ps limit at 225 pins at SS, on
nets that the detailed router took round the lane array's crowded window
(runs/030). Run 031 tries the mend on run 030's routed database: new
buffers that split those wires, a route of their nets, and more router
iterations on the whole block. It builds nothing before run 030's ECO
stage.

Stages
======

Two stages follow the threshold-voltage ECO (flow/flow.mk):

* ``5_4_eco_buffers`` (flow/scripts/eco_buffers.tcl) reads the ECO's
  database with its extraction, locks every placed cell, and runs
  ``repair_design`` at a 20% margin (256 ps at SS). The legalizer then
  moves only the new and resized cells into free sites. The nets of those
  cells lose their wires, and the incremental global route guides them.
* ``5_5_eco_route`` (flow/scripts/eco_route.tcl) takes the guides off every
  net that kept its wire, so the router's first pass routes only the
  ECO's nets (as the reroute stage does, runs/018), and runs the router
  to its iteration 2 on 10 threads, which works on every marker of the
  block.

Both ran by hand on a copy of run 030's ``5_3_eco`` database with the
scripts of commit 4352c2f, in a scratch folder, and their databases were
then taken into the build (``FLOW_ADOPT=1``). Commit 997ef9f changed a
comment in each of eco.tcl and eco_route.tcl after they ran, and a later
commit moved eco_route.tcl's guide and route lines, with the reroute
stage's equal lines, into flow/scripts/route_wired.tcl. That file ran on
run 031's ``5_4_eco_buffers`` database with the router and the antenna
check stubbed: 289 nets to route and 135,936 kept, and 13,738 markers
counted from run 031's report, as in the run.

Figures
=======

The buffer stage found 197 slew violations at its margin, inserted 116
buffers (96 BUFx2 and 15 BUFx3 of SLVT among them) and resized 17 cells,
in 162 s at 5.1 GB. The legalizer moved the 133 cells 114.8 um in all,
10.8 um at most, and 289 nets were routed again, 173 of them after losing
their wires. ``repair_design`` warned that it had no estimated parasitics
(EST-0027), so it sized the new nets by wire load, not by the routed
detours.

The route stage took 9,454 s at a peak of 46.2 GB for the process. Its
markers after each iteration, against run 030's route stage:

============================== ===================== =====================
Router                         Run 030               Run 031
============================== ===================== =====================
first pass                     52,728 (82 min)       20,808 (53 min)
iteration 1                    13,057 (129 min)      14,217 (47 min)
iteration 2                    --                    13,738 (50 min)
============================== ===================== =====================

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    445      0    388      0    164      0     30      0
   EOL                  0    461      0    190      0    372      0     72      0     33      0      0
   Metal Spacing      530   1420      0   1227      0    676      0    324      0    273      0      1
   Short                0    557     20    364      8    628     13    127      2     82      1      3
   eolKeepOut           0   2232      0    651      0   1934      0    378      0    129      0      3

Against run 030 after iteration 1, metal spacing rose most, on M1 from
169 to 530 and on M2 from 216 to 1,420. Read from the two marker reports,
361 of the 530 on M1 and 1,258 of the 1,420 on M2 name a clock net, and
308 and 894 name VSS or VDD (run 030: 0 and 62 clock, 0 and 15 supply),
while only 44 and 133 lie within 1.5 um of a new cell. So the new spacing markers come mostly
from clock wires that the route stage had left, judged anew by the second
router session. The route stage's database and the buffer stage's both
give 696 nets a non-default rule, so the rules' assignment did not
change; the cause was not traced further. Shorts rose from 1,667 to 1,795, the rechecks (903) are gone, and
the other kinds changed by under 4%.

Fill, the final stage and the GDS followed, and ``signoff run
signoff/qru.toml --only slack,electrical`` ran on that final database:

============================== ===================== =====================
Sign-off                       Run 030               Run 031
============================== ===================== =====================
slew over the limit, SS / TT   225 / 139 / 116       65 / 53 / 41 pins
/ FF                           pins
worst slew                     0.908 ns,             0.602 ns,
                               place18561/A          _157789_/A1
setup at SS, func              -1.7 ps, 1 endpoint   -12.3 ps, 2 endpoints
setup at TT / FF               +117.4 / +183.9 ps    +131.1 / +195.9 ps
hold at SS / TT / FF           +31.9 / +20.4 /       +31.6 / +20.3 /
                               +11.6 ps              +8.4 ps
============================== ===================== =====================

The new worst setup path, from _215307_ to ``u_banks.r_addr[2]``, runs
through wire33150, a buffer of the ECO. A probe on run 031's final
database (``repair_timing -setup -sequence vt_swap``, not a flow stage)
swapped one cell and left -0.1 ps on one endpoint, lane 0's
``p_rr_low[24]``, run 030's miss. The slew left sits on nets whose new
wires again go round the crowded window.

Outcome
=======

The slew ECO removes 71% of the slew misses at SS but costs setup and
router markers, and takes 2.6 hours. The default flow therefore leaves it
out, and ``make`` runs it only with ``FLOW_SLEW_ECO=1`` (flow/flow.mk);
the block's figures stay those of run 030's sign-off. The build folder
was set back to run 030's fill, final database and GDS.

Open and unchecked
==================

* Only the slack and electrical checks of sign-off ran on run 031; its
  routing, DRC and LVS were read from the router alone.
* With the slew ECO in the flow, a threshold-voltage swap after it and a
  repair that sees the routed detours of the new nets are not yet tried,
  and the cause of the added clock-net spacing markers is not traced.
