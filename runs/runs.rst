.. ============================================================================
.. runs.rst : layout runs of the sector engine that decided the flow
.. ============================================================================

==========
Flow Runs
==========

1 Runs
======

The flow of Lapidary-TF runs from synthesis through placement, the clock
trees, routing and a last repair to the merged GDS and the hand-off views.
Runs 1 and 2 are the synthesis and placement of one run on commit beb7d85.
Runs 3 to 5, 13, 15, 16, 18 and 19 were made from a clean checkout of the named commit,
and runs 6 to 12, 14 and 17 in the working tree at the named commit, run 17
with the limits of RTL freeze copied in. Every run used 8 threads, and
each changed a setting or confirmed one. A record of each gives the report
lines, the cause and fix and the figures before and after.

The following table lists the runs. Setup is at SS in the functional mode with
5% OCV and 28 ps of setup uncertainty. Up to run 5 the clocks are ideal, the
wires are placement estimates and hold is at FF before the clock tree. From
run 6 on the clocks are propagated, runs 6 and 7 use placement estimates, and
runs 8 to 19 extracted wires, the sign-off's own in runs 9, 10 and 12 to 19. Overflow
is that of the last global placement up to run 5, and from run 8 on the
gcell edges that the global route leaves over its cut capacity, all within
the real one. DRC counts the router's markers, and for run 10 the deck's
markers that stock blocks do not have. Area counts cells, taps and macros in
the core, without fillers, and for the synthesis run cells and macros by the
synthesis estimate.

===  ======================  =======  ==========  ========  ========  ========  ========  =====  ================
Run  Record                  Commit   Stage       WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area (um2)
                                      reached                         (ps)
===  ======================  =======  ==========  ========  ========  ========  ========  =====  ================
1    `six_lane_synthesis`_   beb7d85  synthesis   -46.4     -2,421.6  --        --        --     8,207.7
2    `six_lane_placement`_   beb7d85  placement   +43.9     0.0       -10.2     0.0997    --     9,237.4 (58.0%)
3    `eight_lanes`_          ba2fdc3  placement   +38.4     0.0       -10.2     0.0983    --     9,988.3 (57.9%)
4    `m7_reserve`_           5bea916  placement   +29.9     0.0       -11.8     0.0989    --     9,975.1 (57.9%)
5    `supply_grid`_          11066d9  placement   +29.9     0.0       -11.8     0.0989    --     9,975.1 (57.9%)
6    `clock_tree`_           b747c2a  clock tree  +26.6     0.0       +10.0     --        --     10,720.4 (62.2%)
7    `clock_tree`_           b747c2a  clock tree  +23.4     0.0       +10.0     --        --     10,346.6 (60.0%)
8    `routing`_              b747c2a  routed      +36.0     0.0       +9.9      117       0      10,404.8 (60.4%)
9    `routing`_              b747c2a  sign-off    +43.2     0.0       +9.4      117       0      10,404.8 (60.4%)
                                      timing
10   `first_signoff`_        b747c2a  sign-off    +43.2     0.0       +9.4      117       46     10,404.8 (60.4%)
11   `first_signoff`_        69a5ec8  routed      +40.3     0.0       +8.3      82        0      10,401.4 (60.3%)
12   `first_signoff`_        69a5ec8  sign-off    +46.2     0.0       +9.1      82        0      10,401.4 (60.3%)
13   `clean_signoff`_        824abf2  sign-off    +46.2     0.0       +9.1      82        0      10,401.4 (60.3%)
14   `second_review`_        082bb82  sign-off    +46.8     0.0       +9.0      54        0      10,449.4 (60.6%)
                                      layout
15   `second_review`_        348bf2f  sign-off    +46.8     0.0       +9.0      54        0      10,449.4 (60.6%)
16   `second_review`_        7132916  sign-off    +46.8     0.0       +9.0      54        0      10,449.4 (60.6%)
17   `closure`_              d0e6239  sign-off    +46.8     0.0       +9.0      54        0      10,449.4 (60.6%)
                                      layout
18   `closure`_              fcf019b  sign-off    +46.8     0.0       +9.0      54        0      10,449.4 (60.6%)
19   `closure`_              fcf019b  release     +46.8     0.0       +9.0      54        0      10,449.4 (60.6%)
20   `speed_grade`_          c46851f  timing at   -24.2     -1,116.0  --        54        0      10,449.4 (60.6%)
                                      870 ps
21   `speed_grade`_          c46851f  sign-off    +26.0     0.0       +6.4      111       0      10,526.8 (61.1%)
                                      at 870 ps
22   `speed_grade`_          c46851f  sign-off    +26.0     0.0       +6.4      111       0      10,526.8 (61.1%)
                                      record
23   `speed_grade`_          c58e5f9  sign-off,   +46.8     0.0       +9.0      54        0      10,449.4 (60.6%)
                                      release
                                      1.0
23   `speed_grade`_          c58e5f9  sign-off,   +26.0     0.0       +6.4      111       0      10,526.8 (61.1%)
                                      grade
24   `speed_grade`_          c58e5f9  routed      +20.6     0.0       +9.4      55        0      10,446.4 (60.6%)
25   `speed_grade`_          c58e5f9  routed,     +24.3     0.0       +9.8      106       0      10,436.6 (60.5%)
                                      checks
26   `speed_grade`_          c58e5f9  sign-off    +30.3     0.0       +8.9      106       0      10,436.6 (60.5%)
                                      record
27   `speed_grade`_          5003b10  sign-off,   +46.8     0.0       +9.0      54        0      10,449.4 (60.6%)
                                      release
                                      1.0
27   `speed_grade`_          5003b10  sign-off,   +30.3     0.0       +8.9      106       0      10,436.6 (60.5%)
                                      grade
28   `speed_grade`_          5003b10  release,    +46.8     0.0       +9.0      54        0      10,449.4 (60.6%)
                                      release
                                      1.0
29   `speed_grade`_          5003b10  release,    +30.3     0.0       +8.9      106       0      10,436.6 (60.5%)
                                      grade
30   `min_hits`_             37761dc  ECO,        -28.0     -52.5     -6.1      --        0      --
                                      release
                                      1.0
31   `min_hits`_             37761dc  ECO,        +39.5     0.0       +10.4     --        0      10,493.5 (60.9%)
                                      release
                                      1.0
31   `min_hits`_             37761dc  ECO,        +8.2      0.0       +10.0     --        0      10,481.2 (60.8%)
                                      grade
32   `min_hits`_             37761dc  ECO,        +14.4     0.0       +10.4     --        0      10,488.2 (60.8%)
                                      release
                                      1.0
33   `min_hits`_             52ffb50  ECO,        +39.5     0.0       +10.3     --        0      10,483.7 (60.8%)
                                      release
                                      1.0
33   `min_hits`_             52ffb50  ECO,        +21.3     0.0       +10.0     --        0      10,472.1 (60.8%)
                                      grade
34   `min_hits`_             52ffb50  sign-off,   +46.8     0.0       +9.5      --        0      10,483.6 (60.8%)
                                      release
                                      1.0 ECO
34   `min_hits`_             52ffb50  sign-off,   +30.3     0.0       +9.4      --        0      10,472.2 (60.8%)
                                      grade ECO
35   `min_hits`_             51f2dcf  sign-off,   +46.8     0.0       +9.5      --        0      10,483.7 (60.8%)
                                      release
                                      1.0 ECO
35   `min_hits`_             51f2dcf  sign-off,   +30.3     0.0       +9.4      --        0      10,472.3 (60.8%)
                                      grade ECO
36   `min_hits`_             51f2dcf  sign-off    +46.8     0.0       +9.5      --        0      10,483.7 (60.8%)
                                      record,
                                      release
                                      1.0 ECO
36   `min_hits`_             51f2dcf  sign-off    +30.3     0.0       +9.4      --        0      10,472.3 (60.8%)
                                      record,
                                      grade ECO
37   `min_hits`_             db84070  sign-off    +46.8     0.0       +9.6      --        0      10,483.4 (60.8%)
                                      record,
                                      release
                                      1.0 ECO
37   `min_hits`_             db84070  sign-off    +30.3     0.0       +8.9      --        0      10,471.4 (60.7%)
                                      record,
                                      grade ECO
38   `min_hits`_             0ea17bc  sign-off,   +46.8     0.0       +9.0      54        0      10,449.4 (60.6%)
                                      release
                                      1.0
38   `min_hits`_             0ea17bc  sign-off,   +30.3     0.0       +8.9      106       0      10,436.6 (60.5%)
                                      grade
38   `min_hits`_             0ea17bc  sign-off,   +46.8     0.0       +9.6      --        0      10,483.4 (60.8%)
                                      release
                                      1.0 ECO
38   `min_hits`_             0ea17bc  sign-off,   +30.3     0.0       +8.9      --        0      10,471.4 (60.7%)
                                      grade ECO
39   `min_hits`_             0ea17bc  release,    +46.8     0.0       +9.6      --        0      10,483.4 (60.8%)
                                      release
                                      1.0 ECO
39   `min_hits`_             0ea17bc  release,    +30.3     0.0       +8.9      --        0      10,471.4 (60.7%)
                                      grade ECO
40   `min_hits`_             6ee0151  edits       --        --        --        --        --     --
41   `min_hits`_             6cd7779  sign-off,   +46.8     0.0       +9.0      54        0      10,449.4 (60.6%)
                                      release
                                      1.0
41   `min_hits`_             6cd7779  sign-off,   +30.3     0.0       +8.9      106       0      10,436.6 (60.5%)
                                      grade
41   `min_hits`_             6cd7779  sign-off,   +46.8     0.0       +9.6      --        0      10,483.4 (60.8%)
                                      release
                                      1.0 ECO
41   `min_hits`_             6cd7779  sign-off,   +30.3     0.0       +8.9      --        0      10,471.4 (60.7%)
                                      grade ECO
42   `min_hits`_             6cd7779  ECO,        +46.8     0.0       +9.6      --        0      10,483.4 (60.8%)
                                      release
                                      1.0
42   `min_hits`_             6cd7779  ECO,        +30.3     0.0       +8.9      --        0      10,471.4 (60.7%)
                                      grade
43   `min_hits`_             6cd7779  release,    +46.8     0.0       +9.6      --        0      10,483.4 (60.8%)
                                      release
                                      1.0 ECO
43   `min_hits`_             6cd7779  release,    +30.3     0.0       +8.9      --        0      10,471.4 (60.7%)
                                      grade ECO
44   `wide`_                 bf3b050  synthesis   -132.1    -24,222   --        --        --     10,725.1
45   `wide`_                 4ad8ef3  routed      +30.5     0.0       +7.7      1         0      12,743.5 (60.9%)
46   `wide`_                 4ad8ef3  sign-off    +41.3     0.0       +8.2      1         0      12,743.5 (60.9%)
47   `wide`_                 985edbc  sign-off    +41.3     0.0       +8.2      1         0      12,743.5 (60.9%)
48   `wide`_                 fc076ab  sign-off,   +46.8     0.0       +9.0      54        0      10,449.4 (60.6%)
                                      release
                                      1.0
48   `wide`_                 fc076ab  sign-off,   +30.3     0.0       +8.9      106       0      10,436.6 (60.5%)
                                      grade
48   `wide`_                 fc076ab  sign-off,   +46.8     0.0       +9.6      --        0      10,483.4 (60.8%)
                                      release
                                      1.0 ECO
48   `wide`_                 fc076ab  sign-off,   +30.3     0.0       +8.9      --        0      10,471.4 (60.7%)
                                      grade ECO
48   `wide`_                 fc076ab  sign-off,   +41.3     0.0       +8.2      1         0      12,743.5 (60.9%)
                                      derivative
49   `wide`_                 fc076ab  release,    +41.3     0.0       +8.2      1         0      12,743.5 (60.9%)
                                      derivative
50   `wide_min_hits`_        21193bb  ECO, no     +29.0     0.0       +2.6      --        0      --
                                      spares
51   `wide_min_hits`_        38fac31  ECO         +28.6     0.0       +7.7      --        0      12,920.9 (61.8%)
52   `wide_min_hits`_        a20392d  sign-off,   +39.4     0.0       +8.3      --        0      12,920.9 (61.8%)
                                      derivative
                                      ECO
53   `wide_min_hits`_        951b2ab  sign-off,   +46.8     0.0       +9.0      54        0      10,449.4 (60.6%)
                                      release
                                      1.0
53   `wide_min_hits`_        951b2ab  sign-off,   +30.3     0.0       +8.9      106       0      10,436.6 (60.5%)
                                      grade
53   `wide_min_hits`_        951b2ab  sign-off,   +46.8     0.0       +9.6      --        0      10,483.4 (60.8%)
                                      release
                                      1.0 ECO
53   `wide_min_hits`_        951b2ab  sign-off,   +30.3     0.0       +8.9      --        0      10,471.4 (60.7%)
                                      grade ECO
53   `wide_min_hits`_        951b2ab  sign-off,   +41.3     0.0       +8.2      1         0      12,743.5 (60.9%)
                                      derivative
53   `wide_min_hits`_        951b2ab  sign-off,   +39.4     0.0       +8.3      --        0      12,920.9 (61.8%)
                                      derivative
                                      ECO
54   `wide_min_hits`_        951b2ab  release,    +39.4     0.0       +8.3      --        0      12,920.9 (61.8%)
                                      derivative
                                      ECO
55   `wide_min_hits_zwin`_   d5cf29d  mapping,    -46.7     --        --        --        --     12,920.9 (61.8%)
                                      expected
56   `wide_min_hits_zwin`_   69a811d  metal ECO,  +24.8     0.0       +7.7      --        0      12,920.9 (61.8%)
                                      trial
                                      sign-off
57   `wide_min_hits_zwin`_   b121daf  metal ECO,  +35.7     0.0       +8.3      --        0      12,920.9 (61.8%)
                                      trial
                                      sign-off
58   `wide_min_hits_zwin`_   3a41c78  sign-off,   +35.7     0.0       +8.3      --        0      12,920.9 (61.8%)
                                      metal ECO
59   `wide_min_hits_zwin`_   5d9f6ac  sign-off,   +46.8     0.0       +9.0      54        0      10,449.4 (60.6%)
                                      release
                                      1.0
59   `wide_min_hits_zwin`_   5d9f6ac  sign-off,   +30.3     0.0       +8.9      106       0      10,436.6 (60.5%)
                                      grade
59   `wide_min_hits_zwin`_   5d9f6ac  sign-off,   +46.8     0.0       +9.6      --        0      10,483.4 (60.8%)
                                      release
                                      1.0 ECO
59   `wide_min_hits_zwin`_   5d9f6ac  sign-off,   +30.3     0.0       +8.9      --        0      10,471.4 (60.7%)
                                      grade ECO
59   `wide_min_hits_zwin`_   5d9f6ac  sign-off,   +41.3     0.0       +8.2      1         0      12,743.5 (60.9%)
                                      derivative
59   `wide_min_hits_zwin`_   5d9f6ac  sign-off,   +39.4     0.0       +8.3      --        0      12,920.9 (61.8%)
                                      derivative
                                      ECO
59   `wide_min_hits_zwin`_   5d9f6ac  sign-off,   +35.7     0.0       +8.3      --        0      12,920.9 (61.8%)
                                      metal ECO
60   `wide_min_hits_zwin`_   5d9f6ac  release,    +35.7     0.0       +8.3      --        0      12,920.9 (61.8%)
                                      metal ECO
61   `release_1_5_1`_        5d9f6ac  rebuild,    +23.8     0.0       +7.7      --        0      12,920.9 (61.8%)
                                      metal ECO
63   `release_1_5_1`_        7199243  sign-off,   +35.7     0.0       +8.3      --        0      12,920.9 (61.8%)
                                      metal ECO
64   `release_1_5_1`_        7199243  release,    +35.7     0.0       +8.3      --        0      12,920.9 (61.8%)
                                      metal ECO
65   `lookup_stop`_          0bc13fe  ECO,        +37.2     0.0       +9.8      --        0      10,452.1 (60.6%)
                                      release
                                      1.0
65   `lookup_stop`_          0bc13fe  ECO,        +24.3     0.0       +9.8      --        0      10,439.2 (60.6%)
                                      grade
65   `lookup_stop`_          0bc13fe  ECO,        +37.1     0.0       +10.3     --        0      10,486.0 (60.8%)
                                      release
                                      1.0
                                      MIN_HITS
65   `lookup_stop`_          0bc13fe  ECO,        +24.1     0.0       +9.8      --        0      10,473.8 (60.8%)
                                      grade
                                      MIN_HITS
66   `lookup_stop`_          f3030dc  sign-off,   +46.8     0.0       +9.0      --        0      10,452.1 (60.6%)
                                      release
                                      1.0
66   `lookup_stop`_          f3030dc  sign-off,   +30.3     0.0       +8.9      --        0      10,439.2 (60.6%)
                                      grade
66   `lookup_stop`_          f3030dc  sign-off,   +46.9     0.0       +9.6      --        0      10,486.0 (60.8%)
                                      release
                                      1.0
                                      MIN_HITS
66   `lookup_stop`_          f3030dc  sign-off,   +30.3     0.0       +8.9      --        0      10,473.8 (60.8%)
                                      grade
                                      MIN_HITS
67   `lookup_stop`_          2ff9f77  sign-off,   +46.8     0.0       +9.0      --        0      10,452.1 (60.6%)
                                      release
                                      1.0 ECO
67   `lookup_stop`_          2ff9f77  sign-off,   +30.3     0.0       +8.9      --        0      10,439.2 (60.6%)
                                      grade
                                      ECO
67   `lookup_stop`_          2ff9f77  sign-off,   +46.9     0.0       +9.6      --        0      10,486.0 (60.8%)
                                      release
                                      1.0
                                      MIN_HITS
67   `lookup_stop`_          2ff9f77  sign-off,   +30.3     0.0       +8.9      --        0      10,473.8 (60.8%)
                                      grade
                                      MIN_HITS
67   `lookup_stop`_          2ff9f77  sign-off,   +41.3     0.0       +8.2      1         0      12,743.5 (60.9%)
                                      derivative
67   `lookup_stop`_          2ff9f77  sign-off,   +39.4     0.0       +8.3      --        0      12,920.9 (61.8%)
                                      derivative
                                      ECO
67   `lookup_stop`_          2ff9f77  sign-off,   +35.7     0.0       +8.3      --        0      12,920.9 (61.8%)
                                      metal ECO
68   `lookup_stop`_          2ff9f77  release,    +46.8     0.0       +9.0      --        0      10,452.1 (60.6%)
                                      release
                                      1.0 ECO
68   `lookup_stop`_          2ff9f77  release,    +30.3     0.0       +8.9      --        0      10,439.2 (60.6%)
                                      grade
                                      ECO
68   `lookup_stop`_          2ff9f77  release,    +46.9     0.0       +9.6      --        0      10,486.0 (60.8%)
                                      release
                                      1.0
                                      MIN_HITS
68   `lookup_stop`_          2ff9f77  release,    +30.3     0.0       +8.9      --        0      10,473.8 (60.8%)
                                      grade
                                      MIN_HITS
68   `lookup_stop`_          2ff9f77  release,    +35.7     0.0       +8.3      --        0      12,920.9 (61.8%)
                                      metal ECO
===  ======================  =======  ==========  ========  ========  ========  ========  =====  ================

The synthesis figures of run 1 are the synthesis tool's own estimate, with
ideal clocks and wires by fan-out, before any repair. Run 6 had the scan
chains in their placement order, and its setup is that at the end of repair.
The areas of runs 6 and 7 are the legalizer's count. Run 19 is the sign-off
command's release run on the layout of run 18. Runs 20 to 26 belong to the
1.15 GHz grade. Run 20 timed the layout of run 18 at 870 ps, and runs 21 and
22 signed off the grade's layout synthesized at 870 ps, made in the working
tree of commit c46851f with the grade's constraints added, and run 20 used
4 threads in OpenROAD's timer. Run 23 was
``make signoff`` of both levels from a clean checkout, with a row for each.
Runs 24 and 25 were made in the working tree of commit c58e5f9 with their
changes, and their figures are the flow's own. Run 26 signed off the layout
of run 25. Run 27 was ``make signoff`` of both levels from a clean checkout
of release 1.1, and runs 28 and 29 the sign-off command's release runs on
its layouts. Runs 30 to 33 applied the MIN_HITS change to copies of the
routed databases of run 27 in a scratch folder, with the RTL patch of each
row's commit changed as the record gives, and their figures are the layout
tool's own after its timing repair (run 30 before any repair). From run 34
on the change ran through ``make`` in the working tree of the named commit.
An ECO's incremental global route reports no overflow, so that column is
empty for it. Run 38 was ``make signoff`` of all four levels from a clean
checkout of release 1.2, with a row for each, and run 39 the sign-off
command's release runs of both ECO levels on its layouts. Run 40 is the
comparison of the ECO's two netlists on one hardware thread, which stopped
the build at the edits and has no layout figures. Run 41 was ``make
signoff`` of all four levels from a clean checkout of 6cd7779, whose ECO
edits come from the committed point list. Run 42 built the ECO stages again
from empty folders on the released databases of run 38, and its layouts equal
those of runs 38 and 41 byte for byte, so its figures are theirs. Run 43 was
the release runs of both ECO levels on the layouts of run 41. Runs 44 to 47
belong to the two-slot derivative. Run 44's figures are the synthesis tool's
own, with ideal clocks and wires by fanout, and its area counts cells and
macros. Run 45 tried floorplans in a scratch folder at 4 threads, and its
figures are the layout tool's own. Runs 46 and 47 ran through ``make`` in the
working tree, run 46 before the outline was frozen, and gave the same layout.
Run 47 is the derivative's RTL freeze, at the RTL of commit bf3b050. Run 48
was ``make signoff`` of all five levels from a clean checkout of release
1.3, with a row for each, and run 49 the sign-off command's release run of
the derivative on its layout. Runs 50 to 54 belong to release 1.4, the
``MIN_HITS`` change on the derivative. Run 50 ran the change's stage without
spares in a scratch folder, and its figures are the layout tool's own after
the cones were routed, before repair. Run 51 ran the change with its spares
through ``make``, and its figures are the layout tool's own after repair.
Run 52 signed off the level with ``--record``. Run 53 was ``make signoff`` of
all six levels from a clean checkout of release 1.4, with a row for each,
and run 54 the sign-off command's release run of the new level on its
layout. Runs 55 to 58 belong to release 1.5, the z acceptance change in
metal on release 1.4. Runs 55 to 57 ran through ``make`` in the working tree
on top of the named commit, with the level's scripts not yet committed. Run 55's setup is the
mapping stage's expectation from placement estimates, with no routing. Run
56's figures are the layout tool's own after routing, and run 57's the
sign-off's of a trial run without the function checks. Run 58 signed off the
level with ``--record``. Run 59 was ``make signoff`` of all seven levels
from a clean checkout of release 1.5, with a row for each, and run 60 the
sign-off command's release run of the new level on its layout. Run 61
rebuilt the layouts and views of all seven levels from a clean checkout of
release 1.5 without the sign-off, and its row gives the layout tool's own
figures of release 1.5. Run 62, the DRC draws on run 61's layouts, has no
row. Run 63 was ``make signoff`` of all seven levels from a clean checkout
of release 1.5.1, whose figures equal run 59's at every level, and its row
gives release 1.5's. Run 64 was the release run of release 1.5 on its
layout. Run 65 made the lookup-stop ECO on the four levels of release 1.0's
outline in the working tree, and its rows give the layout tool's figures.
Run 66 signed those four levels off with ``--record``. Run 67 was ``make
signoff`` of all seven levels from a clean checkout of release 1.6, whose
layouts equal those of runs 65 and 66, and run 68 the release run of the
four changed levels and of release 1.5 on its layouts.

.. _six_lane_synthesis: six_lane_synthesis.rst
.. _six_lane_placement: six_lane_placement.rst
.. _eight_lanes: eight_lanes.rst
.. _m7_reserve: m7_reserve.rst
.. _supply_grid: supply_grid.rst
.. _clock_tree: clock_tree.rst
.. _routing: routing.rst
.. _first_signoff: first_signoff.rst
.. _clean_signoff: clean_signoff.rst
.. _speed_grade: speed_grade.rst
.. _second_review: second_review.rst
.. _closure: closure.rst
.. _min_hits: min_hits.rst
.. _wide: wide.rst
.. _wide_min_hits: wide_min_hits.rst
.. _wide_min_hits_zwin: wide_min_hits_zwin.rst
.. _release_1_5_1: release_1_5_1.rst
.. _lookup_stop: lookup_stop.rst

2 State
=======

At run 18 the routed block passes the whole sign-off against the limits of
RTL freeze (SIGNOFF PASS, 29 checks) from a clean checkout of the release
commit, and the project's own checks pass on it and its views. The following
table gives the figures of run 18 against their limits.

=========================  ==============================  ==================
Figure                     Run 18                          Limit
=========================  ==============================  ==================
Setup, worst mode and      +46.8 ps (func, SS)             0
corner
Hold, worst mode and       +9.0 ps (FF)                    0
corner
Router markers, DRC rules  0, 0                            0
Clock skew                 28.4 ps                         --
Port registers off the     12.5 ps                         5% of the period
mean arrival                                               or 30 ps
IR drop                    1.35% (sign-off)                3%
SLVT share                 3.4% of 41,608 cells            25%
Utilization                52.0% at the floorplan,         52%
                           60.6% routed
Die area                   17,820.99 um2                   17,821 um2
Power                      44.84 mW                        --
=========================  ==============================  ==================

3 Test Time
===========

Continuous integration runs ``make test`` on a clean checkout. The following
table gives the time of each flow step at 8 threads from an empty build
folder, on commit 11066d9, with each target run on its own.

=====================  ========
Step                   Time (s)
=====================  ========
synthesis              39.6
floorplan              2.1
power grid             2.3
scan swap              2.3
placement              27.8
check-equivalence      21.6
check-early            195.0
check-floorplan        1.4
total                  292
=====================  ========

The whole of ``make test`` on commit 5ac0b8d took 7 min 1 s, with the bench
(162 s) and the early sign-off (162 s) as its longest steps. On commit
03c4ab4, with the reset check as an eleventh step, the continuous
integration script took 6 min 26 s on a clean clone with an empty home
folder, and passed all eleven steps. On commit 0e1bc17, with the bench's
timing pairs and faster ring clocks, it took 6 min 53 s in the same way and
again passed all eleven. On commit 5003b10, with the 1.15 GHz grade's four
steps added, it took 8 min 43 s on a clean clone with an empty home folder,
while a whole sign-off ran beside it, and passed all fifteen. On commit
96673a4, with the four steps of release 1.2 added (the patches applied, the
changed model's tests and the bench of both ECO levels), it took 11 min 13 s
on a clean clone with an empty home folder, with sign-off runs beside it,
and passed all nineteen. Placement of
38,000 cells takes under half a minute, so nothing in the flow needs cutting.

The stages after placement are not part of ``make test``. The following table
gives their time at 8 threads from the placed block, on commit 69a5ec8, each
target run on its own. Placement itself took 28.4 s on the same commit.

=====================  ========
Step                   Time (s)
=====================  ========
clock tree             41.4
routing                42.9
final repair           15.1
GDS                    19.8
hand-off views         21.1
total                  140.3
=====================  ========

The whole sign-off takes about 21 min at 8 cores, and ``make signoff`` from
an empty build folder, layout included, took 20 min 58 s in run 18. Its longest checks, the RTL
comparison, the mutants, gate simulation and the deck, take 18 to 21 min
each and run side by side.
