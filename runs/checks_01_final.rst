Own checks on the first routed levels
=====================================

1. Run
------

The project's own checks were run on 2026-12-25 with ``make -j4 checks`` on
the final databases of top run 6 and slice run 10, with their extracted SPEF
files (one per corner, each corner in a session of its own). The scan shift
simulation was run with ``scripts/scan_shift.sh rop_slice`` and
``scripts/scan_shift.sh kewanee_rop`` on the two final netlists.

2. Verdicts
-----------

The verdicts are listed below as the checks printed them.

::

  flat_timing.func.slow        check_flat_timing FAIL (1 misses, slow corner, func mode)
  flat_timing.shift.slow       check_flat_timing PASS (slow corner, shift mode)
  flat_timing.func.fast        check_flat_timing PASS (fast corner, func mode)
  flat_timing.shift.fast       check_flat_timing PASS (fast corner, shift mode)
  port_budgets.func.slow       check_port_budgets FAIL (1 misses, slow corner, func mode)
  port_budgets.func.fast       check_port_budgets PASS (fast corner, func mode)
  clock_tree.func.slow         check_clock_tree PASS (slow corner, func mode)
  clock_tree.func.fast         check_clock_tree PASS (fast corner, func mode)
  layout_targets.rop_slice     check_layout_targets PASS (rop_slice)
  layout_targets.kewanee_rop   check_layout_targets PASS (kewanee_rop)
  latency                      check_latency PASS: worst write at edge 6 of 10 (RTL simulation, 3 quads, 4 slices)
  rop_slice: SCAN_SHIFT PASS 12 chains, 64 bits each, longest 412 flops
  kewanee_rop: SCAN_SHIFT PASS 56 chains, 64 bits each, longest 489 flops

3. Figures
----------

The main figures are given below.

=================================  ==================  ==================
Figure                             Slow corner         Fast corner
=================================  ==================  ==================
Flat setup WNS, func               -18.53 ps           +223.09 ps
Flat hold WNS, func                +18.17 ps           +3.51 ps
Flat setup WNS, shift              +159.01 ps          +588.76 ps
Insertion delay of clk             460.3 ps            310.0 ps
Skew of clk over 23,243 sinks      54.2 ps             52.5 ps
Slice ports outside the budget     72 of 1,156         0 of 1,156
=================================  ==================  ==================

The two setup misses are the top's own paths from the shader capture
column to the ``ret_valid`` registers of two port copies, also seen by the
top's own timing. The budget misses are hold shares a few ps below the 0 ps
minimum at slice outputs such as ``u_slice0/px_data[25]`` (worst -6.3 ps),
where the top clocks its capture registers later than the slice clocks its
launch registers. SLVT is 8.3% of the slice's cells and 7.4% of the whole
block's, the channels are 6.50 um, and every chain holds at most 489 flops
on one clock.

4. Not checked
--------------

Slice run 10 continues a placement made before the scan fix (see
``slice_11_scan_fix_chain.rst``). Top run 6 was built on an abstract of the
clock tree of slice run 11 rather than on the views of slice run 10, so the
top's balance against the routed slice was not repaired.
