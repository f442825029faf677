# Spicebush-SRC

Spicebush-SRC is the shadow and relight compositor of an XR headset SoC's passthrough path. It
darkens camera pixels that lie in the shadow of a virtual light and relights them with a
per-channel ambient level: one pixel every two cycles on a 64-bit AXI4-Stream, shadow-map tile fills
on a 128-bit stream, 10:10:10 RGB out on a 32-bit stream, and APB3 configuration on its own clock.
It is one flat ASAP7 block on a 900 MHz core clock (1,111 ps) with about 50,000 cells and nine
SRAMs: eight 256x64 shadow-map banks and a 32x46 pixel delay memory. The camera ISP's 272-bit frame
bus crosses it from south to north through two register stages.

![Placed layout](doc/layout.png)

The picture, drawn by `scripts/layout_picture.py` from the placed DEF, is the trial netlist at commit
9e45d3e: the eight banks in two quads around the scheduler and the delay memory at the east edge,
with the standard-cell rows and the lower power grid around them.

## Targets and results

Figures come from commit 9e45d3e and the runs named in [runs/](runs/README.rst). The layout
is placed, not routed, so timing uses placement parasitics with ideal clocks.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C), setup | 1,111 ps, slack >= 0 | +0.7 ps (TNS 0) | placement, `make place` |
| hold at FF | slack >= 0 | +9.8 ps | placement, `make place` |
| scheduler loop group at SS, no exception | slack >= 0 | +203.1 ps | placement |
| ISP stages group at SS, no exception | slack >= 0 | +266.1 ps | placement |
| throughput without fills | >= 99.9% | 100.00% | `sustained`, signoff bench |
| throughput with a fill beat every 8 cycles | >= 85% | 100.00% (worst case 87.3%) | `workload`, `fill_double_banks` |
| cells | about 50,000 | 51,766 (synthesis 49,976) | placement |
| SLVT share of cells | <= 32% | 17.0% | placement |
| outline | 1.6:1 at 53% starting utilization | core 198.2 x 123.9 um (1.60:1), 54.5% after repair | floorplan |
| signal layers | M1 to M7, M8 and M9 for power | as set | flow settings |
| IR drop | <= 3% per rail | not run yet | |
| DRC, LVS | clean | not run yet | |

## What is closed and what is open

Closed at this commit: the specification and interface documents, the review table, the RTL at full
size with GATHER_DEPTH 5, the self-checking testbench (all twelve runs pass in `signoff run --only
lock,design,bench`), coverage, and mutants (28 of 30 and 20 of 20 caught; the two survivors and why
no port can show them are in [runs/03](runs/03_bench_coverage_mutants.rst)), the constraints by mode,
and the flow through placement with scan stitching and repair at both corners. Placement meets
setup at SS and hold at FF, and `signoff run --early` passes on the placed database.

Open, in this order:

- The clock tree (run C3) meets setup at SS (+19.1 ps) and hold at FF (+7.2 ps) with 2,976 hold
  buffers, but twelve clock pins read 60.8 to 61.6 ps of slew at SS, against the kit's 60 ps at the
  typical corner, and the skew between gated and free branches is 137 ps
  ([runs/04](runs/04_first_clock_tree.rst)).
- The full design has been globally routed with no overflow (runs G1 and G2), where timing reads
  -498 ps at SS and -148 ps of hold at FF before the routing stage's repair. It has not been routed
  in detail, so there is no GDS, no extracted timing, no power, IR drop, DRC or LVS figure, and no
  whole sign-off run. The design is **not signed off**, and no miss list (signoff/pending) exists
  until that run has been made.
- The outline (die 202.5 x 128.25 um, core 198.2 x 123.9 um) is derived from the cell area on every
  run. It becomes fixed at RTL freeze, which waits for the whole run.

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
