// Booth product of a weight and a mantissa

module filter_product (
  input  logic [16:0] weight,
  input  logic [4:0]  digit_negative,
  input  logic [5:0]  digit_one,
  input  logic [5:0]  digit_two,
  output logic [26:0] product
);

  // Minus 2^18 for each of rows 0 to 4, modulo 2^28
  localparam logic [27:0] SIGN_CONSTANT = 28'hAAC_0000;

  logic [5:0]  negative;
  logic [17:0] magnitude [6];
  logic [27:0] partial [6];
  logic [27:0] level1_sum [2];
  logic [27:0] level1_carry [2];
  logic [27:0] level2_sum;
  logic [27:0] level2_carry;
  logic [27:0] level3_sum;
  logic [27:0] level3_carry;

  function automatic logic [27:0] majority(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // The top digit is never negative
  assign negative = {1'b0, digit_negative};

  // Select the partial products, modulo 2^28.
  // A negative digit takes the complement, and its +1 goes into a free low bit of the next row.
  // Each row carries an inverted sign bit in place of its sign extension, and row 0 adds the constant that makes up for it.
  always_comb begin
    for (int j = 0; j < 6; j++) begin
      magnitude[j] = ({18{digit_one[j]}} & {1'b0, weight}) | ({18{digit_two[j]}} & {weight, 1'b0});
      partial[j] = 28'({!negative[j], magnitude[j] ^ {18{negative[j]}}}) << (2 * j);
      if (j > 0) begin
        partial[j][2*j-2] = negative[j-1];
      end
    end
    partial[0] = partial[0] + SIGN_CONSTANT;
  end

  // Reduce six rows to two
  assign level1_sum[0] = partial[0] ^ partial[1] ^ partial[2];
  assign level1_carry[0] = majority(partial[0], partial[1], partial[2]) << 1;
  assign level1_sum[1] = partial[3] ^ partial[4] ^ partial[5];
  assign level1_carry[1] = majority(partial[3], partial[4], partial[5]) << 1;
  assign level2_sum = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
  assign level2_carry = majority(level1_sum[0], level1_carry[0], level1_sum[1]) << 1;
  assign level3_sum = level2_sum ^ level2_carry ^ level1_carry[1];
  assign level3_carry = majority(level2_sum, level2_carry, level1_carry[1]) << 1;

  // Add the last two rows
  // The product is below 2^27, so bit 27 of the sum is always 0.
  assign product = 27'(level3_sum + level3_carry);

endmodule
