.. ----------------------------------------------------------------------------
.. record.rst  Trials c4, c4c and c4d: branch tree placement, judged at global route
.. ----------------------------------------------------------------------------

==============================================================================
Trials c4, c4c and c4d: branch tree placement, judged at global route
==============================================================================

Each trial took the placement of release run r1 (the same synthesis, floorplan and placement, copied into a
flow variant of its own), ran the clock tree stage (``make -o place cts FLOW_VARIANT=NAME NUM_CORES=4``),
global route with its repair (ORFS ``do-5_1_grt`` at 4 threads), then ``make stage-report
REPORT_STAGE=5_1_grt`` and ``make clock-paths REPORT_STAGE=5_1_grt CLOCK_BRANCH=NAME``. None was routed in
detail. The starting point is the column rule of run c3 (leaves and the first level within one floorplan
column) on the flow of commit 350022a. Trial c4d's version of ``flow/scripts/cts_prepare.tcl`` is the one
committed with this record; c4 and c4c were earlier versions of the same change, described below. A fourth
trial, c4e, added a buffer at the clock centre driving the five root gates from the port; the latency
balancing of its clock tree stage read registers up to 406.3 ps at SS on placement estimates (c4d: 339.7 ps),
and it was stopped there and not kept. The tree builder's log lists 6 sinks on its gpu_clk tree for macros
and gates, 10 without the buffer, so the buffer was clocked through the tree builder's own tree like the root
gates before it; where the added delay came from was not traced further.

1. The cause read before the trials
===================================

``c3_5_1_grt_clock_paths_save.txt`` traces run c3's latest save register (390.8 ps at SS on the global
route estimate). The register lies 15 um from the save root gate, but its clock runs through a level-3
buffer 56 um south of the root gate (the centre of its group) and back north: 172 um of wire on the way. The
level-3 net (127 um HPWL, four loads) took 90.2 ps to the next buffer's output at global route against 46.7 ps
in the clock tree stage's placement estimate; the 66 um level-2 net took 58.1 ps against 30.3 ps. Long nets
of the upper levels are thus both the slowest part of the branch and the part the tree stage misjudges most.

2. Trials
=========

Each trial changed one rule in the placement of the tree's buffers; the column rule of c3 is in all three.

* c4: from the second level up, each buffer at the point of its group's bounding box nearest to the root
  gate, instead of the group's centre.
* c4c: as c4, but only for a group whose bounding box holds the root gate (such a buffer stands at the root
  gate); any other group keeps its centre.
* c4d: as c4c, and the column rule extended from the first to the second level (groups within 120 um), so
  that only the top level, driven by the root gate, crosses a macro column.

3. Figures
==========

The table gives each trial's figures at SS (slow corner) unless marked; the latest register is that of each
branch on the global route estimate. Run c3 was on run c1's placement; the others on run r1's.

============================================ ================ ================ ================ ================
Figure                                       c3               c4               c4c              c4d
============================================ ================ ================ ================ ================
Clock tree stage, setup after repair         -18.6 ps         -32.1 ps         -14.8 ps         -20.6 ps
Global route, setup after repair             -33.4 ps         -9.2 ps          +26.7 ps         +14.0 ps
Global route, hold at FF after repair        -19.6 ps         +6.2 ps          -24.2 ps         +3.5 ps
Save branch, latest register                 390.8 ps         361.2 ps         381.9 ps         356.0 ps
Bank branch, latest register                 378.0 ps         413.2 ps         414.8 ps         338.0 ps
Latest register of any branch                390.8 ps         413.2 ps         414.8 ps         356.0 ps
Macro clock offsets                          32.9 to 85.1 ps  57.9 to 145.0 ps 62.6 to 166.6 ps 36.7 to 98.4 ps
Global route overflow                        none             none             none             none
============================================ ================ ================ ================ ================

The excerpts in this folder are the stage summaries (``NAME_4_cts_summary.txt``, ``NAME_5_1_grt_summary.txt``)
and the clock paths of the latest registers (``NAME_5_1_grt_clock_paths_BRANCH.txt``).

4. Reading
==========

* c4 took 29.6 ps off the save branch against c3: its latest register now sits behind balancing delay cells
  (``c4_5_1_grt_clock_paths_save.txt``), not behind a long net. But the bank branch rose to 413.2 ps: its
  level-2 buffer stood at the west edge of its group, by the root gate's place at the time, and its net
  (110.8 um HPWL) crossed the u_rstage_hi and u_bank2 columns to the bank channel, 111 ps at global route
  (``c4_5_1_grt_clock_paths_bank.txt``).
* c4c kept the centre for groups beside the root gate. Setup at global route improved to +26.7 ps, but the
  bank branch stayed at 414.8 ps: its level-2 group held buffers on both sides of the u_bank2 column, its
  centre lay west of the column, and the net to the bank channel crossed it (111.6 um HPWL, 71.6 ps to the
  next buffer's output; ``c4c_5_1_grt_clock_paths_bank.txt``). Hold at FF was left at -24.2 ps by the repair.
* c4d kept the second level within a column as well, so the bank branch's one crossing is the root gate's own
  net: the bank branch fell to 338.0 ps and every branch lies within 356.0 ps on the global route estimate,
  with setup +14.0 ps and hold +3.5 ps at FF met after the repair. The latest save register
  (``c4d_5_1_grt_clock_paths_save.txt``) still passes a 152.5 um level-3 net.
* The root gates do not stay at the clock centre (67.4, 122.2 um) where the floorplan puts them: on the
  clock tree databases c4c's bank root gate stands 52 um east of it, in the bank channel, and c4d's save root
  gate 25 um east. Which step of the clock tree stage moves them was not found; the anchor of c4 and c4c was
  the root gate's place at the time the tree was built.
* Against run c1, whose global route estimate read 403.4 ps for the save branch and 379.2 ps after
  extraction, the estimate reads about 24 ps high; c4d's 356.0 ps would then come near 332 ps after
  extraction, but no trial was routed, and the limit applies to extraction. The macro offsets are not
  addressed by these trials (36.7 to 98.4 ps against 100 +/- 25 ps).

5. Trial c4d routed
===================

Trial c4d was then routed in detail, without the hold ECO stage (ORFS ``do-5_2_route do-5_3_fillcell
do-5_route`` at 8 threads, 0 violations; ``make -o route final FLOW_VARIANT=c4d FLOW_ECO=0``), measured by
``make clock-measure`` and judged by the sign-off command's clocks and slack checks (``signoff run
signoff/tilemem.toml -D variant=c4d --only clocks,slack``). The excerpts are ``c4d_6_final_summary.txt``,
``c4d_measure_clock_func.txt``, ``c4d_6_final_clock_paths_save.txt`` and ``c4d_signoff_clocks_slack.txt``.

========================================== ===================================================================
Figure (OpenRCX extraction)                c4d routed (release 1.1, run r2, for comparison)
========================================== ===================================================================
Clock insertion at SS                      save 350.4 ps on one register (over 350 ps by 0.4 ps; the next
                                           349.9 ps), bank 319.4 ps, others within 324.3 ps (r2: save 442.6 ps)
Clock-pin slew at TT (sign-off)            met in both modes (r2: 2 pins at 165.2 ps)
Port skew at SS (sign-off)                 47.7 ps against 47.2 ps, 5 of 2,895 port registers over; met at TT
                                           and FF (r2: 59.8 ps, 46 over)
Macro clock offsets at SS                  32.6 to 92.4 ps, 5 of 8 outside 100 +/- 25 ps (r2: 58.6 to
                                           140.4 ps, 7 outside)
Setup at SS (sign-off)                     met, +10.9 ps (r2: +18.6 ps)
Hold (sign-off, no hold ECO stage)         -22.2 ps at FF on 20 endpoints, -12.5 ps at TT on 5, -8.3 ps at SS
                                           on 6, all from scan_in ports into SI pins
========================================== ===================================================================

The column rule on two levels removed the leaves and nets that ran round a macro column: no clock pin is over
the slew bar, and the save branch's latest register fell from 442.6 to 350.4 ps. Its clock still passes the
level-3 net of the save branch (152.5 um HPWL from x 91.6 to the bank channel, across the u_bank2 column; 80 ps
from that buffer's output to the next cell's), which the next change should split at the column. The early
port registers (``u_scoreboard.skip_last``, 248.8 ps against a mean of 296.5 ps) set the port skew. The rules
are in the flow since commit 6f9a4f1; a full run with the hold ECO stage and the new synthesis has not been
made.

