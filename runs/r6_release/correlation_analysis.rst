.. ----------------------------------------------------------------------------
.. correlation_analysis.rst  Causes of run r6's correlation misses
.. ----------------------------------------------------------------------------

=============================================================================
Run r6: causes of the correlation misses
=============================================================================

Run r6's correlation record (``correlation.txt``) misses 11 of its 200 worst paths: 8 short paths into
``u_ctrl`` read 5% slow at global route, 3 long paths read 6% fast. Both views were timed again as
``scripts/correlation/stage_timing.tcl`` times them, at SS, on r6's ``5_1_grt.odb`` (global-route estimates)
and ``6_final.odb`` with ``6_final.spef``; all 22 delays and slacks equal the record's. Each difference was
split arc by arc, and then the OpenRCX networks of one group of nets were put in place of the estimate and
the paths timed again (``correlation_swap_table.txt``). Reading the estimate back gives it within 0.1 ps, and
with every net of the paths swapped in the result equals routed timing within 0.7 ps. The probe scripts ran
outside the flow (2026-12-26) and are not part of the repository.

What the ratio holds: the data arrival at the endpoint less the launch clock pin's arrival (for a port, less
its input delay), so it includes the port's driving cell and net but not the launch latency, the reference
register's arrival or the capture side. Those are 4 to 11 ps later on global route than routed, which moves
slack, not the ratio.

Short paths (paths 5, 11, 41, 46, 55, 60, 75, 172; 13.3 to 14.8 ps slow at global route). All start at
``preempt_req``, and its port net carries 67 to 82% of each difference (about 10 ps of the 12 to 14 ps that
5% allows on these 238 to 282 ps paths):

* Global route: 13.58 fF and 1.59 kohm; extraction: 11.00 fF and 1.66 kohm. The guides run 75.2 um on M5 and
  2.3 um on M4, the routed wire 70.3 um on M5, 3.9 um on M3 and 1.8 um on M4.
* At the routed lengths, the set-up's per-layer capacitance gives 13.45 fF: 2.45 of the 2.58 fF difference is
  capacitance per um, 0.13 fF length. Extraction reads 0.145 fF/um on M5 against the set-up's 0.177; coupling
  is 46% of the net's capacitance, with another net's wire on the next M5 track over 38% of the length and on
  both sides over 8%.
* Port shape capacitance (0.006 fF) and via resistance (0.09 against 0.05 kohm) are not the cause.
* The rest (2.4 to 4.5 ps a path) comes from 34 short nets, each about 0.14 fF high (median; 1.7 times the
  extracted value): global route counts routes between gcell centres and pin stubs, where the routed wires are
  mostly under 2 um.

Long paths (13 and 195, lanes into the packer; 166, ``u_blend_rd`` to ``bl_rsp_data[416]``; 29 to 49 ps fast
at global route), two causes:

* Coupling in bundles: 88 to 90% of paths 13 and 195, 45% of path 166. Nets ``_038497_`` (M6, 27.4 against
  26.2 um, 4.99 against 7.03 fF), ``_055092_`` (M5, 34.2 against 33.6 um, 6.62 against 8.71 fF),
  ``_038658_``, ``_038825_``, ``_038823_``: guides and wires on the same layers, lengths within 11%,
  resistance within 16%; extraction reads 0.20 to 0.26 fF/um with 73 to 84% coupling, neighbours on both
  sides over 51 to 93% of the length.
* Routed trees of two placement buffers reach their loads the long way: 49% of path 166, 10 to 11% of 13 and
  195. ``net13662`` (60 loads): driver-to-load resistance 0.64 against 1.30 kohm, Elmore delay 14.4 against
  28.7 ps, the load 13 um from the driver and its routed path about 38 um; ``net13505`` (49 loads): 1.11
  against 1.78 kohm, 23.0 against 36.0 ps. Total resistance and capacitance agree within 18%.

Across the block, routed nets of 15 um or more mostly on M5 extract at 0.115, 0.184 and 0.234 fF/um (5th, 50th
and 95th percentile), with a similar spread on M4, M6 and M7 and less on M3 (0.143 to 0.196). The two groups
need about 0.145 and 0.24 fF/um on M5: no per-layer value, which is all that ``set_layer_rc`` and the fitted
set-up (``flow/tech``) hold, removes both.

Change proposed, not made: a coupling term per layer in the global-route estimate, C = c_ground + c_couple x
track usage along the net, written by a step that scales the estimate's SPEF at global route (placement and the
clock tree stage keep the per-layer values). Fitted on r6 alone (in sample) it gives c_ground 0.11 to
0.15 fF/um and c_couple 0.12 to 0.32 fF/um, takes the median and 99th-percentile net capacitance error from
7.0% and 62% to 5.2% and 40%, and ``preempt_req`` to 11.33 fF against 11.00. It would remove the short group
but not the long one (the bundles read 6.1 and 5.2 fF against 8.7 and 7.0); those need an adjacency term, and
the placement-buffer trees a lower fan-out limit. A fit made on r6 is judged on the next full run.

Not checked: the fast corner and hold; the other 189 paths; track usage from global route's own gcell map
(it was taken from the routed layout here), and no path was timed through a changed estimate; the placement
and clock tree stages; OpenRCX against another extractor.
