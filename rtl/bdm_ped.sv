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
  input  logic        meas_full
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
  assign good_after      = aligned_after && length_after == run_samples;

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
  logic        even_sample;
  logic        negate;
  logic [15:0] last_even_i_q;
  logic [15:0] last_even_q_q;
  logic [15:0] last_odd_i_q;
  logic [15:0] last_odd_q_q;

  assign even_sample = pilot_sample && !run_index[0];
  assign negate      = pattern[run_index[4:1]];

  logic               operand_valid_q;
  logic               operand_first_q;
  logic               operand_negate_q;
  logic signed [15:0] operand_i_q;
  logic signed [15:0] operand_q_q;
  logic signed [16:0] operand_diff_i_q;  // y(2i-2) - y(2i)
  logic signed [16:0] operand_diff_q_q;
  logic signed [15:0] operand_mid_i_q;   // y(2i-1)
  logic signed [15:0] operand_mid_q_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_even_i_q    <= 16'd0;
      last_even_q_q    <= 16'd0;
      last_odd_i_q     <= 16'd0;
      last_odd_q_q     <= 16'd0;
      operand_valid_q  <= 1'b0;
      operand_first_q  <= 1'b0;
      operand_negate_q <= 1'b0;
      operand_i_q      <= '0;
      operand_q_q      <= '0;
      operand_diff_i_q <= '0;
      operand_diff_q_q <= '0;
      operand_mid_i_q  <= '0;
      operand_mid_q_q  <= '0;
    end else begin
      operand_valid_q <= even_sample;
      if (even_sample) begin
        last_even_i_q    <= tap_i;
        last_even_q_q    <= tap_q;
        operand_first_q  <= run_index == 5'd0;
        operand_negate_q <= negate;
        operand_i_q      <= tap_i;
        operand_q_q      <= tap_q;
        operand_diff_i_q <= $signed({last_even_i_q[15], last_even_i_q}) - $signed({tap_i[15], tap_i});
        operand_diff_q_q <= $signed({last_even_q_q[15], last_even_q_q}) - $signed({tap_q[15], tap_q});
        operand_mid_i_q  <= last_odd_i_q;
        operand_mid_q_q  <= last_odd_q_q;
      end
      if (pilot_sample && run_index[0]) begin
        last_odd_i_q <= tap_i;
        last_odd_q_q <= tap_q;
      end
    end
  end

  // PRODUCTS
  // Each 16 x 17 product is split at bit 8 of its 16-bit operand, and the two
  // halves are added a cycle later, to keep each stage within the period.
  logic signed [17:0] corr_sum;
  logic signed [17:0] corr_difference;
  logic signed [17:0] corr_term_re;
  logic signed [17:0] corr_term_im;

  assign corr_sum        = 18'(operand_i_q) + 18'(operand_q_q);
  assign corr_difference = 18'(operand_q_q) - 18'(operand_i_q);
  assign corr_term_re    = operand_negate_q ? -corr_sum : corr_sum;
  assign corr_term_im    = operand_negate_q ? -corr_difference : corr_difference;

  logic               product_valid_q;
  logic               product_first_q;
  logic signed [17:0] product_corr_re_q;
  logic signed [17:0] product_corr_im_q;
  logic signed [23:0] square_i_high_q;
  logic signed [23:0] square_i_low_q;
  logic signed [23:0] square_q_high_q;
  logic signed [23:0] square_q_low_q;
  logic signed [24:0] gardner_i_high_q;
  logic signed [24:0] gardner_i_low_q;
  logic signed [24:0] gardner_q_high_q;
  logic signed [24:0] gardner_q_low_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q   <= 1'b0;
      product_first_q   <= 1'b0;
      product_corr_re_q <= '0;
      product_corr_im_q <= '0;
      square_i_high_q   <= '0;
      square_i_low_q    <= '0;
      square_q_high_q   <= '0;
      square_q_low_q    <= '0;
      gardner_i_high_q  <= '0;
      gardner_i_low_q   <= '0;
      gardner_q_high_q  <= '0;
      gardner_q_low_q   <= '0;
    end else begin
      product_valid_q <= operand_valid_q;
      if (operand_valid_q) begin
        product_first_q   <= operand_first_q;
        product_corr_re_q <= corr_term_re;
        product_corr_im_q <= corr_term_im;
        square_i_high_q   <= operand_i_q * $signed(operand_i_q[15:8]);
        square_i_low_q    <= operand_i_q * $signed({1'b0, operand_i_q[7:0]});
        square_q_high_q   <= operand_q_q * $signed(operand_q_q[15:8]);
        square_q_low_q    <= operand_q_q * $signed({1'b0, operand_q_q[7:0]});
        gardner_i_high_q  <= operand_diff_i_q * $signed(operand_mid_i_q[15:8]);
        gardner_i_low_q   <= operand_diff_i_q * $signed({1'b0, operand_mid_i_q[7:0]});
        gardner_q_high_q  <= operand_diff_q_q * $signed(operand_mid_q_q[15:8]);
        gardner_q_low_q   <= operand_diff_q_q * $signed({1'b0, operand_mid_q_q[7:0]});
      end
    end
  end

  // ACCUMULATORS
  logic signed [32:0] power_term;
  logic signed [33:0] gardner_term;

  assign power_term = 33'(square_i_high_q) * 33'sd256 + 33'(square_i_low_q)
                    + 33'(square_q_high_q) * 33'sd256 + 33'(square_q_low_q);
  assign gardner_term = 34'(gardner_i_high_q) * 34'sd256 + 34'(gardner_i_low_q)
                      + 34'(gardner_q_high_q) * 34'sd256 + 34'(gardner_q_low_q);

  logic signed [20:0] corr_re_q;
  logic signed [20:0] corr_im_q;
  logic signed [36:0] gardner_q;
  logic signed [35:0] power_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_re_q <= '0;
      corr_im_q <= '0;
      gardner_q <= '0;
      power_q   <= '0;
    end else if (product_valid_q) begin
      if (product_first_q) begin
        corr_re_q <= 21'(product_corr_re_q);
        corr_im_q <= 21'(product_corr_im_q);
        gardner_q <= '0;
        power_q   <= 36'(power_term);
      end else begin
        corr_re_q <= corr_re_q + 21'(product_corr_re_q);
        corr_im_q <= corr_im_q + 21'(product_corr_im_q);
        gardner_q <= gardner_q + 37'(gardner_term);
        power_q   <= power_q + 36'(power_term);
      end
    end
  end

  // ENTRY RECORDS
  // A record is kept one cycle before it is queued, so that the sums of a run
  // that ends at this tap are complete when they are captured with it.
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

  assign record_write = record_q.valid || record_q.invalid || record_q.last;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_q       <= '0;
      queue_write_q <= 2'd0;
      queue_read_q  <= 2'd0;
      queue_count_q <= 3'd0;
    end else begin
      if (record_write) begin
        queue_q[queue_write_q] <= record_q;
        queue_write_q          <= queue_write_q + 2'd1;
      end
      if (queue_pop) begin
        queue_read_q <= queue_read_q + 2'd1;
      end
      queue_count_q <= queue_count_q + {2'd0, record_write} - {2'd0, queue_pop};
    end
  end

  // SUMS HELD FOR THE FINISHER
  logic               held_q;
  logic signed [20:0] held_corr_re_q;
  logic signed [20:0] held_corr_im_q;
  logic signed [36:0] held_gardner_q;
  logic signed [35:0] held_power_q;
  logic               finish_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q         <= 1'b0;
      held_corr_re_q <= '0;
      held_corr_im_q <= '0;
      held_gardner_q <= '0;
      held_power_q   <= '0;
    end else begin
      if (record_q.valid) begin
        held_q         <= 1'b1;
        held_corr_re_q <= corr_re_q;
        held_corr_im_q <= corr_im_q;
        held_gardner_q <= gardner_q;
        held_power_q   <= power_q;
      end else if (finish_load) begin
        held_q <= 1'b0;
      end
    end
  end

  // BLOCK SCALING
  // One shift for both sums keeps the ratio of E24 to W24.
  logic [35:0] magnitude;
  logic [3:0]  scale_shift;

  assign magnitude = 36'(held_power_q) | (held_gardner_q[36] ? ~held_gardner_q[35:0] : held_gardner_q[35:0]);

  always_comb begin
    scale_shift = 4'd0;
    for (int bit_index = SCALE_BITS; bit_index < 36; bit_index++) begin
      if (magnitude[bit_index]) begin
        scale_shift = 4'(bit_index - SCALE_BITS + 1);
      end
    end
  end

  // CORDIC
  typedef enum logic [1:0] {
    FINISH_IDLE,
    FINISH_ROTATE,
    FINISH_END
  } finish_state_t;

  finish_state_t      finish_q;
  logic [3:0]         step_q;
  logic signed [25:0] cordic_x_q;
  logic signed [25:0] cordic_y_q;
  logic [23:0]        cordic_z_q;
  logic [3:0]         shift_q;
  logic signed [36:0] scale_gardner_q;
  logic signed [35:0] scale_power_q;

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
  assign next_x    = cordic_y_q[25] ? cordic_x_q - shifted_y : cordic_x_q + shifted_y;
  assign next_y    = cordic_y_q[25] ? cordic_y_q + shifted_x : cordic_y_q - shifted_x;
  assign next_z    = cordic_y_q[25] ? cordic_z_q - angle : cordic_z_q + angle;

  // Start in the right half plane by a rotation of half a cycle.
  logic signed [20:0] start_re;
  logic signed [20:0] start_im;

  assign start_re = held_corr_re_q[20] ? -held_corr_re_q : held_corr_re_q;
  assign start_im = held_corr_re_q[20] ? -held_corr_im_q : held_corr_im_q;

  // ROUNDING
  logic [23:0] rounded_gardner;
  logic [23:0] rounded_power;

  always_comb begin
    rounded_gardner = 24'(scale_gardner_q);
    rounded_power   = 24'(scale_power_q);
    if (shift_q != 4'd0) begin
      rounded_gardner = 24'((scale_gardner_q + (37'sd1 <<< (shift_q - 4'd1))) >>> shift_q);
      rounded_power   = 24'((scale_power_q + (36'sd1 <<< (shift_q - 4'd1))) >>> shift_q);
    end
  end

  // FINISHER
  logic last_step;

  assign last_step   = step_q == 4'(CORDIC_STEPS - 1);
  assign finish_load = finish_q == FINISH_IDLE && head_ready && head.valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_q        <= FINISH_IDLE;
      step_q          <= 4'd0;
      cordic_x_q      <= '0;
      cordic_y_q      <= '0;
      cordic_z_q      <= 24'd0;
      shift_q         <= 4'd0;
      scale_gardner_q <= '0;
      scale_power_q   <= '0;
    end else begin
      unique case (finish_q)
        FINISH_IDLE: begin
          if (finish_load) begin
            finish_q        <= FINISH_ROTATE;
            step_q          <= 4'd0;
            cordic_x_q      <= 26'(start_re) <<< CORDIC_GUARD;
            cordic_y_q      <= 26'(start_im) <<< CORDIC_GUARD;
            cordic_z_q      <= {held_corr_re_q[20], 23'd0};
            shift_q         <= scale_shift;
            scale_gardner_q <= held_gardner_q;
            scale_power_q   <= held_power_q;
          end else if (head_ready && head.invalid && head.last) begin
            finish_q <= FINISH_END;
          end
        end
        FINISH_ROTATE: begin
          step_q     <= step_q + 4'd1;
          cordic_x_q <= next_x;
          cordic_y_q <= next_y;
          cordic_z_q <= next_z;
          if (last_step) begin
            finish_q <= head.last ? FINISH_END : FINISH_IDLE;
          end
        end
        FINISH_END: begin
          finish_q <= FINISH_IDLE;
        end
      endcase
    end
  end

  assign queue_pop = (finish_q == FINISH_IDLE && head_ready && !head.valid && !(head.invalid && head.last))
                  || (finish_q == FINISH_ROTATE && last_step && !head.last)
                  || finish_q == FINISH_END;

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
      if (finish_q == FINISH_IDLE && head_ready && !head.valid) begin
        meas_push  <= 1'b1;
        meas.last  <= !head.invalid;
        meas.ok    <= !head.invalid && head.ok;
      end
      if (finish_q == FINISH_ROTATE && last_step) begin
        meas_push  <= 1'b1;
        meas.valid <= 1'b1;
        meas.phase <= next_z;
        meas.ted   <= rounded_gardner;
        meas.power <= rounded_power;
      end
      if (finish_q == FINISH_END) begin
        meas_push <= 1'b1;
        meas.last <= 1'b1;
        meas.ok   <= head.ok;
      end
    end
  end

  // CLOCK ENABLE
  assign clk_en = tap_valid || tap_open || tap_close || operand_valid_q || product_valid_q
               || record_write || head_ready || finish_q != FINISH_IDLE
               || meas_push || bad_pilot_run;

  // CHECKS
  assert property (@(posedge clk) !(meas_push && meas_full));
  assert property (@(posedge clk) !(record_write && queue_count_q == 3'd4 && !queue_pop));
  assert property (@(posedge clk) !(record_q.valid && held_q && !finish_load));
  assert property (@(posedge clk) !(entry_valid && entry_invalid));

endmodule
