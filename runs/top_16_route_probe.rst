Top run 16: detailed route of the frozen outline's top
=======================================================

1. Run
------

Top run 15 ended the route stage's global routing at -52.69 ps setup and
+6.30 ps hold with no overflow (step F, on the clock-tree abstract of
slice run 16). This run took that global-route database on 2026-12-27,
from 13:27, through the route stage's detailed route alone (the stage's
``detailed_route`` call with its settings, six threads, jemalloc), from a
probe script that was not committed; no stage before it was rebuilt.

2. Result
---------

The detailed router's violations after each pass were:

=====  ==========  ========  =====  ==========  ========
Pass   Violations  Time      Pass   Violations  Time
=====  ==========  ========  =====  ==========  ========
0      13,088      29 min    5      1,053       4 min
1      6,433       30 min    6      778         4 min
2      6,241       10 min    7      693         5 min
3      2,324       8 min     8      590         5 min
4      1,593       5 min     --     --          --
=====  ==========  ========  =====  ==========  ========

The peak memory was 13.0 GB. The report after pass 5 placed 1,004 of its
1,053 violations at x 160 to 180 um, y 0 to 40 um, the south end of the
spine where the rasterizer and shader pins and the capture registers sit;
by kind, end-of-line keep-out 481, shorts 222, metal spacing 124; by
layer M3 292, M2 282, M4 247. Top run 11 (old outline, twelve threads) had
gone 5,806 / 881 / 716 / 7 / 0.

The run was stopped by PID in pass 9, at about 15:16, to give its
threads to the slice runs; it had not converged, and no routed database
was written. The figures are on the slice's clock-tree abstract, not on a
routed slice's views.
