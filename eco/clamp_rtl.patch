diff --git a/rtl/asrc_drift_est.sv b/rtl/asrc_drift_est.sv
index 18f4a2c..4d98769 100644
--- a/rtl/asrc_drift_est.sv
+++ b/rtl/asrc_drift_est.sv
@@ -42,7 +42,7 @@ module asrc_drift_est (
   output logic [31:0]  integ,
   output logic         running,
   output logic         sync_lost,
-  output logic         clamp_flag
+  output logic         clamp_hit
 );
 
   localparam logic [1:0] IDLE  = 2'd0;
@@ -530,7 +530,8 @@ module asrc_drift_est (
     .target_valid (target_valid),
     .integ        (integ),
     .d            (d_filter),
-    .d_new        (d_new)
+    .d_new        (d_new),
+    .clamped      (clamp_hit)
   );
 
   // d_reg, the single register between the filter and the sequencer
@@ -550,6 +551,4 @@ module asrc_drift_est (
     end
   end
 
-  assign clamp_flag = 1'b0;
-
 endmodule
diff --git a/rtl/asrc_drift_filter.sv b/rtl/asrc_drift_filter.sv
index f090245..a6720e4 100644
--- a/rtl/asrc_drift_filter.sv
+++ b/rtl/asrc_drift_filter.sv
@@ -1,8 +1,10 @@
 // Drift loop filter: target lag, integrator and correction d.
 // A valid window result sets the target if there is none, otherwise its error
-// against the target updates the integrator and then d through one shifter and
-// one adder, saturating a cycle after each add. The bus write of the target is
-// applied last, so it wins over a hardware update in the same cycle.
+// against the target gives a new integrator value and then d through one
+// shifter and one adder, saturating a cycle after each add. d is clamped to
+// +-20 ppm, and a window whose d is clamped leaves the integrator as it was.
+// The bus write of the target is applied last, so it wins over a hardware
+// update in the same cycle.
 module asrc_drift_filter (
   input  logic               clk,
   input  logic               rst_n,
@@ -20,9 +22,13 @@ module asrc_drift_filter (
   output logic               target_valid,
   output logic signed [31:0] integ,
   output logic signed [31:0] d,
-  output logic               d_new
+  output logic               d_new,
+  output logic               clamped
 );
 
+  // 20 ppm in units of 2^-32
+  localparam logic signed [34:0] D_LIMIT = 35'sd85899;
+
   logic signed [17:0] error;
   logic [2:0]         step;
   logic [4:0]         shift;
@@ -32,6 +38,9 @@ module asrc_drift_filter (
   logic signed [33:0] term;
   logic signed [34:0] total;
   logic signed [31:0] total_sat;
+  logic signed [31:0] addend;
+  logic               clamp_hit;
+  logic signed [31:0] d_limited;
 
   // Clamping the shifted error to 34 bits leaves every saturated sum unchanged,
   // because the integrator is only 32 bits wide.
@@ -60,6 +69,25 @@ module asrc_drift_filter (
     end
   end
 
+  // The new integrator value waits in d until the clamp has been decided, so
+  // the second add takes d in place of integ.
+  assign addend = (step == 3'd4) ? d : integ;
+
+  // clamp
+  // The limits lie inside the 32-bit range, so the unsaturated sum is
+  // compared and selected directly.
+  assign clamp_hit = (total > D_LIMIT) || (total < -D_LIMIT);
+
+  always_comb begin
+    if (total > D_LIMIT) begin
+      d_limited = D_LIMIT[31:0];
+    end else if (total < -D_LIMIT) begin
+      d_limited = -D_LIMIT[31:0];
+    end else begin
+      d_limited = total[31:0];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       error        <= '0;
@@ -71,8 +99,10 @@ module asrc_drift_filter (
       integ        <= '0;
       d            <= '0;
       d_new        <= 1'b0;
+      clamped      <= 1'b0;
     end else begin
-      d_new <= 1'b0;
+      d_new   <= 1'b0;
+      clamped <= 1'b0;
 
       // window result
       if (result_valid) begin
@@ -94,22 +124,26 @@ module asrc_drift_filter (
           step <= 3'd2;
         end
         3'd2: begin
-          total <= 35'(integ) + 35'(term);
+          total <= 35'(addend) + 35'(term);
           step  <= 3'd3;
         end
         3'd3: begin
-          integ <= total_sat;
-          term  <= shifted_clamped;
-          step  <= 3'd4;
+          d    <= total_sat;
+          term <= shifted_clamped;
+          step <= 3'd4;
         end
         3'd4: begin
-          total <= 35'(integ) + 35'(term);
+          total <= 35'(addend) + 35'(term);
           step  <= 3'd5;
         end
         3'd5: begin
-          d     <= total_sat;
-          d_new <= 1'b1;
-          step  <= 3'd0;
+          if (!clamp_hit) begin
+            integ <= d;
+          end
+          d       <= d_limited;
+          d_new   <= 1'b1;
+          clamped <= clamp_hit;
+          step    <= 3'd0;
         end
         default: ;
       endcase
diff --git a/rtl/asrc_regs.sv b/rtl/asrc_regs.sv
index 96ae3e2..47158fe 100644
--- a/rtl/asrc_regs.sv
+++ b/rtl/asrc_regs.sv
@@ -72,7 +72,7 @@ module asrc_regs (
   input  logic [31:0] peak,
   input  logic [31:0] integ,
   input  logic        drift_running,
-  input  logic        clamp_flag,
+  input  logic        clamp_hit,
 
   // error events
   input  logic        cap_early_last,
@@ -153,6 +153,8 @@ module asrc_regs (
   logic [7:0]  error_flags;
   logic [7:0]  error_set;
   logic [7:0]  error_clear;
+  logic        clamp_flag;
+  logic        clamp_clear;
   logic [31:0] read_value;
 
   // Crossings from the bridge
@@ -420,6 +422,20 @@ module asrc_regs (
     end
   end
 
+  // Sticky drift clamp flag
+  // The clear is decoded in RESPOND, the cycle in which the registered
+  // selects apply the other writes, so it needs no select flop of its own.
+  // Like the error flags, the flag keeps its value through a bridge reset.
+  assign clamp_clear = (state == RESPOND) && access_write && (access_word == DRIFT_STATUS_WORD) && access_wdata[31];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clamp_flag <= 1'b0;
+    end else begin
+      clamp_flag <= (clamp_flag && !clamp_clear) || clamp_hit;
+    end
+  end
+
   // Read mux
   always_comb begin
     case (access_word)
diff --git a/rtl/chasm_asrc.sv b/rtl/chasm_asrc.sv
index 351ffbf..37dbb9f 100644
--- a/rtl/chasm_asrc.sv
+++ b/rtl/chasm_asrc.sv
@@ -117,7 +117,7 @@ module chasm_asrc (
   logic [31:0] integ;
   logic        drift_running;
   logic        drift_sync_lost;
-  logic        clamp_flag;
+  logic        clamp_hit;
 
   // coefficient slots
   logic [1:0]  slot;
@@ -308,7 +308,7 @@ module chasm_asrc (
     .peak             (peak),
     .integ            (integ),
     .drift_running    (drift_running),
-    .clamp_flag       (clamp_flag),
+    .clamp_hit        (clamp_hit),
     .cap_early_last   (cap_early_last),
     .cap_missing_last (cap_missing_last),
     .ren_early_last   (ren_early_last),
@@ -393,7 +393,7 @@ module chasm_asrc (
     .integ            (integ),
     .running          (drift_running),
     .sync_lost        (drift_sync_lost),
-    .clamp_flag       (clamp_flag)
+    .clamp_hit        (clamp_hit)
   );
 
   // capture path
