.. ============================================================================
.. scan.rst : scan chains of the placed block and their shift simulation
.. ============================================================================

===========
Scan Chains
===========

1 Chains
========

Every flip-flop of the synthesized netlist without an asynchronous reset is
a ``DFFHQN`` cell, and the layout swaps each one outside the synchronizers
for the ``SDFH`` scan flop of the same drive after the floorplan. The chains
are stitched by location after the first global placement. ``SDFH`` has only
an inverted output, so every flop inverts the bit that it shifts. The timing
repair that follows the stitching may put buffers and inverters between two
flops of a chain.

The chains below were traced in the placed netlist (``place.v``) of a clean
export of commit d161aea, from each ``scan_out`` back to its ``scan_in``.
Inverters count the repair's own cells and the design's inverters to which
repair moved an ``SI`` pin. A chain is inverted where its flops and inverters
together are odd in number.

=====  ==========  =====  =========  =======  ==========
Chain  Clock       Flops  Inverters  Buffers  scan_out
=====  ==========  =====  =========  =======  ==========
0      clk_core    1435   10         3        inverted
1      clk_core    1435   30         5        inverted
2      clk_core    1435   44         10       inverted
3      clk_core    1436   46         32       true
4      clk_core    1435   10         5        inverted
5      clk_core    1435   8          4        inverted
6      clk_core    1436   0          0        true
7      clk_ring    484    0          0        true
=====  ==========  =====  =========  =======  ==========

The 10,531 scan flops all stand in exactly one chain, and the traced order of
every chain equals the list that stitching wrote. The seven ``clk_core``
chains hold 1435 or 1436 flops, 0.07% apart against the specification's 5%.
No chain mixes clocks, so no lockup latch is needed. ``scan_en`` reaches the
test enable of every scan flop and every clock gate without inversion.

2 Flops Left Out
================

The following table lists the 24 flops that stay out of the chains.

=================  =====  ==================================  ======================
Cell               Flops  Instances                           Reason
=================  =====  ==================================  ======================
``DFFASRHQNx1``    6      ``u_reset_sync_core``,              reset synchronizers,
                          ``u_reset_sync_ring``,              with an asynchronous
                          ``u_reset_sync_ring_core``          set that no ASAP7 scan
                                                              flop has
``DFFHQNx1``       12     ``u_ring_node.u_write_fifo``        Gray pointer
                          ``.u_sync_read_gray``,              synchronizers
                          ``.u_sync_write_gray``
``DFFHQNx1``       4      ``u_ring_node.u_snapshot``          handshake toggle
                          ``.u_sync_request``,                synchronizers
                          ``.u_sync_acknowledge``
``DFFHQNx1``       2      ``u_ring_node.u_sync_ring_held``    ring reset seen from
                                                              the core
=================  =====  ==================================  ======================

The specification keeps the flops of ``sync_cell`` and ``reset_sync`` out of
the chains. A synchronizer's first stage samples a signal of the other clock,
so in a chain it would capture an unpredictable bit.

3 Shift Simulation
==================

``make check-scan`` traces the chains as above and then simulates the
netlist in four states with the kit's cell models and without their timing
checks. Both clock ports take a 200 MHz clock, ``scan_en`` is held high and
every flop starts unknown. Each chain is fed its own maximal-length sequence
for the longest chain's length plus 256 bits, and every bit that leaves a
``scan_out`` is compared with the bit shifted in one chain length earlier,
inverted where the traced parity says so. Before the first bit arrives the
output must stay unknown, so a chain shorter than traced also fails.

The flop models drive their output 10 ps after the clock edge in the run's
copy of the cell models. Without that step a flop behind a clock gate or a
clock buffer would sample data that a flop of the same edge had already
changed, because no cell has a delay.

The run on the placed netlist of d161aea, at two threads, printed:

.. code-block:: text

   SCAN chain 0 length 1435 inverted: 258 bits checked, 0 wrong, 0 known early
   SCAN chain 3 length 1436 true: 257 bits checked, 0 wrong, 0 known early
   SCAN chain 7 length 484 true: 1209 bits checked, 0 wrong, 0 known early
   SCAN PASS

Every chain returned every bit as shifted in. The placed netlist of that
export, made at two threads, is identical to the one that the flow wrote at
eight. The check took 11 s, 8 s of it for tracing the netlist.

4 Broken Copies
===============

The check was run once on a copy of the placed netlist in which the ``SI``
pin of the 700th flop of chain 2
(``u_stub_binner.g_buffer[0].g_layer[3].g_bin[16].count[0]``) was left open.
Tracing stopped there:

.. code-block:: text

   FAIL chain 2: broken after 736 flops from scan_out[2]: ...count[0]$_SDFF_PP0_/SI is open
   FAIL 699 scan flops in no chain, such as ...
   scan_chains: 2 failures

The shift simulation of the same copy, given the figures traced in the intact
netlist, found every one of the 258 bits of chain 2 unknown and ended with
``SCAN FAIL``, while the other seven chains passed.

A second copy swapped the ``SI`` nets of the 100th and the 900th flop of
chain 2, which closes flops 100 to 899 into a loop. The chain then traces
with 635 flops, and the shift simulation with the figures of that copy passed
(``SCAN PASS``, 1058 bits of chain 2 as shifted in). The comparison with the
stitching list, the count of flops in no chain and the balance rule each
failed:

.. code-block:: text

   FAIL 800 scan flops in no chain, such as ...
   FAIL clk_core chains from 635 to 1436 flops, 55.8% apart, limit 5%
   FAIL chain 2: netlist order differs from the stitching list at position 99 (635 flops traced, 1435 listed)

5 Not Checked
=============

The simulation has no delays, so shift timing and hold on the chains are
left to the sign-off's shift mode. Capture is not simulated and no test
patterns are generated, so fault coverage is unknown. The clock tree and
routing are not built yet, and the check has not run on a routed netlist.
