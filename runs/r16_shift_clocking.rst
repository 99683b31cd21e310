==================================
Run r16: Shift-Mode Clocking
==================================

In the shift mode the hand-off SDCs of release 1.3 left the registers behind
every clock gate but the divider's without a check in plain OpenSTA. Run r16
fixed the shift constraints, made ``make check-handoff-sdc`` count unclocked
and unconstrained endpoints, rebuilt 1.0, the 1.1 ECO and the derivative with
their views on branch shift-clocking (NUM_CORES = 4, build folder a copy of
the release 1.3 build), and ran the timing checks of the sign-off command on
1.0.

Cause
=====

The 1.3 constraints held the scan_en port at 1 in the shift mode. scan_en is
the SE pin of every scan flop and also the test enable of the 13 clock gates
other than the divider's. With SE constant at 1 an ICGx1 passes only the
falling edge in OpenSTA, as run r10 showed for scan_mode, so the registers
behind those gates had no rising clock and their D and SI pins no check.
``check_setup -unconstrained_endpoints`` on the 1.0 shift SDC at SS gave
14,487 endpoints (5,153 D pins, 9,326 SI pins and 8 scan_out ports). The
sign-off command times these registers, and its constrained check passed.

Fix
===

Two fixes were weighed. Leaving scan_en free in the shift mode, as the flow
mode does, clocks every register, but it also times the SE pin of every
scan flop against clk at the scan budget of 1.5 ns. Into the negative-edge
flops at the chain heads that is a half cycle, and on the 1.0 netlist at SS
the worst such path missed by 925.9 ps:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_line_store_level1.u_channel6.g_whole.u_group.stage_write_data[78]$_DFF_N_
             (falling edge-triggered flip-flop clocked by clk)
      3671.6   data arrival time
      2745.7   data required time
      -925.9   slack (VIOLATED)

The chosen fix keeps scan_en free at the port and holds the SE pins of the
scan flops (cells SDF*) at 1 by case analysis in the shift mode. The clock
gates then see a free test enable and pass both edges, and the shift paths
are timed as before. The func and capture modes still hold scan_en at 0,
and the flow mode leaves it free as it did. The reason stands in the Modes
section of the constraints, and the hand-off generator writes the same
case analysis as a query on the netlist, so the shift SDCs stay short.

OpenSTA's write_sdc gives byte-equal output for the flow, func and capture
constraints of main and of this branch on the 1.0 netlist at SS.

``scripts/check_handoff_sdc.tcl`` now runs the timer's own check for
register clock pins without a clock and for endpoints without a check, in
each mode and corner. It fails on any that ``constraints/
unconstrained_endpoints.txt`` does not list, and on a listed entry that
excuses nothing in its mode. The list has one entry: in the func mode the
SI pins of the 16 chain heads, reached only from scan_in, whose paths are
false there. The recipe in ``flow/handoff.mk`` passes the list, so ``make
handoff``, ``make eco-handoff`` and ``make l2-handoff`` all run the new
check.

Endpoints Before and After
==========================

The following table gives the counts that plain OpenSTA reads from each
hand-off SDC alone, with the hand-off netlist and SPEF. Before is the
committed file of release 1.3, after is the file of run r16. Both corners
gave the same counts. No register clock pin was without a clock in any
file, before or after.

==========  =======  ==========================  ==========================
Database    Mode     Unconstrained, before       Unconstrained, after
                     (SS and FF)                 (SS and FF, listed)
==========  =======  ==========================  ==========================
1.0         func     16                          16 (16)
1.0         shift    14,487                      0
1.0         capture  0                           0
1.1         func     16                          16 (16)
1.1         shift    14,487                      0
1.1         capture  0                           0
Derivative  func     16                          16 (16)
Derivative  shift    7,066                       0
Derivative  capture  0                           0
==========  =======  ==========================  ==========================

The shift mode now times the registers behind the gates, so its worst
slacks equal those of the capture mode, as the following table gives
(plain OpenSTA, ps). The func and capture figures did not change.

==========  ======  =====================  =====================
Database    Corner  Before, setup / hold   After, setup / hold
==========  ======  =====================  =====================
1.0         SS      +161.824 / +32.973     +161.824 / +32.973
1.0         FF      +189.125 / +13.422     +189.125 / +9.800
1.1         SS      +161.833 / +32.988     +161.833 / +32.988
1.1         FF      +189.125 / +10.860     +189.125 / +10.860
Derivative  SS      +162.597 / +30.887     +162.597 / +31.227
Derivative  FF      +190.493 / +11.589     +190.493 / +11.589
==========  ======  =====================  =====================

The SE pins of the 13 gates on scan_en are now timed in the shift mode, as
the divider's was. Over all 14 gates of 1.0 the worst is +1,984.5 ps setup
and +215.1 ps hold at SS (+2,707.3 and +117.6 ps at FF). The clk reference register of the port budgets moved in every
shift SDC, because the mean clk arrival now counts the gated registers.

The Check on the 1.3 File
=========================

``make check-handoff-sdc HANDOFF_MODES=shift HANDOFF_CORNERS=slow`` was run
once on a folder that held the committed ``handoff/debander_shift_slow.sdc``
of commit 6ab821b, with the 1.0 netlist, SPEF and the project's timing of
this run. It failed with exit status 2 from make:

.. code-block:: text

   handoff_sdc shift slow: worst setup   161.824 ps, project constraints   161.824 ps, same
   handoff_sdc shift slow: worst hold     32.973 ps, project constraints    32.973 ps, same
   handoff_sdc shift slow: 0 unclocked register pins, 0 of them listed
   handoff_sdc shift slow: 14487 unconstrained endpoints, 0 of them listed
   handoff_sdc shift slow: 14487 unconstrained endpoints NOT LISTED, such as scan_out[10], scan_out[11], scan_out[12]
   handoff_sdc shift slow: constraints as written by the timer DIFFER, see build/bad/work/written_handoff_shift_slow.sdc
   handoff_sdc shift slow: FAIL
   make: *** [flow/handoff.mk:141: check-handoff-sdc] Error 1

A copy of the list with an added shift entry for scan_in failed the same
check on the new 1.0 shift SDC with ``listed SI from scan_in* MATCHES
NOTHING in this mode``.

Databases and Views
===================

The constraints are an input of synthesis and of every layout stage, so
``make handoff``, ``make finish build/flow/6_final.v``, ``make
eco-handoff`` and ``make l2-handoff`` ran every stage again. Each final DEF
and final netlist came out byte for byte as in release 1.3:

==========  ==============================  ==================  =====
Database    File                            SHA-256, first 16   Equal
==========  ==============================  ==================  =====
1.0         flow/final/debander.def         a72e1c17f43274c2    yes
1.0         flow/6_final.v                  3a24cf83ca5525ba    yes
1.1         eco1/final/debander.def         05d71de4875449dc    yes
1.1         eco1/6_final.v                  ee1749edb3ecfb55    yes
Derivative  l2/final/debander.def           9309595b77a2fc38    yes
Derivative  l2/6_final.v                    37f9771280ace6db    yes
==========  ==============================  ==================  =====

The views keep their run names r04, r05 and r15, as the make files set.
Their first line now names commit 86246e8d72, the constraints change, which
is the last commit that changed a layout input. Below that line only the
shift SDCs differ. Every view check of the three targets passed: the clock
reports at both corners, the abstracts, the 18 SDC checks and the model
checks, the derivative's with its listed s_axi_araddr[10] hold difference.

Sign-off
========

``signoff run signoff/debander.toml --only timing -j 4 --out
build/signoff/shift_try`` ran on 1.0 after the views were written. Every
timing check passed:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 506 s
   PASS  electrical   19 of 19 items passed, 506 s
   PASS  slack        54 of 54 items passed, 510 s
   PASS  corners      14 of 14 items passed, 510 s
   PASS  exceptions   3 of 3 items passed, 1014 s
   PASS  constrained  26 of 26 items passed, 1014 s
   PASS  clocks       24 of 24 items passed, 1014 s
   PASS  sdc          29 of 29 items passed, 1014 s
   SIGNOFF PARTIAL debander (not signed off): 8 passed; not run: lock, design, ...

Its shift figures are +161.7 ps setup and +32.6 ps hold at SS, +189.3 and
+11.9 ps at FF, as in run r10. It counts 9 exceptions (8 in
``runs/signoff.csv``), the new case analysis being the ninth, and 132,031
timed endpoints (132,016).

Weaknesses and What Was Not Checked
===================================

- The switch of scan_en between shift and capture is timed in no sign-off
  mode, as before: func and capture hold it at 0, and the shift mode now
  holds the flops' SE pins. Timed at the 1.5 ns scan budget it misses by
  925.9 ps into the negative-edge flops at SS on 1.0, because the scan_en
  tree with its hold buffers is about 1.8 ns deep there. The test protocol
  has to give scan_en that time, and no document states it yet.
- The shift SDCs select the SE pins by a query on cell names (SDF*). A chip
  team that reads the file at the chip level has to scope the query to the
  block's instance.
- The exceptions figure of the sign-off command is now 9 against 8 in
  ``runs/signoff.csv`` for 1.0, and 1.1 and the derivative will show the
  same change, so the record check of the next release run will fail until
  the figures are recorded again. ``runs/signoff.csv`` was not changed.
- Only the timing checks of the sign-off command ran, on 1.0 only. 1.1 and
  the derivative were judged by plain OpenSTA and the view checks alone.
  No whole sign-off ran. The GDS files were rebuilt but not compared.
- The README and the integration notes still describe the shift-mode
  endpoints as unclocked.
