// Two-flop synchroniser for a level from another clock domain.
module bdm_sync #(
  parameter int   WIDTH       = 1,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Only the second stage may fan out. Scan stitching keys on these names.
  logic [WIDTH-1:0] sync_stage0_q;
  logic [WIDTH-1:0] sync_stage1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage0_q <= {WIDTH{RESET_VALUE}};
      sync_stage1_q <= {WIDTH{RESET_VALUE}};
    end else begin
      sync_stage0_q <= d;
      sync_stage1_q <= sync_stage0_q;
    end
  end

  assign q = sync_stage1_q;

endmodule
