// Quadratic evaluator

module lane_evaluator
  import sampler_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 advance,
  input  logic [10:6]                          valid,
  input  logic [COEFFICIENT_WIDTH-1:0]         word,
  input  logic [DX_WIDTH-1:0]                  dx_in,
  output logic [EVALUATOR_WIDTH+3:0]           value,
  output logic [SCALE_WIDTH-1:0]               scale
);

  localparam int W = EVALUATOR_WIDTH;
  localparam int HALF = 9;
  localparam int C2_PART_WIDTH = C2_WIDTH + HALF;
  localparam int SLOPE_SUM_WIDTH = 34;
  localparam int T_WIDTH = W + 3;
  localparam int T_PART_WIDTH = T_WIDTH + HALF;
  localparam int VALUE_SUM_WIDTH = W + 21;
  localparam int VALUE_WIDTH = W + 4;

  logic [11:7]                          stage_enable;
  logic [11:7]                          stage_clk;

  logic [COEFFICIENT_WIDTH-1:0]         captured_word;
  logic [DX_WIDTH-1:0]                  captured_dx;
  logic signed [C2_PART_WIDTH-1:0]      c2;
  logic signed [C2_PART_WIDTH-1:0]      captured_dx_low;
  logic signed [C2_PART_WIDTH-1:0]      captured_dx_high;
  logic [C2_PART_WIDTH-1:0]             c2_dx_low_next;
  logic [C2_PART_WIDTH-1:0]             c2_dx_high_next;

  logic [C2_PART_WIDTH-1:0]             c2_dx_low;
  logic [C2_PART_WIDTH-1:0]             c2_dx_high;
  logic [C1_WIDTH-1:0]                  quadratic_c1;
  logic [C0_WIDTH-1:0]                  quadratic_c0;
  logic [SCALE_WIDTH-1:0]               quadratic_scale;
  logic [DX_WIDTH-1:0]                  quadratic_dx;
  logic signed [SLOPE_SUM_WIDTH-1:0]    slope_sum;
  logic [T_WIDTH-1:0]                   t_next;

  logic [T_WIDTH-1:0]                   t;
  logic [C0_WIDTH-1:0]                  slope_c0;
  logic [SCALE_WIDTH-1:0]               slope_scale;
  logic [DX_WIDTH-1:0]                  slope_dx;
  logic signed [T_PART_WIDTH-1:0]       t_wide;
  logic signed [T_PART_WIDTH-1:0]       slope_dx_low;
  logic signed [T_PART_WIDTH-1:0]       slope_dx_high;
  logic [T_PART_WIDTH-1:0]              t_dx_low_next;
  logic [T_PART_WIDTH-1:0]              t_dx_high_next;

  logic [T_PART_WIDTH-1:0]              t_dx_low;
  logic [T_PART_WIDTH-1:0]              t_dx_high;
  logic [C0_WIDTH-1:0]                  linear_c0;
  logic [SCALE_WIDTH-1:0]               linear_scale;
  logic signed [VALUE_SUM_WIDTH-1:0]    value_sum;
  logic [VALUE_WIDTH-1:0]               value_next;

  // Gate stages 7 to 11
  for (genvar k = 7; k < 12; k++) begin : g_stage_gate
    assign stage_enable[k] = advance & valid[k-1];

    clock_gate u_stage_gate (
      .clk        (clk),
      .enable     (stage_enable[k]),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[k])
    );
  end

  // Stage 7, capture the SRAM word before any multiplier
  always_ff @(posedge stage_clk[7]) begin
    captured_word <= word;
    captured_dx <= dx_in;
  end

  // Stage 8, products of c2 with the low and high halves of dx
  assign c2 = C2_PART_WIDTH'($signed(captured_word[C2_WIDTH-1:0]));
  assign captured_dx_low = C2_PART_WIDTH'($signed({1'b0, captured_dx[HALF-1:0]}));
  assign captured_dx_high = C2_PART_WIDTH'($signed({1'b0, captured_dx[DX_WIDTH-1:HALF]}));
  assign c2_dx_low_next = c2 * captured_dx_low;
  assign c2_dx_high_next = c2 * captured_dx_high;

  always_ff @(posedge stage_clk[8]) begin
    c2_dx_low <= c2_dx_low_next;
    c2_dx_high <= c2_dx_high_next;
    quadratic_c1 <= captured_word[C2_WIDTH +: C1_WIDTH];
    quadratic_c0 <= captured_word[C2_WIDTH + C1_WIDTH +: C0_WIDTH];
    quadratic_scale <= captured_word[COEFFICIENT_WIDTH-1 -: SCALE_WIDTH];
    quadratic_dx <= captured_dx;
  end

  // Stage 9, t = c1 + c2 * dx truncated to W fraction bits, with c1 aligned so that one shift truncates both
  assign slope_sum = (SLOPE_SUM_WIDTH'($signed(quadratic_c1)) <<< 13) + (SLOPE_SUM_WIDTH'($signed(c2_dx_high)) <<< HALF) + SLOPE_SUM_WIDTH'($signed(c2_dx_low));
  assign t_next = T_WIDTH'(slope_sum >>> (31 - W));

  always_ff @(posedge stage_clk[9]) begin
    t <= t_next;
    slope_c0 <= quadratic_c0;
    slope_scale <= quadratic_scale;
    slope_dx <= quadratic_dx;
  end

  // Stage 10, products of t with the low and high halves of dx
  assign t_wide = T_PART_WIDTH'($signed(t));
  assign slope_dx_low = T_PART_WIDTH'($signed({1'b0, slope_dx[HALF-1:0]}));
  assign slope_dx_high = T_PART_WIDTH'($signed({1'b0, slope_dx[DX_WIDTH-1:HALF]}));
  assign t_dx_low_next = t_wide * slope_dx_low;
  assign t_dx_high_next = t_wide * slope_dx_high;

  always_ff @(posedge stage_clk[10]) begin
    t_dx_low <= t_dx_low_next;
    t_dx_high <= t_dx_high_next;
    linear_c0 <= slope_c0;
    linear_scale <= slope_scale;
  end

  // Stage 11, yw = c0 + t * dx truncated to W fraction bits, with c0 truncated first
  assign value_sum = (VALUE_SUM_WIDTH'($signed(linear_c0) >>> (21 - W)) <<< 17) + (VALUE_SUM_WIDTH'($signed(t_dx_high)) <<< HALF) + VALUE_SUM_WIDTH'($signed(t_dx_low));
  assign value_next = VALUE_WIDTH'(value_sum >>> 17);

  always_ff @(posedge stage_clk[11]) begin
    value <= value_next;
    scale <= linear_scale;
  end

endmodule
