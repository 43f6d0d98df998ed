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
The block that a top takes is release 1.5, the sign-off level
``lapidary_tf_wide_min_hits_zwin`` of commit 5d9f6ac, whose top module is
``lapidary_tf``. It is one flat level on ASAP7 with 53,247 placed cells,
1,360 of them spare cells, and nine SRAM macros, eight ``fakeram7_128x64``
hit memories that return two slots a read and one ``fakeram7_64x28`` window
table. ``clk_core`` runs at 941 ps (1.0625 GHz) at SS, 0.63 V and 100 C, and
the register ring's ``clk_ring`` at 10 ns, asynchronous to it.

Release 1.5 is the two-slot derivative, which completes ten full-window seeds
an event when events come back to back, with the ring register ``MIN_HITS``
and with the lanes' z acceptance narrowed from 384 to 320 z units (the
specification, sections 13 to 15). It is the block that meets every target
with the narrower window. The z change was made in the metal and via layers
alone, on spare cells that release 1.4 placed. Release 1.5 therefore keeps
release 1.4's outline, pins, pin order, placement, clock tree and base layers,
and release 1.4 keeps the outline and pins of the derivative. A top that holds
release 1.4's base layers takes release 1.5 with new metal and via masks
(section 10.2). The function of each port, the transfers and the register map
are given in the interface description and are not repeated here.

The block is delivered as a hard macro with a GDS, an abstract LEF, Liberty
views at SS and FF, a netlist, parasitics, constraints, the pin order, the
scan order and the spare-cell list (section 10). Release 1.5 was signed off
in run 58. Run 59, ``make signoff`` from a clean checkout of 5d9f6ac, rebuilt
its layout and views byte for byte and signed them off again, and run 60,
the sign-off's release run on that layout, passed with nothing open (the Z
Acceptance of 320 in Metal record). Figures that name run 58 are the
sign-off's. Run 61 rebuilt the layout and hand-off views of every level from
a clean checkout of 5d9f6ac without the sign-off, and figures that name run
61's layout were measured on its files with the project's check scripts and
the layout tool. Where run 58 recorded a figure of the layout target check,
run 61 gives the same. Other figures come from the layout
settings or from the run that their sentence names.

The following table lists the levels that the repository builds. Sections 11
to 15 give what differs in each of the older levels.

==================================  =======  =======  =============================================  =======
Level                               Release  Commit   Build folder                                   Section
==================================  =======  =======  =============================================  =======
``lapidary_tf``                     1.0      fcf019b  ``build/flow/``                                11
``lapidary_tf_1150``                1.1      5003b10  ``build/flow_1150/``                           12
``lapidary_tf_min_hits``            1.2      0ea17bc  ``build/eco/min_hits/lapidary_tf/``            13
``lapidary_tf_1150_min_hits``       1.2      0ea17bc  ``build/eco/min_hits/lapidary_tf_1150/``       13
``lapidary_tf_wide``                1.3      fc076ab  ``build/flow_wide/``                           14
``lapidary_tf_wide_min_hits``       1.4      951b2ab  ``build/eco/min_hits_wide/lapidary_tf_wide/``  15
``lapidary_tf_wide_min_hits_zwin``  1.5      5d9f6ac  ``build/eco/zwin/lapidary_tf_wide/``           1 to 10
==================================  =======  =======  =============================================  =======

2 Outline and Pins
==================

2.1 Outline
-----------

The outline was fixed at the derivative's RTL freeze in run 47 (the
specification, section 13.6), and the sign-off's comparisons of runs 52 and
58 found it unchanged in releases 1.4 and 1.5. The origin is the south-west
corner, and the edges named in this section are those of orientation R0. The
following table gives the outline.

==================  ======================  ===========
Item                Size (um)               Area (um2)
==================  ======================  ===========
die                 179.388 x 120.150       21,553.5
core                177.228 x 117.990       20,911.1
core margin         1.08 on every side      -
rows                437 of 0.27 um          -
sites               3,282 of 0.054 um       -
==================  ======================  ===========

The core holds four regions from west to east. The following table gives
them (the specification, section 13.6).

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

2.2 Pin Order
-------------

Every signal pin is a rectangle of 0.024 by 0.084 um on the die edge, centred
on a routing track. The sides carry their pins on M4 and the south edge on
M5. The north edge has no pin. The following table gives the pins of each
edge in order, from the pin order file of run 61's layout, which equals the
derivative's. It gives the centre of the first and the last bit along the
edge, west and east from north to south and south from west to east. Buses
run from bit 0 at the first position to their top bit at the last.

======  ==================================  =====  =====================
Edge    Ports                               Layer  Position (um)
======  ==================================  =====  =====================
west    ``stub_valid``                      M4     y 116.172
west    ``stub_data[63:0]``                 M4     y 115.212 to 56.316
west    ``stub_keep[1:0]``                  M4     y 55.404 to 54.444
west    ``stub_last``, ``stub_ready``       M4     y 53.532 to 52.620
west    ``seed_valid``                      M4     y 51.660
west    ``seed_data[47:0]``                 M4     y 50.748 to 6.780
west    ``seed_keep``, ``seed_last``,       M4     y 5.868 to 3.996
        ``seed_ready``
east    ``track_valid``                     M4     y 116.172
east    ``track_data[95:0]``                M4     y 115.020 to 7.404
east    ``track_keep``, ``track_last``,     M4     y 6.252 to 3.996
        ``track_ready``
south   ``ring_in_valid``                   M5     x 3.996
south   ``ring_in_data[47:0]``              M5     x 4.476 to 25.836
south   ``ring_in_ready``,                  M5     x 26.316 to 26.748
        ``ring_out_valid``
south   ``ring_out_data[47:0]``             M5     x 27.228 to 48.636
south   ``ring_out_ready``                  M5     x 49.068
south   ``clk_ring``, ``rst_ring_n``,       M5     x 55.116 to 73.164
        ``scan_in[7]``, ``scan_out[7]``
south   ``rst_core_n``, ``scan_en``         M5     x 79.164 to 85.164
south   ``scan_in[0]``, ``scan_out[0]``,    M5     x 91.164 to 109.212
        ``scan_in[1]``, ``scan_out[1]``
south   ``clk_core``                        M5     x 112.236
south   ``scan_in[2]`` to ``scan_out[6]``,  M5     x 115.260 to 169.356
        in pairs by chain
======  ==================================  =====  =====================

The west edge holds 121 pins, the east edge 100 and the south edge 121. Pins
of the west edge stand 0.912 to 0.960 um apart and those of the east edge
1.104 to 1.152 um, those of the ring buses 0.432 to 0.480 um, and the single
pins of the south edge east of the ring about 6.0 um, with 3.0 um on each
side of ``clk_core``. The pin order file lists every bit with its edge, layer
and centre. The project's pin order check holds the abstract to release
1.0's order of ports along each edge, with each port's edge and layer, and it
passed in runs 58 and 59.

2.3 Spacing between Copies
--------------------------

The abstract of run 61's layout obstructs 79 to 94% of the outline on each of
M1 to M6 and on M8, and 54% of M7 west of the reserve. The top should
therefore cross the block only in the M7 reserve (section 3) and on M9
between the supply pins (section 4). The following table gives, for each
edge, the pins and the shapes of the block nearest to it in that abstract.
Release 1.4's abstract of run 61 gives the same distances.

======  ==========  ========================================================
Edge    Pins        Nearest shapes of the block
======  ==========  ========================================================
north   none        M3 at 0.505 um, M2 and M4 to M7 within 0.81 um, M8 at
                    1.27 um, M9 supply pins at 1.071 um
south   121 on M5   M5 pins at the edge, M2 to M4, M6 and M7 within
                    0.064 um, M8 at 1.28 um, M9 supply pins at 1.071 um
west    121 on M4   M4 pins at the edge, M2, M3, M5 and M6 within 0.048 um,
                    M7 at 1.216 um, M8 and M9 at 4.28 um
east    100 on M4   M4 pins at the edge, M2 and M3 within 0.054 um, M5 and
                    M6 within 1.28 um, M8 at 1.08 um, an M9 supply pin at
                    0.708 um
======  ==========  ========================================================

Cell rows, wells and implants stay 1.08 um inside every edge. Apart from the
pins, an M4 strip 0.084 um deep along the west pin column and M5 obstructions
at the south pins (a strip 0.037 um deep along the ring pins and up to
0.469 um deep over the single pins), the shapes of the block keep at least
0.031 um from every edge. Each layer's nearest shape
stands farther out than that layer's minimum spacing in the ASAP7 technology
LEF (18 nm on M2 and M3, 24 nm on M4 and M5, 32 nm on M6 and M7). A
neighbour may therefore abut the north edge with no space between the
outlines. The last VSS pin stands 0.708 um inside the east edge, less than
the 1.0 um that the LEF asks between M8 and M9 wires over 1 um wide, so a
neighbour's wide M8 and M9 must keep 0.292 um from the east outline. The east
channel below gives more than that.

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
band over the east third of the block (the specification, sections 9 and
13.6). The band runs from x = 119.536 um to the east edge and over the full
height, 59.852 um wide. The floorplan counts the M7 track grid, 2,803
vertical tracks at the 0.064 um pitch of the ASAP7 technology LEF with the
first at x = 0.016 um, and reserves the last third, rounded up, for the band.
The band therefore holds 935 tracks, x = 119.568 to 179.344 um, and the
block keeps 1,868. The band was fixed with the outline in run 47.

The block never routes in the band, and the layout target check found no
signal wire on M7 inside it in run 58 and on run 61's layout. The floorplan
places an M7 obstruction over the band, and the power grid ends its M7 straps
west of it, the last centred at x = 118.736 um. The hand-off removes that
obstruction before it writes the abstract, and stops with an error if any M7
obstruction of the LEF reaches east of x = 119.536 um. In run 61 it reported
the band clear, and the nearest M7 obstruction of the LEF ends at
x = 119.456 um. The view check of run 61 found no M7 pin shape in the band
either.

The LEF obstructs 83% of M6 and 75% of M8 within the band, so the bus is
best kept on M7 over the whole height, entering and leaving the band at the
north and south edges. The band lies over the lane field and the east strip,
whose supply comes over M6 under the band.

4 Supply and IR Drop
====================

The top connects VDD and VSS to the block only at the M9 supply pins. The
block has no supply ring. The following table gives the upper grid as the
LEF and the routed DEF of run 61's layout draw it. Widths, spacings and
pitches are in um, the pitch and the strap count are those of one rail, and
k counts the straps of a rail from 0.

=====  ==========  =====  =======  =====  ======  ===========================
Layer  Direction   Width  Spacing  Pitch  Straps  Centres (um)
=====  ==========  =====  =======  =====  ======  ===========================
M9     vertical    1.6    1.0      21.6   9 VSS,  VSS x = 5.08 + 21.6k,
                                          8 VDD   VDD x = 7.68 + 21.6k,
                                                  from y 1.071 to 119.079
M8     horizontal  1.6    1.0      5.4    22      VSS y = 2.08 + 5.4k from
                                                  x 4.28 to 178.308,
                                                  VDD y = 4.68 + 5.4k from
                                                  x 6.88 to 159.68
=====  ==========  =====  =======  =====  ======  ===========================

Only the M9 straps are pins. The M8 mesh lies inside the outline and is
obstructed in the LEF. Below it the grid has M7 straps west of the reserve,
M6 and M5 straps, with M5 also over the macros to reach their M4 supply pins,
and the M1 and M2 rails.

The top can meet the pins with M9 straps of its own on the same positions,
which a column of copies shares, or from above through V9. Between the pin
pairs M9 is free over 17.4 um of every 21.6 um.

The sign-off's static drop of the block at the workload is analysed at
0.70 V with ideal supplies at every pin shape of each rail, and with the
power of section 8. In run 58 the worst rail was VSS with 8.76 mV (1.25%), as
in release 1.4 (run 52) and in the derivative (run 48). The derivative's VDD
drop was 8.51 mV (1.22%), and both its rails had their worst point at the
window table. The drop of the grid of the top up to the M9 pins adds to that
of the block, and the two levels share the limit of 3% per rail. The top may
therefore lose at most 1.75% (12.2 mV) on each rail up to the pins of each
copy. The figure of the block holds only while every one of its M9 pin shapes
is fed, so the top must connect all seventeen.

A top should budget the sign-off's drop, which is the figure that the limit
is checked against. It rests on the workload's activity, at which the SRAMs
draw most of the current (section 8). The layout flow's own estimate on run
61's layout reads 20.3 mV on VSS and 19.2 mV on VDD (3.22% and 3.04% of
0.63 V) at clock buffers where the lane field meets the east strip, under
the reserve, and at most 6.2 mV west of the band. It is a screen at SS with
the timer's default activity and the SRAMs at their fixed power only, which
puts more of the power into the logic than the workload does (the Power Split
record, section 5). A top whose traffic keeps the lanes much busier than the
workload should allow for more drop in the east third.

5 Clocks and Port Budgets
=========================

5.1 Clock Trees
---------------

Both clocks enter on M5 pins of the south edge, ``clk_core`` at
x = 112.236 um below the memory field east of the bank column and
``clk_ring`` at x = 55.116 um just east of the ring ports. Each pin feeds a
tree of its own inside the block, and the SRAM clock pins hang on the
``clk_core`` tree beside the registers. The tree is release 1.4's, which the
z change left untouched (run 58).

The insertion delay of a register is the rise arrival at its clock pin,
counted from the clock pin of the block and taken midway between the early
and the late arrival with the sign-off's 5% derates in place. Every
rising-edge register of the clock is a sink. Clock gates belong to the tree
and are not sinks, and the SRAM clock pins are counted apart. The mean
insertion delay is the mean over the registers, which is the arrival that the
port budgets count from, and the skew is the latest arrival less the
earliest. Both are taken at SS and at FF on the level's final SPEF, the one
handed off with the views, with the clock pin driven by the constraints'
driving cell (``BUFx4_ASAP7_75t_L``), and they grow with the transition at
the pin. Port registers take a data input or drive a data output, scan ports
included, and are given by their distance from the mean. The layout target
check (``make check-targets``) prints these figures for each clock and
corner, and every table of clock trees in these notes is its output on the
final layout that the table names.

The following table gives the trees of run 61's layout. The registers
include the 80 spare flops, 74 on ``clk_core`` and 6 on ``clk_ring``, and the
port registers are 247 on ``clk_core`` and 158 on ``clk_ring``.

================================  =============  =============  =============  =============
Figure                            clk_core SS    clk_core FF    clk_ring SS    clk_ring FF
================================  =============  =============  =============  =============
registers                         14,065         14,065         505            505
mean insertion delay (ps)         231.1          136.7          114.2          70.4
range at the registers (ps)       216.2-250.0    126.6-149.0    110.4-120.0    66.7-74.5
skew (ps)                         33.8           22.5           9.6            7.8
SRAM clock pins, mean (ps)        241.3          138.8          -              -
port registers off the mean (ps)  -3.5 to +18.4  -3.6 to +10.6  -3.8 to +5.8   -3.7 to +2.7
================================  =============  =============  =============  =============

Run 58's record gives the same means and skews. Against release 1.4's layout
of run 61 the means agree to 0.1 ps, the skews move by at most 0.2 ps and the
port registers by at most 0.3 ps, with the load of the new wires near the
leaves. The sign-off of run 58, which extracts its own parasitics, puts the
``clk_core`` mean 1.8 ps lower at SS (229.3 ps, skew 32.5 ps). It holds the
port registers within 5% of the period or 30 ps of the mean, whichever is
larger (47.1 ps on ``clk_core``), and its own clock check put them within
17.7 ps.

The trees inside the block are complete, and the top balances only to the
clock pins. Every port budget counts from the mean clock arrival at the
registers of the block, so the clock of the top must reach the ``clk_core``
pin of a copy earlier than the registers of the top on the stub, seed and
track paths by the mean insertion delay, and likewise for ``clk_ring`` on the
ring. That delay falls from 231.1 ps at SS to 136.7 ps at FF on ``clk_core``
and from 114.2 to 70.4 ps on ``clk_ring``, so the balance must hold at both
corners. The Liberty views give each clock pin a minimum and a maximum clock
tree path, which are not this mean, so a tree builder of the top must be
given the mean as the pins' insertion delay.

5.2 Port Budgets and Reference Registers
----------------------------------------

The setup budgets of every port are those of the interface description,
section 1, counted from the mean clock arrival at the registers, and the
minimum delay of every input and output is 0. Every input is driven by a
``BUFx4_ASAP7_75t_L`` and every output loaded with 6 fF. The following table
gives the budgets that the hand-off constraints of run 61's layout set. They
equal release 1.0's port for port.

==================  ============  ===============  =============
Ports               Clock         Budget outside   Minimum delay
                                  (ps)             (ps)
==================  ============  ===============  =============
``stub_*``          ``clk_core``  470              0
``seed_*``          ``clk_core``  375              0
``track_*``         ``clk_core``  425              0
``ring_*``          ``clk_ring``  4,000            0
scan chains 0 to 6  ``clk_core``  376.4            0
scan chain 7        ``clk_ring``  4,000            0
==================  ============  ===============  =============

The scan ports keep the shift mode's 40% of the period in the functional
constraints too, so that they stay timed in that mode. The constraints time
setup with 28 ps of clock uncertainty and hold with 8 ps, and derate cells
and wires by 5% early and late and the SRAM macros by 10%. The paths between
``clk_core`` and ``clk_ring`` are bounded at 941 ps without clock latency and
have no hold check, and the resets are bounded as section 6.1 gives.

The hand-off constraints count the budgets of each clock from the clock pin
of one register, which the hand-off takes as the functional register nearest
the mean arrival when the constraints are read, before the routed parasitics.
On the hand-off parasitics the references therefore lie a few picoseconds
from the mean, as the table below gives, and other registers lie nearer. A
spare flop is never the reference, so a later metal
change that takes spare flops leaves the references in place. The following
table gives each reference and its midway arrival against the register mean
of section 5.1 on run 61's layout.

============  ==========================================================  ========  ========
Clock         Reference register                                          SS (ps)   FF (ps)
============  ==========================================================  ========  ========
``clk_core``  ``u_seed_queue.port_data[12]``                              -1.8      -2.8
``clk_ring``  ``u_ring_node.u_write_fifo.u_sync_read_gray.stage1[0]``     +4.8      +1.7
============  ==========================================================  ========  ========

The ``clk_ring`` reference is the first stage of a pointer synchronizer,
whose clock pin serves as a reference like any other.

5.3 Hold at the Pins
--------------------

The following table gives the worst hold slack of each interface at FF on
run 61's layout. The layout tool timed it on the hand-off parasitics with
the hand-off constraints, and the 8 ps hold uncertainty is inside every
figure. An output's slack counts from the early arrival of the reference
register, as the sign-off's timer takes it.

=========  ===============  =====================  ================  ======================
Interface  Inputs (ps)      Worst input            Outputs (ps)      Worst output
=========  ===============  =====================  ================  ======================
stub       +22.0            ``stub_data[6]``       +63.8             ``stub_ready``
seed       +7.7             ``seed_data[21]``      +140.9            ``seed_ready``
track      +16.4            ``track_ready``        +46.8             ``track_data[48]``
ring       +10.4            ``ring_in_data[9]``    +39.3             ``ring_out_data[37]``
scan       +20.2            ``scan_in[3]``         +52.0             ``scan_out[6]``
=========  ===============  =====================  ================  ======================

An input may therefore change at FF as early as its slack before the
reference's arrival, and no earlier, so the minimum input delay that the top
delivers must not fall below the negative of the input slack. That is
-22.0 ps on the stub inputs, -7.7 ps on the seed inputs, -16.4 ps on
``track_ready``, -10.4 ps on the ring inputs and -20.2 ps on ``scan_in``.
Each output stays valid after the reference's arrival and its 8 ps
uncertainty for at least its output slack, which is the most hold that a
receiving register of the top may ask. Between two copies on the ring the
sender's 39.3 ps and the receiver's 10.4 ps leave 49.7 ps, plus the delay of
the wire between them, by which the top's ``clk_ring`` may reach the
receiving copy later than the sending one at FF. A timer that takes the
reference's late arrival less the reconvergence credit reads the outputs
9.8 to 16.4 ps lower, so a top timed that way sees lower output figures.

The sign-off extracts its own parasitics and picks its own reference
registers. On release 1.0's layout of run 61 the same measurement lies within
2.4 ps of that release's sign-off figures of run 17. The sign-off's worst
hold at FF in run 58 is +8.3 ps over the whole block, where the layout tool
reads the seed input above at +7.7 ps.

5.4 Sign-off Timing
-------------------

The following table gives the sign-off's timing of run 58 against its limits.

===============================  ===========  ===============================
Figure                           Run 58       Limit
===============================  ===========  ===============================
setup at SS, functional mode     +35.7 ps     0, with 28 ps uncertainty
setup at SS, shift mode          +751.5 ps    0
hold at FF                       +8.3 ps      0, with 8 ps uncertainty
hold at SS                       +15.0 ps     0
slew at SS                       317.6 ps     320 ps
===============================  ===========  ===============================

The worst setup path is a metric register of lane 1 that reads a tapped dz
bit, and the worst slew is at an unbuffered tap of lane 1's odd slot
(``spare_c4r3_nor2/A``).

The layout tool's extraction, which the hand-off SPEF carries, reads that
tap net at 340.5 ps at SS on run 61's layout, at the spare's pin and at two
registers of lane 1, 20.5 ps over the library's limit. A top that times the
block flat on the hand-off SPEF therefore sees this one net over the slew
limit. The sign-off's own extraction, against which the limit is checked,
reads it at 317.6 ps, and the specification, section 15.3, gives how the two
extractions and the placement estimate differ at the taps.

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
top may assert and release either reset without regard to the clock edges.
The release of ``rst_ring_n`` must also meet the clock rule of the interface
description, section 4. On run 61's layout the wire inside the block, with
the setup time of the synchronizer flops, takes 11.3 ps from ``rst_core_n``
and 28.0 ps from ``rst_ring_n`` at SS, without a driving cell, and the top
bounds its own reset wires at 941 ps less these.
The timing views carry no reset arc (section 10.1). The following table gives
what a reset of one domain alone does, as the specification gives it in
section 7.2 and the interface description in section 5.4.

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
``MIN_HITS``                returned to 2                     kept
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
(0x041). A core reset clears the read-back result, so a select performed
before it must be written again. The flit format, the hop count and the
register map are given in the interface description, section 5. Both resets
keep the table, so it is loaded once after power-up.

6.3 MIN_HITS Register
---------------------

The ring register ``MIN_HITS`` (address 0x043) sets the minimum inner hits of
a track to 2, 3 or 4, and a seed sends a track word only with at least that
many (the interface description, section 5.4). It holds 2 after the core
reset, so the block sends the tracks of a block without the register until
the ring writes it. A write of 2, 3 or 4 is answered with status 0 and
performed, or busy when the write FIFO is full, and any other value is
answered with status 3 and not performed. Each event is judged against the
value that the register holds when the event's search slot opens.

A read is answered from the ring-side copy. From a core reset's assertion
until 12 ``clk_ring`` cycles after its release it may return the value from
before the reset, and in the first 16 ``clk_ring`` cycles after a ring reset
it may return 0. A write answered within about a ring cycle before a ring
reset can be lost, as a table write can, and no run covers that window.

7 Scan
======

The block has full scan with mux-D scan flops in eight chains. Chain k runs
from ``scan_in[k]`` to ``scan_out[k]``, and every pin of the chains is on the
south edge (section 2.2). The chains are release 1.4's. The following table
gives them as the scan order file of run 61's layout lists them, and whether
each ``scan_out`` returns the bits as shifted in or inverted, as the scan
check's trace of run 61's hand-off netlist found.

=====  ============  =====  ============
Chain  Clock         Flops  ``scan_out``
=====  ============  =====  ============
0      ``clk_core``  2006   true
1      ``clk_core``  2007   inverted
2      ``clk_core``  2007   inverted
3      ``clk_core``  2006   true
4      ``clk_core``  2007   inverted
5      ``clk_core``  2007   inverted
6      ``clk_core``  2007   inverted
7      ``clk_ring``  493    inverted
=====  ============  =====  ============

The chains hold 14,540 flops. The 80 spare flops stand at the tails of their
clock's chains, and the scan order file lists them in their chain positions,
so a top's scan flow sees them. The scan check of runs 58 and 59 shifted
through all eight chains and returned every bit as expected. The 30 flops of
the reset synchronizers stay out of the chains, and no chain mixes clocks, so
no lockup latch is needed. ``scan_en`` high selects the scan input of every
scan flop and opens every clock gate. It must be held low in functional
operation, and every functional view assumes it low.

The tester shifts both clocks at 200 MHz. The shift constraints give every
port 40% of the 5 ns period, counted from the mean clock arrival at the
registers, and time the same 5% derates and uncertainties as the functional
mode. ``scan_en`` carries that budget against each clock, so its tree to the
scan flops and clock gates is held to the shift period in both domains. The scan order file lists one flop a line, with its chain and its
instance name in the hand-off netlist, from ``scan_in`` to ``scan_out``.
Capture has not been simulated and no test patterns have been generated, so
the fault coverage is unknown.

8 Power
=======

The sign-off's power of run 58 on the workload, in the functional mode at
941 ps and TT with ``MIN_HITS`` at its reset value, was 46.81 mW. Eight
copies therefore draw about 374 mW. The split by part was recorded for the
derivative alone. The following table gives the three levels of the
derivative's outline, each from its own sign-off.

=======================================  ============  ============  ============
Figure (mW)                              Derivative,   Release 1.4,  Release 1.5,
                                         run 48        run 52        run 58
=======================================  ============  ============  ============
nine SRAM macros, with the fixed power   37.03         -             -
leakage                                  1.29          -             -
total                                    46.62         46.80         46.81
=======================================  ============  ============  ============

The cells of run 61's netlist, spares included, leak 1.26 mW at SS by the
state mean of their Liberty views. Every SRAM figure is an estimate. Their
Liberty part rests on the macros' typical-only views at the workload's
activity, and the sign-off adds the fixed power of the specification to each
macro (1.2 mW for each hit memory and 0.5 mW for the table). The total is
therefore an estimate, and so is the static drop of section 4, which rests on
the same power. The activity comes from a simulation without cell delays, so
glitch power is left out.

9 Spare Cells
=============

The block holds 40 clusters of spare cells, placed with release 1.4 so that
later changes can be made in the metal layers alone (the specification,
section 14.3), and release 1.5 took 215 of them for its z tests. The
following table gives the set, from the spare-cell list of run 61's layout.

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
free gates             inputs tied low, outputs without a net
flops                  D tied low, clocked from 30 ungated leaves (28 of
                       ``clk_core``, 2 of ``clk_ring``), at the tails of the
                       scan chains
taken by release 1.5   215: 13 gates in each of 16 clusters and 7 buffers
left free              905 gates, all 80 flops and all 160 tie cells
=====================  ========================================================

The spare-cell list gives one line a cell: its name
(``spare_<cluster>_<cell>``), master, lower-left corner in um, orientation,
cluster, use and a net. The use is ``free`` or the test that took the cell
(``lane1.slot1``, for example). The net is the clock net of a flop and the
tie net of a free gate or tie cell. A later change in metal alone takes only
spares that the list marks free, from the cluster nearest its logic. The
following table gives the free spares of each cluster, which the floorplan
check of runs 58 and 59 counted against the specification, section 15.3.

===============================  ====  ====  ====  =====  ====  ====  ====  ====
Clusters                         XOR2  AOI   OAI   NAND2  NOR2  BUF   INV   flop
===============================  ====  ====  ====  =====  ====  ====  ====  ====
24 with the whole set, lane1     2     3     3     6      6     2     6     2
and 23 of the grid
c3r4, c4r3, c4r4, c5r1, c5r4,    2     1     2     2      3     2     3     2
lane0, lane2, lane3, lane5,
lane6, lane7
c4r1, c5r2, lane4                2     1     2     2      3     1     3     2
c4r2, c5r3                       2     1     2     2      3     0     3     2
===============================  ====  ====  ====  =====  ====  ====  ====  ====

Lane 1's cluster and 23 grid clusters keep the whole set, so a later change
of the size of release 1.5's still finds a cluster within about 30 um of
every lane's dz cells.

10 Hand-off Views
=================

10.1 Views and Targets
----------------------

``make metal-gds LEVEL=lapidary_tf_wide_min_hits_zwin`` builds the GDS and
``make metal-handoff LEVEL=lapidary_tf_wide_min_hits_zwin`` every other view,
both from the final layout in ``build/eco/zwin/lapidary_tf_wide/``, and
``make signoff-level LEVEL=lapidary_tf_wide_min_hits_zwin`` runs both before
the sign-off. The targets build the derivative's and release 1.4's layouts
first where they are missing. The following table gives each view, its path
in ``build/eco/zwin/lapidary_tf_wide/``, the target that builds it, the
script that writes it and what it describes.

==================================  =================  ==========================  ==================================
Path                                Target             Written by                  Describes
==================================  =================  ==========================  ==================================
``final.gds``                       ``metal-gds``      ``flow/wide/gds.py``        the layout, the routed DEF merged
                                                                                   with the kit's cell layouts
``handoff/lapidary_tf.lef``         ``metal-handoff``  ``flow/wide/handoff.tcl``   outline, signal pins, M9 supply
                                                                                   pins and obstructions, the M7
                                                                                   reserve left open
``handoff/lapidary_tf_ss.lib``      ``metal-handoff``  ``flow/wide/views.tcl``     functional mode at SS, 0.63 V and
                                                                                   100 C
``handoff/lapidary_tf_ff.lib``      ``metal-handoff``  ``flow/wide/views.tcl``     functional mode at FF, 0.77 V and
                                                                                   0 C
``handoff/lapidary_tf.v``           ``metal-handoff``  ``flow/wide/handoff.tcl``   the routed netlist with its scan
                                                                                   flops, clock trees, repair buffers
                                                                                   and spare cells, without taps and
                                                                                   fillers
``handoff/lapidary_tf.spef``        ``metal-handoff``  ``flow/wide/handoff.tcl``   the layout tool's extraction of
                                                                                   the routed block, one set for both
                                                                                   corners
``handoff/lapidary_tf.sdc``         ``metal-handoff``  ``flow/wide/handoff.tcl``   functional mode, propagated
                                                                                   clocks, port budgets and
                                                                                   exceptions (section 5.2)
``handoff/views.sdc``               ``metal-handoff``  ``flow/wide/handoff.tcl``   the same without the driving
                                                                                   cells, with the resets as false
                                                                                   paths
``handoff/lapidary_tf.pins``        ``metal-handoff``  ``flow/wide/handoff.tcl``   every signal pin with its edge,
                                                                                   layer and centre
``handoff/scan_chains.txt``         ``metal-handoff``  ``flow/wide/handoff.tcl``   the scan order (section 7),
                                                                                   release 1.4's chain list
``handoff/lapidary_tf.spares.txt``  ``metal-handoff``  ``scripts/spare_list.tcl``  the spare cells and their use
                                                                                   (section 9)
==================================  =================  ==========================  ==================================

Each Liberty view is written from the routed block with its own corner alone
loaded, propagated clocks, the parasitics above and ``views.sdc``. The
driving cells of the constraints are left out, because their delay at SS
would enter every input arc of a view, so the input slew is an index of the
tables that the top's own driver selects. Each clock pin carries the tree's
insertion delay as minimum and maximum clock tree paths. The reset inputs and
``scan_en`` have no arcs. ``views.sdc`` makes the resets false paths, because
their bound ignores clock latency and a view could hold it only as a setup
arc shortened by the clock arrival at the synchronizer, and section 6.1 gives
their delay instead. The clock-to-output arcs carry no derate, while the
setup and hold arcs already include the 5% derate of the block, so the top
derates the output arcs as it does its own cells.

``make check-views``, which ``make signoff-level`` runs after the sign-off,
times each Liberty view against the routed block port by port and compares
the abstract with the block and the pin order (the Hand-off View Checks
record). It passed in runs 58 and 59. On the views of run 61 every data
port's setup and hold agreed within 0.81 ps at SS and 0.27 ps at FF, and the
abstract and the pin order agreed exactly. The block's outputs keep up to
18.9 ps of reconvergence credit at SS and 11.6 ps at FF against the reference
register, which a view cannot carry, so for the top the output arcs are that
much more pessimistic than the block.

10.2 What a Top Swaps from Release 1.4
--------------------------------------

Every cell of release 1.4 stands where it stood, fill included, and the
sign-off's comparison with release 1.4's final layout in run 58 found no
change in ports, pins, pin order, outline, placement, clock tree or base
layers. A top that holds release 1.4's base layers therefore takes release
1.5 with new metal and via masks alone. The following table gives the views
against release 1.4's, from run 58 and from the files of run 61.

========================  ====================================================
View                      Change from release 1.4
========================  ====================================================
GDS                       wires and vias of 455 changed nets on M2 to M7 and
                          V1 to V6, and rerouted wires of 13 neighbouring
                          nets, 468 nets in all, with base layers equal
LEF                       every ``PIN`` section equal, obstructions differing
                          on M2 to M7
pin order, scan order     equal
netlist, SPEF             the 16 tests on 208 spare gates, 7 taps on spare
                          buffers, 455 nets changed
Liberty at SS and FF      new arcs from the changed timing
SDC                       ``clk_ring`` reference moved from the spare flop
                          ``spare_c3r0_flop0`` to a functional register
                          (section 5.2)
spare-cell list           a column that marks each spare free or with the
                          test that took it
========================  ====================================================

Release 1.4's views stay as released.

10.3 What the Views Leave Out
-----------------------------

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

11 Release 1.0
==============

Release 1.0 is the level ``lapidary_tf`` of commit fcf019b. It has release
1.0's RTL, about 37,000 cells and eight ``fakeram7_256x32`` hit memories,
which return one slot a read, so it completes four full-window seeds an
event when events come back to back. It has no ``MIN_HITS`` register and no
spare cells, and accepts a candidate within 384 z units. Its port budgets,
resets, window table, scan structure and the kinds of its views are those of
sections 5.2, 6.1, 6.2, 7 and 10 without the register and the spare-cell
list, and this section gives what differs. Release 1.0 was signed off in run
18, ``make signoff`` from a clean checkout of the release commit (the Closure
and Release 1.0 record). Run 18 rebuilt the netlist, layout, GDS and views of
run 17 byte for byte, and the figures below were read from the reports of
run 17, so each figure that names run 17 holds for the release.

Since release 1.6 the four levels of release 1.0's outline (sections 11 to
13) carry the lookup-stop ECO of the specification, section 16: 24 gates
placed and routed on each released database, with every released cell, the
ports, pins, outline and clock trees kept. Their views therefore differ from
the released ones only by those gates and the nets that they touch, and the
release document, section 9, gives their sign-off figures.

11.1 Views
----------

``make gds`` and ``make handoff`` build the views from the final layout, and
``make signoff`` runs both before the sign-off. The GDS is written to
``build/flow/final.gds`` and every other view to ``build/flow/handoff/``,
under the names of section 10.1 and without the spare-cell list. The scripts
are ``flow/gds.py``, ``flow/handoff.tcl`` and ``flow/views.tcl``.

On the views of run 17, written again with the reset inputs left out, every
data port agreed within 0.7 ps, the abstract and the pin order agreed
exactly, and the view check passed. It passed again on the same views in run
18. The views that run 17 itself wrote still held the reset bound as an arc
and gave the top up to 179.06 ps more room on ``rst_core_n`` than the block
has, which is why the resets left the views.

11.2 Outline and Pins
---------------------

The outline is fixed since RTL freeze (the specification, section 9.1). The
following table gives it.

==================  ======================  ===========
Item                Size (um)               Area (um2)
==================  ======================  ===========
die                 162.972 x 109.350       17,821.0
core                160.812 x 107.190       17,237.4
core margin         1.08 on every side      -
rows                397 of 0.27 um          -
sites               2,978 of 0.054 um       -
==================  ======================  ===========

The pins have the edges, layers, shapes and order of section 2.2. The
following table gives their positions, as in section 2.2.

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

Pins of the west edge stand 0.816 to 0.864 um apart and those of the east
edge 1.008 to 1.056 um (the pin order file of run 61's release 1.0 layout),
those of the ring buses about 0.45 um, and the single pins of the south edge
east of the ring about 5.2 um. The pin order file of run 17 lists every bit
with its edge, layer and centre. A top that changes from release 1.0 to release 1.5 must therefore
route to new pin positions, although the order along each edge is the same.

11.3 Spacing between Copies
---------------------------

The abstract of run 17 obstructs 80 to 91% of the outline on each of M1 to
M6 and on M8, and about 65% of M7 west of the reserve. The following table
gives, for each edge, the pins and the shapes of the block nearest to it in
that abstract.

======  ==========  ========================================================
Edge    Pins        Nearest shapes of the block
======  ==========  ========================================================
north   none        M3 at 0.103 um, M2 to M7 within 0.27 um, M8 at 1.27 um,
                    M9 supply pins at 1.071 um
south   121 on M5   M5 pins at the edge, M2 to M4, M6 and M7 within 0.15 um,
                    M8 at 1.28 um, M9 supply pins at 1.071 um
west    121 on M4   M4 pins at the edge, M2 and M3 within 0.036 um, M5 to M7
                    within 1.09 um, M8 and M9 at 4.28 um
east    100 on M4   M4 pins at the edge, M2 and M3 within 0.054 um, M5 and
                    M6 within 1.24 um, M8 and M9 at 3.292 um
======  ==========  ========================================================

As in release 1.5, cell rows, wells and implants stay 1.08 um inside every
edge, and apart from the pins, the M4 strip along the west pin column and the
M5 obstructions at the south pins (up to 0.565 um deep over the single pins)
the shapes keep at least 0.031 um from every edge. M8 and M9 stay over 1 um
inside every edge. The pin counts, and so the channels and the rules for
stacking copies, are those of section 2.3.

11.4 M7 Reserve
---------------

The band runs from x = 108.592 um to the east edge and over the full height,
54.380 um wide. The M7 track grid holds 2,546 vertical tracks at 0.064 um
with the first at x = 0.016 um, so the band holds 849 tracks,
x = 108.624 to 162.896 um, and the block keeps 1,697. The layout target check
of run 17 found no signal wire on M7 inside the band. The power grid ends its
M7 straps one strap spacing west of it (the Supply Grid record, section 3).
In run 17 the hand-off reported the band clear, and the nearest M7
obstruction of the LEF ends at x = 108.512 um. The view check of the same run
found no M7 pin shape in the band either. The LEF obstructs 80% of M6 and 88%
of M8 within the band.

11.5 Supply and IR Drop
-----------------------

The following table gives the upper grid as the LEF and the routed DEF of
run 17 draw it, in the units of section 4.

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

The grid below M8 is described in the Supply Grid record, section 1. In run
17 the sign-off's static drop was 9.43 mV (1.35%) on VSS and 9.15 mV (1.31%)
on VDD, both at the window table, and runs 15 and 16 gave the same. The top
may therefore lose at most 1.65% (11.6 mV) on VSS and 1.69% (11.9 mV) on VDD
up to the pins of each copy, and it must connect all sixteen pin shapes.

A top should budget the sign-off's drop, 9.4 mV on VSS and 9.2 mV on VDD for
release 1.0 and 10.1 mV and 9.8 mV for the grade (section 12.3), each of
0.70 V. It rests on the workload's activity, at which the SRAMs draw 82% of
the current. The layout flow's own estimate, up to 14.9 mV on the grade, is
a screen at SS and the timer's default activity with the SRAMs at the fixed
power only, so it puts five times the workload's cell power into the logic
and finds its worst point in the east strip (the Power Split record, section
5). A top whose traffic keeps the lanes much busier than the workload should
allow for more drop in the east third, where the sign-off reads 2.7 mV and
the flow's estimate 14.9 mV.

11.6 Clocks and Hold at the Pins
--------------------------------

``clk_core`` enters at x = 103.932 um below the east end of the memory
field's middle band and ``clk_ring`` at x = 54.156 um just east of the ring
ports. The following table gives the trees on the final layout of run 48,
measured as in section 5.1.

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

The sign-off of run 48, which extracts its own parasitics, puts the
``clk_core`` mean 1.0 ps lower at SS (203.4 ps). The delay to which a top
balances falls from 204.4 ps at SS to 122.0 ps at FF, so a top balances its
clock to release 1.5's pins 26.7 ps earlier at SS and 14.7 ps earlier at FF
than to release 1.0's.

In the functional constraints the budgets count from the clock pin of the
block register nearest the mean when the constraints are read, as in section
5.2, and on run 61's release 1.0 layout the ``clk_core`` reference arrives
3.6 ps after the mean at SS. The following table gives
the worst hold slack of each interface at FF in run 17, from the Hold Paths
and Clocks record, section 4. The 8 ps hold uncertainty is inside every
figure.

=========  ===============  ================
Interface  Inputs (ps)      Outputs (ps)
=========  ===============  ================
stub       +14.8            +53.5
seed       +12.6            +79.2
track      +15.0            +41.6
ring       +9.5             +46.8
scan       +14.5            +46.6
=========  ===============  ================

The minimum input delay that the top delivers must therefore stay above
-14.8 ps on the stub inputs, -12.6 ps on the seed inputs, -15.0 ps on
``track_ready``, -9.5 ps on the ring and -14.5 ps on ``scan_in``. Between two
copies on the ring the sender's 46.8 ps and the receiver's 9.5 ps leave at
least 56 ps, plus the delay of the wire between them. The sign-off's timer
takes the early arrival of the reference register for an output's hold
check. A timer that takes its late arrival less the reconvergence credit read
15.1 ps less on the worst track output.

11.7 Resets, Scan and Power
---------------------------

The reset wires inside the block, with the setup time of the synchronizer
flops, take 7.8 ps from ``rst_core_n`` and 16.6 ps from ``rst_ring_n`` at SS
(the Hand-off View Checks record, section 4). The following table gives the
chains of run 17, as its scan order file lists them, and whether each
``scan_out`` returns the bits as shifted in or inverted, as the scan check of
run 17 traced the hand-off netlist.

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
every bit of every chain as expected (the Scan Chains record, section 2).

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
every SRAM figure is an estimate as section 8 gives.

12 Speed Grade at 1.15 GHz
==========================

The grade ``lapidary_tf_1150`` runs ``clk_core`` at 870 ps (1.149 GHz). It
has release 1.0's RTL and synthesized netlist, laid out and repaired against
870 ps (the specification, section 11). Its views have the same names as
those of release 1.0 and are built into ``build/flow_1150`` by
``make gds handoff LEVEL=lapidary_tf_1150``. The outline, every pin's layer,
edge and centre, the M7 reserve, the M9 supply pins, the scan chains' clocks
and ports, the resets and the register map are those of release 1.0
(section 11), so a top can take the views of either grade at the same place.
``make signoff`` checks the grade's abstract against release 1.0's pin order
file. This section gives what differs from release 1.0, from the sign-off of
run 26 on the grade's routed block, which run 27 rebuilt byte for byte from a
clean checkout of release 1.1 (the Speed Grade record).

12.1 Clocks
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

12.2 Hold at the Pins
---------------------

The port budgets are those of release 1.0 in picoseconds, except that the
``clk_core`` scan ports keep 40% of the period, 348.0 ps. The following
table gives the worst hold slack of each interface at FF, read as in section
11.6 from the sign-off's timing of run 26, with the 8 ps hold uncertainty in.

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

12.3 Power and IR Drop
----------------------

The sign-off's power of run 26 on the workload, at 870 ps and TT, is
47.87 mW, 3.03 mW above release 1.0. The core clock is 8.2% faster, and the
workload's run takes 3.7% less time, since its table load runs on
``clk_ring``. Every part but the SRAMs' fixed power rises. The following
table gives the parts, as in section 11.7.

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

13 Release 1.2: Minimum Inner Hits
==================================

Release 1.2 adds the ring register ``MIN_HITS`` of section 6.3 to release
1.0 and to the grade. It is made as an ECO on the routed blocks of both
grades, so each grade has a changed block with views of its own, built by
``make signoff-level LEVEL=lapidary_tf_min_hits`` (release 1.0's grade, in
``build/eco/min_hits/lapidary_tf/``) and ``LEVEL=lapidary_tf_1150_min_hits``
(the 1.15 GHz grade, in ``build/eco/min_hits/lapidary_tf_1150/``). After
the core reset ``MIN_HITS`` is 2, so a changed block behaves as the released
one until the ring writes the register. This section gives what differs from
release 1.0 (section 11) and the grade (section 12).

13.1 Pins and Abstract
----------------------

The pins do not move. In both grades the pin order file, the constraints and
every ``PIN`` section of the abstract, with its shapes, equal the released
ones, and the outline is the same. The abstract differs only in its
obstructions, on M2 to M7 and the threshold layers, where the new cells and
wires lie. No M7 obstruction enters the reserve, and the distance from each
edge to the nearest obstruction is unchanged, but for M2 at the south edge of
the 1.15 GHz grade, which comes to 0.072 um from 0.144 um.

13.2 Timing Views
-----------------

The Liberty views were compared with the released ones at a port operating
point of 15 ps input transition and 6 fF load, with the clocks at their own
driver's transition, each table interpolated at the same point. Pin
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
11.6 and 12.1).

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

13.3 Power and IR Drop
----------------------

The sign-off's power on the workload, with ``MIN_HITS`` at its reset value,
is 44.85 mW for release 1.0's changed block and 47.89 mW for the grade's,
0.02 mW above each released block (run 37). The static drop is unchanged at
the reported precision, 1.35% on release 1.0's block and 1.44% on the
grade's, so the budgets of sections 11.5 and 12.3 hold for the changed
blocks. The figures are estimates as in section 8.

14 Release 1.3: Two-Slot Derivative
===================================

The derivative ``lapidary_tf_wide`` is a block of its own, with the function,
ports, clocks, port budgets, pin edges and pin order of release 1.0 but
two-slot hit memories and a larger outline (the specification, section 13).
It is the block of sections 1 to 10 without the ``MIN_HITS`` register and
the spare cells, and with a z acceptance of 384. Its views are built by
``make signoff-level LEVEL=lapidary_tf_wide`` in ``build/flow_wide/handoff/``
under the same names as release 1.0's, so a top takes one or the other. This
section gives what differs from release 1.5, from the sign-off of run 48,
whose layout is run 47's.

14.1 Outline, Pins and Reserve
------------------------------

The outline, the regions, the pins and their positions, and the M7 reserve
are those of sections 2.1, 2.2 and 3, fixed at the derivative's RTL freeze.
The block places no signal wire on M7 inside the reserve, and the abstract
leaves it open (the layout target check and the view check of run 47). Its
abstract of run 61 keeps M2 and M3 0.144 and 0.043 um from the south edge,
where release 1.5's come to 0.036 and 0.031 um, and every other distance of
section 2.3 is the same.

14.2 Supply
-----------

The supply pins and the M8 mesh are those of section 4. The sign-off's static
drop at the workload, with ideal supplies at every pin shape, is 8.76 mV
(1.25%) on VSS and 8.51 mV (1.22%) on VDD of 0.70 V, both at the window
table. The top may therefore lose at most 1.75% (12.2 mV) on VSS and 1.78%
(12.5 mV) on VDD up to the pins of each copy, with every pin shape fed. The
layout flow's own estimate reads up to 3.16% on VSS under the M7 reserve. It
is a screen at SS with the timer's default activity, as section 4 gives.

The workload's power at TT and 941 ps is 46.62 mW, 37.03 mW of it in the
nine macros at the specification's 1.2 mW for each hit memory and 0.5 mW for
the table, and 1.29 mW of leakage. Eight copies draw about 373 mW.

14.3 Clocks and Timing Views
----------------------------

The following table gives the derivative's trees beside release 1.0's,
measured as in section 5.1, and those of the ``MIN_HITS`` change on the
derivative (``lapidary_tf_wide_min_hits``, section 15).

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
14.4 ps earlier at FF than to release 1.0's, and 0.5 ps and 0.3 ps later than
to release 1.5's. The derivative's hand-off constraints take
``u_seed_queue.port_data[12]`` as the ``clk_core`` reference and
``u_ring_node.u_write_fifo.g_entry[0].stored[14]`` as the ``clk_ring``
reference (run 61). The Liberty views at SS and FF carry the clock tree
paths, and the view check of run 47 matched every port's setup and hold arcs
to the routed block within 2 ps. The worst hold at FF is +8.2 ps, at a ring
input, and the worst output hold +40.2 ps, at a ring output.

15 Release 1.4: MIN_HITS and Spare Cells on the Derivative
==========================================================

Release 1.4 is the derivative of section 14 with the register ``MIN_HITS``
of section 6.3 and the 40 clusters of spare cells of section 9, made as an
ECO on the derivative's routed database (the specification, section 14). It
is the block of sections 1 to 10 with a z acceptance of 384 and every spare
cell free. Its views are built by
``make signoff-level LEVEL=lapidary_tf_wide_min_hits`` in
``build/eco/min_hits_wide/lapidary_tf_wide/handoff/`` under the same names
as release 1.5's. After the core reset ``MIN_HITS`` is 2, so the block
behaves as the derivative until the ring writes the register. This section
gives what differs from release 1.5, from the sign-off of run 52, whose
layout run 53, the clean sign-off of release 1.4 (commit 951b2ab), rebuilt
byte for byte.

15.1 Pins, Abstract and Constraints
-----------------------------------

The outline, the pin order file and every ``PIN`` section of the abstract
equal the derivative's and release 1.5's, so a top that takes the derivative
takes release 1.4 without moving a wire at the pins. The abstract differs
from the derivative's in its obstructions, where the new cells, the spares
and their wires lie, and none enters the M7 reserve. The hand-off constraints
set the ring budgets against the ``clk_ring`` register nearest the mean when
the constraints are read, which is the spare flop ``spare_c3r0_flop0`` in the
ring node's area, 4.9 ps after the mean at SS on run 61's release 1.4
layout. Its clock pin stays where it is if a later change uses the
flop, and release 1.5's constraints take a functional register instead
(section 5.2).

15.2 Spare Cells
----------------

The spare-cell list names every spare with its master, place, cluster and
its clock or tie net, without the use column of section 9, and every spare is
free. The set is that of section 9.

15.3 Timing Views, Power and IR Drop
------------------------------------

The view check of run 52 matched every port's setup and hold arcs in the
Liberty views at SS and FF to the routed block within 0.81 ps. The block's
trees are in the table of section 14.3. The spare flops load 30 leaves with
two to four pins each, so the ``clk_core`` skew at SS rises from 26.4 to
33.6 ps and its mean by 0.5 ps, and the port registers lie 18.1 ps at most
from the mean, within the sign-off's 47.1 ps. A top balances its clock to
release 1.4's pins 0.5 ps earlier at SS than to the derivative's, and at the
same time as to release 1.5's. Setup at SS is +39.4 ps, 3.7 ps more than in
release 1.5, and hold at FF +8.3 ps as in release 1.5.

The sign-off's power at the workload, with ``MIN_HITS`` at its reset value,
is 46.80 mW, 0.18 mW above the derivative and 0.01 mW below release 1.5, and
the static drop is 8.76 mV (1.25%) on VSS, as for the derivative, so the
budgets of section 4 hold. The SRAM figures, and so the total and the drop,
are estimates as in section 8.
