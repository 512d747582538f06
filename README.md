# Sumbawa-WUC

Sumbawa-WUC is the waveguide uniformity compensator, the per-eye color
correction block of an AR display processor. One instance drives a
1920x1920 micro-LED panel at up to 200 Hz: each 12-bit RGB pixel is
multiplied by a 3x3 color matrix interpolated from four calibration grids
weighted by the pupil position, scaled back under full scale by a headroom
limiter, and dithered to 10 bits by Floyd-Steinberg error diffusion. The
block `wuc` is hardened on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as one flat
macro of about 45,700 standard cells and eight SRAMs.

![Routed wuc](runs/route-4.png)

The picture is the routed block of run `route-4`: the SRAM row along the
north edge with the map channels between the pairs, the pixel path in the
southern band from west to east, and the bit-sliced register columns of
the matrix, limiter and dither in the south.

## Targets and results

The table gives each target with the measured figure and the run that
produced it. `route-4`, `signoff-4` and `signoff-5` are one `make signoff`
of commit `db98ab6` from a clean clone, followed by the recording run of
the sign-off command on the same database. Later commits change no input
of the flow.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, setup | 1.0 GHz at SS with 5% OCV | +23.9 ps (func SS), +5,253 ps (shift SS) | signoff-5 |
| Hold | SS and FF | +4.3 ps (FF), +29.7 ps (SS) | signoff-5 |
| Cells | about 49,000 | 45,710 placed (44,259 synthesized at three lanes) | signoff-5 |
| Pixel latency | 14 cycles | 11 cycles | bench `workload` |
| Line throughput | 1920 cycles a line | 1920 | bench `workload` |
| Frame-start blend | 216 cycles | 104 | bench `workload` |
| Starting utilization | 52% | 52.0% (54.4% routed) | route-4 |
| Outline | about 1.6:1, long side east-west | core 213.948 x 133.920 um, 1.60:1, frozen | route-4 |
| Insertion, skew | 350 ps, 80 ps | clk 316 ps, 41 ps; pclk 107 ps, 40 ps at SS | route-4 (own check) |
| SLVT share | at most 35% | 7.0% of logic cells | route-4 (own check) |
| Slots of the column registers | kept on the routed database | 1,086 of 1,086 | route-4 (own check) |
| Signal and power layers | M1 to M7, M8 and M9 | signals M2 to M7, straps on M9 | signoff-5 |
| IR drop | 2% per rail | 0.77% VDD, 1.07% VSS | signoff-5 |
| DRC, LVS | clean | no DRC class beyond a stock block, LVS passes | signoff-5 |
| Scan | 8 chains shift | 8 of 8 in the routed netlist | route-4 (own check) |
| Coverage | 90% of lines and branches | 99.6% and 99.0% | signoff-5 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (one survivor, unreachable) | signoff-5 |
| Hand-off views | GDS, LEF, SS and FF Liberty, pin order | written and read back | route-4 (`make handoff`) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | signoff-5 |

## Status

The block is signed off: `signoff-5` gave SIGNOFF PASS on the database
and GDS of `route-4`, and the own scripts, the scan shift simulation, the
four-state check and the hand-off views passed on the same database in
the same `make signoff`. The pending list is empty. The figures of the
run are recorded in `runs/signoff.csv`.

Closed: the specification, interface description and review table
(`doc/`), the bit-exact reference model and its vectors, the full RTL at
`LANES = 3`, the self-checking bench (12 runs, every output pixel
checked, one of them a whole 1920-line frame), coverage and mutants, the
constraints by mode, the flow through the designed floorplan, pins,
power grid, bit-sliced columns, scan chains, the designed clock trunk,
routing and the GDS, and the sign-off of every target.

Open and known limits:

- the SRAM views are typical only and have no layout, so timing through
  them, their power and the drop at them are estimates, and DRC and LVS
  take them as black boxes;
- hold at FF has 4.3 ps of margin on the map write data; flat timing at
  the top can read a few ps less than the block alone;
- no timing ECO is part of the flow, since sign-off finds no violation; a
  trial on `route-2` left 86 router violations (`eco-1`);
- the cell count: three lanes synthesize to 44,259 cells and place
  45,710, 7% under the plan's estimate of 49,000; a fourth lane would add
  no throughput, so the planned size is corrected to the measured one
  (specification, section 8.5);
- the hand-off Liberty views carry no on-chip variation derate
  (integration notes, section 9).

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
