=================
Debander Releases
=================

.. sectnum::
   :suffix: .

Releases
========

The debander is hardened flat in ASAP7 as a 659 x 223 um strip with 28
fakeram7_256x256 macros. It takes one 4:2:2 pixel per clock at 1.4256 GHz
(701 ps), builds a three-level Gaussian pyramid, and delivers 12-bit Y and C
with the input flags 13 line periods plus 144 clocks later. Every release is
one commit, signed off by the runs given in the following table.

=======  =========  ==========  ================================================
Release  Commit     Runs        Content
=======  =========  ==========  ================================================
1.0      ed35211    r04         The block with three pyramid levels and 28
                                macros
1.1      84b7854    r05 to r07  A split-screen demonstration (the SPLIT
                                register), made as an ECO on the routed
                                database of release 1.0
1.2      7e3b0cb    r08, r09    A derivative, the block with two pyramid levels
                                and the function of 1.1, with 12 macros and a
                                delay of 5 line periods plus 144 clocks
1.3      76e42ef    r14, r15    The derivative laid out again as a 3:1 strip
                                of 449 x 150 um
1.4      845d476    r16 to r23  The 165 Hz speed grade at 612 ps, a drop-in for
                                revision 1.1, and shift-mode constraints that
                                clock every register
=======  =========  ==========  ================================================

The layout pictures stand in the runs folder. ``runs/debander.png`` shows
release 1.0, ``runs/debander_1.1.png`` revision 1.1 and
``runs/debander_l2.png`` the derivative of release 1.3 and
``runs/debander_165hz.png`` the speed grade. The README gives the targets
against the results of run r23.

Release 1.0
===========

Release 1.0 is commit ed35211, signed off in run r04 (run record *Run r04:
Release 1.0*). Its RTL is frozen at commit 1f6ce5f and is locked, with its
testbench. The one change since the freeze makes PYRAMID_LEVELS = 2 build the
2-level block, and it leaves the 3-level netlist byte for byte as it was.

Release 1.1
===========

Revision 1.1 adds a split-screen demonstration, controlled by the SPLIT
register, and is made as an ECO on the routed database of release 1.0. It is
commit 84b7854, signed off in runs r05 to r07 (run record *Runs r05 to r07:
Release 1.1, the ECO*). Its plan and review are in *Debander Specification*,
section Split Screen, and in *Debander Design Review*, finding E1.

The revision follows the ECO rule of the requirements. ``rtl/``, ``tb/``, the
constraints and the flow scripts stay as they are, so ``make`` still rebuilds
the 1.0 database. The RTL, model and testbench changes are the patches
``eco/rtl.patch``, ``eco/model.patch`` and ``eco/tb.patch``, which
``make eco-src`` applies to a copy under ``build/eco1/src``. The ECO itself is
the script ``flow/eco_split.tcl``, run on the routed 1.0 database.
``signoff/debander_eco1.toml`` judges the result with the same limits, a
[frozen] table (ports, pins, pin order, outline and placement) and goals of
its own.

Release 1.2
===========

Release 1.2 adds a derivative, the block built with two pyramid levels and the
function of 1.1. It has 12 macros and a delay of 5 line periods plus 144
clocks. The release is commit 7e3b0cb, signed off in runs r08 and r09 (run
record *Runs r08 and r09: Release 1.2, the Derivative*). The 1.36:1 layout of
the derivative in release 1.2 is built by checking out that commit.

The derivative is the block at PYRAMID_LEVELS = 2, which the requirements
accept, with the SPLIT register of 1.1. It is built from the 1.1 sources (the
frozen RTL with ``eco/rtl.patch``) in a copy whose PYRAMID_LEVELS default is 2,
and is laid out as its own flow variant. It leaves the databases of 1.0 and
1.1 as they are. ``make l2-src`` copies the 1.1 sources to ``build/l2/src``,
sets the default of PYRAMID_LEVELS to 2 in the top, and applies
``l2/model.patch`` and ``l2/bench.patch`` to the model and the bench list. The
generator of the bench list then writes the 2-level vectors of every run.

The plan, review and results of the derivative are in *Debander
Specification*, section Two-Level Derivative, in *Debander Design Review*,
findings D1 to D6, and in *Debander Integration Notes*, section Two-Level
Derivative.

Release 1.3
===========

Release 1.3 lays the derivative out again as a 3:1 strip of 449 x 150 um. It is
commit 76e42ef. The figures of the derivative were recorded first, in run r14,
and run r15 signed off the release (run record *Runs r14 and r15: Release
1.3*, ``runs/r14_release_1_3.rst``).

Run r15 cloned commit 76e42ef into an empty folder and ran
``make signoff SIGNOFF_FLAGS=--release`` there on 8 threads with an empty HOME.
That one command built and judged all three databases in the following order:

#. the release 1.0 layout, its hand-off views and checks, and its whole
   sign-off run,
#. the 1.1 ECO on that database, with the same,
#. the derivative from its synthesis to GDS, with the same.

The scan shift, four-state and worst-path runs followed on each. Every
sign-off run gave SIGNOFF PASS with the release bars (``debander``,
``debander_eco1`` and ``debander_l2``), and the command ended with exit
status 0 after 145 minutes. The release verdicts were given with nothing
pending in ``signoff/pending``.

Release 1.3 changes three things, and the databases of 1.0 and 1.1 come out
byte for byte as before. The changes are the following.

#. The derivative is a 3:1 strip (448.74 x 149.85 um, aspect 2.995). Its 12
   macros stand in one row of six facing pairs along the north edge, and all
   logic lies in a band along the south edge (runs r11 to r13). Its plan and
   review are in *Debander Specification*, section Two-Level Derivative, and
   in *Debander Design Review*, findings D3 to D6.
#. The shift and capture constraints leave scan_mode free, so that plain
   OpenSTA times the divided clock through its gate. Every hand-off SDC now
   reads with no setup or hold miss in any mode and corner, where those of
   1.2 showed false hold misses down to -152 ps (run r10).
#. The four surviving mutants of the derivative are proved equivalent in
   ``make proofs``, which also runs the proofs of the survivors of 1.0 on the
   1.1 copy (run record v02).

The flow variant l2 (``flow/l2/``, ``l2/layout.mk``) builds the 3:1 layout in
``build/l2``. It uses the 1.0 hooks unchanged, with its own strip geometry,
sizing, macro placement and pin scripts and a setup margin of 20 ps. The
outline row of the derivative that release 1.2 left in ``signoff/pending`` was
removed when the floorplan check first passed on the 3:1 strip.
``signoff/debander_l2.toml`` includes the locked
``signoff/debander_l2.limits.toml``. Those limits were copied again after
release 1.2 (commit f69ae9f), and only their outline comment changed.

The test command ``make ci`` passed in 18 minutes on a clean clone of commit
6b9f82d with an empty HOME, while the release run r15 shared the cores. The
commits that followed release 1.3, up to commit 6ab821b that recorded run
r15, changed only the README, the documents and the run records.

Release 1.4
===========

Release 1.4 adds the 165 Hz speed grade, revision 1.1 at a 612 ps clock for
a panel that runs the same raster at 165 Hz, in the outline and with the
pins and pin order of release 1.0. Its plan is *Debander Specification*,
section 165 Hz Speed Grade, reviewed in *Debander Design Review* (findings
S1 to S5), and what differs for the chip team is in *Debander Integration
Notes*, section 165 Hz Speed Grade. The grade's RTL is the 1.1 sources with
``grade165/rtl.patch``, which stages and captures each macro row apart and
gives each store channel its own copy of the write word and request, and
its layout holds 102 clusters of spare cells. Run r17 measured the gap of
the 1.1 RTL at 612 ps (-8.6 ps after routing), and the record run r19 gave
SIGNOFF PASS on the grade with --record (+25.0 ps setup, +11.6 ps hold), as
``runs/r17_speed_grade.rst`` records.

The release also changes the shift-mode constraints of every database, so
that plain OpenSTA clocks every register in every mode and corner of the
hand-off SDCs, and ``make check-handoff-sdc`` fails on any unclocked or
unconstrained endpoint that the constraints do not list (run r16,
``runs/r16_shift_clocking.rst``). The DEFs and final netlists of 1.0, 1.1
and the derivative are those of release 1.3, and their hand-off views were
rebuilt.

The sign-off command counts 9 exceptions in the constraints of 1.0, 1.1
and the derivative since run r16, against the 8 that ``runs/signoff.csv``
held for them, so record runs r20 to r22 judged each again with --record
and gave SIGNOFF PASS on their unchanged databases.

Release 1.4 is commit 845d476, signed off in run r23 (run record *Run r23:
Release 1.4*, ``runs/r23_release_1_4.rst``). Run r23 cloned that commit
into an empty folder beside the project's checkout, with build/ a link to an
empty folder and an empty HOME, and ran ``make signoff
SIGNOFF_FLAGS=--release`` on 8 threads. That one command built and judged
release 1.0, revision 1.1, the derivative and the speed grade in turn, each
with its hand-off views and their checks, its whole sign-off run and its
scan shift, four-state and worst-path runs, and ended with exit status 0
after 191 minutes, with SIGNOFF PASS on all four. The final DEFs and
netlists equal those of runs r15 and r19 byte for byte, so the figures are
theirs.

The test command ``make ci`` passed on commit 845d476 in 28 minutes (1,705
s) in the CI run of that commit, and ``.ci/run`` on a clean clone of it with
an empty HOME, with nothing else running, ended with exit status 0 in 25
minutes (1,496 s). The commits that follow release 1.4 change
only the README, the documents and the run records.

Release 1.5, in Work
====================

Release 1.5 is to add revision 1.5 of the speed grade, the output clamp of
section 14 of *Debander Specification*, made in the metal layers alone from
the grade's spare cells, the timing of the scan_en switch in the test modes
of every database (run r24), and the AXI slave mend in every database. It
is not released.

The mend clears the slave's responses on the first reg_clk edge after rst_n
alone, so that a master reset with the core sees no stale BVALID or RVALID
and is not stalled (*Debander Integration Notes*, section AXI Slave Mend).
It is one RTL patch (``eco/slave/rtl.patch``), applied to a copy of each
configuration's sources, and one ECO script (``flow/slave/eco_slave.tcl``),
run on each routed database. 1.0, 1.1 and the derivative gain three cells
with every other cell in place; the grade and revision 1.5 use three spare
cells and keep their base layers. Runs r26 to r32 judge the mended
databases (run record *Runs r26 to r32: AXI Slave Mend*,
``runs/r26_axi_slave_mend.rst``), which gives each run's verdict.

Revision 1.5 misses setup at SS by 40.3 ps on 9 pix_out ports and by 1.8 ps
on 2 flag flops, both listed in ``signoff/pending``, so the release run has
not been made. The layout picture of revision 1.5 is
``runs/debander_1.5.png``.

Cell Counts
===========

Cell counts differ by what they count. The synthesis report counts the macros,
the sign-off figure synth_cells leaves them out, and the placed count
(placed_cells) leaves out taps and fill. The following table gives the counts
of each database.

==================  ===============  ===========  ============================
Database            Synthesis        synth_cells  placed_cells
                    report
==================  ===============  ===========  ============================
Release 1.0         56,160           56,132       72,066
Revision 1.1                         56,887       72,320, which is 254 more
                                                  than 1.0
Derivative, 1.3                      35,275       42,997
Derivative, 1.2                                   42,366
Speed grade, 1.4    66,044           66,016       87,715, of which 1,734 are
                                                  spare cells
==================  ===============  ===========  ============================

The 56,887 synth_cells of revision 1.1 are those of the patched RTL, and
that netlist is only the reference of the equivalence check of the ECO.
The table gives the databases as released. The sign-off figure synth_cells
of the copies with the AXI slave mend, each synthesized from its patched
sources as the reference of its checks, reads 57,253 for 1.0 (run r31),
56,377 for 1.1 (run r32), 35,270 for the derivative (run r30) and 65,798
for the grade (run r26). The
synthesis reports of release 1.0 and of the speed grade include the 28
macros.

Building and Judging a Release
==============================

This section gives the build and test commands as they stand in release 1.3.
Later commits add the speed grade to ``make ci`` and ``make signoff``.

Test Command
------------

``make ci`` is the test command that CI runs. It runs the lock, design,
bench, coverage and mutant checks of the sign-off command on all three
configurations. For release 1.0 it then runs the following:

* the flow at full size through detailed routing,
* the floorplan and scan check,
* the scan shift simulation and the four-state reset run,
* the testbench at 2 levels,
* the routed design gate and the early sign-off on the placed DEF,
* the equivalence check of the routed netlist against the RTL.

It then runs the ECO on that routed database, the same routed gate on its
result, and the equivalence check of the netlist of the ECO against the
patched RTL. Last come the flow of the derivative through detailed routing,
its floorplan check, routed gate, early sign-off and equivalence check.

Sign-off Command
----------------

``make signoff`` builds and judges the three databases in turn, and every
check runs so that one failure hides no other. For release 1.0 it rebuilds
the layout to GDS and then runs ``make handoff``, the whole sign-off command,
the scan shift simulation and the four-state reset run on the final netlist,
and ``make paths``, which lists the worst func paths by kind from the
parasitics of the sign-off run. ``SIGNOFF_FLAGS=--release`` adds the release
bars to every configuration. The following table gives the targets that do
the same for revision 1.1 and the derivative.

==================  ==============================  ==========================
Target              Configuration                   Steps
==================  ==============================  ==========================
make eco-signoff    ``signoff/debander_eco1.toml``  The ECO, its views, the
                                                    sign-off run, the netlist
                                                    runs and the worst paths
make l2-signoff     ``signoff/debander_l2.toml``    The derivative from
                                                    synthesis to GDS, its
                                                    views, the sign-off run,
                                                    its floorplan check, the
                                                    netlist runs and the worst
                                                    paths
==================  ==============================  ==========================

``ECO_SIGNOFF_FLAGS`` and ``L2_SIGNOFF_FLAGS`` add flags to the run of one
configuration alone, such as ``--record`` in a run without ``--release``.
``make l2`` builds the derivative alone, and ``make l2-handoff`` its views.

Hand-off Views
--------------

``make handoff`` writes the hand-off views. They are the GDS, the abstract
LEF, a Liberty timing model per corner, the netlist, the SPEF, a stand-alone
SDC per mode and corner, and the clock report. It then runs the following
checks:

* the clock report against its own limits,
* the abstract against the routed DEF (``make check-abstract``),
* each SDC read alone against the worst slacks of the project constraints,
  none of them negative, with reg_clk timed through the gate of the divider
  (``make check-handoff-sdc``),
* the port slacks of the model against flat timing
  (``make check-timing-model``).

The committed copies stand in ``handoff/`` (1.0), ``handoff/1.1/`` and
``handoff/l2/``. The rebuilt check of each configuration compares them with
the views built from its own database. *Debander Integration Notes* describe
the views, the 1.1 change and the derivative for the chip team.

Mutant Proofs
-------------

``make proofs`` runs the equivalence proofs of the surviving mutants with sby
on three source trees, the 1.0 RTL, the 1.1 copy and the copy of the
derivative (``make proofs-base``, ``proofs-eco1`` and ``proofs-l2``). It is
not part of CI. ``make -k proofs PROOF_EDIT=broken`` runs each proof against a
mutant that changes the outputs, and each of those runs must fail.
