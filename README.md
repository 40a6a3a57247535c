# tilemem

`tilemem` is the tile memory and preemption save/restore engine of a mobile GPU shader core. It holds a
32 x 32-pixel tile at 128 bits per pixel in four 256 x 128 SRAM banks, serves the blend unit one quad every two
cycles over 512-bit ports, and on preemption drains the fragments in flight and writes the tile, compressed
block by block, with its progress map over an AXI4 master port; a restore reads it back. It is implemented on
ASAP7 at 1.06 GHz (943 ps) with OpenROAD-flow-scripts and the project's own Tcl hooks.

<img src="runs/r1_release/layout.png" width="260" alt="Routed block, run r1 (release 1.0), without supply nets and wires: logic west, staging macros in the middle column, bank columns east; flops coloured by clock branch">
<img src="runs/r1_release/clock_tree.png" width="260" alt="Clock tree of run r1 by branch: render green, save yellow, restore cyan, bank red, control magenta, trunk and reg_clk blue">

**State: not signed off.** Release 1.0 is commit 5850d9b. `make signoff NUM_CORES=8 JOBS=10` on a clean
checkout of that commit with an empty build folder (run r1, 176 minutes) took the RTL to a filled GDS and ended
in **SIGNOFF FAIL**: 26 checks pass (DRC, LVS, routing, IR drop, power, equivalence, gate-level simulation,
electrical, crossings, goals with the die at the outline fixed at RTL freeze, and the rest); clocks fail on one
save branch leaf that runs round a bank column (clock-pin slew and port skew); rtl and slack (hold) are open on
the pending list. Run r1e, the hold ECO stage on a copy of the release's routed database, meets every hold item
in sign-off's slack check (+1.2 ps). `signoff run --release` on the release's result: **SIGNOFF FAIL** (the same 26 pass; rtl, slack and clocks fail,
as the release bars allow no open item). Record in `runs/r1_release`.

## Targets and results

Each figure names its run; runs and their commits are listed in `runs/runs.rst`, and each run's record is in its
folder under `runs/`. Run r1 is release 1.0 (commit 5850d9b, the flow of run c1 with the die width fixed);
run c1 (flow of commit 7977b15) is the earlier full run, given where it differs. Bench, coverage and mutant
figures come from run r1's sign-off at the release commit.

| Target | Limit | Release 1.0, run r1 | Run c1 | Source |
|---|---|---|---|---|
| Save of an uncompressed tile | 1,150 cycles | 1,086 cycles | same | bench, `raw_drain_cycles` |
| Save of the slowest compressed tile | 1,150 cycles | 1,103 cycles | same | bench, `slow_drain_cycles` |
| Quad read latency | 5 cycles | 4 cycles | same | bench, `quad_read_cycles` |
| Setup at SS, routed and extracted | met | met, +17.3 ps | met, +18.0 ps | sign-off `slack` |
| Hold at FF, TT and SS, routed and extracted | met | -21.4 ps at FF (96 endpoints), -4.0 ps at TT (2), -0.7 ps at SS (1) | -17.5 ps at FF (18), -4.2 at TT (1), -0.6 at SS (1) | sign-off `slack` |
| Hold after the hold ECO stage (not in the release) | met | r1e: +1.6 ps at FF, +4.7 ps at SS on the stage's extraction, route clean; sign-off `slack`: every hold item met, worst +1.2 ps, setup +18.6 ps | c1e2: met on the flow's extraction (+3.8 ps at FF), route not clean (49 violations) | `runs/r1e_eco`, `runs/c1e2_eco` |
| Port skew, 5% of the period | 47.2 ps | 58.1 ps at SS (46 of 2,895 port registers over) | met | sign-off `clocks` |
| Clock-pin slew at TT | 60 ps | 2 of 16,361 pins over (163.3 ps) | 3 pins over (87.4 ps) | sign-off `clocks` |
| Slew, capacitance, fan-out in both modes | clean | clean | clean | sign-off `electrical` |
| Clock insertion delay at SS | 350 ps | 440.7 ps (save); other branches within 341.3 ps | 379.2 ps (save); others within 349.5 ps | `make clock-measure` |
| Macro clock offset at SS | 100 +/- 25 ps | 58.4 to 140.0 ps | 58.3 to 111.8 ps | `make clock-measure` |
| Flops behind a clock gate | 95% at least | 99.85% | 99.85% | `make measure` |
| Placed standard cells | corrected to the frozen RTL's count (plan, section 9) | 77,265 placed, 85,695 routed | 77,359 placed, 84,840 routed (5,117 hold buffers) | sign-off `placement`, `make cell-split` |
| Utilization | 54% | 57.60% routed | 57.43% routed | `make measure` |
| SLVT share | 35% at most | 3.53% | 3.68% | `make measure` |
| Idle power / sustained-save power | 15% at most | 13.93% (2,914.6 against 20,917.0 uW) | 13.65% | `make power-final` |
| Global-route delay against extracted, 200 worst paths | each within 5% | 198 of 200; ratios 0.952 to 1.062 | 188 of 200 | `make correlation` |
| Stage optimism against routed timing | within each stage's margin | place -11.1, cts -40.6, grt -10.6 ps against 100, 60, 45 | within | `make correlation` |
| Global route overflow | none | none (26.35% use) | none | global route log |
| Die outline | 39,446 um2 at most | 157.015 x 251.224 um, 39,445.9 um2 | 39,448.4 um2 (over) | sign-off `goals` |
| RTL coverage | 90% lines and branches | 99.43% and 99.41% (99.75% and 99.55% with the bench after the release) | same | sign-off `coverage` |
| Mutants | the bar | 90% (control 95%); 4 survivors argued equivalent (doc/review.rst, section 3) | same | sign-off `mutants` |
| Protocol models | no error | both models clean; 8 broken variants each caught | same | `make model` |
| Scan chains: trace and flush on the final netlist | 16 chains | 16 chains, 0 errors | same | `make scan-flush` |
| Hand-off views read back | match | not built from r1 | Liberty against the block's boundary timing within 2.6 ps at every corner | `make handoff-check` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 pass; clocks fail; rtl, slack open | SIGNOFF FAIL: 24 pass; goals fail; rtl, slack, clocks open | `runs/r1_release/signoff_summary.txt` |
| Static IR drop at SS | 2% | 1.01% | 0.89% VDD, 0.82% VSS | sign-off `ir` |
| Power at SS (workload run) | none stated | 49.55 mW | 49.51 mW | sign-off `power` |
| DRC, LVS, routing, grid, macros, placement, crossings, equivalence, gate-level simulation | pass | pass | pass | sign-off |

## What is closed and what is open

Closed: specification and interface (doc/), with the protocol's ordering and replay rules model-checked in two
Murphi models (`make model`, interface section 9), each counterexample of a broken rule a directed bench case,
and the outcome stated wherever two requests meet (interface section 7, each with its directed case); the full
RTL at LANES = 2 with the bench passing at 2, 3 and 4 lanes; reference model and generated cases; constraints
for both modes; the technology set-up with per-layer R and C and per-cut via R fitted on run f01 and installed
(`doc/flow_setup.rst`); floorplan with the die fixed at the outline of RTL freeze (goal met on run r1),
placement, scan (16 chains); global and detailed routing without overflow or router violations, fill and GDS;
setup at SS and every electrical item in both modes (runs c1 and r1); port skew (run c1); the hand-off views with
their read-back from run c1 (`make handoff`, `make handoff-check`; `doc/integration.rst`); release 1.0 made and
judged (`runs/r1_release`).

Open, each with its best figure, cause and the attempts made:
- Clock tree (insertion, slew, port skew, macro offsets). Cause: the own branch trees group leaves by distance
  alone, so a leaf can take registers on both sides of a bank column and its wire runs round the column (run c1:
  one save leaf, 379.2 ps and 3 slow pins; run r1: save leaf register_56 across u_bank2, 440.7 ps, 163.3 ps
  slew, 46 port registers over the skew bar); the macro taps hang on nets too late for 100 ps of offset.
  Attempts: run f01 (the tree builder's own tree, 402.0 ps); trials x1 to x5 (`runs/t01_clock_trials`); run c1
  (own bottom-up trees, best: 379.2 ps); run c2 (leaves within one floorplan column, a double width rule and a
  gate copy per macro: offsets 83 to 131 ps on estimates, stopped in detailed routing, which the wide rule
  slowed about sixfold; `runs/c2_stopped`); run c3 (the column rule alone, judged at global route: save 390.8 ps,
  bank 378.0 ps, setup -33.4 ps on estimates; not kept; `runs/c3_grt_trial`). The next run keeps leaves within a
  column and balances the save branch from its late end, with the macro clock gates of run c2 and no wide rule.
  At the release commit the pending list named run c1's slew figure and had no port-skew row, so the release's
  clocks check fails; the list now carries run r1's figures for both.
- Hold (open in release 1.0, met on run r1e): -21.4 ps at FF on 96 endpoints in run r1 (-17.5 on 18 in c1), shift paths into SI pins and one input.
  The hold ECO stage (`FLOW_ECO=1`, off at the release commit) repaired run c1's database with 45 cells and met
  hold at every corner on the flow's extraction (run c1e2, +3.8 ps at FF), but its route of the changed nets
  into the old wires held at 49 violations, which the stage did not then treat as a failure. The stage now fails
  on any violation and routes every signal net again from its guide (commit f394a9f). On a copy of run r1's routed database (run r1e, `runs/r1e_eco`) that stage added 250 cells,
  routed clean and met hold at every corner on its own extraction (+1.6 ps at FF); the sign-off command's slack
  check on it met every hold item (worst +1.2 ps) and setup (+18.6 ps), and DRC, LVS, routing and electrical passed
  (`--only` runs; the rest of sign-off was not run on r1e). The stage is on by default since then, so the hold
  rows are off the pending list; the release itself carries the miss.
- RTL against the final netlist: 189 RTL registers have no partner, lane duplicates and constant registers
  that synthesis merges (719 renamed ones in f01 were fixed by keeping the memory pass from widening), so 2
  outputs and 1,973 next states in their fan-out are reported as differing; equivalence and gate-level
  simulation pass. Listing them under the sign-off command's `[[retimed]]` setting was tried on run c1 and
  fails: the command's random runs from reset never move the restore path's registers behind them, so it
  rejects the setting ("nothing behind [[retimed]] changed in the random cycles").
- Correlation: 2 of the 200 worst paths in run r1 differ by more than 5% between global route and extraction
  (ratios 0.952 to 1.062; 12 in run c1), with the wire RC fitted on run f01; stage optimism is within every
  margin. `make correlation` fails on the two.
- A finding of the directed bench (case `preempt_after_restore_error`): a preemption that follows a failed
  restore saves a tile with an all-zero map, and the save's status code replaces the restore's READ_ERR or
  FORMAT in STATUS, so software no longer sees the restore's error. The requirements do not decide this.
- The scan chains are stitched by location after placement and not reordered by clock leaf after the tree.

The own measurement scripts fail `make signoff` on these misses: the clock measurement on the insertion and
the offsets, the correlation script on the two paths. Each was seen to fail on a bad input (records of f01 and
of the commits that added them). The hold ECO stage's new check on routing violations was not run on a bad
input on its own; run c1e2's route, with 49 violations, is the case it is written for.

## Tools

The project needs the installed sign-off command `signoff`, which is the project's sign-off (only SIGNOFF PASS
is signed off), OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, Yosys with its built-in slang front end,
Verilator, Icarus Verilog, KLayout and Python 3; `make model` installs Debian's `rumur` if it is missing.

## Use

    make test          # reference model tests, generated cases, bench and design checks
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
    make path-record   # worst path of each path group and failing endpoints, final database
    make pictures      # layout and clock tree pictures of the final database
    make record RUN=NAME  # path record and pictures copied into runs/NAME
    make unit-cells    # synthesized cells and flops per unit
    make cell-split    # placed and routed cells by origin
    make handoff       # hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) into build/handoff
    make handoff-check # each hand-off view read back and compared (doc/integration.rst, section 2)

Release 1.0 was made as `make signoff NUM_CORES=8 JOBS=10` on a clean clone of commit 5850d9b with an empty build
folder (176 minutes: the flow 112 minutes, of it detailed routing 61, then the sign-off command and the own
measurements), followed by `signoff run signoff/tilemem.toml --release` in the same clone (37 minutes at -j 6);
`runs/r1_release/record.rst` holds both verdicts. Later commits change the hold ECO stage, the bench, the
documents and the records; the hand-off views and `doc/integration.rst` are built from run c1, whose clock tree
came out better than the release's.

A flow run is named by `FLOW_VARIANT` (default `base`); `make signoff FLOW_VARIANT=c1` judges run c1. The
documents are in `doc/`: the plan (`plan.rst`, the specification with floorplan, clocking, sizes and margins),
the interface (`interface.rst`), the design review table (`design_review.rst`, `review.rst`), the integration
notes (`integration.rst`) and the flow set-up record (`flow_setup.rst`).

`.ci/run` runs `make ci`: the tests beside the flow through placement with its floorplan check, then the
measurements on the placed database beside the early sign-off. From a clean clone with an empty build folder and
an empty HOME it took 19 min 28 s (`NUM_CORES=4 JOBS=4`, commit cc72c68). The flow to GDS (about 2 hours on eight
threads) and the whole sign-off run (about 30 minutes at -j 10) are left out of CI.
