.. ----------------------------------------------------------------------------
.. record.rst  Trials t15 and t15c: repeaters on long clock tree nets
.. ----------------------------------------------------------------------------

=============================================================================
Trials t15 and t15c: repeaters on long clock tree nets
=============================================================================

Run r6's clock measurement reports the slew at every pin of the tree but judges only what the SDC limits
(it sets no clock-path limit). Read against a 60 ps bar at SS on r6's final extraction (the clock measurement
with ``MEASURE_CLOCK_SLEW_MAX_PS=60``, and a probe of the same pins, ``tree_slew.txt``), 13 to 14 inputs of
upper tree cells lie over it: 106.4 ps at the always-on branch's level-1 buffer, which its driver reaches over
104 um, 99.3 ps at a node of the restore branch 101 um from the root gate (the root gate's other three loads on
that net read 66 to 91 ps), and 60.5 ps at the first buffer of u_bank1's macro clock chain, 60 um from the gate
copy. Every register clock pin is under 50 ps. The upper levels group buffers within 120 um and then across
the block, so a root gate or an upper buffer drives nodes up to about 120 um away.

Both trials ran the clock tree stage on release run r7's placement (commit 493197d, the flow of r6; 4
threads, 2026-12-26), with a change to ``flow/scripts/cts_prepare.tcl``: every sink of a tree net more than
50 um (Manhattan) from the net's driver is reached through a chain of BUFx16f repeaters on the straight line
between them, no segment longer than 50 um; the port net of ``gpu_clk`` is left out. Trial t15c also set the
macro clock chains of ``cts.tcl`` to 50 um segments (60 um before). A variant that also put a repeater on the
port net (t15b) was stopped after its clock tree stage: it moved every latency 15 ps later, the balancing
floor stayed at 300 ps, and the macro taps came up to 19 ps after their targets.

Figures at the clock tree stage, on placement estimates (``tree_slew.txt``, ``latency_by_branch.txt``):

====================================== ================= ================= =================
Figure                                 r7 (flow of r6)   t15               t15c
====================================== ================= ================= =================
Repeaters                              0                 31                31
Tree inputs over 60 ps at SS           19                1                 1
Worst tree input slew at SS            133.1 ps          62.7 ps (trunk    62.7 ps (trunk
                                                         buffer, port net) buffer, port net)
Latest register at SS                  308.1 ps          312.1 ps          312.2 ps
Branch means at SS (lowest, highest)   267.3, 294.0 ps   260.8, 297.0 ps   260.8, 297.2 ps
Setup at SS                            -13.5 ps          -14.3 ps          -17.6 ps
Macro taps off their targets           up to 9.9 ps      up to 11.1 ps     up to 10.2 ps
====================================== ================= ================= =================

On r6's extraction the trunk buffer's input on the port net read 54.6 ps, so the one pin over 60 ps at this
stage is expected under the bar after routing; placement estimates read the long tree nets higher than
extraction (133.1 against 92.6 ps at the same pin in r6).

Why it was not taken into release run r7: the repeaters moved the branches apart. The restore branch's mean
fell by 13.5 ps (its near loads no longer share a net with a 101 um wire) and the save branch's rose by 10 ps
(its far nodes gained a repeater). The latency balancing pads a branch only by whole delay cells (27 ps at SS)
and only while its latest register stays under the 300 ps target; the restore branch, at 280.3 ps, could not
take a cell. Sign-off's clocks check holds every register on a port path within 47.2 ps (5% of the period) of
the mean clock arrival; r6 had 33.4 ps at SS, and the port registers lie in every branch. A spread of the
branch means that widens from 26.7 to 36.4 ps puts that margin at risk, and the release run was to close hold. The change waits for a balancing that evens out branch means (for example a
finer delay step, or a target that allows half a step above it), to be judged at global route with the port
skew read there.

Trial t16 (t15c with the balancing's delay-cell count rounded to the nearest cell instead of down, same
placement, 4 threads) was stopped after the balancing: round 0 added 265 delay cells (t15c: 200) and round 1
left the latest register at 340.5 ps at SS against the 300 ps target, since each level of a branch rounds up
on its own and the overshoot adds up down the tree. A balancing of branch means needs a rule that sees the
whole branch, not a rounding at each cell.

Trial t17 (t15c with the count rounded to the nearest cell only ahead of the root gates and the always-on
buffer, floor elsewhere; same placement, 4 threads) ran the clock tree stage: the restore branch took its
cell (means 291.3 and 299.1 ps at SS against 260.8 and 268.6 in t15c), but so did the always-on branch (312.6
and 315.8 ps), and the branch means spread over 36.1 ps (279.7 to 315.8 ps), as in t15c; the latest
register read 316.8 ps and setup -20.6 ps at this stage. It was stopped before global route. A delay step
finer than one BUFx2 (25 to 27 ps at SS) is what the branch means need.
