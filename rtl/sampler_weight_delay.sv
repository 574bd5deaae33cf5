// Weight delay line

module sampler_weight_delay
  import sampler_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       advance,
  input  logic       quad_valid,
  input  logic [7:0] quad_frac_u,
  input  logic [7:0] quad_frac_v,
  input  logic [7:0] quad_tag,
  output logic       weight_valid,
  output logic [7:0] weight_u,
  output logic [7:0] weight_v,
  output logic [7:0] tag_data,
  output logic       pipeline_busy
);

  localparam int STAGES = WEIGHT_DELAY;

  logic            delay_advance;
  logic [STAGES:0] stage_valid;
  logic [7:0]      stage_u [STAGES+1];
  logic [7:0]      stage_v [STAGES+1];
  logic [7:0]      stage_tag [STAGES+1];
  logic [STAGES:1] stage_enable;
  logic [STAGES:1] stage_clk;

  // Register advance at the delay line
  always_ff @(posedge clk) begin
    delay_advance <= advance;
  end

  // Take the quad from the input register as stage 0
  assign stage_valid[0] = quad_valid;
  assign stage_u[0] = quad_frac_u;
  assign stage_v[0] = quad_frac_v;
  assign stage_tag[0] = quad_tag;

  // Move the valid bits in lockstep with the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[STAGES:1] <= '0;
    end else if (delay_advance) begin
      stage_valid[STAGES:1] <= stage_valid[STAGES-1:0];
    end
  end

  // Move the fractions and the tag of valid quads
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    logic [7:0] u_q;
    logic [7:0] v_q;
    logic [7:0] tag_q;

    assign stage_enable[stage] = delay_advance & stage_valid[stage-1];

    clock_gate u_stage_gate (
      .clk        (clk),
      .enable     (stage_enable[stage]),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[stage])
    );

    always_ff @(posedge stage_clk[stage]) begin
      u_q <= stage_u[stage-1];
      v_q <= stage_v[stage-1];
      tag_q <= stage_tag[stage-1];
    end

    assign stage_u[stage] = u_q;
    assign stage_v[stage] = v_q;
    assign stage_tag[stage] = tag_q;
  end

  assign weight_valid = stage_valid[STAGES];
  assign weight_u = stage_u[STAGES];
  assign weight_v = stage_v[STAGES];
  assign tag_data = stage_tag[STAGES];

  // Report a quad in the input register or in any lane stage, one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipeline_busy <= 1'b0;
    end else begin
      pipeline_busy <= |stage_valid;
    end
  end

endmodule
