Hold margin at the SRAM input pins
==================================

Sign-off S7 on R8 met hold at FF by 0.094 ps on ``u_sched.pending[3]`` to ``u_bank1.u_ram/ce_in``,
a check whose 50 ps hold constraint comes from the SRAM's typical-only view. The next release asks
for at least 5 ps at every SRAM input pin (``addr_in``, ``wd_in``, ``ce_in``, ``we_in``) at FF in
both sign-off modes, while every other endpoint keeps sign-off's own 0 ps check. This record
covers the own check for that target, where R8 lost its SRAM hold, and a larger hold margin for
the SRAM pins in the repairs before routing. The trials ran on copies of R8's databases from the
working tree of commit ``87ed3f3``, on 1 and 2 threads. The comments of that commit and the tree
stage's SRAM report line were written after the trials and change no repair.

The own check
-------------

``scripts/sram_hold.tcl`` times one mode at one corner per OpenROAD session, as sign-off does:
only that corner's Liberty (RVT, LVT and SLVT) and the SRAM views are read, the database and its
SPEF are read, the mode SDC is read with the tree built, clocks propagated and on-chip variation,
and the SPEF is read again. It reports each pin group's worst pin and fails on any pin under
5 ps, on a pin without a hold path, on an SRAM clock pin without a clock and on anything it cannot
read. Pins held by a constant (13 of the delay memory's ``wd_in``) are counted and not timed.
``make check-sram-hold`` runs it at FF in both modes and is one of the own checks. On R8's final
database with the views' SPEF:

.. list-table::
   :header-rows: 1

   * - group (func and shift alike)
     - pins
     - worst hold at FF (ps)
     - pin
   * - ``addr_in``
     - 69
     - +6.772
     - ``u_bank3.u_ram/addr_in[5]``
   * - ``wd_in``
     - 545
     - +6.845
     - ``u_bank1.u_ram/wd_in[61]``
   * - ``ce_in``
     - 9
     - +0.094
     - ``u_bank1.u_ram/ce_in`` (FAIL)
   * - ``we_in``
     - 9
     - +11.936
     - ``u_bank0.u_ram/we_in``

All 632 timed pins agree with S7's timing tables to within 0.001 ps at FF, SS and TT, with the
same startpoints, and a fresh extraction gives the same figures. Sign-off also reads a copy of
the SEQ Liberty without the clock gates' ``when`` conditions. The check reads the kit's files,
and on R8 that made no difference at these pins. On the placed database the SRAM clock pins hang
on the clock port's net, so the check times them with ideal clocks (+11.0 ps worst on R8's
``3_place.odb``). It fails as it must on ``tests/cases/sram_clock_late.sdc``, which sets 100 ps
of hold uncertainty at every SRAM clock pin (-85.2 ps on R8's final database, -81.0 ps on its
placed one).

Where the SRAM hold went
------------------------

Each SRAM pin's hold at FF was read in the flow's own session on R8's ``5_1_global_route.odb``
(global-route estimate) and on ``5_route.odb`` with ``5_route.spef``, and set against S7.
Routed and S7 agree at every pin except ``u_bank1.u_ram/ce_in``, which the ECO stage's RVT swap
moved from -1.8 to +0.094 ps. So at these pins the flow's two-corner session reads as sign-off
does, and the whole loss lies between the global-route estimate and the routed wires:

.. list-table::
   :header-rows: 1

   * - pins
     - mean change, global route to routed (ps)
     - worst change (ps)
   * - all 632
     - +0.5
     - -15.2 (``u_bank1.u_ram/wd_in[34]``, +24.8 to +9.6)
   * - ``ce_in``
     - -6.3
     - -11.6 (``u_bank1.u_ram/ce_in``, +11.7 to -1.8)
   * - ``addr_in``
     - -2.6
     - -9.0
   * - ``we_in``
     - -2.0
     - -7.4

Part of it follows the SRAM. Banks 0 and 1 lost 5.8 and 4.0 ps on average and banks 5 to 7
gained 4 to 5 ps, because the routed clock wires moved the SRAM clocks against the register
leaves: at ``u_bank1`` the SRAM clock pin read 60.8 ps after ``u_sched.pending[3]/CLK`` at global
route and 66.6 ps after it routed, 5.9 of the 11.6 ps that the chip enable lost. R7 lost at least
9.9 ps between global route and routing on ``compare_frac_x[4]`` (record 09).

Why the global-route stage stopped at +6.1 ps
---------------------------------------------

R8's log shows the hold repair ending at its margin, and the stage's report after it lower::

    final |       0 |     130 |            0 |    +0.1% |  10.004 |   0.000 | u_gather...quad[14]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 130 hold buffers.
    route: repaired fast setup WNS 180.1 ps TNS 0.0 ps, hold WNS 6.1 ps TNS 0.0 ps

The stage was run again on a copy of R8's ``4_cts.odb`` (2 threads), from the flow of ``8b2c3b0``
with the worst hold read after each step. It repeated R8's lines exactly. After the repair the worst endpoint read +10.0 ps, and
the same after ``detailed_placement`` on the old parasitics. After the incremental route and
``estimate_parasitics -global_routing`` it read +6.1 ps at ``u_bank7.u_ram/wd_in[61]``. No cell on
that path was added in this stage (``hold6350`` comes from the tree stage), but the legalization
moved ``u_sched.u_fill._215_``, the inverter that drives the 100 um net ``bank_write_data[125]`` to
banks 1 and 7, by one row, and the incremental route rerouted the net. So the repair met its
margin against routes that legalization and rerouting then changed. A second pass of
``repair_hold 10`` on the result added 3 cells, and after another incremental route the worst
endpoint read +10.0 ps.

The change
----------

``repair_hold`` takes an optional margin for the SRAM input pins and applies it during the repair
alone, as hold uncertainty on the SRAM clock pins (the clock's 8 ps plus the difference). The
mode and flow SDCs are unchanged. The tree stage and the global-route stage give the SRAM pins
20 ps and the other endpoints 10 ps, as before. The 20 ps is the 5 ps target plus the worst
per-pin loss above (15.2 ps), rounded down. The global-route stage now runs the hold repair again
after each incremental route, up to three passes, until the worst endpoint is within 0.5 ps of
its margin. Placement and the ECO stage still call ``repair_hold`` with one margin, so they are
unchanged.

Trials
------

G4 is the global-route stage alone on a copy of R8's ``4_cts.odb`` (1 thread, 24 min 45 s). G5 is
the tree stage on a copy of R8's ``3_place.odb`` (18 min 49 s) followed by the global-route stage
(23 min 29 s), 1 thread each. Setup and hold are the stage's own figures under the flow SDC. The
func rows come from the same databases with ``constraints/func.sdc`` and the global-route estimate.
The SRAM rows are the worst SRAM input pin.

.. list-table::
   :header-rows: 1

   * - after the global-route stage
     - R8
     - G4
     - G5
   * - flow SDC, SS setup / hold (ps)
     - -8.2 (TNS -78.1) / +29.9
     - -6.9 (TNS -53.2) / +30.6
     - +18.0 / +29.8
   * - flow SDC, FF setup / hold (ps)
     - +180.1 / +6.1
     - +180.1 / +10.0
     - +191.4 / +10.0
   * - func SDC, SS setup (ps)
     - +8.4
     - +8.4
     - +29.5
   * - SRAM input pins, FF hold (ps)
     - +6.1 (``u_bank7`` ``wd_in[61]``)
     - +20.1
     - +20.4
   * - SRAM input pins, SS setup, func (ps)
     - +172.8
     - +90.6
     - +165.9
   * - SRAM input pins, FF hold after the tree stage (ps)
     - +9.2
     - +9.2
     - +18.5
   * - hold repair passes in the global-route stage
     - 1
     - 2 (ended -1.2 ps, then 0.0 ps from the margins)
     - 1
   * - HB cells after the tree stage / global-route stage
     - 1,977 / 2,107
     - 1,977 / 2,195
     - 2,101 / 2,248
   * - instances after the global-route stage
     - 61,341
     - 61,429
     - 61,467

The flow SDC's SS setup misses in R8 and G4 are ``scan_en`` paths, which sign-off times only in
the shift mode (record 09). G5's better setup is not a gain of the margin. Its tree stage gave the
later setup repair a different start, and the scheduler loop's worst path moved. The cost shows
at the SRAM pins. In G4 one new HB4 cell on ``u_sched.u_fill.waited[3]`` took 87.9 ps of setup at SS
on the way to ``u_bank7.u_ram/addr_in[5]``, so that pin's setup fell from +172.8 to +90.6 ps.
In G5 the worst SRAM input setup fell by 6.9 ps. Note that an HB4 cell is about 2.5 times slower
at SS than at FF (33.5 ps at FF, 78 to 88 ps at SS on these paths), so hold buffers on the bank
address paths spend setup quickly. The tree stage in G5 ended with ``RSZ-0064`` (unable to repair all hold
checks within margin), leaving 7 SRAM pins between +18.5 and +20 ps, which the global-route stage
then repaired.

What was not run
----------------

Neither trial was routed, so the routed and sign-off figures of the change are not measured.
Adding R8's per-pin loss from global route to routed to each trial's global-route figures gives
+9.6 ps (G4) and +8.3 ps (G5) at the worst SRAM pin, an estimate that assumes the loss stays with
the pin. If every pin took R8's worst loss of 15.2 ps, G4 would read +4.9 ps and G5 +5.2 ps. The
TT corner is not timed before routing. The ECO stage does not yet trigger on SRAM pins under
5 ps, so a pin that routing takes under the target would be left for sign-off to find.
