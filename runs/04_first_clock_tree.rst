First clock tree and global route
=================================

``make cts`` on P3's placed database (commit ``6729c3a`` RTL, ``flow/cts.tcl`` as committed with
this record, 6 threads). The SRAM clock pins were taken off the clock before the tree and each was
hung on a buffer of its own below the nearest register leaf afterwards. The SDC was read again once
the tree was built, so the port budgets count from the mean register arrival, and repair ran setup
then hold at both corners.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
   * - SS setup WNS / TNS
     - +10.7 ps / 0
   * - FF hold WNS / TNS
     - +6.8 ps / 0
   * - clk latency, registers (SS)
     - 338 to 506 ps, skew 168 ps
   * - pclk latency, registers (SS)
     - 257 to 321 ps, skew 63 ps
   * - hold buffers inserted
     - 10,714 (+5.7% area)
   * - worst register clock-pin slew (SS)
     - 157 ps at ``u_pixel_in.beat_rgb[26]``
   * - utilization
     - 59%

Setup and hold are met after the tree, but at a high cost in hold buffers. The clk tree's
skew of 168 ps comes from the clock-gated groups (gather slots, filter input register), whose
branches the tree builder balances against the free registers only coarsely. Every scan link whose
capturing flop is clocked late then needed hold buffers, because the chains are stitched by
location alone and hop between gated and free registers. The worst slew is a gated leaf of the
pixel input register: the placer put its colour bits beside the delay memory at the east edge and
its depth bits in the west band, and one leaf buffer at x = 50 um drives both::

    Net clknet_2_0__leaf_u_pixel_in.beat_clk
     clkbuf_2_0__f_u_pixel_in.beat_clk/Y output (BUFx12_ASAP7_75t_L) (50, 91)
     u_pixel_in.beat_rgb[26]$_DFF_P_/CLK input (SDFHx1_ASAP7_75t_L) (180, 74)
     u_pixel_in.coord_depth[12]$_DFF_P_/CLK input (SDFHx1_ASAP7_75t_L) (19, 90)

Two fixes follow from this. The first is in the stitcher: flops behind one clock net now stay
together in a chain, the groups ordered by their centres along the same serpentine path, and the
flops within a group by their own places. The placement and tree were run again on it (P4 and C2;
the tree script and every setting unchanged):

.. list-table::
   :header-rows: 1

   * - run
     - SS setup WNS
     - FF hold WNS
     - hold buffers
     - clk skew (SS)
     - worst clock-pin slew (SS)
   * - C1, stitched by location
     - +10.7 ps
     - +6.8 ps
     - 10,714
     - 137 ps
     - 157 ps
   * - C2, stitched by clock group
     - +8.6 ps
     - +7.0 ps
     - 3,017
     - 137 ps
     - 157 ps

A tree built with sink clustering limited to a 30 um diameter and 16 sinks, and with level
balancing, left both figures as they were (156.9 ps and 137 ps), which pointed at the register
grouping rather than the tree's settings. The second fix is therefore in the RTL. The pixel input's
beat register had one clock gate for its colour
bits, which the placer puts by the delay memory at the east edge, and for its depth and flags, which
sit by the coordinate unit in the west band. Each half now has its own gate with the same enable
(P5 and C3):

.. list-table::
   :header-rows: 1

   * - run
     - SS setup WNS
     - FF hold WNS
     - hold buffers
     - clock pins over 60 ps (SS)
     - worst clock-pin slew (SS)
   * - C2
     - +8.6 ps
     - +7.0 ps
     - 3,017
     - 48 of 9,167
     - 157 ps
   * - C3, split pixel input gate
     - +19.1 ps
     - +7.2 ps
     - 2,976
     - 12 of 9,167
     - 61.6 ps

The twelve pins left over 60 ps at SS are on one leaf of a scheduler slot's address register and
two gather quads, at 60.8 to 61.6 ps; the kit's limit applies at the typical corner, where slews are
lower, which only the sign-off run will read. The skew between gated and free branches is
unchanged at 137 ps. Chains are still 584 or 585 flops on clk and 397 on pclk, and the
placed-design check and scan flush pass.

Global routing with the flow's layer adjustments (M2 0.5, M3 0.4, M4 to M7 0.25) ran on C1 and on
C2 and was still in its overflow iterations after more than 30 of 50 in each case, so both runs
were stopped. Those adjustments took half of M2's tracks and 43% of M3's before any signal was
routed. A probe on C3's database with M2 0.3, M3 0.25 and M4 to M7 0.2 (run G1, 6 threads,
``-allow_congestion`` so that it would report in any case) ended with no overflow in 10 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              474161        205907           43.43%             0 /  0 /  0
    M3              702305        271974           38.73%             0 /  0 /  0
    M4              545515        167062           30.62%             0 /  0 /  0
    M5              575515        127982           22.24%             0 /  0 /  0
    M6              480378        146587           30.51%             0 /  0 /  0
    M7              489895         56044           11.44%             0 /  0 /  0
    Total          3267769        975556           29.85%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 668023 um

The routing stage now uses those adjustments, and its own global route of C3 (run G2, 8 threads)
also ended with no overflow, at 30.7% use. Timing on the global routes, before the stage's repair,
read far worse than after the tree::

    route: global slow setup WNS -498.3 ps TNS -10520.5 ps, hold WNS -128.7 ps TNS -5248.0 ps
    route: global fast setup WNS 106.0 ps TNS 0.0 ps, hold WNS -147.6 ps TNS -21175.6 ps

The paths behind these figures have not been read yet, and the stage's repair, detailed routing,
the ECO stage, streaming and the whole sign-off run have not been made on the full design.
