.. ============================================================================
.. speed_grade.rst : the 1.15 GHz grade from release 1.0 to sign-off
.. ============================================================================

====================
Speed Grade, 870 ps
====================

1 Runs
======

The grade ``lapidary_tf_1150`` closes the RTL of release 1.0 with
``clk_core`` at 870 ps, every other limit unchanged (the specification,
section 11). The following table lists the runs of this record. Run 20 used
4 threads in OpenROAD's timer, and every other run 8 threads in the
project's flow and the sign-off.

===  ===================================================  ==========================
Run  What                                                 Result
===  ===================================================  ==========================
20   release 1.0's routed block (run 18) timed at 870 ps  WNS -24.2 ps, 115 ends
                                                          below zero
21   synthesis at 870 ps, release 1.0's flow and          every sign-off check passed
     settings                                             but the record, which had
                                                          no row
22   sign-off with ``--record`` on the layout of run 21   the grade's first row
23   ``make signoff`` from a clean checkout of c58e5f9    release 1.0 rebuilt byte for
                                                          byte and passed; the grade
                                                          passed the sign-off and
                                                          failed two project checks
24   run 21 with placement at 55% density                 west strip and east strip
                                                          over 60% once routed
25   synthesis against release 1.0's constraints, layout  every project check passed
     at 870 ps
26   sign-off with ``--record`` on the layout of run 25   SIGNOFF PASS, the grade's
                                                          row renewed
27   ``make signoff`` from a clean checkout of 5003b10    SIGNOFF PASS for both
                                                          levels, every project
                                                          check passed on both
28   ``signoff run --release`` of release 1.0 on the      SIGNOFF PASS, nothing
     layout of run 27                                     open
29   ``signoff run --release`` of the grade on the        SIGNOFF PASS, nothing
     layout of run 27                                     open
===  ===================================================  ==========================

2 Release 1.0 at 870 ps
=======================

Run 20 read the final layout of run 18 with the sign-off's SS parasitics and
the grade's functional constraints, clocks propagated, in OpenROAD's timer. It
gave a WNS of -24.2 ps and a TNS of -1,116.0 ps. The sign-off's own timing
facts of run 18, moved by the 71 ps that the period loses, give the same
worst end and the same 115 ends below zero, 112 of them in the lanes. The
following table gives the classes with the least slack, by start and end
register, as ``scripts/setup_classes.py --period-shift-ps -71 --below-ps 0``
printed them.

.. code-block:: text

   sta.tsv: 22131 setup ends, worst -24.2 ps, 115 below 0 ps, clk_core slack shifted by -71 ps
     worst  ends below  start -> end
     -24.2    56    12  g_lane[*].u_search_lane.layer_gain -> g_lane[*].u_search_lane.product_tangent
     -21.8    57     8  g_lane[*].u_search_lane.layer_gain -> g_lane[*].u_search_lane.product_curvature
     -21.5    67    12  g_lane[*].u_search_lane.layer_gain -> g_lane[*].u_search_lane.product_z
     -21.0    72    16  g_lane[*].u_search_lane.layer_gain -> g_lane[*].u_search_lane.product_phi
     -20.8    84    25  g_lane[*].u_search_lane.layer -> g_lane[*].u_search_lane.window_low_clipped
     -18.9    32     3  u_stub_binner.skid_count -> u_stub_binner.g_queue[*].g_entry[*].u_clock_gate.u_cell
     -14.3     8     1  g_lane[*].u_search_lane.predicted_phi -> g_lane[*].u_search_lane.candidate_metric
     -12.4    84    16  g_lane[*].u_search_lane.layer -> g_lane[*].u_search_lane.window_high_clipped

Nine more classes in the lanes fail by 12.2 ps or less. The worst path of
each class shows the cause.

- ``layer_gain`` to ``product_tangent`` (-24.2 ps). The launching flop hangs
  below the lane's window clock gate and the capturing flop below the
  best-hit gate, and their branches part near the root. Under the 5% derate
  the launch is timed late at 223.3 ps and the capture early at 179.5 ps,
  43.8 ps apart, of which 13.8 ps comes back as reconvergence credit, while
  their mean arrivals differ by only 7.6 ps. ``layer_gain[2]`` is an LVT ``SDFHx2`` with
  a fan-out of 16 and a slew of 85 ps, and takes 103 ps. Four LVT gates of
  gain decode follow, then a carry chain of 8 full adders (``FAx1``, LVT),
  3 majority gates and two SLVT inverters, 813 ps from clock to D.
- ``layer`` to ``window_low_clipped`` (-20.8 ps, lane 3). The layer
  register, an SLVT ``SDFHx4``, reaches 30 loads through two repair
  inverters and an AND, ahead of a chain of 9 full adders. Launch and
  capture stand 51.9 ps apart under the derate, 13.2 ps by their mean
  arrivals, for the same reason.
- ``skid_count`` to the write-queue clock gates (-18.9 ps). The gate is
  clocked early in the tree (133.4 ps against 222.7 ps at the launching
  flop) and asks 84.4 ps of setup, so the flop and 22 gates of enable logic
  have 683 ps.
- ``predicted_phi`` to ``candidate_metric`` (-14.3 ps). ``predicted_phi[0]``
  is an LVT ``SDFHx1`` with 9 fF of load, 112.7 ps from clock to output with
  a slew of 121 ps, ahead of a chain of 14 full adders.

3 Plan
======

The paths suggested five changes. Each was judged before the first run by
what it would cost and by how much of the missing 24.2 ps it could give.

- Synthesis at 870 ps. The release was synthesized against 941 ps, and its
  synthesis left the gain decode and most of the adders in LVT while SLVT was
  offered. The synthesis script reads its clock from the constraints, so the
  grade's constraints alone retarget it. It costs nothing in the flow and
  acts on every class, so it came first.
- The adder structure of the products. The ripple chains are synthesis's
  mapping of the RTL's products, and the RTL is fixed for the grade. A
  faster mapping would be a synthesis setting. It was held back until
  synthesis at 870 ps had been judged.
- Vt on the critical cones within the 25% cap. Timing repair already offers
  LVT and SLVT in every stage, and run 18 used 3.4% SLVT, so the cap leaves
  room. Repair acts only where the placed paths miss, which a new period
  provides without any setting.
- Placement of the lanes and their clock gates. On the worst lane paths
  the derate puts 44 to 52 ps between launch and capture, because the
  launching and capturing flops hang below different clock gates whose
  branches part near the root. A common branch lower in the tree would save
  part of it. Moving the gates or balancing the gated branches
  is a change to the clock tree stage and was held back.
- The clock-gate enables. Their early clock and 84 ps setup take about
  170 ps of the period. A change would touch the tree or the register
  groups and was held back.

4 Run 21, Synthesis at 870 ps
=============================

Run 21 synthesized the released RTL with the grade's constraints and took it
through release 1.0's layout scripts and settings, unchanged, to GDS and the
hand-off views, in the working tree of commit c46851f with the grade's
constraints added. Synthesis gave 36,834 cells besides the macros, against
36,588 at 941 ps,
with 2,115 SLVT cells against 1,649 and 455 of its 1,929 full adders in SLVT
against 281 of 1,977. The following table gives the flow's own figures
stage by stage against those of run 18. Setup is at SS on the flow's own
estimates or extraction, and the utilization counts cells, taps and macros.

==========================  ======================  ======================
Stage figure                Run 18, 941 ps          Run 21, 870 ps
==========================  ======================  ======================
placed setup                +35.6 ps                +32.6 ps
placed hold at FF, no tree  -13.5 ps                -9.9 ps
placed SLVT share           3.6%                    6.8%
clock tree setup, hold FF   +26.3 ps, +9.9 ps       +25.4 ps, +10.0 ps
global route setup          -4.3 ps                 -8.5 ps, TNS -18.7 ps
after repair                +31.3 ps                +15.0 ps
extracted, final            +39.4 ps, hold +9.8 ps  +20.2 ps, hold +9.9 ps
global route overflow       54 gcell edges          111 gcell edges
router markers              0                       0
final SLVT share            3.4%                    11.3%
utilization                 60.6%                   61.1%
flow's drop estimate, VSS   2.04%                   3.09%
==========================  ======================  ======================

The flow's drop figure is an estimate at SS with the timer's default
activity, so it rises with the SS leakage of the added SLVT cells and with
the clock. The sign-off's drop, on the workload's power, was 1.44%. The
flow's clock report counts 10,083 ``clk_core`` sinks at every stage, which
are the 10,074 registers and the 9 SRAMs. The figures of the clock trees in
this record come from the sign-off instead.

The sign-off of the grade on this layout passed every check but the record:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 314 s
   PASS  clocks       16 of 16 items passed, 658 s
   PASS  ir           2 of 2 items passed, 926 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lapidary_tf_1150: run once with --record, and commit it
   SIGNOFF FAIL lapidary_tf_1150 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

It took 15 min 33 s at 8 threads. The bench ran at 870 ps with the figures
of release 1.0 (160 cycles an event, 306 cycles of latency, no truncated
seed), and every class of run 20 closed. The following rows of the
script's listing, the worst six and then the classes of section 2, show it.

.. code-block:: text

     worst  ends below  start -> end
      26.0    46     5  g_lane[*].u_search_lane.layer_gain -> g_lane[*].u_search_lane.product_z
      29.1     3     3  g_lane[*].u_search_lane.fit_curvature -> g_lane[*].u_search_lane.window_empty
      29.7    30     4  g_lane[*].u_search_lane.candidate_z -> g_lane[*].u_search_lane.product_z
      30.1    62     8  g_lane[*].u_search_lane.layer_gain -> g_lane[*].u_search_lane.product_phi
      30.3    22     6  g_lane[*].u_search_lane.candidate_z -> g_lane[*].u_search_lane.product_tangent
      31.0    36    10  g_lane[*].u_search_lane.layer_gain -> g_lane[*].u_search_lane.product_tangent
      31.7    30     8  g_lane[*].u_search_lane.layer_gain -> g_lane[*].u_search_lane.product_curvature
      33.7    71    49  g_lane[*].u_search_lane.layer -> g_lane[*].u_search_lane.window_low_clipped
      49.3    84    58  g_lane[*].u_search_lane.layer -> g_lane[*].u_search_lane.window_high_clipped
      54.1     7     2  g_lane[*].u_search_lane.predicted_phi -> g_lane[*].u_search_lane.candidate_metric
      59.8    32     6  u_stub_binner.skid_read_pointer -> u_stub_binner.g_queue[*].g_entry[*].u_clock_gate.u_cell

Here ``below`` counts ends under 71 ps at 870 ps. The worst path,
``layer_gain[8]`` to ``product_z[7]`` in lane 7, still has launch and
capture 39.5 ps apart under the derate, but its flop is now an SLVT
``SDFHx2`` (70 ps from clock to output) and its gain decode is SLVT, so it
takes 764 ps from clock to D. The worst path of run 20, in lane 1, took
813 ps. The write-queue gate enables of the stub binner now
start at the skid buffer's read pointer, as synthesis restructured them, and
keep 59.8 ps.

Since one run closed every class, the other four changes of section 3 were
not needed for timing.

5 Run 23, Both Levels from a Clean Checkout
===========================================

Run 23 was ``make signoff`` from a clean checkout of commit c58e5f9 with an
empty build folder, both levels in 34 min 22 s. Release 1.0 came out byte
for byte as in run 18 (synthesized netlist, DEF, GDS, hand-off netlist,
abstract and both Liberty views), with every recorded figure equal, SIGNOFF
PASS and every project check passed, and ``signoff run --release`` on its
layout passed as well. The grade's layout equalled that of run 21, and its
sign-off gave SIGNOFF PASS with the record check passed against run 22's
row. Two of the project's checks failed on it:

.. code-block:: text

   FAIL density: west 62.5% of 2772.6 um2 of rows, limit 60%
   check_targets: exit 1, 10 passed, 1 failed
   FAIL 3069 test enables not driven by scan_en, such as g_lane[0].u_search_lane.best_metric[7]$_DFF_P_/SE (net net113 is driven by CKINVDCx16_ASAP7_75t_L rebuffer113/Y)

The second is a fault of the scan check. Repair had put an inverter pair
into the ``scan_en`` tree, one of them a ``CKINVDCx16``, and the check traced
only cells whose names begin with ``BUF``, ``HB`` or ``INV``. It now takes
``CKINV`` cells as inverters too. On the hand-off netlist of run 23 it then
traced every chain and every test enable, and the shift simulation returned
every bit of all eight chains as expected. With that ``CKINVDCx16`` replaced
by a ``BUFx16f`` in a copy of the netlist, so that the enable arrived
inverted, it failed:

.. code-block:: text

   FAIL 3037 test enables not driven by scan_en, such as g_lane[0].u_search_lane.best_metric[7]$_DFF_P_/SE (scan_en, 1 inversions)

6 West Strip Density
====================

The layout target check holds every region to the specification's 60%
density on the routed block. The following table gives the cell area whose
centre lies in the west strip (2,772.6 um2 of rows, x from 1.08 to 26.95 um),
read from the placed and final DEFs of each run, by the names that the flow
gives new cells and by unit. Taps and fillers are left out.

===========================  ===========  ===========  ===========
Cells in the west strip      Run 18       Run 21       Run 25
(um2)                        941 ps       870 ps       870 ps,
                                                       release 1.0's
                                                       netlist
===========================  ===========  ===========  ===========
placed, stub binner          1,314.7      814.7        1,321.4
placed, seed queue           18.9         424.3        18.8
placed, design cells         1,426.2      1,516.6      1,432.5
placed, all                  1,484.0      1,555.2      1,493.3
routed, design cells         1,434.5      1,551.9      1,445.0
routed, clock buffers        38.3         55.8         43.3
routed, hold buffers         67.3         69.8         75.6
routed, all                  1,604.8      1,732.1      1,640.5
===========================  ===========  ===========  ===========

With the netlist synthesized at 870 ps, placement arranged the units
differently. The stub binner's own area did not change (1,839.1 um2
synthesized against 1,839.4), but a third of it moved out of the strip,
while 424 um2 of the seed queue, and more of the ring node and event
control, moved in. The strip held 90 um2 more of design cells, and the tree
and repair after placement added 177 um2 there, against 121 um2 in run 18.
Of the difference, 17.5 um2 are clock buffers and 27 um2 resized design
cells. Why placement took the seed queue west with this netlist was not
found. Across
the block the cells of run 21 filled 59.4% of the rows once routed, against
58.8% in run 18, so the limit leaves little room for an uneven spread.

Run 24 kept synthesis at 870 ps and lowered the placement density from 60%
to 55%, so that placement would leave room in the strip for the tree and
repair. Placement came out nearly even again, at 56 to 57% in every region
by the flow's own report, and the strip still gained 4.8 points after it.
That report, which reads 0.3 to 1.5 points above the check, gave once
routed:

.. code-block:: text

   density: west    61.4% (1702.3 of 2772.6 um2)
   density: memory  58.1% (2424.4 of 4172.9 um2)
   density: lane    59.6% (2698.5 of 4526.4 um2)
   density: east    60.7% (724.4 of 1192.4 um2)

Its setup was +20.6 ps extracted and its hold at FF +9.4 ps. The change was
dropped, because the cells had to be fewer in the strip, not spread wider.

7 Run 25, Release 1.0's Netlist at 870 ps
=========================================

Run 25 synthesized against release 1.0's constraints, which gives release
1.0's netlist bit for bit, and took it through placement, the clock tree,
routing and the last repair against the grade's 870 ps with release 1.0's
settings. Repair at placement reached 870 ps on that netlist with SLVT
swaps and sizing (8.6% SLVT when placed), placement arranged the units as
in run 18, and the design cells placed in the west strip stayed within
7 um2 of run 18's. The following table gives the
flow's own figures against those of run 21.

==========================  ======================  ======================
Stage figure                Run 21                  Run 25
==========================  ======================  ======================
placed setup                +32.6 ps                +34.4 ps
placed hold at FF, no tree  -9.9 ps                 -11.6 ps
placed SLVT share           6.8%                    8.6%
clock tree setup, hold FF   +25.4 ps, +10.0 ps      +22.9 ps, +10.0 ps
global route setup          -8.5 ps, TNS -18.7 ps   -16.8 ps, TNS -93.0 ps
after repair                +15.0 ps                +16.6 ps
extracted, final            +20.2 ps, hold +9.9 ps  +24.3 ps, hold +9.8 ps
global route overflow       111 gcell edges         106 gcell edges
router markers              0                       0
final SLVT share            11.3%                   13.3%
utilization                 61.1%                   60.5%
flow's drop estimate, VSS   3.09%                   2.37%
==========================  ======================  ======================

The layout target check passed with the west strip at 59.2%, the memory
field at 58.0%, the lane field at 59.4% and the east strip at 57.9%, and
every other project check passed on the same layout: floorplan 108 of 108,
the scan shift of all eight chains, the four-state reset, the reset
synchronizers 6 of 6, the view checks 3 of 3 and the pin order against
release 1.0, 6 of 6. Run 26, the sign-off with ``--record`` on this layout,
gave SIGNOFF PASS (section 10). The grade therefore keeps release 1.0's
netlist and layout settings, and only its constraints and the period that
repair works to differ.

8 Release 1.0 and the Grade
===========================

The following table compares the sign-off of release 1.0 in run 18 with
those of the grade in run 21 (synthesis at 870 ps) and run 26 (release
1.0's netlist, the grade as released). All three layouts have the same
outline and pins.

=================================  ===============  ===============  ===============
Figure                             Release 1.0,     Grade, run 21    Grade, run 26
                                   run 18
=================================  ===============  ===============  ===============
``clk_core`` period                941 ps           870 ps           870 ps
setup, func, SS                    +46.8 ps         +26.0 ps         +30.3 ps
setup, func, TT / FF               +223.6 /         +138.7 /         +157.4 /
                                   +275.8 ps        +189.1 ps        +207.3 ps
setup, shift, SS                   +710.9 ps        +753.7 ps        +707.7 ps
hold, FF                           +9.0 ps          +6.4 ps          +8.9 ps
hold, SS / TT                      +26.9 / +16.4    +23.5 / +15.1    +26.6 / +15.8
                                   ps               ps               ps
SLVT share of cells                3.4%             11.3%            13.3%
cells synthesized                  36,588           36,834           36,588
cells placed, taps and fill out    41,608           42,146           41,185
buffers: hold, clock, repair,      2,489, 807,      2,356, 875,      1,926, 830,
slew repair                        789, 23          1,067, 131       1,000, 25
cell area                          7,449.8 um2      7,527.2 um2      7,436.9 um2
utilization, routed                60.6%            61.1%            60.5%
``clk_core`` insertion at SS       203.4 ps         215.9 ps         213.2 ps
``clk_core`` skew at SS            28.4 ps          40.6 ps          29.5 ps
port registers off the mean, SS,   9.4 / 12.5 ps    13.6 / 4.7 ps    12.2 / 5.1 ps
``clk_core`` / ``clk_ring``
power, workload at TT              44.84 mW         47.54 mW         47.87 mW
static IR drop, worst rail         1.35%            1.44%            1.44%
wire length                        380,510 um       400,749 um       382,001 um
router and DRC markers             0, 0             0, 0             0, 0
=================================  ===============  ===============  ===============

The buffers are the buffer cells of the final netlist, counted by the names
that the flow gives them (the repair's inverters are left out), and the
SLVT share is the flow's final report. Every other figure is the
sign-off's.

Hold at FF is +8.9 ps in run 26, from register to scan input inside the
seed queue. ``scripts/hold_summary.py`` on the sign-off's FF timing facts
gives +11.8 ps from register to register and +11.3 ps from register to
macro, against +10.9 and +20.1 ps in release 1.0. Every input interface
keeps more hold at its pins than in release 1.0 except ``scan_in``
(+13.8 against +14.5 ps), and the integration notes, section 12.2, give the
top each figure. Run 21's worst hold was +6.4 ps at ``scan_in[3]``.

9 Pin Order against Release 1.0
===============================

``make check-pin-order LEVEL=lapidary_tf_1150``, which ``make signoff`` runs
for the grade, reads the grade's abstract and routed block with release
1.0's pin order file in place of the grade's own (``VIEWS_PINS``), so every
signal pin of the grade must stand on release 1.0's layer, edge, order and
centre. Its command, run by hand with the same inputs on the views of run
21, passed 6 of 6 items, with 342 ports at most 0.000 um apart, and the
grade's own pin order file of run 21 is identical to that of run 18.

The check failed on two broken inputs. With a copy of release 1.0's order
file in which ``track_data[5]`` stood 0.864 um (four tracks) further north,
it printed:

.. code-block:: text

   FAIL order_track_data[5]: centre 162.930 100.092 against 162.930 99.228 um
   NOTE order_pins: 1 differences between the order file and the abstract
   check_pin_order: exit 1, 5 passed, 1 failed

With a copy of the grade's abstract in which the same pin's shape was moved
by 0.864 um, both the comparison with the routed block and the one with the
order file failed:

.. code-block:: text

   FAIL pin_track_data[5]: shapes {{M4 162888 100080 162972 100104}} against {{M4 162888 99216 162972 99240}} (dbu)
   FAIL order_track_data[5]: centre 162.930 99.228 against 162.930 100.092 um
   check_pin_order: exit 1, 4 passed, 2 failed

10 Record Runs
==============

Run 22 was ``signoff run signoff/lapidary_tf_1150.toml --record`` on the
layout of run 21, which wrote the grade's first row into
``runs/signoff.csv``, and run 23 passed the record check against it. Run 26
did the same on the layout of run 25 and renewed the row. It took
15 min 39 s and ended:

.. code-block:: text

   figures: bench_event_cycles=160 bench_track_latency_cycles=306 bench_workload_truncated_seeds=0 synth_cells=36588 die_area_um2=17821 core_area_um2=17237 cell_area_um2=7436.9 wire_length_um=3.82e+05 power_mw=47.866 period_ns=0.87 setup_slack_ns=0.030307 hold_slack_ns=0.008872 timed_endpoints=44140 exceptions=14 excepted_endpoints=928 max_delays_ns=1.811
   SIGNOFF PASS lapidary_tf_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check of later runs holds the grade to that row within 2%, and
to 2% of 870 ps for a slack.

11 Release 1.1
==============

Run 27 was ``make signoff`` from a clean checkout of commit 5003b10, with an
empty build folder at 8 threads, and took 32 min 6 s for both levels. It
ended with exit 0:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lapidary_tf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lapidary_tf_1150: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check_pin_order: 6 passed, 0 failed

Release 1.0's synthesized netlist, DEF, GDS, abstract and Liberty views
came out byte for byte as in run 18, and the grade's as in run 25, so the
figures of runs 18 and 26 hold for both. The project's checks passed on
both levels. The following table gives them.

=============================  ==================  ==================
Check                          Release 1.0         Grade
=============================  ==================  ==================
floorplan                      108 of 108          108 of 108
layout targets                 11 of 11            11 of 11
region density, routed         57.1 to 59.5%       57.9 to 59.4%
SLVT share                     3.4% of 41,608      13.3% of 41,185
scan shift, eight chains       every bit           every bit
four-state reset, RTL and      none unknown        none unknown
netlist
reset synchronizers            6 of 6              6 of 6
views (Liberty SS and FF,      3 of 3              3 of 3
abstract)
pin order of release 1.0       -                   6 of 6
=============================  ==================  ==================

``signoff run --release`` then passed on the layouts of run 27 in the same
checkout, for release 1.0 in run 28 (14 min 2 s) and for the grade in run
29 (12 min 35 s), each with ``release: true`` and nothing open in its
report:

.. code-block:: text

   SIGNOFF PASS lapidary_tf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lapidary_tf_1150: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Commit 5003b10 is therefore release 1.1, which adds the grade to release
1.0. The repository holds no tag for it. The test suite of continuous
integration, ``.ci/run`` on a clean clone of the same commit with an empty
home folder, passed all 15 steps in 8 min 43 s, while run 27 went on beside
it. On commit 1d738dc, which changes records, documents and a comment after
release 1.1, it passed all 15 in 7 min 56 s.

12 Not Checked
==============

- The sign-off's DRC deck reads 38 of the die's 187 windows a run, as for
  release 1.0. Eight more draws (seeds 17 to 24, ``--only drc`` at 4
  threads) passed on the grade's layout of run 27, in 398 to 505 s each, and
  eight on the layout of run 21, which the grade no longer uses. The draws
  overlap, so some windows may never have been checked.
- The shift mode shares release 1.0's constraints, so its crossing and reset
  bounds stay at 941 ps. The functional mode bounds the same paths at
  870 ps, and the shift mode's figure of the longest bound (``max_delays_ns``
  1.811) adds both modes' bounds.
- The SRAM figures rest on typical-only views with 10% derates, so timing
  through the macros, power and drop are estimates as in release 1.0.
- The flow's own drop estimate at the last stage, 3.09% on VSS in run 21
  and 2.37% in run 25, rests on SS and the timer's default activity. The
  sign-off's drop on the workload's power is the figure that the limit
  holds, and the two were not reconciled further.
- The clock-tree and clock-gate changes of section 3 were not tried, so the
  gap that the derate puts between launch and capture on the worst lane
  paths (44 to 52 ps in run 20) remains.
