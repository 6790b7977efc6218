// Arbiter and request mux of the two state-store ports.
module bdm_state_port (
  input  logic         traj_req,
  input  logic         traj_side,
  input  logic [8:0]   traj_addr,

  input  logic         smo_req,
  output logic         smo_gnt,
  input  logic         smo_we,
  input  logic         smo_side,
  input  logic [8:0]   smo_addr,
  input  logic [63:0]  smo_wdata,

  input  logic         fwd_req,
  output logic         fwd_gnt,
  input  logic         fwd_side,
  input  logic [8:0]   fwd_addr,
  input  logic [63:0]  fwd_wdata,

  output logic [1:0]   ss_men,
  output logic [1:0]   ss_wen,
  output logic [17:0]  ss_addr,
  output logic [127:0] ss_wdata
);

  // GRANTS
  // The trajectory generator has no grant and is always served, then the
  // smoother, then the forward filter.
  logic smo_blocked;
  logic fwd_blocked;

  assign smo_blocked = traj_req && traj_side == smo_side;
  assign fwd_blocked = (traj_req && traj_side == fwd_side) || (smo_req && smo_side == fwd_side);

  assign smo_gnt = smo_req && !smo_blocked;
  assign fwd_gnt = fwd_req && !fwd_blocked;

  // PORT REQUESTS
  for (genvar side = 0; side < 2; side++) begin : g_side
    logic traj_hit;
    logic smo_hit;
    logic fwd_hit;

    assign traj_hit = traj_req && traj_side == 1'(side);
    assign smo_hit = smo_req && smo_side == 1'(side);
    assign fwd_hit = fwd_req && fwd_side == 1'(side);

    assign ss_men[side] = traj_hit || smo_hit || fwd_hit;
    assign ss_wen[side] = !traj_hit && (smo_hit ? smo_we : fwd_hit);
    assign ss_addr[side*9 +: 9] = traj_hit ? traj_addr : (smo_hit ? smo_addr : fwd_addr);

    // Write data matters only for a write, so the trajectory read leaves it alone.
    assign ss_wdata[side*64 +: 64] = smo_hit ? smo_wdata : fwd_wdata;
  end

endmodule
