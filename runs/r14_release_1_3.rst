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
