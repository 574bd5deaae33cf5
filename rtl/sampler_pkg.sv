// Sampler package

package sampler_pkg;

  // Evaluator width, 18 to 21
  localparam int EVALUATOR_WIDTH = 21;

  // Pipeline depths, in clock edges
  localparam int LANE_LATENCY = 14;
  localparam int CONVERGENCE_LATENCY = 0;
  localparam int FILTER_LATENCY = 8;
  localparam int OUTPUT_LATENCY = 1;
  localparam int WEIGHT_DELAY = LANE_LATENCY + CONVERGENCE_LATENCY;
  localparam int SAMPLER_LATENCY = LANE_LATENCY + CONVERGENCE_LATENCY + FILTER_LATENCY + OUTPUT_LATENCY;

  // Link widths
  localparam int TEXEL_WIDTH = 48;
  localparam int TEX_WIDTH = 220;
  localparam int PIX_WIDTH = 72;
  localparam int STORED_PIXEL_WIDTH = PIX_WIDTH - 16;
  localparam logic [15:0] ALPHA_ONE = 16'h3C00;

  // Number formats
  localparam int CODE_WIDTH = 12;
  localparam int NORMALIZED_WIDTH = 18;
  localparam int MATRIX_WIDTH = 18;
  localparam int OFFSET_WIDTH = 20;
  localparam int RESULT_WIDTH = 27;
  localparam int RESULT_FRACTION = 20;
  localparam int DX_WIDTH = 17;

  // Coefficient word fields
  localparam int COEFFICIENT_WIDTH = 64;
  localparam int SCALE_WIDTH = 6;
  localparam int C0_WIDTH = 22;
  localparam int C1_WIDTH = 20;
  localparam int C2_WIDTH = 16;

  // Configuration bus commands
  localparam logic [1:0] CONFIG_MATRIX_WRITE = 2'd0;
  localparam logic [1:0] CONFIG_COEFFICIENT_WRITE = 2'd1;
  localparam logic [1:0] CONFIG_COEFFICIENT_READ = 2'd2;
  localparam logic [1:0] CONFIG_STATUS_CLEAR = 2'd3;

  // Scan chains
  localparam int LANE_SCAN_CHAINS = 4;
  localparam int FILTER_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 3;
  localparam int SCAN_CHAINS = 4 * LANE_SCAN_CHAINS + FILTER_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
