Power-up and scan from random register state: a set that nobody wrote
=======================================================================

Every flop comes out of power-up, and out of a scan test, in any state, the APPLY request and the
core's request synchronizer among them. The APB side clears the request only at the fourth
``pclk`` edge after ``presetn`` falls (interface document, section *APB reset*), and the core can
run before that. A request that comes up high and is captured then makes STATUS read 0x2 (STAGED)
with no APPLY written, and the real APPLY waits behind the stray set with the registers locked.

The core therefore takes no request while its own two-flop synchronizer on ``clk`` shows
``presetn`` low, for four ``clk`` edges after it shows it high again, and from any scan shift
until it next shows ``presetn`` low (the flag ``apb_reset_pending``, set by ``scan_en``). This
record covers the test of that hold-off on the RTL of commit ``1d6834e``, which is that of
``bc5fe61``. Two older versions of the RTL are kept as bad inputs.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - RTL
     - source
     - the core holds off the capture
   * - before any fix
     - ``tests/cases/power_up/capture_before_reset.patch`` on ``rtl/``
     - during its own reset only
   * - ``cc9b3cf``
     - ``tests/cases/power_up_scan/capture_after_scan.patch`` on ``rtl/``
     - also while it sees ``presetn`` low and four edges after
   * - ``1d6834e``
     - ``rtl/``
     - also from a scan shift until it sees ``presetn`` low

Runs PU7 to PU12 used the bench and script of commit ``5432450``, and PU13 to PU15 working copies
of them, all on 3 cores while a layout run used the other cores. Of the runs PU1 to PU6 of the
test's first version only PU6 is kept here, since its finding still holds.

The test
--------

The bench's run ``+test=power_up`` starts both clocks within 200 ps of each other, 2 to 6 ns
after time 0. ``+case=`` places the reset pins, and every time is drawn from ``$urandom`` seeded
by ``+seed``. In cases A to E ``rst_n`` is low from the start.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - case
     - reset pins
   * - A
     - ``presetn`` high for 1 to 4 ``pclk`` cycles, then low from 150 ps after a ``pclk`` edge
       (T) to T + 70 ns. ``rst_n`` rises at T + 36.0 to 36.4 ns.
   * - B
     - ``presetn`` falls 40 to 60 ns after the clocks start, and ``rst_n`` rises 0.2 to 1.0 ns
       later. ``presetn`` is held 40 to 70 ns.
   * - C
     - the ``presetn`` pulse lies inside the core reset: it falls at any time up to 30 ns after
       the clocks start (from time 0 in some runs), is held 40 to 70 ns, and ``rst_n`` rises 0.2
       to 40 ns after it ends.
   * - D
     - both low from time 0. ``rst_n`` rises 36 to 60 ns after the clocks start, and ``presetn``
       0.2 to 40 ns later, at least 40 ns after the start.
   * - E
     - ``rst_n`` rises 36 to 60 ns after the clocks start, and ``presetn`` falls up to one
       ``clk`` period later and is held 40 to 70 ns.
   * - F
     - after scan: ``scan_en`` high for 20 to 200 ``clk`` cycles, then one pulse on each pin in
       one of three orders, described below.

In case F the RTL has no chains, and ``scan_en`` only opens every clock gate, disables the SRAMs
and sets the flag. The start state stands in for the shifted one. In half the runs it is the
random start state, each pin is low or high from time 0 as drawn, and ``scan_en`` rises up to
20 ns after the clocks start. A random start leaves the request up in only a few runs in a
hundred, so in the other half the bench makes that state through the ports: both pins low from
time 0, ``presetn`` released 40 to 70 ns after the clocks start, CTRL.APPLY written and STATUS read
back busy, and ``scan_en`` raised 150 to 170 ns after ``presetn`` rose, with ``rst_n`` still
low. The model is not told of that APPLY, and ``presetn`` stays high through scan in those runs,
because any low that a ``pclk`` edge samples clears the request in the RTL.

A pin that is low during scan is either held low into its pulse, which then counts from the
``scan_en`` fall, or released at least 5 ns before ``scan_en`` falls (see the last section for
why). After ``scan_en`` falls each reset is applied once, one order in three each:

- core first: ``rst_n`` pulse, then ``presetn`` falls 0 to 500 ns after ``rst_n`` rises.
- APB first: ``presetn`` pulse, then ``rst_n`` falls 0 to 500 ns after ``presetn`` rises.
- overlapping: the second pulse starts inside the first, and either may end first.

A pulse that is not held from the scan starts up to 50 ns after ``scan_en`` falls. In B, C, E and
F one ``presetn`` pulse in four is exactly 40 ns long and the others 40 to 70 ns. In F one
``rst_n`` pulse in four is exactly 32 ``clk`` cycles (35.552 ns) and the others 36 to 70 ns. Each
run prints the time of every reset and ``scan_en`` edge.

No access is made until both pins are high. STATUS must then read APPLY_BUSY 0 and STAGED 0 at
the first access and exactly 0 eight ``pclk`` cycles later. The run writes a random set, writes
CTRL.APPLY, and requires APPLY_BUSY at the next read and STATUS 0x2 at a read set up eight
``pclk`` edges after the write completed (interface, section *APPLY*, which allows eight cycles).
The check assumes that a read returns STATUS as it stands in its setup phase, as the section
*Errors* says of the write checks. Then every quad is filled and one 8 x 2 frame must take the
new set, and no other.

``scripts/power_up_test.sh`` builds the bench with Verilator (``--binary --timing
--x-initial unique --x-assign unique``, the files of ``design.json``, the kit's SRAM models with
their OR-on-write made a plain write and the clock gate cell as its Liberty function, as sign-off
builds them) at GATHER_DEPTH 5 and 2. Each run starts from its own state
(``+verilator+rand+reset+2 +verilator+seed+N`` with ``+seed=N``), and each case and depth takes
seeds of its own. ``--patch FILE`` applies a patch to a copy of the design's files first, and the
script stops if it does not apply.

Results
-------

PU7 to PU9 ran every case with 1,000 seeds per case and depth (12,000 runs each).

.. list-table::
   :header-rows: 1

   * - case
     - depth
     - seeds
     - PU9, before any fix: failures
     - PU8, ``cc9b3cf``: failures
     - PU7, ``1d6834e``: failures
   * - A
     - 5
     - 1 to 1000
     - 28
     - 0
     - 0
   * - B
     - 5
     - 1001 to 2000
     - 29
     - 0
     - 0
   * - C
     - 5
     - 2001 to 3000
     - 0
     - 0
     - 0
   * - D
     - 5
     - 3001 to 4000
     - 0
     - 0
     - 0
   * - E
     - 5
     - 4001 to 5000
     - 24
     - 0
     - 0
   * - F
     - 5
     - 5001 to 6000
     - 151
     - 93
     - 0
   * - A
     - 2
     - 6001 to 7000
     - 32
     - 0
     - 0
   * - B
     - 2
     - 7001 to 8000
     - 24
     - 0
     - 0
   * - C
     - 2
     - 8001 to 9000
     - 0
     - 0
     - 0
   * - D
     - 2
     - 9001 to 10000
     - 0
     - 0
     - 0
   * - E
     - 2
     - 10001 to 11000
     - 15
     - 0
     - 0
   * - F
     - 2
     - 11001 to 12000
     - 142
     - 82
     - 0

Every failure reads STAGED at the first access and again eight cycles later, and its APPLY then
stays busy (STATUS 0x3). On ``cc9b3cf`` case F fails only with the core reset first::

    FAIL case F depth 5 seed 5001: ERROR 952145 cycle 855: STATUS 00000002 at the first access
      after power-up, expected APPLY_BUSY and STAGED 0;  core first, APPLY before scan, clk starts
      at 2.344 ns, pclk at 2.145 ns, scan_en high 209.445 to 396.643 ns, rst_n low from 0 to
      432.195 ns, presetn low from 0 to 42.145 and 826.554 to 888.668 ns

Case F by order and start state, depths 5 and 2 added:

.. list-table::
   :header-rows: 1

   * - order
     - start
     - runs
     - before any fix: failures
     - ``cc9b3cf``: failures
     - ``1d6834e``: failures
   * - core first
     - APPLY before scan
     - 356
     - 173
     - 173
     - 0
   * - core first
     - random
     - 346
     - 2
     - 2
     - 0
   * - APB first
     - APPLY before scan
     - 322
     - 0
     - 0
     - 0
   * - APB first
     - random
     - 347
     - 0
     - 0
     - 0
   * - overlapping
     - APPLY before scan
     - 320
     - 118
     - 0
     - 0
   * - overlapping
     - random
     - 309
     - 0
     - 0
     - 0

On ``cc9b3cf`` all 172 core-first runs with the made request and ``rst_n`` held low through scan
fail, and so does one in which ``rst_n`` rose late in the scan. Where ``rst_n`` rises early in
the scan the core captures the request during the scan, the handshake completes, and the core
reset clears the staged set again. The RTL from before any fix also fails overlapping runs in
which the core leaves reset before the APB side has cleared the request. A working copy of the
bench that started every F run from the random state (PU15, 5,000 seeds per depth on
``cc9b3cf``) failed only 12 of 10,000 runs, all core first with ``rst_n`` low from time 0 through
scan. That is why half the runs now make the request.

PU7 took 220 s (54 s of building, 165 s for the runs), PU8 168 s and PU9 220 s. The time depends
on the load from the other cores, and a run takes about 0.03 s of simulation.

The make targets
----------------

``make test-power-up`` runs every case at both depths with 800 seeds per case and depth (PU10,
9,600 runs, no failure, 180 s with 61 s of building). ``make test-power-up-failures`` runs cases
A and B on the RTL from before any fix and passes only if every case and depth fails, each
failure on STATUS after power-up (PU11, 101 s)::

    power_up case A depth 5: 1000 runs (seeds 1 to 1000), 28 failures
    power_up case B depth 5: 1000 runs (seeds 1001 to 2000), 29 failures
    power_up case A depth 2: 1000 runs (seeds 2001 to 3000), 25 failures
    power_up case B depth 2: 1000 runs (seeds 3001 to 4000), 21 failures

``make test-power-up-scan-failures`` runs case F with 300 seeds on ``cc9b3cf`` and passes only if
both depths fail, every failure on STATUS after power-up with the core reset first (PU12,
63 s)::

    power_up case F depth 5: 300 runs (seeds 1 to 300), 23 failures
    power_up case F depth 2: 300 runs (seeds 301 to 600), 22 failures

Its order filter, applied to PU9's log, finds the 118 overlapping failures of the RTL from before
any fix, so that RTL would not pass it.

The three targets are in ``scripts/ci.sh`` after the sign-off function step. The bench's twelve
sign-off runs are unchanged, and ``signoff run signoff/spicebush_src.toml --only design,bench``
passed at ``062549e`` (design 14 of 14 items, bench 16 of 16, 34 s).

Two trials on working copies of the bench of ``08bc9b3``, without the read that follows the
APPLY write at once, checked the APPLY timing on ``cc9b3cf`` (PU6). With the last read set up
four edges after the write, all 400 runs of A and B failed with STATUS 0x3, and at five edges all
passed. APPLY_BUSY therefore falls at the fifth ``pclk`` edge, as the section *APPLY* gives for an
immediate capture, and the eight-edge check can fail. The RTL of ``1d6834e`` differs from that of
``cc9b3cf`` only in the hold-off after scan.

An earlier version of the script gave every case and depth the seeds 1 to 1,000, and the RTL from
before any fix then failed at the same seeds in A, B and E at both depths. The outcome depends on
the start state alone, so each case and depth has seeds of its own.

Resets that do not overlap at power-up
--------------------------------------

A working copy with E's ``presetn`` fall drawn up to four ``clk`` periods after ``rst_n`` rises
(PU13, 2,000 seeds per depth) failed on ``1d6834e`` 39 runs at depth 5 and 20 at depth 2, and on
``cc9b3cf`` 43 and 24, with the same seeds. All failures read STAGED at the first access. Every
failing run had ``presetn`` fall 1.297 ns or more after ``rst_n`` rose (1.17 ``clk`` periods), and
none failed within one period. The core leaves reset alone and captures the request that is up,
before the APB reset has begun. The scan flag comes up in any state at power-up, and it held the
capture off in only 8 of the 67 runs that fail on ``cc9b3cf``. The interface (section *Both
resets*) requires both resets to be asserted together at power-up, so this order is outside the
documented rules, and the case is listed, not tested.

``presetn`` released just after ``scan_en`` falls
-------------------------------------------------

The flag clears at the first ``clk`` edge after the scan at which the core's synchronizer shows
``presetn`` low, whether or not the APB side is then reset. In the netlist the APB side's
``presetn`` synchronizer and the request are scan flops, so they do not see ``presetn`` during a
shift. With ``presetn`` low through the shift and released less than one ``pclk`` period after
``scan_en`` falls, before a ``pclk`` edge, the request keeps its shifted value while the flag is
cleared. A core reset that ends before the real APB reset then lets the core capture the request.
The APB side's own reset does not act in this sequence either, so its registers also keep their
shifted values. The interface (section *Scan*) therefore counts each reset's minimum length from
``scan_en`` falling: a pin that is low then must stay low for its minimum length after it. The
sequence is outside that rule, and it is listed as a weakness rather than tested.

The RTL cannot shift, so a working copy of case F (PU14) stands a 2.2 ns ``presetn`` pulse around
the ``scan_en`` fall, with no ``pclk`` edge inside it, for the end of that long low. The fall is
moved 5 ns later where a ``pclk`` edge lies less than 1.5 ns before it or 2 ns after it. Every run
had the core reset first, the made request and ``rst_n`` held low through scan. On ``1d6834e`` 1,988
of 2,000 runs failed, all with STAGED at the first access::

    FAIL case F depth 5 seed 1: ERROR 1063133 cycle 955: STATUS 00000002 at the first access after
      power-up, expected APPLY_BUSY and STAGED 0;  presetn glitch 408.441 to 410.641 ns, core
      first, APPLY before scan, clk starts at 2.983 ns, pclk at 3.133 ns, scan_en high 204.014 to
      409.441 ns, rst_n low from 0 to 469.311 ns, presetn low from 0 to 42.983 and 954.046 to
      1001.624 ns

The 12 that passed had ``presetn`` fall within 2 ns of ``rst_n`` rising. The same working copy
without the short pulse passed all 2,000 runs. A flag that clears only once the core has seen
``presetn`` low for its minimum length would close this in the RTL, and it is not built. Case F
keeps every release at least 5 ns before ``scan_en`` falls, so it does not test this. Releases later than one ``pclk``
period after the fall were not probed, because the RTL's APB side follows ``presetn`` during scan
and cannot stand in for them.

Not run
-------

The start state is Verilator's random value in every variable, or the made request, not a state
shifted in through the chains (``scan_in`` is unused in the RTL). In the RTL the APB side's
synchronizer follows ``presetn`` during scan, which the netlist's does not. Only the RTL was
simulated, with no netlist and no gate delays, and a synchronizer never resolves late: a pin that
changes next to an edge is sampled one way or the other. The power-up run is not among the twelve
runs in ``design.json``, so sign-off's coverage, mutants and gatesim do not run it. ``make ci``
was not run in a clean clone. The targets ran in a working tree with ``THREADS=3``.
