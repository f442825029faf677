Power-up from random register state: a set that nobody wrote
=============================================================

Every flop comes out of power-up, and out of scan, in any state, the APPLY request and the core's
request synchronizer among them. The APB side clears the request only at the fourth ``pclk`` edge
after ``presetn`` falls (interface document, section *APB reset*). The power-up rule of the
integration notes (section *Clocks and resets*) lets the core leave reset before that, and the
capture was held off by the core's own resets alone. A request that came up high was then
captured once the core logic ran, and STATUS read 0x2 (STAGED) after power-up with no APPLY
written. The real APPLY then waited behind the stray set with the registers locked.

The fix in commit ``cc9b3cf`` passes ``presetn`` through a second two-flop synchronizer on ``clk``
and holds off the capture while that shows ``presetn`` low and for four ``clk`` edges after. This
record covers the test written for it. Runs PU1 to PU4 used the bench and script of commit
``08bc9b3``, on 3 cores.

The test
--------

The bench's run ``+test=power_up`` starts both clocks within 200 ps of each other, 2 to 6 ns
after time 0, with ``rst_n`` low from the start. ``+case=`` places the ``presetn`` pulse and the
``rst_n`` release, and every time is drawn from ``$urandom`` seeded by ``+seed``.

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

In B, C and E one pulse in four is exactly 40 ns long. Once both pins are high, STATUS must read
APPLY_BUSY 0 and STAGED 0 at the first access and exactly 0 eight ``pclk`` cycles later. The run
then writes a random set, writes CTRL.APPLY, and requires APPLY_BUSY at the next read and STATUS
0x2 at a read set up eight ``pclk`` edges after the write completed (interface, section *APPLY*,
which allows eight cycles). The check assumes that a read returns STATUS as it stands in its setup
phase, as the section *Errors* says of the write checks. Then every quad is filled and one 8 x 2
frame must take the new set, and no other.

``scripts/power_up_test.sh`` builds the bench with Verilator (``--binary --timing
--x-initial unique --x-assign unique``, the files of ``design.json``, the kit's SRAM models with
their OR-on-write made a plain write and the clock gate cell as its Liberty function, as sign-off
builds them) at GATHER_DEPTH 5 and 2. Each run starts from its own state
(``+verilator+rand+reset+2 +verilator+seed+N`` with ``+seed=N``). Each case and depth takes 1,000
seeds of its own, and ``--rtl DIR`` puts other files in place of the design's.
``tests/cases/power_up/`` holds ``sr_cfg_cdc.sv`` and ``spicebush_src.sv`` as they were before the
fix. A run takes about 0.02 s of simulation. The script spends most of its time building the two
benches.

Results
-------

On the RTL from before the fix (PU2), every failure reads STAGED at the first access::

    FAIL case A depth 5 seed 63: ERROR 182877 cycle 163: STATUS 00000002 at the first access after
      power-up, expected APPLY_BUSY and STAGED 0;  clk starts at 2.807 ns, pclk at 2.877 ns,
      presetn low 43.027 to 113.027 ns, rst_n rises at 79.112 ns

All 160 failing runs also fail the read eight cycles later, and their APPLY then stays busy
(STATUS 0x3).

.. list-table::
   :header-rows: 1

   * - case
     - depth
     - seeds
     - PU2, RTL before the fix: failures
     - PU1, RTL of ``cc9b3cf``: failures
   * - A
     - 5
     - 1 to 1000
     - 28
     - 0
   * - B
     - 5
     - 1001 to 2000
     - 29
     - 0
   * - C
     - 5
     - 2001 to 3000
     - 0
     - 0
   * - D
     - 5
     - 3001 to 4000
     - 0
     - 0
   * - E
     - 5
     - 4001 to 5000
     - 24
     - 0
   * - A
     - 2
     - 5001 to 6000
     - 27
     - 0
   * - B
     - 2
     - 6001 to 7000
     - 32
     - 0
   * - C
     - 2
     - 7001 to 8000
     - 0
     - 0
   * - D
     - 2
     - 8001 to 9000
     - 0
     - 0
   * - E
     - 2
     - 9001 to 10000
     - 20
     - 0

PU1 and PU2 took 190 and 191 s (10,000 runs each, with about 60 s of building). On the old RTL about
one start state in 37 fails whenever the core runs before the APB side has cleared the request (A, B
and E). C and D pass there too, because the APB side clears the request before the core logic runs.
An earlier version of the bench and script gave every case and depth the seeds 1 to 1,000, and the
old RTL then failed at the same 28 seeds in A, B and E at both depths. The outcome depends on the
start state alone, so each case and depth now has seeds of its own.

``make test-power-up`` runs cases A and B at both depths (PU3, 4,000 runs, no failure, 81 s on 3
jobs). ``make test-power-up-failures`` runs the same on ``tests/cases/power_up/`` and passes only
if every case and depth fails, each failure on STATUS after power-up (PU4, 87 s)::

    power_up case A depth 5: 1000 runs (seeds 1 to 1000), 28 failures
    power_up case B depth 5: 1000 runs (seeds 1001 to 2000), 29 failures
    power_up case A depth 2: 1000 runs (seeds 2001 to 3000), 25 failures
    power_up case B depth 2: 1000 runs (seeds 3001 to 4000), 21 failures

Both targets are in ``scripts/ci.sh`` after the sign-off function step. The bench's twelve
sign-off runs are unchanged, and ``signoff run signoff/spicebush_src.toml --only design,bench``
passed at ``08bc9b3`` (design 14 of 14 items, bench 16 of 16).

Two trials on working copies of the bench, without the read that follows the APPLY write at once,
checked the APPLY timing (PU6). With the last read set up four edges after the write, all 400 runs
of A and B failed with STATUS 0x3, and at five edges all passed. APPLY_BUSY therefore falls at the
fifth ``pclk`` edge, as the section *APPLY* gives for an immediate capture, and the eight-edge check
can fail.

Resets that do not overlap
--------------------------

A working copy with E's ``presetn`` fall drawn up to four ``clk`` periods after ``rst_n`` rises
(PU5, on the RTL of ``cc9b3cf``, pulse lengths 40 to 70 ns) failed 43 of 2,000 runs at depth 5
and 24 of 2,000 at depth 2, all with STAGED read at the first access. Every failing run had
``presetn`` fall 1.297 ns or more after ``rst_n`` rose (1.17 ``clk`` periods), and none failed
within one period. There the core leaves reset alone and captures the request that is up, as the
section *Core reset* requires, before the APB reset has begun. The power-up rule asserts both
resets together, so this order is outside it. The section *Scan*, however, asks only that both
resets be applied after scan. A core reset followed by an APB reset, in PU5's order, would leave
a stray set staged there as well (not simulated after scan). The documents do not yet say that the
two resets must overlap.

Not run
-------

The start state is Verilator's random value in every variable, not a state shifted in through
the chains (``scan_in`` is unused in the RTL), and no clock ran before the resets. Only the RTL
was simulated, with no netlist and no gate delays, and a synchronizer never resolves late: a pin
that changes next to an edge is sampled one way or the other. The power-up run is not among the
twelve runs in ``design.json``, so sign-off's coverage, mutants and gatesim do not run it.
``make ci`` was not run in a clean clone. Both targets ran in a working tree with ``THREADS=3``.
