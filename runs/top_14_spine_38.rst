Top run 14: a 38 um spine
=========================

1. Run
------

With a 30 um spine no placement routed (top runs 12 and 13: the best, with
the capture registers spread 40 um beyond the pins and the outstanding map
left free, ended the make rule's 30-iteration probe with 50 overflowed
tiles; regions for the map made it far worse). About 1,590 nets cross the
spine's south end, on about 1,460 vertical tracks after the router's 25%
adjustment. This run widens the spine to 38 um, which adds about 27% of the
spine's vertical tracks and 1,600 um2 of its rows, and changes nothing else
from the flow of commit 86e3d2a. The die stays within its goal.

It was built by the make rules on 2026-12-27 from the synthesis of top run
12, on the clock-tree abstract of slice run 16, at four threads, to
placement, then probed with ``make kewanee_rop-congestion`` (30 extra
iterations) and checked with ``make kewanee_rop-check``.

2. Results
----------

=========================================  =================  =================
Figure                                     Top run 12 (b),    Top run 14,
                                           30.24 um spine     38.02 um spine
=========================================  =================  =================
Die                                        309.312 x 218.160  317.088 x 218.160
                                           um, 67,480 um2     um, 69,176 um2
Aspect                                     1.42:1             1.45:1
Placement setup, hold (slice's tree        +10.54, +4.37 ps   +13.39, +4.90 ps
abstract)
Strip utilization                          31.3%              25.8% of 10,059
                                                              um2 of rows
Probe, 30 extra iterations                 50 overflowed      0 overflowed
                                           (20 min)           (9 min 17 s)
Probe's use of the tracks, M2 to M7        22.1%              15.7%
=========================================  =================  =================

The floorplan check passed every item (spine 38.02 um apart, with the
check's limits moved to 38 to 39 um; 30.24 um fails them). The sign-off
feed points under the bumps were written again for this die by the grid
stage (``signoff/kewanee_rop.toml``).

3. Clock tree and global route
------------------------------

The placement was taken through the clock-tree stage by its make rule
(``make kewanee_rop-cts``, same abstract, four threads): setup +2.65 ps and
hold +7.59 ps with placement parasitics. A probe of the clock-tree database
(the route stage's global route with ``-allow_congestion``, 30 extra
iterations, then the global-route parasitics) left 9 overflowed tiles
(M6 6, M7 2, M4 1) and read setup -1,079.21 ps, hold -55.70 ps and TNS
-174,235 ps before any repair; the worst endpoints are the outstanding
map's bit registers (``u_spine.u_omap.outstanding[288..331]``). The route
stage's own global route, which runs without ``-allow_congestion``, would
stop on those 9 tiles.

The same probe then ran the route stage's repairs on the global-route
parasitics: the slew repair (690 buffers in 363 nets) brought setup to
-392.5 ps, the setup repair ended at -0.26 ps (TNS -0.3 ps, one endpoint,
``u_spine.u_omap.oldest_group[67]``), and the hold repair started from
-55.70 ps over 650 endpoints (the map's bit registers) and ended with
[WARNING RSZ-0064] "Unable to repair all hold checks within margin". The
probe's incremental route and its final figures had not been reached when
this record was written.

4. Not done
-----------

The top has not been routed in this outline: its route stage's global route
leaves 9 overflowed tiles after the clock tree, and the slice of the frozen
outline does not close setup (slice runs 17 to 19), so there are no routed
views to build it on.
