Trial synthesis and the gather window depth
===========================================

The first synthesis of the full RTL ran in OpenROAD-flow-scripts at the SS corner with LVT first and
SLVT allowed, hierarchical so that cells could be counted by module (``make synth GATHER_DEPTH=N`` for N from 2 to 6 on the RTL of commit ``0faaef0``).
Cells are the mapped standard cells of ``synth_stat.txt``, the nine SRAMs not counted.

.. list-table::
   :header-rows: 1

   * - GATHER_DEPTH
     - cells
     - area (um2, SRAMs included)
   * - 2
     - 37,159
     - 10,500
   * - 3
     - 39,689
     - 11,000
   * - 4
     - 46,358
     - 11,632
   * - 5
     - 49,976
     - 12,200
   * - 6
     - 55,021
     - 12,800

Depth 5 comes nearest the planned 50,000 cells, so the top's default is now 5. At depth 4 the
largest modules were:

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - area (um2)
   * - u_gather
     - 18,064
     - 2,331
   * - u_coord
     - 9,191
     - 1,220
   * - u_composite
     - 5,869
     - 713
   * - u_filter
     - 4,007
     - 481
   * - u_sched (with u_fill)
     - 3,835
     - 548
   * - u_apb
     - 1,497
     - 204
   * - u_cdc
     - 1,118
     - 155
   * - u_isp
     - 1,088
     - 182
   * - u_footprint
     - 784
     - 93

A gather slot costs about 3,600 cells and 440 um2, more than twice the plan's 1,600 cells, because
each of its 768 storage bits has its own 2:1 row select and the filter input register adds a 4:1
select per bit. The coordinate unit's three 24x16 multipliers are the second largest block.

Throughput at the chosen depth and at depth 2 (review R1), from the testbench:

.. list-table::
   :header-rows: 1

   * - depth
     - run
     - figure
     - source
   * - 5
     - sustained
     - nofill_throughput_pct 100.00
     - ``signoff run --only lock,design,bench``
   * - 5
     - workload
     - fill_throughput_pct 100.00
     - same
   * - 2
     - sustained
     - nofill_throughput_pct 100.00
     - ``scripts/bench_depth.sh 2 OUT sustained workload fill_double_banks``
   * - 2
     - workload
     - fill_throughput_pct 100.00
     - same
   * - 2
     - fill_double_banks
     - 87.3% of one pixel per two cycles
     - same

The ``workload`` run's fills land on random quads and mostly on banks that the current pixels read
once, so it costs nothing measurable. The double-bank run puts every fill write on a bank that each
pixel reads twice, which is the worst case. Each such bank then has seven free cycles in eight, so
the bound is 7/8 (87.5%) at any depth, a little below the plan's 8/9 estimate and above the 85%
goal. Area counts above are synthesis figures before scan, placement and repair.
