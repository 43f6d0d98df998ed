.. ============================================================================
.. wide_min_hits_zwin.rst : z acceptance of 320 in metal alone
.. ============================================================================

============================================
Z Acceptance of 320 in Metal, Release 1.5
============================================

1 Runs
======

The level ``lapidary_tf_wide_min_hits_zwin`` narrows the lanes' z acceptance
from 384 to 320 on release 1.4's final layout, in the metal and via layers
alone (the specification, section 15). The following table lists its runs.
Runs 55 to 57 ran through ``make`` in the working tree before the level's
scripts were committed, and every run used 8 threads.

===  ==================================================  ==================================
Run  What                                                Result
===  ==================================================  ==================================
55   mapping, each test on the nearest cluster with      expected setup at SS -46.7 ps on
     room, in order of distance                          two odd-slot acceptance registers
56   mapping, tests matched to clusters by the longest   with the return counted a quarter,
     wire through the cluster, with the return wire      expected +26.1 ps; routed with no
     counted in full, not at all and a quarter; routed   marker; trial sign-off failed on
     and a trial sign-off of the last                    slew at two taps
57   slow taps driven by spare buffers, routed, trial    every logic, timing, layout and
     sign-off without the function checks                deck check passed
58   ``make signoff-level`` with ``--record`` (3a41c78   SIGNOFF PASS, every project check
     and the layout of 57)                               passed
59   ``make signoff`` from a clean checkout of 5d9f6ac,  SIGNOFF PASS for all seven levels,
     seven levels                                        every project check passed
60   ``signoff run --release`` of the new level on the   SIGNOFF PASS with release: true,
     layout of run 59                                    nothing open
===  ==================================================  ==================================

2 Runs 55 and 56, Mapping
=========================

The comparison of release 1.4's synthesized netlist with the changed one
listed 16 points of 31,607: the two acceptance registers of each lane. In
release 1.4's netlist each register's next state is an ``AND5x1`` of the z
compare, two phi compares, a phi term and one early term, whose fan-in holds
``data_valid`` and no z register. The mapping script finds that input by
query and builds the test of section 15.2 on it.

The mapping stage times every endpoint that a tapped net reaches, 336 in
all, from release 1.4's extracted parasitics and from placement estimates
before and after the change. In run 55 each test took the nearest cluster
with room, in order of distance. The first tests took the near clusters,
and the odd slots of lanes 3 and 6 went to clusters 29 and 32 um from their
dz cells:

.. code-block:: text

   map: candidate_accepted   worst setup at ss 169.6 ps routed, -46.7 ps expected with the taps
   map: candidate_metric     worst setup at ss 59.4 ps routed, 41.2 ps expected with the taps

The worst path of lane 3's odd slot does not pass the spares at all: it is
the released z compare, whose adder outputs now drive 30 um of tap wire.
A cluster holds one test, not the two that the plan expected, because a test
takes four NAND2 of its six, so the sixteen tests need sixteen clusters.

Run 56 matched the tests to clusters so that the longest wire through the
cluster is as short as it can be. Counting the wire from the cluster back to
the acceptance gate in full pulled the even slots' tests west towards their
gates (x of about 105 um) and away from the dz cells (x of about 130 um), and
the metric paths, which read the tapped bits, fell to -41.6 ps expected.
Leaving the return out gave -14.2 ps on lane 6's odd slot, whose early term
comes from 40 um away. The return carries one net with about 270 ps of
slack, where the taps load ten adder outputs, so it was counted a quarter:

.. code-block:: text

   map: the longest path through a cluster is 30.7 um
   map: candidate_accepted   worst setup at ss 201.5 ps routed, 26.1 ps expected with the taps
   map: candidate_metric     worst setup at ss 59.4 ps routed, 26.8 ps expected with the taps

The 448 changed nets routed in 18 s with no marker, and every cell stayed in
place. The trial sign-off passed frozen (no change), equivalence and slack,
and failed the slew limit at two taps:

.. code-block:: text

   fail slew/func/SS: 14 pins over; worst spare_lane4_aoi1/A1 0.3286 ns (at most 0.32)
   spare_c4r3_oai0/B1                      0.320000    0.321531   -0.001531 (VIOLATED)

Both are long taps of a dz bit with several released loads: bit 6 of lane
6's even slot, 26.7 um to cluster lane4, and bit 8 of lane 1's odd slot,
30.7 um to c4r3.

3 Run 57, Buffered Taps
=======================

The placement estimate put those two taps at 349 and 317 ps and read up to
20 ps above the extracted slew, so every tap estimated above 300 ps now takes
a spare buffer from the free cluster nearest the bit's driver, slowest
first. Seven taps were buffered, 5.5 to 14.1 um from their drivers:

.. code-block:: text

   map: lane 6 slot 0 bit 6 buffered in c4r1, 8.7 um from its driver, the tap estimated at 348.8 ps
   map: lane 7 slot 1 bit 8 buffered in c5r3, 5.5 um from its driver, the tap estimated at 334.8 ps
   map: lane 1 slot 1 bit 6 buffered in c4r2, 14.1 um from its driver, the tap estimated at 332.8 ps
   map: 7 taps buffered
   map: candidate_accepted   worst setup at ss 163.0 ps routed, 50.7 ps expected with the taps
   map: 16 tests on 16 clusters, 455 nets changed
   route: 0 markers after detailed routing
   route: every cell kept, fill included

The trial sign-off then passed 22 checks with the function checks left out,
among them frozen, equivalence, slack, electrical, LVS and DRC.

Correction, 2026-12-21: the estimate does not read only above the extracted
slew. The second tap above, estimated at 317 ps, was extracted at 321.5 ps,
and over all 176 taps of the final layout the estimate lies from 22.0 ps
below to 44.9 ps above the sign-off's extraction (the Release 1.5.1 record,
section 3).

4 Run 58, Sign-off
==================

The level was signed off with ``--record`` through ``make signoff-level``,
and every project check passed: floorplan with the free spares of each
cluster counted, layout targets, scan shift through all eight chains,
four-state reset, reset synchronizers, view checks, release 1.0's pin order
and the count of full-window seeds.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        24 of 24 items passed
   SIGNOFF PASS lapidary_tf_wide_min_hits_zwin: 29 passed; not applicable: antenna,
           rebuilt, levels, faults, record

The following table gives the sign-off's comparison with release 1.4's
final layout against the specification's targets, section 15.4.

===============  =======  ========
Figure           Target   Run 58
===============  =======  ========
cells added      0        0
cells removed    0        0
cells resized    0        0
cells moved      0        0
nets rerouted    700      468
===============  =======  ========

The mapping changed 455 nets: 16 tests of 24 nets, the 64 tie nets of their
clusters and 7 buffered taps. The sign-off counts 13 more, neighbours whose
wires detailed routing moved.

The following table gives the endpoints behind the tapped nets at SS, the
worst of each group in each column: release 1.4's extracted slack, the slack
that the mapping stage expected, and the slack on the layout tool's
extraction after routing.

=========================  ============  ============  ============
Endpoints                  Release 1.4   Expected      Extracted
=========================  ============  ============  ============
``candidate_accepted`` 16  96.7 ps       50.7 ps       45.7 ps
``candidate_metric`` 160   49.6 ps       26.8 ps       23.8 ps
``candidate_z`` 160        349.1 ps      269.6 ps      271.9 ps
=========================  ============  ============  ============

The sign-off's worst setup path is the same metric endpoint, lane 1's
``candidate_metric[16]``, at +35.7 ps. The following table gives the figures
before and after the change. Release 1.4's come from the sign-off of run 52
and its layout. Clock figures are the sign-off's (latency and skew at SS)
and the layout target check's (mean insertion delay and skew).

=======================================  ==============  ==============
Figure                                   Release 1.4     Run 58
=======================================  ==============  ==============
setup at SS, func                        +39.4 ps        +35.7 ps
setup at SS, shift                       +751.5 ps       +751.5 ps
hold at FF                               +8.3 ps         +8.3 ps
hold at SS                               +14.9 ps        +15.0 ps
sign-off clock latency, skew at SS       229.3, 32.3 ps  229.3, 32.5 ps
port registers off the mean              17.4 ps         17.7 ps
``clk_core`` mean insertion, skew, SS    231.1, 33.6 ps  231.1, 33.8 ps
``clk_core`` mean insertion, skew, FF    136.7, 22.4 ps  136.7, 22.5 ps
``clk_ring`` mean insertion, skew, SS    114.2, 9.6 ps   114.2, 9.6 ps
static IR drop, worst rail               8.76 mV, 1.25%  8.76 mV, 1.25%
power at the workload, TT                46.80 mW        46.81 mW
worst slew at SS                         292.4 ps        317.6 ps
region density, routed                   56.8 to 59.8%   56.8 to 59.8%
SLVT share                               7.0%            7.0%
placed cells (function's and spares)     53,247          53,247
spare cells taken                        -               215
wire length                              459,597 um      463,042 um
=======================================  ==============  ==============

The clock tree is untouched, and its figures move by the load of the new
wires near its leaves alone. The worst slew at SS is now at a tap of lane
1's odd slot (``spare_c4r3_nor2/A``, 317.6 ps against 320 ps), one that the
placement estimate put below 300 ps and left unbuffered.

The 455 changed nets use the layers below (``reports/final/layers.txt``),
with no wire on M1, M8 or M9. The lengths are those of the whole nets,
including the released wires of the tapped bits.

=====  ===========  =====  ======
Layer  Wire (um)    Via    Count
=====  ===========  =====  ======
M2     888.7        V1     1,810
M3     1,542.1      V2     2,742
M4     1,481.5      V3     1,440
M5     682.3        V4     569
M6     815.3        V5     279
M7     247.7        V6     97
=====  ===========  =====  ======

The bench passed its 16 items on RTL and 24 on the synthesized and final
netlists. Coverage was 99.54% of lines and 99.25% of branches, and mutants
29 of 30 and 20 of 20 in control logic, as in release 1.4. The full-window
set gave 160 cycles an event, latency 311 and no truncated seed at
``MIN_HITS`` 2, 3 and 4, and the workload 160 and 277. The over-capacity run
gave release 1.4's counts: 12 complete seeds in each back-to-back cut event,
9 complete, 1 truncated and 0 missing after the 32-seed cut event, and 17 at
the age deadline. The RTL comparison rests 635 of 44,088 points on random
cycles (632 in release 1.4), the lanes' acceptance and metric registers
among them. The comparison with the resynthesized netlist proves every
register.

5 Rebuild from Empty Folders and Runs 59 and 60
===============================================

The change's build folder was moved aside and the stages built again
(``make metal-gds metal-handoff``, 56 s). The mapped and final databases,
the DEF, GDS, netlist, SPEF and every hand-off view came out byte for byte
as in run 58.

Run 59 was ``make signoff`` from a clean checkout of 5d9f6ac with an empty
build folder, 8 threads a level, and took 81 min 52 s with exit 0. Release
1.0's layout and views were built first, and the four levels of release
1.0's outline then ran beside the three of the derivative, in 79.4 and
78.4 min. Every level gave SIGNOFF PASS (29 or 30 checks) and passed every
project check, and the three derivative levels passed ``make
check-capacity``. The six released levels' final DEF, GDS, netlist and SPEF
and every hand-off view (79 files) equal release 1.4's run 53 byte for byte,
and the new level's 16 files (the mapped and final databases, DEF, GDS,
netlist, SPEF and the ten hand-off files) equal run 58's and the empty-folder
build's. Run 60, ``signoff run --release`` on run 59's layout of the new
level, gave SIGNOFF PASS with release: true and nothing open (30 checks, 21
min 30 s).

``.ci/run`` on a clean clone of c5c927e with an empty home folder passed
its 33 steps in 20 min 1 s, beside run 60 and a DRC draw.

6 DRC Windows
=============

The sign-off's DRC deck runs on 47 of the die's 234 windows (18 x 13, about
10 x 9.2 um) in one draw, and ``--seed`` draws others.
``scripts/drc_windows.py`` finds the window of each clipped layout that a
draw leaves in its report folder and gives the union over draws. The same
seed reads the same windows on every level of the derivative's outline, so
release 1.4's draws and release 1.5's first draws cover the same windows.
The following table gives the union of each level's draws, every draw with
no violation.

=============  =======================================  =================
Level          Draws (``--only drc`` at 4 threads)      Windows read
=============  =======================================  =================
release 1.4    the default (runs 52 and 53) and seeds   146 of 234, 62.4%
               17 to 20
release 1.5    the default (runs 58 to 60) and seeds    211 of 234, 90.2%
               17 to 43 and 45
=============  =======================================  =================

On release 1.5 the draws were stopped after 29. The last ten added one
window between them. The 23 windows never read lie over the memory macros,
in columns 5, 6, 8 and 9 (x of 50 to 100 um), and 39 to 99% of each is
SRAM, which the deck reads as a black box. Windows with as much macro area
elsewhere were read, so the draw reaches them, but rarely. The union's log
is the following:

.. code-block:: text

   build/signoff_wide_min_hits_zwin/full: 47 windows, 47 not read before, 47 of 234 read so far (20.1%)
   build/drc/lapidary_tf_wide_min_hits_zwin_seed17: 47 windows, 33 not read before, 80 of 234 read so far (34.2%)
   build/drc/lapidary_tf_wide_min_hits_zwin_seed36: 47 windows, 3 not read before, 210 of 234 read so far (89.7%)
   build/drc/lapidary_tf_wide_min_hits_zwin_seed43: 47 windows, 1 not read before, 211 of 234 read so far (90.2%)
   union: 211 of 234 windows (90.2% of the die)
   not read: (5,1) (5,5) (5,6) (5,8) (5,11) (5,12) (6,4) (6,5) (6,7) (6,11) (6,12) (8,1) (8,4)
             (8,5) (8,7) (8,11) (8,12) (9,5) (9,6) (9,7) (9,8) (9,11) (9,12)

Correction, 2026-12-21: a seed reads the same windows on the levels of one
outline but for one or two. In run 63 the default draw of release 1.5 read
one window that those of the derivative and release 1.4 did not, and one of
theirs was left out, and on release 1.0's outline each seed drawn on both
release 1.0 and the grade read one or two windows of its own on each (the
Release 1.5.1 record, section 5).

7 Checks Seen to Fail
=====================

The floorplan check's count of free spares failed on a copy of
``eco/zwin/spares_free.txt`` with one NAND2 added to lane 3's cluster, and
on a used list with ``spare_lane3_nand0`` left out:

.. code-block:: text

   FAIL spare_free: 40 clusters counted against the table, 208 spare gates taken, 208 listed;
        differ: {lane3 has {2 1 2 2 3 2 3 2}, the table {2 1 2 3 3 2 3 2}}; ...
   FAIL spare_ties: 1936 spare gate inputs on tie cells, untied: spare_lane3_nand0/A spare_lane3_nand0/B
   FAIL spare_free: ... 207 listed; ...; neither free nor taken, or taken and unlisted: spare_lane3_nand0

The MIN_HITS change's stage now stops where a new flop would follow a
chain's last flop. On release 1.4's inputs with a chain order edited so that
the nearest flop of the first new register is last in chain 3, it stopped:

.. code-block:: text

   Error: eco.tcl, 408 eco: u_event_control.search_min_hits[0]$_SDFFE_PP0P_ would follow
   g_lane[4].u_search_lane.predicted_phi[8]$_DFF_P_, the last flop of chain 3, and take
   scan_out[3] off its port buffer

Its output on the unedited inputs is release 1.4's, byte for byte.

8 Not Checked
=============

``make metal-points-check`` ended with the list of differences incomplete
four times while a sign-off or a DRC draw ran beside it, as the tools'
notes describe for a loaded machine. On the idle machine it found the same
16 points, all in the committed list. The DRC deck read 211 of the die's
234 windows over 29 draws (section 6), and the 23 others, over the memory
macros, were never read. The slack that the mapping stage expects rests on
placement estimates, which read up to 10 ps from the layout tool's
extraction after routing here.
