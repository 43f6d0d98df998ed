.. ============================================================================
.. six_lane_placement.rst : placement at six lanes and the M7 reserve
.. ============================================================================

=========================
Placement at Six Lanes
=========================

1 Run
=====

The six-lane netlist of the first synthesis was floorplanned, given its power
grid, swapped to scan flops, placed and checked on commit beb7d85. The core
came to 154.33 x 103.14 um at 52.00% utilization. The placement report read:

.. code-block:: text

   timing: setup at ss, wns 43.9 ps, tns 0.0 ps
   timing: hold at ff before the clock tree, worst -10.2 ps
   density: west    56.3% (1910.3 of 3392.7 um2)
   density: memory  55.2% (2255.0 of 4081.9 um2)
   density: lane    57.0% (1540.9 of 2701.2 um2)
   density: east    54.5% (634.4 of 1164.0 um2)
   ir: VDD worst drop 16.8 mV, 2.67% of 0.63 V (estimate)
   ir: VSS worst drop 17.6 mV, 2.80% of 0.63 V (estimate)
   cells: SL    2118,   6.3%

The worst ends were inside the lanes (43.9 to 51.6 ps), followed by the stub
binner (66.9 ps) and event control to the lanes (73.7 ps).

2 Failure
=========

The floorplan check failed one item of 108:

.. code-block:: text

   floorplan: M7 reserve of 815 of 2445 tracks, x 104.304 to 156.492
   FAIL reserve_clear: band clear of the memory field, which ends at x 117.94 um

The M7 band, a third of the tracks at the east edge, began 13.6 um west of the
end of the memory field. The west strip was sized from the stub binner and ring
node alone (2,037.8 um2 at 60%, 32.9 um), the memory field followed at its
packed width of 83.9 um, and nothing tied the field's east edge to the band.
The fix is in run 4.

3 Open
======

The IR estimate of 2.80% left little margin under 3%. Hold was not repaired,
since the clock tree is not built. Nothing was routed.
