# Lapidary-TF

Lapidary-TF is the road-search track-finder sector engine of a Level-1
track-trigger ASIC. It bins the inner-layer stubs of an event into eight SRAM
hit memories, searches a window around each seed's prediction in four layers
with eight search lanes, keeps the smallest-residual stub of each layer while
it refits the track, and sends one 96-bit track word for every seed with at
least two inner hits. The block is one flat level on ASAP7 at 941 ps
(1.0625 GHz) with nine SRAM macros, delivered as a hard macro.

![Routed layout: memory field with eight hit memories and the table, lanes to the east under the reserved M7 band](doc/layout.png)

The picture shows the routed block of sign-off run 15 in `runs/runs.rst`. The
band over the east third is the M7 reserve for the die's stub bus.

## Status

The routed block passed the whole sign-off, **SIGNOFF PASS** with 28 checks
passed and none failed, in run 15: `make signoff-record` from a clean
checkout of commit 348bf2f, which rebuilt it to GDS and the hand-off views,
and the project's own checks passed on that layout
(`runs/second_review.rst`). Run 16, `make signoff` from a clean checkout of
commit 7132916, passed again with the same figures. Run 15 follows a second review of the
specification, whose fixes changed the admission of events and the reset
synchronizers after the RTL freeze. The outline stayed as fixed
(`doc/plan.rst`, section 9.1).

| Item | State |
|---|---|
| RTL, every unit and macro at full size, `LANES` = 8 | frozen, revised by the second review |
| Testbench, twelve runs, against the reference model | passes in Verilator and in the four-state simulator |
| Sign-off, both modes (func and shift), SS, TT and FF | SIGNOFF PASS (run 15) |
| Scan shift through all eight chains, hand-off netlist | passes (`runs/scan.rst`) |
| Four-state reset simulation, RTL and synthesized netlist | no control output unknown after reset |
| Reset synchronizer check, synthesized and hand-off netlists | passes |
| Floorplan and layout target checks | pass |
| Hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, pin order | built by `make handoff` and `make gds` |

Known limits, each written up in its record:

- The sign-off's DRC deck checks 38 of the die's 187 windows in one run.
  Sixteen draws passed on the layout of runs 15 and 16; they overlap, so
  some windows may never have been checked.
- Hold at FF is +9.0 ps, thin against the few picoseconds that a block can
  lose at the top level.
- Timing and power of the SRAM macros rest on their typical-only views with
  10% derates, so those figures are estimates. The macros have no GDS in the
  kit and are black boxes in the merged GDS.
- Mutants: the default draw catches 28 of 30 and 20 of 20 in control logic,
  and three more draws catch 29, 29 and 30 of 30. The survivors change no output
  word at the specified clocks, or only a lane's timing, which no run checks
  cycle by cycle; the testbench record (`runs/bench.rst`) gives each one.
- The locked size limit (`cells = 102000`) is twice the specification's
  planned 51,000 cells; `signoff/pending` lists it.

## Targets and measured results

The following figures come from sign-off run 15 (commit 348bf2f) unless the
row names another run. Figures that involve the SRAM macros are estimates.

| Target | Limit | Measured |
|---|---|---|
| Setup at SS, func, 941 ps, 5% OCV, 28 ps uncertainty | 0 ps | +46.8 ps, TNS 0 |
| Setup at SS, shift, 5 ns | 0 ps | +710.9 ps |
| Hold, every mode and corner, 8 ps uncertainty | 0 ps | +9.0 ps (FF) |
| Event period at the stub port | 160 cycles | 160, also in back-to-back events that truncate |
| Track latency from the first stub word | 400 cycles | 306 |
| Truncated seeds in the workload | 0 | 0 |
| Size | about 51,000 cells | 36,588 cells synthesized at eight lanes |
| Utilization | 52% at the floorplan | 52.0% (60.6% routed) |
| Outline, long side east-west | 1.5:1 | 162.972 x 109.350 um die, core 1.50:1 |
| SLVT share of cells | 25% | 3.4% |
| Static IR drop per rail | 3% | 1.35% |
| Power, workload at 941 ps | - | 44.84 mW (37.04 mW in the macros) |
| Clock skew, insertion delay | - | 28.4 ps, 203.4 ps |
| Port registers off the mean clock arrival | 5% of the period or 30 ps | 9.4 ps |
| Router and DRC markers | 0 | 0 and 0 |
| Region density, placement limit | 60% | 57.1 to 59.5% routed |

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
netlist, the early sign-off on the placed DEF, the floorplan check, the scan
shift simulation, the four-state reset simulation, the reset synchronizer
check and the layout target check, and closes with a count of passed and
failed steps.

The whole sign-off, from a clean checkout to GDS and the hand-off views,
then the sign-off command and the project's own checks on the final layout:

    make signoff

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`,
`gds`, `handoff` (each stage reruns only when the content of its inputs
changes), `make sim`, `make cases` (regenerates the vectors in `tests/cases/`
from the model), `make picture`, `make signoff-record`.

Tools needed: the machine's `signoff` command, which is the project's
sign-off; Python 3.11 with pytest; Verilator 5; KLayout's Python module for
the GDS merge; OpenROAD for the layout picture; the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`; and the team's synthesis, layout,
simulation and equivalence tools, whose versions and steps are listed in
`tools/README.rst`.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification (`plan.rst`), interface description, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, ring master, macro and clock-gate simulation models |
| `model/` | Python reference model, vector generator and its tests |
| `tests/` | vectors written by the generator, scan shift and four-state benches |
| `constraints/` | functional and scan shift SDC |
| `flow/` | layout scripts by stage and their settings |
| `tools/` | tool invocations, synthesis script and tool notes |
| `scripts/` | test suite and the project's own checks |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `runs/` | run table, run records and the recorded sign-off figures |
