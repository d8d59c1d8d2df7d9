Slice run 20: incremental reroutes after the repairs
====================================================

1. Run
------

In slice run 17, variant B, setup stood at -65.0 ps at the end of the setup
repair and at -196.1 ps after the whole design was routed again: the full
reroute gave unchanged nets new detours. This run keeps the routes of the
nets that the repairs leave alone, as the flow scripts of the kit's
platform do: each reroute after a repair is an incremental one
(``global_route -start_incremental``, ``detailed_placement``,
``global_route -end_incremental``). The full reroutes had been chosen after
the slew repair's own incremental route stopped on GRT-0183 in slice run 16,
variant C; with M5 obstructed over the register files (variant E on) the
repair passes. Everything else is the flow of commit 206e24a. It ran on
2026-12-27 from the clock-tree database of slice run 16 (variants C and E),
at four threads.

2. Results
----------

=========================================  ===================  ===================
Step                                       Run 17 B (full       This run
                                           reroutes)            (incremental)
=========================================  ===================  ===================
First route                                0 overflowed,        0 overflowed,
                                           -548.68 ps           -548.68 ps
Setup repair: start, end (10 ps margin)    -260.4, -65.0 ps     -338.4, -156.8 ps
Reroute after the hold repair              0 overflowed         [ERROR GRT-0232]
Setup at the end of the stage              -196.10 ps           --
=========================================  ===================  ===================

After the slew repair the incremental route kept the first route's detours,
so the setup repair started from -338 ps instead of -260 ps and ended at
-157 ps. The last incremental route printed [WARNING GRT-0704] "Try reduce
the layer adjustment from 20% to 16%" and [ERROR GRT-0232] "Routing
congestion too high"; as in slice run 17, variant A, the session did not
exit after it and was stopped by hand.

3. Reading
----------

Keeping the first route's detours is worse than routing again: the first
route of this slice is itself the detoured one. The flow keeps its full
reroutes.
