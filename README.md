# qru: joining-line QR update engine

qru rebuilds the per-tone QR factors of a 16-line G.fast vectoring group when
a line joins. For every tone it projects the joining line's crosstalk column
through the stored Q, applies one complex Householder reflection, writes the
new column of R and moves the new line to its target position by adjacent
column swaps restored with Givens rotations. It is a flat ASAP7 hard macro at
1.125 GHz (889 ps) with seven SRAM macros, one clock and a synchronous reset,
fed and drained by two 128-bit AXI4-Stream ports. There is one instance per
vectoring group.

![placed qru](doc/images/qru_placed.png)

## Targets and results

The table gives each target of the specification against the latest
measurement, with the run that made it (records in `runs/`). Figures are
from commit `FIGURE_COMMIT`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Bench, nine runs, bit-exact against the model | BENCH PASS | pass at LANES 3 and 4 | sign-off bench | closed |
| Backpressure run bit-identical to unstalled | identical | identical, two seeds | `test=backpressure` | closed |
| Tone interval under sustained streaming | at most 100% of budget | 90.0% (LANES 3), 95.8% (LANES 4) | `test=workload` | closed |
| Turnaround, last projection product to first broadcast | at most 24 cycles | 16 (LANES 4), 15 (LANES 3) | RTL assertion | closed |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 17 of 20 | sign-off mutants | closed |
| Coverage | 90% lines and branches | 99.9% lines, 99.6% branches | sign-off coverage | closed |
| Cell count | about 49,000 placed | 118,298 synthesized (LANES 3) | runs/001, 003 | open, see below |
| Setup at SS, func, 889 ps | WNS >= 0 | -288 ps placed, before the clock tree | runs/003 | open |
| Hold at SS and FF | >= 0 | not judged yet | | open |
| SLVT share | at most 28% of cells | 0.5% placed | flow check | open until routed |
| Static IR drop | at most 3% a rail | not run yet | | open |
| DRC, LVS, routing | clean | not routed yet | | open |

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
| `make ci` | the test command: model tests, bench, mutants, flow through global placement, early sign-off and the floorplan check |
| `make bench` / `make bench-lanes4` | the bench at three and four lanes |
| `make cases` | regenerates tests/cases from the model |
| `make signoff` | the whole flow from a clean checkout to GDS, then sign-off and the own checks |
| `make views` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC for integration |
