=========================================
Run r25: Output Clamp as a Metal-Only ECO
=========================================

Revision 1.5 adds CONTROL.CLAMP to the 165 Hz speed grade, made from the
grade's spare cells on its routed database of release 1.4. The ECO script
(``flow/clamp/eco_clamp.tcl``) finds its taps by function and structure,
takes the free spares nearest to their drivers and loads, rewires them and
existing pins, and routes the touched nets incrementally; the flow's steps
of variant clamp then route in detail, fill and write the views. Run r25 is
the whole sign-off of the result (``make clamp-signoff``, without
``--record``), on commit 9b07a2d, before the scan_en constraints of run r24
were merged. Its func figures stand after that merge, which left the grade's
DEF byte for byte as it was; its capture-mode timing predates it. The views
under ``handoff/1.5/`` were written after the merge, from commit de3726d27d.

Gate-Level Patch
================

The clamp takes 102 spare cells of 17 clusters: 10 flops (CLAMP, its copy,
the shadow's copy and seven flags), 18 gates between the pix_out flops and
their port chains, 49 gates of the compare and the register path, and 25
spare buffers on long nets. Eight port inverters hand their output
net to a NOR2 or NAND2 spare and keep their inputs. No cell is added,
removed, moved or resized; the frozen check passed 5 of 5 items with
cells_added, cells_removed, cells_moved and cells_resized all 0, and 193
nets rerouted. ``doc/clamp_spares.rst`` lists every spare used.

Mappings
========

The following table gives the mappings that were tried, each judged at
global route with the flow's constraints and, from the fourth on, by the
sign-off command's slack check on the routed ECO.

===  ==============================================  ===================  ===================
No.  Mapping                                         Global route (ps)    Sign-off, setup /
                                                                          output (ps)
===  ==============================================  ===================  ===================
1    Limits ahead of the pix_out register, gates in  -345                 --
     plan order
2    Shallower compare, gates by area                -535                 --
3    Flags registered beside the pix_out flops,      -417                 --
     limits after the register
4    As 3, compare first, placed by drivers and      -141                 -57.4 / -37.8
     loads, inverter replacement, flag copies
5    As 4 with the flags gated by de where they set  -189                 -33.1 / -50.1
     bits, and clamp-only clear flags
6    As 5 without buffers on the flag flops          --                   0 / -98.5
7    As 6 with them                                  --                   0 / -71.9
8    As 7 with a complement copy of y_low (kept)     --                   -1.8 / -40.3
===  ==============================================  ===================  ===================

Mapping 4 let a set flag pass outside output pixels (y_high ungated by de);
the exhaustive check of the gate equations found it before routing, and
mapping 5 fixed it. Global route read 90 to 150 ps worse than sign-off on
these paths.

Cause
=====

The spare gates are x1 and x2 cells of RVT, 25 to 30 um apart, and each
cluster holds two NAND2, two NOR2 and one each of AO21, AO22, OA21 and
OA22. The compare of Y above 3760 needs four levels, the flags a fifth, and
the sample flops (SDFHx1) drive the taps with their weak outputs. The port
paths of the grade had 100 to 121 ps at SS; a flag flop and a gate in
front of each port inverter take more. Lines from the slack check:

::

   fail output_setup/func/SS: -0.040267 ns (at least 0), spare_c36_dff1/QN to pix_out_y[4]; 9 of 65 endpoints miss
   fail setup/func/SS: -0.001792 ns (at least 0), u_blend0.out_sample[20]$_DFF_P_/QN to spare_c38_dff1/D; 2 of 51901 endpoints miss

Results
=======

The following table compares revision 1.5 with the grade (run r23).

==============================  ==============  ==============
Figure                          Grade, r23      1.5, r25
==============================  ==============  ==============
Setup slack, func SS            +25.0 ps        -40.3 ps
Hold slack, FF                  +11.6 ps        +11.6 ps
Insertion, clk (SS)             355.6 ps        355.6 ps
Skew, clk / reg_clk (SS)        28.3 / 14.8 ps  27.3 / 14.8 ps
Clock sinks, clk / reg_clk      21,909 / 552    21,917 / 554
Total power                     226.0 mW        226.1 mW
Static IR drop, worst rail      0.94%           0.94%
DRC, LVS, routing               clean           clean
==============================  ==============  ==============

The run gave 28 checks passing; slack open under the two rows of
``signoff/pending``; rebuilt failed because the views were not yet
committed, and record because no figures of the configuration were
recorded. The equiv and rtl checks passed, and so did gatesim on the final
netlist, bench, coverage and mutants (29 of 30 and 17 of 20; the survivors 25, 94,
98 and 102 are those of the grade, proved by ``make proofs-g165``),
crossings, structure, frozen, drc and lvs. The scan shift, scan switch and
four-state runs passed on the final netlist, and the floorplan and spare
checks pass and name the ten used spare flops.

Not Closed
==========

- Setup at SS misses by 40.3 ps on 9 port paths and by 1.8 ps on 2 flag
  flops, listed in ``signoff/pending``. Release 1.5 is not signed off.
- The equivalence search of CI ends undecided on the ECO's netlist, with
  or without the reset named and with a netlist under the RTL's register
  names among its hints (budgets of 900 to 3,600 s). It is listed, and the
  sign-off command's equiv and rtl checks stand in.
- The hand-off SDC check finds the same miss, and the model check passes
  with waivers on 20 pix_out rows, where the model is pessimistic.
- No record run (``--record``) and no release run were made.
- The spare-cell check without SPARES_USED fails on the ECO's database (102
  outputs connected, 221 inputs off their tie nets, 10 flops clocked), as
  it must. Its new branch for used spares was not run on a bad input, such
  as a used spare with a tied input.
