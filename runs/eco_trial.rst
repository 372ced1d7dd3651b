Metal-only ECO trial: ID register to "ISA2"
===========================================

We changed the revision character of the ID register in ``cfg_regs`` from 0x49534131 ("ISA1") to 0x49534132
("ISA2") and mapped the change onto the spare cells of release 1.2's routed array, with no cell added, removed or
moved. The trial ran in a scratch copy that was not released (``make eco-trial`` on commit f31851b, build folder
``build/eco_trial``), from a copy of the routed array whose final DEF equals the record run's byte for byte.
Release 1.2 reads "ISA1".

The stage
---------

``make metal-eco LEVEL=... ECO_NETLIST=... ECO_DIR=...`` takes the level's routed database and the synthesized
netlist of the changed RTL:

- ``scripts/eco_patch.py`` reads the routed DEF and the new netlist with the cell functions of the SS Liberty
  files, and simulates both on the same 65,536 random patterns at every cut point (registers by name, input ports,
  macro outputs) with ``scan_en`` and ``test_mode`` at 0. The targets are the registers' next states, clock gate
  enables, macro inputs and output ports that differ.
- Where a target's change is a product of up to three nets of its routed cone (new = old & ~D, old | D or
  old ^ D), the patch stands at its own pin. Otherwise the new netlist's cone is cut at nets that equal a routed
  net or its complement. The smaller patch is remapped onto the spare kinds by synthesis, and each gate takes the
  nearest free spare of its kind to the centroid of its pins, within ``ECO_REACH_UM`` (40 um).
- The patched netlist is simulated again on fresh patterns and must equal the new netlist at every compare point.
  That is a simulation only; the proof is sign-off's equivalence check below.
- ``flow/common/metal_eco.tcl`` sources the edits in an incremental global route, removes the wires of every net
  whose pins changed, routes them, and checks that every instance, fill included, keeps its master, place and
  orientation. It writes the database, DEF and netlist and extracts the DEF with the open extractor. The flow's
  GDS step merges the tile in, and ``scripts/eco_layers.py`` compares the wiring of every layer, supply nets
  included, with the base and fails if any net other than those whose pins changed has other wiring.

Patch
-----

The comparison found 21,384 compare points in both designs and exactly two targets,
``u_cfg_regs.core_read_data[0]`` and ``[1]``. The 52 points only in the layout are the spare flops. The new
netlist's cone would have taken 12 gates (40 spares once remapped), while the change at the two pins is one product
term, the read of word 0 as a read starts, which clears bit 0 and sets bit 1::

    target u_cfg_regs.core_read_data[0]$_DFFE_PP_: layout pin .../D, new net _35968_
    target u_cfg_regs.core_read_data[1]$_DFFE_PP_: layout pin .../D, new net _35975_
    ECO map: the difference patch, 4 spares
    ECO check: the patched layout equals the new netlist at all 21384 points on 65536 fresh random patterns

=================  ===============  ==========================  ============================
Spare              Kind             Place (um)                  From its pins' centroid
=================  ===============  ==========================  ============================
``spare_c51_8``    OAI21x1          (10.746, 322.110)           6.2 um
``spare_c51_0``    INVx2            (11.070, 321.840)           1.6 um
``spare_c47_1``    INVx2            (26.892, 324.270)           7.8 um
``spare_c47_8``    OAI21x1          (26.838, 324.810)           14.5 um
=================  ===============  ==========================  ============================

Clusters 51 (``cfg_regs``) and 47 (hit return) each give one OAI21, so the second bit's gates stand in the
neighbouring cluster. Ten nets changed pins and were routed again: the two old D nets, the two nets of the product
term, four new nets and the tie nets of both clusters. No other net changed, and the router finished with 0
violations.

==========  ==========================  ==================
Layer       Nets with other wiring      Base elements
==========  ==========================  ==================
M1          10                          183,545
M2          10                          468,741
M3          10                          330,253
M4          6                           192,257
M5          3                           129,731
M6 to M9    0                           65,717, 17,889, 7,604 and 135
==========  ==========================  ==================

The stage took 100 s in all on 4 threads: 20 s for the patch, 41 s from the base database through the route to
the SPEF, and the rest in the GDS merge and the layer comparison.

Sign-off
--------

The configuration is the array's own with ``files`` on the new netlist and the patched DEF and GDS, and a
``[frozen]`` section from the base's final DEF that keeps ``base_layers``, ``pins`` and ``outline`` and the layers
M6, M7 and V6, chosen before the stage ran. Each check ran in the copy, whose RTL and bench read the new ID, with
its own ``--out``:

===========  =======  ================================================================================
Check        Verdict  Figures
===========  =======  ================================================================================
frozen       PASS     6 of 6 items; cells added, removed, resized and moved 0, nets rerouted 10
equiv        PASS     6 of 6 items, the patched netlist proven equal to the new synthesized one
rtl          PASS     6 of 6 items, against the changed RTL
bench        PASS     15 of 15 runs on the changed RTL, which expect "ISA2"
gatesim      PASS     24 of 24: the bench on the new synthesized and on the patched netlist
routing      PASS     6 of 6 items, 0 opens, shorts or violations; wire 828,888 um, 608,077 vias (base 828,813 and 608,031)
timing       PASS     8 checks (slack, clocks, electrical, constrained, sdc and others); setup +1.6 ps, hold +6.8 ps, as the base
drc          PASS     3 of 3 items; the GDS equals the database, the deck ran 258 rules on 279 of 1,394 windows
===========  =======  ================================================================================

The two patched endpoints, timed by the router on the open-extractor SPEF of the base and of the patched layout
(identical, byte for byte, to this run's) with the function constraints:

================================  ===========  ===========  ===========  ===========
Endpoint                          Setup base   Setup ECO    Hold base    Hold ECO
================================  ===========  ===========  ===========  ===========
``core_read_data[0]/D``, SS       +183.7 ps    +143.5 ps    +101.9 ps    +121.4 ps
``core_read_data[1]/D``, SS       +181.5 ps    +130.2 ps    +87.3 ps     +128.7 ps
================================  ===========  ===========  ===========  ===========

Two gates in series cost each bit some 40 to 50 ps of setup, with over 130 ps left. At FF the patched endpoints
hold by +51.8 and +57.2 ps.

Stop case
---------

The same change with ``ECO_REACH_UM = 2`` stops before any edit, and the trial accepts only this message::

    ECO stop: no free spare OAI21x1_ASAP7_75t_L lies within 2 um of (13.77, 327.24) for target
    u_cfg_regs.core_read_data[0]$_DFFE_PP_; the nearest is spare_c51_8 at (10.75, 322.11), 8.2 um away

Open and unchecked
------------------

- Sign-off's LVS, antenna (the kit has none), power and IR checks did not run on the patched copy.
- The stage maps no new register onto the spare flops, and stops on a change that needs a constant 1 or a new
  register or macro.
- The stage's own check is a simulation on random patterns: a change that no pattern excites would pass it or be
  reported as nothing to patch (design review row G1). Sign-off's equivalence check is the proof.
- Removing a net's wires before it is routed again means whole nets change, the tie nets included, so M1 to M5
  changed for a four-gate patch.

Release 1.3
-----------

The same change was tried on release 1.3's routed array (``make eco-trial ECO_TRIAL_CHECKS="frozen equiv"
NUM_CORES=4`` on the layouts of commit 8325e15, HEAD at ac4d095, build folder ``build/eco_trial``), whose core-side read register
now stands behind a clock gate. Only sign-off's ``frozen`` and ``equiv`` ran on the patched copy, each with its own
``--out``; ``rtl``, ``bench``, ``gatesim``, ``routing``, timing and ``drc`` did not. The whole trial took 6 minutes.

====================================  ========================================================================
Figure                                Result
====================================  ========================================================================
Targets                               ``u_cfg_regs.core_read_data[0]`` and ``[1]``, at their D pins
Spares                                3: ``spare_c51_11`` (AND2x2), ``spare_c51_1`` (INVx2),
                                      ``spare_c51_4`` (NAND2x1), 4.0 to 8.4 um from their pins' centroids
Nets routed again                     7, the tie net of cluster c51 among them
Layers                                M1 to M5 changed, M6 to M9 unchanged; only the 7 nets have other wiring
Stage time                            22 s for the patch
Sign-off ``frozen``                   passed, 127 s: no cell added, removed, resized or moved; base layers,
                                      pins, outline and M6, M7 and V6 unchanged
Sign-off ``equiv``                    passed, 42 s: the patched netlist equals the new synthesized one
                                      (compared with scan_en = 0, scan outputs not compared)
Stop at a reach of 2 um               ``ECO stop: no free spare AND2x2_ASAP7_75t_L lies within 2 um of
                                      (15.08, 333.99)``
====================================  ========================================================================

An earlier trial on commit c548635 gave the same spares, 2.9 to 5.8 um from their centroids, and passed the same
two checks.

Release 1.4
-----------

The same change was tried on release 1.4's routed array, whose column is chained gate by gate (``make eco-trial
ECO_TRIAL_CHECKS="frozen equiv" NUM_CORES=4`` on the layouts of commit b59c848, HEAD at 1a58f8e, build folder
``build/eco_trial``). A first trial, with HEAD at b59c848, stopped before any edit::

    ECO stop: the new netlist has 1 registers that the layout lacks, such as u_cfg_regs.enable_axi$_DFF_P_

since the trial's synthesis, a make started from another make, read the tile's constraints (design review, J1).
With that mended the trial passed. Only ``frozen`` and ``equiv`` ran, each with its own ``--out``; the whole trial
took some 8 minutes beside other runs.

====================================  ========================================================================
Figure                                Result
====================================  ========================================================================
Targets                               ``u_cfg_regs.core_read_data[0]`` and ``[1]``, at their D pins
Spares                                3: ``spare_c51_11`` (AND2x2), ``spare_c51_0`` (INVx2),
                                      ``spare_c51_3`` (NAND2x1), 3.7 to 7.0 um from their pins' centroids
Nets routed again                     7, the tie net of cluster c51 among them
Layers                                M1 to M5 changed, M6 to M9 unchanged; only the 7 nets have other wiring
Stage time                            20 s for the patch, 46 s from the base database to the SPEF
Sign-off ``frozen``                   passed, 115 s: no cell added, removed, resized or moved
Sign-off ``equiv``                    passed, 45 s (compared with scan_en = 0, scan outputs not compared)
Stop at a reach of 2 um               ``ECO stop: no free spare AND2x2_ASAP7_75t_L lies within 2 um of
                                      (14.80, 333.18)``
====================================  ========================================================================

Release 1.5
-----------

On release 1.5's routed array (banded chains, spare clusters moved towards the column's farthest cell; working
tree of commit 8f53521, ``make eco-trial ECO_TRIAL_CHECKS="frozen equiv" NUM_CORES=4``) the first trial failed
sign-off's ``frozen``::

    fail layer/M6: 1 changes: _35939_ (VIA56 new at 11.868 323.408)

The patch now takes the spares of cluster c46, whose place the reach step of release 1.5 chose, and the router took
one of the seven nets up to M6, which the trial freezes. The stage now keeps the nets whose pins change on the layers
that ``ECO_NET_LAYERS`` names, and the trial names M2 to M5 (``ECO_TRIAL_NET_LAYERS``); a first try at M1 to M5
stopped, since the routing layers of the level start at M2. The trial then passed:

====================================  ========================================================================
Figure                                Result
====================================  ========================================================================
Targets                               ``u_cfg_regs.core_read_data[0]`` and ``[1]``, at their D pins
Spares                                3: ``spare_c46_11`` (AND2x2), ``spare_c46_0`` (INVx2),
                                      ``spare_c46_3`` (NAND2x1), 5.5 to 15.5 um from their pins' centroids
Nets routed again                     7, the tie net of cluster c46 among them, kept on M2 to M5
Layers                                M1 to M5 changed, M6 to M9 unchanged; only the 7 nets have other wiring
Stage time                            34 s for the patch, 55 s from the base database to the SPEF
Sign-off ``frozen``                   passed, 129 s: no cell added, removed, resized or moved
Sign-off ``equiv``                    passed, 42 s (compared with scan_en = 0, scan outputs not compared)
Stop at a reach of 2 um               ``ECO stop: no free spare AND2x2_ASAP7_75t_L lies within 2 um of
                                      (16.42, 330.57)``
====================================  ========================================================================
