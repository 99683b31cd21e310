==============================
Run v01: Mutant Survivors
==============================

The mutant check of the sign-off command draws 30 mutants over all modules
and 20 in control logic. Four of them survived every testbench run, and the
command could not decide them with its own proofs. Each was examined for an
input that changes a port, and none was found. ``make proofs`` now holds a
k-induction proof for each, run with sby and the yices solver outside CI.

The following table lists the survivors and what their proofs establish.

======  =======  ==========================  ===============================  ======================================
Mutant  Draw     Place                       Change                           Proved (make target)
======  =======  ==========================  ===============================  ======================================
24      all      store_read_tap.v:19         bit 98 of the O2 read tap's      O2 read sample equal whenever the
                                             word inverted at the flop        level-1 gate is open, all other store
                                             output                           outputs equal (proof-o2_read_tap)
94      control  raster_timing.v:143         ``!next_line_tick`` stuck at 1   every output of raster_timing equal
                                             in plan_due                      (proof-plan_due)
98      control  line_store_level0.v:284     line_tick stuck at 0 in the      write_pending, every macro request
                                             clear of write_pending           and all other registers equal
                                                                              (proof-write_pending)
102     control  datapath_schedule.v:126     line_start inverted as the       expand2_pair equal whenever the
                                             load condition of expand2_pair   level-1 gate is open, all other
                                                                              outputs equal (proof-expand_pair)
======  =======  ==========================  ===============================  ======================================

Method
======

Each proof is a miter. The original module and a mutant copy are driven by
one pixel_input and one raster_timing from free pixel, reset, AXI hold and
status inputs, so every input sequence of the block is covered, legal or
not. The mutant copy is made from the RTL by a sed edit, and
``formal/mutate.sh`` stops the proof if the edit no longer changes exactly
the expected lines. Both copies start from a core reset with every flop at
zero, and scan_en is 0, as the sign-off configuration holds it. Supporting
assertions on the line, column and width registers of pixel_input and
raster_timing make the goal inductive. The level-2 proof runs clk as a
toggling signal and models the store's clock gate with a latch, because the
mutant depends on how many gated clocks pass between two advances of the
tap.

The reasons found by the proofs are short:

- Mutant 94: with timed set and the column at the due column,
  next_line_tick is low unless the same cycle clears plan_due anyway (frame
  start, abort seen, end of flush).
- Mutant 98: a word never waits past its own write request, and no word
  arrives in a line-tick cycle, so the mutant's flag clears in the same
  cycle as the original's.
- Mutant 102: the mutant's pair differs in the cycle after a line tick and
  after a plan whose line never came (abort). The level-1 gate is closed in
  both cases.
- Mutant 24: the mutant tap inverts bit 98 on every store clock that
  neither loads nor advances, and an advance takes the inverted bit. Three
  holds lie between advances, and the store runs from column 1 to an even
  busy end, so the two inversions cancel. A line tick or reset inside a busy
  window can break the count once, and line 6 of every frame shifts the
  wrong bit out before level 1 reads the tap from line 12 on.

For mutants 24 and 102 the last step is an argument from the RTL structure,
not part of the proof. expand2_pair and the O2 read sample are read only by
u_expand2, whose flops run on the clock gated by level1_gate_enable, so
they are sampled only at the end of cycles with the enable high.

Results
=======

``make -j4 proofs`` passed in 2 min 18 s, most of it in the level-2 proof.
The lines of mutants 94 and 98 are those of the RTL after the 2-level
change, which moved them without changing them. On that RTL the level-0
proof's channel stub needed the new MACROS parameter, and all four proofs
passed again in 2 min 32 s, and all four failed again on the broken edits.
The following lines are taken from its log.

.. code-block:: text

   [plan_due] summary: successful proof by k-induction.
   PROOF PASS plan_due (mutant)
   [expand_pair] summary: successful proof by k-induction.
   PROOF PASS expand_pair (mutant)
   [write_pending] summary: successful proof by k-induction.
   PROOF PASS write_pending (mutant)
   [o2_read_tap] summary: successful proof by k-induction.
   PROOF PASS o2_read_tap (mutant)

Each proof was also run once against a mutant that changes the outputs
(``make -k proofs PROOF_EDIT=broken``), and each failed as the following
table shows. A bounded run from reset cannot reach the lines in which three
of them act (level 2 starts at line 6, level 1 at line 12), so those fail
by a counterexample to the induction step, which sby reports as UNKNOWN and
the script as PROOF FAIL.

=============  ==========================================  ===========================
Proof          Broken edit                                 Result
=============  ==========================================  ===========================
plan_due       plan_due with ``timed`` inverted            FAIL, trace from reset,
                                                           step 2
expand_pair    pair taken without its live-absent term     UNKNOWN, induction fails
write_pending  every level-0 write skipped                 UNKNOWN, induction fails
o2_read_tap    bit 2 of the tap, its output, inverted      UNKNOWN, induction fails
=============  ==========================================  ===========================

Abort and Restart
=================

A de gap in line 16 followed by a frame start in the next clock is legal,
because the block accepts a frame start in any cycle after the offending
input (*Debander Specification*, Raster Errors). The 5-pixel line 0 that
the abort_restart run already used is not legal, since it ends in a size
error (code 5), which the model and the RTL both report. A copy of the RTL
with the store assertion as it stood before commit 29fa2b3 was simulated
once, and not kept. Both that case and the same gap followed by a whole
240-pixel frame stopped there at 6,479 ns, the line tick of the new frame
(cycle e + 3, with e the cycle of the gap at the pins). The last word of the aborted line
arrived two clocks before that tick, and its write request is made in the
tick cycle itself. The assertion was too strict, and 29fa2b3 (before the
RTL freeze) excludes a tick with a frame start. The frozen RTL passes both
cases. The abort_restart run now also holds the legal case, a gap after
pixel 11 of line 16 and a whole 20-line frame from the next clock, checked
pixel by pixel against the model.

The following table compares the state before and after this run.

========================================  ==================  ==================
Item                                      Before              After
========================================  ==================  ==================
Sign-off mutant check, all modules        29 of 30 caught     29 of 30 caught
Sign-off mutant check, control logic      17 of 20 caught     17 of 20 caught
Survivors with a proof in the repository  0                   4
abort_restart run, output pixels checked  22,080              27,600
========================================  ==================  ==================

The mutant check after this run (329 s) kept the same four survivors, as
expected, because the proofs do not feed the sign-off command. The design,
bench and coverage checks passed with the extended abort_restart run, and
the twelve runs took 17.0 s together.

Not Checked
===========

The sign-off command keeps the four mutants as survivors, because its own
proofs do not finish on the whole block. The proofs here cover the func
mode with scan_en at 0. The macros are cut out of the level-0 proof, which
compares the requests they receive, and the level-2 proof takes the read
data of channel 7 as a free input common to both copies. The harnesses copy
the phases and latencies of the top, so a change there needs them updated.
