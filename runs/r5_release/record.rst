.. ----------------------------------------------------------------------------
.. record.rst  Run r5: release 1.3, make signoff
.. ----------------------------------------------------------------------------

==============================================================================
Run r5: release 1.3, ``make signoff``
==============================================================================

Release 1.3 is commit 71d403e. Run r5 is ``make signoff NUM_CORES=8 JOBS=10`` in a clone of the repository
with an empty build folder, made in two parts on 2026-12-25 (UTC):

* 15:54:25 to 18:15:41 (141 min): started on a clean clone of commit 8b2e364. During its global route the
  clone was moved on to commit 58a7d48, which adds the macro clock trim to the ECO stage's script
  (``flow/scripts/eco_hold.tcl``) and changes no input of an earlier stage. Synthesis to detailed routing ran
  (detailed routing 50 min 56 s at a peak of 27.1 GB). The ECO stage trimmed, repaired hold and routed clean,
  then wrote its database under the name of a net, since the trim had reused the script's variable for its
  output path, and the stage stopped.
* 18:53:58 to 20:28:03 (94 min): the clone was moved on to commit 71d403e, which renames the trim's
  variables, and ``make signoff NUM_CORES=8 JOBS=10`` ran again in the same folder. Synthesis, floorplan,
  placement, clock tree and routing were kept, their inputs' content unchanged (``inputs unchanged`` in the
  log); the ECO stage (its route about 40 min at a peak of about 28 GB), the finishing steps, the sign-off
  command and the own measurements ran. The ECO stage gave the same figures as in the first part.

Every stage of the release therefore ran on the inputs of commit 71d403e, but not as one run from a clean
clone of it. The machine ran beside the first part the clock tree trial t13 and the correlation record of
trial t12 (``runs/t1_trunk_trials``), and beside the second part a CI check on a clean clone of 71d403e
(rc 0, 15 min 44 s). The pending list and the figure record of 71d403e were release 1.2's; commit e0839aa
rewrote both from r5's sign-off report (``make signoff-record``), and the sign-off command was run again on
the same results in a clean clone of e0839aa. Figures below are from the run's logs and the files in this
folder; paths in the excerpts are relative to the repository.

1. Verdicts
===========

========================================== ===================================================================
Step                                       Result
========================================== ===================================================================
``make signoff``: sign-off command         SIGNOFF FAIL: 26 checks pass. slack fails on one hold endpoint
(commit 71d403e)                           (-0.43 ps at FF, both modes); clocks passes every item but fails
                                           on the pending row for port skew, under which nothing failed;
                                           record fails on the setup figure (+41.4 ps against release 1.2's
                                           +10.3 ps) (``signoff_summary.txt``)
``signoff run`` on the same results,       SIGNOFF OPEN: 28 checks pass, among them clocks and record; slack
commit e0839aa                             open on the one hold endpoint under its pending rows (20 min at
                                           -j 10 in a clean clone of e0839aa with r5's build folder;
                                           ``signoff_verdict_summary.txt``)
Own clock measurement                      PASS in both modes: every register within 308.4 ps at SS (save
                                           branch), branch means within 14.4 ps, every macro offset within
                                           100 +/- 25 ps (78.3 to 108.8 ps) (``measure_clock.txt``)
Own correlation record                     FAIL: 9 of the 200 worst paths more than 5% apart between global
                                           route and extraction (ratios 1.059 to 1.063; mean 1.0036); stage
                                           optimism within each margin (``correlation.txt``)
Own scan chain trace and flush             PASS: 16 chains traced as listed, 0 flush errors
Own idle and sustained-save power          PASS: 13.82% on the final netlist (``measure_power_final.txt``)
Own utilization, SLVT share, gated flops   57.60%; 2.89%; 99.85%
Hand-off views (``make -o final handoff``, FAIL at FF: the Liberty model's clock-to-output of bl_rsp_data[372]
``make handoff-check``, after the run)     and [375] 3.55 ps earlier than the block's own timing, 4 figures
                                           outside 3 ps; every other item passes at every corner
                                           (``handoff_check.txt``)
``make signoff`` exit                      2, from the sign-off command and the correlation record
========================================== ===================================================================

2. What passed and what is open
===============================

The sign-off command passed lock, design, bench, coverage, mutants, gate-level simulation, size, equivalence,
rtl, structure, crossings, placement, macros, grid, routing, power, IR drop, DRC, LVS, corners, parasitics,
electrical, constrained, exceptions, sdc and goals, and every item of clocks: port skew 37.8 ps at SS against
47.2 ps (release 1.2: 49.3 ps), 27.7 ps at TT, 22.3 ps at FF; clock-pin slew 48.1 ps at TT. Setup +41.4 ps at
SS; hold +3.9 ps at SS and +3.3 ps at TT; IR drop 0.89% on VDD and 1.07% on VSS; power 49.02 mW.

The ECO stage (``5_4_eco_repair.txt``) read the macro offsets on the extraction of the routed database and
added one delay cell ahead of the gate copies of u_bank2 (128.1 ps) and u_wstage_lo (118.5 ps), which then
read 99.2 and 86.3 ps; its hold repair added 13 buffers; the route of every signal net again from its guides
ended with 0 violations. 15 cells in all (release 1.2: 308).

The open items, each with its cause:

* slack, hold at FF (pending): -0.43 ps on one of 35,126 endpoints, ``scan_in[10]`` through its port buffer
  to ``u_progress.map[899]_reg/SI`` (``worst_hold_paths.txt`` and the sign-off report). The sign-off command
  times the port from the register nearest the mean clock arrival on the final extraction
  (``g_lane[1].u_lane.quad_2[0][3]_reg`` at 155.2 ps at FF), and the capture register's clock comes 14.6 ps
  later. The ECO stage reads the routed database's constraints, whose reference register was fixed before
  routing, and left this endpoint at +5.0 ps on its own view (the flow's report after the stage: +2.3 ps at
  FF). The stage does not read the mode constraints again after its extraction, which sign-off does.
* Correlation (own record): the nine paths run from the input ``axi_wready`` through two hold buffers and an
  INVx1 to the enable pins of the fine gate ``_128255_`` and its eight copies. They are short (219 to 225 ps),
  and global route reads each short net's capacitance high, about 13 ps in all (trial t12 has the same nine
  paths; its path excerpt is ``runs/t1_trunk_trials/t12_correlation_path75.txt``). No new RC fit was made.

3. Reading
==========

The clock tree of commit 4cd9e4b (each macro clocked from a copy of its root gate on the trunk, the upper
buffers at the point nearest the root gate, the balancing floor at 300 ps) ran here in a full run for the
first time, with the trim of the ECO stage on top. Against release 1.2: the latest register 308.4 ps at SS
(328.3 ps), the registers from 227.7 ps (213.7 ps), port skew 37.8 ps (49.3 ps), every macro offset within its
band (5 of 8 outside), setup +41.4 ps (+10.3 ps), and the ECO stage's hold cells from 308 to 13. The stages
to detailed routing repeat trial t12 exactly (same synthesis and placement, same thread count): the macro
taps, the clock tree stage's and global route's timing and the routed offsets before the trim are t12's.

The hold miss comes from the port's reference register, which the ECO stage does not re-choose; the
correlation misses from short nets at global route. Neither was worked on after the run.
