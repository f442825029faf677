# Spicebush-SRC

Spicebush-SRC is the shadow and relight compositor of an XR headset SoC's passthrough path. It
darkens camera pixels that lie in the shadow of a virtual light and relights them with a
per-channel ambient level: one pixel every two cycles on a 64-bit AXI4-Stream, shadow-map tile fills
on a 128-bit stream, 10:10:10 RGB out on a 32-bit stream, and APB3 configuration on its own clock.
It is one flat ASAP7 block on a 900 MHz core clock (1,111 ps) with about 50,000 cells and nine
SRAMs: eight 256x64 shadow-map banks and a 32x46 pixel delay memory. The camera ISP's 272-bit frame
bus crosses it from south to north through two register stages.

![Layout](doc/layout.png)

The picture, drawn by `scripts/floorplan_map.py` from a dump of run R4's routed database
(`scripts/floorplan_dump.tcl`), shows where the units sit: the eight banks in two quads of four
with the delay memory at the east edge, the scheduler (orange) in the centre between the quads,
the gather slots (blue) along the south and west, the filter (violet), the compositor (pink) in
the north-east, the coordinate unit (teal) in the west, and both ISP register stages (green) at
their pins inside the ISP corridor, whose edges are dashed.

## Targets and results

Figures come from the runs named in [runs/](runs/README.rst). The layout figures are run R4 (flow
of commit 93e24c9, the RTL of commit 3542822 with the reference copies) and the whole sign-off
run S2 on it. R4 is a second pass, and its layout is not clean: its detailed route was ended after
two of the router's iterations (`ROUTE_END_ITER=1`, 84 minutes on 14 threads) with 1,934
violations left, and the ECO stage was skipped (`ECO_SKIP=1`), so timing is on extracted wires of
a layout that is not clean. The stages were run by `make views BUILD=... THREADS=8
ROUTE_THREADS=14 ROUTE_END_ITER=1 ECO_SKIP=1`, and S2 is `signoff run
signoff/spicebush_src.toml --record -j 12` on its final database. S2's figures are in
runs/signoff.csv. Since 93e24c9 only comments of the flow have changed (in `flow/setup.tcl` and
`flow/route.tcl`), with the documents, the pending list and the run records.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C), setup | 1,111 ps, slack >= 0 | +80.2 ps (sign-off, extracted; the flow read +29.7 ps with both corners in one session) | S2 on R4 |
| sign-off setup, func SS / TT / FF | >= 0 | +80.2 / +174.7 / +222.0 ps; shift mode +381.8 ps at SS | S2 |
| sign-off hold, func SS / TT / FF | >= 0 | -2.1 / +3.5 / -1.6 ps, one port path each (`scan_in[3]`, `scan_in[5]` into SI pins); the same in shift mode | S2 |
| scheduler loop group and ISP stages group at SS, no exception | slack >= 0 | sched_loop +229.5 ps, isp_stages +161.7 ps (func SDC, extracted, no exception touches either) | `make own-checks` on R4 |
| throughput without fills | >= 99.9% | 100.00% | `sustained`, signoff bench |
| throughput with a fill beat every 8 cycles | >= 85% | 100.00% (worst case 87.3%) | `workload`, `fill_double_banks` |
| cells | about 50,000 | 50,930 synthesized, 52,476 at placement, 59,894 routed | S2, R4 |
| SLVT share of cells | <= 32% | 13.4% at placement | R4 |
| outline | 1.6:1 at 53% starting utilization, frozen | die 202.50 x 128.25 um (25,970.6 um2, goal met), core 198.18 x 123.93 um; 58.2% utilization routed | S2 |
| signal layers | M1 to M7, M8 and M9 for power | as set; M8 straps now on 10.8 um per rail | flow settings |
| router violations | none | 1,424 and 159 shorts (the router's own count 1,934 after two iterations) | S2, R4 |
| clock-pin slew at TT (kit limit) | <= 60 ps | 61.8 ps, 8 of 9,356 clock pins over (S1: 251.2 ps, 154 pins) | S2 |
| clock latency, skew, port skew | registers on port paths near the mean | 389.2 ps, 120.5 ps, 49.8 ps (passes) | S2 |
| slew, capacitance at Liberty's and the SDC's limits | no violation | none (S1: 29 pins) | S2 |
| power on the `workload` run (TT) | reported | 54.7 mW (SRAMs 40.2, clock 3.3, leakage 1.3) | S2 |
| IR drop, static, SoC bump model (integration notes) | <= 3% per rail | 1.75% (12.3 mV), worst rail | S2 |
| DRC (kit deck on the GDS) | clean | 89 violations, all at the ISP stage-1 flops (x 29 to 47 um, y 3 to 22 um) | S2 |
| LVS (metal traced to cell pins) | clean | 100 shorts | S2 |
| equivalence, RTL match, gate-level bench, crossings, structure, coverage, mutants | pass | pass | S2 |
| whole sign-off run, both modes, SS/TT/FF, extracted | SIGNOFF PASS | **SIGNOFF OPEN**, not signed off: 24 checks pass (lock, record and goals among them), and routing, drc, lvs, slack (hold) and clocks fail only under their rows of signoff/pending | S3 |
| own checks on the final database | pass | scan flush (16 chains), reset X, path groups, SLVT share (12.3% of 59,894 routed cells), outline: pass; clock slew: no -clock_path limit set, worst register clock pin 67.0 ps at SS | `make own-checks` on R4 |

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

These are run S2's (on R4's final netlist). The same `workload` run gives the activity for the
power figure. The worst case of the specification's throughput section, two pixels in a row on
one bank while fills arrive, is the bench's `fill_double_banks` run: 87.3%.

## What is closed and what is open

Closed: the specification and interface documents, the review table (with the review of the
post-freeze changes), the RTL at full size with GATHER_DEPTH 5 and the reference copies, the
self-checking testbench, coverage and mutants (in CI), the constraints by mode, the flow from RTL
to GDS with its hand-off views (`make views`), the frozen outline (die 202.50 x 128.25 um,
checked by `make check-placed` and by the die-area goal), and the causes found for the first
full route's trouble (run record 06): the packed south pin fields, no cell padding, and
placement with `-skip_io`, which left both ISP stages in the north centre with all their wires
across the bank cluster. With those fixed, the router's count after its second iteration fell
from 4,032 (R1) to 1,934 (R4), placement and routing meet setup at SS and hold at FF, the tree
meets the clock-pin slew limit with no pin over 60 ps at SS, and the static IR drop with the
SoC bump model of the integration notes is 1.75% on the worst rail, against 3%.

Open, in this order (each a row of signoff/pending with its figure):

- Detailed routing has not been run to its end on the fixed floorplan. R4's router was ended after
  two iterations (1,934 violations; S2 counts 1,424 and 159 shorts), so the kit's deck finds 89
  violations and LVS 100 shorts. The densest field left is the ISP stage-1 flops with their port
  and hold buffers behind the south pins (the picture in run record 06). The M2-to-M5 via stacks
  of the power grid take part in about a quarter of the violations. Next: route R4 to the end from
  its global route, starting early in a session on 14 threads (about 85 minutes for the first two
  iterations), and give the stage-1 field more room if it stays the worst.
- Hold at sign-off misses by 2.1 ps at SS and 1.6 ps at FF on one port path each (`scan_in` into
  an SI pin), where the flow's two-corner session read +3.2 ps. The ECO stage, which repairs hold
  with a 10 ps margin on the routed database, was skipped in R4; it has still only run on a
  smaller test design.
- Clock-pin slew at TT is 61.8 ps on 8 of 9,356 pins (60 allowed). The tree met 54.6 ps at SS on
  placement parasitics; on R4's extracted wires the own script reads 67.0 ps at SS at the same
  worst pin (`u_footprint.out_reference[8]`). The routed nets have not been read one by one.
- The whole sign-off run S3 on R4 (the same run as S2, with the rewritten pending list, at commit b860ca7) gives SIGNOFF OPEN: every miss is listed in signoff/pending, and the block is not signed off.

## RTL freeze

The RTL of commit 9e45d3e was frozen with the outline. One change has been made since, for a
reason from a report: R2's path report put the worst setup path (-19.9 ps at SS) on the depth
reference's fan-out from one register in `u_gather` to the 48 comparators in `u_filter`, through
about ten buffers in series. Each gathered quad's comparators now have their own copy of the
reference (commit 3542822, 216 kept flops). Placement then met setup at SS by +170 ps instead of
+0.7 ps. The bench, coverage, mutants and the equivalence check pass on the new RTL, and the
change was reviewed (row T1 and the paragraph after the table in doc/design_review.rst).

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
