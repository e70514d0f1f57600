==============================================
Run 018: routing the nets of the markers again
==============================================

Two questions after run 015: can the ECO's route keep the wires of the
nets that the ECO did not touch, and can the route that the route stage
stops after iteration 1 be taken up again rather than started anew. All
runs below used 8 threads and ran alone on the machine unless stated.

The router and guides (scratch test)
====================================

The platform's gcd example was built by the ORFS flow to its route, in a
scratch folder outside the project, and routed again by hand:

================================================ ============== ==========
Database given to ``detailed_route``             Wires assigned Markers at
                                                 to tracks      the end
================================================ ============== ==========
as routed, guides on every net                   2,381 (all)    0
22 nets' wires destroyed, the other nets'        105            4
guides cleared
10 cells resized and legalized, their 20 nets'   2,394 (all)    0
wires destroyed, incremental global route
================================================ ============== ==========

With guides on every net the router routes every net again and drops the
old wires; without guides a net keeps its wires and is not routed. The
4 markers of the second case stayed through iteration 3, which suggests
that the router does not rip up a net without guides; this was not looked
into further.

The ECO's database with kept wires
==================================

The ECO's route (eco_route.tcl) was changed in the working tree, never
committed, to destroy the wires of the 4,075 nets named in the route
stage's 8,147 markers as well, and to clear the guides of every net that
kept its wires, so that only 7,281 nets were routed, on run 015's ECO
database (1,616 new or resized cells legalized among the wires). Track
assignment took 148,940 wires instead of about 1,050,000, but at 30% of
the first pass the router reported

.. code-block:: text

   Completing 30% with 1515048 violations.
       elapsed time = 00:12:13, memory = 43464.08 (MB).

as run 015's whole-database route had (1,877,629). The run was stopped
before the machine's memory ran out. The cause was not found; the cells
that the ECO moved onto the kept wires are the first suspect, since the
same procedure on the route stage's own database (below) gave normal
counts. A first start of this route, beside run 017's sign-off, was killed
by the kernel at 29 GB.

The route stage's database, marker nets only
============================================

flow/scripts/reroute.tcl (committed with this record) loads run 014's
route after iteration 1 (``5_2_detail_route.odb`` of flow run ``r014``,
8,147 markers), destroys the wires of the nets named in its markers and
clears the guides of every other net, and routes to the router's own end.
It ran by hand from a scratch folder whose ``5_3_eco.odb`` was a link to
that database, as a copy of the working tree's eco_route.tcl; the
committed script differs from it only in the stage names it loads and
saves, its report names and its messages.

.. code-block:: text

   reroute: 8147 markers of the route stage name 4075 nets; 4073 of them lost their wires
   reroute: 4073 nets to route, 130429 nets keep their wires

============ =========== ========= ===============
Iteration    Markers     Elapsed   Peak memory
============ =========== ========= ===============
0            43,965      58 min    41.5 GB
1            6,681       65 min    43.4 GB
2            4,461       46 min    43.5 GB
3            2,129       34 min    43.5 GB
4            1,577       27 min    43.5 GB
============ =========== ========= ===============

The first pass took as long as the route stage's and left as many
markers, so routing some 3% of the nets again costs a whole pass; but the
route then fell below the 8,147 markers that the route stage had left, to
2,129 after iteration 3, with M1 and M2 metal spacing (886) and M2
end-of-line keep-out (174) first, and 1,577 after iteration 4; the router gave 1,027,334 um of wire after
iteration 3. The router saves nothing before its end, and it had not
ended when the session did, so no database, sign-off or figure of the
block comes from this run; its markers per iteration are the router's own
log lines.

What was not done
=================

No committed flow stage runs reroute.tcl yet, and neither the ECO's
database nor any route of this run was extracted or signed off.
