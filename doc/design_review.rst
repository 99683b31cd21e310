======================
Debander Design Review
======================

.. sectnum::
   :suffix: .

Findings
========

Before design work began, the architecture was reviewed against the
requirements alone, by readers who had no part in it. Concrete cases were
worked through it in three passes, one on ordinary operation, one on limits
and mode changes and one on the budgets. Every finding below came with a failing
case, and the architecture was changed as stated. A second reading of the
changed architecture found two more cases, S1 and S2. The following table
gives each finding with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The coarse clock gates followed coarse production, so in odd line times
       the S1 read port and its expansion were shut. Output row 100 (line time
       113) lost its coarse term, and O1 row 50 lost O2 row 25 in the same way.
     - High
     - Each store gate follows its own access table. The S1 read port and
       expansion run with the level-0 path, the O2 ones with the level-1
       enable.
     - Workload run and banded run, on RTL and netlists
   * - R2
     - With both resets low at power-up and s_axi_aresetn released first, the
       stopped reg_clk never saw the AXI reset, and the AXI outputs stayed
       unknown.
     - High
     - Both resets are synchronized on clk. The AXI reset sets a hold that
       lasts until two reg_clk edges after both resets are released.
     - Reset runs
   * - R3
     - The level-2 store held two G2 rows, but in line time 50 rows 9 and 10
       are read while row 11 is written and must be kept.
     - High
     - Three G2 rows and one O2 row, 384 of 512 words.
     - Store assertions, workload run
   * - R4
     - Channel 7 had one set of write flops for two stores, and in line time
       106 a level-1 and a level-2 write could fall in one cycle.
     - Medium
     - Each half of channel 7 has its own staging and capture flops on its own
       store schedule and gate.
     - Store assertions, workload run
   * - R5
     - The half-cycle write bus ran about 390 um from the west zone to channel
       5, about 330 ps against 250 ps.
     - Medium
     - The write word is registered near channel 3, so no half-cycle path is
       longer than 200 um.
     - Placed timing
   * - R6
     - Seven pairs with 18 um channels, 3 um gaps and 30 um end zones needed
       669.5 um of a 661 um core.
     - Medium
     - Channels of 16.5 um, gaps of 2 um and end zones of at least 25 um,
       derived from the synthesized area at 62% and 3:1.
     - Floorplan check in CI
   * - R7
     - M5 straps over a macro fed only from the central channel dropped about
       11% of the supply at 2 mW.
     - Medium
     - M6 straps cross the macros and join M5 to M7 every 10.8 um.
     - Sign-off ir
   * - R8
     - Figure 2 of *Real-Time Image Resizing Hardware Accelerator for Object
       Detection Algorithms* (Section II.C.1) counts from 1, which puts coarse
       sample m on fine sample 2m-1, reads past the row end and needs 18
       level-0 and 9 level-1 lines.
     - Medium
     - Indices count from 0, co-sited with the reduce, and the last sample is
       replicated.
     - Frame edge run, workload run
   * - R9
     - A 5-line level-0 window overwrote a row still being read once P
       exceeded the horizontal blanking.
     - Medium
     - Every vertical window after the reduce is 3 lines.
     - Store assertions in the workload run at minimum blanking
   * - R10
     - AXI VALID and READY stayed high for about three cycles after
       s_axi_aresetn fell.
     - Medium
     - None in the logic, because an asynchronous clear would need a timing
       exception from the reset pin to the outputs, and ASAP7 scan flops have
       no reset.
       The latency is stated, and the AXI master is reset with the block.
     - Reset runs
   * - S1
     - The AXI outputs could not fall a fixed number of clk cycles after the
       reset and still meet their port budget on reg_clk.
     - Medium
     - The output mask changes only on reg_clk edges or during core reset,
       with a one-cycle latency range stated in the specification. This rule,
       checked by an RTL assertion, is the reason for the two-cycle setup
       exception.
     - Reset runs, RTL assertion
   * - S2
     - The first frame after a combined reset could start before the register
       reset and use register values from before it.
     - Medium
     - No frame start is accepted while the AXI reset hold is set.
     - Reset runs, with frame_start in each of the first eight clk cycles
       after the release

Two smaller points were taken in as well. The hold-buffer budget is 7% of the
final cell area, not a fixed area, and the simulations use the project's own
model of the SRAM macro, because the model of the kit ORs a write into the old
word.

Faults Found After the Freeze
=============================

The following faults were found by later checks and runs of the frozen
design, each with its failing case. None changed the 3-level netlist or its
layout.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - PYRAMID_LEVELS reached only the register file. At 2 levels the block
       still built the level-2 units, the level-2 store, the 20-macro level-0
       store and the 13-line plan, so the output came 13 L + P after the input
       instead of 5 L + P (first mismatch at output cycle 7744) and synthesis
       kept 28 macros and 55,954 cells.
     - High
     - The stores, the raster plan and the level-1 target follow the
       parameter. At 2 levels the level-0 store holds 7 rows in 9 macros and
       the level-1 store 3 G1 rows and the S1 row in 3 macros. The 3-level
       synthesized netlist is byte for byte the frozen one.
     - 2-level run (make levels2) and 2-level synthesis
   * - F2
     - The power grid table of the specification gave the plan's pitches
       (M9 at 43.2 um, M8 1.0 um wide, M5 and M6 at 10.8 um), not those that
       the grid script builds.
     - Low
     - The table gives the built grid, and the drop derivation is marked as
       made for the sparser grid of the plan.
     - Sign-off ir on the routed block
   * - F3
     - The clock report called its 606 drivers without parasitics unloaded or
       tie drivers, and checked only that none was a clock pin. All 606 are
       unloaded (158 adder carry outputs and 16 unused read bits of each
       SRAM), but a loaded net without parasitics would have passed.
     - Low
     - The report lists them by master, pin and load count, and fails on one
       that drives a load or a clock net.
     - Clock report, and the fault that drops two loaded nets from its
       parasitics
   * - F4
     - The abstract LEF obstructed M1 to M9 over the whole die, which covered
       the block's own M9 supply pins and left the chip's M8 and M9 grid no
       way to join or cross the block.
     - Medium
     - The abstract obstructs M1 to M7 and V1 to V6, gives the M8 straps as
       obstructions and VDD and VSS as M9 pins.
     - Abstract check (make check-abstract), and the fault that moves a pin
   * - F5
     - The block's constraints placed the port budgets through a helper of
       the sign-off tool, which the chip team does not have, so the SDC of
       the hand-off could not be read on its own.
     - Medium
     - The hand-off SDC of each mode and corner is written from the
       database with the reference registers and latencies as literals.
     - SDC check (make check-handoff-sdc): each file read alone, with the
       worst slacks of the project's constraints
   * - F6
     - The timing model as extracted had no derates on its clock-to-output
       tables (pixel outputs 21 ps optimistic in setup and 30 ps in hold),
       kept only the clk launches of the AXI handshake outputs (arready
       hold 233 ps optimistic), took the tree latency off the reset arcs,
       and gave up to 9 ps more latency than the timer at FF.
     - High
     - A post-step derates the tables, takes both clocks' arcs of the
       handshake outputs, restores the reset arcs and moves each pin's arcs
       to the timer's latency.
     - Model check (make check-timing-model) within 3 ps at SS and FF, and
       the fault that moves one arc by 10 ps
   * - F7
     - The comment of the level-0 store's abort case says that the last word
       of an aborted line is dropped. It is written, into a row of the
       aborted frame, which no later read uses.
     - Low
     - None, because the RTL is frozen and the behaviour is harmless. The
       abort_restart run has a whole frame right after an abort.
     - abort_restart run
   * - F8
     - The vector generator of release 1.0 took an exact register write as
       complete one reg_clk edge, two clk cycles, early. The registers run's
       write six cycles before a frame start was therefore expected to apply
       to that frame, where the interface description says it does not. Its
       level-1 curve change has no visible effect in that frame, so no
       expected pixel was wrong and the RTL is right.
     - Low
     - The generator of revision 1.1 counts completion on the handshake's own
       edge. Every 1.0 vector file comes out the same with it.
     - split_events run, whose exact writes on the frame-start edge and on
       the two edges before it fail with the old count

Review of the Split-Screen ECO
==============================

Before the ECO script of revision 1.1 was written, its plan (the section Split
Screen of *Debander Specification*, the SPLIT rows of *Debander Interface* and
the RTL patch) was reviewed against the requirements alone, by a reader who had
no part in it. Concrete cases were worked through it on ordinary operation, on
limits, errors and mode changes, and on budgets and timing, and the patched RTL
was simulated on those cases. The offset of 137, the column compare at every
COLUMN from 0 to 4095 on both sides, the AXI reset, aborts and 2 levels were
found sound. The one fault is the following.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A write to SPLIT applied on the last reg edge before rst_n falls stays
       out of the register file's copy until reg edge 3 of the release, since
       reg_clk stops. A frame start sampled on edge 1 of the release is then
       copied on that same edge with the old value, so that frame has no
       split, where the hazard row said it would. The staging is that of every
       RW field since release 1.0.
     - Low
     - The frozen RTL stays as it is. The hazard rows for rst_n and for a
       write before the frame start now state the exception, and that the
       new value applies from the next frame.
     - split_events run: writes applied on the last reg edge before rst_n,
       with the frame start sampled on edge 1 and on edge 2 of the release

Review of the Two-Level Derivative
==================================

Before the derivative was signed off, its plan (the section Two-Level
Derivative of *Debander Specification*, the matching section of *Debander
Interface*, its limits and its floorplan scripts) was reviewed against the
requirements by a reader who had no part in it. Concrete cases were worked
through it on ordinary operation (the workload frame, a 3840 x 2160 frame,
CAPABILITY and SPLIT at 2 levels), on limits, resets and mode changes (the
5-line blanking, odd heights, each reset alone, the unmapped level-2
registers) and on the timing, area and clock budgets, on copies of the first
layout of the derivative. The stores, the flush, the register map, the clock
tree, the drop, the routing of the shared pin channel 3 and the end zones
were found sound. The review noted that the placer put the pixel input and
the raster timing into the central channel rather than the west zone, with
timing met. The faults are the following.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The width is sized at exactly 62% and rounded to the site, which gave
       a die of 66,915 um2 against the outline goal's lower end of 66,900
       um2. A synthesis with 12.6 um2 less cell area rounds the core to
       295.974 um, a die of 66,890.5 um2, and the goal fails only at
       sign-off.
     - Medium
     - The work item sets 62% and the 1.0 rule, so the sizing stays. The
       sizing script now stops the flow when the die leaves the goal, and
       states the die area in its log.
     - Sizing run at 62.05%, which stopped with a die of 66,866 um2; the
       goals check of the sign-off run
   * - D2
     - *Debander Integration Notes* give the delay (13 L + P), the blanking
       (13 lines), the outline and the latencies of the 3-level block. A
       timing generator set up from them for the derivative, whose delay is
       5 L + P, would run 8 line periods late.
     - Low
     - The integration notes get a section for release 1.2 with the
       derivative's delay, blanking, outline, pins and latencies, taken from
       its own views.
     - make l2-handoff (abstract, SDC and model checks, clock report) in the
       release run

Review of the 3:1 Derivative
============================

Before the derivative was laid out as a 3:1 strip, its new plan (the
section Two-Level Derivative of *Debander Specification*, from Core Size to
Timing Budgets) was reviewed against the requirements by a reader who had no
part in it, with the technology and macro LEF files at hand. Concrete cases
were worked through it on the die size and aspect, the width table, the band
area, the write word from its register to three store channels in half a
cycle, the SRAM read and write paths, the pin escapes, the clock distances
and the drop. The die, the widths, the band, the 296 um write-word span and
the clock distances were recomputed and found as stated. The faults are the
following.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D3
     - With the row's top on the core edge (origin at y = 63.69 um), the
       centre of rd_out[0] under R180 and MX is at 147.63 um, 0.018 um off
       the M4 tracks (0.012 + 0.048 n), and so is every pin of the 12
       macros, which stand on a 0.144 um grid. The router reaches these
       pins only on tracks.
     - Medium
     - place_macro puts the pins on tracks, and in the first layout it moved
       the row 0.03 um north, beyond the core edge. The macro placement
       now sets the row one track lower (origin 63.672 um), inside the core,
       and the floorplan check fails a macro whose pins are off the M4
       tracks.
     - Floorplan check; the router's pin access and its violation count in
       run r11
   * - D4
     - The escape count takes 980 used pins a pair and 5.8 jogs a um. Each
       macro has 507 pins to route (the tied write bits 255 to 240 and clk
       included), 1,014 a pair, and in the read and write zones a pin comes
       every 0.144 um, 6.94 jogs a um. The M6 straps of the SRAM grid take
       18% of the M6 tracks, not 7%.
     - Low
     - The figures are corrected in the specification: 1,014 pins against
       1,310 vertical tracks (77%) and 6.94 jogs against 12.8 free M6
       tracks a um (54%). Both still fit, so the channel stays 5.4 um.
     - Global route overflow and detailed route of run r11
   * - D5
     - The plan says that the channel rows hold only taps and are kept free
       in global placement. Section 8 says that rows beside a macro get no
       tap below 14 um, and cells that the tree, repair and legalization
       add later can land in the channel rows next to the SRAM pins.
     - Low
     - The tap script gives every row piece of a channel a tap, so cells
       there are tapped. Cells in the channel rows are allowed after global
       placement, and the plan now says so. The router then has to reach
       the SRAM pins past them.
     - Sign-off placement (taps within 30 um) and the router's violation
       count in run r11
   * - D6
     - The Revision History ends at release 1.2, with the 1.36:1 outline,
       so no revision records the layout that the section describes.
     - Low
     - A revision 1.3 row names the 3:1 strip and its run.
     - Revision History of the specification

Review of the 165 Hz Speed Grade
================================

Before the speed grade's RTL patch and layout were settled, its plan (the
section 165 Hz Speed Grade of *Debander Specification*) and the RTL patch
were reviewed against the requirements and the grade's limits by a reader
who had no part in them. Concrete cases were worked through the plan on a
frame at 612 ps, the store writes and reads of a line, reads from the north
and south macros of a channel, each reset alone and in traffic, the scan
modes with the new copies, and the timing, clock, area and threshold-voltage
budgets. The path budgets, the port shares, the count of 3,941 new flops,
the delay of 13 L + P with P = 144 clocks, the AXI4-Lite latencies and the
reset values of the copies were recomputed and found as stated. The faults
are the following.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The plan puts spare flip-flops outside the scan chains and the clock
       tree. The placed floorplan check fails every flop that is not a scan
       flop, and a flop whose clock is tied is no sink of the tree, so the
       clock report fails its unclocked pins.
     - Medium
     - Spare flops are asked for, so that a metal change can add a
       register. They are named spare_<cluster>_dff<n>, and the floorplan
       check and the clock report count them apart. The spare-cell check
       holds each one to a tied clock and to no chain, and full scan holds
       for every flop of the function.
     - make grade165-check, make grade165-check-spares, the clock report
       and the sign-off runs of the grade
   * - S2
     - The 10% derate of the typical-only SRAM view is applied to its
       delays alone. Its 50 ps setup enters the SS check as it stands, so
       the staging budget is 230 ps, not 235 ps, and every staging slack of
       the plan is 5 ps high.
     - Medium
     - The grade's constraints derate the macro's setup check by 10% as
       well (55 ps), and the plan gives 230 ps. The databases of 1.0, 1.1
       and the derivative keep the constraints that they were signed off
       with, which the known weaknesses list.
     - Sign-off slack of the grade, whose constraints carry the derate
   * - S3
     - The plan sets the repair margin at 20 ps because routing took up to
       30 ps from the half-cycle paths, so a path repaired to +20 ps can end
       at -10 ps. In run r17 the staging class lost 33.1 ps from placement
       to routing.
     - Medium
     - The losses of run r17 run from ideal clocks at placement to the
       routed tree, and the repair after the tree and after global routing
       wins part of them back. The plan now gives the measured outcome of
       the margin of 20 ps on the patched RTL instead of that argument.
     - Routed flow and sign-off slack of runs r18 and r19
   * - S4
     - The starting utilization in the fixed outline is 63.3%, against the
       62% of the requirements. At 62% the die would need about 149,900
       um2, above the grade's outline goal of 146,100 to 147,600 um2.
     - Low
     - The grade must keep the outline of release 1.0 to drop into the
       chip, so its utilization follows from its cells. The plan states the
       conflict, and the floorplan check reports the figure.
     - Floorplan check of the grade
   * - S5
     - *Debander Interface* gives the ports at 701 ps alone, so the grade's
       periods and budgets (612 and 1,224 ps, 245, 275 and 672 ps, the
       reset bound of 465 ps) are nowhere specified for the chip team. The
       plan also cites section 7 for the derates, which section 9 holds.
     - Low
     - *Debander Interface* has a section on the grade with its periods
       and budgets, the integration notes have one with its latencies,
       power and spare cells, and the reference is corrected.
     - Hand-off SDC check and model check of the grade

Review of the Output Clamp
==========================

Before the ECO of revision 1.5 was settled, its plan (the section Output
Clamp of *Debander Specification* and the section on revision 1.5 of
*Debander Interface*) was reviewed against the requirements and the grade's
limits by a reader who had no part in it. Codes 0, 255 to 257, 3759 to
3761, 3839 to 3841 and 4095 were worked through the limits on Y, Cb and Cr,
with blanking, both sides of a split, ENABLE at 0, the writes of the hazard
table and each reset alone, and the port budget, the compare's depth, hold,
the spare flops' clock and reset and the scan coverage were estimated. The
limits' bit patterns and the choice of the bits that each limit clears or
sets were found as stated. The faults are the following.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - The plan took CLAMP's write enable from the enable mux of
       CONTROL.ENABLE, which belongs to byte lane 0. A write of CONTROL
       with WSTRB at 0b0010 would then leave CLAMP alone, and one at 0b0001
       would write it.
     - High
     - The plan now states that the enable is the CONTROL write decode,
       taken from that mux ahead of any strobe, ANDed with WSTRB[1] in a
       spare NOR2 on the complements. The ECO script takes the strobe from
       the write_strobe[1] register.
     - clamp_events (byte-lane writes with WSTRB[1] low), the equivalence
       checks of the sign-off runs and of CI
   * - M2
     - The spare flops have only QN, and the plan named no inverter in the
       hold terms of CLAMP and of the shadow's copy nor the polarity of the
       read term. Taken as written, each would toggle on every edge, and
       CONTROL would read 0x0000_0171 after an AXI reset.
     - High
     - The plan now gives each flop's stored value (that of its RTL
       register) and builds each hold mux on the complements, with the
       inverter after it (AO22 and NOR2 for CLAMP, AO22 and INV for the
       shadow). The read term takes CLAMP through a spare inverter.
     - registers and clamp_events (reads of CONTROL after each reset), the
       four-state run, the equivalence checks
   * - M3
     - A flag flop, an inverter and a gate in front of each port inverter
       cost 77 to 157 ps more than the path from the pix_out flop, which
       the grade leaves 100 to 121 ps (hand-off port report of run r19).
     - High
     - The inverter on Y bits 4, 5 and 7 is replaced by a complement copy
       of y_low, the gates stand beside their pix_out flops, and the flag
       flops beside their gates. The remaining miss is listed in
       signoff/pending with its figure, after three mappings.
     - Sign-off slack of revision 1.5 (run r25)
   * - M4
     - The plan let a spare flop take the leaf of the nearest flop of its
       domain, which may sit behind a clock gate that opens only on a write
       of its register.
     - Medium
     - The script takes only leaves whose root, through buffers and
       inverters, is that of CONTROL.ENABLE (the divider's gate, reg_clk)
       or of the pix_out flops (the clk port), so no other clock gate lies
       on the way. The plan says so.
     - Clock report of revision 1.5, bench on the final netlist
   * - M5
     - The ten used spare flops are outside every chain. In capture, CLAMP
       holds its value and the flags are not controlled, so the read bit 8
       and the port gates can capture unknown values, and the compare's
       faults are not observed.
     - Medium
     - A metal-only change cannot add scan flops, and the change request asks for
       the spare flops as functional flops outside the chains. The
       floorplan check names them, the integration notes give the coverage
       that they cost, and the known weaknesses list it. A tester must mask
       read bit 8 of CONTROL and the clamped pix_out bits in capture.
     - make clamp-check, the integration notes

Tests and Runs
==============

The runs named in the table are the following. The testbench runs are
selected by ``+test=NAME``. Every testbench run passes on the RTL and, in the
sign-off command's gate simulation, on the synthesized and the routed netlist
(run r01 and its rerun).

=============================  ============================  ==============================================
Run                            Testbench run or check        What it does
=============================  ============================  ==============================================
Workload run                   workload                      Two frames of 960 x 30 at minimum blanking,
                                                             checked bit for bit against the reference
                                                             model, with throughput and delay measured
Banded run                     coarse_rows                   Banded content on even and odd lines, so that
                                                             every output row has its stored and live
                                                             coarse terms
Reset runs                     core_reset, axi_reset,        Each reset alone in mid-traffic, an AXI reset
                               reset_release                 inside a core reset, and an access and a frame
                                                             start in the first cycles after each release
Frame edge run                 frame_edges, tall_frame       Frames from 2 to 2160 lines and 240 to 3840
                                                             pixels, exercising every plane edge
Store assertions               RTL assertions, every run     No bank accessed twice in a cycle, one writer
                                                             per flop set, no word read after it is
                                                             overwritten
RTL assertion                  clock_divider, every run      The AXI output mask changes only on reg_clk
                                                             edges or in core reset
Floorplan check in CI          floorplan and scan check      Utilization, aspect, keep-outs, pin sides and
                                                             macro orientations of the placed design
Sign-off ir                    sign-off command, ir          Static IR drop of the routed block
Placed timing                  sign-off command, slack       Setup and hold of the placed and routed
                                                             staging paths at the slow corner
2-level run                    make levels2                  The testbench on the block built with 2
                                                             levels, every pixel against the model
Abstract check                 make check-abstract           The abstract LEF against the routed DEF
SDC check                      make check-handoff-sdc        Each hand-off SDC read alone in OpenSTA
Model check                    make check-timing-model       The Liberty model's port slacks against
                                                             flat timing with SPEF at SS and FF
Clock report                   make clock-report             Insertion, skew, hold buffers, SLVT share
                                                             and drivers without parasitics
Split runs (revision 1.1)      split_columns, split_events   COLUMN 0, 1, 517, 959, 960 and 4095 on both
                                                             sides, ENABLE 0, writes on and around the
                                                             frame-start edge, each reset with SPLIT set
ECO routed gate                make eco-check-route          Router DRC, setup and hold of the ECO's
                                                             routed database
ECO equivalence                make eco-equivalence          The ECO's routed netlist against the patched
                                                             RTL
Odd-height run (derivative)    odd_frames                    Frames of 29 and 31 lines at 960 wide, small
                                                             odd frames at the 5-line blanking, odd split
                                                             frames and low level-1 edge thresholds, on
                                                             the derivative against the 2-level model
Raster runs (derivative)       raster_errors, frame_edges    The raster faults and the frame edges and
                                                             sizes as two runs of their own, on the
                                                             derivative against the 2-level model
Mutant proofs (derivative)     make proofs-l2                Survivors 16, 94, 99 and 107 of the
                                                             derivative's draw against its RTL copy at
                                                             PYRAMID_LEVELS 2, by k-induction
Derivative floorplan check     make l2-check                 Utilization, die aspect, one row of six
                                                             pairs with pins on M4 tracks, keep-outs,
                                                             pin sides and scan chains
Derivative routed gate         make l2-check-route           Router DRC, setup and hold of the
                                                             derivative's routed database
Derivative equivalence         make l2-equivalence           The derivative's routed netlist against its
                                                             RTL copy
Path classes (speed grade)     scripts/path_classes.tcl      Worst setup endpoints of each memory, port,
                                                             clock-crossing and unit class of a stage
Speed grade floorplan check    make grade165-check           The fixed outline, macro rows, keep-outs, pin
                                                             sides and chains, spare flops apart
Speed grade spare cells        make grade165-check-spares    Clusters, tie-offs, open outputs, spare flops
                                                             off the tree and the chains, 30 um reach
Speed grade routed gate        make grade165-check-route     Router DRC, setup and hold of the grade's
                                                             routed database at both corners, with the
                                                             grade's constraints (612 ps)
Speed grade equivalence        make grade165-equivalence     The grade's routed netlist against its RTL
                                                             copy
Mutant proofs (speed grade)    make proofs-g165              The four survivors of the grade's draw
                                                             against its RTL copy, by k-induction
Clamp runs (revision 1.5)      clamp_codes, clamp_events,    Codes at and beside each limit on Y, Cb and
                               clamp_workload                Cr, both split sides, ENABLE 0, blanking,
                                                             byte-lane writes, writes on and around the
                                                             frame-start edge, each reset alone, the
                                                             workload with CLAMP set
Clamp routed gate              make clamp-check-route        Router DRC, setup and hold of the ECO's
                                                             routed database at both corners, with the
                                                             grade's constraints (612 ps)
Clamp equivalence              make clamp-equivalence        The routed netlist of 1.5 with the AXI slave
                                                             mend against its patched RTL copy. CI lets
                                                             only the checker's undecided verdict stand,
                                                             while signoff/pending lists it
Clamp spare cells              make clamp-check-spares       The clusters as placed, every input of a used
                                                             spare off its tie net, the free ones tied
Core reset during AXI          core_reset_transfer,          rst_n alone 1 to 14 cycles after a write and
transfers (every database)     core_reset_write              a read, low 4 to 12, with the master reset
                                                             and BREADY and RREADY late: no response
                                                             after the release, next transfers complete
Mended routed gates            make slave-ID-check-route     Router DRC, setup and hold of each mended
                                                             database at both corners, with its layout's
                                                             constraints
Mended equivalence             make slave-ID-equivalence     Each mended routed netlist against its
                                                             patched RTL copy (1.5's in clamp-ci)
=============================  ============================  ==============================================
