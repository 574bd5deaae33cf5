// HDR video-surface sampler

module sampler
  import sampler_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,
  input  logic                   tex_valid,
  output logic                   tex_ready,
  input  logic [TEX_WIDTH-1:0]   tex_data,
  output logic                   pix_valid,
  input  logic                   pix_ready,
  output logic [PIX_WIDTH-1:0]   pix_data,
  input  logic                   reg_req,
  output logic                   reg_ack,
  input  logic                   reg_write,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic [31:0]            reg_rdata,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int FILTER_SCAN_BASE = 4 * LANE_SCAN_CHAINS;
  localparam int TOP_SCAN_BASE = FILTER_SCAN_BASE + FILTER_SCAN_CHAINS;

  logic                         core_reset_n;
  logic                         config_reset_n;
  logic                         core_reset_synchronized_n;
  logic [STORED_PIXEL_WIDTH-1:0] stored_pixel_in;
  logic [STORED_PIXEL_WIDTH-1:0] stored_pixel_out;
  logic                         config_reset_synchronized_n;
  logic                         advance;
  logic                         drain;
  logic                         quad_valid;
  logic [TEXEL_WIDTH-1:0]       texel_data [4];
  logic [3:0]                   quad_format;
  logic [7:0]                   quad_frac_u;
  logic [7:0]                   quad_frac_v;
  logic [7:0]                   quad_tag;
  logic                         weight_valid;
  logic [7:0]                   weight_u;
  logic [7:0]                   weight_v;
  logic [7:0]                   tag_data;
  logic                         pipeline_busy;
  logic [TEXEL_WIDTH-1:0]       result_data [4];
  logic                         pixel_valid;
  logic [PIX_WIDTH-1:0]         pixel_data;
  logic                         request;
  logic                         request_write;
  logic [7:0]                   request_address;
  logic [31:0]                  request_data;
  logic                         acknowledge;
  logic [31:0]                  acknowledge_data;
  logic [3:0]                   config_valid;
  logic [1:0]                   config_command;
  logic [6:0]                   config_address;
  logic [1:0]                   config_select;
  logic [COEFFICIENT_WIDTH-1:0] config_data;
  logic [COEFFICIENT_WIDTH-1:0] config_read_data [4];
  logic [2:0]                   config_status [4];

  // Synchronize both resets
  reset_synchronizer u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset_n_out(core_reset_n),
    .reset_n_synchronized(core_reset_synchronized_n)
  );

  reset_synchronizer u_config_reset (
    .clk        (cfg_clk),
    .reset_n_in (cfg_rst_n),
    .test_mode  (test_mode),
    .reset_n_out(config_reset_n),
    .reset_n_synchronized(config_reset_synchronized_n)
  );

  // Input register
  sampler_input u_input (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .ready_reset_n(core_reset_synchronized_n),
    .scan_en    (scan_en),
    .advance    (advance),
    .drain      (drain),
    .tex_valid  (tex_valid),
    .tex_ready  (tex_ready),
    .tex_data   (tex_data),
    .quad_valid (quad_valid),
    .texel0_data(texel_data[0]),
    .texel1_data(texel_data[1]),
    .texel2_data(texel_data[2]),
    .texel3_data(texel_data[3]),
    .quad_format(quad_format),
    .quad_frac_u(quad_frac_u),
    .quad_frac_v(quad_frac_v),
    .quad_tag   (quad_tag)
  );

  // Weight delay line
  sampler_weight_delay u_weight_delay (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .quad_valid   (quad_valid),
    .quad_frac_u  (quad_frac_u),
    .quad_frac_v  (quad_frac_v),
    .quad_tag     (quad_tag),
    .weight_valid (weight_valid),
    .weight_u     (weight_u),
    .weight_v     (weight_v),
    .tag_data     (tag_data),
    .pipeline_busy(pipeline_busy)
  );

  // Conversion lanes
  lane u_lane0 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .advance         (advance),
    .texel_valid     (quad_valid),
    .texel_data      (texel_data[0]),
    .texel_format    (quad_format),
    .result_data     (result_data[0]),
    .config_valid    (config_valid[0]),
    .config_command  (config_command),
    .config_address  (config_address),
    .config_select   (config_select),
    .config_data     (config_data),
    .config_read_data(config_read_data[0]),
    .config_status   (config_status[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out        (scan_out[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  lane u_lane1 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .advance         (advance),
    .texel_valid     (quad_valid),
    .texel_data      (texel_data[1]),
    .texel_format    (quad_format),
    .result_data     (result_data[1]),
    .config_valid    (config_valid[1]),
    .config_command  (config_command),
    .config_address  (config_address),
    .config_select   (config_select),
    .config_data     (config_data),
    .config_read_data(config_read_data[1]),
    .config_status   (config_status[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out        (scan_out[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  lane u_lane2 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .advance         (advance),
    .texel_valid     (quad_valid),
    .texel_data      (texel_data[2]),
    .texel_format    (quad_format),
    .result_data     (result_data[2]),
    .config_valid    (config_valid[2]),
    .config_command  (config_command),
    .config_address  (config_address),
    .config_select   (config_select),
    .config_data     (config_data),
    .config_read_data(config_read_data[2]),
    .config_status   (config_status[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out        (scan_out[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  lane u_lane3 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .advance         (advance),
    .texel_valid     (quad_valid),
    .texel_data      (texel_data[3]),
    .texel_format    (quad_format),
    .result_data     (result_data[3]),
    .config_valid    (config_valid[3]),
    .config_command  (config_command),
    .config_address  (config_address),
    .config_select   (config_select),
    .config_data     (config_data),
    .config_read_data(config_read_data[3]),
    .config_status   (config_status[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out        (scan_out[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  // Bilinear filter
  filter u_filter (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .advance     (advance),
    .linear0_data(result_data[0]),
    .linear1_data(result_data[1]),
    .linear2_data(result_data[2]),
    .linear3_data(result_data[3]),
    .weight_valid(weight_valid),
    .weight_u    (weight_u),
    .weight_v    (weight_v),
    .tag_data    (tag_data),
    .pixel_valid (pixel_valid),
    .pixel_data  (pixel_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in[FILTER_SCAN_BASE +: FILTER_SCAN_CHAINS]),
    .scan_out    (scan_out[FILTER_SCAN_BASE +: FILTER_SCAN_CHAINS])
  );

  // Output skid buffer and advance, without the constant alpha
  assign stored_pixel_in = {pixel_data[PIX_WIDTH-1:64], pixel_data[47:0]};

  sampler_output u_output (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .pixel_valid(pixel_valid),
    .pixel_data (stored_pixel_in),
    .advance    (advance),
    .pix_valid  (pix_valid),
    .pix_ready  (pix_ready),
    .pix_data   (stored_pixel_out)
  );

  // Drive alpha as 1.0 at the port, since the filter always presents it and the buffer need not store it
  assign pix_data = {stored_pixel_out[STORED_PIXEL_WIDTH-1:48], ALPHA_ONE, stored_pixel_out[47:0]};

  // Register block on the configuration clock
  sampler_register_block u_register_block (
    .clk             (cfg_clk),
    .rst_n           (config_reset_n),
    .ack_reset_n     (config_reset_synchronized_n),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .acknowledge_data(acknowledge_data)
  );

  // Core configuration
  sampler_config u_config (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .acknowledge_data(acknowledge_data),
    .pipeline_busy   (pipeline_busy),
    .drain           (drain),
    .config_valid    (config_valid),
    .config_command  (config_command),
    .config_address  (config_address),
    .config_select   (config_select),
    .config_data     (config_data),
    .lane0_read_data (config_read_data[0]),
    .lane1_read_data (config_read_data[1]),
    .lane2_read_data (config_read_data[2]),
    .lane3_read_data (config_read_data[3]),
    .lane0_status    (config_status[0]),
    .lane1_status    (config_status[1]),
    .lane2_status    (config_status[2]),
    .lane3_status    (config_status[3])
  );

  // Pass the top's own chains through until they are stitched after placement
  assign scan_out[TOP_SCAN_BASE +: TOP_SCAN_CHAINS] = scan_in[TOP_SCAN_BASE +: TOP_SCAN_CHAINS];

endmodule
