Slice run 22: wiring relief below the store pairs
=================================================

1. Reading of slice run 21
--------------------------

Slice run 21's detailed route (variant B) converged slowly, and its
violations stood in one part of the logic band. After pass 10 the router's
report held 819 violations: end-of-line keep-out 339, shorts 209, metal
spacing 131, end-of-line spacing 85; M2 412, M3 209, M4 138. In 10 x 10 um
bins, 668 of them lay at x 50 to 60 um, y 30 to 60 um (below the R0 macro
of the sample-store bank-0 pair, east of its pin channel's mouth) and 70
at x 20 to 30 um, y 40 to 60 um (the same place under bank 1); 124 had a
power net as one source, the via stacks from the M1 rails to the M5
straps.

The global-route guides of the same database were counted per 10 x 10 um
bin and layer. The logic band under the two store pairs (x 20 to 60 um,
y 30 to 60 um) carries the most: 2,700 to 3,010 guides on M2, 1,430 to
1,630 on M3 and 620 to 860 on M4 per bin, against 2,100 to 2,600, 940 to
1,290 and 170 to 340 under the park and order-list pairs (x 70 to 130 um).
Cell area (51 to 66% in every bin) and signal pins per bin (1,440 to 1,860)
are no higher there than elsewhere in the band.

Of the guides in the box x 40 to 66 um, y 28 to 62 um, 49,953 belong to 4,522
nets with at least one pin inside and 5,894 to 434 nets that only pass
through, so the demand is the box's own logic. Nets of 20 pins or more hold
12,724 of them; the largest are select nets of read multiplexers (buffered
nets of 40 to 59 loads on AO32, OA211, AOI211 and NOR2 inputs, spread over
the box).

The loads of the largest of these nets trace back to the order state's
entry flip-flops (``u_state.valid``, ``u_state.returned``) and to the
queue addresses that select an entry for append and retire
(``u_append.q_qaddr``, ``ret_qaddr_q``, ``app_qaddr_q``): the box holds the
order state's per-entry update and read logic, whose select and enable
nets reach every entry.

2. Variants
-----------

Four variants were run on 2026-12-27 side by side at four threads, each
from a copy of commit 7ea4515 with the changes named:

- G: from slice run 21's clock-tree database, global routing keeps 45% of
  M2 and 40% of M3 free (instead of 25% and then 20%) in two boxes of the
  logic band, x 40 to 66 um, y 28 to 62 um and x 18 to 32 um, y 36 to 62 um
  (``set_global_routing_region_adjustment``), so that routes would leave
  the hot area for the under-used M4 and M5 and for the band east of it.
- P: from slice run 21's power-grid database, placement keeps one site free
  on each side of every cell, in global placement (``-pad_left``,
  ``-pad_right``) and in every legalization of the placement, clock-tree and
  global-route stages (``set_placement_padding``), for room on M1 and M2
  between neighbouring cells' pins. Its first global route was started with
  G's boxes as well and stopped by PID after G's result; the route was
  started again without them.
- Q: from the same power-grid database, a partial placement blockage caps the
  cell density at 70% in x 15 to 65 um, y 25 to 62 um (``create_blockage
  -max_density 70`` at the start of the placement stage), so that the order
  state's logic spreads over more of the band. A trial global placement
  (without timing) with a cap of 45% had left 23% to 31% cell area in the
  box's bins against 54% to 65% east of it, so the placer honours the cap
  as a share of its target density. The first try of the placement stage
  stopped in its legalization check ([ERROR DPL-0033], 157 tap cells in the
  blockage "not placed in rows"), so the blockage is removed again right
  after global placement.
- R: Q, and hard placement blockages over the four pin channels (from the
  bottom of each pair to the north core edge) and over the 8.16 um strip
  between the order list's R0 macro and the east edge, during global
  placement only, after Q's reading (below) that its overflow lay in the
  channels, among the cells placed there.

3. Results
----------

=============================  ===========  ===========  ===========  ===========
First route of the stage       G            P            Q            R
=============================  ===========  ===========  ===========  ===========
Overflow after 30 iterations   2,266        207          825          75
(M2 to M5)
Overflow by layer              M2 613,      M2 7,        M2 337,      M2 25,
                               M3 215,      M3 43,       M3 80,       M4 50
                               M4 1,316,    M4 132,      M4 359,
                               M5 122       M5 25        M5 49
Wire length                    538,544 um   492,989 um   530,866 um   480,613 um
Where                          the boxes    the order-   the order-   x 50 to 70,
                               themselves   list pair's  list, bank-0 y 30 to 60
                               and the      channel and  and park     um, at the
                               store pairs' the strip    channels and cap's east
                               channels     east of it   the east     edge
                                                         strip
=============================  ===========  ===========  ===========  ===========

Each stopped at the first route with [ERROR GRT-0116] "Global routing
finished with congestion" (the stage runs without ``-allow_congestion``);
slice run 21's variant B had no overflow there (464,481 um). No variant
reached detailed routing.

- G: the overflowed tiles lie in the boxes and next to them ((50,60),
  (50,40), (30,60), (50,50) and (40,40) lead, in 10 um bins), and in the
  bank-1 pair's channel. The boxes' demand cannot leave them, which agrees
  with the reading above: it is the boxes' own logic.
- P: with a site of padding the cells fill 73.6% of the placeable area, so
  global placement ran at the uniform density (0.74 instead of 0.60). The
  placement read -6.19 ps (run 16 C: -1.72 ps) and its probe had no
  overflow, but the stage's first route overflowed at x 110 to 135 um,
  y 60 to 95 um, the order-list pair's pin channel and the 8 um strip
  between its R0 macro and the east edge, through which the east pins above
  the band reach it.
- Q: the cap left 36% to 44% cell area in the box's bins and 55% to 64%
  east of it (global placement ran at the uniform density 0.64); placement
  read -6.29 ps, the clock-tree stage +0.05 ps, and the placement's own
  20-iteration probe already overflowed by 738 (run 16 C: 2). The first
  route overflowed by 825 in the order-list, bank-0 and park pin channels
  and the east strip. The placement had put cells in the channels and the
  strip (37% to 42% of the area of the 10 um bins over the order-list
  channel and the east strip, 11% to 29% west of the bank-0 channel), and
  with the band's cells pushed east, more wires of the files' pins and of
  the east pins meet there.
- R: with the channels and the strip free of cells in global placement,
  the placement's probe fell to 36 overflowed tiles (Q: 738) on 443,335 um
  of wire, and the clock-tree stage read -0.27 ps. The cells of the capped
  box stand at 40% to 53% of the bins' area and those east of it at 60% to
  81%, and the first route overflowed by 75, at x 50 to 70 um, y 30 to
  60 um, where the box's east edge meets the denser band: the same area as
  slice run 21's hotspot.

4. Reading
----------

The four attempts move the hot area but do not remove it: the band under
the one row of macros has to carry both the order state's own wiring and
every pin of the eight files, and relief in one place (G: capacity; P:
room between cells; Q: cell density; R: Q with free channels) overflowed
the global router in another, where slice run 21's first route had none.
Slice run 21's variant B remains the best figure of this outline: no
overflow and -24.72 ps at the end of global routing, and 655 detailed-route
violations after thirteen passes (over 4 h) without convergence. With the
two-row slice of slice runs 14 and 15, which routes, a 1.4:1 die is
78,925 um2, over the 70,000 um2 goal; within the goal it would be about
1.2:1. The one-row outline stays pending with these figures, and the flow
goes back to the two-row slice (variant O, below).

5. Variant O: the two-row slice again
-------------------------------------

Variant O rebuilds the slice of slice runs 14 and 15 with the flow of
commit 7ea4515: its floorplan, power-grid and settings files as at commit
9ace316 (four columns of two MY macros with a 36 um gap between them,
10 um pin channels, core aspect 1.42, straps offset 0.744 um), everything
else as committed, from the synthesized netlist of slice run 21, by make
from 15:16 on 2026-12-27 (four threads; the route at the committed twelve).
The floorplan check of commit 9ace316 passes on its placement.

=============================  ===============================
Stage                          Figures
=============================  ===============================
Outline                        123.984 x 108.000 um (13,390 um2)
Placement                      setup -3.71 ps, hold +14.05 ps
Clock tree                     setup +0.04 ps, hold +9.12 ps
First global route             no overflow, 47.07% of M2 to M5,
                               415,313 um, setup -69.78 ps
End of global-route stage      setup -2.57 ps, hold +5.36 ps,
                               TNS -2.57 ps
=============================  ===============================

Its global-route stage took 30 minutes (run 21 B: 74). The stage's
estimates after the reroutes printed EST-0026 as in runs 17 and 21, so its
last figures are partly on stale routes.

The detailed route (twelve threads, jemalloc, 66 minutes, peak 14.6 GB)
went 25,585 / 7,129 / 6,753 / 474 / 50 / 23 / 21 / 21 and then stayed at 2
from pass 8 to the end of its 64 passes: one M4 short between
``u_store.g_bank[0].g_half[1].u_store.rd_data[30]`` and the register
file's own VSS rail at its pin edge (reported once against the net and
once against the macro), the pin-edge short of slice runs 14 and 15, which
those runs had cleared only at pass 42. On the extracted route the slice
read -44.97 ps setup and +6.19 ps hold, 42 ps worse than the global-route
stage's last (stale) figure; the repair stage's two rounds of threshold
swaps (1,956 cells to SLVT) brought it to +11.08 ps and +6.74 ps with no
slew miss and every stored wire equal to the routed database's, and the
final stage read the same (39,379 cells, 7.6% SLVT, 60% utilization).
A whole ``signoff run`` (signoff 1.6d, four jobs, 2026-12-27 from 17:55,
without ``--record``) on this database ended SIGNOFF FAIL with 26 checks
passed. ``routing`` and ``lvs`` failed on the one short, and ``slack`` on
the pending row rop_slice:slack:setup/func/SS, under which nothing failed
any more ("remove the row"; it was removed). The sign-off figures: setup
+11.08 ps (func, SS), hold +6.74 ps (func, FF), static IR drop 0.42%,
power 67.5 mW; gate-level simulation, DRC, equivalence, coverage and
mutants passed.

6. The pin-edge short routed again
----------------------------------

The short's net was routed again on variant O's routed database (probe
script, six threads, jemalloc, 2026-12-27 from 18:11): its wire was
removed, an incremental global route gave it a guide, and the detailed
router ran on the whole database. The router reads the other nets' wires
but still makes a whole first pass (13.5 GB peak), and went 21 / 20 / 20 /
0 in 30.8 minutes after 5.5 minutes of pin access. A first try with the
system allocator at four threads had been stopped by the kernel's
out-of-memory killer (14.4 GB) while three other runs shared the machine.
The route stage now does the same when its detailed route leaves
violations (at most two rounds, flow/common/eco_route.tcl). The repaired
database was filled as the route stage fills and taken through the repair
and final stages by make.

The repair stage then read +11.11 ps setup and +6.76 ps hold with no slew
miss and every wire equal to the repaired route's, and a second whole
``signoff run`` (signoff 1.6d, four jobs, ``--record``, 2026-12-27 from
19:18 to 20:04, on commit e8a07ad's configuration) ended::

  SIGNOFF PASS rop_slice: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

with setup +11.11 ps (func, SS), hold +6.67 ps (func, FF), static IR drop
0.42% and 67.5 mW, and wrote its figures to ``runs/signoff.csv``. The
database differs from what the committed route stage would build in one
respect: the round that routed the short's net again ran from a probe
script at six threads, where the stage runs it at twelve.

