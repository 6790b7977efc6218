// Microprogrammed forward Kalman filter with its measurement queue.
module bdm_kalman
  import bdm_pkg::*;
#(
  parameter int KAL_MULTS = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  output logic                      clk_en,

  input  cfg_t [3:0]                ctx,
  input  logic [3:0]                tag_side,

  input  logic                      meas_push,
  input  meas_t                     meas,
  output logic                      meas_full,

  output logic [KAL_MULTS-1:0]      mul_req,
  input  logic [KAL_MULTS-1:0]      mul_gnt,
  output logic [KAL_MULTS*24-1:0]   mul_a,
  output logic [KAL_MULTS*24-1:0]   mul_b,
  output logic [KAL_MULTS*6-1:0]    mul_id,
  input  logic [KAL_MULTS-1:0]      res_valid,
  input  logic [KAL_MULTS*48-1:0]   res,
  input  logic [KAL_MULTS*6-1:0]    res_id,

  output logic                      rcp_start,
  output logic [23:0]               rcp_x,
  input  logic                      rcp_done,
  input  logic [23:0]               rcp_r,
  input  logic [4:0]                rcp_b,

  output logic                      ss_req,
  input  logic                      ss_gnt,
  output logic                      ss_side,
  output logic [8:0]                ss_addr,
  output logic [63:0]               ss_wdata,

  output logic                      done,
  output logic [1:0]                done_tag
);

  localparam int WINDOW = 4;
  localparam int GENERAL = 56;
  localparam int STORE_DEPTH = 4;

  localparam logic [3:0] OP_MUL   = 4'd0;
  localparam logic [3:0] OP_ADD   = 4'd1;
  localparam logic [3:0] OP_SUB   = 4'd2;
  localparam logic [3:0] OP_ADDW  = 4'd3;
  localparam logic [3:0] OP_SUBW  = 4'd4;
  localparam logic [3:0] OP_SHR   = 4'd5;
  localparam logic [3:0] OP_SHL   = 4'd6;
  localparam logic [3:0] OP_RCP   = 4'd7;
  localparam logic [3:0] OP_LDC   = 4'd8;
  localparam logic [3:0] OP_LDM   = 4'd9;
  localparam logic [3:0] OP_STS   = 4'd10;
  localparam logic [3:0] OP_JNV   = 4'd11;
  localparam logic [3:0] OP_JMP   = 4'd12;
  localparam logic [3:0] OP_JLAST = 4'd13;

  // STORE BUFFER STATE
  logic        store_side  [STORE_DEPTH];
  logic [8:0]  store_addr  [STORE_DEPTH];
  logic [23:0] store_low   [STORE_DEPTH];
  logic [23:0] store_high  [STORE_DEPTH];
  logic [1:0]  store_head;
  logic [1:0]  store_tail;
  logic [2:0]  store_count;
  logic        store_push;
  logic        store_pop;

  // MEASUREMENT QUEUE
  meas_t      queue [8];
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [3:0] queue_count;
  logic       queue_pop;
  meas_t      head_entry;
  logic       following_last;
  logic [1:0] following_tag;

  assign head_entry = queue[queue_head];
  assign following_last = queue[queue_head + 3'd1].last;
  assign following_tag = queue[queue_head + 3'd1].tag;
  assign meas_full = queue_count[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        queue[i] <= '0;
      end
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (meas_push) begin
        queue[queue_tail] <= meas;
        queue_tail <= queue_tail + 3'd1;
      end

      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end

      queue_count <= queue_count + 4'(meas_push) - 4'(queue_pop);
    end
  end

  // RUN STATE
  logic        running;
  logic        refill;
  logic [7:0]  pc;
  logic        tail_open;                // JLAST passed before the next entry came
  logic [7:0]  tail_target;
  logic        run_valid;                // measurement of the running block
  logic [1:0]  run_tag;
  logic [4:0]  run_block;
  logic        run_side;
  logic        done_pulse;
  logic [1:0]  done_pulse_tag;

  logic        following_known;
  logic        following_is_end;
  logic        tail_abort;
  logic        tail_commit;

  // JLAST never waits. A block whose next entry is not queued yet goes on to
  // its tail, and the tail is dropped as soon as the next entry shows up as
  // this burst's end, because it only writes words 6 to 12 of the last block
  // and registers that the next FIRST reloads.
  assign following_known = queue_count >= 4'd2;
  assign following_is_end = following_last && (following_tag == head_entry.tag);
  assign tail_abort = running && tail_open && following_known && following_is_end;
  assign tail_commit = running && tail_open && following_known && !following_is_end;

  // MICROPROGRAM WINDOW
  logic [7:0]         rom_address;
  logic [127:0]       rom_words;
  logic [7:0]         first_address;
  logic [7:0]         next_address;
  logic [31:0]        window [WINDOW];

  assign rom_address = refill ? pc : pc + 8'd4;

  bdm_kalman_rom u_rom (
    .address       (rom_address),
    .words         (rom_words),
    .first_address (first_address),
    .next_address  (next_address)
  );

  // DECODE
  logic [3:0] word_op     [WINDOW];
  logic [5:0] word_d      [WINDOW];
  logic [5:0] word_a      [WINDOW];
  logic [5:0] word_b      [WINDOW];
  logic [5:0] word_sh     [WINDOW];
  logic [2:0] word_e      [WINDOW];
  logic [7:0] word_target [WINDOW];
  logic [WINDOW-1:0] is_mul;
  logic [WINDOW-1:0] is_alu;
  logic [WINDOW-1:0] is_rcp;
  logic [WINDOW-1:0] is_sts;
  logic [WINDOW-1:0] is_control;
  logic [WINDOW-1:0] reads_a;
  logic [WINDOW-1:0] reads_b;
  logic [WINDOW-1:0] writes_d;
  logic [WINDOW-1:0] reads_e;

  for (genvar j = 0; j < WINDOW; j++) begin : g_decode
    assign word_op[j] = window[j][31:28];
    assign word_d[j] = window[j][27:22];
    assign word_a[j] = window[j][21:16];
    assign word_b[j] = window[j][15:10];
    assign word_sh[j] = window[j][8:3];
    assign word_e[j] = window[j][2:0];
    assign word_target[j] = window[j][7:0];

    assign is_mul[j] = word_op[j] == OP_MUL;
    assign is_alu[j] = (word_op[j] >= OP_ADD && word_op[j] <= OP_SHL) || word_op[j] == OP_LDC || word_op[j] == OP_LDM;
    assign is_rcp[j] = word_op[j] == OP_RCP;
    assign is_sts[j] = word_op[j] == OP_STS;
    assign is_control[j] = word_op[j] >= OP_JNV;
    assign reads_a[j] = word_op[j] <= OP_RCP || is_sts[j];
    assign reads_b[j] = word_op[j] <= OP_SUBW || is_sts[j];
    assign writes_d[j] = is_mul[j] || is_alu[j] || is_rcp[j];
    assign reads_e[j] = is_mul[j] && word_e[j] != 3'd0;
  end

  // READ STAGE REGISTERS
  logic        read_alu_valid;
  logic [3:0]  read_alu_op;
  logic [5:0]  read_alu_d;
  logic [5:0]  read_alu_a;
  logic [5:0]  read_alu_b;
  logic [5:0]  read_alu_sh;

  logic [KAL_MULTS-1:0] read_mul_valid;
  logic [5:0]  read_mul_d  [KAL_MULTS];
  logic [5:0]  read_mul_a  [KAL_MULTS];
  logic [5:0]  read_mul_b  [KAL_MULTS];
  logic [5:0]  read_mul_sh [KAL_MULTS];
  logic [2:0]  read_mul_e  [KAL_MULTS];

  logic        read_other_valid;
  logic        read_other_rcp;
  logic [3:0]  read_other_word;
  logic [5:0]  read_other_a;
  logic [5:0]  read_other_b;

  localparam int PORTS = 4 + 2 * KAL_MULTS;

  logic                 port_alu     [PORTS];
  logic [KAL_MULTS-1:0] port_product [PORTS];
  logic [KAL_MULTS-1:0] port_late    [PORTS];

  // PRODUCTS IN FLIGHT
  logic [KAL_MULTS-1:0] product_valid [3];
  logic [5:0]           product_d     [3][KAL_MULTS];

  // BYPASS CHOICE
  // An operand that the adder or a product delivers in the read cycle is
  // known one cycle ahead, so the read stage takes its bypass selects from
  // flops. A product is live in the cycle it arrives and late in the next,
  // before the register file has it. A late product loses to an adder result
  // written in the same cycle, which is the younger of the two.
  logic [WINDOW-1:0]    early_alu_a;
  logic [WINDOW-1:0]    early_alu_b;
  logic [KAL_MULTS-1:0] early_product_a [WINDOW];
  logic [KAL_MULTS-1:0] early_product_b [WINDOW];
  logic [KAL_MULTS-1:0] early_late_a [WINDOW];
  logic [KAL_MULTS-1:0] early_late_b [WINDOW];

  always_comb begin
    for (int j = 0; j < WINDOW; j++) begin
      early_alu_a[j] = read_alu_valid && read_alu_d == word_a[j];
      early_alu_b[j] = read_alu_valid && read_alu_d == word_b[j];
      for (int s = 0; s < KAL_MULTS; s++) begin
        early_product_a[j][s] = product_valid[1][s] && product_d[1][s] == word_a[j];
        early_product_b[j][s] = product_valid[1][s] && product_d[1][s] == word_b[j];
        early_late_a[j][s] = product_valid[2][s] && product_d[2][s] == word_a[j] && !early_alu_a[j];
        early_late_b[j][s] = product_valid[2][s] && product_d[2][s] == word_b[j] && !early_alu_b[j];
      end
    end
  end

  // SCOREBOARD
  // Products and reciprocals mark their destination busy from issue until a
  // consumer issued in the next cycle would find the value on the bypass or in
  // the register file. Adder results need no mark: the following cycle's
  // operand read already takes them from the bypass.
  logic [GENERAL-1:0] busy;
  logic [7:0]         exponent_busy;
  logic [63:0]        busy_now;
  logic [7:0]         exponent_busy_now;
  logic               rcp_pending;
  logic [5:0]         rcp_dest;
  logic [2:0]         rcp_exponent;
  logic               rcp_free;

  // The reciprocal takes exactly 13 cycles from its start, so a local
  // countdown clears its marks at the end of the cycle before rcp_done and the
  // issue logic reads the scoreboard straight from flops.
  logic [3:0] rcp_countdown;
  logic       rcp_finishing;

  assign busy_now = {8'd0, busy};
  assign exponent_busy_now = exponent_busy;

  assign rcp_free = !rcp_pending;

  // ISSUE
  logic [KAL_MULTS-1:0] slot_free;
  logic [1:0]           slot_rank [KAL_MULTS];
  logic                 store_room;

  logic [WINDOW-1:0]    go;
  logic [2:0]           consumed;
  logic                 jump_taken;
  logic [7:0]           jump_target;
  logic                 end_reached;
  logic                 tail_opened;
  logic [7:0]           tail_opened_target;
  logic                 alu_pick_valid;
  logic [1:0]           alu_pick;
  logic                 other_pick_valid;
  logic [1:0]           other_pick;
  logic [WINDOW-1:0]    mul_pick_valid;
  logic [1:0]           mul_pick [WINDOW];
  logic                 issue_enable;

  assign issue_enable = running && !refill && !tail_abort;
  assign slot_free = mul_gnt;
  assign store_room = 3'(store_count) + 3'(store_push) < 3'(STORE_DEPTH);

  always_comb begin
    for (int s = 0; s < KAL_MULTS; s++) begin
      slot_rank[s] = '0;
      for (int t = 0; t < s; t++) begin
        slot_rank[s] = slot_rank[s] + 2'(slot_free[t]);
      end
    end
  end

  always_comb begin
    logic       stop;
    logic       alu_used;
    logic       other_used;
    logic [1:0] mul_used;
    logic [1:0] mul_room;
    logic       ready;
    logic       taken;

    go = '0;
    consumed = '0;
    jump_taken = 1'b0;
    jump_target = '0;
    end_reached = 1'b0;
    tail_opened = 1'b0;
    tail_opened_target = '0;
    alu_pick_valid = 1'b0;
    alu_pick = '0;
    other_pick_valid = 1'b0;
    other_pick = '0;
    mul_pick_valid = '0;
    for (int j = 0; j < WINDOW; j++) begin
      mul_pick[j] = '0;
    end

    mul_room = '0;
    for (int s = 0; s < KAL_MULTS; s++) begin
      mul_room = mul_room + 2'(slot_free[s]);
    end

    stop = !issue_enable;
    alu_used = 1'b0;
    other_used = 1'b0;
    mul_used = '0;

    for (int j = 0; j < WINDOW; j++) begin
      taken = 1'b0;

      // operands, destination and exponent against the scoreboard
      ready = !(reads_a[j] && busy_now[word_a[j]]);
      ready = ready && !(reads_b[j] && busy_now[word_b[j]]);
      ready = ready && !(writes_d[j] && busy_now[word_d[j]]);
      ready = ready && !(reads_e[j] && exponent_busy_now[word_e[j]]);

      // nothing in one cycle reads or rewrites a result of the same cycle
      for (int k = 0; k < j; k++) begin
        if (writes_d[k] && reads_a[j] && word_a[j] == word_d[k]) begin
          ready = 1'b0;
        end
        if (writes_d[k] && reads_b[j] && word_b[j] == word_d[k]) begin
          ready = 1'b0;
        end
        if (writes_d[k] && writes_d[j] && word_d[j] == word_d[k]) begin
          ready = 1'b0;
        end
        if (is_rcp[k] && reads_e[j] && word_e[j] == word_e[k]) begin
          ready = 1'b0;
        end
      end

      // units
      if (is_alu[j] && alu_used) begin
        ready = 1'b0;
      end
      if ((is_rcp[j] || is_sts[j]) && other_used) begin
        ready = 1'b0;
      end
      if (is_rcp[j] && !rcp_free) begin
        ready = 1'b0;
      end
      if (is_sts[j] && !store_room) begin
        ready = 1'b0;
      end
      if (is_mul[j] && mul_used == mul_room) begin
        ready = 1'b0;
      end

      if (!stop && (ready || is_control[j])) begin
        go[j] = 1'b1;
        consumed = 3'(j + 1);

        if (is_alu[j]) begin
          alu_used = 1'b1;
          alu_pick_valid = 1'b1;
          alu_pick = 2'(j);
        end
        if (is_rcp[j] || is_sts[j]) begin
          other_used = 1'b1;
          other_pick_valid = 1'b1;
          other_pick = 2'(j);
        end
        if (is_mul[j]) begin
          mul_pick_valid[mul_used] = 1'b1;
          mul_pick[mul_used] = 2'(j);
          mul_used = mul_used + 2'd1;
        end

        // jumps resolve here and never reach the datapath
        if (is_control[j]) begin
          case (word_op[j])
            OP_JNV: taken = !run_valid;
            OP_JMP: taken = 1'b1;
            OP_JLAST: begin
              taken = following_known && following_is_end;
              if (!following_known) begin
                tail_opened = 1'b1;
                tail_opened_target = word_target[j];
              end
            end
            default: end_reached = 1'b1;
          endcase
          if (taken) begin
            jump_taken = 1'b1;
            jump_target = word_target[j];
          end
          if (taken || end_reached) begin
            stop = 1'b1;
          end
        end
      end else begin
        stop = 1'b1;
      end
    end
  end

  // RUN CONTROL
  logic [31:0] window_ahead [2*WINDOW];
  logic [31:0] window_next  [WINDOW];

  always_comb begin
    for (int j = 0; j < WINDOW; j++) begin
      window_ahead[j] = window[j];
      window_ahead[WINDOW + j] = rom_words[j*32 +: 32];
    end
    for (int j = 0; j < WINDOW; j++) begin
      window_next[j] = window_ahead[j];
      for (int n = 1; n <= WINDOW; n++) begin
        if (32'(consumed) == n) begin
          window_next[j] = window_ahead[j + n];
        end
      end
    end
  end

  logic start_run;
  logic end_entry_ready;

  assign start_run = !running && queue_count != '0 && !head_entry.last;
  assign end_entry_ready = !running && queue_count != '0 && head_entry.last;
  assign queue_pop = end_reached || (end_entry_ready && (!head_entry.ok || (store_count == '0 && !store_push)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      refill <= 1'b0;
      pc <= '0;
      tail_open <= 1'b0;
      tail_target <= '0;
      run_valid <= 1'b0;
      run_tag <= '0;
      run_block <= '0;
      run_side <= 1'b0;
      done_pulse <= 1'b0;
      done_pulse_tag <= '0;
      for (int j = 0; j < WINDOW; j++) begin
        window[j] <= '0;
      end
    end else begin
      done_pulse <= end_entry_ready && head_entry.ok && queue_pop;
      if (end_entry_ready) begin
        done_pulse_tag <= head_entry.tag;
      end

      if (start_run) begin
        running <= 1'b1;
        refill <= 1'b1;
        pc <= head_entry.block == '0 ? first_address : next_address;
        run_valid <= head_entry.valid;
        run_tag <= head_entry.tag;
        run_block <= head_entry.block;
        run_side <= tag_side[head_entry.tag];
      end else if (refill) begin
        refill <= 1'b0;
        for (int j = 0; j < WINDOW; j++) begin
          window[j] <= rom_words[j*32 +: 32];
        end
      end else if (tail_abort) begin
        refill <= 1'b1;
        pc <= tail_target;
      end else if (end_reached) begin
        running <= 1'b0;
      end else if (jump_taken) begin
        refill <= 1'b1;
        pc <= jump_target;
      end else if (running) begin
        pc <= pc + 8'(consumed);
        for (int j = 0; j < WINDOW; j++) begin
          window[j] <= window_next[j];
        end
      end

      if (tail_abort || tail_commit || end_reached) begin
        tail_open <= 1'b0;
      end else if (tail_opened) begin
        tail_open <= 1'b1;
        tail_target <= tail_opened_target;
      end
    end
  end

  assign done = done_pulse;
  assign done_tag = done_pulse_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_alu_valid <= 1'b0;
      read_alu_op <= '0;
      read_alu_d <= '0;
      read_alu_a <= '0;
      read_alu_b <= '0;
      read_alu_sh <= '0;
      read_mul_valid <= '0;
      for (int s = 0; s < KAL_MULTS; s++) begin
        read_mul_d[s] <= '0;
        read_mul_a[s] <= '0;
        read_mul_b[s] <= '0;
        read_mul_sh[s] <= '0;
        read_mul_e[s] <= '0;
      end
      for (int p = 0; p < PORTS; p++) begin
        port_alu[p] <= 1'b0;
        port_product[p] <= '0;
        port_late[p] <= '0;
      end
      read_other_valid <= 1'b0;
      read_other_rcp <= 1'b0;
      read_other_word <= '0;
      read_other_a <= '0;
      read_other_b <= '0;
    end else begin
      read_alu_valid <= alu_pick_valid;
      if (alu_pick_valid) begin
        read_alu_op <= word_op[alu_pick];
        read_alu_d <= word_d[alu_pick];
        read_alu_a <= word_a[alu_pick];
        read_alu_b <= word_b[alu_pick];
        read_alu_sh <= word_sh[alu_pick];
        port_alu[0] <= early_alu_a[alu_pick];
        port_alu[1] <= early_alu_b[alu_pick];
        port_product[0] <= early_product_a[alu_pick];
        port_late[0] <= early_late_a[alu_pick];
        port_product[1] <= early_product_b[alu_pick];
        port_late[1] <= early_late_b[alu_pick];
      end

      for (int s = 0; s < KAL_MULTS; s++) begin
        read_mul_valid[s] <= slot_free[s] && mul_pick_valid[slot_rank[s]];
        if (slot_free[s] && mul_pick_valid[slot_rank[s]]) begin
          read_mul_d[s] <= word_d[mul_pick[slot_rank[s]]];
          read_mul_a[s] <= word_a[mul_pick[slot_rank[s]]];
          read_mul_b[s] <= word_b[mul_pick[slot_rank[s]]];
          read_mul_sh[s] <= word_sh[mul_pick[slot_rank[s]]];
          read_mul_e[s] <= word_e[mul_pick[slot_rank[s]]];
          port_alu[4 + 2*s] <= early_alu_a[mul_pick[slot_rank[s]]];
          port_alu[5 + 2*s] <= early_alu_b[mul_pick[slot_rank[s]]];
          port_product[4 + 2*s] <= early_product_a[mul_pick[slot_rank[s]]];
          port_product[5 + 2*s] <= early_product_b[mul_pick[slot_rank[s]]];
          port_late[4 + 2*s] <= early_late_a[mul_pick[slot_rank[s]]];
          port_late[5 + 2*s] <= early_late_b[mul_pick[slot_rank[s]]];
        end
      end

      read_other_valid <= other_pick_valid;
      if (other_pick_valid) begin
        read_other_rcp <= is_rcp[other_pick];
        read_other_word <= word_d[other_pick][3:0];
        read_other_a <= word_a[other_pick];
        read_other_b <= word_b[other_pick];
        port_alu[2] <= early_alu_a[other_pick];
        port_alu[3] <= early_alu_b[other_pick];
        port_product[2] <= early_product_a[other_pick];
        port_late[2] <= early_late_a[other_pick];
        port_product[3] <= early_product_b[other_pick];
        port_late[3] <= early_late_b[other_pick];
      end
    end
  end

  // SCOREBOARD AND RECIPROCAL TRACKING

  logic [GENERAL-1:0] busy_next;
  logic [7:0]         exponent_busy_next;

  always_comb begin
    busy_next = busy;
    exponent_busy_next = exponent_busy;

    for (int s = 0; s < KAL_MULTS; s++) begin
      if (product_valid[0][s]) begin
        busy_next[product_d[0][s]] = 1'b0;
      end
    end
    if (rcp_countdown == 4'd1) begin
      busy_next[rcp_dest] = 1'b0;
      exponent_busy_next[rcp_exponent] = 1'b0;
    end

    for (int j = 0; j < WINDOW; j++) begin
      if (go[j] && (is_mul[j] || is_rcp[j])) begin
        busy_next[word_d[j]] = 1'b1;
      end
      if (go[j] && is_rcp[j]) begin
        exponent_busy_next[word_e[j]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      exponent_busy <= '0;
      rcp_pending <= 1'b0;
      rcp_dest <= '0;
      rcp_exponent <= '0;
    end else begin
      busy <= busy_next;
      exponent_busy <= exponent_busy_next;

      if (other_pick_valid && is_rcp[other_pick]) begin
        rcp_pending <= 1'b1;
        rcp_dest <= word_d[other_pick];
        rcp_exponent <= word_e[other_pick];
      end else if (rcp_countdown == 4'd1) begin
        rcp_pending <= 1'b0;
      end
    end
  end

  // REGISTER FILE
  function automatic logic [23:0] saturate24(input logic signed [48:0] value);
    if (value > 49'sd8388607) begin
      return 24'h7FFFFF;
    end else if (value < -49'sd8388608) begin
      return 24'h800000;
    end else begin
      return value[23:0];
    end
  endfunction

  logic [23:0] registers [GENERAL];
  logic [4:0]  exponents [8];

  function automatic logic [23:0] constant_of(input logic [2:0] number);
    case (number)
      3'd0: constant_of = 24'h000000;   // ZERO
      3'd1: constant_of = 24'h001000;   // ONE12
      3'd2: constant_of = 24'h010000;   // ONE16
      3'd3: constant_of = 24'h040000;   // ONE18
      3'd4: constant_of = 24'hFC0000;   // NEG18
      3'd5: constant_of = 24'h002000;   // HALF14
      3'd6: constant_of = 24'hFFC000;   // NEG14
      default: constant_of = 24'h000001; // UNIT
    endcase
  endfunction

  // OPERAND READS
  // Ports 0 and 1 feed the adder, 2 and 3 the reciprocal and the stores, and
  // 4 + 2s and 5 + 2s multiplier slot s. A result written in this cycle comes
  // from its bypass, since the register file holds it only from the next.
  logic        alu_write;
  logic [5:0]  alu_write_d;
  logic [23:0] alu_result;
  logic [23:0] product_live    [KAL_MULTS];   // rounded in the cycle it arrives
  logic [KAL_MULTS-1:0] product_write;
  logic [5:0]  product_write_d [KAL_MULTS];
  logic [23:0] product_result  [KAL_MULTS];   // rounded, a cycle later
  logic [5:0]  port_number [PORTS];
  logic [23:0] port_value  [PORTS];

  always_comb begin
    port_number[0] = read_alu_a;
    port_number[1] = read_alu_b;
    port_number[2] = read_other_a;
    port_number[3] = read_other_b;
    for (int s = 0; s < KAL_MULTS; s++) begin
      port_number[4 + 2*s] = read_mul_a[s];
      port_number[5 + 2*s] = read_mul_b[s];
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      if (port_alu[p] || port_product[p] != '0 || port_late[p] != '0) begin
        port_value[p] = port_alu[p] ? alu_result : '0;
        for (int s = 0; s < KAL_MULTS; s++) begin
          port_value[p] = port_value[p] | (port_product[p][s] ? product_live[s] : '0);
          port_value[p] = port_value[p] | (port_late[p][s] ? product_result[s] : '0);
        end
      end else if (port_number[p] >= 6'(GENERAL)) begin
        port_value[p] = constant_of(port_number[p][2:0]);
      end else begin
        port_value[p] = registers[port_number[p]];
      end
    end
  end

  // MULTIPLIER ISSUE
  logic [6:0] product_shift [KAL_MULTS];

  for (genvar s = 0; s < KAL_MULTS; s++) begin : g_mul_issue
    assign mul_req[s] = read_mul_valid[s];
    assign mul_a[s*24 +: 24] = port_value[4 + 2*s];
    assign mul_b[s*24 +: 24] = port_value[5 + 2*s];
    assign mul_id[s*6 +: 6] = read_mul_d[s];
    assign product_shift[s] = 7'(read_mul_sh[s]) + 7'(exponents[read_mul_e[s]]);
  end

  // PRODUCT RETURN
  // A product comes back three cycles after its operands leave, so its
  // destination and rounding shift follow it down a matching delay line.
  logic [5:0] product_shift_q [3][KAL_MULTS];   // sh + E[e], at most 63

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        product_valid[stage] <= '0;
        for (int s = 0; s < KAL_MULTS; s++) begin
          product_d[stage][s] <= '0;
          product_shift_q[stage][s] <= '0;
        end
      end
    end else begin
      product_valid[0] <= read_mul_valid;
      product_valid[1] <= product_valid[0];
      product_valid[2] <= product_valid[1];
      for (int s = 0; s < KAL_MULTS; s++) begin
        if (read_mul_valid[s]) begin
          product_d[0][s] <= read_mul_d[s];
          product_shift_q[0][s] <= product_shift[s] > 7'd63 ? 6'd63 : 6'(product_shift[s]);
        end
        for (int stage = 1; stage < 3; stage++) begin
          if (product_valid[stage-1][s]) begin
            product_d[stage][s] <= product_d[stage-1][s];
            product_shift_q[stage][s] <= product_shift_q[stage-1][s];
          end
        end
      end
    end
  end

  // PRODUCT ROUNDING
  // round(p, s) is (t + 1) >> 1 with t = 2p >>> s, so a shift of zero needs no
  // case of its own. Only t[24:0] is formed, and the bits of 2p above s + 24
  // decide saturation beside the shifter, which keeps this path short enough
  // to feed the bypass in the cycle the product arrives.
  for (genvar s = 0; s < KAL_MULTS; s++) begin : g_product
    logic [48:0] doubled;
    logic [5:0]  amount;
    logic [31:0] coarse;                   // doubled >>> 8 amount[5:3], low 32 bits
    logic [24:0] kept;                     // t[24:0]
    logic [48:0] above;                    // bits of doubled at s + 25 and up
    logic        high_zero;
    logic        high_ones;
    logic        low_ones;
    logic        positive;
    logic        too_high;
    logic        too_low;
    logic [23:0] rounded;

    assign doubled = {res[s*48 +: 48], 1'b0};
    assign amount = product_shift_q[2][s];

    always_comb begin
      coarse = '0;
      for (int step = 0; step < 8; step++) begin
        if (amount[5:3] == 3'(step)) begin
          for (int i = 0; i < 32; i++) begin
            coarse[i] = 8 * step + i <= 48 ? doubled[8 * step + i] : doubled[48];
          end
        end
      end

      kept = '0;
      for (int step = 0; step < 8; step++) begin
        if (amount[2:0] == 3'(step)) begin
          kept = coarse[step +: 25];
        end
      end

      for (int i = 0; i < 49; i++) begin
        above[i] = 32'(i) >= 32'(amount) + 25;
      end
    end

    assign high_zero = (doubled & above) == '0;
    assign high_ones = (doubled | ~above) == '1;
    assign low_ones = &kept[23:0];
    assign positive = !doubled[48];
    assign too_high = positive && (!high_zero || kept[24] || low_ones);
    assign too_low = !positive && (!high_ones || (!kept[24] && !low_ones));
    assign rounded = kept[24:1] + 24'(kept[0]);

    assign product_live[s] = too_high ? 24'h7FFFFF : (too_low ? 24'h800000 : rounded);
  end

  // PRODUCT WRITE
  // Rounded products reach the register file a cycle after they arrive, and
  // the late bypass covers that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_write <= '0;
      for (int s = 0; s < KAL_MULTS; s++) begin
        product_write_d[s] <= '0;
        product_result[s] <= '0;
      end
    end else begin
      product_write <= product_valid[2];
      for (int s = 0; s < KAL_MULTS; s++) begin
        if (product_valid[2][s]) begin
          product_write_d[s] <= product_d[2][s];
          product_result[s] <= product_live[s];
        end
      end
    end
  end

  // LOADS
  // LDC and LDM read the context and the queue head in the read cycle. The
  // head stays in place until the cycle after END, and the ROM generator
  // keeps every LDM out of the three words before an END, so an LDM is never
  // read after its entry has left.
  logic [23:0] load_value;

  always_comb begin
    load_value = '0;
    if (read_alu_op == OP_LDM) begin
      case (read_alu_a[1:0])
        2'd0: load_value = head_entry.phase;
        2'd1: load_value = head_entry.ted;
        default: load_value = head_entry.power;
      endcase
    end else begin
      case (read_alu_a[2:0])
        3'd0: load_value = ctx[run_tag].ted_gain;
        3'd1: load_value = ctx[run_tag].p0_theta;
        3'd2: load_value = ctx[run_tag].p0_omega;
        3'd3: load_value = ctx[run_tag].p0_alpha;
        3'd4: load_value = ctx[run_tag].q_alpha;
        3'd5: load_value = ctx[run_tag].p0_tau;
        3'd6: load_value = ctx[run_tag].p0_delta;
        default: load_value = ctx[run_tag].q_delta;
      endcase
    end
  end

  // ADDER STAGE
  // Shift amounts are clamped and the SHL overflow mask is formed in the read
  // cycle, so the adder cycle holds only the shifters themselves.
  logic        execute_valid;
  logic [3:0]  execute_op;
  logic [5:0]  execute_d;
  logic [4:0]  execute_shift;              // clamped to 25 for SHR and 24 for SHL
  logic [23:0] execute_lost;               // SHL: bits of a that leave the top
  logic [23:0] execute_a;
  logic [23:0] execute_b;
  logic [4:0]  shift_clamped;
  logic [23:0] lost_mask;

  always_comb begin
    if (read_alu_op == OP_SHL) begin
      shift_clamped = read_alu_sh > 6'd24 ? 5'd24 : 5'(read_alu_sh);
    end else begin
      shift_clamped = read_alu_sh > 6'd25 ? 5'd25 : 5'(read_alu_sh);
    end
    for (int i = 0; i < 24; i++) begin
      lost_mask[i] = 32'(i) + 32'(shift_clamped) >= 23;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      execute_valid <= 1'b0;
      execute_op <= '0;
      execute_d <= '0;
      execute_shift <= '0;
      execute_lost <= '0;
      execute_a <= '0;
      execute_b <= '0;
    end else begin
      execute_valid <= read_alu_valid;
      if (read_alu_valid) begin
        execute_op <= read_alu_op;
        execute_d <= read_alu_d;
        execute_shift <= shift_clamped;
        execute_lost <= lost_mask;
        execute_a <= (read_alu_op == OP_LDC || read_alu_op == OP_LDM) ? load_value : port_value[0];
        execute_b <= port_value[1];
      end
    end
  end

  // SHR rounds like a product, (t + 1) >> 1 with t = 2a >>> sh, and never
  // overflows. SHL saturates when a bit that leaves the top, or the new top
  // bit, differs from the sign, and at 24 places whenever a is not zero.
  logic [24:0] right_kept;
  logic [23:0] right_rounded;
  logic [23:0] left_kept;
  logic        left_overflow;

  always_comb begin
    right_kept = 25'(signed'({execute_a, 1'b0}) >>> execute_shift);
    left_kept = execute_a << execute_shift;
  end

  assign right_rounded = right_kept[24:1] + 24'(right_kept[0]);
  assign left_overflow = execute_shift == 5'd24 ? execute_a != '0 : ((execute_a ^ {24{execute_a[23]}}) & execute_lost) != '0;

  always_comb begin
    logic signed [24:0] sum;
    logic signed [24:0] difference;

    sum = 25'(signed'(execute_a)) + 25'(signed'(execute_b));
    difference = 25'(signed'(execute_a)) - 25'(signed'(execute_b));

    case (execute_op)
      OP_ADD: alu_result = saturate24(49'(sum));
      OP_SUB: alu_result = saturate24(49'(difference));
      OP_ADDW: alu_result = sum[23:0];
      OP_SUBW: alu_result = difference[23:0];
      OP_SHR: alu_result = right_rounded;
      OP_SHL: alu_result = left_overflow ? (execute_a[23] ? 24'h800000 : 24'h7FFFFF) : left_kept;
      default: alu_result = execute_a;
    endcase
  end

  assign alu_write = execute_valid;
  assign alu_write_d = execute_d;

  // REGISTER WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < GENERAL; i++) begin
        registers[i] <= '0;
      end
      for (int i = 0; i < 8; i++) begin
        exponents[i] <= '0;
      end
    end else begin
      // An adder result written with a product's delayed write is the younger.
      for (int s = 0; s < KAL_MULTS; s++) begin
        if (product_write[s]) begin
          registers[product_write_d[s]] <= product_result[s];
        end
      end
      if (alu_write) begin
        registers[alu_write_d] <= alu_result;
      end
      if (rcp_done) begin
        registers[rcp_dest] <= rcp_r;
        if (rcp_exponent != '0) begin
          exponents[rcp_exponent] <= rcp_b;
        end
      end
    end
  end

  // RECIPROCAL
  logic        rcp_start_q;
  logic [23:0] rcp_x_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rcp_start_q <= 1'b0;
      rcp_x_q <= '0;
      rcp_countdown <= '0;
      rcp_finishing <= 1'b0;
    end else begin
      rcp_finishing <= rcp_countdown == 4'd1;
      if (rcp_start_q) begin
        rcp_countdown <= 4'd12;
      end else if (rcp_countdown != '0) begin
        rcp_countdown <= rcp_countdown - 4'd1;
      end
      rcp_start_q <= read_other_valid && read_other_rcp;
      if (read_other_valid && read_other_rcp) begin
        rcp_x_q <= port_value[2];
      end
    end
  end

  assign rcp_start = rcp_start_q;
  assign rcp_x = rcp_x_q;

  // STATE-STORE WRITES
  assign store_push = read_other_valid && !read_other_rcp;
  assign store_pop = ss_req && ss_gnt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < STORE_DEPTH; i++) begin
        store_side[i] <= 1'b0;
        store_addr[i] <= '0;
        store_low[i] <= '0;
        store_high[i] <= '0;
      end
      store_head <= '0;
      store_tail <= '0;
      store_count <= '0;
    end else begin
      if (store_push) begin
        store_side[store_tail] <= run_side;
        store_addr[store_tail] <= {run_block, read_other_word};
        store_low[store_tail] <= port_value[2];
        store_high[store_tail] <= port_value[3];
        store_tail <= store_tail + 2'd1;
      end
      if (store_pop) begin
        store_head <= store_head + 2'd1;
      end
      store_count <= store_count + 3'(store_push) - 3'(store_pop);
    end
  end

  assign ss_req = store_count != '0;
  assign ss_side = store_side[store_head];
  assign ss_addr = store_addr[store_head];
  assign ss_wdata = {{8{store_high[store_head][23]}}, store_high[store_head], {8{store_low[store_head][23]}}, store_low[store_head]};

  // CLOCK ENABLE
  assign clk_en = meas_push || queue_count != '0 || running || done_pulse || read_alu_valid || (|read_mul_valid)
               || read_other_valid || execute_valid || (|product_valid[0]) || (|product_valid[1]) || (|product_valid[2]) || (|product_write)
               || rcp_pending || rcp_start_q || rcp_countdown != '0 || rcp_finishing || store_count != '0;

  // ASSERTIONS
  queue_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(meas_push && meas_full));
  store_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(store_push && store_count == 3'(STORE_DEPTH)));
  product_in_step : assert property (@(posedge clk) disable iff (!rst_n) res_valid == product_valid[2]);
  for (genvar s = 0; s < KAL_MULTS; s++) begin : g_check
    product_id : assert property (@(posedge clk) disable iff (!rst_n) !product_valid[2][s] || res_id[s*6 +: 6] == product_d[2][s]);
  end
  rcp_predicted : assert property (@(posedge clk) disable iff (!rst_n) rcp_finishing == rcp_done);

endmodule
