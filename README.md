# tilemem

`tilemem` is the tile memory and preemption save/restore engine of a mobile GPU shader core. It holds a
32 x 32-pixel tile at 128 bits per pixel in four 256 x 128 SRAM banks, serves the blend unit one quad every two
cycles over 512-bit ports, and on preemption drains the fragments in flight and writes the tile, compressed
block by block, with its progress map over an AXI4 master port; a restore reads it back. It is implemented on
ASAP7 at 1.06 GHz (943 ps) with OpenROAD-flow-scripts and the project's own Tcl hooks.

<img src="runs/r5_release/layout.png" width="260" alt="Routed block, run r5 (release 1.3), without supply nets and wires: logic west, staging macros in the middle column, bank columns east; flops coloured by clock branch">
<img src="runs/r5_release/clock_tree.png" width="260" alt="Clock tree of run r5 by branch: render green, save yellow, restore cyan, bank red, control magenta, trunk and reg_clk blue">

**State: not signed off.** Release 1.3 is commit 71d403e, made by run r5: `make signoff NUM_CORES=8 JOBS=10`
with an empty build folder, on a clone that started at commit 8b2e364 and was moved on to 58a7d48 and then
71d403e, each a change to the ECO stage's script alone, before that stage ran for the last time; make kept
synthesis to routing as their inputs' content had not changed (`runs/r5_release/record.rst`). The ECO stage
now trims the macro clock taps on the extraction before its hold repair. The sign-off command at the release
commit ended in **SIGNOFF FAIL**: 26 checks pass, among them rtl and electrical; every item of clocks passes
(port skew 37.8 ps against 47.2 ps at SS, clock-pin slew 48.1 ps at TT), but the check failed on the port skew
pending row, under which nothing failed any more; slack fails on one hold endpoint by 0.43 ps at FF (from the
port `scan_in[10]`; setup +41.4 ps at SS); record failed on release 1.2's setup figure. Commit e0839aa records
r5's figures and lists the hold endpoint as pending; the sign-off command run again on r5's results in a clean
clone of e0839aa ends in **SIGNOFF OPEN**: 28 checks pass, clocks and record among them, and slack is open on
that endpoint alone. The own clock measurement passes (insertion 308.4 ps at SS, every macro offset within
100 +/- 25 ps, 78.3 to 108.8 ps); the own correlation record fails on 9 of 200 paths, so `make signoff` exits 2.

## Targets and results

Each figure names its run; runs and their commits are listed in `runs/runs.rst`, and each run's record is in its
folder under `runs/`. Run r5 is release 1.3 (commit 71d403e); run r4 is release 1.2 (commit 2564486) and run
r2 release 1.1 (commit 5a01ac8), given where they differ. Bench, coverage and mutant figures come from run r5's
sign-off at the release commit.

| Target | Limit | Release 1.3, run r5 | Other runs | Source |
|---|---|---|---|---|
| Save of an uncompressed tile | 1,150 cycles | 1,086 cycles | same in all | bench, `raw_drain_cycles` |
| Save of the slowest compressed tile | 1,150 cycles | 1,103 cycles | same in all | bench, `slow_drain_cycles` |
| Quad read latency | 5 cycles | 4 cycles | same in all | bench, `quad_read_cycles` |
| Setup at SS, routed and extracted | met | met, +41.4 ps | r4 +10.3 ps, r2 +18.6 ps | sign-off `slack` |
| Hold at FF, TT and SS, routed and extracted | met | -0.43 ps at FF on 1 of 35,126 endpoints (`scan_in[10]` to `u_progress.map[899]_reg/SI`), pending; TT +3.3 ps, SS +3.9 ps (ECO stage: 15 cells, route clean) | r4 +1.9 ps (308 ECO cells); r2 +1.2 ps | sign-off `slack` |
| Port skew, 5% of the period | 47.2 ps | met, 37.8 ps at SS | r4 49.3 ps (57 over); r2 59.8 ps | sign-off `clocks` |
| Clock-pin slew at TT | 60 ps | met, 48.1 ps | r4 48.2 ps | sign-off `clocks` |
| Slew, capacitance, fan-out in both modes | clean | clean | clean in r4, r2 | sign-off `electrical` |
| Clock insertion delay at SS | 350 ps | met, 308.4 ps (save); registers from 227.7 ps, branch means within 14.4 ps | r4 328.3 ps; r2 442.6 ps | `make clock-measure` |
| Macro clock offset at SS | 100 +/- 25 ps | met, 78.3 to 108.8 ps, all 8 | r4 46.9 to 152.2 ps, 5 outside | `make clock-measure` |
| Flops behind a clock gate | 95% at least | 99.85% | 99.85% in r4 | `make measure` |
| Placed standard cells | corrected to the frozen RTL's count (plan, section 9) | 84,712 in the final netlist, 15 of them from the ECO stage; 75,171 synthesized | r4 86,006 | sign-off `size`, `5_4_eco_repair.txt` |
| Utilization | 54% | 57.60% routed | r4 57.86% | `make measure` |
| SLVT share | 35% at most | 2.89% | r4 2.81% | `make measure` |
| Idle power / sustained-save power | 15% at most | 13.82% | r4 14.03% | `make power-final` |
| Global-route delay against extracted, 200 worst paths | each within 5% | 191 of 200; ratios 0.961 to 1.063 (the 9 misses: one input's paths to one fine gate's enables) | r4 196, r2 199 | `make correlation` |
| Stage optimism against routed timing | within each stage's margin | place -31.3, cts -51.0, grt -7.8 ps against 100, 60, 45 | within in r4, r2 | `make correlation` |
| Global route overflow | none | none | none in r4, r2 | global route log |
| Die outline | 39,446 um2 at most | 157.015 x 251.224 um, 39,445.9 um2 | same in r4, r2 | sign-off `goals` |
| RTL coverage | 90% lines and branches | 99.75% and 99.55% | | sign-off `coverage` |
| Mutants | the bar | 90% (control 95%); 4 survivors argued equivalent (doc/review.rst, section 3) | same in r4 | sign-off `mutants` |
| Protocol models | no error | both models clean; 8 broken variants each caught | | `make model` |
| Scan chains: trace and flush on the final netlist | 16 chains | 16 chains, 0 errors | | `make scan-flush` |
| Hand-off views read back | match | fails on 4 figures at FF: the model's clock-to-output of `bl_rsp_data[372]` and `[375]` 3.55 ps early (tolerance 3 ps); every other figure within 3 ps at every corner | c1: within 2.6 ps at every corner | `make handoff-check` |
| RTL against the final netlist | pass | pass, every item | r4 pass | sign-off `rtl` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF OPEN on r5's results with the pending list and figure record of commit e0839aa; SIGNOFF FAIL at the release commit (slack, and the stale port skew row and figure record) | r4: SIGNOFF OPEN (clocks) | `runs/r5_release/signoff_verdict_summary.txt` |
| Static IR drop at SS | 2% | 0.89% VDD, 1.07% VSS | r4 0.90% VDD, 0.77% VSS | sign-off `ir` |
| Power at SS (workload run) | none stated | 49.02 mW | r4 49.08 mW | sign-off `power` |
| DRC, LVS, routing, grid, macros, placement, crossings, equivalence, gate-level simulation | pass | pass | pass in r4, r2 | sign-off |

## What is closed and what is open

Closed: specification and interface (doc/), with the protocol's ordering and replay rules model-checked in two
Murphi models (`make model`, interface section 9), each counterexample of a broken rule a directed bench case,
and the outcome stated wherever two requests meet (interface section 7, each with its directed case); the full
RTL at LANES = 2 with the bench passing at 2, 3 and 4 lanes; reference model and generated cases; constraints
for both modes; the technology set-up with per-layer R and C and per-cut via R fitted on run f01 and installed
(`doc/flow_setup.rst`, whose figures are from run r5); floorplan with the die fixed at the outline of RTL freeze (goal
met on runs r1, r2, r4 and r5), placement, scan (16 chains); global and detailed routing without overflow or
router violations, fill and GDS; setup at every corner; hold at TT and SS, and at FF on every endpoint but one
(run r5; the ECO stage routes every signal net again and fails on any router violation, `tests/eco` shows the
check stop a route left at 49 violations); every electrical item in both modes; the clock tree: port skew,
clock-pin slew, insertion and macro offsets (run r5: 37.8 ps, 48.1 ps at TT, 308.4 ps and 78.3 to 108.8 ps at
SS); RTL against the final netlist (run r5, every item); the hand-off views of run r5 (`make handoff`;
`doc/integration.rst` gives r5's figures).

Open, each with its best figure, cause and the attempts made:
- Hold at FF (sign-off `slack`, pending). Release 1.3: -0.43 ps on one endpoint, the port path from
  `scan_in[10]` through its port buffer to `u_progress.map[899]_reg/SI`. Sign-off times a port from the
  register nearest the mean clock arrival on the final extraction (155.2 ps at FF here); the ECO stage times it
  from the reference register that the routed database's constraints fixed before routing, and left this path
  at +5.0 ps on its own view and +2.3 ps on the flow's report. The fix is for the ECO stage to read the mode
  constraints again after its extraction, as sign-off does; not made. Best: r4 +1.9 ps (308 ECO cells).
- Correlation (own record). Release 1.3: 9 of the 200 worst paths differ by more than 5% between global route
  and extraction (1.059 to 1.063; mean ratio 1.0036, mean absolute error 1.45%). All nine run from the input
  `axi_wready` through two hold buffers to the enable pins of the fine gate `_128255_` and its eight copies:
  short paths (219 to 225 ps) on which global route reads each short net's capacitance high (the port's net
  3.4 fF against 2.6 fF extracted in trial t12, `runs/t1_trunk_trials/t12_correlation_path75.txt`), about
  13 ps in all. The per-layer fit of run f01 gives capacitance per um and no term per net; no new fit was made.
  Stage optimism is within every margin. r4: 4 paths, r2: 1, r1: 2, c1: 12.
- Clock slew inside the tree at SS: the own measurement reads up to 100.4 ps at SS on a tree buffer's input
  (`u_cg_restore_u_icg_tree_2_3/A`, after a long upper-level net); the SDC sets no clock-path slew limit, the
  sign-off bar (60 ps at the register clock pins at TT) is met, and the register clock pins at SS are not
  measured apart.
- A finding of the directed bench (case `preempt_after_restore_error`): a preemption that follows a failed
  restore saves a tile with an all-zero map, and the save's status code replaces the restore's READ_ERR or
  FORMAT in STATUS, so software no longer sees the restore's error. The requirements do not decide this.
- The scan chains are stitched by location after placement and not reordered by clock leaf after the tree.
  Trial t13 regrouped each chain by leaf at the clock tree stage: half the hold repair, but long scan wires
  (1,812 repair buffers, setup TNS -30.4 ns before repair); not kept (`runs/t1_trunk_trials`, section 7).
- Read-back of the hand-off views (`make handoff-check`) on run r5: at FF the Liberty model's clock-to-output
  of `bl_rsp_data[372]` and `bl_rsp_data[375]` is 3.55 ps earlier than the block's own timing, against a 3 ps
  tolerance (c1: 2.6 ps). The model's load table leaves out the block's own wire to each output; no fix made.

The own correlation script fails `make signoff` on the nine paths; `make handoff-check` fails on the four
figures. Each own script was seen to fail on a bad input (records of f01 and of the commits that added them;
`make test-route-check` for the ECO stage's route check).

## Tools

The project needs the installed sign-off command `signoff`, which is the project's sign-off (only SIGNOFF PASS
is signed off), OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, Yosys with its built-in slang front end,
Verilator, Icarus Verilog, KLayout and Python 3; `make model` installs Debian's `rumur` if it is missing.

## Use

    make test          # reference model tests, generated cases, bench, design checks, ECO route check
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

Release 1.3 was made as `make signoff NUM_CORES=8 JOBS=10` with an empty build folder (run r5; the flow to
GDS, of it detailed routing 51 minutes and the ECO stage's route about 40, then the sign-off command and the own
measurements: 141 minutes to the ECO stage's first stop, then 94 minutes from the ECO stage on), followed by
`signoff run signoff/tilemem.toml -D variant=base --out build/signoff/verdict` on the same results in a clean
clone of commit e0839aa, whose pending list and figure record (`make signoff-record`) are written from r5;
`runs/r5_release/record.rst` holds both verdicts and how the run was made. Releases 1.2 (commit 2564486, run
r4, `runs/r4_release`, SIGNOFF OPEN), 1.1 (commit 5a01ac8, run r2) and 1.0 (commit 5850d9b, run r1) came
before.

A flow run is named by `FLOW_VARIANT` (default `base`); `make signoff FLOW_VARIANT=c1` judges run c1. The
documents are in `doc/`: the plan (`plan.rst`, the specification with floorplan, clocking, sizes and margins),
the interface (`interface.rst`), the design review table (`design_review.rst`, `review.rst`), the integration
notes (`integration.rst`) and the flow set-up record (`flow_setup.rst`).

`.ci/run` runs `make ci`: the tests beside the flow through placement with its floorplan check, then the
measurements on the placed database beside the early sign-off. From a clean clone with an empty build folder and
an empty HOME it took 14 min 36 s (`NUM_CORES=4 JOBS=4`, commit e148205; 15 min 44 s on the release commit
71d403e). The flow to GDS (about 2 hours on eight
threads) and the whole sign-off run (about 30 minutes at -j 10) are left out of CI.
