=========================
Kewanee-ROP interface
=========================

1 Design
========

Kewanee-ROP receives quads from the rasterizer in primitive order, takes their
shaded samples back from the shader in any order, and keeps each sample of a
32 x 32 pixel tile of 4x MSAA pixels in primitive order. On a flush it
box-resolves the tile and sends it to the color cache over a credit link,
one quad of resolved pixels per cycle. Registers are reached over APB.

The top level ``kewanee_rop`` is one clocked design with two clocks. Each
port except the clocks, the resets and the scan ports belongs to one of them,
and all outputs are driven by registers. The tile is addressed by quad:
quad (qx, qy) holds pixel p = {y[0], x[0]} at x = 2 qx + p[0] and
y = 2 qy + p[1], and its address is qaddr = {qy[3:0], qx[3:0]}. Within a pixel
the samples are numbered s = 0 to 3. Coverage and mask bit 4p+s and color bits
32(4p+s) to 32(4p+s)+31 belong to sample s of pixel p. A color is RGBA8 with
R in bits [7:0], G in [15:8], B in [23:16] and A in [31:24].

The constants below are used throughout this document.

============================  =========  ==========================================
Constant                      Value      Meaning
============================  =========  ==========================================
Sequence space                1024       quad numbers, modulo 1024
Sequence window               1,020      largest distance from the oldest outstanding number
``APPQ_DEPTH``                8          append queue entries per slice
``PARK_DEPTH``                32         park buffer entries per slice
``COL_CREDITS``               16         color cache credits held after core reset
``FLUSH_SETTLE``              8          clk cycles after the last return of a tile
``TRAFFIC_HOLD``              6          clk cycles a slice clock stays enabled after a beat
Reset hold                    6          clk cycles a slice clock stays enabled after core reset
Reset synchronizer stages     3          in each clock domain
Drain wait                    16         clk cycles a ready park entry waits for its bank
============================  =========  ==========================================

2 Ports
=======

2.1 Clocks and resets
---------------------

Both resets are asserted low and are asynchronous to both clocks. Each is
sampled by a reset synchronizer in its own domain, and all flip-flops are
reset synchronously behind it. The clocks and resets are listed below.

=============  ===  =====  =======================================================================================
Port           Dir  Width  Description
=============  ===  =====  =======================================================================================
``clk``        in   1      core clock, 1.0 GHz
``rst_n``      in   1      core reset, also resets the color cache input
``apb_clk``    in   1      register clock, 200 MHz in the functional mode (no other frequency), asynchronous to clk
``apb_rst_n``  in   1      register file reset
=============  ===  =====  =======================================================================================

2.2 Functional ports
--------------------

The functional ports are listed below by interface. The external delay is
the input and output delay of the interface, relative to its clock, and the
minimum delay of all inputs is 0 ps. The reset value is the value of an
output while its domain is in reset and until the conditions of sections 3 to
7 let it change.

==================  ===  =====  ========  ======  ===========  ==================================
Port                Dir  Width  Clock     Delay   Reset value  Description
==================  ===  =====  ========  ======  ===========  ==================================
``rast_valid``      in   1      clk       400 ps               rasterizer beat present
``rast_flush``      in   1      clk       400 ps               beat closes the tile, no quad
``rast_qx``         in   4      clk       400 ps               quad column in the tile
``rast_qy``         in   4      clk       400 ps               quad row in the tile
``rast_cov``        in   16     clk       400 ps               sample coverage, bit 4p+s
``rast_seq``        in   10     clk       400 ps               quad number
``rast_ready``      out  1      clk       400 ps  0            beat can be accepted
``shd_valid``       in   1      clk       500 ps               shaded return present
``shd_qx``          in   4      clk       500 ps               quad column
``shd_qy``          in   4      clk       500 ps               quad row
``shd_seq``         in   10     clk       500 ps               number of the returned quad
``shd_mask``        in   16     clk       500 ps               sample mask, bit 4p+s
``shd_color``       in   512    clk       500 ps               sample colors, bits 32(4p+s) up
``shd_ready``       out  1      clk       500 ps  0            return can be accepted
``col_valid``       out  1      clk       450 ps  0            resolved quad beat
``col_last``        out  1      clk       450 ps  0            last beat of the tile
``col_data``        out  128    clk       450 ps  0            pixel p in bits 32p up
``col_credit``      in   1      clk       450 ps               one credit returned per cycle high
``apb_psel``        in   1      apb_clk   2.0 ns               APB select
``apb_penable``     in   1      apb_clk   2.0 ns               APB access phase
``apb_pwrite``      in   1      apb_clk   2.0 ns               APB write
``apb_paddr``       in   12     apb_clk   2.0 ns               byte address, bits [1:0] ignored
``apb_pwdata``      in   32     apb_clk   2.0 ns               write data
``apb_prdata``      out  32     apb_clk   2.0 ns  0            read data
``apb_pready``      out  1      apb_clk   2.0 ns  0            transfer completes
``apb_pslverr``     out  1      apb_clk   2.0 ns  0            transfer error
==================  ===  =====  ========  ======  ===========  ==================================

Between beats ``col_data`` holds the last beat, and ``col_last`` is 0.
``apb_prdata`` and ``apb_pslverr`` are 0 except in a cycle in which
``apb_pready`` is 1, and ``apb_pready`` is 1 only in the access phase of a
transfer.

2.3 Test ports
--------------

The scan ports are used in the shift mode only (section 10). In the
functional mode ``scan_en`` must be held at 0, ``scan_in`` is ignored and
``scan_out`` carries no defined value.

=============  ===  =====  =================  ======  =======================================
Port           Dir  Width  Clock              Delay   Description
=============  ===  =====  =================  ======  =======================================
``scan_en``    in   1      clk and apb_clk    4.0 ns  shift enable, also clock gate test enable
``scan_in``    in   56     per chain          4.0 ns  chain inputs
``scan_out``   out  56     per chain          4.0 ns  chain outputs
=============  ===  =====  =================  ======  =======================================

3 Rasterizer interface
======================

3.1 Transfer
------------

A beat is transferred at a rising edge of ``clk`` at which ``rast_valid`` and
``rast_ready`` are both 1. The block places no rule on a beat that has not been
transferred, so the rasterizer may change or withdraw it. ``rast_ready`` is a
register. It is computed from the pins and the block's own credit counts, so
a transferred beat is processed at once and is not held in the spine.
There is no skid buffer.

A beat with ``rast_flush`` = 0 is a quad. Its coverage ``rast_cov`` can be
anything, including all zero. A quad with no coverage is still accepted, takes
a number and must be returned by the shader like any other. A beat with
``rast_flush`` = 1 is a flush. It carries no quad, takes no number, and its
other fields are ignored. Flush beats are subject to the same ``rast_ready``.

3.2 Sequence numbers
--------------------

The k-th quad accepted after a core reset (k = 0, 1, 2 and so on) must carry
``rast_seq`` = k mod 1024. The first quad after a core reset therefore
carries 0. The block counts the numbers itself. A quad whose ``rast_seq``
differs from the expected number is accepted under the expected number, and
ERROR.SEQ_ORDER is set. The shader must then return it under the expected
number.

A quad is outstanding from its acceptance until its return is accepted.
Let N be the number of the next quad and O the oldest outstanding number.
While N is as far ahead of O (modulo 1024) as the sequence window or more,
``rast_ready`` is low.
Because ``rast_ready`` is a register, the rule applies to the state after the
previous edge. A quad accepted at edge t carries a number less than the
sequence window ahead of the oldest number outstanding after edge t-1, counting the returns
accepted up to edge t-1. With no quad outstanding the rule does not apply.
Two outstanding quads therefore never share a number.

3.3 Stall conditions
--------------------

``rast_ready`` is low in each cycle in which one of the conditions below
holds. The credit condition is internal and is not seen at the ports. Each
slice holds ``APPQ_DEPTH`` append credits and ``PARK_DEPTH`` park credits
after reset. A quad is accepted only when each slice holds at least one of
each, and its acceptance takes one of each from all four slices. Flush beats take
no credit. In steady state without two quads in flight on one pixel, the
credit round trip does not stall the rasterizer.

=======================  ========================================  =========================================
Condition                Low from                                  Low until
=======================  ========================================  =========================================
Core reset               the edges of section 9.4                  reload and clear pass have ended
Sequence window          N the window or more ahead of O            the window rule is met again
Credits short            internal                                  credits have been returned
Flush                    the cycle after the flush beat            the first resolve read has been issued
Clear command            the command has reached the core          its clear pass has ended
=======================  ========================================  =========================================

3.4 Flush
---------

A flush beat closes the tile. The quads accepted since the previous flush
beat, clear pass or core reset make up the tile. After the flush beat the
block waits until all quads of the tile have returned, until ``FLUSH_SETTLE``
cycles have passed since the last return left the spine, and until all four
slices report idle. It then starts the resolve (section 5). The settle time
keeps an idle status from before the last return from starting the resolve
early. ``rast_ready`` rises again once the first resolve read has been issued,
so the next tile's quads can be accepted while the resolve runs.

A flush of a tile without quads is resolved like any other and sends 256
beats of cleared pixels. A flush beat accepted while a resolve is still
running is served when that resolve has ended.

4 Shader return interface
=========================

4.1 Transfer
------------

A return is transferred at a rising edge of ``clk`` at which ``shd_valid``
and ``shd_ready`` are both 1. The shader returns each accepted quad once, in
any order, with the quad's own ``shd_qx``, ``shd_qy`` and number. A return
may be presented from the cycle after the edge that accepted its
quad. The samples written by a return are ``shd_mask & rast_cov`` of that
quad. A zero mask writes nothing but still retires the quad. A return whose
number is not outstanding (not accepted, or already returned) is accepted
and dropped, and ERROR.SEQ_UNKNOWN is set. A return with the right number but
another quad position is outside this specification.

4.2 Stall conditions
--------------------

``shd_ready`` is a register. It is low only in the cases below, and never for
lack of park space.

=========================  =================================================================
Condition                  Duration
=========================  =================================================================
Core reset                 the reset, the reload and the clear pass after it
Resolve or clear pass      from the first read or clear write of a pass to its last write
Drain request              one cycle, after a ready park entry has waited the drain wait
=========================  =================================================================

5 Color cache interface
=======================

5.1 Resolve output
------------------

A resolve sends 256 beats on ``col_data``, one for each quad in raster order
of quads (qaddr 0 to 255). Beat k carries quad qaddr = k, with pixel p in bits
32p to 32p+31, and ``col_last`` is 1 on beat 255 only. Each channel of a
resolved pixel is the rounded box average of its four samples, computed on the
8-bit channel values as (s0 + s1 + s2 + s3 + 2) >> 2. After a pixel has been
read it is cleared to the clear color, so each pixel of the next tile starts
from it.

5.2 Credits
-----------

The block holds ``COL_CREDITS`` credits after a core reset, because the
color cache input buffer is reset by the same ``rst_n``. Each beat takes one
credit, and each cycle in which ``col_credit`` is 1 at a rising edge returns
one. No beat is sent without a credit. At each edge,
``COL_CREDITS`` plus the credits returned minus the beats sent since the core
reset is at least 0. The color cache must not return more credits than it
has received beats, and ``col_credit`` is ignored while the core is in reset.

The resolve issues one read per cycle while a credit is held, and the credit
is taken when the read is issued. When the color cache returns each credit in
the cycle after its beat, credits are never short and the 256 beats of a tile
are sent on 256 consecutive cycles. The first beat of a resolve follows
within 300 cycles of the later of the flush beat and the last return of the
tile, when credits are held.

6 Ordering and throughput
=========================

6.1 Ordering rule
-----------------

Every sample of the tile ends as the color of the youngest quad, in acceptance
order, whose ``shd_mask & rast_cov`` covers it. A sample that no quad of the
tile covers keeps the clear color. This holds whatever the return order and
whatever the pending depth at a pixel. The order of returns, the bank
conflicts and the parking inside the slices change only the timing, not the
result. The testbench compares each resolve beat with the reference model.

Up to four quads can be pending at one pixel. A fifth waits in the append
queue, and the rasterizer stalls when the credits run short.

6.2 Throughput
--------------

The peak rate is one fully covered quad per cycle (16 samples per cycle), and
a tile is flushed in 256 cycles. The ``workload`` run of the testbench prints
the three figures below.

==========================  =====================================================  ==============
Figure                      Measured as                                            Expected
==========================  =====================================================  ==============
``samples_per_cycle``       samples accepted at the shader port per cycle, while   16
                            the shader offers a fully covered quad every cycle
                            and no two quads in flight overlap
``flush_cycles``            first to last output beat of one tile, inclusive,      256
                            with credits never short
``tile_samples_per_cycle``  samples accepted at the shader port per cycle over a   about 8
                            sequence of whole tiles with their flushes
==========================  =====================================================  ==============

The rate across tiles is about half the peak. A tile of 256 fully covered
quads takes 256 cycles of returns and 256 cycles of resolve, during which the
shader is held, plus the settle time, so 4,096 samples take a little more than
512 cycles.

7 Registers
===========

7.1 Register map
----------------

The registers are addressed by ``apb_paddr[11:2]``. APB-side registers are
held in the ``apb_clk`` domain. Core-side registers are reached through a
request and acknowledge crossing into the ``clk`` domain. The map is given
below.

=======  ========================  ======  =========  ============
Offset   Name                      Access  Side       Reset value
=======  ========================  ======  =========  ============
0x000    ID                        RO      APB        0x4B52_0100
0x004    CTRL                      RW      APB        0x0000_0001
0x008    CLEAR_COLOR               RW      APB        0x0000_0000
0x00C    CMD                       WO      core       reads 0
0x010    STATUS                    RO      APB copy   0x0000_0000
0x014    ERROR                     RW1C    APB        0x0000_0000
0x020    PERF_QUADS                RO      core       0x0000_0000
0x024    PERF_SAMPLES_WRITTEN      RO      core       0x0000_0000
0x028    PERF_SAMPLES_PARKED       RO      core       0x0000_0000
0x02C    PERF_TILES                RO      core       0x0000_0000
0x030    PERF_RAST_STALL           RO      core       0x0000_0000
=======  ========================  ======  =========  ============

7.2 Fields
----------

The fields are given below. Bits not named read 0 and ignore writes.

====================  ====  ==============  ============================================================
Register              Bit   Field           Description
====================  ====  ==============  ============================================================
CTRL                  0     GATE_EN         1 enables the slice clock gates, 0 keeps all slice clocks on
CLEAR_COLOR           31:0  CLEAR_COLOR     RGBA8 clear color of the clear writes
CMD                   0     CLEAR           1 starts a clear pass
CMD                   1     PERF_RESET      1 zeroes the five counters
STATUS                0     CORE_READY      core out of reset, reload and clear pass done
STATUS                1     BUSY            quads outstanding, a flush or clear command not yet served, the reload and clear pass after a core reset, or a resolve or clear pass running
STATUS                2     CLEAR_PENDING   a clear command received and its pass not yet ended
ERROR                 0     SEQ_UNKNOWN     a return whose number was not outstanding
ERROR                 1     SEQ_ORDER       a quad whose ``rast_seq`` was not the expected number
ERROR                 2     SLICE           a slice reported an append queue or park overflow
ERROR                 3     RESET_ACCESS    a core-side access met a core reset
====================  ====  ==============  ============================================================

A write of CLEAR_COLOR or CTRL is passed to the core. A resolve or clear
pass uses one clear color for all 256 pixels, and the core changes its copy
only between passes. A pass that starts 32 clk cycles or more after the write
completes uses the new value. The core keeps the values it took until the
next write of that register or the next core reset (section 9).

STATUS is a synchronized copy of the core state and lags it by at most 4
``apb_clk`` cycles, so a read right after a CMD write can still show the state
before it. After an APB reset, STATUS can read 0 until 6 ``apb_clk`` cycles
after ``apb_rst_n`` rises. An error event at the pins reaches ERROR within 8 ``apb_clk``
cycles. The flags are sticky, and writing 1 to a bit clears it. An event in
the cycle of the clearing write leaves the bit set.

The counters are 32 bits wide and wrap. They are zeroed by a core reset and
by CMD.PERF_RESET. Their events are listed below, each summed over the four
slices where it occurs in them.

========================  ==============================================================
Counter                   Counts
========================  ==============================================================
PERF_QUADS                quads accepted (flush beats are not counted)
PERF_SAMPLES_WRITTEN      samples written to the sample stores, at once or by a drain
PERF_SAMPLES_PARKED       samples parked
PERF_TILES                resolves whose beat 255 has been sent
PERF_RAST_STALL           cycles with ``rast_valid`` 1 and ``rast_ready`` 0
========================  ==============================================================

Clear writes are not counted. With no return outstanding and the slices idle,
as when a resolve or clear pass starts, PERF_SAMPLES_WRITTEN equals the sum of the popcount of ``shd_mask & rast_cov`` over the returns
accepted since the counters were zeroed, dropped returns excluded.

7.3 Transfers and timing
------------------------

Transfers follow APB with ``apb_pready`` and ``apb_pslverr``. A transfer
completes at the rising edge of ``apb_clk`` in its access phase at which
``apb_pready`` is 1. The write takes effect, and the read data is valid, at
that edge. The wait states are given below.

===========================================================  ============  ==============
Access                                                       Wait states   apb_pslverr
===========================================================  ============  ==============
APB-side register, read or write                             0             0
Write to ID, STATUS or a counter (ignored)                   0             0
Read of CMD (returns 0)                                      0             0
Unmapped offset (no effect, read data 0)                     0             1
CMD write, counter read                                      1 to 8        0
CMD write, counter read, meeting a core reset                1 to 8        1
===========================================================  ============  ==============

A core-side access meets a core reset when ``rst_n`` is low at any time from 4
``apb_clk`` cycles before its setup phase until it completes. It then has no
effect, returns read data 0 and sets ERROR.RESET_ACCESS. An access with
``rst_n`` high over that whole interval completes normally. An access can
take either outcome, and ``apb_pslverr`` tells which, when ``rst_n`` rises
within 1 ``apb_clk`` cycle of the start of that interval, before or after it,
or falls after its setup phase has begun.
A counter read returns a value that the counter held during the access.

In the first 4 ``apb_clk`` cycles after ``apb_rst_n`` rises, an access is
held with ``apb_pready`` at 0 until the register file has left reset, and
then completes as above. An access held in this way can also take either
outcome when ``rst_n`` rose less than 4 ``apb_clk`` cycles before its setup
phase.

8 Collisions
============

The table below gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free.

==============================================  ==============================================================
Case                                            Outcome
==============================================  ==============================================================
Two quads on one pixel on consecutive cycles    both are appended in acceptance order, without a stall
Two returns on one pixel on consecutive cycles  no stall, and the later return sees the coverage of the
                                                earlier one, in either order
A return before its append is in the list       the return is parked in the entry that its queued append
                                                reserved (early retire)
Order-list read and append on one word          the order-list write waits one cycle in a second register and
                                                the retire takes the slot from it, so no read meets a write
Immediate write and drain on one bank           the immediate write goes first, and after the drain wait
                                                the drain gets a one-cycle gap on ``shd_ready``
Resolve read and clear write of one pixel       the clear is written one cycle after the read, when the read
                                                is in the other bank
Two outstanding quads with one number           cannot occur, because of the sequence window
Return for a number not outstanding             accepted and dropped, and ERROR.SEQ_UNKNOWN is set. A second
                                                return of one quad is such a return
Next-tile returns against a running resolve     cannot meet, because ``shd_ready`` is low from the first read
                                                to the last clear write
Clear command against a flush beat              served in the order of arrival at the core (see below)
Two clear commands before the first pass        merged into one clear pass
CLEAR and PERF_RESET in one CMD write           both take effect
CLEAR_COLOR write during a pass                 the pass uses the old or the new value for all 256 pixels
APB access during a core reset                  APB-side registers work normally, and core-side accesses end
                                                as in section 7.3
``col_credit`` during a core reset              ignored, and ``COL_CREDITS`` are held after the reset
==============================================  ==============================================================

In all cases of the table the final samples follow the ordering rule of
section 6.1. The macro model returns a wholly unknown word when a read and a
write meet on one address, and the slice holds an assertion that this never
happens.

A clear command and a flush beat are served in the order in which they reach
the core. A flush beat accepted before the setup phase of the CMD write is
resolved first. A flush beat accepted after the CMD write has completed is
resolved after the clear pass, and the quads accepted before the clear pass
starts are cleared with the tile. For a flush beat accepted during the CMD
write the order is free.

9 Resets
========

9.1 Minimum lengths
-------------------

Each reset must be held for the minimum length below, measured on the
asserted pin. Both conditions of a row must be met.

=============  ================  ====================
Reset          clk cycles        apb_clk cycles
=============  ================  ====================
``rst_n``      at least 32       at least 4
``apb_rst_n``  at least 8        at least 4
=============  ================  ====================

The core reset must reach all flops of the spine and the slices and must be
seen by the APB side. The terms are given below. At the nominal clock ratio
the APB term is 20 clk cycles, and 32 cycles leave margin over it.

===============================================================  ============
Term of the core reset                                           Length
===============================================================  ============
Reset synchronizer                                               3 clk
Spine reset register and slice pin register                      2 clk
Slice clock gate opened by the reset term (enable register)      2 clk
One edge with the reset applied in all slice flops               1 clk
APB side sees the core reset (2 synchronizer stages, 1 edge)     3 apb_clk
Pending core-side access completes with an error                 1 apb_clk
===============================================================  ============

The APB reset must clear the register file and return both halves of each
crossing to idle. The terms are given below.

===============================================================  ============
Term of the APB reset                                            Length
===============================================================  ============
Reset synchronizer and one edge with the reset applied           4 apb_clk
Core side sees the request fall (2 synchronizer stages)          2 clk
Core side drops its acknowledge and settles                      up to 6 clk
===============================================================  ============

9.2 Core reset alone
--------------------

A core reset clears the spine and the slices. All quads held by the
rasterizer and the shader is discarded, because they share ``rst_n``, and
the environment drops them too. No return of a quad accepted before the
reset may be presented after it. The next quad is numbered 0, the counters
read 0, and the block holds ``COL_CREDITS`` color cache credits. The APB register file is
not affected, and APB-side registers can be read and written during the
reset.

After ``rst_n`` rises, the core reloads CTRL and CLEAR_COLOR from the
register file through the crossing, runs a clear pass over all 256 pixels
without output, and then raises ``rast_ready`` and ``shd_ready``. If
``apb_rst_n`` is asserted too, the reload waits until the APB reset has ended
and takes the reset values. With ``apb_rst_n`` high, both ready outputs rise
within 400 clk cycles after ``rst_n`` rises, and STATUS.CORE_READY reads 1
from 4 ``apb_clk`` cycles later. A clear command that reaches the core before
``rast_ready`` has risen runs its own clear pass after that of the reset, and
``rast_ready`` rises when it has ended. The 400-cycle bound holds without one. A reset in the middle of a resolve ends its
output without ``col_last``, and the tile is lost. A reset during the reload
or the clear pass starts them again after it.

9.3 APB reset alone
-------------------

An APB reset returns the register file to its reset values and clears
ERROR. ``apb_pready`` stays 0 during it, so no transfer is accepted. The core
keeps running and keeps the configuration it last took until the next write
of that register or the next core reset, so CLEAR_COLOR can read 0 while the
core still clears to the earlier color. An error event within 8 ``apb_clk``
cycles of the APB reset can be lost. A write of CLEAR_COLOR or CTRL that
completed less than 4 ``apb_clk`` cycles before ``apb_rst_n`` fell can be lost,
and the core then keeps its earlier value.

9.4 Resets and transfers
------------------------

No port accepts a transfer while the logic behind it is in reset.
``rast_ready``, ``shd_ready``, ``col_valid`` and ``col_last`` are 0 at the
fifth rising edge of ``clk`` after the first edge that samples ``rst_n`` low
and at every later edge of the reset, so no beat is transferred from that edge
on, and ``col_data`` is 0 from the same edge. A beat transferred before that
edge is discarded with the rest. ``apb_pready`` is 0 at the fourth rising edge
of ``apb_clk`` after the first edge that samples ``apb_rst_n`` low and at every
later edge of the reset, so no transfer completes from that edge on. A transfer
in progress when ``apb_rst_n`` falls is abandoned. A CMD write caught in the
crossing by an APB reset takes effect once or not at all.

The cases below cover a reset in the middle of a crossing or a credit
exchange.

========================================================================  ==========================================================
Case                                                                      Outcome
========================================================================  ==========================================================
``rst_n`` falls during a CMD write or counter read                        the access completes with ``apb_pslverr`` 1 and no effect, or normally if the core took it before the reset (section 7.3)
``rst_n`` falls during the reload                                         the reload starts again after the reset
``apb_rst_n`` falls less than 23 ``clk`` cycles after ``rst_n`` rises     the reload waits and takes the reset values. A later fall can leave the core with the values that the reload read (section 9.3)
``apb_rst_n`` falls during a CMD write                                    the command takes effect once or not at all
``rst_n`` falls with color cache credits outstanding                      the credits are void, and ``COL_CREDITS`` are held after
``rst_n`` falls with slice credits outstanding                            spine and slices are reset together, credits start full
========================================================================  ==========================================================

10 Clock gating and test mode
=============================

10.1 Slice clock gates
----------------------

Each slice clock passes a clock gate at the slice root. Its enable is the OR
of the terms below, so a closed gate cannot strand work.

=====================================  =====================================================
Term                                   Held
=====================================  =====================================================
Traffic for the slice                  decided one cycle early, held ``TRAFFIC_HOLD`` cycles
                                       after each beat
Slice not idle (registered status)     while the pipeline, append queue or park buffer holds
                                       work
Core reset                             during the reset and for the reset hold after it
Resolve or clear pass                  for the whole pass
CTRL.GATE_EN = 0                       while the field is 0
=====================================  =====================================================

The traffic hold covers an isolated beat until the slice's own not-idle
status has reached the spine. The gate's test enable is ``scan_en``, so all
slice clocks run in the shift mode.

10.2 Scan shift mode
--------------------

In the shift mode ``clk`` and ``apb_clk`` run at 100 MHz, ``scan_en`` is 1,
and both resets are held high. Chain c is shifted from ``scan_in[c]`` to
``scan_out[c]``, one flop per rising edge of its clock. A chain holds at most
500 flops, holds flops of one clock domain only, and does not end on the first
stage of a synchronizer. The chains are assigned below. The functional
outputs carry no defined value in the shift mode.

==========  =========  ===================================
Chains      Clock      Logic
==========  =========  ===================================
0 to 11     clk        ``u_slice0``
12 to 23    clk        ``u_slice1``
24 to 35    clk        ``u_slice2``
36 to 47    clk        ``u_slice3``
48 to 54    clk        spine
55          apb_clk    spine, APB register file
==========  =========  ===================================
