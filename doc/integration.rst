Spicebush-SRC integration notes
===============================

Spicebush-SRC is delivered as a flat hard block for ASAP7. The SoC carries
two instances, one per eye, built from the same views. Each instance has its
own pixel streams, fill stream, APB port and scan ports, and each passes one
ISP frame bus through from its south edge to its north edge.

Every figure below that comes from the layout was measured on the release
run R11 of release 1.0.3 (``make signoff`` from a clean clone, commit
``e5f047b``) and its sign-off run S13, unless a run is named. R11 differs
from R10 in the tree stage, which now gives a register that hangs on a clock
net above the leaves, far from the net's driver, a ``BUFx4_ASAP7_75t_L`` of
its own (``clkbuf_own_0``, for
``u_gather.gen_reference[7].reference_copy[16]``). R11's ECO stage ran one
round, which swapped one buffer (``input4320``) to RVT for a hold miss of
3.3 ps, and a second round found nothing to repair, so the final database is
the ECO stage's.

S13 failed on one item alone, the pending row that release 1.0.2 had left
for the clock-pin slew at TT, because nothing failed under it any more. With
the row removed, run S14 (``signoff run --release`` on R11's build) gave
SIGNOFF PASS, 29 checks passing and five not applicable. The worst clock-pin slew at TT reads
40.7 ps in both modes against the kit's 60 ps. The thinnest timing margin is
hold at FF, met by 0.2 ps on a path between two registers of the scheduler,
and the SRAM input pins keep at least 14.6 ps at FF, where the SRAM's hold
constraint comes from its typical-only view (see Estimates).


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
     - ``spicebush_src_func_ss.sdc``, ``spicebush_src_func_ff.sdc``,
       ``spicebush_src_shift_ss.sdc``, ``spicebush_src_shift_ff.sdc``
     - standalone constraints of each mode at SS and FF, which read no other
       file (see `Standalone SDC`_)
   * - SDC as committed
     - ``constraints/func.sdc``, ``constraints/shift.sdc``,
       ``constraints/common.sdc``
     - the sign-off constraints of each mode, which need the sign-off tool's
       helper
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

Standalone SDC
~~~~~~~~~~~~~~

The committed mode files give every port delay against a reference pin, the
clock pin of the register nearest the mean clock arrival, and the helper
picks that register from the extracted tree when the file is read. Sign-off
reads each corner in a session of its own, so the pick can differ by corner.
In S13 it did for both clocks:

.. list-table::
   :header-rows: 1
   :widths: 10 48 42

   * - Corner
     - ``clk`` reference register
     - ``pclk`` reference register
   * - SS
     - ``u_composite.staged_ambient[12]``
     - ``u_apb.g_term[3].value[10]``
   * - TT
     - ``u_composite.staged_ambient[23]``
     - ``u_apb.g_term[10].value[9]``
   * - FF
     - ``u_gather.gen_slot[0].gen_row[1].gen_column[1].quad[40]``
     - ``u_apb.g_term[3].value[7]``

In S13's clock sink latencies the FF register arrives 3.4 ps after the mean
at SS, and the SS register 0.1 ps after the mean at FF, so one file for both
corners would move the ``clk`` port budgets by up to 3.4 ps at SS. On R10
the same offsets were 6.3 and 7.5 ps. ``make write-views`` therefore writes
one standalone SDC for each mode and corner
(``scripts/standalone_sdc.tcl``). It reads the committed mode file as
sign-off does, with the final database and its SPEF loaded at that corner,
and writes the same commands with the helper's pick in place. Every port
delay names its reference pin, every budget is a number (the scan ports get
444.4 ps in ``func`` and 2,000 ps in ``shift``), the clocks are propagated,
and no other file is read. The cell and pin queries stay as patterns (the
scan flops' SE pins in ``shift``, the bank pins of the ``sched_loop``
group), so at the top they need the instance's path.

The same target checks each file. The standalone file and the committed one
are timed on the final database and SPEF, each in an OpenROAD session of its
own at the file's corner, and the constraints as the timer holds them
(``write_sdc``), the worst setup and hold slack, TNS, the worst path of every
path group, and the worst setup and hold slack at every port must be
identical. ``scripts/check_standalone_sdc.sh`` also fails a file that reads
another file, names a path, or has a port delay without a reference pin.
``make check-views-sdc-failures`` shows it failing on three such files in
``tests/cases/standalone_sdc/`` and on a copy of the ``func`` SS file with the
fill budget cut from 610 to 600 ps.

The four pairs read identical on R11's final database, in the ``make
write-views`` step of R11, and their worst slacks are S13's. The standalone
files name the same SS and FF reference registers that S13 picked. On R8's
final database the ``func`` SS file was also read alone in OpenSTA's
``sta``, with the hand-off netlist and SPEF instead of the database, and
gave the same worst setup and hold slack as in OpenROAD (+47.271 and +23.027
ps). That reading has not been repeated on R10 or R11, and the other three
files were never read that way.

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 22 32

   * - Mode
     - Corner
     - Worst setup (ps)
     - Worst hold (ps)
     - Figures compared
   * - ``func``
     - SS
     - +68.543
     - +22.696
     - 10,101 lines, identical
   * - ``func``
     - FF
     - +227.774
     - +0.215
     - 10,089 lines, identical
   * - ``shift``
     - SS
     - +407.393
     - +22.696
     - 19,607 lines, identical
   * - ``shift``
     - FF
     - +653.500
     - +0.215
     - 19,602 lines, identical

Estimates
~~~~~~~~~

The SRAMs have a typical-only view, which the constraints derate by 10%. In
the functional models no port arc passes through an SRAM, because every port
reaches a register first. The model sessions on R2, R4, R8, R9, R10 and R11
found no path from an input through an SRAM's data pins, and none from an
SRAM's outputs to an output. In the shift models, ``scan_en`` reaches the
chip enable of every SRAM, which it holds low during shift, so its setup and
hold arcs rest on the SRAM views and are estimates. So are the block's own
timing of the paths into and out of the banks and the delay memory (the bank
read stage, the scheduler loop's bank pins and the SRAMs' hold checks) and
the SRAM power in every power figure. In S13 the worst of these checks at
FF, in both modes, is ``u_delay.read_pointer[0]`` to
``u_delay.u_delay_ram.u_ram/addr_in[0]`` at +14.6 ps, and the own check
``make check-sram-hold`` reads the same (+14.565 ps). S11 on R10 read
+16.0 ps at the same pin, S9 on R9 +8.8 ps, and S7 on R8 +0.094 ps at
``u_bank1.u_ram/ce_in``. That margin is an estimate too and must be checked
against the real SRAM's fast view. The GDS holds no SRAM layout at all. The
views come from R11's final database.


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
     - ``presetn`` bounded to one ``clk`` period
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

R11's views carry the pin placement in the table, as R4's did.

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
latencies. They were measured by ``flow/timing_model.tcl`` on R11's final
database and its extracted parasitics, in the functional mode (the shift
mode gives the same figures). The ``clk`` flops include the 96 spare flops
(see `Spare cells`_) and the core's three plain flops (see `Scan`_).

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
     - 9,062
     - 308.4 / 364.1 / 420.0
     - 111.7
     - 301.5 / 456.7
   * - ``clk``
     - FF
     - 9,062
     - 190.6 / 223.2 / 257.9
     - 67.3
     - 187.0 / 274.6
   * - ``pclk``
     - SS
     - 397
     - 152.9 / 158.0 / 166.7
     - 13.8
     - 148.7 / 197.5
   * - ``pclk``
     - FF
     - 397
     - 92.3 / 95.8 / 102.1
     - 9.8
     - 90.3 / 106.7

The nine SRAM clock pins sit on the ``clk`` register tree at 376.0 to
407.4 ps at SS and 226.7 to 252.0 ps at FF. The latest flops sit behind the
gather unit's clock gates, in a gather slot at both corners. The SoC's tree
must therefore reach each instance's ``clk`` pin about 364 ps (SS) before it
reaches the SoC's own registers on the block's ports. The Liberty's tree
arcs give the top's timing the same figure.

Note that these insertion delays start from an ideal edge on the ``clk``
pin, because the views' model SDC leaves out ``set_driving_cell``. The pin,
at y 106.86 um on the west edge, drives a single wire of about 79 um to the
first buffer of the tree, ``wire5639`` (a ``BUFx6f_ASAP7_75t_SL`` at
x 55.7 um, y 83.0 um, which the tree stage's clock-net repair inserted).
Sign-off keeps the SDC's ``BUFx2_ASAP7_75t_R`` driving cell on that pin, and
the slow edge that it gives the long wire moves every register later. In an
SS session on R11's final database and SPEF with the propagated clock, the
mean rising arrival at the ``clk`` flops (clock gates and SRAMs left out,
early and late averaged) is 405.4 ps with ``constraints/func.sdc`` against
364.1 ps with the views' ``model/func.sdc``, 41.3 ps later. The first figure
is also S13's mean clock arrival, and R10 gave 403.9 and 362.2 ps the same
way. The SoC's own clock driver will likewise add its delay into that wire,
on top of the figures in the table.

Both resets are synchronized inside the block, ``rst_n`` on ``clk`` and
``presetn`` on both ``pclk`` and ``clk``, so the SoC can drive them from any
source. Both clocks must run during either reset. The block's ports follow
each reset as below, in edges of the reset's own clock, where edge 1 is the
first edge that samples the pin's new level. The interface document, section
*Resets*, gives the derivation of the lengths and the behaviour edge by edge.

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
their minimum lengths, and they may be released in either order. No APPLY
request left over from power-up is then taken. Software then configures the
block as in `Software`_. After a core reset alone the APB side keeps its
registers and STATUS.CORE_RESET reads 1 until the core is out of reset. A
staged set is lost with the core reset, so software must write CTRL.APPLY
again once CORE_RESET reads 0. After an APB reset alone the registers read 0
and the core keeps processing with its active set. The core takes no APPLY
request from ``clk`` edge 3 after ``presetn`` falls to ``clk`` edge 6 after it
rises, so a request that it has not captured by then is dropped. The ISP bus
passes throughout either reset.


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
specification gives it inside the block. On R11's final database every
stage-1 flop lies within 10.8 um of the south edge and every stage-2 flop
within 11.9 um of the north edge (to the far side of the cell). During scan
shift both stages are part of the ``clk`` chains and the bus outputs carry
shift data.


Scan
----

``scan_en`` is 0 in functional operation. Every flop but three is a scan flop.
The core's synchronizer on ``presetn`` (two flops) and its scan flag stay
plain flops, so that they follow ``presetn`` and ``scan_en`` through a shift.
When ``scan_en`` is 1, every clock gate passes the clock, the SRAMs are
disabled, and the scan flops other than the spares (see `Spare cells`_) form
the 16 chains below. Each chain stays within one clock domain, so the block
needs no lockup latches, and the test controller must shift each chain on its
own clock. The scan flops drive the chain from their inverted output, so the
data are inverted at every flop, and a chain of odd length delivers the
inverse of what was shifted in. The lengths are those of R11's final
netlist, traced from each ``scan_in`` port in ``spicebush_src_chains.txt``,
which also gives every chain's flop order. The ``clk`` chains hold 8,963
flops, four more than R9's, because the core's hold-off after ``presetn``
has four scan flops besides its three plain ones.

.. list-table::
   :header-rows: 1
   :widths: 22 26 12 14 26

   * - Chains
     - Ports
     - Clock
     - Flops each
     - ``scan_out`` against ``scan_in``
   * - 1, 3, 5, 7, 9, 11, 13 and 14
     - ``scan_in[n]``, ``scan_out[n]``
     - ``clk``
     - 598
     - same data
   * - 0, 2, 4, 6, 8, 10 and 12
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
``func``. What must follow a scan test before functional operation is given in
the interface document, section *Scan*.


Spare cells
-----------

The block carries spare cells, so that a late logic fix can be made as a
metal-only ECO, by changing the metal and via masks alone. They are placed
in the floorplan stage (``flow/spares.tcl``), after the taps and pins and
ahead of global placement, so that placement, repair and the clock tree work
around them. The cells sit in 48 clusters of the same 22 cells:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Cell
     - Per cluster
     - Use
   * - ``INVx2_ASAP7_75t_L``
     - 4
     - polarity changes, small fan-outs
   * - ``BUFx2_ASAP7_75t_L``
     - 2
     - splitting a load, a short delay for hold
   * - ``NAND2x1_ASAP7_75t_L``
     - 4
     - general logic
   * - ``NOR2x1_ASAP7_75t_L``
     - 4
     - general logic
   * - ``AOI21x1_ASAP7_75t_L``
     - 2
     - an enable or a select folded into one gate
   * - ``OAI21x1_ASAP7_75t_L``
     - 2
     - the same with the other polarity
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - a register, of the block's own scan flop type
   * - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - drives the spare flops' scan enables, and gives a constant 1
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - drives every other spare input of its cluster, and gives a constant 0

One cluster is enough to rebuild a small function, for example a two-bit
register with a load enable (for each bit a flop, a NOR2, an AOI21 and an
inverter), or an extra term in a ready or valid condition. Neighbouring
clusters lie 16.5 um apart, so a larger fix takes cells from two or three of
them.

Every spare is LVT, the block's primary threshold voltage. A metal-only ECO
cannot change an implant, so the threshold voltage is fixed when the cells
are placed, and LVT keeps their leakage low and does not add to the SLVT
share. In all the spares are 1,056 cells and 113.4 um2. R11 has 58,235
placed cells against the ceiling of 100,000, an SLVT share of 12.4% (7,248
cells) against the limit of 32%, 8,482.6 um2 of cell area and 58.2%
utilization.

The clusters stand on a regular 12 x 8 lattice over the core, with a pitch
of 16.52 um in x and 15.49 um in y, one at the centre of each lattice cell.
A lattice point is left empty where the cluster would come within 5.08 um of
a macro (its 1.08 um halo and 4 um more, which also keeps the clusters out of
each bank quad's pin channel) or into an ISP stage site, which is the ISP
corridor within 22 um of the south or north edge. That leaves 48 of the 96
points, none under the banks. Within a cluster the cells fill three rows,
each cell with a free site on both sides, as the legalizer's padding leaves.

Every input of a spare is on its cluster's tie-low net
(``spare_xNN_yNN_low``) but two pins of each flop, and every output but the
tie cells' is left unconnected. A spare flop's ``SE`` is on the cluster's
tie-high net (``spare_xNN_yNN_high``), because the shift mode holds the
``SE`` pin of every scan flop at 1 and a tied-low ``SE`` would contradict
that case analysis. Its ``CLK`` hangs on ``clk``, and the tree builder gives
it a leaf like any other register. With the clock tied low it would be an
unclocked register, which the flow's constraint check rejected (run record
11) and which sign-off's ``constrained`` check counts too.

The cells and tie nets are FIRM (FIXED in DEF), and all but the flops are
dont_touch, so that no repair changes them and the legalizer places around
them. The flops cannot be dont_touch, since the tree builder must connect
them to their leaves, but with constant inputs and no load they lie on no
timed path, and no repair has a reason to change them. The stitching leaves
the spare flops out of the chains, and the placed-design check
(``make check-placed``) fails if a spare is not fixed, has lost its
dont_touch or its tie-offs, drives a net or has joined a chain. The scan flush leaves out the unused spare
flops, those whose ``QN`` drives nothing, and fails if one of them is in the
chain list.

Every spare is named ``spare_xNN_yNN_KIND_N``, or ``spare_xNN_yNN_tie_lo``
and ``_tie_hi`` for the tie cells, where NN are the lattice column and row.
Sign-off needs no entry in its configuration for them (run record 11).
To use a spare, an ECO takes its inputs off the tie net and connects them
and its output by metal. A spare flop keeps its clock leaf, and its ``SE``
and ``SI`` go to ``scan_en`` and a chain if it is to be scanned. The table
below is regenerated with ``make spare-table SPARE_RUN=...`` on the release
layout.

.. spare table start

.. list-table:: Spare clusters in die coordinates, generated by ``scripts/spare_table.tcl`` from the database of R11
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Cluster
     - Centre x (um)
     - Centre y (um)
     - Size (um)
     - Cells (flops)
   * - ``spare_x00_y00``
     - 10.34
     - 10.12
     - 3.29 x 0.81
     - 22 (2)
   * - ``spare_x01_y00``
     - 27.14
     - 10.12
     - 3.83 x 0.81
     - 22 (2)
   * - ``spare_x04_y00``
     - 76.63
     - 10.12
     - 3.67 x 0.81
     - 22 (2)
   * - ``spare_x05_y00``
     - 92.96
     - 10.12
     - 3.29 x 0.81
     - 22 (2)
   * - ``spare_x06_y00``
     - 109.43
     - 10.12
     - 3.29 x 0.81
     - 22 (2)
   * - ``spare_x07_y00``
     - 126.14
     - 10.12
     - 3.67 x 0.81
     - 22 (2)
   * - ``spare_x08_y00``
     - 142.48
     - 10.12
     - 3.29 x 0.81
     - 22 (2)
   * - ``spare_x09_y00``
     - 159.00
     - 10.12
     - 3.29 x 0.81
     - 22 (2)
   * - ``spare_x10_y00``
     - 175.69
     - 10.12
     - 3.62 x 0.81
     - 22 (2)
   * - ``spare_x11_y00``
     - 192.05
     - 10.12
     - 3.29 x 0.81
     - 22 (2)
   * - ``spare_x00_y01``
     - 10.34
     - 25.52
     - 3.29 x 0.81
     - 22 (2)
   * - ``spare_x01_y01``
     - 27.05
     - 25.52
     - 3.67 x 0.81
     - 22 (2)
   * - ``spare_x02_y01``
     - 43.39
     - 25.52
     - 3.29 x 0.81
     - 22 (2)
   * - ``spare_x06_y01``
     - 109.43
     - 25.52
     - 3.29 x 0.81
     - 22 (2)
   * - ``spare_x11_y01``
     - 192.05
     - 25.52
     - 3.29 x 0.81
     - 22 (2)
   * - ``spare_x00_y02``
     - 10.34
     - 40.91
     - 3.29 x 0.81
     - 22 (2)
   * - ``spare_x01_y02``
     - 27.14
     - 40.91
     - 3.83 x 0.81
     - 22 (2)
   * - ``spare_x02_y02``
     - 43.39
     - 40.91
     - 3.29 x 0.81
     - 22 (2)
   * - ``spare_x06_y02``
     - 109.43
     - 40.91
     - 3.29 x 0.81
     - 22 (2)
   * - ``spare_x11_y02``
     - 192.05
     - 40.91
     - 3.29 x 0.81
     - 22 (2)
   * - ``spare_x00_y03``
     - 10.34
     - 56.56
     - 3.29 x 0.81
     - 22 (2)
   * - ``spare_x01_y03``
     - 27.14
     - 56.56
     - 3.83 x 0.81
     - 22 (2)
   * - ``spare_x02_y03``
     - 43.39
     - 56.56
     - 3.29 x 0.81
     - 22 (2)
   * - ``spare_x06_y03``
     - 109.43
     - 56.56
     - 3.29 x 0.81
     - 22 (2)
   * - ``spare_x00_y04``
     - 10.34
     - 71.95
     - 3.29 x 0.81
     - 22 (2)
   * - ``spare_x01_y04``
     - 27.05
     - 71.95
     - 3.67 x 0.81
     - 22 (2)
   * - ``spare_x02_y04``
     - 43.39
     - 71.95
     - 3.29 x 0.81
     - 22 (2)
   * - ``spare_x06_y04``
     - 109.43
     - 71.95
     - 3.29 x 0.81
     - 22 (2)
   * - ``spare_x00_y05``
     - 10.34
     - 87.61
     - 3.29 x 0.81
     - 22 (2)
   * - ``spare_x01_y05``
     - 27.05
     - 87.61
     - 3.67 x 0.81
     - 22 (2)
   * - ``spare_x02_y05``
     - 43.39
     - 87.61
     - 3.29 x 0.81
     - 22 (2)
   * - ``spare_x06_y05``
     - 109.43
     - 87.61
     - 3.29 x 0.81
     - 22 (2)
   * - ``spare_x11_y05``
     - 192.05
     - 87.61
     - 3.29 x 0.81
     - 22 (2)
   * - ``spare_x00_y06``
     - 10.34
     - 103.00
     - 3.29 x 0.81
     - 22 (2)
   * - ``spare_x01_y06``
     - 27.14
     - 103.00
     - 3.83 x 0.81
     - 22 (2)
   * - ``spare_x02_y06``
     - 43.39
     - 103.00
     - 3.29 x 0.81
     - 22 (2)
   * - ``spare_x06_y06``
     - 109.43
     - 103.00
     - 3.29 x 0.81
     - 22 (2)
   * - ``spare_x11_y06``
     - 192.05
     - 103.00
     - 3.29 x 0.81
     - 22 (2)
   * - ``spare_x00_y07``
     - 10.34
     - 118.39
     - 3.29 x 0.81
     - 22 (2)
   * - ``spare_x01_y07``
     - 27.05
     - 118.39
     - 3.67 x 0.81
     - 22 (2)
   * - ``spare_x04_y07``
     - 76.60
     - 118.39
     - 3.62 x 0.81
     - 22 (2)
   * - ``spare_x05_y07``
     - 92.96
     - 118.39
     - 3.29 x 0.81
     - 22 (2)
   * - ``spare_x06_y07``
     - 109.43
     - 118.39
     - 3.29 x 0.81
     - 22 (2)
   * - ``spare_x07_y07``
     - 126.12
     - 118.39
     - 3.62 x 0.81
     - 22 (2)
   * - ``spare_x08_y07``
     - 142.48
     - 118.39
     - 3.29 x 0.81
     - 22 (2)
   * - ``spare_x09_y07``
     - 159.00
     - 118.39
     - 3.29 x 0.81
     - 22 (2)
   * - ``spare_x10_y07``
     - 175.66
     - 118.39
     - 3.56 x 0.81
     - 22 (2)
   * - ``spare_x11_y07``
     - 192.05
     - 118.39
     - 3.29 x 0.81
     - 22 (2)

.. spare table end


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
power, so in the workload of run S13 each bank draws about 4.6 mW and the
delay memory about 3.2 mW.

The drop is computed with the SoC's bumps as ideal supplies. We assume that
the SoC feeds each rail from a regular array of 16 um square pads on a
43.2 um pitch in both directions, over the whole outline. That pitch is two
pin pitches, so every pad lies over one M9 strap of its own rail. The VSS
array is offset from the VDD array by 19.2 um in x and 21.6 um in y. A pad's
current enters its strap at ten points, 1.6 um apart along the 16 um that
the pad covers, because a single point per bump overstates the drop in the
thin M9. The block's M8 straps lie on a 10.8 um pitch per rail, so a pad
anywhere along a strap covers an M8 crossing of its rail. The feed points
in the sign-off configuration are printed by ``scripts/bump_sources.py``
with its defaults, and the pad centres are:

======  ======================================  ==================
Rail    x of the pad columns (um)               y of the rows (um)
======  ======================================  ==================
VDD     6.56, 49.76, 92.96, 136.16, 179.36      10.8, 54.0, 97.2
VSS     25.76, 68.96, 112.16, 155.36, 198.56    32.4, 75.6, 118.8
======  ======================================  ==================

The pitch and the pad size are the block's assumptions and must be confirmed
by the SoC. The drops of the SoC grid and of the block add up, so the SoC's
own IR-drop limit must be shared out between the levels, and the bumps and
package that feed the M9 pins must be budgeted for what is left after the
block's share.

With this model, S13 reads a worst static drop of 1.76% (12.3 mV) on VDD and
1.59% (11.1 mV) on VSS, both at the delay memory near (185.9, 64.0) um. The
power on the bench's ``workload`` run at TT is 54.2 mW: 40.2 mW in the
SRAMs, 3.7 mW in the clock tree and 1.3 mW of leakage.

Coarser bump arrays
~~~~~~~~~~~~~~~~~~~

The study in this section was made on R8's build, the layout of release 1.0,
and has not been repeated on R10 or R11, so none of its figures comes from
the current layout. The SoC must feed each rail from 16 um pads on a pitch
of at most 43.2 um in both directions, every pad over a strap of its own
rail. That array met the 3% limit at every placement that we tried,
including the one farthest from the delay memory (VDD 2.81%). 8 um pads
passed too, but VDD then read 2.96% at the far placement, which leaves too
little margin to rely on. A 64.8 um array passed only where it put pads of
the rail close to the delay memory, so an SoC that uses a coarser array,
smaller pads or pads that miss the straps must be checked again with its own
bump positions.

These figures come from IR-only sign-off runs of R8's build, ``signoff run
signoff/spicebush_src.toml -D build=... --only ir``, each with a copy of the
configuration outside the repository whose ``[power] sources`` were printed
by ``scripts/bump_sources.py`` for another pitch, pad or placement. The
workload power is S7's (53.85 mW, the same figure for every instance). The
pitch stays a multiple of the 21.6 um strap pitch, so every pad lies over a
strap of its rail, and an array is placed by naming one of its pads. Each
rail's drop depends only on its own pads, so one run can place the two rails
differently. Run IR1 is the release model and reads S7's figures. With the
same model on R11, S13 reads 1.76% and 1.59% (see `Power`_).

.. list-table::
   :header-rows: 1
   :widths: 8 9 8 27 20 14 14

   * - Rail
     - Pitch (um)
     - Pad (um)
     - Placement (one pad at, um)
     - Pads, columns x rows
     - Worst drop
     - Run
   * - VDD
     - 43.2
     - 16
     - (6.56, 10.8), release
     - 5 x 3
     - 1.75%
     - IR1
   * - VDD
     - 43.2
     - 16
     - (28.16, 10.8)
     - 4 x 3
     - 2.52%
     - IR8
   * - VDD
     - 43.2
     - 16
     - (28.16, 42.4)
     - 4 x 2
     - 2.81%
     - IR5
   * - VDD
     - 43.2
     - 8
     - (6.56, 10.8), release
     - 5 x 3
     - 1.93%
     - IR4
   * - VDD
     - 43.2
     - 8
     - (28.16, 42.4)
     - 4 x 2
     - 2.96%
     - IR7
   * - VDD
     - 64.8
     - 16
     - (6.56, 10.8), release
     - 3 x 2
     - **4.42%**
     - IR2
   * - VDD
     - 64.8
     - 16
     - (179.36, 54.0)
     - 3 x 2
     - 2.41%
     - IR6
   * - VDD
     - 86.4
     - 16
     - (6.56, 10.8), release
     - 3 x 2
     - **3.35%**
     - IR3
   * - VSS
     - 43.2
     - 16
     - (25.76, 32.4), release
     - 5 x 3
     - 1.59%
     - IR1
   * - VSS
     - 43.2
     - 16
     - (25.76, 42.4)
     - 5 x 2
     - 1.74%
     - IR6
   * - VSS
     - 43.2
     - 8
     - (25.76, 32.4), release
     - 5 x 3
     - 1.96%
     - IR7
   * - VSS
     - 43.2
     - 8
     - (25.76, 42.4)
     - 5 x 2
     - 2.38%
     - IR8
   * - VSS
     - 64.8
     - 16
     - (25.76, 32.4), release
     - 3 x 2
     - 2.70%
     - IR2
   * - VSS
     - 64.8
     - 16
     - (25.76, 64.8)
     - 3 x 1
     - **3.51%**
     - IR5
   * - VSS
     - 64.8
     - 8
     - (25.76, 32.4), release
     - 3 x 2
     - **3.38%**
     - IR4
   * - VSS
     - 86.4
     - 16
     - (25.76, 32.4), release
     - 3 x 2
     - **3.10%**
     - IR3

The worst drop lies at the delay memory in every run but IR6's VDD, where it
moves to the south-west corner (43.3, 7.8) um, 47 um from the nearest pad.
The delay memory is the densest load of the block, and it sits in the east
band, where the outline leaves no room for pads further east. At 43.2 um the
release placement is the favourable one, with a VDD pad 12 um from the
delay memory, and the placement farthest from it (two rows, at y 42.4 and
85.6 um) raises the VDD drop to 2.81%. Note that the drop does not grow
steadily with the pitch: at 86.4 um the release placement puts a VDD column
at x 179.36 and reads less than at 64.8 um, where the nearest column is
50 um away. We tried three placements of the 43.2 um array at most and
two of the coarser ones, so the 43.2 um result rests on the far placement
being the worst one, which the delay memory's position makes likely.


Software
--------

After power-up, a scan test or a core reset, software writes the
configuration registers, writes CTRL.APPLY, and fills every quad of the window
that the first frame reads before that frame starts. The banks hold undefined
data after power-up and after a scan test, and keep their contents through both
resets. The ordering rules for fills,
APPLY and resets are given in the interface document, section *Requests that
meet*.
