==========================
Debander Integration Notes
==========================

.. sectnum::
   :suffix: .

Design
======

The debander is one flat hard block in ASAP7, a 3:1 strip with its long side
east-west. It sits in the panel-rate pipe between the upscaler and the HDR
tone mapper, with the frame-rate converter to its north and the panel
overdrive block to its south. It takes one 4:2:2 pixel per clock on the west
edge and gives the debanded pixel with the same flags on the east edge, a
constant 13 L + P clocks later, where L is the line period and P is the
horizontal latency given in *Debander Specification*. The ports and registers
are described in *Debander Interface*.

Clocking
========

The block has one clock pin, clk, at the middle of the south edge. It is the
pixel clock, 1.4256 GHz (701 ps), and must run whenever either reset is
asserted, because both resets are synchronized on it.

The register clock reg_clk is made inside the block by dividing clk by two,
and it does not leave the block. Its rising edges coincide with every other
clk rising edge. The block drives reg_clk_phase, which is high in the clk
cycle that ends on a reg_clk rising edge. The AXI4-Lite master must run on clk
and use reg_clk_phase as its enable, so that it samples the AXI outputs and
changes the AXI inputs only on those edges. The paths between the master and
the AXI ports are then two clk cycles long, and the chip constraints must say
so with the reason given here.

The timing model gives the clock latency from the clk pin to the registers of
every port, so that the chip can balance its own tree to the pin. Insertion
delay in the block is at most 380 ps to the clk sinks and 450 ps to the
reg_clk sinks.

Resets
======

rst_n resets the pixel path and stops reg_clk. s_axi_aresetn resets the
register port and the registers. Both are asynchronous and active low, and
both may be driven by one chip reset. The following rules apply.

- clk runs while either reset is low, and each reset stays low for at least
  four clk cycles.
- The AXI master is reset whenever either reset of the block is asserted,
  because the block lowers its VALID outputs in reset, which a master outside
  reset would see as a protocol violation.
- After the release, the master waits for the READY outputs. The first frame
  after a combined reset runs with the reset values of the registers. Frame
  starts that arrive before the block is ready are ignored, as the interface
  description gives.

Port Budgets
============

The block is timed with the port budgets below in the func mode, against clk
for the pixel ports and reg_clk_phase and against reg_clk for the AXI ports.
Every input is assumed to be driven by a BUFx4_ASAP7_75t_L and every output
to drive 5 fF, with 0 as the smallest delay.

======================  ==================  =============  =============
Interface               Clock               Input delay    Output delay
======================  ==================  =============  =============
Pixel in                clk, 701 ps         280 ps         --
Pixel out               clk, 701 ps         --             315 ps
reg_clk_phase           clk, 701 ps         --             315 ps
AXI4-Lite               reg_clk, 1403 ps    770 ps         770 ps
rst_n, s_axi_aresetn    clk, 701 ps         280 ps         --
Scan, test modes        clk, 5 ns           1.5 ns         1.5 ns
======================  ==================  =============  =============

scan_en and scan_mode must be 0 in the func mode. scan_out is driven by the
16 scan chains, which shift at 200 MHz.

Raster Limits
=============

The upscaler must deliver a raster within the limits below. A raster outside
them aborts the frame, as the specification gives.

==============================  ===================================
Quantity                        Limit
==============================  ===================================
Active width W                  multiple of 120, from 240 to 3840
Active height H                 2 to 2160 lines
Line period L                   W + 320 to 8191 clocks
Horizontal blanking             at least 320 clocks
Vertical blanking               at least 13 line periods
Delay from input to output      13 L + P clocks
==============================  ===================================

The panel raster of 4400 x 2250 with 3840 x 2160 active meets them with 560
clocks and 90 lines of blanking. The tone mapper receives the output flags at
the same constant delay.

Physical View
=============

The following table gives the pins by edge. The north edge has no pins.

======  =====================================================================
Edge    Pins
======  =====================================================================
West    pix_in_*, at the height of the central channel
East    pix_out_*, at the height of the central channel
South   clk at the centre with rst_n, s_axi_aresetn and reg_clk_phase beside
        it, s_axi_* on both sides of them, scan_* towards both ends
North   none
======  =====================================================================

Signal routing inside the block stays within M1 to M7, and the block is
closed to chip routing on M1 to M7 and the cut layers V1 to V6 over the whole
die. M8 and M9 carry the block's power grid in straps of 1.6 um at a pitch of
21.6 um per rail, with VDD and VSS 10.8 um apart. The supply pins VDD and VSS
are the vertical M9 straps. The horizontal M8 straps are obstructions, and the
chip's M8 and M9 grid can join the pins and run between the straps. The static
IR drop inside the block is at most 3% per rail, measured from these pins. The
chip grid drop to the pins adds to it and must be budgeted by the chip. The
die is 659.286 x 222.750 um.

Hand-off Views
==============

The Makefile builds the following views from the frozen database. Figures
that rest on the abstract model of the SRAM macro are marked as estimates in
them.

==========================  ==================================================
View                        Content
==========================  ==================================================
GDS                         Full layout with the 28 SRAM macros merged
Abstract LEF                Outline, pins with layers, M1 to M7 and V1 to V6
                            obstructed over the whole die, the M8 straps as
                            obstructions, supply pins on M9
Liberty timing model        Port budgets as timing arcs against clk, and the
                            clock latency at each port, for the slow and fast
                            corners
Netlist                     Gate-level Verilog of the routed block
SPEF                        Extracted parasitics of the routed block
SDC                         Block constraints for the func, shift and capture
                            modes
Clock report                Insertion delay per sink group and skew per
                            domain with the SRAM clock pins, and the hold
                            buffer area share
==========================  ==================================================

The first line of the abstract names the run and the commit of its database.
``make check-abstract`` compares the abstract with the routed DEF (outline,
pin names, layers, rectangles, directions and uses, and the obstructions), and
``make handoff`` ends with that check.
