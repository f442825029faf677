# Spicebush-SRC

Spicebush-SRC is the shadow and relight compositor of an XR headset SoC's passthrough path. It
darkens camera pixels that lie in the shadow of a virtual light and relights them with a
per-channel ambient level: one pixel every two cycles on a 64-bit AXI4-Stream, shadow-map tile fills
on a 128-bit stream, 10:10:10 RGB out on a 32-bit stream, and APB3 configuration on its own clock.
It is one flat ASAP7 block on a 900 MHz core clock (1,111 ps) with about 50,000 cells and nine
SRAMs: eight 256x64 shadow-map banks and a 32x46 pixel delay memory. The camera ISP's 272-bit frame
bus crosses it from south to north through two register stages.

![Layout](doc/layout.png)

The picture, drawn by `scripts/floorplan_map.py` from a dump of run R7's routed database
(`scripts/floorplan_dump.tcl`), shows where the units sit: the eight banks in two quads of four
with the delay memory at the east edge, the scheduler (orange) in the centre between the quads,
the gather slots (blue) along the south and west, the filter (violet), the compositor (pink) in
the north-east, the coordinate unit (teal) in the west, and both ISP register stages (green) at
their pins inside the ISP corridor, whose edges are dashed.

## Targets and results

Figures come from the runs named in [runs/](runs/README.rst). The layout figures are run R7 and
the whole sign-off run S5 on it (run record 08). R7 is `make signoff THREADS=8 ROUTE_THREADS=12`
from a clean clone of main at commit 7bb2fcb with an empty build folder, through the detailed
route (zero violations after the router's fourteenth iteration, 1 h 43 min on 12 threads). Its
ECO round found one hold endpoint at -2.4 ps and was stopped, since its router sweeps the whole
design for hours; the final stage and views then ran in the same clone with `ECO_SKIP=1`. S5 is
`signoff run signoff/spicebush_src.toml -D build=... --record -j 12` from main at 7bb2fcb (its
figures are in runs/signoff.csv). R7 is therefore not the release run. The earlier layout R5
(flow of 93e24c9) and its sign-off run S4 are in run record 07.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C), setup | 1,111 ps, slack >= 0 | +50.9 ps (sign-off, extracted; the flow read +13.9 ps with both corners in one session) | S5 on R7 |
| sign-off setup, func SS / TT / FF | >= 0 | +50.9 / +157.3 / +208.3 ps; shift mode +387.0 ps at SS | S5 |
| sign-off hold, func SS / TT / FF | >= 0 | +13.9 / +6.6 / **-2.4** ps: one endpoint of 19,424 (`u_gather.flt_frac_x[4]` to `u_filter.compare_frac_x[4]`), the same in shift mode; the input ports now meet hold (S4 on R5 missed on `scan_in[3]` and `scan_in[5]`) | S5 |
| scheduler loop group and ISP stages group at SS, no exception | slack >= 0 | sched_loop +176.3 ps, isp_stages +231.0 ps (func SDC, extracted, no exception touches either) | `make own-checks` on R7 |
| throughput without fills | >= 99.9% | 100.00% | `sustained`, S5 bench and gatesim |
| throughput with a fill beat every 8 cycles | >= 85% | 100.00% (worst case 87.3%) | `workload`, `fill_double_banks` |
| cells | about 50,000 | 50,930 synthesized, 56,748 routed (2,188 HB4 hold cells) | S5, R7 |
| SLVT share of cells | <= 32% | 13.0% of the routed cells | `make own-checks` on R7 |
| outline | 1.6:1 at 53% starting utilization, frozen | die 202.50 x 128.25 um (25,970.6 um2, goal met), core 198.18 x 123.93 um; 57.6% utilization routed | S5 |
| signal layers | M1 to M7, M8 and M9 for power | as set, no net above M7 | S5 |
| router violations | none | 0 violations, 0 shorts, 0 opens; 475,074 um of wire, 586,307 vias | S5, R7 |
| clock-pin slew at TT (kit limit) | <= 60 ps | 40.5 ps (S4 on R5: 60.9 ps, 6 pins over) | S5 |
| clock latency, skew, port skew | port registers within the port skew limit of the mean | 387.0 ps, 138.0 ps, **57.3 ps against 55.6** (2 of 807 port registers over) | S5 |
| slew, capacitance at Liberty's and the SDC's limits | no violation | none | S5 |
| power on the `workload` run (TT) | reported | 53.9 mW (SRAMs 40.2, clock 3.4, leakage 1.3) | S5 |
| IR drop, static, SoC bump model (integration notes) | <= 3% per rail | 1.75% (12.3 mV) | S5 |
| DRC (kit deck on the GDS) | clean | clean | S5 |
| LVS (metal traced to cell pins) | clean | clean: no short, no open | S5 |
| equivalence, RTL match, gate-level bench, crossings, structure, coverage, mutants | pass | pass | S5 |
| whole sign-off run, both modes, SS/TT/FF, extracted | SIGNOFF PASS | **SIGNOFF FAIL**, not signed off: 26 checks pass; slack is open on the one hold endpoint, and clocks fails on port skew and on the pending list's clock-slew row, under which nothing failed any more. The port-skew miss is now a row of signoff/pending, and the slew row is removed | S5 |
| own checks on the final database | pass | scan flush (16 chains), reset X, path groups, SLVT share, outline: pass; clock slew: no -clock_path limit set, worst register clock pin 48.7 ps at SS | `make own-checks` on R7 |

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

These are run S5's (on R7's final netlist; S4 on R5 read the same). The same `workload` run gives the activity for the
power figure. The worst case of the specification's throughput section, two pixels in a row on
one bank while fills arrive, is the bench's `fill_double_banks` run: 87.3%.

## What is closed and what is open

Closed: the specification and interface documents, the review table (with the review of the
post-freeze changes), the RTL at full size with GATHER_DEPTH 5 and the reference copies, the
self-checking testbench, coverage and mutants (in CI), the constraints by mode, the flow from RTL
to GDS with its hand-off views (`make views`), and the frozen outline (die 202.50 x 128.25 um,
checked by `make check-placed` and by the die-area goal). The layout R7, made by the current flow
from a clean clone, routes clean (zero router violations, zero shorts), and the whole sign-off
run S5 on it passes routing, the kit's DRC deck, LVS, setup at every corner and mode, hold on
every port path, clock-pin slew (40.5 ps at TT), slew and capacitance, static IR (1.75% with
the SoC bump model of the integration notes), power, the scan-chain flush and the two path
groups. The causes of the first routes' trouble are in run record 06 (packed south pin fields,
no cell padding, placement with `-skip_io`), 07 (the detailed route run to its end) and 08 (the
ECO route's cost, and the hold and clock-tree fixes moved ahead of the router).

Open, in this order (each a row of signoff/pending with its figure). **The block is not signed
off**:

- Hold at FF misses by 2.4 ps on one internal endpoint (`u_gather.flt_frac_x[4]` to
  `u_filter.compare_frac_x[4]`), whose capture flop is clocked 63 ps after the launch flop; the
  flow's routed report reads the same -2.4 ps. The ECO round repairs it with hold buffers, but
  on this design each ECO route sweeps the whole die: on R5 its first two iterations took 50 and
  44 minutes on 8 threads, and the router stopped twice on untouched pins without access point
  (DRT-1231), each stop starting it again (run record 08). A repair that needs no new routing,
  or a hold margin that survives routing at the global-route stage, has not been tried.
- Port skew at SS is 57.3 ps against 55.6 ps on 2 of 807 port registers (a gather quad flop at
  444.3 ps against a mean of 387.0 ps). R7's tree stage splits and moves about three times as
  many leaves as R5's, and the register spread at SS rose from 121.7 to 138.0 ps; S4 on R5 read
  50.7 ps. Not yet repaired.
- The integration notes' clock table, IR and power figures are still R5's and S4's.
- The release run (`make signoff` from a clean checkout to its end, and `--release`) has not been
  made: R7 is that command's run up to the ECO stage, with the rest made with `ECO_SKIP=1`.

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
