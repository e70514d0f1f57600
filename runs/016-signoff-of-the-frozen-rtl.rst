======================================================
Run 016: sign-off of the frozen RTL's unfinished route
======================================================

The ECO's route could not end in a session (runs/015), so commit fe8d03c
added ``FLOW_ECO=0``, which fills the route stage's database as it is. Flow
run ``r014`` (run 014's database after iteration 1 of the detailed route,
8,147 router markers, no ECO) then went through fill, the final stage, GDS
and ``make views`` with ``FLOW_ECO=0``, and ``signoff run signoff/qru.toml
-j 6 --record`` ran whole on it from commit 3d23473, with build/flow/qru a
link to build/flow/r014. This is not a run from a clean checkout with an
empty build folder: the stages up to the route are those of run 014 (commit
c3fa6e6), whose inputs equal the committed files by their content stamps.
The own checks ran with ``make -k checks``.

The final stage took 182 s and the GDS 18 s; the views took 3 minutes with
four jobs, and the sign-off run 37 minutes.

Verdict
=======

.. code-block:: text

   SIGNOFF FAIL qru (not signed off): 23 passed; failed: clocks; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, levels, faults, record

clocks failed only because every item of it passed under its pending row
(``nothing fails under the pending row qru:clocks: remove the row``); commit
8c42e9b removes the row. The sign-off run was not repeated after it, so no
run has given this database's verdict with the row removed.

Figures
=======

============== ================================================ ===================
Check          Run 016 (frozen RTL, route after iteration 1)    Run 012
============== ================================================ ===================
setup SS       -77.3 ps, 406 of 35,154 endpoints, 6.76 ns       -213.0 ps, 1,086,
               (ingress skid pick to head)                      65.3 ns
setup TT, FF   +142.8 ps, +208.0 ps                             +31.5, +161.5 ps
hold SS, TT    +7.1 ps, +1.8 ps                                 +12.0, +9.0 ps
hold FF        -4.5 ps on 3 scan inputs (row_wdata[57] SI)      -4.6 ps on 7
port budgets   pass; s_axis_tready +146.4 ps at SS              rst_n to
                                                                m_axis_tvalid -10.2
port skew      39.1 ps at SS (limit 44.45), 26.2 TT, 17.4 FF    63.3 ps at SS
clock slew     34.1 ps at TT (limit 60)                         173.3 ps
slew           145 pins over 320 ps at SS, 79 TT, 83 FF         221, 51, 58
routing        7,516 rule hits in 33 rules, 754 shorts          8,184, 1,003
drc            486 hits in 14 rules beyond a stock block        524 in 10
lvs            350 shorts, 0 opens                              457 shorts
IR drop        2.24% VDD, 2.11% VSS (limit 3%), estimates       2.23%, 2.10%
power          86.4 mW on the workload at TT, an estimate       83.9 mW
============== ================================================ ===================

Every other check passed: lock, rebuilt (the committed LEF and Liberty of
commit 7f0706b equal those just built), size, structure, bench (13 of 13),
design, coverage, crossings, placement, equivalence, grid, macros,
gate-level simulation (20 of 20, synthesized and final netlists),
parasitics, corners, power, rtl, mutants, exceptions, constrained, sdc, IR
drop and goals.

The setup miss is the one path class that run 015 found before its ECO: the
ingress skid's pick register launches at 507.5 ps and the head register
captures at 433.4 ps, so 74.1 ps of the clock tree's skew add to an
18-cell path with a 191.2 ps wire on one clone buffer. Global route had
predicted -74.1 ps after repair (run 014), 3.2 ps from the routed figure;
the tree stage's estimate of -52.4 ps was 24.9 ps from it.

Own checks
==========

``make -k checks`` passed four_state, turnaround (20 cycles over 367 tones),
pass_through at LANES 4, scan_trace and scan_flush (8 chains, 16,988 flops,
on the final netlist), vt_mix, m7_reserved (1,364 reserved tracks clear in
the database, 2,728 of 2,728 block tracks closed in the LEF) and
utilization (61.2%). clock_tree failed:

.. code-block:: text

   SS     registers       16988     443.6     489.5     540.2      96.6      +50.7
   SS     gates             217     272.8     386.3     426.9     154.2     -216.7
   SS     west_ports        134     489.7     496.1     506.3      16.6      +16.8
   SS     east_ports        139     475.4     484.2     487.7      12.3      -14.1
   FAIL clock_tree: register skew 96.6 ps at SS, limit 50.0 ps

With the route's parasitics the register skew at SS is 96.6 ps against 40.3
ps estimated after the tree (run 014), so the tree's balance does not hold
through routing; the clock slew (40.6 ps at SS) and the memory pins (1.7 ps
before the register mean) do.
