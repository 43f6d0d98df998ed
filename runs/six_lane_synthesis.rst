.. ============================================================================
.. six_lane_synthesis.rst : first synthesis at six lanes and the lane count
.. ============================================================================

=========================
Synthesis at Six Lanes
=========================

1 Run
=====

The first synthesis ran on commit beb7d85 with ``LANES`` at 6, at SS with LVT
first and SLVT offered, every register kept with its polarity, and the units
kept in place so that cells can be counted by unit. The tool's summary read:

.. code-block:: text

   cells 32445
   registers 9663
   area 8207.745
   worst slack -46.4252
   total negative slack -2421.6161

2 Cells by Unit
===============

The following table gives the cells and area of each unit, from
``cells_by_unit.txt``. The banks are the eight hit memories and the table the
window table.

===========================  ======  =========
Unit                         Cells   Area (um2)
===========================  ======  =========
``g_lane[0]``                1,970   281.7
``g_lane[1]``                1,917   279.1
``g_lane[2]``                1,921   278.4
``g_lane[3]``                1,899   276.8
``g_lane[4]``                1,925   279.1
``g_lane[5]``                1,903   277.2
``u_stub_binner``            10,738  1,749.7
``u_track_formatter``        3,285   697.7
``u_seed_queue``             2,637   616.3
``u_ring_node``              1,490   288.1
``u_fetch_arbiter``          1,338   165.9
``u_event_control``          992     133.1
``u_seed_dispatch``          393     53.9
reset synchronizers          6       2.4
top level                    22      1.4
``g_bank`` (8 macros)        8       2,751.9
``u_window_table`` (macro)   1       75.2
total                        32,445  8,207.7
===========================  ======  =========

3 Lane Count
============

The specification plans about 51,000 cells and a lane of about 5,500. A lane
came to about 1,920 cells, and the rest of the block to 20,900. The cell count
is therefore close to 20,900 + 1,920 x ``LANES``, which is 36,300 at eight
lanes and would reach 51,000 only at 16. The range of the parameter is 4 to
8, so ``LANES`` is set to 8, the value nearest the plan.

The stub binner, at 10,738 cells, is a third of the block. It holds the
occupancy counters of both event buffers, four layers of 32 bins each, and the
west strip is sized from it.

4 Open
======

The negative slack is the synthesis estimate with wires by fan-out and no
repair. Placement of the same netlist met the clock (run 2).
