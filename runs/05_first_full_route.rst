First full route
================

The full design taken from placement to detailed routing in one pass, at commit ``81877ba``
(RTL unchanged since ``9e45d3e``), 8 threads for every stage. Timing is at SS for setup and FF for
hold, in ps.

Placement with port buffers (P6)
--------------------------------

A smaller test design run end to end through sign-off had shown ports that reach logic with no
buffer of their own, which the sign-off's electrical check fails. The repair stage now runs
``buffer_ports -inputs -outputs`` ahead of ``repair_design``: 519 input and 355 output buffers
(BUFx2), the clock ports left to the tree.

.. list-table::
   :header-rows: 1

   * - figure
     - P5 (``9e45d3e``)
     - P6 (``81877ba``)
   * - SS setup WNS / TNS
     - +0.7 / 0
     - +0.7 / 0
   * - FF hold WNS / TNS
     - +9.8 / 0
     - +9.8 / 0
   * - cells (taps aside)
     - 51,766
     - 52,448
   * - SLVT share
     - 17.0%
     - 16.7%
   * - utilization
     - 54.5%
     - 54.6%

``make check-placed`` and ``signoff run --early`` pass on P6.

Clock tree (C4)
---------------

``make cts`` on P6, the tree script unchanged from C3: SS setup +21.0 ps, FF hold +7.4 ps, 2,781
hold buffers, design area 14,007 um2 (57% of the core, SRAMs included), worst register clock-pin
slew 61.6 ps at SS (``u_sched.gen_slot[2].address[97]``).

Global route and its repair (R1)
--------------------------------

The routing stage's global route of C4 ended with no overflow after 18 of its 50 overflow
iterations: 30.7% of the resources used, 44.1% on M2 and 39.9% on M3.

Timing on the global routes, before any repair: SS setup -467.7 ps (TNS -9,311), FF hold -129.1
ps (TNS -17,462). The same global route of C3 (run G3, ``4_cts.odb`` of C3 routed again in a probe
with the stage's settings, timing read before repair) gave -498.3 ps, and its paths were read:

- Setup: the 30 worst endpoints are all ``u_filter.compare_lit[*]``. The path starts at a
  ``u_gather.flt_reference`` flop, whose bit is compared against every texel of the footprint, and
  runs through a chain of BUFx2 and BUFx3 fanout buffers at 180 to 280 ps of slew and an AO21x1
  that drives 35.7 fF at 464 ps of slew. Placement had estimated these wires shorter; the delay is
  in slew, not in logic depth.
- The scan enable reaches the ISP stage flops through five BUFx2 in series at 190 to 250 ps of
  slew; those paths still met timing (+96.7 ps).
- Hold at FF: the worst endpoints are the ISP input stage (``u_isp.stage1_data[*]``, -71 ps),
  captured about 60 ps after the mean register arrival against which the port budgets count.

The repair therefore starts with slew and capacitance: ``repair_design -slew_margin 35
-cap_margin 20`` fixed 717 slew violations with 1,141 buffers in 583 nets and 342 resized cells,
after which only 22 endpoints missed setup, and ``repair_timing -setup -setup_margin 20`` cleared
them. ``repair_timing -hold -hold_margin 10`` inserted 10 buffers and stopped with RSZ-0064
(unable to repair all hold checks within margin).

.. list-table::
   :header-rows: 1

   * - after the global-route repair
     - SS
     - FF
   * - setup WNS / TNS
     - +14.7 / 0
     - +235.8 / 0
   * - hold WNS / TNS
     - -19.8 / -40.2
     - -58.1 / -300.7

The worst hold path left is a scan link inside one gather slot,
``u_gather.gen_slot[1].gen_row[0].gen_column[0].quad[26]`` to ``quad[62]/SI``, whose capture clock
reads 395.6 ps at FF on the global routes against 252.9 ps at the launch. Read on the same
database with placement estimates (clock wires as M5), the two clock pins are 43 ps apart and the
link meets hold by +32.7 ps, so the global-route estimate of that leaf net is the cause, and the
hold left here is judged on the extracted wires after detailed routing.

Detailed route, all iterations (R1)
-----------------------------------

The routing stage (then one stage for global and detailed routing) went on to detailed routing
of the repaired global routes on 8 threads. The router's iterations over the whole die:

.. list-table::
   :header-rows: 1

   * - iteration
     - elapsed
     - violations after it
     - of which M2 / M3 / M4
   * - 0
     - 39 min 47 s
     - 21,765
     - 10,784 / 5,143 / 3,372
   * - 1
     - 1 h 8 min 58 s
     - 4,032
     - 1,411 / 1,288 / 893
   * - 2
     - 49 min 30 s
     - 2,787
     - 991 / 837 / 643
   * - 3
     - stopped 6 minutes in
     -
     -

Most violations are end-of-line keep-outs, spacing and shorts on M2 and M3, around the cells'
pins. The router took 22 to 25 GB. At that rate it would not have ended in time for the whole
sign-off run of this pass, so it was stopped in its fourth iteration; a stopped router writes no
database. The stage was then split in two (``flow/global_route.tcl`` writes
``5_1_global_route.odb`` with its guides, ``flow/route.tcl`` routes from it in detail), so that the
router can be rerun without the global route and its repair, with more threads
(``ROUTE_THREADS``) and, where a dirty layout is wanted early, an end after a given iteration
(``ROUTE_END_ITER``).

Detailed route ended after two iterations (R2)
----------------------------------------------

``flow/route.tcl`` from R1's ``5_1_global_route.odb`` (commit ``ca9ea2b``), 14 threads,
``ROUTE_END_ITER=1``, which ran the router's iterations 0 and 1 (29 and about 45 minutes) and
ended with the 4,032 violations of iteration 1, the same count as R1 at that point. Antenna check:
0 violations (the kit has no antenna rules). Design area 14,308 um2, 58% of the core.

Timing on the extracted wires (OpenRCX, the platform's rules), both corners in one session:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup WNS / TNS
     - -19.9 / -36.3
     - +235.3 / 0
   * - hold WNS / TNS
     - +2.7 / 0
     - -27.4 / -179.4
   * - pins over Liberty's 320 ps slew limit
     - 29
     -

- Setup: ``u_gather.flt_reference[10]`` to ``u_filter.compare_lit[19]``, the same depth compare as
  at global route. The reference bit reaches the comparators through ten buffers in series (the
  fanout tree that repair built), about 600 ps of the path, before an XOR, an OR5 and three more
  gates. The sched_loop group meets with +48.7 ps and the isp_stages group with +172.3 ps.
- Hold: a scan link inside one gather slot's gated group,
  ``u_gather.gen_slot[3].gen_row[2].gen_column[0].quad[45]`` to ``quad[46]/SI``, whose capture
  clock arrives 96 ps after the launch clock at FF, although both flops sit behind the same clock
  gate. Three hold buffers are already on the link.
- Slew: 29 pins from 2 to 111 ps over the limit, in ``u_gather`` and ``u_filter``, the worst on
  four B inputs of ``u_gather`` cells at 431 ps.

The ECO stage, which would repair these, was not run on R2 (``ECO_SKIP=1``): its incremental form
was written in this pass and has been run only on the 30,000-cell test design. The final stage
(fill, netlist, DEF, abstract, GDS) took 55 s.

Whole sign-off run (S1)
-----------------------

``signoff run signoff/spicebush_src.toml --record`` on R2's final database and GDS, 12 cores, 19.5
minutes: SIGNOFF FAIL, 21 checks passed, 7 failed (routing, drc, lvs, slack, clocks, electrical,
ir), and frozen, antenna, rebuilt, levels, faults and record not applicable. The figures are in
``runs/signoff.csv``; every failed item is a row of ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup func SS -19.9 ps (3 endpoints), TT +164.2, FF +223.9; shift SS +429.2; hold func SS
       +11.6, TT -14.0 (7 endpoints), FF -27.4 (9 endpoints), the same in shift
   * - clocks
     - latency 404.5 ps, skew 153.0 ps, port skew 44.6 ps; clock-pin slew at TT 251.2 ps, 154 of
       9,158 pins over 60 ps
   * - electrical
     - 29 pins over 320 ps at SS, 10 at TT, 4 at FF
   * - power (workload, TT)
     - 55.7 mW: SRAMs 40.0, internal 30.4, switching 7.3, clock 3.2, leakage 1.3
   * - ir
     - VDD 11.6% (81.4 mV), VSS 8.5% (59.5 mV), worst at ``u_delay.u_delay_ram.u_ram``
       (185.9, 64.0) um
   * - routing
     - 3,352 router violations, 428 shorts
   * - drc
     - 190 violations of the kit's deck
   * - lvs
     - 233 shorts (metal traced to the cells' pins; the kit has no LVS deck)
   * - passed
     - lock, design, bench, coverage (100% lines and branches), mutants (93.3% and 100%), gatesim,
       size, equiv, rtl, structure, crossings, placement, macros, grid, power, corners, parasitics,
       sdc, constrained, exceptions, goals

The own scripts on the same database (``make own-checks CHECK_DB=.../6_final.odb``): scan flush of
all 16 chains of the final netlist, four-state reset, both path groups in both modes (met, no
exception on them), SLVT share 15.2% of 59,623 cells, and the outline pass. The clock-slew script
reads 257.2 ps at SS on the same pin as sign-off and passes only because ``constraints/func.sdc``
sets no ``-clock_path`` transition limit; sign-off's clocks check holds the kit's 60 ps and fails.
