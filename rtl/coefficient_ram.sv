// Coefficient SRAM

module coefficient_ram
  import sampler_pkg::*;
(
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         enable,
  input  logic                         write_enable,
  input  logic [6:0]                   address,
  input  logic [COEFFICIENT_WIDTH-1:0] write_data,
  output logic [COEFFICIENT_WIDTH-1:0] read_data
);

  logic sram_clk;

  // Clock the macro only for an access, so that its output holds otherwise
  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (sram_clk)
  );

  fakeram7_128x64 u_sram (
    .rd_out (read_data),
    .addr_in(address),
    .we_in  (write_enable),
    .wd_in  (write_data),
    .clk    (sram_clk),
    .ce_in  (enable)
  );

endmodule
