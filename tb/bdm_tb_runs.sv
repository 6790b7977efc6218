  // START
  task power_up();
    while (!(core_rst_n && ring_rst_n && checks_armed))
      @(posedge core_clk);
    wait_ring(4);
    expect_register(REG_ID, 24'h42444D, "power-up");
    expect_register(REG_VERSION, 24'h000100, "power-up");
    write_case_config();
    wait_config_idle("power-up");
  endtask

  function real case_watchdog_us();
    longint cycles;
    cycles = 0;
    foreach (stim[n])
      cycles += 2 + stim[n][43:36];
    return (3.0 * cycles + 60000.0) * core_period / 1000.0;
  endfunction

  // CASE STREAM
  // The whole stimulus, with the case's later ring writes at their samples, every delivered beat
  // checked in order.
  task stream_case(string name);
    foreach (burst_delivered[b])
      if (burst_delivered[b] != 0)
        expected_bursts.push_back('{burst: b, may_drop: 1'b0});
    foreach (write_index[n])
      if (write_index[n] >= stim.size()) begin
        fail("case", $sformatf("ring write %0d at sample %0d is past the stimulus", n, write_index[n]));
        finish_run();
      end
    fork
      case_writes_during_stimulus();
      drive_samples(0, stim.size() - 1);
    join
    wait_output_done(6000, name);
  endtask

  task check_case_status();
    wait_ring(12);
    foreach (counters_expected[n])
      counters_expected[n] = status_expected[n];
    check_counters("end of case");
  endtask

  task run_plain(string name, bit check_status);
    load_case(name);
    if (run_done)
      return;
    arm_watchdog(case_watchdog_us());
    power_up();
    stream_case(name);
    if (check_status)
      check_case_status();
  endtask

  // WORKLOAD
  task run_workload();
    longint whole_samples;
    longint cycles;
    longint rate;

    idle_noise = 1'b0;
    run_plain("workload", 1'b0);
    if (run_done)
      return;
    whole_samples = 0;
    foreach (burst_delivered[b])
      if (burst_delivered[b] != 0 && burst_received.exists(b) && burst_received[b])
        whole_samples += burst_samples(b);
    cycles = sample_edge[stim.size() - 1] - sample_edge[0] + 2;
    rate = 1176000 * whole_samples / cycles;
    $display("workload: %0d samples of bursts delivered whole in %0d cycles", whole_samples, cycles);
    $display("FIGURE sample_rate_msps %0d.%04d", rate / 10000, rate % 10000);
    $display("FIGURE activity_start_ns %0d", longint'((sample_edge[0] - 1) * core_period));
    $display("FIGURE activity_end_ns %0d", longint'((last_transfer_edge - 0.5) * core_period));
    check_case_status();
  endtask

  // LATENCY
  // The smoother step is the latency difference between bursts of 16 and 32 blocks, since the
  // forward filter has caught up with the pilots of both by their last block.
  task run_latency();
    longint latency;
    longint largest;
    longint largest_middle;
    longint largest_long;

    run_plain("latency", 1'b1);
    if (run_done)
      return;
    largest = -1;
    largest_middle = -1;
    largest_long = -1;
    foreach (burst_delivered[b]) begin
      if (burst_delivered[b] == 0 || !first_symbol_edge.exists(b))
        continue;
      latency = first_symbol_edge[b] - sample_edge[burst_last[b]];
      $display("latency: burst %0d, %0d blocks, %0d symbols, %0d cycles", b, burst_blocks[b], burst_symbols[b],
               latency);
      if (latency > largest)
        largest = latency;
      if (burst_blocks[b] == 16 && latency > largest_middle)
        largest_middle = latency;
      if (burst_blocks[b] == 32 && latency > largest_long)
        largest_long = latency;
    end
    if (largest_middle < 0 || largest_long < 0) begin
      fail("latency", "no delivered burst of 16 or of 32 pilot blocks");
      return;
    end
    $display("FIGURE latency_cycles %0d", largest);
    $display("FIGURE smoother_step_cycles %0.3f", real'(largest_long - largest_middle) / 16.0);

    // Latency limit at two multipliers
    if (largest > 640)
      fail("latency", $sformatf("latency of %0d cycles is over the limit of 640", largest));
  endtask

  // READY
  task run_ready();
    load_case("ready");
    if (run_done)
      return;
    arm_watchdog(2.0 * case_watchdog_us());
    power_up();
    ready_mode = READY_RANDOM;
    stream_case("ready");
    ready_mode = READY_HIGH;
    check_case_status();
  endtask

  // STALL
  // The case has three groups, each led by a 1,024-symbol burst. In the first the decoder stops
  // during the long replay and stays stopped until the second burst after it is three quarters
  // written, which must be dropped and counted. In the second, sent back to back, the fourth burst
  // finds no side. In the third the decoder stops the long replay until long after the burst that
  // reopens its side has closed. Every other burst must come out whole.
  task run_stall();
    int  long_bursts [$];
    int  victim;
    int  no_side;
    int  held;
    int  values [$];
    int  addresses [$];
    int  drops;

    load_case("stall");
    if (run_done)
      return;
    arm_watchdog(2.0 * case_watchdog_us());
    foreach (burst_symbols[b])
      if (burst_symbols[b] >= 1000 && burst_delivered[b] != 0)
        long_bursts.push_back(b);
    if (long_bursts.size() != 3 || long_bursts[2] + 2 >= burst_first.size()) begin
      fail("case", "the stall case needs three long bursts, each followed by two more");
      finish_run();
    end
    victim = long_bursts[0] + 2;
    no_side = long_bursts[1] + 3;
    held = long_bursts[2];
    power_up();
    compare_sequence = 1'b0;
    drops_allowed = 2;
    foreach (burst_delivered[b])
      if (burst_delivered[b] != 0)
        expected_bursts.push_back('{burst: b, may_drop: 1'b1});
    fork
      case_writes_during_stimulus();
      drive_samples(0, stim.size() - 1);
      begin
        wait_beats_of(long_bursts[0], 33);
        ready_mode = READY_LOW;
        $display("stall: dec_ready low from edge %0d", core_count);
        while (stim_position < burst_first[victim] + burst_samples(victim) * 3 / 4)
          @(posedge core_clk);
        ready_mode = READY_HIGH;
        $display("stall: dec_ready high from edge %0d", core_count);

        while (stim_position < burst_last[held])
          @(posedge core_clk);
        wait_beats_of(held, 600);
        ready_mode = READY_LOW;
        $display("stall: dec_ready low from edge %0d", core_count);
        while (close_edge(held + 2) < 0)
          @(posedge core_clk);
        wait_core(HOLD_CYCLES + 100);
        ready_mode = READY_HIGH;
        $display("stall: dec_ready high from edge %0d", core_count);
      end
    join
    wait_output_done(6000, "stall");
    foreach (dropped_bursts[n])
      $display("stall: burst %0d dropped", dropped_bursts[n]);
    if (dropped_bursts.size() != 2 || !dropped(victim) || !dropped(no_side))
      fail("stall", $sformatf("%0d bursts missing, expected bursts %0d and %0d", dropped_bursts.size(), victim,
                              no_side));
    check_sequences("stall", 1'b0, 1'b1, 1'b1, 1'b0);

    wait_ring(12);
    for (int n = 0; n < COUNTERS; n++)
      addresses.push_back(REG_COUNTERS + n);
    ring_read_many(addresses, values);
    drops = values[DROP_OVERRUN] + values[DROP_NO_SIDE];
    if (drops != status_expected[DROP_OVERRUN] + status_expected[DROP_NO_SIDE] + 2
        || values[DROP_NO_SIDE] < status_expected[DROP_NO_SIDE] + 1)
      fail("counters", $sformatf("DROP_OVERRUN %0d and DROP_NO_SIDE %0d, expected two drops, one of them for no side",
                                 values[DROP_OVERRUN], values[DROP_NO_SIDE]));
    if (values[DELIVERED] != status_expected[DELIVERED] - 2)
      fail("counters", $sformatf("DELIVERED reads %0d, expected %0d", values[DELIVERED],
                                 status_expected[DELIVERED] - 2));
    foreach (values[n])
      if ((n == DROP_MALFORMED || n == STRAY_MARKS || n == BAD_PILOT_RUNS) && values[n] != status_expected[n])
        fail("counters", $sformatf("%s reads %0d, expected %0d", counter_name(n), values[n], status_expected[n]));
  endtask

  // RING CONFIGURATION
  task expect_write(int address, int value, int expected);
    ring_write(address, value);
    expect_register(address, expected, $sformatf("write of %06h", value));
  endtask

  task expect_period(int value, int expected);
    expect_write(REG_PILOT_PERIOD, value, expected);
    wait_config_idle("period write");
    expect_register(REG_RECIP_PERIOD, int'(recip_period(expected)), $sformatf("period %0d", expected));
    expect_register(REG_RECIP_PERIOD_SQ, int'(recip_period_sq(expected)), $sformatf("period %0d", expected));
  endtask

  task run_ringcfg();
    logic [7:0] bytes [$];
    int         values [$];
    int         half;

    run_plain("ringcfg", 1'b1);
    check_sequences("ringcfg", 1'b1, 1'b0, 1'b0, 1'b0);

    // read-only and unused addresses
    ring_write(REG_ID, 24'h123456);
    expect_register(REG_ID, 24'h42444D, "write to ID");
    ring_write(REG_RECIP_PERIOD, 24'h000001);
    expect_register(REG_RECIP_PERIOD, int'(recip_period(register_value[REG_PILOT_PERIOD])),
                    "write to RECIP_PERIOD");
    ring_write(8'h13, 24'h000055);
    expect_register(8'h13, 0, "write to an unused address");
    expect_register(8'h30, 0, "unused address");
    expect_register(8'hFF, 0, "unused address");

    // clamps and field widths
    expect_period(100, 100);
    expect_period(16, 32);
    expect_period(2000, 1024);
    expect_period(0, 32);
    expect_write(REG_PILOT_HALF, 0, 1);
    expect_write(REG_PILOT_HALF, 7, 7);
    expect_write(REG_PILOT_PATTERN, 24'hFFFFFF, 16'h7FFF);
    expect_write(REG_LEN_MIN, 0, 1);
    expect_write(REG_LEN_MIN, 1500, 1024);
    expect_write(REG_LEN_MAX, 2000, 1024);
    expect_write(REG_LEN_MAX, 77, 77);
    expect_write(REG_OUT_SHIFT, 24'h0000FF, 15);
    for (int address = 8'h08; address <= 8'h0F; address++)
      expect_write(address, 24'hA50000 + address * 24'h000111, 24'hA50000 + address * 24'h000111);

    // forwarding: a request for a later node, a served packet, another command, a cut write
    half = register_value[REG_PILOT_HALF];
    bytes.delete();
    add_packet(bytes, CMD_WRITE, 1, REG_PILOT_HALF, 2);
    add_packet(bytes, CMD_READ, 2, REG_PILOT_HALF, 0);
    add_packet(bytes, CMD_WRITE | 8'h80, 0, REG_PILOT_HALF, 3);
    add_packet(bytes, 8'h05, 0, REG_PILOT_HALF, 4);
    ring_raw(bytes);
    bytes.delete();
    add_packet(bytes, CMD_WRITE, 0, REG_PILOT_HALF, 5);
    void'(bytes.pop_back());
    ring_raw(bytes);
    expect_register(REG_PILOT_HALF, half, "packets not served here");

    // a write and a read back to back
    bytes.delete();
    add_packet(bytes, CMD_WRITE, 0, REG_PILOT_HALF, 6);
    add_packet(bytes, CMD_READ, 0, REG_PILOT_HALF, 0);
    ring_lock.get(1);
    ring_transaction(bytes, 1, values);
    ring_lock.put(1);
    if (values[0] != 6)
      fail("registers", $sformatf("read right after a write gave %0d, expected 6", values[0]));
    wait_config_idle("end of ringcfg");
  endtask

  // ERRORS
  task run_errors();
    run_plain("errors", 1'b1);
    check_sequences("errors", 1'b0, 1'b0, 1'b0, 1'b1);
    run_drops();
  endtask

  // CORE RESET
  task run_reset_core();
    int b;
    longint base;

    load_case("resets");
    if (run_done)
      return;
    list_reset_bursts();
    compare_sequence = 1'b0;
    arm_watchdog(1000.0);
    power_up();
    send_checked_burst(next_reset_burst(), "first burst");

    // mid-burst
    b = next_reset_burst();
    base = samples_sent;
    fork
      send_burst(b, 1'b1);
      begin
        wait_samples(base, int'(burst_samples(b) / 2));
        core_reset_with_access(next_reset_burst(), "core reset mid-burst");
      end
    join
    core_reset_recovery(next_reset_burst(), "core reset mid-burst");

    // while the burst is filtered and smoothed
    b = next_reset_burst();
    send_burst(b, 1'b1);
    wait_core(30);
    core_reset_with_access(next_reset_burst(), "core reset mid-smoothing");
    core_reset_recovery(next_reset_burst(), "core reset mid-smoothing");

    // mid-replay, with the decoder stalling
    b = next_reset_burst();
    ready_mode = READY_RANDOM;
    send_burst(b, 1'b1);
    wait_beats_of(b, 20);
    core_reset_with_access(next_reset_burst(), "core reset mid-replay");
    ready_mode = READY_HIGH;
    core_reset_recovery(next_reset_burst(), "core reset mid-replay");

    // random points in random traffic
    repeat (3) begin
      random_start(100, 4000);
      core_reset_with_access(next_reset_burst(), "core reset in random traffic");
      drain_traffic();
      core_reset_recovery(next_reset_burst(), "core reset in random traffic");
    end

    // as a replay ends while the next burst waits for it
    for (int offset = 0; offset < 3; offset++) begin
      send_burst(next_reset_burst(), 1'b1);
      b = next_reset_burst();
      send_burst(b, 1'b1);
      while (!(dec_valid && dec_ready && dec_last))
        @(posedge core_clk);
      core_reset_with_access(next_reset_burst(), "core reset as a replay ends", core_count + offset);
      core_reset_recovery(next_reset_burst(), "core reset as a replay ends");
    end

    // in scan mode, mid-replay
    core_reset_in_scan_mode(next_reset_burst(), "core reset in scan mode");
    core_reset_recovery(next_reset_burst(), "core reset in scan mode");
    $display("reset_core: %0d resets, each followed by its access and a checked burst", recoveries);
  endtask

  // RING RESET
  task run_reset_ring();
    int     b;
    longint base;
    logic [7:0] bytes [$];

    load_case("resets");
    if (run_done)
      return;
    list_reset_bursts();
    compare_sequence = 1'b0;
    arm_watchdog(1000.0);
    power_up();
    send_checked_burst(next_reset_burst(), "first burst");

    // mid-burst, where the burst must still come out right
    b = next_reset_burst();
    base = samples_sent;
    fork
      send_burst(b, 1'b1);
      begin
        wait_samples(base, int'(burst_samples(b) / 2));
        ring_reset_with_access("ring reset mid-burst");
      end
    join
    ring_reset_recovery(next_reset_burst(), "ring reset mid-burst");

    // mid-replay
    b = next_reset_burst();
    ready_mode = READY_RANDOM;
    send_burst(b, 1'b1);
    wait_beats_of(b, 20);
    ring_reset_with_access("ring reset mid-replay");
    ready_mode = READY_HIGH;
    ring_reset_recovery(next_reset_burst(), "ring reset mid-replay");

    // Mid-packet with the core idle, so that only the core's kept counters can refill the
    // registers. The reads are queued directly, since the reset cuts them short.
    for (int n = 0; n < COUNTERS; n++)
      add_packet(bytes, CMD_READ, 0, REG_COUNTERS + n, 0);
    queue_ring_bytes(bytes);
    wait_ring(9);
    ring_reset_with_access("ring reset mid-packet");
    ring_reset_recovery(next_reset_burst(), "ring reset mid-packet");

    // a write under way when the reset ends
    ring_reset_under_way();
    ring_reset_recovery(next_reset_burst(), "ring reset under a write");

    // just after a configuration write
    ring_write(REG_OUT_SHIFT, register_value[REG_OUT_SHIFT]);
    ring_reset_with_access("ring reset after a write");
    ring_reset_recovery(next_reset_burst(), "ring reset after a write");

    // random points in random traffic
    repeat (3) begin
      random_start(100, 4000);
      ring_reset_with_access("ring reset in random traffic");
      drain_traffic();
      ring_reset_recovery(next_reset_burst(), "ring reset in random traffic");
    end
    $display("reset_ring: %0d resets, each followed by its access and a checked burst", recoveries);
  endtask

  // BOTH RESETS
  task run_reset_both();
    int     b;
    longint base;

    load_case("resets");
    if (run_done)
      return;
    list_reset_bursts();
    compare_sequence = 1'b0;
    arm_watchdog(1000.0);
    power_up();
    send_checked_burst(next_reset_burst(), "first burst");

    // mid-burst
    b = next_reset_burst();
    base = samples_sent;
    fork
      send_burst(b, 1'b1);
      begin
        wait_samples(base, int'(burst_samples(b) / 2));
        both_resets_with_access(next_reset_burst(), CORE_RESET_CYCLES * core_period,
                                RING_RESET_CYCLES * RING_PERIOD, "both resets mid-burst");
      end
    join
    both_resets_recovery(next_reset_burst(), "both resets mid-burst");

    // mid-replay
    b = next_reset_burst();
    ready_mode = READY_RANDOM;
    send_burst(b, 1'b1);
    wait_beats_of(b, 20);
    both_resets_with_access(next_reset_burst(), CORE_RESET_CYCLES * core_period,
                            RING_RESET_CYCLES * RING_PERIOD, "both resets mid-replay");
    ready_mode = READY_HIGH;
    both_resets_recovery(next_reset_burst(), "both resets mid-replay");

    // released together, the core first asking while the ring is still in reset
    both_resets_with_access(next_reset_burst(), 19 * core_period, RING_RESET_CYCLES * RING_PERIOD,
                            "both resets released together");
    both_resets_recovery(next_reset_burst(), "both resets released together");

    // random points in random traffic
    repeat (3) begin
      random_start(100, 4000);
      both_resets_with_access(next_reset_burst(), CORE_RESET_CYCLES * core_period,
                              RING_RESET_CYCLES * RING_PERIOD, "both resets in random traffic");
      drain_traffic();
      both_resets_recovery(next_reset_burst(), "both resets in random traffic");
    end
    $display("reset_both: %0d resets, each followed by its access and a checked burst", recoveries);
  endtask

  // RESET SWEEP
  localparam int SWEEP_CORE = 0;
  localparam int SWEEP_RING = 1;
  localparam int SWEEP_BOTH = 2;

  int trigger_address;
  int trigger_value;

  // A configuration write whose value the ring already holds starts a transfer and changes nothing.
  task start_config_transfer(output longint start_edge);
    real previous_taken;
    previous_taken = ring_last_taken;
    fork
      ring_write(trigger_address, trigger_value);
    join_none
    while (ring_last_taken == previous_taken)
      @(posedge core_clk);
    start_edge = core_count;
  endtask

  // Transfer lengths measured by polling, an upper bound used to size the sweep.
  task measure_transfers(output int config_cycles, output int status_cycles);
    longint start_edge;
    int     value;
    int     stray;

    start_config_transfer(start_edge);
    do
      ring_read(REG_CONFIG_STATE, value);
    while (value != 0 && core_count < start_edge + 4000);
    config_cycles = int'(core_count - start_edge);

    stray = counters_expected[STRAY_MARKS] + 1;
    send_stray_mark(start_edge);
    do
      ring_read(REG_COUNTERS + STRAY_MARKS, value);
    while (value != stray && core_count < start_edge + 4000);
    status_cycles = int'(core_count - start_edge);
    wait_ring(8);
  endtask

  task sweep_point(int kind, bit status_transfer, int offset);
    longint start_edge;
    string  label;
    string  kind_name;
    string  transfer_name;
    int     access;
    int     check;

    kind_name = kind == SWEEP_CORE ? "core" : kind == SWEEP_RING ? "ring" : "both";
    transfer_name = status_transfer ? "status" : "configuration";
    label = $sformatf("%s reset %0d cycles into a %s transfer", kind_name, offset, transfer_name);
    access = shortest_burst;
    check = shortest_burst;
    if (status_transfer)
      send_stray_mark(start_edge);
    else
      start_config_transfer(start_edge);
    case (kind)
      SWEEP_CORE: begin
        core_reset_with_access(access, label, start_edge + 1 + offset);
        core_reset_recovery(check, label);
      end
      SWEEP_RING: begin
        ring_reset_with_access(label, start_edge + 1 + offset);
        ring_reset_recovery(check, label);
      end
      default: begin
        both_resets_with_access(access, CORE_RESET_CYCLES * core_period, RING_RESET_CYCLES * RING_PERIOD,
                                label, start_edge + 1 + offset);
        both_resets_recovery(check, label);
      end
    endcase
  endtask

  task run_reset_sweep();
    int config_cycles;
    int status_cycles;
    int config_window;
    int status_window;

    load_case("resets");
    if (run_done)
      return;
    list_reset_bursts();
    compare_sequence = 1'b0;
    arm_watchdog(25000.0);
    power_up();
    send_checked_burst(shortest_burst, "first burst");
    trigger_address = REG_OUT_SHIFT;
    trigger_value = register_value[REG_OUT_SHIFT];
    foreach (write_index[n])
      if (write_index[n] == 0 && write_address[n] != REG_PILOT_PERIOD) begin
        trigger_address = write_address[n];
        trigger_value = register_value[write_address[n]];
      end

    measure_transfers(config_cycles, status_cycles);
    config_window = clamp(config_cycles + 8, 24, 200);
    status_window = clamp(status_cycles + 24, 24, 200);
    $display("sweep: configuration transfer within %0d core cycles, status within %0d; windows %0d and %0d",
             config_cycles, status_cycles, config_window, status_window);

    for (int kind = SWEEP_CORE; kind <= SWEEP_BOTH; kind++) begin
      for (int offset = 0; offset < config_window; offset++)
        sweep_point(kind, 1'b0, offset);
      for (int offset = 0; offset < status_window; offset++)
        sweep_point(kind, 1'b1, offset);
    end
    $display("reset_sweep: %0d resets, each followed by its access and a checked burst", recoveries);
  endtask

  // CONTENTION
  // Bursts at a pilot period of 32 symbols, and then those of the ready and resets cases. A burst
  // waits only until the burst two ahead of it has started to leave, so that it reopens that
  // burst's side while it is replayed and its filter meets the trajectory generator on that side's
  // state store. A burst sent right after a longer one is filtered while the longer one is smoothed.
  int contention_sent = 0;

  function automatic int bursts_started();
    return sequence_count + (current_burst >= 0 || header_held ? 1 : 0);
  endfunction

  task send_contending(int b, int gap);
    if (contention_sent >= 2)
      while (bursts_started() < contention_sent - 1)
        @(posedge core_clk);
    wait_core(gap);
    send_burst(b, 1'b1);
    contention_sent++;
  endtask

  function automatic int longest_burst();
    int longest;
    longest = -1;
    foreach (burst_delivered[b])
      if (burst_delivered[b] != 0 && (longest < 0 || burst_symbols[b] > burst_symbols[longest]))
        longest = b;
    return longest;
  endfunction

  // every other delivered burst after the longest one, at each gap
  task contend_with_longest(string name, int gaps [$]);
    int longest;
    longest = longest_burst();
    foreach (gaps[g])
      foreach (burst_delivered[b])
        if (burst_delivered[b] != 0 && b != longest) begin
          send_contending(longest, 0);
          send_contending(b, gaps[g]);
        end
    wait_output_done(6000, name);
  endtask

  task run_contention();
    bit order [$];
    int delay [$];
    int short_burst;
    int long_burst;
    int delivered;
    int sustained;

    load_case("latency");
    if (run_done)
      return;
    short_burst = -1;
    long_burst = -1;
    foreach (burst_delivered[b])
      if (burst_delivered[b] != 0) begin
        if (burst_blocks[b] == 2 && short_burst < 0)
          short_burst = b;
        if (burst_blocks[b] == 32 && long_burst < 0)
          long_burst = b;
      end
    if (short_burst < 0 || long_burst < 0) begin
      fail("case", "the latency case needs a delivered burst of 2 and one of 32 pilot blocks");
      finish_run();
    end
    arm_watchdog(8000.0);
    power_up();
    compare_sequence = 1'b0;

    // 1 for the long burst, and the wait after the burst two ahead has started
    order = '{1, 0, 0, 0, 1, 0, 1, 1, 0, 1, 0, 0, 1, 0, 0, 1};
    delay = '{0, 0, 0, 0, 0, 20, 0, 300, 0, 0, 9, 0, 0, 0, 31, 600};

    // A long burst followed by another at a growing gap, so that the later burst's pilot blocks
    // queue behind the smoother at every phase of its steps.
    for (int gap = 0; gap < 32; gap++) begin
      order.push_back(1'b1);
      delay.push_back(0);
      order.push_back(gap % 4 != 3);
      delay.push_back(gap * 5);
    end
    foreach (order[n])
      send_contending(order[n] ? long_burst : short_burst, delay[n]);
    wait_output_done(6000, "contention at period 32");

    // Long bursts back to back at the full input rate, sent only when +sustained= asks for them. The
    // forward filter loses ground on every burst of this stream, and its queue overflows.
    if ($value$plusargs("sustained=%d", sustained)) begin
      $display("contention: %0d bursts of 32 blocks back to back", sustained);
      repeat (sustained)
        send_contending(long_burst, 0);
      wait_output_done(6000, "sustained bursts at period 32");
    end

    // other lengths and pilot positions
    load_case("ready");
    ring_write(REG_PILOT_PERIOD, 64);
    wait_config_idle("contention, ready case");
    contend_with_longest("contention, ready case", '{0, 23, 61});
    load_case("resets");
    write_case_config();
    wait_config_idle("contention, resets case");
    contend_with_longest("contention, resets case", '{0, 7, 30});

    wait_ring(12);
    delivered = counters_expected[DELIVERED];
    if (delivered != contention_sent)
      fail("contention", $sformatf("%0d bursts came out, expected %0d", delivered, contention_sent));
    check_counters("contention");
  endtask
