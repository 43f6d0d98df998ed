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
