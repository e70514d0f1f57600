==========================================
qru joining-line QR update engine
==========================================

.. contents::
   :depth: 2

1 Design
========

The qru block rebuilds the per-tone QR factors of a 16-line G.fast vectoring
group when a line joins. For every tone it projects the joining line's
crosstalk column *h* through the stored *Q*, forms one complex Householder
reflection that annihilates the projection below the new diagonal, applies it
to *Q*, writes the new column of *R*, and then moves the new column from the
joining index *n* to the target position *t* by *n - t* adjacent column swaps,
each restored to triangular form by a 2x2 complex Givens rotation.

The block is a flat ASAP7 hard macro with one clock ``clk`` at 1.125 GHz
(889 ps), one synchronous active-low reset ``rst_n`` and seven SRAM macros.
Factors and columns enter on a 128-bit AXI4-Stream on the west edge and the
updated factors leave on a 128-bit AXI4-Stream on the east edge. The ports,
packets and status words are specified in the qru interface specification.

The sizing parameter ``LANES`` sets the number of complex multiply-accumulate
lanes. It may be 3 or 4 and is 3 in the delivered block (section 9). Every
pass that runs on the lanes takes ``ceil(16/LANES)`` times as many cycles as
at one lane per four rows, so the figures below are given at four lanes with
the three-lane value where it differs.

2 Number formats and arithmetic
===============================

2.1 Formats
-----------

All values are two's complement. A complex value has a real and an imaginary
part of the same format. Its 32-bit word holds the real part in bits 15:0 and
the imaginary part in bits 31:16.

The formats in use are listed in the following table.

=========== ====== ========== ===================================================
Format      Bits   Fraction   Used for
=========== ====== ========== ===================================================
Q1.15       16     15         *Q* entries
Q3.12       16     12         *R* entries, column *h*, projection *p*, alpha
Q2.14       16     14         reflection vector *x*, update vector *w*, *u*,
                              Givens *c* and *s*, beta
=========== ====== ========== ===================================================

2.2 Rounding
------------

``RND(v, k)`` divides the integer *v* by 2^k and rounds to nearest, ties away
from zero: ``(v + 2^(k-1)) >> k`` for v >= 0 and ``-((-v + 2^(k-1)) >> k)``
for v < 0. ``SAT(v)`` clamps to the 16-bit range -32768..32767 and raises the
tone's saturation flag when it clamps. Every product and every sum of
products is formed exactly, and ``SAT(RND(...))`` is applied once, where a
result is written to a bank, a register file or a broadcast register. A
complex operation rounds the two parts independently.

Coefficients (``x``, ``w``, ``c``, ``s``, beta and the unit phasor ``e``) are
clamped by ``SAT`` too, but a clamp of a coefficient does not raise the
saturation flag. Every other clamp (*p*, *u*, alpha, *r* and the entries of
*Q* and *R*) raises it.

2.3 Inverse square root
-----------------------

``INVSQRT(X)`` takes an unsigned integer 1 <= X < 2^36 read in units of
2^-24 and returns a pair (Y, E) with 1/sqrt(X 2^-24) ~ Y 2^(-3-E).

1. ``K`` is the position of the leading one of X (0 to 35) and ``E = K >> 1``.
2. The mantissa ``MI = X << (14 - 2E)`` when 2E <= 14, else
   ``MI = X >> (2E - 14)`` (truncating). MI lies in 2^14..2^16-1, so
   m = MI 2^-14 lies in [1, 4).
3. The seed index is ``I = MI >> 9`` (32 to 127) and the seed is
   ``Y0 = ISQRT_SEED[I] = round(4096 / sqrt((I + 0.5) / 32))``, rounding
   half up, a 12-bit unsigned value.
4. One Newton step: ``S = Y0 * Y0`` (24 bits),
   ``T = (MI * S) >> 22`` (truncating, scale 2^-16),
   ``D = 3 * 2^16 - T`` and ``Y = (Y0 * D + 2^13) >> 14``.

Y is unsigned and lies near 2^15 / sqrt(m), 16384 to 32768. The model and
the RTL generate the seed table by the same formula, so neither holds a typed
copy of it.

2.4 Reciprocal
--------------

``RECIP(X)`` takes an unsigned integer 1 <= X < 2^24 and returns (Z, K) with
1/X ~ Z 2^(-15-K).

1. ``K`` is the position of the leading one of X.
2. ``MI = X << (15 - K)`` when K <= 15, else ``X >> (K - 15)``. MI lies in
   2^15..2^16-1, so m = MI 2^-15 lies in [1, 2).
3. The seed index is ``I = (MI >> 8) & 127`` and the seed is
   ``Z0 = RECIP_SEED[I] = round(4096 / (1 + (I + 0.5) / 128))``, rounding half
   up, a 12-bit unsigned value.
4. One Newton step: ``T = (MI * Z0) >> 11`` (scale 2^-16),
   ``D = 2 * 2^16 - T`` and ``Z = (Z0 * D + 2^12) >> 13``.

Z lies near 2^15 / m, 16384 to 32768.

2.5 Projection
--------------

For every column j = 0..15 of *Q* the projection is

``p[j] = SAT(RND(sum over i=0..15 of conj(Q[i][j]) h[i], 15))``

in Q3.12, with Q1.15 times Q3.12 products summed exactly in units of 2^-27.
All 16 entries are formed whatever the group size *M*.

2.6 Householder reflection
--------------------------

With the configuration (M, n, t) of the tone, the reflection is formed from
the tail p[n..M-1]. The block uses the reflection vector scaled by the tail
norm, x = v / sigma, instead of the v and tau of the textbook form, because
every entry of x then lies within 2 in magnitude and fits a 16-bit broadcast
operand. The reflection is ``H = I - beta x x^H`` with beta =
``sigma / (sigma + |p[n]|)``, which is the same matrix as ``I - tau v v^H``.

The integer quantities, all exact, are

* ``S2 = sum over j=n..M-1 of (re p[j]^2 + im p[j]^2)`` in units of 2^-24,
* ``QN = re p[n]^2 + im p[n]^2``.

When S2 = 0 the tail is zero. The tone then takes the identity reflection:
every x[j], w[j] and alpha are 0, *Q* is unchanged and the tone's zero-tail
flag is raised. Otherwise:

* ``(YS, ES) = INVSQRT(S2)`` and, when QN > 0, ``(YA, EA) = INVSQRT(QN)``.
* ``SIG = RND(S2 * YS, 15 + ES)``: sigma in units of 2^-12, below 2^18.
* ``A = RND(QN * YA, 15 + EA)``: ``|p[n]|`` in units of 2^-12, and A = 0 when
  QN = 0.
* ``e = SAT(RND(p[n] * YA, 1 + EA))``: the unit phasor ``p[n]/|p[n]|`` in Q2.14,
  and e = 1 (16384 + 0i) when QN = 0.
* ``x[j] = SAT(RND(p[j] * YS, 1 + ES))`` for j = n+1..M-1, in Q2.14.
* ``x[n] = SAT(SAT(RND(p[n] * YS, 1 + ES)) + e)``: v[n]/sigma.
* ``alpha = SAT(RND(-(e * SIG), 14))`` in Q3.12, written to R[n][n].
* ``(Z, K) = RECIP(SIG + A)`` and ``beta = SAT(RND(SIG * Z, 1 + K))`` in Q2.14.
* ``w[j] = SAT(RND(beta * conj(x[j]), 14))`` for j = n..M-1, in Q2.14.

x[j] and w[j] are 0 for j < n and j >= M.

2.7 Householder update of Q
---------------------------

For every row i = 0..15:

* ``u[i] = SAT(RND(sum over j=n..M-1 of Q[i][j] x[j], 15))`` in Q2.14,
  products in units of 2^-29.
* ``Q'[i][j] = SAT(RND(Q[i][j] 2^13 - u[i] w[j], 13))`` in Q1.15 for
  j = n..M-1, products in units of 2^-28. Columns outside n..M-1 are copied.

2.8 New column of R
-------------------

Column n of *R* becomes p[0..n-1] above the diagonal and alpha on it. The old
entries of column n are discarded. Every other column keeps its entries.

2.9 Column swaps and Givens rotations
-------------------------------------

The swaps run for m = n, n-1, ..., t+1. Swap m exchanges columns m-1 and m of
*R*, so that the new line moves one place to the left, and restores the
triangular form by a rotation of rows m-1 and m.

Coefficients. The sums ``N[m] = |alpha|^2 + sum over j=m-1..n-1 of |p[j]|^2``
are exact integers in units of 2^-24 (alpha as rounded). For each swap, with
``a = p[m-1]`` and ``b = alpha`` at m = n and ``b = r[m+1]`` (real) below it:

* ``(Y, E) = INVSQRT(N[m])``,
* ``c = SAT(RND(conj(a) * Y, 1 + E))`` and ``s = SAT(RND(conj(b) * Y, 1 + E))``
  in Q2.14,
* ``r[m] = SAT(RND(N[m] * Y, 15 + E))`` in Q3.12, real.

When N[m] = 0 the swap uses c = 1 (16384), s = 0 and r[m] = 0.

Rows of R. Let F[k] be row k in final column order: position max(t, k) holds
p[k], positions max(t, k)+1..n hold the old entries max(t, k)..n-1, and every
other position keeps its old entry. Rows 0..t-1 of the result are F[0..t-1].
Each swap uses two 16-entry row vectors indexed by position:

* ``X = F[m-1]``,
* ``Y`` = the carried row with positions m-1 and m exchanged, where the
  carried row is, before swap n, row n with alpha at position n and its old
  entries above n, and after each swap the row ``X'`` below.

For every position j >= m:

* ``X'[j] = SAT(RND(c X[j] + s Y[j], 14))``, and X'[m-1] = r[m],
* ``Y'[j] = SAT(RND(-conj(s) X[j] + conj(c) Y[j], 14))``.

Y' is row m of the result. X' becomes the carried row, and after the last
swap it is row t of the result. Without swaps row n is the carried row
before swap n. Rows n+1..15 keep their old entries.

Columns of Q. The carried column K is column n of the updated *Q* before
swap n. For every row i:

* ``K'[i] = SAT(RND(Q[i][m-1] conj(c) + K[i] conj(s), 14))``,
* ``Q''[i][m] = SAT(RND(-Q[i][m-1] s + K[i] c, 14))``,

products in units of 2^-29. Q''[:, m] is column m of the result and K'
becomes the carried column, which after the last swap is column t of the
result.

3 Memories
==========

3.1 Roles
---------

The seven macros and their roles are listed in the following table. Tone k
is the k-th factor packet accepted since reset, counted from 0, and is called
the tone's sequence number. A tone passed through counts too.

=========== ==================== ====================================================
Instance    Macro                Contents
=========== ==================== ====================================================
u_qbank0    fakeram_256x128      Q source bank of even tones
u_qbank1    fakeram_256x128      Q source bank of odd tones
u_qbank2    fakeram_256x128      Q result bank of even tones
u_qbank3    fakeram_256x128      Q result bank of odd tones
u_rbank0    fakeram_256x64       R of even tones
u_rbank1    fakeram_256x64       R of odd tones
u_colbuf    fakeram7_64x256      staged columns, 32 places of two words
=========== ==================== ====================================================

Every macro has one read-write port with a read latency of one cycle. Its
address, write data, chip enable and write enable come from a port register
in the bank controller, so that no path from the requesters' decode reaches
a macro pin in the same cycle. The wrapper of each macro gates the chip
enable and write enable with the stall. Read data is registered right after
the bank multiplexer, in the cycle in which it leaves the macro. In an
unstalled cycle it goes to its read-data register, and in a stalled one to a
hold register, whose copy the read-data register takes when the stall ends,
because the macro's ``rd_out`` is unknown after a cycle with ``ce_in`` low.
A read requested in cycle c is therefore in its read-data register in cycle
c+3, not counting stalled cycles. The bank multiplexers take their selects
from registered copies, one for each 16-bit group of read data, and the
egress word is formed from a west half (u_qbank0, u_qbank1) and an east half
(u_qbank2, u_qbank3) that meet at its register, so that read data crosses
the die once. Write words are chosen by registered one-hot selects in the
lane array, and a compute write of R reaches the R port register two cycles
after its word select leaves the sequencer. An R read of compute waits while
such a write holds the port. Ingress writes pass through a two-entry queue,
and a tone's descriptor is queued one cycle after the grant of its last
word.

3.2 Address maps
----------------

A Q bank word holds rows 4g..4g+3 of one column, row 4g+e in bits
32e+31:32e. Tone k occupies the 64-word slot ``(k >> 1) mod 4`` of its banks,
and column c, group g lies at word ``64 slot + 4c + g``.

R is stored packed by rows, each row starting on a word: row r occupies
``ceil((16-r)/2)`` words from word ``B[r] = sum over i<r of ceil((16-i)/2)``,
72 words in all, and position j of row r lies in word ``B[r] + (j-r) div 2``,
low half when (j-r) is even. The pad half of the last word of an odd-length
row is zero. A row therefore never shares a word with another, so a row is
rewritten without a read-modify-write of its neighbour. Tone k occupies the
128-word slot ``(k >> 1) mod 2`` of its R bank.

A column occupies place P (0 to 31) of the column buffer, words 2P and 2P+1.
Word w holds h[8w+e] in bits 32e+31:32e.

3.3 Sharing
-----------

While tone k is computed, ingress writes tone k+1 into the source bank and R
bank of the other parity, and egress reads tone k-1 from the three banks of
the other parity. Tone k-1 and tone k+1 lie in different slots. The pipeline
(compute and egress) goes first on every macro and ingress waits. Compute and
egress never address the same macro, and the pipeline's accesses follow a
static schedule, so no macro is granted twice in a cycle and no bank
conflict can arise. An assertion in the bank controller checks both.

Ingress may write tone k+2 once tone k has started. Tone k+2 then shares
the macros of tone k but lies in other slots, and the pipeline goes first on
them. Tone k starts when its factor packet has arrived, tone k-1 has
completed and egress has read the last word of tone k-2. Compute of tone k
and egress of tone k-2 would otherwise address the same macros, and tone k+2
reuses the R slot of tone k-2. Every tone holds the compute stage for at
least 224 cycles (section 4.5), so that ingress stays ahead of the pipeline.

3.4 Location map
----------------

The projection copies every word of the source bank to the result bank. The
Householder update writes columns n..M-1 of the result bank. Each swap
reads column m-1 from the result bank and writes column m to the source
bank, and the carried column is written to column t of the source bank after
the last swap. Columns t..n of a tone with swaps therefore lie in the source
bank and all others in the result bank. A tone passed through is read
entirely from its source bank. A 16-bit location map, one bit a column, is
kept for each tone and tells egress where each column lies.

4 Schedule
==========

4.1 Passes
----------

The passes of one tone run one after another on the lanes. They are listed
below with their cycles at four lanes (three lanes in brackets).

=============================== ====================================== ============== ===============
Pass                            Bank traffic                           Broadcast      Cycles
=============================== ====================================== ============== ===============
Column load                     2 reads of the column buffer           none           fill
Projection                      64 reads of the source bank through    h[i]           64 (96)
                                the corner turn, each word written
                                unchanged to the result bank
Turnaround                      none                                   none           at most 24
Rows above t in final order     R row reads and writes                 none           hidden
u = Q x, column by column       4 (M-n) reads of the source bank       x[j]           4 (M-n) (6 (M-n))
Q update, column by column      4 (M-n) reads of the source bank and   w[j]           4 (M-n) (6 (M-n))
                                4 (M-n) writes of the result bank
Givens coefficients             none                                   none           10 to 17 before
                                                                                      the first swap,
                                                                                      at most 10 (2)
                                                                                      before each
                                                                                      later one
Swap m, rows                    R row m-1 read, row m written          c, s           4 (4 - m div 4)
                                                                                      (4 (6 - m div 3))
Swap m, columns                 column m-1 read from the result bank,  c, s           16 (24)
                                column m written to the source bank
Carried row and column          row t and column t written             none           fill
=============================== ====================================== ============== ===============

Fills and drains of all passes together take at most 24 cycles. The first
swap starts only when the earlier passes have drained and its Givens
coefficients are ready, so that it lengthens a tone by up to 125 cycles
(128). Each later swap takes at most 42 cycles (50), its coefficients and
rows included. A tone takes at most 240 + 48 (n - t) cycles at four lanes
and 360 + 72 (n - t) at three lanes, with a least margin of 3 cycles, for
(M, n, t) = (16, 1, 0) at four lanes. The budget scales with
``ceil(16/LANES) / 4``. A tone whose passes end in fewer than 224 cycles,
and every tone passed through, holds the compute stage for 224 cycles
(section 4.5).

4.2 Lanes
---------

Lane l (0 to LANES-1) serves rows, columns or row positions
``l + LANES q`` for q = 0..ceil(16/LANES)-1 and holds one accumulator for
each. A lane multiplies one operand of its own by the broadcast operand in
every cycle, adds the exact complex product to an accumulator, and rounds at
writeback. Indices of 16 and above are idle.

* Projection. Column groups q run in order. For each row block g the corner
  turn takes the LANES words of columns ``l + LANES q``, group g, and
  broadcasts h[4g..4g+3] over four cycles.
* u pass. For column j the column register takes its four words and the
  lanes accumulate rows ``l + LANES q`` over ceil(16/LANES) cycles.
* Update. For column j each lane forms Q'[i][j] for its rows from the column
  register and its rounded u[i]. A write-gather register collects the column
  and writes whole words.
* Swaps. The R rotation spreads the row positions over the lanes. Each
  position takes four cycles (c, s, -conj(s), conj(c)). The Q rotation
  spreads the rows the same way.

The sequencer decodes the lane operation from its next state into an
operation register, and the lane array decodes its operand and broadcast
selects from that register. Every other control of the lanes and the banks
(bank requests, read landings, row inserts, coefficient loads and write
selects) is registered from the sequencer's present state. The lanes and the
banks therefore follow the sequencer's schedule one cycle later, all by the
same cycle, and no decode of the sequencer's next state reaches a lane in the
cycle in which it is formed. A compute read decoded in cycle c is in its
read-data register in cycle c+4.

4.3 Turnaround
--------------

The turnaround runs from the cycle in which the last projection product
enters its accumulator to the cycle in which x[n] is first broadcast. It is
at most 24 cycles, not counting stalled cycles, in every configuration and at
both values of LANES. Its steps are given in section 4.4 with the cycles that
the RTL takes.

4.4 Turnaround steps
--------------------

The scalar unit's steps after the last group of p reaches it are listed
below with their cycles at four lanes (three lanes in brackets).

=================================================== =========
Step                                                Cycles
=================================================== =========
tail entries of the last group picked, two a cycle  2 (1)
partial products of the squares                     1
\|p\|^2 sum, then the S2 and QN accumulators        2
INVSQRT of S2 and QN, in parallel                   6
head product of x[n] and the unit phasor e          3
x[n] = SAT(head + e), x_ready                       1
=================================================== =========

The rest of the scalar chain (sigma and A, RECIP, beta and w) runs while the
u pass uses x, and w_ready follows x_ready by 11 cycles. The sequencer issues
the first u operation in the cycle after it sees x_ready, the operation
register passes it to the lane array a cycle later, and x[n] is on the
broadcast register one cycle after that. Measured between the two points of
section 4.3 by the turnaround check, which is bound into the lane array in a
simulation build of its own, the largest turnaround over every bench run is
20 cycles at three lanes and 21 at four. An assertion in the sequencer counts
the turnaround in the sequencer's own schedule, where it reads two less, and
fails any tone above 24.

4.5 Tone time
-------------

A tone holds the compute stage from the cycle in which the sequencer starts
it to the cycle in which it completes and is queued for egress. Every tone,
updated or passed through, holds it for at least 224 cycles, not counting
stalled cycles. The sequencer counts the cycles of each tone from its start
and completes the tone when its passes have ended and the count has reached
224. The lanes and the scalar unit are idle in the held cycles. An assertion
in the sequencer fails any tone that completes earlier, and another fails a
saturation flag raised in the held cycles of an updated tone.

The hold keeps egress one tone behind ingress. Without it a run of tones
passed through, or of updated tones with short passes, leaves the block as
fast as it arrives. The factor packet of the updated tone that follows is
then still arriving when the compute stage falls idle, and a (16, 0, 0) tone
takes 400 of its 360 cycles at three lanes after three tones passed through,
306 of its 240 at four lanes after three tones passed through and 288 of its
240 at four lanes after three (2, 1, 1) tones.

Under sustained streaming (qru interface specification, section 4.7) the
compute stage never waits for a tone, because two conditions hold whenever
tone k-1 completes. Egress has read the last word of tone k-2, and the
factor packet of tone k has been written. Egress is then idle whenever a
tone completes, so each status beat reaches the port 143 cycles after its
tone completes, and the interval between two status beats is the larger of
224 cycles and the cycles of the later tone's passes.

The following table counts cycles from the completion of tone k-2 (cycle 0)
in the worst case, in which tone k-2 was passed through and egress reads its
Q words from the source bank that ingress writes for tone k. Tone k-1 started
in cycle 0 and belongs to the other parity, so it uses none of these macros.
Tone k has not started.

=========== ==================================== ================================
Cycles      Egress of tone k-2                   Ingress of tone k
=========== ==================================== ================================
2 to 65     64 Q reads from the source bank      Q writes wait
66 to 129   R reads                              64 Q writes
130 to 137  R reads, 72 in all                   R writes wait
138 to 209  status beat issued in cycle 138,     72 R writes
            tone k-2 released in cycle 140,
            status beat on the port in cycle 143
210 to 224  idle                                 descriptor queued in cycle 210,
                                                 visible in cycle 211
=========== ==================================== ================================

Egress releases tone k-2 in cycle 140, when the word of its last R read
(cycle 137) reaches the read data register. The sequencer then counts one
tone fewer in flight, so tone k may start on the macros of tone k-2. Tone
k-1 completes in cycle 224 at the earliest, and tone k starts in the same
cycle. A tone k-2 that was updated leaves the source bank free for all or
part of its Q reads, which can only shorten the wait.

Ingress can also hold back the descriptor of tone k. By the same argument one
tone earlier, the factor packet of tone k-1 was written before tone k-2
completed. With X beats of other packets between the two factor packets, the
first Q word of tone k is written by cycle 6 + X, its Q writes end by cycle
69 + X and its R writes by cycle 141 + X, and its descriptor is visible by
cycle 143 + X. The descriptor is therefore visible by cycle
max(211, 143 + X). Sustained streaming allows at most 68 such beats, so the
worst case is cycle 211 on both paths and the hold of 224 cycles leaves 13
cycles of margin. The hold stays 16 cycles below the budget of a tone
without swaps at four lanes.

Tone 1 has no tone k-2, and its factor packet shares no macro with tone 0,
so its descriptor is visible at most 143 + 68 = 211 cycles after the factor
packet of tone 0 was written. Tone 0 starts after that packet is written and
completes 224 cycles after its start, so tone 1 does not wait either.

A tone passed through thus takes 224 cycles instead of the 137 that egress
needs for it. The R banks keep their 64-bit words and the factor packet its
order. A wider R path alone would not meet the budget at four lanes, because
the factor packet of the updated tone must be written before egress starts
on the tone ahead of it.

5 Stall
=======

5.1 Stall register
------------------

The stall is one register, ``stall`` in the sequencer, reset with the
control registers. Flat synthesis names its flop after the register and its
flop type, ``u_sequencer.stall$_SDFF_PN0_``, and scan insertion keeps that
name. It is set from two registers of egress, the registered
``m_axis_tready`` and the egress skid level:

``stall_next = !tready_registered & (skid_level != 0)``

The register drives every load in the block through the ``stall`` port of
each unit. Its loads are listed below by unit.

================= ===========================================================
Unit              Loads
================= ===========================================================
sequencer         schedule state, read tags, result write delay line, R
                  writes, port registers to the banks and the lanes, Givens
                  take
scalar unit       16 stage clock gates, the p, x and w file gates, both
                  inverse square roots and the reciprocal
lane array        control gate, gates of the broadcast operand,
                  coefficients, h, corner turn, column, gather, kept, row
                  and carried registers, p_valid
lanes             in each lane the control gate and the gates of the
                  operand, product, accumulator, final sum, result and u
                  registers
bank controller   control gate, port register gates, ingress grants, read
                  capture gates
memory wrappers   chip enable and write enable of the seven macros
ingress           tone taken, tone computed and place released pulses
egress            read pipeline gate, tone queue, R beat gather, status and
                  skid pushes, tone released pulse
================= ===========================================================

The net spans the block and is closed in one cycle without copies and
without a timing exception. The physical flow places the register at the
centre of its loads and builds the net as a buffer tree by script.

The sequencer's pulses to ingress and egress (tone taken, tone computed,
place released, tone done) and the start of the scalar unit are not gated by
the stall. Each is held through a stall, and the receiving unit gates it with
the stall, or loads only through clock gates that the stall closes.

While the stall is high, every stage from the bank read ports through the
lanes, the scalar unit, the sequencer and the bank write ports to the egress
read pipeline holds its state, every memory's chip enable is low and ingress
bank writes wait. Ingress keeps accepting beats into its skid, and the egress
skid and output register keep running. Bank conflicts cannot arise (section
3.3), so egress backpressure is the only cause of a stall.

5.2 Egress skid
---------------

The egress output register loads when ``m_axis_tvalid`` is low or the live
``m_axis_tready`` is high, so a beat stays on the port until it is taken. It
loads through one clock gate, so the live ``m_axis_tready`` drives a single
gate enable rather than 131 multiplexers. ``m_axis_tlast`` and
``m_axis_tuser`` are reset to 0, and ``m_axis_tdata`` is not reset. The
skid between the read pipeline and the output register has a registered
output, so in steady streaming one beat waits in it. The worst case starts
when the live ``m_axis_tready`` falls in cycle 0, as listed below.

===== ======== ================== ============= ======= ============== ============
Cycle tready   tready registered  stall_next    stall   push at end    skid level
===== ======== ================== ============= ======= ============== ============
0     0        1                  0             0       yes            1
1     0        0                  1             0       yes            2
2     0        0                  1             1       no             3
===== ======== ================== ============= ======= ============== ============

The pipeline pushes for two cycles after the output register stops, so the
skid holds three beats. The level rises only in a cycle that pushes without
popping, which needs ``m_axis_tready`` high two cycles earlier, or an empty
skid, and low now, so three beats are never exceeded. The stall is never
raised for more cycles than ``m_axis_tready`` is low, and never while the
skid is empty.

6 Reset
=======

``rst_n`` is sampled into three registers in the same cycle. The first is
the reset of every control register of the block, so a reset takes effect
one cycle after ``rst_n`` falls and ends one cycle after it rises. The other
two sit beside the port gates on the west and east edges, where
``s_axis_tready`` and ``m_axis_tvalid`` are ANDed with their own copy. The
copies are kept distinct in synthesis, so that neither port gate waits on the
reset tree, and no path runs from ``rst_n`` to an output. Every clock gate is
open while the reset register is low, and reset has priority over the stall
in every hold multiplexer, so a reset of one cycle reaches every control
register even during a stall.

With cycle L the first cycle in which ``rst_n`` is low and cycle H the first
in which it is high again, the three registers are low in cycles L+1 to H.
The logic is in reset in those cycles and both ports are closed in exactly
those cycles. In cycle L the ports are open as in any cycle: a beat that
ingress takes then is lost with the tones in flight, and a beat that egress
sends then is delivered. In cycle H+1 ``s_axis_tready`` is high, and a beat
offered then is taken and processed normally. The interface specification
lists the port cycles.

Control state is reset: packet parser, configuration, column buffer places,
tone descriptors, sequencer, stall, egress counters and output valid. Data
registers (lane accumulators, operand registers, the corner turn, the row
and column registers) are not reset and are written before they are read.
The memories keep their contents.

7 Clocks and modes
==================

The block has one clock. Its two modes are listed below.

====== ======== ========= ==================================================
Mode   scan_en  Period    Constraints
====== ======== ========= ==================================================
func   0        889 ps    port budgets of the interface specification, 25 ps
                          setup and 8 ps hold uncertainty
shift  1        10 ns     scan ports at 40% of the period, same uncertainty
====== ======== ========= ==================================================

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with
extracted parasitics, 5% on-chip variation early and late on cells and nets
and a further 10% on the memories, whose timing views are typical only. Port
delays count from the mean clock arrival at the registers. The memory clock
pins hang on the register tree.

Full scan uses SDFHx1 flops in eight chains balanced to within one flop,
stitched by placement and ordered by clock leaf after the clock tree, which
keeps the scan inputs' hold repair small. SDFHx1 has only an inverting output, so a chain
inverts at every flop and the scan shift test allows for it. Clock gates are
ICGx1 cells behind the ``qru_clock_gate`` wrapper with ``scan_en`` on their
test enable, so every flop shifts in mode shift.

The stall register and the broadcast operand register each drive their
loads across the block in one cycle. Both nets are closed as single-cycle
paths without timing exceptions.

8 Floorplan
===========

The outline is rectangular with a width to height ratio of 3:2. It was
sized so that the synthesized standard cells and the seven memories fill
53% of the core: in run 012 synthesis gave 14,953.7 um2 of cells and
8,578.5 um2 of memories, so the core is 258.444 by 172.260 um (4,786 sites
by 638 rows, 52.9% utilization) and the die 261.900 by 175.500 um. The
outline is fixed at these dimensions, and the floorplan stage takes them as
constants. The RTL was frozen at commit 344f807 and changed at commit
6a5349a for two faults that failing tests showed. Its synthesis (flow run
030) gives 119,853 cells with 15,183.8 um2 of standard cells, which with
the memories fill 53.4% of the core. An RTL change needs a reason from a report, a
review or a failing test, given in its commit message. The memories are placed from the data flow, as listed below.

=================== =========================================================
Memories            Place
=================== =========================================================
u_qbank0, u_qbank1  west of the lanes, north and south, staggered, pins east
u_qbank2, u_qbank3  east of the lanes, north and south, staggered, pins west
u_rbank0, u_rbank1  north centre, back to back
u_colbuf            south-west, near ingress, pins east
=================== =========================================================

The north macro of each Q pair is offset from the south one, which leaves
a channel of 12 um in front of each pin edge. Every memory has a halo of
2 um, and a soft blockage keeps the pin channels free of logic other than
buffers. The stream pins lie on the west and east edges above the south Q
banks, and the clock, reset and scan pins at the south centre.

9 Size
======

``LANES`` is 3. At the first synthesis the block had 157,181 cells at four
lanes and 154,283 at three, so three lanes come nearer the estimate of about
49,000 placed cells. The RTL synthesizes to 119,853 cells (flow run 030).
The count is about 2.4 times the estimate because of the exact 40-bit
accumulators, about 17,000 flops and about 40 multipliers. Neither padding
nor cutting is applied.

10 Verification
===============

The Python model fixes every result. Its generator writes the bench's cases
into tests/cases, and its own tests compare it with a floating-point QR
update. The top-level bench plays the cases through the two stream ports
and compares every egress beat. Its twelve runs are listed below, and the
sign-off bench holds all twelve. Sign-off runs them at LANES = 3, and
``make check-pass-through`` runs test=pass_through at LANES = 4.

======================== =====================================================
Run                      Contents
======================== =====================================================
test=workload            sustained stream, several configurations, with every
                         tone interval held to its budget and to the hold,
                         prints tone_budget_pct, gives the power activity
test=backpressure        the workload under random m_axis_tready, with every
                         tone interval held to its budget net of the cycles
                         in which the pipeline can be stalled. Seed 1 runs
                         with the default memory models, which hold rd_out.
                         Seeds 1 and 2 also run with +kit_memories, under
                         which rd_out is random after a cycle with ce_in low
                         and gives the old word after a write, as in the
                         platform's models.
test=edges               zero tail, p[n] = 0, n = M-1, t = n, (15, 0), M = 2,
                         full-scale and saturating inputs, and the joining
                         indices and targets 10, 11, 13 and 14
test=review              the cover cases of the design review
test=malformed           every malformed packet
test=colbuf              the column buffer at and beyond its lead
test=colbuf_stale        32 stale columns, whose factor packets never come
                         or are cut short, displaced by later columns, with
                         500 idle cycles before each later configuration
test=pass_through        sustained stream in which runs of one, two, three
                         and five tones passed through, and a run of three
                         updated (2, 1, 1) tones, are each followed by three
                         updated tones, at ten configurations, with every
                         tone interval held to its budget and to the hold,
                         prints pass_through_budget_pct. In two runs of one
                         tone passed through, 68 beats of other packets lie
                         between the factor packets of the next two updated
                         tones, (16, 0, 0) and (16, 1, 0).
test=reset               a reset of one cycle and one of three cycles in
                         mid-traffic, each starting with a beat taken on both
                         ports in the middle of a packet and of a tone, and
                         the next stream offered from the cycle in which
                         ``rst_n`` rises and from the cycle after
test=stall_reset         a one-cycle reset during a stall
======================== =====================================================

The tone interval is judged from the second tone after reset. In the
workload and pass-through runs m_axis_tready stays high, and the bench checks
what section 4.5 states of the interval. A tone passed through takes exactly
224 cycles, and so does an updated tone without swaps whose passes end
before cycle 224 (the passes of section 4.1 with the turnaround and the fills
at 24 cycles each). No tone takes fewer than 224 cycles, and every tone of
one configuration takes the same interval. These
runs also fail when their case holds a malformed packet or more than 68
beats of other packets between two factor packets.

RTL assertions check the turnaround bound, the tone hold and its held
cycles, one grant per memory per cycle, on each of the six read paths that a
pending read that did not arrive in the present cycle arrived in a stalled
one, and the register-only write data selects.
