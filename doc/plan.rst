Intersection array: plan
========================

The intersection array tests rays against the spheres and disks of a leaf for one shader cluster of the GPU's
ray-tracing unit. Traversal hands over a ray with a leaf pointer; the array makes sure the leaf is resident in one of
four leaf buffers, streams the ray and the leaf's eight primitives east along the matching row of four tiles, and
returns the closest hit. One tile, ``isect_tile``, is hardened once and placed sixteen times in four rows of four
under the top level ``isect_array``, with the control column and its seven SRAMs at the west. The ports, registers
and handshakes are specified in the interface document; this plan gives the arithmetic, the tile's schedule, the
clocking, the floorplan and the budgets they are derived from.

Arithmetic
----------

Every operation is IEEE 754 binary32 with round to nearest even, and nothing is fused. We flush subnormals:

- A subnormal operand is read as a zero of the same sign.
- A result is rounded to 24 significant bits, nearest even, as if the exponent were unbounded. If the rounded
  magnitude is below 2^-126 the result is a zero with the exact result's sign; if it is 2^128 or more it is an
  infinity with that sign.
- Zero signs follow IEEE 754: x + (-x) is +0, (-0) + (-0) is -0, and sqrt(-0) is -0.
- An invalid operation (inf - inf, 0 x inf, 0/0, inf/inf, the square root of a negative non-zero number) or a NaN
  operand gives the canonical NaN 7fc00000. A finite non-zero number divided by zero is an infinity with the
  exclusive-or of the signs.
- Divide and square root are correctly rounded.
- Comparisons are IEEE ordered comparisons on the flushed operands: -0 equals +0, a subnormal compares as a zero of
  its sign, and any comparison with a NaN is false.

Negation, written neg(x), flips the sign bit and is exact. Sums are taken left to right, x then y then z, with the
parentheses shown. The dispatcher computes the ray constant once per pair:

- a = (dx·dx + dy·dy) + dz·dz

A tile computes, for each of its primitives, with c the center, r the radius and n the normal:

- f = o - c, componentwise (fx = ox - cx and so on).

Sphere:

1. p = (fx·dx + fy·dy) + fz·dz, and b = neg(p)
2. s = b / a
3. l = f + s·d, componentwise (lx = fx + s·dx and so on)
4. rr = r·r, ll = (lx·lx + ly·ly) + lz·lz, delta = rr - ll; the sphere is missed if delta < 0
5. ad = a·delta, sq = sqrt(ad)
6. q = b + sq if the sign bit of b is 0, else q = b - sq
7. bs = b·s, cnear = bs - delta
8. t1 = cnear / q, t2 = q / a

That is twelve multiplies, thirteen additions, three divides and one square root. cnear equals f·f - r·r, so t1 and
t2 are the two roots without cancellation. The hit is the smaller of t1 and t2 that counts, t1 if both count and
are equal.

Disk:

1. g = neg(f), componentwise
2. num = (gx·nx + gy·ny) + gz·nz, den = (dx·nx + dy·ny) + dz·nz
3. t = num / den
4. p = f + t·d, componentwise
5. pp = (px·px + py·py) + pz·pz, dist = sqrt(pp)
6. the disk is inside when dist <= r

That is twelve multiplies, twelve additions, one divide and one square root.

A root t counts when t_min < t and t <= t_max. A disk hits when its t counts and it is inside. A NaN anywhere
reaches t or the tests above, whose comparisons are then false, so the primitive misses. Kind 0 (none) and kind 3
never hit. A tile's own result is the nearer hit of its two primitives (a hit beats a miss, and the lower index wins
a tie); the hit chain keeps the nearer of a tile's own result and the east one, the tile's own on a tie, since its
indexes are lower.

Throughput and sizing
---------------------

A pair costs a tile 24 multiplies, up to 26 additions and up to eight divides or square roots (two spheres). With
``LANES`` multipliers and ``ADDERS`` adders a tile can start a pair every max(9, ceil(24 / LANES)) cycles. The adders
are sized on their own, at least ceil(26 / interval): two at one lane and three at two. At three lanes three adders
would leave one spare slot a pair, and no reservation table shared by both kinds fits in it (the tile schedule
section gives the argument), so the tile has four. The nine-beat stream binds at three lanes.

======  =========  ======  =====================  =================================
LANES   Interval   Adders  Add slots per pair     Rows x pairs per 1,000 cycles
======  =========  ======  =====================  =================================
1       24         2       48                     4 x 41.7
2       12         3       36                     4 x 83.3
3       9          4       36                     4 x 111.1
======  =========  ======  =====================  =================================

The ray constant a = d·d needs three multiplies per pair. Four rows at a nine-cycle interval need 12 multiplies in
nine cycles, so the dispatcher has a ray-setup pipeline of three multipliers and two adders that takes one ray a
cycle, shared by the four rows.

The planned size is 16 tiles of about 18,000 cells and a control column of about 42,000, 330,000 placed cells in
all. ``LANES`` is the sizing parameter: the first synthesis at two lanes counted 25,692 cells a tile, and one lane
19,414, so ``LANES`` is 1, which comes nearest to the plan (about 353,000 cells in all). A row then finishes a pair
every 24 cycles. The counts and the choice are recorded with the runs.

.. include:: schedule.rst

.. include:: control.rst

.. include:: registers.rst

Clocking
--------

``clk`` enters at the northeast corner of the array, where the cluster's clock spine lands. The top-level tree runs
in the channels only: a trunk from the corner to the center of the tile array, an H-tree through the channels to
each tile's clock pin in the middle of its north edge, and a matched branch west to the control column. The tile's
own tree is the same in all sixteen copies, so the top delays the tile pins by whole buffer stages at the centre
until the tiles' registers are clocked with the column's on the mean. A tile's registers are taken at its pin
arrival plus the mean of the shortest and longest paths of its tree, as its timing view gives them; flat timing of
the routed array agrees with that within 2 ps. Three stages brought the two means within 3 ps at FF and 7 ps at SS
up to release 1.2; the gated tile of release 1.3 clocks most of its registers through a gate, and five stages were
needed (``runs/array_margins.rst``). Release 1.4 chains the column's flops gate by gate, which clocks the column's
registers 5 to 8 ps earlier, and four stages bring the tiles within 5.5 ps (SS) and 4.0 ps (FF) of the column's
mean (``runs/grade_1333.rst``).

``clk_div`` stands beside ``cfg_regs`` at the north end of the column on a tap of its own, taken early by the delay of
the divider register, the test mux and the AXI4-Lite tree (about 120 to 175 ps at SS), so that the AXI4-Lite
registers are clocked within the block's skew of the core registers.

=====================================  ==========
Target                                 Limit
=====================================  ==========
Insertion delay, core registers and    650 ps
SRAM clock pins
Insertion delay, clk_axi registers     765 ps
Skew inside a tile                     60 ps
Skew over the block                    120 ps
=====================================  ==========

As built (commit 692d501, release 1.1; flow's final clock report, and the own check ``clock_tree`` with the tiles'
trees read flat):

=====================================  ===============  ===============
Figure                                 SS               FF
=====================================  ===============  ===============
Insertion, core registers, flat        511.0 ps         342.9 ps
Insertion, clk_axi registers, flat     515.0 ps         328.1 ps
Mean arrival, column registers         483.5 ps         319.9 ps
Mean arrival, tiles' registers         488.0 ps         321.7 ps
Skew inside a tile                     29.5 ps          20.6 ps
Skew over the block, flat              39.5 ps          37.3 ps
=====================================  ===============  ===============

The grid as built: M8 and M9 straps 2.0 um wide at a 6 um pitch over the whole die (1.8 um up to release 1.2),
M5 straps over the SRAMs three times as dense as in the core and M7 straps over them twice as dense, joined to M8
(release 1.3), and the tiles' M6 straps joined from M7; the feed points stand on the M9 straps under 16 um pads on
a 50 um grid.

Hold between tiles. A tile's inputs come from a neighbor's registered outputs, and the tile judges their hold from
a minimum input delay at its own mean arrival. The tile constraints give every input a hold budget of 10 ps (a
minimum input delay of -10 ps) for what the array adds on top of the tile's own analysis:

- the skew between tile clock pins, 2.9 ps at FF and 4.3 ps at SS on the routed array of release 1.1 (0.9 and
  1.1 ps at release 1.0);
- the derates on the branches of the array's tree that two tiles do not share, 10% of the unshared delay. Tiles in a
  row part at the row buffer (33 ps at FF below it), tiles in a column at the centre stages (78 ps at FF), which
  gives 3.3 and 7.8 ps.

At release 1.0 the budget covered the larger case, a neighbor in the next row, with some room. On release 1.1's
tree that case adds up to 10.7 ps at FF, 0.7 ps over the budget, and we left the tile's constraints as released.
Flat timing, which times these hops with the derates and the real pin skew, shows the budget is not what holds
them: no hop between tiles is among the 20 worst hold paths into or out of a tile at FF, the last of which hold
with 44.6 and 49.7 ps, since a hop leaves a register some 70 ps after its clock edge.

In scan shift (``test_mode`` = 1) the clock is ``clk_shift`` at 100 MHz on the same port, and the AXI4-Lite domain
is muxed onto it. Scan chains stay within a partition and hold at most 500 flops each: about 14 to 16 in a tile and
30 or so in the control column, each with its own top-level port.

Hop budgets. A hop between neighbors is one register-to-register path that the output of one tile and the input
of the next share, and each tile's constraints time only its own side, both from the tile's mean clock arrival.
With an output delay D_out on one side and an input delay D_in on the other, the two tiles allow T - u - D_out and
T - u - D_in, where T is the period and u the setup uncertainty of 25 ps. Flat timing allows the whole hop T - u,
plus the difference of the two tiles' mean arrivals, less the channel's wire. With D_in + D_out = T the two sides
together take at most T - 2u, which leaves one uncertainty for the wire (one or two picoseconds over a channel of
10 um, since the outputs' 4 fF load already counts its capacitance) and the difference of neighbors' mean
arrivals (each tile's mean stood within 5.5 ps of the column's at SS on release 1.4's routed array). Up to release 1.4 every tile port had 40% in and 40% out, 120%
of a period between the two sides of a hop.

The shares follow what drives each side. An output leaves its register through a port buffer: a clock-to-output
delay, a buffer and the register's offset from the mean arrival, 120 to 300 ps on release 1.4's layout depending
on the cells that the repair chose. The hit chain's input meets the compare of t and the select into the 96 data
registers, 420 ps at SS on that layout, and the stream's input meets the engine's issue logic, 370 ps. So the hit
chain takes 30% in and 70% out, the stream 35% in and 65% out, and reset and scan stay at 40%, as they are not
hops in function (the reset comes from the column's reset pipe, and scan shifts at 100 MHz). The same shares hold
at the grade. The first tile of each row takes its stream from the dispatcher and the last passes its hit chain to
the hit return: the array times those paths with the tile's timing view, so the tile's shares move no budget at the
array's boundary, and flat timing holds every hop across the hierarchy.

Port budgets count from a register near the mean clock arrival. The array's timing sees only the column's
registers, while flat timing sees the tiles' as well, which stand later and share less of the tree with the column,
so an output launched by a column register reads up to 13 ps less hold flat than at the array. The array's layout
therefore repairs the outputs' hold in shift against 10 ps more than sign-off's constraints ask, on top of its
10 ps hold margin (``runs/array_margins.rst``).

The constraints pick that register when they are read. The layout reads them again after the tree, on estimated
wires, and from release 1.6 the array's ECO reads them once more on the extracted routed wires before it repairs,
so that its budgets hang on a register picked as sign-off picks it; sign-off picks one at each corner and the ECO
one for both, about 4 ps of arrival apart at SS. With the pick made after the tree, the flow had read the L1 ports'
paths some 10 ps above sign-off, and the array's setup stood at +25.7 ps; with the routed pick it reads +36.4 ps
(run record "The array's setup at its ports"). The ECO repairs setup to 45 ps of its own reading.

Speed grades
------------

Release 1.4 adds a 1.333 GHz grade of the same die, for the GPU that pairs the array with LPDDR5X-10667 (a quarter
of its 5.333 GHz write clock). The grade's function constraints set the core period and read the part's, so every
port budget keeps its share of the period, and the shift mode stays at 100 MHz. The corners, the 5% derate, the
clock uncertainty (25 ps setup, 8 ps hold), the insertion and skew limits, the hold-buffer and SLVT shares, the
latency and interval and the outlines are the part's.

=================================  ==========  ==========  ==========
Figure                             Share       Part        Grade
=================================  ==========  ==========  ==========
``clk_core`` period                --          833 ps      750 ps
``clk_axi`` period                 2 x core    1,666 ps    1,500 ps
``clk_shift`` period               --          10,000 ps   10,000 ps
Request and hit return ports       40%         333 ps      300 ps
L1 read ports                      50%         417 ps      375 ps
Clock phase and core reset         40%         333 ps      300 ps
AXI4-Lite ports, ``aresetn``       45% of axi  750 ps      675 ps
Tile hit chain in, out             30%, 70%    250, 583    225, 525
Tile stream in, out                35%, 65%    292, 542    262, 488
Tile reset and scan ports          40%         333 ps      300 ps
=================================  ==========  ==========  ==========

Placement gate. A level laid out for the grade must place with a setup WNS of at least -37 ps at SS with ideal
clocks (5% of the period, the share of the part's -42 ps gate), within the utilization bands, so that the area a
grade needs comes from the design and not from the band.

Release 1.3's layout misses the grade by 63.9 ps in the tile's divider, and by 33.5 ps in the column's ray setup.
Three attempts at the tile in release 1.4 missed by 41.0 to 62.8 ps and placed at 73.2 to 74.0%, over the band.
Release 1.5 acted on the causes that a study of release 1.4's tile names (run record "The 1.333 GHz grade at its
causes"): threshold voltage first, which gave nothing; the hop budgets above, which closed the hit chain's input;
port buffers that the repair may not take out; and a shorter divider rank, proven equal to the released one. With
the layout aimed at the grade the tile then meets the grade at sign-off (+10.5 ps at SS, attempt 2b there), but
every such layout places at 72.7 to 73.3%, over the band in the fixed outline. The column, laid out at the grade on
release 1.4's tile, misses by 24.9 ps on paths from the L1 read port and by 14.3 ps on one to the AXI4-Lite ports,
whose budgets are the array's boundary. The released layouts therefore stay aimed at the part, and no pipeline stage or latency
has changed.

Floorplan
---------

Tile. The tile is square and sized at 70% utilization (cell area over core area). The stream input and the chain
output stand on the west edge, the stream output and the chain input on the east edge, each east pin at the height
and on the layer of its west partner (M4 and M6), so that a row of tiles abuts across its channels with straight
wires. Clock, reset and scan pins stand on the north edge. The tile routes on M1 to M6, and its supply pins are its
M6 straps.

Array. Sixteen tiles stand in four rows of four, all R0, with channels of at most 10 um between them, so that every
tile-to-tile net is at most its channel plus 2 um. No top-level signal routes over a tile; clock, reset and scan run
in the horizontal channels. The channels and the margins round the array are placement blockages open only to clock,
repeater and tie cells. The control column, 72.36 um wide, stands at the west: the ray-store macros along the west
edge beside the request pins, with their pins facing east; each row's leaf buffer beside that row with its pins
facing the row's first tile and its dispatcher between them; ``cfg_regs`` and the AXI4-Lite ports at the north end.
The top routes on M1 to M7; M8 and M9 carry power only and are fed at points on the M9 straps that stand for the
cluster's grid.

The top's utilization is the standard-cell area in the control column over the column's placeable area (the column
less its SRAMs and their halos), 62%; the cells in channels are reported beside it. The die outlines of both levels
were derived from these utilizations at RTL freeze, and the array's again for release 1.1.

Outlines
~~~~~~~~

The floorplan hooks size both dies, and sides are whole steps of 1.08 um with a margin of 1.08 um round each core.
At RTL freeze (commit 77e49ce) the sizing took the synthesized netlist and added the scan flops' growth and an
estimate of what placement adds (port buffers, timing buffers and sizing). That estimate, 8% at the array, still
held the buffers against crosstalk that the flow later stopped adding, so the column came out at 58.9% at
placement. For release 1.1 we sized the array's column from the standard-cell area that release 1.0's placement
put into it, as the floorplan check measures it. The tile keeps its outline.

===============================  ======================  =============================  =============================
Figure                           Tile                    Array at RTL freeze            Array, release 1.1
===============================  ======================  =============================  =============================
Column cell area sized for       3,585.0 um² (tile)      8,252.9 um², estimated         7,932.1 um², placed in 1.0
  of which synthesized           3,038.6 um²             6,637.5 um²                    6,642.7 um²
  of which scan flops' growth    392.0 um²               1,004.1 um²                    1,004.1 um²
  of which placement growth      154.4 um² (4.5%)        611.3 um² (8%)                 285.3 um² (3.7%)
Target utilization               70%                     62% of the column              62% of the column
Column width                     --                      74.52 um                       72.36 um
Core                             71.28 x 71.28 um        407.16 x 333.72 um             405.00 x 333.72 um
Die                              73.44 x 73.44 um        409.32 x 335.88 um             407.16 x 335.88 um
Die area                         5,393 um²               137,482 um²                    136,757 um²
Utilization at placement         70.9%, by sign-off      58.9% (61.7% at freeze)        62.1%
Utilization after routing        74.6%, by sign-off      64.9%                          68.6%
===============================  ======================  =============================  =============================

Array figures at placement and after routing are the floorplan check's, on the layouts of release 1.0 and of
commit 692d501. Release 1.2 keeps both outlines. With its spare cells the tile stands at 71.5% at placement and
74.9% after routing, and the column at 62.7% and 69.0%, by the floorplan check on the layouts of commit c5ef384. The tiles stand at a pitch of 81.216 x 81.408 um in both outlines, and the tile array moved 2.16 um
west with the column's edge.

The array's core height is that of the tile array, 3 x 81.408 + 73.44 = 317.66 um, plus a channel of 8 um above
and below. Its width is the column, two channels and the tile array (3 x 81.216 + 73.44 = 317.09 um). For release
1.1 the column's width is the placed cell area at 62% plus the SRAMs and their 2 um halos (11,340.5 um²) over the
core height, (7,932.1 / 0.62 + 11,340.5) / 333.72 = 72.32 um, rounded to 72.36 um. Its placeable area is 12,747 um²
by the check.

Power and drop
--------------

Static IR drop is limited to 3% per rail, shared out between the levels: 1% inside a tile and 2% at the top, since
the drops add. The SRAMs count 4 mW for each ``fakeram7_64x256`` and 5 mW for each of the others. In the top's
analysis every tile instance carries its own power from the sustained workload, so the top's grid carries the
tiles' current as well as the column's; a tile with no power figure fails the analysis.

Clock gating. Registers that hold more often than they load sit behind clock gates of their own (the kit's ICG,
``rtl/clock_gate.sv``) rather than hold multiplexers, with the test enable on ``scan_en`` so that every chain shifts,
and their enables start from registers where timing allows. Release 1.3 extends this to the register groups that
release 1.2's power breakdown found clocked on every cycle (``runs/power_breakdown.rst``, ``runs/power_recovery.rst``):

- in the tile, each rank of the divider and its result register, on a valid bit that travels with each operation
  from an issue bit registered beside the operand selects (the divider takes an operation in 8 of the 24 phases
  for spheres and 4 for disks); the 288 data bits of the stream register, on the incoming beat's valid; the finish
  and own result registers, on the schedule phase that loaded them before. The multiplier is busy in every phase
  and stays free, and so do the adders, which the column's ray setup shares;
- in the column, the dispatchers' stream data registers, on a beat; the whole ray setup, on one gate open while a
  ray is in it, so that its multipliers and adders stay on one branch of the tree; the leaf directory's slot state
  on the decisions, releases, splices and invalidations that move it, its fetch entries and L1 request registers;
  the intake's free map in 16 groups and its lookup queue; the hit return's column-0 results; the status counters
  on their own events; the core-side read register on a read.

A register behind a gate keeps its last value when no load comes, and every reader takes it only with the valid or
phase that loaded it. Gated registers with a reset have the reset in their gate's enable. The tile's gated
registers are clocked later than its free ones by the gate, which the tile's timing view does not show, so the
array's tree delays the tiles' pins by whole stages at the centre (``CLOCK_TILE_STAGES``, four in release 1.4), set
by flat timing.

Vt and hold
-----------

Cells are LVT by default and SLVT on at most 28% of the cells; RVT is free. Hold buffers stay under 7% of the cell
area, at each level and over the whole block, and under 6% in the column from release 1.4.

Scan links between flops of different clock gates see the skew between the gates' branches and the derates on
them, and 43% of them took a hold buffer in release 1.3's column, against 0.3% of the links within one gate. The
column's chains therefore go through its clock gates one after another, each gate's flops nearest first. Up to
release 1.3 the column was chained in bands across its width, as the tile still is, and half of its hold area,
4,037 buffers, sat on those links (``runs/grade_1333.rst``).

The repairs choose threshold voltages by slack alone and know nothing of the 28% cap, and a tile laid out for the
1.333 GHz grade ended at 28.6% SLVT. From release 1.5 the tile's repair after the clock tree and each round of its
ECO end with a cap step: while more than 27.5% of the cells that carry logic (spares, taps, fillers and decaps
aside, as the own check ``cells`` counts them) are SLVT, the SLVT cells with the most setup slack go back to their
LVT twins one at a time, and a swap stands only where that cell keeps 10 ps of slack and the worst slack does not
fall. The tile's port buffers are LVT ``BUFx2`` cells, which the placement's repair may size up on a late path;
one that it takes out is put back before the clock tree, and all are kept from then on, since sign-off asks for a
buffer at each port.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a fault found after tape-out can be mended by changing
metal and vias alone. Spares make up about 1% of each level's standard-cell area and stand in clusters, each of the
same 14 cells on 5.83 um of row (1.575 um²):

==================  =====  ===========================================================================
Cell                Count  Use in a fix
==================  =====  ===========================================================================
INVx2               2      inversion, and the complement of a register's QN
BUFx2               1      a repeater, or a delay on a short hold path
NAND2x1, NOR2x1     2, 2   any small function, decodes and enables
AOI21x1, OAI21x1    1, 1   an and-or or or-and term in one stage, with an inverter an AO21 or OA21
AOI22x1             1      a two-input mux
XOR2x2              1      parity, compares and counter bits
AND2x2              1      the netlist's most frequent two-input gate, for a gate added in front of a flop
SDFHx1 (RVT)        1      a register bit
TIELOx1             1      holds every input of the cluster
==================  =====  ===========================================================================

The kinds follow the last netlists, in which inverters, buffers, the AO and OA families, AND and XOR are the most
frequent logic. The wide AO32 and OA332 cells that synthesis uses most do not fit one spare, so a fix builds such a
term from two or three of the simple cells, which the ECO stage maps for it. The platform bars the weak xp cells, so
the spares are x1 drives and up. The logic spares are LVT, like most of the design. The flop is the design's scan
flop in RVT, the flavor to which power recovery swaps an idle flop.

Each cluster's tie cell holds every input of its cells, the flop's clock, D, scan enable and scan input too, and
every output is left open. A fix that needs a constant 1 takes it from a spare inverter on the tie net. The flop is thus no sink of the clock tree and draws no clock power, and it stays
outside the scan chains. A fix that uses it moves its clock pin onto the nearest leaf net of its domain's tree and
its D onto the new logic. It then stays out of the chains with its scan enable tied low, so its bit is not shifted,
which the fix's record lists as lost coverage. A fix that must keep full coverage can stitch the flop into the chain
that passes nearest, between two of that chain's flops, and must then renew the chain record.

Placement. The spares go in after global placement, at designed places, and are legalized with the rest. The tile
has a regular 5 x 5 grid of clusters over its core, each at the centre of its 14.256 um square, which puts every
cell within 10.08 um of a cluster's centre. In the control column each unit gets clusters in proportion to its cells,
1% of the level's standard-cell area in all. A cell belongs to the unit whose registers or SRAMs it reaches through
the fewest nets. A unit's clusters stand at the centres of a k-means split of its cells as placed, each moved onto
the nearest of the unit's own cells, so that it lands on a row that holds the unit's logic:

==========================  =========  ========
Unit                        Cells      Clusters
==========================  =========  ========
Ray store and ray lists     6,493      8
Request intake              2,262      3
Leaf directory and buffers  10,776     14
Dispatchers                 12,203     16
Hit return                  6,852      9
``cfg_regs``                1,609      2
==========================  =========  ========

Cell counts are those at global placement, where the hook sized the spares at 1.00% of 8,170 um² of cells. 26
cells that reach no unit (reset pipeline, divider) get no clusters of their own.

The means leave the farthest cells out, and a fix takes the nearest cluster of any unit. With the tile's hop
budgets of release 1.5 the column placed its dispatchers' registers nearer the tiles, and the farthest logic cell
stood 24 to 25.5 um from a cluster, over the bound. From release 1.5 each unit's split ends with rounds that move every
centre to the middle of its cells' bounding box, keeping the round with the unit's shortest longest reach, and the
hook then looks at the column as a whole: while the farthest logic cell stands more than ``SPARE_REACH_UM`` (19 um, 3 um under the
bound, for the cells that placement moves or the repair adds after the hook) from every cluster, the cluster
nearest it moves towards it until it stands at that reach, as long as the column's longest reach falls (60 moves at
most).

The cells east of the column are not served. At the routed array 1,855 logic cells stand in the channels between
tiles (port and repair buffers, the inverters and tie cells at the tiles' edges, the clock trunk), a median 170 um
and at most 335 um from the nearest cluster, and a route back to the column must follow the 8 um channels. The
tiles' own spares lie inside the hardened tile and cannot serve the top. A fix in the channels is therefore made in
the column logic that drives those cells, or it is not metal-only.

Logic spares, the tie cells and their nets are dont_touch, so that repair neither uses nor removes them. The flop is
left free, since the tree builder must be free to read every flop. The floorplan check measures the farthest distance
from a logic cell to the centre of its nearest cluster and bounds it at 12 um in the tile and 22 um in the column:

===============================  ====================  ====================
Figure                           Tile                  Control column
===============================  ====================  ====================
Clusters                         25                    52
Spare cells                      350                   728
Area, share of the cells         39.4 um², 1.08%       81.9 um², 0.97%
Farthest logic cell              10.28 um              20.38 um
Bound                            12 um                 22 um
===============================  ====================  ====================

The figures are the floorplan check's on the placements of release 1.2, whose shares are of the placed
standard-cell area, spares included; release 1.3 keeps the same rule, counts and mix.

Eight of the dispatchers' clusters and one of the ray store's stand inside the ray setup's logic, since the
k-means split of the dispatchers' cells includes it. Release 1.2's placement missed the clock there by 52.1 ps, but
the clusters were not the cause: the placement repair had stopped on a clock gate's enable that placement cannot
mend, and taking clusters out, near the ray setup or far from it, moved the result by tens of picoseconds either
way. With the repair going on to every end within reach the placement meets the clock with or without those
clusters (``runs/array_margins.rst``), so they stay where the split puts them and are not moved beside the ray
setup's cone; in release 1.3's placement six clusters again stand among its registers (20 or more within 4 um). The column's farthest cell stands at its
northeast corner, served by a hit-return cluster. A placement with the cluster nearest that cell taken out fails the
check (CI step ``spare_fault``), at 15.68 um in the tile and 28.33 um in the column.
