.. ----------------------------------------------------------------------------
.. record.rst  Trials t1 to t14: clock trunk, root gates, macro clock taps and scan order
.. ----------------------------------------------------------------------------

==========================================================================
Trials t1 to t14: clock trunk, root gates, macro clock taps and scan order
==========================================================================

Each trial took the synthesis, floorplan and placement of the head's synthesis (commit e69c174; release run
r4 repeats them), copied into a flow variant of its own, and ran the clock tree stage
(``make -o place cts FLOW_VARIANT=NAME NUM_CORES=4``). Trials t3, t5, t8, t11 and t12 were also taken through global
route with its repair (ORFS ``do-5_1_grt`` at 4 threads), then ``make stage-report REPORT_STAGE=5_1_grt`` and
``make clock-paths``. Only t12 was routed in detail (section 5). Figures are at SS (slow corner) on the stage's parasitic
estimates. The excerpts in this folder are the stage summaries (``NAME_4_cts_summary.txt``,
``NAME_5_1_grt_summary.txt``) and the clock paths of the latest registers named below
(``NAME_STAGE_clock_paths_BRANCH.txt``).

1. Causes found
===============

* The root gates do not stay at the clock centre. Trials c4c and c4d saw them 25 to 52 um away on the clock
  tree database without finding the step that moved them. A copy of ``cts_prepare.tcl`` with the gates'
  places printed after each step showed them at the clock centre when the script ends; the tree builder then
  moves every clock gate that is not fixed to the centre of the loads on its output net, and clones it where
  those loads lie far apart (``cloneClockGaters`` in OpenROAD's ``TritonCTS.cpp``, which returns early for a
  fixed instance). In trial t1 the five root gates ended 30 to 60 um from the centre, towards their
  branches' top buffers.
* With the root gates spread, the tree builder's own trunk from the port went to the centre of all its sinks
  (the root gates and the always-on registers and gates): in t1 the render root gate's clock pin came after
  three of its buffers and a balancing delay cell, 153.5 ps at SS; in t2 (root gates fixed) its tree still ran
  from the port at the west edge 60 um south to (49.6, 65.5) um and back north, and the save root gate's
  output came at 157.7 ps.
* The macro clock taps hung on the root gates' outputs, which come after the balancing delay cells ahead of
  the gates: in trial c4d the bank and restore root gates took 38 and 48 ps of them. From the root gate's
  output, a buffer beside it and a 155 um wire to the u_bank1 pin took another 131 ps (t3).
* Upper tree buffers at the centres of their groups send the clock of registers beside the root gate far
  out and back: in t2 and t3 the latest save register, 6 um from the root gate, is clocked through a level-3
  buffer 60 um north, a level-2 buffer 36 um west of that and a level-1 buffer back south by the root gate.

2. Trials
=========

* t1: the flow of commit e69c174 with the balancing delay of each root gate moved from its input to the
  cells it drives, so that the taps on its output come earlier.
* t2: t1, and the root gates fixed (``FIRM``) at the clock centre after the branch trees are built, so the
  tree builder leaves them in place.
* t3: t2, and the flow's own trunk: the port drives one BUFx16f at the clock centre, which drives the five root
  gates and a second BUFx16f for the always-on registers and gates, whose tree is built like a branch. This is
  the flow of commit 2564486, which release run r4 uses.
* t4: t3, and each macro clocked through a copy of its branch's root gate at the clock centre (same enable)
  and a chain of buffers about every 60 um to a buffer beside the macro pin, with delay cells towards a target
  100 ps before the interface registers. Its delay cells were estimated at 18 ps each and placed at the head
  of the chain, where the last drove the chain's first 50 um.
* t5: t3, and from the second level up each tree buffer at the point of its group's bounding box nearest to
  the root gate (trial c4's rule, now with the column rule of c4d on the two lower levels).
* t7: t5 with t4's taps, the balancing delay back ahead of the root gates. The copies shared the root gates'
  clock pin nets and so came after those delay cells; stopped at the clock tree stage.
* t8: t7 with the copies clocked from the trunk, ahead of the balancing delay cells, a buffer beside each copy
  ahead of the chain, and delay cells between the two at 27 ps each.
* t9: t8 without the buffer beside the copy (delay cells ahead of the copy's clock pin instead), and a floor
  of 280 ps on the balancing target. The floor added nothing: it was less than one delay step (25 ps) above
  the 99th percentile, and the part of the target common to all registers was left on the port's net.
* t11: t9 with the floor at 300 ps, taken up below the trunk buffer (ahead of the root gates and the
  always-on buffer), and the delay cells ahead of the copies rounded to the nearest count.
* t12: t11 with all macro targets taken before the first copy is added.

3. Figures
==========

================================== ========== ========== ========== ========== ========== ========== ==========
Figure at SS                       t1         t2         t3         t5         t8         t11        t12
================================== ========== ========== ========== ========== ========== ========== ==========
Clock tree stage: latest register  377.4 ps   377.9 ps   302.2 ps   279.3 ps   281.2 ps   307.5 ps   308.3 ps
Clock tree stage: setup            -15.1 ps   -18.6 ps   -5.5 ps    -21.2 ps   -21.0 ps   -13.5 ps   -13.5 ps
Clock tree stage: macro offsets    36.8 to    75.3 to    34.0 to    48.3 to    65.7 to    82.6 to    96.8 to
                                   119.5 ps   113.5 ps   112.9 ps   117.7 ps   129.4 ps   113.6 ps   114.8 ps
Global route: latest register      n/a        n/a        335.3 ps   289.2 ps   284.8 ps   308.2 ps   322.5 ps
Global route: earliest register    n/a        n/a        223.0 ps   205.2 ps   201.7 ps   239.6 ps   237.9 ps
Global route: setup                n/a        n/a        +10.7 ps   +33.9 ps   +18.2 ps   +33.2 ps   +29.7 ps
Global route: hold at FF           n/a        n/a        -19.2 ps   -10.0 ps   +7.5 ps    -1.5 ps    -11.0 ps
Global route: macro offsets        n/a        n/a        49.1 to    54.8 to    56.3 to    82.1 to    84.0 to
                                                         154.7 ps   144.4 ps   132.5 ps   121.1 ps   128.2 ps
Global route: macros within        n/a        n/a        2 of 8     3 of 8     4 of 8     8 of 8     7 of 8
100 +/- 25 ps
Global route overflow              n/a        n/a        none       none       none       none       none
================================== ========== ========== ========== ========== ========== ========== ==========

Latest and earliest register are of gpu_clk; setup and hold are after each stage's repair. Trial t12 is t11
with the macro targets taken from one timing state before any copy is added (t11 took each macro's target
after the previous macros' copies), which cut the tap step from about 8 to about 3 minutes; it is the flow of
commit 4cd9e4b.

4. Reading
==========

* The trunk is the largest single gain: t3 took the latest register from 377.9 to 302.2 ps at the clock tree
  stage, with the trunk buffer's output at 52 ps and the root gates' outputs at 83 to 90 ps (t2: about 100 ps
  at the root gates' clock pins).
* t3's global route estimate reads the bank branch's latest registers 25 ps above the other branches (335.3
  ps): t1's rule put the bank root gate's delay cell at the far end of its 75 um output net, where the BUFx2
  took 106 ps from the root gate's output in the slow slew of that net. t8 and later put the delay cells ahead
  of the root gates again, beside them, since the taps no longer hang on the root gates' outputs.
* The nearest-point rule (t5) took the latest register to 289.2 ps at global route and setup to +33.9 ps; it
  also leaves registers beside the root gates earlier (201.7 to 205.2 ps), which widens the spread.
* The gate copies give every macro a clock from about 78 ps at SS. The far macros (u_bank1, u_bank3 and
  u_wstage_lo, about 155 um from the clock centre) take three 50 um chain segments of about 30 ps each and
  reach 176 to 186 ps (t9), which is less than 100 ps ahead of interface registers at 250 ps; hence the floor
  of t11.
* t11 and t12 put every macro within 100 +/- 25 ps on the global route estimate but one (t12: u_bank2 at
  128.2 ps, the nearest bank macro, whose single-buffer chain came 8 ps early and took no delay cell), with
  setup +29.7 ps and the latest register at 322.5 ps (t12). That register's clock passes a balancing delay
  cell at the far end of a 105 um level-3 net, 74 ps from the level-3 buffer's output to its own
  (``t12_5_1_grt_clock_paths_save.txt``): a BUFx2 in the slow slew at the end of a long net reads about three
  times its placement estimate. Hold at FF (-11.0 ps) is left to the hold ECO stage.
* The release run r4 has the flow of t3 (commit 2564486); the flow of t12 has not been through a full run.

5. Trial t12 routed
===================

Trial t12 was then routed in detail at 8 threads without the hold ECO stage (ORFS ``do-5_2_route
do-5_3_fillcell do-5_route``, 0 violations; ``make -o route final FLOW_VARIANT=t12 FLOW_ECO=0``) and measured by
``make -o final clock-measure FLOW_VARIANT=t12`` (``t12_6_final_summary.txt``, ``t12_measure_clock.txt``).
On OpenRCX extraction at SS:

* Clock insertion: every register within 309.5 ps (save branch; release run r4: 328.3 ps), gpu_clk registers
  229.3 to 309.5 ps, branch means within 14.3 ps.
* Macro clock offsets: 78.5 to 128.1 ps, 7 of 8 within 100 +/- 25 ps; u_bank2 is 3.1 ps over, as on the
  global route estimate (r4: 46.9 to 152.2 ps, 3 within).
* Setup +36.6 ps at SS; hold -13.4 ps at FF on the flow's final report, without the hold ECO stage, which a
  full run adds.
* Port skew: the sign-off command's clocks check on this database
  (``signoff run signoff/tilemem.toml -D variant=t12 --only clocks``, 1,024 s) passes every item: port skew
  37.4 ps against 47.2 ps (r4: 49.3 ps), clock-pin slew 47.2 ps, gpu_clk mean arrival 266.7 ps at SS. Its one
  failure is the pending row for port skew, under which nothing failed (``t12_signoff_clocks.txt``).

6. Correlation on trial t12
===========================

The own correlation record was made on t12's routed database (``make -o final correlation FLOW_VARIANT=t12
RUN_NAME=t12``; ``t12_correlation.txt``), which has no cell added after global route. It fails on 9 of the
200 worst paths (ratios up to 1.058; mean ratio 1.0048, mean absolute error 1.36%). All nine end at the
enable pins of one fine gate, ``_128255_``, and its eight copies, and start at the input ``axi_wready``;
they are short (220 to 226 ps), and global route reads each about 12.7 ps slow
(``t12_correlation_path75.txt``): the port's net 3.4 fF at global route against 2.6 fF extracted, the two
hold buffers' nets 3.1 and 1.3 fF against 2.8 and 1.1 fF, each cell 1 to 3 ps slower, and 2.4 ps on the
INVx1 that drives the nine enable pins (13 fF, 200 ps slew). The error is in the short nets' capacitance
at global route, which the per-layer fit of run f01 (capacitance per um, no term per net) does not hold;
on these short paths it passes 5%. In release run r4, three of the four misses were enable paths of the same
fine gate, there through two cells that its hold ECO stage added after global route. No new fit was made
here.

7. Trial t13: scan chains reordered by clock leaf
=================================================

The scan chains are stitched by location after placement, before the tree exists. On t12's routed database,
2,149 of the 4,608 hold buffers drive a scan input (a count of the buffers named ``hold*`` by the first
non-buffer load of their chain of buffers). Trial t13 ran the clock tree stage of commit 6c3505a on t12's
placement with one change: after the macro taps and before the repair, each chain was traced from its scan
input and its flops regrouped so that the flops of one clock leaf (one net on their clock pins) follow one
another, the leaves in the order of their flops' mean position in the location order, the flops of a leaf in
their location order, each synchronizer's first stage kept ahead of its second. On t12's clock tree database
the same reordering passed ``scripts/scan_flush.py`` on all 16 chains. Its clock tree stage against t12's
(``make -o place cts``, 4 threads):

============================================== ================= =================
At the clock tree stage, placement estimates   t12               t13
============================================== ================= =================
Hold endpoints found by the hold repair        2,116             885
Hold TNS before repair at FF                   -19,015.2 ps      -16,304.1 ps
Hold repair, area added                        +1.4%             +0.9%
Setup before repair at SS                      -125.5 ps         -201.0 ps
Setup TNS before repair at SS                  -1,008.2 ps       -30,436.3 ps
Buffers added by the slew and load repair      83 in 47 nets     1,812 in 559 nets
Setup after repair at SS                       -13.5 ps          -16.7 ps
============================================== ================= =================

Grouping a chain by leaf halves the hold repair, but the leaves of a chain's strip overlap in y, so the chain
runs back and forth across each leaf; the scan outputs (QN, which also drive the logic) take long wires, which
slow functional paths and take 1,812 buffers. A reordering that keeps each step short (grouping by leaf only
within a short stretch of the strip) was not tried. The global route of t13 was stopped and the change was
not kept; the scan chains stay stitched by location.


8. Trial t14: scan chains regrouped by clock leaf within short stretches
========================================================================

Trial t14 ran the clock tree stage and global route of commit ccf68f9 on release run r5's synthesis and
placement (copied into a clone of its own, 4 threads) with the change that commit dbc37fe then made: after the
macro taps and before the repair, each chain is cut into stretches of 48 flops of its location order, and
within a stretch the flops of one clock leaf follow one another (leaves by their flops' mean position, flops of
a leaf in location order, each synchronizer's first stage ahead of its second). Every step of a chain stays
within its stretch. 10,399 scan inputs moved in the 16 chains, and 13 buffers of the old scan nets were left
without a load and removed (``t14_cts_log_excerpt.txt``). ``scripts/scan_flush.py`` on the netlist of t14's
global route database, with the chain list that the stage wrote, passed on all 16 chains with 0 errors.
Against run r5's own clock tree stage and global route (8 threads):

============================================== ================= =================
Figure                                         r5                t14
============================================== ================= =================
Hold endpoints found by the clock tree repair  2,116             1,245
Hold TNS before that repair at FF              -19,015.2 ps      -16,990.9 ps
Clock tree repair, area added                  +1.4%             +1.0%
Setup TNS before repair at SS                  -1,008.2 ps       -1,008.4 ps
Buffers added by the slew and load repair      83 in 47 nets     101 in 55 nets
Setup after the clock tree repair at SS        -13.5 ps          -13.5 ps
Hold buffers added by global route's repair    444               119
Cells named ``hold*`` after global route       4,608             3,141
Setup after global route's repair at SS        +29.8 ps          +24.4 ps
Global route wire length                       902,111 um        913,918 um
Global route overflow                          0                 0
============================================== ================= =================

A short stretch keeps the wires that t13's whole-chain grouping stretched (1,812 repair buffers there, 101
here) and still takes a third of the hold buffers away, at 1.3% more wire. The change was committed
(dbc37fe) and release run r6 is the first full run with it. The stretch length of 48 flops was the one value
tried. The excerpts are ``t14_cts_log_excerpt.txt`` and ``t14_5_1_grt_summary.txt``; r5's figures are from its
clock tree and global route logs.
