Runs
====

One row per run that decided something. Timing is at SS for setup and FF for hold, in ps. Area is
standard-cell area in um2, the SRAMs (5,686 um2) not counted. Records of each run are in the files
named.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - S1 to S5
     - 0faaef0
     - synthesis, depths 2 to 6
     - 
     - 
     - 
     - 
     - 
     - 10,500 to 12,800 with SRAMs
     - 01_trial_synthesis.rst
   * - P1
     - before 0faaef0
     - placement, depth 4
     - -103.2
     - -118,457
     - +9.5
     - not run
     - not run
     - 
     - 02_first_placement.rst
   * - P2
     - 85aa423
     - placement, depth 5
     - -16.0
     - -29.4
     - +10.1
     - not run
     - not run
     - 
     - 02_first_placement.rst
   * - P3
     - 6729c3a
     - placement, depth 5
     - +6.9
     - 0
     - +10.1
     - not run
     - not run
     - 7,681
     - 02_first_placement.rst
   * - P4
     - 6cba837
     - placement, chains grouped by clock net
     - +5.9
     - 0
     - +10.1
     - not run
     - not run
     - 7,686
     - 04_first_clock_tree.rst
   * - C1
     - 6729c3a
     - clock tree
     - +10.7
     - 0
     - +6.8
     - did not converge
     - not run
     - 8,860
     - 04_first_clock_tree.rst
   * - C2
     - 6cba837
     - clock tree
     - +8.6
     - 0
     - +7.0
     - did not converge
     - not run
     - 8,303
     - 04_first_clock_tree.rst
   * - P5
     - 9e45d3e
     - placement, split pixel input gate
     - +0.7
     - 0
     - +9.8
     - not run
     - not run
     - 7,691
     - 04_first_clock_tree.rst
   * - C3
     - 9e45d3e
     - clock tree
     - +19.1
     - 0
     - +7.2
     - not run
     - not run
     - 8,304
     - 04_first_clock_tree.rst
   * - G1
     - ea7ce54
     - global route of C3, layer adjustments 0.3, 0.25, 0.2
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 8,304
     - 04_first_clock_tree.rst
   * - G2
     - ea7ce54
     - global route in the routing stage, before repair
     - -498.3
     - -10,520
     - -147.6
     - 0
     - not run
     - 8,304
     - 04_first_clock_tree.rst
   * - P6
     - 81877ba
     - placement, port buffers
     - +0.7
     - 0
     - +9.8
     - not run
     - not run
     - 7,723
     - 05_first_full_route.rst
   * - C4
     - 81877ba
     - clock tree
     - +21.0
     - 0
     - +7.4
     - not run
     - not run
     - 8,321
     - 05_first_full_route.rst
   * - G3
     - ea7ce54
     - global route of C3 in a probe, paths read
     - -498.3
     - -10,520
     - not read
     - 0
     - not run
     - 8,304
     - 05_first_full_route.rst
   * - R1
     - 81877ba
     - global route of C4 and its repair; detailed route stopped in iteration 3
     - +14.7 (global routes)
     - 0
     - -58.1 (global routes)
     - 0
     - 2,787 after iteration 2
     - 
     - 05_first_full_route.rst
   * - R2
     - ca9ea2b
     - detailed route ended after iteration 1, ECO skipped, GDS
     - -19.9
     - -36.3
     - -27.4
     - 0
     - 4,032
     - 8,622
     - 05_first_full_route.rst
   * - S1
     - ca9ea2b
     - whole sign-off run on R2's layout, both modes, SS/TT/FF
     - -19.9
     - -36.3 (3 endpoints)
     - -27.4
     - 
     - 3,352 router, 190 deck
     - 8,487
     - 05_first_full_route.rst
   * - P7, C5
     - 5c76426
     - placement and clock tree with spread south pins, padding, reference copies, leaf splits
     - +170.4 (P7), +43.8 (C5)
     - 0
     - +9.0 (P7), +8.1 (C5)
     - not run
     - not run
     - 
     - 06_routability.rst
   * - R3
     - 5c76426
     - global route (no overflow), detailed route stopped in iteration 1
     - +23.0 (global routes)
     - 0
     - +9.9
     - 0
     - 16,189 after iteration 0
     - 
     - 06_routability.rst
   * - R4
     - 93e24c9
     - R3 with the pins' nets in placement; detailed route ended after iteration 1, ECO skipped, GDS and views
     - +29.7
     - 0
     - +3.2
     - 0
     - 1,934
     - 8,471
     - 06_routability.rst
   * - S2
     - 93e24c9
     - whole sign-off run on R4's layout, both modes, SS/TT/FF
     - +80.2
     - 0
     - -1.6 at FF, -2.1 at SS (1 endpoint each)
     - 
     - 1,424 router, 89 deck
     - 8,471
     - 06_routability.rst
   * - S3
     - b860ca7
     - the same sign-off run with the rewritten pending list: SIGNOFF OPEN, 24 checks pass
     - +80.2
     - 0
     - -1.6 at FF, -2.1 at SS (1 endpoint each)
     - 
     - 1,424 router, 89 deck
     - 8,471
     - 06_routability.rst
   * - R5
     - 93e24c9, 7adb5b1
     - R4's global route routed to the end (12 threads), ECO round stopped on DRT-1231, then ECO skipped, GDS and views
     - +32.0
     - 0
     - +2.3
     - 0
     - 0 router, 0 deck
     - 8,471
     - 07_clean_route.rst
   * - R6
     - 45002e1 (branch)
     - hold repair with HB delay cells, tree leaf move with dummy loads; global route only
     - +19.7
     - 0
     - +3.0
     - 0
     - 
     - 
     - 07_clean_route.rst
   * - S4
     - 7e08eb5
     - whole sign-off run on R5, both modes, SS/TT/FF: SIGNOFF OPEN, 26 checks pass
     - +82.5
     - 0
     - -2.9 at FF, -1.7 at SS (1 endpoint each)
     - 
     - 0 router, 0 deck
     - 8,471
     - 07_clean_route.rst
   * - R5 ECO
     - 16af6bb (branch)
     - ECO stage with the DRT-1231 retry on R5 through make: two DRT-1231 stops on untouched pins, 1,510 and 1,236 violations after the first two iterations of the second router run (50 and 44 minutes, 8 threads); stopped
     - +32.0 (in)
     - 0
     - +2.3 (in)
     - 0
     - 
     - 
     - 08_release_flow.rst
   * - R7
     - 7bb2fcb
     - ``make signoff`` from a clean clone: HB hold cells, leaf move with dummy loads, 6 ps input-port hold margin in the flow SDC; routed clean in 1 h 43 min (12 threads); ECO round stopped, final and views with ECO_SKIP=1
     - +13.9
     - 0
     - -2.4
     - 0
     - 0 router
     - 8,323
     - 08_release_flow.rst
   * - S5
     - 7bb2fcb
     - whole sign-off run on R7, both modes, SS/TT/FF: SIGNOFF FAIL, 26 checks pass; hold -2.4 ps at FF (1 endpoint, open), port skew 57.3 ps against 55.6 (fail)
     - +50.9
     - 0
     - -2.4 at FF (1 endpoint)
     - 
     - 0 router, 0 deck
     - 8,323
     - 08_release_flow.rst
   * - S6
     - efb6875
     - sign-off checks drc, lvs, slack and clocks only, on R7 with the ECO stage's Vt swap (2 cells to RVT): hold met, DRC and LVS clean with the RVT cells, port skew still open
     - +50.9
     - 0
     - +3.0 at FF
     - 
     - 0 deck
     - 
     - 09_vt_swap_and_port_gate.rst
   * - R8
     - 0209a65, 1fd778a
     - release run: ``make signoff`` from a clean clone (fast-forwarded to 1fd778a during the detailed route); tree stage moved one gather quad gate off a delay buffer; routed clean in 2 h 06 min (12 threads); ECO round swapped one inverter to RVT, no route; final, views, sign-off, own checks
     - +10.6 (flow, routed)
     - 0
     - +0.1 (flow, after the swap)
     - 0
     - 0 router
     - 8,319
     - 09_vt_swap_and_port_gate.rst
   * - S7
     - 1fd778a
     - whole sign-off run on R8 inside ``make signoff``, both modes, SS/TT/FF: SIGNOFF PASS, 28 checks pass, pending list empty
     - +47.3
     - 0
     - +0.094 at FF (SRAM chip enable, typical-only view)
     - 
     - 0 router, 0 deck
     - 8,319
     - 09_vt_swap_and_port_gate.rst
   * - S8
     - 1fd778a
     - ``signoff run --release`` on R8's build after S7: SIGNOFF PASS, 29 checks pass (record compared), nothing open
     - +47.3
     - 0
     - +0.094 at FF
     - 
     - 0 router, 0 deck
     - 8,319
     - 09_vt_swap_and_port_gate.rst
   * - T1 to T3
     - 8b2c3b0
     - placement repair stage three times from R8's scan-stitched database, 8 threads: two different databases, told apart only by the mirroring step's HPWL (376,218.5 and 376,218.1 um)
     - -2.4 (flow SDC)
     - -28.0
     - +10.4
     - not run
     - not run
     - 
     - 10_repeatable_layout.rst
   * - T4
     - 8b2c3b0
     - tree stage and global route from the second mirroring outcome: the clean-checkout repeat of release 1.0's figures to 0.1 ps
     - -5.5 (flow, global route)
     - -37.4
     - +7.5
     - 0
     - not run
     - 
     - 10_repeatable_layout.rst
   * - T5 to T12
     - 22ef165
     - without mirroring: placement repair three times, tree stage three times, global route twice, each from one database: one database at each stage
     - +24.3 (flow, global route)
     - 0
     - +9.8
     - 0
     - not run
     - 
     - 10_repeatable_layout.rst
   * - R9
     - 22ef165
     - release run 1.0.1: ``make signoff`` from a clean clone, empty build; routed clean in 2 h 02 min (12 threads, nine iterations); ECO round swapped two cells to RVT, no route; final, views, sign-off, own checks
     - +29.4 (flow, routed)
     - 0
     - +5.8 (flow, after the swaps)
     - 0
     - 0 router
     - 8,319
     - 10_repeatable_layout.rst
   * - S9
     - 22ef165
     - whole sign-off run on R9 inside ``make signoff``, both modes, SS/TT/FF: SIGNOFF PASS, 28 checks pass, pending list empty, figures recorded
     - +49.1
     - 0
     - +5.8 at FF
     - 
     - 0 router, 0 deck
     - 8,319
     - 10_repeatable_layout.rst
   * - S10
     - 9acc180
     - ``signoff run --release`` on R9's build after S9: SIGNOFF PASS, 29 checks pass (record compared), nothing open
     - +49.1
     - 0
     - +5.8 at FF
     - 
     - 0 router, 0 deck
     - 8,319
     - 10_repeatable_layout.rst
   * - SP1
     - before 49414bd
     - placement of R8's synthesized netlist with 1,056 spare cells, spare flop clocks tied low: the constraint check fails on 96 unclocked registers
     - +0.7
     - 0
     - +13.4
     - not run
     - not run
     - 7,895
     - 11_spare_cells.rst
   * - SP2
     - 49414bd
     - the same with the spare flops on ``clk`` and SE tied high: constraint checks, placed-design check and ``signoff run --early`` pass
     - -3.7
     - -60.3
     - +10.7
     - not run
     - not run
     - 7,895
     - 11_spare_cells.rst
   * - G4
     - 87ed3f3
     - global-route stage on R8's tree, SRAM input pins repaired to 20 ps of hold, repair repeated after each incremental route
     - -6.9 (flow SDC, ``scan_en``); +8.4 func
     - -53.2
     - +10.0 (SRAM pins +20.1)
     - 0
     - not run
     - 
     - 12_sram_hold_margin.rst
   * - G5
     - 87ed3f3
     - tree stage on R8's placement and global-route stage, both with the SRAM margin
     - +18.0 (flow SDC); +29.5 func
     - 0
     - +10.0 (SRAM pins +20.4)
     - 0
     - not run
     - 
     - 12_sram_hold_margin.rst
   * - PU1
     - 08bc9b3
     - RTL power-up test, cases A to E at GATHER_DEPTH 5 and 2, 1,000 random start states each, RTL of cc9b3cf: 10,000 runs, no failure
     - 
     - 
     - 
     - 
     - 
     - 
     - 13_power_up_capture.rst
   * - PU2
     - 08bc9b3
     - the same on tests/cases/power_up (RTL before cc9b3cf): A 28/27, B 29/32, E 24/20 failures of 1,000 (depth 5/2), C and D none, every failure STAGED after power-up
     - 
     - 
     - 
     - 
     - 
     - 
     - 13_power_up_capture.rst
   * - PU3, PU4
     - 08bc9b3
     - ``make test-power-up`` (A and B, 4,000 runs, pass, 81 s) and ``make test-power-up-failures`` (the RTL before cc9b3cf fails 28/25 and 29/21, pass, 87 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - 13_power_up_capture.rst
   * - PU5
     - before 08bc9b3
     - working copy, ``presetn`` falling up to 4 ``clk`` periods after ``rst_n`` rises, RTL of cc9b3cf: 43 and 24 of 2,000 stage a set, all with ``presetn`` falling 1.17 periods or more after ``rst_n`` rises
     - 
     - 
     - 
     - 
     - 
     - 
     - 13_power_up_capture.rst
   * - PU6
     - 08bc9b3
     - working copies, last STATUS read set up 4 and 5 ``pclk`` edges after APPLY: fails and passes all 400 runs, so APPLY_BUSY falls at edge 5
     - 
     - 
     - 
     - 
     - 
     - 
     - 13_power_up_capture.rst
   * - PU7
     - 5432450 (RTL of 1d6834e, as bc5fe61)
     - cases A to F at depths 5 and 2, 1,000 seeds each: 12,000 runs, no failure
     - 
     - 
     - 
     - 
     - 
     - 
     - 13_power_up_capture.rst
   * - PU8
     - 5432450 (RTL of cc9b3cf)
     - the same: case F fails 93 and 82 of 1,000, all with the core reset first; A to E pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 13_power_up_capture.rst
   * - PU9
     - 5432450 (RTL before cc9b3cf)
     - the same: failures at depth 5/2 A 28/32, B 29/24, E 24/15, F 151/142; C and D pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 13_power_up_capture.rst
   * - PU10 to PU12
     - 5432450
     - ``make test-power-up`` (9,600 runs, pass, 180 s), ``make test-power-up-failures`` and ``make test-power-up-scan-failures`` (each fails on its bad case as it must)
     - 
     - 
     - 
     - 
     - 
     - 
     - 13_power_up_capture.rst
   * - PU13
     - working copy
     - E with ``presetn`` falling up to 4 ``clk`` periods after ``rst_n``: 39 and 20 of 2,000 fail on the RTL of bc5fe61, 43 and 24 on cc9b3cf (outside the power-up rule)
     - 
     - 
     - 
     - 
     - 
     - 
     - 13_power_up_capture.rst
   * - PU14
     - working copy
     - 2.2 ns ``presetn`` pulse around the ``scan_en`` fall: 1,988 of 2,000 fail on the RTL of bc5fe61, and without the pulse 2,000 pass (outside the scan rule, listed)
     - 
     - 
     - 
     - 
     - 
     - 
     - 13_power_up_capture.rst
   * - PU15
     - working copy
     - case F from random starts only, on cc9b3cf: 12 of 10,000 fail
     - 
     - 
     - 
     - 
     - 
     - 
     - 13_power_up_capture.rst
   * - R10
     - bc5fe61
     - release run 1.0.2: ``make signoff`` from a clean clone, empty build; routed clean in 1 h 44 min (12 threads, nine iterations); ECO round 1 moved one clock net's driver and started a whole-design route, stopped after two iterations (812 and 790 markers, M1 and M2 spacing); ``make signoff ... ECO_SKIP=1`` again in the same clone: final, views, sign-off, own checks
     - +35.0 (flow, routed)
     - 0
     - +1.8 (flow, routed)
     - 0
     - 0 router
     - 8,479
     - 14_release_1_0_2.rst
   * - S11
     - bc5fe61
     - whole sign-off run on R10 inside ``make signoff``, both modes, SS/TT/FF: SIGNOFF FAIL, 26 checks pass, ``clocks`` fails (84.7 ps clock-pin slew at TT at one register), lock not applicable, figures recorded
     - +79.9
     - 0
     - +5.6
     - 
     - 0 (deck), 0 router
     - 8,479
     - 14_release_1_0_2.rst
   * - S12
     - d9a672e
     - whole sign-off run on R10's build from a clean clone with the lock folder beside it: SIGNOFF OPEN, 28 checks pass (lock and record compared), ``clocks`` open on the pending row
     - +79.9
     - 0
     - +5.6
     - 
     - 0 (deck), 0 router
     - 8,479
     - 14_release_1_0_2.rst
   * - CT1
     - working copy (as d923b5f)
     - tree stage on R10's ``3_place.odb`` with the own-buffer step: one register given a buffer, worst clock slew estimate 39.3 ps at SS (R10: 56.0)
     - +8.2 (flow, tree)
     - 0
     - +9.7 (flow, tree)
     - 
     - 
     - 
     - 15_release_1_0_3.rst
   * - LT1
     - working copy
     - one SS session on R10's final database: mean ``clk`` flop arrival 362.2 ps with the views' model SDC and 403.9 ps with ``constraints/func.sdc``, the gap being the SDC's driving cell into the ``clk`` pin's 79 um wire
     - 
     - 
     - 
     - 
     - 
     - 
     - 15_release_1_0_3.rst
   * - R11
     - e5f047b
     - release run 1.0.3: ``make signoff`` from a clean clone, empty build; databases up to ``3_place.odb`` R10's byte for byte; routed clean in 1 h 45 min (12 threads, seven iterations); ECO round 1 swapped one buffer to RVT for hold, round 2 clean
     - +53.0 (flow, routed)
     - 0
     - -3.3 (flow, routed), +0.2 after the ECO round
     - 0
     - 0 router
     - 8,483
     - 15_release_1_0_3.rst
   * - S13
     - e5f047b
     - whole sign-off run on R11 inside ``make signoff``, both modes, SS/TT/FF: SIGNOFF FAIL, 27 checks pass, ``clocks`` fails only on its pending row, under which nothing fails any more (clock-pin slew 40.7 ps at TT); lock compared, figures recorded
     - +68.5
     - 0
     - +0.2
     - 
     - 0 (deck), 0 router
     - 8,483
     - 15_release_1_0_3.rst
   * - S14
     - ad9a8e1
     - ``signoff run --release`` on R11's build from a clean clone with the lock folder beside it, pending list empty: SIGNOFF PASS, 29 checks pass (lock and record compared, 17 of 17 against S13)
     - +68.5
     - 0
     - +0.2
     - 
     - 0 (deck), 0 router
     - 8,483
     - 15_release_1_0_3.rst
