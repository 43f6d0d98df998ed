.. ============================================================================
.. release_1_5_1.rst : rebuild, tap slews and DRC windows of release 1.5.1
.. ============================================================================

=================================================
Release 1.5.1: Rebuild, Tap Slews and DRC Windows
=================================================

1 Runs
======

Release 1.5.1 changes no RTL, testbench, constraint, layout script, setting,
sign-off configuration or view. It describes release 1.5 for a top in one
place, measures the tap slews of release 1.5 against both extractions, and
counts the windows that the sign-off's DRC draws have read on every released
layout. The following table lists its runs.

===  ==================================================  ==================================
Run  What                                                Result
===  ==================================================  ==================================
61   every level's layout and views from a clean         all seven levels built in
     checkout of 5d9f6ac into an empty build folder,     10 min 33 s; the sign-off's
     without sign-off; the sign-off's electrical check   electrical check passed; tap slews
     and the tap slews on release 1.5's layout           read both ways
===  ==================================================  ==================================

2 Run 61, Rebuild of Release 1.5
================================

The layouts and views of all seven levels were built from a clean clone of
commit 5d9f6ac into an empty build folder, at 8 threads a level: release 1.0
first, then the three other levels of its outline beside the three of the
derivative, as ``make signoff`` orders them, with each level's layout and
view targets but not the sign-off. Every target passed, in 10 min 33 s in
all.

==================================  ===========================  ==============
Level                               Targets                      Done after (s)
==================================  ===========================  ==============
``lapidary_tf``                     ``gds handoff``              191
``lapidary_tf_1150``                ``gds handoff``              382
``lapidary_tf_wide``                ``gds handoff``              396
``lapidary_tf_min_hits``            ``eco-gds eco-handoff``      493
``lapidary_tf_wide_min_hits``       ``eco-gds eco-handoff``      522
``lapidary_tf_1150_min_hits``       ``eco-gds eco-handoff``      563
``lapidary_tf_wide_min_hits_zwin``  ``metal-gds metal-handoff``  633
==================================  ===========================  ==============

The three changes read their committed point lists, which hold the digests
of both netlists that each comparison read, and the build stops on a netlist
that differs. Every list was accepted, so the synthesized netlists of the
released and changed RTL equal those of runs 38, 53 and 58:

.. code-block:: text

   eco_points_list.py: 32 committed points, made from these netlists
   eco_points_list.py: 16 committed points, made from these netlists

The layout tool's own figures of release 1.5 equal those that run 58
recorded: the worst endpoints behind the tapped nets at 45.7, 23.8 and
271.9 ps on its extraction, and the ``clk_core`` tree at SS with a mean of
231.1 ps and a skew of 33.8 ps in the layout target check. The layout picture drawn
again from run 61's release 1.5 layout differs from the committed one in 85
of its 493,600 pixels, each by at most 12 levels of one colour channel,
where the picture's palette was quantized differently. The committed
pictures stay as drawn. Run 63 signs off the same levels from a clean
checkout of release 1.5.1 and compares its files with run 61's byte for
byte (section 6).

3 Tap Slews
===========

The mapping stage buffers every tap whose placement estimate of the slew at
SS is above 300 ps. The specification said that the estimate read up to
20 ps above the extracted slew, from the two taps that failed the trial
sign-off of run 56. ``make metal-tap-slews LEVEL=lapidary_tf_wide_min_hits_zwin``
now reads the worst slew at the taken spares' pins of each of the 176 tap
nets on the mapped database, first from placement as the mapping reads it
and then with routed parasitics, and gives the estimate less the extracted
slew. It ran twice on run 61's layout, once with the layout tool's
extraction, which the hand-off SPEF carries, and once with the sign-off's
own extraction at SS, which ``signoff run --only electrical`` on the same
layout wrote in its parasitics folder. That electrical check passed, with
the worst slew at SS at the tap of section 15.3 of the specification:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 845 s
           pass slew/func/SS: 0 pins over; worst spare_c4r3_nor2/A 0.3176 ns (at most 0.32)
   taps: 176 tap nets read by 215 taken spares
   taps: estimate minus extraction (final.spef) from -45.1 to +40.9 ps over 176 taps
   taps: estimate minus extraction (SS.spef) from -22.0 to +44.9 ps over 176 taps

The estimate errs both ways. The following table gives the taps at both
ends, with the extracted slew of each extraction.

==========================  ====  ====  ========  =========  =========
Net of lane's search lane   Lane  Slot  Estimate  Sign-off   Hand-off
                                        (ps)      (ps)       SPEF (ps)
==========================  ====  ====  ========  =========  =========
``_0770_``                  1     1     295.4     317.4      340.5
``_0630_``                  1     0     226.3     247.8      265.0
``_0758_``                  3     1     148.7     166.5      178.0
``_0682_``                  6     0     296.1     264.4      281.1
``_2227_``                  4     1     178.5     133.6      137.6
==========================  ====  ====  ========  =========  =========

The estimate reads low on 79 of the 176 taps against the sign-off's
extraction and on 131 against the layout tool's. The extracted reading on the
mapped database equals that on the final database with the same SPEF
(340.5 ps at ``spare_c4r3_nor2/A``), since routing changed no connection. The layout tool times the
sign-off's parasitics 0.2 ps below the sign-off's own timer at
``spare_c4r3_nor2/A``. The layout tool's extraction reads that tap at
340.5 ps, above the library's 320 ps, on its net's three loads (the spare's
pin and two registers of lane 1), and the same parasitics in OpenROAD's
timer give 340.7 ps. It is the only net over the limit on the hand-off
SPEF of any level: the worst of the other six levels is 300.5 ps
(``lapidary_tf_1150_min_hits``). A top that times release 1.5 flat on the
hand-off SPEF therefore sees this net over the limit by 20.5 ps. The
sign-off, against which the limit is checked, reads 317.6 ps. The
specification, section 15.3, now gives the error both ways, and a margin of
50 ps for a later metal change, which covers the largest error seen against
either extraction.

4 Figures for the Integration Notes
===================================

The integration notes now describe release 1.5 in their first ten sections.
Where a figure of release 1.0 had never been measured on the derivative's
outline, it was measured on run 61's files with ``make integration-figures``
and the project's check scripts at 2 threads: the abstract's distances from
each edge, the pin groups, the M8 and M9 straps, the port budgets and
reference registers of the hand-off constraints, hold at the pins by
interface, the reset wire delays, the scan chains, the view check and the
nets changed against release 1.4. Each method was first run on release
1.0's layout of run 61, where it gave release 1.0's recorded figures, but
for hold at the pins, which it put within 2.4 ps of the sign-off's figures
of run 17, since the sign-off extracts its own parasitics.

The measurement corrected these statements of the notes:

- The spare flops hang on 28 ungated ``clk_core`` leaves and 2 of
  ``clk_ring``, not 27 and 3, as the spare-cell list shows.
- The routed wires of 468 nets differ from release 1.4's, the 455 changed
  nets and 13 neighbours, where the notes gave 455 for the GDS.
- The east pins of release 1.0 stand 1.008 to 1.056 um apart, not about
  0.84 um.
- The hand-off's reference registers are not always the registers nearest
  the mean on the final extraction: release 1.5's ``clk_ring`` reference
  arrives 4.8 ps after the mean at SS, so the notes give each reference's
  offset.
- The layout tool reads the seed inputs' hold at FF at +7.7 ps, below the
  sign-off's +8.3 ps for the whole block, on its own extraction.
