Release run 1.0.2 (R10)
=======================

Release 1.0.2 carries two fixes of the signed-off design. In the RTL the core takes no APPLY
request while it sees the APB reset, and after a scan shift none until it has seen ``presetn`` low
(review row T2, run record 13). In the constraints the ``clk`` to ``pclk`` crossings, and
``presetn``, are bounded to one ``clk`` period instead of one ``pclk`` period (review row T3). The
flow is main's at commit ``bc5fe61``, so the layout also has the spare cells (run record 11) and
the SRAM input pin hold margin of the tree and global-route stages (run record 12), which no
routed layout had before.

R10 is ``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_FLAGS=--record`` from a clean clone of
``bc5fe61`` with an empty build folder, pinned to cores 0 to 7 up to global routing and 0 to 11
from the detailed route on.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figures (flow SDC, ps)
   * - placement repair
     - 53,374 cells, 13.0% SLVT, utilization 55.3%; setup -3.4 / -62.4 at SS, hold +11.2 at FF
   * - tree
     - setup +8.2 at SS, hold +9.7 at FF, SRAM input pins +20.6; worst clock slew 56.0 ps at SS
       (``u_gather.gen_reference[7].reference_copy[16]``), none over 60 ps
   * - global route
     - 0 overflow, 579,700 um; after repair setup +15.5 at SS, hold +10.0 at FF, SRAM input pins
       +21.4
   * - detailed route
     - 14,521 / 1,419 / 649 / 10 / 7 / 4 / 3 / 3 / 0 violations in nine iterations, 1 h 44 min
       on 12 threads, 24.6 GB peak; 477,406 um of wire, 593,504 vias
   * - ECO round 1
     - in: setup +35.0 at SS, hold +1.8 at FF, 0 slew and capacitance violations, 0 markers, one
       clock net over 60 ps at SS (``clknet_4_12__leaf_u_gather.filter_clk``, 91.3 ps at the
       register above)

The ECO route
-------------

The ECO round moved the slow net's driver, ``clkbuf_4_12__f_u_gather.filter_clk``, 58.7 um to
its one register pin and started the whole-design detailed route for the two nets it changed::

    eco: clock net clknet_4_12__leaf_u_gather.filter_clk (91.3 ps at u_gather.gen_reference[7].reference_copy[16]$_DFF_P_/CLK): leaf buffer clkbuf_4_12__f_u_gather.filter_clk and 1 dummy loads moved 58.7 um to the centre of its 1 register pins
    eco: 0 cells added, 2 resized or moved, 2 nets to route, 2 of them had wires

Its first iteration took 42 min on 8 threads and left 812 violations, the second 38 min and
left 790, all metal spacing on M1 (290) and M2 (500). That rate of progress would have needed
many more such iterations, so the route was stopped, and ``make signoff`` was run again in the
same clone with ``ECO_SKIP=1``: every stage up to ``5_route.odb`` was up to date by content, the
routed database went to the final stage unchanged, and the views and the sign-off run followed.
What made the 790 spacing markers was not traced.

The move was also the wrong repair. The net is not a leaf: its driver feeds seven tree buffers
and a dummy load as well as the one register, which the tree builder hung on it 45 um west and
15 um north of the driver. The tree stage's leaf move takes only nets whose loads are registers
and dummies, so it left this net alone, and its estimate read 56.0 ps at SS there against 91.3 ps
on the routed wires. A probe session at TT with the flow's parasitics of ``5_route.odb`` read
80.6 ps at the pin, and S11, with its own extraction, reads 84.7 ps against the kit's 60 ps. The
mean register insertion delay at SS of the views' clock report (362.2 ps) and S11's clock latency
(403.9 ps) differ by 42 ps, against 9 ps in R9, which was not traced.

Sign-off
--------

S11 is the sign-off run inside ``make signoff``, from the clone at ``bc5fe61``. It ended::

    FAIL  clocks       14 of 16 items passed, 1064 s
    SIGNOFF FAIL spicebush_src (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with ``slew/func/TT`` and ``slew/shift/TT`` at ``84.663 ps (at most 60),
u_gather.gen_reference[7].reference_copy[16]$_DFF_P_/CLK; 1 of 9459 pins over``. The lock check
was not applicable because the clone had no lock folder beside it.

.. list-table::
   :header-rows: 1

   * - figure
     - R10 / S11
     - R9 / S9 (release 1.0.1)
   * - setup, func SS / TT / FF (ps)
     - +79.9 / +186.4 / +243.0
     - +49.1 / +148.9 / +205.5
   * - setup, shift SS (ps)
     - +407.1
     - +386.7
   * - hold, SS / TT / FF, both modes (ps)
     - +21.5 / +12.5 / +5.6
     - +28.5 / +14.6 / +5.8
   * - worst ``clk`` to ``pclk`` crossing at SS, func (ps)
     - +649 against 1,111 (``rst_core`` to ``u_cdc.u_status_sync.meta[2]``)
     - bounded to 10,000
   * - clock-pin slew at TT (ps)
     - 84.7 (fail)
     - 40.7
   * - latency, skew, port skew at SS (ps)
     - 403.9, 111.0, 43.1
     - 393.8, 118.8, 41.1
   * - placed cells, cell area (um2), utilization
     - 58,200 (1,056 spares), 8,479.1, 58.2%
     - 56,698, 8,319.4, 57.6%
   * - wire (um), vias
     - 477,406, 593,504
     - 473,848, 584,360
   * - power (mW), IR drop VDD / VSS
     - 54.2, 1.76% / 1.59%
     - 53.8, 1.75% / 1.59%

Every other check passed, DRC and LVS among them. The own checks on the final database: scan
flush (16 chains, 694 shifts), reset X, path groups (sched_loop +154.6 ps, isp_stages +236.7 ps at
SS in func), SLVT share (12.4%) and outline pass; the clock-slew script reads the same register
pin at 91.3 ps at SS and 82.7 ps at FF, with no limit of its own set in the SDC. The SRAM input pin check passes in both modes at FF, the worst pin
``u_delay.u_delay_ram.u_ram/addr_in[0]`` at +16.0 ps (R9: +8.8 ps).

S12 is ``signoff run`` on R10's build from a clean clone of ``d9a672e``, with the lock folder
beside it, the pending row for the slew and the power-up test's bench changes. It ended
``SIGNOFF OPEN spicebush_src (not signed off): 28 passed; open: clocks``, with ``lock`` (2 of 2)
and ``record`` (17 of 17 against S11's runs/signoff.csv) passing.

An early ``signoff run --only slack,clocks`` on the final database, on three other cores while
the views were written, gave the same two slew items and the same slacks.

Not run
-------

A second clean-checkout run of ``bc5fe61`` was not made, so this layout is not yet shown to
repeat. The ECO route was not run to its end.
