The array's setup at its ports (release 1.6)
=============================================

Release 1.5 signed off the part with the array's setup at SS at +25.7 ps, under that release's +30 ps, on
``l1_req_ready`` into ``u_leaf_dir.copy_fetched``, and flat hold in shift at FF at +4.6 ps, under +5 ps, on
``aresetn`` to ``axi_wready``. This record finds the cause of each, and gives the change and its trials. The layout
of both trials starts from commit 8f53521 (release 1.5's layouts), laid out again from synthesis at 8 threads; the
tile is release 1.5's.

Why the flow read the L1 ports better than sign-off
---------------------------------------------------

The port budgets count from the mean clock arrival of the registers: when the constraints are read,
``at_mean_arrival`` picks the register clock pin nearest the mean at every corner loaded, and each port delay hangs
on that pin (``-reference_pin``). The flow reads the constraints again after the clock tree, on wires estimated from
placement, and writes the pick into ``5_1_grt.sdc``, which global routing, detailed routing and the ECO kept. Sign-off
extracts the routed layout first and reads the constraints in one session for each corner, so it picks for each
corner on the extracted wires. On release 1.5's array the two picks were:

==================  ======================================================================  ======================
Reading             Reference pin of ``clk_core``                                           Chosen
==================  ======================================================================  ======================
Flow, ECO           ``u_ray_lists.g_next[46].next_word[3]$_DFF_P_/CLK``                     after the tree, SS and
                                                                                            FF at once, estimated
Sign-off, SS        ``u_hit_return.g_row[3].g_entry[13].result_word[12]$_DFF_P_/CLK``,      routed wires, SS alone
                    513.4 ps
==================  ======================================================================  ======================

The flow's ECO therefore read the L1 ports' paths some 10 ps above sign-off's figure, at 35 ps or more, so its
repair, aimed at 15 ps, left them alone, and an ECO aimed at 35 ps changed nothing either. Sign-off's path at SS
(release 1.5's record run)::

    input external delay      0.4165   0.9299   (reference arrival 0.5134)
    l1_req_ready (in)                  0.9620
    hold20266/Y  BUFx2 R      0.0426   1.0046
    hold20267/Y  BUFx4 R      0.0343   1.0389
    port_input7959/Y          0.0268   1.0657
    remap10532, remap10533, _45869_, _67169_           1.1522
    hold20545/Y  BUFx2 R      0.0419   1.1941
    copy_fetched/CLK          1.2793   (446.3 ps after the edge, 67 ps ahead of the reference)
    slack                     0.0257

Three hold buffers (119 ps) stand on it, placed by hold repair against the flow's reference.

The change
----------

- ``ECO_ROUTED_CONSTRAINTS`` (array only): the ECO makes its modes and scenes, extracts the routed layout with the
  open extractor that sign-off runs, and only then reads the array's own function and shift constraints, so that the
  pick is made on the routed wires; it reads the extraction once more after them, since a load that the constraints
  set is timed wrongly until then. The ECO writes ``5_route.sdc`` with that pick, which the final report reads.
  The flow then picked ``u_req_intake.request[195]$_DFF_P_/CLK``, still one pin for SS and FF at once where sign-off
  picks one at each corner; at SS its arrival stands about 4 ps off sign-off's pick (design review L3).
- ``ECO_SETUP_SLACK_MARGIN`` (array only): the ECO repairs setup to a margin of its own, 45 ps in the released
  layout; the repair after the tree keeps 15 ps.

The tile sets neither, so its layout is release 1.5's.

Trials
------

Each trial ran ``make eco final`` at the array, then ``signoff run signoff/isect_array.toml --only slack,electrical``
with its own ``--out``, and the own check ``flat_timing`` (trial 2's in ``make checks`` on its build, whose final DEFs equal the record
run's below). Times in ps; setup at SS, hold at FF.

===============================================  ==========================  ==========================  ==========================
Figure                                           Release 1.5 (record)        Trial 1: routed             Trial 2: routed
                                                                             constraints, 35 ps          constraints, 45 ps
===============================================  ==========================  ==========================  ==========================
Flow's ECO before repair, setup / hold           +27.9 / -13.0               +27.8 / -6.2                +27.8 / -6.2
Endpoints under the ECO's setup margin           none under 15               5 under 35                  8 under 45
Cells changed, nets routed again (round 1)       n/r                         2,078 / 838                 2,089 / 865
Sign-off setup, function, SS                     +25.7 (``l1_req_ready``)    +37.1 (``aresetn`` to       +36.4 (``aresetn`` to
                                                                             ``axi_arready``)            ``axi_arready``)
Sign-off, ``l1_req_ready`` to ``copy_fetched``   +25.7                       +37.4                       +43.2
Sign-off hold, function, FF                      +9.9                        +7.7 (``req_data[106]``)    +9.9
Sign-off hold, shift, FF                         +9.9                        +9.5                        +9.6
Sign-off output hold, shift, FF                  +45.7 (``axi_wready``)      +45.7 (``axi_wready``)      +46.1 (``axi_rvalid``)
Flat setup, SS (router's timer)                  +6.5                        +17.6                       +18.8
Flat hold, function, FF (router's timer)         +6.8                        +6.8                        +7.2
Flat hold, shift, FF, router's / OpenSTA         +4.6 / n/r                  +4.6 / n/r                  n/r / +7.6
===============================================  ==========================  ==========================  ==========================

The routed constraints alone took the L1 ports' paths over +30 ps. The ECO's margin acted on other paths: the
endpoints under it in the flow's reading were all AXI4-Lite outputs from ``aresetn``, from port to port on the
divided clock, which the router's timer reads about 9 ps below sign-off (below), and against 35 ps the margin of
45 ps cost 0.7 ps of sign-off setup (design review L2). Trial 2 is kept: it holds the array's setup over +30 ps on
every path, and its function hold at FF (+9.9 ps) is trial 1's +7.7 ps with 2.2 ps more, a difference whose cause was not
traced. Both trials' worst setup is now that AXI4-Lite path from
``aresetn`` to ``axi_arready``, at +37.1 and +36.4 ps.

Flat hold in shift
------------------

The flat shift figure did not move in trial 1 (+4.6 ps on ``aresetn`` to ``axi_wready``), while sign-off read that
path at +45.7 ps in the array's shift mode at FF. The path goes from an input to an output, and both port delays
hang on one reference pin. In the router's timer, on trial 1's netlists, parasitics and constraints, the launch took
that pin's early arrival (307.2 ps) and the capture its late one (348.4 ps), with 0.0 ps of reconvergence credit;
OpenSTA, the timer that sign-off runs, took one arrival for both ends (312.5 ps) and read +45.7 ps, sign-off's
figure. The flow's own reading of such paths in the ECO (``shift_fast`` hold -4.9 ps against the layout's 10 ps of
extra output hold, in both trials) is the router's too, and they start its second round on every build, as
release 1.3 found (run record "Release 1.3: the array's setup margin, the tiles' clock balance and the drop"). The own check ``flat_timing`` now runs in OpenSTA (Tools, section
"Flat timing"), a session taking some 3.5 minutes and 7 GB against half a minute in the router's timer; on trial 2's
layout it reads hold in shift at FF +7.6 ps.

The record run
--------------

Trial 2's settings are those of commit bc1b51d; the review later corrected their comments only. ``make record`` ran on a
clone of commit 2b64a45, whose layouts the flow had built in the same clone at commit bc1b51d at 8 threads; the
commits between them change views, the picture and the flat check, and no input of the layout. The array's final
DEF equals trial 2's byte for byte, and the tile's equals release 1.5's. The record took 86 minutes::

    SIGNOFF PASS isect_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF OPEN isect_tile_g1333 (not signed off): 27 passed; open: slack; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS isect_array: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF OPEN isect_array_g1333 (not signed off): 28 passed; open: slack, levels; not applicable: frozen, antenna, faults, record

The array's part read, from its ``slack`` report::

    output_setup/func/SS  0.036446 ns, aresetn to axi_arready
    setup/func/SS         0.043214 ns, l1_req_ready to u_leaf_dir.copy_fetched$_SDFF_PP0_/D
    hold/func/FF          0.009928 ns, u_hit_return.g_result[2].column_result[30]$_DFF_P_/QN to u_dispatcher.g_stream[0].data[247]$_DFF_P_/SI
    hold/shift/FF         0.009556 ns, req_data[106] to u_req_intake.request[106]$_DFF_P_/D
    output_hold/shift/FF  0.046053 ns, aresetn to axi_rvalid

with 198.7 mW and a drop of 1.49% VDD and 1.54% VSS, as in release 1.5. At the grade the array read -31.7 ps of
setup at SS on 38 endpoints, the worst from ``u_ray_store.u_ray_high.read_data[4]`` into the ray setup's squarer
``u_square_y.sum_q[8]`` (release 1.5: -50.6 ps on 49, from the dispatcher into the first tiles' stream), and the
tiles' minimum period is the tile's, 0.814 ns; 220.7 mW and 1.66% and 1.71%. The tile's figures are release 1.5's.

The own checks ran with ``make checks`` on trial 2's build at commit 8bc671b, whose final DEFs equal the record
run's: 7 of 7 passed, flat setup +18.8 ps at SS, flat hold at FF +7.2 ps in function and +7.6 ps in shift, insertion
536.4 ps on ``clk_core`` and 514.1 ps on ``clk_axi`` at SS, skew over the block 70.5 ps at SS and 49.4 ps at FF, the
column's hold buffers 4.69% of its cell area and its SLVT cells 13.88%. The ECO trial (``make eco-trial
ECO_TRIAL_CHECKS="frozen equiv"``, commit b608bd5, on the same build) mapped its change onto three spares of cluster
c46 again, kept the nets on M2 to M5, and passed ``frozen`` and ``equiv``; its stage stopped for want of a spare at a
reach of 2 um, as it must.

``make check-faults`` on the same build (commit ede2ee2, with the heavy clock leaf as the shift fault) caught every
planted fault but two: the heavy clock leaf of the clock tree check, which leaves the skew inside a tile at 48.7 ps
on release 1.5's tile, under 60 ps, and that same leaf as a fault of flat timing's shift sessions, which stayed at
+7.6 ps (the target counted it caught, since function failed). The second is replaced by the tile's SPEF with that leaf left out (commit b608bd5), which OpenSTA's shift
sessions fail with 16 read nets without parasitics, at SS and at FF, run on its own; the first stays in, a listed
miss.
