// Unpack and range expansion

module lane_unpack
  import sampler_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 advance,
  input  logic                                 valid,
  input  logic [TEXEL_WIDTH-1:0]               texel,
  input  logic [3:0]                           format,
  output logic [2:0][NORMALIZED_WIDTH-1:0]     normalized,
  output logic                                 curve
);

  localparam int SCALED_WIDTH = 31;
  localparam logic signed [SCALED_WIDTH-1:0] ZERO = '0;
  localparam logic signed [SCALED_WIDTH-1:0] ROUNDING = 31'sd2048;
  localparam logic signed [SCALED_WIDTH-1:0] LUMA_NARROW_CONSTANT = 31'sd2048 - 31'sd256 * 31'sd76609;

  logic                                  twelve_bit;
  logic                                  high_aligned;
  logic                                  full_range;
  logic [2:0][NORMALIZED_WIDTH-1:0]      normalized_next;
  logic                                  stage_enable;
  logic                                  stage_clk;

  assign twelve_bit = format[0];
  assign high_aligned = format[1];
  assign full_range = format[2];

  for (genvar c = 0; c < 3; c++) begin : g_component
    logic [15:0]                    container;
    logic [CODE_WIDTH-1:0]          code;
    logic signed [SCALED_WIDTH-1:0] base;
    logic signed [SCALED_WIDTH-1:0] scaled;

    assign container = texel[16*c +: 16];

    // Take the code from the container
    always_comb begin
      case ({high_aligned, twelve_bit})
        2'b00:   code = {container[9:0], 2'b00};
        2'b01:   code = container[11:0];
        2'b10:   code = {container[15:6], 2'b00};
        default: code = container[15:4];
      endcase
    end

    // Add d * K + 2048 as one sum of shifted terms, with K = 2^16 + 2^4 in full range
    if (c == 0) begin : g_luma
      // Multiply the code itself by K = 76609 for narrow Y, and fold the black level of 256 into the constant
      assign base = SCALED_WIDTH'($signed({1'b0, code}));
      assign scaled = (base <<< 16) + (full_range ? base <<< 4 : base <<< 13) + (full_range ? ZERO : base <<< 11) + (full_range ? ZERO : base <<< 9) + (full_range ? ZERO : base <<< 8) + (full_range ? ZERO : base <<< 6) + (full_range ? ZERO : base) + (full_range ? ROUNDING : LUMA_NARROW_CONSTANT);
    end else begin : g_chroma
      // Invert the top bit of the code to remove the neutral level, and use K = 74898 for narrow Cb and Cr
      assign base = SCALED_WIDTH'($signed({~code[11], code[10:0]}));
      assign scaled = (base <<< 16) + (base <<< 4) + (full_range ? ZERO : base <<< 13) + (full_range ? ZERO : base <<< 10) + (full_range ? ZERO : base <<< 7) + (full_range ? ZERO : base <<< 1) + ROUNDING;
    end

    assign normalized_next[c] = NORMALIZED_WIDTH'(scaled >>> 12);
  end

  // Stage 2 register
  assign stage_enable = advance & valid;

  clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (stage_enable),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    normalized <= normalized_next;
    curve <= format[3];
  end

endmodule
