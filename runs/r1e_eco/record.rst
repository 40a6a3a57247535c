.. ----------------------------------------------------------------------------
.. record.rst  Run r1e: hold ECO on release 1.0's routed database
.. ----------------------------------------------------------------------------

========================================================================
Run r1e: hold ECO stage on the routed database of release 1.0 (run r1)
========================================================================

Run r1e is the hold ECO stage of commit f394a9f (hold margin 5 ps, one free site beside each new cell, every
signal net routed again from its global route guide after the repair, any routing violation fails the stage)
on a copy of run r1's routed, filled database, then the finishing steps (``make -o route eco final FLOW_ECO=1
FLOW_VARIANT=r1e NUM_CORES=8``, started 03:02 UTC). Two earlier starts at 01:57 and 02:27 were stopped by a
memory watchdog while run r1's sign-off ran beside them; they wrote nothing. It is not release 1.0, which has
the stage off.

1. Figures
==========

The figures below are from the stage's log and summary (``5_4_eco_repair.txt`` of the variant) and from the
sign-off command where named.

========================================== =================================================================
Figure                                     Value
========================================== =================================================================
Timing of the input (run r1)               setup +18.0 ps at SS; hold -21.4 ps at FF and +3.1 ps at SS, in
                                           both modes, on the stage's own extraction
Repair                                     226 endpoints below the 5 ps margin; 70 hold buffers reported,
                                           250 new cells, none resized or moved; 498 changed nets; unchanged
                                           cells locked, largest move 2.4 um
Detailed route of all 86,941 signal nets   49 min 20 s at 8 threads, peak 28.9 GB; 28,023, 4,284, 3,253,
                                           then down to 0 violations; no pin without an access point
Timing after the ECO, stage's extraction   setup +19.1 ps at SS; hold +4.7 ps at SS and +1.6 ps at FF in
                                           both modes
Sign-off, ``--only slack,lvs,electrical``  hold met at every corner in both modes (worst +1.2 ps), setup
                                           +18.6 ps at SS; LVS and electrical pass; the three pending hold
                                           rows of that commit reported as stale (``-D variant=r1e -j 6``)
Sign-off, ``--only drc,routing``           DRC and routing pass (``-D variant=r1e -j 4``)
========================================== =================================================================

2. Reading
==========

Routing every signal net again from its guide ends clean where routing only the changed nets did not (run
c1e2, 49 violations), at the cost of a full detailed route. The repair closes hold at every corner in both
modes on the stage's own extraction, with 1.6 ps to spare at FF. The clock tree is run r1's: its save leaf
across the u_bank2 column still fails clock-pin slew, port skew and insertion.
