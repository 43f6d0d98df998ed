.. ============================================================================
.. second_review.rst : fixes from the second review and their sign-off
.. ============================================================================

=====================
Second Review Fixes
=====================

1 Changes
=========

A second review of the specification found five cases that held for the
plan (Design Review, section 3). Two of them needed RTL changes after the
freeze, in commits 28ada52 and 082bb82. The outline, floorplan and flow
settings stayed as frozen, except that the two new flops of each reset
synchronizer join the list of flops kept out of the scan chains.

*Event period with truncation.* The full_windows run on commit d088cd0, in
the four-state simulator, closed events 0 to 3 at cycles 1724, 1895, 2066 and
2237, 171 cycles apart. Each event's first word waited for the close of the
event two before, and that close came only after the cut that the same word
triggered, when every lane had handed over its result. The stub port now
takes the first word as soon as 160 cycles have passed, its acceptance ends
the older event's slot, and the output FIFO must have room for the older
event's remaining words. On commit c1a7bac the same run admits every event
exactly 160 cycles after the one before:

.. code-block:: text

   event 1 truncated at cycle 1884 (333 after its first stub word): 4 complete tracks, 3 truncated tracks, 3 tracks missing, 10 seeds
   event 2 truncated at cycle 2044 (333 after its first stub word): 4 complete tracks, 3 truncated tracks, 3 tracks missing, 10 seeds
   event period: mean 160.00 cycles, 5 of 5 admissions at exactly 160, longest 160; at most 5 words unsent at the admission of the event after next

*Synchronous reset assertion.* The reset synchronizers' second flop, set
asynchronously, drove the logic, the port gates and the write FIFO drain.
The new check ``make check-resets`` walks the fanout of every flop with an
asynchronous set or clear. On the synthesized netlist of the previous RTL it
failed:

.. code-block:: text

   FAIL u_reset_sync_core.stage2$_DFF_PN1_: asynchronous output reaches 575 endpoints outside u_reset_sync_core, such as seed_ready stub_ready track_valid
   FAIL u_reset_sync_ring.stage2$_DFF_PN1_: asynchronous output reaches 262 endpoints outside u_reset_sync_ring, ...
   FAIL u_reset_sync_ring_core.stage2$_DFF_PN1_: asynchronous output reaches 12 endpoints outside u_reset_sync_ring_core, ...
   check_resets: exit 0, 3 passed, 3 failed

With two plain flops after each synchronizer, all six flops pass on the
synthesized netlist and on the hand-off netlist of run 15.

2 Runs
======

Run 14 rebuilt the layout in the working tree at commit 082bb82 and ran
every sign-off check that needs no bench (``--only``, 19 checks passed).
Run 15 was ``make signoff-record`` on a clean checkout of commit 348bf2f,
with an empty build folder and 8 threads. It rebuilt everything to GDS and
the hand-off views, and gave the same layout figures as run 14. It took
21 min.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1033 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lapidary_tf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   108 passed, 0 failed
   check_targets: 11 passed, 0 failed
   scan_result: 8 chains shifted, every bit as expected
   four_state_result: PASS build/checks/four_state/netlist.log: 342 core and 29 ring samples, none unknown, 3 events closed, 2 ring reads answered
   check_resets: 6 passed, 0 failed

The record check is not applicable in a run that writes the figures. It
compared them in run 13.

Run 16 was ``make signoff`` on a clean checkout of commit 7132916, with an
empty build folder and 8 threads. It took 27 min 24 s, gave SIGNOFF PASS
with 28 checks and the same figures as run 15 (setup +46.758 ps, hold +8.997 ps, 44.836 mW), and the project's own
checks passed on it. Its clone had no locked copy of the limits beside it,
so the lock check was not applicable there; it passed in run 15.

The deck's draws of windows other than the default (``--only drc --seed``
with its own output folder, 4 threads each) all passed: seeds 2, 3 and 4 on
the layout of run 15, and seeds 5 to 16 on that of run 16, which has the
same figures.

3 Before and After
==================

The following table compares run 13 (commit 824abf2) with run 15.

=============================  ==================  ==================
Figure                         Run 13              Run 15
=============================  ==================  ==================
Synthesized cells              36,787              36,588
Placed cells                   41,378              41,608
Setup at SS, placement         +29.9 ps            +35.6 ps
Global route, edges over       82                  54
Setup at SS, sign-off          +46.2 ps            +46.8 ps
Hold at FF, sign-off           +9.1 ps             +9.0 ps
Clock skew                     24.9 ps             28.4 ps
Port registers off the mean    8.9 ps              9.4 ps
IR drop                        1.35%               1.35%
Power, workload                44.79 mW            44.84 mW
SLVT share                     5.2%                3.4%
Utilization, routed            60.3%               60.6%
Wire length                    376,692 um          380,510 um
Router and deck markers        0, 0                0, 0
=============================  ==================  ==================

The event control, the formatter's room flag and the six new synchronizer
flops cost under 200 cells against what the flow removed elsewhere, and the
layout closed with the same margins. Hold at FF stays thin at +9.0 ps.

4 Supply East of the Reserve
============================

The review's fourth case, on the supply under the M7 reserve, did not hold.
The sign-off's voltage map of run 15 (the ir check's VDD and VSS files), read
by region, gives the following largest drops.

====================================  ===========  ===========
Region (x in um)                      VDD          VSS
====================================  ===========  ===========
west strip, 0 to 28                   1.47 mV      1.48 mV
memory field, 28 to 108.592           9.15 mV      9.43 mV
lane field, 108.592 to 140            2.34 mV      2.28 mV
east of 140                           2.48 mV      2.73 mV
====================================  ===========  ===========

The largest drop under the band is 2.73 mV, 0.39% of the 0.7 V that the
analysis uses, against 9.43 mV (1.35%) at the window table. The figures
rest on the estimated macro power of the specification.

5 Not Checked
=============

The new admission rule was checked in RTL simulation and in the gate-level
runs of the sign-off, which cover the same runs. The mutant draws 2 and 3
ran on commit 97aa3d8 (Bench Record, section 3.1). Each run of the deck reads
38 of the die's 187 windows. Sixteen draws have passed (section 2), but
draws overlap and no run reads the whole die, so some windows may never
have been checked.
