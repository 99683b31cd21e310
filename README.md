# Cupola-DBND Debander

The debander removes false contours from the panel-rate video of a 4K 144 Hz
television processor. It sits between the upscaler and the HDR tone mapper,
takes one 4:2:2 pixel per clock at 1.4256 GHz (701 ps), builds a three-level
Gaussian pyramid, detects banding at every level and blends smoothed coarse
levels back under an edge mask. The output is 12-bit Y and C with the input
flags, 13 line periods plus 144 clocks later. The block is hardened flat in
ASAP7 as a 659 x 223 um strip with 28 fakeram7_256x256 macros.

Revision 1.1 adds a split-screen demonstration (the SPLIT register), made as
an ECO on the routed database of release 1.0. The derivative of releases 1.2
and 1.3 is the block with two pyramid levels and the function of 1.1, with 12
macros and a delay of 5 line periods plus 144 clocks, laid out in 1.3 as a
3:1 strip of 449 x 150 um. Release 1.4 adds the 165 Hz speed grade, revision
1.1 at a 612 ps clock in the outline and with the pins of release 1.0, with
spare cells for metal-only changes, and shift-mode constraints that clock
every register of every database in plain OpenSTA. Revision 1.5 of the grade
adds a register-selected clamp of the output to the narrow video range
(CONTROL.CLAMP), made in the metal layers alone from those spare cells; it
misses setup at SS and is not signed off.

![Routed speed grade (659 x 223 um, 28 macros, 612 ps)](runs/debander_165hz.png)

## Targets and Results

The following table gives the targets of the requirements against the results
of each database. The first four columns come from the release run r23 of
release commit 845d476: the
sign-off run of each configuration (`signoff/debander.toml`,
`signoff/debander_eco1.toml`, `signoff/debander_l2.toml`,
`signoff/debander_165hz.toml`) and the project's clock report of the same
layout (`handoff/clock_report_slow.txt` and the same file under
`handoff/1.1/`, `handoff/l2/` and `handoff/165hz/`). Bench figures come from
the workload run of each configuration's testbench. Run r23 rebuilt every
database byte for byte as in runs r15 (1.0, 1.1, derivative) and r19 (speed
grade), so its figures equal theirs. In those four columns every result meets
its limit, and the speed grade's starting utilization is reported, since its
outline is fixed. The column of revision 1.5 comes from its whole sign-off
run r25 (`signoff/debander_165hz_eco1.toml`, commit 9b07a2d) and its clock
report (`handoff/1.5/`, commit 0e0c6cb), and it is judged by the grade's
limits; its setup misses stand in `signoff/pending`.
Power and IR drop rest on the abstract SRAM model of 2 mW a macro and on the
macro's typical-only timing view, so they are estimates. Paths through the
macros are timed from that typical view with a 10% derate. The speed grade is
judged by `signoff/debander_165hz.toml`, and its limits are given in
parentheses where they differ. A dash marks a target that does not apply to a
database or a figure that was not recorded for it.

| Target | Limit | Release 1.0 | Revision 1.1 | Derivative 1.3 | Speed grade 1.4 | Revision 1.5 |
|---|---|---|---|---|---|---|
| Core clock, worst setup slack at SS, 5% OCV, 21 ps uncertainty | 701 ps (1.4: 612 ps) | +16.7 ps, func (r23) | +17.4 ps, func (r23) | +42.8 ps, func (r23) | +25.0 ps, func (r23) | -40.3 ps, func, 9 ports and 2 flag flops miss, listed (r25) |
| Register clock, setup | 1,403 ps (1.4: 1,224 ps) | met in every mode and corner (r23) | met in every mode and corner (r23) | met in every mode and corner (r23) | met in every mode and corner (r23) | met in every mode and corner (r25) |
| Worst hold slack at SS and FF, every mode, 8 ps uncertainty | 0 ps | +11.9 ps, FF (r23) | +10.0 ps, FF (r23) | +10.8 ps, FF (r23) | +11.6 ps, FF (r23) | +11.6 ps, FF (r25) |
| Port budgets, pixel in and out, AXI | 280 and 315 ps, 770 ps (1.4: 245 and 275 ps, 672 ps) | sdc and clocks checks pass (r23) | sdc and clocks checks pass (r23) | sdc and clocks checks pass (r23) | sdc and clocks checks pass (r23) | sdc and clocks checks pass; output setup misses as above (r25) |
| Insertion delay, clk, SRAM clock pins included | 380 ps | 363.6 ps max at SS (r23) | 364.0 ps max at SS (r23) | 239.1 ps max at SS (r23) | 355.6 ps max at SS (r23) | 355.6 ps max at SS, 10 spare flops among the sinks (r25) |
| Insertion delay through the divider (reg_clk) | 450 ps | 347.7 ps max at SS (r23) | 361.2 ps max at SS (r23) | 222.0 ps max at SS (r23) | 345.9 ps max at SS (r23) | 346.0 ps max at SS (r25) |
| Skew per domain at SS, SRAM clock pins included | 60 ps | 41.9 ps clk, 16.7 ps reg_clk (r23) | 42.2 ps clk, 29.3 ps reg_clk (r23) | 30.4 ps clk, 14.9 ps reg_clk (r23) | 28.3 ps clk, 14.8 ps reg_clk (r23) | 27.3 ps clk, 14.8 ps reg_clk (r25) |
| Hold buffers | under 7% of cell area | 2.75% (r23) | 2.74% (r23) | 2.40% (r23) | 3.83%, spare cells counted (r23) | 3.83%, as the grade (r25) |
| SLVT share of cells | at most 35% | 14.74% (r23) | 14.71% (r23) | 14.01% (r23) | 15.07%, spare cells counted (r23) | 15.07%, as the grade (r25) |
| Starting utilization | 62% | – | – | 62.01%, floorplan check (r23) | 63.28% in the fixed outline of 1.0, reported, not targeted (r23) | as the grade, no cell added |
| Outline, 3:1, long side east-west | 146,100 to 147,600 um2 die (derivative: 66,900 to 67,800 um2, aspect 2.9 to 3.1) | 146,856 um2, 659.3 x 222.75 um (r23) | 146,856 um2, unchanged (r23) | 67,244 um2, aspect 2.995, 448.74 x 149.85 um (r23) | 146,856 um2, the outline and pins of 1.0, frozen check (r23) | the base layers, pins and outline of 1.4, frozen check (r25) |
| Static IR drop per rail | 3% | 0.76%, estimate (r23) | 0.76%, estimate (r23) | 0.62%, estimate (r23) | 0.94%, estimate (r23) | 0.94%, estimate (r25) |
| Throughput | 1 pixel per clock | 1.000 (r23) | 1.000 (r23) | 1.000 (r23) | 1.000 (r23) | 1.000 (r25) |
| Output delay | at most 17 line times | 13.11 line times (r23) | 13.11 line times (r23) | 5.11 line times, 5 L + P (r23) | 13.11 line times, 13 L + P (r23) | 13.11 line times, 13 L + P (r25) |
| Two levels against three | about a third fewer cells, 16 macros fewer | – | – | 37.2% fewer synthesized cells (35,275 against 56,132 synth_cells), 12 macros (r23) | – | – |
| DRC, LVS, routing | clean | 0 violations (r23) | 0 violations (r23) | 0 violations (r23) | 0 violations (r23) | 0 violations (r25) |
| Scan shift, four-state | pass | – | – | 16 chains of 733 or 734, 1,532 cycles, synth and final netlists (r23) | 16 chains of 1,403 or 1,404, 2,872 cycles, synth and final netlists (r23) | 16 chains of 1,403 or 1,404, 2,872 cycles, the 10 used spare flops outside them, final netlist (r25) |
| ECO, cells added | at most 464, twice the plan | – | 254 (r23) | – | – | 0 (limit 0), 102 spares used (r25) |
| ECO, cells removed and moved | 0 | – | 0 and 0 (r23) | – | – | 0 and 0, and 0 resized (r25) |
| Hand-off SDCs in plain OpenSTA | no miss in any mode and corner | test modes, worst hold +9.8 ps (capture, FF), setup +161.8 ps (SS) (r23) | test modes, worst hold +10.9 ps (FF), setup +161.8 ps (SS) (r23) | worst hold +11.6 ps (FF), setup +39.8 ps (func SS) (r23) | worst hold +12.7 ps (FF), setup +24.4 ps (func SS) (r23) | worst hold +12.7 ps (FF), setup -45.6 ps (func SS), listed (r25) |

The commits, runs and content of every release, and the cell counts by what
they count, are in [Debander Releases](doc/releases.rst).

## Open Items

Releases 1.0 to 1.4 are signed off by the release run r23 of commit
845d476, which rebuilt release 1.0, revision 1.1, the derivative and the
165 Hz speed grade from a clean clone with an empty HOME and gave SIGNOFF
PASS with the release bars on all four. Run r24 (commit 8448426) then timed
the scan_en switch in the test modes of all four, with their DEFs byte for
byte unchanged and new test-mode views; their figures must be recorded
again before the next release run.

Revision 1.5 (the output clamp) is not signed off. Its whole sign-off run
r25 (commit 9b07a2d, with the views rebuilt at 0e0c6cb) passed 28 checks,
the frozen, equiv, rtl, gatesim, drc and lvs checks among them, and leaves
these items open in `signoff/pending`:

- Setup at SS misses by 40.3 ps on 9 pix_out ports and by 1.8 ps on 2 flag
  flops, after eight mappings of the spare cells (run record r25). The
  spare gates are of the smallest drives and stand 25 to 30 um apart, and
  a flag flop and a gate on each port path cost more than the grade's 100
  to 121 ps there. The hand-off SDC check finds the same miss.
- The equivalence search of CI ends undecided on the ECO's netlist, whose
  spare flops hold the clamp's registers under other names. The sign-off
  command's equiv and rtl checks prove it equal to the patched RTL.

No record run and no release run of release 1.5 have been made.

The known weaknesses stay listed, each with its cause and figure, in
[Debander Known Weaknesses](doc/known_weaknesses.rst). They include the
following:

- The speed grade's starting utilization is 63.3% in the fixed outline,
  against the 62% of the requirements, which the outline goal of the grade
  does not leave room for.
- The speed grade's model check passes with one listed pessimistic row
  (s_axi_wstrb[1], 9.5 ps), and its spare flops stand outside the scan
  chains by design.
- The derivative's 5.4 um pin channels rest on one routed result, not on a
  margin study.
- Mutant survivors are proved by `make proofs`, and the clock-gate timer case
  is run by hand. Neither is part of CI.
- The equivalence checks cover the func mode only.
- The ten spare flops of revision 1.5 stand outside the scan chains, so a
  tester must mask read bit 8 of CONTROL and bits 0 to 8 of the pixel
  outputs in capture.

## Build and Test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
on every configuration, and the flow of every database at full size through
detailed routing, with the routed design gate and the equivalence check
against its RTL, and the floorplan check and early sign-off on every new
layout.
`make signoff` rebuilds every database from a clean checkout to GDS, writes
and checks its hand-off views (`make handoff`), and runs the whole sign-off
command and the scan shift, four-state and worst-path runs on each.
`SIGNOFF_FLAGS=--release` adds the release bars. The steps of each command
are given in [Debander Releases](doc/releases.rst).

The project needs the installed tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and
says which tool runs each step, the sign-off command `signoff`, and Python 3
with numpy for the model. Only SIGNOFF PASS from `signoff` counts as signed
off. Each design has one level, so flat timing across a hierarchy does not
apply.

## Documents and Runs

- [Debander Specification](doc/specification.rst), the plan with its floorplan and clocking
- [Debander Interface](doc/interface.rst), ports and registers
- [Debander Integration Notes](doc/integration.rst), the hand-off views for the chip team
- [Debander Design Review](doc/design_review.rst)
- [Debander Releases](doc/releases.rst)
- [Debander Known Weaknesses](doc/known_weaknesses.rst)
- [runs/runs.csv](runs/runs.csv), the table of runs, with a run record (`runs/*.rst`) for each run that decided something
- Layout pictures: [release 1.0](runs/debander.png), [revision 1.1](runs/debander_1.1.png), [derivative, release 1.3](runs/debander_l2.png), [speed grade, release 1.4](runs/debander_165hz.png) and [revision 1.5](runs/debander_1.5.png)
