# Spicebush-SRC

Spicebush-SRC is the shadow and relight compositor of an XR headset SoC's passthrough path. It
darkens camera pixels that lie in the shadow of a virtual light and relights them with a
per-channel ambient level: one pixel every two cycles on a 64-bit AXI4-Stream, shadow-map tile fills
on a 128-bit stream, 10:10:10 RGB out on a 32-bit stream, and APB3 configuration on its own clock.
It is one flat ASAP7 block on a 900 MHz core clock (1,111 ps) with about 50,000 cells and nine
SRAMs: eight 256x64 shadow-map banks and a 32x46 pixel delay memory. The camera ISP's 272-bit frame
bus crosses it from south to north through two register stages.

![Layout](doc/layout.png)

The picture, drawn by `scripts/floorplan_map.py` from a dump of run R5's routed database
(`scripts/floorplan_dump.tcl`; R5 keeps R4's placement, and the picture is the same file), shows where the units sit: the eight banks in two quads of four
with the delay memory at the east edge, the scheduler (orange) in the centre between the quads,
the gather slots (blue) along the south and west, the filter (violet), the compositor (pink) in
the north-east, the coordinate unit (teal) in the west, and both ISP register stages (green) at
their pins inside the ISP corridor, whose edges are dashed.

## Targets and results

Figures come from the runs named in [runs/](runs/README.rst). The layout figures are run R5 and
the whole sign-off run S4 on it (run record 07). R5 is R4's layout (flow of commit 93e24c9, the
RTL of commit 3542822 with the reference copies) with its detailed route run to the end: zero
violations after the router's twelfth iteration, 2 h 07 min on 12 threads. The stages before the
detailed route are R4's, up to date by content, from `make route BUILD=... THREADS=8
ROUTE_THREADS=12` at 93e24c9. The ECO stage stopped on a router error (since fixed, not rerun),
so the final stage and views ran with `ECO_SKIP=1` from commit 7adb5b1 (93e24c9 with the ECO
commits). S4 is `signoff run signoff/spicebush_src.toml -D build=... --record -j 12` from main
at commit 7e08eb5, with the pending list cut to its hold and clock-slew rows (whose text was then
rewritten with S4's figures); its figures are in runs/signoff.csv. Main differs from the flow of R5 in comments of `flow/setup.tcl` and
`flow/route.tcl`, and in `flow/eco.tcl`'s handling of the router error, which R5 did not run.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C), setup | 1,111 ps, slack >= 0 | +82.5 ps (sign-off, extracted; the flow read +32.0 ps with both corners in one session) | S4 on R5 |
| sign-off setup, func SS / TT / FF | >= 0 | +82.5 / +174.0 / +222.7 ps; shift mode +386.1 ps at SS | S4 |
| sign-off hold, func SS / TT / FF | >= 0 | **-1.7** / +1.7 / **-2.9** ps, one port path each (`scan_in[3]`, `scan_in[5]` into SI pins); the same in shift mode; every other endpoint met | S4 |
| scheduler loop group and ISP stages group at SS, no exception | slack >= 0 | sched_loop +231.8 ps, isp_stages +157.9 ps (func SDC, extracted, no exception touches either) | `make own-checks` on R5 |
| throughput without fills | >= 99.9% | 100.00% | `sustained`, S4 bench and gatesim |
| throughput with a fill beat every 8 cycles | >= 85% | 100.00% (worst case 87.3%) | `workload`, `fill_double_banks` |
| cells | about 50,000 | 50,930 synthesized, 52,476 at placement, 59,894 routed | S4, R5 |
| SLVT share of cells | <= 32% | 12.3% of the routed cells | `make own-checks` on R5 |
| outline | 1.6:1 at 53% starting utilization, frozen | die 202.50 x 128.25 um (25,970.6 um2, goal met), core 198.18 x 123.93 um; 58.2% utilization routed | S4 |
| signal layers | M1 to M7, M8 and M9 for power | as set, no net above M7 | S4 |
| router violations | none | 0 violations, 0 shorts, 0 opens; 498,464 um of wire, 618,080 vias | S4, R5 |
| clock-pin slew at TT (kit limit) | <= 60 ps | **60.9 ps**, 6 of 9,356 clock pins over, all on one leaf (S2: 61.8 ps, 8 pins) | S4 |
| clock latency, skew, port skew | registers on port paths near the mean | 388.5 ps, 121.7 ps, 50.7 ps against 55.6 (passes) | S4 |
| slew, capacitance at Liberty's and the SDC's limits | no violation | none | S4 |
| power on the `workload` run (TT) | reported | 54.7 mW (SRAMs 40.2, clock 3.3, leakage 1.3) | S4 |
| IR drop, static, SoC bump model (integration notes) | <= 3% per rail | VDD 1.75% (12.3 mV), VSS 1.59% | S4 |
| DRC (kit deck on the GDS, 258 rules) | clean | clean | S4 |
| LVS (metal traced to cell pins) | clean | clean: no short, no open | S4 |
| equivalence, RTL match, gate-level bench, crossings, structure, coverage, mutants | pass | pass | S4 |
| whole sign-off run, both modes, SS/TT/FF, extracted | SIGNOFF PASS | **SIGNOFF OPEN**, not signed off: 26 checks pass, and slack (hold, 2.9 ps) and clocks (slew, 0.9 ps) fail only under their rows of signoff/pending | S4 |
| own checks on the final database | pass | scan flush (16 chains), reset X, path groups, SLVT share, outline: pass; clock slew: no -clock_path limit set, worst register clock pin 66.3 ps at SS | `make own-checks` on R5 |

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

These are run S4's (on R5's final netlist; S2 on R4 read the same). The same `workload` run gives the activity for the
power figure. The worst case of the specification's throughput section, two pixels in a row on
one bank while fills arrive, is the bench's `fill_double_banks` run: 87.3%.

## What is closed and what is open

Closed: the specification and interface documents, the review table (with the review of the
post-freeze changes), the RTL at full size with GATHER_DEPTH 5 and the reference copies, the
self-checking testbench, coverage and mutants (in CI), the constraints by mode, the flow from RTL
to GDS with its hand-off views (`make views`), and the frozen outline (die 202.50 x 128.25 um,
checked by `make check-placed` and by the die-area goal). The layout R5 routes clean (zero
router violations, zero shorts), and the whole sign-off run S4 on it passes routing, the kit's
DRC deck, LVS, setup at every corner and mode, slew and capacitance, static IR (1.75% with the
SoC bump model of the integration notes), power, the scan-chain flush and the two path groups.
The causes of the first routes' trouble are in run record 06 (packed south pin fields, no cell
padding, placement with `-skip_io`) and 07 (the detailed route run to its end).

Open, in this order (each a row of signoff/pending with its figure). **The block is not signed
off**:

- Hold at sign-off misses by 1.7 ps at SS and 2.9 ps at FF on one port path each (`scan_in[3]`,
  `scan_in[5]` into an SI pin), where the flow's two-corner session read +2.3 ps at FF. The ECO
  stage (`flow/eco.sh`, `flow/eco.tcl`), which repairs hold to 10 ps on the routed database and
  reroutes only the touched nets, ran on R5 and stopped 15 minutes into its router run on a pin
  without access point (DRT-1231) on a net it had not touched; the router names the pin only in
  its log, which the stage now reads back to unroute that net and route again. On a copy of R5 the
  fixed stage hit the same error on the same pin, unrouted its net and restarted the router, which
  had passed 40% of its first iteration without the error when it was stopped to end the session;
  no round has yet ended on the full design. Each ECO round's router sweeps the whole design (about an hour on
  8 threads), so the next run of it must start early in a session.
- Clock-pin slew at TT is 60.9 ps on 6 of 9,356 pins, all on one leaf (`u_footprint`'s
  `out_reference` flops), whose buffer the tree stage left 40 um away because a dummy load on the
  net kept it out of the leaf move. The ECO stage moves such a buffer (seen in R5's stopped
  round), and run R6 (record 07) fixes the tree stage itself, up to global route so far.
- Run R6 also frees the HB delay cells for hold repair. R5 carries 5,422 BUFx2 hold buffers, six
  or seven on each ISP input bit traced, and half of the router's markers after its third iteration
  lay among them at the south pins; R6 holds 2,127 HB4 cells instead, with 3,200 fewer cells and
  4% less wire at global route. Its detailed route has not run.
- The release run (`make signoff` from a clean checkout, with `--release`) has not been made,
  since nothing may be open for it.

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
| `make signoff` | the layout and its views, then `signoff run signoff/spicebush_src.toml` in full and the own scripts on the final database (`THREADS`, `ROUTE_THREADS`, `ROUTE_END_ITER`, `ECO_SKIP`, `ECO_ROUNDS`, `SIGNOFF_FLAGS=--record`); the figures above need `THREADS=8 ROUTE_THREADS=12`, since the router repeats exactly only at a fixed thread count |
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
