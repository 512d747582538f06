# Sumbawa-WUC

Sumbawa-WUC is the waveguide uniformity compensator, the per-eye color
correction block of an AR display processor. One instance drives a
1920x1920 micro-LED panel at up to 200 Hz: each 12-bit RGB pixel is
multiplied by a 3x3 color matrix interpolated from four calibration grids
weighted by the pupil position, scaled back under full scale by a headroom
limiter, and dithered to 10 bits by Floyd-Steinberg error diffusion. The
block `wuc` is hardened on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as one flat
macro of about 50,000 standard cells and eight SRAMs.

![Routed wuc](runs/route-2.png)

The picture is the routed block of run `route-2`: the SRAM row along the
north edge with the map channels between the pairs, the pixel path in the
southern band from west to east, and the bit-sliced register columns of
the matrix, limiter and dither in the south.

## Targets and results

The table gives each target with the latest measured figure and the run
that produced it. The figures come from the runs named in `runs/`; `route-2` and `signoff-2`
ran the flow of commit `4904f94`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, setup | 1.0 GHz at SS with 5% OCV | +19.5 ps (func SS), +5,268 ps (shift SS) | signoff-2 |
| Hold | SS and FF | +2.3 ps (FF), +26.7 ps (SS) | signoff-2 |
| Cells | about 49,000 | 45,763 placed (44,259 synthesized at three lanes) | signoff-2 |
| Pixel latency | 14 cycles | 11 cycles | bench `workload` |
| Line throughput | 1920 cycles a line | 1920 | bench `workload` |
| Frame-start blend | 216 cycles | 104 | bench `workload` |
| Starting utilization | 52% | 52.0% (54.5% routed) | place-6, signoff-2 |
| Outline | about 1.6:1, long side east-west | core 213.948 x 133.920 um, 1.60:1 | place-6 |
| Insertion, skew | 350 ps, 80 ps | 310 ps, 34 ps at SS (own check, trunk extracted) | route-2 |
| SLVT share | at most 35% | 6.1% at placement; not run on the routed database | `check_slvt` |
| IR drop | 2% per rail | not measured: the final netlist fails the workload (maps on the gated clock) | signoff-2 |
| DRC, LVS | clean | clean: no DRC class beyond a stock block, LVS passes | signoff-2 |
| Coverage | 90% of lines and branches | 99.6% and 99.0% | CI at `f00863d` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (one survivor, unreachable) | CI at `f00863d` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: not signed off | signoff-2 |

## Status

The block is not signed off. The second whole sign-off run (`signoff-2`,
flow of commit `4904f94`) passed timing in both modes at every corner,
DRC, LVS, routing, parasitics, electrical, structure, crossings, the bench,
coverage and mutants. It failed because the clock pins of the four maps
hung on the lane clock gate's tree: equivalence and the RTL check found
them, every gate-level case failed, and power and IR drop, which run the
workload on the final netlist, could not run. Commit `8244ff2` hangs SRAM
clock pins only under the register taps. The run with that fix is the
next record. Each open item stands in `signoff/pending` with its figure.

Closed: the specification, interface description and review table
(`doc/`), the bit-exact reference model and its vectors, the full RTL at
`LANES = 3`, the self-checking bench (12 runs, every output pixel
checked), coverage and mutants, the constraints by mode, the flow through
the designed floorplan, pins, power grid, bit-sliced columns, scan chains,
the designed clock trunk, routing and the GDS with no DRC class beyond a
stock block.

Open:

- equivalence, gate-level simulation, power and IR drop on a layout with
  the maps on the register clock;
- no sign-off run recorded in `runs/signoff.csv`;
- the own scripts (SLVT share, slots, scan shift) and the hand-off views
  have not yet run on a routed database that sign-off accepts;
- the cell count: three lanes synthesize to 44,259 cells, below the
  planned 49,000 (four lanes would give about 49,100; see `synth-1`).

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command of this machine. Only its SIGNOFF PASS
  signs the block off.
- OpenROAD-flow-scripts (`$FLOW_HOME`) with its asap7 platform, OpenROAD
  and Yosys.
- Verilator and Icarus Verilog.
- Python 3 (standard library only).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, vector regeneration, bench with coverage and mutants, four-state check, flow through placement with its checks, and the early sign-off run |
| `make test` | the bench runs and the four-state check |
| `make place`, `make route`, `make finish` | the flow up to a stage, each stage rebuilt only when its inputs change |
| `make signoff` | the whole flow from a clean build to GDS, then `signoff run signoff/wuc.toml` and the project's own scripts |

Build products go to `build/`, which can be a link to a cache folder.

## Contents

| Folder | Content |
|---|---|
| `doc/` | specification, interface description, design review, verification |
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | top-level bench, four-state check, SRAM simulation models |
| `model/` | bit-exact reference model and the vector generator |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `constraints/` | SDC of the flow and of the sign-off modes `func` and `shift` |
| `flow/`, `mk/` | the flow's Tcl scripts and make fragments |
| `scripts/` | own checks and the CI script |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `runs/` | table of runs and the record of each decisive run |
