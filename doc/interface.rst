.. ----------------------------------------------------------------------------
.. interface.rst  Ports, registers, protocols and save format
.. ----------------------------------------------------------------------------

==========================================================
Tile memory and preemption engine: interface specification
==========================================================

The block ``tilemem`` holds one 32 x 32-pixel tile of a shader core at 128 bits per pixel. During
rendering the blend unit reads and writes it one quad (2 x 2 pixels) at a time. On a preemption request
the block waits for every fragment in flight to retire, compresses the tile and writes it with its progress
map over an AXI4 master port; a restore reads such an image back. This document states what is seen at
the ports and registers, fully enough to verify the block from.

1. Conventions
==============

All ports are synchronous to ``gpu_clk`` except the register port, which is synchronous to ``reg_clk``.
Signals are active high unless the name ends in ``_n``. A transfer on a valid/ready pair takes place in a
cycle in which both are 1 at the rising clock edge. "Cycle t" is the ``gpu_clk`` cycle that ends with
rising edge t.

1.1 Tile addressing
-------------------

The tile has 256 quads. A quad address ``q[7:0]`` is split as follows.

======== =====================================================================
Bits     Meaning
======== =====================================================================
q[7:4]   block index b of the 8 x 8-pixel block (block row b[3:2], column b[1:0])
q[3:2]   quad row within the block
q[1:0]   quad column within the block
======== =====================================================================

Pixel k (0 to 3) of a quad has row k[1] and column k[0] within the quad. It is bits
``[128k+127:128k]`` of every 512-bit data bus and is stored in bank k at address q. The pixel index within
a block is p = 4 q[3:0] + k (0 to 63), and the progress-map bit of a pixel is 4 q + k (0 to 1,023).
Within a pixel, bits [31:0] hold color, [63:32] depth and stencil, and [127:64] pixel-local storage. Byte
plane j (0 to 15) of a pixel is bits [8j+7:8j].

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

=============== ===== ====== ==============================================================
Port            Dir   Width  Description
=============== ===== ====== ==============================================================
gpu_clk         in    1      Main clock, 1.06 GHz in functional mode, 100 MHz in scan shift
reg_clk         in    1      Register port clock, 250 MHz, asynchronous to gpu_clk
rst_gpu_n       in    1      Reset of the gpu_clk domain and of the AXI4 port, asynchronous assertion
rst_reg_n       in    1      Reset of the reg_clk domain, asynchronous assertion
scan_en         in    1      Scan shift enable; 0 in functional mode
test_mode       in    1      Test mode; 0 in functional mode; resets then follow their ports
scan_in         in    16     Scan chain inputs, one chain per bit
scan_out        out   16     Scan chain outputs
=============== ===== ====== ==============================================================

2.2 Blend unit ports
--------------------

The blend unit uses three channels, whose ports are listed below. Valid and the payload are held until
accepted.

=============== ===== ====== ==============================================================
Port            Dir   Width  Description
=============== ===== ====== ==============================================================
bl_rd_valid     in    1      Read request (fragment arrival) valid
bl_rd_ready     out   1      Read request accepted; registered, high for single cycles
bl_rd_quad      in    8      Quad address of the request
bl_rd_newdraw   in    1      First fragment of a new primitive
bl_rsp_valid    out   1      Read response valid
bl_rsp_ready    in    1      Read response accepted
bl_rsp_data     out   512    Quad read data, pixel k in bits [128k+127:128k]
bl_wr_valid     in    1      Write (fragment retire) valid
bl_wr_ready     out   1      Write accepted
bl_wr_quad      in    8      Quad address of the retire
bl_wr_mask      in    4      Pixel write mask, bit k for pixel k
bl_wr_data      in    512    Quad write data
=============== ===== ====== ==============================================================

2.3 AXI4 master port
--------------------

The port is an AXI4 master with 128-bit data, 40-bit addresses and 4-bit IDs. Lock, QoS, region and user
signals are not provided, and their AXI4 defaults apply. The ports are listed below, the constant outputs
with their values.

=============== ===== ====== ==============================================================
Port            Dir   Width  Description
=============== ===== ====== ==============================================================
axi_awid        out   4      Always 0
axi_awaddr      out   40     Burst start address, 16-byte aligned
axi_awlen       out   8      Beats minus one
axi_awsize      out   3      Always 3'b100 (16 bytes)
axi_awburst     out   2      Always 2'b01 (INCR)
axi_awcache     out   4      Always 4'b0011 (normal, non-cacheable, bufferable)
axi_awprot      out   3      Always 0
axi_awvalid     out   1      Write address valid
axi_awready     in    1      Write address ready
axi_wdata       out   128    Write data
axi_wstrb       out   16     Always all ones
axi_wlast       out   1      Last beat of a burst
axi_wvalid      out   1      Write data valid
axi_wready      in    1      Write data ready
axi_bid         in    4      Not used (one ID)
axi_bresp       in    2      Write response
axi_bvalid      in    1      Write response valid
axi_bready      out   1      Write response ready
axi_arid        out   4      Always 0
axi_araddr      out   40     Burst start address, 16-byte aligned
axi_arlen       out   8      Beats minus one
axi_arsize      out   3      Always 3'b100
axi_arburst     out   2      Always 2'b01 (INCR)
axi_arcache     out   4      Always 4'b0011
axi_arprot      out   3      Always 0
axi_arvalid     out   1      Read address valid
axi_arready     in    1      Read address ready
axi_rid         in    4      Not used (one ID)
axi_rdata       in    128    Read data
axi_rresp       in    2      Read response
axi_rlast       in    1      Last beat of a burst
axi_rvalid      in    1      Read data valid
axi_rready      out   1      Read data ready
=============== ===== ====== ==============================================================

2.4 Register port and preemption handshake
------------------------------------------

The register port runs on ``reg_clk`` and the preemption handshake on ``gpu_clk``. Their ports are listed
below.

=============== ===== ====== ==============================================================
Port            Dir   Width  Description
=============== ===== ====== ==============================================================
reg_req         in    1      Access request, four-phase
reg_ack         out   1      Access done; read data valid while high
reg_we          in    1      1 for a write
reg_addr        in    5      Word address
reg_wdata       in    32     Write data
reg_rdata       out   32     Read data
preempt_req     in    1      Preemption request, four-phase
preempt_ack     out   1      Tile saved
=============== ===== ====== ==============================================================

3. Rendering
============

3.1 Read requests
-----------------

A fragment arrives as a read request. ``bl_rd_ready`` is a registered output. It is 1 in cycle t+1 only if
all of the following held in cycle t: ``bl_rd_valid`` was 1, the quad matched no fragment in flight, a
scoreboard entry was free, a response slot was free counting reads still in the pipeline, no read hold was
on, and ``bl_rd_ready`` was 0. The read hold is on while an operation runs (STATUS.busy), while
``preempt_req`` or ``preempt_ack`` is 1, and in the cycle after a restore that ended with an error, while the
progress map and skip mask are cleared. ``bl_rd_ready`` is therefore 0 in the cycle after ``preempt_req`` is
first 1. A request is accepted at most every second cycle, which is the blend unit's rate. A fragment is in flight from its acceptance until the bank write of
its retire is issued.

A request for a quad that has a fragment in flight waits until that fragment's write has been issued. The
read then returns the written data.

3.2 Read responses
------------------

The response to a request accepted in cycle t is valid from cycle t+4 while ``bl_rsp_ready`` has been high,
and never later than cycle t+5 (a bank conflict with a write). Responses come in acceptance order. When
``bl_rsp_ready`` is held low, responses wait in the block's buffer and none is lost. The buffer holds three
responses, and a read is accepted only while fewer than three accepted reads await their response transfer.

3.3 Writes
----------

Every accepted fragment is retired exactly once by one write to its quad, with mask 0 for a fragment that
was killed. Pixel k is written to the tile when ``bl_wr_mask[k]`` is 1 and the pixel's skip bit, copied into
the fragment's scoreboard entry at acceptance, is 0. A write for a quad with no fragment in flight is a
protocol error whose outcome is not defined. The write of a fragment may be presented from the cycle after
its read request was accepted, before or after its read response. The skip copy is written in the cycle
after the acceptance, and the write's scoreboard lookup comes no earlier than the cycle after that.
``bl_wr_ready`` is a registered output, so a write is taken at the earliest in the cycle after it is
presented, and two cycles after it if the render branch had stopped (block specification, section 4.2).

3.4 Primitives, progress map and skip mask
------------------------------------------

``bl_rd_newdraw`` marks the first fragment of each primitive. A primitive covers each pixel at most once.
When a request with ``bl_rd_newdraw`` = 1 is accepted:

* every fragment already in flight loses its current-primitive flag;
* the progress map and the skip mask are cleared;
* the new fragment is in flight with the flag set and a skip copy of zero.

Every other accepted fragment is in flight with the flag set and a copy of its quad's four skip bits. At its
retire, progress-map bit 4q+k is set for each ``bl_wr_mask[k]`` = 1 if the flag is still set. If a clear and
a retire fall in the same cycle, the clear wins, since the retiring fragment belongs to the earlier
primitive.

A restore loads the saved progress map into both the progress map and the skip mask. The core then resumes
from the last primitive whose marker was accepted and re-sends that primitive's fragments without the
marker. Pixels that retired before the preemption are dropped, because their skip bits are set; the others
are blended, and they mark the map, so a second preemption saves the union. The next marker clears the skip
mask, but fragments of the resumed primitive still in flight keep their skip copies.

4. Operations
=============

4.1 Save and restore
--------------------

A save starts on ``preempt_req`` or on a write of CTRL bit 0. A restore starts only on a write of CTRL bit 1.
Each operation starts with a drain. During the drain ``bl_rd_ready`` is 0, retires and their bank writes go
on, and the drain ends when no fragment is in flight and the read pipeline, the response buffer, the write
pipeline and the bank write registers are empty. The tile is then frozen until the operation ends. One
operation runs at a time.

A save writes the image of section 6 at SAVE_BASE: the map (beats 1 to 8) as one burst, or one burst per 4 KB
piece, then the blocks in
order, each as one burst or as one burst per 4 KB piece, then the directory (beat 0) last. No burst crosses a
4 KB boundary. The write address of a block is issued once its length is known; the write data of a burst
is never presented before its address is presented. A write error (SLVERR or DECERR in a B response) ends nothing early: the whole
image is written, every B response is taken, and the first error is then reported in STATUS. SAVE_SIZE is updated only by a save without error.

A restore reads the directory at RESTORE_BASE, checks it, then reads beats 1 to N-1 in bursts that do not
cross a 4 KB boundary. A read address is issued only for space reserved in the block's read staging, so
``axi_rready`` stays 1 while the restore runs. The tile is written as the blocks are decoded, and the progress
map and skip mask are loaded from beats 1 to 8. A read error (SLVERR or DECERR on any R beat) or a format error
(section 6.4) stops the issue of read addresses; every R beat still outstanding is taken and discarded, the
progress map and skip mask are cleared, and the restore ends with the error. The tile content is then not
defined.

4.2 Preemption handshake
------------------------

``preempt_req`` and ``preempt_ack`` form a four-phase handshake on ``gpu_clk``. The core raises
``preempt_req`` and holds it. The block drains, saves, and raises ``preempt_ack`` one to four cycles after the
cycle of the last B response of the save. The core then drops ``preempt_req``, and ``preempt_ack`` falls in the cycle after
``preempt_req`` is seen low. ``bl_rd_ready`` stays 0 from the start of the drain until ``preempt_req`` is low.
While ``preempt_ack`` is high the core withdraws any read request it holds, at the latest in the cycle in
which it drops ``preempt_req``; after ``preempt_req`` has fallen it presents them again, and they are matched
afresh. A context goes on where it stopped only if no other context has used the tile since; otherwise it is
restored and replayed as in section 3.4.

``preempt_req`` is never refused. The outcomes when it meets another operation are given in section 7.

4.3 Worst-case time to acknowledge
----------------------------------

With no AXI4 back-pressure and a read latency of L cycles, the time from ``preempt_req`` to ``preempt_ack``
is at most the drain (at most the time for the fragments in flight to retire, set by the blend unit), plus a
running restore (an uncompressed image of 1,049 beats reaches its last R beat at most 1,100 + 2L cycles after
its first read address, for L of 100 cycles or less, section 5.1, and then ends; a compressed image has fewer
beats, but its decoding can hold back the read addresses, and no bound is given for it here), plus the save (1,087 cycles from the last retire
to the last B response for an uncompressed tile, and 1,104 for the slowest compressed tile, whose blocks have W
from 65 to 124, at every lane count; block specification, section 7.2), plus the four cycles from the last B response to ``preempt_ack``. Back-pressure adds to each part without
bound; the block adds no other wait.

4.4 Context switch
------------------

Software switches the tile to another context after the preemption handshake has ended and STATUS.busy
reads 0. A CTRL save written just before ``preempt_req`` rose can be taken after the handshake, and a
preemption of the next context would then join that save of the previous tile. The switch writes are
listed below in their order; each is made after the previous one is acknowledged.

=========================== ====================================================================
Next context                Writes
=========================== ====================================================================
Saved before                SAVE_BASE (LO, HI) and RESTORE_BASE (LO, HI) in either order, then
                            CTRL bit 1
Not started                 SAVE_BASE (LO, HI)
=========================== ====================================================================

The core starts the next context once the last write is acknowledged. ``bl_rd_ready`` stays 0 until the
restore ends, so its fragments may be presented at once. SAVE_BASE must be written before the CTRL write
that starts the restore: a ``preempt_req`` during the restore saves the restored tile at the end of the
restore, and a base write taken after that point would come too late. ``preempt_req`` is raised only while
a context runs on the tile or is being restored to it. Raised between two contexts, it would save the
previous tile at the base already written for the next one.

5. Registers
============

Registers are 32 bits wide at word addresses on ``reg_addr``. They are listed below. A write to an address
that is not listed is ignored, and a read returns 0.

====== ================= ====== ===============================================================
Addr   Name              Access Content
====== ================= ====== ===============================================================
0      CTRL              W      Bit 0 starts a save, bit 1 starts a restore. Bits [31:2] are ignored.
                                Reads 0.
1      STATUS            R      Bit 0 busy, bit 1 done, bits [7:4] error code, bits [10:8] phase
2      SAVE_BASE_LO      RW     Save base bits [31:4] in bits [31:4]; bits [3:0] read 0
3      SAVE_BASE_HI      RW     Save base bits [39:32] in bits [7:0]; bits [31:8] read 0
4      RESTORE_BASE_LO   RW     Restore base bits [31:4] in bits [31:4]; bits [3:0] read 0
5      RESTORE_BASE_HI   RW     Restore base bits [39:32] in bits [7:0]; bits [31:8] read 0
6      SAVE_SIZE         R      Bytes written by the last save that ended without error
7      ID                R      32'h544D_0001
====== ================= ====== ===============================================================

Every register resets to 0 except ID. A write of CTRL with neither bit set starts nothing and leaves STATUS
unchanged. STATUS.done is set when an operation ends and cleared when the next one starts. STATUS.phase is 0 idle, 1 drain, 2 save, 3 restore, 4 waiting for ``preempt_req`` to fall. The error
codes are listed below.

====== ================ =================================================================
Code   Name             Cause
====== ================ =================================================================
0      NONE             The last operation ended without error
1      BUSY             A CTRL command arrived while an operation ran; it was dropped
2      NO_BASE          The operation's base was never written (both halves) since rst_gpu_n
3      BAD_CMD          CTRL was written with both bits set; nothing started
4      WRITE_SLVERR     The first write error of the save was SLVERR
5      WRITE_DECERR     The first write error of the save was DECERR
6      READ_ERR         An R beat of the restore carried SLVERR or DECERR
7      FORMAT           The restore image broke a rule of section 6.4
====== ================ =================================================================

5.1 Register port protocol
--------------------------

The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The block raises
``reg_ack``; for a read, ``reg_rdata`` is valid while ``reg_ack`` is 1. The requester then drops ``reg_req``,
and the block drops ``reg_ack``. A write of SAVE_BASE_HI or RESTORE_BASE_HI sends both halves of the base to
the ``gpu_clk`` domain, and a write of CTRL sends the command; a read of STATUS or SAVE_SIZE fetches the value
from the ``gpu_clk`` domain. For these accesses ``reg_ack`` rises only after the ``gpu_clk`` side has taken
the write or given the value, within the bound given below. All other accesses are acknowledged within two
``reg_clk`` cycles.

The ``gpu_clk`` domain keeps a working copy of each base with a valid bit, set by a write of the HI word
and cleared only by ``rst_gpu_n``. A save or restore uses the working copy, so it never sees half a base. A
base write that arrives while an operation runs is held and applied when the operation ends, before any
waiting preemption save starts.

The largest number of cycles that the block takes for each of the following is given below, at the block's
clocks (``gpu_clk`` 943 ps, ``reg_clk`` 4 ns, asynchronous). Cycle counts are of ``gpu_clk`` unless stated.

=============================================== ==============================================================
Event                                           Largest time
=============================================== ==============================================================
``reg_ack`` of a crossing access                6 ``reg_clk`` cycles after ``reg_req`` rises, 7 where a
                                                synchronizer resolves late
End of a drain after the issue of the last      2 cycles: the drain's last cycle is the second after it
bank write of a retire
First AW of a save after the end of its drain   8 cycles after the drain's last cycle
First AR of a restore after the end of its      4 cycles after the drain's last cycle
drain
Last R beat of a restore of an uncompressed     1,100 + 2L cycles after its first AR, with no AXI4
image (1,049 beats)                             back-pressure and each burst's first R beat L cycles after
                                                its AR, for L of 100 cycles or less
End of a restore after its last R beat          9 cycles where decoding keeps up with the R beats, at most
                                                16 x ceil(64 / LANES) + 9 cycles (521 at LANES = 2) for an
                                                image whose 16 blocks have W = 0
Last AR after an R beat with an error response  No AR is presented later than the cycle after that beat
STATUS after an operation starts                Busy and phase change 1 cycle after ``preempt_req`` is first
                                                1 (2 if the control branch had stopped), and 1 cycle after a
                                                CTRL command is taken
STATUS after an operation ends                  Done, error and phase change 3 cycles after the last B
                                                response of a save, and 1 cycle after the end of a restore
``bl_rd_ready`` after a request is presented    2 cycles if the render branch had stopped, 1 if it ran
=============================================== ==============================================================

A STATUS read whose ``reg_req`` rises after a change of STATUS returns the changed value.

6. Save format
==============

The image is a sequence of 128-bit beats. Beat i lies at byte address BASE + 16 i, little-endian, and the
base is 16-byte aligned (its bits [3:0] are taken as 0).

6.1 Image layout
----------------

The image begins with a directory beat and eight map beats. Its layout is given below.

============ ================================================================================
Beat         Content
============ ================================================================================
0            Directory: bits [7b+6:7b] length of block b in beats (b = 0 to 15); bits [119:112]
             format version 8'h01; bits [127:120] zero
1 to 8       Progress map: beat 1+m holds map bits [128m+127:128m]
9 to N-1     Blocks 0 to 15 in order, with no gaps
============ ================================================================================

N = 9 + the sum of the block lengths. An uncompressed tile has N = 1 + 8 + 16 x 65 = 1,049 beats.

6.2 Block encoding
------------------

Block b holds the 64 pixels P[0] to P[63] of quads {b, 0} to {b, 15} in pixel order (section 1.1). The
base is P[0]. For each pixel p and byte plane j, the delta d[p][j] is (byte j of P[p] minus byte j of the
base) modulo 256, read as a signed 8-bit number. The width of a delta is the smallest w from 0 to 8 such that
the delta fits in a w-bit two's-complement number (0 only for a delta of 0, 1 for -1, 2 for 1, 8 for -128
or 64 to 127). The plane width Wj is the largest width of plane j over the 64 pixels, and W is the sum of the
16 plane widths. A block with W above 124 is stored raw, since its compressed form would be no shorter.

The header beat opens every block. Its fields are given below.

============ ================================================================================
Bits         Content
============ ================================================================================
[63:0]       Plane widths: Wj in bits [4j+3:4j]
[64]         Mode: 1 raw, 0 compressed
[67:65]      Zero
[71:68]      Block index b
[127:72]     Zero
============ ================================================================================

A compressed block is the header, a base beat holding P[0], and ceil(W/2) code beats. Each pixel's code is W
bits: plane j contributes the low Wj bits of its delta at bit offset O_j, the sum of the widths of planes 0 to
j-1. Pixel p's code occupies bits p W to p W + W - 1 of the code stream, and stream bit s is bit s mod 128 of
code beat s / 128. The last code beat is padded with zeros. A compressed block is 2 + ceil(W/2) beats long
(2 when W = 0). A raw block is the header followed by P[0] to P[63], 65 beats.

6.3 Decoding
------------

Pixel p's byte j is the base's byte j plus the sign-extended plane field, modulo 256. The format does not
depend on the number of compressor lanes.

6.4 Format errors
-----------------

A restore ends with error FORMAT on any of the following.

* The directory's version is not 8'h01, its bits [127:120] are not zero, or one of its block lengths lies
  outside 2 to 65, a length that no header can give.
* A header has a width field above 8, a nonzero bit in [67:65] or [127:72], or a block index other than b.
* A raw header has W of 124 or less, or a compressed header has W above 124.
* A block's length in the directory differs from the length its header gives.

The rules of the first item are checked on the directory beat alone. A restore that breaks one of them issues
no read address after the directory's.

7. Contention and ordering
==========================

The table below gives the outcome wherever two requests can meet on one address or resource.

================================================ =====================================================
Case                                             Outcome
================================================ =====================================================
Two fragments for one quad                       The second is not accepted until the first's write is
                                                 issued; it then reads the written data
Read and write to one bank in one cycle          The read goes first; the write is issued in the next
                                                 free cycle (a read is never delayed by more than one
                                                 cycle)
Marker accepted in the cycle a retire marks      The clear wins; the retire does not mark the map
the map
Marker accepted with resumed fragments in        Their skip copies still drop their pixels
flight
preempt_req while idle or rendering              Drain, save, acknowledge
preempt_req during a CTRL save                   Joins it: one save. The save ends two cycles after
                                                 its last B response; a preempt_req first seen by
                                                 then joins it and preempt_ack rises in the cycle
                                                 after the end. A later one starts a new drain
preempt_req during a restore                     Waits for the restore (map load included), applies
                                                 held base writes, then drains and saves.
                                                 STATUS.busy stays 1, and done 0, from the restore
                                                 into the drain and the save
preempt_req during a restore that ends in        The map and skip mask are cleared, held base writes
READ_ERR or FORMAT                               are applied, then the block drains and saves the
                                                 tile, whose content is not defined, with a clear map.
                                                 The save's own code replaces READ_ERR or FORMAT in
                                                 STATUS (case preempt_after_restore_error)
preempt_req with no valid save base              Drain, no AXI write, error NO_BASE; preempt_ack rises
                                                 within four cycles after the drain ends
CTRL save with no valid save base                Drain, no AXI write, error NO_BASE with STATUS.done
                                                 set; preempt_ack stays 0 (case ctrl_save_no_base)
preempt_req held high through rst_gpu_n          After the reset the block drains and, since the reset
                                                 cleared the base working copies, writes nothing and
                                                 acknowledges with NO_BASE (case
                                                 preempt_through_reset)
preempt_req dropped before preempt_ack           Not allowed (section 4.2). The operation completes as
                                                 a save by CTRL would: the image is written, STATUS
                                                 gives the save's code, SAVE_SIZE is updated, and
                                                 preempt_ack stays 0 (case preempt_dropped)
CTRL restore with no valid restore base          Refused with error NO_BASE: nothing starts, no AXI
                                                 read is issued, and STATUS.done is unchanged
CTRL write while an operation runs               Dropped; error BUSY, which the operation's own
                                                 code replaces when the operation ends; the
                                                 operation goes on
CTRL write with both bits set while an operation Dropped; error BUSY, not BAD_CMD (case
runs                                             ctrl_both_bits_busy)
CTRL write taken at the gpu_clk edge at which    Dropped; error BUSY. The preemption drains, saves and
preempt_req is first seen                        acknowledges, and a restore command does not run. The
                                                 edge is not visible at the ports: the command is
                                                 taken after reg_req rises and before reg_ack rises
                                                 (case preempt_meets_ctrl)
CTRL write during a preemption save, reg_ack     Dropped; STATUS then gives the save's own code
before the last B response                       (NONE, WRITE_SLVERR or WRITE_DECERR)
CTRL write during a preemption save, reg_req     Dropped; error BUSY, which replaces the save's own
after the last B response, preempt_req high      code, a write error included. STATUS.busy stays 1
until reg_ack rises                              in phase 4 until preempt_ack falls
CTRL write during a preemption save, reg_req     Dropped; STATUS gives the save's own code or BUSY
before and reg_ack after the last B response     (the order is free)
Base write while an operation runs               Held, applied at the end of the operation, before a
                                                 waiting save starts
Two writes of one base while an operation runs   The last one is applied at the end of the operation
                                                 (case base_written_twice)
Write bursts of a save outstanding (one ID)      Write addresses, the directory's included, are issued
                                                 without waiting for B responses. The save ends and
                                                 preempt_ack rises only after the last B response
                                                 (case outstanding_bursts)
Read error and format error in one restore       The first error detected is reported, and later R
                                                 beats are discarded. An error response on the
                                                 directory beat gives READ_ERR, whatever the beat
                                                 holds. A bad block header is detected some cycles
                                                 after its beat arrives: an error response on that
                                                 beat or an earlier one gives READ_ERR, and on a later
                                                 beat either code (the order is free) (case
                                                 read_and_format_errors)
Base LO written, preempt_req, then HI written    The save uses the earlier complete base (or NO_BASE)
Read request held when preempt_ack rises         Not accepted: ``bl_rd_ready`` stays 0 until
                                                 preempt_req falls. The core withdraws it at the
                                                 latest in the cycle in which it drops preempt_req,
                                                 and presents it again to be matched afresh
Retire presented in the cycle after its read's   ``bl_wr_ready`` is 0 in that cycle, so the retire is
acceptance                                       accepted no earlier than the next cycle, when the
                                                 skip copy is in the entry
SAVE_BASE written after the CTRL restore         Not allowed (section 4.4). A preemption during the
                                                 restore saves the restored tile at the save base in
                                                 effect, the previous context's; a SAVE_BASE write
                                                 that arrives after the restore is held until that
                                                 save ends and applies to the next save
preempt_req between two contexts                 Not allowed (section 4.4). The block drains and
                                                 saves the previous tile at the save base in effect,
                                                 which may be the one written for the next context
rst_reg_n alone during a register crossing       The gpu_clk side completes or ignores the access
                                                 whole; base working copies keep their values
rst_gpu_n alone during a register crossing       The gpu_clk side forgets; the held request is
                                                 performed again after the reset
================================================ =====================================================

Each row that names a case is checked by that case of the bench's directed run (``+test=directed
+case=NAME``).

The three rows on a CTRL write during a preemption save compare port events with the last B response, which
is the rising ``gpu_clk`` edge at which the save's last B transfer takes place. A rise of ``reg_req`` or
``reg_ack`` is placed by its time against that edge. The register crossing hands a command to the ``gpu_clk``
side a few cycles after ``reg_req`` rises and before ``reg_ack`` rises, in a cycle that the ports do not show,
so a write that spans the last B response can be taken on either side of the end of the save. A write taken
before the end is refused with BUSY, and the end of the save then sets the save's own code. A write taken
after it is refused with BUSY, and STATUS keeps that code until the next operation ends or another command is
refused.

8. Resets
=========

Each reset is asserted asynchronously and released synchronously inside the block. While a domain's reset
is asserted, and until its synchronized release, no port of that domain accepts a transfer: ``bl_rd_ready``,
``bl_wr_ready``, ``bl_rsp_valid``, the AXI4 valid and ready outputs, ``preempt_ack`` and ``reg_ack`` are 0.
The first transfer may take place in the first cycle after the release. The minimum length of each reset
and what it does alone are given below.

========== ================= ===================================================================
Reset      Minimum length    What it does
========== ================= ===================================================================
rst_gpu_n  16 gpu_clk cycles Returns every gpu_clk unit to idle: no fragment in flight, operation
                             stopped, base working copies invalid, STATUS and SAVE_SIZE cleared. The tile content,
                             progress map and skip mask are not defined afterwards. It is also the
                             reset of the AXI4 port: the interconnect's ARESETn for this port must be
                             asserted with it, so no burst or response outlives it.
rst_reg_n  8 reg_clk cycles  Returns the register port to idle and clears the programmer's copies of
                             the base registers. The gpu_clk side, its base working copies and any
                             running operation are not affected.
========== ================= ===================================================================

The synchronizers assert at once, so the minimum lengths cover the clock-gate latch that reset forces open, the
deepest reset path through the pipelines, and the handshake of the register crossing (block specification,
section 4.3). A reset of the other
domain at the same time is allowed; each then behaves as stated.

9. Protocol model checking
==========================

The rules of sections 3.4, 4 and 7 that order and replay the tile's writes are model-checked: the drain on
``preempt_req``, the resume with the progress map and skip mask, the primitive marker, and the scoreboard's
ordering per quad. Two Murphi models in ``model/murphi/`` hold them at the smallest size at which requests
collide. ``make model`` runs them with Rumur; it is not part of CI or ``make test``.

9.1 Models
----------

The two models are listed below.

============== ================================================================ ===========================
Model          Content                                                          Size
============== ================================================================ ===========================
tilemem_msgs   Messages between core, block and software: read requests with    Two contexts and two save
               markers, read responses, retires, ``preempt_req`` and            areas. Context 0 draws two
               ``preempt_ack``, the drain, save and restore as whole            primitives over two quads
               operations, CTRL save and restore, SAVE_BASE and RESTORE_BASE    of two pixels (four
               writes with the held-write rule, the scoreboard entries with     fragments), context 1 one
               their current flag and skip copy, the progress map and the       primitive over the same
               skip mask. A message that the receiver's state does not expect   quads.
               is an error.
tilemem_pipe   ``tm_blend_rd``, ``tm_scoreboard``, ``tm_blend_wr``,             One context drawing two
               ``tm_progress`` and the phase, drain and handshake registers of  primitives over three
               ``tm_ctrl``, one rule firing per ``gpu_clk`` cycle, with the     quads of two pixels (five
               RTL's register names: the registered ready and request copies,   fragments), two scoreboard
               three read stages, the outstanding count and response buffer,    entries and two response
               the entries with the skip copy written one cycle after the       slots. Another context can
               allocation, the busy map, the registered free-entry pick, the    take the tile between the
               retire, mark and issue registers, the registered clear, the      save and the restore.
               map and skip arrays, and the two drained cycles that end a
               drain. Its only stalls are the RTL's: a hit, a full
               scoreboard, no response slot, the read hold, and a bank write
               waiting for a read.
============== ================================================================ ===========================

In the pipeline model the core chooses its inputs in every cycle: whether to present the next fragment,
which accepted fragment to retire (from the cycle after its acceptance), ``bl_rsp_ready``, and when to raise
``preempt_req`` or, after ``preempt_ack``, to withdraw and drop it. Every field that holds nothing (an empty
port, a free entry, a pipeline register without a fragment, an image not yet written) is undefined, so idle
states compare equal and a read of a stale value stops the run.

9.2 Properties
--------------

The properties are listed below by class. A pixel holds the set of primitives blended into it, so the data
properties count blends rather than compare values.

=================== =========================================================================== =========
Class               Property                                                                    Models
=================== =========================================================================== =========
Ownership           Fragments in flight belong to the tile's owner; no fragment is accepted     both
                    into or written to another context's tile; no fragment is in flight while
                    the tile is frozen
Ownership           A save never overwrites another context's image; a restore reads an image   msgs
                    that was written
Ownership           A context stops after ``preempt_ack`` with none of its fragments accepted   pipe
                    after its save
Data                No pixel is blended twice by one fragment; a pixel is skipped only when     both
                    its primitive already retired it; a finished draw holds each covered pixel
                    of each primitive once
Order               Same-pixel fragments are blended in primitive order                         both
Order               A read is issued after the write of its quad's previous fragment; one       pipe
                    entry per quad; the busy map mirrors the entries
Messages            No retire without a fragment in flight on its quad, no read response        both
                    without an accepted fragment, no register acknowledge that software does
                    not expect
Deadlock            ``preempt_req`` is acknowledged; every drain ends; the draws can finish     both
=================== =========================================================================== =========

Deadlock is checked in two ways. The verifiers are generated with ``--deadlock-detection stuck``, so a state
with no enabled rule is an error. The three deadlock properties are Rumur ``liveness`` properties: from every
reachable state, a state that satisfies the property must be reachable. This is a check of possibility, not
of progress under fairness: no reachable state rules out the acknowledge, the end of the drain or the end of
the draws, whatever the core, the bus and the software do afterwards. Each model also names the cases in
which requests meet as ``cover`` properties, and a cover that is never reached fails the run.

9.3 What the models leave out
-----------------------------

Both models leave out data values, AXI beats and bursts, compression, write, read and format errors (with the
map clear that ends such a restore and the read hold in its cycle), resets, clock gates and the branch enables on the ready outputs, status
reads, SAVE_SIZE, BAD_CMD, and the cycles of the register crossing (a register write is one message, taken
and then acknowledged). Quads, pixels, entries and response slots are cut from 256, 4, 64 and 3 to the sizes
of section 9.1.

The message model makes every block transition atomic, retires a fragment only after its read response,
and follows the switch sequence of section 4.4. The pipeline model takes one cycle for a save and one for a
restore, since the tile is frozen and no read is accepted during either. Its save base is always valid
(NO_BASE is in the message model), and it has neither the register port nor CTRL save. Both models ran well
inside the five-minute limit, so neither was cut further.

9.4 Results
-----------

The run below gave the figures: ``make model`` on 2026-12-24, Rumur 2025.02.02, verifiers compiled by gcc with
``-O2 -mcx16`` and run on two threads.

============== ================ =========== ============ ======
Model          Result           States      Rules fired  Time
============== ================ =========== ============ ======
tilemem_msgs   No error found   258,124     741,158      3.9 s
tilemem_pipe   No error found   15,771      81,560       1.4 s
============== ================ =========== ============ ======

Neither model found a fault in the rules of sections 3.4, 4 and 7 as the RTL implements them. Every cover was
reached. Among them are a read held on a quad in flight, for a response slot and by a full scoreboard, a
marker accepted with a fragment of an earlier primitive in flight and with a resumed fragment that carries
skip bits, a pixel dropped by its skip copy after the mask was cleared, a marker's clear and a retire's mark
in one cycle, a bank write delayed by a read, a read accepted in the cycle ``preempt_req`` is seen, a retire
taken two cycles after its read and before its response, ``preempt_req`` waiting for a restore and joining
a CTRL save, a CTRL save refused between the last B response and ``preempt_ack``, a preemption without a save
base, a base write held during an operation, and a replayed draw that finishes.

Each broken variant below is a patch in ``tests/cases/model/`` that changes one rule. ``make model`` fails
unless the run of each reports the property named in its first line.

================================ ========================================== ======= ==========================
Case                             Rule broken                                Review  Property reported
================================ ========================================== ======= ==========================
msgs_s1_skip_copy,               The retire reads the live skip mask, not   S1      Pixel blended twice by one
pipe_s1_skip_copy                the entry's skip copy                              fragment
msgs_s2_skip_not_cleared,        The marker clears the progress map but     S2      Pixel skipped although its
pipe_s2_skip_not_cleared         not the skip mask, so a skip bit outlives          primitive had not retired
                                 its primitive                                      it
msgs_s3_ready_during_ack         ``bl_rd_ready`` can rise after the save    S3      Fragments in flight belong
                                 while ``preempt_ack`` is high                      to the tile's owner
pipe_s3_ready_during_ack         The same                                   S3      Context stopped with a
                                                                                    fragment accepted after
                                                                                    its save
msgs_save_base_after_restore     Software writes SAVE_BASE after the CTRL   --      Save overwrites another
                                 restore                                            context's image
msgs_preempt_between_contexts    ``preempt_req`` is raised between two      --      Save overwrites another
                                 contexts                                           context's image
================================ ========================================== ======= ==========================

9.5 Decisions
-------------

The models needed the following rules, which the sections named now state.

* A retire may be presented from the cycle after its read's acceptance, before or after the response
  (sections 3.3 and 7). The RTL writes the skip copy one cycle after the allocation, and the earliest retire
  lookup comes one cycle later. The pipeline model lets the core retire at that earliest point and reached it.
* The core withdraws a held read request in any cycle while ``preempt_ack`` is high, at the latest when it
  drops ``preempt_req`` (section 4.2). Because ``bl_rd_ready`` stays 0 until ``preempt_req`` falls, no
  withdrawal delay lets the request in; the S3 variants show that a ready rising while ``preempt_ack`` is high
  does.
* A stopped context goes on where it stopped only if no other context has used the tile; otherwise it is
  restored and replayed from the last primitive whose marker was accepted (section 4.2).
* SAVE_BASE is written before the CTRL write that starts a restore, and ``preempt_req`` is raised only while
  a context runs on the tile or is restored to it (section 4.4). The two cases above fail without either.
* A switch waits for STATUS.busy to read 0 (section 4.4). The first run of the message model stopped on a CTRL
  save written before a preemption, taken after the handshake and still running when the next context
  started.

The order is free where the models let requests meet without a rule: retires of different quads may come in
any order against each other and against read requests, and the two base writes of a switch may come in
either order. Every order explored ended with the same tile, as the finished-draw property requires.
