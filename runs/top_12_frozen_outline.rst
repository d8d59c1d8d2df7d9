Top run 12: the frozen outline to placement
===========================================

1. Run
------

The top was planned in the frozen outline of the specification (floorplan
section) on 2026-12-26: a 30 um spine strip, the 585 rasterizer and shader
pins within its width, the slices' tap master, and placement density 0.40.
It was built by the make rules from synthesis (RTL of commit 5b6cbad with
the simulation-only changes) on abstracts of slice run 16, variant B, whose
outline and pins are those of variants C and E. Stages ran at four threads.

The die came to 309.312 x 218.160 um (67,480 um2, 1.42:1), the two slices
of each row 30.24 um apart and those of each pair 5.40 um apart. The
top's floorplan check passed on its placement (strip fill 31.3% of
8,379 um2 of rows).

2. Placement
------------

With placement density 0.45, the quick placement of the scan stage diverged
(GPL-0307); at 0.40 it finished. Placement on the abstract of the placed
slice read setup near -13 ns, because that abstract's Liberty view gives
the slice clock pin a tree delay of -13,425 ps. Placement is therefore
judged on the abstract of the slice's clock tree (tree path 276 ps at SS).

Global-route probes of the placement (``global_route -allow_congestion``)
are listed below. The stock probe of the make rule runs 30 extra
iterations and took 1 h 45 min. The others stop after 5 and are compared
with each other.

==================================  ==========  ========  ==========================
Placement                           Iterations  Overflow  Worst tiles
==================================  ==========  ========  ==========================
capture region 39 x 10.8 um         30          3,889     spine and slice edges,
(setup +14.42, hold +7.66 ps)                             y 0 to 50 um, M6 1,979
same                                5           8,808     x 160 to 180, y 0 to 40
same, layer adjustment 0.10 on      5           6,907     as above
M3, M5 and M7
capture region 109 x 4.9 um         5           1,901     horizontal, x 160 to
(setup +10.54, hold +4.37 ps)                             185, y 0 to 50 (M6 1,267)
capture region 109 x 7.6 um         5           22,861    horizontal, south strip,
                                                          x 170 to 230, y 0 to 30
(setup -2.91, hold +6.16 ps)
==================================  ==========  ========  ==========================

Across y = 20 um about 1,590 nets of the placement cross within the spine's
width (1,340 at 40 um, 1,050 at 60 um), against about 1,460 vertical tracks
there after the router's 25% adjustment. In the worst tiles, east of the
spine at the bottom, about a quarter of the nets named are ``shd_color``
pin nets, and most of the rest are buffer and spine nets. Spreading the capture registers along the south
strip, under the slices, moved the vertical load onto M7 over the slices
and cut the probe's overflow by 78%; what remains is horizontal, in the
thin capture region at the bottom of the strip, where the tiles over the
slices have about 3 tracks. A capture region of the strip's full height
(109 x 10.8 um) made the placer diverge (GPL-0305), and one 7.6 um tall
placed with setup -2.91 ps and left 22,861 overflowed tiles in the probe,
horizontal in the south strip east of the spine; why it is so much worse
than the thinner region was not found. The 40 um margin with the computed depth is
committed.

3. Not done
-----------

No placement of this outline was taken to the clock tree, the route or
sign-off, and the top has not been built on views of a routed slice in it.
