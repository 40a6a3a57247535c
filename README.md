# tilemem

`tilemem` is the tile memory and preemption save/restore engine of a mobile GPU shader core. It holds a
32 x 32-pixel tile at 128 bits per pixel in four 256 x 128 SRAM banks, serves the blend unit one quad every two
cycles over 512-bit ports, and on preemption drains the fragments in flight and writes the tile, compressed
block by block, with its progress map over an AXI4 master port; a restore reads it back. It is implemented on
ASAP7 at 1.06 GHz (943 ps) with OpenROAD-flow-scripts and the project's own Tcl hooks.

<img src="runs/r9_release/layout.png" width="260" alt="Routed block, run r9 (release 1.6), without supply nets and wires: logic west, staging macros in the middle column, bank columns east; flops coloured by clock branch">
<img src="runs/r9_release/clock_tree.png" width="260" alt="Clock tree of run r9 by branch: render green, save yellow, restore cyan, bank red, control magenta, trunk and reg_clk blue">

**State: not signed off.** On release 1.6 the own correlation record fails (8 of 200 global-route paths over
5%, 4 placement endpoints over their margin), so `make signoff` exits 2, and the save pace misses its target
(the AXI4 port sets the pace only for raw blocks). The three misses stand in `signoff/pending`. The sign-off
command's verdict is SIGNOFF PASS, and every other own script passes.

Release 1.6 is commit 7c962cc, made by run r9 on the RTL of commit acc2521 (block specification, section 10)
with every clock tree level below a root gate's net grouped within one floorplan column and with the ECO
stage's macro clock trim able to make a tap earlier as well as later. Run r9 is `make place` and `make signoff`
(`NUM_CORES=8 JOBS=10`) in a clean clone with an empty build folder; its stage inputs are those of 7c962cc
(`runs/r9_release/record.rst`). The sign-off command on r9's results with the pending list and figure record
of 7c962cc ends in SIGNOFF PASS: 29 checks pass, none open, none failed (30 min at -j 10 in a clean clone of
7c962cc with r9's build folder; `runs/r9_release/signoff_verdict_summary.txt`). Inside r9's `make signoff`,
with the pending list of commit be5fa80, the command ended in SIGNOFF FAIL only because nothing failed any more
under three of its pending rows.

## Targets and results

Each figure names its run; runs and their commits are listed in `runs/runs.rst`, and each run's record is in its
folder under `runs/`. Run r9 is release 1.6; run r8 (release 1.5, commit b67fa43, the same RTL) is given where
it differs. Bench, coverage and mutant figures come from r9's sign-off. The bench has since gained two checks
(`doc/review.rst`, section 4); with them, the sign-off checks lock, design, bench, coverage and mutants
(`make test-bench`) give the same figures on the same RTL, and gate-level simulation has not run with them.

| Target | Limit | Release 1.6, run r9 | Release 1.5, run r8 | Source |
|---|---|---|---|---|
| Save of an uncompressed tile | 1,150 cycles | 1,086 cycles to the last W beat; 1,087 to the last B response at every lane count | same | bench `raw_drain_cycles`; `make save-pace` |
| Save of the slowest compressed tile | 1,150 cycles | 1,103 cycles to the last W beat; 1,104 to the last B response at every lane count | same | bench `slow_drain_cycles`; `make save-pace` |
| Save paced by the AXI4 port, LANES 2 to 4 | the port sets the pace | not met: only raw blocks; tiles of W = 8 to 64 (105 to 553 beats) take 591 cycles at 2 and 3 lanes (536 at 4 lanes for W up to 32), W = 65 to 124 (569 to 1,033 beats) 1,103 to 1,104 cycles at every lane count; pending | same | `make save-pace` |
| Quad read latency | 5 cycles | 4 cycles | same | bench `quad_read_cycles` |
| Setup at SS, routed and extracted | met | met, +21.5 ps | +17.4 ps | sign-off `slack` |
| Hold at FF, TT and SS, routed and extracted | met | met: +0.74 ps at FF (`scan_in[2]` to `u_scoreboard.entry_quad[56][7]_reg/SI`), +8.8 ps at TT, +11.7 ps at SS | -3.36 ps at FF on 1 endpoint | sign-off `slack` |
| Port skew, 5% of the period | 47.2 ps | 36.5 ps at SS | 84.9 ps | sign-off `clocks` |
| Clock-pin slew | 60 ps | 38.3 ps | 38.3 ps | sign-off `clocks` |
| Slew, capacitance, fan-out in both modes | clean | clean: slew 0.2891 ns at most (limit 0.32 ns) | slew 0.3466 ns at 2 pins | sign-off `electrical` |
| Clock insertion delay at SS | 350 ps | 315.0 ps (save branch; branch means 261.9 to 282.6 ps) | 362.9 ps | `make clock-measure` |
| Macro clock offset at SS | 100 +/- 25 ps | 85.7 to 109.3 ps | 71.7 ps at u_bank3 | `make clock-measure` |
| Flops behind a clock gate | 95% at least | 99.84% | same | `make measure` |
| Placed standard cells | corrected to the frozen RTL's count (plan, section 9) | 83,437 placed, 20 of them from the ECO stage; 75,105 synthesized | 86,501 | sign-off `size`, `5_4_eco_repair.txt` |
| Utilization | 54% | 57.34% routed | 57.94% | `make measure` |
| SLVT share | 35% at most | 3.16% | 3.11% | `make measure` |
| Idle power / sustained-save power | 15% at most | 14.11% | 13.95% | `make power-final` |
| Global-route delay against extracted, 200 worst paths | each within 5% | 192 of 200; ratios 0.9635 to 1.0714, pending | 180 of 200 | `make correlation` |
| Stage optimism against routed timing, 200 worst endpoints | each within its stage's margin | placement 4 of 194 over 100 ps (worst 331.0 ps), clock tree none over 60 ps, global route none over 45 ps; pending | placement 17, clock tree 36 over | `make correlation` |
| Global route overflow | none | none | none | global route log |
| Die outline | 39,446 um2 at most | 157.015 x 251.224 um, 39,445.9 um2 | same | sign-off `goals` |
| RTL coverage | 90% lines and branches | 99.75% and 99.70% | same | sign-off `coverage` |
| Mutants | the bar | 90% (control 100%); 3 survivors argued equivalent (doc/review.rst, section 3) | same | sign-off `mutants` |
| Protocol models | no error | both models clean; 8 broken variants each caught (not run this session; the models have not changed) | same | `make model` |
| Scan chains: trace and flush on the final netlist | 16 chains | 16 chains, 0 errors | same | `make scan-flush` |
| Hand-off views read back | match | match: every figure within 0.47 ps at every corner | every figure within 0.44 ps | `make handoff-check` |
| RTL against the final netlist | pass | pass, every item | pass | sign-off `rtl` |
| Sign-off command verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF OPEN (slack, clocks, electrical) | `runs/r9_release/signoff_verdict_summary.txt` |
| Block signed off: one `make signoff` run with SIGNOFF PASS and every own script passing | signed off | not signed off: the own correlation record fails (`make signoff` exits 2) and the save pace misses its target | not signed off | `runs/r9_release/record.rst` |
| Static IR drop at SS | 2% | 0.93% VDD, 0.77% VSS | 1.17% | sign-off `ir` |
| Power at SS (workload run) | none stated | 49.17 mW | 49.43 mW | sign-off `power` |
| DRC, LVS, routing, grid, macros, placement, crossings, equivalence, gate-level simulation | pass | pass | pass | sign-off |

## What is closed and what is open

Closed: specification and interface (doc/), with the protocol's ordering and replay rules model-checked in two
Murphi models (`make model`, interface section 9), and the outcome stated wherever two requests meet
(interface section 7, each with its directed case); the largest cycle counts at the ports (interface
section 5.1); the full RTL at LANES = 2 with the bench passing at 2, 3 and 4 lanes, including the directed
cases of the two repairs of acc2521 (a read held through a restore that fails after the map beats, and
`rst_gpu_n` at its minimum length swept over every cycle of a crossing register access), and the checks that
catch two faults which passed the earlier tests (a reset during packing followed by a save with a sparse map,
and the restore time of an uncompressed image; `doc/review.rst`, section 4); reference model and
generated cases; constraints for both modes; the technology set-up (`doc/flow_setup.rst`); floorplan with the
die fixed at the outline of RTL freeze, placement, scan (16 chains), clock tree, global and detailed routing
without overflow or router violations, fill and GDS; setup and hold at every corner in both modes; port skew,
slew, capacitance and clock-pin slew; clock insertion delay and every macro clock offset; RTL against the final
netlist; IR drop, DRC, LVS; the hand-off views of run r9 (`make handoff`, `make handoff-check`;
`doc/integration.rst` gives r9's figures).

The ECO stage's second round (`FLOW_ECO_ROUNDS = 2`) stays in the flow, off; it last ran in run r7 at commit
6ad7a82 (`runs/r7_stopped/record.rst`). The ECO trim's move of a late tap one trunk buffer up did not act in
r9 (no tap was late with no delay cell left); it was run on a scratch copy of the ECO stage cut after the trim,
on r8's routed database (commit 2db4a9d).

Open, each with its figure and cause (the first three in `signoff/pending`, each a miss that keeps the block
from being signed off):
- Correlation, global-route delay (own record): 8 of the 200 worst paths more than 5% apart (0.9635 to
  1.0714), all short paths read slow: the outputs `axi_arvalid` and `axi_awvalid` and six enables of the
  copies of fine clock gate `_128117_`. Global route reads their port and short nets at the block's average
  coupling (`runs/r6_release/correlation_analysis.rst`); a coupling term by track usage is proposed, not made.
- Correlation, stage optimism (own record, judged at every one of the 200 worst routed endpoints): placement
  4 of 194 endpoints over its 100 ps margin (worst 331.0 ps at the enable of fine clock gate `_128127_`; two of
  the four are clock-gate enables, timed with ideal clocks, and the cause of the other two, the
  `g_bank[2].u_bank_if` chip and write enables, was not read). A margin that covers them would be a repair
  target beyond the period's room; an estimate of the tree's latency at placement is not made.
- Save pace (own measurement): the AXI4 port sets the pace only for raw blocks. Both passes of
  `tm_save_ctrl` read each block through the one bank read port, 16 quads each, so a block with W above 0
  takes at least 32 cycles at any lane count (a block with W = 0, which has no codes to pack, about 18), and for W from 65 to 124 only one lane is wide enough for a code, so such blocks go
  at one code a cycle (block specification, section 7.2). Every tile saves within the 1,150-cycle limit.
- A finding of the directed bench (case `preempt_after_restore_error`): a preemption that follows a failed
  restore saves a tile with an all-zero map, and the save's status code replaces the restore's READ_ERR or
  FORMAT in STATUS, so software no longer sees the restore's error. The requirements do not decide this.
- A mutant that no test catches (`doc/review.rst`, section 3): the test-mode bypass of the `reg_clk` copy of
  `rst_gpu_n` stuck off delays a crossing acknowledge in test mode by about one `reg_clk` cycle, within the
  specified bound.
- The scan regrouping's stretch length (48 flops) is the one value tried (trial t14).
- Macro clock tap chains: the chains of the four bank macros run from the clock centre over the stage column
  and the u_bank2/u_bank3 column on M4 to M7, beside the root gates' nets. Global route can take such a net around a congested
  row (run r8: u_bank3's first chain net, 19 fF and 29.5 ps at SS against 7.8 ps for u_bank1's net of the same
  span); the ECO stage's trim corrects the offset afterwards in either direction, and the clock tree stage does
  not prevent the detour.
- Hold at FF is met with 0.74 ps of room (sign-off); the flow's own final report, which times the database's
  copy of the constraints, reads -0.3 ps there, and which paths differ was not traced.

Each own script was seen to fail on a bad input: `make test-correlation` (an optimistic endpoint that the
former worst-slack check passed), `make save-pace` (a limit of 500 cycles and a flipped image bit, on a
scratch copy), `make test-route-check` and `make test-output-arcs`, and the records of the commits that
added the others.

## Tools

The project needs the installed sign-off command `signoff`, which is the project's sign-off: the block is signed
off only when one `make signoff` run gives SIGNOFF PASS and every own script passes. It also needs
OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, Yosys with its built-in slang front end,
Verilator, Icarus Verilog, KLayout and Python 3; `make model` installs Debian's `rumur` if it is missing.

## Use

    make test          # model tests, generated cases, bench, design checks, bench at 3 and 4 lanes, four-state run, save pace, ECO route check, hand-off output tables, correlation verdicts
    make test-lanes    # the bench at LANES = 3 and 4
    make save-pace     # own save time of each tile class at LANES = 2, 3 and 4 (AXI4 always ready)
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

Release 1.6 was made as `make place` and then `make signoff`, both with `NUM_CORES=8 JOBS=10`, in a clean clone
with an empty build folder (run r9: 3 h 16 min to GDS and 4 h 33 min to the end of the own measurements, of it
global route 15 min, detailed routing 62 min at a peak of 27.2 GB and the ECO stage 80 min), and then
`signoff run signoff/tilemem.toml -D variant=base -j 10 --out build/signoff/verdict` on the same results in a
clean clone of commit 7c962cc, whose pending list and figure record (`make signoff-record`) are written from
r9; `runs/r9_release/record.rst` holds both verdicts and how the run was made. Releases 1.5 (commit b67fa43,
run r8, the same RTL), 1.4 (commit dbc37fe, run r6), 1.3 (commit 71d403e, run r5), 1.2 (commit 2564486, run
r4), 1.1 (commit 5a01ac8, run r2) and 1.0 (commit 5850d9b, run r1) came before; all but 1.5 on the RTL before
the repairs of acc2521.

A flow run is named by `FLOW_VARIANT` (default `base`); `make signoff FLOW_VARIANT=c1` judges run c1. The
documents are in `doc/`: the plan (`plan.rst`, the specification with floorplan, clocking, sizes and margins),
the interface (`interface.rst`), the design review table (`design_review.rst`, `review.rst`), the integration
notes (`integration.rst`) and the flow set-up record (`flow_setup.rst`).

`.ci/run` runs `make ci`: the tests beside the flow through placement with its floorplan check, then the
measurements on the placed database beside the early sign-off. From a clean clone of commit 7c962cc with an
empty build folder and an empty HOME it took 30 min 24 s (`NUM_CORES=4 JOBS=4`) beside the sign-off command's
verdict run on r9 and r9's hand-off read-back. The flow to GDS (3 h 16 min on eight threads in r9) and the
whole sign-off run (about 35 minutes at -j 10) are left out of CI.
