==========================================
Runs r17 to r22: 165 Hz Speed Grade
==========================================

The speed grade runs revision 1.1 at 612 ps in the outline and with the pins
of release 1.0. Run r17 measured the gap with the RTL of revision 1.1, run
r18 laid out the patched RTL with its spare cells and timed it with the
sign-off command's timing checks, and run r19 recorded the grade's figures.
Runs r20 to r22 recorded the figures of the three released databases again
under the new shift-mode constraints.
``scripts/path_classes.tcl`` gives the worst setup endpoints of each class
of a stage database at SS, and the lines below come from it.

Run r17: the Gap
================

r17 built the source copy with an empty RTL patch, synthesized it with
``constraints/grade165/flow.sdc`` and ran the grade's flow variant to GDS on
8 threads, with the repair margin of release 1.0 (0 ps) and without the setup
derate of the macro, which came later with finding S2. Synthesis gave 57,551
cells, 18,520 registers and 86,255 um2 with the macros. The starting
utilization in the outline of 1.0 was 62.04%.

.. code-block:: text

   path_class: stage 3_place.odb, SS, ideal clocks, placement parasitics
   path_class: SRAM read to first flop            worst     45.2 ps  endpoints   1920  failing      0
   path_class: staging flops to SRAM inputs       worst     24.5 ps  endpoints   7000  failing      0
   path_class: write word to staging flops        worst     18.2 ps  endpoints   6060  failing      0
   path_class: stage 6_final.odb, SS, propagated clocks, extracted parasitics
   path_class: SRAM read to first flop            worst     20.2 ps  endpoints   1920  failing      0
   path_class: staging flops to SRAM inputs       worst     -8.6 ps  endpoints   7000  failing     16
   path_class: write word to staging flops        worst      2.6 ps  endpoints   6060  failing      0
   path_class: clk to reg_clk                     worst     24.9 ps  endpoints    967  failing      0
   path_class: unit u_axi_lite_slave              worst     24.9 ps  endpoints    282  failing      0

Every class met 612 ps at placement. After the tree and routing the flow
ended at -8.6 ps with 16 failing endpoints and -55.8 ps of total negative
slack, all in the staging paths of level-0 channel 5. The worst of them
shows the cause. The staging flop, an SDFLx1 of RVT, drove the write-data
pins of all four macros of the channel, north and south, and spent 147 ps
from its clock to the pin with slews of 71 and 127 ps.

.. code-block:: text

   306.0  clock clk (fall edge)
   634.3  stage_write_data[199]$_DFF_N_/CLK (SDFLx1_ASAP7_75t_SL)
   689.1  stage_write_data[199]$_DFF_N_/QN
   726.7  rebuffer22029/Y (BUFx3_ASAP7_75t_SL)      slew  71.1
   807.8  rebuffer20853/Y (INVx5_ASAP7_75t_SL)      slew 127.3
   835.9  g_macro[1].u_sram.u_macro/wd_in[199]
   892.1  g_macro[1].u_sram.u_macro/clk, clock at 612 ps
   827.3  data required time
    -8.6  slack (VIOLATED)

The full table of classes and units of both stages is in the specification,
section 13.3.

Fixes
=====

Each fix was judged on a whole layout, since the flow takes about three
minutes to GDS. The following table gives the flow's worst slack on the
final database after each step (the flow's extraction, SS).

==========================================  ===========  ============================
Step                                        Worst slack  Worst class
==========================================  ===========  ============================
r17, revision 1.1 RTL, margin 0             -8.6 ps      staging to SRAM input
Margin 20 ps alone                          -13.6 ps     staging to SRAM input
Row staging and row capture, margin 0       -31.6 ps     staging to SRAM input, and
                                                         write word to staging
                                                         (-24.8 ps, 264 failing)
Row staging, row capture, channel copies    +2.5 ps      write word to staging
of the write word and request, margin 20
Spare cells added after global placement    -0.8 ps      level-1 write word to
                                                         channel 6 staging
Setup derate of the macro (finding S2),     +20.8 ps     write word to staging
run r18
==========================================  ===========  ============================

The margin alone did not help, because the flops that missed were of the
smallest drive and the routes that cost them the slack came after repair.
Row staging and row capture halved the load of each staging flop and moved
each capture register to its row, but the write word then drove ten staging
flops a bit along the strip in half a cycle, and that class failed. A copy
of the write word and of the request for each channel put the long wire on
the full cycle from the packer, where it has 96.0 ps in r18. The derate of
the macro's setup check made repair aim 5 ps higher on the staging paths,
and the layout with it ended 21 ps better. How much of that comes from the
derate and how much from the spread of repair between layouts was not
measured.

Run r18
=======

r18 is the layout of commit 9ce0049: the patched RTL (66,044 cells, 22,461
registers), 102 spare clusters of 1,734 cells inserted after the scan
chains were stitched, the macro's setup derate and a repair margin of 20 ps.
The flow's final database gave the following classes.

.. code-block:: text

   path_class: stage 6_final.odb, SS, propagated clocks, extracted parasitics
   path_class: SRAM read to first flop            worst     54.3 ps  endpoints   3360  failing      0
   path_class: staging flops to SRAM inputs       worst     21.8 ps  endpoints   7000  failing      0
   path_class: write word to staging flops        worst     20.8 ps  endpoints  10542  failing      0
   path_class: pixel input                        worst     64.8 ps  endpoints     23  failing      0
   path_class: pixel output                       worst     61.3 ps  endpoints     28  failing      0
   path_class: AXI4-Lite inputs                   worst    156.5 ps  endpoints     63  failing      0
   path_class: AXI4-Lite outputs                  worst    167.3 ps  endpoints     37  failing      0
   path_class: clk to reg_clk                     worst    111.2 ps  endpoints    983  failing      0
   path_class: reg_clk to clk                     worst    132.6 ps  endpoints    398  failing      0

The sign-off command's timing checks on r18 (``--only slack, clocks,
electrical, constrained, exceptions, crossings``) all passed. Setup at SS in
the func mode is +25.0 ps, on the level-0 write word of channel 3 into its
staging flops, and hold at FF is +11.6 ps.

Run r19
=======

r19 ran ``make grade165-signoff G165_SIGNOFF_FLAGS=--record`` on 8 threads in
the main checkout, after the shift-mode constraints of run r16 were merged
and the grade's views were committed (commit 5bc0a8e). The database came out
byte for byte as in r18. The whole sign-off run of
``signoff/debander_165hz.toml`` took 55 minutes beside other work.

.. code-block:: text

   SIGNOFF PASS debander_165hz: 31 passed; not applicable: antenna, levels, record
   figures: bench_pixels_per_clock=1 bench_delay_lines=13.113 synth_cells=66016
     die_area_um2=1.4686e+05 core_area_um2=1.4306e+05 cell_area_um2=14240
     power_mw=225.99 period_ns=0.612 setup_slack_ns=0.024992 hold_slack_ns=0.011596
     timed_endpoints=1.5595e+05 exceptions=9 excepted_endpoints=54
   PASS  frozen       4 of 4 items passed
   PASS  ir           2 of 2 items passed   (VSS 0.942 %, VDD 0.903 %)
   SCAN SHIFT PASS: 16 chains, 2872 cycles at 5.0 ns
   FOUR STATE PASS: synth, 10712 cycles at 701 ps
   FOUR STATE PASS: final, 10712 cycles at 701 ps

The four-state bench is locked and runs at its own period of 701 ps. It is a
functional run without delays, so the period does not change what it
judges. The hand-off checks, the floorplan check and the spare-cell check
passed in the same command, the model check with its one listed row.

The worst paths by class at the end, from the layout timer on the sign-off
run's SS parasitics (which reads 3.5 ps below OpenSTA's +25.0 ps on the
worst path, as known weakness 17 gives), are the following.

.. code-block:: text

   path_class: SRAM read to first flop            worst     48.9 ps  endpoints   3360  failing      0
   path_class: staging flops to SRAM inputs       worst     22.3 ps  endpoints   7000  failing      0
   path_class: write word to staging flops        worst     21.5 ps  endpoints  10542  failing      0
   path_class: pixel input                        worst     68.1 ps  endpoints     23  failing      0
   path_class: pixel output                       worst     60.7 ps  endpoints     28  failing      0
   path_class: AXI4-Lite inputs                   worst    156.6 ps  endpoints     63  failing      0
   path_class: AXI4-Lite outputs                  worst    169.9 ps  endpoints     37  failing      0
   path_class: clk to reg_clk                     worst    111.5 ps  endpoints    983  failing      0
   path_class: reg_clk to clk                     worst    141.3 ps  endpoints    398  failing      0
   path_class: unit u_channel7                    worst     32.0 ps  endpoints   3958  failing      0
   path_class: unit u_raster_timing               worst     35.1 ps  endpoints   1385  failing      0

Against Revision 1.1
====================

The following table compares the grade's figures of r19 with those of
revision 1.1 (runs r05 and r07).

==============================  ================  ================
Figure                          Revision 1.1      Speed grade, r19
==============================  ================  ================
Clock period                    701 ps            612 ps
Setup slack, SS                 +17.4 ps          +25.0 ps
Hold slack, FF                  +10.0 ps          +11.6 ps
Insertion, clk / reg_clk (SS)   364.0 / 361.2 ps  355.6 / 345.9 ps
Skew, clk / reg_clk (SS)        42.2 / 29.3 ps    28.3 / 14.8 ps
Hold buffers, share of area     2.74%             3.83%
SLVT share of cells             14.71%            15.07%
Registers                       18,520            22,461
Placed cells                    72,320            87,715
Spare cells                     none              1,734
Starting utilization            62.0%             63.3%
Total power                     195.1 mW          226.0 mW
Static IR drop, worst rail      0.76%             0.94%
==============================  ================  ================

Runs r20 to r22: Records of the Released Databases
==================================================

The constraints of run r16 hold the scan flops' SE pins in the shift mode,
and the sign-off command counts that as a ninth exception of 1.0, 1.1 and
the derivative, against the 8 that ``runs/signoff.csv`` held for them. Runs
r20, r21 and r22 ran the whole sign-off of each with ``--record`` on 8
threads, one after the other, in a checkout of commit 4bb9b41 whose build
holds the three databases as release 1.3 made them (DEFs and final netlists
checked equal to those of run r15) and their views rebuilt.

.. code-block:: text

   SIGNOFF PASS debander: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS debander_eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS debander_l2: 30 passed; not applicable: frozen, antenna, levels, record

Every recorded figure is as before except the exceptions (9) and the timed
endpoints, which grew by 15 on 1.0 and on 1.1 and by 7 on the derivative. Where those
endpoints come from was not traced.

The release run r23 then judged the four databases together from a clean
clone of commit 845d476 (run record *Run r23: Release 1.4*).
