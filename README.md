# Spicebush-SRC

Spicebush-SRC is the shadow and relight compositor of an XR headset SoC's passthrough path. It
darkens camera pixels that lie in the shadow of a virtual light and relights them with a
per-channel ambient level: one pixel every two cycles on a 64-bit AXI4-Stream, shadow-map tile fills
on a 128-bit stream, 10:10:10 RGB out on a 32-bit stream, and APB3 configuration on its own clock.
It is one flat ASAP7 block on a 900 MHz core clock (1,111 ps) with about 50,000 cells and nine
SRAMs: eight 256x64 shadow-map banks and a 32x46 pixel delay memory. The camera ISP's 272-bit frame
bus crosses it from south to north through two register stages.

![Layout](doc/layout.png)

The picture, drawn by `scripts/floorplan_map.py` from a dump of the release run R9's routed
database after its ECO stage (`scripts/floorplan_dump.tcl`), shows where the units sit: the eight
banks in two quads of four with the delay memory at the east edge, the scheduler (orange) in the
centre between the quads, the gather slots (blue) along the south and west, the filter (violet),
the compositor (pink) in the north-east, the coordinate unit (teal) in the west, and both ISP
register stages (green) at their pins inside the ISP corridor, whose edges are dashed.

## Targets and results

**Release 1.0.1: signed off. The figures come from commit 22ef165**, through the release run R9
(run record 10), `make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_FLAGS=--record` from a clean
clone of main at that commit with an empty build folder: RTL to GDS with the ECO stage, the
hand-off views, the whole sign-off run (called S9 in [runs/](runs/README.rst)) and the own
scripts. The sign-off run ended `SIGNOFF PASS spicebush_src: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record`, with signoff/pending empty, and its figures are in
runs/signoff.csv. `signoff run signoff/spicebush_src.toml --release -D build=build -j 8` on the
same build, from commit 9acc180 (which adds only records, documents and runs/signoff.csv to
22ef165), gave `SIGNOFF PASS spicebush_src: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults` with nothing open, its record check comparing S9's figures with runs/signoff.csv
(run S10).

Release 1.0.1 differs from release 1.0 (commit 8b2c3b0, runs R8 and S7, figures in the last
column) in one flow step. The placement repair and tree stages no longer run
`optimize_mirroring`, which gave two different placements from one database in three runs at
one thread count. A clean-checkout repeat of release 1.0 had drawn the other placement, and so a
different layout with other figures. Without the step, every stage through global routing gave
one database, byte for byte, in repeated runs (run record 10). The RTL, constraints, outline and
limits are those of release 1.0.

| target | required | release 1.0.1 | run | release 1.0 (S7 on R8) |
|---|---|---|---|---|
| core clock at SS (0.63 V, 100 C), setup | 1,111 ps, slack >= 0 | +49.1 ps (sign-off, extracted; worst `fill_tvalid` to the fill gate's enable) | S9 on R9 | +47.3 ps |
| sign-off setup, func SS / TT / FF | >= 0 | +49.1 / +148.9 / +205.5 ps; shift mode +386.7 ps at SS | S9 | +47.3 / +145.0 / +197.9; shift +382.9 |
| sign-off hold, func SS / TT / FF | >= 0 | +28.5 / +14.6 / +5.8 ps, the same in shift mode; worst at FF `u_sched.admit_offset_x` to `u_gather.slot_pixel[189]` | S9 | +23.0 / +12.5 / +0.094 (an SRAM chip enable) |
| scheduler loop group and ISP stages group at SS, no exception | slack >= 0 | sched_loop +178.6 ps, isp_stages +231.8 ps (func SDC, extracted, no exception touches either) | `make own-checks` on R9 | +186.9, +233.3 |
| throughput without fills | >= 99.9% | 100.00% | `sustained`, S9 bench and gatesim | 100.00% |
| throughput with a fill beat every 8 cycles | >= 85% | 100.00% (worst case 87.3%) | `workload`, `fill_double_banks` | 100.00% |
| cells | about 50,000 | 50,930 synthesized (47,140 logic cells, 9,356 registers), 56,698 placed (two RVT cells from the ECO stage's swaps) | S9, R9 | 50,930, 56,703 |
| SLVT share of cells | <= 32% | 13.0% of the placed cells (7,347 of 56,698) | `make own-checks` on R9 | 13.0% |
| outline | 1.6:1 at 53% starting utilization, frozen | die 202.50 x 128.25 um (25,970.6 um2, goal met), core 198.18 x 123.93 um; 57.6% utilization routed | S9 | the same |
| signal layers | M1 to M7, M8 and M9 for power | as set, no net above M7 | S9 | the same |
| router violations | none | 0 violations, 0 shorts, 0 opens; 473,848 um of wire, 584,360 vias; the detailed route took 2 h 02 min on 12 threads (nine iterations, 24.3 GB peak) | S9, R9 | 0; 475,333 um, 585,367 vias |
| clock-pin slew at TT (kit limit) | <= 60 ps | 40.7 ps, none over | S9 | 33.9 ps |
| clock latency, skew, port skew | port registers within 5% of the period (55.6 ps) of the mean | 393.8 ps, 118.8 ps, 41.1 ps at SS (`u_sched.u_fill.beat_data[55]`, early); 30.9 ps at TT, 26.0 ps at FF | S9 | 388.4, 136.8, 44.5 ps |
| slew, capacitance at Liberty's and the SDC's limits | no violation | none (worst slew 257.8 ps against 320) | S9 | none |
| power on the `workload` run (TT) | reported | 53.8 mW (SRAMs 40.2, clock 3.4, leakage 1.3) | S9 | 53.9 mW |
| IR drop, static, SoC bump model (integration notes) | <= 3% per rail | 1.75% (12.3 mV) VDD, 1.59% (11.1 mV) VSS, at the delay memory | S9 | the same |
| DRC (kit deck on the GDS) | clean | clean (258 rules, on 55 of the die's 273 windows as the command draws them) | S9 | clean |
| LVS (metal traced to cell pins) | clean | clean: no short, no open | S9 | clean |
| equivalence, RTL match, gate-level bench, crossings, structure, coverage, mutants | pass | pass | S9 | pass |
| whole sign-off run, both modes, SS/TT/FF, extracted | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks pass | S9 | SIGNOFF PASS, 28 |
| own checks on the final database | pass | scan flush (16 chains, 694 shifts), reset X, path groups, SLVT share, outline: pass; clock slew: no -clock_path limit set, worst register clock pin 53.1 ps at SS | `make own-checks` on R9 | pass |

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
self-checking testbench, coverage and mutants (in CI), the constraints by mode, the flow from RTL
to GDS with its ECO stage and hand-off views (`make views`), the frozen outline (die 202.50 x
128.25 um, checked by `make check-placed` and by the die-area goal), and sign-off: the release run
R9 gives SIGNOFF PASS in both modes at SS, TT and FF, with signoff/pending empty. The causes of
the earlier layouts' trouble are in run records 06 (packed south pin fields, no cell padding,
placement with `-skip_io`), 07 (the detailed route run to its end), 08 (the ECO route's cost, and
the hold and clock-tree fixes moved ahead of the router), 09 (hold repaired by a Vt swap that
keeps the routed wires, port skew by taking one gather quad's clock gate off a tree delay buffer)
and 10 (the mirroring step that made two clean runs of one commit part).

Open, and weaknesses found (none is a miss of the sign-off command):

- Release 1.0.1 has been built once. A second `make signoff THREADS=8 ROUTE_THREADS=12` from
  another clean clone of the release commit has not been run, so the detailed route, the ECO
  stage and the stages after it are not yet shown to repeat; the stages through global routing
  gave one database in two to four runs each (run record 10).
- Hold at FF is met by 5.8 ps; the SRAM's hold constraint comes from its typical-only view
  (derated 10%), so its checks rest on an estimate.
- The flow SDC times `scan_en` at the core period with no outside delay, far tighter than
  sign-off; in R8's global route its 27 paths to SE pins missed that flow-only constraint by up to
  8.2 ps, and the ECO stage's setup trigger leaves scan_en paths out (run record 09).
- `flow/cts.tcl` and `flow/eco.tcl` each carry the same small helper (`iterm_pin`), listed by the
  `duplicates` command.
- The DRC deck ran on 55 of the die's 273 windows, the sample that the command draws.

### Release 1.1, in development

Main carries the flow changes of the next release on top of release 1.0.1's commit. No layout has
been routed with them yet, so none of the figures above is theirs, and the release commit
(9acc180 for the records, 22ef165 for the flow) must be checked out to repeat release 1.0.1.

- Spare cells for metal-only ECOs: 1,056 cells in 48 clusters of 22 (inverters, buffers, NAND2,
  NOR2, AOI21, OAI21, scan flops, tie cells), placed and fixed by the floorplan stage
  (integration notes, *Spare cells*; run record 11). Tried through placement repair on R8's
  netlist and in the logic checks on a copy of R8's final database; the table of positions in the
  integration notes comes from that trial placement.
- Hold margin at the SRAM input pins: the tree and global-route stages repair them to 20 ps of
  hold, and the own check `sram_hold` (`make check-sram-hold`, in `make own-checks`) asks for 5 ps
  at FF in both modes (run record 12). On R9's final database it reads +8.8 ps at worst
  (`u_bank3.u_ram/wd_in[10]`), on R8's +0.094 ps.
- Standalone hand-off SDCs: `make write-views` also writes one SDC per mode and corner with every
  port budget resolved, and checks that it times the block as the committed mode files do
  (integration notes, *Standalone SDC*).
- The bump pitch that the block needs: IR-only runs of R8's layout with the bump array coarsened
  (integration notes, *Power*). Each rail needs 16 um pads on a pitch of at most 43.2 um.
- APPLY captures after power-up and scan: the core takes no request while it sees the APB reset and,
  after a scan shift, until it has seen `presetn` low (interface, *Both resets*). The bench run
  `power_up` tests this from random start states in six cases of reset timing, F after scan (`make
  test-power-up`, in CI). The RTL from before each fix fails it (`make test-power-up-failures`,
  `make test-power-up-scan-failures`). Run record 13 has the figures (bench of commit 5432450, RTL
  of bc5fe61). Open: `presetn` held low through a shift and released less than one `pclk` period
  after `scan_en` falls clears the scan flag without resetting the APB side, and a core reset that
  ends before the APB reset then lets the core capture a request left from the shift (run record 13,
  PU14). Only the RTL was simulated.
- Not started on main: an ECO route that reroutes only the nets it changed, a metal-only ECO
  stage with a base-layer compare, and the `iterm_pin` duplicate.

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
| `make signoff` | the layout and its views, then `signoff run signoff/spicebush_src.toml` in full and the own scripts on the final database (`THREADS`, `ROUTE_THREADS`, `ROUTE_END_ITER`, `ECO_SKIP`, `ECO_ROUNDS`, `SIGNOFF_FLAGS=--record`); the figures above need `THREADS=8 ROUTE_THREADS=12`, since the repairs and the router give the same layout only at a fixed thread count |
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
