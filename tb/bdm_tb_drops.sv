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
    run_reopen_short();
    fresh_start();
    run_close_context();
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

  // pilot half-length that the case's ring writes give a burst, by the model's rule
  function automatic int half_of(int b);
    int half;
    half = 3;
    foreach (write_index[n])
      if (write_address[n] == REG_PILOT_HALF && (write_index[n] == 0 || write_index[n] + 256 <= burst_first[b]))
        half = stored_value(REG_PILOT_HALF, write_value[n]);
    return half;
  endfunction

  // Pilot runs of a burst that the rule of the Interface, section Channelizer input, ignores at the
  // given pilot length.
  function automatic int bad_runs(int b, int half);
    int period;
    int blocks;
    int start;
    int length;
    int count;

    period = period_of(b);
    blocks = (int'(burst_samples(b)) / 2 + period - 1) / period;
    count = 0;
    start = -1;
    for (int index = burst_first[b]; index <= burst_last[b] + 1; index++) begin
      if (index <= burst_last[b] && stim[index][34]) begin
        if (start < 0)
          start = index - burst_first[b];
      end else if (start >= 0) begin
        length = index - burst_first[b] - start;
        if (start % (2 * period) != 0 || start / (2 * period) >= blocks || length != 2 * (2 * half + 1))
          count++;
        start = -1;
      end
    end
    return count;
  endfunction

  // SHORT BURST AT THE START OF A REPLAY
  // X (1,024 symbols) takes side 0 and Y (64) side 1, where it waits for X. A short burst Z comes at
  // an offset from the cycle h in which X's header is first valid. Side 0 opens at h + 2n - 6, and
  // with dec_ready high the writer stays behind the replay whatever Z's length, so Z finds no side
  // before that cycle and is delivered from it on.
  localparam int SHORT_SIZES = 5;
  localparam int SHORT_BEFORE = 2;      // sweep around the opening cycle, Z of 2 samples
  localparam int SHORT_AFTER = 10;
  localparam int LONGER_BEFORE = 1;     // and the longer Z
  localparam int LONGER_AFTER = 2;

  task reopen_short_point(int x, int z, int offset, longint lead, output longint measured_lead,
                          output longint actual, output string outcome);
    int     values [$];
    longint x_start;
    longint z_edge;
    int     opening;
    bit     no_side;
    bit     overrun;
    string  label;

    transfer_edge.delete();
    transfer_burst.delete();
    header_edge.delete(x);
    burst_received.delete(x);
    burst_received.delete(x + 1);
    burst_received.delete(z);
    sample_edge.delete(burst_first[x]);
    sample_edge.delete(burst_first[z]);
    expected_bursts.push_back('{burst: x, may_drop: 1'b0});
    expected_bursts.push_back('{burst: x + 1, may_drop: 1'b0});
    fork
      drive_samples(burst_first[x], burst_last[x + 1]);
      begin
        while (!sample_edge.exists(burst_first[x]))
          @(posedge core_clk);
        x_start = sample_edge[burst_first[x]];
        if (lead < 0) begin
          while (!header_edge.exists(x))
            @(posedge core_clk);
          z_edge = header_edge[x] + offset;
        end else
          z_edge = x_start + lead + offset;
        send_at_edge(burst_first[z], burst_last[z], z_edge);
      end
    join
    while (!header_edge.exists(x))
      @(posedge core_clk);
    measured_lead = header_edge[x] - x_start;
    actual = sample_edge[burst_first[z]] - header_edge[x];
    if (sample_edge[burst_first[z]] != z_edge)
      fail("reopen_short", $sformatf("Z was meant for edge %0d and came at %0d, behind Y", z_edge,
                                     sample_edge[burst_first[z]]));

    wait_core(20);
    wait_ring(12);
    read_counters(values);
    no_side = values[DROP_NO_SIDE] != 0;
    overrun = values[DROP_OVERRUN] != 0;
    if (!no_side && !overrun)
      expected_bursts.push_back('{burst: z, may_drop: 1'b0});
    wait_output_done(4000, "reopen_short");

    opening = 2 * half_of(x) - 6;
    label = $sformatf("n %0d, Z of %0d samples at %s", half_of(x), burst_samples(z), signed_offset(actual));
    if (overrun) begin
      outcome = "overrun";
      fail("reopen_short", $sformatf("%s: dropped as an overrun with dec_ready high, DROP_OVERRUN %0d", label,
                                     values[DROP_OVERRUN]));
    end else if (no_side) begin
      outcome = "no side";
      if (actual >= opening)
        fail("reopen_short", $sformatf("%s: found no side, although side 0 opens at %s", label,
                                       signed_offset(opening)));
    end else begin
      outcome = "delivered";
      if (actual < opening)
        fail("reopen_short", $sformatf("%s: delivered, although side 0 opens only at %s", label,
                                       signed_offset(opening)));
      if (!whole(z)) begin
        outcome = "delivered with errors";
        fail("reopen_short", $sformatf("%s: Z did not come out whole", label));
      end
    end
    if (!whole(x) || !whole(x + 1))
      fail("reopen_short", $sformatf("%s: X or Y did not come out whole", label));

    counters_expected[DROP_NO_SIDE] = actual < opening;
    for (int n = DROP_MALFORMED; n < COUNTERS; n++)
      counters_expected[n] = status_expected[n];
    wait_ring(12);
    check_counters(label);
  endtask

  task run_reopen_short();
    int     sizes [SHORT_SIZES];
    int     failures_before;
    int     x;
    int     z;
    int     half;
    int     opening;
    int     points;
    int     before_opening;
    int     after_opening;
    longint lead;
    longint measured_lead;
    longint actual;
    string  outcome;
    string  outcomes [int];
    string  line;

    failures_before = failures;
    load_case("reopen_short");
    if (run_done)
      return;
    sizes = '{2, 3, 4, 5, 8};
    if (burst_first.size() != 3 * (SHORT_SIZES + 2))
      fail("case", "the reopen_short case needs three groups of seven bursts");
    else
      for (int group = 0; group < 3; group++) begin
        x = group * (SHORT_SIZES + 2);
        if (burst_symbols[x] != 1024 || burst_symbols[x + 1] != 64 || burst_first[x + 1] != burst_last[x] + 1
            || stim[burst_last[x]][43:36] != 0)
          fail("case", $sformatf("group %0d of the reopen_short case needs bursts of 1,024 and 64 symbols back to back",
                                 group));
        foreach (sizes[s])
          if (burst_samples(x + 2 + s) != sizes[s])
            fail("case", $sformatf("burst %0d of the reopen_short case has %0d samples, expected %0d", x + 2 + s,
                                   burst_samples(x + 2 + s), sizes[s]));
      end
    if (failures != failures_before)
      finish_run();
    arm_watchdog(30000.0);
    power_up();
    compare_sequence = 1'b0;

    points = 0;
    for (int group = 0; group < 3; group++) begin
      x = group * (SHORT_SIZES + 2);
      half = half_of(x);
      opening = 2 * half - 6;
      ring_write(REG_PILOT_HALF, half);
      wait_config_idle("reopen_short");
      lead = -1;

      // The first point of each pilot length lies after the header and gives the lead for the rest.
      foreach (sizes[s]) begin
        z = x + 2 + s;
        before_opening = s == 0 ? SHORT_BEFORE : LONGER_BEFORE;
        after_opening = s == 0 ? SHORT_AFTER : LONGER_AFTER;
        outcomes.delete();
        for (int offset = opening + after_opening; offset >= opening - before_opening; offset--) begin
          core_reset_alone("reopen_short");
          reopen_short_point(x, z, offset, lead, measured_lead, actual, outcome);
          if (lead < 0)
            lead = measured_lead;
          outcomes[int'(actual)] = outcome;
          points++;
        end

        line = "";
        for (int offset = opening - before_opening; offset <= opening + after_opening; offset++) begin
          if (!outcomes.exists(offset)) begin
            fail("reopen_short", $sformatf("n %0d, Z of %0d samples: no point reached %s", half, sizes[s],
                                           signed_offset(offset)));
            continue;
          end
          if (line.len() > 0)
            line = {line, ", "};
          line = {line, signed_offset(offset), " ", outcomes[offset]};
        end
        $display("reopen_short: n %0d, Z of %0d samples: %s", half, sizes[s], line);
      end
      $display("reopen_short: n %0d, header %0d cycles after X's chn_sob, side 0 opens at %s", half, lead,
               signed_offset(opening));
    end
    $display("reopen_short: %0d points", points);
  endtask

  // PILOT RUN CLOSED BY CHN_SOB
  // A has no chn_eob, and its one pilot run starts on block 1 and ends on its last sample. B's
  // chn_sob closes A in the next sample slot, after a write of another PILOT_HALF, sent while A is
  // written, has reached the core's copy. A's run is judged with A's own pilot length, and B runs
  // with the new one.
  localparam real COPY_RING_CYCLES = 4.3;   // last byte of a write to the core's copy, no transfer under way

  task run_close_context();
    int     values [$];
    int     previous [$];
    int     failures_before;
    int     first_half;
    int     second_half;
    int     run_samples;
    int     malformed;
    int     bad;
    real    previous_taken;
    real    copied;
    real    sob_time;
    string  label;
    string  state;

    failures_before = failures;
    load_case("close_context");
    if (run_done)
      return;
    if (burst_first.size() == 0 || burst_first.size() % 2 != 0)
      fail("case", "the close_context case needs pairs of bursts");
    else
      for (int a = 0; a < burst_first.size(); a += 2)
        if (burst_delivered[a] != 0 || burst_delivered[a + 1] == 0 || stim[burst_last[a]][33]
            || burst_first[a + 1] != burst_last[a] + 1 || stim[burst_last[a]][43:36] != 0
            || !stim[burst_last[a]][34] || half_of(a) == half_of(a + 1))
          fail("case", $sformatf("bursts %0d and %0d of the close_context case are not a pilot run cut by chn_sob",
                                 a, a + 1));
    if (failures != failures_before)
      finish_run();
    arm_watchdog(2000.0);
    power_up();
    read_counters(previous);
    malformed = 0;
    bad = 0;

    for (int a = 0; a < burst_first.size(); a += 2) begin
      first_half = half_of(a);
      second_half = half_of(a + 1);
      run_samples = 0;
      for (int index = burst_last[a]; index >= burst_first[a] && stim[index][34]; index--)
        run_samples++;
      label = $sformatf("n %0d then %0d, run of %0d samples", first_half, second_half, run_samples);
      ring_write(REG_PILOT_HALF, first_half);
      wait_config_idle("close_context");

      // the new length from A's 12th cycle on
      expected_bursts.push_back('{burst: a + 1, may_drop: 1'b0});
      previous_taken = ring_last_taken;
      fork
        drive_samples(burst_first[a], burst_last[a + 1]);
        begin
          while (stim_position < burst_first[a] + 6)
            @(posedge core_clk);
          ring_write(REG_PILOT_HALF, second_half);
        end
      join
      wait_output_done(4000, "close_context");
      copied = ring_last_taken + COPY_RING_CYCLES * RING_PERIOD;
      sob_time = (sample_edge[burst_first[a + 1]] - 0.5) * core_period;
      if (ring_last_taken == previous_taken || sob_time <= copied)
        fail("close_context", $sformatf("%s: the write of PILOT_HALF %0d was not in the core's copy by B's chn_sob",
                                        label, second_half));

      // Each pair is checked on its own increments, so that one miss does not carry into the next.
      counters_expected[DROP_MALFORMED]++;
      counters_expected[BAD_PILOT_RUNS] += bad_runs(a, first_half) + bad_runs(a + 1, second_half);
      malformed++;
      bad += bad_runs(a, first_half) + bad_runs(a + 1, second_half);
      wait_ring(12);
      read_counters(values);
      for (int n = 0; n < COUNTERS; n++) begin
        if (values[n] != counters_expected[n])
          fail("counters", $sformatf("%s: %s rose by %0d, expected %0d", label, counter_name(n),
                                     values[n] - previous[n], counters_expected[n] - previous[n]));
        counters_expected[n] = values[n];
      end
      state = "whole";
      if (!whole(a + 1)) begin
        state = "not whole";
        fail("close_context", $sformatf("%s: B did not come out whole", label));
      end
      $display("close_context: %s, DROP_MALFORMED +%0d, BAD_PILOT_RUNS +%0d of %0d expected, B %s", label,
               values[DROP_MALFORMED] - previous[DROP_MALFORMED], values[BAD_PILOT_RUNS] - previous[BAD_PILOT_RUNS],
               bad_runs(a, first_half), state);
      $display("close_context: %s, the write in the core's copy %0d cycles before B's chn_sob", label,
               int'((sob_time - copied) / core_period));
      previous = values;
    end

    if (malformed != status_expected[DROP_MALFORMED] || bad != status_expected[BAD_PILOT_RUNS])
      fail("case", $sformatf("the model counts %0d malformed bursts and %0d bad runs, the pairs %0d and %0d",
                             status_expected[DROP_MALFORMED], status_expected[BAD_PILOT_RUNS], malformed, bad));
  endtask
