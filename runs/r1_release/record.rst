.. ----------------------------------------------------------------------------
.. record.rst  Run r1: release 1.0, make signoff from a clean checkout
.. ----------------------------------------------------------------------------

==============================================================================
Run r1: release 1.0, ``make signoff`` from a clean checkout, not signed off
==============================================================================

Release 1.0 is commit 5850d9b. Run r1 is ``make signoff NUM_CORES=8 JOBS=10`` on a clean clone of that commit
with an empty build folder (the flow from synthesis to a filled GDS, the sign-off command, then the own
measurements), started 00:04 and ended 03:00 UTC on 2026-12-25 (175 min 39 s; the flow's steps took 6,710 s,
detailed routing 3,665 s at a peak of 27.1 GB). ``signoff run signoff/tilemem.toml --release -j 6`` then ran on
its result in the same clone. The flow is that of run c1 (commit 7977b15) with the die width fixed at the
outline of RTL freeze and the generated technology set-up of run c1; the hold ECO stage is off
(``FLOW_ECO = 0``, the default at that commit). Figures below are from the run's logs and the files in this
folder.

1. Verdicts
===========

The two verdicts and the own measurements are listed below.

========================================== ===================================================================
Step                                       Result
========================================== ===================================================================
``make signoff``: sign-off command         SIGNOFF FAIL: 26 checks pass; clocks fail; rtl and slack open on the
                                           pending list (``signoff_summary.txt``); exit 2
``signoff run --release``                  SIGNOFF FAIL: 26 checks pass; rtl, slack and clocks fail, since the
                                           release bars take no pending row (03:18 UTC, -j 6, 37 min)
Own clock measurement                      FAIL: save branch 440.7 ps at SS against 350 ps; macro offsets
                                           58.4 to 140.0 ps at SS, 7 of 8 outside 100 +/- 25 ps
                                           (``measure_clock.txt``)
Own correlation record                     FAIL: 2 of the 200 worst paths more than 5% apart between global
                                           route and extraction (ratios 0.952 to 1.062); stage optimism within
                                           each margin (``correlation.txt``)
Own scan chain trace and flush             PASS: 16 chains, 0 errors
Own idle and sustained-save power          PASS: 13.93% on the final netlist (2,914.6 against 20,917.0 uW)
Own utilization, SLVT share, gated flops   57.60%; 3.53%; 99.85%
========================================== ===================================================================

2. What passed and what is open
===============================

The sign-off command passed lock, design, bench, coverage, mutants, gate-level simulation, size, equivalence,
structure, crossings, placement, macros, grid, routing, power, IR drop, DRC, LVS, corners, parasitics,
electrical, sdc, constrained, exceptions, goals (the die at 157.015 x 251.224 um, 39,445.9 um2, within the
outline goal) and record. Setup at SS is met with +17.3 ps.

The open and failing items, each with its cause:

* clocks (fail): clock-pin slew at TT 163.3 ps on 2 of 16,361 pins, and port skew 58.1 ps at SS against
  47.2 ps (46 of 2,895 port registers; 3 at TT and FF). Cause: save branch leaf
  ``u_cg_save_u_icg_tree_leaf_register_56`` drives 18 lane registers, 16 of them east of the u_bank2 column
  (x 119 to 122 um, the leaf buffer at x 119.0 um) and two west of it (x 98.5 um, the column spans x 101.1
  to 117.8 um); the wire to the two runs round the column. The same leaf gives the save branch's 440.7 ps
  (global route estimate 435.8 ps, so it shows before detailed routing). Run c1's placement had one leaf of
  this kind (379.2 ps, 3 pins over 60 ps); the pending row for the slew names c1's figure, and port skew has
  no row, hence the failure.
* slack (open): hold -21.4 ps at FF on 96 endpoints, -4.0 ps at TT on 2 and -0.7 ps at SS on 1 (the input
  axi_rdata[39]); shift paths into SI pins and one input. The hold ECO stage is off at this commit.
* rtl (open): 189 RTL registers without a partner (lane duplicates and constant registers that synthesis
  merges), so 2 outputs and 1,973 next states in their fan-out are reported as differing.

3. Reading
==========

The release reproduces run c1's flow on a new placement (the die is 5 nm narrower), and its results differ
where the clock tree depends on which registers share a leaf: setup, hold at SS and TT, the bank branch
(341.3 ps, c1 349.5 ps) and correlation (2 paths over 5%, c1 12) came out better; the save branch's leaf
across a bank column came out worse. Bounding leaves by floorplan column (run c3) removes such leaves but did
not bring the save branch under 350 ps on its own (390.8 ps on its global route estimate); the tree needs both.
