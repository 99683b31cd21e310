==================
Debander Interface
==================

.. sectnum::
   :suffix: .

Design
======

The debander has a pixel input on the west edge, a pixel output on the east
edge, and an AXI4-Lite register port, clock, resets and scan pins on the south
edge. The pixel ports and reg_clk_phase run on clk. The AXI4-Lite port runs on
reg_clk, the divided clock made inside the block, whose phase is given at the
reg_clk_phase port. The function, the raster rules and the delay are given in
*Debander Specification*.

Ports
=====

The following table lists every port. Budgets apply in the func mode and are
the largest input or output delay against the clock named, with 0 as the
smallest. Every input is driven by a BUFx4_ASAP7_75t_L and every output is
loaded with 5 fF. In the shift and capture modes every port except clk has a
budget of 1.5 ns against clk.

======================  ===  =====  ========  =====  ======================
Port                    Dir  Width  Clock     Edge   Budget
======================  ===  =====  ========  =====  ======================
clk                     in   1      --        South  period 701 ps
rst_n                   in   1      async     South  280 ps in, to clk
s_axi_aresetn           in   1      async     South  280 ps in, to clk
reg_clk_phase           out  1      clk       South  315 ps out
pix_in_y                in   10     clk       West   280 ps in
pix_in_c                in   10     clk       West   280 ps in
pix_in_de               in   1      clk       West   280 ps in
pix_in_line_start       in   1      clk       West   280 ps in
pix_in_frame_start      in   1      clk       West   280 ps in
pix_out_y               out  12     clk       East   315 ps out
pix_out_c               out  12     clk       East   315 ps out
pix_out_de              out  1      clk       East   315 ps out
pix_out_line_start      out  1      clk       East   315 ps out
pix_out_frame_start     out  1      clk       East   315 ps out
s_axi_awaddr            in   12     reg_clk   South  770 ps in
s_axi_awvalid           in   1      reg_clk   South  770 ps in
s_axi_awready           out  1      reg_clk   South  770 ps out
s_axi_wdata             in   32     reg_clk   South  770 ps in
s_axi_wstrb             in   4      reg_clk   South  770 ps in
s_axi_wvalid            in   1      reg_clk   South  770 ps in
s_axi_wready            out  1      reg_clk   South  770 ps out
s_axi_bresp             out  2      reg_clk   South  770 ps out
s_axi_bvalid            out  1      reg_clk   South  770 ps out
s_axi_bready            in   1      reg_clk   South  770 ps in
s_axi_araddr            in   12     reg_clk   South  770 ps in
s_axi_arvalid           in   1      reg_clk   South  770 ps in
s_axi_arready           out  1      reg_clk   South  770 ps out
s_axi_rdata             out  32     reg_clk   South  770 ps out
s_axi_rresp             out  2      reg_clk   South  770 ps out
s_axi_rvalid            out  1      reg_clk   South  770 ps out
s_axi_rready            in   1      reg_clk   South  770 ps in
scan_in                 in   16     clk       South  280 ps in
scan_out                out  16     clk       South  315 ps out
scan_en                 in   1      --        South  constant in func
scan_mode               in   1      --        South  constant in func
======================  ===  =====  ========  =====  ======================

The pixel ports follow the raster rules and the output timing of the
specification. Every pix_out port is 0 outside output pixels, and pix_out_y
and pix_out_c are 0 whenever pix_out_de is 0. scan_out is tied low in the RTL
and is driven by the scan chains after stitching.

Clocks and Resets at the Ports
==============================

reg_clk rises on every other clk rising edge, and reg_clk_phase is high in the
clk cycle that ends on a reg_clk rising edge. A master on clk samples the AXI
outputs and changes the AXI inputs only on clk edges that end a cycle in which
reg_clk_phase is high. reg_clk_phase is low, and reg_clk is stopped, while the
core is in reset.

Both reset pins are asynchronous and active low. Each is synchronized by two
flops on clk, so assertion and release act from a fixed number of clk edges
after the first clk edge that samples the pin. The following table gives the
port outcome of each reset.

===============  ===========================================================
Reset            Outcome at the ports
===============  ===========================================================
rst_n            The frame in progress is abandoned, every pix_out port is 0
                 and reg_clk_phase is low. Every AXI VALID and READY output
                 is low and no AXI transfer completes. STATUS and FRAME_SIZE
                 read 0 afterwards. The registers keep their values
s_axi_aresetn    Every AXI VALID and READY output is low and no transfer
                 completes. The registers return to their reset values. No
                 frame start is accepted until the AXI reset hold clears. A
                 frame in progress continues with its own copy of the
                 registers, and STATUS and FRAME_SIZE keep their values
===============  ===========================================================

The AXI VALID and READY outputs are masked by a clk flop that changes only on
clk edges on which reg_clk rises, or while the core is in reset. After
s_axi_aresetn falls, a master on reg_clk therefore sees them low from the
first reg_clk edge after the synchronized reset, within a range of one reg_clk
cycle that depends on where the pin falls against reg_clk. The hold that
masks them clears two reg_clk rising edges after both synchronized resets are
released, and the mask opens on a later reg_clk edge.

The following table gives the exact latencies. Edge 0 is the first clk
rising edge that samples the reset pin at its new level, and a reg edge is a
clk rising edge on which reg_clk also rises. A first handshake is that of an
access whose VALID inputs rise on the first reg edge at or after edge 0,
which is edge 3 after rst_n alone.

==========================================  ===========================================
Event                                       Outcome at the ports
==========================================  ===========================================
rst_n falls                                 reg_clk_phase low from edge 2, and the last
                                            reg edge is edge 1 or 2. Every AXI VALID and
                                            READY low from edge 2. Every pix_out port 0
                                            from edge 3, and as if the frame had
                                            continued before it.
s_axi_aresetn falls, core running           Every AXI VALID and READY low from the first
                                            reg edge at or after edge 2 (edge 2 or 3). A
                                            frame start sampled before that reg edge is
                                            accepted and continues with its own copy,
                                            as for s_axi_aresetn alone in mid-frame.
                                            One sampled on that edge or later is
                                            ignored until the hold clears.
s_axi_aresetn rises, core running           First handshake on edge 8 or 9. Frame starts
                                            accepted from edge 4 or 5 (the second reg
                                            edge at or after edge 2).
Both released on one edge, or rst_n last    First handshake on edge 9. Frame starts
                                            accepted from edge 5.
rst_n rises alone                           reg_clk_phase high from edge 2, and the first
                                            reg edge is edge 3. Every AXI VALID and READY
                                            low until edge 5, and no BVALID or RVALID
                                            before a new handshake. A write taken on the
                                            last reg edge before the reset is applied on
                                            edge 3 with no response. First handshake on
                                            edge 7. A frame start sampled on edge 1 or
                                            later is accepted, one sampled on edge 0 is
                                            ignored.
==========================================  ===========================================

An access presented later than the first reg edge completes two reg edges
after it is presented, as in normal operation. An access presented while
s_axi_aresetn is low or the hold is set is held with READY low. It is not
refused, and completes on the first handshake edge.

Modes are selected by scan_mode and scan_en as the specification gives. Both
pins must be held at 0 in the func mode.

AXI4-Lite Port
==============

The port is an AXI4-Lite slave with 12-bit byte addresses and 32-bit data. It
takes one write and one read at a time, and the two channels work
independently. All statements below count reg_clk rising edges. A transfer
completes on the edge after its address handshake: a write is applied to the
register on that edge, and a read takes its data on it.

Write Channel
-------------

AWREADY and WREADY rise together in the cycle after an edge at which AWVALID
and WVALID are both high and the slave holds no write. They are high for that
one cycle, so AW and W complete on the same edge, and the order in which the
master raises AWVALID and WVALID is free. The register is written on the next
edge, and BVALID is high from the cycle after that until an edge at which
BREADY is high. The slave holds a write from its handshake edge to the edge
at which BVALID and BREADY are both high, that edge included.

Read Channel
------------

ARREADY rises for one cycle in the cycle after an edge at which ARVALID is
high and the slave holds no read. The read data are taken on the edge after
the handshake. RVALID and RDATA are valid from the cycle after it until an edge at
which RREADY is high, and RDATA has no meaning while RVALID is low. The slave
holds a read from its handshake edge to the edge at which RVALID and RREADY
are both high, that edge included.

Responses and Decoding
----------------------

BRESP and RRESP are always OKAY (0). Address bits [1:0] are ignored, so every
address selects a whole register. WSTRB is honoured bytewise, and a write with
WSTRB 0 changes nothing but is answered. A write to an unmapped address or to
a read-only field is ignored. A read of an unmapped address returns 0, and
unused bits read 0.

Registers
=========

The registers sit in the reg_clk domain, except for STATUS and FRAME_SIZE,
which are read from clk flops through a synchronous crossing. The following
table gives the register map, with n the level from 0 to PYRAMID_LEVELS-1.

===============  ================  =======  ===================================  ============
Address          Name              Access   Fields                               Reset
===============  ================  =======  ===================================  ============
0x000            CONTROL           RW       [0] ENABLE,                          0x0000_0071
                                            [6:4] LEVEL_ENABLE, bit n for
                                            level n
0x004            STATUS            RW1C,    [0] RASTER_ERROR, sticky, write 1    0x0000_0000
                                   RO       clears; [1] FRAME_ACTIVE;
                                            [6:4] ERROR_CODE
0x008            FRAME_SIZE        RO       [11:0] W, [27:16] H                  0x0000_0000
0x00C            CAPABILITY        RO       [3:0] PYRAMID_LEVELS,                0x0000_0103
                                            [8] SPLIT, 0 before revision 1.1
0x010            SPLIT             RW       [11:0] COLUMN, [16] ENABLE,          0x0000_0000
                                            [17] SIDE, from revision 1.1
0x100 + 0x10 n   LEVELn_STRENGTH   RW       [4:0] STRENGTH_Y, [12:8] STRENGTH_C  0x0000_1010
0x104 + 0x10 n   LEVELn_THRESHOLD  RW       [11:0] STEP, [31:16] EDGE            0x0100_0008
0x108 + 0x10 n   LEVELn_CURVE      RW       entry s at [4s+3:4s], s = 0..7       0xFFEC_8420
===============  ================  =======  ===================================  ============

The RW registers are reset by s_axi_aresetn only, and STATUS and FRAME_SIZE
by rst_n only.

CONTROL.ENABLE at 0 sets every blend weight to 0, so the output equals 4 G0.
LEVEL_ENABLE bit n at 0 does the same for level n alone.

SPLIT, added in revision 1.1, shows the unprocessed picture on one side of a
vertical line, for a split-screen demonstration. With SPLIT.ENABLE at 1 and
SIDE at 0, every output pixel in a column x >= COLUMN is exactly what
CONTROL.ENABLE at 0 gives there (pix_out_y is 4 G0 of the Y sample and
pix_out_c is 4 G0 of the Cb or Cr sample of that pixel), and every pixel in a
column x < COLUMN is as in revision 1.0. With SIDE at 1 the columns x < COLUMN
are the unprocessed ones. COLUMN = 0 with SIDE = 0 therefore leaves the whole
frame unprocessed, and COLUMN >= W with SIDE = 0 the whole frame processed.
With SPLIT.ENABLE at 0 the output is that of revision 1.0 bit for bit. SPLIT
changes neither the flags nor the delay, and where CONTROL.ENABLE is 0 the
whole frame is unprocessed whatever SPLIT holds. CAPABILITY bit 8 reads 1 in
revision 1.1, so that software can tell it from 1.0, whose SPLIT address reads
0 and ignores writes.

STATUS.RASTER_ERROR is set by any raster error and cleared by writing 1 to
bit 0. STATUS.ERROR_CODE gives the code of the last raster error (0 for none)
and is not cleared by the write. STATUS.FRAME_ACTIVE is high while a frame
is in progress or flushing. FRAME_SIZE gives W and H of the last frame that
ended normally.

Each field of STATUS and FRAME_SIZE changes on the clk edge after the one that
samples its cause (the accepted frame start, the offending input, or the first
expected line start that does not come, which ends the frame), except that
FRAME_ACTIVE falls on the edge after the first one that can sample an accepted
frame start after the flush, and after an abort on the second edge after the
one that samples the offending input.

The configuration shadow copies every RW field on the clk edge that samples an
accepted frame start, and the frame uses the copies until it has flushed. A
register write therefore takes effect at the next accepted frame start.

Hazards
=======

This section gives the outcome at the ports wherever two events can meet on one
address, register or resource, or states that their order is free. Line
periods, error codes and e are as defined in the specification.

Resets
------

The following table gives the outcomes of the resets.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome at the ports
   * - rst_n alone in mid-frame
     - Outputs become 0 as in section 3 and stay 0 until the output of the next accepted frame. No error is recorded. Registers keep their values.
   * - rst_n alone during an AXI transfer
     - The AXI master is reset with the block (*Debander Integration Notes*, section 3). Every AXI VALID and READY output is low from edge 2 of rst_n, and a handshake is taken on the last reg edge (edge 1 or 2) only if the master still drives VALID on it. A write taken before that edge is applied by it. A write taken on it is applied on edge 3 of the release, so a frame start sampled on edge 1, 2 or 3 uses the value from before that write. Pending responses and read data are dropped, a request not yet taken is lost, and no BVALID or RVALID follows the release. The registers keep their values.
   * - s_axi_aresetn alone in mid-frame
     - The frame completes with its copied registers, and its output is unchanged. STATUS and FRAME_SIZE keep their values. The next frame start is accepted only after the hold clears, and it copies the reset values together with every write completed after the hold cleared.
   * - s_axi_aresetn alone during a transfer
     - The transfer is discarded. A write that completed before the reset is lost with the other register values.
   * - s_axi_aresetn inside rst_n
     - The AXI reset takes effect when reg_clk restarts, and the hold clears two reg_clk edges after both resets are released.
   * - Order of release of the two resets
     - Free. The outcome depends only on the later release.
   * - Access in the first cycle after a reset ends
     - The master waits for READY, which rises after the mask opens. The transfer then completes normally, and a write after an AXI reset lands on the reset values.
   * - Frame start in the first cycles after a reset ends
     - Ignored without error while the core is in reset or the hold is set. Each later line start of that frame then gives code 6 and the rest of its de run code 1, so ERROR_CODE reads 1 after such a frame. The next accepted frame start is processed.
   * - First frame after a combined reset
     - Uses the reset values of the registers, because no frame start is accepted while the hold is set.
   * - Error flags after each reset
     - rst_n clears STATUS and FRAME_SIZE. s_axi_aresetn leaves them unchanged.
   * - s_axi_aresetn alone with SPLIT set
     - SPLIT reads 0 from the release on. A frame in progress keeps its split until it has flushed, and the next accepted frame start copies the reset value, so that frame has no split.
   * - rst_n alone with SPLIT set
     - SPLIT keeps its value, and the outputs are 0 as for any core reset. The next accepted frame start copies SPLIT again, so that frame has the split as set. The one exception is that of every RW field: a write applied on the last reg edge before the reset applies only from the second frame when the first frame start is sampled on edge 1 of the release.

Register Accesses
-----------------

The following table gives the outcomes of register accesses that meet.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome at the ports
   * - Write completing on the clk edge that samples an accepted frame start
     - The shadow copies the value before the write, and the write applies from the next frame.
   * - Write completing on an edge before the one that samples the frame start
     - The write applies to that frame. After rst_n alone there is one exception, because reg_clk stops. For a write applied on the last reg edge before the reset, a frame start sampled on edge 1 of the release uses the values from before that write, and one sampled on edge 2 or later uses the new ones.
   * - Read and write of one address completing on one edge
     - The read returns the value before the write.
   * - Order of the read and write channels
     - Free. Each channel keeps its own order, with one transfer outstanding.
   * - Read of STATUS or FRAME_SIZE completing on the clk edge on which the field changes
     - The read returns the value before that edge.
   * - Write 1 to RASTER_ERROR
     - The clear acts on the one clk edge that follows the completing edge. An error sampled at the pins on the completing edge or later is kept, and ERROR_CODE keeps its value.
   * - Write to STATUS with WSTRB[0] low, or with bit 0 at 0
     - Nothing is cleared.
   * - Write to FRAME_SIZE or CAPABILITY
     - Ignored, and answered with OKAY.
   * - Write while a frame is active
     - The frame keeps its copies, and the value applies from the next frame.
   * - Write to SPLIT in mid-frame
     - The frame keeps its split, and the new COLUMN, ENABLE and SIDE apply together from the next accepted frame start, from its first output pixel on.
   * - Write to SPLIT completing on the clk edge that samples an accepted frame start
     - As for every RW register, the shadow copies the value before the write, and the write applies from the frame after.

Raster
------

The following table gives the outcomes of raster faults. Every error sets
STATUS.RASTER_ERROR and ERROR_CODE, and an abort makes every pix_out port 0
from edge e + 2 until the output of the next accepted frame.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome at the ports
   * - frame_start with line_start in mid-line
     - Code 2, abort. The frame start is not accepted, so each later line start of that frame gives code 6 and the rest of its de run code 1.
   * - frame_start without line_start
     - Code 1 while idle, with no abort. Code 2 and abort while a frame is
       active or flushing.
   * - frame_start before the previous frame has flushed (vertical blanking below 13 lines)
     - Code 2, abort of the flushing frame, whose remaining output rows are lost. The frame start is not accepted.
   * - Missing frame_start while idle
     - Code 6 at every line start and code 1 for the rest of each de run, with no abort. The outputs stay 0.
   * - Missing frame_start with the line at the expected line start
     - Taken as the next line of the frame in progress.
   * - de without line_start, or frame_start, at the expected line start of line 2 or later
     - With de alone, the frame ends with its lines so far and FRAME_SIZE takes them, and code 1 then aborts its flush. A frame_start, with or without line_start, gives code 2 and aborts the frame, which does not end, so FRAME_SIZE keeps its value.
   * - Line 1 earlier than W + 320 after line 0 (horizontal blanking below 320)
     - Code 2, abort.
   * - Later line not exactly L after the previous one
     - Code 2, abort.
   * - Line longer than W pixels (3840 on line 0)
     - Code 4, abort, in the first cycle in which de is still high after them.
   * - de gap inside a line
     - Code 3, abort.
   * - Line 0 width not a multiple of 120, or below 240
     - Code 5, abort, in the cycle in which de falls.
   * - No line 1 within 8191 clocks
     - Code 5, abort, in the cycle 8191 clocks after the start of line 0.
   * - Line 2160 starts
     - Code 4, abort.
   * - Two conditions in one cycle
     - Code 2 if it is among them, otherwise the lowest code.
   * - Change of raster between frames
     - Each frame is measured anew. The previous frame flushes with its own line period, and FRAME_SIZE changes when the new frame ends.

Frame Edges
-----------

The top, bottom, left and right edges of every level and the first lines after
a frame start follow the edge rule of the specification, which replicates the
first and last sample and row. A frame of 2 lines and a line of 240 pixels are
legal and give bit-exact output by the same rule.

Review Findings
---------------

The following table gives the port outcome for each finding of the design
review.

=====  ========================================================================
No.    Outcome at the ports
=====  ========================================================================
R1     Every output row carries its coarse term, on even and odd lines alike,
       and matches the reference model bit for bit
R2     After an AXI reset inside a core reset, every AXI output is defined and
       the registers hold their reset values once the hold clears
R3     Level-2 rows are never overwritten before they are read, so the output
       matches the reference model
R4     Level-1 and level-2 writes in channel 7 never collide, so the output
       matches the reference model
R5     None. It is a timing matter of the level-0 write bus
R6     None. It is a floorplan matter
R7     None. It is a power grid matter
R8     The expansion is co-sited with the reduce, as the specification gives,
       and the last sample of a row or plane is replicated
R9     The output matches the reference model at the minimum horizontal
       blanking of 320 clocks
R10    The AXI VALID and READY outputs fall with the latency of section 3. The
       master must be reset with the block
=====  ========================================================================

Two-Level Derivative
====================

Release 1.2 is the block built with PYRAMID_LEVELS = 2 and the function of
revision 1.1. Its ports are those of section 2, with the same names, widths,
directions, clocks, edges and budgets. The following table gives what differs
at the registers and in the timing at the ports.

==========================  ========================  ==========================
Item                        Revision 1.1              Release 1.2
==========================  ========================  ==========================
CAPABILITY                  0x0000_0103               0x0000_0102
LEVEL2_STRENGTH,            RW as in section 5        Unmapped. Reads return 0,
LEVEL2_THRESHOLD,                                     and writes are ignored and
LEVEL2_CURVE (0x120 to                                answered with OKAY
0x128)
CONTROL bit 6               LEVEL_ENABLE of level 2   Holds its value (1 after
                                                      reset) with no effect
Output delay                13 L + P                  5 L + P
Minimum vertical blanking   13 line periods           5 line periods
SPLIT                       As in section 5           The same
==========================  ========================  ==========================

CONTROL therefore still resets to 0x0000_0071. P is 144 clocks in both, and
the output delay is 5.1125 line periods at L = 1280. Frame starts must be at
least (H + 5) L clocks apart, and a frame start that comes earlier gives code
2 and aborts the flushing frame, as the raster table of section 6 gives for
vertical blanking below 13 lines in revision 1.1. The other hazard rows of
section 6 apply to the derivative as written. Findings R3 and R4 concern the
level-2 store, which the derivative does not have.

165 Hz Speed Grade
==================

Release 1.4 adds the block at a 612 ps clock for a 165 Hz panel on the same
4400 x 2250 raster. Its ports, registers, CAPABILITY value (0x0000_0103),
hazards, latencies in clocks and output delay (13 L + P, P = 144 clocks) are
those of revision 1.1. The following table gives the timing at the ports
that differs from section 2. Every budget counts from the mean clock
arrival at the registers behind the ports, as in section 3.

========================================  ==================  ==================
Item                                      Revision 1.1        Speed grade
========================================  ==================  ==================
clk period                                701 ps              612 ps
reg_clk period                            1,403 ps            1,224 ps
pix_in_*, input delay                     280 ps              245 ps
pix_out_*, reg_clk_phase, output delay    315 ps              275 ps
s_axi_*, input and output delay           770 ps              672 ps
rst_n, s_axi_aresetn, input delay         280 ps              245 ps
rst_n, s_axi_aresetn, bound to the        500 ps              465 ps
first synchronizer stage
scan ports in the func mode               280 ps in, 315 out  245 ps in, 275 out
Test modes                                5 ns, 1.5 ns        5 ns, 1.5 ns
                                          budgets             budgets
========================================  ==================  ==================

The AXI4-Lite transfers take the same number of reg_clk cycles as in section
4, so at 1,224 ps a register access takes 87% of the time that it takes in
revision 1.1.

Revision 1.5 of the Speed Grade
===============================

Revision 1.5 is the 165 Hz speed grade with an output clamp to the narrow
video range, made in the metal layers alone. Its ports, flags, delay and
timing at the ports in clocks are those of section 8. The following table
gives the register fields that differ.

=================  ==================  ==================  ===================================
Field              Speed grade 1.4     Revision 1.5        Meaning
=================  ==================  ==================  ===================================
CONTROL[8] CLAMP   Reads 0, ignored    RW, reset 0         Clamp the output to the narrow range
CAPABILITY         0x0000_0103         0x0000_0303         Bit 9 reads 1 in revision 1.5
=================  ==================  ==================  ===================================

CLAMP is reset by s_axi_aresetn, written through byte lane 1 (WSTRB[1]) and
copied by the configuration shadow at each accepted frame start, as every RW
field. CONTROL therefore still resets to 0x0000_0071. With the frame's copy of
CLAMP at 1, every output pixel (pix_out_de at 1) is limited after the blend
and the split selection, so that the unprocessed side of a split and a frame
with CONTROL.ENABLE at 0 are limited too. The following table gives the
limits.

==========  ===========  ===========
Port        Lowest code  Highest code
==========  ===========  ===========
pix_out_y   256          3,760
pix_out_c   256          3,840
==========  ===========  ===========

A code below the lowest is replaced by the lowest, a code above the highest by
the highest, and every other code passes unchanged. pix_out_c takes the same
limits for Cb and Cr. Outside output pixels every pix_out port stays 0 with
CLAMP at 1, so blanking is never raised to 256. With the copy of CLAMP at 0
the output is that of revision 1.1 bit for bit. CLAMP changes neither the
flags nor the delay.

The following table gives the hazard rows of CLAMP. Every other row of
section 6 applies to revision 1.5 as written.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome at the ports
   * - Write to CLAMP in mid-frame
     - The frame keeps its copy, and the new value applies from the first output pixel of the next accepted frame.
   * - Write to CLAMP completing on the clk edge that samples an accepted frame start
     - As for every RW field, the shadow copies the value before the write, and the write applies from the frame after.
   * - Write to CONTROL with WSTRB[1] low
     - CLAMP keeps its value, and ENABLE and LEVEL_ENABLE are written as the strobe of byte lane 0 says.
   * - s_axi_aresetn alone with CLAMP set
     - CLAMP reads 0 from the release on. A frame in progress keeps its clamp until it has flushed, and the next accepted frame start copies the reset value, so that frame is not clamped.
   * - rst_n alone with CLAMP set
     - CLAMP keeps its value, and the outputs are 0 as for any core reset, not 256. The next accepted frame start copies CLAMP again, so that frame is clamped, with the exception of every RW field given for SPLIT in section 6.
   * - Access in the first cycle after each reset ends
     - As in section 6. A read of CONTROL after an AXI reset returns 0x0000_0071, and a write of CLAMP then lands on the reset values.
   * - Output pixel with CONTROL.ENABLE at 0, or on the unprocessed side of a split
     - Clamped as any other output pixel, since the clamp follows the split selection.

Revision History
================

The following table lists the revisions of this description.

========  ===============================================================
Revision  Change
========  ===============================================================
1.0       The ports, registers and hazards of release 1.0
1.1       The SPLIT register and CAPABILITY bit 8, with their hazard rows
1.2       The two-level derivative, with its CAPABILITY value, unmapped
          level-2 registers, delay and vertical blanking
1.4       The 165 Hz speed grade, with its clock periods and port budgets
1.5       CONTROL.CLAMP and CAPABILITY bit 9 of revision 1.5, with their
          hazard rows
========  ===============================================================
