// Burst tags, side claims, smoother and replay scheduling, and status counters.
module bdm_burst_ctl
  import bdm_pkg::*;
(
  input  logic        clk,
  input  logic [3:0]  ctx_clk,
  input  logic        rst_n,
  output logic [3:0]  ctx_clk_en,

  input  cfg_t        shadow_cfg,
  input  logic        shadow_valid,

  input  logic        open_req,
  output logic        open_ack,
  output logic        open_ok,
  output logic [1:0]  open_tag,
  output logic        open_side,
  output logic        open_reopened,

  input  logic        close_req,
  input  logic [1:0]  close_tag,
  input  logic        close_ok,
  input  logic [1:0]  close_reason,
  input  logic [10:0] close_symbols,
  input  logic [5:0]  close_blocks,

  input  logic        stray_mark,
  input  logic        bad_pilot_run,

  output cfg_t [3:0]  ctx,
  output logic [3:0]  tag_side,

  input  logic        fwd_done,
  input  logic [1:0]  fwd_done_tag,

  output logic        smo_start,
  output logic [1:0]  smo_tag,
  output logic        smo_side,
  output logic [5:0]  smo_blocks,
  input  logic        smo_done,

  output logic        rep_start,
  output logic        rep_start_next,
  output logic [1:0]  rep_tag,
  output logic        rep_side,
  output logic [10:0] rep_symbols,
  output logic [5:0]  rep_blocks,
  output logic [3:0]  rep_seq,
  input  logic        rep_done,
  input  logic        rep_reopenable,

  output status_t     status
);

  localparam logic [1:0] CLOSE_OVERRUN = 2'd3;

  typedef enum logic [2:0] {
    FREE,
    WRITING,
    FILTERING,
    SMOOTH_WAIT,
    SMOOTHING,
    READY,
    REPLAYING
  } burst_state_t;

  // DESCRIPTORS
  burst_state_t [3:0] state_q;
  logic [3:0]         side_q;
  logic [3:0][10:0]   symbols_q;
  logic [3:0][5:0]    blocks_q;
  logic [3:0][3:0]    seq_q;

  logic [1:0] next_tag_q;              // tag of the next burst to open
  logic [1:0] smooth_tag_q;            // next burst to smooth, in burst order
  logic [1:0] replay_tag_q;            // next burst to replay, in burst order
  logic [3:0] delivered_seq_q;
  logic       smoother_busy_q;
  logic       replay_busy_q;

  assign tag_side = side_q;

  // CLAIMS SEEN BY AN OPEN
  // A sob inside a burst drops the burst in writing and opens the new one in
  // the same cycle, so an open never counts the claim of a burst in writing,
  // and the new burst takes its tag. Both come from registers alone, because
  // the tag selects the context load of 284 bits in each of four contexts.
  logic       close_drop;
  logic [3:0] writing;
  logic [1:0] replay_claim;
  logic [1:0] newer_claim;
  logic [1:0] side_free;
  logic [1:0] side_reopenable;

  assign close_drop = close_req && !close_ok;

  always_comb begin
    replay_claim = 2'b00;
    newer_claim  = 2'b00;
    for (int tag = 0; tag < 4; tag++) begin
      writing[tag] = state_q[tag] == WRITING;
      if (state_q[tag] == REPLAYING) begin
        replay_claim[side_q[tag]] = 1'b1;
      end
      if (state_q[tag] != FREE && state_q[tag] != WRITING && state_q[tag] != REPLAYING) begin
        newer_claim[side_q[tag]] = 1'b1;
      end
    end
  end

  assign side_free       = ~replay_claim & ~newer_claim;
  assign side_reopenable = replay_claim & ~newer_claim & {2{rep_reopenable}};

  // OPEN DECISION
  logic [1:0] open_tag_now;
  logic       open_allowed;
  logic       open_side_now;
  logic       open_reopened_now;
  logic       open_accept;

  assign open_tag_now      = writing != 4'd0 ? next_tag_q - 2'd1 : next_tag_q;
  assign open_allowed      = shadow_valid && (side_free != 2'b00 || side_reopenable != 2'b00);
  assign open_side_now     = side_free[0] ? 1'b0 : side_free[1] ? 1'b1 : !side_reopenable[0];
  assign open_reopened_now = side_free == 2'b00;
  assign open_accept       = open_req && open_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_ack      <= 1'b0;
      open_ok       <= 1'b0;
      open_tag      <= 2'd0;
      open_side     <= 1'b0;
      open_reopened <= 1'b0;
    end else begin
      open_ack      <= open_req;
      open_ok       <= open_accept;
      open_tag      <= open_tag_now;
      open_side     <= open_side_now;
      open_reopened <= open_reopened_now;
    end
  end

  // CONTEXTS
  // Each context has its own clock gate, opened only by an open that takes its tag, so a context
  // loads the shadow without a hold multiplexer.
  for (genvar t = 0; t < 4; t++) begin : g_context
    cfg_t context_q;

    assign ctx_clk_en[t] = open_accept && open_tag_now == 2'(t);

    always_ff @(posedge ctx_clk[t] or negedge rst_n) begin
      if (!rst_n) begin
        context_q <= '0;
      end else begin
        context_q <= shadow_cfg;
      end
    end

    assign ctx[t] = context_q;
  end

  // SCHEDULING
  logic smooth_go;
  logic replay_go;

  assign smooth_go = !smoother_busy_q
                  && state_q[smooth_tag_q] == SMOOTH_WAIT
                  && !replay_claim[side_q[smooth_tag_q]];
  assign replay_go = !replay_busy_q && state_q[replay_tag_q] == READY;

  assign rep_start_next = replay_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smooth_tag_q    <= 2'd0;
      smoother_busy_q <= 1'b0;
      smo_start       <= 1'b0;
      smo_tag         <= 2'd0;
      smo_side        <= 1'b0;
      smo_blocks      <= 6'd0;
    end else begin
      smo_start <= smooth_go;
      if (smooth_go) begin
        smooth_tag_q    <= smooth_tag_q + 2'd1;
        smoother_busy_q <= 1'b1;
        smo_tag         <= smooth_tag_q;
        smo_side        <= side_q[smooth_tag_q];
        smo_blocks      <= blocks_q[smooth_tag_q];
      end else if (smo_done) begin
        smoother_busy_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_tag_q  <= 2'd0;
      replay_busy_q <= 1'b0;
      rep_start     <= 1'b0;
      rep_tag       <= 2'd0;
      rep_side      <= 1'b0;
      rep_symbols   <= 11'd0;
      rep_blocks    <= 6'd0;
      rep_seq       <= 4'd0;
    end else begin
      rep_start <= replay_go;
      if (replay_go) begin
        replay_tag_q  <= replay_tag_q + 2'd1;
        replay_busy_q <= 1'b1;
        rep_tag       <= replay_tag_q;
        rep_side      <= side_q[replay_tag_q];
        rep_symbols   <= symbols_q[replay_tag_q];
        rep_blocks    <= blocks_q[replay_tag_q];
        rep_seq       <= seq_q[replay_tag_q];
      end else if (rep_done) begin
        replay_busy_q <= 1'b0;
      end
    end
  end

  // DESCRIPTOR UPDATE
  // Every event below finds its tag in a different state, so only a drop and
  // an open can meet on one tag, and the open is applied last.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q         <= {4{FREE}};
      side_q          <= 4'd0;
      symbols_q       <= '0;
      blocks_q        <= '0;
      seq_q           <= '0;
      next_tag_q      <= 2'd0;
      delivered_seq_q <= 4'd0;
    end else begin
      if (close_req && close_ok) begin
        state_q[close_tag]   <= FILTERING;
        symbols_q[close_tag] <= close_symbols;
        blocks_q[close_tag]  <= close_blocks;
        seq_q[close_tag]     <= delivered_seq_q;
        delivered_seq_q      <= delivered_seq_q + 4'd1;
      end

      if (close_drop) begin
        state_q[close_tag] <= FREE;
      end

      if (fwd_done) begin
        state_q[fwd_done_tag] <= SMOOTH_WAIT;
      end

      if (smooth_go) begin
        state_q[smooth_tag_q] <= SMOOTHING;
      end

      if (smo_done) begin
        state_q[smo_tag] <= READY;
      end

      if (replay_go) begin
        state_q[replay_tag_q] <= REPLAYING;
      end

      if (rep_done) begin
        state_q[rep_tag] <= FREE;
      end

      if (open_accept) begin
        state_q[open_tag_now] <= WRITING;
        side_q[open_tag_now]  <= open_side_now;
        next_tag_q            <= open_tag_now + 2'd1;
      end else if (close_drop) begin
        next_tag_q <= close_tag;
      end
    end
  end

  // STATUS COUNTERS
  // Count events are registered first, so that the closing rules of the
  // writer do not reach the counter carry chains in the same cycle.
  logic count_delivered_q;
  logic count_no_side_q;
  logic count_malformed_q;
  logic count_overrun_q;
  logic count_stray_q;
  logic count_bad_run_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_delivered_q <= 1'b0;
      count_no_side_q   <= 1'b0;
      count_malformed_q <= 1'b0;
      count_overrun_q   <= 1'b0;
      count_stray_q     <= 1'b0;
      count_bad_run_q   <= 1'b0;
      status            <= '0;
    end else begin
      count_delivered_q <= close_req && close_ok;
      count_no_side_q   <= open_req && !open_allowed;
      count_malformed_q <= close_drop && close_reason != CLOSE_OVERRUN;
      count_overrun_q   <= close_drop && close_reason == CLOSE_OVERRUN;
      count_stray_q     <= stray_mark;
      count_bad_run_q   <= bad_pilot_run;

      status.delivered      <= status.delivered + 16'(count_delivered_q);
      status.drop_no_side   <= status.drop_no_side + 16'(count_no_side_q);
      status.drop_malformed <= status.drop_malformed + 16'(count_malformed_q);
      status.drop_overrun   <= status.drop_overrun + 16'(count_overrun_q);
      status.stray_marks    <= status.stray_marks + 16'(count_stray_q);
      status.bad_pilot_runs <= status.bad_pilot_runs + 16'(count_bad_run_q);
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !close_req || state_q[close_tag] == WRITING);
  assert property (@(posedge clk) disable iff (!rst_n) !close_req || close_tag == next_tag_q - 2'd1);
  assert property (@(posedge clk) disable iff (!rst_n) !(open_req && writing != 4'd0) || (close_drop && writing[close_tag]));
  assert property (@(posedge clk) disable iff (!rst_n) !open_accept || (state_q[open_tag_now] == FREE || state_q[open_tag_now] == WRITING));
  assert property (@(posedge clk) disable iff (!rst_n) !fwd_done || state_q[fwd_done_tag] == FILTERING);
  assert property (@(posedge clk) disable iff (!rst_n) !smo_done || (smoother_busy_q && state_q[smo_tag] == SMOOTHING));
  assert property (@(posedge clk) disable iff (!rst_n) !rep_done || (replay_busy_q && state_q[rep_tag] == REPLAYING));
  assert property (@(posedge clk) disable iff (!rst_n) !(state_q[0] != FREE && state_q[1] != FREE && state_q[2] != FREE && state_q[3] != FREE));

endmodule
