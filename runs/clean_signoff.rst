.. ============================================================================
.. clean_signoff.rst : whole sign-off from a clean checkout
.. ============================================================================

=========================
Sign-off from a Checkout
=========================

1 Run
=====

``make signoff`` ran on a clean checkout of commit 824abf2, after RTL freeze
and the fixed outline, with an empty build folder and 8 threads (run 13). It
rebuilt synthesis, floorplan, power grid, scan, placement, clock trees,
routing, the last repair, the GDS and the hand-off views, then ran the
sign-off command and the project's own checks. It took 29 min 18 s.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1050 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lapidary_tf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   108 passed, 0 failed
   check_targets: 11 passed, 0 failed
   scan_result: 8 chains shifted, every bit as expected
   four_state_result: PASS build/checks/four_state/netlist.log: 322 core and 29 ring samples, none unknown, 3 events closed, 2 ring reads answered

2 Result
========

Every figure that the record check holds equals that of run 12: setup
+46.2 ps at SS, hold +9.1 ps at FF, 44.79 mW and 376,692 um of wire. The
layout of the fixed outline is therefore the one that run 12 signed off.
The drc check read 38 windows with the default draw, as run 12 did, so it
adds no coverage of the die beyond that draw.

3 More DRC Draws
================

The deck checks 38 of the die's 187 windows of 10 um in one run, drawn by a
seed. Two more draws ran on the layout of run 13 with ``--only drc`` and
seeds 3 and 4, and both passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 871 s
           note: 60754 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 873 s
           note: 60598 markers lie in 14 rules that stock blocks break too, and are not judged

With the default draw and seed 2 of run 12, four draws of 38 windows have
passed. The draws may overlap, and which windows each covered was not read
out, so the share of the die that the deck has seen is not known.
