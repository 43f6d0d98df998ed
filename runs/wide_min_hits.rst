.. ============================================================================
.. wide_min_hits.rst : MIN_HITS and spare cells on the derivative
.. ============================================================================

=================================================
Minimum Inner Hits and Spare Cells, Release 1.4
=================================================

1 Runs
======

The level ``lapidary_tf_wide_min_hits`` brings release 1.2's ``MIN_HITS``
register into the routed database of the two-slot derivative and places 40
clusters of spare cells in the same change (the specification, section 14).
The following table lists its runs. Run 50 ran the change's stage script by
hand in a scratch folder, and every other run went through ``make`` or the
sign-off command, all at 8 threads.

===  ==================================================  ==================================
Run  What                                                Result
===  ==================================================  ==================================
50   the change's stage on the derivative's routed       735 nets routed, no router marker,
     database without spares (21193bb)                   +29.0 ps setup, +2.6 ps hold at FF
51   the whole change with spares through ``make``,      ten checks could not read the final
     and the whole sign-off (38fac31)                    netlist: tie nets named as their
                                                         cells
52   tie nets renamed, layout rebuilt, sign-off with     SIGNOFF PASS, every project check
     ``--record`` (a20392d)                              passed
53   ``make signoff`` from a clean checkout of 951b2ab,  SIGNOFF PASS for all six levels,
     six levels                                          every project check passed
54   ``signoff run --release`` of the new level on the   SIGNOFF PASS with release: true,
     layout of run 53                                    nothing open
===  ==================================================  ==================================

2 Run 50, the Change without Spares
===================================

The patched copy of the derivative's sources was synthesized with the
derivative's script and constraints. The comparison with the derivative's
synthesized netlist listed the same 32 pins as release 1.2's change (25
points, 12 of them new registers) in 4.8 s at 8 threads, with a diagnosis
that decided every point, and the list was committed with both digests
(``eco/min_hits/wide/points.txt``). The cones hold 386 gates and 398 new
nets behind 234 cone inputs.

The stage script of release 1.2 ran on the derivative's routed database
with the derivative's view set-up and no spares, in a scratch folder:

.. code-block:: text

   eco: released  setup at ss 30.5 ps, hold at ff 7.7 ps, at ss 16.3 ps
   eco: 3 released nets behind output ports get a buffer for their new loads
   eco: 386 gates and 12 registers added, 66 dead gates removed
   eco: new cells legalized, the farthest 14.6 um from its start
   eco: 735 nets routed again or for the first time
   eco: 0 markers after detailed routing
   eco: patched   setup at ss 29.0 ps, hold at ff 2.6 ps, at ss 16.2 ps

The new registers took clock nets 0.5 to 11.1 um away. The cones therefore
fit the derivative as they fit release 1.0, and the stage was kept as it
was, with a hook for the spare-cell script before the chain lists are
written. With the stage set-up taken from the level's flow folder, both
release 1.2 levels rebuilt byte for byte (patched and final databases, DEF,
netlist, SPEF, GDS and views).

3 Run 51, Spare Cells
=====================

The spare script places one cluster of 34 cells at each tile of a 28 um grid
that has free rows outside the bank channels, and one in each lane's field
(the specification, section 14.3). It found the sites by query and placed
every cell without a move at legalization:

.. code-block:: text

   spares: a cluster is 34 cells with 4 tie cells for 62 inputs, 3.59 um2
   spares: grid of 7 x 5 tiles of 25.3 x 23.6 um, 32 with room for a cluster,
           none in c2r0 (0.0 um2), c2r2 (0.0 um2), c2r4 (0.0 um2)
   spares: 40 clusters placed (32 on the grid, 8 in lane fields), 1360 cells,
           143.5 um2, 1.48% of 9702.6 um2 of cells
   spares:   region memory 59.80% with the spares
   spares: every row point within 18.1 um of a cluster, bank channels within 32.4 um
   spares: flops on 30 ungated leaves, the farthest 25.4 um from its leaf
   spares: core chains 2006 to 2007 flops, 0.05% apart, limit 5%
   eco: 1019 nets routed again or for the first time
   eco: 0 markers after detailed routing
   eco: patched   setup at ss 28.6 ps, hold at ff -3.8 ps, at ss 14.3 ps
   repair: 14 cells added, sized or moved, 27 nets routed again
   repair: final     setup at ss 28.6 ps, hold at ff 7.7 ps, at ss 16.3 ps

The plan asked for about 2% of the cell area. A cluster of that size (about
4.85 um2) would take the memory field, which holds seven clusters, past its
60% density, so the set stopped at 1.48%. A leaf takes at most two clusters:
with the nearest leaf alone, eight spare flops hung on one leaf, and with one
cluster a leaf the farthest flop stood 78.9 um from its leaf. The hold miss
after patching sits on the spare flops' scan links, and the repair stage
mended it with 13 hold buffers on those new nets.

The sign-off then failed ten checks that read the final netlist:

.. code-block:: text

   ERROR equiv   error run: yosys exited with 1: .../final.v:149634: ERROR: Cannot
                 add cell `\spare_c0r0_tie0' because a signal with the same name
                 was already created at .../final.v:28514.7-28514.22!
   FAIL  parasitics  fail SS: 160 of 54912 loaded nets have no or partial
                 parasitics (unrouted or open?): spare_c0r0_tie0, ...

Each tie net had taken its tie cell's name, which a Verilog module cannot hold
twice. The tie nets are now ``spare_<cluster>_low<n>``.

4 Run 52, Sign-off
==================

With the nets renamed, the layout was rebuilt through ``make`` and signed
off with ``--record``. Every check passed:

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
           note: compared only with scan_en = 0
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 66 changes
           note: clock_tree: frozen.except allows 92 changes
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS lapidary_tf_wide_min_hits: 29 passed; not applicable: antenna,
           rebuilt, levels, faults, record

The following table gives the sign-off's comparison with the derivative's
routed database against the specification's targets, section 14.4.

===============  =======  ========
Figure           Target   Run 52
===============  =======  ========
cells added      1,850    1,775
cells removed    100      66
cells resized    0        0
cells moved      0        0
nets rerouted    2,000    1,375
===============  =======  ========

The 1,775 added cells are the 386 copied gates, the 12 registers, three
buffers for port nets, the 1,360 spare cells and 14 cells of the repair
stage. The clock tree's 92 exceptions are the 12 new registers and the 80
spare flops.

The structure check found no constant output among the spares, since their
outputs have no net. A named entry for them (``[[allow]]`` of
``constant_output`` for ``spare_*``) was tried on this layout and failed the
check, because it matched no finding:

.. code-block:: text

   fail listed: 1 [[allow]] names that match no finding: constant_output spare_*

The configuration therefore holds no such entry, and the hand-off's spare-cell
list names every spare.

The following table gives the figures before and after the change. The
derivative's come from the sign-off of run 48 and its layout, the change's
from run 52. Clock figures are the sign-off's (latency and skew at SS) and
the layout target check's (mean insertion delay and skew, as the integration
notes define them).

=======================================  ==============  ==============
Figure                                   Run 48          Run 52
=======================================  ==============  ==============
setup at SS, func                        +41.3 ps        +39.4 ps
setup at SS, shift                       +751.9 ps       +751.5 ps
hold at FF                               +8.2 ps         +8.3 ps
hold at SS                               +14.2 ps        +14.9 ps
sign-off clock latency, skew at SS       228.8, 26.9 ps  229.3, 32.3 ps
port registers off the mean              11.7 ps         17.4 ps
``clk_core`` mean insertion, skew, SS    230.6, 26.4 ps  231.1, 33.6 ps
``clk_core`` mean insertion, skew, FF    136.4, 19.1 ps  136.7, 22.4 ps
``clk_ring`` mean insertion, skew, SS    112.5, 9.3 ps   114.2, 9.6 ps
static IR drop, worst rail               8.76 mV, 1.25%  8.76 mV, 1.25%
power at the workload, TT                46.62 mW        46.80 mW
region density, routed                   55.3 to 58.8%   56.8 to 59.8%
SLVT share                               7.1%            7.0%
placed cells, function's                 51,538          51,887
placed cells, spares                     -               1,360
registers (sign-off's count)             14,478          14,490
cell area                                9,669.7 um2     9,847.1 um2
timed endpoints                          60,524          60,732
=======================================  ==============  ==============

The spare flops are clocked but their data is tied, so the sign-off's
register count takes only the 12 new registers. The skew rises by 7.2 ps at
SS because the spare flops load 30 leaves with two to four more pins. The
port registers stay within
18.1 ps of the mean, against the sign-off's 47.1 ps.

The bench passed its 16 items on RTL and 24 on the synthesized and final
netlists. Coverage was 99.54% of lines and 99.25% of branches, the same
misses as the derivative's. Mutants: 29 of 30 and 20 of 20 in control logic;
the survivor is the counter clock gate's test enable, which survives release
1.0 and 1.2 too. The full-window set gave 160 cycles an event, latency 311
and no truncated seed at ``MIN_HITS`` 2, 3 and 4, and the workload 160 and
277 at 3 and 4.

5 The Derivative's New Cases
============================

Two cases of the derivative's review had no run. They were added to the
derivative's own runs, so both derivative levels run them.

*Layer share (WD-03).* The workload's run on the derivative now takes the
layer-share set: the six events of the full-window set, then four events of
ten seeds that each put 128 of their 320 stubs in one layer, layer 0 to 3 in
turn, the case in which read-modify-write would have needed 182 to 186 macro
cycles (by the model's bin counts, not simulated). The set's generator
draws an event again when a layer queue would hold more than eight stubs,
which never happened (the highest count was 6). The run held the workload's
checks on RTL:

.. code-block:: text

   event period: mean 160.00 cycles, 9 of 9 admissions at exactly 160, longest 160
   largest latency 311 cycles, stub port stalled 0 cycles within events
   FIGURE workload_truncated_seeds 0

*Cut event (WD-07).* The over-capacity set gained an event of 32 full-window
seeds and two ten-seed events after it, ahead of its last event. The
specification's section 13.5 now derives the outcome for a cut event of N
seeds at every queue drain: from 29 to 35 the next ten-seed event completes
exactly nine seeds and sends one truncated track, and the one after it
completes. ``make check-capacity`` holds the run to that, and now runs in
``make signoff`` for both derivative levels as well as in CI:

.. code-block:: text

   event 18  32 seeds  cut 334 cycles after its first stub word, 12 complete, at least 11 required  ok
   event 19  10 seeds  after a cut event of 32: cut 328 cycles after its first stub word,
             9 complete, 1 truncated, 0 missing, exactly 9, 1 and 0 required  ok
   event 20  10 seeds  not truncated
   capacity_check.py: 10 full-window events, 0 failed

The check failed on logs edited to show the other outcome (event 19 not
truncated, or 8 complete and 2 truncated), on one with event 17 cut ahead of
the cut event, and on one that broke the older bounds. The case is 32 seeds,
so the edge at 28, where the outcome depends on the queue drain, is derived
but not run.

6 Runs 53 and 54, Release 1.4
=============================

Run 53 was ``make signoff`` from a clean checkout of 951b2ab with an empty
build folder at 8 threads. It built release 1.0's layout and views first and
then ran the four levels of release 1.0's outline and the two of the
derivative side by side, and took 91 min 23 s with exit 0, beside the DRC
draws of section 7:

.. code-block:: text

   == lapidary_tf passed
   == lapidary_tf_min_hits passed
   == lapidary_tf_1150 passed
   == lapidary_tf_1150_min_hits passed
   == lapidary_tf_wide passed
   == lapidary_tf_wide_min_hits passed
   SIGNOFF PASS lapidary_tf_wide_min_hits: 30 passed; not applicable: antenna,
           rebuilt, levels, faults

Every level gave SIGNOFF PASS (29 or 30 checks, the change levels with the
record and their goals) and passed every project check, and both derivative
levels passed ``make check-capacity``. The five released levels rebuilt byte
for byte as in run 48, 84 files: synthesized netlists, every layout stage's
database of both grades and the derivative, final DEF, netlist, SPEF and
GDS, every hand-off view, the change's edits and databases of both grades,
and the shared netlist of release 1.2's change. Release 1.4's 19 files
(netlist, edits, patched, final and unfilled databases, DEF, netlist, SPEF,
GDS, every hand-off view with the spare-cell list, and the chain lists) equal
those of run 52 and of a build of the change's stages from an empty folder on
the same released database, so the change builds byte for byte.

Run 54 was ``signoff run signoff/lapidary_tf_wide_min_hits.toml --release``
on run 53's layout, at 8 threads. It passed with nothing open in 25 min 3 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1262 s
   SIGNOFF PASS lapidary_tf_wide_min_hits: 30 passed; not applicable: antenna,
           rebuilt, levels, faults

and its report carries ``release: true``. Continuous integration, ``.ci/run``
on a clean clone of f107ea7 with an empty home folder, passed 29 of 29
steps in 19 min 13 s beside run 54. Commit f107ea7 adds the layout picture
and a record to release 1.4 and changes nothing that ``make signoff`` builds
or checks.

7 More DRC Draws
================

The sign-off's DRC deck reads 47 of the derivative's 234 windows of 10 um in
one run, drawn by a seed, and release 1.3 had been read on the default draw
alone. More draws ran with ``--only drc --seed`` at 4 threads: seeds 17 to
23 on the derivative's final layout (run 48's, equal to run 53's), and seeds
17 to 20 on release 1.4's (run 52's, equal to run 53's). The following table
gives them.

=======================  ============  ===================================
Layout                   Seeds         Result
=======================  ============  ===================================
derivative               17 to 23      7 of 7 passed, 601 to 936 s each
release 1.4              17 to 20      4 of 4 passed, 753 to 999 s each
=======================  ============  ===================================

Each passed draw reported no marker outside the rules that stock blocks
break too (71,430 to 77,789 such markers a draw on the derivative, 72,682 to
76,652 on release 1.4). The
draws may overlap, and which windows each read was not read out, so the
share of the die that the deck has seen is not known.

8 Clock Figures
===============

The layout target check had printed a ``clk_core`` insertion delay of
222.7 ps mean and a skew of 44.1 ps at SS on release 1.0's final layout,
from the latest arrival with the SRAM clock pins counted, while the README
and the integration notes gave 203.4 and 28.4 ps from an older record. The
check now takes each register's rise arrival midway between its early and
late arrival under the constraints' derates, on the level's final SPEF, at
SS and FF, with the SRAM clock pins apart, and the integration notes
(section 5.1) state that definition once. On run 48's layouts it gave
204.4 ps and 28.8 ps for release 1.0, and every level's figures in the
README and the integration notes are now the check's. Its means lie 0.9 to
1.8 ps above the sign-off's clock latency, which extracts its own
parasitics.

The timing-class and hold summaries of the sign-off's reports now share one
reader. Both scripts gave the same output and exit code as before on 24
facts files of the sign-off, 11 broken files, a missing file and their
option variants (150 runs).

9 Not Checked
=============

- The spare set is 1.48% of the cell area, not the plan's about 2%, because
  the memory field's density bounds it (section 3).
- The bank channels hold no spare, so their points lie up to 32.4 um from a
  cluster, and lanes 1, 5 and 6 hold only their own cluster.
- The hand-off constraints take the ``clk_ring`` register nearest the mean
  arrival as the ring budgets' reference, which is now a spare flop
  (``spare_c3r0_flop0``).
- The stage script moves a chain's ``scan_out`` net onto a new register's
  output when that register lands after the chain's last flop, which would
  leave the port without its buffer. No new register landed there, and the
  spare flops keep the tail's connection to the port.
- The bench never saw 2 returned during a core reset or the held value in
  the first ring cycle after a ring reset, outcomes that the interface
  allows. The mutant survivor of release 1.0 stays.
- The layer-share set's read-modify-write comparison rests on arithmetic;
  the over-capacity set runs the cut event with 32 seeds, not at the edge
  of 28.
- The RTL comparison rests on random cycles for 632 compare points of the
  lanes' candidate metrics, as in release 1.3.
- Timing and power of the SRAM macros rest on their typical-only views with
  10% derates, so those figures are estimates.
