`timescale 1ns / 1ps

module isect_tile_tb;
  import isect_pkg::*;

  localparam int RING = 512;                   // plan horizon in cycles, above the latest result
  localparam int MAX_CASES = 8192;
  localparam int CASE_WORDS = 6;
  localparam int MIN_RESET = 4;
  localparam int MAX_ERRORS = 50;
  localparam int WATCHDOG_CYCLES = 200000;

  // Primitive beats of a pair as column 0 sees them
  localparam int ORDER_INDEX [8] = '{6, 7, 4, 5, 2, 3, 0, 1};
  localparam int ORDER_DEST [8] = '{3, 3, 2, 2, 1, 1, 0, 0};

  // Kinds of a pair (2 x low is disk + high is disk), in an order that holds every transition
  localparam int KIND_SEQUENCE [16] = '{0, 0, 1, 0, 2, 0, 3, 1, 1, 2, 1, 3, 2, 2, 3, 3};

  // Case sets of the tile case file
  localparam int SET_RANDOM = 32'h001;
  localparam int SET_AT_T_MIN = 32'h002;
  localparam int SET_AT_T_MAX = 32'h004;
  localparam int SET_BOTH_ROOTS = 32'h008;
  localparam int SET_FAR_ROOT = 32'h010;
  localparam int SET_TIES = 32'h020;
  localparam int SET_SPECIAL = 32'h040;
  localparam int SET_DEAD_KINDS = 32'h080;
  localparam int SET_ALTERNATING = 32'h100;
  localparam int SET_ALL_SPHERE = 32'h200;
  localparam int SET_LATER = 32'h8000_0000;   // any set after these
  localparam int SET_ANY = 32'hffff_ffff;

  // CLOCK
  real period_ns = 0.833;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    real watchdog_period_ns;
    watchdog_period_ns = 0.833;
    void'($value$plusargs("period_ns=%f", watchdog_period_ns));
    #(watchdog_period_ns * WATCHDOG_CYCLES + 1.0);
    $display("ERROR watchdog: run did not end within %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  // DEVICE
  logic rst_n = 1'b0;
  logic stream_in_valid = 1'b0;
  logic stream_in_first = 1'b0;
  logic [BEAT_W-1:0] stream_in_data = '0;
  logic chain_in_valid = 1'b0;
  logic [CHAIN_W-1:0] chain_in_data = '0;
  logic stream_out_valid;
  logic stream_out_first;
  logic [BEAT_W-1:0] stream_out_data;
  logic chain_out_valid;
  logic [CHAIN_W-1:0] chain_out_data;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  isect_tile dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         ({TILE_SCAN_CHAINS{1'b0}}),
    .scan_out        (scan_out),
    .stream_in_valid (stream_in_valid),
    .stream_in_first (stream_in_first),
    .stream_in_data  (stream_in_data),
    .stream_out_valid(stream_out_valid),
    .stream_out_first(stream_out_first),
    .stream_out_data (stream_out_data),
    .chain_in_valid  (chain_in_valid),
    .chain_in_data   (chain_in_data),
    .chain_out_valid (chain_out_valid),
    .chain_out_data  (chain_out_data)
  );

  // PROTOCOL ASSERTIONS
  logic checking = 1'b0;                       // set once the first reset has been sampled

  assert property (@(posedge clk) !rst_n |=> !stream_out_valid && !chain_out_valid)
    else $error("output valid in the cycle after an edge that sampled rst_n low");

  assert property (@(posedge clk) checking |-> !$isunknown({stream_out_valid, chain_out_valid}))
    else $error("unknown output valid after reset");

  // RANDOM NUMBERS
  // Anything that draws is a task or a plain assignment, because Verilator may evaluate a function call in an
  // untaken branch.
  logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;
  logic [63:0] noise_state = 64'h9e37_79b9_7f4a_7c15;    // idle inputs, apart from the plan

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    logic [31:0] value;
    value = random32();
    return int'(value % 32'(limit));
  endfunction

  function automatic logic [BEAT_W-1:0] noise_beat();
    logic [BEAT_W-1:0] word;
    for (int part = 0; part < BEAT_W / 32; part++) begin
      noise_state = noise_state ^ (noise_state << 13);
      noise_state = noise_state ^ (noise_state >> 7);
      noise_state = noise_state ^ (noise_state << 17);
      word[32*part +: 32] = noise_state[63:32];
    end
    return word;
  endfunction

  // CASES
  logic [BEAT_W-1:0] case_words [CASE_WORDS*MAX_CASES];
  int case_count = 0;
  logic own_known [MAX_CASES];                 // own result follows from the case
  chain_t own_result [MAX_CASES];              // index holds the slot within the tile, 0 or 1

  function automatic logic [BEAT_W-1:0] case_ray(int number);
    return case_words[CASE_WORDS*number];
  endfunction

  function automatic logic [BEAT_W-1:0] case_beat(int number, int slot);
    return case_words[CASE_WORDS*number+1+slot];
  endfunction

  function automatic chain_t case_east(int number);
    return chain_t'(case_words[CASE_WORDS*number+3][CHAIN_W-1:0]);
  endfunction

  function automatic chain_t case_expected(int number);
    return chain_t'(case_words[CASE_WORDS*number+4][CHAIN_W-1:0]);
  endfunction

  function automatic int case_set(int number);
    return int'(case_words[CASE_WORDS*number+5][15:8]);
  endfunction

  function automatic logic in_sets(int number, int sets);
    int set;
    set = case_set(number);
    return (set < 10) ? sets[set] : sets[31];
  endfunction

  function automatic int case_column(int number);
    return int'(case_words[CASE_WORDS*number+5][1:0]);
  endfunction

  function automatic int case_kinds(int number);
    prim_beat_t low;
    prim_beat_t high;
    low = prim_beat_t'(case_beat(number, 0));
    high = prim_beat_t'(case_beat(number, 1));
    return 2 * int'(low.prim.kind == KIND_DISK) + int'(high.prim.kind == KIND_DISK);
  endfunction

  function automatic logic both_live(int number);
    prim_beat_t low;
    prim_beat_t high;
    low = prim_beat_t'(case_beat(number, 0));
    high = prim_beat_t'(case_beat(number, 1));
    return low.prim.kind inside {KIND_SPHERE, KIND_DISK} && high.prim.kind inside {KIND_SPHERE, KIND_DISK};
  endfunction

  task automatic load_cases();
    string path;
    chain_t east;
    chain_t expected;
    path = "tests/cases/tile_cases.hex";
    void'($value$plusargs("cases=%s", path));
    for (int word = 0; word < CASE_WORDS * MAX_CASES; word++) begin
      case_words[word] = '1;
    end
    $readmemh(path, case_words);
    while (case_count < MAX_CASES && case_words[CASE_WORDS*case_count+5] != '1) begin
      case_count++;
    end
    if (case_count < 100) begin
      $display("ERROR only %0d tile cases read from %s", case_count, path);
      $display("BENCH FAIL");
      $finish;
    end

    // A miss from the east, or a winner other than the east word, gives the tile's own result
    for (int number = 0; number < case_count; number++) begin
      east = case_east(number);
      expected = case_expected(number);
      own_known[number] = !east.hit || expected != east;
      own_result[number] = expected;
      if (expected.hit) begin
        own_result[number].index = expected.index - 3'(2 * case_column(number));
      end
    end
    $display("read %0d tile cases from %s", case_count, path);
  endtask

  // BINARY32 ORDER
  function automatic int order_key(logic [31:0] value);
    if (value[30:23] == 8'h00) begin
      return 0;
    end
    return value[31] ? -int'({1'b0, value[30:0]}) : int'({1'b0, value[30:0]});
  endfunction

  function automatic logic is_nan(logic [31:0] value);
    return value[30:23] == 8'hff && value[22:0] != 0;
  endfunction

  function automatic logic less(logic [31:0] left, logic [31:0] right);
    if (is_nan(left) || is_nan(right)) begin
      return 1'b0;
    end
    return order_key(left) < order_key(right);
  endfunction

  // Encoding of an order key, kept within the infinities and off the subnormals
  function automatic logic [31:0] from_key(int key);
    logic [31:0] value;
    if (key > 32'sh7f80_0000) begin
      key = 32'sh7f80_0000;
    end
    if (key < -32'sh7f80_0000) begin
      key = -32'sh7f80_0000;
    end
    value = (key < 0) ? {1'b1, 31'(-key)} : {1'b0, 31'(key)};
    if (value[30:23] == 8'h00) begin
      value = 32'h0;
    end
    return value;
  endfunction

  function automatic chain_t nearer(chain_t own, chain_t east);
    if (!east.hit) begin
      return own.hit ? own : CHAIN_MISS;
    end
    if (!own.hit) begin
      return east;
    end
    return less(east.t, own.t) ? east : own;
  endfunction

  // PAIRS
  typedef struct packed {
    logic [1:0] column;
    logic [BEAT_W-1:0] ray;
    logic [BEAT_W-1:0] low;                    // own beat, index 2c
    logic [BEAT_W-1:0] high;                   // own beat, index 2c + 1
    logic east_valid;
    chain_t east;
    chain_t expected;
  } pair_t;

  logic junk = 1'b0;                           // random bits in the records' ignored field
  logic noise = 1'b0;                          // random chain_in_valid outside the read cycle

  function automatic logic [BEAT_W-1:0] with_place(logic [BEAT_W-1:0] beat, int index, int dest,
                                                   logic [31:0] ignored);
    prim_beat_t placed;
    placed = prim_beat_t'(beat);
    placed.index = 3'(index);
    placed.dest = 2'(dest);
    if (junk) begin
      placed.prim.reserved = ignored[29:0];
    end
    return placed;
  endfunction

  function automatic chain_t placed_own(int number, int column);
    chain_t own;
    own = own_result[number];
    if (own.hit) begin
      own.index = own.index + 3'(2 * column);
    end
    return own;
  endfunction

  // A case in the column and with the east word that it holds; a miss from the east is driven either way
  task automatic case_pair(input int number, output pair_t pair);
    logic [31:0] draw;
    int column;
    column = case_column(number);
    pair.column = 2'(column);
    pair.ray = case_ray(number);
    draw = random32();
    pair.low = with_place(case_beat(number, 0), 2 * column, 0, draw);
    draw = random32();
    pair.high = with_place(case_beat(number, 1), 2 * column + 1, 0, draw);
    pair.east = case_east(number);
    draw = random32();
    pair.east_valid = pair.east.hit || draw[0];
    pair.expected = case_expected(number);
  endtask

  // A case whose own result is known, in another column and against another east word
  task automatic moved_pair(input int number, input int column, input chain_t east, output pair_t pair);
    logic [31:0] draw;
    pair.column = 2'(column);
    pair.ray = case_ray(number);
    draw = random32();
    pair.low = with_place(case_beat(number, 0), 2 * column, 0, draw);
    draw = random32();
    pair.high = with_place(case_beat(number, 1), 2 * column + 1, 0, draw);
    pair.east = east;
    draw = random32();
    pair.east_valid = east.hit || draw[0];
    pair.expected = nearer(placed_own(number, column), east);
  endtask

  task automatic east_hit(input int column, input logic [31:0] t, output chain_t east);
    int draw;
    east.hit = 1'b1;
    draw = random_below(2);
    east.kind = (draw == 0) ? KIND_SPHERE : KIND_DISK;
    draw = random_below(6 - 2 * column);
    east.index = 3'(2 * column + 2 + draw);
    east.t = t;
  endtask

  // East word that loses to the own result: a miss, an equal t or a further one
  task automatic east_losing(input chain_t own, input int column, output chain_t east);
    int choice;
    int step;
    east = CHAIN_MISS;
    if (column < COLS - 1 && own.hit) begin
      choice = random_below(4);
      step = random_below(1 << (4 * choice));
      if (choice == 1) begin
        east_hit(column, own.t, east);
      end
      else if (choice > 1) begin
        east_hit(column, from_key(order_key(own.t) + 1 + step), east);
      end
    end
  endtask

  // East word at the given index that beats the own result
  task automatic east_winning(input chain_t own, input int column, input int index, output chain_t east);
    int scale;
    int key;
    scale = random_below(4);
    key = random_below(1 << (4 * scale));
    if (own.hit) begin
      key = order_key(own.t) - 1 - key;
    end
    else begin
      key = random_below(32'h4300_0000);
    end
    east_hit(column, from_key(key), east);
    east.index = 3'(index);
  endtask

  task automatic east_random(input chain_t own, input int column, output chain_t east);
    int choice;
    int index;
    east = CHAIN_MISS;
    if (column < COLS - 1) begin
      choice = random_below(3);
      index = random_below(6 - 2 * column);
      if (choice == 0) begin
        east_winning(own, column, 2 * column + 2 + index, east);
      end
      else begin
        east_losing(own, column, east);
      end
    end
  endtask

  task automatic random_moved_pair(input int number, input int column, output pair_t pair);
    chain_t east;
    east_random(placed_own(number, column), column, east);
    moved_pair(number, column, east, pair);
  endtask

  // PLAN
  // Each ring slot holds what the bench drives and expects in one cycle.
  logic plan_stream_valid [RING];
  logic plan_stream_first [RING];
  logic [BEAT_W-1:0] plan_stream_data [RING];
  logic plan_chain_read [RING];
  logic plan_chain_valid [RING];
  chain_t plan_chain_data [RING];
  logic plan_expect [RING];
  chain_t plan_expect_data [RING];
  logic plan_reset [RING];

  int cycle = 0;                               // cycle whose inputs are on the pins
  int earliest = 0;                            // first cycle a ray beat may take
  int last_ray = -100000;
  int last_own = -100000;
  int last_result = 0;

  // Tallies
  int errors = 0;
  int pairs_sent = 0;
  int pairs_cut = 0;
  int results_checked = 0;
  int beats_checked = 0;
  int resets = 0;
  int winners [COLS][PRIMS_PER_LEAF];

  task automatic fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic wait_cycle(int target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  // Pairs of a row start a whole multiple of INTERVAL apart, or at least RESTART_GAP apart
  function automatic logic spacing_allowed(int spacing);
    int restart;
    restart = (RESTART_GAP > INTERVAL) ? RESTART_GAP : INTERVAL;
    return spacing >= restart || (spacing >= INTERVAL && spacing % INTERVAL == 0);
  endfunction

  // Plans a pair at the least allowed spacing after gap more cycles and gives its ray cycle
  task automatic send(input pair_t pair, input int gap, output int ray_at);
    int column;
    int span;
    int own_at;
    int slot;
    int filler;
    logic [31:0] draw;
    logic [BEAT_W-1:0] beat;

    // Ray beats and own beats both keep the spacing rule, so a change of column waits for RESTART_GAP
    column = int'(pair.column);
    span = PRIMS_PER_LEAF - 2 * column;
    ray_at = cycle + 1;
    if (ray_at < earliest) ray_at = earliest;
    if (ray_at < last_ray + INTERVAL) ray_at = last_ray + INTERVAL;
    if (ray_at + span < last_own + INTERVAL) ray_at = last_own + INTERVAL - span;
    ray_at += gap;
    while (!spacing_allowed(ray_at - last_ray) || !spacing_allowed(ray_at + span - last_own)) begin
      ray_at++;
    end
    own_at = ray_at + span;
    wait_cycle(ray_at - 2);

    // Ray beat, the beats still to pass this column, and the own two
    for (int step = 0; step <= span; step++) begin
      slot = (ray_at + step) % RING;
      if (plan_stream_valid[slot]) begin
        fail("bench plan overlap on stream_in");
      end
      if (step == 0) begin
        beat = pair.ray;
      end
      else if (ORDER_DEST[step-1] > column) begin
        filler = random_below(case_count);
        draw = random32();
        beat = with_place(case_beat(filler, 0), ORDER_INDEX[step-1], ORDER_DEST[step-1] - column, draw);
      end
      else begin
        beat = (ORDER_INDEX[step-1] % 2 == 0) ? pair.low : pair.high;
      end
      plan_stream_valid[slot] = 1'b1;
      plan_stream_first[slot] = (step == 0);
      plan_stream_data[slot] = beat;
    end

    // East result in the read cycle, then the result
    slot = (own_at + TILE_LATENCY - 1) % RING;
    draw = random32();
    plan_chain_read[slot] = 1'b1;
    plan_chain_valid[slot] = pair.east_valid;
    plan_chain_data[slot] = pair.east_valid ? pair.east : chain_t'({draw, draw[5:0]});

    slot = (own_at + TILE_LATENCY) % RING;
    plan_expect[slot] = 1'b1;
    plan_expect_data[slot] = pair.expected;
    if (pair.expected.hit) begin
      winners[column][pair.expected.index]++;
    end

    last_ray = ray_at;
    last_own = own_at;
    last_result = own_at + TILE_LATENCY;
    pairs_sent++;
  endtask

  task automatic send_pair(pair_t pair, int gap);
    int ray_at;
    send(pair, gap, ray_at);
  endtask

  // Holds rst_n low from cycle start for length cycles
  task automatic reset_at(int start, int length);
    wait_cycle(start - 1);
    for (int step = 0; step < length; step++) begin
      plan_reset[(start + step) % RING] = 1'b1;
    end
    wait_cycle(start);
    earliest = start + length;
    last_ray = -100000;
    last_own = -100000;
    resets++;
  endtask

  task automatic drain();
    wait_cycle(last_result + 2 * INTERVAL + 8);
  endtask

  // DRIVE AND CHECK
  logic expect_stream_valid = 1'b0;            // forward of the previous cycle's beat
  logic expect_stream_first = 1'b0;
  logic [BEAT_W-1:0] expect_stream_data = '0;
  logic next_stream_valid = 1'b0;              // forward of this cycle's beat
  logic next_stream_first = 1'b0;
  logic [BEAT_W-1:0] next_stream_data = '0;

  task automatic check_outputs();
    int slot;
    chain_t seen;
    chain_t expected;
    slot = cycle % RING;

    if (stream_out_valid !== expect_stream_valid) begin
      fail($sformatf("stream_out_valid %b, expected %b", stream_out_valid, expect_stream_valid));
    end
    else if (expect_stream_valid) begin
      beats_checked++;
      if (stream_out_first !== expect_stream_first) begin
        fail($sformatf("stream_out_first %b, expected %b", stream_out_first, expect_stream_first));
      end
      if (stream_out_data !== expect_stream_data) begin
        fail($sformatf("stream_out_data %h, expected %h", stream_out_data, expect_stream_data));
      end
    end

    seen = chain_t'(chain_out_data);
    expected = plan_expect_data[slot];
    if (chain_out_valid !== plan_expect[slot]) begin
      fail($sformatf("chain_out_valid %b, expected %b", chain_out_valid, plan_expect[slot]));
    end
    else if (plan_expect[slot]) begin
      results_checked++;
      if (chain_out_data !== expected) begin
        fail($sformatf("chain_out_data hit %b kind %0d index %0d t %h, expected hit %b kind %0d index %0d t %h",
                       seen.hit, seen.kind, seen.index, seen.t, expected.hit, expected.kind, expected.index,
                       expected.t));
      end
    end
  endtask

  // A reset ends every pair in flight, and the west and east neighbors stop with it
  task automatic cut_plan(int keep);
    for (int slot = 0; slot < RING; slot++) begin
      if (slot != keep) begin
        pairs_cut += int'(plan_expect[slot]);
        plan_stream_valid[slot] = 1'b0;
        plan_chain_read[slot] = 1'b0;
        plan_expect[slot] = 1'b0;
      end
    end
  endtask

  always @(posedge clk) begin
    int slot;
    logic in_reset;
    prim_beat_t beat;
    logic [BEAT_W-1:0] noise_word;

    if (checking) begin
      check_outputs();
    end
    plan_expect[cycle % RING] = 1'b0;
    if (!rst_n) begin
      checking = 1'b1;
    end
    expect_stream_valid = next_stream_valid;
    expect_stream_first = next_stream_first;
    expect_stream_data = next_stream_data;

    // Inputs of the next cycle
    cycle = cycle + 1;
    slot = cycle % RING;
    in_reset = plan_reset[slot];
    plan_reset[slot] = 1'b0;
    if (in_reset && rst_n) begin
      cut_plan(slot);
    end
    rst_n <= !in_reset;
    noise_word = noise_beat();

    if (plan_stream_valid[slot]) begin
      stream_in_valid <= 1'b1;
      stream_in_first <= plan_stream_first[slot];
      stream_in_data <= plan_stream_data[slot];
    end
    else begin
      stream_in_valid <= 1'b0;
      stream_in_first <= noise_word[BEAT_W-1];
      stream_in_data <= noise_word;
    end

    if (plan_chain_read[slot]) begin
      chain_in_valid <= plan_chain_valid[slot];
      chain_in_data <= plan_chain_data[slot];
    end
    else begin
      chain_in_valid <= noise && noise_word[BEAT_W-2];
      chain_in_data <= noise_word[CHAIN_W+7:8];
    end

    // A beat is forwarded one cycle later, less the own ones
    beat = prim_beat_t'(plan_stream_data[slot]);
    next_stream_valid = !in_reset && plan_stream_valid[slot] && (plan_stream_first[slot] || beat.dest != 0);
    next_stream_first = plan_stream_first[slot];
    next_stream_data = plan_stream_data[slot];
    if (!plan_stream_first[slot]) begin
      beat.dest = beat.dest - 2'd1;
      next_stream_data = beat;
    end
    plan_stream_valid[slot] = 1'b0;
    plan_chain_read[slot] = 1'b0;
  end

  // CASE CHOICE
  // sets: mask of case sets; kinds: pair kinds or -1 for any; slot: own winner 0 or 1, 2 for a miss, -1 for any
  task automatic find_case(input int from, input int sets, input int kinds, input int slot, output int number);
    logic found;
    found = 1'b0;
    for (int step = 0; step < case_count && !found; step++) begin
      number = (from + step) % case_count;
      found = own_known[number] && in_sets(number, sets);
      if (kinds >= 0) begin
        found = found && both_live(number) && case_kinds(number) == kinds;
      end
      if (slot == 2) begin
        found = found && !own_result[number].hit;
      end
      else if (slot >= 0) begin
        found = found && own_result[number].hit && own_result[number].index == 3'(slot);
      end
    end
    if (!found) begin
      $display("ERROR no tile case with sets %h kinds %0d slot %0d", sets, kinds, slot);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic pick_case(input int sets, input int kinds, input int slot, output int number);
    int from;
    from = random_below(case_count);
    find_case(from, sets, kinds, slot, number);
  endtask

  task automatic send_moved(int number, int column, int gap);
    pair_t pair;
    random_moved_pair(number, column, pair);
    send_pair(pair, gap);
  endtask

  task automatic send_random(int column, int gap);
    int number;
    pick_case(SET_ANY, -1, -1, number);
    send_moved(number, column, gap);
  endtask

  // Cases of the given sets in the column they hold, column 0 first
  task automatic run_sets_by_column(int sets);
    pair_t pair;
    for (int column = 0; column < COLS; column++) begin
      for (int number = 0; number < case_count; number++) begin
        if (in_sets(number, sets) && case_column(number) == column) begin
          case_pair(number, pair);
          send_pair(pair, 0);
        end
      end
    end
  endtask

  // TESTS
  string test = "random";
  int pairs = 1500;
  int seed = 1;

  task automatic test_random();
    int column;
    int block;
    int number;
    int gap;
    int choice;
    pair_t pair;
    junk = 1'b1;
    noise = 1'b1;
    column = 0;
    block = 0;
    for (int count = 0; count < pairs; count++) begin
      if (block == 0) begin
        column = random_below(COLS);
        block = 1 + random_below(20);
      end
      block--;
      number = random_below(case_count);
      choice = random_below(10);
      gap = 0;
      if (choice == 9) begin
        gap = random_below(2 * TILE_LATENCY);
      end
      else if (choice >= 7) begin
        gap = 1 + random_below(INTERVAL);
      end
      choice = random_below(5);
      if (own_known[number] && choice != 0) begin
        random_moved_pair(number, column, pair);
      end
      else begin
        case_pair(number, pair);
      end
      send_pair(pair, gap);
    end
  endtask

  task automatic test_columns();
    int number;
    run_sets_by_column(SET_RANDOM | SET_BOTH_ROOTS | SET_FAR_ROOT);
    for (int column = 0; column < COLS; column++) begin
      for (int count = 0; count < 60; count++) begin
        pick_case(SET_RANDOM | SET_BOTH_ROOTS | SET_FAR_ROOT, -1, -1, number);
        send_moved(number, column, 0);
      end
    end
  endtask

  // R3: the nearest hit moves over both own primitives and every index east of the column, back to back
  task automatic test_nearest();
    int number;
    int slot;
    chain_t own;
    chain_t east;
    pair_t pair;
    for (int column = 0; column < COLS; column++) begin
      for (int round = 0; round < 12; round++) begin
        for (int index = 2 * column; index < PRIMS_PER_LEAF; index++) begin
          if (index < 2 * column + 2) begin
            pick_case(SET_ANY, -1, index - 2 * column, number);
            own = placed_own(number, column);
            east_losing(own, column, east);
          end
          else begin
            slot = random_below(2);
            pick_case(SET_ANY, -1, (round % 3 == 0) ? 2 : slot, number);
            own = placed_own(number, column);
            east_winning(own, column, index, east);
          end
          moved_pair(number, column, east, pair);
          send_pair(pair, 0);
        end
      end
    end
  endtask

  // R5: sphere and disk pairs mixed in every order at the minimum interval
  task automatic test_alternating();
    int number;
    number = 0;
    for (int column = 0; column < COLS; column++) begin
      for (int count = 0; count < 64; count++) begin
        find_case(number + 1, SET_ALTERNATING, KIND_SEQUENCE[count%16], -1, number);
        send_moved(number, column, 0);
      end
    end
    run_sets_by_column(SET_ALTERNATING);
  endtask

  // R1: sphere pairs only, at the minimum interval
  task automatic test_spheres();
    int number;
    number = 0;
    for (int column = 0; column < COLS; column++) begin
      for (int count = 0; count < 100; count++) begin
        find_case(number + 1, SET_ALL_SPHERE, 0, -1, number);
        send_moved(number, column, 0);
      end
    end
    run_sets_by_column(SET_ALL_SPHERE);
  endtask

  task automatic test_special();
    run_sets_by_column(SET_AT_T_MIN | SET_AT_T_MAX | SET_TIES | SET_SPECIAL | SET_DEAD_KINDS | SET_LATER);
  endtask

  // A reset in every cycle of a pair's life, the next pair in the first cycle after it
  task automatic test_reset();
    int first_ray;
    int span;
    int number;
    int length;
    pair_t pair;
    for (int column = 0; column < COLS; column++) begin
      span = PRIMS_PER_LEAF - 2 * column;
      for (int offset = 0; offset <= span + TILE_LATENCY + 1; offset++) begin
        send_random(column, 0);
        pick_case(SET_ANY, -1, -1, number);
        random_moved_pair(number, column, pair);
        send(pair, 0, first_ray);
        length = random_below(8);
        reset_at(first_ray + offset, MIN_RESET + ((offset % 5 == 4) ? length : 0));
        send_random(column, 0);
        send_random(column, 0);
      end
    end

    // Resets while idle, back to back and long
    drain();
    reset_at(cycle + 5, MIN_RESET);
    reset_at(cycle + MIN_RESET + 2, MIN_RESET);
    send_random(0, 0);
    reset_at(cycle + 3, 50);
    send_random(1, 0);
  endtask

  // Every allowed spacing up to past the latency, column changes at the least spacing, a long idle stretch
  task automatic test_gaps();
    int restart;
    noise = 1'b1;
    restart = (RESTART_GAP > INTERVAL) ? RESTART_GAP : INTERVAL;
    for (int column = 0; column < COLS; column++) begin
      for (int spacing = INTERVAL; spacing <= restart + TILE_LATENCY + INTERVAL; spacing++) begin
        if (spacing_allowed(spacing)) begin
          send_random(column, spacing - INTERVAL);
        end
      end
    end
    for (int from = 0; from < COLS; from++) begin
      for (int to = 0; to < COLS; to++) begin
        send_random(from, 0);
        send_random(to, 0);
      end
    end
    drain();
    wait_cycle(cycle + 1000);
    send_random(2, 0);
  endtask

  initial begin
    int start_reset;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("pairs=%d", pairs));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    noise_state = noise_state ^ 64'(seed);
    for (int slot = 0; slot < RING; slot++) begin
      plan_stream_valid[slot] = 1'b0;
      plan_stream_first[slot] = 1'b0;
      plan_stream_data[slot] = '0;
      plan_chain_read[slot] = 1'b0;
      plan_chain_valid[slot] = 1'b0;
      plan_chain_data[slot] = CHAIN_MISS;
      plan_expect[slot] = 1'b0;
      plan_expect_data[slot] = CHAIN_MISS;
      plan_reset[slot] = 1'b0;
    end
    for (int column = 0; column < COLS; column++) begin
      for (int index = 0; index < PRIMS_PER_LEAF; index++) begin
        winners[column][index] = 0;
      end
    end
    if (TILE_LATENCY + PRIMS_PER_LEAF + 4 >= RING) begin
      $display("ERROR TILE_LATENCY %0d beyond the bench's plan horizon", TILE_LATENCY);
      $display("BENCH FAIL");
      $finish;
    end
    load_cases();

    // Reset from the start, at least the minimum length, and the first pair in the first cycle after it
    start_reset = random_below(4);
    start_reset = MIN_RESET + ((test == "reset") ? 0 : start_reset);
    for (int step = 1; step < start_reset; step++) begin
      plan_reset[step] = 1'b1;
    end
    earliest = start_reset;
    $display("test %s seed %0d period %0.3f ns, INTERVAL %0d, TILE_LATENCY %0d", test, seed, period_ns, INTERVAL,
             TILE_LATENCY);

    case (test)
      "random": test_random();
      "columns": test_columns();
      "nearest": test_nearest();
      "alternating": test_alternating();
      "spheres": test_spheres();
      "special": test_special();
      "reset": test_reset();
      "gaps": test_gaps();
      default: fail($sformatf("unknown test %s", test));
    endcase
    drain();

    // SUMMARY
    $display("pairs %0d, results checked %0d, cut by reset %0d, resets %0d, beats forwarded %0d", pairs_sent,
             results_checked, pairs_cut, resets, beats_checked);
    for (int column = 0; column < COLS; column++) begin
      $display("column %0d nearest hits by index: %0d %0d %0d %0d %0d %0d %0d %0d", column, winners[column][0],
               winners[column][1], winners[column][2], winners[column][3], winners[column][4], winners[column][5],
               winners[column][6], winners[column][7]);
    end
    if (results_checked + pairs_cut != pairs_sent) begin
      fail($sformatf("%0d results checked and %0d cut, for %0d pairs", results_checked, pairs_cut, pairs_sent));
    end
    if (test == "nearest") begin
      for (int column = 0; column < COLS; column++) begin
        for (int index = 2 * column; index < PRIMS_PER_LEAF; index++) begin
          if (winners[column][index] == 0) begin
            fail($sformatf("no nearest hit at index %0d in column %0d", index, column));
          end
        end
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
