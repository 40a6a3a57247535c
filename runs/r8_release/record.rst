.. ----------------------------------------------------------------------------
.. record.rst  Run r8: release 1.5, make signoff
.. ----------------------------------------------------------------------------

==============================================================================
Run r8: release 1.5, ``make signoff``
==============================================================================

Run r8 lays the block out again after the two RTL repairs of commit acc2521 (block specification, section 10).
It is ``make signoff NUM_CORES=8 JOBS=10`` in a clean clone of commit acc2521 with an empty build folder,
started at 14:37 on 2026-12-26 (UTC). During detailed routing the clone was moved on to commit 1b34169, which
changes the bench, the tests, the documents, the correlation script and the sign-off configuration's reasons,
and no input of any flow stage; the sign-off command and the own measurements ran at 1b34169. Figures below
are from the run's logs and the files in this folder; paths in the excerpts are relative to the repository.

================================ ==================== ==========================================================
Step                             Time (UTC)           Note
================================ ==================== ==========================================================
Synthesis to placement           14:37 to 14:59
Clock tree stage                 15:00 to 15:09
Global route                     15:09 to 15:50       repair 1,590 s, of it most the hold repair (1,153 buffers)
Detailed route                   15:50 to 17:00       70 min, peak 27.5 GB, 0 violations
ECO stage                        17:01 to 18:10       57 hold endpoints, 8 hold buffers, 194 port-path nets kept,
                                                      route of every net 0 violations
Fill, final report, GDS          18:10 to 18:21
Own measurements (make signoff)  18:21 to 18:52
Sign-off command                 18:25 to 18:58       started again with the recipe's command line, see below
================================ ==================== ==========================================================

The sign-off command that ``make signoff`` started at 18:21 stopped at once with ``SIGNOFF ERROR: another run is
using build/signoff/tilemem``: a dry run (``make -n -o final signoff``) at about 18:14 had started the command in
that folder, since make runs a recipe line that names ``$(MAKE)`` even under ``-n``, and it was still running
against a final database not yet written. That run was gone by 18:24, and the command was started again at
18:25 with the recipe's own command line (``signoff run signoff/tilemem.toml -D variant=base -j 10 --out
build/signoff/tilemem``) beside the own measurements that make had gone on to. Commit b67fa43 wrote the
pending list and the figure record from its report, and the command ran again on the same results in a clean
clone of b67fa43 (``signoff_verdict_summary.txt``).

1. Verdicts
===========

========================================== ===================================================================
Step                                       Result
========================================== ===================================================================
Sign-off command (commit 1b34169)          SIGNOFF FAIL: 25 checks pass; slack (hold -3.36 ps at FF, 1
                                           endpoint), clocks (port skew 84.9 ps at SS), electrical (slew
                                           0.3466 ns at 2 pins) and record (236 excepted endpoints against
                                           232 in r6's record) fail (``signoff_summary.txt``)
Sign-off command on the same results,      SIGNOFF OPEN: 26 checks pass, record included; slack, clocks and
commit b67fa43                             electrical open under their pending rows (36 min at -j 10 in a clean
                                           clone of b67fa43 with r8's build folder;
                                           ``signoff_verdict_summary.txt``)
Own clock measurement                      FAIL in both modes: save branch 362.9 ps at SS (limit 350 ps),
                                           u_bank3 offset 71.7 ps (limit 100 +/- 25 ps); the other macros
                                           85.8 to 118.4 ps (``measure_clock.txt``)
Own correlation record                     FAIL: 20 of 200 paths more than 5% apart (0.949 to 1.069); stage
                                           optimism over the margin at 17 of 183 placement endpoints and 36
                                           of 200 clock tree endpoints (``correlation.txt``, run again with
                                           ``--run r8`` to name the run)
Own scan chain trace and flush             PASS: 16 chains, 0 flush errors
Own idle and sustained-save power          PASS: 13.95% (``measure_power_final.txt``)
Own utilization, SLVT share, gated flops   57.94%; 3.11%; 99.84%
Hand-off views (``make -o final handoff``, PASS: every figure of the models within 0.44 ps of the
``make handoff-check``, after the run)     block's own timing at every corner (``handoff_check.txt``)
``make signoff`` exit                      2
========================================== ===================================================================

2. Cause of the misses
======================

Every miss of the sign-off command and of the clock measurement, except u_bank3's offset, comes from one net.
The clock tree stage (``flow/scripts/cts_prepare.tcl``) keeps the leaves and the two levels above them within
one floorplan column and groups the levels above across columns. The save branch has four levels, and its
level-3 buffer ``u_cg_save_u_icg_tree_3_0`` at (66.8, 120.4) um, west of the macro columns, drove four level-2
buffers, two of them east of the u_bank2 column (x 101.1 to 117.8 um) at (127.6, 121.5) and (123.6, 95.9).
Global route found no way across the column and took the net around its south end; its guides run down to
y 35 um, below the macro, and back up between the bank columns:

======================================================== ========================== =========================
Figure                                                   Clock tree stage           Global route
======================================================== ========================== =========================
``tree_3_0`` to ``tree_2_0``, fast corner                44.3 ps                    139.7 ps (61.0 fF)
Cross-branch scan link into ``code_base[82]_reg/SI``     +14.7 ps hold at FF        -97.3 ps with the 10 ps
                                                                                    margin, before repair
Hold endpoints before global route's repair              1,231 at the tree stage    712, 1,153 buffers added
Save branch maximum at SS                                296.7 ps                   374.0 ps
======================================================== ========================== =========================

On the extraction the registers below that net are clocked at up to 362.9 ps at SS against a branch mean of
290.8 ps. Two of them are port registers (``g_lane[1].u_lane.merge_2[0][27]_reg`` at 358.7 ps against a port
mean of 273.8 ps), the two level-2 inputs see a 0.3466 ns slew, and the path from
``g_bank[0].u_bank_if.rdata[0]_reg`` to ``u_save_ctrl.p2_quad_data[0]_reg/D`` misses hold by 3.36 ps at FF,
which the ECO stage's repair left at -3.4 ps by its own timing. Trial t18 (``runs/t18_tree_columns``) groups
every level below the root gate's net within one column; on r8's placement global route then reads the save
branch at 322.5 ps at SS and adds 118 hold buffers.

u_bank3's macro clock arrives at 198.5 ps at SS against 163 to 181 ps for the other banks, so its offset is
71.7 ps. The ECO stage trims an offset only by removing delay cells from a macro's clock chain, and u_bank3's
chain had none. Setup is met at every corner (+17.4 ps at SS).

3. Correlation
==============

The record now judges stage optimism at each of the 200 worst routed endpoints. At placement, 17 of the 183
endpoints that its netlist holds read more than 100 ps optimistic, the worst the enable of fine clock gate
``_128103_`` at 569.9 ps (641.0 ps of slack at placement, 71.1 ps routed); 5 of the 17 are clock-gate enables,
which placement times with ideal clocks, so the launch registers' insertion delay is missing there. At the clock
tree stage 36 of 200 read more than 60 ps optimistic (worst 121.8 ps), 32 of them lane and packer registers of
the save branch, whose clock the detour above made late after that stage; the cause of each path was not read.
Global route reads none over its 45 ps margin (worst 32.3 ps). Global-route delay misses on 20 paths: 18 short
ones read 5.7 to 6.9% slow (into ``u_ctrl`` registers, ``u_blend_rd.bank_rd_valid_reg``, ``axi_arvalid``,
``axi_awvalid`` and the enables of ``_128117_`` and its eight copies) and two lane code paths 5.1% fast, the
groups that r6's record split net by net.

4. Not run or not checked
=========================

Detailed routing, the ECO stage and sign-off were not run with trial t18's change. The protocol models were not
run again. The correlation record's margins derived from this run (place 570 ps, cts 125 ps, grt 35 ps) are not
installed.
