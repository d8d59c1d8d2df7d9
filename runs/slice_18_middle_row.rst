Slice run 18: the register-file row centred on the core
=======================================================

1. Run
------

Slice run 17 read the channels' single mouths as the cause of the detours
(``slice_17_global_route.rst``). This run tested it: the row of four facing
pairs was centred on the core's height, so that each 12.7 um channel opens
at both ends onto a band of logic about 28 um tall, with the same outline,
pair order, pins, grid and stage scripts (the reroute setting of slice run
17, variant B, included). It was built by the make rules on 2026-12-27 from
the synthesized netlist of slice runs 14 to 17, at four threads, to the end
of the first global route. The floorplan check's rule on the row (flush
with the north core edge) was changed for the run to "centred on the core's
height".

2. Results
----------

=========================================  ====================  ====================
Figure                                     Row at the north      Row centred
                                           edge (run 16 C/E)     (this run)
=========================================  ====================  ====================
Placement: setup, TNS                      -1.72 ps, -1.72 ps    -26.40 ps, -4,859 ps
Placement probe (20 extra iterations)      2 overflowed, 52.2%   2 overflowed, 54.0%
Routability estimate of the placer         854 (16.0% of         1,170 (16.5% of
(first iteration)                          tiles)                tiles)
Clock tree: setup, hold                    +0.02, +9.89 ps       +0.78, +9.23 ps
First global route (30 extra iterations)   0 overflowed, 53.9%   51 overflowed, 57.0%
                                                                 (M2 9, M4 42)
=========================================  ====================  ====================

The stage stopped on [ERROR GRT-0116]. The overflowed tiles are horizontal,
41 of them at x 20 to 40 um, y 0 to 40 um, in the band under the western
store pair.

3. Reading
----------

Opening the channels at both ends did not relieve the route: the split band
made the wire longer (57.0% against 53.9% of the tracks) and the overflow
moved into the lower band's horizontal layers. The channel mouths are not
what limits this outline; the wire of the order state, whose registers fill
the band under the western macros while its readers stand at the spine edge,
is. The row stays at the north core edge.
