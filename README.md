# Spicebush-SRC

Spicebush-SRC is the shadow and relight compositor of an XR headset SoC's passthrough path. It
darkens camera pixels that lie in the shadow of a virtual light and relights them with a
per-channel ambient level: one pixel every two cycles on a 64-bit AXI4-Stream, shadow-map tile fills
on a 128-bit stream, 10:10:10 RGB out on a 32-bit stream, and APB3 configuration on its own clock.
It is one flat ASAP7 block on a 900 MHz core clock (1,111 ps) with about 50,000 cells and nine
SRAMs: eight 256x64 shadow-map banks and a 32x46 pixel delay memory. The camera ISP's 272-bit frame
bus crosses it from south to north through two register stages.

![Layout](doc/layout.png)

The picture, drawn by `scripts/floorplan_map.py` from a dump of run R10's routed database
(`scripts/floorplan_dump.tcl`), shows where the units sit: the eight banks in two quads of four
with the delay memory at the east edge, the scheduler (orange) in the centre between the quads,
the gather slots (blue) along the south and west, the filter (violet), the compositor (pink) in
the north-east, the coordinate unit (teal) in the west, both ISP register stages (green) at their
pins inside the ISP corridor, whose edges are dashed, and the 48 spare-cell clusters (black).

## Targets and results

**Release 1.0.2: not signed off, one check open. The figures come from commit bc5fe61**, through
run R10 (run record 14), `make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_FLAGS=--record` from a
clean clone of main at that commit with an empty build folder, run again in the same clone with
`ECO_SKIP=1` once the ECO stage's route had been stopped. Its sign-off run (S11) ended
`SIGNOFF FAIL spicebush_src (not signed off): 26 passed; failed: clocks; not applicable: lock,
frozen, antenna, rebuilt, levels, faults, record`. The one miss is the slew at one register clock
pin, 84.7 ps at TT against the kit's 60 ps, and it stands in signoff/pending. The lock check
was not applicable because the clone had no lock folder beside it. runs/signoff.csv holds S11's
figures. `signoff run signoff/spicebush_src.toml -D build=... -j 8` on R10's build from a clean
clone of commit d9a672e (which adds to bc5fe61 the documents, the power-up test, the pending row,
the records and runs/signoff.csv) gave `SIGNOFF OPEN spicebush_src (not signed off): 28 passed;
open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults`, with the lock and the
record (17 of 17 items against S11's figures) compared (run S12).

Release 1.0.2 differs from release 1.0.1 (commit 22ef165, runs R9 and S9, figures in the last
column) as follows.

- RTL: the core takes no APPLY request while it sees the APB reset, and after a scan shift none
  until it has seen `presetn` low. Before, a request that came out of power-up or scan high could
  be captured, so STATUS read STAGED with no APPLY written (review row T2; interface, *APB reset*,
  *Both resets* and *Scan*; run record 13). `presetn` passes a second synchronizer on `clk`, and
  that synchronizer and the scan flag are three plain flops outside the scan chains.
- Constraints: the `clk` to `pclk` crossings and `presetn` are bounded to one `clk` period
  instead of one `pclk` period, and the minimum `rst_n` length counts that delay (review row T3;
  interface, *Minimum lengths*). In S11 the worst such path, `rst_core` into the APB status
  synchronizer, meets it by 649 ps at SS.
- Flow: the changes made on main after release 1.0.1 are in this layout for the first time: the
  1,056 spare cells (run record 11), the SRAM input pin hold margin of the tree and global-route
  stages (run record 12) and the standalone hand-off SDCs.
- The ECO stage was skipped. Its round moved the slow clock net's driver and started a
  whole-design route, which was stopped after two iterations with 790 markers left (run record 14).
  The routed database went to the final stage unchanged.

| target | required | release 1.0.2 | run | release 1.0.1 (S9 on R9) |
|---|---|---|---|---|
| core clock at SS (0.63 V, 100 C), setup | 1,111 ps, slack >= 0 | +79.9 ps (sign-off, extracted; worst `u_sched.release_slot[0]` to `u_gather.gen_reference[2].reference_copy[13]`) | S11 on R10 | +49.1 ps |
| sign-off setup, func SS / TT / FF | >= 0 | +79.9 / +186.4 / +243.0 ps; shift mode +407.1 ps at SS | S11 | +49.1 / +148.9 / +205.5; shift +386.7 |
| sign-off hold, func SS / TT / FF | >= 0 | +21.5 / +12.5 / +5.6 ps, the same in shift mode; worst at FF `u_sched.hold_address[75]` to `u_sched.gen_slot[0].address[75]` | S11 | +28.5 / +14.6 / +5.8 |
| `clk` to `pclk` crossings, bounded to one `clk` period | slack >= 0 | +649 ps at SS (`rst_core` to `u_cdc.u_status_sync.meta[2]`) | S11 | bounded to 10 ns then |
| scheduler loop group and ISP stages group at SS, no exception | slack >= 0 | sched_loop +154.6 ps, isp_stages +236.7 ps (func SDC, extracted, no exception touches either) | `make own-checks` on R10 | +178.6, +231.8 |
| throughput without fills | >= 99.9% | 100.00% | `sustained`, S11 bench and gatesim | 100.00% |
| throughput with a fill beat every 8 cycles | >= 85% | 100.00% (worst case 87.3%) | `workload`, `fill_double_banks` | 100.00% |
| cells | about 50,000 | 50,974 synthesized (47,178 logic cells, 9,363 registers), 58,200 placed with the 1,056 spare cells | S11, R10 | 50,930, 56,698 |
| SLVT share of cells | <= 32% | 12.4% of the placed cells (7,233 of 58,200) | `make own-checks` on R10 | 13.0% |
| outline | 1.6:1 at 53% starting utilization, frozen | die 202.50 x 128.25 um (25,970.6 um2, goal met), core 198.18 x 123.93 um; 58.2% utilization routed | S11 | the same, 57.6% |
| signal layers | M1 to M7, M8 and M9 for power | as set, no net above M7 | S11 | the same |
| router violations | none | 0 violations, 0 shorts, 0 opens; 477,406 um of wire, 593,504 vias; the detailed route took 1 h 44 min on 12 threads (nine iterations, 24.6 GB peak) | S11, R10 | 0; 473,848 um, 584,360 vias |
| clock-pin slew at TT (kit limit) | <= 60 ps | **84.7 ps at `u_gather.gen_reference[7].reference_copy[16]`, 1 of 9,459 pins over (miss, in signoff/pending)** | S11 | 40.7 ps |
| clock latency, skew, port skew | port registers within 5% of the period (55.6 ps) of the mean | 403.9 ps, 111.0 ps, 43.1 ps at SS (`u_coord.product_carry[8]`, early); 30.0 ps at TT, 23.1 ps at FF | S11 | 393.8, 118.8, 41.1 ps |
| slew, capacitance at Liberty's and the SDC's limits | no violation | none (worst slew 257.8 ps against 320) | S11 | none |
| power on the `workload` run (TT) | reported | 54.2 mW (SRAMs 40.2, clock 3.7, leakage 1.3) | S11 | 53.8 mW |
| IR drop, static, SoC bump model (integration notes) | <= 3% per rail | 1.76% (12.3 mV) VDD, 1.59% (11.1 mV) VSS, at the delay memory | S11 | 1.75%, 1.59% |
| DRC (kit deck on the GDS) | clean | clean (258 rules, on 55 of the die's 273 windows as the command draws them) | S11 | clean |
| LVS (metal traced to cell pins) | clean | clean: no short, no open | S11 | clean |
| equivalence, RTL match, gate-level bench, crossings, structure, coverage, mutants | pass | pass (mutants 93.3% caught, control 100%) | S11 | pass |
| whole sign-off run, both modes, SS/TT/FF, extracted | SIGNOFF PASS | **SIGNOFF FAIL**, 26 checks pass, `clocks` fails on the slew above | S11 | SIGNOFF PASS, 28 |
| power-up and after-scan capture from random register state | STATUS 0, first APPLY captured at once | 9,600 runs, no failure; the RTL before each fix fails | `make test-power-up`, run record 13 | not tested |
| own checks on the final database | pass | scan flush (16 chains, 694 shifts), reset X, path groups, SLVT share, outline, SRAM input pin hold (+16.0 ps at FF in both modes, `u_delay.u_delay_ram.u_ram/addr_in[0]`): pass; clock slew: no -clock_path limit set, worst register clock pin 91.3 ps at SS | `make own-checks` on R10 | pass |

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

These are run S9's (on R9's final netlist; S7 on R8, S5 on R7 and S4 on R5 read the same). The same `workload` run gives the activity for the
power figure. The worst case of the specification's throughput section, two pixels in a row on
one bank while fills arrive, is the bench's `fill_double_banks` run: 87.3%.

## What is closed and what is open

Closed: the specification and interface documents, the review table (with the review of the
post-freeze changes), the RTL at full size with GATHER_DEPTH 5 and the reference copies, the
self-checking testbench, coverage and mutants (in CI), the power-up test from random register
state (in CI), the constraints by mode, the flow from RTL to GDS with its hand-off views (`make
views`), and the frozen outline (die 202.50 x 128.25 um, checked by `make check-placed` and by
the die-area goal). Release 1.0.1 (R9, commit 22ef165) gave SIGNOFF PASS. The causes of the
earlier layouts' trouble are in run records 06 (packed south pin fields, no cell padding,
placement with `-skip_io`), 07 (the detailed route run to its end), 08 (the ECO route's cost, and
the hold and clock-tree fixes moved ahead of the router), 09 (hold repaired by a Vt swap that
keeps the routed wires, port skew by taking one gather quad's clock gate off a tree delay buffer),
10 (the mirroring step that made two clean runs of one commit part) and 14 (this release's
layout).

Open, and weaknesses found (none is a fault of the sign-off command):

- Release 1.0.2 is not signed off. One register clock pin,
  `u_gather.gen_reference[7].reference_copy[16]`, reads 84.7 ps of slew at TT against 60 ps (S11, signoff/pending). The tree builder hung that
  register on a tree net that also feeds seven buffers, 45 um from their common driver. The tree
  stage's leaf move takes only nets whose loads are all registers, and its estimate read 56.0 ps
  at SS there, against 91.3 ps on the routed wires. The ECO stage's own move of that driver would
  have lengthened its other seven wires, and its whole-design route left 790 M1 and M2 spacing
  markers after two iterations of about 40 minutes each, so it was stopped (run record 14). The
  fix belongs in the tree stage, with a new layout run.
- The ECO stage's route sweeps the whole die in each iteration, and what made its 790 markers
  was not traced.
- Release 1.0.2 has been built once. A second clean-checkout run of bc5fe61 has not been made.
- S11's lock check was not applicable, because the clone it ran in had no lock folder beside it.
  S12 on the same build compared the lock and passed it.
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
- Hold at FF is met by 5.6 ps; the SRAM's hold constraint comes from its typical-only view
  (derated 10%), so its checks rest on an estimate.
- The flow SDC times `scan_en` at the core period with no outside delay, far tighter than
  sign-off (run record 09).
- `flow/cts.tcl` and `flow/eco.tcl` each carry the same small helper (`iterm_pin`), and
  `scripts/standalone_sdc.tcl` and `flow/timing_model.tcl` each read one corner's Liberty in the
  same way; `duplicates` lists both.
- A comment in `flow/scan_swap.tcl` still says that every flop must be a scan flop, above the
  code that keeps the three plain flops.
- The DRC deck ran on 55 of the die's 273 windows, the sample that the command draws.

### Release 1.1, in development

The spare cells, the SRAM input pin hold margin and the standalone SDCs of the next release are in
release 1.0.2's layout. The SRAM input pins read +16.0 ps of hold at worst
(`u_delay.u_delay_ram.u_ram/addr_in[0]`) at FF in both modes by `make check-sram-hold` on R10.
Not started: an ECO route that reroutes only the nets it changed, a metal-only ECO stage with a
base-layer compare, the `iterm_pin` duplicate, and a second clean run of one commit.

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
and the power-up test pass on the new RTL (run S11 and run record 13).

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
