Intersection array: integration
===============================

The intersection array ``isect_array`` is a hardened block of 407.16 x 335.88 um that stands once in each shader
cluster, 32 on the chip. Its control column, with the seven SRAMs, fills the west of the block and sixteen copies
of the hardened tile ``isect_tile`` stand in four rows of four to the east. Every port, register and handshake is
specified in the interface document. This note gives what the cluster's floorplan, clock tree, grid, constraints
and test program need from the routed block, and what we did not check.

Views
-----

``make handoff`` writes the views of both levels from their routed databases into ``build/handoff/isect_array/``
and ``build/handoff/isect_tile/``, and fails when an input is missing or comes from another layout than the final
database. A generated ``NOTES.txt`` beside the views names their sources and gives the checksum of every file.

=======================================  =========================================================================
File                                     Content
=======================================  =========================================================================
``isect_array.gds``                      merged GDS, the flow's final GDS with the tile's merged in
``isect_array.lef``                      abstract: outline, pins, supply straps and the layers closed over it
``isect_array_CORNER.lib``               timing views at the slow (SS), typical (TT) and fast (FF) corners, in
                                         function mode, each written in a tool run of its own
``isect_array.v``                        final netlist without physical cells
``isect_array_physical.v``               final netlist with physical cells and the supply pins of every cell
``isect_array.spef``                     parasitics of the final layout
``isect_array.MODE.sdc``                 constraints of function and shift mode, read on the routed layout and
                                         written out resolved
``isect_array.pins.txt``                 every pin by edge, layer and position, from the abstract
``isect_array.scan_chains.txt``          the column's scan chains in shift order
``flat_MODE_CORNER.rpt``                 flat timing across the hierarchy, both modes at SS and FF
=======================================  =========================================================================

Physical cells are the tap, fill and decap cells, which hold no logic and connect to the supplies only. Tie cells
drive constants and stand in both netlists. ASAP7 has one set of extraction rules, so the one SPEF serves all three
corners, which differ in their cell libraries only (SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF at 0.77 V
and 0 C). The array's SPEF comes from OpenROAD's extraction, the one that sign-off runs, and the tile's from the
router's.

The tile's folder holds the same views. Flat timing of the cluster reads the tile's netlist and SPEF under each of
the sixteen instances, ``u_tile_r0c0`` to ``u_tile_r3c3`` (row 0 is the north row and column 0 the west one), as
the project's own check ``flat_timing`` does.

The timing views are written from the function constraints with propagated clocks and no driving cell on the
inputs, so that no driver is counted into the arcs. The constraints in the SDC files keep the driving cell. Both
SDC files were read with all three corners loaded, so one file serves every corner, and neither needs the sign-off
command's SDC procedures any longer.

Outline, layers and keep-outs
-----------------------------

The outline is 407.16 x 335.88 um (136,757 um²), and every position below holds for the block placed R0. The
block's cells keep a margin of 1.08 um inside the outline.

=====================  =========================================================================================
Layer                  Use in the array
=====================  =========================================================================================
M1 to M7               signal routing (M1 inside cells only), and the core grid on M1, M2, M5, M6 and M7
M4, M6                 pins on the west edge, alternating
M5                     pins on the north and south edges
M8, M9                 supply only, over the whole outline, with the supply pins on M9
=====================  =========================================================================================

The abstract closes every layer from M1 to M9 over the whole outline, so the cluster routes no wire across the
array and reaches each pin from outside the edge. Each pin is a shape on the outline, 0.024 um wide on M4 and M5
and 0.032 um on M6, reaching 0.07 to 0.084 um into the block. There are no pins on the east edge.

The supply pins are vertical M9 straps, 68 of VSS and 67 of VDD, 1.8 um wide on a 6 um pitch and the full height
of the block. The first VSS strap is centred at x = 2.08 um and the first VDD strap at 5.08 um, so the rails
alternate every 3 um. The cluster's grid lands on them at the feed points of the section "Power".

Pins
----

The table sums up the pin list by interface. The list itself, one line a pin, is written beside the views by
``flow/common/handoff_pins.py`` from the abstract. A span runs along the edge from the south end of the west edge
and from the west end of the north and south edges, in um, between the centres of the first and last pins.

====================  =====  ======  ======  ==================  =========================================
Interface             Pins   Edge    Layer   Span (um)           Ports
====================  =====  ======  ======  ==================  =========================================
Request and L1        571    west    M4, M6  1.308 to 276.540    ``req_data``, ``req_valid``,
                                                                 ``l1_req_leaf``, ``l1_req_ready``,
                                                                 ``l1_rsp_valid``, ``l1_rsp_data``
Hit return            97     west    M4, M6  277.068 to 330.540  ``hit_ready``, ``hit_data``
Gated handshakes      4      west    M4, M6  331.308 to 334.288  ``req_ready``, ``hit_valid``,
                                                                 ``l1_req_valid``, ``l1_rsp_ready``
Core reset, phase     2      north   M5      1.404 to 2.076      ``rst_n``, ``clk_div_phase``
AXI4-Lite             107    north   M5      2.748 to 73.116     ``aresetn``, ``axi_*``; ``aresetn`` mid-span
                                                                 among the five outputs it gates
Clock                 1      north   M5      402.204             ``clk``
Column scan, modes    66     south   M5      1.644 to 72.876     ``scan_in`` and ``scan_out`` 256 to 287,
                                                                 ``scan_en``, ``test_mode``
Tile scan             512    south   M5      81.516 to 398.028   ``scan_in`` and ``scan_out`` 0 to 255
====================  =====  ======  ======  ==================  =========================================

The request and the L1 response share the band along the ray store, with their valids and readies in its middle
(y = 138.444 to 139.404 um). The readies and valids that the core reset gates stand at the north end of the west
edge, next to ``rst_n`` at the northwest corner. Each tile's scan pins stand below its own column of tiles, every
``scan_in`` beside its ``scan_out``, over 73 um from x = 81.516 um for column 0, 162.732 for column 1, 243.948 for
column 2 and 325.164 for column 3.

Clock
-----

``clk`` enters at the northeast corner, 4.96 um from the east edge, where the cluster's clock spine lands. It
carries ``clk_core`` (833 ps) in function and ``clk_shift`` (10 ns) in scan shift. The array's own tree runs from
that pin along the channels to the tiles' clock pins and to the column, so the cluster balances the array's clock
pin as one sink with the insertion of the timing view.

==========================================  ========  ========  ======  ========================================
Insertion delay from ``clk``                SS        FF        Limit   Run
==========================================  ========  ========  ======  ========================================
Core registers and SRAM clock pins          503.7 ps  338.5 ps  650 ps  flow's final report, commit 692d501
``clk_axi`` registers                       509.6 ps  324.8 ps  765 ps  flow's final report, commit 692d501
Tile registers (pin and tile tree)          490.5 ps  323.3 ps  650 ps  flow's final report, commit 692d501
Latest core register, tile trees flat       511.0 ps  342.9 ps  650 ps  own check ``clock_tree``, commit 692d501
Latest ``clk_axi`` register, flat           515.0 ps  328.1 ps  765 ps  own check ``clock_tree``, commit 692d501
Skew over the block                         41.9 ps   37.1 ps   120 ps  flow's final report, commit 692d501
Skew over the block, tile trees flat        39.5 ps   37.3 ps   120 ps  own check ``clock_tree``, commit 692d501
==========================================  ========  ========  ======  ========================================

All figures are from the routed array of commit 692d501, the flow's report
(``build/isect_array/orfs/reports/asap7/isect_array/base/6_final_clock.txt``) and the own check's logs
(``build/checks/final/clock_slow.log`` and ``clock_fast.log``). The timing views give the clock pin's tree delay to
the registers, at the smallest input slew, as 327.4 to 506.9 ps at SS, 260.6 to 394.4 ps at TT and 223.9 to
338.9 ps at FF (estimates, see the section "Open items and estimates"). The hold checks of the slow view, at the
smallest slews, ask the array's inputs to hold their data up to 0.47 ns after the edge at the ``clk`` pin, which
the cluster meets by clocking that pin early by the insertion.

``clk_axi`` is ``clk`` divided by two inside the array, and the cluster's 600 MHz clock is the AXI4-Lite master's.
``clk_div_phase`` is 1 in the core cycle before each rising edge of the cluster's 600 MHz clock, so that ``clk_axi``
rises at the same core edges as that clock, as the interface document's section "Clocks" defines. The divider has
no reset and follows ``clk_div_phase`` from the first core edge, and neither reset stops ``clk_axi``. The divider
takes an early tap of the array's tree (146 ps ahead of the core registers' mean arrival at SS), so that
``clk_axi`` reaches its registers with the core's, and it samples ``clk_div_phase`` that much earlier. The timing
views count that tap into the setup time of ``clk_div_phase``.

The timing views have only ``clk`` as a clock, so the arcs of the AXI4-Lite ports are related to it. The array's
AXI4-Lite registers launch and sample only at the core edges where ``clk_axi`` rises, so the cluster's constraints
give every path between them and the cluster through these ports a setup multicycle of 2 and a hold multicycle of 1
on ``clk``. In scan shift the AXI4-Lite registers are clocked by ``clk`` directly.

Resets and port budgets
-----------------------

Both resets are active low and synchronous to their own clocks. The interface document's section "Resets" gives the
full rules.

===========  ===========  ======================  ==========================================================
Reset        Clock        Least length            Alone
===========  ===========  ======================  ==========================================================
``rst_n``    ``clk``      4 core cycles (3.3 ns)  Empties the ray store, leaf directory, dispatchers, tiles
                                                  and hit queues and clears the counters. ``req_ready``,
                                                  ``l1_req_valid``, ``l1_rsp_ready`` and ``hit_valid`` are
                                                  low from the edge after the first that samples it low
                                                  until at most 8 edges after the first that samples it
                                                  high. Traversal and the L1 are reset with it. The
                                                  AXI4-Lite slave keeps answering.
``aresetn``  ``clk_axi``  2 ``clk_axi`` cycles    Returns CTRL to its reset value and holds every AXI4-Lite
                          (3.3 ns)                valid and ready low from the first ``clk_axi`` edge that
                                                  samples it low until the first that samples it high.
                                                  Traffic in the array goes on and finishes.
===========  ===========  ======================  ==========================================================

Every port delay is a share of the period, measured from the mean clock arrival at the array's own registers of
that clock. An input must arrive at the pin within its share after that edge, and an output is due its share
before the next one, so the cluster's side of each path has the share and the array the rest. Minimum delays are 0.

====================  ===========  =====  ========  ======================================================
Interface             Clock        Share  Budget    Ports
====================  ===========  =====  ========  ======================================================
Request, hit return   clk_core     40%    333.2 ps  ``req_valid``, ``req_data``, ``hit_ready`` in,
                                                    ``req_ready``, ``hit_valid``, ``hit_data`` out
L1                    clk_core     50%    416.5 ps  ``l1_req_ready``, ``l1_rsp_valid``, ``l1_rsp_data`` in,
                                                    ``l1_req_valid``, ``l1_req_leaf``, ``l1_rsp_ready`` out
Core reset, phase     clk_core     40%    333.2 ps  ``rst_n``, ``clk_div_phase``
AXI4-Lite             clk_axi      45%    749.7 ps  ``aresetn`` and ``axi_*`` in, ``axi_*`` out
Scan in function      clk_core     40%    333.2 ps  ``scan_in``, ``scan_out``, hold only
Scan shift            clk_shift    40%    4,000 ps  every port
====================  ===========  =====  ========  ======================================================

The constraints drive every input by a ``BUFx2_ASAP7_75t_L`` and load every output with 4 fF. Clock uncertainty
is 25 ps for setup and 8 ps for hold, and derates are 0.95 early and 1.05 late, 0.90 and 1.10 on the SRAMs.
``aresetn`` reaches ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` through one
gate each, so those paths run from port to port in the 10% of the ``clk_axi`` period that the two budgets leave.

Test
----

The mode pins are static. ``test_mode`` is 1 in scan shift and 0 in function, and ``scan_en`` is 1 in shift and 0
in function. ``scan_en`` is also the test enable of the clock gates. In shift ``clk`` runs at 100 MHz
(``clk_shift``, 10 ns), and the AXI4-Lite domain takes it through the test mux. Shift may be entered from any state.
The state is lost, and function resumes after both resets, as at power-up.

The array has 288 scan chains, each with its own ``scan_in`` and ``scan_out`` pin.

==========================  ======  ====================  =================  =============================
Chains                      Count   Ports                 Flops a chain      Record
==========================  ======  ====================  =================  =============================
Tile t = 4 x row + column   16      16t to 16t + 15       336 to 337         ``isect_tile.scan_chains.txt``
Control column              32      256 to 287            430 to 431         ``isect_array.scan_chains.txt``
==========================  ======  ====================  =================  =============================

The records list each chain's flops in shift order, from its ``scan_in`` to its ``scan_out``, and a tile's chain c
is the array's chain 16t + c. A load takes 431 shift cycles, 4.31 us. ASAP7's scan flop has only an inverting
output, so a chain inverts where its path inverts an odd number of times. The own check ``scan_shift`` traces every
chain in the routed netlists and writes the parity into its bench. At commit 692d501 chain 15 of each tile and 14
of the column's 32 chains invert. In function ``scan_in`` is a static input, and its setup paths are false.

Power
-----

The array's grid is fed only at the points where the cluster's grid lands on the M9 straps. These are pads 16 um
wide on a 50 um grid for each rail, with VSS offset from VDD by half a pitch. Each pad feeds the straps of its rail
that pass under it, two or three. The points are written by the grid hook and stand in the generated
``signoff/isect_array.power.toml``.

=========  =================================  =====================  ======  ======
Rail       Pad centres (um)                   Rows x pads            Pads    Points
=========  =================================  =====================  ======  ======
VDD        x = 25 to 375, y = 25 to 325       7 x 8                  56      147
VSS        x = 50 to 400, y = 50 to 300       6 x 8                  48      132
=========  =================================  =====================  ======  ======

The east column of VSS pads (x = 400 um) reaches 0.84 um past the east edge of the narrower outline of release
1.1. Its feed points stand on the straps inside the edge, and the pads are the cluster's.

The sustained workload is the bench run ``test=workload,seed=1`` for the array and ``test=spheres,seed=5`` for a
tile, whose pairs stream at the full rate in every column. Sign-off's power figure at TT and 0.7 V gives the
current, which flows in on VDD and out on VSS alike.

==========================================  ==============  ==============  ========================================
Figure                                      Tile            Array           Run
==========================================  ==============  ==============  ========================================
Power, sustained workload                   8.37 mW         198.7 mW        ``power``, record run of release 1.6
Current on each rail                        12.0 mA         283.8 mA        same, at 0.7 V
Average current a pad, VDD / VSS            --              5.1 / 5.9 mA    same
Drop limit                                  1%              2%              plan, "Power and drop"
Drop, VDD / VSS                             0.40 / 0.32%    1.49 / 1.54%    ``ir``, record run of release 1.6
==========================================  ==============  ==============  ========================================

The array's figure takes in every tile at the tile's own sign-off figure, the SRAMs at their Liberty power and the
4 or 5 mW each that the plan assumes, and the column's own cells. In release 1.4's record run these came to
131.0 mW, 54.7 mW and 13.3 mW (13.2 mW in release 1.3). Release 1.2 drew 11.19 mW a tile and 253.0 mW at the array (counting each tile
at release 1.1's 11.35 mW), with drops of 0.38 / 0.36% and 1.45 / 1.98%; release 1.3's clock gating took the
tile to 8.19 mW and the column's own cells from 16.7 to 13.2 mW (``runs/power_recovery.rst``), and its grid
widened the M8 and M9 straps and added M7 straps over the SRAMs, where the VSS current crosses the column from the
nearest bumps at x = 44 um.

The shares add up to 3% per rail. The tile's 1% is measured from its own M6 supply pins, and the array's 2% from
the feed points to every cell and tile pin, with each feed point held at exactly 0.7 V and 0 V. The cluster's grid
must therefore hold the feed points at the nominal supply while it carries 284 mA per rail into them, and whatever
it loses before them comes on top of the array's 3%. The analysis is static, and no transient current was
computed.

Speed grade
-----------

The same GDS is also offered at 1.333 GHz, the grade for LPDDR5X-10667, but release 1.5 does not sign it off: the
layouts stay aimed at the 1.2 GHz part, and at the grade they miss setup at SS in the tile's divider and adders.
Layouts aimed at the grade met it at the tile but placed over the tile's utilization band, and the array's missed
only on two paths at its boundary (run record "The 1.333 GHz grade at its causes"). A cluster that bins the die at
the grade needs a later
release. The grade's constraints stand beside the part's so that the cluster can time the block at both speeds:

=======================================  =========================================================================
File                                     Content
=======================================  =========================================================================
``isect_array.func_g1333.sdc``           function at 750 ps on ``clk_core`` and 1,500 ps on ``clk_axi``, every port
                                         budget the same share of the grade's period as at the part
``isect_array.shift_g1333.sdc``          scan shift, 10 ns, the same as the part's
``isect_tile.func_g1333.sdc``,           the same for the tile
``isect_tile.shift_g1333.sdc``
=======================================  =========================================================================

At the grade the cluster's AXI4-Lite clock is 667 MHz, half the core clock, and ``clk_div_phase`` marks its edges
as at the part. The timing views, LEF, pins, netlists and SPEF are the part's, since the layout is one. Insertion
and skew do not depend on the period and are the part's figures above.

==========================================  ==============  ==============  ========================================
Figure at 1.333 GHz                         Tile            Array           Run
==========================================  ==============  ==============  ========================================
Setup WNS at SS                             -63.8 ps        -31.7 ps        ``slack``, grade record run
Tiles' clock pins, minimum period           0.814 ns        --              same, the tile's view
Hold WNS at FF, function and shift          +6.4 ps         +9.6 ps         same
Flat setup WNS at SS / hold at FF           --              -64.2 / +7.2    own check ``flat_timing`` at the grade
Power, sustained workload                   9.30 mW         220.7 mW        ``power``, grade record run
Drop, VDD / VSS                             0.45 / 0.35%    1.66 / 1.71%    ``ir``, grade record run
==========================================  ==============  ==============  ========================================

The grade record run is release 1.6's ``make record`` on a clone of commit 2b64a45 (the tile's figures are release
1.5's, whose layout it keeps), and flat timing at the grade the step ``flat_timing_g1333`` of the release run.

The grade's power runs the part's workloads with the bench's clock at 750 ps and each tile at its own grade
figure. From release 1.5 the grade has locked limits of its own, the part's with the grade's periods and the SRAMs
at 4.45 mW (64x256) and 5.56 mW (the others), the specification's 4 and 5 mW scaled to the clock, so the array's
power and drop at the grade count the SRAMs at their grade figures.

The tile's ports toward its neighbors carry budgets of their own from release 1.5 (plan, "Hop budgets"): the hit
chain 30% in and 70% out, the stream 35% in and 65% out. They are the tile's and move no budget at the array's
ports; the first tile of each row meets the dispatcher and the last the hit return through the tile's timing
view.

Spare cells and metal-only fixes
--------------------------------

Both levels carry spare cells in their base layers for fixes made in metal alone: 25 clusters in each tile on a
5 x 5 grid and 52 in the control column beside its units, 6,328 cells and 712 um² over the whole block. A cluster
holds two INVx2, a BUFx2, two NAND2x1, two NOR2x1, an AOI21x1, an OAI21x1, an AOI22x1, an XOR2x2, an AND2x2, one scan
flop (SDFHx1, RVT) and the TIELOx1 that holds all their inputs. Every output is open. The plan's section "Spare
cells" gives the pattern and the farthest distance from a logic cell to a cluster (10.28 um in the tile, 20.38 um
in the column, at placement).

A fix is made from the changed RTL by the flow's metal-only ECO stage (``make metal-eco LEVEL=... ECO_NETLIST=...
ECO_DIR=...``). The changed design is synthesized as usual. The stage simulates the routed netlist and the new one
from the same random values at every register, input port and macro output, and takes as targets the register
inputs, clock-gate enables, macro inputs and output ports that differ. Where a target's change is a product of up
to three routed nets (the new function is the old one cleared, set or inverted by it), the patch stands at the
target's pin; otherwise it is the new netlist's cone down to nets that equal routed ones. Synthesis maps the patch
onto the spare kinds, and each gate takes the nearest free spare of its kind within 40 um of the pins it joins.
The patched netlist is simulated again and must equal the new one everywhere. The stage then moves the spares'
inputs off their tie nets, joins the new nets, routes again only the nets whose pins changed, and writes the
database, DEF, SPEF (from the extractor that sign-off runs) and GDS. It stops with a message that names the kind,
the target and the nearest such spare when no spare within reach serves, and it also stops on a change that needs
a new register or macro or a constant 1.

A fix may change:

- wires and vias on every routing layer (M1 to M7 at the array, M1 to M6 in a tile), including those of
  neighbouring nets that the router moves;
- which net each pin of a spare is on, and which net each pin of a changed register, macro or port is on.

It must not add, remove, move or resize a cell, touch fill or taps, or change a pin, the outline or the supply
grid. The fixed layout is judged by sign-off against the released one with the base layers, pins and outline held
(``[frozen]``), together with its equivalence to the changed RTL, routing, timing and DRC. The stage does not yet
map new registers onto the spare flops; such a fix clocks a spare flop from the nearest leaf net of its domain by
hand, and the flop stays out of the scan chains, so its bit is not shifted. Once a tile is fixed its timing views
change with its wires, and the array is timed again with them.

Release 1.2 was tried once so, in a scratch copy that was not released: the ID register's revision character from
"ISA1" to "ISA2". The stage used four spares in two clusters beside ``cfg_regs``, routed ten nets again and left
M6 and M7 unchanged, and sign-off passed the patched copy with its base layers, pins and outline frozen
(``runs/eco_trial.rst``).

Open items and estimates
------------------------

- The kit has no GDS of the SRAMs (``fakeram_256x128``, ``fakeram7_256x32``, ``fakeram7_64x256``), so they are empty
  cells in the merged GDS. DRC and LVS of the GDS do not see inside them.
- The SRAMs have a typical timing view only, read at every corner with twice the derate of the other cells. Every
  timing figure of the array, its timing views and its flat timing reports is an estimate for that reason, and the
  views say so in their library comment.
- The SRAMs' power is their Liberty figure and an assumed 4 or 5 mW, so the array's power and drop are estimates.
- The timing views cover function mode only. Shift is timed from the shift constraints with the netlist and SPEF.
- The timing views leave out path exceptions that use ``-through`` or ``-to``, so the arcs to ``scan_out`` stand in
  them although function mode declares those setup paths false. The cluster's constraints must do the same.
- The array's DRC deck takes most of an hour and runs only in the whole sign-off run of ``make signoff``.
