  // FRESH START
  // Both resets at their minimum length and the records of the last sequence cleared, so that the
  // next sequence starts as it would at power-up.
  task fresh_start();
    logic [7:0] none [$];
    int         core_seen;
    int         ring_seen;

    while (sample_queue.size() > 0)
      @(posedge core_clk);
    ready_mode = READY_HIGH;
    idle_noise = 1'b1;
    compare_sequence = 1'b1;
    drops_allowed = 0;
    core_seen = core_releases;
    ring_seen = ring_releases;
    request_resets(1'b1, 1'b1, CORE_RESET_CYCLES * core_period, RING_RESET_CYCLES * RING_PERIOD, -1, ACCESS_NONE,
                   none, 0);
    while (core_releases == core_seen || ring_releases == ring_seen)
      @(posedge core_clk);

    // bench records, with the output expectations and counters cleared by the core reset
    sample_edge.delete();
    stim_position = -1;
    header_edge.delete();
    first_symbol_edge.delete();
    burst_received.delete();
    transfer_edge.delete();
    transfer_burst.delete();
    dropped_bursts.delete();
    printed_by_check.delete();
  endtask

  // DROP SEQUENCES
  // They follow the errors case in its run. The drops case goes last, because a failed assertion in
  // the block ends the simulation.
  task run_drops();
    fresh_start();
    run_reopen_start();
    fresh_start();
    run_stray_after_drop();
    fresh_start();
    run_drop_stream();
  endtask

  // CORE RESET BETWEEN POINTS
  task core_reset_alone(string label);
    logic [7:0] none [$];
    int         seen;
    seen = core_releases;
    request_resets(1'b1, 1'b0, CORE_RESET_CYCLES * core_period, 0.0, -1, ACCESS_NONE, none, 0);
    while (core_releases == seen)
      @(posedge core_clk);
    wait_config_idle(label);
  endtask

  // The first sample is taken at the given core edge.
  task send_at_edge(int first, int last, longint at_edge);
    while (core_count < at_edge - 1)
      @(posedge core_clk);
    queue_samples(first, last);
    while (sample_queue.size() > 0)
      @(posedge core_clk);
  endtask

  function automatic string signed_offset(longint offset);
    return offset < 0 ? $sformatf("h - %0d", -offset) : $sformatf("h + %0d", offset);
  endfunction

  // REOPEN AT THE START OF A REPLAY
  // X (1,024 symbols) takes side 0 and Y (64) side 1, where it waits for X. Z (64) comes at an offset
  // from the cycle h in which X's header is first valid. While X still waits for its replay, Z finds
  // no side, and once X replays, Z reopens side 0 behind it. With dec_ready high neither may end in
  // an overrun.
  localparam int REOPEN_WINDOW_FIRST = -15;
  localparam int REOPEN_WINDOW_LAST = -2;

  longint reopen_lead = -1;             // X's chn_sob to its header
  longint reopen_tail = -1;             // X's chn_sob to Y's last sample

  task reopen_point(int offset, output longint actual);
    int     values [$];
    longint x_start;
    longint z_edge;
    bit     no_side;
    string  label;

    transfer_edge.delete();
    transfer_burst.delete();
    header_edge.delete(0);
    for (int b = 0; b < 3; b++)
      burst_received.delete(b);
    sample_edge.delete(burst_first[0]);
    sample_edge.delete(burst_first[2]);
    expected_bursts.push_back('{burst: 0, may_drop: 1'b0});
    expected_bursts.push_back('{burst: 1, may_drop: 1'b0});
    fork
      drive_samples(burst_first[0], burst_last[1]);
      begin
        while (!sample_edge.exists(burst_first[0]))
          @(posedge core_clk);
        x_start = sample_edge[burst_first[0]];
        if (reopen_lead < 0) begin
          while (!header_edge.exists(0))
            @(posedge core_clk);
          z_edge = header_edge[0] + offset;
        end else
          z_edge = x_start + reopen_lead + offset;
        send_at_edge(burst_first[2], burst_last[2], z_edge);
      end
    join
    if (reopen_lead < 0) begin
      reopen_lead = header_edge[0] - x_start;
      reopen_tail = sample_edge[burst_last[1]] - x_start;
    end

    // The counters show Z's fate once it has closed.
    wait_core(20);
    wait_ring(12);
    read_counters(values);
    no_side = values[DROP_NO_SIDE] == 1;
    if (values[DROP_NO_SIDE] == 0 && values[DROP_OVERRUN] == 0)
      expected_bursts.push_back('{burst: 2, may_drop: 1'b0});
    wait_output_done(4000, "reopen_start");
    wait_core(400);

    actual = sample_edge[burst_first[2]] - header_edge[0];
    label = $sformatf("Z at %s", signed_offset(actual));
    if (values[DROP_OVERRUN] != 0) begin
      $display("reopen_start: %s dropped as an overrun, DROP_OVERRUN %0d", label, values[DROP_OVERRUN]);
      fail("reopen", $sformatf("%s: dropped as an overrun with dec_ready high", label));
    end else if (values[DROP_NO_SIDE] > 1)
      fail("reopen", $sformatf("%s: DROP_NO_SIDE %0d, one burst at most", label, values[DROP_NO_SIDE]));
    else if (no_side)
      $display("reopen_start: %s found no side, DROP_NO_SIDE 1", label);
    else
      $display("reopen_start: %s reopened side 0 behind the replay of X", label);
    if (!whole(0) || !whole(1) || (!no_side && values[DROP_OVERRUN] == 0 && !whole(2)))
      fail("reopen", $sformatf("%s: a delivered burst did not come out whole", label));

    counters_expected[DROP_NO_SIDE] = no_side;
    for (int n = DROP_MALFORMED; n < COUNTERS; n++)
      counters_expected[n] = status_expected[n];
    wait_ring(12);
    check_counters(label);
  endtask

  task run_reopen_start();
    int     offsets [$];
    longint actual;
    int     covered;
    int     first;

    load_case("reopen");
    if (run_done)
      return;
    if (burst_first.size() != 3 || burst_symbols[0] != 1024 || burst_symbols[1] != 64 || burst_symbols[2] != 64
        || burst_first[1] != burst_last[0] + 1 || stim[burst_last[0]][43:36] != 0) begin
      fail("case", "the reopen case needs bursts of 1,024, 64 and 64 symbols, the first two back to back");
      finish_run();
    end
    arm_watchdog(12000.0);
    power_up();

    // The first point lies after the header and gives the lead for the others.
    reopen_point(40, actual);
    first = int'(reopen_tail + 2 - reopen_lead);
    if (first < -40)
      first = -40;
    $display("reopen_start: header %0d cycles after X's chn_sob, Y's last sample at h - %0d", reopen_lead,
             reopen_lead - reopen_tail);
    for (int offset = first; offset < 40; offset++)
      if ((offset >= -24 && offset <= 8) || offset % 4 == 0)
        offsets.push_back(offset);
    covered = 0;
    foreach (offsets[n]) begin
      core_reset_alone("reopen_start");
      reopen_point(offsets[n], actual);
      if (actual >= REOPEN_WINDOW_FIRST && actual <= REOPEN_WINDOW_LAST)
        covered++;
    end
    if (covered < REOPEN_WINDOW_LAST - REOPEN_WINDOW_FIRST + 1)
      fail("reopen", $sformatf("%0d points of h - 15 .. h - 2 were reached", covered));
    $display("reopen_start: %0d points from %s to h + 40", offsets.size() + 1, signed_offset(first));
  endtask

  // MALFORMED BURSTS CLOSE TOGETHER
  task run_drop_stream();
    run_plain("drops", 1'b1);
  endtask

  // STRAY MARKS AFTER A DROP
  // Three steps, each ending with marked samples right after the chn_eob of a dropped burst: no
  // side after a core reset, no side behind a reopened side, and an overrun under a held replay.
  task run_stray_after_drop();
    logic [7:0] none [$];
    int         core_seen;
    int         ring_seen;
    int         sizes [8];
    int         failures_before;

    failures_before = failures;
    load_case("strays");
    if (run_done)
      return;
    sizes = '{40, 1024, 64, 64, 64, 1024, 64, 512};
    if (burst_first.size() != 8)
      fail("case", "the strays case needs eight bursts");
    else
      foreach (sizes[b])
        if (burst_symbols[b] != sizes[b])
          fail("case", $sformatf("burst %0d of the strays case has %0d symbols, expected %0d", b, burst_symbols[b],
                                 sizes[b]));
    if (failures != failures_before)
      finish_run();
    arm_watchdog(400.0);
    power_up();
    compare_sequence = 1'b0;

    // no copy can commit while the ring is held in reset
    core_seen = core_releases;
    ring_seen = ring_releases;
    request_resets(1'b1, 1'b1, CORE_RESET_CYCLES * core_period, 80 * RING_PERIOD, -1, ACCESS_NONE, none, 0);
    while (core_releases == core_seen)
      @(posedge core_clk);
    wait_core(4);
    drive_samples(burst_first[0], burst_first[1] - 1);
    if (ring_releases != ring_seen)
      fail("strays", "the ring reset ended before the burst and its marks had been sent");
    while (ring_releases == ring_seen)
      @(posedge core_clk);
    wait_ring(4);
    wait_config_idle("strays, after the ring reset");
    counters_expected[DROP_NO_SIDE] = 1;
    counters_expected[STRAY_MARKS] = 2;
    wait_ring(12);
    check_counters("no side after a core reset");

    // C reopens A's side under a held replay, and D finds no side
    expected_bursts.push_back('{burst: 1, may_drop: 1'b0});
    expected_bursts.push_back('{burst: 2, may_drop: 1'b0});
    expected_bursts.push_back('{burst: 3, may_drop: 1'b0});
    drive_samples(burst_first[1], burst_last[2]);
    wait_beats_of(1, 200);
    ready_mode = READY_LOW;
    $display("stray_after_drop: dec_ready low from edge %0d", core_count);
    drive_samples(burst_first[3], burst_first[5] - 1);
    wait_core(20);
    ready_mode = READY_HIGH;
    wait_output_done(6000, "strays, no side behind a reopened side");
    if (!reopens(3))
      fail("strays", "burst 3 did not reopen the side of burst 1");
    counters_expected[DROP_NO_SIDE]++;
    counters_expected[STRAY_MARKS] += 3;
    wait_ring(12);
    check_counters("no side behind a reopened side");

    // C reopens A's side 50 cycles into a held replay and overtakes it
    expected_bursts.push_back('{burst: 5, may_drop: 1'b0});
    expected_bursts.push_back('{burst: 6, may_drop: 1'b0});
    drive_samples(burst_first[5], burst_last[6]);
    while (!header_edge.exists(5))
      @(posedge core_clk);
    while (core_count < header_edge[5] + 50)
      @(posedge core_clk);
    ready_mode = READY_LOW;
    $display("stray_after_drop: dec_ready low from edge %0d", core_count);
    drive_samples(burst_first[7], stim.size() - 1);
    wait_core(20);
    ready_mode = READY_HIGH;
    wait_output_done(6000, "strays, overrun");
    if (!reopens(7))
      fail("strays", "burst 7 did not reopen the side of burst 5");
    counters_expected[DROP_OVERRUN]++;
    counters_expected[STRAY_MARKS] += 3;
    if (counters_expected[STRAY_MARKS] != status_expected[STRAY_MARKS])
      fail("case", $sformatf("the model counts %0d stray marks, the steps %0d", status_expected[STRAY_MARKS],
                             counters_expected[STRAY_MARKS]));
    wait_ring(12);
    check_counters("overrun under a held replay");
  endtask
