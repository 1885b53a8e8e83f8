// Engine reset, asserted at once and released on the second clk edge.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic released;

  sync_2ff u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (1'b1),
    .data_out (released)
  );

  // Scan shift drives the reset straight from the pin
  assign rst_sync_n = test_mode ? rst_n : released;

endmodule
