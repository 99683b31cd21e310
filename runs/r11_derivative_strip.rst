==================================================
Runs r11 to r13: the Derivative as a 3:1 Strip
==================================================

Release 1.2 laid out the derivative at the strip height of the 3-level
block, 1.36:1, which stood in ``signoff/pending`` as a miss of the
requirements' outline. These runs lay out the same netlist (the synthesis
of release 1.2, 6,583.6 um2 of cells with scan flops counted) as a 3:1
strip. At 62% and the 1.0 margin the die is 448.74 x 149.85 um (67,244
um2, aspect 2.995), and its core is 145.53 um tall, so only one row of
upright 84 um macros fits. All runs used 8 threads on this machine.

r11: turned macros
==================

The first arrangement turned the macros by 90 degrees (84 x 33.25 um, pins
on a long edge) in three rows of four around two horizontal pin channels,
with the pins centred on M5 tracks. Its floorplan was built from scripts
that were not committed, and the router's pin access was run on it. No pin
of a turned macro had an access point:

.. code-block:: text

   #access points         = 20
   #stdCellPinNoAp        = 6084
   [ERROR DRT-0073] No access point for ...u_line_store_level1.u_channel6.g_part
     .u_group.g_macro[2].u_sram.u_macro/rd_out[0] (fakeram7_256x256).
     6084 pins have none (... E: 2, FE: 2, FW: 4, W: 4)

The 6,084 pins are all 507 pins of the 12 macros, in all four turned
orientations (R270, MYR90, MXR90, R90). The same result came with the pin
centres moved onto the M4 tracks as well, with the pins on M4 rather than
M5 column tracks, and with a copy of the macro's LEF, outside the project,
whose M4 obstruction was cut back 0.072 um from the pin edge. As a control,
eight of the macros placed upright (R0) in the same database, with their
pins on M4 tracks, had access on every pin (543 access points, 2,028 pins
without one, all on the four turned macros left). A pin of the macro is a
24 nm square of M4 at its edge. Upright, the router reaches it along an M4
track from outside. Turned, only a via could reach it, and the router finds
none. The turned arrangement was dropped, and the plan was written for one
row of upright macros.

r12 and r13: one row of pairs
=============================

The plan (section Two-Level Derivative of *Debander Specification*) puts the
12 macros in one row of six facing pairs at the north core edge, R180 and
MX, so that the clock, address and write pins are at the south end. Each
pair's 5.4 um pin channel holds only the pin stubs, and the wires cross the
macros on M5 to M7 to a 61.5 um band of logic along the south edge. The
review of the plan gave findings D3 to D6 of the design review.

r12 ran the flow through detailed routing with the plan's scripts, the row
on the core edge and the setup margin of release 1.0 (0 ps). A first try
stopped in detailed placement, because the hard blockages that the channels
had then covered the taps of their rows; the channels became soft
blockages. Then, at placement with ideal clocks, 8 endpoints missed setup,
down to -56.8 ps, all on the level-0 write word of store channel 1, from a
falling-edge staging flop (SDFLx1) whose output went a long way unbuffered
to the macros of pin channels 1 and 2. After the tree and repair the
router's run ended with no violation, and the routed timing of the flow
read -1.1 ps on two of these endpoints:

.. code-block:: text

   stage_write_data[55]$_DFF_N_/CLK       clock   592.83  (350.50 + 242.33)
   ...g_macro[0].u_sram.u_macro/wd_in[55] arrival 850.54
   ...g_macro[0].u_sram.u_macro/clk       clock   909.69  (701.00 + 208.69)
   library setup time -50.00, uncertainty -21.00, CRPR +10.70
   slack                                           -1.15

The SRAM clock pin came 34 ps before the staging flop's clock, and the
data path took 257 ps over a net that reaches two pin channels 74 um apart.
place_macro had also moved the row 0.03 um north, beyond the core edge, to
put the pins on M4 tracks (finding D3).

Two fixes went into r13 (commit 3dbe486). The derivative's repair aims 20
ps above zero (SETUP_SLACK_MARGIN = 20), and the row stands one M4 track
below the core edge (origin at y = 63.672 um), with the pins on tracks. The
floorplan check now fails a macro whose pins are off the M4 tracks.

r13 passed the floorplan check at the floorplan and placement stages, met
setup at placement (+20.7 ps with ideal clocks), and global routing ended
with 1,161 tracks of overflow on 1,154 edges of adjusted capacity and no
edge short of tracks. Detailed routing ended with no violation. The flow's
routed timing read +22.4 ps of setup at SS and +15.0 ps of hold at FF. A
sign-off run on r13's build with ``--only`` the layout and timing checks
(all but the function, logic, deck and project groups) passed every check
it ran, with +42.8 ps of setup and +10.8 ps of hold, and its goals check
failed only on the two bench figures, which that run did not measure. The
project's clock report of the same layout met every target.

The following table compares r13 with release 1.2 (run r09).

===================================  ===============  ===============
Figure                               1.2, run r09     1.3 layout, r13
===================================  ===============  ===============
Die                                  300.40 x 222.75  448.74 x 149.85
Die area                             66,915 um2       67,244 um2
Aspect                               1.36             2.995
Setup slack, SS (func), sign-off     +26.8 ps         +42.8 ps
Hold slack, FF, sign-off             +11.4 ps         +10.8 ps
Insertion, clk (SS)                  271.3 ps         239.1 ps
Insertion, reg_clk (SS)              270.2 ps         222.0 ps
Skew, clk / reg_clk (SS)             22.2 / 18.3 ps   30.4 / 14.9 ps
Hold buffers, share of area          2.07%            2.40%
SLVT share of cells                  11.60%           14.01%
Cell area                            7,255 um2        7,370 um2
Router violations                    0                0
===================================  ===============  ===============

Floorplan check
===============

The floorplan check now judges the derivative by its die aspect (3 within
0.1, long side east-west), the one row of pairs on the north core edge,
their orientations, the clock end of each macro, its pins on M4 tracks,
the keep-outs and the pin edges. Run with the derivative's settings on the
floorplan of release 1.2, built from its release commit 7e3b0cb, it fails:

.. code-block:: text

   FAIL  die 300.40 x 222.75 um, aspect 1.349, target 3 within 0.1, long side east-west
   FAIL  u_line_store_level0.u_channel1...g_macro\[0\].u_sram.u_macro does not stand
         on the north core edge (y 2.16 to 86.16)
   ...
   check_floorplan: 26 checks failed at the floorplan stage

On r13 it passes at both stages, and ``outline:aspect`` has left
``signoff/pending``.

Not checked in these runs
=========================

The whole sign-off run of the derivative, its hand-off views, the scan
shift and four-state runs and the worst paths were not run on r13. They
come with the record run of release 1.3. The turned arrangement was judged
by pin access alone, and the LEF copy with the cut-back obstruction was a
probe, not a layout.
