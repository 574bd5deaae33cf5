// Sum normalization

module filter_normalize (
  input  logic        clk,
  input  logic [42:0] sum,
  input  logic [4:0]  sum_exponent,
  output logic [11:0] significand,
  output logic        sticky,
  output logic [4:0]  exponent
);

  logic [31:0] limit;
  logic [4:0]  shift;
  logic [42:0] shifted;

  // Count leading zeros with a binary tree, node 0 holding the most significant bit
  function automatic logic [4:0] leading_zeros(input logic [31:0] value);
    logic [31:0] zero;
    logic [4:0]  count [32];
    for (int i = 0; i < 32; i++) begin
      zero[i] = !value[31-i];
      count[i] = 5'd0;
    end
    for (int level = 1; level <= 5; level++) begin
      for (int node = 0; node < (32 >> level); node++) begin
        count[node] = zero[2*node] ? ((5'd1 << (level - 1)) | count[2*node+1]) : count[2*node];
        zero[node] = zero[2*node] & zero[2*node+1];
      end
    end
    return count[0];
  endfunction

  // Mark the lowest leading-one position that still gives a normal result.
  // A sum below it is subnormal and is shifted up to this mark only, so the count never exceeds the largest exponent minus one.
  assign limit = 32'h8000_0000 >> (sum_exponent - 5'd1);
  assign shift = leading_zeros(sum[42:11] | limit);
  assign shifted = sum << shift;

  // Normalize stage
  always_ff @(posedge clk) begin
    significand <= shifted[42:31];
    sticky <= |shifted[30:0];
    exponent <= sum_exponent - shift;
  end

endmodule
