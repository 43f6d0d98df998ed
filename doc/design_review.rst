.. ============================================================================
.. design_review.rst : review findings against the plan
.. ============================================================================

=========================================
Lapidary-TF Sector Engine: Design Review
=========================================

1 Method
========

The plan was reviewed against the requirements by reading alone, before any
design work. Each finding was worked through a concrete case, its budget
recomputed, and the plan corrected as the fix says. No requirement was eased.

2 Findings
==========

The following table lists the findings, their severity, the fix taken into
the specification and the testbench run or flow run that covers each. Run
names are those of the testbench's ``+test`` plusargs.

=====  ==========================  ========  ================================  ===============================
Id     Failing case                Severity  Fix                               Covered by
=====  ==========================  ========  ================================  ===============================
DR-01  Six lanes dispatched        high      Round-robin by window: a grant    ``workload`` (no truncated
       together all need bank 3.             holds the bank for the lane's     seed, ``FIGURE
       Grants by read keep them              whole window, so the lanes fall   workload_truncated_seeds``),
       in step on one bank at a              into a pipeline across the        ``full_windows`` against the
       time, a round of six takes            banks. Turnaround at most 8       model
       160 cycles and the second             cycles, cycle count in the
       round is truncated.                   specification, section 5.
DR-02  Ten full-window seeds need  high      None within nine macros and the   ``full_windows``: ten
       640 reads, a 155-cycle                400-cycle latency. The            full-window seeds an event,
       slot gives 620, and every             specification states the          complete and truncated seeds
       seed reads bank 3 first,              measured count of complete        reported, truncated tracks
       so only about four                    seeds; the rest are truncated     compared with the model's
       complete.                             and flagged.                      layer prefixes
DR-03  Truncation came only from   high      The search slot also ends at an   ``sparse``, ``spacing`` and
       the event after next, so              age deadline, 364 cycles after    ``full_windows`` (isolated
       an isolated event searched            the first stub word, derived      last event, 240-cycle spacing
       for ever and tracks left              from the formatter's drain.       with 18 seeds, half-rate
       near cycle 425.                                                         stubs), each holding the track
                                                                               latency to 400
DR-04  A light event finished      high      One event is searched at a        ``heavy_light``, event by
       input while a heavy one               time; a slot opens only after     event against the model
       was searched, free lanes              the event before has closed.
       took its seeds and its
       tracks overtook the heavy
       event's closing word.
DR-05  Read data registered in     high      The macro output is registered    every run with two lanes on
       the lane one cycle late               beside the macro at the end of    one bank back to back
       took the next grant's                 the read cycle, the lane mux      (``workload``,
       data when two lanes read              follows, and the best hit is      ``full_windows``); timing of
       one bank back to back.                updated five edges after the      the macro output path
                                             grant.
DR-06  With ``track_ready`` low    high      The stub port admits an event's   ``track_stall``: 5,000 cycles
       the stub port kept taking             first word only once the event    of ``track_ready`` low, one
       events, the output FIFO               two before it has closed, so a    closing word per event in
       filled and the 17th                   track stall reaches the inputs.   order, tracks against the
       closing word had no room.                                               model
DR-07  A flit or word offered in   high      Ring links are valid and ready,   ``core_reset`` and
       the first cycle after a               and every ready and valid         ``ring_reset``: each reset
       reset was lost, and a                 output is forced low by its       alone in mid-traffic, valid
       ready flop still high at              domain's synchronized reset.      held high through assertion
       reset took a word that the                                              and release, a transfer in
       reset then discarded.                                                   the first cycle after
DR-08  A ring read of the table    high      Reads never wait on the core:     ``ring_load``: all 64
       returned the previous                 counters from ring-side copies,   entries loaded and read back,
       value, and a write                    table read-back in two steps      core resets during the load,
       answered accepted was lost            with a valid bit, and the write   read-back compared with the
       when the core reset fell              FIFO reset only by the ring       writes answered accepted
       before it drained.                    reset.
DR-09  The west strip held about   high      Regions sized from each unit's    per-region density report
       95% density and the lane              synthesized area to at most 60%   after global placement, and
       field 78% to 103%, while              local density; seed queue,        global-route overflow at the
       the memory field was                  dispatcher, event control and     chosen ``LANES``
       mostly empty.                         table in the middle band; M7
                                             reserve over the east third.
DR-10  Depth-4 layer queues        medium    The layer queues are 8 deep.      ``workload`` (uniform layers,
       stalled the stub port in                                                ``FIGURE event_cycles``) and
       about 4% of events, so the                                              ``bins`` (same-layer bursts)
       event period exceeded 160.
=====  ==========================  ========  ================================  ===============================

3 Second Review
===============

A second review read the specification against the requirements, again
without running anything, and worked six cases through it. Five held for the
plan. Each was then given a directed test or check and run on the design as
it stood. The following table lists them as for the first review.

=====  ==========================  ========  ================================  ===============================
Id     Failing case                Severity  Fix                               Covered by
=====  ==========================  ========  ================================  ===============================
SR-01  Back-to-back events that    high      The first word of event n+2 is    ``full_windows``: every event
       truncate. Event n closed              taken once 160 cycles have        admitted exactly 160 cycles
       only after the cut that               passed, its acceptance ends       after the one before and at
       event n+2's first word                event n's slot, and the output    most 17 older words unsent;
       triggered, at least                   FIFO must have room for the       ``heavy_light``: an event due
       ``LANES`` + 1 cycles                  rest of event n. The closing      just after the event two
       later, so every such                  word's dropped count is held      before ended its slot, taken
       event took 171 cycles                 from the end of the slot.         on time
       (measured), not 160, and
       the loss was never
       recovered.
SR-02  A core reset in             medium    The interface description now     ``core_reset``: reset with the
       mid-traffic with the seed             requires upstream to drop         stub port in the middle of an
       port an event ahead left              partial events and restart both   event and its seeds all sent,
       the streams paired with               streams at the first word of      tracks after release compared
       the wrong events for ever.            one event after a core reset.     with the model
       The ports carry no event              The block cannot detect a
       number, and the plan gave             mismatch.
       no restart rule.
SR-03  The reset synchronizer's    high      Two flops without asynchronous    ``make check-resets`` on the
       second flop asserted                  set follow each synchronizer,     synthesized and hand-off
       asynchronously into the               and the last one resets the       netlists (fails 3 of 6 flops
       logic, so the write FIFO's            logic and gates the ports, so     on the previous netlist);
       read pointer and the table            both reset edges are timed.       port timing of each reset in
       write enable could see it             The reset acts two edges after    ``core_reset``,
       in different cycles and               its input falls.                  ``ring_reset``, ``ring_load``
       lose an accepted write.                                                 and the four-state test
SR-05  Seeds of an event that      medium    Already in the specification:     ``sparse``: one seed event
       arrive after its slot has             seeds of a closed event are       held back past its event's
       ended could be searched               discarded through their           close, discarded and counted;
       with the next event and               ``seed_last`` and counted, and    ``heavy_light`` and
       shift every later                     the slot never waits for seeds.   ``spacing``: events of 40 and
       pairing.                              The rule is now stated as such.   72 seeds; later events
                                                                               compared with the model
SR-06  A truncation flag only on   medium    Already in the specification:     every run: each track compared
       the event's last word                 every track word carries its      with the model in all 96 bits,
       could mark a complete                 own flag, and every event ends    its own flag included, and no
       track and miss the partial            with a separate closing word      flagged track before a
       one.                                  whose flag says that a seed was   closing word without the flag
                                             stopped or discarded.
=====  ==========================  ========  ================================  ===============================

The fourth case did not hold. It argued that the M7 reserve, with no supply
via stacks over the east third, leaves the lane field and east strip fed over
M6 alone from the band's west edge, and that the drop along those straps
would break the 3% limit. The M6 straps stand 3.24 um apart, so the current
spreads over many of them, and the sign-off's static analysis of the routed
block of run 15 (Flow Runs, section 1) at the workload's power put the
largest drop east of the band's edge at 2.73 mV (0.39%), against 9.43 mV
(1.35%) at the window table in the memory field. The grid was left as it
is.

4 Mutant Survivors
==================

Two mutants of the sign-off's mutant check survived the bench while the
design was right, so the bench missed a case that the specification
requires. Each was given a directed test, and the design and the draw stayed
as they were. The following table lists them as for the reviews.

=====  ==========================  ========  ================================  ===============================
Id     Failing case                Severity  Fix                               Covered by
=====  ==========================  ========  ================================  ===============================
MS-01  A mutant whose writes to    medium    None in the design. The crossing  ``ring_load``: the write FIFO
       write FIFO slot 2 also                must hold at any ratio of the     filled from each pointer phase
       clocked slot 3 survived,              two clocks, so the bench also     through a core reset, and a
       because at a 10 ns ring               runs the FIFO with ``clk_ring``   full table load, at 0.89 ns
       clock the core's head                 faster than the core clock.       and 0.61 ns, every entry read
       register copies the                                                     back
       oldest entry before the
       ring side reaches its
       slot.
MS-02  A mutant whose lane read    medium    None in the design. The sparse    ``sparse``: in each of eight
       single-bin windows twice              set gains a timing pair for       pairs, one per lane, both
       survived. Its tracks were             every lane, one seed reading      tracks leave the same number
       right and only later, and             four stubs a layer from one bin   of cycles after the first stub
       no run checked the cycle              and then from two.                word (the specification,
       count of a lane.                                                        section 5.3)
=====  ==========================  ========  ================================  ===============================

5 Review of the MIN_HITS Change
===============================

The engineering change of release 1.2 (the specification, section 12, and
the interface description, section 5.4) was reviewed by reading alone,
apart from its design, against the requirements and the plan. The
following table lists the findings as for the reviews above.

=====  ==========================  ========  ================================  ===============================
Id     Failing case                Severity  Fix                               Covered by
=====  ==========================  ========  ================================  ===============================
MH-01  A write is answered 0 and   medium    None in the design: the released  ``full_windows`` with the phase
       ``rst_ring_n`` falls two              write FIFO behaves so for every   ``min_hits_ring_race``:
       ns later. The core side               write. The interface now states   ``rst_ring_n`` falls at 24 or
       clears the FIFO's read                that a ring reset in that time    25 times around a write, from
       side before the pointer               can lose the write.               before its flit is taken to two
       arrives, and the write is                                               core cycles past its bound.
       lost though answered 0.                                                 Each write must leave the old
                                                                               or the new value, the new one
                                                                               where the reset falls after
                                                                               the bound or the flit is taken
                                                                               after it, and events in search
                                                                               are held to the outcome. At
                                                                               941 and 870 ps the block lost
                                                                               12 and 13 writes, all with the
                                                                               reset inside the bound.
MH-02  A write is answered 0 and   medium    The interface counts the bound    The bench holds every write to
       ``rst_core_n`` falls                  from the end of a core reset      the bound, and a write of the
       before it is performed.               that acts before the write, and   ``registers`` phase lands
       The write is performed                states that the register then     during a core reset. No run
       after the reset, so the               holds the written value.          lets a core reset fall while a
       register holds 4, not 2                                                 write is under way.
       as the text read.
MH-03  A write accepted in a core  medium    The interface states that an      ``stalls`` with the write
       reset is performed just               event whose slot opens between    phase: each event must fit one
       after event 0's slot                  its first stub word and the       value that the register held
       opens, so event 0 may use             write's effect is judged          in that time, and successive
       either value, and the                 against either value, and each    events keep the order of the
       text left it open.                    later event against the new one.  writes.
MH-04  The six flops of            medium    Stated as an exception in the     The scan shift check shifts
       ``MIN_HITS`` and the event            specification (section 12.1):     every chain of both changed
       value have enables but no             a new gate would need a new       netlists, and the sign-off's
       clock gate, against the               branch of the frozen clock tree.  equivalence compares the
       rule of section 8.                                                      flops' next state.
MH-05  The bound of 450 added      low       None. The bound stays, and the    The ECO configurations' goals
       cells leaves little room              figures are 404 and 414 on the    on the frozen figures (runs 37
       for repair on the grade.              two grades.                       and 38).
MH-06  The method did not say      low       Step 5 removes the fill first,    The frozen check of runs 37
       that fill is removed                  and section 12.3 states that the  and 38.
       before legalization, nor              counts leave out fill and taps.
       whether fill is counted.
=====  ==========================  ========  ================================  ===============================

The review found no fault in the event's value from slot opening to close,
the counters and the closing word for truncated seeds, the status codes,
the ring-side copy's read bounds, the ring reset alone, the throughput and
latency at 3 and 4, the formatter's path or the scan chains' clocks.

6 Review of the Two-Slot Derivative
===================================

The derivative with two-slot hit memories (the specification, section 13)
was reviewed by reading, apart from its design, against the requirements,
its plan and the released read timing (the specification, section 5). The
reviewer's own queue and lane schedule models reproduced the plan's figures
where they held. Each finding was worked through a concrete case, and the
plan was corrected as the fix says. No requirement was eased. The following
table lists the findings as for the reviews above.

=====  ==========================  ========  ================================  ===============================
Id     Failing case                Severity  Fix                               Covered by
=====  ==========================  ========  ================================  ===============================
WD-01  With read-modify-write of   high      One-cycle writes with even-slot   ``+test=workload
       odd slots and 16-deep                 copies keep release 1.0's         +set=layer_share`` (six
       queues, the drain after an            drain, and the three-way loop     events back to back, no
       event's last stub word was            makes a full-window seed 65       truncated seed), the
       12 cycles or more in 8% of            cycles. The tenth seed's layer 0  over-capacity run, the
       full-window events, which             update falls in slot cycle 141,   specification's cycle count
       cut the tenth seed. All               17 to 19 cycles before the cut    (section 13.5)
       six events of the                     back to back in the full-window
       full-window set fitted                set and 8 after a truncated
       with a probability of                 event.
       about 0.18.
WD-02  Counted by the rule of the  medium    No pair stage. The loop takes     the specification's cycle count
       specification, section                the least of the best hit and     (section 13.5), the lane's
       5.1 (grant registered at              both candidates at a+4, with      timing at SS
       a-1), a pair stage put the            their mutual compare from
       best-hit update at a+5,               registers, and the counting rule
       seven cycles from the                 is stated once (section 13.4).
       grant against a budget of
       six.
WD-03  With 40% of an event's      medium    Every stub is written in one      ``+test=workload
       stubs in layer 0,                     cycle, with a 25-bit copy of      +set=layer_share``, events 6
       read-modify-write needed              each even-slot stub for every     to 9 (128 of 320 stubs in one
       about 184 macro cycles an             layer and bin (3,200 flops,       layer, each layer in turn, 182
       event, so the mean event              about 6,800 cells). Planned size  to 186 macro cycles with
       period was 184.5 cycles               about 48,000 cells, ceiling       read-modify-write): every event
       and the worst 235, against            93,000.                           admitted at exactly 160 cycles,
       160.1 and 166 in release                                                no truncated seed.
       1.0.                                                                    ``+test=bins`` (same-layer
                                                                               bursts)
WD-04  One candidate a layer took  medium    The three-way loop keeps n + 8    ``+test=sparse``, the
       41 cycles a seed with a               cycles a layer, so such a seed    specification's cycle count
       pair stage against 37 in              takes 37 cycles and its event     (section 13.5)
       release 1.0, so a sparse              runs cycle for cycle as in
       event of 28 seeds                     release 1.0.
       completed 24 instead of
       28.
WD-05  43,000 cells at 0.19 um2    low       Expected core about 187 x 124 um  the floorplan check of
       and 2,977 um2 of macros               with the even-slot copies. The    utilization at 52%
       need a core of 21,370 um2             outline is fixed from the
       at 52% (179 x 119 um),                measured synthesized area at the
       where the plan quoted                 derivative's RTL freeze (section
       175 x 117 um, or 54%.                 13.6).
=====  ==========================  ========  ================================  ===============================

The derivative's bench found two more faults, which the following table
lists. WD-06 is in release 1.0's units too.

=====  ==========================  ========  ================================  ===============================
Id     Failing case                Severity  Fix                               Covered by
=====  ==========================  ========  ================================  ===============================
WD-06  The first word of the       medium    A lookup in the cycle that        the over-capacity run
       event after next clears               raises ``truncate`` counts as     (``+test=heavy_light
       the searched buffer's                 stopping, so the seed is          +set=over_capacity``), event
       occupancy at the edge                 flagged truncated after the       10, in the bench of every
       that raises ``truncate``.             layers that it completed.         level. Release 1.0's lane
       A lane in its layer-0                 Release 1.0's levels take the     fails it at event 10, seed
       lookup in that cycle                  same term by the lookup-stop      17, and the sign-off's faults
       reads an empty window,                ECO (specification, section       check plants that lane in
       finishes and sends its                16).                              each level of release 1.0's
       three-layer track with                                                  line.
       ``trunc`` clear, and the
       event's seed counts come
       out one short.
WD-07  After a cut event of 28 or  low       None within the plan: the seed    the over-capacity run
       more full-window seeds,               queue discards the cut event's    (``+test=heavy_light
       the seed queue discards               remaining words one a cycle       +set=over_capacity``), event
       its remaining seed words              before the next event can         18 of 32 seeds ahead of
       one a cycle before the                dispatch. Section 13.5 derives    ten-seed events 19 and 20.
       next event dispatches, so             the outcome: from 29 to 35 cut    ``make check-capacity`` holds
       the next event's tenth                seeds the next event completes    event 19 to 9 complete tracks,
       full-window seed is cut.              exactly nine at any queue drain,  1 truncated and none missing
                                             and at 28 only when the drain     and event 20 to no truncation
                                             is 3 or more.
=====  ==========================  ========  ================================  ===============================

7 Review of the Derivative with MIN_HITS and Spare Cells
========================================================

The derivative with the ``MIN_HITS`` register and spare cells (the
specification, section 14) was reviewed by reading, apart from its design,
against the requirements, the whole plan and the interface description, for
faults in ordinary operation, at limits, errors and mode changes, and
against the budgets. The review found no fault in ordinary operation. The
plan was corrected as each fix says, and no requirement was eased. The
following table lists the findings as for the reviews above.

=====  ==========================  ========  ================================  ===============================
Id     Failing case                Severity  Fix                               Covered by
=====  ==========================  ========  ================================  ===============================
WM-01  ``MIN_HITS`` written to 4,  medium    None in function. The interface   ``+test=core_reset`` and
       then a core reset in                  description's section 5.4         ``+test=ring_reset`` with their
       mid-traffic: the register             already gives these windows       ``MIN_HITS`` phases: a read of
       returns to 2, but reads               (the value from before a core     0x043 during each reset in
       are answered from the                 reset until 12 ``clk_ring``       mid-traffic and in the first
       ring-side copy, which the             cycles after its release, 0 in    ``clk_ring`` cycle after it
       handshake cannot refresh              the first 16 after a ring         ends, held to those outcomes
       during the reset, so a                reset), and the level keeps them  (specification, section 14.5)
       read during it and some               (specification, section 14.1).
       ring cycles after returns
       4. After a ring reset
       alone the copy may read 0.
WM-02  The new flops and spare     medium    New flops load through a data     the sign-off's frozen check
       flops would need new clock            multiplexer and join the clock    (clock tree, with the new
       gates under a frozen,                 net of the nearest register of    registers and ``spare_*``
       gated tree, and a spare               their clock. Spare flops take     named), the floorplan check's
       flop on a gated leaf of               the nearest ungated leaf of       spare clock item, and the
       the west strip is clocked             ``clk_core``, or of ``clk_ring``  clock figures before and after
       only when one layer and               in the ring node's area, at most  the change (runs record)
       bin is written.                       two clusters a leaf.
WM-03  A spare flop with a reset   low       Spare flops are ``SDFHx1``, the   the scan shift simulation
       pin brings an asynchronous            design's scan form without a      through every chain, the
       reset into the function,              reset pin, D tied low, stitched   floorplan check's chain
       one outside the chains                at the chain tails and clocked    balance (core chains 2,006 and
       becomes a non-scan flop,              from a leaf.                      2,007 flops)
       and one with a tied clock
       is an unconstrained
       endpoint.
WM-04  A set of 4 flops and 40     medium    A whole cluster of 2 flops and    the floorplan check's count of
       gates spread over about 35            28 gates at each tile of a 28 um  clusters per tile and per
       sites leaves about 1.3                grid with free rows and one in    lane, and the layout target
       cells a site, and a lane              each lane's field: 40 clusters,   check's region density with
       change needs eight times              1.48% of the cell area, bounded   the spares placed
       the set.                              by the memory field's 60%
                                             (specification, section 14.3).
WM-05  About 2% of the hand-off    low       The spares are there for changes  the specification's section
       netlist's cells do nothing            in metal alone after release.     14.3 and the hand-off's
       in the function.                      Their purpose and number are      spare-cell list. The structure
                                             derived, the cell figures count   check finds no constant output
                                             them apart, and the hand-off      among the spares, whose outputs
                                             lists each by name. Their         have no net, and fails a named
                                             outputs are left without a net.   entry that matches no finding,
                                                                               so the configuration holds none
=====  ==========================  ========  ================================  ===============================

8 Review of the Metal-Only Change of the Z Acceptance
=====================================================

The change of the z acceptance to 320 in metal alone (the specification,
section 15) was reviewed by reading, apart from its design, against the
requirements, the whole plan and release 1.4's layout. The review found no
fault in the function. The plan was corrected as each fix says, and no
requirement was eased. The following table lists the findings as for the
reviews above.

=====  ==========================  ========  ================================  ===============================
Id     Failing case                Severity  Fix                               Covered by
=====  ==========================  ========  ================================  ===============================
ZW-01  The vector generator        medium    The generator is patched with     the regenerated cases of every
       draws an accepted far                 the change: its bands of          run, the model's tests on the
       candidate from 340 to                 accepted far candidates reach     patched copy (``make test``
       ``ZWIN``, an empty range              down from ``ZWIN``, and a band    step ``zwin_model``), and the
       at 320 that stops the                 of ``ZWIN`` + 1 to 384 holds      generator writing release
       ``bins`` set in its first             candidates that release 1.4       1.4's sets byte for byte with
       lane event, and the                   accepted (specification,          the bound set back to 384
       heavy-layer band from 320             section 15.7).
       to ``ZWIN`` always gives
       320.
ZW-02  An AND placed after the     medium    The test joins the early term of  the endpoints of the tapped nets
       acceptance net, which                 the final acceptance gate         timed before and after, with
       settles last, lengthens               (``data_valid``, and presence in  their worst of each group, in
       the path that the                     the odd slot), and every          the specification, section
       single-cycle loop reads,              endpoint that a tapped net        15.5, and the run record; the
       and the taps also load                reaches is timed at SS before     sign-off's setup at SS
       dz bits 9 to 6, which feed            routing; slow taps take a spare
       the compare, the metric               buffer (specification, sections
       selection and the                     15.2, 15.3 and 15.5).
       registered dz.
ZW-03  The hand-off spare list     low       The change's script records the   the floorplan check's count of
       shows the spares that the             spares that it takes, the list    free spares per cluster against
       change uses as free, so               marks each cell free or with its  ``eco/zwin/spares_free.txt``,
       the next change can take              test, and the specification       which failed on a table with
       one and break a lane's z              gives the free spares of each     one count changed and on a used
       test.                                 cluster (section 15.3).           list with one cell left out
ZW-04  A boundary candidate that   low       Each boundary candidate is its    the phase ``zwin_boundary`` of
       ties or loses hides a                 layer's only best if accepted,    ``+test=sparse``: 96
       wrong acceptance, and a               and the cases form a phase of an  candidates in every lane and
       thirteenth run would                  existing run (specification,      both slots against the model;
       exceed the limit of                   section 15.7).                    it reported 64 differing
       twelve.                                                                 candidates with the RTL at 384
                                                                               and 32 at 319
=====  ==========================  ========  ================================  ===============================
