====================================
Run v02: Survivors of the Derivative
====================================

The mutant check of the sign-off command leaves four survivors in the
default draw of the two-level derivative (``signoff/debander_l2.toml``,
29 of 30 over all modules and 17 of 20 in control logic). Each was examined
for an input that changes a port at PYRAMID_LEVELS = 2, and none was found.
``make proofs`` now holds a k-induction proof for each, run with sby and the
yices solver on the derivative's source copy (``build/l2/src``), and runs
the proofs of release 1.0 on the 1.1 copy as well. The design and the draw
are unchanged.

The following table lists the survivors, numbered as in the sign-off
output of the derivative.

======  =======  ==========================  ===============================  ===========================
Mutant  Draw     Place                       Change                           Proof (make target)
======  =======  ==========================  ===============================  ===========================
16      all      line_store_level1.v:286     ``g1_shift`` without             proof-l2-g1_shift
                                             ``line_enable[0]`` (stuck at 1)
94      control  raster_timing.v:143         ``!next_line_tick`` stuck at 1   proof-l2-plan_due
                                             in plan_due
99      control  line_store_level0.v:284     line_tick stuck at 0 in the      proof-l2-write_pending
                                             clear of write_pending
107     control  store_schedule.v:70         level-1 ``line_active`` set      proof-l2-line_active
                                             instead of cleared at the end
                                             of the busy window
======  =======  ==========================  ===============================  ===========================

Analysis
========

Mutants 94 and 99 are the mutants 94 and 98 of release 1.0 (run record
v01), on lines that the derivative shares with it. Their proofs run
unchanged on the copy, with PYRAMID_LEVELS = 2 given to the pixel input,
the raster timing and the level-0 store. The level-0 proof first failed in
the induction step on the request address, because at 2 levels the store
holds its seven row slots in registers taken at the line tick, which the
compared state did not include. With them added, it passes.

Mutant 16 shifts G1 samples into the write word of the level-1 store in
every line in which the store clock runs, also in lines without a G1 write.
In a G1 line both copies make the same shifts from column 19 on, and the
first write (word 0 at column 38) comes after ten of them, as does every
later word. Each word written is therefore the same, and the stale content
of the mutant is never written. The proof takes the level-1 store alone,
with every plan field, sample and read word free, and one assumption: a
line tick that plans a G1 write comes with a frame width of at least 20.
The raster timing loads the width only from a legal line 0 (at least 240
pixels, a multiple of 120).

Mutant 107 keeps the level-1 store clock running from the end of the busy
window (W + 131 clocks) to the next line tick, and in lines without level-1
work once the column passes that point. In that time the read taps advance
past their last sample and the read bus takes new words. No access is
chosen, because every access is bounded to its row, which ends inside the
window. Only when no line tick comes for 16,384 clocks does the target
counter wrap, and the mutant then repeats the accesses of the last line.
After a flush that line is line time H + 4, which at 2 levels holds the S1
read alone, so the mutant reads and never writes. After an abort the last
line may hold G1 and S1 writes, into rows that the next frame writes before
it reads them. The taps are read by the level-1 units and the S1 expansion
between their first load and the row end, and the right edge is replicated
by logic (level_window, pyramid_expand), not by the held last sample, so
no port changes.

The mutant 107 proof drives both store copies from one pixel input and one
raster timing, with free pixel inputs and no raster fault, and shows the
following in every cycle:

- every macro write request, its address and its data are the same, so the
  macro contents are the same, and the G1 and S1 write words are equal,
- in idle the store holds no G1 or S1 write enable,
- inside the busy window every request, tap load, gated clock edge and the
  read bus are the same, and each read tap is the same from its first load
  in a line time to the end of the window.

That the units read a tap only inside that interval, and the abort case,
are the argument above from the RTL structure, not part of the proof.

Method
======

The harnesses follow those of run v01. The store proofs run the clock as a
toggling signal and model the clock gate cell with a latch (files in
``formal/cells``, now shared), because the mutants change what the gated
clock does. The SRAM channels are cut out, and the requests stand for the
store's effect on its macros. ``formal/prove.sh`` copies the named RTL of
one source tree, applies the sed edits through ``formal/mutate.sh`` and
runs sby. ``make proofs`` runs every set, and ``make proofs-base``,
``proofs-eco1`` and ``proofs-l2`` one set each.

The sign-off draw of revision 1.1 (``--only mutants``, 461 s) keeps four
survivors, the same as those of 1.0: 25 (bit 98 of the O2 read tap word),
94 (plan_due), 98 (write_pending) and 102 (expand2_pair). The proof inputs
of 1.1 are byte for byte those of 1.0, since ``eco/rtl.patch`` touches
none of them. The derivative's draw does not hold the two level-2 mutants,
whose logic 2 levels do not build. The following table gives what ran.

========  ===================  ======  ===============================  ======================
Set       Sources              Levels  Proofs                           Result
========  ===================  ======  ===============================  ======================
base      ``rtl``              3       plan_due, expand_pair,           4 PASS
                                       write_pending, o2_read_tap
eco1      ``build/eco1/src``   3       plan_due, expand_pair,           4 PASS
                                       write_pending, o2_read_tap
l2        ``build/l2/src``     2       plan_due, write_pending,         4 PASS
                                       g1_shift, line_active
========  ===================  ======  ===============================  ======================

``make -j4 proofs`` passed all twelve in 6 min 48 s. The longest proofs
were line_active (370 s), g1_shift (283 s) and o2_read_tap (125 s on base,
135 s on eco1). The following lines are taken from its log.

.. code-block:: text

   PROOF PASS plan_due on l2 (mutant)
   PROOF PASS write_pending on l2 (mutant)
   PROOF PASS o2_read_tap on base (mutant)
   PROOF PASS o2_read_tap on eco1 (mutant)
   [g1_shift] summary: successful proof by k-induction.
   PROOF PASS g1_shift on l2 (mutant)
   [line_active] summary: successful proof by k-induction.
   PROOF PASS line_active on l2 (mutant)

``make -k -j4 proofs PROOF_EDIT=broken`` ran every proof against a mutant
that changes the store's outputs, and all twelve failed (5 min 23 s). The
broken edits of 1.0 failed on every tree as in run v01: plan_due by a trace
from reset at step 2, the other three by a counterexample to the induction
step. The new edits failed as follows. Neither can reach its effect within
the depth of the base case (4 clocks), so they fail by the induction step,
on a supporting assertion, which sby reports as UNKNOWN and the script as
PROOF FAIL.

=============  ==========================================  ==============================
Proof          Broken edit                                 Result
=============  ==========================================  ==============================
g1_shift       G1 shift without its column parity, two     UNKNOWN, induction fails
               shifts a sample
line_active    busy window ending one clock early          UNKNOWN, induction fails
=============  ==========================================  ==============================

Bench Runs
==========

The derivative's bench played raster_errors and frame_edges in one run, so
a failure of one hid the other's result. ``l2/bench.patch`` now gives each
a run of its own and joins split_columns and split_events, the two runs of
the SPLIT register, which keeps the bench at the twelve runs that the
sign-off command allows. The run ``split_columns+split_events`` can now
hide one of those two behind the other.

The following table compares the function checks of the derivative before
(run ``--only bench,mutants`` on commit 1246856) and after this work
(``signoff run signoff/debander_l2.toml --only bench,coverage,mutants -j 4``
with its own output folder).

====================================  ====================  ====================
Item                                  Before                After
====================================  ====================  ====================
Bench runs, passed                    12 of 12              12 of 12
raster_errors, frame_edges            one run               two runs (1.3 s and
                                                            1.8 s)
Simulation of all runs                25.0 s                22.9 s
Line and branch coverage              not run               99.15%, 97.98%
Mutants, all modules                  29 of 30 caught       29 of 30 caught
Mutants, control logic                17 of 20 caught       17 of 20 caught
Survivors with a proof                0 of 4                4 of 4
====================================  ====================  ====================

The sign-off command keeps the four survivors, as for 1.0, because its own
proofs do not finish on the whole block and ``make proofs`` does not feed
it. ``make l2-ci-function`` passed design, bench, coverage and mutants with
the same figures (21.5 s of simulation, mutants in 309 s) and failed the
lock check: the locked copy of ``signoff/debander_l2.limits.toml`` changed
its outline comment after commit 1246856, which this branch does not hold.

Not Checked
===========

The proofs cover the func mode with scan_en at 0, from a core reset with
every flop at 0, and their harnesses repeat the phases of the top. The
mutant 16 proof assumes the frame width of a G1 line, which the raster
timing gives but the proof does not model. The mutant 107 proof leaves out
raster faults, and two of its steps are argued from the RTL and not proved:
that the level-1 units and the S1 expansion read a tap only between its
first load and the end of the busy window, and that after an abort the
repeated writes fall into rows that the next frame writes before it reads
them. No broken edit of the new proofs was seen to fail by a trace from
reset, only by the induction step.
