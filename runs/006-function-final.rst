==========================================
Run 006: function checks of the landed RTL
==========================================

``signoff run signoff/qru.toml -j 8 --only lock,design,bench,coverage,mutants``
on the RTL of commit a6f1331 (LANES = 3), out folder
``build/signoff/fn_final``. Every check passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 29 s
   PASS  bench        12 of 12 items passed, 62 s
   PASS  coverage     3 of 3 items passed, 74 s
   PASS  mutants      2 of 2 items passed, 388 s
   figures: bench_tone_budget_pct=90 bench_cycles=23250

The figures of the run are listed in the following table.

=============================== ==========================
Figure                          Value
=============================== ==========================
Lines covered                   99.90%
Branches covered                99.47%
Mutants caught, all             30 of 30
Mutants caught, control         19 of 20 (3 proved equal)
tone_budget_pct (workload)      90.0
=============================== ==========================

One control mutant survived: in ``rtl/qru_scalar.sv`` line 773, the
condition ``vector_kind[3][VECTOR_X] && !vector_flag[3]`` stuck at 1 for
entry 6 of the x file, so that x[6] also loads on the scalar unit's other
vector operations with index 6. No bench run makes such an operation land
on x[6] after its true value and before the u pass reads it. It has no
better test yet and stays listed here. The earlier survivors of the
draw on commit d355d02 were answered by two new port checks in the bench
(s_axis_tready in the second cycle after reset, factor packets accepted
within 150 cycles after reset), and five were shown to change no output.

The bench was also run with ``make bench`` and ``make bench-lanes4``: all
nine runs pass at both lane counts, the workload at 90.0% and 95.8% of its
budget. The four-state check (``checks/four_state.sh``) passes on this RTL.

The unit benches were run once more on this RTL. tests/unit/scalar and
tests/unit/core pass. tests/unit/io fails: its stand-in sequencer does not
drive the write-select ports that the bank controller gained in the first
timing round, so the assertion ``write_select_only`` fires at the first
compute write (``qru_bank_ctrl.sv`` line 458) in every ingress run, and an
egress run fails too. The unit bench has not been updated yet and stays in
as a listed miss.

Later change: the edges run now ends with two bench-built tones (a full-scale p[7] tone with a zero tail, then a (16,0,0) tone with a zero tail) that catch the survivor at qru_scalar.sv:773 when it is applied by hand (SAT got 1, expected 0, at LANES 3 and 4). The sign-off mutant run has not been repeated since.
