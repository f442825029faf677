# Spicebush-SRC

Spicebush-SRC is the shadow and relight compositor of an XR headset SoC's passthrough path. It
darkens camera pixels that lie in the shadow of a virtual light and relights them with a
per-channel ambient level: one pixel every two cycles on a 64-bit AXI4-Stream, shadow-map tile fills
on a 128-bit stream, 10:10:10 RGB out on a 32-bit stream, and APB3 configuration on its own clock.
It is one flat ASAP7 block on a 900 MHz core clock (1,111 ps) with about 50,000 cells and nine
SRAMs: eight 256x64 shadow-map banks and a 32x46 pixel delay memory. The camera ISP's 272-bit frame
bus crosses it from south to north through two register stages.

![Layout](doc/layout.png)

The picture, drawn by `scripts/floorplan_map.py` from a dump of the release run R8's routed
database after its ECO stage (`scripts/floorplan_dump.tcl`), shows where the units sit: the eight
banks in two quads of four with the delay memory at the east edge, the scheduler (orange) in the
centre between the quads, the gather slots (blue) along the south and west, the filter (violet),
the compositor (pink) in the north-east, the coordinate unit (teal) in the west, and both ISP
register stages (green) at their pins inside the ISP corridor, whose edges are dashed.

## Targets and results

**Release 1.0: signed off. The figures come from commit 1fd778a**, through the release run R8
(run record 09), `make
signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_FLAGS=--record` from a clean clone of main with an
empty build folder: RTL to GDS with the ECO stage, the hand-off views, the whole sign-off run
(called S7 in [runs/](runs/README.rst)) and the own scripts. The clone was made at commit 0209a65
and brought to commit 1fd778a by a fast-forward during the detailed route, before the ECO stage
began; 1fd778a changes only `flow/eco.tcl`, so every stage ran on the inputs of 1fd778a. The
sign-off run ended `SIGNOFF PASS spicebush_src: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`, with signoff/pending empty. Its figures are in
runs/signoff.csv. `signoff run signoff/spicebush_src.toml --release -D build=build -j 6` on the
same build, after it, gave `SIGNOFF PASS spicebush_src: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults` with nothing open, the record check comparing the figures with
runs/signoff.csv.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C), setup | 1,111 ps, slack >= 0 | +47.3 ps (sign-off, extracted; worst `fill_tvalid` to the fill gate's enable) | S7 on R8 |
| sign-off setup, func SS / TT / FF | >= 0 | +47.3 / +145.0 / +197.9 ps; shift mode +382.9 ps at SS | S7 |
| sign-off hold, func SS / TT / FF | >= 0 | +23.0 / +12.5 / **+0.1** ps, the same in shift mode. The FF figure (0.094 ps) is `u_sched.pending[3]` to the chip enable of `u_bank1.u_ram`, whose hold constraint comes from the SRAM's typical-only view with its 10% derate: an estimate, met by a tenth of a picosecond | S7 |
| hold at the SRAM input pins at FF, func and shift (own check `sram_hold`) | >= 5 ps | **+0.094 ps, not met** at `u_bank1.u_ram/ce_in`; the other pin groups +6.8 ps or more | `make check-sram-hold` on R8, commit 08b143a |
| scheduler loop group and ISP stages group at SS, no exception | slack >= 0 | sched_loop +186.9 ps, isp_stages +233.3 ps (func SDC, extracted, no exception touches either) | `make own-checks` on R8 |
| throughput without fills | >= 99.9% | 100.00% | `sustained`, S7 bench and gatesim |
| throughput with a fill beat every 8 cycles | >= 85% | 100.00% (worst case 87.3%) | `workload`, `fill_double_banks` |
| cells | about 50,000 | 50,930 synthesized (47,140 logic cells, 9,356 registers), 56,703 placed (2,107 HB hold cells, one RVT cell from the ECO stage's swap) | S7, R8 |
| SLVT share of cells | <= 32% | 13.0% of the placed cells (7,395 of 56,703; one RVT cell) | `make own-checks` on R8 |
| outline | 1.6:1 at 53% starting utilization, frozen | die 202.50 x 128.25 um (25,970.6 um2, goal met), core 198.18 x 123.93 um; 57.6% utilization routed | S7 |
| signal layers | M1 to M7, M8 and M9 for power | as set, no net above M7 | S7 |
| router violations | none | 0 violations, 0 shorts, 0 opens; 475,333 um of wire, 585,367 vias; the detailed route took 2 h 06 min on 12 threads (nine iterations, 24.2 GB peak) | S7, R8 |
| clock-pin slew at TT (kit limit) | <= 60 ps | 33.9 ps, none over | S7 |
| clock latency, skew, port skew | port registers within 5% of the period (55.6 ps) of the mean | 388.4 ps, 136.8 ps, 44.5 ps at SS (`u_sched.gen_slot[0].address[45]`, early); 32.2 ps at TT, 25.4 ps at FF | S7 |
| slew, capacitance at Liberty's and the SDC's limits | no violation | none (worst slew 306.8 ps against 320) | S7 |
| power on the `workload` run (TT) | reported | 53.9 mW (SRAMs 40.2, clock 3.4, leakage 1.3) | S7 |
| IR drop, static, SoC bump model (integration notes) | <= 3% per rail | 1.75% (12.3 mV) VDD, 1.59% (11.1 mV) VSS, at the delay memory | S7 |
| DRC (kit deck on the GDS) | clean | clean (258 rules, on 55 of the die's 273 windows as the command draws them) | S7 |
| LVS (metal traced to cell pins) | clean | clean: no short, no open | S7 |
| equivalence, RTL match, gate-level bench, crossings, structure, coverage, mutants | pass | pass | S7 |
| whole sign-off run, both modes, SS/TT/FF, extracted | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks pass | S7 |
| own checks on the final database | pass | scan flush (16 chains, 694 shifts), reset X, path groups, SLVT share, outline: pass; clock slew: no -clock_path limit set, worst register clock pin 38.8 ps at SS; `sram_hold`, added after the release, fails (row above) | `make own-checks` on R8 |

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

These are run S7's (on R8's final netlist; S5 on R7 and S4 on R5 read the same). The same `workload` run gives the activity for the
power figure. The worst case of the specification's throughput section, two pixels in a row on
one bank while fills arrive, is the bench's `fill_double_banks` run: 87.3%.

## What is closed and what is open

Closed: the specification and interface documents, the review table (with the review of the
post-freeze changes), the RTL at full size with GATHER_DEPTH 5 and the reference copies, the
self-checking testbench, coverage and mutants (in CI), the constraints by mode, the flow from RTL
to GDS with its ECO stage and hand-off views (`make views`), the frozen outline (die 202.50 x
128.25 um, checked by `make check-placed` and by the die-area goal), and sign-off: the release run
R8 gives SIGNOFF PASS in both modes at SS, TT and FF, with signoff/pending empty. The causes of
the earlier layouts' trouble are in run records 06 (packed south pin fields, no cell padding,
placement with `-skip_io`), 07 (the detailed route run to its end), 08 (the ECO route's cost, and
the hold and clock-tree fixes moved ahead of the router) and 09 (the last two misses: hold
repaired by a Vt swap that keeps the routed wires, port skew by taking one gather quad's clock
gate off a tree delay buffer).

Open, and weaknesses found (none is a miss of the sign-off command):

- Hold at FF is met by 0.094 ps on one path, `u_sched.pending[3]` to the chip enable of
  `u_bank1.u_ram`, and the SRAM's hold constraint comes from its typical-only view (derated 10%):
  the margin rests on an estimate. The ECO stage swapped one inverter on that path to RVT
  (-1.8 to +0.1 ps in the flow's own session); its swaps stop at the first endpoint's 0 ps
  trigger and aim at 10 ps only where they can reach it. The own check `sram_hold` asks for 5 ps
  at every SRAM input pin and fails on R8, so it stands in signoff/pending. Since commit 87ed3f3
  the tree and global-route stages repair the SRAM input pins to 20 ps of hold before routing,
  which read +20.1 and +20.4 ps at global route on R8's databases (run record 10). No layout
  with that change has been routed yet, and the ECO stage does not yet act on an SRAM pin under
  5 ps.
- The flow SDC times `scan_en` at the core period with no outside delay, far tighter than
  sign-off; in R8's global route its 27 paths to SE pins missed that flow-only constraint by up to
  8.2 ps, and the ECO stage's setup trigger now leaves scan_en paths out (run record 09).
- `flow/cts.tcl` and `flow/eco.tcl` each carry the same small helper (`iterm_pin`), listed by the
  `duplicates` command; it was left in place so as not to change the flow's inputs after the
  release run.
- The DRC deck ran on 55 of the die's 273 windows, the sample that the command draws.
- Release 1.1 adds 1,056 spare cells for metal-only ECOs from the floorplan stage on (integration
  notes, *Spare cells*). No full run has been made with them yet, so every figure above is R8's,
  without spares, and the spare table in the integration notes comes from a test placement of
  R8's synthesized netlist. Until that run, the flow's checks through placement, the tree stage,
  an early sign-off run on the placed database and the logic checks on a copy of R8's final
  database with the spares added are all that has been run with them.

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
