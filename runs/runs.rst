==========
qru runs
==========

Every run that decided something is listed below with the stage it reached.
WNS, TNS and hold are at the SS corner in mode func unless the record says
otherwise. Runs 009 and 012 give the sign-off command's figures with
extracted parasitics, the earlier runs the flow's own estimates. The WNS and TNS of
run 010 are at global route before repair, those of run 011 after the tree;
run 011's overflow is that of a global route with congestion allowed, read
for the congestion map (runs/012). Run 013 and the side runs xp and e1 stop
at global route or placement, with e1's figures before the global route's
repair; run 014's WNS and TNS are at global route after repair, and its
route stopped after iteration 1. Run 015's WNS, TNS and hold (at FF) are
extracted from run 014's route before the ECO, and its cell area after it.
Run 016 signs off run 014's route without the ECO, and its DRC column gives
sign-off's rule hits. Run 017 repeats run 016's sign-off on the same
database for its verdict (SIGNOFF OPEN). Run 018 routed the nets of run
014's markers again by hand with flow/scripts/reroute.tcl; its DRC column
gives the router's markers after iteration 4, and the run had not ended.
Run 019 is the first from an empty build folder on the frozen RTL, with
padded legalization; its WNS, TNS and hold are the sign-off command's after
the ECO, and its DRC column gives the router's markers after iteration 1.
Run 020's WNS, TNS and hold (at FF) are the flow's extraction after the
ECO, its DRC column the router's markers after iteration 1, and its cell
area the global route stage's after repair; its sign-off row gives the
sign-off command's figures, the routing check's hits and the cells' area
(the release run on 1b1c0ad gave the same). Run 021 read clock arrivals
of run 019's databases and built nothing. Run 022 probed the router on the
platform's gcd example and on run 020's global route database, and built
nothing of the block. Run 023's row gives the first global route of run
020's tree with layer assignment by resistance, before repair. Run 024, the
control of run 025 from an empty build, stopped in the route stage on a
tool assertion; its row gives the tree stage. Run 025's WNS, TNS and hold
(at FF) are at global route after repair, its DRC column the router's
markers after iteration 1, and its cell area the global
route stage's. Runs 026 to 028 are trials of the global router's layer
adjustments on side branches: run 026's WNS, TNS and hold (at FF) are at
global route after repair, its DRC column the router's markers after a
first pass run alone; runs 027 and 028 were stopped in their global route
stage, run 027 with its overflow not cleared and run 028 in its repair,
whose WNS and TNS are before repair. Run 029 routes every net again after
the route stage's repair; its WNS, TNS and hold (at FF) are after the
stage, and its DRC column gives the first pass on a probe database of run
025's netlist routed the same way. Run 030 builds the RTL changed at
commit 6a5349a from an empty build folder; its WNS, TNS and hold (at FF)
are the flow's extraction after the ECO, its DRC column the router's
markers after iteration 1, and its cell area the global route stage's;
its sign-off row gives sign-off's figures, the DRC column being the rule
hits of its routing check and the cell area the standard cells'. Run 031
tries the slew ECO on run 030's database; its WNS, TNS and hold (at FF)
come from sign-off's slack check, its DRC column from the router's
markers after iteration 2. Run 032 takes run 030's routed database
through the ECO that also swaps registers and slew drivers; its rows read
as run 030's, the DRC column of the ECO row being run 030's router
markers, since no wire changed. Run 033 builds every stage again from an
empty build folder with run 032's flow inputs and adds the check of gaps
at short edges and the whole-die DRC report; its row reads as run 032's
ECO row (the flow's extraction after the ECO, hold at FF, the router's
markers after iteration 1).
Each run has a record of its own in this folder.

===== ================== ============ ========= =========== ========= ========== ========== =============== ========
Run   Commit             Stage        WNS (ps)  TNS (ns)    Hold (ps) Overflow   DRC        Cell area (um2) Record
===== ================== ============ ========= =========== ========= ========== ========== =============== ========
001   d355d02            synthesis    --        --          --        --         --         18,676 / 17,870 001
002   d355d02            placement    -1449.5   -7438.4     --        --         --         29,598          002
003   8f3338a            placement    -288.3    -201.9      --        --         --         25,509          003
004   a6f1331            placement    -160.0    -71.2       --        --         --         25,620          004
005   d5ccd44            placement    -322.6    -514.8      --        --         --         --              005
006   a6f1331            function     --        --          --        --         --         --              006
007   93690dc            global route -539.9    -995.9      -188.1    0          --         28,026          007
008   caf9ab7            route, fill  -578.4    -644.0      -61.7     0          7,651      28,056          008
009   e58f7e5            sign-off     -424.1    -672.6      -51.3     0          7,651      27,894          009
010   e8c7b9e            global route -1946.6   -1079.5     +9.1      0          --         27,592          010
011   c96c410            global route -272.1    -90.5       +9.8      671        --         27,562          010, 012
012   07ecb0c, fc32ccc   sign-off     -213.0    -65.3       -4.6      0          9,574      27,443          012
013   3f1d370            global route -171.5    -91.8       --        0          --         27,398          013
xp    3f1d370            placement    -62.6     -30.5       --        --         --         24,273          013
e1    3f1d370            global route -545.7    -260.9      --        0          --         27,073          013
014   c3fa6e6            route        -74.1     -11.6       --        0          8,147      27,415          014
015   1320576, 4e5d7ce   ECO          -77.3     -6.8        -4.5      0          --         27,452          015
016   c3fa6e6, 3d23473   sign-off     -77.3     -6.8        -4.5      0          7,516      27,415          016
017   c3fa6e6, 8b6110a   sign-off     -77.3     -6.8        -4.5      0          7,516      27,415          017
018   --                 reroute      --        --          --        --         1,577      27,415          018
019   a877c69, 1336d6e   sign-off     -36.7     -0.23       -8.5      0          8,040      27,492          019
020   99d0b94            ECO          -76.4     -1.33       +10.7     0          8,318      28,268          020
020   1b1c0ad            sign-off     -76.4     -1.27       +10.7     0          7,146      19,527          020
021   --                 probe        --        --          --        --         --         --              021
022   --                 probe        --        --          --        --         --         --              022
023   a8ee260            global route -89.9     -21.7       -8.6      0          --         --              023
024   59197bb            tree         -52.4     -6.10       +11.3     --         --         27,333          024
025   28a3091            route        -12.1     -0.23       +14.3     0          11,052     27,210          024
026   0dfea2c            first pass   -25.2     -1.06       +10.0     0          55,748     27,445          026
027   bd43f74            global route --        --          --        remained   --         --              026
028   c9475cb            global route -40.1     -4.35       --        0          --         --              026
029   72b3b2b            global route -21.0     -0.49       +14.3     0          51,047     27,210          026
030   6a5349a            ECO          -1.7      -0.00       +11.6     0          13,057     27,886          030
030   7c8be51            sign-off     -1.7      -0.00       +11.6     0          10,980     19,145          030
031   4352c2f            slew ECO     -12.3     -0.01       +8.4      --         13,738     --              031
032   9e72a7b            ECO          +2.2      0.00        +11.6     0          13,057     27,886          032
032   b50a6a3, 7b8310a   sign-off     +2.2      0.00        +11.6     0          10,980     19,145          032
033   0ba4020            ECO          +2.2      0.00        +11.6     0          13,057     27,886          033
===== ================== ============ ========= =========== ========= ========== ========== =============== ========
