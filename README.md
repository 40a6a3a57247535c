# tilemem

`tilemem` is the tile memory and preemption save/restore engine of a mobile GPU shader core. It holds a
32 x 32-pixel tile at 128 bits per pixel in four 256 x 128 SRAM banks, serves the blend unit one quad every two
cycles over 512-bit ports, and on preemption drains the fragments in flight and writes the tile, compressed
block by block, with its progress map over an AXI4 master port; a restore reads it back. It is implemented on
ASAP7 at 1.06 GHz (943 ps) with OpenROAD-flow-scripts and the project's own Tcl hooks.

<img src="runs/r2_release/layout.png" width="260" alt="Routed block, run r2 (release 1.1), without supply nets and wires: logic west, staging macros in the middle column, bank columns east; flops coloured by clock branch">
<img src="runs/r2_release/clock_tree.png" width="260" alt="Clock tree of run r2 by branch: render green, save yellow, restore cyan, bank red, control magenta, trunk and reg_clk blue">

**State: not signed off.** Release 1.1 is commit 5a01ac8. `make signoff NUM_CORES=8 JOBS=10` on a clean
checkout of that commit with an empty build folder (run r2, 205 minutes) took the RTL through the hold ECO stage
to a filled GDS and ended in **SIGNOFF OPEN**: 27 checks pass (slack with setup +18.6 ps and hold +1.2 ps at every
corner, DRC, LVS, routing, IR drop, power, equivalence, gate-level simulation, electrical, crossings, goals and
the rest); rtl and clocks are open, every failing item under a row of `signoff/pending`. The own clock
measurement and correlation record fail on the misses listed below, so `make signoff` exits 2. `signoff run --release`
on its result: **SIGNOFF FAIL** (the same 27 pass; rtl and clocks fail, as the release bars take no pending
row). Record in `runs/r2_release`.

Commits after the release change what the next run builds; no full run has used them yet:
- Synthesis keeps registers apart until clock gating, and the unpacker's two constant size flags are gone
  (commits 92c57a6 to fa60d6e). Sign-off's rtl check on the synthesized netlist then passes every item; the rtl
  rows are off the pending list.
- The clock tree keeps its leaves and the two levels above them within one floorplan column (commit 6f9a4f1).
  Trial c4d, this tree on r2's placement, routed without the hold ECO stage and extracted: insertion 350.4 ps at
  SS on one register (0.4 ps over; r2 442.6 ps), clock-pin slew met, port skew 47.7 ps against 47.2 ps on 5
  port registers (r2 59.8 ps on 46), setup +10.9 ps (`runs/c4_grt_trials`).
- The hold ECO stage's route check is in its own file with a test on three route logs (commit 350022a).

## Targets and results

Each figure names its run; runs and their commits are listed in `runs/runs.rst`, and each run's record is in its
folder under `runs/`. Run r2 is release 1.1 (commit 5a01ac8); run c1 (flow of commit 7977b15) is an earlier
full run, and trial c4d (commit 6f9a4f1) the routed trial of the current clock tree, given where they differ. Bench, coverage and mutant figures come from run r2's
sign-off at the release commit.

| Target | Limit | Release 1.1, run r2 | Other runs | Source |
|---|---|---|---|---|
| Save of an uncompressed tile | 1,150 cycles | 1,086 cycles | same in all | bench, `raw_drain_cycles` |
| Save of the slowest compressed tile | 1,150 cycles | 1,103 cycles | same in all | bench, `slow_drain_cycles` |
| Quad read latency | 5 cycles | 4 cycles | same in all | bench, `quad_read_cycles` |
| Setup at SS, routed and extracted | met | met, +18.6 ps | r1 +17.3 ps, c1 +18.0 ps | sign-off `slack` |
| Hold at FF, TT and SS, routed and extracted | met | met, worst +1.2 ps (hold ECO stage: 250 cells, route clean) | r1 (release 1.0, no ECO): -21.4 ps at FF on 96 endpoints | sign-off `slack` |
| Port skew, 5% of the period | 47.2 ps | 59.8 ps at SS (46 of 2,895 port registers over) | c1 met; trial c4d 47.7 ps (5 over) | sign-off `clocks` |
| Clock-pin slew at TT | 60 ps | 2 of 16,361 pins over (165.2 ps) | c1: 3 pins over (87.4 ps); trial c4d met | sign-off `clocks` |
| Slew, capacitance, fan-out in both modes | clean | clean | clean in c1, r1 | sign-off `electrical` |
| Clock insertion delay at SS | 350 ps | 442.6 ps (save); other branches within 341.8 ps | c1 379.2 ps; trial c4d 350.4 ps (one register over) | `make clock-measure`, `runs/c4_grt_trials` |
| Macro clock offset at SS | 100 +/- 25 ps | 58.6 to 140.4 ps | c1 58.3 to 111.8 ps; trial c4d 32.6 to 92.4 ps | `make clock-measure` |
| Flops behind a clock gate | 95% at least | 99.85% | 99.85% in c1 | `make measure` |
| Placed standard cells | corrected to the frozen RTL's count (plan, section 9) | 85,945 in the final netlist, 250 of them from the hold ECO stage; 77,265 placed (run r1, whose placement r2 repeats) | c1 77,359 placed | final netlist, `make cell-split` on r1 |
| Utilization | 54% | 57.65% routed | c1 57.43% | `make measure` |
| SLVT share | 35% at most | 3.52% | c1 3.68% | `make measure` |
| Idle power / sustained-save power | 15% at most | 13.92% (2,915.3 against 20,947.3 uW) | c1 13.65% | `make power-final` |
| Global-route delay against extracted, 200 worst paths | each within 5% | 199 of 200; ratios 0.955 to 1.060 | r1 198, c1 188 | `make correlation` |
| Stage optimism against routed timing | within each stage's margin | place -12.2, cts -41.7, grt -11.7 ps against 100, 60, 45 | within in r1, c1 | `make correlation` |
| Global route overflow | none | none | none in c1, r1, c4d | global route log |
| Die outline | 39,446 um2 at most | 157.015 x 251.224 um, 39,445.9 um2 | same in r1 | sign-off `goals` |
| RTL coverage | 90% lines and branches | 99.75% and 99.55% | | sign-off `coverage` |
| Mutants | the bar | 90% (control 95%); 4 survivors argued equivalent (doc/review.rst, section 3) | same after the unpacker change | sign-off `mutants` |
| Protocol models | no error | both models clean; 8 broken variants each caught | | `make model` |
| Scan chains: trace and flush on the final netlist | 16 chains | 16 chains, 0 errors | | `make scan-flush` |
| Hand-off views read back | match | not built from r2 | c1: Liberty against the block's boundary timing within 2.6 ps at every corner | `make handoff-check` |
| RTL against the final netlist | pass | open: 189 RTL registers without a partner | synthesized netlist after commit fa60d6e: every item passes | sign-off `rtl` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 pass; rtl, clocks open | r1: SIGNOFF FAIL | `runs/r2_release/signoff_summary.txt` |
| Static IR drop at SS | 2% | 1.11% VDD, 0.99% VSS | c1 0.89% VDD, 0.82% VSS; r1 1.01% | sign-off `ir` |
| Power at SS (workload run) | none stated | 49.57 mW | r1 49.55 mW | sign-off `power` |
| DRC, LVS, routing, grid, macros, placement, crossings, equivalence, gate-level simulation | pass | pass | pass in c1, r1 | sign-off |

## What is closed and what is open

Closed: specification and interface (doc/), with the protocol's ordering and replay rules model-checked in two
Murphi models (`make model`, interface section 9), each counterexample of a broken rule a directed bench case,
and the outcome stated wherever two requests meet (interface section 7, each with its directed case); the full
RTL at LANES = 2 with the bench passing at 2, 3 and 4 lanes; reference model and generated cases; constraints
for both modes; the technology set-up with per-layer R and C and per-cut via R fitted on run f01 and installed
(`doc/flow_setup.rst`); floorplan with the die fixed at the outline of RTL freeze (goal met on runs r1 and r2),
placement, scan (16 chains); global and detailed routing without overflow or router violations, fill and GDS;
setup and hold at every corner with the hold ECO stage (run r2, release 1.1; the stage routes every signal net
again and fails on any router violation, `tests/eco` shows the check stop a route left at 49 violations); every
electrical item in both modes (runs c1, r1, r2); port skew (run c1); the hand-off views with their read-back from
run c1 (`make handoff`, `make handoff-check`; `doc/integration.rst`); release 1.1 made from a clean checkout and
judged SIGNOFF OPEN (`runs/r2_release`).

Open, each with its best figure, cause and the attempts made:
- Clock tree (insertion, slew, port skew, macro offsets). Release 1.1: save branch 442.6 ps at SS, 2 clock pins
  at 165.2 ps of slew at TT, port skew 59.8 ps, macro offsets 58.6 to 140.4 ps. Cause: at the release commit the
  own branch trees group leaves by distance alone, so a save leaf takes lane registers on both sides of the
  u_bank2 column and its wire runs round the column; upper tree nets that cross a macro column read about twice
  their estimate at global route; and the macro taps hang on nets too late for 100 ps of offset.
  Attempts: run f01 (the tree builder's own tree, 402.0 ps); trials x1 to x5 (`runs/t01_clock_trials`); run c1
  (own bottom-up trees, best routed: 379.2 ps); run c2 (leaves within one floorplan column, a double width rule
  and a gate copy per macro: offsets 83 to 131 ps on estimates, stopped in detailed routing, which the wide rule
  slowed about sixfold; `runs/c2_stopped`); run c3 (the column rule alone, global route: save 390.8 ps, bank
  378.0 ps); trials c4, c4c, c4d (upper buffers by the root gate, the column rule on two levels;
  `runs/c4_grt_trials`); trial c4e (a trunk buffer to the root gates, 406.3 ps on estimates, not kept). Best:
  c4d, routed without the hold ECO stage: 350.4 ps on one register whose clock passes a level-3 net across the
  u_bank2 column, slew met, port skew 47.7 ps on 5 early port registers, setup +10.9 ps. Its rules are in the
  flow since commit 6f9a4f1, not yet in a full run. The macro offsets have no fix in the flow yet (c4d: 32.6 to
  92.4 ps); run c2's gate copies are the best attempt.
- RTL against the final netlist (open in release 1.1): 189 RTL registers without a partner, so 2 outputs and
  1,973 next states in their fan-out are reported as differing; equivalence and gate-level simulation pass. Cause,
  from a yosys trace: opt_merge joins registers with the same inputs, the memory pass folds a read pointer into
  its port, and two unpacker flags are constant. Fixed after the release: flops are kept apart until clock
  gating, the memory pass runs with -nordff, and the two flags are gone from the RTL (bench at 2, 3 and 4
  lanes, coverage, mutants and the four-state run pass on it). Sign-off's rtl check on the synthesized netlist of
  commit fa60d6e passes every item (and fails only on the two rtl pending rows, now removed); the synthesized
  netlist grows from 74,875 to 75,171 cells. Not yet through a full run. Earlier attempts: keeping the memory
  pass from widening (719 to 189); listing them under `[[retimed]]` (refused by the command).
- Correlation: 1 of the 200 worst paths in run r2 differs by more than 5% between global route and extraction
  (ratios 0.955 to 1.060; r1: 2, c1: 12), with the wire RC fitted on run f01; stage optimism is within every
  margin. `make correlation` fails on it. No new fit was made from run r1 or r2.
- A finding of the directed bench (case `preempt_after_restore_error`): a preemption that follows a failed
  restore saves a tile with an all-zero map, and the save's status code replaces the restore's READ_ERR or
  FORMAT in STATUS, so software no longer sees the restore's error. The requirements do not decide this.
- The scan chains are stitched by location after placement and not reordered by clock leaf after the tree.
- The pending list at the head is written for the head's flow, not for release 1.1: the slew row is gone (met
  on c4d) and the clock rows name c4d's figures; no full run at the head has been made, so a row may still
  meet an item that passes, and the command then asks for the row to be removed.

The own measurement scripts fail `make signoff` on these misses: the clock measurement on the insertion and
the offsets, the correlation script on the one path. Each was seen to fail on a bad input (records of f01 and
of the commits that added them; `make test-route-check` for the hold ECO stage's route check).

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

Release 1.1 was made as `make signoff NUM_CORES=8 JOBS=10` on a clean clone of commit 5a01ac8 with an empty
build folder (205 minutes: the flow 155 minutes, of it detailed routing 50 and the hold ECO stage's route 44,
then the sign-off command and the own measurements), followed by `signoff run signoff/tilemem.toml --release` in
the same clone (24 minutes at -j 10); `runs/r2_release/record.rst` holds both verdicts. Release 1.0
(commit 5850d9b, run r1, `runs/r1_release`) ended SIGNOFF FAIL. Commits after 5a01ac8 change the synthesis, the
unpacker RTL, the clock tree, the ECO stage's route check, the records and the documents; the hand-off views and
`doc/integration.rst` are built from run c1.

A flow run is named by `FLOW_VARIANT` (default `base`); `make signoff FLOW_VARIANT=c1` judges run c1. The
documents are in `doc/`: the plan (`plan.rst`, the specification with floorplan, clocking, sizes and margins),
the interface (`interface.rst`), the design review table (`design_review.rst`, `review.rst`), the integration
notes (`integration.rst`) and the flow set-up record (`flow_setup.rst`).

`.ci/run` runs `make ci`: the tests beside the flow through placement with its floorplan check, then the
measurements on the placed database beside the early sign-off. From a clean clone with an empty build folder and
an empty HOME it took 17 min 48 s (`NUM_CORES=4 JOBS=4`, commit 84ed27a; later commits change the records,
the documents and the pending list). The flow to GDS (about 2 hours on eight
threads) and the whole sign-off run (about 30 minutes at -j 10) are left out of CI.
