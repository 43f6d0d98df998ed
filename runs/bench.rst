.. ============================================================================
.. bench.rst : testbench runs, figures and mutant results
.. ============================================================================

==============
Bench Record
==============

1 Testbench
===========

The top-level testbench drives the stub and seed ports from vector sets that
the reference model writes, and its ring master drives the register ring.
Every event's tracks are compared as a set with the model's results and its
closing word bit for bit. An event closed with trunc may instead carry, for
each seed, the model's result after the layers that the seed completed, and
each track is matched in all 96 bits, its own trunc bit included. The bench
also holds the port rules (hold, reset timing, admission spacing, latency),
reads the status counters on the ring during traffic and at the end, and
stops on a watchdog.

Each reset is judged by the timing of the interface description, section 4.
Ready and valid must be low from the second clock edge after the reset input
falls until the fourth edge after it rises, and a word or flit held through
the reset must be taken at the first edge after release. Words taken at the
first two edges after the fall are lost with the state and are offered
again. In every run with back-to-back events, the first word of each event
must be taken exactly 160 cycles after the one before whenever it was
offered by then and ``track_ready`` stayed high, and at most 17 words of
older events may be unsent when an event is admitted.

The sign-off command builds the bench in Verilator and runs it once for each
entry of the design description. Every run below was made on commit
0e1bc17. The following table lists the runs and what each adds to the
common checks, with the wall time of each in the sign-off's bench check
(``signoff run signoff/lapidary_tf.toml -j 4 --only design,bench,coverage``).

==================  =========================  ==============================================  ========
Run                 Set and pacing             Checks beyond the common ones                   Time (s)
==================  =========================  ==============================================  ========
workload            workload, back to back     no truncated seed and no closing word with      0.34
                                               trunc; the three FIGURE lines
full_windows        full_windows, back to      tracks of truncated events against the          0.18
                    back                       model's layer prefixes; every event admitted
                                               160 cycles after the one before
sparse              sparse, 240-cycle          events without stubs or seeds, latency; the     0.34
                    spacing, half-rate stubs   seed event of event 9 held back until after
                                               its close, discarded and counted; eight
                                               timing pairs, one per lane, whose tracks
                                               must leave equally late
heavy_light         heavy_light, back to back  events close in order behind a heavy one;       0.26
                                               events of 40 and 72 seeds; event 10 due just
                                               after event 8's deadline, taken on time
spacing             heavy_light, 240-cycle     age deadline cuts the heavy events, the 72      0.20
                    spacing, half-rate stubs   seeds outlast their slot
bins                bins, back to back         drops, ties, edges, every lane through every    0.71
                                               hit mask and window case, single-word
                                               events, full layer queues, read register
                                               handed between events, counters past bit 14
track_stall         workload, track_ready low  admission held by the output room, port         0.42
                    for 5,000 cycles           counters exact in the stall
core_reset          mixed, back to back,       two core resets in traffic, the first with      0.21
                    seeds paced one event      the stub port in the middle of event 3 and its
                    ahead                      seeds all sent; counters held during the
                                               reset, transfer in the first cycle after
ring_reset          mixed, 160-cycle spacing   two ring resets in traffic, read-back after     0.23
ring_load           mixed, 160-cycle spacing,  writes through core resets, write FIFO          1.58
                    half-rate stubs            filled from each pointer phase, select order;
                                               the fills and a table load again with
                                               ``clk_ring`` at 0.89 ns and 0.61 ns
stalls, seed 1      mixed, random stalls on    table rewrites during traffic                   0.30
                    every port and the ring
stalls, set bins,   bins, the same stalls      as bins, under stalls                           1.15
seed 2
==================  =========================  ==============================================  ========

All twelve runs passed, in 5.9 s together against the limit of 40 s. The
bench of c1a7bac took 5.8 s in the bench check of sign-off run 17. The same
runs also passed in the four-state simulator (``make sim``). Coverage reached
99.8% of the lines (625 of 626) and 99.6% of the branches (248 of 249).

The ring clock and the bench's ring reset tasks take their period from one
variable, so a run can change ``clk_ring`` between its phases. Only
ring_load does, and it returns to 10 ns before its traffic, so every counter
read during traffic is made at the specified ring clock. Its waits for the
write FIFO to drain and for the core reset to act count cycles of both
clocks.

Each timing pair of the sparse set is two events with the same stub words
per layer, layer 3 first, and the same number of seeds. The last seed of
each reads four stubs a layer and has a hit in every layer, in one bin in
the first event and in two bins in the second, and the seeds before it find
no candidate, so it runs alone in lane k of pair k. The specification,
section 5.3, gives a seed's cycle count from its reads a layer alone, so the
two tracks must leave the same number of cycles after their first stub
word. The pairs are listed after the set's summary, and the sparse run fails
when the set has none or a pair is not closed. The following lines come from
the sparse run on 0e1bc17.

::

    timing pair 0, lane 0: tracks of events 12 and 13 72 and 72 cycles after the first stub word
    timing pair 2, lane 2: tracks of events 16 and 17 74 and 74 cycles after the first stub word
    timing pair 7, lane 7: tracks of events 26 and 27 79 and 79 cycles after the first stub word

2 Figures
=========

The following table gives the figures that the workload run prints.

================================  =========  ========  =======
Figure                            Value      Limit     Commit
================================  =========  ========  =======
``event_cycles``                  160        160       0e1bc17
``track_latency_cycles``          306        400       0e1bc17
``workload_truncated_seeds``      0          0         0e1bc17
================================  =========  ========  =======

The largest latency of the other runs was 378 cycles (heavy_light and
spacing), 376 (full_windows) and 369 (sparse), in the four-state simulator.

The full-window set sends ten seeds an event, each reading 16 stubs a layer.
The following table gives, for each event of the full_windows run on
c1a7bac, how its slot ended and how many seeds completed. A truncated seed
sends a track with trunc set when its completed layers hold two hits.

=====  ====================  ========  =========  ===========  ==========
Event  Slot ended by         Complete  Truncated  with track   no track
=====  ====================  ========  =========  ===========  ==========
0      event 2 taken         4         6          3            3
1      event 3 taken         4         6          3            3
2      event 4 taken         4         6          3            3
3      event 5 taken         4         6          3            3
4      age deadline          7         3          3            0
5      age deadline          4         6          3            3
All                          27        33         18           15
=====  ====================  ========  =========  ===========  ==========

TRUNC_SEEDS read 33 and UNDISPATCHED 0, so every truncated seed was stopped
in a lane. Events 0 to 3 closed 333 cycles after their first stub word, and
every event was admitted exactly 160 cycles after the one before. Before the
admission rule changed (commit d088cd0) the same run closed events 0 to 3
171 cycles apart, with 4 or 5 complete seeds each, because each event
waited for the close of the event two before.

3 Mutants
=========

3.1 Results
-----------

The mutant check was run for the default draw and for draws 1, 2 and 3. The
following table gives each draw before the first bench changes (commit
0734c49), after them (e7e3dc8), and on the revised RTL and bench (default
and draw 1 on c1a7bac, draws 2 and 3 on 97aa3d8, whose bench lacks only the
late event of heavy_light). The bars are 85% of the 30 mutants over all
modules and 70% of the 20 in control logic.

=======  ==================  ==================  ==================  ==================  ==================
Draw     All, before         Control, before     All, e7e3dc8        Control, e7e3dc8    Revised (all, control)
=======  ==================  ==================  ==================  ==================  ==================
default  27 of 30 (90.0%)    19 of 20 (95%)      28 of 30 (93.3%)    20 of 20 (100%)     28 of 30, 20 of 20
1        25 of 30 (83.3%),   16 of 20 (80%)      29 of 30 (96.7%)    19 of 20 (95%)      29 of 30, 19 of 20
         failed
2        27 of 30 (90.0%)    18 of 20 (90%)      29 of 30 (96.7%)    19 of 20 (95%)      29 of 30, 19 of 20
3        28 of 30 (93.3%)    19 of 20 (95%)      29 of 30 (96.7%)    19 of 20 (95%)      30 of 30, 19 of 20
=======  ==================  ==================  ==================  ==================  ==================

A draw took 192 to 229 s at six threads before the revision, and 195 to
219 s after it at four.

On the revised RTL, draw 1 first left mutant 26, which admits an event only
once the event two before has closed rather than once its slot has ended.
No run had an event fall due while the event two before sat between its
deadline and its close. The heavy_light run now offers event 10 three cycles
after event 8's age deadline and requires it to be taken on time, which
catches mutant 26. The survivors left on the revised RTL were those of
section 3.3 and survivors 10 and 91 of section 3.2, renumbered where the draw
moved.

The timing pairs of the sparse set and the faster ring clocks of ring_load
were then run against all four draws on commit 0e1bc17, each with
``signoff run signoff/lapidary_tf.toml -j 4 --only mutants`` and its
``--seed``, in its own output folder. The following table gives each draw
before, as in the last column above, and after, with the time of the check
at four threads.

=======  ==================  ==================  ==================  ========
Draw     Before (all,        All, 0e1bc17        Control, 0e1bc17    Time (s)
         control)
=======  ==================  ==================  ==================  ========
default  28 of 30, 20 of 20  29 of 30 (96.7%)    20 of 20 (100%)     174
1        29 of 30, 19 of 20  29 of 30 (96.7%)    19 of 20 (95%)      218
2        29 of 30, 19 of 20  29 of 30 (96.7%)    20 of 20 (100%)     212
3        30 of 30, 19 of 20  30 of 30 (100%)     19 of 20 (95%)      200
=======  ==================  ==================  ==================  ========

Commit ec3145a, whose ring_load used 1.13 ns in place of 0.89 ns, gave the
same counts in all four draws (177 to 271 s). Every survivor of the draws
after is one of section 3.3, with its number unchanged.

3.2 Survivors Answered
----------------------

Every lane is idle when a search slot opens, so seeds 0 to 7 of an event are
loaded into lanes 0 to 7. The bins set now rotates sixteen recipes over
sixteen events, so every lane sees every hit mask, two-bin windows with
either bin empty, ties within and across bins, full bins, zero-width
windows, windows empty and clipped at both sector edges, phi0 clamped at
both ends and a saturated quality. An empty bin of a two-bin window holds
stale stubs from the event two before, which filled the same buffer, and
those stubs would change the track if the lane read them. The following
table gives each survivor that a new test now catches.

=======  ======  ===========================================  ==========================================  ===========
Draw     Number  Change                                       New test                                    Caught by
=======  ======  ===========================================  ==========================================  ===========
default  26      lane 7 two-hit check blind to mask 0011      lane events, mask 0011 in lane 7            bins
default  106     lane 4 reads the empty second bin            lane events, one bin empty with stale       bins
                                                              stubs, in every lane
1        2       lane 4 misses a window above phi 16383       lane events, high-edge recipe               bins
1        5       snapshot captured during a core reset        counters read during the reset must hold    core_reset
                                                              the counts from before it
1        6       write FIFO full too early in some            FIFO filled through a core reset from       ring_load
                 pointer phases                               each pointer phase, exactly four accepted
1        92      next event admitted one cycle after a        single-word events followed at once by      bins
                 single-word event                            the next event
1        94, 95  slot never ends by completion                no closing word with trunc in the           heavy_light
                                                              workload and sparse runs, and a stopped
                                                              or discarded seed for every truncated
                                                              event with seeds
1        18      lane 3 takes a bank's read register          pairs of events that hand the bank 3 read   bins
                 without its valid bit                        register from lane i to its next window
2        16      DROPPED bit 14 stuck at 0                    sixty flood events, 17,633 drops            bins
2        19      layer 1 queue ignores the low half when      each layer queue taken to seven behind an   bins
                 checking room                                event that still drains
2        94      empty seed event never taken                 sparse run allows no truncation             sparse
3        2       lane 2 seen waiting for bank 3 outside       lane events                                 bins
                 its reads
default  10      writes to write FIFO slot 2 also clock       write FIFO fills from each pointer phase    ring_load
                 slot 3                                       and a table load, ``clk_ring`` at 0.89 ns
                                                              and 0.61 ns
2        91      lane 2 reads a single-bin window twice       timing pairs, one seed reading one bin      sparse
                                                              and then two, in every lane
=======  ======  ===========================================  ==========================================  ===========

Survivor 10 shows only in the fill from phase 3, where slot 3 holds the
oldest entry. The core's head register copies that entry at the third core
edge after the ring side's Gray write pointer moves, and the ring side
writes slot 2 two ring cycles after that move. The ring side therefore wins
at every phase of the two clocks when the ring period is below the core's,
at some phases up to 1.5 times the core's period, and never above. A mutant
built by hand to the same change failed ring_load at every ring period tried
from 0.23 ns to 1.0 ns, among them 0.88 to 0.90 ns and 0.60 to 0.62 ns in
steps of 2 ps. From 1.05 ns to 1.4 ns it failed at some periods only,
depending on the phase of the two clocks (at 1.13 ns but not at 1.122 ns),
and from 1.5 ns up it passed. The unchanged design passed ring_load with
both faster fills moved to each of 23 periods from 0.2 ns to 13 ns.

Survivor 91 reads each single-bin window of lane 2 twice. Its pair in lane 2
sent the one-bin track 90 cycles after the first stub word and the two-bin
track after 74, the 16 extra reads of four layers, while every other pair
matched.

3.3 Survivors Left
------------------

The following survivors remain on 0e1bc17, four mutants in three draws. No
bench on the RTL can fail any of them, for the reason given with each. Draw
3's survivor 14 of e7e3dc8, in the first stage of the synchronizer that
carries ``rst_ring_n`` to the core, is no longer drawn after the
synchronizer gained its two synchronous stages.

*Default draw, survivor 9.* The test enable of the TRUNC_SEEDS counter's
clock gate is inverted. With ``scan_en`` low the gate is then open in every
cycle, and the counter loads its own value plus an increment of zero, which
is the value it holds. With ``scan_en`` high the gate follows its enable,
and the unchanged gate, open in every cycle, loads the same values. The RTL
has no scan chain (``scan_out`` is tied low), so no port ever differs. An
assertion on the gate's clock would see the fault, but the mutant check
never simulates one. Its runs (``mutants/runs/9.log.cmd``) build the bench
on ``mutated.v``, the flat netlist that Yosys writes from the RTL read with
``--ignore-assertions`` and ``chformal -remove``, and the RTL modules
themselves are not instantiated there. The bench may not look inside dut.
The scan check of the placed netlist traces ``scan_en`` to the test enable
of every clock gate without inversion (Scan Chains, section 1), which is
where a fault of this kind shows.

*Draw 1, survivors 17 and 101.* ``expecting`` of lanes 0 and 4 is always
set. The lane then also takes its own reads that arrive after a truncation
stop. Those candidates never reach a fit update or a result, and the next
window clears the best hit before any of them could. A copy of the bench
with a monitor inside the lanes, not committed, saw 75 stops of a lane in a
read step in seven runs on ec3145a. The last of the lane's own reads came
at most three cycles after the stop, and the lane's next window at least
eight cycles after it. A read reaches the best hit two cycles after it
arrives, so the window always clears it first. The lane's next seed cannot
come sooner, because the next slot opens only after the formatter has taken
the stopped lane's result and written the closing word.

*Draw 2, survivor 8.* The ring copy of the status snapshot is clocked in
every ring cycle instead of after each acknowledge. The held data changes
only at a capture, and in a zero-delay simulation it changes in one step, so
the copy shows values that the held register really had, one or two ring
cycles sooner. The interface description bounds how old an answer may be,
not how new, and no test can fail a fresher count. The handshake guards
against a copy taken while the held bits settle, which only a simulation
with delays can show. The same holds with the ring clock faster than the
core's, and a mutant built by hand to the same change passed all twelve
runs on ec3145a.

*Draw 3, survivor 101.* Bit 8 of the odd buffer's age counter is inverted at
the adder input. The count then alternates between two sequences, but equals
364 in the same cycle as the correct one, 362 steps after its start at 2,
and the clock gate then stops it, so the age deadline is unchanged. No other
logic reads the count.

4 Gate-Level Simulation
=======================

The gate-level check of run 15 (Flow Runs, commit 348bf2f) ran the bench on
the synthesized netlist of the revised RTL and on the final netlist that it
writes from the layout's final DEF, each from three random starts and from
all ones, with ``scan_en`` held low. All 24 items passed. On commit e7e3dc8,
before the revision, the same check had passed 48 of 48 runs on each
netlist, in 81.5 s (synthesized) and 258.4 s (final) at six threads.

The bench of 0e1bc17 passed the same check on the synthesized and final
netlists of run 17's layout (``signoff run signoff/lapidary_tf.toml -j 4
--only gatesim``), all 24 items and 96 runs, in 284 s at four threads. Its
ring_load run changes the ring period on the netlists too.

5 Findings
==========

5.1 STUBS Behind the Port in the Track Stall Run
------------------------------------------------

On commit 297b225 the track_stall run in the four-state simulator read STUBS
as 1600 at cycles 3068, 3216 and 3939, while the bench had seen 1608 stubs
taken at the port. The fault lay in the design of that commit. The stub
binner counts a word's stubs when it leaves the stub skid buffer, not when
the port takes it, and that design took an event's first words into the
skid buffer before the event was admitted. During the stall the skid buffer
held the first four words of event 5, eight stubs, for 5,000 cycles, with
admission low and ``stub_ready`` low. The simulator was not the cause:
Verilator read the same 1600 at cycles 2313 and 2430, where the bench's
bounds still allowed it, and its random polls did not read STUBS again until
after the stall.

Commit 7ca2eb9 holds an event's first word at the port until admission, so
the skid buffer now fills only while a layer queue is full, for a few cycles.
STUBS still counts at the skid buffer's output, and reads a few stubs behind
the port in those cycles. The track_stall run now reads STUBS, SEEDS, TRACKS,
EVENTS and TRUNC_EVENTS at the end of the stall and requires the port counts
exactly. On e7e3dc8 it read 1600 stubs, 80 seeds and 31 tracks, each equal
to the bench's count.

5.2 Trunc on an Event Without Seeds
-----------------------------------

The specification sets a closing word's trunc only when a seed was left
undispatched or stopped. Under the stalls of the stalls run on the bins set,
the flood events, which have no seeds, take longer than their 364-cycle age
deadline to enter. Their slot then opens past the deadline and ends at once,
and the design closes them with trunc set, 57 of the 60 flood events on
e7e3dc8. The bench accepts this, because it cannot tell from the port when
an empty seed event's marker has reached the dispatcher. The design is
unchanged.

6 Unchecked
===========

The timing pairs check that a lane's cycle count does not depend on how its
reads fall into bins. No run checks the count of 4n + 33 cycles itself or
compares lanes, although the pairs of all eight lanes sent their tracks 72
to 79 cycles after the first stub word, one cycle later a lane, because the
specification gives the dispatcher's rate only as at most one seed a cycle.
Only ring_load runs ``clk_ring`` at periods other than 10 ns, and only for
the write FIFO fills and a table load, so the snapshot handshake during
traffic is checked at 10 ns alone. The upper bits of the EVENTS, SEEDS,
TRACKS, TRUNC_EVENTS, UNDISPATCHED, FAILED and TRUNC_SEEDS counters are
never reached, since a set holds at most 256 events and 1,024 seeds.
