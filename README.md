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
that made it (records in `runs/`). Run 012 is `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of commit 07ecb0c with an
empty build folder: the whole flow from synthesis to GDS, then the
sign-off command whole, both modes at SS, TT and FF, and the own checks.
@VERDICT@

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
@TABLE@

The outline follows from synthesis: 14,953.7 um2 of standard cells and
8,578.5 um2 of SRAMs at 53% utilization and a 3:2 aspect give a core of
258.444 by 172.260 um and a die of 261.900 by 175.500 um (synthesis of
run 012, the same outline as run 010's). It is fixed when the RTL is
frozen, which it is not yet, since setup at SS is still missed.

Commits after 07ecb0c change the flow but not the RTL: the supplies of the
placement buffers are connected at global placement (the database is
otherwise the same: placement repeats -1.7 ps / -3.9 ps), the clock gate
branches are balanced after the tree (on run 012's tree database: setup
after repair -28.9 ps / -0.84 ns against -39.2 ps / -2.28 ns, 3,000 hold
buffers against 4,935), and the global-route stage reads the incremental
pass's congestion report under the name it sets. These have not been
routed.

## Closed and open

@CLOSED@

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
