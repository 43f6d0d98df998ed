.. ============================================================================
.. releases.rst : releases of the sector engine and their figures
.. ============================================================================

===================================
Lapidary-TF Sector Engine: Releases
===================================

1 Releases
==========

Lapidary-TF is released as a hard macro, one flat level on ASAP7 with nine
SRAM macros, and each release is a commit from which ``make signoff`` rebuilds
every level of that release and of the releases before it. Release 1.0 fixes
the RTL, the constraints and the layout scripts. Later changes to the
released block go through ``eco/``, as the specification describes in
section 10, so that the release commit keeps rebuilding the released design.
A top takes release 1.5, and the integration notes, sections 1 to 10,
describe that block.

The following table lists the releases. The clean sign-off is ``make
signoff`` from a clean checkout of the commit, and the release run is
``signoff run --release`` on the layout of that sign-off.

=======  ==========  ===================================  ================================  =========  =========
Release  Commit      Level                                Change                            Clean      Release
                                                                                            sign-off   run
=======  ==========  ===================================  ================================  =========  =========
1.0      fcf019b     ``lapidary_tf``                      the block at 941 ps (section 2)   run 18     run 19
1.1      5003b10     ``lapidary_tf_1150``                 speed grade at 870 ps, release    run 27     runs 28
                                                          1.0's RTL, outline and pins                  and 29
                                                          (section 3)
1.2      0ea17bc     ``lapidary_tf_min_hits``,            ring register ``MIN_HITS``, an    run 38     run 39
                     ``lapidary_tf_1150_min_hits``        ECO on both grades' routed
                                                          blocks (section 4)
1.2.1    903d6e9     the two levels of release 1.2        ECO edits built from a committed  run 41 on  run 43
                                                          list of changed points (section   6cd7779
                                                          4.4)
1.3      fc076ab     ``lapidary_tf_wide``                 two-slot derivative, ten          run 48     run 49
                                                          full-window seeds an event
                                                          (section 5)
1.4      951b2ab     ``lapidary_tf_wide_min_hits``        ``MIN_HITS`` and 40 spare         run 53     run 54
                                                          clusters on the derivative
                                                          (section 6)
1.5      5d9f6ac     ``lapidary_tf_wide_min_hits_zwin``   z acceptance of 320 in the metal  run 59     run 60
                                                          and via layers alone (section 7)
1.5.1    7199243     no new level                         documents reworked, tap slews     run 63     run 64
                                                          read, DRC windows counted
                                                          (section 8)
1.6      2ff9f77     the four levels of release 1.0's     lookup-stop ECO on release 1.0's  run 67     run 68
                     outline; ``scan_en`` timed at        lane, ``scan_en`` timed in the
                     every level                          shift mode (section 9)
=======  ==========  ===================================  ================================  =========  =========

Each clean sign-off gave SIGNOFF PASS for every level that the commit
builds, with every project check passed on each, and rebuilt the levels of
the earlier releases byte for byte. The following table gives the count.

=======  ==================  ========================================
Release  Levels signed off   Rebuilt byte for byte
=======  ==================  ========================================
1.0      1 (run 18)          the layout of run 17
1.1      2 (run 27)          release 1.0
1.2      4 (run 38)          both released blocks
1.2.1    4 (run 41)          every layout equal to run 38's
1.3      5 (run 48)          the four released levels
1.4      6 (run 53)          the five released levels
1.5      7 (run 59)          the six released levels
1.5.1    7 (run 63)          the seven levels, equal to run 61's
1.6      7 (run 67)          every layout equal to run 65's
=======  ==================  ========================================

The following table gives the state of each item of the design and its
checks.

==================================  ======================================================================
Item                                State
==================================  ======================================================================
RTL, ``LANES`` = 8                  every unit and macro at full size, frozen, revised by the second
                                    review
Testbench                           twelve runs against the reference model, passes in Verilator and in
                                    the four-state simulator
Sign-off of release 1.0             both modes (func and shift), SS, TT and FF, SIGNOFF PASS (run 18,
                                    again in run 27)
Sign-off of the 1.15 GHz grade      both modes, SS, TT and FF, SIGNOFF PASS (run 27)
Release 1.2                         the ``MIN_HITS`` change on both grades' routed blocks, SIGNOFF PASS
                                    for both (run 38), section 4
Release 1.3                         the two-slot derivative ``lapidary_tf_wide``, SIGNOFF PASS (runs 47
                                    and 48), section 5
Release 1.4                         ``MIN_HITS`` and spare cells on the derivative,
                                    ``lapidary_tf_wide_min_hits``, SIGNOFF PASS (runs 52 and 53), release
                                    bar passed (run 54), section 6
Release 1.5                         z acceptance of 320 in metal alone,
                                    ``lapidary_tf_wide_min_hits_zwin``, SIGNOFF PASS (runs 58 and 59),
                                    release bar passed (run 60), section 7
Release 1.6                         lookup-stop ECO on the four levels of release 1.0's outline,
                                    ``scan_en`` timed in the shift mode at every level, SIGNOFF PASS (run 67),
                                    section 9
Scan shift                          through all eight chains of the hand-off netlist, passes (the Scan
                                    Chains record)
Four-state reset simulation         RTL and synthesized netlist, no control output unknown after reset
Reset synchronizer check            synthesized and hand-off netlists, passes
Floorplan and layout target checks  pass
Hand-off view checks                Liberty at SS and FF and the LEF, pass (the Hand-off View Checks
                                    record)
Hand-off views                      GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, pin order, scan
                                    order, built by ``make gds`` and ``make handoff``
==================================  ======================================================================

2 Release 1.0
=============

2.1 Layout
----------

.. figure:: layout.png
   :alt: Floorplan of the routed block: cells shaded by region, the eight hit
         memories and the window table, the M7 reserve over the lane field and
         east strip, and the pins on the west, east and south edges

   Floorplan of the routed block: cells shaded by region, the eight hit
   memories and the window table, the M7 reserve over the lane field and east
   strip, and the pins on the west, east and south edges.

The picture is drawn by ``make picture`` from the routed block of run 17,
which run 18 rebuilt byte for byte. Cells are shaded by the region of their
unit, and the eight hit memories are named by layer bank (L0 to L3) and event
buffer (A north, B south). The hatched band is the M7 reserve for the die's
stub bus. Stubs and seeds enter on the west edge, tracks leave on the east
edge, and the ring, clock, reset and scan pins are on the south edge.
Placement does not fence the units, so some seed queue cells sit in the lane
field, and some lane and stub binner cells sit in the bank channels.

2.2 Sign-off
------------

Release 1.0 is commit fcf019b. Sign-off run 18, ``make signoff`` from a
clean checkout of that commit, rebuilt the block to GDS and the hand-off
views and gave SIGNOFF PASS, with 29 checks passed and none failed, against
the limits of RTL freeze (the outline's die area as a goal and a cell limit
of 74,000). The project's own checks passed on the same layout and views
(the Closure and Release 1.0 record). ``signoff run
signoff/lapidary_tf.toml --release`` on the same layout (run 19) passed with
nothing open. Every sign-off check and every project check is closed, and no
item is pending. The known limits of section 9 stay open as written there,
and none of them fails a check. The full-window count is a limit of the
specified memories and layer order (the specification, section 6.3).

2.3 Targets and Measured Results
--------------------------------

The following figures come from sign-off run 18 (commit fcf019b) unless the
row names another run. Figures that involve the SRAM macros are estimates
(est.).

=========================================  ====================  ====================================================
Target                                     Limit                 Measured
=========================================  ====================  ====================================================
Setup at SS, func, 941 ps                  0 ps, 5% OCV, 28 ps   +46.8 ps, TNS 0
                                           uncertainty
Setup at SS, shift, 5 ns                   0 ps                  +710.9 ps
Hold, every mode and corner                0 ps, 8 ps            +9.0 ps (FF)
                                           uncertainty
Event period at the stub port              160 cycles            160, also in back-to-back events that truncate
Track latency from the first stub word     400 cycles            306
Truncated seeds in the workload            0                     0
Full-window seeds completed in an event    10 (the banks' read   4 back to back, 7 when the age deadline ends the
                                           bound)                slot (``full_windows`` run, the Bench record), and
                                                                 at most 6 by any schedule
Size                                       about 37,000 cells    36,588 cells synthesized at eight lanes
                                           (first estimate
                                           51,000)
Die area                                   17,821 um2, fixed at  162.972 x 109.350 um, 17,821.0 um2
                                           RTL freeze
Utilization                                52% at the floorplan  52.0% (60.6% routed)
Outline, long side east-west               1.5:1                 core 160.812 x 107.190 um, 1.50:1
SLVT share of cells                        25%                   3.4%
Static IR drop per rail                    3%                    1.35% (est.)
Power, workload at 941 ps                  \-                    44.84 mW, 37.04 mW in the macros (est.)
Clock skew, mean insertion delay at SS     \-                    28.8 ps, 204.4 ps (layout target check on run 48's
                                                                 layout)
Port registers off the mean clock arrival  5% of the period or   12.5 ps
                                           30 ps
Router and DRC markers                     0                     0 and 0
Region density, placement limit            60%                   57.1 to 59.5% routed
=========================================  ====================  ====================================================

The planned size was first estimated at about 51,000 cells with six lanes.
A lane synthesized to about 1,900 cells where the estimate had 5,500, so
``LANES`` is 8, the largest count that the requirements accept, and the
planned size is about 37,000 cells from RTL freeze on (the specification,
section 4.8). The sign-off's cell limit, 74,000, is a ceiling at twice that.
The design is neither padded nor cut to reach a number.

2.4 Hand-off Views
------------------

The following table lists the hand-off views, which ``make gds`` and ``make
handoff`` build from a clean checkout into ``build/flow/``. The integration
notes, sections 10 and 11.1, give what each view describes and leaves out, and
``make check-views`` holds the Liberty views and the LEF to the routed block.

======================================================  =================================  ==================
View                                                    File                               Built by
======================================================  =================================  ==================
GDS, merged with the kit's cells, SRAMs as black boxes  ``final.gds``                      ``make gds``
LEF abstract, M7 reserve left open                      ``handoff/lapidary_tf.lef``        ``make handoff``
Liberty, functional mode, SS and FF                     ``handoff/lapidary_tf_ss.lib``,    ``make handoff``
                                                        ``handoff/lapidary_tf_ff.lib``
Netlist, scan stitched                                  ``handoff/lapidary_tf.v``          ``make handoff``
Parasitics                                              ``handoff/lapidary_tf.spef``       ``make handoff``
Constraints, functional mode                            ``handoff/lapidary_tf.sdc``        ``make handoff``
Pin order                                               ``handoff/lapidary_tf.pins``       ``make handoff``
Scan order                                              ``handoff/scan_chains.txt``        ``make handoff``
======================================================  =================================  ==================

``make test`` runs, for release 1.0, the reference model's tests, the bench
under the four-state simulator, the function checks of sign-off (lock,
design, bench, coverage and mutants), synthesis and placement, the
equivalence proof of the placed netlist, the early sign-off on the placed
DEF, the floorplan check, the scan shift simulation, the four-state reset
simulation, the reset synchronizer check and the layout target check.

3 Release 1.1: Speed Grade at 1.15 GHz
======================================

3.1 Grade
---------

The grade ``lapidary_tf_1150`` is release 1.0's RTL and synthesized
netlist, laid out and closed with ``clk_core`` at 870 ps (1.149 GHz) under
its own sign-off configuration. Every other limit is release 1.0's, the data
port budgets stay in picoseconds, and the outline, die area, pin order, M7
reserve and M9 supply pins are those of release 1.0, so a top can take
either view set. Only the constraints differ, and the layout scripts and
settings are release 1.0's. Synthesis at 870 ps also closed timing, but
crowded the west strip past its 60% density. The specification, section 11,
lists what differs, and the Speed Grade record gives the paths, the plan and
each run. ``make signoff`` signs off both levels, and
``LEVEL=lapidary_tf_1150`` selects the grade for any other target, with its
build in ``build/flow_1150``. The grade's hand-off views are the files of
the table in section 2.4, and ``make gds handoff LEVEL=lapidary_tf_1150``
builds them there.

``make test`` runs, for the grade, the lock, design and bench checks with the
bench at 870 ps, synthesis and placement, the early sign-off and the
floorplan check.

3.2 Sign-off
------------

Release 1.1 is commit 5003b10, which adds the 1.15 GHz grade. Run 27,
``make signoff`` from a clean checkout of that commit, gave SIGNOFF PASS for
both levels and rebuilt release 1.0 byte for byte. The project's checks
(floorplan, layout targets with the SLVT share, the scan shift through every
chain, the four-state reset, the reset synchronizers, the view checks and,
for the grade, release 1.0's pin order) passed on both. ``signoff run
--release`` passed on the same layouts for both levels (runs 28 and 29),
with nothing open. The grade's layout in run 27 was that of run 26 byte for
byte, so the following figures come from the sign-off of run 26. Figures
that involve the SRAM macros are estimates (est.). Clock skew and mean
insertion delay come from the layout target check on run 48's layouts, and
the port registers' offsets are given for ``clk_core`` and ``clk_ring`` at
SS.

============================================  ====================  ====================  ==========================
Target                                        Limit                 Release 1.0 (run 18)  Grade (run 26)
============================================  ====================  ====================  ==========================
Setup at SS, func, 5% OCV, 28 ps uncertainty  0 ps                  +46.8 ps at 941 ps    +30.3 ps at 870 ps
Setup at SS, shift, 5 ns                      0 ps                  +710.9 ps             +707.7 ps
Hold at FF, 8 ps uncertainty                  0 ps                  +9.0 ps               +8.9 ps
Event period, latency, truncated seeds        160, 400, 0           160, 306, 0           160, 306, 0
SLVT share of cells                           25%                   3.4%                  13.3%
Cells synthesized                             ceiling 74,000        36,588                36,588 (the same netlist)
                                              (planned about
                                              37,000)
Die area                                      17,821 um2            17,821.0 um2          17,821.0 um2
Region density, routed                        60%                   57.1 to 59.5%         57.9 to 59.4%
Utilization, routed                           \-                    60.6%                 60.5%
Static IR drop per rail                       3%                    1.35% (est.)          1.44% (est.)
Power, workload                               \-                    44.84 mW (est.)       47.87 mW (est.)
Clock skew, mean insertion delay at SS        \-                    28.8 ps, 204.4 ps     29.4 ps, 214.3 ps
Port registers off the mean clock arrival     5% of the period or   9.4 and 12.5 ps       12.2 and 5.1 ps
                                              30 ps
Router and DRC markers                        0                     0 and 0               0 and 0
============================================  ====================  ====================  ==========================

The grade's clock insertion is 9.9 ps longer at SS, and its pins' hold
figures differ, so a top that changes grade must budget the grade's figures
(the integration notes, section 12).

4 Release 1.2: Minimum Inner Hits
=================================

4.1 Change
----------

At high pileup most two-hit tracks are fakes, so release 1.2 adds the ring
register ``MIN_HITS`` (address 0x043). It holds 2 after the core reset, the
released behaviour, and a ring write sets it to 3 or 4, any other value
being answered with status 3. Each event is judged against the value that
the register holds when its search slot opens, and a seed sends a track word
only with at least that many inner hits (the interface description, section
5.4). The change is an engineering change on the routed databases of both
grades. The released RTL, testbench, constraints, layout scripts, settings
and sign-off configurations stay as they are, and ``make`` rebuilds both
released databases byte for byte. The RTL, model, testbench and case changes
are patches in ``eco/min_hits/``, which make applies to a copy. The patched
RTL is synthesized with the release's script, and the points whose function
differs are listed (32 of 23,159, on 25 registers and clock gates). The new
netlist's cones behind them are copied into each routed database, the gates
left dead are removed, and the new cells are placed with every released cell
locked, stitched into the scan chains and routed. The specification, section
12, gives the method and targets, and the Minimum Inner Hits record the runs.

``make test`` applies the patches of ``eco/min_hits/`` to a copy, runs the
patched model's tests and the lock, design and bench checks of both ECO
levels.

4.2 Levels and Views
--------------------

The levels are ``lapidary_tf_min_hits`` (on release 1.0) and
``lapidary_tf_1150_min_hits`` (on the grade), each with its own sign-off
configuration, the grade's locked limits and a ``[frozen]`` table on the
released layout. ``make signoff`` signs off all four levels, and ``make
signoff-level LEVEL=lapidary_tf_min_hits`` one of them. The views of the
changed blocks are built in ``build/eco/min_hits/lapidary_tf/handoff/`` and
``build/eco/min_hits/lapidary_tf_1150/handoff/``, with the same pins (the
integration notes, section 13).

An ECO level (``LEVEL=lapidary_tf_min_hits``, ``lapidary_tf_1150_min_hits``
or, from release 1.4 on, ``lapidary_tf_wide_min_hits``) builds its released
level first and then its own stages: ``make eco-source`` (the patched copy),
``eco-synth``, ``eco-edits`` (the cones behind the committed list of
differing points), ``eco-points`` and ``eco-points-check`` (a new comparison
of the netlists, written over the committed list or held against it),
``eco-patch``, ``eco-final`` (the repair stage), ``eco-gds`` and
``eco-handoff``.

4.3 Sign-off
------------

Release 1.2 is commit 0ea17bc. Run 38, ``make signoff`` from a clean
checkout of that commit, gave SIGNOFF PASS for all four levels and rebuilt
both released blocks byte for byte. The project's checks passed on each:
floorplan, layout targets, the scan shift through every chain, the
four-state reset, the reset synchronizers, the view checks and release 1.0's
pin order. ``signoff run --release`` passed for both ECO levels on the same
layouts (run 39), with nothing open. The changed layouts of run 38 were
those of run 37 byte for byte, and the following figures come from the
sign-off of run 38. Figures that involve the SRAM macros are estimates
(est.), and the clock figures come from the layout target check on run 48's
layouts.

======================================  ===============  ==========================  ==========================
Target                                  Limit            Release 1.0 + ECO           Grade + ECO
======================================  ===============  ==========================  ==========================
Setup at SS, func                       0 ps             +46.8 ps at 941 ps          +30.3 ps at 870 ps
                                                         (released +46.8)            (released +30.3)
Hold at FF                              0 ps             +9.6 ps (released +9.0)     +8.9 ps (released +8.9)
Event period, latency, truncated seeds  160, 400, 0      160, 306, 0 at              160, 306, 0 at
                                                         ``MIN_HITS`` 2, 3 and 4     ``MIN_HITS`` 2, 3 and 4
Cells added, removed, moved, resized    450, 100, 0, 0   404, 66, 0, 0               414, 66, 0, 0
Nets rerouted                           2,000            971                         984
SLVT share of cells                     25%              3.4%                        13.2%
Region density, routed                  60%              57.1 to 59.7%               57.9 to 59.6%
Static IR drop per rail                 3%               1.35% (est.)                1.44% (est.)
Power, workload                         \-               44.85 mW (est.)             47.89 mW (est.)
Clock skew, mean insertion delay at SS  \-               28.8 ps, 204.5 ps           29.4 ps, 214.4 ps
Router and DRC markers                  0                0 and 0                     0 and 0
======================================  ===============  ==========================  ==========================

4.4 Release 1.2.1
-----------------

Release 1.2.1 mends the rebuild of release 1.2. The comparison of the
released and the patched netlist lists its differences within a time slice
of its own, so on a slow or loaded machine it returned 25 or 22 of the 32
points, and the build stopped at the edits (run 40). The list is now
committed in ``eco/min_hits/points.txt`` with the digests of both netlists,
the edits are built from it, and the build stops if either netlist differs.
``make eco-points`` writes the list anew from a complete comparison, and
``make eco-points-check`` reports whether the committed list still covers
every point that a new comparison finds.

Run 41, ``make signoff`` from a clean checkout of 6cd7779, took 63 min 40 s
and gave SIGNOFF PASS for all four levels with every project check passed.
Its layouts and views, and those of run 42, which built the ECO stages again
from empty folders, equal run 38's byte for byte, so the figures of section
4.3 stand. Run 43 passed ``signoff run --release`` for both ECO levels.
Release 1.2.1 is the commit that adds these records to 6cd7779, commit
903d6e9 (the Minimum Inner Hits record, section 9).

5 Release 1.3: Two-Slot Derivative
==================================

5.1 Design
----------

Release 1.0's banks give one candidate a cycle, and every seed reads layer 3
first, so only four full-window seeds finish when events come back to back.
The derivative ``lapidary_tf_wide`` keeps the function, the ports, the pins,
the clocks and the nine macros, and doubles each bank's read width with
``fakeram7_128x64`` hit memories, two slots a word. The binner keeps a 25-bit
copy of each bin's even-slot stub, so an odd slot is written in one cycle
with it as the word's lower half, and a lane forms both candidates of a read
and takes the least of its best hit and the two in its single-cycle loop. It
completes the requirements' ten full-window seeds an event. The
specification, section 13, gives the design and the cycle count, and the
Two-Slot Derivative record the runs. Its units are ``rtl/wide/``, its layout
scripts ``flow/wide/``, and every other file is shared with release 1.0.

``make test`` runs, for the derivative, the lock, design and bench checks,
the count of full-window seeds in its over-capacity run against the
specification's bounds (``make check-capacity``), synthesis and placement,
the equivalence proof of the placed netlist, the early sign-off on the
placed DEF and the floorplan check.

5.2 Layout
----------

.. figure:: layout_wide.png
   :alt: Floorplan of the derivative: the four bank units in one column, each
         bank's two memories facing across a channel, the lane field under the
         M7 reserve

   Floorplan of the derivative: the four bank units in one column, each
   bank's two memories facing across a channel, the lane field under the M7
   reserve.

The picture is drawn by ``make picture LEVEL=lapidary_tf_wide`` from the
routed block of run 47. Each bank's memories A and B face each other across
a 12 um channel that holds the bank's 64-bit read register, and the four
banks stand from north (L0) to south (L3).

5.3 Sign-off
------------

The derivative's RTL is frozen with the outline of run 47. Release 1.3 is
commit fc076ab. Run 48, ``make signoff`` from a clean checkout of it, gave
SIGNOFF PASS for all five levels and rebuilt the four released levels byte
for byte. It signed off the derivative against the specification's locked
limits and the die-area goal, with the record of run 47, and every project
check passed: floorplan, layout targets, scan shift through all eight
chains, four-state reset, reset synchronizers, view checks and release 1.0's
pin order by edge, layer and sequence. ``signoff run --release`` passed on
the same layout (run 49), with nothing open. Later commits add the records
and two CI steps and change nothing that ``make signoff`` builds or checks.
The layout of run 48 equals that of run 47 byte for byte, and the following
figures come from its sign-off. Figures that involve the SRAM macros are
estimates (est.), and the clock figures come from the layout target check on
run 48's layouts.

===============================================  ==============  ====================  ====================================
Target                                           Limit           Release 1.0 (run 18)  Derivative (run 48)
===============================================  ==============  ====================  ====================================
Setup at SS, func, 941 ps                        0 ps            +46.8 ps              +41.3 ps, TNS 0
Setup at SS, shift, 5 ns                         0 ps            +710.9 ps             +751.9 ps
Hold, every mode and corner                      0 ps            +9.0 ps (FF)          +8.2 ps (FF)
Event period at the stub port                    160 cycles      160                   160
Track latency                                    400 cycles      306                   277 (311 on the full-window set)
Truncated seeds in the workload                  0               0                     0
Full-window seeds, back to back                  10              4                     10 of 10 in every event of the
                                                                                       full-window set, 12 of 20 when more
                                                                                       arrive
Full-window seeds, age deadline ending the slot  \-              7                     17 of 30
Size                                             93,000 cells    36,588                46,486 synthesized
                                                 (planned
                                                 46,495)
Die area                                         21,554 um2 at   17,821.0 um2          179.388 x 120.150 um, 21,553.5 um2
                                                 RTL freeze
Utilization                                      52% at the      52.0%                 52.0% (60.9% routed)
                                                 floorplan
SLVT share of cells                              25%             3.4%                  7.1%
Region density, routed                           60%             57.1 to 59.5%         55.3 to 58.8%
Static IR drop per rail                          3%              1.35% (est.)          1.25% (est.)
Power, workload at 941 ps                        \-              44.84 mW (est.)       46.62 mW, 37.03 mW in the macros
                                                                                       (est.)
Clock skew, mean insertion delay at SS           \-              28.8 ps, 204.4 ps     26.4 ps, 230.6 ps
Router and DRC markers                           0               0 and 0               0 and 0
===============================================  ==============  ====================  ====================================

The sign-off's RTL comparison passed, but 632 of its 44,052 compare points,
the lanes' candidate metrics, rest on 20,000 random cycles and not on a
proof. The derivative's views are built in ``build/flow_wide/handoff/``, and
the integration notes, section 14, give what a top budgets.

6 Release 1.4: MIN_HITS and Spare Cells on the Derivative
=========================================================

6.1 Change
----------

The top needs one block with both release 1.2's ``MIN_HITS`` register and
release 1.3's ten full-window seeds. The derivative's RTL is frozen, so
``lapidary_tf_wide_min_hits`` brings the register into its routed database
by release 1.2's method: the shared patches of ``eco/min_hits/`` and a patch
of the derivative's top, a committed list of 32 changed points, the cones
copied in with every released cell locked, and repair of new cells and nets
only. The same stage places 40 clusters of spare cells (two scan flops and
28 gates each) on a 28 um grid and in each lane's field, so that later
changes can be made in metal alone. The specification, section 14, gives the
change, the spare set and the targets, and the Minimum Inner Hits and Spare
Cells record the runs.

``make test`` applies the patches to a copy for release 1.4 and runs the
patched model's tests, the lock, design and bench checks and the count of
full-window seeds.

6.2 Layout
----------

.. figure:: layout_wide_min_hits.png
   :alt: Floorplan of release 1.4: the derivative's layout with the 40 spare
         clusters marked, one on each tile of a 28 um grid and one in each
         lane's field, none in the bank channels

   Floorplan of release 1.4: the derivative's layout with the 40 spare
   clusters marked, one on each tile of a 28 um grid and one in each lane's
   field, none in the bank channels.

The picture is drawn by ``make picture LEVEL=lapidary_tf_wide_min_hits`` from
the routed block of run 52. The outline, pins, macros and released cells are
the derivative's, and the spare clusters are marked.

6.3 Sign-off
------------

Release 1.4 is commit 951b2ab, the block that meets every target with
``MIN_HITS``. Run 52 gave SIGNOFF PASS for the level with ``--record``. Run
53, ``make signoff`` from a clean checkout of the release, gave SIGNOFF PASS
for all six levels, rebuilt the five released levels and the layout of run
52 byte for byte, and passed the level again with the change's goals.
``signoff run --release`` passed on the same layout (run 54). In both runs
every project check passed: floorplan with the spare clusters counted per
tile and per lane, layout targets, scan shift through all eight chains and
the spare flops, four-state reset, reset synchronizers, view checks, release
1.0's pin order by edge, layer and sequence, and the count of full-window
seeds. The following figures come from its sign-off and checks, beside the
derivative's of run 48. The change is counted against the derivative, the
clock figures come from the layout target check, and figures that involve
the SRAM macros are estimates (est.).

===============================================  =================  ====================  ==================================
Target                                           Limit              Derivative (run 48)   Release 1.4 (run 52)
===============================================  =================  ====================  ==================================
Setup at SS, func, 941 ps                        0 ps               +41.3 ps              +39.4 ps, TNS 0
Setup at SS, shift, 5 ns                         0 ps               +751.9 ps             +751.5 ps
Hold, every mode and corner                      0 ps               +8.2 ps (FF)          +8.3 ps (FF)
Event period at the stub port, MIN_HITS 2 to 4   160 cycles         160                   160, 160 and 160
Latency on the full-window set, MIN_HITS 2 to 4  400 cycles         311                   311, 311 and 311
Truncated seeds, workload and full-window set    0                  0                     0
Full-window seeds, back to back                  10                 10 of 10              10 of 10
Size, synthesized                                93,000 cells       46,486                45,965 (the change's netlist,
                                                                                          synthesized again)
Placed cells, function's and spares apart        \-                 51,538                51,887 and 1,360
Spare cells' area                                \-                 \-                    143.5 um2, 1.48% of the cell area
Cells added, removed, resized, moved             1,850, 100, 0, 0   \-                    1,775, 66, 0, 0
Nets rerouted                                    2,000              \-                    1,375
Die area                                         21,554 um2         21,553.5 um2          21,553.5 um2
SLVT share of cells                              25%                7.1%                  7.0%
Region density, routed, with the spares          60%                55.3 to 58.8%         56.8 to 59.8%
Static IR drop per rail                          3%                 1.25% (est.)          1.25% (est.)
Power, workload at 941 ps                        \-                 46.62 mW (est.)       46.80 mW (est.)
Clock skew, mean insertion delay at SS           \-                 26.4 ps, 230.6 ps     33.6 ps, 231.1 ps
Router and DRC markers                           0                  0 and 0               0 and 0
===============================================  =================  ====================  ==================================

The spare flops add two to four pins to 30 clock leaves, which is where the
skew rises. The level's views, with the spare-cell list, are built in
``build/eco/min_hits_wide/lapidary_tf_wide/handoff/``, and the integration
notes, section 15, give what a top needs.

7 Release 1.5: Z Acceptance of 320 in Metal Alone
=================================================

7.1 Change
----------

The top integrates release 1.4 and keeps its base layers, so
``lapidary_tf_wide_min_hits_zwin`` narrows the lanes' z acceptance ``ZWIN``
from 384 to 320 in the metal and via layers alone, with release 1.4's spare
cells. A comparison of release 1.4's synthesized netlist with the changed one
lists the 16 acceptance registers. Each register's test on the ten kept bits
of dz is built from thirteen spare gates of one cluster and joins the early
term of its final AND gate, so the z compare keeps its released path. Seven
slow taps take a spare buffer. Only pin connections and wires change: 455
nets, no cell added, removed, moved or sized, fill and clock tree as
released. The specification, section 15, gives the change, the spares that
each test takes and those left, and the targets, and the Z Acceptance of 320
in Metal record the runs.

The metal-only level (``LEVEL=lapidary_tf_wide_min_hits_zwin``) builds
release 1.4 and then ``make metal-source``, ``metal-synth``, ``metal-points``
and ``metal-points-check``, ``metal-map`` (the tests on spare cells),
``metal-final`` (routing of the changed nets), ``metal-gds`` and
``metal-handoff`` (the Engineering Changes notes). ``make test`` runs the same
steps for release 1.5 as for release 1.4, on its own copy.

7.2 Layout
----------

.. figure:: layout_wide_min_hits_zwin.png
   :alt: Floorplan of release 1.5: release 1.4's layout with its spare
         clusters, the spares that the z tests took drawn dark in sixteen
         clusters of the lane field

   Floorplan of release 1.5: release 1.4's layout with its spare clusters,
   the spares that the z tests took drawn dark in sixteen clusters of the lane
   field.

The picture is drawn by ``make picture LEVEL=lapidary_tf_wide_min_hits_zwin``
from the layout of run 58. Every cell stands where release 1.4 placed it,
and the taken spares are drawn dark.

7.3 Sign-off
------------

Release 1.5 is commit 5d9f6ac, the block that meets every target with the
narrower window. Run 58 gave SIGNOFF PASS for the level with ``--record``.
Run 59, ``make signoff`` from a clean checkout of the release, gave SIGNOFF
PASS for all seven levels, rebuilt the six released levels and the layout of
run 58 byte for byte, and passed the level again with the change's goals.
``signoff run --release`` passed on the same layout (run 60). In both runs
every project check passed: floorplan with the free spares of each cluster
counted against the specification, layout targets, scan shift through all
eight chains, four-state reset, reset synchronizers, view checks, release
1.0's pin order and the count of full-window seeds. The following figures
come from run 58, beside release 1.4's of run 52. The change, the base
layers, the placement, the clock tree and the pins are compared with release
1.4, the worst endpoint behind the tapped nets is timed at SS on extracted
parasitics, the clock figures come from the layout target check, and figures
that involve the SRAM macros are estimates (est.).

===============================================  ================  ====================  ==========================================
Target                                           Limit             Release 1.4 (run 52)  Release 1.5 (run 58)
===============================================  ================  ====================  ==========================================
Setup at SS, func, 941 ps                        0 ps              +39.4 ps              +35.7 ps, TNS 0
Setup at SS, shift, 5 ns                         0 ps              +751.5 ps             +751.5 ps
Hold, every mode and corner                      0 ps              +8.3 ps (FF)          +8.3 ps (FF)
Event period at the stub port, MIN_HITS 2 to 4   160 cycles        160                   160, 160 and 160
Latency on the full-window set, MIN_HITS 2 to 4  400 cycles        311                   311, 311 and 311
Truncated seeds, workload and full-window set    0                 0                     0
Full-window seeds, back to back                  10                10 of 10              10 of 10 (up to 12 in a cut event)
Cells added, removed, resized, moved             0, 0, 0, 0        \-                    0, 0, 0, 0
Nets rerouted                                    700               \-                    468
Base layers, placement, clock tree, pins         unchanged from    \-                    unchanged
                                                 release 1.4
Spare cells taken                                \-                \-                    215 of 1,360 (905 gates and 80 flops left)
Worst endpoint behind the tapped nets, SS        \-                49.6 ps               23.8 ps (layout tool), +35.7 ps (sign-off)
Die area                                         21,554 um2        21,553.5 um2          21,553.5 um2
SLVT share of cells                              25%               7.0%                  7.0%
Region density, routed, with the spares          60%               56.8 to 59.8%         56.8 to 59.8%
Static IR drop per rail                          3%                1.25% (est.)          1.25% (est.)
Power, workload at 941 ps                        \-                46.80 mW (est.)       46.81 mW (est.)
Clock skew, mean insertion delay at SS           \-                33.6 ps, 231.1 ps     33.8 ps, 231.1 ps
Slew at SS                                       320 ps            292.4 ps              317.6 ps
Router and DRC markers                           0                 0 and 0               0 and 0
===============================================  ================  ====================  ==========================================

The level's views, with the spare-cell list marking each spare free or with
the test that took it, are built in
``build/eco/zwin/lapidary_tf_wide/handoff/``. The integration notes,
sections 1 to 10, describe the block for a top, and section 10.2 gives what
it swaps against release 1.4: the metal and via masks and the views, with
the pins, pin order and base layers of release 1.4.

8 Release 1.5.1
===============

Release 1.5.1 changes no level. It reworks the README, the integration notes
and this release document around release 1.5, reads the slew at release
1.5's taps against both extractions (the specification, section 15.3), and
counts the DRC windows that the sign-off's draws have read on every released
layout (the Release 1.5.1 record). Release 1.5.1 is commit 7199243. Run 63,
``make signoff`` from a clean checkout of it, gave SIGNOFF PASS for all
seven levels with every project check passed, and its 93 layout and view
files equal those of run 61, a rebuild of release 1.5, byte for byte. Every
sign-off figure that ``runs/signoff.csv`` records came out equal. Run 64,
``signoff run --release`` on release 1.5's layout of run 63, passed with
nothing open.

The following table gives the share of the die that the DRC draws have read
on each released layout, every draw having passed.

===================  =======  ===========================  =============
Layout               Draws    Source of the windows        Windows read
===================  =======  ===========================  =============
release 1.0          23       its own draws                166 of 187,
                                                           88.8%
grade                11       its own draws                150 of 187,
                                                           80.2%
release 1.2 on       5        its default, release 1.0's   115 of 187,
release 1.0                   seeds                        61.5%
release 1.2 on the   5        its default, the grade's     116 of 187,
grade                         seeds                        62.0%
release 1.3          8        its default, release 1.5's   180 of 234,
                              seeds                        76.9%
release 1.4          5        its own draws                146 of 234,
                                                           62.4%
release 1.5          29       its own draws                211 of 234,
                                                           90.2%
===================  =======  ===========================  =============

The windows never read lie over the memory macros but for one cell-row
window of release 1.0 and six more of the grade. A seed reads the same
windows on the levels of one outline but for one or two, so the unions taken
from another level's seeds may differ by about a window a draw.

9 Release 1.6: Lookup Stop and Scan Enable
==========================================

9.1 Change
----------

Release 1.6 mends release 1.0's lane on the four levels of release 1.0's
outline. A lane in its layer 0 lookup in the cycle after the slot's end by
the first word of the event after next read the occupancy that this word
had just cleared, and sent its three-layer track with ``trunc`` clear
(design review, WD-06). The lookup-stop ECO gives the lane the derivative's
stop rule with 24 gates on each grade's routed database, and the MIN_HITS
change of both grades carries the same patch and gates (the specification,
section 16). ``lapidary_tf`` and ``lapidary_tf_1150`` now sign off the
changed layouts, and the released databases are built as before. The bench
of each of the four levels runs the heavy-light test on the over-capacity
set, which release 1.0's lane fails at event 10, seed 17, and the sign-off
plants that lane in each level's copy and sees the bench fail.

Release 1.6 also times ``scan_en`` in the shift mode at every level, with
40% of the 5 ns period against each clock, where both modes had held it
constant. No layout changes for it, and the three levels of the derivative
keep their layouts and views.

9.2 Sign-off
------------

Release 1.6 is commit 2ff9f77. Run 67, ``make signoff`` from a clean
checkout of it, gave SIGNOFF PASS for all seven levels with every project
check passed, release 1.0's pin order checked on ``lapidary_tf`` too. Its
layouts and views equal those of runs 65 and 66 byte for byte, and every
figure that ``runs/signoff.csv`` records came out equal. The derivative's
three levels keep their layouts and views, which no input of the change
touches. Run 68, ``signoff run --release`` on run 67's layouts of the four
changed levels and of release 1.5, passed on each with nothing open. The
following table gives the changed levels' figures of run 67, which the Lookup
Stop and Scan Enable Timing record, section 5, sets beside release 1.5.1's.

=============================  ==================  ==================  ==================  ==================
Figure                         ``lapidary_tf``     ``lapidary_tf_      ``lapidary_tf_      ``lapidary_tf_
                                                   1150``              min_hits``          1150_min_hits``
=============================  ==================  ==================  ==================  ==================
Setup at SS, func (ps)         +46.8               +30.3               +46.9               +30.3
Hold, every mode (ps)          +9.0                +8.9                +9.6                +8.9
Cells added, removed           24, 0               24, 0               430, 66             439, 66
Nets rerouted                  91                  88                  1,021               937
Power, workload (mW, est.)     44.84               47.87               44.86               47.89
=============================  ==================  ==================  ==================  ==================

Each level of release 1.0's outline plants release 1.0's lane in a copy and
its bench fails on the over-capacity run, and the sign-off's equivalence
check compares each final layout with the changed RTL. ``scan_en`` meets the
shift budget with at least 1,486 ps of setup at SS and 16.7 ps of hold at FF
on every level. Both figures come from OpenROAD on run 66's layouts and the
sign-off's parasitics, and the sign-off's own slack check passed in both
modes at every corner.

10 Known Limits
===============

Each of the following limits is written up in the record or section named.

- At most six full-window seeds an event can complete with release 1.0's
  memories in this layer order, whatever the schedule, against the
  requirements' budget of ten (the specification, section 6.3). Release 1.0
  completes four when events come back to back and truncates and flags the
  others. The derivative of release 1.3 completes twelve.
- On release 1.0's outline the sign-off's DRC deck checks 38 of the die's
  187 windows in one run. Sixteen draws passed on the layout of runs 15 and
  16, and seventeen (the default draw and seeds 17 to 32) on that of run 18,
  which has every recorded figure of run 16 (the Closure and Release 1.0
  record, section 6). Those seventeen read 162 of the 187 windows, and 23
  draws 166 (88.8%); the grade's 11 draws read 150 (80.2%). The windows
  never read lie over the memory macros but for one corner of cell rows on
  release 1.0 and six on the grade (the Release 1.5.1 record, section 5).
- Hold at FF of release 1.0 is +9.0 ps with the 8 ps uncertainty in. The
  worst ends are a shift path in the ring node and the ring inputs. A 15 ps
  repair margin bought 4.8 ps of hold for 542 buffers and 5 ps of setup, and
  was not taken (the Hold Paths and Clocks record, section 6).
- Timing and power of the SRAM macros rest on their typical-only views with
  10% derates, so those figures are estimates. The macros have no GDS in the
  kit and are black boxes in the merged GDS (the integration notes, section
  10.3).
- Mutants on release 1.0: the default draw catches 29 of 30 and 20 of 20 in
  control logic, and draws 1 to 3 catch 29, 29 and 30 of 30. No bench on the
  RTL can fail the four survivors left. One shows only in a scan chain, and
  the mutant check simulates the RTL without scan chains or assertions. The
  other three change no output word that the specification bounds. The
  Bench record, section 3.3, gives each one.
- Release 1.2: a ring reset that acts within about a ring cycle after a
  ``MIN_HITS`` write is answered can lose the write, as a table write can.
  Since release 1.3 the bench phase ``min_hits_ring_race`` lets
  ``rst_ring_n`` fall around a write and holds the register and the events
  in search to the outcome (MH-01), but no run lets a core reset fall while
  a write is under way (MH-02). The six new flops load through a
  data multiplexer, not a clock gate, because the released clock tree is
  kept (the Minimum Inner Hits record, section 10, and the design review,
  section 5).
- Release 1.4: the spare set is 1.48% of the cell area, not the plan's
  about 2%, because the memory field's 60% density bounds it, and the spare
  flops raise the ``clk_core`` skew at SS from 26.4 to 33.6 ps (the Minimum
  Inner Hits and Spare Cells record, sections 4 and 9). Release 1.4's DRC was
  read on five draws, which covered 146 of the die's 234 windows (62.4%).
- Release 1.5: a spare cluster holds one z test, not the two that the plan
  expected (a test takes four of its six NAND2), so the sixteen tests take
  sixteen clusters, and lane 1's own cluster takes none. The worst slew at SS
  is 317.6 ps against 320 ps, at an unbuffered tap of lane 1's odd slot. Its
  DRC was read on 29 draws, which covered 211 of the die's 234 windows, and
  the 23 left lie over the memory macros (the Z Acceptance of 320 in Metal
  record, sections 4 and 6).
