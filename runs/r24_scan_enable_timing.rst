=====================================
Run r24: Timing of the scan_en Switch
=====================================

The test-mode constraints of release 1.4 held the SE pins of the scan flops
at 1 in the shift mode and scan_en at 0 in the capture mode, so the path
from scan_en to the SE pins was timed in no mode, and the hand-off SDCs did
not tell a chip team how long scan_en must settle before a capture pulse.
Run r24 times that path in the capture mode of all four databases, rebuilt
1.0, 1.1, the derivative and the speed grade with their views on branch
scan-enable-timing (NUM_CORES = 4, build folder that of the release run r23),
and ran the timing and crossings checks of the sign-off command on each.

Cause
=====

scan_en reaches the SE pins of 18,475 scan flops of 1.0 and the test enables
of 13 clock gates through a buffer tree about 1.8 ns deep at SS. Of the SE
pins, 2,020 belong to the negative-edge staging flops at the chain heads.
The scan budget of the sign-off limits is at least 1.5 ns of input delay in
the test modes. Counted from the rising edge, as the other scan inputs are,
the paths into the negative-edge flops get half a cycle and miss by about
0.9 ns at SS (run r16). Counted from the falling edge, the rising-edge flops
and the clock gates miss by the same amount instead. With a 1.5 ns tester
window and a continuous 5 ns clock, no single-cycle check can pass into both
kinds of flop, because the window and the tree's spread from FF to SS do not
fit in the half cycle between the last shift edge and the first capture
edge.

Fix
===

The tester switches scan_en while clk is low, at most 1.5 ns after the
falling edge that ends a shift or capture pulse, and leaves out the next
pulse. The constraints state this as follows.

- The capture mode leaves scan_en free, so its paths to every SE and
  test-enable pin are timed, with the D and SI paths of the scan flops. The
  shift mode still holds the SE pins at 1.
- In both test modes the input delay of scan_en counts its 1.5 ns (max) and
  0 (min) from the falling clk edge at the mean clock arrival.
- A multicycle path of 2 for setup, with hold on the rising edge before the
  switch, takes the paths from scan_en to the rising-edge pins (``-rise_to``
  clk and reg_clk) to the rising edge after the left-out pulse. The
  negative-edge flops keep a single-cycle check against the next falling
  edge, which comes earlier than the one that the tester gives.

The flow and func constraints are unchanged: OpenSTA's write_sdc gives
byte-equal output for both, with and without the built tree, on the 1.0
netlist at SS. The hand-off generator writes the same lines into the shift
and capture SDCs.

The multicycle path rests on the left-out pulse, which the new scan switch
testbench (``tb/scan_switch_tb.sv``) plays and its checker
(``tb/scan_enable_checker.sv``) asserts. ``make scan-shift`` runs it after
the shift test, on the same netlist and chains. It loads every chain,
switches scan_en 1 ns after the falling edge, leaves out a pulse, captures,
switches back the same way, and then shifts a new stream through every
chain. The checker fails a switch that comes more than 1.5 ns after a
falling edge or while clk is high, and a rising edge that comes less than
7.5 ns after the falling edge before a switch.

Results
=======

The following table gives the worst slack of the scan_en paths that plain
OpenSTA reads from each hand-off SDC of run r24, with the routed netlist and
the hand-off SPEF of its corner. Rising-edge pins are the SE pins of
rising-edge flops and the test enables of the clock gates, which alone are
reached in the shift mode.

==========  =======  ======  =========  =====================  =====================
Database    Mode     Corner  Endpoints  Rising-edge pins       Negative-edge pins
                                        setup / hold (ps)      setup / hold (ps)
==========  =======  ======  =========  =====================  =====================
1.0         capture  SS      18,488     +3,889.4 / +2,724.1    +1,565.1 / +203.9
1.0         capture  FF      18,488     +4,931.1 / +2,605.0    +2,546.5 / +85.0
1.0         shift    SS      13         +4,475.5 / +3,213.6    --
1.0         shift    FF      13         +5,195.3 / +2,863.8    --
1.1         capture  SS      18,533     +3,886.4 / +2,726.7    +1,560.0 / +206.4
1.1         capture  FF      18,533     +4,932.7 / +2,607.8    +2,547.3 / +87.8
1.1         shift    SS      13         +4,467.6 / +3,218.6    --
1.1         shift    FF      13         +5,196.7 / +2,867.6    --
Derivative  capture  SS      11,739     +4,344.5 / +2,651.0    +1,936.7 / +167.4
Derivative  capture  FF      11,739     +5,125.5 / +2,569.7    +2,717.5 / +72.5
Derivative  shift    SS      7          +5,303.5 / +2,899.7    --
Derivative  shift    FF      7          +5,618.8 / +2,711.5    --
Grade       capture  SS      22,474     +4,023.0 / +2,625.7    +1,734.1 / +158.1
Grade       capture  FF      22,474     +5,010.1 / +2,554.3    +2,589.3 / +68.6
Grade       shift    SS      13         +4,455.8 / +3,114.9    --
Grade       shift    FF      13         +5,177.9 / +2,832.7    --
==========  =======  ======  =========  =====================  =====================

The worst slack of each test mode as a whole did not change, because the
scan_en paths are far from it (1.0 capture +161.8 / +33.0 ps at SS and
+189.1 / +9.8 ps at FF, as in run r16). From the worst rows, scan_en must be
stable at its pin 6.0 - 3.886 = 2.2 ns before the first rising edge and
3.5 - 1.560 = 2.0 ns before the first falling edge after a switch, which
*Debander Integration Notes* give as the tester's rule.

Sign-off
========

``signoff run CONFIG --only timing,crossings -j 4 --out
build/signoff_scan/NAME`` ran once for each configuration, one after the
other, after the views were written. Every check passed in all four, and
each ended in SIGNOFF PARTIAL with the other checks not run. The following
table gives their figures against ``runs/signoff.csv``.

==============  ====================  ==========  =========================  ====================
Configuration   Checks                Exceptions  Timed endpoints            Setup / hold (ps)
==============  ====================  ==========  =========================  ====================
1.0             9 PASS                11 (9)      150,519 (132,031)          +16.7 / +11.9
1.1             9 PASS                11 (9)      150,834 (132,301)          +17.4 / +10.0
Derivative      9 PASS                11 (9)      91,300 (79,561)            +42.8 / +10.8
Speed grade     9 PASS                11 (9)      178,421 (155,947)          +25.0 / +11.6
==============  ====================  ==========  =========================  ====================

The run of 1.0 gave these lines:

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 69 s
   PASS  slack        54 of 54 items passed, 468 s
   PASS  exceptions   3 of 3 items passed, 922 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/debander.sdc:192, constraints/debander.sdc:194, constraints/debander.sdc:232, constraints/debander.sdc:234
   PASS  constrained  26 of 26 items passed, 922 s
   PASS  clocks       24 of 24 items passed, 923 s
   PASS  sdc          29 of 29 items passed, 923 s
   SIGNOFF PARTIAL debander (not signed off): 9 passed; not run: lock, design, ...

Lines 232 and 234 are the new multicycle paths, whose assertion is the
checker above, and lines 192 and 194 those of the AXI output mask. The two
new exceptions and the 18,488 newly timed SE and test-enable endpoints of 1.0
(18,533 in 1.1, 11,739 in the derivative and 22,474 in the speed grade)
raise the exceptions and timed
endpoints figures. The worst setup and hold slack of every configuration is
that of run r23.


Databases and Views
===================

The constraints are an input of synthesis and of every layout stage, so
``make NUM_CORES=4 finish eco l2-finish grade165`` ran every stage of the
four databases again (13 minutes). Each final DEF came out byte for byte as
in release 1.4:

==============  ===============================  ==================  =====
Database        File                             SHA-256, first 16   Equal
==============  ===============================  ==================  =====
1.0             flow/final/debander.def          a72e1c17f43274c2    yes
1.1             eco1/final/debander.def          05d71de4875449dc    yes
Derivative      l2/final/debander.def            9309595b77a2fc38    yes
Speed grade     grade165/final/debander.def      137272212c053215    yes
==============  ===============================  ==================  =====

``make handoff``, ``make eco-handoff``, ``make l2-handoff`` and ``make
grade165-handoff`` wrote the views again. They keep their run names r04,
r05, r15 and r19, and their first line now names commit 8448426d22, the
constraints change. Below that line only the shift and capture SDCs differ.
Every view check passed: the clock reports, the abstracts, the 24 SDC checks
and the model checks with their listed waivers.

The Checker on a Bad Sequence
=============================

``make scan-shift`` on the placed netlist of 1.0, and ``make
eco-scan-shift``, ``make l2-scan-shift`` and ``make grade165-scan-shift`` on
the final netlists, passed both runs. On 1.0:

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 2374 cycles at 5.0 ns
   scan_en switches 2, timing violations 0
   SCAN SWITCH PASS: 16 chains, 2 switches of scan_en at 1.0 ns after the falling edge

The same target was then run twice on 1.0 with a sequence that breaks the
rule. With ``SCAN_SWITCH_PLUSARGS=+follow_switch`` the pulse after each
switch is not left out, and with ``SCAN_SWITCH_PLUSARGS=+switch_ns=2.0``
scan_en switches 2.0 ns after the falling edge. Both failed with exit
status 2 from make, the first as follows:

.. code-block:: text

   ERROR: tb/scan_enable_checker.sv:65: rising clk edge at 5777.500 ns, 2.500 ns after the falling edge before a scan_en switch, under 7.500 ns: the pulse after the switch was not left out
   scan_en switches 2, timing violations 2
   SCAN SWITCH FAIL: 0 of 16 chains, 2 switches, 2 timing violations
   make: *** [tools/simulation.mk:50: scan-shift] Error 1

and the second with ``scan_en switch at 5777.000 ns: must come while clk is
low, at most 1.500 ns after a falling edge (last at 5775.000 ns)``.

Weaknesses and What Was Not Checked
===================================

- The left-out pulse is a rule for the tester, checked by the scan switch
  testbench only. A tester program that does not keep it is not covered by
  the constraints.
- The scan switch testbench checks the chains after a capture, not the
  captured values, for which no pattern set exists.
- ``runs/signoff.csv`` was not changed. Its exceptions (9) and timed
  endpoints now differ by more than 2% from what the sign-off command
  counts, so the record check of the next whole run fails until the
  figures are recorded again.
- Of the sign-off command, only the timing and crossings checks ran, and
  ``--only rebuilt`` on each configuration afterwards (11 of 11 views equal
  in each), with ``signoff lock`` giving LOCK PASS. The GDS files were
  rebuilt but not compared.
- The scan_en slacks of the table come from plain OpenSTA with the hand-off
  SPEF. The sign-off command extracts its own parasitics, and its slack
  check covers the same paths without reporting them apart.
