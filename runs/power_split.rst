.. ============================================================================
.. power_split.rst : workload power by cells and SRAMs, leakage by flavour
.. ============================================================================

=====================
Power Split
=====================

1 Run
=====

The power below is that of the sign-off's power check in run 17, a full
``make signoff`` of main with the new locked limits. The final netlist runs
the workload for 7,846.7 ns with ``clk_core`` at 941 ps, at TT with the
sign-off's own TT extraction, and its activity comes from a run without cell
delays, so glitches are not counted. The run's verdict was SIGNOFF FAIL on
coverage, mutants and gate simulation, which are bench checks. The power
check itself passed with 4 of 4 items.

Run 17 replaces run 16, whose reports are not on this machine, so only the
totals can be compared. Run 17 gave 44.836 mW (351.8 nJ over the workload),
and run 16 gave 44.84 mW (44.836 mW in the record of the second review), with
37.04 mW in the SRAMs in both.

2 Split
=======

The following table splits the workload's power by part. The totals and the
groups are the sign-off's figures (``report.json``), and the parts within the
cells come from its table of instances (``power/instances.tsv``). The clock
network is the 807 tree buffers, the 9 buffers that feed the SRAM clock pins
and the 481 clock gates. The registers' own clock pins count with the
registers. Logic includes the 2,489 hold buffers (0.307 mW) and the port
buffers.

===================================  ========  =========  =======  ========
Part (mW)                            Internal  Switching  Leakage  Total
===================================  ========  =========  =======  ========
clock network (1,297 cells)          1.457     1.753      0.011    3.221
registers (10,570)                   2.059     0.166      0.032    2.256
logic and buffers (29,741)           0.848     1.433      0.038    2.319
all cells (41,608)                   4.364     3.352      0.081    7.797
SRAMs by their Liberty views (9)     25.752    0.027      1.160    26.939
SRAMs, the specification's power     --        --         --       10.100
all SRAMs                            --        --         --       37.039
block                                30.116    3.379      1.241    44.836
===================================  ========  =========  =======  ========

The SRAMs take 82.6% of the block's power and the cells 17.4%. Within the
cells, the clock network takes 41% (7.2% of the block), and leakage is 1.0%.

Every SRAM figure is an estimate. The 26.939 mW come from the internal and
leakage tables of the SRAMs' typical-only views at the workload's activity,
and the 10.100 mW are the specification's fixed figures (1.2 mW a hit memory,
0.5 mW for the table), which the sign-off adds to each instance. The
switching power of the nets that end at SRAM pins also uses those views' pin
capacitance. The cell figures rest on the cells' own TT views.

3 Leakage by Flavour
====================

The leakage of the cells is small at TT, where the power check runs. The
ASAP7 views put SS at 100 C and 0.63 V, where the cells leak about nine
times as much. The following table gives the cells' leakage at each corner,
from each cell's state mean in its Liberty view (``scripts/cell_leakage.py``
on ``final.v``). The state mean gives 0.097 mW at TT, where the sign-off,
which weights the states by the workload, gives 0.081 mW.

=======================================  ========  ========  ========
Leakage (mW)                             SS        TT        FF
=======================================  ========  ========  ========
LVT, 40,198 cells                        0.691     0.071     0.039
SLVT, 1,410 cells                        0.157     0.026     0.016
all cells                                0.848     0.097     0.055
every LVT cell as its RVT twin           0.258     0.033     0.021
=======================================  ========  ========  ========

A later leakage recovery can therefore save at most 0.064 mW of the
workload's 44.836 mW at TT, and 0.59 mW at SS. It starts from a block with no
RVT cell, because synthesis and the layout bar RVT. The reason is given in
the Synthesis and Layout notes, section 2, and rests on the run in section 4.

4 RVT Offered
=============

The specification caps SLVT at 25% and leaves LVT and RVT free. To see what
RVT would bring, the current RTL was synthesized with RVT offered, in a
private copy of the synthesis script, and taken through every layout stage
with RVT allowed, in a private copy of the flow's scripts, at 4 threads. The
route stage first stopped at the fill, because the flow's fill list holds
LVT and SLVT fillers only and the placer found none for the RVT implant.
With ``FILLER_ASAP7_75t_R`` and ``FILLERxp5_ASAP7_75t_R`` added, routing
and the last repair went through with no marker. The following table
compares that block with run 17. Setup, hold and the clock figures are the
flow's own reports on its own extraction, because the sign-off was not run
on the RVT block.

===================================  ============  ============
Figure                               Run 17        RVT offered
===================================  ============  ============
RVT share, synthesis                 1.3%          81.2%
Synthesis estimate at 941 ps         +1 ps         +4 ps
Setup at SS, placement               +35.6 ps      +5.7 ps
Setup at SS, clock tree              +26.3 ps      +25.9 ps
Setup at SS, routed                  +39.4 ps      +18.1 ps
Hold at FF, routed                   +9.8 ps       +9.7 ps
RVT share, routed                    0.0%          77.5%
SLVT share, routed                   3.4%          6.0%
Clock tree buffers                   807           984
clk_core insertion at SS, mean       204.4 ps      227.8 ps
Utilization, routed                  60.6%         60.4%
Cell leakage at TT                   0.097 mW      0.057 mW
Cell leakage at SS                   0.848 mW      0.442 mW
===================================  ============  ============

The 1.3% of run 17's synthesis are the 481 clock gates that the RTL's
wrapper names as ``ICGx1_ASAP7_75t_R``. The layout resizes them to LVT and
SLVT, since RVT is barred there.

RVT saves 0.040 mW at TT, 0.09% of the workload's power, and 0.41 mW at SS.
For it the routed block gives up 21.3 ps of its 39.4 ps of setup at SS, and
repair turns to SLVT for the paths that RVT made late, whose leakage eats
part of the saving. Neither the sign-off, the GDS with the RVT implant nor
the DRC deck was run on that block.

``cell_leakage.py`` stops on a cell that has no Liberty leakage, on a
library it cannot find and when ``FLOW_HOME`` is not set. A netlist with one
cell renamed to ``BUFx99_ASAP7_75t_L`` failed so.

5 Flow Estimate and Sign-off
============================

The layout flow prints its own static drop at the end of each stage from
placement on, and the sign-off's IR check judges the limit of 3% per rail.
On the grade the flow's estimate read 3.09% on VSS in run 21 and 2.37% in
run 25, while the sign-off read 1.44% on both layouts. The two were compared
item by item from their scripts, logs and reports, for runs 21 and 25 and for
release 1.0 as rebuilt in run 27. The following table gives the comparison on
the grade's released layout (runs 25 to 27, VSS). Rows marked (inferred) were
recomputed for this comparison with the open timer on the same database and
extraction, since the flow writes no power by instance.

=====================  ============================  ============================
Item                   Flow estimate                 Sign-off IR check
=====================  ============================  ============================
corner and supply      SS, 0.63 V                    TT, 0.70 V
activity               the timer's default, no       the workload run of the
                       activity read                 testbench, every pin
                                                     annotated
SRAM power             1.2 and 0.5 mW in place of    Liberty at the workload plus
                       Liberty (inferred), 10.10 mW  1.2 or 0.5 mW, 39.14 mW
cell power             44.5 mW (inferred)            8.73 mW
total                  54.4 mW, 86 mA a rail         47.87 mW, 68 mA a rail
sources                the eight M9 pin shapes of    the eight M9 pin shapes of
                       each rail, no bump model      each rail, ideal
M8 and M9              about 0.34 and 0.36 ohm a     0.401 ohm a square
                       square (inferred)
worst point            a clock buffer of the east    the window table,
                       strip, x 154.5 um             (67.74, 54.43) um
drop, VDD and VSS      14.6 and 14.9 mV,             9.76 and 10.06 mV,
                       2.31 and 2.37%                1.39 and 1.44%
=====================  ============================  ============================

The sources are the same, and the sign-off's M8 and M9 are the more
resistive, so the gap lies in the power map. At the timer's default
activity the cells draw five times their workload power, 18.0 mW of it east
of the M7 reserve's edge (x = 108.592 um), where the grid reaches them over
M6 only. The flow's worst drop is therefore in the east strip. On the
workload the SRAMs draw 82% of the power, the cells east of the edge draw
1.96 mW, and the sign-off's worst point is the window table, which drops
1.70 mV in the flow's estimate and 10.06 mV in the sign-off. The supplies
differ too, so the sign-off's 10.06 mV would read 1.60% of 0.63 V.

The flow's totals of runs 21 and 25 differ by under 1% (54.0 and 54.4 mW),
yet its VSS figure fell from 19.5 to 14.9 mV. Run 21 puts 22.9 mW of cell
power east of the edge at the default activity against 18.0 mW in run 25
(inferred), about the same share. The sign-off read 10.06 mV at the window
table in both runs.

The following could not be established from the reports. The layout tool
does not log how it forms its sources, and that the flow replaces the SRAMs'
Liberty power rather than adding to it rests on the recomputed totals, which
agree within 0.2 mW. The specification gives 3% per rail without naming the
supply, and the two analyses take 0.70 V and 0.63 V. Neither counts glitch
power or the top's own grid. The integration notes (sections 11.5 and 12.3)
give the figure that a top should budget.
