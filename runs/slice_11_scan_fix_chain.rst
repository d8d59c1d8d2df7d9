Slice run 11: the committed flow after the scan fix
===================================================

1. Run
------

The slice was built again on 2026-12-25 from its synthesized netlist with
the stages as committed, so that the scan stitch of commit 55b8406 is in the
placement (``make ROP_SLICE_BUILD=... rop_slice-grt``, four threads, then
``rop_slice-route`` at eight threads). The chains are unchanged and 24 cells
fewer are placed.

::

  scan_stitch: chains of 411, 412, 411, 412, 411, 412, 412, 411, 412, 411, 412, 412 flops

2. Results
----------

The tree and the global route came out as in runs 7 and 8, with less
setup loss at global route.

=====================  ========  ========  ========  ========
Stage                  WNS (ps)  TNS (ps)  Hold      Overflow
                                           (ps)
=====================  ========  ========  ========  ========
Clock tree             +0.32     0.00      10.03     --
Global route           -5.13     -66.78    10.03     0
=====================  ========  ========  ========  ========

A first attempt at the global route stage set layer adjustments of 0.45,
0.35, 0.25 and 0.15 on M2 to M5, to move wires off the layers on which the
detailed route of run 8 lingered. It overflowed, so the adjustments were
taken out again.

::

  M2              204146        124250           60.86%             1 /  0 /  8
  M4              298817        151608           50.74%             1 /  0 / 36
  [ERROR GRT-0116] Global routing finished with congestion.

3. Not finished
---------------

The detailed route began as in run 8 (23,117 violations after the first
pass, mostly end-of-line keep-out and shorts on M2) and was stopped during
its second pass for lack of time, so this run has no routed database.
The routed figures of the slice therefore come from run 10, whose placement
predates the scan fix.
