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

Insertion delay in the block is at most 380 ps to the clk sinks and 450 ps
to the reg_clk sinks, and the clock report of run r04 gives the measured
figures. The following table gives, for each port group, the clock latency
from the clk pin to the registers behind its pins, as the timing model
carries it (register_clock_latency_early and _late, earliest early to latest
late). The chip can balance its own tree to the clk pin with these figures.

=============================  ============  ============
Port group                     SS (ps)       FF (ps)
=============================  ============  ============
Pixel inputs                   254-305       160-190
Pixel outputs                  255-301       157-184
reg_clk_phase                  266-305       167-190
AXI inputs                     255-307       153-187
AXI outputs                    255-313       153-196
rst_n, s_axi_aresetn           276-318       173-198
scan_in, scan_en, scan_mode    249-316       157-193
scan_out                       253-311       155-191
=============================  ============  ============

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
16 scan chains, which shift at 200 MHz. In the test modes the budget of
scan_en counts from the falling clk edge, as section 4.1 gives.

The budgets count from the mean clock arrival at the block's registers. The
block's constraints find, when they are read, the register nearest that mean
at the corner of the session, and use its clock pin as the reference pin of
every port delay. On the frozen layout this register differs between the slow
and the fast corner, so the hand-off SDC is written for each mode and corner,
with the register's pin and its late, early and mean latency.

The following table gives the reference registers of the func mode.

======  =========================================================  ==================================================
Corner  clk reference pin                                          reg_clk reference pin
======  =========================================================  ==================================================
SS      u_line_store_level0.u_reduce_tap3.word[182]$_DFF_P_/CLK    u_register_file.level1_edge_threshold[10]$_DFF_P_/CLK
FF      u_line_store_level1.u_o1_tap2.word[5]$_DFFE_PP_/CLK        u_axi_lite_slave.write_data[0]$_DFFE_PP_/CLK
======  =========================================================  ==================================================

In the shift and capture modes scan_mode is held at 1, which opens the
divider's clock gate, but the hand-off SDC of these modes leaves it free, as
the block's own constraints do. Its one load is the test enable of that
gate, and with a constant 1 there plain OpenSTA keeps only the gate's falling
arc, so the reg_clk registers would be timed without the latency of their
tree. The scan_mode port keeps its input delay against clk, which times the
test enable of the gate. The following table gives the worst setup and hold
slack that plain OpenSTA reads from each hand-off SDC of these modes, with
the routed netlist and the hand-off SPEF of its corner (run r10 for 1.0 and
1.1, and the views of the 3:1 derivative rebuilt in run r14).

==============  ================  ================  ================
Mode, corner    1.0 (ps)          1.1 (ps)          Derivative (ps)
                setup / hold      setup / hold      setup / hold
==============  ================  ================  ================
shift, SS       +161.8 / +33.0    +161.8 / +33.0    +162.6 / +30.9
shift, FF       +189.1 / +13.4    +189.1 / +10.9    +190.5 / +11.6
capture, SS     +161.8 / +33.0    +161.8 / +33.0    +162.6 / +31.2
capture, FF     +189.1 / +9.8     +189.1 / +10.9    +190.5 / +11.6
==============  ================  ================  ================

Scan Enable Switch
------------------

The tester switches scan_en between shift and capture while clk is stopped
low, and the hand-off SDCs of both test modes time the switch under the
rules below. In the capture mode scan_en is left free and reaches the SE pin
of every scan flop and the test enable of every clock gate but the
divider's. In the shift mode the SE pins are held at 1, and scan_en reaches
only those test enables.

1. scan_en changes while clk is low, no earlier than the falling edge that
   ends the last shift or capture pulse and at most 1.5 ns after it. This
   window is the input delay of scan_en in the test modes, counted from the
   falling clk edge at the mean clock arrival of the registers.
2. The pulse that would follow that falling edge is left out, so the first
   rising edge after the switch comes at least 7.5 ns after the falling
   edge, and 6.0 ns after the latest switch. The rising-edge flops and the
   clock gates are timed against that edge.
3. The negative-edge flops at the chain heads are timed against the falling
   edge one cycle after the switch's edge, which comes earlier than the
   falling edge that the tester gives.

The following table gives the worst slack of the scan_en paths in the
capture mode, read by plain OpenSTA from each hand-off SDC with the routed
netlist and the hand-off SPEF of its corner (run r24).

============  ======  ====================  ====================
Database      Corner  Rising-edge pins      Negative-edge pins
                      setup / hold (ps)     setup / hold (ps)
============  ======  ====================  ====================
1.0           SS      +3,889.4 / +2,724.1   +1,565.1 / +203.9
1.0           FF      +4,931.1 / +2,605.0   +2,546.5 / +85.0
1.1           SS      +3,886.4 / +2,726.7   +1,560.0 / +206.4
1.1           FF      +4,932.7 / +2,607.8   +2,547.3 / +87.8
Derivative    SS      +4,344.5 / +2,651.0   +1,936.7 / +167.4
Derivative    FF      +5,125.5 / +2,569.7   +2,717.5 / +72.5
Speed grade   SS      +4,023.0 / +2,625.7   +1,734.1 / +158.1
Speed grade   FF      +5,010.1 / +2,554.3   +2,589.3 / +68.6
============  ======  ====================  ====================

Of the 6.0 ns that rule 2 leaves between the latest switch and the next
rising edge, the block needs 2.2 ns, and of the 3.5 ns to the falling edge
of rule 3 it needs 2.0 ns, both at SS in revision 1.1. scan_en must
therefore be stable at its pin at least 2.2 ns before the first rising edge
and 2.0 ns before the first falling edge after a switch. It must also keep
its old value until the falling edge of rule 1, since the hold margin into
the negative-edge flops is only 68.6 ps (speed grade, FF). In the shift mode
the test enables have at least +4,455.8 ps of setup and +2,711.5 ps of hold
slack. The scan switch testbench of ``make scan-shift`` plays this sequence
on the netlist, and its checker fails any switch outside the window of rule
1 or followed by a pulse within 7.5 ns of that falling edge.

Timing Model
============

The Liberty models debander_slow.lib (SS) and debander_fast.lib (FF) describe
the block as one cell whose arcs all refer to the clk pin. Each is extracted
from the routed database with its own parasitics, with only the libraries of
its corner loaded, under the func constraints without the ports' driving
cell. The chip's drivers and loads therefore enter only through the chip's
own timing.

The following table gives the arcs' range for each port group as read from
the models of run r04, at the BUFx4_ASAP7_75t_L transition for inputs and
5 fF for outputs, with an ideal edge at the clk pin. A negative setup means
that data may arrive after the clk edge at the pin, because the registers'
clock arrives later.

=============================  ================  ================  ================  ================
Port group                     Setup or late     Hold or early     Setup or late     Hold or early
                               c2o, SS (ps)      c2o, SS (ps)      c2o, FF (ps)      c2o, FF (ps)
=============================  ================  ================  ================  ================
Pixel inputs                   -135 to -73       172 to 215        -97 to -35        98 to 148
Pixel outputs                  470 to 546        406 to 473        274 to 312        240 to 270
reg_clk_phase                  518               447               288               251
AXI inputs                     -137 to -14       138 to 229        -95 to -40        102 to 148
AXI outputs                    481 to 744        403 to 510        266 to 401        229 to 291
rst_n, s_axi_aresetn (setup)   54 to 55          --                29                --
scan_out (untimed in func)     527 to 816        453 to 706        293 to 451        253 to 391
=============================  ================  ================  ================  ================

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
ports two clk cycles. The data inputs are driven from an ideal source on
both sides, so that the port wire, which the model holds, is the only delay
ahead of the block, and every output drives 5 fF. The wrapper's clk pin gets
the arrival that the port driver gives in the flat block and an ideal edge,
as in the extraction. Every port's setup and hold slack must agree within
3 ps.

The tolerance is the sum of what still differs between the two timings. The
clock reference adds less than 1 ps, as the model takes the timer's latency
to the port registers. The outputs see the 5 fF load as a lumped
capacitance in the wrapper and behind the port wire in the flat block, which
moved their slack by up to 1 ps. Table interpolation adds less than 0.5 ps,
as the tables are sampled every 20 ps to 40 ps of transition where the
delays are nearly linear. The sum is 2.5 ps, so the tolerance is 3 ps. The
largest difference seen on the database of run r04 is 1.14 ps, on the hold
of an AXI input at SS. An earlier form of the check drove the data inputs
from the BUFx4_ASAP7_75t_L on both sides, whose delay into the lumped pin of
the wrapper was up to 10.3 ps shorter than into the port wire of the flat
block, and needed 12 ps.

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
Delay, sampling edge to output  13 L + P clocks
==============================  ===================================

The panel raster of 4400 x 2250 with 3840 x 2160 active meets them with 560
clocks and 90 lines of blanking. The tone mapper receives the output flags at
the same constant delay.

Physical View
=============

The die measures 659.286 x 222.750 um (146,856 um2) with the origin at its
lower left corner, and the core 654.966 x 218.430 um. The following table
gives the signal pins as placed in the database of run r04. Each west and
east pin is an M4 rectangle of 0.084 x 0.024 um on the die edge, and each
south pin an M5 rectangle of 0.024 x 0.084 um. Positions are pin centres,
y on the west and east edges and x on the south edge, from the first bit to
the last. The north edge has no pins.

======================  =====  =====  =====  =================  ==========
Pins                    Bits   Edge   Layer  Position (um)      Pitch (um)
======================  =====  =====  =====  =================  ==========
pix_in_y                10     West   M4     y 107.148-110.604  0.384
pix_in_c                10     West   M4     y 110.988-114.444  0.384
pix_in_de               1      West   M4     y 114.828          --
pix_in_line_start       1      West   M4     y 115.212          --
pix_in_frame_start      1      West   M4     y 115.596          --
pix_out_y               12     East   M4     y 106.380-110.604  0.384
pix_out_c               12     East   M4     y 110.988-115.212  0.384
pix_out_de              1      East   M4     y 115.596          --
pix_out_line_start      1      East   M4     y 115.980          --
pix_out_frame_start     1      East   M4     y 116.364          --
scan_in                 16     South  M5     x 75.036-499.452   spread
scan_out                16     South  M5     x 159.660-584.268  spread
scan_en                 1      South  M5     x 160.812          --
scan_mode               1      South  M5     x 499.596          --
s_axi_awaddr            12     South  M5     x 240.972-242.556  0.144
s_axi_awvalid           1      South  M5     x 242.700          --
s_axi_awready           1      South  M5     x 242.844          --
s_axi_wdata             32     South  M5     x 242.988-247.452  0.144
s_axi_wstrb             4      South  M5     x 247.596-248.028  0.144
s_axi_wvalid            1      South  M5     x 248.172          --
s_axi_wready            1      South  M5     x 248.316          --
s_axi_bresp             2      South  M5     x 248.460-248.604  0.144
s_axi_bvalid            1      South  M5     x 248.748          --
s_axi_bready            1      South  M5     x 248.892          --
reg_clk_phase           1      South  M5     x 329.340          --
rst_n                   1      South  M5     x 329.484          --
clk                     1      South  M5     x 329.628          --
s_axi_aresetn           1      South  M5     x 329.772          --
s_axi_araddr            12     South  M5     x 410.796-412.380  0.144
s_axi_arvalid           1      South  M5     x 412.524          --
s_axi_arready           1      South  M5     x 412.668          --
s_axi_rdata             32     South  M5     x 412.812-417.276  0.144
s_axi_rresp             2      South  M5     x 417.420-417.564  0.144
s_axi_rvalid            1      South  M5     x 417.708          --
s_axi_rready            1      South  M5     x 417.852          --
======================  =====  =====  =====  =================  ==========

Signal routing inside the block stays within M1 to M7, and the block is
closed to chip routing on M1 to M7 and the cut layers V1 to V6 over the whole
die. M8 and M9 carry the block's power grid in straps of 1.6 um at a pitch of
21.6 um per rail, with VDD and VSS 10.8 um apart. The supply pins are the
vertical M9 straps, from y 2.151 to 220.599 um, VSS from x 6.760 and VDD from
x 17.560 (left edges), each every 21.6 um. The horizontal M8 straps are
obstructions in the abstract, and the chip's M8 and M9 grid can join the
pins and run between the straps.

Power and IR Drop
=================

The following figures come from the sign-off run r04 on the workload run of
the testbench at SS. They rest on the abstract SRAM model and are estimates.

==============================  ==============
Figure                          Run r04
==============================  ==============
Total power                     195.0 mW
SRAM macros                     155.4 mW
Clock network                   10.5 mW
Leakage                         3.8 mW
Static IR drop, worst rail      5.3 mV (0.76%)
Limit inside the block          3% per rail
==============================  ==============

The drop is measured with the M9 supply pins as its sources. The chip grid's
drop to the pins adds to it, and the chip must budget it.

Hand-off Views
==============

``make handoff`` builds the following views from the frozen database, and
each view opens with a line that names its generator, the run and the commit
of the database. The abstract LEF, the Liberty models, the SDC files and the
clock reports are kept under ``handoff/`` in the repository, and the sign-off
command's rebuilt check compares each of them with the one built from the
database. GDS, netlist and SPEF are built and not kept. The following table
gives each view with the check that it passed in run r04.

==========================  =================================  ===============================================
View                        Files                              Check
==========================  =================================  ===============================================
GDS                         debander.gds                       Sign-off drc and lvs
Abstract LEF                debander.lef                       make check-abstract: outline, pin names,
                                                               layers, rectangles, directions and uses
                                                               against the routed DEF, M1 to M7 and V1 to V6
                                                               closed, M8 straps, M9 open
Liberty timing model        debander_slow.lib,                 make check-timing-model: each port's setup
                            debander_fast.lib                  and hold slack in a wrapper against flat
                                                               timing with SPEF, within the tolerance of the
                                                               model check
SDC                         debander_MODE_CORNER.sdc, for      make check-handoff-sdc: each file read alone
                            func, shift and capture at slow    in OpenSTA without a warning, with the worst
                            and fast                           slacks of the project constraints, none
                                                               negative, and reg_clk timed through the
                                                               divider's gate (run r10)
Netlist                     debander.v                         Sign-off equivalence of the final netlist
SPEF                        debander_slow.spef,                Read by the model check and the SDC check
                            debander_fast.spef
Clock report                clock_report_slow.txt,             Its own limits (insertion, skew, hold buffer
                            clock_report_fast.txt              share, SLVT share, unannotated drivers)
==========================  =================================  ===============================================

Each check has a fault entry in the sign-off configuration, which plants a
bad view and shows that the check fails on it: a clk pin moved by 0.144 um in
the abstract, one setup arc of the SS model moved by 10 ps, and a clock net
and a data net dropped from the clock report's parasitics.

Revision 1.1
============

Revision 1.1 adds the SPLIT register of *Debander Interface* at 0x010 and
sets CAPABILITY bit 8, for a split-screen demonstration. It was made as an
ECO on the routed database of release 1.0, whose outline, pins, pin order
and placement it keeps. The block drops into the chip as 1.0 did: every pin
keeps its shape and place, and the abstract LEF differs from that of 1.0 in
its first line alone. The RTL of 1.0 stays as the frozen source, and the
change is the patch ``eco/rtl.patch``, whose synthesized netlist is the
reference that the ECO's netlist is proved equal to.

The ECO added 254 cells (45 scan flops, 147 gates and 62 buffers of repair)
and moved or removed none, and 548 nets were routed again. The new flops
stand in the 16 scan chains, which are now 1,157 or 1,158 flops long. The
following figures come from the sign-off run r07 of the revision 1.1
database, and the clock figures from its clock report in run r05. Power and
IR drop rest on the abstract SRAM model and are estimates.

==============================  ==============  ==============
Figure                          1.0, run r04    1.1, r05 and r07
==============================  ==============  ==============
Setup slack, SS (func)          +16.7 ps        +17.4 ps
Hold slack, FF                  +11.9 ps        +10.0 ps
Insertion, clk (SS)             363.6 ps        364.0 ps
Insertion, reg_clk (SS)         347.7 ps        361.2 ps
Skew, clk / reg_clk (SS)        41.9 / 16.7 ps  42.2 / 29.3 ps
Placed cells                    72,066          72,320
Total power                     195.0 mW        195.1 mW
Static IR drop, worst rail      0.76%           0.76%
==============================  ==============  ==============

The new register-file flops hang on leaf nets of reg_clk near them, which
adds up to 16 ps of latency at SS to the registers behind the AXI pins. The
port groups whose figures change are the following, from the flat latencies
of run r05 (earliest early to latest late). Every other group is within 1 ps
of the table in section 2. The stand-alone SDC files of 1.1 name their own
reference registers, picked at the mean arrival, which at SS is 316.7 ps on
clk and 317.9 ps on reg_clk (316.4 and 314.8 ps in 1.0).

=============================  ============  ============
Port group, revision 1.1       SS (ps)       FF (ps)
=============================  ============  ============
AXI inputs                     255-319       154-191
AXI outputs                    255-322       154-196
=============================  ============  ============

The views of revision 1.1 are kept under ``handoff/1.1/`` with the same
names as those of 1.0, and each opens with a line that names run r05 and the
commit of its database. They were built by ``make eco-handoff`` and passed
the checks of section 10 in run r05, and the sign-off command's rebuilt
check of the ECO configuration compares them with the views built from the
ECO database. GDS, netlist and SPEF of 1.1 are built by ``make eco`` and
``make eco-handoff`` and are not kept.

Two-Level Derivative
====================

The derivative is a second block, the debander built with PYRAMID_LEVELS = 2
and the function of revision 1.1, the SPLIT register included. Release 1.2
introduced it at the strip height of the 3-level block (300.40 x 222.75 um).
Release 1.3 lays out the same netlist again as a 3:1 strip of 448.74 x
149.85 um, with the long side east-west and the same pin edges, port names
and budgets, and this section describes that layout. The layout of release
1.2 is built from its release commit 7e3b0cb, and its views are not kept.
Its ports and registers are those of *Debander Interface*, where the section
on the derivative gives what differs. Sections 1 to 11 hold for it except as
follows.

Design and Timing Generator
---------------------------

The derivative puts each pixel on its output ports 5 L + P clocks after the
clk edge that samples it, against 13 L + P for the 3-level block. At the 4K
line period of 4,400 clocks this is 22,144 clocks against 57,344. The tone
mapper's timing generator must be set up for the block that is fitted. The
raster limits of section 7 hold, except that the vertical blanking must be
at least 5 line periods. CAPABILITY reads 0x0000_0102, and the level-2
registers read 0 and ignore writes. The block holds 12 fakeram7_256x256
macros.

The following figures come from the sign-off runs and clock reports of each
database. Power and IR drop rest on the abstract SRAM model and are
estimates.

==============================  ==============  ==============  ==============
Figure                          1.0, run r04    1.2, run r08    1.3, run r14
==============================  ==============  ==============  ==============
Setup slack, SS (func)          +16.7 ps        +26.8 ps        +42.8 ps
Hold slack, FF                  +11.9 ps        +11.4 ps        +10.8 ps
Insertion, clk (SS)             363.6 ps        271.3 ps        239.1 ps
Insertion, reg_clk (SS)         347.7 ps        270.2 ps        222.0 ps
Skew, clk / reg_clk (SS)        41.9 / 16.7 ps  22.2 / 18.3 ps  30.4 / 14.9 ps
Hold buffers, share of area     2.75%           2.07%           2.40%
SLVT share of cells             14.74%          11.60%          14.01%
Placed cells                    72,066          42,366          42,997
Die                             146,856 um2     66,915 um2      67,244 um2
Total power                     195.0 mW        99.1 mW         98.8 mW
SRAM macros                     155.4 mW        69.1 mW         69.2 mW
Static IR drop, worst rail      0.76%           0.50%           0.62%
==============================  ==============  ==============  ==============

Clocking
--------

The clk pin is at x 224.460 um on the south edge, the middle of the edge.
The following table gives the clock latency to the registers behind each port
group, as the derivative's timing model carries it (earliest early to latest
late). The stand-alone SDC files of the derivative name their own reference
registers, at a mean arrival of 207.5 ps on clk and 197.2 ps on reg_clk at
SS, and 125.0 and 111.2 ps at FF.

=============================  ============  ============
Port group, release 1.3        SS (ps)       FF (ps)
=============================  ============  ============
Pixel inputs                   173-209       109-135
Pixel outputs                  162-196       98-121
reg_clk_phase                  175-206       110-129
AXI inputs                     164-203       96-118
AXI outputs                    164-206       96-129
rst_n, s_axi_aresetn           175-206       111-129
scan_in, scan_en, scan_mode    168-215       100-133
scan_out                       162-218       100-133
=============================  ============  ============

A chip tree balanced to the 3-level block's latencies of section 2 is about
100 ps late at SS for the derivative, and one balanced to release 1.2's about
30 ps late, so it must be balanced to this table.

Physical View
-------------

The die measures 448.740 x 149.850 um (67,244 um2) with the origin at its
lower left corner, and the core 444.420 x 145.530 um. The 12 macros stand in
one row along the north edge, and the logic in a band along the south edge.
The pixel pins stand at the middle of the band's height on the west and east
edges, and the south pins are grouped by interface, as the following table
gives. Pin shapes, layers and the closed layers of the abstract are those of
section 8.

======================  =====  =====  =====  =================  ==========
Pins                    Bits   Edge   Layer  Position (um)      Pitch (um)
======================  =====  =====  =====  =================  ==========
pix_in_y                10     West   M4     y 28.716-32.172    0.384
pix_in_c                10     West   M4     y 32.556-36.012    0.384
pix_in_de               1      West   M4     y 36.396           --
pix_in_line_start       1      West   M4     y 36.780           --
pix_in_frame_start      1      West   M4     y 37.164           --
pix_out_y               12     East   M4     y 27.948-32.172    0.384
pix_out_c               12     East   M4     y 32.556-36.780    0.384
pix_out_de              1      East   M4     y 37.164           --
pix_out_line_start      1      East   M4     y 37.548           --
pix_out_frame_start     1      East   M4     y 37.932           --
scan_in                 16     South  M5     x 28.764-30.924    0.144
scan_mode               1      South  M5     x 31.068           --
s_axi_awaddr            12     South  M5     x 164.844-166.428  0.144
s_axi_awvalid           1      South  M5     x 166.572          --
s_axi_awready           1      South  M5     x 166.716          --
s_axi_wdata             32     South  M5     x 166.860-171.324  0.144
s_axi_wstrb             4      South  M5     x 171.468-171.900  0.144
s_axi_wvalid            1      South  M5     x 172.044          --
s_axi_wready            1      South  M5     x 172.188          --
s_axi_bresp             2      South  M5     x 172.332-172.476  0.144
s_axi_bvalid            1      South  M5     x 172.620          --
s_axi_bready            1      South  M5     x 172.764          --
reg_clk_phase           1      South  M5     x 224.172          --
rst_n                   1      South  M5     x 224.316          --
clk                     1      South  M5     x 224.460          --
s_axi_aresetn           1      South  M5     x 224.604          --
s_axi_araddr            12     South  M5     x 276.396-277.980  0.144
s_axi_arvalid           1      South  M5     x 278.124          --
s_axi_arready           1      South  M5     x 278.268          --
s_axi_rdata             32     South  M5     x 278.412-282.876  0.144
s_axi_rresp             2      South  M5     x 283.020-283.164  0.144
s_axi_rvalid            1      South  M5     x 283.308          --
s_axi_rready            1      South  M5     x 283.452          --
scan_out                16     South  M5     x 417.660-419.820  0.144
scan_en                 1      South  M5     x 419.964          --
======================  =====  =====  =====  =================  ==========

The block is closed to chip routing on M1 to M7 over the whole die, as the
3-level block is. The power grid is that of section 8. The supply pins are
the vertical M9 straps, from y 2.151 to 147.699 um, VSS from x 6.760 and VDD
from x 17.560 (left edges), each every 21.6 um.

Views
-----

The views of the derivative are kept under ``handoff/l2/`` with the names of
section 10, and each opens with a line that names run r15 and the commit of
its database. ``make l2-handoff`` builds them from the derivative's database
and runs the checks of section 10 on them, and the sign-off command's rebuilt
check of ``signoff/debander_l2.toml`` compares them with the views just built.
GDS, netlist and SPEF are built by ``make l2`` and ``make l2-handoff`` and
are not kept.

The model check of the derivative passes with one listed difference. The
first gate behind s_axi_araddr[10] is an AO32 whose A2 and A3 inputs share a
net. The extraction times the two inputs as switching together, which makes
the falling arc faster than flat timing gives, so the model's hold slack of
that port is 14.0 ps below flat timing at SS and 7.0 ps below at FF. The
model is pessimistic there, and the check prints the row as WAIVED within a
bound of 16 ps at SS and 9 ps at FF. Every other port agrees within the
tolerance of 3 ps.

165 Hz Speed Grade
==================

The speed grade is revision 1.1 at a 612 ps clock, for a 165 Hz panel on the
same 4400 x 2250 raster. It replaces revision 1.1 in the chip floorplan. Its
die, pins, pin order, pin shapes and layers are those of section 8, which
the sign-off command's frozen check holds against the routed database of
revision 1.1, and its ports, registers and CAPABILITY value are those of
revision 1.1. Sections 1 to 11 hold for it except as follows.

Timing at the Ports
-------------------

The output delay is 13 L + P clocks, with P = 144 clocks, and the AXI4-Lite
transfers take the same numbers of reg_clk cycles, so the tone mapper's
timing generator keeps its settings. The port budgets are the shares of
section 4 at the new period, as the following table gives. *Debander
Interface* gives the same figures.

==============================  ==============  ==============
Item                            Revision 1.1    Speed grade
==============================  ==============  ==============
clk period                      701 ps          612 ps
reg_clk period                  1,403 ps        1,224 ps
Pixel inputs, input delay       280 ps          245 ps
Pixel outputs, output delay     315 ps          275 ps
AXI4-Lite, input and output     770 ps          672 ps
Resets, input delay and bound   280, 500 ps     245, 465 ps
==============================  ==============  ==============

The AXI4-Lite paths keep their two clk cycles, 1,224 ps at the grade. The
multicycle lines of section 2 apply unchanged.

Clocking
--------

The clk pin is at x 329.628 um on the south edge, as in section 8. The
following table gives the clock latency to the registers behind each port
group, as the grade's timing model carries it (earliest early to latest
late), from the hand-off run r19. The tree of the grade reaches 21,909
flops on clk, against 17,968 in revision 1.1, and the registers behind the
ports lie about 20 ps later at SS than those of release 1.0 (section 2). A
chip tree balanced to section 2 is that much early for the grade, so it must
be balanced to this table. The
stand-alone SDC files of the grade name their own reference registers, at a
mean arrival of 314.4 ps on clk and 314.3 ps on reg_clk at SS, and 192.9 and
190.8 ps at FF.

=============================  ============  ============
Port group, speed grade        SS (ps)       FF (ps)
=============================  ============  ============
Pixel inputs                   275-328       165-200
Pixel outputs                  271-321       161-192
reg_clk_phase                  274-316       167-192
AXI inputs                     274-326       167-200
AXI outputs                    274-330       167-199
rst_n, s_axi_aresetn           280-326       170-198
scan_in, scan_en, scan_mode    271-329       164-202
scan_out                       272-332       162-206
=============================  ============  ============

Figures
-------

The following figures come from the sign-off run r19 of the grade and from
its clock report, against revision 1.1 (runs r05 and r07). Power and IR drop
rest on the abstract SRAM model and are estimates.

==============================  ==============  ==============
Figure                          1.1, r05, r07   Grade, r19
==============================  ==============  ==============
Clock period                    701 ps          612 ps
Setup slack, SS (func)          +17.4 ps        +25.0 ps
Hold slack, FF                  +10.0 ps        +11.6 ps
Insertion, clk (SS)             364.0 ps        355.6 ps
Insertion, reg_clk (SS)         361.2 ps        345.9 ps
Skew, clk / reg_clk (SS)        42.2 / 29.3 ps  28.3 / 14.8 ps
Hold buffers, share of area     2.74%           3.83%
SLVT share of cells             14.71%          15.07%
Placed cells                    72,320          87,715
Total power                     195.1 mW        226.0 mW
SRAM macros                     155.4 mW        169.2 mW
Clock network                   10.6 mW         14.8 mW
Leakage                         3.8 mW          3.8 mW
Static IR drop, worst rail      0.76%           0.94% (6.6 mV)
==============================  ==============  ==============

The power comes from the workload run of the testbench at the grade's
period, so it grows with the clock. The chip's grid must carry the 226 mW
through the M9 supply pins of section 8, which are unchanged, and the drop
in the chip's grid to those pins adds to the block's 0.94%.

Spare Cells
-----------

The grade holds 102 clusters of spare cells for later changes in the metal
layers only, 1,734 cells (1.98% of the placed cells). Each cluster holds two
INVx1, an INVx3, two BUFx2, a BUFx4, two NAND2x1, two NOR2x1, an AO21x1, an
AO22x1, an OA21x2, an OA22x2, an XOR2x1 and a DFFHQNx1, all of RVT, and a
TIELOx1 that ties every input of the cluster, the flop's clock and data
included. The outputs are open. The clusters stand 29.65 um apart in two rows
along the central channel, 21.84 um apart in the end zones and 28 um apart
in each half of every pin channel, so that every register has a cluster
within 30 um (26.6 um at most, Manhattan distance). They are fixed in place,
outside the scan chains and the clock tree. The clock report counts them in
its logic cells, under the hold-buffer and SLVT shares, and gives their
count on a line of its own. The following table, written from the final
database by ``make grade165-spare-table``, gives each cluster's centre and
contents.

.. include:: spare_cells.rst

Views
-----

The views of the grade are kept under ``handoff/165hz/`` with the names of
section 10, and each opens with a line that names run r19 and the commit of
its database. ``make grade165-handoff`` builds them and runs the checks of
section 10, and the sign-off command's rebuilt check of
``signoff/debander_165hz.toml`` compares them with the views just built. The
model check passes with one listed difference. The first gate behind
s_axi_wstrb[1], after its input and hold buffers, is an AO32 whose A2 and A3
inputs share the port's net, and the model's hold slack of that port is 9.5
ps below flat timing at SS and 6.9 ps at FF, within bounds of 12 and 9 ps,
as for the derivative's s_axi_araddr[10]. In the shift mode the SDC holds the
SE pins of the scan flops (cells ``SDF*``) at 1 rather than the scan_en port,
so that the clock gates pass their clock, and a chip-level reading must
scope that query to the block's instance.

Revision 1.5
============

Revision 1.5 is the speed grade with a clamp of the output to the narrow
video range, made in the metal layers alone from the grade's spare cells on
the routed database of release 1.4. The die, pins, layers, cells and their
places are those of section 13, which the sign-off command's frozen check
holds against the grade's routed database. Section 13 holds for it except
as follows.

Register Change
---------------

CONTROL bit 8, CLAMP, is a read-write field with reset 0, written through
byte lane 1 and copied at each accepted frame start. With the frame's copy
at 1, pix_out_y is limited to 256..3760 and pix_out_c to 256..3840 on every
output pixel, blanking stays 0, and with CLAMP at 0 the output is that of
revision 1.1. CAPABILITY reads 0x0000_0303, so that software can tell the
revision from 1.1 and the grade. *Debander Interface* gives the fields and
the hazard rows.

Differences at the Ports
------------------------

The flags of the clamp are registered beside the pix_out flops, and bits 0
to 8 of pix_out_y and pix_out_c pass one spare gate between their flop and
their port. Their clock-to-output arcs in the Liberty views are therefore
longer than the grade's, and in run r25 the setup budget of 275 ps is missed
by up to 40.3 ps at SS on 9 of them, worst on pix_out_y bits 4, 7, 6, 5 and
2. The Liberty arcs of these bits carry one arc for the two flops that
launch them and are pessimistic against flat timing by up to 20.8 ps, as the
waivers of the model check list. Bits 9 to 11, pix_out_de and the flags, the
inputs, the AXI4-Lite ports, the latencies and the clock latencies at the
ports are those of the grade. The clock reports count the ten spare flops
among the sinks (21,917 on clk, 554 on reg_clk), with insertion and skew as
the grade's, and the power of run r25 is 226.1 mW, within 0.1 mW of the
grade's. The tester's rule for the scan_en switch (section 4.1) holds as for
the grade.

Spare Cells
-----------

The clamp takes spare cells of 17 clusters along the central channel and
in two pin channels. Its ten flops are functional flops outside the scan
chains, clocked on leaf nets of the clk and reg_clk trees. In the capture
mode their state is not controlled, so read bit 8 of CONTROL and bits 0 to 8
of pix_out_y and pix_out_c can capture unknown values and must be masked,
and the faults of the compare and of the flag gates are not covered by
scan. The following table, written by the ECO script, gives each spare cell
used, its cluster and its function, and the spares left in each cluster
that the clamp uses.

.. include:: clamp_spares.rst


AXI Slave Mend
==============

After rst_n alone, the AXI4-Lite slave of the earlier databases showed the
BVALID or RVALID of a transfer caught by the reset once reg_clk ran again,
although the master, reset with the core (section 3), had nothing
outstanding, and a master that raised BREADY and RREADY only after its own
handshakes then found the port stalled. Every database now clears both
responses on the first reg_clk edge after a core reset, while the output
mask is still clear. *Debander Interface* gives what the ports show for
each phase of a transfer that rst_n catches. The registers, the latencies
and every other port are unchanged.

The mend is one change of the response flops' D inputs, each ANDed with
axi_enable, made as an ECO on the routed database of each configuration.
The following table gives the cells that it takes.

=====================  ==================================  ======================
Database               Cells                               Frozen against the
                                                           database before it
=====================  ==================================  ======================
1.0, 1.1, derivative   Three new cells:                    Outline, pins and the
                       slave_mask_inverter (INVx3),        placement of every
                       slave_write_response and            other cell
                       slave_read_response (AND2x2)
Speed grade, 1.5       Three spares: spare_p4s1_inv3       Base layers, outline
                       (INVx3), spare_c09_oa1 and          and pins, with no cell
                       spare_p5s1_oa1 (OA21x2, both A      added, moved or
                       pins on the old D)                  resized
=====================  ==================================  ======================

The timing models of the grade and revision 1.5 carry the hold arc of
s_axi_rready through the spare OA21 with up to 3.6 ps of pessimism against
flat timing, which the model check lists as a waiver.
