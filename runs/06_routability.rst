Routability of the full design
==============================

The first full route (R1, R2 in record 05) left 21,765 detailed-routing violations after the
router's first iteration and 4,032 after its second, where a flat ASAP7 block of this size is
expected to route clean in under an hour on 8 threads. We read R2's violation report before
changing anything, and put every fix that the data supported into one run (R3, from commit
``3542822`` onwards, 8 threads, detailed routing on 14).

Where R2's violations lie
-------------------------

R2's ``5_route_drc.rpt`` (4,032 markers), binned by layer and rule, by 20 um tile, and by the
nets named in each marker:

.. list-table::
   :header-rows: 1

   * - layer, rule
     - markers
   * - M2 end-of-line keep-out
     - 744
   * - M3 metal spacing
     - 615
   * - M4 end-of-line keep-out
     - 482
   * - M3 end-of-line keep-out
     - 281
   * - M2 and M3 recheck
     - 417
   * - shorts on M2, M3 and M4
     - 438
   * - other
     - 1,055

Of the 4,032 markers, 1,750 (43%) lie in the bottom 20 um of the die, and 824 in the single
tile at x 80 to 100, y 0 to 20 um. The global route's congestion report named one overfull
tile, at (88.35, 14.25) um, in the same place. The picture below (``06_r2_violations.png``)
shows the markers in red over R2's placement, one colour a unit and the macros dark. It was
drawn by ``scripts/floorplan_map.py`` from a dump of ``5_1_global_route.odb`` made by
``scripts/floorplan_dump.tcl``.

.. image:: 06_r2_violations.png

The suspects, checked against the data:

- South pin fields (suspect e). ``place_pins`` had packed the 272 ISP input pins into 15 um
  (die x 45 to 60 um) and the 140 fill pins into 13 um (x 95 to 108 um), one track apart on M5
  and M7, although the constraints allowed the whole ISP corridor and the whole bank cluster.
  Behind them sat their port buffers and, for the fill inputs, most of the port-path hold
  buffers: 45 to 61 hold buffers in each 5 um bin at x 90 to 110, y 0 to 10 um, with the bins
  filled to 58 to 81% by cell area. These tiles hold the largest clusters of markers.
- Power grid (suspect a). 728 markers name VDD or VSS. 443 of them are M3 spacing faults, and
  all but a few lie within 0.2 um of an M5 strap's x, that is, beside the M2-to-M5 via stacks
  that join the follow-pin rails to every M5 strap. They are 18% of the total. The M5 straps
  are on the platform's own pitch (5.4 um), and the drop figures (record 07) leave no room to
  thin them, so the grid is unchanged. The global route already counts these stacks as
  blockages.
- Layer adjustments (suspect b). R1's global route promised 44% of M2 and 40% of M3, and most
  markers are on M2 and M3 at the cells' pins.
- Pin access (suspect c). Placement had no cell padding. The 5 um bins of the centre and the
  south band were filled to 55 to 80% by cell area, while the core as a whole was at 55%.
- Bank channels (suspect d). The channel tiles (x 60 to 80 um at mid-height) hold 244 markers,
  fewer than the south pin fields, and one 5 um bin in the west channel was filled to 95%.

Fixes in R3
-----------

- The ISP and fill pins are placed by hand, evenly over their spans, alternately on M5 and M7
  (``flow/floorplan.tcl``): ISP 0.097 um apart over the corridor (die x 30.71 to 57.22 um), each
  ``isp_out`` bit above the ``isp_in`` bit of the same index, and fill 0.84 um apart under the
  bank cluster (57.22 to 174.85 um).
- One site of padding on the right of every cell in detailed placement, and one site on each
  side in global placement.
- Global-route layer adjustments M2 0.4, M3 0.35, M4 0.25, M5 to M7 0.2 (from 0.3, 0.25 and
  0.2).
- The depth reference is copied once per gathered quad (the setup fix of record 07), which
  removed the buffer trees that repair had strung across the filter.

Placement (P7) and clock tree (C5)
----------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - P6 / C4 (``81877ba``)
     - P7 / C5 (R3)
   * - placement SS setup WNS
     - +0.7
     - +170.4
   * - placement FF hold WNS
     - +9.8
     - +9.0
   * - cells after placement repair (taps aside)
     - 52,448
     - 53,307
   * - SLVT share
     - 16.7%
     - 16.2%
   * - utilization after placement repair
     - 54.6%
     - 55.1%
   * - clock tree SS setup / FF hold WNS
     - +21.0 / +7.4
     - +43.8 / +8.1
   * - hold buffers in the tree stage
     - 2,781
     - 2,992
   * - worst register clock-pin slew at SS (placement parasitics)
     - 61.6
     - 57.4, no pin over 60

The 170 ps of setup at placement come from the reference copies: the single register's buffer tree
across the filter had been the worst path of every earlier placement.

The first tree of R3 read 91.5 ps of clock slew at SS, with 69 clock pins over 60 ps. The worst leaf
was a BUFx12 at (156.0, 52.9) um driving 13 flops of one gather quad at x 188 to 198 and y 22 to
41 um: the tree builder leaves a leaf buffer at its branch point, and the 64 flops under each quad's
gate spread over up to 80 x 51 um with their data. Smaller sink clusters
(``-sink_clustering_max_diameter 20``) changed nothing, since the tree under a gate of 64 sinks is
not clustered. Buffering long clock wires every 15 um (``repair_clock_nets -max_wire_length 15``,
1,598 buffers) took the worst slew to 38 ps but unbalanced the tree, to -205 ps of hold at the
fast corner, and was dropped. The tree stage now splits each leaf whose sinks span more than 20 um
at the median of its longer side, giving each part a copy of the leaf buffer driven from the same
net (54 nets, 65 copies), and moves every other leaf buffer that lies more than 10 um from the
centre of its sinks to that centre (68 buffers). Every sink keeps the same number of buffers above
it, and the worst slew fell to 57.4 ps with no pin over 60.

Global and detailed route of R3
-------------------------------

The global route of R3 ended with no overflow, at 52.1% use of M2, 43.3% of M3, 34.7% of M4 and
32.2% overall, after 22 overflow iterations spread over its three passes (21.5 minutes for the
stage). On its routes setup read +13.2 ps at SS and hold -7.5 ps at FF before repair, and +23.0 and
+9.9 ps after it (713 buffers for 503 slew violations, 141 hold buffers).

The detailed route ran on 14 threads from 22:08:

.. list-table::
   :header-rows: 1

   * - iteration
     - R1 (8 threads)
     - R3 (14 threads)
   * - 0
     - 21,765 violations, 40 min
     - 16,189 violations, 31 min
   * - 1
     - 4,032, 69 min
     - about 4,400 at 90% of the iteration, 44 min
   * - 2
     - 2,787, 50 min
     - not run

The padding, the spread pins and the higher adjustments cut the first iteration's count by a
quarter, but the second iteration came out where R1's had. The router was stopped in its second
iteration, since at that rate it could not end in the session's time, and a stopped router
writes nothing.

The picture of R3's placement showed why the global route still used so much wire: both ISP
register stages sat in the north centre of the die, at x 60 to 200 um and y 80 to 128 um, far
from their pins in the corridor at x 30 to 57 um. All 544 of their pin nets, and the 272
stage-to-stage nets, crossed the bank cluster, where the requirements warn that the corridor must
not compete with the crossbar. The cause was ``global_placement -skip_io``, which leaves the pins'
nets out of the wirelength. The pins are placed in the floorplan, so the option is not needed.

R4: placement with the pins' nets
---------------------------------

R4 is R3 with ``-skip_io`` taken out of global placement (commit ``93e24c9``). Both ISP stages now
sit at their pins. In R4's global-route database every one of the 544 stage flops lies within 7 um
of its pins' edge; 476 of them lie inside the corridor's x span (30.71 to 57.22 um) and the other
68 at most 6 um beyond it, at x 24.8 to 29.7 and 58.4 to 61.1 um. In R3 none lay within 20 um of
its edge.

.. list-table::
   :header-rows: 1

   * - figure
     - R3
     - R4
   * - placement SS setup / FF hold WNS
     - +170.4 / +9.0
     - -2.4 / +9.9
   * - cells after placement repair, SLVT share
     - 53,307, 16.2%
     - 52,476, 13.4%
   * - clock tree SS setup / FF hold WNS, hold buffers
     - +43.8 / +8.1, 2,992
     - +5.7 / +8.0, 1,430
   * - worst clock-pin slew at SS (placement parasitics)
     - 57.4, no pin over 60
     - 54.6, no pin over 60
   * - global-route wirelength
     - 673,977 um
     - 596,287 um
   * - global-route use of M2 / M3 / M4 / overall
     - 52.1 / 43.3 / 34.7 / 32.2%
     - 48.3 / 41.2 / 27.1 / 28.1%
   * - global-route overflow iterations, stage time
     - 22, 21.5 min
     - 6, 10 min
   * - SS setup / FF hold WNS after the global-route repair
     - +23.0 / +9.9
     - +16.7 / +9.7

R4's worst placement path is ``scan_en`` into the fill write address, which the tree stage's repair
closed.

Detailed route of R4, and the whole sign-off run
------------------------------------------------

R4's detailed route ran on 14 threads with ``ROUTE_END_ITER=1``, since a run to the end could
not have been signed off in the session's time:

.. list-table::
   :header-rows: 1

   * - iteration
     - R1 (8 threads)
     - R3 (14 threads)
     - R4 (14 threads)
   * - 0
     - 21,765
     - 16,189 (31 min)
     - 15,744 (32 min)
   * - 1
     - 4,032
     - about 4,400 at 90%, stopped
     - 1,934 (44 min)

The first iterations of R3 and R4 counted nearly the same violations at every tenth of the die
(3,836 and 3,820 at 40%, 7,107 and 7,103 at 60%, 9,519 and 9,520 at 80%), although the ISP
stages had moved, so most of what the first iteration finds lies at things that the placement
change left in place: cells' pin access, the power grid's via stacks, the macros' pins. The
second iteration is where R4 gains: without the ISP wires across the cluster it repaired twice
as many. Of R4's 1,934, 998 lie away from the power straps, the macros and the pin bands, 467 at
an M5 strap or naming VDD or VSS, 311 in the south and north pin bands and 158 within 3 um of a
macro. The densest field is now the ISP stage-1 flops with their port and hold buffers behind
the south pins, 575 markers at x 20 to 60 um and y 0 to 20 um (``06_r4_violations.png``).

.. image:: 06_r4_violations.png

On the extracted routes R4 read +29.7 ps of setup at SS and +3.2 ps of hold at FF, with both
corners in one session. The ECO stage was skipped (``ECO_SKIP=1``), and ``make views`` wrote the
final database, the GDS and the hand-off views.

S2 is ``signoff run signoff/spicebush_src.toml --record -j 12`` on R4, from a second checkout
of commit ``93e24c9`` (whose lock check found no lock beside it to compare, and reads N/A). It ended in
21 minutes with SIGNOFF FAIL: 21 checks passed, ``slack`` and ``electrical`` failed, and
``routing``, ``drc``, ``lvs`` and ``clocks`` failed under S1's pending rows. Against S1:

.. list-table::
   :header-rows: 1

   * - figure
     - S1 on R2
     - S2 on R4
   * - setup, func SS
     - -19.9 ps
     - +80.2 ps
   * - hold, func SS / TT / FF
     - +11.6 / -14.0 / -27.4 ps
     - -2.1 / +3.5 / -1.6 ps, one port path each
   * - clock-pin slew at TT
     - 251.2 ps, 154 pins over 60
     - 61.8 ps, 8 pins over 60
   * - slew violations
     - 29
     - 0
   * - IR drop, worst rail
     - 11.6% (eight feed points)
     - 1.75% (SoC bump model, M8 at 10.8 um)
   * - router violations, shorts
     - 3,352, 428
     - 1,424, 159
   * - kit deck DRC, LVS shorts
     - 190, 233
     - 89, 100
   * - power on the workload
     - 55.7 mW
     - 54.7 mW

The two S1 rows that nothing fails under any more (setup at SS and slew) were removed, and the
others were rewritten with S2's figures. S3 is the same run again, with that list, from the
project's own checkout.

S3 ran at commit ``b860ca7`` in 21 minutes and ended with SIGNOFF OPEN: 24 checks pass (lock,
record and goals among them), and routing, drc, lvs, slack and clocks fail only under their
pending rows.
