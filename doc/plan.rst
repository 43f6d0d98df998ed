.. ============================================================================
.. plan.rst : Lapidary-TF specification and implementation plan
.. ============================================================================

========================================
Lapidary-TF Sector Engine: Specification
========================================

1 Design
========

Lapidary-TF is the road-search track finder of one phi sector of the Level-1
track trigger. It receives the inner-layer stubs and the seeds of an event,
searches a window around each seed's prediction in the four inner layers from
the outside in, and sends one 96-bit track word for every seed that collects
at least two inner hits. The die carries eight engines, one per phi sector.

The block is one flat level, ``lapidary_tf``, on ASAP7. It runs at
1.0625 GHz (941 ps) at SS, 0.63 V, 100 C with 5% OCV, and is delivered as a
hard macro with GDS, LEF, Liberty views at SS and FF, a netlist and the pin
order.

The following table lists the main figures of the block.

=============================  ==============================================
Item                           Value
=============================  ==============================================
Core clock ``clk_core``        941 ps (1.0625 GHz)
Ring clock ``clk_ring``        10 ns, asynchronous to ``clk_core``
Event period                   160 cycles, up to 320 stubs an event
Latency                        last word of an event at most 400 cycles after
                               its first stub word, under the conditions of
                               section 6.4
Search lanes (``LANES``)       8 (the parameter accepts 4 to 8)
Memories                       eight ``fakeram7_256x32``, one
                               ``fakeram7_64x28``
Planned size                   about 37,000 cells and nine macros at eight
                               lanes (section 4.8)
Speed grade                    ``clk_core`` at 870 ps (1.149 GHz), same RTL,
                               outline and pins (section 11)
Minimum inner hits             2, 3 or 4 by a ring register, release 1.2,
                               made as an ECO on both grades (section 12)
Two-slot derivative            ``lapidary_tf_wide``, eight ``fakeram7_128x64``,
                               ten full-window seeds an event (section 13)
Derivative with ``MIN_HITS``   ``lapidary_tf_wide_min_hits``, release 1.4,
                               with 40 clusters of spare cells (section 14)
z acceptance of 320            ``lapidary_tf_wide_min_hits_zwin``, release
                               1.5, release 1.4 changed in metal alone, the
                               block for the top (section 15)
=============================  ==============================================

2 Data Formats
==============

All fields are two's-complement fixed point where signed. Bit ranges are
inclusive. The port-level framing (valid, ready, keep, last) is given in the
interface description.

2.1 Stub Word
-------------

Each ``stub_data`` transfer carries two 32-bit stub words, the low half
(bits 31:0) first.

=========  ======  ======  ====================================================
Bits       Field   Type    Meaning
=========  ======  ======  ====================================================
31:18      phi     u14     phi across the sector, 0 to 16383
17:6       z       s12     z in z units
5:2        bend    s4      bend, stored and returned, not used by the search
1:0        layer   u2      inner layer, 0 is the innermost
=========  ======  ======  ====================================================

The phi bin of a stub is phi[13:9], so the sector has 32 bins of 512 phi units.

2.2 Seed Word
-------------

=========  ======  ======  ====================================================
Bits       Field   Type    Meaning
=========  ======  ======  ====================================================
47:34      phi0    u14     phi at the beam line, in phi units
33:24      curv    s10     curvature, phi units per 8 radius units
23:14      z0      s10     z at the beam line, in z units
13:6       tanl    s8      tan(lambda), z units per 4 radius units
5:0        cbin    u6      curvature bin, the window table address
=========  ======  ======  ====================================================

2.3 Window Table Entry
----------------------

The window table holds 64 entries of 28 bits, one per curvature bin. Each
inner layer L has a 7-bit field at bits [7L+6:7L].

=========  ======  ======  ====================================================
Bits       Field   Type    Meaning
=========  ======  ======  ====================================================
6:3        offset  s4      window centre offset, units of 32 phi
2:0        width   u3      window half-width, units of 32 phi
=========  ======  ======  ====================================================

A window is therefore at most 449 phi units wide and never covers more than
two phi bins.

2.4 Track Word
--------------

A track word has ``track_keep`` set and ``track_last`` clear.

=========  ========  ======  ==================================================
Bits       Field     Type    Meaning
=========  ========  ======  ==================================================
95:82      phi0      u14     fitted phi0, saturated to 0 to 16383
81:70      curv      s12     fitted curvature, saturated
69:58      z0        s12     fitted z0, saturated
57:48      tanl      s10     fitted tan(lambda), saturated
47:40      addr3     u8      {bin, slot} of the layer 3 hit, 0 without a hit
39:32      addr2     u8      the same for layer 2
31:24      addr1     u8      the same for layer 1
23:16      addr0     u8      the same for layer 0
15:12      mask      u4      hit mask, bit L set for a hit in layer L
11:6       quality   u6      sum of the hit metrics divided by 16, saturated
                             to 63 (lower is better)
5          trunc     u1      the search of this seed was truncated
4:0        index     u5      position of the seed within its event, modulo 32
=========  ========  ======  ==================================================

2.5 Closing Word
----------------

Every event ends with exactly one closing word, with ``track_keep`` clear and
``track_last`` set. It follows all track words of the event.

=========  ========  ======  ==================================================
Bits       Field     Type    Meaning
=========  ========  ======  ==================================================
95:88      event     u8      event number modulo 256, counted from 0 after the
                             core reset
87:80      tracks    u8      track words of this event
79:72      dropped   u8      stubs of this event dropped at full bins,
                             saturated to 255
71:6       -         -       zero
5          trunc     u1      the event's search slot ended before every seed
                             had finished
4:0        -         -       zero
=========  ========  ======  ==================================================

3 Arithmetic
============

Every product is truncated toward minus infinity, which is an arithmetic right
shift (``>>>``) of the exact product. Output fields saturate. The reference
model computes exactly the steps below, and the RTL matches it bit for bit.

3.1 Constants
-------------

The following table gives the layer radii, in radius units. Each radius is a
multiple of 8, so the prediction products below are exact small multiples.

=========  ======  ============  ============
Layer L    R[L]    k_phi[L]      k_z[L]
=========  ======  ============  ============
0          24      3             6
1          40      5             10
2          56      7             14
3          72      9             18
=========  ======  ============  ============

Here k_phi[L] = R[L]/8 and k_z[L] = R[L]/4. The z acceptance ``ZWIN`` is 384
z units.

3.2 Fit State
-------------

A lane holds four state variables, loaded from the seed word with sign
extension.

=========  ======  ==================  ===============================
Variable   Type    Start value         Saturation range
=========  ======  ==================  ===============================
P          s16     phi0 (zero-extend)  -32768 to 32767
C          s13     curv                -4096 to 4095
Z          s13     z0                  -4096 to 4095
T          s11     tanl                -1024 to 1023
=========  ======  ==================  ===============================

It also holds the hit mask M (4 bits, start 0), the four stub addresses
(start 0) and the metric sum S (12 bits, start 0).

With the seed fields of section 2.2 and the acceptance bounds of section 3.4,
the state stays within -616 to 16957 for P, -653 to 639 for C, -1004 to 1003
for Z and -216 to 213 for T, and S stays at most 2688. The internal
saturations and the curv, z0 and tanl clamps therefore never bind, and the
RTL sizes its registers to these ranges; the phi0 clamp and the quality limit
do bind.

3.3 Prediction and Window
-------------------------

For layer L and the table field (offset, width) of that layer:

.. code-block:: text

   pp   = P + C * k_phi[L]                       (phi prediction)
   zp   = Z + T * k_z[L]                         (z prediction)
   lo   = pp + 32 * offset - 32 * width
   hi   = pp + 32 * offset + 32 * width
   empty window      if hi < 0 or lo > 16383
   lo_c = max(lo, 0)         hi_c = min(hi, 16383)
   bin_lo = lo_c >> 9        bin_hi = hi_c >> 9

``C * k_phi[L]`` equals ``(C * R[L]) >>> 3`` and ``T * k_z[L]`` equals
``(T * R[L]) >>> 2`` exactly, because R[L] is a multiple of 8.

3.4 Candidates
--------------

The candidates of a layer are the occupied slots of bin ``bin_lo`` in slot
order, followed by those of bin ``bin_hi`` when it differs. An empty window
has no candidates. For a candidate stub with fields phi and z:

.. code-block:: text

   dphi   = phi - pp
   dz     = z - zp
   accept = (lo <= phi <= hi) and (|dz| <= ZWIN)
   metric = |dphi| + (|dz| >> 1)

An accepted candidate replaces the current best of the layer when there is
none yet or when its metric is strictly smaller, so of equal metrics the
earlier candidate stays. The accepted dphi lies within -480 to 448, dz within
-384 to 384 and the metric below 673.

3.5 Fit Update
--------------

When a layer has a best hit, with residuals dphi and dz and metric m, the lane
sets bit L of M, records the hit's address {bin, slot}, and updates its state
with the gains of the row of the gain table indexed by the new M:

.. code-block:: text

   P = sat16(P + ((KP[M] * dphi) >>> 6))
   C = sat13(C + ((KC[M] * dphi) >>> 8))
   Z = sat13(Z + ((KZ[M] * dz)   >>> 6))
   T = sat11(T + ((KT[M] * dz)   >>> 8))
   S = min(S + m, 4095)

A layer without a hit changes nothing. The gain table is a constant.

==  =====  ====  ====  ====  ====
M   bits   KP    KC    KZ    KT
==  =====  ====  ====  ====  ====
1   0001   32    24    32    20
2   0010   32    26    32    21
3   0011   21    16    21    14
4   0100   32    28    32    22
5   0101   21    16    21    14
6   0110   21    18    21    15
7   0111   16    12    16    10
8   1000   32    30    32    23
9   1001   21    16    21    14
10  1010   21    18    21    15
11  1011   16    12    16    10
12  1100   21    20    21    16
13  1101   16    12    16    10
14  1110   16    14    16    11
15  1111   13    10    13    8
==  =====  ====  ====  ====  ====

Row 0 is never used. The rows follow from the hit count n and the current
layer L (the lowest set bit of M): KP = KZ = 32, 21, 16, 13 for n = 1 to 4,
KC = 24, 16, 12, 10 plus 2L, and KT = 20, 14, 10, 8 plus L.

3.6 Track Result
----------------

After layer 0, or after the last layer that a truncated search completed, the
result is formed from the state.

.. code-block:: text

   phi0 = clamp(P, 0, 16383)      curv = clamp(C, -2048, 2047)
   z0   = clamp(Z, -2048, 2047)   tanl = clamp(T, -512, 511)
   quality = min(S >> 4, 63)

A track word is sent only when M has at least two bits set, and in
release 1.2 at least ``MIN_HITS`` bits (section 12).

4 Units
=======

The following table lists the units. Each is one module in one file.

====================  ========================================================
Module                Function
====================  ========================================================
``lapidary_tf``       top level, port registers and unit wiring
``stub_binner``       stub input skid buffer, four layer write queues of depth
                      8, occupancy counters for both event buffers, drop
                      counter
``event_control``     buffer roles, input and search slots, admission, age
                      deadline, truncation, event counters
``seed_queue``        seed input skid buffer and a 32-entry FIFO with event
                      boundaries
``seed_dispatch``     window table read, lane assignment, seed broadcast,
                      discard of the seeds of a closed event
``fetch_arbiter``     round-robin grant per bank, bank address and write
                      multiplexers, read registers beside the macros
``search_lane``       prediction, window, read requests, residuals, best-hit
                      loop, running fits, result (``LANES`` instances)
``track_formatter``   result collection, track and closing words, 16-entry
                      output FIFO, track port
``ring_node``         ring flit handling, register map, write FIFO and status
                      snapshot toward ``clk_core``
``hit_memory``        wrapper of ``fakeram7_256x32`` (eight instances)
``window_table``      wrapper of ``fakeram7_64x28``
``clock_gate``        wrapper of the integrated clock-gate cell
``sync_cell``         two-flop synchronizer wrapper
``reset_sync``        reset synchronizer, asynchronous assertion and
                      synchronous release
====================  ========================================================

4.1 Stub Binner
---------------

Each accepted stub word is split into its two halves, low half first, and each
half whose ``stub_keep`` bit is set goes into the write queue of its layer.
Each queue is 8 deep and writes one stub a cycle into its layer's hit memory in
the filling buffer, at address {bin, slot} where slot is the bin's occupancy
before the write. The occupancy counter of that bin then increments. A stub
that finds its bin at 8 is dropped and counted, and is not written. Because
each layer has one queue, stubs of one bin are written in arrival order, and
two stubs of one word for one bin take consecutive slots, low half first.
The stub port feeds a four-entry skid buffer, and ``stub_ready`` is low when
the skid buffer cannot take the next word. A word with both keep bits and
last clear is taken and ignored, and never starts an event.

4.2 Event Control
-----------------

Events are numbered from 0 after the core reset. Event n uses event buffer
n mod 2 (buffer A for even events, buffer B for odd) and the eight hit memories
are organized as four layer banks with one memory per buffer.

*Input slot.* It runs from the acceptance of an event's first stub word until
its last stub word has been accepted and its queues are empty.

*Admission.* The first stub word of event n is accepted only when both hold:

- at least 160 cycles have passed since the first stub word of event n-1 was
  accepted (for n of 1 and more), and
- event n-2 has closed, or event n-2 is in its search slot or has ended it and
  the output FIFO and its input stage hold at most 16 - (``LANES`` + 6)
  words, two at eight lanes (for n of 2 and more).

In the second case the acceptance of event n's first word ends event n-2's
search slot, and the room left in the output FIFO takes every word that
event n-2 can still write: one result from each lane, its closing word, and
the results of up to five more seeds. The room is sampled three cycles ahead
of the port, and the cut reaches the lanes two cycles after it, so in those
five cycles the dispatcher can load up to five lanes freed by results that
the FIFO has already taken. A heavy event therefore costs its truncated
seeds and never the event period, and a stall at the track port still
reaches the stub port because the room runs out.

Admission is applied at the port itself, so that a first word is never
taken early into the skid buffer. ``stub_ready`` for the next cycle is
therefore decided from the valid, keep and last bits of the word taken in
this cycle. This is the one place where an input feeds logic before its first
flop. It is a few gates, well inside the 471 ps that the 470 ps budget
leaves before uncertainty and derating.
The 160-cycle and 364-cycle timers count from the port transfer of the first
word. The occupancy counters of buffer n mod 2 are cleared when the first
word of event n is taken from the skid buffer, and its stubs are written into
the memories once event n-1's input slot has ended. Both happen after the
lanes of event n-2 have taken their last read data that can still count (see
*Truncation*), so no word is ever dropped and no lane reads a stub of the
wrong event.

*Search slot.* Only one event is searched at a time. The search slot of event
n opens when its input slot has ended and event n-1 has closed. It ends at the
first of:

1. every seed of the event has finished: the seed event's last word has been
   taken from the seed queue and no lane is still searching;
2. the stub port takes the first stub word of event n+2, which needs this
   buffer (the slot ends in the next cycle);
3. the age deadline: 364 cycles after the acceptance of event n's first stub
   word.

A slot that opens at its age deadline or later ends in the cycle in which it
opens. Its seeds are then discarded and counted, and its closing word carries
``trunc``.

*Truncation.* When the slot ends by 2 or 3 while a seed is still open, every
lane still searching is stopped. The step under way in the cycle in which the
slot ends still completes, a fit update included, and nothing starts after
it. The lane's result is formed from the layers that it completed (a layer is
completed once its fit update is done; the layer in progress is discarded)
and is sent as a track word with ``trunc`` set when it has at least two hits.
A fit update in that cycle uses read data that left the memory at least four
cycles before, so the reuse of the buffer by event n+2 can never reach a
result through read data. The occupancy lookup is an exception, because the
edge at which event n+2's first word is taken clears the buffer's occupancy.
A lane in a lookup in the cycle in which the slot ends is therefore stopped
too, whatever its lookup finds (section 13.4, and section 16 for release
1.0's levels). A seed stopped before it completes layer 3 gives no track. Seeds of
the event not yet dispatched are discarded and counted. A seed that completed
all four layers is not truncated. The closing word carries ``trunc`` when
seeds were left undispatched at the cut or a lane result came back
truncated. The dispatcher cannot tell an empty seed event from a late one
until its word reaches the head of the queue, so an event whose seed event
had not been taken by the cut is marked truncated too, even when that seed
event turns out to be empty.

Each track word carries its own ``trunc`` bit, and the closing word's
``trunc`` bit says that at least one seed of the event was stopped or
discarded. A receiver can therefore tell a complete track from a partial one
within a truncated event.

*Late seeds.* The slot never waits for seeds that have not arrived. Seed
words of an event that has already closed, up to and including its
``seed_last`` word, are discarded one a cycle as they reach the head of the
seed queue, whether or not a slot is open, and are counted as undispatched.
The next seed event then pairs with the next stub event. A seed list longer
than the 32-entry queue is no exception: its remaining words are taken and
discarded after the close.

*Close.* The event is closed when its closing word enters the formatter's
output stage, after every lane result of the event. The closing word's
dropped count is taken when the search slot ends, because event n+2 may
finish its input into the same buffer before event n has closed. At most 17
words of event n and earlier are inside the block when event n+2 is admitted:
the output FIFO and stage, and the words still to come from the lanes.

*Age deadline.* With ``track_ready`` high, after the slot ends at most
``LANES`` results, one closing word and the words already in the output FIFO
remain to be sent. The formatter writes one word a cycle and the port sends
one a cycle, so with at most 8 lanes and about 12 cycles of pipeline from a
lane to the port the last word leaves by 364 + 8 + 1 + 12 + 15 = 400 cycles in
the worst case that the 16-entry FIFO allows, and well before in practice. The
throughput figures are given in section 6.4.

4.3 Seed Queue and Dispatch
---------------------------

Seed events are paired with stub events by order: the k-th seed event after
the core reset belongs to stub event k. The seed queue keeps up to 32 seed
words with their ``last`` marks, and a seed event with no seeds is kept as a
single empty entry. ``seed_ready`` is low when the queue is full.

The dispatcher serves the event in its search slot. It takes the next seed,
reads its table entry (address cbin), and hands both to the lowest-numbered
idle lane, at most one seed a cycle. Seeds of an event that has already closed
are discarded as they reach the head of the queue. A ring write to the table
and a dispatch read in the same cycle are ordered write first: the read waits
one cycle and returns the new entry.

4.4 Fetch Arbiter and Banks
---------------------------

Bank L holds layer L of both buffers. Each bank grants one lane at a time,
round-robin among the lanes that request it, starting after the lane granted
last. A grant holds the bank for the lane's whole window in that layer, one
read a cycle, so a window streams without bubbles, and a new window may start
in the cycle after the previous one's last read. Writes from the stub binner
go to the filling buffer's memory and reads to the searched buffer's memory,
so a single-port macro never sees both in one cycle.

4.5 Search Lane
---------------

A lane visits layers 3, 2, 1 and 0. For each layer it forms the window
(section 3.3), looks up the occupancy of the window's bins in the searched
buffer, and requests one read for each candidate. With no candidate it moves
on without a request. The candidates stream through the residual and compare
pipeline, the best hit is kept by a single-cycle compare-and-replace, and
after the last candidate the fit update of section 3.5 is applied. After
layer 0 the lane presents its result to the formatter and becomes idle once
the formatter has taken it.

4.6 Track Formatter
-------------------

The formatter takes finished lane results round-robin, drops those with fewer
than two hits, builds the track word and writes it into a 16-entry output
FIFO, one word a cycle. Once the event's search slot has ended and every lane
result of the event has been taken, it writes the closing word. Track order
within an event is free. The seed index tells apart the tracks of 32
consecutive seeds. Events leave in order.

4.7 Ring Node
-------------

The ring node connects the block to the register ring on ``clk_ring``. Its
flit format, register map and crossing rules are in the interface
description. Ring writes reach ``clk_core`` through a four-entry asynchronous
FIFO with Gray pointers, and a write that finds the FIFO full is answered
busy. Reads never wait on ``clk_core``: status counters and the table
read-back result are answered from ring-side copies that a request and
acknowledge handshake refreshes continuously.

4.8 Size
--------

The first estimate of the units came to about 53,000 cells, and the planned
size was set at about 51,000 cells with six lanes. Trial synthesis gave a lane
with its full function about 1,900 cells where the estimate had 5,500, so
``LANES`` was set to 8, the largest count that the requirements accept. The
block synthesized to 36,787 cells at the first eight-lane synthesis, and to
36,588 cells in sign-off run 16. The planned size is therefore about 37,000
cells from RTL freeze on. The sign-off's cell limit is 74,000, a ceiling at
twice the planned size, because synthesis settings alone move the count by
about half. The design is neither padded nor cut to reach a count.

5 Search Pipeline
=================

5.1 Read Timing
---------------

The following table gives the read pipeline for one candidate, counted from
its address cycle a, in which the address is at the macro pins. Edge k ends
cycle k.

=========  ==================================================================
Edge       Step
=========  ==================================================================
a-1        bank grant registered (the first read of a window only)
a          macro registers the address from the bank multiplexer
a+1        macro read (218 ps typical), read register beside the macro
a+2        bank-to-lane multiplexer and wire, lane data register
a+3        residuals, acceptance and metric registered
a+4        compare with the current best and replace (single-cycle loop)
=========  ==================================================================

The best hit is updated five edges after the grant, within the budget of six.
When two lanes read one bank back to back, the read register at a+1 holds
each lane's data for exactly one cycle, and each lane takes it at a+2 by its
own valid bit.

5.2 Layer Turnaround
--------------------

The gain products of each accepted candidate are formed beside the compare
and kept with the best hit, so the fit update needs no multiplier cycle of its
own. The following table gives the steps from the last address cycle a of one
layer to the first request of the next layer.

=========  ==================================================================
Edge       Step
=========  ==================================================================
a+4        best hit of the layer final, with its gain products
a+5        fit state updated (skipped when the layer has no hit)
a+6        prediction and window (lo, hi, bins) registered
a+7        occupancy of the window's bins registered, request raised
=========  ==================================================================

The turnaround is 7 cycles, or 6 when the layer has no hit. With the bank
free, the grant follows at a+8 and the first address at a+9. A layer without
candidates passes to the next layer's window in 2 cycles. A seed starts with
its state and table entry loaded by the dispatcher and sends its first
address 4 cycles later.

5.3 Cycle Count of a Seed
-------------------------

For a seed alone with n reads and a hit in every layer, the first address
comes 4 cycles after loading, each layer takes n + 8 cycles from its first
address to the next layer's first address, and the result is presented 6
cycles after the last address of layer 0. The total is 4 + 3 x (n + 8) +
(n - 1) + 6, or 4n + 33 cycles: 49 cycles for 4 reads a layer and 97 for full
windows of 16. The count depends only on the reads and hits of each layer,
not on the lane or on how a window's reads fall into its one or two bins.

6 Throughput and Latency
========================

6.1 Workload
------------

The throughput workload has 320 stubs an event at uniform phi, with each
stub's layer drawn uniformly (about 2.5 stubs a bin), and 12 seeds with
ordinary windows (about 4 reads a layer). Events arrive back to back.

6.2 Lane Schedule
-----------------

All lanes start on layer 3. Because a grant covers a whole window, the lanes
dispatched in the first cycles queue once on bank 3 and then fall into a
pipeline across the four banks, about one window apart. With eight lanes and
4 reads a layer, lane i starts its layer 3 window at about 4i, so the first
eight seeds end by about 4 x 7 + 49 = 77 cycles, and the other four, taken by
the first lanes to free, by about 49 + 49 + 16 = 114 cycles. The search slot
is about 155 cycles long (from about cycle 165 of the event to cycle 320, when
the event after next needs the buffer), so the workload needs no truncation.
With six lanes the second round of six ends at about 150 cycles, and the
events of the workload with the most reads were truncated.

6.3 Full Windows
----------------

A full window reads two full bins, 16 reads a layer and 64 a seed. Ten such
seeds need 640 reads, which the four banks give in one event period of 160
cycles, so ten full-window seeds an event is the banks' read bound. The layer
order bounds the count further, whatever the schedule.

Layer L is read from bank L alone, and a seed's window in a layer is formed
from the fit of the layers before it, so the four windows of a seed follow
one another. Bank 3 gives one read a cycle, so the layer 3 window of the k-th
seed ends no earlier than 16k cycles after the first read of the slot, and
its last read of layer 0 comes at least 48 cycles after that. The first read
comes 4 cycles after the seed is loaded, and the best hit of a read is final
4 cycles after its address (section 5.1). Even with no turnaround between
layers, the k-th seed is therefore complete no earlier than 16k + 55 cycles
into the slot. At one event every 160 cycles, only one event is searched at a
time, so a slot is at most 160 cycles long, and about 155 in practice
(section 6.2). No schedule of these memories in this layer order completes
more than six full-window seeds an event (16 x 6 + 55 = 151, while
16 x 7 + 55 = 167).

With the turnaround of section 5.2 a full-window seed takes 97 cycles alone
(section 5.3), and the k-th ends no earlier than 16(k - 1) + 97 cycles into
the slot. Four therefore complete in a slot of 155 cycles when events come
back to back, and the others are truncated and flagged. When the age
deadline ends the slot instead, the slot is longer and more complete. The
full_windows run of the testbench measures both cases. This is a limit of the
specified memories and layer order, and the design does not change for it.

6.4 Latency
-----------

With events back to back the search slot of an event ends by about cycle 320
after its first stub, and at most ``LANES`` results plus the closing word
remain, so the closing word leaves by about cycle 335 while ``track_ready``
stays high. When events are sparse the age deadline ends the slot at cycle
364 instead. The limit of 400 cycles (section 4.2, *Age deadline*) holds while
``track_ready`` stays high and upstream offers the stub words of the event and
of the event before it without pauses.

7 Clocks and Resets
===================

7.1 Clocks
----------

``clk_core`` clocks every unit but the ring node's ring side. ``clk_ring``
clocks the ring side, and the two are asynchronous. Each crossing is one of
the following.

=====================  ==================  ====================================
Crossing               Scheme              Reason
=====================  ==================  ====================================
ring writes to core    asynchronous FIFO,  four entries, Gray pointers
                       Gray pointers       synchronized in two flops
status and read-back   request and         data held stable while the request
to ring                acknowledge         is up, taken by the ring side after
                       handshake           the synchronized request
``rst_ring_n`` to      reset synchronizer  resets the FIFO's read side
core
=====================  ==================  ====================================

Each crossing path is bounded at 941 ps with ``set_max_delay
-ignore_clock_latency``, with a false path for hold. Once both resets have
ended, the crossings work at any ratio of the two clock frequencies, and only
the ring port budgets assume the 10 ns ring clock. The release of
``rst_ring_n`` needs a faster ``clk_core`` (the interface description,
section 4).

7.2 Resets
----------

Each reset is synchronized into its own domain by four flops. The first two
are set asynchronously by the reset input and released in two clock edges.
The other two have no asynchronous set and follow them, so both edges of the
reset reach the logic at clock edges and are timed like any other path. The
last flop resets the logic synchronously, gates every ready and valid output
of its domain, stops the draining of the write FIFO and holds off the table
access. A reset therefore acts two clock edges after its input falls and ends
four edges after it rises. Words or flits taken in the two edges before it
acts are lost with the rest of the state.

Had the logic been reset straight from the second flop, its assertion would
arrive at no particular point of the clock cycle. The write FIFO's read
pointer could then see it a cycle later than the table's write enable, so
that an accepted write was popped and never performed, and the ready outputs
would fall in the middle of a cycle.

The following table gives what each reset alone does.

===============================  =====================  =====================
Part                             ``rst_core_n`` low     ``rst_ring_n`` low
===============================  =====================  =====================
``stub_ready``, ``seed_ready``   held low               unaffected
``track_valid``                  held low               unaffected
events, queues, lanes, FIFO      cleared, numbering     unaffected
                                 restarts at 0
write FIFO, core side            keeps its pointer,     cleared
                                 stops draining
write FIFO, ring side            unaffected; writes     cleared
                                 accepted until full,
                                 then answered busy
status counters                  cleared                ring copies cleared,
                                                        refreshed after
table read-back result           cleared, a select      kept
                                 performed before must
                                 be written again
``ring_in_ready``,               unaffected             held low
``ring_out_valid``
window table contents            kept                   kept
snapshot handshake               capture held off,      restarts on both
                                 resumes after release  sides
===============================  =====================  =====================

A write answered as accepted is always performed, because the write FIFO is
reset only by ``rst_ring_n`` and the core drains it after its own reset ends.

A core reset holds off the snapshot capture but does not clear the
acknowledge, so a copy in progress on the ring side never sees the held data
change under it. The ring reset restarts both halves, and the core half stays
in reset until it has seen the ring half enter and leave reset, so a short
``rst_ring_n`` pulse cannot replay old FIFO entries to the core. The core
half looks for the ring half's reset flag only after its own synchronizer of
``rst_ring_n`` has released, four ``clk_core`` edges after the input rises,
and the flag falls five ``clk_ring`` edges after the rise. The release
therefore needs ``clk_core`` clearly faster than ``clk_ring``.

8 Test
======

The block has full scan with mux-D scan flops, inserted in the layout. There
are eight chains: seven on ``clk_core``, balanced to within 5% of each other,
and one on ``clk_ring``, so no chain mixes clocks and no lockup latch is
needed. The flops of ``sync_cell`` and ``reset_sync`` stay out of the chains.
``scan_en`` drives the test enable of every clock gate. Every register group
that shares an enable is clocked through a ``clock_gate``. The shift mode
times ``scan_en`` as a port, with 40% of the 5 ns period against each clock.

9 Floorplan
===========

The outline is a rectangle of aspect 1.5:1, long side east-west, sized at 52%
utilization (cells and macros over the core). It is fixed at RTL freeze from
the measured area. The regions follow the data flow from west to east, and
each is sized from its units' synthesized area to at most 60% local density
after placement.

=============  ===============================================================
Region         Contents
=============  ===============================================================
west strip     stub and seed input registers, layer queues, occupancy
               counters, ring node in the south-west corner
memory field   eight hit memories in four bank columns, buffer A flush with
               the north edge and buffer B flush with the south edge, read
               pins facing the middle band; bank channels of 20 um with the
               bank multiplexers and read registers; a middle band with the
               seed queue, dispatcher, event control and the window table,
               the arbiter at its east end
lane field     the lanes in two rows about the mid-line
east strip     formatter, output FIFO, track registers
=============  ===============================================================

Signal wires use M2 to M7, and M1 carries the cells' pins and rails and is
entered only to reach a pin. A third of the M7 tracks is reserved for the
die's stub bus as one north-south band over the east third of the block,
blocked to the block's routing. The power grid has M1 rails, M5 and M6 straps
(M5 also over the macros), and an M8 and M9 mesh with the supply pins on M9.
Static IR drop is at most 3% per rail with 1.2 mW per hit memory and 0.5 mW
for the table.

9.1 Outline at RTL Freeze
-------------------------

The RTL is frozen at the commit that set eight lanes (7d80d92). The first
pass through routing and the full sign-off called for no RTL change. The
outline is fixed from the synthesized area of that RTL: 6,065.7 um2 of cells
and 2,896.7 um2 of macros at 52% utilization. The following table gives the
frozen outline.

==================  ======================  ===========
Item                Size (um)               Area (um2)
==================  ======================  ===========
core                160.812 x 107.190       17,237.4
die                 162.972 x 109.350       17,821.0
core margin         1.08 on every side      -
rows and sites      397 rows, 2,978 sites   -
==================  ======================  ===========

The core has aspect 1.50 with the long side east-west. The M7 reserve runs
from x = 108.592 um to the east edge, 849 of the 2,546 M7 tracks, and the
memory field ends at x = 108.54 um. Later RTL changes need a reason from a
report, a review finding or a failing test.

The second review (Design Review, section 3) changed the
admission of events (event control, track formatter and stub binner, commit
28ada52) and the reset synchronizers (commit 082bb82). The outline stayed as
frozen.

9.2 Timing Levels
-----------------

The block is one flat level with no hardened block inside, so timing across
a hierarchy has nothing to judge. Sign-off times the flat routed layout with
its own extraction, and the hand-off Liberty views at SS and FF are written
from it for the top.

10 Engineering Changes
======================

Release 1.0 fixes the RTL, the constraints and the flow scripts at the
release commit (fcf019b), so that ``make signoff`` rebuilds the
released database from a clean checkout. A later change to the released
block is made as an engineering change order (ECO) in a folder of its own
under ``eco/``, and every file of the released design stays as it is. The
following table lists what an ECO folder holds.

======================  ======================================================
File                    Content
======================  ======================================================
patch                   RTL, testbench or constraint changes against the
                        release commit, which ``make`` applies to a copy of
                        the sources in the ECO's build folder
layout script           the change made on the released routed database, as
                        the last repair stage does, with new or resized cells
                        and only their nets routed again
sign-off configuration  the locked limits of the released block, a
                        ``[frozen]`` table that starts from the released
                        database and names the changed instances, and the
                        ECO's own targets
record                  the cause, the change and the figures before and after
======================  ======================================================

An ECO is signed off from a clean checkout in the same way as the released
block. The released database is built first, and the ECO's script then runs
on a copy of it. The shift constraints serve every level, and a correction
to them that changes no layout is made in place.

11 Speed Grade at 1.15 GHz
==========================

The block has a second grade, ``lapidary_tf_1150``, with ``clk_core`` at
870 ps (1.149 GHz). It is built from the RTL of release 1.0, file for file,
and keeps the outline, the die area of 17,821 um2, the pin order (every
pin's layer, edge and position), the M7 reserve and the M9 supply pins, so
that a top can take the views of either grade. Every other limit of the
specification holds unchanged at this grade, including the uncertainties,
5% OCV, the corners, the shift mode at 200 MHz, the IR drop of 3% per rail
and the SLVT share of at most 25%.

The port budgets stay in picoseconds. The neighbours' delays do not scale
with this block's clock, so each interface keeps its 470, 375 or 425 ps and
the ring its 4 ns, and the part of the period left to the inside path is
71 ps shorter. The ``clk_core`` scan ports keep 40% of the period, 348.0 ps. The throughput and latency figures stay in cycles: an event
every 160 cycles (139.2 ns) and every track within 400 cycles (348.0 ns) of
the event's first stub word.

The following table lists every item of the grade that differs from
release 1.0. The flow scripts, the layout settings (``flow/settings.tcl``),
the shift mode constraints and the testbench are those of release 1.0.

==========================  =================================  ============================================
Item                        Release 1.0                        Speed grade
==========================  =================================  ============================================
sign-off level              ``lapidary_tf``                    ``lapidary_tf_1150``
``clk_core``, functional    941 ps                             870 ps
functional constraints      ``lapidary_tf.func.sdc``           ``lapidary_tf_1150.func.sdc``
crossing and reset bound    941 ps                             870 ps in the functional mode, 941 ps in
                                                               the shift mode
synthesis target            941 ps                             941 ps, release 1.0's netlist
design description          ``design.json``                    ``designs/lapidary_tf_1150.json``
build folders               ``build/flow``, ``build/signoff``  ``build/flow_1150``, ``build/signoff_1150``
make variable               ``LEVEL=lapidary_tf`` (default)    ``LEVEL=lapidary_tf_1150``
==========================  =================================  ============================================

The grade's synthesis reads release 1.0's constraints, so the grade starts
from release 1.0's synthesized netlist, and placement, the clock tree and
routing repair it against 870 ps with release 1.0's layout settings.
Synthesized at 870 ps instead, the design closed its timing, but the cells
placed in the west strip grew by about 90 um2, and the strip reached 62.5%
density once routed, over the 60% region density of section 9, which the
layout target check holds after routing too. The shift mode shares release 1.0's
constraints, whose crossing and reset bounds stay at one release 1.0 period.
The functional mode bounds the same paths at 870 ps.


12 Engineering Change: Minimum Inner Hits
=========================================

At high pileup most tracks with two inner hits are fakes, so release 1.2
lets the trigger raise the minimum number of inner hits of a track from two
to three or four, per run, without a new layout. The register ``MIN_HITS``
(ring address 0x043) and its rules are given in the interface description,
section 5.4. Release 1.2 is made as an ECO on the routed databases of both
grades, release 1.0 (``lapidary_tf_min_hits``) and release 1.1
(``lapidary_tf_1150_min_hits``). The released RTL, testbench, constraints,
layout scripts, settings and sign-off configurations stay as they are.

12.1 Logic Change
-----------------

The following table lists the change by unit. Every other unit keeps its
released logic.

=================  ==========================================================
Unit               Change
=================  ==========================================================
ring node          0x043 becomes writable for the data 2, 3 and 4 and is
                   answered with status 3 for any other data; reads of
                   0x043 return the ring-side copy of ``MIN_HITS``, which
                   the status snapshot carries in three more bits
seed dispatch      the register ``MIN_HITS``, written from the ring's write
                   FIFO and set to 2 by the core reset
event control      the value of the event in search, which follows
                   ``MIN_HITS`` while no slot is open or waits for its
                   close and holds from the opening edge to the close
track formatter    each lane's result is judged against the event's value
                   (three or four mask bits when the value asks for them)
                   before the round-robin selection, and only a result that
                   passes is written or counted as a track
=================  ==========================================================

A result still needs two hits from the lane, so no value lets a seed with
fewer than two inner hits send a track. The six new flops of ``MIN_HITS``
and the event's value load through a multiplexer at their data input, not
through a clock gate as section 8 asks of a register group with an enable,
because a new gate would need a new branch of the released clock tree,
which the ECO keeps. The three new bits of the status snapshot join its
existing gates. The judgement sits before the
selection because the hit count after it added about 65 ps to the
formatter's path at the first trial, and the event's value is taken from
registers alone for the same reason.

12.2 Method
-----------

The released blocks hold no spare cells, so the change is an all-layer ECO:
new cells are placed in the base layers, and every released cell keeps its
place. The following steps make it, each from a committed script.

1. The patches in ``eco/min_hits`` are applied to a copy of the released
   RTL, testbench, model and test cases.
2. The copy is synthesized with the release's script and the release's
   functional constraints, so that both grades share one netlist.
3. The released and the new synthesized netlists are compared register by
   register, and every point whose function differs is listed: 13 released
   registers and clock gates (three bits of the ring's output flit, the
   write FIFO's pointer and its four entry clock gates, and the formatter's
   stage valid, seed failed and track clock gate) and the 12 new registers,
   32 pins in all. The comparison's listing depends on the processor time
   that it gets, so the list is committed (``eco/min_hits/points.txt``) with
   the digests of both netlists. The build reads the committed list and
   stops if either netlist differs from the one that the list was made
   from, and ``make eco-points-check`` compares it with a new listing.
4. The new netlist's fan-in cone of each point, back to registers, clock
   gates, macros and ports, is copied into the routed database under new
   names (386 gates at the first listing). The points are connected to the
   copies, and the gates that the change leaves without a load are removed.
5. The fill is removed, and the new cells are legalized with every released
   cell locked. A new register's clock pin joins the clock net of the
   nearest register that shares its clock in the new netlist, and a
   register behind a clock gate is placed among that gate's registers. A
   released net that reaches an output port through gates alone gives its
   new loads a buffer of their own, so that the port's timing stays as
   released.
6. Each new flop joins its clock's scan chains after the nearest flop of
   that clock, and the chain list is written again.
7. Only the nets whose pins changed are routed again, and fill is put back.
8. Timing, slew and capacitance are repaired in a stage of its own, with
   every released cell and every released net that the change left alone
   held, so that only new cells are sized and buffers go only on new and
   changed nets.

12.3 Targets
------------

The ECO's own targets bound the figures of the sign-off's comparison with
the released layout, which counts neither fill nor taps. They are derived from the listing of step 3 and 4,
which holds 386 gates, 12 registers and 398 new nets behind 234 cone inputs
and 25 points. The following table gives them.

====================  =======  ===============================================
Figure                Bound    Derivation
====================  =======  ===============================================
cells added           450      386 gates and 12 registers, and about 50 for
                               repair buffers
cells removed         100      the released cones of the 13 released points,
                               less the gates that unchanged points share
cells resized         0        released cells are held in repair
cells moved           0        legalization moves only new cells
nets rerouted         2,000    about 700 nets whose pins change, and the
                               neighbours that detailed routing rips up
====================  =======  ===============================================

The bench's new runs give the throughput figures at ``MIN_HITS`` of 3 and 4,
held to the same bounds as the workload: 160 cycles an event, 400 cycles of
latency and no truncated seed. Every limit of each grade holds unchanged,
and timing before and after the change is recorded for both grades.


13 Derivative with Two-Slot Hit Memories
========================================

Release 1.0 completes four full-window seeds an event when events come back
to back (section 6.3), where the requirements budget ten. Bank 3 gives one
candidate a cycle and every seed reads layer 3 first, so the k-th seed's
layer 3 window cannot end before 16k cycles into the search slot. The
derivative keeps the function of release 1.0 and replaces each hit memory
with a ``fakeram7_128x64``, which returns two slots a read. A full window then
takes 8 reads a layer instead of 16, and ten full-window seeds complete in
every search slot of back-to-back events.

13.1 Scope
----------

The derivative is the sign-off level ``lapidary_tf_wide``. Its top module is
``lapidary_tf``, because the locked testbench instantiates that name, and it
keeps the released instance names (``u_stub_binner``, ``u_fetch_arbiter``,
``g_bank[L].u_hit_memory_a`` and ``u_hit_memory_b``,
``g_lane[N].u_search_lane``, ``u_event_control`` and the others), so that
the layout scripts, scan and the crossing lists find its objects by name.
Ports, clocks, resets, modes, port budgets, pin edges and pin order are
release 1.0's. So is the function at the ports and registers (sections 2
to 4 and the interface description), without the ``MIN_HITS`` register of
release 1.2. Results equal the reference model's bit for bit, and of equal
metrics the kept stub is release 1.0's.

The following table lists every item of the derivative that differs from
release 1.0.

====================  ============================  ==========================================
Item                  Release 1.0                   Derivative
====================  ============================  ==========================================
sign-off level        ``lapidary_tf``               ``lapidary_tf_wide``
configuration         ``lapidary_tf.toml``          ``lapidary_tf_wide.toml``, which includes
                                                    the locked ``lapidary_tf_wide.limits.toml``
design description    ``design.json``               ``designs/lapidary_tf_wide.json``
make variable         ``LEVEL=lapidary_tf``         ``LEVEL=lapidary_tf_wide``
hit memories          eight ``fakeram7_256x32``,    eight ``fakeram7_128x64``, 16.72 x 21.6 um,
                      8.36 x 42.0 um                two slots a word
replaced units        ``lapidary_tf``,              ``lapidary_tf`` in ``rtl/wide``,
                      ``hit_memory``,               ``hit_memory_wide``, ``stub_binner_wide``,
                      ``stub_binner``,              ``fetch_arbiter_wide``, ``search_lane_wide``
                      ``fetch_arbiter``,
                      ``search_lane``
full-window seeds     4 an event, back to back      10 an event, back to back (section 13.5)
planned size          about 37,000 cells,           about 48,000 cells, ceiling 93,000
                      ceiling 74,000
outline               160.812 x 107.190 um core     fixed at the derivative's own RTL freeze
                                                    (section 13.6)
====================  ============================  ==========================================

Every other unit is the released file in ``rtl/``, shared and not copied:
the package, ``clock_gate``, ``sync_cell``, ``reset_sync``,
``window_table``, the three ring units, ``event_control``, ``seed_queue``,
``seed_dispatch`` and ``track_formatter``. ``LANES`` is 8 and the window
table is release 1.0's ``fakeram7_64x28``. The corners, uncertainties, SLVT
share, IR-drop limit and scan structure of release 1.0 hold unchanged.

13.2 Hit Memory Word
--------------------

A hit memory still holds 32 bins of 8 slots, now in 128 words of 64 bits.
The word at the 7-bit address {bin[4:0], pair[1:0]} holds slots 2p and 2p + 1
of one bin, so a bin is four consecutive words. The following table gives the
word.

=======  ========  ============================================================
Bits     Slot      Content
=======  ========  ============================================================
63:32    2p + 1    stub word of section 2.1, a candidate only while the bin
                   holds more than 2p + 1 stubs
31:0     2p        stub word of section 2.1
=======  ========  ============================================================

A hit's address in the track word stays {bin, slot}, with slot 2p for the low
half and 2p + 1 for the high half.

The macro has no write mask, so every write replaces both slots of a word.
All its pins lie on one 21.6 um edge on M4, the west edge in R0. The
following table gives the pin edge, measured from the macro's south edge in
R0.

==================  =================================  =====  ==================  ==========
Pins                Names                              Count  Span (um)           Pitch (um)
==================  =================================  =====  ==================  ==========
read data           ``rd_out``                         64     0.048 to 9.144      0.144
write data          ``wd_in``                          64     9.792 to 18.888     0.144
address             ``addr_in``                        7      19.536 to 20.424    0.144
enables and clock   ``we_in``, ``ce_in``, ``clk``      3      21.072 to 21.384    0.144
==================  =================================  =====  ==================  ==========

Release 1.0's 32 read pins stand 0.528 um apart over 16.4 um, so the read
pins are 3.7 times as dense as in release 1.0, and the floorplan allows for
four times. Like the other macros, ``fakeram7_128x64`` has only a typical
Liberty view (218 ps from clock to read data), so every figure that rests on
it is an estimate.

13.3 Stub Writes
----------------

The binner keeps release 1.0's skid buffer, word split, layer queues of depth
8 with their front registers, and occupancy counters (section 4.1). Each
layer still writes one stub a cycle into its hit memory in the filling
buffer, to pair p = slot / 2 of the stub's bin, where slot is the bin's
occupancy before the write. ``stub_ready`` therefore falls only where release
1.0's does, and the queues drain after an event's last stub word in the same
cycles as in release 1.0. The two slots of a word are written as follows.

- A stub for an even slot 2p is written as a whole word, with the stub in
  bits [31:0]. The upper half is not a candidate while the bin's occupancy is
  odd, so its content is free.
- At the same write, bits [26:2] of the stub (phi[8:0], z and bend) are kept
  in the binner's copy register for its layer and bin, one of 4 x 32
  registers of 25 bits (3,200 flops).
- A stub for an odd slot 2p + 1 is written with the stub in bits [63:32] and
  slot 2p rebuilt in bits [31:0] from the copy, with the bin and layer of the
  write itself.

A layer's stubs pass one queue in arrival order, so a bin's even slot and its
copy are always written before its odd slot. The copy is loaded at the same
edge as the write register, so an odd stub of the same bin in the next cycle
already finds it. The copies serve the filling buffer alone and are never
cleared, because the next event writes each copy again before it reads it. A
ninth stub, which is dropped, writes nothing and leaves the copies as they
are.

Read-modify-write of the odd slot was rejected. It costs two macro cycles
for every odd slot, so a layer queue takes two stubs in three cycles, and a
layer that holds more than a third of an event's stubs throttles the stub
port, where release 1.0 allows half. Its longer drain would also shorten the
search slot (Design Review, section 6, WD-01 and WD-03).

13.4 Read Pipeline
------------------

A lane reads its window by words. A bin of c stubs takes ceil(c / 2) reads,
from pair 0 upward, and a window's reads are the sum over its one or two
bins, low bin first. The arbiter, the grant by window and the bank
multiplexers work as in release 1.0 (section 4.4), with 64-bit read
registers. The following table gives the pipeline of one read, counted from
its address cycle a as in section 5.1.

=========  ==================================================================
Edge       Step
=========  ==================================================================
a-1        bank grant registered (the first read of a window only)
a          macro registers the address {bin, pair} from the bank multiplexer
a+1        macro read (218 ps typical), 64-bit read register beside the macro
a+2        64-bit bank-to-lane multiplexer and wire, lane data register
a+3        residuals, acceptance and metric of both slots registered, as
           release 1.0 does for one
a+4        least of the best hit, the lower and the upper candidate
           (single-cycle loop)
=========  ==================================================================

The upper slot is a candidate only when 2p + 1 is below the bin's occupancy,
which the lane looked up with the window. A slot at or above the occupancy is
never a candidate, whatever the word holds.

At a+4 the loop compares the best hit with each candidate in parallel. The
compare between the two candidates is made from their registers and only
steers the multiplexer, so the loop grows from a compare and a 2:1
multiplexer to a compare and a 3:1 multiplexer into the best-hit registers.
On equal metrics the best hit stays, and of two equal candidates the lower
one wins. That is the order in which release 1.0 reads the slots, so the kept
stub is release 1.0's. The loop is timed at SS, with the SLVT share, before
the lane is frozen.

Counted from the edge that registers the grant, the best hit is updated five
edges later, at a+4, as in release 1.0. With the grant's own cycle counted as
the first, the update ends the sixth cycle, which meets the budget of six
cycles from grant to update. Every cycle count of the derivative follows
this rule. A pair stage ahead of the loop would make the count seven and
cost a cycle a layer, so none is used.

The layer turnaround of section 5.2 is unchanged. A layer of n reads with a
hit takes n + 8 cycles from its first address to the next layer's first
address, and n + 7 without a hit, so a seed alone takes 4n + 33 cycles
(section 5.3). That is 65 cycles for full windows (n = 8) and 37 for one
candidate a layer (n = 1), as in release 1.0. A window never takes more reads
than in release 1.0, since ceil(a / 2) + ceil(b / 2) never exceeds a + b,
and a window with at most one stub in each bin takes exactly as many.

A lane that is in its occupancy lookup when the cut reaches it (section 4.2,
*Truncation*) is stopped and flags its result truncated, at layer 0 as at the
other layers. When the slot ends because the stub port has taken the first
word of the event after next, that word clears the searched buffer's
occupancy counters at the slot's last edge, so a lookup in the next cycle
sees an empty window. Section 16 gives release 1.0's lane the same rule.

13.5 Cycle Count
----------------

The count below was derived cycle by cycle from the released event control,
dispatcher, binner queues and arbiter and from the lane's step sequence of
sections 5.1 and 5.2. The derivative keeps all of them, so the count holds for
any binner and lane that keep their timing. Cycles of an event count from the
cycle in which the stub port takes its first word (cycle 0), and edge k ends
cycle k.

*Slot opening.* With events back to back and no stall at the stub port, the
port takes the event's last stub word in cycle 159. The word is split in
cycle 160, and its stubs enter the layer queues at edge 160. The last write
comes in cycle 161 + D, where D is the number of stubs queued behind the
front register of the fullest layer at that edge (0 to 8). It ends the input
slot, and the search slot opens in cycle 162 + D, provided the event before
has closed. In the throughput workload and the full-window set D is 0 to 2.
Each cycle of stall at the stub port within the event delays the opening by a
cycle.

*Slot end.* Back to back, the port takes the first word of the event after
next in cycle 320. The slot's last cycle is then 321, and the lanes see the
cut in cycle 322, so the slot lasts 160 - D cycles. When no event follows
closely, the age deadline makes cycle 364 the slot's last and the lanes see
the cut in cycle 365.

*Dispatch and banks.* The schedule below counts slot cycles from the slot's
opening (slot cycle 0). The dispatcher hands one seed a cycle to the lowest
idle lane, so seeds 1 to 8 go to lanes 0 to 7 in slot cycles 0 to 7. A lane
loads in the cycle after its seed is taken and sends its first address four
cycles after that, if its bank is free. All eight start on bank 3. Lane 0
reads slot cycles 5 to 12, and the grant by window passes the bank to lanes 1
to 7 in turn, each as the one before ends, so lane i reads layer 3 from cycle
5 + 8i. Its later layers start 16, 32 and 48 cycles after that, each in the
cycle after lane i - 1 has left the bank, so no lane waits again. Lane i
sends its last address in cycle 60 + 8i, makes its layer 0 fit update in
65 + 8i and presents its result in 67 + 8i. The formatter takes it at once,
because no two lanes present in one cycle, and the lane is idle from
68 + 8i. The ninth and tenth seeds go to lanes 0 and 1 in cycles 68 and 76.
Bank 3 has been idle since cycle 69, so they read layer 3 from 73 and 81
without waiting, and each later bank is free for them too (lane 7 leaves
bank 0 after cycle 116). The lanes take their third seeds in the same order,
lane 0 first in cycle 136.

The following table gives the schedule of a full-window event in slot
cycles, with a hit in every layer. A layer without a hit makes its lane a
cycle earlier, and in this schedule it never delays another lane.

=========  ==========  ==========  ==============  ================  ==========
Seed k     Lane        Taken       First address   Layer 0 update    Result
=========  ==========  ==========  ==============  ================  ==========
1 to 8     k - 1       k - 1       8k - 3          8k + 57           8k + 59
9 to 16    k - 9       8k - 4      8k + 1          8k + 61           8k + 63
17 to 24   k - 17      8k          8k + 5          8k + 65           8k + 67
=========  ==========  ==========  ==============  ================  ==========

*Completion.* A seed completes when the lanes see the cut no earlier than
its layer 0 fit update (section 4.2). The k-th seed therefore needs a slot at
least as long as its update's slot cycle, and the tenth needs 141 cycles. The
margin of the tenth seed is the slot's length less 141. Back to back, the
tenth seed updates in cycle 303 + D, presents its result in 305 + D, and the
event's closing word enters the output stage in 306 + D.

*After a truncated event.* When event n is cut back to back, its slot's last
cycle is cycle 161 of event n + 1. The lanes still searching are stopped in
cycle 162 and present their results in 164, and the formatter takes them one
a cycle. With r results still to be taken from cycle 164 on (at most 8),
event n's closing word enters the output stage in cycle 164 + r. The slot of
event n + 1 opens in the cycle after, 165 + r, unless its own input ends
later (cycle 161 + D), and lasts 157 - r cycles. With all eight lanes
stopped it opens in cycle 173 and lasts 149 cycles. Seed words of event n
still in the seed queue at its close are discarded one a cycle from the cycle
after the close (section 4.2, *Late seeds*), ahead of the first seed of event
n + 1. With K such words the tenth seed of event n + 1 completes when r + K
is at most 16. A full-window event whose slot lasted 153 cycles or more has
taken 19 seeds from the queue by its cut, so K is the number of its seeds
beyond the 19th.

The following table gives the count of an event of ten full-window seeds.

======================================  ==========  ===========  ==========  ========
Case                                    Slot opens  Slot length  Tenth seed  Margin
                                        (cycle)     (cycles)     update      (cycles)
                                                                 (cycle)
======================================  ==========  ===========  ==========  ========
back to back, D = 0                     162         160          303         19
back to back, D = 2                     164         158          305         17
back to back, D = 8                     170         152          311         11
after a truncated event (r = 8, K = 0)  173         149          314         8
======================================  ==========  ===========  ==========  ========

Back to back the derivative completes 12 full-window seeds an event when D is
at most 3 (the 12th updates in slot cycle 157), and 11 otherwise. After a
truncated event with K = 0 it completes 11 (the 11th updates in slot cycle
149). An event beyond that capacity is truncated and flagged as in release
1.0.

*Ten seeds after a cut event.* Let event n hold N full-window seeds, open
its slot in cycle 162 + D (the event before it has closed) and be cut back
to back, and let event n + 1 hold ten full-window seeds, every seed of both
events with a hit in every layer. The slot of event n lasts 160 - D cycles
and takes seed 19 in slot cycle 152, so 19 seeds have been taken by the cut
when D is at most 7 and 18 when D is 8. Seed 12, the second of lane 3, would
make its layer 0 update in slot cycle 157 and present its result in cycle
161 + D of event n + 1. The following table gives r and K.

==========  ==============================================  ===  ======
D           Lanes at the cut                                r    K
==========  ==============================================  ===  ======
0 to 2      seeds 13 to 19 stopped, lane 3 idle             7    N - 19
3           seeds 13 to 19 stopped, the result of seed 12   8    N - 19
            presented in cycle 164
4 to 7      seeds 12 to 19 stopped                          8    N - 19
8           seeds 12 to 18 stopped, lane 2 idle             7    N - 18
==========  ==============================================  ===  ======

The K discarded words delay every seed of event n + 1 by K cycles, so its
k-th seed completes when its layer 0 update in the schedule table, plus K,
comes by slot cycle 157 - r. The tenth seed (update in slot cycle 141)
therefore completes when r + K is at most 16, the ninth (133) when r + K is
at most 24, and the tenth completes layer 1 (125) when r + K is at most 32.
From the table, r + K is N - 12 when D is 0 to 2 and N - 11 when D is 3 to
8. Event n + 1 completes all ten seeds when N is at most 27, and when N is
28 only if D is at most 2. When N is 29 to 35 it completes exactly nine
seeds at any D, and its tenth seed is stopped in layer 0 and sends a
truncated track from layers 3, 2 and 1. The testbench then reports 9
complete tracks, 1 truncated track and no missing track for event n + 1,
whose closing word carries ``trunc``. A ten-seed event n + 2 then opens its
slot with r at most 2 and K = 0, and completes all ten seeds. The
over-capacity set holds this case with N = 32.

*Age deadline.* When the event after next comes too late to end the slot and
the event before has closed, the slot opens in cycle 162 + D and the lanes
see the cut in cycle 365. A seed completes when its update comes by slot cycle
203 - D. Seventeen full-window seeds complete when D is at most 2 (the 17th,
lane 0's third, updates in slot cycle 201), and 16 when D is 3 to 8. Release
1.0 completes 7.

*Sparse windows.* With one candidate a layer every window is one read, so a
seed takes 37 cycles alone and an event of such windows runs cycle for cycle
as in release 1.0. No sparse event completes fewer seeds than in release 1.0.

13.6 Floorplan and Budgets
--------------------------

The outline and the regions are derived again from the derivative's
synthesized area, by the rules of section 9. The outline is a rectangle of
aspect 1.5:1, long side east-west, sized at 52% utilization (cells and macros
over the core, from the synthesized netlist before scan insertion), and is
fixed at the derivative's own RTL freeze. The regions follow the data flow
from west to east, and each is sized from its units' synthesized area to at
most 60% local density after placement. A third of the M7 tracks is reserved
as one north-south band over the east third of the block, and the memory
field ends west of it. The power grid keeps release 1.0's M1 rails, M5 and M6
straps (M5 also over the macros, reaching their M4 supply pins) and the M8
and M9 mesh with the supply pins on M9. The extra 3,200 flops of the binner
join the seven ``clk_core`` scan chains, which stay balanced to within 5%.

The plan's estimate is about 48,000 cells. At 0.19 um2 a cell and 2,977 um2 of
macros (eight macros of 361.2 um2 and the table's 87.8 um2) it gives a core of
about 187 x 124 um at 52%. Release 1.0's synthesized cells averaged 0.165 um2
(6,065.7 um2 for 36,778 cells), which would give about 177 x 118 um. Both are
estimates, and the measured synthesized area replaces them.

The released arrangement, buffer A's memories in a row at the north edge and
buffer B's at the south edge, does not suit the derivative's macros, which are
half as tall and twice as wide. A bank's two read pin fields would lie about
80 um apart, so no read register could stand at both, and four bank columns
side by side would make the memory field about 115 um wide and leave about
10 um for the west strip, which needs about 48 um. Each bank is therefore one
unit: memory A west and memory B east of a channel of its own, with their pin
edges facing, so that both read pin fields lie on the same M4 tracks, the
64-bit read register and its 2:1 buffer select stand between them, and one
write bus reaches both memories. The four units form one column, banks 0 to
3 from north to south. Banks 0 and 3 are flush with the north and south core
edges, and banks 1 and 2 stand back to back at mid-height, so the read pins
of banks 0 and 1 face each other across one gap and those of banks 2 and 3
across another. Memories whose read pins face south are placed MY (west) and
R0 (east), and those facing north R180 (west) and MX (east), so every pin lies
on a vertical M4 edge on the track grid. The window table stands against the
back of bank 1's memory B, moved by whole M4 pitches until its halo clears the
M6 straps.

Each channel is 12 um wide: 4 um of halos and 8 um of rows. The read register
and its select take about 32 um2 a bank, which at 60% needs 5.8 um of rows
beside the 9.1 um read pin field, and the rest holds the hold buffers of the
64 shared write nets and the address nets. The seed queue, dispatcher, event
control and arbiter are placed in the memory field east of the bank column,
between it and the M7 reserve, and the ring pins stay on the west strip's
south edge, because ring pins under bank 3 crowded the router there.

The following table gives the cells by unit of the frozen RTL, where
``u_stub_binner``, the lanes and ``u_fetch_arbiter`` are instances of
``stub_binner_wide``, ``search_lane_wide`` and ``fetch_arbiter_wide``. The
planned column is release 1.0's synthesis with the plan's increments, and
both syntheses use the same script and constraints.

=================================  ===========  ===========  ===========
Unit                               Release 1.0  Planned      Synthesized
=================================  ===========  ===========  ===========
``u_stub_binner``                  10,863       17,663       16,587
lanes, in all                      15,290       18,290       18,706
``u_fetch_arbiter``                1,434        2,934        2,053
``u_track_formatter``              3,385        3,385        3,483
``u_seed_queue``                   2,651        2,651        2,671
``u_ring_node``                    1,491        1,491        1,489
``u_event_control``                1,029        1,029        1,046
``u_seed_dispatch``                406          406          414
others                             39           39           37
macros                             9            9            9
total                              36,597       47,897       46,495
=================================  ===========  ===========  ===========

The binner's 3,324 new flops are the 3,200 copy bits and the wider write
data. The arbiter grew by its 64-bit read registers, 619 cells where the plan
gave the whole read path 1,500, because the rest of the read path lies inside
the lanes, which grew by 3,416 cells. The planned size of about 48,000 cells
therefore stands at 46,495, and the sign-off's cell ceiling is 93,000, twice
that size. The following table gives the outline that the
synthesized area fixed at the derivative's RTL freeze.

======================  ==========================  ==========================
Item                    Plan's estimate             Measured and frozen
======================  ==========================  ==========================
cell area (um2)         about 9,100                 7,897.9
macro area (um2)        2,977.0                     2,977.0
utilization             52%                         52.01%
core (um)               about 187 x 124             177.228 x 117.990
die (um)                core and 1.08 on each side  179.388 x 120.150
rows and sites          not estimated               437 rows of 3,282 sites
bank column x (um)      not estimated               49.09 to 98.53
M7 reserve from x (um)  about 125                   119.536 (935 of 2,803
                                                    tracks)
======================  ==========================  ==========================

The derivative's RTL was frozen with this outline once its first full pass
was routed and signed off (run 47), at the RTL of commit bf3b050. A later
change to it needs a reason from a report, a review or a failing test.

The following table gives the regions, each sized from its units'
synthesized area.

=============  ===========================================  ==================
Region         Contents                                     x (um)
=============  ===========================================  ==================
west strip     stub and seed input registers, layer         1.08 to 49.09
               queues, even-slot copies, occupancy
               counters, ring node
memory field   bank column with its channels, window        49.09 to 119.50
               table, seed queue, dispatcher, event
               control and arbiter
lane field     the eight lanes                              119.50 to 168.05
east strip     formatter, output FIFO, track registers      168.05 to 178.31
=============  ===========================================  ==================

13.7 Verification
-----------------

The locked testbench runs unchanged on the derivative, with a model of
``fakeram7_128x64`` beside the other macro models. The level keeps release
1.0's twelve runs, with two changes. The released full-window run, which
checked truncated full-window events, becomes the throughput workload's checks
on the layer-share set, which begins with the six events of the full-window
set and goes on with four events that each put 40% of their stubs in one
layer, where no seed may be truncated. The heavy_light run takes the
over-capacity set, which begins with heavy_light's events, so that run keeps
its checks and also truncates full-window events. The following table gives
the two.

==========================================  ==========================  ================================
Run                                         Set                         Checks
==========================================  ==========================  ================================
``+test=workload +set=layer_share``         six events of ten           every event admitted exactly 160
                                            full-window seeds, 320      cycles after the one before, no
                                            stubs each, back to back,   truncated seed, every track
                                            then four events of ten     equal to the model's, latency
                                            seeds with 128 of their     at most 400 cycles
                                            320 stubs in layer 0, 1,
                                            2 and 3 in turn
``+test=heavy_light +set=over_capacity``    heavy_light's events, then  heavy_light's checks, every
                                            events of 20, 10, 10, 20,   truncated track equal to the
                                            10, 10, 32, 10, 10 and 30   model's result after the layers
                                            full-window seeds, the      that its lane completed
                                            last alone
==========================================  ==========================  ================================

By section 13.5 each 20-seed event completes 12 seeds when D is at most 3,
and leaves one seed word in the queue at its cut, so the ten-seed event after
it completes with a margin of at least 7 cycles. The 32-seed event leaves 13
seed words, so the ten-seed event after it completes exactly nine seeds and
sends one truncated track, and the ten-seed event after that completes. The
over-capacity run allows truncation, so it would not fail if a ten-seed event
were cut. ``make check-capacity`` therefore reads the run's truncation lines
and holds every event to section 13.5's count. The last event, 30
full-window seeds with no event after it, ends at the age deadline, where
section 13.5 gives 17 complete seeds.

Release 1.0, release 1.1 and both ``MIN_HITS`` levels build from their own
unchanged files and reproduce their netlists, layouts and sign-off figures
byte for byte. The derivative's units, layout scripts, settings and
configuration are files of its own. The make files, the synthesis script and
the check scripts that every level shares take the level's macros and layout
folder, with release 1.0's as the default, so the released levels run the
same commands on the same inputs.


14 Derivative with the Minimum-Hits Register and Spare Cells
============================================================

Release 1.4 is the block that the top uses: the derivative of section 13,
which completes ten full-window seeds an event, with the register
``MIN_HITS`` of section 12. The derivative's RTL is frozen and released, so
the register is brought into its routed database by the method of section
12.2, and the same change places a designed set of spare cells, so that
later changes to the block can be made in the metal layers alone. The level
is ``lapidary_tf_wide_min_hits``. It starts from the routed database of
``lapidary_tf_wide``, which make rebuilds from release 1.3's files byte for
byte, and its sign-off configuration includes the derivative's locked limits
unchanged.

14.1 Function
-------------

The function at the ports and registers is the derivative's (section 13),
its stop of a lane in a layer-0 lookup at the cut included, with
``MIN_HITS`` exactly as section 12.1 and the interface description, section
5.4, give it. The register map is release 1.2's (interface description,
section 5.3). A read of ``MIN_HITS`` is answered from the ring-side copy, so
from a core reset's assertion until 12 ``clk_ring`` cycles after its release
it may return the value from before the reset, and in the first 16
``clk_ring`` cycles after a ring reset it may return 0. No change of the
logic removes these windows, which release 1.2 already gives.

The change is made of the released change's patches (``eco/min_hits``) and
a patch of the derivative's top (``eco/min_hits/wide/top.patch``), which
wires the register and the event's value between the ring node, event
control, dispatch and formatter as release 1.2's top does. The six new flops
of ``MIN_HITS`` and the event's value load through a multiplexer at their
data input and join the clock net of the nearest register of their clock,
so that the clock tree keeps its gates and branches.

14.2 Method
-----------

The steps of section 12.2 run on the derivative's routed database, with the
derivative's synthesis script, constraints and macros. The comparison of the
derivative's synthesized netlist with the patched one lists the same 32
pins as release 1.2 (25 points, 12 of them new registers), and the list is
committed as ``eco/min_hits/wide/points.txt`` with both netlists' digests.
The cones hold 386 gates and 398 new nets behind 234 cone inputs, and the
change leaves 66 gates without a load. After the cones are legalized and
their flops stitched, the spare cells of section 14.3 are placed in the same
stage, with every other cell locked, and their nets join the nets that are
routed again. The repair stage holds the spare cells as it holds the
released ones.

14.3 Spare Cells
----------------

The set is sized for a later change of a few flops and some tens of gates in
one unit, made in metal alone, and for a change in the search lane, which
must be made in all eight lanes. Each cluster therefore holds a whole set of
cells that metal can combine into such logic, and the clusters cover the
core on a grid, with one more in each lane. The following table gives a
cluster.

==============  ========================  =====  ===========================
Kind            Cell                      Count  Connection
==============  ========================  =====  ===========================
scan flop       ``SDFHx1_ASAP7_75t_L``    2      D tied low, clocked, in the
                                                 scan chains
XOR2            ``XOR2x1_ASAP7_75t_L``    2      inputs tied low, output open
AOI22           ``AOI22x1_ASAP7_75t_L``   3      inputs tied low, output open
OAI22           ``OAI22x1_ASAP7_75t_L``   3      inputs tied low, output open
NAND2           ``NAND2x1_ASAP7_75t_L``   6      inputs tied low, output open
NOR2            ``NOR2x1_ASAP7_75t_L``    6      inputs tied low, output open
buffer          ``BUFx2_ASAP7_75t_L``     2      input tied low, output open
inverter        ``INVx1_ASAP7_75t_L``     6      input tied low, output open
tie             ``TIELOx1_ASAP7_75t_L``   4      16 loads each at most
==============  ========================  =====  ===========================

A cluster is 34 cells and 3.59 um2. The flops are the design's own scan form
without a reset pin, because the logic resets synchronously, and each cell is
named ``spare_<cluster>_<cell>``.

*Number and grid.* Every point of the core should lie within about 20 um of
a cluster. A square tile of 28 um has its corners 19.8 um from its centre, so
the core of 177.2 x 118.0 um is divided into 7 x 5 tiles of 25.3 x 23.6 um.
Three tiles hold only a bank's macros and channel, so 32 tiles get a cluster,
placed on the free rows nearest the tile's centre. A tile that crosses a
region edge takes its cluster on the side with the lower density. Each of the
eight lanes gets one more cluster in its own part of the lane region (the
6 um bins in which its cells have most area), because a lane change needs
eight copies. The set is 40 clusters, 1,360 cells and 143.5 um2, 1.48% of
the 9,702.6 um2 of cells. Every row point outside the bank channels lies
within 18.1 um of a cluster. No spare is placed in a bank channel or over a
macro or its halo.

*Density.* The spares count against the 60% region density. The memory field
holds seven clusters and reaches 59.8% with them, so the set is bounded
there: a cluster of the planned 2% of the cell area (about 4.85 um2) would
take the memory field past 60%.

*Clocks and scan.* Each spare flop is clocked from the nearest ungated leaf
net of ``clk_core``, or of ``clk_ring`` for the three clusters in the ring
node's area (the box of its ``clk_ring`` flops), never from a leaf behind a
clock gate, so that a flop stays usable for any later logic. A leaf takes at
most two clusters, and the farthest flop stands 25.4 um from its leaf. The
spare flops are stitched at the tails of their clock's scan chains, so the
seven ``clk_core`` chains hold 2,006 or 2,007 flops and the ``clk_ring``
chain 493, and the scan shift simulation shifts through them. The spare
gates' outputs are left without a net, so the sign-off's structure check,
which judges the outputs that drive a net, finds no constant output among
them, and an entry naming them would match no finding and fail. The
hand-off's spare-cell list names every spare, its tie or clock net and its
place instead. The spares serve no function of this release, and they are
counted apart from the function's cells in every figure.

14.4 Targets
------------

The change's targets bound the sign-off's comparison with the derivative's
routed database, which counts neither fill nor taps. They are derived from
the listing of section 14.2 and the spare set of section 14.3. The following
table gives them.

====================  =======  ===============================================
Figure                Bound    Derivation
====================  =======  ===============================================
cells added           1,850    386 gates, 12 registers and 3 port-net buffers
                               of the cones, 1,360 spare cells, and about 50
                               for repair buffers, as in section 12.3
cells removed         100      the 66 gates that the cones leave without a
                               load, as in release 1.2
cells resized         0        released cells are held in repair
cells moved           0        legalization moves only new cells
nets rerouted         2,000    about 1,050 nets whose pins change (735 of the
                               cones, 160 tie nets, the spare flops' clock,
                               scan and output nets), and the neighbours that
                               detailed routing rips up, which were a third of
                               that in release 1.2
====================  =======  ===============================================

The bench's phases on the full-window set and on the workload at
``MIN_HITS`` of 3 and 4 are held to the workload's bounds: 160 cycles an
event, 400 cycles of latency and no truncated seed. Every limit of the
derivative holds unchanged, with the spares placed.

14.5 Verification
-----------------

The locked testbench runs with release 1.2's bench patch and the level's own
(``eco/min_hits/wide/bench.patch``), which applies after it. The level keeps
the derivative's twelve runs, and eight of them go on with a ``MIN_HITS``
phase, as the following table gives.

==============================================  ==========================  ===================================
Run                                             Phase                       Checks
==============================================  ==========================  ===================================
``+test=workload +set=layer_share``             ``min_hits_full_windows``   the workload's checks on the
                                                                            full-window set at 3 and at 4
``+test=spacing``                               ``min_hits_workload``       the workload at 3 and at 4
``+test=bins``                                  ``min_hits_ring_race``      a write raced by a ring reset
``+test=core_reset``                            ``min_hits_core_reset``     reads of 0x043 during a core reset
                                                                            and in the first ``clk_ring`` cycle
                                                                            after it
``+test=ring_reset``                            ``min_hits_ring_reset``     a read of 0x043 offered through a
                                                                            ring reset
``+test=ring_load``                             ``min_hits_registers``      register access, range and the
                                                                            write FIFO
``+test=stalls +seed=1``                        ``min_hits_write``          writes swept across events
==============================================  ==========================  ===================================

The workload's checks run on the full-window set at ``MIN_HITS`` 2 in the
plain run and at 3 and 4 in the phase. In the phases, release 1.2's set of
graded events is replaced by one whose four full-window events carry 24
seeds each, because the derivative completes the ten seeds of release 1.2's
events and the phases must still judge truncated results against the event's
value. A read of 0x043 during a core reset in mid-traffic, and one taken in
the first ``clk_ring`` cycle after its release, must return the value from
before the reset or 2. A read offered through a ring reset in mid-traffic
must be neither taken nor answered before the node's release, must be taken
in the first ``clk_ring`` cycle after it and must return 0 or the held value,
and a read 16 ``clk_ring`` cycles after the release must return the held
value. The over-capacity run and ``make check-capacity`` hold the level to
section 13.5's counts. The vectors come from the reference model with release
1.2's model patch: in the patched copy of the sources,
``python3 model/gen_wide_min_hits.py tests/cases`` writes the sets
``full_windows_min3``, ``full_windows_min4`` and ``min_events_wide``, which
``eco/min_hits/wide/cases.patch`` holds.

Release 1.0, release 1.1, both levels of release 1.2 and the derivative
rebuild byte for byte. The spare cells add no logic that the bench can reach.

15 Metal-Only Change: Z Acceptance of 320
=========================================

The top integrates release 1.4 and keeps its base layers, so the next change
to the block is made in the metal and via layers alone, with the spare cells
of section 14.3. It narrows the lanes' z acceptance ``ZWIN`` from 384 to 320
z units, for operation at higher pileup, where the wider window admits more
wrong stubs. The level is ``lapidary_tf_wide_min_hits_zwin``. It starts from
release 1.4's final database, fill included, which make rebuilds from the
release's files byte for byte, and its sign-off configuration includes the
derivative's locked limits unchanged.

15.1 Function
-------------

The function at the ports and registers is release 1.4's (section 14.1),
with a candidate accepted only when -320 <= dz <= 320 (section 3.4 with
``ZWIN`` at 320). The phi test, the ports, the register map and the track and
closing words are unchanged. The bounds that section 3 derives from ``ZWIN``
become the following.

======================  ================  ================
Bound                   ``ZWIN`` = 384    ``ZWIN`` = 320
======================  ================  ================
accepted dz             -384 to 384       -320 to 320
metric of a hit         at most 672       at most 640
metric sum S            at most 2,688     at most 2,560
======================  ================  ================

The ranges of P, C, Z and T in section 3.2 still bound the state, and the
ten bits to which the lane keeps dz remain exact for every accepted
candidate.

15.2 Gate-Level Change
----------------------

The patched copy of release 1.4's sources (``eco/zwin/rtl.patch`` sets the
package constant) is synthesized with the derivative's script and
constraints. A complete comparison with release 1.4's synthesized netlist
finds 16 of 31,607 points changed: the next state of
``candidate_accepted[0]`` and ``candidate_accepted[1]`` in each of the eight
lanes, and nothing else. The list is committed as ``eco/zwin/points.txt``
with both netlists' digests, and the build stops on a netlist that differs.

In release 1.4's netlist the next state of each acceptance register is one
AND gate (``AND5x1``) of the z compare, the phi compares and one early term.
The early term holds ``data_valid`` and the core reset, and for the odd slot
also the presence test, and its slack at SS is 273 to 409 ps. Because
320 < 384, the new acceptance is the old one and a test on the ten kept bits
of dz (b9 to b0), which are exact whenever the old test passes. The old
logic accepts, and the new one rejects, dz of 321 to 384 (b9..b6 of 0101
with a nonzero low part, or 0110) and dz of -384 to -321 (1010). The test
therefore passes the early term X unless one of these holds, and its output
replaces X at the AND gate. The z compare keeps its released path, because
it settles last.

The test is factored so that b9, the latest bit, passes one gate and b8 two,
into the spare cells' mix without an AND or OR gate. The following table
gives the thirteen gates of one test.

===============  ========  ======================  =============================
Net              Cell      Inputs                  Function
===============  ========  ======================  =============================
``nor54``        NOR2      b5, b4                  b5 and b4 clear
``nor32``        NOR2      b3, b2                  b3 and b2 clear
``nor10``        NOR2      b1, b0                  b1 and b0 clear
``any52``        NAND2     nor54, nor32            one of b5 to b2 set
``any10``        INV       nor10                   one of b1, b0 set
``low_six``      AOI22 or  b6, any52, any10        not (b6 and a nonzero low
                 OAI22                             part)
``not_b7``       INV       b7                      not b7
``above``        NAND2     not_b7, low_six         b7, or b6 and a nonzero low
                                                   part
``not_pos``      NAND2     b8, above               not (b8 and above)
``pos_block``    NAND2     X, not_pos              not X, or b8 and above
``neg_block``    OAI22     X, X, b8, b6            not X, or b8 and b6 clear
``not_b9``       INV       b9                      not b9
``accept``       AOI22     b9, neg_block, not_b9,  not neg_block when b9 is
                           pos_block               set, not pos_block otherwise
===============  ========  ======================  =============================

With b9 clear, ``accept`` is X unless b8 is set and dz is above 320. With b9
set, it is X unless b8 and b6 are clear, that is dz of -384 to -321 (b9..b8
of 10 with b7 set in every accepted dz). The sign-off's comparison of the
final netlist with the resynthesized RTL proves every register equal.

15.3 Spare Cells
----------------

A test takes three NOR2, four NAND2, three INV, one AOI22, one OAI22 and one
more AOI22 or OAI22. A cluster has six NAND2, so it holds one test, and the
sixteen tests take sixteen clusters. The taps load ten adder outputs of a
lane, which the z compare and the metric selection also read, so each test
takes a cluster near its dz cells. The change's script (``eco/zwin/map.tcl``)
matches tests to clusters so that the longest wire from the dz cells through
the cluster to the acceptance gate, the return counted a quarter because it
carries one net with slack to spare, is as short as it can be, and each test
then takes its nearest cluster that leaves the rest matched. Lanes 0, 3, 5
and 7 take their own cluster for one test. Lane 1's own cluster stands about
30 um east of its dz cells and takes no test. The following table gives the
cluster of each test.

=====  ===============  ===============
Lane   Even slot        Odd slot
=====  ===============  ===============
0      lane0            c5r2
1      c4r2             c4r3
2      c4r4             c3r4
3      c5r3             lane3
4      lane6            c5r1
5      lane5            lane2
6      lane4            c4r1
7      lane7            c5r4
=====  ===============  ===============

A tap to a distant cluster can push a dz bit's slew at SS past the library's
320 ps. Every tap whose slew the placement estimate puts above 300 ps is
driven by a spare buffer from the free cluster nearest the bit's driver,
slowest tap first.
Seven taps are buffered: bit 6 of lane 6's and lane 7's even slots, bit 8 of
lane 7's odd slot, bits 6, 8 and 2 of lane 1's odd slot and bit 6 of lane
0's even slot, with buffers of clusters c4r1, c5r3, c4r2, lane4 and c5r2, 5.5
to 14.1 um from the bit's driver. The script stops if more than 16 taps need
a buffer.

The estimate errs both ways at the taps. ``make metal-tap-slews`` reads the
worst slew at SS of each of the 176 tap nets on the mapped database, from
placement as the mapping reads it, and again with the routed parasitics. On
release 1.5's layout (run 61) the following table gives the estimate less the
extracted slew, with the parasitics that the sign-off extracts at SS and with
the layout tool's, which the hand-off SPEF carries.

==========================  ===============  ===============  ===============
Extraction                  Estimate low by  Estimate high    Taps read low
                            at most (ps)     by at most (ps)
==========================  ===============  ===============  ===============
sign-off                    22.0             44.9             79 of 176
layout tool, hand-off SPEF  45.1             40.9             131 of 176
==========================  ===============  ===============  ===============

The worst case is the unbuffered tap of lane 1's odd slot at
``spare_c4r3_nor2/A``, estimated at 295.4 ps, which the sign-off reads at
317.6 ps and the hand-off SPEF at 340.5 ps, above the library's limit. A
later metal change must therefore keep each tap's estimate at least 50 ps
under the limit, buffering every tap estimated above 270 ps, and read the
routed taps with ``make metal-tap-slews`` on both extractions before it is
signed off.

The change takes 215 spare cells (208 gates and 7 buffers) and adds no cell,
removes none, and moves or sizes none. Each spare input leaves its tie net
for a functional net, each taken gate's output drives a new net, and the
spare flops stay as they are. The script records the spares that it takes
(``reports/map/spares_used.txt``), the hand-off's spare-cell list marks each
cell free or with the test that took it, and the floorplan check counts the
free spares of every cluster against ``eco/zwin/spares_free.txt``. The
following table gives the free spares of the clusters that the change
touched, every other cluster keeping its whole set of section 14.3.

===============================  ====  ====  ====  =====  ====  ====  ====  ====
Cluster                          XOR2  AOI   OAI   NAND2  NOR2  BUF   INV   flop
===============================  ====  ====  ====  =====  ====  ====  ====  ====
whole set (24 clusters)          2     3     3     6      6     2     6     2
c3r4, c4r3, c4r4, c5r1, c5r4,    2     1     2     2      3     2     3     2
lane0, lane2, lane3, lane5,
lane6, lane7
c4r1, c5r2, lane4                2     1     2     2      3     1     3     2
c4r2, c5r3                       2     1     2     2      3     0     3     2
===============================  ====  ====  ====  =====  ====  ====  ====  ====

905 spare gates, the 80 spare flops and every tie cell remain free. Lane 1's
cluster and 23 grid clusters keep the whole set, so a later change of the
size of this one still finds a cluster within about 30 um of every lane's
dz cells.

15.4 Targets
------------

The change's targets bound the sign-off's comparison with release 1.4's
final database, fill included. The nets bound is derived from the listing of
section 15.2, before the layout run. The following table gives them.

====================  =====  ================================================
Figure                Bound  Derivation
====================  =====  ================================================
cells added           0      spare cells only
cells removed         0      gates left without a load stay in place
cells resized         0      no repair that sizes
cells moved           0      no placement step
nets rerouted         700    16 tests of 24 nets each (10 dz bits, the early
                             term and 13 new outputs) and the 4 tie nets of
                             each test's cluster, 448 nets, with up to 16
                             buffered taps of 5 nets each (the new output and
                             the 4 tie nets of the buffer's cluster), 528
                             nets, and the neighbours that detailed routing
                             rips up, which were a third of that in release
                             1.2
====================  =====  ================================================

Every limit of the derivative holds unchanged, and the bench's throughput
goals are release 1.4's.

15.5 Timing
-----------

The test lengthens the path from the bank-to-lane data register through the
dz subtractor to ``candidate_accepted``, which the single-cycle best-hit loop
reads in the next cycle, and the taps add pins and wire to the dz nets,
which also feed the z compare, the metric selection and the registered dz.
Before routing, the mapping stage times at SS every endpoint that a tapped
net reaches, 336 in all, from release 1.4's extracted parasitics and from
placement estimates before and after the change, and expects the routed
slack to move by the estimate's difference. After routing the same
endpoints are timed on the layout tool's extraction. The following table
gives the worst endpoint of each group, each column its own worst.

=========================  ============  ============  ============
Endpoints                  Release 1.4   Expected      Extracted
=========================  ============  ============  ============
``candidate_accepted`` 16  96.7 ps       50.7 ps       45.7 ps
``candidate_metric`` 160   49.6 ps       26.8 ps       23.8 ps
``candidate_z`` 160        349.1 ps      269.6 ps      271.9 ps
=========================  ============  ============  ============

A miss would be mended in metal alone, by another cluster, another factoring
or a spare buffer on the tap, never by sizing or adding a cell.

15.6 Capacity
-------------

The narrower window changes no read count, because a lane reads every
occupied slot of its window's bins, and only removes hits. A layer without a
hit makes its lane a cycle earlier, which section 13.5 allows for, so its
bounds of 11 full-window seeds back to back and 16 at the age deadline hold.
The outcome after a cut event (9 complete, 1 truncated, 0 missing for 29 to
35 seeds) assumes a hit in every layer of both events, and the patched
generator keeps the over-capacity set's events so, which its own test
checks. ``make check-capacity`` holds the level's over-capacity run to
section 13.5 unchanged.

15.7 Verification
-----------------

The locked testbench runs with release 1.4's bench patches and the level's
own (``eco/zwin/bench.patch``), which applies after them. The level keeps
release 1.4's twelve runs, and every run reads the vectors that the
reference model and the vector generator write with ``ZWIN`` at 320 into the
patched copy of the sources, which ``eco/zwin/cases.patch`` holds. The bench
patch makes that folder the default, because the released vectors expect the
old acceptance. The generator's bands of accepted far candidates reach down
from ``ZWIN``, and the candidates that it places to be rejected in z lie
between ``ZWIN`` + 1 and 384, where release 1.4 accepted them (ZW-01). In
the patched copy, ``python3 gen_cases.py ../tests/cases`` and the same for
``gen_wide_cases.py``, ``gen_wide_min_hits.py`` and ``gen_zwin_cases.py``,
run from ``model/``, write the sets.

The sparse run goes on with the phase ``zwin_boundary`` (ZW-04), whose set
the following table gives.

==========  ====================================================================
Item        Value
==========  ====================================================================
events      12 of eight seeds, 480 cycles apart, so that every lane is idle
            when a slot opens and seed i goes to lane i
candidates  one a seed at dz of +320, -320, +321, -321, +384 or -384, in the
            even and in the odd slot of a word in every lane (96)
layer       the candidate shares the window's only bin with one other accepted
            stub, whose phi residual and metric are larger than the
            candidate's
check       every track word equal to the model's, whose word holds the
            candidate's address exactly when the model accepts it
==========  ====================================================================

A candidate that a lane accepts or rejects wrongly therefore changes the
address of its layer in the track word. With the RTL at ``ZWIN`` = 384 the
phase reports the 64 candidates at +-321 and +-384 as differing, and at 319
the 32 at +-320. Releases 1.0 to 1.4 rebuild byte for byte.

16 Engineering Change: Lookup Stop
==================================

The first stub word of event n + 2 clears the occupancy of the buffer that
event n searches at the edge that ends event n's slot (section 4.2,
*Truncation*), so a lane in its layer 0 lookup in the next cycle reads an
empty window. Release 1.0's lane then finished without layer 0 and sent its
three-layer track with ``trunc`` clear, and the event's seed counts came out
one short (design review, WD-06). The lookup-stop change gives release 1.0's
lane the derivative's rule (section 13.4): a lane in a lookup in the cycle in
which ``truncate`` is raised is stopped. It is an ECO on the routed databases
of both grades, and ``lapidary_tf`` and ``lapidary_tf_1150`` sign off the
changed layouts. The MIN_HITS change of both grades (section 12) carries the
same patch, and release 1.0's and release 1.1's databases are built from the
released files as before.

16.1 Logic Change
-----------------

One term is added to the lane's stop condition, so that its ``truncated``
flag is set as for any other stopped step. The step register is unchanged,
because an empty lookup already moved to ``STEP_FINISH``. The comparison of
section 12.2, step 3, lists exactly the eight lanes' ``truncated`` flags,
whose next state becomes

.. code-block:: text

   truncated' = released next state | (step == STEP_LOOKUP & truncate & ~load)

16.2 Method
-----------

A copy of each flag's fan-in cone back to registers, as section 12.2 makes
it, would take 1,780 gates. The change instead adds three gates a lane, 24
in all: an AND3 of the three step bits that are 0 in ``STEP_LOOKUP``, a NOR
of the fourth bit's inverse and ``load``, and an AO gate that adds their
product with ``truncate`` to the flag's released data net. Where the lane
holds only an inverted copy of ``truncate``, that copy joins the NOR
instead. ``eco/lookup_stop/edits.py`` writes them from the released
synthesized and routed netlists. It takes ``load`` at the seed clock gate's
enable and ``truncate`` at a released pin of the lane, and stops unless each
step bit and each flag's data net reach the same source through buffers and
inverters in both netlists. Steps 5 to 8 of section 12.2 then place, route
and repair the gates with every released cell held. On the MIN_HITS levels
the cone copy takes the MIN_HITS points and the script the eight flags, in
one ECO.

16.3 Targets
------------

The following table gives the change's own targets on ``lapidary_tf`` and
``lapidary_tf_1150``. On the MIN_HITS levels the 24 gates fall within the
450 cells of section 12.3.

====================  =======  ===============================================
Figure                Bound    Derivation
====================  =======  ===============================================
cells added           40       24 gates, and up to 16 repair buffers
cells removed         0        no released gate loses its last load
cells resized         0        released cells are held in repair
cells moved           0        legalization moves only new cells
nets rerouted         250      about 75 nets whose pins change, and the
                               neighbours that detailed routing rips up
====================  =======  ===============================================

16.4 Verification
-----------------

In the bench of each changed level the heavy-light run reads the over-
capacity set (``+test=heavy_light +set=over_capacity``), which starts with
the heavy_light events unchanged, as in the derivative's bench. With release
1.0's lane it fails at event 10, seed 17, whose three-layer track comes out
with ``trunc`` clear, and the undispatched and truncated seeds then count
one short. The sign-off plants release 1.0's lane in each level's copy
(``eco/lookup_stop/faults``) and requires the bench to fail. The sign-off's
equivalence check compares each final layout with the changed RTL.
