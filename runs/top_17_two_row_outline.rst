Top run 17: the top in the two-row outline with the current flow
=================================================================

1. Run
------

After slice run 22 left the one-row slice unrouted, the top's floorplan
settings went back to those of top run 11 (the spine takes the width that
gives a 1.38:1 die, at least 20 um; capture registers within 5 um of the pin
span; placement density 0.35), with the rasterizer and shader pins over
72 um instead of 80 um so that they stay within the spine. Everything else
is as at commit 5458e72 (one tap master at both levels, resistance-aware
routes, 60 congestion iterations). The run was made by make on 2026-12-27
from 15:43, on the clock-tree abstract of slice run 22's variant O, from
synthesis to the route stage (four threads to the clock tree, three in the
route stage).

2. Results
----------

=============================  =============================================
Stage                          Figures
=============================  =============================================
Floorplan                      die 329.184 x 239.760 um (1.37:1, 78,925 um2),
                               spine 75.168 um, pair channel 6.504 um
Placement                      setup +4.92 ps, hold +3.77 ps; strip rows
                               13.3% filled; probe (60 iterations) no
                               overflow, 321,823 um, 9.64% of M2 to M7
Clock tree                     setup +7.68 ps, hold +8.87 ps
Route stage, first route       no overflow, 336,886 um, 10.05% of M2 to M7,
                               2 min 13 s
End of global routing          setup +15.66 ps, hold +9.69 ps (7 buffers
                               and 12 resizes for slew, 2 hold buffers)
Detailed route                 0 violations after five passes
=============================  =============================================

The detailed route, at three threads beside the slice runs, went 4,391 /
523 / 290 / 11 / 0 in 1 h 48 min (peak 15.0 GB, 303,866 um of wire; top
run 11: 5,806 / 881 / 716 / 7 / 0 in 77 min at four threads).

The repair and final stages then ran by make on the routed database
(18:13 to 18:30), on the routed views of slice run 22 O (one short left in
that slice, section 5 of its record) instead of the clock-tree abstract:
the extracted route read -0.26 ps setup and +3.90 ps hold, one round of
threshold swaps (12 cells, and 8 slew drivers) brought setup to +26.98 ps
without a reroute, and the three hold rounds left hold at +3.90 ps (top
run 11: +14.04 ps and +4.31 ps). The clock-tree abstract had given the
slice tree as 190.7 to 251.5 ps at the slow corner and the routed views
give 161.0 to 219.8 ps, so the top's registers were balanced about 30 ps
late against the routed slices.

The flat checks of ``make checks`` were then run on this pair (slice run
22 O's final database with top run 17's, from a clone whose build folder
links to both; 18:31 to 18:45):

==========================  ==========================================
Check                       Result
==========================  ==========================================
flat_timing func, SS        FAIL: setup -8.82 ps on one endpoint
                            (``scan_in[14]`` to the scan input of
                            ``u_slice1/app_seq_q[0]``, launch clock
                            434.8 ps against 374.7 ps at the capture);
                            hold +5.44 ps
flat_timing func, FF        PASS: setup +210.97 ps, hold +3.90 ps
flat_timing shift, SS, FF   PASS
port_budgets func, SS       FAIL: 93 misses, hold margins of 92 port
                            copies below zero, down to -16.0 ps
                            (``px_data``, ``px_valid`` and the ``sts_``
                            outputs)
port_budgets func, FF       PASS
clock_tree func, SS, FF     PASS: insertion 454.2 ps, skew 73.8 ps
==========================  ==========================================

This repeats what top run 10 had found: a top balanced on the clock-tree
abstract leaves its registers late against the routed slices, and the
repair stage, which does not touch the tree, does not take it back. A
make order in which the top is placed and routed on that abstract while
the slice routes (for a shorter ``make signoff``) was therefore not
committed as it stood: the abstract modelled the tree's wires with the
platform's clock RC (51 ohm/um). With the clock-tree stage's M5 RC the
same database reads the slice tree as 175.9 to 223.9 ps, about 10 ps from
the routed views instead of 30 ps (variant B, below).

Variant B repeated the run from the grid-stage database (same floorplan,
scan and grid) on an abstract of the same slice database written with the
clock-tree stage's M5 wire RC (slice tree 175.9 to 223.9 ps at the slow
corner), by make on 2026-12-27 from 18:49: placement +5.19 ps, tree
+0.73 ps / +9.12 ps (register tree 491.8 ps against 488.0 ps at the slice
sinks), end of global routing +2.78 ps / +9.56 ps, detailed route 4,377 /
451 / 267 / 2 / 0 (six threads, 49 minutes for the stage), then the repair
and final stages on the routed views of slice run 22 O after its reroute
round (the extracted route read -16.67 ps; threshold swaps gave +15.12 ps,
final +19.38 ps setup, +5.40 ps hold). The flat checks on this pair (20:14
to 20:23) all passed:

==========================  ==========================================
Check                       Result
==========================  ==========================================
flat_timing func, SS        setup +11.11 ps, hold +22.80 ps
flat_timing func, FF        setup +244.95 ps, hold +5.40 ps
flat_timing shift, SS, FF   pass (hold +22.80 ps and +5.40 ps)
port_budgets func, SS, FF   no miss; tightest hold margins 8.6 ps and
                            13.7 ps
clock_tree func, SS, FF     insertion 435.5 ps, skew 51.7 ps
==========================  ==========================================

So the top can be placed, given its tree and routed on the clock-tree
abstract, beside the slice's own route, once the abstract models the
tree's wires as the clock-tree stage does; the flow's make order now does
so. The top was not taken to sign-off in this session.

The floorplan check passes every item but the die area (78,925 um2
against the 70,000 um2 goal). The frozen outline's top had read -52.69 ps
at the end of global routing after 60 iterations (top run 15 F), and its
first route had needed them.

The figures rest on the slice's clock-tree abstract, not on routed views,
so they judge the floorplan and the stages, not the block's sign-off.
