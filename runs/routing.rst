.. ============================================================================
.. routing.rst : global and detailed routing of the block with its trees
.. ============================================================================

=====================
Routing
=====================

1 Run
=====

The block of run 7 was routed on commit b747c2a (run 8). Signals use M2 to
M7 and clocks M4 to M7. M1 holds the cells' pins and rails, and is reached
only to enter a pin. The M7 reserve is an obstruction in the database, so no
wire enters the band, and the supply stays on M8 and M9 over the whole block.
Every layer's capacity is cut by 25% for global routing, as on the platform.
The stage takes about 43 s at 8 threads, extraction and reports included.

2 Global Route
==============

The first routes overflowed 11,686 gcell edges, and the router's rounds
brought that down to 117 edges, each one track over the cut capacity and
under the real one:

.. code-block:: text

   GRT-9038 Overflow of the first routes: 25575 tracks on 11686 gcell edges, 6729 edges short of tracks.
   GRT-9010 117 gcell edges exceed the adjusted capacity by 117 tracks; all have free tracks.
   GRT-9011 Tightest area (47.9, 51.3) (50.2, 53.6) um: 107% of what detailed routing can fill; 0.3% of the die is above 100%.

The following table gives the use of each layer.

=======  ===========  ==========  ==========
Layer    Capacity     Demand      Use
=======  ===========  ==========  ==========
M2       316,690      79,467      25.1%
M3       488,140      191,951     39.3%
M4       361,439      146,711     40.6%
M5       388,359      104,139     26.8%
M6       182,872      73,799      40.4%
M7       189,636      58,284      30.7%
=======  ===========  ==========  ==========

Of the 117 edges, 98 are on M6. Most lie at x 20 to 40 um and 80 to 108 um,
and 18 in the gcells along the south edge, under the ring and scan pins. None
is in the band.

Setup on the routes' estimate read -29.2 ps (TNS -61.3 ps) at 9 ends. Repair
on that estimate (64 buffers, 2,175 cells resized, 723 hold buffers) gave:

.. code-block:: text

   route: global route   setup at ss -29.2 ps, tns -61.3 ps, hold at ff -1.1 ps, at ss 0.6 ps
   route: repaired       setup at ss 30.6 ps, tns 0.0 ps, hold at ff 10.0 ps, at ss 25.9 ps

Detailed routing was started only then, since setup stood above the stage's
limit of -20 ps and no edge was short of real tracks.

3 Detailed Route
================

The violations fell from 5,833 in the first pass to none in the sixth, mostly
M2 spacing and shorts in between, and the route ended with no marker. The
following table gives the result.

=========================  ==================
Figure                     Run 8
=========================  ==================
Markers                    0
Wire                       376,877 um
Vias                       512,129
M2 / M3 / M4 wire          57,715 / 100,040 / 77,724 um
M5 / M6 / M7 wire          77,744 / 39,421 / 24,231 um
Setup at SS, extracted     +36.0 ps, TNS 0
Hold at FF / SS            +9.9 / +19.6 ps
Utilization                60.4% (10,404.8 um2)
IR drop, worst rail        2.19% (estimate)
=========================  ==================

Fillers (FILLER and FILLERxp5, LVT and SLVT) close the rows after routing,
and the database and DEF are written before extraction. Setup came out
5.4 ps better extracted than on the repaired global routes.

4 Sign-off Timing
=================

The slack, electrical and clocks checks of the sign-off ran on this layout
(run 9), as the final stage passed it on unchanged, and all three passed in
13 min 42 s at 8 threads:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 275 s
   PASS  slack        42 of 42 items passed, 277 s
   PASS  clocks       16 of 16 items passed, 820 s
   figures: period_ns=0.941 setup_slack_ns=0.043224 hold_slack_ns=0.00935

The following table compares the flow's own extraction with the sign-off's,
in the functional mode.

==============  ============  ============
Figure          Flow          Sign-off
==============  ============  ============
Setup at SS     +36.0 ps      +43.2 ps
Hold at FF      +9.9 ps       +9.4 ps
Hold at SS      +19.6 ps      +13.8 ps
Hold at TT      --            +13.8 ps
==============  ============  ============

The shift mode read +702.0 ps of setup at SS and the same hold as the
functional mode.

5 Open
======

The flow times SS and FF only. The density limit of 60% holds at placement;
after routing the lane field stands at 59.8%.
