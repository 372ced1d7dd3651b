# Colemanite-RTU intersection array

`isect_array` is the sphere and disk intersection array of a GPU ray-tracing unit, for one shader cluster, on ASAP7
at 1.2 GHz. Traversal hands over a ray and a leaf pointer; the array fetches the leaf from the L1 into one of four leaf
buffers, streams the ray and the leaf's eight primitives east along a row of four tiles, and returns the closest hit
on a 96-bit port. One tile, `isect_tile`, is hardened once and placed sixteen times in four rows of four; the control
column at the west holds the request intake, the ray store, the leaf directory and buffers, the dispatchers, the hit
return and the AXI4-Lite registers, with seven SRAM macros.

![Placed array: control column with seven SRAMs at the west, sixteen tiles in four rows of four](doc/images/isect_array_place.png)

The specification is in `doc/`: the plan (`doc/plan.rst`, with the arithmetic, the tile schedule, the control
column, clocking, floorplan and budgets), the interface document (`doc/interface.rst`, every port, register and
handshake), the design review (`doc/design_review.rst`) and the test plans. Runs that decided something are recorded
in `runs/`.

## Status

This is the trial netlist: specification, model, RTL, benches, constraints and placement. It is not signed off, and
the RTL is not frozen. Clock trees, routing, GDS and sign-off of whole runs are not done yet.

## Targets and results

Figures from the runs named; "placement" figures use ideal clocks and estimated wires, and rest on the SRAMs'
typical-only views with a 10% derate, so they are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Row pair interval at LANES = 1 | 24 cycles | 24.00 | array bench `+test=workload`, commit 3fd605e |
| Request to hit, leaf resident, no contention | 120 cycles | 111 | array bench `+test=latency`, commit 3fd605e |
| LANES | 1 to 3 | 1 | `runs/lanes_choice.rst` |
| Tile cells (plan about 18,000) | estimate | 19,414 synthesized | `runs/lanes_choice.rst` |
| Tile setup WNS at placement, SS | -42 ps | +7.9 ps | `make place LEVEL=isect_tile`, commit d0b6036 |
| Tile hold WNS at placement, FF | 0 | +0.6 ps | same run |
| Tile utilization | 70% | 70.4% | same run |
| Array setup WNS at placement, SS | -42 ps | -267.9 ps (missed) | `make place LEVEL=isect_array`, flow of commit a06c160 on the RTL before 3fd605e (estimate) |
| Array column utilization | 62% | 63.3% in that run, 56.6% in the CI run | same run; `make ci` |
| Scan chain length | 500 flops | 16 chains of at most 423 in a tile, 32 of at most 426 at the top | same runs |
| Tile-to-tile nets | channel + 2 um | channels of 7.8 and 8.0 um, nets at most 7.86 um pin to pin at placement | same run |
| Sign-off | SIGNOFF PASS | not run whole; `--only lock,design,bench` and `--early` only | `make ci` |


## What is closed and what is open

- Closed: the specification, the reference model and cases, the RTL at full size, both benches passing (tile 8 runs,
  array 12 runs), constraints by mode and level, synthesis and placement of both levels, and the tile's placed timing.
- Open: the array's placed timing (-267.9 ps, from port-to-port reset paths and deep logic in the hit return, leaf
  directory and ray setup), the array column's utilization, mutants (tile draw 23 of 30 caught against 26), coverage
  and everything after placement: clock trees, routing, GDS, whole sign-off runs, IR drop and flat timing. Each open
  sign-off check stands in `signoff/pending` with its reason, and own checks under keys without a colon.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only `SIGNOFF PASS` is
signed off), OpenROAD-flow-scripts with OpenROAD, Verilator, Python 3 with pytest, and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, which says which tool runs each step.

## Tests

```
make ci
```

runs the model's tests, the binary32 unit tests, `signoff run --only lock,design,bench` at both levels, synthesis and
placement of each level at full size, `signoff run --early` on each placed layout and the floorplan check
(`scripts/check_floorplan.py`). `.ci/run` installs what it needs and calls it.

Other targets: `make synth LEVEL=isect_tile`, `make place LEVEL=...`, `make picture LEVEL=...`; `LEVEL` is
`isect_tile` or `isect_array`. `build/` may be a link to a cache folder; every result is rebuilt from committed files.
