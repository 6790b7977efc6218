// Four-phase crossings of the configuration to the core and of the status to the ring.
module bdm_cfg_sync
  import bdm_pkg::*;
(
  input  logic    ring_clk,
  input  logic    ring_rst_n,
  input  cfg_t    ring_cfg,
  input  logic    ring_cfg_send,
  output logic    ring_cfg_busy,
  output logic    ring_copy_wanted,
  output status_t ring_status,

  input  logic    core_clk,
  input  logic    core_rst_n,
  output cfg_t    core_cfg,
  output logic    core_cfg_valid,
  input  status_t core_status
);

  // A receiver takes the held data on a new request and commits it only if the
  // request is still high in each of the next CHECK_CYCLES cycles. A request
  // cut by a reset of the sending side is thereby discarded.
  localparam int CHECK_CYCLES = 3;

  typedef enum logic [1:0] {
    RECEIVE_IDLE,
    RECEIVE_CHECK,
    RECEIVE_ACK
  } receive_state_t;

  // HANDSHAKE LINES
  logic    cfg_req_q;                // ring to core
  logic    cfg_ack_q;                // core to ring
  logic    copy_wanted_q;            // core to ring
  logic    status_req_q;             // core to ring
  status_t status_snapshot_q;        // core to ring, held data
  logic    status_ack_q;             // ring to core

  // CONFIGURATION REQUEST, RING SIDE
  logic cfg_ack_ring;

  // The acknowledge synchroniser resets high, so that after a ring reset no new
  // request starts before the core's acknowledge is seen low.
  bdm_sync #(.RESET_VALUE(1'b1)) u_cfg_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (cfg_ack_q),
    .q     (cfg_ack_ring)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      cfg_req_q <= 1'b0;
    end else if (ring_cfg_send) begin
      cfg_req_q <= 1'b1;
    end else if (cfg_ack_ring) begin
      cfg_req_q <= 1'b0;
    end
  end

  assign ring_cfg_busy = cfg_req_q | cfg_ack_ring;

  bdm_sync u_copy_wanted_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (copy_wanted_q),
    .q     (ring_copy_wanted)
  );

  // CONFIGURATION RECEIVER, CORE SIDE
  logic           cfg_req_core;
  receive_state_t cfg_state_q;
  logic [1:0]     cfg_check_q;
  cfg_t           cfg_capture_q;
  cfg_t           core_cfg_q;
  logic           cfg_capture;
  logic           cfg_commit;

  bdm_sync u_cfg_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (cfg_req_q),
    .q     (cfg_req_core)
  );

  // The idle state is entered only with the request low, so a high request
  // seen there is a rising one.
  assign cfg_capture = (cfg_state_q == RECEIVE_IDLE) & cfg_req_core;
  assign cfg_commit  = (cfg_state_q == RECEIVE_CHECK) & cfg_req_core & (cfg_check_q == 2'(CHECK_CYCLES - 1));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_state_q <= RECEIVE_IDLE;
      cfg_check_q <= '0;
      cfg_ack_q   <= 1'b0;
    end else begin
      unique case (cfg_state_q)
        RECEIVE_IDLE: begin
          if (cfg_req_core) begin
            cfg_state_q <= RECEIVE_CHECK;
            cfg_check_q <= '0;
          end
        end
        RECEIVE_CHECK: begin
          if (!cfg_req_core) begin
            cfg_state_q <= RECEIVE_IDLE;
          end else if (cfg_commit) begin
            cfg_state_q <= RECEIVE_ACK;
            cfg_ack_q   <= 1'b1;
          end else begin
            cfg_check_q <= cfg_check_q + 2'd1;
          end
        end
        RECEIVE_ACK: begin
          if (!cfg_req_core) begin
            cfg_state_q <= RECEIVE_IDLE;
            cfg_ack_q   <= 1'b0;
          end
        end
        default: begin
          cfg_state_q <= RECEIVE_IDLE;
          cfg_ack_q   <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_capture_q <= '0;
    end else if (cfg_capture) begin
      cfg_capture_q <= ring_cfg;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_cfg_q    <= '0;
      copy_wanted_q <= 1'b1;
    end else if (cfg_commit) begin
      core_cfg_q    <= cfg_capture_q;
      copy_wanted_q <= 1'b0;
    end
  end

  assign core_cfg       = core_cfg_q;
  assign core_cfg_valid = ~copy_wanted_q;

  // STATUS REQUEST, CORE SIDE
  // A new snapshot is sent as soon as the previous transfer has finished, so
  // that the ring's copy recovers from a ring reset without a request of its own.
  logic    status_ack_core;
  logic    status_send;

  bdm_sync #(.RESET_VALUE(1'b1)) u_status_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (status_ack_q),
    .q     (status_ack_core)
  );

  assign status_send = ~status_req_q & ~status_ack_core;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_req_q      <= 1'b0;
      status_snapshot_q <= '0;
    end else if (status_send) begin
      status_req_q      <= 1'b1;
      status_snapshot_q <= core_status;
    end else if (status_ack_core) begin
      status_req_q      <= 1'b0;
    end
  end

  // STATUS RECEIVER, RING SIDE
  logic           status_req_ring;
  receive_state_t status_state_q;
  logic [1:0]     status_check_q;
  status_t        status_capture_q;
  status_t        ring_status_q;
  logic           status_capture;
  logic           status_commit;

  bdm_sync u_status_req_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_req_q),
    .q     (status_req_ring)
  );

  assign status_capture = (status_state_q == RECEIVE_IDLE) & status_req_ring;
  assign status_commit  = (status_state_q == RECEIVE_CHECK) & status_req_ring & (status_check_q == 2'(CHECK_CYCLES - 1));

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_state_q <= RECEIVE_IDLE;
      status_check_q <= '0;
      status_ack_q   <= 1'b0;
    end else begin
      unique case (status_state_q)
        RECEIVE_IDLE: begin
          if (status_req_ring) begin
            status_state_q <= RECEIVE_CHECK;
            status_check_q <= '0;
          end
        end
        RECEIVE_CHECK: begin
          if (!status_req_ring) begin
            status_state_q <= RECEIVE_IDLE;
          end else if (status_commit) begin
            status_state_q <= RECEIVE_ACK;
            status_ack_q   <= 1'b1;
          end else begin
            status_check_q <= status_check_q + 2'd1;
          end
        end
        RECEIVE_ACK: begin
          if (!status_req_ring) begin
            status_state_q <= RECEIVE_IDLE;
            status_ack_q   <= 1'b0;
          end
        end
        default: begin
          status_state_q <= RECEIVE_IDLE;
          status_ack_q   <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_capture_q <= '0;
    end else if (status_capture) begin
      status_capture_q <= status_snapshot_q;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_status_q <= '0;
    end else if (status_commit) begin
      ring_status_q <= status_capture_q;
    end
  end

  assign ring_status = ring_status_q;

  // HANDSHAKE RULES
  ring_send_when_idle: assert property (
    @(posedge ring_clk) disable iff (!ring_rst_n)
    !ring_cfg_send || !ring_cfg_busy
  );

  ring_cfg_held: assert property (
    @(posedge ring_clk) disable iff (!ring_rst_n)
    !($past(ring_cfg_send || ring_cfg_busy) && ring_cfg_busy) || ring_cfg == $past(ring_cfg)
  );

  ring_request_after_ack_low: assert property (
    @(posedge ring_clk) disable iff (!ring_rst_n)
    !(cfg_req_q && !$past(cfg_req_q)) || !$past(cfg_ack_ring)
  );

  core_commit_on_request: assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    !cfg_commit || (cfg_req_core && $past(cfg_req_core, 1) && $past(cfg_req_core, 2) && $past(cfg_req_core, 3))
  );

  core_ack_held_until_request_low: assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    !$past(cfg_ack_q && cfg_req_core) || cfg_ack_q
  );

  core_snapshot_held: assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    !(status_req_q && $past(status_req_q)) || status_snapshot_q == $past(status_snapshot_q)
  );

  core_request_after_ack_low: assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    !(status_req_q && !$past(status_req_q)) || !$past(status_ack_core)
  );

  ring_commit_on_request: assert property (
    @(posedge ring_clk) disable iff (!ring_rst_n)
    !status_commit || (status_req_ring && $past(status_req_ring, 1) && $past(status_req_ring, 2) && $past(status_req_ring, 3))
  );

  ring_ack_held_until_request_low: assert property (
    @(posedge ring_clk) disable iff (!ring_rst_n)
    !$past(status_ack_q && status_req_ring) || status_ack_q
  );

endmodule
