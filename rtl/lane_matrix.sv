// Colour matrix with offsets

module lane_matrix
  import sampler_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 advance,
  input  logic [2:0]                           valid,
  input  logic [2:0][NORMALIZED_WIDTH-1:0]     normalized,
  input  logic                                 curve_in,
  input  logic [8:0][MATRIX_WIDTH-1:0]         matrix,
  input  logic [2:0][OFFSET_WIDTH-1:0]         offset,
  output logic [2:0][RESULT_FRACTION-1:0]      fraction,
  output logic                                 curve,
  output logic [2:0]                           out_of_range
);

  localparam int HALF = 9;
  localparam int PART_WIDTH = MATRIX_WIDTH + HALF;
  localparam int ROW_WIDTH = PART_WIDTH + 2;
  localparam int SUM_WIDTH = RESULT_WIDTH + 11;
  localparam logic signed [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(512);

  logic [2:0]                           stage_enable;
  logic [2:0]                           stage_clk;
  logic [2:0][2:0][PART_WIDTH-1:0]      low_part_next;
  logic [2:0][2:0][PART_WIDTH-1:0]      high_part_next;
  logic [2:0][2:0][PART_WIDTH-1:0]      low_part;
  logic [2:0][2:0][PART_WIDTH-1:0]      high_part;
  logic                                 part_curve;
  logic [2:0][ROW_WIDTH-1:0]            low_sum_next;
  logic [2:0][ROW_WIDTH-1:0]            high_sum_next;
  logic [2:0][ROW_WIDTH-1:0]            low_sum;
  logic [2:0][ROW_WIDTH-1:0]            high_sum;
  logic                                 sum_curve;
  logic [2:0][RESULT_WIDTH-1:0]         result_next;
  logic [2:0][RESULT_WIDTH-1:0]         result;

  // Gate stages 3 to 5
  for (genvar s = 0; s < 3; s++) begin : g_stage_gate
    assign stage_enable[s] = advance & valid[s];

    clock_gate u_stage_gate (
      .clk        (clk),
      .enable     (stage_enable[s]),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[s])
    );
  end

  // Stage 3, products of each coefficient with the unsigned low and the signed high half of its input
  for (genvar i = 0; i < 3; i++) begin : g_part_row
    for (genvar j = 0; j < 3; j++) begin : g_part_column
      logic signed [PART_WIDTH-1:0] coefficient;
      logic signed [PART_WIDTH-1:0] input_low;
      logic signed [PART_WIDTH-1:0] input_high;

      assign coefficient = PART_WIDTH'($signed(matrix[3*i+j]));
      assign input_low = PART_WIDTH'($signed({1'b0, normalized[j][HALF-1:0]}));
      assign input_high = PART_WIDTH'($signed(normalized[j][NORMALIZED_WIDTH-1:HALF]));
      assign low_part_next[i][j] = coefficient * input_low;
      assign high_part_next[i][j] = coefficient * input_high;
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    low_part <= low_part_next;
    high_part <= high_part_next;
    part_curve <= curve_in;
  end

  // Stage 4, add the products of each row half by half
  for (genvar i = 0; i < 3; i++) begin : g_row_sum
    assign low_sum_next[i] = ROW_WIDTH'($signed(low_part[i][0])) + ROW_WIDTH'($signed(low_part[i][1])) + ROW_WIDTH'($signed(low_part[i][2]));
    assign high_sum_next[i] = ROW_WIDTH'($signed(high_part[i][0])) + ROW_WIDTH'($signed(high_part[i][1])) + ROW_WIDTH'($signed(high_part[i][2]));
  end

  always_ff @(posedge stage_clk[1]) begin
    low_sum <= low_sum_next;
    high_sum <= high_sum_next;
    sum_curve <= part_curve;
  end

  // Stage 5, join the halves, add the offset and round to 20 fraction bits
  for (genvar i = 0; i < 3; i++) begin : g_result
    logic signed [SUM_WIDTH-1:0] total;

    assign total = (SUM_WIDTH'($signed(high_sum[i])) <<< HALF) + SUM_WIDTH'($signed(low_sum[i])) + (SUM_WIDTH'($signed(offset[i])) <<< 14) + ROUNDING;
    assign result_next[i] = RESULT_WIDTH'(total >>> 10);
  end

  always_ff @(posedge stage_clk[2]) begin
    result <= result_next;
    curve <= sum_curve;
  end

  // Check the range and pass the fraction bits to the index
  for (genvar i = 0; i < 3; i++) begin : g_range
    assign out_of_range[i] = result[i][RESULT_WIDTH-1] | (|result[i][RESULT_WIDTH-2:RESULT_FRACTION]);
    assign fraction[i] = result[i][RESULT_FRACTION-1:0];
  end

endmodule
