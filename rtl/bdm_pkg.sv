// Shared types and constants of the burst demodulator channel.
package bdm_pkg;

  // CONFIGURATION
  typedef struct packed {
    logic [10:0] period;          // pilot period P in symbols
    logic [2:0]  half;            // n, pilot length 2n + 1
    logic [14:0] pattern;         // pilot pattern, bit i for symbol i
    logic [10:0] len_min;         // shortest burst in symbols
    logic [10:0] len_max;         // longest burst in symbols
    logic [3:0]  out_shift;
    logic [23:0] ted_gain;
    logic [23:0] p0_theta;
    logic [23:0] p0_omega;
    logic [23:0] p0_alpha;
    logic [23:0] q_alpha;
    logic [23:0] p0_tau;
    logic [23:0] p0_delta;
    logic [23:0] q_delta;
    logic [23:0] recip_p;         // round(2^27 / P)
    logic [23:0] recip_p2;        // round(2^32 / P^2)
  } cfg_t;

  localparam int CFG_BITS = $bits(cfg_t);

  // STATUS COUNTERS
  typedef struct packed {
    logic [15:0] delivered;
    logic [15:0] drop_no_side;
    logic [15:0] drop_malformed;
    logic [15:0] drop_overrun;
    logic [15:0] stray_marks;
    logic [15:0] bad_pilot_runs;
  } status_t;

  localparam int STATUS_BITS = $bits(status_t);

  // PILOT MEASUREMENT
  typedef struct packed {
    logic [1:0]  tag;
    logic        last;            // end of burst entry, no measurement
    logic        ok;              // with last: burst delivered, else dropped
    logic [4:0]  block;           // k
    logic        valid;           // block has an accepted pilot run
    logic [23:0] phase;           // Q0.24 cycles
    logic [23:0] ted;             // scaled Gardner sum
    logic [23:0] power;           // scaled pilot power
  } meas_t;

  localparam int MEAS_BITS = $bits(meas_t);

endpackage
