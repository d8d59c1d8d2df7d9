Top run 6: production slice view, slew margins
==============================================

1. Run
------

The top was built again from placement to the final database on
2026-12-25 with ``make -f flow/kewanee_rop.mk kewanee_rop-final``, on the
slice views written with ``flow/rop_slice/abstract.tcl`` from the clock tree
database of the production slice (the slice with the scan stitch of commit
55b8406). Synthesis, floorplan, scan chains and grid are those of run 5.
The slice view gives its ``clk`` pin a tree of 186 to 248 ps at the slow
corner and 123 to 170 ps at the fast corner, within 7 ps of the view used
for run 5.

2. Cause
--------

Sign-off of run 5 failed its electrical check on slew after extraction:

::

  fail slew/func/SS: 378 pins over; worst input101/Y 0.4852 ns (at most 0.32),
       _18048_/A 0.4836 ns (at most 0.32)

``input101`` is the port buffer of ``scan_in[25]``, whose net runs from the
west edge to the spine edge of ``u_slice2``. ``repair_design`` had run on
placement and on global-route parasitics with no margin, and the routed
wires came out longer.

3. Fix
------

``repair_design`` now keeps 20% margins on slew and capacitance
(``slew_margin`` and ``cap_margin`` in the settings), in the placement
stage and after global route. The route stage also preloads jemalloc into
the router itself. In run 5 it had been set for the whole make, but the
recipe alone set it for ``cd`` only, which this run found and mended.

The table below compares runs 5 and 6 on their final databases. Setup and
hold are sign-off's, one corner a session
(``signoff run signoff/kewanee_rop.toml -j 4 -D slice_views=... --only
structure,crossings,size,layout,timing``), and the insertion and skew are
read at the slow corner with the slice sinks taken from the view's minimum
and maximum tree.

==============================  ============  ============
Figure                          Run 5         Run 6
==============================  ============  ============
Setup WNS, func, SS (ps)        +0.38         -18.53
Hold WNS (ps)                   +3.78         met
Pins over 320 ps of slew, SS    378           26
Hold buffers at the tree        3,056         2,973
Router violations               0             0
Insertion, slowest sink (ps)    491           492
Skew over all sinks (ps)        73.5          69.9
Design area (um2)               56,646        56,661
Structure, crossings            failed        passed
==============================  ============  ============

::

  fail setup/func/SS: -0.018526 ns (at least 0), u_spine.u_shd.capture_column[10]$_SDFF_PP0_/QN
       to u_spine.u_port3/ret_valid$_SDFF_PN0_/D; 2 of 8046 endpoints miss, by 0.02111 ns in all
  fail slew/func/SS: 26 pins over; worst u_spine.u_port3/ret_color[67]$_DFF_P_/D 0.3664 ns (at most 0.32)

Both setup misses run from the shader capture register in the south strip
through the outstanding-map lookup to the ``ret_valid`` fan-out registers
of the two east slices. With the derates, the capture clock reaches
``ret_valid`` at 1,391 ps against a launch at 471.5 ps, 80 ps earlier than
the launch within the cycle, and only 38 ps of that come back as
reconvergence pessimism. The flow's own timing after extraction read the
same -18.53 ps. At placement this run had +7.61 ps and at the tree +8.09 ps.

4. Not checked
--------------

The setup miss of 18.5 ps on two endpoints and the 26 slew misses are
open on the routed database. A repair round on the routed database
(``repair_timing`` and ``repair_design`` on extracted parasitics, then an
incremental route) was not run. DRC, LVS, power and IR drop wait for the
slice GDS, and the merged GDS of the top could not be written for the same
reason. The views used here are the scratch abstract of the production
slice tree, not yet the one in ``build/rop_slice/abstract``. Equivalence,
the bench on the final netlist and the scan shift simulation of this
netlist were not run by this flow.
