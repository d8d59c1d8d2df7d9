Slice run 16: one row of facing register-file pairs
===================================================

1. Run
------

The slice was planned in the frozen outline of the specification (floorplan
section): the eight register files in one row of four facing pairs along
the north (pair channel) edge, the logic in the band below. Every variant
started from the synthesized netlist of slice runs 14 and 15 (the slice's
RTL is unchanged since) and ran the committed stage scripts with the
commands of their make rules, four threads, side by side on 2026-12-26,
and was judged at placement and global route. None has been routed.

The variants are listed below.

=======  =========  ================  ===================================================
Variant  Channel    Slice (um)        Other
=======  =========  ================  ===================================================
A        10.0 um    138.24 x 97.20    pairs every 29.7 um, row 115.82 um
B        12.7 um    136.51 x 98.28    pairs every 32.4 um, row 126.62 um, M5 keep-out
                                      0.4 um wide over every pin column
C        12.7 um    136.51 x 98.28    as B without the keep-out
E        12.7 um    136.51 x 98.28    C from its clock tree, M5 obstructed over the
                                      register files' bodies, whole-design route after
                                      each repair
F        12.7 um    136.51 x 98.28    C from its clock tree, slew repair on placement
                                      parasitics, whole-design route after each repair
G        12.7 um    136.51 x 98.28    E with the slice pins spread over the band below
                                      the register files only (4.16 to 60.52 um)
=======  =========  ================  ===================================================

2. Results
----------

The figures at each stage are given below (slow corner, setup and hold in
ps, overflow as the global router's total).

=======  ==============  ========  ==============  ==================================
Variant  Placement       Probe     Clock tree      Global-route stage
=======  ==============  ========  ==============  ==================================
A        -3.96 / +15.36  98        +0.84 / +3.28   first route overflow 531 after 30
                                                   iterations (GRT-0116)
B        -3.18 / +13.71  208       +0.29 / +10.01  first route overflow 464 (GRT-0116)
C        -1.72 / +14.74  2         +0.02 / +9.89   first route 0 overflow after 30
                                                   iterations, -448.2 / +0.15, then
                                                   GRT-0183 in the slew repair
E        as C            as C      as C            first route 0 overflow, -548.7 /
                                                   -21.1, slew repair 567 buffers,
                                                   second route overflow 2 (GRT-0116)
F        as C            as C      as C            first route as C, slew repair
                                                   passed, second route left pins
                                                   unrouted (EST-0026) and setup
                                                   read -593 ps over 1,555
                                                   endpoints; stopped in its setup
                                                   repair
G        -12.72/+15.00   0         +0.17 / +4.78   first route overflow 19 after 30
                                                   iterations (GRT-0116)
=======  ==============  ========  ==============  ==================================

In variant A the overflow of the probe lay at the mouths of the store bank 0
and park channels (vertical, M3 and M5), as the channel count of the
specification predicts for a 10 um channel (about 94% of the free tracks).
The 12.7 um channel removed it (variant C: 2 at the probe).

In variant B the keep-out over the pin columns, meant to keep the router
from dropping vias onto the pins beside the register files' own M4 rails,
put the overflow at the pin edges of the R0 register files instead
(horizontal, M2 and M4, 415 of 464), so it was dropped.

In variant C the slew repair after the first route stopped with
``[ERROR GRT-0183] Net net7889: heap underflow during 3D maze routing``, in
its own incremental route (twice, the same net). Nets that cross the
register files can only use M5 there, and a buffer that the repair puts on
such a net over a file has no way down. Variant E obstructs M5 over the
files' bodies (1 um clear of the pin edge): the repair then passed, but the
route after it ended with 2 overflowed tiles and the stage stopped, as its
script requires.

The first route needs all 30 of its extra iterations in C, E and F, and its
setup reads -448 to -549 ps before repair, so the band below the row is
close to its routing capacity. Its worst paths were not read.

Variant G moved the slice pins off the 8.16 um strip beside the register
files, where E's remaining vertical overflow lay. Its placement probe came
to 0, but its first route ended with 19 overflowed tiles (GRT-0116), so it
was not taken further and the pins stay spread over the whole edge.

3. Not done
-----------

No variant reached detailed route, so the register-file pin-edge short of
slice runs 14 and 15 has not been judged in this outline, and no figure of
the slice's sign-off comes from it. The committed stage scripts are those
of variant E.
