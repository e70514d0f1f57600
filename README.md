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

Frozen RTL after iteration 1 of the detailed route, filled (flow run r014,
runs/016): Q source banks west, result banks east, R banks at the north
centre and the column buffer south-west of the lanes. The picture is drawn
by flow/scripts/image.tcl at 0.8 um a pixel (`FLOW_IMAGE_RESOLUTION=0.8`).

## Targets and results

The table gives each target against its latest measurement, with the run
that made it (records in `runs/`). The last whole sign-off, run 017, ran
`signoff run signoff/qru.toml --record` from commit 8b6110a on the frozen RTL's database after iteration
1 of the detailed route (flow run r014, stages to the route from commit
c3fa6e6, equal by content stamps), not from a clean checkout. Its verdict:
SIGNOFF OPEN qru (not signed off): 24 checks passed; routing, drc, lvs,
slack and electrical are open, each under its pending row. Run 017 read
the same database as run 016, whose figures the table gives. The figures
of this README come from commit 5f3c7a7 and the runs it names, the
verdict and the reroute from commits 268221b (runs/017) and 538ca56
(runs/018). The block is not signed off.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Bench, ten runs, bit-exact against the model | BENCH PASS | pass at LANES 3 and 4, test=pass_through included | `make function` on 28c08d4, `make bench-lanes4` | closed |
| Backpressure run bit-identical to unstalled | identical | identical, two seeds | `test=backpressure` | closed |
| Tone interval under sustained streaming | at most 100% of budget | 89.2% (LANES 3) and 94.6% (LANES 4) on the workload; 90.5% and 99.0% after tones passed through | `test=workload`, `test=pass_through` on 28c08d4 | closed |
| Turnaround, last projection product to first broadcast | at most 24 cycles | 20 (LANES 3) | `make check-turnaround` on 28c08d4 | closed |
| Mutants caught | 85% of 30, 70% of 20 | 100% and 100% of control mutants | `make function` on 28c08d4 | closed |
| Coverage | 90% of lines and branches | 99.95% lines, 99.49% branches | `make function` on 28c08d4 | closed |
| Equivalence, gate-level simulation, crossings | pass | pass on the frozen RTL's routed netlist, 20 of 20 gate-level runs | runs/016 | closed |
| Cell count | about 49,000 placed | 116,908 synthesized, 134,692 placed without taps and fillers (LANES 3) | runs/016 | open |
| Setup at SS, func, 889 ps | WNS >= 0 | -77.3 ps, 406 endpoints, TNS -6.76 ns; TT +142.8 ps, FF +208.0 ps | runs/016 | open |
| Hold at SS, TT and FF | >= 0 | +7.1 / +1.8 / -4.5 ps (3 endpoints at FF) | runs/016 | open |
| Stall and broadcast nets single-cycle, no exception | met | no exception on either; setup at SS still misses on 406 endpoints, not sorted by net in run 016 | runs/016 | open |
| Register clock skew | at most 50 ps at SS (plan) | 96.6 ps at SS with extracted parasitics (own check); 40.3 ps estimated after the tree | runs/016, runs/014 | open |
| Port register skew | at most 44.45 ps | 39.1 ps at SS, 26.2 TT, 17.4 FF | runs/016 | closed |
| Clock slew | at most 60 ps | 34.1 ps at TT | runs/016 | closed |
| SLVT share | at most 28% of cells | 14.56% routed (19,614 of 134,692) | runs/016 | closed |
| Outline and utilization | die 261.900 by 175.500 um, at most 70% | fixed die; 52.5% synthesized, 61.2% routed | runs/014, runs/016 | closed |
| Static IR drop | at most 3% a rail | 2.24% VDD, 2.11% VSS, an estimate, since the SRAMs draw the specification's estimated power | runs/016 | closed |
| Power on the workload at TT | reported | 86.4 mW, an estimate resting on the SRAMs' estimated power | runs/016 | reported |
| Routing layers and reserved tracks | M1 to M7, every third M7 track free | 1,364 reserved tracks clear in the database and in the committed LEF | runs/016 | closed |
| Routing, DRC, LVS | clean | route stopped after iteration 1: 7,516 rule hits with 754 shorts, 486 deck hits in 14 rules, 350 LVS shorts, no open | runs/016, runs/015 | open |
| Antennas | clean | no antenna rule in the kit | runs/016 | not applicable |

The outline is fixed at die 261.900 by 175.500 um and core 258.444 by
172.260 um, which the floorplan stage takes as constants. The frozen RTL's
synthesis (run 014) has 14,794.7 um2 of standard cells, which with the
8,578.5 um2 of memories fill 52.5% of the core.

## Closed and open

Closed: the specification and model, the whole RTL at full size with
LANES = 3, frozen at commit 344f807, the bench and its ten runs, mutants
and coverage, the constraints of both modes, the fixed outline, macro and
pin placement, power grid, reserved M7 tracks and scan chains, the stall
as one register with its buffer tree, and global route without overflow.
In run 016's sign-off the logic checks, equivalence and gate-level
simulation of the routed netlist, port budgets, port register skew, clock
slew, setup at TT and FF, power, IR drop and the grid passed, and the
committed hand-off views equal the ones built.

Open, each listed in `signoff/pending`:

* Detailed routing does not converge in a session. The router takes about
  70 minutes an iteration and removes some 10% of its markers in each
  (runs/015), so the route stage stops after iteration 1, and run 016's
  route keeps 7,516 rule hits with 754 shorts, which give its 486 deck hits
  and 350 LVS shorts. The markers gather in the lane array, whose global
  route guides fill 78% of the raw tracks of M2 to M7 (run 013); it needs
  fewer wires through it, for example each lane's entries and operand
  picks kept inside the lane, or a route that can run for many hours.
  Routing only the 4,075 nets of the route's markers again
  (flow/scripts/reroute.tcl, run 018) brought the router from 8,147 to
  1,577 markers after four more iterations, at about 27 to 65 minutes an
  iteration; it had not ended when the session did, so it gave no
  database. It is now the flow stage 5_2_reroute, which ends after
  iteration 6, about five hours; the default flow leaves it out
  (`FLOW_REROUTE=1` puts it in), since with it the flow outlasts a
  working session.
* Setup at SS misses by 77.3 ps (406 endpoints); the worst paths run in the
  ingress skid, where the capture clock arrives 74.1 ps before the launch
  clock. Hold misses by 4.5 ps at FF on 3 scan inputs; 145 pins exceed the
  320 ps slew limit at SS.
* Register clock skew at SS is 96.6 ps with routed parasitics against the
  plan's 50 ps (own check; 40.3 ps estimated before routing).
* The ECO stage (flow/scripts/eco.tcl) first resized and buffered cells and
  then routed again (run 015). OpenROAD's detailed router routes every net
  again from its guides, so that route was a whole detailed route, which did
  not end in the session, and with the guides taken off the untouched nets
  the router reported 1,515,048 markers at 30% of its first pass on the
  ECO's database (run 018; the cause is not found). The ECO stage now swaps
  cells to their twin of the other threshold voltage only, which keeps
  every wire, and fill follows it; hold and slew repair, which need new
  cells, are left to the stages before the route. `FLOW_ECO=0` fills the
  rerouted database without the ECO.
* No `make signoff` from a clean checkout with an empty build folder has
  run on the frozen RTL: the whole flow takes longer than a working
  session. Release 1.0 has not been made.
* The cell count is about 2.7 times the specification's estimate of about
  49,000 placed cells (exact 40-bit accumulators, about 17,000 flops and
  about 40 multipliers).
* The first swap of a tone takes 66 cycles at LANES 4 against the
  specification's 32 (`swap_cycles`); every tone still meets its budget.

## Hand-off views

`make views` builds GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and
the SDC of both modes into build/views. The LEF and the three Liberty files
in views/ were built by commit fe8d03c from run 016's final database, the
route after iteration 1, so they describe a block that is not signed off.
The qru integration notes list each view.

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
