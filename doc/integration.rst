.. ============================================================================
.. integration.rst : Lapidary-TF hard macro views and integration notes
.. ============================================================================

=======================================
Lapidary-TF Sector Engine: Integration
=======================================

1 Design
========

Lapidary-TF is the road-search track finder of one phi sector of the Level-1
track trigger, and the die carries eight copies of it, one for each sector.
The block ``lapidary_tf`` is one flat level on ASAP7 with about 37,000 cells
and nine SRAM macros, eight ``fakeram7_256x32`` hit memories and one
``fakeram7_64x28`` window table. ``clk_core`` runs at 941 ps (1.0625 GHz) at
SS, 0.63 V and 100 C, and the register ring's ``clk_ring`` at 10 ns,
asynchronous to it.

The block is delivered as a hard macro with a GDS, an abstract LEF, Liberty
views at SS and FF, a netlist, parasitics, constraints, the pin order and the
scan order (section 9). The function of each port, the transfers and the
register map are given in the interface description and are not repeated
here. Release 1.0 was signed off in run 18, ``make signoff`` from a clean
checkout of the release commit (the Closure and Release 1.0 record). Run 18
rebuilt the netlist, layout, GDS and views of run 17 byte for byte, and the
figures below were read from the reports of run 17, so each figure that names
run 17 holds for the release. Other figures come from the layout settings or
from the run that their sentence names.

2 Outline and Pins
==================

2.1 Outline
-----------

The outline is fixed since RTL freeze (the specification, section 9.1). The
origin is the south-west corner, and the edges named in this section are
those of orientation R0. The following table gives the outline.

==================  ======================  ===========
Item                Size (um)               Area (um2)
==================  ======================  ===========
die                 162.972 x 109.350       17,821.0
core                160.812 x 107.190       17,237.4
core margin         1.08 on every side      -
rows                397 of 0.27 um          -
sites               2,978 of 0.054 um       -
==================  ======================  ===========

2.2 Pin Order
-------------

Every signal pin is a rectangle of 0.024 by 0.084 um on the die edge, centred
on a routing track. The sides carry their pins on M4 and the south edge on
M5. The north edge has no pin. The following table gives the pins of each
edge in order, with the centre of the first and the last bit along the edge,
west and east from north to south and south from west to east. Buses run from
bit 0 at the first position to their top bit at the last.

======  ==================================  =====  =====================
Edge    Ports                               Layer  Position (um)
======  ==================================  =====  =====================
west    ``stub_valid``                      M4     y 105.372
west    ``stub_data[63:0]``                 M4     y 104.508 to 51.276
west    ``stub_keep[1:0]``                  M4     y 50.460 to 49.596
west    ``stub_last``, ``stub_ready``       M4     y 48.780 to 47.916
west    ``seed_valid``                      M4     y 47.052
west    ``seed_data[47:0]``                 M4     y 46.236 to 6.540
west    ``seed_keep``, ``seed_last``,       M4     y 5.676 to 3.996
        ``seed_ready``
east    ``track_valid``                     M4     y 105.372
east    ``track_data[95:0]``                M4     y 104.316 to 7.068
east    ``track_keep``, ``track_last``,     M4     y 6.060 to 3.996
        ``track_ready``
south   ``ring_in_valid``                   M5     x 3.996
south   ``ring_in_data[47:0]``              M5     x 4.476 to 25.788
south   ``ring_in_ready``,                  M5     x 26.220 to 26.652
        ``ring_out_valid``
south   ``ring_out_data[47:0]``             M5     x 27.132 to 48.444
south   ``ring_out_ready``                  M5     x 48.876
south   ``clk_ring``, ``rst_ring_n``,       M5     x 54.156 to 69.852
        ``scan_in[7]``, ``scan_out[7]``
south   ``rst_core_n``, ``scan_en``         M5     x 75.084 to 80.364
south   ``scan_in[0]``, ``scan_out[0]``,    M5     x 85.596 to 101.292
        ``scan_in[1]``, ``scan_out[1]``
south   ``clk_core``                        M5     x 103.932
south   ``scan_in[2]`` to ``scan_out[6]``,  M5     x 106.572 to 153.708
        in pairs by chain
======  ==================================  =====  =====================

The west edge holds 121 pins, the east edge 100 and the south edge 121. Pins
of the sides stand about 0.84 um apart, those of the ring buses about
0.45 um, and the single pins of the south edge east of the ring about 5.2 um.
The pin order file of run 17 lists every bit with its edge, layer and centre.

2.3 Spacing between Copies
--------------------------

The abstract of run 17 obstructs 80 to 91% of the outline on each of M1 to
M6 and on M8, and about 65% of M7 west of the reserve. The top should
therefore cross the block only in the M7 reserve (section 3) and on M9
between the supply pins (section 4). The following table gives, for each
edge, the pins and the shapes of the block nearest to it in that abstract.

======  ==========  ========================================================
Edge    Pins        Nearest shapes of the block
======  ==========  ========================================================
north   none        M3 at 0.103 um, M2 to M7 within 0.26 um, M8 at 1.27 um,
                    M9 supply pins at 1.071 um
south   121 on M5   M5 pins at the edge, M2 to M4, M6 and M7 within 0.15 um,
                    M8 at 1.28 um, M9 supply pins at 1.071 um
west    121 on M4   M4 pins at the edge, M2 and M3 within 0.036 um, M5 to M7
                    within 1.09 um, M8 and M9 at 4.28 um
east    100 on M4   M4 pins at the edge, M2 and M3 within 0.054 um, M5 and
                    M6 within 1.24 um, M8 and M9 at 3.292 um
======  ==========  ========================================================

Cell rows, wells and implants stay 1.08 um inside every edge. Apart from the
pins, and an M4 strip 0.084 um deep along the west pin column, the shapes of
the block keep at least 0.031 um from every edge. That is more than the
minimum spacing of M2 to M7 (18 to 46 nm), and M8 and M9 stay over 1 um
inside. A neighbour may therefore abut the north edge with no space between
the outlines.

The three pin edges need a routing channel. A wire arrives at a pin on the
pin's layer, and where its far end does not lie straight across it must turn
once in the channel. In the worst case every wire of an edge runs along the
edge, so the channel holds one track of the crossing direction for each pin.
On a 48 nm layer (M5 beside the sides, M4 below the south edge) that is
121 x 0.048 = 5.81 um at the west and south edges and 100 x 0.048 = 4.80 um
at the east edge. A neighbour whose pins face those of the block at the same
positions needs no channel, only the M4 spacing of 24 nm from the pins.

Copies stacked in one column therefore need only the south channel between
them, since the north edge of each copy faces the south channel of the next.
In a column the M7 reserves and the M9 supply pins of all copies line up, so
the die's stub bus and the M9 straps of the top run straight through. Copies
placed side by side keep their M9 pins on one 21.6 um grid only where their x
positions differ by a multiple of 21.6 um.

3 M7 Reserve
============

A third of the M7 tracks is left to the die's stub bus as one north-south
band over the east third of the block (the specification, section 9). The
band runs from x = 108.592 um to the east edge and over the full height,
54.380 um wide. The floorplan counts the M7 track grid, 2,546 vertical tracks
at the 0.064 um pitch of the ASAP7 technology LEF with the first at
x = 0.016 um, and reserves the last third, rounded up, for the band. The
band therefore holds 849 tracks, x = 108.624 to 162.896 um, and the block
keeps 1,697.

The block never routes in the band, and the layout target check of run 17
found no signal wire on M7 inside it. The floorplan places an M7 obstruction
over the band, and the power grid ends its M7 straps one strap spacing west of
it (the Supply Grid record, section 3). The hand-off removes that obstruction
before it writes the abstract, and stops with an error if any M7 obstruction
of the LEF reaches east of x = 108.592 um. In run 17 it reported the band
clear, and the nearest M7 obstruction of the LEF ends at x = 108.512 um. The
view check of the same run found no M7 pin shape in the band either.

The LEF obstructs 80% of M6 and 89% of M8 within the band, so the bus is
best kept on M7 over the whole height, entering and leaving the band at the
north and south edges. The band lies over the lane field and the east
strip, whose supply comes over M6 under the band.

4 Supply
========

The top connects VDD and VSS to the block only at the M9 supply pins. The
block has no supply ring. The following table gives the upper grid as the
LEF and the routed DEF of run 17 draw it. Widths, spacings and pitches are
in um, the pitch and the strap count are those of one rail, and k counts the
straps of a rail from 0.

=====  ==========  =====  =======  =====  ======  ===========================
Layer  Direction   Width  Spacing  Pitch  Straps  Centres (um)
=====  ==========  =====  =======  =====  ======  ===========================
M9     vertical    1.6    1.0      21.6   8       VSS x = 5.08 + 21.6k,
                                                  VDD x = 7.68 + 21.6k,
                                                  from y 1.071 to 108.279
M8     horizontal  1.6    1.0      5.4    20      VSS y = 2.08 + 5.4k,
                                                  VDD y = 4.68 + 5.4k,
                                                  from x 4.28 to 159.68
=====  ==========  =====  =======  =====  ======  ===========================

Only the M9 straps are pins. The M8 mesh lies inside the outline and is
obstructed in the LEF. Below it the grid has M7 straps west of the reserve,
M6 and M5 straps and the M1 and M2 rails (the Supply Grid record, section 1).

The top can meet the pins with M9 straps of its own on the same positions,
which a column of copies shares, or from above through V9. Between the pin
pairs M9 is free over 17.4 um of every 21.6 um.

The sign-off's static drop of the block at the workload is analysed at 0.70 V
with ideal supplies at all eight pin shapes of each rail, and with the power
of section 8. In run 17 it was 9.43 mV (1.35%) on VSS and 9.15 mV (1.31%) on
VDD, both at the window table, and runs 15 and 16 gave the same. The drop of
the grid of the top up to the M9 pins adds to that of the block, and the two
levels share the limit of 3% per rail. The top may therefore lose at most
1.65% (11.6 mV) on VSS and 1.69% (11.9 mV) on VDD up to the pins of each copy.
The figure of the block holds only while every one of its M9 pin shapes is
fed, so the top must connect all sixteen.

A top should budget the sign-off's drop, which is the figure that the limit
is checked against: 9.4 mV on VSS and 9.2 mV on VDD for release 1.0, and
10.1 mV and 9.8 mV for the grade (section 10.3), each of 0.70 V. It rests on
the workload's activity, at which the SRAMs draw 82% of the current. The
layout flow's own estimate, up to 14.9 mV on the grade, is a screen at SS and
the timer's default activity with the SRAMs at the fixed power only, so it
puts five times the workload's cell power into the logic and finds its worst
point in the east strip (the Power Split record, section 5). A top whose
traffic keeps the lanes much busier than the workload should allow for more
drop in the east third, where the sign-off reads 2.7 mV and the flow's
estimate 14.9 mV.

5 Clocks
========

5.1 Clock Trees
---------------

Both clocks enter on M5 pins of the south edge, ``clk_core`` at
x = 103.932 um below the east end of the memory field's middle band and
``clk_ring`` at x = 54.156 um just east of the ring ports. Each pin feeds a
tree of its own inside the block, and the SRAM clock pins hang on the
``clk_core`` tree beside the registers.

The insertion delay of a register is the rise arrival at its clock pin,
counted from the clock pin of the block and taken midway between the early
and the late arrival with the sign-off's 5% derates in place. Every
rising-edge register of the clock is a sink. Clock gates belong to the tree
and are not sinks, and the SRAM clock pins are counted apart. The mean insertion
delay is the mean over the registers, which is the arrival that the port
budgets count from, and the skew is the latest arrival less the earliest.
Both are taken at SS and at FF on the level's final SPEF, the one handed off
with the views, with the clock pin driven by the constraints' driving cell
(``BUFx4_ASAP7_75t_L``), and they grow with the transition at the pin. Port
registers take a data input or drive a data output, scan ports included, and
are given by their distance from the mean. The layout target check (``make
check-targets``) prints these figures for each clock and corner, and every
table of clock trees in these notes is its output on the final layouts of
run 48. The sign-off of run 48, which extracts its own parasitics, puts
release 1.0's ``clk_core`` mean 1.0 ps lower at SS (203.4 ps).

The following table gives the trees of release 1.0.

================================  =============  =============  =============  =============
Figure                            clk_core SS    clk_core FF    clk_ring SS    clk_ring FF
================================  =============  =============  =============  =============
registers                         10,074         10,074         496            496
mean insertion delay (ps)         204.4          122.0          107.9          66.0
range at the registers (ps)       190.0-218.8    110.8-133.8    95.1-115.1     56.8-72.4
skew (ps)                         28.8           23.0           20.0           15.6
SRAM clock pins, mean (ps)        213.5          124.6          -              -
port registers off the mean (ps)  -10.5 to +7.4  -5.3 to +4.0   -12.6 to +7.3  -9.2 to +6.3
================================  =============  =============  =============  =============

The trees inside the block are complete, and the top balances only to the
clock pins. Every port budget counts from the mean clock arrival at the
registers of the block, so the clock of the top must reach the ``clk_core``
pin of a copy earlier than the registers of the top on the stub, seed and
track paths by the mean insertion delay, and likewise for ``clk_ring`` on the
ring. That delay falls from 204.4 ps at SS to 122.0 ps at FF, so the balance
must hold at both corners. The Liberty views give each clock pin a minimum
and a maximum clock tree path, which are not this mean, so a tree builder of
the top must be given the mean as the pins' insertion delay.

5.2 Port Budgets and Hold at the Pins
-------------------------------------

The setup budgets of every port are those of the interface description,
section 1, counted from the mean clock arrival at the registers. In the
functional constraints that point is the clock pin of the block register
nearest the mean at every corner, and the minimum delay of every input and
output is 0 from it. The following table gives the worst hold slack of each
interface at FF in run 17, from the Hold Paths and Clocks record, section 4.
The 8 ps hold uncertainty is inside every figure.

=========  ===============  ================
Interface  Inputs (ps)      Outputs (ps)
=========  ===============  ================
stub       +14.8            +53.5
seed       +12.6            +79.2
track      +15.0            +41.6
ring       +9.5             +46.8
scan       +14.5            +46.6
=========  ===============  ================

An input may therefore change at FF as early as its slack before that mean
arrival, and no earlier, so the minimum input delay that the top delivers,
counted from the mean arrival, must not fall below the negative of the input
slack. Each output stays valid after the mean arrival and its 8 ps
uncertainty for at least its output slack, which is the most hold that a
receiving register of the top may ask. Between two copies on the ring the
sender's 46.8 ps and the receiver's 9.5 ps leave at least 56 ps, plus the
delay of the wire between them, by which the top's ``clk_ring`` may reach
the receiving copy later than the sending one at FF. The sign-off's timer
takes the early arrival of the reference register for an output's hold
check. A timer that takes its late arrival less the reconvergence credit
read 15.1 ps less on the worst track output, so a top timed that way sees
lower output figures.

6 Resets and the Register Ring
==============================

6.1 Resets
----------

``rst_core_n`` and ``rst_ring_n`` are asynchronous and active low, and each
enters a four-flop synchronizer of its own domain. A reset acts two clock
edges after its input falls and ends four edges after it rises, and the
ready and valid outputs of its domain are low in between (the interface
description, section 4). The constraints bound each reset wire to its
synchronizers at 941 ps without clock latency and time no hold on it, so the
top may assert and release either reset at any time. The wire inside the
block, with the setup time of the synchronizer flops, takes 7.8 ps from
``rst_core_n`` and 16.6 ps from ``rst_ring_n`` at SS (the Hand-off View
Checks record, section 4), and the top bounds its own reset wires at 941 ps
less these. The timing views carry no reset arc (section 9). The following
table gives what a reset of one domain alone does, as the specification gives
it in section 7.2.

==========================  ================================  ================================
Part                        ``rst_core_n`` alone              ``rst_ring_n`` alone
==========================  ================================  ================================
stub, seed and track ports  held, then work as after          keep working
                            power-up
events, queues and lanes    cleared, event numbering          keep working
                            restarts at 0
ring ports                  keep working                      held
ring writes                 accepted until the write FIFO is  write FIFO cleared
                            full, performed after release
status counters             cleared                           ring-side copies cleared, then
                                                              refreshed
window table                kept                              kept
==========================  ================================  ================================

The ports carry no event number, so the pairing of stub and seed events rests
on upstream. After a core reset, upstream must drop the rest of any event
that it had begun to send on either port and start both streams at the first
word of one and the same event, which becomes event 0 (the interface
description, section 2). The block cannot detect a stream that resumes in
the middle of an event.

6.2 Window Table
----------------

The window table is an SRAM macro with no reset, so its 64 entries are
unknown after power-up and must be written over the ring before the first
seed event. Each entry is written as ``TABLE[n]`` at addresses 0x000 to
0x03F, and a write answered busy (status 1) must be sent again. Accepted
writes are performed in ``clk_core`` in the order accepted, also when they
were accepted while the core was in reset. An entry is read back by writing
its number to ``RB_SELECT`` (0x040), reading ``RB_STATUS`` (0x042) until its
valid bit is set and its entry number matches, and then reading ``RB_DATA``
(0x041). The flit format, the hop count and the register map are given in
the interface description, section 5. Both resets keep the table, so it is
loaded once after power-up.

7 Scan
======

The block has full scan with mux-D scan flops in eight chains. Chain k runs
from ``scan_in[k]`` to ``scan_out[k]``, and every pin of the chains is on the
south edge (section 2.2). The following table gives the chains of run 17, as
its scan order file lists them, and whether each ``scan_out`` returns the
bits as shifted in or inverted, as the scan check of run 17 traced the
hand-off netlist.

=====  ============  =====  ============
Chain  Clock         Flops  ``scan_out``
=====  ============  =====  ============
0      ``clk_core``  1436   true
1      ``clk_core``  1437   inverted
2      ``clk_core``  1436   true
3      ``clk_core``  1437   inverted
4      ``clk_core``  1436   true
5      ``clk_core``  1437   inverted
6      ``clk_core``  1437   inverted
7      ``clk_ring``  484    true
=====  ============  =====  ============

The chains hold 10,540 flops, and the shift simulation of run 17 returned
every bit of every chain as expected. The synchronizer flops stay out of the
chains, and no chain mixes clocks, so no lockup latch is needed (the Scan
Chains record, section 2). ``scan_en`` high selects the scan input of every scan
flop and opens every clock gate. It must be held low in functional
operation, and every functional view assumes it low.

The tester shifts both clocks at 200 MHz. The shift constraints give every
port 40% of the 5 ns period, counted from the mean clock arrival at the
registers, and time the same 5% derates and uncertainties as the functional
mode. The scan order file lists one flop a line, with its chain and its
instance name in the hand-off netlist, from ``scan_in`` to ``scan_out``.
Capture has not been simulated and no test patterns have been generated, so
the fault coverage is unknown.

8 Power
=======

The sign-off's power of run 17 on the workload, in the functional mode at
941 ps and TT, was 44.84 mW, the same as in runs 15 and 16. Eight copies
therefore draw about 359 mW. The following table gives the parts, from the
Power Split record, section 2.

=====================================  ==========
Part                                   Power (mW)
=====================================  ==========
SRAMs, by their Liberty views          26.94
SRAMs, the specification's power       10.10
clock network                          3.22
registers                              2.26
logic and buffers                      2.32
total                                  44.84
=====================================  ==========

Leakage is 1.24 mW of the total, and the cells alone leak 0.85 mW at SS
(the Power Split record, section 3). The SRAMs take 83% of the power, and
every SRAM figure is an estimate. Their Liberty part rests on the macros'
typical-only views at the workload's activity, and the sign-off adds the
fixed power of the specification to each macro (1.2 mW for each hit memory
and 0.5 mW for the table). The total is therefore an estimate,
and so is the static drop of section 4, which rests on the same power. The
activity comes from a simulation without cell delays, so glitch power is
left out.

9 Hand-off Views
================

``make gds`` and ``make handoff`` build the views from the final layout, and
``make signoff`` runs both before the sign-off. The GDS is written to
``build/flow/final.gds`` and every other view to ``build/flow/handoff/``. The
following table gives each view, the script that writes it and what it
describes.

=======================  ====================  ==================================
File                     Written by            Describes
=======================  ====================  ==================================
``final.gds``            ``flow/gds.py``       the layout, the routed DEF merged
                                               with the kit's cell layouts
``lapidary_tf.lef``      ``flow/handoff.tcl``  outline, signal pins, M9 supply
                                               pins and obstructions, the M7
                                               reserve left open
``lapidary_tf_ss.lib``   ``flow/views.tcl``    functional mode at SS, 0.63 V,
                                               100 C
``lapidary_tf_ff.lib``   ``flow/views.tcl``    functional mode at FF, 0.77 V,
                                               0 C
``lapidary_tf.v``        ``flow/handoff.tcl``  the routed netlist with its scan
                                               flops, clock trees and repair
                                               buffers, without taps and
                                               fillers
``lapidary_tf.spef``     ``flow/handoff.tcl``  the layout tool's extraction of
                                               the routed block, one set for
                                               both corners
``lapidary_tf.sdc``      ``flow/handoff.tcl``  functional mode, propagated
                                               clocks, port budgets and
                                               exceptions
``views.sdc``            ``flow/handoff.tcl``  the same without the driving
                                               cells, with the resets as
                                               false paths
``lapidary_tf.pins``     ``flow/handoff.tcl``  every signal pin with its edge,
                                               layer and centre
``scan_chains.txt``      ``flow/handoff.tcl``  the scan order (section 7)
=======================  ====================  ==================================

Each Liberty view is written from the routed block with its own corner alone
loaded, propagated clocks, the parasitics above and ``views.sdc``. The driving
cells of the constraints are left out, because their delay at SS would enter
every input arc of a view, so the input slew is an index of the tables that
the top's own driver selects. Each clock pin carries the tree's insertion
delay as minimum and maximum clock tree paths. The reset inputs and
``scan_en`` have no arcs. ``views.sdc`` makes the resets false paths, because
their bound ignores clock latency and a view could hold it only as a setup arc
shortened by the clock arrival at the synchronizer, and section 6.1 gives
their delay instead. The clock-to-output arcs carry no derate, while the setup
and hold arcs already include the 5% derate of the block, so the top derates
the output arcs as it does its own cells.

``make check-views``, which ``make signoff`` runs after the sign-off, times
each Liberty view against the routed block port by port and compares the
abstract with the block and the pin order (the Hand-off View Checks record).
On the views of run 17, written again with the reset inputs left out, every
data port agreed within 0.7 ps, the abstract and the pin order agreed
exactly, and the check passed. It passed again on the same views in run 18.
The views that run 17 itself wrote still held the reset bound as an arc and
gave the top up to 179.06 ps more room on ``rst_core_n`` than the block has,
which is why the resets left the views.

The views leave out the following, and the top must cover each one itself.

- The SRAM macros have no layout in the kit and are empty cells of the
  merged GDS, so the top must merge their layouts when they exist. The
  sign-off's LVS traced the GDS's metal and vias to the cells' pins and took
  the macros as their LEF pins, and no device was extracted.
- The views describe the functional mode only. The shift mode is timed in
  the sign-off with the shift constraints, and no view describes it.
- No view is written at TT, although the sign-off times it.
- The exceptions between ``clk_core`` and ``clk_ring`` lie inside the block
  and are not in the Liberty views.
- Inside the block the macros are timed on their typical-only views with
  10% derates at both corners, so the paths through a macro are estimates.
  Every port is registered at the block edge, so no arc of the views passes
  a macro.
- The block was extracted with the M7 reserve empty, so the parasitics and
  the views hold no coupling to the stub bus or to other wires of the top
  over the block.

10 Speed Grade at 1.15 GHz
==========================

The grade ``lapidary_tf_1150`` runs ``clk_core`` at 870 ps (1.149 GHz). It
has release 1.0's RTL and synthesized netlist, laid out and repaired against
870 ps (the specification, section 11). Its views have the same names as
those of release 1.0 and are built into ``build/flow_1150`` by
``make gds handoff LEVEL=lapidary_tf_1150``. The outline, every pin's layer,
edge and centre, the M7 reserve, the M9 supply pins, the scan chains' clocks
and ports, the resets and the register map are those of sections 2 to 7, so
a top can take the views of either grade at the same place. ``make signoff``
checks the grade's abstract against release 1.0's pin order file. This
section gives what differs, from the sign-off of run 26 on the grade's
routed block, which run 27 rebuilt byte for byte from a clean checkout of
release 1.1 (the Speed Grade record).

10.1 Clocks
-----------

The following table gives the grade's trees, measured as in section 5.1.

================================  =============  =============  =============  =============
Figure                            clk_core SS    clk_core FF    clk_ring SS    clk_ring FF
================================  =============  =============  =============  =============
registers                         10,074         10,074         496            496
mean insertion delay (ps)         214.3          126.0          107.2          64.7
range at the registers (ps)       198.9-228.2    114.3-138.9    104.0-112.2    61.6-68.8
skew (ps)                         29.4           24.6           8.2            7.2
SRAM clock pins, mean (ps)        207.1          119.5          -              -
port registers off the mean (ps)  -9.8 to +12.1  -8.2 to +10.5  -1.7 to +5.0   -0.6 to +4.1
================================  =============  =============  =============  =============

The mean ``clk_core`` insertion delay is 9.9 ps longer at SS and 4.0 ps
longer at FF than in release 1.0, so a top that balances its clock to one
grade's pins must balance it again for the other. The sign-off's own clock
check puts the ``clk_core`` port registers within 12.2 ps of the mean at SS,
against its limit of 43.5 ps at this period.

10.2 Hold at the Pins
---------------------

The port budgets are those of release 1.0 in picoseconds, except that the
``clk_core`` scan ports keep 40% of the period, 348.0 ps. The following
table gives the worst hold slack of each interface at FF, read as in section
5.2 from the sign-off's timing of run 26, with the 8 ps hold uncertainty in.

=========  ===============  ================
Interface  Inputs (ps)      Outputs (ps)
=========  ===============  ================
stub       +28.6            +52.7
seed       +29.1            +83.7
track      +23.2            +36.6
ring       +11.9            +44.7
scan       +13.8            +38.0
=========  ===============  ================

The minimum input delay that the top delivers must therefore stay above
-28.6 ps on the stub port, -29.1 ps on the seed port, -23.2 ps on
``track_ready``, -11.9 ps on the ring and -13.8 ps on ``scan_in``. The
outputs stay valid for at least the figures above, between 8.6 ps less
(scan) and 4.5 ps more (seed) than in release 1.0. Between two copies on
the ring the sender's 44.7 ps and the receiver's 11.9 ps leave at least
56 ps, plus the wire between them. The reset wires are bounded at 870 ps in
the grade's constraints, and the sign-off of run 26 meets that bound with
855.8 ps to spare on ``rst_core_n`` and 844.3 ps on ``rst_ring_n`` at SS,
driving cell included.

10.3 Power and IR Drop
----------------------

The sign-off's power of run 26 on the workload, at 870 ps and TT, is
47.87 mW, 3.03 mW above release 1.0. The core clock is 8.2% faster, and the
workload's run takes 3.7% less time, since its table load runs on
``clk_ring``. Every part but the SRAMs' fixed power rises. The following
table gives the parts, as in section 8.

=====================================  ===========  ==========
Part                                   Release 1.0  Grade (mW)
                                       (mW)
=====================================  ===========  ==========
SRAMs, by their Liberty views          26.94        29.04
SRAMs, the specification's power       10.10        10.10
clock network                          3.22         3.71
registers                              2.26         2.44
logic and buffers                      2.32         2.58
total                                  44.84        47.87
=====================================  ===========  ==========

Leakage is 1.28 mW of the total. The static drop is 1.44% (10.1 mV) on VSS
and 1.39% (9.8 mV) on VDD, so the top may lose at most 1.56% (10.9 mV) on
VSS and 1.61% (11.2 mV) on VDD up to the pins of each copy, 0.09 points less
on each rail than with release 1.0. A top that mixes the grades must budget
the grade's figures. The SRAM figures, and so the total and the drop, are
estimates as in section 8.

11 Release 1.2: Minimum Inner Hits
==================================

Release 1.2 adds the ring register ``MIN_HITS`` (address 0x043), which sets
the minimum inner hits of a track to 2, 3 or 4 (the interface description,
section 5.4). It is made as an ECO on the routed blocks of both grades, so
each grade has a changed block with views of its own, built by ``make
signoff-level LEVEL=lapidary_tf_min_hits`` (release 1.0's grade, in
``build/eco/min_hits/lapidary_tf/``) and ``LEVEL=lapidary_tf_1150_min_hits``
(the 1.15 GHz grade, in ``build/eco/min_hits/lapidary_tf_1150/``). After
the core reset ``MIN_HITS`` is 2, so a changed block behaves as the released
one until the ring writes the register.

11.1 Pins and Abstract
----------------------

The pins do not move. In both grades the pin order file, the constraints and
every ``PIN`` section of the abstract, with its shapes, equal the released
ones, and the outline is the same. The abstract differs only in its
obstructions, on M2 to M7 and the threshold layers, where the new cells and
wires lie. No M7 obstruction enters the reserve, and the distance from each
edge to the nearest obstruction is unchanged, but for M2 at the south edge of
the 1.15 GHz grade, which comes to 0.072 um from 0.144 um.

11.2 Timing Views
-----------------

The Liberty views were compared with the released ones at the port operating
point of section 5.2 (15 ps input transition, 6 fF load, the clocks at their
own driver's transition), each table interpolated at the same point. Pin
capacitance moves by at most 0.25 fF (ring outputs), and the clock tree paths
to the clock pins by at most 0.6 ps. The following table gives the arcs that
move by more than 2 ps at SS.

====================  ==================  ===========  ===========
Arc                   Pin                 Release 1.0  1.15 GHz
                                          (ps)         grade (ps)
====================  ==================  ===========  ===========
clock to output,      ``stub_ready``      +11.1        +6.1
late
clock to output,      ``seed_ready``      +12.4        +8.3
late
clock to output,      ``track_valid``     +12.9        +6.6
late
setup                 ``ring_out_ready``  -34.6        -51.0
hold                  ``ring_out_ready``  +7.0         +20.8
clock to output       other ring pins     -2.9 to      -2.6 to
                                          +6.2         +6.3
setup and hold        ``scan_in[2]``      under 2      -4.9 and
                                                       +4.4
====================  ==================  ===========  ===========

The three ready and valid outputs are gated by the core's reset synchronizer,
whose last flop now also drives one buffer for the new logic, so their late
arcs are slower. The early arcs, which the top's hold depends on, move by
under 0.4 ps. The logic behind ``ring_out_ready`` was replaced by the change,
so its setup falls and its hold rises. On the grade a top must now give that
pin 9.1 ps of hold at SS where the released view asked for none. The ring's
4 ns budget leaves the ring pins far from their limits. ``clk_ring``'s
minimum period in the views rises from about 0.92 ns to 1.15 ns, against its
10 ns. Every other pin moves by under 2 ps.

The following table gives the changed blocks' trees, measured as in section
5.1. The new flops join the released trees, so every mean is 0.1 ps above
that of the released block and every skew is within 0.5 ps of it (sections
5.1 and 10.1).

================================  ===========  ===========  ===========  ===========
Figure                            Release 1.0  Release 1.0  1.15 GHz     1.15 GHz
                                  SS           FF           grade SS     grade FF
================================  ===========  ===========  ===========  ===========
``clk_core`` registers            10,083       10,083       10,083       10,083
``clk_core`` mean insertion (ps)  204.5        122.1        214.4        126.1
``clk_core`` skew (ps)            28.8         23.0         29.4         24.7
``clk_ring`` registers            499          499          499          499
``clk_ring`` mean insertion (ps)  108.0        66.1         107.3        64.8
``clk_ring`` skew (ps)            20.5         15.9         7.8          7.1
================================  ===========  ===========  ===========  ===========

11.3 Power and IR Drop
----------------------

The sign-off's power on the workload, with ``MIN_HITS`` at its reset value,
is 44.85 mW for release 1.0's changed block and 47.89 mW for the grade's,
0.02 mW above each released block (run 37). The static drop is unchanged at
the reported precision, 1.35% on release 1.0's block and 1.44% on the
grade's, so the budgets of sections 4 and 10.3 hold for the changed blocks.
The figures are estimates as in section 8.

12 Release 1.3: Two-Slot Derivative
===================================

The derivative ``lapidary_tf_wide`` is a block of its own, with the function,
ports, clocks, port budgets, pin edges and pin order of release 1.0 but a
larger outline (the specification, section 13). Its views are built by
``make signoff-level LEVEL=lapidary_tf_wide`` in ``build/flow_wide/handoff/``
under the same names as release 1.0's, so a top takes one or the other. The
figures below come from the sign-off of run 48, whose layout is run 47's.

12.1 Outline, Pins and Reserve
------------------------------

The following table gives the outline, fixed at the derivative's RTL freeze.

==================  ======================  ===========
Item                Size (um)               Area (um2)
==================  ======================  ===========
die                 179.388 x 120.150       21,553.5
core                177.228 x 117.990       20,911.1
core margin         1.08 on every side      -
rows                437 of 0.27 um          -
sites               3,282 of 0.054 um       -
==================  ======================  ===========

The pins keep release 1.0's edges, layers, shapes and order, spread over the
longer edges. The west edge runs from ``stub_valid`` at y = 116.172 um to
``seed_ready`` at 3.996 um, the east edge from ``track_valid`` at 116.172 um
to ``track_ready`` at 3.996 um, and the south edge from ``ring_in_valid`` at
x = 3.996 um to ``scan_out[6]`` at 169.356 um. ``clk_core`` enters at
x = 112.236 um and ``clk_ring`` at 55.116 um. A top that changes from
release 1.0 to the derivative must therefore route to new pin positions,
although the order along each edge is the same.

The M7 reserve is one north-south band from x = 119.536 um to the east edge,
59.852 um wide, holding 935 of the block's 2,803 vertical M7 tracks. The
block places no signal wire on M7 inside it, and the abstract leaves it open
(the layout target check and the view check of run 47).

12.2 Supply
-----------

The top connects VDD and VSS only at the M9 supply pins, 1.6 um wide and
running from y = 1.071 to 119.079 um: VSS at x = 5.08 + 21.6k (nine pins) and
VDD at x = 7.68 + 21.6k (eight pins), with the M8 mesh at release 1.0's
pitch inside the outline. The sign-off's static drop at the workload, with
ideal supplies at every pin shape, is 8.76 mV (1.25%) on VSS and 8.51 mV
(1.22%) on VDD of 0.70 V, both at the window table. The top may therefore
lose at most 1.75% (12.2 mV) on VSS and 1.78% (12.5 mV) on VDD up to the pins
of each copy, with every pin shape fed. The layout flow's own estimate reads
up to 3.16% on VSS under the M7 reserve. It is a screen at SS with the
timer's default activity, as for release 1.0 (section 4), but a top whose
traffic keeps the lanes much busier than the workload should allow for more
drop in the east third.

The workload's power at TT and 941 ps is 46.62 mW, 37.03 mW of it in the
nine macros at the specification's 1.2 mW for each hit memory and 0.5 mW for
the table, and 1.29 mW of leakage. Eight copies draw about 373 mW.

12.3 Clocks and Timing Views
----------------------------

The following table gives the derivative's trees beside release 1.0's,
measured as in section 5.1, and those of the ``MIN_HITS`` change on the
derivative (``lapidary_tf_wide_min_hits``, section 13).

==========================  ======  ========  ========  ========  ========  ==============
Level                       Corner  clk_core  clk_core  clk_ring  clk_ring  clk_core port
                                    mean      skew      mean      skew      registers off
                                    (ps)      (ps)      (ps)      (ps)      the mean (ps)
==========================  ======  ========  ========  ========  ========  ==============
Release 1.0                 SS      204.4     28.8      107.9     20.0      -10.5 to +7.4
Release 1.0                 FF      122.0     23.0      66.0      15.6      -5.3 to +4.0
Derivative                  SS      230.6     26.4      112.5     9.3       -4.2 to +11.0
Derivative                  FF      136.4     19.1      69.5      8.4       -3.9 to +8.0
Derivative with MIN_HITS    SS      231.1     33.6      114.2     9.6       -3.5 to +18.1
Derivative with MIN_HITS    FF      136.7     22.4      70.4      7.8       -3.6 to +10.5
==========================  ======  ========  ========  ========  ========  ==============

A top balances its clock to the derivative's pins 26.2 ps earlier at SS and
14.4 ps earlier at FF than to release 1.0's. The Liberty views at SS and FF
carry the clock tree paths, and the view check of run 47 matched every port's
setup and hold arcs to the routed block within 2 ps. The worst hold at FF is +8.2 ps, at a ring input,
and the worst output hold +40.2 ps, at a ring output.

13 Release 1.4: MIN_HITS and Spare Cells on the Derivative
==========================================================

Release 1.4 is the block that meets every target with ``MIN_HITS``: the
derivative of section 12, which completes ten full-window seeds an event,
with the register of section 11 and 40 clusters of spare cells, made as an
ECO on the derivative's routed database (the specification, section 14).
Its views are built by ``make signoff-level LEVEL=lapidary_tf_wide_min_hits``
in ``build/eco/min_hits_wide/lapidary_tf_wide/handoff/`` under the same names
as the derivative's, with one more file, ``lapidary_tf.spares.txt``. After
the core reset ``MIN_HITS`` is 2, so the block behaves as the derivative
until the ring writes the register. The figures below come from the sign-off
of run 52, whose layout run 53, the clean sign-off of release 1.4 (commit
951b2ab), rebuilt byte for byte.

13.1 Pins, Abstract and Constraints
-----------------------------------

The outline, the pin order file and every ``PIN`` section of the abstract
equal the derivative's, so a top that takes the derivative takes release
1.4 without moving a wire at the pins. The abstract differs in its
obstructions, where the new cells, the spares and their wires lie, and none
enters the M7 reserve. The hand-off constraints set the ring budgets
against the ``clk_ring`` register whose arrival is nearest the mean, which
is now the spare flop ``spare_c3r0_flop0`` in the ring node's area. Its
clock pin stays where it is if a later change uses the flop.

13.2 Spare Cells
----------------

The spare-cell list gives one line a cell: its name
(``spare_<cluster>_<cell>``), master, lower-left corner in um, orientation,
cluster, and the net on its clock pin (flops) or its tie net (gates and tie
cells). A later change in metal alone takes gates and flops from the cluster
nearest its logic. The following table gives the set.

=====================  ========================================================
Item                   Value
=====================  ========================================================
clusters               40: one on each of 32 tiles of a 7 x 5 grid (25.3 x
                       23.6 um) with free rows, one in each lane's field
cells a cluster        2 ``SDFHx1``, 2 ``XOR2x1``, 3 ``AOI22x1``, 3
                       ``OAI22x1``, 6 ``NAND2x1``, 6 ``NOR2x1``, 2 ``BUFx2``,
                       6 ``INVx1`` and 4 ``TIELOx1``, all LVT
total                  1,360 cells, 143.5 um2
reach                  every row point outside the bank channels within
                       18.1 um of a cluster
gate inputs            tied low, outputs without a net
flops                  D tied low, clocked from an ungated leaf (27 of
                       ``clk_core``, 3 of ``clk_ring``), at the tails of the
                       scan chains
=====================  ========================================================

The scan order file lists the spare flops in their chain positions, so a
top's scan flow sees them.

13.3 Timing Views, Power and IR Drop
------------------------------------

The view check of run 52 matched every port's setup and hold arcs in the
Liberty views at SS and FF to the routed block within 0.81 ps. The block's
trees are in the table of section 12.3. The spare flops load 30 leaves with
two to four pins each, so the ``clk_core`` skew at SS rises from 26.4 to
33.6 ps and its mean by 0.5 ps, and the port registers lie 18.1 ps at most
from the mean, within the sign-off's 47.1 ps. A top balances its clock to
release 1.4's pins 0.5 ps earlier at SS than to the derivative's.

The sign-off's power at the workload, with ``MIN_HITS`` at its reset value,
is 46.80 mW, 0.18 mW above the derivative, and the static drop is 8.76 mV
(1.25%) on VSS, as for the derivative, so the budgets of section 12.2 hold.
The SRAM figures, and so the total and the drop, are estimates as in
section 8.

14 Release 1.5: Z Acceptance of 320 in Metal Alone
==================================================

Release 1.5 is the block that meets every target with the narrower z
acceptance: release 1.4 with ``ZWIN`` at 320, changed in the metal and via
layers alone with release 1.4's spare cells (the specification, section
15). Its views are built by ``make signoff-level
LEVEL=lapidary_tf_wide_min_hits_zwin`` in
``build/eco/zwin/lapidary_tf_wide/handoff/`` under release 1.4's names. The
figures below come from the sign-off of run 58, whose layout the empty-folder
build and run 59, the clean sign-off of release 1.5, rebuilt byte for byte.

14.1 What a Top Swaps
---------------------

Every cell of release 1.4 stands where it stood, fill included, and the
sign-off's comparison with release 1.4's final layout finds no change in
ports, pins, pin order, outline, placement, clock tree or base layers. A top
that holds release 1.4's base layers therefore takes release 1.5 with new
metal and via masks alone. The following table gives the views.

========================  ====================================================
View                      Change from release 1.4
========================  ====================================================
GDS                       metal and via layers of 455 nets (M2 to M7, V1 to
                          V6); base layers equal
LEF                       every ``PIN`` section equal; obstructions differ
pin order                 equal
netlist, SPEF             the 16 tests on spare cells, 455 nets changed
Liberty at SS and FF      new arcs from the changed timing; view check within
                          0.81 ps of the routed block
SDC                       ``clk_ring`` reference register changed (section
                          14.2)
spare-cell list           a column that marks each spare free or with the
                          test that took it
========================  ====================================================

14.2 Constraints
----------------

The hand-off constraints count each port budget from the register whose
clock arrival is nearest the mean. Release 1.4's take the spare flop
``spare_c3r0_flop0`` for ``clk_ring``, which a later metal change could
take. Release 1.5's constraints name the nearest functional register
instead, by the same rule. The following table gives the reference of each
level.

========================  ====================================  ====================================================
Level                     ``clk_core``                          ``clk_ring``
========================  ====================================  ====================================================
release 1.4               ``u_seed_queue.port_data[12]``        ``spare_c3r0_flop0``
release 1.5               ``u_seed_queue.port_data[12]``        ``u_ring_node.u_write_fifo.u_sync_read_gray.stage1[0]``
========================  ====================================  ====================================================

The ``clk_ring`` reference of release 1.5 is the first stage of a pointer
synchronizer, whose clock pin serves as a reference like any other. Release
1.4's views stay as released.

14.3 Spare Cells
----------------

The change takes 215 spares: thirteen gates in each of 16 clusters and seven
buffers. The spare-cell list marks them with their test (``lane1.slot1``,
for example). 905 spare gates, all 80 spare flops and every tie cell stay
free, and the specification, section 15.3, gives the free spares of every
cluster. A later change takes only spares that the list marks free.

14.4 Timing, Power and IR Drop
------------------------------

Setup at SS is +35.7 ps (+39.4 ps in release 1.4), on a metric path of lane
1 that reads a tapped dz bit, and hold at FF is +8.3 ps as before. The
``clk_core`` tree is unchanged, so its mean insertion at SS (231.1 ps) and
the port registers' offsets stay within 0.3 ps of release 1.4's. The power
at the workload is 46.81 mW, 0.01 mW above release 1.4, and the static drop
is 8.76 mV (1.25%) on VSS, as before. The SRAM figures, and so the total and
the drop, are estimates as in section 8.
