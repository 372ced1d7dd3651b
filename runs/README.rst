Runs
====

Every synthesis, layout, equivalence and sign-off run that decided something is listed here, failed runs included,
in the order of the commits they ran on. Setup is timed at SS and hold at FF, and the run records in this folder
quote the reports behind the rows.

.. list-table::
   :header-rows: 1
   :widths: 9 6 14 7 7 9 7 8 11 30

   * - Commit
     - Level
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um²)
     - Decided
   * - c0b3f37
     - tile
     - synthesis, LANES = 2
     - n/r
     - n/r
     - n/r
     - n/a
     - n/a
     - 3,943 cell
     - Two lanes dropped at 25,692 cells, 43% over the plan.
   * - c0b3f37
     - tile
     - synthesis, LANES = 1
     - n/r
     - n/r
     - n/r
     - n/a
     - n/a
     - 2,941 cell
     - LANES = 1 at 19,414 cells, 8% over the plan (set in 9795146).
   * - a06c160
     - array
     - placement, RTL before 3fd605e
     - -267.9
     - n/r
     - n/r
     - n/a
     - n/a
     - n/r
     - Column at 63.3% (56.6% in the CI run). Timing and column left open, with the worst paths in the reset ports,
       hit return, leaf directory and ray setup.
   * - d0b6036
     - tile
     - placement
     - +7.9
     - n/r
     - +0.6
     - n/a
     - n/a
     - n/r
     - Setup and hold repair at placement kept, 70.4% utilization. Placement and early sign-off run in CI.
   * - 56cd52d
     - array
     - placement, no repair
     - -384.2
     - -117.6
     - -11.5
     - n/a
     - n/a
     - n/r
     - Column 66.2%. The L1 ports close from a register that takes rst_n (34b3f89).
   * - 34b3f89
     - array
     - placement, no repair
     - -534.3
     - -126.7
     - -10.5
     - n/a
     - n/a
     - n/r
     - Column 66.5%, ray setup multipliers worst. Placement repairs timing on ideal clocks (14d7969).
   * - 34b3f89
     - array
     - placement
     - -186.8
     - -9.0
     - +0.2
     - n/a
     - n/a
     - n/r
     - Tile-to-tile paths fail only through the placed tile views. Column sized for placement growth (14d7969).
   * - 14d7969
     - array
     - placement
     - -312.7
     - -92.1
     - +0.3
     - n/a
     - n/a
     - n/r
     - Column 60.9%. Synthesis had relaxed the clock again, and the ports and wide decodes move behind flops
       (9c5b3d2).
   * - a980714
     - array
     - floorplan check on the placement of 14d7969
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/r
     - The check measures the same column as placement, 60.3% against 62 +/- 2. Its pending row removed (b4f8213).
   * - 9c5b3d2
     - array
     - synthesis
     - met 833 ps (estimate)
     - n/r
     - n/r
     - n/a
     - n/a
     - n/r
     - Control column changes kept at 37,503 cells. The estimate had been 452 ps short with the clock relaxed.
   * - not recorded
     - tile
     - whole sign-off
     - -0.1
     - n/r
     - n/r
     - n/a
     - n/r
     - n/r
     - Setup miss at ``chain_in_valid`` and 15 ``scan_out`` ports without a buffer. SLVT BUFx12 tree, repair after
       the tree and at global route, a clock buffer ahead of 33 input registers, and a buffer on each scan output
       (676927f).
   * - 676927f
     - tile
     - final (GDS)
     - +6.7
     - 0
     - +7.2
     - 0
     - 0 router
     - 5,393.43 die
     - Tile flow to GDS kept. 73.6% utilization routed, insertion 186.5 ps and skew 37.7 ps at SS.
   * - 676927f
     - tile
     - whole sign-off, recorded
     - +12.4
     - n/r
     - +7.1
     - n/a
     - 0 deck
     - 5,393.43 die, 3,737.52 cell
     - SIGNOFF PASS isect_tile, IR drop 0.41%. The tile's pending rows removed (b5a34d0).
   * - not recorded
     - array
     - placement
     - -393
     - n/r
     - n/r
     - n/a
     - n/a
     - n/r
     - Scan port setup paths worst, ``scan_in`` to a tile 300 um away. They are false in function and their hold
       stays timed (5ad71c8).
   * - 5ad71c8
     - array
     - placement
     - -711.1
     - -1,387.1
     - 0.0
     - n/a
     - n/a
     - n/r
     - Column 59.8%, ``scan_en`` tree timed at the core clock. Its port delay removed (ba0ffa3).
   * - ba0ffa3
     - array
     - placement, final tile views
     - +15.1
     - 0
     - +0.1
     - n/a
     - n/a
     - n/r
     - Column 59.5%. Tile-to-tile paths pass on the routed tile views. Core rounded to the nearest step (0662944).
   * - 0662944
     - array
     - placement, final tile views
     - +23.1
     - 0
     - +0.3
     - n/a
     - n/a
     - n/r
     - Column 62.3% (floorplan check 61.7%). Array floorplan and placement closed.
   * - not recorded
     - array
     - clock tree
     - n/r
     - n/r
     - n/r
     - n/a
     - n/a
     - n/r
     - The stock tree builder clocked only the column. Own trunk and H-tree in the channels (77e49ce).
   * - not recorded
     - array
     - global route
     - n/r
     - n/r
     - n/r
     - overflowed, count n/r
     - n/a
     - n/r
     - Crosstalk repair added 34,000 buffers in the channels. It is off from the clock tree on (6971bf0, 77e49ce).
   * - not recorded
     - array
     - drop analysis, first grid
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - Drop 5.4% on VDD and 6.3% on VSS with 1.6 um straps at 21.6 um and no tile power. Straps of 1.8 um at 6 um,
       M5 straps over the SRAMs and every tile's own power in the analysis (77e49ce).
   * - not recorded
     - array
     - whole sign-off, second layout
     - n/r
     - n/r
     - -1.0
     - n/a
     - 0 deck
     - n/r
     - Slack, electrical, ir (2.37% on VSS), clocks, crossings and structure open. Repeaters on ``test_mode``, port
       buffers, a 10 ps hold margin, the grid and the configuration (454699f, 77e49ce).
   * - 6971bf0
     - tile
     - equivalence
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Last netlist equal to the RTL, 401 points in 11 s, and the fault run finds the changed gate.
   * - 6971bf0
     - array
     - equivalence
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - No answer at the time limit. Sign-off's own ``equiv`` check judges the array, and the miss is listed in
       pending.
   * - 77e49ce
     - array
     - final (GDS), third layout
     - +10.7
     - n/r
     - +9.4
     - 0
     - 0 router
     - 137,482 die
     - Array flow committed. Insertion 507 ps and skew 42.6 ps at SS, hold buffers 5.25% of cell area.
   * - 77e49ce
     - array
     - sign-off, slack to grid only
     - +14.5
     - n/r
     - +4.0 (shift -2.7)
     - n/a
     - not run
     - 137,482 die
     - IR drop 1.99% on VSS. Shift-mode hold and the ``req_valid`` port buffer listed in pending.
   * - 77e49ce
     - tile
     - whole sign-off in CI
     - +12.4
     - n/r
     - +7.1
     - n/a
     - passed, count n/r
     - 5,393 die
     - SIGNOFF PASS at RTL freeze, IR drop 0.41%.
   * - 77e49ce
     - array
     - sign-off in CI, all but DRC
     - +29.4
     - n/r
     - +4.0 (shift -2.7)
     - n/a
     - not run
     - 137,482 die
     - PARTIAL, 25 checks pass, IR drop 1.39% on VDD and 1.99% on VSS. Slack and electrical stay in pending.
   * - 77e49ce
     - array, flat
     - own check ``flat_timing``
     - +7.5
     - n/r
     - -9.3 (shift -9.9)
     - n/a
     - n/a
     - n/r
     - Hold across the hierarchy misses (TNS -191 ps in function) and is listed in pending (198ba16).
   * - 36ae9a6
     - tile
     - flow to GDS, whole sign-off
     - +9.4
     - 0
     - +7.2
     - 0
     - deck passed
     - 5,393 die
     - Hold budget of 10 ps at the inputs and shift-mode hold in the ECO. Every check passes but record (power 11.352 against the recorded 11.084 mW). Hold buffers 3.34%.
   * - not recorded
     - array
     - clock tree, global route failed
     - -1,245.8
     - -131.8
     - -10.7
     - congested (global route stopped)
     - n/a
     - 137,482 die
     - First run without crosstalk buffers: 463 ports lost their buffers, legalizing after the tree moved 4,748 cells up to 247 um. Port buffers go to placement.
   * - not recorded
     - array
     - clock tree
     - +7.2
     - 0
     - +9.2
     - n/a
     - n/a
     - 137,482 die
     - The same flow with the crosstalk repair back on, for comparison: 11,243 rebuffer cells at placement against 5,116 without.
   * - not recorded
     - array
     - clock tree
     - -852.0
     - -78.2
     - -1.5
     - n/a
     - n/a
     - 137,482 die
     - Port buffers kept from placement on but still added after the tree: 463 added there, the same spread. Adding them at placement follows.
   * - 36ae9a6
     - array
     - flow to GDS
     - +17.2
     - 0
     - +9.5 (shift +10.0)
     - 0
     - 0 router
     - 137,482 die
     - Tiles' registers balanced to the column (three centre stages), shift-mode hold in the ECO, port buffers kept, no crosstalk buffers. 52,332 cells, hold buffers 5.55%.
   * - 36ae9a6
     - array, flat
     - own check ``flat_timing``
     - +10.6
     - 0
     - +7.0 (shift +7.2)
     - n/a
     - n/a
     - n/r
     - Hold across the hierarchy passes at FF in both modes; flat_timing leaves the pending list.
   * - 36ae9a6
     - array
     - sign-off, all but DRC and mutants
     - +24.4
     - n/r
     - +1.4 (shift, FF)
     - n/a
     - not run
     - 137,482 die
     - slack and electrical pass (their pending rows go); power and ir stopped on the workload's name, fixed in ea3fb63.
   * - ea3fb63
     - array
     - sign-off ``power``, ``ir``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 137,482 die
     - 253.4 mW on the workload run; drop 1.386% VDD, 1.977% VSS (at most 2%).
   * - ea3fb63
     - both
     - CI on a fresh clone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 passed, 1 failed in 22 minutes: floorplan_array (column at 58.9% at placement, and chains read as cut through clock inverters). The trace is mended and the utilization listed (e243a5d); equiv_array a listed miss.
   * - 2eebc94
     - array
     - equivalence of the routed netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Equivalent in 12 s from the first clock edge, registers related through synthesis' stages; the planted fault is found.
   * - 800de95
     - tile
     - whole sign-off, recorded (``make record``)
     - +9.4
     - 0
     - +7.2
     - 0
     - deck passed
     - 5,393 die
     - SIGNOFF PASS, 26 checks; figures written to runs/signoff.csv (2e1dde3). Release runs refuse --record, so the record comes first.
   * - 800de95
     - array
     - whole sign-off, recorded (``make record``)
     - +24.4
     - 0
     - +1.4 (shift +1.4)
     - 0
     - deck passed
     - 137,482 die
     - SIGNOFF PASS, 28 checks, DRC deck included, in 50 minutes. IR drop 1.39% VDD and 1.98% VSS, power 253.4 mW.
   * - 2e1dde3
     - both
     - release 1.0, ``make signoff`` on a clean clone
     - +9.4 tile, +24.4 array
     - 0
     - +7.2 tile, +1.4 array
     - 0
     - deck passed
     - 5,393 and 137,482 die
     - SIGNOFF PASS at both levels under --release (27 and 29 checks), own checks and hand-off views pass; 15 passed, floorplan_array a listed miss; 56 minutes.
   * - 2e1dde3
     - array
     - hold endpoint compared in both timers on both SPEF files
     - n/a
     - n/a
     - +1.4 (sign-off), +11.4 (flow)
     - n/a
     - n/a
     - 137,482 die
     - The router's extraction, not the timer, puts the flow's hold 8.6 ps above sign-off's; the open extractor equals sign-off's SPEF (runs/hold_extraction.rst).
   * - 59bbbc5
     - array
     - placement on the re-derived outline
     - -2.6
     - -0.003
     - +0.7
     - n/a
     - n/a
     - 136,757 die
     - Floorplan check 62.1% of 12,747 um² placeable (11 of 11 items). Outline kept.
   * - 692d501
     - array
     - routed, ECO on the open extraction
     - +2.3 (flow), +14.5 (sign-off)
     - 0
     - +9.6 (flow and sign-off, shift +9.6)
     - 180 edges of 1 track at global route
     - router 0
     - 136,757 die
     - Sign-off --only timing passes; flow and sign-off hold agree. Hold buffers 6.15%. Sign-off setup before the ECO +9.1 ps.
   * - 692d501
     - array
     - tile rebuilt from a copy with the change
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,393 die
     - Tile DEF, LEF, views and SPEF byte-identical; GDS differs in date fields only.
   * - 692d501
     - both
     - whole sign-off, recorded (``make record`` on a clean clone beside the locked limits)
     - +9.4 tile, +14.5 array
     - 0
     - +7.2 tile, +9.6 array (shift +9.6)
     - 0
     - deck passed
     - 5,393 and 136,757 die
     - SIGNOFF PASS, 27 and 29 checks, lock check passing, in 41 minutes after 7 minutes of flows. Array IR drop 1.46% VDD and 1.98% VSS, power 252.8 mW; figures written to runs/signoff.csv (3643424).
   * - 3643424
     - both
     - release 1.1, ``make signoff`` on a clean clone beside the locked limits
     - +9.4 tile, +14.5 array
     - 0
     - +7.2 tile, +9.6 array
     - 0
     - deck passed
     - 5,393 and 136,757 die
     - SIGNOFF PASS at both levels under --release (28 and 30 checks, lock and record passing), floorplan check, own checks and hand-off views pass; 16 passed, 0 failed; 51 minutes.
   * - not recorded
     - tile
     - routed, spares on the 5 x 5 grid (flop LVT, free), no margin on late port registers
     - -1.5 (flow)
     - -0.002
     - +6.9
     - n/r
     - router 0
     - 5,393 die
     - Input path chain_in_valid to u_chain.data_q[22] lost 3 ps after the tree and missed. Power recovery had
       swapped every spare flop to RVT. Led to PORT_CLOCK_SLACK and an RVT spare flop (af234b0).
   * - not recorded
     - tile
     - routed, spare flops dont_touch, PORT_CLOCK_SLACK = 10
     - -1.4 (flow)
     - -0.005
     - +7.0
     - n/r
     - router 0
     - 5,393 die
     - The tree builder took dont_touch flops, but the placement moved and the same input paths missed by 1.4 ps
       (routing cost them 12 ps against the tree). Flops left free; margin raised to 20 ps.
   * - af234b0
     - tile
     - routed, spares, RVT spare flop, PORT_CLOCK_SLACK = 20
     - +10.3 (flow), +17.2 (sign-off)
     - 0
     - +7.1 (flow), +7.0 (sign-off)
     - 5 edges of 1 track at global route
     - router 0
     - 5,393 die
     - 25 clusters, 350 spares (1.10% at insertion); 37 port registers clocked later. Floorplan check 71.5% at
       placement, farthest logic cell 10.28 um from a cluster. Sign-off --only timing and logic checks pass.
   * - not recorded
     - array
     - placement, spares outside the column's region group
     - +22.3
     - 0
     - +2.6
     - n/a
     - n/a
     - 136,757 die
     - Legalization put all 728 spares into the channel east of the column, since the column's inclusive region
       takes only its group's members. Spares join the group (f667c59).
   * - f667c59
     - array
     - placement with spares in the column
     - -52.1
     - -0.443
     - +0.4
     - n/a
     - n/a
     - 136,757 die
     - 52 clusters, 728 spares, column 62.7% with spares by the floorplan check, farthest logic cell 20.38 um.
       Worst paths in ray setup's squaring and alignment (u_square_z.product_q from sum_q), where 16 dispatcher
       clusters stand; release 1.1 read -2.6 ps here. Routed to see the tree's effect, as in 1.1.
   * - f667c59
     - array
     - routed, ECO on the open extraction
     - +0.9 (flow), +1.6 (sign-off)
     - 0
     - +7.1 (flow), +6.8 (sign-off, shift +8.2)
     - 83 edges of 1 track at global route
     - router 0
     - 136,757 die
     - Global route -9.2 ps; the tree and the ECO recovered it. Worst setup u_square_x.y to u_sum_xy.aligned_q.
       Flat timing +0.9 ps setup at SS, +7.1 ps hold at FF. Equivalence proven at both levels. Layout kept.
   * - c5ef384
     - both
     - whole sign-off, recorded (``make record`` on a clean clone beside the locked limits)
     - +17.2 tile, +1.6 array
     - 0
     - +7.0 tile, +6.8 array (shift +8.2)
     - 0
     - deck passed
     - 5,393 and 136,757 die
     - SIGNOFF PASS, 28 and 30 checks, lock and rebuilt checks passing, in 45 minutes after 390 s of flows, which
       rebuilt the working layouts byte for byte. Array IR drop 1.45% VDD and 1.98% VSS, power 253.0 mW; figures
       written to runs/signoff.csv (021fa17).
   * - f31851b
     - array
     - metal-only ECO trial, "ISA1" to "ISA2" in a scratch copy (``make eco-trial``)
     - +1.6 (sign-off)
     - 0
     - +6.8 (sign-off)
     - n/a
     - router 0, deck passed
     - 136,757 die
     - Two targets, four spares, ten nets routed again, M6 to M9 unchanged, 100 s. Sign-off frozen, equiv, rtl,
       bench, gatesim, routing, timing and drc pass; the stage stops for want of a spare at a reach of 2 um
       (``runs/eco_trial.rst``).
   * - b9ff56f
     - both
     - release 1.2, ``make signoff`` on a clean clone beside the locked limits
     - +17.2 tile, +1.6 array
     - 0
     - +7.0 tile, +6.8 array
     - 0
     - deck passed
     - 5,393 and 136,757 die
     - SIGNOFF PASS at both levels under --release (29 and 31 checks, lock, rebuilt and record passing), floorplan
       check and spare fault at both levels, own checks and hand-off views pass; 20 passed, 0 failed; 68 minutes.
   * - 81c35a8
     - both
     - sign-off's power check alone on release 1.2's layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Power by group and by unit, the "before" of release 1.3: tile 11.189 mW, 41% of it clock; array 253.049 mW,
       198.365 mW less its SRAMs, 181.6 of it the tiles at the configuration's 11.352 mW
       (``runs/power_breakdown.rst``).
   * - 5c217ee
     - tile
     - sign-off power and timing, 4 threads
     - +17.6
     - 0
     - +7.6
     - n/r
     - router 0
     - 5,393 die
     - Divider ranks, stream data, finish and own results gated: 8.19 mW against 11.19 (``runs/power_recovery.rst``);
       a first version with the adders gated read 7.92 mW and -5 ps, and failed the array bench.
   * - f391c05
     - array
     - sign-off power and timing, 4 threads, release 1.2's tile
     - +15.8
     - 0
     - +9.6
     - n/r
     - router 0
     - 136,757 die
     - Column gating: the column's own cells 16.73 to 13.15 mW, array 249.46 mW with tiles at 11.352 mW; slot state
       gated slot by slot left control mutants at 15 of 20 and was dropped.
   * - f391c05
     - array
     - sign-off power, IR and timing; own checks; 8 threads, three tile stages
     - +12.4
     - 0
     - +14.5 (+8.6)
     - 92 edges by one
     - router 0
     - 136,757 die
     - Power 198.5 mW; IR 1.58% VDD, 1.86% VSS. Flat timing failed on the column's ports (setup -14.9 ps, hold
       -2.8 ps): the tiles' registers 25.1 ps (SS) ahead of the column's, so a fourth stage
       (``runs/array_margins.rst``).
   * - not recorded
     - array
     - sign-off timing, own checks; four tile stages
     - +10.3
     - 0
     - +10.4 (+4.9)
     - n/r
     - router 0
     - 136,757 die
     - Shift hold +4.9 ps on a scan path that the ECO had left at +10 ps on estimated wires; flat setup -0.5 ps,
       hold +4.9 ps. Five stages and a second ECO round followed.
   * - not recorded
     - array
     - sign-off timing, own checks; five tile stages, two ECO rounds
     - +8.0
     - 0
     - +13.2 (+9.7)
     - 101 edges by one
     - router 0
     - 136,757 die
     - The ECO's hold repair took the ray setup to +2.4 ps in the flow's reading; setup repaired to 15 ps next.
   * - eedae4e
     - array
     - sign-off power, IR and timing; own checks; a working build floorplanned before the setup margin was set
     - +33.1
     - 0
     - +10.2 (+9.6)
     - n/r
     - router 0
     - 136,757 die
     - Not the clean build: the floorplan's repair had run without the margin. IR 1.68% VDD, 1.83% VSS. The stamps
       now hash the late settings from the first stage on (commit 245cbbe).
   * - c548635
     - array
     - ``make eco-trial`` with ``frozen`` and ``equiv``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 136,757 die
     - Two targets, three spares, seven nets routed again, M6 to M9 unchanged; sign-off frozen and equiv pass; the
       stage stops at a reach of 2 um (``runs/eco_trial.rst``).
   * - 75925d6
     - both
     - ``make record`` on a clean clone beside the locked limits
     - +17.6 tile
     - 0
     - +7.6 tile
     - 73 edges by one
     - deck passed (tile)
     - 5,393 and 136,757 die
     - Tile SIGNOFF PASS (28 checks); the array failed ``electrical`` on one pin, 340 ps of slew on a setup-repair
       buffer in front of three SRAMs (``runs/release.rst``). Own checks on this layout: flat hold in shift +1.9 ps.
   * - e865fb3
     - both
     - ``make record`` on a clean clone beside the locked limits
     - +17.6 tile, +35.0 array
     - 0
     - +7.6 tile, +10.7 (+9.8) array
     - 73 edges by one
     - deck passed
     - 5,393 and 136,757 die
     - SIGNOFF PASS at both levels (28 and 30 checks): tile 8.19 mW, array 198.8 mW, drop 1.62% VDD and 1.78% VSS;
       figures in commit c5cc63c. Own checks (``make checks``): 7 of 7, flat setup +18.5 ps, flat hold +7.6 ps in
       function and +1.6 ps in shift at FF.
   * - 48542a2
     - array
     - own checks, sign-off slack and electrical; outputs' shift hold against 10 ps more, delay cells in front of
       two port buffers
     - +28.1
     - 0
     - +9.8 (+9.8)
     - n/r
     - router 0
     - 136,757 die
     - Flat hold +7.6 ps at FF in both modes (+1.6 ps in shift before). The two cells took setup to +28.1 ps on
       ``axi_rvalid`` and mended only paths that flat timing does not move; taken out after review (I1 to I7).
   * - 85c542c
     - array
     - ``make eco-trial`` with ``frozen`` and ``equiv``; ``make record``, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 136,757 die
     - The trial passed, and the record passed the tile; both were superseded by the layout without the cells.
   * - 8325e15
     - array
     - own checks, sign-off slack and electrical
     - +35.0
     - 0
     - +9.9 (+9.9)
     - n/r
     - router 0
     - 136,757 die
     - Own checks 7 of 7; flat hold at FF +7.6 ps in function and +7.2 ps in shift (``aresetn`` to ``axi_wready``),
       ``u_cfg_regs.write_ready`` to ``axi_wready`` +17.0 ps (``runs/array_margins.rst``).
   * - ac4d095
     - array
     - ``make eco-trial`` with ``frozen`` and ``equiv``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 136,757 die
     - Two targets, three spares, seven nets routed again, M6 to M9 unchanged; sign-off frozen and equiv pass; the
       stage stops at a reach of 2 um (``runs/eco_trial.rst``).
   * - ac4d095
     - both
     - ``make record`` on a clean clone beside the locked limits
     - +17.6 tile, +35.0 array
     - 0
     - +7.6 tile, +9.9 (+9.9) array
     - 73 edges by one
     - deck passed
     - 5,393 and 136,757 die
     - SIGNOFF PASS at both levels (28 and 30 checks): tile 8.19 mW, array 198.8 mW, drop 1.62% VDD and 1.78% VSS;
       the final DEFs equal the working build's; figures in commit 01864ff.
   * - 01864ff
     - both
     - ``make signoff`` on a clean clone, empty HOME, release bars; a machine without pytest
     - +17.6 tile, +35.0 array
     - 0
     - +7.6 tile, +9.9 (+9.9) array
     - 73 edges by one
     - deck passed
     - 5,393 and 136,757 die
     - SIGNOFF PASS at both levels (29 and 31 checks), but the CI steps ``model`` and ``power_breakdown_test``
       failed for want of pytest: 19 passed, 2 failed (``runs/release.rst``).
   * - 01864ff
     - both
     - ``make signoff`` on a new clean clone, empty HOME, release bars
     - +17.6 tile, +35.0 array
     - 0
     - +7.6 tile, +9.9 (+9.9) array
     - 73 edges by one
     - deck passed
     - 5,393 and 136,757 die
     - Release 1.3: SIGNOFF PASS at both levels (29 and 31 checks), lock, rebuilt and record passed, 21 steps
       passed, 0 failed, in 61 minutes; own checks 7 of 7, flat hold +7.2 ps in shift at FF.
   * - 405493e
     - tile
     - sign-off ``slack`` at the 1.333 GHz grade on release 1.3's layout
     - -63.9
     - -20.96
     - +7.6 (+7.6)
     - n/a
     - n/a
     - 5,393 die
     - The grade's early run: the divider, finishing stage, multiplier, adders and hit chain miss by 32 to 64 ps
       (``runs/grade_1333.rst``).
   * - 405493e
     - array
     - sign-off ``slack`` at the grade on release 1.3's layout
     - -33.5
     - -0.22
     - +9.9 (+9.9)
     - n/a
     - n/a
     - 136,757 die
     - The column misses in the ray setup, the event counters and two port groups, none by more than 34 ps; no hop
       between tiles fails.
   * - not recorded
     - tile
     - grade attempt 1: layout aimed at the grade, route and sign-off ``slack``
     - -41.0
     - -4.18
     - +1.2 (+1.2)
     - 2 tracks
     - 0 router
     - 3,104 cell
     - The best attempt, still failing in every group, placed at 73.4% over the band and hold under +5 ps.
   * - not recorded
     - tile
     - grade attempt 2: attempt 1 and the hit chain's select without the valid
     - -62.8
     - -12.88
     - +1.3 (+1.3)
     - n/r
     - 0 router
     - 3,095 cell
     - Worse on the hit chain's input; the RTL change was not kept.
   * - not recorded
     - tile
     - grade attempt 3: attempt 1 with synthesis aimed at 92% of the period
     - -55.9
     - -12.68
     - +1.8 (+1.8)
     - n/r
     - 0 router
     - 3,200 cell
     - Worse, placed at 74.0%; not kept. The grade is a listed miss, and the layout stays aimed at the part.
   * - b59c848
     - array
     - route, sign-off ``slack`` and ``electrical`` at the part, own checks
     - +22.0
     - 0
     - +10.1 (+10.1)
     - n/r
     - 0 router
     - 136,757 die
     - The column chained gate by gate: its hold buffers from 6.93% to 3.18% of its cell area, flat hold +7.6 ps
       in both modes; kept.
   * - 1a58f8e
     - both
     - ``make record`` on a clean clone, part and grade
     - +17.6 tile, +22.0 array; grade -63.9 tile, -61.0 array
     - 0; grade -20.96 tile, -13.76 array
     - +7.6 tile, +10.1 (+10.1) array
     - n/r
     - deck passed
     - 5,393 and 136,757 die
     - The part passes at both levels; the tile's grade ends OPEN and the array's FAIL on the tiles' minimum
       period, then listed. The array's grade was killed for want of memory beside its part and ran again alone.
       Figures in commit 0fdfc7f.
   * - 0fdfc7f
     - both
     - ``make signoff`` on a clean clone, empty HOME, release bars for the part, grade beside
     - +17.6 tile, +22.0 array; grade -63.9 tile, -61.0 array
     - 0; grade -20.96 tile, -13.76 array
     - +7.6 tile, +10.1 (+10.1) array
     - n/r
     - deck passed
     - 5,393 and 136,757 die
     - Release 1.4: the part SIGNOFF PASS at both levels (29 and 31 checks), the grade SIGNOFF OPEN at both; lock,
       rebuilt and record passed in all four; 26 steps passed with flat timing at the grade a listed miss, in 113
       minutes. CI on a fresh clone of the same commit: 20 passed in 26 minutes.
   * - 35cc158
     - tile
     - study of release 1.4's routed tile at the grade (``scripts/path_makeup.tcl``)
     - -64.5; -37.2 with every cell of the failing paths at SLVT
     - -21.98; -4.29
     - n/a
     - n/a
     - n/a
     - 5,393 die
     - Threshold voltage alone stops 37 ps short of the grade at 27.8% SLVT; the cones are logic, not wire.
       ``runs/grade_causes.rst``.
   * - not recorded
     - tile
     - attempt 1, threshold voltage first, layout at the grade, placement
     - -43.4
     - n/r
     - n/r
     - n/a
     - n/a
     - 3,104 cell
     - 2.7 ps worse than without it; the pass is dropped.
   * - not recorded
     - tile
     - attempt 2, hop budgets, layout at the grade, routed, sign-off ``slack`` at the grade
     - +2.4 placed, +3.2 grade
     - 0
     - +8.1
     - n/r
     - n/r
     - 3,107 cell
     - The chain's input met; electrical failed on a port buffer that the repair took out; placement at 73.2%.
   * - not recorded
     - tile
     - attempt 2, hop budgets, layout at the part, routed, sign-off ``slack``
     - +32.4 placed, +19.9 part, -63.1 grade
     - 0
     - +6.2
     - n/r
     - n/r
     - 3,033 cell
     - The budgets are kept for the part; placement at 71.9%.
   * - not recorded
     - tile
     - attempt 2b, port buffers mended and kept, layout at the grade, sign-off ``slack`` and ``electrical``
     - +9.8 placed, +10.5 grade
     - 0
     - +7.1
     - n/r
     - n/r
     - 3,107 cell
     - The grade met at sign-off, but placement at 73.3% fails the floorplan check and SLVT stands at 28.6%.
   * - not recorded
     - tile
     - attempt 2c, synthesis at the part, layout at the grade, routed
     - -2.8 placed, -6.8 flow
     - n/r
     - +6.8 flow
     - n/r
     - n/r
     - 3,033 cell
     - Placement at 72.4%, still over the band.
   * - not recorded
     - tile
     - attempt 3, divider estimate formed before the carry-save adder, layout at the grade, routed
     - +10.9 placed, +2.5 flow
     - 0
     - +7.2 flow
     - n/r
     - n/r
     - 3,094 cell
     - Proven equal to the released RTL; placement at 72.7%, over the band; not kept.
   * - not recorded
     - array
     - layout at the grade on release 1.4's tile, sign-off ``slack`` at the grade
     - +0.3 placed, -24.9 grade
     - n/r
     - +9.8
     - n/r
     - n/r
     - 136,757 die
     - Only the L1 read port's beat-gate enable and ``aresetn`` to ``axi_arready`` miss, on the array's boundary.
   * - not recorded
     - array
     - column scan order by bands with a 3 um cost on links between gates, release 1.4's tile
     - +27.4 placed, +39.3 part
     - 0
     - +10.0 (+10.0)
     - n/r
     - n/r
     - 136,757 die
     - Scan wiring 28.5 mm against 49.7 mm, column hold buffers 4.73%; kept.
   * - not recorded
     - array
     - the same order on this release's tile, sign-off ``slack``
     - +35.5 to +43.0 part
     - 0
     - +7.8
     - n/r
     - n/r
     - 136,757 die
     - Both this order and release 1.4's failed the floorplan check's spare reach (25.48 and 24.24 um); the spare
       hook now moves clusters towards the farthest cell (20.60 um), and sign-off then read +25.7 ps.
   * - 8f53521
     - both
     - ``make record`` on a clean clone, part and grade
     - +19.2 tile, +25.7 array; grade -63.8 tile, -50.6 array
     - 0; grade -27.42 tile, -0.74 array
     - +6.4 tile, +9.9 (+9.9) array
     - n/r
     - deck passed
     - 5,393 and 136,757 die
     - The part passes at both levels, the grade ends OPEN at both. Figures in commit d8c5a8d.
   * - d8c5a8d
     - both
     - ``make signoff`` on a clean clone, empty HOME, release bars for the part, grade after
     - +19.2 tile, +25.7 array; grade -63.8 tile, -50.6 array
     - 0; grade -27.42 tile, -0.74 array
     - +6.4 tile, +9.9 (+9.9) array
     - n/r
     - deck passed
     - 5,393 and 136,757 die
     - Release 1.5: the part SIGNOFF PASS at both levels (29 and 31 checks), the grade SIGNOFF OPEN at both; lock,
       rebuilt and record passed in all four; 26 steps passed with flat timing at the grade a listed miss, in 101
       minutes. CI on a fresh clone of the same commit: 20 passed in 27 minutes.
   * - not recorded
     - array
     - ECO trial 1: the array's constraints read again on the routed wires, ECO setup margin 35 ps, sign-off
       ``slack``
     - +37.1
     - 0
     - +7.7 (+9.5)
     - n/r
     - n/r
     - 136,757 die
     - The L1 ports' paths went from +25.7 to +37.4 ps; flat hold in shift read +4.6 ps in the router's timer on
       ``aresetn`` to ``axi_wready``, which OpenSTA and sign-off read at +45.7 ps (run record "The array's setup at its ports").
   * - not recorded
     - array
     - ECO trial 2: the same with an ECO setup margin of 45 ps, sign-off ``slack``
     - +36.4
     - 0
     - +9.9 (+9.6)
     - n/r
     - n/r
     - 136,757 die
     - Kept (commit bc1b51d); flat hold in shift +7.6 ps with the shift sessions in OpenSTA.
   * - 2b64a45
     - both
     - ``make record`` on a clone whose layouts the flow built at bc1b51d, part and grade
     - +19.2 tile, +36.4 array; grade -63.8 tile, -31.7 array
     - 0; grade -27.42 tile, -0.50 array
     - +6.4 tile, +9.9 (+9.6) array
     - n/r
     - deck passed
     - 5,393 and 136,757 die
     - The part passes at both levels, the grade ends OPEN at both. Figures in commit 6188513.
   * - 6188513
     - both
     - ``make signoff`` on a clean clone, empty HOME, release bars for the part, grade after
     - +19.2 tile, +36.4 array; grade -63.8 tile, -31.7 array
     - 0; grade -27.42 tile, -0.50 array
     - +6.4 tile, +9.9 (+9.6) array
     - n/r
     - deck passed
     - 5,393 and 136,757 die
     - Release 1.6: the part SIGNOFF PASS at both levels (29 and 31 checks), every part target of release 1.5 met,
       the grade SIGNOFF OPEN at both; lock, rebuilt and record passed in all four; 26 steps passed with flat timing
       at the grade a listed miss, in 111 minutes. CI on a fresh clone of the same commit: 20 passed in 27 minutes.
   * - not recorded
     - array
     - sign-off slack, aresetn at 45%, its pin mid-span among the five outputs it gates
     - -9.7 (aresetn to axi_wready); +44.0 with one arrival
     - -0.04
     - +2.9 (+9.3)
     - n/r
     - router 0
     - 136,757 die
     - Dropped: its placement left a column cell 24.24 um from the nearest spare cluster, over the plan's 22 um, which
       CI's floorplan check failed; run record "The AXI4-Lite reset at 45% of its period".
   * - not recorded
     - array
     - sign-off slack, the same six pins at the span's east end by cfg_regs
     - +18.3; +71.0 with one arrival
     - 0
     - -9.6 (+9.9); +23.5 with one arrival
     - n/r
     - router 0
     - 136,757 die
     - Kept: sign-off's hold miss on the five paths is its timer's split of clk_axi's source latency, listed as
       tool rows, with +23.5 ps when the clock path is taken once; the floorplan check passes (21.74 um).
   * - 5740f74
     - both
     - ``make record`` on a clean clone, empty HOME, layouts built there at 8 threads, part and grade
     - +19.2 tile, +18.3 array; grade -63.8 tile, -31.7 array
     - 0; grade n/r
     - +6.4 tile; array -9.6 on aresetn's five port paths (tool rows), +9.9 elsewhere (+9.9)
     - n/r
     - deck passed
     - 5,393 and 136,757 die
     - Release 1.7: the tile SIGNOFF PASS (28 checks), the array SIGNOFF OPEN on the tool rows (29 passed), the grade
       OPEN at both; 201.4 mW, 1.49% and 1.70%. Figures in commit 17024a4. No release run. CI on a fresh clone of
       6a29c2c: 21 passed in 34 minutes.

Notes on the table:

- n/r means that no run record, commit message or recorded sign-off figure gives the value.
- "not recorded" in the commit column marks a run on a working tree ahead of the commit that carries its fix, and
  the row stands just before that commit.
- n/a means that the run does not produce the figure, either because it stopped before that stage or because its
  check does not report it.
- Synthesis timing is the synthesis estimate, and placement timing uses ideal clocks. Hold is in function,
  with the shift-mode figure in parentheses where one was recorded.
- DRC "router" is the count after detailed routing, and "deck" is the sign-off DRC deck.
- Cell areas at synthesis are synthesis figures. The tile's die and cell area of 676927f are the recorded sign-off
  figures, and the dies of 77e49ce are the outlines in the plan ("Outlines at RTL freeze").
- Bench runs are not listed. Their figures are in the "Tile testbench" and "Array testbench" plans.
