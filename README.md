# Cupola-DBND Debander

The debander removes false contours from the panel-rate video of a 4K 144 Hz
television processor. It sits between the upscaler and the HDR tone mapper,
takes one 4:2:2 pixel per clock at 1.4256 GHz (701 ps), builds a three-level
Gaussian pyramid, detects banding at every level and blends smoothed coarse
levels back under an edge mask. The output is 12-bit Y and C with the input
flags, 13 line periods plus 144 clocks later. The block is hardened flat in
ASAP7 as a 659 x 223 um strip with 28 fakeram7_256x256 macros and 72,066
placed cells (56,160 synthesized).

![Routed debander](runs/debander.png)

**Release 1.0, signed off.** Release 1.0 is commit ed35211. Run r04
rebuilt it from a clean checkout with `make signoff SIGNOFF_FLAGS=--release`:
the layout, the hand-off views and their checks, the whole sign-off run
with the release bars (SIGNOFF PASS), the scan shift simulation and the
four-state reset run, all passed. No item is pending (`signoff/pending` has
no row). The layout picture above is that of the release database. Later
commits change only the README, the design review table and the run records.

## Targets and Results

The following table gives the requirements' targets against the measured
results. Every figure comes from run r04 (`runs/r04_release.rst`): the
layout built from commit ed35211, its whole sign-off run and the
project's clock report of the same layout (`handoff/clock_report_slow.txt`).
Bench figures come from the workload run of the testbench on the RTL, and
the 2-level figures from `make synth-levels2` at the release commit.

| Target | Limit | Measured (r04) | State |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 21 ps uncertainty | 701 ps | +16.7 ps worst slack (func) | met |
| Register clock, setup | 1,403 ps | met in every mode and corner | met |
| Hold at SS and FF, every mode, 8 ps uncertainty | 0 ps | +11.9 ps worst slack (FF) | met |
| Port budgets (pixel 280 / 315 ps, AXI 770 ps) | as limits | sdc and clocks checks pass | met |
| Insertion delay, clk (SRAM clock pins included) | 380 ps | 363.6 ps max at SS | met |
| Insertion delay through the divider (reg_clk) | 450 ps | 347.7 ps max at SS | met |
| Skew per domain, SRAM clock pins included | 60 ps | 41.9 ps clk, 16.7 ps reg_clk (SS) | met |
| Hold buffers | under 7% of cell area | 2.75% | met |
| SLVT share of cells | at most 35% | 14.7% | met |
| Starting utilization | 62% | 62.0% at the floorplan | met |
| Outline, 3:1, long side east-west | 146,100 to 147,600 um2 die | 146,856 um2, 659.3 x 222.8 um, 3.000:1 core | met |
| Static IR drop per rail | 3% | 0.76% (estimate) | met |
| Throughput | 1 pixel per clock | 1.000 | met |
| Output delay | at most 17 line times | 13.11 line times | met |
| DRC, LVS, routing | clean | 0 violations | met |
| 2 levels: cells and macros | about a third fewer, 16 macros fewer | 36.9% fewer cells, 16 fewer macros (synthesis) | met |

Power and IR drop rest on the abstract SRAM model of 2 mW a macro and on the
macro's typical-only timing view, so they are estimates. Paths through the
macros are timed from that typical view with a 10% derate.

## Open Items and Known Weaknesses

No target is open, and `signoff/pending` has no row. The following
weaknesses are known and stay listed.

- Four mutants of the sign-off command's draw survive, within its bars
  (29 of 30 and 17 of 20 caught), because its own proofs do not finish on
  the whole block. `make proofs` proves each of them equivalent by
  k-induction on its module (run record `runs/v01_mutant_survivors.rst`).
  For the O2 read tap bit and the expand2_pair load, the proof covers the
  cycles in which the level-1 gate is open, and that the expansion reads
  its inputs only then rests on the RTL structure.
- The equivalence check covers the func mode only (scan_en held at 0).
  The shift mode is covered by the scan shift simulation, the capture mode
  by nothing beyond sign-off timing.
- PYRAMID_LEVELS = 2 is checked in simulation and synthesis only.
  `make levels2` (the testbench at 2 levels, in `make ci`) passes at 5 L + P,
  and `make synth-levels2` gives 35,433 cells and 12 macros, but the 2-level
  block has no layout, gate-level run or equivalence check. Its level-2
  units stay in the source without loads and are removed by synthesis.
- In the shift and capture modes plain OpenSTA passes no clock edge through
  the divider's clock gate, whose enable scan_mode holds at 1, so the
  hand-off SDC of those modes shows false hold misses on reg_clk registers
  there. Sign-off times them through the gate and passes.
- The timing model's arcs grow by about 12 ps of latency from an ideal edge
  to a 60 ps transition at the clk pin (SS), which flat timing does not show.
  The integration notes give the case.
- The reset runs check each latency that the interface description states,
  with two gaps: after rst_n alone the offered write goes to a read-only
  register, so its latency is checked and its effect is not, and AWREADY and
  ARREADY are not checked on an exact edge after rst_n, only BVALID and
  RVALID. An access offered while s_axi_aresetn is low is described as held,
  which is what the RTL does, although AXI forbids it.
- The mutant proofs cover the func mode from a core reset with every flop
  at 0, and their harnesses repeat the top's phase and latency parameters.
- The 2-level vectors cover even frame heights only.
- The layout tool's own timer credits less clock pessimism than OpenSTA on
  paths launched on the falling edge, so the flow's routed gate reads
  +6.3 ps on a level-1 write-data path that sign-off reads at +19.2 ps
  (run record r04). The flow thus works to a stricter figure.

## RTL Freeze

The RTL is frozen at commit 1f6ce5f. Coverage (100% of lines and branches)
joined CI from then on. Later RTL changes need a reason from a report, a
review or a failing test. The one change since then makes PYRAMID_LEVELS = 2
build the 2-level block, for the failing `make levels2`, and leaves the
3-level netlist byte for byte as it was, so the layout needs no rebuild.

## Using the Repository

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow at full size through detailed routing (about 6 minutes on 8
threads), the floorplan and scan check, the scan shift simulation, the
four-state reset run, the testbench at 2 levels, the routed design gate, the
early sign-off on the placed DEF and the equivalence check of the routed
netlist against the RTL.
`make signoff` rebuilds the layout to GDS, then runs `make handoff`, the
whole sign-off command (`SIGNOFF_FLAGS=--release` adds the release bars),
the scan shift simulation and the four-state reset run on the final netlist,
and `make paths`, the worst func paths by kind from the sign-off run's
parasitics. `make handoff` writes the hand-off views (GDS, abstract LEF,
Liberty timing model per corner, netlist, SPEF, stand-alone SDC per mode and
corner, clock report) and runs their checks: the clock report's own limits,
the abstract against the routed DEF (`make check-abstract`), each SDC read
alone against the project constraints' worst slacks (`make
check-handoff-sdc`) and the model's port slacks against flat timing (`make
check-timing-model`). The committed copies of the views stand in `handoff/`,
and the sign-off command's rebuilt check compares them with the built ones.
The integration notes (`doc/integration.rst`) describe the views for the
chip team.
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
| `rtl/` | Verilog of the block, one module per file |
| `tb/`, `tests/cases/` | Top-level testbench, netlist benches, vectors |
| `model/` | Bit-exact reference model and the vector generator |
| `constraints/` | SDC of the func, shift and capture modes and of the flow |
| `flow/` | Flow settings, layout scripts and hand-off rules |
| `scripts/` | Floorplan, scan, route and clock checks |
| `formal/` | Equivalence proofs of surviving mutants (`make proofs`) |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, integration notes, design review |
| `handoff/` | Committed hand-off views: abstract LEF, Liberty, SDC, clock reports |
| `runs/` | Table of runs, run records, report excerpts, layout picture |
