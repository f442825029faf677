# Spicebush-SRC

Spicebush-SRC is the shadow and relight compositor of an XR headset SoC's passthrough path. It
darkens camera pixels that lie in the shadow of a virtual light and relights them with a
per-channel ambient level: one pixel every two cycles on a 64-bit AXI4-Stream, shadow-map tile fills
on a 128-bit stream, 10:10:10 RGB out on a 32-bit stream, and APB3 configuration on its own clock.
It is one flat ASAP7 block on a 900 MHz core clock (1,111 ps) with about 50,000 cells and nine
SRAMs: eight 256x64 shadow-map banks and a 32x46 pixel delay memory. The camera ISP's 272-bit frame
bus crosses it from south to north through two register stages.

![Layout](doc/layout.png)

The picture, drawn by `scripts/floorplan_map.py` from a dump of run R11's routed database
(`scripts/floorplan_dump.tcl`), shows where the units sit: the eight banks in two quads of four
with the delay memory at the east edge, the scheduler (orange) in the centre between the quads,
the gather slots (blue) along the south and west, the filter (violet), the compositor (pink) in
the north-east, the coordinate unit (teal) in the west, both ISP register stages (green) at their
pins inside the ISP corridor, whose edges are dashed, and the 48 spare-cell clusters (black).

## Targets and results

**Release 1.0.3: signed off. The figures come from commit e5f047b**, through run R11 (run
record 15), `make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_FLAGS=--record` from a clean clone
of main at that commit with an empty build folder. Its sign-off run (S13) ended `SIGNOFF FAIL
spicebush_src (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna,
rebuilt, levels, faults, record`, and the one failing item was the pending row for the clock-pin
slew of release 1.0.2, under which nothing failed any more (40.7 ps at TT against 60 ps). The row
was removed in commit ad9a8e1, which also holds S13's figures in runs/signoff.csv. `signoff run signoff/spicebush_src.toml --release -D build=... -j 8` on R11's build from a
clean clone of ad9a8e1, with the lock folder beside it, gave `SIGNOFF PASS spicebush_src: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults`, with the lock and the record
(17 of 17 items against S13's figures) compared (run S14).

Release 1.0.3 differs from release 1.0.1 (commit 22ef165, runs R9 and S9, figures in the last
column) as follows. Release 1.0.2 (commit bc5fe61, run R10) had the first three of these changes
and was not signed off: one register clock pin read 84.7 ps of slew at TT in its sign-off S11
(run record 14).

- RTL: the core takes no APPLY request while it sees the APB reset, and after a scan shift none
  until it has seen `presetn` low. Before, a request that came out of power-up or scan high could
  be captured, so STATUS read STAGED with no APPLY written (review row T2; interface, *APB reset*,
  *Both resets* and *Scan*; run record 13). `presetn` passes a second synchronizer on `clk`, and
  that synchronizer and the scan flag are three plain flops outside the scan chains.
- Constraints: the `clk` to `pclk` crossings and `presetn` are bounded to one `clk` period
  instead of one `pclk` period, and the minimum `rst_n` length counts that delay (review row T3;
  interface, *Minimum lengths*). In S13 the worst such path, `rst_core` into the APB status
  synchronizer, meets it by 644 ps at SS.
- Flow: the 1,056 spare cells (run record 11), the SRAM input pin hold margin of the tree and
  global-route stages (run record 12) and the standalone hand-off SDCs.
- Tree stage: a register that the tree builder hangs on a clock net above the leaves, more than
  20 um from the net's driver, gets a buffer of its own. In R10 one such register sat 58 um from
  its driver. The ECO stage's clock move now takes only leaf nets (run record 15).

| target | required | release 1.0.3 | run | release 1.0.1 (S9 on R9) |
|---|---|---|---|---|
| core clock at SS (0.63 V, 100 C), setup | 1,111 ps, slack >= 0 | +68.5 ps (sign-off, extracted; worst `fill_tvalid` to the fill beat clock gate's enable) | S13 on R11 | +49.1 ps |
| sign-off setup, func SS / TT / FF | >= 0 | +68.5 / +170.1 / +227.8 ps; shift mode +407.4 ps at SS | S13 | +49.1 / +148.9 / +205.5; shift +386.7 |
| sign-off hold, func SS / TT / FF | >= 0 | +22.7 / +12.0 / +0.2 ps, the same in shift mode; worst at FF `u_sched.hold_row[16]` to `u_sched.gen_slot[4].row[16]` | S13 | +28.5 / +14.6 / +5.8 |
| `clk` to `pclk` crossings, bounded to one `clk` period | slack >= 0 | +644 ps at SS (`rst_core` to `u_cdc.u_status_sync.meta[2]`) | S13 | bounded to 10 ns then |
| scheduler loop group and ISP stages group at SS, no exception | slack >= 0 | sched_loop +161.4 ps, isp_stages +239.3 ps (func SDC, extracted, no exception touches either) | `make own-checks` on R11 | +178.6, +231.8 |
| throughput without fills | >= 99.9% | 100.00% | `sustained`, S13 bench and gatesim | 100.00% |
| throughput with a fill beat every 8 cycles | >= 85% | 100.00% (worst case 87.3%) | `workload`, `fill_double_banks` | 100.00% |
| cells | about 50,000 | 50,974 synthesized (47,178 logic cells, 9,363 registers), 58,235 placed with the 1,056 spare cells | S13, R11 | 50,930, 56,698 |
| SLVT share of cells | <= 32% | 12.4% of the placed cells (7,248 of 58,235) | `make own-checks` on R11 | 13.0% |
| outline | 1.6:1 at 53% starting utilization, frozen | die 202.50 x 128.25 um (25,970.6 um2, goal met), core 198.18 x 123.93 um; 58.2% utilization routed | S13 | the same, 57.6% |
| signal layers | M1 to M7, M8 and M9 for power | as set, no net above M7 | S13 | the same |
| router violations | none | 0 violations, 0 shorts, 0 opens; 477,685 um of wire, 593,164 vias; the detailed route took 1 h 45 min on 12 threads (seven iterations, 24.2 GB peak) | S13, R11 | 0; 473,848 um, 584,360 vias |
| clock-pin slew at TT (kit limit) | <= 60 ps | 40.7 ps at `u_gather.flt_quads[509]`, 0 of 9,459 pins over | S13 | 40.7 ps |
| clock latency, skew, port skew | port registers within 5% of the period (55.6 ps) of the mean | 405.4 ps, 111.7 ps, 44.6 ps at SS (`u_coord.product_carry[8]`, early); 31.7 ps at TT, 24.8 ps at FF | S13 | 393.8, 118.8, 41.1 ps |
| slew, capacitance at Liberty's and the SDC's limits | no violation | none (worst slew 254.4 ps against 320) | S13 | none |
| power on the `workload` run (TT) | reported | 54.2 mW (SRAMs 40.2, clock 3.7, leakage 1.3) | S13 | 53.8 mW |
| IR drop, static, SoC bump model (integration notes) | <= 3% per rail | 1.76% (12.3 mV) VDD, 1.59% (11.1 mV) VSS, at the delay memory | S13 | 1.75%, 1.59% |
| DRC (kit deck on the GDS) | clean | clean (258 rules, on 55 of the die's 273 windows as the command draws them) | S13 | clean |
| LVS (metal traced to cell pins) | clean | clean: no short, no open | S13 | clean |
| equivalence, RTL match, gate-level bench, crossings, structure, coverage, mutants | pass | pass (mutants 93.3% caught, control 100%) | S13 | pass |
| whole sign-off run, both modes, SS/TT/FF, extracted | SIGNOFF PASS | SIGNOFF PASS, 29 checks (release bars, lock and record compared); S13 passed 27 and failed only on the stale pending row | S14, S13 | SIGNOFF PASS, 28 |
| power-up and after-scan capture from random register state | STATUS 0, first APPLY captured at once | 9,600 runs, no failure; the RTL before each fix fails | `make test-power-up`, run record 13 | not tested |
| own checks on the final database | pass | scan flush (16 chains, 694 shifts), reset X, path groups, SLVT share, outline, SRAM input pin hold (+14.6 ps at FF in both modes, `u_delay.u_delay_ram.u_ram/addr_in[0]`): pass; clock slew: no -clock_path limit set, worst register clock pin 48.8 ps at SS | `make own-checks` on R11 | pass |

### Sustained workload

The bench's `workload` run (fill beats offered every eighth core cycle) and `sustained` run (no
fills) each fill all eight banks, start frames of 64 x 8 pixels back to back, and measure from
the first output pixel after 200 warm-up pixels over a window of 4,000 core cycles, that is
2,000 pixel slots at one pixel per two cycles. The figure is the pixels out in the window over
2,000. In both runs the window opened at cycle 3,163 of 7,933; `workload` took 553 fill beats
after the 1,024 that fill the banks (1,577 in all).

| run | netlist | window | pixels out | FIGURE line | goal |
|---|---|---|---|---|---|
| `workload` | RTL (bench) | cycles 3,163 to 7,162 | 2,000 | `fill_throughput_pct 100.00` | >= 85% |
| `workload` | synthesized and final netlist (gatesim, four start states each) | the same | 2,000 | `fill_throughput_pct 100.00` | >= 85% |
| `sustained` | RTL (bench) | cycles 3,163 to 7,162 | 2,000 | `nofill_throughput_pct 100.00` | >= 99.9% |
| `sustained` | synthesized and final netlist (gatesim, four start states each) | the same | 2,000 | `nofill_throughput_pct 100.00` | >= 99.9% |

These are run S13's (on R11's final netlist; S11 on R10, S9 on R9 and S7 on R8 read the same). The same `workload` run gives the activity for the
power figure. The worst case of the specification's throughput section, two pixels in a row on
one bank while fills arrive, is the bench's `fill_double_banks` run: 87.3%.

## What is closed and what is open

Closed: the specification and interface documents, the review table (with the review of the
post-freeze changes), the RTL at full size with GATHER_DEPTH 5 and the reference copies, the
self-checking testbench, coverage and mutants (in CI), the power-up test from random register
state (in CI), the constraints by mode, the flow from RTL to GDS with its hand-off views (`make
views`), and the frozen outline (die 202.50 x 128.25 um, checked by `make check-placed` and by
the die-area goal). Release 1.0.1 (R9, commit 22ef165) and release 1.0.3 (R11, commit e5f047b)
gave SIGNOFF PASS. The causes of the
earlier layouts' trouble are in run records 06 (packed south pin fields, no cell padding,
placement with `-skip_io`), 07 (the detailed route run to its end), 08 (the ECO route's cost, and
the hold and clock-tree fixes moved ahead of the router), 09 (hold repaired by a Vt swap that
keeps the routed wires, port skew by taking one gather quad's clock gate off a tree delay buffer),
10 (the mirroring step that made two clean runs of one commit part), 14 (release 1.0.2's clock
pin on a net above the leaves) and 15 (this release's layout).

Open, and weaknesses found (none is a fault of the sign-off command):

- Release 1.0.3 has been built once. A second clean-checkout run of e5f047b has not been made.
  R11's netlist and databases up to `3_place.odb` are R10's byte for byte, and its `4_cts.odb`
  is that of a separate trial of the tree stage on R10's placement (run record 15), so those
  stages repeat; the detailed route and what follows have not been shown to repeat here.
- Hold at FF is met by 0.2 ps, on `u_sched.hold_row[16]` to `u_sched.gen_slot[4].row[16]`. The
  ECO stage repairs hold only under 0 ps and adds no margin. The SRAM input pins keep 14.6 ps,
  and the SRAM's hold constraint comes from its typical-only view (derated 10%), so those checks
  rest on an estimate.
- The ECO stage's route sweeps the whole die in each iteration. In R10 it left 790 M1 and M2
  spacing markers after two iterations of about 40 minutes each and was stopped, and what made
  those markers was not traced (run record 14). R11's ECO rounds needed no route.
- The `clk` pin drives one 79 um wire on the west edge to the tree's first buffer (`wire5639`),
  which the tree stage's clock-net repair placed there. Behind the SDC's BUFx2 driving cell that
  wire costs about 41 ps of insertion delay at SS, and its input reads 92.4 ps of slew at SS in
  the own clock-slew script. The views' clock report starts at an ideal edge on the pin
  (integration notes, *Clocks and resets*; run record 15).
- After scan, a `presetn` held low through the shift and released less than one `pclk` period
  after `scan_en` falls clears the core's scan flag without resetting the APB side. The interface
  (section *Scan*) counts each reset's minimum length from `scan_en` falling, so this is outside
  the documented rules, but a core reset that ends before the next APB reset then lets the core
  capture a leftover request (run record 13, PU14). At power-up the documents require both resets
  to be asserted together; a `presetn` that falls more than one `clk` period after `rst_n` rises
  is outside that rule and can still stage a set (PU13).
- The flag that a scan shift sets holds the APPLY capture enable constant in the capture cycles
  of scan patterns, so faults on that enable may not be detectable by scan (reasoning, no ATPG
  run). Three flops are outside the chains.
- The power-up test is the RTL's alone, and it is not among sign-off's twelve bench runs, so
  gatesim, coverage and mutants do not run it.
- The flow SDC times `scan_en` at the core period with no outside delay, far tighter than
  sign-off (run record 09).
- The own clock-slew script finds no `-clock_path` transition limit in the SDCs, so it has no
  limit of its own to check against; the clock-pin slew limit is sign-off's.
- The DRC deck ran on 55 of the die's 273 windows, the sample that the command draws.

### Release 1.1, in development

The spare cells, the SRAM input pin hold margin and the standalone SDCs of the next release are in
release 1.0.3's layout, and `iterm_pin` and the single-corner Liberty reading are each written
once. Not started: an ECO route that reroutes only the nets it changed, a metal-only ECO stage
with a base-layer compare, and a second clean run of one commit.

## RTL freeze

The RTL of commit 9e45d3e was frozen with the outline. Two changes have been made since. The
first came for a reason from a report: R2's path report put the worst setup path (-19.9 ps at SS) on the depth
reference's fan-out from one register in `u_gather` to the 48 comparators in `u_filter`, through
about ten buffers in series. Each gathered quad's comparators now have their own copy of the
reference (commit 3542822, 216 kept flops). Placement then met setup at SS by +170 ps instead of
+0.7 ps. The bench, coverage, mutants and the equivalence check pass on the new RTL, and the
change was reviewed (row T1 and the paragraph after the table in doc/design_review.rst).

A second change came after release 1.0.1, for a fault that a power-up from random register state
shows: the core could capture an APPLY request that no write had raised (review row T2). The core
now takes no request while it sees the APB reset, and after a scan shift none until it has seen
`presetn` low (commits cc9b3cf and bc5fe61). The bench, coverage, mutants, the equivalence check
and the power-up test pass on the new RTL (runs S11 and S13, run record 13).

## Building and testing

The project needs the machine's EDA tools on PATH: `signoff` (the sign-off command), Verilator,
Yosys with read_slang, OpenROAD and OpenSTA, KLayout, Icarus Verilog, and OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform. `build/` holds every product.

| command | what it does |
|---|---|
| `make ci` | the test command: `scripts/ci.sh`, the same as CI runs |
| `make synth` | synthesis in OpenROAD-flow-scripts |
| `make place` | floorplan, scan swap, power grid, placement, scan stitching, repair |
| `make check-placed` | placed design against the floorplan and scan targets |
| `make own-checks` | the project's own sign-off scripts on the current database |
| `make cts`, `make global-route`, `make route`, `make eco`, `make final` | the layout stages after placement, each from the last one's database |
| `make views` | the layout to GDS, then the hand-off views in `build/views/`: GDS, LEF, Liberty of each mode at SS and FF, netlist with its traced chain list, SPEF, the mode SDCs and a clock report (`make write-views` writes them from the final database as it stands) |
| `make signoff` | the layout and its views, then `signoff run signoff/spicebush_src.toml` in full and the own scripts on the final database (`THREADS`, `ROUTE_THREADS`, `ROUTE_END_ITER`, `ECO_SKIP`, `ECO_ROUNDS`, `SIGNOFF_FLAGS=--record`); the figures above need `THREADS=8 ROUTE_THREADS=12`, since the repairs and the router give the same layout only at a fixed thread count |
| `signoff run signoff/spicebush_src.toml --only lock,design,bench` | the testbench in sign-off |
| `make test-power-up` | the bench's `power_up` run from random register state in six reset orders, at GATHER_DEPTH 5 and 2 (`scripts/power_up_test.sh`, run record 13); `make test-power-up-failures` and `make test-power-up-scan-failures` show it failing on the RTL from before each fix |

The test command is `make ci`. It runs `signoff run` on the RTL (lock, design, bench, coverage,
mutants), the power-up test and its two bad cases, the flow through placement with its constraint
checks, the placed-design check, `signoff run --early` on the placed database, the own scripts,
and each own check on a bad input.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, number formats, clocking and floorplan
- [doc/interface.rst](doc/interface.rst): ports, registers and what happens where requests meet
- [doc/integration.rst](doc/integration.rst): notes for SoC integration
- [doc/design_review.rst](doc/design_review.rst): the review table
- [runs/](runs/README.rst): the table of runs and their records
