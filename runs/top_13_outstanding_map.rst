Top run 13: where the outstanding map goes
==========================================

1. Cause found in top run 12
----------------------------

The nets in the worst tiles of top run 12's five-pass probe (capture region
109 x 4.9 um, 1,901 overflowed, horizontal, x 160 to 190 um, y 0 to 50 um)
were read from the placement. Almost all of them belong to the rasterizer
intake's outstanding map: each of its 1,024 bit registers
(``u_spine.u_omap.outstanding[i]``) has a set and clear gate and a first
look-up gate (AO21, OA22 and OAI22), and the placer had put the registers in
the lower spine and in the south strip east of it (x 180 to 265 um, y 2 to
10 um), while most of their gates sat in the spine (x 158 to 167 um, y 10 to
50 um). The map's registers and the gates on their data pins are 1,182
named registers of 432 um2 and 3,776 gates of 436 um2, about a third of the
spine's cells.

The map meets the rest of the spine through its two sequence numbers and
the oldest outstanding number, so it was kept together by a placement region
(a guide in ``flow/kewanee_rop/guides.tcl``) of its bit registers and the
gates on their data and output pins. Both variants below were built by the
make rules from the synthesis and floorplan of top run 12 (variant b, 30 um
spine, 12 um south strip, capture margin 40 um), on the clock-tree abstract
of slice run 16, at four threads on 2026-12-27; d rebuilt the floorplan.

2. Variants
-----------

==========================================  =========================  ==========================
Region                                      Placement                  Five-pass probe
==========================================  =========================  ==========================
a: 18.4 x 96.1 um in the middle of the      setup +2.28, hold +3.90    148,635 overflowed, the
spine between the fan-out columns,          ps                         total wirelength 752,403
centred on the pair channel                                            um against 366,562 in top
                                                                       run 12; vertical, x 100 to
                                                                       200 um, y 60 to 100 um
b: two boxes of the south strip, west       the placer's first         --
(29.3 to 99.2 um) and east (210.1 to        timing-driven repair
307.2 um) of the capture registers,         stopped: [CRITICAL
bits 0 to 427 west, the rest east           RSZ-2008] buffering pin
(41% and 37% of the boxes)                  u_spine.spine_rst_n$_DFF_P_/QN:
                                            wire step options empty
c: as b, with the core reset net            repair started at -616.5   not run
untouched while the placer runs             ps (u_spine.u_port2 ret_valid);
                                            stopped by hand
==========================================  =========================  ==========================

In a, the map's own wiring took the spine's vertical tracks where all the
traffic to the slices passes, and the router's detours over the slices
doubled the wire. In c, the look-up that each slice port's return path reads
in the same cycle stood up to 260 um from the ports of the far slices.

A fourth variant (d) gave the map a region of the south strip centred on the
spine, above the capture registers (88.99 to 220.32 um, 6.48 to 18.36 um,
45% filled), with the strip raised from 12.96 to 19.44 um for it (die
309.312 x 224.640 um, 69,484 um2, inside the goal; the top's floorplan check
passed all items). Placement read setup +0.57 ps and hold +5.02 ps, and the
five-pass probe left 92,154 overflowed tiles, horizontal (M6 51,456), at
x 180 to 220 um and y 0 to 60 um, over the east slice and the strip east of
the spine: the map's decoders and later look-up levels, outside the region,
stayed in the spine, and about 1,000 wires ran between them and the region.

3. Reading
----------

The map's wiring to its own decoders and look-up tree is what loads the
routes; the region took only the bit registers and their first gates, so
each region moved that wiring instead of removing it. Placement left free
(top run 12, b) kept most of the map's cone together and was the best of the
runs (1,901 in the five-pass probe). Its placement database was then given
the make rule's probe (``make kewanee_rop-congestion``, 30 extra iterations,
20 minutes at four threads): 50 overflowed tiles remain (M6 43, M7 5, M2 1,
M4 1), horizontal at x 170 to 200 um and y 20 to 60 um, just east of the
spine over the east slice. None of the regions is kept in the flow, nor the
taller strip or the reset-net guard of c.
