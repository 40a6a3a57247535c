.. ----------------------------------------------------------------------------
.. record.rst  Run r2: release 1.1, make signoff from a clean checkout
.. ----------------------------------------------------------------------------

==============================================================================
Run r2: release 1.1, ``make signoff`` from a clean checkout, SIGNOFF OPEN
==============================================================================

Release 1.1 is commit 5a01ac8. Run r2 is ``make signoff NUM_CORES=8 JOBS=10`` on a clean clone of that commit
with an empty build folder: the flow from synthesis to a filled GDS with the hold ECO stage (on by default at
this commit), the sign-off command, then the own measurements. It started 04:54 and ended 08:20 UTC on
2026-12-25 (204 min 31 s: the flow to GDS 155 min, of it detailed routing 49 min 43 s at a peak of 26.9 GB and
the hold ECO stage's route 43 min 35 s at a peak of 28.5 GB; then the sign-off command and the own
measurements, about 51 min). The machine also ran clock tree trials (``runs/c4_grt_trials``) and, from 07:39, trial c4d's detailed
route beside it. Figures below are from the run's logs and the files in this folder; paths in the excerpts are
relative to the repository.

1. Verdicts
===========

The sign-off command's verdict and the own measurements are listed below.

========================================== ===================================================================
Step                                       Result
========================================== ===================================================================
``make signoff``: sign-off command         SIGNOFF OPEN: 27 checks pass; rtl and clocks open, every failing
                                           item under a row of the pending list (``signoff_summary.txt``)
``signoff run --release -j 10``            SIGNOFF FAIL: 27 checks pass; rtl and clocks fail, as the release
                                           bars take no pending row (24 min, in the same clone after the run;
                                           ``signoff_release_summary.txt``). Run r1e, whose final netlist is
                                           byte-identical to r2's, gave the same verdict
Own clock measurement                      FAIL: save branch 442.6 ps at SS against 350 ps; macro offsets
                                           58.6 to 140.4 ps at SS, 7 of 8 outside 100 +/- 25 ps
                                           (``measure_clock.txt``)
Own correlation record                     FAIL: 1 of the 200 worst paths more than 5% apart between global
                                           route and extraction (ratios 0.955 to 1.060); stage optimism within
                                           each margin (``correlation.txt``)
Own scan chain trace and flush             PASS: 16 chains traced as listed, 0 flush errors
Own idle and sustained-save power          PASS: 13.92% on the final netlist (2,915.3 against 20,947.3 uW)
Own utilization, SLVT share, gated flops   57.65%; 3.52%; 99.85%
``make signoff`` exit                      2, from the two own measurements that fail
========================================== ===================================================================

2. What passed and what is open
===============================

The sign-off command passed lock, design, bench, coverage, mutants, gate-level simulation, size, equivalence,
structure, crossings, placement, macros, grid, routing, power, IR drop, DRC, LVS, corners, parasitics,
electrical, slack, sdc, constrained, exceptions, goals and record. Slack: setup +18.6 ps and hold +1.2 ps,
every item met at every corner. The hold ECO stage added 250 cells (``5_4_eco_repair.txt``) and left the route
clean.

The open items, each with its cause:

* clocks (open): clock-pin slew 165.2 ps at TT on 2 of 16,361 pins (both modes), and port skew 59.8 ps at SS
  against 47.2 ps on 46 of 2,895 port registers (55.5 to 56.6 ps at FF and TT on 3). Cause: the save branch
  leaf ``u_cg_save_u_icg_tree_leaf_register_56`` takes lane registers on both sides of the u_bank2 column, and
  its wire runs round the column; run r1's record traces it. The flow of this commit groups leaves by distance
  alone.
* rtl (open): 189 RTL registers without a partner, so 2 outputs and 1,973 next states in their fan-out are
  reported as differing. By a yosys trace of this synthesis, opt_merge joins registers that have the same
  inputs (the two lanes' copies of the block configuration and widths, bits that repeat in multiples of one
  width, prefixes equal to a width field, axi_arlen[7:5], which hold one value), the memory pass folds a read
  pointer into its read port, and two flags of the unpacker are constant (``next_mult_ok[1]``,
  ``block_mult_ok[1]``).

3. Reading
==========

Up to detailed routing the run reproduces release run r1 (the same 1_2_yosys.v apart from source paths, the
same placement HPWL), and its hold ECO stage reproduces run r1e, so a whole run at a pinned thread count
repeats. The hold ECO closes the slack check that release 1.0 missed. The later commits address both open
checks: the synthesis now keeps registers apart and the unpacker's constant flags are gone (the rtl check then
passes every item on the synthesized netlist), and the clock tree keeps its lower levels within a floorplan
column (trial c4d); neither has been through a full run.
