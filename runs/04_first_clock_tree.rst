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

Setup and hold are met after the tree, but at a cost that routing cannot carry. The clk tree's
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

Global routing of that database with the flow's layer adjustments (M2 0.5, M3 0.4, M4 to M7 0.25)
did not converge: it was still in its overflow iterations after more than 30 of 50, so the run
was stopped before detailed routing. Nothing was routed, streamed or signed off from it.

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

Chains are still 584 or 585 flops on clk and 397 on pclk, and the placed-design check and scan
flush pass. The second fix, still open, is in the tree: the sinks of each gated net must be
clustered by distance so that no leaf spans the core, which will also bring the slew under the
kit's 60 ps at the typical corner. The skew between gated and free branches is unchanged, so the
layer adjustments are to be judged again on the congestion map of C2's global route.
