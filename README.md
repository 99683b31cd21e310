# Cupola-DBND Debander

The debander removes false contours from the panel-rate video of a 4K 144 Hz
television processor. It sits between the upscaler and the HDR tone mapper,
takes one 4:2:2 pixel per clock at 1.4256 GHz (701 ps), builds a three-level
Gaussian pyramid, detects banding at every level and blends smoothed coarse
levels back under an edge mask. The output is 12-bit Y and C with the input
flags, 13 line periods plus 144 clocks later. The block is hardened flat in
ASAP7 as a 659 x 223 um strip with 28 fakeram7_256x256 macros. Revision 1.1
adds a split-screen demonstration (the SPLIT register), made as an ECO on
the routed database of release 1.0.

![Routed debander, revision 1.1](runs/debander_1.1.png)

**Release 1.1, signed off.** Release 1.1 is commit 84b7854. Run r05
cloned commit 86cdf2f, which differs from it only in the record of
sign-off figures, into an empty folder and rebuilt it with
`make signoff SIGNOFF_FLAGS=--release`: the release 1.0 database, its
hand-off views, checks and whole sign-off run (SIGNOFF PASS), then the ECO
on that database, its hand-off views and their checks, and the scan shift
and four-state runs on both databases, all passed. The sign-off command
refused the ECO configuration's release run there, because its figures had
no record yet. Run r06 recorded them on r05's build, and run r07 judged the
ECO configuration on the same build with the release bars against that
record: SIGNOFF PASS. No item is pending (`signoff/pending` has no row).
The picture above is that of the 1.1 database, and `runs/debander.png`
that of 1.0. Release 1.0 is commit ed35211 (run r04), and its database,
views and sign-off are unchanged in 1.1. Later commits change only the
README, the documents and the run records.

## Targets and Results

The following table gives the requirements' targets against the measured
results of the revision 1.1 database. Every figure comes from runs r05 and
r07 (`runs/r05_release_1_1.rst`): the sign-off run of
`signoff/debander_eco1.toml` (r07) and the project's clock report of the
same layout (`handoff/1.1/clock_report_slow.txt`, r05), with release 1.0's
figures from run r04 beside them. Bench figures come from the workload run of the
testbench on the patched RTL, and the 2-level figures from
`make synth-levels2`.

| Target | Limit | 1.1 (r05, r07) | 1.0 (r04) | State |
|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 21 ps uncertainty | 701 ps | +17.4 ps worst slack (func) | +16.7 ps | met |
| Register clock, setup | 1,402 ps | met in every mode and corner | met | met |
| Hold at SS and FF, every mode, 8 ps uncertainty | 0 ps | +10.0 ps worst slack (FF) | +11.9 ps | met |
| Port budgets (pixel 280 / 315 ps, AXI 770 ps) | as limits | sdc and clocks checks pass | pass | met |
| Insertion delay, clk (SRAM clock pins included) | 380 ps | 364.0 ps max at SS | 363.6 ps | met |
| Insertion delay through the divider (reg_clk) | 450 ps | 361.2 ps max at SS | 347.7 ps | met |
| Skew per domain, SRAM clock pins included | 60 ps | 42.2 ps clk, 29.3 ps reg_clk (SS) | 41.9, 16.7 ps | met |
| Hold buffers | under 7% of cell area | 2.74% | 2.75% | met |
| SLVT share of cells | at most 35% | 14.71% | 14.74% | met |
| Outline, 3:1, long side east-west | 146,100 to 147,600 um2 die | 146,856 um2, unchanged | 146,856 um2 | met |
| Static IR drop per rail | 3% | 0.76% (estimate) | 0.76% | met |
| Throughput | 1 pixel per clock | 1.000 | 1.000 | met |
| Output delay | at most 17 line times | 13.11 line times | 13.11 | met |
| DRC, LVS, routing | clean | 0 violations | 0 | met |
| ECO: cells added | at most 464, twice the plan | 254 | -- | met |
| ECO: cells removed, cells moved | 0 | 0, 0 | -- | met |
| 2 levels: cells and macros | about a third fewer, 16 macros fewer | 36.9% fewer cells, 16 fewer macros (1.0 synthesis) | same | met |

Power and IR drop rest on the abstract SRAM model of 2 mW a macro and on the
macro's typical-only timing view, so they are estimates. Paths through the
macros are timed from that typical view with a 10% derate.

Cell counts differ by what they count. The synthesis report of release 1.0
gives 56,160 cells, the 28 macros included, and the sign-off command's
synth_cells of run r04 gives 56,132 without them. The placed count of
the 1.0 database is 72,066 (r04, placed_cells), with taps and fill left out,
and that of the 1.1 database 72,320 (r07), which is 254 more. The patched RTL
synthesizes to 56,915 cells in the synthesis report (56,887 synth_cells in
r07), but that netlist is only the reference of the equivalence check: the
1.1 database holds the 1.0 cells and the ECO's 254.

## Open Items and Known Weaknesses

No target is open, and `signoff/pending` has no row. The following
weaknesses are known and stay listed.

- No single `make signoff SIGNOFF_FLAGS=--release` of commit 84b7854 has
  ended with exit status 0. Run r05 rebuilt everything from a clean clone of
  86cdf2f, but the ECO configuration's release verdict (r07) was given on
  r05's build after its figures were recorded (r06), and that build's path
  report of the ECO was made after r07.
- The reg_clk skew rose from 16.7 to 29.3 ps (limit 60) and the latency
  behind the AXI pins by up to 16 ps, because the ECO's register-file flops
  hang on existing leaf nets, one with its flop 28 um away where
  legalization found room. The integration notes give the new AXI figures.
- split_columns plays the first 4 rows of the workload's first frame, not
  the whole frame, to keep its vectors at 1.8 MB. The copy's 2-level
  vectors are those of 1.0, which expect CAPABILITY 2 where 1.1 reads
  0x102, so `make levels2` is not run on the patched copy; one run by hand
  with regenerated vectors and a split passed at 5 L + P. The split tests
  check the RTL against the model only, and the model and the tests were
  both written from the interface description.
- A second draw of mutants (`--seed 2`) on the patched RTL leaves 7
  survivors, all in logic of release 1.0, such as the shadow copy of a
  level-1 strength that no run writes mid-frame with a visible effect. The
  default draw, which sign-off judges, passes (29 of 30 and 17 of 20).
- Four mutants of the sign-off command's default draw survive within its
  bars because its own proofs do not finish on the whole block. `make
  proofs` proves each of them equivalent by k-induction on its module
  (run record `runs/v01_mutant_survivors.rst`). For the O2 read tap bit and
  the expand2_pair load, the proof covers the cycles in which the level-1
  gate is open, and that the expansion reads its inputs only then rests on
  the RTL structure. They lie in modules that the ECO leaves unchanged, and
  the proofs were not run again on the patched copy.
- The equivalence checks cover the func mode only (scan_en held at 0).
  The shift mode is covered by the scan shift simulation, the capture mode
  by nothing beyond sign-off timing.
- PYRAMID_LEVELS = 2 is checked in simulation and synthesis only.
  `make levels2` passes at 5 L + P, and `make synth-levels2` gives 35,433
  cells and 12 macros, but the 2-level block has no layout, gate-level run
  or equivalence check. Its level-2 units stay in the source without loads
  and are removed by synthesis.
- In the shift and capture modes plain OpenSTA passes no clock edge through
  the divider's clock gate, whose enable scan_mode holds at 1, so the
  hand-off SDC of those modes shows false hold misses on reg_clk registers
  there. Sign-off times them through the gate and passes.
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
- The 2-level vectors cover even frame heights only.
- The layout tool's own timer credits less clock pessimism than OpenSTA on
  paths launched on the falling edge, so the flow's routed gate reads
  +6.3 ps on a level-1 write-data path that sign-off reads at +19.2 ps
  (run record r04). The flow thus works to a stricter figure.

## RTL Freeze and the ECO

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

## Using the Repository

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on both configurations, the flow at full size through detailed
routing, the floorplan and scan check, the scan shift simulation, the
four-state reset run, the testbench at 2 levels, the routed design gate, the
early sign-off on the placed DEF and the equivalence check of the routed
netlist against the RTL; then the ECO on that routed database, the same
routed gate on its result and the equivalence check of the ECO's netlist
against the patched RTL. It took 11 minutes on a clean clone of commit
8f60adb.

`make signoff` rebuilds the 1.0 layout to GDS, then runs `make handoff`,
the whole sign-off command (`SIGNOFF_FLAGS=--release` adds the release
bars), the scan shift simulation and the four-state reset run on the final
netlist and `make paths`, the worst func paths by kind from the sign-off
run's parasitics. It then does the same for revision 1.1 (`make
eco-signoff`): the ECO (`make eco`), its views (`make eco-handoff`), the
sign-off run of `signoff/debander_eco1.toml` (`ECO_SIGNOFF_FLAGS` adds
flags to it alone, such as `--record` in a run without `--release`), the scan shift and four-state runs on the ECO's
netlist and the worst paths, with those through the ECO's cells.
`make handoff` writes the hand-off views (GDS, abstract LEF, Liberty timing
model per corner, netlist, SPEF, stand-alone SDC per mode and corner, clock
report) and runs their checks: the clock report's own limits, the abstract
against the routed DEF (`make check-abstract`), each SDC read alone against
the project constraints' worst slacks (`make check-handoff-sdc`) and the
model's port slacks against flat timing (`make check-timing-model`). The
committed copies stand in `handoff/` (1.0) and `handoff/1.1/`, and each
configuration's rebuilt check compares them with the ones built from its
own database. The integration notes (`doc/integration.rst`) describe the
views and the 1.1 change for the chip team.
`make proofs` runs the equivalence proofs of the surviving mutants with
sby (about 2.5 minutes with `-j4`, not part of CI), and `make -k proofs
PROOF_EDIT=broken` runs each against a mutant that changes the outputs,
which must fail.

The project needs the installed tools named in `tools/README.rst`, which also
says which tool runs each step, and the sign-off command `signoff`. Only
SIGNOFF PASS from that command counts as signed off. The design has one
level, so flat timing across a hierarchy does not apply.

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the block, one module per file (release 1.0) |
| `tb/`, `tests/cases/` | Top-level testbench, netlist benches, vectors (release 1.0) |
| `eco/` | Patches, vectors and make rules of revision 1.1 |
| `model/` | Bit-exact reference model and the vector generator |
| `constraints/` | SDC of the func, shift and capture modes and of the flow |
| `flow/` | Flow settings, layout and ECO scripts, hand-off rules |
| `scripts/` | Floorplan, scan, route, clock and path checks |
| `formal/` | Equivalence proofs of surviving mutants (`make proofs`) |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `doc/` | Specification, interface, integration notes, design review |
| `handoff/` | Committed hand-off views of 1.0, and of 1.1 in `handoff/1.1/` |
| `runs/` | Table of runs, run records, report excerpts, layout pictures |
