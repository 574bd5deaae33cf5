// Reset synchronizer

module reset_synchronizer (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic reset_n_synchronized;

  // Synchronize both edges, since both clocks always run
  synchronizer #(.WIDTH(1)) u_synchronizer (
    .clk(clk),
    .in (reset_n_in),
    .out(reset_n_synchronized)
  );

  // Let the tester drive the reset from the pin
  assign reset_n_out = test_mode ? reset_n_in : reset_n_synchronized;

endmodule
