=====================================
Run r04: Release 1.0
=====================================

Release 1.0 is commit ed35211. It was cloned into an empty folder,
with build/ a link to an empty folder, and built and judged there by one
command, as a new user would run it::

   make signoff SIGNOFF_FLAGS=--release

That command rebuilt synthesis and the layout to GDS on 8 threads, wrote the
hand-off views and ran their checks (``make handoff``), ran the whole
sign-off command with the release bars, then the scan shift simulation and
the four-state reset run on the final netlist, and the worst-path report
(``make paths``). It took 82 minutes and ended with exit status 0.

Repeatability
=============

The layout of this run is the one of run r03, and so is the layout picture
of the README, which ``make image`` redrew from this run's DEF byte for byte. Its DEF equals byte for byte
the DEF of r03 (commit 5786438) and that of a first clean rebuild made
earlier at commit d3b1d6f, and its synthesized netlist equals the frozen
one. The GDS files differ only in the time stamp of their header. The RTL
change for 2 pyramid levels since r03 leaves the 3-level netlist unchanged,
so every later stage repeated exactly at its pinned thread count.

Verdict
=======

The sign-off run judged the func, shift and capture modes at SS, TT and FF
with extracted parasitics. The following lines are taken from its report.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      11 of 11 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS debander: 31 passed; not applicable: frozen, antenna, levels

The project's own checks of the same run ended as follows.

.. code-block:: text

   clock_report: every target met at the slow corner
   clock_report: every target met at the fast corner
   checked 196 pins, 13 closed layers and 20 M8 straps of build/flow/handoff/debander.lef against build/flow/final/debander.def
   handoff_sdc func slow: PASS
   handoff_sdc func fast: PASS
   handoff_sdc shift slow: PASS
   handoff_sdc shift fast: PASS
   handoff_sdc capture slow: PASS
   handoff_sdc capture fast: PASS
   PASS   (the timing model check, after the lines below)
   tolerance 3.0 ps
   SCAN SHIFT PASS: 16 chains, 2374 cycles at 5.0 ns
   FOUR STATE PASS: synth, 10712 cycles at 701 ps
   FOUR STATE PASS: final, 10712 cycles at 701 ps

Figures
=======

The following table gives the main figures against r03. The record check
compared them with ``runs/signoff.csv`` and found every one within 2%.

==================================  ==============  ==============
Figure                              r03             r04
==================================  ==============  ==============
Setup slack, worst (func SS)        +16.7 ps        +16.7 ps
Hold slack, worst (FF)              +11.9 ps        +11.9 ps
clk insertion, max (SS)             363.6 ps        363.6 ps
reg_clk insertion, max (SS)         347.7 ps        347.7 ps
Skew, clk with SRAM pins (SS)       41.9 ps         41.9 ps
Hold buffers, share of cell area    2.75%           2.75%
SLVT share of cells                 14.7%           14.7%
Cell area                           11,963 um2      11,963 um2
Die area                            146,856 um2     146,856 um2
Placed cells                        72,066          72,066
IR drop (estimate)                  0.76%           0.76%
Power, workload (estimate)          195.0 mW        195.0 mW
Mutants caught, all and control     29/30, 17/20    29/30, 17/20
Router and DRC violations           0               0
==================================  ==============  ==============

Power and IR drop rest on the abstract SRAM model and are estimates. Paths
through the macros are timed from its typical view with a 10% derate.

Worst Paths
===========

The excerpts below come from the sign-off run's own timing reports (setup at
SS, hold at FF in each mode) and from ``make paths``, which times the same
final layout in OpenSTA with the run's parasitics for the kinds of path that
those reports do not single out. Times are in ps.

Setup at SS, func mode
----------------------

The five worst endpoints are write-data pins of SRAM macros, all fed by the
falling-edge staging flops of level-0 channel 5 and level-1 channel 6.

.. code-block:: text

   Endpoint (u_... stands for u_line_store)       Required  Actual   Slack
   u_..._level0.u_channel5.g_macro[1]/wd_in[120]  940.70  924.04   16.66 (MET)
   u_..._level0.u_channel5.g_macro[3]/wd_in[103]  938.72  921.54   17.18 (MET)
   u_..._level1.u_channel6.g_macro[2]/wd_in[158]  957.69  938.53   19.16 (MET)
   u_..._level0.u_channel5.g_macro[1]/wd_in[213]  940.70  921.12   19.58 (MET)
   u_..._level0.u_channel5.g_macro[3]/wd_in[49]   938.72  918.94   19.78 (MET)

The worst of them, in full:

.. code-block:: text

   Startpoint: u_line_store_level0.u_channel5.g_whole.u_group.stage_write_data[120]$_DFF_N_
               (falling edge-triggered flip-flop clocked by clk)
   Endpoint: u_line_store_level0.u_channel5.g_whole.u_group.g_macro[1].u_sram.u_macro
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                         350.5  350.5   clock clk (fall edge)
                         348.2  698.7   clock network delay (propagated)
                   30.4    0.0  698.7 v u_line_store_level0.u_channel5.g_whole.u_group.stage_write_data[120]$_DFF_N_/CLK (SDFLx1_ASAP7_75t_L)
        1    2.3   39.4   81.8  780.5 v u_line_store_level0.u_channel5.g_whole.u_group.stage_write_data[120]$_DFF_N_/QN (SDFLx1_ASAP7_75t_L)
        2   12.6   44.5   24.3  804.8 ^ rebuffer18434/Y (INVx4_ASAP7_75t_SL)
        2   18.4   47.7   26.9  831.7 v _069046_/Y (INVx5_ASAP7_75t_SL)
        2   24.5  141.3   75.0  906.7 ^ rebuffer20228/Y (INVx2_ASAP7_75t_SL)
                  110.9   17.3  924.0 ^ u_line_store_level0.u_channel5.g_whole.u_group.g_macro[1].u_sram.u_macro/wd_in[120] (fakeram7_256x256)
                                924.0   data arrival time
                         701.0  701.0   clock clk (rise edge)
                         301.1 1002.1   clock network delay (propagated)
                         -21.0  981.1   clock uncertainty
                           9.6  990.7   clock reconvergence pessimism
                                990.7 ^ u_line_store_level0.u_channel5.g_whole.u_group.g_macro[1].u_sram.u_macro/clk (fakeram7_256x256)
                         -50.0  940.7   library setup time
                                940.7   data required time
   -------------------------------------------------------------------------
                                940.7   data required time
                               -924.0   data arrival time
   -------------------------------------------------------------------------
                                 16.7   slack (MET)

Each is a half-cycle path: the staging flop launches on the falling edge
and the macro captures on the next rising edge. What limits it is the
clock tree, then the wire. The macro's clock pin is reached 47 ps before the
staging flop (301.1 against 348.2 ps), which takes that much from the half
cycle, and the last inverter drives the write-data pins of two macros of
the channel (24.5 fF, 141 ps of slew, 75 ps of delay). The macro's setup of
50 ps and the 21 ps of uncertainty take the rest. If margin were needed,
the next step would be to delay the macro clock pins of these channels by
about 20 ps with a buffer on their branch (the read side of the same macros
has 52 ps of setup slack and 153 ps of hold slack), and to give each macro
of a pair its own driver of the write data.

Timed with the layout tool's own timer on the same database and
parasitics, the level-1 channel 6 path reads +6.3 ps, against +19.2 ps in
sign-off, because that timer credits less clock pessimism on a path
launched on the falling edge (18.0 against 30.8 ps). The flow's routed gate,
which uses that timer, therefore works to a stricter figure than sign-off.

The raster timing path that the trial placement p01 named is no longer
among the worst. The worst path from a raster timing register now stays
inside that unit (output_base to l0_output_row1, +64.0 ps).

Hold at FF
----------

The worst hold endpoint is the same in all three modes, because the test
modes keep the pixel ports' smallest input delay of 0.

.. code-block:: text

   func     FF    11.9  pix_in_y[2] (input port clocked by clk) -> u_pixel_input.input_y[2]$_DFF_P_
   shift    FF    11.9  pix_in_y[2] (input port clocked by clk) -> u_pixel_input.input_y[2]$_DFF_P_
   capture  FF    11.9  pix_in_y[2] (input port clocked by clk) -> u_pixel_input.input_y[2]$_DFF_P_

The path runs from pix_in_y[2] through its port buffer and two hold buffers
to the input flop. What limits it is the clock tree against the port
budget: the input delay of 0 counts from the reference register's clock pin
(188.0 ps at FF), while the input flops at the west end get their clock
26 ps later (213.8 ps), and 8 ps of uncertainty come on top. If margin were
needed, a third hold buffer on each pixel input would add about 12 ps, taken
from their setup slack.

SRAM output to flop
-------------------

.. code-block:: text

   func SS setup, SRAM output to flop: 52.5
     from u_line_store_level0.u_channel5.g_whole.u_group.g_macro[2].u_sram.u_macro
     to   u_line_store_level0.u_channel5.g_whole.u_group.read_data[32]$_DFF_P_
   func FF hold, SRAM output to flop: 153.0
     from u_line_store_level0.u_channel4.g_whole.u_group.g_macro[1].u_sram.u_macro
     to   u_line_store_level0.u_channel4.g_whole.u_group.read_data[3]$_DFF_P_

What limits the setup is the macro's clock-to-output of 240 ps (its typical
view with 10% derate), then two inverters that carry the read bit across the
channel to the read register. Hold has 153 ps. A register placed at the
macro's pins would be the next step, at the cost of one clock of latency,
which the store's schedule would have to absorb.

Between clk and reg_clk
-----------------------

.. code-block:: text

   func SS setup, reg_clk to clk: 287.4
     from u_register_file.level1_strength_y[0]$_DFF_P_
     to   u_config_shadow.level1_strength_y[0]$_DFFE_PP_
   func FF hold, reg_clk to clk: 18.7
     from u_register_file.level2_edge_threshold[2]$_DFF_P_
     to   u_level1_center_delay.g_shift.stage[2][0]$_DFF_P_
   func SS setup, clk to reg_clk: 59.7
     from u_line_store_level0.u_channel5.g_whole.u_group.stage_chip_enable[3]$_DFF_N_
     to   u_axi_lite_slave.read_response$_DFFE_PP_
   func FF hold, clk to reg_clk: 18.0
     from u_config_shadow.level1_curve[9]$_DFFE_PP_
     to   u_register_file.level1_curve[9]$_DFF_P_

The configuration paths from reg_clk to clk carry hold buffers (seven on
the worst setup path), because both clocks leave the same tree within
about 20 ps of each other, and still have 287 ps of setup. The worst hold
paths between the domains in both directions are scan chain hops from a
flop's output straight to the next flop's scan input, limited by the
difference between the two trees' arrivals, and met by 18 ps without a
buffer. The worst setup from clk to reg_clk is such a hop too, launched by a
falling-edge staging flop of level-0 channel 5, so it has half a clk cycle
(350.5 ps). Stitching that chain so that no falling-edge flop feeds an AXI
slave flop would remove it.

Hand-off Views
==============

The views were rebuilt from this database, and the rebuilt check of the
sign-off run found each equal to the copy committed under ``handoff/``. They
are equal byte for byte, where the check allows 1% on Liberty figures. The
view checks of ``make handoff`` ended as follows.

.. code-block:: text

   checked 196 pins, 13 closed layers and 20 M8 straps of build/flow/handoff/debander.lef against build/flow/final/debander.def
   handoff_sdc func slow: worst setup    16.974 ps, project constraints    16.974 ps, same
   handoff_sdc func slow: worst hold     32.973 ps, project constraints    32.973 ps, same
   handoff_sdc func slow: PASS
   timing_model slow AXI inputs     122 checks  worst difference setup  -0.44 ps  hold  -1.14 ps
   timing_model slow AXI outputs     74 checks  worst difference setup  -1.01 ps  hold  -0.47 ps
   tolerance 3.0 ps

Not Run
=======

The 2-level block was neither laid out nor signed off. The equivalence check
covers the func mode only. Nothing in this run was waived.
