Top run 5: slice view from the slice clock tree, top clock tree
===============================================================

1. Run
------

Placement was run again on 2026-12-25 with the slice abstract written from
the slice clock tree (``build/rop_slice/abstract``, 02:13), after the scan
stage had been run again for the scan stitch of commit 55b8406. The clock
tree and global route followed, each with
``make -f flow/kewanee_rop.mk kewanee_rop-cts`` and ``kewanee_rop-route``.
The slice view now gives its ``clk`` pin a tree of 185 to 255 ps at the
slow corner and 123 to 177 ps at the fast corner.

2. Cause
--------

The first clock tree stage stopped in hold repair:

::

  [INFO RSZ-0046] Found 1468 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 3866 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

The tree builder put the four slice ``clk`` pins at 282 ps and the spine
registers at 448 to 482 ps (slow corner, estimated). With the slice's own
tree the slice flops then lie at 467 to 537 ps, about 40 ps after the
middle of the spine registers. Each slice input is driven from a fan-out
register 3.7 um away, so the 107 ps hold time of the slice view at the fast
corner could not be met by the clock alone. Of the 1,073 hold misses found
on the unrepaired tree, 473 were slice inputs, 587 capture registers behind
the input ports (whose minimum input delay is 0 ps against the mean
register arrival) and 13 scan inputs.

3. Fix
------

After the tree is built, ``cts.tcl`` reads the slice tree from the slow
view (the middle of its minimum and maximum clock tree path, 220 ps) and
puts buffers in front of the register tree until the mean register arrival
meets the mean slice sink. One BUFx4 was enough:

::

  register tree 465.9 ps, slice sinks 502.4 ps
  register tree 504.6 ps, slice sinks 502.4 ps
  [INFO RSZ-0046] Found 937 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 3056 hold buffers.

The table below gives the figures of this run by stage, at the slow corner
for setup and over both corners for hold.

==========================  =========  =========  ============  ==========
Figure                      Placement  Tree       Global route  Final
==========================  =========  =========  ============  ==========
Setup WNS (ps)              +4.17      +1.50      -1.68         +0.38
Setup TNS (ps)              0          0          -1.68         0
Hold WNS (ps)               +4.79      +7.34      +6.15         +3.78
Hold buffers                --         3,056      14 more       --
Overflow                    --         --         0             --
Router violations           --         --         --            0
==========================  =========  =========  ============  ==========

Placement and tree timing use placement parasitics, the global route its
own estimate, and the final column the extracted parasitics of
``final.tcl``. The global route took 16 s and used at most 22% of any
layer (M3). The detailed route took 59 minutes on 4 threads and needed six
passes:

::

  [INFO DRT-0199]   Number of violations = 6094.
  [INFO DRT-0199]   Number of violations = 1043.
  [INFO DRT-0199]   Number of violations = 822.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0267] cpu time = 03:48:43, elapsed time = 00:58:57, memory = 3676.25 (MB), peak = 14610.46 (MB)

A first try of the detailed route on a trial database grew to 15.4 GB in
its first pass and was stopped by the kernel, with two other large runs on
the machine. The route stage now preloads jemalloc, with which the router
gave memory back between passes.

Sign-off was then run on this database without drc and lvs, which wait for
the slice GDS (``signoff run signoff/kewanee_rop.toml -j 4 --only
structure,crossings,size,layout,timing``). The table below lists its
checks.

===========  ======  ==========================================================
Check        Result  Figure or cause
===========  ======  ==========================================================
slack        pass    30 items, setup +0.379 ps, hold +3.776 ps
routing      pass    no marker, open or short
clocks       pass    16 items
placement    pass    cell area 2,815 um2, die 78,925 um2
grid         pass    7 items
sdc          pass    23 items
electrical   fail    378 pins over 320 ps of slew at SS, worst 485 ps
structure    fail    ``apb_paddr[1:0]`` unread, since listed under [[allow]]
crossings    fail    280 crossings unlisted, since listed with reasons
power, ir    error   no slice GDS yet
===========  ======  ==========================================================

The worst slew is the input buffer of ``scan_in[25]``, whose net runs from
the west edge to the pin of ``u_slice2``. The repair before routing saw
the global routes only, so ``repair_design`` now keeps 20% margins on slew
and capacitance at placement and after global route.

4. Not checked
--------------

The hold buffers are many because every capture register behind an input
port that is clocked after the mean arrival needs delay, and the tree puts
the south strip at its late end. Clocking the capture registers early
would save most of them and was not tried. This run rests on the slice
abstract of 02:13, written before the slice's scan stage was run again, so
it is not the production top. DRC, LVS, power, IR drop, equivalence and
the bench on the final netlist were not run on it.
