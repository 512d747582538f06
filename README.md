# Sumbawa-WUC

Sumbawa-WUC is the waveguide uniformity compensator, the per-eye color
correction block of an AR display processor. One instance drives a
1920x1920 micro-LED panel at up to 200 Hz: each 12-bit RGB pixel is
multiplied by a 3x3 color matrix interpolated from four calibration grids
weighted by the pupil position, scaled back under full scale by a headroom
limiter, and dithered to 10 bits by Floyd-Steinberg error diffusion. The
block `wuc` is hardened on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as one flat
macro of about 47,600 standard cells and eight SRAMs.

![Routed wuc](runs/eco-6.png)

The picture is the routed block of run `eco-6`, which the release run
`release-1` built again bit for bit: the SRAM row along the north edge
with the map channels between the pairs, the pixel path in the southern
band from west to east, and the bit-sliced register columns of the
matrix, limiter and dither in the south.

## Targets and results

The table gives each target with the measured figure and the run that
produced it. `release-1` is the release run: one `make signoff` of commit
`5e962dc` in a clean clone with an empty build folder and an empty
`HOME`. It built the layout of `eco-6` again bit for bit and gave every
recorded figure unchanged. `signoff-11` is `make signoff` again in that
clone at commit `1d5e583`, after its two findings were fixed, and
`signoff-12` the run with the release bars on the same database. Later
commits change only documentation and run records, or are listed in the
Status section.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, setup | 1.0 GHz at SS with 5% OCV | +28.6 ps (func SS), +5,242 ps (shift SS) | signoff-11 |
| Hold | SS and FF, at least +10 ps at FF for the top | +12.3 ps (FF, both modes), +37.5 ps (SS) | signoff-11 |
| Cells | about 49,000 | 47,606 placed, with 506 spare and tie cells (44,259 synthesized at three lanes) | signoff-11 |
| Pixel latency | 14 cycles | 11 cycles | bench `workload` |
| Line throughput | 1920 cycles a line | 1920 | bench `workload` |
| Frame-start blend | 216 cycles | 104 | bench `workload` |
| Starting utilization | 52% | 52.0% (55.0% routed) | release-1 |
| Outline | about 1.6:1, long side east-west, die 29,400 to 29,410 um2 | core 213.948 x 133.920 um, 1.598:1, die 29,408 um2 | signoff-11 |
| Insertion, skew | 350 ps, 80 ps | clk 317.5 ps, 70.7 ps; pclk 102.7 ps, 40.1 ps at SS | release-1 (own check) |
| Clock slew | 70 ps on the clock paths | 58.5 ps at SS | release-1 (own check) |
| SLVT share | at most 35% | 6.7% of logic cells | release-1 (own check) |
| Slots of the column registers | kept on the routed database | 1,086 of 1,086 | release-1 (own check) |
| Signal and power layers | M1 to M7, M8 and M9 | signals M2 to M7, straps on M9 and on M8 over the logic band | signoff-11 |
| IR drop | 2% per rail | 0.77% VDD, 1.07% VSS | signoff-11 |
| DRC, LVS | clean | no DRC class beyond a stock block, LVS passes | signoff-11 |
| Scan | 8 chains shift | 8 of 8 in the routed netlist | release-1 (own check) |
| Coverage | 90% of lines and branches | 99.6% and 99.0% | signoff-11 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (one survivor, unreachable) | signoff-11 |
| Hand-off views | GDS, LEF, SS and FF Liberty, pin order | committed under `handoff/` from `release-1`, read back, equal to the rebuilt ones in any clone | release-1, signoff-11 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, also with the release bars (`--release`) | signoff-11, signoff-12 |

## Status

The block is signed off and released as 1.0, tagged `v1.0`.
`signoff-11` gave SIGNOFF PASS on the database and GDS of the release
run, with the committed hand-off views equal to those of the layout, and
the own scripts, the scan shift simulation, the four-state check and the
hand-off read-back passed on the same database; `signoff-12` passed with
the release bars. The pending list is empty. The figures are recorded in
`runs/signoff.csv` (written by `signoff-9` on `eco-6`, and equal in the
release run). The release notes describe the release and its rebuild.

Since the tag, two commits changed no step of the default flow: the own
checks share their scaffolding in `scripts/check_common.tcl` and
`scripts/net_trace.tcl` (their result lines on the release database are
unchanged, and each still fails on its bad input), and the ECO stage
gained the touched-net route mode and the drill of `eco-7`, which did
not converge.

Closed: the specification, interface description and review table
(`doc/`), the bit-exact reference model and its vectors, the full RTL at
`LANES = 3`, the self-checking bench (12 runs, every output pixel
checked, one of them a whole 1920-line frame), coverage and mutants, the
constraints by mode with their exception audit, the flow through the
designed floorplan, pins, power grid on M8 and M9, bit-sliced columns,
spare cells, scan chains, the designed clock trunk, routing, the ECO
stage and the GDS, and the hand-off views, committed under `handoff/` and
compared by every sign-off run.

Open and known limits:

- the ECO stage routes every signal net again around the kept clock
  wires, which keeps every cell in place but changes every metal mask;
  routing only the touched nets stopped on DRT-1231 and did not converge
  (`eco-2`, `eco-3`), and its own mode (`WUC_ECO_ROUTE=touched`) stalled
  in a metal-only drill on two spare inverters on 18 violations against
  kept clock wires and at the spares (`eco-7`, `make eco-drill`);
- the SRAM views are typical only and have no layout, so timing through
  them, their power and the drop at them are estimates, and DRC and LVS
  take them as black boxes;
- M8 straps cover the logic band only; over the SRAMs and map channels
  M8 holds the stacks' landings, whose stock-class DRC markers remain;
- the block's own drop with the top's feed of the integration notes is
  0.83% and 1.15%, so the top keeps 0.8% of the budget (`ir-3`);
- `clk` skew at SS is 70.7 ps, within 80 ps but up from 40.8 ps in
  `route-4`, after the spares changed the placement;
- the hand-off Liberty views carry no on-chip variation derate, and no
  scan DEF is delivered (integration notes, section 9).

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command of this machine. Only its SIGNOFF PASS
  signs the block off.
- OpenROAD-flow-scripts (`$FLOW_HOME`) with its asap7 platform, OpenROAD
  and Yosys.
- Verilator and Icarus Verilog.
- Python 3, with KLayout's Python module (`klayout`) for the hand-off GDS.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, vector regeneration, bench with coverage and mutants, four-state check, flow through placement with its checks, and the early sign-off run |
| `make test` | the bench runs and the four-state check |
| `make place`, `make route`, `make finish` | the flow up to a stage, each stage rebuilt only when its inputs change |
| `make signoff` | the whole flow from a clean build to GDS, the ECO stage and the hand-off views, then `signoff run signoff/wuc.toml` and the project's own scripts |
| `make eco` | the ECO stage on the routed database (hold repair unless `ECO_CHANGE` names another change) |
| `make eco-drill` | a metal-only drill on the ECO's database, routing the touched nets alone (did not converge in `eco-7`) |
| `make handoff`, `make handoff-commit` | the hand-off views, read back, and their copy into `handoff/` with a manifest |

Build products go to `build/`, which can be a link to a cache folder.

## Contents

| Folder | Content |
|---|---|
| `doc/` | specification, interface description, integration notes, release notes, design review, verification |
| `handoff/` | hand-off views of the released database, with their manifest |
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | top-level bench, four-state check, SRAM simulation models |
| `model/` | bit-exact reference model and the vector generator |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `constraints/` | SDC of the flow and of the sign-off modes `func` and `shift` |
| `flow/`, `mk/` | the flow's Tcl scripts and make fragments |
| `scripts/` | own checks and the CI script |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `runs/` | table of runs and the record of each decisive run |
