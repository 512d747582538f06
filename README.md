# Sumbawa-WUC

Sumbawa-WUC is the waveguide uniformity compensator, the per-eye color
correction block of an AR display processor. One instance drives a
1920x1920 micro-LED panel at up to 200 Hz: each 12-bit RGB pixel is
multiplied by a 3x3 color matrix interpolated from four calibration grids
weighted by the pupil position, scaled back under full scale by a headroom
limiter, and dithered to 10 bits by Floyd-Steinberg error diffusion. The
block `wuc` is hardened on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as one flat
macro of about 47,500 standard cells and eight SRAMs. Release 1.2 is the
block with the reset repair, laid out anew, and release 2.0 is its 1.1 GHz
grade (909 ps) on the same outline and pins. Both are signed off.

![Release 1.2 layout](runs/route-6.png)

The picture is the routed block of release 1.2 (run `route-6`): the SRAM
row along the north edge with the map channels between the pairs, and the
pixel path in the southern band.

## Releases

| Release | Commit | Content | Views |
|---|---|---|---|
| 1.0 | `bec3d7d` | the block as first released, signed off on the layout of `release-1` | `handoff/` |
| 1.1 | `867e0e1` | STATUS bit 5 LIMITED and ID 0x5755_4302, a metal-only change on the 1.0 layout with its spare cells (`eco-14`, `signoff-15`, `signoff-16`) | `handoff/1.1/` |
| 1.2 | `cacb51c` | the 1.1 function with the reset repair, a new layout at 1.0 GHz with the flow and limits of 1.0 (`route-6`, `signoff-17`, `signoff-18`, `signoff-19` with `--release`) | `handoff/1.2/` |
| 2.0 | `0570c1d` | the 1.2 function at 1.1 GHz (909 ps) on the 1.0 outline and pins, with its own constraints, RTL patch, clock tree, register-file stacks and scan spares (`route-g3`, `signoff-g2`, `signoff-g3`, `signoff-g4` with `--release`) | `handoff/2.0/` |

The block's sources (`rtl/`, `tb/`, `model/`, `tests/`) are those of
release 1.2, and the grade applies `grade/rtl.patch` to a copy of them.
Releases 1.0 and 1.1 are built and signed off at their own commits:
`make signoff` at `16e09ea` builds 1.0 and `make signoff-1-1` at `25617e5`
builds 1.1 on it (record `release-3`). The 1.1 ECO's scripts, patches and
configuration (`mk/eco11*.mk`, `flow/eco11*`, `eco/`,
`signoff/wuc_1_1.toml`) stay in the tree, outside the build and CI.

## Targets and results

The table gives each target with the figures of release 1.2 and of the
grade, from the runs named in the last column. `make eco` and `make
grade-eco` built both layouts from an empty build folder in the working
checkout, with every flow input committed (`b81ad82` and `4db06f5`).
`signoff-17` and `signoff-g2` are `make signoff` and `make
signoff-1100mhz` at `ba4e444` on those layouts, which wrote the views and
ran the sign-off command, the own scripts, the scan shift and the
four-state check. `signoff-18` and `signoff-g3` are the sign-off command
again with the views committed, which recorded the figures, and
`signoff-19` and `signoff-g4` the runs with `--release`. The figures of
1.0 and 1.1 are in their run records.

| Target | Limit | 1.2 (1.0 GHz) | 2.0 (1.1 GHz) | Runs (1.2, 2.0) |
|---|---|---|---|---|
| Clock, setup | 1,000 ps and 909 ps at SS with 5% OCV | +13.0 ps (func SS), +5,195.8 ps (shift SS) | +9.6 ps (func SS), +5,255.5 ps (shift SS) | signoff-17, signoff-g2 |
| Hold | SS and FF, at least +10 ps at FF for the top | +13.5 ps (FF, both modes), +38.2 ps (SS) | +12.4 ps (FF, both modes), +34.3 ps (SS) | signoff-17, signoff-g2 |
| Cells | about 49,000 | 47,470 placed, 43,950 synthesized | 48,276 placed, 44,467 synthesized | signoff-17, signoff-g2 |
| Pixel latency | 14 cycles | 11 cycles | 11 cycles | bench `workload` |
| Line throughput | 1920 cycles a line | 1920 | 1920 | bench `workload` |
| Frame-start blend | 216 cycles | 104 | 104 | bench `workload` |
| Starting utilization | 52% | 51.9% (54.9% routed) | 52.1% (55.3% routed) | own check, signoff-17, signoff-g2 |
| Outline | about 1.6:1, die 29,400 to 29,410 um2 | die 29,408 um2, core 213.948 x 133.920 um | the same | signoff-17, signoff-g2 |
| Insertion, skew (own check) | 350 ps, 80 ps | clk 312.2 ps, 38.3 ps; pclk 107.2 ps, 43.4 ps at SS | clk 278.1 ps, 29.2 ps; pclk 105.8 ps, 11.7 ps at SS | signoff-17, signoff-g2 |
| Clock slew (own check) | 70 ps on the clock paths | 55.2 ps at SS | 45.6 ps at SS | signoff-17, signoff-g2 |
| SLVT share | at most 35% | 5.5% of logic cells | 6.8% of logic cells | signoff-17, signoff-g2 |
| Slots of the column registers | kept on the routed database | 1,086 of 1,086 | 1,086 of 1,086 | signoff-17, signoff-g2 |
| Signal and power layers | M1 to M7, M8 and M9 | signals M2 to M7, straps on M9 and on M8 over the logic band | the same | signoff-17, signoff-g2 |
| IR drop | 2% per rail | 1.07% | 0.81%; 0.79% VDD, 1.10% VSS under the top's feed (own check, share 1.2%) | signoff-17, signoff-g2 |
| Power, workload | | 50.8 mW | 56.2 mW | signoff-17, signoff-g2 |
| DRC, LVS | clean | no DRC class beyond a stock block (42,932 stock markers), LVS passes | the same (43,434 stock markers) | signoff-17, signoff-g2 |
| Scan | 8 chains shift | 8 of 8, 729 flip-flops on each of chains 0 to 6 and 349 on chain 7, every flip-flop on a chain | 8 of 8, 743 to 744 and 356, spares included | signoff-17, signoff-g2 |
| Coverage | 90% of lines and branches | 99.6% and 98.4% | 100% and 98.7% | signoff-17, signoff-g2 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | signoff-17, signoff-g2 |
| Hand-off views | GDS, LEF, SS and FF Liberty, pin order | under `handoff/1.2`, equal to the rebuilt ones; LEF, pins and SDC equal to 1.1 | under `handoff/2.0`, equal to the rebuilt ones; LEF and pins equal to 1.2 | signoff-18, signoff-g3 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, also with `--release`, and in the clean-clone release run | SIGNOFF PASS, also with `--release`, and in the clean-clone release run | signoff-18, signoff-19, release-4, signoff-g3, signoff-g4, release-5 |

## Status

Release 1.2 is signed off. It is the function of release 1.1 with the
reset repair: the ports of each domain stop an edge before its
synchronized reset, which a third register now gives; a MAP_COMMIT or
WEIGHT_COMMIT held through `presetn` ends with `apb_pslverr` and is not
performed; the core takes a request only once it has seen it low since
its own reset; the BLEND_CYCLES acknowledge word has no reset; and shift
mode times `rst_n` and `presetn` like `scan_en`, with hold. Each of the
four faults has a test in the bench or the four-state bench that fails on
1.1's RTL and passes on 1.2's. The block was laid out anew with the flow
of 1.0 (`route-6`, after `cts-3` set the flow's test-input delay to
100 ps), its ECO stage added 17 hold buffers (`eco-15`), and
`signoff-17` (`make signoff` at `ba4e444`) passed every check but
`rebuilt`, whose views were then committed, and `record`, which moved on
the excepted endpoints. The own scripts, the scan shift of 8 chains with
every flip-flop on a chain, and the four-state check passed.
`signoff-18` gave SIGNOFF PASS with the views of `handoff/1.2` and
recorded the figures, and `signoff-19` gave SIGNOFF PASS with
`--release` at `cacb51c`, the release commit. The release run
`release-4`, `make signoff` in a clean clone of `e5ab745` with an empty
build folder and an empty `HOME`, built the same layout again in 1 h 32
min and gave SIGNOFF PASS with 9 of 9 views equal to `handoff/1.2` and 18
of 18 figures as recorded, and the own scripts, scan shift and
four-state check passed.

Release 2.0, the 1.1 GHz grade, is signed off. It has the function of
1.2, its own RTL patch (input stage and dither), clock tree,
register-file stacks with four V5 cuts and spare flip-flops on the scan
chains (specification, section 14). Its bench passes at 0.909 ns since
the bench's clock phases are whole picoseconds (`bc1f916`). `route-g3`
laid it out again with the repaired RTL, its ECO stage repaired setup and
hold (`eco-g3`, 41 new cells and one resized), and `signoff-g2` (`make
signoff-1100mhz` at `ba4e444`) passed every check with `rebuilt` and
`record` open, with the own scripts, the feed check, the scan shift and
the four-state check passing. `signoff-g3` gave SIGNOFF PASS with the
views of `handoff/2.0` and recorded the figures, and `signoff-g4` gave
SIGNOFF PASS with `--release` at `0570c1d`, the release commit. The
release run `release-5`, `make signoff-1100mhz` in a clean clone of
`09437d3` with an empty build folder and an empty `HOME`, built the same
layout again in 1 h 34 min and gave SIGNOFF PASS with 9 of 9 views equal
to `handoff/2.0` and 18 of 18 figures as recorded, and the own scripts,
feed check, scan shift and four-state check passed. `lock` was not
applicable there, since the clone's parent folder holds no copy of the
locked files; run alone in the working checkout at the same commit, it
passed.

Releases 1.0 and 1.1 are signed off and released at `bec3d7d` and
`867e0e1`; their figures and records stand in `runs/` (`release-1`,
`signoff-11`, `eco-14`, `signoff-15`, `release-3`).

Closed: the specification, interface description, integration notes,
change plan and review table (`doc/`), the bit-exact reference model and
its vectors, the full RTL at `LANES = 3` with the reset repair, the
self-checking bench with a test for each reset fault, coverage and
mutants, the constraints by mode with their exception audit and the
resets timed in shift, the flow through the designed floorplan, pins,
power grid on M8 and M9, bit-sliced columns, spare cells, scan chains, the
designed clock trunk, routing, the ECO stage and the GDS, and the views
of releases 1.0, 1.1, 1.2 and 2.0, each compared by its sign-off
configuration; for the grade its own RTL patch, tree, register-file
stacks, scan spares and feed check.

The pending list `signoff/pending` is empty. CI (`.ci/run`) passed its 9
checks in a clean clone of `211f105` with an empty `HOME` in 8 min 23 s on
an idle machine, at `60490b8` in 6 min 13 s and at `93b84f0` in 7 min 20
s, within its aim of 20 minutes (design review, finding G5). At `ac6bbe6`,
niced while two detailed routes held the machine, it took 34 min 39 s.

Open and known limits:

- the bench's `reset_core` run fails with `+seed=3` and `+seed=5`
  (`bench: commit set up at 15652.85 ns, planned 15647.85 ns`), because
  one `pclk` falling edge is lost in Verilator at 15645.35 ns; the runs
  of `design.json` use the default seed and pass, and the bench before the
  reset tests fails the same way (verification, section 7);
- the `armed_q` reset mutant survives sign-off's count, since no port
  sequence makes the power-up state that it needs; the project's
  four-state bench, which deposits that state, catches it (verification,
  section 6.3);
- the fault of a transfer at the clearing edge is seen at the ports on
  the pixel side only; on the APB side the old and the repaired RTL look
  alike at the ports on the fall of `presetn` (verification, section 7);
- the ID register still reads 0x5755_4302 in releases 1.2 and 2.0, so
  software cannot tell them from 1.1 by the ID;
- the SRAM views are typical only and have no layout, so timing through
  them, their power and the drop at them are estimates, and DRC and LVS
  take them as black boxes;
- M8 straps cover the logic band only; over the SRAMs and map channels
  M8 holds the stacks' landings, whose stock-class DRC markers remain;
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
| `make ci` | the test command: model self-check, vector regeneration, bench with coverage and mutants and the four-state check of the block and of the grade, the grade's flow through placement with its checks, and its early sign-off run |
| `make test` | the bench runs and the four-state check of the block |
| `make place`, `make route`, `make finish` | the block's flow up to a stage, each stage rebuilt only when its inputs change |
| `make eco` | the ECO stage on the routed database (hold repair unless `ECO_CHANGE` names another change) |
| `make signoff` | release 1.2: the whole flow from a clean build to GDS, the ECO stage and the hand-off views, then `signoff run signoff/wuc.toml` and the project's own scripts |
| `make handoff`, `make handoff-commit` | the hand-off views, read back, and their copy into `handoff/1.2` with a manifest |
| `make grade-src`, `make grade-bench`, `make grade-xcheck` | the grade's sources (the block's with `grade/rtl.patch`) in `build/1100mhz/src`, the bench at 0.909 ns and the four-state check |
| `make grade-place`, `make grade-route`, `make grade-finish`, `make grade-eco` | the grade's flow up to a stage, under its own variant, configuration and constraints |
| `make signoff-1100mhz` | release 2.0 from committed files: flow, ECO, views, `signoff run signoff/wuc_1100mhz.toml`, own checks, feed check, scan shift and four-state check |
| `make grade-handoff-commit` | the grade's views copied into `handoff/2.0` with a manifest |
| `make grade-trial` | setup paths of a database at 909 ps by class (`trial-1`) |
| `make check-ir-feed` | the drop under the top's feed against the block's 1.2% share (`ir-4`) |
| `make eco-drill` | a metal-only drill on the ECO's database, routing the touched nets alone (did not converge in `eco-7`) |

Build products go to `build/`, which can be a link to a cache folder.

## Contents

| Folder | Content |
|---|---|
| `doc/` | specification, interface description, integration notes, release notes, release 1.1 change plan, design review, verification |
| `handoff/` | hand-off views of release 1.0, and of releases 1.1, 1.2 and 2.0 under `handoff/1.1`, `handoff/1.2` and `handoff/2.0`, each with its manifest |
| `rtl/` | Verilog RTL of release 1.2, one module per file |
| `eco/` | release 1.1 patches of the RTL, bench, model and vectors on 1.0, kept for the 1.1 ECO at its commit |
| `grade/` | the 1.1 GHz grade's RTL patch on the block's sources and its design file |
| `tb/` | top-level bench, four-state check, scan shift bench, SRAM simulation models |
| `model/` | bit-exact reference model and the vector generator |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `constraints/` | SDC of the flow and of the sign-off modes `func` and `shift`, and of the 1.1 GHz grade under `constraints/1100mhz` |
| `flow/`, `mk/` | the flow's Tcl scripts and make fragments, the grade's configuration and the 1.1 ECO's scripts among them |
| `scripts/` | own checks and the CI script |
| `signoff/` | sign-off configurations of the block, the grade and release 1.1, the locked limits and the pending list |
| `runs/` | table of runs and the record of each decisive run |
