.. ============================================================================
.. hold_paths.rst : hold by path class, pin hold and clock arrivals
.. ============================================================================

=====================
Hold Paths and Clocks
=====================

1 Run
=====

The block timed here is the layout of run 17, a full ``make signoff`` of main
with the new locked limits. Its sign-off gave the same worst hold as runs 15
and 16, +8.997 ps in both modes at FF. Hold is met with 8 ps of hold
uncertainty and the 5% early and late derates of the SDC already counted.
The run's verdict was SIGNOFF FAIL on three bench checks (coverage, mutants
and gate simulation), and every timing check passed.

The figures by class, by interface and for the register clocks come from the
sign-off's own timing facts of run 17 (``timing/MODE/CORNER/sta.tsv``), read
by ``scripts/hold_summary.py``. The path excerpts, the SRAM clock pins and the
port registers come from ``scripts/timing_classes.tcl``, which times
``final.odb`` in the layout tool with one corner loaded, the committed
functional or shift SDC read again behind the tree, propagated clocks and the
sign-off's own SPEF of that corner. Section 7 compares the two.

2 Hold by Class
===============

The following table gives the hold ends at FF in the functional mode by the
kind of their start and end. Ends are counted once, by the worst path into
them. Scan inputs (SI) and clock-gate enables are counted apart from the
other register pins.

=============================  ======  ==========  =======  ========
Class                          Ends    Worst (ps)  < 5 ps   < 10 ps
=============================  ======  ==========  =======  ========
input to register              235     +9.5        0        2
input to scan input            8       +14.5       0        0
input to clock gate            4       +50.9       0        0
register to register           10,025  +10.9       0        0
register to scan input         10,532  +9.0        0        2
register to clock gate         477     +56.8       0        0
register to SRAM               372     +20.1       0        0
SRAM to register               252     +176.2      0        0
register to output             159     +41.6       0        0
all                            22,064  +9.0        0        4
=============================  ======  ==========  =======  ========

The shift mode gives the same ends and figures at FF, since the scan enable
selects a mux input but changes no timing check. At SS every class has 26 ps
or more (worst +26.9 ps, a shift path into SI).

Only four ends lie under 10 ps: two shift paths into SI and two ring inputs.
Under 12 ps there are 44 SI ends, 13 port ends and one other register pin.

3 Worst Paths
=============

The worst end overall is a shift path in the ring node. The launch clock
passes the snapshot's clock gate, and the capture flop hangs on another
gate's branch 16.7 ps later:

.. code-block:: text

   u_ring_node.u_snapshot.snapshot_copy[64]$_SDFF_PP0_ -> u_ring_node.u_write_fifo.g_entry[3].stored[8]$_DFF_P_/SI
    56.1 ^ .../snapshot_copy[64]$_SDFF_PP0_/CLK   clk_ring through u_snapshot.u_copy_gate
    35.5   92.9 v .../stored[8]$_DFF_P_/SI         clock to QN, then 1.2 ps of wire
    72.8 ^ .../stored[8]$_DFF_P_/CLK               through u_write_fifo.g_entry[3].u_clock_gate
     8.0 uncertainty, -3.0 CRPR, 6.1 hold          required 83.9, slack 9.0

The worst input is a ring data bit. Repair put two hold buffers behind the
port buffer, and the capture flop's clock comes 14.6 ps after the early
arrival of the SDC's reference register:

.. code-block:: text

   ring_in_data[3] -> u_ring_node.g_input[0].stored[3]$_DFF_P_/D
    60.2   reference clock (early), input delay 0
    36.5   96.7 v D      hold5135 (BUFx2), hold5136 (BUFx4), input3348 (BUFx2)
    74.8 ^ CLK           through u_ring_node.g_input[0].u_clock_gate
     8.0 uncertainty, 0.0 CRPR, 4.4 hold       required 87.2, slack 9.5

The worst register-to-register end with a D pin is the ring reset
synchronizer (stage2 to stage3, +10.9 ps), a plain inverter between two flops
whose clocks differ by 10 ps. The worst SRAM input is a write data bit of
``g_bank[1].u_hit_memory_b``. The SRAM's view asks for 50 ps of hold at its
pins, and three hold buffers give it 20.1 ps:

.. code-block:: text

   u_stub_binner.write_data[58]$_DFF_P_ -> g_bank[1].u_hit_memory_b.u_macro/wd_in[26]
   111.2 ^ CLK    29.9 clock to QN, hold3983, hold3984, hold3985, INVx3, 26.4 ps of wire
   214.5 v wd_in[26]
   139.0 ^ clk    through g_bank_1__u_hit_memory_b_u_macro_clock3658 (BUFx4)
     8.0 uncertainty, -3.5 CRPR, 50.0 hold     required 193.5, slack 20.9 (sign-off 20.1)

SRAM outputs have 176 ps or more, because a read takes some 196 ps from the
clock at FF. The worst output is a track data bit, which leaves its flop
through an inverter and the port buffer and reaches the pin 161.9 ps after
the clock edge at ``clk_core``.

4 Hold at the Pins
==================

Every port's budget counts from the register nearest the mean clock arrival,
and its minimum delay is 0. The following table gives the worst hold slack of
each interface at FF and SS from the sign-off's facts. The 8 ps of hold
uncertainty is inside every figure.

=========  =========  =================  ========  ========
Interface  Direction  Worst port         FF (ps)   SS (ps)
=========  =========  =================  ========  ========
stub       input      stub_valid         +14.8     +38.5
stub       output     stub_ready         +53.5     +114.1
seed       input      seed_data[25]      +12.6     +35.4
seed       output     seed_ready         +79.2     +165.0
track      input      track_ready        +15.0     +42.4
track      output     track_data[46]     +41.6     +89.0
ring       input      ring_in_data[3]    +9.5      +37.9
ring       output     ring_out_data[41]  +46.8     +92.8
scan       input      scan_in[6]         +14.5     +38.1
scan       output     scan_out[5]        +46.6     +98.0
=========  =========  =================  ========  ========

Input hold therefore still passes with a minimum input delay down to -9.5 ps
on the ring inputs, -12.6 ps on the seed inputs, -14.5 ps on the scan inputs,
-14.8 ps on the stub inputs and -15.0 ps on ``track_ready``, against the
reference register at FF. With a minimum output delay of 0, output data stay
valid for 41.6 ps (track) to 79.2 ps (``seed_ready``) beyond the reference
edge and its 8 ps of uncertainty, so a receiving flop may need up to that much
hold. Between two sector engines on the ring, the sender's 46.8 ps and the
receiver's 9.5 ps leave at least 56 ps for the receiver's ``clk_ring`` to
arrive later than the sender's at FF, before the wire between them adds its
own delay.

The sign-off's timer takes the reference register's early arrival for an
output's hold check. The layout tool takes its late arrival less the
reconvergence credit, and gives 26.5 ps for ``track_data[46]`` with the same
parasitics and reference, 15.1 ps less. A top that is timed with the latter
convention should expect its output hold figures to be lower by that much.

5 Clocks
========

Both clocks enter on M5 pins in the south edge, from the pin order
``handoff/lapidary_tf.pins``. The die is 162.972 x 109.350 um.

=========  ==========  =====  ===========  ==========
Clock      Pin edge    Layer  x (um)       y (um)
=========  ==========  =====  ===========  ==========
clk_core   south       M5     103.932      0.042
clk_ring   south       M5     54.156       0.042
=========  ==========  =====  ===========  ==========

The following table gives the insertion delay from the clock pin to the
registers' clock pins, each taken midway between its early and late rise
arrival as sign-off takes it. Clock gates and SRAMs are left out of the
register figures, and skew is the spread of the registers. The register
figures are the sign-off's own (``sink`` facts), the SRAM clock pins and the
port registers are from ``scripts/timing_classes.tcl`` on the sign-off's
parasitics.

================================  ===========  ===========  ===========  ===========
Figure                            clk_core SS  clk_core FF  clk_ring SS  clk_ring FF
================================  ===========  ===========  ===========  ===========
registers                         10,074       10,074       496          496
mean insertion delay (ps)         203.4        121.6        107.3        65.9
range at the registers (ps)       189.3-217.7  110.5-133.6  94.7-114.7   56.6-72.3
skew (ps)                         28.4         23.0         20.0         15.7
SRAM clock pins, mean (ps)        213.3        124.7        --           --
SRAM clock pins, range (ps)       183.5-223.3  108.8-132.1  --           --
port registers off the mean (ps)  9.5          4.7          12.5         9.1
================================  ===========  ===========  ===========  ===========

Port registers are the 245 ``clk_core`` and 158 ``clk_ring`` registers that
take a data input port or drive a data output port. The sign-off's own port
figure, the worst over clocks and corners, is 12.5 ps, against its limit of
5% of the period or 30 ps. The layout tool's register figures agree with the
sign-off's within 0.1 ps. The earliest SRAM clock
is ``g_bank[3].u_hit_memory_a``, 19.9 ps ahead of the register mean at SS, and
the latest ``g_bank[1].u_hit_memory_a``, 19.9 ps behind it.

6 Repair Margin
================

Hold repair stops at 10 ps in the flow's own timing, and the sign-off's
extraction takes about 1 ps of that back. The ends near the floor are shift
paths, two ring inputs and the ring reset synchronizer. The internal ones
start and end on one tree from one clock pin, so the top level cannot take
hold from them, and the 8 ps of uncertainty and the derates are already
counted. Only the port paths depend on the top, and section 4 gives their
budgets.

To see what a larger margin costs, the clock tree, routing and last repair
stages ran again from the placed block of run 17 with ``hold_margin`` at 15
in a private copy of ``flow/settings.tcl``, at 4 threads. A rerun at 10 gave
a DEF identical to run 17's. The sign-off's slack check (``--only slack``)
then timed the new layout. The following table compares the two.

===============================  ============  ============
Figure                           Margin 10     Margin 15
===============================  ============  ============
Hold at FF, sign-off             +9.0 ps       +13.8 ps
Worst input hold at FF           +9.5 ps       +13.8 ps
Ring input hold at FF            +9.5 ps       +14.5 ps
Hold ends under 10 ps at FF      4             0
Setup at SS, sign-off            +46.8 ps      +41.8 ps
Hold buffers in the netlist      2,489         3,031
Cells in the netlist             41,608        42,058
Cells, taps and macros           10,449.4 um2  10,485.3 um2
Utilization, routed              60.6%         60.8%
===============================  ============  ============

The larger margin buys 4.8 ps of hold for 542 buffers and 5.0 ps of setup
at SS. The margin stays at 10 ps. The gain falls mostly on paths that the
top level cannot reach. At the pins it is small against the 56 ps or more
that a ring link between two engines already has, and the ring input, the thinnest
pin, is better served by a bound on the minimum input delay in the
integration notes.

7 Agreement with Sign-off
=========================

With the sign-off's FF parasitics the layout tool gives the same 22,064 hold
ends and the same worst, +9.0 ps. Every end under 20 ps agrees with the
sign-off within 0.1 ps on internal paths and within 1.0 ps on inputs. With
the flow's own extraction (``final.spef``) the worst is +9.5 ps on the same
block. The sign-off's extraction sets via resistances of its own, which the
flow's does not. Some ends over
20 ps differ by up to 16 ps, and the outputs by 8 to 16 ps for the reason
given in section 4. Neither changes a figure of this record.

The layout tool's branch of the sign-off's SDC helper takes a different
reference register for ``clk_core`` than the sign-off does (a search lane's
address flop instead of ``u_seed_dispatch.load_seed[47]``). Both lie at the
mean of their own arrivals.

``hold_summary.py`` stops on a truncated facts file (no end line), on a slack
that it cannot read and on a missing file, and ``tools/timing_classes.sh``
stops when a corner's SPEF is missing. Each was seen to fail once so.
