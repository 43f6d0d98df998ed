.. ============================================================================
.. clock_tree.rst : clock trees, SRAM clocks and the scan order by leaf
.. ============================================================================

=====================
Clock Tree
=====================

1 Tree
======

The trees are built on the placed block of run 5. Clock wires are estimated
with M5's values (19 ohm/um), where the platform's default for clock wires is
51 ohm/um. The tree takes BUFx4, BUFx8 and BUFx12f with a BUFx16f root, a skew
bound of 30 ps and a sink slew of 60 ps, the sign-off limit at TT. The
builder reported the following.

.. code-block:: text

   CTS-0901  Latency 206.3 - 231.5 ps, skew 25.2 ps, largest slew at a register 32.6 ps, wire 31639 um
   CTS-0901  Latency 114.4 - 119.9 ps, skew 5.5 ps, largest slew at a register 30.4 ps, wire 1027 um

The following table gives the two trees.

=============  ========  =======  =====  ================  =========
Clock          Sinks     Buffers  Depth  Latency (ps)      Skew (ps)
=============  ========  =======  =====  ================  =========
``clk_core``   10,061    958      6      206.3 to 231.5    25.2
``clk_ring``   494       40       3, 4   114.4 to 119.9    5.5
=============  ========  =======  =====  ================  =========

The SRAM clock pins are taken off the net before the tree is built and hung
on the register tree after it. Each SRAM gets a BUFx4 beside its clock pin,
fed from whichever of the eight tree nets nearest to it brings the pin
closest to the registers' mean arrival at SS (215.0 ps). The following table
gives the SRAM clock pins against that mean.

====================================  ==========
SRAM                                  Offset (ps)
====================================  ==========
``g_bank[0].u_hit_memory_a``          -11.2
``g_bank[0].u_hit_memory_b``          +4.6
``g_bank[1].u_hit_memory_a``          +19.0
``g_bank[1].u_hit_memory_b``          +6.6
``g_bank[2].u_hit_memory_a``          +11.6
``g_bank[2].u_hit_memory_b``          -9.4
``g_bank[3].u_hit_memory_a``          +11.4
``g_bank[3].u_hit_memory_b``          -7.9
``u_window_table``                    +3.3
====================================  ==========

A first version fed each buffer from the net ahead of the nearest leaf
buffer, which left the B row 39 to 42 ps late and the table 21 ps early.

After the tree, ``scan_en`` is left free in the layout, so that the shift
paths are timed and repaired, and every port gets a buffer (180 inputs and
159 outputs, BUFx3).

2 Cause
=======

With the chains in the order that stitching gave them at placement (run 6),
hold repair at a margin of 10 ps met 5,223 ends and added 6,164 buffers, 4.7%
of the cell area:

.. code-block:: text

   RSZ-0046 Found 5223 endpoints with hold violations.
   final |  1 |  6164 |  0 |  +4.7% |  10.001 |  0.000 | u_seed_queue.g_entry\[25\].word\[35\]$_DFF_P_/SI

The following table gives the hold ends under 10 ps at FF before repair, by
kind.

===========================  ======  =======  ========
Ends                         < 0     0 to 5   5 to 10
===========================  ======  =======  ========
scan inputs (SI)             336     1,791    2,649
SRAM inputs                  149     43       40
port registers               214     1        0
other data inputs            0       14       44
===========================  ======  =======  ========

Neighbours in a chain were stitched by place before the tree existed, and
8,404 of the shift paths ran between flops on different leaf nets. Such a
path has the 30 ps of clock to QN at FF against 8 ps of uncertainty, the SI
hold time and the skew between two branches, which the 5% derates widen on
a latency of some 120 ps. Lower margins were tried first, and the following
table gives the buffers that hold repair added.

===============  ==========================  =======================
Margin (ps)      Plain buffers               HB delay cells freed
===============  ==========================  =======================
0                2,231                       1,598
4                4,357                       3,707
10               6,164                       --
===============  ==========================  =======================

3 Fix
=====

After the tree, each chain keeps its flops and its two ends and is ordered
anew: its flops are grouped by the leaf net that clocks them, the groups
follow the mean position of their flops in the old order, and within a group
the chain goes on to the nearest flop. Buffers that repair had put on a shift
path and that now drive nothing are removed (35). The order is written to
``scan_order.txt`` and beside the hand-off netlist as ``scan_chains.txt``.

.. code-block:: text

   cts: shift paths between clock leaves, 8404 before and 1501 after the new order
   RSZ-0046 Found 896 endpoints with hold violations.
   RSZ-0032 Inserted 1312 hold buffers.

The chain wire, as the sum of the distances between neighbours, grew from
38.5 to 47.3 mm. Keeping the old order within each group gave 61.2 mm.

4 Results
=========

The following table compares the stage with the old order (run 6) and the
new one (run 7). Area is that of cells, taps and macros in the core.

===========================  ====================  ====================
Figure                       Run 6                 Run 7
===========================  ====================  ====================
Shift paths across leaves    8,404                 1,501
Worst hold, unrepaired       -52.7 ps              -32.9 ps
Hold ends under 10 ps        5,223                 896
Hold buffers                 6,245                 1,362
Area                         10,720.4 um2 (62.2%)  10,346.6 um2 (60.0%)
Setup at SS, end of repair   +26.6 ps              +25.6 ps
===========================  ====================  ====================

The report of run 7 (commit b747c2a) read:

.. code-block:: text

   timing: setup at ss, wns 23.4 ps, tns 0.0 ps
   timing: hold at ff, worst 10.0 ps
   clocks: clk_core at ss, 10070 registers from 203.6 to 233.9 ps, mean 215.7 ps, port registers within 13.4 ps
   clocks: clk_ring at ss,   494 registers from 110.0 to 115.5 ps, mean 112.8 ps, port registers within 2.7 ps
   density: lane    59.3% (2692.6 of 4538.0 um2)

5 Open
======

The stage runs on estimated wires. Run 6 was made on the same files with the
new order left out, with the earlier SRAM feed and without the port buffers. The scan check of the other checks compares a netlist with
the list beside it, which for the final netlist is the new order.
