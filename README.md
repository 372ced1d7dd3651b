# Colemanite-RTU intersection array

`isect_array` is the sphere and disk intersection array of a GPU ray-tracing unit, for one shader cluster, on ASAP7
at 1.2 GHz. Traversal hands over a ray and a leaf pointer; the array fetches the leaf from the L1 into one of four leaf
buffers, streams the ray and the leaf's eight primitives east along a row of four tiles, and returns the closest hit
on a 96-bit port. One tile, `isect_tile`, is hardened once and placed sixteen times in four rows of four; the control
column at the west holds the request intake, the ray store, the leaf directory and buffers, the dispatchers, the hit
return and the AXI4-Lite registers, with seven SRAM macros.

![Routed array: the control column with its SRAMs at the west, sixteen tiles, and the clock trunk in the channels](doc/images/isect_array_route.png)

The specification is in `doc/`: the plan (`doc/plan.rst`, with the arithmetic, the tile schedule, the control
column, clocking, floorplan, outlines and budgets), the interface document (`doc/interface.rst`, every port,
register and handshake), the design review (`doc/design_review.rst`) and the test plans. Runs that decided something
are recorded in `runs/`, and `runs/signoff.csv` holds the figures of the last recorded sign-off run.

## Status

Both levels go from RTL to GDS with `make final LEVEL=...`. The tile is signed off (`SIGNOFF PASS isect_tile`). The
array reaches GDS and its sign-off has open items, each listed with its figure in `signoff/pending`.

RTL freeze is declared at commit 77e49ce: the runs since call for no RTL change. The outlines derived from it are in
the plan ("Outlines at RTL freeze"): the tile's die is 73.44 x 73.44 um (5,393 um²) and the array's 409.32 x
335.88 um (137,482 um²). After freeze an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures from the runs named. The tile's and the array's layouts are built by the flow of commit 77e49ce; "flow"
figures are the layout tool's own, the others sign-off's.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Row pair interval at LANES = 1 | 24 cycles | 24.00 | array bench `+test=workload`, commit 6d76a91 |
| Request to hit, leaf resident, no contention | 120 cycles | 111 | array bench `+test=latency`, commit 6d76a91 |
| Request to hit, row started less than RESTART_GAP before | 135 cycles | 134 | same run (review row D2) |
| LANES | 1 to 3 | 1 | `runs/lanes_choice.rst` |
| Cells, whole block (16 tiles and the top) | about 330,000 | 421,287 placed, fill and taps included | own check `cells`, commit 77e49ce |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS | whole run in CI of commit 77e49ce; first whole run on the flow of commit 676927f |
| Tile setup / hold (SS / FF) | 0 | +12.4 ps / +7.1 ps | same run |
| Tile IR drop | 1% | 0.41% | same run |
| Tile utilization | 70% | 70.7% placed, 73.6% routed | flow, commit 676927f |
| Tile clock skew / insertion | 60 ps / 650 ps | 37.7 ps / 186.5 ps at SS | flow, commit 676927f |
| Array setup WNS at placement, SS | -42 ps | +23.1 ps | `make place LEVEL=isect_array`, commit 0662944 (`runs/array_placement.rst`) |
| Array column utilization | 62% | 61.7% | floorplan check, same run |
| Array setup / hold, routed (SS / FF) | 0 | +29.4 ps / +4.0 ps in function; shift hold -2.7 ps (listed) | sign-off `slack` in CI of commit 77e49ce |
| Array insertion, core and SRAM pins / clk_axi | 650 ps / 765 ps | 507 ps / 493 ps at SS | flow, commit 77e49ce |
| Array sign-off | SIGNOFF PASS | PARTIAL: 25 checks pass, slack and electrical open (listed), DRC deck not run in CI | CI of commit 77e49ce |
| Array skew over the block | 120 ps | 42.6 ps (flow), 70.6 ps (own check with the tiles' trees) | same layout |
| Array IR drop | 2% | 1.39% VDD, 1.99% VSS | sign-off `ir` in CI of commit 77e49ce |
| Hold buffers | 7% of cell area | 2.91% tile, 5.24% top, 3.23% whole | own check `cells` |
| SLVT | 28% of cells | 19.5% tile, 17.9% top, 19.3% whole | own check `cells` |
| Scan chains | 500 flops | 16 of 336 to 337 in a tile, 32 of 430 to 431 at the top | floorplan check and own check `scan_shift` |
| Tile-to-tile nets | channel + 2 um | 3,948 nets, none over | own check `tile_wires` |
| Flat timing, hold at FF | 0 | -9.3 ps (listed) | own check `flat_timing`, commit 77e49ce |
| Mutants, tile / array | 26 of 30, 14 of 20 | 28 and 19 / 27 and 16 | sign-off `mutants`, benches of commit 6d76a91 |
| Coverage, lines and branches | 90% | 100% at both levels | sign-off `coverage`, same benches |

## What is closed and what is open

- Closed: specification, model, RTL at full size (frozen), both benches with mutants and coverage above their bars,
  constraints by mode and level, both levels from synthesis to GDS, the tile's whole sign-off, the array's clock
  tree, grid, routing and drop within their limits, and the project's own checks.
- Open, each in `signoff/pending` with its figure: the array's shift-mode hold at FF (-2.7 ps on two endpoints), one
  port without a buffer (`req_valid`), hold across the hierarchy in flat timing (-9.3 ps), the array's
  equivalence check, which ends without an answer in the equivalence checker (sign-off's own `equiv` check judges
  the array), and the array's recorded figures. CI runs the array's sign-off without its DRC deck, which takes most
  of an hour; `make signoff` runs it whole.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only `SIGNOFF PASS` is
signed off), OpenROAD-flow-scripts with OpenROAD, KLayout, Verilator, Python 3 with pytest, and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, which says which tool runs each step.

## Tests

```
make ci
```

runs the model's tests and the binary32 unit tests, then for each level synthesis, placement, `signoff run --early`
on the placed layout and the floorplan check (`scripts/check_floorplan.py`), routing to GDS with the final views,
the equivalence check of the last netlist, and a sign-off run (whole at the tile; every check but DRC at the array),
and last the project's own checks (`make checks`: flat timing, clock insertion and skew, tile-to-tile wires, hold
buffers and SLVT, scan shift and reset outputs). A step that fails counts unless `signoff/pending` lists it.
`.ci/run` installs what it needs and calls it; it takes about an hour and a half on 8 cores.

Other targets: `make synth|place|cts|grt|route|eco|final|picture|views LEVEL=...` (`LEVEL` is `isect_tile` or
`isect_array`), `make equiv` and `make equiv-fault`, `make checks` and `make check-faults` (each check on a planted
fault), and `make signoff`, the steps of CI with the array's whole sign-off. `build/` may be a link to a cache
folder; every result is rebuilt from committed files.
