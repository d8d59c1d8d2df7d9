Slice run 14, top run 10: both levels rebuilt from a fresh clone
=================================================================

1. What was run
---------------

The builds of slice run 13 and top run 9 were made stage by stage, from
databases of earlier runs. To see whether the committed flow rebuilds both
levels from nothing, main at commit 9ace316 was cloned into an empty folder
with an empty build folder on 2026-12-26, and the steps of ``make signoff``
were run there as their make targets:
``make rop_slice-gds rop_slice-views``, then ``signoff run`` on the slice;
``make kewanee_rop-final``, started once the slice's global route had
begun (the top reads only the slice's tree abstract), then
``make kewanee_rop-gds kewanee_rop-views``, then ``signoff run`` on the
top. The two levels were overlapped by hand so that the rebuild would fit
in a working day; ``make signoff`` itself runs them one after the other
and was not run.

The RTL is that of the freeze with the two simulation-only changes
(specification, section 11.4). They move source lines, and synthesis gave
38,515 cells instead of the 38,843 of slice run 12's synthesis, so slice
run 14 is a new netlist, and top run 10 is built on its tree abstract.

2. Slice run 14
---------------

Stage times (2026-12-26): synthesis 04:12 to 04:17, floorplan, scan and
grid to 04:19, placement to 04:31, clock tree to 04:38, tree abstract to
04:40, global route to 05:01, detailed route to 06:22 (77 minutes at eight
threads, beside the top's route and a whole sign-off run of top run 9;
peak 13.7 GB).

Global route: setup +9.18 ps, hold +10.02 ps, no overflow (M2 56.5%,
M3 58.9%). Detailed route, violations after each pass:

::

  24846 6619 5896 385 21 5 4 4 2 2 ... 2 0

The last two, from pass 9 to pass 41, were one short on M4 between
``u_store.g_bank[0].g_half[1].u_store.rd_data[34]`` and the register
file's own VSS rail and obstruction, 0.05 to 0.14 um inside the macro's
east (pin) edge, (route_drc.rpt of passes 10 to 50):

::

  violation type: Short
    srcs: net:VSS net:u_store.g_bank\[0\].g_half\[1\].u_store.rd_data\[34\]
    bbox = (27.4450, 78.3840) - (27.5360, 78.4080) on Layer M4

This is the macro and the place of slice run 12's two shorts; pass 42
cleared it, and the route ended with no violation. The register file's
M4 pins lie 24 nm from its M4 rails in the same rows, so any M4 access
that reaches into the macro shorts; the nearest M5 straps were 0.96 um
east of the pins, so a strap near the pins, suspected in slice run 12,
was not the cause here.

Repair stage: the extracted route read setup -30.30 ps; 1,828 cells were
swapped to SLVT in three rounds (+12.12 ps), one slew driver more; 19 slew
misses remained, and hold was +2.86 ps.

2.1 A damaged database
~~~~~~~~~~~~~~~~~~~~~~

The final stage then stopped in its DEF writer:

::

  Signal 11 received
   2# odb::dbTechLayer::getName[abi:cxx11]() const
   3# odb::DefOut::Impl::writeWire(odb::dbWire*)
  make: *** [flow/rop_slice.mk:95: build/rop_slice/final.odb] Segmentation fault

``route.odb`` wrote its DEF; ``eco.odb`` did not. Reading every stored wire
of ``eco.odb`` stopped at ``net4700``, a net that the stage did not touch:
opcodes 72 to 100 of its 356 held pointers and the bytes of the text
"direction", "==" and "output", the words of the pin filter in the slew
round (``get_pins ... -filter "direction == output"``). Something in the
session had freed the wire's storage while the wire still held it, and
jemalloc, which the stage preloaded with the router's command, handed it
to the filter.

The stage was run again twice on the same inputs in a scratch folder, with
jemalloc and with the system allocator, eight threads each. Both printed
the same swaps and figures. Compared wire by wire with ``route.odb`` (the
comparison that is now ``scripts/check_eco_wires.tcl``):

=====================  ===========================================
Allocator              Stored wires against route.odb
=====================  ===========================================
jemalloc               14 of 40,183 differ (the walk stops at
                       net4596, another net)
system                 all 40,183 equal
=====================  ===========================================

The same comparison passes on slice run 13 (40,396 wires), top run 9
(20,639) and top run 10 (21,131). The cause was not found. The slice's
repair stage now runs with the system allocator, and its rule compares
every wire with ``route.odb`` after it (unless the reroute round runs)
and fails the stage on a difference; the top's rule does the same when
its repair round did not route. The comparison fails on the jemalloc
database (14 wires) and, in ``make checks-bad``, on a copy of the slice's
repair database with one wire removed. The system-allocator database of
the scratch folder (the same command as the changed rule) was taken into
the rebuild, and the build went on from the final stage.

2.2 Slew
~~~~~~~~

The final stage read setup +12.12 ps, hold +3.06 ps, 39,307 cells, SLVT
7.8%, and 19 pins over the 320 ps slew limit at SS (up to 347.42 ps), all
loads of one net, ``net6506``: 50 OR3 inputs over 33 by 38 um, driven by
a BUFx5 (already SLVT). The net had 28 loads after the clock tree and 50
after the global-route stage, whose setup repair removed three buffers;
the stage's slew repair (20% margin) runs before its setup repair and not
after it. The global-route stage now repairs slew again after setup repair
and before hold repair; slice run 15 runs it.

Sign-off of slice run 14 was started, but the kernel stopped it for lack
of memory while the top's sign-off ran beside it (its python process
held 13 GB, with three Yosys processes of the top's run at 14, 10 and
3.5 GB). It had passed lvs (7 of 7), grid and ir by then.

3. Top run 10
-------------

Stage times: synthesis 04:39 to 04:42, floorplan to placement 04:55,
clock tree 04:58, global route 05:00, detailed route to 06:17 (75.5
minutes at four threads, peak 14.6 GB; violations 6,349, 1,041, 678, 1,
0), repair stage to 06:25, final 06:26, GDS and views 07:07 to 07:09.

The extracted route read setup -29.73 ps, hold +0.09 ps. The repair stage
swapped 13 cells to SLVT for setup and 24 slew drivers, and slowed four
cells in two hold rounds (setup +13.54 ps, hold +2.67 ps in the session);
the three fresh hold rounds found hold at +2.67 ps and nothing below the
2 ps target. The final stage read setup +21.04 ps, hold +2.67 ps, design
area 56,490 um2.

4. Slice run 15
---------------

Slice run 15 is slice run 14 from its global-route stage on, with the two
changes of section 2 (commits cbe21c7 and 74cecaf): a second clone, at
74cecaf, took slice run 14's databases up to the clock tree (the stages
before global route are unchanged, so the top's tree abstract is too)
and ran ``make rop_slice-gds rop_slice-views`` from global route on
(2026-12-26, 07:07 to 09:07).

The global-route stage's second slew repair found one violation and put
two buffers on that net; the stage ended at setup +9.18 ps, hold
+10.02 ps, no overflow. Detailed route took 81 minutes at eight threads
(peak 13.7 GB), beside top run 10's sign-off run:

::

  24378 6679 5858 355 37 7 7 2 2 ... 2 0

The two violations of passes 8 to 41 were again the M4 short of
``rd_data[34]`` at the same register file's pin edge; pass 42 cleared
it. The repair stage, now with the system allocator, read setup
-34.05 ps on the extracted route, swapped 1,738 cells to SLVT in five
rounds and left no slew miss; the wire comparison passed:

::

  check_eco_wires PASS: 40185 wires equal the routed database (0 nets removed)

The final stage read setup +12.04 ps, hold +3.75 ps, no slew miss,
39,309 cells, SLVT 7.5%, design area 7,540 um2. Top run 10's GDS and
views were then made again with slice run 15's GDS (09:07 to 09:10).

5. Sign-off
-----------

Top run 10 with slice run 14's views and GDS: ``signoff run
signoff/kewanee_rop.toml -D slice_views=build/rop_slice/views -j 4 --out
build/signoff/kewanee_rop`` in the first clone (2026-12-26, 07:44 to
09:35), after ``signoff run signoff/rop_slice.toml --only drc,lvs`` on
slice run 14 (07:31 to 07:44: drc and lvs passed; SIGNOFF PARTIAL), since
the whole slice run had been stopped by the kernel:

::

  PASS  electrical   13 of 13 items passed, 692 s
  PASS  slack        30 of 30 items passed, 695 s
  OPEN  lvs          6 of 7 items passed, 1134 s
  PASS  gatesim      24 of 24 items passed, 2190 s
  PASS  drc          3 of 3 items passed, 6275 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail rop_slice: build/signoff/rop_slice/report.json says PARTIAL
  FAIL  record       17 of 18 items passed, 0 s
          fail power_mw: 11.294, recorded as 281.45 (within 5.63)
  SIGNOFF FAIL kewanee_rop (not signed off): 27 passed; failed: levels, record; open: lvs; not applicable: frozen, antenna, rebuilt, faults

Both failures follow from the slice's partial report: ``levels`` wants a
whole slice run, and the top's power counts each slice with the power of
the slice's own run, which a partial run does not give (11.29 mW is the
spine's alone). Every other check passed; sign-off read setup +13.8 ps
and hold +2.67 ps; drc found no marker beyond stock rules on its 159 of
792 windows (80,452 stock markers); ``lvs`` is open only on the n-well
``tool:`` row, as on top run 9.

Slice run 15: ``signoff run signoff/rop_slice.toml -j 4 --out
build/signoff/rop_slice`` in the second clone (2026-12-26, 09:07 to
09:49) ended:

::

  SIGNOFF PASS rop_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Sign-off's figures: setup +12.0 ps (SS), hold +3.57 ps (FF; +26.0 ps at
SS), worst slew 317 ps against 320 ps at SS (``_51448_/B``), static drop
0.42% (VSS) and 0.42% (VDD), power 67.54 mW, no router violation, 18,453
stock DRC markers not judged, clock skew 32.9 ps. Its ``record`` check
found every figure within its tolerance of slice run 13's in
``runs/signoff.csv`` (17 of 17); the run did not write the file.
The flow's final hold figure is +3.75 ps, against slice run 13's
+6.84 ps.

6. Top run 10 with slice run 15
-------------------------------

``make checks`` in the second clone, on top run 10 (GDS and views made
again with slice run 15's GDS) and slice run 15 (2026-12-26, from 10:13,
beside the top's sign-off run):

::

  check_flat_timing FAIL (1 misses, slow corner, func mode)
  check_flat_timing PASS (slow corner, shift mode)
  check_flat_timing FAIL (1 misses, fast corner, func mode)
  check_flat_timing FAIL (1 misses, fast corner, shift mode)
  check_port_budgets PASS (slow corner, func mode)
  check_port_budgets FAIL (1 misses, fast corner, func mode)
  check_clock_tree PASS (slow corner, func mode)
  check_clock_tree PASS (fast corner, func mode)
  check_layout_targets PASS (rop_slice)
  check_layout_targets PASS (kewanee_rop)
  check_slice_margins PASS (4 slices)
  check_slice_wells PASS
  check_latency PASS: worst write at edge 6 of 10 (RTL simulation, 3 quads, 4 slices)

The run ended at 10:59 with make's error for the failed checks;
``make scan-shift`` then passed (12 slice chains, longest 412 flops; 56
top chains, longest 489 flops; the broken netlist failed as planted).
``make checks-bad`` was not run on this pair.

- Flat setup at SS misses by 14.05 ps on two spine endpoints
  (``u_spine.u_rast.g_credit[1].park_count[5]`` and ``[4]``, -14.05 and
  -1.97 ps); flat hold at FF misses by up to 9.23 ps on 38 endpoints, the
  worst slice input registers fed from the spine:
  ``u_spine.u_port3/app_qaddr[2]`` to ``u_slice3/app_qaddr_q[2]``, launch
  clock 230.2 ps, capture clock 307.9 ps, data path 84.7 ps.
- The budget set misses at 119 ports at FF (worst ``u_slice0/clk_en``
  hold share -14.8 ps, ``u_slice0/app_qaddr[3]`` -10.1 ps).
- Skew is 86.0 ps at SS and 83.9 ps at FF over all sinks (limit
  100 ps; top run 9 with slice run 13: 55.4 and 59.7 ps), insertion
  469.2 ps at SS.

Sign-off's own timing of the same pair, which reads the slice through its
Liberty views, passed (``slack`` 30 of 30, ``corners``, ``electrical``).
Top run 10 was built and repaired on slice run 14's tree abstract, while
these checks read slice run 15's routed netlist and parasitics flat. Top
run 9 on slice run 13's abstract met both checks (section 5 of its
record), so a top balanced on the tree abstract can land either way on
the routed slice; the clock-tree path of the abstract was about 30 ps
longer than the routed slice's view on slice run 13. The pair was not
repaired: a repair would have to read the routed slice's views or the
flat netlist, and the flow's repair stage reads the abstract. This pair
is therefore not a hand-off candidate; top run 9 with slice run 13 stays
the one that meets the flat checks.

Whole sign-off of the same pair: ``signoff run signoff/kewanee_rop.toml
-D slice_views=build/rop_slice/views -j 4 --out build/signoff/kewanee_rop``
in the second clone (2026-12-26, 10:01 to 11:46):

::

  PASS  slack        30 of 30 items passed, 601 s
  OPEN  lvs          6 of 7 items passed, 1013 s
  PASS  ir           2 of 2 items passed, 1847 s
  PASS  drc          3 of 3 items passed, 6312 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF OPEN kewanee_rop (not signed off): 29 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults

Sign-off read setup +13.8 ps and hold +2.67 ps, power 281.45 mW; the
only open item is the n-well ``tool:`` row. Sign-off thus passes the pair
that the project's flat checks above fail.
