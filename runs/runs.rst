.. ============================================================================
.. runs.rst : layout runs of the sector engine that decided the flow
.. ============================================================================

==========
Flow Runs
==========

1 Runs
======

The flow of Lapidary-TF runs from synthesis through placement, with the scan
flops swapped in and stitched. Runs 1 and 2 are the synthesis and placement of
one run on commit beb7d85. Runs 3 to 5 were made from a clean export of the
named commit. Every run used 8 threads, and each changed a setting or confirmed
one. A record of each gives the report lines, the cause and fix and the figures
before and after.

The following table lists the runs. Setup is at SS in the functional mode with
5% OCV, 28 ps of setup uncertainty, ideal clocks and placement parasitics. Hold
is at FF before the clock tree, which is not built yet, and no run was routed,
so no run has a DRC count. Overflow is that of the last global placement. Area
counts cells, taps and macros after placement, and for the synthesis run cells
and macros by the synthesis estimate.

===  ======================  =======  ==========  ========  ========  ========  ========  =====  ================
Run  Record                  Commit   Stage       WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area (um2)
                                      reached                         (ps)
===  ======================  =======  ==========  ========  ========  ========  ========  =====  ================
1    `six_lane_synthesis`_   beb7d85  synthesis   -46.4     -2,421.6  --        --        --     8,207.7
2    `six_lane_placement`_   beb7d85  placement   +43.9     0.0       -10.2     0.0997    --     9,237.4 (58.0%)
3    `eight_lanes`_          ba2fdc3  placement   +38.4     0.0       -10.2     0.0983    --     9,988.3 (57.9%)
4    `m7_reserve`_           5bea916  placement   +29.9     0.0       -11.8     0.0989    --     9,975.1 (57.9%)
5    `supply_grid`_          11066d9  placement   +29.9     0.0       -11.8     0.0989    --     9,975.1 (57.9%)
===  ======================  =======  ==========  ========  ========  ========  ========  =====  ================

The synthesis figures of run 1 are the synthesis tool's own estimate, with
ideal clocks and wires by fan-out, before any repair.

.. _six_lane_synthesis: six_lane_synthesis.rst
.. _six_lane_placement: six_lane_placement.rst
.. _eight_lanes: eight_lanes.rst
.. _m7_reserve: m7_reserve.rst
.. _supply_grid: supply_grid.rst

2 State
=======

At run 5 the placed block meets the floorplan check (108 of 108 items), holds
every region under 60% density, keeps SLVT at 4.7% of the cells and estimates
the static IR drop at 1.77%. The placed netlist is proved equal to the RTL and
the early sign-off ends as SIGNOFF PARTIAL. The following table gives the
figures of run 5 against their limits.

=========================  ==============================  ==================
Figure                     Run 5                           Limit
=========================  ==============================  ==================
WNS at SS (func)           +29.9 ps                        -47 ps (5% of 941)
Density west               54.2%                           60%
Density memory             56.9%                           60%
Density lane               56.7%                           60%
Density east               53.3%                           60%
SLVT share                 4.7% of 38,237 cells            25%
Utilization                52.0% at the floorplan,         52%
                           57.9% placed
IR drop, VDD and VSS       1.74%, 1.77% (estimate)         3%
Equivalence                proved, 22 s                    budget 600 s
=========================  ==============================  ==================

3 Test Time
===========

Continuous integration runs ``make test`` on a clean checkout. The following
table gives the time of each flow step at 8 threads from an empty build
folder, on commit 11066d9, with each target run on its own.

=====================  ========
Step                   Time (s)
=====================  ========
synthesis              39.6
floorplan              2.1
power grid             2.3
scan swap              2.3
placement              27.8
check-equivalence      21.6
check-early            195.0
check-floorplan        1.4
total                  292
=====================  ========

The whole of ``make test`` on commit 5ac0b8d took 7 min 1 s, with the bench
(162 s) and the early sign-off (162 s) as its longest steps. Placement of
38,000 cells takes under half a minute, so nothing in the flow needs cutting.
