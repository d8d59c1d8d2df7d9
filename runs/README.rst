Run records
===========

1. Slice partition
------------------

Every run of the slice flow is listed below. Timing is read at the end of the
stage reached, at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the
register files and 30 ps of setup uncertainty. Before the tree the clock is
ideal, so hold is read at the slow corner only. Overflow is the global
router's total over M2 to M5 after placement, and the area is the design area
of standard cells and macros.

===  ==========  ========  ========  ========  ========  ========  =====  =========
Run  RTL taken   Stage     WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area
                                               (ps)                       (um2)
===  ==========  ========  ========  ========  ========  ========  =====  =========
1    21:25       place     -5.40     -41.69    15.34     0         --     8,024
2    22:02       place     -5.52     -81.41    16.41     3,074     --     7,191
3    22:02       place     -2.83     -16.37    16.16     0         --     7,189
4    22:02       cts       -2.07     -2.98     9.90      --        --     --
5    23:05       place     -4.56     -23.08    17.48     231       --     7,388
6    23:05       place     -3.73     -7.06     17.42     0         --     7,392
7    23:05       cts       -0.05     -0.05     9.86      --        --     7,526
8    23:05       grt       -15.77    -769.88   6.80      0         --     7,536
9    23:05       route     -33.40    -6,332    3.31      0         0      7,536
10   23:05       eco       9.81      0.00      7.52      0         0      7,535
11   ac381a4     grt       -5.13     -66.78    10.03     0         --     --
12   fe86aba     grt       -56.03    -643.30   9.79      0         --     --
12   fe86aba     eco       -32.54    -535.80   6.41      0         2      7,581
13   fe86aba     grt       1.93      0.00      7.01      0         --     --
13   fe86aba     eco       11.63     0.00      6.84      0         0      7,548
14   9ace316     grt       9.18      0.00      10.02     0         --     --
14   9ace316     eco       12.12     0.00      3.06      0         0      7,540
15   9ace316     grt       9.18      0.00      10.02     0         --     --
15   9ace316     eco       12.04     0.00      3.75      0         0      7,540
16A  --          grt       --        --        --        531       --     --
16B  --          grt       --        --        --        464       --     --
16C  bd5e3b6     grt       -448.23   --        0.15      0         --     --
16E  fcd2329     grt       -548.68   --        -21.05    2         --     --
17A  f0a7988     grt       --        --        --        (0232)    --     --
17B  f0a7988     grt       -196.10   -2,478    1.34      0         --     --
18   f0a7988     grt       --        --        --        51        --     --
19   86e3d2a     grt       --        --        --        1,072     --     --
20   206e24a     grt       --        --        --        (0232)    --     --
21B  eda1dd1     grt       -24.72    -177.62   7.44      0         --     --
21B  eda1dd1     route     --        --        --        --        (678)  --
22G  7ea4515     grt       --        --        --        2,266     --     --
22P  7ea4515     grt       --        --        --        207       --     --
22Q  7ea4515     grt       --        --        --        825       --     --
22R  7ea4515     grt       --        --        --        75        --     --
22O  7ea4515     grt       -2.57     -2.57     5.36      0         --     --
22O  7ea4515     route     -44.97    -11,757   6.19      0         2      --
22O  7ea4515     eco       +11.08    0         6.74      0         2      7,545
22O  7ea4515     eco       +11.11    0         6.67      0         0      7,545
23   d775d9b     grt       -2.57     -2.57     5.36      0         --     --
23   d775d9b     route     -44.97    -11,757   6.19      0         2      --
23   d775d9b     eco       +11.08    0         6.74      0         2      7,545
24   823a44b     grt       --        --        --        1         --     --
24B  823a44b     grt       -13.39    -141.61   3.28      0         --     --
24B  823a44b     route     -80.90    -30,585   2.54      0         0      --
24B  823a44b     eco       -38.37    -690.92   2.70      0         0      7,521
25   ae78b30     place     -9.51     -365.36   --        4,958     --     7,475
25   ae78b30     grt       --        --        --        2,107     --     --
26   1a612b5     place     -6.96     -246.42   --        406       --     7,416
26   1a612b5     grt       -15.76    -90.01    1.44      0         --     --
26   1a612b5     route     -80.36    -10,816   3.12      0         0      --
26   1a612b5     eco       +4.68     0         1.45      0         0      7,639
26B  b1eb080     eco       +4.80     0         1.43      0         0      7,641
26C  7dc958e     eco       +4.86     0         1.45      0         0      7,641
===  ==========  ========  ========  ========  ========  ========  =====  =========

Runs 1 to 6 were made on 2026-12-24, and later runs on 2026-12-25. From
run 4 on, hold is repaired at the fast corner as well, and the hold figure
is the worse of both corners. From run 8 on, the overflow is read from the
global route stage itself. DRC is not counted before detailed routing. From
run 9 on, timing is read against extracted parasitics, and DRC is the
detailed router's count of violations. Each run has a record of its own in
this folder (``slice_NN_*.rst``), and runs 9 and 10 share one.
Runs 7 to 10 continue the placement of run 6, which was made before the
scan stitch removed the dead drivers of the scan outputs, so the flow as
committed rebuilds run 11 rather than run 10. Run 11 stopped in detailed
routing (``slice_11_scan_fix_chain.rst``). Run 12 puts the M5 straps every
2.16 um instead of 5.4 um, for the static drop, and is read after global
route and after its ECO (``slice_12_denser_straps.rst``). Run 13 puts
them every 2.7 um, clear of the register files' pins, and passed a whole
sign-off run (``slice_13_straps_2p7.rst``); two variants of it that were
taken only to global route are in its record. Run 14 is the first
rebuild from a fresh clone, from synthesis on, and ends with 19 slew
misses on one net; its record, shared with top run 10, is
``slice_14_top_10_fresh_clone.rst``. Run 15 is run 14 from its global
route on, with the repair stage on the system allocator and slew repaired
again after setup in the global-route stage; it shares that record.
Run 16 plans the frozen outline in six variants, taken side by side to
global route on 2026-12-26 (``slice_16_frozen_outline.rst``). Its rows give
the first global route of the stage (A and B stopped on its overflow), and
for variant E the overflow of the route after the slew repair, where the
stage stopped. Variants A and B ran from scripts that were not committed
in that form (the record gives their settings), and variant F is in the
record only.
Run 17 takes the clock-tree database of run 16 (variants C and E) through
the global-route stage on 2026-12-27 with two settings of the reroutes
after the repairs (``slice_17_global_route.rst``): A stopped on the router's
GRT-0232 in its last reroute; B's row is the end of the stage, and its
setting is the flow's. Run 18 centres the register-file row on the core and
stopped on the overflow of its first route (``slice_18_middle_row.rst``).
Run 19 reverses the pair order and stopped the same way
(``slice_19_pair_order.rst``). Run 20 makes the reroutes after the repairs
incremental; its last one printed GRT-0232 (``slice_20_incremental_reroutes.rst``).
Run 21 tries the global router's timing-aware settings in five variants;
its rows are variant B, whose resistance-aware routes end the stage at
-24.72 ps and are the flow's, and its detailed route, stopped in its
fourteenth pass as not converging, with the router's count after twelve
passes in brackets (``slice_21_resistance_aware.rst``). Run 22 tries four
reliefs of the one-row slice's wiring hotspot (G, P, Q, R), each of which
overflowed the stage's first global route, and then rebuilds the two-row
slice of run 15 with the flow of commit 7ea4515 (O); its grt row is read
partly on routes that miss moved cells' pins (EST-0026), as run 21's, and
its second eco row is read after its one short was routed again, in
sign-off (SIGNOFF PASS) (``slice_22_hotspot_relief.rst``). Run 23 is the
slice of make signoff run 1, built by make from a fresh clone; every stage
figure equals run 22 O's, and its two repair rounds inside the route stage's
session left the short (``make_signoff_01.rst``). Slice run 22 O then passed a
release run of ``signoff`` (SIGNOFF PASS, 29 checks) in that record. Run 24
is the slice of make signoff run 2, on the RTL that makes appends at once;
its first global route left one overflowed tile at the 25% layer
adjustment, and 24B is the same slice built again with the first route at
20% (``make_signoff_02.rst``). It misses setup by 38.37 ps. Run 25 is the
slice of make signoff run 3 (commit ae78b30), whose first global route
overflowed, and run 26 the slice of make signoff run 4 (commit 1a612b5),
read at the end of its stages as before (``make_signoff_03.rst``). 26B and
26C add the slew stage to run 26's repaired database (one round, and up to
three rounds) and are read at the end of the final stage; 26C passed
sign-off (SIGNOFF PASS, 28 checks) and a release run (SIGNOFF PASS, 29
checks, ``top_22_slice_pin_slew.rst``).

2. Top level
------------

Every run of the top flow is listed below, read the same way as the slice
runs. The top's global route covers M2 to M7. Its area is the design area of
the spine cells and the four slice outlines.

===  ==========  ========  ========  ========  ========  ========  =====  =========
Run  RTL taken   Stage     WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area
                                               (ps)                       (um2)
===  ==========  ========  ========  ========  ========  ========  =====  =========
1    22:18       place     -14,151   --        --        --        --     --
2    22:18       place     -150.20   -42,348   4.36      --        --     61,292
3    22:18       place     -158.51   -45,741   4.42      --        --     61,284
4    2d1c3c1     place     +2.86     0         4.91      0         --     56,330
5    55b8406     route     +0.38     0         3.78      0         0      56,646
6    55b8406     route     -18.53    -21.11    5.33      0         0      56,661
7    fe86aba     eco       +12.05    0         9.81      0         0      56,670
8    fe86aba     route     -14.64    -14.64    0.63      0         0      56,642
8    fe86aba     eco       +24.34    0         0.63      0         0      56,644
9    fe86aba     route     -25.35    -29.59    -2.95     0         0      --
9    fe86aba     eco       +32.68    0         0.70      0         0      56,645
10   9ace316     route     -29.73    -37.64    0.09      0         0      --
10   9ace316     eco       +21.04    0         2.67      0         0      56,490
11   a4992bd     route     -18.98    -35.29    0.27      0         0      --
11   a4992bd     eco       +14.04    0         4.31      0         0      56,434
12   0e0035c     place     +14.42    0         7.66      3,889     --     --
13a  f0a7988     place     +2.28     0         3.90      148,635*  --     --
13d  f0a7988     place     +0.57     0         5.02      92,154*   --     --
14   86e3d2a     place     +13.39    0         4.90      0         --     --
15C  d48fc63     grt       -1,795    -323,043  -74.24    0         --     --
15D  d48fc63     grt       -214.08   -28,342   8.99      0         --     --
15F  ec71bcd     grt       -52.69    -4,388    6.30      0         --     --
16   ec71bcd     route     --        --        --        --        (590)  --
17   5458e72     place     +4.92     0         3.77      0         --     --
17   5458e72     grt       +15.66    0         9.69      0         --     --
17   5458e72     route     --        --        --        --        0      --
17   5458e72     eco       +26.98    0         3.90      0         0      --
17B  5458e72     route     --        --        --        --        0      --
17B  5458e72     eco       +19.38    0         5.40      0         0      --
18   d775d9b     place     +5.19     0         -2.37     --        --     --
18   d775d9b     grt       +2.78     0         9.56      0         --     --
18   d775d9b     route     --        --        --        --        0      --
18   d775d9b     eco       +19.38    0         5.40      0         0      --
18B  d775d9b     eco       +19.38    0         5.40      0         0      --
19   823a44b     place     +12.54    0         -4.82     --        --     --
19   823a44b     cts       +7.52     0         9.51      --        --     --
19   823a44b     route     -0.99     -1.49     9.48      0         0      --
19   823a44b     eco       +16.88    0         3.63      0         0      --
20   ae78b30     place     +15.88    0         1.51      --        --     --
20   ae78b30     cts       +10.75    0         8.93      --        --     --
20   ae78b30     route     +8.04     0         9.31      0         0      --
21   1a612b5     place     +29.46    0         -2.86     --        --     --
21   1a612b5     cts       +2.58     0         7.12      --        --     --
21   1a612b5     route     +9.31     0         8.52      0         0      --
21   1a612b5     eco       +10.55    0         4.54      0         0      --
22   44537d0     place     +1.92     0         -3.40     --        --     --
22   44537d0     cts       +4.83     0         8.56      --        --     --
22   44537d0     route     +6.03     0         10.20     0         0      --
22   44537d0     eco       +29.47    0         3.09      0         0      --
===  ==========  ========  ========  ========  ========  ========  =====  =========

Runs 1 to 3 were made on 2026-12-24, runs 4 to 6 on 2026-12-25. Hold is
read at the fast corner for runs 1 to 3 and over both corners from run 4
on. Run 1 used the first slice abstract as given, runs 2 to 4 a copy of a
placed-slice abstract without the clock tree path of the slice clock pin,
and runs 5 and 6 abstracts written from the slice clock tree, run 6 from
the production slice. From run 4 on the RTL is that of the named commit,
and the spine is 74.3 um wide. Run 4's overflow is that of the trial
global route. Runs 5 and 6 give the flow's own timing on extracted
parasitics after fill, and their DRC count is the detailed router's. The
records are ``top_01_first_placement.rst`` (runs 1 and 2),
``top_02_fanout_registers.rst`` (run 3), ``top_03_wide_spine.rst`` (run
4), ``top_04_south_escape.rst`` (the global route of runs 2 and 4),
``top_05_slice_tree_view.rst`` (run 5), ``top_06_production.rst`` (run
6), ``top_07_slice_margins_and_eco.rst`` (run 7, on the tree abstract of
slice run 12, read after its post-route repair and final stage) and
``top_08_slice13_swaps.rst`` (run 8, on the tree abstract of slice run 13,
read after routing and after its repair stage of threshold swaps) and
``top_09_grid_stacks.rst`` (run 9, run 8 from its power grid on, with
narrow M8 straps and short via stacks, read after routing and after its
repair stage with hold slowing; the route row of run 9 has no area
figure, since its stage printed none). Run 10 is the top rebuilt from a
fresh clone on slice run 14's tree abstract
(``slice_14_top_10_fresh_clone.rst``); its route row is read at the start
of the repair stage, on the extracted route. Run 11 is the top built by
make from synthesis on the routed views of slice run 15, with a clock
driver at each slice's pin (``top_11_slice_views_drivers.rst``), read the
same way as run 10. Run 12 is the top in the frozen outline, to placement
on the clock-tree abstract of slice run 16, its overflow that of the
placement probe with 30 iterations; the variants of its capture region are
in its record (``top_12_frozen_outline.rst``). Run 13 places the outstanding
map in regions (``top_13_outstanding_map.rst``; overflow marked * is that of
the five-pass probe). Run 14 widens the spine to 38 um
(``top_14_spine_38.rst``); its overflow is that of the 30-iteration probe.
Run 15 takes run 14's clock-tree database through the route stage's
global route and repairs (``top_15_route_stage.rst``): its rows are the
end of global routing with the stage's incremental reroute after the
repairs (C), with a second whole route (D) and with a resistance-aware
incremental reroute (F), which the flow takes.
Run 16 takes run 15 F's database through the route stage's detailed route
alone, stopped after nine passes with the router's count in brackets
(``top_16_route_probe.rst``).
Run 17 is the top in the two-row outline again (75.2 um spine), built by
make with the current flow on the clock-tree abstract of slice run 22's
variant O; its place row gives the placement probe's overflow, and its grt
row the end of the route stage's global routing, and its eco row the top
repaired on the routed slice views; 17B is the same on the abstract with
the clock-tree stage's wire RC, whose pair passes the flat checks
(``top_17_two_row_outline.rst``).
Run 18 is the top of make signoff run 1, built by make from a fresh clone
on the clock-tree abstract of slice run 23 and repaired on its routed views
(``make_signoff_01.rst``); its place row is read with an ideal clock and
without the placement probe. 18B is its repair, final and stream-out stages
run again by make on slice run 22 O's routed views, the pair that went to
sign-off. Run 19 is the top of make signoff run 2, routed on the clock-tree
abstract of slice run 24 and repaired on slice run 24 B's routed views
(``make_signoff_02.rst``); its eco row is read at the end of the final
stage. Run 20 is the top of make signoff run 3, routed on the clock-tree
abstract of slice run 25 and not taken further, since that slice did not
route. Run 21 is the top of make signoff run 4, routed on the clock-tree
abstract of slice run 26 and repaired on its routed views, read the same
way as run 19 (``make_signoff_03.rst``). Run 22 is run 21 rebuilt by make
from its floorplan on with the kit's transition limit set on the whole
design, so that the repair stages see it at the slice's input pins, on
the same slice views, read the same way (``top_22_slice_pin_slew.rst``).
