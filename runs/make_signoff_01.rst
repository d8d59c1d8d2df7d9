make signoff run 1: the first one-piece run from a fresh clone
==============================================================

1. Run
------

``make release`` (``make signoff`` with extra arguments for both sign-off
runs) at commit d775d9b, from a fresh clone with an empty build folder, on
2026-12-27 from 20:58:49, on this machine (15 threads, 47 GB), with
nothing else running beside it for its first hour. The extra arguments
were ``--release --record``.

2. Steps
--------

Times and exit codes from ``build/verdicts`` (``scripts/step.sh``):

=====================  ===================  ===================  =====  ==========================================
Step                   Start                End                  Exit   Last line of its log
=====================  ===================  ===================  =====  ==========================================
four-state             2026-12-27 20:58:49  20:58:58             0      FOUR_STATE PASS after 791 cycles
abstract-rop_slice     20:58:49             21:31:17             0      slice to its clock tree and abstract
route-kewanee_rop      21:31:17             22:50:27             0      top synthesis to detailed route
build-rop_slice        21:31:17             2026-12-28 00:22:57  0      slice global route to views
signoff-rop_slice      00:22:57             00:22:59             2      SIGNOFF ERROR (below)
build-kewanee_rop      00:22:57             00:33:53             0      top repair, final, GDS, views
signoff-kewanee_rop    00:33:53             00:33:55             2      SIGNOFF ERROR (below)
scan-shift             00:33:53             00:42:38             0      every chain shifts; the broken chain found
checks                 00:33:53             00:53:44             2      slice_wells: no verdict (below)
handoff                00:53:44             00:53:44             1      not run: needs checks, which did not pass
=====================  ===================  ===================  =====  ==========================================

Both levels were built to GDS and views in 3 h 35 min (20:58:49 to
00:33:53), against the 5-hour target for the whole run.

Both sign-off steps stopped after two seconds with ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``:
``signoff`` refuses ``--record`` beside ``--release``. So this run has no
sign-off verdict at either level, and the check ``slice_wells`` of ``make
checks``, which reads the slice's sign-off report, had none to read and
gave no verdict (its broken-input case failed for the same reason). ``make
release`` now passes ``--release`` alone.

3. Figures of the build
-----------------------

Every stage figure equals that of slice run 22 O and top run 17 B: the
flow repeats exactly at its pinned thread counts.

=============================  =============================================
Stage                          Figures
=============================  =============================================
Slice placement to tree        33 min (synthesis, floorplan, scan, grid,
                               placement, clock tree, abstract views)
Slice global route             no overflow, 415,313 um; end of the stage
                               -2.57 ps setup, +5.36 ps hold (read on
                               stale routes after its reroutes, EST-0026)
Slice detailed route           25,585 / 7,129 / 6,753 / 474 / 50 / 23 / 21
                               / 21 / 2, then 2 to pass 64; 1 h 22 min at
                               eight threads beside the top, peak 13.8 GB
Slice reroute rounds           two rounds in the stage's own session
                               (wires of the one net removed, incremental
                               global route, detailed route again): each
                               ended with the same short, 22 min each
Slice repair                   extracted route -44.97 ps; two rounds of
                               threshold swaps: +11.08 ps setup, +6.74 ps
                               hold; no slew miss
Top placement                  +5.19 ps setup, -2.37 ps hold (ideal clock)
Top clock tree                 +0.73 ps setup, +9.12 ps hold
Top route stage                first route no overflow (336,509 um); end of
                               global routing +2.78 ps, +9.56 ps; detailed
                               route 4,377 / 451 / 267 / 2 / 0 in 49 min at
                               six threads, peak 15.3 GB
Top repair (routed views)      extracted route -16.67 ps setup, +5.40 ps
                               hold; 13 cells and 12 slew drivers to SLVT,
                               no reroute: +19.38 ps, +5.40 ps
=============================  =============================================

The short that the slice's detailed route left is the one of slice run
22 O: M4 at ``u_store.g_bank[0].g_half[1].u_store.rd_data[30]`` against the
register file's own VSS rail. The route stage's repair round, which had
cleared it when run as a separate session on slice run 22 O's database,
did not clear it inside the stage's session. The stage now runs each
round in a session of its own (``flow/rop_slice/route_fix.tcl``, section 5).

4. Project checks
-----------------

``make checks`` on this pair (the slice with its short): every flat check
passed.

==========================  ==========================================
Check                       Result
==========================  ==========================================
flat_timing func, SS        PASS: setup +11.08 ps, hold +22.80 ps
flat_timing func, FF        PASS: setup +245.14 ps, hold +5.40 ps
flat_timing shift, SS       PASS: setup +224.77 ps, hold +22.80 ps
flat_timing shift, FF       PASS: setup +617.89 ps, hold +5.40 ps
port_budgets, SS            PASS: 1,156 ports in 4 copies; tightest
                            hold margin 8.0 ps (``u_slice2``
                            ``sts_written[1]``)
port_budgets, FF            PASS: tightest hold margin 13.6 ps
                            (``u_slice0`` ``scan_in[5]``)
clock_tree, SS              PASS: insertion 435.0 ps, skew 51.7 ps
clock_tree, FF              PASS: insertion 277.1 ps, skew 42.7 ps
layout_targets              PASS: SLVT 7.6% slice, 0.4% top, 6.8%
                            assembled; starting utilization 53.91%
slice_margins               PASS (4 slices)
slice_wells                 no verdict: no slice sign-off report
latency                     PASS: worst write at edge 6 of 10
==========================  ==========================================

5. After the run
----------------

The run's slice and top are called slice run 23 and top run 18 in the run
table. Three things followed on the same machine, each from a clone of
commit d775d9b:

- The repair rounds as now committed (``flow/rop_slice/route_fix.tcl``, the
  loop of ``flow/rop_slice.mk``, eight threads, system allocator) were run
  on slice run 23's routed database and report: round 1 removed the one
  net's wires and routed 21 / 20 / 20 / 0 (25 min, peak 15.7 GB); round 2
  found nothing to repair and placed the fill. The route stage as a whole
  (route.tcl and the loop under make) has not yet run in one piece.
- Sign-off pair: slice run 22 O's final database (the same build as slice
  run 23, its short routed again by the same steps in a session of its
  own, on 2026-12-27) with the top of this run repaired, finished and
  streamed again by make on those routed views (top run 18 B: setup
  +19.38 ps, hold +5.40 ps, as top run 17 B).
- ``signoff run signoff/rop_slice.toml --release`` on that slice, 00:42
  to 01:26: **SIGNOFF PASS rop_slice: 29 passed** (release run; not
  applicable: frozen, antenna, rebuilt, levels, faults). Setup +11.11 ps
  (func SS), hold +6.67 ps (func FF), IR drop 0.42% (2.94 mV), power
  67.5 mW, 0 router violations, 0 DRC, lvs 7 of 7 (wells included),
  record 17 of 17 within 2% of ``runs/signoff.csv``.
- ``signoff run signoff/kewanee_rop.toml --record`` on top run 18 B with
  that slice, 01:26 to 02:41 with six jobs: **SIGNOFF FAIL kewanee_rop: 27
  passed; failed: lvs; open: goals** (record written, not compared). The
  one failing ``lvs`` item is ``pending/wells``: the ``wells`` item itself
  passed, so the pending row ``kewanee_rop:lvs:wells`` was removed and the
  project's stand-in check (``check_slice_wells.py``) retired from ``make
  checks``. ``goals`` is the die area (pending). Setup +14.78 ps (func SS),
  hold +5.40 ps (func FF), IR drop 2.13%, power 281.3 mW, 0 router
  violations, 0 DRC beyond the stock markers, levels passed on the slice's
  release run. ``runs/signoff.csv`` holds these top figures now.
- ``make checks`` on that pair (from 01:26, one check at a time): the
  same figures as top run 17 B with slice run 22 O; func SS setup
  +11.11 ps, hold +22.80 ps; FF hold +5.40 ps; tightest port hold margin
  8.6 ps (SS) and 13.7 ps (FF); insertion 435.5 ps, skew 51.7 ps; every
  check passed, the wells check as well, and ``checks-bad`` saw each fail.
- ``make handoff handoff-bad`` on that pair (02:24 to 02:41): every
  read-back passed (views, timing of both levels, GDS, pin order, results)
  and every hand-off check failed on its broken input. The hand-off folder
  was written by a run outside ``make signoff``, so it is not the release's.

Wall time. The builds took 3 h 35 min. The two sign-off runs take about
45 min (slice) and about 1 h 45 min (top, from earlier runs), and the top's
waits for the slice's, so the whole ``make signoff`` in this order would
take about six hours, over the 5-hour target; the two in-session repair rounds cost
44 min of it, which the committed loop cuts to about 25 min when the first
round clears the short.

