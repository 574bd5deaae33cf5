Spaces the segments of each curve again: the index takes the segment as an AND-OR of the one-hot leading slot
with each slot's first word and the bits under the leading one, and left-aligns dx under those bits. The
identifier's low byte names the new map.

--- a/rtl/lane_index.sv
+++ b/rtl/lane_index.sv
@@ -16,16 +16,15 @@
   output logic [DX_WIDTH-1:0]        dx
 );
 
-  logic [15:0][1:0]              below;
+  // Segments of each leading slot as the number of bits under the leading one, and the first word of the slot.
+  // Every first word is a multiple of its segment count, so the segment is an AND-OR of the one-hot slot.
+  localparam int SLOT_BITS [16] = '{2, 1, 1, 1, 1, 1, 1, 1, 0, 1, 1, 2, 2, 3, 3, 4};
+  localparam int SLOT_BASE [16] = '{0, 4, 6, 8, 10, 12, 14, 16, 18, 20, 22, 24, 28, 32, 40, 48};
+
   logic [15:0]                   first;
-  logic [3:0]                    group_first;
-  logic [3:0][1:0]               group_position;
-  logic [3:0][1:0]               group_below;
-  logic [3:0]                    octave;
-  logic [1:0]                    subsegment;
+  logic [15:0][5:0]              slot_segment;
+  logic [15:0][DX_WIDTH-1:0]     slot_dx;
   logic [5:0]                    segment;
-  logic [3:0]                    shift_position;
-  logic [DX_WIDTH-1:0]           group_aligned;
   logic [DX_WIDTH-1:0]           dx_next;
   logic                          stage_enable;
   logic                          stage_clk;
@@ -33,41 +32,30 @@
   // Take the leading slot, one-hot, from the matrix result stage
   assign first = leading;
 
+  // Give each slot its segment and its dx, left-aligned, codes below 2^-15 as in slot 1
   for (genvar o = 0; o < 16; o++) begin : g_slot
-    if (o == 0) begin : g_lowest
-      assign below[o] = fraction[4:3];
-    end else begin : g_octave
-      assign below[o] = fraction[o+3 -: 2];
+    localparam int TOP = (o == 0) ? 5 : o + 4;
+    localparam int REST = TOP - SLOT_BITS[o];
+
+    if (SLOT_BITS[o] == 0) begin : g_whole
+      assign slot_segment[o] = {6{first[o]}} & 6'(SLOT_BASE[o]);
+    end else begin : g_split
+      assign slot_segment[o] = {6{first[o]}} & (6'(SLOT_BASE[o]) | 6'(fraction[TOP-1 -: SLOT_BITS[o]]));
     end
-  end
 
-  // Group the leading slot in four groups of four
-  for (genvar g = 0; g < 4; g++) begin : g_group
-    assign group_first[g] = |first[4*g +: 4];
-    assign group_position[g] = {first[4*g+3] | first[4*g+2], first[4*g+3] | first[4*g+1]};
-    assign group_below[g] = ({2{first[4*g+3]}} & below[4*g+3]) | ({2{first[4*g+2]}} & below[4*g+2]) | ({2{first[4*g+1]}} & below[4*g+1]) | ({2{first[4*g]}} & below[4*g]);
+    assign slot_dx[o] = {DX_WIDTH{first[o]}} & (DX_WIDTH'(fraction[REST-1:0]) << (DX_WIDTH - REST));
   end
 
-  // Encode the segment from the leading slot and the two bits under it
-  assign octave = ({4{group_first[3]}} & {2'd3, group_position[3]}) | ({4{group_first[2]}} & {2'd2, group_position[2]}) | ({4{group_first[1]}} & {2'd1, group_position[1]}) | ({4{group_first[0]}} & {2'd0, group_position[0]});
-  assign subsegment = ({2{group_first[3]}} & group_below[3]) | ({2{group_first[2]}} & group_below[2]) | ({2{group_first[1]}} & group_below[1]) | ({2{group_first[0]}} & group_below[0]);
-  assign segment = {octave, subsegment};
-
-  // Align dx under the leading one, first by group and then within it, codes below 2^-15 as in slot 1
-  assign group_aligned = ({DX_WIDTH{group_first[3]}} & fraction[DX_WIDTH-1:0]) | ({DX_WIDTH{group_first[2]}} & DX_WIDTH'(fraction << 4)) | ({DX_WIDTH{group_first[1]}} & DX_WIDTH'(fraction << 8)) | ({DX_WIDTH{group_first[0]}} & DX_WIDTH'(fraction << 12));
-
-  for (genvar p = 0; p < 4; p++) begin : g_shift_position
-    if (p == 1) begin : g_second
-      assign shift_position[p] = (group_first[3] & first[13]) | (group_first[2] & first[9]) | (group_first[1] & first[5]) | (group_first[0] & (first[1] | first[0]));
-    end else if (p == 0) begin : g_bottom
-      assign shift_position[p] = (group_first[3] & first[12]) | (group_first[2] & first[8]) | (group_first[1] & first[4]);
-    end else begin : g_upper
-      assign shift_position[p] = (group_first[3] & first[12+p]) | (group_first[2] & first[8+p]) | (group_first[1] & first[4+p]) | (group_first[0] & first[p]);
+  // Merge the slots
+  always_comb begin
+    segment = '0;
+    dx_next = '0;
+    for (int o = 0; o < 16; o++) begin
+      segment = segment | slot_segment[o];
+      dx_next = dx_next | slot_dx[o];
     end
   end
 
-  assign dx_next = ({DX_WIDTH{shift_position[3]}} & group_aligned[DX_WIDTH-1:0]) | ({DX_WIDTH{shift_position[2]}} & DX_WIDTH'(group_aligned << 1)) | ({DX_WIDTH{shift_position[1]}} & DX_WIDTH'(group_aligned << 2)) | ({DX_WIDTH{shift_position[0]}} & DX_WIDTH'(group_aligned << 3));
-
   // Drive the SRAM address
   assign address = coefficient_access ? coefficient_address : {curve, segment};
 
--- a/rtl/sampler_config.sv
+++ b/rtl/sampler_config.sv
@@ -42,7 +42,7 @@
   localparam logic [7:0] ADDRESS_COEF_READ = 8'h15;
   localparam logic [7:0] ADDRESS_COEF_READ_LOW = 8'h16;
   localparam logic [7:0] ADDRESS_COEF_READ_HIGH = 8'h17;
-  localparam logic [31:0] IDENTIFIER = 32'h43545331;
+  localparam logic [31:0] IDENTIFIER = 32'h43545332;
 
   // BT.2020 in register order
   localparam logic [MATRIX_WIDTH-1:0] MATRIX_RESET [9] = '{
