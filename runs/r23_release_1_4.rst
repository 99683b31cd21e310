============================================
Run r23: Release 1.4
============================================

Release 1.4 adds the 165 Hz speed grade (runs r17 to r19) and the
shift-mode constraints that clock every register (run r16), and records
the figures of every configuration again (runs r19 to r22). Run r23
judges the four databases together with the release bars.

Run r23
=======

r23 cloned commit 845d476 into an empty folder beside the project's
checkout, with build/ a link to an empty folder under /var/cache and an
empty HOME, and ran ``make signoff SIGNOFF_FLAGS=--release`` on 8 threads.
It built release 1.0, revision 1.1, the derivative and the speed grade
from the RTL to GDS in turn, wrote and checked each one's hand-off views,
and ran the whole sign-off command, the scan shift, four-state and
worst-path runs on each. Nothing else ran on the machine. The command
ended with exit status 0 after 191 minutes (09:05 to 12:16 UTC). The
verdict lines are the following.

.. code-block:: text

   SIGNOFF PASS debander: 31 passed; not applicable: frozen, antenna, levels
   SCAN SHIFT PASS: 16 chains, 2374 cycles at 5.0 ns
   FOUR STATE PASS: synth, 10712 cycles at 701 ps
   FOUR STATE PASS: final, 10712 cycles at 701 ps
   SIGNOFF PASS debander_eco1: 31 passed; not applicable: antenna, levels, faults
   SCAN SHIFT PASS: 16 chains, 2380 cycles at 5.0 ns
   FOUR STATE PASS: synth, 10712 cycles at 701 ps
   FOUR STATE PASS: eco, 10712 cycles at 701 ps
   SIGNOFF PASS debander_l2: 31 passed; not applicable: frozen, antenna, levels
   check_floorplan: all checks passed at the floorplan stage
   check_floorplan: all checks passed at the placed stage
   SCAN SHIFT PASS: 16 chains, 1532 cycles at 5.0 ns
   FOUR STATE PASS: synth, 10712 cycles at 701 ps
   FOUR STATE PASS: final, 10712 cycles at 701 ps
   SIGNOFF PASS debander_165hz: 32 passed; not applicable: antenna, levels
   check_floorplan: all checks passed at the floorplan stage
   check_floorplan: all checks passed at the placed stage
   check_spare_cells: all checks passed
   SCAN SHIFT PASS: 16 chains, 2872 cycles at 5.0 ns
   FOUR STATE PASS: synth, 10712 cycles at 701 ps
   FOUR STATE PASS: final, 10712 cycles at 701 ps

In every configuration the lock check passed (3, 2, 3 and 3 items), the
rebuilt check 11 of 11 items and the record check 18 of 18 figures of
``runs/signoff.csv``. The frozen check of revision 1.1 passed 5 items
against release 1.0 and that of the speed grade 4 items (ports, pins, pin
order and outline) against the routed database of 1.1. The fault checks
of 1.0, the derivative and the speed grade passed 3 items each. Every
hand-off SDC read in plain OpenSTA with no unclocked register and no
unconstrained endpoint beyond the listed ones (the speed grade's 102
spare flops), and the timing-model checks passed with the listed waivers
of the derivative (s_axi_araddr[10]) and the speed grade (s_axi_wstrb[1]).

The release rebuilds every database from committed files alone, and the
results equal the earlier runs byte for byte.

- The final DEFs and final netlists of 1.0, 1.1 and the derivative equal
  those of release 1.3 (run r15), and those of the speed grade equal runs
  r18 and r19 (SHA-256 compared).
- Every committed hand-off view that was compared (clock report, Liberty,
  SDC and abstract of each database at SS) equals the one that r23 wrote,
  as the rebuilt check also found.
- The figures are therefore those of runs r19 to r22: setup +16.7, +17.4,
  +42.8 and +25.0 ps, hold +11.9, +10.0, +10.8 and +11.6 ps, static drop
  0.76, 0.76, 0.62 and 0.94%, power 195.0, 195.1, 98.8 and 226.0 mW
  (estimates) for 1.0, 1.1, the derivative and the speed grade.

What failed or went unchecked
=============================

- No check failed and nothing is pending. The sign-off command reads four
  checks as not applicable, with these reasons: antenna in every
  configuration ("the kit has no antenna rules"), levels in every
  configuration ("no macro is a hardened block with a gds and no
  netlist"), frozen for 1.0 and the derivative ("the configuration freezes
  nothing") and faults for revision 1.1 ("no [[fault]] is listed for this
  run").
- The four-state bench is locked and runs at its own period of 701 ps on
  the speed grade too; it simulates the netlists without cell delays, so
  the period sets only the time scale (run record r17).
- The spare flops of the speed grade stand outside the scan chains, and
  the switch of scan_en between shift and capture is timed in no mode
  (*Debander Known Weaknesses*).
