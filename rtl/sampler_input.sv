// Input register and quad distribution

module sampler_input
  import sampler_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ready_reset_n,
  input  logic                   scan_en,
  input  logic                   advance,
  input  logic                   drain,
  input  logic                   tex_valid,
  output logic                   tex_ready,
  input  logic [TEX_WIDTH-1:0]   tex_data,
  output logic                   quad_valid,
  output logic [TEXEL_WIDTH-1:0] texel0_data,
  output logic [TEXEL_WIDTH-1:0] texel1_data,
  output logic [TEXEL_WIDTH-1:0] texel2_data,
  output logic [TEXEL_WIDTH-1:0] texel3_data,
  output logic [3:0]             quad_format,
  output logic [7:0]             quad_frac_u,
  output logic [7:0]             quad_frac_v,
  output logic [7:0]             quad_tag
);

  logic                 input_advance;
  logic                 ready_q;
  logic                 accept;
  logic                 quad_clk;
  logic [TEX_WIDTH-1:0] quad_data;

  // Register advance at the input register
  always_ff @(posedge clk) begin
    input_advance <= advance;
  end

  // Offer the link only when the input register will move, so that
  // ready_q high implies input_advance high in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= advance & ~drain;
    end
  end

  // Gate with the synchronized reset alone, so that no path runs from a pin to tex_ready
  assign tex_ready = ready_q & ready_reset_n;
  assign accept = tex_valid & tex_ready;

  // Move the valid bit with the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
    end else if (input_advance) begin
      quad_valid <= accept;
    end
  end

  // Load the quad at the accepting edge
  clock_gate u_quad_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (quad_clk)
  );

  always_ff @(posedge quad_clk) begin
    quad_data <= tex_data;
  end

  // Distribute the quad
  assign texel0_data = quad_data[0*TEXEL_WIDTH +: TEXEL_WIDTH];
  assign texel1_data = quad_data[1*TEXEL_WIDTH +: TEXEL_WIDTH];
  assign texel2_data = quad_data[2*TEXEL_WIDTH +: TEXEL_WIDTH];
  assign texel3_data = quad_data[3*TEXEL_WIDTH +: TEXEL_WIDTH];
  assign quad_frac_u = quad_data[199:192];
  assign quad_frac_v = quad_data[207:200];
  assign quad_tag = quad_data[215:208];
  assign quad_format = quad_data[219:216];

endmodule
