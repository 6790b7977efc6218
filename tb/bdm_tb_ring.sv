  // REGISTER RING
  localparam int RING_LATENCY = 2;      // a byte taken at one edge is on ring_out at the edge two later
  localparam int RING_HISTORY = 16;
  localparam int CMD_WRITE = 8'h01;
  localparam int CMD_READ = 8'h02;

  localparam int REG_ID = 8'h00;
  localparam int REG_VERSION = 8'h01;
  localparam int REG_PILOT_PERIOD = 8'h02;
  localparam int REG_PILOT_HALF = 8'h03;
  localparam int REG_PILOT_PATTERN = 8'h04;
  localparam int REG_LEN_MIN = 8'h05;
  localparam int REG_LEN_MAX = 8'h06;
  localparam int REG_OUT_SHIFT = 8'h07;
  localparam int REG_RECIP_PERIOD = 8'h10;
  localparam int REG_RECIP_PERIOD_SQ = 8'h11;
  localparam int REG_CONFIG_STATE = 8'h12;
  localparam int REG_COUNTERS = 8'h20;

  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  logic [9:0] ring_queue [$];           // valid, last byte of a request and data, for each ring cycle
  bit         ring_last_pending = 1'b0;
  bit         ring_hold = 1'b0;         // sequences queue nothing while a ring reset and its access run
  semaphore   ring_lock = new(1);
  int         ring_epoch = 0;           // counts ring resets, so that a cut request gives up
  real        ring_last_taken = 0.0;    // time of the edge that took the last byte of a request
  bit         ring_in_reset = 1'b1;
  int         ring_release = 0;
  bit         ring_await_idle = 1'b1;   // after a ring reset, bytes pass unchanged until valid is seen low

  // register model, with the values that a read must return
  int         register_value [256];
  bit         register_known [256];

  // bytes taken by the node, by ring edge
  bit         history_taken [RING_HISTORY];
  bit         history_passed [RING_HISTORY];   // forwarded unchanged, not framed
  logic [7:0] history_data [RING_HISTORY];
  int         history_position [RING_HISTORY];
  logic [23:0] response_value;
  int         responses [$];            // values of served reads in the order they left

  function automatic int slot(longint edge_number);
    return int'(edge_number % RING_HISTORY);
  endfunction

  function automatic void reset_registers();
    foreach (register_value[a]) begin
      register_value[a] = 0;
      register_known[a] = (a > 8'h12 && (a < 8'h20 || a > 8'h25));
    end
    register_value[REG_ID] = 24'h42444D;
    register_value[REG_VERSION] = 24'h000100;
    register_value[REG_PILOT_PERIOD] = 64;
    register_value[REG_PILOT_HALF] = 3;
    register_value[REG_PILOT_PATTERN] = 16'h4B3A;
    register_value[REG_LEN_MIN] = 32;
    register_value[REG_LEN_MAX] = 1024;
    register_value[REG_OUT_SHIFT] = 6;
    for (int a = REG_ID; a <= REG_OUT_SHIFT; a++)
      register_known[a] = 1'b1;
    for (int a = 8'h08; a <= 8'h0F; a++) begin
      register_value[a] = NOISE_RESET[a - 8'h08];
      register_known[a] = 1'b1;
    end
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int stored_value(int address, int value);
    case (address)
      REG_PILOT_PERIOD: return clamp(value & 12'h7FF, 32, 1024);
      REG_PILOT_HALF: return clamp(value & 3'h7, 1, 7);
      REG_PILOT_PATTERN: return value & 16'h7FFF;
      REG_LEN_MIN, REG_LEN_MAX: return clamp(value & 12'h7FF, 1, 1024);
      REG_OUT_SHIFT: return value & 4'hF;
      default: return value & 24'hFFFFFF;
    endcase
  endfunction

  function automatic longint recip_period(longint period);
    return ((longint'(1) << 28) + period) / (2 * period);
  endfunction

  function automatic longint recip_period_sq(longint period);
    return ((longint'(1) << 33) + period * period) / (2 * period * period);
  endfunction

  function automatic void apply_write(int address, int value);
    if (address < REG_PILOT_PERIOD || address > 8'h0F)
      return;
    register_value[address] = stored_value(address, value);
    register_known[address] = 1'b1;
  endfunction

  // The node's output for the byte taken at edge_number, worked out from the bytes around it.
  function automatic logic [7:0] forwarded(longint edge_number, output bit read_byte, output int address);
    int         position;
    longint     start;
    logic [7:0] command;
    logic [7:0] hop;
    bit         hop_seen;
    bit         request;
    bit         served;
    int         value;

    read_byte = 1'b0;
    address = -1;
    if (history_passed[slot(edge_number)])
      return history_data[slot(edge_number)];
    position = history_position[slot(edge_number)];
    start = edge_number - position;
    command = history_data[slot(start)];
    hop_seen = history_taken[slot(start + 1)] && history_position[slot(start + 1)] == 1;
    hop = history_data[slot(start + 1)];
    request = (command == CMD_WRITE || command == CMD_READ);
    served = request && hop_seen && hop == 0;
    if (position >= 2)
      address = history_data[slot(start + 2)];

    case (position)
      0: return served ? (command | 8'h80) : command;
      1: return (request && hop != 0) ? hop - 8'd1 : hop;
      2: return history_data[slot(edge_number)];
      default: begin
        if (!(served && command == CMD_READ))
          return history_data[slot(edge_number)];
        read_byte = 1'b1;
        value = register_value[address];
        case (position)
          3: return value[23:16];
          4: return value[15:8];
          default: return value[7:0];
        endcase
      end
    endcase
  endfunction

  // node input and output, checked at every ring edge
  always @(posedge ring_clk) begin
    longint     taken_edge;
    logic [7:0] expected;
    bit         read_byte;
    int         address;
    int         position;
    longint     start;

    if (!ring_rst_n) begin
      ring_in_reset = 1'b1;
      ring_release = 0;
    end else if (scan_mode) begin
      ring_in_reset = 1'b0;
      ring_release = 2;
    end else if (ring_release < 2) begin
      ring_in_reset = 1'b1;
      ring_release++;
    end else begin
      ring_in_reset = 1'b0;
    end

    if (ring_last_pending) begin
      ring_last_taken = $realtime;
      ring_last_pending = 1'b0;
    end

    // input
    history_taken[slot(ring_count)] = ring_in_valid && !ring_in_reset;
    history_passed[slot(ring_count)] = ring_in_valid && !ring_in_reset && ring_await_idle;
    history_data[slot(ring_count)] = ring_in_data;
    if (ring_in_reset || !ring_in_valid)
      ring_await_idle = ring_in_reset && ring_in_valid;
    position = 0;
    if (history_taken[slot(ring_count - 1)] && !history_passed[slot(ring_count - 1)]
        && history_position[slot(ring_count - 1)] < 5)
      position = history_position[slot(ring_count - 1)] + 1;
    history_position[slot(ring_count)] = position;
    if (history_taken[slot(ring_count)] && !history_passed[slot(ring_count)] && position == 5) begin
      start = ring_count - 5;
      if (history_data[slot(start)] == CMD_WRITE && history_data[slot(start + 1)] == 0)
        apply_write(history_data[slot(start + 2)], {history_data[slot(start + 3)], history_data[slot(start + 4)],
                                                   history_data[slot(ring_count)]});
    end

    // output
    if (checks_armed) begin
      taken_edge = ring_count - RING_LATENCY;
      if (ring_in_reset && ring_out_valid)
        fail("ring reset", "ring_out_valid high while the ring is in reset");
      else if (!history_taken[slot(taken_edge)]) begin
        if (ring_out_valid)
          fail("ring format", $sformatf("ring_out byte %02h with no byte taken %0d edges before",
                                        ring_out_data, RING_LATENCY));
      end else begin
        expected = forwarded(taken_edge, read_byte, address);
        position = history_position[slot(taken_edge)];
        if (!ring_out_valid)
          fail("ring format", $sformatf("byte %0d of a packet was not forwarded", position));
        else if (read_byte && !register_known[address])
          response_value[(5 - position) * 8 +: 8] = ring_out_data;
        else if (ring_out_data != expected)
          fail("ring format", $sformatf("ring_out byte %0d is %02h, expected %02h", position, ring_out_data,
                                        expected));
        else if (read_byte)
          response_value[(5 - position) * 8 +: 8] = ring_out_data;
        if (read_byte && position == 5)
          responses.push_back(int'(response_value));
      end
    end
  end

  // Asserting the ring reset clears the node at once, so nothing in flight may come out afterwards.
  always @(negedge ring_rst_n) begin
    ring_epoch++;
    ring_in_reset = 1'b1;
    ring_release = 0;
    ring_await_idle = 1'b1;
    ring_queue.delete();
    foreach (history_taken[n])
      history_taken[n] = 1'b0;
    reset_registers();
    #0.01;
    if (checks_armed && ring_out_valid)
      fail("ring reset", "ring_out_valid did not fall when ring_rst_n was asserted");
  end

  // ring input, with noise on the data lines while valid is low
  always @(negedge ring_clk) begin
    logic [9:0] entry;
    entry = 10'h000;
    if (ring_queue.size() > 0)
      entry = ring_queue.pop_front();
    ring_in_valid = entry[9];
    ring_in_data = entry[9] ? entry[7:0] : (idle_noise ? 8'($urandom) : 8'h00);
    ring_last_pending = entry[8];
  end

  function automatic void queue_ring_bytes(logic [7:0] bytes [$]);
    foreach (bytes[n])
      ring_queue.push_back({1'b1, n == bytes.size() - 1, bytes[n]});
  endfunction

  function automatic void add_packet(ref logic [7:0] bytes [$], input int command, input int hop,
                                     input int address, input int value);
    bytes.push_back(8'(command));
    bytes.push_back(8'(hop));
    bytes.push_back(8'(address));
    bytes.push_back(8'(value >> 16));
    bytes.push_back(8'(value >> 8));
    bytes.push_back(8'(value));
  endfunction
