.. ============================================================================
.. closure.rst : sign-off against the frozen outline and release runs
.. ============================================================================

=======================
Closure and Release 1.0
=======================

1 Limits
========

At RTL freeze the specification's limits gained the outline as a goal, a die
area of at most 17,821 um2, and the cell limit fell from 102,000 to 74,000,
twice the corrected planned size of about 37,000 cells (the specification,
section 4.8). The size check allows 1.5 times the limit, so 111,000
synthesized cells. The block was closed again against these limits with no
change to the RTL, the constraints or the layout scripts.

2 Run 17
========

``make signoff`` ran in the working tree of commit d0e6239 with the new
limits copied in, from an empty build folder at 8 threads, in 16 min 53 s.
Every layout, timing, power and supply check passed, and so did the new
goal and the size check:

.. code-block:: text

   PASS  size         2 of 2 items passed, 45 s
           note: the design has 36114 of the 74000 cells planned
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL lapidary_tf (not signed off): 26 passed; failed: coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

The goal read ``17821 (at most 17821)``, and the die is 162.972 x 109.350 um
(17,820.99 um2). The size check counts 36,114 cells without buffers and
ties, against 36,588 synthesized cells in all.

The three failures came from the testbench's vector files, which were
rewritten in the same working tree while the run read them:

.. code-block:: text

   fail synth/test=workload: fails from seed2: %Error: tests/cases/workload/summary.hex:10: $readmem file address beyond bounds of array

The same three checks passed on the committed bench of a clean clone
(section 3), and a whole sign-off now runs only from a clean checkout. Every figure that the record check holds
equals that of run 16 to the last digit: setup +46.758 ps at SS, hold
+8.997 ps at FF, 44.836 mW and 380,510 um of wire. The layout is therefore
the one that runs 15 and 16 signed off.

The project's own checks passed on the layout of run 17: floorplan 108 of
108, layout targets 11 of 11, scan shift through all eight chains,
four-state reset and the reset synchronizers 6 of 6.

3 Release Bars
==============

``signoff run --release`` was tried on the layout of run 17 from a clean
clone of commit 6d98ba7, whose bench was still that of run 16, to find the
bars that a release adds. It passed, with the lock not applicable because the
clone had no locked copy beside it:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1165 s
           note: survivor 9 (all): rtl/clock_gate.sv:12: u_stub_binner.g_buffer[0].g_layer[0].g_bin[0].u_clock_gate.test_enable inverted at pin SE of u_event_control.g_counter[8].u_counter_gate.u_cell
           note: survivor 10 (all): rtl/ring_write_fifo.sv:72: u_ring_node.u_write_fifo.write_pointer[0] stuck at 1 in 'write_pointer[1:0] == slot', in the logic of u_ring_node.u_write_fifo.g_entry[3].u_clock_gate.enable (Yosys's $eq, pin A, bit 0 of 2)
   SIGNOFF PASS lapidary_tf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The drc check again read 38 of the die's 187 windows, so a release does not
widen the deck's view of the die.

4 Run 18
========

``make signoff`` ran on a clean checkout of commit fcf019b, the release
commit, placed so that the lock check could compare the limits with their
locked copy, from an empty build folder at 8 threads, in 20 min 58 s. It rebuilt synthesis, the layout, the GDS and the
hand-off views, then ran the sign-off command and the project's own checks:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  gatesim      24 of 24 items passed, 874 s
   PASS  mutants      2 of 2 items passed, 923 s
           note: survivor 9 (all): rtl/clock_gate.sv:12: u_stub_binner.g_buffer[0].g_layer[0].g_bin[0].u_clock_gate.test_enable inverted at pin SE of u_event_control.g_counter[8].u_counter_gate.u_cell
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lapidary_tf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   108 passed, 0 failed
   check_targets: 11 passed, 0 failed
   scan_result: 8 chains shifted, every bit as expected
   check_resets: 6 passed, 0 failed
   views: 3 passed, 0 failed

The four-state reset check passed on the RTL and the synthesized netlist.
Every figure that the record check holds equals the value already in
``runs/signoff.csv``, so the file was not written again.
The synthesized netlist, the final DEF, the GDS and every hand-off view are
byte for byte those of run 17, whose views had been written again with the
reset inputs left out (Hand-off View Checks, section 4), so the figures that
the records read from run 17 hold for run 18. The following table gives the
main figures against their limits.

============================  ==================  ===========================
Figure                        Run 18              Limit
============================  ==================  ===========================
setup, func, SS               +46.8 ps            0
setup, shift, SS              +710.9 ps           0
hold, every mode, FF          +9.0 ps             0
synthesized cells             36,588 (36,114      111,000 (1.5 times 74,000)
                              without buffers
                              and ties)
die area                      17,820.99 um2       17,821 um2
IR drop                       1.35%               3% per rail
power, workload               44.84 mW            --
clock skew, clk_core SS       28.4 ps             --
port registers off the mean   12.5 ps             5% of the period or 30 ps
router and DRC markers        0, 0                0
============================  ==================  ===========================

5 Run 19
========

``signoff run signoff/lapidary_tf.toml --release`` then ran on the layout of
run 18 in the same checkout, at 8 threads, in 16 min 14 s. The release bars
passed with nothing open, since the project lists no open item:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 803 s
           note: the deck ran on 38 of the die's 187 windows; --seed draws others
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lapidary_tf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Commit fcf019b is therefore release 1.0 and carries the tag ``v1.0``. Later
commits change only the records and documents, and a change to the released
block goes through an engineering change (the specification, section 10).

Correction, 2026-12-20: the repository holds no tag. Release 1.0 is named by
its commit, fcf019b, as the README and the specification (section 10) name
it, and the statement above that it carries the tag ``v1.0`` is not true.

6 Not Checked
=============

The deck read 38 of the 187 windows in runs 18 and 19, the same default
draw. Sixteen more draws, seeds 17 to 32, then ran on the layout of run 18
with ``--only drc``, 4 to 6 threads each, and every one passed in 406 to
540 s, with no marker outside the rules that stock blocks break. The draws
overlap, and which windows each read was not taken out of the runs, so some
windows of the die may still never have been checked. No
[[fault]] of the project's own is listed, so the faults check had nothing to
plant. The mutant survivors left are given in the Testbench record,
section 3.3.
