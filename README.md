# Lapidary-TF

Lapidary-TF is the road-search track-finder sector engine of a Level-1
track-trigger ASIC. It bins the inner-layer stubs of an event into eight SRAM
hit memories, searches a window around each seed's prediction in four layers
with eight lanes, keeps the smallest-residual stub of each layer while it
refits the track, and sends a 96-bit track word for every seed with enough
inner hits. It is one flat level on ASAP7 at 941 ps (1.0625 GHz) with nine
SRAM macros, a hard macro of which the die carries eight, one per phi sector.

A top takes release 1.5, level `lapidary_tf_wide_min_hits_zwin` of commit
5d9f6ac: the two-slot derivative, which completes the requirements' ten
full-window seeds an event, with the ring register `MIN_HITS` (2, 3 or 4
inner hits a track), 40 clusters of spare cells, and the lanes' z acceptance
narrowed from 384 to 320 in the metal and via layers alone. The integration
notes, sections 1 to 10, describe it for a top, and the release document
gives every release with its figures. Release 1.6 signs off all seven levels
with `scan_en` timed in the shift mode, and gives the four levels of release
1.0's outline a lane that flags a seed stopped in its lookup at the cut, by
an ECO of 24 gates (the specification, section 16).

![Release 1.5: the routed block with its 40 spare clusters, the spares that the z tests took drawn dark in sixteen clusters of the lane field](doc/layout_wide_min_hits_zwin.png)

`make picture LEVEL=lapidary_tf_wide_min_hits_zwin` draws it from run 58's layout.
Every cell stands where release 1.4 placed it.

## 1 Targets

The following table holds release 1.5 (run 58, whose layout run 59 rebuilt)
and release 1.0 (run 18) to the requirements' targets and the specification's
limits, release 1.0's in parentheses where it differs. Power and IR drop rest
on the SRAM macros' typical-only views and are estimates (est.), as is the
slack of any path through a macro.

| Target | Limit | Release 1.5 (run 58) | Release 1.0 (run 18) |
|---|---|---|---|
| Setup at SS, func, 941 ps, 5% OCV, 28 ps uncertainty | 0 ps | +35.7 ps, TNS 0 | +46.8 ps, TNS 0 |
| Setup at SS, shift, 5 ns | 0 ps | +751.5 ps | +710.9 ps |
| Hold, every mode and corner, 8 ps uncertainty | 0 ps | +8.3 ps (FF) | +9.0 ps (FF) |
| Event period at the stub port | 160 cycles | 160 at `MIN_HITS` 2, 3 and 4 | 160 |
| Track latency from the first stub word | 400 cycles | 277, 311 on the full-window set | 306 |
| Truncated seeds in the workload | 0 | 0 | 0 |
| Full-window seeds completed in an event | 10 | 10 of 10 back to back, up to 12 after a closed event and 11 after a truncated one, 16 or 17 at the age deadline | 4 back to back, 7 at the age deadline, at most 6 by any schedule |
| Cells, ceiling at twice the plan | 93,000 for 46,495 planned (74,000 for about 37,000) | 45,832 synthesized, 53,247 placed with 1,360 spares | 36,588 synthesized |
| Die area | 21,554 um2 (17,821 um2) | 179.388 x 120.150 um, 21,553.5 um2 | 162.972 x 109.350 um, 17,821.0 um2 |
| Utilization | 52% at the floorplan | 52.0% (run 47), 61.8% routed | 52.0%, 60.6% routed |
| Outline, long side east-west | 1.5:1 | core 177.228 x 117.990 um, 1.50:1 (run 47) | core 160.812 x 107.190 um, 1.50:1 |
| SLVT share of cells | 25% | 7.0% | 3.4% |
| Region density, routed | 60% | 56.8 to 59.8% with the spares | 57.1 to 59.5% |
| Static IR drop per rail | 3% | 1.25% (est.) | 1.35% (est.) |
| Power, workload at 941 ps | - | 46.81 mW (est.) | 44.84 mW (est.) |
| Clock skew, mean insertion delay at SS | - | 33.8 ps, 231.1 ps | 28.8 ps, 204.4 ps (run 48) |
| Port registers off the mean clock arrival | 5% of the period or 30 ps | 17.7 ps | 12.5 ps |
| Router and DRC markers | 0 | 0 and 0 | 0 and 0 |

## 2 Status

Every sign-off check and every project check of every level is closed. Run
67, `make signoff` from a clean checkout of commit 2ff9f77 (release 1.6),
gave SIGNOFF PASS for all seven levels with every project check passed, and
run 68 passed the sign-off's release bars on the four changed levels and on
release 1.5. The derivative's three levels keep their layouts and views,
which no input of the change touches. The figures above come from run 58
(commit 3a41c78, rebuilt by run 59 from 5d9f6ac) and run 18 (commit
fcf019b). Release 1.6's figures of the four levels of release 1.0's outline
are in the release document, section 9. Open, none failing a check: the
limits of section 4, among them unread DRC windows and one tap net's
hand-off slew.

## 3 Releases

The following table lists the releases, each with `make signoff` from a
clean checkout of its commit and `signoff run --release` on that layout.

| Release | Commit | Level | Change | Clean sign-off | Release run |
|---|---|---|---|---|---|
| 1.0 | fcf019b | `lapidary_tf` | the block at 941 ps | run 18 | run 19 |
| 1.1 | 5003b10 | `lapidary_tf_1150` | speed grade at 870 ps, same RTL, outline and pins | run 27 | runs 28 and 29 |
| 1.2 | 0ea17bc | `lapidary_tf_min_hits`, `lapidary_tf_1150_min_hits` | ring register `MIN_HITS`, an ECO on both grades' routed blocks | run 38 | run 39 |
| 1.2.1 | 903d6e9 | as release 1.2 | ECO edits built from a committed list of changed points | run 41, on its parent 6cd7779 | run 43 |
| 1.3 | fc076ab | `lapidary_tf_wide` | two-slot derivative, ten full-window seeds an event | run 48 | run 49 |
| 1.4 | 951b2ab | `lapidary_tf_wide_min_hits` | `MIN_HITS` and 40 spare clusters on the derivative | run 53 | run 54 |
| 1.5 | 5d9f6ac | `lapidary_tf_wide_min_hits_zwin` | z acceptance of 320 in metal alone | run 59 | run 60 |
| 1.5.1 | 7199243 | no new level | README, integration notes and release document reworked, tap slews read, DRC windows counted | run 63 | run 64 |
| 1.6 | 2ff9f77 | the four levels of release 1.0's outline, and `scan_en` at every level | lookup-stop ECO on release 1.0's lane, `scan_en` timed in the shift mode | run 67 | run 68 |

## 4 Known Limits

The release document, section 10, gives these and the older levels' in full.

- DRC windows read, share of the die: release 1.5 90.2%, 1.4 62.4%, 1.3 76.9%, 1.2 61.5% and 62.0%, 1.0 88.8%, the grade 80.2%. The windows never read lie mostly over the memory macros (the Release 1.5.1 record, section 5).
- The worst slew of release 1.5 at SS is 317.6 ps against 320 ps, at an unbuffered tap of lane 1's odd slot, and the hand-off SPEF puts that net at 340.5 ps, over the limit (the integration notes, section 5.4, and the specification, section 15.3).
- A spare cluster holds one z test, so the sixteen tests took sixteen clusters, and 905 spare gates and 80 spare flops are left (the specification, section 15.3).
- The spare set is 1.48% of the cell area, not about 2%, and its flops raise the `clk_core` skew at SS from 26.4 to 33.6 ps (the Minimum Inner Hits and Spare Cells record, sections 4 and 9).
- The SRAM macros' timing and power rest on typical-only views with 10% derates, and the macros are black boxes in the merged GDS (the integration notes, section 10.3).
- A ring reset within about a ring cycle after a `MIN_HITS` write is answered can lose the write (the interface description, section 5.4).
- The RTL comparison rests 635 of 44,088 compare points, the lanes' acceptance and metric registers among them, on random cycles (the Z Acceptance of 320 in Metal record, section 4).
- Levels on release 1.0's outline complete at most six full-window seeds an event (the release document, section 10).

## 5 Build and Test

`make test`, which continuous integration runs, covers release 1.0 from the
model's tests and the bench of the changed lane through the released flow's
placement, the equivalence proof, the early sign-off and the layout checks,
then each later level as the release document gives, and closes with a
count of passed and failed steps.

`make signoff` takes the seven levels from a clean checkout to GDS and the
hand-off views, then runs the sign-off command and the project's own checks
on each final layout and its views, with release 1.0's pin order and, for
the derivative's levels, the count of full-window seeds. It builds release
1.0 first, then the four levels of its outline beside the three of the
derivative's at 8 threads each (logs in `build/signoff_logs/`). `make
signoff-level LEVEL=lapidary_tf_1150` signs off one level, and a changed level
builds its start first (the release document, sections 4.2 and 7.1). The
levels `lapidary_tf` and `lapidary_tf_1150` sign off the lookup-stop ECO on
their released databases, which `make gds handoff` and the flow's other
targets still build.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `eco` (the
last timing repair), `gds`, `handoff` (each stage reruns only when its inputs'
content changes), `make sim`, `make cases` (vectors from the model), `make
picture`, `make check-views`, `make integration-figures`, `make signoff-record`.

The following table lists release 1.5's hand-off views.

| View | File in `build/eco/zwin/lapidary_tf_wide/` | Built by, with `LEVEL=lapidary_tf_wide_min_hits_zwin` |
|---|---|---|
| GDS, merged with the kit's cells, SRAMs as black boxes | `final.gds` | `make metal-gds` |
| LEF abstract, M7 reserve left open | `handoff/lapidary_tf.lef` | `make metal-handoff` |
| Liberty, functional mode, SS and FF | `handoff/lapidary_tf_ss.lib`, `handoff/lapidary_tf_ff.lib` | `make metal-handoff` |
| Netlist, scan stitched, and parasitics | `handoff/lapidary_tf.v`, `handoff/lapidary_tf.spef` | `make metal-handoff` |
| Constraints, functional mode | `handoff/lapidary_tf.sdc`, `handoff/views.sdc` | `make metal-handoff` |
| Pin order, scan order | `handoff/lapidary_tf.pins`, `handoff/scan_chains.txt` | `make metal-handoff` |
| Spare cells, each free or with the test that took it | `handoff/lapidary_tf.spares.txt` | `make metal-handoff` |

Tools needed: the machine's `signoff` command, which is the project's
sign-off, Python 3.11 with pytest, Verilator 5, KLayout's Python module for
the GDS merge and the picture, OpenROAD for the picture's shapes, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the team's synthesis,
layout, simulation and equivalence tools (versions and steps in `tools/README.rst`).

## 6 Repository

The following table gives the folders.

| Folder | Content |
|---|---|
| `doc/` | specification (`plan.rst`), interface description (`interface.rst`), integration notes (`integration.rst`), release document (`releases.rst`), design review (`design_review.rst`), layout pictures |
| `rtl/` | SystemVerilog, one module per file, with the derivative's own units in `rtl/wide/` |
| `tb/` | testbench, ring master, macro and clock-gate simulation models |
| `model/` | Python reference model, vector generator and its tests |
| `tests/` | vectors written by the generator, scan shift and four-state benches |
| `constraints/` | functional SDC of each grade, scan shift SDC |
| `designs/` | design descriptions of the 1.15 GHz grade, the ECO levels and the derivative |
| `flow/` | layout scripts by stage and their settings, with the derivative's own in `flow/wide/` |
| `tools/` | tool invocations, synthesis script and tool notes |
| `scripts/` | test suite and the project's own checks |
| `signoff/` | sign-off configuration of each level and the specification's locked limits of each grade |
| `eco/` | engineering changes to the released blocks: patches, layout scripts and their make rules |
| `runs/` | run table (`runs.rst`), run records and the recorded sign-off figures (`signoff.csv`) |
