Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, each working concrete
cases through it. A second reading of the plan added cases C1 to C4, and the review of the later changes to the tile schedule and the LANES choice added D1 to D4. A review of release 1.1's outline and routed extraction, by a reader with the
requirements and the change alone, added E1 to E7; E3 and E4 changed nothing, and their rows say why. A review of release 1.2's spare cells, by a reader with the requirements and the change alone, added F1 to F6, and one of the metal-only ECO stage and its trial added G1 to G7. A review of release 1.3's clock gating, placement repair, grid and tile extraction (up to commit f391c05), by a reader with the requirements and the change alone, added H1 to H3; it traced every new gate's enable against the old load condition and found no functional fault, and its doubts (the denser M7 straps' tracks and DRC, the SLVT share after the repair setting, one clock gate in front of the whole ray setup, no four-state run of the new RTL) are answered by the record run's ``drc``, ``clocks`` and ``gatesim`` checks and the own check ``cells``. A review of the layout's repair of the outputs' hold in shift (commit 48542a2), by a reader with the requirements and the change alone, added I1 to I7; it replayed the array's ECO with and without the delay cells in front of the port buffers, and found sign-off's own constraints unchanged, no timing exception added and no hole in the stage's rebuild. A review of release 1.4's speed grade and the column's scan order (up to commit b59c848), by a reader with the requirements, the release's request and the change alone, added J1 to J11; it checked every port budget of the grade's constraints against its share, the grade's goal, power settings and records, the ECO rule on a stand-in session and the new chains' flops, and found them sound. A review of release 1.5's hop budgets, port-buffer mend, SLVT cap and grade configurations (up to commit 97ca86f), by a reader with the requirements and the change alone, added K1 to K7; it summed every hop's pair of budgets at both periods, timed the trial array flat across its hops (the column's stream into the first tiles at +13.6 ps at the grade, the thinnest), ran the cap step on a database over the cap, and found the budgets themselves sound. A review of release 1.6's ECO constraints read on routed wires and the flat check's timer (commits bc1b51d to 06eb250), by a reader with the change and the project's style and tool rules alone, added L1 to L7; it checked the order of modes, scenes and parasitics in the ECO's log, the variables that the ECO reads, the written constraints after the later rounds, the tile's unchanged path, the stamps, OpenSTA's exit status, and that the planted heavy outputs and a dropped net still fail the flat check, and found them sound. A review of the AXI4-Lite reset's budget, its port paths' check, CI's route gate and the tiles' power at the array (commits f8298a7 to f4a1489), by a reader with the requirements and the change alone, added M1 to M8; it reproduced sign-off's figures on those paths with and without clk_axi generated, ran the route gate on made-up reports and checked the exclusions, the budgets, the pins and the power default, and found them sound. Every finding below changed the plan or the
specification; none eases a requirement. The last column names the test or run that shows each one, and the status
of that test stands in the README's table of results.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two spheres need 26 additions a pair. One adder per lane gives 24 slots in 12 cycles at two lanes, so the row
       could not start a pair every 12 cycles.
     - high
     - Adders are sized on their own (two at one lane, three at two or three), and compares have comparators of their
       own.
     - Array bench run ``workload`` (all-sphere leaves, ``FIGURE row_pair_interval``); tile bench all-sphere run.
   * - R2
     - Two back-to-back requests for one missing leaf take two slots of one row; a request that matches a slot as its
       count falls to zero is linked to a slot that is then refilled; a request that sees a slot filling as its last
       beat lands is never released.
     - high
     - Match, allocation and count increment in one cycle in ``leaf_dir``, with that cycle's releases and fill
       completions applied first; the slot index travels with the ray and the pair.
     - Array bench run ``leaf_races`` (the three cases); assertion in ``leaf_dir`` that no row holds one leaf in two
       live slots.
   * - R3
     - With primitives sent in column order, column 0 holds its result 12 cycles for the east one, and at a nine-cycle
       interval the next pair overwrites it.
     - high
     - Primitives go in reverse column order (6 and 7 first), so each tile's own and east results meet in one cycle.
       Column 3's east input is a constant miss.
     - Tile bench back-to-back run with the nearest hit in each column in turn; array bench run ``columns``.
   * - R4
     - One shared multiplier for a = d·d gives 9 multiplies in 9 cycles against 12 needed by four rows.
     - high
     - A ray-setup pipeline of three multipliers and two adders takes one ray a cycle.
     - Array bench run ``workload`` with all four rows ready at once.
   * - R5
     - A sphere and a disk need their multiplies at different times around the first divide, and consecutive pairs
       mix kinds, so one modulo schedule stretches the sphere and eats the latency margin.
     - medium
     - One reservation table for any sequence of kinds, derived in the plan's tile schedule, with the latency budget
       taken from it.
     - Tile bench alternating-kind run at the minimum interval; array bench run ``latency`` (``FIGURE
       hit_latency_cycles`` against 120).
   * - R6
     - A core reset during a fill leaves the L1 holding beats that the next fill takes as its own.
     - high
     - ``rst_n`` resets traversal and the L1 with the array, and they drop their transfers. A beat with no request
       outstanding is taken, dropped and flagged in ``STATUS.STRAY_BEAT``.
     - Array bench run ``core_reset`` (mid-fill and mid-traffic, then a stray beat and a STATUS read).
   * - R7
     - Dispatch reads win over intake writes on the ray store, so a ray on an idle row can be read before its write
       lands and an old ray is streamed.
     - high
     - A ray becomes visible to dispatch only once its write has completed.
     - Array bench run ``intake``; assertion in the control column that no entry is read before it is written.
   * - R8
     - A batch of rays on one leaf runs on the single row that holds it, one pair in 12 cycles instead of four.
     - medium
     - A leaf may be resident in several rows; the ray goes to the holding row with the fewest rays waiting, and a row
       with a slot to spare fetches a copy past a threshold.
     - Array bench run ``single_leaf`` (pairs per cycle over the four rows).
   * - R9
     - With reset synchronizers, readies and valids stay high for cycles after a reset asserts, so a transfer is
       accepted and lost.
     - medium
     - Synchronous resets; each port's ready and valid use the reset input directly.
     - Array bench run ``reset_edges`` (a reset in every cycle of each kind of transfer, with protocol assertions).
   * - R10
     - Counting channels as placeable area, no outline meets the top's 62%, and the placer spreads logic into the
       channels.
     - medium
     - The top's utilization is taken over the control column's placeable area; channels and margins are blockages
       open to clock, repeater and tie cells only.
     - Floorplan check at placement in CI: 62.1% on release 1.1's outline (58.9% on the outline frozen at RTL
       freeze once the crosstalk buffers went, run record "Buffers against crosstalk at placement").
   * - R11
     - ``clk_div`` on a branch matched to the core sinks puts the AXI4-Lite registers 120 to 175 ps behind the core
       registers.
     - medium
     - ``clk_div`` takes an early tap of its own.
     - Own check ``clock_tree`` at SS and FF (clk_axi registers at 515.0 ps against 511.0 ps for the latest core
       register at SS) and own check ``flat_timing`` in both modes at SS and FF (hold +7.2 ps at FF), in the
       release 1.1 run; sign-off ``clocks`` (clk_axi port registers within 1.0 ps of their mean at SS, record run of
       release 1.1).
   * - C1
     - "Invalidate all leaves" during a fill: a slot left filling becomes resident with old data, and a slot made
       stale loses track of the beats still due.
     - high
     - Stale is a flag beside the slot's state. A stale filling slot completes its fill, serves the rays already
       linked, matches no new ray, and is freed at count zero.
     - Array bench run ``invalidate`` (invalidate with rays waiting and with a fill in flight).
   * - C2
     - The meaning of ``clk_div_phase`` was open; read as the cluster clock's level, it puts ``clk_axi`` in
       antiphase with the master's clock.
     - high
     - The interface document fixes it: 1 in the core cycle before each rising edge of the cluster's 600 MHz clock.
     - Array bench AXI4-Lite master on its own cluster clock, in every run that touches AXI4-Lite.
   * - C3
     - A request accepted in the first cycle after the core reset ends reaches units still held by the reset
       pipeline and is lost.
     - high
     - Every port stays closed from the reset's assertion until the last stage of the reset pipeline has released.
     - Array bench runs ``core_reset`` and ``reset_edges`` (an access in the first cycle after each reset).
   * - C4
     - The top's drop analysis loads its grid with the SRAMs alone, while the tiles draw most of the current through
       it.
     - high
     - The plan requires every tile instance to carry its own power from the sustained workload in the top's
       analysis.
     - Array sign-off ``ir`` with every tile at its own 11.085 mW: 1.99% against 2% (flow of commit 77e49ce).
   * - D1
     - The tile's shared reservation table is conflict-free only for pairs a whole multiple of ``INTERVAL`` apart.
       Pairs sent 13, 24 and 28 cycles apart, which the first rule ("at least ``INTERVAL``") allowed, returned wrong
       hits.
     - high
     - Ray beats of a row come a whole multiple of ``INTERVAL`` apart or at least ``RESTART_GAP`` apart; the
       dispatcher starts a row only on that rule.
     - Array bench runs ``workload`` and ``columns`` (failed before the fix, pass after); tile bench run ``gaps``.
   * - D2
     - Under the rule of D1, a ray for a row whose last pair started 25 cycles earlier waits for the row's next grid
       point, and request to hit reaches 112 + 23 = 135 cycles at one lane.
     - high
     - The interface document counts a pair started in the same row less than ``RESTART_GAP`` earlier as
       contention, and bounds such a ray at 112 + ``INTERVAL`` - 1 = 135 cycles at one lane.
     - Array bench run ``latency``: second rays 1 to 26 cycles behind the first, on both sides of each grid point
       and of ``RESTART_GAP``; at most 134 cycles (``FIGURE contended_hit_latency_cycles``).
   * - D3
     - With round robin at the one ray-store port, rows that become ready on one another's grid points lock onto a
       shared grid, and each row gets one pair in 48 or 72 cycles instead of 24.
     - medium
     - A row on its grid point has priority, and an idle row restarts only in a cycle on no busy row's grid.
     - Array bench run ``workload`` (all four rows at 24.00 cycles).
   * - D4
     - At three lanes three adders leave one spare add slot a pair, and no reservation table shared by both kinds
       fits.
     - medium
     - Four adders at three lanes.
     - The schedule derivation's check of every table (the plan's tile schedule section).
   * - D5
     - Core ports now close from a register one edge after the first edge that samples ``rst_n`` low. At power-up,
       or on leaving scan shift, that register holds no defined value, so at the first edge with ``rst_n`` low a
       port can show a random hit, fetch or ready.
     - medium
     - The interface document defines a transfer at that edge only where ``rst_n`` was high at the three edges
       before it; at power-up and after scan shift the cluster and the L1 ignore that edge.
     - Array bench, every run: each partner offers a transfer at the first edge, every core port must be closed at
       the second, and no hit, fetch, count or stray flag of the first edge may remain after the reset. Runs
       ``core_reset``, ``axi_reset``, ``reset_edges`` and ``reset_min`` start from random two-state values, and
       between them each of the four ports is high at the first edge; the gate-level check adds three random
       starts and all ones on each netlist. Leaving scan shift is not run (Array testbench, "Power-up").
   * - E1
     - Only the timing checks of sign-off had run on the narrower die, and the array's VSS drop stood at 1.98%
       against its 2% share at release 1.0; the flow's own drop analysis of the new layout read 2.01% and 2.04%.
     - high
     - The whole sign-off run, drop included, decides before the release, and a drop over its share stays listed.
     - Sign-off ``ir`` in the record run and the release run of release 1.1 (README, "Release").
   * - E2
     - The figures behind the change came from a four-thread local build, while CI, the record and the release
       place at eight threads.
     - medium
     - None needed in the flow: the local build's final DEF is byte-identical with the eight-thread build of the
       record run on a clean clone. The run record says so.
     - Record run of release 1.1 (``runs/hold_extraction.rst``).
   * - E3
     - The hook's growth estimate is used only when ``COLUMN_PLACED_AREA`` is unset, which no configuration does.
     - low
     - Kept: a new netlist has no placement to measure, and its first outline comes from that estimate, as at RTL
       freeze.
     - Not tested; the outline at RTL freeze in the plan's section "Outlines" shows its result.
   * - E4
     - The hook sizes the column's placeable area as width by height less the SRAMs' keep-outs (12,807.5 um²),
       the floorplan check from the rows as the tap step cuts them (12,747 um²), and the placement summary and the
       check report 61.8% and 62.1%. Rounded to an even count of 1.08 um steps, the array's snap to the 0.432 um
       grid would also make the column 0.216 um narrower than sized.
     - low
     - Not changed: both figures lie within 62 +/- 2, the check's figure is the one judged, and release 1.1's
       column is an odd count of steps (67). The plan gives both figures.
     - Floorplan check in CI (62.1% at placement).
   * - E5
     - The extractor started without ``-no_init``, so a start-up file in ``HOME`` could change the extraction that
       is meant to equal sign-off's.
     - medium
     - The extractor starts with ``-no_init``.
     - CI and the release run with an empty ``HOME``; the ECO's log names the extractor's SPEF.
   * - E6
     - The layout scripts cited a run record that the change's commits did not hold.
     - low
     - The record is committed with its row in the table of runs.
     - ``runs/hold_extraction.rst``.
   * - E7
     - The two new extraction scripts opened with header summaries.
     - low
     - Headers removed; the one unusual step has its reason beside it.
     - Not tested (style).
   * - F1
     - With 25 of the column's 52 spare clusters taken out, the floorplan check still passed: only the farthest
       distance from a logic cell was bounded, and 38 of the 52 clusters can each go without moving it (the column's
       clusters overlap where units share rows).
     - high
     - The check holds the number of clusters to the plan (25 in the tile, 52 in the column) besides the distance
       bound, so that any cluster taken out fails it.
     - Floorplan check in CI; CI step ``spare_fault`` (the cluster serving the farthest cell taken out).
   * - F2
     - The check passed with every cluster's flop, or every tie cell, taken out, since it compared the clusters only
       with each other.
     - medium
     - Every cluster must hold the planned mix and its tie cell, every spare input must be on its own cluster's
       tie net and every other output open.
     - Floorplan check in CI, seen to fail on a copy with one flop taken out and one input moved.
   * - F3
     - Nothing checked the spares after placement, so a spare lost, resized or rewired in repair, the tree, routing
       or an ECO would pass.
     - medium
     - The own check ``cells`` holds the final layouts of both levels to the same count and mix, and each tie net
       to its cluster's inputs.
     - Own check ``cells`` in the release run, seen to fail on a resized spare.
   * - F4
     - 1,855 logic cells in the channels stand a median 170 um from a cluster, and the plan said a fix there could
       use the tile's own spares, which lie inside the hardened tile.
     - medium
     - The plan states these cells as not served, with their distances, and that a fix there is made in the
       column logic that drives them or is not metal-only.
     - Floorplan check's note on the cells east of the column.
   * - F5
     - The plan's table of cells per unit came from an earlier placement, and the spare share was given on two
       bases (1.10% at insertion, 1.08% placed).
     - low
     - The table is release 1.2's, and the plan names the basis of each share.
     - Not tested (documents).
   * - F6
     - The plan said AOI21 and OAI21 stand in for most of the netlist's AO and OA cells, but the most frequent ones
       (AO32, OA332) need two or three spares.
     - low
     - Reason reworded.
     - Not tested (documents).
   * - G1
     - The metal-only stage's own check is random simulation: a new term that no pattern excites (a 32-bit
       compare with all ones) was dropped from a planted patch, and a change of that kind alone stopped the stage
       as having nothing to patch.
     - medium
     - The stage's messages say that its check is a simulation on random patterns, and the procedure judges every
       fix by sign-off's equivalence check against the new netlist, which proves it.
     - The trial's sign-off ``equiv``; the planted case is not in a test.
   * - G2
     - Nothing checked that only the nets whose pins changed were routed again: a moved M6 segment of another net,
       or a moved power stripe, passed.
     - medium
     - The stage writes the nets whose pins changed, and its layer comparison fails when any other net, supply
       nets included, has other wiring.
     - Layer comparison of the trial; seen to fail on a list that leaves out one changed net.
   * - G3
     - The trial froze exactly the layers that the stage's own report called unchanged, so the ``[frozen]``
       layers item could not fail.
     - medium
     - The trial freezes M6, M7 and V6, chosen before the stage runs.
     - The trial's sign-off ``frozen``.
   * - G4
     - The trial never ran the bench, so that the copy's bench reads the new ID was stated, not shown.
     - low
     - The trial runs sign-off's ``bench`` on the changed copy and ``gatesim`` on the patched netlist.
     - The trial's sign-off ``bench`` and ``gatesim``.
   * - G5
     - The trial took any stop of the stage as the expected one, a crash on a missing Liberty file included.
     - low
     - Only the message for want of a spare within the trial's reach counts.
     - The trial's stop run.
   * - G6
     - The fill check came after the cell check, which fires first on any change of the fill, so its own message
       could never show.
     - low
     - The fill is checked first.
     - Not tested.
   * - G7
     - The trial read the base layout in place, which a rebuild of the level could change under it, and its run
       record named a stale netlist figure and cluster mix.
     - low
     - The trial copies the base first; the record is written from the trial's own outputs.
     - ``runs/eco_trial.rst``.
   * - H1
     - The array's setup margin was shown only on a trial with release 1.2's tile and column: the commit that made
       the placement repair go on past unmendable ends quoted +11.6 ps, while the flow on the integrated layout read
       +3.5 ps after its hold repair, the worst path inside the ray setup with 9.4 ps of skew at global route.
     - medium
     - The margin is quoted only from sign-off on the integrated layouts of release 1.3.
     - Sign-off ``slack`` (setup at SS) in the record run of the release 1.3 candidate.
   * - H2
     - The array's power counted each tile at release 1.1's 11.352 mW where release 1.2's own tile read 11.189 mW,
       so renewing the figure would have counted 2.6 mW that no design change saved, and leaving it would have
       counted none of the tile's gating.
     - medium
     - The power configuration is renewed from the tile's own run in a commit of its own, and the 10% target is
       judged against the corrected release 1.2 figure, 195.751 mW less the SRAMs, with the recorded 198.365 mW
       given beside it.
     - Sign-off ``power`` in the record run; ``runs/power_recovery.rst``.
   * - H3
     - The column's gating commit named a register group's power that the breakdown does not give, and no bench,
       equivalence, mutant or power result.
     - low
     - The commit names the breakdown's figures and the change's results.
     - Not tested (documents).
   * - I1
     - The ECO's step that put delay cells in front of kept output buffers took one path for each port and mode,
       read the function mode's figure after a cell went in (18.4 ps where shift at FF stood at 6.1 ps), and
       logged stale figures, so its claim to meet the margin in every scene was false.
     - medium
     - The step is removed (I2).
     - The array's ECO log of the release 1.3 record run.
   * - I2
     - Those cells mended paths from ``aresetn`` through the ports' AND, which flat timing reads as the array does,
       since both port delays hang on one reference. Without them flat hold in shift at FF read +7.2 ps, while
       they took the array's setup at SS from +35.0 to +28.1 ps on ``axi_rvalid``.
     - medium
     - The step and its settings are removed; the layout's shift constraints with 10 ps more output hold stay.
     - Own check ``flat_timing`` and sign-off ``slack`` in the release 1.3 record run.
   * - I3
     - The 10 ps were not derived. On ``u_cfg_regs.write_ready`` to ``axi_wready`` flat timing loses 12.9 ps
       against the array, 5.6 ps to the later reference and 7.3 ps to lost reconvergence credit, since the flat
       reference is a tile register. The own flat check fails only under 0, so a return to +1.6 ps would pass it.
     - medium
     - The run record gives the split, and the ECO's own 10 ps hold margin stands on top of the 10 ps. The check
       keeps the specification's limit of 0; the release's +5 ps is judged from its figure in the README.
     - ``runs/array_margins.rst``; the README's flat timing row.
   * - I4
     - The comments gave one delay cell under 25 ps at SS, and it measured 26.1 ps.
     - low
     - Removed with the step.
     - Not tested (removed).
   * - I5
     - The own check ``cells`` counts hold buffers by the name that repair gives them, so cells of another step
       (``port_hold``) escape the 7% count.
     - low
     - No such cells remain. A later step that adds delay cells must name them as repair does.
     - Not tested.
   * - I6
     - The ECO's second round is judged against the layout's shift constraints, so the outputs' paths from
       ``aresetn`` read about 10 ps low there and start the round on every build, and the flow's shift figures no
       longer compare with earlier runs'.
     - low
     - Kept: the round repairs only what sign-off's constraints also ask with margin. The run record says which
       constraints the flow's shift figures follow.
     - ``runs/array_margins.rst``.
   * - I7
     - The layout's shift constraints opened with a long header citing a commit and a run figure.
     - low
     - Cut to two sentences; the figures stand in the run record.
     - Not tested (style).
   * - J1
     - A make of one level exported its ``TARGET_SDC`` to the makes of the other level, so ``make ci``, ``make
       signoff`` and ``make record`` synthesized and laid out the array against the tile's constraints, with no
       ``clk_axi``, port budgets or SRAM derates, and synthesis only warned. The first ECO trial on the new array
       stopped for that reason, on a register that the layout lacks.
     - high
     - ``TARGET_SDC`` is set in the Makefile and only a command line overrides it (commit 1a58f8e).
     - ``make -n`` from a parent make names ``isect_array.func.sdc``; the record run's and the release run's
       array layouts equal the working build's byte for byte; the ECO trial run again (``runs/eco_trial.rst``).
   * - J2
     - ``scripts/grade_paths.py`` took a tile's pins at the array as the top's, so hops between tiles and paths
       between a tile and the column never formed groups of their own.
     - medium
     - The tile instance is matched first.
     - ``tests/grade``, whose array case fails on the previous script.
   * - J3
     - The grade's SDC views depended only on their own file, which reads the part's, so a change of a budget in
       the part's file left the grade's views and their committed copies stale while the rebuilt check passed.
     - medium
     - Every SDC view of a level depends on all of the level's constraint files.
     - ``make -n handoff-committed`` after touching ``constraints/isect_tile.func.sdc`` writes all four views.
   * - J4
     - Flat timing at the grade ran only by hand, so the run that decides the release never measured it.
     - medium
     - ``make signoff`` runs ``check-flat_timing CHECK_GRADE=_g1333`` as the step ``flat_timing_g1333``, which
       ``signoff/pending`` lists as the grade's miss. The own check fails under 0; the +5 ps of hold is judged from
       its figure in the README, as in I3.
     - The release run's step ``flat_timing_g1333``.
   * - J5
     - The ECO log of the new array ends shift hold at FF at 0.0 ps on ``axi_wready``, with hold left unrepaired
       there.
     - medium
     - None needed: the flow reads shift against the layout's own constraints, which ask the outputs for 10 ps
       more hold than sign-off (I6). Sign-off reads +10.1 ps in shift and flat timing +7.6 ps.
     - Sign-off ``slack`` and the own check ``flat_timing`` in the record run.
   * - J6
     - Chained gate by gate and cut evenly, chains 9 to 18 start and end 250 to 360 um from their ports, and the
       scan wiring grows from 26.1 mm to 50.7 mm.
     - low
     - Kept for this release, with the figures in ``runs/grade_1333.rst``: two orders that keep each chain in a band
       of its own read 94 mm of links, or left chains far from their ports, and were not kept. The routed array has
       no violation.
     - Not fixed; the routed layout's ``routing`` and ``drc`` checks in the record run.
   * - J7
     - ``scripts/grade_paths.py`` accepted a slack of ``nan`` and counted it as met.
     - low
     - A slack that is not a finite number fails the script.
     - ``tests/grade``.
   * - J8
     - The stitch removes a scan output's tie cell when its net has one cell pin, even if the net also drives
       another port. It holds only because synthesis gives every port its own tie cell.
     - low
     - Left as it is; a change of the stitch now would move the layout after its checks.
     - Not tested.
   * - J9
     - The array grade's row in ``signoff/pending`` named no attempt at the array.
     - low
     - The reason says that the array was not laid out at the grade because the three attempts at its tile missed.
     - ``signoff/pending``.
   * - J10
     - The kit's M8 and M9 resistance raises the flow's drop estimate by 13 to 19% on those layers, away from
       sign-off's lower figure.
     - low
     - Kept: the flow's inputs now match sign-off's on these layers, and the gap lies in the power and supply that
       the flow assumes (``runs/grade_1333.rst``).
     - ``runs/grade_1333.rst``, the flow's drop estimate against sign-off's.
   * - J11
     - With the tile alone in ``CI_LEVELS`` the release run waited an hour for the array's grade run; the grade
       script opened with a usage text; the tile stages' comment read as a run history; the grade's tile power in
       the array's configuration is a copy that goes stale unless ``make power_config`` runs again.
     - low
     - The wait is skipped without the array, and the script's text is one line. The comment stays. The copied power
       is gone: each array configuration counts every tile at the power of the tile run that its macro's report
       names, for the part and for the grade.
     - ``make -n ci SIGNOFF_WHOLE=1 CI_LEVELS=isect_tile``; sign-off ``power`` at the array.
   * - K1
     - The SLVT cap step named each cell's LVT twin by the library cell that it found, and with both corners loaded
       after the clock tree and in the ECO that name matched two cells, so the step stopped the flow on its first
       candidate; the trial layouts never reached it because they stood under the cap.
     - high
     - The twin is kept by name, and the swap takes the first library cell of that name.
     - The tile's clock-tree database with the cap set to 15%: 1,081 cells back to LVT, worst setup slack 13.7 to
       13.8 ps, worst hold 6.09 to 6.08 ps.
   * - K2
     - In the tile's sign-off configurations the named port groups stood after ``"*"``, and the first entry that
       matches binds, so only the floor of ``"*"`` (30% in, 35% out) was checked: a stream output back at 60%
       still passed.
     - medium
     - The named groups come first in both configurations.
     - Sign-off's ``sdc`` check: with the groups first it failed on constraints with a stream output at 60% and a
       scan output at 36% (the review's run), and CI's early runs pass it on the released constraints.
   * - K3
     - The cap step let the worst setup slack fall as far as its 10 ps keep margin (13.7 to 10.3 ps on the tree's
       database at a cap of 15%), and never looked at hold.
     - medium
     - A swap stands only where the worst setup slack does not fall and the cell's hold slack does not fall under
       the hold margin.
     - As in K1.
   * - K4
     - 43 of the tile's port buffers are SLVT after the placement's repair, and the cap step leaves them, as they
       are kept from then on; the comment counted 660 ports where the tile has 692 signal ports.
     - low
     - The comment is corrected. The buffers stay: the repair sized them on late paths.
     - Own check ``cells`` in the record run.
   * - K5
     - The power breakdown counted a mended port buffer (``port_mend``) as logic.
     - low
     - Its pattern of port buffers takes ``port_mend`` too.
     - ``make power-breakdown`` in the record.
   * - K6
     - ``SYNTH_TARGET_SDC`` on a command line reached the other level's makes, so a make of the array would have
       synthesized it against the tile's constraints; the equivalence hints keep the level's own SDC.
     - low
     - A trial names ``SYNTH_TARGET_SDC_<level>``, which only that level reads. The hints are left, since no
       release synthesizes against other constraints than its layout's.
     - ``make -n LEVEL=isect_array synth SYNTH_TARGET_SDC_isect_tile=...`` names ``isect_array.func.sdc``.
   * - K7
     - The tile's committed timing and SDC views still held 40% budgets, so sign-off's ``rebuilt`` check would fail
       at both of the tile's configurations, and the plan named no "Hop budgets".
     - low
     - The views are renewed from the routed tile, and the plan gives the budgets and their derivation.
     - Sign-off ``rebuilt`` in the record run.
   * - L1
     - The flat check's function sessions in OpenSTA took 12.5 to 25 minutes at 13 GB, not the 3.5 minutes and 7 GB
       that the tools' notes gave, against the check's limit of 30 minutes, and the release runs them beside the
       array's grade sign-off.
     - high
     - Function is timed in the router's timer again (18 seconds), whose reading of the port-to-port paths is the
       lower one; shift alone runs in OpenSTA (3.5 to 8 minutes). The notes give the measured times.
     - Steps ``checks`` and ``flat_timing_g1333`` of the release run, with their times.
   * - L2
     - The ECO's 45 ps setup margin acted on the AXI4-Lite outputs from ``aresetn``, which the router's timer reads
       about 9 ps below sign-off, not on the L1 ports that the comment named; against 35 ps, sign-off read +36.4 ps
       and not +37.1 ps.
     - medium
     - The comments give the trial's figures. The margin stays at 45 ps, whose function hold at FF read +9.9 ps
       against +7.7 ps.
     - Run record "The array's setup at its ports", trials; ``slack`` in the record run.
   * - L3
     - The ECO's pick of the reference register, one for both corners, is still not sign-off's, one for each corner:
       at SS it stands about 4 ps of arrival off, so the flow reads the port paths some 4 ps better than sign-off.
     - medium
     - The comments say so. A mode for each corner in the ECO was not tried.
     - Run record "The array's setup at its ports".
   * - L4
     - The change left the array's committed views and the recorded figures stale, so ``rebuilt`` and ``record``
       would fail at the array.
     - medium
     - The views are renewed from the new layout, and the figures recorded on a clean clone.
     - Sign-off ``rebuilt`` and ``record`` in the release run.
   * - L5
     - The comments cited a run record that did not yet exist, and one still said that the ECO repairs setup to
       15 ps.
     - low
     - The run record is written and the comment corrected.
     - Run record "The array's setup at its ports".
   * - L6
     - OpenSTA gives the net of an unconnected pin as NULL, so the annotation list printed some 5,900 warnings a
       session, which would bury a real parasitics warning.
     - low
     - The list skips NULL.
     - The flat check's logs of the release run.
   * - L7
     - With the routed constraints the ECO extracts the layout twice before its first repair, the two extractions
       equal but for their date (some 40 s at the array).
     - low
     - Left, so that the released layout keeps the ECO's code path that built it.
     - None; listed here.
   * - M1
     - The tool row, the run record and the check's header said that sign-off takes the reference register late at
       one end and early at the other, over the whole tree. It splits only clk_axi's source latency, from clk
       through the trunk and the divider to the test mux (478.7 and 424.9 ps at SS), and takes the tree after the
       mux once.
     - medium
     - Reworded in the rows, the record, the check's header and the comments, with 53.8 ps at SS and 33.5 ps at FF.
     - The review's OpenSTA sessions on the sign-off run's layout and parasitics.
   * - M2
     - The record's claim that no layout meets setup at SS and hold at FF in sign-off's reading used thresholds of
       104 and 46 ps; they are 87.8 and 41.5 ps, a ratio of 2.12, and wire delay scales by about 1.4 against the
       cells' 2.2.
     - medium
     - Corrected: both layouts have 2.18 to 2.19, the best balance leaves about -0.7 ps, and a path with some 3 ps
       more of pure wire delay at FF might reach zero; that was not tried, and the record says so.
     - Run record "The AXI4-Lite reset at 45% of its period".
   * - M3
     - The tool row names a whole sign-off item that spans every output endpoint, so a later miss on another output
       would pass as listed.
     - medium
     - ``port_paths`` times every other path into an output in a session of its own, with the constraints as
       sign-off reads them, and fails on any negative slack.
     - ``make check-port_paths``.
   * - M4
     - Nothing timed these paths at the 1.333 GHz grade, whose tool row cited the part's check.
     - medium
     - ``port_paths`` reads the grade's constraints with ``CHECK_GRADE=_g1333`` and runs as a step of ``make
       signoff`` beside flat timing at the grade.
     - ``make check-port_paths CHECK_GRADE=_g1333``.
   * - M5
     - The route gate passed any value on a listed item: a made-up -400 ps passed, and the rows gave no figure.
     - medium
     - Each row opens with its figure, and a miss worse than it by more than 0.5 ps (or by one marker) fails.
     - The made-up report fails the gate; the array's build passes it with its rows.
   * - M6
     - The flat check's function result printed a TNS that still held the paths it leaves out.
     - low
     - The figure says that it holds them.
     - The flat check's logs.
   * - M7
     - The README still said that the part is signed off, with the array's setup at +36.4 ps.
     - low
     - The README gives the array's sign-off as OPEN on the tool row, with the figures of the record run.
     - README.
   * - M8
     - ``route-check`` did not depend on ``final``, so a parallel make could judge the previous build's reports;
       no planted fault tests the check's hold side.
     - low
     - ``route-check`` depends on ``final``. The hold side has no planted fault; it is listed here.
     - None for the hold side; listed here.
