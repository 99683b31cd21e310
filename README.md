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
misses setup at SS and is not signed off. Every database now carries a mend
of the AXI slave, made as an ECO on its routed database, so that after
rst_n alone no stale write or read response reaches the master.

![Routed speed grade (659 x 223 um, 28 macros, 612 ps)](runs/debander_165hz.png)

## Targets and Results

The following table gives the targets of the requirements against the results
of each database with the AXI slave mend. Each column comes from the
sign-off runs of its configuration (`signoff/debander.toml` run r31,
`signoff/debander_eco1.toml` r32,
`signoff/debander_l2.toml` r30, `signoff/debander_165hz.toml` r26,
`signoff/debander_165hz_eco1.toml` r27; Open Items gives each verdict)
and from the project's clock report of the same layout
(`handoff/clock_report_slow.txt` and the same file under `handoff/1.1/`,
`handoff/l2/`, `handoff/165hz/` and `handoff/1.5/`). Every mended database is
built from the layout inputs of commit 5b88955. Runs r26 and r27 were made at
commits dd7f374 and 108c5d4, whose grade and revision 1.5 DEFs are byte for
byte those of 5b88955, run r30 at b0017a5, and runs r31 and r32 at 7414075.
The views of 1.0 and 1.1 were written by runs r28 and r29 from the same
databases, and runs r31 and r32 checked them again. Bench figures come from the
workload run of each configuration's testbench. Every result given in the
first four columns meets its limit, and the speed grade's starting utilization is
reported, since its outline is fixed. Revision 1.5 is judged by the grade's
limits, and its setup misses stand in `signoff/pending`.
Power and IR drop rest on the abstract SRAM model of 2 mW a macro and on the
macro's typical-only timing view, so they are estimates. Paths through the
macros are timed from that typical view with a 10% derate. The speed grade is
judged by `signoff/debander_165hz.toml`, and its limits are given in
parentheses where they differ. A dash marks a target that does not apply to a
database or a figure that was not recorded for it.

| Target | Limit | Release 1.0 | Revision 1.1 | Derivative 1.3 | Speed grade 1.4 | Revision 1.5 |
|---|---|---|---|---|---|---|
| Core clock, worst setup slack at SS, 5% OCV, 21 ps uncertainty | 701 ps (1.4: 612 ps) | +16.7 ps, func (r31) | +17.4 ps, func (r32) | +42.8 ps, func (r30) | +25.0 ps, func (r26) | -40.3 ps, func, 9 ports and 2 flag flops miss, listed (r27) |
| Register clock, setup | 1,403 ps (1.4: 1,224 ps) | met in every mode and corner (r31) | met in every mode and corner (r32) | met in every mode and corner (r30) | met in every mode and corner (r26) | met in every mode and corner (r27) |
| Worst hold slack at SS and FF, every mode, 8 ps uncertainty | 0 ps | +11.9 ps, FF (r31) | +10.0 ps, FF (r32) | +10.8 ps, FF (r30) | +11.6 ps, FF (r26) | +11.6 ps, FF (r27) |
| Port budgets, pixel in and out, AXI | 280 and 315 ps, 770 ps (1.4: 245 and 275 ps, 672 ps) | sdc and clocks checks pass (r31) | sdc and clocks checks pass (r32) | sdc and clocks checks pass (r30) | sdc and clocks checks pass (r26) | sdc and clocks checks pass; output setup misses as above (r27) |
| Insertion delay, clk, SRAM clock pins included | 380 ps | 363.6 ps max at SS (r28 views) | 364.0 ps max at SS (r29 views) | 239.1 ps max at SS (r30 views) | 355.6 ps max at SS (r26 views) | 355.6 ps max at SS, 10 spare flops among the sinks (r27 views) |
| Insertion delay through the divider (reg_clk) | 450 ps | 347.7 ps max at SS | 361.2 ps max at SS | 222.0 ps max at SS | 345.9 ps max at SS | 346.0 ps max at SS |
| Skew per domain at SS, SRAM clock pins included | 60 ps | 41.9 ps clk, 16.7 ps reg_clk | 42.2 ps clk, 29.3 ps reg_clk | 30.4 ps clk, 14.9 ps reg_clk | 28.3 ps clk, 14.8 ps reg_clk | 27.3 ps clk, 14.8 ps reg_clk |
| Hold buffers | under 7% of cell area | 2.75% | 2.74% | 2.40% | 3.83%, spare cells counted | 3.83%, as the grade |
| SLVT share of cells | at most 35% | 14.73% | 14.71% | 14.01% | 15.07%, spare cells counted | 15.07%, as the grade |
| Starting utilization | 62% | – | – | 62.01%, floorplan check (r23) | 63.28% in the fixed outline of 1.0, reported, not targeted (r26) | as the grade, no cell added |
| Outline, 3:1, long side east-west | 146,100 to 147,600 um2 die (derivative: 66,900 to 67,800 um2, aspect 2.9 to 3.1) | 146,856 um2, 659.3 x 222.75 um, placement frozen (r31) | 146,856 um2, unchanged, placement frozen (r32) | 67,244 um2, aspect 2.995, 448.74 x 149.85 um, placement frozen (r30) | 146,856 um2, the outline and pins of 1.0 and the base layers of 1.4, frozen check (r26) | the base layers, pins and outline of 1.4, frozen check (r27) |
| Static IR drop per rail | 3% | 0.76%, estimate (r31) | 0.76%, estimate (r32) | 0.62%, estimate (r30) | 0.94%, estimate (r26) | 0.94%, estimate (r27) |
| Throughput | 1 pixel per clock | 1.000 (r31) | 1.000 (r32) | 1.000 (r30) | 1.000 (r26) | 1.000 (r27) |
| Output delay | at most 17 line times | 13.11 line times, 13 L + P (r31) | 13.11 line times, 13 L + P (r32) | 5.11 line times, 5 L + P (r30) | 13.11 line times, 13 L + P (r26) | 13.11 line times, 13 L + P (r27) |
| Two levels against three | about a third fewer cells, 16 macros fewer | – | – | 38.4% fewer synthesized cells (35,270 against 57,253 synth_cells of 1.0), 12 macros (r30, r31) | – | – |
| DRC, LVS, routing | clean | 0 violations (r31) | 0 violations (r32) | 0 violations (r30) | 0 violations (r26) | 0 violations (r27) |
| Scan shift, four-state | pass | 16 chains of 1,154 or 1,155, 2,374 cycles, synth and final netlists (r31) | 16 chains of 1,157 or 1,158, 2,380 cycles, synth and final netlists (r32) | 16 chains of 733 or 734, 1,532 cycles, synth and final netlists (r30) | 16 chains of 1,403 or 1,404, 2,872 cycles, synth and final netlists (r26) | 16 chains of 1,403 or 1,404, 2,872 cycles, the 10 used spare flops outside them, synth and final netlists (r27) |
| ECO, cells added | at most 464, twice the plan (mend: 3) | 3, the mend (r31) | 257, 254 of the split ECO and 3 of the mend (r32) | 3, the mend (r30) | 0 (limit 0), 3 spares used by the mend (r26) | 0 (limit 0), 105 spares used (r27) |
| ECO, cells removed and moved | 0 | 0 and 0 (r31) | 0 and 0 (r32) | 0 and 0 (r30) | 0 and 0, and 0 resized (r26) | 0 and 0, and 0 resized (r27) |
| Hand-off SDCs in plain OpenSTA | no miss in any mode and corner | worst hold +9.8 ps (FF), test-mode setup +161.8 ps (SS) (r28 views) | worst hold +9.9 ps (FF), setup +17.3 ps (func SS) (r29 views) | worst hold +11.6 ps (FF), setup +39.8 ps (func SS) (r30 views) | worst hold +12.7 ps (FF), setup +24.4 ps (func SS) (r26 views) | worst hold +12.7 ps (FF), setup -45.5 ps (func SS), listed (r27 views) |

The commits, runs and content of every release, and the cell counts by what
they count, are in [Debander Releases](doc/releases.rst).

## Open Items

Releases 1.0 to 1.4 were signed off by the release run r23 of commit
845d476. Since then every database has taken the scan_en timing of run r24
and the AXI slave mend, and runs r26 to r32 judge the mended databases, each
a whole run with `--record`:

- Release 1.0: SIGNOFF PASS (run r31, commit 7414075).
- Revision 1.1: SIGNOFF PASS (run r32, commit 7414075).
- The derivative: SIGNOFF PASS (run r30, commit b0017a5).
- The speed grade: SIGNOFF PASS (run r26, commit dd7f374).
- Revision 1.5: SIGNOFF OPEN, with only its listed slack misses open (run
  r27, commit 108c5d4, see below).

Run r33 ran `make signoff` on a clean clone of commit 86f9479 with an
empty HOME, without `--record`, which builds every database and judges all
five in turn (run record r33, `runs/r33_clean_signoff.rst`). 1.0, 1.1, the
derivative and the grade gave SIGNOFF PASS with the figures above, and
revision 1.5 SIGNOFF OPEN with only its listed slack misses open, as in r27.

Revision 1.5 (the output clamp) is not signed off. Its whole sign-off run
r27 passed 29 checks, the frozen, equiv, rtl, gatesim, drc and lvs checks
among them, and leaves these items open in `signoff/pending`:

- Setup at SS misses by 40.3 ps on 9 pix_out ports and by 1.8 ps on 2 flag
  flops, after eight mappings of the spare cells (run record r25). The
  spare gates are of the smallest drives and stand 25 to 30 um apart, and
  a flag flop and a gate on each port path cost more than the grade's 100
  to 121 ps there. The hand-off SDC check finds the same miss (-45.5 ps),
  and CI's routed gate reads it as 31.5 ps on the flag flops and 82.0 ps at
  the ports, each listed with the gate's own figure.
- The equivalence search of CI ends undecided on the netlist of revision
  1.5 after 279 s of its 300 s, since spare flops hold the clamp's
  registers under other names. CI lets only that verdict of the checker's
  report stand. The sign-off command's equiv and rtl checks prove the
  netlist equal to the patched RTL.

No release run of release 1.5 has been made. The ECO scripts of revisions
1.1 and 1.5 and of the mend all run in the build and in CI; no script is
left that only an older database needs.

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
- The model checks of the grade and 1.5 pass with a listed pessimistic
  row on s_axi_rready through the mend's spare OA21 (up to 3.6 ps).
- The bench's master retries a request that the slave had not taken before
  an rst_n release, and each rst_n trial plays one address.
- CI takes 41 minutes on a clean clone (2,430 s for commit 4b33232, with
  nothing else running), above the aim of 30 minutes.

## Build and Test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
on every configuration, and the flow of every database at full size through
detailed routing, with the routed design gate and the equivalence check
against its RTL, and the floorplan check and early sign-off on every new
layout. It then runs the AXI slave mend on the routed database of each
configuration, with the same gate and equivalence check against the
mended RTL copy.
`make signoff` rebuilds every database from a clean checkout to GDS, writes
and checks its hand-off views (`make handoff`), and runs the whole sign-off
command and the scan shift, four-state and worst-path runs on each.
`make base-signoff`, `eco-signoff`, `l2-signoff`, `grade165-signoff` and
`clamp-signoff` run one configuration each. Each builds first the database
that its configuration's ECOs are held to (start in the `[frozen]` table),
since the sign-off command measures the cells added, removed and moved
against it.
`SIGNOFF_FLAGS=--release` adds the release bars. The steps of each command
are given in [Debander Releases](doc/releases.rst).

The project needs the installed tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and
says which tool runs each step, the sign-off command `signoff`, and Python 3
with numpy for the model. CI needs 24 GB of free disk where the checkout
lies (its build/ reached 21.2 GB for commit 4b33232) and stops at once
with that reason when less is free. Only SIGNOFF PASS from `signoff` counts as signed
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
