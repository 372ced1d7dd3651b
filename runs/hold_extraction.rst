Hold at the array: the flow's reading against sign-off's
========================================================

At release 1.0 (commit 2e1dde3) the flow's final report read the array's hold at FF as +9.5 ps and sign-off as
+1.4 ps, in both modes. The flow's repair aimed at a 10 ps margin that sign-off did not see.

Cause
-----

We took sign-off's worst endpoint on the release layout, ``u_dispatcher.g_staging[3].staged[113]/D`` from
``u_ray_store.u_ray_low.read_data[113]``, and timed it with both timers on both SPEF files, at FF with the function
constraints:

=====================================  ===================  ===============  ==================
Timer, layout                          SPEF                 Endpoint slack   Worst hold
=====================================  ===================  ===============  ==================
Sign-off's OpenROAD, final DEF         sign-off's           +1.40 ps         +1.40 ps
Sign-off's OpenROAD, final DEF         the router's         +11.52 ps        +9.43 ps
Router, one corner                     the router's         +11.42 ps        +9.45 ps
Router, both corners (as the flow)     the router's         +11.42 ps        +9.45 ps
Router, both corners, SPEF per corner  the router's         +11.42 ps        +9.45 ps
Router, one corner                     sign-off's           +1.31 ps         +1.31 ps
=====================================  ===================  ===============  ==================

The timers agree within 0.1 ps, and loading one corner or two changes nothing. The SPEF decides. Stage by stage on
the router's timer:

===============================  ==================  ====================
Stage (ps)                       Router's SPEF       Sign-off's SPEF
===============================  ==================  ====================
Launch clock at the register     300.7               301.2
Clock to output and wires        52.6                52.0
Data arrival                     353.3               353.2
Capture clock at the register    356.5               366.6
Uncertainty                      8.0                 8.0
Reconvergence credit             -24.5               -24.5
Library hold time                1.8                 1.8
Slack                            +11.4               +1.3
===============================  ==================  ====================

Derates, uncertainty and the libraries come from the same constraints and files, and the tile's view is not on
this path. The whole difference is in the capture clock, and 9.3 of its 10.1 ps are two long wires in the branch
below the staging register's clock gate::

    wire                                             router's SPEF   sign-off's SPEF
    clkbuf_0__20357_/Y     to clkbuf_1_0_0__20357_/A     17.1 ps        22.5 ps
    clkbuf_1_0_0__20357_/Y to clkbuf_2_0__f__20357_/A    18.8 ps        22.7 ps

Both extractions read the same rules file and via resistances, yet they model these nets differently. The
router's extractor splits ``clknet_0__20357_`` into 35 resistors and the open extractor into 9, with about the same
total resistance (1,524 and 1,530 ohm) and capacitance (20.8 and 21.1 fF). The coarser network puts more
capacitance behind more resistance, so the sinks see a longer wire delay. Over the whole layout the open extractor
reads 144.1 pF of wire capacitance against 154.8 pF (per-net median 0.87 of the router's), and 2% more resistance.
Where the extra capacitance of the router's reading slows data more than clocks, hold looks better in the flow
than at sign-off.

We ran the open extractor ourselves (``flow/common/extract_def.tcl``: OpenROAD's ``extract_parasitics`` on the
final DEF, the platform's rules, and the via resistances of the platform's RC script). Its SPEF equals sign-off's
in every net's capacitance and resistance.

Fix
---

- With ``ROUTED_EXTRACTION = open`` (array only), the ECO writes the routed layout as DEF, extracts it with the
  open extractor and repairs setup and hold in all four scenes on that SPEF. After its reroute it extracts again,
  and the final report re-extracts the final DEF, so the flow's last figure and ``6_final.spef`` follow sign-off's
  extraction. The extractor starts with ``-no_init``, so no start-up file changes it. A failed extraction, or
  one whose log shows no finished SPEF, stops the stage. We saw it stop on a missing DEF (FLW-0840, the
  extractor's ORD-0003), on an unset ``TECH_LEF`` (FLW-0840) and on an extractor that wrote nothing (FLW-0841).
- The hold margin stays at 10 ps, now a margin that sign-off sees. The tile keeps the router's extraction and is
  rebuilt unchanged: on a copy of the checkout with this change its DEF, LEF, timing views and SPEF are
  byte-identical, and its GDS differs only in the date fields.

Result
------

On the new outline (commit 59bbbc5) with the fix (692d501), sign-off run with ``--only timing`` on a local build.
Its final DEF is byte-identical with that of the record run's eight-thread build on a clean clone:

=============================  ==========================  ==========================
Figure                         Release 1.0                 With the fix
=============================  ==========================  ==========================
Hold at FF, flow final         +9.5 ps                     +9.6 ps
Hold at FF, sign-off           +1.4 ps (function, shift)   +9.6 ps (function, shift)
Setup at SS, flow final        +17.2 ps                    +2.3 ps
Setup at SS, sign-off          +24.4 ps                    +14.5 ps
Hold buffers                   5.54% of the cell area      6.15% of the cell area
=============================  ==========================  ==========================

The flow's hold now equals sign-off's. Setup at SS did not pay for it: sign-off's reading of the routed layout
before the ECO is +9.1 ps, and the ECO, hold repair included, takes it to +14.5 ps. The drop from release 1.0's
+24.4 ps comes from the new layout before the ECO. Its worst paths are the leading-zero counts of the ray setup
adders (``u_sum_xy`` and ``u_sum_xyz``), as at release 1.0.

Left open: the flow's timer reads setup about 12 ps below sign-off's on those paths with the same SPEF, because it
gives ``OA332x1`` and ``OA331x1`` arcs 6 to 10 ps more delay (``u_sum_xyz.large_q[0]`` to ``leading_zeros_q[0]``:
+4.0 ps against +16.3 ps). That costs area in setup repair but no sign-off margin, and was not pursued. The tile's
timing views are still characterised on the router's extraction of the tile, so flat timing across the hierarchy
reads the array's wires from the open extractor and the tiles' from the router's.
