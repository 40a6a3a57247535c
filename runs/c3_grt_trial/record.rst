.. ----------------------------------------------------------------------------
.. record.rst  Run c3: column-bounded branch trees alone, judged at global route
.. ----------------------------------------------------------------------------

=========================================================================
Run c3: branch trees bounded by floorplan column, judged at global route
=========================================================================

Run c3 is a trial of one change on run c1's placement: the leaves and the first level of each branch tree kept
within one floorplan column between the macro columns (the column rule of run c2, ``column_rule.diff`` in this
folder, applied to ``flow/scripts/cts_prepare.tcl`` of commit 3a2945b), without c2's macro clock gates and
without its double width and spacing rule. It ran the clock tree stage (``make -o place cts FLOW_VARIANT=c3
NUM_CORES=4``) and global route with its repair (ORFS ``do-5_1_grt`` at 4 threads), then ``make stage-report
REPORT_STAGE=5_1_grt FLOW_VARIANT=c3``. It was not routed in detail. The change was not kept.

1. Figures
==========

The table compares the trial with run c1 at the same stages (``4_cts_summary.txt`` and ``5_1_grt_summary.txt``
in this folder and in ``runs/c1_route``); latencies are register clock pins at SS on the stage's estimates.

============================================ ====================== ======================
Figure                                       c1                     c3
============================================ ====================== ======================
Clock tree stage, setup at SS after repair   -24.6 ps               -18.6 ps
Clock tree stage, latest register at SS      341.8 ps (ctrl)        347.5 ps (restore)
Global route, setup at SS after repair       -19.2 ps               -33.4 ps
Global route, hold at FF after repair        -18.3 ps               -19.6 ps
Global route, save branch latest register    403.4 ps               390.8 ps
Global route, bank branch latest register    353.4 ps               378.0 ps
Global route, macro offsets at SS            61.0 to 89.8 ps        32.9 to 85.1 ps
Global route overflow                        none                   none (25.95% use)
============================================ ====================== ======================

2. Reading
==========

Bounding the leaves by column took 12.6 ps off the save branch's latest register on the global route estimate
but left it 40.8 ps over the 350 ps limit, and the bank branch's latest register rose by 24.6 ps; setup at SS
on the estimate fell by 14.2 ps, with u_ctrl.phase[0] again the worst endpoint. The save branch's late end is
therefore not only the leaf that straddled a bank column in run c1: the branch's depth and its wires at
global route set it. The macro offsets moved further from 100 ps, as expected without c2's macro clock gates.
The column rule alone was not taken into the flow; the clock insertion and macro offset items stay open.
