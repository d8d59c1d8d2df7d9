# Kewanee-ROP

Kewanee-ROP is the sample-ordering and resolve interlock of a mobile GPU's
render backend. It sits between one shader cluster and the color cache, takes
one 2x2 quad of 4x MSAA coverage per cycle from the rasterizer in primitive
order, accepts the shaded quads back in any order, and keeps every sample of a
32x32 tile in primitive order. On a flush it box-resolves the tile and returns
128 bits per cycle to the color cache over a credit link. It is built in ASAP7
at 1.0 GHz as the top `kewanee_rop`, a soft spine and four mirrored copies of
the hardened partition `rop_slice`, each slice holding eight register-file
macros (32 in all).

![Routed kewanee_rop, top run 11](doc/img/kewanee_rop_final.png)

The picture shows the routed top of top run 11 (`make picture-top`) in the
first outline: the four slices drawn as their abstracts, the 74.3 um spine
strip between the pairs and the south strip along the bottom edge. The routed
slice of slice run 15 is in `doc/img/rop_slice_final.png` (`make picture`).

**Status: not signed off.** The Makefile builds the frozen outline of the
specification (floorplan section): a slice of 136.5 x 98.3 um with its eight
register files in one row of four facing pairs, and a die of
317.1 x 218.2 um (69,176 um2, goal at most 70,000 um2, 1.45:1) with a 38 um
spine. The top's placement on the slice's clock-tree abstract routes in the
global router's 30-iteration probe with no overflow (top run 14; a 30 um
spine did not, top runs 12 and 13). The slice does not close: its
global-route stage ends with no overflow but setup -196 ps, from detours in
a logic band whose routes fill 54% of M2 to M5 (slice run 17); a row centred
on the core routed worse (slice run 18). That miss stands in
`signoff/pending` with its figure and what was tried. Records:
`runs/slice_17_global_route.rst`, `runs/slice_18_middle_row.rst`,
`runs/top_13_outstanding_map.rst`, `runs/top_14_spine_38.rst`. Placed
pictures of this outline: `doc/img/rop_slice_place.png` (slice run 16) and
`doc/img/kewanee_rop_place.png` (top run 14), written by
`make picture-place` and `make picture-place-top`.

The last built pair, slice run 15 with top run 11, is in the first outline
(die 329.2 x 239.8 um, 78,928 um2, over the die-area goal). Slice run 15
passed a whole `signoff` run (SIGNOFF PASS). Top run 11 met every project
check with it and its whole `signoff` run ended SIGNOFF OPEN, open only on
the n-well item of `lvs`. With the top's taps changed to the slice's tap
master in a copy of top run 11, `signoff run --only lvs` passed all 7 items
(2026-12-26), so the frozen outline's floorplan uses one tap master at both
levels. The RTL is frozen at commit 5b6cbad, with two simulation-only
changes since (specification, section 11.4).

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run and commit it came from. Every timing figure rests on
the typical-only register-file model, so it is an estimate. Runs are
recorded in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Testbench on RTL | 12 runs pass | 12 of 12 pass | `make bench`, commit 5c78b80 |
| Slice clock enable | high while a beat for the slice is in flight | holds in the 12 runs and `isolated_beat`; fires with `TRAFFIC_HOLD` = 2 | `make gate-hold`, `make gate-hold-bad`, commit c78dc49 |
| Peak throughput | at least 16 samples per cycle | 16.00 | workload run, commit 5c78b80 |
| Flush of a 32x32 tile | at most 256 cycles | 256 | workload run, commit 5c78b80 |
| Back-to-back tiles | about 8 samples per cycle (finding R12) | 7.83 | workload run, commit 5c78b80 |
| Mutants caught, all modules | at least 26 of 30 | 26 of 30 | `make mutants`, commit fe86aba |
| Mutants caught, control logic | at least 14 of 20 | 20 of 20 | `make mutants`, commit fe86aba |
| Line and branch coverage | 90% | top 99.75% and 99.67%, slice 100% and 100% | `make coverage-top`, commit fe86aba; slice in the sign-off of slice run 13, commit 829bd78 |
| Gate-level simulation, slice | every run passes | 24 of 24 | whole `signoff run` of slice run 13, commit 829bd78 |
| Ordering protocol models | no error | pass, every broken variant fails | `make model`, commit 2b08143 |
| Slice cells | about 24,000 (estimate) | 33,534 without buffers and ties at synthesis (slice run 6), 39,309 routed (slice run 15), `PARK_DEPTH` = 32 | slice runs 6 and 15 |
| Spine cells | about 15,000 (estimate) | 15,983 placed | top run 5 |
| Slice setup and hold, extracted | not negative | +12.04 ps, +3.75 ps (the flow's; sign-off: setup +12.0 ps, hold +3.57 ps at FF) | slice run 15 |
| Top setup and hold, extracted | not negative | +14.04 ps, +4.31 ps (the flow's final stage, after threshold swaps and one split net) | top run 11 |
| Flat timing, both levels | not negative | setup +12.04 ps (SS), hold +4.31 ps (FF), both modes pass | `make checks`, top run 11 with slice run 15 |
| Slice budgets in four contexts | within budget | all 1,156 ports within at SS and FF (tightest hold margin 20.7 ps SS, 14.9 ps FF); `px_data` has its own entry, holding 30 ps after the slice's mean register arrival | `make checks`, top run 11 with slice run 15 |
| Detailed-routing violations | none | 0 (slice), 0 (top) | slice run 15, top run 11 |
| Global route overflow | none | 0 (slice), 0 (top); frozen outline: slice 0 at the end of its global-route stage (setup -196 ps), top 0 in the 30-iteration probe of its placement | slice run 15, top run 11; slice run 17 (variant B), top run 14 |
| Insertion delay, slow corner | at most 600 ps | 438.9 ps (flat, every sink) | `make checks`, top run 11 with slice run 15 |
| Skew over all sinks | at most 100 ps | 51.6 ps slow, 45.0 ps fast (flat, macro pins included) | `make checks`, top run 11 with slice run 15 |
| SLVT share | at most 32% of cells | 7.5% (slice), 6.7% (whole block) | `make checks`, top run 11 with slice run 15 |
| Scan chains | at most 500 flops | 412 (slice), 489 (spine) | `make checks`, slice run 15 and top run 11 |
| Scan shift through every chain | every chain passes | 12 slice chains and 56 top chains pass | `make scan-shift` on slice run 15 and top run 11 |
| Starting utilization | 54% | 53.91% | `make checks`, slice run 15 (synthesis of slice run 14) |
| Channel between slices | at most 10 um | 6.50 um; 5.40 um in the frozen outline | `make checks`, top run 11; floorplan check of top run 14 |
| Die aspect | about 1.4:1 | 1.37:1 (329.2 x 239.8 um); 1.45:1 in the frozen outline | top run 6; floorplan check of top run 14 |
| Die area | at most 70,000 um2 (goal) | 78,928 um2 (first outline, pending row); 69,176 um2 in the frozen outline, placed, not routed | top run 11; top run 14 |
| Slice outline area | at most 14,000 um2 (goal) | 13,435 um2 (124.4 x 108.0 um); 13,416 um2 (136.5 x 98.3 um) in the frozen outline | slice run 15; slice run 16 |
| Top wires inside slice outlines, M1 to M5 | none (the slice's layers) | 0 pieces deeper than 0.4 um | `scripts/check_slice_margins.py` on top run 11 |
| Write latency, shader pin to sample store | at most 10 cycles | 6 cycles, every slice and bank | `make check-latency`, RTL |
| Static IR drop | 0.5% slice, 2.5% top | slice 0.42% VDD, 0.42% VSS (straps every 2.7 um); top 2.13% on the worse rail (M8 straps 0.5 um every 3.1 um) | whole `signoff run` of slice run 15 and of top run 11 |
| Sign-off, both levels | SIGNOFF PASS | slice: SIGNOFF PASS (runs 13 and 15); top: SIGNOFF OPEN, 29 passed, drc included, lvs open on its `tool:` wells row (top runs 9, 10 and 11) | whole `signoff run` of slice run 15 (fresh-clone rebuild) and of top run 11 with it (2026-12-26, 15:21 to 17:03) |

The slice is above its cell estimate with its sizing parameter at the bottom of
its range (`PARK_DEPTH` = 32, down from the planned 64). The order state of 256
pixels in flip-flops and the park metadata account for most of it. No function
was cut or padded to move the count.

## Open items

- Frozen outline, slice: setup -196.10 ps at the end of global route with
  no overflow (-17.56 ps on the same database with placement parasitics).
  Tried: 10 um channels, an M5 keep-out over the pin columns, pins beside
  the logic band only, more reroute iterations, a 20% reroute adjustment
  (kept), incremental reroutes, the row centred on the core, the pair order
  reversed (slice runs 16 to 20). The two-row
  slice of slice run 15 closes, but is 108 um tall, which gives a 1.4:1 die
  only at about 78,900 um2, or a 70,000 um2 die of about 1.2:1.
- Frozen outline, top: the 30 um spine of the plan did not route (about
  1,590 nets across its south end on about 1,460 vertical tracks; best 50
  overflowed tiles, top runs 12 and 13); the spine is 38 um (top run 14).
  The top has not been taken past placement in this outline.
- The top is not signed off. In the first outline its only open item was
  the `lvs` n-well row; `signoff run --only lvs` passed all 7 items on a
  copy of top run 11 whose taps were changed to the slice's tap master, and
  the committed floorplan now uses that master at both levels. The row
  stays in `signoff/pending` until a top built by the flow passes it. The
  frozen outline has not reached sign-off at either level.
- `make signoff` now runs its independent steps side by side (slice
  sign-off beside the top's build; checks, scan shift, four-state and the
  hand-off beside the top's sign-off), with content stamps of every
  stage's sources, and is expected to take about 4.5 hours; it has not
  been run in one piece.
- Hold at the fast corner was thin in the first outline: +4.31 ps at the
  top (a spine scan path, top run 11) and +3.57 ps in the slice's sign-off
  (slice run 15).
- The register file `u_store.g_bank[0].g_half[1]` held one M4 short at its
  pin edge for 33 router passes in slice runs 14 and 15. A keep-out over
  the pin columns overflowed the global router (slice run 16, variant B);
  the frozen outline has not been routed, so the short is not judged there.
- In shift mode OpenSTA passes no clock through an ICG whose test enable is
  held at 1, so the flow's own shift-mode timing leaves the slice registers
  untimed. The flat check holds the scan flops' enables instead.
- Four mutants survive, each invisible at the ports: the unreachable slice
  error flag, the slice clock enable and the gate's test enable forced on
  (power only), and the drain bank preference, whose order the
  specification leaves free.
- `runs/signoff.csv` still holds the figures of slice run 13 and top run 9;
  no whole sign-off run with `--record` has been made since.

The history of the first outline (strap pitch, repair stages, allocator
faults, the top's views and clock drivers) is in the run records listed in
`runs/README.rst`.

## Tools

The project needs the machine's sign-off command `signoff`, which is the
project's sign-off; only SIGNOFF PASS is signed off. It also uses
OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, OpenROAD and
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and, for
`make model` only, the Debian package `rumur`. Detailed routing preloads
jemalloc (Debian package `libjemalloc2`) where it is installed.

## Test command

    make -j 3 ci

This is what `.ci/run` calls. It runs the bench on both levels, line and
branch coverage and the mutant check (`signoff run --only lock,design,bench`,
`--only coverage` and `--only mutants`), the clock-enable assertion over the
twelve runs and on its broken RTL copy (`make gate-hold`,
`make gate-hold-bad`), the slice flow through placement,
`signoff run --early` on the placed slice and on the synthesized top, and the
floorplan check with the two broken inputs that must make it fail.
A run of `.ci/run` from a fresh clone with an empty HOME passed in 48
minutes on 2026-12-26 (at commit 3c5710d) with three placement and routing
runs of four threads beside it; at commit e913505, with the machine
otherwise idle, it took 27 minutes, over the 20 minutes aimed at. The
mutant check takes most of it.

`make signoff` rebuilds both levels to GDS and their views, runs `signoff` on
the slice and then the top, the project's own checks (`make checks`, with
`make checks-bad` for their broken inputs), the scan shift simulation, the
four-state run and the hand-off (`make handoff`, `make handoff-bad`), with
steps that do not depend on each other side by side, and ends with the
verdict, start and end of each step (`build/verdicts`). Stages are redone
when the content of their sources changes (`build/stamps`). It takes hours
and is not part of CI.

`make handoff` writes the hand-off views of both levels (GDS, LEF, Liberty
at SS and FF, netlist, SPEF, SDC of each mode), the pin order of the slice
master, its four copies and the top, the budget comparison and the flat
timing reports, with a manifest, into `build/handoff`, and reads every view
back (doc/integration.rst, section 1).

Other targets: `make bench`, `make mutants`, `make coverage`, `make model`
(Murphi models, outside CI), `make four-state`, `make scan-shift`,
`make checks`, `make handoff`, `make picture`, `make picture-top`, and the stages
`rop_slice-synth` to `rop_slice-views` and `kewanee_rop-synth` to
`kewanee_rop-views`. Build output goes to `build/`.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the register files |
| `tb/` | testbench and reference model |
| `model/` | Murphi models of the ordering protocol |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS synthesis settings and the own Tcl stages of each level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, model checking, integration |
| `runs/` | run table and run records |
| `tests/cases/` | test inputs written by the project |
