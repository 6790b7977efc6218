// Pilot error detector: correlation, Gardner sum and power of each pilot run, phase by CORDIC.
module bdm_ped
  import bdm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        clk_en,

  input  cfg_t [3:0]  ctx,

  input  logic        tap_valid,
  input  logic [1:0]  tap_tag,
  input  logic [10:0] tap_index,
  input  logic [15:0] tap_i,
  input  logic [15:0] tap_q,
  input  logic        tap_pilot,
  input  logic        tap_open,
  input  logic        tap_close,
  input  logic        tap_close_ok,

  output logic        bad_pilot_run,

  output logic        meas_push,
  output meas_t       meas,
  input  logic        meas_full,
  output logic        purge,
  output logic [1:0]  purge_tag
);

  localparam int CORDIC_STEPS = 16;
  localparam int CORDIC_GUARD = 3;
  localparam int SCALE_BITS   = 22;     // E24 and W24 stay below 2^22 before rounding

  // BURST POSITION
  logic [1:0]  tag_q;
  logic [11:0] start_index_q;           // sample index where the next pilot period starts
  logic        started_q;
  logic [4:0]  block_q;
  logic        counted_q;               // first symbol of the current block is complete
  logic        sent_q;                  // current block has its entry

  logic [1:0]  tag_now;
  logic [11:0] period_samples;
  logic [4:0]  run_samples;
  logic [15:0] pattern;                 // bit 15 stands for symbols past the pilot
  logic        period_start;
  logic        new_block;
  logic [4:0]  block_after;

  assign tag_now        = tap_open ? tap_tag : tag_q;
  assign period_samples = {ctx[tag_now].period, 1'b0};
  assign run_samples    = {ctx[tag_now].half, 2'b10};
  assign pattern        = {1'b0, ctx[tag_now].pattern};

  assign period_start = tap_valid && {1'b0, tap_index} == start_index_q;
  assign new_block    = period_start && started_q;
  assign block_after  = new_block ? block_q + 5'd1 : block_q;

  // PILOT RUNS
  logic       run_q;
  logic       aligned_q;                // run began on a period start
  logic [4:0] run_length_q;             // saturates at 31

  logic       pilot_sample;
  logic [4:0] run_index;
  logic [4:0] length_after;
  logic       aligned_after;
  logic       run_after;
  logic       ended_by_sample;
  logic       ended_by_close;
  logic [4:0] close_run_samples;
  logic       good_before;
  logic       good_after;

  assign pilot_sample  = tap_valid && tap_pilot;
  assign run_index     = run_q ? run_length_q : 5'd0;
  assign length_after  = pilot_sample ? run_index + {4'd0, run_index != 5'd31} : run_length_q;
  assign aligned_after = pilot_sample && !run_q ? period_start : aligned_q;
  assign run_after     = tap_valid ? tap_pilot : run_q;

  assign ended_by_sample = tap_valid && !tap_pilot && run_q;
  assign ended_by_close  = tap_close && run_after;
  assign good_before     = aligned_q && run_length_q == run_samples;
  assign good_after      = aligned_after && length_after == close_run_samples;

  // BLOCK ENTRIES
  logic valid_by_sample;
  logic counted_after;
  logic sent_after;
  logic close_block;
  logic entry_valid;
  logic entry_invalid;

  assign valid_by_sample = ended_by_sample && good_before;
  assign counted_after   = tap_valid ? !period_start : counted_q;
  assign sent_after      = !period_start && (sent_q || valid_by_sample);
  assign close_block     = tap_close && counted_after && !sent_after;
  assign entry_valid     = valid_by_sample || (close_block && ended_by_close && good_after);
  assign entry_invalid   = (new_block && !sent_q) || (close_block && !(ended_by_close && good_after));

  // CLOSING RUN
  // A close reaches the detector a cycle after the chn_sob that may hand the
  // burst's tag to the next burst, whose context then already holds the tag's
  // slot. The run that the close ends is judged with the run length of the
  // cycle before.
  logic [4:0] run_samples_q;

  assign close_run_samples = tap_open ? run_samples : run_samples_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_samples_q <= 5'd0;
    end else begin
      run_samples_q <= run_samples;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_q         <= 2'd0;
      start_index_q <= 12'd0;
      started_q     <= 1'b0;
      block_q       <= 5'd0;
      counted_q     <= 1'b0;
      sent_q        <= 1'b0;
      run_q         <= 1'b0;
      aligned_q     <= 1'b0;
      run_length_q  <= 5'd0;
      bad_pilot_run <= 1'b0;
    end else begin
      bad_pilot_run <= (ended_by_sample && !good_before) || (ended_by_close && !good_after);

      if (tap_open) begin
        tag_q <= tap_tag;
      end

      // Each close leaves the position state ready for the next burst.
      if (tap_close) begin
        start_index_q <= 12'd0;
        started_q     <= 1'b0;
        block_q       <= 5'd0;
        counted_q     <= 1'b0;
        sent_q        <= 1'b0;
        run_q         <= 1'b0;
      end else if (tap_valid) begin
        started_q    <= 1'b1;
        block_q      <= block_after;
        counted_q    <= counted_after;
        sent_q       <= sent_after;
        run_q        <= tap_pilot;
        aligned_q    <= aligned_after;
        run_length_q <= length_after;
        if (period_start) begin
          start_index_q <= start_index_q + period_samples;
        end
      end
    end
  end

  // ACCUMULATION OPERANDS
  logic               even_sample;
  logic               negate;
  logic signed [15:0] last_even_i_q;
  logic signed [15:0] last_even_q_q;
  logic signed [15:0] last_odd_i_q;
  logic signed [15:0] last_odd_q_q;
  logic               operand_first_q;
  logic               operand_negate_q;
  logic signed [17:0] corr_sum_q;        // I + Q of y(2i)
  logic signed [17:0] corr_difference_q; // Q - I of y(2i)

  assign even_sample = pilot_sample && !run_index[0];
  assign negate      = pattern[run_index[4:1]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_even_i_q     <= '0;
      last_even_q_q     <= '0;
      last_odd_i_q      <= '0;
      last_odd_q_q      <= '0;
      operand_first_q   <= 1'b0;
      operand_negate_q  <= 1'b0;
      corr_sum_q        <= '0;
      corr_difference_q <= '0;
    end else begin
      if (even_sample) begin
        last_even_i_q     <= tap_i;
        last_even_q_q     <= tap_q;
        operand_first_q   <= run_index == 5'd0;
        operand_negate_q  <= negate;
        corr_sum_q        <= 18'($signed(tap_i)) + 18'($signed(tap_q));
        corr_difference_q <= 18'($signed(tap_q)) - 18'($signed(tap_i));
      end
      if (pilot_sample && run_index[0]) begin
        last_odd_i_q <= tap_i;
        last_odd_q_q <= tap_q;
      end
    end
  end

  // PRODUCT SEQUENCE
  // Even pilot samples of a run are at least four cycles apart, and each
  // takes four steps on two 17 x 9 multipliers: the Gardner products by the
  // high and low byte of y(2i-1), then the squares by the high and low byte of
  // y(2i). y(2i-1) goes first because the next odd sample replaces it after
  // two cycles. An even sample that comes sooner starts a new run, and since
  // the old run then has the wrong length, its remaining steps are dropped.
  function automatic logic signed [8:0] byte_digit(input logic signed [15:0] value, input logic low);
    return low ? $signed({1'b0, value[7:0]}) : $signed({value[15], value[15:8]});
  endfunction

  logic               multiply_valid_q;
  logic [1:0]         multiply_step_q;
  logic signed [16:0] factor_i_q;
  logic signed [16:0] factor_q_q;
  logic signed [8:0]  digit_i_q;
  logic signed [8:0]  digit_q_q;
  logic [1:0]         next_step;

  assign next_step = multiply_step_q + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid_q <= 1'b0;
      multiply_step_q  <= 2'd0;
      factor_i_q       <= '0;
      factor_q_q       <= '0;
      digit_i_q        <= '0;
      digit_q_q        <= '0;
    end else if (even_sample) begin
      multiply_valid_q <= 1'b1;
      multiply_step_q  <= 2'd0;
      factor_i_q       <= 17'(last_even_i_q) - 17'($signed(tap_i));
      factor_q_q       <= 17'(last_even_q_q) - 17'($signed(tap_q));
      digit_i_q        <= byte_digit(last_odd_i_q, 1'b0);
      digit_q_q        <= byte_digit(last_odd_q_q, 1'b0);
    end else if (multiply_valid_q) begin
      multiply_valid_q <= multiply_step_q != 2'd3;
      multiply_step_q  <= next_step;
      digit_i_q        <= byte_digit(next_step[1] ? last_even_i_q : last_odd_i_q, next_step[0]);
      digit_q_q        <= byte_digit(next_step[1] ? last_even_q_q : last_odd_q_q, next_step[0]);
      if (next_step == 2'd2) begin
        factor_i_q <= 17'(last_even_i_q);
        factor_q_q <= 17'(last_even_q_q);
      end
    end
  end

  // The multipliers end in carry-save form, and the sum stage adds the four
  // vectors of both products with one carry-propagate adder. Products and
  // their sum fit in 27 bits, so every vector is kept modulo 2^27.
  function automatic logic [53:0] full_add(input logic [26:0] a, input logic [26:0] b, input logic [26:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  function automatic logic [53:0] carry_save_product(input logic signed [16:0] factor,
                                                     input logic signed [8:0] digit);
    logic [26:0] wide;
    logic [26:0] partial [9];
    logic [53:0] level_a;
    logic [53:0] level_b;
    logic [53:0] level_c;
    logic [53:0] level_d;
    logic [53:0] level_e;
    logic [53:0] level_f;
    logic [53:0] level_g;

    wide = 27'(factor);
    for (int k = 0; k < 8; k++) begin
      partial[k] = digit[k] ? wide << k : 27'd0;
    end

    // The sign bit of the digit weighs -2^8: its term is the complement, and
    // the one that completes the negation fills the free low carry bit.
    partial[8] = digit[8] ? ~(wide << 8) : 27'd0;

    level_a = full_add(partial[0], partial[1], partial[2]);
    level_b = full_add(partial[3], partial[4], partial[5]);
    level_c = full_add(partial[6], partial[7], partial[8]);
    level_d = full_add(level_a[53:27], level_a[26:0] | 27'(digit[8]), level_b[53:27]);
    level_e = full_add(level_b[26:0], level_c[53:27], level_c[26:0]);
    level_f = full_add(level_d[53:27], level_d[26:0], level_e[53:27]);
    level_g = full_add(level_f[53:27], level_f[26:0], level_e[26:0]);
    return level_g;
  endfunction

  // The product stage loads in every cycle, and the sum stage reads it only under product_valid_q.
  logic        product_valid_q;
  logic [1:0]  product_step_q;
  logic        product_first_q;
  logic [53:0] product_i_q;              // {sum, carry}
  logic [53:0] product_q_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
      product_step_q  <= 2'd0;
      product_first_q <= 1'b0;
      product_i_q     <= '0;
      product_q_q     <= '0;
    end else begin
      product_valid_q <= multiply_valid_q;
      product_step_q  <= multiply_step_q;
      product_first_q <= operand_first_q;
      product_i_q     <= carry_save_product(factor_i_q, digit_i_q);
      product_q_q     <= carry_save_product(factor_q_q, digit_q_q);
    end
  end

  // The sum stage also routes each step to its own sum, with a zero addend
  // for the other, so that the accumulators add registered values with no
  // enable in front of their carry chains.
  logic               add_valid_q;
  logic               corr_enable_q;
  logic               restart_q;         // first even sample of a run
  logic               gardner_restart_q;
  logic               power_restart_q;
  logic signed [34:0] gardner_addend_q;
  logic signed [34:0] power_addend_q;
  logic signed [34:0] step_addend;
  logic [53:0]        vectors_a;
  logic [53:0]        vectors_b;
  logic signed [26:0] product_sum;

  assign vectors_a   = full_add(product_i_q[53:27], product_i_q[26:0], product_q_q[53:27]);
  assign vectors_b   = full_add(vectors_a[53:27], vectors_a[26:0], product_q_q[26:0]);
  assign product_sum = $signed(vectors_b[53:27] + vectors_b[26:0]);
  assign step_addend = product_step_q[0] ? 35'(product_sum) : 35'(product_sum) <<< 8;

  // The first even sample of a run adds no Gardner products, clears that sum
  // at its second step and loads the correlation there too, so that nothing
  // of a new run lands before the last carry of the run before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid_q       <= 1'b0;
      corr_enable_q     <= 1'b0;
      restart_q         <= 1'b0;
      gardner_restart_q <= 1'b0;
      power_restart_q   <= 1'b0;
      gardner_addend_q  <= '0;
      power_addend_q    <= '0;
    end else begin
      add_valid_q       <= product_valid_q;
      corr_enable_q     <= product_valid_q && product_step_q == 2'd1;
      restart_q         <= product_first_q;
      gardner_restart_q <= product_valid_q && product_step_q == 2'd1 && product_first_q;
      power_restart_q   <= product_valid_q && product_step_q == 2'd2 && product_first_q;
      gardner_addend_q  <= product_valid_q && !product_step_q[1] && !product_first_q ? step_addend : '0;
      power_addend_q    <= product_valid_q && product_step_q[1] ? step_addend : '0;
    end
  end

  // SUMS
  // The Gardner and power sums add in two halves, the upper one a cycle
  // later with the carry of the lower one.
  logic               first_load;
  logic               carry_valid_q;
  logic signed [20:0] corr_re_q;
  logic signed [20:0] corr_im_q;
  logic [17:0]        gardner_low_q;
  logic               gardner_carry_q;
  logic               gardner_high_restart_q;
  logic [18:0]        gardner_high_addend_q;
  logic [18:0]        gardner_high_q;
  logic [17:0]        power_low_q;
  logic               power_carry_q;
  logic               power_high_restart_q;
  logic [17:0]        power_high_addend_q;
  logic [17:0]        power_high_q;
  logic signed [36:0] gardner_q;
  logic signed [35:0] power_q;

  assign first_load = corr_enable_q && restart_q;
  assign gardner_q  = $signed({gardner_high_q, gardner_low_q});
  assign power_q    = $signed({power_high_q, power_low_q});

  // A negated term is added as its complement with a carry in.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_valid_q          <= 1'b0;
      corr_re_q              <= '0;
      corr_im_q              <= '0;
      gardner_low_q          <= '0;
      gardner_carry_q        <= 1'b0;
      gardner_high_restart_q <= 1'b0;
      gardner_high_addend_q  <= '0;
      gardner_high_q         <= '0;
      power_low_q            <= '0;
      power_carry_q          <= 1'b0;
      power_high_restart_q   <= 1'b0;
      power_high_addend_q    <= '0;
      power_high_q           <= '0;
    end else begin
      carry_valid_q <= add_valid_q;
      if (corr_enable_q) begin
        corr_re_q <= (restart_q ? 21'sd0 : corr_re_q) + 21'($signed(corr_sum_q ^ {18{operand_negate_q}}))
                   + 21'(operand_negate_q);
        corr_im_q <= (restart_q ? 21'sd0 : corr_im_q) + 21'($signed(corr_difference_q ^ {18{operand_negate_q}}))
                   + 21'(operand_negate_q);
      end

      {gardner_carry_q, gardner_low_q} <= (gardner_restart_q ? 19'd0 : {1'b0, gardner_low_q})
                                        + {1'b0, gardner_addend_q[17:0]};
      gardner_high_restart_q <= gardner_restart_q;
      gardner_high_addend_q  <= 19'($signed(gardner_addend_q[34:18]));
      gardner_high_q         <= (gardner_high_restart_q ? 19'd0 : gardner_high_q) + gardner_high_addend_q
                              + 19'(gardner_carry_q);

      {power_carry_q, power_low_q} <= (power_restart_q ? 19'd0 : {1'b0, power_low_q})
                                    + {1'b0, power_addend_q[17:0]};
      power_high_restart_q <= power_restart_q;
      power_high_addend_q  <= 18'($signed(power_addend_q[34:18]));
      power_high_q         <= (power_high_restart_q ? 18'd0 : power_high_q) + power_high_addend_q
                            + 18'(power_carry_q);
    end
  end

  // ENTRY RECORDS
  typedef struct packed {
    logic       valid;
    logic       invalid;
    logic [4:0] block;
    logic       last;
    logic       ok;
    logic [1:0] tag;
  } record_t;

  record_t record_q;
  logic    record_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_q <= '0;
    end else begin
      record_q.valid   <= entry_valid;
      record_q.invalid <= entry_invalid;
      record_q.block   <= entry_invalid && new_block ? block_q : block_after;
      record_q.last    <= tap_close;
      record_q.ok      <= tap_close_ok;
      record_q.tag     <= tag_now;
    end
  end

  assign record_write = (record_q.valid || record_q.invalid || record_q.last) && !purge_q;

  // DROPS
  // A dropped burst leaves no work behind. In the cycle after its close its
  // records, its held sums and the finisher's work on it are removed here,
  // and the Kalman unit removes its queued measurements and stops its run.
  // Every record with the dropped burst's tag then belongs to it, because a
  // tag is reused only by the burst that replaces a dropped one, whose first
  // record comes later, or after a delivered burst has left.
  logic       purge_q;
  logic [1:0] purge_tag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      purge_q     <= 1'b0;
      purge_tag_q <= 2'd0;
    end else begin
      purge_q <= tap_close && !tap_close_ok;
      if (tap_close) begin
        purge_tag_q <= tag_now;
      end
    end
  end

  assign purge     = purge_q;
  assign purge_tag = purge_tag_q;

  // RECORD QUEUE
  record_t [3:0] queue_q;
  logic [1:0]    queue_write_q;
  logic [1:0]    queue_read_q;
  logic [2:0]    queue_count_q;
  logic          queue_pop;
  record_t       head;
  logic          head_ready;

  assign head       = queue_q[queue_read_q];
  assign head_ready = queue_count_q != 3'd0;

  // The dropped burst's records are the newest, so they leave from the tail.
  logic [2:0] purged_records;
  logic       head_purged;

  always_comb begin
    purged_records = 3'd0;
    for (int slot = 0; slot < 4; slot++) begin
      if (3'(2'(slot) - queue_read_q) < queue_count_q && queue_q[slot].tag == purge_tag_q) begin
        purged_records = purged_records + 3'd1;
      end
    end
    if (!purge_q) begin
      purged_records = 3'd0;
    end
  end

  assign head_purged = purge_q && head_ready && head.tag == purge_tag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_q       <= '0;
      queue_write_q <= 2'd0;
      queue_read_q  <= 2'd0;
      queue_count_q <= 3'd0;
    end else begin
      if (record_write) begin
        queue_q[queue_write_q] <= record_q;
      end
      queue_write_q <= queue_write_q + 2'(record_write) - 2'(purged_records);
      if (queue_pop) begin
        queue_read_q <= queue_read_q + 2'd1;
      end
      queue_count_q <= queue_count_q + {2'd0, record_write} - {2'd0, queue_pop} - purged_records;
    end
  end

  // SUMS HELD FOR THE FINISHER
  // The sums of an accepted run are taken once its last products are in, or
  // at the latest just before a new run restarts them. The correlation is
  // held already turned into the right half plane, which the CORDIC starts
  // from with half a cycle of phase.
  logic               capture_pending_q;
  logic [1:0]         pending_tag_q;
  logic               capture;
  logic               held_q;
  logic [1:0]         held_tag_q;
  logic               held_half_turn_q;
  logic signed [20:0] held_start_x_q;
  logic signed [20:0] held_start_y_q;
  logic signed [36:0] held_gardner_q;
  logic signed [35:0] held_power_q;
  logic [3:0]         held_shift_q;
  logic               finish_load;

  // One shift s for both sums keeps the ratio of E24 to W24.
  logic [35:0] magnitude;
  logic [3:0]  scale_shift;

  assign magnitude = 36'(power_q) | (gardner_q[36] ? ~gardner_q[35:0] : gardner_q[35:0]);

  always_comb begin
    scale_shift = 4'd0;
    for (int bit_index = SCALE_BITS; bit_index < 36; bit_index++) begin
      if (magnitude[bit_index]) begin
        scale_shift = 4'(bit_index - SCALE_BITS + 1);
      end
    end
  end

  assign capture = capture_pending_q && (!(multiply_valid_q || product_valid_q || add_valid_q || carry_valid_q) || first_load);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pending_q <= 1'b0;
      pending_tag_q     <= 2'd0;
      held_q            <= 1'b0;
      held_tag_q        <= 2'd0;
      held_half_turn_q  <= 1'b0;
      held_start_x_q    <= '0;
      held_start_y_q    <= '0;
      held_gardner_q    <= '0;
      held_power_q      <= '0;
      held_shift_q      <= 4'd0;
    end else begin
      capture_pending_q <= entry_valid || (capture_pending_q && !capture && !(purge_q && pending_tag_q == purge_tag_q));
      if (entry_valid) begin
        pending_tag_q <= tag_now;
      end
      if (capture && !(purge_q && pending_tag_q == purge_tag_q)) begin
        held_q           <= 1'b1;
        held_tag_q       <= pending_tag_q;
        held_half_turn_q <= corr_re_q[20];
        held_start_x_q   <= corr_re_q[20] ? -corr_re_q : corr_re_q;
        held_start_y_q   <= corr_re_q[20] ? -corr_im_q : corr_im_q;
        held_gardner_q   <= gardner_q;
        held_power_q     <= power_q;
        held_shift_q     <= scale_shift;
      end else if (finish_load || (purge_q && held_tag_q == purge_tag_q)) begin
        held_q <= 1'b0;
      end
    end
  end

  // BLOCK SCALING
  // Rounding by s is split as round(x, s) = ((2x >>> s) + 1) >>> 1, which
  // also holds for s = 0. The shift is taken at the load and the increment at
  // the push, so no wide adder follows the shifter.
  logic signed [23:0] prescaled_gardner;
  logic signed [23:0] prescaled_power;

  assign prescaled_gardner = 24'((38'(held_gardner_q) <<< 1) >>> held_shift_q);
  assign prescaled_power   = 24'((37'(held_power_q) <<< 1) >>> held_shift_q);

  // CORDIC
  // Each iteration takes two cycles, because a variable shift and a 26-bit
  // add do not fit in one. The first cycle shifts and selects the sign of
  // each addend, so that the second is a plain add with a carry in.
  typedef enum logic [1:0] {
    FINISH_IDLE,
    FINISH_SHIFT,
    FINISH_ROTATE,
    FINISH_END
  } finish_state_t;

  finish_state_t      finish_q;
  logic [3:0]         step_q;
  logic signed [25:0] cordic_x_q;
  logic signed [25:0] cordic_y_q;
  logic [23:0]        cordic_z_q;
  logic [25:0]        addend_x_q;
  logic [25:0]        addend_y_q;
  logic [23:0]        addend_z_q;
  logic               negative_q;        // y < 0, so x and z subtract
  logic signed [23:0] prescaled_gardner_q;
  logic signed [23:0] prescaled_power_q;

  logic [23:0] angle;

  always_comb begin
    case (step_q)
      4'd0:    angle = 24'd2097152;
      4'd1:    angle = 24'd1238021;
      4'd2:    angle = 24'd654136;
      4'd3:    angle = 24'd332050;
      4'd4:    angle = 24'd166669;
      4'd5:    angle = 24'd83416;
      4'd6:    angle = 24'd41718;
      4'd7:    angle = 24'd20860;
      4'd8:    angle = 24'd10430;
      4'd9:    angle = 24'd5215;
      4'd10:   angle = 24'd2608;
      4'd11:   angle = 24'd1304;
      4'd12:   angle = 24'd652;
      4'd13:   angle = 24'd326;
      4'd14:   angle = 24'd163;
      default: angle = 24'd81;
    endcase
  end

  logic signed [25:0] shifted_x;
  logic signed [25:0] shifted_y;
  logic signed [25:0] next_x;
  logic signed [25:0] next_y;
  logic [23:0]        next_z;

  assign shifted_x = cordic_x_q >>> step_q;
  assign shifted_y = cordic_y_q >>> step_q;
  assign next_x    = cordic_x_q + addend_x_q + 26'(negative_q);
  assign next_y    = cordic_y_q + addend_y_q + 26'(!negative_q);
  assign next_z    = cordic_z_q + addend_z_q + 24'(negative_q);

  // ROUNDING
  logic [23:0] rounded_gardner;
  logic [23:0] rounded_power;

  assign rounded_gardner = 24'((25'(prescaled_gardner_q) + 25'sd1) >>> 1);
  assign rounded_power   = 24'((25'(prescaled_power_q) + 25'sd1) >>> 1);

  // FINISHER
  logic last_step;

  assign last_step   = step_q == 4'(CORDIC_STEPS - 1);
  assign finish_load = finish_q == FINISH_IDLE && head_ready && head.valid && held_q && !head_purged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_q            <= FINISH_IDLE;
      step_q              <= 4'd0;
      cordic_x_q          <= '0;
      cordic_y_q          <= '0;
      cordic_z_q          <= 24'd0;
      addend_x_q          <= '0;
      addend_y_q          <= '0;
      addend_z_q          <= '0;
      negative_q          <= 1'b0;
      prescaled_gardner_q <= '0;
      prescaled_power_q   <= '0;
    end else if (head_purged) begin
      finish_q <= FINISH_IDLE;
    end else begin
      case (finish_q)
        FINISH_IDLE: begin
          if (finish_load) begin
            finish_q            <= FINISH_SHIFT;
            step_q              <= 4'd0;
            cordic_x_q          <= 26'(held_start_x_q) <<< CORDIC_GUARD;
            cordic_y_q          <= 26'(held_start_y_q) <<< CORDIC_GUARD;
            cordic_z_q          <= {held_half_turn_q, 23'd0};
            prescaled_gardner_q <= prescaled_gardner;
            prescaled_power_q   <= prescaled_power;
          end else if (head_ready && head.invalid && head.last) begin
            finish_q <= FINISH_END;
          end
        end
        FINISH_SHIFT: begin
          finish_q   <= FINISH_ROTATE;
          negative_q <= cordic_y_q[25];
          addend_x_q <= cordic_y_q[25] ? ~shifted_y : shifted_y;
          addend_y_q <= cordic_y_q[25] ? shifted_x : ~shifted_x;
          addend_z_q <= cordic_y_q[25] ? ~angle : angle;
        end
        FINISH_ROTATE: begin
          step_q     <= step_q + 4'd1;
          cordic_x_q <= next_x;
          cordic_y_q <= next_y;
          cordic_z_q <= next_z;
          if (!last_step) begin
            finish_q <= FINISH_SHIFT;
          end else if (head.last) begin
            finish_q <= FINISH_END;
          end else begin
            finish_q <= FINISH_IDLE;
          end
        end
        FINISH_END: begin
          finish_q <= FINISH_IDLE;
        end
      endcase
    end
  end

  assign queue_pop = !head_purged
                  && ((finish_q == FINISH_IDLE && head_ready && !head.valid && !(head.invalid && head.last))
                   || (finish_q == FINISH_ROTATE && last_step && !head.last)
                   || finish_q == FINISH_END);

  // MEASUREMENT OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_push <= 1'b0;
      meas      <= '0;
    end else begin
      meas_push <= 1'b0;
      meas      <= '0;
      meas.tag   <= head.tag;
      meas.block <= head.block;
      if (finish_q == FINISH_IDLE && head_ready && !head.valid && !head_purged) begin
        meas_push  <= 1'b1;
        meas.last  <= !head.invalid;
        meas.ok    <= !head.invalid && head.ok;
      end
      if (finish_q == FINISH_ROTATE && last_step && !head_purged) begin
        meas_push  <= 1'b1;
        meas.valid <= 1'b1;
        meas.phase <= next_z;
        meas.ted   <= rounded_gardner;
        meas.power <= rounded_power;
      end
      if (finish_q == FINISH_END && !head_purged) begin
        meas_push <= 1'b1;
        meas.last <= 1'b1;
        meas.ok   <= head.ok;
      end
    end
  end

  // CLOCK ENABLE
  assign clk_en = tap_valid || tap_open || tap_close || multiply_valid_q || product_valid_q || add_valid_q || carry_valid_q
               || capture_pending_q || record_write || head_ready || finish_q != FINISH_IDLE
               || meas_push || bad_pilot_run || purge_q;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(meas_push && meas_full));
  assert property (@(posedge clk) disable iff (!rst_n) !(record_write && queue_count_q == 3'd4 && !queue_pop));
  assert property (@(posedge clk) disable iff (!rst_n) !(capture && held_q && !finish_load));
  assert property (@(posedge clk) disable iff (!rst_n) !(entry_valid && capture_pending_q));
  assert property (@(posedge clk) disable iff (!rst_n) !(entry_valid && entry_invalid));

endmodule
