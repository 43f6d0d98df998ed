.. ============================================================================
.. min_hits.rst : the MIN_HITS engineering change on both grades
.. ============================================================================

===============================
Minimum Inner Hits, Release 1.2
===============================

1 Runs
======

Release 1.2 adds the ring register ``MIN_HITS`` (the specification, section
12) as an ECO on the routed blocks of release 1.0 (``lapidary_tf_min_hits``)
and of the 1.15 GHz grade (``lapidary_tf_1150_min_hits``). Runs 30 to 33
worked on copies of the routed databases of run 27, which ``make`` rebuilds
byte for byte, in a scratch folder. From run 34 on the ECO ran through
``make`` in the working tree. Every layout run used 8 threads, and the
sign-off runs 6 or 7. The following table lists the runs.

===  ==================================================  ==================================
Run  What                                                Result
===  ==================================================  ==================================
30   first RTL change, hit count after the round-robin   setup -28.0 ps at 941 ps, in the
     selection, release 1.0's database                   formatter
31   hit count judged in each lane before the            +39.5 ps on release 1.0, -13.6 ps
     selection, both grades                              on the grade before repair
32   the event's value taken from registers alone,       -84.6 ps before repair through
     release 1.0                                         full adders, +14.4 ps after
33   thresholds decoded from the event's value, both     no setup repair needed, +39.5 and
     grades                                              +21.3 ps in the layout tool
34   first sign-off of both ECO layouts                  electrical failed on a loaded
                                                         ring-node output
35   design repair added, electrical, slack, frozen,     every check passed, and every
     equiv, crossings and clocks, project checks         project check on both grades
36   whole sign-off with ``--record``, both levels       SIGNOFF PASS, first rows
37   new loads of port nets behind buffers, released     SIGNOFF PASS, rows renewed
     nets held in repair, whole sign-off with
     ``--record``
38   ``make signoff`` from a clean checkout of 0ea17bc   SIGNOFF PASS for all four levels,
                                                         every project check passed
39   ``signoff run --release`` of both ECO levels on     SIGNOFF PASS for both, nothing
     the layouts of run 38                               open
40   the comparison of the two netlists on one           25 or 22 of 32 points, truncated;
     hardware thread, as a slow or loaded machine        the build stopped at the edits
     gives it
41   ``make signoff`` from a clean checkout of           SIGNOFF PASS for all four levels,
     6cd7779, edits from the committed point list        every project check passed
42   the ECO stages again from empty folders on the      both changed layouts equal run
     released databases of run 38                        38's byte for byte
43   ``signoff run --release`` of both ECO levels on     SIGNOFF PASS for both with release:
     the layouts of run 41                               true, nothing open
===  ==================================================  ==================================

2 The Change in the Netlist
===========================

The RTL patch was synthesized with the release's script and the release's
functional constraints, so both grades share one netlist of 36,791 cells,
203 more than the release's 36,588. Synthesis keeps its units' borders but
times them together, so every unit's gates came out renumbered and partly
restructured. The released and the new netlist were therefore compared
register by register for function, not by structure, and only the points
whose function differs were taken. The comparison found 32 of 23,159
points, on 13 released registers and clock gates and the 12 new registers.
The following table gives them by register or clock gate.

==============================================  ======  =======================
Point                                           Count   Cause
==============================================  ======  =======================
ring node, output flit bits 2 to 0              3       write status 3 and the
                                                        read of 0x043
write FIFO pointer and its entry clock gates    3 + 4   0x043 is written
formatter stage valid, seed failed, track       3       the event's minimum
clock gate
``MIN_HITS``, event value, snapshot copies      12      new registers
==============================================  ======  =======================

The cones behind these points hold 386 gates in the final listing (run 33),
with 398 new nets and 234 cone inputs: 190 gates in the ring node, 109 in
the formatter, 80 under the lanes' names (the lane-side half of the
formatter's judgement), 16 in seed dispatch, 13 in event control and 3 at
the top. Once the points were connected to the copies, 66 gates were left
without a load and removed on each grade, most of them in the ring node
(33 on release 1.0, 35 on the grade). On release 1.0 four of them were
buffers that the layout had added.

3 Runs 30 to 33, the Formatter and Event Control
================================================

Run 30 put the hit count after the round-robin selection, on the chosen
word's mask. The patched block missed setup by 28.0 ps at 941 ps, with the
selection, the count in full adders and the compare in series:

.. code-block:: text

   u_track_formatter.u_track_gate.u_cell/ENA (ICGx3_ASAP7_75t_L)  1051.7  1079.8  -28.0 (VIOLATED)
   u_track_formatter.stage_valid$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1074.3  1098.7  -24.5 (VIOLATED)
   ...
   1  5.5  160.5  125.6   912.1 v u_track_formatter.eco_cell3503/SN (FAx1_ASAP7_75t_SL)

The released design met the same end with +39 ps, so the count cost about
65 ps. In run 31 each lane's result is judged before the selection, and the
selection only carries the verdict, as it carried the two-hit flag before.
Release 1.0's block then met +39.5 ps with no setup repair. On the grade
the worst end became the event's value: its load condition, the slot's
opening, was copied with the slot logic behind it, which reaches back into
the stub binner's queues (-13.6 ps before repair, +8.2 ps after).

Run 32 takes the event's value from registers alone. It follows
``MIN_HITS`` while no slot is open and none waits for its close, and holds
from the opening edge, which gives the same value as a load at the opening.
The worst end moved to the count again, now between the event's value and
the lanes' masks (-84.6 ps before repair, +14.4 ps after, on release 1.0).
Run 33 decodes the value into "three needed" and "four needed" and tests
each mask for three or four bits directly. Release 1.0 and the grade then
met +39.5 ps and +21.3 ps in the layout tool's timing before any repair,
the released figures less 0 and 3 ps.

Run 31 also showed that the ECO read the chain order as stitched, before the
clock tree stage had reordered the chains. The script now reads the order
that the hand-off takes, so each new flop goes between two neighbours that
are linked in the final layout. No sign-off ran on the earlier order.

4 Runs 34 and 35, Electrical
============================

The first sign-off of both ECO layouts failed electrical, on both grades
alike:

.. code-block:: text

   fail capacitance/func/FF: 1 pins over; worst u_ring_node.input_read_slot$_SDFF_PP0_/QN 71.05 fF (at most 46.08)
   fail slew/func/SS: 101 pins over; worst u_ring_node.eco_cell1544/A1 0.723 ns (at most 0.32)

The new cones of the output flit's bits take the input buffer's read slot,
which already selected 48 bits. The timing repair had found no missed path
on it. The repair stage now runs the design repair first, with the released
cells held, and one buffer cleared the net. Run 35 passed electrical,
slack, frozen, equiv, structure, crossings and clocks on both grades, and
every project check.

The floorplan check reads a placed block, and the ECO has no placement
stage of its own. On the routed block without fill its placed-density
items counted the clock tree and the repair buffers, and read 60.6% and
60.8% in the memory and lane fields, where release 1.0's placed block reads
56.8% and 57.5%. Those items are not counted on a routed database, which
the check prints, and the layout target check holds the routed density of
every region, as for the released blocks.

5 Run 37, the Ports
===================

The hand-off views of run 36 were compared with the released ones at the
ports' operating point. The late clock-to-output arcs of ``stub_ready``,
``seed_ready`` and ``track_valid`` had grown by 45 to 60 ps at SS. Those
outputs are gated by the core reset synchronizer's last flop, a size-1
flop, and the new cones had put two inverters on it. The hold repair had
also added buffers to five released ``seed_data`` paths, which it would
have left alone but for its 2 ps margin. Run 37 makes two changes. Every
released net that reaches an output port through gates alone gives its new
loads one buffer of their own (three nets on each grade), and the repair
holds every released net that the ECO did not touch. The following table
gives the largest change of each kind at SS on release 1.0.

=====================================  ==========  ==========
Arc                                    Run 36      Run 37
=====================================  ==========  ==========
ready and valid outputs, late (ps)     +58.3 to    +11.1 to
                                       +60.1       +12.9
``seed_data`` setup, hold (ps)         +29.0,      +1.8, -1.3
                                       -27.4
cells changed by the repair stage      11          3
=====================================  ==========  ==========

6 Bench
=======

The testbench change was written from the interface description apart from
the RTL change, and is checked against the patched model's vectors bit for
bit. The sign-off allows twelve runs, and the released bench
has twelve, so each new test runs as a second phase of a released run,
after that run's own final checks and from a core reset. The following
table gives the phases.

=================================  =====================================================
Run                                New phase
=================================  =====================================================
``spacing``                        the workload at ``MIN_HITS`` 3 and at 4
``core_reset``                     ``rst_core_n`` alone in mid-traffic with ``MIN_HITS``
                                   at 4, the value after it, and a write in the first
                                   ring cycle after the next core reset
``ring_reset``                     ``rst_ring_n`` alone in mid-traffic, the value kept,
                                   and a write in the first ring cycle after it
``ring_load``                      read-back of 2, 3 and 4, and writes of 0, 1, 5, 7, 8,
                                   large values and high bits, each answered 3
``stalls``, seed 1                 writes in mid-traffic swept across the events
=================================  =====================================================

The bench keeps every value that the register can have held, with the
earliest and latest time of each change that the interface allows, and
holds every read of 0x043 and every event to them. An event's tracks and
closing word must fit exactly one value that the register held between its
last stub word and its first word at the track port, and the values of
successive events follow the order of the writes. The changes to released
checks are these:

1. The cases are read from the folder that ``+cases`` names, by default the
   released ``tests/cases``.
2. In a case set with a value for each event, a track word matches a result
   line at the event's value, and the closing word and the TRACKS and
   FAILED counts follow it. Released sets are checked as before.
3. The random ring traffic's writes to 0x043 get data bit 31 set, so they
   are answered 3 and leave the register alone, and its reads of 0x043 must
   read zero above bit 2, where they had to read 0.
4. A phase named by ``+then`` runs after the released test.

All twelve runs passed at 941 and 870 ps in the sign-off's simulator and in
the four-state simulator, in 9.4 and 10.6 s of simulation. The workload
phases at 3 and at 4 gave 160 cycles an event, 306 cycles of latency and no
truncated seed, as at 2. Coverage reached 99.84% of lines and 99.61% of
branches, and the mutants caught 29 of 30 and 20 of 20 in control logic.
The survivor inverts the test enable of a status counter's clock gate in
event control, released logic that the change does not touch.

The bench found three places where the first interface text disagreed with
the design, and the interface was corrected before the layout runs ended.
A write is performed up to one ring cycle later than first stated, because
the write FIFO's Gray pointer trails its entry by a ring cycle. A core reset
holds the ring-side copy, so a read during it returns the value from before
it. A write answered in the last ring cycle before a core reset ends keeps
its normal crossing time. Variants of the bench with a tighter bound, and
copies of the RTL with the FIFO's pointer slowed, failed the write phase,
and the released RTL failed every new phase.

7 Figures Before and After
==========================

The following table gives the sign-off's figures of the released blocks
(run 27) and of the changed blocks (run 37). Figures that involve the SRAM
macros are estimates.

===================================  ==============  ==============  ==============  ==============
Figure                               Release 1.0     Release 1.0     Grade,          Grade,
                                     (941 ps)        + ECO           released        + ECO
                                                                     (870 ps)
===================================  ==============  ==============  ==============  ==============
setup at SS, func (ps)               +46.8           +46.8           +30.3           +30.3
setup at SS, shift (ps)              +710.9          +710.3          +707.7          +708.7
hold at FF (ps)                      +9.0            +9.6            +8.9            +8.9
hold at SS (ps)                      +26.9           +26.8           +26.6           +26.9
cells synthesized                    36,588          36,791          36,588          36,791
registers                            10,570          10,582          10,570          10,582
cells placed                         41,608          41,946          41,185          41,533
cell area (um2)                      7,449.8         7,483.8         7,436.9         7,471.8
utilization, routed                  60.6%           60.8%           60.5%           60.7%
wire length (um)                     380,510         384,668         382,001         386,330
clk_core insertion, skew at SS (ps)  203.4, 28.4     203.6, 28.5     213.2, 29.5     213.3, 29.4
port registers off the mean (ps)     12.5            12.7            12.2            12.0
power, workload (mW)                 44.84           44.85           47.87           47.89
static IR drop                       1.35%           1.35%           1.44%           1.44%
===================================  ==============  ==============  ==============  ==============

The sign-off's comparison with the released layout gave the following
figures, against the targets of the specification's section 12.

===============  =======  ===============  ===============
Figure           Target   Release 1.0      Grade
===============  =======  ===============  ===============
cells added      450      404              414
cells removed    100      66               66
cells resized    0        0                0
cells moved      0        0                0
nets rerouted    2,000    971              984
===============  =======  ===============  ===============

On release 1.0 the 404 added cells are the 386 copied gates, the 12
registers, three buffers for port nets and three from the repair stage,
and on the grade the repair added 13. The nets rerouted are those whose
pins changed and the neighbours that detailed routing moved. The targets
were set from the listing of run 33, after the first development runs, not
before them.

8 Release 1.2
=============

Run 38 was ``make signoff`` from a clean checkout of commit 0ea17bc, with
an empty build folder, at 8 threads. It took 66 min 33 s and gave SIGNOFF
PASS for all four levels, with 29 checks passed on each released level and
30 on each ECO level, where the frozen comparison and the record count too:

.. code-block:: text

   SIGNOFF PASS lapidary_tf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lapidary_tf_1150: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lapidary_tf_min_hits: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lapidary_tf_1150_min_hits: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's checks passed on every level: the floorplan check (104 of 104
on the ECO levels, whose placed-density items are left to the target
check), the layout targets (11 of 11, routed density 57.1 to 59.7% on
release 1.0's change and 57.9 to 59.6% on the grade's), the scan shift
through all eight chains, the four-state reset on the changed RTL and its
netlist, the reset synchronizers, the view checks and release 1.0's pin
order. Release 1.0 and the grade rebuilt byte for byte as in run 27
(synthesized netlist, DEF, GDS, LEF, both Liberty views and the hand-off
netlist), and both changed layouts equal those of run 37.

Run 39 ran ``signoff run --release`` for both ECO levels on the layouts of
run 38, side by side at 7 threads each, in 19 min 50 s and 18 min 47 s.
Both gave SIGNOFF PASS with ``release: true`` and nothing open. Commit
0ea17bc is therefore release 1.2. Later commits change only documents and
records.

9 Release 1.2.1, the Point List
===============================

A clean ``make signoff`` of commit 6ee0151 stopped at the edits of both
changed levels. The comparison had ended with exit 1 and 25 differences,
but with its truncation flag set and no SAT search run, and
``tools/eco_points.sh`` refused the list as incomplete. A rerun of the same
job listed 22. Run 38 had listed 32 from the same two netlists.

Run 40 reproduced the failure. The comparison lists its differences within
a time slice of its own, so the list depends on the processor time that it
gets, not only on the netlists. On this machine the job listed all 32 points
with 2 to 15 hardware threads, idle or beside 15 busy processes, and with
one or eight threads of its own. Confined to one hardware thread
(``taskset -c 0``) it listed 25 with the flag set, and 22 with a busy loop
beside it. A wall budget of 2 or 5 s listed one point with the flag clear,
which the script accepted then. Neither ``budget_steps`` nor
``search: points`` made the list repeatable (``tools/README.rst``, section
3.1).

The fix takes the comparison out of the build. The list of 32 points is
committed as ``eco/min_hits/points.txt``, written by ``make eco-points``
from a complete comparison, with the SHA-256 of the released and the new
netlist. The edits are built from it, and the build stops if either netlist
differs from the one that the list was made from. ``make
eco-points-check`` runs the comparison again and reports whether the list
still covers every point that it finds, without feeding the build. The
script also fails now unless the report carries a diagnosis that decides
every point, which catches the short-budget case. The committed list equals
run 38's, so the cones, the edits and the ``[frozen]`` except lists did not
change. Both checks were seen to fail on a bad input: a list without one
write pointer bit (``missing u_ring_node.u_write_fifo.write_pointer[1]``),
and the new netlist given as the released one (``the released netlist ... is
not the one that the list was made from``).

Run 41 was ``make signoff`` from a clean checkout of commit 6cd7779, with an
empty build folder, at 8 threads. It took 63 min 40 s and gave SIGNOFF PASS
for all four levels, 29 checks passed on each released level and 30 on each ECO
level, and every project check passed on each. Run 42 built the ECO stages a
second time, from empty ECO folders on the released databases of run 38.
The following table compares the three builds of the changed layouts.

==========================================  ============  ============
Output, each changed level                  Run 41        Run 42
==========================================  ============  ============
edits, patched and final database           equal         equal
final DEF, netlist, SPEF and GDS            equal         equal
LEF, both Liberty views, pins, SDC          equal         equal
==========================================  ============  ============

Both columns compare with run 38's files, 14 of each changed level. In
run 41 the released levels rebuilt byte for byte as well (synthesized
netlist, DEF, GDS and views), as did the shared ECO netlist, 54 files in
all. Run 43 ran ``signoff run --release`` for both ECO levels on the layouts of
run 41, side by side at 7 threads each, in 20 min 25 s and 20 min 34 s.
Both gave SIGNOFF PASS with ``release: true`` and nothing open.
The commit that adds this record to 6cd7779, and changes no file that a
build reads, is release 1.2.1.

10 Not Checked
==============

- The targets of section 7 were set from the cone listing of run 33, after
  runs 30 to 33, and not before the first run as a plan should fix them.
- The ``[frozen]`` tables name the 66 removed gates of each grade one by
  one, from the ECO's own list of run 33, and the 12 new registers. Fill is
  removed and put back around the new cells, and the comparison counts no
  fill, so the fill of the changed blocks is not compared with the
  released fill.
- A ring reset that acts within about a ring cycle after a ``MIN_HITS``
  write is answered can lose the write, as it can lose a table write. Since
  release 1.3 the ``full_windows`` run of both levels has a phase,
  ``min_hits_ring_race``, that lets ``rst_ring_n`` fall at 24 or 25 times
  around a write and holds the register and the events in search to the
  outcome (design review MH-01). The block lost 12 writes at 941 ps and 13
  at 870 ps, each with the reset inside the bound, and performed the others.
  A lost write that the block performed after its bound while the ring port
  is still in reset (about the first 7 ring cycles after the fall) cannot
  be seen by a ring read, and only the 7 or 8 events judged in those windows
  would show it. A write answered 0 with the reset up to a ring cycle
  before the answer edge was also lost, a case that the interface
  description does not name. An answer lost to the reset never happened in
  the phase, so the bench's handling of it is not exercised. No run lets a
  core reset fall while a write is under way (MH-02).
- ``make sim`` of the ECO levels named each run's log from its plusargs, and
  the runs with a case folder among them wrote into a folder that did not
  exist and failed there. The names now replace slashes, and with that all
  twelve runs of both levels pass in the four-state simulator (18 and 19 s).
  The statement of section 6 that the twelve runs passed in the four-state
  simulator cannot have come from ``make sim`` as it stood.
- The bench cannot tell the write bound from one a core cycle tighter, since
  reads may be 12 ring cycles old, and a slip of one or two core cycles in
  the write's crossing passes it. A write answered in the last ring cycle
  before a core reset ends is not run.
- The six new flops load through a data multiplexer, not a clock gate
  (design review MH-04).
- The sign-off's DRC deck reads 38 of the die's 187 windows a run. Four
  more draws on each changed layout (seeds 17 to 20, 3 threads each, on the
  layouts of run 37) passed with no marker outside the rules that stock
  blocks break. The draws overlap, so some windows may never have been
  checked.
- The mutant survivor of the changed design inverts a released clock gate's
  test pin, outside the change.
- Runs 30 to 33 ran in a scratch folder on copies of run 27's databases,
  and their logs are not kept in the repository.
