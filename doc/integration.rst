Spicebush-SRC integration notes
===============================

Spicebush-SRC is delivered as a flat hard block for ASAP7. The SoC carries
two instances, one per eye, built from the same views. Each instance has its
own pixel streams, fill stream, APB port and scan ports, and each passes one
ISP frame bus through from its south edge to its north edge.


Hand-off views
--------------

Every view is built from the routed database by the project's Makefile.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - full layout, with the SRAM macros as placed instances of the kit's
       ``fakeram_256x64`` and ``fakeram_32x46``
   * - LEF
     - abstract with the outline, the pins on their planned edges, routing
       obstructions over the block, and the VDD and VSS pins on M9
   * - Liberty
     - timing model of the block at the SS and the FF corner, functional
       mode
   * - Netlist
     - Verilog after scan stitching and the final ECO, with the chain list
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - one file for each mode, ``func`` and ``shift``

The Liberty views and every figure that involves the SRAMs rest on the SRAMs'
typical-only view with a 10% derate, so they are estimates. Until the block
signs off, the views come from the best routed database, and the project's
README says so.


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

Both resets are synchronized inside the block, so the SoC can drive them
from any source. Both clocks must run during either reset, and each reset
must be held for at least its minimum length (interface document, section
*Resets*).


ISP bus
-------

The ISP's 272-bit frame bus (``isp_in_data``, ``isp_in_side``) enters on the
south edge inside the ISP corridor and leaves on the north edge
(``isp_out_data``, ``isp_out_side``). Inside the block it passes exactly two
register stages on ``clk``, so the ISP side sees two ``clk`` cycles of
latency through each instance. The stages have no enable and no reset, so the
bus is never held by either of the block's resets. The first stage sits
within 20 um of the south pins and the second within 20 um of the north
pins, which leaves the ISP ports the budget given in the specification,
section *Port budgets*. During scan shift both stages are part of the
``clk`` chains and the bus outputs carry shift data.


Scan
----

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Pin
     - Connection
   * - ``scan_en``
     - shift enable from the test controller, 0 in functional operation
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - chains 0 to 14, shifted on ``clk``
   * - ``scan_in[15]``, ``scan_out[15]``
     - chain 15, shifted on ``pclk``

Both clocks run at 200 MHz in shift. Each chain stays within one clock
domain, so the block needs no lockup latches, and the test controller must
shift each chain on its own clock. The chain list delivered with the netlist
gives every chain's clock, length and flop order. The scan flops drive the
chain from their inverted output, so the data are inverted at every flop, and
a chain of odd length delivers the inverse of what was shifted in.


Power
-----

The block's VDD and VSS pins are vertical M9 straps, 1.6 um wide on a
21.6 um pitch per rail. Inside the block signals use M1 to M7, and M8 and M9
carry the power grid alone, so no SoC signal may cross the block. The
block's static IR drop is held to 3% per rail with 2.0 mW assumed for each
``fakeram_256x64`` and 0.6 mW for the ``fakeram_32x46``. It is computed with
the SoC grid feeding each rail at eight points only, not along the whole
straps:

======  ==============================  ===========
Rail    x of the strap (um)             y (um)
======  ==============================  ===========
VDD     28.16, 71.36, 114.56, 157.76    32 and 96
VSS     47.36, 90.56, 133.76, 176.96    32 and 96
======  ==============================  ===========

An SoC grid that connects at fewer points, or farther apart, must be
checked again. The drops of the SoC grid and of the block add up, so the
SoC's own IR-drop limit must be shared out between the levels, and the grid
that feeds the M9 pins must be budgeted for what is left after the block's
share.


Port timing
-----------

The external delays that the SoC must meet at every interface are given in
the specification, section *Port budgets*. They assume a
``BUFx2_ASAP7_75t_R`` driving every input and 5 fF on every output. Every
stream ready and every APB output comes from a register inside the block, and
every stream input is registered near its pins. The crossings between
``clk`` and ``pclk`` are internal, so the SoC needs no crossing constraint of
its own for this block.


Software
--------

After power-up or a core reset, software writes the configuration registers,
writes CTRL.APPLY, and fills every quad of the window that the first frame
reads before that frame starts. The banks hold undefined data after power-up
and keep their contents through both resets. The ordering rules for fills,
APPLY and resets are given in the interface document, section *Requests that
meet*.
