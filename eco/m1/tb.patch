--- a/tb/ncm_tb.sv
+++ b/tb/ncm_tb.sv
@@ -39,11 +39,10 @@
   localparam int CYCLES_PER_ROUND = 450;
   localparam int ERROR_COUNT_LIMIT = 65535;
 
-  // SINR codes; a measured code lies between -102 and 99 dB
+  // SINR codes; every code but -128 is clamped to -23 to 40 dB, the noiseless 127 included
   localparam logic [7:0] SINR_NO_POWER = 8'h80;
-  localparam logic [7:0] SINR_NO_NOISE = 8'h7F;
-  localparam int         SINR_LOWEST   = -102;
-  localparam int         SINR_HIGHEST  = 99;
+  localparam int         SINR_LOWEST   = -23;
+  localparam int         SINR_HIGHEST  = 40;
 
   // OCCASION_CYCLES may fall short of the bench's count from the START handshake to irq_done by the
   // crossings: the START write into the core, and DONE back to the AXI side and its irq_done register
@@ -890,7 +889,7 @@
 
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases_sinr/", name, "/"};
+    folder = {"tests/cases_m1/", name, "/"};
     foreach (setup_words[n]) setup_words[n] = 32'h0;
     foreach (table_words[n]) table_words[n] = 32'h0;
     if (!file_exists({folder, "stream.hex"}) || !file_exists({folder, "setup.hex"})
@@ -988,7 +987,7 @@
       if (rsrp != 8'h00 || rsrq != 8'h80) begin
         report_error($sformatf("%s: SINR -128 with RSRP %0d and RSRQ %0d", label, rsrp, $signed(rsrq)));
       end
-    end else if (sinr != SINR_NO_NOISE && (decibels < SINR_LOWEST || decibels > SINR_HIGHEST)) begin
+    end else if (decibels < SINR_LOWEST || decibels > SINR_HIGHEST) begin
       report_error($sformatf("%s: SINR %0d outside %0d to %0d", label, decibels, SINR_LOWEST, SINR_HIGHEST));
     end
   endtask
@@ -1873,7 +1872,8 @@
       "ties":     extra_case_names = '{"equal_peaks"};
       "one_cell": extra_case_names = '{"full_scale"};
       "no_cell":  extra_case_names = '{"many_cells_default"};
-      "sinr":     extra_case_names = '{"sinr_limits", "sinr_offsets", "sinr_snr", "sinr_full_scale"};
+      "sinr":     extra_case_names = '{"sinr_limits", "sinr_offsets", "sinr_snr", "sinr_full_scale", "clamp_low",
+                                       "clamp_high"};
       default:    extra_case_names = '{};
     endcase
     void'($value$plusargs("case=%s", case_name));
