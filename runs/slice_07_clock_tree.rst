Slice run 7: clock tree with the register files on the register tree
=====================================================================

1. Run
------

The placed database of run 6 was taken through the clock tree stage with
``make -f flow/rop_slice.mk -o build/rop_slice/place.odb rop_slice-cts``
(``openroad -threads 4``) on 2026-12-25. Setup and hold were repaired at the
slow and fast corners in one session, with the port budgets read again
against the built tree and a hold margin of 10 ps. Parasitics are estimated
from placement, with the clock wires on M5.

2. Cause
--------

The first tree (run 4) clocked the register files about 200 ps ahead of the
flops, because the builder gave the 16 macro clock pins a tree of their own.
Its mean register arrival of 330 ps at the slow corner was also well above
the 200 ps that the plan gives the slice. The root gate of the wrapper, an
ICGx1 in RVT, took 72 ps of it.

3. Fix
------

The stage now makes four changes to the tree.

- The root gate's master is swapped for ICGx5 in LVT. The wrapper in the RTL
  is unchanged.
- The register files' clock pins are taken off the gated clock before the
  tree is built. Each register file then gets one BUFx12 beside its pins,
  fed from the net above the nearest leaf buffer. Hung straight on a leaf
  in a first attempt, the two 25 fF pins made that leaf about 100 ps late,
  and the macros arrived 50 ps after the flop mean.
- Leaves hold up to 30 sinks on BUFx12, with a BUFx16f root, in place of
  the stock clusters of about 8 on BUFx8. With the stock clusters the mean
  arrival was 256 ps, and with the larger ones 240 ps.
- Dummy loads are left out, so every clock cell drives sinks.

4. Results
----------

The builder made 194 buffers (165 leaves) for 4,939 flops, and the register
files got 8 buffers of their own. Setup repair resized 137 cells, and hold
repair added 1,146 buffers.

::

  [INFO CTS-0099]  Sinks 4939
  [INFO CTS-0100]  Leaf buffers 165
  [INFO RSZ-0032] Inserted 1146 hold buffers.
  worst slack max -0.05
  worst slack min 9.86
  tns max -0.05

The clock arrival at each sink group is given below, from the clock pin of
the slice (in ps, midpoint of early and late arrival).

======  ======  =====  =====  =====  =====  ======
Corner  Group   Sinks  Min    Mean   Max    Spread
======  ======  =====  =====  =====  =====  ======
slow    flops   4,939  229.0  239.9  255.7  26.7
slow    macros  8      250.1  258.3  268.0  17.9
fast    flops   4,939  131.5  139.3  153.0  21.5
fast    macros  8      143.5  149.7  158.3  14.8
======  ======  =====  =====  =====  =====  ======

Over all sinks the arrivals span 39 ps at the slow corner and 27 ps at the
fast corner. The figures of both runs are compared below.

===============================  ==============  ==============
Figure                           Run 4           Run 7
===============================  ==============  ==============
Root gate                        ICGx1, RVT      ICGx5, LVT
Clock buffers                    671             202
Mean flop arrival, slow (ps)     330             240
Macros against flop mean (ps)    about -200      +18
Hold buffers                     1,321           1,146
Setup WNS (ps)                   -2.07           -0.05
Hold WNS (ps)                    9.90            9.86
===============================  ==============  ==============

The slice abstract (``make rop_slice-abstract``) was written from this
database, one corner a session, with the clock propagated and no driving
cell on ``clk``.

5. Open points
--------------

The mean arrival of 240 ps is above the 200 ps of the plan. About 51 ps of
it is the clock input with the sign-off driver (BUFx2) on ``clk``, 37 ps the
root gate, and the rest five buffer levels. The top keeps 360 ps of the
600 ps insertion limit. The macros arrive 18 ps after the flop mean, inside
the skew limit but with the largest of the offsets.

6. Not checked
--------------

Routing, extracted parasitics, clock-pin slew at the typical corner and the
shift mode were not run on this database.
