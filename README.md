# Cupola-DBND Debander

The debander removes false contours from the panel-rate video of a 4K 144 Hz
television processor. It sits between the upscaler and the HDR tone mapper,
takes one 4:2:2 pixel per clock at 1.4256 GHz (701 ps), builds a three-level
Gaussian pyramid, detects banding at every level and blends smoothed coarse
levels back under an edge mask. The output is 12-bit Y and C with the input
flags, 13 line periods plus 144 clocks later. The block is hardened flat in
ASAP7 as a 659 x 223 um strip with 28 fakeram7_256x256 macros. Revision 1.1
adds a split-screen demonstration (the SPLIT register), made as an ECO on
the routed database of release 1.0. Release 1.2 adds a derivative, the
block built with two pyramid levels and the function of 1.1, with 12 macros
and a delay of 5 line periods plus 144 clocks. Release 1.3 lays the
derivative out again as a 3:1 strip of 449 x 150 um.

| Revision 1.1 (659 x 223 um, 28 macros) | Derivative, release 1.3 (449 x 150 um, 12 macros) |
|---|---|
| ![Routed debander, revision 1.1](runs/debander_1.1.png) | ![Routed two-level derivative](runs/debander_l2.png) |

**Release 1.3, signed off.** Release 1.3 is commit 76e42ef. Run r15 cloned
it into an empty folder and ran `make signoff SIGNOFF_FLAGS=--release`
there on 8 threads with an empty HOME, which built and judged all three
databases in one command: the release 1.0 layout, its hand-off views and
checks and its whole sign-off run, then the 1.1 ECO on that database with
the same, then the derivative from its synthesis to GDS with the same, and
the scan shift, four-state and worst-path runs on each. Every sign-off run
gave SIGNOFF PASS with the release bars (`debander`, `debander_eco1` and
`debander_l2`), and the command ended with exit status 0 after 145
minutes. The derivative's figures were recorded first, in run r14. Release
1.3 changes three things, and the databases of 1.0 and 1.1 come out byte
for byte as before:

- The derivative is a 3:1 strip (448.74 x 149.85 um, aspect 2.995), with
  its 12 macros in one row of six facing pairs along the north edge and all
  logic in a band along the south edge (runs r11 to r13). Its plan and
  review are in the specification (section Two-Level Derivative) and the
  design review (findings D3 to D6).
- The shift and capture constraints leave scan_mode free, so that plain
  OpenSTA times the divided clock through its gate. Every hand-off SDC now
  reads with no setup or hold miss in any mode and corner, where those of
  1.2 showed false hold misses down to -152 ps (run r10).
- The four surviving mutants of the derivative are proved equivalent in
  `make proofs`, which also runs the proofs of 1.0's survivors on the 1.1
  copy (run record v02).

The picture on the left is that of the 1.1 database, the one on the right
that of the derivative, and `runs/debander.png` that of 1.0. Release 1.0 is
commit ed35211 (run r04), release 1.1 commit 84b7854 (runs r05 to r07) and
release 1.2 commit 7e3b0cb (runs r08 and r09). The 1.36:1 layout of the
derivative in release 1.2 is built from that commit. The run record of this
release is `runs/r14_release_1_3.rst`. Later commits change only the
README, the documents and the run records.

The derivative is the block at PYRAMID_LEVELS = 2, which the requirements
accept, with the SPLIT register of 1.1. It is built from the 1.1 sources
(the frozen RTL with `eco/rtl.patch`) in a copy whose PYRAMID_LEVELS default
is 2, and laid out as its own flow variant. Its plan, review and results are
in the specification (section Two-Level Derivative), the design review
(findings D1 to D6) and the integration notes (section Two-Level
Derivative).

## Targets and Results

The following tables give the requirements' targets against the results of
each database in run r15: the sign-off run of its configuration and the
project's clock report of the same layout (`handoff/clock_report_slow.txt`,
`handoff/1.1/clock_report_slow.txt`, `handoff/l2/clock_report_slow.txt`).
Bench figures come from the workload run of each configuration's testbench.
Power and IR drop rest on the abstract SRAM model of 2 mW a macro and on the
macro's typical-only timing view, so they are estimates. Paths through the
macros are timed from that typical view with a 10% derate.

### Release 1.0 (`signoff/debander.toml`)

| Target | Limit | Result, r15 | State |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 21 ps uncertainty | 701 ps | +16.7 ps worst slack (func) | met |
| Register clock, setup | 1,403 ps | met in every mode and corner | met |
| Hold at SS and FF, every mode, 8 ps uncertainty | 0 ps | +11.9 ps worst slack (FF) | met |
| Port budgets (pixel 280 / 315 ps, AXI 770 ps) | as limits | sdc and clocks checks pass | met |
| Insertion delay, clk (SRAM clock pins included) | 380 ps | 363.6 ps max at SS | met |
| Insertion delay through the divider (reg_clk) | 450 ps | 347.7 ps max at SS | met |
| Skew per domain, SRAM clock pins included | 60 ps | 41.9 ps clk, 16.7 ps reg_clk (SS) | met |
| Hold buffers | under 7% of cell area | 2.75% | met |
| SLVT share of cells | at most 35% | 14.74% | met |
| Outline, 3:1, long side east-west | 146,100 to 147,600 um2 die | 146,856 um2 (659.3 x 222.75 um) | met |
| Static IR drop per rail | 3% | 0.76% (estimate) | met |
| Throughput | 1 pixel per clock | 1.000 | met |
| Output delay | at most 17 line times | 13.11 line times | met |
| DRC, LVS, routing | clean | 0 violations | met |
| Hand-off SDCs in plain OpenSTA | no miss in any mode and corner | test modes: worst hold +9.8 ps (capture, FF), setup +161.8 ps (SS) | met |

### Revision 1.1 (`signoff/debander_eco1.toml`)

| Target | Limit | Result, r15 | State |
|---|---|---|---|
| Core clock, setup at SS | 701 ps | +17.4 ps worst slack (func) | met |
| Register clock, setup | 1,403 ps | met in every mode and corner | met |
| Hold at SS and FF, every mode | 0 ps | +10.0 ps worst slack (FF) | met |
| Port budgets | as limits | sdc and clocks checks pass | met |
| Insertion delay, clk | 380 ps | 364.0 ps max at SS | met |
| Insertion delay, reg_clk | 450 ps | 361.2 ps max at SS | met |
| Skew per domain | 60 ps | 42.2 ps clk, 29.3 ps reg_clk (SS) | met |
| Hold buffers | under 7% of cell area | 2.74% | met |
| SLVT share of cells | at most 35% | 14.71% | met |
| Outline | as 1.0 | 146,856 um2, unchanged | met |
| Static IR drop per rail | 3% | 0.76% (estimate) | met |
| Throughput, output delay | 1 pixel per clock, 17 line times | 1.000, 13.11 line times | met |
| DRC, LVS, routing | clean | 0 violations | met |
| ECO: cells added | at most 464, twice the plan | 254 | met |
| ECO: cells removed, cells moved | 0 | 0, 0 | met |
| Hand-off SDCs in plain OpenSTA | no miss in any mode and corner | test modes: worst hold +10.9 ps (FF), setup +161.8 ps (SS) | met |

### Derivative, release 1.3 (`signoff/debander_l2.toml`)

| Target | Limit | Result, r15 | State |
|---|---|---|---|
| Core clock, setup at SS | 701 ps | +42.8 ps worst slack (func) | met |
| Register clock, setup | 1,403 ps | met in every mode and corner | met |
| Hold at SS and FF, every mode | 0 ps | +10.8 ps worst slack (FF) | met |
| Port budgets | as limits | sdc and clocks checks pass | met |
| Insertion delay, clk | 380 ps | 239.1 ps max at SS | met |
| Insertion delay, reg_clk | 450 ps | 222.0 ps max at SS | met |
| Skew per domain | 60 ps | 30.4 ps clk, 14.9 ps reg_clk (SS) | met |
| Hold buffers | under 7% of cell area | 2.40% | met |
| SLVT share of cells | at most 35% | 14.01% | met |
| Starting utilization | 62% | 62.01% (floorplan check) | met |
| Outline, 3:1 strip, long side east-west | 2.9 to 3.1 (floorplan check) | 2.995 (448.74 x 149.85 um) | met |
| Outline goal of the derivative | 66,900 to 67,800 um2 die | 67,244 um2 | met |
| Static IR drop per rail | 3% | 0.62% (estimate) | met |
| Throughput | 1 pixel per clock | 1.000 | met |
| Output delay | at most 17 line times | 5.11 line times (5 L + P) | met |
| Two levels against three | about a third fewer cells, 16 macros fewer | 37.2% fewer synthesized cells (35,275 against 56,132 synth_cells), 12 macros | met |
| DRC, LVS, routing | clean | 0 violations | met |
| Scan shift, four-state | pass | 16 chains of 733 or 734, 1,532 cycles; synth and final netlists | met |
| Hand-off SDCs in plain OpenSTA | no miss in any mode and corner | worst hold +11.6 ps (FF), setup +39.8 ps (func SS) | met |

Cell counts differ by what they count. The synthesis report of release 1.0
gives 56,160 cells, the 28 macros included, and the sign-off command's
synth_cells gives 56,132 without them. The placed count of the 1.0 database
is 72,066 (placed_cells), with taps and fill left out, and that of the 1.1
database 72,320, which is 254 more. The patched RTL synthesizes to 56,887
synth_cells, but that netlist is only the reference of the ECO's equivalence
check. The derivative has 35,275 synth_cells and 42,997 placed cells (42,366 in the layout of release 1.2).

## Open Items and Known Weaknesses

`signoff/pending` is empty. The derivative's outline row of release 1.2 left
it when the floorplan check first passed on the 3:1 strip, and the release
verdicts of run r15 were given with nothing pending. The locked limits of
the derivative were copied again after release 1.2 (commit f69ae9f), and
only their outline comment changed. The following weaknesses are known and
stay listed.

- The derivative's macros stand upright, in one row, because the router
  finds no access point on any pin of a turned fakeram7_256x256 (run r11),
  which rules out three rows of turned macros. The one row leaves pin
  channels of 5.4 um, and
  the wires from the macro pins cross the macros on M5 to M7. That routed
  with no violation, but the channel width rests on that one result and on
  the escape count of the specification, not on a margin study.
- Run r15 ran in a clone outside the project's own folder tree, where the
  sign-off command found no locked files to compare, so its lock check
  reads not applicable there. `signoff lock` in the main checkout gave
  LOCK PASS (0 of 34 locked files changed), and the lock check passed 3 of
  3 in the record run r14.
- The derivative's worst setup path (+42.8 ps in r14) is the level-0 write
  word, whose staging flops reach macros in two pin channels 74 um apart in
  half a cycle. Its repair aims 20 ps above zero, against 0 ps for 1.0.
- In the shift mode plain OpenSTA still leaves the registers behind the
  clock gates other than the divider's unclocked (14,487 endpoints of 1.0
  and 1.1, 7,066 of the derivative), because scan_en, their test enable,
  is held at 1 by case analysis there and the gates then pass no rising
  edge. The sign-off command times them. Leaving scan_en free in the shift
  mode as well was not done, and check-handoff-sdc does not count
  unconstrained endpoints (run record r10).
- The SE pin of the divider's gate is timed by the scan interface's input
  delay. No testbench run checks that scan_mode stays at 1 through a test,
  since no exception depends on it. The timer case of run r10
  (`tests/cases/icg_latency/`) is run by hand, not by CI.
- The derivative's model check passes with one listed difference. The
  layout tool's timer, which extracts the model, times the two inputs of an
  AO32 on one net behind s_axi_araddr[10] as switching together, so the
  model's hold slack of that port is 14.0 ps (SS) and 7.0 ps (FF) below flat
  timing. The check prints it as WAIVED within a bound of 16 and 9 ps, and
  fails on any other difference above 3 ps. The two timers differ so on
  every gate with one net on two inputs, and sign-off's figures are those
  of the flat timer.
- Four mutants of each default draw survive within the sign-off bars (29 of
  30 and 17 of 20). `make proofs` proves each equivalent by k-induction on
  its module, on the source tree of its release: on the 1.0 RTL and the 1.1
  copy plan_due, expand_pair, write_pending and the O2 read tap; on the
  derivative's copy at PYRAMID_LEVELS = 2 plan_due, write_pending, the
  level-1 G1 write shift (survivor 16, with a frame width of at least 20
  assumed) and the level-1 line_active flag (survivor 107, proved without
  raster faults; that the units read a tap only between its first load and
  the end of the busy window, and that writes repeated after an abort are
  overwritten before they are read, rest on the RTL structure and are not
  proved). Each proof fails on a broken edit, most by the induction step
  only (run record v02). `make proofs` is not part of CI.
- The derivative's bench plays raster_errors and frame_edges as runs of
  their own; split_columns and split_events share one run, which keeps the
  twelve runs, so a failure of one can hide the other's result. The split
  runs use even heights; odd split frames are played in odd_frames.
- The reg_clk skew of 1.1 rose from 16.7 to 29.3 ps (limit 60) and the
  latency behind the AXI pins by up to 16 ps, because the ECO's
  register-file flops hang on existing leaf nets, one with its flop 28 um
  away where legalization found room. The integration notes give the new
  AXI figures.
- split_columns of 1.1 plays the first 4 rows of the workload's first
  frame, not the whole frame, to keep its vectors at 1.8 MB. `make levels2`
  runs the 1.0 RTL at 2 levels, on even heights only; the derivative's
  bench covers 2 levels with the 1.1 function and odd heights. The split
  tests check the RTL against the model only, and the model and the tests
  were both written from the interface description.
- A second draw of mutants (`--seed 2`) on the patched RTL of 1.1 leaves 7
  survivors, all in logic of release 1.0, such as the shadow copy of a
  level-1 strength that no run writes mid-frame with a visible effect. The
  default draw, which sign-off judges, passes (29 of 30 and 17 of 20).
- Four mutants of 1.0's default draw survive within its bars because the
  sign-off command's own proofs do not finish on the whole block. `make
  proofs` proves each of them equivalent by k-induction on its module
  (run record `runs/v01_mutant_survivors.rst`). For the O2 read tap bit and
  the expand2_pair load, the proof covers the cycles in which the level-1
  gate is open, and that the expansion reads its inputs only then rests on
  the RTL structure. The proofs were not run again on the patched copy.
- The equivalence checks cover the func mode only (scan_en held at 0).
  The shift mode is covered by the scan shift simulation, the capture mode
  by nothing beyond sign-off timing.
- The timing model's arcs grow by about 12 ps of latency from an ideal edge
  to a 60 ps transition at the clk pin (SS), which flat timing does not show.
  The integration notes give the case.
- The reset runs of 1.0 check each latency that the interface description
  states, with two gaps: after rst_n alone the offered write goes to a
  read-only register, and AWREADY and ARREADY are not checked on an exact
  edge after rst_n. The split_events run of 1.1 checks the effect of writes
  around both resets. An access offered while s_axi_aresetn is low is
  described as held, which is what the RTL does, although AXI forbids it.
- The mutant proofs cover the func mode from a core reset with every flop
  at 0, and their harnesses repeat the top's phase and latency parameters.
- The layout tool's own timer credits less clock pessimism than OpenSTA on
  paths launched on the falling edge, so the flow's routed gate reads
  +6.3 ps on a level-1 write-data path that sign-off reads at +19.2 ps
  (run record r04). The flow thus works to a stricter figure.

## RTL Freeze, the ECO and the Derivative

The RTL of release 1.0 is frozen at commit 1f6ce5f and is locked, with its
testbench. The one change since the freeze makes PYRAMID_LEVELS = 2 build
the 2-level block and leaves the 3-level netlist byte for byte as it was.
Revision 1.1 follows the requirements' ECO rule: `rtl/`, `tb/`, the
constraints and the flow scripts stay as they are, so `make` still rebuilds
the 1.0 database; the RTL, model and testbench changes are the patches
`eco/rtl.patch`, `eco/model.patch` and `eco/tb.patch`, which `make eco-src`
applies to a copy under `build/eco1/src`; the ECO is the script
`flow/eco_split.tcl` on the routed 1.0 database; and
`signoff/debander_eco1.toml` judges the result with the same limits, a
[frozen] table (ports, pins, pin order, outline and placement) and goals of
its own. The plan and its review are in the specification (section Split
Screen) and the design review (finding E1).

The derivative leaves both databases as they are. `make l2-src` copies the
1.1 sources to `build/l2/src`, sets the default of PYRAMID_LEVELS to 2 in
the top, and applies `l2/model.patch` and `l2/bench.patch` to the model and
the bench list, whose generator then writes the 2-level vectors of every
run. The flow variant l2 (`flow/l2/`, `l2/layout.mk`) uses the 1.0 hooks
unchanged, with its own strip geometry, sizing, macro placement and pin
scripts and a setup margin of 20 ps, in `build/l2`. The layout of release
1.2 is built by checking out its release commit 7e3b0cb. `signoff/debander_l2.toml` includes the locked
`signoff/debander_l2.limits.toml`.

## Using the Repository

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on all three configurations, the 1.0 flow at full size through
detailed routing, the floorplan and scan check, the scan shift simulation,
the four-state reset run, the testbench at 2 levels, the routed design gate,
the early sign-off on the placed DEF and the equivalence check of the routed
netlist against the RTL; then the ECO on that routed database, the same
routed gate on its result and the equivalence check of the ECO's netlist
against the patched RTL; then the derivative's flow through detailed
routing, its floorplan check, routed gate, early sign-off and equivalence
check. It passed in 18 minutes on a clean clone of commit 6b9f82d with an
empty HOME, while the release run r15 shared the cores.

`make signoff` builds and judges the three databases in turn, every check
running so that one failure hides no other. For 1.0 it rebuilds the layout
to GDS, then runs `make handoff`, the whole sign-off command
(`SIGNOFF_FLAGS=--release` adds the release bars to every configuration),
the scan shift simulation and the four-state reset run on the final netlist
and `make paths`, the worst func paths by kind from the sign-off run's
parasitics. It then does the same for revision 1.1 (`make eco-signoff`:
the ECO, its views, the sign-off run of `signoff/debander_eco1.toml`, the
netlist runs and the worst paths) and for the derivative (`make
l2-signoff`: the derivative from synthesis to GDS, its views, the sign-off
run of `signoff/debander_l2.toml`, its floorplan check, the netlist runs and
the worst paths). `ECO_SIGNOFF_FLAGS` and `L2_SIGNOFF_FLAGS` add flags to
one configuration's run alone, such as `--record` in a run without
`--release`. `make l2` builds the derivative alone, and `make l2-handoff`
its views.

`make handoff` writes the hand-off views (GDS, abstract LEF, Liberty timing
model per corner, netlist, SPEF, stand-alone SDC per mode and corner, clock
report) and runs their checks: the clock report's own limits, the abstract
against the routed DEF (`make check-abstract`), each SDC read alone against
the project constraints' worst slacks, none of them negative, with reg_clk
timed through the divider's gate (`make check-handoff-sdc`) and the
model's port slacks against flat timing (`make check-timing-model`). The
committed copies stand in `handoff/` (1.0), `handoff/1.1/` and
`handoff/l2/`, and each configuration's rebuilt check compares them with the
ones built from its own database. The integration notes
(`doc/integration.rst`) describe the views, the 1.1 change and the
derivative for the chip team. `make proofs` runs the equivalence proofs of
the surviving mutants with sby on three source trees, the 1.0 RTL, the 1.1
copy and the derivative's copy (`make proofs-base`, `proofs-eco1` and
`proofs-l2`; not part of CI), and `make -k proofs PROOF_EDIT=broken` runs
each against a mutant that changes the outputs, which must fail.

The project needs the installed tools named in `tools/README.rst`, which also
says which tool runs each step, and the sign-off command `signoff`. Only
SIGNOFF PASS from that command counts as signed off. Each design has one
level, so flat timing across a hierarchy does not apply.

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the block, one module per file (release 1.0) |
| `tb/`, `tests/cases/` | Top-level testbench, netlist benches, vectors (release 1.0) |
| `eco/` | Patches, vectors and make rules of revision 1.1 |
| `l2/` | Patches, model waivers and make rules of the derivative |
| `model/` | Bit-exact reference model and the vector generator |
| `constraints/` | SDC of the func, shift and capture modes and of the flow |
| `flow/` | Flow settings, layout and ECO scripts, hand-off rules; `flow/l2/` for the derivative |
| `scripts/` | Floorplan, scan, route, clock and path checks |
| `formal/` | Equivalence proofs of surviving mutants (`make proofs`) |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `doc/` | Specification, interface, integration notes, design review |
| `handoff/` | Committed hand-off views of 1.0, of 1.1 in `handoff/1.1/` and of the derivative in `handoff/l2/` |
| `runs/` | Table of runs, run records, report excerpts, layout pictures |
