Slice run 12: denser M5 straps, smaller clock leaves
====================================================

1. Run
------

The slice was built again on 2026-12-25 from the synthesized netlist of
run 11 with ``make rop_slice-views rop_slice-gds`` (four threads, eight for
detailed routing), after three changes aimed at the items that the whole
sign-off run of run 10 had failed:

==========================  ==========================  ==========================
Item of run 10              Figure                      Change
==========================  ==========================  ==========================
Static IR drop (ir)         0.80% VDD, 0.82% VSS        M5 strap pitch 5.40 um to
                            against 0.5%                2.16 um
Clock-pin slew at TT        63.7 ps against 60 ps       leaves of 24 sinks within
(clocks)                    at 2 flops                  45 um, from 30 within 60
Slew at SS (electrical)     332 ps against 320 ps       repair_design with 10%
                            at one pin                  slew and cap margins after
                                                        global route
==========================  ==========================  ==========================

2. Strap pitch
--------------

Sign-off's drop of run 10 was worst at a register-file clock buffer 0.8 um
from a strap (``clkbuf_regfile_58075``), and only 101 of 188,530 rail nodes
were over 0.5%, in six clusters at about 30 and 100 um up the core. The
drop there sits in the single-cut via stacks from the rails to M5 and in the
rail beside them, so the number of stacks that share a cell's current sets
it. The pitch was chosen on the routed layout of run 10, whose grid was
rebuilt at each pitch with ``pdngen`` and solved for VDD with
``analyze_power_grid``, with the instance powers and layer resistances
of the sign-off run on run 10 and every M5 pin shape as an ideal source.
These are estimates on a layout whose signal wires were not rerouted; the
figure of record is sign-off's own on the new layout.

================  ==============
M5 strap pitch    VDD drop
================  ==============
5.40 um           0.80% (equals sign-off's figure on run 10)
2.70 um           0.43%
2.16 um           0.38%
1.80 um           0.31%
================  ==============

The pitch of 2.16 um keeps a margin of a quarter under the limit, where
2.70 um would keep about an eighth.

3. Results to global route
--------------------------

The denser straps take M5 tracks and land via stacks on M3 and M4 at every
rail, so the routing resources of global routing fell by 5% in all (M3 by
6%, M5 by 10%), and the routability-driven placement came out different
from run 11's.

=====================  ========  ========  ========  ========
Stage                  WNS (ps)  TNS (ps)  Hold      Overflow
                                           (ps)
=====================  ========  ========  ========  ========
Placement              -24.17    -791.74   17.48     --
Clock tree             -0.16     -0.16     8.47      --
Global route, before   -211.43   --        0.14      0
repair
Global route           -56.03    -643.30   9.79      0
=====================  ========  ========  ========  ========

::

  M2              285724        166034           58.11%             0 /  0 /  0
  M3              363991        231784           63.68%             0 /  0 /  0
  M4              288545        124534           43.16%             0 /  0 /  0
  M5              257478         69428           26.96%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 433347 um

In run 11 the same stage read -55.75 ps before its repair and -5.13 ps
after it, on 408,379 um of wire. The worst path of run 12 at global route
runs from the read data of a store register file through an adder (XNOR
and MAJ cells) to a ``u_store.px_data`` register, and loses 166 ps on one net driven by a
long-wire buffer (``wire9169``, 39.8 fF, 499 ps of slew at its end), which
the global router took on a detour. The tree gave 235 clock buffers (194 in
run 11) with the flops at 229.0 to 253.5 ps and the register files at 253.9
to 271.1 ps at SS.

4. Detailed route
-----------------

The first detailed route ran at eight threads from 10:11 and was at its
52nd pass with two shorts left when it ended with the make that had
started it, which was stopped before the route wrote its database. It had
gone 27,579, 8,630 and 7,770 violations after the first three passes, and
the two shorts that stayed from the 25th pass on lay on M4 at the pins of
one store register file (``rd_data[29]`` and ``rd_data[59]``) against the
macro's own supply rails. The route was started again from the same
global route at 11:40 and repeated the first passes exactly (27,579 and
8,630 violations).

The second route ended after 64 passes with the same two shorts, now
against the macro's obstruction at the same pins:

::

  violation type: Short
    srcs: inst:u_store.g_bank\[0\].g_half\[1\].u_store.u_macro net:u_store.g_bank\[0\].g_half\[1\].u_store.rd_data\[59\]
    bbox = (27.4450, 92.4480) - (27.4840, 92.4720) on Layer M4

The register file is mirrored (MY), so its pins lie on its east edge at
x = 27.584 um, and the M5 VDD strap of the new pitch runs over the macro at
27.216 to 27.336 um, with its vias onto the macro's M4 rails within 0.3 um
of the pins (VSS beside it at 27.024 to 27.144 um). Run 10, on the pitch
of 5.4 um, routed clean with its nearest straps outside the macro, VSS at
28.104 to 28.224 um and VDD at 28.296 to 28.416 um, 0.52 um east of the
pins (read from the databases of both runs; an earlier version of this
record gave run 10's straps wrongly as 27.300 and 27.492 um). A strap over
the macro within 0.3 um of its pins is therefore the suspect; it was not
tested on its own.

5. ECO and final stage
----------------------

After extraction the routed slice read -69.38 ps of setup and +6.31 ps of
hold. Thirteen rounds of threshold swaps took setup to -32.54 ps (2,284
cells to SLVT), where the remaining paths have no swappable cell, and left
8 pins over the slew limit. The stage then ran its new repair round
(sizing and buffering on the extracted parasitics, 355 nets changed and
62 cells added, and the two shorted nets cleared), whose detailed route
stopped on a segmentation fault in the router's reading of the design:

::

  make: *** [flow/rop_slice.mk:90: build/rop_slice/eco.odb] Segmentation fault
   5# drt::io::Parser::setNets(odb::dbBlock*) in /usr/local/bin/openroad.bin

The round is now run only with ``ROP_ECO_REROUTE=1``, and the stage was
run again without it.

=====================  ========  ========  ========  ========  =====
Stage                  WNS (ps)  TNS (ps)  Hold      Overflow  DRC
                                           (ps)
=====================  ========  ========  ========  ========  =====
Route, extracted       -69.38    --        6.31      0         2
ECO (swaps only)       -32.54    -535.80   6.41      0         2
=====================  ========  ========  ========  ========  =====

The final stage reads 39,736 cells, 4,325 of them SLVT (10.9%), 7,581 um2
of design area, and 8 pins over 320 ps of slew (worst 351.03 ps at
``_38993_/A``). The tree gave the flops 231.9 to 263.3 ps and the register
files 252.0 to 270.6 ps at SS. This slice misses setup by 32.5 ps, against
+9.81 ps for run 10 on the grid of 5.4 um.

6. Sign-off, in part
--------------------

``signoff run signoff/rop_slice.toml --only
placement,macros,grid,routing,antenna,power,ir,drc,lvs,timing -j 4`` on
2026-12-25 (the function, logic and project checks were left out for
time) ended SIGNOFF FAIL with 11 checks passed: placement, macros, grid,
power (67.88 mW on the workload at TT), DRC, LVS, parasitics, corners,
constrained, exceptions and sdc. The static drop met its limit:

::

  pass drop/VSS: 0.33 % (at most 0.5), 2.31 mV at clkbuf_regfile_78027 (30.132, 104.22)
  pass drop/VDD: 0.36629 % (at most 0.5), 2.56 mV at clkbuf_regfile_78027 (30.132, 103.95)

(the ir check itself failed only on its pending row, which nothing failed
under any more). The failures:

::

  fail setup/func/SS: -0.032541 ns (at least 0), u_store.g_bank[0].g_half[0].u_store.u_macro/rdata_out[56]
       to u_store.px_data[31]$_SDFFE_PN0P_/D; 61 of 10887 endpoints miss, by 0.5358 ns in all
  fail rules/Short/M4: 2 ... inst:u_store.g_bank[0].g_half[1].u_store.u_macro and
       u_store.g_bank[0].g_half[1].u_store.rd_data[29] at 27.441 82.092 um, ... rd_data[59] at 27.465 92.460 um
  fail slew/func/TT (clocks): 62.246 ps (at most 60), u_state.count[41][0]$_DFFE_PP_/CLK; 10 of 4939 pins over
  fail slew/func/SS (electrical): 5 pins over; worst _38993_/A 0.351 ns (at most 0.32)

The two shorts are against the register file's obstruction in its LEF;
the register files have no layout, so the DRC deck on the GDS does not see
them. The smaller clock leaves did not bring the TT clock-pin slew under
60 ps: 10 pins now miss, by up to 2.2 ps.
