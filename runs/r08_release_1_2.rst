==============================================
Runs r08 and r09: Release 1.2, the Derivative
==============================================

Release 1.2 is the debander built with PYRAMID_LEVELS = 2 and the function
of revision 1.1, laid out from synthesis in its own outline. Two runs
decided it.

- r08 built the derivative on commit ad86204 from its synthesis to GDS, on
  8 threads, and ran ``make l2-signoff L2_SIGNOFF_FLAGS=--record``: its
  views and their checks, the whole sign-off run of
  ``signoff/debander_l2.toml`` with ``--record``, its floorplan check, the
  scan shift and four-state runs and the worst paths. Exit status 0 in 23
  minutes (the sign-off run alone took 20), and SIGNOFF PASS.
- r09 cloned the release commit 7e3b0cb into an empty folder, with build/ a
  link to an empty folder and an empty HOME, and ran ``make signoff
  SIGNOFF_FLAGS=--release`` on 8 threads, which builds and judges release
  1.0, revision 1.1 and the derivative in turn. In 130 minutes it rebuilt the 1.0 layout,
  its views and checks and its sign-off run, then the ECO of 1.1 with the
  same, then the derivative with the same, with the scan shift, four-state
  and worst-path runs on each database. All three sign-off runs gave
  SIGNOFF PASS with the release bars, and the command ended with exit
  status 0. This is the first single clean run that gives the release
  verdict of revision 1.1 as well.

A whole sign-off run of the derivative with ``--release`` on r08's build,
made before the release commit, failed one item: the release-only fault of
the clock report could not be built, because its script dropped a data net
named as in the 1.0 parasitics, which the derivative does not have. The
fault now names a net of the derivative's own file, and a run of the
derivative's three faults then passed. The project's own row in
``signoff/pending`` (the outline, below) names no check, and r09's release
verdict stood with it.

Floorplan
=========

The derivative's synthesis gave 35,287 cells in the synthesis report and
35,275 synth_cells without the 12 macros. Counting every flop as its scan
twin, the sizing script found 6,583.6 um2 of cells and 33,516 um2 of macros,
and at 62% and the strip height of 218.43 um it made a core of 296.082 um,
a die of 300.402 x 222.750 um (66,915 um2). The macros stand in two rows of
three pairs with channels of 16.2 um, end zones of 21.99 um and 2 um gaps.
The floorplan check passed at the first floorplan, as did every later stage
at its first run.

The review of the plan (findings D1 and D2 of the design review) asked for
a guard against the thin margin of the die over the outline goal, which the
sizing script now has, and for integration notes of the derivative. The
guard changed the flow settings, so placement, the tree and routing ran
again, and the DEF and netlist came out byte for byte as before.

Closure
=======

The derivative closed in its first pass through the flow, with the settings
of release 1.0. At placement, with ideal clocks, one endpoint missed setup
by 11.8 ps: the write word of level-0 bank 8, which stands in pin channel 3
beside the level-1 banks, far from the write register of the other eight
banks. After the tree, repair met setup (+23.7 ps) and inserted 1,086 hold
buffers. Global routing left 41 edges over their adjusted capacity, all with
free tracks and none short, and detailed routing ended with no violation.
The flow's own routed gate read +21.8 ps of setup at SS and +12.0 ps of
hold at FF.

Sign-off reads +26.8 ps of setup and +11.4 ps of hold. The worst paths by
kind, from ``make l2-paths`` on r08's parasitics:

.. code-block:: text

   func SS setup, worst clk endpoint    +26.8 ps  level-0 channel 1 staging write data (falling edge)
   func SS setup, SRAM output to flop   +89.4 ps
   func SS setup, clk to reg_clk       +146.5 ps
   func SS setup, reg_clk to clk       +239.8 ps
   func SS setup, from raster timing    +79.4 ps
   func FF hold, worst endpoint         +11.4 ps  u_smooth1 window column to the level-0 center delay
   func FF hold, clk to reg_clk         +12.1 ps
   func FF hold, reg_clk to clk         +26.8 ps
   func FF hold, SRAM output to flop   +170.2 ps

Repeatability
=============

In r09 the DEF and the synthesized netlist of 1.0 equal those of r04 byte
for byte, the DEF of 1.1 equals that of r05, and the derivative's DEF and
synthesized netlist equal those of r08. The committed views of all three
passed their rebuilt checks, and the layout picture of the derivative was
drawn from the same DEF.

Verdict
=======

The lines of the derivative's release sign-off and checks in r09 are the
following.

.. code-block:: text

   SIGNOFF PASS debander: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS debander_eco1: 31 passed; not applicable: antenna, levels, faults
   PASS  rebuilt      11 of 11 items passed          (derivative, from here on)
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS debander_l2: 31 passed; not applicable: frozen, antenna, levels
   PASS  utilization 62.02% (target 62%)
   PASS  16 chains of 733 to 734 flops, 11732 scan flops, falling-edge flops first, no synchronizer first stage at a tail
   clock_report: every target met at the slow corner
   WAIVED s_axi_araddr[10]     hold  slow model    73.80 ps, flat    87.86 ps, difference -14.05 ps, bound 16 ps
   SCAN SHIFT PASS: 16 chains, 1532 cycles at 5.0 ns
   FOUR STATE PASS: final, 10712 cycles at 701 ps

Figures
=======

The following table gives the main figures of the derivative against
release 1.0. The derivative's sign-off figures are those of r09, which equal
r08's, and the clock figures those of its clock report.

==================================  ==============  ==============
Figure                              1.0, r04        Derivative, r09
==================================  ==============  ==============
Setup slack, worst (func SS)        +16.7 ps        +26.8 ps
Hold slack, worst (FF)              +11.9 ps        +11.4 ps
clk insertion, max (SS)             363.6 ps        271.3 ps
reg_clk insertion, max (SS)         347.7 ps        270.2 ps
Skew, clk with SRAM pins (SS)       41.9 ps         22.2 ps
Skew, reg_clk (SS)                  16.7 ps         18.3 ps
Hold buffers, share of cell area    2.75%           2.07%
SLVT share of cells                 14.74%          11.60%
Synthesized cells (synth_cells)     56,132          35,275
Placed cells                        72,066          42,366
Cell area                           11,963 um2      7,255 um2
Die area                            146,856 um2     66,915 um2
Macros                              28              12
IR drop (estimate)                  0.76%           0.50%
Power, workload (estimate)          195.0 mW        99.1 mW
Delay (bench)                       13.1125 L       5.1125 L
Router and DRC violations           0               0
==================================  ==============  ==============

The shorter strip halves the distance from the clock root to the farthest
sink, so the insertion delay fell by 92 ps and the clk skew by half. Hold
repair needed fewer buffers in share, and SLVT fell with the slack gained.

What Failed or Went Unchecked
=============================

- The model check found one port whose model and flat slack differ by more
  than 3 ps: the hold of s_axi_araddr[10], 14.1 ps lower in the model at SS
  and 7.0 ps at FF. The first gate behind the port is an AO32 whose A2 and
  A3 share a net, and the extraction's timer takes the two as switching
  together (19.7 ps for the falling arc, against 33.1 ps in flat timing).
  The model is pessimistic there. The check now accepts a listed difference
  within a bound (``l2/model_waivers.txt``, 16 ps at SS and 9 ps at FF) and
  prints it as WAIVED. It failed on a tighter bound and on a waiver of a
  port that agrees.
- The outline is 1.36:1, not the requirements' 3:1, as the work item and
  the locked limits set it. It stands in ``signoff/pending`` as an item of
  the project, since no check of the configuration judges the aspect.
- Four mutants survive in the derivative's default draw and are not proved
  equivalent.
