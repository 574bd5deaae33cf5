// Bilinear filter

module filter
  import sampler_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          advance,
  input  logic [TEXEL_WIDTH-1:0]        linear0_data,
  input  logic [TEXEL_WIDTH-1:0]        linear1_data,
  input  logic [TEXEL_WIDTH-1:0]        linear2_data,
  input  logic [TEXEL_WIDTH-1:0]        linear3_data,
  input  logic                          weight_valid,
  input  logic [7:0]                    weight_u,
  input  logic [7:0]                    weight_v,
  input  logic [7:0]                    tag_data,
  output logic                          pixel_valid,
  output logic [PIX_WIDTH-1:0]          pixel_data,
  input  logic                          scan_en,
  input  logic [FILTER_SCAN_CHAINS-1:0] scan_in,
  output logic [FILTER_SCAN_CHAINS-1:0] scan_out
);

  localparam int STAGES = FILTER_LATENCY;

  logic                   advance_q;
  logic                   reset_n_q;
  logic [STAGES:1]        stage_valid;
  logic [STAGES:1]        stage_enable;
  logic [STAGES:1]        stage_clk;
  logic [TEXEL_WIDTH-1:0] input_linear [4];
  logic [7:0]             input_u;
  logic [7:0]             input_v;
  logic [7:0]             input_tag;
  logic [7:0]             compare_tag;
  logic [7:0]             product_tag;
  logic [7:0]             align_tag;
  logic [7:0]             sum_tag;
  logic [7:0]             normal_tag;
  logic [7:0]             round_tag;
  logic [16:0]            weight0;
  logic [15:0]            weight1;
  logic [15:0]            weight2;
  logic [15:0]            weight3;
  logic [15:0]            channel_result [3];
  logic [15:0]            output_result [3];
  logic [7:0]             output_tag;

  // Register advance and reset at the pins
  always_ff @(posedge clk) begin
    advance_q <= advance;
    reset_n_q <= rst_n;
  end

  // Move the valid bits in lockstep
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      stage_valid <= '0;
    end else if (advance_q) begin
      stage_valid <= {stage_valid[STAGES-1:1], weight_valid};
    end
  end

  // Gate each stage by advance and its incoming valid bit
  assign stage_enable = {STAGES{advance_q}} & {stage_valid[STAGES-1:1], weight_valid};

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage_gate
    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (stage_enable[stage]),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[stage])
    );
  end

  // Input register
  always_ff @(posedge stage_clk[1]) begin
    input_linear[0] <= linear0_data;
    input_linear[1] <= linear1_data;
    input_linear[2] <= linear2_data;
    input_linear[3] <= linear3_data;
    input_u <= weight_u;
    input_v <= weight_v;
    input_tag <= tag_data;
  end

  // Carry the tag along the stages
  always_ff @(posedge stage_clk[2]) begin
    compare_tag <= input_tag;
  end

  always_ff @(posedge stage_clk[3]) begin
    product_tag <= compare_tag;
  end

  always_ff @(posedge stage_clk[4]) begin
    align_tag <= product_tag;
  end

  always_ff @(posedge stage_clk[5]) begin
    sum_tag <= align_tag;
  end

  always_ff @(posedge stage_clk[6]) begin
    normal_tag <= sum_tag;
  end

  always_ff @(posedge stage_clk[7]) begin
    round_tag <= normal_tag;
  end

  // Bilinear weights
  filter_weights u_weights (
    .clk    (stage_clk[2]),
    .frac_u (input_u),
    .frac_v (input_v),
    .weight0(weight0),
    .weight1(weight1),
    .weight2(weight2),
    .weight3(weight3)
  );

  // Blend, normalize and round each color channel
  for (genvar channel = 0; channel < 3; channel++) begin : g_channel
    logic [42:0] sum;
    logic [4:0]  sum_exponent;
    logic [11:0] significand;
    logic        sticky;
    logic [4:0]  exponent;

    filter_blend u_blend (
      .compare_clk (stage_clk[2]),
      .product_clk (stage_clk[3]),
      .align_clk   (stage_clk[4]),
      .sum_clk     (stage_clk[5]),
      .texel0      (input_linear[0][16*channel +: 16]),
      .texel1      (input_linear[1][16*channel +: 16]),
      .texel2      (input_linear[2][16*channel +: 16]),
      .texel3      (input_linear[3][16*channel +: 16]),
      .weight0     (weight0),
      .weight1     (weight1),
      .weight2     (weight2),
      .weight3     (weight3),
      .sum         (sum),
      .sum_exponent(sum_exponent)
    );

    filter_normalize u_normalize (
      .clk         (stage_clk[6]),
      .sum         (sum),
      .sum_exponent(sum_exponent),
      .significand (significand),
      .sticky      (sticky),
      .exponent    (exponent)
    );

    filter_round u_round (
      .clk        (stage_clk[7]),
      .significand(significand),
      .sticky     (sticky),
      .exponent   (exponent),
      .result     (channel_result[channel])
    );
  end

  // Output register
  always_ff @(posedge stage_clk[STAGES]) begin
    output_result <= channel_result;
    output_tag <= round_tag;
  end

  assign pixel_data = {output_tag, ALPHA_ONE, output_result[2], output_result[1], output_result[0]};
  assign pixel_valid = stage_valid[STAGES];

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
