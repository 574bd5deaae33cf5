// Conversion lane

module lane
  import sampler_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         advance,
  input  logic                         texel_valid,
  input  logic [TEXEL_WIDTH-1:0]       texel_data,
  input  logic [3:0]                   texel_format,
  output logic [TEXEL_WIDTH-1:0]       result_data,
  input  logic                         config_valid,
  input  logic [1:0]                   config_command,
  input  logic [6:0]                   config_address,
  input  logic [1:0]                   config_select,
  input  logic [COEFFICIENT_WIDTH-1:0] config_data,
  output logic [COEFFICIENT_WIDTH-1:0] config_read_data,
  output logic [2:0]                   config_status,
  input  logic                         scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0]  scan_in,
  output logic [LANE_SCAN_CHAINS-1:0]  scan_out
);

  logic                                         stage_advance;
  logic                                         lane_reset_n;
  logic [13:1]                                  valid;
  logic                                         input_enable;
  logic                                         input_clk;
  logic [TEXEL_WIDTH-1:0]                       input_texel;
  logic [3:0]                                   input_format;
  logic [2:0][NORMALIZED_WIDTH-1:0]             normalized;
  logic                                         normalized_curve;
  logic [8:0][MATRIX_WIDTH-1:0]                 matrix;
  logic [2:0][OFFSET_WIDTH-1:0]                 offset;
  logic [2:0][RESULT_FRACTION-1:0]              fraction;
  logic                                         result_curve;
  logic [2:0]                                   out_of_range;
  logic [2:0]                                   flag_set;
  logic                                         coefficient_access;
  logic                                         coefficient_write;
  logic [6:0]                                   coefficient_address;
  logic [COEFFICIENT_WIDTH-1:0]                 coefficient_data;
  logic [2:0][COEFFICIENT_WIDTH-1:0]            read_word;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Register advance and reset at the pins
  always_ff @(posedge clk) begin
    stage_advance <= advance;
    lane_reset_n <= rst_n;
  end

  // Advance the valid bits of stages 1 to 13
  always_ff @(posedge clk) begin
    if (!lane_reset_n) begin
      valid <= '0;
    end else if (stage_advance) begin
      valid <= {valid[12:1], texel_valid};
    end
  end

  // Stage 1, input register
  assign input_enable = stage_advance & texel_valid;

  clock_gate u_input_gate (
    .clk        (clk),
    .enable     (input_enable),
    .test_enable(scan_en),
    .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_texel <= texel_data;
    input_format <= texel_format;
  end

  // Stage 2, unpack and range
  lane_unpack u_unpack (
    .clk       (clk),
    .scan_en   (scan_en),
    .advance   (stage_advance),
    .valid     (valid[1]),
    .texel     (input_texel),
    .format    (input_format),
    .normalized(normalized),
    .curve     (normalized_curve)
  );

  // Stages 3 to 5, matrix and offsets
  lane_matrix u_matrix (
    .clk         (clk),
    .scan_en     (scan_en),
    .advance     (stage_advance),
    .valid       (valid[4:2]),
    .normalized  (normalized),
    .curve_in    (normalized_curve),
    .matrix      (matrix),
    .offset      (offset),
    .fraction    (fraction),
    .curve       (result_curve),
    .out_of_range(out_of_range)
  );

  // Flag a result as it leaves stage 5
  assign flag_set = out_of_range & {3{valid[5] & stage_advance}};

  // Stages 6 to LANE_LATENCY, one channel per result row
  for (genvar c = 0; c < 3; c++) begin : g_channel
    lane_channel u_channel (
      .clk                (clk),
      .scan_en            (scan_en),
      .advance            (stage_advance),
      .valid              (valid[13:5]),
      .fraction           (fraction[c]),
      .curve              (result_curve),
      .coefficient_access (coefficient_access),
      .coefficient_write  (coefficient_write),
      .coefficient_address(coefficient_address),
      .coefficient_data   (coefficient_data),
      .read_word          (read_word[c]),
      .linear             (result_data[16*c +: 16])
    );
  end

  // Working matrix, flags and configuration commands
  lane_config u_config (
    .clk                (clk),
    .reset_n            (lane_reset_n),
    .scan_en            (scan_en),
    .config_valid       (config_valid),
    .config_command     (config_command),
    .config_address     (config_address),
    .config_select      (config_select),
    .config_data        (config_data),
    .flag_set           (flag_set),
    .read_word          (read_word),
    .matrix             (matrix),
    .offset             (offset),
    .coefficient_access (coefficient_access),
    .coefficient_write  (coefficient_write),
    .coefficient_address(coefficient_address),
    .coefficient_data   (coefficient_data),
    .config_read_data   (config_read_data),
    .config_status      (config_status)
  );

endmodule
