# Spicebush-SRC

Spicebush-SRC is the shadow and relight compositor of an XR headset SoC's passthrough path. It
darkens camera pixels that lie in the shadow of a virtual light and relights them with a
per-channel ambient level: one pixel every two cycles on a 64-bit AXI4-Stream, shadow-map tile fills
on a 128-bit stream, 10:10:10 RGB out on a 32-bit stream, and APB3 configuration on its own clock.
It is one flat ASAP7 block on a 900 MHz core clock (1,111 ps) with about 50,000 cells and nine
SRAMs: eight 256x64 shadow-map banks and a 32x46 pixel delay memory. The camera ISP's 272-bit frame
bus crosses it from south to north through two register stages.

![Layout](doc/layout.png)

The picture, drawn by `scripts/layout_picture.py` with `hide=M4,M5,M6,M7,M8,M9,V3,V4,V5,V6,V7,V8`,
is run R2's routed layout (final DEF of flow commit ca9ea2b) with M4 and above hidden, so that the
macros show: the eight banks in two groups of four with the delay memory at the east edge, and the
cells and their M2 and M3 wiring around them.

## Targets and results

Figures come from the runs named in [runs/](runs/README.rst): RTL of commit 9e45d3e (unchanged
since), flow of commit ca9ea2b (run R2; P6, C4 and R1 at 81877ba). The routed layout is a first pass: its detailed route was ended after
two of the router's iterations with 4,032 DRC violations left, and the ECO stage was skipped, so
timing is on extracted wires of a layout that is not clean. Run S1 is `signoff run
signoff/spicebush_src.toml --record` on that layout (19.5 minutes on 12 cores). The stages after
the global route were run by the recipes that `make signoff ROUTE_THREADS=14 ROUTE_END_ITER=1
ECO_SKIP=1 SIGNOFF_FLAGS=--record` runs; the global route came from the routing stage before it
was split in two (the same commands). S1's figures are in runs/signoff.csv.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C), setup | 1,111 ps, slack >= 0 | -19.9 ps (TNS -36.3 ps), extracted, both corners in one session | R2, `flow/route.tcl` report |
| hold at FF | slack >= 0 | -27.4 ps (TNS -179.4 ps), same | R2 |
| scheduler loop group at SS, no exception | slack >= 0 | +48.7 ps | R2 |
| ISP stages group at SS, no exception | slack >= 0 | +172.3 ps | R2 |
| throughput without fills | >= 99.9% | 100.00% | `sustained`, signoff bench |
| throughput with a fill beat every 8 cycles | >= 85% | 100.00% (worst case 87.3%) | `workload`, `fill_double_banks` |
| cells | about 50,000 | 59,623 routed, 52,448 at placement (synthesis 49,976) | R2 (own check `slvt_share`), P6 |
| SLVT share of cells | <= 32% | 15.2% (own check `slvt_share`) | R2 |
| outline | 1.6:1 at 53% starting utilization | core 198.2 x 123.9 um (1.60:1); 54.6% after placement repair, 58% routed | floorplan, P6, R2 |
| signal layers | M1 to M7, M8 and M9 for power | as set | flow settings |
| DRC (router) | clean | 4,032 violations by the router's count (3,352 in S1's routing check), mostly M2 and M3 spacing, end-of-line and shorts | R2, S1 |
| slew at Liberty's 320 ps | no violation | 29 pins over, up to 431 ps | R2 |
| whole sign-off run, both modes, SS/TT/FF, extracted | SIGNOFF PASS | **SIGNOFF FAIL**; every failed item is now a row of signoff/pending, not yet read back by a second run; 21 checks pass, 7 fail: routing, drc, lvs, slack, clocks, electrical, ir | S1 |
| sign-off setup, func SS / TT / FF | >= 0 | -19.9 / +164.2 / +223.9 ps; shift mode +429.2 ps at SS | S1 |
| sign-off hold, func SS / TT / FF | >= 0 | +11.6 / -14.0 / -27.4 ps (the same in shift mode) | S1 |
| clock-pin slew at TT (kit limit) | <= 60 ps | 251.2 ps, 154 of 9,158 register clock pins over | S1 |
| clock latency, skew, port skew | registers on port paths near the mean | 404.5 ps, 153.0 ps, 44.6 ps (passes) | S1 |
| power on the `workload` run (TT) | reported | 55.7 mW (SRAMs 40.0, clock 3.2, leakage 1.3) | S1 |
| IR drop, static, eight feed points a rail | <= 3% per rail | VDD 11.6% (81.4 mV), VSS 8.5%, worst at the delay memory | S1 |
| DRC (kit deck on the GDS) | clean | 190 violations | S1 |
| LVS (metal traced to cell pins) | clean | 233 shorts | S1 |
| equivalence, RTL match, gate-level bench, crossings, structure | pass | pass (rtl: 114 of 28,948 points on random cycles) | S1 |
| own checks on the final database | pass | scan flush (16 chains), reset X, path groups, SLVT share, outline: pass; clock slew: no -clock_path limit set | `make own-checks` on R2 |

## What is closed and what is open

Closed: the specification and interface documents, the review table, the RTL at full size with
GATHER_DEPTH 5, the self-checking testbench (all twelve runs pass in `signoff run --only
lock,design,bench`), coverage (in CI), and mutants (28 of 30 and 20 of 20 caught; the two survivors
and why no port can show them are in [runs/03](runs/03_bench_coverage_mutants.rst)), the
constraints by mode, and the flow through placement with port buffers, scan stitching and repair
at both corners, the clock tree, global routing with its repair, a first detailed route, GDS, and
one whole sign-off run in both modes (S1, failed, every miss in signoff/pending), and the hand-off
views, written by `make write-views` from R2's final database in 10.5 minutes on 3 threads. Placement meets setup at SS
and hold at FF, `signoff run --early` passes on the placed database, and on the clock-tree
database `signoff run --only size,equiv,rtl,structure,crossings,gatesim,macros,grid` passes once
the reserved port bits and the constant row-tag flops are listed in the configuration.

Open, in this order:

- Detailed routing does not converge in a session's time. On 8 threads the router ran three of its
  iterations in 2 hours 40 minutes and still had 2,787 violations (run R1, stopped); R2 ended it
  after two iterations on 14 threads with 4,032 left. Most are spacing, end-of-line and shorts on
  M2 and M3 around cell pins. Next: route to the end from `5_1_global_route.odb` on 14 threads, and
  read where the violations lie before changing the global route's M2 and M3 adjustments.
- The ECO stage has not run on the full design. Its incremental form (repair in incremental
  global-route mode, a delay cell for each register pin still under the 10 ps hold margin, only
  the touched nets routed again) ran on the 30,000-cell test design only. R2 leaves -19.9 ps of
  setup at SS on the depth compare (`u_gather.flt_reference` to `u_filter.compare_lit`), -27.4 ps
  of hold at FF on scan links inside gated clock groups, and 29 slew violations.
- The gated clock groups: inside one gather slot's group, capture clocks arrive up to 96 ps after
  launch clocks at FF on the routed wires, which the tree builder's balancing does not see. The
  hold fixes for it cost buffers on the scan links.
- The whole sign-off run S1 failed, with every failed item in signoff/pending: the router's
  3,352 violations and 428 shorts, 190 DRC violations and 233 LVS shorts (VDD to VSS among them),
  all from the unfinished routing; setup -19.9 ps at SS and hold -27.4 ps at FF; 29 slew
  violations; clock-pin slew of 251 ps at TT on 154 pins of gated groups; and static IR drop of
  11.6% on VDD and 8.5% on VSS, worst at the delay memory at the east edge, beyond the feed points'
  x range. The IR drop is not a routing matter: the grid over the delay memory, or the feed points
  that the integration notes assume, need work. S1's pending list has not yet been read back by a
  second run, so the OPEN verdict it should give is not shown.

## RTL freeze (proposed)

The RTL of commit 9e45d3e is proposed for freeze. The whole sign-off run S1 on the first routed
layout called for no RTL change: its logic checks (equivalence, RTL match, gate-level bench,
crossings, structure) pass, and its misses are in routing, the ECO that was skipped, the gated
clock groups and the power grid. The one path that reads short, the depth compare from
`u_gather.flt_reference` to `u_filter.compare_lit` (-19.9 ps at SS), has not yet been through the
ECO stage; if the ECO cannot close it, duplicating the reference register for each group of
comparators is the RTL change that the report would give as its reason. The bench, coverage and
mutants pass in CI on this RTL.

The outline is fixed with it: core 198.18 x 123.93 um (1.60:1), from 53% starting utilization of
the synthesized cells and SRAMs, die 202.5 x 128.25 um; S1 reads 58.3% utilization on the routed
layout. After freeze an RTL change needs a reason from a report, a review or a failing test.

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
| `make signoff` | the layout and its views, then `signoff run signoff/spicebush_src.toml` in full and the own scripts on the final database (`THREADS`, `ROUTE_THREADS`, `ROUTE_END_ITER`, `ECO_SKIP`, `SIGNOFF_FLAGS=--record`) |
| `signoff run signoff/spicebush_src.toml --only lock,design,bench` | the testbench in sign-off |

The test command is `make ci`. It runs `signoff run` on the RTL (lock, design, bench, coverage,
mutants), the flow through placement with its constraint checks, the placed-design check,
`signoff run --early` on the placed database, the own scripts, and each own check on a bad input.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, number formats, clocking and floorplan
- [doc/interface.rst](doc/interface.rst): ports, registers and what happens where requests meet
- [doc/integration.rst](doc/integration.rst): notes for SoC integration
- [doc/design_review.rst](doc/design_review.rst): the review table
- [runs/](runs/README.rst): the table of runs and their records
