Release run 1.0.3 (R11)
=======================

Release 1.0.2 (run R10, record 14) carried the power-up capture fix and the one-period bound on
the ``clk`` to ``pclk`` crossings, and its sign-off S11 failed on one register clock pin:
``u_gather.gen_reference[7].reference_copy[16]`` at 84.7 ps of slew at TT against 60 ps. The tree
builder had hung that register on a net that also drives seven leaf buffers and a dummy load,
58 um from the net's BUFx12 driver. The tree stage's leaf splits and moves take only nets whose
loads are all registers and dummies, so nothing moved it.

The fix is in the tree stage (``d923b5f``). After the leaf splits, a register on a clock net that
also clocks buffers of the next level gets a BUFx4 of its own beside it, driven from that net,
when it sits more than 20 um from the net's driver. The leaf splits leave no leaf register
farther than that from its buffer. The ECO stage's clock move now takes only leaf nets
(``a1c42a3``), since the driver of a net above the leaves sets the arrival of every leaf under it.
The same commits also hold the ``iterm_pin`` helper once in ``flow/setup.tcl``, one procedure for
a single corner's Liberty (``flow/corner_libs.tcl``) and a corrected comment in
``flow/scan_swap.tcl``.

Trial on R10's placement
------------------------

The tree stage was run on R10's ``3_place.odb`` with the new script (8 threads, 5 min 20 s)::

    cts: register u_gather.gen_reference\[7\].reference_copy\[16\]$_DFF_P_ on tree net clknet_4_12__leaf_u_gather.filter_clk, 56.8 um from its driver clkbuf_4_12__f_u_gather.filter_clk, given buffer clkbuf_own_0
    cts: 1 registers on nets above the leaves given a buffer of their own
    cts: worst clock slew 39.3 ps at u_sched.tag_slot[25]$_SDFF_PP0_/CLK, 0 clock pins over 60 ps

Setup (+8.2 ps at SS), hold (+9.7 ps at FF) and the SRAM input pins (+20.6 ps) read as in R10,
whose worst clock slew estimate had been 56.0 ps at the register above. A first version with a
10 um threshold also took dummy loads of the BUF type for tree buffers, and gave 37 registers
a buffer. The dummy loads are now left out, and the threshold is the leaf span of 20 um, so
that only the one register moves. The one other register on such a net, ``u_sched.tag_slot[25]``
at 12.3 um, keeps its place.

The timing model and standalone SDC of func FF written with ``flow/corner_libs.tcl`` on R10's
final database match R10's: the SDC byte for byte, the Liberty with the same arcs, where two
timing groups of one pin come in the other order.

The run
-------

R11 is ``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_FLAGS=--record`` from a clean clone of
``e5f047b`` with an empty build folder and the lock folder beside the clone, pinned to cores 0 to
7 up to global routing and 0 to 11 from the detailed route on. The netlist and every database
up to ``3_place.odb`` are byte for byte R10's, and ``4_cts.odb`` is that of the trial above.

.. list-table::
   :header-rows: 1

   * - stage
     - figures (flow SDC, ps)
   * - placement repair
     - 53,374 cells, 13.0% SLVT, utilization 55.3%; setup -3.4 / -62.4 at SS, hold +11.2 at FF
   * - tree
     - setup +8.2 at SS, hold +9.7 at FF, SRAM input pins +20.6; worst clock slew 39.3 ps at SS,
       none over 60 ps
   * - global route
     - 0 overflow, 580,067 um; after repair setup +23.2 at SS, hold +10.0 at FF, SRAM input pins
       +20.3
   * - detailed route
     - 14,179 / 1,542 / 677 / 7 / 2 / 2 / 0 violations in seven iterations, 1 h 45 min on 12
       threads, 24.2 GB peak; 477,684 um of wire, 593,164 vias
   * - ECO round 1
     - in: setup +53.0 at SS, hold -3.3 (``scan_in`` to a gather flop's SI), no slew, capacitance,
       marker or clock net over 60 ps; one buffer (``input4320``) swapped to RVT, -3.3 to +5.6 ps
       there, hold WNS then +0.2; no route
   * - ECO round 2
     - clean

Sign-off
--------

S13 is the sign-off run inside ``make signoff``. It ended::

    FAIL  clocks       16 of 17 items passed, 1163 s
    SIGNOFF FAIL spicebush_src (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one failing item is ``pending/slew/*/TT``: ``nothing fails under the pending row
spicebush_src:clocks:slew/*/TT: remove the row``. The slew items themselves pass at ``40.679 ps
(at most 60), u_gather.flt_quads[509]$_DFF_P_/CLK; 0 of 9459 pins over``. The row was removed
(``ad9a8e1``) and runs/signoff.csv now holds S13's figures.

S14 is ``signoff run signoff/spicebush_src.toml --release -D build=... -j 8`` on R11's build from
a clean clone of ``ad9a8e1``, with the lock folder beside it.

It ended ``SIGNOFF PASS spicebush_src: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``, with ``lock`` (2 of 2) and ``record`` (17 of 17 against S13's runs/signoff.csv)
passing and every slack, clock and layout item as in S13.

.. list-table::
   :header-rows: 1

   * - figure
     - R11 / S13
     - R10 / S11
   * - setup, func SS / TT / FF (ps)
     - +68.5 / +170.1 / +227.8
     - +79.9 / +186.4 / +243.0
   * - setup, shift SS (ps)
     - +407.4
     - +407.1
   * - hold, SS / TT / FF, both modes (ps)
     - +22.7 / +12.0 / +0.2
     - +21.5 / +12.5 / +5.6
   * - worst ``clk`` to ``pclk`` crossing at SS, func (ps)
     - +644 against 1,111 (``rst_core`` to ``u_cdc.u_status_sync.meta[2]``)
     - +649
   * - clock-pin slew at TT (ps)
     - 40.7
     - 84.7 (fail)
   * - latency, skew, port skew at SS (ps)
     - 405.4, 111.7, 44.6
     - 403.9, 111.0, 43.1
   * - placed cells, cell area (um2), utilization
     - 58,235 (1,056 spares), 8,482.6, 58.2%
     - 58,200, 8,479.1, 58.2%
   * - wire (um), vias
     - 477,685, 593,164
     - 477,406, 593,504
   * - power (mW), IR drop VDD / VSS
     - 54.2, 1.76% / 1.59%
     - 54.2, 1.76% / 1.59%

The worst setup path at SS is ``fill_tvalid`` to the fill beat clock gate's enable. Hold at FF
is met by 0.2 ps, on ``u_sched.hold_row[16]`` to ``u_sched.gen_slot[4].row[16]``: the ECO stage
repairs hold only under 0 ps, and its estimate after the swap (+0.2 ps) is sign-off's figure.
Every other check passed, DRC and LVS among them. The own checks on the final database: scan
flush (16 chains, 694 shifts), reset X, path groups (sched_loop +161.4 ps, isp_stages +239.3 ps
at SS in func), SLVT share (12.4%), outline and the SRAM input pins (+14.6 ps at FF in both modes,
``u_delay.u_delay_ram.u_ram/addr_in[0]``) pass. The clock-slew script reads the worst register
clock pin at 48.8 ps at SS, and the worst tree pin at 92.4 ps at ``wire5639/A``, with no limit
of its own set in the SDC.

Clock latency against the views
-------------------------------

Record 14 left open why the views' mean insertion delay at SS (362.2 ps on R10) and sign-off's
clock latency (403.9 ps) differ by 42 ps. Both are the mean over the 9,062 ``clk`` flops of the
midpoint of early and late arrival. In one SS session on R10's final database with the views'
SPEF, the views' model SDC gives 337.5 / 387.0 / 362.2 ps (early, late, midpoint), and
``constraints/func.sdc`` gives 376.7 / 431.0 / 403.9 ps, S11's figure. The model SDC drops
``set_driving_cell``, and the ``clk`` pin drives one 79 um wire on the west edge to the tree's
first buffer, ``wire5639`` (a BUFx6f that the tree stage's clock-net repair put there), so the
SDC's BUFx2 driver into that wire costs the 42 ps. The same reading on R11 gives 364.1 and
405.4 ps. The integration notes say so in *Clocks and resets*.

Not run
-------

A second clean-checkout run of ``e5f047b`` was not made, so the detailed route and what follows
are not yet shown to repeat in this release. The stages up to ``4_cts.odb`` did repeat, as
above. No hold margin above 0 ps is asked of the ECO stage, and none was added to the 0.2 ps.
