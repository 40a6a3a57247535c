# tilemem

`tilemem` is the tile memory and preemption save/restore engine of a mobile GPU shader core. It holds a
32 x 32-pixel tile at 128 bits per pixel in four 256 x 128 SRAM banks, serves the blend unit one quad every two
cycles over 512-bit ports, and on preemption drains the fragments in flight and writes the tile, compressed
block by block, with its progress map over an AXI4 master port; a restore reads it back. It is implemented on
ASAP7 at 1.06 GHz (943 ps) with OpenROAD-flow-scripts and the project's own Tcl hooks.

<img src="runs/r6_release/layout.png" width="260" alt="Routed block, run r6 (release 1.4), without supply nets and wires: logic west, staging macros in the middle column, bank columns east; flops coloured by clock branch">
<img src="runs/r6_release/clock_tree.png" width="260" alt="Clock tree of run r6 by branch: render green, save yellow, restore cyan, bank red, control magenta, trunk and reg_clk blue">

**State: not signed off.** Release 1.4 is commit dbc37fe, made by run r6: `make signoff NUM_CORES=8 JOBS=10`
with an empty build folder, on a clone that started at commit 5135aca and was moved on to dbc37fe during
detailed routing (the run stopped there and started again); make kept synthesis, floorplan and placement, as
their inputs' content had not changed (`runs/r6_release/record.rst`). Since release 1.3 the ECO stage reads the
mode constraints after its extraction, so it times each port from the reference register that sign-off chooses,
and the clock tree stage regroups the scan chains by clock leaf within stretches of 48 flops (global route:
119 hold buffers against 444 in r5). The sign-off command at the release commit ended in **SIGNOFF FAIL**:
28 checks pass, among them clocks (port skew 33.4 ps against 47.2 ps at SS, clock-pin slew 45.9 ps at TT), rtl,
electrical and record; slack fails on hold at two scan input port paths, `scan_in[7]` by 9.64 ps at FF and
4.48 ps at TT and `scan_in[6]` by 3.09 ps at FF (setup +28.3 ps at SS). The ECO stage had repaired hold on the
routed database's extraction (`scan_in[7]` at +10.4 ps) and then routed every signal net again, which made
those two long port nets shorter. Commit bc1180a lists them as pending and records r6's figures; the sign-off
command run again on r6's results in a clean clone of bc1180a ends in **SIGNOFF OPEN**: 28 checks pass and
slack is open on those endpoints alone. The own clock measurement passes (insertion 297.1 ps at SS, every macro
offset within 100 +/- 25 ps, 85.9 to 104.7 ps); the own correlation record fails on 11 of 200 paths, so
`make signoff` exits 2. Release 1.3 (run r5) missed hold on one endpoint by 0.43 ps at FF.

After release 1.4, run r7 tried a second ECO round that times and repairs the first round's own route: it saw
r6's miss (-9.4 ps at FF) and repaired it with 9 buffers, but its route of the 24 changed nets into the other
nets' wires held at 39 violations, the same after their nets' wires were freed, and r7 was stopped before the
finishing steps (`runs/r7_stopped/record.rst`). The round is off (`FLOW_ECO_ROUNDS = 1`). Trial e8 instead keeps,
in the ECO stage's route of every net, the wires of the nets on port paths under 20 ps of hold slack after the
repair: on r6's routed database it routed clean, and the sign-off command on its finished result (fill and GDS
in the same flow variant) passes every timing item in both modes, hold +3.0 ps at FF, +9.9 ps at TT and
+17.4 ps at SS; its slack check fails only on r6's four pending hold rows, under which nothing fails there,
and every other check passes (SIGNOFF FAIL on those rows alone; `runs/e8_eco_keep_port_nets/record.rst`). The flow sets this since commit 397e8b2; it is not a release, since
no release run from a clean checkout has used it yet.

## Targets and results

Each figure names its run; runs and their commits are listed in `runs/runs.rst`, and each run's record is in its
folder under `runs/`. Run r6 is release 1.4 (commit dbc37fe); run r5 is release 1.3 (commit 71d403e) and run
r4 release 1.2 (commit 2564486), given where they differ. Bench, coverage and mutant figures come from run r6's
sign-off at the release commit.

| Target | Limit | Release 1.4, run r6 | Other runs | Source |
|---|---|---|---|---|
| Save of an uncompressed tile | 1,150 cycles | 1,086 cycles | same in all | bench, `raw_drain_cycles` |
| Save of the slowest compressed tile | 1,150 cycles | 1,103 cycles | same in all | bench, `slow_drain_cycles` |
| Quad read latency | 5 cycles | 4 cycles | same in all | bench, `quad_read_cycles` |
| Setup at SS, routed and extracted | met | met, +28.3 ps | r5 +41.4 ps, r4 +10.3 ps | sign-off `slack` |
| Hold at FF, TT and SS, routed and extracted | met | -9.64 ps at FF on 2 of 35,126 endpoints (`scan_in[7]` to `u_progress.skip_mask[147]_reg/SI`, `scan_in[6]` to `u_reg_cdc.rsp_data[13]_reg/SI` at -3.09 ps), -4.48 ps at TT on the first, pending; SS +1.9 ps (ECO stage: 15 cells, route clean) | r5 -0.43 ps at FF on 1 endpoint; r4 +1.9 ps (308 ECO cells); r7 (second ECO round) stopped, its route left 39 violations; trial e8 (port wires kept): met, +3.0 ps at FF, +9.9 ps at TT | sign-off `slack` |
| Port skew, 5% of the period | 47.2 ps | met, 33.4 ps at SS | r5 37.8 ps; r4 49.3 ps (57 over) | sign-off `clocks` |
| Clock-pin slew at TT | 60 ps | met, 45.9 ps | r5 48.1 ps | sign-off `clocks` |
| Slew, capacitance, fan-out in both modes | clean | clean | clean in r5, r4 | sign-off `electrical` |
| Clock insertion delay at SS | 350 ps | met, 297.1 ps (save); registers from 229.8 ps, branch means within 21.3 ps | r5 308.4 ps; r4 328.3 ps | `make clock-measure` |
| Macro clock offset at SS | 100 +/- 25 ps | met, 85.9 to 104.7 ps, all 8 | r5 78.3 to 108.8 ps; r4 5 outside | `make clock-measure` |
| Flops behind a clock gate | 95% at least | 99.85% | 99.85% in r5 | `make measure` |
| Placed standard cells | corrected to the frozen RTL's count (plan, section 9) | 83,234 in the final netlist, 15 of them from the ECO stage; 75,171 synthesized | r5 84,712 | sign-off `size`, `5_4_eco_repair.txt` |
| Utilization | 54% | 57.31% routed | r5 57.60% | `make measure` |
| SLVT share | 35% at most | 2.94% | r5 2.89% | `make measure` |
| Idle power / sustained-save power | 15% at most | 13.85% | r5 13.82% | `make power-final` |
| Global-route delay against extracted, 200 worst paths | each within 5% | 189 of 200; ratios 0.940 to 1.058 (8 short paths into control registers read slow, 3 long paths read fast) | r5 191, r4 196 | `make correlation` |
| Stage optimism against routed timing | within each stage's margin | place -26.2, cts -46.0, grt -7.8 ps against 100, 60, 45 | within in r5, r4 | `make correlation` |
| Global route overflow | none | none | none in r5, r4 | global route log |
| Die outline | 39,446 um2 at most | 157.015 x 251.224 um, 39,445.9 um2 | same in r5, r4 | sign-off `goals` |
| RTL coverage | 90% lines and branches | 99.75% and 99.55% | | sign-off `coverage` |
| Mutants | the bar | 90% (control 95%); 4 survivors argued equivalent (doc/review.rst, section 3) | same in r5 | sign-off `mutants` |
| Protocol models | no error | both models clean; 8 broken variants each caught | | `make model` |
| Scan chains: trace and flush on the final netlist | 16 chains | 16 chains, 0 errors | | `make scan-flush` |
| Hand-off views read back | match | match: every figure within 0.45 ps at every corner; self-test catches 3 of 3 broken views (on r5's views) | r5 with the views of release 1.3: 4 figures at FF 3.55 ps out; r5 with the output tables of commit 95b6ecf: every figure within 0.45 ps | `make handoff-check` |
| RTL against the final netlist | pass | pass, every item | r5 pass | sign-off `rtl` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF OPEN on r6's results with the pending list and figure record of commit bc1180a; SIGNOFF FAIL at the release commit (slack) | r5: SIGNOFF OPEN (slack) | `runs/r6_release/signoff_verdict_summary.txt` |
| Static IR drop at SS | 2% | 0.89% VDD, 0.98% VSS | r5 0.89% VDD, 1.07% VSS | sign-off `ir` |
| Power at SS (workload run) | none stated | 48.99 mW | r5 49.02 mW | sign-off `power` |
| DRC, LVS, routing, grid, macros, placement, crossings, equivalence, gate-level simulation | pass | pass | pass in r5, r4 | sign-off |

## What is closed and what is open

Closed: specification and interface (doc/), with the protocol's ordering and replay rules model-checked in two
Murphi models (`make model`, interface section 9), each counterexample of a broken rule a directed bench case,
and the outcome stated wherever two requests meet (interface section 7, each with its directed case); the full
RTL at LANES = 2 with the bench passing at 2, 3 and 4 lanes; reference model and generated cases; constraints
for both modes; the technology set-up with per-layer R and C and per-cut via R fitted on run f01 and installed
(`doc/flow_setup.rst`, whose figures are from run r6); floorplan with the die fixed at the outline of RTL freeze
(goal met on runs r1 to r6), placement, scan (16 chains, regrouped by clock leaf within stretches after the
clock tree); global and detailed routing without overflow or router violations, fill and GDS; setup at every
corner; hold at SS, and at TT and FF on every endpoint but the two scan input port paths below (run r6; the ECO
stage routes every signal net again and fails on any router violation, `tests/eco` shows the check stop a route
left at 49 violations); every electrical item in both modes; the clock tree: port skew, clock-pin slew,
insertion and macro offsets (run r6: 33.4 ps, 45.9 ps at TT, 297.1 ps and 85.9 to 104.7 ps at SS); RTL against
the final netlist (run r6, every item); the hand-off views of run r6 (`make handoff`; `doc/integration.rst`
gives r6's figures), whose output tables now come from the block's own timing.

Open, each with its best figure, cause and the attempts made:
- Hold at FF and TT (sign-off `slack`, pending). Release 1.4: -9.64 ps at FF on `scan_in[7]` to
  `u_progress.skip_mask[147]_reg/SI` (-4.48 ps at TT) and -3.09 ps at FF on `scan_in[6]` to
  `u_reg_cdc.rsp_data[13]_reg/SI`, both port paths into the first flop of a chain. The ECO stage repaired hold
  on the routed database's extraction, where `scan_in[7]`'s path had +10.4 ps (its port buffer's net 15.2 fF),
  and then routed every signal net again from its guides: that net came out at 8.3 fF, its wire delay fell from
  25.9 to 9.5 ps, and its sharper slew raised the flop's hold time by 5.6 ps. The scan regrouping of commit dbc37fe made `u_progress.skip_mask[147]_reg` the
  first flop of chain 7 (r5: `u_progress.map[145]_reg`). Fixes, not made: keep each chain's first flop, the one
  nearest its port, in the regrouping.
  Attempts: r5 (-0.43 ps at FF on `scan_in[10]`, the port's reference register chosen before routing; fixed
  in 5135aca, trial e6), r6 (this), r7 (a second ECO round on the first round's route: it found this path at
  -9.4 ps at FF and repaired it with 9 buffers, but the route of its 24 changed nets into the kept wires held at
  39 violations beside the new buffers at the west-edge ports and along the south edge, the same after the
  wires of the nets in those violations were freed; trial e7 and `runs/r7_stopped`); best: r4 +1.9 ps with 308
  ECO cells (release 1.2, open on clocks). Trial e8 (`runs/e8_eco_keep_port_nets`) keeps, in the ECO stage's
  route of every net, the wires of the 875 nets on port paths under 20 ps of hold slack after the repair
  (`ECO_KEEP_PORT_MARGIN=20`, commit 1c3b12a; the flow sets it since the commit after this trial's record,
  `FLOW_ECO_KEEP_PORT_MARGIN = 20`): on r6's routed database it routed clean, and on
  its own extraction with the references chosen there hold reads +3.1 ps at FF (+2.2 ps with the test inputs
  released), `scan_in[7]` +7.70 ps and `scan_in[6]` +6.38 ps, setup +29.4 ps at SS; the same probe reads r6's
  final database within 0.21 ps of its sign-off. No release run has used it yet.
- Correlation (own record). Release 1.4: 11 of the 200 worst paths differ by more than 5% between global route
  and extraction (0.940 to 1.058; mean ratio 1.0040): 8 short paths (238 to 282 ps) from the port `preempt_req`
  into `u_ctrl`, which global route reads 13 to 15 ps slow, and 3 long ones (two lane code registers and the
  output `bl_rsp_data[416]`) read 29 to 49 ps fast. All eleven were split net by net on r6's data, with the
  extracted networks of each group of nets put in place of the estimate
  (`runs/r6_release/correlation_analysis.rst`): two thirds of each short path's difference is the port net,
  which global route reads at the block's average M5 coupling (13.58 against 11.00 fF) while it has few
  neighbours; the long paths run through bundled nets with neighbours on both sides (0.20 to 0.26 fF/um
  extracted, 73 to 84% coupling) and through two placement-buffer trees routed the long way. Long M5 nets
  extract from 0.115 to 0.234 fF/um (5th to 95th percentile), so no per-layer value, which is all the fitted
  set-up holds, removes both groups. Proposed, not made: a coupling term by track usage in the global-route
  estimate (fitted on r6 alone it takes `preempt_req` to 11.33 fF; it would not remove the long group), to be
  judged on the run after the fit. Stage optimism is within every margin. r5: 9, r4: 4, r2: 1, r1: 2, c1: 12.
- Clock slew inside the tree at SS, against the 60 ps bar that the clock-pin check applies at TT: on r6's
  extraction 13 inputs of upper tree cells read over 60 ps at SS (106.4 ps at `clock_always_on_tree_1_0/A`,
  104 um from its driver; 60.5 ps at the first buffer of u_bank1's macro chain); every register clock pin is
  under 50 ps. The SDC sets no clock-path limit, so the own measurement reports these only. Trials t15 and
  t15c (`runs/t15_tree_repeaters`) put repeaters on tree nets longer than 50 um and 50 um segments in the macro
  chains: tree inputs over 60 ps at SS on placement estimates fell from 19 to 1, but the branch means moved
  apart (spread 26.7 to 36.4 ps), which endangers port skew (33.4 ps of 47.2 in r6), because the balancing
  pads a branch only in whole delay cells of 25 to 27 ps; trials t16 and t17 (rounding the cell count) did not
  close the spread. Not taken into the release; a finer delay step is what the balancing needs.
- A finding of the directed bench (case `preempt_after_restore_error`): a preemption that follows a failed
  restore saves a tile with an all-zero map, and the save's status code replaces the restore's READ_ERR or
  FORMAT in STATUS, so software no longer sees the restore's error. The requirements do not decide this.
- The scan regrouping's stretch length (48 flops) is the one value tried (trial t14).

The own correlation script fails `make signoff` on the eleven paths. Each own script was seen to fail on a bad
input (records of f01 and of the commits that added them; `make test-route-check` for the ECO stage's route
check, `make test-output-arcs` for the hand-off model's output tables).

## Tools

The project needs the installed sign-off command `signoff`, which is the project's sign-off (only SIGNOFF PASS
is signed off), OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, Yosys with its built-in slang front end,
Verilator, Icarus Verilog, KLayout and Python 3; `make model` installs Debian's `rumur` if it is missing.

## Use

    make test          # reference model tests, generated cases, bench, design checks, ECO route check, hand-off output tables
    make test-lanes    # the bench at LANES = 3 and 4
    make model         # Murphi protocol models and their broken variants (not in CI)
    make place         # synthesis, floorplan and placement into build/flow
    make early         # sign-off constraint and tap check of the placed database
    make final         # clock tree, routing, ECO stage (macro clock trim, hold), fill and GDS (FLOW_ECO=0 leaves it out)
    make signoff       # the sign-off command on FLOW_VARIANT's final database, then the own measurements below
    make signoff-record # runs/signoff.csv rewritten from the last sign-off report
    make scan-flush    # own chain trace and flush simulation on the final netlist
    make clock-measure # own clock tree measurement by branch, corner and mode
    make power-final   # own idle and sustained-save power on the final netlist
    make correlation   # own correlation record against the extraction (RUN_NAME=NAME)
    make stage-report REPORT_STAGE=5_1_grt            # timing, clock latency by branch, congestion of a stage
    make clock-paths REPORT_STAGE=5_1_grt CLOCK_BRANCH=save  # clock paths of a branch's latest registers
    make path-record   # worst path of each path group and failing endpoints, final database
    make pictures      # layout and clock tree pictures of the final database
    make record RUN=NAME  # path record and pictures copied into runs/NAME
    make unit-cells    # synthesized cells and flops per unit
    make cell-split    # placed and routed cells by origin
    make handoff       # hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) into build/handoff
    make handoff-check # each hand-off view read back and compared (doc/integration.rst, section 2)

Release 1.4 was made as `make signoff NUM_CORES=8 JOBS=10` with an empty build folder (run r6; the flow to
GDS, of it detailed routing 44 minutes and the ECO stage's route about 40, then the sign-off command and the own
measurements: 59 minutes to the stop during the first detailed route, then 157 minutes from the clock tree
stage on), followed by `signoff run signoff/tilemem.toml -D variant=base --out build/signoff/verdict` on the
same results in a clean clone of commit bc1180a, whose pending list and figure record (`make signoff-record`)
are written from r6; `runs/r6_release/record.rst` holds both verdicts and how the run was made. Releases 1.3
(commit 71d403e, run r5, `runs/r5_release`, SIGNOFF OPEN), 1.2 (commit 2564486, run r4), 1.1 (commit 5a01ac8,
run r2) and 1.0 (commit 5850d9b, run r1) came before.

A flow run is named by `FLOW_VARIANT` (default `base`); `make signoff FLOW_VARIANT=c1` judges run c1. The
documents are in `doc/`: the plan (`plan.rst`, the specification with floorplan, clocking, sizes and margins),
the interface (`interface.rst`), the design review table (`design_review.rst`, `review.rst`), the integration
notes (`integration.rst`) and the flow set-up record (`flow_setup.rst`).

`.ci/run` runs `make ci`: the tests beside the flow through placement with its floorplan check, then the
measurements on the placed database beside the early sign-off. From a clean clone with an empty build folder and
an empty HOME it took 17 min 5 s on commit 5f6ee59 beside run r7's detailed route (`NUM_CORES=4 JOBS=4`;
15 min 35 s on 1807650 with the machine otherwise idle). The flow to
GDS (about 2 hours on eight threads) and the whole sign-off run (about 22 minutes at -j 10) are left out of CI.
