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

Routed design of run 012: Q source banks west, result banks east, R banks
at the north centre and the column buffer south-west of the lanes. The
picture is drawn by flow/scripts/image.tcl at 0.8 um a pixel
(`FLOW_IMAGE_RESOLUTION=0.8`).

## Targets and results

The table gives each target against its latest measurement, with the run
that made it (records in `runs/`). The last whole sign-off ran in run 012
(`make signoff SIGNOFF_ARGS=--record` from a clean checkout, commits
07ecb0c and fc32ccc): its verdict was SIGNOFF OPEN (not signed off), with
22 checks passing and routing, drc, lvs, slack, clocks and electrical
open. Since then the RTL has changed and was frozen at commit 344f807, and
the clock tree and the stall net are built to a plan. Run 014 (commit
c3fa6e6) took the frozen RTL to global route and through iteration 1 of
the detailed route, and run 015 (commits 1320576 and 4e5d7ce) ran the ECO
stage on that database, so the frozen RTL's figures are the flow's, with
parasitics extracted from an unfinished route at best, not sign-off's. The
figures of this README come from commit 28c08d4 and the runs it names. The
block is not signed off.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Bench, ten runs, bit-exact against the model | BENCH PASS | pass at LANES 3 and 4, test=pass_through included | `make function` on 28c08d4, `make bench-lanes4` | closed |
| Backpressure run bit-identical to unstalled | identical | identical, two seeds | `test=backpressure` | closed |
| Tone interval under sustained streaming | at most 100% of budget | 89.2% (LANES 3) and 94.6% (LANES 4) on the workload; 90.5% and 99.0% after tones passed through | `test=workload`, `test=pass_through` on 28c08d4 | closed |
| Turnaround, last projection product to first broadcast | at most 24 cycles | 20 (LANES 3) | `make check-turnaround` on 28c08d4 | closed |
| Mutants caught | 85% of 30, 70% of 20 | 100% and 100% of control mutants | `make function` on 28c08d4 | closed |
| Coverage | 90% of lines and branches | 99.95% lines, 99.49% branches | `make function` on 28c08d4 | closed |
| Equivalence, gate-level simulation, crossings | pass | pass on run 012's routed netlist, 18 of 18 gate-level runs; not run on the frozen RTL | runs/012 | open |
| Cell count | about 49,000 placed | 116,908 synthesized (LANES 3) | runs/014 | open |
| Setup at SS, func, 889 ps | WNS >= 0 | -77.3 ps (TNS -6.76 ns) extracted from run 014's route after iteration 1, before the ECO; -74.1 ps at global route, +1.8 ps placed, estimates; -213.0 ps signed off on run 012's RTL | runs/015, runs/014, runs/012 | open |
| Hold at SS, TT and FF | >= 0 | +7.1 ps at SS and -4.5 ps at FF extracted from run 014's route, before the ECO's 254 hold buffers; +12.0 / +9.0 / -4.6 ps signed off on run 012's RTL | runs/015, runs/012 | open |
| Stall and broadcast nets single-cycle, no exception | met | stall -2.4 ps at global route as a buffer tree; broadcast operand to lane 1 -52.4 ps after the tree | runs/014 | open |
| Register clock skew | at most 50 ps at SS (plan) | 40.3 ps at SS, estimated; 190.3 ps at sign-off on run 012 | runs/014, runs/012 | open |
| Port register skew | at most 44.45 ps | within 18.1 ps of the register mean, estimated; 63.3 ps at sign-off on run 012 | runs/014, runs/012 | open |
| Clock slew | at most 60 ps | 32.9 ps at SS and 24.3 ps at TT, estimated; 173.3 ps at TT on run 012 | runs/014, runs/012 | open |
| SLVT share | at most 28% of cells | 14.73% routed | runs/012 | closed |
| Outline and utilization | die 261.900 by 175.500 um, at most 70% | fixed die; 52.5% synthesized, 62% at global route | runs/014 | closed |
| Static IR drop | at most 3% a rail | 2.23% VDD, 2.10% VSS, an estimate, since the SRAMs draw the specification's estimated power | runs/012 | closed |
| Power on the workload at TT | reported | 83.9 mW, an estimate, of which 40.3 mW are the SRAMs at the specification's estimates | runs/012 | reported |
| Routing layers and reserved tracks | M1 to M7, every third M7 track free | 1,364 reserved tracks clear on run 012; the LEF check is written and has run on a stand-in only | runs/012 | closed |
| Routing, DRC, LVS | clean | 8,147 router markers after iteration 1 on the frozen RTL; on run 012 9,574 markers (8,184 rule hits and 1,003 shorts at sign-off), 524 deck hits, 457 shorts | runs/014, runs/012 | open |
| Antennas | clean | no antenna rule in the kit; router found 0 | runs/012 | not applicable |

The outline is fixed at die 261.900 by 175.500 um and core 258.444 by
172.260 um, which the floorplan stage takes as constants. The frozen RTL's
synthesis (run 014) has 14,794.7 um2 of standard cells, which with the
8,578.5 um2 of memories fill 52.5% of the core.

## Closed and open

Closed: the specification and model, the whole RTL at full size with
LANES = 3, frozen at commit 344f807, the bench and its ten runs, mutants
and coverage, the constraints of both modes, the fixed outline, macro and
pin placement, power grid, reserved M7 tracks and scan chains, placement
at +1.8 ps at SS, the clock tree to its plan (the own check passes at
every corner on estimated parasitics), the stall as one register with its
buffer tree, and global route without overflow. In run 012's sign-off the
logic checks, power, IR drop, the grid and setup at TT and FF passed.

Open, each listed in `signoff/pending`:

* Detailed routing does not converge. In the lane array the global route's
  guides fill 78% of the raw tracks of M2 to M7 (run 013), and the placer
  already packs the design at its uniform density of 0.68 in the fixed
  outline; raising the layer adjustments moved the hot spot to M5 and M6
  and cost 278 ps (run 013). On the frozen RTL the router's first pass
  left 43,454 markers and iteration 1 left 8,147, 1,539 of them in the
  lane array's 40 um square at (120, 80) um (run 014); run 012's 9,574
  gave its routing, DRC and LVS failures.
* Setup at SS: -74.1 ps at global route on the frozen RTL (run 014), with
  the worst paths in ingress and from the broadcast operand to the lane
  multipliers; no routed timing of the frozen RTL exists.
* Hold: about 10,750 hold cells at global route; run 012 missed by 4.6 ps
  at FF on 7 endpoints.
* The ECO stage (flow/scripts/eco.tcl, then eco_route.tcl) ran on run
  014's route (run 015): with extracted parasitics it resized 1,276 cells
  and added 254 hold and 99 slew buffers. OpenROAD's detailed router routes
  every net again from its guides, so the ECO's route is a whole detailed
  route of the changed database; its result is not in this README.
* The hand-off views are built by `make views` but not committed, since
  they come only from a routed final database (`qru:rebuilt`).
* The cell count is about 2.4 times the specification's estimate of about
  49,000 placed cells (exact 40-bit accumulators, about 16,000 flops and
  about 40 multipliers).
* The first swap of a tone takes 66 cycles at LANES 4 against the
  specification's 32 (`swap_cycles`); every tone still meets its budget.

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
Python 3 with numpy and pytest, and the installed `signoff` command, which is
the project's sign-off. Only SIGNOFF PASS is signed off.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: model tests, bench, coverage and mutants, flow through global placement, the floorplan and scan check and the early sign-off run |
| `make bench` / `make bench-lanes4` | the bench at three and four lanes |
| `make cases` | regenerates tests/cases from the model |
| `make signoff` | the whole flow from a clean checkout to GDS, then sign-off and the own checks |
| `make views` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC for integration |
