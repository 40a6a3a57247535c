.. ----------------------------------------------------------------------------
.. record.rst  Run r4: release 1.2, make signoff from a clean checkout
.. ----------------------------------------------------------------------------

==============================================================================
Run r4: release 1.2, ``make signoff`` from a clean checkout
==============================================================================

Release 1.2 is commit 2564486. Run r4 is ``make signoff NUM_CORES=8 JOBS=10`` on a clean clone of that commit
with an empty build folder: the flow from synthesis to a filled GDS with the hold ECO stage, the sign-off
command, then the own measurements. It started 10:44:43 and ended 14:17:46 UTC on 2026-12-25 (213 min;
detailed routing 57 min 30 s at a peak of 27.1 GB, the hold ECO stage's route 42 min 42 s at a peak of
28.5 GB). The machine ran the clock tree trials of ``runs/t1_trunk_trials`` beside it, at 4 threads each.
The pending list and the figure record of commit 2564486 were written before this run; commit 458503f
rewrote both from its results, and the sign-off command was run again on the same results in a clean clone
of 458503f. Figures below are from the run's logs and the files in this folder; paths in the excerpts are
relative to the repository.

1. Verdicts
===========

========================================== ===================================================================
Step                                       Result
========================================== ===================================================================
``make signoff``: sign-off command         SIGNOFF FAIL: 27 checks pass; clocks open under the pending list;
(commit 2564486)                           record fails: the hold figure +1.9 ps against -17.5 ps in
                                           ``runs/signoff.csv``, which still held an earlier run's figures
                                           (``signoff_summary.txt``)
``signoff run`` on the same results,       SIGNOFF OPEN: 28 checks pass, among them record; clocks open on
commit 458503f                             port skew under its pending row (21 min at -j 8 in a clean clone of
                                           458503f with r4's build folder; ``signoff_verdict_summary.txt``)
Own clock measurement                      FAIL on the macro offsets only: 46.9 to 152.2 ps at SS, 5 of 8
                                           outside 100 +/- 25 ps. Insertion met: every register within 328.3 ps
                                           at SS (bank branch; save 308.9 ps); trunk 49.5 ps to every root gate
                                           (``measure_clock.txt``)
Own correlation record                     FAIL: 4 of the 200 worst paths more than 5% apart between global
                                           route and extraction (ratios 0.946 to 1.053); three of them end at
                                           the enable pins of one fine gate and its copies and pass two cells
                                           added after global route; the fourth ends at the output axi_bready.
                                           Stage optimism within each margin (``correlation.txt``)
Own scan chain trace and flush             PASS: 16 chains traced as listed, 0 flush errors
Own idle and sustained-save power          PASS: 14.03% on the final netlist (``measure_power_final.txt``)
Own utilization, SLVT share, gated flops   57.86%; 2.81%; 99.85%
``make signoff`` exit                      2, from the sign-off command and the two own measurements that fail
========================================== ===================================================================

2. What passed and what is open
===============================

The sign-off command passed lock, design, bench, coverage, mutants, gate-level simulation, size, equivalence,
rtl, structure, crossings, placement, macros, grid, routing, power, IR drop, DRC, LVS, corners, parasitics,
electrical, slack, sdc, constrained, exceptions and goals. Slack: setup +10.3 ps at SS and hold +1.9 ps at FF,
every item met at every corner; IR drop 0.90% on VDD and 0.77% on VSS; clock-pin slew 48.2 ps at TT. The rtl
check passes every item, which release 1.1 missed (189 registers without a partner). The hold ECO stage added
308 cells and left the route clean (``5_4_eco_repair.txt``).

The open items, each with its cause:

* clocks (open): port skew 49.3 ps at SS against 47.2 ps on 57 of 2,900 port registers (met at TT and FF, and
  in the shift mode). The earliest, ``u_scoreboard.quad_busy[204]`` at 213.7 ps against a mean of 263.1 ps,
  is a render register: the render branch's registers run from 213.7 to 260.5 ps while the bank and save
  branches reach 328.3 and 308.9 ps. The balancing pads a clock cell only by what every register below it can
  take, so a leaf that holds early and late registers keeps its early ones.
* Macro clock offsets (own measurement): the taps of this commit hang on the root gates' outputs. The bank
  macros u_bank1 and u_bank3 lie about 155 um from them and their interface registers are early (247 ps), so
  they come 52.4 and 46.9 ps ahead; u_bank0's tap is early (152.2 ps).
* Correlation (own record): see the table.

3. Reading
==========

The own trunk (a buffer at the clock centre driving the root gates, which stay fixed there) took the root
gates' clock pins from 82.5 to 151.4 ps (trial c4d) to 49.5 ps at SS, and the latest register from 442.6 ps
(release 1.1) to 328.3 ps, so the insertion limit is met with 21.7 ps to spare. The bank branch's latest
registers pass a balancing delay cell placed at the far end of the bank root gate's 75 um output net, which
this commit's rule put there (``runs/t1_trunk_trials/record.rst``, t3); the flow after this release puts it
ahead of the root gate again. The synthesis that keeps registers apart went through the full flow here for the
first time: 75,171 synthesized cells, 86,006 placed in the final netlist, and the rtl check passes.

The flow after this release (commit 4cd9e4b, trial t12) clocks each macro through a copy of its root gate on
the trunk and a buffer chain, places the upper tree buffers at the point nearest the root gate, and holds the
balancing target at 300 ps at least; on r4's placement at global route it gives macro offsets of 84.0 to
128.2 ps (7 of 8 within) and setup +29.7 ps. It has not been through a full run.
