.. ----------------------------------------------------------------------------
.. record.rst  Run c1e2: hold ECO on run c1's routed database, route not clean
.. ----------------------------------------------------------------------------

==========================================================================
Run c1e2: hold ECO on run c1's routed database, route left 49 violations
==========================================================================

Run c1e2 is the hold ECO stage (``flow/scripts/eco_hold.tcl`` of commit 3a2945b: hold margin 5 ps, one free
site beside each new cell) on a copy of run c1's routed, filled database, followed by the finishing steps
(``make -o route eco final FLOW_ECO=1 FLOW_VARIANT=c1e2 NUM_CORES=8``, 101 minutes). Its database is not
sign-off clean: the stage's detailed route ended with 49 violations, which that commit's script did not treat
as a failure. Commit f394a9f makes any violation fail the stage and routes every signal net again from its
guide after the repair.

1. Figures
==========

The figures below are from the stage's log and from the flow's final report on OpenRCX extraction
(``6_final_summary.txt`` of the variant); ``eco_route_violations.txt`` in this folder counts the violations.

========================================== =================================================================
Figure                                     Value
========================================== =================================================================
Timing of the input (c1's routed database) functional hold -17.5 ps at FF, +6.6 ps at SS; shift-mode hold
                                           -22.2 ps at SS and -17.5 ps at FF (scan enable paths included)
Repair                                     47 endpoints below the margin; 11 hold buffers reported, 45 new
                                           cells, none resized or moved; 88 changed nets; legalization
                                           with unchanged cells locked, largest move 2.0 um
Detailed route                             135 then 50 violations; DRT-1231 on u_scoreboard.quad_busy[138]
                                           SE (the same pin as in run c1e), that net's wire destroyed;
                                           again 187, 99, 94, then 49 for eight passes, where it ended
Violations left                            49: 7 shorts (three between new nets and old ones, four between
                                           signal nets and the rails on M3) and 42 spacing violations,
                                           most between the clock trunk and delay-cell nets and the rails
Timing after the ECO, flow's final report  setup +10.8 ps at SS; hold +6.5 ps at SS and +3.8 ps at FF in
                                           functional mode, +2.2 ps at FF in shift mode
========================================== =================================================================

2. Reading
==========

The repair with a 5 ps margin is small (45 cells against run c1e's 1,609 at 15 ps) and closes hold at every
corner in both modes on the flow's own extraction, but a route of the changed nets into the old wires does not
end clean on this block: the router held at 49 violations, many of them on clock nets that the ECO did not
touch. The stage now destroys every signal wire after the repair and routes the block again from the global
route guides, which is the flow's own detailed route (clean on runs f01 and c1), and fails on any violation
left. No sign-off was run on this database.
