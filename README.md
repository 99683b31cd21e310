# Cupola-DBND Debander

The debander removes false contours from the panel-rate video of a 4K 144 Hz
television processor. It sits between the upscaler and the HDR tone mapper,
takes one 4:2:2 pixel per clock at 1.4256 GHz (701 ps), builds a three-level
Gaussian pyramid, detects banding at every level and blends smoothed coarse
levels back under an edge mask. The output is 12-bit Y and C with the input
flags, 13 line periods plus 144 clocks later. The block is hardened flat in
ASAP7 as a 3:1 strip with 28 fakeram7_256x256 macros and about 71,000 placed
cells.

![Routed debander](runs/debander.png)

**Status: not signed off.** The last whole sign-off run (r01) ended SIGNOFF
FAIL. Its open items and the targets that the sign-off command does not
measure are listed below and in `signoff/pending`.

## Targets and Results

The following table gives the requirements' targets against the measured
results. Figures come from run r01 (layout of commit 277af92, whole sign-off
run and clock report of that layout) unless the table names another run.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 701 ps | +16.1 ps worst slack | r01 sign-off | met |
| Register clock, setup | 1,403 ps | met within the clk figure | r01 sign-off | met |
| Hold at SS and FF, every mode | 0 ps | -0.45 ps (shift mode, FF) | r01 sign-off | open |
| Port budgets (280 / 315 / 770 ps) | as limits | sdc and clocks checks pass | r01 sign-off | met |
| Insertion delay, clk | 380 ps | 403.4 ps at SS | r01 clock report | open |
| Insertion delay, reg_clk | 450 ps | 385.0 ps at SS | r01 clock report | met |
| Skew per domain, SRAM pins included | 60 ps | 49.0 ps clk, 16.7 ps reg_clk | r01 clock report | met |
| Hold buffers | under 7% of cell area | 2.56% | r01 clock report | met |
| SLVT share of cells | 35% | 10.7% | r01 clock report | met |
| Starting utilization | 62% | 62% at the floorplan, 63.3% routed | floorplan check, r01 | met |
| Static IR drop per rail | 3% | 1.05% (estimate) | r01 sign-off | met |
| Throughput | 1 pixel per clock | 1.000 | bench workload | met |
| Output delay | at most 17 lines | 13.11 lines | bench workload | met |
| DRC, LVS, routing | clean | 0 violations | r01 sign-off | met |

Power (195 mW) and IR drop rest on the abstract SRAM model of 2 mW a macro and
are estimates.

## Open Items

- Hold at FF in the shift mode missed by 0.45 ps (pix_in_c[7]); the hold
  margin of the flow has been raised.
- Four scan inputs had no port buffer; the flow now buffers every scan port.
- Insertion delay of the core clock is 403.4 ps at SS against 380 ps.
- `runs/signoff.csv` is not yet recorded.

## Using the Repository

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
flow at full size through detailed routing, the floorplan and scan check, the
routed design gate, the early sign-off on the placed DEF and the equivalence
check of the routed netlist against the RTL. `make signoff` rebuilds the
layout to GDS and runs the whole sign-off with the project's own checks (scan
shift simulation, four-state reset run, clock report). `make handoff` writes
the hand-off views.

The project needs the installed tools named in `tools/README.rst` and the
sign-off command `signoff`. Only SIGNOFF PASS from that command counts as
signed off.

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the block, one module per file |
| `tb/`, `tests/cases/` | Top-level testbench, netlist benches, vectors |
| `model/` | Bit-exact reference model and the vector generator |
| `constraints/` | SDC of the func, shift and capture modes and of the flow |
| `flow/` | Flow settings and layout scripts |
| `scripts/` | Floorplan, scan, route and clock checks |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Table of runs, run records, report excerpts, layout picture |
