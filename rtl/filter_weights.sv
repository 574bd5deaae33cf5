// Bilinear weights

module filter_weights (
  input  logic        clk,
  input  logic [7:0]  frac_u,
  input  logic [7:0]  frac_v,
  output logic [16:0] weight0,
  output logic [15:0] weight1,
  output logic [15:0] weight2,
  output logic [15:0] weight3
);

  logic [8:0] rest_u;
  logic [8:0] rest_v;

  // Form the complements 256 - fu and 256 - fv
  assign rest_u = 9'd256 - {1'b0, frac_u};
  assign rest_v = 9'd256 - {1'b0, frac_v};

  // Only weight0 can reach 65536. The others stay at or below 65280 and fit in 16 bits.
  always_ff @(posedge clk) begin
    weight0 <= rest_u * rest_v;
    weight1 <= 16'(frac_u * rest_v);
    weight2 <= 16'(rest_u * frac_v);
    weight3 <= frac_u * frac_v;
  end

endmodule
