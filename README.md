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

The picture shows the routed top of top run 11 (`make picture-top`): the four
slices drawn as their abstracts, obstructed on M1 to M5, the 74.3 um spine
strip between the pairs and the south strip along the bottom edge. The routed slice of slice
run 15 is in `doc/img/rop_slice_final.png` (`make picture`).

**Status: the slice is signed off; the top is open on one `tool:` row.**
The pair to hand off is slice run 15 with top run 11, both built from
fresh clones by the Makefile's stage targets: the slice's stages up to its
clock tree as slice run 14 in a first clone, the rest in a second, where
make then built the top from synthesis
(`runs/slice_14_top_10_fresh_clone.rst`,
`runs/top_11_slice_views_drivers.rst`). Slice run 15 passed a whole
`signoff` run (SIGNOFF PASS, 28 passed; setup +12.0 ps, hold +3.57 ps at
FF, static drop 0.42%, no router violation). Top run 11 is built on slice
run 15's routed views with a clock driver at each slice's pin; it routed
clean and meets every project check with slice run 15 (flat setup
+12.04 ps, hold +4.31 ps, every slice port within the budget set, skew
51.6 ps). Its whole `signoff` run with slice run 15 ended SIGNOFF OPEN:
29 checks passed, drc among them (setup +26.6 ps, hold +4.31 ps, static
drop 2.13%, 281.31 mW), and the only open item is the n-well item of
`lvs`, which counts no tap inside the hardened slices (a `tool:` row in
`signoff/pending`, with an own check standing in). The top is therefore
not signed off.

Top run 10, built before on the abstract of the slice's clock tree, missed
the flat checks with slice run 15 (setup -14.05 ps, hold -9.23 ps, 119
slice ports outside the budget set at FF), though sign-off passed its
timing through the slice's views; top run 11 removes both causes found
(section 1 of its record). Top run 9 with slice run 13, the earlier pair
that met the flat checks, was built stage by stage from earlier runs'
databases.
The RTL is frozen at commit 5b6cbad, with two simulation-only changes since
(specification, section 11.4).

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run and commit it came from. Every timing figure rests on
the typical-only register-file model, so it is an estimate. Runs are
recorded in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Testbench on RTL | 12 runs pass | 12 of 12 pass | `make bench`, commit 5c78b80 |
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
| Global route overflow | none | 0 (slice), 0 (top) | slice run 15, top run 11 |
| Insertion delay, slow corner | at most 600 ps | 438.9 ps (flat, every sink) | `make checks`, top run 11 with slice run 15 |
| Skew over all sinks | at most 100 ps | 51.6 ps slow, 45.0 ps fast (flat, macro pins included) | `make checks`, top run 11 with slice run 15 |
| SLVT share | at most 32% of cells | 7.5% (slice), 6.7% (whole block) | `make checks`, top run 11 with slice run 15 |
| Scan chains | at most 500 flops | 412 (slice), 489 (spine) | `make checks`, slice run 15 and top run 11 |
| Scan shift through every chain | every chain passes | 12 slice chains and 56 top chains pass | `make scan-shift` on slice run 15 and top run 11 |
| Starting utilization | 54% | 53.91% | `make checks`, slice run 15 (synthesis of slice run 14) |
| Channel between slices | at most 10 um | 6.50 um | `make checks`, top run 11 |
| Die aspect | about 1.4:1 | 1.37:1 (329.2 x 239.8 um) | top run 6 |
| Top wires inside slice outlines, M1 to M5 | none (the slice's layers) | 0 pieces deeper than 0.4 um | `scripts/check_slice_margins.py` on top run 11 |
| Write latency, shader pin to sample store | at most 10 cycles | 6 cycles, every slice and bank | `make check-latency`, RTL |
| Static IR drop | 0.5% slice, 2.5% top | slice 0.42% VDD, 0.42% VSS (straps every 2.7 um); top 2.13% on the worse rail (M8 straps 0.5 um every 3.1 um) | whole `signoff run` of slice run 15 and of top run 11 |
| Sign-off, both levels | SIGNOFF PASS | slice: SIGNOFF PASS (runs 13 and 15); top: SIGNOFF OPEN, 29 passed, drc included, lvs open on its `tool:` wells row (top runs 9, 10 and 11) | whole `signoff run` of slice run 15 (fresh-clone rebuild) and of top run 11 with it (2026-12-26, 15:21 to 17:03) |

The slice is above its cell estimate with its sizing parameter at the bottom of
its range (`PARK_DEPTH` = 32, down from the planned 64). The order state of 256
pixels in flip-flops and the park metadata account for most of it. No function
was cut or padded to move the count.

## Open items

- The slice's static drop and timing were traded through the M5 strap
  pitch: 0.80% with met timing at 5.4 um (slice run 10), 0.37% with setup
  missed by 32.5 ps at 2.16 um (slice run 12), and 0.42% with setup
  +11.6 ps at 2.7 um (slice run 13, signed off). Run 12's two router shorts
  lay at a register file's pins under a strap 0.22 um from them; run 13
  keeps every strap at least 0.42 um from the pins and routed clean, but
  the cause was not tested on its own.
- The slice ECO's repair round (sizing and buffering with an incremental
  route) stopped the router on slice run 12: after its repairs the stored
  wire of one unchanged net was corrupt, and with repair_design alone every
  wire stayed whole, so repair_timing damages it. The round runs only with
  `ROP_ECO_REROUTE=1`; the committed stage swaps threshold voltages alone,
  which sufficed for slice run 13. The top's repair stage now swaps first
  and runs repair_timing only for a negative slack left after the swaps.
- Top DRC: top run 8's grid broke M6.W.2 and V6.S.1-2-3 in its M5-to-M8
  via stacks. Top run 9 uses M8 straps of 0.5 um every 3.1 um and stacks
  of at most six cuts at 78 nm; its second whole sign-off run passed drc
  on the 159 of 792 windows that the tool samples, as did the runs of top
  runs 10 and 11 (no other seed run).
- Hold at the fast corner is thin at both levels: +4.31 ps at the top (a
  scan path inside the spine; top run 11, flow, flat and sign-off alike)
  and +3.57 ps in the slice's sign-off (slice run 15).
- Top n-wells: sign-off's `lvs` item `wells` reports n-wells of the top
  without a tap, at places inside the slice copies (2,216 on top runs 8
  and 9, with signoff 1.6d again on top run 9 on 2026-12-26; 2,236 on top
  run 11 with slice run 15's GDS), though the top's
  GDS holds the slice's cell unchanged and the slice's own run passed the
  item on it. It stands as a `tool:` row; `scripts/check_slice_wells.py`
  (in `make checks`) stands in and passes.
- The top's repair stage repairs by threshold swaps: setup swaps to SLVT,
  slew drivers to SLVT, then hold misses mended by slowing one cell of the
  path a step (data cells, the launching or the capture register), in
  rounds in fresh sessions, since the stage's own session reads the SDC's
  input reference register from arrivals that its swaps moved (top run 9:
  +3.31 ps in the session, -0.56 ps in the final stage, +0.70 ps after one
  fresh round). Its round with buffers, sizing and hold buffers left the
  router at 1,261 violations on top run 8; repair_design stopped the
  detailed placer on top run 8, and itself on top runs 9 (segmentation
  fault) and 11 (assertion in `sta::Table::findValueOrder2`), causes not
  found. A net that the swaps leave over the slew limit is now split by one
  buffer halfway to its farthest load, outside the blocks, and routed
  again (top run 11: one net, 187 um). Under jemalloc the stage's detailed
  route stopped on a damaged stored wire on top run 11, so the stage runs
  with the system allocator (its incremental route then peaked at 19.1 GB
  and took 38 minutes). repair_timing runs only for a negative slack that
  the swaps leave.
- The slice's detailed route takes about 70 to 90 minutes at eight
  threads, the top's about 70 at four.
- The builds of slice run 13 and top run 9 were made stage by stage
  from earlier runs' databases (top run 8 was built by make from
  synthesis; top run 9's stages were run with the make rules' commands
  from top run 8's scan database, and slice run 13's from the scan stage
  of slice run 12). A rebuild of both levels from a fresh clone at commit
  9ace316 (slice run 14, top run 10; `runs/slice_14_top_10_fresh_clone.rst`)
  ran the steps of `make signoff` as make targets, the two levels
  overlapped by hand, and top run 11 was then built by make in the second
  clone; `make signoff` itself, which runs every step in turn (about eight
  hours now that the top waits for the routed slice), has not been run in
  one piece. The rebuild found two faults of the slice flow, both now
  changed: the repair stage under jemalloc damaged 14 stored wires of
  unchanged nets (the stage now runs with the system allocator, and every
  wire is compared with the routed database after it), and the
  global-route stage's setup repair merged one net to 50 loads after its
  slew repair (19 slew misses after routing; slew is now repaired again
  after setup). The simulation-only RTL changes moved source lines, and
  synthesis gave a different netlist (38,515 cells against 38,843).
- The top is built on the routed slice's views from commit 45c3197 on
  (top run 11); top runs 5 to 10 were built and repaired on the abstract
  of the slice's clock tree, written before the slice was routed, so that
  both levels could be routed side by side. On slice run 13 that pair met
  the flat checks; on the rebuild (top run 10 on slice run 14's abstract,
  read with slice run 15) it missed them
  (`runs/top_11_slice_views_drivers.rst`). The two routes now run in turn,
  as `make signoff` runs them.
- The slice's timing views are written with an ideal clock edge at clk.
  Top run 10 drove two slices from one buffer with 139 ps of slew at the
  pins (fast corner), and flat timing put the slice registers 16 ps later
  than the views did. From top run 11 on each slice has a clock driver of
  its own at its pin (17 to 20 ps of slew at the fast corner). The views
  state no clock transition of their own, and a top that drives clk more
  slowly than this sees the views' hold constraints too small.
- The slice's register file `u_store.g_bank[0].g_half[1]` has M4 pins
  24 nm from its own M4 rails in the same rows; the router held one short
  there for 33 passes in slice runs 14 and 15 before clearing it, and
  slice run 12 ended with two.
- The spine strip is 74.3 um wide because the die aspect sets it. The
  spine's cells fill only about 13% of the strips. A wider and lower slice
  outline would give the aspect with a narrower spine.
- In shift mode OpenSTA passes no clock through an ICG whose test enable is
  held at 1, so the flow's own shift-mode timing leaves the slice registers
  untimed. The flat check holds the scan flops' enables instead.
- Four mutants survive, each invisible at the ports: the unreachable slice
  error flag, the slice clock enable and the gate's test enable forced on
  (power only), and the drain bank preference, whose order the specification
  leaves free.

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
`--only coverage` and `--only mutants`), the slice flow through placement,
`signoff run --early` on the placed slice and on the synthesized top, and the
floorplan check with the two broken inputs that must make it fail.
A run of `.ci/run` from a fresh clone with an empty HOME passed in 27
minutes on 2026-12-26 (at commit e913505) with the machine otherwise idle,
over the 20 minutes aimed at; the mutant check takes most of it.

`make signoff` rebuilds both levels to GDS and their views, runs `signoff` on
the slice and then the top, the project's own checks (`make checks`, with
`make checks-bad` for their broken inputs), the scan shift simulation and
the four-state run, and ends with the verdict of each step. It takes hours
and is not part of CI.

Other targets: `make bench`, `make mutants`, `make coverage`, `make model`
(Murphi models, outside CI), `make four-state`, `make scan-shift`,
`make checks`, `make picture`, `make picture-top`, and the stages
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
