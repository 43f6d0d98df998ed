# Lapidary-TF

Lapidary-TF is the road-search track-finder sector engine of a Level-1
track-trigger ASIC. It bins the inner-layer stubs of an event into eight SRAM
hit memories, searches a window around each seed's prediction in four layers
with eight search lanes, keeps the smallest-residual stub of each layer while
it refits the track, and sends one 96-bit track word for every seed with at
least two inner hits. The block is one flat level on ASAP7 at 941 ps
(1.0625 GHz), with nine SRAM macros, to be delivered as a hard macro.

![Placed layout: memory field with eight hit memories and the table, lanes to the east under the reserved M7 band](doc/layout.png)

The picture shows the placed block of run 5 in `runs/runs.rst`. The shaded
band over the east third is the M7 reserve for the die's stub bus.

## Status

The RTL, its testbench and the reference model are complete, and the block
is synthesized and placed at the real clock. The clock tree, routing, GDS and
the full sign-off run have not been made yet, so **the block is not signed
off**. What is closed and what is open:

| Item | State |
|---|---|
| RTL, every unit and macro at full size, `LANES` = 8 | closed |
| Testbench, twelve runs, against the reference model | passes in Verilator and in the four-state simulator |
| Sign-off `lock`, `design`, `bench`, `coverage`, `mutants` | pass |
| Placement at 941 ps, SS, scan flops and clock gates in | WNS +29.9 ps, no failing path |
| Placed netlist against the RTL | proved equal |
| Early sign-off (constraints, taps) on the placed DEF | SIGNOFF PARTIAL, no failure |
| Scan chains | flops swapped and stitched in the layout, shift simulated through all eight chains on the placed netlist |
| Four-state reset simulation, RTL and synthesized netlist | no control output unknown after reset |
| Clock tree, routing, GDS, DRC, LVS, extracted timing, power, IR drop | open |
| Full `signoff run` | not run |

## Targets and measured results

The figures below come from one run of `make test` on a clean checkout of
commit d5eca59, which matched flow runs 3 to 5 of `runs/runs.rst`. Figures
before routing are estimates by the placer.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Clock `clk_core` at SS, 5% OCV, 28 ps uncertainty | 941 ps | placed WNS +29.9 ps, TNS 0 | `make test` (d5eca59) |
| Event period at the stub port | 160 cycles | 160 | `make test`, bench `workload` (d5eca59) |
| Track latency from the first stub word | 400 cycles | 306 | `make test`, bench `workload` (d5eca59) |
| Truncated seeds in the workload | 0 | 0 | `make test`, bench `workload` (d5eca59) |
| Size | about 51,000 cells | 36,787 cells at eight lanes | `make test` (d5eca59) |
| Utilization at the floorplan | 52% | 52.0% (57.9% placed) | `make test` (d5eca59) |
| Aspect, long side east-west | 1.5:1 | 1.50:1 | `make test` (d5eca59) |
| Region density after placement | 60% | 54.2 to 56.9% | `make test` (d5eca59) |
| SLVT share of cells | 25% | 4.7% | `make test` (d5eca59) |
| Static IR drop per rail | 3% | 1.77% (placer estimate) | `make test` (d5eca59) |
| Hold at FF | 0 ps | -11.8 ps before the clock tree | `make test` (d5eca59) |

The size is below the plan's 51,000 cells because a lane synthesized to about
1,900 cells where the plan had 5,500. Eight lanes, the largest count that the
specification allows, is the count nearest the planned size; the design is
neither padded nor cut to reach a number.

## Build and test

The test suite that continuous integration runs:

    make test

It runs the reference model's tests, the bench under the four-state
simulator, the function checks of sign-off (lock, design, bench, coverage and
mutants), synthesis and placement, the equivalence proof of the placed
netlist, the early sign-off on the placed DEF and the floorplan check, and
closes with a count of passed and failed steps. On commit d5eca59 it took
7 min 41 s at eight threads and passed 7 of 7 steps.

Other targets: `make synth`, `make floorplan`, `make place` (each stage
reruns only when the content of its inputs changes), `make sim`, `make cases`
(regenerates the vectors in `tests/cases/` from the model), `make picture`,
`make signoff` (the full sign-off run, which needs a routed layout).

Tools needed: the machine's `signoff` command, which is the project's
sign-off; Python 3.11 with pytest; Verilator 5; OpenROAD for the layout
picture; the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`; and the
team's synthesis, layout, simulation and equivalence tools, whose versions and
steps are listed in `tools/README.rst`.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification (`plan.rst`), interface description, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, ring master, macro and clock-gate simulation models |
| `model/` | Python reference model, vector generator and its tests |
| `tests/cases/` | vectors written by the generator |
| `constraints/` | functional and scan shift SDC |
| `flow/` | layout scripts by stage and their settings |
| `tools/` | tool invocations, synthesis script and tool notes |
| `scripts/` | test suite, floorplan check, bench lists, layout picture |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | run table and run records |
