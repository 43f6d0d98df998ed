.. ============================================================================
.. wide.rst : the two-slot derivative from RTL to sign-off
.. ============================================================================

================================
Two-Slot Derivative, Release 1.3
================================

1 Runs
======

The derivative ``lapidary_tf_wide`` doubles each bank's read width with
``fakeram7_128x64`` hit memories, two slots a word, so that ten full-window
seeds fit an event (the specification, section 13). The following table
lists its runs. Run 45 ran in a scratch folder at 4 threads, and every other
run through ``make`` at 8 threads.

===  ==================================================  ==================================
Run  What                                                Result
===  ==================================================  ==================================
44   first synthesis of the derivative's RTL             46,495 cells against about 48,000
                                                         planned
45   floorplan trials on the netlist of run 44           one bank column, routed at +30.5
                                                         ps with no router marker
46   the floorplan of run 45 through ``make``, and the   every check passed but the
     whole sign-off                                      record, which had no row
47   outline frozen, layout rebuilt, sign-off with       SIGNOFF PASS, every project check
     ``--record`` and the project's checks               passed after two fixes
48   ``make signoff`` from a clean checkout of fc076ab,  SIGNOFF PASS for all five levels,
     five levels                                         every project check passed
49   ``signoff run --release`` of the derivative on the  SIGNOFF PASS with release: true,
     layout of run 48                                    nothing open
===  ==================================================  ==================================

2 Run 44, Synthesis
===================

The RTL was written from the specification's section 13, lane first. The
lane's three-way loop and 64-bit read path were timed at SS alone before the
rest of the lane: the loop (best metric, compare, clock gate enable) met with
+422.9 ps at 941 ps, since the mutual compare of the two candidates comes
from registers outside it. The path that grew is the one behind the loop,
from a candidate's metric through the mutual compare and the select into the
gain products, -10.0 ps with ideal clocks in the lane alone.

The derivative synthesizes to 46,495 cells with the release's script and
constraints, 9,898 more than release 1.0's 36,597 (cells by unit in the
specification, section 13.6). SLVT took 7.4% of the cells, against 4.5% in
release 1.0's synthesis. With ideal clocks and wires by fanout, before any
repair, the worst ends were in the lanes:

.. code-block:: text

   WNS -132.1 ps, TNS -24,222 ps (ideal clocks, before repair)
   g_lane[1].u_search_lane.candidate_metric[8] -> product_z[8]
   u_stub_binner: -96.7 ps, 320 ends (release 1.0's occupancy counter paths,
   -108.5 ps there)

Release 1.0's synthesis showed -108.5 ps the same way and closed with +46.8
ps, so the lanes were left as written and judged at placement. No end of the
copies, the write data or the arbiter came within 100 ps of failing.

3 Run 45, the Floorplan
=======================

The released arrangement, each buffer's memories in a row at the north or
south edge, puts a bank's two read pin fields about 80 um apart with the new
macros, so no read register can stand at both. The first trial kept the
released two columns of bank units, with each bank's memories facing across
a channel. It placed at +45.8 ps with 7 gcell edges over capacity, but left a
west strip 19 um wide for about 48 um of units, so the binner spread over the
memory field. The single column of four bank units (section 13.6) meets the
sizing rule. The placement seed moved the routed estimate by more than the
choice of floorplan did, as the following table shows.

==================  ==============================
Floorplan           Setup on the global route,
                    three placement seeds (ps)
==================  ==============================
two columns         +16.7 to +43.8
one column          -7.8 to +27.9
==================  ==============================

Two fixes followed from the congestion map. Ring pins under bank 3 caused 9
of the edges over capacity, so the ring pins were confined to the west
strip's south edge. The window table's halo cut an M6 strap and left 9
M5 to M6 vias out (``PDN-0110``), so the table moves by whole M4 pitches
until its halo clears the straps. A west strip sized at 55% instead of 60%
gave 50 to 64 edges over capacity and was dropped.

The last trial placed at +34.7 ps, with one gcell edge over the router's
reduced capacity (75% of the tracks) on M6 and none short of tracks, and
went on through the clock tree (+27.9 ps, hold +10.0 ps at FF, 1,607 hold
buffers), routing (0 markers) and the last repair, which found nothing to
repair.

4 Run 46, First Sign-off
========================

Run 46 built the layout of run 45 through ``make`` at 8 threads, with the
same figures as run 45's 4 threads: +34.7 ps placed, +30.5 ps routed, hold
+7.7 ps at FF, 0 markers. The sign-off passed every check but the record,
which had no row for the level:

.. code-block:: text

   SIGNOFF FAIL lapidary_tf_wide (not signed off): 28 passed; failed: record
   slack setup/func/SS 0.041332 ns, g_lane[3].u_search_lane.candidate_metric[8]
         to g_lane[3].u_search_lane.product_curvature[5]
   slack hold/func/FF 0.008173 ns, ring_in_data[10] to u_ring_node.g_input[0].stored[10]
   ir drop/VSS 1.2513 % (at most 3)
   power total 46.62 mW on the run test=workload, mode func, corner TT

The flow's own IR estimate read 3.16% on VSS, over the limit, where the
sign-off reads 1.25%. The estimate is made at SS with default activity, as
the Power Split record, section 5, gives for release 1.0, and it puts the
lanes' power under the M7 reserve, which the M8 and M9 mesh feeds only
through M6 from the sides. The sign-off's figure is the one that the limit
is held to.

The RTL comparison passed, but its note says that 632 of 44,052 compare
points, the lanes' candidate metrics, rest on 20,000 random cycles and not on
a proof. The DRC deck ran on 47 of the die's 234 windows.

5 Run 47, Frozen Outline
========================

The outline of run 46 became the derivative's RTL freeze: 437 rows of 3,282
sites, a core of 177.228 x 117.990 um and a die of 179.388 x 120.150 um
(21,553.5 um2), written into its settings, and the sign-off configuration
gained a goal at that area. The layout built from the frozen outline equals
that of run 46 byte for byte (DEF, GDS, netlist, SPEF and every hand-off
view). Run 47 then ran ``make signoff-level`` with ``--record``, which wrote
the level's row of ``runs/signoff.csv``. The sign-off gave SIGNOFF PASS with
28 checks passed and the goals 7 of 7, with the figures of run 46. The
project's checks passed as the following table gives.

==================================  ==============================================
Check                               Result
==================================  ==============================================
floorplan and scan targets          104 of 104, the bank column items included
layout targets                      11 of 11: routed density 55.3 to 58.8%, SLVT
                                    7.1% of 51,538 cells, no signal wire on M7 in
                                    the reserve
scan shift                          8 chains, 1,994 or 1,995 flops on
                                    ``clk_core`` and 484 on ``clk_ring``, every
                                    bit out as shifted in
four-state reset                    RTL and netlist, no control output unknown
reset synchronizers                 6 of 6
hand-off views                      Liberty at SS and FF 4 of 4 each, abstract 6
                                    of 6
release 1.0's pin order             6 of 6 after two fixes, below
==================================  ==============================================

The pin order check failed twice. First, its nested make of release 1.0's
views inherited the derivative's layout folder through the environment and
ran release 1.0's floorplan with the derivative's scripts (``ORD-2013``).
Every level now names its layout folder. Second, it held the abstract's pin
centres to release 1.0's, which a larger outline cannot meet (327 ports
apart). For the derivative the check now compares each port's edge and
layer and the order of the ports along each edge, taken from the
abstract's own centres, and it fails when two ports of the order file are
swapped (``order_stub_data[3]: out of order``). The released levels still
compare centres as well.

6 Runs 48 and 49, Release 1.3
=============================

Run 48 was ``make signoff`` from a clean checkout of commit fc076ab, with an
empty build folder, at 8 threads. It took 78 min 0 s and gave SIGNOFF PASS
for all five levels:

.. code-block:: text

   SIGNOFF PASS lapidary_tf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lapidary_tf_1150: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lapidary_tf_min_hits: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lapidary_tf_1150_min_hits: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lapidary_tf_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks passed on every level: floorplan (108 of 108 on the
released levels, 104 on the others), layout targets, scan shift through all
eight chains, four-state reset, reset synchronizers, view checks and release
1.0's pin order. The four released levels rebuilt byte for byte as in run 38
(54 files: synthesized netlists, databases, DEF, GDS and every hand-off
view, the ECO edits and the shared ECO netlist), so the new make files,
synthesis script and check scripts leave them as they were. The derivative's
synthesized netlist, DEF, GDS, netlist, SPEF and hand-off views equal those
of run 47, and its record check held every figure to the row of run 47.
Run 49 ran ``signoff run --release`` of the derivative on the layout of run
48, at 8 threads, in 14 min 11 s, and gave SIGNOFF PASS with ``release:
true`` and nothing open. Commit fc076ab is therefore release 1.3. Later
commits add the records, the documents and two CI steps (the proof of the
derivative's placed netlist and ``make check-capacity``), and change nothing
that ``make signoff`` builds or checks.

7 Bench
=======

The locked testbench runs unchanged on the derivative. The level keeps
release 1.0's twelve runs with two changes (the specification, section
13.7): the full-window run becomes the workload's checks on the full-window
set, and the heavy_light run takes the over-capacity set. The following
table gives the figures of the runs that measure throughput and capacity.

===============================================  ======================================
Run                                              Result
===============================================  ======================================
``+test=workload``                               160 cycles an event, latency 277
                                                 cycles, no truncated seed
``+test=workload +set=full_windows``             160 cycles an event, latency 311
                                                 cycles, 60 of 60 tracks, no truncation
``+test=heavy_light +set=over_capacity``,        12 of 20 complete, 4 truncated tracks
20-seed events back to back
the same, ten-seed events after them             10 of 10 complete, not truncated
the same, 30 seeds alone (age deadline)          17 of 30 complete
===============================================  ======================================

The counts equal the specification's derivation (section 13.5). Release 1.0
completes 4 full-window seeds back to back and 7 at the age deadline.

The over-capacity set found a fault of release 1.0's units (design review
WD-06). The first word of the event after next clears the searched buffer's
occupancy at the edge that raises ``truncate``, so a lane in its layer 0
lookup in the next cycle read an empty window and sent its three-layer track
with ``trunc`` clear:

.. code-block:: text

   ERROR 3166000 cycle 3365: event 10 seed 22: track 4347ea3f6823303a3a00e156
         is the result after 3 layers with trunc 0
   ERROR 7217000 cycle 7669: UNDISPATCHED + TRUNC_SEEDS = 90, truncated events
         allow 91 to 91

The derivative's lane now counts a lookup in that cycle as stopping. Release
1.0's RTL fails the same run at event 10, seed 17, and keeps the fault,
because its RTL is frozen. None of the released levels' runs meets that
cycle.

Coverage reached 99.53% of lines and 99.22% of branches. The mutants caught
29 of 30 and 20 of 20 in control logic. The survivor is the one of release
1.0 (Testbench record, default draw survivor 9): a status counter's clock
gate with its test enable inverted, which no bench on the RTL can see.

8 Not Checked
=============

- The over-capacity run allows truncation, so the testbench would not fail
  if a ten-seed event after an over-capacity event were cut. ``make
  check-capacity`` reads the run's log and fails when a ten-seed event of
  the set is cut, or when an event cut by the event after next completes
  fewer than 11 full-window seeds or one cut by the age deadline fewer than
  16, the specification's bounds for any queue drain (section 13.5). It
  failed on a log changed to cut event 13 and to leave event 15 ten seeds,
  and passes on the run (12, 12 and 17 complete, no ten-seed event cut). It
  runs in CI, not in ``make signoff``.
- No run puts 40% of an event's stubs in one layer, the failing case of
  WD-03, and no run has a cut event of 28 or more seeds ahead of a ten-seed
  event (WD-07).
- The RTL comparison rests on random cycles for 632 compare points of the
  lanes' candidate metrics.
- The sign-off's DRC deck reads 47 of the die's 234 windows a run.

  After release 1.3 the derivative's runs took the layer-share set and a cut
  event of 32 seeds, ``make check-capacity`` joined ``make signoff``, and
  seven more DRC draws passed on the derivative's final layout (record of
  release 1.4, sections 5 and 7). The tables above give the sets as they were
  in runs 44 to 49.

- Timing and power of the SRAM macros rest on their typical-only views with
  10% derates, so those figures are estimates. The Liberty area of
  ``fakeram7_128x64`` is 344 um2 and its LEF 361 um2; the floorplan uses the
  LEF.
