Slice run 9: routed slice and threshold voltage ECO
===================================================

1. Run
------

The global route database of run 8 was routed again with the corrected
fill on 2026-12-25 (``make -f flow/rop_slice.mk rop_slice-route``,
``openroad -threads 4``), extracted with the platform's RCX rules
(``rop_slice-final``) and then repaired on the routed database by
``flow/rop_slice/eco.tcl`` (``rop_slice-eco``). The final database, GDS and
hand-off views were written from the ECO database.

2. Routed slice
---------------

The router took the same course as in run 8 and ended clean. Fill placed
146,067 cells.

::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  [INFO DPL-0001] Placed 146067 filler instances.

Against extracted parasitics, setup missed by much more than at global
route, and a sign-off run on this layout (stopped once the ECO existed)
failed three checks.

::

  worst slack max -33.40
  worst slack min 3.31
  tns max -6332.30
  fail drivers: 12 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...
  fail slew/func/SS: 13 pins over; worst _55822_/A 0.3351 ns (at most 0.32)
  fail setup/func/SS: -0.033399 ns (at least 0), ret_qaddr_q[1]$_DFF_P_/QN to u_retire.dec_valid_bits[3]$_DFF_P_/D; 526 of 10887 endpoints miss

The worst paths run from the retire input registers through the pixel
address decode into the per-pixel state, whose nets fan out over the whole
order control. Their wire delay grew most after extraction (151 ps on one
buffer, 209 ps on one OA211x2).

The driver fault came from the scan stage. Each ``scan_out`` bit kept its
tie cell and buffer from synthesis on a net that carries the port's name but
not its pin, so the written netlist gives the port two drivers.

3. Fix
------

The ECO changes no wire. Cells on every path within 10 ps of failing, and
the drivers of slew misses, are swapped to their SLVT flavour, whose outline
and pins are those of the LVT and RVT cells. ``repair_timing`` restricted to
the VT swap move stopped on a segmentation fault, so the swap is a short
loop over the failing paths. Every cone that drives nothing (the 12 tie
cells and 12 buffers) is removed, and fill is placed in their sites.

::

  round 1: 686 endpoints inside the margin, 1420 cells swapped to SLVT, WNS -11.15 ps
  round 20: 1 endpoints inside the margin, 6 cells swapped to SLVT, WNS 9.81 ps
  slew round 1: 13 drivers, 4 swapped to SLVT
  removed 24 cells that drive nothing

The paths include their launch clock, so clock buffers on them were swapped
too. The arrivals moved by up to 19 ps, and the spread over all sinks at the
slow corner rose from 37 to 47 ps.

4. Results
----------

The figures before and after the ECO are compared below, from
``flow/rop_slice/final.tcl`` (mode ``func``, parasitics extracted, both
corners in one session).

===============================  ==============  ==============
Figure                           Routed          After ECO
===============================  ==============  ==============
Setup WNS, slow (ps)             -33.40          +9.81
Setup TNS (ps)                   -6,332.30       0.00
Hold WNS, fast (ps)              +3.31           +7.52
Pins over the slew limit         13              1
SLVT share of cells              4.2%            8.3%
Cells (taps and fill aside)      39,495          39,483
Design area (um2)                7,536           7,535
Router violations                0               0 (no wire moved)
===============================  ==============  ==============

The clock arrival at each sink group after the ECO is given below, from the
clock pin of the slice (in ps).

======  ======  =====  =====  =====  =====  ======
Corner  Group   Sinks  Min    Mean   Max    Spread
======  ======  =====  =====  =====  =====  ======
slow    flops   4,939  221.5  235.9  254.6  33.2
slow    macros  8      237.4  250.3  268.2  30.9
fast    flops   4,939  131.9  139.9  152.9  21.1
fast    macros  8      141.0  148.3  157.2  16.2
======  ======  =====  =====  =====  =====  ======

5. Open points
--------------

One pin stays over the slew limit (``_38194_/A``, 332 ps against 320),
because its driver has no faster flavour. It needs a buffer, and so a
routing change. The hold margin of 7.52 ps covers the 4 to 6 ps that hold
inside a block reads worse in flat timing, with little to spare.

6. Sign-off
-----------

The figures above are the flow's own. A whole sign-off run on the ECO
database (``signoff run signoff/rop_slice.toml -j 4``, 2026-12-25, the third
attempt, since two were stopped by the machine running out of memory) ended
in SIGNOFF FAIL with the items below. Setup (+9.8 ps at SS) and hold
(+7.5 ps at FF) passed in both modes, as did DRC, LVS, routing,
equivalence, crossings, power (67.3 mW) and mutants.

::

  fail slew/func/TT: 63.733 ps (at most 60), u_state.count[79][1]$_DFFE_PP_/CLK; 2 of 4939 pins over
  fail drop/VDD: 0.80143 % (at most 0.5), 5.61 mV at clkbuf_regfile_58075 (66.96, 103.95)
  fail drop/VSS: 0.82343 % (at most 0.5), 5.76 mV at clkbuf_regfile_58075 (66.96, 104.22)
  fail slew/func/SS: 1 pins over; worst _38194_/A 0.332 ns (at most 0.32)
  FAIL  gatesim      0 of 24 items passed
  ERROR record       0 of 1 items passed

The clock slew miss comes from the leaves of 30 sinks on BUFx12, and the
drop from the grid of M5 straps alone over the top edge of the order-list
macro. Both need the tree or the grid rebuilt, and with them the route.
Every gate-level run stops at the first clock edge from a random start, on
an assertion of the spine's outstanding map (``rop_spine_omap.sv``, line
169), in the synthesized netlist as in the final one.
