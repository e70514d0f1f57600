# qru: joining-line QR update engine

qru rebuilds the per-tone QR factors of a 16-line G.fast vectoring group when
a line joins. For every tone it projects the joining line's crosstalk column
through the stored Q, applies one complex Householder reflection, writes the
new column of R and moves the new line to its target position by adjacent
column swaps restored with Givens rotations. It is a flat ASAP7 hard macro at
1.125 GHz (889 ps) with seven SRAM macros, one clock and a synchronous reset,
fed and drained by two 128-bit AXI4-Stream ports. There is one instance per
vectoring group.

![routed qru](doc/images/qru_routed.png)

The RTL of commit 6a5349a after iteration 1 of the detailed route, with
the ECO's threshold-voltage swaps, filled (run 030, runs/030; the ECO of
run 032 changes no wire, so the picture stands for it too): Q source banks
west, result banks east, R banks at the north centre and the column
buffer south-west of the lanes. The picture is drawn by
flow/scripts/image.tcl at 0.8 um a pixel (`FLOW_IMAGE_RESOLUTION=0.8`).

## Targets and results

The table gives each target against its latest measurement, with the run
that made it (records in `runs/`). Run 030 built every stage from an empty
build folder with the flow inputs of commit 6a5349a. Run 032 took its
routed database through the ECO of commit 9e72a7b, which also swaps
registers and slew-missing drivers to their SLVT twins, and on to fill,
the final database and the views (commit b50a6a3). `make signoff
SIGNOFF_ARGS=--record` on commit b50a6a3 and `signoff run signoff/qru.toml
--record` on commit 7b8310a, which only removes the pending row of the
setup miss that run 032 mends, then ran on that build. The verdict of the
second: SIGNOFF OPEN qru (not signed off): 25 passed; open: routing, drc, lvs, electrical; not applicable: frozen, antenna, levels, faults, record.
The own checks of the first passed, but for the register clock skew
(see below). The figures of this README come from those runs unless the
table names another run. Run 033 builds every stage again from an empty
build folder with the same flow inputs (commit 0ba4020); its route, ECO
and sign-off DRC give the figures of runs 030 and 032, and it adds the
check of gaps at short edges (runs/033). The block is not signed off. Commit 1b1c0ad is release
1.0 (tag `v1.0`; see the qru release 1.0 notes), on the RTL before the
two mends of commit 6a5349a.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Bench, twelve runs, bit-exact against the model | BENCH PASS | pass at LANES 3 and 4, test=colbuf_stale and test=pass_through included | sign-off's function group on b50a6a3, `make bench-lanes4` on d3f5c86 | closed |
| Backpressure run bit-identical to unstalled | identical | identical, three runs, two of them with memory models that read as the platform's | `test=backpressure` on d3f5c86 | closed |
| Tone interval under sustained streaming | at most 100% of budget | 89.2% (LANES 3) and 94.6% (LANES 4) on the workload; 90.5% and 99.0% after tones passed through | sign-off and `make check-pass-through` on b50a6a3; LANES 4 workload on 28c08d4 | closed |
| Turnaround, last projection product to first broadcast | at most 24 cycles | 20 (LANES 3), over 532 tones of the twelve runs | `make check-turnaround` on b50a6a3 | closed |
| Mutants caught | 85% of 30, 70% of 20 | 100% and 100% of control mutants | sign-off's function group on b50a6a3 | closed |
| Coverage | 90% of lines and branches | 99.95% lines, 99.5% branches | sign-off's function group on b50a6a3 | closed |
| Equivalence, gate-level simulation, crossings | pass | pass on the routed netlist, 24 of 24 gate-level runs (twelve on the synthesized and twelve on the routed netlist) | run 032 | closed |
| Cell count | about 49,000 placed | 119,846 synthesized and 136,383 placed without taps, 8,322 of them hold buffers (LANES 3) | run 030 | open |
| Setup at SS, func, 889 ps | WNS >= 0 | +2.2 ps; TT +126.7 ps and FF +189.3 ps | run 032 | closed |
| Hold at SS, TT and FF | >= 0 | +31.9, +20.4 and +11.6 ps | run 032 | closed |
| Stall and broadcast nets single-cycle, no exception | met | no exception on either | run 032 | closed |
| Register clock skew | at most 50 ps at SS (plan) | 69.8 ps at SS, 42.6 ps at TT, 35.2 ps at FF (own check with the flow's extraction) | run 032 | open |
| Port register skew | at most 44.45 ps | 19.6 ps at SS, 15.8 TT, 13.7 FF | run 032 | closed |
| Clock slew | at most 60 ps | 26.6 ps at TT | run 032 | closed |
| Slew and capacitance | within the Liberty limits | slew over 320 ps at 180 pins at SS, 128 at TT and 109 at FF, worst 0.890 ns at place18561/A; capacitance passes | run 032 | open |
| SLVT share | at most 28% of cells | 13.16% (17,944 of 136,383) | run 032 | closed |
| Outline and utilization | die 261.900 by 175.500 um, at most 70% | fixed die; 53.4% synthesized, 62.6% routed | runs/014, run 032 | closed |
| Static IR drop | at most 3% a rail | 2.24% VDD, 2.11% VSS, an estimate, since the SRAMs draw the specification's estimated power | run 032 | closed |
| Power on the workload at TT | reported | 86.8 mW, an estimate resting on the SRAMs' estimated power | run 032 | reported |
| Routing layers and reserved tracks | M1 to M7, every third M7 track free | no net above M7 (sign-off); reserved M7 tracks clear in the database and the LEF (own check) | run 032 | closed |
| Routing, DRC, LVS | clean | route stopped after iteration 1 with 13,057 router markers; sign-off's routing check finds 10,980 rule hits in 34 rule and layer items and 1,489 shorts, no open; 1,105 deck hits in 13 rules in the 98 of 486 windows that the deck ran on, 2,289 in 15 rules over the whole die (`make flow-drc`, run 033); 594 LVS shorts, no open | route of run 030, sign-off of run 032 | open |
| Gaps under 18 nm at short edges, M1 to M3, whole die | none (the kit's rules) | 1,418 in the final GDS (169 on M1, 161 on M2, 1,088 on M3), each inside a marker of the unfinished route; none in the tree-stage layout | `make check-short-edge-gaps`, run 033 | open |
| Scan chains flushed | pass | 8 chains of 2,220 flops traced in the routed netlist and flushed | run 032 | closed |
| Antennas | clean | no antenna rule in the kit | run 032 | not applicable |

The outline is fixed at die 261.900 by 175.500 um and core 258.444 by
172.260 um, which the floorplan stage takes as constants. The RTL's
synthesis has 15,183.8 um2 of standard cells, which with the 8,578.5 um2
of memories fill 53.4% of the core.

## Closed and open

Closed: the specification and model, the whole RTL at full size with
LANES = 3 (frozen at commit 344f807 and mended at commit 6a5349a for two
faults: a column packet that arrives while 32 columns await now displaces
the oldest, and read data that leaves a memory in a stalled cycle is held
in a register; runs/030), the bench and its twelve runs, mutants and
coverage, the constraints of both modes, the fixed outline, macro and pin
placement, power grid, reserved M7 tracks and scan chains, the stall as
one register with its buffer tree, and global route without overflow. In
run 032's sign-off the logic checks, equivalence and gate-level
simulation of the routed netlist, parasitics, port register skew, clock
slew, setup and hold at every corner, capacitance, IR drop, power, the
grid and the committed hand-off views passed.

Open, each listed in `signoff/pending`:

* Detailed routing does not converge in a session. Run 030's router left
  52,728 markers after its first pass (82 minutes on 6 threads) and
  13,057 after iteration 1 (129 minutes), at a peak of 45.6 GB, so the
  route stage stops there. Those markers give sign-off's routing rule
  hits and shorts, its DRC hits and its LVS shorts, which `signoff/pending`
  lists item by item. The markers gather in the lane array, whose
  global-route guides fill about 75% of the raw tracks of M2 to M7 in its
  40 um square at (120, 80) um (runs/013, runs/019). Cell padding, layer
  derates and routing every net again after repair moved markers between
  layers more than they removed them (runs/019, runs/026): the lane
  array's wire is the cause. Of the routed wire in its hot window, 97%
  belongs to nets with a cell in the window, which holds the lanes'
  operand files, their datapaths and the selection into the Q banks'
  write data (runs/032), so steering other nets round it frees little;
  the fix needs less logic or fewer file bits in the lane array itself.
  The reroute stage (flow/scripts/reroute.tcl, `FLOW_REROUTE=1`) took
  the router to 1,577 markers after four more iterations (run 018), but
  takes about five hours, so the default flow leaves it out. On run 033's
  route it left 10,593 markers after its iteration 1 and 7,158 after
  iteration 2, 5 h 17 min after its start, and had not ended (runs/033).
* Sign-off's DRC does not see the whole layout, two items with a reason
  that starts with 'tool:' in `signoff/pending`. Its deck reads 98 of the
  die's 486 windows. `make flow-drc` runs the same rules on the whole die
  (flat, in 20 um tiles, 45 minutes): on run 033's final GDS it gives
  2,289 markers in the 15 rules that sign-off judges, against 1,105 in 13
  rules in sign-off's own draw and 702 in 11 with `--seed 3`; M6.S.1
  (12) and V3.W.1 (1) are among them, which sign-off's own draw does not
  meet. And by its rule text the deck drops every M1 to M3 spacing
  marker that touches an edge of another length class, so a gap between
  a short edge and a long one goes unreported however narrow; signoff
  1.6d, with its default seed and `--seed 3`, reports no M1.S.1, M2.S.1
  or M3.S.1. `make check-short-edge-gaps` stands in: it fails on any gap
  under 18 nm on M1 to M3 of the whole GDS, and finds 1,418 in the final
  GDS (169 on M1, 161 on M2, 1,088 on M3) and none in the tree-stage
  layout (cells, grid, pins). Every one of those gaps and of the 2,289
  deck markers, and each of ten places at which the final GDS breaks
  M1.S.1, M2.S.1, M3.S.1, M6.S.1 and V3.W.1 (runs/033-places.txt), lies
  inside a marker of the router's iteration 1: they are wires of the
  unfinished route above, which the router's own check marks (runs/033).
  The check also prints, and does not judge, gaps at short edges under
  the larger line-end values (the kit's cells and the stock gcd route
  break them): on M3, 5,938 under S.2's 25 nm and 1,914 under S.4-5's
  31 nm, most of them outside the router's markers, so the router's own
  rules allow them and a converged route need not remove them.
* Slew is over the 320 ps limit at 180 pins at SS. The nets are those
  that the detailed router took round the lane array's crowded window:
  net18562 runs 313 um of wire between pins 121 um apart and carries
  54 fF, so the slew at place18561/A is the wire's own RC (runs/030). The
  route stage's repair at global route cannot see those detours. The ECO
  stage swaps the drivers of such nets to their SLVT twin, which took
  the pins over the limit from 225 to 180 (run 032, runs/032); the rest
  are beyond any driver. An optional slew ECO
  (`FLOW_SLEW_ECO=1`: buffers on the routed database, the route of their
  nets and two more router iterations) took the misses to 65 pins on run
  030's database, but setup at SS to -12.3 ps and the router's markers
  to 13,738, in 2.6 hours (run 031, runs/031), so the default flow leaves
  it out.
* Register clock skew at SS is 69.8 ps against the plan's 50 ps (own
  check on the flow's extraction); sign-off's clocks check, which has no
  register skew limit, reads 66.8 ps.
* The cell count is about 2.8 times the specification's estimate of about
  49,000 placed cells (exact 40-bit accumulators, about 17,000 flops and
  about 40 multipliers).
* A tone's first swap lengthens it by up to 125 cycles at LANES 4 (128
  at three) and each later swap takes up to 42 cycles (50), against the
  32 (48) a swap of the plan's schedule (`swap_cycles`). Every tone meets
  its budget, with a least margin of 3 cycles: (16, 1, 0) at 285 of 288
  at LANES 4 (runs/030).

The ECO stage (flow/scripts/eco.tcl and eco_apply.tcl) swaps cells to
their twin of the other threshold voltage only, which keeps every wire,
and checks that no wire is lost: gates on setup paths to 2 ps of slack
at SS, then the scan flops of endpoints still short of that, which the
resizer leaves alone, then the drivers of nets over the slew limit, each
swap kept only if it gains without lowering setup or hold below its
floor (runs/032). The optional slew ECO (flow/scripts/eco_buffers.tcl
and eco_route.tcl) adds cells and routes their nets. The scan flush
bench turns off the memory models' check that no access repeats in the
next cycle under `+scan_shift` (commit 95e2bbe), since in shift the
memories' inputs follow the shifted bits.

## Hand-off views

`make views` builds GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and
the SDC of both modes into build/views. The three Liberty files in views/
were built from run 032's final database (run 030's route after iteration
1, run 032's ECO, fill) by commit b50a6a3, and the LEF, unchanged since,
by commit fe8d03c;
they describe a block that is not signed off. The qru integration notes
list each view.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbench, memory and clock-gate models for simulation |
| model/ | bit-exact Python model and the generator of tests/cases |
| tests/ | model tests, unit benches, generated cases |
| constraints/ | SDC for modes func and shift |
| flow/ | ORFS synthesis settings and the team's own Tcl stages |
| checks/ | own scripts for targets that the sign-off command does not measure |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and run records |

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform
(`FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout,
Python 3 with numpy, pytest and the klayout module, and the installed `signoff` command, which is
the project's sign-off. Only SIGNOFF PASS is signed off.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: model tests, the self-test of the short-edge gap check, bench, coverage and mutants, flow through global placement, the floorplan and scan check and the early sign-off run |
| `make bench` / `make bench-lanes4` | the bench at three and four lanes |
| `make cases` | regenerates tests/cases from the model |
| `make signoff` | the whole flow from a clean checkout to GDS, then sign-off and the own checks |
| `make views` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC for integration |
| `make flow-drc` | the flow's KLayout DRC rules on the whole die of the final GDS, flat in 20 um tiles (a run-time copy of the deck), markers counted by rule and listed by place (a report; sign-off judges DRC) |
| `make check-short-edge-gaps` | gaps under 18 nm on M1 to M3 of the final GDS, short edges included, which the deck's spacing rules drop |
