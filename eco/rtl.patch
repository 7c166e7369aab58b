--- a/rtl/ncm.sv
+++ b/rtl/ncm.sv
@@ -100,6 +100,7 @@
   logic [4:0] measure_index_out;
   logic [7:0] rsrp_code;
   logic [7:0] rsrq_code;
+  logic [7:0] sinr_code;
 
   // Scan chains are stitched into the netlist after synthesis
   assign scan_out = '0;
@@ -203,7 +204,8 @@
     .measure_valid    (measure_valid),
     .measure_index_out(measure_index_out),
     .rsrp_code        (rsrp_code),
-    .rsrq_code        (rsrq_code)
+    .rsrq_code        (rsrq_code),
+    .sinr_code        (sinr_code)
   );
 
   ncm_seq #(
@@ -252,7 +254,8 @@
     .measure_valid    (measure_valid),
     .measure_index_out(measure_index_out),
     .rsrp_code        (rsrp_code),
-    .rsrq_code        (rsrq_code)
+    .rsrq_code        (rsrq_code),
+    .sinr_code        (sinr_code)
   );
 
   ncm_axil u_axil (
--- a/rtl/ncm_averager.sv
+++ b/rtl/ncm_averager.sv
@@ -1,4 +1,4 @@
-// RSRP and RSRQ averager
+// RSRP, RSRQ and SINR averager
 module ncm_averager (
   input  logic        clk,
   input  logic        rst_n,
@@ -17,7 +17,8 @@
   output logic        measure_valid,
   output logic [4:0]  measure_index_out,
   output logic [7:0]  rsrp_code,
-  output logic [7:0]  rsrq_code
+  output logic [7:0]  rsrq_code,
+  output logic [7:0]  sinr_code
 );
 
   localparam int TERM_STAGES = 3;
@@ -48,6 +49,17 @@
   logic               rssi_zero;
   logic signed [8:0]  ratio;
 
+  logic [31:0]        energy1;
+  logic [31:0]        energy2;
+  logic [32:0]        word_energy;
+  logic [32:0]        word_energy_last;
+  logic [34:0]        pair_noise;
+  logic [36:0]        noise;
+  logic [7:0]         noise_code;
+  logic               noise_zero;
+  logic signed [8:0]  difference;
+  logic [7:0]         difference_rounded;
+
   // Multiply each buffer's pair, or square its sample for RSSI
   assign capture = sample_valid & (sample_rssi | ~sample_slot);
 
@@ -67,6 +79,19 @@
     .term    (term2)
   );
 
+  // Take the energy of every word, slot 0 and slot 1 alike
+  ncm_averager_energy u_energy1 (
+    .clk   (clk),
+    .sample(sample1),
+    .energy(energy1)
+  );
+
+  ncm_averager_energy u_energy2 (
+    .clk   (clk),
+    .sample(sample2),
+    .energy(energy2)
+  );
+
   always_comb begin
     sample_tag.valid = sample_valid & (sample_rssi | sample_slot);
     sample_tag.rssi = sample_rssi;
@@ -94,10 +119,24 @@
     sum <= 34'(term1) + 34'(term2);
   end
 
+  // Add both buffers' energies
+  always_ff @(posedge clk) begin
+    word_energy <= 33'(energy1) + 33'(energy2);
+    word_energy_last <= word_energy;
+  end
+
+  // Take each pair's residual in step with sum. In one buffer
+  // |h_a - h_b|^2 / 2 = |y_a|^2 + |y_b|^2 - 2*term, and the sum over both
+  // buffers lies within 0 and 2^34, so 35 bits hold it exactly.
+  always_ff @(posedge clk) begin
+    pair_noise <= 35'(word_energy) + 35'(word_energy_last) - {term1[32], term1, 1'b0} - {term2[32], term2, 1'b0};
+  end
+
   // Accumulate
   always_ff @(posedge clk) begin
     if (sum_tag.valid) begin
       total <= sum_tag.first ? 39'(sum) : total + 39'(sum);
+      noise <= sum_tag.first ? 37'(pair_noise) : noise + 37'(pair_noise);
     end
   end
 
@@ -122,6 +161,14 @@
     .zero (code_zero)
   );
 
+  // The noise total is E - corr, so NOISE_lin = resid >> 5 is noise >> 4
+  ncm_db_code u_noise_code (
+    .clk  (clk),
+    .value({2'd0, noise[36:4]}),
+    .code (noise_code),
+    .zero (noise_zero)
+  );
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       code_valid <= '0;
@@ -132,9 +179,15 @@
     end
   end
 
-  // Report RSSI, or RSRP and RSRQ
+  // Report RSSI, or RSRP, RSRQ and SINR
   assign ratio = 9'(code) - 9'(rssi_code);
 
+  // Round the SINR to whole decibels: (s + 1) >> 1 is s >> 1 plus the bit
+  // shifted out. Both codes are at most 210, so the result fits 8 bits and
+  // never needs the clamp.
+  assign difference = 9'(code) - 9'(noise_code);
+  assign difference_rounded = difference[8:1] + {7'd0, difference[0]};
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       rssi_valid <= 1'b0;
@@ -144,6 +197,7 @@
       measure_index_out <= 5'd0;
       rsrp_code <= 8'd0;
       rsrq_code <= 8'd0;
+      sinr_code <= 8'd0;
     end else begin
       rssi_valid <= code_valid[CODE_STAGES-1] & code_rssi[CODE_STAGES-1];
       measure_valid <= code_valid[CODE_STAGES-1] & ~code_rssi[CODE_STAGES-1];
@@ -165,6 +219,13 @@
         end else begin
           rsrq_code <= ratio[7:0];
         end
+        if (code_zero) begin
+          sinr_code <= 8'h80;
+        end else if (noise_zero) begin
+          sinr_code <= 8'h7f;
+        end else begin
+          sinr_code <= difference_rounded;
+        end
       end
     end
   end
--- a/rtl/ncm_averager_energy.sv
+++ b/rtl/ncm_averager_energy.sv
@@ -0,0 +1,27 @@
+// Word energy of one buffer
+module ncm_averager_energy (
+  input  logic        clk,
+  input  logic [31:0] sample,
+  output logic [31:0] energy
+);
+
+  logic signed [15:0] sample_i;
+  logic signed [15:0] sample_q;
+  logic [30:0]        square_i;
+  logic [30:0]        square_q;
+
+  assign sample_i = sample[15:0];
+  assign sample_q = sample[31:16];
+
+  // Square each part, at most 2^30
+  always_ff @(posedge clk) begin
+    square_i <= 31'(31'(sample_i) * 31'(sample_i));
+    square_q <= 31'(31'(sample_q) * 31'(sample_q));
+  end
+
+  // Add the parts
+  always_ff @(posedge clk) begin
+    energy <= {1'b0, square_i} + {1'b0, square_q};
+  end
+
+endmodule
--- a/rtl/ncm_nrs_est.sv
+++ b/rtl/ncm_nrs_est.sv
@@ -20,7 +20,8 @@
   output logic        measure_valid,
   output logic [4:0]  measure_index_out,
   output logic [7:0]  rsrp_code,
-  output logic [7:0]  rsrq_code
+  output logic [7:0]  rsrq_code,
+  output logic [7:0]  sinr_code
 );
 
   localparam int LATENCY = 2 + BCAST_STAGES;
@@ -280,7 +281,8 @@
     .measure_valid    (measure_valid),
     .measure_index_out(measure_index_out),
     .rsrp_code        (rsrp_code),
-    .rsrq_code        (rsrq_code)
+    .rsrq_code        (rsrq_code),
+    .sinr_code        (sinr_code)
   );
 
 endmodule
--- a/rtl/ncm_seq.sv
+++ b/rtl/ncm_seq.sv
@@ -49,7 +49,8 @@
   input  logic                measure_valid,
   input  logic [4:0]          measure_index_out,
   input  logic [7:0]          rsrp_code,
-  input  logic [7:0]          rsrq_code
+  input  logic [7:0]          rsrq_code,
+  input  logic [7:0]          sinr_code
 );
 
   localparam logic [7:0] TABLE_SIZE = 8'd32;
@@ -131,7 +132,7 @@
       ADDRESS_ERRORS:    register_value = {16'd0, re_errors};
       ADDRESS_RSSI:      register_value = {24'd0, rssi};
       ADDRESS_CYCLES:    register_value = {12'd0, occasion_cycles};
-      ADDRESS_INFO:      register_value = {16'd0, TABLE_SIZE, 4'd0, 4'(LANES)};
+      ADDRESS_INFO:      register_value = {15'd0, 1'b1, TABLE_SIZE, 4'd0, 4'(LANES)};
       default:           register_value = 32'd0;
     endcase
   end
@@ -141,7 +142,7 @@
     case (entry_word)
       2'd0:    table_value = {10'd0, table_read_data[16:11], 2'd0, table_read_data[10:9], 3'd0, table_read_data[8:0]};
       2'd1:    table_value = {2'd0, table_read_data[46:17]};
-      default: table_value = {8'd0, table_read_data[15:8], 8'd0, table_read_data[7:0]};
+      default: table_value = {8'd0, table_read_data[23:0]};
     endcase
   end
 
@@ -326,6 +327,7 @@
     .measure_index_out(measure_index_out),
     .rsrp_code        (rsrp_code),
     .rsrq_code        (rsrq_code),
+    .sinr_code        (sinr_code),
     .table_write      (table_write),
     .table_address    (table_address),
     .table_data       (table_data)
--- a/rtl/ncm_seq_control.sv
+++ b/rtl/ncm_seq_control.sv
@@ -29,6 +29,7 @@
   input  logic [4:0]          measure_index_out,
   input  logic [7:0]          rsrp_code,
   input  logic [7:0]          rsrq_code,
+  input  logic [7:0]          sinr_code,
 
   output logic                table_write,
   output logic [5:0]          table_address,
@@ -230,7 +231,7 @@
           if (measure_valid) begin
             table_write   <= 1'b1;
             table_address <= {measure_index_out, 1'b1};
-            table_data    <= {48'd0, rsrq_code, rsrp_code};
+            table_data    <= {40'd0, rsrq_code, sinr_code, rsrp_code};
             measured      <= measured + 6'd1;
             if (measured + 6'd1 == candidate_count) begin
               state <= FINISH;
