Slice run 13: straps every 2.7 um clear of the register-file pins
===================================================================

1. Run
------

The slice was built again on 2026-12-25 from the synthesized netlist of
runs 11 and 12 (the RTL since then changed only under ``ifndef SYNTHESIS``),
starting from the scan stage of run 12, whose floorplan and scan stitch the
changes below do not touch. Each stage ran the committed stage script with
the commands of its make rule (four threads, eight for detailed routing and
the ECO). Three variants were taken to global route side by side, each with
the same three changes aimed at what slice run 12 failed:

===========================  ============================  ==============================
Item of run 12               Figure                        Change
===========================  ============================  ==============================
Routing (2 shorts on M4)     a VDD strap over a store      strap offset 0.744 um: every
                             register file 0.22 um from    strap at least 0.42 um from
                             its pins                      the pin column of each
                                                           register file
TT clock-pin slew (clocks)   62.2 ps against 60 ps at 10   leaf span 45 um to 30 um
                             pins of one leaf whose flops
                             lay in two groups 18 um apart
Slew at SS (electrical)      5 pins, worst 351 ps, with a  slew margin 20% at global
                             slew margin of 10%            route; setup repaired to the
                                                           10 ps margin there too
===========================  ============================  ==============================

The register files' pin columns (their east edges, since every one is
mirrored) lie at x = 9.224, 27.584, 46.052 and 64.412 um. In run 12 the
straps (VSS centred at 1.164 + 2.16 k um, VDD 0.192 um east of it) came
within 0.224 um of the pins of the shorted register file and within
0.332 um of an order-list file's, which routed clean; run 10, clean, kept
every strap at least 0.5 um away.

2. Variants to global route
---------------------------

===========  ==========  ==========  ==========  ========  ==========  ==========
Variant      Strap       Offset      Nearest     WNS       WNS after   Overflow
             pitch (um)  (um)        strap to    before    repair
                                     pins (um)   repair    (ps)
                                                 (ps)
===========  ==========  ==========  ==========  ========  ==========  ==========
A            2.70        0.744       0.424       -70.35    +1.93       0
B            2.16        1.296       0.308       -118.40   -8.37       0
C            2.70        0.744       0.424       --        --          45 (failed)
===========  ==========  ==========  ==========  ========  ==========  ==========

Variant C also moved the store register files one column east (park,
store bank 1, store bank 0, order list from west to east), because every
failing path of run 12 ran from a store register file to a ``px_data``
register at the east edge, about 100 um away, while the paths from and to
the park files had 372 ps and more to spare. Its global route used 10%
more wire (455,739 um against 413,987 um) and ended with 45 overflows on
M2 to M5 (GRT-0116), so the column order stays as it was.

Variant A was taken on. Hold after repair read +7.01 ps, and total
negative slack 0. Its global route:

::

  M2              285471        158054           55.37%             0 /  0 /  0
  M3              371666        220033           59.20%             0 /  0 /  0
  M4              291329        125733           43.16%             0 /  0 /  0
  M5              266588         62628           23.49%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 413987 um

Placement read -8.13 ps (run 12: -24.17 ps) and the tree +0.13 ps.
B, with the denser straps of run 12 and the same other changes, read
-8.37 ps after repair against -56.03 ps in run 12, so most of run 12's
loss at global route did not come from the strap pitch alone; the two
runs differ in placement as well, and no variant isolated the cause.

3. Detailed route, ECO and final stage
--------------------------------------

Detailed routing ran at eight threads from 16:00 to 17:10 (67 minutes,
peak 17.6 GB), while the top's flow and other runs shared the machine. Its
violations after each pass went 20,613, 6,740, 5,731, 428, 23, 8, 8, then
2 for twelve passes, and 0 at the end: no shorts at the register files'
pins. The routed slice holds 337,515 um of wire and 544,332 vias.

=====================  ========  ==========  ========  ========  =====
Stage                  WNS (ps)  TNS (ps)    Hold      Overflow  DRC
                                             (ps)
=====================  ========  ==========  ========  ========  =====
Global route           +1.93     0.00        7.01      0         --
Route, extracted       -35.80    -9,482.19   5.89      0         0
ECO (swaps only)       +11.63    0.00        6.84      0         0
=====================  ========  ==========  ========  ========  =====

The ECO stage swapped 1,863 cells to SLVT in four rounds (804, 14, 1 and 1
endpoints inside the 10 ps margin) and found no pin over the slew limit,
so its repair round had nothing to do. The final stage reads 39,520
cells, 3,241 of them SLVT (8.2%), and 7,548 um2 of design area.

4. Sign-off
-----------

``signoff run signoff/rop_slice.toml -j 4 --record --out
build/signoff/rop_slice`` on 2026-12-25, from 17:27 to 18:00 (1,945 s),
with the slice's rows for slack, routing, electrical, clocks and record
taken off the pending list beforehand. Its lines:

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 45 s
  PASS  size         2 of 2 items passed, 51 s
  PASS  structure    6 of 6 items passed, 53 s
  PASS  design       14 of 14 items passed, 90 s
  PASS  equiv        6 of 6 items passed, 156 s
  PASS  grid         7 of 7 items passed, 177 s
  PASS  lvs          7 of 7 items passed, 196 s
  PASS  power        3 of 3 items passed, 859 s
  PASS  parasitics   3 of 3 items passed, 899 s
  PASS  electrical   13 of 13 items passed, 899 s
  PASS  slack        36 of 36 items passed, 900 s
  PASS  corners      11 of 11 items passed, 900 s
  PASS  crossings    2 of 2 items passed, 1062 s
  PASS  routing      6 of 6 items passed, 1124 s
  PASS  macros       11 of 11 items passed, 1127 s
  PASS  ir           2 of 2 items passed, 1170 s
  PASS  coverage     3 of 3 items passed, 1312 s
  PASS  bench        15 of 15 items passed, 1313 s
  PASS  exceptions   3 of 3 items passed, 1464 s
  PASS  constrained  19 of 19 items passed, 1464 s
  PASS  clocks       10 of 10 items passed, 1464 s
  PASS  sdc          20 of 20 items passed, 1465 s
  PASS  rtl          6 of 6 items passed, 1758 s
  PASS  gatesim      24 of 24 items passed, 1774 s
  PASS  drc          3 of 3 items passed, 1796 s
  PASS  mutants      2 of 2 items passed, 1945 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rop_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures against run 12's partial run:

=============================  ==========================  ==========================
Item                           Slice run 12                Slice run 13
=============================  ==========================  ==========================
Setup at SS (slack)            -32.5 ps, 61 endpoints      +11.6 ps
Hold (the flow's, FF)          +6.41 ps                    +6.84 ps
Router violations (routing)    2 shorts                    0
Clock-pin slew at TT (clocks)  62.2 ps at 10 pins          29.6 ps worst
Slew at SS (electrical)        351 ps, 5 pins over         303.8 ps worst, none over
Static drop (ir)               0.37% VDD, 0.33% VSS        0.42% VDD, 0.41% VSS
Power at TT, workload          67.88 mW                    67.55 mW
=============================  ==========================  ==========================

The drop is worst at register-file clock buffers, 2.92 mV at
``clkbuf_regfile_37949`` for VDD and 2.88 mV at ``clkbuf_regfile_07946``
for VSS, against 3.5 mV allowed. Gate-level simulation passed 24 of 24,
line and branch coverage 100%, and the mutant check caught 26 of 30
mutants in all and 19 of 20 in the control logic. The run wrote the
slice's row set of ``runs/signoff.csv``.

5. Sign-off on the current RTL
------------------------------

After the slice's port checks were made to wait for the reset (a
simulation-only RTL change for the top's gate-level simulation, see top
run 8's record), the same layout was signed off again with the same
command. The first of these runs, from 20:43, ended SIGNOFF FAIL on its
``rtl`` check alone (``yosys-abc exited with -15``): its abc process was
ended from outside the run, by a command meant for a synthesis that a
make had started by mistake at the same time. The second, from 21:17,
ended:

::

  SIGNOFF PASS rop_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with the figures of the first whole run unchanged in ``runs/signoff.csv``.
