Spicebush-SRC interface
=======================

Spicebush-SRC darkens passthrough camera pixels that lie in the shadow of a
virtual light and relights them with a per-channel ambient level. At its
boundary the block has a 64-bit pixel input stream, a 32-bit pixel output
stream, a 128-bit tile fill stream, the camera ISP's frame bus passing
through, a 32-bit APB3 configuration port, two clocks with their resets, and
the scan ports. This document gives everything that can be seen at those
ports, so that the block can be verified from it. How the results are
computed is given in the specification, section *Number formats*.

The top-level parameter ``GATHER_DEPTH`` (2 to 6, default 5) changes how well
fills are hidden, but no port, register or ordering rule depends on it.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 8 57

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 900 MHz (1,111 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``pix_in_tdata``
     - in
     - 64
     - clk
     - Input pixel beat
   * - ``pix_in_tuser``
     - in
     - 1
     - clk
     - First pixel of a frame
   * - ``pix_in_tlast``
     - in
     - 1
     - clk
     - Last pixel of a line
   * - ``pix_in_tvalid``
     - in
     - 1
     - clk
     -
   * - ``pix_in_tready``
     - out
     - 1
     - clk
     - Driven from a register
   * - ``pix_out_tdata``
     - out
     - 32
     - clk
     - Output pixel beat
   * - ``pix_out_tuser``
     - out
     - 1
     - clk
     - TUSER of the input pixel
   * - ``pix_out_tlast``
     - out
     - 1
     - clk
     - TLAST of the input pixel
   * - ``pix_out_tvalid``
     - out
     - 1
     - clk
     -
   * - ``pix_out_tready``
     - in
     - 1
     - clk
     -
   * - ``fill_tdata``
     - in
     - 128
     - clk
     - Two shadow-map quads
   * - ``fill_tuser``
     - in
     - 10
     - clk
     - Quad row and quad pair of the beat
   * - ``fill_tvalid``
     - in
     - 1
     - clk
     -
   * - ``fill_tready``
     - out
     - 1
     - clk
     - Driven from a register
   * - ``isp_in_data``
     - in
     - 256
     - clk
     - ISP frame bus data
   * - ``isp_in_side``
     - in
     - 16
     - clk
     - ISP frame bus sideband
   * - ``isp_out_data``
     - out
     - 256
     - clk
     - ``isp_in_data`` two cycles later
   * - ``isp_out_side``
     - out
     - 16
     - clk
     - ``isp_in_side`` two cycles later
   * - ``apb_paddr``
     - in
     - 8
     - pclk
     - Byte offset
   * - ``apb_psel``
     - in
     - 1
     - pclk
     -
   * - ``apb_penable``
     - in
     - 1
     - pclk
     -
   * - ``apb_pwrite``
     - in
     - 1
     - pclk
     -
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     -
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     -
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - Driven from a register, low during the APB reset
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     -
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, held at 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs

The streams follow AXI4-Stream and the configuration port follows APB3. Both
ready outputs of the block's stream inputs come from registers, so they never
depend on the valid input in the same cycle.


Pixel streams
-------------

An input beat carries one pixel. The reserved bits are ignored.

======  =========  ==========================================
Bits    Field      Format
======  =========  ==========================================
9:0     R          unsigned 10 bit
19:10   G          unsigned 10 bit
29:20   B          unsigned 10 bit
31:30   reserved
47:32   depth      linear view depth, unsigned Q8.8 m
63:48   reserved
======  =========  ==========================================

An output beat carries the relit colour in the same positions.

======  =========  ==========================================
Bits    Field      Format
======  =========  ==========================================
9:0     R          unsigned 10 bit
19:10   G          unsigned 10 bit
29:20   B          unsigned 10 bit
31:30              always 0
======  =========  ==========================================

Every accepted input pixel leaves the output exactly once, in the order in
which it was accepted, with its own TUSER and TLAST. The block does not check
line or frame lengths. TUSER restarts the coordinate stepping at the
configured start values, and the pixel after a TLAST starts a new row.

The input takes at most one beat every second cycle, so ``pix_in_tready`` is
low in the cycle after every transfer. It is high only when there is room for
one more pixel ahead of the tap scheduler and a delay memory entry is free.
Back-pressure on ``pix_out_tready`` therefore stops the input with at most 22
pixels inside the block, and no pixel is lost. The output has no minimum
spacing and can present beats in consecutive cycles, for example when
``pix_out_tready`` returns after back-pressure. The latency from input to
output is not fixed, because fills take bank cycles from the pixel reads.
With ``pix_out_tready`` high, a pixel leaves within 200 ``clk`` cycles of its
acceptance, whatever the fills.


Tile fills
----------

The eight banks hold a window of 64 by 32 quads of the D16 shadow map. A
quad is 2 by 2 texels. Texel (tx, ty) of the map lies in quad
(tx div 2, ty div 2) at position (tx mod 2, ty mod 2), and we write the
position inside the quad as (x, y). A fill beat carries two horizontally
adjacent quads, an even one and the odd one to its right. ``fill_tready`` is
low for at most five cycles after each beat that it takes.

========  ===============================
Bits      Texel (16-bit unorm depth)
========  ===============================
15:0      even quad, (0,0)
31:16     even quad, (1,0)
47:32     even quad, (0,1)
63:48     even quad, (1,1)
79:64     odd quad, (0,0)
95:80     odd quad, (1,0)
111:96    odd quad, (0,1)
127:112   odd quad, (1,1)
========  ===============================

``fill_tuser`` names the beat's place in the banks, not in the map.

======  ======  ============================================
Bits    Field   Meaning
======  ======  ============================================
9:5     r       quad row, qy mod 32
4:0     p       quad pair, the even quad has qx mod 64 = 2p
======  ======  ============================================

Bank and address
~~~~~~~~~~~~~~~~

Pixel reads and fills use the same mapping, taken from the absolute quad
coordinate modulo 64 by 32. Quad (qx, qy) is stored in

* bank (qx mod 4) + 4 (qy mod 2), at
* address ((qx mod 64) div 4) + 16 ((qy mod 32) div 2).

A fill beat with row r and pair p therefore writes x-banks 2 (p mod 2) and
2 (p mod 2) + 1 of parity r mod 2, both at address (p div 2) + 16 (r div 2).
Each bank word holds one whole quad, with its texels in the order of the fill
beat's halves. The window is exactly as large as the banks, so every bank word
stands for exactly one quad inside the current window.

Window test
~~~~~~~~~~~

The WINDOW register gives the window's origin (win_x, win_y) in quads. A
pixel reads quad (qx, qy) only when

   0 <= qx - win_x <= 63 and 0 <= qy - win_y <= 31.

Quads outside the window are never read, and their texels compare as lit. A
footprint that starts at the map's top or left edge has qx or qy of -1, which
always fails the test. Quads past the map's right or bottom edge (up to 1024)
are treated like any other quad.

Fills are not tested against the window. The fill source must write every
quad of the window that a frame reads before that frame's pixels read it,
because the banks hold undefined data after power-up and keep their contents
through both resets. When the origin moves at a frame start, the quads in the
overlap of the old and the new window stay valid, and only the quads that
enter the window need to be filled. The origin cannot move within a frame.

Example
~~~~~~~

Quad (133, 70) lies in bank 1, because 133 mod 4 = 1 and 70 mod 2 = 0. With
133 mod 64 = 5 and 70 mod 32 = 6, its address is (5 div 4) + 16 (6 div 2) =
49. It is the odd quad of the beat with r = 6 and p = 2, so ``fill_tuser``
is 0x0C2 and its texels go in bits 127:64. With the origin at (100, 60) it
is inside the window (offsets 33 and 10). With the origin at (60, 40) it is
outside (offset 73), and the same bank word then stands for quad (69, 70),
which is inside.


ISP bus
-------

``isp_out_data`` and ``isp_out_side`` repeat ``isp_in_data`` and
``isp_in_side`` exactly two ``clk`` cycles later. The two register stages
have no enable and no reset, so the bus keeps passing during either reset.
Their contents are undefined for the first two cycles after power-up. During
scan shift the stages are part of the scan chains, and the outputs then carry
shift data.


Configuration registers
-----------------------

The APB3 port answers every access with no wait states while the APB domain
is out of reset. The registers below hold the configuration set. The core
works from its own copies, which are loaded only by an APPLY and a following
frame start (see `APPLY`_), so a write changes nothing in the pixel path by
itself. A read returns the value last written to the register, not the copy
in use by the core.

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 8 58

   * - Offset
     - Register
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - W
     - 0
     - APPLY in bit 0. Reads 0.
   * - 0x04
     - STATUS
     - R
     - see below
     - APPLY_BUSY in bit 0, STAGED in bit 1, CORE_RESET in bit 2
   * - 0x08
     - WINDOW
     - RW
     - 0
     - origin x in 9:0, origin y in 25:16, in quads
   * - 0x0C
     - BIAS
     - RW
     - 0
     - signed 16 bit in 15:0, in D16 LSBs
   * - 0x10
     - AMBIENT
     - RW
     - 0
     - R in 9:0, G in 19:10, B in 29:20, unsigned 10 bit
   * - 0x20
     - U_START
     - RW
     - 0
     - signed 24 bit in 23:0
   * - 0x24
     - U_DX
     - RW
     - 0
     - signed 24 bit in 23:0
   * - 0x28
     - U_DY
     - RW
     - 0
     - signed 24 bit in 23:0
   * - 0x2C
     - U_OFFSET
     - RW
     - 0
     - signed 24 bit in 23:0
   * - 0x30 to 0x3C
     - V_START, V_DX, V_DY, V_OFFSET
     - RW
     - 0
     - as the U registers
   * - 0x40 to 0x4C
     - Z_START, Z_DX, Z_DY, Z_OFFSET
     - RW
     - 0
     - as the U registers

WINDOW, BIAS, AMBIENT and the twelve term registers are the configuration
registers. Bits outside the listed fields are ignored on write and read as 0.
Signed fields are not sign-extended on read, so a BIAS of -1 reads
0x0000FFFF. Every offset not in the table is unmapped, including offsets
whose bits 1:0 are not zero.

START, DX and DY are in units of the result's LSB per metre of depth, with 8
fraction bits. For u and v that is texels per metre with 16 fraction bits,
and for z it is D16 LSBs per metre with 8 fraction bits. OFFSET is in units of
the result's LSB, which is 1/256 texel for u and v and one D16 LSB for z. The
stepping and the arithmetic are given in the specification.

Errors
~~~~~~

Reads never fail. Writes end with PSLVERR in the cases below, and then change
nothing. A write changes a register exactly when it ends with PSLVERR low.
The condition uses APPLY_BUSY as it stands in the cycle before the transfer
completes, and a read of STATUS returns the flags as they stand in that cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 28 10 22

   * - Access
     - Condition
     - PSLVERR
     - Effect
   * - Read of a mapped offset
     -
     - 0
     - register value
   * - Read of an unmapped offset
     -
     - 0
     - reads 0
   * - Write to a configuration register
     - APPLY_BUSY = 0
     - 0
     - register written
   * - Write to a configuration register
     - APPLY_BUSY = 1
     - 1
     - none
   * - Write to CTRL with bit 0 = 1
     - APPLY_BUSY = 0
     - 0
     - APPLY starts, APPLY_BUSY = 1
   * - Write to CTRL with bit 0 = 1
     - APPLY_BUSY = 1
     - 1
     - none
   * - Write to CTRL with bit 0 = 0
     -
     - 0
     - none
   * - Write to STATUS
     -
     - 1
     - none
   * - Write to an unmapped offset
     -
     - 1
     - none

STATUS
~~~~~~

STATUS shows three flags. STAGED and CORE_RESET are brought over from the
core clock through two-flop synchronizers, so a read that completes at
``pclk`` edge n shows them as the core had them at edge n - 3, or n - 4 when a
synchronizer's first stage misses the change. A change reaches the first
stage within one ``clk`` period, so only a change made less than that before
edge n - 3 can be missed. The APB reset does not clear them.

=====  ===========  ====================================================
Bit    Flag         Set while
=====  ===========  ====================================================
0      APPLY_BUSY   an APPLY request is up, or its acknowledge has not
                    yet fallen as seen from ``pclk``
1      STAGED       the core holds a captured set whose first pixel has
                    not yet left the compositor for the output port
2      CORE_RESET   the core's logic reset is asserted, from edge 3
                    after ``rst_n`` falls to edge 3 after it rises
=====  ===========  ====================================================

Once APPLY_BUSY reads 0 it stays 0 until the next accepted APPLY write.

APPLY
~~~~~

Writing 1 to CTRL.APPLY copies all configuration registers into the core. The
sequence as seen at the registers is:

1. The write ends with PSLVERR low. From the next transfer on, APPLY_BUSY
   reads 1 and writes to the configuration registers end with PSLVERR, which
   keeps them stable while the core copies them.
2. The core captures the registers as soon as it is out of reset and holds no
   staged set. STAGED then reads 1.
3. APPLY_BUSY falls when the handshake has completed. With an immediate
   capture APPLY_BUSY is 1 for the five ``pclk`` cycles after the edge at
   which the write completes, and never for more than eight. While the core
   is in reset or still holds an earlier staged set, the request waits and
   APPLY_BUSY stays high. A request that waits is captured in the first
   ``clk`` cycle in which the core is out of reset and holds no staged set,
   and APPLY_BUSY then falls within eight ``pclk`` cycles of the capture.
4. The first pixel with TUSER accepted at ``pix_in`` after the capture takes
   the staged set, and so does its whole frame. STAGED falls when that pixel
   leaves the compositor for the output port. The output port holds that
   pixel behind the one on ``pix_out``, so STAGED falls at the earliest once
   the pixel ahead is on ``pix_out`` and at the latest once the TUSER pixel
   itself is.

The staged set is taken by exactly one frame, the first whose TUSER pixel
is accepted after the capture. Seen from the ports:

* a TUSER pixel accepted before the APPLY write completes keeps the old set,
* when no TUSER pixel is accepted between the APPLY write and a STATUS read
  that shows STAGED = 1, the next TUSER pixel takes the new set,
* a TUSER pixel accepted between the APPLY write and that read may take
  either, and the order is free.

In every case the whole frame uses one set. A second APPLY, written while
STAGED still reads 1, waits until the first set's TUSER pixel has left the
compositor for the output port and is captured then. Until that happens the
registers stay locked. Software must therefore not leave a second APPLY
pending on a stopped pixel stream when it still needs to change the
registers.


Resets
------

Both resets are asserted asynchronously and pass a two-flop synchronizer in
their own domain. ``presetn`` also passes one on ``clk``, through which the
core holds off the capture of an APPLY request (see `APB reset`_). Each
domain then has two reset levels: a port reset (the synchronizer's output)
and a logic reset (the port reset one flop later).
The ready of each port clears on the port reset, so it is already low when
the logic behind it first sees its reset, and it returns one edge after the
logic reset ends. No flip-flop has an asynchronous reset, and both clocks
must run during either reset. Outside the resets either clock may stop, and
the block resumes when it runs again.

The tables count edges of the domain's own clock. Edge 1 is the first edge
that samples the pin's new level. Because the pin is asynchronous, that is
the first or the second edge after the pin changes.

Core reset
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Edge
     - After ``rst_n`` falls
     - After ``rst_n`` rises
   * - 1
     - synchronizer first stage low
     - synchronizer first stage high
   * - 2
     - port reset asserted
     - port reset released
   * - 3
     - ``pix_in_tready`` and ``fill_tready`` low, logic reset asserted.
       The last input transfers can complete at this edge.
     - logic reset released
   * - 4
     - core logic cleared, ``pix_out_tvalid`` low. The last output
       transfer can complete at this edge.
     - core logic runs, ``fill_tready`` high
   * - 5
     -
     - ``pix_in_tready`` high, one edge later because it waits for the
       delay memory's registered room flag. Earliest fill transfer.
   * - 6
     -
     - earliest pixel transfer

The core reset clears the pixel pipeline, the tap scheduler, the fill
register, the delay memory pointers, the staged and active configuration sets
and the handshake's acknowledge. Pixels and fill beats that were in flight
are lost. A fill beat accepted in the 16 ``clk`` cycles before edge 4 may or
may not have been written, and each of its quads then holds either the old or
the new data, whole. The banks and the delay memory keep their contents. The
ISP bus keeps passing, and the APB side keeps working, with CORE_RESET
reading 1.

Because the active set is cleared to zero, pixels after a core reset are
processed with all-zero configuration until an APPLY has been captured and
taken by a TUSER pixel. An APPLY request that is still up when the core
leaves reset is captured then. A staged set captured before the reset is
lost even when its APPLY_BUSY has already fallen, so software must write
APPLY again once CORE_RESET reads 0.

APB reset
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Edge
     - After ``presetn`` falls
     - After ``presetn`` rises
   * - 1
     - synchronizer first stage low
     - synchronizer first stage high
   * - 2
     - port reset asserted
     - port reset released
   * - 3
     - ``apb_pready`` low, logic reset asserted. The last transfer can
       complete at this edge.
     - logic reset released
   * - 4
     - APPLY request cleared
     - register reset released
   * - 5
     - configuration registers cleared to 0
     - ``apb_pready`` high
   * - 6
     -
     - earliest transfer completes

An access that is in its access phase while ``apb_pready`` is low waits and
completes at the first edge with ``apb_pready`` high. A write that completes
at edge 3 or earlier of the assertion takes effect and is then cleared by the
reset. An APPLY written at edge 2 or 3 raises the request, but the core never
captures it. One written at edge 1 is captured only when ``presetn`` reaches
the core's synchronizer later than the APB side's, and then with the whole set
from before the reset.

The core keeps its active and staged sets and goes on processing pixels. It
takes no APPLY request while it sees the APB reset. Its own copy of
``presetn`` passes a two-flop synchronizer on ``clk``, and the edges below
are ``clk`` edges, counted as in the table above.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Edge
     - After ``presetn`` falls
     - After ``presetn`` rises
   * - 2
     - core sees the APB reset. The last capture can be made at this edge.
     - core sees ``presetn`` high
   * - 7
     -
     - earliest capture

A request that is waiting when ``presetn`` falls is therefore dropped, and a
capture that is under way takes either the whole set from before the reset or
nothing. The earliest APPLY write after the reset completes at ``pclk`` edge
6, long after the core takes requests again, so software sees no other
effect. With ``presetn`` at its minimum length the handshake has settled
before ``apb_pready`` returns, so APPLY_BUSY reads 0 at the first access
after the reset.

Both resets
~~~~~~~~~~~

When both resets overlap, each acts as described above and the order in
which they start or end is free. When the APB side leaves reset first, an
APPLY written while the core is still in reset waits and is captured when the
core leaves reset. When the core leaves reset first, it captures no request.

A request left over from power-up or from scan is never captured. The core
takes no request while it sees ``presetn`` low, and after a scan shift none
until it has seen ``presetn`` low. After scan this holds whatever the order
and overlap of the two resets. At power-up both resets are asserted together,
and they may be released in either order.

Minimum lengths
~~~~~~~~~~~~~~~

``presetn`` must be low for at least 4 ``pclk`` cycles (40 ns). The APB side
needs two synchronizer edges and the edge at which the port reset stops
``apb_pready``, and the two delayed copies then clear the request and the
registers one edge apart whatever the pin's length. An edge
that misses the falling pin costs nothing, because the synchronizer holds the
reset for two edges after the pin rises.

``rst_n`` must be low for at least 32 ``clk`` cycles (35.6 ns). The core side
alone needs four edges, as on the APB side. The longer figure comes from the
handshake. The APB side must see the acknowledge fall before the core can
capture again, so that when the core leaves reset either the request is still
up and the deferred capture is made from locked registers, or the request is
down and APPLY_BUSY has fallen. This also makes CORE_RESET visible on
``pclk``. The figure is derived as follows.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Time
   * - Pin low to acknowledge cleared, at most 5 ``clk`` cycles
     - 5.6 ns
   * - Acknowledge register to the APB synchronizer's first stage, at most one
       ``clk`` period (the constraints' bound)
     - 1.1 ns
   * - First stage to low at the APB synchronizer's output, at most 3
       ``pclk`` cycles
     - 30.0 ns
   * - Less pin high to the core's first running edge (release edge 4), at
       least 3 ``clk`` cycles
     - -3.3 ns
   * - Pin low time needed
     - 33.4 ns

33.4 ns is 31 ``clk`` cycles, rounded up. The minimum of 32 cycles (35.6 ns)
then leaves 2.2 ns for clock skew and synchronizer settling.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Fill write and pixel read of one quad
     - A read always returns a whole quad. A pixel accepted at ``pix_in`` at
       least 16 ``clk`` cycles after a fill beat was accepted at ``fill``
       reads the new data. A pixel accepted earlier and still in flight
       reads the old or the new quad, and the order is free. The two quads
       of one beat are written independently, so such a pixel can see one
       old and one new.
   * - Two fill beats to one bank word
     - The beat accepted later wins.
   * - Fill writes and pixel reads of different words of one bank
     - Served in the scheduler's order. This affects timing only, never data.
   * - APPLY and a frame in flight
     - Pixels accepted before the TUSER pixel that takes the new set use the
       old set to the end, including at the filter and compositor. That
       pixel and all later ones use the new set. See `APPLY`_ for which frame
       takes it.
   * - Second APPLY while a staged set is pending
     - Waits with APPLY_BUSY high and is captured once the first set's TUSER
       pixel has left the compositor for the output port.
   * - Register write and capture
     - Cannot meet, because writes are refused while APPLY_BUSY is high.
   * - APPLY while the core is in reset
     - Waits and is captured when the core leaves reset.
   * - Core reset during an APPLY
     - The staged set is cleared. A request still up when the core leaves
       reset is captured then. Otherwise the APPLY is lost and CORE_RESET
       shows it.
   * - APB reset during an APPLY
     - A capture made by ``clk`` edge 2 of the reset takes the whole set from
       before the reset. Otherwise the request is dropped and the core makes
       no capture.
   * - Delay memory write and read
     - The single port writes on even cycles and reads on odd ones, counted
       from the core reset. A read and a write never meet, and the effect is
       not visible at the ports.
   * - Two gather slots complete in one cycle
     - Only the oldest occupied slot goes to the filter, and only once all
       its quads have arrived. A younger complete slot waits. Output order
       is input order.
   * - Two shadow factors finish in adjacent cycles
     - Both are kept and paired with their colours in order.


Scan
----

``scan_en`` must be 0 in functional operation. When it is 1, every clock gate
passes the clock, the SRAMs are disabled so that shifting never reads or
writes them, and the flip-flops form 16 chains from ``scan_in`` to
``scan_out``, each on one of the two clocks. Three flops on ``clk`` stay
outside the chains, so that they follow ``presetn`` and ``scan_en`` through a
shift. They are the core's synchronizer on ``presetn`` and a flag that
``scan_en`` sets. The chains are stitched during layout, and the integration
notes (section *Scan*) give their clocks. In the RTL ``scan_in`` is unused
and ``scan_out`` is tied to 0. After scan the state is arbitrary, the bank
contents included, so both resets must be applied and the window filled again
before functional operation. The synchronizers of both resets are in the
chains and sample their pins only while ``scan_en`` is 0, so a reset pin that
is low when ``scan_en`` falls must stay low for its minimum length after that.
After a scan shift the core takes no APPLY request until the APB reset has been
applied.
