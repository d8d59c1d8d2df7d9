# Kewanee-ROP

Kewanee-ROP is the sample-ordering and resolve interlock of a mobile GPU's
render backend, in ASAP7 at 1.0 GHz. It takes one 2x2 quad of 4x MSAA
coverage per cycle from the rasterizer in primitive order, accepts the shaded
quads back in any order, keeps every sample of a 32x32 tile in primitive
order, and on a flush box-resolves the tile to the color cache at 128 bits
per cycle. The top `kewanee_rop` holds a soft spine and four mirrored copies
of the hardened partition `rop_slice`, each with eight register-file macros.

<img src="doc/img/kewanee_rop_final.png" width="450" alt="Routed kewanee_rop, top run 22">

The routed top (top run 22, `make picture-top`): the four slices as
abstracts beside a 75.2 um spine, the south strip along the bottom edge.

## Status

**Not signed off, not released.** Commit 823a44b changed the RTL: a slice
appends a quad at once unless its list is full or its queue holds an entry,
the reload after a core reset takes the configuration held after the reset,
and a core-side access just after an APB reset is decided on a valid view of
the core reset. Commits 4345e4b and 1a612b5 compute the append's own-return
hold and the frees of the commit cycle for both candidates in parallel, so
that an append into a list whose head slot is just freed is made at once.

The current RTL's slice is make signoff run 4's with the slew stage of
commit 7dc958e (slice run 26 C, `runs/make_signoff_03.rst`): SIGNOFF PASS
with `--record` (28 checks) and with `--release` (29 checks), setup
+4.86 ps, hold +1.45 ps, IR drop 0.45%, 67.78 mW. The top on it is top run
22 (`runs/top_22_slice_pin_slew.rst`), built with the kit's transition
limit set on the whole design (commit 44537d0), so that its repair stages
see the slice's input pins. On that pair every flat check, scan shift and
hand-off read-back passes, and the top's sign-off (`--record`) gives
SIGNOFF OPEN with 28 checks passed (setup +26.59 ps, hold +3.09 ps, IR drop
2.10%, 282.4 mW): the only open item is the die-area goal, which stands in
`signoff/pending`, so the top cannot reach SIGNOFF PASS in this outline.

The Makefile builds the two-row outline
of the specification (floorplan section): a slice of 124.4 x 108.0 um
(13,437 um2) with its register files in four columns of two, in a die of
329.2 x 239.8 um (78,925 um2, 1.37:1) with a 74.3 um spine. The die is over
its goal of at most 70,000 um2, which stays open in `signoff/pending`: the
slice of the outline that meets it (one row of four facing register-file
pairs, 98.3 um tall) did not route (slice runs 21 and 22).

- `make signoff` ran once from a fresh clone (make signoff run 1, commit
  d775d9b): both levels built to GDS and views in 3 h 35 min, the flat
  timing, budget and clock-tree checks passed, scan shift and the four-state runs passed, but both
  sign-off steps stopped on an argument that `signoff` refuses
  (`--record` beside `--release`), so that run has no sign-off verdict and
  no hand-off; its slice kept the short (the route stage's repair rounds
  then ran inside its own session, and now run in sessions of their own).

Open items with their figures and what was tried stand in
`signoff/pending`.

## Targets

The latest figure of each target of the specification, with the run that
made it (records and run table in `runs/`). Release runs: the slice's
(slice run 26 C, SIGNOFF PASS); the top has none, since its die goal is open.
Timing through the register files rests on their typical-only model.

| Target | Specification | Latest figure | Run |
|---|---|---|---|
| Bench on RTL | 12 runs pass | 12 of 12 | `make bench`, current RTL and bench |
| Slice clock enable | high while a beat is in flight | holds; fires at `TRAFFIC_HOLD` = 2 | `make gate-hold`, `gate-hold-bad`, c78dc49 |
| Peak throughput | at least 16 samples/cycle | 16.00 | workload run, 5c78b80 |
| Flush of a 32x32 tile | at most 256 cycles | 256 | workload run, 5c78b80 |
| Back-to-back tiles | about 8 samples/cycle | 7.83 | workload run, 5c78b80 |
| Mutants caught | 26 of 30 all, 14 of 20 control | top 27 of 30, 20 of 20; slice 27 of 30, 19 of 20 | `signoff --only lock,design,bench,mutants`, 1a612b5 with the bench of 930a451 |
| Line and branch coverage | 90% | top 99.75% / 99.67%, slice 100% / 100% | `make coverage-top`, fe86aba; slice run 13 |
| Ordering protocol models | no error | pass; every broken variant fails | `make model`, 2b08143 |
| Gate-level simulation, slice | every run passes | 24 of 24 | sign-off, slice run 26 C |
| Slice cells | about 24,000 (estimate) | 40,366 routed, `PARK_DEPTH` = 32 | slice run 26 C |
| Spine cells | about 15,000 (estimate) | 15,983 placed | top run 5 |
| Slice setup, hold | not negative | +4.86 ps, +1.45 ps (sign-off) | slice run 26 C |
| Top setup, hold | not negative | +26.59 ps, +3.09 ps (sign-off); +29.47 ps, +3.09 ps (flow) | top run 22 |
| Flat timing, both levels | not negative | +4.86 ps setup (SS), +1.45 ps hold (FF) | `make checks`, top run 22 with slice run 26 C |
| Slice budgets, four contexts | within budget | 1,156 of 1,156 ports; tightest hold margin 13.1 ps (SS), 14.3 ps (FF) | `make checks`, top run 22 with slice run 26 C |
| Insertion delay, skew | at most 600 ps, 100 ps | 431.3 ps, 46.6 ps | `make checks`, top run 22 with slice run 26 C |
| SLVT share | at most 32% | 9.3% slice, 8.3% block | `make checks`, top run 22 with slice run 26 C |
| Scan chains, shift | at most 500 flops; every chain shifts | 420 / 489; 12 + 56 chains pass | `make scan-shift`, top run 22 with slice run 26 C |
| Starting utilization | 54% | 53.94% | `make checks`, top run 22 with slice run 26 C |
| Channel between slices | at most 10 um | 6.50 um | top runs 17, 11 |
| Die aspect | about 1.4:1 | 1.37:1 | top runs 17, 11 |
| Die area | at most 70,000 um2 (goal) | 78,925 um2 (open); 69,176 um2 with one-row slices, which did not route | top runs 17, 14 |
| Slice outline area | at most 14,000 um2 (goal) | 13,437 um2 | slice run 26 C |
| Top wires in slice outlines, M1 to M5 | none | 0 | `make checks` (`scripts/check_slice_margins.py`), top run 22 with slice run 26 C |
| Write latency | at most 10 cycles | 6 cycles | `make check-latency` |
| Static IR drop | 0.5% slice, 2.5% top | 0.45%, 2.10% | sign-off, slice run 26 C, top run 22 |
| Router violations, DRC | none | 0, 0 | slice run 26 C (sign-off); top run 22 (sign-off) |
| Sign-off | SIGNOFF PASS | slice PASS (run 26 C: 28 checks `--record`, 29 checks `--release`); top OPEN: 28 passed, `goals` open on the die area (pending) | `signoff run`, 2026-12-28 and 2026-12-29; top run 22 `--record` |
| `make signoff` | at most 5 h, one piece | builds 3 h 35 min, sign-off steps not run (about 6 h with them) | make signoff run 1, d775d9b |

The slice is above its cell estimate with its sizing parameter at the bottom
of its range (`PARK_DEPTH` = 32); no function was cut or padded to move it.

## Open

- The directed tests judge a refused CLEAR by timing only (no second clear
  pass), reach the either-outcome window of a core-side access only in a step
  with `rst_n` alone, and check the 32 held pairs as all taken with no stall
  before pair 24, because the credit round trip lowers `rast_ready` briefly
  near pair 29 on correct RTL. The `freed_head` test meets the commit
  cycle of a retire (and the cycle of a drain) by pin offsets taken from
  the pipeline, and sees a late append only through a return at the next
  edge, which a queued append parks whole; an append queued one cycle with
  a later return is not seen.
- The top is not signed off: its sign-off is open on the die-area goal
  alone (78,925 um2 against at most 70,000 um2), so no release run of the
  top was made and no release is declared.
- The signed pair was not built in one piece: make signoff run 4 built
  both levels (commit 1a612b5), its slice was finished by the slew stage
  (slice run 26 C), and its top was built again by make from the
  floorplan on after commit 44537d0 (top run 22), with its stream-out made
  by a separate `make kewanee_rop-gds`. `make signoff` has not yet run in
  one piece with its sign-off steps; by make signoff run 1's times it
  would take about six hours, over the 5-hour target.
- `runs/signoff.csv` holds slice run 26 C's figures and top run 22's
  (`--record`).
- No test reaches the surviving mutants, and by reading of the RTL none
  of them changes a port under legal traffic (no proof was run). At the
  top, two only keep a slice clock running (the CTRL.GATE_EN term of the
  slice enable, and the test enable of slice 0's clock gate). The third
  hides an append queue overflow of slice 2 from ERROR.SLICE, which the
  spine's append credits prevent, so the bench cannot raise the flag. In
  the slice, two clear the returned bit of a parked slot, which matters
  only if its quad number comes back at that pixel while the slot is still
  parked, that is after 1,024 more quads. The other two leave the head of
  a list unreset (one pixel, or all), and a list works from any head.
- The `queued_parks` test (in the `park_pressure` run) was written for the
  park's free-entry select and the arming of a waiting entry, and caught
  none of those mutants, because it reaches entry 17 only when enough
  random coverage lands in slice 0. It stays in; `park_entries` catches
  them.
- In shift mode OpenSTA passes no clock through an ICG held transparent,
  so the flow's shift timing leaves slice registers untimed; the flat check
  holds the scan enables instead.

## Tools

`signoff` (the machine's sign-off command; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, OpenROAD and
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout
(`$PYTHON_EXE` has its module), and for `make model` the Debian package
`rumur`. Detailed routing preloads jemalloc (`libjemalloc2`) where installed.

## Build and test

    make -j 3 ci

is the test command and what `.ci/run` calls: the bench at both levels,
coverage and mutants through `signoff run --only`, the clock-enable assertion
and its broken copy, the slice through placement with `signoff run --early`
on it and on the synthesized top, and the floorplan check with its two broken
inputs. From a fresh clone with an empty HOME it passed in 21 minutes
at commit 5b748d3.

`make signoff` rebuilds both levels to GDS and their views, runs `signoff`
on each, the project's checks, scan shift, the four-state runs and the
hand-off (`make handoff`), side by side where they do not depend on each
other, and writes each step's verdict and times to `build/verdicts`. Stages
are redone when the content of their sources changes (`build/stamps`). It
is not part of CI. Single stages: `make rop_slice-synth` to `rop_slice-views`
and `make kewanee_rop-synth` to `kewanee_rop-views`; other targets: `bench`,
`mutants`, `coverage`, `model`, `four-state`, `scan-shift`, `checks`,
`handoff`, `picture`, `picture-top`, `picture-place`, `picture-place-top`.
Output goes to `build/`.

## Repository

`rtl/` RTL; `sim/` register-file models; `tb/` bench and reference model;
`model/` Murphi models; `constraints/` SDC by level and mode; `flow/` flow
settings and stages; `signoff/` sign-off configurations, locked limits and
the pending list; `designs/` design descriptions; `scripts/` the project's
checks; `doc/` specification, interface, design review, integration notes;
`runs/` run table and records; `tests/cases/` test inputs.
