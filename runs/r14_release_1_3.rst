============================================
Runs r14 and r15: Release 1.3
============================================

Release 1.3 lays out the derivative as a 3:1 strip (runs r11 to r13),
fixes the test-mode constraints so that plain OpenSTA times the divided
clock through its gate (run r10), and proves the derivative's surviving
mutants (run record v02). Two runs decide it.

- r14 ran ``make l2-signoff L2_SIGNOFF_FLAGS=--record`` on 8 threads in
  the main checkout, on the layout inputs of commit b903ed7: the derivative
  from synthesis to GDS (its stamps had changed with the constraints, and
  the DEF and synthesized netlist came out byte for byte as in r13), its
  views and their checks, the whole sign-off run of
  ``signoff/debander_l2.toml`` with ``--record``, its floorplan check, the
  scan shift and four-state runs and the worst paths. Exit status 0, and
  SIGNOFF PASS. ``runs/signoff.csv`` holds its figures.

.. code-block:: text

   SIGNOFF PASS debander_l2: 30 passed; not applicable: frozen, antenna, levels, record
   figures: bench_pixels_per_clock=1 bench_delay_lines=5.1125 synth_cells=35275
     die_area_um2=67244 core_area_um2=64676 cell_area_um2=7370 power_mw=98.802
     setup_slack_ns=0.042782 hold_slack_ns=0.010791 timed_endpoints=79554
   SCAN SHIFT PASS: 16 chains, 1532 cycles at 5.0 ns
   FOUR STATE PASS: synth, 10712 cycles at 701 ps
   FOUR STATE PASS: final, 10712 cycles at 701 ps

The worst paths by kind, from ``make l2-paths`` on r14's parasitics, are
the following.

.. code-block:: text

   func SS setup, worst clk endpoint    +42.8 ps  level-0 channel 2 staging write data (falling edge)
   func SS setup, SRAM output to flop  +119.0 ps
   func SS setup, clk to reg_clk       +104.6 ps
   func SS setup, reg_clk to clk       +328.2 ps
   func SS setup, from raster timing   +104.7 ps
   func FF hold, worst endpoint         +10.8 ps  pixel input packed word to the level-0 write word
   func FF hold, clk to reg_clk         +18.2 ps
   func FF hold, reg_clk to clk         +21.7 ps
   func FF hold, SRAM output to flop   +178.6 ps

The worst setup path is still the level-0 write word into the macros, now
of store channel 2, whose macros stand in pin channels 3 and 4.

Run r15
=======

r15 cloned commit 76e42ef into an empty folder, with build/ a link to an
empty folder and an empty HOME, and ran ``make signoff
SIGNOFF_FLAGS=--release`` on 8 threads. It built and judged release 1.0,
revision 1.1 and the derivative in turn, with their views and checks, and
the scan shift, four-state and worst-path runs of each. The command ended
with exit status 0 after 145 minutes, against 130 in r09, because a CI run
of commit 6b9f82d shared the cores for 18 of them (it passed). The verdict
lines are the following.

.. code-block:: text

   SIGNOFF PASS debander: 30 passed; not applicable: lock, frozen, antenna, levels
   SCAN SHIFT PASS: 16 chains, 2374 cycles at 5.0 ns
   FOUR STATE PASS: synth, 10712 cycles at 701 ps
   FOUR STATE PASS: final, 10712 cycles at 701 ps
   SIGNOFF PASS debander_eco1: 30 passed; not applicable: lock, antenna, levels, faults
   SCAN SHIFT PASS: 16 chains, 2380 cycles at 5.0 ns
   FOUR STATE PASS: eco, 10712 cycles at 701 ps
   SIGNOFF PASS debander_l2: 30 passed; not applicable: lock, frozen, antenna, levels
   check_floorplan: all checks passed at the placed stage
   SCAN SHIFT PASS: 16 chains, 1532 cycles at 5.0 ns
   FOUR STATE PASS: final, 10712 cycles at 701 ps

Each configuration's rebuilt check passed 11 of 11 items and its record
check the figures of ``runs/signoff.csv``. The final DEF of 1.0 equals a
build of commit 81c821f (before the constraints fix), that of 1.1 equals
the ECO built from that commit in run r10, and the derivative's DEF and
synthesized netlist equal those of r13 and r14, byte for byte. The figures
of r15 are those of r14 for the derivative and those of r09 for 1.0 and
1.1: setup +16.7, +17.4 and +42.8 ps, hold +11.9, +10.0 and +10.8 ps, drop
0.76, 0.76 and 0.62%.

The following table compares the derivative of release 1.3 with that of
release 1.2.

=================================  ===============  ===============
Figure                             1.2, run r09     1.3, run r15
=================================  ===============  ===============
Die                                300.40 x 222.75  448.74 x 149.85
Aspect                             1.36             2.995
Setup slack, SS (func)             +26.8 ps         +42.8 ps
Hold slack, FF                     +11.4 ps         +10.8 ps
Insertion, clk / reg_clk (SS)      271.3 / 270.2    239.1 / 222.0
Skew, clk / reg_clk (SS)           22.2 / 18.3      30.4 / 14.9
Hold buffers, share of area        2.07%            2.40%
SLVT share of cells                11.60%           14.01%
Placed cells                       42,366           42,997
Power (estimate)                   99.1 mW          98.8 mW
Static IR drop (estimate)          0.50%            0.62%
=================================  ===============  ===============

What failed or went unchecked
=============================

- The clone of r15 stood outside the project's folder tree, where the
  sign-off command finds no locked files, so the lock check of every
  configuration reads not applicable in r15. ``signoff lock`` in the main
  checkout gave LOCK PASS (0 of 34 locked files changed), and r14's lock
  check passed 3 of 3.
- In the shift mode plain OpenSTA leaves the registers behind the other
  clock gates unclocked (run record r10); the sign-off command times them.
- The CI run that shared the cores took 18 minutes; CI was not timed alone.
