==================================
Run r10: Test-Mode Constraints
==================================

In the shift and capture modes the hand-off SDCs of release 1.2 and the
project's own constraints gave hold misses of up to -152.3 ps in plain
OpenSTA, on reg_clk registers that the sign-off timing passes. Run r10 found
the cause, fixed it in the constraints, rebuilt the 1.0 database, the 1.1 ECO
and the derivative on branch test-mode-sdc with NUM_CORES = 4, wrote their
views again and ran the timing checks of the sign-off command on each.
The derivative of this run is the layout of release 1.2 (1.36:1). The 3:1
layout of release 1.3 (runs r11 to r13) came later, and its views were
written with these constraints in the record run r14.

- The layout inputs are those of commit a398512, the constraints fix.
  ``make finish`` ran first, then ``make handoff``, ``make eco``, ``make
  eco-handoff``, ``make l2`` and ``make l2-handoff``, the views with the
  hand-off generator and check of commit bca0928.
- A second folder held an export of commit 81c821f (main, before the fix),
  in which ``make eco`` and ``make l2`` were run for the comparison below.
  The 1.0 DEFs were compared with a build of the same commit made in the
  main checkout.
- ``signoff run CONFIG --only timing -j 4`` ran once for each of the three
  configurations, each with its own ``--out`` folder, one after the other.

Cause
=====

The divider's clock gate is an ICGx1_ASAP7_75t_L whose test enable SE is
the block's scan_mode port. The test modes held scan_mode at 1 by case
analysis. The gate's Liberty view has two falling arcs from CLK to GCLK
under the conditions ``ENA + !ENA * SE`` and ``!ENA * !SE``, and one
unconditional arc that rises and falls. With SE constant at 1 the first
condition is constant and true, and OpenSTA then passes only the falling
edge through the gate, as the case below shows. reg_clk is declared on the
gate's output, and its rising edges then start there with no source
latency. Every register on reg_clk was timed about 200 ps (SS) early,
without the gate and the tree ahead of it, and the paths from reg_clk into
clk registers missed hold. The latency of the
reference register that the constraints pick for the AXI budgets had the
same error (in the committed 1.0 capture SDC at FF, a mean of 62.9 ps, now
190.1 ps).

The following case shows the timer's behaviour on its own. It holds one
clock buffer as the tree, one ICGx1 and two flops, with a generated clock
on the gate's output, and runs from the project root with
``sta -no_splash -exit tests/cases/icg_latency/icg_latency.tcl`` (SS
libraries, no parasitics). The flop behind the gate launches into the flop
on the ungated clock.

.. code-block:: text

   icg_latency: test_enable held at 1
   Clock gated_clk
   rise -> rise
       min     max
      0.00    0.00 source latency
   ...
      0.00    0.00 ^ u_gate/GCLK (ICGx1_ASAP7_75t_L)
      0.00    0.00 ^ u_gated_flop/CLK (DFFHQNx1_ASAP7_75t_L)
   ...
              9.04   slack (MET)

   icg_latency: test_enable free
   Clock gated_clk
   rise -> rise
       min     max
     37.45   39.74 source latency
   ...
      0.00    0.00 ^ clk (in)
     23.03   23.03 ^ u_tree/Y (BUFx4_ASAP7_75t_L)
     14.42   37.45 ^ u_gate/GCLK (ICGx1_ASAP7_75t_L)
   ...
             47.78   slack (MET)

The falling edge passes in both cases (source latency 42.27 to 44.50 ps
with SE held, 42.27 to 44.63 ps with SE free).

Fix
===

The test modes now leave scan_mode free, and the func mode still holds it
at 0. scan_mode has one load in every netlist that was read, the SE pin of
the divider's gate, as the following table gives. The path was traced
through buffers and inverters from the port.

==================================  ==================================================
Netlist                             Path from scan_mode
==================================  ==================================================
1.0, synthesized                    u_clock_divider.u_gate.u_cell/SE
1.0, final                          load_slew17386 (BUFx4), then the SE pin
1.1, final                          load_slew17386 (BUFx4), then the SE pin
Derivative, synthesized             u_clock_divider.u_gate.u_cell/SE
Derivative, final                   input325 (BUFx2), rebuffer7919 and rebuffer7920
                                    (INVx1 each), then the SE pin
==================================  ==================================================

With SE free the gate keeps all its arcs, and the timer also checks SE
against CLK, the gate's clock-gating check. scan_mode already has the input
delay of the scan interface in every mode (1.5 ns late and 0 early in the
test modes, from the mean clk arrival), which serves that check, so no
constraint was added. The check passes with a wide margin (hand-off netlist
and SPEF, project constraints):

=====================  ==============  ==============  ==============
SE check, worst         1.0 (ps)        1.1 (ps)        Derivative (ps)
=====================  ==============  ==============  ==============
Hold, SS                +215.0          +216.6          +355.0
Hold, FF                +117.6          +120.8          +192.6
Setup, SS               +3,148.2        +3,146.1        +3,000.4
Setup, FF               +3,288.9        +3,287.3        +3,223.2
=====================  ==============  ==============  ==============

No exception was added, so no proof or testbench assertion about scan_mode
is needed. The func mode keeps its case analysis, and the flow mode reads
exactly the lines that it read before. On the 1.0 netlist, the func and flow
constraints of both commits written back by OpenSTA's write_sdc are equal
byte for byte at both corners.

The hand-off generator writes the test modes the same way, with the reason
as a comment in each file. ``scripts/check_handoff_sdc.tcl`` now also fails
when the worst setup or hold slack of the hand-off file or of the project's
constraints is negative, and when reg_clk has no rising latency at the
divider's gate. It passed before on the committed capture SDC, because the
project's constraints had the same miss.

Slack Before and After
======================

The following table gives the worst slacks that plain OpenSTA reads, each
SDC alone, with the hand-off netlist and SPEF of run r10. Before is the
committed SDC of release 1.2, and main's constraints gave the same figures
on the same netlist in the test modes. After is the SDC of run r10, which
equals the project's constraints in every mode and corner. The func
figures did not change.

==========  =======  ======  =====================  =====================
Database    Mode     Corner  Before, setup / hold   After, setup / hold
                             (ps)                   (ps)
==========  =======  ======  =====================  =====================
1.0         func     SS      +16.974 / +32.973      +16.974 / +32.973
1.0         func     FF      +115.905 / +9.800      +115.905 / +9.800
1.0         shift    SS      +161.824 / -137.857    +161.824 / +32.973
1.0         shift    FF      +189.125 / -107.704    +189.125 / +13.422
1.0         capture  SS      +161.824 / -152.315    +161.824 / +32.973
1.0         capture  FF      +189.125 / -110.173    +189.125 / +9.800
1.1         func     SS      +17.269 / +32.988      +17.269 / +32.988
1.1         func     FF      +115.893 / +10.860     +115.893 / +10.860
1.1         shift    SS      +161.833 / -140.242    +161.833 / +32.988
1.1         shift    FF      +189.125 / -109.126    +189.125 / +10.860
1.1         capture  SS      +161.833 / -152.550    +161.833 / +32.988
1.1         capture  FF      +189.125 / -110.370    +189.125 / +10.860
Derivative  func     SS      +25.075 / +35.156      +25.075 / +35.156
Derivative  func     FF      +140.704 / +11.960     +140.704 / +11.960
Derivative  shift    SS      +159.957 / -54.028     +159.957 / +39.745
Derivative  shift    FF      +188.768 / -43.094     +188.768 / +14.284
Derivative  capture  SS      +159.957 / -54.028     +159.957 / +35.156
Derivative  capture  FF      +188.768 / -43.094     +188.768 / +11.960
==========  =======  ======  =====================  =====================

reg_clk now rises at the gate's output 190.1 to 219.2 ps after clk at SS in
1.0 (190.6 to 219.8 ps in 1.1, 111.3 to 130.1 ps in the derivative), in
every mode. In the test modes of 1.0 and 1.1 the hand-off files keep their
reference registers, with the reg_clk latency now counted through the gate.
In those of the derivative the constraints pick other reference registers
on both clocks, since the mean arrivals moved.

The Check on a Bad File
=======================

``make check-handoff-sdc`` was run once on a copy of the 1.0 views in which
debander_capture_slow.sdc was the committed file of release 1.2. It failed
with exit status 2 from make, and the other five files passed:

.. code-block:: text

   handoff_sdc capture slow: worst hold   -152.315 ps, project constraints    32.973 ps, DIFFERENT
   handoff_sdc capture slow: worst hold slack is NEGATIVE
   handoff_sdc capture slow: reg_clk rises at u_clock_divider.u_gate.u_cell/GCLK 0.0 to 0.0 ps after clk
   handoff_sdc capture slow: reg_clk has NO LATENCY through the divider's gate
   handoff_sdc capture slow: constraints as written by the timer DIFFER, see build/bad/work/written_handoff_capture_slow.sdc
   handoff_sdc capture slow: FAIL
   make: *** [flow/handoff.mk:139: check-handoff-sdc] Error 1

Against the project constraints of release 1.2 (the generator of commit
81c821f run on the same netlist, whose output equals the committed file
below its first line), the same file passed the old check and fails the
new one:

.. code-block:: text

   old check:  handoff_sdc capture slow: worst hold   -152.315 ps, project constraints  -152.315 ps, same
               handoff_sdc capture slow: PASS
   new check:  handoff_sdc capture slow: worst hold slack is NEGATIVE
               handoff_sdc capture slow: reg_clk has NO LATENCY through the divider's gate
               handoff_sdc capture slow: FAIL

Databases and Views
===================

The constraints changed, so synthesis, every layout stage, the ECO and the
derivative ran again. Every DEF came out byte for byte as built from commit
81c821f. The GDS files differ only in their date records.

==========  ==========================================  ==================  =====
Database    DEF                                         SHA-256, first 16   Equal
==========  ==========================================  ==================  =====
1.0         2_floorplan                                 19da6318fe80fd1f    yes
1.0         3_place                                     8fd6b4e2b4f16ce3    yes
1.0         4_cts                                       1b09c850b72b8323    yes
1.0         5_route                                     1770b2626911b4bb    yes
1.0         6_final (final/debander.def)                a72e1c17f43274c2    yes
1.1         eco1 5_1_grt (ECO script's output)          a36e68fc4c593949    yes
1.1         eco1 5_route and final/debander.def         05d71de4875449dc    yes
Derivative  final/debander.def                          32a542e2ca6d9b96    yes
==========  ==========================================  ==================  =====

The rebuilt views of each database differ from the committed ones of
release 1.2 in their first line alone (the commit of the database is now
a398512585), except the four SDCs of the test modes. In those, the
scan_mode case analysis gives way to its reason, the reg_clk reference
latency in the header is the real one, and one header sentence is
reworded. The views still name runs r04, r05 and r09, as the make files
set. The view checks of ``make handoff``, ``make eco-handoff`` and ``make
l2-handoff`` all passed: the clock reports met every target at both
corners, the abstract check passed (196 pins), the six SDC checks of each
database passed, and the model checks passed, the derivative's with its
listed s_axi_araddr[10] hold difference (WAIVED, -14.05 ps at SS and
-7.01 ps at FF).

Sign-off
========

Each configuration's timing checks passed. The verdict lines:

.. code-block:: text

   signoff/debander.toml, --only timing
   PASS  parasitics   3 of 3 items passed, 507 s
   PASS  electrical   19 of 19 items passed, 507 s
   PASS  slack        54 of 54 items passed, 510 s
   PASS  corners      14 of 14 items passed, 510 s
   PASS  exceptions   3 of 3 items passed, 1038 s
   PASS  constrained  26 of 26 items passed, 1038 s
   PASS  clocks       24 of 24 items passed, 1039 s
   PASS  sdc          29 of 29 items passed, 1039 s
   SIGNOFF PARTIAL debander (not signed off): 8 passed; not run: lock, ...

   signoff/debander_eco1.toml, --only timing
   PASS  electrical   19 of 19 items passed, 482 s
   PASS  parasitics   3 of 3 items passed, 483 s
   PASS  slack        54 of 54 items passed, 486 s
   PASS  corners      14 of 14 items passed, 486 s
   PASS  exceptions   3 of 3 items passed, 985 s
   PASS  clocks       24 of 24 items passed, 985 s
   PASS  constrained  26 of 26 items passed, 986 s
   PASS  sdc          29 of 29 items passed, 986 s
   SIGNOFF PARTIAL debander_eco1 (not signed off): 8 passed; not run: lock, ...

   signoff/debander_l2.toml, --only timing
   PASS  parasitics   3 of 3 items passed, 248 s
   PASS  electrical   19 of 19 items passed, 248 s
   PASS  slack        54 of 54 items passed, 249 s
   PASS  corners      14 of 14 items passed, 249 s
   PASS  exceptions   3 of 3 items passed, 494 s
   PASS  constrained  26 of 26 items passed, 494 s
   PASS  clocks       24 of 24 items passed, 494 s
   PASS  sdc          29 of 29 items passed, 494 s
   SIGNOFF PARTIAL debander_l2 (not signed off): 8 passed; not run: lock, ...

The sign-off figures of the test modes follow. The sign-off command reads
parasitics of its own, so they differ from the plain-OpenSTA table by a few
tenths of a picosecond.

==========  =======  ======  ===============  ===============
Database    Mode     Corner  Setup (ps)       Hold (ps)
==========  =======  ======  ===============  ===============
1.0         shift    SS      +161.8           +32.6
1.0         shift    FF      +189.3           +11.9
1.0         capture  SS      +161.8           +32.6
1.0         capture  FF      +189.3           +11.9
1.1         shift    SS      +161.8           +32.6
1.1         shift    FF      +189.3           +10.0
1.1         capture  SS      +161.8           +32.6
1.1         capture  FF      +189.3           +10.0
Derivative  shift    SS      +159.5           +34.7
Derivative  shift    FF      +188.8           +11.4
Derivative  capture  SS      +159.5           +34.7
Derivative  capture  FF      +188.8           +11.4
==========  =======  ======  ===============  ===============

The counts that the record check compares are unchanged (8 exceptions, 54
excepted endpoints), except the timed endpoints, which grew by two in 1.0
(132,018), in 1.1 (132,288) and in the derivative (79,554). The two are
the SE pin, now timed in shift and in capture.

Weaknesses and What Was Not Checked
===================================

- In the shift mode plain OpenSTA leaves 14,487 endpoints of 1.0 and 1.1
  and 7,066 of the derivative unconstrained (check_setup, SS), before and
  after this change. They are the registers behind the other clock gates,
  whose test enable is scan_en, held at 1 there by case analysis, so the
  same falling-arc rule leaves them unclocked. The sign-off command times
  them, and its constrained check passes. Leaving scan_en free in the shift
  mode as well would time them in plain OpenSTA, together with the capture
  paths, but it needs another rebuild and sign-off round and was not done.
  check-handoff-sdc does not count unconstrained endpoints.
- Only the timing checks of the sign-off command ran, with the rebuilt
  check run apart on each configuration after the views were committed
  (11 of 11 items passed in each). No whole sign-off ran, so lock,
  function, logic, layout, deck, record and fault checks were not run on
  this commit. The DEFs are byte-equal to those of commit 81c821f, and the
  GDS files equal but for their dates.
- The sign-off figures of the test modes before the change were not
  measured in this run.
- The derivative's DEF was compared with a build of commit 81c821f, not
  with the release run r09, whose build is not kept. Its views equal those
  committed in release 1.2 below the first line outside the test-mode SDCs.
- The SE check rests on the scan interface's input delay, 0 early from the
  mean clk arrival. At the chip scan_mode is static through a test, and no
  testbench checks that it stays at 1, because no exception depends on it.
- The README still describes the false misses among its weaknesses. It is
  updated at release.
- The timer case is a record of OpenSTA 3.1.0 as installed, and is run by
  hand, not by CI or a make target.
