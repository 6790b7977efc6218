  // WATCHDOG
  // Arming the watchdog again replaces the limit, so that each sequence of a run keeps its own.
  int watchdog_epoch = 0;

  task arm_watchdog(real limit_us);
    int epoch;
    watchdog_epoch++;
    epoch = watchdog_epoch;
    fork
      begin
        #(limit_us * 1000.0);
        if (epoch == watchdog_epoch) begin
          fail("watchdog", $sformatf("run still going after %0.0f us", limit_us));
          finish_run();
        end
      end
    join_none
  endtask

  // WAITS
  task wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task wait_ring(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // SAMPLE INPUT
  // Samples are queued in the first half of a core cycle, clear of the driver's falling edge.
  task drive_samples(int first, int last);
    if (!core_clk)
      @(posedge core_clk);
    queue_samples(first, last);
    while (sample_queue.size() > 0)
      @(posedge core_clk);
  endtask

  task send_burst(int b, bit delivered);
    if (delivered)
      expected_bursts.push_back('{burst: b, may_drop: 1'b0});
    drive_samples(burst_first[b], burst_last[b]);
  endtask

  // A stray chn_eob outside a burst, counted as a stray mark.
  task send_stray_mark(output longint edge_number);
    longint previous_edge;
    previous_edge = stray_edge;
    if (!core_clk)
      @(posedge core_clk);
    queue_slot(1'b1, TAG_STRAY, {8'h00, 4'b0010, 16'($urandom), 16'($urandom)});
    queue_slot(1'b0, 0, '0);
    while (stray_edge == previous_edge)
      @(posedge core_clk);
    edge_number = stray_edge;
    counters_expected[STRAY_MARKS]++;
  endtask

  // DECODER OUTPUT
  // Waits for every outstanding burst, and ends the run if the output stops.
  task wait_output_done(int quiet_limit, string label);
    longint last_seen;
    longint last_count;
    last_seen = core_count;
    last_count = transfers;
    while (outstanding_bursts() > 0) begin
      @(posedge core_clk);
      if (transfers != last_count) begin
        last_count = transfers;
        last_seen = core_count;
      end
      if (core_count - last_seen > quiet_limit && outstanding_bursts() > 0) begin
        if (dropped_bursts.size() < drops_allowed && current_burst < 0 && !header_held
            && expected_bursts.size() == 1 && expected_bursts[0].may_drop) begin
          dropped_bursts.push_back(expected_bursts[0].burst);
          void'(expected_bursts.pop_front());
          break;
        end
        if (current_burst >= 0)
          fail("beats", $sformatf("%s: burst %0d stopped after %0d of %0d beats", label, current_burst,
                                  beat_position, burst_beats[current_burst]));
        else
          fail("beats", $sformatf("%s: %0d delivered bursts never came out, from burst %0d on", label,
                                  outstanding_bursts(), expected_bursts[0].burst));
        finish_run();
      end
    end
  endtask

  // REGISTER RING
  // Bytes go out on consecutive ring cycles, then one idle cycle. A ring reset drops the rest.
  task ring_drive(logic [7:0] bytes [$]);
    int epoch;
    epoch = ring_epoch;
    while (ring_hold && ring_epoch == epoch)
      @(posedge ring_clk);
    if (ring_epoch != epoch)
      return;
    if (!ring_clk)
      @(posedge ring_clk);
    queue_ring_bytes(bytes);
    ring_queue.push_back(10'h000);
    while (ring_queue.size() > 0 && ring_epoch == epoch)
      @(posedge ring_clk);
  endtask

  task ring_write(int address, int value);
    logic [7:0] bytes [$];
    add_packet(bytes, CMD_WRITE, 0, address, value);
    ring_lock.get(1);
    ring_drive(bytes);
    ring_lock.put(1);
  endtask

  // Waits for the responses of served reads from number first on. A value is -1 when a ring reset
  // cut its request short.
  task collect_responses(int first, int reads, int epoch, output int values [$]);
    longint deadline;
    deadline = ring_count + 6 * reads + 2 * RING_LATENCY + 8;
    while (responses.size() < first + reads && ring_count < deadline && ring_epoch == epoch)
      @(posedge ring_clk);
    values.delete();
    for (int n = 0; n < reads; n++) begin
      if (ring_epoch != epoch)
        values.push_back(-1);
      else if (first + n >= responses.size()) begin
        fail("ring read", $sformatf("no response to read %0d of a request", n));
        values.push_back(-1);
      end else
        values.push_back(responses[first + n]);
    end
  endtask

  // Sends packets back to back and collects the responses of the served reads among them.
  task ring_transaction(logic [7:0] bytes [$], int reads, output int values [$]);
    int first;
    int epoch;
    epoch = ring_epoch;
    first = responses.size();
    ring_drive(bytes);
    collect_responses(first, reads, epoch, values);
  endtask

  task ring_read_many(int addresses [$], output int values [$]);
    logic [7:0] bytes [$];
    foreach (addresses[n])
      add_packet(bytes, CMD_READ, 0, addresses[n], 0);
    ring_lock.get(1);
    ring_transaction(bytes, addresses.size(), values);
    ring_lock.put(1);
  endtask

  task ring_read(int address, output int value);
    int addresses [$];
    int values [$];
    addresses.push_back(address);
    ring_read_many(addresses, values);
    value = values[0];
  endtask

  task ring_raw(logic [7:0] bytes [$]);
    ring_lock.get(1);
    ring_drive(bytes);
    ring_lock.put(1);
  endtask

  task expect_register(int address, int expected, string label);
    int value;
    ring_read(address, value);
    if (value != expected)
      fail("registers", $sformatf("%s: register %02h reads %06h, expected %06h", label, address, value, expected));
  endtask

  // CONFIG_STATE reads zero once no copy is pending, in flight or asked for.
  task wait_config_idle(string label);
    int     value;
    longint deadline;
    deadline = ring_count + 400;
    do begin
      ring_read(REG_CONFIG_STATE, value);
      if (ring_count > deadline) begin
        fail("config transfer", $sformatf("%s: CONFIG_STATE still %0h after 400 ring cycles", label, value));
        finish_run();
      end
    end while (value != 0);
  endtask

  task write_case_config();
    foreach (write_index[n])
      if (write_index[n] == 0)
        ring_write(write_address[n], write_value[n]);
  endtask

  // Writes later in the case start a few samples before their index.
  task case_writes_during_stimulus();
    foreach (write_index[n]) begin
      if (write_index[n] == 0)
        continue;
      while (stim_position < write_index[n] - 3)
        @(posedge core_clk);
      ring_write(write_address[n], write_value[n]);
    end
  endtask

  task read_counters(output int values [$]);
    int addresses [$];
    for (int n = 0; n < COUNTERS; n++)
      addresses.push_back(REG_COUNTERS + n);
    ring_read_many(addresses, values);
  endtask

  task check_counters(string label);
    int values [$];
    read_counters(values);
    for (int n = 0; n < COUNTERS; n++)
      if (values[n] != counters_expected[n])
        fail("counters", $sformatf("%s: %s reads %0d, expected %0d", label, counter_name(n), values[n],
                                   counters_expected[n]));
  endtask

  // RESETS
  // A reset request takes effect a quarter period after the given core edge, or after the next one.
  task request_resets(bit core, bit ring, real core_low, real ring_low, int access_burst, int access_mode,
                      logic [7:0] bytes [$], longint at_edge);
    if (at_edge <= core_count)
      at_edge = core_count + 1;
    core_reset_low = core_low;
    ring_reset_low = ring_low;
    core_access_burst = access_burst;
    ring_access_mode = access_mode;
    ring_access_bytes = bytes;
    if (core)
      core_reset_edge = at_edge;
    if (ring)
      ring_reset_edge = at_edge;
  endtask

  task send_checked_burst(int b, string label);
    send_burst(b, 1'b1);
    wait_output_done(4000, label);
  endtask

  // The reset driver offers a sample with chn_sob at the first core edge after the release and a
  // stray chn_eob at the second, both of which must be ignored. The burst whose chn_sob comes at the
  // third edge, the first that the core takes, finds no configuration yet and must be dropped.
  task core_access_done();
    counters_expected[DROP_NO_SIDE]++;
    while (sample_queue.size() > 0)
      @(posedge core_clk);
  endtask

  // The reset driver offers a byte at the first ring edge after the release, which must be ignored,
  // leaves the second idle and starts a read at the third. It must be served with the reset value.
  task ring_access_done(int first, int epoch, string label);
    int values [$];
    int addresses [$];
    collect_responses(first, 1, epoch, values);
    ring_hold = 1'b0;
    if (values[0] != 64)
      fail("ring reset", $sformatf("%s: first read after the release gave %0d, expected PILOT_PERIOD 64", label,
                                   values[0]));

    // registers back at their reset values
    for (int address = REG_PILOT_HALF; address <= REG_RECIP_PERIOD_SQ; address++)
      addresses.push_back(address);
    ring_read_many(addresses, values);
    if (values[REG_RECIP_PERIOD - REG_PILOT_HALF] != recip_period(64)
        || values[REG_RECIP_PERIOD_SQ - REG_PILOT_HALF] != recip_period_sq(64))
      fail("ring reset", $sformatf("%s: RECIP_PERIOD and RECIP_PERIOD_SQ read %06h %06h after the ring reset",
                                   label, values[REG_RECIP_PERIOD - REG_PILOT_HALF],
                                   values[REG_RECIP_PERIOD_SQ - REG_PILOT_HALF]));
  endtask

  // EACH RESET WITH ITS ACCESS
  // A read served while the core is in reset shows that the ring node and its registers run on.
  task core_reset_with_access(int access, string label, longint at_edge = 0);
    logic [7:0] none [$];
    int         seen;
    int         value;
    seen = core_releases;
    request_resets(1'b1, 1'b0, CORE_RESET_CYCLES * core_period, 0.0, access, ACCESS_NONE, none, at_edge);
    fork
      begin
        while (core_rst_n)
          @(posedge core_clk);
        ring_read(REG_PILOT_PERIOD, value);
      end
      begin
        while (core_releases == seen)
          @(posedge core_clk);
        core_access_done();
      end
    join
  endtask

  // In scan mode the reset pin reaches the core directly, so dec_valid must fall with it.
  task core_reset_in_scan_mode(int b, string label);
    logic [7:0] none [$];
    int         seen;
    ready_mode = READY_RANDOM;
    send_burst(b, 1'b1);
    wait_beats_of(b, 20);
    seen = core_releases;
    core_reset_scan = 1'b1;
    request_resets(1'b1, 1'b0, CORE_RESET_CYCLES * core_period, 0.0, -1, ACCESS_NONE, none, 0);
    while (core_releases == seen)
      @(posedge core_clk);
    core_reset_scan = 1'b0;
    ready_mode = READY_HIGH;
  endtask

  // Requests from the sequences are held back from before the reset until the access has been
  // served, and a request that the reset cuts short gives up.
  task ring_reset_with_access(string label, longint at_edge = 0);
    logic [7:0] bytes [$];
    int         seen;
    int         first;
    int         epoch;
    add_packet(bytes, CMD_READ, 0, REG_PILOT_PERIOD, 0);
    ring_hold = 1'b1;
    seen = ring_releases;
    epoch = ring_epoch;
    request_resets(1'b0, 1'b1, 0.0, RING_RESET_CYCLES * RING_PERIOD, -1, ACCESS_READ, bytes, at_edge);
    while (ring_epoch == epoch)
      @(posedge core_clk);
    first = responses.size();
    epoch = ring_epoch;
    while (ring_releases == seen)
      @(posedge core_clk);
    ring_access_done(first, epoch, label);
  endtask

  // A write that starts at the second ring edge after the release, while the node is still in
  // reset, is under way when the reset ends. It must be passed on unchanged and not served.
  task ring_reset_under_way();
    logic [7:0] bytes [$];
    int         seen;
    add_packet(bytes, CMD_WRITE, 0, REG_PILOT_PERIOD, 40);
    ring_hold = 1'b1;
    seen = ring_releases;
    request_resets(1'b0, 1'b1, 0.0, RING_RESET_CYCLES * RING_PERIOD, -1, ACCESS_UNDER_WAY, bytes, 0);
    while (ring_releases == seen || ring_queue.size() > 0)
      @(posedge core_clk);
    ring_hold = 1'b0;
    expect_register(REG_PILOT_PERIOD, 64, "write under way at the end of a ring reset");
  endtask

  task both_resets_with_access(int access, real core_low, real ring_low, string label, longint at_edge = 0);
    logic [7:0] bytes [$];
    int         core_seen;
    int         ring_seen;
    int         first;
    int         epoch;
    add_packet(bytes, CMD_READ, 0, REG_PILOT_PERIOD, 0);
    ring_hold = 1'b1;
    core_seen = core_releases;
    ring_seen = ring_releases;
    epoch = ring_epoch;
    request_resets(1'b1, 1'b1, core_low, ring_low, access, ACCESS_READ, bytes, at_edge);
    while (ring_epoch == epoch)
      @(posedge core_clk);
    first = responses.size();
    epoch = ring_epoch;
    while (core_releases == core_seen || ring_releases == ring_seen)
      @(posedge core_clk);
    fork
      core_access_done();
      ring_access_done(first, epoch, label);
    join
  endtask

  // RECOVERY
  // After a core reset the core must ask for a copy, count the dropped access, and then deliver
  // a burst numbered from zero.
  task core_reset_recovery(int check, string label);
    wait_config_idle(label);
    check_counters({label, ", after the dropped access"});
    send_checked_burst(check, label);
    check_counters({label, ", after the first burst"});
    recoveries++;
  endtask

  // After a ring reset the core keeps its copy and its counters. The case configuration is written
  // again once the check burst has started, so that the burst shows the copy that the core kept.
  task ring_reset_recovery(int check, string label);
    longint sent;
    while (traffic_live > 0 || sample_queue.size() > 0)
      @(posedge core_clk);
    wait_output_done(4000, label);
    wait_ring(8);
    check_counters({label, ", core counters after the ring reset"});
    sent = samples_sent;
    fork
      send_checked_burst(check, label);
      begin
        while (samples_sent == sent)
          @(posedge core_clk);
        write_case_config();
      end
    join
    wait_config_idle(label);
    check_counters({label, ", after the check burst"});
    recoveries++;
  endtask

  task both_resets_recovery(int check, string label);
    write_case_config();
    wait_config_idle(label);
    while (sample_queue.size() > 0)
      @(posedge core_clk);
    check_counters({label, ", after the dropped access"});
    send_checked_burst(check, label);
    check_counters({label, ", after the first burst"});
    recoveries++;
  endtask

  // RANDOM TRAFFIC
  task traffic_bursts();
    int b;
    traffic_live++;
    while (!traffic_stop) begin
      b = reset_bursts[$urandom_range(0, reset_bursts.size() - 1)];
      wait_core($urandom_range(0, 60));
      if (traffic_stop)
        break;
      send_burst(b, 1'b1);
    end
    traffic_live--;
  endtask

  // Ring traffic reads registers and writes case values again, which starts configuration transfers
  // without changing the configuration.
  task traffic_ring();
    int addresses [$];
    int values [$];
    int n;
    traffic_live++;
    while (!traffic_stop) begin
      wait_ring($urandom_range(0, 12));
      if (traffic_stop)
        break;
      n = $urandom_range(0, write_index.size() + 2);
      if (n < write_index.size() && write_index[n] == 0)
        ring_write(write_address[n], write_value[n]);
      else begin
        addresses.delete();
        repeat ($urandom_range(1, 3))
          addresses.push_back($urandom_range(0, 1) != 0 ? REG_COUNTERS + $urandom_range(0, COUNTERS - 1)
                                                         : $urandom_range(REG_ID, REG_CONFIG_STATE));
        ring_read_many(addresses, values);
      end
    end
    traffic_live--;
  endtask

  // random traffic for a random time
  task random_start(int low, int high);
    traffic_stop = 1'b0;
    ready_mode = READY_RANDOM;
    fork
      traffic_bursts();
      traffic_ring();
    join_none
    wait_core($urandom_range(low, high));
    traffic_stop = 1'b1;
  endtask

  task drain_traffic();
    traffic_stop = 1'b1;
    while (traffic_live > 0)
      @(posedge core_clk);
    ready_mode = READY_HIGH;
  endtask

  // BURST STAGES
  task wait_samples(longint base, int count);
    while (samples_sent < base + count)
      @(posedge core_clk);
  endtask

  task wait_beats_of(int b, int count);
    longint deadline;
    deadline = core_count + 8000;
    while (!(current_burst == b && beat_position >= count)) begin
      @(posedge core_clk);
      if (core_count > deadline) begin
        fail("beats", $sformatf("burst %0d did not reach beat %0d", b, count));
        finish_run();
      end
    end
  endtask
