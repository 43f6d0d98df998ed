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
62   DRC draws on run 61's layouts: release 1.0's        every draw passed; 166 of 187
     default and seeds 17 to 38, the grade's seeds 17    windows read on release 1.0, 150
     to 26, release 1.5's seeds 17 to 23                 on the grade
63   ``make signoff`` from a clean checkout of 7199243   SIGNOFF PASS at all seven levels,
                                                         every project check passed
64   ``signoff run --release`` on release 1.5's layout   SIGNOFF PASS, nothing open
     of run 63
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

5 Run 62, DRC Windows
=====================

The sign-off's DRC deck runs on 38 of the 187 windows of release 1.0's die
(17 x 11, about 9.6 x 9.9 um) in one run, and on 47 of the derivative's 234,
and ``--seed`` draws others. Run 62 drew on run 61's layouts with ``signoff
run --only drc``, each draw in a folder of its own at 3 threads (4 for the
default draw and seeds 17 and 18), and every draw passed with no marker
outside the rules that stock blocks break. The folders of the earlier draws
of release 1.0 and the grade were no longer at hand, so run 62 drew those
seeds again. ``scripts/drc_windows.py`` read the windows of every draw, and
the default draws of the grade and of the changed levels come from run 63.
The following table gives the union of each released layout's draws.

===================  ===========================================  =============
Layout               Draws                                        Windows read
===================  ===========================================  =============
release 1.0          the default and seeds 17 to 32, as drawn     162 of 187,
                     before                                       86.6%
release 1.0          the same and seeds 33 to 38 (23 draws)       166 of 187,
                                                                  88.8%
grade                the default and seeds 17 to 24, as drawn     148 of 187,
                     before                                       79.1%
grade                the same and seeds 25 and 26 (11 draws)      150 of 187,
                                                                  80.2%
release 1.2 on       the default and seeds 17 to 20, the seeds    115 of 187,
release 1.0          from release 1.0's draws                     61.5%
release 1.2 on the   the default and seeds 17 to 20, the seeds    116 of 187,
grade                from the grade's draws                       62.0%
release 1.3          the default and seeds 17 to 23, the seeds    180 of 234,
                     from release 1.5's draws                     76.9%
release 1.4          the default and seeds 17 to 20, the seeds    146 of 234,
                     from release 1.5's draws                     62.4%
release 1.5          the default and seeds 17 to 43 and 45 (the   211 of 234,
                     Z Acceptance of 320 in Metal record,         90.2%
                     section 6)
===================  ===========================================  =============

A seed reads the same windows on the levels of one outline but for one or
two. Of seeds 17 to 26, drawn on both release 1.0 and the grade, two read
the same 38 windows on both, seven differ by one window and seed 18 by two.
The default draws of the grade and of release 1.2's levels differ from
release 1.0's by one or two windows, and release 1.5's from the
derivative's by one. The unions of release 1.2 to 1.4, whose seeds were
not drawn again on their own layouts, can therefore differ from the truth
by about a window a draw. Release 1.4's comes out at 146, as its own draws
gave.

The draws were stopped for time, before the rule that ten draws in a row
add at most one window between them was met on either layout. The last ten
draws of release 1.0 added 10 windows, and the grade's draws stopped at seed
26. Each window that no draw read on release 1.0's layout is given below,
with the share of it that the SRAM macros and the cell rows cover.

.. code-block:: text

   (0,0)  x 0.0-9.6     y 0.0-9.9     SRAM  0%, rows 79%, no macro (south-west corner)
   (3,0) (3,1) (3,2) (3,3)            SRAM 78 to 87%, g_bank[0].u_hit_memory_b
   (3,9) (3,10)                       SRAM 77 and 87%, g_bank[0].u_hit_memory_a
   (6,1) (6,2)                        SRAM 86%, g_bank[1].u_hit_memory_b
   (6,5) (7,5)                        SRAM 42 and 50%, u_window_table (rows 9 and 0%)
   (6,7) (6,9) (6,10)                 SRAM 76 to 86%, g_bank[1].u_hit_memory_a
   (7,1)                              SRAM 72%, g_bank[2].u_hit_memory_b
   (7,7) (7,8) (7,10)                 SRAM 64 to 72%, g_bank[2].u_hit_memory_a
   (10,1) (10,2)                      SRAM 76%, g_bank[3].u_hit_memory_b (rows 3%)
   (10,7)                             SRAM 76%, g_bank[3].u_hit_memory_a (rows 3%)

Twenty of the 21 lie over a memory macro, with 42 to 87% of the window
SRAM, which the deck reads as a black box, and one, at the south-west
corner, holds cell rows over 79% of it. On the grade's fewer draws 37
windows were never read: the same 21, ten more over the memories, (6,0),
(6,4), (6,6), (7,0), (8,1), (8,2), (10,0), (10,3), (10,8) and (10,9), with 15
to 77% SRAM, and six with cell rows alone, (0,1), (0,3), (9,2), (14,0),
(16,4) and (16,10).

6 Run 63, Clean Sign-off of Release 1.5.1
=========================================

``make signoff`` ran from a clean clone of commit 7199243 into an empty build
folder, at 8 threads a level, and exited 0 after 2 h 34 min 41 s. It ran
beside the DRC draws of run 62, two to four at a time, and a CI run, so it
took longer than run 59's 81 min 52 s. Every level gave SIGNOFF PASS, and
every project check passed on each: floorplan, layout targets, scan shift
through all chains, four-state reset, reset synchronizers, view checks,
release 1.0's pin order for every other level, and the count of full-window
seeds for the derivative's three levels.

.. code-block:: text

   SIGNOFF PASS lapidary_tf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lapidary_tf_1150: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lapidary_tf_min_hits: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lapidary_tf_1150_min_hits: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lapidary_tf_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lapidary_tf_wide_min_hits: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lapidary_tf_wide_min_hits_zwin: 30 passed; not applicable: antenna, rebuilt, levels, faults
   capacity_check.py: 10 full-window events, 0 failed

The DEF, GDS, netlist and SPEF of each level's final layout and every file
of its hand-off folder, 93 files over the seven levels, equal run 61's byte
for byte. Run 59's files are not on the machine that ran runs 61 to 63, so
they were not compared with these directly. The sign-off figures that the
``--record`` runs wrote to ``runs/signoff.csv`` (16 to 28 a level, among them
setup and hold slack, power, cell area, wire length and synthesized cells)
came out equal in run 63 at the precision recorded, for every level, and
the three changes accepted their committed netlist digests, so the layouts
give the figures of runs 52, 58 and 59. The following table gives the main
figures of run 63, which equal those of run 59.

==================================  ==========  =========  ==========  =========
Level                               Setup at    Hold at    Power       IR drop
                                    SS (ps)     FF (ps)    (mW, est.)  (est.)
==================================  ==========  =========  ==========  =========
``lapidary_tf``                     +46.8       +9.0       44.84       1.35%
``lapidary_tf_1150``                +30.3       +8.9       47.87       1.44%
``lapidary_tf_min_hits``            +46.8       +9.6       44.85       1.35%
``lapidary_tf_1150_min_hits``       +30.3       +8.9       47.89       1.44%
``lapidary_tf_wide``                +41.3       +8.2       46.62       1.25%
``lapidary_tf_wide_min_hits``       +39.4       +8.3       46.80       1.25%
``lapidary_tf_wide_min_hits_zwin``  +35.7       +8.3       46.81       1.25%
==================================  ==========  =========  ==========  =========

``.ci/run`` on a clean clone of 7199243 with an empty home folder passed its
33 steps in 42 min 7 s, beside run 63 and two DRC draws, and again in
31 min 24 s, its first 5 min beside a 14-process read of the DRC windows.
Neither run met the 20 min aim. The same steps took 10 min 51 s on an idle
machine for release 1.5.

7 Run 64, Release Run
=====================

``signoff run signoff/lapidary_tf_wide_min_hits_zwin.toml --release`` on the
layout of run 63, at 8 threads, gave SIGNOFF PASS with nothing open, 30
checks, in 33 min 38 s beside the last DRC draws.

8 Not Checked
=============

- Run 59's files were not on the machine of runs 61 to 64, so the layouts
  and views were compared byte for byte with run 61's rebuild of release
  1.5, and with run 59 only through the recorded sign-off figures and the
  netlist digests (section 6).
- The DRC draws were stopped before ten draws in a row added at most one
  window: 21 windows of release 1.0's die and 37 of the grade's were never
  read (section 5). The unions of release 1.2 to 1.4 take their seeds'
  windows from another level of the same outline.
- ``eco/zwin/map.tcl`` still says in a comment that the estimate reads up to
  20 ps above the extracted slew, since the released scripts stay as they
  are. The specification, section 15.3, gives the error both ways.
- The hand-off SPEF of release 1.5 puts one tap net at 340.5 ps, over the
  library's 320 ps, where the sign-off reads 317.6 ps (section 3).
