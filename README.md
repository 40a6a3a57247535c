# tilemem

`tilemem` is the tile memory and preemption save/restore engine of a mobile GPU shader core. It holds a
32 x 32-pixel tile at 128 bits per pixel in four 256 x 128 SRAM banks, serves the blend unit one quad every two
cycles over 512-bit ports, and on preemption drains the fragments in flight and writes the tile, compressed
block by block, with its progress map over an AXI4 master port; a restore reads it back. It is implemented on
ASAP7 at 1.06 GHz (943 ps) with OpenROAD-flow-scripts and the project's own Tcl hooks.

<img src="runs/r4_release/layout.png" width="260" alt="Routed block, run r4 (release 1.2), without supply nets and wires: logic west, staging macros in the middle column, bank columns east; flops coloured by clock branch">
<img src="runs/r4_release/clock_tree.png" width="260" alt="Clock tree of run r4 by branch: render green, save yellow, restore cyan, bank red, control magenta, trunk and reg_clk blue">

**State: not signed off.** Release 1.2 is commit 2564486. `make signoff NUM_CORES=8 JOBS=10` on a clean
checkout of that commit with an empty build folder (run r4, 213 minutes) took the RTL through the hold ECO stage
to a filled GDS. Its sign-off command ended in **SIGNOFF FAIL**: 27 checks pass, among them rtl (open in
release 1.1) and slack (setup +10.3 ps at SS; hold met at every corner, worst +1.9 ps at FF); clocks is open on
port skew alone (49.3 ps against 47.2 ps at SS), under its pending row; and the record check failed, because
`runs/signoff.csv` still held an earlier run's hold figure. Commit 458503f records r4's figures there and
rewrites the pending list from r4; the sign-off command run again on r4's results in a clean clone of 458503f
ends in **SIGNOFF OPEN**: 28 checks pass, and clocks is open on port skew alone, under its pending row. The
own clock measurement fails on the macro clock offsets only (the insertion limit is met: 328.3 ps at SS,
release 1.1 442.6 ps) and the own correlation record on 4 of 200 paths, so `make signoff` exits 2. Record in
`runs/r4_release`.

Commits after the release change the clock tree again; no full run has used them yet:
- Each macro is clocked through a copy of its branch's root gate on the trunk and a buffer chain, the upper
  tree buffers stand at the point of their group nearest to the root gate, and the balancing holds the
  registers at 300 ps at least (commit 4cd9e4b). Trial t12, this flow on r4's placement at global route:
  macro offsets 84.0 to 128.2 ps at SS (7 of 8 within 100 +/- 25 ps; r4 routed: 46.9 to 152.2 ps, 3 within),
  latest register 322.5 ps, setup +29.7 ps. Routed in detail without the hold ECO stage and extracted: macro
  offsets 78.5 to 128.1 ps (7 of 8 within; u_bank2 3.1 ps over), insertion 309.5 ps, setup +36.6 ps; port
  skew not judged (`runs/t1_trunk_trials`).

## Targets and results

Each figure names its run; runs and their commits are listed in `runs/runs.rst`, and each run's record is in its
folder under `runs/`. Run r4 is release 1.2 (commit 2564486); run r2 is release 1.1 (commit 5a01ac8), and run
c1 (flow of commit 7977b15) an earlier full run, given where they differ. Bench, coverage and mutant figures
come from run r4's sign-off at the release commit.

| Target | Limit | Release 1.2, run r4 | Other runs | Source |
|---|---|---|---|---|
| Save of an uncompressed tile | 1,150 cycles | 1,086 cycles | same in all | bench, `raw_drain_cycles` |
| Save of the slowest compressed tile | 1,150 cycles | 1,103 cycles | same in all | bench, `slow_drain_cycles` |
| Quad read latency | 5 cycles | 4 cycles | same in all | bench, `quad_read_cycles` |
| Setup at SS, routed and extracted | met | met, +10.3 ps | r2 +18.6 ps, c1 +18.0 ps | sign-off `slack` |
| Hold at FF, TT and SS, routed and extracted | met | met, worst +1.9 ps (hold ECO stage: 308 cells, route clean) | r2 +1.2 ps; r1 (release 1.0, no ECO): -21.4 ps at FF | sign-off `slack` |
| Port skew, 5% of the period | 47.2 ps | 49.3 ps at SS (57 of 2,900 port registers over); met at TT and FF | r2 59.8 ps; c1 met | sign-off `clocks` |
| Clock-pin slew at TT | 60 ps | met, 48.2 ps | r2: 2 pins over (165.2 ps) | sign-off `clocks` |
| Slew, capacitance, fan-out in both modes | clean | clean | clean in r2, c1 | sign-off `electrical` |
| Clock insertion delay at SS | 350 ps | met, 328.3 ps (bank); trunk 49.5 ps to every root gate | r2 442.6 ps; c1 379.2 ps | `make clock-measure` |
| Macro clock offset at SS | 100 +/- 25 ps | 46.9 to 152.2 ps, 5 of 8 outside | r2 58.6 to 140.4 ps; trial t12 (routed, no hold ECO) 78.5 to 128.1 ps | `make clock-measure`, `runs/t1_trunk_trials` |
| Flops behind a clock gate | 95% at least | 99.85% | 99.85% in r2 | `make measure` |
| Placed standard cells | corrected to the frozen RTL's count (plan, section 9) | 86,006 in the final netlist, 308 of them from the hold ECO stage; 75,171 synthesized | r2 85,945 | sign-off `size`, `5_4_eco_repair.txt` |
| Utilization | 54% | 57.86% routed | r2 57.65% | `make measure` |
| SLVT share | 35% at most | 2.81% | r2 3.52% | `make measure` |
| Idle power / sustained-save power | 15% at most | 14.03% | r2 13.92% | `make power-final` |
| Global-route delay against extracted, 200 worst paths | each within 5% | 196 of 200; ratios 0.946 to 1.053 (3 of the 4 pass two cells added after global route) | r2 199, r1 198 | `make correlation` |
| Stage optimism against routed timing | within each stage's margin | place -14.6, cts -26.3, grt -10.1 ps against 100, 60, 45 | within in r2, r1 | `make correlation` |
| Global route overflow | none | none | none in r2, c1 | global route log |
| Die outline | 39,446 um2 at most | 157.015 x 251.224 um, 39,445.9 um2 | same in r2 | sign-off `goals` |
| RTL coverage | 90% lines and branches | 99.75% and 99.55% | | sign-off `coverage` |
| Mutants | the bar | 90% (control 95%); 4 survivors argued equivalent (doc/review.rst, section 3) | same in r2 | sign-off `mutants` |
| Protocol models | no error | both models clean; 8 broken variants each caught | | `make model` |
| Scan chains: trace and flush on the final netlist | 16 chains | 16 chains, 0 errors | | `make scan-flush` |
| Hand-off views read back | match | not built from r4 | c1: Liberty against the block's boundary timing within 2.6 ps at every corner | `make handoff-check` |
| RTL against the final netlist | pass | pass, every item | r2: 189 RTL registers without a partner | sign-off `rtl` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF OPEN (clocks: port skew) on r4's results with the pending list and figure record of commit 458503f; SIGNOFF FAIL at the release commit (record) | r2: SIGNOFF OPEN (rtl, clocks) | `runs/r4_release/signoff_verdict_summary.txt` |
| Static IR drop at SS | 2% | 0.90% VDD, 0.77% VSS | r2 1.11% VDD, 0.99% VSS | sign-off `ir` |
| Power at SS (workload run) | none stated | 49.08 mW | r2 49.57 mW | sign-off `power` |
| DRC, LVS, routing, grid, macros, placement, crossings, equivalence, gate-level simulation | pass | pass | pass in r2, c1 | sign-off |

## What is closed and what is open

Closed: specification and interface (doc/), with the protocol's ordering and replay rules model-checked in two
Murphi models (`make model`, interface section 9), each counterexample of a broken rule a directed bench case,
and the outcome stated wherever two requests meet (interface section 7, each with its directed case); the full
RTL at LANES = 2 with the bench passing at 2, 3 and 4 lanes; reference model and generated cases; constraints
for both modes; the technology set-up with per-layer R and C and per-cut via R fitted on run f01 and installed
(`doc/flow_setup.rst`, whose figures are from run r2); floorplan with the die fixed at the outline of RTL
freeze (goal met on runs r1, r2 and r4), placement, scan (16 chains); global and detailed routing without
overflow or router violations, fill and GDS; setup and hold at every corner with the hold ECO stage (runs r2
and r4; the stage routes every signal net again and fails on any router violation, `tests/eco` shows the
check stop a route left at 49 violations); every electrical item in both modes; clock-pin slew and clock
insertion (run r4: 48.2 ps at TT, 328.3 ps at SS); RTL against the final netlist (run r4, every item); the
hand-off views with their read-back from run c1 (`make handoff`, `make handoff-check`; `doc/integration.rst`).

Open, each with its best figure, cause and the attempts made:
- Macro clock offsets (own clock measurement). Release 1.2: 46.9 to 152.2 ps at SS, 5 of 8 outside
  100 +/- 25 ps. Cause: at the release commit each macro is tapped from its root gate's output, which comes after
  the root gate and its balancing delay cells; the far bank macros (u_bank1, u_bank3, 155 um from the clock
  centre) cannot be reached 100 ps ahead of their interface registers from there. Attempts: taps on the
  branch's own nets (runs f01, c1, r1, r2: 58.6 to 140.4 ps in r2); run c2's gate copies on the tree builder's
  trunk (83 to 131 ps on estimates, not routed); trials t4 to t12 (`runs/t1_trunk_trials`). Best: trial t12,
  the flow of commit 4cd9e4b, routed without the hold ECO stage: 78.5 to 128.1 ps on extraction (7 of 8
  within; u_bank2 3.1 ps over), not yet through a full run.
- Port skew (sign-off `clocks`, pending). Release 1.2: 49.3 ps at SS against 47.2 ps on 57 of 2,900 port
  registers; met at TT and FF. Cause: the render branch's registers (213.7 to 260.5 ps) are early against the
  bank and save branches (up to 328.3 ps), since the balancing pads a clock cell only by what every register
  below it can take and keeps the early registers of mixed leaves. Met on run c1; r2 59.8 ps; trial c4d 47.7
  ps. The flow after r4 holds every branch's target at 300 ps at least; its effect on port skew has not been
  measured on extraction (trial t12's global route estimate spans 237.9 to 322.5 ps).
- Correlation (own record). Release 1.2: 4 of the 200 worst paths differ by more than 5% between global route
  and extraction (0.946 to 1.053). Three end at the enable pins of one fine gate and two of its copies and pass
  two cells that the hold ECO stage added after global route, so their global route timing lacks those cells;
  the fourth, to the output axi_bready, is 5.3% pessimistic at global route. Stage optimism is within every
  margin. The wire RC is still the fit of run f01; no new fit was made (r2: 1 path, r1: 2, c1: 12).
- A finding of the directed bench (case `preempt_after_restore_error`): a preemption that follows a failed
  restore saves a tile with an all-zero map, and the save's status code replaces the restore's READ_ERR or
  FORMAT in STATUS, so software no longer sees the restore's error. The requirements do not decide this.
- The scan chains are stitched by location after placement and not reordered by clock leaf after the tree.
- The hand-off views, `doc/integration.rst` and the flow set-up figures are from earlier runs (c1, r2); they
  were not rebuilt from r4.

The own measurement scripts fail `make signoff` on these misses: the clock measurement on the offsets, the
correlation script on the four paths. Each was seen to fail on a bad input (records of f01 and of the commits
that added them; `make test-route-check` for the hold ECO stage's route check).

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
    make final         # clock tree, routing, hold ECO stage, fill and GDS (FLOW_ECO=0 leaves the ECO out)
    make signoff       # the sign-off command on FLOW_VARIANT's final database, then the own measurements below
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

Release 1.2 was made as `make signoff NUM_CORES=8 JOBS=10` on a clean clone of commit 2564486 with an empty
build folder (213 minutes: the flow to GDS, of it detailed routing 57 and the hold ECO stage's route 43, then the
sign-off command and the own measurements), followed by `signoff run signoff/tilemem.toml -D variant=base` on
the same results in a clean clone of commit 458503f, whose pending list and figure record are written from r4;
`runs/r4_release/record.rst` holds both verdicts. Releases 1.1 (commit 5a01ac8, run r2, `runs/r2_release`,
SIGNOFF OPEN) and 1.0 (commit 5850d9b, run r1, `runs/r1_release`, SIGNOFF FAIL) came before. Commits after
2564486 change the clock tree, the records and the documents; the hand-off views and `doc/integration.rst`
are built from run c1.

A flow run is named by `FLOW_VARIANT` (default `base`); `make signoff FLOW_VARIANT=c1` judges run c1. The
documents are in `doc/`: the plan (`plan.rst`, the specification with floorplan, clocking, sizes and margins),
the interface (`interface.rst`), the design review table (`design_review.rst`, `review.rst`), the integration
notes (`integration.rst`) and the flow set-up record (`flow_setup.rst`).

`.ci/run` runs `make ci`: the tests beside the flow through placement with its floorplan check, then the
measurements on the placed database beside the early sign-off. From a clean clone with an empty build folder and
an empty HOME it took 17 min 23 s (`NUM_CORES=4 JOBS=4`, commit f35ed5d; later commits change the records,
the documents and the pending list). The flow to GDS (about 2 hours on eight
threads) and the whole sign-off run (about 30 minutes at -j 10) are left out of CI.
