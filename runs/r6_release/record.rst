.. ----------------------------------------------------------------------------
.. record.rst  Run r6: release 1.4, make signoff
.. ----------------------------------------------------------------------------

==============================================================================
Run r6: release 1.4, ``make signoff``
==============================================================================

Release 1.4 is commit dbc37fe. Run r6 is ``make signoff NUM_CORES=8 JOBS=10`` in a clone of the repository
with an empty build folder, made in two parts on 2026-12-25 and 26 (UTC):

* 21:22:33 to about 22:21 (59 min): started on a clean clone of commit 5135aca, whose ECO stage reads the mode
  constraints after its extraction. Synthesis, floorplan, placement, clock tree and global route ran; the run
  was stopped about half way through detailed routing, when trial t14 (``runs/t1_trunk_trials``, section 8)
  had shown the scan chains regrouped by clock leaf taking a third of the hold buffers away at global route.
* 22:22:08 to 00:59:02 (157 min): the clone was moved on to commit dbc37fe, which adds that regrouping to the clock tree
  stage (``flow/scripts/scan_reorder.tcl``) and, in the commits between, the hand-off model's output tables;
  ``make signoff NUM_CORES=8 JOBS=10`` ran again in the same folder. Synthesis, floorplan and placement were
  kept, their inputs' content unchanged (``inputs unchanged`` in the log); the clock tree stage, global route,
  detailed routing (44 min at a peak of about 27 GB), the ECO stage, the finishing steps, the sign-off command and the own measurements
  ran.

Every stage of the release therefore ran on the inputs of commit dbc37fe, but not as one run from a clean
clone of it. The machine ran beside the second part a CI check on a clean clone of commit d265899 (rc 0,
15 min 6 s). Commit bc1180a wrote the pending list and the figure record from r6's sign-off report, and the
sign-off command was run again on the same results in a clean clone of bc1180a. Figures below are from the
run's logs and the files in this folder; paths in the excerpts are relative to the repository.

1. Verdicts
===========

========================================== ===================================================================
Step                                       Result
========================================== ===================================================================
``make signoff``: sign-off command         SIGNOFF FAIL: 28 checks pass, among them clocks, electrical, rtl
(commit dbc37fe)                           and record; slack fails on hold at FF (-9.64 ps, 2 endpoints) and
                                           TT (-4.48 ps, 1 endpoint), both modes (``signoff_summary.txt``)
``signoff run`` on the same results,       SIGNOFF OPEN: 28 checks pass; slack open on those endpoints under
commit bc1180a                             their pending rows (22 min at -j 10 in a clean clone of bc1180a
                                           with r6's build folder; ``signoff_verdict_summary.txt``)
Own clock measurement                      PASS in both modes: every register within 297.1 ps at SS (save
                                           branch), from 229.8 ps, branch means within 21.3 ps, every macro
                                           offset within 100 +/- 25 ps (85.9 to 104.7 ps)
                                           (``measure_clock.txt``)
Own correlation record                     FAIL: 11 of the 200 worst paths more than 5% apart between global
                                           route and extraction (ratios 0.940 to 1.058; mean 1.0040); stage
                                           optimism within each margin (``correlation.txt``)
Own scan chain trace and flush             PASS: 16 chains traced as listed, 0 flush errors
Own idle and sustained-save power          PASS: 13.85% on the final netlist (``measure_power_final.txt``)
Own utilization, SLVT share, gated flops   57.31%; 2.94%; 99.85%
Hand-off views (``make -o final handoff``, PASS: every figure of the models within 0.45 ps of the block's
``make handoff-check``, after the run)     own timing at every corner, the output tables made from the
                                           block's timing at 0, 5, 20 and 80 fF (``handoff_check.txt``)
``make signoff`` exit                      2, from the sign-off command and the correlation record
========================================== ===================================================================

2. What passed and what is open
===============================

The sign-off command passed lock, design, bench, coverage, mutants, gate-level simulation, size, equivalence,
rtl, structure, crossings, placement, macros, grid, routing, power, IR drop, DRC, LVS, corners, parasitics,
electrical, constrained, exceptions, sdc, goals, record and clocks: port skew 33.4 ps at SS against 47.2 ps
(release 1.3: 37.8 ps), 24.0 ps at TT, 18.6 ps at FF; clock-pin slew 45.9 ps at TT. Setup +28.3 ps at SS
(release 1.3: +41.4 ps); hold +1.9 ps at SS; IR drop 0.89% on VDD and 0.98% on VSS; power 48.99 mW; 83,234
placed cells (release 1.3: 84,712).

The clock tree stage regrouped the scan chains (10,399 scan inputs moved, 13 unloaded buffers removed), and
its hold repair found 1,245 endpoints (r5: 2,116). Global route's repair added 119 hold buffers (r5: 444),
and its database holds 3,141 cells named ``hold*`` (r5: 4,608); these figures equal trial t14's. The ECO stage
(``5_4_eco_repair.txt``) chose the port reference registers on the extraction of the routed database, read the
macro offsets there and added one delay cell ahead of u_bank2's gate copy (115.0 ps, then 85.9 ps); its hold
repair found 17 endpoints and added 14 buffers; the route of every signal net again from its guides ended with
0 violations. 15 cells in all (r5: 15). Its own view after the route reads hold -8.8 ps at FF; the flow's final
report, with the references that the stage wrote into the constraints, -3.0 ps.

The open items, each with its cause:

* slack, hold at FF and TT (pending): ``scan_in[7]`` through its port buffer to
  ``u_progress.skip_mask[147]_reg/SI``, -9.64 ps at FF and -4.48 ps at TT, and ``scan_in[6]`` to
  ``u_reg_cdc.rsp_data[13]_reg/SI``, -3.09 ps at FF. On the ECO stage's input the first path had +10.4 ps at
  FF: its port buffer drove 15.2 fF, 25.9 ps of wire delay and a 92 ps slew at the flop, where the hold time is
  -1.3 ps. The stage repaired hold on that extraction and then routed every signal net again from its guides;
  the net came out at 8.3 fF, 9.5 ps of wire delay and a 40 ps slew, with a hold time of 4.3 ps
  (``scan_in7_hold_paths.txt``, both timed as sign-off times them). The stage does not time or repair again
  after its own route. The scan regrouping made ``u_progress.skip_mask[147]_reg`` the first flop of chain 7
  (r5: ``u_progress.map[145]_reg``); chain 6's first flop is r5's.
* Correlation (own record): 8 short paths (238 to 282 ps) into control registers of ``u_ctrl`` read 5.2 to
  5.8% slow at global route, and 3 long ones (``g_lane[0].u_lane.code[39]_reg`` and ``code[103]_reg``, and the
  output ``bl_rsp_data[416]``) 5.3 to 6.1% fast. Release 1.3's nine misses were other paths. Two of r6's were read apart (``runs/r6_release/correlation_paths_166_11.txt``): on the ``u_ctrl`` path from
  ``preempt_req``, global route reads the input port's net at 15.9 fF against 13.3 fF extracted, 10 of the 14
  ps; on the path to ``bl_rsp_data[416]`` it reads one internal net at 7.2 fF against 9.3 fF, 24.5 ps less
  delay on that stage. The per-layer fit of run f01 gives capacitance per um and no term per net, so a port
  net read high and an internal net read low both fall outside it; no new fit was made. All eleven were split
  net by net afterwards (``correlation_analysis.rst``): the port net's capacitance per um on M5 is read at the
  block's average coupling while it has few neighbours, the long paths run through bundled nets with
  neighbours on both sides and through two placement-buffer trees routed the long way; no per-layer value
  removes both groups.

3. Reading
==========

The ECO stage now times ports from the register that sign-off chooses, and r5's miss of that kind did not
recur. The scan regrouping took a third of the hold buffers away at global route at 1.3% more wire, as trial
t14 showed. The new misses come from the ECO stage's own route: it routes every net again after judging hold,
so a long net can come out shorter, and a scan input port path, whose data path is a port buffer and a wire,
has no margin for that. Two changes follow: keep each chain's first flop, the one nearest its port, when the
chains are regrouped, and time the ECO stage's result again and repair what its route moved. Neither was made
in this session.
