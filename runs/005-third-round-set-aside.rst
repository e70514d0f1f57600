==========================================
Run 005: third timing round, set aside
==========================================

Commit d5ccd44 (the third round of RTL timing changes on top of a6f1331)
went through the same stages as run 004 (flow run ``qru3``).

repair_design left -728 ps (run 004: -727 ps), with 4,971 violating
endpoints (run 004: 5,916). repair_timing then ended at a worst slack of
-322.6 ps and a TNS of -514.8 ns, against -160.0 ps and -71.2 ns in run
004. The worst endpoint is the new summed-value register of the lane
(``u_lane.final_re``), which now sits behind the accumulator slot select
and the rounding bias in one cycle.

The round also tried a Booth-recoded broadcast register (reverted before
this run: the digit fan-out added about 400 ps of buffers, broadcast to
products went from -407 to -547 ps after repair_design).

The comparison after repair_timing is not like for like. Run 004 reached
iteration 5,300 of repair_timing in 18 minutes with the repair script of
its time, while run 005 stopped at the script's present cap of 1,200
iterations after 25 minutes. After repair_design the two were equal. The
round is set aside rather than disproved: the RTL returns to a6f1331, whose
placed figure was measured, and the third round stays in the history at
d5ccd44 to be measured again with equal repair effort. Its functional results were kept for the
record: the bench passed at both lane counts, mutants 29 of 30 and 19 of
20, turnaround 19 and 18 cycles.
