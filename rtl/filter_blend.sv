// Four-term blend of one channel

module filter_blend (
  input  logic        compare_clk,
  input  logic        product_clk,
  input  logic        align_clk,
  input  logic        sum_clk,
  input  logic [15:0] texel0,
  input  logic [15:0] texel1,
  input  logic [15:0] texel2,
  input  logic [15:0] texel3,
  input  logic [16:0] weight0,
  input  logic [15:0] weight1,
  input  logic [15:0] weight2,
  input  logic [15:0] weight3,
  output logic [42:0] sum,
  output logic [4:0]  sum_exponent
);

  logic [15:0] texel [4];
  logic [4:0]  unpacked_exponent [4];
  logic [10:0] unpacked_mantissa [4];
  logic [4:0]  pair_maximum [2];
  logic [4:0]  largest_exponent;
  logic [12:0] booth_window [4];
  logic [4:0]  booth_negative [4];
  logic [5:0]  booth_one [4];
  logic [5:0]  booth_two [4];
  logic [4:0]  compare_negative [4];
  logic [5:0]  compare_one [4];
  logic [5:0]  compare_two [4];
  logic [4:0]  compare_distance [4];
  logic [4:0]  compare_exponent;
  logic [16:0] weight [4];
  logic [26:0] mantissa_product [4];
  logic [26:0] product [4];
  logic [4:0]  product_distance [4];
  logic [4:0]  product_exponent;
  logic [42:0] aligned [4];
  logic [4:0]  align_exponent;

  assign texel[0] = texel0;
  assign texel[1] = texel1;
  assign texel[2] = texel2;
  assign texel[3] = texel3;

  // Unpack, treating a subnormal as exponent 1 without the hidden bit
  for (genvar i = 0; i < 4; i++) begin : g_unpack
    assign unpacked_exponent[i] = (texel[i][14:10] == 5'd0) ? 5'd1 : texel[i][14:10];
    assign unpacked_mantissa[i] = {texel[i][14:10] != 5'd0, texel[i][9:0]};
  end

  // Find the largest exponent
  assign pair_maximum[0] = (unpacked_exponent[0] > unpacked_exponent[1]) ? unpacked_exponent[0] : unpacked_exponent[1];
  assign pair_maximum[1] = (unpacked_exponent[2] > unpacked_exponent[3]) ? unpacked_exponent[2] : unpacked_exponent[3];
  assign largest_exponent = (pair_maximum[0] > pair_maximum[1]) ? pair_maximum[0] : pair_maximum[1];

  // Recode each mantissa into six radix-4 Booth digits
  // The top digit cannot be negative, so only the lower five carry a sign.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      booth_window[i] = {1'b0, unpacked_mantissa[i], 1'b0};
      for (int j = 0; j < 6; j++) begin
        booth_one[i][j] = booth_window[i][2*j+1] ^ booth_window[i][2*j];
        booth_two[i][j] = (booth_window[i][2*j+2] & !booth_window[i][2*j+1] & !booth_window[i][2*j]) | (!booth_window[i][2*j+2] & booth_window[i][2*j+1] & booth_window[i][2*j]);
      end
      for (int j = 0; j < 5; j++) begin
        booth_negative[i][j] = booth_window[i][2*j+2] & !(booth_window[i][2*j+1] & booth_window[i][2*j]);
      end
    end
  end

  // Exponent compare stage
  always_ff @(posedge compare_clk) begin
    for (int i = 0; i < 4; i++) begin
      compare_negative[i] <= booth_negative[i];
      compare_one[i] <= booth_one[i];
      compare_two[i] <= booth_two[i];
      compare_distance[i] <= largest_exponent - unpacked_exponent[i];
    end
    compare_exponent <= largest_exponent;
  end

  assign weight[0] = weight0;
  assign weight[1] = {1'b0, weight1};
  assign weight[2] = {1'b0, weight2};
  assign weight[3] = {1'b0, weight3};

  // Multiply each weight by its mantissa
  for (genvar i = 0; i < 4; i++) begin : g_product
    filter_product u_product (
      .weight        (weight[i]),
      .digit_negative(compare_negative[i]),
      .digit_one     (compare_one[i]),
      .digit_two     (compare_two[i]),
      .product       (mantissa_product[i])
    );
  end

  // Mantissa product stage
  always_ff @(posedge product_clk) begin
    for (int i = 0; i < 4; i++) begin
      product[i] <= mantissa_product[i];
    end
    product_distance <= compare_distance;
    product_exponent <= compare_exponent;
  end

  // Alignment stage
  // Keep 16 bits below each product. Lane results lie below 8, so no term sits more than 16 octaves below the largest and every term stays exact.
  always_ff @(posedge align_clk) begin
    for (int i = 0; i < 4; i++) begin
      aligned[i] <= {product[i], 16'd0} >> product_distance[i];
    end
    align_exponent <= product_exponent;
  end

  // Four-term add stage
  // The weights add up to 65536, so the sum cannot carry past bit 42.
  always_ff @(posedge sum_clk) begin
    sum <= aligned[0] + aligned[1] + aligned[2] + aligned[3];
    sum_exponent <= align_exponent;
  end

endmodule
