=========================
Debander Known Weaknesses
=========================

.. sectnum::
   :suffix: .

Status
======

Releases 1.0, 1.1 and 1.3 of the debander and the 165 Hz speed grade of
release 1.4 were signed off together in the release run r23 of commit
845d476. Every database now carries the AXI slave mend, and release 1.0
(run r31), revision 1.1 (run r32), the derivative (run r30) and the grade
(run r26) are signed off with it, each by a whole run with ``--record``.
Revision 1.5 (run r27) is not signed off: its setup misses stand in
``signoff/pending`` with the undecided equivalence search of CI and the
hand-off SDC check and routed gate that find the same miss. The weaknesses
below are known and stay listed, each with its cause and figure. The items
are numbered through the whole document.

Function and Verification
=========================

The following items concern the testbench, the mutant proofs and the
equivalence checks.

1. Four mutants of the default draw of release 1.0 survive within its bars,
   because the proofs of the sign-off command itself do not finish on the
   whole block. ``make proofs`` proves each of them equivalent by k-induction
   on its module (run record v01, ``runs/v01_mutant_survivors.rst``). For the
   O2 read tap bit and the expand2_pair load, the proof covers the cycles in
   which the level-1 gate is open, and that the expansion reads its inputs
   only then rests on the RTL structure. The proofs were not run again on the
   patched copy when revision 1.1 was released. Run record v02 later added
   them on the 1.1 copy, as item 2 gives.

2. Four mutants of each default draw survive within the sign-off bars (29 of
   30 and 17 of 20). ``make proofs`` proves each of them equivalent by
   k-induction on its module, on the source tree of its release. On the 1.0
   RTL and the 1.1 copy the survivors are plan_due, expand_pair,
   write_pending and the O2 read tap. On the copy of the derivative at
   PYRAMID_LEVELS = 2 they are plan_due, write_pending, the level-1 G1 write
   shift (survivor 16) and the level-1 line_active flag (survivor 107). The
   proof of survivor 16 assumes a frame width of at least 20, and survivor
   107 is proved without raster faults. For survivor 107, two properties rest
   on the RTL structure and are not proved. The units read a tap only between
   its first load and the end of the busy window, and writes repeated after
   an abort are overwritten before they are read. Each proof fails on a
   broken edit, most by the induction step only (run record v02).
   ``make proofs`` is not part of CI.

3. The mutant proofs cover the func mode from a core reset with every flop at
   0, and their harnesses repeat the phase and latency parameters of the top.

4. A second draw of mutants (``--seed 2``) on the patched RTL of 1.1 leaves 7
   survivors, all in logic of release 1.0. One example is the shadow copy of
   a level-1 strength, which no run writes mid-frame with a visible effect.
   The default draw, which sign-off judges, passes (29 of 30 and 17 of 20).

5. The equivalence checks cover the func mode only, with scan_en held at 0.
   The shift mode is covered by the scan shift simulation, and the capture
   mode by nothing beyond sign-off timing.

6. The bench of the derivative plays raster_errors and frame_edges as runs of
   their own. The split_columns and split_events cases share one run, which
   keeps the bench at twelve runs, so a failure of one can hide the result of
   the other. The split runs use even heights, and odd split frames are
   played in odd_frames.

7. The split_columns run of 1.1 plays the first 4 rows of the first frame of
   the workload, not the whole frame, to keep its vectors at 1.8 MB.
   ``make levels2`` runs the 1.0 RTL at 2 levels, on even heights only. The
   bench of the derivative covers 2 levels with the 1.1 function and odd
   heights. The split tests check the RTL against the model only, and the
   model and the tests were both written from *Debander Interface*.

8. The reset runs of 1.0 check each latency that *Debander Interface* states,
   with two gaps. After rst_n alone the offered write goes to a read-only
   register, and AWREADY and ARREADY are not checked on an exact edge after
   rst_n. The split_events run of 1.1 checks the effect of writes around both
   resets. An access offered while s_axi_aresetn is low is described as held,
   which is what the RTL does, although AXI forbids it.

Timing and Constraints
======================

The following items concern timing margins, the clock tree and the test-mode
constraints.

9. The worst setup path of the derivative (+42.8 ps in r14) is the level-0
   write word, whose staging flops reach macros in two pin channels 74 um
   apart in half a cycle. Its repair aims 20 ps above zero, against 0 ps for
   1.0.

10. The reg_clk skew of 1.1 rose from 16.7 to 29.3 ps (limit 60 ps), and the
    latency behind the AXI pins by up to 16 ps, because the register-file
    flops of the ECO hang on existing leaf nets, one of them with its flop
    28 um away where legalization found room. *Debander Integration Notes* give the new AXI
    figures.

11. The SE pin of the gate of the divider is timed by the input delay of the
    scan interface. No testbench run checks that scan_mode stays at 1 through
    a test, since no exception depends on it. The timer case of run r10
    (``tests/cases/icg_latency/``) is run by hand, not by CI.

Layout
======

The following item concerns the floorplan of the derivative.

12. The macros of the derivative stand upright, in one row, because the
    router finds no access point on any pin of a turned fakeram7_256x256 (run
    r11), which rules out three rows of turned macros. The one row leaves pin
    channels of 5.4 um, and the wires from the macro pins cross the macros on
    M5 to M7. That routed with no violation, but the channel width rests on
    that one result and on the escape count of *Debander Specification*, not
    on a margin study.

Hand-off Views
==============

The following items concern the stand-alone SDCs and the timing model that go
to chip integration.

13. Closed in run r24. The switch of scan_en between shift and capture was
    timed in no mode until then. The capture mode now leaves scan_en free,
    with its budget of 1.5 ns counted from the falling clk edge and the
    pulse after the switch left out, and times it into all 18,488 SE and
    test-enable pins of 1.0 (18,533 in 1.1, 11,739 in the derivative and
    22,474 in the speed grade). The worst slack over the four databases is
    +1,560.0 ps setup (1.1, SS) and +68.6 ps hold (speed grade, FF), and
    *Debander Integration Notes*, section 4.1, gives the tester's rule. The
    rule's left-out pulse is checked by the scan switch testbench only, not
    by a tester program. The shift SDCs still find the SE pins of the scan
    flops by a query on cells ``SDF*``, which a chip-level reading must scope
    to the block's instance.

14. The model check of the derivative passes with one listed difference. The
    timer of the layout tool, which extracts the model, times the two inputs
    of an AO32 on one net behind s_axi_araddr[10] as switching together. The
    hold slack of that port in the model is therefore 14.0 ps (SS) and 7.0 ps
    (FF) below flat timing. The check prints it as WAIVED within a bound of 16
    and 9 ps, and fails on any other difference above 3 ps. The two timers
    differ in this way on every gate with one net on two inputs, and the
    sign-off figures are those of the flat timer.

15. The arcs of the timing model grow by about 12 ps of latency from an ideal
    edge to a 60 ps transition at the clk pin (SS), which flat timing does not
    show. *Debander Integration Notes* give the case.

Tools and Sign-off Runs
=======================

The following items concern the sign-off runs and the timers of the flow.

16. Run r15 ran in a clone outside the folder tree of the project, where the
    sign-off command found no locked files to compare, so its lock check
    reads not applicable there. ``signoff lock`` in the main checkout gave
    LOCK PASS (0 of 34 locked files changed), and the lock check passed 3 of 3
    in the record run r14. The release run r23 cloned the project beside its
    checkout, and its lock check passed in all four configurations.

17. The timer of the layout tool credits less clock pessimism than OpenSTA on
    paths launched on the falling edge. The routed gate of the flow therefore
    reads +6.3 ps on a level-1 write-data path that sign-off reads at
    +19.2 ps (run record r04), so the flow works to a stricter figure.

Speed Grade
===========

The following items concern the 165 Hz speed grade of release 1.4.

18. The grade's starting utilization in the fixed outline of release 1.0 is
    63.3%, against the 62% of the requirements. At 62% the die would need
    about 149,900 um2, above the outline goal of 146,100 to 147,600 um2 that
    keeps the grade in the place of 1.0 (finding S4). The figure is reported
    by the floorplan check, not targeted.

19. The grade derates the setup check of the macro by 10% (55 ps), as its
    typical-only view calls for (finding S2). The databases of 1.0, 1.1 and
    the derivative keep the constraints that they were signed off with,
    which take the macro's 50 ps setup as it stands, so their staging slacks
    are up to 5 ps optimistic against that rule.

20. The repair margin of 20 ps of the grade is judged by the outcome of its
    layout (routed flow +20.8 ps, sign-off +25.0 ps in run r18), not by a
    bound on the loss between placement and routing (finding S3). The fixes
    of the grade were each judged on one layout, and how much of the last
    gain of 21 ps came from the macro's setup derate and how much from the
    spread of repair between layouts was not measured.

21. The grade's model check passes with one listed difference. The first
    gate behind s_axi_wstrb[1] is an AO32 whose A2 and A3 share the port's
    net, and the model's hold slack of that port is 9.5 ps (SS) and 6.9 ps
    (FF) below flat timing, within bounds of 12 and 9 ps. The listed port
    follows the layout: on the grade's layout before the spare cells the
    listed port was s_axi_rready (5.05 ps at SS), and the list must be
    read again after any layout change.

22. The timing model takes, for an output launched from clk and reg_clk,
    the later of the two late tables entry by entry where the two
    extractions share their templates. Where they do not, and for the early
    groups of s_axi_bvalid and of every other such output of the grade, it
    takes the whole group with the earlier or later mean delay, which left
    s_axi_bvalid 10.9 ps early before the change. The model check judges
    the result on every port.

23. The spare flops of the grade stand outside the scan chains and are not
    tested by scan until a metal change takes them into the design, and the
    spare-cell check judges their tie-offs by structure, not by the chain
    report. The 10 clusters of the west end zone, where no register stands,
    serve combinational fixes only.

24. Survivors 25, 94, 98 and 102 of the grade's mutant draw are the four
    survivors of release 1.0, proved on the grade's copy by ``make
    proofs-g165`` with the limits of item 2 (4 proofs pass, and 4 broken
    edits fail).

Revision 1.5
============

The following items concern the output clamp of revision 1.5.

25. Setup at SS misses by 40.3 ps on 9 of the 65 output ports, worst on
    pix_out_y bits 4, 7, 6, 5 and 2, and by 1.8 ps on 2 flag flops (run
    r25). Each changed port bit passes a flag flop and a spare
    gate, which cost 140 to 160 ps on paths that the grade leaves 100 to
    121 ps, and the compare takes five levels of x1 and x2 spares 25 to 30
    um apart. Eight mappings were tried (run record r25).

26. The equivalence search of CI ends undecided on the routed netlist of
    revision 1.5, since ten spare flops hold the clamp's registers under
    other names, and CI gives it 300 s. The sign-off command's equiv and rtl
    checks prove the netlist equal to the patched RTL in run r25.

27. The ten spare flops of the clamp are functional flops outside the scan
    chains and have no reset. In the capture mode their state is not
    controlled, so read bit 8 of CONTROL and bits 0 to 8 of pix_out_y and
    pix_out_c can capture unknown values, and the 49 gates of the compare
    and the register path and the clamp's side of the 18 port gates are not
    tested by scan.

28. Eight inverters after pix_out flops hand their output net to a NOR2 or
    NAND2 spare and keep only their input, so they serve no function. The
    model check passes with waivers on 20 pix_out rows, where the model's
    one arc for the two launching flops is pessimistic by up to 20.8 ps.

29. After the scan_en constraints of run r24, the figures of
    ``runs/signoff.csv`` of 1.0, 1.1, the derivative and the grade differ in
    their exception and endpoint counts, so their record checks fail until
    they are recorded again, and revision 1.5 has no recorded figures.

30. CI takes 41 minutes on a clean clone (2,430 s for commit 4b33232, with
    nothing else running), above the aim of 30 minutes, since
    revision 1.5 adds the grade's final stage, the ECO, its function checks
    and an equivalence search of 300 s that ends undecided, and the AXI
    slave mend adds five copies, syntheses, ECOs, routed gates and four
    equivalence checks.

AXI Slave Mend
==============

The following items concern the mend of the AXI slave in every database
(runs r26 to r32).

31. The bench's master presents a request that the slave had not taken
    again after an rst_n release, so that the vectors of core_reset and
    split_events, whose expected registers assume those writes land, stay
    valid. A master that drops such a request is not played.

32. The bench holds one transfer at a time, so each trial of the two new
    vector sets writes and reads one address. Which values a frame start
    on edges 1 to 3 of the release sees after a caught write was read off
    a simulation outside the bench, not asserted by a run.

33. The model checks of the grade and revision 1.5 pass with a waiver on
    the hold arc of s_axi_rready through the spare OA21 of the mend, whose
    A1 and A2 share one net, pessimistic by 3.6 and 3.2 ps. Revision 1.1's
    first mended layout needed waivers of 3.1 and 3.8 ps on the setup arcs
    of s_axi_bready and s_axi_rready, whose cause was not isolated. Its
    layout at commit 85c1260, with the inverter renamed, shows 0.1 and 0.7
    ps there and needs none.

34. The routed gate of CI reads the clamp's spare-cell paths of revision
    1.5 about 30 to 40 ps worse than the sign-off slack check (31.5 ps
    against 1.8 ps on the flag flops, 82.0 ps against 40.3 ps at pix_out),
    and the cause was not found. Its own rows in ``signoff/pending`` carry
    the gate's figures. The gate compares only the clk period of its
    constraints with the layout's.

35. The verdict script of CI's equivalence step was seen to fail on a
    killed run, a missing report and edited copies of a report, but never
    on a real proof of a difference: a netlist with one inverter swapped
    for a buffer ended undecided after 835 s.

36. *Debander Interface*, Raster, gives the abort of the rows "No line 1
    within 8191 clocks" and "Line longer than W pixels" by clock cycle,
    while the other aborts count from the edge that samples the offending
    input. A timeout has no such input, and its edge is not stated.
