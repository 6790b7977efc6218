// Burst framing, row assembly and closing rules of the sample store writer.
module bdm_writer
  import bdm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         clk_en,

  input  logic         in_valid,
  input  logic [15:0]  in_i,
  input  logic [15:0]  in_q,
  input  logic         in_sob,
  input  logic         in_eob,
  input  logic         in_pilot,

  input  cfg_t [3:0]   ctx,

  output logic         open_req,
  input  logic         open_ack,
  input  logic         open_ok,
  input  logic [1:0]   open_tag,
  input  logic         open_side,
  input  logic         open_reopened,

  output logic         close_req,
  output logic [1:0]   close_tag,
  output logic         close_ok,
  output logic [1:0]   close_reason,
  output logic [10:0]  close_symbols,
  output logic [5:0]   close_blocks,

  output logic         stray_mark,

  input  logic         rep_active,
  input  logic         rep_side,
  input  logic [8:0]   rep_low_row,

  output logic         row_wr,
  output logic         row_side,
  output logic         row_wr_next,
  output logic         row_side_next,
  output logic [8:0]   row_addr,
  output logic [127:0] row_data,

  output logic         tap_valid,
  output logic [1:0]   tap_tag,
  output logic [10:0]  tap_index,
  output logic [15:0]  tap_i,
  output logic [15:0]  tap_q,
  output logic         tap_pilot,
  output logic         tap_open,
  output logic         tap_close,
  output logic         tap_close_ok
);

  localparam logic [1:0] CLOSE_END_MARK   = 2'd0;
  localparam logic [1:0] CLOSE_START_MARK = 2'd1;
  localparam logic [1:0] CLOSE_LENGTH     = 2'd2;
  localparam logic [1:0] CLOSE_OVERRUN    = 2'd3;

  // The rest of a refused or overrun burst, up to its chn_eob or the next
  // chn_sob, is discarded, so its marks are not counted as stray.
  typedef enum logic [1:0] {
    IDLE,
    OPENING,
    WRITING,
    DISCARD
  } writer_mode_t;

  writer_mode_t mode_q;

  // A sample is framed in its arrival cycle and stored one cycle later, when
  // the open acknowledge of a new burst is there.
  logic        stage_valid_q;
  logic [15:0] stage_i_q;
  logic [15:0] stage_q_q;
  logic        stage_eob_q;
  logic        stage_pilot_q;
  logic        stage_length_end_q;     // sample reaches 2 x LEN_MAX
  logic        stage_length_ok_q;      // LEN_MIN <= S <= LEN_MAX with the sample

  // BURST IN PROGRESS
  logic [1:0]  tag_q;
  logic        side_q;
  logic        reopened_q;
  logic [10:0] index_q;                // samples of the burst before the staged one
  logic [9:0]  phase_q;                // symbol position in its pilot period
  logic [5:0]  blocks_q;
  logic [10:0] len_min_q;              // limits of the burst, copied from its context
  logic [10:0] len_max_q;
  logic [9:0]  phase_last_q;           // P - 1, with P = 1,024 wrapping to 1,023

  // FRAMING
  logic burst_open;
  logic start_close;

  assign burst_open  = mode_q == WRITING;
  assign start_close = in_valid && in_sob && burst_open;
  assign open_req    = in_valid && in_sob;

  // LENGTH CHECKS
  // A sample is checked against the limits in its arrival cycle, from the
  // registers of the burst that it joins. The first sample of a burst can
  // meet neither limit.
  logic [11:0] last_index;
  logic [10:0] symbols_next;
  logic        joins_burst;

  assign last_index   = {len_max_q, 1'b0} - 12'd1;
  assign symbols_next = {1'b0, index_q[10:1]} + {10'd0, index_q[0]};
  assign joins_burst  = burst_open && !in_sob;

  // STORE STAGE
  logic        open_accepted;
  logic        sample_taken;
  logic [1:0]  tag_now;
  logic        side_now;
  logic [1:0]  lane;
  logic [8:0]  row;
  logic [10:0] symbols;
  logic        period_start;
  logic [5:0]  blocks_now;
  logic        end_ok;
  logic        ends;
  logic        row_due;
  logic        meets_replay;
  logic        overrun;
  logic        late_park;
  logic        store_close;

  assign open_accepted = mode_q == OPENING && open_ok;
  assign sample_taken  = stage_valid_q && (burst_open || open_accepted);
  assign tag_now       = mode_q == OPENING ? open_tag : tag_q;
  assign side_now      = mode_q == OPENING ? open_side : side_q;

  assign lane         = index_q[1:0];
  assign row          = index_q[10:2];
  assign symbols      = {1'b0, index_q[10:1]} + {10'd0, stage_valid_q && index_q[0]};
  assign period_start = stage_valid_q && index_q[0] && phase_q == 10'd0;
  assign blocks_now   = blocks_q + {5'd0, period_start};

  assign end_ok = stage_eob_q && stage_length_ok_q;
  assign ends   = sample_taken && (stage_eob_q || stage_length_end_q);

  // The last, partial row is written only for a burst that is delivered. A
  // last row that meets the replay is parked until the replay has passed it,
  // so only an earlier row can overrun.
  assign row_due      = sample_taken && (ends ? end_ok : lane == 2'd3);
  assign meets_replay = row_due && reopened_q && rep_active && rep_side == side_q && row >= rep_low_row;
  assign overrun      = meets_replay && !ends;
  assign late_park    = meets_replay && ends;
  assign store_close  = ends || overrun;

  // CLOSE
  assign close_req     = start_close || store_close;
  assign close_tag     = tag_now;
  assign close_ok      = store_close && end_ok && !overrun;
  assign close_symbols = symbols;
  assign close_blocks  = blocks_now;

  always_comb begin
    if (overrun) begin
      close_reason = CLOSE_OVERRUN;
    end else if (start_close) begin
      close_reason = CLOSE_START_MARK;
    end else if (stage_eob_q) begin
      close_reason = CLOSE_END_MARK;
    end else begin
      close_reason = CLOSE_LENGTH;
    end
  end

  // MODE AND COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q             <= IDLE;
      stage_valid_q      <= 1'b0;
      stage_i_q          <= 16'd0;
      stage_q_q          <= 16'd0;
      stage_eob_q        <= 1'b0;
      stage_pilot_q      <= 1'b0;
      stage_length_end_q <= 1'b0;
      stage_length_ok_q  <= 1'b0;
      tag_q              <= 2'd0;
      side_q             <= 1'b0;
      reopened_q         <= 1'b0;
      index_q            <= 11'd0;
      phase_q            <= 10'd0;
      blocks_q           <= 6'd0;
      len_min_q          <= 11'd0;
      len_max_q          <= 11'd0;
      phase_last_q       <= 10'd0;
    end else begin
      stage_valid_q <= in_valid && (in_sob || burst_open);
      if (in_valid) begin
        stage_i_q          <= in_i;
        stage_q_q          <= in_q;
        stage_eob_q        <= in_eob;
        stage_pilot_q      <= in_pilot;
        stage_length_end_q <= joins_burst && {1'b0, index_q} == last_index;
        stage_length_ok_q  <= joins_burst && symbols_next >= len_min_q && symbols_next <= len_max_q;
      end

      if (open_req) begin
        mode_q   <= OPENING;
        index_q  <= 11'd0;
        phase_q  <= 10'd0;
        blocks_q <= 6'd0;
      end else if (overrun) begin
        mode_q <= DISCARD;
      end else if (store_close) begin
        mode_q <= IDLE;
      end else if (sample_taken) begin
        mode_q   <= WRITING;
        index_q  <= index_q + 11'd1;
        blocks_q <= blocks_now;
        if (index_q[0]) begin
          phase_q <= phase_q == phase_last_q ? 10'd0 : phase_q + 10'd1;
        end
      end else if (mode_q == OPENING) begin
        mode_q <= stage_eob_q ? IDLE : DISCARD;
      end else if (mode_q == DISCARD && in_valid && in_eob) begin
        mode_q <= IDLE;
      end

      if (open_accepted) begin
        tag_q        <= open_tag;
        side_q       <= open_side;
        reopened_q   <= open_reopened;
        len_min_q    <= ctx[open_tag].len_min;
        len_max_q    <= ctx[open_tag].len_max;
        phase_last_q <= ctx[open_tag].period[9:0] - 10'd1;
      end
    end
  end

  // LATE LAST ROW
  // The parked row is copied out of the assembly in the cycle after the park,
  // before the next sample can reach it. It waits while the replay that it met
  // still reads at or below its row. Once that replay has left the side the
  // row goes at the next cycle without a row write of the assembly, well
  // before the parked burst's own replay reads it.
  logic         live_wr_next;
  logic         late_q;
  logic         late_load_q;
  logic         late_wait_q;
  logic         late_side_q;
  logic         late_write_q;
  logic [8:0]   late_addr_q;
  logic [127:0] late_data_q;
  logic         late_replay_here;
  logic         late_go;
  logic [8:0]   assembly_addr_q;
  logic [127:0] assembly_data_q;

  assign live_wr_next     = row_due && !meets_replay;
  assign late_replay_here = rep_active && rep_side == late_side_q;
  assign late_go          = late_q && !late_load_q && !live_wr_next
                            && !(late_wait_q && late_replay_here && late_addr_q >= rep_low_row);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_q       <= 1'b0;
      late_load_q  <= 1'b0;
      late_wait_q  <= 1'b0;
      late_side_q  <= 1'b0;
      late_write_q <= 1'b0;
      late_addr_q  <= 9'd0;
      late_data_q  <= '0;
    end else begin
      late_load_q  <= late_park;
      late_write_q <= late_go;
      if (late_park) begin
        late_q      <= 1'b1;
        late_wait_q <= 1'b1;
        late_side_q <= side_q;
      end else begin
        if (late_go) begin
          late_q <= 1'b0;
        end
        if (!late_replay_here) begin
          late_wait_q <= 1'b0;
        end
      end
      if (late_load_q) begin
        late_addr_q <= assembly_addr_q;
        late_data_q <= assembly_data_q;
      end
    end
  end

  // ROW ASSEMBLY
  assign row_wr_next   = live_wr_next || late_go;
  assign row_side_next = late_go ? late_side_q : sample_taken ? side_now : row_side;
  assign row_addr      = late_write_q ? late_addr_q : assembly_addr_q;
  assign row_data      = late_write_q ? late_data_q : assembly_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly_data_q <= '0;
      assembly_addr_q <= 9'd0;
      row_wr          <= 1'b0;
      row_side        <= 1'b0;
    end else begin
      row_wr   <= row_wr_next;
      row_side <= row_side_next;
      if (sample_taken) begin
        // Words take constant slices, because a lane-indexed slice becomes a shift with a negative
        // offset in the Yosys netlist, which Verilator reads as zero for every lane but the first.
        for (int word = 0; word < 4; word++) begin
          if (lane == 2'(word)) begin
            assembly_data_q[32*word +: 32] <= {stage_q_q, stage_i_q};
          end else if (lane == 2'd0) begin
            assembly_data_q[32*word +: 32] <= '0;
          end
        end
        assembly_addr_q <= row;
      end
    end
  end

  // DETECTOR TAP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid    <= 1'b0;
      tap_tag      <= 2'd0;
      tap_index    <= 11'd0;
      tap_i        <= 16'd0;
      tap_q        <= 16'd0;
      tap_pilot    <= 1'b0;
      tap_open     <= 1'b0;
      tap_close    <= 1'b0;
      tap_close_ok <= 1'b0;
      stray_mark   <= 1'b0;
    end else begin
      tap_valid    <= sample_taken;
      tap_open     <= open_accepted;
      tap_close    <= close_req;
      tap_close_ok <= close_ok;
      stray_mark   <= in_valid && !in_sob && mode_q == IDLE && (in_eob || in_pilot);
      if (sample_taken || close_req) begin
        tap_tag <= tag_now;
      end
      if (sample_taken) begin
        tap_index <= index_q;
        tap_i     <= stage_i_q;
        tap_q     <= stage_q_q;
        tap_pilot <= stage_pilot_q;
      end
    end
  end

  // CLOCK ENABLE
  assign clk_en = in_valid || stage_valid_q || row_wr || late_q || late_load_q || tap_valid || tap_open || tap_close
                  || stray_mark;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(start_close && store_close));
  assert property (@(posedge clk) disable iff (!rst_n) !(stage_valid_q && mode_q == OPENING) || open_ack);
  assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && stage_valid_q));
  assert property (@(posedge clk) disable iff (!rst_n) !(late_park && late_q));
  assert property (@(posedge clk) disable iff (!rst_n) !(late_q && live_wr_next && side_q == late_side_q));
  assert property (@(posedge clk) disable iff (!rst_n) !(late_load_q && sample_taken));

endmodule
