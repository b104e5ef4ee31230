  // A case named by +skip=NAME is left out, for measurements that need the other cases alone.
  function bit skipped(string name);
    string list;
    if (!$value$plusargs("skip=%s", list)) return 1'b0;
    for (int i = 0; i + name.len() <= list.len(); i++) begin
      if (list.substr(i, i + name.len() - 1) == name) return 1'b1;
    end
    return 1'b0;
  endfunction

  // ADDRESS SPACES
  // drawn per seed, so that every ASID and VPN bit takes both values over the runs
  logic [15:0] ASID_A = 16'h0005;
  logic [15:0] ASID_B = 16'h0009;
  logic [15:0] ASID_C = 16'h0007;
  logic [15:0] ASID_NONE = 16'h0bad;
  logic [8:0]  salt4 = '0;
  logic [8:0]  salt3 = '0;
  logic [8:0]  salt2 = '0;
  logic [8:0]  salt1 = '0;

  function void draw_address_spaces();
    ASID_A = 16'($urandom());
    do ASID_B = 16'($urandom()); while (ASID_B == ASID_A);
    do ASID_C = 16'($urandom()); while (ASID_C == ASID_A || ASID_C == ASID_B);
    do ASID_NONE = 16'($urandom()); while (ASID_NONE == ASID_A || ASID_NONE == ASID_B || ASID_NONE == ASID_C);
    salt4 = 9'($urandom());
    salt3 = 9'($urandom());
    salt2 = 9'($urandom());
    salt1 = {8'($urandom()), 1'b0};
  endfunction

  logic [35:0] root_a;
  logic [35:0] root_b;
  logic [35:0] root_c;

  // Indices are XORed with the salts, which keeps equal indices equal, different ones different and VPN[0] as given.
  function logic [35:0] vpn_at(int i4, int i3, int i2, int i1);
    return {9'(i4) ^ salt4, 9'(i3) ^ salt3, 9'(i2) ^ salt2, 9'(i1) ^ salt1};
  endfunction

  function logic [7:0] random_flags();
    logic [7:0] choices [5] = '{PTE_R, PTE_R | PTE_W, PTE_R | PTE_X, PTE_R | PTE_W | PTE_X, PTE_X};
    return choices[$urandom_range(4)] | ($urandom_range(1) ? PTE_U : 8'h00);
  endfunction

  function logic [63:0] random_ignored();
    return {$urandom(), $urandom()};
  endfunction

  function void map_page(logic [35:0] root, logic [35:0] vpn);
    model.map_4k(root, vpn, model.new_page(1'b0), random_flags(), random_ignored());
  endfunction

  function void map_large(logic [35:0] root, logic [35:0] vpn);
    model.map_2m(root, vpn, model.new_page(1'b1), random_flags(), random_ignored());
  endfunction

  task setup_contexts();
    root_a = model.new_table();
    root_b = model.new_table();
    root_c = model.new_table();
    set_context(0, ASID_A, root_a);
    set_context(1, ASID_B, root_b);
    set_context(2, ASID_C, root_c);
  endtask

  task set_axi(int latency_min, int latency_max, int ar_stall = 0, bit in_order = 1'b0);
    axi_latency_min = latency_min;
    axi_latency_max = latency_max;
    axi_ar_stall = ar_stall;
    axi_in_order = in_order;
  endtask

  task set_stalls(int percent);
    for (int p = 0; p < 4; p++) response_stall[p] = percent;
  endtask

  function int leaf_reads(logic [15:0] asid, logic [35:0] vpn);
    walk_t w;
    w = model.walk(asid, vpn);
    if (w.level == 0 || !axi_read_count.exists(w.address[w.level])) return 0;
    return axi_read_count[w.address[w.level]];
  endfunction

  // Sends every page once, spread over the ports, and waits for the answers.
  task touch(logic [15:0] asid, logic [35:0] pages [$]);
    foreach (pages[i]) send(i % 4, asid, pages[i]);
    drain();
  endtask

  // pages that share VPN[16:0] and so meet in all four ways of one bank set
  function void colliding_pages(int i4, int first_i3, int count, int i2, int i1, ref logic [35:0] pages [$]);
    pages.delete();
    for (int j = 0; j < count; j++) pages.push_back(vpn_at(i4, first_i3 + j, i2, i1));
  endfunction

  // Hit or victim-buffer hit of one page, read from the counters.
  task probe(int p, logic [15:0] asid, logic [35:0] vpn, output int where, output int latency);
    logic [31:0] earlier [8];
    logic [31:0] later [8];
    int reads;
    logic [47:0] addresses [$];
    read_counters(earlier);
    lookup(p, asid, vpn, reads, latency, addresses);
    read_counters(later);
    if (reads != 0) where = 0;
    else if (later[CNT_VB_HIT] - earlier[CNT_VB_HIT] == 1) where = 2;
    else if (later[CNT_BANK_HIT] - earlier[CNT_BANK_HIT] == 1) where = 1;
    else where = -1;
  endtask

  // WORST-WORKLOAD FEEDER
  // Every port alternates banks and keeps two requests queued. Every eighth request of a port is a miss while fewer
  // than two of the port's misses are unanswered, so the four ports hold eight misses, one for each walker thread.
  // Eight is also the most that the miss queue may hold while lookups still get credit for two a cycle. Every
  // twentieth request is the next page of the port's colliding group, for victim-buffer hits and promotions.
  localparam int WORST_MISS_PERIOD  = 8;

  bit          feed_on = 1'b0;
  int          worst_miss_limit = 2;      // +worst_miss_limit=N gives the window that its checks must refuse
  int          worst_group_period = 20;
  bit          worst_group_random = 1'b0;  // a random page of the group rather than the next
  bit          worst_misses_again = 1'b0;  // start the miss list again at its end
  logic [35:0] worst_misses [2][$];
  logic [35:0] worst_group [2][$];
  logic [35:0] worst_hot [2][$];
  int          worst_next_miss [2];

  task feed_worst();
    int count [4];
    feed_on = 1'b1;
    void'($value$plusargs("worst_miss_limit=%d", worst_miss_limit));
    for (int p = 0; p < 4; p++) count[p] = 0;
    worst_next_miss = '{0, 0};
    while (feed_on) begin
      for (int p = 0; p < 4; p++) begin
        while (request_queue[p].size() < 2) begin
          int b;
          b = (p + count[p]) % 2;
          if (worst_misses_again && worst_next_miss[b] == worst_misses[b].size()) worst_next_miss[b] = 0;
          if ((count[p] + 2 * p) % WORST_MISS_PERIOD == 0 && misses_owed[p] < worst_miss_limit &&
              worst_next_miss[b] < worst_misses[b].size()) begin
            send(p, ASID_A, worst_misses[b][worst_next_miss[b]]);
            miss_sent[{ASID_A, worst_misses[b][worst_next_miss[b]]}] = 1'b1;
            misses_owed[p]++;
            worst_next_miss[b]++;
          end else if (count[p] % worst_group_period == 3) begin
            if (worst_group_random) send(p, ASID_A, worst_group[b][$urandom_range(7)]);
            else send(p, ASID_A, worst_group[b][(count[p] / worst_group_period + p) % 8]);
          end else begin
            send(p, ASID_A, worst_hot[b][$urandom_range(63)]);
          end
          count[p]++;
        end
      end
      @(negedge pins.clk_core);
    end
  endtask

  // 64 hot pages in each bank, and eight pages in each bank that meet in one set, all walked once
  task map_workload_pages();
    for (int k = 0; k < 128; k++) begin
      logic [35:0] v;
      v = vpn_at(1, 1, 1, k);
      map_page(root_a, v);
      worst_hot[k % 2].push_back(v);
    end
    for (int b = 0; b < 2; b++) begin
      logic [35:0] pages [$];
      colliding_pages(2, 0, 8, 8'h80, 9'h1f0 + b, pages);
      foreach (pages[i]) begin
        map_page(root_a, pages[i]);
        worst_group[b].push_back(pages[i]);
      end
    end
    touch(ASID_A, worst_hot[0]);
    touch(ASID_A, worst_hot[1]);
    for (int b = 0; b < 2; b++) begin
      foreach (worst_group[b][i]) begin
        send(b, ASID_A, worst_group[b][i]);
        drain();
      end
    end
  endtask

  // Misses for each bank. One in every_fill is a 4 KB page of its own level-4 region, which walks from the root and
  // fills, and the others fault at level 1 after four reads.
  task map_worst_misses(int count, int every_fill);
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < count; k++) begin
        logic [35:0] v;
        if (k % every_fill == 0) begin
          v = vpn_at(8 + 2 * (k % 120) + b, 1 + k / 120, 2 + k % 120, 128 + 2 * (k % 64) + b);
          map_page(root_a, v);
        end else begin
          v = vpn_at(6 + b, 2 + k / 500, k % 500, 2 * k + b);
          model.set_pte(root_a, v, 1, 64'h0);
        end
        worst_misses[b].push_back(v);
      end
    end
  endtask

  // WORKLOAD
  task test_workload();
    logic [35:0] hot [2][$];
    logic [35:0] group [2][$];
    logic [31:0] earlier [8];
    logic [31:0] later [8];
    longint start_accepts;
    longint start_edge;
    real rate;
    real rate_random;
    realtime worst_start;
    realtime worst_end;
    realtime idle_start;
    realtime window_start;
    int max_walks;
    longint beats;
    longint in_flight;
    real mean_in_flight;
    int misses_left;
    int walks;
    int faults;
    int promotions;

    begin_case("workload setup");
    setup_contexts();
    set_axi(6, 10);
    map_workload_pages();
    for (int b = 0; b < 2; b++) begin
      hot[b] = worst_hot[b];
      group[b] = worst_group[b];
    end

    // bank-balanced: every port alternates banks, so two requests meet at each bank in every cycle
    begin_case("workload bank-balanced rate");
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < 1400; j++) begin
        int b;
        b = (p + j) % 2;
        send(p, ASID_A, hot[b][$urandom_range(63)]);
      end
    end
    core_cycles(60);
    start_accepts = accepted_total;
    start_edge = cycle;
    window_start = $realtime;
    core_cycles(2000);
    rate = real'(accepted_total - start_accepts) / real'(cycle - start_edge);
    $display("FIGURE balanced_start_ns %0.1f", window_start);
    $display("FIGURE balanced_end_ns %0.1f", $realtime);
    for (int p = 0; p < 4; p++) request_queue[p].delete();
    drain();
    $display("FIGURE lookups_per_cycle %0.3f", rate);
    if (rate < 1.99) fail($sformatf("bank-balanced hits sustain %0.3f lookups per cycle, below two", rate));

    begin_case("workload random VPN[0] rate");
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < 1400; j++) send(p, ASID_A, hot[$urandom_range(1)][$urandom_range(63)]);
    end
    core_cycles(60);
    start_accepts = accepted_total;
    start_edge = cycle;
    window_start = $realtime;
    core_cycles(2000);
    rate_random = real'(accepted_total - start_accepts) / real'(cycle - start_edge);
    $display("FIGURE random_start_ns %0.1f", window_start);
    $display("FIGURE random_end_ns %0.1f", $realtime);
    for (int p = 0; p < 4; p++) request_queue[p].delete();
    drain();
    $display("FIGURE lookups_per_cycle_random %0.3f", rate_random);

    // one request a cycle into each bank: bank hits, and victim-buffer hits of the colliding groups, some in one cycle
    begin_case("workload hit latency");
    read_counters(earlier);
    latency_window = 0;
    window_start = $realtime;
    for (int j = 0; j < 400; j++) begin
      for (int b = 0; b < 2; b++) begin
        if (j % 8 == 4 && j / 8 < 48) send(b, ASID_A, group[b][(j / 8) % 8]);
        else send(b, ASID_A, hot[b][$urandom_range(63)]);
      end
    end
    drain();
    latency_window = -1;
    $display("FIGURE latency_start_ns %0.1f", window_start);
    $display("FIGURE latency_end_ns %0.1f", $realtime);
    read_counters(later);
    $display("FIGURE hit_latency_max %0d", window_max[0]);
    $display("FIGURE hit_latency_vb_hits %0d", later[CNT_VB_HIT] - earlier[CNT_VB_HIT]);
    if (window_max[0] > 6) fail($sformatf("hit answered in cycle %0d without contention", window_max[0]));
    if (later[CNT_VB_HIT] - earlier[CNT_VB_HIT] == 0) fail("no victim-buffer hit among the colliding pages");
    if (later[CNT_WALK] != earlier[CNT_WALK]) fail("walks during the hit window");

    // WORST WORKLOAD
    // All ports send every cycle into both banks while eight walks read from the root, with fills and promotions.
    // Two of every three misses fault at level 1 after their four reads. A fault fills nothing, so these walks keep
    // the R channel busy without taking slots from the banks' lookups. The third is a 4 KB page of its own level-4
    // region, whose walk fills a bank and the walk cache. Reads take 38 to 42 cycles, so a walk spends most of its
    // time with a read in flight.
    begin_case("workload worst window");
    set_control(16, 4, 4);
    set_axi(38, 42);
    map_worst_misses(120, 3);
    fork
      feed_worst();
    join_none
    core_cycles(300);

    // The counters are read from both edges of the window, so each delta spans the window's length, a little late.
    worst_start = $realtime;
    start_accepts = accepted_total;
    start_edge = cycle;
    axi_max_outstanding = 0;
    beats = axi_beats;
    in_flight = axi_outstanding_sum;
    read_counters(earlier);
    while (cycle < start_edge + 1000) @(negedge pins.clk_core);
    worst_end = $realtime;
    rate = real'(accepted_total - start_accepts) / real'(cycle - start_edge);
    mean_in_flight = real'(axi_outstanding_sum - in_flight) / real'(cycle - start_edge);
    beats = axi_beats - beats;
    max_walks = axi_max_outstanding;
    misses_left = worst_misses[0].size() - worst_next_miss[0];
    if (worst_misses[1].size() - worst_next_miss[1] < misses_left) begin
      misses_left = worst_misses[1].size() - worst_next_miss[1];
    end
    read_counters(later);
    feed_on = 1'b0;
    for (int p = 0; p < 4; p++) request_queue[p].delete();
    drain();
    drain_axi();
    miss_sent.delete();
    for (int p = 0; p < 4; p++) misses_owed[p] = 0;
    walks = later[CNT_WALK] - earlier[CNT_WALK];
    faults = later[CNT_FAULT] - earlier[CNT_FAULT];
    promotions = later[CNT_PROMOTE] - earlier[CNT_PROMOTE];
    $display("FIGURE worst_start_ns %0.1f", worst_start);
    $display("FIGURE worst_end_ns %0.1f", worst_end);
    $display("FIGURE worst_lookups_per_cycle %0.3f", rate);
    $display("FIGURE worst_lookups %0d", later[CNT_LOOKUP] - earlier[CNT_LOOKUP]);
    $display("FIGURE worst_reads_in_flight %0d", max_walks);
    $display("FIGURE worst_reads_in_flight_mean %0.2f", mean_in_flight);
    $display("FIGURE worst_read_beats %0d", beats);
    $display("FIGURE worst_walks %0d", walks);
    $display("FIGURE worst_faulting_walks %0d", faults);
    $display("FIGURE worst_promotions %0d", promotions);
    $display("FIGURE worst_vb_hits %0d", later[CNT_VB_HIT] - earlier[CNT_VB_HIT]);
    // a walk that did not fault hands one fill to a bank, and so does a promotion; walk-type entries are not counted
    $display("FIGURE worst_bank_fills %0d", walks - faults + promotions);

    // Seeds 1 to 24 gave 1.934 to 1.944 lookups a cycle and a mean of 6.48 to 6.61 reads in flight
    if (rate < 1.9) fail($sformatf("worst window sustains %0.3f lookups per cycle, below 1.9", rate));
    if (max_walks < 8) fail($sformatf("worst window reached %0d reads in flight, not eight", max_walks));
    if (mean_in_flight < 6.0) begin
      fail($sformatf("worst window kept %0.2f reads in flight on average, below 6", mean_in_flight));
    end
    if (walks - faults == 0 || promotions == 0) fail("worst window without walk fills or promotions");
    if (misses_left == 0) fail("worst window ran out of misses before its end");

    // idle: clocks running, ports quiet, no walks
    begin_case("workload idle window");
    core_cycles(200);
    idle_start = $realtime;
    core_cycles(1000);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (axi_reads != axi_beats) fail("AXI reads outstanding in the idle window");
  endtask

  // WALKS
  // After the walk cache is emptied, 2 MB walks from the root leave a level-4 and a level-3 pointer each in the next
  // free entries, so level-4 pointers fill the even entries, and the odd ones from entry 3 when a 4 KB walk goes first.
  // A walk below each of them, to a level-3 PTE that is invalid, must read only that PTE.
  task walk_cache_level4_entries();
    begin_case("walk-cache level-4 pointers in every entry");
    for (int pass = 0; pass < 2; pass++) begin
      logic [35:0] probes [$];
      longint reads_before;
      int base;
      base = 170 + 16 * pass;
      clear_caches();
      if (pass == 1) begin
        map_page(root_a, vpn_at(base, 0, 0, 0));
        lookup_expect(0, ASID_A, vpn_at(base, 0, 0, 0), 4, "4 KB walk from the root");
      end
      for (int r = pass; r < 16 - pass; r++) begin
        if (pass == 0 || r > 0) begin
          map_large(root_a, vpn_at(base + r, 0, 0, 0));
          lookup_expect(r % 4, ASID_A, vpn_at(base + r, 0, 0, 0), 3, "2 MB walk from the root");
        end
        model.set_pte(root_a, vpn_at(base + r, 1, 0, 0), 3, 64'h0);
        probes.push_back(vpn_at(base + r, 1, 0, 0));
      end
      if (pass == 1) begin
        map_page(root_a, vpn_at(base, 0, 1, 0));
        lookup_expect(1, ASID_A, vpn_at(base, 0, 1, 0), 2, "walk below a level-3 pointer");
      end
      reads_before = axi_reads;
      foreach (probes[i]) send(i % 4, ASID_A, probes[i]);
      drain();
      if (axi_reads - reads_before != probes.size()) begin
        fail($sformatf("pass %0d: %0d walks below cached level-4 pointers made %0d PTE reads, expected %0d", pass,
                       probes.size(), axi_reads - reads_before, probes.size()));
      end
    end
  endtask

  // A leader's entry stays in use after its hold while answered followers still read its result, one answer a cycle,
  // and misses queued behind them wait for entries meanwhile. Each round sends twelve requests for one fresh page and
  // then eight fresh pages per port, so that new misses take entries while the page's answers leave.
  task followers_after_the_hold();
    begin_case("followers answered after their leader's hold");
    set_axi(20, 20);
    for (int r = 0; r < 8; r++) begin
      map_page(root_a, vpn_at(12, r, 0, 0));
      for (int p = 0; p < 4; p++) begin
        for (int k = 0; k < 8; k++) map_page(root_a, vpn_at(12, r, 1 + p, 2 * k + p % 2));
      end
      for (int p = 0; p < 4; p++) begin
        for (int k = 0; k < 3; k++) send(p, ASID_A, vpn_at(12, r, 0, 0));
        for (int k = 0; k < 8; k++) send(p, ASID_A, vpn_at(12, r, 1 + p, 2 * k + p % 2));
      end
      drain();
    end
  endtask

  task test_walks();
    logic [35:0] pages [$];
    logic [31:0] earlier [8];
    logic [31:0] later [8];
    logic [35:0] root_a2;
    walk_t w;
    int reads;
    int latency;
    logic [47:0] addresses [$];

    setup_contexts();
    set_axi(4, 12);

    begin_case("walk from each level");
    map_page(root_a, vpn_at(1, 1, 1, 2));
    map_page(root_a, vpn_at(1, 1, 1, 4));
    map_page(root_a, vpn_at(1, 1, 2, 2));
    map_page(root_a, vpn_at(1, 2, 1, 2));
    map_page(root_a, vpn_at(2, 1, 1, 2));
    map_page(root_a, vpn_at(1, 2, 1, 6));
    map_page(root_a, vpn_at(1, 2, 5, 0));
    lookup_expect(0, ASID_A, vpn_at(1, 1, 1, 2), 4, "walk from the root");
    lookup_expect(1, ASID_A, vpn_at(1, 1, 1, 4), 1, "walk from a level-2 pointer");
    lookup_expect(2, ASID_A, vpn_at(1, 1, 2, 2), 2, "walk from a level-3 pointer");
    lookup_expect(3, ASID_A, vpn_at(1, 2, 1, 2), 3, "walk from a level-4 pointer");
    lookup_expect(0, ASID_A, vpn_at(2, 1, 1, 2), 4, "walk from the root, second region");
    lookup_expect(1, ASID_A, vpn_at(1, 2, 1, 6), 1, "walk cache longest match");
    lookup_expect(2, ASID_A, vpn_at(1, 2, 5, 0), 2, "walk cache longest match at level 3");

    begin_case("bank hit");
    lookup(0, ASID_A, vpn_at(1, 1, 1, 2), reads, latency, addresses);
    if (reads != 0 || latency != 4) fail($sformatf("repeated page: %0d reads, answer in cycle %0d", reads, latency));
    lookup(3, ASID_A, vpn_at(1, 1, 2, 2), reads, latency, addresses);
    if (reads != 0 || latency != 4) fail($sformatf("repeated page: %0d reads, answer in cycle %0d", reads, latency));

    begin_case("2 MB pages");
    map_large(root_a, vpn_at(1, 1, 3, 6));
    lookup_expect(0, ASID_A, vpn_at(1, 1, 3, 6), 1, "2 MB leaf below a cached level-3 pointer");
    lookup_expect(1, ASID_A, vpn_at(1, 1, 3, 8), 0, "2 MB page, same bank");
    lookup_expect(2, ASID_A, vpn_at(1, 1, 3, 9), 1, "2 MB page, other bank");
    lookup_expect(3, ASID_A, vpn_at(1, 1, 3, 9), 0, "2 MB page, other bank again");
    map_large(root_a, vpn_at(4, 0, 0, 0));
    lookup_expect(0, ASID_A, vpn_at(4, 0, 0, 511), 3, "2 MB leaf from the root");

    begin_case("ignored PTE fields");
    for (int i = 0; i < 16; i++) begin
      logic [35:0] v;
      v = vpn_at(5, 1, i, 3 * i);
      map_page(root_b, v);
      pages.push_back(v);
    end
    touch(ASID_B, pages);
    touch(ASID_B, pages);

    begin_case("coalescing on one page");
    map_page(root_a, vpn_at(6, 0, 0, 10));
    read_counters(earlier);
    set_axi(20, 20);
    for (int p = 0; p < 4; p++) send(p, ASID_A, vpn_at(6, 0, 0, 10));
    send(0, ASID_A, vpn_at(6, 0, 0, 10));
    drain();
    read_counters(later);
    if (leaf_reads(ASID_A, vpn_at(6, 0, 0, 10)) != 1) fail($sformatf("five misses on one page read its PTE %0d times",
                                                                      leaf_reads(ASID_A, vpn_at(6, 0, 0, 10))));
    if (later[CNT_WALK] - earlier[CNT_WALK] != 1) fail($sformatf("five misses on one page started %0d walks",
                                                               later[CNT_WALK] - earlier[CNT_WALK]));
    if (later[CNT_LOOKUP] - earlier[CNT_LOOKUP] != 5) fail($sformatf("lookup counter moved by %0d for 5 requests",
                                                                   later[CNT_LOOKUP] - earlier[CNT_LOOKUP]));

    // R6: sixteen pages of a fresh 2 MB page from four ports make one walk
    begin_case("R6 one walk for a fresh 2 MB page");
    map_large(root_a, vpn_at(7, 1, 1, 0));
    read_counters(earlier);
    for (int i = 0; i < 16; i++) send(i % 4, ASID_A, vpn_at(7, 1, 1, 32 * i + i % 2));
    drain();
    read_counters(later);
    w = model.walk(ASID_A, vpn_at(7, 1, 1, 0));
    for (int level = 4; level >= 2; level--) begin
      int n;
      n = axi_read_count.exists(w.address[level]) ? axi_read_count[w.address[level]] : 0;
      if (n != 1) fail($sformatf("level-%0d PTE of the 2 MB page read %0d times", level, n));
    end
    if (later[CNT_WALK] - earlier[CNT_WALK] != 1) fail($sformatf("%0d walks for one 2 MB page", later[CNT_WALK] - earlier[CNT_WALK]));
    // the walk fills one bank; a repeat may fill the other, and no copy is ever in the victim buffer
    read_counters(earlier);
    for (int i = 0; i < 16; i++) send(i % 4, ASID_A, vpn_at(7, 1, 1, 32 * i + i % 2));
    drain();
    for (int i = 0; i < 16; i++) send(i % 4, ASID_A, vpn_at(7, 1, 1, 32 * i + i % 2));
    drain();
    read_counters(later);
    if (later[CNT_WALK] - earlier[CNT_WALK] > 1) fail($sformatf("2 MB page repeated: %0d more walks", later[CNT_WALK] - earlier[CNT_WALK]));
    if (later[CNT_VB_HIT] != earlier[CNT_VB_HIT]) fail("2 MB page repeated: a copy was in the victim buffer");
    read_counters(earlier);
    for (int i = 0; i < 16; i++) send(i % 4, ASID_A, vpn_at(7, 1, 1, 32 * i + i % 2));
    drain();
    read_counters(later);
    if (later[CNT_BANK_HIT] - earlier[CNT_BANK_HIT] != 16) fail($sformatf("2 MB page in both banks: %0d bank hits of 16",
                                                                        later[CNT_BANK_HIT] - earlier[CNT_BANK_HIT]));

    begin_case("pages of a 2 MB region below one pointer");
    for (int i = 0; i < 16; i++) map_page(root_a, vpn_at(7, 1, 2, 32 * i + i % 2));
    for (int i = 0; i < 16; i++) send(i % 4, ASID_A, vpn_at(7, 1, 2, 32 * i + i % 2));
    drain();
    w = model.walk(ASID_A, vpn_at(7, 1, 2, 0));
    if (!axi_read_count.exists(w.address[2]) || axi_read_count[w.address[2]] != 1) begin
      fail($sformatf("level-2 pointer of a region read %0d times by 16 pages that missed together",
                     axi_read_count.exists(w.address[2]) ? axi_read_count[w.address[2]] : 0));
    end
    for (int i = 0; i < 16; i++) begin
      if (leaf_reads(ASID_A, vpn_at(7, 1, 2, 32 * i + i % 2)) != 1) fail("a page of the region was not read exactly once");
    end
    followers_after_the_hold();
    set_axi(4, 12);

    // AXI reads returned out of order across IDs, slow and stalled
    begin_case("walks with reordered AXI reads");
    pages.delete();
    for (int i = 0; i < 96; i++) begin
      logic [35:0] v;
      v = vpn_at(8, i % 3, i % 8, i);
      map_page(root_c, v);
      pages.push_back(v);
    end
    set_axi(2, 40, 30);
    set_stalls(30);
    touch(ASID_C, pages);
    touch(ASID_C, pages);
    set_stalls(0);
    set_axi(4, 12);

    begin_case("lowest-numbered context wins");
    root_a2 = model.new_table();
    model.map_4k(root_a2, vpn_at(9, 0, 0, 1), model.new_page(1'b0), PTE_R | PTE_W);
    model.map_4k(root_a, vpn_at(9, 0, 0, 1), model.new_page(1'b0), PTE_R);
    set_context(5, ASID_A, root_a2);
    lookup_expect(0, ASID_A, vpn_at(9, 0, 0, 1), 4, "context 0 before context 5");
    model.keep_old(ASID_A, vpn_at(9, 0, 0, 1));
    set_context(0, ASID_A, root_a, 1'b0);
    begin
      longint done;
      shootdown(1, ASID_A, '0, done);
    end
    lookup_expect(1, ASID_A, vpn_at(9, 0, 0, 1), 4, "context 5 after context 0 is cleared");
    set_context(0, ASID_A, root_a);
    set_context(5, ASID_A, root_a2, 1'b0);
    model.keep_old(ASID_A, vpn_at(9, 0, 0, 1));
    begin
      longint done;
      shootdown(1, ASID_A, '0, done);
    end
    lookup_expect(2, ASID_A, vpn_at(9, 0, 0, 1), 4, "context 0 again");

    walk_cache_level4_entries();

    // six answers wait on each port behind a channel held off, then leave
    begin_case("full response queues");
    pages.delete();
    for (int i = 0; i < 24; i++) begin
      logic [35:0] v;
      v = vpn_at(11, 0, 0, i);
      model.map_4k(root_a, v, model.new_page(1'b0) ^ (36'h1 << (i % 36)), PTE_R | PTE_W);
      pages.push_back(v);
    end
    touch(ASID_A, pages);
    for (int r = 0; r < 6; r++) begin
      set_stalls(100);
      foreach (pages[i]) send(i % 4, ASID_A, pages[(i + 5 * r) % 24]);
      core_cycles(40);
      set_stalls(0);
      drain();
    end

    // R8 bank-balanced coverage on a random mix of answers with stalled response channels
    begin_case("response channel stalls");
    pages.delete();
    for (int i = 0; i < 40; i++) begin
      logic [35:0] v;
      v = vpn_at(10, 0, i / 8, i * 5);
      map_page(root_a, v);
      pages.push_back(v);
    end
    response_stall[0] = 90;
    response_stall[2] = 50;
    for (int r = 0; r < 3; r++) begin
      for (int i = 0; i < 40; i++) send(i % 4, ASID_A, pages[i]);
    end
    drain();
    set_stalls(0);

    walk_type_traffic();
    set_axi(4, 12);
  endtask

  // FAULTS
  task expect_fault(int p, logic [15:0] asid, logic [35:0] vpn, int cause, int level, string what);
    logic [31:0] earlier [8];
    logic [31:0] later [8];
    logic [31:0] info;
    logic [31:0] low;
    int first_reads;
    int reads;
    int latency;
    logic [47:0] addresses [$];
    walk_t w;
    begin_case(what);
    w = model.walk(asid, vpn);
    if (w.cause != cause || w.level != level) begin
      fail($sformatf("bench tables give cause %0d at level %0d, meant %0d at %0d", w.cause, w.level, cause, level));
    end
    read_counters(earlier);
    lookup(p, asid, vpn, first_reads, latency, addresses);
    read_counters(later);
    if (later[CNT_FAULT] - earlier[CNT_FAULT] != 1) fail($sformatf("fault counter moved by %0d", later[CNT_FAULT] - earlier[CNT_FAULT]));
    if (later[CNT_WALK] - earlier[CNT_WALK] != 1) fail($sformatf("walk counter moved by %0d", later[CNT_WALK] - earlier[CNT_WALK]));
    ahb_read(REG_FAULT_INFO, info);
    ahb_read(REG_FAULT_VPN, low);
    if (info[3:0] != 4'(cause) || info[6:4] != 3'(level) || !info[7] || info[11:8] != vpn[35:32] || info[31:16] != asid) begin
      fail($sformatf("FAULT_INFO %h: cause %0d level %0d valid %0d, expected cause %0d level %0d", info, info[3:0], info[6:4],
                     info[7], cause, level));
    end
    if (low != vpn[31:0]) fail($sformatf("FAULT_VPN %h, expected %h", low, vpn[31:0]));
    // faults and the pointers read on the way are not cached
    lookup(p ^ 1, asid, vpn, reads, latency, addresses);
    if (reads != first_reads) fail($sformatf("repeated faulting request made %0d reads, the first %0d", reads, first_reads));
  endtask

  task test_faults();
    logic [35:0] v;
    logic [47:0] a;
    walk_t w;
    int reads;
    int latency;
    logic [47:0] addresses [$];
    logic [31:0] info;

    setup_contexts();
    set_axi(3, 9);

    begin_case("fault registers after reset");
    ahb_expect(REG_FAULT_INFO, 32'h0, 32'h0000_0080);

    expect_fault(0, ASID_NONE, vpn_at(1, 0, 0, 0), CAUSE_NO_CONTEXT, 0, "fault: no context");

    // V clear at each level
    v = vpn_at(20, 0, 0, 0);
    expect_fault(1, ASID_A, v, CAUSE_INVALID, 4, "fault: invalid at level 4");
    v = vpn_at(21, 0, 0, 0);
    model.set_pte(root_a, v, 3, 64'h0);
    expect_fault(2, ASID_A, v, CAUSE_INVALID, 3, "fault: invalid at level 3");
    v = vpn_at(22, 0, 0, 0);
    model.set_pte(root_a, v, 2, make_pte(44'h123, PTE_R));
    expect_fault(3, ASID_A, v, CAUSE_INVALID, 2, "fault: invalid at level 2");
    v = vpn_at(23, 0, 0, 0);
    model.set_pte(root_a, v, 1, make_pte(44'h456, PTE_R | PTE_W | PTE_X));
    expect_fault(0, ASID_A, v, CAUSE_INVALID, 1, "fault: invalid at level 1");

    // W without R
    v = vpn_at(24, 0, 0, 0);
    model.set_pte(root_a, v, 1, make_pte(44'h457, PTE_V | PTE_W));
    expect_fault(1, ASID_A, v, CAUSE_WRITE_ONLY, 1, "fault: write without read at level 1");
    v = vpn_at(25, 0, 0, 0);
    model.set_pte(root_a, v, 3, make_pte(44'h458, PTE_V | PTE_W | PTE_X));
    expect_fault(2, ASID_A, v, CAUSE_WRITE_ONLY, 3, "fault: write without read before leaf level");

    // leaves too high
    v = vpn_at(26, 0, 0, 0);
    model.set_pte(root_a, v, 4, make_pte(44'h459, PTE_V | PTE_R));
    expect_fault(3, ASID_A, v, CAUSE_LEAF_LEVEL, 4, "fault: leaf at level 4");
    v = vpn_at(27, 0, 0, 0);
    model.set_pte(root_a, v, 3, make_pte({8'h01, 36'h45a}, PTE_V | PTE_X));
    expect_fault(0, ASID_A, v, CAUSE_LEAF_LEVEL, 3, "fault: leaf at level 3 before high PPN");

    // pointer at level 1
    v = vpn_at(28, 0, 0, 0);
    model.set_pte(root_a, v, 1, make_pte({8'h80, 36'h45b}, PTE_V));
    expect_fault(1, ASID_A, v, CAUSE_POINTER_L1, 1, "fault: pointer at level 1 before high PPN");

    // high PPN bits, on a pointer and on a leaf
    v = vpn_at(29, 0, 0, 0);
    model.set_pte(root_a, v, 3, make_pte({8'h40, 36'h45c}, PTE_V));
    expect_fault(2, ASID_A, v, CAUSE_HIGH_PPN, 3, "fault: high PPN in a pointer");
    v = vpn_at(30, 0, 0, 0);
    model.set_pte(root_a, v, 1, make_pte({8'h01, 36'h45d}, PTE_V | PTE_R));
    expect_fault(3, ASID_A, v, CAUSE_HIGH_PPN, 1, "fault: high PPN in a leaf");
    v = vpn_at(31, 0, 0, 0);
    model.set_pte(root_a, v, 2, make_pte({8'h10, 36'h45e01}, PTE_V | PTE_R));
    expect_fault(0, ASID_A, v, CAUSE_HIGH_PPN, 2, "fault: high PPN before misaligned 2 MB");

    // misaligned 2 MB leaf
    v = vpn_at(32, 0, 0, 7);
    model.set_pte(root_a, v, 2, make_pte(44'h4_5e01, PTE_V | PTE_R | PTE_W));
    expect_fault(1, ASID_A, v, CAUSE_MISALIGNED, 2, "fault: misaligned 2 MB leaf");

    // AXI error responses, checked before the PTE itself
    v = vpn_at(33, 0, 0, 0);
    map_page(root_a, v);
    w = model.walk(ASID_A, v);
    model.inject_error(w.address[4], 2'b10);
    expect_fault(2, ASID_A, v, CAUSE_BUS_ERROR, 4, "fault: SLVERR at level 4");
    model.clear_error(w.address[4]);
    model.inject_error(w.address[1], 2'b11);
    expect_fault(3, ASID_A, v, CAUSE_BUS_ERROR, 1, "fault: DECERR at level 1");
    model.clear_error(w.address[1]);
    v = vpn_at(34, 0, 0, 0);
    model.set_pte(root_a, v, 2, 64'h0);
    w = model.walk(ASID_A, v);
    model.inject_error(w.address[2], 2'b10);
    expect_fault(0, ASID_A, v, CAUSE_BUS_ERROR, 2, "fault: bus error before invalid PTE");
    model.clear_error(w.address[2]);

    // a mended table answers without a shootdown, because the fault was not cached
    begin_case("fault not cached");
    map_page(root_a, vpn_at(34, 0, 0, 0));
    lookup_expect(1, ASID_A, vpn_at(34, 0, 0, 0), -1, "mended PTE");
    v = vpn_at(33, 0, 0, 0);
    lookup_expect(2, ASID_A, v, -1, "after the bus error");

    // pointers read by a faulting walk are not cached: a changed pointer must be followed without a shootdown
    begin_case("faulting walk caches no pointer");
    v = vpn_at(35, 1, 1, 1);
    model.set_pte(root_a, v, 1, 64'h0);
    expect_fault(1, ASID_A, v, CAUSE_INVALID, 1, "fault: invalid leaf below fresh pointers");
    begin_case("faulting walk caches no pointer");
    begin
      logic [35:0] l1_table;
      l1_table = model.new_table();
      model.set_pte(root_a, v, 2, make_pte({8'd0, l1_table}, PTE_V));
      map_page(root_a, vpn_at(35, 1, 1, 2));
      map_page(root_a, v);
      lookup_expect(2, ASID_A, vpn_at(35, 1, 1, 2), -1, "page beside a faulting one");
      lookup_expect(3, ASID_A, v, -1, "mended page");
    end

    // several requests on one faulting walk
    begin_case("fault answers every coalesced request");
    v = vpn_at(36, 0, 0, 9);
    set_axi(30, 30);
    for (int p = 0; p < 4; p++) send(p, ASID_A, v);
    send(1, ASID_NONE, v);
    drain();
    ahb_read(REG_FAULT_INFO, info);
    if (!info[7]) fail("FAULT_INFO not valid after faults");
    set_axi(3, 9);
  endtask

  // SHOOTDOWNS
  function void remap(logic [35:0] root, logic [15:0] asid, logic [35:0] vpn);
    model.keep_old(asid, vpn);
    map_page(root, vpn);
  endfunction

  function bit ports_idle(int first, int last);
    for (int p = first; p <= last; p++) begin
      if (request_queue[p].size() > 0 || pins.l1_req_valid[p] || owed_count[p] > 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Holds a page shootdown open with the answer to an in-scope request waiting on port 3, whose channel is held off.
  task hold_answer_on_port_3(logic [15:0] asid, logic [35:0] vpn);
    response_stall[3] = 100;
    send(3, asid, vpn);
    for (int n = 0; n < 100 && !pins.l1_rsp_valid[3]; n++) core_cycles(1);
    if (!pins.l1_rsp_valid[3]) fail("no answer waits on port 3 to hold the shootdown open");
  endtask

  // Thirty walks need one read each from a level-2 pointer in the full walk cache, and two faulting walks one read
  // each from the level-3 and level-4 pointers. Run during a page shootdown of another ASID, they must keep their
  // reads, because a page shootdown leaves the latency of other requests unchanged.
  task shootdown_keeps_other_pointers();
    logic [35:0] probes [$];
    logic [35:0] held;
    longint reads_before;
    longint done;

    begin_case("page shootdown keeps the pointers of another ASID");
    clear_caches();
    for (int j = 0; j < 30; j++) begin
      map_page(root_c, vpn_at(160, 0, j, 0));
      send(j % 4, ASID_C, vpn_at(160, 0, j, 0));
      drain();
    end
    for (int j = 0; j < 30; j++) begin
      map_page(root_c, vpn_at(160, 0, j, 2));
      probes.push_back(vpn_at(160, 0, j, 2));
    end
    model.set_pte(root_c, vpn_at(160, 0, 30, 0), 2, 64'h0);
    probes.push_back(vpn_at(160, 0, 30, 0));
    model.set_pte(root_c, vpn_at(160, 1, 0, 0), 3, 64'h0);
    probes.push_back(vpn_at(160, 1, 0, 0));

    held = vpn_at(161, 0, 0, 0);
    hold_answer_on_port_3(ASID_NONE, held);
    reads_before = axi_reads;
    fork
      shootdown(0, ASID_NONE, held, done);
      begin
        core_cycles(30);
        foreach (probes[i]) send(i % 3, ASID_C, probes[i]);
        for (int n = 0; n < 3000 && !ports_idle(0, 2); n++) core_cycles(1);
        if (axi_reads - reads_before != probes.size()) begin
          fail($sformatf("%0d walks of ASID %h during a page shootdown of ASID %h made %0d PTE reads, expected %0d",
                         probes.size(), ASID_C, ASID_NONE, axi_reads - reads_before, probes.size()));
        end
        if (shootdown_completed_edge >= 0) fail("page shootdown completed while port 3 held an answer in its scope");
        response_stall[3] = 0;
      end
    join
    drain();
  endtask

  // Every skid entry holds a request for the shot-down page, two on each port, for a page and then its complement, so
  // every VPN bit of the compare meets both values.
  task shootdown_holds_every_entry();
    logic [35:0] page;
    longint done;

    begin_case("page shootdown holds requests in every skid entry");
    page = {4'($urandom()), 32'($urandom())};
    for (int round = 0; round < 2; round++) begin
      if (round == 1) page = ~page;
      map_page(root_a, page);
      touch(ASID_A, '{page});
      remap(root_a, ASID_A, page);
      hold_answer_on_port_3(ASID_A, page);
      fork
        shootdown(0, ASID_A, page, done);
        begin
          core_cycles(2);
          for (int p = 0; p < 4; p++) begin
            send(p, ASID_A, page);
            send(p, ASID_A, page);
          end
          core_cycles(80);
          response_stall[3] = 0;
        end
      join
      drain();
    end
  endtask

  // A walk of ASID 5 whose level-3 read is slow has read its level-4 PTE when the pointer moves, so it answers from
  // the old tables, and a page shootdown of its page must wait for it. Short walks taken just before it occupy the
  // lower threads, so over eight passes the slow walk is the last one in flight on every thread.
  task shootdown_waits_for_every_thread();
    logic [35:0] regions [$];
    longint done;

    begin_case("shootdown waits for a fenced walk on every thread");
    keep_answer_log = 1'b1;
    for (int j = 0; j < 7; j++) begin
      map_page(root_a, vpn_at(151, 0, j, 0));
      regions.push_back(vpn_at(151, 0, j, 0));
    end
    touch(ASID_A, regions);
    for (int t = 0; t < 8; t++) begin
      logic [35:0] slow;
      logic [35:0] fresh_table;
      walk_t w;
      int first_log;
      bit seen;
      first_log = answer_log.size();
      slow = vpn_at(152 + t, 0, 0, 1);
      map_page(root_a, slow);
      w = model.walk(ASID_A, slow);
      axi_address_latency[w.address[3]] = 300;
      // the short walks take their threads before the slow one arrives, and end long before it
      for (int j = 0; j < t; j++) begin
        logic [35:0] short_page;
        walk_t short_walk;
        short_page = vpn_at(151, 0, j, 2 + 2 * t);
        map_page(root_a, short_page);
        short_walk = model.walk(ASID_A, short_page);
        axi_address_latency[short_walk.address[1]] = 60;
        send(j % 4, ASID_A, short_page);
      end
      core_cycles(16);
      send(3, ASID_A, slow);
      for (int n = 0; n < 200 && !axi_read_count.exists(w.address[3]); n++) core_cycles(1);
      if (!axi_read_count.exists(w.address[3])) fail($sformatf("pass %0d: slow walk has not read its level-3 PTE", t));
      axi_address_latency.delete(w.address[3]);
      model.keep_old(ASID_A, slow);
      fresh_table = model.new_table();
      model.set_pte(root_a, slow, 4, make_pte({8'd0, fresh_table}, PTE_V));
      map_page(root_a, slow);
      shootdown(0, ASID_A, slow, done);
      drain();
      seen = 1'b0;
      for (int k = first_log; k < answer_log.size(); k++) begin
        if (answer_log[k].vpn == slow && answer_log[k].asid == ASID_A) begin
          seen = 1'b1;
          if (answer_log[k].answered >= done) begin
            fail($sformatf("pass %0d: walk of %h in flight at the shootdown answered at %0d, after its completion at %0d", t,
                           slow, answer_log[k].answered, done));
          end
        end
      end
      if (!seen) fail($sformatf("pass %0d: no answer for %h", t, slow));
      lookup_expect(t % 4, ASID_A, slow, -1, "page walked during the shootdown");
    end
  endtask

  // The block has been idle long enough for its root gates to close when the shootdown is offered. A request of the
  // next cycle is inside the shootdown, so in scope it waits for completion and walks the new tables, whether its page
  // was a bank hit or was never cached. The uncached page is outside a page shootdown and only its answer is judged.
  task shootdown_after_idle();
    string scope_names [3];
    scope_names = '{"page", "ASID", "all"};

    for (int scope = 0; scope < 3; scope++) begin
      begin_case($sformatf("shootdown of %s scope right after an idle spell", scope_names[scope]));
      for (int trial = 0; trial < 2; trial++) begin
        logic [35:0] cached;
        logic [35:0] missing;
        logic [35:0] page;
        answer_t     old_answer;
        answer_t     new_answer;
        walk_t       w;
        string       what;
        bit          in_scope;
        bit          seen;
        int          where;
        int          latency;
        int          first_log;
        int          first_read;
        longint      offered;
        longint      done;

        cached = vpn_at(170 + scope, trial, 3, 2);
        missing = vpn_at(170 + scope, trial, 3, 5);
        map_page(root_a, cached);
        map_page(root_a, missing);
        touch(ASID_A, '{cached});
        probe(trial, ASID_A, cached, where, latency);
        if (where != 1) fail($sformatf("page %h is not a bank hit before the shootdown (%0d)", cached, where));

        // new leaf PTEs for both pages
        old_answer = model.translate(ASID_A, cached);
        model.keep_old(ASID_A, cached);
        do begin
          map_page(root_a, cached);
          new_answer = model.translate(ASID_A, cached);
        end while (new_answer.ppn == old_answer.ppn);
        map_page(root_a, missing);

        page = trial == 0 ? cached : missing;
        what = trial == 0 ? $sformatf("hit of %h", page) : $sformatf("miss of %h", page);
        in_scope = scope != 0 || trial == 0;
        new_answer = model.translate(ASID_A, page);
        w = model.walk(ASID_A, page);
        keep_answer_log = 1'b1;
        first_log = answer_log.size();
        first_read = axi_log.size();

        // idle spell, then the offer in cycle X and the request in X+1
        core_cycles(30);
        #0.1;
        fork
          shootdown(scope, ASID_A, scope == 0 ? cached : '0, done);
          begin
            @(negedge pins.clk_core);
            #0.1;
            send(trial, ASID_A, page);
          end
        join
        offered = shootdown_log[shootdown_log.size() - 1].offered;
        drain();

        seen = 1'b0;
        for (int i = first_log; i < answer_log.size(); i++) begin
          if (answer_log[i].vpn == page && answer_log[i].asid == ASID_A && answer_log[i].port == trial) begin
            seen = 1'b1;
            if (answer_log[i].accepted != offered + 1) begin
              fail($sformatf("%s accepted at %0d, not in the cycle after the offer at %0d", what,
                             answer_log[i].accepted, offered));
            end
            if (in_scope && answer_log[i].answered <= done) begin
              fail($sformatf("%s accepted at %0d, the cycle after the offer, answered at %0d, before completion at %0d",
                             what, answer_log[i].accepted, answer_log[i].answered, done));
            end
            if (answer_log[i].answer != new_answer) begin
              fail($sformatf("%s accepted at %0d answered %s, expected the new %s", what, answer_log[i].accepted,
                             show(answer_log[i].answer), show(new_answer)));
            end
          end
        end
        if (!seen) fail($sformatf("%s: no answer", what));

        // in scope, the leaf is read only by a walk that starts after completion
        if (in_scope) begin
          bit read_after;
          read_after = 1'b0;
          for (int i = first_read; i < axi_log.size(); i++) begin
            if (axi_log[i].address == w.address[1]) begin
              if (axi_log[i].edge_number <= done) begin
                fail($sformatf("%s: leaf PTE read at %0d, before completion at %0d (offered at %0d)", what,
                               axi_log[i].edge_number, done, offered));
              end else begin
                read_after = 1'b1;
              end
            end
          end
          if (!read_after) fail($sformatf("%s: no walk after completion at %0d", what, done));
        end
      end
    end
  endtask

  task test_shootdown();
    logic [35:0] pages [$];
    logic [35:0] others [$];
    logic [35:0] v;
    logic [31:0] earlier [8];
    logic [31:0] later [8];
    logic [31:0] status;
    longint done;
    int base_latency;

    setup_contexts();
    set_axi(4, 10);

    begin_case("shootdown page scope");
    for (int i = 0; i < 8; i++) begin
      map_page(root_a, vpn_at(40, 0, 0, i));
      map_page(root_b, vpn_at(40, 0, 0, i));
      pages.push_back(vpn_at(40, 0, 0, i));
    end
    touch(ASID_A, pages);
    touch(ASID_B, pages);
    read_counters(earlier);
    remap(root_a, ASID_A, pages[3]);
    touch(ASID_A, pages);
    shootdown(0, ASID_A, pages[3], done);
    foreach (pages[i]) if (i != 3) lookup_expect(i % 4, ASID_A, pages[i], 0, "page outside a page shootdown");
    begin
      logic [35:0] full [$];
      colliding_pages(39, 0, 8, 8'h2c, 9'h058, full);
      foreach (full[i]) begin
        map_page(root_a, full[i]);
        send(0, ASID_A, full[i]);
        drain();
      end
      shootdown(0, ASID_A, pages[5], done);
      foreach (full[i]) lookup_expect(0, ASID_A, full[i], 0, "banked or buffered page outside a page shootdown");
    end
    touch(ASID_A, pages);
    touch(ASID_B, pages);
    read_counters(later);
    if (later[CNT_SHOOTDOWN] - earlier[CNT_SHOOTDOWN] != 2) fail("shootdown counter did not count the page shootdowns");

    begin_case("shootdown page scope covers a 2 MB page");
    map_large(root_a, vpn_at(41, 0, 0, 0));
    touch(ASID_A, '{vpn_at(41, 0, 0, 4), vpn_at(41, 0, 0, 6)});
    model.keep_old(ASID_A, vpn_at(41, 0, 0, 4));
    model.keep_old(ASID_A, vpn_at(41, 0, 0, 6));
    map_large(root_a, vpn_at(41, 0, 0, 0));
    shootdown(0, ASID_A, vpn_at(41, 0, 0, 100), done);
    touch(ASID_A, '{vpn_at(41, 0, 0, 4), vpn_at(41, 0, 0, 6)});

    begin_case("shootdown page scope covers pointers");
    map_page(root_a, vpn_at(42, 3, 3, 3));
    touch(ASID_A, '{vpn_at(42, 3, 3, 3)});
    begin
      logic [35:0] moved;
      moved = model.new_table();
      model.keep_old(ASID_A, vpn_at(42, 3, 3, 3));
      model.set_pte(root_a, vpn_at(42, 3, 3, 3), 3, make_pte({8'd0, moved}, PTE_V));
      map_page(root_a, vpn_at(42, 3, 3, 3));
      map_page(root_a, vpn_at(42, 3, 7, 7));
      shootdown(0, ASID_A, vpn_at(42, 3, 3, 3), done);
      touch(ASID_A, '{vpn_at(42, 3, 3, 3), vpn_at(42, 3, 7, 7)});
    end

    // A pointer cached by the walk of one page is on the path of its neighbours too: shooting down a neighbour
    // below the changed pointer must drop it, so the neighbour then walks the new tables.
    for (int level = 4; level >= 2; level--) begin
      logic [35:0] walked;
      logic [35:0] neighbour;
      logic [35:0] fresh_table;
      begin_case($sformatf("shootdown page scope covers the level-%0d pointer", level));
      walked = vpn_at(130 + level, 3, 4, 6);
      neighbour = vpn_at(130 + level, level == 4 ? 9 : 3, level >= 3 ? 11 : 4, 13);
      map_page(root_a, walked);
      map_page(root_a, neighbour);
      touch(ASID_A, '{walked});
      model.keep_old(ASID_A, walked);
      model.keep_old(ASID_A, neighbour);
      fresh_table = model.new_table();
      model.set_pte(root_a, walked, level, make_pte({8'd0, fresh_table}, PTE_V));
      map_page(root_a, walked);
      map_page(root_a, neighbour);
      shootdown(0, ASID_A, neighbour, done);
      lookup_expect(level % 4, ASID_A, neighbour, -1, "neighbour after its pointer changed");
    end

    // Pointers of other ASIDs stay cached. The interface leaves open whether pointers off the path of a shot-down
    // page stay, so the reads of those walks are reported and only their answers are judged.
    begin_case("pointers outside a shootdown");
    map_page(root_a, vpn_at(140, 1, 1, 1));
    map_page(root_a, vpn_at(140, 1, 1, 5));
    map_page(root_a, vpn_at(140, 1, 3, 0));
    map_page(root_a, vpn_at(140, 2, 2, 2));
    map_page(root_a, vpn_at(141, 1, 1, 1));
    map_page(root_a, vpn_at(141, 1, 1, 7));
    lookup_expect(0, ASID_A, vpn_at(140, 1, 1, 1), 4, "first walk below a fresh level-4 entry");
    shootdown(0, ASID_A, vpn_at(140, 2, 2, 2), done);
    begin
      int reads;
      int latency;
      logic [47:0] addresses [$];
      lookup(1, ASID_A, vpn_at(140, 1, 1, 5), reads, latency, addresses);
      $display("FIGURE offpath_level2_reads %0d", reads);
      lookup(2, ASID_A, vpn_at(140, 1, 3, 0), reads, latency, addresses);
      $display("FIGURE offpath_level3_reads %0d", reads);
    end
    lookup_expect(3, ASID_A, vpn_at(141, 1, 1, 1), 4, "walk below another level-4 entry");
    shootdown(1, ASID_B, '0, done);
    lookup_expect(0, ASID_A, vpn_at(141, 1, 1, 7), 1, "pointer of another ASID than the shot-down one");

    begin_case("shootdown ASID scope");
    foreach (pages[i]) remap(root_a, ASID_A, pages[i]);
    shootdown(1, ASID_A, '0, done);
    touch(ASID_A, pages);
    touch(ASID_B, pages);

    begin_case("shootdown all scope");
    foreach (pages[i]) begin
      remap(root_a, ASID_A, pages[i]);
      remap(root_b, ASID_B, pages[i]);
    end
    shootdown(2, 16'h1234, '0, done);
    touch(ASID_A, pages);
    touch(ASID_B, pages);
    foreach (pages[i]) remap(root_b, ASID_B, pages[i]);
    shootdown(3, 16'h0, '0, done);
    touch(ASID_B, pages);

    // a walk in flight may answer but caches nothing, and its answer is taken before completion
    begin_case("shootdown waits for walks and answers");
    v = vpn_at(43, 0, 0, 1);
    map_page(root_a, v);
    set_axi(150, 150);
    response_stall[1] = 95;
    send(1, ASID_A, v);
    // move the page's level-4 pointer once the walk has read it, so the walk answers from the old tables
    core_cycles(175);
    begin
      logic [35:0] fresh_table;
      model.keep_old(ASID_A, v);
      fresh_table = model.new_table();
      model.set_pte(root_a, v, 4, make_pte({8'd0, fresh_table}, PTE_V));
      map_page(root_a, v);
    end
    fork
      shootdown(1, ASID_A, '0, done);
      begin
        core_cycles(20);
        ahb_expect(REG_STATUS, 32'h6, 32'h6);
      end
    join
    set_axi(4, 10);
    drain();
    response_stall[1] = 0;
    lookup_expect(2, ASID_A, v, -1, "page walked during the shootdown");

    // S1: a bank hit waits in port 2's response queue while a page shootdown of its page runs. Port 2 is released
    // long after the completion would otherwise be due, then during the settle, then with the page behind two answers.
    begin_case("S1 shootdown waits for a queued bank hit");
    for (int round = 0; round < 3; round++) begin
      int hold;
      int where;
      int latency;
      int first_log;
      longint accepted;
      longint taken;
      longint released;
      logic [35:0] ahead [$];
      hold = round == 0 ? 150 : round == 1 ? 24 : 60;
      v = vpn_at(143, round, 0, 2);
      map_page(root_a, v);
      ahead.delete();
      if (round == 2) begin
        for (int i = 0; i < 2; i++) begin
          map_page(root_a, vpn_at(143, round, 1, 4 + 2 * i));
          ahead.push_back(vpn_at(143, round, 1, 4 + 2 * i));
        end
        touch(ASID_A, ahead);
      end
      touch(ASID_A, '{v});
      probe(2, ASID_A, v, where, latency);
      if (where != 1) fail($sformatf("round %0d: page %h is not a bank hit before the shootdown (%0d)", round, v, where));
      read_counters(earlier);
      first_log = answer_log.size();
      response_stall[2] = 100;
      foreach (ahead[i]) send(2, ASID_A, ahead[i]);
      send(2, ASID_A, v);
      for (int n = 0; n < 40 && owed_count[2] < ahead.size() + 1; n++) core_cycles(1);
      core_cycles(8);
      if (owed_count[2] != ahead.size() + 1 || !pins.l1_rsp_valid[2]) begin
        fail($sformatf("round %0d: %0d answers owed on port 2, valid %b", round, owed_count[2], pins.l1_rsp_valid[2]));
      end
      accepted = -1;
      for (int t = 0; t < 64; t++) begin
        if (owed_valid[2][t] && owed[2][t].vpn == v && owed[2][t].asid == ASID_A) accepted = owed[2][t].accepted;
      end
      remap(root_a, ASID_A, v);
      released = -1;
      fork
        shootdown(0, ASID_A, v, done);
        begin
          core_cycles(hold);
          released = cycle;
          if (trace) $display("[%0d] port 2 released", released);
          response_stall[2] = 0;
        end
      join
      drain();
      read_counters(later);
      if (later[CNT_BANK_HIT] - earlier[CNT_BANK_HIT] != ahead.size() + 1) begin
        fail($sformatf("round %0d: %0d bank hits for %0d requests held on port 2", round,
                       later[CNT_BANK_HIT] - earlier[CNT_BANK_HIT], ahead.size() + 1));
      end
      taken = -1;
      for (int i = first_log; i < answer_log.size(); i++) begin
        if (answer_log[i].port == 2 && answer_log[i].vpn == v && answer_log[i].accepted == accepted) taken = answer_log[i].answered;
      end
      if (taken < 0) fail($sformatf("round %0d: the queued answer for page %h was not seen", round, v));
      else if (done <= taken) begin
        fail($sformatf("round %0d: shootdown completed at %0d, before port 2 took the queued answer at %0d (released at %0d)",
                       round, done, taken, released));
      end
      lookup_expect(2, ASID_A, v, -1, "shot-down page after a queued bank hit");
    end

    // the request for the shot-down page itself waits for completion, whatever its VPN bits
    begin_case("shootdown page scope holds its own page");
    for (int k = 0; k < 12; k++) begin
      logic [35:0] page;
      logic [35:0] slow;
      page = {$urandom(), 4'($urandom())};
      slow = vpn_at(45, 8 + k, k, 2 * k);
      map_page(root_a, page);
      map_page(root_a, slow);
      touch(ASID_A, '{page});
      remap(root_a, ASID_A, page);
      set_axi(60, 60);
      send(3, ASID_A, slow);
      core_cycles(4);
      set_axi(4, 10);
      // the request goes out with the offer, one cycle after it or three
      if (k % 3 == 0 && skipped("same_cycle_hold")) continue;
      fork
        shootdown(0, ASID_A, page, done);
        begin
          if (k % 3 == 1) core_cycles(1);
          if (k % 3 == 2) core_cycles(3);
          send(k % 3, ASID_A, page);
        end
      join
      drain();
    end

    // R9: a page shootdown waits on a slow ASID-5 walk while ASID-7 hits keep their latency
    begin_case("R9 other requests keep their latency");
    others.delete();
    for (int i = 0; i < 16; i++) begin
      map_page(root_c, vpn_at(44, 0, 0, i));
      others.push_back(vpn_at(44, 0, 0, i));
    end
    touch(ASID_C, others);
    latency_window = 1;
    for (int i = 0; i < 16; i++) begin
      send(i % 2, ASID_C, others[i]);
      drain();
    end
    base_latency = window_max[1];
    latency_window = 2;
    window_asid = ASID_C;
    v = vpn_at(45, 0, 0, 1);
    map_page(root_a, v);
    set_axi(120, 120);
    send(3, ASID_A, v);
    core_cycles(10);
    remap(root_a, ASID_A, v);
    fork
      shootdown(0, ASID_A, v, done);
      begin
        core_cycles(3);
        for (int r = 0; r < 6; r++) begin
          for (int i = 0; i < 16; i++) send(i % 2, ASID_C, others[i]);
          core_cycles(20);
        end
      end
      begin
        core_cycles(5);
        send(2, ASID_A, v);
      end
    join
    set_axi(4, 10);
    drain();
    latency_window = -1;
    window_asid = -1;
    if (window_answers[2] == 0) fail("no ASID-7 hit during the shootdown");
    if (window_max[2] > base_latency) fail($sformatf("ASID-7 hits took %0d cycles during a page shootdown, %0d before",
                                                     window_max[2], base_latency));

    // R2 (a): a queued miss holds a start pointer into a table that the shootdown frees
    for (int variant = 0; variant < 2; variant++) begin
      logic [35:0] region_vpn;
      logic [35:0] old_table;
      logic [35:0] new_table;
      logic [47:0] slot;
      begin_case(variant == 0 ? "R2a stale walk-cache pointer" : "R2a stale walk-type pointer");
      region_vpn = vpn_at(46 + variant, 2, 2, 0);
      map_page(root_a, region_vpn);
      touch(ASID_A, '{region_vpn});
      if (variant == 1) begin
        // push the region's level-2 pointer out of the walk cache into a bank
        others.delete();
        for (int i = 0; i < 40; i++) begin
          map_page(root_a, vpn_at(46 + variant, 2, 10 + i, 0));
          others.push_back(vpn_at(46 + variant, 2, 10 + i, 0));
        end
        touch(ASID_A, others);
      end
      map_page(root_a, vpn_at(46 + variant, 2, 2, 2));
      slot = model.slot(root_a, region_vpn, 2);
      old_table = model.read(slot) >> 10;
      // fill every walker thread with slow ASID-9 walks, then queue the ASID-5 miss behind them
      others.delete();
      for (int i = 0; i < 10; i++) begin
        map_page(root_b, vpn_at(48 + variant, i, 0, 0));
        others.push_back(vpn_at(48 + variant, i, 0, 0));
      end
      set_axi(400, 400);
      foreach (others[i]) send(i % 4, ASID_B, others[i]);
      core_cycles(20);
      set_axi(4, 10);
      send(0, ASID_A, vpn_at(46 + variant, 2, 2, 2));
      core_cycles(10);
      new_table = model.new_table();
      model.keep_old(ASID_A, vpn_at(46 + variant, 2, 2, 2));
      model.write(slot, make_pte({8'd0, new_table}, PTE_V));
      map_page(root_a, vpn_at(46 + variant, 2, 2, 2));
      shootdown(1, ASID_A, '0, done);
      model.reuse_frame(old_table, make_pte(44'hdead, PTE_V | PTE_R | PTE_W));
      model.free_frame(old_table, done + 1);
      drain();
      touch(ASID_A, '{vpn_at(46 + variant, 2, 2, 2), region_vpn});
    end

    // R2 (b): an out-of-scope fill evicts an in-scope entry while the shootdown sweeps
    begin_case("R2b eviction during a shootdown");
    pages.delete();
    others.delete();
    colliding_pages(50, 0, 4, 8'hfe, 9'h1fe, pages);
    colliding_pages(50, 4, 8, 8'hfe, 9'h1fe, others);
    foreach (pages[i]) map_page(root_a, pages[i]);
    foreach (others[i]) map_page(root_c, others[i]);
    foreach (pages[i]) begin
      send(0, ASID_A, pages[i]);
      drain();
    end
    foreach (pages[i]) remap(root_a, ASID_A, pages[i]);
    set_axi(6, 6, 0, 1'b1);
    fork
      shootdown(1, ASID_A, '0, done);
      begin
        for (int i = 0; i < 8; i++) begin
          send(1 + i % 3, ASID_C, others[i]);
          core_cycles(30);
        end
      end
    join
    drain();
    set_axi(4, 10);
    foreach (pages[i]) lookup_expect(i % 4, ASID_A, pages[i], -1, "in-scope page after the shootdown");
    touch(ASID_C, others);

    shootdown_keeps_other_pointers();
    shootdown_holds_every_entry();
    shootdown_waits_for_every_thread();
    shootdown_after_idle();

    begin_case("shootdown counter and status");
    read_counters(earlier);
    shootdown(0, ASID_B, vpn_at(1, 1, 1, 1), done);
    shootdown(2, ASID_B, '0, done);
    read_counters(later);
    if (later[CNT_SHOOTDOWN] - earlier[CNT_SHOOTDOWN] != 2) fail("shootdown counter");
    ahb_expect(REG_STATUS, 32'h0, 32'h7);
  endtask

  // VICTIM BUFFER, REPLACEMENT AND PROMOTION
  // Groups of six 2 MB pages meet in the two region ways of one set, so four groups fill the sixteen entries of an
  // empty victim buffer in order and group 3's victims sit above entry 11. Their walks add no level-2 pointer, so no
  // walk-type entry takes a way. The coldest entry must be the one replaced, and after halving to zero one hit may not
  // reach a threshold of two in any entry.
  task victim_every_entry();
    logic [35:0] groups [4][$];
    logic [35:0] buffered [$];
    logic [35:0] banked [$];
    logic [35:0] chosen;
    logic [35:0] fresh;
    logic [31:0] earlier [8];
    logic [31:0] later [8];
    int where;
    int latency;

    begin_case("victim-buffer coldest replacement");
    set_control(16, 0, 15);
    for (int g = 0; g < 4; g++) begin
      for (int j = 0; j < 6; j++) groups[g].push_back(vpn_at(69, j, 8'h40 + g, 9'h0a0 + 2 * g + g % 2));
      foreach (groups[g][i]) begin
        map_large(root_a, groups[g][i]);
        send(g % 2, ASID_A, groups[g][i]);
        drain();
      end
    end
    for (int g = 0; g < 4; g++) begin
      int in_buffer;
      in_buffer = 0;
      foreach (groups[g][i]) begin
        probe(g % 2, ASID_A, groups[g][i], where, latency);
        if (where == 2) begin
          in_buffer++;
          if (g == 3 && in_buffer == 1) chosen = groups[g][i];
          else buffered.push_back(groups[g][i]);
        end else if (where == 1) begin
          if (g > 0) banked.push_back(groups[g][i]);
        end else fail($sformatf("2 MB page %h of full set %0d %s", groups[g][i], g, where == 0 ? "walked again" : "not found"));
      end
      if (in_buffer != 4) fail($sformatf("full set %0d left %0d pages in the victim buffer, expected 4", g, in_buffer));
    end
    if (buffered.size() != 15) return;
    for (int round = 0; round < 2; round++) begin
      foreach (buffered[i]) send(2 * round + buffered[i][0], ASID_A, buffered[i]);
      drain();
    end
    send(chosen[0], ASID_A, chosen);
    drain();

    // Hotness is now 3 in fifteen entries and 2 in the chosen one. A victim of group 0's set must replace the chosen
    // one, and an odd count read one lower would tie with it.
    fresh = vpn_at(69, 6, 8'h40, 9'h0a0);
    map_large(root_a, fresh);
    lookup_expect(0, ASID_A, fresh, -1, "new 2 MB page of a full set");
    foreach (buffered[i]) begin
      probe(buffered[i][0], ASID_A, buffered[i], where, latency);
      if (where != 2) fail($sformatf("victim-buffer page %h of hotness 3 left while a page of hotness 2 stayed (%0d)",
                                     buffered[i], where));
    end
    foreach (groups[0][i]) begin
      bit known;
      probe(0, ASID_A, groups[0][i], where, latency);
      known = 1'b0;
      foreach (buffered[j]) if (buffered[j] == groups[0][i]) known = 1'b1;
      if (where == 2 && !known) buffered.push_back(groups[0][i]);
    end
    if (buffered.size() != 16) fail($sformatf("%0d victim-buffer pages after the replacement, expected 16", buffered.size()));

    begin_case("victim-buffer halving in every entry");
    set_control(16, 0, 0);
    for (int i = 0; i < 1200; i++) send(i % 4, ASID_A, banked[i % banked.size()]);
    drain();
    set_control(16, 2, 15);
    read_counters(earlier);
    foreach (buffered[i]) begin
      send(buffered[i][0], ASID_A, buffered[i]);
      drain();
    end
    read_counters(later);
    if (later[CNT_PROMOTE] != earlier[CNT_PROMOTE] || later[CNT_VB_HIT] - earlier[CNT_VB_HIT] != buffered.size()) begin
      fail($sformatf("one hit after halving to zero gave %0d promotions and %0d victim-buffer hits for %0d pages",
                     later[CNT_PROMOTE] - earlier[CNT_PROMOTE], later[CNT_VB_HIT] - earlier[CNT_VB_HIT], buffered.size()));
    end
    set_control(16, 8, 4);
  endtask

  // A fill chooses its way from the rows of its own set even when other lookups of the bank ran since its miss, so a
  // full set still keeps four pages in the bank and four in the victim buffer.
  task victim_insertion_under_traffic();
    logic [35:0] group [$];
    logic [35:0] others [$];
    int where;
    int latency;
    int banked;
    int buffered;

    begin_case("victim-buffer insertion under bank traffic");
    set_control(16, 0, 15);
    for (int b = 0; b < 2; b++) begin
      colliding_pages(70, 0, 8, 8'h51, 9'h0c2 + b, group);
      others.delete();
      for (int k = 0; k < 12; k++) begin
        map_page(root_a, vpn_at(71, 0, 0, 4 * k + 8 + b));
        others.push_back(vpn_at(71, 0, 0, 4 * k + 8 + b));
      end
      touch(ASID_A, others);
      foreach (group[i]) begin
        map_page(root_a, group[i]);
        send(1, ASID_A, group[i]);
        for (int k = 0; k < 60; k++) begin
          send(2, ASID_A, others[k % others.size()]);
          send(3, ASID_A, others[(k + 5) % others.size()]);
        end
        drain();
      end
      banked = 0;
      buffered = 0;
      foreach (group[i]) begin
        probe(b, ASID_A, group[i], where, latency);
        if (where == 1) banked++;
        else if (where == 2) buffered++;
        else fail($sformatf("bank %0d: page %h of a full set %s", b, group[i], where == 0 ? "walked again" : "not found"));
      end
      if (banked != 4 || buffered != 4) begin
        fail($sformatf("bank %0d: %0d pages in the bank and %0d in the victim buffer, expected 4 and 4", b, banked, buffered));
      end
    end
    set_control(16, 8, 4);
  endtask

  // Four groups of six 2 MB pages fill the victim buffer, and three hits on every page make all sixteen entries hot,
  // so each new victim replaces the one before it. A lookup of the buffered page is sent at a moving offset after the
  // miss whose victim replaces it, so one lookup meets the victim write in its compare cycle.
  task victim_write_against_hit();
    logic [35:0] pages [$];
    logic [31:0] earlier;
    logic [31:0] later;

    begin_case("victim-buffer write against a hit of the replaced entry");
    set_control(16, 0, 15);
    for (int g = 0; g < 4; g++) begin
      for (int j = 0; j < 6; j++) begin
        pages.push_back(vpn_at(74, j, 8'h48 + g, 9'h0e0 + 2 * g + g % 2));
        map_large(root_a, pages[$]);
        send(g % 2, ASID_A, pages[$]);
        drain();
      end
    end
    for (int round = 0; round < 3; round++) begin
      foreach (pages[i]) send(2 * (round % 2) + pages[i][0], ASID_A, pages[i]);
      drain();
    end
    set_axi(6, 6, 0, 1'b1);
    for (int k = 0; k < 32; k++) begin
      logic [35:0] set_pages [4];
      logic [35:0] victim;
      for (int j = 0; j < 4; j++) begin
        set_pages[j] = vpn_at(73, j, 8'h60 + k, 9'h0e0);
        map_large(root_a, set_pages[j]);
      end
      for (int j = 0; j < 3; j++) begin
        send(0, ASID_A, set_pages[j]);
        drain();
      end
      ahb_read(REG_COUNTERS + 12'(4 * CNT_VB_HIT), earlier);
      send(0, ASID_A, set_pages[0]);
      drain();
      ahb_read(REG_COUNTERS + 12'(4 * CNT_VB_HIT), later);
      victim = (later != earlier) ? set_pages[0] : set_pages[1];
      send(0, ASID_A, set_pages[3]);
      core_cycles(k);
      send(2, ASID_A, victim);
      drain();
    end
    set_axi(4, 8);
    set_control(16, 8, 4);
  endtask

  // BANK REPLACEMENT
  // Two regions share VPN[16:9], so when their level-2 pointers leave the walk cache the first takes way 2 and the
  // second way 3 of that set in both banks. Every pointer present before the flood of new regions is replaced once the
  // walk cache has turned over twice. A pressure threshold of 0 keeps walk-type entries protected from then on.
  task walk_type_region_ways(int top, int flood_bank, bit one_at_a_time, bit fill_check);
    logic [35:0] flood [$];
    logic [35:0] large_pages [2];
    logic [31:0] earlier [8];

    set_control(0, 0, 15);

    // A walk from the root hands the walk cache three pointers at once, and a pointer that finds two waiting to be
    // written is not cached, so each region is walked until a walk starts from its level-2 pointer.
    for (int r = 0; r < 2; r++) begin
      bit warm;
      warm = 1'b0;
      for (int attempt = 0; attempt < 4 && !warm; attempt++) begin
        int          reads;
        int          latency;
        logic [47:0] addresses [$];
        map_page(root_a, vpn_at(top, r, 7, 2 + 2 * r + 16 * attempt));
        lookup(0, ASID_A, vpn_at(top, r, 7, 2 + 2 * r + 16 * attempt), reads, latency, addresses);
        warm = reads == 1;
      end
      if (!warm) fail($sformatf("no walk of region %0d started from its level-2 pointer", r));
    end
    for (int i = 0; i < 96; i++) begin
      map_page(root_a, vpn_at(top + 1, i / 32, 32 + i % 32, 16 + flood_bank));
      flood.push_back(vpn_at(top + 1, i / 32, 32 + i % 32, 16 + flood_bank));
    end
    foreach (flood[i]) begin
      send(one_at_a_time ? flood_bank : i % 4, ASID_A, flood[i]);
      if (one_at_a_time || i % 4 == 3) drain();
    end
    drain();
    for (int b = 0; b < 2; b++) begin
      for (int r = 0; r < 2; r++) begin
        map_page(root_a, vpn_at(top, r, 7, 6 + 2 * r + b));
        lookup_expect(b, ASID_A, vpn_at(top, r, 7, 6 + 2 * r + b), 1,
                      $sformatf("bank-%0d walk below the walk-type entry of region %0d", b, r));
      end
    end
    if (!fill_check) return;

    // Both region ways now hold protected walk-type entries, and a fill may still not be dropped.
    begin_case("2 MB fill into a set of protected walk-type entries");
    for (int b = 0; b < 2; b++) begin
      large_pages[b] = vpn_at(top, 2 + b, 7, b);
      map_large(root_a, large_pages[b]);
      lookup_expect(b, ASID_A, large_pages[b], -1, "walk of a 2 MB page");
      read_counters(earlier);
      lookup_expect(b, ASID_A, large_pages[b], 0, $sformatf("bank-%0d 2 MB page filled over walk-type entries", b));
      expect_counter_delta(earlier, CNT_BANK_HIT, 1, $sformatf("bank-%0d 2 MB page filled over walk-type entries", b));
      expect_counter_delta(earlier, CNT_WALK, 0, $sformatf("bank-%0d 2 MB page filled over walk-type entries", b));
    end
  endtask

  // Two 2 MB pages fill the region ways of an empty set, way 2 first, and a hit on the first leaves RRPVs of 0 and 2.
  // A third page must age both by one and replace the way-3 page, which moves to the victim buffer.
  task region_way_rrpv();
    logic [35:0] pages [3];
    int where;
    int latency;

    begin_case("SRRIP choice between the region ways");
    set_control(255, 0, 15);
    for (int b = 0; b < 2; b++) begin
      for (int j = 0; j < 3; j++) begin
        pages[j] = vpn_at(92, 3 * b + j, 9, 2 * j + b);
        map_large(root_a, pages[j]);
      end
      lookup_expect(b, ASID_A, pages[0], -1, "first 2 MB page of the set");
      lookup_expect(b, ASID_A, pages[1], -1, "second 2 MB page of the set");
      lookup_expect(b, ASID_A, pages[0], 0, "hit on the way-2 page");
      lookup_expect(b, ASID_A, pages[2], -1, "third 2 MB page of the set");
      probe(b, ASID_A, pages[0], where, latency);
      if (where != 1) fail($sformatf("bank %0d: page of RRPV 0 %s after a fill of its set, expected a bank hit", b,
                                     where == 2 ? "moved to the victim buffer" : where == 0 ? "walked again" : "not found"));
      probe(b, ASID_A, pages[1], where, latency);
      if (where != 2) fail($sformatf("bank %0d: page of RRPV 2 %s after a fill of its set, expected a victim-buffer hit", b,
                                     where == 1 ? "stayed in the bank" : where == 0 ? "walked again" : "not found"));
    end
    set_control(16, 8, 4);
  endtask

  // empties the banks, the victim buffer and the walk cache
  task clear_caches();
    longint done;
    shootdown(2, '0, '0, done);
  endtask

  task test_victim();
    logic [35:0] group [2][$];
    logic [35:0] flood [$];
    logic [35:0] in_buffer [2][$];
    logic [31:0] earlier [8];
    logic [31:0] later [8];
    int where;
    int latency;
    int reads;
    logic [47:0] addresses [$];
    int hits_to_promote;
    logic [35:0] hot;

    setup_contexts();
    set_axi(4, 8);
    victim_every_entry();
    clear_caches();
    victim_insertion_under_traffic();
    clear_caches();

    // A full set of five leaves one page in the victim buffer. Each round hits every page once, so the buffered
    // page reaches a threshold of three on the third round; a newly buffered page is taken to start cold.
    begin_case("promotion");
    set_control(16, 3, 15);
    begin
      logic [35:0] five [$];
      int first;
      colliding_pages(66, 0, 5, 8'h5a, 9'h0b4, five);
      foreach (five[i]) begin
        map_page(root_a, five[i]);
        send(0, ASID_A, five[i]);
        drain();
      end
      first = 0;
      read_counters(earlier);
      for (int round = 1; round <= 6 && first == 0; round++) begin
        foreach (five[i]) begin
          lookup(0, ASID_A, five[i], reads, latency, addresses);
          if (reads != 0) fail($sformatf("page of a full set walked in round %0d", round));
        end
        read_counters(later);
        if (later[CNT_PROMOTE] != earlier[CNT_PROMOTE]) first = round;
      end
      if (first != 3) fail($sformatf("first promotion in round %0d with PROMOTE_THRESHOLD 3, expected round 3", first));
    end

    // Halving between the third and fourth rounds keeps the buffered page below a threshold of four.
    begin_case("halving");
    set_control(16, 4, 15);
    begin
      logic [35:0] five [$];
      logic [35:0] plain [$];
      colliding_pages(67, 0, 5, 8'h5b, 9'h0b7, five);
      for (int i = 0; i < 8; i++) begin
        map_page(root_a, vpn_at(68, 0, 0, 2 * i + 1));
        plain.push_back(vpn_at(68, 0, 0, 2 * i + 1));
      end
      touch(ASID_A, plain);
      foreach (five[i]) begin
        map_page(root_a, five[i]);
        send(1, ASID_A, five[i]);
        drain();
      end
      for (int round = 1; round <= 3; round++) begin
        foreach (five[i]) begin
          probe(1, ASID_A, five[i], where, latency);
          if (trace) $display("halving round %0d page %0d where %0d latency %0d", round, i, where, latency);
        end
      end
      read_counters(earlier);
      if (earlier[CNT_PROMOTE] != 32'd1) fail($sformatf("%0d promotions before halving, expected only the earlier one", earlier[CNT_PROMOTE]));
      set_control(16, 4, 0);
      for (int i = 0; i < 1200; i++) send(1 + 2 * (i % 2), ASID_A, plain[i % 8]);
      drain();
      set_control(16, 4, 15);
      foreach (five[i]) begin
        probe(1, ASID_A, five[i], where, latency);
        if (trace) $display("halving round 4 page %0d where %0d latency %0d", i, where, latency);
      end
      read_counters(later);
      if (trace) $display("promotions %0d -> %0d", earlier[CNT_PROMOTE], later[CNT_PROMOTE]);
      if (later[CNT_PROMOTE] != earlier[CNT_PROMOTE]) fail("page promoted on its fourth hit although its hotness was halved");
    end
    set_control(16, 15, 15);

    begin_case("victim-buffer insertion");
    for (int b = 0; b < 2; b++) begin
      colliding_pages(60, 0, 8, 8'h33, 9'h066 + b, group[b]);
      foreach (group[b][i]) map_page(root_a, group[b][i]);
      foreach (group[b][i]) begin
        send(b, ASID_A, group[b][i]);
        drain();
      end
    end
    for (int b = 0; b < 2; b++) begin
      int banked;
      banked = 0;
      foreach (group[b][i]) begin
        probe(b, ASID_A, group[b][i], where, latency);
        if (where == 0) fail($sformatf("page %h of a full set walked again; its victim was not kept", group[b][i]));
        if (where == 2) begin
          in_buffer[b].push_back(group[b][i]);
          if (latency > 5) fail($sformatf("single victim-buffer hit answered in cycle %0d", latency));
        end
        if (where == 1) begin
          banked++;
          if (latency != 4) fail($sformatf("single bank hit answered in cycle %0d", latency));
        end
        if (where < 0) fail("probe neither a bank hit nor a victim-buffer hit");
      end
      if (banked != 4 || in_buffer[b].size() != 4) fail($sformatf("bank %0d: %0d pages in the bank and %0d in the victim buffer, expected 4 and 4",
                                                                  b, banked, in_buffer[b].size()));
    end

    // R7: two victim-buffer hits in one cycle, on their own and against fills
    begin_case("R7 two victim-buffer hits in one cycle");
    if (in_buffer[0].size() > 0 && in_buffer[1].size() > 0) begin
      latency_window = 3;
      for (int r = 0; r < 3; r++) begin
        send(0, ASID_A, in_buffer[0][r % in_buffer[0].size()]);
        send(1, ASID_A, in_buffer[1][r % in_buffer[1].size()]);
        drain();
      end
      latency_window = -1;
      if (window_max[3] > 6) fail($sformatf("two victim-buffer hits in one cycle: answer in cycle %0d", window_max[3]));
      begin_case("R7 two victim-buffer hits against a fill");
      // the miss needs one read, so its fill and victim write land a few cycles after it is accepted
      set_axi(6, 6, 0, 1'b1);
      for (int d = 0; d < 16; d++) begin
        map_page(root_a, vpn_at(61, d, 8'h33, 9'h100));
        map_page(root_a, vpn_at(61, d, 8'h33, 9'h066 + d % 2));
        send(2, ASID_A, vpn_at(61, d, 8'h33, 9'h100));
        drain();
      end
      for (int d = 0; d < 16; d++) begin
        send(2, ASID_A, vpn_at(61, d, 8'h33, 9'h066 + d % 2));
        core_cycles(4 + d);
        latency_window = 4;
        send(0, ASID_A, in_buffer[0][d % in_buffer[0].size()]);
        send(1, ASID_A, in_buffer[1][d % in_buffer[1].size()]);
        core_cycles(1);
        latency_window = -1;
        drain();
      end
      set_axi(4, 8);
      $display("FIGURE vb_pair_with_fill_latency_max %0d", window_max[4]);
      if (window_max[4] > 6) fail($sformatf("two victim-buffer hits beside a fill: answer in cycle %0d", window_max[4]));
    end

    // find the pages now in the victim buffer
    for (int b = 0; b < 2; b++) begin
      in_buffer[b].delete();
      foreach (group[b][i]) begin
        probe(b, ASID_A, group[b][i], where, latency);
        if (where == 2) in_buffer[b].push_back(group[b][i]);
      end
    end

    // S3: ports 0 and 1 send victim-buffer pages of banks 0 and 1 in every cycle, so pairs of hits meet in successive
    // cycles and fill the read queue. Promotion is off to keep every page in the buffer.
    begin_case("S3 victim-buffer hit pairs in successive cycles");
    if (in_buffer[0].size() == 0 || in_buffer[1].size() == 0) begin
      fail($sformatf("%0d and %0d pages in the victim buffer of banks 0 and 1, at least one each needed",
                     in_buffer[0].size(), in_buffer[1].size()));
    end else begin
      int first_log;
      longint first_accept;
      int first_pair;
      set_control(16, 0, 15);
      for (int round = 0; round < 4; round++) begin
        read_counters(earlier);
        first_log = answer_log.size();
        keep_answer_log = 1'b1;
        for (int j = 0; j < 10; j++) begin
          send(0, ASID_A, in_buffer[0][(j + round) % in_buffer[0].size()]);
          send(1, ASID_A, in_buffer[1][(j + 2 * round) % in_buffer[1].size()]);
        end
        drain();
        read_counters(later);
        if (later[CNT_VB_HIT] - earlier[CNT_VB_HIT] != 20 || later[CNT_BANK_HIT] != earlier[CNT_BANK_HIT] ||
            later[CNT_WALK] != earlier[CNT_WALK] || later[CNT_PROMOTE] != earlier[CNT_PROMOTE]) begin
          fail($sformatf("round %0d: 20 buffered pages gave %0d victim-buffer hits, %0d bank hits, %0d walks, %0d promotions",
                         round, later[CNT_VB_HIT] - earlier[CNT_VB_HIT], later[CNT_BANK_HIT] - earlier[CNT_BANK_HIT],
                         later[CNT_WALK] - earlier[CNT_WALK], later[CNT_PROMOTE] - earlier[CNT_PROMOTE]));
        end
        // the first pair meets no other hit
        first_accept = NEVER;
        for (int i = first_log; i < answer_log.size(); i++) begin
          if (answer_log[i].accepted < first_accept) first_accept = answer_log[i].accepted;
        end
        first_pair = 0;
        for (int i = first_log; i < answer_log.size(); i++) begin
          if (answer_log[i].accepted == first_accept) begin
            first_pair++;
            if (answer_log[i].answered - answer_log[i].accepted > 6) begin
              fail($sformatf("round %0d: first pair of victim-buffer hits answered in cycle %0d", round,
                             answer_log[i].answered - answer_log[i].accepted));
            end
          end
        end
        if (answer_log.size() - first_log != 20 || first_pair != 2) begin
          fail($sformatf("round %0d: %0d answers, %0d accepted in the first cycle", round, answer_log.size() - first_log,
                         first_pair));
        end
      end
      set_control(16, 15, 15);
    end

    // minimum-hotness replacement: a hot victim outlives a flood of cold ones
    begin_case("minimum-hotness replacement");
    set_control(16, 15, 15);
    if (in_buffer[0].size() >= 3) begin
      hot = in_buffer[0][2];
      // let halving bring every count to zero, then make one page hot
      set_control(16, 15, 0);
      for (int i = 0; i < 1600; i++) send(i % 4, ASID_A, group[1][0]);
      drain();
      set_control(16, 15, 15);
      for (int n = 0; n < 10; n++) lookup(2, ASID_A, hot, reads, latency, addresses);
      for (int j = 0; j < 8; j++) begin
        for (int k = 0; k < 10; k++) begin
          logic [35:0] v;
          v = vpn_at(62, j, 8'h21, 2 * k);
          map_page(root_a, v);
          flood.push_back(v);
        end
      end
      foreach (flood[i]) send(i % 4, ASID_A, flood[i]);
      drain();
      probe(3, ASID_A, hot, where, latency);
      if (where != 2) fail($sformatf("hot victim-buffer page replaced by cold victims (%s)", where == 0 ? "walked" : "bank"));

      // pages one VPN bit or one ASID bit away from buffered and banked pages have translations of their own
      begin_case("neighbours of cached pages");
      if (!skipped("neighbours_of_cached")) begin
        logic [35:0] near [$];
        foreach (flood[i]) begin
          logic [35:0] v;
          v = flood[i] ^ (36'd1 << ((i * 7) % 36));
          if (model.walk(ASID_A, v).cause != 0) map_page(root_a, v);
          near.push_back(v);
        end
        touch(ASID_A, flood);
        touch(ASID_A, near);
        for (int k = 0; k < 16; k++) begin
          logic [15:0] other;
          logic [35:0] other_root;
          other = ASID_A ^ (16'd1 << k);
          if (other == ASID_B || other == ASID_C) continue;
          other_root = model.new_table();
          for (int i = 0; i < 4; i++) map_page(other_root, flood[(5 * k + i) % flood.size()]);
          set_context(8 + k % 8, other, other_root);
          for (int i = 0; i < 4; i++) send(i, other, flood[(5 * k + i) % flood.size()]);
          drain();
        end
      end
    end

    // walk-type entries: level-2 pointers pushed out of the walk cache serve later walks from the banks
    begin_case("walk-type entries");
    set_control(0, 15, 15);
    begin
      logic [35:0] region [$];
      int best;
      map_page(root_b, vpn_at(63, 1, 200, 0));
      map_page(root_b, vpn_at(63, 1, 5, 0));
      map_page(root_b, vpn_at(63, 1, 5, 1));
      map_page(root_b, vpn_at(63, 1, 5, 2));
      map_page(root_b, vpn_at(63, 1, 5, 3));
      lookup_expect(0, ASID_B, vpn_at(63, 1, 200, 0), 4, "walk beside the region");
      lookup_expect(0, ASID_B, vpn_at(63, 1, 5, 0), 2, "first walk of the region");
      for (int i = 0; i < 48; i++) begin
        map_page(root_b, vpn_at(63, 1, 64 + i, 0));
        region.push_back(vpn_at(63, 1, 64 + i, 0));
      end
      foreach (region[i]) begin
        send(i % 4, ASID_B, region[i]);
        if (i % 8 == 7) drain();
      end
      drain();

      // Each bank holds the pointer until its fill port takes it, and nothing else uses that set. The walk cache may
      // evict it only after the last answers have left, so the lookups wait until every bank has taken it.
      core_cycles(64);
      for (int i = 2; i < 4; i++) begin
        lookup(i, ASID_B, vpn_at(63, 1, 5, i), reads, latency, addresses);
        if (reads != 1) begin
          fail($sformatf("bank-%0d walk of a region whose pointer left the walk cache took %0d reads, expected 1",
                         i % 2, reads));
        end
      end

      // protection under walk-cache pressure: fills into the same bank set keep the walk-type entry
      begin_case("walk-type protection");
      region.delete();
      for (int j = 0; j < 10; j++) begin
        map_page(root_b, vpn_at(64 + j % 2, 2 + j / 2, 5, 4 + 2 * (j % 2)));
        region.push_back(vpn_at(64 + j % 2, 2 + j / 2, 5, 4 + 2 * (j % 2)));
      end
      foreach (region[i]) begin
        send(i % 4, ASID_B, region[i]);
        drain();
      end
      map_page(root_b, vpn_at(63, 1, 5, 6));
      map_page(root_b, vpn_at(63, 1, 5, 7));
      best = 9;
      for (int i = 6; i < 8; i++) begin
        lookup(i % 4, ASID_B, vpn_at(63, 1, 5, i), reads, latency, addresses);
        if (reads < best) best = reads;
      end
      if (best != 1) fail($sformatf("protected walk-type entry lost: walk took %0d reads", best));
    end
    set_control(16, 8, 4);

    // the flood walks one at a time into bank 1, with slow reads; test=walks floods each bank four walks at a time
    clear_caches();
    begin_case("walk-type entries in both region ways");
    set_axi(10, 12);
    walk_type_region_ways(90, 1, 1'b1, 1'b1);
    set_axi(4, 8);
    set_control(16, 8, 4);
    clear_caches();
    region_way_rrpv();

    // kept last, so that the other cases run the same whether it is skipped or not
    if (!skipped("victim_write_hit")) begin
      clear_caches();
      victim_write_against_hit();
    end
  endtask

  // Four walks at a time keep one bank filling while walk-type entries leave the walk cache, and each bank must still
  // take every one. Part of test=walks, and alone as test=walk_type_traffic.
  task walk_type_traffic();
    set_axi(4, 8);
    for (int bank = 0; bank < 2; bank++) begin
      begin_case($sformatf("walk-type entries in both banks under bank-%0d traffic", bank));
      walk_type_region_ways(94 + 2 * bank, bank, 1'b0, 1'b0);
    end
    set_control(16, 8, 4);
  endtask

  task test_walk_type_traffic();
    setup_contexts();
    walk_type_traffic();
  endtask

  // VICTIM-BUFFER CHURN
  // The worst workload's feed, with a random page of the colliding group every seventh request, every other miss
  // filling and reads of 18 to 22 cycles, for 30,000 cycles, so that victims pass through the victim buffer's write
  // slots while lookups hit them there. A hit on a slot that drains to the macro in the hit's cycle waits in the read
  // queue, and must still read its own word when the next victim arrives. Kept outside the bench runs for its length.
  task test_victim_churn();
    setup_contexts();
    set_axi(6, 10);
    map_workload_pages();
    begin_case("victim-buffer write slots under churn");
    set_control(16, 4, 4);
    set_axi(18, 22);
    map_worst_misses(250, 2);
    worst_group_period = 7;
    worst_group_random = 1'b1;
    worst_misses_again = 1'b1;
    fork
      feed_worst();
    join_none
    core_cycles(30000);
    feed_on = 1'b0;
    for (int p = 0; p < 4; p++) request_queue[p].delete();
    drain();
    drain_axi();
  endtask

  // REGISTERS AND THE FABRIC SIDE
  task ahb_error_case(bit write, logic [11:0] address, logic [2:0] size, string what);
    logic [31:0] rdata;
    bit error;
    bit lost;
    ahb_transfer(write, address, 32'hffff_ffff, size, rdata, error, lost);
    if (!error) fail($sformatf("%s: no ERROR response", what));
  endtask

  // Two transfers back to back: the second address phase overlaps the first data phase.
  task ahb_back_to_back(logic [11:0] write_address, logic [31:0] value, logic [11:0] read_address,
                                  output logic [31:0] rdata);
    int n;
    @(negedge pins.clk_fabric);
    pins.ahb_hsel = 1'b1;
    pins.ahb_htrans = 2'b10;
    pins.ahb_haddr = write_address;
    pins.ahb_hwrite = 1'b1;
    pins.ahb_hsize = 3'd2;
    do @(posedge pins.clk_fabric); while (!pins.ahb_hreadyout);
    @(negedge pins.clk_fabric);
    pins.ahb_hwdata = value;
    pins.ahb_haddr = read_address;
    pins.ahb_hwrite = 1'b0;
    n = 0;
    do begin
      @(posedge pins.clk_fabric);
      n++;
    end while (!pins.ahb_hreadyout && n < ahb_max_wait);
    if (pins.ahb_hresp) fail("back-to-back write answered ERROR");
    @(negedge pins.clk_fabric);
    pins.ahb_hsel = 1'b0;
    pins.ahb_htrans = 2'b00;
    n = 0;
    do begin
      @(posedge pins.clk_fabric);
      n++;
    end while (!pins.ahb_hreadyout && n < ahb_max_wait);
    if (pins.ahb_hresp) fail("back-to-back read answered ERROR");
    rdata = pins.ahb_hrdata;
  endtask

  task test_registers();
    logic [31:0] value;
    logic [31:0] counts [8];
    logic [35:0] pages [$];
    bit error;
    bit lost;

    begin_case("register reset values");
    ahb_expect(REG_ID, ID_VALUE);
    ahb_expect(REG_STATUS, 32'h0, 32'h7);
    ahb_expect(REG_CONTROL, 32'h4810, 32'hffff);
    ahb_expect(REG_BIST_CONTROL, 32'h0, 32'h1);
    ahb_expect(REG_BIST_STATUS, 32'h0, 32'h1_03ff);
    ahb_expect(REG_FAULT_INFO, 32'h0, 32'h80);
    ahb_expect(REG_COUNTER_CLEAR, 32'h0);
    for (int i = 0; i < 8; i++) ahb_expect(REG_COUNTERS + 12'(4 * i), 32'h0);
    for (int n = 0; n < 16; n++) begin
      ahb_expect(REG_CONTEXTS + 12'(16 * n), 32'h0, 32'h8000_0000);
      ahb_expect(REG_CONTEXTS + 12'(16 * n + 12), 32'h0);
    end

    begin_case("register writes");
    ahb_write(REG_ID, 32'h0);
    ahb_expect(REG_ID, ID_VALUE);
    ahb_write(REG_STATUS, 32'hffff_ffff);
    ahb_expect(REG_STATUS, 32'h0, 32'h7);
    ahb_write(REG_CONTROL, 32'h0000_a53c);
    ahb_expect(REG_CONTROL, 32'h0000_a53c, 32'hffff);
    ahb_write(REG_CONTROL, 32'h0000_4810);
    for (int n = 0; n < 16; n++) begin
      ahb_write(REG_CONTEXTS + 12'(16 * n), 32'h8000_0000 | 32'(16'h1111 * n));
      ahb_write(REG_CONTEXTS + 12'(16 * n + 4), 32'h9000_0000 + 32'(n));
      ahb_write(REG_CONTEXTS + 12'(16 * n + 8), 32'(n));
      ahb_write(REG_CONTEXTS + 12'(16 * n + 12), 32'hffff_ffff);
    end
    for (int n = 0; n < 16; n++) begin
      ahb_expect(REG_CONTEXTS + 12'(16 * n), 32'h8000_0000 | 32'(16'h1111 * n), 32'h8000_ffff);
      ahb_expect(REG_CONTEXTS + 12'(16 * n + 4), 32'h9000_0000 + 32'(n));
      ahb_expect(REG_CONTEXTS + 12'(16 * n + 8), 32'(n), 32'hf);
      ahb_expect(REG_CONTEXTS + 12'(16 * n + 12), 32'h0);
      ahb_write(REG_CONTEXTS + 12'(16 * n), 32'h0);
    end

    begin_case("writes to read-only registers");
    begin
      logic [11:0] read_only [$];
      logic [31:0] counts [8];
      read_only = '{REG_ID, REG_STATUS, REG_BIST_STATUS, REG_FAULT_INFO, REG_FAULT_VPN};
      for (int i = 0; i < 8; i++) read_only.push_back(REG_COUNTERS + 12'(4 * i));
      for (int n = 0; n < 16; n++) read_only.push_back(REG_CONTEXTS + 12'(16 * n + 12));
      for (int n = 0; n < 16; n++) begin
        ahb_write(REG_CONTEXTS + 12'(16 * n), 32'h8000_0000 | 32'(16'h0f0f ^ 16'(n * 16'h1357)));
        ahb_write(REG_CONTEXTS + 12'(16 * n + 4), 32'h1234_5678 ^ 32'(n));
        ahb_write(REG_CONTEXTS + 12'(16 * n + 8), 32'(n % 16));
      end
      ahb_write(REG_CONTROL, 32'h0000_3a5c);
      read_counters(counts);
      foreach (read_only[i]) ahb_write(read_only[i], 32'hffff_ffff ^ 32'(i));
      ahb_expect(REG_ID, ID_VALUE);
      ahb_expect(REG_STATUS, 32'h0, 32'h7);
      ahb_expect(REG_BIST_STATUS, 32'h0, 32'h1_03ff);
      ahb_expect(REG_FAULT_INFO, 32'h0, 32'h80);
      for (int i = 0; i < 8; i++) ahb_expect(REG_COUNTERS + 12'(4 * i), counts[i]);
      ahb_expect(REG_CONTROL, 32'h0000_3a5c, 32'hffff);
      for (int n = 0; n < 16; n++) begin
        ahb_expect(REG_CONTEXTS + 12'(16 * n), 32'h8000_0000 | 32'(16'h0f0f ^ 16'(n * 16'h1357)), 32'h8000_ffff);
        ahb_expect(REG_CONTEXTS + 12'(16 * n + 4), 32'h1234_5678 ^ 32'(n));
        ahb_expect(REG_CONTEXTS + 12'(16 * n + 8), 32'(n % 16), 32'hf);
        ahb_expect(REG_CONTEXTS + 12'(16 * n + 12), 32'h0);
        ahb_write(REG_CONTEXTS + 12'(16 * n), 32'h0);
      end
      ahb_write(REG_CONTROL, 32'h0000_4810);
    end

    begin_case("AHB error responses");
    ahb_error_case(1'b0, REG_ID, 3'd0, "byte read");
    ahb_error_case(1'b1, REG_CONTROL, 3'd1, "halfword write");
    ahb_expect(REG_CONTROL, 32'h4810, 32'hffff);
    ahb_error_case(1'b0, 12'h002, 3'd2, "misaligned read");
    ahb_error_case(1'b1, 12'h00a, 3'd2, "misaligned write");
    ahb_expect(REG_CONTROL, 32'h4810, 32'hffff);
    ahb_error_case(1'b0, 12'h040, 3'd2, "read past the counters");
    ahb_error_case(1'b1, 12'h0fc, 3'd2, "write below the contexts");
    ahb_error_case(1'b0, 12'h200, 3'd2, "read past the contexts");
    ahb_error_case(1'b0, 12'hffc, 3'd2, "read at the top");
    ahb_error_case(1'b0, 12'h003, 3'd0, "byte read of a hole");
    ahb_expect(REG_ID, ID_VALUE);

    begin_case("AHB back-to-back transfers");
    ahb_back_to_back(REG_CONTROL, 32'h0000_3721, REG_CONTROL, value);
    if (value[15:0] != 16'h3721) fail($sformatf("read right after a write returned %h", value));
    ahb_back_to_back(REG_CONTROL, 32'h0000_4810, REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID read right after a write returned %h", value));
    ahb_expect(REG_CONTROL, 32'h4810, 32'hffff);

    begin_case("counters");
    setup_contexts();
    set_axi(4, 8);
    for (int i = 0; i < 12; i++) begin
      map_page(root_a, vpn_at(70, 0, 0, i));
      pages.push_back(vpn_at(70, 0, 0, i));
    end
    read_counters(counts);
    touch(ASID_A, pages);
    touch(ASID_A, pages);
    send(0, ASID_NONE, vpn_at(1, 0, 0, 0));
    drain();
    expect_counter_delta(counts, CNT_LOOKUP, 25, "lookups");
    expect_counter_delta(counts, CNT_BANK_HIT, 12, "bank hits");
    expect_counter_delta(counts, CNT_VB_HIT, 0, "victim-buffer hits");
    expect_counter_delta(counts, CNT_WALK, 13, "walks");
    expect_counter_delta(counts, CNT_FAULT, 1, "faulting walks");
    expect_counter_delta(counts, CNT_PARITY, 0, "parity errors");
    ahb_write(REG_COUNTER_CLEAR, 32'h1);
    for (int i = 0; i < 8; i++) ahb_expect(REG_COUNTERS + 12'(4 * i), 32'h0);
    ahb_write(REG_COUNTERS, 32'h1234);
    ahb_expect(REG_COUNTERS, 32'h0);

    // fabric reset alone in mid-traffic: the core side carries on
    begin_case("fabric reset in mid-traffic");
    for (int r = 0; r < 6; r++) foreach (pages[i]) send(i % 4, ASID_A, pages[i]);
    fork
      begin
        fabric_cycles(3);
        @(negedge pins.clk_fabric);
        pins.fabric_rst_n = 1'b0;
        fabric_cycles(3);
        pins.fabric_rst_n = 1'b1;
      end
      begin
        logic [31:0] rdata;
        ahb_transfer(1'b0, REG_ID, '0, 3'd2, rdata, error, lost);
      end
    join
    drain();
    ahb_expect(REG_CONTEXTS, {1'b1, 15'd0, ASID_A}, 32'h8000_ffff);
    ahb_expect(REG_CONTROL, 32'h4810, 32'hffff);
    for (int r = 0; r < 2; r++) foreach (pages[i]) send(i % 4, ASID_A, pages[i]);
    drain();

    // R4: a one-cycle fabric reset at every point of a transfer, and a transfer in the first cycle after it
    begin_case("R4 fabric reset during a transfer");
    for (int offset = 0; offset < 24; offset++) begin
      logic [31:0] known;
      known = 32'h5a00_0000 + 32'(offset);
      ahb_write(REG_CONTEXTS + 12'h14, known);
      fork
        begin
          logic [31:0] rdata;
          ahb_transfer(offset % 2 == 1, offset % 2 == 1 ? REG_CONTEXTS + 12'h24 : REG_ID, 32'h7700_0000 + 32'(offset), 3'd2,
                       rdata, error, lost);
          if (trace) $display("[%0d] offset %0d transfer ended, lost %0d", fabric_cycle, offset, lost);
        end
        begin
          @(negedge pins.clk_fabric);
          repeat (offset / 2 + 1) @(negedge pins.clk_fabric);
          pins.fabric_rst_n = 1'b0;
          if (trace) $display("[%0d] offset %0d fabric reset", fabric_cycle, offset);
          @(negedge pins.clk_fabric);
          pins.fabric_rst_n = 1'b1;
        end
      join
      // the next transfer in the first cycle after the reset ends
      begin
        logic [31:0] rdata;
        ahb_transfer(1'b0, REG_CONTEXTS + 12'h14, '0, 3'd2, rdata, error, lost);
        if (lost || error || rdata != known) fail($sformatf("offset %0d: first read after the fabric reset gave %h%s, expected %h",
                                                            offset, rdata, error ? " ERROR" : "", known));
      end
      ahb_write(REG_CONTEXTS + 12'h34, 32'h3300_0000 + 32'(offset));
      ahb_expect(REG_CONTEXTS + 12'h34, 32'h3300_0000 + 32'(offset));
      ahb_expect(REG_CONTEXTS + 12'h14, known);
    end

    // A write in the bank clear is refused, and a second core reset falls 2.5 to 8.05 ns after the fabric edge that
    // takes its address phase, so that it lands before, on and after the acknowledge. Every offset must end with ERROR
    // and leave CONTROL at its reset value.
    begin_case("write in the bank clear, second core reset 2.5 to 8.05 ns after its address phase in 150 ps steps");
    begin
      string okay_offsets;
      string changed_offsets;
      int    okay_count;
      int    changed_count;

      okay_offsets = "";
      changed_offsets = "";
      okay_count = 0;
      changed_count = 0;
      for (int step = 0; step < 38; step++) begin
        realtime offset;
        logic [31:0] rdata;

        offset = 2.5 + 0.15 * step;
        core_reset(4);
        core_cycles(40);
        fork
          ahb_transfer(1'b1, REG_CONTROL, 32'h0000_a53c, 3'd2, rdata, error, lost);
          begin
            wait (pins.ahb_hsel && pins.ahb_htrans == 2'b10);
            @(posedge pins.clk_fabric);
            #(offset);
            if (trace) $display("[%0d] offset %.2f ns: core_rst_n falls at %t", fabric_cycle, offset, $realtime);
            pins.core_reset_at_once = 1'b1;
            pins.core_rst_n = 1'b0;
            core_fall_edge = cycle;
            core_rise_edge = -1;
            core_epoch++;
            repeat (4) @(negedge pins.clk_core);
            pins.core_rst_n = 1'b1;
            core_rise_edge = cycle;
            pins.core_reset_at_once = 1'b0;
          end
        join
        if (lost || !error) begin
          okay_offsets = {okay_offsets, $sformatf(" %.2f", offset)};
          okay_count++;
        end

        wait_ports_open();
        fabric_cycles(8);
        ahb_read(REG_CONTROL, value);
        if (value[15:0] != 16'h4810) begin
          changed_offsets = {changed_offsets, $sformatf(" %.2f (%h)", offset, value[15:0])};
          changed_count++;
        end
      end
      if (okay_count > 0) fail($sformatf("refused write ended without ERROR at %0d of 38 offsets (ns):%s", okay_count,
                                         okay_offsets));
      if (changed_count > 0) fail($sformatf("refused write changed CONTROL at %0d of 38 offsets (ns):%s", changed_count,
                                            changed_offsets));
    end
    set_context(0, ASID_A, root_a);
    set_context(1, ASID_B, root_b);
    set_context(2, ASID_C, root_c);
  endtask

  // CORE RESET
  task test_reset();
    logic [35:0] pages [$];
    logic [35:0] fresh [$];
    logic [31:0] value;
    bit error;
    bit lost;

    setup_contexts();
    set_axi(4, 12);
    for (int i = 0; i < 64; i++) begin
      map_page(root_a, vpn_at(80, i % 4, 0, i));
      pages.push_back(vpn_at(80, i % 4, 0, i));
    end
    touch(ASID_A, pages);

    // core reset alone in mid-traffic, with an AHB access to a core register meeting it
    begin_case("core reset in mid-traffic");
    set_stalls(20);
    for (int r = 0; r < 4; r++) foreach (pages[i]) send(i % 4, ASID_A, pages[i]);
    for (int i = 0; i < 16; i++) begin
      map_page(root_a, vpn_at(81, i, 0, 0));
      send(i % 4, ASID_A, vpn_at(81, i, 0, 0));
    end
    core_cycles(40);
    fork
      core_reset(3);
      begin
        logic [31:0] rdata;
        fabric_cycles(2);
        ahb_transfer(1'b0, REG_CONTROL, '0, 3'd2, rdata, error, lost);
        if (!error) fail("AHB read during core reset answered OKAY");
        ahb_transfer(1'b1, REG_CONTROL, 32'h1111, 3'd2, rdata, error, lost);
        if (!error) fail("AHB write during the bank clear answered OKAY");
      end
    join
    // requests held on every port across the reset are taken in the first cycle the ports open, and fault
    for (int p = 0; p < 4; p++) request_queue[p].delete();
    set_stalls(0);
    for (int p = 0; p < 4; p++) send(p, ASID_A, pages[p]);
    wait_ports_open();
    drain();

    begin_case("registers after core reset");
    ahb_expect(REG_CONTROL, 32'h4810, 32'hffff);
    ahb_expect(REG_FAULT_INFO, {ASID_A, 8'h0, 8'h81}, 32'hffff_00ff);
    ahb_expect(REG_CONTEXTS, 32'h0, 32'h8000_0000);
    ahb_expect(REG_COUNTERS + 12'(4 * CNT_LOOKUP), 32'(accepted_total - accepted_at_reset));
    begin
      logic [31:0] faults;
      ahb_read(REG_COUNTERS + 12'(4 * CNT_FAULT), faults);
      if (faults == 0 || faults > 32'(accepted_total - accepted_at_reset)) fail($sformatf("%0d faulting walks after core reset", faults));
    end

    begin_case("first access after core reset");
    set_context(0, ASID_A, root_a);
    set_context(1, ASID_B, root_b);
    lookup_expect(0, ASID_A, pages[0], 4, "first walk after core reset");
    touch(ASID_A, pages);

    // R1: eight walks wait on slow reads when the core resets; the old beats return after the clear
    begin_case("R1 stale AXI reads after core reset");
    for (int i = 0; i < 8; i++) begin
      map_page(root_a, vpn_at(82, i, 0, 0));
      send(i % 4, ASID_A, vpn_at(82, i, 0, 0));
    end
    set_axi(200, 300);
    core_cycles(40);
    if (axi_pending.size() != 8) fail($sformatf("%0d reads outstanding before the reset, expected 8", axi_pending.size()));
    core_reset(2);
    foreach (axi_pending[i]) axi_pending[i].due = cycle + 250 + $urandom_range(400);
    set_axi(3, 10);
    for (int i = 0; i < 24; i++) begin
      map_page(root_b, vpn_at(83, i % 6, i, 2 * i));
      fresh.push_back(vpn_at(83, i % 6, i, 2 * i));
    end
    wait_ports_open();
    if (trace) $display("[%0d] ports open, %0d reads pending", cycle, axi_pending.size());
    set_context(0, ASID_B, root_b);
    set_context(1, ASID_A, root_a);
    foreach (fresh[i]) send(i % 4, ASID_B, fresh[i]);
    for (int i = 0; i < 8; i++) send(i % 4, ASID_A, vpn_at(82, i, 0, 0));
    drain();
    drain_axi();
    touch(ASID_B, fresh);

    // a second core reset with the old beats arriving while the ports are still closed
    begin_case("core reset with beats during the clear");
    set_axi(30, 60);
    foreach (fresh[i]) begin
      remap(root_b, ASID_B, fresh[i]);
    end
    for (int i = 0; i < 8; i++) begin
      map_page(root_b, vpn_at(84, i, 0, 0));
      send(i % 4, ASID_B, vpn_at(84, i, 0, 0));
    end
    core_cycles(12);
    core_reset(4);
    set_axi(3, 10);
    wait_ports_open();
    set_context(0, ASID_B, root_b);
    touch(ASID_B, fresh);

    // a fabric reset that ends while the core is still clearing leaves AHB refusing core registers
    begin_case("fabric reset during the bank clear");
    core_reset(2);
    core_cycles(40);
    pins.fabric_rst_n = 1'b0;
    fabric_cycles(2);
    pins.fabric_rst_n = 1'b1;
    begin
      logic [31:0] rdata;
      bit error;
      bit lost;
      ahb_transfer(1'b0, REG_CONTROL, '0, 3'd2, rdata, error, lost);
      if (!error) fail("AHB read in the bank clear, just after a fabric reset, answered OKAY");
    end
    wait_ports_open();
    ahb_expect(REG_CONTROL, 32'h4810, 32'hffff);

    // an AHB transfer that starts once the ports have opened again is no longer in the reset
    begin_case("AHB transfer just after the bank clear");
    // The reset length moves the phase of clk_fabric against the end of the clear from one pass to the next.
    for (int d = 0; d < 12 && !skipped("ahb_after_clear"); d++) begin
      logic [31:0] rdata;
      bit error;
      bit lost;
      // old reads come back around the end of the clear in every other pass
      if (d % 2 == 1) begin
        set_context(0, ASID_B, root_b);
        set_axi(250 + d, 270 + d);
        for (int i = 0; i < 4; i++) begin
          map_page(root_b, vpn_at(85, d, i, 0));
          send(i, ASID_B, vpn_at(85, d, i, 0));
        end
        core_cycles(12);
        if (axi_pending.size() == 0) fail("no read outstanding before the reset");
      end
      core_reset(2 + d);
      set_axi(3, 10);
      wait_ports_open();
      ahb_transfer(1'b1, REG_CONTROL, 32'h0000_4820 + 32'(d), 3'd2, rdata, error, lost);
      if (error) fail($sformatf("AHB write started as the ports opened (reset %0d cycles) answered ERROR", 2 + d));
      else ahb_expect(REG_CONTROL, 32'h0000_4820 + 32'(d), 32'hffff);
    end
    set_context(0, ASID_B, root_b);

    // shootdown offered across a core reset completes only after the clear
    begin_case("shootdown across core reset");
    fork
      core_reset(2);
      begin
        longint done;
        core_cycles(1);
        shootdown(2, '0, '0, done);
      end
    join
    wait_ports_open();
    set_context(0, ASID_B, root_b);
    touch(ASID_B, fresh);

    // A walk's PTE read waits on ARREADY, which stays low through a core reset of 6 to 12 cycles. The address must be
    // withdrawn from the fourth edge after the fall until the clear ends. The last pass raises ARREADY only on the edge
    // at which the reset takes effect, so the read counts as issued, and its beat is held back until a new walk runs.
    begin_case("core reset withdraws a read address waiting on ARREADY");
    for (int pass = 0; pass < 5; pass++) begin
      typedef struct {
        longint      edge_number;
        logic        valid;
        logic [47:0] address;
        logic [2:0]  id;
      } ar_sample_t;
      ar_sample_t  samples [$];
      logic [35:0] page;
      logic [47:0] address;
      logic [2:0]  id;
      walk_t       w;
      int          low;
      int          high;
      bit          held;
      bit          grant_in_reset;
      longint      first_high;
      longint      last_high;

      grant_in_reset = pass == 4;
      low = grant_in_reset ? 7 : 6 + 2 * pass;
      set_context(0, ASID_A, root_a);
      page = vpn_at(86 + pass, 0, 1, 0);
      map_page(root_a, page);
      w = model.walk(ASID_A, page);

      // the level-4 read waits on ARREADY
      set_axi(4, 10, 100);
      send(0, ASID_A, page);
      for (int n = 0; n < 60 && !pins.axi_arvalid; n++) core_cycles(1);
      core_cycles(4);
      address = pins.axi_araddr;
      id = pins.axi_arid;
      if (!pins.axi_arvalid || address != w.address[4]) begin
        fail($sformatf("reset of %0d cycles: no level-4 read of %h waiting before the reset (arvalid %b, ARADDR %h)",
                       low, page, pins.axi_arvalid, address));
      end

      // one sample per edge, taken just after the falling edge that follows it
      if (grant_in_reset) axi_hold = 1'b1;
      fork
        core_reset(low);
        for (int n = 0; n < low + 300; n++) begin
          @(negedge pins.clk_core);
          #0.1;
          samples.push_back('{cycle, pins.axi_arvalid, pins.axi_araddr, pins.axi_arid});
          if (cycle == core_fall_edge + 3 && pins.axi_arvalid !== 1'b0) begin
            fail($sformatf("reset of %0d cycles: axi_arvalid still high on the fourth edge after the fall (%0d), %s%s",
                           low, cycle, $sformatf("ARADDR %h ARID %0d", pins.axi_araddr, pins.axi_arid),
                           pins.axi_araddr == address && pins.axi_arid == id ? " as before the reset" : ""));
          end
          if (grant_in_reset && cycle == core_fall_edge + 1) axi_ar_stall = 0;
          if (grant_in_reset && cycle == core_fall_edge + 2) axi_ar_stall = 100;
        end
      join

      high = 0;
      held = 1'b1;
      first_high = -1;
      last_high = -1;
      foreach (samples[i]) begin
        if (samples[i].edge_number >= core_fall_edge + 3 && samples[i].edge_number < core_rise_edge + 256 &&
            samples[i].valid !== 1'b0) begin
          high++;
          if (first_high < 0) first_high = samples[i].edge_number;
          last_high = samples[i].edge_number;
          if (samples[i].address != address || samples[i].id != id) held = 1'b0;
        end
      end
      if (high > 0) begin
        fail($sformatf("reset of %0d cycles: axi_arvalid high on %0d edges, %0d to %0d, %s%s", low, high, first_high,
                       last_high, $sformatf("core_rst_n low from edge %0d to %0d and the clear ending at %0d",
                                            core_fall_edge, core_rise_edge, core_rise_edge + 256),
                       held ? $sformatf(", ARADDR %h and ARID %0d unchanged", address, id) : ""));
      end
      if (grant_in_reset) begin
        bit taken;
        taken = 1'b0;
        foreach (axi_log[i]) begin
          if (axi_log[i].edge_number == core_fall_edge + 2 && axi_log[i].address == address) taken = 1'b1;
        end
        if (!taken) begin
          fail($sformatf("ARREADY on the edge at which the reset takes effect (%0d) took no address",
                         core_fall_edge + 2));
        end
      end

      // the slave behaves normally again, and a held beat meets the next walk
      set_axi(4, 10);
      wait_ports_open();
      set_context(0, ASID_A, root_a);
      fork
        lookup_expect(pass % 4, ASID_A, page, 4, "walk after a withdrawn read address");
        begin
          core_cycles(6);
          axi_hold = 1'b0;
        end
      join
      drain_axi();
    end
  endtask

  // BIST
  function bit text_at(string text, int i, string word);
    return i + word.len() <= text.len() && text.substr(i, i + word.len() - 1) == word;
  endfunction

  function int expected_stuck_bit();
    string path;
    int b;
    int w;
    b = 0;
    w = 0;
    if (!$value$plusargs("stuck_ram=%s", path)) return -1;
    for (int i = 0; i < path.len(); i++) begin
      if (text_at(path, i, "u_victim_buffer")) return 8;
      if (text_at(path, i, "u_walk_cache")) return 9;
      if (text_at(path, i, "g_bank[") && i + 7 < path.len()) b = path.getc(i + 7) - "0";
      if (text_at(path, i, "g_way[") && i + 6 < path.len()) w = path.getc(i + 6) - "0";
    end
    return 4 * b + w;
  endfunction

  // BIST is busy until it has reopened the ports, so STATUS must not read idle before BIST_STATUS shows done
  task run_bist(output logic [31:0] result, output longint started);
    logic [31:0] status;
    int n;
    ahb_write(REG_BIST_CONTROL, 32'h1);
    started = cycle;
    ahb_expect(REG_BIST_CONTROL, 32'h1, 32'h1);
    ahb_expect(REG_STATUS, 32'h1, 32'h1);
    n = 0;
    do begin
      ahb_read(REG_STATUS, status);
      n++;
    end while (status[0] && n < 4000);
    ahb_read(REG_BIST_STATUS, result);
    if (status[0]) fail("BIST did not finish");
    else if (!result[16]) fail($sformatf("STATUS read BIST idle after %0d reads while BIST_STATUS %h shows no done", n, result));
    for (int i = 0; i < 4; i++) begin
      ahb_expect(REG_BIST_CONTROL, 32'h0, 32'h1);
      ahb_expect(REG_STATUS, 32'h0, 32'h1);
    end
  endtask

  task test_bist();
    logic [35:0] group [$];
    logic [35:0] pages [$];
    logic [31:0] result;
    longint started;
    int leaf_before [$];
    int stuck;

    stuck = expected_stuck_bit();
    setup_contexts();
    set_axi(4, 8);
    for (int i = 0; i < 24; i++) begin
      map_page(root_a, vpn_at(90, i % 3, i, i));
      pages.push_back(vpn_at(90, i % 3, i, i));
    end
    colliding_pages(91, 0, 8, 8'h44, 9'h088, group);
    foreach (group[i]) map_page(root_a, group[i]);

    // R3: victim buffer and walk cache full of entries when BIST starts under four-port traffic
    begin_case(stuck < 0 ? "R3 BIST under traffic" : "BIST with a failing macro");
    touch(ASID_A, pages);
    foreach (group[i]) begin
      send(0, ASID_A, group[i]);
      drain();
    end
    for (int r = 0; r < 8; r++) begin
      foreach (pages[i]) send(i % 4, ASID_A, pages[i]);
      foreach (group[i]) send(i % 4, ASID_A, group[i]);
    end
    core_cycles(30);
    foreach (pages[i]) leaf_before.push_back(leaf_reads(ASID_A, pages[i]));
    foreach (group[i]) leaf_before.push_back(leaf_reads(ASID_A, group[i]));
    run_bist(result, started);
    drain();
    if (stuck < 0 && result[9:0] != 10'd0) fail($sformatf("BIST failed macros %b", result[9:0]));
    if (stuck >= 0 && result[9:0] != 10'(1 << stuck)) fail($sformatf("BIST fail bits %b, expected only bit %0d", result[9:0], stuck));
    if (stuck < 0) begin
      // every page walks again after BIST
      foreach (pages[i]) begin
        if (leaf_reads(ASID_A, pages[i]) == leaf_before[i]) fail($sformatf("page %h did not walk after BIST", pages[i]));
      end
      foreach (group[i]) begin
        if (leaf_reads(ASID_A, group[i]) == leaf_before[pages.size() + i]) fail($sformatf("page %h did not walk after BIST", group[i]));
      end
      touch(ASID_A, pages);
      touch(ASID_A, group);
      ahb_expect(REG_CONTEXTS, {1'b1, 15'd0, ASID_A}, 32'h8000_ffff);

      begin_case("BIST twice, results stay until the next start");
      ahb_expect(REG_BIST_STATUS, 32'h1_0000, 32'h1_03ff);
      run_bist(result, started);
      if (result[9:0] != 10'd0) fail($sformatf("second BIST failed macros %b", result[9:0]));
      touch(ASID_A, pages);
    end else begin
      ahb_expect(REG_BIST_STATUS, 32'h1_0000 | (32'h1 << stuck), 32'h1_03ff);
      if (stuck < 8) begin
        // rows of the failing way still answer correctly, whether the stuck bit is caught by parity or unused
        logic [31:0] counts [8];
        begin_case("traffic on a failing bank macro");
        pages.delete();
        for (int g = 0; g < 4; g++) begin
          for (int i = 0; i < 5; i++) begin
            map_page(root_a, vpn_at(92, i, 16 * g, 2 * g + stuck / 4));
            pages.push_back(vpn_at(92, i, 16 * g, 2 * g + stuck / 4));
          end
        end
        foreach (pages[i]) begin
          send(0, ASID_A, pages[i]);
          drain();
        end
        touch(ASID_A, pages);
        touch(ASID_A, pages);
        read_counters(counts);
        $display("FIGURE parity_errors %0d", counts[CNT_PARITY]);
      end
    end
  endtask

  // RANDOM TRAFFIC
  logic [35:0] random_pages [3][$];
  logic [15:0] random_asids [3];
  logic [35:0] random_roots [3];
  bit          random_done = 1'b0;

  task random_requests(int count, int gap);
    for (int n = 0; n < count; n++) begin
      int a;
      a = $urandom_range(2);
      send($urandom_range(3), random_asids[a], random_pages[a][$urandom_range(random_pages[a].size() - 1)]);
      if (n % 16 == 15) core_cycles($urandom_range(gap));
      while (queued_total() > 24) core_cycles(1);
    end
    drain();
    random_done = 1'b1;
  endtask

  // changes one translation as software would, then shoots it down
  task random_shootdowns();
    while (!random_done) begin
      int a;
      int scope;
      logic [35:0] v;
      longint done;
      walk_t w;
      core_cycles(100 + $urandom_range(300));
      if (random_done) break;
      a = $urandom_range(2);
      v = random_pages[a][$urandom_range(random_pages[a].size() - 1)];
      scope = $urandom_range(3);
      w = model.walk(random_asids[a], v);
      if (w.cause == 0) begin
        if (w.level == 1) begin
          remap(random_roots[a], random_asids[a], v);
        end else begin
          foreach (random_pages[a][i]) begin
            if (random_pages[a][i][35:9] == v[35:9]) model.keep_old(random_asids[a], random_pages[a][i]);
          end
          map_large(random_roots[a], v);
        end
      end
      shootdown(scope, random_asids[a], v, done);
    end
  endtask

  task random_status();
    while (!random_done) begin
      logic [31:0] value;
      fabric_cycles(50 + $urandom_range(100));
      ahb_read(REG_STATUS, value);
      ahb_read(REG_COUNTERS + 12'(4 * $urandom_range(7)), value);
    end
  endtask

  task test_random();
    int heavy;
    logic [31:0] counts [8];

    heavy = (seed % 2 == 0);
    setup_contexts();
    random_asids = '{ASID_A, ASID_B, ASID_C};
    random_roots = '{root_a, root_b, root_c};
    set_axi(2, heavy ? 40 : 16, heavy ? 40 : 10);
    set_stalls(heavy ? 50 : 10);
    for (int a = 0; a < 3; a++) begin
      for (int i = 0; i < 48; i++) begin
        logic [35:0] v;
        int kind;
        v = vpn_at(100 + $urandom_range(1), $urandom_range(1), $urandom_range(7), $urandom_range(511));
        kind = $urandom_range(29);
        if (kind == 0) model.set_pte(random_roots[a], v, 1, make_pte(44'h0, 8'h0));
        else if (kind == 1) begin
          map_page(random_roots[a], v);
          model.inject_error(model.slot(random_roots[a], v, 1), 2'b10);
        end else if (kind < 5) map_large(random_roots[a], v);
        else map_page(random_roots[a], v);
        random_pages[a].push_back(v);
      end
    end

    begin_case("random traffic");
    random_done = 1'b0;
    fork
      random_requests(1800, heavy ? 12 : 4);
      random_shootdowns();
      random_status();
    join
    set_stalls(0);
    read_counters(counts);
    if (counts[CNT_LOOKUP] != 32'(accepted_total)) fail($sformatf("lookup counter %0d, %0d requests accepted",
                                                                  counts[CNT_LOOKUP], accepted_total));
    if (counts[CNT_PARITY] != 0) fail("parity errors counted in random traffic");
  endtask

  // POWER-ON: the control outputs are known from reset on, through traffic and each reset alone
  task test_power_on();
    logic [35:0] pages [$];
    setup_contexts();
    set_axi(3, 6);
    for (int i = 0; i < 8; i++) begin
      map_page(root_a, vpn_at(110, 0, 0, i));
      pages.push_back(vpn_at(110, 0, 0, i));
    end
    begin_case("control outputs after power-on");
    touch(ASID_A, pages);
    touch(ASID_A, pages);
    begin_case("control outputs across a fabric reset");
    pins.fabric_rst_n = 1'b0;
    fabric_cycles(4);
    pins.fabric_rst_n = 1'b1;
    ahb_expect(REG_ID, ID_VALUE);
    begin_case("control outputs across a core reset");
    core_reset(4);
    wait_ports_open();
    setup_contexts();
    for (int i = 0; i < 8; i++) map_page(root_a, pages[i]);
    touch(ASID_A, pages);
  endtask

  task run_test();
    draw_address_spaces();
    case (test_name)
      "workload":  test_workload();
      "walks":     test_walks();
      "faults":    test_faults();
      "shootdown": test_shootdown();
      "victim":    test_victim();
      "walk_type_traffic": test_walk_type_traffic();
      "victim_churn": test_victim_churn();
      "registers": test_registers();
      "reset":     test_reset();
      "bist":      test_bist();
      "random":    test_random();
      "power_on":  test_power_on();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
