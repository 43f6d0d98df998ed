.. ============================================================================
.. m7_reserve.rst : memory field moved off the M7 reserve
.. ============================================================================

===========================
Memory Field and M7 Reserve
===========================

1 Cause
=======

A third of the M7 tracks is reserved for the die's stub bus as one band over
the east third of the block. The floorplan placed the west strip first, sized
from its own units at 60%, then the memory field at its packed width, then the
lane field and east strip. The memory field therefore ended wherever the west
strip put it, 9.5 um inside the band at eight lanes (run 3):

.. code-block:: text

   floorplan: region west   x    1.08 to   34.18,  2129.6 um2 of cells,  3548.2 um2 in all
   floorplan: region memory x   34.18 to  118.10,   984.0 um2 of cells,  8995.0 um2 in all
   floorplan: M7 reserve of 849 of 2546 tracks, x 108.592 to 162.972
   FAIL reserve_clear: band clear of the memory field, which ends at x 118.10 um

2 Derivation
============

The utilization (52%), the aspect (1.5:1) and the band's share (one third)
stay as they are. The following table gives the outline that follows from the
eight-lane netlist.

=================================  ===========================================
Item                               Value
=================================  ===========================================
Cells, before scan                 6,065.7 um2
Macros                             2,896.7 um2
Core at 52%                        17,235 um2, 160.81 x 107.19 um
Die                                162.97 x 109.35 um
M7 tracks                          2,546, of which 849 in the band
Band                               x 108.59 um to the east edge, 54.38 um
=================================  ===========================================

The band's west edge is fixed by the outline, so the memory field is built
westward from it at its tightest. The bank pairs stand back to back with their
two halos between them, where the old gap was 6.48 um. The following table
gives the widths from east to west.

============================================  ==========
Part                                          Width (um)
============================================  ==========
halo east of bank 3                           2.00
banks 3, 2, 1 and 0 (``fakeram7_256x32``)     4 x 8.36
channels between banks 2 and 3, 0 and 1       2 x 20.00
halos between banks 1 and 2                   2 x 2.00
halo west of bank 0                           2.00
memory field, packed                          81.44
memory field, on the site grid                81.59
============================================  ==========

The west strip takes what remains, 25.87 um from x 1.08 to 26.95 um. At 60%
its own units, the stub binner and the ring node (2,129.6 um2), would need
33.1 um, so about 470 um2 of their cells must sit in the memory field beside
it. The memory field's units (seed queue, dispatcher, event control, arbiter,
984.0 um2) take only a part of its rows, since the middle band and the
channels are wide. Counted together, the rows west of the band hold 6,981.6
um2 after the macros and their halos, and the west strip and memory field
need 5,189.3 um2 at 60%, which is 74% of that room. The lane field and east
strip, x 108.54 to 161.89 um, hold the lanes and the formatter (2,948.5 um2),
which need 45.9 of their 53.4 um at 60%.

3 Fix
=====

The floorplan now derives the band from the M7 tracks before the macros are
placed, ends the memory field on the site just west of the band, and places
the columns from there westward. It stops with an error if the west strip
falls under its minimum width or if the rows west of the band cannot hold the
west and memory units at 60%. Commit 5bea916 ran as follows:

.. code-block:: text

   floorplan: west of the reserve 6981.6 um2 of rows, 5189.3 um2 needed at 60%
   floorplan: region west   x    1.08 to   26.95,  2129.6 um2 of cells,  2772.6 um2 in all
   floorplan: region memory x   26.95 to  108.54,   984.0 um2 of cells,  8746.1 um2 in all
   floorplan: region lane   x  108.54 to  150.88,  2239.5 um2 of cells,  4538.0 um2 in all
   PASS reserve_clear: band clear of the memory field, which ends at x 108.54 um
   108 passed, 0 failed

4 Results
=========

The following table compares the run before (3, commit ba2fdc3) and after
(4, commit 5bea916). Both are at eight lanes with the same netlist.

===================  ====================  ====================
Figure               Before                After
===================  ====================  ====================
Floorplan check      107 of 108            108 of 108
Memory field, x      34.18 to 118.10 um    26.95 to 108.54 um
West strip width     33.10 um              25.87 um
Lane field width     32.78 um              42.34 um
WNS at SS            +38.4 ps              +29.9 ps
Density west         56.5%                 54.2%
Density memory       55.2%                 56.9%
Density lane         57.6%                 56.7%
Density east         52.6%                 53.3%
SLVT share           5.4%                  4.7%
IR drop, worst rail  3.54%                 3.04%
===================  ====================  ====================

The slack fell by 8.5 ps, and the worst ends stay inside the lanes, which now
spread over a wider field. The west strip at 54.2% shows that the placer moved
the stub binner's spill into the memory field as intended.

5 Open
======

The IR estimate was still over 3% (run 5 mends it). The pair of macros in the
middle stand 4 um apart with no rows between them, and the router has not yet
been run on the narrower west strip, so its congestion is unchecked.
