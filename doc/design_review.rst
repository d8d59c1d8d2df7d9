=========================
Kewanee-ROP design review
=========================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. Findings R1 to R13 come from the first review and C1 to C6 from a
second review of the plan. Each is listed below with its failing case, its
severity, the fix or the reason for none, and the testbench run or check that
covers it. The runs are named by their plusargs (section 11 of the
Kewanee-ROP specification).

===  ==============================================  ========  ==============================================  ==============================
ID   Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ==============================
R1   The first resolve read and the clear write of   serious   The clear is written one cycle after the read,  ``workload`` flush compared
     word 0 meet in one cycle, so every resolved               when the read is in the other bank.             beat by beat, four-state run
     beat is unknown.
R2   A parked sample drains after the last return,   serious   The enable is the OR of early traffic, slice    ``park_pressure``, four-state
     but the gate has closed, so the flush never               not idle and core reset, and the test enable    run, scan shift simulation
     ends. Reset and shift see no clock either.                is ``scan_en``.
R3   A quad held in a skid buffer returns before     serious   A beat is accepted only with an append and a    ``full_list``
     its append, and finds no slot or                          park credit from every slice, and the append
     reservation.                                              path is no longer than the retire path.
R4   One quad is held while 1,024 later quads pass,  serious   An outstanding map stalls the rasterizer        ``seq_wrap``, Murphi models
     so its number returns and matches the wrong               1,020 ahead of the oldest number, and each
     slot.                                                     slot has a returned bit.
R5   Immediate writes keep one bank busy, so a       serious   A ready entry that has waited 16 cycles gets    ``drain_starve``
     ready drain never runs.                                   a one-cycle gap on ``shd_ready``.
R6   A core reset alone loses the clear color and    serious   The core reloads its configuration before the   ``core_reset``
     leaves credits out of step with the color                 clear pass, and the color cache shares
     cache.                                                    ``rst_n`` with 16 credits after reset.
R7   A later append to a free pixel overtakes an     serious   While the queue holds an entry, every append    ``full_list``, pipeline model
     earlier queued append, which then acts as                 joins it.
     younger.
R8   A waiting entry is armed in the cycle that one  serious   Every blocker-set write uses the valid bits     ``park_pressure``, pipeline
     of its blockers is broadcast, and the bit                 after the cycle's updates and applies its       model
     never clears.                                             broadcasts.
R9   Point feeds at each bump leave the top over     serious   The drop is split 0.5% slice and 2.5% top,      sign-off IR drop at both
     its share of the IR-drop limit.                           fed over bump footprints on the M9 straps.      levels
                                                               Slice straps every 2.16 um: 0.37% (slice run
                                                               12); top 1.96% (top run 7).
R10  The south pins and the corner nets have too     serious   A 12 um south strip holds the input registers   top global route without
     few tracks under the slices.                              and corner logic, and the slice grid ends on    overflow, floorplan check
                                                               M5. The spine strip is 74.3 um wide, so the
                                                               80 um of south pins escape (top runs 4 to 6).
R11  The named flip-flops alone leave too little     minor     The outline starts from about 9,800 um2 per     cell count at first synthesis,
     area per cell for the rest of the slice.                  slice, corrected by the first synthesis.        floorplan check
R12  Back-to-back full tiles reach only about 8      minor     None. The requirement is a peak of 16 samples   ``workload`` figure
     samples per cycle.                                        per cycle and a 256-cycle flush.                ``tile_samples_per_cycle``
R13  ``clk_en`` is captured by the gate latch,       minor     ``clk_en`` has its own entry in the budget      flat timing, budget comparison
     which sees the clock early.                               set.
C1   A retire reads an order-list word in the cycle  serious   The order-list write waits one cycle in a       ``random_order``, slice
     that an append writes it, so the read is                  second register and the retire takes the slot   assertion, pipeline model
     unknown.                                                  from it. The macro model returns a wholly
                                                               unknown word, and the slice asserts that no
                                                               collision occurs.
C2   A flush starts on an idle status that was       serious   The resolve waits ``FLUSH_SETTLE`` cycles       ``flush_next_tile``
     sampled before the last return reached the                after the last return leaves the spine, and
     slices.                                                   then for all four slices idle.
C3   A slice gate closes on an isolated beat         serious   The traffic term is held ``TRAFFIC_HOLD``       ``random_order``, four-state
     before its not-idle status rises.                         cycles, and the reset term is held after        run, ``make gate-hold``
                                                               reset release.
C4   A skid buffer holds an accepted quad while      serious   There is no skid buffer. ``rast_ready`` is a    ``full_list``
     the shader returns it.                                    register computed from the pins and credit
                                                               counts.
C5   Quads from before a core reset return after     serious   ``rst_n`` discards every quad held by the       ``core_reset``, ``reset_sweep``
     it and write the new tile.                                rasterizer and shader, and numbering restarts
                                                               at 0. The testbench checks that no earlier
                                                               quad returns.
C6   A clear command during a tile has no defined    minor     A clear is a flush without output that stops    ``apb``
     order against flush beats.                                the rasterizer, waits for returns and idle,
                                                               clears and resumes, and it is ordered with
                                                               flush beats by arrival at the core.
===  ==============================================  ========  ==============================================  ==============================

2 Review of the first full pass
===============================

What the first full pass handed off (slice run 15 signed off, top run 11
open on one item) was read as chip integration would read it. Findings F1
to F6 are listed below.

===  ==============================================  ========  ==============================================  ==============================
ID   Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ==============================
F1   The die is 329.2 x 239.8 um (78,928 um2) for    serious   The outline was frozen from 54% starting        sign-off goals at both levels,
     about 32,800 um2 of cells and macros, because             utilization (goals of at most 70,000 um2 for    floorplan checks of both
     a 74.3 um spine strip at about 13% fill kept              the die and 14,000 um2 for the slice) as a      levels (top: die area fails),
     the die's aspect beside a 108 um tall slice.              slice with one row of four facing macro pairs   slice runs 21 and 22, top runs
                                                               and a 38 um spine. That slice did not route,    14 to 17 (open: die goal)
                                                               so the two-row slice (13,390 um2) stands with
                                                               a 75.2 um spine (78,925 um2); the die goal
                                                               stays pending.
F2   The top's n-well item finds about 2,200         serious   One tap master (``TAPCELL_ASAP7_75t_L``) at     top sign-off ``lvs`` (top run
     n-wells without a tap inside the slices, and              both levels. With the taps of top run 11        18 B: ``wells`` passes)
     the top's database holds no master of the                 swapped to it, ``lvs`` passed all 7 items;
     slice's tap.                                              the top built by the flow passes ``wells``
                                                               (top run 18 B), so the project's stand-in
                                                               check was retired.
F3   ``make signoff`` runs every step in turn,       serious   Independent steps run side by side under        make signoff run 1: builds
     about eight hours, longer than a working                  make, thread counts are sized for what runs     3 h 35 min; its sign-off
     session.                                                  beside them, and stages are redone by the       steps did not run (open)
                                                               content of their sources. Run 1 built both
                                                               levels in 3 h 35 min; with the two sign-off
                                                               runs in turn it would take about six hours.
F4   ``TRAFFIC_HOLD`` = 6 was said to equal the      minor     Not reproduced. The enable register takes the   ``make gate-hold``,
     enable loop exactly, so one more register in              count and the status, so the hold must cover    ``make gate-hold-bad``
     the loop would close a slice's gate on an                 3 cycles. The assertion holds at 3 to 8 and
     isolated beat.                                            fires at 2, and with one added fan-out
                                                               register fires at 3. The hold stays 6.
F5   The slice's views assume an ideal edge at       minor     The views are written with the transition of    flat timing against each
     ``clk``, and flat hold came out 16 ps worse               the top's slice clock drivers (29 ps at SS,     level's own
     than through them with 139 ps of slew at the              20 ps at FF).
     pins.
F6   The sign-off record holds the figures of        minor     The closure runs are recorded with              sign-off ``record``
     slice run 13 and top run 9.                               ``--record``.
===  ==============================================  ========  ==============================================  ==============================

3 Review of the frozen outline
==============================

The floorplan and power sections of the specification were reviewed by
working concrete cases through them, with the requirements and the kit's
files only. Findings P1 to P7 are listed below.

===  ==============================================  ========  ==============================================  ==============================
ID   Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ==============================
P1   A 10 um channel carries its pair's 420 nets     serious   The channel is 12.7 um and the pairs repeat     slice global route (slice
     through its mouth on about 449 free M3 and M5             every 32.4 um (12 strap pitches), about 570     runs 16 to 18): 12.7 um
     tracks (94%), because the macros block M4 and             tracks. Both counts leave out the router's      routes without overflow,
     partitions may not use M6 to reach M5 over the            25% layer adjustment, under which the wider     but with setup -196 ps
     macros.                                                   mouth is full too. Open: see section 4.         (open)
P2   52 of the 210 signal pins of each 128x64        serious   An M5 keep-out over each pin column overflowed  slice detailed route, sign-off
     register file lie 24 nm from the end of one of            the global router (slice run 16, variant B).    routing and lvs (slice run 22
     its own M4 rails, so a via on the pin puts its            The two-row slice's detailed route left one     O: SIGNOFF PASS); the route
     M4 pad 13 nm from the rail.                               such short through all 64 passes (slice run     stage's rounds on make signoff
                                                               22, variant O), so the route stage now routes   run 1's routed database
                                                               the nets left in violation again, each round
                                                               in a session of its own: inside the stage's
                                                               session two rounds left it (make signoff run
                                                               1), in a session of its own one round cleared
                                                               it. The pin geometry itself is unchanged.
P3   With a 97.2 um slice the pins of the MX and     minor     The slice takes 174 row pairs (98.28 um),       top detailed route
     R180 copies lie 24 nm off the top's M4                    24 nm off the M4 pitch, so mirrored pins land
     tracks.                                                   on track.
P4   Straps every 2.7 um are 56.25 M5 tracks apart,  minor     None. The pitch carries the slice's signed-off  slice sign-off ``ir``
     so three in four lie off the track grid.                  IR share (0.42%), and a strap pair covers
                                                               about seven tracks on or off the grid.
P5   The power density was given over the slice      minor     The density is given from sign-off's power      --
     cores' area and left out the logic.                       figure over the die.
P6   The die width of the outline table did not      note      The table gives the snapped widths.             --
     add up.
P7   The spine (30.24 um) is wider than the 10 um    note      The spine holds the top's own rows, so it is    floorplan check of the top
     channel limit.                                            not a channel. The check holds it to 20 to
                                                               76 um (75.17 um with the two-row slices) and
                                                               the pair channel to 10 um.
===  ==============================================  ========  ==============================================  ==============================

4 Open risks
============

The slice of the frozen outline (one row of four register-file pairs,
98.28 um tall) did not route. Its global route closed only with the
router's resistance-aware mode (-24.7 ps, slice run 21), its detailed route
stood at 655 violations after thirteen passes below the sample-store pairs,
and four reliefs of that spot overflowed the first global route (slice run
22). The flow therefore keeps the two-row slice of slice runs 14 and 15
(108 um tall), which routes (slice run 22, variant O), and the 1.4:1 die
then measures 78,925 um2 against the 70,000 um2 goal, which stays pending.
A die within the goal would need either a one-row slice that routes or a
die of about 1.2:1. The top's route stage keeps its repaired timing only
with a resistance-aware reroute of the repaired nets (top run 15).
