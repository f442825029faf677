Hold by Vt swap, port skew at the clock gate, and the release run
==================================================================

Sign-off S5 on R7 (record 08) left two misses: hold at FF, -2.4 ps on one internal endpoint, and
port skew at SS, 57.3 ps against 55.6 ps on two port registers. Both were traced on R7's own
databases and repaired in the stage that makes them, without a second whole-design route. The
trials below ran on copies of R7's databases, from the working tree of this record's flow commits
(``efb6875`` and ``f9c8a50``), on 4 threads each.

Port skew
---------

What sign-off read
~~~~~~~~~~~~~~~~~~

The port registers of ``clk`` are the 807 registers on paths from or to ports. Sign-off's reference
for the mean is the register nearest the mean of all 8,959 ``clk`` register clock pins, 387.0 ps at
SS in S5. The two registers over the limit are one gather quad's scan-chain ends:
``u_gather.gen_slot[2].gen_row[1].gen_column[1].quad[8]`` takes ``scan_in[2]`` on its SI pin (the
head of chain 2) and ``quad[6]`` of the same quad drives ``scan_out[1]`` (the tail of chain 1).
They read 444.3 and 444.0 ps. The next latest port registers, u_pixel_in's ``beat_rgb``, read
about 422 ps (+35 ps); the earliest, ``u_sched.gen_slot[0].address[44]``, 345.8 ps (-41.2 ps).
The gather quads' 3,840 flops spread from 359.9 to 458.4 ps at SS.

The clock path of ``quad[8]`` in the flow's own two-corner session on R7's routed wires (slow
corner, ``report_checks -format full_clock_expanded``), in ps::

    clk (in)                      6.5
    wire5632, wire5631           20.6  33.3    BUFx6f_SL
    clkbuf_0_clk                 41.9          BUFx12
    delaybuf_25, delaybuf_26     28.2  25.7    BUFx12
    clkbuf_1_0_0_clk             30.1
    delaybuf_24, delaybuf_23     40.0  48.7    fanout 3 and 9
    clkbuf_leaf_20_clk           37.4          BUFx8, fanout 2
    delaybuf_15_clk              24.9          fanout 3: three quad gates
    u_quad_gate.u_icg/GCLK       22.3          ICGx1
    clkbuf_0_..._quad_clk        35.1          fanout 10, 29.0 fF
    clkbuf_3_0_0_..._quad_clk    49.4          fanout 13
    quad[8]/CLK                  413.6

``delaybuf_15`` is one of the tree builder's balancing delay buffers, and it clocks three quad
gates. The tree stage's leaf splits (R7: 152 leaves, 186 copies) come after the tree builder's
balancing, and each copy is driven from the net above its leaf, which loads that net's buffer.

The tree stage's estimate against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On R7's ``4_cts.odb`` with the tree stage's parasitics (``estimate_parasitics -placement``, clock
wires as M5), each of the 808 port registers' offsets from ``mean_clock_arrival clk slow``
(405.6 ps) was set against its offset in S5. The two agree closely (correlation 0.994, slope
1.035) but the stage reads about 27 ps later against the mean (intercept -26.8 ps): the quad
flops read +86.4 and +86.1 ps there, the ``beat_rgb`` registers +58.9 (S5: +35), the 256
``isp_out_data`` registers +50 to +55 (S5: +25 to +30), and ``address[44]`` -14.6 (S5: -41.2). So
+65 ps at this stage is about +40 ps at sign-off, 15 ps inside the limit, and only the two quad
flops are past it.

Trials on R7's placement
~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage (``flow/cts.tcl``) ran on R7's ``3_place.odb``, each trial read at the stage's
estimate on the resulting ``4_cts.odb``. Offsets are from the mean at SS, in ps.

.. list-table::
   :header-rows: 1

   * - trial
     - ``quad[8]``
     - clock-pin slew at SS
     - read
   * - as built (R7)
     - +86.0
     - 
     - the leaf buffer costs 44 to 49 ps
   * - flop hung on the net above its leaf (``clknet_0``)
     - +41.3
     - 72.8 ps
     - over the 60 ps target on the net's long wire (its driver 43 um away)
   * - a copy of the leaf buffer for the flop alone: BUFx12, x6f, x4, x2, at the flop or beside
       the driver above
     - +72.7 to +89.0
     - 10.1 to 57.0 ps
     - the copy's own delay from the same slow edge eats the gain
   * - the quad's gate moved off ``delaybuf_15`` onto its input net
     - +57.2
     - 14.3 ps
     - kept

The kept repair (``f9c8a50``): a port register more than 65 ps past the mean at SS at this stage,
whose branch comes up through tree buffers to a clock gate clocked by one of the tree builder's
delay buffers, has that gate moved onto the delay buffer's input net. It takes 25 ps off the whole
gated group, 64 flops, and moves nothing across a gate; repair and routing follow as for every
other register. The stage logs the port registers' spread before and after. On R7's placement::

    cts: before 808 clk port registers from -14.9 ps (u_sched.gen_slot\[0\].address\[44\]$_DFF_P_) to +86.0 ps (u_gather.gen_slot\[2\].gen_row\[1\].gen_column\[1\].quad\[8\]$_DFF_P_) of the mean 407.8 ps at SS
    cts: port register u_gather.gen_slot\[2\].gen_row\[1\].gen_column\[1\].quad\[8\]$_DFF_P_ +86.0 ps of the mean: its gate u_gather.gen_slot\[2\].gen_row\[1\].gen_column\[1\].u_quad_gate.u_icg moved off delay buffer delaybuf_15_clk onto clknet_leaf_20_clk
    cts: after 808 clk port registers from -14.8 ps (u_sched.gen_slot\[0\].address\[44\]$_DFF_P_) to +60.6 ps (u_pixel_in.beat_rgb\[17\]$_DFF_P_) of the mean 407.7 ps at SS
    cts: 1 clock gates moved off a delay buffer for their port registers
    cts: slow setup WNS 6.2 ps TNS 0.0 ps, hold WNS 22.8 ps TNS 0.0 ps
    cts: fast setup WNS 176.3 ps TNS 0.0 ps, hold WNS 9.1 ps TNS 0.0 ps
    cts: worst clock slew 36.7 ps at u_bank0.u_ram/clk, 0 clock pins over 60 ps

The trial's own sign-off figure needs a routed layout; the release run below gives it.

Hold
----

The endpoint ``u_filter.compare_frac_x[4]$_DFF_P_/D`` missed by 2.4 ps at FF in both the flow's
routed report and S5. Its data path is the launch flop's QN, ``u_gather._19689_`` (INVx1, LVT)
and ``place3039`` (BUFx2, LVT, fanout 10); its capture flop is clocked 63 ps after the launch
flop. The global-route stage read +7.5 ps at its worst hold endpoint, so routing took at least
9.9 ps from this path. Delay cells mean new nets, and on this design an ECO route sweeps the whole
die (record 08).

In the kit's LEF the LVT, SLVT and RVT views of a cell differ only in the Vt implant layer
(``LVTN``/``LVTP``, ``SLVTN``/``SLVTP`` against ``RVTN``/``RVTP``): with that layer left out, all 212
macros of the R file are identical to those of the L file and to those of the SL file. A swap to RVT therefore keeps every routed wire, and the RVT cell is
slower. The kit's DRC deck has one rule on the Vt layers (``VT.AUX.2``, no overlap of LVT, SLVT
and SRAM Vt); RVT has no layer of its own.

The ECO stage now (``efb6875``) tries, for each endpoint under the 0 ps trigger, the buffers,
inverters and delay cells of its worst hold path one at a time, keeps the swap that gains the
endpoint most while every setup path through the cell keeps 10 ps at SS, and repeats to the
10 ps margin or until no swap helps. Delay cells and their route come only where the swaps leave
an endpoint under 0 ps. Only the INVBUF RVT library is read: reading the other RVT libraries gave
STA-1111 warnings, their fast and slow files disagreeing on the XOR, XNOR and half-adder arcs.

On R7's routed database (with the RVT LEF added to it, since R7 was made without it), round 1::

    eco: round 1 in: setup WNS 13.9 ps, hold WNS -2.4 ps, 0 slew and 0 capacitance violations, 0 DRC markers, 0 clock nets over 60 ps at SS
    eco: hold endpoint u_filter.compare_frac_x[4]$_DFF_P_/D: place3039 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, -2.4 to 1.7 ps
    eco: hold endpoint u_filter.compare_frac_x[4]$_DFF_P_/D: u_gather._19689_ INVx1_ASAP7_75t_L to INVx1_ASAP7_75t_R, 1.7 to 3.0 ps
    eco: hold endpoint u_filter.compare_frac_x[4]$_DFF_P_/D at 3.0 ps: no swap helps
    eco: 2 cells swapped to RVT for hold, hold WNS now 3.0 ps
    eco: 0 cells added, 0 resized or moved, 0 nets to route, 0 of them had wires

and round 2, in a session of its own::

    eco: round 2 in: setup WNS 13.9 ps, hold WNS 3.0 ps, 0 slew and 0 capacitance violations, 0 DRC markers, 0 clock nets over 60 ps at SS
    eco: round 2 clean

In round 1's own session, after the swaps, ``sta::worst_slack_scene`` read -435.6 ps of setup at
SS and -254.6 ps at FF while ``report_checks`` in the same session, and round 2, read +13.9 ps.
The round therefore writes no figures of its own after swaps; the next round reads them.

The first final stage on that database stopped on ``DPL-0050 No fillers found for RVTN``: the
filler placement matches each gap's implant, so the RVT fillers were added to
``flow/final.tcl``. GDS streaming then takes the RVT cell GDS, and the timing models and the
gate-level checks (scan flush, reset X) read the INVBUF RVT Liberty.

Sign-off S6 on R7 with the swaps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --only drc,lvs,slack,clocks -j 6`` from the working tree at ``efb6875``'s flow, on
a copy of R7's build with that final database and GDS:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - drc
     - PASS, 3 of 3 items (the deck ran on 55 of the die's 273 windows)
     - 
   * - lvs
     - PASS, 7 of 7 items
     - 
   * - slack
     - FAIL, 36 of 37 items: every setup and hold item passes; the one failure is the pending row
       with nothing under it
     - setup +50.9 / +157.3 / +208.3 ps, hold +22.0 / +13.2 / +3.0 ps (SS/TT/FF); worst hold
       ``compare_frac_x[4]`` at FF
   * - clocks
     - OPEN on port skew, 15 of 16 items (R7's tree, as in S5)
     - port skew 57.3 ps, clock-pin slew 40.5 ps at TT

So the swap closes the hold miss, and the kit's deck, the LVS trace and the timing of sign-off take
the RVT cells. S6 ran only these four checks and is not a sign-off of R7.

The release run
---------------

R8 is ``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_FLAGS=--record`` from a clean clone of
main at ``0209a65`` with an empty build, which holds both repairs and an empty pending list.

Its tree stage read the same port-register spread as the trial on R7's placement (-14.9/+86.0
before, -14.8/+60.6 ps after, the same gate moved off ``delaybuf_15``), and setup +6.2 ps at SS,
hold +9.1 ps at FF. Its global-route stage, after repair::

    route: repaired slow setup WNS -8.2 ps TNS -78.1 ps, hold WNS 29.9 ps TNS 0.0 ps
    route: repaired fast setup WNS 180.1 ps TNS 0.0 ps, hold WNS 6.1 ps TNS 0.0 ps

All 27 setup endpoints under 0 ps there are paths from ``scan_en`` to SE pins (-8.2 ps at
``u_gather.flt_quads[674]``), through the scan-enable tree of about 30 buffers; the worst other
path is ``fill_tvalid`` to a clock gate's enable at +8.4 ps, and every other one is over 20 ps.
The flow SDC times ``scan_en`` at the core period with no outside delay; sign-off holds it at 0
in the func mode and times it only in the shift mode, at 5,000 ps with 40% of the period
outside (S5: +387.0 ps). The ECO stage's setup trigger would have started a whole-design route
for these paths, so it now leaves them out (commit ``1fd778a``, which changes ``flow/eco.tcl``
alone). The release clone was brought to ``1fd778a`` by a fast-forward while the detailed
route ran, before the ECO stage started; every stage's inputs are therefore those of
``1fd778a``, and the stages before the ECO stage have the same inputs at both commits.

R8 from the detailed route on
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed route (12 threads) ran nine iterations: 14,642, 1,560, 806, 3, 2, 2, 2, 2 and 0
violations, the first three taking 34.5, 49 and about 25 minutes; the stage took 7,564 s in all
(2 h 06 min; R7 1 h 43 min), 24.2 GB at its peak. The ECO stage, 208 s::

    eco: round 1 in: setup WNS 10.6 ps (10.6 ps with scan_en), hold WNS -1.8 ps, 0 slew and 0 capacitance violations, 0 DRC markers, 0 clock nets over 60 ps at SS
    eco: hold endpoint u_bank1.u_ram/ce_in: u_sched._5617_ INVx1_ASAP7_75t_L to INVx1_ASAP7_75t_R, -1.8 to 0.1 ps
    eco: hold endpoint u_bank1.u_ram/ce_in at 0.1 ps: no swap helps
    eco: 1 cells swapped to RVT for hold, hold WNS now 0.1 ps
    eco: 0 cells added, 0 resized or moved, 0 nets to route, 0 of them had wires
    eco: round 2 in: setup WNS 10.6 ps (10.6 ps with scan_en), hold WNS 0.1 ps, 0 slew and 0 capacitance violations, 0 DRC markers, 0 clock nets over 60 ps at SS
    eco: round 2 clean

On the routed wires the scan_en paths met the flow's own constraint, so the change of
``1fd778a`` did not decide this round. The swap reached only +0.1 ps: no other swap on that path's
buffers and inverters gained hold while keeping 10 ps of setup through the cell. Final stage, views and the model sessions
followed (``timing_model: 0 port paths through an SRAM``).

Sign-off S7, run by ``make signoff`` in the clone (``-j 8 --record``)::

    SIGNOFF PASS spicebush_src: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - S5 on R7
     - S7 on R8
   * - setup, func SS / TT / FF (ps)
     - +50.9 / +157.3 / +208.3
     - +47.3 / +145.0 / +197.9
   * - hold, func SS / TT / FF (ps)
     - +13.9 / +6.6 / -2.4
     - +23.0 / +12.5 / +0.094
   * - worst hold at FF
     - ``compare_frac_x[4]/D``
     - ``u_sched.pending[3]`` to ``u_bank1.u_ram/ce_in`` (an SRAM check, typical-only view)
   * - port skew at SS / TT / FF (ps, limit 55.6)
     - 57.3 / 41.6 / 33.2
     - 44.5 / 32.2 / 25.4, the worst now an early one, ``u_sched.gen_slot[0].address[45]``
   * - clock latency, register skew at SS (ps)
     - 387.0, 138.0
     - 388.4, 136.8
   * - clock-pin slew at TT (ps)
     - 40.5
     - 33.9
   * - IR drop VDD / VSS
     - 1.75% / 1.59%
     - 1.75% / 1.59%
   * - power on ``workload`` (mW)
     - 53.9
     - 53.9 (SRAMs 40.2, clock 3.4, leakage 1.3)
   * - placed cells, HB hold cells, RVT cells
     - 56,748, 2,188, 0
     - 56,703, 2,107, 1
   * - wire, vias
     - 475,074 um, 586,307
     - 475,333 um, 585,367

The port skew now ends on the early side, so the gate move brought the gather quad's two chain
ends inside the limit without pushing any register past it. Hold at FF is met by 0.094 ps on a
check that rests on the SRAM's typical view; this is listed in the README as the block's
thinnest margin.

Then, in the same clone and on the same build,
``signoff run signoff/spicebush_src.toml --release -D build=build -j 6``::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS spicebush_src: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with nothing open and every figure within 2% of ``runs/signoff.csv`` as S7 wrote it. The own
scripts (``make own-checks`` inside ``make signoff``) ended ``own-checks: PASS``: scan flush 16
chains in 694 shifts, reset X, sched_loop +186.9 ps and isp_stages +233.3 ps at SS in the func
mode with no exception on either, SLVT 13.0% (7,395 of 56,703 cells, one RVT), the outline at
start and end, and clock slew (no ``-clock_path`` limit set; worst register clock pin 38.8 ps at
SS).
