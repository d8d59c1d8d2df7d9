Top run 8: the top on slice run 13, repaired by threshold swaps
================================================================

1. Run
------

The top was built again on 2026-12-25 from synthesis with ``make
kewanee_rop-eco ROP_SLICE_VIEWS=...`` (four threads), on the tree
abstract of slice run 13, from 16:00, while the slice was routed. Its
final stage, GDS and views followed by ``make kewanee_rop-final
kewanee_rop-gds kewanee_rop-views`` with the same abstract. The abstract's
LEF is the same file, byte for byte, as the routed slice's view, since
every abstract now obstructs the whole outline on M1 to M5.

=====================  ========  ========  ========  ========  =====
Stage                  WNS (ps)  TNS (ps)  Hold      Overflow  DRC
                                           (ps)
=====================  ========  ========  ========  ========  =====
Placement              +10.38    0.00      4.86      --        --
Clock tree             +18.61    0.00      7.81      --        --
Route, flow's estimate +3.93     0.00      7.30      0         0
Route, extracted       -14.64    -14.64    0.63      0         0
ECO (swaps only)       +24.34    0.00      0.63      0         0
=====================  ========  ========  ========  ========  =====

Detailed routing took 68 minutes at four threads (peak 15.9 GB); its
violations went 4,832, 821, 780, 13 and 0. The top holds 300,641 um of
wire on M2 to M7 and 222,371 vias. After extraction, one endpoint missed
setup (``u_spine.u_port3/ret_valid``) and 14 pins were over the 320 ps
slew limit, the worst 352.18 ps.

2. Repair stage
---------------

The repair stage was run four times on the same routed database:

==  ====================================  ====================================
#   Stage as run                          Outcome
==  ====================================  ====================================
a   as committed before this run: slew    11 resized and 95 slew buffers, 25
    buffers, setup sizing, hold buffers   resized for setup, 80 hold buffers;
    in one round, incremental route       the route stopped at 1,261
                                          violations (576 shorts, 377 end-of-
                                          line keep-outs, over the spine and
                                          south strips), unchanged over its
                                          last 30 passes
b   threshold swaps first (9 slew pins    segmentation fault in the detailed
    left), then repair_design, which      placer (dpl::Grid::markBlocked)
    added 95 buffers at its 20% margin    while legalizing the new buffers
c   swaps for setup and for slew,         the stage read setup +25.66 ps and
    registers among the slew drivers;     hold +3.00 ps; the final stage read
    no repair round                       hold -4.92 ps at ``shd_seq[4]``
d   as c, with the setup swaps kept to    setup +24.34 ps, hold +0.63 ps, no
    the data paths (as committed)         slew miss, in the stage and in the
                                          final stage alike
==  ====================================  ====================================

In c the setup swaps also took clock buffers on the paths' clock
networks. The SDC times every input from the register nearest the mean
clock arrival, which those swaps moved, so the final stage, reading the
SDC afresh, picked another register 8 ps earlier. In d, 13 cells were
swapped for setup and 12 drivers of slew misses (among them nine
``capture_color`` scan flops of the shader port) for slew; no wire
moved, and the stage's reroute round was left out.

The make of the abstract had also written the LEF a second after the slow
Liberty view, so that ``make -n`` planned the top again from synthesis;
the abstract rule now touches the views last.

3. Project checks
-----------------

``make checks`` on top run 8 with slice run 13 (2026-12-25, from 20:03;
the slice-wells check was added during the run and was run on its own
with the same command):

::

  flat_timing.func.slow        check_flat_timing PASS (slow corner, func mode)
  flat_timing.shift.slow       check_flat_timing PASS (slow corner, shift mode)
  flat_timing.func.fast        check_flat_timing PASS (fast corner, func mode)
  flat_timing.shift.fast       check_flat_timing PASS (fast corner, shift mode)
  port_budgets.func.slow       check_port_budgets FAIL (1 misses, slow corner, func mode)
  port_budgets.func.fast       check_port_budgets PASS (fast corner, func mode)
  clock_tree.func.slow         check_clock_tree PASS (slow corner, func mode)
  clock_tree.func.fast         check_clock_tree PASS (fast corner, func mode)
  layout_targets.rop_slice     check_layout_targets PASS (rop_slice)
  layout_targets.kewanee_rop   check_layout_targets PASS (kewanee_rop)
  slice_margins                check_slice_margins PASS (4 slices)
  latency                      check_latency PASS: worst write at edge 6 of 10 (RTL simulation, 3 quads, 4 slices)
  slice_wells                  check_slice_wells PASS

Flat timing reads setup +11.63 ps at SS (the slice's own worst path) and
hold +16.21 ps at SS and +0.63 ps at FF, in func mode; insertion delay
454.4 ps and skew 53.8 ps (SS) and 60.1 ps (FF) over all 23,243 sinks of
clk, macro pins included. The port budget check finds, at SS, 46 outputs
``px_data`` of u_slice0 and u_slice2 whose capture in the spine needs up to
4.8 ps of hold from the slice, against the slice's output budget of 0:

::

  MISS ports within budget  46 misses {u_slice0/px_data[14] hold share -4.8 ps under 0 ps}
       {u_slice0/px_data[2] hold share -4.2 ps under 0 ps} {u_slice2/px_data[30] hold share -1.5 ps under 0 ps} ...

The top's repair stage leaves hold alone once it is positive, and the
flat hold of these paths is positive because the slice's own clock to
output covers it; the budget is not met all the same, and the item is
listed as open. The scan shift simulation passed on both levels (12 slice
chains of up to 412 flops, 56 top chains of up to 489).
