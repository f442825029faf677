A clean detailed route, the ECO stage and sign-off
==================================================

R5 is R4's layout (record 06) routed to the end: the same stages up to the global route, from
R4's build folder, with the flow of commit ``93e24c9``; only the detailed route ran again, with
no ``ROUTE_END_ITER``. The stages before it were up to date by content (``flow/stage.sh``), so
they were not redone. The command, from a checkout of ``93e24c9`` at the path of R4's::

    make route BUILD=... THREADS=8 ROUTE_THREADS=12

The ECO stage, final stage and views then ran from branch commit ``7adb5b1`` (``93e24c9`` with
the two ECO commits ``079bc41`` and ``96f1358`` of main; the Makefile and ``flow/eco.*`` only, so
that every earlier stage stayed up to date)::

    make views BUILD=... THREADS=8 ROUTE_THREADS=12

Detailed route
--------------

The router's own lines (``5_route.log``), 12 threads:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - elapsed
   * - 0
     - 15,744
     - 32 min 28 s
   * - 1
     - 1,934
     - 48 min 44 s
   * - 2
     - 1,388
     - 26 min 24 s
   * - 3
     - 101
     - 14 min 30 s
   * - 4
     - 3
     - 2 min 17 s
   * - 5 to 10
     - 2
     - about 2 min in all
   * - 11
     - 0
     - 49 s

In all 2 h 06 min 49 s of the router (23 h 04 min of CPU), peak 24.9 GB, and 7,839 s for the
stage. The count after each of the first two iterations equals R4's on 14 threads (15,744 and
1,934). Wire length 498,464 um (M2 102,932, M3 145,479, M4 92,052, M5 62,886, M6 68,324, M7
26,789 um), 618,080 vias; 58% utilization. The routed report is empty.

After iteration 2, 669 of the 1,388 markers (48%) lay in x 20 to 60 um, y 0 to 20 um, the
ISP stage-1 field, with 82 in the 2 um tile at (28, 8) um. The cells there were read from the
database: the 6 x 6 um square x 26 to 32, y 6 to 12 um holds 139 BUFx2 buffers, 136 of them on
the chains from an ``isp_in_data`` port to its stage-1 flop's D pin, at 68% cell area. Each such
chain, traced net by net for four bits, is five or six hold buffers, the port buffer and one
more hold buffer (``isp_in_data[29]``: hold9748, hold6558, hold9749, hold5564, hold6559,
input4161, hold6560, then the flop). The ISP inputs' minimum delay is 0 from the mean register
arrival, and the stage-1 flops are clocked later than the mean: on R5's routed wires at FF (flow
session, both corners loaded), bit 29's flop is clocked at 271.1 ps against the reference's
226.7 ps, so without its hold buffers the path would miss hold by 38.8 ps (48.8 ps with the
flow's 10 ps margin); its six hold buffers add 72.0 ps, and the path meets hold by 33.2 ps. R5's database holds 5,422 BUFx2 hold buffers in
all. The router cleared this field from
iteration 3 on, so it did not hold the route up, but it set the time of iterations 1 and 2.

With both corners in one session on the extracted wires (``route:`` lines): SS setup +32.0 ps,
FF hold +2.3 ps, SS hold +11.2 ps.

The ECO stage on R5
-------------------

The ECO stage now runs in rounds (``flow/eco.sh``), each an OpenROAD session that reads the last
round's database and parasitics, until a round finds nothing to repair. A round repairs setup,
slew and capacitance, repairs hold to 10 ps when hold is under 6 ps (the gap measured between
the flow's two-corner session and sign-off's one-corner session on port paths), and moves a
clock leaf buffer to its register pins when a pin reads over 55 ps at SS (about 4 ps under the
kit's 60 ps at TT, from R4's 67.0 ps at SS against 61.8 ps at TT). Only new, resized and moved
cells are legalized, and only their nets lose their wires.

Round 1 on R5 (8 threads) read setup +32.0 ps, hold +2.3 ps, no slew or capacitance
violation, no marker, and one clock leaf over 55 ps: ``clknet_3_1_0_u_footprint.out_clk``,
66.3 ps at ``u_footprint.out_reference[8]``, its BUFx12 39.9 um from its 13 flops and beside a
dummy load (``clkload619``), which had kept the leaf out of the tree stage's own move. The round
moved the buffer and its dummy load, added 156 hold buffers (no delay cell was needed after
``repair_timing``), and left 314 nets to route. The router then swept the whole design as in
the routing stage's first iteration (50% in 26 minutes) and stopped::

    [ERROR DRT-1231] Pin u_gather.gen_slot\[4\].gen_row\[1\].gen_column\[1\].quad\[27\]$_DFF_P_/SE does not have access point

on a scan-enable pin whose net the round had not touched. The stage caught the error, but the
error's own text is only ``DRT-1231``, so it found no pin to unroute and stopped. The stage now
reads the router's log back (``utl::teeStringBegin``), unroutes the named pins' nets and runs
the router again (commit ``7e08eb5``). That stage was then run once more on a copy of R5's
routed database, 6 threads, outside the make flow: the same round, the same DRT-1231 on the same
pin 33 minutes in; the stage named the pin's net (``net994``), took its wires off and started the
router again. The second router run had passed 40% of its first iteration with 809 violations
open and no DRT-1231 when it was stopped, after 20 minutes, to end the session between runs. So
the retry works up to there; whether the round ends clean is not known. An ECO round on this design costs about as much as the router's first iteration,
which R5's earlier trial on R4's unfinished database also showed (20% in 29 minutes on 3
threads, 21 GB, stopped to keep memory for R5).

The final stage and views therefore ran with ``ECO_SKIP=1``, on R5's routed database as it is.

S4: whole sign-off on R5
------------------------

S4 is ``signoff run signoff/spicebush_src.toml -D build=... --record -j 12`` from main at
commit ``7e08eb5``, with the routing, drc and lvs rows taken off the pending list before it
ran. It took about 20 minutes and ended::

    SIGNOFF OPEN spicebush_src (not signed off): 26 passed; open: slack, clocks

Against S2 on R4:

.. list-table::
   :header-rows: 1

   * - figure
     - S2 on R4
     - S4 on R5
   * - router violations, shorts
     - 1,424, 159
     - 0, 0
   * - kit deck DRC, LVS shorts
     - 89, 100
     - 0, 0
   * - setup, func SS / TT / FF
     - +80.2 / +174.7 / +222.0 ps
     - +82.5 / +174.0 / +222.7 ps
   * - hold, func SS / TT / FF
     - -2.1 / +3.5 / -1.6 ps
     - -1.7 / +1.7 / -2.9 ps, ``scan_in[3]`` and ``scan_in[5]`` into SI pins
   * - clock-pin slew at TT
     - 61.8 ps, 8 pins over 60
     - 60.9 ps, 6 pins over 60, all on the ``u_footprint`` leaf
   * - clock latency, skew, port skew at SS
     - 389.2, 120.5, 49.8 ps
     - 388.5, 121.7, 50.7 ps
   * - IR drop VDD / VSS
     - 1.75%
     - 1.75% / 1.59%
   * - power on the workload (TT)
     - 54.7 mW
     - 54.7 mW (SRAMs 40.2, clock 3.3, leakage 1.3)

Every other check passed, among them electrical (no slew or capacitance violation), crossings,
equivalence, gate-level simulation of the final netlist, exceptions and the goals. The own
checks (``make own-checks`` on R5's final database) pass: scan flush of all 16 chains, reset X,
``sched_loop`` +231.8 ps and ``isp_stages`` +157.9 ps at SS with no exception, SLVT 12.3% of
59,894 cells, outline; the own clock-slew script reads 66.3 ps at SS at the same pin.

The two misses are 2.9 ps of hold on two port paths and 0.9 ps of clock slew on one leaf. Both
are what the ECO round above was to repair.

R6: hold repair with delay cells (global route only)
----------------------------------------------------

R6 tests two fixes at their causes, judged at global route while R5's ECO stage ran; its
detailed route was not run in this session, so nothing below rests on it as a layout. It ran
from branch commit ``45002e1`` (not merged), 4 threads, in its own build folder:

- Hold repair frees the HB delay cells for ``repair_timing -hold`` alone (a ``repair_hold``
  procedure in ``flow/setup.tcl``, used by every stage). They are barred with the other
  fractional-drive cells, and without them the repair strings BUFx2 chains. A trial on R4's
  routed database first showed that the freed cells are taken (HB4xp67).
- The tree stage's leaf move also takes a leaf that carries dummy loads (``clkload*``) and
  moves them with the buffer. R4's slowest clock leaf was such a leaf (below).

.. list-table::
   :header-rows: 1

   * - figure
     - R4 (as R5)
     - R6
   * - hold cells in the global-routed database
     - 5,422 BUFx2
     - 2,127 HB4xp67 and 3 BUFx2
   * - hold insertions reported at placement / tree / global route
     - 706 / 1,430 / 144
     - 499 / 229 / 160
   * - leaves split / leaf buffers moved at the tree
     - 53 / 55
     - 152 / 150
   * - worst clock slew at the tree, SS, placement parasitics
     - 54.6 ps
     - 36.7 ps
   * - cells after global route
     - 59,894
     - 56,695
   * - global-route wire length
     - 596,287 um
     - 570,017 um
   * - M2 / M3 / M7 use at global route
     - 48.3% / 41.2% / 10.1%
     - 47.0% / 40.6% / 5.1%
   * - setup SS / hold FF after the stage's repair
     - +16.7 / +9.7 ps
     - +19.7 / +3.0 ps

R6 has 3,200 fewer cells and 4% less wire, and no overflow. Its detailed route is the next
step, not yet run.
