.. ----------------------------------------------------------------------------
.. flow_setup.rst  Technology set-up of the flow and how it is rerun
.. ----------------------------------------------------------------------------

===========================================================================
Tile memory and preemption save/restore engine: flow set-up and correlation
===========================================================================

1. Design
=========

``tilemem`` is the tile buffer and preemption save/restore engine of one shader core, a flat block of about
87,000 standard cells after routing (run f01) and eight SRAM macros on ASAP7, timed at 1.06 GHz at SS (0.63 V, 100 C) with
on-chip variation. It is the first block taken through the project's OpenROAD-flow-scripts flow, and its
technology set-up is the one that the next blocks reuse. The set-up only tightens the installed ASAP7 platform
of OpenROAD-flow-scripts: it bars cells, orders the threshold-voltage flavours and caps SLVT, gives per-layer
wire resistance and capacitance for the estimates before routing, and keeps a setup margin at each stage
through global route. The figures in the tables of this document are generated, as section 6 describes.

2. Generation
=============

``flow/tech/gen_tech.py`` reads the installed platform at ``$FLOW_HOME/platforms/asap7`` and writes the set-up
into ``build/tech``. No kit file is copied into the repository. It reads the following kit files: the
platform's ``config.mk`` (its own don't-use list), the cell LEFs of the RVT, LVT and SLVT libraries (cell
classes and pins), the technology LEF (routing layers, directions, pitches and widths) and the platform's
``setRC.tcl`` (layer, via and wire RC). From the repository it reads ``flow/tech/setrc_fitted.tcl``, the wire
and via RC fitted to this block's extraction, where that file exists. Every pattern that it writes must match a
kit cell, and every layer and cut that it needs must be in the kit's files, or it stops with an error.

``make tech`` runs it. ``flow/flow.mk`` includes ``build/tech/tech.mk`` and has a rule that remakes it whenever
``gen_tech.py`` changes, so every stage of the flow runs on the current set-up. The stage hashes include the
set-up files, so a changed set-up reruns the stages that read it. The files that it writes are listed below.

================= ==================================================================================
File              Content
================= ==================================================================================
dont_use.txt      Cells barred from synthesis and repair, by group with the reason of each
vt_RVT.txt        RVT cells that may be used, by role
vt_LVT.txt        LVT cells that may be used (logic, buffers and inverters)
vt_SLVT.txt       SLVT cells that may be used (logic, buffers and inverters)
vt.tcl            The same lists in Tcl, the SLVT share limits and the ``vt_shares`` counter
setrc.tcl         Layer, via and wire RC for the estimates before routing, each with its source
clock_rc.tcl      The clock wire RC that the clock tree builder reads
margins.tcl       Setup margin of each stage through global route, with its reason
tech.mk           The don't-use list, Vt order and set-up file names for make
================= ==================================================================================

3. Cells
========

3.1 Don't-use list
------------------

The list keeps the platform's own patterns and adds three groups, each derived from the kit's cell LEF rather
than typed in: flops without a scan twin of the same outputs (every ASAP7 scan flop has QN only, so a flop
with Q could not be swapped into a chain), logic gates with eight or more signal pins (their M1 pin accesses
crowd M2 in the bank channel and the packer), and LVT and SLVT flops and latches (they launch sooner than RVT
ones and break the SRAM inputs' 50 ps hold at FF).

.. include:: flow_setup_figures.rst
   :start-after: .. begin dontuse
   :end-before: .. end dontuse

3.2 Threshold voltages
----------------------

RVT comes first: it gives every flop, clock gate, clock buffer and tie cell, and all logic off the critical
paths. LVT and then SLVT serve logic and buffers on critical paths only, by a Vt swap on slack after routing.
The specification holds SLVT to 35% of instances for handset leakage, since an SLVT flop leaks about 40 times an
RVT one at 100 C. ``vt_shares`` in ``vt.tcl`` counts the instances of each flavour (fill, decap and taps
aside) in any loaded database, and ``scripts/vt_share.tcl`` (``make measure``) fails above the limit. Run
f01 measured 2.30% SLVT on its final database.

.. include:: flow_setup_figures.rst
   :start-after: .. begin vt
   :end-before: .. end vt

4. Wire resistance and capacitance
==================================

4.1 Fit to extraction
---------------------

The first values were the platform's own. Once a run is routed and extracted, ``make rc-fit RC_FIT_RUN=NAME``
fits the values to this block. ``scripts/correlation/wire_lengths.tcl`` reads the routed database and writes,
for every routed net, its length on each layer and its vias on each cut layer. ``scripts/correlation/fit_rc.py``
then regresses by least squares each net's extracted capacitance (ground and coupling, from the OpenRCX SPEF)
on its length per layer, and each net's extracted resistance on its length per layer and its vias per cut
layer, so via resistance is separated from wire resistance. It writes the fitted values, their standard
errors, and the layer use of signal nets and of clock tree nets to ``flow/tech/setrc_fitted.tcl``, which is
committed as data with the name of the run fitted, and reruns ``gen_tech.py``.

``gen_tech.py`` installs the fit by its own rule:

* A layer's R and C are each the larger of the fit and the kit's value, so no estimate reads lower than the kit
  would for the same wire.
* Via resistance keeps the kit's value. OpenRCX takes each cut's resistance from the ``set_layer_rc -via``
  values of the set-up, so the installed value is also the next extraction's reference, and a fitted value there
  would move the reference itself.
* The signal and clock wire estimates (``set_wire_rc``) are the installed layer values averaged over the
  routed length share of each layer in the fitted run, with that net type's vias per um folded into R, since
  the estimates before routing have no vias. The signal estimate never reads below the kit's mixed value.
* ``setrc.tcl`` stops the flow if ``setrc_fitted.tcl`` is newer than itself, so a fit is never used without
  ``make tech``.

4.2 Values
----------

The values of this commit's set-up and fit are given in the tables below. ``make flow-setup-doc
RECORD=runs/NAME`` fills them again from ``build/tech`` and ``flow/tech/setrc_fitted.tcl`` after a new fit.

.. include:: flow_setup_figures.rst
   :start-after: .. begin rc
   :end-before: .. end rc

5. Stage margins and correlation
================================

5.1 Margins
-----------

Each stage through global route keeps a setup margin above routed timing. Repair at the stage aims at that
slack (``place_repair.tcl``, ``cts.tcl`` and ``route_settings.tcl`` in ``flow/scripts`` read
``margins.tcl``), and the correlation
record judges that no stage reads optimistic against routed timing by more than its margin. The margins are
``MARGINS`` in ``gen_tech.py``, each with its reason, and are derived as follows.

* Floorplan, 150 ps. There is no placement, so no wire delay, clocks are ideal and the scan multiplexers are
  not yet in. The blend and bank buses run about 130 um from the west pins to the bank channel. On M4 that
  adds about 110 ps behind a BUFx2 at SS, about half of it once repair sizes the driver. Scan adds about 18 ps
  to a path and the clock tree about 30 ps of skew: 55 + 18 + 30 = 103 ps, and 150 ps covers the unsized case
  (110 + 18 + 30 = 158 ps) to within the first repair.
* Placement, 100 ps. Wires are estimated, clocks still ideal. The tree adds about 30 ps of skew and 5% OCV on
  the unshared clock path (about 15 ps of a 300 ps insertion). Hold buffers land on some setup paths, and
  repair grows the cell area by 8 to 24%, which moves cells at legalization. 30 + 15 = 45 ps is named, and the rest
  of the 100 ps is held for the last two, which were not measured before the first routed run.
* Clock tree, 60 ps. Clocks are propagated but wires are still estimated: routing detours, layer assignment
  and coupling remain, and the hold repair after the tree adds delay cells at the SRAM inputs.
* Global route, 45 ps. Global-route parasitics are held within 5% of extracted delay on the 200 worst paths,
  and 5% of the 943 ps period is 47 ps.

5.2 Correlation record
----------------------

``make correlation`` times the routed, extracted database, takes its 200 worst setup paths and times each of
them again from the same launch pin to the same endpoint on the global-route database, and compares the worst
slack of each earlier stage with the routed one. The record of run f01 is ``runs/f01_route/correlation.txt``
(section 1: path delay, section 2: stage optimism). It found 19 of the 200 paths more than 5% apart between
global route and extraction (11 with the global-route delay low, down to a ratio of 0.927 on packer group
registers, and 8 high, up to 1.054), so the first correlation result is not met. Every stage was within its
margin. That run used the
kit's layer values, since the fit came from its own extraction. The margins that the record derives from its
optimism are written to the correlation folder and are not installed (``flow/tech/margins_fitted.tcl`` does
not exist). ``margins.tcl`` sources that file wherever it exists.

Run c1 is the first run with the fit installed, and its record (``runs/c1_route/correlation.txt``) judges the
fit: 12 of the 200 paths more than 5% apart (ratios 0.948 to 1.108; the paths over 5% are the control
registers' paths, which global route reads long), against 19 in f01, so the first correlation result is still
not met; every stage was within its margin. The margins it derives (place 85 ps, cts 60 ps, grt 20 ps) would be
judged by the run after it, and are not installed.

Run r1 (release 1.0) is the second run with the fit installed (``runs/r1_release/correlation.txt``): 2 of the
200 paths more than 5% apart (ratios 0.952 to 1.062); its optimism (place -11.1 ps, cts -40.6 ps, grt -10.6 ps)
lies within c1's derived margins of 85, 60 and 20 ps.

Run r2 (release 1.1) is the third: 1 of the 200 paths more than 5% apart (ratios 0.955 to 1.060, mean
absolute error 1.39%; the worst is the path to preempt_ack); every stage within its margin (place -12.2 ps,
cts -41.7 ps, grt -11.7 ps). Run r4 (release 1.2) missed on 4 paths (0.946 to 1.053), three of them through
cells that its hold ECO stage added after global route.

Run r5 (release 1.3) missed on 9 paths (ratios 1.059 to 1.063): short paths from the input axi_wready through
two hold buffers to the enable pins of one fine gate and its copies (219 to 225 ps), on which global route
reads each short net's capacitance high (3.4 fF against 2.6 fF extracted on the port's net of trial t12,
``runs/t1_trunk_trials/t12_correlation_path75.txt``), which the per-layer capacitance per um of the fit does
not hold.

Run r6 (release 1.4, the final run) is the latest, and its record (``runs/r6_release/correlation.txt``) is the
correlation record that the next blocks take over: 11 of the 200 paths more than 5% apart (all 200 from 0.940
to 1.058, mean ratio 1.0040, mean absolute error 1.95%), so the first correlation result is not met. Eight are
short paths (238 to 282 ps) into control registers, which global route reads 5.2 to 5.8% slow, and three are
long ones (two lane code registers and one output), read 5.3 to 6.1% fast. On one of each, global route reads the input port's net high (15.9 against 13.3 fF)
and one internal net low (7.2 against 9.3 fF) (``runs/r6_release/correlation_paths_166_11.txt``). Every
stage was within its margin (place -26.2 ps, cts -46.0 ps, grt -7.8 ps), so the second result is met. The
margins that r6 derives are not installed. The table below is from run r6's record.

.. include:: flow_setup_figures.rst
   :start-after: .. begin margins
   :end-before: .. end margins

6. Rerunning the set-up for the next block
==========================================

The next block takes ``flow/tech/gen_tech.py`` and changes only the constants at its head that belong to the
block: its signal layers, the layers of its clock tree before a fit, the pin-count bar, the SLVT shares and the
stage margins with their reasons. It leaves out ``setrc_fitted.tcl`` until it has its own. The steps are these:

#. ``make tech`` writes the set-up from the kit. Check the don't-use and Vt lists against the block's needs.
#. Run the flow to a routed and extracted database (``make final``).
#. ``make rc-fit RC_FIT_RUN=NAME`` fits wire and via RC to that extraction, writes
   ``flow/tech/setrc_fitted.tcl`` and reinstalls the set-up. Commit the file with its run name.
#. ``make correlation`` writes the correlation record. Keep it under ``runs/NAME`` and install fitted margins
   only with a written reason.
#. ``make flow-setup-doc RECORD=runs/NAME`` fills the tables of this document from the new set-up and record.
#. Run the flow again on the new set-up, and take the correlation record of that run as the one that judges it.
