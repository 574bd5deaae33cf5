// Reset synchronizer

module reset_synchronizer (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out,
  output logic reset_n_synchronized
);

  logic test_mode_n;

  // Synchronize both edges, since both clocks always run
  synchronizer #(.WIDTH(1)) u_synchronizer (
    .clk(clk),
    .in (reset_n_in),
    .out(reset_n_synchronized)
  );

  // Let the tester drive the reset from the pin. The select is built from kept cells, so that holding
  // test_mode low cuts the pin's arc in timing, which a select merged into the reset logic would not.
  INVx1_ASAP7_75t_R u_test_mode_inverter (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_test_select (
    .A1(test_mode),
    .A2(reset_n_in),
    .B1(test_mode_n),
    .B2(reset_n_synchronized),
    .Y (reset_n_out)
  );

endmodule
