Top global route: escape of the south pins
==========================================

1. Run
------

The trial global route (``make kewanee_rop-congestion``, M2 to M7, layer
adjustment 0.25) was run on 2026-12-25 on two placements: the placement of
top run 2, on which a trial route had been stopped after 32 minutes, and
the placement of top run 4. The overflow rounds are now bounded by
``route_congestion_iterations`` so that a placement that cannot route still
gives its report. The old placement was given 3 rounds.

2. Cause
--------

The placement of run 2 ended its rounds with overflow on every horizontal
layer:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              457004        123916           27.11%             5 /  0 / 1181
  M4              418437        121039           28.93%             5 /  1 / 1892
  M6              753967        105660           14.01%             6 /  0 / 10027
  Total          3881474        742084           19.12%            20 / 14 / 13446

The congestion report places 9,392 of the overflow in horizontal edges over
the southeast slice between x = 165 and 245 um and y = 13 and 80 um, just
east of the spine, 2,811 in the south strip and only 360 in the spine
itself. The 585 rasterizer and shader pins span 80 um, four times the
20 um spine, so about 220 nets on each side are captured under a slice.
On their way to the fan-out registers they must turn into the spine, and
above the strip a slice leaves them only M6 for horizontal wires, since it
blocks M1 to M5. This is finding R10 of the design review, which the 12 um
south strip alone did not cure.

3. Fix
------

The spine of top run 4 is 74.3 um wide, so nearly all capture registers
under the 80 um of pins lie below the spine, and the buses run north to the
fan-out registers on M3 and M5 inside it. No layer adjustment or pin change
was needed.

The table below gives the two routes. Both used the same layers and
adjustment.

===================================  ===============  ===============
Figure                               Run 2 placement  Run 4 placement
===================================  ===============  ===============
Spine width (um)                     20.3             74.3
Total overflow                       13,446           0
Overflow on M6                       10,027           0
Runtime                              61 s, 3 rounds   23 s
Wire length (um)                     477,051          317,764
Usage, M2 / M3 / M4                  27% / 32% / 29%  15% / 22% / 9%
===================================  ===============  ===============

::

  M6              919252          6769            0.74%             0 /  0 /  0
  M7             1438360          7049            0.49%             0 /  0 /  0
  Total          5506324        494679            8.98%             0 /  0 /  0
  [INFO GRT-0303] Global routing runtime = 00:00:23

4. Not checked
--------------

The old placement was routed without its rounds completing, so its
overflow is the figure after 3 rounds and not a final one. The comparison
also mixes two slice outlines and two netlists, and it rests on the trial
route alone, before the clock tree.
