.. ----------------------------------------------------------------------------
.. record.rst  Trial e8: ECO stage keeping the wires of near-critical port paths
.. ----------------------------------------------------------------------------

=============================================================================
Trial e8: ECO stage keeping the wires of near-critical port paths
=============================================================================

Release run r6's hold misses come from the ECO stage's route of every signal net after its repair, which moved
the port nets that the repair had just timed (``runs/r6_release``), and a second round that repairs on that
route could not route its changes into the kept wires (trial e7, run r7). Commit 1c3b12a adds
``ECO_KEEP_PORT_MARGIN``: after the repair, the nets of hold paths from input ports under that slack at either
corner (the port's net and the endpoint's net of each path) keep their wires in the route of every net, unless
the repair changed them.

Trial e8 ran the ECO stage (first round, as the flow runs it) of commit 1c3b12a with ``ECO_KEEP_PORT_MARGIN=20``
on a copy of run r6's routed database (``5_3_fillcell.odb``, 8 threads, 2026-12-26, 06:08 to 07:02). Its output
was then timed on its own extraction by a probe that reads the mode constraints after the extraction, as
sign-off does; on r6's final database the same probe gives -9.43 ps at FF for ``scan_in[7]`` and -2.88 ps for
``scan_in[6]``, where sign-off read -9.64 and -3.09 ps. Excerpts: ``e8_log_excerpt.txt``, ``e8_probe.txt``.

* Before the repair, on the routed database's extraction: as in r6's ECO stage (hold -11.3 ps at FF, one delay
  cell for u_bank2's clock tap); 17 endpoints under the 5 ps margin, 5 hold buffers, 15 new cells, 30 changed
  nets.
* Kept: the wires of 875 nets on port paths under 20 ps of hold slack after the repair; the other 83,826 signal
  nets were routed again from their guides.
* Detailed route: 27,850, 3,208, 2,165, 80, 12, 12 and 0 violations (the same course as r6's and r7's routes
  of every net: 27,397, 4,507, 3,630, 115, 1, 0); antenna check clean; 54 minutes from the start of the stage.
* Timing after the stage, its own extraction, the references read before the route (the script's own lines):
  setup +30.3 ps at SS, hold +18.6 ps at SS and +3.9 ps at FF.
* Probe with the mode constraints read after the extraction (``e8_probe.txt``): setup +29.4 ps at SS; hold
  +18.1 ps at SS and +3.1 ps at FF in the functional view, +2.2 ps at FF with the test inputs released;
  ``scan_in[7]`` to ``u_progress.skip_mask[147]_reg/SI`` +7.70 ps at FF (r6: -9.43 by the same probe),
  ``scan_in[6]`` to ``u_reg_cdc.rsp_data[13]_reg/SI`` +6.38 ps (r6: -2.88). No endpoint is under zero at SS
  or FF in either view. TT was not probed.

Finishing steps and sign-off: the ORFS finishing steps (fill, final report, GDS) ran on the output in the same
flow variant (07:06 to 07:12), and then the sign-off command, ``signoff run signoff/tilemem.toml -D variant=e8
-j 12`` with the configuration of commit 397e8b2 (``signoff_summary.txt``). Its slack check passes every
timing item, 39 of 39, in both modes at every corner: hold +3.0 ps at FF, +9.9 ps at TT and +17.4 ps at SS
(worst of each ``hold.rpt``). It fails only on the four pending rows of r6's hold misses, under which nothing
fails any more (``remove the row``). The whole run (07:12 to 07:29) ends in SIGNOFF FAIL on that check alone:
28 checks pass, among them clocks, electrical, rtl, drc, lvs, routing, equiv and gatesim.

What it decided: keeping the port paths' wires removes the cause of r6's misses without the second round, and
the route of every other net still ends clean. The flow sets the option to 20 ps from the commit
after this record (``FLOW_ECO_KEEP_PORT_MARGIN`` in ``flow/flow.mk``); no release run has used it yet.
