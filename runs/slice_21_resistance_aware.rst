Slice run 21: timing-aware settings of the global router
=========================================================

1. Runs
-------

Slice run 17 (variant B) read the cause of the frozen outline's setup miss
from its first route: 2-pin nets of the retire decision, 40 to 56 um long,
whose routes' guides were four to five times their half-perimeter length,
so that the stage ended 180 ps worse than placement parasitics gave. The
router has three settings that act on such nets, none of which the flow
had used: a share of timing-critical nets that get preference in the
congestion iterations (``-critical_nets_percentage``), a resistance-aware
mode that weighs a route's resistance in its layer and path choice
(``-resistance_aware``), and a second router (``-use_cugr``). Five
variants of the global-route stage were run on 2026-12-27 from the
clock-tree database of slice run 16 (variants C and E), each with the
setting on all three routes of the stage (the first route and the two
reroutes after the repairs), at four threads, with everything else as at
commit 16cff0a.

- A: ``-critical_nets_percentage 10``
- B: ``-critical_nets_percentage 10 -resistance_aware``
- C: ``-use_cugr``
- D: ``-critical_nets_percentage 30``
- E: ``-resistance_aware``

2. Results
----------

=============================  ===========  ===========  ===========  ===========  ===========
First route                    A            B            C            D            E
=============================  ===========  ===========  ===========  ===========  ===========
Overflow (M2 to M5)            0            0            81,825       20           0
                                                         (wire)
Usage of M2 to M5              53.94%       52.06%       --           54.90%       52.06%
Wire length                    481,395 um   464,481 um   500,242 um   490,240 um   464,481 um
Setup, global-route            -548.68 ps   -172.29 ps   -687.53 ps   --           -172.29 ps
parasitics
=============================  ===========  ===========  ===========  ===========  ===========

- A repeated slice run 17's first route exactly (the same usage, wire and
  slack), so a 10% share of critical nets changed nothing on its own. It
  was stopped in its setup repair, which started from run 17's -260.4 ps.
- C's router reported 25,115 nets with overflow after its maze stage and
  no congestion iterations, and the stage went on regardless; it was
  stopped after the first route's slack was read.
- D (30%) ended its first route with 20 overflowed tiles and the stage
  stopped there ([ERROR GRT-0116], with [WARNING GRT-0704]).
- E's first route equalled B's in every figure, so the resistance-aware
  mode alone makes the difference. E was stopped after its first route.

Variant B ran the whole stage:

===========================================  ============  ============
Stage step                                   Run 17 B      Run 21 B
===========================================  ============  ============
First route                                  0 overflow,   0 overflow,
                                             28 of 30      28 of 30
                                             iterations    iterations
  setup after it                             -548.68 ps    -172.29 ps
  hold after it                              -21.05 ps     +0.99 ps
Slew repair                                  295 pins,     194 pins,
                                             567 buffers   332 buffers
Setup repair: start, end (10 ps margin)      -260.4,       -128.6,
                                             -65.0 ps      +1.62 ps
Hold repair                                  --            159 endpoints,
                                                           160 buffers
Setup at the end of the stage                -196.10 ps    -24.72 ps
                                             (TNS -2,478)  (TNS -177.6)
Hold at the end of the stage                 +1.34 ps      +7.44 ps
Run time                                     59 min        74 min
===========================================  ============  ============

3. Reading
----------

With the resistance-aware mode the first route puts more of the long nets
on M4 and M5 (usage 54.1% and 36.8% against 51.1% and 33.5%) and fewer on
M2 and M3 (58.3% and 56.6% against 62.9% and 64.0%), on 3.5% less wire.
Its setup miss after the first route fell by 376 ps and, more to the
point, the full reroutes after the repairs no longer undo the setup
repair: run 17 B lost 131 ps in them, this run 26 ps. The flow takes
variant B's setting (commit eda1dd1); the 10% share of critical nets
stays in it only because the database taken on was routed with it.

The stage's end (-24.72 ps at the slow corner on global-route parasitics)
was judged near enough to go on to detailed routing: on the two-row slice
the routed and extracted slice had read within 13 ps of global route, and
the routing stage is followed by the threshold-voltage repair of the ECO
stage.

The figures after the reroutes carry a caveat. From the first reroute on,
every estimate of the stage printed [WARNING EST-0026] "Missing route to
pin" (more than 1,000, the message limit), as run 17's did: the global
router, called again on the same database, left routes that miss the pins
of some cells, so the stage's last figures are read partly on routes
that were not made for the final placement. How many nets were left so
was not counted. Only the extracted route will give this slice's figures.

4. Detailed route
-----------------

Variant B's database was taken on by the make rules of commit eda1dd1
(route stage at twelve threads under jemalloc) from 08:19 on 2026-12-27.
The detailed router's violations after each pass were:

=====  ==========  ========  =====  ==========  ========
Pass   Violations  Time      Pass   Violations  Time
=====  ==========  ========  =====  ==========  ========
0      35,751      17 min    6      1,578       9 min
1      17,568      22 min    7      1,346       7 min
2      15,987      19 min    8      1,174       11 min
3      5,602       17 min    9      1,095       17 min
4      3,117       12 min    10     819         18 min
5      2,199       7 min     11     678         20 min
--     --          --        12     655         33 min
=====  ==========  ========  =====  ==========  ========

The two-row slice of slice run 15 went from 24,378 to 5,858 violations in
three passes and to 37 after five, and its route took 81 minutes in all.
The report after pass 5 placed 1,066 of its 2,199 violations on M2 and
most of them (1,410) in the 10 um by 30 um of the logic band at x 50 to
60 um, y 30 to 60 um, the band below the sample-store bank-0 pair; end-of-line
keep-out (953), shorts (560) and metal spacing (326) lead. The cells of the
global-routed database fill every 10 x 10 um bin of the logic band west of
x = 130 um to 51% to 66% of its area, the hot area included (59% to 66%), so the spot is one
of wiring (the bank-0 channel's mouth and the order state's readers), not
of cell density. The route was
stopped by PID in pass 13, about 4 h 30 min into the stage, as not
converging; no routed, extracted or signed-off figure of this slice
exists. Slice run 22 tries to relieve the hotspot.
