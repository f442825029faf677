Spare cells: where the spare flops take their clock
====================================================

Release 1.1 adds 1,056 spare cells in 48 clusters for metal-only ECOs (integration notes, *Spare
cells*). The trials below ran the flow's stages from the floorplan to the placement repair on R8's
synthesized netlist, in a build folder of their own and on 2 threads. The logic checks ran on a
copy of R8's final database with its fillers removed and the spares added by the same script,
for the netlist alone.

Spare flops with their clock tied low
-------------------------------------

The first version of ``flow/spares.tcl`` tied every spare input low, the flops' ``CLK`` and
``SE`` included (SP1). Placement and repair kept every spare where the floorplan put it, but the
flow's constraint check on the placed database failed with the flow SDC and both sign-off modes::

    Warning: There are 96 unclocked register/latch pins.
      spare_x00_y00_flop_0/CLK
    FAIL: check_setup: Warning: There are 96 unclocked register/latch pins.

The shift mode holds the ``SE`` pin of every scan flop at 1, so it also gave 96 of these::

    FAIL: check_setup: [WARNING STA-1521] propagated logic value 0 differs from constraint value
    of 1 on pin spare_x00_y00_flop_0/SE.

Sign-off's ``constrained`` check counts register clock pins without a clock the same way, and it
has no list that would allow one.

The fix
-------

Each spare flop now hangs on ``clk`` with its ``SE`` on the cluster's tie-high net, and its ``D``
and ``SI`` stay on the tie-low net (SP2). Its data input is a constant, so it lies on no timed
path. A dont_touch flop on a clock net stops the tree builder (ODB-0370), so the flops are the
only spares without dont_touch. The tree stage was run once, on SP1's placed database with its
spare flops connected in this way. It gave all 96 a leaf net (``spare_x00_y00_flop_0`` went to
``clknet_leaf_127_clk_regs``) and changed nothing else on any spare.

.. list-table::
   :header-rows: 1

   * - 
     - SP1, clocks tied low
     - SP2, flops on ``clk``
     - R8, no spares
   * - constraint check, flow, func and shift SDCs
     - fails (96 unclocked registers)
     - passes
     - passes
   * - spares changed from floorplan to repair
     - none
     - none
     - 
   * - setup WNS at SS after repair (ps)
     - +0.7
     - -3.7
     - -2.4
   * - hold WNS at FF after repair (ps)
     - +13.4
     - +10.7
     - +10.4
   * - cells after repair
     - 53,293
     - 53,306
     - 52,274
   * - standard-cell area after repair (um2)
     - 7,895
     - 7,895
     - 7,787

The setup figures are the placement stage's, before the tree stage repairs again. On SP2's placed
database ``signoff run --early`` passed constrained (19 items), sdc, exceptions and the tap
rule, with 39,680 timed endpoints as in S7, and the placed-design check passed with its new spare
rules. That check failed, as it must, on a copy in which one spare NAND2 was set PLACED without
dont_touch.

Logic checks on the final database
----------------------------------

On the copy of R8's final database with the spares, ``signoff run --only`` passed structure,
equiv, gatesim, rtl and crossings with no new entry in the configuration, each run in its own output folder.
The unconnected outputs and tied inputs are neither undriven nets nor constant outputs of the
block. ``equiv`` proved the 9,356 registers of the synthesized netlist, and ``rtl`` 9,488 of the
RTL's 9,605 by proof and the rest over 64 random runs, the same counts as in S7. Neither lists
the 96 spare flops, which match no register there and reach no output. ``gatesim`` passed all 12 bench runs on both netlists from every start. The scan flush passed on that copy (16 chains, 694 shifts) and left out the 96
spare flops by name, and the reset-X simulation of its netlist passed (7 control outputs known in
226 samples).

Not run
-------

No layout with the spares has been routed, so routing, DRC, LVS, timing, electrical, power and
IR drop have not been judged with them. The tree stage ran on SP1's placement with its flops
connected by hand, not on SP2's. In the copy of the final database the spares sit on the free
sites nearest their lattice points, not where the floorplan stage puts them, and their tie nets
are not routed. SP1 ran an earlier working copy of ``flow/spares.tcl``, and SP2 the script of
commit ``49414bd`` before one unused list field was taken out.
