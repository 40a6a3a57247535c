.. ----------------------------------------------------------------------------
.. record.rst  Trial e6: ECO stage with the mode constraints read after extraction
.. ----------------------------------------------------------------------------

=============================================================================
Trial e6: ECO stage with the mode constraints read after extraction
=============================================================================

Release run r5 ended with one hold miss in sign-off, -0.43 ps at FF on the port path from ``scan_in[10]`` to
``u_progress.map[899]_reg/SI``, which the ECO stage had left at +5.0 ps. Sign-off reads the mode constraints
on the final extraction, in one session per corner, and ``at_mean_arrival`` takes as each port's reference the
register nearest the mean clock arrival there. The ECO stage loaded the routed database with its own copy of
the constraints, whose reference registers the clock tree stage had chosen on placement estimates.

The ECO stage script (``flow/scripts/eco_hold.tcl``) now loads the database without constraints, reads the
input's extraction at both corners and then the functional mode constraints with the clock tree built. Trial
e6 ran that script (the working tree that became commit 5135aca; its variable was still named ``ECO_SDC``, and
it was not set), cut after its hold repair, on a copy of run r5's routed database (``5_3_fillcell.odb``,
4 threads, 2026-12-25). The excerpt is ``e6_log_excerpt.txt``.

* Reference registers: ``u_progress.skip_mask[211]_reg/CLK`` for gpu_clk, at 155.27 ps at FF, the arrival
  that r5's sign-off gave for its reference at FF (155.2 ps, ``signoff/pending`` of commit e0839aa), and
  ``u_regs.restore_base_lo[28]_reg/CLK`` for reg_clk.
* Before the repair, on the input's extraction: setup +40.0 ps at SS; hold +4.5 ps at SS and -15.4 ps at FF
  (r5's ECO stage, with the clock tree stage's references: +8.0 and -13.4 ps).
* Macro clock trim as in r5: one delay cell for u_bank2 (128.1 ps) and one for u_wstage_lo (118.5 ps).
* Hold repair: 18 endpoints found, 5 buffers, hold +5.05 ps at both corners after it (r5's stage: 13 buffers).
  The ``scan_in[10]`` path is at +27.5 ps at FF after the repair.

The part after the repair (legalization, detailed route, extraction of the output) was not run in e6; it is
the part that r5 ran, unchanged. Release run r6 is the first full run of the stage.
