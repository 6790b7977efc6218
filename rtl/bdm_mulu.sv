// Shared pipelined multipliers of the Kalman group, smoother before forward filter.
module bdm_mulu #(
  parameter int KAL_MULTS = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  output logic                      clk_en,

  input  logic [KAL_MULTS-1:0]      smo_next,
  input  logic [KAL_MULTS-1:0]      smo_req,
  input  logic [KAL_MULTS*24-1:0]   smo_a,
  input  logic [KAL_MULTS*24-1:0]   smo_b,
  input  logic [KAL_MULTS*6-1:0]    smo_id,
  output logic [KAL_MULTS-1:0]      smo_res_valid,
  output logic [KAL_MULTS*48-1:0]   smo_res,
  output logic [KAL_MULTS*6-1:0]    smo_res_id,

  input  logic [KAL_MULTS-1:0]      fwd_req,
  output logic [KAL_MULTS-1:0]      fwd_gnt,
  input  logic [KAL_MULTS*24-1:0]   fwd_a,
  input  logic [KAL_MULTS*24-1:0]   fwd_b,
  input  logic [KAL_MULTS*6-1:0]    fwd_id,
  output logic [KAL_MULTS-1:0]      fwd_res_valid,
  output logic [KAL_MULTS*48-1:0]   fwd_res,
  output logic [KAL_MULTS*6-1:0]    fwd_res_id
);

  // SLOT PLAN
  // smo_next is a flop of the smoother that names in cycle t the slots it
  // drives in cycle t + 1. Its complement is the forward grant for cycle t + 1,
  // so the forward filter decides one cycle ahead from registered state only and
  // never depends on the smoother's request. A product issued in cycle t comes
  // back on its slot in cycle t + 3 with its id.
  logic [KAL_MULTS-1:0] smo_plan;
  logic [KAL_MULTS-1:0] issue;
  logic [KAL_MULTS-1:0] stage1_valid;
  logic [KAL_MULTS-1:0] stage2_valid;
  logic [KAL_MULTS-1:0] stage3_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smo_plan <= '0;
    end else begin
      smo_plan <= smo_next;
    end
  end

  assign fwd_gnt = ~smo_next;
  assign issue = smo_req | fwd_req;

  assign clk_en = (|smo_next) | (|smo_plan) | (|fwd_req) | (|stage1_valid) | (|stage2_valid) | (|stage3_valid);

  // MULTIPLIER SLOTS
  for (genvar slot = 0; slot < KAL_MULTS; slot++) begin : g_slot
    logic        owner_smo;
    logic [23:0] operand_a;
    logic [23:0] operand_b;
    logic [5:0]  operand_id;

    logic        stage1_smo;
    logic [5:0]  stage1_id;
    logic [23:0] stage1_a;
    logic [23:0] stage1_b;

    logic        stage2_smo;
    logic [5:0]  stage2_id;
    logic [35:0] product_low;               // a x b[11:0]
    logic [35:0] product_high;              // a x b[23:12]

    logic        stage3_smo;
    logic [5:0]  stage3_id;
    logic [47:0] product;

    assign owner_smo = smo_plan[slot];
    assign operand_a = owner_smo ? smo_a[slot*24 +: 24] : fwd_a[slot*24 +: 24];
    assign operand_b = owner_smo ? smo_b[slot*24 +: 24] : fwd_b[slot*24 +: 24];
    assign operand_id = owner_smo ? smo_id[slot*6 +: 6] : fwd_id[slot*6 +: 6];

    // stage 1: operands
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1_valid[slot] <= 1'b0;
        stage1_smo <= 1'b0;
        stage1_id <= '0;
        stage1_a <= '0;
        stage1_b <= '0;
      end else begin
        stage1_valid[slot] <= issue[slot];
        if (issue[slot]) begin
          stage1_smo <= owner_smo;
          stage1_id <= operand_id;
          stage1_a <= operand_a;
          stage1_b <= operand_b;
        end
      end
    end

    // stage 2: two 24 x 12 half products
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage2_valid[slot] <= 1'b0;
        stage2_smo <= 1'b0;
        stage2_id <= '0;
        product_low <= '0;
        product_high <= '0;
      end else begin
        stage2_valid[slot] <= stage1_valid[slot];
        if (stage1_valid[slot]) begin
          stage2_smo <= stage1_smo;
          stage2_id <= stage1_id;
          product_low <= 36'($signed(stage1_a) * $signed({1'b0, stage1_b[11:0]}));
          product_high <= 36'($signed(stage1_a) * $signed(stage1_b[23:12]));
        end
      end
    end

    // stage 3: final add
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage3_valid[slot] <= 1'b0;
        stage3_smo <= 1'b0;
        stage3_id <= '0;
        product <= '0;
      end else begin
        stage3_valid[slot] <= stage2_valid[slot];
        if (stage2_valid[slot]) begin
          stage3_smo <= stage2_smo;
          stage3_id <= stage2_id;
          product <= {{12{product_low[35]}}, product_low} + {product_high, 12'd0};
        end
      end
    end

    // results to both requesters
    assign smo_res_valid[slot] = stage3_valid[slot] & stage3_smo;
    assign fwd_res_valid[slot] = stage3_valid[slot] & ~stage3_smo;
    assign smo_res[slot*48 +: 48] = product;
    assign fwd_res[slot*48 +: 48] = product;
    assign smo_res_id[slot*6 +: 6] = stage3_id;
    assign fwd_res_id[slot*6 +: 6] = stage3_id;
  end

  // ASSERTIONS
  smo_uses_plan : assert property (@(posedge clk) smo_req == smo_plan);
  fwd_uses_grant : assert property (@(posedge clk) (fwd_req & smo_plan) == '0);

endmodule
