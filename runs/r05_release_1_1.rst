==========================================
Runs r05 to r07: Release 1.1, the ECO
==========================================

Revision 1.1 adds the SPLIT register as an ECO on the routed database of
release 1.0. Three runs made and judged it.

- r05 cloned commit 86cdf2f into an empty folder, with build/ a link to an
  empty folder, and ran ``make signoff SIGNOFF_FLAGS=--release
  ECO_SIGNOFF_FLAGS=--record`` on 8 threads. In 69 minutes it rebuilt the
  1.0 layout, its views and checks and its whole sign-off run with the
  release bars (SIGNOFF PASS), then the ECO, its views and their checks, and
  the scan shift and four-state runs on both databases. The sign-off command
  refused the ECO configuration's run, because a release compares figures
  with the record and may not write it, and the ECO's path report then
  found no parasitics. Exit status 2.
- r06 ran the whole sign-off of ``signoff/debander_eco1.toml`` with
  ``--record`` on r05's build, to write the configuration's first figures
  into ``runs/signoff.csv``.
- r07 ran it again with ``--release`` on the same build, against the
  recorded figures, followed by ``make eco-paths``.

Repeatability
=============

The 1.0 DEF and synthesized netlist of r05 equal those of r04 byte for
byte, and so does every 1.0 view. The ECO's DEF of r05 equals byte for byte
the one built earlier from a copy of r04's build, and so do the eleven 1.1
views under ``handoff/1.1/`` and the layout picture ``runs/debander_1.1.png``
redrawn from r05's DEF. The ECO script runs on 8 threads like the flow.

The ECO
=======

``flow/eco_split.tcl`` read the routed 1.0 database (5_route.odb, which
holds the fill), took the fill out and started an incremental global route.
It found every object by register name or port: the AXI write and read
registers, the register file's reset hold, the frame-start flag, the column
counter and the keep flags of the level-0 blend. It added 192 cells (45
scan flops named as synthesis of the patched RTL names them, and 147 gates)
and moved the D pins of the two keep flags and of 14 read-data flops onto
OR gates. The cells started at the mean of their placed neighbours, and
the legalizer placed them with every start cell locked. Where no site was
free, 79 of them went up to 28.5 um away, the farthest being
split_side of the register-file copy.

Each new flop hangs on the leaf net of the nearest start flop of its
domain, at most three new sinks a leaf (17 leaf nets). The domains are
found by tracing each clock net to its root: the divider's clock gate for
the register file, the clk port for the shadow and the bypass flag. The
chains were traced from their scan_in ports, and the 45 flops went in groups
of two or three before the nearest rising-edge flop of each chain, so that
the chains are 1,157 or 1,158 flops long (1,154 or 1,155 before). Repair then
ran on the new and touched nets alone, every start cell and net held: it
inserted 60 buffers on 56 nets against slew (mostly the scan hops across the
die) and 2 hold buffers on scan inputs of new flops, and sized 113 new
cells. 369 nets were routed again by the ECO's global route, and the flow's
own detailed route of variant eco1 ended with no violation in 5 seconds.

.. code-block:: text

   eco_split: 192 cells, 45 of them flops
   [WARNING DPL-9537] On the routed layout 79 cell(s) moved over 12 rows, u_register_file.split_side$_DFF_P_ by 28.5 um, since no place was free nearer.
   eco_split: 17 leaf nets take the new clock pins
   [INFO RSZ-0038] Inserted 60 buffers in 56 nets.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco_split: 369 nets routed again
   eco_split: 254 cells added

Verdict
=======

The following lines come from r05's own logs and from the sign-off report
of r07.

.. code-block:: text

   SIGNOFF PASS debander: 31 passed; not applicable: frozen, antenna, levels
   SCAN SHIFT PASS: 16 chains, 2374 cycles at 5.0 ns
   FOUR STATE PASS: final, 10712 cycles at 701 ps
   clock_report: every target met at the slow corner      (1.1 database)
   clock_report: every target met at the fast corner      (1.1 database)
   PASS                                                    (check-abstract, 1.1)
   handoff_sdc func slow: PASS ... handoff_sdc capture fast: PASS   (1.1)
   PASS, tolerance 3.0 ps                                  (check-timing-model, 1.1)
   SCAN SHIFT PASS: 16 chains, 2380 cycles at 5.0 ns      (1.1 netlist)
   FOUR STATE PASS: synth, 10712 cycles at 701 ps         (patched synthesis)
   FOUR STATE PASS: eco, 10712 cycles at 701 ps           (1.1 netlist)
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record run r06 ended with SIGNOFF PASS debander_eco1 (30 passed; not
applicable: antenna, levels, faults, record, whose 16 figures it wrote).
The release run r07 judged the same build against them:

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed
   PASS  lock         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       5 of 5 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        15 of 15 items passed
   PASS  slack        54 of 54 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS debander_eco1: 31 passed; not applicable: antenna, levels, faults

The ECO configuration lists no fault of its own. The view checks that the
1.0 configuration's faults exercise are the same scripts, and they were run
on the 1.1 views in r05.

Figures
=======

The following table gives the main figures of the 1.1 database against
release 1.0. The sign-off figures are those of r07, the clock figures those
of ``make eco-handoff`` in r05.

==================================  ==============  ==============
Figure                              1.0, r04        1.1, r07
==================================  ==============  ==============
Setup slack, worst (func SS)        +16.7 ps        +17.4 ps
Hold slack, worst (FF)              +11.9 ps        +10.0 ps
clk insertion, max (SS)             363.6 ps        364.0 ps
reg_clk insertion, max (SS)         347.7 ps        361.2 ps
Skew, clk with SRAM pins (SS)       41.9 ps         42.2 ps
Skew, reg_clk (SS)                  16.7 ps         29.3 ps
Hold buffers, share of cell area    2.75%           2.74%
SLVT share of cells                 14.74%          14.71%
Cell area                           11,963 um2      12,002 um2
Die area                            146,856 um2     146,856 um2
Placed cells                        72,066          72,320
Cells added, removed, moved         --              254, 0, 0
Nets rerouted (sign-off's count)    --              548
IR drop (estimate)                  0.76%           0.76%
Power, workload (estimate)          195.0 mW        195.1 mW
Router and DRC violations           0               0
==================================  ==============  ==============

The sign-off count of rerouted nets (548) is larger than the ECO's (369),
because it counts every net whose wires changed, and the detailed router
also moved wires of neighbours. The reg_clk skew grew because the new
register-file flops hang on existing leaves, and the one 28.5 um from its
leaf arrives 13.5 ps after the latest 1.0 sink. Pulling the legalized flops
back beside their leaf buffers, or giving them a leaf of their own, would be
the next step.

Worst Paths Through the New Logic
=================================

The excerpts come from ``make eco-paths`` after r07, which times the 1.1
database in OpenSTA with r07's parasitics and reports the paths through the
ECO's cells. Times are in ps.

.. code-block:: text

   func SS setup through the ECO's cells, worst endpoints
   u_split_screen.bypass$_DFF_P_/D                       964.47  910.49   53.98 (MET)
   u_config_shadow.split_threshold[12]$_DFFE_PP_/D       954.53  777.41  177.12 (MET)
   u_axi_lite_slave.read_word[0]$_DFFE_PP_/D  (reg_clk) 1665.94 1480.08  185.86 (MET)
   func FF hold through the ECO's cells, worst endpoints
   u_config_shadow.split_threshold[10]$_DFFE_PP_/SI      235.19  260.61   25.43 (MET)
   u_register_file.split_threshold[1]$_DFF_P_/SI         212.52  241.13   28.61 (MET)

The worst is the column compare, in full:

.. code-block:: text

                         347.1  347.1   clock network delay (propagated)
   11    8.3  137.3  148.2  495.2 ^ u_pixel_input.column[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    1    4.4   44.6   16.9  512.2 v split_column0/Y (INVx3_ASAP7_75t_SL)
    1    1.1   14.6   28.8  541.0 v split_compare0/Y (OR2x2_ASAP7_75t_SL)
    1    1.2   18.2   26.8  567.8 v split_compare1/Y (MAJx2_ASAP7_75t_SL)
      ... split_compare2 to split_compare11, 27 ps each ...
    1    2.3   21.9   30.3  870.7 v split_compare12/Y (MAJx2_ASAP7_75t_SL)
    1    2.0   20.0   29.5  900.2 v split_other_side_n/Y (XOR2x2_ASAP7_75t_SL)
    1    0.6   27.2   10.2  910.5 ^ split_bypass_d/Y (NOR2x1_ASAP7_75t_SL)
                                910.5   data arrival time
                         308.1 1009.1   clock network delay (propagated)
                         -21.0  988.1   clock uncertainty
                           9.6  997.8   clock reconvergence pessimism
                         -33.3  964.5   library setup time
                                 54.0   slack (MET)

What limits it is the ripple of thirteen majority gates, 27 ps each after
repair took them to SLVT, and the column counter's flop, which drives 11
loads with 137 ps of slew. The bypass flop's clock arrives 39 ps before the
counter's. A carry-lookahead compare of four-bit groups would take about
200 ps off, if margin were needed. The worst reg_clk path through the ECO
is a 1.0 read path of FRAME_SIZE that now passes the new OR at the
read-data flop (+185.9 ps), and the worst hold through the new cells are
scan hops into new flops, met by 25 ps or more.

Checks of the ECO Seen to Fail
==============================

The equivalence job was run once on a bad ECO: the script with the offset
135 in place of 137, stopped after global route and written as a netlist.
It did not pass: the checker ended without a proof (exit 2) after about 15
minutes, with 20,934 points that differ once registers are paired, where
the good ECO's netlist is proved EQUIVALENT in about 4 minutes. One of
the ECO script's own guards was seen to stop it during its development: a
chain trace that did not follow a CKINVDCx20 inverter made one chain look
235 flops long, and the balance guard stopped the script (chain 2 has 1155
flops, more than 1100). The guards on a missing register and on a resized
start cell have not been seen to fail.

Not Run
=======

The mutant proofs of ``make proofs`` were not run on the patched copy,
whose surviving mutants lie in unchanged modules. The 2-level testbench was
not run on the patched copy, and the 2-level block has no layout.
