==========================================
qru interface specification
==========================================

1 Ports
=======

Every port is synchronous to the rising edge of ``clk``. The ports are listed
in the following table.

=================== ===== ===== ====== =============================================
Port                Dir   Width Edge   Function
=================== ===== ===== ====== =============================================
clk                 in    1     south  clock, 889 ps
rst_n               in    1     south  synchronous reset, active low
s_axis_tdata        in    128   west   ingress data
s_axis_tuser        in    2     west   packet type, constant over a packet
s_axis_tlast        in    1     west   last beat of a packet
s_axis_tvalid       in    1     west   ingress beat valid
s_axis_tready       out   1     west   ingress beat accepted
m_axis_tdata        out   128   east   egress data
m_axis_tuser        out   2     east   beat type
m_axis_tlast        out   1     east   last beat of a tone (the status beat)
m_axis_tvalid       out   1     east   egress beat valid
m_axis_tready       in    1     east   egress beat accepted
scan_en             in    1     south  scan shift enable, clock-gate test enable
scan_in             in    8     south  scan chain inputs
scan_out            out   8     south  scan chain outputs
=================== ===== ===== ====== =============================================

A beat is transferred in a cycle in which both tvalid and tready are high.
Both streams follow AXI4-Stream: once tvalid is high, tdata, tuser and tlast
hold until the beat is transferred. ``s_axis_tready`` and ``m_axis_tvalid``
are low in every cycle in which the logic behind the port is in reset
(section 4.6), so no transfer completes then.

Each 128-bit beat carries four 32-bit complex entries. Entry e (0 to 3) lies
in bits 32e+31:32e with the real part in the low half.

2 Ingress packets
=================

2.1 Packet types
----------------

The packet type is given by ``s_axis_tuser`` as listed below.

===== ============= ======= ===============================================
tuser Packet        Beats   Contents
===== ============= ======= ===============================================
0     factors       99      header, *Q* (64 beats), *R* (34 beats)
1     column        5       header, *h* (4 beats)
2     configuration 1       group size, joining index, target, tone range
3     reserved      --      always malformed
===== ============= ======= ===============================================

The header beat of a factor or column packet carries the tone index in bits
11:0. Its other bits are ignored.

2.2 Column packet
-----------------

Beat b (1 to 4) after the header holds h[4(b-1)+e] in entry e, in Q3.12.

2.3 Factor packet
-----------------

Beats 1 to 64 hold *Q* in column-major order: beat b holds rows
4g..4g+3 of column c, with c = (b-1) div 4 and g = (b-1) mod 4, and row
4g+e in entry e, in Q1.15. Beats 65 to 98 hold the 136 entries of the upper
triangle of *R* in row-major order (R[0][0..15], R[1][1..15] and so on to
R[15][15]), four a beat, entry number 4(b-65)+e in entry e, in Q3.12.

2.4 Configuration packet
------------------------

The single beat holds the fields listed below. Other bits are ignored.

============ ====== =====================================================
Field        Bits   Range
============ ====== =====================================================
M            4:0    group size, 2 to 16
n            11:8   joining index, 0 to M-1
t            19:16  target position, 0 to n
first        43:32  first tone of the range
last         59:48  last tone of the range, first to 4095
============ ====== =====================================================

After reset the configuration is M = 16, n = 0, t = 0, first = 0 and
last = 4095.

3 Egress beats
==============

For every tone the block sends 99 beats: *Q* in 64 beats (``m_axis_tuser`` 0),
*R* in 34 beats (``m_axis_tuser`` 1), both in the order and packing of the
factor packet, and one status beat (``m_axis_tuser`` 2) with ``m_axis_tlast``
high. ``m_axis_tlast`` is low on every other beat. Tones leave in the order in
which their factor packets arrived.

The status beat holds the fields listed below. Other bits are zero.

============ ====== =========================================================
Field        Bits   Contents
============ ====== =========================================================
tone         11:0   tone index of the factor packet
M            20:16  group size used, 0 for a tone passed through
n            27:24  joining index used, 0 for a tone passed through
t            31:28  target position used, 0 for a tone passed through
swaps        35:32  swaps done, n - t
SAT          40     a result was clamped (specification, section 2.2)
ZERO_TAIL    41     the tail norm was zero and the identity reflection used
NO_COLUMN    42     no staged column matched, the tone was passed through
PKT_ERROR    43     a malformed packet was dropped since the previous tone
COL_DROPPED  44     an awaiting column was displaced since the previous tone
COL_DISCARD  45     staged columns older than the matched one were discarded
count        63:48  number of tones sent since reset, modulo 65536, 0 for the
                    first tone after reset
============ ====== =========================================================

"Since the previous tone" means between the previous factor packet that was
accepted and this tone's factor packet, in stream order.

4 Operation
===========

4.1 Configuration and columns
-----------------------------

A configuration packet sets the configuration for the column packets that
follow it in the stream. A column packet whose tone index lies in the range
first..last is staged in the column buffer together with a copy of the
configuration. A column packet outside the range is not staged and raises no
flag, even while 32 columns await, so the factors of that tone pass through
with NO_COLUMN.

A factor packet takes the oldest staged column with its tone index among the
columns staged ahead of it in the stream that await factors, and the tone is updated with that column and its
configuration. Staged columns that await factors and are older than the one
taken are discarded, and the tone raises COL_DISCARD. When no staged column
matches, the tone is passed through: its *Q* and *R* leave unchanged, with
NO_COLUMN set, and no staged column is discarded.

4.2 Column buffer
-----------------

The column buffer holds 32 columns. A column occupies a place from its
header beat until the tone that takes it starts its projection, or until it
is displaced. A column packet whose header beat arrives while 32 staged
columns await factors displaces the oldest of them, which is dropped, and the
next tone raises COL_DROPPED. The new column then takes the freed place and is
staged as usual. The decision is made at the header beat, which must have
tuser 1, tlast low and a tone index inside the range in force. A displacement
stands even when the packet later turns out to be malformed, and COL_DROPPED
is raised for no other reason. A column packet that arrives while fewer than
32 await factors but all 32 places are occupied is held, with
``s_axis_tready`` low, until a place is freed. Because the factors of the
occupying tones have already arrived, the place is always freed. Whether a
column is dropped therefore depends on the stream order alone, never on
backpressure.

4.3 Malformed packets
---------------------

A malformed packet is dropped whole and the next tone raises PKT_ERROR. The
cases are listed below.

============================================ =================================
Case                                         Outcome
============================================ =================================
tuser 3                                      dropped up to and including tlast
tlast before the last beat of its type       dropped
no tlast on the last beat of its type        dropped up to and including tlast
tuser changes within a packet                dropped up to and including tlast
configuration field out of range             dropped, configuration unchanged
============================================ =================================

A malformed column packet is never staged. When its header beat displaced a
column (section 4.2), the next tone raises COL_DROPPED as well as PKT_ERROR.
A dropped factor packet sends no tone. Its staged column still awaits
factors, so a later factor packet of its tone takes it. Until then it is
discarded when a later factor packet takes a later column, or displaced as
in section 4.2.

4.4 Shared resources
--------------------

Ingress shares memories with the pipeline. Where both address one memory in
a cycle the pipeline goes first and ingress waits, holding its beats. This
delays ingress but changes no result. A tone starts only when its factor
packet has fully arrived, so its data is never read before it is written.

4.5 Backpressure
----------------

``m_axis_tready`` may be low in any cycle. The beat on the port then holds,
and after a latency of two cycles the block stalls its pipeline until the
egress buffer can accept again. The output is bit-identical to the output of
an unstalled run.

4.6 Reset
---------

``rst_n`` low for one or more cycles resets all control state. Tones in
flight, staged columns and pending flags are lost, the configuration returns
to its reset values and the tone count restarts at 0. The contents of the
memories are kept but never read before they are written again.

``rst_n`` is sampled at the rising edge of ``clk``. Let cycle L be the first
cycle in which ``rst_n`` is low and cycle H the first cycle in which it is
high again. The logic is in reset in cycles L+1 to H, and each port is closed
in exactly those cycles by a reset register at its own edge, as listed below.
A reset of one cycle (H = L+1) closes the ports in cycle L+1 only.

============ ================== ================== ==============================
Cycle        ``s_axis_tready``  ``m_axis_tvalid``  Beats
============ ================== ================== ==============================
L            as in any cycle    as in any cycle    An ``s_axis`` beat transferred
                                                   is lost with the tones in
                                                   flight. An ``m_axis`` beat
                                                   transferred is delivered.
L+1 to H     low                low                none transferred
H+1          high               low                An ``s_axis`` beat offered is
                                                   transferred and processed
                                                   normally.
============ ================== ================== ==============================

A beat on ``m_axis`` that has not been transferred by the end of cycle L is
lost. ``m_axis_tvalid`` stays low after cycle H until the first beat of the
next tone.

4.7 Tone interval
-----------------

The tone interval of a tone is the number of cycles after the transfer of
the previous status beat up to and including the transfer of its own, less
the cycles among them in which ``m_axis_tvalid`` is high and
``m_axis_tready`` was low two cycles earlier. The first tone after reset has
no interval. The cycles left out include every cycle in which the pipeline
is stalled (section 4.5), because the stall follows ``m_axis_tready`` by two
cycles and is raised only while a beat waits in the egress skid, which keeps
a beat on the port. They also include cycles that raise no stall, such as
those in which a status beat waits at the port while the skid is empty.

A status beat held at the port by ``m_axis_tready`` for L cycles is
transferred L cycles later, and at least L - 1 of those cycles are left out,
so the hold lengthens the interval of its tone by at most one cycle. The
interval of the next tone starts when the beat is transferred.

Under sustained streaming the interval of every tone after the first is at
most its budget (specification, section 4.1), with n - t = 0 for a tone
passed through. The stream is sustained when all of the following hold:

* ``s_axis_tvalid`` is high in every cycle.
* Every packet is well formed, so none is dropped (section 4.3).
* At most 68 beats of other packets lie between the last beat of one factor
  packet and the first beat of the next.
* No column packet waits for a place (section 4.2), which holds while every
  column packet leads its factor packet by at most 24 tones.

A tone is held to its budget when the conditions hold from the last beat of
the previous factor packet to the last beat of its own.

A dropped factor packet sends no tone, and its beats count among those
between the factor packets before and after it. The tone whose factor packet
follows a dropped one is not held to its budget.

5 Timing
========

The port budgets in mode func are given below, counted from the mean clock
arrival at the registers. Inputs are driven by BUFx2_ASAP7_75t_R and outputs
drive 4 fF. The minimum delays are 0 ps.

=========================================== ============= ==============
Ports                                       Input delay   Output delay
=========================================== ============= ==============
s_axis_tdata, s_axis_tuser, s_axis_tlast,   480 ps
s_axis_tvalid
s_axis_tready                                             420 ps
m_axis_tdata, m_axis_tuser, m_axis_tlast,                 445 ps
m_axis_tvalid
m_axis_tready                               400 ps
rst_n                                       150 ps
=========================================== ============= ==============

Every input enters a register at its edge and every output leaves one.
``m_axis_tready`` also enables the egress output register, and
``s_axis_tready`` and ``m_axis_tvalid`` each pass one AND gate with the reset
register of their edge. ``rst_n`` enters only the three reset registers, so
no path runs from ``rst_n`` to an output.
