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
