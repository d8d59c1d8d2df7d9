Top run 4: new slice outline, spine set by the die aspect
=========================================================

1. Run
------

The top was synthesized again from the RTL of commit 2d1c3c1, which holds
the split outstanding-map lookup of commit 5b6cbad, and taken through
floorplan, scan, power grid and placement on 2026-12-25 with
``make kewanee_rop-place``. The slice views were a scratch copy of the slice
abstract of slice run 6 with the two clock tree path groups of the ``clk``
pin removed, as in top runs 2 and 3, so the slack at the slice pins is an
estimate.

2. Cause
--------

The slice outline had changed from 141.7 x 103.1 um to 124.416 x 108.0 um
since top run 1. With the 20 um spine of the settings, the die came to
275 x 238 um, which is 1.16:1 against the 1.4:1 of the specification, and
the floorplan check failed on it.

The first scan stage on the wider die stopped in its quick placement:

::

  [WARNING GPL-0323] Divergence detected between consecutive iterations
  [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
  increasing relative to minimum,and the HPWL has significantly worsened.

The four fan-out guides (4.3 um wide, 8 x 128 bins) oscillated between 0.15
and 0.45 overflow while the rest of the strips, at 11% utilization, had
long converged.

3. Fix
------

The spine width is now derived in ``floorplan.tcl`` from the die aspect
(``die_aspect`` 1.38 in the settings), with 20 um as its minimum. With the
present slice it is 74.3 um, about as wide as the 80 um of south pins.
The placement density target was lowered from 0.55 to 0.35, which a
scratch run of the same quick placement showed to converge in 365
iterations, where 0.55 diverged after about 200.

The table below compares this run with top run 3 at the slow corner with
an ideal clock. Hold is the worst over both corners.

==============================  ============  ============
Figure                          Run 3         Run 4
==============================  ============  ============
RTL                             22:18         2d1c3c1
Die (um)                        309.7 x 231.1 329.2 x 239.8
Aspect                          1.34          1.37
Spine width (um)                20.3          74.3
Setup WNS (ps)                  -158.5        +2.86
Setup TNS (ps)                  -45,741       0
Hold WNS (ps)                   4.42          4.91
Spine cells with buffers        17,427        16,005
SLVT share of cells             5.3%          0.0%
Scan chains (flops)             460, 140      489, 140
==============================  ============  ============

::

  die 329.184 x 239.760 um (1.37:1), slice 124.416 x 108.000 um, spine 74.304 um
  worst slack max 2.86
  tns max 0.00
  worst slack min 4.91
  cells 16005 (LVT 5484, RVT 10519, SLVT 2 = 0.0%), buffers and ties 2973, taps 2855
  PASS fan-out registers            worst 3.7 um, 0 beyond 15 um, 0 unplaced
  INFO strip utilization            13.5% of 19182 um2 of rows

The outstanding map no longer appears among the failing paths, and the
worst endpoints are now the rasterizer's credit counters, all met. The
floorplan check passed (``make kewanee_rop-check``).

4. Not checked
--------------

The strips are only 13.5% used, because the die aspect and not the spine
logic sets the spine width. A slice outline nearer 1.6:1 would give a 1.4:1
die with a narrow spine. The timing rests on slice views without the slice
clock tree, so placement was run again on the abstract written after it
(top run 5).
