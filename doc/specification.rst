======================
Debander Specification
======================

.. sectnum::
   :suffix: .

Design
======

The debander removes false contours from the video of a 4K television
processor. It sits in the panel-rate pipe between the upscaler and the HDR
tone mapper, and receives one 4:2:2 pixel (10-bit Y, 10-bit Cb or Cr) per
clock with data-enable, line-start and frame-start flags. There is no
backpressure. The panel raster is 4400 x 2250 clocks at 144 Hz, so the core
clock is the 1.4256 GHz pixel clock (701 ps).

The block builds a three-level Gaussian pyramid of every frame. At each level a
band detector scores runs of small same-sign code steps, and an edge mask
protects real detail. The coarsest level is smoothed, and each coarse result is
expanded 2:1 and blended into the next finer level under the mask. The output
is 12-bit Y and C with the input flags, after a constant delay of 13 line
periods plus a fixed number of clocks. Strengths, thresholds and blend curves
per level are held in registers behind an AXI4-Lite port, which are described
in *Debander Interface*.

The block is hardened flat in ASAP7 as a 3:1 strip with 28 single-port SRAM
macros (fakeram7_256x256). The frame-rate converter lies to its north and the
panel overdrive block to its south. Pixels enter on the west edge and leave on
the east edge.

Formats and Planes
==================

The input frame G0 has W active pixels per line and H lines. Column x of the
chroma input holds Cb for even x and Cr for odd x. Level n of the pyramid has
width Wn and height Hn, as given below.

=====  ============  ===============  =========  ===============
Level  Width         Height           Values     Working value
=====  ============  ===============  =========  ===============
0      W0 = W        H0 = H           10 bit     g = 4 G0
1      W1 = W / 2    H1 = ceil(H/2)   12 bit     G1
2      W2 = W / 4    H2 = ceil(H1/2)  12 bit     G2
=====  ============  ===============  =========  ===============

Every level has a Y plane and a C column stream of Wn columns. Cb and Cr are
separate planes of Wn/2 samples per row. Plane index m of Cb lies at column
2m, and plane index m of Cr at column 2m+1. All filters work on planes, so the
horizontal neighbour of a sample is column +-1 in Y and column +-2 (plane
index +-1) in C. The detector, mask and blend of level n work on the working
values of that level, which are all on the 12-bit scale.

Function
========

All operations are integer and bit exact. In the formulas, s(r, m) is the
working value of one plane at row r and plane index m, and ``>>`` is an
arithmetic shift right (floor). A division written with / in a row or index
expression rounds down.

Reduce
------

Each coarse level is a separable 5-tap binomial low-pass with 2:1 decimation,
and coarse sample m is co-sited with fine sample 2m. With w = [1 4 6 4 1]::

   S(j, m) = sum over a, b in -2..2 of  w(a) w(b) G(n)(2j+a, 2m+b)

   G1(j, m) = (S + 32)  >> 6      from the 10-bit G0
   G2(k, m) = (S + 128) >> 8      from the 12-bit G1

The kernel sums to 256, so G1 is G0 on the 12-bit scale and G2 keeps it.
Coarse column i of the C stream is Cb plane index i/2 for even i and Cr plane
index (i-1)/2 for odd i.

Band Detector
-------------

The detector at sample (r, m) of a plane counts ten code steps: eight
horizontal steps over plane indices m-4 to m+4 and two vertical steps over
rows r-1 to r+1::

   d(k) = s(r, m-3+k) - s(r, m-4+k)        k = 0..7
   d(8) = s(r, m)     - s(r-1, m)
   d(9) = s(r+1, m)   - s(r, m)

With T the STEP threshold of the level, a step is flat if d = 0, small if
1 <= abs(d) <= T and large if abs(d) > T. Over the ten steps, n_large counts
the large steps, n_pos the small positive and n_neg the small negative ones::

   score = max(0, 7 - 4 n_large - 2 min(n_pos, n_neg))       range 0..7

Edge Mask
---------

The mask applies a Sobel operator to the 3 x 3 neighbourhood of the sample in
its plane::

   gx = (s(r-1,m+1) + 2 s(r,m+1) + s(r+1,m+1)) - (s(r-1,m-1) + 2 s(r,m-1) + s(r+1,m-1))
   gy = (s(r+1,m-1) + 2 s(r+1,m) + s(r+1,m+1)) - (s(r-1,m-1) + 2 s(r-1,m) + s(r-1,m+1))

   edge = (abs(gx) + abs(gy)) > E

E is the EDGE threshold of the level.

Weight and Blend
----------------

The blend weight a of a sample comes from its own score and mask at its own
level. STRENGTH is STRENGTH_Y for the Y plane and STRENGTH_C for Cb and Cr,
and CURVE is the 8-entry curve of the level::

   a = 0                                            if edge, or the level is
                                                    disabled, or ENABLE = 0
   a = (CURVE[score] * min(STRENGTH, 16)) >> 4      otherwise, range 0..15

   blend(g, t) = (16 g + a (t - g) + 8) >> 4        signed

The result lies between g and t, so it is never clipped.

Targets and Output
------------------

Each level blends its own working value towards a target. The three targets
are built from the coarsest level upwards::

   level 2   t  = (sum of [1 2 1] x [1 2 1] over the 3 x 3 of G2 + 8) >> 4
             O2 = blend(G2, t)

   level 1   t  = expand(O2)
             O1 = blend(G1, t)
             S1(j, m) = (O1(j, m-1) + 2 O1(j, m) + O1(j, m+1) + 2) >> 2

   level 0   t  = expand(S1)
             O0 = blend(4 G0, t)

pix_out_y at column x is O0 of the Y plane, and pix_out_c at column x is O0 of
Cb plane index x/2 for even x and of Cr plane index (x-1)/2 for odd x. When a
level is disabled its weight is 0, so its result equals its working value.

Expansion
---------

The expansion is the fixed-point bilinear interpolation of *Real-Time Image
Resizing Hardware Accelerator for Object Detection Algorithms* (Section II.C.1,
Figure 2) at a factor of one half, with row and plane indices counted from 0.
It works per plane. For fine row y and fine plane index p, with C the coarse
plane::

   y0 = y >> 1        y1 = y0 + 1 if y is odd, else y0
   p0 = p >> 1        p1 = p0 + 1 if p is odd, else p0
   (y1 and p1 clamped to the coarse plane)

   expand(y, p) = (C(y0,p0) + C(y0,p1) + C(y1,p0) + C(y1,p1)) >> 2

The result is the co-sited coarse sample, the floor of the mean of two, or the
floor of the mean of four. Indices start at 0 because the reduce places
coarse sample m on fine sample 2m. Counting from 1, as Figure 2 does, would put
coarse sample m on fine sample 2m-1 and read one sample past the end of the
line. The later phase would also need 18 level-0 lines and 9 level-1 lines,
which the 28 macros do not hold.

Edge Rule
---------

Every window is clamped to its plane. Rows are clamped to [0, Hn-1] and plane
indices to [0, Nn-1], where Nn is Wn for Y and Wn/2 for Cb and Cr. This
replicates the first and last sample and row of the plane. The rule covers the
top, bottom, left and right edges of every level and the first lines after a
frame start. A live row that does not exist is handled in the same way, as
section 4 describes.

Line Timing and Delay
=====================

Line time t counts from 0 at line 0 of the frame. Input row t, if present,
arrives and is written to the level-0 store in line time t. Each line time
produces at most one row of each result, as shown in the following table. A
row that is listed as live is produced in the same line time and is taken
directly from its producer. Rows are clamped to their level, and a live row
that does not exist is replaced by the clamped stored row. A row of a level
that does not exist is not produced.

=================  ==============  ===================================================
Result             Line time       Rows read (live row last)
=================  ==============  ===================================================
G1 row j           2j + 2          G0 rows 2j-2 to 2j+1, live G0 row 2j+2
G2 row k           4k + 6          G1 rows 2k-2 to 2k+1, live G1 row 2k+2
O2 row k           4k + 10         G2 rows k-1 and k, live G2 row k+1
O1 and S1 row j    2j + 12         G1 rows j-1 to j+1, O2 row j/2 stored, and for
                                   odd j live O2 row (j+1)/2
O0 row y           y + 13          G0 rows y-1 to y+1, S1 row y/2 stored, and for
                                   odd y live S1 row (y+1)/2
=================  ==============  ===================================================

The vertical delay is set by the longest chain, which ends at output row
y = 4k+1. That row needs live S1 row 2k+1, which needs live O2 row k+1, which
needs live G2 row k+2, which needs live G1 row 2k+6, which needs input row
4k+14. Every stage of the chain therefore works on a live row in line time
y+13, and no earlier line time can produce O0 row y. Even rows are held back to
the line time of the following odd row, so the delay is 13 line periods for
every row. The oldest G0 row still read is row t-14, so 15 rows are live in
any line time and the 16-slot level-0 store holds them.

Within a line time every pipeline works on the live row and finishes before
the next line tick. Output pixel x of row y appears P clocks after input pixel
x of the line time, where P is the horizontal latency of the datapath. The
horizontal latency is fixed by the pipeline:

   P = 144 clocks

P is the sum of the stage latencies along the chain of the line time 4k+10.
The following table gives, for each stream, the column c of the line time in
which its column 0 is first present (c = 0 is the line tick, one clock after
the pins' register has taken the first pixel). The output register adds the
last clock.

==============================================  =====  ======================
Stream                                          c      Latency of the step
==============================================  =====  ======================
Live G0 and stored rows aligned at the reduce   10     store read, alignment
G1                                              19     reduce, 9 samples
G2                                              36     reduce, 9 samples
O2                                              105    detector 14, blend 4
Level-1 target (expanded O2)                    117    expansion, 6 samples
O1                                              125    blend, 4 samples
S1                                              132    smoothing, 4 samples
Level-0 target (expanded S1)                    138    expansion, 6 samples
O0                                              142    blend, 4 samples
==============================================  =====  ======================

An input pixel (x, y) sampled on clk edge n is on the output ports from clk
edge n + D, with::

   D = 13 L + P

where L is the line period of the frame. The output carries the input flags at
the same delay (pix_out_de, pix_out_line_start at x = 0, pix_out_frame_start at
x = 0 and y = 0). Every pix_out port is 0 outside output pixels. D is below the
limit of 17 line periods for every legal raster, because P is less than one
line period. The target for P is at most 280 clocks, which leaves 40 clocks of
the minimum horizontal blanking for the last store writes of each line.

Raster
======

Raster Rules
------------

The input raster must follow the rules below. The block measures the raster of
every frame anew, so the size may change from one frame to the next.

- pix_in_line_start is high with the first active pixel of a line, with
  pix_in_de high in the same clock.
- pix_in_frame_start is high with the line start of line 0.
- pix_in_de is high for exactly W consecutive clocks from the line start.
- W is the length of the de run of line 0. It must be a multiple of 120 from
  240 to 3840.
- L is the distance between the line starts of lines 0 and 1. It must satisfy
  W + 320 <= L <= 8191.
- Every later line starts exactly L clocks after the previous one.
- The frame ends when no line start arrives at the expected clock. H is the
  number of lines so far and must be from 2 to 2160.

W is a multiple of 120 because the level-0 word holds 12 pixels, the coarse
words hold 10 samples and the level-2 chroma planes must have an even width.

After the last line the block keeps running line times of L clocks from its
own timer until line time H+12 has ended, and it is then idle. A frame start is
accepted from the first clock after that, so the minimum vertical blanking is
13 line periods. Stated at the input ports, frame starts must be at least
(H + 13) L clocks apart.

The following table gives the panel raster and the smallest raster that the
rules allow at the width of the workload run.

===================  ===========  =====  =====  ==========  ===========
Raster               W x H        L      HB     VB (lines)  Frame (clk)
===================  ===========  =====  =====  ==========  ===========
Panel, 4K at 144 Hz  3840 x 2160  4400   560    90          9,900,000
Workload, minimum    960 x 30     1280   320    13          55,040
===================  ===========  =====  =====  ==========  ===========

Frame Acceptance
----------------

A frame start is accepted only while the block is idle, the core is out of
reset and the AXI reset hold is clear (section 7). While the block is idle and
not ready, every pixel input is ignored and no error is flagged. The first
frame after a combined reset therefore uses the reset values of the registers.
On the clock edge that samples an accepted frame start, the configuration
shadow copies every read-write register field, and the frame uses these
copies throughout.

Raster Errors
-------------

Any of the conditions in the following table aborts the frame in progress. The
block sets STATUS.RASTER_ERROR and writes the code to STATUS.ERROR_CODE. When
more than one condition holds in one clock, code 2 is recorded if it is among
them, and otherwise the lowest code.

====  =======  ===============================================================
Code  Name     Condition
====  =======  ===============================================================
1     FLAG     frame_start without line_start, line_start without de, or de
               without a line in progress
2     TIMING   line_start at any clock other than the expected line start, or
               frame_start at any clock, while a frame is active or flushing
               (line 1 earlier than W + 320 after line 0, a later line not
               exactly L after the previous one, a frame start before the
               previous frame has flushed)
3     GAP      de falls before the W pixels of the line
4     LONG     de stays high after W pixels (after 3840 on line 0), or line
               2160 of a frame starts
5     SIZE     line 0 width not a multiple of 120 or below 240, or no line 1
               within 8191 clocks of line 0
6     MISSING  line_start without frame_start while idle and ready
====  =======  ===============================================================

Let e be the clk edge that samples the offending input. Output before edge
e + 2 is as if the frame had continued, and from edge e + 2 on every pix_out
port is 0 until the output of the next accepted frame. The block is then idle
and waits for a frame start, which it accepts on any edge after e. The
offending input is never accepted as a frame start. An error while idle
(code 1 or 6) aborts nothing but sets the status as well. ERROR_CODE keeps the
last code until the next error or a core reset.

Memories
========

Allocation
----------

The line stores use 28 macros, allocated as in the following table. Each macro
holds 256 words of 256 bits, and bits 255:240 of every written word are 0.

=======  ======  ===========  ========  =====  =====================  ===========
Store    Macros  Sample       Per word  Words  Slots                  Words used
                                        a row
=======  ======  ===========  ========  =====  =====================  ===========
Level 0  20      C10, Y10     12        320    16 G0 rows             5120 / 5120
Level 1  6       C12, Y12     10        192    7 G1 rows, 1 S1 row    1536 / 1536
Level 2  2       C12, Y12     10        96     3 G2 rows, 1 O2 row    384 / 512
=======  ======  ===========  ========  =====  =====================  ===========

Packing and Slot Mapping
------------------------

Word w of a row holds columns 12w to 12w+11 at level 0 and columns 10w to
10w+9 at levels 1 and 2. Sample i of a word sits at the bits below.

=======  ====================  ===========================
Store    Sample i at bits      Content
=======  ====================  ===========================
Level 0  [20i+19 : 20i]        {C[9:0], Y[9:0]}, i = 0..11
Level 1  [24i+23 : 24i]        {C[11:0], Y[11:0]}, i = 0..9
Level 2  [24i+23 : 24i]        {C[11:0], Y[11:0]}, i = 0..9
=======  ====================  ===========================

Rows map to slots, and a slot and word map to a bank and address as follows.

=======  ===========================  =========================================
Store    Slot                         Bank and address
=======  ===========================  =========================================
Level 0  s = row mod 16               w < 256: bank s, address w.
                                      w >= 256: bank 16 + s/4,
                                      address 64 (s mod 4) + w - 256
Level 1  G1 row mod 7, S1 in slot 7   a = 192 slot + w: bank a/256,
                                      address a mod 256
Level 2  G2 row mod 3, O2 in slot 3   a = 96 slot + w: bank a/256,
                                      address a mod 256
=======  ===========================  =========================================

The S1 and O2 rows are replaced in place, so every word of the old row must be
read before the new row overwrites it.

Placement
---------

The banks are placed around the pin channels of section 8 as follows.

===========  ===========================================
Channel      Banks
===========  ===========================================
1 to 5       Level 0, banks 4(k-1) to 4k-1 in channel k
6            Level 1, banks 0 to 3
7, south     Level 1, banks 4 and 5
7, north     Level 2, banks 0 and 1
===========  ===========================================

Each half of channel 7 has its own staging and capture flops on the schedule
and clock gate of its own store. Every SRAM input is launched from a
negative-edge flop in its channel, and read data is registered in its channel
before any fan-out. The four macros of a channel share one set of write-data
flops.

Access Schedules
----------------

Each store makes at most one access per cycle over the whole store, on a fixed
schedule that restarts at every line tick. Slot k of the schedule is every
cycle c with c mod period = k, where c counts from 0 at the line tick. A tap
or write stream of level 0 carries pixel x at c = x + phase, of level 1 sample
i at c = 2i + phase, and of level 2 sample i at c = 4i + phase. A set of
phases is legal when the slots of one store are distinct modulo its period.
The read latency from a slot to the tap output is fixed by the store. The
clock gate of each store follows its own schedule. The S1 and O2 read ports
run whenever an output or O1 row is produced, not only when their level
produces.

In the following tables, j = (t-12)/2 is the O1 row of line time t, and k is
the level-2 row of the condition. The level-0 schedule comes first. Its period
is 12 clocks, one
word of each stream, and 8 of the 12 slots are used.

====================  ==================================  ========
Access                Enabled                             Slot
====================  ==================================  ========
Write live row t      row t present                       1
Reduce read 0 to 3    t even, G1 row (t-2)/2 exists       3, 4, 5, 6
Output read 0 to 2    t >= 13, row t-13 exists            10, 11, 0
====================  ==================================  ========

The following table gives the level-1 schedule. The period is 20 clocks, and at
most 10 of the 20 slots are used in one line time.

====================  ==================================  ========
Access                Enabled                             Slot
====================  ==================================  ========
G1 write              t even, G1 row (t-2)/2 exists       18
S1 write              t even, t >= 12, G1 row j exists    11
Reduce read 0 to 3    t = 4k+6, G2 row k exists           12, 13, 14, 15
O1 read 0 to 2        t even, t >= 12, G1 row j exists    3, 4, 5
S1 read               t >= 13, row t-13 exists            7
====================  ==================================  ========

The following table gives the level-2 schedule. The period is 40 clocks, and
at most 5 of the 40 slots are used in one line time.

====================  ==================================  ========
Access                Enabled                             Slot
====================  ==================================  ========
G2 write              t = 4k+6, G2 row k exists           33
O2 write              t = 4k+10, G2 row k exists          22
O2-stage read 0, 1    t = 4k+10, G2 row k exists          31, 32
O2 read               t even, t >= 12, G1 row j exists    20
====================  ==================================  ========

The read latency of every store is 4 clocks from the slot to the tap output.
Assertions in the RTL check that no store is accessed twice in a cycle and
that no word is read after it has been overwritten. Each in-place word is read
24 clocks (S1) or 42 clocks (O2) before it is overwritten.

SRAM Model
----------

The project's simulations use their own model of fakeram7_256x256, because the
model of the kit ORs a write into the old word. With ce_in and we_in high the
model replaces the word with wd_in, and rd_out returns the old word. With
ce_in high and we_in low it reads. With ce_in low rd_out holds. The design uses
rd_out only in the cycle after a read.

Clocks, Resets and Modes
========================

Clocks
------

Every sink is on one tree from the clk pin, the clock pins of the 28 macros
included. The register clock is made inside the block, as the following table
shows.

=======  ========================================  ========  ====================
Clock    Source                                    func      shift, capture
=======  ========================================  ========  ====================
clk      Port clk, south edge                      701 ps    5 ns
reg_clk  Clock gate of the divider, enable phase   1403 ps   equal to clk
=======  ========================================  ========  ====================

The flop phase toggles on every clk rising edge while the core is out of
reset and is held at 0 in core reset. The clock gate (ICGx1_ASAP7_75t_L) takes
CLK = clk, ENA = phase and SE = scan_mode, so reg_clk follows the high phase of
every other clk cycle and rises on every other clk rising edge. In the edge
numbering of a generated clock, which counts both edges of clk, it has the
edges 1, 2 and 5. The reg_clk_phase port is a clk register equal to phase. It is high in
the clk cycle that ends on a reg_clk rising edge, so an AXI master outside can
run on clk with it as an enable. Paths between clk and reg_clk are timed as
synchronous paths.

Resets
------

rst_n and s_axi_aresetn are asynchronous inputs, active low. Each is
synchronized by two plain flops on clk, which always runs, and is used
synchronously, so both assertion and release take effect on clk edges. The
following table gives what each synchronized reset does.

====================  =========================================================
Reset                 Effect
====================  =========================================================
Core (rst_n)          Resets the clk-domain control: frame state, counters, valid
                      bits, error flags and FRAME_SIZE. Holds phase at 0, so
                      reg_clk stops and reg_clk_phase is low. Clears the AXI
                      output mask. The register file and the configuration shadow
                      keep their contents. Datapath registers have no reset. The
                      AXI slave stops with reg_clk. On the first reg_clk edge
                      after the release the mask is still clear, so the slave
                      takes no handshake there and clears BVALID and RVALID
AXI (s_axi_aresetn)   Sets the clk-domain hold axi_reset_hold. While the hold is
                      set, the AXI slave and register file are reset at every
                      reg_clk edge, the AXI output mask is clear and no frame start
                      is accepted. The hold clears once two reg_clk rising edges
                      have passed with the AXI reset released and the core out of
                      reset
====================  =========================================================

Because the hold outlasts a core reset, an AXI reset asserted inside a core
reset is not lost. pix_out_y and pix_out_c are 0 whenever pix_out_de is 0,
because the output register loads 0 when no pixel is valid.

All AXI VALID and READY outputs are ANDed with the clk flop axi_enable. It is 0
while the core is in reset or the hold is set, and it changes only on a clk
edge on which reg_clk also rises, or while the core is in reset. A master on
reg_clk therefore sees these outputs change only at its own clock edges. A
testbench assertion checks this rule, and it is the written reason for the
two-cycle setup exception on the paths from axi_enable to the ports. The
latencies of both resets at the ports are given in *Debander Interface*.

Modes
-----

The block has three modes, selected by the scan pins as follows.

=========  =========  =======  ============================================
Mode       scan_mode  scan_en  Clocking
=========  =========  =======  ============================================
func       0          0        reg_clk divided from clk
shift      1          1        16 chains shift at 200 MHz on clk
capture    1          0        every flop captures on clk
=========  =========  =======  ============================================

In the test modes the divider's clock gate passes clk, because its test enable
is scan_mode. Every other clock gate takes scan_en as its test enable. The
negative-edge flops of the SRAM inputs sit at the head of their chains. The
tester switches scan_en while clk is low, within 1.5 ns after the falling
edge that ends a pulse, and leaves out the next pulse, as *Debander
Integration Notes* give.
scan_out is tied low in the RTL and is driven by the chains after stitching.

Floorplan
=========

Core Size
---------

The core is sized from the synthesized cell area at 62% utilization and an
aspect ratio of 3:1, both held exactly. The following table gives the
derivation at the estimated cell area. The figures are estimates until the
first synthesis, and the floorplan script derives them again from the
synthesized area.

=====================================  ============
Item                                   Value
=====================================  ============
Macro area, 28 x 33.25 x 84 um         78,204 um2
Cell area after scan (estimate)        12,100 um2
Core area, (78,204 + 12,100) / 0.62    145,650 um2
Core width, sqrt(3 x area)             661.0 um
Core height, width / 3                 220.3 um
=====================================  ============

Macro Rows and Channels
-----------------------

The macros stand upright in two rows. The south row is flush with the south
core edge and the north row with the north edge, which leaves a central
channel of 220.3 - 2 x 84 = 52.3 um. Each row holds seven pairs. In a pair the
two macros face each other across a vertical pin channel, and the west macro
is mirrored (MY) so that its pins face east. The north row is mirrored about
x (MX and R180). All clock, address and control pins then lie where the pin
channels meet the central channel, and the read-data pins lie at the outer
ends. Pin channel k (k = 1 to 7, from the west) serves pair k of both rows.

The pin channel width is set by the routing demand at its busiest cut, which
is 240 read bits, 240 write bits fanned to four macros and 40 control bits,
520 wires in all. The vertical signal layers M3, M5 and M7 give 27.8, 20.8
and 15.6 tracks per um (pitches 36, 48 and 64 nm), 64.2 in all. With half of
them usable after power straps, vias and detours, 520 wires need 16.2 um, so
the channel is 16.5 um. That is also above the 14 um below which rows beside a
macro receive no tap cells.

The width of the core is then shared out as the following table shows.

========================  =======  ========
Item                      Count    Width
========================  =======  ========
Macros                    14       465.5 um
Pin channels, 16.5 um     7        115.5 um
Gaps between pairs, 2 um  6        12.0 um
End zones                 2        68.0 um
Core width                         661.0 um
========================  =======  ========

Pairs stand back to back with a gap of 2 um, which is kept free of cells. The
end zones take the remaining width, 34 um each at the estimated area. They must
be at least 25 um wide, which holds for any cell area above about 7,400 um2.
Pair k starts 34 + 85 (k-1) um from the west core edge, so channel 4 is centred
on the south edge at x = 330.5 um. The die adds a margin of 2 um on every side
for the power grid.

These are the estimates of the plan. The floorplan script rounds the channel
up to the site grid, which gives 16.2 um, and the die margin is 2.16 um, a
multiple of the row, the site and the M4 pitch. The frozen floorplan has
end zones of 32.03 um.

Regions
-------

The data flow runs from west to east, and the regions follow it as below.

=============================  ================================================
Region                         Contents
=============================  ================================================
West zone                      pixel_input with the write packer, raster_timing
Pin channels 1 to 5            Level-0 store, four banks a channel
Central channel, west half     Level-0 write register near channel 3, read
                               taps, G0 to G1 reduce, register file and
                               shadows near channel 4
Pin channel 6, channel 7       Level-1 store, and level-2 store in the north
                               half of channel 7
Central channel, east half     G1 to G2 reduce, detectors, masks, smoothing,
                               expansions, level-1 blend
East zone                      Level-0 blend, pixel_output
=============================  ================================================

Pins
----

The pins are placed by interface as follows. The north edge has no pins.

=======================  ======  ===============================================
Pins                     Edge    Position
=======================  ======  ===============================================
pix_in_*                 West    Height of the central channel
pix_out_*                East    Height of the central channel
clk                      South   Mouth of channel 4
rst_n, s_axi_aresetn     South   Beside clk
reg_clk_phase            South   Beside clk
s_axi_*                  South   Mouths of channels 3 and 5
scan_*                   South   Mouths of channels 1, 2, 6 and 7
=======================  ======  ===============================================

Every port buffer then lands in placeable rows. Soft blockages keep the placer
out of the channel mouths that the routing needs.

Power Grid
----------

Signal routing stays within M2 to M7, with M1 left to the cells, and M8 and M9 carry power only. The
supply pins of the block are the M9 straps. The grid is given in the following table, with the
pitch between straps of one rail.

=====  ==========  ========  ========  ========================================
Layer  Direction   Width     Pitch     Use
=====  ==========  ========  ========  ========================================
M1,M2  horizontal  0.018 um  0.27 um   Cell rails
M5     vertical    0.12 um   2.70 um   Over logic, onto the rails
M5     vertical    0.12 um   2.88 um   Over each macro onto its M4 supply pins
M6     horizontal  0.288 um  2.70 um   Over logic
M6     horizontal  0.288 um  4.32 um   Across each macro
M7     vertical    0.544 um  10.8 um   Whole core
M8     horizontal  1.6 um    21.6 um   Whole core
M9     vertical    1.6 um    21.6 um   Whole core, supply pins
=====  ==========  ========  ========  ========================================

The obstruction of the macros ends at M4, so the M6 straps cross every macro
and join its M5 straps to M7. A macro strap fed only from the
central channel would drop about 63 mV along its 84 um, against a budget of
18.9 mV. The following table derives the worst static drop of one rail at
0.63 V. It assumes 2 mW per macro (3.17 mA, 1.14 uA/um2 over the macro), 40 mW
of logic with hot spots of 2 uA/um2, M8 at the sheet resistance of M7, and
supply at every M9 strap. It was made for the sparser grid of the plan (M5
and M6 at 10.8 um, M7 at 21.6 um, M9 at 43.2 um), so it bounds the drop of
the built grid above. All its figures are estimates. The sign-off IR
analysis gives the measured drop.

==========================================  ==========
Segment                                     Drop
==========================================  ==========
M1 and M2 rails between M5 straps           0.2 mV
M5 over a macro between M6 straps           0.3 mV
M6 between M7 straps                        1.7 mV
M7 between M8 straps                        2.2 mV
M8 between M9 straps                        4.0 mV
Via stacks V1 to V8                         3.4 mV
Total                                       11.8 mV
Budget, 3% of 0.63 V                        18.9 mV
==========================================  ==========

The block is flat, so it holds the whole 3% per rail that the chip gives it.

Clock Tree
----------

The tree runs from a root buffer at the mouth of channel 4 up that channel to
the central channel, then east and west along it, with short branches into
each pin channel and the end zones. The macro clock pins hang on the same tree
as the flops. The farthest sink is about 110 um up and 330 um along from the
root. The clock wires use M5 to M7 with double width and spacing. The
following table gives the targets and the estimates. Estimates rest on about
ten buffer stages of 22 ps to 28 ps and an abstract SRAM clock pin.

===================================  ======  =============  ========
Item                                 Limit   Target         Estimate
===================================  ======  =============  ========
clk insertion delay                  380 ps  330 ps         280 ps
reg_clk insertion delay              450 ps  clk +- 30 ps   300 ps
Skew within clk, SRAM pins included  60 ps   40 ps          n/a
Skew within reg_clk                  60 ps   40 ps          n/a
===================================  ======  =============  ========

The divider and its clock gate sit near the root. The reg_clk sinks (the AXI
slave and the register file) are balanced to within 30 ps of the clk sinks
that they exchange data with, so that the paths between the domains need few
hold buffers.

Timing Budgets
==============

The following table gives the path budgets at the slow corner (SS, 0.63 V,
100 C, 5% OCV, 21 ps setup uncertainty). The SRAM has only a typical view, so
its timing is derated by 10% and the SRAM figures are estimates.

=================================  ===================================================
Path                               Budget
=================================  ===================================================
SRAM read to the first flop        701 - 21 - 240 ps = 440 ps, with 218 ps clock to
                                   output derated by 10% to 240 ps. About 380 ps of
                                   slack remain after wire and setup, because read
                                   data is registered in its channel
Staging flop to SRAM input         Launched on the falling edge, 350 - 21 - 50 ps =
                                   279 ps with the 50 ps SRAM setup. About 190 ps of
                                   slack remain after clock to output and wire, and
                                   hold slack is about 290 ps with no buffers
Write word to staging flops        Registered near channel 3, then half a cycle
                                   (about 250 ps) for at most 200 um of wire
Pixel input                        701 - 280 - 21 ps = 400 ps, about 375 ps from the
                                   port to the first flop after setup
Pixel output                       701 - 315 - 21 ps = 365 ps, about 310 ps from the
                                   last flop to the port after clock to output
AXI4-Lite                          1403 - 770 - 21 ps = 612 ps, about 580 ps in and
                                   550 ps out, registered at the slave
axi_enable to AXI outputs          Two clk cycles for setup, for the reason given in
                                   section 7
reg_clk to clk                     One clk period, into the configuration shadow only
=================================  ===================================================

Negative-edge staging meets the 50 ps hold of the SRAM without hold buffers.
The hold-buffer budget of 7% of the final cell area is then left for scan
shift, the ports and the paths between clk and reg_clk. LVT is the primary
threshold voltage, and SLVT is used by repair only, on at most 35% of cells.

Sizing Parameter
================

PYRAMID_LEVELS sets the number of pyramid levels. The block is built and
hardened with 3. The first synthesis of the full RTL at the slow corner gave
54,430 cells (18,005 registers), and the frozen RTL gives 56,160 cells
(18,475 registers, 7,949 um2 of logic) before scan, against an estimate of
about 80,000. Two levels would remove roughly a third of the cells, so 3 is
the setting nearest the estimate. A value of 2 is described here for sizing.
It removes level 2, and level 1 then takes the place of the top level, as
follows::

   level 1   t  = (sum of [1 2 1] x [1 2 1] over the 3 x 3 of G1 + 8) >> 4
             O1 = blend(G1, t)
             S1 = horizontal smoothing of O1

Level 0 is unchanged. The line times for 2 levels are given below.

=================  ==============  ===================================================
Result             Line time       Rows read (live row last)
=================  ==============  ===================================================
G1 row j           2j + 2          G0 rows 2j-2 to 2j+1, live G0 row 2j+2
O1 and S1 row j    2j + 4          G1 rows j-1 and j, live G1 row j+1
O0 row y           y + 5           G0 rows y-1 to y+1, S1 row y/2 stored, and for
                                   odd y live S1 row (y+1)/2
=================  ==============  ===================================================

The delay falls to 5 L + P, with the same P of 144 clocks. The O1 stage
reads the live G1 row j+1 back from the level-1 store and not from the
reduce. Word w of that row is written at c = 20 w + 38 and read at
c = 20 w + 85, so level 1 and level 0 keep the phases of the 3-level block.
Seven G0 rows are live, so the level-0 store has 7 slots in 9 macros, and the
level-1 store holds 3 G1 rows and 1 S1 row in 3 macros. The 2-level block thus
uses 12 macros, 16 fewer than the 3-level one, and keeps one pixel per clock.
CAPABILITY reports the built value.

The slots of the 2-level stores map to banks as the following table gives.
Channel 7 holds no macro.

=======  ===========================  ==========================================
Store    Slot                         Bank and address
=======  ===========================  ==========================================
Level 0  s = row mod 7                w < 256: bank s, address w.
                                      w >= 256: bank 7 + s/4,
                                      address 64 (s mod 4) + w - 256.
                                      Banks 0 to 7 in channels 1 and 2, bank 8
                                      in channel 3
Level 1  G1 row mod 3, S1 in slot 3   a = 192 slot + w: bank a/256,
                                      address a mod 256. Banks 0 to 2 in
                                      channel 6
=======  ===========================  ==========================================

Every access keeps the slot of its 3-level schedule. The following table gives
the enables that differ at 2 levels, with j = (t-4)/2. The level-0 write and
reduce reads and the G1 write are enabled as at 3 levels.

==================================  ==========================================
Access                              Enabled at 2 levels
==================================  ==========================================
Level 0, output read 0 to 2         t >= 5, row t-5 exists
Level 1, O1 read 0 to 2, S1 write   t even, t >= 4, G1 row j exists
Level 1, S1 read                    t >= 5, row t-5 exists
Level 1, reduce read 0 to 3         never
==================================  ==========================================

After the last line the 2-level block runs line times until line time H+4 has
ended, so its minimum vertical blanking is 5 line periods. The level-2
registers are unmapped, so they read 0 and ignore writes.

PYRAMID_LEVELS reaches the raster timing, the pixel input, both stores and the
level-1 target. Generate blocks select the parts that only 2 levels need (the
3 x 3 smoothing of G1, the slot registers modulo 7 and the channels of fewer
than four macros). The level-2 units, the level-2 store, the G1 to G2 reduce,
the expansion of O2 and the reduce taps of the level-1 store stay
instantiated at both values, so that every instance of the 3-level netlist
keeps its name. At 2 levels they have no loads, and synthesis removes them.

Results at 2 Levels
-------------------

``make levels2`` runs the top-level testbench with the block built for 2
levels against the run levels2 of the reference model. The run holds three
frames of 960 x 30 at L = 1280, a change of the level-0 and level-1 registers,
and reads of CAPABILITY and of the level-2 registers. It passes, with every
output pixel as the model, 1.000000 pixels per clock and a delay of 5.112500
line periods, and it is part of ``make ci``. ``make synth-levels2`` runs the
synthesis with the 3-level script and settings and only the parameter
changed. The following table compares the results with the frozen 3-level
synthesis and with the figures that 2 levels call for.

====================  =================  ==============  ==================
Item                  3 levels, frozen   2 levels        Called for
====================  =================  ==============  ==================
Cells before scan     56,160             35,433          about 37,400
Registers             18,475             11,687          --
Logic area            7,949 um2          5,234 um2       --
Macros                28                 12              12
Delay at L = 1280     13.1125 L          5.1125 L        5.1125 L
Pixels per clock      1.000              1.000           1
Testbench             passes             passes          passes
====================  =================  ==============  ==================

The logic area is the synthesized area less the macros at their outline of
33.25 x 84 um. Two levels remove 20,727 cells, which is 36.9% of the 3-level
count and 2,007 cells more than a third. More than a third goes because the
2-level block loses, besides the level-2 datapath, the staging and capture
registers of channels 4, 5 and 7 (about 1,980) and the four reduce taps of
the level-1 store (960 registers). Exactly 16 macros go, as called for.

The 3-level netlist of ``make synth`` is byte for byte the frozen one, so the
signed-off layout is unchanged. The 2-level build of this section is not laid
out. The laid-out 2-level block is the derivative of section 12, which adds
the split screen of section 11 and has an outline of its own.

Split Screen
============

Revision 1.1 adds the SPLIT register of *Debander Interface*, which shows the
unprocessed picture on one side of a vertical line. It is made as an ECO on
the routed database of release 1.0, whose floorplan, pins, outline and
placement stay as they are.

Gate and Column
---------------

The split acts on the level-0 blend alone. Its first stage takes a keep flag
for each plane, which forces the weight a to 0, so that O0 = 4 G0 exactly.
The split ORs a bypass flag into both keep flags::

   keep = edge, or level 0 disabled, or ENABLE = 0, or bypass
   bypass(x) = SPLIT.ENABLE and (SIDE xor (x >= COLUMN))

With the weight of level 0 at 0 the output does not depend on levels 1 and 2,
so a bypassed pixel equals the output with CONTROL.ENABLE at 0 at that column.

The level-0 blend takes column x in line-time cycle x + 138 at 3 levels, four
cycles before out_de is high for it (cycle x + 142). The bypass flag is a
register that is loaded in the cycle before, x + 137, from a compare of the
line-time column counter of the pixel input with the threshold COLUMN + 137.
The offset is OUTPUT_PHASE - BLEND_LATENCY - 1 of the horizontal pipeline
plan, which is 137 at either value of PYRAMID_LEVELS. The counter restarts at 0 on each line
tick, and the threshold is at least 137, so columns without an output pixel
are the only ones that can see a stale flag, and their output is 0.

Register Path
-------------

SPLIT takes the path of every RW field. The register file holds COLUMN,
ENABLE and SIDE, and its copy one reg_clk edge behind holds ENABLE, SIDE and
the 13-bit threshold, so that the adder sits on a reg_clk path of two clk
periods. The configuration shadow copies the three at the accepted frame
start. The read multiplexer returns SPLIT at 0x010 and CAPABILITY bit 8 as 1.

ECO Plan
--------

The ECO is a script on the routed 1.0 database. It finds every object by its
register or port name, adds the cells of the following table, places them in
free sites near their loads with every start cell locked, and stitches the 45
new flops into the 16 scan chains so that their lengths still differ by at
most one. Each new flop is clocked from a leaf buffer of its own domain near
it. The touched nets are then repaired, routed incrementally and filled.

The following table gives the planned cells.

=========================================  ======  =====
Part                                       Flops   Gates
=========================================  ======  =====
Write decode and byte-lane selects         0       10
SPLIT fields, with reset                   14      28
Copy, with the threshold adder             15      25
Shadow                                     15      16
Compare and bypass flag                    1       28
Keep flags of the level-0 blend            0       3
Read multiplexer and CAPABILITY bit 8      0       37
Buffers of repair and scan wiring          0       about 40
Total                                      45      about 187
=========================================  ======  =====

The adder and the compare work on the complement outputs of the flops, so
they need no inverters but those of the column counter. The planned count is
therefore 232 cells, and the ECO's goal allows twice that. The synthesized netlist of the
patched RTL, with the synthesis script of release 1.0, is the reference of
the equivalence check and is not laid out.

Two-Level Derivative
====================

Release 1.2 is the block built with PYRAMID_LEVELS = 2 and the function of
revision 1.1, the split screen included. Its sources are those of revision
1.1 (the RTL of release 1.0 with the split patch) in a copy in which only the
default of PYRAMID_LEVELS in the top module is changed to 2. ``make l2-src``
builds the copy. It is synthesized with the script and settings of release
1.0 and laid out from that netlist in an outline of its own with 12 macros.
Release 1.3 lays out the same netlist again, as a 3:1 strip. The databases
of releases 1.0 and 1.1 are not changed. The measured figures of this
section come from the floorplan of release 1.3, and every other figure is a
target or an estimate.

Function and Stores
-------------------

The function is that of section 10 at 2 levels, with the split of section 11.
The following table gives the figures that differ from revision 1.1.

==========================  =========================  =========================
Item                        Revision 1.1               Release 1.2
==========================  =========================  =========================
Pyramid levels              3                          2
Output delay D              13 L + P                   5 L + P
D at L = 1280               13.1125 line periods       5.1125 line periods
Minimum vertical blanking   13 line periods            5 line periods
Level-0 store               16 slots in 20 macros      7 slots in 9 macros
Level-1 store               7 G1 rows and 1 S1 row     3 G1 rows and 1 S1 row
                            in 6 macros                in 3 macros
Level-2 store               3 G2 rows and 1 O2 row     none
                            in 2 macros
Macros                      28                         12
==========================  =========================  =========================

P stays 144 clocks, and the block takes one pixel per clock. The raster rules
of section 5 hold except for the blanking, so frame starts must be at least
(H + 5) L clocks apart. The slots map to banks and addresses as section 10
gives. The level-0 store uses 2,240 of its 2,304 words and the level-1 store
all 768 of its words.

CAPABILITY reads 0x0000_0102, which is the PYRAMID_LEVELS field at 2 and bit 8
for the split. The level-2 registers are unmapped, so they read 0 and ignore
writes. SPLIT works as section 11 gives, with the same column offset of 137,
because the horizontal pipeline does not depend on the number of levels. The
register map of the derivative is given in *Debander Interface*.

Core Size
---------

From release 1.3 the derivative has the outline of the requirements, a 3:1
strip with the long side east-west. The die height h follows from the
starting utilization of 62% and the die margin of 2.16 um of release 1.0,
(3 h - 4.32)(h - 4.32) = core area. The core height is then rounded to the
row of 0.27 um and the width to the site of 0.054 um. The following table
gives the derivation with the figures of the synthesized netlist of release
1.2, which release 1.3 does not change.

==========================================  ====================
Item                                        Value
==========================================  ====================
Cell area after scan, scan flops counted    6,583.6 um2
Macro area, 12 x 33.25 x 84 um              33,516 um2
Core area, (33,516 + 6,583.6) / 0.62        64,677 um2
Die height for 3:1, solved                  149.72 um
Core height, 539 rows of 0.27 um            145.53 um
Core width, area / height on the site       444.42 um
Die, core + 2 x 2.16 um                     448.74 x 149.85 um
Die area, aspect                            67,244 um2, 2.995
==========================================  ====================

The die lies inside the outline goal of 66,900 to 67,800 um2. The layout of
release 1.2, which kept the strip height of the 3-level block (300.40 x
222.75 um, 1.36:1), is built from its release commit.

Macro Row and Pin Channels
--------------------------

The core is 145.53 um tall, so only one row of upright macros (84 um) fits.
The macros cannot be turned. Turned by 90 degrees, a macro has its pins on
a long edge, but each pin is a 24 nm square of M4 at the edge, and the
router finds no access point on any of them (all 6,084 pins of the 12
macros, in all four turned orientations, with the pins centred on M4 and
M5 tracks). The upright macro is reached by M4 wires along its tracks.

The 12 macros stand in one row at the north core edge, in six pairs that
face a pin channel each, as in section 8. The west macro of a pair is turned
by 180 degrees (R180) and the east one mirrored about x (MX), so that the
pins of both face the channel and the clock, address and enable pins (84 to
79 um above the upright macro's origin) are at the south end, next to the
logic. The write word follows them, 7.5 to 44 um from the south end, and the
read word lies 47 to 84 um from it. The row stands 0.018 um below the core
edge (origin at y = 63.672 um), so that the pin centres lie on M4 tracks.

The channels do not carry the wires along their length as those of section
8 do. The macro obstructs M1 to M4 only, so a wire leaves its pin on M4,
rises to M5 in the channel and crosses the macros on M5 to M7 to the logic
band. A macro has 507 pins to route (256 read and 256 write bits, of which
16 are tied, 8 address bits, the enables and clk), so a pair has 1,014.
Over the 72 um of a pair, M5 and M7 give 2,620 vertical tracks, and with
half of them for signals, 1,310, so the pins take 77% of them. Each pin
needs one horizontal jog over its own macro. In the read and write zones a
pin comes every 0.144 um, 6.94 jogs for each um of height, against 15.6 M6
tracks of which the straps of the SRAM grid take 18%, so the jogs take 54%
of the free ones. The channel itself holds the M4 stubs and vias, and is
5.4 um wide, what the row leaves. It is kept free of cells in global
placement. Every row piece in it gets a tap, and the tree, repair and
legalization may put cells there later. The width of the core is shared
out as the following table shows.

========================  =======  =========
Item                      Count    Width
========================  =======  =========
Macros, 33.25 um          12       399.00 um
Pin channels, 5.4 um      6        32.40 um
Gaps between pairs        5        10.80 um
End zones, 1.11 um        2        2.22 um
Core width                         444.42 um
========================  =======  =========

The row leaves a band of 61.53 um along the south of the core for all the
logic, 27,345 um2 against 6,584 um2 of cells after scan, so the band is
about 24% full before taps, the tree and repair. The gaps between pairs
hold no rows.

Bank Placement
--------------

The data flows from west to east. The level-0 store takes pairs 1 to 4 and
the west place of pair 5, and the level-1 store takes the east place of
pair 5 and pair 6, beside the output. The following table gives the bank in
each place.

====  ===============  ===============
Pair  West (R180)      East (MX)
====  ===============  ===============
1     Level 0, bank 0  Level 0, bank 1
2     Level 0, bank 2  Level 0, bank 3
3     Level 0, bank 4  Level 0, bank 5
4     Level 0, bank 6  Level 0, bank 7
5     Level 0, bank 8  Level 1, bank 0
6     Level 1, bank 1  Level 1, bank 2
====  ===============  ===============

The channels stand 74.06 um apart. A store channel of section 10 spans two
pin channels (level 0, channels 1 and 2) or one and a half (level 1), so
each write bit reaches pins 74 um apart, against 65 to 139 um in release
1.2. The level-0 write word goes from one register to the staging flops of
three store channels, under pin channels 1 to 5, which lie within 296 um.
With the register in the middle, the farthest staging flops are about 150
um away, within the 200 um of the half-cycle budget of section 9.

Regions
-------

The band holds the regions below, from west to east, as planned. No fence
holds them.

=============================  ================================================
Region                         Contents
=============================  ================================================
West end, under pairs 1 and 2  pixel_input with the write packer, raster_timing,
                               level-0 store channel 1 staging and capture
Under pairs 2 to 4             Level-0 write register, store channel 2, read
                               taps, G0 to G1 reduce
South middle                   Register file and shadows, AXI4-Lite slave,
                               clock divider, reset synchronizers
Under pairs 5 and 6            Store channel 3 and the level-1 store, detectors,
                               masks, smoothing, expansion, level-1 blend
East end                       Level-0 blend, pixel_output
=============================  ================================================

In the layout of release 1.3 (run r13) the placer put the cells of
pixel_input and raster_timing near the middle of the band (mean x 220 and
253 um), beside the level-0 read taps and write register, rather than at
the west end, with timing met. The staging and capture flops of store
channels 1, 2 and 6 lie beside or between their pin channels (mean x 119,
213 and 373 um, the channels standing at 39, 113, 187, 261, 335 and 409
um), and those of store channel 3 at x 252 um, between the write register
and pin channel 5.

Pins
----

The pins are placed by interface as the following table gives. The north edge
has no pins.

========================================  ======  =============================
Pins                                      Edge    Position
========================================  ======  =============================
pix_in_*                                  West    Middle of the band, 0.384 um
pix_out_*                                 East    Middle of the band, 0.384 um
clk, rst_n, s_axi_aresetn, reg_clk_phase  South   Middle of the edge
s_axi_aw*, s_axi_w*, s_axi_b*             South   55.6 um west of the middle
s_axi_ar*, s_axi_r*                       South   55.6 um east of the middle
scan_in[15:0], scan_mode                  South   27.8 um from the west end
scan_out[15:0], scan_en                   South   27.8 um from the east end
========================================  ======  =============================

Every pin reaches the band directly. South pins stand at a pitch of 0.144
um on M5, side pins on M4. The 16 scan chains shift at 200 MHz (5 ns) as in
release 1.0.

Power Grid
----------

The grid is that of release 1.0, built by the same script with the straps of
section 8. M8 and M9 carry power only, the supply pins are the M9 straps, and
signals are routed on M2 to M7. The drop estimate of section 8 (11.8 mV
against a budget of 18.9 mV per rail) rests on the strap pitches, 2 mW per
macro and supply at every M9 strap, and it does not depend on the length of
the strip. The derivative keeps all three, so that estimate bounds its drop as
well. The sign-off IR analysis gives the measured drop against the limit of 3%
per rail.

Clock Tree
----------

The tree is built with the settings and the LVT clock buffers of release 1.0.
Its root buffer sits at the clk pin in the middle of the south edge, and the
tree runs east and west along the band. The clock pins of the 12 macros are
at the south ends of the pin channels, on the band's north edge, and hang on
the same tree as the flops. The farthest sink is about 220 um along and 60
um up from the root, against 330 um along in release 1.0, so the insertion
delay should be lower than the 363.6 ps of release 1.0 in run r04. The
following table gives the limits and targets, which are those of release
1.0.

===================================  ======  =============
Item                                 Limit   Target
===================================  ======  =============
clk insertion delay                  380 ps  330 ps
reg_clk insertion delay              450 ps  clk +- 30 ps
Skew within clk, SRAM pins included  60 ps   40 ps
Skew within reg_clk                  60 ps   40 ps
===================================  ======  =============

The divider and its clock gate sit near the root, and the reg_clk sinks are
balanced against the clk sinks that they exchange data with, as in release
1.0.

Timing Budgets
--------------

The clocks and modes of section 7 and the budgets of section 9 hold
unchanged, with the same uncertainties at the same corners. The sign-off limits
of the derivative hold the same clocks and port budgets as those of release
1.0.

165 Hz Speed Grade
==================

The speed grade is revision 1.1 built for a panel that runs the 4400 x 2250
raster at 165 Hz, so the core clock is 1.6335 GHz and its period is taken as
612 ps. It replaces revision 1.1 in the chip floorplan. The outline, the pins
and their order are those of release 1.0, and the function, the register map
and the timing at the ports counted in clocks are those of revision 1.1. The
databases of releases 1.0, 1.1 and the derivative are not changed. The grade
is built from the sources of revision 1.1 with the patch of this section,
applied in a copy by ``make grade165-src``, and is laid out as its own flow
variant. Figures of this section name the run that measured them, and every
other figure is a target or an estimate.

Clocks and Port Budgets
-----------------------

The port budgets keep the shares of the period that the 144 Hz block gives
them, 40% on the pixel inputs, 45% on the pixel outputs and 55% of reg_clk
on AXI4-Lite. Uncertainty, derates, corners and the test modes are those of
sections 7 and 9, and the grade also derates the macro's setup check by 10%,
from 50 ps to 55 ps. The following table gives the figures that change.

=============================  ================  ================
Item                           Revision 1.1      Speed grade
=============================  ================  ================
clk period                     701 ps            612 ps
reg_clk period                 1,403 ps          1,224 ps
Pixel input delay              280 ps            245 ps
Pixel output delay             315 ps            275 ps
AXI4-Lite input, output delay  770 ps            672 ps
Other func input, output       280 ps, 315 ps    245 ps, 275 ps
=============================  ================  ================

The constraints hold both grades. A mode file of the grade sets sdc_grade to
165 before it reads the common file, which takes the period and budgets from
its table of grades.

Path Budgets
------------

The following table gives the path budgets of section 9 at 612 ps, at the
slow corner with 5% OCV and 21 ps of setup uncertainty. The SRAM figures are
estimates, as there.

=================================  ===================================================
Path                               Budget at 612 ps
=================================  ===================================================
SRAM read to the first flop        612 - 21 - 240 ps = 351 ps for wire, the row
                                   select and setup, 89 ps less than at 701 ps
Staging flop to SRAM input         Falling edge, 306 - 21 - 55 ps = 230 ps for clock
                                   to output, wire and skew, with the setup derated,
                                   49.5 ps less
Write word to staging flops        Half a cycle, 306 - 21 ps = 285 ps less clock to
                                   output and setup, 44.5 ps less
Pixel input                        612 - 245 - 21 ps = 346 ps
Pixel output                       612 - 275 - 21 ps = 316 ps
AXI4-Lite                          1224 - 672 - 21 ps = 531 ps
axi_enable to AXI outputs          Two clk cycles for setup, as in section 7
reg_clk to clk                     One clk period, into the configuration shadow only
=================================  ===================================================

Measured Gap
------------

Run r17 synthesized the RTL of revision 1.1 with the constraints at 612 ps
and laid it out on the floorplan of release 1.0, with scan flops, clock
gates, OCV and uncertainty. After placement, with ideal clocks, every path
class met 612 ps, the worst by 18.2 ps. After the tree and routing, with the
flow's extraction, the worst slack was -8.6 ps and 16 endpoints failed. The
following table gives the worst slack of each class at both points.

=================================  ==========  ==========  ===================
Class                              Placed      Routed      Endpoints
=================================  ==========  ==========  ===================
SRAM read to the first flop        +45.2 ps    +20.2 ps    1,920
Staging flop to SRAM input         +24.5 ps    -8.6 ps     7,000, 16 failing
Write word to staging flops        +18.2 ps    +2.6 ps     6,060
Pixel input                        +53.2 ps    +47.8 ps    23
Pixel output                       +50.9 ps    +68.4 ps    28
AXI4-Lite inputs                   +147.7 ps   +159.0 ps   63
AXI4-Lite outputs                  +175.7 ps   +194.6 ps   37
clk to reg_clk                     +94.7 ps    +24.9 ps    967
reg_clk to clk                     +253.7 ps   +217.4 ps   382
Worst other unit                   +19.0 ps    +24.9 ps    u_blend0, then
                                                           u_axi_lite_slave
=================================  ==========  ==========  ===================

The three memory classes are the only ones below +24 ps once routed, and
all three cross the macro rows. Every other unit had at least 24.9 ps. The
run had no setup derate on the macro, which takes a further 5 ps from the
staging class.

Causes and Fixes
----------------

Each fix below keeps the number of registers on every path between the
ports, so P stays 144 clocks, D stays 13 L + P, and the store schedules of
section 6 keep their slots and phases. The AXI4-Lite latencies do not change.
The following table gives each failing class, its cause in the path report
of run r17, and its fix.

===============================  ==================================  ==================================
Class                            Cause in run r17                    Fix
===============================  ==================================  ==================================
Staging flop to SRAM input       One staging flop per bit drove the  Each macro row of a channel gets
                                 write-data pins of all four macros  its own staging flops for the
                                 of a channel, across the central    write data, address and write
                                 channel. The worst path spent 147   enable, placed at that row's pins
                                 ps from the flop to the pin, with   (sram_group)
                                 slews of 71 and 127 ps
SRAM read to the first flop      The read word of a north macro      Each row gets its own capture
                                 crossed the central channel to the  register, and the two rows are
                                 channel's one capture register,     merged by an OR after the
                                 through the 4:1 select              registers (sram_group)
Write word to staging flops      The one write word near channel 3   Each level-0 channel gets its own
                                 fanned out along the strip to five  copy of the write word, address
                                 channels in half a cycle. With the  and write enable, and channels 6
                                 row staging above it fell to        and 7 their own copy of the level-1
                                 -24.8 ps                            request and stream select
                                                                     (line_store_level0,
                                                                     line_store_level1)
===============================  ==================================  ==================================

The capture registers move the row OR from ahead of the register to behind
it, onto the path from the capture register to the store's read bus, which
had 66.5 ps of slack in run r17 and has 41.6 ps in run r18. The copies of the
write word are loaded on the full-cycle path from the packer, which has 96.0
ps in run r18. The patch adds
3,941 flops, as the following table gives.

=========================================  ================
Copy                                       Flops
=========================================  ================
Row staging, level 0 (5 channels)          1,245
Row staging, level 1 (channel 6)           249
Row capture (6 groups of four macros)      1,440
Write word copies, level 0                 960
Address and write enable copies            47
Total                                      3,941
=========================================  ================

The split groups of channel 7 hold one row each and are unchanged. Repair
also aims 20 ps above the clock (SETUP_SLACK_MARGIN), as for the derivative.
The classes of run r17 lost 15.6 to 33.1 ps from placement to the routed
layout, but those losses run from ideal clocks to the built tree, and the
repair after the tree and after global routing wins part of them back. With
the patch, the spare cells and the margin, the routed flow of run r18 ended
at +20.8 ps and sign-off at +25.0 ps, so the margin is judged by that
outcome.

Floorplan
---------

The die, core, rows, macro pairs, channels, blockages, pins and power grid
are those of release 1.0, made by the same scripts, and the outline is fixed
rather than sized from the cell area. The starting utilization in that
outline is 63.3% with the patch, against 62.0% for revision 1.1. At 62% the
core would need 146,065 um2 and the die about 149,900 um2, above the outline
goal of 146,100 to 147,600 um2 that keeps the grade in the place of 1.0, so
the grade reports its utilization and does not target it. The placer
puts each copy at its channel, as the following table gives for the
level-0 store of run r18 (channel k stands at x = 75.5 + 84.7 (k - 1) um).

=========================  ============  ============  ============
Level-0 channel            1             3             5
=========================  ============  ============  ============
Channel centre x           75.5 um       244.9 um      414.3 um
Write word copy, mean x    81.1 um       241.6 um      363.8 um
South staging, mean x, y   79.1, 61.2    242.2, 60.5   406.1, 78.0
North staging, mean x, y   79.1, 161.7   242.2, 162.0  407.1, 152.9
=========================  ============  ============  ============

The copy of channel 5 lies 50 um west of it, toward the packer, and its
path to the staging flops is the worst of its class. The clock tree is built
by the settings and scripts of release 1.0 from the clk pin at the mouth of
channel 4, with the macro clock pins on the register tree.

Spare Cells
-----------

Spare cells are placed for later changes in the metal layers only. They
stand in clusters of a mix that serves the usual fixes (inverters, buffers,
NAND, NOR, AND-OR and OR-AND gates, XOR and a flip-flop), about 2% of the
placed cells in all, spread over the central channel, the pin channels and
the end zones so that every register has a cluster within 30 um. Their
inputs are tied through tie cells and their outputs are left open. The
flip-flops have their clocks tied off and are outside the scan chains and
the clock tree.

The grade's flow inserts 102 clusters of 17 cells (1,734 cells, 2.0% of the
placed cells) after the scan chains are stitched, on a grid of 29.65 um in
two rows along the central channel, 21.84 um in the end zones and 28 um in
each half of every pin channel, and fixes them there. Inserted before global
placement, they moved the placement and cost 2.7 ps of slack more. Every
register of run r19 has a cluster within 26.6 um (Manhattan distance). The
integration notes give each cluster's place and contents.

Expected Size
-------------

The patched RTL synthesizes to 66,044 cells with 22,461 registers in run
r19, against 56,915 and 18,520 for revision 1.1, for 87,690 um2 with the
macros. The
tree, repair and scan bring the placed design to about 87,000 logic cells.
Repair at 612 ps is expected to use more SLVT than at 701 ps (14.7% of cells
in revision 1.1), within the limit of 35%. Hold buffers are expected near
the 2.7% of revision 1.1. The 1,494 new staging flops launch on the falling
edge and need none, but every new flop adds a scan shift path, which may
need one. The clock report of run r19 gives 87,715 logic cells, the 1,734
spare cells included, with 15.07% of them SLVT and hold buffers on 3.83% of
the cell area.

Output Clamp
============

Revision 1.5 is the 165 Hz speed grade with a clamp of the output to the
narrow video range, which the HDR tone mapper's input stage expects. The chip
has frozen the grade's base layers, so the change is made in the metal
layers alone, from the spare cells of section 13, on the routed database of
release 1.4. The databases of releases 1.0 to 1.4 do not change. The
register fields, limits and hazard rows are those of *Debander Interface*,
section 9.

Function
--------

CONTROL.CLAMP (bit 8) takes the path of every RW field: the register file
holds it, its copy one reg_clk edge behind follows, and the configuration
shadow copies it at the accepted frame start. With the frame's copy at 1,
each output pixel is limited after the level-0 blend and the split
selection, so the unprocessed side of a split and a frame with
CONTROL.ENABLE at 0 are limited as well. Blanking stays 0. The read
multiplexer returns CLAMP as bit 8 of CONTROL and CAPABILITY bit 9 as 1.

The following table gives the hazards of the function and their outcomes.

==========================================  ===================================================
Case                                        Outcome
==========================================  ===================================================
Blanking (de low) with CLAMP at 1           Every pix_out port stays 0, since a flag that sets
                                            a bit is qualified by de
Split, either side                          Both sides are clamped, after the selection
CONTROL.ENABLE at 0                         The unprocessed output 4 G0 is clamped
CLAMP written in mid-frame                  The frame keeps its copy; the next accepted frame
                                            start takes the new value
CLAMP written on the edge that samples an   The copy holds the value before the write, which
accepted frame start                        applies from the frame after
s_axi_aresetn alone                         CLAMP reads 0; a frame in progress keeps its copy
rst_n alone                                 CLAMP keeps its value; the outputs are 0 as for any
                                            core reset
Access in the first cycle after a reset     As for every register (section 7)
==========================================  ===================================================

Gate-Level Plan
---------------

The pix_out flops already hold the blend's output gated by de. The clamp
adds flag flops beside them, loaded in the same cycle from a compare of the
blend's output register (u_blend0.out_sample), and one gate per changed bit
between each pix_out flop and the inverter or buffer that leads to its port.
A clamped value already has the limit's bits 9 to 11, so only bits 0 to 8
change: bits that both limits clear take a clear flag, Y bits 4, 5 and 7 are
cleared below and set above, Y bit 8 is set below and cleared above, and C
bit 8 is set below. The compare takes the sample flops' complement outputs,
so it needs inverters only for Y bits 6 to 8. The following table gives the
flags and the gates that they feed.

=============  =================================  ===============================
Flag flop      Next value                         Gates, by the pix_out bit
=============  =================================  ===============================
y_keep         not (CLAMP and Y outside)          OR2 on Y bits 0 to 3 and 6
y_low          CLAMP, de and Y below 256          OA21 on Y bits 4, 5 and 7 (by an
                                                  inverter), OA21 on Y bit 8
y_high         CLAMP, de and Y above 3760         OA21 on Y bits 4, 5 and 7, OA21
                                                  on Y bit 8 (by an inverter)
c_keep, twice  not (CLAMP and C outside)          OR2 on C bits 0 to 3, and 4 to 7
c_low          CLAMP, de and C below 256          AND2 on C bit 8
=============  =================================  ===============================

A clear flag needs no de, because a value of 0 stays 0 when bits are
cleared. A gate takes the complement of its pix_out flop and gives the
complement of the limited bit, so the inverter after the flop still drives
the port. Where that inverter follows the flop directly, a NOR2 or NAND2
spare may take its place: the spare drives the inverter's output net, and
the inverter keeps its input and loses its load. Where a hold buffer of the
scan chain branches off first, the gate goes after the branch, so that the
chain still shifts the flop's own value.

The register path takes three spare flops. CLAMP in the register file is
reset through logic, since the spare flop has no reset pin: its next value
is 0 while the register file's reset is high, else the write data bit 8 when
CONTROL is written with WSTRB[1] high, else its own value. The write enable
of CONTROL and its complement are taken from the enable mux of
CONTROL.ENABLE. Its copy one reg_clk edge behind is a plain flop. The
shadow's copy loads on frame_start_accepted through an AO22. The read bits
take an AND-OR into bit 8 of the read data ahead of the read register's
load mux (the CONTROL decode and the complement of CLAMP) and an OR into
bit 9 (the CAPABILITY decode). The write enable is the CONTROL write decode, taken from that
mux ahead of any strobe and ANDed with WSTRB[1] in a NOR2 on the
complements. Each hold mux works on the flops' complement outputs, with an
inverter after it, and the read term takes CLAMP through an inverter. The
ECO script finds each of these nets by the registers and gate functions
behind it, and stops if a net has another function.

Each spare flop joins the clock tree in metal on the leaf net of the
nearest flop of its own domain: reg_clk for CLAMP and its copy, clk for the
shadow's copy and the flags. A leaf counts for a domain only where its root,
through buffers and inverters, is the divider's clock gate or the clk port,
so that no other clock gate lies on the way. None is a scan flop, and none joins a chain.

Spare Cells and Timing
----------------------

The spare cells are taken by a script from the free spares nearest to
their drivers and loads, with the compare ahead of the flags and the gates
at the ports, and a spare buffer beside a gate or flag flop whose load lies
more than 25 um away (none on the port gates). The generated table of the
integration notes gives each spare cell used, its cluster and its function.
The following table gives the slack that the grade's database had at the
paths that the clamp joins, and the slack of the new paths in run r25, at
612 ps with the grade's OCV and uncertainty.

====================================  ==================  ==================
Path                                  Grade, r19 and r23  Revision 1.5, r25
====================================  ==================  ==================
Sample flops to pix_out flops, SS     above +100 ps       unchanged
Sample flops to flag flops, SS        (new)               -1.8 ps
pix_out flops to pix_out ports, SS    +100.7 to +121 ps   -40.3 ps worst,
                                                          9 of 65 ports miss
Flag flops to pix_out ports, SS       (new)               within the above
Register path, reg_clk, SS            +114 ps worst       +31.0 ps (reset to
                                                          CLAMP)
Any path, hold at FF                  +11.6 ps            +11.6 ps
====================================  ==================  ==================

The misses stand in ``signoff/pending``. Eight mappings were tried (run
record r25): the limits ahead of the pix_out register missed by 345 ps at
global route, since the compare and the limit take seven levels of x1
gates in one cycle; with the flags registered beside the pix_out flops, the
compare fits its cycle within 1.8 ps, and the port paths, which the grade
leaves 100 to 121 ps, lose 140 to 160 ps to a flag flop and a gate.

Revision History
================

The following table lists the revisions of this specification.

========  ===============================================================
Revision  Change
========  ===============================================================
0.9       The 3-level block of the frozen RTL, with its floorplan, grid and
          clock tree, signed off in run r03
1.0       Release 1.0. The 2-level build of the sizing parameter, the grid
          table as built, and the hand-off views, signed off in run r04
1.1       Release 1.1. The split screen, made as an ECO on the 1.0
          database, signed off in runs r05 to r07
1.2       Release 1.2. The two-level derivative of section 12, with the
          split screen, 12 macros and an outline of its own, signed off
          in runs r08 and r09
1.3       Release 1.3. The two-level derivative laid out again as a 3:1
          strip (448.74 x 149.85 um) with one row of macro pairs, run r11
1.4       Release 1.4. The 165 Hz speed grade of section 13 at 612 ps, in
          the outline and with the pins of release 1.0, with row staging,
          row capture, channel copies of the store requests and spare
          cells, recorded in run r19 and signed off with releases 1.0,
          1.1 and 1.3 in the release run r23
1.5       Revision 1.5 of the speed grade, the output clamp of section 14
          as a metal-only ECO from the spare cells
========  ===============================================================
