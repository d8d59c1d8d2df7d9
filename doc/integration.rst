=============================
Kewanee-ROP integration notes
=============================

1 Block and hand-off views
==========================

Kewanee-ROP is handed to chip integration as one hard block, ``kewanee_rop``,
built in ASAP7 at 1.0 GHz. It holds the soft spine ``u_spine`` and four placed
copies of one hardened partition, ``rop_slice``. The GPU carries four
instances of the block, one between each shader cluster and its color cache.
The ports and their rules are given in the Kewanee-ROP interface document, and
the clock tree and floorplan in the Kewanee-ROP specification, sections 7
and 8.

The handed-off pair is top run 22 with slice run 26 C, both built from the
current RTL in the outline of section 2, a slice of 124.416 x 108.000 um in a
die of 329.184 x 239.760 um, which the flow builds again after the flatter
outline of the die-area goal did not route (section 9). The slice is signed
off in slice run 26 C (SIGNOFF PASS, also as a release run). The top is not
signed off: its sign-off run on that pair ended SIGNOFF OPEN with 28 checks
passed, the die-area goal alone open. Each figure in these notes names the
run that made it, and figures of slice run 15 and top run 11 are of earlier
builds of the same outline.

1.1 Hand-off folder
-------------------

``make handoff`` builds ``build/handoff`` from the final database of each
level and from the results of ``make checks`` on the same databases, and
``make signoff`` runs it after the checks. Each level has a folder of its own
(``rop_slice/`` and ``kewanee_rop/``), which holds the files below, with
``LEVEL`` standing for the level's name. The manifest lies at the top of the
hand-off folder.

====================  ====================================  ==================================================
View                  Files                                 Written from
====================  ====================================  ==================================================
GDS                   ``LEVEL.gds``                         the level's final stream-out, in which the top's
                                                            GDS holds the slice cell
LEF abstract          ``LEVEL.lef``                         the final database
Liberty               ``LEVEL_slow.lib``,                   the final database and SPEF, one corner a session
                      ``LEVEL_fast.lib``
Netlist               ``LEVEL.v``                           the final stage
SPEF                  ``LEVEL_slow.spef``,                  the final stage's extraction
                      ``LEVEL_fast.spef``
SDC                   ``LEVEL.func.sdc``,                   the constraints of each mode, with the budget
                      ``LEVEL.shift.sdc``                   reference register resolved
Pin order             ``LEVEL.pins``                        both final databases (section 2.5)
Slice port budgets    ``port_budgets_slow.txt``,            the budget check of ``make checks``, in the slice
                      ``port_budgets_fast.txt``,            folder
                      ``port_budgets_tightest.txt``
Flat timing           ``flat_timing_MODE_CORNER.rpt``,      the flat timing check of ``make checks``, both
                      ``flat_timing_summary.txt``           modes at both corners, in the top folder
Manifest              ``manifest.txt``                      every file with its level, corner or mode, size
                                                            and SHA-256, the checkout and the source databases
====================  ====================================  ==================================================

The fast SPEF is a copy of the slow one, because the kit has one set of
extraction rules. The slice's Liberty views give its input pins no
transition limit; a design that instantiates them must set the kit's
320 ps on itself, as the top's SDC does. Each SDC is written out with its port budgets tied to the
reference register that the level's final stage picks, so that it reads
without the ``at_mean_arrival`` procedure of the source constraints. The slice
budgets themselves are those of the Kewanee-ROP specification, section 10.

Every file is read back before the manifest is written. The read-back checks
are listed below.

===========  ==================================================  ================================================
Check        Reads                                               Fails on
===========  ==================================================  ================================================
Pin order    every pin of every slice copy in the top's          a pin off the place, layer or direction that
             database, against the slice's own database          the master and the copy's orientation give
Views        the LEF and Liberty views of both levels and the    a missing pin, master or slice copy, or a copy
             top netlist, linked in OpenROAD                     with ``clk`` unconnected
Timing       each level's netlist, SPEF and SDC in OpenSTA       a worst slack that differs from the final
                                                                 stage's beyond rounding, a loaded net without
                                                                 parasitics, or an unconstrained endpoint
GDS          each GDS against its LEF in KLayout                 the outline, a pin shape or label, or the slice
                                                                 cell inside the top
Results      the flat timing and budget reports                  a failed check, a report older than the
                                                                 databases, or a port missing from a copy
===========  ==================================================  ================================================

``make handoff-bad`` plants one fault for each check and passes only if every
check fails on it. No run record yet holds a hand-off folder.

2 Outline and placement
=======================

2.1 Outline
-----------

The outline is derived in the Kewanee-ROP specification, section 8, from the
synthesized cells and macros at 54% starting utilization. Its sizes are given
below (top run 17).

====================================  ======================
Item                                  Size
====================================  ======================
Slice outline                         123.984 x 108.000 um
Slice core (384 rows)                 122.256 x 103.680 um
Die                                   329.184 x 239.760 um
Die area                              78,925 um2
Aspect ratio                          1.37 : 1
Spine strip between the pairs         75.168 um
Pair channel                          6.504 um
South strip                           12.960 um
West and east margins                 3.024 um
North margin                          4.296 um
====================================  ======================

2.2 Slice copies
----------------

All four copies come from one master, whose pins lie on its east edge and
whose macros stand in four columns west of its logic. They are placed as
below, so that every copy has its pins on the spine.
The origin is the lower-left corner of the placed copy, as in the DEF, and is
snapped to 0.432 um in x and 2.160 um in y.

============  ==========  ===========  ===================  =========
Copy          Position    Orientation  Origin (um)          Pin edge
============  ==========  ===========  ===================  =========
``u_slice0``  southwest   R0           3.024, 12.960        east
``u_slice1``  southeast   MY           202.176, 12.960      west
``u_slice2``  northwest   MX           3.024, 127.464       east
``u_slice3``  northeast   R180         202.176, 127.464     west
============  ==========  ===========  ===================  =========

The copies are placed FIRM. The top's own rows exist only in the spine strip
and the south strip, and stand 1.08 um clear of the slices. They carry taps of
the slices' own master, ``TAPCELL_ASAP7_75t_L``, every 25 um. The floorplan
check holds the spine to 20 to 76 um and the pair channel to at most 10 um.

2.3 Block pins
--------------

The block's signal pins lie on three edges, as below. Each pin is 0.40 um deep
and centred on a track of its own layer, and the layers turn in the order
given from one pin to the next. The spine's centre lies at x = 164.592 um.

====================================  =====  ==================================  ===============
Group                                 Pins   Edge and span                       Layers
====================================  =====  ==================================  ===============
Rasterizer and shader return          585    south, 72.0 um centred on the       M3, M5, M7
                                             spine
Color cache                           131    north, 20.0 um centred on the       M3, M5, M7
                                             spine
Clocks, resets and APB                85     south, from x = 2.0 um, 0.30 um     M3, M5, M7
                                             a pin
Scan                                  113    west, from y = 2.0 um, 0.30 um      M4, M6
                                             a pin
====================================  =====  ==================================  ===============

The groups of the south and north edges run from west to east as below,
each bus by rising bit. The samples of each slice pair therefore enter on
their own side of the spine.

=====  =======================================  ==========================  =======================================
Edge   West of the spine's centre               At the centre               East of the spine's centre
=====  =======================================  ==========================  =======================================
south  ``shd_color[256:383]``,                  rasterizer pins, then       ``shd_mask[4:7]``,
       ``shd_mask[8:11]``,                      ``shd_valid``,              ``shd_color[128:255]``,
       ``shd_color[0:127]``,                    ``shd_ready``, ``shd_qx``,  ``shd_mask[12:15]``,
       ``shd_mask[0:3]``                        ``shd_qy``, ``shd_seq``     ``shd_color[384:511]``
north  ``col_data[64:95]``,                     ``col_valid``,              ``col_data[32:63]``,
       ``col_data[0:31]``                       ``col_last``,               ``col_data[96:127]``
                                                ``col_credit``
=====  =======================================  ==========================  =======================================

The corner group starts with ``clk``, ``apb_clk``, ``rst_n`` and
``apb_rst_n`` nearest the corner. The west group runs north from ``scan_en``
through ``scan_in[c]`` and ``scan_out[c]`` for c = 0 to 55.

Every input is captured by a register in the south strip or at the north edge
beside its pin, and every output is driven by a register, so the external
delays of the interface document apply at the pins.

2.4 Slice pins
--------------

The 291 signal pins of the slice (232 inputs and 59 outputs) lie on the
master's east edge on M4, each 0.300 x 0.024 um with its centre 0.150 um
inside the edge. They run from south to north in the groups ``app_``,
``ret_``, ``rsv_``, ``px_``, ``cfg_``, ``sts_`` and ``scan_``, each by name and
bit, with ``clk``, ``clk_en`` and ``rst_n`` at the middle of the edge, where
the top's tree arrives. They are spread evenly over 99.7 um of the edge, about
0.34 um apart, on the 48 nm M4 track grid. The slice is 108.000 um tall, 2,250
M4 pitches, so the pins of the MX and R180 copies land on the top's M4 tracks
as the master's do.

2.5 Pin order
-------------

``make handoff`` writes the pin order of the block (``kewanee_rop.pins``)
and of the slice (``rop_slice.pins``) from the final databases. Each row gives
a signal pin, its direction, the edge it lies on, its layer and the offset of
its centre from the lower-left corner of the outline, which is the placement
point in the DEF. The block's pins are listed by edge (south, east, north,
west) and along each edge by rising coordinate. The supply pins are straps
across the outline and are not listed.

The slice file lists the master first, its pins in order along its east edge,
and then each placed copy with the same rows in the same order. All copies
come from one master, so a pin at offset (x, y) in the master lies in a copy
at the offset that its orientation gives, with W and H the master's width and
height (123.984 and 108.000 um). Layer and direction do
not change. The rule is given below.

===========  ============  =====================  =======================
Orientation  Copy          Offset in the copy     Edge of the slice pins
===========  ============  =====================  =======================
R0           ``u_slice0``  (x, y)                 east
MY           ``u_slice1``  (W - x, y)             west
MX           ``u_slice2``  (x, H - y)             east
R180         ``u_slice3``  (W - x, H - y)         west
===========  ============  =====================  =======================

The mirror in y of MX and R180 reverses the order along the edge, so the
master's southernmost pin is the northernmost pin of ``u_slice2`` and
``u_slice3``. ``make handoff`` compares every pin of every copy in the top's
database with the rule applied to the slice's own database, and fails on any
difference.

The excerpt below is taken from slice run 15 with top run 11 (W =
123.984 um, H = 108.000 um), and shows the rule at work (offsets in um).

==================  ================  ================  ================  ================  =================
Pin                 Master            ``u_slice0`` R0   ``u_slice1`` MY   ``u_slice2`` MX   ``u_slice3`` R180
==================  ================  ================  ================  ================  =================
``app_cov[0]``      east 123.834      east 123.834      west 0.150        east 123.834      west 0.150
                    4.140             4.140             4.140             103.860           103.860
``clk``             east 123.834      east 123.834      west 0.150        east 123.834      west 0.150
                    53.676            53.676            53.676            54.324            54.324
``sts_written[3]``  east 123.834      east 123.834      west 0.150        east 123.834      west 0.150
                    95.244            95.244            95.244            12.756            12.756
==================  ================  ================  ================  ================  =================

The block's own pins are listed in the same way, as in the rows below from top
run 11.

===============  =========  =====  =====  ========  ========
Pin              Direction  Edge   Layer  x (um)    y (um)
===============  =========  =====  =====  ========  ========
``clk``          input      south  M3     2.133     0.200
``apb_clk``      input      south  M5     2.412     0.200
``col_valid``    output     north  M5     164.412   239.560
``scan_in[0]``   input      west   M6     0.200     2.448
===============  =========  =====  =====  ========  ========

3 Routing layers
================

The layers of each level are given below.

===============  ===========  ==========  ================================  ====================================
Level            Signals      Clock       Power grid                        Pins
===============  ===========  ==========  ================================  ====================================
``rop_slice``    M2 to M5     M4, M5      M1 and M2 rails, M5 straps        M4 signal pins, M5 supply straps
``kewanee_rop``  M2 to M7     M4 to M7    M1 and M2 rails and M5 straps     M3, M5 and M7 on the south and north
                                          in the strips, M8 and M9 mesh     edges, M4 and M6 on the west edge,
                                                                            M9 supply straps
===============  ===========  ==========  ================================  ====================================

The register files block M1 to M4, and the slice routes no signal above M5, so
M6 and M7 stay free over the slices. The slice's LEF obstructs the whole slice
outline on M1 to M5, and the top crosses a slice on M6 and M7 only. The
obstruction covers the margins beyond the slice core too, because the routed
slice's wires reach into them, and an abstract without it let top run 6 put
433 wire pieces more than 0.4 um inside the slice outlines on M2 to M5. On
top run 11 the slice margin check found no top wire deeper than 0.4 um inside
a slice outline on M1 to M5. The top's mesh reaches the slice's M5 straps
through the via stacks of section 7.2.

The top's LEF obstructs the whole block on every layer that carries a shape,
M1 to M9, so the chip routes nothing over the block. The block uses no layer
above M9.

4 Clock
=======

4.1 Entry and tree
------------------

``clk`` (1.0 GHz) and ``apb_clk`` (200 MHz, asynchronous) enter at the
southwest corner, beside the GPU clock controller, on the south edge nearest
the corner. The top's tree starts with its root buffer (BUFx16f) in the south
strip at the corner, runs east along the strip to the spine and north along
its centre, and branches to each slice's ``clk`` pin at the middle of its
spine edge. The near slices are delayed to match the far ones, and the spine's
register tree is delayed to meet the slices' mean register arrival. In each
slice the clock passes the root clock gate (``rop_icg``, placed as
ICGx5_ASAP7_75t_L) and then the slice's own tree. The block synchronizes every
crossing between the two clocks itself.

The port delays of the top's constraints count from the clock at a register of
mean arrival inside the block, which the hand-off SDC names. The chip's tree
must therefore balance the block's insertion delay (section 4.3) against the
registers of the rasterizer, the shader and the color cache.

4.2 Slice clock pin driver
--------------------------

Each slice's ``clk`` pin must be driven by a buffer of its own beside the pin,
because the pin carries about 19 fF of the slice's own wire to its clock gate.
The top places a BUFx16f (``slice_clk_driver_0`` to ``slice_clk_driver_3``)
0.5 um outside each slice at the pin, and the legalizer moves it into the spine
(about 5 um from the slice edge in top run 11). The slice's Liberty views
are written with the transition at ``clk`` that these drivers give, as below.

=========  ==============================  ======================================
Corner     Transition in the slice views   At the slice pins, top run 11
=========  ==============================  ======================================
slow       29 ps                           26.6 to 29.0 ps
typical    23 ps                           not recorded
fast       20 ps                           17.1 to 19.9 ps
=========  ==============================  ======================================

The views' arcs are single values, not tables of the clock transition, so they
hold for a ``clk`` driven from a buffer beside the pin at about these
transitions. A slower clock
puts the slice's registers later than the views give, and the views' hold
constraints on the slice inputs become too small. In top run 10 one buffer
drove two slices with 139 ps of slew at the pins (fast corner), and flat
timing put the slice registers 16 ps later than the views did. Top run 11 was
built and checked on views written with an ideal edge at ``clk``. Top runs 18 B
and 22 were built on the views with these transitions, and their transitions
at the slice pins were not recorded.

4.3 Insertion delay and skew
----------------------------

The insertion delay from the corner pin to every sink must be at most 600 ps,
and the skew over all sinks of both levels at most 100 ps. Register-file clock
pins count as sinks. The budget of each level and the latest figures at the
slow corner are given below. The two totals are of the handed-off pair, and
the level figures are of top run 11 with slice run 15.

=======================================  ========  ==================  =============================================
Part                                     Budget    Measured            Source
=======================================  ========  ==================  =============================================
Top tree, corner pin to slice ``clk``    300 ps    216.7 to 218.1 ps   final database of top run 11, slow view of
                                                                       slice run 15
Slice clock gate and tree                200 ps    164.7 to 223.5 ps   slow timing view of slice run 15
Margin                                   100 ps
Insertion delay, every sink              600 ps    431.3 ps            ``make checks``, top run 22 with slice run 26 C
Skew over all sinks of both levels       100 ps    46.6 ps             ``make checks``, top run 22 with slice run 26 C
=======================================  ========  ==================  =============================================

The slice's latest sinks exceed its share by up to 23.5 ps, but the top's tree
stays about 82 ps inside its own (top run 11 with slice run 15). The insertion
delay of the handed-off pair is 168.7 ps under the limit. The worst sink is a register-file write clock in ``u_slice0``. The flat
clock check of top run 11 with slice run 15 gave the figures below at both
corners.

=====================================  ==========  ==========
Figure                                 Slow        Fast
=====================================  ==========  ==========
``clk`` insertion delay                438.9 ps    285.3 ps
``clk`` skew over all sinks            51.6 ps     45.0 ps
``clk`` at the slice pins              216.7 to    147.5 to
                                       218.1 ps    148.5 ps
``apb_clk`` insertion delay            140.9 ps    78.4 ps
``apb_clk`` skew                       3.7 ps      3.3 ps
=====================================  ==========  ==========

Sign-off's own clock skew was 40.3 ps in top run 11 and 32.9 ps in slice
run 15.

5 Resets
========

``rst_n`` resets the spine and the slices, and ``apb_rst_n`` the APB register
file. Both are asserted low and are asynchronous to both clocks. Each is
sampled by a three-stage reset synchronizer in its own domain, and every flop
is reset synchronously behind it, because the kit's scan flops have no
asynchronous reset. Both clocks must therefore run while a reset is held. The
minimum lengths are given below, measured on the asserted pin, and both
conditions of a row must be met.

=============  ================  ====================
Reset          clk cycles        apb_clk cycles
=============  ================  ====================
``rst_n``      at least 32       at least 4
``apb_rst_n``  at least 8        at least 4
=============  ================  ====================

The two resets are independent. Either can be asserted alone, and both can be
asserted together in any order. When both are asserted, the core's reload of
its configuration waits until the APB reset has ended and takes the reset
values.

``rst_n`` must also reset the color cache input buffer, because the block
holds 16 credits (``COL_CREDITS``) after a core reset and assumes an empty
buffer. The rasterizer and the shader share ``rst_n`` and discard every quad
they hold. After ``rst_n`` rises, the core reloads CTRL and CLEAR_COLOR
through the crossing, clears all 256 pixels, and only then raises
``rast_ready`` and ``shd_ready``, within 400 clk cycles when ``apb_rst_n`` is
high. STATUS.CORE_READY reads 1 from 4 apb_clk cycles later. The edges from
which each port is closed during a reset are given in the Kewanee-ROP
interface document, section 9.4.

The constraints bound the path from each reset pin to its first synchronizer
stage at 1,000 ps and give it no hold check. Both resets are held high in the
shift mode.

6 Scan
======

The block has 56 scan chains, shifted at 100 MHz on both clocks with
``scan_en`` at 1 and both resets high. In the functional mode ``scan_en`` must
be held at 0. ``scan_en`` is also the test enable of every slice clock gate,
so every slice clock runs during the shift. A chain holds at most 500 flops of
one clock domain and never ends on the first stage of a synchronizer. The
chains of each level are given below.

========================  ======  =========  ===================================  =============================
Level                     Chains  Clock      Top chains                           Longest chain
========================  ======  =========  ===================================  =============================
``rop_slice``, each copy  12      clk        0 to 11 (``u_slice0``), 12 to 23     412 flops, slice run 15
                                             (``u_slice1``), 24 to 35
                                             (``u_slice2``), 36 to 47
                                             (``u_slice3``)
Spine                     7       clk        48 to 54                             489 flops over chains 48 to
                                                                                  55, top run 11
Spine, APB register file  1       apb_clk    55
========================  ======  =========  ===================================  =============================

Chain k of ``u_sliceN`` is top chain 12N + k. Inside a level the flops of a
domain are cut into one horizontal band per chain, the lowest band taking the
first chain. Each chain runs west along the lower half of its band and back
east along the upper half, so both of its ends lie at the east end of the
band. The scan flops (SDFH) shift through their QN output, so a chain inverts
the data at every flop.

In the shift mode the scan ports carry 4.0 ns of input and output delay
against the mean register arrival of their domain. In the functional mode
they carry 200 ps, which only keeps their endpoints constrained. The scan
shift simulation (``make scan-shift``) passed on the 12 slice chains of slice
run 15 and the 56 top chains of top run 11. Flat shift-mode timing passed with
setup +152.47 ps at the slow corner and hold +4.31 ps at the fast corner (top
run 11 with slice run 15).

7 Power grid
============

7.1 Slice grid
--------------

The slice's grid runs from the M1 and M2 rails to M5 straps, which are the
slice's supply pins. Its figures are given below.

=====================  ===========================================  ========  ==========================
Layer                  Shapes                                       Width     Pitch
=====================  ===========================================  ========  ==========================
M1, M2                 VDD and VSS rails along the rows             0.018 um  every row
M5                     one VDD and one VSS strap, 0.072 um apart    0.120 um  2.700 um, first pair
                                                                              0.744 um from the west
                                                                              core edge
=====================  ===========================================  ========  ==========================

The register files' supply pins are M4 rails across each macro, and the M5
straps that cross a macro are dropped onto them. The offset keeps every strap
at least 0.42 um from the pin column of each register file (east edges at
9.224, 27.584, 46.052 and 64.412 um).

7.2 Top grid
------------

The top's grid carries the mesh over the whole die and lands it on the M5
straps of the strips and of every slice. Its figures are given below.

======  ===========================================  ========  ======================  =========================
Layer   Shapes                                       Width     Pitch and offset        Connection
======  ===========================================  ========  ======================  =========================
M1, M2  VDD and VSS rails along the strip rows       0.018 um  every row               to M5 in the strips
M5      VDD and VSS straps in the strips             0.120 um  5.4 um, 0.3 um          to M2 and M8
M8      one VDD and one VSS strap, 1.05 um apart     0.5 um    3.1 um, 0.775 um        stacked vias to every M5
                                                                                       strap of strips and slices
M9      one VDD and one VSS strap, the supply pins   1.6 um    6.0 um, 1.5 um          to M8
======  ===========================================  ========  ======================  =========================

Each M5-to-M8 stack holds at most six cuts at a 78 nm pitch, so that its M6
pad stays within 640 nm (M6.W.2) and its V6 cuts 45 nm apart. Top run 8's
1.6 um M8 straps with the default stacks broke M6.W.2 and V6.S.1-2-3 in
sign-off's DRC.

7.3 Supply feed
---------------

Sign-off feeds the mesh from bumps on a square array of 27 um pitch centred on
the die, with VDD and VSS alternating, so each rail has a bump every 54 um
along a row or a column. Each 16 um bump pad feeds every M9 strap of its net
under its footprint, at three points along the strap, because one point feed
per bump leaves the top short of its share at this power density (Kewanee-ROP
design review, finding R9). The drop figures below hold for bumps on the M9
straps in this pattern.

7.4 IR-drop shares
------------------

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The shares and the latest figures of sign-off are given
below.

=======  ======  ======================================  ================================
Level    Share   Measured                                Run
=======  ======  ======================================  ================================
slice    0.5%    0.45% on the worse rail                 slice run 26 C (release run)
top      2.5%    2.10% on the worse rail                 top run 22 with slice run 26 C
=======  ======  ======================================  ================================

The shares count from the bumps, so any drop in the package or the chip's grid
above them comes on top of the 3%. The analysis takes the macro powers of the
requirements, 1.5 mW for each 128x64 and 1.0 mW for each 64x64 register file
at 1.0 GHz (11 mW a slice, 44 mW in all). Sign-off's power figure for the
whole block was 282.4 mW in top run 22 with slice run 26 C.

8 Estimates on the register-file model
======================================

The kit's register files (``fakeregfile_128x64`` and ``fakeregfile_64x64``)
have one timing and power model, at the typical corner. Every level reads that
view at the slow, typical and fast corners alike. The constraints derate the
register files' cell delays by 10% either way (0.90 early, 1.10 late), twice
the 5% of the standard cells, because their slow and fast delays are not
known. At the slow corner a register file more than 10% slower than its
typical view would take setup slack from the paths that it launches or
captures. At the fast corner one more than 10% faster would take hold slack.

Each figure through a register file is therefore an estimate at both corners.
In these notes this covers the setup and hold slack of both levels and of
flat timing, the slice's timing views, the insertion delay and skew (whose
worst sink is a register-file clock pin), the static IR drop, and the power,
which also takes the requirements' estimated macro powers.

9 Known limits
==============

The open items of the handed-off pair are listed below with their figures.

=========================================  ======================================================  ==========================
Limit                                      Figure                                                  Run
=========================================  ======================================================  ==========================
Top not signed off                         SIGNOFF OPEN, 28 passed, ``goals`` (die area) alone     top run 22 with slice
                                           open; its ``wells`` item, which had counted 2,236       run 26 C
                                           n-wells without a tap inside the slice copies (top run
                                           11), passes with one tap master at both levels
Die area over its goal                     78,925 um2 against at most 70,000 um2; the flatter      top run 17; slice runs
                                           outline that meets it (69,176 um2, one-row slices)      21 and 22; top runs 14
                                           did not route: 655 detailed-route violations after      to 16
                                           thirteen passes in its slice
Thin hold, top                             +3.09 ps in sign-off and in the flow                    top run 22
Thin hold, slice                           +1.45 ps in sign-off, in the flow and in flat timing    slice run 26 C, top run
                                           at the fast corner                                      22
Tightest slice port against the budgets    13.1 ps of hold margin at the slow corner, 14.3 ps at   top run 22 with slice
                                           the fast corner                                         run 26 C
Slice views with the ``clk`` transition    used for the repair stage of top run 22, whose flat     top run 22
                                           checks pass; the gap against ideal-edge views is not
                                           measured path by path
Top DRC sampled                            159 of 792 windows, no marker beyond the 13 stock       top runs 9, 10 and 11
                                           rules (82,383 stock markers on top run 11)
Shift-mode timing inside the slices        OpenSTA passes no clock through a gate whose test       top run 11 with slice
                                           enable is held at 1, so the flow's own shift timing     run 15
                                           leaves the slice registers untimed, and the flat check
                                           holds the scan flops' enables instead (hold +4.31 ps)
Register-file pin access                   one M4 short at a register file's pins, 24 nm from its  slice runs 14, 15, 22 O
                                           own M4 rails, left by the detailed route (slice runs    and 23
                                           22 O and 23) and cleared by a repair round in a
                                           session of its own
``make signoff`` in one piece              builds of both levels in 3 h 35 min; its sign-off       make signoff run 1
                                           steps did not run, and in turn they would bring it
                                           to about six hours
Repair-stage faults                        repair_design stopped on top runs 9 and 11, and under   slice run 14, top runs 9
                                           jemalloc 14 of 40,183 stored wires were damaged, so     and 11
                                           the stages swap thresholds, split a net left over
                                           the slew limit, run on the system allocator and
                                           compare every wire with the routed database
=========================================  ======================================================  ==========================

The top now places the slices' tap master in its own rows, so that its
database holds the master of every tap in its GDS (Kewanee-ROP design review,
finding F2), and the top's ``wells`` item passes on top run 22. The block
is not signed off until ``signoff`` passes at both levels.
