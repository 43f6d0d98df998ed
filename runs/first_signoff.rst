.. ============================================================================
.. first_signoff.rst : first full sign-off of the routed block
.. ============================================================================

=====================
First Full Sign-off
=====================

1 Run
=====

The routed block of run 8 (commit b747c2a, final stage unchanged from the
route) went through the whole sign-off as ``make signoff``, at 8 cores, in
21 min 37 s (run 10). The configuration names the synthesized netlist, the
final DEF and the merged GDS. The verdict read:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1154 s
           fail rule/M6.W.2: 46 of 'Max. vertical width of M6 : 640nm' at (81.42, 41.46) in lapidary_tf, ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lapidary_tf: run once with --record, and commit it
   SIGNOFF FAIL lapidary_tf (not signed off): 27 passed; failed: drc, record; not applicable: frozen, antenna, rebuilt, levels, faults

2 Checks by Class
=================

The following table gives the checks by group.

==========  =============================================  ==============
Group       Passed                                         Failed
==========  =============================================  ==============
function    design, bench, coverage, mutants, gatesim      --
logic       size, equiv, rtl, structure, crossings         --
timing      corners, parasitics, slack, clocks,            --
            electrical, sdc, constrained, exceptions
layout      placement, macros, grid, routing, power, ir    --
decks       lvs                                            drc
project     lock, goals                                    record
==========  =============================================  ==============

Frozen, antenna (ASAP7 has no antenna rules), rebuilt, levels and faults had
nothing to judge.

3 Timing
========

The following table gives the worst slack of each mode at each corner, from
the sign-off's own extraction. No end failed, so every TNS is 0.

=======  ======  ==========  =========
Mode     Corner  Setup (ps)  Hold (ps)
=======  ======  ==========  =========
func     SS      +43.2       +13.8
func     TT      +186.2      +13.8
func     FF      +248.2      +9.4
shift    SS      +702.0      +13.8
shift    TT      +776.9      +13.8
shift    FF      +816.9      +9.4
=======  ======  ==========  =========

The clock figures were a latency of 212.8 ps, a skew of 25.8 ps and port
registers within 8.9 ps of the mean arrival.

4 Power
=======

The workload gave 44.80 mW at 941 ps, of which the SRAMs take 37.04 mW by
their Liberty views and the specification's macro power. The following table
gives the parts.

======================  ==========
Part                    Power (mW)
======================  ==========
internal                30.10
switching               3.35
leakage                 1.25
clock                   3.21
sequential              2.26
combinational           2.29
macros                  37.04
======================  ==========

The static drop at that power was 10.76 mV, 1.54% of 0.7 V, with the supply
fed over the M9 pins. SLVT cells were 2,169 of 41,378 (5.2%) in the final
layout.

5 Failures
==========

*drc.* The deck ran on 38 of the 187 windows of 10 um. Every M6 supply strap
was 0.864 um wide, where the deck allows 640 nm across an M6 shape (M6.W.2),
and the router's own checker has no such rule. Another 63,721 markers lie in
15 rules that stock blocks also break and are not judged. The straps are now
0.608 um at a pitch of 3.24 um, which keeps 94% of the M6 metal; width 0.576
would be an even multiple of the 32 nm minimum (M6.W.3). The change is in
commit 69a5ec8 and its run is given in section 6.

*record.* The run's figures had not been recorded yet. The next full run is
made with ``--record``, and ``runs/signoff.csv`` is committed with it.

6 After the M6 Fix
==================

The following table compares the flow's own figures before (run 8) and
after (run 11) the change of the straps.

===========================  ============  ============
Figure                       Run 8         Run 11
===========================  ============  ============
M6 strap width, pitch        0.864, 4.32   0.608, 3.24
Global route, edges over     117           82
Setup at SS, extracted       +36.0 ps      +40.3 ps
Hold at FF                   +9.9 ps       +8.3 ps
Markers                      0             0
IR drop at placement         1.77%         1.85%
IR drop, routed              2.19%         2.29%
Utilization                  60.4%         60.3%
===========================  ============  ============

A first try at width 0.608 and the old pitch of 4.32 um lost 30% of the M6
metal and read 2.80% routed, too near the 3% limit.

The whole sign-off then ran again on the layout of run 11, with
``--record`` (run 12), in 20 min 52 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1094 s
           note: the deck ran on 38 of the die's 187 windows; --seed draws others
           note: 61730 markers lie in 15 rules that stock blocks break too, and are not judged
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lapidary_tf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table compares the sign-off's figures of runs 10 and 12.

===========================  ============  ============
Figure                       Run 10        Run 12
===========================  ============  ============
Setup, func SS               +43.2 ps      +46.2 ps
Setup, func TT / FF          +186.2 /      +200.5 /
                             +248.2 ps     +256.9 ps
Hold, func SS / TT / FF      +13.8 /       +18.0 /
                             +13.8 /       +14.7 /
                             +9.4 ps       +9.1 ps
Setup, shift SS              +702.0 ps     +719.6 ps
Clock latency, skew          212.8, 25.8   211.8, 24.9
                             ps            ps
Port registers off the mean  8.9 ps        8.9 ps
Power                        44.80 mW      44.79 mW
IR drop                      1.54%         1.35%
Wire                         376,878 um    376,692 um
DRC rules failed             1             0
===========================  ============  ============

The shift mode's hold equals the functional mode's at each corner in both
runs. The record check compares later runs with these figures.

7 ECO Stage
===========

The final stage repairs the routed block only where its own extraction
misses a margin (0 ps of setup, 2 ps of hold), so runs 8 to 12 passed through
it unchanged. To prove the path, the stage ran once on the block of run 11
with a hold margin of 12 ps in a scratch copy of the settings:

.. code-block:: text

   eco: routed    setup at ss 40.3 ps, hold at ff 8.3 ps, at ss 23.7 ps
   eco: 1988 nets routed again
   eco: 0 markers after detailed routing
   eco: final     setup at ss 40.3 ps, hold at ff 13.6 ps, at ss 33.7 ps

It found 63 ends under the margin and added 829 hold buffers in 31 s at 4
threads.

8 Open
======

Only a fifth of the die's windows is checked by the deck in one run. The
SRAM paths are timed on their typical views with 10% derates, and their
power is an estimate. The flow times SS and FF only.
