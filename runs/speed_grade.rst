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
4 threads in OpenROAD's timer, and runs 21 and 22 used 8 threads in the
project's flow and the sign-off.

===  ===================================================  ==========================
Run  What                                                 Result
===  ===================================================  ==========================
20   release 1.0's routed block (run 18) timed at 870 ps  WNS -24.2 ps, 115 ends
                                                          below zero
21   synthesis at 870 ps, release 1.0's flow and          every check passed but the
     settings, sign-off of the grade                      record, which had no row
22   sign-off with ``--record`` on the layout of run 21   the grade's row written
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
  their mean arrivals differ by only 7.5 ps. ``layer_gain[2]`` is an LVT ``SDFHx2`` with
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
global route overflow       54 gcell edges          114 gcell edges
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
not tried, and the grade runs release 1.0's flow with no setting of its own.

5 Release 1.0 and the Grade
===========================

The following table compares the sign-off of release 1.0 in run 18 with
that of the grade in run 21. Both layouts have the same outline and pins.

=================================  ==================  ==================
Figure                             Release 1.0,        Grade, run 21
                                   run 18
=================================  ==================  ==================
``clk_core`` period                941 ps              870 ps
setup, func, SS / TT / FF          +46.8 / +223.6 /    +26.0 / +138.7 /
                                   +275.8 ps           +189.1 ps
setup, shift, SS                   +710.9 ps           +753.7 ps
hold, SS / TT / FF                 +26.9 / +16.4 /     +23.5 / +15.1 /
                                   +9.0 ps             +6.4 ps
SLVT share of cells                3.4%                11.3%
cells synthesized                  36,588              36,834
cells placed, taps and fill out    41,608              42,146
buffers: hold, clock, repair,      2,489, 807, 789,    2,356, 875, 1,067,
tree load                          23                  131
utilization, routed                60.6%               61.1%
``clk_core`` insertion at SS       203.4 ps            215.9 ps
``clk_core`` skew at SS            28.4 ps             40.6 ps
port registers off the mean, SS,   9.4 / 12.5 ps       13.6 / 4.7 ps
``clk_core`` / ``clk_ring``
power, workload at TT              44.84 mW            47.54 mW
static IR drop, worst rail         1.35%               1.44%
wire length                        380,510 um          400,749 um
router and DRC markers             0, 0                0, 0
=================================  ==================  ==================

The buffers are counted by the names that the flow gives them in the final
netlist, and the SLVT share is the flow's final report. Every other figure
is the sign-off's.

Hold at FF fell to +6.4 ps. The worst end is ``scan_in[3]`` into the first
flop of chain 3, an input whose hold rests on the top's minimum input delay
of 0 from the mean clock arrival. Inside the block, ``scripts/hold_summary.py``
on the sign-off's FF timing facts gives +12.1 ps from register to register
and +9.4 ps into scan inputs, against +10.9 and +9.0 ps in release 1.0, but
register to macro fell from +20.1 to +15.2 ps. The inputs of ``clk_core``
keep 4.4 to 8.1 ps less hold than in release 1.0, the ring inputs 6.4 ps
more, and the integration notes, section 10.2, give the top each figure.

6 Record Run
============

Run 22 was ``signoff run signoff/lapidary_tf_1150.toml --record`` on the
layout of run 21, which wrote the grade's row into ``runs/signoff.csv``.
The record check of later runs holds the grade to that row within 2%, and
to 2% of 870 ps for a slack.

7 Not Checked
=============

- The sign-off's DRC deck reads 38 of the die's 187 windows a run, as for
  release 1.0.
- The shift mode shares release 1.0's constraints, so its crossing and reset
  bounds stay at 941 ps. The functional mode bounds the same paths at
  870 ps, and the shift mode's figure of the longest bound (``max_delays_ns``
  1.811) adds both modes' bounds.
- The SRAM figures rest on typical-only views with 10% derates, so timing
  through the macros, power and drop are estimates as in release 1.0.
- The flow's own drop estimate of the grade's final stage, 3.09% on VSS and
  3.02% on VDD, lies above the 3% limit. It rests on SS and the timer's
  default activity, and the sign-off's drop on the workload's power is the
  figure that the limit holds. The two were not reconciled further.
