Slice run 17: the global route of the frozen outline
====================================================

1. Runs
-------

Two global-route stages were run on 2026-12-27 from the clock-tree database
of slice run 16 (variants C and E share it: eight register files flush with
the north core edge, four facing pairs, 12.7 um channels), with the stage
script of the repository (M5 obstructed over each register file's body).
Variant E of slice run 16 had stopped there with 2 overflowed tiles after the
reroute that follows the slew repair ([ERROR GRT-0116], with the router's
own advice [WARNING GRT-0704] "Try reduce the layer adjustment from 25% to
16%"). The two variants change only the reroutes after the repairs; the
first route is the same.

- A: the reroutes run 60 extra iterations instead of 30.
- B: the reroutes run with the layer adjustment at 20% instead of 25%, as
  the router's warning suggested.

Both ran at four threads.

2. Results
----------

===========================================  ============  ============
Stage step                                   A             B
===========================================  ============  ============
First route (30 extra iterations, 25%)       0 overflow    0 overflow
  setup after it (global-route parasitics)   -548.68 ps    -548.68 ps
Slew repair, then reroute                    0 overflow    0 overflow
Setup repair: start, end (10 ps margin)      -312.5,       -260.4,
                                             -115.6 ps     -65.0 ps
Reroute after the repairs                    stopped       0 overflow
                                             (GRT-0232)
Setup at the end of the stage                --            -196.10 ps
                                                           (TNS -2,478)
Hold at the end of the stage                 --            +1.34 ps
===========================================  ============  ============

Variant A's last reroute printed [ERROR GRT-0232] "Routing congestion
too high" after [WARNING GRT-0704] "Try reduce the layer adjustment from
25% to 20%"; the session did not exit after it and was stopped by hand
2 h 38 min after its start. Its setup repair had also ended worse than B's.

Variant B's database, read with placement parasitics instead of the routes,
gives setup -17.56 ps (TNS -31.2 ps, the worst endpoints the ``px_data``
registers of the sample store). The 180 ps between the two readings is the
routes' detour. The first route's worst path shows it: 2-pin nets of the
retire decision 40 to 56 um long, running west to east just below the
register-file row, read 25 to 28 fF, the load of 110 to 140 um of wire, and
one OR3x1 output went to 332 ps of slew. Their routes' guides were four to
five times their half-perimeter length.

3. Reading
----------

The register files stand in one row along the north core edge, and every
signal of a pair (about 420: address, write data, read data, enables) enters
its 12.7 um channel through the channel's south end; the north end is the
core edge. Vertical capacity at that mouth is 12.7 um of M3 (36 nm pitch,
352 tracks) and M5 (48 nm pitch, 264 tracks), 616 tracks, 462 after the
router's 25% adjustment, and fewer where the M5 straps cross it. The
specification's estimate (about 72% used) and the floorplan review's (about
74%) both left out the router's adjustment. The two overflowed tiles of
slice run 16, variant E (at 55.9, 51.3 um horizontal and 131.1, 62.1 um
vertical) sit at the row's south edge and at the east pair's mouth.

Against the slice of slice runs 14 and 15 (two macros per column, four
columns, 124.4 x 108.0 um), whose first route used 46.6% of M2 to M5 after 9
extra iterations and read setup +9.18 ps at the end of the stage, this
outline's first route uses 53.9% (M2 62.9%, M3 64.0%) and needs 28 of the
30 iterations. With the same cells, the wire grew by 16%. The placed slice
was read for where its registers stand: the order state (``u_state``, 3,349
of the 4,939 registers, the per-position head and return bits) fills the
band under the four western macros (x 0 to 100 um), while the order and
merge logic that reads it stands at the spine edge, so the state's read
multiplexers run the width of the band.

The mouth reading was tested by slice run 18, which centres the row on the
core's height so that each channel opens at both ends
(``slice_18_middle_row.rst``).

4. Not done
-----------

No detailed route was started from these databases: the stage ended with
setup 196 ps short, which no repair after routing recovers. Variant B's
reroute setting (20% adjustment for the reroutes after the repairs) is
taken into the flow, since it is the only one that completes the stage.
