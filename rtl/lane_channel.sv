// Curve channel

module lane_channel
  import sampler_pkg::*;
(
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         advance,
  input  logic [13:5]                  valid,
  input  logic [RESULT_FRACTION-1:0]   fraction,
  input  logic                         curve,
  input  logic                         coefficient_access,
  input  logic                         coefficient_write,
  input  logic [6:0]                   coefficient_address,
  input  logic [COEFFICIENT_WIDTH-1:0] coefficient_data,
  output logic [COEFFICIENT_WIDTH-1:0] read_word,
  output logic [15:0]                  linear
);

  localparam int VALUE_WIDTH = EVALUATOR_WIDTH + 4;

  logic [6:0]             address;
  logic [DX_WIDTH-1:0]    dx;
  logic                   sram_enable;
  logic [VALUE_WIDTH-1:0] value;
  logic [SCALE_WIDTH-1:0] scale;

  // Stage 6, segment index and SRAM address
  lane_index u_index (
    .clk                (clk),
    .scan_en            (scan_en),
    .advance            (advance),
    .valid              (valid[5]),
    .fraction           (fraction),
    .curve              (curve),
    .coefficient_access (coefficient_access),
    .coefficient_address(coefficient_address),
    .address            (address),
    .dx                 (dx)
  );

  // Read for a texel that moves to stage 6, or for a configuration access
  assign sram_enable = coefficient_access | (advance & valid[5]);

  coefficient_ram u_ram (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (sram_enable),
    .write_enable(coefficient_write),
    .address     (address),
    .write_data  (coefficient_data),
    .read_data   (read_word)
  );

  // Stages 7 to 11, capture and quadratic
  lane_evaluator u_evaluator (
    .clk    (clk),
    .scan_en(scan_en),
    .advance(advance),
    .valid  (valid[10:6]),
    .word   (read_word),
    .dx_in  (dx),
    .value  (value),
    .scale  (scale)
  );

  // Stages 12 to 14, FP16 rounding and output register
  lane_round u_round (
    .clk    (clk),
    .scan_en(scan_en),
    .advance(advance),
    .valid  (valid[13:11]),
    .value  (value),
    .scale  (scale),
    .half   (linear)
  );

endmodule
