// Four-state check that no control output of the netlist is unknown after reset.
`timescale 1ns/1ps
module xcheck_tb;

  // CLOCKS AND RESETS
  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg core_rst_n = 1'b1;
  reg ring_rst_n = 1'b1;

  always #4.25 core_clk = ~core_clk;
  always #20.0 ring_clk = ~ring_clk;

  // STIMULUS
  reg        chn_valid = 1'b0;
  reg [15:0] chn_i = 16'd0;
  reg [15:0] chn_q = 16'd0;
  reg        chn_sob = 1'b0;
  reg        chn_eob = 1'b0;
  reg        chn_pilot = 1'b0;
  reg        dec_ready = 1'b1;
  reg        ring_in_valid = 1'b0;
  reg [7:0]  ring_in_data = 8'd0;

  wire        dec_valid;
  wire [19:0] dec_data;
  wire        dec_header;
  wire        dec_last;
  wire        ring_out_valid;
  wire [7:0]  ring_out_data;
  wire [7:0]  scan_out;

  bdm_channel dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .chn_valid      (chn_valid),
    .chn_i          (chn_i),
    .chn_q          (chn_q),
    .chn_sob        (chn_sob),
    .chn_eob        (chn_eob),
    .chn_pilot      (chn_pilot),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_data       (dec_data),
    .dec_header     (dec_header),
    .dec_last       (dec_last),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // CHECKER
  integer errors = 0;
  reg checking = 1'b0;

  always @(negedge core_clk) begin
    if (checking && ^{dec_valid, dec_header, dec_last, ring_out_valid, scan_out} === 1'bx) begin
      errors = errors + 1;
      if (errors <= 5)
        $display("XCHECK unknown at %0t: dec_valid=%b dec_header=%b dec_last=%b ring_out_valid=%b scan_out=%b",
                 $time, dec_valid, dec_header, dec_last, ring_out_valid, scan_out);
    end
  end

  task ring_byte(input [7:0] data);
    begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = data;
    end
  endtask

  integer n;

  initial begin
    // Both resets for longer than their minimum, then two edges of release.
    #2;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #400;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    checking = 1'b1;

    // Read the ID register, then send a short burst with marks.
    ring_byte(8'h02);
    ring_byte(8'h00);
    ring_byte(8'h00);
    ring_byte(8'h00);
    ring_byte(8'h00);
    ring_byte(8'h00);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    for (n = 0; n < 200; n = n + 1) begin
      @(negedge core_clk);
      chn_valid = 1'b1;
      chn_sob = (n == 0);
      chn_eob = (n == 199);
      chn_pilot = (n < 14);
      chn_i = n * 97;
      chn_q = 16'hffff - n * 31;
      @(negedge core_clk);
      chn_valid = 1'b0;
    end
    repeat (400) @(negedge core_clk);

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
