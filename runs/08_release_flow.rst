The ECO round on R5, and a flow that needs none
===============================================

The ECO stage with the DRT-1231 retry on R5
-------------------------------------------

The ECO stage of commit ``7e08eb5`` (the router's log read back after DRT-1231) ran on R5's
routed database through make, from branch r5 with that commit's ``flow/eco.tcl`` (branch
commit ``16af6bb``; every earlier stage stayed up to date by content)::

    make views BUILD=... THREADS=8 ROUTE_THREADS=12

Round 1 was R5's first round again (record 07): setup +32.0 ps, hold +2.3 ps, one clock leaf
over 55 ps at SS, its buffer and dummy load moved 39.9 um, 156 hold buffers, 314 nets to
route. The router, 8 threads, from ``5_eco.log``:

.. list-table::
   :header-rows: 1

   * - router run
     - what happened
     - time
   * - attempt 1
     - DRT-1231 on ``u_gather.gen_slot[4].gen_row[1].gen_column[1].quad[27]$_DFF_P_/SE`` in
       iteration 0, raised when the iteration reached 50%; the stage unrouted ``net994`` and
       started the router again
     - about 26 minutes
   * - attempt 2, iteration 0
     - 1,510 violations
     - 50 min 22 s (6 h 31 min of CPU), 24.3 GB peak
   * - attempt 2, iteration 1
     - 1,236 violations
     - 43 min 53 s
   * - attempt 2, iteration 2
     - DRT-1231 on ``u_gather.gen_slot[2].gen_row[0].gen_column[2].quad[4]$_DFF_P_/D``, an
       untouched pin, at 40%; the stage unrouted ``u_gather._01199_`` and started attempt 3
     - 6 minutes
   * - attempt 3
     - the stage was ended in its first minutes
     -

Pin access itself found an access point for every pin (``#stdCellPinNoAp = 0`` in both the
routing stage's and the ECO's logs); the error came later, inside the router's iterations, on
pins of cells the round had not moved. The router read the guides of every net (575,730) and
assigned tracks to all of them, and each of its first iterations swept the whole die, so one
ECO route here costs what the routing stage's first iterations cost, and each DRT-1231 starts
it from the beginning. At two DRT-1231 stops in one round, a round that reaches its end would, by that rate,
take three hours or more, and the release run must repeat it. The round was stopped, and the
two misses it was to repair were taken back to the stages that make them.

Changes for the next layout
---------------------------

Both misses of S4 are now handled before the router, so that the ECO stage has nothing to do on
a layout that sign-off passes:

- **Clock-pin slew.** The tree stage's leaf move takes leaves with dummy loads and moves the
  loads with the buffer (R6, commit ``e630a50`` on main). R5's slow leaf was one of them.
- **Hold on input ports.** Hold repair uses the HB delay cells, freed for it alone (R6), and the
  flow SDC takes 6 ps off every input port's minimum delay (commit ``7bb2fcb``). In S4 the
  sign-off session read ``scan_in[5]`` into its SI pin 5.2 ps worse at FF than the flow's routed
  two-corner report (-2.9 against +2.3 ps): with both corners loaded, ``at_mean_arrival`` takes
  a reference register that the fast corner clocks later. The sign-off mode files keep a
  minimum input delay of 0. A check on R5's placed database shows the two values
  (``report_checks -path_delay min -from scan_in[5]``: input external delay -6.00 ps with the
  flow SDC, 0.00 ps with the func SDC).
- **ECO triggers.** A round now runs for hold under 0 ps under the flow SDC (6 ps before, when
  the SDC had no port margin) and for register clock pins over 60 ps at SS (55 ps before). R4
  and R5 read 67.0 and 66.3 ps at SS where sign-off read 61.8 and 60.9 ps at TT, a ratio of
  0.92, so 60 ps at SS is about 55 ps at TT.

R7: the current flow from a clean clone
---------------------------------------

R7 is ``make signoff`` from a clean clone of main at ``7bb2fcb``, with an empty build folder::

    make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_FLAGS=--record

It was meant as the release run. It reached the ECO stage, whose round was stopped (below); the
final stage and views then ran in the same clone with ``make views THREADS=8 ROUTE_THREADS=12
ECO_SKIP=1``, so R7 is not the release run.

Synthesis to global route took 35 minutes (8 threads, beside a CI run). Hold repair inserted
504 cells at placement, 360 at the tree and 182 at global route, and the routed database holds
2,188 HB4xp67 and 2 BUFx2 hold cells (R5: 5,422 BUFx2). The tree stage split 152 leaf nets with
186 buffer copies and moved 150 leaf buffers to their sinks; its worst clock slew was 36.7 ps.
Global route (``route:`` lines, both corners in one session):

.. list-table::
   :header-rows: 1

   * - figure
     - R5 (R4's global route)
     - R7
   * - cells after global route
     - 59,894
     - 56,748
   * - global-route wire length
     - 596,287 um
     - 570,498 um
   * - M2 / M3 / M7 use, overflow
     - 48.3% / 41.2% / 10.1%, none
     - 47.0% / 40.6% / 4.9%, none
   * - setup SS / hold FF after the stage's repair
     - +16.7 / +9.7 ps
     - +12.7 / +7.5 ps

The detailed route, 12 threads (``5_route.log``): 14,553 / 1,593 / 741 / 8 / 2 ... / 0
violations, zero after the fourteenth iteration, in 1 h 43 min 26 s (19 h 13 min of CPU, peak
24.0 GB; R5 took 2 h 06 min 49 s). Iterations 1 to 4 took 27, 41, 22 and 10 minutes. Wire
475,074 um, 586,307 vias (R5: 498,464 um, 618,080). Routed, with both corners in one session:
SS setup +13.9 ps, FF hold -2.4 ps at ``u_filter.compare_frac_x[4]/D``.

The ECO round read exactly that (``eco: round 1 in: setup WNS 13.9 ps, hold WNS -2.4 ps, 0 slew
and 0 capacitance violations, 0 DRC markers, 0 clock nets over 60 ps at SS``), repaired hold to
10 ps with 44 hold buffers (107 cells added, 214 nets to route), and started the router. Having
seen R5's ECO route above, it was stopped at that point: it could not end, nor could final and
sign-off follow it, before the session had to land.

S5: whole sign-off on R7
------------------------

S5 is ``signoff run signoff/spicebush_src.toml -D build=... --record -j 12`` from main at
``7bb2fcb`` on R7's final database (ECO skipped), with the pending list of S4. It took 15.5
minutes and ended::

    SIGNOFF FAIL spicebush_src (not signed off): 26 passed; failed: clocks; open: slack

.. list-table::
   :header-rows: 1

   * - figure
     - S4 on R5
     - S5 on R7
   * - router violations, kit deck DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - setup, func SS / TT / FF
     - +82.5 / +174.0 / +222.7 ps
     - +50.9 / +157.3 / +208.3 ps
   * - hold, func SS / TT / FF
     - -1.7 / +1.7 / -2.9 ps (two input ports)
     - +13.9 / +6.6 / -2.4 ps (one internal endpoint)
   * - clock-pin slew at TT
     - 60.9 ps, 6 pins over 60
     - 40.5 ps
   * - clock latency, skew, port skew at SS
     - 388.5, 121.7, 50.7 ps
     - 387.0, 138.0, 57.3 ps (limit 55.6)
   * - IR drop
     - 1.75%
     - 1.75% (12.3 mV)
   * - power on the workload (TT)
     - 54.7 mW
     - 53.9 mW (SRAMs 40.2, clock 3.4, leakage 1.3)
   * - cells routed, cell area
     - 59,894, 8,470.6 um2
     - 56,748, 8,323.2 um2

The two fixes worked where they were aimed: every input port meets hold, and the clock-pin
slew row of the pending list failed only because nothing failed under it any more (``nothing
fails under the pending row spicebush_src:clocks:slew/*: remove the row``); it was removed. The
misses:

- Hold at FF, -2.351 ps, on ``u_gather.flt_frac_x[4]$_DFF_P_/QN`` to
  ``u_filter.compare_frac_x[4]$_DFF_P_/D`` through ``u_gather._19689_`` (INVx1) and
  ``place3039`` (BUFx2, fan-out 10). The launch flop is clocked at 192.6 ps, behind the gate
  ``u_gather.u_filter_gate``; the capture flop at 256.2 ps, behind ``u_filter.u_compare_gate``
  and four tree delay buffers (``delaybuf_16``, ``_24``, ``_25``, ``_26``). The global-route
  stage's report after its repair read +7.5 ps at its worst hold endpoint at FF, so the routed
  wires took at least 9.9 ps from this path.
- Port skew at SS, func, clk: 57.3 ps against 55.6 ps, 2 of 807 port registers over, worst
  ``u_gather.gen_slot[2].gen_row[1].gen_column[1].quad[8]$_DFF_P_/CLK`` at 444.3 ps against a
  mean of 387.0 ps. The register spread at SS rose from 121.7 to 138.0 ps between R5 and R7,
  whose tree stage split and moved about three times as many leaves; not yet traced further.

The own checks (``make own-checks`` on R7's final database, 3 threads) pass: scan flush of all
16 chains (694 shifts), reset X, ``sched_loop`` +176.3 ps and ``isp_stages`` +231.0 ps at SS
with no exception, SLVT 13.0% of 56,748 cells, outline; the own clock-slew script reads 48.7 ps
at SS at the worst register clock pin.

Next: repair the last hold endpoint without a whole-design route, and bring the two late port
registers back within the port skew limit at the tree stage; then the release run.
