# Lapidary-TF

Lapidary-TF is the road-search track-finder sector engine of a Level-1
track-trigger ASIC. It bins the inner-layer stubs of an event into eight SRAM
hit memories, searches a window around each seed's prediction in four layers
with eight search lanes, keeps the smallest-residual stub of each layer while
it refits the track, and sends one 96-bit track word for every seed with at
least two inner hits. The block is one flat level on ASAP7 at 941 ps
(1.0625 GHz) with nine SRAM macros, delivered as a hard macro. The die
carries eight copies, one per phi sector. A second grade of the same block
runs at 870 ps (1.149 GHz) with the same RTL, outline and pins. Release 1.2
adds a ring register that raises the minimum inner hits of a track to three
or four, made as an engineering change on the routed blocks of both grades.
Release 1.3 adds a derivative with two-slot hit memories, which completes
the requirements' ten full-window seeds an event. Release 1.4 brings the
minimum-hits register into the derivative's routed block with 40 clusters of
spare cells. Release 1.5 narrows the lanes' z acceptance from 384 to 320 in
the metal and via layers alone, with those spare cells, and is the block
that meets every target with the narrower window.

![Floorplan of the routed block: cells shaded by region, the eight hit memories and the window table, the M7 reserve over the lane field and east strip, and the pins on the west, east and south edges](doc/layout.png)

The picture is drawn by `make picture` from the routed block of run 17,
which run 18 rebuilt byte for byte. Cells are shaded by the region of their unit, and the eight
hit memories are named by layer bank (L0 to L3) and event buffer (A north,
B south). The hatched band is the M7 reserve for the die's stub bus. Stubs and
seeds enter on the west edge, tracks leave on the east edge, and the ring,
clock, reset and scan pins are on the south edge. Placement does not fence
the units, so some seed queue cells sit in the lane field, and some lane and
stub binner cells sit in the bank channels.

## Status

The routed block passed the whole sign-off, **SIGNOFF PASS** with 29 checks
passed and none failed, against the limits of RTL freeze (the outline's die
area as a goal and a cell limit of 74,000) in run 18: `make signoff` from a
clean checkout of commit fcf019b, which rebuilt it to GDS and the hand-off
views. The project's own checks passed on the same layout and views
(`runs/closure.rst`). Commit fcf019b is release 1.0. The figures below come
from run 18. Commit 5003b10 is release 1.1, which adds the 1.15 GHz grade:
run 27, `make signoff` from a clean checkout of it, gave SIGNOFF PASS for
both levels with every project check passed on both, and rebuilt release
1.0 byte for byte. The grade has a section of its own below. Commit 0ea17bc
is release 1.2, which adds the MIN_HITS change on both grades: run 38,
`make signoff` from a clean checkout of it, gave SIGNOFF PASS for all four
levels with every project check passed on each, and rebuilt both released
blocks byte for byte. Release 1.2.1 builds the change's edits from a
committed list of changed points, because the comparison that listed them
stopped short on a slow machine: run 41, `make signoff` from a clean
checkout, gave SIGNOFF PASS for all four levels with every project check
passed, and every layout equal to run 38's byte for byte. Release 1.2 has a
section of its own below. Commit fc076ab is release 1.3, which adds the
two-slot derivative `lapidary_tf_wide`: run 48, `make signoff` from a clean
checkout of it, gave SIGNOFF PASS for all five levels with every project
check passed on each, and rebuilt the four released levels byte for byte.
The derivative has a section of its own below. Commit 951b2ab is release
1.4, the MIN_HITS change on the derivative with spare cells
(`lapidary_tf_wide_min_hits`), the block that meets every target with
MIN_HITS: run 53, `make signoff` from a clean checkout of it, gave SIGNOFF
PASS for all six levels with every project check passed on each, and
rebuilt the five released levels byte for byte. Release 1.4 has a section of
its own below. Commit 5d9f6ac is release 1.5, the z acceptance of 320 made in
metal alone on release 1.4 (`lapidary_tf_wide_min_hits_zwin`), the block
that meets every target with the narrower window: run 59, `make signoff`
from a clean checkout of it, gave SIGNOFF PASS for all seven levels with
every project check passed on each, and rebuilt the six released levels byte
for byte. Release 1.5 has a section of its own below.

| Item | State |
|---|---|
| RTL, every unit and macro at full size, `LANES` = 8 | frozen, revised by the second review |
| Testbench, twelve runs, against the reference model | passes in Verilator and in the four-state simulator |
| Sign-off, both modes (func and shift), SS, TT and FF | SIGNOFF PASS (run 18, again in run 27) |
| Sign-off of the 1.15 GHz grade, both modes, SS, TT and FF | SIGNOFF PASS (run 27) |
| Release 1.2, the MIN_HITS change on both grades' routed blocks | SIGNOFF PASS for both (run 38), see below |
| Release 1.3, the two-slot derivative `lapidary_tf_wide` | SIGNOFF PASS (runs 47 and 48), see below |
| Release 1.4, MIN_HITS and spare cells on the derivative, `lapidary_tf_wide_min_hits` | SIGNOFF PASS (runs 52 and 53), release bar passed (run 54), see below |
| Release 1.5, z acceptance of 320 in metal alone, `lapidary_tf_wide_min_hits_zwin` | SIGNOFF PASS (runs 58 and 59), release bar passed (run 60), see below |
| Scan shift through all eight chains, hand-off netlist | passes (`runs/scan.rst`) |
| Four-state reset simulation, RTL and synthesized netlist | no control output unknown after reset |
| Reset synchronizer check, synthesized and hand-off netlists | passes |
| Floorplan and layout target checks | pass |
| Hand-off view checks, Liberty at SS and FF and the LEF | pass (`runs/views.rst`) |
| Hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, pin order, scan order | built by `make gds` and `make handoff` |

Known limits, each written up in its record:

- At most six full-window seeds an event can complete with these memories
  in this layer order, whatever the schedule, against the requirements'
  budget of ten (the specification, section 6.3). The design completes four
  when events come back to back and truncates and flags the others. The
  derivative of release 1.3 completes twelve.
- In release 1.0 and every level built on it, a lane in its layer 0 lookup
  in the first cycle after a slot ends reads the occupancy that the event
  after next has just cleared, and sends its three-layer track with `trunc`
  clear, so the event's seed counts come out one short (design review
  WD-06). No released run meets that cycle, and the released RTL is frozen.
  The derivative stops such a lane and flags its track.
- The sign-off's DRC deck checks 38 of the die's 187 windows in one run.
  Sixteen draws passed on the layout of runs 15 and 16, and seventeen (the
  default draw and seeds 17 to 32) on that of run 18, which has every
  recorded figure of run 16. The draws overlap, so some windows may never
  have been checked.
- Hold at FF is +9.0 ps with the 8 ps uncertainty in. The worst ends are a
  shift path in the ring node and the ring inputs; a 15 ps repair margin
  bought 4.8 ps of hold for 542 buffers and 5 ps of setup, and was not taken
  (`runs/hold_paths.rst`).
- Timing and power of the SRAM macros rest on their typical-only views with
  10% derates, so those figures are estimates. The macros have no GDS in the
  kit and are black boxes in the merged GDS.
- Mutants: the default draw catches 29 of 30 and 20 of 20 in control logic,
  and draws 1 to 3 catch 29, 29 and 30 of 30. No bench on the RTL can fail
  the four survivors left. One shows only in a scan chain, and the mutant
  check simulates the RTL without scan chains or assertions. The other three
  change no output word that the specification bounds.
  The testbench record (`runs/bench.rst`) gives each one.
- Release 1.4: the spare set is 1.48% of the cell area, not the plan's
  about 2%, because the memory field's 60% density bounds it, and the spare
  flops raise the `clk_core` skew at SS from 26.4 to 33.6 ps
  (`runs/wide_min_hits.rst`, section 9). Release 1.4's DRC was read on five
  draws, which covered 146 of the die's 234 windows (62.4%).
- Release 1.5: a spare cluster holds one z test, not the two that the plan
  expected (a test takes four of its six NAND2), so the sixteen tests take
  sixteen clusters and lane 1's own cluster takes none. The worst slew at SS
  is 317.6 ps against 320 ps, at an unbuffered tap of lane 1's odd slot.
  Its DRC was read on 29 draws, which covered 211 of the die's 234
  windows, and the 23 left lie over the memory macros (`runs/wide_min_hits_zwin.rst`).
- Release 1.2: a write of `MIN_HITS` answered within about a ring cycle
  before a ring reset can be lost, as a table write can, and no run covers
  that window. The six new flops load through a data multiplexer, not a
  clock gate, because the released clock tree is kept
  (`runs/min_hits.rst`, section 9, and `doc/design_review.rst`, section 5).

## Targets and measured results

The following figures come from sign-off run 18 (commit fcf019b) unless
the row names another run. Figures that involve the SRAM macros are
estimates.

| Target | Limit | Measured |
|---|---|---|
| Setup at SS, func, 941 ps, 5% OCV, 28 ps uncertainty | 0 ps | +46.8 ps, TNS 0 |
| Setup at SS, shift, 5 ns | 0 ps | +710.9 ps |
| Hold, every mode and corner, 8 ps uncertainty | 0 ps | +9.0 ps (FF) |
| Event period at the stub port | 160 cycles | 160, also in back-to-back events that truncate |
| Track latency from the first stub word | 400 cycles | 306 |
| Truncated seeds in the workload | 0 | 0 |
| Full-window seeds completed in an event | 10 (the banks' read bound) | 4 back to back, 7 when the age deadline ends the slot (`full_windows` run, `runs/bench.rst`); at most 6 by any schedule |
| Size | about 37,000 cells (first estimate 51,000) | 36,588 cells synthesized at eight lanes |
| Die area | 17,821 um2, fixed at RTL freeze | 162.972 x 109.350 um, 17,821.0 um2 |
| Utilization | 52% at the floorplan | 52.0% (60.6% routed) |
| Outline, long side east-west | 1.5:1 | core 160.812 x 107.190 um, 1.50:1 |
| SLVT share of cells | 25% | 3.4% |
| Static IR drop per rail | 3% | 1.35% |
| Power, workload at 941 ps | - | 44.84 mW (37.04 mW in the macros) |
| Clock skew, mean insertion delay at SS, layout target check on run 48's layout | - | 28.8 ps, 204.4 ps |
| Port registers off the mean clock arrival | 5% of the period or 30 ps | 12.5 ps |
| Router and DRC markers | 0 | 0 and 0 |
| Region density, placement limit | 60% | 57.1 to 59.5% routed |

The planned size was first estimated at about 51,000 cells with six lanes.
A lane synthesized to about 1,900 cells where the estimate had 5,500, so
`LANES` is 8, the largest count that the requirements accept, and the planned
size is about 37,000 cells from RTL freeze on (the specification, section
4.8). The sign-off's cell limit, 74,000, is a ceiling at twice that. The
design is neither padded nor cut to reach a number.

## Release 1.0

Release 1.0 is commit fcf019b. Sign-off run 18, `make signoff`
from a clean checkout of that commit, gave SIGNOFF PASS, and
`signoff run signoff/lapidary_tf.toml --release` on the same layout (run 19)
passed with nothing open (`runs/closure.rst`). Every sign-off check and every
project check is closed, and no item is pending. The known limits above stay
open as written there, and none of them fails a check. The full-window count
is a limit of the specified memories and layer order (the specification,
section 6.3).

The following table lists the hand-off views, which `make gds` and
`make handoff` build from a clean checkout into `build/flow/`. The integration
notes (`doc/integration.rst`) give what each view describes and leaves out,
and `make check-views` holds the Liberty views and the LEF to the routed
block.

| View | File | Built by |
|---|---|---|
| GDS, merged with the kit's cells, SRAMs as black boxes | `final.gds` | `make gds` |
| LEF abstract, M7 reserve left open | `handoff/lapidary_tf.lef` | `make handoff` |
| Liberty, functional mode, SS and FF | `handoff/lapidary_tf_ss.lib`, `handoff/lapidary_tf_ff.lib` | `make handoff` |
| Netlist, scan stitched | `handoff/lapidary_tf.v` | `make handoff` |
| Parasitics | `handoff/lapidary_tf.spef` | `make handoff` |
| Constraints, functional mode | `handoff/lapidary_tf.sdc` | `make handoff` |
| Pin order | `handoff/lapidary_tf.pins` | `make handoff` |
| Scan order | `handoff/scan_chains.txt` | `make handoff` |

Later changes to the released block go through `eco/`, as the
specification describes in section 10, so that the release commit keeps
rebuilding the released design.

## Speed grade at 1.15 GHz

The grade `lapidary_tf_1150` is release 1.0's RTL and synthesized netlist,
laid out and closed with `clk_core` at 870 ps (1.149 GHz) under its own
sign-off configuration. Every other limit is release 1.0's, the data port
budgets stay in picoseconds, and the outline, die area, pin order, M7
reserve and M9 supply pins are those of release 1.0, so a top can take
either view set. Only the constraints differ: the layout scripts and
settings are release 1.0's. Synthesis at 870 ps also closed timing, but
crowded the west strip past its 60% density. The specification, section
11, lists what differs, and the speed grade record (`runs/speed_grade.rst`)
gives the paths, the plan and each run. `make signoff` signs off both
levels, and `LEVEL=lapidary_tf_1150` selects the grade for any other target,
with its build in `build/flow_1150`. The grade's hand-off views are the
files of the table under Release 1.0, and
`make gds handoff LEVEL=lapidary_tf_1150` builds them there.

Release 1.1 is commit 5003b10. Run 27, `make signoff` from a clean
checkout of that commit, gave SIGNOFF PASS for both levels, and the
project's checks (floorplan, layout targets with the SLVT share, the scan
shift through every chain, the four-state reset, the reset synchronizers,
the view checks and, for the grade, release 1.0's pin order) passed on
both. `signoff run --release` passed on the same layouts for both levels
(runs 28 and 29), with nothing open. The grade's layout in run 27 was that
of run 26 byte for byte, so the following figures come from the
sign-off of run 26. Figures that involve the SRAM macros are estimates.

| Target | Limit | Release 1.0 (run 18) | Grade (run 26) |
|---|---|---|---|
| Setup at SS, func, 5% OCV, 28 ps uncertainty | 0 ps | +46.8 ps at 941 ps | +30.3 ps at 870 ps |
| Setup at SS, shift, 5 ns | 0 ps | +710.9 ps | +707.7 ps |
| Hold at FF, 8 ps uncertainty | 0 ps | +9.0 ps | +8.9 ps |
| Event period, latency, truncated seeds | 160, 400, 0 | 160, 306, 0 | 160, 306, 0 |
| SLVT share of cells | 25% | 3.4% | 13.3% |
| Cells synthesized | ceiling 74,000 (planned about 37,000) | 36,588 | 36,588 (the same netlist) |
| Die area | 17,821 um2 | 17,821.0 um2 | 17,821.0 um2 |
| Region density, routed | 60% | 57.1 to 59.5% | 57.9 to 59.4% |
| Utilization, routed | - | 60.6% | 60.5% |
| Static IR drop per rail | 3% | 1.35% | 1.44% |
| Power, workload | - | 44.84 mW | 47.87 mW |
| Clock skew, mean insertion delay at SS, layout target check on run 48's layouts | - | 28.8 ps, 204.4 ps | 29.4 ps, 214.3 ps |
| Port registers off the mean clock arrival, `clk_core` and `clk_ring` at SS | 5% of the period or 30 ps | 9.4 and 12.5 ps | 12.2 and 5.1 ps |
| Router and DRC markers | 0 | 0 and 0 | 0 and 0 |

The grade's clock insertion is 9.9 ps longer at SS, and its pins' hold
figures differ, so a top that changes grade must budget the grade's figures
(`doc/integration.rst`, section 10).

## Release 1.2: minimum inner hits

At high pileup most two-hit tracks are fakes, so release 1.2 adds the ring
register `MIN_HITS` (address 0x043). It holds 2 after the core reset, the
released behaviour, and a ring write sets it to 3 or 4, any other value
being answered with status 3. Each event is judged against the value that
the register holds when its search slot opens, and a seed sends a track
word only with at least that many inner hits (`doc/interface.rst`, section
5.4). The change is an engineering change on the routed databases of both
grades: the released RTL, testbench, constraints, layout scripts, settings
and sign-off configurations stay as they are, and `make` rebuilds both
released databases byte for byte. The RTL, model, testbench and case
changes are patches in `eco/min_hits/`, which make applies to a copy. The
patched RTL is synthesized with the release's script, the points whose
function differs are listed (32 of 23,159, on 25 registers and clock
gates) and the new netlist's cones
behind them are copied into each routed database, the gates left dead are
removed, and the new cells are placed with every released cell locked,
stitched into the scan chains and routed. The specification's section 12
gives the method and targets, and `runs/min_hits.rst` the runs.

The levels are `lapidary_tf_min_hits` (on release 1.0) and
`lapidary_tf_1150_min_hits` (on the grade), each with its own sign-off
configuration, the grade's locked limits and a `[frozen]` table on the
released layout. `make signoff` signs off all four levels, and
`make signoff-level LEVEL=lapidary_tf_min_hits` one of them. The views of the
changed blocks are built in `build/eco/min_hits/lapidary_tf/handoff/` and
`build/eco/min_hits/lapidary_tf_1150/handoff/`, with the same pins (the
integration notes, section 11).

Release 1.2 is commit 0ea17bc. Run 38, `make signoff` from a clean
checkout of that commit, gave SIGNOFF PASS for all four levels, and the
project's checks passed on each: floorplan, layout targets, the scan shift
through every chain, the four-state reset, the reset synchronizers, the
view checks and release 1.0's pin order. `signoff run --release` passed
for both ECO levels on the same layouts (run 39), with nothing open. The
changed layouts of run 38 were those of run 37 byte for byte, and the
following figures come from the sign-off of run 38. Figures that involve the SRAM macros are
estimates.

| Target | Limit | Release 1.0 + ECO | Grade + ECO |
|---|---|---|---|
| Setup at SS, func | 0 ps | +46.8 ps at 941 ps (released +46.8) | +30.3 ps at 870 ps (released +30.3) |
| Hold at FF | 0 ps | +9.6 ps (released +9.0) | +8.9 ps (released +8.9) |
| Event period, latency, truncated seeds, at `MIN_HITS` 2, 3 and 4 | 160, 400, 0 | 160, 306, 0 | 160, 306, 0 |
| Cells added, removed, moved, resized | 450, 100, 0, 0 | 404, 66, 0, 0 | 414, 66, 0, 0 |
| Nets rerouted | 2,000 | 971 | 984 |
| SLVT share of cells | 25% | 3.4% | 13.2% |
| Region density, routed | 60% | 57.1 to 59.7% | 57.9 to 59.6% |
| Static IR drop per rail | 3% | 1.35% | 1.44% |
| Power, workload | - | 44.85 mW | 47.89 mW |
| Clock skew, mean insertion delay at SS, layout target check on run 48's layouts | - | 28.8 ps, 204.5 ps | 29.4 ps, 214.4 ps |
| Router and DRC markers | 0 | 0 and 0 | 0 and 0 |

Release 1.2.1 mends the rebuild of release 1.2. The comparison of the
released and the patched netlist lists its differences within a time slice
of its own, so on a slow or loaded machine it returned 25 or 22 of the 32
points and the build stopped at the edits (run 40). The list is now
committed in `eco/min_hits/points.txt` with the digests of both netlists,
the edits are built from it, and the build stops if either netlist differs.
`make eco-points` writes the list anew from a complete comparison, and
`make eco-points-check` reports whether the committed list still covers
every point that a new comparison finds. Run 41, `make signoff` from a clean
checkout of 6cd7779, took 63 min 40 s and gave SIGNOFF PASS for all four
levels with every project check passed. Its layouts and views, and those of
run 42, which built the ECO stages again from empty folders, equal run 38's
byte for byte, so the figures above stand. Run 43 passed `signoff run
--release` for both ECO levels. Release 1.2.1 is the commit that adds these
records to 6cd7779 (`runs/min_hits.rst`, section 9).

## Release 1.3: two-slot derivative

Release 1.0's banks give one candidate a cycle, and every seed reads layer 3
first, so only four full-window seeds finish when events come back to back.
The derivative `lapidary_tf_wide` keeps the function, the ports, the pins,
the clocks and the nine macros, and doubles each bank's read width with
`fakeram7_128x64` hit memories, two slots a word. The binner keeps a 25-bit
copy of each bin's even-slot stub, so an odd slot is written in one cycle
with it as the word's lower half, and a lane forms both candidates of a read
and takes the least of its best hit and the two in its single-cycle loop.
The specification's section 13 gives the design and the cycle count, and
`runs/wide.rst` the runs. Its units are `rtl/wide/`, its layout scripts
`flow/wide/`, and every other file is shared with release 1.0.

![Floorplan of the derivative: the four bank units in one column, each bank's two memories facing across a channel, the lane field under the M7 reserve](doc/layout_wide.png)

The picture is drawn by `make picture LEVEL=lapidary_tf_wide` from the
routed block of run 47. Each bank's memories A and B face each other across
a 12 um channel that holds the bank's 64-bit read register, and the four
banks stand from north (L0) to south (L3).

The derivative's RTL is frozen with the outline of run 47. Release 1.3 is
commit fc076ab. Run 48, `make signoff` from a clean checkout of it, gave
SIGNOFF PASS for the derivative against the specification's locked limits
and the die-area goal, with the record of run 47, and every project check
passed: floorplan, layout targets, scan shift through all eight chains,
four-state reset, reset synchronizers, view checks and release 1.0's pin
order by edge, layer and sequence. `signoff run --release` passed on the same layout (run 49), with nothing open. Later commits add the records
and two CI steps and change nothing that `make signoff` builds or checks.
The layout of run 48 equals that of run 47 byte for byte, and the
following figures come from its sign-off. Figures that involve the SRAM
macros are estimates.

| Target | Limit | Release 1.0 (run 18) | Derivative (run 48) |
|---|---|---|---|
| Setup at SS, func, 941 ps | 0 ps | +46.8 ps | +41.3 ps, TNS 0 |
| Setup at SS, shift, 5 ns | 0 ps | +710.9 ps | +751.9 ps |
| Hold, every mode and corner | 0 ps | +9.0 ps (FF) | +8.2 ps (FF) |
| Event period at the stub port | 160 cycles | 160 | 160 |
| Track latency | 400 cycles | 306 | 277 (311 on the full-window set) |
| Truncated seeds in the workload | 0 | 0 | 0 |
| Full-window seeds, back to back | 10 | 4 | 10 of 10 in every event of the full-window set; 12 of 20 when more arrive |
| Full-window seeds, age deadline ending the slot | - | 7 | 17 of 30 |
| Size | 93,000 cells (planned 46,495) | 36,588 | 46,486 synthesized |
| Die area | 21,554 um2 at RTL freeze | 17,821.0 um2 | 179.388 x 120.150 um, 21,553.5 um2 |
| Utilization | 52% at the floorplan | 52.0% | 52.0% (60.9% routed) |
| SLVT share of cells | 25% | 3.4% | 7.1% |
| Region density, routed | 60% | 57.1 to 59.5% | 55.3 to 58.8% |
| Static IR drop per rail | 3% | 1.35% | 1.25% |
| Power, workload at 941 ps | - | 44.84 mW | 46.62 mW (37.03 mW in the macros) |
| Clock skew, mean insertion delay at SS, layout target check on run 48's layouts | - | 28.8 ps, 204.4 ps | 26.4 ps, 230.6 ps |
| Router and DRC markers | 0 | 0 and 0 | 0 and 0 |

The sign-off's RTL comparison passed, but 632 of its 44,052 compare points,
the lanes' candidate metrics, rest on 20,000 random cycles and not on a
proof. The derivative's views are built in `build/flow_wide/handoff/`, and
the integration notes, section 12, give what a top budgets.

## Release 1.4: MIN_HITS and spare cells on the derivative

The top needs one block with both release 1.2's `MIN_HITS` register and
release 1.3's ten full-window seeds. The derivative's RTL is frozen, so
`lapidary_tf_wide_min_hits` brings the register into its routed database by
release 1.2's method: the shared patches of `eco/min_hits/` and a patch of
the derivative's top, a committed list of 32 changed points, the cones
copied in with every released cell locked, and repair of new cells and nets
only. The same stage places 40 clusters of spare cells (two scan flops and
28 gates each) on a 28 um grid and in each lane's field, so that later
changes can be made in metal alone. The specification's section 14 gives
the change, the spare set and the targets, and `runs/wide_min_hits.rst` the
runs.

![Floorplan of release 1.4: the derivative's layout with the 40 spare clusters marked, one on each tile of a 28 um grid and one in each lane's field, none in the bank channels](doc/layout_wide_min_hits.png)

The picture is drawn by `make picture LEVEL=lapidary_tf_wide_min_hits` from
the routed block of run 52. The outline, pins, macros and released cells are
the derivative's, and the spare clusters are marked.

Release 1.4 is commit 951b2ab. Run 52 gave SIGNOFF PASS for the level with
`--record`, run 53, `make signoff` from a clean checkout of the release,
rebuilt its layout byte for byte and gave SIGNOFF PASS again with the
change's goals, and `signoff run --release` passed on the same layout (run
54). In both runs every project check passed: floorplan with the spare clusters counted per tile and per
lane, layout targets, scan shift through all eight chains and the spare
flops, four-state reset, reset synchronizers, view checks, release 1.0's pin
order by edge, layer and sequence, and the count of full-window seeds. The
following figures come from its sign-off and checks, beside the derivative's
of run 48. Figures that involve the SRAM macros are estimates.

| Target | Limit | Derivative (run 48) | Release 1.4 (run 52) |
|---|---|---|---|
| Setup at SS, func, 941 ps | 0 ps | +41.3 ps | +39.4 ps, TNS 0 |
| Setup at SS, shift, 5 ns | 0 ps | +751.9 ps | +751.5 ps |
| Hold, every mode and corner | 0 ps | +8.2 ps (FF) | +8.3 ps (FF) |
| Event period at the stub port, MIN_HITS 2, 3 and 4 | 160 cycles | 160 | 160, 160 and 160 |
| Track latency on the full-window set, MIN_HITS 2, 3 and 4 | 400 cycles | 311 | 311, 311 and 311 |
| Truncated seeds in the workload and the full-window set | 0 | 0 | 0 |
| Full-window seeds, back to back | 10 | 10 of 10 | 10 of 10 |
| Size, synthesized | 93,000 cells | 46,486 | 45,965 (the change's netlist, synthesized again) |
| Placed cells, function's and spares apart | - | 51,538 | 51,887 and 1,360 |
| Spare cells' area | - | - | 143.5 um2, 1.48% of the cell area |
| Change against the derivative: added, removed, resized, moved, nets rerouted | 1,850, 100, 0, 0, 2,000 | - | 1,775, 66, 0, 0, 1,375 |
| Die area | 21,554 um2 | 21,553.5 um2 | 21,553.5 um2 |
| SLVT share of cells | 25% | 7.1% | 7.0% |
| Region density, routed, with the spares | 60% | 55.3 to 58.8% | 56.8 to 59.8% |
| Static IR drop per rail | 3% | 1.25% | 1.25% |
| Power, workload at 941 ps | - | 46.62 mW | 46.80 mW |
| Clock skew, mean insertion delay at SS, layout target check | - | 26.4 ps, 230.6 ps | 33.6 ps, 231.1 ps |
| Router and DRC markers | 0 | 0 and 0 | 0 and 0 |

The spare flops add two to four pins to 30 clock leaves, which is where the
skew rises. The level's views, with the spare-cell list, are built in
`build/eco/min_hits_wide/lapidary_tf_wide/handoff/`, and the integration
notes, section 13, give what a top needs.

## Release 1.5: z acceptance of 320 in metal alone

The top integrates release 1.4 and keeps its base layers, so
`lapidary_tf_wide_min_hits_zwin` narrows the lanes' z acceptance `ZWIN` from
384 to 320 in the metal and via layers alone. A comparison of release 1.4's
synthesized netlist with the changed one lists the 16 acceptance registers.
Each register's test on the ten kept bits of dz is built from thirteen spare
gates of one cluster and joins the early term of its final AND gate, so the
z compare keeps its released path. Seven slow taps take a spare buffer.
Only pin connections and wires change: 455 nets, no cell added, removed,
moved or sized, fill and clock tree as released. The specification's
section 15 gives the change, the spares that each test takes and those left,
and the targets, and `runs/wide_min_hits_zwin.rst` the runs.

![Floorplan of release 1.5: release 1.4's layout with its spare clusters, the spares that the z tests took drawn dark in sixteen clusters of the lane field](doc/layout_wide_min_hits_zwin.png)

The picture is drawn by `make picture LEVEL=lapidary_tf_wide_min_hits_zwin`
from the layout of run 58. Every cell stands where release 1.4 placed it,
and the taken spares are drawn dark.

Release 1.5 is commit 5d9f6ac. Run 58 gave SIGNOFF PASS for the level with
`--record`, run 59, `make signoff` from a clean checkout of the release,
rebuilt its layout byte for byte and gave SIGNOFF PASS again with the
change's goals, and `signoff run --release` passed on the same layout (run
60). In both runs every project check passed:
floorplan with the free spares of each cluster counted against the
specification, layout targets, scan shift through all eight chains,
four-state reset, reset synchronizers, view checks, release 1.0's pin order
and the count of full-window seeds. The following figures come from run 58,
beside release 1.4's of run 52. Figures that involve the SRAM macros are
estimates.

| Target | Limit | Release 1.4 (run 52) | Release 1.5 (run 58) |
|---|---|---|---|
| Setup at SS, func, 941 ps | 0 ps | +39.4 ps | +35.7 ps, TNS 0 |
| Setup at SS, shift, 5 ns | 0 ps | +751.5 ps | +751.5 ps |
| Hold, every mode and corner | 0 ps | +8.3 ps (FF) | +8.3 ps (FF) |
| Event period at the stub port, MIN_HITS 2, 3 and 4 | 160 cycles | 160 | 160, 160 and 160 |
| Track latency on the full-window set, MIN_HITS 2, 3 and 4 | 400 cycles | 311 | 311, 311 and 311 |
| Truncated seeds in the workload and the full-window set | 0 | 0 | 0 |
| Full-window seeds, back to back | 10 | 10 of 10 | 10 of 10 (12 in each cut event) |
| Change against release 1.4: added, removed, resized, moved, nets rerouted | 0, 0, 0, 0, 700 | - | 0, 0, 0, 0, 468 |
| Base layers, placement, clock tree, pins against release 1.4 | unchanged | - | unchanged |
| Spare cells taken | - | - | 215 of 1,360 (905 gates and 80 flops left) |
| Worst endpoint behind the tapped nets, SS, extracted | - | 49.6 ps | 23.8 ps (layout tool), +35.7 ps (sign-off) |
| Die area | 21,554 um2 | 21,553.5 um2 | 21,553.5 um2 |
| SLVT share of cells | 25% | 7.0% | 7.0% |
| Region density, routed, with the spares | 60% | 56.8 to 59.8% | 56.8 to 59.8% |
| Static IR drop per rail | 3% | 1.25% | 1.25% |
| Power, workload at 941 ps | - | 46.80 mW | 46.81 mW |
| Clock skew, mean insertion delay at SS, layout target check | - | 33.6 ps, 231.1 ps | 33.8 ps, 231.1 ps |
| Slew at SS | 320 ps | 292.4 ps | 317.6 ps |
| Router and DRC markers | 0 | 0 and 0 | 0 and 0 |

The level's views, with the spare-cell list marking each spare free or with
the test that took it, are built in
`build/eco/zwin/lapidary_tf_wide/handoff/`, and the integration notes,
section 14, give what a top swaps: the metal and via masks and the views,
with the pins, pin order and base layers of release 1.4.

## Build and test

The test suite that continuous integration runs:

    make test

It runs the reference model's tests, the bench under the four-state
simulator, the function checks of sign-off (lock, design, bench, coverage and
mutants), synthesis and placement, the equivalence proof of the placed
netlist, the early sign-off on the placed DEF, the floorplan check, the scan
shift simulation, the four-state reset simulation, the reset synchronizer
check and the layout target check. For the 1.15 GHz grade it then runs the
lock, design and bench checks with the bench at 870 ps, synthesis and
placement, the early sign-off and the floorplan check. For release 1.2 it
applies the patches of `eco/min_hits/` to a copy, runs the patched model's
tests and the lock, design and bench checks of both ECO levels. For the
derivative it runs the lock, design and bench checks, the count of
full-window seeds in its over-capacity run against the specification's
bounds (`make check-capacity`), synthesis and
placement, the equivalence proof of the placed netlist, the early sign-off
on the placed DEF and the floorplan check. For release 1.4 it applies the
patches to a copy, runs the patched model's tests, the lock, design and bench
checks and the count of full-window seeds, and for release 1.5 the same on
its own copy. It closes with a count of passed and failed steps.

The whole sign-off of the seven levels, release 1.0, the grade, the MIN_HITS
change on each, the derivative, the MIN_HITS change on it and the z
acceptance change in metal on that, from a clean
checkout to GDS and the hand-off views, then the sign-off command and the
project's own checks on the final layout and its views, for every level but
release 1.0 the check of its abstract against release 1.0's pin order, and
for the derivative's levels the count of full-window seeds:

    make signoff

It builds release 1.0's layout and views first, then runs the four levels of
release 1.0's outline and the three of the derivative's side by side, each at
8 threads, with their logs in `build/signoff_logs/`.

`make signoff-level LEVEL=lapidary_tf_1150` signs off one level. An ECO
level (`LEVEL=lapidary_tf_min_hits`, `lapidary_tf_1150_min_hits` or
`lapidary_tf_wide_min_hits`) builds
its released level first and then its own stages: `make eco-source` (the
patched copy), `eco-synth`, `eco-edits` (the cones behind the committed
list of differing points), `eco-points` and `eco-points-check` (a new
comparison of the netlists, written over the committed list or held against
it), `eco-patch`, `eco-final` (the repair stage), `eco-gds` and
`eco-handoff`. The metal-only level (`LEVEL=lapidary_tf_wide_min_hits_zwin`) builds
release 1.4 and then `make metal-source`, `metal-synth`, `metal-points` and
`metal-points-check`, `metal-map` (the tests on spare cells), `metal-final`
(routing of the changed nets), `metal-gds` and `metal-handoff`
(`eco/README.rst`).

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`
(the last timing repair on the routed block), `gds`, `handoff` (each stage
reruns only when the content of its inputs changes), `make sim`, `make cases`
(regenerates the vectors in `tests/cases/` from the model), `make picture`,
`make check-views`, `make signoff-record`.

Tools needed: the machine's `signoff` command, which is the project's
sign-off; Python 3.11 with pytest; Verilator 5; KLayout's Python module for
the GDS merge and the layout picture; OpenROAD for the picture's shapes; the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`; and the team's
synthesis, layout, simulation and equivalence tools, whose versions and steps
are listed in `tools/README.rst`.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification (`plan.rst`), interface description, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file; `rtl/wide/` holds the derivative's own units |
| `tb/` | testbench, ring master, macro and clock-gate simulation models |
| `model/` | Python reference model, vector generator and its tests |
| `tests/` | vectors written by the generator, scan shift and four-state benches |
| `constraints/` | functional SDC of each grade, scan shift SDC |
| `designs/` | design descriptions of the 1.15 GHz grade, the ECO levels and the derivative |
| `flow/` | layout scripts by stage and their settings; `flow/wide/` holds the derivative's own |
| `tools/` | tool invocations, synthesis script and tool notes |
| `scripts/` | test suite and the project's own checks |
| `signoff/` | sign-off configuration of each level and the specification's locked limits of each grade |
| `eco/` | engineering changes to the released blocks: patches, layout scripts and their make rules |
| `runs/` | run table, run records and the recorded sign-off figures |
