Repeatable layout: the mirroring step
=====================================

Release 1.0 (run R8, record 09) did not repeat. A clean-checkout run of its commit at the same
thread counts passed sign-off with other figures (setup at SS +70.8 ps against +47.3 ps, 19 router
iterations against nine), so sign-off's record check failed on it. This record finds where the two
runs part, removes the cause from the flow, and gives release 1.0.1.

Where the runs part
-------------------

We compared stage databases byte for byte (``md5sum``) against R8's build, working back from
global routing. Every OpenROAD run below used 8 threads, the release's ``THREADS``.

.. list-table::
   :header-rows: 1

   * - trial
     - input
     - result
   * - global-route stage, twice, one of them beside another 8-thread job
     - R8's ``4_cts.odb``
     - both ``5_1_global_route.odb`` equal to R8's
   * - clean clone of 8b2c3b0, ``make cts``, own shell
     - empty build
     - netlist and every database up to ``4_cts.odb`` equal to R8's
   * - clean clone of 8b2c3b0 in another folder, ``make global-route`` under ``env -i`` with
       an empty ``HOME``
     - empty build
     - equal to R8's up to ``3_2_scan_stitch.odb``; ``3_place.odb`` differs
   * - placement repair stage, three runs, each on four cores of its own
     - R8's ``3_2_scan_stitch.odb``
     - two different databases: runs 1 (minimal environment) and R8 gave one, runs 2 (minimal
       environment with three more variables) and 3 (the environment of run 1) the other

The only line of the repair stage's log that differs between the two outcomes is the mirroring
step's::

    [INFO DPL-0022] HPWL after           376218.5 u     (R8, run 1)
    [INFO DPL-0022] HPWL after           376218.1 u     (runs 2 and 3, the env -i clone)

Every line before it, the repair's own and ``detailed_placement``'s ``HPWL before``, is the same.
So ``optimize_mirroring`` gives one of (at least) two placements from one database, at one thread
count, whatever the environment. Run 3 had the same environment as run 1, so this is not an
environment setting that a flow could pin. The step has no options (``help optimize_mirroring``
lists none), so no setting fixes its order either.

The tree stage and global route from the second outcome, with the flow of 8b2c3b0, give exactly
what the clean-checkout repeat of release 1.0 reported:

.. list-table::
   :header-rows: 1

   * - figure
     - R8
     - from the second mirroring outcome
     - the repeat of release 1.0
   * - tree stage: SS setup WNS, FF hold WNS, worst clock slew
     - 6.2, 9.1, 36.7 ps
     - 6.2, 9.1, 36.7 ps
     - 6.2, 9.1, 36.7 ps
   * - global route before repair: SS setup WNS / TNS, FF hold WNS
     - -111.9 / -38,969.8, -9.0 ps
     - -117.6 / -49,946.8, -9.9 ps
     - -117.6 / -49,946.8, -9.9 ps
   * - global route after repair: SS setup WNS / TNS, FF hold WNS
     - -8.2 / -78.1, 6.1 ps
     - -5.5 / -37.4, 7.5 ps
     - -5.5 / -37.4, 7.5 ps

The tree stage hides the difference at its 0.1 ps resolution, and the global router's congestion
iterations then take the two placements to different routes. That is why R8's figures and the
repeat's differ: both runs are true layouts of one commit, made from the two placements that the
mirroring step can give.

Fix
---

``optimize_mirroring`` is left out of the placement repair stage and the tree stage (commit
22ef165). It had taken about 1% off the wire length estimate (tree stage of R8: 415,929.5 to
411,962.8 um). Without it, from R8's ``3_2_scan_stitch.odb``:

.. list-table::
   :header-rows: 1

   * - stage
     - runs
     - result
   * - placement repair
     - 3
     - one database (``6e11cf76``)
   * - tree stage, from that database
     - 3
     - one database (``be13b2dc``)
   * - global route, from that database
     - 2
     - one database (``1500cc3f``)

The tree stage now reads SS setup WNS -1.6 ps and worst clock slew 53.5 ps (R8: +6.2 and 36.7 ps),
and the global route after repair +24.3 ps at SS and +9.8 ps of hold at FF (R8: -8.2 and +6.1 ps).

Release 1.0.1
-------------

Run R9 is ``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_FLAGS=--record`` from a clean clone
of main at 22ef165 with an empty build folder. Its stage databases up to global routing equal the
trials' above (``3_place.odb`` ``6e11cf76``, ``4_cts.odb`` ``be13b2dc``, ``5_1_global_route.odb``
``1500cc3f``). The detailed route took 2 h 02 min on 12 threads, nine iterations (14,514 / 1,558 /
849 / 12 / 2 / 2 / 2 / 2 / 0 violations), 24.3 GB at its peak. The ECO stage's first round read
hold -0.8 ps at FF on a gather quad's SI pin and swapped two cells on that path to RVT (an HB4 and
a BUFx2, -0.8 to +10.1 ps at that pin, +5.8 ps at the worst endpoint); its second round found
nothing to do. Its sign-off run S9 ended ``SIGNOFF PASS spicebush_src: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record`` and wrote runs/signoff.csv.
Run S10, ``signoff run --release`` on R9's build from commit 9acc180 (22ef165 with this record,
the README and runs/signoff.csv), ended ``SIGNOFF PASS spicebush_src: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults`` with nothing open and the record check passing.

.. list-table::
   :header-rows: 1

   * - figure
     - S7 on R8 (release 1.0)
     - S9 on R9 (release 1.0.1)
   * - setup SS / TT / FF, shift SS (ps)
     - +47.3 / +145.0 / +197.9, +382.9
     - +49.1 / +148.9 / +205.5, +386.7
   * - hold SS / TT / FF (ps)
     - +23.0 / +12.5 / +0.094
     - +28.5 / +14.6 / +5.8
   * - worst hold at FF
     - ``u_sched.pending[3]`` to ``u_bank1.u_ram/ce_in``
     - ``u_sched.admit_offset_x`` to ``u_gather.slot_pixel[189]/D``
   * - port skew, latency, skew at SS (ps)
     - 44.5, 388.4, 136.8
     - 41.1, 393.8, 118.8
   * - clock-pin slew at TT (ps)
     - 33.9
     - 40.7
   * - placed cells, cell area (um2), utilization
     - 56,703, 8,318.6, 57.6%
     - 56,698, 8,319.4, 57.6%
   * - wire (um), vias
     - 475,333, 585,367
     - 473,848, 584,360
   * - power, IR VDD / VSS
     - 53.9 mW, 1.75% / 1.59%
     - 53.8 mW, 1.75% / 1.59%

The second run of this commit's flow, from another clean clone with an empty build folder, is
the test that the whole flow repeats; it has not been run yet (see What was not checked).

What was not checked
--------------------

Detailed routing, the ECO stage and the stages after it were not run twice from one database.
R9 is one run; a second clean-checkout run of the same flow is needed to show that they repeat,
and until then release 1.0.1's figures are those of one run. ``global_placement`` gave one database in three runs (R8, the clone and
the ``env -i`` clone), which shows no variation but proves none.
