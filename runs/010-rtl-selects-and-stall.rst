==========================================================
Run 010: selects and stall copied near their loads
==========================================================

The worst routed paths of run 009 were selects of high fanout and reads
across the die. The RTL was changed group by group, each change with the
report line that asked for it, and the whole flow ran again from synthesis
in flow run ``qru`` (4 threads up to the tree, 8 for global route). No
latency changed: the bench, the workload figure (90.0% at LANES 3, 95.8% at
LANES 4), the turnaround (19 cycles) and the four-state check are as
before, and coverage and mutants pass on the new RTL.

RTL changes
===========

The table lists each change with the routed slack of run 009 that asked for
it.

======================================================= ========= ==========================================
Run 009 path group                                      Slack, ps Change
======================================================= ========= ==========================================
pick_kept, pick_turn, op_slot_q to own                  -424.1    one select copy a lane and half word, the
                                                                  operand OR as a balanced tree
u_sequencer.cqt_tag_valid to column                     -409.8    select taken a stage earlier, one copy a
                                                                  column entry
u_banks.epar_q to eq_rdata, er_rdata                    -383.6    select copies a 16-bit group
u_banks.cpar_q to cqs, cqt, cr_rdata                    -346.1    select copies a 16-bit group
u_qbank1 read data to eq_rdata                          -257.5    west and east halves meet only at
                                                                  the read register
a_pick to result, result_sat                            -359.2    writeback rounds a registered copy of the
                                                                  sum, slot multiplexer removed
source_select, result_copy to q_wdata                   -327.5    word selects copied a 32-bit lane
u_sequencer.stall to egress, scalar, ingress            -301.1    13 copies of the stall register, one a
                                                                  unit or register file
u_sequencer.cfg_t to lane decodes                       -317.4    swap flags registered at the descriptor
p_keep, p_negate to the accumulators                    -293.3    base registered a stage earlier, sign
                                                                  flops copied
_214360_ (u_ingress.skid_read) to config_first, last    -222.4    skid head at a fixed entry, select copied
======================================================= ========= ==========================================

Synthesis keeps every copy (each is marked ``keep``). It gave 116,974 cells
and 14,947.1 um2 of standard cells against 118,337 and 14,935.6 um2 before,
so the core is 258.444 by 172.260 um and the die 261.900 by 175.500 um.

Placement
=========

Placement repair started from a far better netlist (-640.4 ps and -522 ns
before repair_timing against -727.3 ps and -1,166 ns) and ended at a lower
TNS. The worst placed paths are now inside a lane or the scalar: the
multiplier's final adder behind the broadcast operand and the 40-bit
accumulate. No select or stall group is among the 3,000 worst endpoints.

========================= ============== ==============
After detailed placement  Run 008        Run 010
========================= ============== ==============
WNS, SS (ps)              -160.0         -165.6
TNS, SS (ns)              -71.2          -47.8
Endpoints below -45 ps    700            436
Cell area (um2)           25,927         25,911
========================= ============== ==============

Clock tree
==========

Each SRAM now has a clock buffer of its own beside its pin. The SRAM clock
pins arrive 18.7 ps after the register mean at SS (65 ps in run 008) and
within 41.1 ps of each other. The tree stage took 7 minutes.

========================= ============== ==============
After the tree and repair Run 008        Run 010
========================= ============== ==============
WNS, SS (ps)              -196.2         -222.4
TNS, SS (ns)              -199.0         -169.4
Hold, SS / FF (ps)        +14.5 / +1.4   +11.3 / +9.1
Hold buffers              10,130         9,795
Register clock spread, SS 147.6 ps       137.7 ps
========================= ============== ==============

The worst path after the tree runs from a lane's active flag through seven
chained repair buffers into the multiplier, and its clock launches 124 ps
after the capture clock, both behind clock gates. An experiment on the
tree database delayed the 298 register leaves that arrive early by one to
four clock buffers each: the earliest register clock moved from 399.9 to
430.9 ps and TNS from -186.4 to -171.0 ns, but WNS stayed at -286.8 ps, so
the change was not taken.

Global route
============

Global route of run 010 did not converge as run 008's had. Run 008 removed
its overflow in 20 extra iterations. Run 010 ran the 50 extra iterations,
then took the non-default rule off 15 clock nets in the lane array's row,
carried, gather, column, turn and u registers (GRT-0273) and started
another 50. The congestion therefore sits among the lane array's word
registers, where the operand select copies of this RTL add nets.

After the second 50 iterations global route ended without overflow, but
only by long detours inside the lane array. Wire length rose from 1.374 to
1.537 million um (12%), and with global-route parasitics setup read
-1,946.6 ps before any repair (run 008: -628.3 ps). On the worst path the
lane's own operand register is clocked at 1,129.6 ps, since its clock net
lost its rule and detoured, and three nets inside the lane take 461 to
535 ps each.

========================= ============== ==============
Global route              Run 008        Run 010
========================= ============== ==============
Extra iterations          20             100
Overflow at the end       0              0
Wire length (um)          1,374,211      1,537,416
M5 / M6 / M7 usage        24.8 / 29.3 /  32.9 / 32.6 /
                          6.6%           10.5%
WNS before repair (ps)    -628.3         -1,946.6
TNS before repair (ns)    -789.1         -1,079.5
========================= ============== ==============

The register copies that cut the routed paths of run 009 leave the lane
array without room to route. This RTL is therefore not routed. The next
step is to find, from the congestion map of this database, which copies
crowd the lane array (the operand select copies for each half word, the
two copies of the lane's own operand, the balanced OR trees), and to keep
only those that the routed paths need.

Run 011
=======

Run 011 repeated run 010 with synthesis mapping to LVT and SLVT and the
lane's active flag copied for each byte (commit c96c410). It placed at
-187.9 ps and -12.5 ns and read -272.1 ps and -90.5 ns after the tree and
its repair (hold +14.7 ps at SS, +9.8 ps at FF). Its worst path runs from
the single broadcast register across the lanes through about 130 ps of wire
buffers into a multiplier, with 109 ps of clock skew against it. Its global
route met the same congestion in the lane array: after 100 extra
iterations it started a third round, and it was not finished when this
record was written.

========================= ============== ============== ==============
After the tree and repair Run 008        Run 010        Run 011
========================= ============== ============== ==============
WNS, SS (ps)              -196.2         -222.4         -272.1
TNS, SS (ns)              -199.0         -169.4         -90.5
Hold, SS / FF (ps)        +14.5 / +1.4   +11.3 / +9.1   +14.7 / +9.8
========================= ============== ============== ==============

Not done
========

Neither RTL was detailed-routed or signed off. Coverage, mutants, the
bench at both lane counts, the turnaround and the four-state check passed
on commit c96c410. A copy of the broadcast register for each lane, asked
for by run 011's worst path, is the next change of the lane array once the
congestion is understood.
