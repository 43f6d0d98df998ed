.. ============================================================================
.. supply_grid.rst : supply path into the east third under the M7 reserve
.. ============================================================================

=====================
Supply Grid
=====================

1 Cause
=======

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps and an M8 and M9
mesh with the supply pins on M9. No supply shape or via may touch M7 inside
the reserve band, so over the east third the mesh above cannot reach down.
The lane field and east strip draw all their current over M6 (horizontal)
from the band's west edge, and that current first comes down the last M7
straps west of the band. At eight lanes the estimate read, for run 4 (commit
5bea916):

.. code-block:: text

   ir: VDD worst drop 18.4 mV, 2.92% of 0.63 V (estimate)
   ir: VSS worst drop 19.1 mV, 3.04% of 0.63 V (estimate)

The drop by position showed where it arose. The following table gives the
worst VDD drop at the cells, in bins of 20 um from the west edge.

=========  ============  ============
x (um)     Run 4 (mV)    Run 5 (mV)
=========  ============  ============
0          3.1           1.8
20         2.5           1.2
40         6.2           4.3
60         8.5           6.3
80         9.9           4.0
100        16.9          8.8
120        17.8          10.1
140        18.4          11.0
160        18.2          10.6
=========  ============  ============

Before the change, the cells at the band's west edge (x 104 to 109.5 um) had
already lost 10.1 mV on average, and those of the east strip (x over 150 um)
14.8 mV. Most of the drop arose before the current entered the band.

2 Supply Path
=============

The cells east of the band (x 108.59 um) draw 11.75 mW by the timer's default
activity at SS, which is 18.7 mA on each rail. The estimate takes M6 at
0.38 ohm a square, M7 at 0.40 and M8 at 0.34, from the platform's extraction
rules. The path has three parts.

Across the band, on M6. There are 24.8 straps of 0.864 um on each rail over
the core height, 0.0177 ohm per um in parallel. A load spread evenly over
the 53.3 um of the band and fed from its west end drops I R L / 2, which is
8.8 mV. This part is the price of the reserve. It could only fall with wider
or denser M6, which is the top horizontal signal layer, so it stays.

Down the last M7 straps. The M8 straps, at a pitch of 21.6 um, met each M7
strap only five times a rail, so the current of the band ran up to 10.8 um
along an M7 strap of 0.544 um (0.74 ohm per um). With most of the 18.7 mA on
the last column, each crossing fed 3.7 mA, and the run along M7 dropped about
7 mV. M8 carries no signals, since they stop at M7, so its pitch can shrink
freely. At 5.4 um the runs are 2.7 um long and each crossing feeds 0.9 mA,
which drops about 0.5 mV.

From the last M7 pair to the band, on M6. The last pair was placed by a fixed
offset and ended 7.0 um short of the band, which at 0.75 mA a strap and
0.44 ohm per um adds about 2.3 mV. The offset is now derived from the band,
so that the last pair ends one strap spacing (0.256 um) west of it.

The model gives about 3 mV for the west part and its local rails, under 1 mV
for the feed, and 8.8 mV across the band, about 12 mV or 1.9% in all.

3 Fix
=====

The M8 straps keep their width of 1.6 um and spacing of 1.0 um at a pitch of
5.4 um, and the M7 offset puts the last pair at the band's edge. M5, M6 and
M9 are unchanged. The floorplan check still finds no supply shape or via on
M7 in the band. Commit 11066d9 ran as follows:

.. code-block:: text

   ir: VDD worst drop 11.0 mV, 1.74% of 0.63 V (estimate)
   ir: VSS worst drop 11.1 mV, 1.77% of 0.63 V (estimate)
   PASS reserve_grid: 0 supply shapes or vias on M7 inside the band

4 Results
=========

The following table compares the run before (4, commit 5bea916) and after (5,
commit 11066d9). Placement is the same in both, since the grid sets no
placement blockage.

=====================  ===========  ===========
Figure                 Before       After
=====================  ===========  ===========
IR drop VDD            18.4 mV      11.0 mV
IR drop VSS            19.1 mV      11.1 mV
Worst rail             3.04%        1.77%
Mean, band edge        10.1 mV      3.3 mV
Mean, east strip       14.8 mV      8.2 mV
M8 straps a rail       5            20
=====================  ===========  ===========

The measured drop, 11.1 mV, lies under the model's 12 mV, since the east strip
is less dense than the lane field.

5 Open
======

The figures are the placement tool's static estimate, with every M9 node as a
source and the specification's macro power. They do not yet count bumps or
pads, which the die has not placed. Five M2 rails beside the macros of row B
and the window table have no via up over two strap pitches (PDN-0257), as
before this change. Electromigration is not checked, since ASAP7 gives no
current limits.
