--- a/rtl/ncm.sv
+++ b/rtl/ncm.sv
@@ -188,6 +188,7 @@
   ncm_nrs_est u_est (
     .clk              (clk),
     .rst_n            (core_reset_n),
+    .scan_en          (scan_en),
     .rssi_start       (rssi_start),
     .measure_start    (measure_start),
     .measure_id       (measure_id),
--- a/rtl/ncm_averager.sv
+++ b/rtl/ncm_averager.sv
@@ -2,6 +2,7 @@
 module ncm_averager (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        sample_valid,
   input  logic        sample_rssi,
   input  logic        sample_slot,
@@ -62,23 +63,42 @@
   logic [7:0]         sinr_next;
   logic [7:0]         sinr_clamped;
 
+  logic               capture_clk;
+  logic               total_clk;
+  logic               rssi_load;
+  logic               rssi_clk;
+  logic               result_load;
+  logic               result_clk;
+
   // Multiply each buffer's pair, or square its sample for RSSI
   assign capture = sample_valid & (sample_rssi | ~sample_slot);
 
+  // Gate the first factors on a capture. Every gate also opens in reset: a
+  // reset that is low from power-up never falls, so the flip-flops behind a
+  // gate take it only on a clock edge.
+  ncm_clock_gate u_capture_gate (
+    .clk      (clk),
+    .enable   (capture | ~rst_n),
+    .scan_en  (scan_en),
+    .gated_clk(capture_clk)
+  );
+
   ncm_averager_term u_term1 (
-    .clk     (clk),
-    .capture (capture),
-    .rotation(rotation1),
-    .sample  (sample1),
-    .term    (term1)
+    .clk        (clk),
+    .capture_clk(capture_clk),
+    .capture    (capture),
+    .rotation   (rotation1),
+    .sample     (sample1),
+    .term       (term1)
   );
 
   ncm_averager_term u_term2 (
-    .clk     (clk),
-    .capture (capture),
-    .rotation(rotation2),
-    .sample  (sample2),
-    .term    (term2)
+    .clk        (clk),
+    .capture_clk(capture_clk),
+    .capture    (capture),
+    .rotation   (rotation2),
+    .sample     (sample2),
+    .term       (term2)
   );
 
   // Take the energy of every word, slot 0 and slot 1 alike
@@ -134,8 +154,15 @@
     pair_noise <= 35'(word_energy) + 35'(word_energy_last) - {term1[32], term1, 1'b0} - {term2[32], term2, 1'b0};
   end
 
-  // Accumulate
-  always_ff @(posedge clk) begin
+  // Accumulate, on a gate
+  ncm_clock_gate u_total_gate (
+    .clk      (clk),
+    .enable   (sum_tag.valid | ~rst_n),
+    .scan_en  (scan_en),
+    .gated_clk(total_clk)
+  );
+
+  always_ff @(posedge total_clk) begin
     if (sum_tag.valid) begin
       total <= sum_tag.first ? 39'(sum) : total + 39'(sum);
       noise <= sum_tag.first ? 37'(pair_noise) : noise + 37'(pair_noise);
@@ -190,36 +217,60 @@
   assign difference = 9'(code) - 9'(noise_code);
   assign difference_rounded = difference[8:1] + {7'd0, difference[0]};
 
+  // Load each result on its own gate
+  assign rssi_load = code_valid[CODE_STAGES-1] & code_rssi[CODE_STAGES-1];
+  assign result_load = code_valid[CODE_STAGES-1] & ~code_rssi[CODE_STAGES-1];
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       rssi_valid <= 1'b0;
+      measure_valid <= 1'b0;
+    end else begin
+      rssi_valid <= rssi_load;
+      measure_valid <= result_load;
+    end
+  end
+
+  ncm_clock_gate u_rssi_gate (
+    .clk      (clk),
+    .enable   (rssi_load | ~rst_n),
+    .scan_en  (scan_en),
+    .gated_clk(rssi_clk)
+  );
+
+  always_ff @(posedge rssi_clk or negedge rst_n) begin
+    if (!rst_n) begin
       rssi_code <= 8'd0;
       rssi_zero <= 1'b1;
-      measure_valid <= 1'b0;
+    end else if (rssi_load) begin
+      rssi_code <= code;
+      rssi_zero <= code_zero;
+    end
+  end
+
+  ncm_clock_gate u_result_gate (
+    .clk      (clk),
+    .enable   (result_load | ~rst_n),
+    .scan_en  (scan_en),
+    .gated_clk(result_clk)
+  );
+
+  always_ff @(posedge result_clk or negedge rst_n) begin
+    if (!rst_n) begin
       measure_index_out <= 5'd0;
       rsrp_code <= 8'd0;
       rsrq_code <= 8'd0;
-    end else begin
-      rssi_valid <= code_valid[CODE_STAGES-1] & code_rssi[CODE_STAGES-1];
-      measure_valid <= code_valid[CODE_STAGES-1] & ~code_rssi[CODE_STAGES-1];
-
-      if (code_valid[CODE_STAGES-1] & code_rssi[CODE_STAGES-1]) begin
-        rssi_code <= code;
-        rssi_zero <= code_zero;
-      end
-
-      if (code_valid[CODE_STAGES-1] & ~code_rssi[CODE_STAGES-1]) begin
-        measure_index_out <= measure_index;
-        rsrp_code <= code;
-        if (code_zero | rssi_zero) begin
-          rsrq_code <= 8'h80;
-        end else if (ratio < -9'sd128) begin
-          rsrq_code <= 8'h80;
-        end else if (ratio > 9'sd127) begin
-          rsrq_code <= 8'h7f;
-        end else begin
-          rsrq_code <= ratio[7:0];
-        end
+    end else if (result_load) begin
+      measure_index_out <= measure_index;
+      rsrp_code <= code;
+      if (code_zero | rssi_zero) begin
+        rsrq_code <= 8'h80;
+      end else if (ratio < -9'sd128) begin
+        rsrq_code <= 8'h80;
+      end else if (ratio > 9'sd127) begin
+        rsrq_code <= 8'h7f;
+      end else begin
+        rsrq_code <= ratio[7:0];
       end
     end
   end
@@ -227,7 +278,7 @@
   // Select the next SINR code, or hold the last one
   always_comb begin
     sinr_next = sinr_code;
-    if (code_valid[CODE_STAGES-1] & ~code_rssi[CODE_STAGES-1]) begin
+    if (result_load) begin
       if (code_zero) begin
         sinr_next = 8'h80;
       end else if (noise_zero) begin
@@ -239,14 +290,15 @@
   end
 
   // The clamp sits on the register's whole next state, the hold included,
-  // because the metal fix places its gates at the flip-flops' D pins. A held
-  // code is already in range and passes unchanged.
+  // because the metal fix placed its gates at the flip-flops' D pins. A held
+  // code is already in range and passes unchanged, so the register may share
+  // the result gate.
   ncm_averager_clamp u_clamp (
     .code   (sinr_next),
     .clamped(sinr_clamped)
   );
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge result_clk or negedge rst_n) begin
     if (!rst_n) begin
       sinr_code <= 8'd0;
     end else begin
--- a/rtl/ncm_averager_term.sv
+++ b/rtl/ncm_averager_term.sv
@@ -1,6 +1,7 @@
 // Pair product of one buffer
 module ncm_averager_term (
   input  logic               clk,
+  input  logic               capture_clk,
   input  logic               capture,
   input  logic [1:0]         rotation,
   input  logic [31:0]        sample,
@@ -34,11 +35,14 @@
   assign negate1 = rotation[0];
   assign negate2 = rotation[0] ^ rotation[1];
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge capture_clk) begin
     if (capture) begin
       factor1 <= negate1 ? -17'(pick1) : 17'(pick1);
       factor2 <= negate2 ? -17'(pick2) : 17'(pick2);
     end
+  end
+
+  always_ff @(posedge clk) begin
     second_i <= sample_i;
     second_q <= sample_q;
   end
--- a/rtl/ncm_cand_list.sv
+++ b/rtl/ncm_cand_list.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        clear,
   input  logic        insert,
   input  logic [29:0] insert_peak,
@@ -37,6 +38,9 @@
   logic [8:0]         below_id   [ENTRIES];
   logic [7:0]         below_bin  [ENTRIES];
 
+  logic               insert_clk;
+  logic               list_clk;
+
   assign head_peak = peak[0];
   assign head_id   = id[0];
   assign head_bin  = bin[0];
@@ -62,8 +66,25 @@
     end
   end
 
+  // Gate the new result on an insert and the entries on a move. Every gate
+  // also opens in reset: a reset that is low from power-up never falls, so
+  // the flip-flops behind a gate take it only on a clock edge.
+  ncm_clock_gate u_insert_gate (
+    .clk      (clk),
+    .enable   (insert | ~rst_n),
+    .scan_en  (scan_en),
+    .gated_clk(insert_clk)
+  );
+
+  ncm_clock_gate u_list_gate (
+    .clk      (clk),
+    .enable   (clear | shift_stage | pop | ~rst_n),
+    .scan_en  (scan_en),
+    .gated_clk(list_clk)
+  );
+
   // Hold the new result over both stages
-  always_ff @(posedge clk) begin
+  always_ff @(posedge insert_clk) begin
     if (insert) begin
       new_peak <= insert_peak;
       new_id   <= insert_id;
@@ -72,7 +93,7 @@
   end
 
   // Entry valid flags and count
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge list_clk or negedge rst_n) begin
     if (!rst_n) begin
       valid <= '0;
       count <= '0;
@@ -116,7 +137,7 @@
   end
 
   // Shift entries down behind the new one, or up on a pop
-  always_ff @(posedge clk) begin
+  always_ff @(posedge list_clk) begin
     for (int j = 0; j < ENTRIES; j++) begin
       if (shift_stage && beats[j]) begin
         if (take_above[j]) begin
--- a/rtl/ncm_capture.sv
+++ b/rtl/ncm_capture.sv
@@ -61,6 +61,10 @@
   logic [7:0]  read_address [3];
   logic [31:0] read_data [3];
 
+  logic        position_clk;
+  logic        error_count;
+  logic        errors_clk;
+
   // Register the link at the ports. port_ready keeps re_ready of the same
   // edge, since an RE offered in the cycle before re_ready rises is not taken.
   always_ff @(posedge clk or negedge rst_n) begin
@@ -105,8 +109,6 @@
       started <= 1'b0;
       reference_tag <= 4'd0;
       in_order <= 1'b0;
-      next_word <= 8'd0;
-      next_subcarrier <= 4'd0;
       target <= 3'b000;
     end else begin
       if (accepted) begin
@@ -114,11 +116,6 @@
         reference_tag <= port_subframe;
       end
 
-      if (start_ok | step_ok) begin
-        next_word <= start_ok ? 8'd1 : next_word + 8'd1;
-        next_subcarrier <= (port_subcarrier == 4'd11) ? 4'd0 : port_subcarrier + 4'd1;
-      end
-
       if (start_ok) begin
         in_order <= 1'b1;
       end else if (position_error) begin
@@ -133,6 +130,26 @@
     end
   end
 
+  // Step the expected position on each RE in place. Every gate also opens in
+  // reset: a reset that is low from power-up never falls, so the flip-flops
+  // behind a gate take it only on a clock edge.
+  ncm_clock_gate u_position_gate (
+    .clk      (clk),
+    .enable   (start_ok | step_ok | ~rst_n),
+    .scan_en  (scan_en),
+    .gated_clk(position_clk)
+  );
+
+  always_ff @(posedge position_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      next_word <= 8'd0;
+      next_subcarrier <= 4'd0;
+    end else if (start_ok | step_ok) begin
+      next_word <= start_ok ? 8'd1 : next_word + 8'd1;
+      next_subcarrier <= (port_subcarrier == 4'd11) ? 4'd0 : port_subcarrier + 4'd1;
+    end
+  end
+
   // Queue the write
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -158,14 +175,27 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       error_seen <= 1'b0;
-      re_errors <= 16'd0;
     end else begin
       error_seen <= position_error;
-      if (error_clear) begin
-        re_errors <= 16'd0;
-      end else if (error_seen & (re_errors != 16'hffff)) begin
-        re_errors <= re_errors + 16'd1;
-      end
+    end
+  end
+
+  assign error_count = error_seen & (re_errors != 16'hffff);
+
+  ncm_clock_gate u_errors_gate (
+    .clk      (clk),
+    .enable   (error_clear | error_count | ~rst_n),
+    .scan_en  (scan_en),
+    .gated_clk(errors_clk)
+  );
+
+  always_ff @(posedge errors_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      re_errors <= 16'd0;
+    end else if (error_clear) begin
+      re_errors <= 16'd0;
+    end else if (error_count) begin
+      re_errors <= re_errors + 16'd1;
     end
   end
 
@@ -204,6 +234,7 @@
   for (genvar b = 0; b < 3; b++) begin : g_buffer
     ncm_sram_256x32 u_sram (
       .clk       (clk),
+      .rst_n     (rst_n),
       .scan_en   (scan_en),
       .enable    (write_now[b] | read_enable[b]),
       .write     (write_now[b]),
--- a/rtl/ncm_lane.sv
+++ b/rtl/ncm_lane.sv
@@ -44,6 +44,7 @@
   logic [1:0]   pass;
   logic [1:0]   pass_next;
   logic [6:0]   issue;
+  logic         last_pass;
   logic         result_valid_next;
 
   logic         start_load;
@@ -206,6 +207,7 @@
       back_state <= BACK_IDLE;
       pass <= 2'd0;
       issue <= 7'd0;
+      last_pass <= 1'b0;
       ready <= 1'b1;
       idle <= 1'b1;
       result_valid <= 1'b0;
@@ -214,6 +216,7 @@
       back_state <= back_next;
       pass <= pass_next;
       issue <= back_next != back_state || pass_next != pass ? 7'd0 : issuing ? issue + 7'd1 : issue;
+      last_pass <= back_next == BACK_PASS && pass_next == 2'd3;
       ready <= front_next == FRONT_IDLE && !(back_next == BACK_PASS && pass_next == 2'd0);
       idle <= front_next == FRONT_IDLE && back_next == BACK_IDLE && !result_valid_next;
       result_valid <= result_valid_next;
@@ -392,6 +395,7 @@
   // hold pass 1 and 3 results in pair A
   ncm_sram_64x64 u_pair_a0 (
     .clk       (clk),
+    .rst_n     (rst_n),
     .scan_en   (scan_en),
     .enable    (read_a | write_a),
     .write     (write_a),
@@ -402,6 +406,7 @@
 
   ncm_sram_64x64 u_pair_a1 (
     .clk       (clk),
+    .rst_n     (rst_n),
     .scan_en   (scan_en),
     .enable    (read_a | write_a),
     .write     (write_a),
@@ -413,6 +418,7 @@
   // hold pass 2 results in pair B
   ncm_sram_64x64 u_pair_b0 (
     .clk       (clk),
+    .rst_n     (rst_n),
     .scan_en   (scan_en),
     .enable    (read_b | write_b),
     .write     (write_b),
@@ -423,6 +429,7 @@
 
   ncm_sram_64x64 u_pair_b1 (
     .clk       (clk),
+    .rst_n     (rst_n),
     .scan_en   (scan_en),
     .enable    (read_b | write_b),
     .write     (write_b),
@@ -438,6 +445,8 @@
   ncm_peak_search u_peak_search (
     .clk      (lane_clk),
     .rst_n    (rst_n),
+    .scan_en  (scan_en),
+    .last_pass(last_pass),
     .clear    (pass_end && pass == 2'd2),
     .in_valid (peak_valid),
     .in_bin   (peak_in_bin),
--- a/rtl/ncm_nrs_est.sv
+++ b/rtl/ncm_nrs_est.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        rssi_start,
   input  logic        measure_start,
   input  logic [8:0]  measure_id,
@@ -80,6 +81,9 @@
   logic [1:0]  rotation1;
   logic [1:0]  rotation2;
 
+  logic        candidate_clk;
+  logic        gold_clk;
+
   // Combine the scrambling of a slot pair into one rotation. For
   // s = sr + j*sq, h_a*conj(h_b) = y_a*conj(y_b)*conj(s_a)*s_b, and
   // conj(s_a)*s_b is 2, 2j, -2 or -2j, so the averager can multiply the raw
@@ -119,7 +123,17 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // Hold the candidate, on a gate. Every gate also opens in reset: a reset that
+  // is low from power-up never falls, so the flip-flops behind a gate take it
+  // only on a clock edge.
+  ncm_clock_gate u_candidate_gate (
+    .clk      (clk),
+    .enable   (measure_start | ~rst_n),
+    .scan_en  (scan_en),
+    .gated_clk(candidate_clk)
+  );
+
+  always_ff @(posedge candidate_clk) begin
     if (measure_start) begin
       id_odd <= {measure_id, 1'b1};
       index <= measure_index;
@@ -167,7 +181,15 @@
     .bits  (jump_bits)
   );
 
-  always_ff @(posedge clk) begin
+  // Hold the Gold bits, on a gate
+  ncm_clock_gate u_gold_gate (
+    .clk      (clk),
+    .enable   (gold_valid1 | ~rst_n),
+    .scan_en  (scan_en),
+    .gated_clk(gold_clk)
+  );
+
+  always_ff @(posedge gold_clk) begin
     if (gold_valid1) begin
       gold_bits[gold_symbol1] <= jump_bits;
     end
@@ -266,6 +288,7 @@
   ncm_averager u_averager (
     .clk              (clk),
     .rst_n            (rst_n),
+    .scan_en          (scan_en),
     .sample_valid     (sample_tag.valid),
     .sample_rssi      (sample_tag.rssi),
     .sample_slot      (sample_tag.slot),
--- a/rtl/ncm_peak_search.sv
+++ b/rtl/ncm_peak_search.sv
@@ -2,6 +2,8 @@
 module ncm_peak_search (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_en,
+  input  logic             last_pass,
   input  logic             clear,
   input  logic             in_valid,
   input  logic [5:0]       in_bin,
@@ -32,16 +34,32 @@
   logic [7:0] candidate_bin;
   logic       better;
 
-  // unpack the points
+  logic       stage_enable;
+  logic       stage_clk;
+
+  // Unpack the points, held at zero outside the last pass so that the
+  // squarers stay still while the butterfly works on passes 1 to 3
   always_comb begin
     for (int r = 0; r < 4; r++) begin
-      x_i[r] = signed'(in_points[r][12:0]);
-      x_q[r] = signed'(in_points[r][25:13]);
+      x_i[r] = signed'(in_points[r][12:0] & {13{last_pass}});
+      x_q[r] = signed'(in_points[r][25:13] & {13{last_pass}});
     end
   end
 
+  // Clock the stages before the compare only while a point is in them, and in
+  // reset as every gate of the block. The valid pipeline and the running
+  // peak stay on the lane clock.
+  assign stage_enable = in_valid | (|valid_pipe[2:0]) | ~rst_n;
+
+  ncm_clock_gate u_stage_gate (
+    .clk      (clk),
+    .enable   (stage_enable),
+    .scan_en  (scan_en),
+    .gated_clk(stage_clk)
+  );
+
   // square the parts
-  always_ff @(posedge clk) begin
+  always_ff @(posedge stage_clk) begin
     for (int r = 0; r < 4; r++) begin
       square_i[r] <= 25'(26'(x_i[r]) * 26'(x_i[r]));
       square_q[r] <= 25'(26'(x_q[r]) * 26'(x_q[r]));
@@ -49,14 +67,14 @@
   end
 
   // add the squares
-  always_ff @(posedge clk) begin
+  always_ff @(posedge stage_clk) begin
     for (int r = 0; r < 4; r++) begin
       magnitude[r] <= {1'b0, square_i[r]} + {1'b0, square_q[r]};
     end
   end
 
   // keep the larger of each pair
-  always_ff @(posedge clk) begin
+  always_ff @(posedge stage_clk) begin
     for (int h = 0; h < 2; h++) begin
       pair_select[h] <= magnitude[2*h+1] > magnitude[2*h];
       pair_magnitude[h] <= magnitude[2*h+1] > magnitude[2*h] ? magnitude[2*h+1] : magnitude[2*h];
@@ -64,7 +82,7 @@
   end
 
   // keep the larger pair
-  always_ff @(posedge clk) begin
+  always_ff @(posedge stage_clk) begin
     if (pair_magnitude[1] > pair_magnitude[0]) begin
       best_magnitude <= pair_magnitude[1];
       best_r <= {1'b1, pair_select[1]};
@@ -100,7 +118,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge stage_clk) begin
     bin_pipe <= {bin_pipe[2:0], in_bin};
   end
 
--- a/rtl/ncm_seq.sv
+++ b/rtl/ncm_seq.sv
@@ -105,6 +105,10 @@
   logic [31:0] register_value;
   logic [31:0] table_value;
 
+  logic        response_clk;
+  logic        write_clk;
+  logic        rssi_clk;
+
   // Decode the held request
   assign take          = axi_reset_n && request_toggle != taken_toggle;
   assign word          = request_address[11:2];
@@ -154,8 +158,6 @@
       host_read       <= 1'b0;
       host_address    <= '0;
       response_toggle <= 1'b0;
-      response_error  <= 1'b0;
-      response_data   <= '0;
     end else begin
       table_stage <= {table_stage[1:0], 1'b0};
       host_read   <= 1'b0;
@@ -164,17 +166,7 @@
       // edge in the register blocks below.
       if (take) begin
         taken_toggle <= request_toggle;
-        if (request_write) begin
-          response_error  <= !register_hit;
-          response_data   <= '0;
-          response_toggle <= request_toggle;
-        end else if (register_hit) begin
-          response_error  <= 1'b0;
-          response_data   <= register_value;
-          response_toggle <= request_toggle;
-        end else if (!table_hit || busy || !entry_valid) begin
-          response_error  <= !table_hit || busy;
-          response_data   <= '0;
+        if (request_write || register_hit || !table_hit || busy || !entry_valid) begin
           response_toggle <= request_toggle;
         end else begin
           host_read      <= 1'b1;
@@ -185,8 +177,6 @@
 
       // answer a table read two cycles after the table address
       if (table_stage[2]) begin
-        response_error  <= 1'b0;
-        response_data   <= table_value;
         response_toggle <= taken_toggle;
       end
 
@@ -200,21 +190,77 @@
     end
   end
 
+  // Give the response, on a gate. Every gate also opens in reset: a reset that
+  // is low from power-up never falls, so the flip-flops behind a gate take it
+  // only on a clock edge.
+  ncm_clock_gate u_response_gate (
+    .clk      (clk),
+    .enable   (take | table_stage[2] | ~rst_n),
+    .scan_en  (scan_en),
+    .gated_clk(response_clk)
+  );
+
+  always_ff @(posedge response_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      response_error <= 1'b0;
+      response_data  <= '0;
+    end else begin
+      if (take) begin
+        if (request_write) begin
+          response_error <= !register_hit;
+          response_data  <= '0;
+        end else if (register_hit) begin
+          response_error <= 1'b0;
+          response_data  <= register_value;
+        end else if (!table_hit || busy || !entry_valid) begin
+          response_error <= !table_hit || busy;
+          response_data  <= '0;
+        end
+      end
+
+      if (table_stage[2]) begin
+        response_error <= 1'b0;
+        response_data  <= table_value;
+      end
+    end
+  end
+
   // Control registers
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      arm         <= 3'b111;
+      error_clear <= 1'b0;
+      irq_level   <= 1'b0;
+    end else begin
+      error_clear <= take && request_write && word == ADDRESS_ERRORS;
+      irq_level   <= done && irq_enable;
+
+      // A buffer that completes in the cycle of an ARM write stays disarmed,
+      // so that the new subframe is kept.
+      if (write_allowed && word == ADDRESS_ARM && byte0) begin
+        arm <= request_data[2:0] & ~buffer_done;
+      end else begin
+        arm <= arm & ~buffer_done;
+      end
+    end
+  end
+
+  // Take the register writes, on a gate
+  ncm_clock_gate u_write_gate (
+    .clk      (clk),
+    .enable   ((take & request_write) | ~rst_n),
+    .scan_en  (scan_en),
+    .gated_clk(write_clk)
+  );
+
+  always_ff @(posedge write_clk or negedge rst_n) begin
+    if (!rst_n) begin
       irq_enable    <= 1'b0;
       threshold     <= 16'd384;
       subframe_tag0 <= 4'd9;
       subframe_tag1 <= 4'd1;
       subframe_tag2 <= 4'd4;
-      arm           <= 3'b111;
-      error_clear   <= 1'b0;
-      irq_level     <= 1'b0;
     end else begin
-      error_clear <= take && request_write && word == ADDRESS_ERRORS;
-      irq_level   <= done && irq_enable;
-
       if (take && request_write && word == ADDRESS_CTRL && byte0) begin
         irq_enable <= request_data[0];
       end
@@ -239,14 +285,6 @@
           subframe_tag2 <= request_data[19:16];
         end
       end
-
-      // A buffer that completes in the cycle of an ARM write stays disarmed,
-      // so that the new subframe is kept.
-      if (write_allowed && word == ADDRESS_ARM && byte0) begin
-        arm <= request_data[2:0] & ~buffer_done;
-      end else begin
-        arm <= arm & ~buffer_done;
-      end
     end
   end
 
@@ -257,7 +295,6 @@
       done            <= 1'b0;
       error           <= 1'b0;
       candidate_count <= '0;
-      rssi            <= '0;
       occasion_cycles <= '0;
     end else begin
       if (busy) begin
@@ -269,14 +306,9 @@
         error <= error && !request_data[2];
       end
 
-      if (busy && rssi_valid) begin
-        rssi <= rssi_code;
-      end
-
       // start an occasion, or end it at once when a buffer is incomplete
       if (start_request) begin
         candidate_count <= '0;
-        rssi            <= '0;
         occasion_cycles <= '0;
         if (complete == 3'b111) begin
           busy  <= 1'b1;
@@ -296,6 +328,24 @@
     end
   end
 
+  // Keep the occasion's RSSI
+  ncm_clock_gate u_rssi_gate (
+    .clk      (clk),
+    .enable   (start_request | (busy & rssi_valid) | ~rst_n),
+    .scan_en  (scan_en),
+    .gated_clk(rssi_clk)
+  );
+
+  always_ff @(posedge rssi_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rssi <= '0;
+    end else if (start_request) begin
+      rssi <= '0;
+    end else if (busy && rssi_valid) begin
+      rssi <= rssi_code;
+    end
+  end
+
   assign occasion_start = start_request && complete == 3'b111;
   assign freeze         = busy;
 
@@ -304,6 +354,7 @@
   ) u_control (
     .clk              (clk),
     .rst_n            (rst_n),
+    .scan_en          (scan_en),
     .occasion_start   (occasion_start),
     .occasion_end     (occasion_end),
     .candidate_count  (occasion_count),
@@ -337,6 +388,7 @@
   // idle, so the two never meet at the port.
   ncm_sram_64x64 u_table (
     .clk       (clk),
+    .rst_n     (rst_n),
     .scan_en   (scan_en),
     .enable    (table_write || host_read),
     .write     (table_write),
--- a/rtl/ncm_seq_control.sv
+++ b/rtl/ncm_seq_control.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic                clk,
   input  logic                rst_n,
+  input  logic                scan_en,
   input  logic                occasion_start,
   output logic                occasion_end,
   output logic [5:0]          candidate_count,
@@ -79,6 +80,13 @@
   logic        list_pop;
   logic [7:0]  head_offset;
 
+  logic        taken_clk;
+  logic        round_begin;
+  logic        round_load;
+  logic        round_clk;
+  logic        entry_load;
+  logic        entry_clk;
+
   // Pick the lowest lane with a result, one every other cycle
   assign pending  = (|result_ack) ? '0 : result_valid;
   assign pick     = pending & (~pending + 1'b1);
@@ -104,21 +112,36 @@
   // Acknowledge results
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      result_ack    <= '0;
-      results_taken <= '0;
+      result_ack <= '0;
     end else begin
       result_ack <= pick;
-      if (occasion_start) begin
-        results_taken <= '0;
-      end else if (pick_any) begin
-        results_taken <= results_taken + 10'd1;
-      end
+    end
+  end
+
+  // Count them, on a gate. Every gate also opens in reset: a reset that is low
+  // from power-up never falls, so the flip-flops behind a gate take it only on
+  // a clock edge.
+  ncm_clock_gate u_taken_gate (
+    .clk      (clk),
+    .enable   (occasion_start | pick_any | ~rst_n),
+    .scan_en  (scan_en),
+    .gated_clk(taken_clk)
+  );
+
+  always_ff @(posedge taken_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      results_taken <= '0;
+    end else if (occasion_start) begin
+      results_taken <= '0;
+    end else if (pick_any) begin
+      results_taken <= results_taken + 10'd1;
     end
   end
 
   ncm_cand_list u_list (
     .clk        (clk),
     .rst_n      (rst_n),
+    .scan_en    (scan_en),
     .clear      (list_clear),
     .insert     (insert),
     .insert_peak(pick_peak),
@@ -139,25 +162,22 @@
   assign head_offset = 8'd32 - head_bin;
 
   // Occasion steps
+  assign round_begin = state == ROUNDS_RUN && spacing == 8'd0 && (&lane_ready);
+  assign round_load = (state == IDLE && occasion_start) || round_begin;
+  assign entry_load = state == MEASURE_ISSUE || (state == MEASURE_WAIT && measure_valid);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       state           <= IDLE;
       spacing         <= '0;
-      round           <= '0;
-      round_base      <= '0;
       measured        <= '0;
       candidate_count <= '0;
       occasion_end    <= 1'b0;
       nsss_start      <= 1'b0;
       round_start     <= '0;
-      candidate_id    <= '0;
       rssi_start      <= 1'b0;
       measure_start   <= 1'b0;
-      measure_id      <= '0;
-      measure_index   <= '0;
       table_write     <= 1'b0;
-      table_address   <= '0;
-      table_data      <= '0;
     end else begin
       occasion_end  <= 1'b0;
       nsss_start    <= 1'b0;
@@ -172,24 +192,17 @@
       case (state)
         IDLE: begin
           if (occasion_start) begin
-            round      <= '0;
-            round_base <= '0;
-            measured   <= '0;
-            state      <= ROUNDS_RUN;
+            measured <= '0;
+            state    <= ROUNDS_RUN;
           end
         end
 
         // start a round on every lane
         ROUNDS_RUN: begin
-          if (spacing == 8'd0 && (&lane_ready)) begin
+          if (round_begin) begin
             nsss_start  <= 1'b1;
             round_start <= '1;
-            for (int l = 0; l < LANES; l++) begin
-              candidate_id[l*9 +: 9] <= round_base + 9'(l);
-            end
-            round_base <= round_base + 9'(LANES);
-            round      <= round + 9'd1;
-            spacing    <= 8'(ROUND_SPACING - 1);
+            spacing     <= 8'(ROUND_SPACING - 1);
             if (round == 9'(ROUNDS - 1)) begin
               state <= DRAIN;
             end
@@ -218,21 +231,15 @@
         // measure the head entry and write its first table word
         MEASURE_ISSUE: begin
           measure_start <= 1'b1;
-          measure_id    <= head_id;
-          measure_index <= measured[4:0];
           table_write   <= 1'b1;
-          table_address <= {measured[4:0], 1'b0};
-          table_data    <= {17'd0, head_peak, head_offset[5] ^ 1'b1, head_offset[4:0], head_offset[7:6], head_id};
           state         <= MEASURE_WAIT;
         end
 
         // write the entry's powers
         MEASURE_WAIT: begin
           if (measure_valid) begin
-            table_write   <= 1'b1;
-            table_address <= {measure_index_out, 1'b1};
-            table_data    <= {40'd0, rsrq_code, sinr_code, rsrp_code};
-            measured      <= measured + 6'd1;
+            table_write <= 1'b1;
+            measured    <= measured + 6'd1;
             if (measured + 6'd1 == candidate_count) begin
               state <= FINISH;
             end else begin
@@ -251,4 +258,54 @@
     end
   end
 
+  // Give the identities of each round
+  ncm_clock_gate u_round_gate (
+    .clk      (clk),
+    .enable   (round_load | ~rst_n),
+    .scan_en  (scan_en),
+    .gated_clk(round_clk)
+  );
+
+  always_ff @(posedge round_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      round        <= '0;
+      round_base   <= '0;
+      candidate_id <= '0;
+    end else if (state == IDLE && occasion_start) begin
+      round      <= '0;
+      round_base <= '0;
+    end else if (round_begin) begin
+      for (int l = 0; l < LANES; l++) begin
+        candidate_id[l*9 +: 9] <= round_base + 9'(l);
+      end
+      round_base <= round_base + 9'(LANES);
+      round      <= round + 9'd1;
+    end
+  end
+
+  // Give the measured entry and its table words
+  ncm_clock_gate u_entry_gate (
+    .clk      (clk),
+    .enable   (entry_load | ~rst_n),
+    .scan_en  (scan_en),
+    .gated_clk(entry_clk)
+  );
+
+  always_ff @(posedge entry_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      measure_id    <= '0;
+      measure_index <= '0;
+      table_address <= '0;
+      table_data    <= '0;
+    end else if (state == MEASURE_ISSUE) begin
+      measure_id    <= head_id;
+      measure_index <= measured[4:0];
+      table_address <= {measured[4:0], 1'b0};
+      table_data    <= {17'd0, head_peak, head_offset[5] ^ 1'b1, head_offset[4:0], head_offset[7:6], head_id};
+    end else if (state == MEASURE_WAIT && measure_valid) begin
+      table_address <= {measure_index_out, 1'b1};
+      table_data    <= {40'd0, rsrq_code, sinr_code, rsrp_code};
+    end
+  end
+
 endmodule
--- a/rtl/ncm_sram_256x32.sv
+++ b/rtl/ncm_sram_256x32.sv
@@ -1,6 +1,7 @@
 // 256x32 single-port SRAM
 module ncm_sram_256x32 (
   input  logic        clk,
+  input  logic        rst_n,
   input  logic        scan_en,
   input  logic        enable,
   input  logic        write,
@@ -10,7 +11,10 @@
 );
 
   logic        macro_clk;
+  logic [31:0] macro_din;
   logic [31:0] macro_dout;
+  logic        read_done;
+  logic        read_clk;
 
   // gate the macro clock on access
   ncm_clock_gate u_gate (
@@ -20,13 +24,17 @@
     .gated_clk(macro_clk)
   );
 
+  // Hold the data pins at zero outside writes. Each toggle of a data pin costs
+  // the macro about 1 pJ, reads included.
+  assign macro_din = write_data & {32{write}};
+
   RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
     .A_CLK      (macro_clk),
     .A_MEN      (enable),
     .A_WEN      (write),
     .A_REN      (~write),
     .A_ADDR     (address),
-    .A_DIN      (write_data),
+    .A_DIN      (macro_din),
     .A_DLY      (1'b1),
     .A_DOUT     (macro_dout),
     .A_BM       ({32{1'b1}}),
@@ -40,8 +48,26 @@
     .A_BIST_BM  (32'd0)
   );
 
-  // register the read data at the macro pins
-  always_ff @(posedge clk) begin
+  // follow each read to its data
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_done <= 1'b0;
+    end else begin
+      read_done <= enable & ~write;
+    end
+  end
+
+  // Register the read data at the macro pins in the cycle after a read, and
+  // hold it otherwise. The gate also opens in reset, like every gate of the
+  // block.
+  ncm_clock_gate u_read_gate (
+    .clk      (clk),
+    .enable   (read_done | ~rst_n),
+    .scan_en  (scan_en),
+    .gated_clk(read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
     read_data <= macro_dout;
   end
 
--- a/rtl/ncm_sram_64x64.sv
+++ b/rtl/ncm_sram_64x64.sv
@@ -1,6 +1,7 @@
 // 64x64 single-port SRAM
 module ncm_sram_64x64 (
   input  logic        clk,
+  input  logic        rst_n,
   input  logic        scan_en,
   input  logic        enable,
   input  logic        write,
@@ -10,7 +11,10 @@
 );
 
   logic        macro_clk;
+  logic [63:0] macro_din;
   logic [63:0] macro_dout;
+  logic        read_done;
+  logic        read_clk;
 
   // gate the macro clock on access
   ncm_clock_gate u_gate (
@@ -20,13 +24,17 @@
     .gated_clk(macro_clk)
   );
 
+  // Hold the data pins at zero outside writes. Each toggle of a data pin costs
+  // the macro about 1 pJ, reads included.
+  assign macro_din = write_data & {64{write}};
+
   RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
     .A_CLK      (macro_clk),
     .A_MEN      (enable),
     .A_WEN      (write),
     .A_REN      (~write),
     .A_ADDR     (address),
-    .A_DIN      (write_data),
+    .A_DIN      (macro_din),
     .A_DLY      (1'b1),
     .A_DOUT     (macro_dout),
     .A_BM       ({64{1'b1}}),
@@ -40,8 +48,26 @@
     .A_BIST_BM  (64'd0)
   );
 
-  // register the read data at the macro pins
-  always_ff @(posedge clk) begin
+  // follow each read to its data
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_done <= 1'b0;
+    end else begin
+      read_done <= enable & ~write;
+    end
+  end
+
+  // Register the read data at the macro pins in the cycle after a read, and
+  // hold it otherwise. The gate also opens in reset, like every gate of the
+  // block.
+  ncm_clock_gate u_read_gate (
+    .clk      (clk),
+    .enable   (read_done | ~rst_n),
+    .scan_en  (scan_en),
+    .gated_clk(read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
     read_data <= macro_dout;
   end
 
