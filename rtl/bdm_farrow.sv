// Cubic Catmull-Rom interpolator in Farrow form for I and Q.
module bdm_farrow (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        in_valid,
  input  logic        in_header,
  input  logic        in_last,
  input  logic [19:0] in_header_word,
  input  logic [63:0] in_taps_i,
  input  logic [63:0] in_taps_q,
  input  logic [11:0] in_mu,
  input  logic [31:0] in_theta,
  input  logic [3:0]  in_shift,
  output logic        out_valid,
  output logic        out_header,
  output logic        out_last,
  output logic [19:0] out_header_word,
  output logic [17:0] out_i,
  output logic [17:0] out_q,
  output logic [31:0] out_theta,
  output logic [3:0]  out_shift
);

  localparam int STAGES = 4;

  // ARITHMETIC
  typedef struct packed {
    logic signed [18:0] c2;
    logic signed [17:0] c3;
    logic signed [15:0] c1;
    logic signed [15:0] c0;
  } coef_t;

  function automatic coef_t coefficients(input logic [63:0] taps);
    logic signed [15:0] p0;
    logic signed [15:0] p1;
    logic signed [15:0] p2;
    logic signed [15:0] p3;
    logic signed [18:0] five_p1;
    logic signed [18:0] three_diff;
    logic signed [16:0] outer_diff;
    logic signed [16:0] inner_diff;
    p0 = taps[15:0];
    p1 = taps[31:16];
    p2 = taps[47:32];
    p3 = taps[63:48];
    five_p1    = 19'(p1) * 19'sd5;
    inner_diff = 17'(p1) - 17'(p2);
    three_diff = 19'(inner_diff) * 19'sd3;
    outer_diff = 17'(p3) - 17'(p0);
    coefficients.c0 = p1;
    coefficients.c1 = 16'((17'(p2) - 17'(p0)) >>> 1);
    coefficients.c2 = 19'(p0) - (five_p1 >>> 1) + (19'(p2) <<< 1) - 19'(p3 >>> 1);
    coefficients.c3 = 18'(outer_diff >>> 1) + 18'(three_diff >>> 1);
  endfunction

  // The Horner sums are linear in the taps, so their extremes lie at full-scale tap patterns. There
  // t3 stays within 196,605, t2 within 76,457 and y within 40,960, which 19, 18 and 18 bits hold.

  // One Horner step, round(acc x mu, 12) + coef. The coefficient sits above bit 12 and the rounding
  // constant below it, so both join the product's adder tree and the step needs one carry chain.
  function automatic logic signed [19:0] horner(input logic signed [19:0] acc, input logic [11:0] mu,
                                                input logic signed [18:0] coef);
    logic signed [32:0] sum;
    sum = 33'(acc) * 33'($signed({1'b0, mu})) + 33'($signed({coef, 12'h800}));
    horner = 20'(sum >>> 12);
  endfunction

  // SIDE BAND
  // Only theta[31:21] travels with the beat, as the derotator's phase index needs no lower bit.
  logic [STAGES-1:0]       valid;
  logic [STAGES-1:0]       header;
  logic [STAGES-1:0]       last;
  logic [STAGES-1:0][19:0] header_word;
  logic [STAGES-1:0][10:0] phase;
  logic [STAGES-1:0][3:0]  shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid       <= '0;
      header      <= '0;
      last        <= '0;
      header_word <= '0;
      phase       <= '0;
      shift       <= '0;
    end else if (advance) begin
      valid <= {valid[STAGES-2:0], in_valid};
      if (in_valid) begin
        header[0] <= in_header;
        last[0]   <= in_last;
        phase[0]  <= in_theta[31:21];
        shift[0]  <= in_shift;
      end
      if (in_valid && in_header) begin
        header_word[0] <= in_header_word;
      end
      for (int stage = 1; stage < STAGES; stage++) begin
        if (valid[stage-1]) begin
          header[stage] <= header[stage-1];
          last[stage]   <= last[stage-1];
          phase[stage]  <= phase[stage-1];
          shift[stage]  <= shift[stage-1];
        end
        if (valid[stage-1] && header[stage-1]) begin
          header_word[stage] <= header_word[stage-1];
        end
      end
    end
  end

  // COEFFICIENTS
  coef_t       coef_i_0;
  coef_t       coef_q_0;
  logic [11:0] mu_0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_i_0 <= '0;
      coef_q_0 <= '0;
      mu_0     <= '0;
    end else if (advance && in_valid) begin
      coef_i_0 <= coefficients(in_taps_i);
      coef_q_0 <= coefficients(in_taps_q);
      mu_0     <= in_mu;
    end
  end

  // CUBIC TERM
  logic signed [18:0] t3_i_1;
  logic signed [18:0] t3_q_1;
  logic signed [15:0] c1_i_1;
  logic signed [15:0] c1_q_1;
  logic signed [15:0] c0_i_1;
  logic signed [15:0] c0_q_1;
  logic [11:0]        mu_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t3_i_1 <= '0;
      t3_q_1 <= '0;
      c1_i_1 <= '0;
      c1_q_1 <= '0;
      c0_i_1 <= '0;
      c0_q_1 <= '0;
      mu_1   <= '0;
    end else if (advance && valid[0]) begin
      t3_i_1 <= 19'(horner(20'(coef_i_0.c3), mu_0, coef_i_0.c2));
      t3_q_1 <= 19'(horner(20'(coef_q_0.c3), mu_0, coef_q_0.c2));
      c1_i_1 <= coef_i_0.c1;
      c1_q_1 <= coef_q_0.c1;
      c0_i_1 <= coef_i_0.c0;
      c0_q_1 <= coef_q_0.c0;
      mu_1   <= mu_0;
    end
  end

  // QUADRATIC TERM
  logic signed [17:0] t2_i_2;
  logic signed [17:0] t2_q_2;
  logic signed [15:0] c0_i_2;
  logic signed [15:0] c0_q_2;
  logic [11:0]        mu_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t2_i_2 <= '0;
      t2_q_2 <= '0;
      c0_i_2 <= '0;
      c0_q_2 <= '0;
      mu_2   <= '0;
    end else if (advance && valid[1]) begin
      t2_i_2 <= 18'(horner(20'(t3_i_1), mu_1, 19'(c1_i_1)));
      t2_q_2 <= 18'(horner(20'(t3_q_1), mu_1, 19'(c1_q_1)));
      c0_i_2 <= c0_i_1;
      c0_q_2 <= c0_q_1;
      mu_2   <= mu_1;
    end
  end

  // LINEAR TERM
  logic signed [17:0] y_i_3;
  logic signed [17:0] y_q_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_i_3 <= '0;
      y_q_3 <= '0;
    end else if (advance && valid[2]) begin
      y_i_3 <= 18'(horner(20'(t2_i_2), mu_2, 19'(c0_i_2)));
      y_q_3 <= 18'(horner(20'(t2_q_2), mu_2, 19'(c0_q_2)));
    end
  end

  // OUTPUTS
  assign out_valid       = valid[STAGES-1];
  assign out_header      = header[STAGES-1];
  assign out_last        = last[STAGES-1];
  assign out_header_word = header_word[STAGES-1];
  assign out_theta       = {phase[STAGES-1], 21'd0};
  assign out_shift       = shift[STAGES-1];
  assign out_i           = y_i_3;
  assign out_q           = y_q_3;

endmodule
