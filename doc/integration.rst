==============================
Kewanee-ROP integration notes
==============================

1 Design
========

Kewanee-ROP is handed to chip integration as one hard block, ``kewanee_rop``,
which holds the spine and four placed copies of the partition ``rop_slice``.
The GPU carries four instances of the block, one between each shader cluster
and its color cache. The block is a wide rectangle of about 262 x 190 um with
its pins on three sides at fixed places, and it is built in ASAP7 at 1.0 GHz.
The ports and their rules are given in the Kewanee-ROP interface document,
and the floorplan in the Kewanee-ROP specification, section 8.

2 Pins
======

The pins are grouped on the die edges as below. The rasterizer and shader
pins lie on M3, M5 and M7 over about 80 um, so the rasterizer and shader must
reach the south edge at the spine and the color cache the north edge.

====================================  ===============================
Interface                             Edge
====================================  ===============================
Rasterizer, shader return (585 pins)  south, centred on the spine
Color cache (131 pins)                north, at the spine
APB, ``clk``, ``rst_n``               southwest corner
Scan (113 pins)                       west, near the southwest corner
====================================  ===============================

The pin order is taken from the pin placement of the top level and handed
over with the views. All inputs are captured by registers in the south strip
or at the north edge beside their pins, and all outputs are driven by
registers, so the external delays of the interface document apply at the pins.

2.1 Pin order
-------------

``make handoff`` writes the pin order of the block (``kewanee_rop.pins``)
and of the slice (``rop_slice.pins``) from the final databases into the
hand-off folder. Each row gives a signal pin, its direction, the edge it
lies on, its layer and the offset of its centre from the lower-left corner
of the outline, which is the placement point in the DEF. The block's pins
are listed by edge (south, east, north, west) and along each edge by rising
coordinate. The supply pins are straps across the outline and are not listed.

The slice file lists the master first, its pins in order along its east
edge, and then each placed copy with the same rows in the same order. All
copies come from one master, so a pin at offset (x, y) in the master lies
in a copy at the offset that its orientation gives, with W = 123.984 um and
H = 108.000 um the master's width and height. Layer and direction do not
change. The rule is given in the table below.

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
database with the rule applied to the slice's own database and fails on any
difference. The excerpt below is taken from slice run 15 with top run 11
(offsets in um).

==================  ================  ================  ================  ================  ================
Pin                 Master            ``u_slice0`` R0   ``u_slice1`` MY   ``u_slice2`` MX   ``u_slice3`` R180
==================  ================  ================  ================  ================  ================
``app_cov[0]``      east 123.834      east 123.834      west 0.150        east 123.834      west 0.150
                    4.140             4.140             4.140             103.860           103.860
``clk``             east 123.834      east 123.834      west 0.150        east 123.834      west 0.150
                    53.676            53.676            53.676            54.324            54.324
``sts_written[3]``  east 123.834      east 123.834      west 0.150        east 123.834      west 0.150
                    95.244            95.244            95.244            12.756            12.756
==================  ================  ================  ================  ================  ================

The block's own pins are listed the same way, as in the rows below.

===============  =========  =====  =====  ========  ========
Pin              Direction  Edge   Layer  x (um)    y (um)
===============  =========  =====  =====  ========  ========
``clk``          input      south  M3     2.133     0.200
``apb_clk``      input      south  M5     2.412     0.200
``col_valid``    output     north  M5     164.412   239.560
``scan_in[0]``   input      west   M6     0.200     2.448
===============  =========  =====  =====  ========  ========

3 Clocks and resets
===================

``clk`` and ``apb_clk`` enter at the southwest corner, beside the GPU clock
controller. The insertion delay of the block, from the corner pin to every
sink, is at most 600 ps at the slow corner, and the chip clock tree balances
against it. The two clocks are asynchronous, and the block synchronizes each
crossing between them itself.

``rst_n`` must also reset the color cache input buffer, because the block
takes the full credit count after a core reset and assumes an empty
buffer (interface document, section 5.2). The two
resets are independent and asynchronous. Each must meet its minimum length,
and both may be asserted together. After the core reset ends, the block
reloads its configuration, runs a clear pass and only then raises
``rast_ready`` and ``shd_ready``. The rasterizer and shader share ``rst_n``
and discard all quads they hold. The lengths and the sequence are given in
the interface document, section 9. Software can poll STATUS.CORE_READY.

4 Power grid
============

The block carries a power mesh on M8 and M9, which reaches each slice
through stacked vias onto its M5 straps. M9 straps are 1.6 um wide, a VDD
and a VSS strap in every 6 um; M8 straps are 0.5 um wide, a pair in every
3.1 um, so that each M5-to-M8 stack stays within the kit's rules (at most
six cuts at a 78 nm pitch, M6 pads under 640 nm tall). The chip connects the supplies at
bumps on the M9 straps at a 50 um bump pitch, each feeding the straps under
its footprint. The static IR-drop limit of 3% per rail is shared as 0.5% in the
slice and 2.5% in the top, so the chip grid above the bumps must add no drop
to that figure. The macro powers used for the analysis are estimates
(Kewanee-ROP specification, section 9). The block uses no layer above M9.

5 Modes
=======

In functional operation ``scan_en`` must be held at 0. The scan shift mode
runs both clocks at 100 MHz with 56 chains of at most 500 flops each. The
chains and their clocks are listed in the interface document, section 10.

6 Views
=======

The views below are handed over. They are built from the repository by its
Makefile and the installed tools, and none of them is kept in the repository.

=====================  ==============================  ==================================
View                   Levels                          Status
=====================  ==============================  ==================================
GDS                    ``kewanee_rop``, ``rop_slice``  once the flow reaches routing
LEF abstract           ``kewanee_rop``, ``rop_slice``  once the flow reaches routing
Liberty timing model   ``kewanee_rop``, ``rop_slice``  once the flow reaches routing
Netlist                ``kewanee_rop``, ``rop_slice``  once synthesis and scan have run
SPEF                   ``kewanee_rop``, ``rop_slice``  once routing and extraction have run
SDC                    both levels, both modes         in ``constraints/``
Slice port budgets     ``rop_slice``                   in the slice's functional SDC
Pin order              ``kewanee_rop``                 once the top pins are placed
Flat timing results    both levels                     once the flow reaches routing
=====================  ==============================  ==================================

Each built view exists only once the flow has produced it, and none is
recorded in this document.

The slice's Liberty views are written with a transition at its ``clk``
pin of 29 ps at the slow corner and 20 ps at the fast corner, the largest
that the top's own clock drivers beside the pins give (top run 11: 26.6 to
29.0 ps slow, 17.1 to 19.9 ps fast). The pin carries about 19 fF of the
slice's own wire to its clock gate. The views' arcs are single values, not
tables of the clock transition, so they hold for a ``clk`` driven from a
buffer next to the pin. Driven from afar, the slice's registers see the clock later
than the views give; one buffer for two slices with 139 ps of slew put them
16 ps later in flat timing (top run 10), so the views' hold constraints on
the slice's inputs would be too small. The block is not signed off until ``signoff``
passes at both levels.
