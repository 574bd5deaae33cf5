// FP16 rounding

module lane_round
  import sampler_pkg::*;
(
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         advance,
  input  logic [13:11]                 valid,
  input  logic [EVALUATOR_WIDTH+3:0]   value,
  input  logic [SCALE_WIDTH-1:0]       scale,
  output logic [15:0]                  half
);

  localparam int W = EVALUATOR_WIDTH;
  localparam int MAGNITUDE_WIDTH = W + 3;
  localparam int SHIFTER_WIDTH = 32;
  localparam int LOWEST_SHIFT = 12;

  logic [14:12]                          stage_enable;
  logic [14:12]                          stage_clk;

  logic [SHIFTER_WIDTH-1:0]              magnitude;
  logic [4:0]                            leading_zeros;
  logic [5:0][SHIFTER_WIDTH-1:0]         level;
  logic signed [7:0]                     exponent;
  logic [4:0]                            field_candidate;
  logic                                  positive_next;
  logic [4:0]                            field_next;
  logic [3:0]                            denormal_shift_next;

  logic [11:0]                           top;
  logic                                  sticky;
  logic                                  positive;
  logic [4:0]                            field;
  logic [3:0]                            denormal_shift;
  logic [22:0]                           aligned;
  logic                                  guard;
  logic                                  round_up;
  logic [14:0]                           truncated;
  logic [14:0]                           incremented;
  logic [15:0]                           rounded_next;
  logic [15:0]                           rounded;

  // Gate stages 12 to 14
  for (genvar k = 12; k < 15; k++) begin : g_stage_gate
    assign stage_enable[k] = advance & valid[k-1];

    clock_gate u_stage_gate (
      .clk        (clk),
      .enable     (stage_enable[k]),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[k])
    );
  end

  // Stage 12, normalize
  assign magnitude = {value[MAGNITUDE_WIDTH-1:0], {(SHIFTER_WIDTH - MAGNITUDE_WIDTH){1'b0}}};

  // Count the leading zeros in a tree, node 0 of each level being the most significant
  for (genvar l = 0; l < 6; l++) begin : g_count
    logic [(SHIFTER_WIDTH >> l)-1:0]      zero;
    logic [(SHIFTER_WIDTH >> l)-1:0][4:0] count;

    for (genvar n = 0; n < (SHIFTER_WIDTH >> l); n++) begin : g_node
      if (l == 0) begin : g_bit
        assign zero[n] = ~magnitude[SHIFTER_WIDTH-1-n];
        assign count[n] = '0;
      end else begin : g_pair
        assign zero[n] = g_count[l-1].zero[2*n] & g_count[l-1].zero[2*n+1];
        assign count[n] = g_count[l-1].zero[2*n] ? (g_count[l-1].count[2*n+1] | 5'(1 << (l - 1))) : g_count[l-1].count[2*n];
      end
    end
  end

  assign leading_zeros = g_count[5].count[0];
  assign positive_next = ~value[MAGNITUDE_WIDTH] & ~g_count[5].zero[0];

  // Shift the leading one to the top
  assign level[0] = magnitude;

  for (genvar i = 0; i < 5; i++) begin : g_normalize
    assign level[i+1] = leading_zeros[4-i] ? level[i] << (16 >> i) : level[i];
  end

  // Derive the exponent field from the leading zeros and the scale
  assign exponent = 8'sd16 - $signed({3'b000, leading_zeros}) - $signed({2'b00, scale});
  assign field_candidate = 5'd17 - leading_zeros - 5'(scale);
  assign field_next = exponent[7] ? 5'd0 : field_candidate;

  // Beyond 12 places every bit lies below half of the smallest subnormal
  always_comb begin
    if (!exponent[7]) begin
      denormal_shift_next = 4'd0;
    end else if (exponent < -8'sd12) begin
      denormal_shift_next = 4'(LOWEST_SHIFT);
    end else begin
      denormal_shift_next = 4'(-exponent);
    end
  end

  always_ff @(posedge stage_clk[12]) begin
    top <= level[5][SHIFTER_WIDTH-1 -: 12];
    sticky <= |level[5][SHIFTER_WIDTH-13:0];
    positive <= positive_next;
    field <= field_next;
    denormal_shift <= denormal_shift_next;
  end

  // Stage 13, round to nearest even with subnormals, and flush zero and below to +0
  assign aligned = 23'({top, 12'd0} >> denormal_shift);
  assign guard = aligned[12];
  assign round_up = guard & (sticky | (|aligned[11:0]) | aligned[13]);
  assign truncated = {field, aligned[22:13]};
  assign incremented = truncated + 15'd1;
  assign rounded_next = positive ? {1'b0, round_up ? incremented : truncated} : 16'd0;

  always_ff @(posedge stage_clk[13]) begin
    rounded <= rounded_next;
  end

  // Stage 14, output register
  always_ff @(posedge stage_clk[14]) begin
    half <= rounded;
  end

endmodule
