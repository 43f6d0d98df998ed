.. ============================================================================
.. eight_lanes.rst : synthesis and placement at eight lanes
.. ============================================================================

=====================
Eight Lanes
=====================

1 Run
=====

Synthesis and placement ran on commit ba2fdc3 with ``LANES`` at 8 and the
floorplan of run 2 unchanged. Synthesis read:

.. code-block:: text

   cells 36787
   registers 10555
   area 8892.844
   worst slack -63.4389

2 Cells by Unit
===============

The following table gives the cells of each unit at six and at eight lanes.
The lanes grew by two instances and the arbiter by its wider grant logic.

=======================  ===========  ===========  ============
Unit                     Six lanes    Eight lanes  Area at eight
                                                   (um2)
=======================  ===========  ===========  ============
lanes, in all            11,535       15,473       2,239.4
lanes, each              1,899 to     1,867 to     274.9 to
                         1,970        2,015        285.2
``u_stub_binner``        10,738       10,938       1,841.3
``u_track_formatter``    3,285        3,376        709.0
``u_seed_queue``         2,637        2,648        617.6
``u_ring_node``          1,490        1,484        288.2
``u_fetch_arbiter``      1,338        1,433        176.9
``u_event_control``      992          990          134.0
``u_seed_dispatch``      393          407          55.5
others                   28           29           3.7
macros                   9            9            2,827.1
total                    32,445       36,787       8,892.8
=======================  ===========  ===========  ============

The total lies within 500 cells of the 36,300 that six lanes predicted. It
stays well below the planned 51,000, because each lane is about a third of its
planned size.

3 Placement
===========

The core grew to 160.81 x 107.19 um. The placement report read:

.. code-block:: text

   timing: setup at ss, wns 38.4 ps, tns 0.0 ps
   timing: hold at ff before the clock tree, worst -10.2 ps
   density: west    56.5% (2002.4 of 3543.4 um2)
   density: memory  55.2% (2442.8 of 4421.8 um2)
   density: lane    57.6% (2025.4 of 3513.5 um2)
   density: east    52.6% (620.9 of 1180.8 um2)
   ir: VDD worst drop 21.2 mV, 3.37% of 0.63 V (estimate)
   ir: VSS worst drop 22.3 mV, 3.54% of 0.63 V (estimate)
   cells: SL    2042,   5.4%

The following table compares the placed figures.

====================  ===========  ===========
Figure                Six lanes    Eight lanes
====================  ===========  ===========
WNS at SS             +43.9 ps     +38.4 ps
Core                  154.33 x     160.81 x
                      103.14 um    107.19 um
Utilization placed    58.0%        57.9%
Highest density       57.0% lane   57.6% lane
SLVT share            6.3%         5.4%
IR drop, worst rail   2.80%        3.54%
====================  ===========  ===========

4 Failure
=========

The floorplan check failed as in run 2, with the band at x 108.59 um and the
memory field ending at 118.10 um. The IR estimate rose over the 3% limit,
because the two added lanes sit under the band, where the grid has no M7. Both
are mended in runs 4 and 5.
