The 1.333 GHz grade at its causes (release 1.5)
================================================

Release 1.4 signed off the 1.2 GHz part and missed the grade on the same layout: the tile by -63.9 ps, the array by
-61.0 ps. This record first takes release 1.4's routed tile apart at the grade, then makes one attempt at each
cause that the study names, judged at placement against the grade's gate (-37 ps, plan "Speed grades") with
utilization in the tile's band (70 +/- 2%).

Study of release 1.4's tile at the grade
----------------------------------------

Inputs: the routed tile of the release run of commit 0fdfc7f (its netlist written from the final database, the
open extractor's SPEF), the slow Liberty of the three threshold voltages and the grade's function constraints.
``scripts/path_makeup.tcl`` writes the points of every failing setup path, one per endpoint, and
``scripts/path_makeup.py`` adds up, for the worst 100 endpoints of each group, the delay from the start register's
output to the endpoint in logic cells of each threshold voltage, in the repair's buffers (``rebuffer``, ``split``,
``wire``), in hold and port buffers, and in wires. The breakdown leaves out the start register's clock-to-output
delay and the setup time.

===================  =====  =========  ======  =====  =====  =====  ========  =====  =====  =====
Group                Ends   Worst      Delay   SLVT   LVT    RVT    Repair    Hold   Port   Wires
                            (ps)       (ps)                          buffers
===================  =====  =========  ======  =====  =====  =====  ========  =====  =====  =====
``u_div``            508    -64.5      669.2   73.7%  22.9%  2.5%   0.1%      0.0%   0.0%   0.7%
``g_finish``         72     -58.5      626.1   63.1%  27.7%  0.4%   7.0%      0.1%   0.0%   1.6%
``g_mul``            74     -46.7      604.7   47.9%  44.0%  1.7%   5.1%      0.0%   0.0%   1.3%
``g_add``            86     -45.9      611.4   65.0%  28.7%  3.2%   1.8%      0.0%   0.0%   1.2%
From an input        37     -32.9      412.2   89.0%  0.2%   0.1%   4.7%      0.0%   5.0%   1.0%
===================  =====  =========  ======  =====  =====  =====  ========  =====  =====  =====

The failing cones are logic, not wire: wires take 0.7 to 1.6% of the delay. The divider's cones already run 74%
of their delay in SLVT cells.

The same script then gives every cell on the 777 failing paths its SLVT twin in place, with the extracted wires
kept: 1,850 cells change, none lacks a twin of the same footprint, the worst slack goes from -64.5 to -37.2 ps and
the TNS from -21.98 to -4.29 ns, and SLVT reaches 27.8% of the tile's cells. Threshold voltage alone therefore
stops 37 ps short of the grade with the cap all but used: the footprints are not what limits it, and the cap is
reached before the divider closes.

Why the repair left the cones where they were:

- The released layout aims at the part. At 833 ps every one of these paths met, so no repair had a reason to
  move them, and the repair's last pass sizes all cells together for slack and area, which hands SLVT back on paths
  that meet.
- Aimed at the grade (release 1.4's first attempt, and attempt 1 below), the repair works from the worst end and
  stops once that end gains no more. Its worst end was the hit chain's input path from ``chain_in_valid``, and the
  repair ended with "further steps gained less than they cost" while the divider still failed.
- No setting held it back: the repair's threshold-voltage moves are on, and the order of its moves is its own (the
  sequence option ignores order), which attempt 1 tries directly.

The hit chain's input path, ``chain_in_valid`` to ``u_chain.data_q[30]`` at -32.9 ps: 300 ps of input delay
from the mean clock arrival, the port and its buffer (25 ps, a ``BUFx6f``), a buffer for the valid's fan-out of 17
(21 ps), thirteen cells of the compare of t (266 ps), the select and its fan-out to the data registers (an
``OR2x6`` driving six loads and an ``INVx6`` driving eleven, then the data mux, 84 ps), and 24 ps of setup into a
register clocked 13 ps before the mean arrival. Its 420 ps fill the 425 ps that a 40% input budget leaves at the
grade, while its neighbor's output side, a register and a port buffer, met with 131 to 260 ps to spare.

Attempts at the tile
--------------------

Each attempt ran on a scratch clone of the commit named, at 8 threads, with the layout aimed at the grade
(``TARGET_SDC=constraints/isect_tile.func_g1333.sdc``) unless the row says otherwise. Placement figures are the
flow's (ideal clocks), utilization is the floorplan check's on the placed DEF, and sign-off figures are sign-off's
``slack`` and ``electrical`` checks at the grade (``signoff/isect_tile_g1333.toml``, each with its own ``--out``).

=========================================  =========  =========  =========  =========  =========  =========
Figure                                     1: Vt      2: hop     2: hop,    2b: port   2c: part   3: divider
                                           first      budgets    part aim   buffers,   synthesis  estimate
                                                                            cap
=========================================  =========  =========  =========  =========  =========  =========
Synthesized cells (um²)                    3,104      3,107      3,033      3,107      3,033      3,094
Placement WNS (ps)                         -43.4      +2.4       +32.4 (1)  +9.8       -2.8       +10.9
Utilization at placement (band 70 +/- 2)   73.2%      73.2%      71.9%      73.3%      72.4%      72.7%
Setup at SS, grade, sign-off (ps)          not run    +3.2       -63.1      +10.5      -6.8 (2)   +2.5 (2)
Hold at FF, sign-off (ps)                  not run    +8.1       +6.2       +7.1       +6.8 (2)   +7.2 (2)
SLVT cells after routing                   n/r        29.2% (3)  20.1%      28.6%      28.1%      27.0% (3)
=========================================  =========  =========  =========  =========  =========  =========

(1) At the part's period, to which that layout was aimed. (2) The flow's figure after the ECO; sign-off was not run
on that layout. (3) The flow's final report; the other SLVT figures are the own check ``cells``.

1. Threshold voltage first (cause: the repair sized cells up on the failing cones before it moved them to SLVT).
   Expected: up to the +27 ps that the study's all-SLVT swap gained on the worst path. The placement's and the
   tree's repairs first ran a pass with threshold-voltage moves only (``repair_timing -setup -sequence vt_swap``).
   Measured: that pass swapped 8,867 cells, and the full repair after it resized 11,190 again by threshold voltage,
   ending at 17.8% SLVT and -43.4 ps, 2.7 ps worse than release 1.4's first attempt without it (-40.7 ps); with the
   hop budgets of attempt 2 the pass ended worse than it began (-76.8 to -81.8 ps) and the repair took it back as a
   whole. The repair's own order is not what limited the cones, and the pass was dropped.
2. Hop budgets (cause: the hit chain's input had 60% of the period for 420 ps of logic while its neighbor's output
   side met with 131 to 260 ps to spare). Expected: +75 ps on the chain's input at the grade (40% to 30% input
   delay). Measured: the chain's input path met at the grade, and the placement aimed at the grade went from -40.7
   to +2.4 ps. The routed layout met setup at the grade at sign-off (+3.2 ps) but failed sign-off's electrical
   check: setup repair had taken out the input buffer of ``stream_in_data[259]``. Aimed at the part, the same
   constraints place at 71.9% and sign off the part at +19.9 ps, and miss the grade by 63.1 ps in the adders and
   the divider. Kept, at both grades (plan, "Hop budgets").
2b. Port buffers and the SLVT cap (cause: the repair's removal of a port buffer, and 28.6% SLVT cells after routing
    at the grade). Port buffers are LVT ``BUFx2`` cells, any that setup repair takes out at placement is put back,
    and all are kept from then on; the repairs after the tree and in the ECO hand SLVT cells with slack back to LVT
    above 27.5%. Measured on the layout of this column: electrical passes, setup at the grade +10.5 ps, and the cap
    step, run on the routed database, put 276 cells back to LVT (27.50%) with the worst slack unchanged. Kept.
2c. Synthesis aimed at the part and the layout at the grade (cause: synthesis at the grade adds 74 um² of cells).
    Expected: about 0.9 points of utilization. Measured: 72.4%, still over the band, and the repair's SLVT went to
    28.1% while setup fell to -6.8 ps. Not kept.
3. The divider's ranks (cause: each two-digit rank runs the first digit's selection, subtrahend and carry-save
   adder, and then the second digit's nine-bit estimate and compare, about 20 cells). The rank now forms the
   second digit's estimate from the first digit's subtrahend and the remainder words before their carry-save adder,
   and folds each limit into a carry-save step of its own. Its register-by-register equivalence with the released
   RTL passed, and the binary32 unit bench passed its 216,873 divide and square-root vectors. Expected, from the
   divider alone synthesized at 600 ps without wires: the rank's worst path from -73.1 to -30.9 ps, 42 ps, for
   29 um² more. Measured at the tile: synthesis at the grade needs 13 um² less, every divider rank met at placement,
   and the placement still stood at 72.7%, over the band. A selection of the second digit for each possible first
   digit in parallel was faster still (+30.9 ps on the same bench) but took 162 um² more, some 3.5 points of the
   tile's utilization, and was not built into the tile. Not kept: no RTL change is in this release, and latency
   and the schedule are unchanged.
4. The adders, the finish stage and the multiplier met at the grade in the layouts of attempts 2 and 2b, so no
   attempt at them was made.

What limits the tile at the grade is area: every layout that meets the grade's timing places at 72.7 to 73.3%, 0.7
to 1.3 points (36 to 66 um²) over the band, and the band holds in the fixed outline. The part's layout therefore
stays aimed at the part.

The array at the grade
----------------------

The array was laid out once at the grade (``TARGET_SDC=constraints/isect_array.func_g1333.sdc``) on a scratch clone
of commit 35cc158, with release 1.4's routed tile and the column's gate-by-gate scan order. It placed at +0.3 ps
with ideal clocks and 7.2% SLVT cells, and after routing sign-off's ``slack`` at the grade read -24.9 ps on 6 of
34,406 endpoints and -14.3 ps on one output, with hold at +9.8 ps:

- ``l1_rsp_valid`` to the enable of ``u_leaf_dir.u_beat_gate`` (-24.9 ps), and five more ends behind the L1 read
  port's valid. The input budget is the L1 fill's 50%, and the clock gate's own clock pin stands some 206 ps before
  the mean arrival, at the top of the branch it gates.
- ``aresetn`` to ``axi_arready`` (-14.3 ps), through the input and output port buffers, with 10% of the AXI4-Lite
  period between the two budgets.

Every group that failed on release 1.4's layout at the grade (the ray setup's squarer at -61.0 ps, the ray lists
into the dispatcher, the leaf directory's register paths, the event counters, the hit return) met once the layout
aimed at the grade, without a pipeline stage. Both misses sit on the array's boundary, whose budgets do not move;
closing them needs the beat gate clocked from lower in the tree or its enable registered (a cycle on the L1 fill),
and port buffers that the placement's repair may size, which this release did not try. The tiles' minimum period
at the grade (0.815 ns on release 1.4's tile) failed in the same run, as the tile's layout stays aimed at the part.

The column's scan order
-----------------------

Release 1.4's gate-by-gate chains took the column's hold buffers from 6.93% to 3.18% of its cell area, while the
part's array setup fell from +35.0 to +22.0 ps and the estimated scan wiring rose from 26.1 to 50.7 mm. The trace
ran on scratch clones of commit 35cc158 with release 1.4's tile, at 8 threads.

- Placement does not move the registers. The stitch runs after global placement, and only the repair and
  legalization follow it: the registers of every unit stood at the same place after global placement under both
  orders, moved 0.42 to 0.68 um on average to the placed layout (``u_ray_store`` 1.1 to 1.3 um) under both, and no
  unit's centroid moved more than 0.3 um. The hypothesis of release 1.4's record is wrong.
- The setup went in the repair after the clock tree. The flow read +21.9 ps at placement under the gate-by-gate
  order (+16.9 ps banded), +5.2 ps after the tree (+7.5), -0.8 ps at global route (+1.7) and +18.4 ps on the
  extracted wires (+32.9). Only the gate-by-gate run's repair after the tree reached the ray setup: one move in its
  last round took ``u_square_y`` to -39.1 ps, and 14,720 resizes brought it back to +16.8 ps. In every other order
  tried the repair's worst point lay on the AXI4-Lite ports. The column's skew at SS was 48.6 ps under the
  gate-by-gate order against 33.1 to 41.6 ps under the others. How the order steers that repair was not isolated.
- The wire. Each gate's flops were visited nearest first while one gate spreads over the column's height (903
  flops under ``u_setup_gate``, 651 ungated), so links within a gate averaged 2.66 um against 1.57 um banded, 233
  links ran over 20 um (10.2 mm in all, 16.9 mm in ``u_hit_return`` alone), and the chains, cut from one long
  sequence, ended far from their ports (11.3 mm).

Release 1.5 cuts the column into 32 bands of equal count again (430 to 431 flops), one a chain, each running up
the west half of its band and back down the east half so that it starts and ends at its port on the south edge,
and then reorders each chain by two-opt and or-opt moves where a link to another clock gate costs its length plus 3
um (``SCAN_GATE_CHANGE``). Measured on the placement that the stitch sees, that cost trades wire against links
between gates as follows: 0 um gives 25.7 mm and 8,132 such links, 2 um 27.4 mm and 4,515, 3 um 28.5 mm and 3,979,
5 um 29.3 mm and 3,782, 30 um 31.6 mm and 3,668.

=====================================  =============  ============  ============  ============  =============
Order                                  Release 1.4    Banded (1)    Cost 5 um     Cost 2 um     Cost 3 um
=====================================  =============  ============  ============  ============  =============
Placement WNS, flow                    +21.9 ps       +16.9 ps      +18.0 ps      +18.0 ps      +27.4 ps
Scan wiring, at the stitch / placed    49.7 / 50.7    26.0 / 28.8   29.3 / 31.8   27.5 / 29.8   28.5 / 30.9
                                       mm             mm            mm            mm            mm
Links between clock gates              569            7,815         3,782         4,412         3,966
Column hold buffers, own check         3.18%          6.95% (2)     4.81%         4.76%         4.73%
Setup at SS, sign-off                  +22.0 ps       not run       +39.7 ps      +29.1 ps      +39.3 ps
Hold at FF, function / shift           +10.1 / +10.1  not run       +9.4 / +9.4   +8.4 / +9.1   +10.0 / +10.0
=====================================  =============  ============  ============  ============  =============

(1) Release 1.3's stitch rebuilt with the current flow. (2) The flow's final report.

The cost of 3 um is kept. Its wiring is 2.5 mm over the banded order's, its hold buffers stay under the column's 6%,
and on the same tile it passed ``make checks`` (flat setup +18.5 ps, flat hold +7.6 ps in both modes, every chain
shifted). The cost of 2 um reads +29.1 ps, limited by ``aresetn`` to ``axi_arready``; the three orders differ in
the repair after the tree more than in their wire, so a setup figure of a few picoseconds either way is not a
property of the order.

On the tile of this release the cost of 3 um failed the floorplan check: its placement put a logic cell 25.48 um
from the nearest spare cluster, over the column's bound of 22 um, and the released gate-by-gate order on the same
tile did too (24.24 um). The tile's new stream budget makes the column's side of the stream into the first tiles
shorter (the tile's setup arc on ``stream_in`` grew by 35.9 ps at SS), and placement drew the dispatchers' output
registers to the column's east edge. The spare hook now moves clusters towards the farthest logic cell of the
column (plan, "Spare cells"): 60 moves took the farthest cell at the stitch from 26.4 to 19.2 um, and the
floorplan check passed at 20.60 um. On that placement sign-off read setup +25.7 ps at SS, under this release's
+30 ps, on ``l1_req_ready`` into ``u_leaf_dir.copy_fetched`` and on ``l1_rsp_valid`` into the leaf directory's
counters. The flow's own reading of the routed wires puts those paths over 35 ps (its worst, +27.9 ps, is
``axi_arready``), so the ECO never works on them: an ECO repair to a 35 ps margin, tried once, changed 9 cells and
moved nothing, and was not kept. Why the flow and sign-off read those port paths at least 9 ps apart was not found. Flat timing of the
same layouts (the own check's netlists and parasitics, one session at SS) reads that path at +6.5 ps, the worst
of the whole block: ``copy_fetched`` is clocked 86 ps before the input's reference, so the path carries three hold
buffers, 125 ps of its 264 ps from the port, two of them in front of the port buffer.

The release's layouts
---------------------

Both levels stay aimed at the part. Recorded by ``make record`` on a clean clone of commit 8f53521, whose final
DEFs equal the working build's byte for byte (own checks from ``make checks`` on that build):

=========================================  ======================  ======================  ==================
Figure                                     Release 1.4             Release 1.5             Bound
=========================================  ======================  ======================  ==================
Tile setup at SS / hold at FF, part        +17.6 / +7.6 ps         +19.2 / +6.4 ps         +10 / +5 ps
Tile setup at SS, grade                    -63.9 ps                -63.8 ps                0
Array setup at SS, grade                   -61.0 ps                -50.6 ps                0
Tile power, part                           8.19 mW                 8.37 mW                 9.01 mW
Tile SLVT, own check                       20.3%                   19.3%                   28%
Array setup at SS / hold at FF, part       +22.0 / +10.1 ps        +25.7 / +9.9 ps         +30 / +5 ps
Array power, part                          199.0 mW                198.7 mW                218.7 mW
Array drop, VDD / VSS                      1.47 / 1.67%            1.49 / 1.54%            1.9%
Flat setup at SS                           +18.4 ps                +6.5 ps                 +5 ps
Flat hold at FF, function / shift          +7.6 / +7.6 ps          +6.8 / +4.6 ps          +5 ps
Column hold buffers, own check             3.18%                   5.01%                   6%
Column SLVT, own check                     10.0%                   13.8%                   28%
Skew over the block at SS, flat            49.9 ps                 70.7 ps                 120 ps
=========================================  ======================  ======================  ==================

The array's setup stays 4.3 ps under this release's +30 ps, on the L1 ports' paths into the leaf directory
above, and flat hold in shift 0.4 ps under +5 ps, on ``aresetn`` to ``axi_wready``, a path from port to port whose
hold the layout repairs against its own shift constraints, 10 ps beyond sign-off's (design review I3). At the grade the released array misses
by 50.6 ps on 49 ends, the worst from the dispatcher's stream register into ``stream_in`` of the first tile of a
row: the tile's stream budget gives its input side 65% of the period, which leaves the column's side of that hop
less than release 1.4's 60%. Flat setup fell with the array's port paths: the flat session counts their budgets from a reference among all registers, the tiles' later ones
included.
