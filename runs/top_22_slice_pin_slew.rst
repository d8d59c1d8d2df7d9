Top run 22: the transition limit at the slice's input pins
==========================================================

1. Cause
--------

The flat checks of top run 21 with slice run 26 C missed setup at the slow
corner by 94.86 ps on one path, from ``scan_in[42]`` to ``u_slice3``'s
``scan_in[6]`` (``make_signoff_03.rst``, section 8). The top net from the
input buffer at the port to that slice pin was 320 um long with no
repeater, and reached the pin at 1,142 ps. The slice's timing views give
its input pins no transition limit, so none of the top's repair stages saw
it: a probe of top run 21's routed database listed 12 pins over 320 ps,
none of them a slice pin; with ``set_max_transition 320 [current_design]``
added it listed 50, 38 of them slice inputs (all ``scan_in``, 327.8 to
1,141.7 ps).

Commit 44537d0 sets that limit, the kit's own, in both top SDCs, which the
flow and sign-off read.

2. Run
------

Top run 22 is that commit's top, built by ``make kewanee_rop-views`` in
the build of make signoff run 4, from the floorplan on (synthesis did not
change), on the clock-tree abstract of slice run 26 up to the route and on
the routed views of slice run 26 C from the repair stage on. It started at
03:39 on 2026-12-29 and took 45 minutes. Its stream-out was made
afterwards by ``make kewanee_rop-gds``.

Slow corner, flow's own timing, from the stage logs; hold over both
corners.

=====================  ==============  ==============  ==============
Stage                  WNS (ps)        TNS (ps)        Hold (ps)
=====================  ==============  ==============  ==============
place                  +1.92           0               -3.40
cts                    +4.83           0               +8.56
route                  +6.03           0               +10.20
eco, final             +29.47          0               +3.09
=====================  ==============  ==============  ==============

The placement's last repair buffered 472 nets with 1,053 buffers (top run
21: 408 nets, 919 buffers). The detailed route ended with 0 violations.
The repair stage found no slew miss after the threshold swaps, so its
repair round with reroute was left out.

3. Flat checks
--------------

``make checks checks-bad`` on top run 22 with slice run 26 C: every check
passed, and every check fed its broken input failed.

==================================  ==========================================
Check                               Figure
==================================  ==========================================
Flat timing, func, SS setup         +4.86 ps (inside a slice)
Flat timing, func, FF hold          +1.45 ps (inside a slice)
Flat timing, shift                  passes at both corners
Port budgets, 1,156 port copies     all within; tightest hold margin 13.1 ps
                                    (SS, ``u_slice3`` ``sts_written[1]``) and
                                    14.3 ps (FF); tightest setup margin
                                    88.4 ps (SS, ``u_slice3`` ``scan_in[11]``)
``u_slice3`` ``scan_in[6]``         491.6 ps of its 600 ps at SS (663.6 ps in
                                    top run 21)
Insertion delay, skew of clk        431.3 ps, 46.6 ps (SS)
Slice margins, layout targets       pass
Write latency                       6 of 10 cycles
==================================  ==========================================

``make scan-shift``: SCAN_SHIFT PASS for the slice (12 chains) and the top
(56 chains), and the broken netlist failed.

4. Slice release run
--------------------

``signoff run signoff/rop_slice.toml --release`` on slice run 26 C, from
03:49: SIGNOFF PASS rop_slice, 29 checks passed (record within its
bounds), in 29 minutes.

5. Top sign-off
---------------

A first whole run, started at 04:38 before the stream-out had been redone,
read top run 21's GDS and was stopped after its ``lvs`` group failed on it
(489,423 shapes of the database missing from the GDS). After ``make
kewanee_rop-gds``, ``signoff run signoff/kewanee_rop.toml -D
slice_views=build/rop_slice/views -j 6 --record`` ran from 04:59 for 43
minutes, reading slice run 26 C's release report for its levels:

    SIGNOFF OPEN kewanee_rop (not signed off): 28 passed; open: goals;
    not applicable: frozen, antenna, rebuilt, faults, record

The only item open is ``goals``/``die_area_um2`` (78,925 um2 against at
most 70,000 um2), which stands in ``signoff/pending``; ``lvs``, ``drc``,
``routing``, ``electrical``, ``slack``, ``ir`` and every other group passed.

=========================  ==============================
Figure                     Value
=========================  ==============================
Setup slack                +26.59 ps
Hold slack                 +3.09 ps
Static IR drop             2.10% (14.71 mV)
Power                      282.4 mW
Wire length                303,681 um
Clock slew                 40.9 ps
Cells, all levels          147,167
=========================  ==============================

``runs/signoff.csv`` holds these figures (``--record``).

6. Hand-off
-----------

``make handoff handoff-bad`` on the pair: every read-back passed (views,
timing of both levels, GDS of both levels, pin order, results, manifest of
28 files), and every hand-off check failed on its broken input.

7. Sources
----------

In the same build, checked out at commit 6fb3b79, ``make -n`` found every
stage of both levels up to date (``rop_slice-gds``, ``rop_slice-views``,
``kewanee_rop-gds``, ``kewanee_rop-views``) by the content stamps of their
sources, so the signed pair is what the committed flow builds from its
inputs; it was not rebuilt from an empty build folder.
