.. ----------------------------------------------------------------------------
.. record.rst  Run r7: release attempt with the ECO stage's second round, stopped
.. ----------------------------------------------------------------------------

==============================================================================
Run r7: release attempt with the ECO stage's second round, stopped
==============================================================================

Run r7 was to be release 1.5: ``make signoff NUM_CORES=8 JOBS=10`` in a clone of the repository with an empty
build folder (``/var/cache`` on this machine), 2026-12-26 (UTC), with the ECO stage in two rounds, the second
timing and repairing the first round's own route (commit 493197d, section 6.1 of the plan). It did not reach
the finishing steps and was stopped; release 1.4 (run r6) stands.

How it ran:

* 02:09:45: started on a clean clone of commit 493197d. Synthesis, floorplan, placement and the clock tree
  stage ran; at 02:31 the run was stopped in global route, so that trial e7's detailed route and this run's
  would not share the memory (two routes take about 55 GB of 47), and while trials t15 and t15c
  (``runs/t15_tree_repeaters``) were judged.
* 02:52:32: ``make signoff NUM_CORES=8 JOBS=10`` again in the same folder; synthesis to the clock tree stage
  were kept (inputs unchanged). Before the ECO stage began, the clone was moved on to commit 6ad7a82 (the
  second round frees the wires of the nets that the route's violations name) and then 7e99a7e (pending list
  only); the ECO stage's script was read at 6ad7a82.
* Global route and detailed route (46 min 41 s, peak 27.0 GB) gave the same violation counts, iteration by
  iteration, as r6's, and the first ECO round equalled r6's ECO stage (``5_4_eco_1_repair.txt``): one delay
  cell for u_bank2 (offset 115.0 ps at SS), 15 new cells, every signal net routed again clean; after it, on
  its own extraction and with the references read before it, hold +2.7 ps at SS and -8.8 ps at FF, setup
  +28.5 ps at SS.
* Second round (``r7_eco_round2_log_excerpt.txt``), from 04:45: on the extraction of the first round's route,
  with the reference registers chosen there, hold -9.4 ps at FF (``scan_in[7]`` to
  ``u_progress.skip_mask[147]_reg/SI``, r6's sign-off: -9.64 ps) and +1.8 ps at SS; 14 endpoints under the 5 ps
  margin, 9 hold buffers (12 new cells), 24 changed nets. The route of the changed nets stopped twice on a pin
  without an access point (DRT-1231, SE pins of two scan flops that the repair did not touch; their nets'
  wires destroyed, as the script does), then fell to 39 violations by its fourth iteration and held there to
  the 64th. The wires of 24 of the 26 nets in those violations (the other two are VDD and VSS) were destroyed
  and the route run again: 116, 41, then the same 39 violations to the 64th iteration, the report identical to
  trial e7's (``runs/e7_eco_second_round/e7_route_violations.txt``). At 05:53 the second such route began.

The run was stopped there, at 05:55: the script's next step, after a second route of the violation nets, is to route
every signal net again (about 45 minutes, as in the first round), and the finishing steps, the sign-off
command and the own measurements would have taken about an hour after that, beyond the time left in the
session.

Findings:

* The second round sees the miss that sign-off reports and repairs it; what fails is routing the repair
  into the first round's wires. Freeing the wires of the nets that the violations name does not change the
  result: the same 39 violations come back, shorts and end-of-line spacing on M2 and M3 between the new nets
  and neighbouring nets near the new hold buffers beside the west-edge input ports (x about 3.6 to 4.0 um),
  and a short between ``scan_in_7_buffered`` and ``scan_in_5_buffered`` on M2 along the south edge (y 1.93 um)
  repeated every 4 um from x 79.8 to 103.8 um. The global route guides of those nets leave the detailed
  router no room beside the kept wires of their other neighbours.
* The 20-iteration limit that commit 6ad7a82 gives the route of the changed nets did not apply: ORFS sets
  ``DETAILED_ROUTE_END_ITERATION`` (64) in the environment, and the script leaves a set value alone. Each such
  route therefore took 15 to 25 minutes.
* The flow's results are deterministic at a fixed thread count: the clock tree stage, both routes and the first
  ECO round repeated r6's figures.

What follows: ``FLOW_ECO_ROUNDS`` defaults to 1, as in release 1.4. The hold miss needs either more room for
the repair's nets (the hold buffers placed away from the die edge, or the nets around the new cells freed as a
region with a global route of their own) or a repair that tolerates the first round's route moving a port net
by some 20 ps, for example a larger hold margin on port paths alone.
