Release 1.3: the array's setup margin, the tiles' clock balance and the drop
============================================================================

Release 1.2 signed off the array with setup +1.6 ps at SS, placement at -52.1 ps (TNS -443 ps) against the plan's
gate of -42 ps, flat timing +0.9 ps and a VSS drop of 1.98%. This record gives the causes found and the changes
that release 1.3 makes for them. Figures of the release itself are in the README and ``runs/signoff.csv``.

Placement: the repair stopped, the spare clusters did not cost the margin
-------------------------------------------------------------------------

Release 1.2's placement missed in 26 ends, all in the ray setup (``u_square_x/y/z`` into ``product_q`` and
``sum_q``, ``u_sum_xy`` and ``u_sum_xyz`` into ``aligned_q`` and ``leading_zeros_q``). The worst path is 23
full-adder stages, 728 ps of logic and 33 ps of wire in the 833 ps period. Eight of the dispatchers' clusters
(c27 to c31, c34, c36, c37) and the ray store's c06 stand inside that logic, each with more than 100 ray-setup
cells within 4 um.

The clusters did not push the path's cells about: between global placement and the placed layout the cells on the
worst paths moved 0.3 to 0.6 um on average and 2.7 um at most, cells near a cluster no more than others. Spare
clusters were taken out of release 1.2's own global placement and the rest of placement was run again
(``make place LEVEL=isect_array NUM_CORES=4`` on scratch copies of the release's database):

=============================================  ======================  ===============================
Taken out of release 1.2's global placement    Placement WNS / TNS     With the repair going on
=============================================  ======================  ===============================
nothing (release 1.2 again)                    -52.1 / -443 ps         +10.8 / 0 ps
all 52 clusters                                -78.9 / -4,658 ps       +10.7 / 0 ps
the 16 dispatcher clusters                     -20.6 / -982 ps         n/r
the 10 clusters inside ray setup               -39.7 / -266 ps         +8.8 / 0 ps
five clusters far from ray setup               -41.5 / -410 ps         n/r
=============================================  ======================  ===============================

The result moved by tens of picoseconds whichever clusters went, near the ray setup or far from it. The placement
repair works from the single worst end it sees, which was the enable of the request gate's ICG
(``u_req_intake.u_request_gate``), timed against the clock tree still to come: it went from -88.7 to -66.6 ps
there, which placement cannot mend (plain timing reads it at +246.7 ps), and then stopped with 29 ends failing. With
the repair going on to every end within reach (the array's placement hook, ``tools/layout_options.tcl``), each
case above met +8.8 to +10.8 ps with TNS 0, and where the clusters stand no longer mattered. The setting is kept in
the database, so the later stages' repairs go on too; turning it off after placement left placement at +10.8 ps
but sign-off at +3.9 ps setup and +3.4 ps hold, so it stays on.

The dispatchers' clusters therefore stay where the k-means split of their unit puts them, inside the ray setup,
and the requirement that they stand beside its cone is not met. The measurements give no timing reason to move
them, and the ray setup's registers span 38 by 113 um of the column, so clusters only at its edges would leave its
middle close to the column's 22 um bound. The rule that places the clusters, their counts, mix and tie-off are
release 1.2's.

A scratch trial with release 1.2's tile and column and the repair going on (4 threads) gave:

==================================  ===============  ===============
Figure                              Release 1.2      Trial
==================================  ===============  ===============
Placement setup WNS / TNS at SS     -52.1 / -443 ps  +10.8 / 0 ps
Column utilization at placement     62.7%            62.6%
Sign-off setup at SS                +1.6 ps          +11.6 ps
Sign-off hold at FF, func / shift   +6.8 / +8.2 ps   +9.2 / +9.2 ps
Flat timing setup at SS             +0.9 ps          +7.6 ps
==================================  ===============  ===============

These are not the release's figures: the release also gates clocks in the tile and the column, which moved the
ray setup onto a gated branch of its own.

The tiles' registers against the column's
------------------------------------------

The array delays the tiles' clock pins by whole stages at the centre until the tiles' registers are clocked with
the column's on the mean. The stage count follows from flat timing, since each tile's timing view gives one latency
for all its registers. With the gated tile of release 1.3 most of a tile's registers are clocked through a gate,
and flat timing of the first routed array (three stages, commit f391c05, 8 threads) read these mean arrivals:

=======  =================  ==================  ======================
Corner   Tiles' registers   Column registers    Tiles ahead by
=======  =================  ==================  ======================
SS       461.8 ps           486.9 ps            25.1 ps
FF       302.2 ps           321.4 ps            19.2 ps
=======  =================  ==================  ======================

Port budgets count from the register whose clock arrives nearest the mean of all registers, and in flat timing the
tiles' 86,160 registers outweigh the column's 13,731. That layout thus failed the own check of flat timing on the
column's ports, which sign-off, reading the tiles as views, did not see: setup -14.9 ps at SS on
``u_leaf_dir.request_leaf[23]`` to ``l1_req_leaf[23]``, hold -2.8 ps at FF on ``req_data[146]`` into
``u_req_intake.request`` and -3.3 ps in shift on ``scan_in[282]``. A fourth stage left the tiles' registers 9.8 ps (SS) and 8.9 ps (FF) ahead, and flat setup at
-0.5 ps on that output and flat hold at +4.9 ps. The array now has five stages (``CLOCK_TILE_STAGES``), and in the
clean build of commit c548635 the tiles' registers stand 12.7 ps (SS) and 7.1 ps (FF) behind the column's, with a
skew over the block of 51.5 ps at SS and 37.4 ps at FF (own check ``clock_tree``). One stage is thus about 22 ps at
SS and 16 ps at FF, and neither four nor five stages bring the means within 5 ps at both corners.

Flat timing of that build reads setup +18.5 ps at SS and hold +7.6 ps at FF in function, but +1.9 ps at FF in
shift, on the AXI4-Lite outputs: ``u_cfg_regs.write_ready`` to ``axi_wready`` +1.9 ps, ``write_response`` to
``axi_bvalid`` +5.2 ps. On the layouts of commit e865fb3 (``make checks``) the same figures are +18.5, +7.6 and
+1.6 ps. In shift the AXI4-Lite registers run on the shift clock, whose port budgets count, in flat
timing, from a register near the mean of all 99,891 registers, which the late tiles pull past the column's own
mean. Sign-off, which reads the tiles as views and takes the mean over the column's registers, and the flow did not
see these paths under 5 ps, so nothing repaired them.

The outputs' hold in shift
--------------------------

We did not move the tiles' stage count again, since neither four nor five stages bring the means within 5 ps at
both corners. The ECO now repairs shift-mode hold with its own copy of sign-off's shift constraints
(``constraints/isect_array.flow_shift.sdc``), in which every output's external hold is 10 ps longer, so that the
register paths to the outputs get the margin that flat timing takes from them. Sign-off's constraints are
unchanged.

In the review's replay (below), flat timing read 12.9 ps less than the array on ``u_cfg_regs.write_ready`` to
``axi_wready``: 5.6 ps because its
reference arrives later (the mean of all registers is 326.3 ps at FF against the column's 320.1 ps), and 7.3 ps of
reconvergence credit that it loses, since its reference is a tile register that shares less of the tree with the
column's. The 10 ps cover most of that, and the ECO's own hold margin of 10 ps stands on top. Paths from an input
to an output, such as ``aresetn`` through the AND of ``axi_wready``, hang both port delays on one reference and read
flat as they do at the array. The layout's shift figures for the outputs read 10 ps lower than sign-off's, and
those paths, which repair leaves at -3.4 ps in that reading, start the ECO's second round on every build.

A first version also put LVT BUFx2 cells in front of the kept port buffers of outputs that repair left under the
margin. A review of the change replayed the ECO with and without them: they mended only the ``aresetn`` paths,
which flat timing does not move, and took the array's setup at SS from +35.0 to +28.1 ps on ``axi_rvalid``, so
they were taken out again (design review, I1 to I7). On the rebuilt layouts (commit 8325e15, 8 threads; the tile's
DEF is unchanged):

==============================================  ======================  ======================
Figure                                          Commit e865fb3          Release 1.3
==============================================  ======================  ======================
Flat hold at FF, shift                          +1.6 ps (axi_wready)    +7.2 ps (axi_wready)
Flat hold at FF, shift, write_ready path        +1.6 ps                 +17.0 ps
Flat hold at FF, function                       +7.6 ps                 +7.6 ps
Flat setup at SS                                +18.5 ps                +18.5 ps
Column hold buffers                             6.92%                   6.93%
==============================================  ======================  ======================

The flat figures come from the own check ``flat_timing`` and one report of the flat shift session at FF. The
record run gives the release's sign-off figures (``runs/release.rst``).

The ECO's rounds and its setup margin
-------------------------------------

On the four-stage layout sign-off read hold +4.9 ps in shift at FF on a scan path between two gated branches,
``u_dispatcher.g_staging[1].staged[195]`` to the SI pin of ``g_leaf_buffer[1].u_leaf_buffer.u_ram.read_data[195]``,
where the flow's ECO had reported shift hold repaired to +10.0 ps. The same path read +16.1 ps before the ECO and
4.9 ps after it: the register's clock-to-output fell from 49.6 to 41.5 ps once the ECO's repairs and routing had
taken load off its output net, and the ECO judges its repairs on estimated wires for the nets that it changes. The
ECO now runs a second round on the extracted result of the first where some scene's hold is under 8 ps
(``ECO_ROUNDS``, ``ECO_HOLD_FLOOR``).

On the five-stage layout the ECO's hold repair took setup in the ray setup from +7.7 to +2.4 ps in the flow's
reading, and sign-off read +8.0 ps on ``u_ray_store.u_ray_low.read_data[105]`` into the ray setup. Setup is now
repaired to a margin of 15 ps (``SETUP_SLACK_MARGIN``), which the floorplan's and the tree's repairs read as well as
the ECO's. In the clean build the ECO's first round left shift hold at +6.6 ps at FF in its reading, and a second
round could not raise it.

The drop
--------

VSS has no bump west of x = 44 um, where the column's SRAMs stand, while VDD has bumps at x = 17, 23 and 29 um, so
the SRAMs' ground current crosses the column on M8. Release 1.2's label SRAM, at the west edge, had the block's
largest drop. The grid now has M8 and M9 straps 2.0 um wide at 1.0 um spacing (1.8 and 1.2 before; the deck's
widest at its least spacing), on the same centre lines, so the feed points are those of release 1.2, and over each
SRAM an M7 strap every 5.4 um joined to M8. On release 1.2's array and power (253.0 mW) sign-off's ``ir`` then read
1.70% at most (1.98% before), with global routing clean and the DRC deck passing on a scratch layout.

On the first routed array of release 1.3 (198.5 mW) sign-off's ``ir`` read 1.58% on VDD and 1.86% on VSS. The worst
VSS point is a leaf buffer of the column's clock tree at (27.1, 133.4) um, west of the SRAMs' VSS bumps; the worst
VDD point a centre stage of the tiles' trunk at (240.7, 212.5) um.

The tile's views on sign-off's extraction
-----------------------------------------

The array and flat timing read the tile's Liberty views, which release 1.2 characterised on the router's own
extraction of the tile, while sign-off times both levels on the open extractor. The tile now reads its routed wires
the array's way (``ROUTED_EXTRACTION = open``), in its ECO, its final report and so its views, each view still
written in a session of its own from constraints without a driving cell. On release 1.2's RTL (4-thread layouts)
the tile's routing came out identical up to the ECO, which changed 371 cells instead of 378; the flow's final
report read setup +11.9 ps and hold +6.1 ps (+10.3 and +7.1 before) and the tile's sign-off +17.0 and +6.1 ps
(+17.2 and +7.0). The views' arcs that the array reads, worst over the bits, at a clock slew of 40 ps, a load of
5 fF and an input slew of 20 ps, in ps:

=========================================  ========  ========  ========  ========
Arc (setup at slow, hold at fast)          Slow 1.2  Slow new  Fast 1.2  Fast new
=========================================  ========  ========  ========  ========
stream_out_data, clock to output           493.4     479.9     167.5     166.0
stream_out_first                           420.7     412.0     207.6     203.7
stream_out_valid                           306.6     305.4     162.9     162.4
chain_out_data                             403.5     402.5     182.8     181.3
chain_out_valid                            310.3     307.8     165.0     164.0
stream_in_data, setup / hold               261.1     257.9     73.1      74.7
stream_in_first                            249.9     247.9     53.4      57.6
stream_in_valid                            245.2     242.0     57.1      56.1
chain_in_data                              289.6     290.3     56.3      56.4
chain_in_valid                             289.3     290.1     54.9      57.1
=========================================  ========  ========  ========  ========

Views written from release 1.2's tile layout with only the SPEF swapped move these arcs by 0 to 3.3 ps, except the
stream outputs' data and first clock to output at SS, which fall by 8.9 to 13.5 ps. The rest comes from the ECO's
other repairs, which move single data inputs by up to 30 ps either way; those need at most 66 ps of setup against a
worst of 290 ps, and the hold that a tile input needs at FF rose by up to 4.1 ps (``stream_in_first``).
