// Microprogrammed forward Kalman filter with its measurement queue.
module bdm_kalman
  import bdm_pkg::*;
  import bdm_kalman_sets::*;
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
  input  logic                      purge,
  input  logic [1:0]                purge_tag,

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
  localparam int WORD = 36;                // ROM word and its wait
  localparam int GENERAL = 56;
  localparam int STORE_DEPTH = 4;

  localparam logic [3:0] OP_MUL   = 4'd0;
  localparam logic [3:0] OP_ADD   = 4'd1;
  localparam logic [3:0] OP_SUB   = 4'd2;
  localparam logic [3:0] OP_ADDW  = 4'd3;
  localparam logic [3:0] OP_SUBW  = 4'd4;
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

  assign meas_full = queue_count[3];

  // DROPPED BURSTS
  // The measurements of a dropped burst are the newest in the queue, so they
  // leave from the tail, together with one that arrives in the same cycle.
  logic       push_kept;
  logic [3:0] purged_entries;
  logic       head_purged;

  assign push_kept = meas_push && !(purge && meas.tag == purge_tag);

  always_comb begin
    purged_entries = 4'd0;
    for (int k = 0; k < 8; k++) begin
      if (4'(3'(k) - queue_head) < queue_count && queue[k].tag == purge_tag) begin
        purged_entries = purged_entries + 4'd1;
      end
    end
    if (!purge) begin
      purged_entries = 4'd0;
    end
  end

  assign head_purged = purge && queue_count != '0 && head_entry.tag == purge_tag;

  // entries are picked by OR of one-hot terms
  always_comb begin
    logic [2:0] following;

    following = queue_head + 3'd1;
    head_entry = '0;
    following_last = 1'b0;
    following_tag = '0;
    for (int k = 0; k < 8; k++) begin
      if (queue_head == 3'(k)) begin
        head_entry = head_entry | queue[k];
      end
      if (following == 3'(k)) begin
        following_last = following_last | queue[k].last;
        following_tag = following_tag | queue[k].tag;
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_queue
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue[k] <= '0;
      end else if (push_kept && queue_tail == 3'(k)) begin
        queue[k] <= meas;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_tail <= queue_tail + 3'(push_kept) - 3'(purged_entries);

      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end

      queue_count <= queue_count + 4'(push_kept) - 4'(queue_pop) - purged_entries;
    end
  end

  // RUN STATE
  logic        running;
  logic        refill;
  logic [8:0]  pc;
  logic        tail_open;                // JLAST passed before the next entry came
  logic [8:0]  tail_target;
  logic        run_valid;                // measurement of the running block
  logic [1:0]  run_tag;
  logic [4:0]  run_block;
  logic        run_side;
  logic        done_pulse;
  logic [1:0]  done_pulse_tag;
  logic        run_purged;               // the running block's burst is dropped in this cycle
  logic        abort_q;                  // issue stopped, waiting for the datapath to empty
  logic        datapath_busy;

  logic        following_known;
  logic        following_is_end;
  logic        tail_abort;
  logic        tail_commit;

  // JLAST never waits. A block whose next entry is not queued yet goes on to
  // its tail, and the tail is dropped as soon as the next entry shows up as
  // this burst's end, because it only writes words 6 to 12 of the last block
  // and registers that the next FIRST reloads. The queue is looked at through
  // flops, which only makes the next entry seem to arrive a cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      following_known <= 1'b0;
      following_is_end <= 1'b0;
    end else begin
      following_known <= queue_count >= 4'd2;
      following_is_end <= following_last && (following_tag == head_entry.tag);
    end
  end

  assign run_purged = purge && running && run_tag == purge_tag;
  assign tail_abort = running && tail_open && following_known && following_is_end && !abort_q && !run_purged;
  assign tail_commit = running && tail_open && following_known && !following_is_end && !abort_q && !run_purged;

  // MICROPROGRAM WINDOW
  logic [WINDOW*7-1:0]   fetch_rows;      // ROM row of each bank
  logic [1:0]            fetch_offset;
  logic [WINDOW*WORD-1:0] rom_words;
  logic [8:0]            first_address;
  logic [8:0]            next_address;
  logic [WORD-1:0]       window [WINDOW];

  bdm_kalman_rom u_rom (
    .rows          (fetch_rows),
    .offset        (fetch_offset),
    .words         (rom_words),
    .first_address (first_address),
    .next_address  (next_address)
  );

  // DECODE
  logic [3:0] word_op       [WINDOW];
  logic [5:0] word_d        [WINDOW];
  logic [5:0] word_a        [WINDOW];
  logic [5:0] word_b        [WINDOW];
  logic [5:0] word_sh       [WINDOW];
  logic [2:0] word_e        [WINDOW];
  logic [8:0] word_target   [WINDOW];
  logic [3:0] word_wait     [WINDOW];     // cycles after the word before it
  logic [WINDOW-1:0] is_mul;
  logic [WINDOW-1:0] is_alu;
  logic [WINDOW-1:0] is_rcp;
  logic [WINDOW-1:0] is_sts;
  logic [WINDOW-1:0] is_control;

  for (genvar j = 0; j < WINDOW; j++) begin : g_decode
    assign word_wait[j] = window[j][35:32];
    assign word_op[j] = window[j][31:28];
    assign word_d[j] = window[j][27:22];
    assign word_a[j] = window[j][21:16];
    assign word_b[j] = window[j][15:10];
    assign word_sh[j] = window[j][8:3];
    assign word_e[j] = window[j][2:0];
    assign word_target[j] = window[j][8:0];

    assign is_mul[j] = word_op[j] == OP_MUL;
    assign is_alu[j] = word_op[j] == OP_ADD || word_op[j] == OP_SUB || word_op[j] == OP_ADDW || word_op[j] == OP_SUBW
                    || word_op[j] == OP_LDC || word_op[j] == OP_LDM;
    assign is_rcp[j] = word_op[j] == OP_RCP;
    assign is_sts[j] = word_op[j] == OP_STS;
    assign is_control[j] = word_op[j] >= OP_JNV;
  end

  // PIPELINE REGISTERS
  // Stage registers load in every cycle and their valid flags qualify them,
  // so they need no hold multiplexers.
  logic        read_alu_valid;
  logic [3:0]  read_alu_op;
  logic [5:0]  read_alu_d;
  logic [5:0]  read_alu_a;
  logic [5:0]  read_alu_b;

  logic        read_mul_valid;
  logic [1:0]  read_mul_slot;
  logic [5:0]  read_mul_d;
  logic [5:0]  read_mul_a;
  logic [5:0]  read_mul_b;
  logic [5:0]  read_mul_sh;
  logic [2:0]  read_mul_e;

  logic        read_other_valid;
  logic        read_other_rcp;
  logic [3:0]  read_other_word;
  logic [5:0]  read_other_a;
  logic [5:0]  read_other_b;

  logic        store_stage_valid;

  // PRODUCT IN FLIGHT
  logic [2:0]  product_valid;
  logic [5:0]  product_d    [3];
  logic [1:0]  product_slot [3];

  // ISSUE PLAN
  // Every word carries the cycles that must pass after the issue of the word
  // before it in execution order, as the ROM generator planned them without
  // contention. Only the first word of the window can be behind its plan, and
  // a later word issues in the same cycle only with a wait of zero. A product
  // slot taken by the smoother or a full store buffer delays a word and every
  // word after it, so no distance between a producer and its consumer shrinks
  // and the unit compares no register numbers.
  logic [3:0] elapsed;                    // cycles since the last issue, saturating

  logic [5:0] rcp_dest;
  logic [2:0] rcp_exponent;

  // The reciprocal takes exactly 13 cycles from its start, and a local
  // countdown predicts its done pulse.
  logic [3:0] rcp_countdown;
  logic       rcp_finishing;

  // ISSUE
  // At most one word of each kind issues in a cycle, so the window position of
  // a kind is its first. A product goes to the lowest slot that the smoother
  // leaves free.
  logic                 mul_free;
  logic [1:0]           mul_slot;
  logic                 store_room;

  logic [WINDOW-1:0]    ready;
  logic [WINDOW-1:0]    go;
  logic [2:0]           consumed;
  logic                 jump_taken;
  logic [8:0]           jump_target;
  logic [1:0]           jump_pick;
  logic                 end_reached;
  logic                 tail_opened;
  logic [8:0]           tail_opened_target;
  logic [1:0]           alu_pick;
  logic                 alu_issue;
  logic [1:0]           other_pick;
  logic                 other_issue;
  logic [1:0]           mul_pick;
  logic                 mul_issue;
  logic                 issue_enable;

  assign issue_enable = running && !refill && !tail_abort && !abort_q && !run_purged;
  assign mul_free = |mul_gnt;

  always_comb begin
    mul_slot = '0;
    for (int s = KAL_MULTS - 1; s >= 0; s--) begin
      if (mul_gnt[s]) begin
        mul_slot = 2'(s);
      end
    end
  end

  // window positions of each kind
  always_comb begin
    alu_pick = '0;
    other_pick = '0;
    mul_pick = '0;
    for (int j = WINDOW - 1; j >= 0; j--) begin
      if (is_alu[j]) begin
        alu_pick = 2'(j);
      end
      if (is_rcp[j] || is_sts[j]) begin
        other_pick = 2'(j);
      end
      if (is_mul[j]) begin
        mul_pick = 2'(j);
      end
    end
  end

  // readiness of each word against its wait and the free slots
  always_comb begin
    ready[0] = elapsed >= word_wait[0];
    for (int j = 1; j < WINDOW; j++) begin
      ready[j] = word_wait[j] == '0;
    end
    for (int j = 0; j < WINDOW; j++) begin
      if (is_sts[j] && !store_room) begin
        ready[j] = 1'b0;
      end
      if (is_mul[j] && !mul_free) begin
        ready[j] = 1'b0;
      end
    end
  end

  // in-order issue of a prefix of the window
  always_comb begin
    logic stop;
    logic taken;

    go = '0;
    consumed = '0;
    jump_taken = 1'b0;
    jump_target = '0;
    jump_pick = '0;
    end_reached = 1'b0;
    tail_opened = 1'b0;
    tail_opened_target = '0;
    stop = !issue_enable;

    for (int j = 0; j < WINDOW; j++) begin
      taken = 1'b0;
      if (!stop && ready[j]) begin
        go[j] = 1'b1;
        consumed = 3'(j + 1);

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
            jump_pick = 2'(j);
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

  assign alu_issue = is_alu[alu_pick] && go[alu_pick];
  assign other_issue = (is_rcp[other_pick] || is_sts[other_pick]) && go[other_pick];
  assign mul_issue = is_mul[mul_pick] && go[mul_pick];

  // RUN CONTROL
  logic [WORD-1:0] window_ahead [2*WINDOW];
  logic [WORD-1:0] window_next  [WINDOW];

  always_comb begin
    for (int j = 0; j < WINDOW; j++) begin
      window_ahead[j] = window[j];
      window_ahead[WINDOW + j] = rom_words[j*WORD +: WORD];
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

  logic [8:0] pc_ahead [WINDOW+1];

  always_comb begin
    for (int n = 0; n <= WINDOW; n++) begin
      pc_ahead[n] = pc + 9'(n);
    end
  end

  // FETCH ROWS
  // The ROM rows of the next fetch are formed from flops for every possible
  // next address and picked with the issue result, so no address adder sits
  // between the issue logic and the ROM.
  function automatic logic [WINDOW*7-1:0] rows_of(input logic [8:0] address);
    for (int bank = 0; bank < WINDOW; bank++) begin
      rows_of[bank*7 +: 7] = address[8:2] + 7'(32'(address[1:0]) > bank);
    end
  endfunction

  logic [WINDOW*7-1:0] rows_ahead  [WINDOW+1];
  logic [WINDOW*7-1:0] rows_target [WINDOW];

  always_comb begin
    for (int n = 0; n <= WINDOW; n++) begin
      rows_ahead[n] = rows_of(pc + 9'(n + WINDOW));
    end
    for (int j = 0; j < WINDOW; j++) begin
      rows_target[j] = rows_of(word_target[j]);
    end
  end

  logic start_run;
  logic end_entry_ready;
  logic stores_pending;

  assign start_run = !running && queue_count != '0 && !head_entry.last && !head_purged;
  assign end_entry_ready = !running && queue_count != '0 && head_entry.last && !head_purged;
  assign queue_pop = end_reached || (end_entry_ready && (!head_entry.ok || !stores_pending));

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
      abort_q <= 1'b0;
      fetch_rows <= '0;
      fetch_offset <= '0;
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
        fetch_rows <= head_entry.block == '0 ? rows_of(first_address) : rows_of(next_address);
        fetch_offset <= head_entry.block == '0 ? first_address[1:0] : next_address[1:0];
        run_valid <= head_entry.valid;
        run_tag <= head_entry.tag;
        run_block <= head_entry.block;
        run_side <= tag_side[head_entry.tag];
      end else if (abort_q) begin
        // The run of a dropped burst ends once its issued operations are out,
        // so that none of them writes a register under the next run.
        refill <= 1'b0;
        if (!datapath_busy) begin
          running <= 1'b0;
          abort_q <= 1'b0;
        end
      end else if (run_purged) begin
        abort_q <= 1'b1;
      end else if (refill) begin
        refill <= 1'b0;
        fetch_rows <= rows_ahead[0];
        fetch_offset <= pc[1:0];
        for (int j = 0; j < WINDOW; j++) begin
          window[j] <= rom_words[j*WORD +: WORD];
        end
      end else if (tail_abort) begin
        refill <= 1'b1;
        pc <= tail_target;
        fetch_rows <= rows_of(tail_target);
        fetch_offset <= tail_target[1:0];
      end else if (end_reached) begin
        running <= 1'b0;
      end else if (jump_taken) begin
        refill <= 1'b1;
        pc <= jump_target;
        fetch_rows <= rows_target[jump_pick];
        fetch_offset <= jump_target[1:0];
      end else if (running) begin
        pc <= pc_ahead[consumed];
        fetch_rows <= rows_ahead[consumed];
        fetch_offset <= pc_ahead[consumed][1:0];
        for (int j = 0; j < WINDOW; j++) begin
          window[j] <= window_next[j];
        end
      end

      if (tail_abort || tail_commit || end_reached || run_purged) begin
        tail_open <= 1'b0;
      end else if (tail_opened) begin
        tail_open <= 1'b1;
        tail_target <= tail_opened_target;
      end
    end
  end

  assign done = done_pulse;
  assign done_tag = done_pulse_tag;

  // READ STAGE
  // Room for one more store word is judged from the previous cycle, as if a
  // store had issued in it, so the issue logic reads it from a flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_room <= 1'b1;
    end else begin
      store_room <= 3'(store_count) + 3'(store_stage_valid) + 3'(read_other_valid && !read_other_rcp) + 3'd1
                    < 3'(STORE_DEPTH);
    end
  end
  assign stores_pending = store_count != '0 || (read_other_valid && !read_other_rcp) || store_stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_alu_valid <= 1'b0;
      read_alu_op <= '0;
      read_alu_d <= '0;
      read_alu_a <= '0;
      read_alu_b <= '0;
      read_mul_valid <= 1'b0;
      read_mul_slot <= '0;
      read_mul_d <= '0;
      read_mul_a <= '0;
      read_mul_b <= '0;
      read_mul_sh <= '0;
      read_mul_e <= '0;
      read_other_valid <= 1'b0;
      read_other_rcp <= 1'b0;
      read_other_word <= '0;
      read_other_a <= '0;
      read_other_b <= '0;
    end else begin
      read_alu_valid <= alu_issue;
      read_alu_op <= word_op[alu_pick];
      read_alu_d <= word_d[alu_pick];
      read_alu_a <= word_a[alu_pick];
      read_alu_b <= word_b[alu_pick];

      read_mul_valid <= mul_issue;
      read_mul_slot <= mul_slot;
      read_mul_d <= word_d[mul_pick];
      read_mul_a <= word_a[mul_pick];
      read_mul_b <= word_b[mul_pick];
      read_mul_sh <= word_sh[mul_pick];
      read_mul_e <= word_e[mul_pick];

      read_other_valid <= other_issue;
      read_other_rcp <= is_rcp[other_pick];
      read_other_word <= word_d[other_pick][3:0];
      read_other_a <= word_a[other_pick];
      read_other_b <= word_b[other_pick];
    end
  end

  // RECIPROCAL TRACKING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rcp_dest <= '0;
      rcp_exponent <= '0;
    end else if (other_issue && is_rcp[other_pick]) begin
      rcp_dest <= word_d[other_pick];
      rcp_exponent <= word_e[other_pick];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed <= '0;
    end else if (|go) begin
      elapsed <= 4'd1;
    end else if (elapsed != 4'd15) begin
      elapsed <= elapsed + 4'd1;
    end
  end

  // REGISTER FILE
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

  // ADDER AND RESULT REGISTERS
  // Adder results and rounded products wait one cycle in these flops before
  // the register file takes them, and both bypasses read them from there.
  logic        execute_valid;
  logic [3:0]  execute_op;
  logic [5:0]  execute_d;
  logic        execute_load;
  logic [23:0] execute_a;
  logic [23:0] execute_b;

  logic        alu_valid;
  logic [5:0]  alu_d;
  logic [23:0] alu_value;
  logic        product_write;
  logic [5:0]  product_write_d;
  logic [23:0] product_result;

  // OPERAND READS
  // Ports 0 and 1 feed the adder, 2 and 3 the reciprocal and the stores, and
  // 4 and 5 the multipliers. A value in a result register is written at the
  // end of this cycle, so the port takes it from there.
  localparam int PORTS = 6;

  logic [5:0]  port_number [PORTS];
  logic [23:0] port_value  [PORTS];

  always_comb begin
    port_number[0] = read_alu_a;
    port_number[1] = read_alu_b;
    port_number[2] = read_other_a;
    port_number[3] = read_other_b;
    port_number[4] = read_mul_a;
    port_number[5] = read_mul_b;
  end

  // A port reads only the registers that the program asks of it, which the
  // ROM generator lists, and its multiplexer is cut down to those. The sets
  // are package constants, because a set behind a module port would not
  // reach the multiplexer through the kept hierarchy of the block synthesis.
  localparam logic [GENERAL-1:0] READ_SET [6] = '{READ_ADDER_A, READ_ADDER_B, READ_OTHER_A, READ_OTHER_B,
                                                    READ_MUL_A, READ_MUL_B};

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_value[p] = port_number[p] >= 6'(GENERAL) ? constant_of(port_number[p][2:0]) : '0;
      for (int i = 0; i < GENERAL; i++) begin
        if (READ_SET[p][i] && port_number[p] == 6'(i)) begin
          port_value[p] = port_value[p] | registers[i];
        end
      end
      if (product_write && product_write_d == port_number[p]) begin
        port_value[p] = product_result;
      end
      if (alu_valid && alu_d == port_number[p]) begin
        port_value[p] = alu_value;
      end
    end
  end

  // LATE BYPASS
  // The adder and the store see the result registers once more in the cycle
  // after the read, where they hold the adder result and the products that
  // were still on their way at the read.
  logic [1:0] late_hit [4];               // bit 1: adder, bit 0: product

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        late_hit[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        late_hit[p][1] <= execute_valid && execute_d == port_number[p];
        late_hit[p][0] <= product_valid[2] && product_d[2] == port_number[p];
      end
    end
  end

  function automatic logic [23:0] late_value(input logic [1:0] hit, input logic [23:0] read);
    late_value = read;
    if (hit[0]) begin
      late_value = product_result;
    end
    if (hit[1]) begin
      late_value = alu_value;
    end
  endfunction

  // MULTIPLIER ISSUE
  // Every slot sees the operands, and only the granted one is asked.
  logic [6:0] product_shift;

  for (genvar s = 0; s < KAL_MULTS; s++) begin : g_mul_issue
    assign mul_req[s] = read_mul_valid && read_mul_slot == 2'(s);
    assign mul_a[s*24 +: 24] = port_value[4];
    assign mul_b[s*24 +: 24] = port_value[5];
    assign mul_id[s*6 +: 6] = read_mul_d;
  end

  assign product_shift = 7'(read_mul_sh) + 7'(exponents[read_mul_e]);

  // PRODUCT RETURN
  // A product comes back on its slot three cycles after its operands leave,
  // so its slot, destination and rounding shift follow it down a delay line.
  logic [5:0] product_shift_q [3];        // sh + E[e], at most 63

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= '0;
      for (int stage = 0; stage < 3; stage++) begin
        product_d[stage] <= '0;
        product_slot[stage] <= '0;
        product_shift_q[stage] <= '0;
      end
    end else begin
      product_valid <= {product_valid[1:0], read_mul_valid};
      product_d[0] <= read_mul_d;
      product_slot[0] <= read_mul_slot;
      product_shift_q[0] <= product_shift > 7'd63 ? 6'd63 : 6'(product_shift);
      for (int stage = 1; stage < 3; stage++) begin
        product_d[stage] <= product_d[stage-1];
        product_slot[stage] <= product_slot[stage-1];
        product_shift_q[stage] <= product_shift_q[stage-1];
      end
    end
  end

  // PRODUCT ROUNDING
  // round(p, s) is (t + 1) >> 1 with t = 2p >>> s, so a shift of zero needs no
  // case of its own. Only t[24:0] is formed, and the bits of 2p at s + 25 and
  // up, picked by a mask made a cycle early, decide saturation beside the
  // shifter. The increment carries through a prefix tree rather than a chain.
  logic [47:0] product_returned;
  logic [23:0] product_live;
  logic [48:0] product_above;
  logic [48:0] doubled;
  logic [5:0]  amount;
  logic [31:0] coarse;                    // doubled >>> 8 amount[5:3], low 32 bits
  logic [24:0] kept;                      // t[24:0]
  logic [24:0] ones [6];                  // ones[level][i]: kept[i:0] all ones, within 2^level bits
  logic        high_zero;
  logic        high_ones;
  logic        low_ones;
  logic        positive;
  logic        too_high;
  logic        too_low;
  logic [23:0] rounded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_above <= '0;
    end else begin
      for (int i = 0; i < 49; i++) begin
        product_above[i] <= 32'(i) >= 32'(product_shift_q[1]) + 25;
      end
    end
  end

  always_comb begin
    product_returned = '0;
    for (int s = 0; s < KAL_MULTS; s++) begin
      if (product_slot[2] == 2'(s)) begin
        product_returned = res[s*48 +: 48];
      end
    end
  end

  assign doubled = {product_returned, 1'b0};
  assign amount = product_shift_q[2];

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

    ones[0] = kept;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 25; i++) begin
        if (((i >> level) & 1) == 1) begin
          ones[level + 1][i] = ones[level][i] && ones[level][((i >> level) << level) - 1];
        end else begin
          ones[level + 1][i] = ones[level][i];
        end
      end
    end

    for (int i = 0; i < 24; i++) begin
      rounded[i] = kept[i + 1] ^ ones[5][i];
    end
  end

  assign high_zero = (doubled & product_above) == '0;
  assign high_ones = (doubled | ~product_above) == '1;
  assign low_ones = ones[5][23];
  assign positive = !doubled[48];
  assign too_high = positive && (!high_zero || kept[24] || low_ones);
  assign too_low = !positive && (!high_ones || (!kept[24] && !low_ones));

  assign product_live = too_high ? 24'h7FFFFF : (too_low ? 24'h800000 : rounded);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_write <= 1'b0;
      product_write_d <= '0;
      product_result <= '0;
    end else begin
      product_write <= product_valid[2];
      product_write_d <= product_d[2];
      product_result <= product_live;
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      execute_valid <= 1'b0;
      execute_op <= '0;
      execute_d <= '0;
      execute_load <= 1'b0;
      execute_a <= '0;
      execute_b <= '0;
    end else begin
      execute_valid <= read_alu_valid;
      execute_op <= read_alu_op;
      execute_d <= read_alu_d;
      execute_load <= read_alu_op == OP_LDC || read_alu_op == OP_LDM;
      execute_a <= (read_alu_op == OP_LDC || read_alu_op == OP_LDM) ? load_value : port_value[0];
      execute_b <= port_value[1];
    end
  end

  logic [23:0] operand_a;
  logic [23:0] operand_b;
  logic [23:0] alu_result;

  assign operand_a = execute_load ? execute_a : late_value(late_hit[0], execute_a);
  assign operand_b = late_value(late_hit[1], execute_b);

  // One adder serves both directions, and a 25-bit result whose top two bits
  // differ has overflowed.
  logic        subtract;
  logic [23:0] addend;
  logic [24:0] total;

  assign subtract = execute_op == OP_SUB || execute_op == OP_SUBW;
  assign addend = subtract ? ~operand_b : operand_b;
  assign total = {operand_a[23], operand_a} + {addend[23], addend} + 25'(subtract);

  always_comb begin
    if (execute_load) begin
      alu_result = operand_a;
    end else if ((execute_op == OP_ADD || execute_op == OP_SUB) && total[24] != total[23]) begin
      alu_result = total[24] ? 24'h800000 : 24'h7FFFFF;
    end else begin
      alu_result = total[23:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alu_valid <= 1'b0;
      alu_d <= '0;
      alu_value <= '0;
    end else begin
      alu_valid <= execute_valid;
      alu_d <= execute_d;
      alu_value <= alu_result;
    end
  end

  // REGISTER WRITE
  // Writes of one cycle never share a register, because the issue plan holds
  // a writer back while an older product or reciprocal to it is in flight, so
  // the results are merged by OR. A register takes only the results that the
  // program writes to it, as the ROM generator lists them, and a number that
  // the program never writes has no register.
  logic [GENERAL-1:0] register_written;
  logic [2:0]  register_sources [GENERAL];   // product, adder, reciprocal

  for (genvar i = 0; i < GENERAL; i++) begin : g_register
    logic [23:0] value;

    always_comb begin
      value = '0;
      register_sources[i][0] = WRITE_PRODUCT[i] && product_write && product_write_d == 6'(i);
      if (register_sources[i][0]) begin
        value = value | product_result;
      end
      register_sources[i][1] = WRITE_ADDER[i] && alu_valid && alu_d == 6'(i);
      if (register_sources[i][1]) begin
        value = value | alu_value;
      end
      register_sources[i][2] = WRITE_RECIPROCAL[i] && rcp_done && rcp_dest == 6'(i);
      if (register_sources[i][2]) begin
        value = value | rcp_r;
      end
    end

    assign register_written[i] = |register_sources[i];

    if (WRITE_PRODUCT[i] || WRITE_ADDER[i] || WRITE_RECIPROCAL[i]) begin : g_used
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          registers[i] <= '0;
        end else if (register_written[i]) begin
          registers[i] <= value;
        end
      end
    end else begin : g_unused
      assign registers[i] = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        exponents[i] <= '0;
      end
    end else begin
      if (rcp_done) begin
        if (rcp_exponent != '0) begin
          exponents[rcp_exponent] <= rcp_b;
        end
      end
    end
  end

  // RECIPROCAL
  // The operand may come straight from the adder, so that the reciprocal of a
  // sum starts a cycle after the sum. This path stays inside the unit.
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
      rcp_x_q <= (execute_valid && execute_d == read_other_a) ? alu_result : port_value[2];
    end
  end

  assign rcp_start = rcp_start_q;
  assign rcp_x = rcp_x_q;

  // STATE-STORE WRITES
  // A store word is read like an adder operand and enters the buffer a cycle
  // after the read, through the late bypass.
  logic        store_stage_side;
  logic [8:0]  store_stage_addr;
  logic [23:0] store_stage_low;
  logic [23:0] store_stage_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_stage_valid <= 1'b0;
      store_stage_side <= 1'b0;
      store_stage_addr <= '0;
      store_stage_low <= '0;
      store_stage_high <= '0;
    end else begin
      store_stage_valid <= read_other_valid && !read_other_rcp;
      store_stage_side <= run_side;
      store_stage_addr <= {run_block, read_other_word};
      store_stage_low <= port_value[2];
      store_stage_high <= port_value[3];
    end
  end

  assign store_push = store_stage_valid;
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
        store_side[store_tail] <= store_stage_side;
        store_addr[store_tail] <= store_stage_addr;
        store_low[store_tail] <= late_value(late_hit[2], store_stage_low);
        store_high[store_tail] <= late_value(late_hit[3], store_stage_high);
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

  // OPERATIONS IN FLIGHT
  assign datapath_busy = read_alu_valid || read_mul_valid || read_other_valid || execute_valid || alu_valid
                      || (|product_valid) || product_write || rcp_start_q || rcp_countdown != '0 || rcp_finishing
                      || store_stage_valid;

  // CLOCK ENABLE
  assign clk_en = purge || meas_push || queue_count != '0 || running || done_pulse || read_alu_valid || read_mul_valid
               || read_other_valid || execute_valid || alu_valid || (|product_valid) || product_write
               || rcp_start_q || rcp_countdown != '0
               || rcp_finishing || store_stage_valid || store_count != '0 || following_known || following_is_end;

  // ASSERTIONS
  queue_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(meas_push && meas_full));
  store_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(store_push && store_count == 3'(STORE_DEPTH)));
  product_in_step : assert property (@(posedge clk) disable iff (!rst_n)
    res_valid == (product_valid[2] ? KAL_MULTS'(1) << product_slot[2] : '0));
  for (genvar s = 0; s < KAL_MULTS; s++) begin : g_check
    product_id : assert property (@(posedge clk) disable iff (!rst_n)
      !res_valid[s] || res_id[s*6 +: 6] == product_d[2]);
  end
  one_product : assert property (@(posedge clk) disable iff (!rst_n) $onehot0(go & is_mul));
  for (genvar p = 0; p < PORTS; p++) begin : g_port_check
    logic reading;

    if (p == 0) begin : g_alu_a
      assign reading = read_alu_valid && read_alu_op != OP_LDC && read_alu_op != OP_LDM;
    end else if (p == 1) begin : g_alu_b
      assign reading = read_alu_valid && read_alu_op != OP_LDC && read_alu_op != OP_LDM;
    end else if (p == 2) begin : g_other_a
      assign reading = read_other_valid;
    end else if (p == 3) begin : g_other_b
      assign reading = read_other_valid && !read_other_rcp;
    end else begin : g_mul
      assign reading = read_mul_valid;
    end

    port_in_set : assert property (@(posedge clk) disable iff (!rst_n)
      !reading || port_number[p] >= 6'(GENERAL) || READ_SET[p][port_number[p]]);
  end
  for (genvar i = 0; i < GENERAL; i++) begin : g_write_check
    single_write : assert property (@(posedge clk) disable iff (!rst_n) $onehot0(register_sources[i]));
  end
  rcp_predicted : assert property (@(posedge clk) disable iff (!rst_n) rcp_finishing == rcp_done);
  for (genvar j = 0; j < WINDOW; j++) begin : g_word_check
    known_op : assert property (@(posedge clk) disable iff (!rst_n) !go[j] || is_mul[j] || is_alu[j] || is_rcp[j] || is_sts[j] || is_control[j]);
  end

endmodule
