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

RESULTS_TABLE

## What is closed and what is open

OPEN_LIST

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
