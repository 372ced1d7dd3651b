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

Each figure names the run that gave it. "Record run" is the recorded whole sign-off run of each level of release
1.2, on the flow of commit c5ef384 (`make record` on a clean clone, figures in `runs/signoff.csv`), and "release
run" is release 1.2's `make signoff` (see "Release" below). Both read the same layouts, which the flow rebuilds
exactly from a clean checkout. Where release 1.1 gave another figure, it stands in brackets. Cell counts and the
percentages of hold buffers and SLVT leave the spare cells out, which are counted apart.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Row pair interval at LANES = 1 | 24 cycles | 24.00 | array bench `+test=workload`, record run |
| Request to hit, leaf resident, no contention | 120 cycles | 111 | array bench `+test=latency`, record run |
| Request to hit, row started less than RESTART_GAP before | 135 cycles | 134 | same run (review row D2) |
| LANES | 1 to 3 | 1 | `runs/lanes_choice.rst` |
| Standard cells, whole block (16 tiles and the column), no fill, tap, tie or spare cells | about 330,000 | 349,781 synthesized, 387,066 placed, 422,349 routed (388,343 and 422,685) | synthesis and the flow's databases, commit c5ef384 |
| Spare cells, whole block | about 1% of cell area | 6,328 cells of 711.7 um² in 452 clusters (25 a tile, 52 in the column); 1.08% of the tile's and 0.97% of the column's placed cell area | floorplan check and own check `cells`, release run |
| Farthest logic cell from a spare cluster | tile 12 um, column 22 um (plan) | 10.28 um tile, 20.38 um column, at placement | floorplan check, release run |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS | record run and release run |
| Tile setup / hold (SS / FF) | 0 | +17.2 ps / +7.0 ps (+9.4 / +7.2) | record run |
| Tile IR drop | 1% | 0.38% VDD, 0.36% VSS | record run |
| Tile utilization, spares included | 70% +/- 2 | 71.5% placed, 75.4% routed by sign-off (70.9%, 74.6%) | floorplan check, record run |
| Tile clock skew / insertion | 60 ps / 650 ps | 37.9 ps / 191.3 ps at SS | record run / flow |
| Tile power, `spheres` run | -- | 11.19 mW | record run |
| Array die area | at most 136,757.0 um² | 136,757 um², 407.16 x 335.88 um, as in release 1.1 (137,482 um² frozen at RTL freeze) | record run |
| Array column utilization at placement, spares included | 62% +/- 2 | 62.7%, 69.0% routed (62.1%, 68.6%) | floorplan check, commit c5ef384 |
| Array setup WNS at placement, SS | -42 ps | -52.1 ps, TNS -443 ps (-2.6 ps) | flow, commit c5ef384 |
| Array sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, DRC deck included | record run and release run |
| Array setup / hold (SS / FF) | 0 | +1.6 ps / +6.8 ps in function, +8.2 ps in shift (+14.5 / +9.6) | record run |
| Array insertion, core and SRAM pins / clk_axi | 650 ps / 765 ps | 518.2 ps / 516.0 ps at SS | own check `clock_tree`, release run |
| Array skew over the block, tile trees flat | 120 ps | 58.8 ps at SS, 42.3 ps at FF (39.5, 37.3) | own check `clock_tree`, release run |
| Array IR drop | 2% | 1.45% VDD, 1.98% VSS | record run |
| Array power, `workload` run | -- | 253.0 mW | record run |
| Flat timing across the hierarchy, both modes | 0 | setup +0.9 ps at SS, hold +7.1 ps at FF in function and shift; hold into a tile +31.0 ps | own check `flat_timing`, release run |
| Tile-to-tile nets | channel + 2 um | 3,948 nets, none over (longest 7.95 um over 7.78) | own check `tile_wires`, release run |
| Hold buffers | 7% of cell area | 3.45% tile, 5.64% column, 3.74% whole | own check `cells`, release run |
| SLVT | 28% of cells | 18.7% tile, 8.4% column, 17.4% whole | own check `cells`, release run |
| Scan chains | 500 flops | 16 of 336 to 337 in a tile, 32 of 430 to 431 in the column, all shifted | floorplan check and own check `scan_shift` |
| Equivalence of the last netlists | proven | both levels equivalent to their RTL, spares in place | equivalence check, release run |
| Mutants, tile / array | 26 of 30, 14 of 20 | 28 and 19 / 28 and 17 | sign-off `mutants`, record run |
| Committed views equal the rebuilt ones | equal | 7 of 7 at each level | sign-off `rebuilt`, record run and release run |
| Coverage, lines and branches | 90% | 100% at both levels | sign-off `coverage`, record run |

Each spare cluster holds two INVx2, a BUFx2, two NAND2x1, two NOR2x1, an AOI21x1, an OAI21x1, an AOI22x1, an
XOR2x2, an AND2x2 (all LVT), one scan flop (SDFHx1, RVT) and the TIELOx1 that holds every input, on 5.83 um of row.
The tile has a 5 x 5 grid of clusters over its core, and the column has clusters beside each of its units in
proportion to the unit's cells (plan, "Spare cells").

The spares took the array's placement from -2.6 to -52.1 ps in ray setup, where 16 of the dispatchers' clusters
stand; the tree and the flow's ECO recovered it, and sign-off reads +1.6 ps at SS, the thinnest setup margin of any
release. The flow's ECO and final report read the routed wires from the extraction that sign-off runs
(`runs/hold_extraction.rst`): the flow reads setup +0.9 ps and hold +7.1 ps at the array, sign-off +1.6 and +6.8.

## Closed and open

- Closed: both levels from RTL to GDS, each with SIGNOFF PASS in a whole recorded run and in the release run; spare
  cells in the base layers of both levels (plan, "Spare cells"), about 1% of the cell area with both utilizations
  in their bands and every outline, pin and the die area as in release 1.1, held to their count, mix, tie-off and
  distance by the floorplan check and the own check `cells`; a scripted metal-only ECO stage, tried once on the
  released array (below); the hand-off views that an integrator reads first committed in `views/` and compared by
  sign-off's `rebuilt` check; the control column at its planned utilization; the array's hold margin as sign-off
  reads it; hold across the hierarchy; hold in scan shift; a buffer on every port through every stage; the
  array's equivalence, proven from the first clock edge; the benches' survivors; the integration notes. Run
  records in `runs/`.
- Open: nothing in `signoff/pending`. The array's setup at SS, +1.6 ps, and its VSS drop, 1.98% against its 2%
  share, leave the least margin of any target. The 1,855 logic cells in the channels between tiles have no spare
  cluster within reach (a median 170 um away): a fix there is made in the column logic that drives them, or it is
  not metal-only. The metal-only stage does not map new registers onto the spare flops.
- Not checked: the SRAMs have no GDS in the kit and are empty cells in the merged GDS; their timing is typical only
  (doubled derate), so the array's timing and power figures are estimates. Details in `doc/integration.rst`.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only `SIGNOFF PASS` is
signed off), OpenROAD-flow-scripts with OpenROAD, KLayout, Verilator, Python 3 with pytest, and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, which gives their versions and the step
that each runs.

## Tests

```
make ci
```

runs the model's tests and the binary32 unit tests; sign-off's lock, design, bench, coverage and mutants checks at
both levels, in the background from the start; and for each level synthesis, placement, `signoff run --early` on
the placed layout, the floorplan check (`scripts/check_floorplan.py`), the same check on the placement with one
spare cluster taken out, which must fail (`make spare-fault`), routing to GDS and the equivalence check of the
last netlist. A step that fails counts unless `signoff/pending` lists it. `.ci/run` installs what it needs and
calls it. A CI run on a fresh clone with an empty HOME took 16 minutes on 15 cores, 16 steps passed (commit b9ff56f).

```
make signoff
```

runs the same flow with a whole sign-off run of each level under the release bars (`--release`, which compares the
figures with `runs/signoff.csv`, and the committed views in `views/` with those that `make handoff-views` builds
just before), then the project's own checks (`make checks`: flat timing across the hierarchy,
clock insertion and skew, tile-to-tile wires, hold buffers and SLVT, scan shift through every chain, four-state
reset outputs) and the hand-off views (`make handoff`). The release 1.2 run below took 68 minutes on 15 cores, 42 of
them in the array's sign-off run, while the ECO trial's own sign-off runs shared the machine. After a change that moves the figures, `make record` writes them first, in runs
of their own, since sign-off records nothing in a release run.

Other targets: `make synth|place|cts|grt|route|eco|final|picture|views LEVEL=...` (`LEVEL` is `isect_tile` or
`isect_array`), `make equiv` and `make equiv-fault`, `make checks` and `make check-faults` (each own check on a
planted fault), `make handoff` and `make views-commit` (renews `views/` from the routed layouts), and `make
metal-eco LEVEL=... ECO_NETLIST=... ECO_DIR=...` (a metal-only fix from a changed RTL's netlist, see
`doc/integration.rst`) with `make eco-trial` (release 1.2's trial in a scratch copy). `build/` may be a link to a cache folder; every result is rebuilt from
committed files.

## Release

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
