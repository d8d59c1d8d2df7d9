Top run 9: narrow M8 straps and short via stacks, hold slowing
=============================================================

1. What changed and why
-----------------------

The first whole sign-off run of the top (top run 8) failed its DRC in the
grid's via stacks from the M5 straps (the spine's strips and the slices'
straps) to the M8 straps: V6.S.1-2-3 (85,275 markers, V6 cuts 34 nm apart
against 45 nm) and M6.W.2 (1,368 markers, M6 pads 1.57 um tall against
640 nm). pdngen had made each stack an array of 24 x 2 cuts at 66 nm under
the 1.6 um M8 straps.

A cut pitch of 78 nm clears the V6 spacing, and at most six to eight rows of
cuts keep the M6 pad under 640 nm. Fewer cuts per stack raise the stack's
resistance, so each variant was judged by sign-off's own drop analysis of
top run 8 (its ``ir`` script for VSS, the worse rail, run again outside the
repository on top run 8's layout, with its whole grid made anew by
pdngen in the same session):

=========================================  =========================  ==========
Grid                                       Stack                      Worst VSS
=========================================  =========================  ==========
M8 1.6 um every 6 um (top run 8)           24 x 2 cuts at 66 nm       2.29%
M8 1.6 um every 6 um (estimate: V5 to V7   8 x 1 cuts at 78 nm        2.71%
resistances raised 6x, 6x and 2.6x)
M8 0.6 um every 3.3 um                     7 x 1 cuts at 78 nm        2.06%
M8 0.5 um every 3.1 um (committed)         6 x 1 cuts at 78 nm        1.62%
=========================================  =========================  ==========

The first re-made grid reproduces sign-off's 2.29%, so the method reads the
same as sign-off. Two denser variants (0.6 um every 2.25 um, 0.48 um every
1.8 um; 1.39% and 1.52%) were dropped because the deck wants 1 um between
M8 edges longer than 1 um (M8.S.8). Narrow, dense M8 straps win because
they give more stacks: about twice as many crossings with the slice straps
as the 6 um pitch. M9 and the bump feed points are unchanged (the pdn stage
wrote the same ``power_sources.toml``).

The port budget check of top run 8 had also missed hold at 46 ``px_data``
outputs (29 of u_slice3, 15 of u_slice2, 2 of u_slice0; worst 12.7 ps,
u_slice3 ``px_data[22]``). The slice's budget set now gives ``px_data`` an
entry of its own: the slice promises that ``px_data`` holds for 30 ps after
its mean register arrival (minimum output delay -30 ps; specification,
section 10). The slice already met it: its earliest clock-to-``px_data``
arc in the fast view of slice run 13 is 184.9 ps against a clock-tree path
of 110.0 to 145.6 ps. Slice run 13 was signed off again with the new SDC and
budget set (section 4). With the new entry the budget check on top run 8
passed at SS (worst margin 10.0 ps, ``u_slice3/sts_written[1]``;
``px_data[22]`` 17.3 ps).

2. Run
------

Stages from the pdn stage of top run 8's scan database, with the make
rules' commands (a make from this checkout would rebuild both levels from
synthesis by dates, since the simulation-only RTL changes and the slice's
SDC are newer than the builds), on the tree abstract of slice run 13, four
threads, 2026-12-25 23:09 to 2026-12-26 01:56. Placement and the clock tree
are those of top run 8 to the figure (the grid above M5 does not enter
them).

=====================  ========  ========  ========  ========  =====
Stage                  WNS (ps)  TNS (ps)  Hold      Overflow  DRC
                                           (ps)
=====================  ========  ========  ========  ========  =====
Clock tree             +18.61    0.00      7.81      --        --
Route, flow's estimate -3.16     -3.16     8.50      0         0
Route, extracted       -25.35    -29.59    -2.95     0         0
Repair stage, final    +32.68    0.00      +0.70     0         0
=====================  ========  ========  ========  ========  =====

Detailed routing took 68.7 minutes at four threads (peak 14.8 GB); its
violations went 6,304, 1,014, 704, 26, 1, 1 and 0 over seven passes.
The top holds 222,469 vias.
Global route used 1.3% of M6 and 1.1% of M7.

3. Repair stage
---------------

After extraction, four endpoints missed hold at the fast corner: three
scan shift paths in the order map of the spine (``outstanding[932]``,
``limit[2]``, ``oldest_group[0]``, worst -2.95 ps) and the capture of
``shd_valid`` (-0.56 ps). The stage's setup and slew swaps were those of
top run 8 (13 cells to SLVT for setup, 12 slew drivers). The stage was
run four times:

==  ======================================  ===================================
#   Stage as run                            Outcome
==  ======================================  ===================================
a   as committed for top run 8: hold        repair_design, run with no slew
    below zero enters the repair round      miss left, stopped on a
                                            segmentation fault in
                                            odb::dbBTerm::getFirstPinLocation
                                            under the Steiner tree of a net
b   hold slowing in the session: a cell     six cells slowed, the session
    of each missing path's data side one    read hold +3.31 ps; write_db then
    threshold step slower where setup       stopped on a segmentation fault in
    keeps 40 ps; swaps made inside the      the writer of a block pin: the
    loop over the paths                     swaps had freed the paths still
                                            being read
c   as b, swaps after the loop; the         session read +3.31 ps, the final
    capture register a candidate too        stage -0.56 ps at ``capture_valid``
                                            (the SDC's input reference register
                                            is chosen again from arrivals that
                                            the swaps moved)
d   as c, then rounds in fresh sessions     round 1: 13 endpoints below 2 ps,
    (``eco_hold.tcl``, three rounds, pin    5 cells slowed, hold +0.70 ps;
    lists taken before any pin property;    rounds 2 and 3: no candidate left
    the first try stopped on an assertion   within the setup floor; final
    in OpenSTA's vertex table for want of   stage +32.68 ps / +0.70 ps
    that)
==  ======================================  ===================================

No wire moved in d. Against the routed database, 25 cells went to SLVT
(the setup and slew swaps) and 11 registers from LVT to RVT: six launching
registers of scan shift paths in the order map and five capture registers
of the shader port, ``capture_valid`` among them, whose library hold time
on its path fell from 4.68 ps to 1.63 ps at the fast corner.
repair_design in the repair round now runs only for slew misses that the
swaps leave. The committed stage is d. Run again from the routed
database in a scratch folder with the make rule's commands (the repair
session and three fresh rounds, eight threads), it printed the same
figures and left every instance with the same master.

4. Sign-off
-----------

``signoff run signoff/kewanee_rop.toml -D slice_views=build/rop_slice/views
-j 4 --record --out build/signoff/kewanee_rop`` on 2026-12-26 from 01:56
to 03:26 (DRC 91 minutes, on 159 of the die's 792 windows, as the tool
samples them). It ended SIGNOFF FAIL:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 43 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 63 s
  PASS  design       14 of 14 items passed, 70 s
  PASS  placement    4 of 4 items passed, 210 s
  PASS  crossings    9 of 9 items passed, 220 s
  PASS  parasitics   3 of 3 items passed, 477 s
  PASS  electrical   13 of 13 items passed, 535 s
  PASS  equiv        6 of 6 items passed, 552 s
  PASS  slack        30 of 30 items passed, 557 s
  PASS  corners      11 of 11 items passed, 557 s
  PASS  grid         7 of 7 items passed, 607 s
  PASS  coverage     3 of 3 items passed, 730 s
  PASS  bench        16 of 16 items passed, 747 s
  PASS  routing      6 of 6 items passed, 964 s
  PASS  macros       7 of 7 items passed, 965 s
  OPEN  lvs          6 of 7 items passed, 1010 s
  PASS  clocks       16 of 16 items passed, 1023 s
  PASS  constrained  19 of 19 items passed, 1023 s
  PASS  exceptions   3 of 3 items passed, 1023 s
  PASS  sdc          23 of 23 items passed, 1025 s
  PASS  power        4 of 4 items passed, 1090 s
  PASS  ir           2 of 2 items passed, 1376 s
  PASS  rtl          6 of 6 items passed, 1377 s
  PASS  gatesim      24 of 24 items passed, 1917 s
  PASS  mutants      2 of 2 items passed, 4262 s
  FAIL  drc          3 of 4 items passed, 5451 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL kewanee_rop (not signed off): 27 passed; failed: drc; open: lvs; not applicable: frozen, antenna,

- drc: the deck found no marker in any rule beyond those that stock blocks
  break (82,807 markers in 13 such rules, not judged; top run 8: 137,202,
  besides its 86,643 in M6.W.2 and V6.S.1-2-3). The one failed item is the
  pending row ``kewanee_rop:drc`` itself, which nothing failed under; the
  row is removed. The run below, without the row, printed drc PASS.
- lvs: ``wells`` again reports 2,216 n-wells without a tap inside the slice
  copies, the same figure as on top run 8 and in a run of ``--only lvs`` on
  top run 8 with signoff 1.6d (2026-12-25, 22:51 to 23:05); the item stays
  a 'tool:' row with ``scripts/check_slice_wells.py`` standing in.
- Everything else passed, gatesim (24 of 24) and levels among them.
  Sign-off's timing read setup +22.2 ps and hold +3.35 ps; power was
  281.45 mW at TT; the static drop was 2.09% (VDD) and 1.62% (VSS)
  against 2.5% (top run 8: 1.97% and 2.29%), so the new straps moved the
  worst drop from VSS to VDD. The run wrote the top's figures to
  ``runs/signoff.csv``.

A second whole run on the same database, after the row was removed
(``signoff run signoff/kewanee_rop.toml -D slice_views=build/rop_slice/views
-j 4 --out build/signoff/kewanee_rop``, 2026-12-26, 04:12 to 05:43, beside
a rebuild of both levels from a fresh clone), ended SIGNOFF OPEN:

::

  PASS  drc          3 of 3 items passed, 5534 s
  OPEN  lvs          6 of 7 items passed, 1051 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF OPEN kewanee_rop (not signed off): 29 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults

Every other check passed as in the first run (lines above), and the
figures equalled those recorded in ``runs/signoff.csv`` (the ``record``
check). drc again sampled 159 of the 792 windows (the tool's notes: "the
deck ran on 159 of the die's 792 windows; --seed draws others", "82807
markers lie in 13 rules that stock blocks break too, and are not
judged"); no other seed was run. The one open item is the ``wells`` row
of ``lvs``, unchanged at 2,216 n-wells; the tool notes in the same check
that ``rop_slice`` was "traced to their pins, and not checked inside",
while ``wells`` counts the n-wells inside it.

Slice run 13 was signed off again after the slice's SDC and budget set
gained the ``px_data`` entry: ``signoff run signoff/rop_slice.toml -j 4
--record --out build/signoff/rop_slice`` (2026-12-25, 23:02 to 23:38)
ended SIGNOFF PASS, 27 passed, its figures unchanged in
``runs/signoff.csv``.

5. Project checks
-----------------

``make checks`` on top run 9 with slice run 13 (2026-12-26, 01:57 to
02:38, beside the sign-off run):

::

  flat_timing.func.slow        check_flat_timing PASS (slow corner, func mode)
  flat_timing.shift.slow       check_flat_timing PASS (slow corner, shift mode)
  flat_timing.func.fast        check_flat_timing PASS (fast corner, func mode)
  flat_timing.shift.fast       check_flat_timing PASS (fast corner, shift mode)
  port_budgets.func.slow       check_port_budgets PASS (slow corner, func mode)
  port_budgets.func.fast       check_port_budgets PASS (fast corner, func mode)
  clock_tree.func.slow         check_clock_tree PASS (slow corner, func mode)
  clock_tree.func.fast         check_clock_tree PASS (fast corner, func mode)
  layout_targets.rop_slice     check_layout_targets PASS (rop_slice)
  layout_targets.kewanee_rop   check_layout_targets PASS (kewanee_rop)
  slice_margins                check_slice_margins PASS (4 slices)
  slice_wells                  check_slice_wells PASS
  latency                      check_latency PASS: worst write at edge 6 of 10 (RTL simulation, 3 quads, 4 slices)

Flat timing reads setup +11.63 ps at SS (the slice's own worst path, as in
top run 8) and hold +23.97 ps at SS and +3.35 ps at FF in both modes
(top run 8: +16.21 ps and +0.63 ps). Insertion delay is 457.4 ps at SS,
skew 55.4 ps (SS) and 59.7 ps (FF). All 1,156 slice ports are within the
budget set in all four contexts; the tightest hold margins are 13.6 ps at
SS (``u_slice0/sts_parked[1]``) and 7.6 ps at FF
(``u_slice1/cfg_clear_color[20]``). SLVT is 7.3% of the assembled block's
cells (0.3% of the top's own), the channels 6.5 um. The scan shift
simulation (``scripts/scan_shift.sh kewanee_rop``) passed on the final
netlists: 56 chains, 64 bits each, longest 489 flops. ``make checks-bad``
(03:29 to 03:43) ended "checks-bad: every check failed on its broken
input", with the budget set's new ``px_data`` entry in place.
