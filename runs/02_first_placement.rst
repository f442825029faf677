First placements at 1,111 ps
============================

Three placements took the full design from the synthesized netlist through floorplan, scan swap,
power grid, global placement, scan stitching and repair at both corners (``make place``, 6 to 8
threads). Timing is OpenSTA on placement parasitics with ideal clocks and the flow SDC, which leaves
scan_en free.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - SS setup WNS / TNS (ps)
     - FF hold WNS (ps)
     - cells
     - utilization
   * - P1
     - depth 4, scan_en with 40% of the clk period outside
     - -103.2 / -118,457 (-1,942 before repair)
     - +9.5
     - 48,042
     - 55.0%
   * - P2
     - depth 5, scan_en with no outside delay in the flow SDC
     - -16.0 / -29.4
     - +10.1
     - 51,657
     - 54.9%
   * - P3
     - bias added in the footprint stage, fanout limit in repair
     - +6.9 / 0
     - +10.1
     - 51,692
     - 54.4%

P1. Before repair the worst path was scan_en to the SE pin of a gather flop, and after repair 983 of
the 984 violating endpoints still started at scan_en::

    0* | ... | -1942.380 | ... | 7131 | u_gather.gen_slot\[1\]...quad\[48\]$_DFF_P_/SE
    444.4  444.4 v input external delay
    ...
   1117.4 v load_slew578/Y (BUFx12_ASAP7_75t_L)
     -92.6   slack (VIOLATED)

The scan enable drives about 8,500 SE pins. With 444 ps of outside delay and a period of 1,111 ps
there was no room for a tree to all of them, and repair_design, fixing slew only, had strung its
buffers into a chain of about 30 in series. Sign-off holds scan_en at 0 in the functional mode and
times it only in the shift mode, at 5,000 ps. The flow SDC now gives it no outside delay, and each
mode file sets its own budget.

P2. The only violations left were three paths into the filter's compare stage::

    u_filter.compare_lit[1]$_DFF_P_/D  1055.1  1071.1  -16.0 (VIOLATED)
    u_gather.flt_depth[0]$_DFF_P_/QN -> u_filter.compare_lit[1]$_DFF_P_/D

The stage added BIAS to the reference depth and then drove 48 16-bit comparators across the centre
of the core. The sum is now formed one stage earlier, in the footprint stage, which keeps an active
copy of BIAS with the window origin, and it travels with the pixel as an 18-bit signed value. The
testbench passes unchanged on the new RTL. scan_en still came out as a chain of buffers, with 46 ps
to spare, so repair now runs with a fanout limit of 24, which makes it build trees.

P3 meets setup at SS and hold at FF at placement. The scheduler loop group has 210.1 ps of slack and
the ISP stages 265.0 ps, neither with any exception on its paths. Cell area is 7,323 um2 against the
plan's 7,000, and the core is 198.2 x 123.9 um (1.60:1) from 53% starting utilization. These figures
rest on ideal clocks and placement parasitics, and on the SRAMs' typical-only view.
