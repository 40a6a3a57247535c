.. ----------------------------------------------------------------------------
.. review.rst  Verification state of each review finding
.. ----------------------------------------------------------------------------

============
Review table
============

``tilemem`` is the tile memory and preemption save/restore engine of one shader core of a mobile GPU. It holds
a 32 x 32-pixel tile in four 256 x 128 SRAM banks for the blend unit and, on a preemption request, drains the
fragments in flight and writes the tile, compressed block by block, with its progress map over an AXI4 master
port. A restore reads it back. This document gives the verification state of each finding of the design review,
the bench's handling of a CTRL write at the end of a preemption save, the mutants that survive, and two
faults outside the sign-off draw with the bench checks that catch them.

1. Findings
===========

Each finding of the design review is listed below in the project's terms, with the test or run that shows
it handled and its state. A finding is passing only where that test or run was made and passed; it is open
where the run has not been made yet. Bench runs are those of the block's testbench (``+test=NAME``), run by the
sign-off bench check at LANES = 2 and by ``make test-lanes`` at 3 and 4.

==== =============================================================== ============================================= ==========================
Id   Finding                                                         Test or run                                   State
==== =============================================================== ============================================= ==========================
R1   A fragment accepted as the drain starts, or a retire still in   preempt: read held on the port, a read        passing
     the write pipeline, reaches the tile after the save read it     accepted in the cycle preempt_req rises, a
                                                                     same-quad read stalled and a retire in
                                                                     flight; the image holds every retired write
R2   A same-quad hit after acceptance would break the 5-cycle read   render: same-quad overdraw at full rate;      passing, quad_read_cycles
     bound                                                           bl_rd_ready only after a held request         4 (limit 5)
R3   A late retire of an earlier primitive marks the current map     preempt: a fragment of draw A retiring after  passing
                                                                     draws B and C began; late retires on quads
                                                                     one address bit from the new primitive's
R4   The resumed draw's own overdraw is dropped                      restore and preempt: resumed primitive with   passing
                                                                     two fragments on one pixel, second save
                                                                     holds the union map; whole-tile resume over
                                                                     a random map and its complement
R5   A preemption save reads a half-written base                     regs: base LO, preempt_req, then HI; the save passing (bench and
                                                                     uses the earlier pair whole. reset_reg:       sign-off crossings on
                                                                     rst_reg_n in each cycle of a crossing;        the f01 netlist)
                                                                     sign-off crossings check
R6   preempt_req during a restore or a CTRL save                     preempt: during a CTRL save (one save) and    passing
                                                                     during a restore (waits, then saves)
R7   Gated branches miss reset; ready high on a stopped branch       reset_gpu from varied start states; render    passing (bench, four-
                                                                     idle then first fragment; fourstate from x;   state and sign-off
                                                                     gatesim from random and all-ones starts       gatesim on the f01
                                                                                                                   netlist)
R8   AXI transfers outlive an early end or a gpu_clk reset           errors: R error and format error with reads   passing
                                                                     outstanding, then a clean restore;
                                                                     reset_gpu mid-burst and mid-restore, with
                                                                     axi_rready checked to rise only with a
                                                                     restore's directory read
R9   Static drop over the macro band above 2%                        sign-off ir at SS with the stated feed        passing, 1.04% VDD and
                                                                     points on the GDS of run f01                  1.11% VSS
R10  Hold at the SRAM inputs at FF                                   sign-off hold at FF on every macro input;     passing, worst +3.8 ps
                                                                     clock offset per corner (run f01: 79.0 to     (u_bank3 ce_in); offsets
                                                                     158.5 ps at SS, own clock measurement)        open: 2 over 125 ps
R11  M6 crossing to the bank channel                                 global route: M6 use over C2 at placement     passing, 43.5% mean
                                                                     (run f01, limit 70%); routed run f01: no      over C2; no overflow
                                                                     overflow, M6 at 17.6% of the block
R12  Idle power above 15% of sustained-save power                    own power script (``make power-final``):      passing, 12.79%
                                                                     idle and sustained-save standard-cell power
                                                                     at SS on the final netlist of run f01 with
                                                                     its OpenRCX parasitics
S1   A marker with resumed fragments in flight                       preempt: marker during resume. directed       passing
                                                                     (case skip_copy): counterexample of
                                                                     s1_skip_copy in tilemem_msgs and
                                                                     tilemem_pipe, F0's retire held past the next
                                                                     marker; F0's pixels keep the saved data
S2   A later overlapping primitive dropped on resume                 preempt: later primitive over a resumed one.  passing
                                                                     directed (case skip_clear): counterexample
                                                                     of s2_skip_not_cleared in tilemem_msgs and
                                                                     tilemem_pipe; F4 after the marker is blended
                                                                     and the second save's map holds it
S3   A held read request entering the next context                   preempt: request withdrawn while preempt_ack  passing
                                                                     is high and re-presented after. directed
                                                                     (case held_request): counterexample of
                                                                     s3_ready_during_ack in tilemem_msgs and
                                                                     tilemem_pipe, F2 held through the save and
                                                                     at least three cycles of preempt_ack, then
                                                                     withdrawn as preempt_req falls; bl_rd_ready
                                                                     stays 0 until then
S4   A waiting save using an old base                                regs: base write during a restore with        passing
                                                                     preempt_req waiting; RESTORE_BASE written
                                                                     during a save, used by the next restore
S5   A response buffer of 64 quads                                   render: bl_rsp_ready held low, 64 fragments   passing
                                                                     in flight; 3-entry buffer, nothing lost
C1   A tile of compressed blocks that move one code a cycle saves    save_raw: generated case slow (every block    passing, slow_drain_cycles
     slower than the uncompressed tile                               W = 65) saved on preempt_req with its pace    1103 (limit 1150) at
                                                                     checked, then restored in restore             LANES = 2, 3 and 4
C5   A CTRL write between the last B response and preempt_ack        directed (case ctrl_near_ack): two sweeps of  passing: BUSY after the
                                                                     34 saves on preempt_req, the second with      last B response, the save's
                                                                     SLVERR on the map burst. In each save the     code before it, either
                                                                     directory's B response is held and released   across it (interface
                                                                     one cycle later than in the trial before, so  specification, section 7;
                                                                     that a CTRL save or restore command starts    section 2 below)
                                                                     after the last B response, spans it or ends
                                                                     before it; STATUS read while preempt_ack is
                                                                     high and after it falls; each image against
                                                                     the reference model's flat case
==== =============================================================== ============================================= ==========================

The bench figures come from ``make test`` (sign-off checks lock, design, bench, coverage and mutants at
LANES = 2, and ``make test-lanes`` at 3 and 4). The uncompressed tile drains in 1,086 cycles after the last
retire at each lane count. Gate-level simulation, the sign-off crossings check and every layout item are read
from the final netlist and the routed database and are open until that run is made.

2. CTRL write at the end of a preemption save
=============================================

The directed run (``+test=directed``, case ``ctrl_near_ack``) saves the flat case on ``preempt_req`` in two
sweeps of 34 trials. The first sweep answers every burst with OKAY, and the second answers the map burst with
SLVERR, so that the save's own code is NONE in the first and WRITE_SLVERR in the second. In each save the B
response of the directory burst, which is the last one, is held back. A CTRL write is posted on a ``reg_clk``
edge, so that ``reg_req`` rises on the next one, and the B response is released 0 to 33 ``gpu_clk`` cycles
after the post. ``preempt_req`` stays high until STATUS has been read, and the bench checks that it is high
when ``reg_ack`` rises. The even trials write a save command and the odd trials a restore command, with a
valid restore base, so that BUSY is the only possible refusal. Each trial checks that no read is issued, that
exactly one image is written and equals the reference model's image of the case, that SAVE_SIZE holds that
image's size, that ``preempt_ack`` rises one to four cycles after the last B response, and the STATUS words
below.

The interface specification, section 7, states the outcome by port events: a write whose ``reg_req`` rises
after the last B response ends with BUSY, which replaces the save's own code, a write acknowledged before it
ends with the save's code, and a write that spans it ends with either. The bench classes each trial by the
cycles of the ``reg_req`` and ``reg_ack`` rises against the edge of the last B response and checks exactly
that. The counts and STATUS words of the run at seed 12 (the commit that adds the second sweep) are listed
below, the first sweep before the second.

========================================== ====== ======= ================ ================ ============
Placement of the CTRL write                Sweep  Trials  STATUS, ack high STATUS, ack low  Code
========================================== ====== ======= ================ ================ ============
reg_req after the last B response          1      5 (2)   0x413            0x012            BUSY
reg_req after the last B response          2      5 (1)   0x413            0x012            BUSY
reg_req before and reg_ack after it        1      25      0x413 or 0x403   0x012 or 0x002   BUSY or NONE
reg_req before and reg_ack after it        2      25      0x413 or 0x443   0x012 or 0x042   BUSY or
                                                                                            WRITE_SLVERR
reg_ack before the last B response         1      4       0x403            0x002            NONE
reg_ack before the last B response         2      4       0x443            0x042            WRITE_SLVERR
========================================== ====== ======= ================ ================ ============

The figure in parentheses counts the writes whose ``reg_req`` rose before ``preempt_ack``.

A write that spans the last B response ended with BUSY when ``reg_req`` rose 9 or fewer cycles before the
last B response, and with the save's own code when it rose 10 or more before (11 in the first sweep, 10 in
the second). The code depends on the ``gpu_clk`` cycle in which the crossing hands the command to
``tm_ctrl``, which is not visible at the ports. ``tm_ctrl`` refuses the command with BUSY, and the end of the
save then sets the save's own code, including a refusal in the cycle the save ends, so a command taken a
cycle or two after the last B response can still end with the save's code. Every write whose ``reg_req`` rose
after the last B response ended with BUSY in both sweeps, the earliest of them 0 and 1 cycles after it.

3. Surviving mutants
====================

The mutants check of the sign-off run on run f01 left four mutants surviving. Each was worked through the
RTL to find a stimulus at the ports that shows it. None exists for any of them, for the reasons given below,
so each stays a survivor and no test was added for it. The sign-off check, whose proofs start from zeros on
the whole block, did not prove any of them equivalent. The check was run again with the directed run added
(sign-off checks bench, coverage and mutants at the commit that adds it): 27 of 30 and 19 of 20 control mutants caught, the same
four survivors, and line and branch coverage unchanged at 99.43% and 99.41%.

At commit 45066a0 (the RTL of the repairs after freeze, with the directed case ``test_mode_reset``), the check
caught 27 of 30 mutants and 20 of 20 control mutants, with line and branch coverage at 99.75% and 99.70%
(``signoff run --only lock,design,bench,coverage,mutants``). Its three survivors are mutants 0, 3 and 18 of
the table below, drawn there as numbers 1, 4 and 18. Mutant 96 was not drawn. A fifth survivor, the test-mode
bypass of a reset synchronizer stuck at 0, was caught once ``test_mode_reset`` was added. The same change in the
synchronizer of ``rst_gpu_n`` on ``reg_clk`` alone is not caught: it delays a crossing acknowledge in test mode by
about one ``reg_clk`` cycle, within the bound of interface section 5.1.

The four survivors of run f01 are listed below, and the reason that no stimulus at the ports shows each follows
the table.

==== ========================================== ============================================ ==============
No.  Place                                      Change                                       Finding
==== ========================================== ============================================ ==============
0    rtl/tm_blend_wr.sv:68, ``accept``          ``wr_valid`` stuck at 1 in                   equivalent
                                                ``wr_valid & wr_ready``                      under the port
                                                                                             rules
3    rtl/tm_save_ctrl.sv:688, ``slot_busy``     ``p1_read_quad == 4'd0`` inverted            equivalent
18   rtl/tm_sram_256x64.sv:14,                  ``we_in`` stuck at 1                         equivalent
     ``u_rstage_hi``
96   rtl/tm_axi_rd.sv:193, ``directory_issue``  ``state == IDLE`` stuck at 1                 equivalent at
                                                                                             the block
==== ========================================== ============================================ ==============

Mutant 0. ``wr_ready`` is a flop that is 1 in cycle t only when ``bl_wr_valid`` was 1 and ``wr_ready`` was 0
in cycle t-1, and that the synchronized reset clears. In cycle t-1, ``bl_wr_ready`` (``wr_ready`` ANDed with
the render enable and the inverted reset) was therefore 0, so the retire was presented and not taken. The
interface specification, section 2.2, requires valid and payload to be held until accepted, so ``bl_wr_valid``
is 1 in cycle t. The render enable is also 1 in cycle t, since it is registered from a term that holds
``bl_wr_valid``. Outside reset ``wr_valid & wr_ready`` therefore equals ``wr_ready``, and in reset the flops
that take ``accept`` are held by the reset, which has priority. Only a blend unit that withdraws a retire
without a handshake, which section 2.2 rules out, would see the mutant write the withdrawn quad.

Mutant 3. With the change, ``slot_busy[s]`` is set by the pass-1 reads of quads 1 to 15 of a block of parity
s instead of by the read of quad 0, so it differs only between the quad-0 and quad-1 reads of that block.
``slot_busy`` is read only in ``p1_want``, and only while ``p1_read_quad`` is 0, for the block about to start.
During the difference ``p1_read_quad`` is 1. A block's slot is released only by its own header or base token,
which follows its commit and so its quad-15 read, so no release falls between the reads that set the bit. At
the next read of ``slot_busy[s]`` (quad 0 of the block two later) both designs hold the same value. The change
reaches no output under any input.

Mutant 18. Every access of the high read staging macro becomes a write. The project's macro model, like the
kit's, gives the old word on a write, so a read cycle still returns the stored word, and the output is the
same in every cycle. The only change is that the word just read is overwritten with ``sram_wdata``. The
staging FIFO reads each word once and in order, and holds at most 256 words, so its write pointer reaches that
address again before its read pointer does, and the word is rewritten before it is next read. A clear restarts
both pointers at 0, so the same holds after it. With the kit's model, which ORs new data into old, the
change would show at the next write to that address. The project's model, which the bench and the sign-off
use, overwrites.

Mutant 96. ``restore_start`` is a one-cycle pulse that ``tm_ctrl`` raises once when it enters its restore
phase. ``tm_ctrl`` leaves that phase only on ``restore_done``, which ``tm_axi_rd`` raises only at the edge at
which it returns to IDLE, and ``rst_gpu_n`` returns both to idle. Every ``restore_start`` therefore finds
``tm_axi_rd`` in IDLE, and ``state == IDLE`` is 1 whenever it is used. The change is visible only if
``tm_axi_rd`` is driven alone, not at the ports of the block.

4. Faults outside the sign-off draw
===================================

Two one-line changes to the RTL of commit 83c589f passed every run of ``make test``. Each is now caught by a
check of the bench at its ports; the RTL is unchanged. Each was shown caught by building the bench as ``make
test-lanes`` does (Verilator, all twelve runs) on a copy of the RTL with the change applied, at LANES = 2, 3
and 4: the run named below failed at each lane count, and every other run passed. On the unchanged RTL every
run passed at the same lane counts. Gate-level simulation of the final netlist with these checks was not run.

==== ========================================= ====================================== ========================
No.  Place                                     Change                                 Caught by
==== ========================================= ====================================== ========================
F1   rtl/tm_packer.sv:198, the funnel halves   ``half[h] <= '0`` on reset or start    reset_gpu, packing reset
                                               removed                                sweep: 6 of 6 trials
F2   rtl/tm_axi_rd.sv:186, ``stop``            ``read_valid & read_fault`` made       restore, restore pace:
                                               ``read_valid | read_fault``            L = 0, 8, 40 and 100
==== ========================================= ====================================== ========================

F1. Without the clear, what a reset leaves in the packer's two 128-bit halves is ORed into the first beat
written through each half in the next save. A save that runs to its end leaves both halves empty, so only a
reset that meets a part-filled beat leaves bits there. The first beats through the two halves are progress map
beats 1 and 2. Run reset_gpu already reset the block during saves, but each save after such a reset followed a
tile drawn in full, whose map is all ones, and ORed bits do not change a beat of ones (traced in that run). Run
directed also leaves bits in the halves at a reset and passed with the fault; it was not traced.
The packing reset sweep of run reset_gpu starts a CTRL save of a gradient tile, whose code groups often end
part-way through a beat, with AXI4 always ready, and asserts ``rst_gpu_n`` after 12, 73, 134, 195, 256 and 317
W beats. It then
draws a full tile and a new draw over quad 240 alone, so that map beats 1 to 7 are zero, and checks the image
of the next save beat by beat. With the change, each of the six images has one or two wrong map beats at every
lane count.

F2. With the change, no read address is issued in a cycle that follows a taken R beat, or a cycle in which
``axi_rresp[1]`` was 1 while ``axi_rvalid`` was 0 (the bench's AXI4 model drives random values there). The
restore still ends with the right tile, since the read addresses go out in the gaps of the R stream, but later.
The restore pace check of run restore restores the generated uncompressed case (1,049 beats) with AXI4 always
ready and each burst's first R beat L cycles after its address, for L = 0, 8, 40 and 100, and checks the
cycles from the first read address to the last R beat against 1,100 + 2L (interface specification, sections
4.3 and 5.1). The unchanged RTL takes 1,055 + 2L cycles at each lane count. With the change it takes 1,231 to
1,271 cycles at L = 0, 1,249 to 1,267 at L = 8, 1,484 to 1,493 at L = 40 and 2,083 to 2,092 at L = 100.
