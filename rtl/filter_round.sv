// FP16 rounding

module filter_round (
  input  logic        clk,
  input  logic [11:0] significand,
  input  logic        sticky,
  input  logic [4:0]  exponent,
  output logic [15:0] result
);

  logic [4:0] biased_exponent;
  logic       round_up;

  // Give a subnormal result the exponent field 0
  assign biased_exponent = significand[11] ? exponent : 5'd0;

  // Round to nearest, ties to even
  assign round_up = significand[0] & (significand[1] | sticky);

  // Round stage
  // A carry out of the fraction moves into the exponent field, which also turns the largest subnormal into the smallest normal.
  always_ff @(posedge clk) begin
    result <= {1'b0, biased_exponent, significand[10:1]} + {15'd0, round_up};
  end

endmodule
