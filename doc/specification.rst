Spicebush-SRC specification
===========================

Spicebush-SRC darkens passthrough camera pixels that lie in the shadow of a
virtual light and relights them with a per-channel ambient level. It is a
flat ASAP7 block on a 900 MHz core clock (``clk``, 1,111 ps) with a 100 MHz
APB3 configuration port on its own asynchronous clock (``pclk``). The SoC
carries two instances, one per eye. The logic is planned at about 50,000
cells around nine SRAMs: eight ``fakeram_256x64`` shadow-map banks and one
``fakeram_32x46`` pixel delay memory. The ports, registers and ordering rules
are given in the Spicebush-SRC interface document.


Operation
---------

A pixel enters every second cycle with its colour and its linear view depth.
The coordinate unit turns the pixel's position in the frame and its depth
into a shadow-map texel coordinate (u, v) and a reference depth z. The
footprint stage finds the nine 2 by 2 texel quads that cover the pixel's 5 by
5 texel footprint, and the tap scheduler reads them from the eight banks. The
gather window collects the quads of up to ``GATHER_DEPTH`` pixels in flight.
When a pixel's quads are all there, the filter compares the 25 texels with
the reference depth plus a bias and forms an 8-bit shadow factor. Meanwhile
the pixel's colour waits in the delay memory. The compositor then scales each
colour channel by a gain between the ambient level and full scale, and the
pixel leaves on the output stream.

Tile fills write new quads into the banks between the pixel reads, taking
bank cycles from the scheduler. Independently of all this, the camera ISP's
272-bit frame bus crosses the block from south to north through two register
stages.


Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Unit
     - Module (instance)
     - Work
   * - Pixel input
     - ``sr_pixel_in`` (``u_pixel_in``)
     - accepts a beat at most every second cycle, writes the colour to the
       delay memory
   * - Coordinate unit
     - ``sr_coord`` (``u_coord``)
     - steps the u, v and z terms, multiplies each by the depth, adds the
       offset
   * - Footprint
     - ``sr_footprint`` (``u_footprint``)
     - base quad, texel offsets, window test, per-bank requests and addresses
   * - Tap scheduler
     - ``sr_tap_sched`` (``u_sched``)
     - gather slots, bank and fill arbitration, admission, filter credits
   * - Fill input
     - ``sr_fill_in`` (``u_sched.u_fill``)
     - fill beat register and its two write requests, inside the scheduler
   * - Banks
     - ``sr_bank_ram`` (``u_bank0`` to ``u_bank7``)
     - wrapper of ``fakeram_256x64``, one quad a word
   * - Gather window
     - ``sr_gather`` (``u_gather``)
     - quad storage of every slot, filter input register
   * - Filter
     - ``sr_pcf_filter`` (``u_filter``)
     - 25 depth compares, bilinear edge weights, 8-bit factor
   * - Delay memory
     - ``sr_pixel_delay``, ``sr_delay_ram`` (``u_delay``)
     - 32-entry colour FIFO in ``fakeram_32x46`` with a two-entry read-ahead
   * - Compositor
     - ``sr_composite``, ``sr_pixel_out`` (``u_composite``, ``u_pixel_out``)
     - factor queue, gain, scaling, rounding, output register
   * - ISP pipe
     - ``sr_isp_pipe`` (``u_isp``)
     - two register stages
   * - Configuration
     - ``sr_apb_regs``, ``sr_cfg_cdc`` (``u_apb``, ``u_cdc``)
     - APB3 registers, transfer of the set to the core, status
   * - Wrappers
     - ``sr_sync``, ``sr_clock_gate``
     - two-flop synchronizer, clock gate with its test enable on ``scan_en``

Front end
~~~~~~~~~

The pixel input, coordinate unit and footprint stage form a valid and ready
pipeline that stalls when the scheduler cannot admit the next pixel. The
registered ``pix_in_tready`` is high only when one more beat fits ahead of
the scheduler and a delay memory entry is free. Both conditions are needed
(review R9). When fills slow the scheduler, the front end fills up and the
input stops, whereas the delay memory alone would admit pixels that nothing
between the input and the compositor could hold.

The coordinate unit has three 24 by 16 multipliers, one each for u, v and z.
Each is split over two pipeline stages, which is enough for one pixel every
two cycles. The footprint stage precomputes, for every bank, up to two
requests with their addresses, and drops the quads that fail the window test.

Tap scheduler
~~~~~~~~~~~~~

The scheduler holds ``GATHER_DEPTH`` slots in age order, each with the
pending quad reads of one pixel. Every cycle, each bank's arbiter grants one
candidate in this order:

1. a fill write that has waited four cycles,
2. the oldest slot,
3. the fill write,
4. the younger slots, oldest first.

A slot offers at most one request per bank per cycle. Granted requests clear
in the same cycle, and the grant drives the bank's address, chip enable and
write enable pins in that same cycle, so the SRAM's input latches end the
loop. The data come back on the next cycle, tagged with slot and row by a
registered tag pipeline. In the cycle in which a slot's last quads come back,
the filter input register takes the slot's stored quads together with those
arriving from the banks, the slot is freed, and the next pixel enters it from
the scheduler's holding register at the same edge. A pixel with no quads to
read (all outside the window, or out of range) is complete at once.

Only the oldest occupied slot goes to the filter, and only once it is
complete, so slots retire in order and a ring with head and tail pointers
gives the age order. The filter never stalls. Instead, the scheduler holds
four credits (``FACTOR_CREDITS``), spends one for each pixel sent to the
filter and gets one back for each factor that the compositor consumes, so at
most four factors are ever between the filter and the compositor.

**The one-cycle loop.** Pending bits, arbiters, clearing, bank pins and
admission form one loop that must close in one cycle. Each cycle's grants
depend on which requests the previous cycle's grants cleared. If the
decision were split over two cycles, each arbiter would see its pending bits
one cycle late and could grant a bank only every other cycle, which halves
the read rate below the one pixel per two cycles that the banks must carry.
To keep the loop short, the next-pixel holding register, the fill write
requests with their age and the filter credit all sit inside ``u_sched``
(review R4). The loop's only long wires are then the ten address and enable
lines to each bank, and the floorplan places the scheduler between the two
bank quads to keep those short. The timing group ``sched_loop`` covers every
register of ``u_sched`` and the address, chip enable and write enable pins of
the eight banks. It is reported on its own at the slow corner and carries no
timing exception.

Banks and fills
~~~~~~~~~~~~~~~

Each bank word holds one quad, and the eight banks hold one 64 by 32 quad
tile of the map modulo its size. The bank is chosen by qx mod 4 and qy mod 2,
and the address by the rest of qx mod 64 and qy mod 32 (the mapping is given
in the interface document, section *Tile fills*). Because the mapping uses
the absolute quad coordinate, the quads that the old and the new window share
stay where they are when the window moves by whole quads.

Three consecutive quad columns fall in three different x-banks, and quad
rows 0 and 2 of a footprint share a parity, so every pixel reads three banks
twice and three banks once. A fill beat writes x-banks kx and kx + 1 (kx
even) of one parity at one address. The even quad therefore always goes to
an even x-bank, and the banks need no write-data multiplexer. The two writes
of a beat are arbitrated independently. While ``scan_en`` is high the bank
wrappers hold chip enable low, so that shifting never reads or writes a bank.

Gather window
~~~~~~~~~~~~~

Each slot stores its quads in four columns, one for each x-bank, and three
rows, which is 12 quads or 768 bits. A bank's 64 data lines then go to a
fixed column of every slot through a 2:1 row select on parity, and the 4-to-3
column select by qx0 mod 4 is made once, at the filter input. Three columns
would not do (review R3). A footprint starting at qx0 mod 4 = 1 reads x-banks
1, 2 and 3, and one starting at 3 reads 3, 0 and 1, so every pair of x-banks
appears together in some footprint and no three-column layout gives every
x-bank a fixed column. One column of each slot is idle for any given pixel,
which costs 192 flip-flops a slot but keeps each bank's 64 data lines going
to one place.

A slot is about 1,600 cells and 350 um2 (estimate), the largest register
group of the block, which is why ``GATHER_DEPTH`` moves area the most. The
slot storage is clock gated per quad register.

Filter
~~~~~~

The filter takes the 12 stored quads, selects the three columns of the
footprint and from them the 25 texels, and compares each texel with the
reference depth plus the signed bias. The results are weighted with bilinear
edge weights and summed, and the sum is scaled to an 8-bit factor. The
filter is a fixed-latency pipeline of three stages. The sum of reference
depth and bias is formed earlier, in the footprint stage, and travels with
the pixel as an 18-bit signed value. At the first placement the adder in
front of the 48 comparators left the compare stage 16 ps short.

Delay memory
~~~~~~~~~~~~

The delay memory is a 32-entry FIFO in ``fakeram_32x46``. Each entry holds
RGB (30 bits), TUSER, TLAST and the switch flag, and the other 13 bits of the
word are written as zero. The single port alternates a write phase on even
cycles and a read phase on odd cycles, counted from the core reset. This
matches one pixel in and one out every two cycles, and a read and a write
never meet. A pixel is accepted only when its entry is free, so the FIFO
never overflows.

Two factors can finish one cycle apart, for example when a fill delays pixel
k behind pixel k + 1's reads. With a single read-ahead colour and the port
split by parity, colour k + 1 would arrive a cycle late (review R8). The
delay memory therefore keeps a two-entry colour read-ahead, refilled in every
read phase that finds a free entry and a stored word.

Compositor
~~~~~~~~~~

The compositor pairs factors with colours in order. It has a factor queue of
exactly four entries, matching the scheduler's credits, and returns a credit
with a registered pulse for every factor it consumes. For each channel it
forms the gain from the ambient level and the factor and scales the colour by
it. It loads its own copy of AMBIENT when the colour with the switch flag is
processed. The output register sits at the east edge.

ISP pipe
~~~~~~~~

Two plain register stages on ``clk``, with no enable and no reset, so the
ISP's traffic passes unchanged even while the block is in reset. Stage 1
sits at the south pins and stage 2 at the north pins. The stage-to-stage path
crosses the block in one cycle on M5 and M7 in its own corridor. Its paths
form the timing group ``isp_stages``, reported on its own at the slow corner
with no timing exception.


.. _number-formats:

Number formats
--------------

Every result is bit-exact to the reference model, which uses exactly the
definitions below. Products truncate. The shadow factor and the output
channels round half up and saturate.

Coordinates
~~~~~~~~~~~

Each coordinate c (u, v and z) has four signed 24-bit registers, START, DX,
DY and OFFSET. The unit keeps a row term and a pixel term for each, and steps
them for every accepted pixel in order:

* a pixel with TUSER sets row = START and term = START,
* otherwise, a pixel that follows a TLAST sets row = row + DY and then
  term = row,
* otherwise, term = term + DX.

The sums wrap modulo 2^24. A core reset sets row and term to 0 and clears
the memory of the previous TLAST. A pixel with both TUSER and TLAST loads
START, and the next pixel starts a new row.

The term is then multiplied by the pixel's depth D (unsigned 16 bit, Q8.8 m):

* P = term x D, exact, signed 40 bit,
* Q = floor(P / 2^16), an arithmetic shift toward minus infinity,
* S = Q + OFFSET, signed and at least 26 bits wide, with no wrap.

In other words the terms are in result LSBs per metre with 8 fraction bits,
so that u is roughly (term x depth) + OFFSET in texels.

For u and v, S is an unsigned 11.8 texel coordinate when 0 <= S <= 2^19 - 1.
Otherwise the pixel is out of range, and then all its taps are lit and its
factor is 255. For z, the reference depth is S clamped to 0 to 65,535, a
16-bit unorm value.

Footprint
~~~~~~~~~

The texel is tx = S_u[18:8] with the fraction fx = S_u[7:0], and likewise
ty and fy from S_v. The footprint starts two texels left of and above that
texel:

* tx0 = tx - 2 and ty0 = ty - 2, signed, so -2 and -1 occur,
* the base quad is qx0 = floor(tx0 / 2), with the offset ox = tx0 mod 2,
  and likewise qy0 and oy,
* the nine quads are (qx0 + i, qy0 + j) for i and j from 0 to 2, with index
  k = 3j + i.

Footprint texel (a, b), with a and b from 0 to 4, is texel (ox + a, oy + b)
of the 6 by 6 texel block formed by the nine quads, which is map texel
(tx0 + a, ty0 + b). A quad is read only when it passes the window test of
the interface document (section *Tile fills*), which also gives each quad's
bank and address.

Filter
~~~~~~

The compare value is c = z + BIAS, with z unsigned 16 bit and BIAS signed 16
bit, giving a signed 18-bit result. Texel (a, b) is lit if its quad is not
read, or if c <= the texel's depth (a signed compare against the unsigned
16-bit texel). Otherwise it is in shadow. The weights are

* wx[0] = 256 - fx, wx[1] = wx[2] = wx[3] = 256, wx[4] = fx,
* wy[b] likewise with fy.

Each axis' weights add up to 1024, so the lit sum L = sum of wx[a] wy[b] over
the lit texels lies in 0 to 2^20 (21 bits). This is a 4 by 4
percentage-closer result with bilinear weights at the edges. The factor is

   factor = min(255, floor((255 L + 2^19) / 2^20)),

an 8-bit unorm value in which 255 is fully lit.

Compositor
~~~~~~~~~~

For each channel, with the input colour in (10 bit) and the channel's
AMBIENT value amb (10 bit):

* gain = amb + floor((1023 - amb) x factor / 255), from 0 to 1023,
* out = min(1023, floor((in x gain + 511) / 1023)).

The divisions by constants are made without a divider. floor(x / 255)
equals (x x 263,173) >> 26 for every x up to 260,865, and floor(y / 1023)
equals (y x 1,049,602) >> 30 for every y up to 1,047,040, which covers every
operand here. Because 1023 is odd, the output rounding never meets a tie.

Worked example
~~~~~~~~~~~~~~

Take the third pixel (column 2) of the second row of a frame, with depth
0x0263 (611, 2.387 m), colour R 800, G 512, B 100, and this configuration:

========  ========  ========  ========  ========
Coord     START     DX        DY        OFFSET
========  ========  ========  ========  ========
u         0x200000  0x000800  0x001000  0x00E100
v         0x100000  0x000400  0x000C00  0x007100
z         0x0C0000  0         0         0x0055F0
========  ========  ========  ========  ========

WINDOW is (120, 60), BIAS is -64 and AMBIENT is (300, 256, 200). For u,
START is 32 texels per metre and OFFSET is 225 texels.

The first row's last pixel had TLAST, so the first pixel of the second row
has term = START + DY, and two DX steps follow. For u the term is
0x200000 + 0x001000 + 2 x 0x000800 = 0x202000 (2,105,344). Then
P = 2,105,344 x 611 = 1,286,365,184, and P / 2^16 = 19,628.375 truncates to
Q = 19,628. Adding OFFSET (57,600) gives S_u = 77,228, in range, so tx = 301
and fx = 172. For v the term is 0x101400 (1,053,696), Q = 9,823 (from
9,823.73) and S_v = 38,751, so ty = 151 and fy = 95. For z, Q = 7,332 and
z = 29,332.

Then tx0 = 299 and ty0 = 149, so the base quad is (149, 74) with ox = oy = 1.
All nine quads lie inside the window (offsets 29 to 31 and 14 to 16).

============  ======  =======
Quad          Bank    Address
============  ======  =======
(149, 74)     1       85
(150, 74)     2       85
(151, 74)     3       85
(149, 75)     5       85
(150, 75)     6       85
(151, 75)     7       85
(149, 76)     1       101
(150, 76)     2       101
(151, 76)     3       101
============  ======  =======

Banks 1, 2 and 3 are read twice and banks 5, 6 and 7 once, as for every
pixel. Quad (149, 74), for example, is in bank 1 + 4 x 0 at address
(21 div 4) + 16 (10 div 2) = 85, since 149 mod 64 = 21 and 74 mod 32 = 10.

The footprint covers map texels x = 299 to 303 and y = 149 to 153. Say an
occluder covers map columns 300 and below, where the map holds 20,000, and
the map holds 65,535 elsewhere. The compare value is c = 29,332 - 64 =
29,268, so footprint columns a = 0 and 1 are in shadow and a = 2, 3 and 4 are
lit, in every row. The lit sum is L = (256 + 256 + 172) x 1024 = 700,416, and

   factor = floor((255 x 700,416 + 524,288) / 1,048,576)
          = floor(179,130,368 / 1,048,576) = floor(170.83) = 170.

For red, gain = 300 + floor(723 x 170 / 255) = 300 + floor(122,910 / 255)
= 300 + 482 = 782, and out = floor((800 x 782 + 511) / 1023) =
floor(626,111 / 1023) = 612. Green and blue follow the same way.

=======  =====  =======  =====  =====
Channel  In     AMBIENT  Gain   Out
=======  =====  =======  =====  =====
R        800    300      782    612
G        512    256      767    384
B        100    200      748    73
=======  =====  =======  =====  =====


Throughput
----------

Every pixel reads three banks twice, and a single-port bank serves one quad a
cycle, so one pixel per two cycles (450 Mpixel/s) is the ceiling. That is
also the input rate, so without fills the banks must be kept busy every
cycle.

A slot lives three cycles. The pixel enters at the start of cycle 0. Its
once-read banks and the first reads of its twice-read banks are granted in
cycle 0, and the second reads in cycle 1. The data of cycle 1's reads arrive
in cycle 2, when the filter input register takes the whole footprint, the
slot is freed and the next pixel enters it. A pixel that arrives two cycles
later uses the banks in cycles 2 and 3, so two slots already carry the full
rate without fills (review R1). Before that fix the grant went through a
register and the data through another one, a slot lived five cycles, and
depth 2 reached only 80%.

A fill beat takes one cycle on each of two banks. In the worst case both are
banks that every pixel in flight reads twice. Each of those banks then has
seven free cycles in every eight, enough for 3.5 pixels, so the rate falls to
7/8 of full rate (87.5%) at any depth, two and a half points above the 85%
goal. An earlier estimate of 8/9 counted the fill's cycle once for both
banks. The fill can wait at most four cycles before it goes ahead of the
oldest slot, and in practice waits at most three, because the oldest slot
leaves each bank free at least every third cycle. The testbench's
``fill_double_banks`` run puts every fill write on such banks and measured
87.3% at depths 2 and 5 (the difference is the measuring window).

Throughput is measured by the testbench over exactly 4,000 cycles, starting
at an output pixel once the pipeline has filled, as a percentage of 2,000
pixels. Pixels are offered continuously and ``pix_out_tready`` is held high.

=========  ==============================  ======  ==========================
Run        Fills                           Goal    Figure
=========  ==============================  ======  ==========================
workload   one beat every eighth cycle     85.0%   ``fill_throughput_pct``
sustained  none                            99.9%   ``nofill_throughput_pct``
=========  ==============================  ======  ==========================

Gather depth
~~~~~~~~~~~~

``GATHER_DEPTH`` (2 to 6) is a parameter of the top. The trial synthesis
counted 37,159, 39,689, 46,358, 49,976 and 55,021 cells at depths 2 to 6, so
the depth is set to 5, nearest the planned 50,000 cells. Both throughput
goals hold at depths 2 and 5. A slot costs about 3,600 cells and 440 um2,
more than the planned 1,600 cells, because each stored bit has its own row
select. A larger depth widens the outline, and the centre of the floorplan
takes the extra width.


Configuration sets
------------------

The configuration exists in three forms:

* the held set, the APB registers on ``pclk``,
* the staged set, a copy on ``clk`` captured by the APPLY handshake,
* the active copies, one for each unit that uses the configuration.

Writing CTRL.APPLY raises a request on ``pclk``. The request passes a two-flop
synchronizer into ``clk``. When the core is out of reset, does not see the APB
reset and holds no staged set, it copies the held registers (354 bits, clock
gated) into the staged set and raises its acknowledge. The acknowledge passes
a synchronizer back to ``pclk``, which drops the request, and the core then
drops the acknowledge. While the request is up, writes to the registers end
with PSLVERR, so the data being copied never change. The held set crosses
between the clocks unsynchronized, qualified by the synchronized request.
Status returns to ``pclk`` as single-bit synchronized flags only.

The staged set has three states on ``clk``:

=======  ===============================================  =================
State    Meaning                                           Left when
=======  ===============================================  =================
EMPTY    no staged set                                     a capture
STAGED   captured, waiting for a frame start               the pixel input
                                                           accepts a TUSER
                                                           pixel
TAKEN    taken by a frame whose first pixel is still      that pixel leaves
         inside the block                                  the compositor
=======  ===============================================  =================

The pixel input marks the TUSER pixel that takes the staged set with a switch
flag, and the flag travels with the pixel through every unit. The units reach
that pixel at different times, so each keeps its own active copy of its
fields and loads it from the staged set when the flagged pixel passes
(review R2):

* the coordinate unit, the u, v and z terms,
* the footprint stage, the window origin and BIAS,
* the compositor, AMBIENT.

The flagged pixel itself uses the new set everywhere, and no frame mixes two
sets. No new capture is made until the state is EMPTY again, so a second
APPLY waits until the first set's TUSER pixel has left the compositor.


Resets
------

Both resets are asserted asynchronously by the SoC, pass an ``sr_sync`` in
their own domain and then act synchronously. ``presetn`` also passes a second
``sr_sync`` on ``clk`` (``u_apb_rst_core_sync``), the core's copy of the APB
reset, which only holds off the capture of an APPLY request. No flip-flop has
an asynchronous reset. In each domain the synchronizer's output is the port
reset (``rst_port``, ``rst_apb_port``) and a copy one flop later is the logic
reset (``rst_core``, ``rst_apb``). The port ready registers clear on either of
them, so a port is already closed when the logic behind it first sees its
reset, and it opens only after that logic has left reset. Everything else
clears on the logic reset.

``rst_n`` alone clears the pixel pipeline, the scheduler, the fill register,
the delay memory pointers, the staged and active sets, the staged state and
the acknowledge. The banks and the delay memory keep their contents, which
are undefined after power-up. The ISP pipe passes data throughout.

``presetn`` alone clears the request at edge 4 after the pin falls and the
held registers at edge 5, one ``pclk`` edge (10 ns) apart (review R6), and
holds ``apb_pready`` low, so an access waits until the reset ends. The core
keeps its active and staged sets. It takes no request while its copy of
``presetn`` is low and for four ``clk`` edges after that copy rises
(``apb_reset_seen`` into ``sr_cfg_cdc``). It therefore never captures
registers that are being cleared, and it drops a request that waits when
``presetn`` falls. A flag (``apb_reset_pending``) also holds the capture off
from a scan shift until the core's copy shows ``presetn`` low. The
synchronizer and the flag are plain flops outside the scan chains (section
*Test and clock gating*). At power-up the flag comes up in any state, but
both resets are asserted together, so the core sees ``presetn`` low before it
leaves reset. A request that comes out of power-up or scan high is therefore
never captured (interface document, section *Resets*).

The hold-off is long enough with ``presetn`` at its minimum of four ``pclk``
cycles and every path at its bound of one ``clk`` period. Counted in ``clk``
edges after ``presetn`` rises, the APB side clears the request at the latest
one ``clk`` period after the rise, and the request reaches the core's request
synchronizer one period later, by edge 3. The synchronizer shows it low from
edge 4, or from edge 5 when its first stage misses the change. The core takes
requests again at edge 7, so at least one edge is left to spare.

When both resets overlap, each does what it does alone, in either order. Both
clocks must run during either reset, because each reset's effect on the
handshake is seen through the other domain's synchronizers. The port
behaviour edge by edge and the minimum length of each reset, with its
derivation, are given in the interface document, section *Resets*.


Clocks and timing
-----------------

=================  =========================================================
Item               Target
=================  =========================================================
``clk``            900 MHz (1,111 ps), setup at SS 0.63 V 100 C, hold at FF
``pclk``           100 MHz (10 ns), asynchronous to ``clk``
Uncertainty        33 ps setup, 8 ps hold, both clocks
OCV                5% early and late on cells and nets
SRAM derate        10% on the typical-only SRAM views
Modes              ``func``, and ``shift`` with both clocks at 200 MHz
Vt                 LVT, with SLVT on at most 32% of cells
=================  =========================================================

Stage budget
~~~~~~~~~~~~

A register-to-register stage has about 920 ps of logic and wire at SS. The
flip-flop and skew figures are estimates until the first placed timing run.

===============================================  ========
Item                                             ps
===============================================  ========
clock period                                     1,111
setup uncertainty                                -33
clock skew                                       -30
clock-to-Q and setup of a flip-flop at SS        -75
5% OCV on the path                               -50
logic and wire                                   about 920
===============================================  ========

The SRAMs have a typical-only view. It gives the read data
218 ps after the clock, 240 ps with the 10% derate, and asks for 50 ps of
setup and 50 ps of hold on the inputs at every corner. A bank read stage
therefore leaves about 680 ps for the crossbar and the row select. All
figures that rest on these views are estimates.

Port budgets
~~~~~~~~~~~~

Each interface has an external delay on both its inputs and its outputs, and
the block keeps what is left after the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - Interface
     - External (ps)
     - Left in block (ps)
     - Plan
   * - ``pix_in_*``
     - 445
     - 633
     - registered at the west edge, tready from a register
   * - ``pix_out_*``
     - 500
     - 578
     - output register at the east edge
   * - ``fill_*``
     - 610
     - 468
     - beat register under the bank cluster, tready from a register
   * - ``isp_in_*``, ``isp_out_*``
     - 555
     - 523
     - stage 1 within 20 um of the south pins, stage 2 within 20 um of the
       north pins
   * - ``apb_*``
     - 4,000
     - 5,967
     - at the west edge

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives
5 fF. The requirements give the scan ports no budget, so we give them 40% of
their clock's period outside the block in both modes, which is 2,000 ps in
shift.

Clock crossings and exceptions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The paths between ``clk`` and ``pclk`` are the request and acknowledge, the
status flags, and the held set. Each single-bit crossing passes an
``sr_sync``. The held set is sampled on ``clk`` only while the synchronized
request is up. Every crossing path, in either direction, is bounded by a
``set_max_delay`` of one ``clk`` period with clock latency ignored, and has no
hold check. The minimum ``rst_n`` length counts that bound on the
acknowledge's path (interface document, section *Resets*). For the held set
the bound is well inside its margins.
The set is stable at least two ``pclk`` cycles before the request rises, and
it changes at the earliest one ``pclk`` cycle after the request falls, while
the core sees the request fall within three ``clk`` cycles.

The only timing exceptions are these crossings, the reset inputs into their
synchronizers, and the case analysis on ``scan_en`` by mode. Both reset
inputs are bounded to one ``clk`` period, because ``rst_n`` enters the core's
synchronizer and ``presetn`` reaches two, the APB side's and the core's copy.
The scheduler loop and the ISP stages carry none.

Test and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every flip-flop but three is a scan flop. The core's synchronizer on
``presetn`` (two flops) and its scan flag (``apb_reset_pending``) stay plain
flops outside the chains, so that they follow ``presetn`` and ``scan_en``
through a shift. There are 16 chains, 15 on ``clk`` and one on ``pclk``, each
within one clock domain, so no lockup latches are needed. The chains are
stitched after global placement, and no chain ends on a synchronizer's first
stage. Flops behind one clock gate are kept together in a chain, and both the
groups and the flops within a group follow a serpentine path over the core, so
that a scan link rarely joins a gated and a free register. Such a link crosses
the skew between two branches of the tree and needs hold buffers.

Clock gates sit on every register group of 16 bits or more with one load
enable, such as the gather slots, the configuration sets and the filter
stages. Each is an ``ICGx1_ASAP7_75t_L`` inside ``sr_clock_gate``, with its
test enable on ``scan_en``.

In ``func`` mode ``scan_en`` is held at 0 by case analysis. In ``shift`` mode
both clocks run at 200 MHz and the constant 1 is held on the scan flops'
scan-enable pins, not on the port and not on the clock gates' test enables.
OpenSTA passes no edge through an ASAP7 clock gate whose test enable is held
at 1, so holding it there would leave every gated scan flop unclocked and its
shift hold unchecked. The flow's own constraints leave ``scan_en`` free, so
that placement and repair see the gated registers in both uses of the clock
(review R7).

The ``clk`` tree enters on the west edge and is routed on M4 to M7 with the
default width and spacing. The SRAM clock pins join the register tree.


Floorplan
---------

The logic is estimated at about 7,000 um2 (50,000 cells, of which about
8,300 are scan flops). The macros take 8 x 16.72 x 42.00 + 6.08 x 11.20 =
5,686 um2. At 53% starting utilization the core is

   (7,000 + 5,686) / 0.53 = 23,940 um2, about 24,000 um2,

and at 1.6:1 with the wide side horizontal it is sqrt(1.6 x 24,000) = 196 um
wide and 122 um high. The first synthesis corrected these figures. Its scan
netlist held 7,327 um2 of cells, which at 53% and 1.6:1 gives a core of
198.18 x 123.93 um, and this outline was fixed at RTL freeze. The die adds
eight rows (2.16 um) on every side for the pins and end caps, so it is
202.50 x 128.25 um (25,970.6 um2). The floorplan script takes these figures
as given, so a later RTL change cannot move the outline.

The data flow runs west to east, and the ISP bus crosses south to north.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Region
     - x from the west core edge (um)
     - Contents
   * - West band
     - 0 to 28.55
     - APB, configuration, pixel input, coordinate unit, footprint
   * - ISP corridor
     - 28.55 to 55.06
     - stage 1 along the south edge, stage 2 along the north edge, 272
       vertical wires on M5 and M7
   * - West bank quad
     - 55.06 to 98.50
     - banks 0 and 4 (MY), 1 and 5 (R0), 10 um pin channel
   * - Centre
     - 98.50 to 129.25
     - scheduler, fill arbitration, gather window, filter input
   * - East bank quad
     - 129.25 to 172.69
     - banks 2 and 6 (MY), 3 and 7 (R0), 10 um pin channel
   * - East band
     - 172.69 to 198.18
     - filter, compositor, delay memory (R0), pixel output

Each bank quad is two 16.72 um banks and a 10 um channel, 43.44 um in all
(review R10). The ``fakeram`` pins lie on one edge, the west edge in R0, so
the left bank of each quad is mirrored (MY) and the right one is not, and both
face the channel. In each bank column the parity-0 bank sits at y 17 to 59
and the parity-1 bank at 63 to 105. The bands above and below the cluster
carry the fill path (south) and spill from the filter. The floorplan script
derives every position from the LEF sizes rather than from these figures.

A footprint always spans both quads, so the gather window belongs in the
centre, while a fill beat always lands in one quad. The ISP corridor lies
outside the bank cluster so that its wires do not take the crossbar's tracks.
The centre holds the five slots, and at a larger ``GATHER_DEPTH`` it takes
the extra width.

==========  ==================================================================
Edge        Pins
==========  ==================================================================
West        ``pix_in_*`` at mid-height, ``apb_*``, ``scan_*``, ``clk``,
            ``rst_n``, ``pclk``, ``presetn``
East        ``pix_out_*``
South       ``isp_in_*`` inside the ISP corridor, ``fill_*`` under the bank
            cluster
North       ``isp_out_*`` inside the ISP corridor
==========  ==================================================================

The south and north pins are spread evenly over their spans, alternately on
M5 and M7, and each ``isp_out`` bit stands directly above the ``isp_in`` bit
of the same index, so the bus crosses the block straight. The ISP pins are
0.097 um apart and the fill pins 0.84 um. Packed one track apart, as the pin
placer left them, they gave the worst routing hot spots of the first full
layout (run record 06).

Signals route on M1 to M7. The power grid uses M1 and M2 rails, straps on M5,
M6 and M7, and M8 and M9 for power alone, with the block's supply pins on M9.
The M5 straps cross the banks to reach their M4 supply pins. The static IR
drop limit is 3% per rail, with 2.0 mW assumed for each ``fakeram_256x64``
and 0.6 mW for the ``fakeram_32x46``.
