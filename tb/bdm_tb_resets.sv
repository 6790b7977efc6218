  // RESETS
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;

  int     reset_bursts [$];             // delivered bursts of the resets case
  int     reset_turn = 0;
  int     shortest_burst = 0;
  int     traffic_live = 0;
  int     recoveries = 0;               // resets followed by their access and a delivered burst
  bit     traffic_stop = 1'b0;

  function automatic int next_reset_burst();
    int b;
    b = reset_bursts[reset_turn % reset_bursts.size()];
    reset_turn++;
    return b;
  endfunction

  function automatic void list_reset_bursts();
    reset_bursts.delete();
    foreach (burst_delivered[b])
      if (burst_delivered[b] != 0) begin
        reset_bursts.push_back(b);
        if (reset_bursts.size() == 1 || burst_samples(b) < burst_samples(shortest_burst))
          shortest_burst = b;
      end
    if (reset_bursts.size() < 2) begin
      fail("case", "the resets case needs at least two delivered bursts");
      finish_run();
    end
  endfunction

  // RESET DRIVER
  // A request names the core edge after which a reset is asserted, a quarter period later. The
  // release then also falls in the first half of a core cycle and clear of every ring edge, so the
  // accesses that follow it can be placed at known edges.
  localparam int ACCESS_NONE = 0;
  localparam int ACCESS_READ = 1;       // idle at the second ring edge, a packet from the third
  localparam int ACCESS_UNDER_WAY = 2;  // a packet from the second ring edge on

  longint     core_reset_edge = -1;
  longint     ring_reset_edge = -1;
  real        core_reset_low = 0.0;
  real        ring_reset_low = 0.0;
  int         core_access_burst = -1;   // burst whose chn_sob comes at the third core edge
  int         ring_access_mode = ACCESS_NONE;
  logic [7:0] ring_access_bytes [$];
  int         core_releases = 0;
  bit         core_reset_scan = 1'b0;   // the next core reset is taken in scan mode
  int         ring_releases = 0;

  // power-up, from just after time zero so that the falling edges reach every flop
  initial begin
    #1.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(3 * RING_PERIOD);
    checks_armed = 1'b1;
    #(9 * RING_PERIOD);
    ring_rst_n = 1'b1;
    #(7.3 * core_period);
    core_rst_n = 1'b1;
  end

  always @(posedge core_clk) begin
    if (core_count == core_reset_edge || core_count == ring_reset_edge) begin
      #(core_period / 4.0);
      if (core_count == core_reset_edge) begin
        scan_mode = core_reset_scan;
        core_rst_n = 1'b0;
        sample_queue.delete();
        idle_inputs();
        fork
          begin
            #(core_reset_low);
            core_rst_n = 1'b1;
            if (core_access_burst >= 0) begin
              queue_slot(1'b1, TAG_JUNK, {8'h00, 4'b0001, 16'($urandom), 16'($urandom)});
              queue_slot(1'b1, TAG_JUNK, {8'h00, 4'b0010, 16'($urandom), 16'($urandom)});
              queue_samples(burst_first[core_access_burst], burst_last[core_access_burst]);
            end

            // scan mode ends once the synchronisers have let go as well
            if (scan_mode) begin
              repeat (3) @(posedge core_clk);
              scan_mode = 1'b0;
            end
            core_releases++;
          end
        join_none
      end
      if (core_count == ring_reset_edge) begin
        ring_rst_n = 1'b0;
        fork
          begin
            #(ring_reset_low);
            ring_rst_n = 1'b1;
            ring_queue.delete();

            // a byte at the first edge while the node is still in reset
            if (ring_access_mode == ACCESS_READ && ring_clk)
              ring_queue.push_back({2'b10, 8'(CMD_WRITE)});
            if (ring_access_mode == ACCESS_READ || (ring_access_mode == ACCESS_UNDER_WAY && ring_clk))
              ring_queue.push_back(10'h000);
            if (ring_access_mode != ACCESS_NONE) begin
              queue_ring_bytes(ring_access_bytes);
              ring_queue.push_back(10'h000);
            end
            ring_releases++;
          end
        join_none
      end
    end
  end
