// One channel of the gateway burst demodulator.
module bdm_channel #(
  parameter int KAL_MULTS = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        chn_valid,
  input  logic [15:0] chn_i,
  input  logic [15:0] chn_q,
  input  logic        chn_sob,
  input  logic        chn_eob,
  input  logic        chn_pilot,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [19:0] dec_data,
  output logic        dec_header,
  output logic        dec_last,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import bdm_pkg::*;

  // Chains are stitched after placement.
  assign scan_out = 8'd0;

  // RESETS
  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  bdm_rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  bdm_rst_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  // CHANNELIZER INPUT REGISTERS
  logic        chn_valid_q;
  logic [15:0] chn_i_q;
  logic [15:0] chn_q_q;
  logic        chn_sob_q;
  logic        chn_eob_q;
  logic        chn_pilot_q;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      chn_valid_q <= 1'b0;
      chn_i_q     <= '0;
      chn_q_q     <= '0;
      chn_sob_q   <= 1'b0;
      chn_eob_q   <= 1'b0;
      chn_pilot_q <= 1'b0;
    end else begin
      chn_valid_q <= chn_valid;
      chn_i_q     <= chn_i;
      chn_q_q     <= chn_q;
      chn_sob_q   <= chn_sob;
      chn_eob_q   <= chn_eob;
      chn_pilot_q <= chn_pilot;
    end
  end

  // CLOCK GATES
  logic writer_clk_en,  writer_clk;
  logic ped_clk_en,     ped_clk;
  logic [3:0] ctx_clk_en;
  logic [3:0] ctx_clk;
  logic kalman_clk_en,  kalman_clk;
  logic mulu_clk_en,    mulu_clk;
  logic recip_clk_en,   recip_clk;
  logic smoother_clk_en, smoother_clk;
  logic traj_clk_en,    traj_clk;
  logic replay_clk_en,  replay_clk;
  logic pipe_clk_en,    pipe_clk;
  logic outfmt_clk_en,  outfmt_clk;
  logic ring_clk_en,    ring_gated_clk;

  bdm_clk_gate u_writer_cg   (.clk(core_clk), .en(writer_clk_en),   .test_en(scan_en), .gclk(writer_clk));
  bdm_clk_gate u_ped_cg      (.clk(core_clk), .en(ped_clk_en),      .test_en(scan_en), .gclk(ped_clk));
  for (genvar tag = 0; tag < 4; tag++) begin : g_ctx
    bdm_clk_gate u_ctx_cg (.clk(core_clk), .en(ctx_clk_en[tag]), .test_en(scan_en), .gclk(ctx_clk[tag]));
  end
  bdm_clk_gate u_kalman_cg   (.clk(core_clk), .en(kalman_clk_en),   .test_en(scan_en), .gclk(kalman_clk));
  bdm_clk_gate u_mulu_cg     (.clk(core_clk), .en(mulu_clk_en),     .test_en(scan_en), .gclk(mulu_clk));
  bdm_clk_gate u_recip_cg    (.clk(core_clk), .en(recip_clk_en),    .test_en(scan_en), .gclk(recip_clk));
  bdm_clk_gate u_smoother_cg (.clk(core_clk), .en(smoother_clk_en), .test_en(scan_en), .gclk(smoother_clk));
  bdm_clk_gate u_traj_cg     (.clk(core_clk), .en(traj_clk_en),     .test_en(scan_en), .gclk(traj_clk));
  bdm_clk_gate u_replay_cg   (.clk(core_clk), .en(replay_clk_en),   .test_en(scan_en), .gclk(replay_clk));
  bdm_clk_gate u_pipe_cg     (.clk(core_clk), .en(pipe_clk_en),     .test_en(scan_en), .gclk(pipe_clk));
  bdm_clk_gate u_outfmt_cg   (.clk(core_clk), .en(outfmt_clk_en),   .test_en(scan_en), .gclk(outfmt_clk));
  bdm_clk_gate u_ring_cg     (.clk(ring_clk), .en(ring_clk_en),     .test_en(scan_en), .gclk(ring_gated_clk));

  // REGISTER RING AND CROSSINGS
  cfg_t    ring_cfg;
  logic    ring_cfg_send;
  logic    ring_cfg_busy;
  logic    ring_copy_wanted;
  status_t ring_status;
  cfg_t    shadow_cfg;
  logic    shadow_valid;
  status_t core_status;

  bdm_ring u_ring (
    .clk            (ring_gated_clk),
    .free_clk       (ring_clk),
    .rst_n          (ring_rst_sync_n),
    .clk_en         (ring_clk_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg            (ring_cfg),
    .cfg_send       (ring_cfg_send),
    .cfg_busy       (ring_cfg_busy),
    .copy_wanted    (ring_copy_wanted),
    .status         (ring_status)
  );

  bdm_cfg_sync u_cfg_sync (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_sync_n),
    .ring_cfg         (ring_cfg),
    .ring_cfg_send    (ring_cfg_send),
    .ring_cfg_busy    (ring_cfg_busy),
    .ring_copy_wanted (ring_copy_wanted),
    .ring_status      (ring_status),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .core_cfg         (shadow_cfg),
    .core_cfg_valid   (shadow_valid),
    .core_status      (core_status)
  );

  // BURST CONTROL
  logic       open_req;
  logic       open_ack;
  logic       open_ok;
  logic [1:0] open_tag;
  logic       open_side;
  logic       open_reopened;
  logic       close_req;
  logic [1:0] close_tag;
  logic       close_ok;
  logic [1:0] close_reason;
  logic [10:0] close_symbols;
  logic [5:0] close_blocks;
  logic       stray_mark;
  logic       bad_pilot_run;
  cfg_t [3:0] ctx;
  logic [3:0] tag_side;

  logic       fwd_done;
  logic [1:0] fwd_done_tag;

  logic       smo_start;
  logic [1:0] smo_tag;
  logic       smo_side;
  logic [5:0] smo_blocks;
  logic       smo_done;

  logic       rep_start;
  logic       rep_start_next;
  logic [1:0] rep_tag;
  logic       rep_side;
  logic [10:0] rep_symbols;
  logic [5:0] rep_blocks;
  logic [3:0] rep_seq;
  logic       rep_done;
  logic       rep_active;
  logic [8:0] rep_low_row;
  logic       rep_reopenable;

  bdm_burst_ctl u_burst_ctl (
    .clk            (core_clk),
    .ctx_clk        (ctx_clk),
    .rst_n          (core_rst_sync_n),
    .ctx_clk_en     (ctx_clk_en),
    .shadow_cfg     (shadow_cfg),
    .shadow_valid   (shadow_valid),
    .open_req       (open_req),
    .open_ack       (open_ack),
    .open_ok        (open_ok),
    .open_tag       (open_tag),
    .open_side      (open_side),
    .open_reopened  (open_reopened),
    .close_req      (close_req),
    .close_tag      (close_tag),
    .close_ok       (close_ok),
    .close_reason   (close_reason),
    .close_symbols  (close_symbols),
    .close_blocks   (close_blocks),
    .stray_mark     (stray_mark),
    .bad_pilot_run  (bad_pilot_run),
    .ctx            (ctx),
    .tag_side       (tag_side),
    .fwd_done       (fwd_done),
    .fwd_done_tag   (fwd_done_tag),
    .smo_start      (smo_start),
    .smo_tag        (smo_tag),
    .smo_side       (smo_side),
    .smo_blocks     (smo_blocks),
    .smo_done       (smo_done),
    .rep_start      (rep_start),
    .rep_start_next (rep_start_next),
    .rep_tag        (rep_tag),
    .rep_side       (rep_side),
    .rep_symbols    (rep_symbols),
    .rep_blocks     (rep_blocks),
    .rep_seq        (rep_seq),
    .rep_done       (rep_done),
    .rep_reopenable (rep_reopenable),
    .status         (core_status)
  );

  // BURST WRITER AND PILOT DETECTOR
  logic        row_wr;
  logic        row_side;
  logic        row_wr_next;
  logic        row_side_next;
  logic [8:0]  row_addr;
  logic [127:0] row_data;
  logic        tap_valid;
  logic [1:0]  tap_tag;
  logic [10:0] tap_index;
  logic [15:0] tap_i;
  logic [15:0] tap_q;
  logic        tap_pilot;
  logic        tap_open;
  logic        tap_close;
  logic        tap_close_ok;
  logic        meas_push;
  meas_t       meas;
  logic        meas_full;
  logic        purge;
  logic [1:0]  purge_tag;

  bdm_writer u_writer (
    .clk           (writer_clk),
    .rst_n         (core_rst_sync_n),
    .clk_en        (writer_clk_en),
    .in_valid      (chn_valid_q),
    .in_i          (chn_i_q),
    .in_q          (chn_q_q),
    .in_sob        (chn_sob_q),
    .in_eob        (chn_eob_q),
    .in_pilot      (chn_pilot_q),
    .ctx           (ctx),
    .open_req      (open_req),
    .open_ack      (open_ack),
    .open_ok       (open_ok),
    .open_tag      (open_tag),
    .open_side     (open_side),
    .open_reopened (open_reopened),
    .close_req     (close_req),
    .close_tag     (close_tag),
    .close_ok      (close_ok),
    .close_reason  (close_reason),
    .close_symbols (close_symbols),
    .close_blocks  (close_blocks),
    .stray_mark    (stray_mark),
    .rep_active    (rep_active),
    .rep_side      (rep_side),
    .rep_low_row   (rep_low_row),
    .row_wr        (row_wr),
    .row_side      (row_side),
    .row_wr_next   (row_wr_next),
    .row_side_next (row_side_next),
    .row_addr      (row_addr),
    .row_data      (row_data),
    .tap_valid     (tap_valid),
    .tap_tag       (tap_tag),
    .tap_index     (tap_index),
    .tap_i         (tap_i),
    .tap_q         (tap_q),
    .tap_pilot     (tap_pilot),
    .tap_open      (tap_open),
    .tap_close     (tap_close),
    .tap_close_ok  (tap_close_ok)
  );

  bdm_ped u_ped (
    .clk           (ped_clk),
    .rst_n         (core_rst_sync_n),
    .clk_en        (ped_clk_en),
    .ctx           (ctx),
    .tap_valid     (tap_valid),
    .tap_tag       (tap_tag),
    .tap_index     (tap_index),
    .tap_i         (tap_i),
    .tap_q         (tap_q),
    .tap_pilot     (tap_pilot),
    .tap_open      (tap_open),
    .tap_close     (tap_close),
    .tap_close_ok  (tap_close_ok),
    .bad_pilot_run (bad_pilot_run),
    .meas_push     (meas_push),
    .meas          (meas),
    .meas_full     (meas_full),
    .purge         (purge),
    .purge_tag     (purge_tag)
  );

  // MULTIPLIER UNIT AND RECIPROCAL
  logic [KAL_MULTS-1:0]       smo_mul_req;
  logic [KAL_MULTS*24-1:0]    smo_mul_a;
  logic [KAL_MULTS*24-1:0]    smo_mul_b;
  logic [KAL_MULTS*6-1:0]     smo_mul_id;
  logic [KAL_MULTS-1:0]       smo_res_valid;
  logic [KAL_MULTS*48-1:0]    smo_res;
  logic [KAL_MULTS*6-1:0]     smo_res_id;
  logic [KAL_MULTS-1:0]       fwd_mul_req;
  logic [KAL_MULTS-1:0]       fwd_mul_gnt;
  logic [KAL_MULTS*24-1:0]    fwd_mul_a;
  logic [KAL_MULTS*24-1:0]    fwd_mul_b;
  logic [KAL_MULTS*6-1:0]     fwd_mul_id;
  logic [KAL_MULTS-1:0]       fwd_res_valid;
  logic [KAL_MULTS*48-1:0]    fwd_res;
  logic [KAL_MULTS*6-1:0]     fwd_res_id;
  logic [KAL_MULTS-1:0]       smo_mul_next;

  bdm_mulu #(.KAL_MULTS(KAL_MULTS)) u_mulu (
    .clk           (mulu_clk),
    .rst_n         (core_rst_sync_n),
    .clk_en        (mulu_clk_en),
    .smo_next      (smo_mul_next),
    .smo_req       (smo_mul_req),
    .smo_a         (smo_mul_a),
    .smo_b         (smo_mul_b),
    .smo_id        (smo_mul_id),
    .smo_res_valid (smo_res_valid),
    .smo_res       (smo_res),
    .smo_res_id    (smo_res_id),
    .fwd_req       (fwd_mul_req),
    .fwd_gnt       (fwd_mul_gnt),
    .fwd_a         (fwd_mul_a),
    .fwd_b         (fwd_mul_b),
    .fwd_id        (fwd_mul_id),
    .fwd_res_valid (fwd_res_valid),
    .fwd_res       (fwd_res),
    .fwd_res_id    (fwd_res_id)
  );

  logic        rcp_start;
  logic [23:0] rcp_x;
  logic        rcp_done;
  logic [23:0] rcp_r;
  logic [4:0]  rcp_b;

  bdm_recip u_recip (
    .clk    (recip_clk),
    .rst_n  (core_rst_sync_n),
    .clk_en (recip_clk_en),
    .start  (rcp_start),
    .x      (rcp_x),
    .done   (rcp_done),
    .r      (rcp_r),
    .b      (rcp_b)
  );

  // STATE STORE PORTS
  logic        traj_ss_req;
  logic        traj_ss_side;
  logic [8:0]  traj_ss_addr;
  logic        smo_ss_req;
  logic        smo_ss_gnt;
  logic        smo_ss_we;
  logic        smo_ss_side;
  logic [8:0]  smo_ss_addr;
  logic [63:0] smo_ss_wdata;
  logic        fwd_ss_req;
  logic        fwd_ss_gnt;
  logic        fwd_ss_side;
  logic [8:0]  fwd_ss_addr;
  logic [63:0] fwd_ss_wdata;
  logic [1:0]  ss_men;
  logic [1:0]  ss_wen;
  logic [17:0] ss_addr;
  logic [127:0] ss_wdata;
  logic [127:0] ss_rdata;

  bdm_state_port u_state_port (
    .traj_req   (traj_ss_req),
    .traj_side  (traj_ss_side),
    .traj_addr  (traj_ss_addr),
    .smo_req    (smo_ss_req),
    .smo_gnt    (smo_ss_gnt),
    .smo_we     (smo_ss_we),
    .smo_side   (smo_ss_side),
    .smo_addr   (smo_ss_addr),
    .smo_wdata  (smo_ss_wdata),
    .fwd_req    (fwd_ss_req),
    .fwd_gnt    (fwd_ss_gnt),
    .fwd_side   (fwd_ss_side),
    .fwd_addr   (fwd_ss_addr),
    .fwd_wdata  (fwd_ss_wdata),
    .ss_men     (ss_men),
    .ss_wen     (ss_wen),
    .ss_addr    (ss_addr),
    .ss_wdata   (ss_wdata)
  );

  // FORWARD FILTER AND SMOOTHER
  bdm_kalman #(.KAL_MULTS(KAL_MULTS)) u_kalman (
    .clk          (kalman_clk),
    .rst_n        (core_rst_sync_n),
    .clk_en       (kalman_clk_en),
    .ctx          (ctx),
    .tag_side     (tag_side),
    .meas_push    (meas_push),
    .meas         (meas),
    .meas_full    (meas_full),
    .purge        (purge),
    .purge_tag    (purge_tag),
    .mul_req      (fwd_mul_req),
    .mul_gnt      (fwd_mul_gnt),
    .mul_a        (fwd_mul_a),
    .mul_b        (fwd_mul_b),
    .mul_id       (fwd_mul_id),
    .res_valid    (fwd_res_valid),
    .res          (fwd_res),
    .res_id       (fwd_res_id),
    .rcp_start    (rcp_start),
    .rcp_x        (rcp_x),
    .rcp_done     (rcp_done),
    .rcp_r        (rcp_r),
    .rcp_b        (rcp_b),
    .ss_req       (fwd_ss_req),
    .ss_gnt       (fwd_ss_gnt),
    .ss_side      (fwd_ss_side),
    .ss_addr      (fwd_ss_addr),
    .ss_wdata     (fwd_ss_wdata),
    .done         (fwd_done),
    .done_tag     (fwd_done_tag)
  );

  bdm_smoother #(.KAL_MULTS(KAL_MULTS)) u_smoother (
    .clk          (smoother_clk),
    .rst_n        (core_rst_sync_n),
    .clk_en       (smoother_clk_en),
    .ctx          (ctx),
    .start        (smo_start),
    .tag          (smo_tag),
    .side         (smo_side),
    .blocks       (smo_blocks),
    .done         (smo_done),
    .mul_next     (smo_mul_next),
    .mul_req      (smo_mul_req),
    .mul_a        (smo_mul_a),
    .mul_b        (smo_mul_b),
    .mul_id       (smo_mul_id),
    .res_valid    (smo_res_valid),
    .res          (smo_res),
    .res_id       (smo_res_id),
    .ss_req       (smo_ss_req),
    .ss_gnt       (smo_ss_gnt),
    .ss_we        (smo_ss_we),
    .ss_side      (smo_ss_side),
    .ss_addr      (smo_ss_addr),
    .ss_wdata     (smo_ss_wdata),
    .ss_rdata     (ss_rdata)
  );

  // TRAJECTORY AND REPLAY
  logic        traj_valid;
  logic        traj_ready;
  logic        traj_ready_next;
  logic [31:0] traj_theta;
  logic [31:0] traj_tau;
  logic        traj_last;

  bdm_traj u_traj (
    .clk            (traj_clk),
    .free_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .clk_en         (traj_clk_en),
    .ctx            (ctx),
    .start          (rep_start),
    .start_next     (rep_start_next),
    .tag            (rep_tag),
    .side           (rep_side),
    .symbols        (rep_symbols),
    .blocks         (rep_blocks),
    .ss_req         (traj_ss_req),
    .ss_side        (traj_ss_side),
    .ss_addr        (traj_ss_addr),
    .ss_rdata       (ss_rdata),
    .out_valid      (traj_valid),
    .out_ready      (traj_ready),
    .out_ready_next (traj_ready_next),
    .out_theta      (traj_theta),
    .out_tau        (traj_tau),
    .out_last       (traj_last)
  );

  logic [7:0]   sb_men;
  logic [7:0]   sb_wen;
  logic [71:0]  sb_addr;
  logic [255:0] sb_wdata;
  logic [255:0] sb_rdata;
  logic         far_valid;
  logic         far_header;
  logic         far_last;
  logic [19:0]  far_header_word;
  logic [63:0]  far_taps_i;
  logic [63:0]  far_taps_q;
  logic [11:0]  far_mu;
  logic [31:0]  far_theta;
  logic [3:0]   far_shift;
  logic         pipe_advance;

  bdm_replay u_replay (
    .clk           (replay_clk),
    .rst_n         (core_rst_sync_n),
    .clk_en        (replay_clk_en),
    .ctx           (ctx),
    .start         (rep_start),
    .tag           (rep_tag),
    .side          (rep_side),
    .symbols       (rep_symbols),
    .blocks        (rep_blocks),
    .seq           (rep_seq),
    .done          (rep_done),
    .active        (rep_active),
    .low_row       (rep_low_row),
    .reopenable    (rep_reopenable),
    .traj_valid    (traj_valid),
    .traj_ready    (traj_ready),
    .traj_ready_next (traj_ready_next),
    .traj_theta    (traj_theta),
    .traj_tau      (traj_tau),
    .traj_last     (traj_last),
    .row_wr        (row_wr),
    .row_side      (row_side),
    .row_wr_next   (row_wr_next),
    .row_side_next (row_side_next),
    .row_addr      (row_addr),
    .row_data      (row_data),
    .sb_men        (sb_men),
    .sb_wen        (sb_wen),
    .sb_addr       (sb_addr),
    .sb_wdata      (sb_wdata),
    .sb_rdata      (sb_rdata),
    .advance       (pipe_advance),
    .pipe_clk_en   (pipe_clk_en),
    .out_valid     (far_valid),
    .out_header    (far_header),
    .out_last      (far_last),
    .out_header_word (far_header_word),
    .out_taps_i    (far_taps_i),
    .out_taps_q    (far_taps_q),
    .out_mu        (far_mu),
    .out_theta     (far_theta),
    .out_shift     (far_shift)
  );

  logic         der_valid;
  logic         der_header;
  logic         der_last;
  logic [19:0]  der_header_word;
  logic [17:0]  der_i;
  logic [17:0]  der_q;
  logic [31:0]  der_theta;
  logic [3:0]   der_shift;

  bdm_farrow u_farrow (
    .clk             (pipe_clk),
    .rst_n           (core_rst_sync_n),
    .in_valid        (far_valid),
    .in_header       (far_header),
    .in_last         (far_last),
    .in_header_word  (far_header_word),
    .in_taps_i       (far_taps_i),
    .in_taps_q       (far_taps_q),
    .in_mu           (far_mu),
    .in_theta        (far_theta),
    .in_shift        (far_shift),
    .out_valid       (der_valid),
    .out_header      (der_header),
    .out_last        (der_last),
    .out_header_word (der_header_word),
    .out_i           (der_i),
    .out_q           (der_q),
    .out_theta       (der_theta),
    .out_shift       (der_shift)
  );

  logic         fmt_valid;
  logic         fmt_header;
  logic         fmt_last;
  logic [19:0]  fmt_header_word;
  logic [31:0]  fmt_i;
  logic [31:0]  fmt_q;
  logic [3:0]   fmt_shift;

  bdm_derot u_derot (
    .clk             (pipe_clk),
    .rst_n           (core_rst_sync_n),
    .in_valid        (der_valid),
    .in_header       (der_header),
    .in_last         (der_last),
    .in_header_word  (der_header_word),
    .in_i            (der_i),
    .in_q            (der_q),
    .in_theta        (der_theta),
    .in_shift        (der_shift),
    .out_valid       (fmt_valid),
    .out_header      (fmt_header),
    .out_last        (fmt_last),
    .out_header_word (fmt_header_word),
    .out_i           (fmt_i),
    .out_q           (fmt_q),
    .out_shift       (fmt_shift)
  );

  bdm_outfmt u_outfmt (
    .clk             (outfmt_clk),
    .rst_n           (core_rst_sync_n),
    .clk_en          (outfmt_clk_en),
    .advance         (pipe_advance),
    .in_valid        (fmt_valid),
    .in_header       (fmt_header),
    .in_last         (fmt_last),
    .in_header_word  (fmt_header_word),
    .in_i            (fmt_i),
    .in_q            (fmt_q),
    .in_shift        (fmt_shift),
    .dec_valid       (dec_valid),
    .dec_ready       (dec_ready),
    .dec_data        (dec_data),
    .dec_header      (dec_header),
    .dec_last        (dec_last)
  );

  // SAMPLE STORE
  for (genvar bank = 0; bank < 8; bank++) begin : g_sample_bank
    bdm_sram_512x32 u_bank (
      .clk   (core_clk),
      .rst_n (core_rst_sync_n),
      .men   (sb_men[bank]),
      .wen   (sb_wen[bank]),
      .addr  (sb_addr[bank*9 +: 9]),
      .wdata (sb_wdata[bank*32 +: 32]),
      .rdata (sb_rdata[bank*32 +: 32])
    );
  end

  // STATE STORE
  for (genvar side = 0; side < 2; side++) begin : g_state_store
    bdm_sram_512x64 u_store (
      .clk   (core_clk),
      .rst_n (core_rst_sync_n),
      .men   (ss_men[side]),
      .wen   (ss_wen[side]),
      .addr  (ss_addr[side*9 +: 9]),
      .wdata (ss_wdata[side*64 +: 64]),
      .rdata (ss_rdata[side*64 +: 64])
    );
  end

  // CHECKS
  // The replay unit's look-ahead takes the pipeline as moving, so only a stall can withhold the
  // ready that it promised.
  traj_ready_promised : assert property (@(posedge core_clk) disable iff (!core_rst_sync_n) !traj_ready || $past(traj_ready_next));
  traj_ready_exact    : assert property (@(posedge core_clk) disable iff (!core_rst_sync_n) !pipe_advance || traj_ready == $past(traj_ready_next));

endmodule
