.. ----------------------------------------------------------------------------
.. record.rst  Trial t18: every clock tree level within a floorplan column
.. ----------------------------------------------------------------------------

==============================================================================
Trial t18: every clock tree level within a floorplan column
==============================================================================

Release run r8 kept the leaves of each gated branch and the two levels above them within one floorplan column
and grouped the levels above that across columns. Its save branch got a level-3 buffer,
``u_cg_save_u_icg_tree_3_0`` at (66.8, 120.4) um west of the macro columns, that drove level-2 buffers on both
sides of the u_bank2 column (x 101.1 to 117.8 um): ``tree_2_1`` at (127.6, 121.5), ``tree_2_0`` at
(123.6, 95.9), ``tree_2_6`` at (59.7, 101.5) and ``tree_2_2`` at (92.4, 77.0). Global route found no way across
the column and took the net around the column's south end, its guides down to y 35 um: 61 fF, and 136 ps from
that buffer's input to the next at SS on global-route estimates. The registers below ``tree_2_0`` and
``tree_2_1`` reached 374 ps at SS against about 300 ps elsewhere (limit 350 ps), and the cross-branch scan links
into them missed hold by up to 97 ps with the 10 ps margin, so global route's repair added 1,153 hold buffers
(release 1.4's run r6: 119).

Trial t18 groups every level below the root gate's own net within one column (commit e6025bf,
``flow/scripts/cts_prepare.tcl``). From the third level up each column's buffers are halved until one is left
in every column, so with three macro columns the root gate drives four buffers at most; a fifth occupied
column stops the stage with an error. It ran the clock tree stage and global route (``do-5_1_grt``) at 4
threads on a copy of r8's placement, whose inputs it shares; detailed routing, the ECO stage and sign-off were
not run. Run r8's global-route figures were timed again on a copy of its ``5_1_grt.odb`` with the same report
script and equal its ``5_route_summary.txt``.

========================================================= ===================== =====================
Figure                                                    r8                    t18
========================================================= ===================== =====================
Save branch buffers (levels)                              227 (4)               228 (4)
Clock tree stage, SS setup WNS / TNS, placement estimates -32.8 / -120.5 ps     -30.9 / -115.5 ps
Clock tree stage, SS save branch maximum                  296.7 ps              310.0 ps
Global route, hold endpoints before repair (worst)        712 (-97.3 ps)        117 (+0.8 ps)
Global route, hold buffers added                          1,153                 118
Global route, repair time / stage time                    1,590 s / 41 min      157 s / 20 min
Global route, SS setup WNS after repair                   +10.1 ps              +6.6 ps
Global route, FF hold WNS after the stage                 -15.5 ps              +4.3 ps
Global route, SS save branch maximum / mean (direct)      373.2 / 305.7 ps      322.5 / 286.7 ps
Global route, SS maximum of the other branches            284.9 to 307.2 ps     284.2 to 308.8 ps
Wire length, overflow                                     917,034 um, 0         911,783 um, 0
========================================================= ===================== =====================

Of the save branch's 160 nets from the root gate down to the leaf inputs, only the root gate's net spans more
than one column; its guides stay within y 111.7 to 125.4 um, across the stage and u_bank2 columns
(``save_tree_nets.txt``). On placement estimates the branch reads 16 ps later than in r8, since the
cross-column wire now lies on the root gate's net; at global route it reads 51 ps earlier. The slowest stage
left in the branch is a repair buffer of the clock tree stage, ``max_length16896``, whose net spans 104 um
(28.7 fF, 52.7 ps). Whether the extracted tree meets insertion, port skew and the macro offsets is for the
next full run to show.
