# Colemanite-RTU intersection array

`isect_array` is the sphere and disk intersection array of a GPU ray-tracing unit, for one shader cluster, on ASAP7
at 1.2 GHz. Traversal hands over a ray and a leaf pointer; the array fetches the leaf from the L1 into one of four
leaf buffers, streams the ray and the leaf's eight primitives east along a row of four tiles, and returns the
closest hit. One tile, `isect_tile`, is hardened once and placed sixteen times in four rows of four; the control
column at the west holds the request intake, the ray store, the leaf directory and buffers, the dispatchers, the hit
return and the AXI4-Lite registers, with seven SRAM macros.

<img src="doc/images/isect_array_route.png" alt="Routed array: the control column with its SRAMs and spare clusters (highlighted) at the west, sixteen tiles, the clock trunk in the channels" width="420">

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface document (`doc/interface.rst`), the
integration notes (`doc/integration.rst`), the design review and the test plans. `runs/README.rst` is the table of
runs, with a record of each run that decided something beside it, and `runs/signoff.csv` holds the figures of the
recorded sign-off runs.

## Targets and results

The block is released at 1.2 GHz, the part. From release 1.5 the same layouts and GDS are also judged at
1.333 GHz, the speed grade (plan, "Speed grades"), under the grade's own locked limits, and they miss it; the
attempts at its causes and their figures stand in the run record "The 1.333 GHz grade at its causes", and the misses
in `signoff/pending`. Each figure names the run that gave it. "Record run" is the recorded whole sign-off run of
each configuration of release 1.7, on a clean clone of commit 5740f74 with an empty HOME (`make record`, figures in
`runs/signoff.csv`), whose layouts the flow built in the same clone at 8 threads; the array's final DEF equals the
working build's and the tile's equals release 1.5's, byte for byte. No release run (`make signoff`) was made for
release 1.7. The own checks ran with `make checks` on a working build of commit 6a29c2c whose final DEFs equal the
record run's byte for byte. Where release 1.6 gave another figure for the part, it stands in brackets. Cell counts
and the percentages of hold buffers and SLVT leave the spare cells out, which are counted apart. A figure that does
not depend on the clock is given once, for both.

| Target (specification) | Limit | 1.2 GHz part | 1.333 GHz grade | Run |
|---|---|---|---|---|
| Row pair interval at LANES = 1 | 24 cycles | 24.00 | 24.00 (cycles) | array bench `+test=workload`, record run |
| Request to hit, leaf resident, no contention | 120 cycles | 111 | 111 | array bench `+test=latency`, record run |
| Request to hit, row started less than RESTART_GAP before | 135 cycles | 134 | 134 | same run (review row D2) |
| LANES | 1 to 3 | 1 | 1 | `runs/lanes_choice.rst` |
| Standard cells, whole block (16 tiles and the column), no fill, tap, tie or spare cells | about 330,000 | 349,056 synthesized; the array level's own cells 43,789 placed and 50,567 routed, channels included, on release 1.6's array (not counted again on release 1.7's) | same layout | synthesis and the flow's databases, commit bc1b51d |
| Spare cells, whole block | about 1% of cell area | 6,328 cells of 711.7 um² in 452 clusters (25 a tile, 52 in the column); 1.08% of the tile's and 0.98% of the column's placed cell area | same layout | floorplan check and own check `cells`, release 1.7 |
| Farthest logic cell from a spare cluster | tile 12 um, column 22 um (plan) | 10.05 um tile, 21.74 um column, at placement | same layout | floorplan check, release 1.7 (tile: release 1.5) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS at the tile; **SIGNOFF OPEN at the array, not signed off**: hold of `aresetn`'s five port paths, a `tool:` row | SIGNOFF OPEN at both levels: setup at SS misses | record run |
| Tile setup / hold (SS / FF) | 0 (part: at least +10 / +5 ps from release 1.5) | +19.2 ps / +6.4 ps, release 1.5's tile | -63.8 ps / +6.4 ps | record run |
| Tile IR drop | 1% | 0.40% VDD, 0.32% VSS | 0.45% VDD, 0.35% VSS | record run |
| Tile utilization, spares included | 70% +/- 2 | 71.7% placed, 75.6% routed by sign-off | same layout | floorplan check, record run |
| Tile clock skew / insertion | 60 ps / 650 ps | 37.0 ps / 162.4 ps at SS, sign-off (34.0 / 171.3, flow) | same layout | sign-off `clocks`, record run |
| Tile power, `spheres` run | part: at most 9.01 mW from release 1.5 | 8.37 mW | 9.30 mW | record run |
| Tile SLVT cap step | 28% of cells | did not act: 19.3% after the ECO | same layout | flow's ECO log, release 1.5 (tile unchanged) |
| Array die area | at most 136,757.0 um² | 136,757 um², 407.16 x 335.88 um, as in release 1.1 | same layout | record run |
| Array column utilization at placement, spares included | 62% +/- 2 | 62.2% | same layout | flow's placement report, release 1.7 |
| Array setup WNS at placement, SS | -42 ps part, -37 ps grade (plan's gates) | +22.8 ps, TNS 0 | +0.3 ps on a layout aimed at the grade, release 1.4's tile | flow, release 1.7; grade: run record |
| Array setup / hold (SS / FF) | 0 (part: at least +30 / +5 ps from release 1.5) | sign-off: +18.3 ps, `aresetn` to `axi_bvalid` (registers +48.3 ps) / -9.6 ps on `aresetn`'s five port paths, the `tool:` rows, +9.9 ps on every other path in function and in shift; with the clock path taken once (own check `port_paths`): +71.0 / +23.5 ps (release 1.6: +36.4 / +9.9, +9.6, `aresetn` at 40%) | -31.7 ps, 91 endpoints in the ray setup's `u_sum_xyz` (-31.7 on 38) / -9.6 ps, the same `tool:` row | record run; `port_paths`, commit 6a29c2c |
| Array insertion, core and SRAM pins / clk_axi | 650 ps / 765 ps | 534.9 ps / 510.5 ps at SS (536.4 / 514.1) | same layout | own check `clock_tree`, commit 6a29c2c |
| Array skew over the block, tile trees flat | 120 ps | 65.5 ps at SS, 53.5 ps at FF (70.5, 49.4) | same layout | own check `clock_tree`, commit 6a29c2c |
| Array IR drop | 2% (part: at most 1.9% from release 1.5) | 1.49% VDD, 1.70% VSS (1.49, 1.54, each tile at release 1.3's power) | 1.66% VDD, 1.89% VSS | record run |
| Array power, `workload` run | part: at most 218.7 mW from release 1.5 | 201.4 mW, each tile at its own run's 8.368 mW (198.7 at release 1.3's 8.188 mW) | 223.7 mW, the SRAMs at 4.45 and 5.56 mW | record run |
| Flat timing across the hierarchy, both modes | 0 (part: at least +5 ps from release 1.5) | setup +18.8 ps at SS; hold at FF +6.4 ps in function and +7.6 ps in shift, `aresetn`'s five port paths left to `port_paths` in function (+18.8, +7.2, +7.6) | setup -64.2 ps at SS, in the tiles; hold +6.4 ps in function and +7.6 ps in shift | own check `flat_timing`, commit 6a29c2c, part and grade |
| Tile-to-tile nets | channel + 2 um | 3,948 nets, none over (longest 7.91 um over 7.78) | same layout | own check `tile_wires`, commit 6a29c2c |
| Hold buffers | 7% of cell area (column: under 6% since release 1.4) | 3.75% tile, 4.74% column, 3.88% whole (3.75, 4.69, 3.87) | same layout | own check `cells`, commit 6a29c2c |
| SLVT | 28% of cells | 19.3% tile, 12.2% column, 18.4% whole (19.3, 13.9, 18.6) | same layout | own check `cells`, commit 6a29c2c |
| Scan chains | 500 flops | 16 of 336 to 337 in a tile, 32 of 430 to 431 in the column, all shifted; column scan wiring 28.5 mm at the stitch on release 1.4's tile (50.7 mm) | same layout | floorplan check, own check `scan_shift`, run record |
| Equivalence of the last netlists | proven | both levels equivalent to their RTL, spares in place | same netlists | sign-off `equiv`, record run |
| Mutants, tile / array | 26 of 30, 14 of 20 | 28 and 20 / 28 and 18 | same | sign-off `mutants`, record run |
| Committed views equal the rebuilt ones | equal | 7 of 7 at each level | 7 of 7 at each level, the grade's two SDC views among them | sign-off `rebuilt`, record run |
| Coverage, lines and branches | 90% | 100% at both levels | 100% | sign-off `coverage`, record run |

### Power, release 1.2 and release 1.3

Release 1.3 gates the clocks of the register groups that release 1.2's power breakdown found clocked on every
cycle (`runs/power_breakdown.rst`, `runs/power_recovery.rst`, plan "Power and drop"). Sign-off's `power` at TT, by
the groups of `scripts/power_breakdown.py` (`make power-breakdown`), in mW:

| Group | Tile 1.2 | Tile 1.3 | Column 1.2 | Column 1.3 |
|---|---|---|---|---|
| Clock network (tree cells and clock gates) | 1.494 | 1.095 | 6.239 | 5.412 |
| Register clock pins | 3.101 | 1.747 | 6.648 | 3.711 |
| Registers, the rest | 1.878 | 1.438 | 1.239 | 1.267 |
| Combinational logic | 4.715 | 3.908 | 2.606 | 2.765 |
| Whole level | 11.189 | 8.188 | 16.733 of its own | 13.156 of its own |

The array adds its seven SRAMs (54.7 mW, unchanged) and sixteen tiles at the tile's own figure. The tile's
divider (2.95 to 1.80 mW) and stream register (1.73 to 0.89 mW) gave most of the tile's saving; the multiplier and
adders, busy in 97% and about half of the cycles and shared with the ray setup, stay free. Leakage is 0.6% of the
tile at TT and was not a lever. Release 1.2's array counted each tile at release 1.1's 11.352 mW; the 10% target is
taken against release 1.2's own tile figure, 11.189 mW, which the renewed configuration would have given.

### Setup margin, placement and hold buffers

Release 1.2's array placement missed the plan's gate (-52.1 ps against -42 ps). The cause was not the spare
clusters in the ray setup, as release 1.2 said, but the placement repair, which stopped on a clock gate's enable
that placement cannot mend: with the repair going on to every end within reach the placement met the clock with
or without those clusters (`runs/array_margins.rst`). The clusters therefore keep release 1.2's placement rule, and six clusters
stand among the ray setup's registers again. The gated tile clocks most of its registers through a gate, which its
timing view does not show, so release 1.3's tree delayed the tiles' pins by five centre stages instead of three;
release 1.4, whose column is chained gate by gate and clocked some 5 to 8 ps earlier, uses four. The
ECO runs a second round on the extracted hold where the first leaves less than 8 ps, and setup is repaired to a
15 ps margin. The tile's views are characterised on the open extractor that sign-off runs, at both levels.
Flat timing counts port budgets from a reference among all registers, the tiles' later ones included, and read
+1.6 ps of hold in shift on `axi_wready` at commit e865fb3, which neither sign-off nor the flow saw; the array's ECO
now repairs the outputs' shift hold against 10 ps more than sign-off asks (`constraints/isect_array.flow_shift.sdc`).

Half of release 1.3's column hold area sat on scan links between flops of different clock gates, which the banded
stitch made in 7,797 of 13,826 links; 43% of those took a buffer, against 0.3% of the links within one gate.
Release 1.4 chains the column gate by gate, which takes its hold buffers from 7,910 to 3,559 cells. The array's
setup at SS went from +35.0 to +22.0 ps with it, and at the grade from -33.5 to -61.0 ps, for a reason not yet
traced (`runs/grade_1333.rst`).

## Closed and open

- Closed in release 1.7 (record run of commit 5740f74): `aresetn` timed at the AXI4-Lite budget of 45% of the
  `clk_axi` period, in every constraint file that times it in function, with its pin and the five outputs it
  gates moved by `cfg_regs` (run record "The AXI4-Lite reset at 45% of its period"); the leaf directory's assertion
  `one_slot_chosen`, which fired in legal traffic after an idle invalidate or a core reset, now holds in the cycles
  in which its value is read, and the directed bench `tests/directory` fails 8 of 8 runs before the mend and passes
  them after (the locked array bench cannot take new tests); CI's route step fails on any router DRC marker and on
  any negative setup or hold WNS of the final report that `signoff/pending` does not list, each listed miss held
  to its figure; the array counts each tile at the power of the tile's own sign-off run of the same GDS, where its
  configuration held release 1.3's figure; ten sentences of the interface, control and integration documents; the
  spare-cluster fault step, which now takes out clusters until the check fails on its bound; a fresh review of the
  change (design review, M1 to M8).
- Missed in release 1.7: **the array is not signed off.** Sign-off's timer splits `clk_axi`'s source latency
  between launch and capture of the five paths from `aresetn` to the outputs it gates, though both port delays
  hang on one register, and reads their hold at -9.6 ps at FF, -9.2 ps at TT and -7.8 ps at SS; with the clock path
  taken once, as on a created clock or in shift, the own check `port_paths` reads +71.0 ps of setup at SS and
  +23.5 ps of hold at FF. `signoff/pending` lists the part's and the grade's misses as `tool:` rows, so the array's
  runs end OPEN. The part's +30 ps of setup and +5 ps of hold on these paths cannot both be met in sign-off's
  reading by any path of cells; a layout with a few picoseconds more of wire delay might bring both to zero within
  a picosecond, and was not tried.
- Closed in release 1.6 (record run of commit 2b64a45): the array's setup at SS over +30 ps on every path, at its
  cause. The flow's ECO kept the port budgets' reference register that the constraints had picked after the tree
  on estimated wires, and read the L1 ports' paths into the leaf directory some 10 ps above sign-off; it now reads
  the array's constraints again on the extracted wires, and repairs setup to its own margin (run record "The
  array's setup at its ports"). Flat hold in shift over +5 ps: the router's timer gave a path from an input to an
  output, whose two port delays hang on one register, no reconvergence credit, and read `aresetn` to `axi_wready`
  41 ps below sign-off, so the flat check's shift sessions run in OpenSTA, the timer that sign-off runs (Tools,
  "Flat timing"). A fresh review of the change (design review, L1 to L7), whose one high finding, the cost of
  function sessions in OpenSTA, sent function back to the router's timer.
- Closed in release 1.5 (record run of commit 8f53521): the grade's own locked limits in both grade
  configurations, with the SRAMs at their grade power; a study of release 1.4's tile at the grade and an attempt at
  each cause it names, with expected and measured gains (run record "The 1.333 GHz grade at its causes"); the
  tile's hop budgets, which add up to one period per hop (plan, "Hop budgets"); port buffers that no repair can
  take out, and an SLVT cap step in the tile's repairs; the column's scan order traced (placement does not move the
  registers; the setup went in the repair after the tree) and renewed, with its wiring from 50.7 to 28.5 mm and its
  hold buffers under 6%; spare clusters that reach the column's farthest logic cell within the plan's bound; the
  ECO trial's `frozen` and `equiv` on the new array, with the fix's nets kept under the frozen layers; a fresh
  review of the change (design review, K1 to K7), whose one high finding, the cap step's stop with two corners
  loaded, is mended.
- Missed in release 1.5: the 1.333 GHz grade at both levels. Laid out at the grade, the tile met it at sign-off
  (+10.5 ps) but placed at 72.7 to 73.3%, over its band, in every attempt, with the divider's rank made shorter
  too; the array missed only on the L1 read port's beat-gate enable (-24.9 ps) and on `aresetn` to `axi_arready`
  (-14.3 ps), on its boundary. The released layouts stay aimed at the part and miss the grade by 63.8 ps in the
  tile and 50.6 ps in the array, on the dispatcher's stream into the first tiles, whose side of that hop the tile's
  new stream budget shortened (release 1.4's array missed by 61.0 ps in the ray setup). Of this release's part targets, the array's setup at SS stands at +25.7 ps against +30 ps, on the L1
  ports' paths into the leaf directory, which the flow reads at least 9 ps better than sign-off so that its ECO
  never repairs them; and flat hold in shift at +4.6 ps against +5 ps on `aresetn` to `axi_wready` (design review
  I3). On this release's tile the new order read +43.0 ps before the spare clusters moved and +25.7 ps after,
  with nothing else changed; the moves were needed for the spares' reach.
- Closed in release 1.4 (record run of commit 1a58f8e): the column's hold buffers from 6.93% to 3.18% of its
  cell area, under 6%, at their cause, the scan links between flops of different clock gates (the column's chains
  now run gate by gate, `runs/grade_1333.rst`); the part's margins, drop and power within this release's targets
  on the new array; the ECO trial's `frozen` and `equiv` on the new array; the ECO session that ends with no error
  line is now run once more with its exit status printed, and a second such end stops the build (release 1.3's rule
  could not run it again); the flow's drop estimate set against sign-off's, input by input; the grade's
  constraints, configurations, committed views, early checks in CI and record. Carried from earlier releases: both
  levels from RTL to GDS with SIGNOFF PASS in a whole recorded run, spare cells, the metal-only ECO stage, the
  committed hand-off views, the benches' survivors, the integration notes. Run records in `runs/`.
- Missed in release 1.4: the 1.333 GHz grade. Release 1.3's layout misses it by 63.9 ps in the tile's divider and
  33.5 ps in the column's ray setup, and three attempts at the tile (the layout aimed at the grade, a shorter hit
  chain select, synthesis aimed at 92% of the period) missed by 41.0 ps at best, with placement at 73.4% over the
  tile's band and hold at +1.2 ps. What limits it is the divider's two radix-4 digits a rank (one a rank needs
  about 720 more scan flops, some 260 um² in a tile placed at 71.7%, and six more cycles), the hit chain's input
  budget, and the tile's area band. The new array's layout reads -61.0 ps at the grade, further off than release
  1.3's, which the column's new scan order may cause (`runs/grade_1333.rst`). The grade's runs end SIGNOFF OPEN on
  setup and the tiles' minimum period, which `signoff/pending` lists with flat timing at the grade; no RTL or
  latency changed. The review of this release's change found the column's new
  scan order longer in wire (50.7 mm against 26.1 mm), which stays (design review, J6).
- Missed in release 1.3: the dispatchers' spare clusters keep release 1.2's placement rule, which again puts six
  among the ray setup's registers, so they do not stand beside its cone as release 1.3 asked; measurement showed
  that they did not cost the margin (plan, "Spare cells", `runs/array_margins.rst`).
- Open: the tool rows above, and the grade's rows in `signoff/pending`. The ECO's reference register serves both
  corners, where sign-off picks one at each, and stands about 4 ps of arrival off sign-off's at SS (design review
  L3). The router's timer reads `aresetn`'s five port paths without reconvergence credit: its final report puts their
  hold at -16.7 and -15.0 ps in function and -35.7 and -31.6 ps in shift, which the route gate's four rows list,
  its ECO cannot repair them, and the flat check's function sessions leave them to `port_paths`. `port_paths` has
  no planted fault on its hold side (design review M8). The planted fault `heavy_clock` of `make check-faults` (one leaf net of
  the tile's clock at 50 times its capacitance) no longer breaks the clock tree check's bound inside a tile on
  release 1.5's tile (48.7 ps against 60 ps), so that fault test fails; the same SPEF fails flat timing, in
  function and in shift. The ECO extracts the array twice before its first repair (design review L7). The cause
  of the ECO session's silent end lies inside the router and was not found (`tools/README.rst`). How a scan order
  steers the repair after the tree was not found. The flow's own drop estimate reads high for reasons now
  measured, and is not yet built from sign-off's inputs. The 3,606 logic cells east of the column have no spare
  cluster within reach; a fix there is made in the column logic that drives them, or it is not metal-only. The
  metal-only stage does not map new registers onto the spare flops. The divider's shorter rank, proven equal to
  the released one, is kept out of the RTL, as it did not bring the tile's placement into its band at the grade;
  the threshold-voltage-first pass gave nothing and was dropped.
- Not checked: the SRAMs have no GDS in the kit and are empty cells in the merged GDS; their timing is typical only
  (doubled derate), and their power is their views' plus 4 or 5 mW at the part and 4.45 or 5.56 mW at the grade,
  as the locked limits set them, so the array's timing and power figures are estimates. Details in
  `doc/integration.rst`.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only `SIGNOFF PASS` is
signed off), OpenROAD-flow-scripts with OpenROAD, OpenSTA (`sta`, for flat timing in shift and the check
`port_paths`), KLayout, Verilator,
Python 3 with pytest, and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, which gives their versions and the step
that each runs.

## Tests

```
make ci
```

runs the model's tests, the binary32 unit tests, the leaf directory's directed cases (`tests/directory`, at one and
three lanes, with the design's assertions on) and the tests of the power breakdown and of the grade's path
grouping (`scripts/grade_paths.py`, each with bad inputs that must fail); sign-off's lock, design, bench, coverage
and mutants checks at both levels, in the background from the start; and for each level synthesis, placement,
`signoff run --early` on the placed layout for the part and for the 1.333 GHz grade, the floorplan check
(`scripts/check_floorplan.py`), the same check on the placement with one spare cluster taken out, which must fail
(`make spare-fault`), routing to GDS with the route gate (`make route-check`: every marker of the last detailed
route and every negative setup or hold WNS of the final report, in each mode and corner, fails unless
`signoff/pending` lists it under the route step's name) and the equivalence check of the last netlist. A step that
fails counts unless `signoff/pending` lists it. `.ci/run` installs what it needs and calls it. A CI run on a fresh clone of commit 6a29c2c with an empty HOME took 34 minutes on 15
cores, beside the record run, and 21 steps passed.

```
make signoff
```

runs the same flow with a whole sign-off run of each level under the release bars (`--release`, which compares the
figures with `runs/signoff.csv`, and the committed views in `views/` with those that `make handoff-views` builds
just before), and beside it a whole run of the level's 1.333 GHz grade (`signoff/LEVEL_g1333.toml`, not under the
release bars while `signoff/pending` lists its misses), then the project's own checks (`make checks`: flat timing
across the hierarchy, `aresetn`'s port paths with one clock arrival at their reference register, clock insertion
and skew, tile-to-tile wires, hold buffers and SLVT, scan shift through every chain, four-state reset outputs), flat
timing and `port_paths` at the grade (`make check-flat_timing check-port_paths CHECK_GRADE=_g1333`) and the hand-off
views (`make handoff`). The release 1.6 run below took 111 minutes on 15 cores, 77 of them in the array's two sign-off runs, one after the other. After a change that moves the figures, `make record` writes them
first, for the part and the grade, in runs of their own, since sign-off records nothing in a release run.

Other targets: `make synth|place|cts|grt|route|eco|final|picture|views LEVEL=...` (`LEVEL` is `isect_tile` or
`isect_array`), `make equiv` and `make equiv-fault`, `make checks` and `make check-faults` (each own check on a
planted fault), `make handoff` and `make views-commit` (renews `views/` from the routed layouts), and `make
metal-eco LEVEL=... ECO_NETLIST=... ECO_DIR=...` (a metal-only fix from a changed RTL's netlist, see
`doc/integration.rst`) with `make eco-trial` (release 1.2's trial in a scratch copy), and `make grade-paths
LEVEL=...` (the failing endpoints of the grade's sign-off run by kind and unit). A trial lays a level out at the
grade with `TARGET_SDC=constraints/LEVEL.func_g1333.sdc` on the command line, and `SYNTH_TARGET_SDC_LEVEL=...`
has that level's synthesis aim at other constraints (run record "The 1.333 GHz grade at its causes"). `build/` may be
a link to a cache folder; every result is rebuilt from committed files.

## Release

Release 1.7 is commit 17024a4. It times `aresetn` at the AXI4-Lite budget of 45% of the `clk_axi` period, as the
targets and the locked limits of the array and its grade ask (the constraints gave it 40% up to release 1.6), and
places `aresetn` and the five readies and valids that it gates at the east end of the north pin span, by `cfg_regs`
(run record "The AXI4-Lite reset at 45% of its period"). Those five paths run from port to port in 10% of the
period. Sign-off's timer takes `clk_axi`'s source latency late at one end of them and early at the other, though
both port delays hang on one register, and reads their hold at -9.6 ps at FF, where the clock path taken once gives
+23.5 ps. `signoff/pending` lists that as `tool:` rows of the part and the grade, and the own check `port_paths`
stands in; **the array is therefore not signed off: its sign-off ends OPEN, not PASS.** The release also mends the
leaf directory's assertion `one_slot_chosen`, which fired in legal traffic (the directed bench `tests/directory`
shows it), gates CI's route step on the router's DRC markers and the final report's slack in every mode and corner,
counts each tile in the array's power at the tile's own sign-off run, and makes ten sentences of the specification
true. The RTL that synthesis reads, the benches, the tile, the outlines, die area and spares' rule are release
1.6's. Its figures were recorded by `make record` on a clean clone of commit 5740f74 beside the locked limits, with
an empty HOME, after the flow built both layouts there at 8 threads (commits after 5740f74 change the checks, CI and
documents, and no input of the layout). No `make signoff` release run was made for release 1.7; the record run is
its sign-off of both levels:

```
SIGNOFF PASS isect_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
SIGNOFF OPEN isect_tile_g1333 (not signed off): 27 passed; open: slack; not applicable: frozen, macros, antenna, levels, faults, record
SIGNOFF OPEN isect_array (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, faults, record
SIGNOFF OPEN isect_array_g1333 (not signed off): 28 passed; open: slack, levels; not applicable: frozen, antenna, faults, record
```

The array's part run passed every check but `slack`, whose only failing items are the tool rows' three
`output_hold/func` corners: setup +18.3 ps at SS (`aresetn` to `axi_bvalid`; +48.3 ps on paths into registers),
hold +9.9 ps at FF on every other path in function and in shift, 201.4 mW with each tile at its own run's 8.368 mW,
a drop of 1.49% VDD and 1.70% VSS, mutants 28 of 30 and 18 of 20, coverage 100%, and the committed views equal the
rebuilt ones (7 of 7). The tile's figures are release 1.5's: +19.2 ps of setup at SS, +6.4 ps of hold at FF,
8.37 mW. The grade ends OPEN at both levels: the tile at -63.8 ps of setup at SS, and the array at -31.7 ps on 91 endpoints in the ray setup's `u_sum_xyz` (38 in its squarer in release 1.6), the tiles' minimum period (0.814 ns), the same `tool:` rows on hold, and `levels`, which is open because the tile's grade run is; 223.7 mW and a drop of 1.66% VDD and 1.89% VSS. The own checks passed 8 of 8 on a working build whose final DEFs equal the record's (commit
6a29c2c): `port_paths` +71.0 ps of setup at SS and +23.5 ps of hold at FF on `aresetn`'s paths, +158.1 and +56.7 ps
on every other output path; flat setup +18.8 ps at SS and flat hold +6.4 ps at FF in function and +7.6 ps in shift;
insertion 534.9 ps and skew 65.5 ps at SS. At the grade, `port_paths` read +54.4 and +23.5 ps, and flat timing -64.2
ps of setup in the tiles, the listed miss. `make check-faults` was not run as a whole; its new fault, the `aresetn`
net at fifty times its capacitance, fails `port_paths` (setup -41.4 ps at SS) when run on its own.

Release 1.6 is commit 6188513. It keeps release 1.5's RTL, benches, tile, outlines, pins, die area, spares and
placements, and renews the array's ECO: the ECO reads the array's constraints again on the extracted routed wires,
so that the port budgets hang on a reference register picked on those wires, and repairs setup to a margin of its
own, 45 ps (run record "The array's setup at its ports"). The array's setup at SS goes from +25.7 to +36.4 ps, over
the +30 ps that release 1.5 asked, and its worst path is now the AXI4-Lite one from `aresetn` to `axi_arready`. The
own check `flat_timing` times the shift mode in OpenSTA, since the router's timer read a path from an input to an
output 41 ps below sign-off; flat hold in shift reads +7.6 ps. The grade is still missed, by 31.7 ps at the array
(50.6 ps in release 1.5) and 63.8 ps in the tile.
Its figures were recorded by `make record` on a clone of commit 2b64a45 beside the locked limits, whose layouts the
flow built in the same clone at commit bc1b51d (no commit between them changes an input of the layout), and it was
signed off by one `make signoff` on a clean clone of 6188513 beside the locked limits, run as a new user with an
empty HOME, with `signoff run --release` for the part and a whole run of the grade at both levels (run record
"Records and releases", section "Release 1.6"):

```
SIGNOFF PASS isect_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
SIGNOFF OPEN isect_tile_g1333 (not signed off): 28 passed; open: slack; not applicable: frozen, macros, antenna, levels, faults
SIGNOFF PASS isect_array: 31 passed; not applicable: frozen, antenna, faults
SIGNOFF OPEN isect_array_g1333 (not signed off): 29 passed; open: slack, levels; not applicable: frozen, antenna, faults
listed miss: flat_timing_g1333 (flat setup at SS at the 1.333 GHz grade)
26 passed, 0 failed
```

The lock, `rebuilt` and `record` checks passed in all four runs (the record check found 14 figures as recorded at
the tile and 21 at the array), and both final DEFs equal the record run's byte for byte. The part is signed off,
with the tile at +19.2 ps of setup at SS and +6.4 ps of hold at FF, 8.37 mW, and the array at +36.4 ps of setup,
+9.9 ps of hold in function and +9.6 ps in shift, 198.7 mW and a drop of 1.49% VDD and 1.54% VSS: every part
target of release 1.5 is met. The grade is not: its runs end OPEN on setup at SS (tile -63.8 ps, array -31.7 ps on
38 endpoints in the ray setup's squarer) and on the tiles' minimum period (0.814 ns), and `levels` at the array is
open because the tile's grade run is; every other check of the grade passed. The own checks passed 7 of 7 in the
same run (flat setup +18.8 ps at SS, flat hold +7.2 ps at FF in function and +7.6 ps in shift), and flat timing at
the grade read -64.2 ps of setup, the listed miss. The run took 111 minutes on 15 cores, the first 27 of them
beside the CI run, 36 minutes in the array's part run and 41 in its grade run, which followed it beside the own
checks (14 minutes) and flat timing at the grade (12).

The checks that sign-off reports as not applicable are release 1.5's, for the reasons in the table below. The ECO
trial on the new array (`make eco-trial ECO_TRIAL_CHECKS="frozen equiv"`, on a working build whose final DEFs equal
the record run's) mapped the same change onto three spares of cluster c46 again, kept its nets on M2 to M5, and
passed `frozen` and `equiv`; the stage stopped for want of a spare at a reach of 2 um, as it must.

Release 1.5 is commit d8c5a8d. It locks the 1.333 GHz grade's limits (each grade configuration includes its own
locked file, with the grade's periods and the SRAMs at 4.45 and 5.56 mW), gives the tile's hops budgets that add up
to one period (plan, "Hop budgets"), keeps the tile's port buffers through every repair, caps the tile's SLVT cells
at 27.5% in its repairs after the tree and in the ECO, chains the array's column by bands again with links kept
under one clock gate where that costs little wire (28.5 mm of scan wiring against release 1.4's 50.7 mm), and moves
the column's spare clusters towards its farthest logic cell. The grade is not met: the study and the attempts at its
causes stand in the run record "The 1.333 GHz grade at its causes". A tile laid out at the grade met it at sign-off
(+10.5 ps), but every such layout placed at 72.7 to 73.3%, over the tile's band; the array laid out at the grade
missed only on two paths at its boundary. The layouts therefore stay aimed at the part. The RTL, benches, latency,
outlines, pins, die area and spares' rule are release 1.4's.
Its figures were recorded by `make record` on a clean clone of commit 8f53521 beside the locked limits, and it was
signed off by one `make signoff` on a clean clone of d8c5a8d beside the locked limits, run as a new user with an
empty HOME, with `signoff run --release` for the part and a whole run of the grade at both levels
(`runs/release.rst`):

```
SIGNOFF PASS isect_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
SIGNOFF OPEN isect_tile_g1333 (not signed off): 28 passed; open: slack; not applicable: frozen, macros, antenna, levels, faults
SIGNOFF PASS isect_array: 31 passed; not applicable: frozen, antenna, faults
SIGNOFF OPEN isect_array_g1333 (not signed off): 29 passed; open: slack, levels; not applicable: frozen, antenna, faults
listed miss: flat_timing_g1333 (flat setup at SS at the 1.333 GHz grade)
26 passed, 0 failed
```

The lock, `rebuilt` and `record` checks passed in all four runs (the record check found 14 figures as recorded
at the tile and 21 at the array), and both final DEFs equal the record run's byte for byte. The part is signed off, with the
tile at +19.2 ps of setup at SS and +6.4 ps of hold at FF, 8.37 mW, and the array at +25.7 ps and +9.9 ps, 198.7 mW
and a drop of 1.49% VDD and 1.54% VSS; the array's setup stays under this release's +30 ps (see "Closed and
open"). The grade is not: its runs end OPEN on setup at SS (tile -63.8 ps, array -50.6 ps) and on the tiles'
minimum period (0.814 ns), and `levels` at the array is open because the tile's grade run is; every other check
of the grade passed. The own checks passed 7 of 7 in the same run (flat setup +6.5 ps at SS, flat hold +6.8 ps at
FF in function and +4.6 ps in shift), and flat timing at the grade read -64.2 ps of setup, the listed miss. The
run took 101 minutes on 15 cores, the first 27 of them beside the CI run, 35 minutes in the array's part run and 34
in its grade run, which followed it.

Sign-off reports these checks as not applicable in release 1.5:

| Check | Configurations | Reason |
|---|---|---|
| frozen | all four | It compares a fix with the layout it started from, and no release is an ECO. The ECO trial ran it on the new array and passed. |
| antenna | all four | The kit has no antenna rules. |
| macros | tile, tile grade | The tile holds no macro. |
| levels | tile, tile grade | The tile holds no hardened block of its own. |
| faults | all four | No configuration lists a fault special to this project. The project's own checks are each seen to fail on a planted fault by `make check-faults` and the CI step `spare_fault`, and the grade's path script by its tests. |
| record | record runs | A record run writes the figures to `runs/signoff.csv` instead of comparing them; the release run compares them. |

The ECO trial on the new array (`make eco-trial ECO_TRIAL_CHECKS="frozen equiv"`, `runs/eco_trial.rst`) mapped
the same change onto three spares of cluster c46, routed seven nets again on M2 to M5 with M6 to M9 unchanged, and
passed sign-off's `frozen` and `equiv`, each with its own `--out`; the stage stopped for want of a spare at a reach
of 2 um, as it must. Its first try failed `frozen` on one via up to M6, which the stage now prevents.

Release 1.4 is commit 0fdfc7f. It chains the array's control column gate by gate, which takes the column's
hold buffers from 6.93% to 3.18% of its cell area, puts the tiles' pins back on four centre stages, and adds the
1.333 GHz speed grade's constraints, sign-off configurations (`signoff/isect_tile_g1333.toml`,
`signoff/isect_array_g1333.toml`), committed SDC views and early CI checks beside the part's. The grade is not met
(`runs/grade_1333.rst`): on release 1.3's layout the tile missed by 63.9 ps and the array by 33.5 ps at SS, and
three attempts at the tile missed too, the best by 41.0 ps with placement at 73.4% and hold at +1.2 ps, so the
layout stays aimed at the part. The RTL, benches, locked limits, tile, outlines, pins, die area and spares' rule
are release 1.3's. Its figures were recorded by `make record` on a clean clone of commit 1a58f8e beside the locked
limits, and it was signed off by one `make signoff` on a clean clone of 0fdfc7f beside the locked limits, run
as a new user with an empty HOME, with `signoff run --release` for the part and a whole run of the grade at both
levels (`runs/release.rst`):

```
SIGNOFF PASS isect_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
SIGNOFF OPEN isect_tile_g1333 (not signed off): 28 passed; open: slack; not applicable: frozen, macros, antenna, levels, faults
SIGNOFF PASS isect_array: 31 passed; not applicable: frozen, antenna, faults
SIGNOFF OPEN isect_array_g1333 (not signed off): 29 passed; open: slack, levels; not applicable: frozen, antenna, faults
listed miss: flat_timing_g1333 (flat setup at SS at the 1.333 GHz grade)
26 passed, 0 failed
```

The lock, `rebuilt` and `record` checks passed in all four runs (the record check found 14 and 21 figures as
recorded at each level), and both final DEFs equal the record run's byte for byte. The part is signed off. The
grade is not: its runs end OPEN on setup at SS (tile -63.9 ps, array -61.0 ps) and on the tiles' minimum period
(0.815 ns), and `levels` at the array is open because the tile's grade run is; every other check of the grade
passed. The own checks passed 7 of 7 in the same run (flat setup +18.4 ps at SS, flat hold +7.6 ps at FF in both
modes), and flat timing at the grade read -64.6 ps of setup, the listed miss. The run took 113 minutes on 15 cores,
the first 26 of them beside the CI run, 38 minutes in the array's part run and 42 in its grade run, which followed
it.

Sign-off reports these checks as not applicable in release 1.4:

| Check | Configurations | Reason |
|---|---|---|
| frozen | all four | It compares a fix with the layout it started from, and no release is an ECO. The ECO trial ran it on the new array and passed. |
| antenna | all four | The kit has no antenna rules. |
| macros | tile, tile grade | The tile holds no macro. |
| levels | tile, tile grade | The tile holds no hardened block of its own. |
| faults | all four | No configuration lists a fault special to this project. The project's own checks are each seen to fail on a planted fault by `make check-faults` and the CI step `spare_fault`, and the grade's path script by its tests. |
| record | record runs | A record run writes the figures to `runs/signoff.csv` instead of comparing them; the release run compares them. |

The ECO trial on the new array (`make eco-trial ECO_TRIAL_CHECKS="frozen equiv"`, `runs/eco_trial.rst`) mapped
the same change onto three spares of cluster c51, routed seven nets again with M6 to M9 unchanged, and passed
sign-off's `frozen` and `equiv`, each with its own `--out`; the stage stopped for want of a spare at a reach of
2 um, as it must. Its first try stopped before any edit, since a make started from another make then read the
tile's constraints for the array (design review, J1), which commit 1a58f8e mends.

Release 1.3 is commit 01864ff. It gates the clocks of the register groups that release 1.2's measured power
breakdown found clocked on every cycle, at both levels, restores the array's setup margin (the placement repair
goes on past ends it cannot mend, the ECO repairs setup to 15 ps, repairs slew first and runs a second round on
extracted hold, and the tiles' pins are delayed by five centre stages), repairs the array's outputs' hold in shift
against 10 ps more than sign-off asks so that flat timing holds +5 ps, widens the array's M8 and M9 straps and adds
M7 straps over the SRAMs, and characterises the tile's views on the open extractor. The benches, the locked limits,
the outlines, pins, die area and the spares' rule are release 1.2's. Its figures were recorded by `make record` on
a clean clone of commit ac4d095 beside the locked limits, and it was signed off by one `make signoff` on a clean
clone of 01864ff beside the locked limits, run as a new user with an empty HOME, with `signoff run --release` at
both levels (`runs/release.rst`):

```
SIGNOFF PASS isect_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
SIGNOFF PASS isect_array: 31 passed; not applicable: frozen, antenna, faults
21 passed, 0 failed
```

The lock, `rebuilt` and `record` checks passed at both levels (the record check found 14 and 21 figures as
recorded), both final DEFs equal the record run's byte for byte, and the own checks passed 7 of 7 in the same run
(flat hold +7.2 ps in shift and +7.6 ps in function at FF), in 61 minutes on 15 cores. `signoff/pending` is empty.
A first release run on the same commit, on a new machine without pytest, gave the same sign-off verdicts but
failed the CI steps `model` and `power_breakdown_test` ("No module named pytest"); with pytest installed, as the
Tools section asks, the run above passed every step.

The ECO trial on release 1.3's array (`make eco-trial ECO_TRIAL_CHECKS="frozen equiv"`, `runs/eco_trial.rst`)
mapped the same change onto three spares of cluster c51, routed seven nets again with M6 to M9 unchanged, and
passed sign-off's `frozen` and `equiv`; the stage stopped for want of a spare at a reach of 2 um.

A first record run of release 1.3, on commit 75925d6, failed sign-off's `electrical` check on one pin (340 ps of
slew at SS on a buffer that setup repair had put in front of three SRAMs, against 320 ps), which commit e865fb3
mends in the ECO. The record of e865fb3 passed at both levels, but flat timing then read +1.6 ps of hold in scan
shift, under the release's +5 ps, which commits 48542a2 and 8325e15 mend.

Release 1.2 is commit b9ff56f. It puts spare cells into the base layers of both levels (plan, "Spare cells"), adds
a scripted metal-only ECO stage, tried once on the released array, and commits the abstract views that an
integrator reads first (`views/`), which sign-off's `rebuilt` check compares with the views that each run builds.
The RTL (commit 77e49ce), the benches and every target are release 1.1's, and the outlines, pins and die area
stay as they were. It was signed off by one `make signoff` on a clean clone beside the locked limits, run as a new
user with an empty HOME, with `signoff run --release` at both levels against the figures recorded from commit
c5ef384 (`runs/release.rst`):

```
SIGNOFF PASS isect_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
SIGNOFF PASS isect_array: 31 passed; not applicable: frozen, antenna, faults
20 passed, 0 failed
```

The floorplan check with its spare item, the spare fault at both levels, the own checks and the hand-off views
passed in the same run, in 68 minutes on 15 cores, and `signoff/pending` is empty.

Sign-off reports these checks as not applicable:

| Check | Level | Reason |
|---|---|---|
| frozen | both | It compares a fix with the layout it started from, and no release is an ECO. The ECO trial ran it and passed. |
| antenna | both | The kit has no antenna rules. |
| macros | tile | The tile holds no macro. |
| levels | tile | The tile holds no hardened block of its own. |
| faults | both | Neither configuration lists a fault special to this project. Sign-off's general faults were tried on sign-off itself; the project's own checks are each seen to fail on a planted fault by `make check-faults` and the CI step `spare_fault`, outside sign-off. |
| record | record runs | A record run writes the figures to `runs/signoff.csv` instead of comparing them; the release run compares them. |

The metal-only ECO trial (`make eco-trial`, `runs/eco_trial.rst`) changed the ID register's revision character
from "ISA1" to "ISA2" in a scratch copy of the project. The stage found exactly the two changed register bits,
mapped them onto four spares (two OAI21 and two inverters in the clusters beside `cfg_regs` and the hit return),
routed ten nets again, left M6 to M9 unchanged, and took 100 s. Sign-off passed the patched copy in `frozen`
(base layers, pins, outline and M6, M7 and V6 unchanged; no cell added, removed, resized or moved), `equiv`
(the patched netlist proven equal to the new synthesized one), `rtl`, `bench` and `gatesim` (reading "ISA2"),
`routing`, timing (setup +1.6 ps and hold +6.8 ps, as the base) and `drc`, each in a run of its own. With a reach of 2 um the stage stopped for want of
a spare, as it must. Nothing of the trial is in the release, which reads "ISA1".

Release 1.1 is commit 3643424. It re-derives the array's outline from release 1.0's placed control column
(407.16 x 335.88 um, 136,757 um², against 137,482 um² frozen at RTL freeze) and times the array's routed wires on
the extraction that sign-off runs; the RTL, the tile and the benches are release 1.0's. It was signed off by one
`make signoff` on a clean clone beside the locked limits, so that sign-off's lock check applied, run as a new user
with an empty HOME, with `signoff run --release` at both levels against the figures recorded from commit 692d501
(`runs/release.rst`):

```
SIGNOFF PASS isect_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
SIGNOFF PASS isect_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults
16 passed, 0 failed
```

The floorplan check, the own checks and the hand-off views passed in the same run, in 51 minutes on 15 cores, and
`signoff/pending` is empty. Later commits change documents only.

Release 1.0 is commit 2e1dde3, signed off by one `make signoff` on a clean clone, run as a new user with an empty
HOME, with `signoff run --release` at both levels against the figures recorded from commit 800de95
(`runs/release.rst`):

```
SIGNOFF PASS isect_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
SIGNOFF PASS isect_array: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
listed miss: floorplan_array (the column's utilization at placement, 58.9% against 62 +/- 2)
15 passed, 0 failed
```

Its clone stood without the locked limits beside it, so the lock check did not apply. The one open item was the
floorplan target above, which release 1.1 closes.

Each release is rebuilt from its commit: clone the repository, check out the commit, and run `make signoff` with
`build/` empty. The flow rebuilds every layout from committed files at eight threads, and sign-off compares the
figures with that commit's `runs/signoff.csv`.
