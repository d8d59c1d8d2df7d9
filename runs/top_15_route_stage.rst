Top run 15: the route stage of the frozen outline
=================================================

1. Runs
-------

Top run 14 (38 um spine) was taken through its clock tree on the
clock-tree abstract of slice run 16. A probe of the route stage's global
route on it left 9 overflowed tiles after 30 extra iterations, and the
stage itself, which runs without ``-allow_congestion``, would have stopped
there. This run takes the same clock-tree database (no stage before it was
rebuilt) through the route stage's global route and repairs, on
2026-12-27, in four steps:

- A: the probe of top run 14 with 60 extra iterations instead of 30
  (``-allow_congestion``, three threads);
- B: as A, with the resistance-aware mode that closed the slice's global
  route (slice run 21);
- C: the route stage of commit d48fc63 with 60 iterations and a
  resistance-aware first route (six threads): its repairs, the incremental
  reroute of the repaired nets, and the start of detailed routing;
- D: as C, with the incremental reroute replaced by a whole resistance-aware
  reroute after the repairs, as in the slice's stage (three threads, to the
  end of global routing).
- E: as C, with every cell that the repairs left inside a slice outline
  moved to the nearest point outside it before the legalization (three
  threads, to the end of global routing; the script was not committed).
- F: as C, with the incremental reroute after the repairs resistance-aware
  as well (three threads, to the end of global routing).

2. Results
----------

=========================================  ============  ============
First route, clock-tree database           A             B
=========================================  ============  ============
Overflowed tiles, 60 extra iterations      0             0
Use of M2 to M7                            17.70%        16.26%
Setup, hold (global-route parasitics)      -963.90,      -236.79,
                                           -12.04 ps     +7.86 ps
TNS                                        -257,122 ps   --
Run time of the route                      27 min        29 min
=========================================  ============  ============

Step C's repairs on the resistance-aware first route: the slew repair
(280 pins, 406 buffers in 261 nets), the setup repair from -61.65 ps over
171 endpoints to +0.81 ps, and the hold repair (14 endpoints, 14 buffers)
to +10.07 ps. The legalization after them moved cells by 15,294 um in all
(at most 104 um), against 39 um (at most 3.9 um) in top run 11's stage in
the first outline. After the incremental reroute of the changed nets the
stage read setup -1,794.71 ps (TNS -323,043 ps) and hold -74.24 ps. The
database was read back for its worst paths:

- Setup: the spine's reset to the outstanding map. Two BUFx2 reset buffers
  in the crowded south strip east of the spine drove 72.6 and 99.8 fF with
  598 and 661 ps of slew, and the last NOR2 took 1,456 ps; one of the two
  had been moved 9 um by the legalization, and its nets were routed again
  incrementally. With placement parasitics the same database reads -80.6 ps,
  so the loss is in the reroute.
- Hold: a capture register's scan path in the same area, whose clock buffer
  (``clkbuf_4_5_0_clk_regs``, at 199.8, 8.4 um) read 114.6 ps at the fast
  corner against about 22 ps for its neighbours.

Step C was stopped in its detailed route.

Step D repeated C's route and repairs exactly and then routed the whole
design again: setup -214.08 ps (TNS -28,342 ps), hold +8.99 ps. Its
global-route parasitics printed more than 1,000 [WARNING EST-0026]
"Missing route to pin" on nets of cells that the legalization had moved,
so the second route did not route every net again; the slice's stage
prints the same warning after its legalizations (slice runs 17 and 21).

Where the legalization put the repair's buffers was read from the
database of step C against the clock-tree database. Of the 420 cells that
the stage added, the farthest from their own driver or load are pairs of
BUFx16f that the slew repair inserted on the long nets from the spine to
the APB outputs at the southwest corner: one of each pair ended at the
spine near y = 114 um and the other at the die's west edge near
(1.2, 9.7) um, so that the net from the spine at (145.6, 74.0) um to the
strip at (45.5, 9.7) um now runs north, west across the die and back east.
The two were placed on the net's straight path over the southwest slice,
where the top has no rows, and the legalization moved each to the nearest
free site.

Step E moved 157 cells off the slice outlines, yet the legalization still
moved cells by 13,447 um in all (at most 104.2 um), and the stage read
setup -1,861.92 ps (TNS -294,756 ps) and hold -5.12 ps, with the same worst
path (the spine's reset to the outstanding map). The cells over the slices
are therefore not the cause of the largest moves nor of the reset path's
loss; that cause was not found in this run.

Step F, whose reroute of the repaired nets is resistance-aware as well,
ended the stage's global routing at setup -52.69 ps (TNS -4,388 ps) and
hold +6.30 ps, with no "Missing route to pin" warning. Its worst path runs
inside the outstanding map (``outstanding[112]`` to ``oldest_group[67]``),
and the reset path of steps C and E is no longer among the worst.

3. Reading
----------

The stage takes 60 extra iterations and a resistance-aware first route
(no overflow, setup -236.8 ps before repair instead of -963.9 ps). The
reroute after the repairs stays incremental, as in the first outline, and
is resistance-aware too (step F: -52.7 ps and +6.3 ps at the end of global
routing, against -1,794.7 ps without the mode). The loss of C was the
reroute's: E, which kept the repair's buffers off the slices, lost as
much. The stage was not taken into detailed routing in this run, and the
top has not been routed in this outline.
