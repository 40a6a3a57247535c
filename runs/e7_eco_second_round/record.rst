.. ----------------------------------------------------------------------------
.. record.rst  Trial e7: second ECO round on run r6's ECO output
.. ----------------------------------------------------------------------------

=============================================================================
Trial e7: second ECO round on run r6's ECO output
=============================================================================

Release run r6 missed hold in sign-off on two scan input port paths (``scan_in[7]`` -9.64 ps and ``scan_in[6]``
-3.09 ps at FF). Its ECO stage had repaired hold on the routed database's extraction and then routed every
signal net again from its guide, which changed the wires of nets that the repair had not touched. Commit
493197d splits the stage into two rounds of ``flow/scripts/eco_hold.tcl``: the first as before
(``ECO_ROUTE=all``), the second (``ECO_ROUTE=changed``, ``ECO_TRIM=0``) on the first round's output, which it
extracts, times and repairs, and of which it routes only the nets that it changes.

Trial e7 ran the second round of commit 493197d alone on a copy of r6's ECO output (``5_4_eco.odb`` as
``5_4_eco_1.odb``, 8 threads, 2026-12-26). Excerpts: ``e7_log_excerpt.txt`` and ``e7_route_violations.txt``.

* Timing on the extraction of r6's ECO output, with the reference registers chosen there: hold +1.8 ps at SS
  and -9.4 ps at FF on ``scan_in[7]`` to ``u_progress.skip_mask[147]_reg/SI``, where sign-off read -9.64 ps.
  The stage thus sees the miss that the first round's route made.
* Repair: 14 endpoints below the 5 ps margin; 9 hold buffers (12 new cells), hold +5.09 ps after it on
  estimates for the 24 changed nets.
* Route of the changed nets into the other nets' wires: the router stopped twice on a pin without an access
  point (DRT-1231, on the SE pins of two scan flops that the repair did not touch) and went on once their nets'
  wires were destroyed. It then fell from 117 to 39 violations in four iterations and stayed at 39 to the
  sixtieth: shorts and end-of-line spacing between the new nets and their neighbours' old wires, near the
  hold buffers at the west-edge ports and along the south edge (``scan_in_7_buffered`` against
  ``scan_in_5_buffered`` on M2).
* The round then destroyed every signal wire and routed again from the guides, as written; the trial was
  stopped there, since that route gives no new information and the release run needed the memory.

What it decided: the second round must free the old wires that the new nets run into. Commit 6ad7a82 destroys
the wires of both nets of each violation that the route of the changed nets leaves and routes again, twice
at most, with 20 iterations a route, before it falls back to routing every net. That version was not tried on
its own; release run r7 is its first run.
