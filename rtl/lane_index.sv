// Segment index

module lane_index
  import sampler_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       advance,
  input  logic                       valid,
  input  logic [RESULT_FRACTION-1:0] fraction,
  input  logic                       curve,
  input  logic                       coefficient_access,
  input  logic [6:0]                 coefficient_address,
  output logic [6:0]                 address,
  output logic [DX_WIDTH-1:0]        dx
);

  logic [15:0]                   slot;
  logic [15:0][1:0]              below;
  logic [15:0]                   first;
  logic [3:0]                    group_any;
  logic [3:0]                    group_first;
  logic [3:0][1:0]               group_position;
  logic [3:0][1:0]               group_below;
  logic [3:0]                    octave;
  logic [1:0]                    subsegment;
  logic [5:0]                    segment;
  logic [3:0]                    shift_position;
  logic [DX_WIDTH-1:0]           group_aligned;
  logic [DX_WIDTH-1:0]           dx_next;
  logic                          stage_enable;
  logic                          stage_clk;

  // Slot o holds bit o + 4 of the fraction, and slot 0 stands for all codes below 2^-15
  assign slot = {fraction[19:5], 1'b1};

  for (genvar o = 0; o < 16; o++) begin : g_slot
    if (o == 0) begin : g_lowest
      assign below[o] = fraction[4:3];
    end else begin : g_octave
      assign below[o] = fraction[o+3 -: 2];
    end
  end

  // Find the leading slot in two levels of four, so that no long chain forms
  for (genvar g = 0; g < 4; g++) begin : g_group
    assign group_any[g] = |slot[4*g +: 4];

    for (genvar o = 4 * g; o < 4 * g + 4; o++) begin : g_first
      if (o == 4 * g + 3) begin : g_top
        assign first[o] = slot[o];
      end else begin : g_lower
        assign first[o] = slot[o] & ~|slot[4*g+3:o+1];
      end
    end

    assign group_position[g] = {first[4*g+3] | first[4*g+2], first[4*g+3] | first[4*g+1]};
    assign group_below[g] = ({2{first[4*g+3]}} & below[4*g+3]) | ({2{first[4*g+2]}} & below[4*g+2]) | ({2{first[4*g+1]}} & below[4*g+1]) | ({2{first[4*g]}} & below[4*g]);

    if (g == 3) begin : g_top_group
      assign group_first[g] = group_any[g];
    end else begin : g_lower_group
      assign group_first[g] = group_any[g] & ~|group_any[3:g+1];
    end
  end

  // Encode the segment from the leading slot and the two bits under it
  assign octave = ({4{group_first[3]}} & {2'd3, group_position[3]}) | ({4{group_first[2]}} & {2'd2, group_position[2]}) | ({4{group_first[1]}} & {2'd1, group_position[1]}) | ({4{group_first[0]}} & {2'd0, group_position[0]});
  assign subsegment = ({2{group_first[3]}} & group_below[3]) | ({2{group_first[2]}} & group_below[2]) | ({2{group_first[1]}} & group_below[1]) | ({2{group_first[0]}} & group_below[0]);
  assign segment = {octave, subsegment};

  // Align dx under the leading one, first by group and then within it, codes below 2^-15 as in slot 1
  assign group_aligned = ({DX_WIDTH{group_first[3]}} & fraction[DX_WIDTH-1:0]) | ({DX_WIDTH{group_first[2]}} & DX_WIDTH'(fraction << 4)) | ({DX_WIDTH{group_first[1]}} & DX_WIDTH'(fraction << 8)) | ({DX_WIDTH{group_first[0]}} & DX_WIDTH'(fraction << 12));

  for (genvar p = 0; p < 4; p++) begin : g_shift_position
    if (p == 1) begin : g_second
      assign shift_position[p] = (group_first[3] & first[13]) | (group_first[2] & first[9]) | (group_first[1] & first[5]) | (group_first[0] & (first[1] | first[0]));
    end else if (p == 0) begin : g_bottom
      assign shift_position[p] = (group_first[3] & first[12]) | (group_first[2] & first[8]) | (group_first[1] & first[4]);
    end else begin : g_upper
      assign shift_position[p] = (group_first[3] & first[12+p]) | (group_first[2] & first[8+p]) | (group_first[1] & first[4+p]) | (group_first[0] & first[p]);
    end
  end

  assign dx_next = ({DX_WIDTH{shift_position[3]}} & group_aligned[DX_WIDTH-1:0]) | ({DX_WIDTH{shift_position[2]}} & DX_WIDTH'(group_aligned << 1)) | ({DX_WIDTH{shift_position[1]}} & DX_WIDTH'(group_aligned << 2)) | ({DX_WIDTH{shift_position[0]}} & DX_WIDTH'(group_aligned << 3));

  // Drive the SRAM address
  assign address = coefficient_access ? coefficient_address : {curve, segment};

  // Stage 6 register, beside the SRAM address capture
  assign stage_enable = advance & valid;

  clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (stage_enable),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    dx <= dx_next;
  end

endmodule
