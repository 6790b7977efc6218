// Reset synchroniser with asynchronous assertion and a test-mode bypass.
module bdm_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic released;

  bdm_sync u_sync (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (released)
  );

  // Scan takes the reset straight from the port, so that the tester controls it.
  assign rst_out_n = scan_mode ? rst_in_n : released;

endmodule
