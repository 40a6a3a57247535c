.. ----------------------------------------------------------------------------
.. design_review.rst  Faults found by review of the plan
.. ----------------------------------------------------------------------------

=============
Design review
=============

``tilemem`` is the tile memory and preemption save/restore engine of one shader core of a mobile GPU. It holds
a 32 x 32-pixel tile in four 256 x 128 SRAM banks for the blend unit and, on a preemption request, drains the
fragments in flight and writes the tile, compressed block by block, with its progress map over an AXI4 master
port. A restore reads it back. This document records the faults that review found in its plan and how each
was handled.

The plan was reviewed twice by reading, against the requirements. Each review worked concrete cases
through the plan and reported only faults it could show. The first round (R1 to R12) found the faults below,
each fixed in the plan before any RTL was written. The second round (S1 to S5) was held against the plan as
fixed after the first. The state of each test, open, passing or failing, is kept in the review table.

1. First round
==============

The first round's findings are listed below with their fixes.

==== ============================================================ ======== ================================================ ==========================================
Id   Failing case                                                 Severity Fix                                              Test or run
==== ============================================================ ======== ================================================ ==========================================
R1   A read accepted as the drain starts, or a retire's write     serious  Drain holds bl_rd_ready low, lets retires and    bench run preempt (R1 case)
     still in the write pipeline, lands in the tile after the              bank writes finish, ends on a fragment count of
     save has read it                                                      zero and empty pipelines
R2   A same-quad hit after acceptance waits hundreds of cycles,   serious  Match the request while it is held on the port;  bench run render; quad_read_cycles
     breaking the 5-cycle read bound                                       the registered ready rises only on a miss
R3   A fragment of draw A retiring after draws B and C began      serious  A current-primitive flag per entry, cleared by   bench run preempt (R3 case)
     marks C's map through one-bit parity aliasing                         every marker; only flagged retires mark
R4   A resumed draw's own overdraw is dropped because one array   serious  Separate skip mask, loaded at restore; the map   bench runs restore and preempt
     means both "skip" and "retired"                                       keeps recording
R5   A save started by preempt_req reads a half-written base      serious  gpu_clk working copies with valid bits; the HI   bench run regs
     across the crossing                                                   write sends both halves
R6   preempt_req during a restore can be neither refused nor      serious  Never refused: waits for a restore, joins a      bench run preempt
     acknowledged without a save                                           CTRL save
R7   Gated branches miss their synchronous reset; a stopped       serious  Gates forced open in reset; readies ANDed with   bench runs reset_gpu and render;
     branch leaves ready high                                              the branch enable; a branch stops only idle      gatesim from all ones
R8   An early end or a gpu_clk reset leaves AXI transfers         serious  Early end discards every outstanding R beat and  bench runs errors and reset_gpu
     outstanding that a later operation receives                           takes every B; rst_gpu_n resets the port
R9   Static drop over the macro band above 2%                     serious  M8 straps over macro stripes, M9 over every      sign-off ir at SS with stated feed points
                                                                           column, bump pairs at 35 um or less
R10  Hold at SRAM inputs fails at FF when the clock offset is     serious  Offset about 100 ps at SS; staging pairs on      sign-off hold at FF; clock report
     sized at SS                                                           their drivers' branch; room for delay cells
R11  The bank channel is reachable only over macro columns on M6  moderate Select write data west of C2, share one read     first global route: M6 use over C2
                                                                           bus, keep supply vias off M6 over C2
R12  Idle power above 15% with 35% SLVT and 5% always-on flops    moderate Always-on logic only for synchronizers and wake; own power script from first placement
                                                                           RVT by default, SLVT only where slack needs it
==== ============================================================ ======== ================================================ ==========================================

2. Second round
===============

The second round's cases, the decision on each and its test are listed below.

==== ============================================================ ======== ================================================ ==========================================
Id   Failing case                                                 Severity Fix                                              Test or run
==== ============================================================ ======== ================================================ ==========================================
S1   A marker accepted while resumed fragments are in flight      serious  The quad's skip bits are copied into the         bench run preempt (S1 case); models
     clears the skip mask, so their retires blend a pixel twice            scoreboard entry at acceptance (zero for a       tilemem_msgs and tilemem_pipe (broken
                                                                           marker) and used at retire                       variant s1_skip_copy); bench run directed
                                                                                                                            (case skip_copy)
S2   A later primitive of the preempted draw that overlaps an     serious  bl_rd_newdraw marks the first fragment of each   bench run preempt (S2 case); models
     earlier one is dropped on resume, since the skip bit stays            primitive; the core resumes from the last        tilemem_msgs and tilemem_pipe (broken
     set until the next draw                                               primitive whose marker was accepted              variant s2_skip_not_cleared); bench run
                                                                                                                            directed (case skip_clear)
S3   A read request held across the preemption is accepted into   serious  bl_rd_ready stays low until preempt_req falls;   bench run preempt (held request case);
     the next context's tile                                               the core withdraws held requests while           models tilemem_msgs and tilemem_pipe
                                                                           preempt_ack is high                              (broken variant s3_ready_during_ack);
                                                                                                                            bench run directed (case held_request)
S4   A preemption save waiting behind a restore starts before a   serious  Held base writes are applied when the operation  bench run regs (base write during restore)
     base write held during the restore, and overwrites another            ends, before a waiting save starts
     context's image
S5   Read acceptance ignores response space, so the response      serious  Acceptance reserves a response slot, counting    bench run render (rsp_ready held low)
     buffer must hold 64 quads (32,768 bits)                               reads in the pipeline; a small buffer
==== ============================================================ ======== ================================================ ==========================================

3. Changes made during implementation
=====================================

Five changes to the plan made during implementation were reviewed the same way, by reading, against the
requirements and the specification. The faults shown and their handling are listed below.

==== ============================================================ ======== ================================================ ==========================================
Id   Failing case                                                 Severity Fix                                              Test or run
==== ============================================================ ======== ================================================ ==========================================
C1   Pass-1 widths moved into the save controller; lane i built   minor    Slowest tile derived in the specification        bench run save_raw (uncompressed); the
     128/(i+1) bits wide: a tile of W = 66 blocks saves in about           (about 1,090 cycles for W 65 to 124); the 1,150  slowest compressed tile is not yet run
     1,087 cycles, slower than the uncompressed one                        limit holds
C2   Arrival match by a 256-bit per-quad busy map                 none     No fault found: a freed quad is matched at the   bench run render (same-quad overdraw)
                                                                           earliest in the next cycle, as with the entries
C3   LANES = 2: the lanes, not the AXI4 port, set the save pace   moderate Recorded as open with its figures; the 1,150     pending row save_pace_lanes2
     for blocks below W = 64; the block stays about 50% above              limit is met; cell count recorded in the
     the planned size                                                      specification's sizing section
C4   No M8 over the logic: the M1 rails alone carry current       serious  M8 straps between the rails over the logic,      own analysis at placement (run p02): 0.87%
     between M9 straps, so the drop over the logic reaches about           M2 follow-pins, M9 at 5 um, feed points over     per rail; sign-off ir open
     6% during a save                                                      the channel, the strip and the logic
C5   The cycles between the last B response and preempt_ack had   moderate STATUS.busy covers them; a CTRL write there is   bench run directed (case ctrl_near_ack):
     no stated outcome for a CTRL write; NO_BASE had no                    dropped with BUSY; NO_BASE acknowledge time      BUSY after the last B response, the save's
     acknowledge time                                                      stated                                           code before it, either across it
                                                                                                                            (review table, section 2)
==== ============================================================ ======== ================================================ ==========================================
