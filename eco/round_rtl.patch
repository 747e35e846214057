diff --git a/rtl/asrc_lane_round.sv b/rtl/asrc_lane_round.sv
index af1858b..9c54f00 100644
--- a/rtl/asrc_lane_round.sv
+++ b/rtl/asrc_lane_round.sv
@@ -1,15 +1,21 @@
-// Lane output rounding, half up, then saturation to 24 bits
+// Lane output rounding, half to even, then saturation to 24 bits
 module asrc_lane_round (
   input  logic [47:0] acc,
   output logic [23:0] result
 );
 
+  logic        round_up;
   logic [31:0] rounded;
   logic        over;
   logic        under;
 
+  // The rounding add is acc + 2^16 - 1 + acc[17], of which only the carry
+  // into bit 17 is kept, so a sum exactly half way rounds up only from an odd
+  // result.
+  assign round_up = acc[16] && (acc[17] || (acc[15:0] != 16'h0000));
+
   // Kept 32 bits wide so that the increment cannot wrap at the top of the range.
-  assign rounded = {acc[47], acc[47:17]} + {31'b0, acc[16]};
+  assign rounded = {acc[47], acc[47:17]} + {31'b0, round_up};
 
   assign over = !rounded[31] && (rounded[30:23] != 8'h00);
   assign under = rounded[31] && (rounded[30:23] != 8'hff);
