==========================================
qru design review
==========================================

1 Result
========

The architecture plan was reviewed against the requirements before any RTL
was written, by reviewers who had no part in the plan. They worked concrete
cases through it and reported only faults they could show. A second reading
of the plan added three cases (D1 to D3). The minimum tone time (qru
specification, section 4.5) was added later to fix the throughput fault T1,
and its review gave T2 to T5. Every fault was fixed in the plan and carried
into the qru specification and the qru interface specification. The table
below gives each failing case, its severity, the fix and the test or run
that covers it. Bench runs are named by their plusargs (for example
``test=colbuf``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - M = 16, n = 12, t = 9: the update writes only columns 12 to 15 to the
       result bank, so egress reads columns 0 to 11 left by an older tone.
     - high
     - The projection copies every source word unchanged to the same address
       of the result bank.
     - ``test=review`` cases (12, 9) and (12, 12) on consecutive tones, and the
       first tone after reset in ``test=edges``.
   * - R2
     - (12, 9) leaves p[0..8] in column 12 of rows 0 to 8. Rotating a whole
       row at m = 1 needs 32 port cycles where the plan gave 16.
     - high
     - Rows above t take their final column order once a tone (F[k] in the
       specification, section 2.9). The row below the swap is carried, so a
       swap reads one row and writes one. R rows are stored word-aligned.
     - ``test=review`` cases (12, 9), (15, 0), (15, 9); budget in
       ``test=workload`` and ``test=review`` for (5, 0), (1, 0), (15, 0),
       (15, 8).
   * - R3
     - tready high then low: an output register loaded from a registered
       tready sends beat 1 before beat 0 is taken, or repeats a beat.
     - high
     - The live m_axis_tready enables the output register. Only a registered
       copy feeds the stall.
     - Bench assertion on stable payload while tvalid is high and tready low;
       single-cycle tready dips in ``test=backpressure``; SS timing of the
       path from m_axis_tready.
   * - R4
     - rst_n falls while s_axis_tready is high: the beat is taken at the edge
       that resets the parser and is lost.
     - high
     - The ports close on a reset register at their own edge, in the cycles
       in which the logic behind them is in reset, so no path runs from
       rst_n to an output. A beat taken in the cycle in which rst_n is first
       low is lost with the tones in flight, as the interface specification
       states.
     - Bench check of the port cycles of the interface specification,
       section 4.6, in ``test=reset`` and ``test=stall_reset``.
   * - R5
     - A one-cycle stall during reads A, B, C: the macro performs C again
       and B on rd_out is overwritten.
     - high
     - The stall gates ce_in and we_in at every wrapper, and ingress writes
       wait during a stall. A word that reaches rd_out in a stalled cycle is
       held in a register at once, since the macro's model makes rd_out
       unknown after each cycle with ce_in low.
     - Random tready during projection and egress reads in
       ``test=backpressure``, with memory models that make rd_out random
       after each cycle with ce_in low (``+kit_memories``); bank controller
       assertion that a pending read not arriving in a cycle arrived in a
       stalled one.
   * - R6
     - A writeback and a read meet on one result macro: a late stall moves
       the read on, an early one repeats the conflict forever.
     - medium
     - Conflicts are prevented. A tone starts only when its inputs have
       arrived, compute follows a static schedule and ingress yields.
     - Bank controller assertion that no macro is granted twice in a cycle,
       in every run; (15, 0) tones with and without backpressure.
   * - R7
     - M = 16, n = 8: a 16-entry row file per lane cannot hold the 32 rows
       of the u pass.
     - medium
     - u and the update run column by column with ceil(16/LANES)
       accumulators a lane, and the update reads Q again.
     - ``test=review`` cases n = 0 and n = 8 at M = 16; budget at n = 0 in
       ``test=workload``.
   * - R8
     - C(0) to C(32) before F(0): C(32) is back-pressured and F(0) can never
       arrive. A short column misaligns every later tone.
     - medium
     - Column and factor packets carry a tone index. A column that arrives
       while 32 await displaces the oldest, and a factor without a matching
       column passes through with NO_COLUMN.
     - ``test=colbuf`` cases C(0) to C(32) before F(0), a column held for a
       place and a short column among columns four tones ahead, with random
       tready and a watchdog; ``test=colbuf_stale``, 32 columns whose factors
       never come or are cut short.
   * - R9
     - LANES = 3, M = 16, n = 0: four-row words meet three-row lane groups
       and the passes take about 464 cycles against 360.
     - medium
     - Words keep four rows. A column register and a write-gather register
       let both passes take ceil(16/LANES) (M - n) cycles.
     - The LANES = 3 build of the bench (``make bench-lanes3``), budget
       360 + 72 a swap.
   * - D1
     - Columns k to k+31 staged, factor k arrives and column k+32 follows.
       With egress stalled, tone k has not freed its place and column k+32
       is dropped, although an unstalled run keeps it.
     - high
     - A column is dropped only when 32 earlier columns await their factor
       packets. Otherwise ingress holds until a place frees, which always
       happens because the occupying tones have their factors.
     - ``test=colbuf`` case "column k+32 after factor k" with random tready.
   * - D2
     - Factor packet 10 is malformed and dropped. Column 10 stays the oldest
       and every later factor is passed through, so no tone is updated again.
     - high
     - A factor packet is compared with every awaiting column. The oldest
       match is taken and older awaiting columns are discarded with
       COL_DISCARD.
     - ``test=colbuf`` case "factor 10 malformed, then 11 and 12".
   * - D3
     - A one-cycle reset while the stall holds the clock gates closed: gated
       control registers miss their reset and the sequencer resumes a stale
       tone.
     - high
     - Every clock gate opens while the reset register is low, and reset has
       priority over the stall in every hold multiplexer.
     - ``test=stall_reset``.
   * - T1
     - A (16, 0, 0) tone after three tones passed through takes 400 of its
       360 cycles at LANES = 3. After three (2, 1, 1) tones it takes 288 of
       240 at LANES = 4. Egress keeps pace with ingress, so the factor
       packet of the updated tone is still arriving when compute falls idle.
     - high
     - Every tone, updated or passed through, holds the compute stage for at
       least 224 unstalled cycles, which keeps egress a tone behind ingress.
     - ``test=pass_through`` in the sign-off bench, and at LANES = 4 by
       ``make check-pass-through``. Sequencer assertions on the hold and on
       saturation in the held cycles.
   * - T2
     - m_axis_tready is low while the status beat waits at the port with the
       egress skid empty. No stall is raised, so the tone interval as first
       defined, less stalled cycles only, grows by the whole hold, and a tone
       near its budget misses it.
     - medium
     - The tone interval leaves out every cycle in which m_axis_tvalid is
       high and m_axis_tready was low two cycles earlier, as the bench counts
       it. A held status beat adds at most one cycle.
     - ``test=backpressure``, two seeds, which checks the tone intervals
       against their budgets with this count.
   * - T3
     - Tone k-2 passed through, then factor packet k-1, 80 beats of other
       packets and factor packet k. The descriptor of tone k can be visible
       as late as cycle 143 + 80 = 223 after tone k-2 completes, which leaves
       one cycle of margin, not 13.
     - medium
     - Sustained streaming allows at most 68 beats of other packets between
       two factor packets, so the descriptor is visible by cycle
       max(211, 143 + 68) = 211 and the hold leaves 13 cycles of margin.
     - ``test=pass_through``: a tone passed through, factor packet k-1, 68
       beats of configuration and column packets and a (16, 0, 0) tone, and
       the same before a (16, 1, 0) tone, each within its budget at both
       lane counts.
   * - T4
     - A malformed factor packet is dropped between two factor packets. The
       stream met every condition of sustained streaming, but the next factor
       packet arrives at least 99 beats later than counted, and its tone can
       miss its budget.
     - medium
     - Sustained streaming has only well-formed packets. The tone after a
       dropped factor packet is not held to its budget.
     - ``test=malformed`` checks the output of such streams. Their tone
       intervals are not checked, by definition.
   * - T5
     - The worst-case table of the tone time says only "released in cycle
       140", and the first tones are bounded by "80 beats and 137 cycles"
       rather than a total.
     - low
     - Egress releases tone k-2 in cycle 140, when its last R word reaches
       the read data register. The descriptor of tone 1 is visible at most
       211 cycles after the factor packet of tone 0.
     - ``test=workload`` and ``test=pass_through`` from the second tone
       after reset: a tone passed through or with short passes takes
       exactly 224 cycles, and every tone of one configuration the same
       interval, so a tone that waits for its descriptor fails. A wait
       shared by every tone of a long configuration is not seen at the
       ports.
