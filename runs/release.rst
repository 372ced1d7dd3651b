Records and releases
====================

Sign-off compares a release's figures with ``runs/signoff.csv`` and writes no record itself, so each release's
figures are recorded first, in whole runs of their own on a clean clone (``make record``, 12 cores), and the
release is then one ``make signoff`` on a clean clone of the commit that holds them, run as a new user (empty
``HOME``), with ``signoff run --release`` at both levels.

Release 1.7
-----------

Release 1.7 times ``aresetn`` at the AXI4-Lite budget of 45% and places it, with the five outputs that it gates, at
the east end of the north span (run record "The AXI4-Lite reset at 45% of its period"); the tile is release 1.5's.
Two records were started and stopped before the one below. The first, on a clean clone of commit 6cea721 with the
six pins mid-span, had passed the tile's part and grade (28 and 27 checks, as below) and was in the array's part run
when CI's floorplan check failed that placement, and it was stopped. The second, on a clone of ca2bdc3, was stopped
in the array's flow, as the committed views of the array had not been renewed from the new layout and ``rebuilt``
would have failed; commit 5740f74 renews them.

The record ran ``make record`` on a clean clone of commit 5740f74 beside the locked limits, with an empty ``HOME``,
after the flow built both layouts there at 8 threads (tile 3 minutes, array 7). The array's final DEF (839602ca)
equals the working build's and the first east-end trial's, and the tile's (543cbfcd) release 1.5's. The verdicts::

    SIGNOFF PASS isect_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF OPEN isect_tile_g1333 (not signed off): 27 passed; open: slack; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF OPEN isect_array (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, faults, record
    SIGNOFF OPEN isect_array_g1333 (not signed off): 28 passed; open: slack, levels; not applicable: frozen, antenna, faults, record

The array's part: ``slack`` is open on ``output_hold/func`` at SS, TT and FF (-7.8, -9.2 and -9.6 ps, ``aresetn``
to ``axi_arready``), the ``tool:`` rows; setup +18.3 ps at SS, hold +9.9 ps at FF on every other path in function
and in shift; 201.4 mW, each tile at the 8.368 mW of the tile's own run; drop 1.49% VDD and 1.70% VSS; ``rebuilt``
7 of 7, ``levels`` on the tile's PASS. The grade: the tile at -63.8 ps of setup at SS; the array at -31.7 ps on 91 endpoints in the ray setup's ``u_sum_xyz``, the tiles' minimum period 0.814 ns, the same tool rows on hold, ``levels`` open on the tile's grade run, 223.7 mW, 1.66% and 1.89%. No ``make signoff`` release run was made.

Release 1.6
-----------

Release 1.6 keeps release 1.5's tile and renews the array's ECO, which reads the array's constraints again on the
routed wires and repairs setup to 45 ps (run record "The array's setup at its ports"). The record ran ``make
record`` on a clone of commit 2b64a45 beside the locked limits, whose layouts the flow had built in the same clone
at commit bc1b51d at 8 threads (no commit between them changes an input of the layout), and its figures went into
commit 6188513. The array's final DEF equals that of a separate build of the same settings byte for byte, and the
tile's equals release 1.5's. The record took 86 minutes. The verdicts::

    SIGNOFF PASS isect_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF OPEN isect_tile_g1333 (not signed off): 27 passed; open: slack; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS isect_array: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF OPEN isect_array_g1333 (not signed off): 28 passed; open: slack, levels; not applicable: frozen, antenna, faults, record

The tile's figures are release 1.5's. The array's part read setup +36.4 ps at SS, hold +9.9 ps at FF in function
and +9.6 ps in shift, 198.7 mW and 1.49% and 1.54%; its grade -31.7 ps of setup on 38 endpoints, the tiles'
minimum period 0.814 ns, +9.6 ps of hold, 220.7 mW with the SRAMs at their grade power, and 1.66% and 1.71%.

The release is one ``make signoff`` on a clean clone of commit 6188513 beside the locked limits, run as a new user
with an empty ``HOME``, with ``--release`` for the part and a whole run of the grade at both levels. It passed every
step but the listed miss, in 111 minutes on 15 cores (the first 27 beside a CI run on another clone, which passed
20 steps)::

    SIGNOFF PASS isect_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF OPEN isect_tile_g1333 (not signed off): 28 passed; open: slack; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS isect_array: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF OPEN isect_array_g1333 (not signed off): 29 passed; open: slack, levels; not applicable: frozen, antenna, faults
    listed miss: flat_timing_g1333 (flat setup at SS at the 1.333 GHz grade)
    26 passed, 0 failed

The lock, ``rebuilt`` and ``record`` checks passed in all four runs, and both final DEFs equal the record run's byte
for byte. The own checks passed 7 of 7 in 811 s, with the shift sessions of flat timing in OpenSTA, and the grade's
flat timing read -64.2 ps of setup at SS and +7.2 ps of hold at FF in function and +7.6 ps in shift, in 704 s. The
array's part run took 2,189 s and its grade run 2,468 s after it, beside those two steps.

Release 1.5
-----------

Release 1.5 renews both layouts: the tile's hop budgets, port buffers and SLVT cap, the column's banded scan order
and the spare clusters' reach (run record "The 1.333 GHz grade at its causes"), and each grade configuration now
includes the grade's own locked limits. The record ran ``make record`` on a clean clone of commit 8f53521 beside
the locked limits, after the flows at 8 threads (8 minutes), and its figures went into commit d8c5a8d. The final
DEFs equal the working build's byte for byte at both levels. The record took 81 minutes: the tile's part and grade
side by side, then the array's part and the array's grade after it. The verdicts::

    SIGNOFF PASS isect_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF OPEN isect_tile_g1333 (not signed off): 27 passed; open: slack; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS isect_array: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF OPEN isect_array_g1333 (not signed off): 28 passed; open: slack, levels; not applicable: frozen, antenna, faults, record

The tile's part read setup +19.2 ps at SS, hold +6.4 ps at FF, 8.37 mW and a drop of 0.40% VDD and 0.32% VSS;
its grade -63.8 ps of setup on 859 endpoints, 9.30 mW and 0.45% and 0.35%. The array's part read setup +25.7 ps
at SS, hold +9.9 ps at FF in both modes, 198.7 mW and 1.49% and 1.54%; its grade -50.6 ps of setup on 49
endpoints, the tiles' minimum period 0.814 ns, +9.9 ps of hold, 220.7 mW with the SRAMs at their grade power, and
1.65% and 1.71%. Every miss of the grade is one that ``signoff/pending`` lists.

The release is one ``make signoff`` on a clean clone of commit d8c5a8d beside the locked limits, run as a new user
with an empty ``HOME``, with ``--release`` for the part and a whole run of the grade at both levels. It passed every
step but the listed miss, in 101 minutes on 15 cores (the first 27 beside a CI run on another clone, which passed
20 steps)::

    SIGNOFF PASS isect_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF OPEN isect_tile_g1333 (not signed off): 28 passed; open: slack; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS isect_array: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF OPEN isect_array_g1333 (not signed off): 29 passed; open: slack, levels; not applicable: frozen, antenna, faults
    listed miss: flat_timing_g1333 (flat setup at SS at the 1.333 GHz grade)
    26 passed, 0 failed

The lock, ``rebuilt`` and ``record`` checks passed in all four runs, and both final DEFs equal the record run's byte
for byte. The own checks passed 7 of 7, and the grade's flat timing read -64.2 ps of setup at SS and +6.8 ps of
hold at FF in function and +4.6 ps in shift. The array's part run took 2,121 s and its grade run 2,010 s after it.

Release 1.4
-----------

Release 1.4 keeps release 1.3's tile, RTL and benches and renews the array's layout, whose column is now chained
gate by gate (commit b59c848), and it adds the 1.333 GHz grade's configurations beside the part's. The record ran
``make record`` on a clean clone of commit 1a58f8e beside the locked limits, which records the part and the grade
of each level side by side, and its figures went into commit 0fdfc7f. The flows took 600 s and
rebuilt the working build's layouts byte for byte (the final DEFs' checksums agree at both levels); the whole run
took 52 minutes for both levels, and the array's grade 37 minutes more (below). The verdicts::

    SIGNOFF PASS isect_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF OPEN isect_tile_g1333 (not signed off): 27 passed; open: slack; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS isect_array: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF FAIL isect_array_g1333 (not signed off): 28 passed; failed: slack; open: levels

The tile's grade run ends OPEN on setup at SS, the one check that misses, which ``signoff/pending`` lists
(``runs/grade_1333.rst``). It read setup -63.9 ps at SS, hold +7.6 ps at FF, 9.10 mW and a drop
of 0.40% VDD and 0.38% VSS. The array's part read setup +22.0 ps at SS, hold +10.1 ps at FF in both modes, 199.0 mW
and a drop of 1.47% VDD and 1.67% VSS; its grade -61.0 ps of setup, +10.1 ps of hold, 217.5 mW and 1.63% and
1.81%. The array's grade run, which ``make record`` had started beside the array's part, was killed by the kernel
for want of memory, and ran again alone with the same command on the same clone; it failed on the tiles' clock
pins, whose timing view asks a period of 0.815 ns, which ``signoff/pending`` then did not list and lists now.
``make record`` and ``make signoff`` now run the array's grade after its part (commit dc28e00).

The release is one ``make signoff`` on a clean clone of commit 0fdfc7f beside the locked limits, run as a new user
with an empty ``HOME``, with ``--release`` for the part and a whole run of the grade at both levels. It passed every
step but the listed miss, in 113 minutes on 15 cores (the first 26 beside a CI run on another clone)::

    SIGNOFF PASS isect_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF OPEN isect_tile_g1333 (not signed off): 28 passed; open: slack; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS isect_array: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF OPEN isect_array_g1333 (not signed off): 29 passed; open: slack, levels; not applicable: frozen, antenna, faults
    listed miss: flat_timing_g1333 (flat setup at SS at the 1.333 GHz grade)
    26 passed, 0 failed

The lock, ``rebuilt`` and ``record`` checks passed in all four runs, and both final DEFs equal the record run's byte
for byte. The own checks passed 7 of 7, and the grade's flat timing read -64.6 ps of setup at SS and +7.6 ps of
hold at FF in both modes. The array's part run took 2,271 s and its grade run 2,498 s after it.

Release 1.3
-----------

Commit 48542a2 made the array's ECO repair the outputs' shift hold against 10 ps more than sign-off asks, since
flat timing had read +1.6 ps on ``axi_wready`` in the candidate below, and commit 8325e15 took out the delay cells
that its first version put in front of two port buffers (``runs/array_margins.rst``). The record then ran on a
clean clone of commit ac4d095 beside the locked limits, and its figures went into commit 01864ff. The flows took
571 s and rebuilt the working build's layouts byte for byte (the final DEFs' checksums agree at both levels); the
whole run took 3,090 s. The array's main items::

    PASS  slack        setup/func/SS 0.034986 ns, l1_rsp_data[202] to u_leaf_dir.beat_data[202]
                       output_setup/func/SS 0.042934 ns, aresetn to axi_awready
                       hold/func/FF 0.009942 ns; hold/shift/FF 0.009942 ns
    PASS  clocks       port_skew/func/SS/clk_core 0.024456 ns (at most 0.04165); clk_axi 0.0014073 ns
    PASS  power        198.8 mW on the run test=workload,seed=1, mode func, corner TT
    PASS  ir           drop/VDD 1.615 % (at most 2), 11.3 mV at clock_centre10549 (240.678, 215.73);
                       drop/VSS 1.7803 %, 12.5 mV at clkbuf_leaf_48_clock_column_tap_clk10433 (26.406, 57.24)
    PASS  rebuilt      7 of 7 items passed (LEF, three Liberty views, pin list, two SDC)
    PASS  mutants      28 of 30 caught; control 18 of 20
    PASS  coverage     lines 1020 of 1020, branches 414 of 414
    SIGNOFF PASS isect_array: 30 passed; not applicable: frozen, antenna, faults, record

The tile's layout and figures are those of the candidate: setup +17.6 ps at SS, hold +7.6 ps at FF, drop 0.36% VDD
and 0.34% VSS, 8.19 mW, SIGNOFF PASS with 28 checks. The own checks on the same layouts (``make checks``, commit
8325e15) passed 7 of 7, with flat setup +18.5 ps at SS and flat hold +7.6 ps in function and +7.2 ps in shift at
FF.

The release is one ``make signoff`` on a clean clone of commit 01864ff beside the locked limits, run as a new user
with an empty ``HOME``. It passed every step in 61 minutes on 15 cores (35 of them in the array's sign-off run)::

    SIGNOFF PASS isect_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS isect_array: 31 passed; not applicable: frozen, antenna, faults
    21 passed, 0 failed

The lock and ``rebuilt`` checks passed at both levels, and the ``record`` check found the figures as recorded (14
and 21 items). Both final DEFs equal the record run's byte for byte. The own checks of the same run passed 7 of 7,
with flat hold at FF +7.6 ps in function and +7.2 ps in shift.

A first release run on the same commit, on a machine that had no pytest, gave the same two SIGNOFF PASS verdicts
but failed the CI steps ``model`` and ``power_breakdown_test``::

    python3: No module named pytest
    19 passed, 2 failed

The README's Tools section names pytest as a prerequisite, and ``.ci/run`` installs it. With pytest installed, both
tests passed in that clone (34 and 7 tests), and the run above, on a new clone, passed every step.

Release 1.3 candidate
---------------------

A first record on a clean clone of commit 75925d6 passed the tile (SIGNOFF PASS, 28 checks) and failed the
array's ``electrical`` check on one pin::

    FAIL  electrical   11 of 13 items passed, 197 s
            fail slew/func/SS: 1 pins over; worst rebuffer4358/Y 0.3402 ns (at most 0.32)

A BUFx2 from setup repair drove a net to three leaf-buffer SRAMs. Commit e865fb3 repairs slew and load in each of
the array's ECO rounds. The record then ran on a clean clone of e865fb3 beside the locked limits, and its figures
went into commit c5cc63c. The flows took 503 s and rebuilt the working build's layouts byte for byte (the final
DEFs' checksums agree at both levels); the whole run took 2,530 s. The array's main items::

    PASS  slack        setup/func/SS 0.035026 ns, l1_rsp_data[202] to u_leaf_dir.beat_data[202]
                       output_setup/func/SS 0.04242 ns, aresetn to axi_awready
                       hold/func/FF 0.0107 ns; hold/shift/FF 0.0098 ns
    PASS  clocks       port_skew/func/SS/clk_core 0.024618 ns (at most 0.04165); clk_axi 0.0014072 ns
    PASS  power        198.8 mW on the run test=workload,seed=1, mode func, corner TT
    PASS  ir           drop/VDD 1.615 % (at most 2), 11.3 mV at clock_centre10549 (240.678, 215.73);
                       drop/VSS 1.7804 %, 12.5 mV at clkbuf_leaf_48_clock_column_tap_clk10433 (26.406, 57.24)
    PASS  goals        die_area_um2 1.3676e+05 (at most 1.3676e+05)
    PASS  rebuilt      7 of 7 items passed (LEF, three Liberty views, pin list, two SDC)
    PASS  mutants      28 of 30 caught; control 18 of 20
    PASS  coverage     lines 1020 of 1020, branches 414 of 414
    SIGNOFF PASS isect_array: 30 passed; not applicable: frozen, antenna, faults, record

The tile's items: setup +17.6 ps at SS, hold +7.6 ps at FF, drop 0.36% VDD and 0.34% VSS, 8.19 mW, mutants 28 of
30 and 20 of 20, rebuilt 7 of 7, SIGNOFF PASS with 28 checks. The release run, ``make signoff`` on a clean clone of
c5cc63c, had not finished when this record was written.

Release 1.2
-----------

The record ran on a clean clone of commit c5ef384 beside the locked limits, with the spare cells at both levels and
the committed hand-off views, and its figures went into commit 021fa17. The flows took 390 s and rebuilt the
layouts of the working build byte for byte (the final DEFs' checksums agree). Tile, 28 checks passed, and array,
30 checks passed, DRC deck included, in 45 minutes after the flows. The array's main items::

    PASS  slack        setup/func/SS 0.001598 ns, u_square_x.y[23] to u_sum_xy.aligned_q[15]
                       output_setup/func/SS 0.020695 ns, aresetn to axi_wready
                       hold/func/FF 0.006811 ns, req_data[284] to u_req_intake.request[284]; hold/shift/FF 0.008234 ns
    PASS  clocks       port_skew/func/SS/clk_core 0.019569 ns (at most 0.04165); clk_axi 0.00075 ns
    PASS  power        253 mW on the run test=workload,seed=1, mode func, corner TT
    PASS  ir           drop/VDD 1.4464 % (at most 2); drop/VSS 1.9753 %, 13.8 mV at u_ray_store.u_label.u_macro
    PASS  goals        die_area_um2 1.3676e+05 (at most 1.3676e+05)
    PASS  rebuilt      7 of 7 items passed (LEF, three Liberty views, pin list, two SDC)
    PASS  mutants      28 of 30 caught; control 17 of 20
    PASS  coverage     lines 1004 of 1004, branches 416 of 416
    SIGNOFF PASS isect_array: 30 passed; not applicable: frozen, antenna, faults, record

The tile's items: setup +17.2 ps at SS (chain_in_valid to u_chain.data_q[25]), hold +7.0 ps at FF, drop 0.38% VDD
and 0.36% VSS, 11.19 mW, mutants 28 of 30 and 19 of 20, rebuilt 7 of 7, SIGNOFF PASS with 28 checks. The array's
synthesized cell count rose from 37,531 to 37,633, since its synthesis reads the tile's timing view, which the
tile's new layout changed.

``make signoff`` on a clean clone of commit b9ff56f beside the locked limits, empty ``HOME``, 4,059 s in all, while
the ECO trial's sign-off runs shared the machine::

    PASS  model           17 s     PASS  fp_unit           19 s
    PASS  place_tile      55 s     PASS  so_tile_early     75 s     PASS  floorplan_tile     3 s
    PASS  spare_fault_tile 6 s     PASS  route_tile        72 s     PASS  equiv_tile        12 s
    PASS  views_tile      28 s     PASS  so_tile          439 s
    PASS  place_array    111 s     PASS  so_array_early   222 s     PASS  floorplan_array    5 s
    PASS  spare_fault_array 13 s   PASS  route_array      255 s     PASS  equiv_array       54 s
    PASS  views_array     54 s     PASS  so_array        2510 s
    PASS  checks         104 s     PASS  handoff            4 s
    SIGNOFF PASS isect_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS isect_array: 31 passed; not applicable: frozen, antenna, faults
    20 passed, 0 failed

The lock, ``rebuilt`` and ``record`` checks passed at both levels, and both final DEFs equal the record run's byte
for byte. Commits after b9ff56f change documents only.

Release 1.1
-----------

The record ran on a clean clone of commit 692d501 beside the locked limits, so the lock check applied, and its
figures went into commit 3643424. Tile, 27 checks passed, and array, 29 checks passed, DRC deck included, in
41 minutes after 7 minutes of flows. The array's main items::

    PASS  slack        setup/func/SS 0.01447 ns, u_sum_xy.subtract_q to u_sum_xy.leading_zeros_q[3]
                       output_setup/func/SS 0.017542 ns, aresetn to axi_arready
                       hold/func/FF and hold/shift/FF 0.009635 ns
    PASS  clocks       port_skew/func/SS/clk_core 0.015115 ns (at most 0.04165); clk_axi 0.0010019 ns
    PASS  power        252.8 mW on the run test=workload,seed=1, mode func, corner TT
    PASS  ir           drop/VDD 1.4597 % (at most 2); drop/VSS 1.9754 %, 13.8 mV at u_ray_store.u_label.u_macro
    PASS  goals        die_area_um2 1.3676e+05 (at most 1.3748e+05)
    PASS  mutants      28 of 30 caught; control 17 of 20
    PASS  coverage     lines 1004 of 1004, branches 416 of 416
    SIGNOFF PASS isect_array: 29 passed

The tile's figures equal release 1.0's (setup +9.4 ps at SS, hold +7.2 ps at FF, drop 0.43% and 0.39%, 11.35 mW).

``make signoff`` on a clean clone of commit 3643424 beside the locked limits, empty ``HOME``, 3,082 s in all::

    PASS  place_tile     44 s     PASS  so_tile_early   56 s     PASS  floorplan_tile   1 s
    PASS  route_tile     61 s     PASS  equiv_tile      10 s     PASS  so_tile        351 s
    PASS  place_array    80 s     PASS  so_array_early 202 s     PASS  floorplan_array  4 s
    PASS  route_array   190 s     PASS  equiv_array     37 s     PASS  so_array      1877 s
    PASS  checks         77 s     PASS  handoff         64 s
    SIGNOFF PASS isect_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS isect_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    16 passed, 0 failed

The lock check passed at both levels, and the ``record`` check found the figures as recorded (14 and 21 items).
The array's final DEF is byte-identical with the record run's. The own checks of the same run: flat timing passes
in both modes at SS and FF (hold +7.2 ps at FF in function and shift, setup +2.3 ps at SS), clock insertion
511.0 ps and skew 39.5 ps at SS, 3,948 tile-to-tile connections none over their channel plus 2 um, hold buffers
6.14% of the column's cell area and 3.71% of the whole block, SLVT 16.7% of the whole block, all 288 chains
shifted, and no control output unknown after reset. ``make handoff`` wrote every view of both levels.

Sign-off's ``clock_skew`` figure of the array reads 163.2 ps; as at release 1.0 it counts the clock divider's early
tap (review row R11).

Not run or not judged: as at release 1.0 below.

Release 1.0
-----------

Sign-off compares a release's figures with ``runs/signoff.csv`` and writes no record itself, so the figures were
recorded first, in whole runs of their own on a clean clone of commit 800de95 (``make record``, 12 cores), and
committed in 2e1dde3. Release 1.0 is then one ``make signoff`` on a clean clone of 2e1dde3, run as a new user
(empty ``HOME``), with ``signoff run --release`` at both levels.

Recorded runs
~~~~~~~~~~~~~

Tile, 26 checks passed, about 12 minutes::

    PASS  slack        setup/func/SS 0.009394 ns, chain_in_valid to u_chain.data_q[26]$_DFFE_PP_/D
                       hold/func/FF 0.007156 ns
    PASS  clocks       port_skew/func/SS/clk_core 0.020539 ns (at most 0.04165); slew 31.984 ps at TT (at most 60)
    PASS  ir           drop/VDD 0.42629 % (at most 1); drop/VSS 0.38629 %
    PASS  drc          ran 258 rules
    PASS  mutants      28 of 30 caught; control 19 of 20
    PASS  coverage     lines 396 of 396, branches 188 of 188
    SIGNOFF PASS isect_tile: 26 passed

Array, 28 checks passed, DRC deck included, 50 minutes::

    PASS  slack        setup/func/SS 0.024422 ns, u_dispatcher.u_ray_setup.u_sum_xyz.subtract_q to leading_zeros_q[2]
                       output_setup/func/SS 0.030867 ns, aresetn to axi_bvalid
                       hold/func/FF and hold/shift/FF 0.001398 ns
    PASS  clocks       port_skew/func/SS/clk_core 0.021303 ns (at most 0.04165); clk_axi 0.00081788 ns
    PASS  electrical   port_buffers and every limit
    PASS  power        253.4 mW on the run test=workload,seed=1, mode func, corner TT
    PASS  ir           drop/VDD 1.3863 % (at most 2); drop/VSS 1.977 %, 13.8 mV at u_ray_store.u_label.u_macro
    PASS  drc          ran 258 rules on 279 of the die's 1,394 windows
    PASS  mutants      28 of 30 caught; control 17 of 20
    PASS  coverage     lines 1004 of 1004
    SIGNOFF PASS isect_array: 28 passed

Sign-off's ``clock_skew`` figure of the array reads 184.7 ps. It counts the clock divider's early tap, which review
row R11 asks for and the configuration lists under ``[[timing.offset]]``; the port registers stay within 21.3 ps of
the mean and the own check ``clock_tree`` reads 54.5 ps over the registers and SRAM pins.

Release run
~~~~~~~~~~~

``make signoff`` on a clean clone of commit 2e1dde3, empty ``HOME``, 3,348 s in all::

    PASS  place_tile     53 s     PASS  so_tile_early   59 s     PASS  route_tile     61 s
    PASS  equiv_tile     10 s     PASS  so_tile        382 s     PASS  place_array   102 s
    PASS  so_array_early 211 s    FAIL  floorplan_array  3 s     PASS  route_array   116 s
    PASS  equiv_array    43 s     PASS  so_array      2119 s     PASS  checks         89 s
    PASS  handoff        69 s
    SIGNOFF PASS isect_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS isect_array: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    listed miss: floorplan_array, the control column's utilization at placement (58.9% against 62 +/- 2)
    15 passed, 0 failed

The release runs add the ``record`` check, which found every main figure within 2% of the record at both levels
(14 and 21 items). The own checks of the same run: flat timing passes in both modes at SS and FF (function hold
+7.0 ps and shift hold +7.2 ps at FF, setup +10.6 ps at SS), clock insertion 527.4 ps and skew 54.5 ps at SS,
3,948 tile-to-tile connections none over their channel plus 2 um, hold buffers 3.63% and SLVT 17.4% of the whole
block, all 288 chains shifted, and no control output unknown after reset. ``make handoff`` wrote every view of
both levels.

The floorplan check's utilization item fails as listed in ``signoff/pending``; the rest of that check passes.

Not run or not judged: the DRC deck runs on a sample of windows (36 of 64 at the tile, 279 of 1,394 at the array;
``--seed`` draws others), and markers in the rules that stock blocks break too are not judged. The kit has no LVS
deck and no GDS of the SRAMs, which stay empty cells.
