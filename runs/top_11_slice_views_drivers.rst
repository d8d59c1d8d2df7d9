Top run 11: built on the routed slice's views, a clock driver per slice
=====================================================================

1. What changed and why
-----------------------

Top run 10 (``slice_14_top_10_fresh_clone.rst``) was built and repaired on
the abstract of slice run 14's clock tree and then read with slice run 15,
the routed slice. Sign-off's own timing of that pair passed (it reads the
slice through its Liberty views), while the project's flat timing missed:
setup -14.05 ps at the slow corner, hold -9.23 ps at the fast corner on 38
endpoints, 119 slice ports outside the budget set at the fast corner.

Two causes were read from the reports of that pair:

- The slice's clk pin was badly driven. One BUFx16f buffer of the top's
  tree (``clkbuf_1_1__f_clk``) drove two slices across the spine, 48 fF in
  all, of which 19.1 fF is each slice's own wire from its clk pin to its
  root gate (the pin capacitance of the slice's view). The slew at the pins
  was 139 ps at the fast corner. The worst flat hold path,
  ``u_spine.u_port3/app_qaddr[2]`` to ``u_slice3/app_qaddr_q[2]``, read
  -9.23 ps flat and +7.05 ps through the slice's fast view, with the same
  launch and data arrival at the slice pin: the view's hold constraint
  (84.56 ps) is 16.3 ps less than the flat clock path gives (137.6 ps from
  pin to register, less 45.0 ps of data path inside, plus 8.25 ps of hold
  time). The view is written with an ideal edge at clk (one corner per
  session, no driving cell on the clock, as the views must be). A fast view
  of slice run 15 written with 139 ps of transition on clk (scratch, outside
  the repository) moved the same constraint from 84.56 to 90.94 ps, so
  about 6 ps of the gap is the slew and the rest the top's wire and driver
  resistance into the slice's own wire.
- The abstract of the clock tree is not the routed slice. At the slow
  corner the abstract of slice runs 14 and 15 gives a clock-tree path of
  186.3 to 260.0 ps and the routed slice's view 164.7 to 233.9 ps; the
  clock-to-``px_data`` arc is 352.2 ps against 307.5 ps at the smallest
  load. The top's tree was balanced and its repair stage judged against
  the longer figures.

Changes (commit 45c3197):

- ``flow/kewanee_rop/cts.tcl``: after the tree is built, each slice's clk
  pin gets a BUFx16f driver of its own (``slice_clk_driver_0`` to ``_3``),
  placed outside the slice next to the pin, before the register tree is
  balanced against the slices.
- The top is built on the routed slice's views (``build/rop_slice/views``)
  at every stage, as its sign-off and the flat checks read them. The two
  levels can then no longer be routed side by side; ``make signoff`` runs
  them in turn anyway. CI, which builds no routed slice, names the placed
  slice's abstract on its sub-make's command line (commit f89139d: the
  first CI dry run at 45c3197 stopped because the sub-make inherited the
  routed views' file names from the environment).

The run found two faults of the top's repair stage, both changed before
the stage was run again (section 2):

- repair_design, entered for the one slew miss that the swaps left,
  stopped on an assertion in ``sta::Table::findValueOrder2`` (an index out
  of range), after EST-0027; on top run 9 it had stopped on a segmentation
  fault. The stage no longer runs repair_design: a net left over the slew
  limit gets one buffer halfway along a Manhattan path to its farthest
  load, at a point outside every block (commits 18ab657 and c861252).
- Under jemalloc, the stage's detailed route then stopped on a
  segmentation fault while reading a stored wire
  (``dbTechLayer::getName`` in ``Parser::updateNetRouting``), as the slice's
  repair stage had under jemalloc. The stage now runs with the system
  allocator, as the slice's does (commit a4992bd).

2. Run
------

``make kewanee_rop-gds kewanee_rop-views`` in the second clone of the
rebuild (``slice_14_top_10_fresh_clone.rst``), with slice run 15's views
and GDS in place, four threads (eight in the repair stage), 2026-12-26:
from synthesis at 12:27 (the views are newer than top run 10's synthesis)
to the route at 14:07; the repair stage failed twice (above) and was made
again from the routed database with each change, the last time from 14:30;
GDS and views at 15:21.

Synthesis, floorplan, scan and power grid gave the same databases as top
run 10 (same sizes; the top's synthesis reads only the slice's pins). The
clock tree stage placed the four drivers at (127.51, 66.64), (200.49,
66.64), (127.51, 181.79) and (200.49, 181.79) um, which the legalizer moved
about 5 um into the spine (132.41 and 195.59 um), and added one delay
buffer in front of the register tree as in top run 10:

::

  register tree 452.4 ps, slice sinks 485.2 ps
  register tree 493.2 ps, slice sinks 485.2 ps

(top run 10: slice sinks 500.2 ps). Detailed route: 0 violations after
five passes in 76.8 minutes (peak 14.6 GB, jemalloc):

::

  5806 881 716 7 0

Repair stage on the extracted route (setup -18.98 ps, hold +0.27 ps;
top run 10: -29.73 ps and +0.09 ps):

::

  round 1: 3 endpoints inside the margin, 22 cells swapped to SLVT, WNS 13.41 ps
  slew round 1: 22 drivers, 17 swapped to SLVT
  hold slowing round 1: 2 endpoints below 2.0 ps, 2 cells slowed
  after the swaps: setup 26.42 ps, hold 3.96 ps, 1 slew misses
  split net net6897 (187.5 um to its farthest load) at (130.05, 32.76) um
  changed nets 2, wires removed 1, cells added 1

The slew miss was ``wire6904/A`` (387 ps against 320 ps at the slow
corner), a BUFx16f long-wire buffer of placement driving 187 um from the
spine's middle down the spine and west along the south strip. Its
incremental route took 37.8 minutes at eight threads (peak 19.1 GB with the
system allocator) and ended with 0 violations after four passes (92, 42,
41, 0). The three hold rounds in fresh sessions found nothing to slow. The
final stage read setup +14.04 ps and hold +4.31 ps on its own extraction
(top run 10: +21.04 ps and +2.67 ps), design area 56,434 um2.

With the drivers, the slices' clk pins see the clock at 147.5 to 148.5 ps
at the fast corner with 17 to 20 ps of slew (top run 10: 170 to 176 ps,
139 to 156 ps of slew), read through the slice's fast view on the final
database and SPEF; the path of section 1 reads +30.00 ps of hold there
(was +7.05 ps).

3. Project checks
-----------------

``make checks`` in the same clone on top run 11 and slice run 15
(2026-12-26, 15:31 to 16:20, beside the top's sign-off run):

::

  flat_timing.func.slow        check_flat_timing PASS (slow corner, func mode)
  flat_timing.shift.slow       check_flat_timing PASS (slow corner, shift mode)
  flat_timing.func.fast        check_flat_timing PASS (fast corner, func mode)
  flat_timing.shift.fast       check_flat_timing PASS (fast corner, shift mode)
  port_budgets.func.slow       check_port_budgets PASS (slow corner, func mode)
  port_budgets.func.fast       check_port_budgets PASS (fast corner, func mode)
  clock_tree.func.slow         check_clock_tree PASS (slow corner, func mode)
  clock_tree.func.fast         check_clock_tree PASS (fast corner, func mode)
  layout_targets.rop_slice     check_layout_targets PASS (rop_slice)
  layout_targets.kewanee_rop   check_layout_targets PASS (kewanee_rop)
  slice_margins                check_slice_margins PASS (4 slices)
  slice_wells                  check_slice_wells PASS
  latency                      check_latency PASS: worst write at edge 6 of 10 (RTL simulation, 3 quads, 4 slices)

=====================================  ==================  ==================
Figure                                 Top run 10          Top run 11
                                       with slice run 15   with slice run 15
=====================================  ==================  ==================
Flat setup, SS, functional             -14.05 ps           +12.04 ps
Flat hold, FF, functional              -9.23 ps            +4.31 ps
Flat hold, SS, functional              --                  +16.06 ps
Slice ports outside the budget set     0 SS, 119 FF        0 SS, 0 FF
Tightest port margin (SS, FF)          --                  20.7 ps, 14.9 ps
Insertion delay, SS                    469.2 ps            438.9 ps
Skew over all sinks (SS, FF)           86.0 ps, 83.9 ps    51.6 ps, 45.0 ps
=====================================  ==================  ==================

The flat sessions put the slices' mean register arrival at 374.6 to 376.0
ps early and 435.4 to 436.9 ps late at the slow corner, the same in all four
copies. The worst flat hold at the fast corner is now a scan path inside
the spine (``u_spine.u_omap.outstanding[723]`` to ``[934]``, the scan input,
+4.31 ps, the flow's final figure too), no longer a slice input; the worst
slice endpoint is ``u_slice0/u_state.valid[228][3]`` (scan input,
+6.57 ps). SLVT is 7.5% of
the slice's cells, 0.3% of the top's own and 6.7% of the assembled block;
the longest chains are 412 (slice) and 489 (top) flops.

``make checks-bad`` then passed on the same pair (every check failed on its
broken input), and ``make scan-shift`` passed (12 slice chains, longest 412
flops; 56 top chains, longest 489 flops; the broken netlist failed as
planted).

4. Sign-off
-----------

``signoff run signoff/kewanee_rop.toml -D slice_views=build/rop_slice/views
-j 4 --out build/signoff/kewanee_rop`` in the same clone, with slice run
15's whole run in place (2026-12-26, 15:21 to 17:03):

::

  PASS  electrical   13 of 13 items passed, 338 s
  PASS  slack        30 of 30 items passed, 339 s
  PASS  routing      6 of 6 items passed, 1193 s
  OPEN  lvs          6 of 7 items passed, 1260 s
  PASS  ir           2 of 2 items passed, 1530 s
  PASS  gatesim      24 of 24 items passed, 2234 s
  PASS  mutants      2 of 2 items passed, 4783 s
  PASS  drc          3 of 3 items passed, 5952 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF OPEN kewanee_rop (not signed off): 29 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults

Sign-off's figures: setup +26.6 ps (SS, functional), hold +4.31 ps (FF),
clock skew 40.3 ps, port skew 22.9 ps, clock slew 17.5 ps, static drop
2.13% (14.9 mV) on the worse rail, 281.31 mW (each slice counted with the
67.54 mW of its own run), 0 router violations, drc on 159 of 792 windows
with no marker beyond the 13 stock rules (82,383 stock markers). The only
open item is ``lvs`` ``wells``, the ``tool:`` row: it reported 2,236
n-wells without a tap inside the slices this time (2,216 with slice run
13's GDS on top runs 8 and 9); ``scripts/check_slice_wells.py`` passed on
the same GDS. The ``record`` check compared the figures with the top's row
in ``runs/signoff.csv``, which still holds top run 9's (written by
``--record``); this run did not write the file.

The same lvs item was also tried again alone on top run 9 with slice run 13
(``signoff run ... --only lvs``, 12:14 to 12:27), with signoff 1.6d: open,
2,216 n-wells, unchanged.

5. Open
-------

- The top is not signed off: the ``lvs`` ``wells`` ``tool:`` row.
- The slice's views are written with an ideal edge at clk. With the
  drivers the gap between them and flat timing is small here (the flat
  checks and sign-off both pass, and the worst slice input's hold reads
  +30.00 ps through the view), but the gap left at 17 to 20 ps of slew
  was not measured path by path.
- Hold at the fast corner stays thin: +4.31 ps, a scan path inside the
  spine.
- ``make signoff`` in one piece from a clean checkout has not been run.
