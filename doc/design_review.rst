Spicebush-SRC design review
===========================

The architecture plan was reviewed before design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults shown by a failing case were kept. The plan was fixed,
and the fixed plan was reviewed again, which found four more cases (S1 to
S4). Later changes to the architecture get the same review.

The table gives the covering test or run of each row, not its result.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Depth 2, no fills. The grant and the bank data each passed a
       register, so a slot lived five cycles and two slots carried 2 pixels
       per 5 cycles (80%).
     - high
     - The grant drives the bank pins in its own cycle, and the filter input
       register takes a slot's last quads straight from the banks. A slot
       lives three cycles.
     - ``sustained`` and ``workload`` at the chosen depth, a ``sustained``
       run at depth 2 recorded with the trial synthesis, and the
       ``sched_loop`` group at the slow corner
   * - R2
     - APPLY during frame N with no gap between frames. The TUSER pixel of
       frame N + 1 switched the one active set while frame N's last pixels
       were still in the filter and compositor.
     - high
     - Each unit keeps its own active copy, loaded when the switch flag
       carried by the TUSER pixel passes it. No new capture until the
       compositor has switched.
     - ``apply_frame``, with and without long output back-pressure and with
       a second APPLY during the switch
   * - R3
     - qx0 mod 4 = 1 reads x-banks 1, 2 and 3, and qx0 mod 4 = 3 reads 3, 0
       and 1, so three storage columns cannot give each x-bank a fixed
       column.
     - medium
     - Four columns of three quads (768 bits) with a 2:1 row select and a
       4-to-3 column select at the filter input. Slot area recounted.
     - cell and area count by module of the trial synthesis, recorded in
       runs/ before ``GATHER_DEPTH`` is set
   * - R4
     - The footprint stage, the filter and the fill requests were legs of
       the one-cycle admission, 45 um to 70 um away from the scheduler.
     - medium
     - The next-pixel holding register, the fill requests with their age
       and a registered filter credit sit in ``u_sched``. The loop's group
       covers ``u_sched`` and the bank pins.
     - ``sched_loop`` group report at the slow corner from the first
       placement on, with no exception on its paths
   * - R5
     - ``presetn`` held for four cycles while a master wrote AMBIENT in
       cycle 3. PREADY was high and the write was discarded without error.
     - medium
     - PREADY comes from a register that is low while the synchronized APB
       reset is asserted.
     - ``reset_apb``, ``reset_core`` and ``reset_both``, with an access on
       every port in every cycle of the reset and the first cycle after it
   * - R6
     - Core in reset, APPLY raised, then ``presetn`` cleared the request and
       the registers together just after the core left reset. The core
       still saw the request and captured changing data.
     - medium
     - The APB reset clears the request one ``pclk`` edge before the
       registers.
     - ``apply_handshake``, with ``presetn`` asserted in each cycle around
       a capture deferred by ``rst_n``, and the crossing's
       ``set_max_delay`` of one core period
   * - R7
     - With ``scan_en`` held at 1 in the flow, every clock gate passed no
       edge in OpenSTA, so about 40% of the flops were unclocked and their
       shift hold was never repaired.
     - medium
     - The flow's constraints leave ``scan_en`` free. Only the sign-off
       modes fix it.
     - the flow's constraint check, which fails on an unclocked flop, and
       sign-off hold in ``shift`` at the fast corner
   * - R8
     - A fill delayed pixel k behind pixel k + 1, so their factors finished
       in adjacent cycles, and colour k + 1 arrived a cycle late.
     - medium
     - Two-entry colour read-ahead in the delay memory, refilled in every
       free read phase, and a factor queue of four entries.
     - ``adjacent_factors``
   * - R9
     - Fills on two twice-read banks every eight cycles. The scheduler
       admitted 4 pixels per 9 cycles while 4.5 were offered, and the input
       accepted pixels that nothing could hold.
     - medium
     - The front end stalls on admission, and ``pix_in_tready`` needs room
       ahead of the scheduler as well as a free delay memory entry.
     - ``fill_double_banks``, with the scoreboard checking for lost or
       repeated pixels
   * - R10
     - 54 + 16.72 + 10 + 16.72 = 97.44 um against a bank quad that ended at
       97 um.
     - low
     - Quads are 43.44 um wide, and the floorplan script derives every
       macro position from the LEF sizes.
     - the placed-design check in CI (macros legal, no overlap, halos and
       orientations as planned)
   * - S1
     - Shift mode with ``scan_en`` held at 1 on the port. Every clock gate's
       test enable is then 1, so the clock-gated scan flops were unclocked
       in shift sign-off and their hold went unchecked.
     - medium
     - The shift-mode constraints hold the constant on the scan flops'
       scan-enable pins and not on the clock gates' test enables.
     - sign-off in ``shift`` mode, and a script that fails on an unclocked
       scan flop in shift
   * - S2
     - An APPLY moved the window origin. With addresses relative to the
       origin, every stored quad moved to another address, so the next
       frame read wrong quads unless the whole window was filled again.
     - medium
     - Banks are addressed by the absolute quad coordinate modulo 64 by 32,
       and the ordering of fills against reads is stated. Moving the origin
       within a frame is not supported and is listed as a limit.
     - ``window_edges``, with a window move between frames that keeps the
       overlapping quads valid
   * - S3
     - A pixel with no reads right behind one delayed by a fill. Its slot
       completed first and went to the filter first, so factors and colours
       were paired wrongly.
     - high
     - The filter takes only the oldest occupied slot, and only once it is
       complete.
     - ``adjacent_factors``
   * - S4
     - Ready registers and the logic behind them cleared on the same
       synchronized reset, so ready was still high in the first cycle of
       the reset and a transfer was taken by logic being cleared.
     - medium
     - Port ready registers clear on the synchronizer's output, the logic
       on a copy one flop later, and ready returns one edge after that copy
       falls.
     - ``reset_core``, ``reset_apb`` and ``reset_both``
   * - T1
     - The outline was fixed at RTL freeze at a die of 202.50 x 128.25 um (core 198.18 x
       123.93 um), and the sign-off limits hold that die area, but the *Floorplan* section gave
       only the estimate of 196 x 122 um. Its region table put the ISP corridor at 28 to 54 um,
       while the flow derives 28.55 to 55.06 um from the fixed core, so the last 11 ISP pins lay
       over the table's west bank quad.
     - low
     - The *Floorplan* section gives the fixed core and die once, and the region table is
       recomputed from them.
     - the die-area goal of the sign-off limits, and the placed-design check in CI (pin sides,
       widened die)
   * - T2
     - Power-up with every register in a random state, ``rst_n`` released while ``presetn`` is
       low but before the APB side's reset has cleared the request (its edge 4). The request
       and its synchronizer came up at 1 in about one start state in 30, the core captured
       it as soon as it ran, and STATUS read STAGED with no APPLY written. The real APPLY then
       waited behind the stray set. After scan the same followed from a core reset that ended
       before ``presetn`` fell.
     - high
     - ``presetn`` also passes a synchronizer on ``clk``. The core takes no request while it
       shows ``presetn`` low, for four ``clk`` edges after, and from a scan shift until it
       next shows ``presetn`` low. The synchronizer and the scan flag stay out of the chains.
     - ``make test-power-up`` (bench run ``power_up``, random start states, power-up and
       after-scan orders of the resets), failing on the RTL before the fix
       (``make test-power-up-failures``)
   * - T3
     - An acknowledge path into the APB status synchronizer of 10 ns, which the constraints
       allowed, needs a core reset of 42.3 ns against the 35.6 ns minimum of *Minimum
       lengths* in the interface document.
     - medium
     - Both directions of the clock crossing are bounded to one ``clk`` period, and the
       minimum's derivation counts that delay.
     - sign-off's slack check in both modes at every corner

The first review also recomputed the outline from the area estimate, the pin
counts per edge against the layer pitches, the ISP corridor's tracks and its
stage-to-stage path, the port budget arithmetic, the SRAM figures and the
scan chain lengths, and found that they close. It put the worst fill case
at 8/9 (88.9%). Counted per bank the bound is 7/8 (87.5%), which the
``fill_double_banks`` run confirms at 87.3%, still above the 85% goal.

The changes after RTL freeze were reviewed in the same way: the twelve copies
of the depth reference, one for each gathered quad, the frozen outline, the
hand-placed south and north pins, the placement padding and the routing layer
adjustments. The copies were worked through reset, scan shift, clock gating,
an APPLY and quads outside the window, and the pin plan was checked against
the track pitches, the ISP stage distance and the fill port budget. Only the
outline's missing figures gave a failing case (T1). Two weaknesses were noted
without a failing case. Mutants that change which copy a texel reads cannot be
told apart by any test, since the copies are equal. The fill beat register's
gated group now follows its pins over 118 um, so its clock slew and skew are
read in the clock-tree reports.

Two faults found after release 1.0.1 gave rows T2 and T3. The fix of T2 was
worked through both power-up orders, an APB reset alone, a core reset alone
with a request waiting, and scan followed by the resets in either order. It
leaves three flops outside the scan chains, and the flag that scan sets holds
the capture enable constant in capture cycles, so faults on that enable may not
be detectable by scan patterns.


Limits
------

The window origin moves only at a frame start. A fill that replaces a quad
still read by pixels in flight is ordered only as the interface document
states in section *Requests that meet*.
