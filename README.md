# Colemanite-RTU intersection array

`isect_array` is the sphere and disk intersection array of a GPU ray-tracing unit, for one shader cluster, on ASAP7
at 1.2 GHz. Traversal hands over a ray and a leaf pointer; the array fetches the leaf from the L1 into one of four
leaf buffers, streams the ray and the leaf's eight primitives east along a row of four tiles, and returns the
closest hit. One tile, `isect_tile`, is hardened once and placed sixteen times in four rows of four; the control
column at the west holds the request intake, the ray store, the leaf directory and buffers, the dispatchers, the hit
return and the AXI4-Lite registers, with seven SRAM macros.

<img src="doc/images/isect_array_route.png" alt="Routed array: the control column with its SRAMs at the west, sixteen tiles, the clock trunk in the channels" width="420">

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface document (`doc/interface.rst`), the
integration notes (`doc/integration.rst`), the design review and the test plans. `runs/README.rst` is the table of
runs, with a record of each run that decided something beside it, and `runs/signoff.csv` holds the figures of the
recorded sign-off runs.

## Targets and results

Each figure names the run that gave it. "Record run" is the recorded whole sign-off run of each level of release
1.1, on the flow of commit 692d501 (`make record` on a clean clone, figures in `runs/signoff.csv`), and "release
run" is release 1.1's `make signoff` (see "Release" below). Both read the same layouts, which the flow rebuilds
exactly from a clean checkout. Where release 1.0 gave another figure, it stands in brackets.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Row pair interval at LANES = 1 | 24 cycles | 24.00 | array bench `+test=workload`, record run |
| Request to hit, leaf resident, no contention | 120 cycles | 111 | array bench `+test=latency`, record run |
| Request to hit, row started less than RESTART_GAP before | 135 cycles | 134 | same run (review row D2) |
| LANES | 1 to 3 | 1 | `runs/lanes_choice.rst` |
| Standard cells, whole block (16 tiles and the column), no fill, tap or tie cells | about 330,000 | 349,781 synthesized, 388,343 placed, 422,685 routed | synthesis and the flow's databases, commit 692d501 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS | record run and release run |
| Tile setup / hold (SS / FF) | 0 | +9.4 ps / +7.2 ps | record run |
| Tile IR drop | 1% | 0.43% VDD, 0.39% VSS | record run |
| Tile utilization | 70% | 70.9% placed, 74.6% routed | flow and record run |
| Tile clock skew / insertion | 60 ps / 650 ps | 27.4 ps / 184.7 ps at SS | record run / flow |
| Tile power, `spheres` run | -- | 11.35 mW | record run |
| Array die area | at most 137,482.5 um² | 136,757 um², 407.16 x 335.88 um (137,482 um² frozen at RTL freeze) | record run |
| Array column utilization at placement | 62% +/- 2 | 62.1% (58.9% in release 1.0's frozen outline), 68.6% routed | floorplan check, commit 692d501 |
| Array setup WNS at placement, SS | -42 ps | -2.6 ps, TNS -2.6 ps | flow, commit 692d501 |
| Array sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, DRC deck included | record run and release run |
| Array setup / hold (SS / FF) | 0 | +14.5 ps / +9.6 ps, function and shift (+24.4 / +1.4 ps) | record run |
| Array insertion, core and SRAM pins / clk_axi | 650 ps / 765 ps | 511.0 ps / 515.0 ps at SS | own check `clock_tree`, release run |
| Array skew over the block, tile trees flat | 120 ps | 39.5 ps at SS, 37.3 ps at FF | own check `clock_tree`, release run |
| Array IR drop | 2% | 1.46% VDD, 1.98% VSS | record run |
| Array power, `workload` run | -- | 252.8 mW | record run |
| Flat timing across the hierarchy, both modes | 0 | setup +2.3 ps at SS, hold +7.2 ps at FF in function and shift | own check `flat_timing`, release run |
| Tile-to-tile nets | channel + 2 um | 3,948 nets, none over (longest 7.98 um over 7.78) | own check `tile_wires`, release run |
| Hold buffers | 7% of cell area | 3.34% tile, 6.14% column, 3.71% whole | own check `cells`, release run |
| SLVT | 28% of cells | 17.7% tile, 9.2% column, 16.7% whole | own check `cells`, release run |
| Scan chains | 500 flops | 16 of 336 to 337 in a tile, 32 of 430 to 431 in the column, all shifted | floorplan check and own check `scan_shift` |
| Equivalence of the last netlists | proven | both levels equivalent to their RTL | equivalence check, release run |
| Mutants, tile / array | 26 of 30, 14 of 20 | 28 and 19 / 28 and 17 | sign-off `mutants`, record run |
| Coverage, lines and branches | 90% | 100% at both levels | sign-off `coverage`, record run |

The flow's final report of the array now reads hold as sign-off does (+9.6 ps at FF in both), since its ECO and
report take the routed wires from the extraction that sign-off runs (`runs/hold_extraction.rst`). The flow's timer
still reads the array's setup at SS about 12 ps below sign-off's, as flat timing does.

## Closed and open

- Closed: both levels from RTL to GDS, each with SIGNOFF PASS in a whole recorded run and in the release run; the
  control column at its planned utilization, on an outline re-derived from release 1.0's placed column (plan,
  "Outlines"); the array's hold margin as sign-off reads it, with the flow's repair aimed at that reading; hold
  across the hierarchy (the tiles' registers are clocked with the column's, and each tile input has a hold budget
  derived in the plan); hold in scan shift (the ECO repairs both modes); a buffer on every port through every
  stage; no buffers against crosstalk; the array's equivalence, proven from the first clock edge; the benches'
  survivors (run or argument for each, review row D5 covered); the hand-off views (`make handoff`) and the
  integration notes. Run records in `runs/`.
- Open: nothing in `signoff/pending`. The array's VSS drop, 1.98% against its 2% share, leaves the least margin of
  any target.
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
the placed layout, the floorplan check (`scripts/check_floorplan.py`), routing to GDS and the equivalence check of
the last netlist. A step that fails counts unless `signoff/pending` lists it. `.ci/run` installs what it needs and
calls it. A CI run on a fresh clone with an empty HOME took 15 minutes on 15 cores (commit f827cf3).

```
make signoff
```

runs the same flow with a whole sign-off run of each level under the release bars (`--release`, which compares the
figures with `runs/signoff.csv`), then the project's own checks (`make checks`: flat timing across the hierarchy,
clock insertion and skew, tile-to-tile wires, hold buffers and SLVT, scan shift through every chain, four-state
reset outputs) and the hand-off views (`make handoff`). The release 1.1 run below took 51 minutes on 15 cores, 31 of
them in the array's sign-off run. After a change that moves the figures, `make record` writes them first, in runs
of their own, since sign-off records nothing in a release run.

Other targets: `make synth|place|cts|grt|route|eco|final|picture|views LEVEL=...` (`LEVEL` is `isect_tile` or
`isect_array`), `make equiv` and `make equiv-fault`, `make checks` and `make check-faults` (each own check on a
planted fault), and `make handoff`. `build/` may be a link to a cache folder; every result is rebuilt from
committed files.

## Release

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
