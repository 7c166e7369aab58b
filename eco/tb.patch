--- a/tb/ncm_tb.sv
+++ b/tb/ncm_tb.sv
@@ -39,6 +39,12 @@
   localparam int CYCLES_PER_ROUND = 450;
   localparam int ERROR_COUNT_LIMIT = 65535;
 
+  // SINR codes; a measured code lies between -102 and 99 dB
+  localparam logic [7:0] SINR_NO_POWER = 8'h80;
+  localparam logic [7:0] SINR_NO_NOISE = 8'h7F;
+  localparam int         SINR_LOWEST   = -102;
+  localparam int         SINR_HIGHEST  = 99;
+
   // OCCASION_CYCLES may fall short of the bench's count from the START handshake to irq_done by the
   // crossings: the START write into the core, and DONE back to the AXI side and its irq_done register
   localparam int CROSSING_CYCLES = 16;
@@ -47,6 +53,7 @@
   string       test_name;
   string       case_name;
   string       extra_case_name;
+  string       extra_case_names [$];
   int unsigned seed;
   real         period_ns;
   real         half_period;
@@ -883,7 +890,7 @@
 
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    folder = {"tests/cases_sinr/", name, "/"};
     foreach (setup_words[n]) setup_words[n] = 32'h0;
     foreach (table_words[n]) table_words[n] = 32'h0;
     if (!file_exists({folder, "stream.hex"}) || !file_exists({folder, "setup.hex"})
@@ -898,6 +905,17 @@
       report_error($sformatf("case %s: stream length %0d out of range", name, setup_words[0]));
       finish_run();
     end
+    if (setup_words[3] > TABLE_ENTRIES) begin
+      report_error($sformatf("case %s: CAND_COUNT %0d out of range", name, setup_words[3]));
+      finish_run();
+    end
+
+    // Check that the case leaves the entries beyond its count at 0
+    for (int n = 3 * int'(setup_words[3]); n < 3 * TABLE_ENTRIES; n++) begin
+      if (table_words[n] != 32'h0) begin
+        report_error($sformatf("case %s: table.hex word %0d beyond CAND_COUNT is 0x%08h", name, n, table_words[n]));
+      end
+    end
     note($sformatf("case %s: %0d REs, tags 0x%05h, threshold %0d, %0d candidates expected", name,
                    setup_words[0], setup_words[1], setup_words[2], setup_words[3]));
   endtask
@@ -913,6 +931,9 @@
     if (info[15:8] !== 8'd32) begin
       report_error($sformatf("INFO table size %0d, expected 32", info[15:8]));
     end
+    if (info[16] !== 1'b1) begin
+      report_error("INFO.SINR reads 0 in the final revision");
+    end
     note($sformatf("%0d lanes, occasion bound %0d cycles", lanes, occasion_bound()));
   endtask
 
@@ -953,22 +974,62 @@
     note($sformatf("occasion done, irq_done %0d cycles after START", cycles));
   endtask
 
+  // Check the SINR field against the RSRP and RSRQ fields of the same word
+  task automatic check_sinr_field(input string label, input logic [23:0] power);
+    logic [7:0] rsrp;
+    logic [7:0] sinr;
+    logic [7:0] rsrq;
+    int         decibels;
+    rsrp = power[7:0];
+    sinr = power[15:8];
+    rsrq = power[23:16];
+    decibels = int'($signed(sinr));
+    if (sinr == SINR_NO_POWER) begin
+      if (rsrp != 8'h00 || rsrq != 8'h80) begin
+        report_error($sformatf("%s: SINR -128 with RSRP %0d and RSRQ %0d", label, rsrp, $signed(rsrq)));
+      end
+    end else if (sinr != SINR_NO_NOISE && (decibels < SINR_LOWEST || decibels > SINR_HIGHEST)) begin
+      report_error($sformatf("%s: SINR %0d outside %0d to %0d", label, decibels, SINR_LOWEST, SINR_HIGHEST));
+    end
+  endtask
+
+  // Compare the table; entries at and beyond the expected count read 0 in every word
   task automatic compare_table(input string label);
     logic [31:0] data;
+    int          count;
     int          mismatches;
     mismatches = error_count;
+    count = int'(setup_words[3]);
     for (int i = 0; i < TABLE_ENTRIES; i++) begin
       for (int j = 0; j < 4; j++) begin
         read_register(TABLE_ADDRESS + 12'(16 * i + 4 * j), data);
+        if (i >= count) begin
+          expect_value($sformatf("%s word %0d of entry %0d, beyond CAND_COUNT", label, j, i), data, 32'h0);
+          continue;
+        end
         case (j)
           0: expect_value($sformatf("%s CAND_ID[%0d]", label, i), data, table_words[3 * i]);
           1: expect_value($sformatf("%s CAND_PEAK[%0d]", label, i), data, table_words[3 * i + 1]);
-          2: expect_value($sformatf("%s CAND_POWER[%0d]", label, i), data, table_words[3 * i + 2]);
+          2: begin
+            expect_value($sformatf("%s CAND_POWER[%0d]", label, i), data, table_words[3 * i + 2]);
+            check_sinr_field($sformatf("%s CAND_POWER[%0d]", label, i), data[23:0]);
+          end
           default: expect_value($sformatf("%s reserved word of entry %0d", label, i), data, 32'h0);
         endcase
       end
     end
-    note($sformatf("%s: table compared, %0d mismatches", label, error_count - mismatches));
+    note($sformatf("%s: table of %0d entries compared, %0d mismatches", label, count, error_count - mismatches));
+  endtask
+
+  // Check that the entries at and beyond a count read 0 in every word
+  task automatic check_entries_beyond(input string label, input int count);
+    logic [31:0] data;
+    for (int i = count; i < TABLE_ENTRIES; i++) begin
+      for (int j = 0; j < 4; j++) begin
+        read_register(TABLE_ADDRESS + 12'(16 * i + 4 * j), data);
+        expect_value($sformatf("%s word %0d of entry %0d, beyond CAND_COUNT", label, j, i), data, 32'h0);
+      end
+    end
   endtask
 
   // Bound OCCASION_CYCLES by the cycles from the START handshake to the rise of irq_done
@@ -1040,9 +1101,7 @@
     check_register({label, " CAND_COUNT"}, CAND_COUNT_ADDRESS, setup_words[9]);
     check_register({label, " STATUS"}, STATUS_ADDRESS, setup_words[7] | STATUS_DONE);
     check_occasion_cycles(label, cycles);
-    if (setup_words[9] == 0) begin
-      check_empty_table(label);
-    end
+    check_entries_beyond(label, int'(setup_words[9]));
     write_register(STATUS_ADDRESS, STATUS_DONE);
   endtask
 
@@ -1077,9 +1136,13 @@
     if (cycles > occasion_bound()) begin
       report_error($sformatf("occasion took %0d cycles, bound %0d at %0d lanes", cycles, occasion_bound(), lanes));
     end
-    if (extra_case_name != "") begin
-      note($sformatf("second case %s", extra_case_name));
-      run_case(extra_case_name, cycles);
+    foreach (extra_case_names[n]) begin
+      note($sformatf("case %0d of %0d: %s", n + 2, extra_case_names.size() + 1, extra_case_names[n]));
+      run_case(extra_case_names[n], cycles);
+      if (cycles > occasion_bound()) begin
+        report_error($sformatf("%s: occasion took %0d cycles, bound %0d", extra_case_names[n], cycles,
+                               occasion_bound()));
+      end
     end
   endtask
 
@@ -1107,7 +1170,7 @@
     check_register({label, " RSSI"}, RSSI_ADDRESS, 32'h0);
     check_register({label, " OCCASION_CYCLES"}, OCCASION_CYCLES_ADDRESS, 32'h0);
     read_register(INFO_ADDRESS, info);
-    expect_value({label, " INFO"}, info & ~32'hF, 32'h0000_2000);
+    expect_value({label, " INFO"}, info & ~32'hF, 32'h0001_2000);
   endtask
 
   task automatic check_empty_table(input string label);
@@ -1803,15 +1866,20 @@
     case (test_name)
       "workload", "stalls": case_name = "many_cells";
       "core_reset", "axi_reset", "late_re": case_name = "one_cell";
+      "sinr": case_name = "sinr_cells";
       default: case_name = test_name;
     endcase
     case (test_name)
-      "ties":     extra_case_name = "equal_peaks";
-      "one_cell": extra_case_name = "full_scale";
-      default:    extra_case_name = "";
+      "ties":     extra_case_names = '{"equal_peaks"};
+      "one_cell": extra_case_names = '{"full_scale"};
+      "no_cell":  extra_case_names = '{"many_cells_default"};
+      "sinr":     extra_case_names = '{"sinr_limits", "sinr_offsets", "sinr_snr", "sinr_full_scale"};
+      default:    extra_case_names = '{};
     endcase
     void'($value$plusargs("case=%s", case_name));
-    void'($value$plusargs("extra_case=%s", extra_case_name));
+    if ($value$plusargs("extra_case=%s", extra_case_name)) begin
+      extra_case_names = '{extra_case_name};
+    end
     void'($urandom(seed));
 
     drive_delay = period_ns / 5.0;
@@ -1850,7 +1918,7 @@
       "core_reset": test_core_reset();
       "axi_reset":  test_axi_reset();
       "late_re":    test_late_re();
-      "one_cell", "no_cell", "offsets", "bad_tags", "ties", "many_cells_default": test_case();
+      "one_cell", "no_cell", "offsets", "bad_tags", "ties", "many_cells_default", "sinr": test_case();
       default: begin
         report_error($sformatf("unknown test %s", test_name));
       end
