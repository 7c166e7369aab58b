--- a/rtl/ncm_averager.sv
+++ b/rtl/ncm_averager.sv
@@ -59,6 +59,8 @@
   logic               noise_zero;
   logic signed [8:0]  difference;
   logic [7:0]         difference_rounded;
+  logic [7:0]         sinr_next;
+  logic [7:0]         sinr_clamped;
 
   // Multiply each buffer's pair, or square its sample for RSSI
   assign capture = sample_valid & (sample_rssi | ~sample_slot);
@@ -184,7 +186,7 @@
 
   // Round the SINR to whole decibels: (s + 1) >> 1 is s >> 1 plus the bit
   // shifted out. Both codes are at most 210, so the result fits 8 bits and
-  // never needs the clamp.
+  // never saturates.
   assign difference = 9'(code) - 9'(noise_code);
   assign difference_rounded = difference[8:1] + {7'd0, difference[0]};
 
@@ -197,7 +199,6 @@
       measure_index_out <= 5'd0;
       rsrp_code <= 8'd0;
       rsrq_code <= 8'd0;
-      sinr_code <= 8'd0;
     end else begin
       rssi_valid <= code_valid[CODE_STAGES-1] & code_rssi[CODE_STAGES-1];
       measure_valid <= code_valid[CODE_STAGES-1] & ~code_rssi[CODE_STAGES-1];
@@ -219,15 +220,38 @@
         end else begin
           rsrq_code <= ratio[7:0];
         end
-        if (code_zero) begin
-          sinr_code <= 8'h80;
-        end else if (noise_zero) begin
-          sinr_code <= 8'h7f;
-        end else begin
-          sinr_code <= difference_rounded;
-        end
       end
     end
   end
 
+  // Select the next SINR code, or hold the last one
+  always_comb begin
+    sinr_next = sinr_code;
+    if (code_valid[CODE_STAGES-1] & ~code_rssi[CODE_STAGES-1]) begin
+      if (code_zero) begin
+        sinr_next = 8'h80;
+      end else if (noise_zero) begin
+        sinr_next = 8'h7f;
+      end else begin
+        sinr_next = difference_rounded;
+      end
+    end
+  end
+
+  // The clamp sits on the register's whole next state, the hold included,
+  // because the metal fix places its gates at the flip-flops' D pins. A held
+  // code is already in range and passes unchanged.
+  ncm_averager_clamp u_clamp (
+    .code   (sinr_next),
+    .clamped(sinr_clamped)
+  );
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sinr_code <= 8'd0;
+    end else begin
+      sinr_code <= sinr_clamped;
+    end
+  end
+
 endmodule
--- a/rtl/ncm_averager_clamp.sv
+++ b/rtl/ncm_averager_clamp.sv
@@ -0,0 +1,25 @@
+// SINR code clamp
+module ncm_averager_clamp (
+  input  logic [7:0] code,
+  output logic [7:0] clamped
+);
+
+  localparam logic signed [7:0] LOWEST = -8'sd23;
+  localparam logic signed [7:0] HIGHEST = 8'sd40;
+  localparam logic [7:0] NO_POWER = 8'h80;
+
+  logic signed [7:0] value;
+  logic              no_power;
+  logic              below;
+  logic              above;
+
+  // Compare as two's complement, keeping the code for no NRS power
+  assign value = code;
+  assign no_power = code == NO_POWER;
+  assign below = value < LOWEST;
+  assign above = value > HIGHEST;
+
+  // Limit every other code to the range
+  assign clamped = no_power ? code : below ? LOWEST : above ? HIGHEST : code;
+
+endmodule
