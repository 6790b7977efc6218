// Register ring node with the ring-side configuration and status registers.
module bdm_ring
  import bdm_pkg::*;
(
  input  logic       clk,
  input  logic       free_clk,
  input  logic       rst_n,
  output logic       clk_en,

  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,

  output cfg_t       cfg,
  output logic       cfg_send,
  input  logic       cfg_busy,
  input  logic       copy_wanted,
  input  status_t    status
);

  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_READ  = 8'h02;
  localparam logic [7:0] SERVED        = 8'h80;

  localparam logic [2:0] BYTE_COMMAND  = 3'd0;
  localparam logic [2:0] BYTE_HOPS     = 3'd1;
  localparam logic [2:0] BYTE_ADDRESS  = 3'd2;
  localparam logic [2:0] BYTE_DATA_HI  = 3'd3;
  localparam logic [2:0] BYTE_DATA_MID = 3'd4;
  localparam logic [2:0] BYTE_DATA_LO  = 3'd5;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID              = 8'h00;
  localparam logic [7:0] ADDR_VERSION         = 8'h01;
  localparam logic [7:0] ADDR_PILOT_PERIOD    = 8'h02;
  localparam logic [7:0] ADDR_PILOT_HALF      = 8'h03;
  localparam logic [7:0] ADDR_PILOT_PATTERN   = 8'h04;
  localparam logic [7:0] ADDR_LEN_MIN         = 8'h05;
  localparam logic [7:0] ADDR_LEN_MAX         = 8'h06;
  localparam logic [7:0] ADDR_OUT_SHIFT       = 8'h07;
  localparam logic [7:0] ADDR_TED_GAIN        = 8'h08;
  localparam logic [7:0] ADDR_P0_THETA        = 8'h09;
  localparam logic [7:0] ADDR_P0_OMEGA        = 8'h0A;
  localparam logic [7:0] ADDR_P0_ALPHA        = 8'h0B;
  localparam logic [7:0] ADDR_Q_ALPHA         = 8'h0C;
  localparam logic [7:0] ADDR_P0_TAU          = 8'h0D;
  localparam logic [7:0] ADDR_P0_DELTA        = 8'h0E;
  localparam logic [7:0] ADDR_Q_DELTA         = 8'h0F;
  localparam logic [7:0] ADDR_RECIP_PERIOD    = 8'h10;
  localparam logic [7:0] ADDR_RECIP_PERIOD_SQ = 8'h11;
  localparam logic [7:0] ADDR_CONFIG_STATE    = 8'h12;
  localparam logic [7:0] ADDR_DELIVERED       = 8'h20;
  localparam logic [7:0] ADDR_DROP_NO_SIDE    = 8'h21;
  localparam logic [7:0] ADDR_DROP_MALFORMED  = 8'h22;
  localparam logic [7:0] ADDR_DROP_OVERRUN    = 8'h23;
  localparam logic [7:0] ADDR_STRAY_MARKS     = 8'h24;
  localparam logic [7:0] ADDR_BAD_PILOT_RUNS  = 8'h25;

  localparam logic [23:0] BLOCK_ID      = 24'h42444D;
  localparam logic [23:0] BLOCK_VERSION = 24'h000100;

  // RESET VALUES
  localparam logic [10:0] RESET_PERIOD    = 11'd64;
  localparam logic [2:0]  RESET_HALF      = 3'd3;
  localparam logic [14:0] RESET_PATTERN   = 15'h4B3A;
  localparam logic [10:0] RESET_LEN_MIN   = 11'd32;
  localparam logic [10:0] RESET_LEN_MAX   = 11'd1024;
  localparam logic [3:0]  RESET_OUT_SHIFT = 4'd6;
  localparam logic [23:0] RESET_TED_GAIN  = 24'h0D6400;
  localparam logic [23:0] RESET_P0_THETA  = 24'h3E8000;
  localparam logic [23:0] RESET_P0_OMEGA  = 24'h400000;
  localparam logic [23:0] RESET_P0_ALPHA  = 24'h080000;
  localparam logic [23:0] RESET_Q_ALPHA   = 24'h000100;
  localparam logic [23:0] RESET_P0_TAU    = 24'h040000;
  localparam logic [23:0] RESET_P0_DELTA  = 24'h004000;
  localparam logic [23:0] RESET_Q_DELTA   = 24'h000040;
  localparam logic [23:0] RESET_RECIP_P   = 24'h200000;    // round(2^27 / 64)
  localparam logic [23:0] RESET_RECIP_P2  = 24'h100000;    // round(2^32 / 64^2)

  // INPUT STAGE
  // These flops run on the free clock, so that a byte wakes the node's gate
  // from a register rather than from the port.
  logic       in_valid_q;
  logic [7:0] in_data_q;
  logic [2:0] in_byte_q;          // position of the byte in its packet
  logic [2:0] next_byte;
  logic       framed_q;           // a cycle without a byte seen since reset

  assign next_byte = (in_valid_q && in_byte_q != BYTE_DATA_LO) ? in_byte_q + 3'd1 : BYTE_COMMAND;

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_data_q  <= '0;
      in_byte_q  <= BYTE_COMMAND;
    end else begin
      in_valid_q <= ring_in_valid;
      if (ring_in_valid) begin
        in_data_q <= ring_in_data;
        in_byte_q <= next_byte;
      end
    end
  end

  // A stream that runs through a ring reset cannot be framed, so bytes pass
  // unchanged and unserved until a cycle with valid low has been seen. The
  // idle flop has no reset on purpose: it watches the port during the reset,
  // so that a packet starting in the first cycle after it is served.
  logic idle_q;

  always_ff @(posedge free_clk) begin
    idle_q <= ~ring_in_valid;
  end

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      framed_q <= 1'b0;
    end else if (idle_q) begin
      framed_q <= 1'b1;
    end
  end

  // PACKET DECODE
  logic in_command;
  logic in_hops;
  logic in_address;
  logic in_data_hi;
  logic in_data_mid;
  logic in_data_lo;
  logic is_request;
  logic hops_zero_next;
  logic packet_request_q;
  logic packet_served_q;
  logic packet_read_q;

  assign in_command  = in_valid_q & framed_q & (in_byte_q == BYTE_COMMAND);
  assign in_hops     = in_valid_q & framed_q & (in_byte_q == BYTE_HOPS);
  assign in_address  = in_valid_q & framed_q & (in_byte_q == BYTE_ADDRESS);
  assign in_data_hi  = in_valid_q & framed_q & (in_byte_q == BYTE_DATA_HI);
  assign in_data_mid = in_valid_q & framed_q & (in_byte_q == BYTE_DATA_MID);
  assign in_data_lo  = in_valid_q & framed_q & (in_byte_q == BYTE_DATA_LO);

  assign is_request = (in_data_q == COMMAND_WRITE) | (in_data_q == COMMAND_READ);

  // The served flag rides on the command byte, which leaves before its hop
  // count is registered. The hop count is therefore tested at the port, where
  // it arrives in the cycle in which the command byte moves to the output.
  assign hops_zero_next = ring_in_valid & (ring_in_data == 8'h00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_request_q <= 1'b0;
      packet_served_q  <= 1'b0;
      packet_read_q    <= 1'b0;
    end else if (in_command) begin
      packet_request_q <= is_request;
      packet_served_q  <= is_request & hops_zero_next;
      packet_read_q    <= in_data_q == COMMAND_READ;
    end
  end

  logic served_read;
  logic served_write;

  assign served_read  = packet_served_q & packet_read_q;
  assign served_write = packet_served_q & ~packet_read_q;

  // WRITE ASSEMBLY
  logic [7:0]  address_q;
  logic [15:0] write_high_q;
  logic [23:0] write_data;
  logic        write_commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_q <= '0;
    end else if (in_address & served_write) begin
      address_q <= in_data_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_high_q <= '0;
    end else if ((in_data_hi | in_data_mid) & served_write) begin
      write_high_q <= {write_high_q[7:0], in_data_q};
    end
  end

  assign write_data   = {write_high_q, in_data_q};
  assign write_commit = in_data_lo & served_write;

  // CONFIGURATION REGISTERS
  logic [10:0] period_q;
  logic [2:0]  half_q;
  logic [14:0] pattern_q;
  logic [10:0] len_min_q;
  logic [10:0] len_max_q;
  logic [3:0]  out_shift_q;
  logic [23:0] ted_gain_q;
  logic [23:0] p0_theta_q;
  logic [23:0] p0_omega_q;
  logic [23:0] p0_alpha_q;
  logic [23:0] q_alpha_q;
  logic [23:0] p0_tau_q;
  logic [23:0] p0_delta_q;
  logic [23:0] q_delta_q;
  logic [23:0] recip_p_q;
  logic [23:0] recip_p2_q;

  // Bits above a field are dropped before the clamp.
  function automatic logic [10:0] clamp_field(logic [10:0] value, logic [10:0] low, logic [10:0] high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  logic period_write;
  logic config_write;

  assign period_write = write_commit & (address_q == ADDR_PILOT_PERIOD);
  assign config_write = write_commit & (address_q >= ADDR_PILOT_PERIOD) & (address_q <= ADDR_Q_DELTA);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_q    <= RESET_PERIOD;
      half_q      <= RESET_HALF;
      pattern_q   <= RESET_PATTERN;
      len_min_q   <= RESET_LEN_MIN;
      len_max_q   <= RESET_LEN_MAX;
      out_shift_q <= RESET_OUT_SHIFT;
      ted_gain_q  <= RESET_TED_GAIN;
      p0_theta_q  <= RESET_P0_THETA;
      p0_omega_q  <= RESET_P0_OMEGA;
      p0_alpha_q  <= RESET_P0_ALPHA;
      q_alpha_q   <= RESET_Q_ALPHA;
      p0_tau_q    <= RESET_P0_TAU;
      p0_delta_q  <= RESET_P0_DELTA;
      q_delta_q   <= RESET_Q_DELTA;
    end else if (write_commit) begin
      unique case (address_q)
        ADDR_PILOT_PERIOD:  period_q    <= clamp_field(write_data[10:0], 11'd32, 11'd1024);
        ADDR_PILOT_HALF:    half_q      <= (write_data[2:0] == 3'd0) ? 3'd1 : write_data[2:0];
        ADDR_PILOT_PATTERN: pattern_q   <= write_data[14:0];
        ADDR_LEN_MIN:       len_min_q   <= clamp_field(write_data[10:0], 11'd1, 11'd1024);
        ADDR_LEN_MAX:       len_max_q   <= clamp_field(write_data[10:0], 11'd1, 11'd1024);
        ADDR_OUT_SHIFT:     out_shift_q <= write_data[3:0];
        ADDR_TED_GAIN:      ted_gain_q  <= write_data;
        ADDR_P0_THETA:      p0_theta_q  <= write_data;
        ADDR_P0_OMEGA:      p0_omega_q  <= write_data;
        ADDR_P0_ALPHA:      p0_alpha_q  <= write_data;
        ADDR_Q_ALPHA:       q_alpha_q   <= write_data;
        ADDR_P0_TAU:        p0_tau_q    <= write_data;
        ADDR_P0_DELTA:      p0_delta_q  <= write_data;
        ADDR_Q_DELTA:       q_delta_q   <= write_data;
        default: begin
        end
      endcase
    end
  end

  // PERIOD RECIPROCALS
  // One restoring divider forms round(2^27 / P) = floor((2^28 + P) / 2P) and
  // round(2^32 / P^2) = floor((2^33 + P^2) / 2P^2), each in 23 steps, with P^2
  // formed by 11 shift-and-add steps in between. Both quotients are below 2^23,
  // so the partial remainder starts at the dividend's bits above 23, which are
  // 32 and 1,024 for every clamped P.
  typedef enum logic [2:0] {
    RECIP_IDLE,
    RECIP_START,
    RECIP_DIVIDE_PERIOD,
    RECIP_SQUARE,
    RECIP_DIVIDE_SQUARE
  } recip_state_t;

  recip_state_t recip_state_q;
  logic [4:0]   recip_step_q;
  logic [22:0]  dividend_q;       // low dividend bits, or the square being formed
  logic [21:0]  remainder_q;
  logic [21:0]  divisor_q;
  logic [21:0]  quotient_q;       // quotient bits so far, less the last
  logic [22:0]  trial;
  logic [22:0]  difference;
  logic         quotient_bit;
  logic [21:0]  remainder_next;
  logic [22:0]  quotient_next;
  logic [22:0]  square_next;
  logic         recip_busy;

  assign trial          = {remainder_q, dividend_q[22]};
  assign difference     = trial - {1'b0, divisor_q};
  assign quotient_bit   = ~difference[22];
  assign remainder_next = quotient_bit ? difference[21:0] : trial[21:0];
  assign quotient_next  = {quotient_q, quotient_bit};
  assign square_next    = {dividend_q[21:0], 1'b0} + (period_q[4'd10 - recip_step_q[3:0]] ? {12'd0, period_q} : 23'd0);
  assign recip_busy     = recip_state_q != RECIP_IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recip_state_q <= RECIP_IDLE;
      recip_step_q  <= '0;
      dividend_q    <= '0;
      remainder_q   <= '0;
      divisor_q     <= '0;
      quotient_q    <= '0;
      recip_p_q     <= RESET_RECIP_P;
      recip_p2_q    <= RESET_RECIP_P2;
    end else if (period_write) begin
      recip_state_q <= RECIP_START;
    end else begin
      unique case (recip_state_q)
        RECIP_IDLE: begin
        end
        RECIP_START: begin
          recip_state_q <= RECIP_DIVIDE_PERIOD;
          recip_step_q  <= '0;
          dividend_q    <= {12'd0, period_q};
          remainder_q   <= 22'd32;
          divisor_q     <= {10'd0, period_q, 1'b0};
          quotient_q    <= '0;
        end
        RECIP_DIVIDE_PERIOD: begin
          dividend_q   <= {dividend_q[21:0], 1'b0};
          remainder_q  <= remainder_next;
          quotient_q   <= quotient_next[21:0];
          recip_step_q <= recip_step_q + 5'd1;
          if (recip_step_q == 5'd22) begin
            recip_state_q <= RECIP_SQUARE;
            recip_step_q  <= '0;
            recip_p_q     <= {1'b0, quotient_next};
            dividend_q    <= '0;
          end
        end
        RECIP_SQUARE: begin
          dividend_q   <= square_next;
          recip_step_q <= recip_step_q + 5'd1;
          if (recip_step_q == 5'd10) begin
            recip_state_q <= RECIP_DIVIDE_SQUARE;
            recip_step_q  <= '0;
            remainder_q   <= 22'd1024;
            divisor_q     <= {square_next[20:0], 1'b0};
            quotient_q    <= '0;
          end
        end
        RECIP_DIVIDE_SQUARE: begin
          dividend_q   <= {dividend_q[21:0], 1'b0};
          remainder_q  <= remainder_next;
          quotient_q   <= quotient_next[21:0];
          recip_step_q <= recip_step_q + 5'd1;
          if (recip_step_q == 5'd22) begin
            recip_state_q <= RECIP_IDLE;
            recip_p2_q    <= {1'b0, quotient_next};
          end
        end
        default: begin
          recip_state_q <= RECIP_IDLE;
        end
      endcase
    end
  end

  // CONFIGURATION TRANSFER
  // A copy waits for the reciprocals and for the crossing to be free. The copy
  // is held in its own register, so that writes during the transfer go to the
  // next one.
  logic pending_q;
  logic send_start;
  cfg_t cfg_q;
  logic cfg_send_q;

  assign send_start = (pending_q | copy_wanted) & ~recip_busy & ~cfg_busy & ~cfg_send_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else if (config_write) begin
      pending_q <= 1'b1;
    end else if (send_start) begin
      pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_send_q <= 1'b0;
    end else begin
      cfg_send_q <= send_start;
    end
  end

  cfg_t live_cfg;

  always_comb begin
    live_cfg.period    = period_q;
    live_cfg.half      = half_q;
    live_cfg.pattern   = pattern_q;
    live_cfg.len_min   = len_min_q;
    live_cfg.len_max   = len_max_q;
    live_cfg.out_shift = out_shift_q;
    live_cfg.ted_gain  = ted_gain_q;
    live_cfg.p0_theta  = p0_theta_q;
    live_cfg.p0_omega  = p0_omega_q;
    live_cfg.p0_alpha  = p0_alpha_q;
    live_cfg.q_alpha   = q_alpha_q;
    live_cfg.p0_tau    = p0_tau_q;
    live_cfg.p0_delta  = p0_delta_q;
    live_cfg.q_delta   = q_delta_q;
    live_cfg.recip_p   = recip_p_q;
    live_cfg.recip_p2  = recip_p2_q;
  end

  // The copy resets to the register reset values, field for field in the
  // order of cfg_t.
  localparam cfg_t RESET_CFG = {
    RESET_PERIOD,
    RESET_HALF,
    RESET_PATTERN,
    RESET_LEN_MIN,
    RESET_LEN_MAX,
    RESET_OUT_SHIFT,
    RESET_TED_GAIN,
    RESET_P0_THETA,
    RESET_P0_OMEGA,
    RESET_P0_ALPHA,
    RESET_Q_ALPHA,
    RESET_P0_TAU,
    RESET_P0_DELTA,
    RESET_Q_DELTA,
    RESET_RECIP_P,
    RESET_RECIP_P2
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_q <= RESET_CFG;
    end else if (send_start) begin
      cfg_q <= live_cfg;
    end
  end

  assign cfg      = cfg_q;
  assign cfg_send = cfg_send_q;

  // READ DATA
  logic [23:0] read_value;
  logic [23:0] read_data_q;

  always_comb begin
    unique case (in_data_q)
      ADDR_ID:              read_value = BLOCK_ID;
      ADDR_VERSION:         read_value = BLOCK_VERSION;
      ADDR_PILOT_PERIOD:    read_value = {13'd0, period_q};
      ADDR_PILOT_HALF:      read_value = {21'd0, half_q};
      ADDR_PILOT_PATTERN:   read_value = {9'd0, pattern_q};
      ADDR_LEN_MIN:         read_value = {13'd0, len_min_q};
      ADDR_LEN_MAX:         read_value = {13'd0, len_max_q};
      ADDR_OUT_SHIFT:       read_value = {20'd0, out_shift_q};
      ADDR_TED_GAIN:        read_value = ted_gain_q;
      ADDR_P0_THETA:        read_value = p0_theta_q;
      ADDR_P0_OMEGA:        read_value = p0_omega_q;
      ADDR_P0_ALPHA:        read_value = p0_alpha_q;
      ADDR_Q_ALPHA:         read_value = q_alpha_q;
      ADDR_P0_TAU:          read_value = p0_tau_q;
      ADDR_P0_DELTA:        read_value = p0_delta_q;
      ADDR_Q_DELTA:         read_value = q_delta_q;
      ADDR_RECIP_PERIOD:    read_value = recip_p_q;
      ADDR_RECIP_PERIOD_SQ: read_value = recip_p2_q;
      ADDR_CONFIG_STATE:    read_value = {22'd0, copy_wanted, pending_q | copy_wanted | cfg_send_q | cfg_busy};
      ADDR_DELIVERED:       read_value = {8'd0, status.delivered};
      ADDR_DROP_NO_SIDE:    read_value = {8'd0, status.drop_no_side};
      ADDR_DROP_MALFORMED:  read_value = {8'd0, status.drop_malformed};
      ADDR_DROP_OVERRUN:    read_value = {8'd0, status.drop_overrun};
      ADDR_STRAY_MARKS:     read_value = {8'd0, status.stray_marks};
      ADDR_BAD_PILOT_RUNS:  read_value = {8'd0, status.bad_pilot_runs};
      default:              read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else if (in_address & served_read) begin
      read_data_q <= read_value;
    end
  end

  // OUTPUT STAGE
  logic [7:0] out_byte;

  always_comb begin
    out_byte = in_data_q;
    if (in_command & is_request & hops_zero_next) begin
      out_byte = in_data_q | SERVED;
    end
    if (in_hops & packet_request_q & ~packet_served_q) begin
      out_byte = in_data_q - 8'd1;
    end
    if (in_data_hi & served_read) begin
      out_byte = read_data_q[23:16];
    end
    if (in_data_mid & served_read) begin
      out_byte = read_data_q[15:8];
    end
    if (in_data_lo & served_read) begin
      out_byte = read_data_q[7:0];
    end
  end

  logic       out_valid_q;
  logic [7:0] out_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q  <= '0;
    end else begin
      out_valid_q <= in_valid_q;
      if (in_valid_q) begin
        out_data_q <= out_byte;
      end
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data  = out_data_q;

  // CLOCK ENABLE
  // The clock also runs while the reset is asserted, so that a simulation whose
  // synchronised reset starts low still resets the gated flops.
  assign clk_en = ~rst_n | in_valid_q | out_valid_q | recip_busy | send_start | cfg_send_q;

  // INVARIANTS
  byte_position_legal: assert property (
    @(posedge free_clk) disable iff (!rst_n)
    in_byte_q <= BYTE_DATA_LO
  );

  send_when_free: assert property (
    @(posedge clk) disable iff (!rst_n)
    !cfg_send_q || !cfg_busy
  );

endmodule
