  // SHARED STEPS
  logic [31:0] row_pairs [ROWS];
  longint row_edges [ROWS];                      // edge at which each read was taken

  task automatic read_row_pairs();
    for (int row = 0; row < ROWS; row++) begin
      axi_read(REG_ROW_PAIRS + 12'(4 * row), row_pairs[row]);
      row_edges[row] = axi_ar_edge;
    end
  endtask

  // Pairs each row took since the last read_row_pairs
  task automatic expect_row_pairs(input logic [31:0] expected [ROWS], input string what);
    logic [31:0] previous [ROWS];
    previous = row_pairs;
    read_row_pairs();
    for (int row = 0; row < ROWS; row++)
      if (row_pairs[row] - previous[row] !== expected[row])
        fail($sformatf("%s: row %0d took %0d pairs, expected %0d", what, row, row_pairs[row] - previous[row],
                       expected[row]));
  endtask

  task automatic wait_cluster_edge();
    @(posedge clk_cluster);
    #(test_ns);
  endtask

  task automatic wait_fetch(input logic [LEAF_W-1:0] pointer, input int timeout);
    longint start;
    start = cycle;
    while (!fetches_of.exists(pointer) && cycle - start < timeout)
      cycles(1);
    if (!fetches_of.exists(pointer))
      fail($sformatf("leaf %06h never fetched", pointer));
  endtask

  // The contents of a leaf change only once every fetch decided before has been sent, since a fetch sent
  // later would give rays linked before the invalidate the new contents.
  task automatic wait_fetches_issued();
    int quiet;
    quiet = 0;
    while (quiet < 8) begin
      cycles(1);
      quiet = (l1_req_valid === 1'b1) ? 0 : quiet + 1;
    end
  endtask

  function automatic int fetch_count(input logic [LEAF_W-1:0] pointer);
    return fetches_of.exists(pointer) ? fetches_of[pointer] : 0;
  endfunction

  // Asserts rst_n for its minimum length now and returns once the release edge has passed
  task automatic pulse_core_reset();
    core_reset_length = CORE_RESET_MIN;
    core_reset_hold = CORE_RESET_MIN;
    cycles(1);
    while (!rst_n)
      cycles(1);
    cycles(1);
  endtask

  task automatic wait_core_release();
    while (core_reset_hold > 0 || !rst_n || core_reset_at > cycle)
      cycles(1);
    cycles(1);
  endtask

  task automatic wait_axi_release();
    while (axi_reset_hold > 0 || axi_reset_at > cycle || !aresetn)
      cycles(1);
    cycles(2);
  endtask

  task automatic ray_burst(input int set, input int first, input int count);
    for (int n = first; n < first + count; n++)
      queue_ray(set_ray(set, n));
  endtask

  // Every leaf that the rays since the reset name must have been fetched since the reset
  task automatic expect_refetched(input int set, input int first, input int count, input string what);
    for (int n = first; n < first + count; n++) begin
      logic [LEAF_W-1:0] pointer;
      pointer = leaf_pointer[ray_leaf[set_ray(set, n)]];
      if (!fetches_of.exists(pointer)) begin
        fail($sformatf("%s: leaf %06h used without a fetch since the core reset", what, pointer));
        return;
      end
    end
  endtask

  task automatic traffic_defaults();
    hit_ready_percent = 100;
    hit_ready_from = 0;
    l1_latency = 24;
    l1_latency_spread = 0;
    l1_gap_percent = 0;
    l1_ready_percent = 100;
    l1_ready_from = 0;
  endtask

  task automatic traffic_rough();
    hit_ready_percent = 75;
    l1_latency = 10;
    l1_latency_spread = 40;
    l1_gap_percent = 25;
    l1_ready_percent = 80;
  endtask

  // WORKLOAD
  // All-sphere leaves, each resident in every row once the copies are in, with the store kept full.
  localparam int WARMUP = 600;

  task automatic test_workload();
    logic [31:0] value;
    logic [31:0] pairs_start [ROWS];
    longint edges_start [ROWS];
    longint window;
    longint start;
    int rays;
    real interval;
    real worst;
    watchdog_cycles = 9000;
    l1_latency = 30;

    axi_read(REG_LANES, value);
    $display("FIGURE lanes %0d", value);
    if (value != LANES)
      fail($sformatf("LANES reads %0d, the package has %0d", value, LANES));
    expect_register(REG_ID, ID_VALUE, "identification");

    // The window is a whole number of intervals, so a row at full rate shows exactly INTERVAL
    window = (2400 / (2 * INTERVAL)) * 2 * INTERVAL;
    rays = int'((WARMUP + window) * ROWS / INTERVAL) + RAY_ENTRIES + 64;
    ray_burst(SET_SUSTAINED, 0, rays);
    cycles(WARMUP);

    wait_cluster_edge();
    start = cycle;
    read_row_pairs();
    for (int row = 0; row < ROWS; row++) begin
      pairs_start[row] = row_pairs[row];
      edges_start[row] = row_edges[row];
    end
    wait_edge(start + window);
    read_row_pairs();

    worst = 0.0;
    for (int row = 0; row < ROWS; row++) begin
      longint pairs;
      pairs = row_pairs[row] - pairs_start[row];
      interval = (pairs > 0) ? real'(row_edges[row] - edges_start[row]) / real'(pairs) : real'(window);
      $display("row %0d: %0d pairs in %0d cycles, one every %.2f", row, pairs, row_edges[row] - edges_start[row],
               interval);
      if (interval > worst)
        worst = interval;
    end
    $display("FIGURE row_pair_interval %.2f", worst);
    if (worst > real'(INTERVAL) + 0.001)
      fail($sformatf("a row finishes a pair every %.2f cycles, the plan gives %0d", worst, INTERVAL));

    wait_idle(3000, "workload");
    check_counters("workload");
  endtask

  // LATENCY
  // One ray at a time on resident leaves of every kind mix: all spheres, all disks, alternating, in pairs.
  task automatic test_latency();
    int shortest;
    watchdog_cycles = 16000;

    for (int leaf = 0; leaf < ARRAY_ALTERNATING_LEAVES; leaf++) begin
      queue_ray(leaf_ray(set_leaf(SET_ALTERNATING, leaf), 0), cycle + 2);
      wait_idle(400, "latency warm-up");
    end

    shortest = 1 << 30;
    latency_measure = 1'b1;
    latency_most = 0;
    for (int round = 1; round <= 3; round++)
      for (int leaf = 0; leaf < ARRAY_ALTERNATING_LEAVES; leaf++) begin
        queue_ray(leaf_ray(set_leaf(SET_ALTERNATING, leaf), round), cycle + 2);
        wait_idle(400, "latency");
        if (last_hit_latency < shortest)
          shortest = last_hit_latency;
      end
    latency_measure = 1'b0;
    $display("request to hit, leaf resident, no contention: %0d to %0d cycles", shortest, latency_most);
    $display("FIGURE hit_latency_cycles %0d", latency_most);
    if (latency_most > LATENCY_LIMIT)
      fail($sformatf("request to hit takes %0d cycles, above %0d", latency_most, LATENCY_LIMIT));
    if (fetch_count(leaf_pointer[set_leaf(SET_ALTERNATING, 0)]) != 1)
      fail("a resident leaf was fetched again");
    test_contended();
    check_counters("latency");
  endtask

  // A row that started a pair less than RESTART_GAP earlier starts the next one only on its grid
  function automatic int allowed_start(input int gap);
    while (gap < RESTART_GAP && gap % INTERVAL != 0)
      gap++;
    return gap;
  endfunction

  // D2: two rays on one resident leaf, so one row, the second taken `spacing` edges after the first. The first
  // is uncontended. The second starts at the first cycle that the row's grid allows, or one later when its
  // ray-store write waited for the first one's dispatch read, and its request to hit stays within the latency
  // budget plus INTERVAL - 1, or within the 120-cycle bound once the first pair is RESTART_GAP old.
  task automatic test_contended();
    int leaf;
    int number;
    int spacing;
    int first;
    int second;
    int wait_least;
    int contended_most;
    int limit;
    int spacings [$];
    leaf = set_leaf(SET_ALTERNATING, 0);
    number = 4;
    contended_most = 0;

    // Every spacing up to past one interval, then both sides of each grid point and of RESTART_GAP
    for (spacing = 1; spacing <= INTERVAL + 2; spacing++)
      spacings.push_back(spacing);
    for (int point = 2 * INTERVAL; point <= RESTART_GAP + INTERVAL; point += INTERVAL) begin
      spacings.push_back(point - INTERVAL / 2);
      spacings.push_back(point - 1);
      spacings.push_back(point);
      spacings.push_back(point + 1);
    end
    for (spacing = RESTART_GAP - 2; spacing <= RESTART_GAP + 1; spacing++)
      spacings.push_back(spacing);

    foreach (spacings[trial]) begin
      spacing = spacings[trial];
      accept_log.delete();
      accept_tags.delete();
      queue_ray(leaf_ray(leaf, number), cycle + 2);
      queue_ray(leaf_ray(leaf, number + 1), cycle + 2 + spacing);
      number += 2;
      wait_idle(600, $sformatf("two rays on one row %0d cycles apart", spacing));
      if (accept_log.size() != 2) begin
        fail($sformatf("two rays %0d cycles apart: %0d requests taken", spacing, accept_log.size()));
        continue;
      end
      spacing = int'(accept_log[1] - accept_log[0]);
      first = tag_latency[accept_tags[0]];
      second = tag_latency[accept_tags[1]];
      wait_least = allowed_start(spacing) - spacing;
      limit = (spacing < RESTART_GAP) ? LATENCY_BUDGET + INTERVAL - 1 : LATENCY_LIMIT;
      if (verbose)
        $display("rays %0d apart: %0d and %0d cycles, grid wait at least %0d", spacing, first, second, wait_least);
      if (first > LATENCY_LIMIT)
        fail($sformatf("an uncontended ray took %0d cycles, above %0d", first, LATENCY_LIMIT));
      if (second - first < wait_least)
        fail($sformatf("a ray %0d cycles behind another on its row started %0d cycles after it, off the row's grid",
                       spacing, spacing + second - first));
      if (second - first > allowed_start(spacing + 1) - spacing)
        fail($sformatf("a ray %0d cycles behind another on its row started %0d cycles after it, later than the grid",
                       spacing, spacing + second - first));
      if (second > limit)
        fail($sformatf("a ray %0d cycles behind another on its row took %0d cycles, above %0d", spacing, second,
                       limit));
      if (spacing < RESTART_GAP && second > contended_most)
        contended_most = second;
    end
    $display("FIGURE contended_hit_latency_cycles %0d", contended_most);
  endtask

  // LEAF RACES
  task automatic test_leaf_races();
    int leaf;
    logic [LEAF_W-1:0] pointer;
    longint start;
    int base;
    int number;
    watchdog_cycles = 30000;

    // Two back-to-back requests on one missing leaf
    leaf = set_leaf(SET_RANDOM, 0);
    pointer = leaf_pointer[leaf];
    accept_log.delete();
    start = cycle + 4;
    queue_ray(leaf_ray(leaf, 0), start);
    queue_ray(leaf_ray(leaf, 1), start);
    wait_idle(600, "two rays on a missing leaf");
    if (fetch_count(pointer) != 1)
      fail($sformatf("two rays on one missing leaf gave %0d fetches", fetch_count(pointer)));
    if (accept_log.size() != 2)
      fail("two requests offered, not two taken");
    else if (accept_log[1] != accept_log[0] + 1)
      $display("note: the two requests on one missing leaf were taken %0d cycles apart",
               accept_log[1] - accept_log[0]);

    // A request on a resident slot around the cycle its count falls to zero
    queue_ray(leaf_ray(leaf, 2), cycle + 2);
    wait_idle(400, "count calibration");
    base = last_hit_latency;
    number = 3;
    for (int offset = -12; offset <= 2; offset++) begin
      start = cycle + 4;
      queue_ray(leaf_ray(leaf, number), start);
      queue_ray(leaf_ray(leaf, number + 1), start + base + offset);
      number += 2;
      wait_idle(800, $sformatf("second ray %0d cycles from the first one's hit", offset));
      if (fetch_count(pointer) != 1)
        fail($sformatf("a ray on resident leaf %06h started a fetch, %0d cycles from the last release", pointer,
                       offset));
    end

    // Misses on other leaves so the slots are taken again, with the first leaf between them
    traffic_rough();
    for (int round = 0; round < 3; round++)
      for (int other = 1; other <= 12; other++) begin
        queue_ray(leaf_ray(set_leaf(SET_RANDOM, other), round));
        if (other % 4 == 0)
          queue_ray(leaf_ray(leaf, number++));
      end
    wait_idle(3000, "slot reuse");
    traffic_defaults();

    // A request on a filling slot around the cycle its last beat lands
    l1_latency = 8;
    for (int offset = -6; offset <= 8; offset++) begin
      int filling;
      logic [LEAF_W-1:0] filling_pointer;
      filling = set_leaf(SET_RANDOM, 26 + offset);
      filling_pointer = leaf_pointer[filling];
      l1_last_beat_delay = 40;
      queue_ray(leaf_ray(filling, 0), cycle + 2);
      wait_fetch(filling_pointer, 100);
      queue_ray(leaf_ray(filling, 1), last_fetch_edge + 40 + offset);
      wait_idle(800, $sformatf("ray %0d cycles from the last beat of its leaf", offset));
      if (fetch_count(filling_pointer) != 1)
        fail($sformatf("a ray on filling leaf %06h started a fetch, %0d cycles from the last beat",
                       filling_pointer, offset));
    end
    traffic_defaults();

    // Every slot held by waiting rays: the hit queues fill, so no row dispatches, and a miss must wait in
    // the intake register until slots free
    hit_ready_percent = 0;
    for (int n = 0; n < 80; n++)
      queue_ray(leaf_ray(set_leaf(SET_RANDOM, 36 + n % 4), 40 + n));
    cycles(400);
    for (int other = 0; other < ARRAY_RANDOM_LEAVES; other++)
      queue_ray(leaf_ray(set_leaf(SET_RANDOM, other), 50));
    cycles(400);
    $display("every slot held: %0d rays in flight, %0d waiting to be taken", rays_held, send_queue.size());
    if (send_queue.size() == 0)
      fail("40 leaves with rays waiting on each all found slots");
    hit_ready_percent = 100;
    wait_idle(3000, "every slot held");
    check_counters("leaf races");

    // Hot leaves in every slot of every row, the first burst filling the whole store
    for (int slot = 0; slot < SLOTS_PER_ROW; slot++)
      hot_leaf_round(slot, (slot == 0) ? RAY_ENTRIES : 4 * (HOT_RAYS_LEAST + 1) + 4 * slot);
  endtask

  // HOT LEAVES
  // A burst on one leaf while it fills. One miss on each of ROWS x slot other leaves first takes the slots below
  // `slot` in every row, since each miss goes to the row with the fewest rays waiting, so the hot leaf and its
  // three copies land in slot `slot` of all four rows, each with at least HOT_RAYS_LEAST rays linked. A slot
  // count that stops short of zero after such a burst keeps the leaf resident, so 32 misses on other leaves,
  // which take every slot when each count is back at zero, must leave it to be fetched again.
  localparam int HOT_RAYS_LEAST = 16;

  task automatic wait_taken(input int timeout);
    longint start;
    start = cycle;
    while ((send_queue.size() > 0 || presenting) && cycle - start < timeout)
      cycles(1);
  endtask

  task automatic hot_leaf_round(input int slot, input int burst);
    int hot;
    int earlier;
    logic [LEAF_W-1:0] pointer;
    logic [31:0] pairs;
    string what;
    what = $sformatf("hot leaf in slot %0d, %0d rays", slot, burst);
    hot = set_leaf(SET_SUSTAINED, slot);
    pointer = leaf_pointer[hot];
    traffic_defaults();
    pulse_core_reset();
    wait_core_release();

    // The L1 holds its answers until every ray is linked
    l1_hold = 1;
    for (int n = 0; n < ROWS * slot; n++)
      queue_ray(leaf_ray(set_leaf(SET_RANDOM, n), 0), cycle + 2);
    for (int n = 0; n < burst; n++)
      queue_ray(leaf_ray(hot, n), cycle + 2);
    wait_taken(2 * RAY_ENTRIES + 100);
    if (send_queue.size() > 0 || presenting)
      fail($sformatf("%s: %0d rays not taken with %0d held", what, send_queue.size() + presenting, rays_held));
    cycles(8);
    l1_hold = 0;
    wait_idle(4000, what);
    if (fetch_count(pointer) != ROWS)
      fail($sformatf("%s: %0d fetches of the hot leaf, one a row expected", what, fetch_count(pointer)));
    for (int row = 0; row < ROWS; row++) begin
      axi_read(REG_ROW_PAIRS + 12'(4 * row), pairs);
      if (pairs < slot + HOT_RAYS_LEAST)
        fail($sformatf("%s: row %0d took %0d pairs, fewer than %0d on the hot leaf", what, row, pairs - slot,
                       HOT_RAYS_LEAST));
      if (verbose)
        $display("%s: row %0d took %0d pairs of the hot leaf", what, row, pairs - slot);
    end
    check_counters(what);

    // Every slot taken by a miss on a leaf of its own, then the hot leaf again
    l1_hold = 1;
    for (int n = 0; n < SLOTS; n++)
      queue_ray(set_ray(SET_SPECIAL, SLOTS * slot + n), cycle + 2);
    wait_taken(200);
    cycles(8);
    l1_hold = 0;
    wait_idle(2000, {what, ": misses on every slot"});
    earlier = fetch_count(pointer);
    queue_ray(leaf_ray(hot, burst), cycle + 2);
    wait_idle(600, {what, ": hot leaf after the misses"});
    if (fetch_count(pointer) != earlier + 1)
      fail($sformatf("%s: the hot leaf was used without a fetch after 32 misses took every slot", what));
    check_counters({what, ": misses on every slot"});
  endtask

  // COLUMNS
  task automatic test_columns();
    watchdog_cycles = 20000;
    ray_burst(SET_COLUMNS, 0, ARRAY_COLUMNS_RAYS);
    wait_idle(3000, "columns");

    // Special and extreme values in every column, each ray on a leaf of its own. The misses spread over the
    // rows by their waiting rays, so every tile computes some, and the row counts are shown.
    read_row_pairs();
    hit_ready_percent = 75;
    l1_latency = 10;
    l1_latency_spread = 40;
    ray_burst(SET_SPECIAL, 0, ARRAY_SPECIAL_RAYS);
    wait_idle(12000, "special values in every column");
    traffic_defaults();
    begin
      logic [31:0] previous [ROWS];
      previous = row_pairs;
      read_row_pairs();
      $display("special values: rows took %0d, %0d, %0d and %0d pairs", row_pairs[0] - previous[0],
               row_pairs[1] - previous[1], row_pairs[2] - previous[2], row_pairs[3] - previous[3]);
    end
    test_divisors();
    check_counters("columns");
  endtask

  // DIVISORS IN [1.625, 1.75)
  // The eight disks of a divisor leaf meet its rays at one t, each with den = d·n in the sixth eighth of [1, 2), so
  // every tile divides by such a den twice a pair, and a quotient that comes out short wins the row. The leaves go
  // resident in every row as the copies come in, and each row must take DIVISOR_PAIRS_LEAST of the rays.
  localparam int DIVISOR_PAIRS_LEAST = 100;

  task automatic test_divisors();
    logic [31:0] previous [ROWS];
    read_row_pairs();
    previous = row_pairs;
    ray_burst(SET_DIVISORS, 0, ARRAY_DIVISORS_RAYS);
    wait_idle(6000, "divisors in [1.625, 1.75)");
    read_row_pairs();
    $display("divisors in [1.625, 1.75): rows took %0d, %0d, %0d and %0d pairs", row_pairs[0] - previous[0],
             row_pairs[1] - previous[1], row_pairs[2] - previous[2], row_pairs[3] - previous[3]);
    for (int row = 0; row < ROWS; row++)
      if (row_pairs[row] - previous[row] < DIVISOR_PAIRS_LEAST)
        fail($sformatf("divisors in [1.625, 1.75): row %0d took %0d pairs, fewer than %0d", row,
                       row_pairs[row] - previous[row], DIVISOR_PAIRS_LEAST));
  endtask

  // INTAKE
  task automatic test_intake();
    int leaves [ROWS];
    int number [ROWS];
    longint start;
    watchdog_cycles = 12000;

    // One leaf in each row: each miss goes to the row with the fewest rays waiting, the lowest on a tie, and
    // the rays wait on their fills
    read_row_pairs();
    l1_hold = 1;
    for (int row = 0; row < ROWS; row++) begin
      leaves[row] = set_leaf(SET_RANDOM, 2 + row);
      number[row] = 1;
      queue_ray(leaf_ray(leaves[row], 0), cycle + 4);
    end
    cycles(40);
    l1_hold = 0;
    wait_idle(600, "intake warm-up");
    expect_row_pairs('{1, 1, 1, 1}, "four misses while the others wait");

    // Bursts at full rate on three rows, with one ray on the idle row's resident leaf in the middle
    intake_count = 1'b1;
    for (int round = 0; round < 16; round++) begin
      int idle;
      idle = round % ROWS;
      for (int beat = 0; beat < 12; beat++) begin
        int row;
        row = (idle + 1 + beat % 3) % ROWS;
        queue_ray(leaf_ray(leaves[row], number[row]++));
        if (beat == 5 + round % 4)
          queue_ray(leaf_ray(leaves[idle], number[idle]++));
      end
      cycles(40 + 4 * (round % 5));
    end
    wait_idle(1500, "intake bursts");
    intake_count = 1'b0;
    $display("intake bursts: req_ready low in %0d of %0d cycles with a request offered", intake_stalls,
             intake_offered);

    // Random traffic over every leaf, with back-pressure and gaps
    traffic_rough();
    start = cycle;
    for (int n = 0; n < 400; n++) begin
      if (!chance(75))
        start += random_below(6);
      queue_ray(set_ray(SET_RANDOM, random_below(ARRAY_RANDOM_RAYS)), start);
    end
    wait_idle(6000, "random traffic");
    traffic_defaults();
    check_counters("intake");
  endtask

  // SINGLE LEAF
  task automatic test_single_leaf();
    logic [31:0] pairs_start [ROWS];
    longint edges_start [ROWS];
    longint pairs;
    longint span;
    real rate;
    watchdog_cycles = 6000;

    // The leaf goes resident in one row first, so every later fetch of it is a copy
    queue_ray(set_ray(SET_SINGLE_LEAF, 1023), cycle + 2);
    wait_idle(400, "single leaf warm-up");
    ray_burst(SET_SINGLE_LEAF, 0, (300 + 1200) * ROWS / INTERVAL + RAY_ENTRIES + 64);
    cycles(300);
    wait_cluster_edge();
    read_row_pairs();
    for (int row = 0; row < ROWS; row++) begin
      pairs_start[row] = row_pairs[row];
      edges_start[row] = row_edges[row];
    end
    cycles(1200);
    read_row_pairs();

    pairs = 0;
    span = 0;
    for (int row = 0; row < ROWS; row++) begin
      pairs += row_pairs[row] - pairs_start[row];
      span += row_edges[row] - edges_start[row];
      $display("row %0d: %0d pairs", row, row_pairs[row] - pairs_start[row]);
      if (row_pairs[row] == pairs_start[row])
        fail($sformatf("row %0d took no pair of the single-leaf batch", row));
    end
    rate = real'(pairs) * ROWS / real'(span);
    $display("FIGURE single_leaf_pairs_per_cycle %.3f", rate);
    if (rate * INTERVAL <= 3.0)
      fail($sformatf("a single-leaf batch runs %.3f pairs per cycle, less than four rows' worth", rate));

    wait_idle(3000, "single leaf");
    if (count_fetches < ROWS)
      fail($sformatf("a batch on one leaf made %0d fetches, so not every row holds it", count_fetches));
    expect_register(REG_COPY_FETCHES, count_fetches[31:0] - 1, "copies of a leaf resident in row 0");

    // The leaf is resident in every row with no ray waiting, so single rays go to the lowest row
    read_row_pairs();
    for (int n = 0; n < 3; n++) begin
      queue_ray(set_ray(SET_SINGLE_LEAF, 1000 + n), cycle + 2);
      wait_idle(400, "single rays on a leaf held by every row");
    end
    expect_row_pairs('{3, 0, 0, 0}, "single rays on a leaf held by every row");
    check_counters("single leaf");
  endtask

  // INVALIDATE
  task automatic test_invalidate();
    int sphere_leaf;
    int disk_leaf;
    int mixed_leaf;
    int paired_leaf;
    logic [LEAF_W-1:0] reused;
    logic [LEAF_W-1:0] other;
    int earlier;
    watchdog_cycles = 9000;
    sphere_leaf = set_leaf(SET_ALTERNATING, 0);
    disk_leaf = set_leaf(SET_ALTERNATING, 1);
    mixed_leaf = set_leaf(SET_ALTERNATING, 2);
    paired_leaf = set_leaf(SET_ALTERNATING, 3);
    reused = leaf_pointer[sphere_leaf];
    other = leaf_pointer[mixed_leaf];

    // Rays waiting on a resident slot: the hit queues are held full so they cannot be dispatched
    queue_ray(leaf_ray(sphere_leaf, 0), cycle + 2);
    wait_idle(400, "invalidate warm-up");
    queue_ray(leaf_ray(paired_leaf, 0), cycle + 2);
    wait_idle(400, "invalidate warm-up");
    hit_ready_percent = 0;
    for (int n = 1; n <= 72; n++)
      queue_ray(leaf_ray(paired_leaf, n));
    cycles(240);
    for (int n = 1; n <= 4; n++)
      queue_ray(leaf_ray(sphere_leaf, n));
    cycles(24);
    wait_fetches_issued();
    earlier = fetch_count(reused);
    l1_content[reused] = disk_leaf;
    axi_write(REG_CTRL, 32'h3);
    for (int n = 0; n < 4; n++)
      queue_ray_as(leaf_ray(disk_leaf, n), reused, 0);
    hit_ready_percent = 100;
    wait_idle(3000, "invalidate with rays waiting");
    if (fetch_count(reused) <= earlier)
      fail("rays after an invalidate used the leaf fetched before it");
    expect_register(REG_CTRL, 32'h1, "INVALIDATE reads 0");

    // A fill in flight: it completes into the stale slot and serves the rays linked to it
    l1_latency = 90;
    for (int n = 1; n <= 3; n++)
      queue_ray(leaf_ray(mixed_leaf, n), cycle + 2);
    wait_fetch(other, 100);
    cycles(12);
    wait_fetches_issued();
    l1_latency = 24;
    earlier = fetch_count(other);
    l1_content[other] = disk_leaf;
    axi_write(REG_CTRL, 32'h3);
    for (int n = 4; n < 7; n++)
      queue_ray_as(leaf_ray(disk_leaf, n), other, 0);
    wait_idle(3000, "invalidate with a fill in flight");
    if (fetch_count(other) <= earlier)
      fail("rays after an invalidate joined a fill that started before it");

    // An idle invalidate: a stale slot matches no new ray
    l1_content[reused] = sphere_leaf;
    axi_write(REG_CTRL, 32'h3);
    earlier = fetch_count(reused);
    queue_ray(leaf_ray(sphere_leaf, 5), cycle + 2);
    wait_idle(600, "ray after an idle invalidate");
    if (fetch_count(reused) != earlier + 1)
      fail("a ray after an invalidate matched a stale slot");
    check_counters("invalidate");
  endtask

  // REGISTERS
  logic [11:0] unmapped [7] = '{12'h030, 12'h034, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] old_value;
    logic answered;
    logic read_answered;
    int leaf;
    longint planned;
    watchdog_cycles = 9000;

    // Reset values and the map
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_LANES, LANES, "LANES");
    expect_register(REG_CTRL, 32'h1, "CTRL after reset");
    expect_register(REG_STATUS, 32'h2, "STATUS after reset");
    for (int address = 'h10; address <= 'h2C; address += 4)
      expect_register(12'(address), 0, "counter after reset");
    expect_register(12'h001, ID_VALUE, "byte offset ignored");
    expect_register(12'h006, LANES, "byte offset ignored");
    expect_register(12'h00B, 32'h1, "byte offset ignored");
    foreach (unmapped[i])
      expect_register(unmapped[i], 0, "unmapped");

    // Read-only and unmapped writes are ignored
    axi_write(REG_ID, 32'h0);
    axi_write(REG_LANES, 32'hFFFF_FFFF);
    axi_write(REG_RAYS_IN, 32'h5);
    axi_write(REG_ROW_PAIRS + 12'h4, 32'h7);
    axi_write(12'h030, 32'hFFFF_FFFF);
    axi_write(12'hFFC, 32'hFFFF_FFFE);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_LANES, LANES, "LANES after a write");
    expect_register(REG_RAYS_IN, 0, "RAYS_IN after a write");
    expect_register(REG_ROW_PAIRS + 12'h4, 0, "ROW1_PAIRS after a write");
    expect_register(12'h030, 0, "unmapped after a write");
    expect_register(REG_CTRL, 32'h1, "CTRL after other writes");

    // Only wstrb[0] counts
    axi_write_full(REG_CTRL, 32'h0, 4'b1110, 0, 0, answered);
    expect_register(REG_CTRL, 32'h1, "CTRL write without wstrb[0]");
    axi_write_full(REG_CTRL, 32'hFFFF_FF00, 4'b0001, 0, 0, answered);
    note_ctrl_write(REG_CTRL, 32'hFFFF_FF00, 4'b0001);
    expect_register(REG_CTRL, 32'h0, "CTRL write of 0 in byte 0");

    // Address and data apart, and late responses
    axi_write_full(REG_CTRL, 32'h1, 4'b0001, 3, 2, answered);
    note_ctrl_write(REG_CTRL, 32'h1, 4'b0001);
    expect_register(REG_CTRL, 32'h1, "CTRL, address first");
    axi_write_full(REG_CTRL, 32'h0, 4'b0001, -3, 0, answered);
    note_ctrl_write(REG_CTRL, 32'h0, 4'b0001);
    axi_read_full(REG_CTRL, 3, value, answered);
    if (value !== 32'h0)
      fail($sformatf("CTRL, data first, reads %08h", value));

    // Requests wait while ENABLE is 0 and go in once it is 1
    leaf = set_leaf(SET_RANDOM, 5);
    for (int n = 0; n < 4; n++)
      queue_ray(leaf_ray(leaf, n));
    cycles(40);
    if (rays_held != 0)
      fail("requests taken while ENABLE is 0");
    axi_write(REG_CTRL, 32'h1);
    wait_idle(600, "requests after ENABLE");

    // A write and a read of CTRL taken in one cycle: the read gives the value from before
    fork
      axi_write_full(REG_CTRL, 32'h0, 4'b0001, 0, 0, answered);
      axi_read_full(REG_CTRL, 0, old_value, read_answered);
    join
    note_ctrl_write(REG_CTRL, 32'h0, 4'b0001);
    if (axi_aw_edge == axi_ar_edge) begin
      if (old_value !== 32'h1)
        fail($sformatf("a read with a write of CTRL in one cycle gives %08h, not the old value", old_value));
    end else begin
      $display("note: the write and read of CTRL were taken at edges %0d and %0d", axi_aw_edge, axi_ar_edge);
    end
    axi_write(REG_CTRL, 32'h1);

    // IDLE while a fetch is outstanding
    l1_hold = 1;
    leaf = set_leaf(SET_RANDOM, 6);
    queue_ray(leaf_ray(leaf, 0));
    wait_fetch(leaf_pointer[leaf], 100);
    cycles(8);
    expect_register(REG_STATUS, 32'h0, "STATUS with a ray and a fetch outstanding");
    l1_hold = 0;
    wait_idle(600, "after IDLE");
    expect_register(REG_STATUS, 32'h2, "STATUS when idle");

    // Stray beats: sticky, cleared only by a write of 1 with wstrb[0]
    l1_stray_pending = 1;
    cycles(12);
    if (l1_stray_pending != 0)
      fail("stray beat not taken");
    expect_register(REG_STATUS, 32'h3, "STATUS after a stray beat");
    axi_write(REG_STATUS, 32'h0);
    expect_register(REG_STATUS, 32'h3, "STATUS after writing 0");
    axi_write_full(REG_STATUS, 32'h1, 4'b1110, 0, 0, answered);
    expect_register(REG_STATUS, 32'h3, "STATUS after a write without wstrb[0]");
    axi_write(REG_STATUS, 32'h1);
    expect_register(REG_STATUS, 32'h2, "STATUS after writing 1");

    // A stray beat near a clear: well before it is cleared, well after it stays set
    for (int offset = -6; offset <= 6; offset++) begin
      longint beat_edge;
      l1_stray_pending = 1;
      l1_stray_from = cycle + 1000;
      wait_cluster_edge();
      planned = cycle + 4;
      l1_stray_from = planned + offset;
      axi_write(REG_STATUS, 32'h1);
      cycles(12);
      beat_edge = last_stray_edge;
      axi_read(REG_STATUS, value);
      if (beat_edge <= axi_aw_edge - 2 && value[0] !== 1'b0)
        fail($sformatf("stray beat %0d edges earlier a STATUS clear left the bit set",
                       axi_aw_edge - beat_edge));
      if (beat_edge >= axi_aw_edge + 2 && value[0] !== 1'b1)
        fail($sformatf("stray beat %0d edges after a STATUS clear was lost", beat_edge - axi_aw_edge));
      stray_flag = value[0];
    end
    l1_stray_from = 0;
    axi_write(REG_STATUS, 32'h1);

    // Counters after traffic, read with late responses while they move, so the read data must hold
    traffic_rough();
    ray_burst(SET_RANDOM, 100, 60);
    for (int n = 0; n < 12; n++)
      axi_read_full(REG_RAYS_IN + 12'(4 * (n % 3)), 6, value, answered);
    wait_idle(2000, "register traffic");
    traffic_defaults();
    check_counters("registers");
  endtask

  // CORE RESET
  task automatic test_core_reset();
    logic answered;
    longint start;
    int resets;
    watchdog_cycles = 12000;

    // In mid-traffic, with a request in the first cycle after it
    traffic_rough();
    ray_burst(SET_RANDOM, 0, 300);
    cycles(250);
    $display("core reset with %0d rays held and %0d fetches open", rays_held, l1_fetches.size());
    core_reset_hold = CORE_RESET_MIN;
    cycles(2);
    ray_burst(SET_RANDOM, 0, 40);
    wait_idle(3000, "after a core reset in mid-traffic");
    expect_refetched(SET_RANDOM, 0, 40, "core reset in mid-traffic");
    check_counters("after a core reset in mid-traffic");

    // In mid-fill
    traffic_defaults();
    l1_gap_percent = 60;
    l1_reset_beat = 3;
    resets = core_resets;
    ray_burst(SET_RANDOM, 200, 12);
    start = cycle;
    while (core_resets == resets && cycle - start < 400)
      cycles(1);
    if (core_resets == resets)
      fail("no fill reached its fourth beat");
    cycles(1);
    ray_burst(SET_RANDOM, 200, 12);
    wait_idle(2000, "after a core reset in mid-fill");
    expect_refetched(SET_RANDOM, 200, 12, "core reset in mid-fill");
    traffic_defaults();
    check_counters("after a core reset in mid-fill");

    // A stray beat in the first cycle after a reset, and one while idle
    core_reset_hold = CORE_RESET_MIN;
    cycles(2);
    l1_stray_pending = 1;
    wait_core_release();
    cycles(12);
    if (l1_stray_pending != 0)
      fail("stray beat after a core reset not taken");
    expect_register(REG_STATUS, 32'h3, "STATUS after a stray beat");
    pulse_core_reset();
    expect_register(REG_STATUS, 32'h2, "STATUS.STRAY_BEAT after a core reset");
    l1_stray_pending = 2;
    cycles(16);
    expect_register(REG_STATUS, 32'h3, "STATUS after two stray beats");
    axi_write(REG_STATUS, 32'h1);
    expect_register(REG_STATUS, 32'h2, "STATUS after the clear");

    // The slave answers while the core is in reset, an invalidate at once
    core_reset_hold = 60;
    cycles(2);
    axi_write_full(REG_CTRL, 32'h3, 4'b0001, 0, 0, answered);
    if (!answered || axi_b_edge - axi_aw_edge > 8)
      fail("a CTRL write with INVALIDATE during a core reset was not answered at once");
    expect_register(REG_ID, ID_VALUE, "ID during a core reset");
    expect_register(REG_RAYS_IN, 0, "RAYS_IN during a core reset");
    expect_register(REG_CTRL, 32'h1, "CTRL during a core reset");
    wait_core_release();

    ray_burst(SET_RANDOM, 300, 30);
    wait_idle(2000, "after the resets");
    check_counters("core reset");
  endtask

  // AXI4-LITE RESET
  task automatic trial_axi_reset(input int phase, input int offset);
    logic answered;
    logic [31:0] value;
    longint start;
    longint first;
    // phase 0: address and data, 1: write response, 2: read address, 3: read data
    wait_cluster_edge();
    first = cycle + 4;
    if (phase == 0)
      axi_reset_at = first + 2 * offset;
    if (phase == 2)
      axi_reset_at = first + 2 * offset;
    fork
      begin
        if (phase <= 1)
          axi_write_full(REG_CTRL, 32'h0, 4'b0001, (phase == 0) ? 3 : 0, 3, answered);
        else
          axi_read_full(REG_RAYS_IN, 3, value, answered);
      end
      begin
        if (phase == 1 || phase == 3) begin
          start = cycle;
          while (!(phase == 1 ? axi_write_pending : axi_read_pending) && cycle - start < 40)
            cycles(1);
          axi_reset_at = ((phase == 1) ? axi_aw_edge : axi_ar_edge) + 2 + 2 * offset;
        end
      end
    join
    if (answered)
      fail($sformatf("an AXI4-Lite access finished through aresetn (phase %0d, cycle %0d)", phase, offset));
    wait_axi_release();
    ctrl_enable = 1'b1;
    enable_off_from = -1;
    expect_register(REG_CTRL, 32'h1, "CTRL after aresetn");
  endtask

  task automatic test_axi_reset();
    logic [31:0] value;
    logic answered;
    watchdog_cycles = 10000;

    // Alone in mid-traffic, with ENABLE at 0 until it returns CTRL to its reset value
    traffic_rough();
    ray_burst(SET_RANDOM, 0, 240);
    cycles(150);
    axi_write(REG_CTRL, 32'h0);
    cycles(60);
    wait_cluster_edge();
    axi_reset_hold = AXI_RESET_MIN;
    do
      axi_step();
    while (axi_edge_reset_n);
    do
      axi_step();
    while (!axi_edge_reset_n);
    axi_at_once = 1'b1;
    axi_read_full(REG_CTRL, 0, value, answered);
    if (!answered || value !== 32'h1)
      fail($sformatf("first read after aresetn: CTRL %08h", value));
    wait_idle(4000, "traffic through aresetn");
    traffic_defaults();
    check_counters("after aresetn in mid-traffic");

    // A write in the first cycle after aresetn
    wait_cluster_edge();
    axi_reset_hold = AXI_RESET_MIN;
    do
      axi_step();
    while (axi_edge_reset_n);
    do
      axi_step();
    while (!axi_edge_reset_n);
    axi_at_once = 1'b1;
    axi_write_full(REG_CTRL, 32'h0, 4'b0001, 0, 0, answered);
    if (!answered)
      fail("first write after aresetn not answered");
    note_ctrl_write(REG_CTRL, 32'h0, 4'b0001);
    expect_register(REG_CTRL, 32'h0, "CTRL written just after aresetn");
    axi_write(REG_CTRL, 32'h1);

    // aresetn in each cycle of each transfer
    for (int offset = 0; offset <= 2; offset++)
      trial_axi_reset(0, offset);
    for (int offset = 0; offset <= 3; offset++)
      trial_axi_reset(1, offset);
    trial_axi_reset(2, 0);
    for (int offset = 0; offset <= 3; offset++)
      trial_axi_reset(3, offset);

    // Both resets together in mid-traffic
    traffic_rough();
    ray_burst(SET_RANDOM, 400, 160);
    cycles(200);
    wait_cluster_edge();
    core_reset_hold = CORE_RESET_MIN;
    axi_reset_hold = AXI_RESET_MIN;
    cycles(2);
    ray_burst(SET_RANDOM, 400, 20);
    wait_axi_release();
    expect_register(REG_CTRL, 32'h1, "CTRL after both resets");
    axi_read(REG_STATUS, value);
    if (value[0] !== 1'b0)
      fail("STATUS.STRAY_BEAT set after both resets");
    wait_idle(2000, "after both resets");
    traffic_defaults();
    expect_refetched(SET_RANDOM, 400, 20, "both resets");
    check_counters("axi reset");
  endtask

  // RESET AT EVERY EDGE OF A TRANSFER
  task automatic test_reset_edges();
    int leaf;
    longint first;
    int hit_delay;
    int fetch_delay;
    int resets;
    watchdog_cycles = 12000;
    leaf = set_leaf(SET_RANDOM, 7);

    // A request at the edge it would be taken, and while it waits with ENABLE at 0
    first = cycle + 4;
    queue_ray(leaf_ray(leaf, 0), first);
    core_reset_at = first;
    wait_core_release();
    axi_write(REG_CTRL, 32'h0);
    for (int offset = 0; offset <= 2; offset++) begin
      first = cycle + 4;
      queue_ray(leaf_ray(leaf, 0), first);
      core_reset_at = first + offset;
      wait_core_release();
    end
    axi_write(REG_CTRL, 32'h1);
    if (count_rays_total != 0)
      fail("a request was taken at or after a reset edge");

    // Hit: first the cycles from the request to hit_valid, leaf fetched anew after each reset
    pulse_core_reset();
    first = cycle + 2;
    hit_ready_from = first + 1000;
    queue_ray(leaf_ray(leaf, 1), first);
    while (hit_valid_rise_edge < first && cycle - first < 600)
      cycles(1);
    hit_delay = int'(hit_valid_rise_edge - first);
    hit_ready_from = 0;
    wait_idle(200, "hit calibration");
    for (int offset = 0; offset <= 3; offset++) begin
      pulse_core_reset();
      first = cycle + 2;
      hit_ready_from = first + hit_delay + 3;
      queue_ray(leaf_ray(leaf, 2 + offset), first);
      core_reset_at = first + hit_delay + offset;
      wait_core_release();
    end
    hit_ready_from = 0;

    // Leaf fetch
    pulse_core_reset();
    first = cycle + 2;
    l1_ready_from = first + 1000;
    queue_ray(leaf_ray(leaf, 6), first);
    while (fetch_valid_rise_edge < first && cycle - first < 200)
      cycles(1);
    fetch_delay = int'(fetch_valid_rise_edge - first);
    l1_ready_from = 0;
    wait_idle(400, "fetch calibration");
    for (int offset = 0; offset <= 3; offset++) begin
      pulse_core_reset();
      first = cycle + 2;
      l1_ready_from = first + fetch_delay + 3;
      queue_ray(leaf_ray(leaf, 7 + offset), first);
      core_reset_at = first + fetch_delay + offset;
      wait_core_release();
    end
    l1_ready_from = 0;

    // Every beat of a fill
    l1_gap_percent = 30;
    for (int beat = 0; beat < PRIMS_PER_LEAF; beat++) begin
      resets = core_resets;
      l1_reset_beat = beat;
      queue_ray(leaf_ray(leaf, 11 + beat), cycle + 2);
      first = cycle;
      while (core_resets == resets && cycle - first < 200)
        cycles(1);
      if (core_resets == resets)
        fail($sformatf("beat %0d never came", beat));
      wait_core_release();
    end
    l1_reset_beat = -1;
    l1_gap_percent = 0;

    // The array still works
    ray_burst(SET_RANDOM, 500, 40);
    wait_idle(2000, "after the reset edges");
    check_counters("reset edges");
  endtask

  // MINIMUM RESETS ACROSS THE CLOCK CROSSINGS
  // Each transfer between the domains, with rst_n, aresetn or both at their minimum lengths in each cycle
  // from the AXI4-Lite edge that starts it.
  task automatic trial_crossing(input int kind, input int resets, input int offset, input int leaf);
    logic answered;
    logic taken;
    logic [31:0] value;
    longint start;
    longint seen;
    logic core;
    logic axi;
    int earlier;
    string what;
    core = (resets != 1);
    axi = (resets != 0);
    what = $sformatf("crossing %0d with %s at +%0d", kind, core ? (axi ? "both resets" : "rst_n") : "aresetn", offset);

    // Set up
    if (kind == 2) begin
      l1_stray_pending = 1;
      cycles(12);
    end
    if (kind == 3) begin
      queue_ray(leaf_ray(leaf, offset), cycle + 2);
      cycles(20);
    end

    // The transfer, and the resets from the edge at which it is presented
    wait_cluster_edge();
    start = cycle + 4;
    seen = (kind == 3) ? axi_ar_edge : axi_aw_edge;
    core_reset_length = CORE_RESET_MIN;
    if (core)
      core_reset_at = start + offset;
    if (axi)
      axi_reset_at = start + 2 * ((offset + 1) / 2);
    case (kind)
      0: axi_write_full(REG_CTRL, 32'h0, 4'b0001, 0, 0, answered);
      1: axi_write_full(REG_CTRL, 32'h3, 4'b0001, 0, 0, answered);
      2: axi_write_full(REG_STATUS, 32'h1, 4'b0001, 0, 0, answered);
      default: axi_read_full(REG_RAYS_IN, 0, value, answered);
    endcase
    taken = ((kind == 3) ? axi_ar_edge : axi_aw_edge) != seen;
    if (!axi && !answered)
      fail({what, ": access lost to a core reset alone"});
    if (!axi && kind == 1 && answered && axi_b_edge > start + offset + 8 && axi_b_edge > axi_aw_edge + 8)
      fail({what, ": a CTRL write with INVALIDATE was not answered at once through a core reset"});
    wait_core_release();
    wait_axi_release();
    cycles(4);
    wait_idle(400, {what, ": ray in flight"});

    // What each domain shows after it
    if (!axi && kind == 0 && taken) begin
      expect_register(REG_CTRL, 32'h0, {what, ": CTRL"});
      axi_write(REG_CTRL, 32'h1);
    end else begin
      expect_register(REG_CTRL, 32'h1, {what, ": CTRL"});
    end
    ctrl_enable = 1'b1;
    enable_off_from = -1;
    if (kind == 2)
      stray_flag = !core && !taken;
    expect_register(REG_STATUS, {30'd0, 1'b1, stray_flag}, {what, ": STATUS"});
    if (core)
      expect_register(REG_RAYS_IN, 0, {what, ": RAYS_IN"});
    if (stray_flag) begin
      axi_write(REG_STATUS, 32'h1);
      stray_flag = 1'b0;
    end

    // A ray on the leaf that was resident: fetched again only after a core reset or an invalidate
    earlier = fetch_count(leaf_pointer[leaf]);
    queue_ray(leaf_ray(leaf, 8 + offset), cycle + 2);
    wait_idle(400, "ray after the crossing resets");
    if (core && fetch_count(leaf_pointer[leaf]) != earlier + 1)
      fail("a leaf resident earlier a core reset was not fetched again");
    if (!core && kind != 1 && fetch_count(leaf_pointer[leaf]) != earlier)
      fail("a leaf resident through aresetn was fetched again");
  endtask

  task automatic test_reset_min();
    int leaf;
    watchdog_cycles = 30000;
    leaf = set_leaf(SET_RANDOM, 9);

    // From the power-up state with both resets at their minimum together: the first request was queued
    // earlier the release, so it is presented in the first cycle after
    wait_idle(1000, "first rays after power-up");
    expect_refetched(SET_RANDOM, 600, 8, "power-up");
    expect_register(REG_CTRL, 32'h1, "CTRL after power-up");
    expect_register(REG_STATUS, 32'h2, "STATUS after power-up");
    check_counters("power-up");

    // Each crossing with each reset in each cycle
    for (int kind = 0; kind < 4; kind++)
      for (int resets = 0; resets < 3; resets++)
        for (int offset = 0; offset <= 3; offset++)
          if (resets != 1 || offset % 2 == 0)
            trial_crossing(kind, resets, offset, leaf);
    check_counters("reset at minimum length");
  endtask
