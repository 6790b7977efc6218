// Single-port 512 x 64 SRAM bank with its interface and read-capture flops.
module bdm_sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // INTERFACE FLOPS
  logic        men_q;
  logic        wen_q;
  logic [8:0]  addr_q;
  logic [63:0] wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q   <= 1'b0;
      wen_q   <= 1'b0;
      addr_q  <= '0;
      wdata_q <= '0;
    end else begin
      men_q   <= men;
      wen_q   <= wen;
      addr_q  <= addr;
      wdata_q <= wdata;
    end
  end

  // MACRO
  logic        read_access;
  logic        write_access;
  logic [63:0] dout;

  assign read_access  = men_q & ~wen_q;
  assign write_access = men_q & wen_q;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (write_access),
    .A_REN       (read_access),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // READ CAPTURE
  // The flops load only in the cycle after a read access, because A_DOUT holds
  // its word through writes and idle cycles.
  logic read_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done_q <= 1'b0;
    end else begin
      read_done_q <= read_access;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (read_done_q) begin
      rdata <= dout;
    end
  end

endmodule
