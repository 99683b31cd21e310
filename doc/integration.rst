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

At the chip, every path between the master and an AXI port except
s_axi_aresetn gets two clk cycles for setup, and hold stays on the launching
edge. For an instance u_debander of the timing model this reads as follows,
with the AXI pins that have arcs (address bits 1 and 0 have none).

::

   set_multicycle_path 2 -setup -to      $axi_input_pins
   set_multicycle_path 1 -hold  -to      $axi_input_pins
   set_multicycle_path 2 -setup -through $axi_output_pins
   set_multicycle_path 1 -hold  -through $axi_output_pins

The hand-off SDC of the func mode lists both pin sets in full.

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

The budgets count from the mean clock arrival at the block's registers. The
block's constraints find, when they are read, the register nearest that mean
at the corner of the session, and use its clock pin as the reference pin of
every port delay. On the frozen layout this register differs between the slow
and the fast corner, so the hand-off SDC is written for each mode and corner,
with the register's pin and its late, early and mean latency.

Timing Model
============

The Liberty models debander_slow.lib (SS) and debander_fast.lib (FF) describe
the block as one cell whose arcs all refer to the clk pin. Each is extracted
from the routed database with its own parasitics, with only the libraries of
its corner loaded, under the func constraints without the ports' driving
cell. The chip's drivers and loads therefore enter only through the chip's
own timing.

The setup and hold arcs of the inputs and the clock-to-output arcs of the
outputs contain the clock latency inside the block and its 5% derates. The
AXI ports are modelled against clk as well, with the latency through the
divider in their arcs. Every clock-to-output arc has an early and a late
group, the early one marked by an sdf_cond. Every pin with registers behind
it carries register_clock_latency_early and register_clock_latency_late, the
latency in ps from the clk pin to those registers as flat timing gives it
with the port driver.

The extraction leaves some arcs wrong, and the build corrects them in a
post-step as follows.

- Its clock-to-output and clock tree tables have no derates while its checks
  have them. The early tables are scaled by 0.95 and the late ones by 1.05.
- An output driven from clk and from reg_clk registers, such as the AXI VALID
  and READY outputs behind the clk mask flop, keeps only its clk arcs. A
  second extraction without clk launches gives the reg_clk arcs, and the
  earlier early group and the later late group are kept.
- Its latency from the clk pin to the port registers comes from its own
  delay calculation, which gave up to 9 ps more than the timer at FF and
  agreed within 1 ps at SS. Each pin's arcs move by the difference to the
  timer's latency of its registers, early for setup and the early group,
  late for hold and the late group.
- The setup arcs of rst_n and s_axi_aresetn have the tree latency to their
  synchronizers taken off. It is added back, so that they hold the delay from
  the pin to the first stage plus its setup, which is what the bound
  set_max_delay -ignore_clock_latency of the block limits. The chip bounds
  these resets the same way, with set_false_path -hold.

scan_in has no arcs in the func mode, and scan_en and scan_mode have none
because they are constant. scan_out keeps its clock-to-output arcs, although
the func mode does not time them.

The arcs grow with the transition at the clk pin, by about 12 ps of latency
from an ideal edge to 60 ps at SS. Flat timing does not show that growth.
With the 60 ps that the port driver gives the pin in the flat block, the
model's slack of pix_in_c[7] departed from flat timing by 10 ps, against
2 ps with an ideal edge. The chip should keep this in mind for the setup of
the inputs, which gains from the extra latency.

Model Check
===========

``make check-timing-model`` puts the model of each corner into a wrapper and
times it in OpenSTA with the func budgets. The flat database is timed with
its SPEF under the same budgets when the views are built. Both count every
port delay from an ideal clk edge with the reference latency added as a
number, late for the maximum and early for the minimum, and give the AXI
ports two clk cycles. The wrapper's clk pin gets the arrival that the port
driver gives in the flat block and an ideal edge, as in the extraction. Every
port's setup and hold slack must agree within 12 ps.

The tolerance is the sum of what differs between the two timings. The data
inputs' driver sees a lumped pin capacitance in the wrapper and the RC wire
of the port in the flat block, and its delay was up to 10.3 ps shorter in the
wrapper (s_axi_wvalid at SS, 31.6 ps against 41.9 ps into 26 fF). The
extraction computes the path behind the pin from an ideal edge, so the
difference reaches the slack of an input almost whole. The clock reference
adds less than 1 ps, as the model takes the timer's latency to the port
registers, and the outputs agree within that. Table interpolation adds less
than 0.5 ps, as the tables are sampled every 20 ps to 40 ps of transition
where the delays are nearly linear. The sum is 11.8 ps, so the tolerance is
12 ps. The largest difference seen on the frozen database is 10.5 ps at SS
and 6.8 ps at FF, both on the hold of AXI inputs.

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
Liberty timing model        Setup, hold and clock-to-output arcs against clk,
                            and the clock latency at each port, for the slow
                            and fast corners
Netlist                     Gate-level Verilog of the routed block
SPEF                        Extracted parasitics of the routed block
SDC                         Stand-alone block constraints for the func, shift
                            and capture modes at each corner, with the
                            reference registers written out
Clock report                Insertion delay per sink group and skew per
                            domain with the SRAM clock pins, and the hold
                            buffer area share
==========================  ==================================================

The first line of the abstract names the run and the commit of its database.
``make check-abstract`` compares the abstract with the routed DEF (outline,
pin names, layers, rectangles, directions and uses, and the obstructions), and
``make handoff`` ends with that check.
