Slice run 8: first global and detailed route
============================================

1. Run
------

The clock tree database of run 7 was routed with
``make -f flow/rop_slice.mk rop_slice-route`` on 2026-12-25, first through
``flow/rop_slice/grt.tcl`` (global route and repair) and then through
``flow/rop_slice/route.tcl`` (antennas, detailed route on M2 to M5 with
pin access on M1, fill). Both stages ran with ``openroad -threads 4``.

2. Global route
---------------

The global router found no overflow, and the busiest layer stayed below
60%. The layer usage is given below.

=====  ========  ========  =====  ========
Layer  Resource  Demand    Usage  Overflow
=====  ========  ========  =====  ========
M2     285,622   156,931   55%    0
M3     388,806   225,501   58%    0
M4     298,817   125,319   42%    0
M5     284,744   59,957    21%    0
=====  ========  ========  =====  ========

Setup read much worse against global routes than against placement, and
repair did not close it.

::

  worst slack max -120.69          (before repair)
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0032] Inserted 57 hold buffers.
  worst slack max -15.77
  worst slack min 6.80
  tns max -769.88

The worst path runs from a sample-store macro read to the resolved pixel
register (``u_store.px_data[7]``), as in run 6. The hold figure is below the
10 ps margin because the incremental route after repair moved cells.

3. Detailed route
-----------------

The router began with 21,425 violations after its first pass and took 32
and 29 minutes over the first two optimisation passes, which left 4,850
and 4,614. The third pass brought them to 33, and the eighteenth to none.
``check_antennas`` found no violation (the kit's LEF has no antenna rules).

::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  [ERROR DPL-0050] No fillers found for RVTN.

The session then stopped in filler placement before it wrote the
database, so the routed result was lost. The filler list named LVT cells
alone, and every row beside an RVT or SLVT cell needs fillers of that
threshold voltage.

4. Fix
------

The filler list now holds ``FILLER`` and ``FILLERxp5`` in each of LVT, RVT
and SLVT, and ``route.tcl`` writes ``droute.odb`` after detailed routing
and before fill, so that a fault in the last step costs no routing. The
stage was started again from ``grt.odb``.

5. Not checked
--------------

Extracted timing, DRC and LVS were not reached in this run.
