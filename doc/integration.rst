Spicebush-SRC integration notes
===============================

Spicebush-SRC is delivered as a flat hard block for ASAP7. The SoC carries
two instances, one per eye, built from the same views. Each instance has its
own pixel streams, fill stream, APB port and scan ports, and each passes one
ISP frame bus through from its south edge to its north edge.

Every figure below that comes from the layout was measured on the release
run R9 of release 1.0.1 (``make signoff`` from a clean clone, commit
``22ef165``) and its sign-off run S9, which gives SIGNOFF PASS, unless a run
is named. Its thinnest margin is hold at FF, met by 5.8 ps on a path between
two registers; the SRAM input pins keep at least 8.8 ps, where the SRAM's
hold constraint comes from its typical-only view (see Estimates).


Hand-off views
--------------

``make views`` writes every view into ``build/views/`` from the final
database, and ``make signoff`` runs it first. ``make write-views`` writes them
from the final database as it stands, without bringing the layout up to date.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - File
     - Contents
   * - GDS
     - ``spicebush_src.gds``
     - full layout, streamed with the kit's LEF and DEF layer map (M1 to M9
       on 19/0 to 90/0, pins on datatype 251). The SRAMs are empty cells
       ``fakeram_256x64`` and ``fakeram_32x46``, because the kit has no
       layout for them.
   * - LEF
     - ``spicebush_src.lef``
     - abstract of 202.50 x 128.25 um with every signal pin on its edge and
       layer (see `Port timing`_), VDD and VSS on M9, and obstructions on M1
       to M9 over the whole block
   * - Liberty
     - ``spicebush_src_func_ss.lib``, ``spicebush_src_func_ff.lib``,
       ``spicebush_src_shift_ss.lib``, ``spicebush_src_shift_ff.lib``
     - timing model of each mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - Netlist
     - ``spicebush_src.v``, ``spicebush_src_chains.txt``
     - Verilog of the final database with the scan chains, without fill and
       taps, and the chain list traced in it
   * - SPEF
     - ``spicebush_src.spef``
     - parasitics of the routed block. The kit has one set of extraction
       rules, so this one file serves SS and FF.
   * - SDC
     - ``constraints/func.sdc``, ``constraints/shift.sdc``,
       ``constraints/common.sdc``
     - the sign-off constraints of each mode, as committed
   * - Clock report
     - ``spicebush_src_MODE_CORNER.clocks.rpt``
     - insertion delay and skew of each clock, from the session that wrote
       the Liberty

Each Liberty model is written in a session that loads only its own corner,
because with both corners loaded the FF model got the SS clock-to-output. The
model is written from the mode's SDC without ``set_driving_cell``, which
the model would otherwise count into every arc, so the SoC's own drivers are
timed at the top. The models carry the clock trees as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk`` and
``pclk``. VDD and VSS appear in them as input pins without arcs, and so do
the reserved port bits. ``scan_en`` has arcs only in the shift
models, because the functional mode holds it at 0. ``common.sdc`` sources
the sign-off tool's ``/opt/signoff/sdc.tcl``, which sets each port delay
against the register nearest the mean clock arrival.

Estimates
~~~~~~~~~

The SRAMs have a typical-only view, which the constraints derate by 10%.
In the functional models no port arc passes through an SRAM, because every
port reaches a register first. The model sessions on R2, R4, R8 and R9 found no path from
an input through an SRAM's data pins, and none from an SRAM's outputs to an
output. In the shift models, ``scan_en`` reaches the chip enable of every
SRAM, which it holds low during shift, so its setup and hold arcs rest on
the SRAM views and are estimates. So are the block's own timing of the paths
into and out of the banks and the delay memory (the bank read stage, the
scheduler loop's bank pins and the SRAMs' hold checks) and the SRAM power in
every power figure. In S9 the worst of these checks at FF is
``u_sched.u_fill.beat_data[74]`` to ``u_bank3.u_ram/wd_in[10]`` at
+8.8 ps (in release 1.0, S7 on R8, ``u_sched.pending[3]`` to
``u_bank1.u_ram/ce_in`` at +0.094 ps), so that margin is an estimate too
and must be checked against the real SRAM's fast view. The GDS holds no
SRAM layout at all. The views come from R9's final database.


Port timing
-----------

The SoC's share of each interface is the external delay of the
specification, section *Port budgets*, on both the inputs and the outputs.
It assumes a ``BUFx2_ASAP7_75t_R`` driving every input and 5 fF on every
output. Positions are in die coordinates. The pins of a group on the west or
east edge lie anywhere within its range.

.. list-table::
   :header-rows: 1
   :widths: 24 22 14 10 30

   * - Ports
     - Edge and position (um)
     - Layer
     - Clock
     - External delay (ps)
   * - ``pix_in_*``
     - west, y 56.1 to 72.1
     - M4
     - ``clk``
     - 445
   * - ``pix_out_*``
     - east, y 54.1 to 74.1
     - M4
     - ``clk``
     - 500
   * - ``fill_*``
     - south, x 57.22 to 174.85, evenly spaced
     - M5 and M7 in turn
     - ``clk``
     - 610
   * - ``isp_in_data``, ``isp_in_side``
     - south, x 30.71 to 57.22, evenly spaced
     - M5 and M7 in turn
     - ``clk``
     - 555
   * - ``isp_out_data``, ``isp_out_side``
     - north, each bit above the same bit of ``isp_in_*``
     - as that bit
     - ``clk``
     - 555
   * - ``apb_*``
     - west, y 2.2 to 54.1
     - M4
     - ``pclk``
     - 4,000
   * - ``pclk``, ``presetn``
     - west, y 2.2 to 54.1
     - M4
     -
     - ``presetn`` bounded to one ``pclk`` period
   * - ``clk``, ``rst_n``
     - west, y 74.1 to 126.1
     - M4
     -
     - ``rst_n`` bounded to one ``clk`` period
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - west, y 74.1 to 126.1
     - M4
     - ``clk``
     - 40% of the period, 444 in ``func``, 2,000 in ``shift``
   * - ``scan_in[15]``, ``scan_out[15]``
     - west, y 74.1 to 126.1
     - M4
     - ``pclk``
     - 40% of the period, 4,000 in ``func``, 2,000 in ``shift``
   * - ``scan_en``
     - west, y 74.1 to 126.1
     - M4
     - ``clk``
     - 2,000 in ``shift``, held at 0 in ``func``

R4's views carry the pin placement in the table.

The port delays count from the mean clock arrival at the block's registers,
not from the ``clk`` pin, so the SoC's registers on these interfaces must be
clocked at about the time that the block's registers are, which is the
block's mean insertion delay after the ``clk`` pin (see `Clocks and
resets`_). Every stream ready and every APB output comes from a register
inside the block, and every stream input is registered near its pins. The
crossings between ``clk`` and ``pclk`` are internal, so the SoC needs no
crossing constraint of its own for this block.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Pin
     - Connection
   * - ``clk``
     - core clock, 900 MHz, enters on the west edge. The ISP frame bus must
       be launched and captured on this clock.
   * - ``pclk``
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - core reset, active low, asserted and released at any time
   * - ``presetn``
     - APB reset, active low, asserted and released at any time

The insertion delays below are the latency of the rising edge from the clock
pin to the flops' clock pins, taken midway between the early and the late
arrival so that the 5% derate counts once. The skew is the spread of those
latencies. They were measured by ``flow/timing_model.tcl`` on R9's final
database and its extracted parasitics, in the functional mode (the shift
mode gives the same figures).

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 28 12 28

   * - Clock
     - Corner
     - Flops
     - Insertion min / mean / max (ps)
     - Skew (ps)
     - Liberty tree arcs, min / max (ps)
   * - ``clk``
     - SS
     - 8,959
     - 330.7 / 384.5 / 449.5
     - 118.8
     - 324.6 / 492.7
   * - ``clk``
     - FF
     - 8,959
     - 202.5 / 235.2 / 282.5
     - 79.9
     - 199.4 / 301.2
   * - ``pclk``
     - SS
     - 397
     - 153.8 / 157.7 / 167.2
     - 13.4
     - 149.3 / 198.2
   * - ``pclk``
     - FF
     - 397
     - 92.7 / 95.6 / 102.9
     - 10.2
     - 90.6 / 107.7

The nine SRAM clock pins sit on the ``clk`` register tree at 400.6 to
426.5 ps at SS and 241.0 to 260.0 ps at FF. The latest flops are those of
the gather slots behind their clock gates. The SoC's tree must therefore
reach each instance's ``clk`` pin about 380 ps (SS) before it reaches the
SoC's own registers on the block's ports. The Liberty's tree arcs give the
top's timing the same figure.

Both resets are synchronized inside the block, so the SoC can drive them
from any source. Both clocks must run during either reset. The block's
ports follow each reset as below, in edges of the reset's own clock, where
edge 1 is the first edge that samples the pin's new level. The interface
document, section *Resets*, gives the derivation of the lengths and the
behaviour edge by edge.

.. list-table::
   :header-rows: 1
   :widths: 16 20 32 32

   * - Reset
     - Minimum low time
     - After the pin falls
     - After the pin rises
   * - ``rst_n``
     - 32 ``clk`` cycles (35.6 ns)
     - edge 3: ``pix_in_tready`` and ``fill_tready`` low. Edge 4: core
       cleared, ``pix_out_tvalid`` low.
     - edge 4: ``fill_tready`` high. Edge 5: ``pix_in_tready`` high,
       earliest fill transfer. Edge 6: earliest pixel transfer.
   * - ``presetn``
     - 4 ``pclk`` cycles (40 ns)
     - edge 3: ``apb_pready`` low. Edge 4: APPLY request cleared. Edge 5:
       configuration registers cleared.
     - edge 5: ``apb_pready`` high. Edge 6: earliest transfer.

At power-up both resets are asserted with both clocks running and held for
their minimum lengths, and they may be released in either order. Software
then configures the block as in `Software`_. After a core reset alone the
APB side keeps its registers and STATUS.CORE_RESET reads 1 until the core is
out of reset. A staged set is lost with the core reset, so software must
write CTRL.APPLY again once CORE_RESET reads 0. After an APB reset alone the
registers read 0 and the core keeps processing with its active set. The ISP
bus passes throughout either reset.


ISP bus
-------

The ISP's 272-bit frame bus (``isp_in_data``, ``isp_in_side``) enters on the
south edge and leaves on the north edge (``isp_out_data``, ``isp_out_side``)
inside the ISP corridor, which lies west of the bank cluster at die x 30.71
to 57.22 um. The 272 pins of each edge are spread evenly over the corridor,
about 0.1 um apart, data bits first from the west and the sideband last, on
M5 and M7 in turn. Each output bit lies directly above its input bit on the
same layer, so the SoC routes the bus to and from the block on the same
tracks.

Inside the block the bus passes exactly two register stages on ``clk``, so
the ISP side sees two ``clk`` cycles of latency through each instance. The
stages have no enable and no reset, so the bus is never held by either of
the block's resets, and their contents are undefined for the first two
cycles after power-up. Stage 1 sits within 20 um of the south pins and stage
2 within 20 um of the north pins, which leaves each side the 523 ps that the
specification gives it inside the block. On R9's final database (as on R8's) every
stage-1 flop lies within 11.1 um of the south edge and every stage-2 flop
within 13.5 um of the north edge (to the far side of the cell). During scan shift both stages are part of the
``clk`` chains and the bus outputs carry shift data.


Scan
----

``scan_en`` is 0 in functional operation. When it is 1, every clock gate
passes the clock, the SRAMs are disabled, and the flops form the 16 chains
below. Each chain stays within one clock domain, so the block needs no
lockup latches, and the test controller must shift each chain on its own
clock. The scan flops drive the chain from their inverted output, so the
data are inverted at every flop, and a chain of odd length delivers the
inverse of what was shifted in. The lengths are those of R9's final netlist
(R4's, R5's and R8's had the same),
traced from each ``scan_in`` port in ``spicebush_src_chains.txt``, which also
gives every chain's flop order.

.. list-table::
   :header-rows: 1
   :widths: 22 26 12 14 26

   * - Chains
     - Ports
     - Clock
     - Flops each
     - ``scan_out`` against ``scan_in``
   * - 3, 7, 11 and 14
     - ``scan_in[n]``, ``scan_out[n]``
     - ``clk``
     - 598
     - same data
   * - the other 11 of 0 to 14
     - ``scan_in[n]``, ``scan_out[n]``
     - ``clk``
     - 597
     - inverted
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 397
     - inverted

The ``shift`` mode's SDC runs both clocks at 200 MHz (5,000 ps) with the
same uncertainty as in ``func``. The scan ports and ``scan_en`` have 40% of
the period outside the block (2,000 ps), with ``scan_en`` timed from
``clk``. The constant 1 is held on the scan flops' scan-enable pins, not on
the ``scan_en`` port, so the clock gates' test enables are timed from
``scan_en``. The functional ports keep their functional external delays in
shift mode, and the crossings between the clocks are bounded as in
``func``. After scan the state is arbitrary, so both resets must be applied
before functional operation.


Two instances
-------------

Both instances are built from the same views and placed in R0, the
orientation of the LEF. That keeps every port group on the edge that the
requirements give it: pixel input and APB west, pixel output east, ISP input
and fills south, ISP output north. A rotated instance would also put the M4
pins of the west and east edges across their layer's direction, and a
mirrored one would swap two edges and move the ISP corridor. Each instance
obstructs M1 to M9 over its whole area, so no SoC route may cross it, and
the ISP bus passes an instance only through its pins and registers.

The two instances may share the SoC's ``clk`` and ``pclk``, and their resets
may come from one source, provided that each instance sees its reset for
the minimum length. Both instances have the same insertion delay, so the
SoC's tree gives both ``clk`` pins the same latency (see `Clocks and
resets`_). Joining a chain of one instance to a chain of the other, or to the
SoC's own flops, crosses two clock trees and needs a lockup latch or a hold
check at the top. For flat timing at the top, the netlist and the SPEF are
read once for each instance, with ``read_spef -path`` naming the instance.


Power
-----

The block's VDD and VSS pins are vertical M9 straps, 1.6 um wide on a
21.6 um pitch per rail, each VSS strap 2.4 um west of its VDD strap. Inside
the block signals use M1 to M7, and M8 and M9 carry the power grid alone, so
no SoC signal may cross the block. The block's static IR drop is held to 3%
per rail with 2.0 mW assumed for each ``fakeram_256x64`` and 0.6 mW for the
``fakeram_32x46``. Sign-off adds these figures to the SRAMs' own Liberty
power, so in the workload of run S1 each bank draws about 4.6 mW and the
delay memory about 3.2 mW.

The drop is computed with the SoC's bumps as ideal supplies. We assume that
the SoC feeds each rail from a regular array of 16 um square pads on a
43.2 um pitch in both directions, over the whole outline. That pitch is two
pin pitches, so every pad lies over one M9 strap of its own rail. The VSS
array is offset from the VDD array by 19.2 um in x and 21.6 um in y. A pad's
current enters its strap at ten points, 1.6 um apart along the 16 um that
the pad covers, because a single point per bump overstates the drop in the
thin M9. The block's M8 straps lie on a 10.8 um pitch per rail, so a pad
anywhere along a strap covers an M8 crossing of its rail. The pad centres
are:

======  ======================================  ==================
Rail    x of the pad columns (um)               y of the rows (um)
======  ======================================  ==================
VDD     6.56, 49.76, 92.96, 136.16, 179.36      10.8, 54.0, 97.2
VSS     25.76, 68.96, 112.16, 155.36, 198.56    32.4, 75.6, 118.8
======  ======================================  ==================

The pitch and the pad size are the block's assumptions and must be confirmed
by the SoC. An SoC with a coarser pitch, smaller pads or pads that miss the
straps must be checked again with its own bump positions. The drops of the
SoC grid and of the block add up, so the SoC's own IR-drop limit must be
shared out between the levels, and the bumps and package that feed the M9
pins must be budgeted for what is left after the block's share.

With this model, S9 reads a worst static drop of 1.75% (12.3 mV) on VDD and
1.59% (11.1 mV) on VSS, both at the delay memory near (185.9, 64.0) um. The
power on the bench's ``workload`` run at TT is 53.8 mW: 40.2 mW in the
SRAMs, 3.4 mW in the clock tree and 1.3 mW of leakage.


Software
--------

After power-up or a core reset, software writes the configuration registers,
writes CTRL.APPLY, and fills every quad of the window that the first frame
reads before that frame starts. The banks hold undefined data after power-up
and keep their contents through both resets. The ordering rules for fills,
APPLY and resets are given in the interface document, section *Requests that
meet*.
