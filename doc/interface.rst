.. ============================================================================
.. interface.rst : Lapidary-TF ports, transfers and register map
.. ============================================================================

=====================================
Lapidary-TF Sector Engine: Interface
=====================================

1 Ports
=======

Every data port is registered at the block edge. Every ready and valid output
comes from a flop and is held low while its domain's synchronized reset is
active. The following table lists the ports.

======================  ====  =====  ======  ==========  =======================
Port                    Dir   Width  Edge    Clock       Function
======================  ====  =====  ======  ==========  =======================
``clk_core``            in    1      south   -           core clock, 941 ps
``clk_ring``            in    1      south   -           ring clock, 10 ns
``rst_core_n``          in    1      south   async       core reset, active low
``rst_ring_n``          in    1      south   async       ring reset, active low
``stub_valid``          in    1      west    clk_core    stub word valid
``stub_data``           in    64     west    clk_core    two stub words
``stub_keep``           in    2      west    clk_core    bit h: half h is a stub
``stub_last``           in    1      west    clk_core    last word of the event
``stub_ready``          out   1      west    clk_core    stub word accepted
``seed_valid``          in    1      west    clk_core    seed word valid
``seed_data``           in    48     west    clk_core    seed word
``seed_keep``           in    1      west    clk_core    the word is a seed
``seed_last``           in    1      west    clk_core    last word of the event
``seed_ready``          out   1      west    clk_core    seed word accepted
``track_valid``         out   1      east    clk_core    track word valid
``track_data``          out   96     east    clk_core    track or closing word
``track_keep``          out   1      east    clk_core    the word is a track
``track_last``          out   1      east    clk_core    closing word
``track_ready``         in    1      east    clk_core    track word taken
``ring_in_valid``       in    1      south   clk_ring    flit from the ring
``ring_in_data``        in    48     south   clk_ring    flit
``ring_in_ready``       out   1      south   clk_ring    flit taken
``ring_out_valid``      out   1      south   clk_ring    flit to the ring
``ring_out_data``       out   48     south   clk_ring    flit
``ring_out_ready``      in    1      south   clk_ring    flit taken downstream
``scan_en``             in    1      south   -           scan shift enable
``scan_in``             in    8      south   -           scan chain inputs
``scan_out``            out   8      south   -           scan chain outputs
======================  ====  =====  ======  ==========  =======================

The following table gives the port budgets in functional mode, counted from
the mean clock arrival at the registers. Every port is driven by a
``BUFx4_ASAP7_75t_L`` and loaded with 6 fF.

=====================  ==================  ===================================
Ports                  Budget outside      Reason
=====================  ==================  ===================================
``stub_*``             470 ps              distribution block across the die
``seed_*``             375 ps              seeding block abuts
``track_*``            425 ps              output delay of the top
``ring_*``             4 ns                ring at 100 MHz
scan ports (shift)     40% of 5 ns         scan shift at 200 MHz
=====================  ==================  ===================================

2 Transfers
===========

A word is transferred at a rising edge of the port's clock at which valid and
ready are both high. A sender holds valid high and the word stable until it is
taken. A receiver may hold ready low for any time. While an output port's valid
is low, its data, keep and last outputs hold the last word sent. From the edge
at which a reset acts (section 4) to the next edge, they may change while
valid is low. They are zero from then until the next word is offered. The two
input ports are independent, and upstream must not hold one back until the
other moves.

``stub_keep`` and ``seed_keep`` mark words that carry payload, and
``_last`` marks the last word of an event. An event with no stubs, no seeds or
no tracks is a single word with keep clear and last set. On either input port
the last word of an event may have keep clear. It ends the event and carries
nothing. A word with keep and last clear is accepted and ignored on either
input port. On the track port every event ends with one closing word (keep
clear, last set), after all of its track words (keep set, last clear).

Seed event k after the core reset belongs to stub event k. The seed index of
a track is the position of its seed within the seed event, counting every
word with ``seed_keep`` set from 0, modulo 32.

The ports carry no event number, so the pairing rests on upstream. After a
core reset, upstream must drop the rest of any event that it had begun to
send on either port and start both streams at the first word of one and the
same event, which becomes event 0. A stream that resumed in the middle of an
event would pair every later stub event with the wrong seeds, and the block
cannot detect it.

3 Ordering and Outcomes
=======================

The following table gives the outcome wherever requests meet on one address
or resource.

===========================================  ================================
Case                                         Outcome
===========================================  ================================
two stubs of one word in one bin             low half takes the lower slot
a ninth stub in a bin                        dropped and counted, the first
                                             eight kept
stubs of one bin in successive words         slots in arrival order
ring write and dispatch read at the table    write first, the read returns
in one cycle                                 the new entry
several lanes request one bank               round-robin by window, starting
                                             after the lane granted last; a
                                             window is never interleaved
two lanes read one bank back to back         each lane gets its own data
tracks within an event                       order is free
events                                       in order, each closed by its
                                             closing word
equal metrics in one layer                   the earlier candidate stays
ring write with the write FIFO full          answered busy, not performed
ring write answered accepted, then core      performed after the core reset
reset                                        ends
two read-back selects before the result      the later one wins; the result
is read                                      carries its entry number
``MIN_HITS`` write while an event is in      the event keeps the value taken
search (releases 1.2 and 1.4)                when its slot opened; the write
                                             applies from the next slot
a seed in its layer 0 lookup in the first    stopped like any seed at the
cycle after its slot ends by the first       cut: its track from the layers
word of the event after next                 that it completed is sent with
                                             ``trunc`` set when it has enough
                                             hits, it counts in TRUNC_SEEDS
                                             and the closing word carries
                                             ``trunc``
===========================================  ================================

4 Resets at the Ports
=====================

No port completes a transfer while the logic behind it is in reset. The ready
and valid outputs of a domain are low from the second clock edge after its
reset input falls until its synchronizer releases, four clock edges after the
reset input rises. A word or flit taken at the first or second edge after the
reset input falls is lost with the rest of the state, because the reset acts
at the second. From the cycle after release the ports work as after power-up:
a stub word or seed word offered in the first cycle after release is
accepted as the first word of event 0, and a flit offered on the ring in the
first cycle after release is taken. A reset of one domain alone leaves the
other domain's ports working.

``rst_ring_n`` must be released while ``clk_core`` runs at least 1.5 times as
fast as ``clk_ring``, or the ring link can stay in reset until the next ring
reset. Accepted ring writes are then not performed, and reads of RB_DATA,
RB_STATUS, ``MIN_HITS`` and the counters return 0.

5 Ring
======

5.1 Flit Format
---------------

=========  ======  ============================================================
Bits       Field   Meaning
=========  ======  ============================================================
47:46      op      0 idle, 1 write, 2 read, 3 response
45:43      hops    hops left before the flit is executed
42:32      addr    register address
31:0       data    write data, read data or write status
=========  ======  ============================================================

5.2 Node Behaviour
------------------

The node takes flits from ``ring_in`` and sends flits on ``ring_out`` in the
order taken.

=========================  ===================================================
Flit taken                 Flit sent
=========================  ===================================================
idle                       none
response                   the same flit, unchanged
write or read, hops > 0    the same flit with hops decremented
write or read, hops = 0    executed, then sent as a response: op 3, hops 0,
                           the same addr, data the read value or write status
=========================  ===================================================

The following table gives the write status codes.

=====  =======================================================================
Code   Meaning
=====  =======================================================================
0      accepted, and will be performed
1      busy, the write FIFO was full, not performed
2      rejected, the address is not writable
3      rejected, the value is out of range (``MIN_HITS`` only, releases 1.2, 1.4)
=====  =======================================================================

The write FIFO has four entries. The ring side sees the entry of a performed
write free at most one ``clk_core`` cycle and three ``clk_ring`` cycles after
the ``clk_core`` edge at which the write is performed, and a write executed at
any later ``clk_ring`` edge can take it.

5.3 Register Map
----------------

The following table gives the register map. Reads of addresses not listed,
and of TABLE and RB_SELECT, return 0. Read data bits outside a register's
field are 0. Counters are 16 bits wide, wrap, are read in data[15:0] and count
from the core reset.

==========  ==============  ======  ===========================================
Address     Name            Access  Content
==========  ==============  ======  ===========================================
0x000-03F   TABLE[n]        W       window table entry n, data[27:0]
0x040       RB_SELECT       W       table read-back entry, data[5:0]
0x041       RB_DATA         R       read-back entry content, data[27:0]
0x042       RB_STATUS       R       data[31] valid, data[5:0] entry number
0x043       MIN_HITS        R/W     minimum inner hits of a track, data[2:0],
                                    2 after the core reset (releases 1.2
                                    and 1.4)
0x080       EVENTS          R       events closed
0x081       STUBS           R       stubs accepted (halves with keep set)
0x082       DROPPED         R       stubs dropped at full bins
0x083       SEEDS           R       seeds accepted (words with keep set)
0x084       TRACKS          R       track words sent
0x085       TRUNC_EVENTS    R       events whose search slot was truncated
0x086       UNDISPATCHED    R       seeds discarded without dispatch
0x087       FAILED          R       dispatched seeds that sent no track,
                                    stopped ones included
0x088       TRUNC_SEEDS     R       seeds whose search was stopped
==========  ==============  ======  ===========================================

Writes to TABLE and RB_SELECT pass the write FIFO and are performed in
``clk_core`` in the order accepted. A write of RB_SELECT clears the read-back
valid bit; the core then reads the entry and sets RB_DATA, the entry number
and the valid bit together. RB_DATA, RB_STATUS, the counters and ``MIN_HITS``
are answered from ring-side copies that a request and acknowledge handshake
refreshes continuously, so a read never waits on ``clk_core``. At any ratio
of the two clocks, a read returns a value that the register held at most 8
``clk_ring`` cycles and 4 ``clk_core`` cycles before the read is executed.

5.4 Minimum Inner Hits
----------------------

Blocks of release 1.2, which is made as an engineering change on the routed
releases 1.0 and 1.1, and of release 1.4, made the same way on the routed
two-slot derivative of release 1.3, hold the register ``MIN_HITS`` in
``clk_core``. The register map of release 1.4 is release 1.2's, and its
outcomes below are release 1.2's. The blocks of releases 1.0, 1.1 and 1.3 do
not have it, and there a track needs two inner hits and address 0x043 is not
listed.

A seed sends a track word only when its result has at least ``MIN_HITS``
inner hits (bits set in the mask). The others are counted in ``FAILED``, the
closing word's ``tracks`` field counts the track words of the event as
before, and no other field of the track and closing words changes.

The following table gives the outcome of a write to ``MIN_HITS``. The write
data is the whole 32-bit data field of the flit.

======================  ======================================================
Write data              Outcome
======================  ======================================================
2, 3 or 4               status 0 and performed, or status 1 and not performed
                        when the write FIFO is full
any other value         status 3, not performed, the register is unchanged
======================  ======================================================

A write answered with status 0 passes the write FIFO with the table writes,
in order. The FIFO's write pointer reaches ``clk_core`` one ``clk_ring``
cycle after the entry is written, so the write is performed at most one
``clk_ring`` cycle and eight ``clk_core`` cycles after the later of two
points: the ``clk_ring`` edge at which its response is put on ``ring_out``,
and the end of a core reset that acts before the write is performed. Such a
reset therefore leaves ``MIN_HITS`` at the written value, not at 2. A ring
reset that acts in that time can lose the write, as it can lose a table
write, since it clears the FIFO's read side (section 7.2 of the
specification).

A read of ``MIN_HITS`` returns the value in data[2:0] and zero in
data[31:3]. Like the counters it is answered from the ring-side copy, within
the bound of section 5.3. A core reset holds the copy off (section 7.2 of the
specification), so from the reset's assertion until that bound has passed
after the reset ends a read may return the value from before the reset. In the
first 16 ``clk_ring`` cycles after the ring reset is released the copy may
still be cleared, and a read may return 0.

*Events.* Each event is judged against one value: the value that
``MIN_HITS`` holds at the ``clk_core`` edge at which the event's search slot
opens. Every result of the event, truncated ones included, is judged
against it, and a write performed later takes effect from the next event
whose search slot opens after it. The slot of event n opens after event n's
last stub word is taken and after event n-1 has closed, so a write performed
before the first stub word of event n is accepted applies to event n and to
every later event until the next write, and a write performed after the
closing word of event n has left the port does not apply to event n. An
event whose slot opens between these two points is judged against either
value, and every later event against the new one.

*Resets.* ``rst_core_n`` returns ``MIN_HITS`` and the value of the event in
search to 2. While it is in progress, ring writes to ``MIN_HITS`` are
accepted until the write FIFO is full and answered busy after that, and the
accepted ones are performed in order after the core reset ends, within the
bound above, so that ``MIN_HITS`` then holds the last of them. ``rst_ring_n`` alone leaves
``MIN_HITS`` and every event's value as they are. While it is in progress
the ring port takes no flit, so no write reaches the register. A flit
offered in the first ``clk_ring`` cycle after either reset is released is
taken, and a write of ``MIN_HITS`` in it is performed as above.
