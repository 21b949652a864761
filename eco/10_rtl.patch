diff --git a/rtl/srch.sv b/rtl/srch.sv
index 5e58313..01eedc5 100644
--- a/rtl/srch.sv
+++ b/rtl/srch.sv
@@ -120,6 +120,7 @@ module srch #(
   logic [3:0]   ssc_frames;
   logic [3:0]   ssc_shift;
   logic [7:0]   ver_thr;
+  logic [7:0]   div_thr;
   logic [2:0]   prf_shift;
   logic [7:0]   path_thr;
   logic [7:0]   ps_pre;
@@ -170,6 +171,8 @@ module srch #(
   logic [7:0]   job_ver_thr;
   logic [2:0]   job_prf_shift;
   logic [7:0]   job_path_thr;
+  logic [7:0]   job_div_thr;
+  logic [7:0]   job_phase;
   logic [2:0]   job_passes;
 
   // results
@@ -181,6 +184,8 @@ module srch #(
   logic [19:0]  ver_energy;
   logic [22:0]  ver_others;
   logic         path_done;
+  logic [26:0]  div_energy_sum;
+  logic [2:0]   div_plus_count;
   logic         met_rd_req;
   logic [9:0]   met_rd_addr;
   logic         met_rd_grant;
@@ -205,6 +210,7 @@ module srch #(
   logic         credit_avail;
   logic         credit_take;
   logic         credit_release;
+  logic         credit_long;
   logic         srch_rpt_valid;
   logic [31:0]  srch_rpt_data;
   logic         srch_rpt_last;
@@ -389,6 +395,7 @@ module srch #(
     .ssc_frames     (ssc_frames),
     .ssc_shift      (ssc_shift),
     .ver_thr        (ver_thr),
+    .div_thr        (div_thr),
     .prf_shift      (prf_shift),
     .path_thr       (path_thr),
     .ps_pre         (ps_pre),
@@ -432,6 +439,7 @@ module srch #(
     .ver_thr         (ver_thr),
     .prf_shift       (prf_shift),
     .path_thr        (path_thr),
+    .div_thr         (div_thr),
     .ps_pre          (ps_pre),
     .auto_path       (auto_path),
     .slot            (slot),
@@ -482,6 +490,8 @@ module srch #(
     .job_ver_thr     (job_ver_thr),
     .job_prf_shift   (job_prf_shift),
     .job_path_thr    (job_path_thr),
+    .job_div_thr     (job_div_thr),
+    .job_phase       (job_phase),
     .job_passes      (job_passes),
     .res_valid       (res_valid),
     .res_kind        (res_kind),
@@ -495,6 +505,7 @@ module srch #(
     .credit_avail    (credit_avail),
     .credit_take     (credit_take),
     .credit_release  (credit_release),
+    .credit_long     (credit_long),
     .srch_rpt_valid  (srch_rpt_valid),
     .srch_rpt_data   (srch_rpt_data),
     .srch_rpt_last   (srch_rpt_last),
@@ -514,6 +525,7 @@ module srch #(
     .dw_last        (dw_last),
     .credit_take    (credit_take),
     .credit_release (credit_release),
+    .credit_long    (credit_long),
     .credit_avail   (credit_avail),
     .srch_rpt_valid (srch_rpt_valid),
     .srch_rpt_data  (srch_rpt_data),
@@ -636,6 +648,9 @@ module srch #(
     .job_slot       (job_slot),
     .job_prf_shift  (job_prf_shift),
     .job_ver_thr    (job_ver_thr),
+    .job_phase      (job_phase),
+    .job_cap_power  (job_cap_power),
+    .job_path_thr   (job_path_thr),
     .prf_cs         (prf_cs),
     .prf_we         (prf_we),
     .prf_wmask      (prf_wmask),
@@ -658,7 +673,9 @@ module srch #(
     .ver_offset     (ver_offset),
     .ver_energy     (ver_energy),
     .ver_others     (ver_others),
-    .path_done      (path_done)
+    .path_done      (path_done),
+    .div_energy_sum (div_energy_sum),
+    .div_plus_count (div_plus_count)
   );
 
   srch_metrics #(
@@ -692,6 +709,9 @@ module srch #(
     .job_cap_power  (job_cap_power),
     .job_prf_shift  (job_prf_shift),
     .job_path_thr   (job_path_thr),
+    .job_div_thr    (job_div_thr),
+    .div_energy_sum (div_energy_sum),
+    .div_plus_count (div_plus_count),
     .cyc            (cyc),
     .dw_valid       (dw_valid),
     .dw_data        (dw_data),
diff --git a/rtl/srch_cfg_rx.sv b/rtl/srch_cfg_rx.sv
index 8fbe7c4..9b8937c 100644
--- a/rtl/srch_cfg_rx.sv
+++ b/rtl/srch_cfg_rx.sv
@@ -42,6 +42,7 @@ module srch_cfg_rx #(
   output logic [3:0]  ssc_frames,
   output logic [3:0]  ssc_shift,
   output logic [7:0]  ver_thr,
+  output logic [7:0]  div_thr,
   output logic [2:0]  prf_shift,
   output logic [7:0]  path_thr,
   output logic [7:0]  ps_pre,
@@ -68,6 +69,7 @@ module srch_cfg_rx #(
   localparam logic [7:0]  OP_PATH    = 8'h21;
   localparam logic [7:0]  OP_PROFILE = 8'h30;
   localparam logic [16:0] FRAME_LEN  = 17'd76800;
+  localparam logic [7:0]  REVISION   = 8'd1;
 
   // what a packet's tlast word takes when it reaches the parser
   localparam logic [2:0] C_NONE    = 3'd0;
@@ -670,7 +672,7 @@ module srch_cfg_rx #(
 
   logic [13:0] stage_psc;
   logic [7:0]  stage_ssc;
-  logic [7:0]  stage_ver;
+  logic [15:0] stage_ver;
   logic [19:0] stage_path;
   logic [1:0]  stage_clear;
   logic [3:0]  stage_slot;
@@ -717,7 +719,7 @@ module srch_cfg_rx #(
             stage_written[3] <= 1'b1;
           end
           4'h4: begin
-            stage_ver        <= in_data[7:0];
+            stage_ver        <= in_data[15:0];
             stage_written[4] <= 1'b1;
           end
           4'h5: begin
@@ -749,6 +751,7 @@ module srch_cfg_rx #(
       ssc_frames    <= 4'd1;
       ssc_shift     <= 4'd7;
       ver_thr       <= 8'h40;
+      div_thr       <= 8'h18;
       prf_shift     <= 3'd4;
       path_thr      <= 8'h60;
       ps_pre        <= 8'h20;
@@ -770,7 +773,8 @@ module srch_cfg_rx #(
         ssc_shift  <= stage_ssc[7:4];
       end
       if (commit & stage_written[4]) begin
-        ver_thr <= stage_ver;
+        ver_thr <= stage_ver[7:0];
+        div_thr <= stage_ver[15:8];
       end
       if (commit & stage_written[5]) begin
         prf_shift <= stage_path[2:0];
@@ -807,7 +811,7 @@ module srch_cfg_rx #(
   logic        snapshot_gclk;
   logic [13:0] snapshot_psc;
   logic [7:0]  snapshot_ssc;
-  logic [7:0]  snapshot_ver;
+  logic [15:0] snapshot_ver;
   logic [19:0] snapshot_path;
   logic [3:0]  snapshot_status;
   logic [3:0]  snapshot_slot;
@@ -823,7 +827,7 @@ module srch_cfg_rx #(
   always_ff @(posedge snapshot_gclk) begin
     snapshot_psc    <= {psc_excl, psc_shift, psc_slots};
     snapshot_ssc    <= {ssc_shift, ssc_frames};
-    snapshot_ver    <= ver_thr;
+    snapshot_ver    <= {div_thr, ver_thr};
     snapshot_path   <= {auto_path, ps_pre, path_thr, prf_shift};
     snapshot_status <= status_bits;
     snapshot_slot   <= slot;
@@ -927,7 +931,7 @@ module srch_cfg_rx #(
         read_word = 32'h53524348;
       end
       4'h1: begin
-        read_word = {24'd0, 8'(DESP_PER_GEN)};
+        read_word = {16'd0, REVISION, 8'(DESP_PER_GEN)};
       end
       4'h2: begin
         read_word = {10'd0, snapshot_psc[13:8], 4'd0, snapshot_psc[7:4], 4'd0, snapshot_psc[3:0]};
@@ -936,7 +940,7 @@ module srch_cfg_rx #(
         read_word = {20'd0, snapshot_ssc[7:4], 4'd0, snapshot_ssc[3:0]};
       end
       4'h4: begin
-        read_word = {24'd0, snapshot_ver};
+        read_word = {16'd0, snapshot_ver};
       end
       4'h5: begin
         read_word = {snapshot_path[19], 7'd0, snapshot_path[18:11], snapshot_path[10:3], 5'd0, snapshot_path[2:0]};
diff --git a/rtl/srch_energy.sv b/rtl/srch_energy.sv
index 94caf13..4433288 100644
--- a/rtl/srch_energy.sv
+++ b/rtl/srch_energy.sv
@@ -19,6 +19,9 @@ module srch_energy #(
   input  logic [3:0]  job_slot,
   input  logic [2:0]  job_prf_shift,
   input  logic [7:0]  job_ver_thr,
+  input  logic [7:0]  job_phase,
+  input  logic [19:0] job_cap_power,
+  input  logic [7:0]  job_path_thr,
   output logic [1:0]  prf_cs,
   output logic        prf_we,
   output logic [3:0]  prf_wmask,
@@ -41,7 +44,9 @@ module srch_energy #(
   output logic [3:0]  ver_offset,
   output logic [19:0] ver_energy,
   output logic [22:0] ver_others,
-  output logic        path_done
+  output logic        path_done,
+  output logic [26:0] div_energy_sum,
+  output logic [2:0]  div_plus_count
 );
 
   localparam int NTAP = 8 * DESP_PER_GEN;
@@ -57,6 +62,8 @@ module srch_energy #(
   logic [1:0] pass_number;
   logic       pass_final;
   logic [2:0] symbol_count;
+  logic [5:0] pass_signs;
+  logic [2:0] pass_plus_count;
 
   logic       drain_first;
   logic       drain_final;
@@ -66,44 +73,78 @@ module srch_energy #(
   logic [3:0] drain_slot;
   logic [2:0] drain_prf_shift;
   logic [7:0] drain_ver_thr;
+  logic       drain_negative;
+  logic       drain_weight_four;
+  logic       drain_plus_three;
+  logic [2:0] drain_plus_count;
+
+  logic [7:0] frame_symbol [6];
+  logic [5:0] symbol_signs;
+  logic [2:0] plus_count;
+
+  // Symbol k of the frame has sign +1 when k mod 4 is 2 or 3. The count
+  // restarts after 149, and since 150 mod 4 is 2, the wrap flips bit 1.
+  always_comb begin
+    plus_count = '0;
+    for (int t = 0; t < 6; t++) begin
+      frame_symbol[t] = job_phase + 8'(t);
+      symbol_signs[t] = frame_symbol[t][1] ^ (frame_symbol[t] >= 8'd150);
+      plus_count      = plus_count + 3'(symbol_signs[t]);
+    end
+  end
 
+  // bit 0 of the signs belongs to the symbol in progress
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      pass_path    <= 1'b0;
-      pass_number  <= '0;
-      pass_final   <= 1'b0;
-      symbol_count <= '0;
+      pass_path       <= 1'b0;
+      pass_number     <= '0;
+      pass_final      <= 1'b0;
+      symbol_count    <= '0;
+      pass_signs      <= '0;
+      pass_plus_count <= '0;
     end else if (pass_start) begin
-      pass_path    <= path_mode;
-      pass_number  <= pass_index;
-      pass_final   <= pass_last;
-      symbol_count <= '0;
+      pass_path       <= path_mode;
+      pass_number     <= pass_index;
+      pass_final      <= pass_last;
+      symbol_count    <= '0;
+      pass_signs      <= symbol_signs;
+      pass_plus_count <= plus_count;
     end else if (chip_sym_last) begin
       symbol_count <= symbol_count + 3'd1;
+      pass_signs   <= pass_signs >> 1;
     end
   end
 
   // The next pass can start before this symbol's drain ends, so the drain
-  // works from a copy taken on the symbol's last chip.
+  // works from a copy taken on the symbol's last chip. The weight is n- for
+  // a +1 symbol and n+ for a -1 symbol, so every weight is 3 when n+ is 3.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      drain_first     <= 1'b0;
-      drain_final     <= 1'b0;
-      drain_path      <= 1'b0;
-      drain_dwell_end <= 1'b0;
-      drain_base      <= '0;
-      drain_slot      <= '0;
-      drain_prf_shift <= '0;
-      drain_ver_thr   <= '0;
+      drain_first       <= 1'b0;
+      drain_final       <= 1'b0;
+      drain_path        <= 1'b0;
+      drain_dwell_end   <= 1'b0;
+      drain_base        <= '0;
+      drain_slot        <= '0;
+      drain_prf_shift   <= '0;
+      drain_ver_thr     <= '0;
+      drain_negative    <= 1'b0;
+      drain_weight_four <= 1'b0;
+      drain_plus_three  <= 1'b0;
+      drain_plus_count  <= '0;
     end else if (chip_sym_last) begin
-      drain_first     <= (symbol_count == 3'd0);
-      drain_final     <= chip_pass_last;
-      drain_path      <= pass_path;
-      drain_dwell_end <= chip_pass_last && pass_final;
-      drain_base      <= 9'(pass_number) * 9'(NTAP);
-      drain_slot      <= job_slot;
-      drain_prf_shift <= job_prf_shift;
-      drain_ver_thr   <= job_ver_thr;
+      drain_first       <= (symbol_count == 3'd0);
+      drain_final       <= chip_pass_last;
+      drain_path        <= pass_path;
+      drain_dwell_end   <= chip_pass_last && pass_final;
+      drain_base        <= 9'(pass_number) * 9'(NTAP);
+      drain_slot        <= job_slot;
+      drain_prf_shift   <= job_prf_shift;
+      drain_ver_thr     <= job_ver_thr;
+      drain_negative    <= !pass_signs[0];
+      drain_weight_four <= pass_signs[0] ? (pass_plus_count == 3'd2) : (pass_plus_count == 3'd4);
+      drain_plus_three  <= (pass_plus_count == 3'd3);
+      drain_plus_count  <= pass_plus_count;
     end
   end
 
@@ -240,6 +281,115 @@ module srch_energy #(
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Sign-weighted chain
+  // ---------------------------------------------------------------------------
+
+  logic signed [15:0] shifted_i;
+  logic signed [15:0] shifted_q;
+  logic signed [15:0] weighted_i;
+  logic signed [15:0] weighted_q;
+  logic               weighted_clk;
+  logic [17:0]        weighted_chain_i [NTAP];
+  logic [17:0]        weighted_chain_q [NTAP];
+  logic [17:0]        weighted_head_i;
+  logic [17:0]        weighted_head_q;
+  logic [17:0]        weighted_term_i;
+  logic [17:0]        weighted_term_q;
+  logic [17:0]        weighted_new_i;
+  logic [17:0]        weighted_new_q;
+  logic [17:0]        final_weighted_i;
+  logic [17:0]        final_weighted_q;
+
+  // weight magnitude 2, 3 or 4 by shift and add
+  assign shifted_i = drain_weight_four ? {hold_i, 2'b00} : {hold_i[13], hold_i, 1'b0};
+  assign shifted_q = drain_weight_four ? {hold_q, 2'b00} : {hold_q[13], hold_q, 1'b0};
+
+  always_ff @(posedge clk) begin
+    weighted_i <= shifted_i + (drain_plus_three ? 16'(hold_i) : 16'd0);
+    weighted_q <= shifted_q + (drain_plus_three ? 16'(hold_q) : 16'd0);
+  end
+
+  // The sign of a -1 symbol enters as the inverted term with a carry in.
+  assign weighted_head_i = drain_first ? 18'd0 : weighted_chain_i[0];
+  assign weighted_head_q = drain_first ? 18'd0 : weighted_chain_q[0];
+  assign weighted_term_i = 18'(weighted_i);
+  assign weighted_term_q = 18'(weighted_q);
+  assign weighted_new_i  = weighted_head_i + (drain_negative ? ~weighted_term_i : weighted_term_i) + 18'(drain_negative);
+  assign weighted_new_q  = weighted_head_q + (drain_negative ? ~weighted_term_q : weighted_term_q) + 18'(drain_negative);
+
+  srch_clock_gate u_weighted_gate (
+    .clk         (clk),
+    .enable      (stage_valid[1] && drain_path),
+    .test_enable (scan_en),
+    .gated_clk   (weighted_clk)
+  );
+
+  always_ff @(posedge weighted_clk) begin
+    for (int n = 0; n < NTAP - 1; n++) begin
+      weighted_chain_i[n] <= weighted_chain_i[n + 1];
+      weighted_chain_q[n] <= weighted_chain_q[n + 1];
+    end
+    weighted_chain_i[NTAP - 1] <= weighted_new_i;
+    weighted_chain_q[NTAP - 1] <= weighted_new_q;
+  end
+
+  always_ff @(posedge clk) begin
+    if (stage_valid[1] && drain_path && drain_final) begin
+      final_weighted_i <= weighted_new_i;
+      final_weighted_q <= weighted_new_q;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Antenna-2 energy
+  // ---------------------------------------------------------------------------
+
+  logic [16:0]  weighted_mag_i;
+  logic [16:0]  weighted_mag_q;
+  logic [17:0]  weighted_high_high_i;
+  logic [16:0]  weighted_high_low_i;
+  logic [15:0]  weighted_low_low_i;
+  logic [17:0]  weighted_high_high_q;
+  logic [16:0]  weighted_high_low_q;
+  logic [15:0]  weighted_low_low_q;
+  logic [18:0]  weighted_high_high_sum;
+  logic [17:0]  weighted_high_low_sum;
+  logic [16:0]  weighted_low_low_sum;
+  logic [34:0]  weighted_square;
+  logic [37:0]  weighted_product;
+  logic [37:15] weighted_scaled;
+  logic [19:0]  antenna2_energy;
+
+  // A magnitude of up to 73,728 is split at bit 8, and the square is
+  // 2^16 h^2 + 2^9 h l + l^2.
+  always_ff @(posedge clk) begin
+    weighted_mag_i <= 17'(final_weighted_i[17] ? -final_weighted_i : final_weighted_i);
+    weighted_mag_q <= 17'(final_weighted_q[17] ? -final_weighted_q : final_weighted_q);
+
+    weighted_high_high_i <= 18'(weighted_mag_i[16:8] * weighted_mag_i[16:8]);
+    weighted_high_low_i  <= 17'(weighted_mag_i[16:8] * weighted_mag_i[7:0]);
+    weighted_low_low_i   <= 16'(weighted_mag_i[7:0] * weighted_mag_i[7:0]);
+    weighted_high_high_q <= 18'(weighted_mag_q[16:8] * weighted_mag_q[16:8]);
+    weighted_high_low_q  <= 17'(weighted_mag_q[16:8] * weighted_mag_q[7:0]);
+    weighted_low_low_q   <= 16'(weighted_mag_q[7:0] * weighted_mag_q[7:0]);
+
+    weighted_high_high_sum <= 19'(weighted_high_high_i) + 19'(weighted_high_high_q);
+    weighted_high_low_sum  <= 18'(weighted_high_low_i) + 18'(weighted_high_low_q);
+    weighted_low_low_sum   <= 17'(weighted_low_low_i) + 17'(weighted_low_low_q);
+
+    weighted_square <= {weighted_high_high_sum, 16'd0} + {8'd0, weighted_high_low_sum, 9'd0}
+                       + 35'(weighted_low_low_sum);
+
+    weighted_scaled <= weighted_product[37:15];
+  end
+
+  // K is 96 = 3 x 32 when n+ n- is 8 and 76 = 19 x 4 when it is 9 (n+ = 3),
+  // so (|D|^2 K) >> 20 is 3 |D|^2 >> 15 or 19 |D|^2 >> 18.
+  assign weighted_product = (drain_plus_three ? {weighted_square[33:0], 4'd0} : 38'd0) + {2'd0, weighted_square, 1'b0}
+                            + 38'(weighted_square);
+  assign antenna2_energy  = drain_plus_three ? weighted_scaled[37:18] : weighted_scaled[34:15];
+
   // ---------------------------------------------------------------------------
   // Verification results
   // ---------------------------------------------------------------------------
@@ -410,6 +560,83 @@ module srch_energy #(
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Detection threshold
+  // ---------------------------------------------------------------------------
+
+  logic        threshold_start;
+  logic        threshold_busy;
+  logic [2:0]  threshold_step;
+  logic [11:0] path_floor;
+  logic [19:0] path_threshold;
+
+  // path_thr x N_P by shift and add, from the top bit of path_thr down. It is
+  // formed after the first symbol of a path search, when the drain of the
+  // dwell before has ended and the job context is this dwell's, and holds
+  // until the next path search.
+  assign threshold_start = chip_sym_last && pass_path && (pass_number == 2'd0) && (symbol_count == 3'd0);
+
+  always_ff @(posedge clk) begin
+    if (threshold_start) begin
+      path_floor     <= 12'((22'(job_cap_power) + {1'b0, job_cap_power, 1'b0}) >> (5'd10 + 5'(job_prf_shift)));
+      path_threshold <= '0;
+    end else if (threshold_busy) begin
+      path_threshold <= {path_threshold[18:0], 1'b0} + (job_path_thr[3'd7 - threshold_step] ? 20'(path_floor) : 20'd0);
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      threshold_busy <= 1'b0;
+      threshold_step <= '0;
+    end else if (threshold_start) begin
+      threshold_busy <= 1'b1;
+      threshold_step <= '0;
+    end else if (threshold_busy) begin
+      threshold_step <= threshold_step + 3'd1;
+      if (threshold_step == 3'd7) begin
+        threshold_busy <= 1'b0;
+      end
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Antenna-2 sum over the detected positions
+  // ---------------------------------------------------------------------------
+
+  logic       sum_valid;
+  logic       sum_start;
+  logic       sum_detected;
+  logic [2:1] start_delay;
+  logic [2:1] detected_delay;
+
+  assign sum_valid    = final_valid && drain_path && (position < 9'd128);
+  assign sum_start    = sum_valid && final_first && (drain_base == 9'd0);
+  assign sum_detected = sum_valid && ({profile_value, 4'd0} > path_threshold);
+
+  // E2 of a position comes two cycles after its profile value. The sum and
+  // n+ hold until the next path search drains its first pass.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      start_delay    <= '0;
+      detected_delay <= '0;
+    end else begin
+      start_delay    <= {start_delay[1], sum_start};
+      detected_delay <= {detected_delay[1], sum_detected};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (start_delay[2]) begin
+      div_energy_sum <= detected_delay[2] ? 27'(antenna2_energy) : 27'd0;
+    end else if (detected_delay[2]) begin
+      div_energy_sum <= div_energy_sum + 27'(antenna2_energy);
+    end
+    if (final_valid && drain_path && drain_dwell_end) begin
+      div_plus_count <= drain_plus_count;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Profile RAM port
   // ---------------------------------------------------------------------------
diff --git a/rtl/srch_metrics.sv b/rtl/srch_metrics.sv
index 186b390..fc31434 100644
--- a/rtl/srch_metrics.sv
+++ b/rtl/srch_metrics.sv
@@ -33,6 +33,9 @@ module srch_metrics #(
   input  logic [19:0] job_cap_power,
   input  logic [2:0]  job_prf_shift,
   input  logic [7:0]  job_path_thr,
+  input  logic [7:0]  job_div_thr,
+  input  logic [26:0] div_energy_sum,
+  input  logic [2:0]  div_plus_count,
   input  logic [31:0] cyc,
   output logic        dw_valid,
   output logic [31:0] dw_data,
@@ -50,7 +53,8 @@ module srch_metrics #(
   localparam logic [15:0] ECIO_NONE        = 16'h8000;
   localparam logic [7:0]  TYPE_VERIFY      = 8'hA0;
   localparam logic [7:0]  TYPE_PATH        = 8'hA1;
-  localparam logic [7:0]  REPORT_LENGTH    = 8'd7;
+  localparam logic [7:0]  VERIFY_LENGTH    = 8'd7;
+  localparam logic [7:0]  PATH_LENGTH      = 8'd8;
 
   // ---------------------------------------------------------------------------
   // Job context
@@ -69,6 +73,7 @@ module srch_metrics #(
   logic [21:0] ctx_power3;
   logic [2:0]  ctx_prf_shift;
   logic [7:0]  ctx_path_thr;
+  logic [7:0]  ctx_div_thr;
 
   // taken on the dwell's last chip, before the next dwell loads its context
   always_ff @(posedge clk) begin
@@ -86,6 +91,7 @@ module srch_metrics #(
       ctx_power3    <= 22'(job_cap_power) + {1'b0, job_cap_power, 1'b0};
       ctx_prf_shift <= job_prf_shift;
       ctx_path_thr  <= job_path_thr;
+      ctx_div_thr   <= job_div_thr;
     end
   end
 
@@ -149,7 +155,9 @@ module srch_metrics #(
   // ---------------------------------------------------------------------------
 
   // Shift and add, one multiplier bit per cycle over 30 cycles: the product
-  // register starts with the multiplier in its low half.
+  // register starts with the multiplier in its low half. The square root
+  // leaves it free for npath x div_thr x 3 P, whose nine steps leave the
+  // product 21 bits up.
   logic [36:0] mul_operand;
   logic [29:0] mul_multiplier;
   logic [66:0] product;
@@ -158,8 +166,11 @@ module srch_metrics #(
   logic [22:0] sum_s0;
   logic [29:0] sum_u;
   logic [37:0] sum_b;
+  logic [7:0]  path_count;
   logic [11:0] noise_floor;
   logic [19:0] path_threshold;
+  logic [29:0] div_unit;
+  logic [37:0] div_bound;
 
   assign noise_floor = 12'(ctx_power3 >> (5'd10 + 5'(ctx_prf_shift)));
 
@@ -177,6 +188,10 @@ module srch_metrics #(
         mul_operand    = sum_b[36:0];
         mul_multiplier = 30'(sum_s0);
       end
+      PATH_ROOT: begin
+        mul_operand    = 37'(div_unit);
+        mul_multiplier = 30'(path_count);
+      end
       default: begin
         mul_operand    = 37'(sum_s0);
         mul_multiplier = 30'(sum_s0);
@@ -195,6 +210,17 @@ module srch_metrics #(
   end
 
   assign path_threshold = product[19:0];
+  assign div_bound      = product[58:21];
+
+  // div_thr x 3 P while the path threshold forms, one bit of div_thr per
+  // cycle from the top
+  always_ff @(posedge clk) begin
+    if (state == WAIT_RESULT) begin
+      div_unit <= '0;
+    end else if ((state == PATH_THRESHOLD) && (step < 5'd8)) begin
+      div_unit <= {div_unit[28:0], 1'b0} + (ctx_div_thr[3'd7 - step[2:0]] ? 30'(ctx_power3) : 30'd0);
+    end
+  end
 
   // ---------------------------------------------------------------------------
   // Profile read
@@ -260,7 +286,6 @@ module srch_metrics #(
   logic        weight_detected;
   logic        sum_u_valid;
   logic        sum_b_valid;
-  logic [7:0]  path_count;
   logic [15:0] strongest_value;
   logic [6:0]  strongest_position;
 
@@ -443,9 +468,9 @@ module srch_metrics #(
     end
   endfunction
 
-  logic [22:0]        log_input;
+  logic [26:0]        log_input;
   logic [4:0]         log_msb;
-  logic [22:0]        log_normal;
+  logic [26:0]        log_normal;
   logic [4:0]         log_k;
   logic [7:0]         log_fraction;
   logic [13:0]        log_value;
@@ -458,33 +483,46 @@ module srch_metrics #(
   logic [22:0]        ecio_energy;
   logic [3:0]         ecio_exponent;
   logic               ecio_empty;
+  logic               div_empty;
+  logic [15:0]        div_ecio;
+  logic               div_flag;
 
   assign ecio_energy   = ctx_kind ? sum_s0 : 23'(ver_energy_reg);
   assign ecio_exponent = ctx_kind ? (4'd2 + 4'(ctx_prf_shift)) : 4'd2;
   assign ecio_empty    = (ctx_kind ? no_path : (ver_energy_reg == 20'd0)) || (ctx_power3 == 22'd0);
+  assign div_empty     = no_path || (div_energy_sum == 27'd0) || (ctx_power3 == 22'd0);
 
-  // a = E* or Esum in the first step, b = 3 P in the second
-  assign log_input = (step == 5'd0) ? ecio_energy : 23'(ctx_power3);
+  // a = E* or Esum in the first step, b = 3 P in the second, E2sum in the third
+  always_comb begin
+    case (step)
+      5'd0:    log_input = 27'(ecio_energy);
+      5'd2:    log_input = div_energy_sum;
+      default: log_input = 27'(ctx_power3);
+    endcase
+  end
 
   always_comb begin
     log_msb = '0;
-    for (int b = 0; b < 23; b++) begin
+    for (int b = 0; b < 27; b++) begin
       if (log_input[b]) begin
         log_msb = 5'(b);
       end
     end
   end
 
-  assign log_normal = log_input << (5'd22 - log_msb);
+  assign log_normal = log_input << (5'd26 - log_msb);
 
   always_ff @(posedge clk) begin
     log_k        <= log_msb;
-    log_fraction <= log_normal[21:14];
+    log_fraction <= log_normal[25:18];
     log_value    <= {1'b0, log_k, 8'd0} + 14'(table_a(log_fraction[7:3]))
                     + 14'(table_b(log_fraction[7:5], log_fraction[2:0]));
     if ((state == ECIO) && (step == 5'd2)) begin
       log_numerator <= log_value + {2'd0, ecio_exponent, 8'd0};
     end
+    if ((state == ECIO) && (step == 5'd4) && ctx_kind) begin
+      log_numerator <= log_value + 14'd512;
+    end
     if ((state == ECIO) && (step == 5'd3)) begin
       log_denominator <= log_value;
     end
@@ -495,17 +533,25 @@ module srch_metrics #(
 
   assign ecio_floor = 18'(ecio_scaled >>> 8);
 
+  function automatic logic [15:0] saturate(input logic signed [17:0] level);
+    if (level > 18'sd32767) begin
+      saturate = 16'sd32767;
+    end else if (level < -18'sd32767) begin
+      saturate = -16'sd32767;
+    end else begin
+      saturate = 16'(level);
+    end
+  endfunction
+
+  // The antenna-2 figure follows one step behind, through the same
+  // difference and scaling registers.
   always_ff @(posedge clk) begin
     if ((state == ECIO) && (step == 5'd6)) begin
-      if (ecio_empty) begin
-        ecio <= ECIO_NONE;
-      end else if (ecio_floor > 18'sd32767) begin
-        ecio <= 16'sd32767;
-      end else if (ecio_floor < -18'sd32767) begin
-        ecio <= -16'sd32767;
-      end else begin
-        ecio <= 16'(ecio_floor);
-      end
+      ecio <= ecio_empty ? ECIO_NONE : saturate(ecio_floor);
+    end
+    if ((state == ECIO) && (step == 5'd7)) begin
+      div_ecio <= div_empty ? ECIO_NONE : saturate(ecio_floor);
+      div_flag <= !div_empty && ({div_energy_sum, 14'd0} > 41'(div_bound));
     end
   end
 
@@ -514,11 +560,17 @@ module srch_metrics #(
   // ---------------------------------------------------------------------------
 
   assign mul_state = (state == PATH_THRESHOLD) || (state == PATH_SQUARE_S1) ||
-                     (state == PATH_PRODUCT) || (state == PATH_SQUARE_S0);
+                     (state == PATH_PRODUCT) || (state == PATH_SQUARE_S0) || (state == PATH_ROOT);
   assign mul_start = mul_state && (step == 5'd0);
   assign sum_flush = (state == PATH_READ) && values_done;
 
-  logic [2:0] report_word;
+  logic [3:0] report_word;
+  logic       ecio_last;
+  logic       report_last;
+
+  // a verification adds no step for the antenna-2 figures
+  assign ecio_last   = ctx_kind ? (step == 5'd7) : (step == 5'd6);
+  assign report_last = ctx_kind ? (report_word == 4'd8) : (report_word == 4'd7);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -580,15 +632,15 @@ module srch_metrics #(
         end
         ECIO: begin
           step <= step + 5'd1;
-          if (step == 5'd6) begin
+          if (ecio_last) begin
             state       <= REPORT;
             step        <= '0;
             report_word <= '0;
           end
         end
         REPORT: begin
-          report_word <= report_word + 3'd1;
-          if (report_word == 3'd7) begin
+          report_word <= report_word + 4'd1;
+          if (report_last) begin
             state <= IDLE;
           end
         end
@@ -613,17 +665,18 @@ module srch_metrics #(
 
   always_comb begin
     case (report_word)
-      3'd0:    word = {ctx_kind ? TYPE_PATH : TYPE_VERIFY, REPORT_LENGTH, ctx_tag};
-      3'd1:    word = ctx_kind ? {ctx_auto, ctx_slot, ctx_hyp, 7'd0, ctx_timing}
+      4'd0:    word = {ctx_kind ? TYPE_PATH : TYPE_VERIFY, ctx_kind ? PATH_LENGTH : VERIFY_LENGTH, ctx_tag};
+      4'd1:    word = ctx_kind ? {ctx_auto, ctx_slot, ctx_hyp, 7'd0, ctx_timing}
                                : {res_verified_reg, ctx_auto, ctx_hyp, ver_code_reg, ver_offset_reg, 3'd0,
                                   refined_timing};
-      3'd2:    word = ctx_kind ? {1'b0, strongest_position, path_count, 3'd0, ctx_code}
+      4'd2:    word = ctx_kind ? {1'b0, strongest_position, path_count, 3'd0, ctx_code}
                                : {12'd0, ver_energy_reg};
-      3'd3:    word = ctx_kind ? {spread, ecio} : {9'd0, ver_others_reg};
-      3'd4:    word = ctx_kind ? {noise_report, strongest_value} : {10'd0, ctx_group, ecio};
-      3'd5:    word = ctx_load_cyc;
-      3'd6:    word = stamp;
-      default: word = {4'd0, 4'(DESP_PER_GEN), 7'd0, ctx_cap_hc};
+      4'd3:    word = ctx_kind ? {spread, ecio} : {9'd0, ver_others_reg};
+      4'd4:    word = ctx_kind ? {noise_report, strongest_value} : {10'd0, ctx_group, ecio};
+      4'd5:    word = ctx_load_cyc;
+      4'd6:    word = stamp;
+      4'd7:    word = {4'd0, 4'(DESP_PER_GEN), 7'd0, ctx_cap_hc};
+      default: word = {div_flag, 4'd0, div_plus_count, 8'd0, div_ecio};
     endcase
   end
 
@@ -634,8 +687,8 @@ module srch_metrics #(
       res_valid <= 1'b0;
     end else begin
       dw_valid  <= (state == REPORT);
-      dw_last   <= (state == REPORT) && (report_word == 3'd7);
-      res_valid <= (state == REPORT) && (report_word == 3'd0);
+      dw_last   <= (state == REPORT) && report_last;
+      res_valid <= (state == REPORT) && (report_word == 4'd0);
     end
   end
 
@@ -647,7 +700,7 @@ module srch_metrics #(
     if (res_valid) begin
       stamp <= cyc;
     end
-    if ((state == REPORT) && (report_word == 3'd0)) begin
+    if ((state == REPORT) && (report_word == 4'd0)) begin
       res_kind     <= ctx_kind;
       res_verified <= !ctx_kind && res_verified_reg;
       res_auto     <= ctx_auto;
diff --git a/rtl/srch_rpt_tx.sv b/rtl/srch_rpt_tx.sv
index 4509cb3..d8fc01e 100644
--- a/rtl/srch_rpt_tx.sv
+++ b/rtl/srch_rpt_tx.sv
@@ -17,6 +17,7 @@ module srch_rpt_tx (
   input  logic        dw_last,
   input  logic        credit_take,
   input  logic        credit_release,
+  input  logic        credit_long,
   output logic        credit_avail,
 
   input  logic        srch_rpt_valid,
@@ -45,23 +46,30 @@ module srch_rpt_tx (
   // Dwell report FIFO
   // ==========================================================================
 
-  logic [16*33-1:0] fifo_flat;
-  logic [3:0]       fifo_wr;
-  logic [3:0]       fifo_rd;
-  logic [4:0]       fifo_count;
-  logic [4:0]       fifo_alloc;
-  logic [4:0]       fifo_alloc_next;
-  logic [1:0]       fifo_packets;
-  logic [32:0]      fifo_head;
-  logic             fifo_pop;
-  logic [15:0]      fifo_gclk;
-
-  for (genvar e = 0; e < 16; e++) begin : g_fifo
+  // two path reports of nine words each
+  localparam int         FIFO_DEPTH  = 18;
+  localparam logic [4:0] FIFO_LAST   = 5'(FIFO_DEPTH - 1);
+  localparam logic [4:0] LONG_WORDS  = 5'd9;
+  localparam logic [4:0] SHORT_WORDS = 5'd8;
+
+  logic [FIFO_DEPTH*33-1:0] fifo_flat;
+  logic [4:0]               fifo_wr;
+  logic [4:0]               fifo_rd;
+  logic [4:0]               fifo_count;
+  logic [4:0]               fifo_alloc;
+  logic [4:0]               fifo_alloc_next;
+  logic [4:0]               credit_words;
+  logic [1:0]               fifo_packets;
+  logic [32:0]              fifo_head;
+  logic                     fifo_pop;
+  logic [FIFO_DEPTH-1:0]    fifo_gclk;
+
+  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_fifo
     logic [32:0] entry;
 
     srch_clock_gate u_gate (
       .clk         (clk),
-      .enable      (dw_valid & (fifo_wr == 4'(e))),
+      .enable      (dw_valid & (fifo_wr == 5'(e))),
       .test_enable (scan_en),
       .gated_clk   (fifo_gclk[e])
     );
@@ -73,11 +81,22 @@ module srch_rpt_tx (
     assign fifo_flat[33*e +: 33] = entry;
   end
 
-  assign fifo_head = fifo_flat[33*fifo_rd +: 33];
+  // A read pointer past the last entry, which only a scan load can set, reads
+  // zero.
+  always_comb begin
+    fifo_head = '0;
+    for (int e = 0; e < FIFO_DEPTH; e++) begin
+      if (fifo_rd == 5'(e)) begin
+        fifo_head = fifo_flat[33*e +: 33];
+      end
+    end
+  end
 
   // Reserved and stored words together. A take reserves a whole report, and
   // each word leaves the count as it is sent.
-  assign fifo_alloc_next = fifo_alloc + (credit_take ? 5'd8 : 5'd0) - (credit_release ? 5'd8 : 5'd0) - 5'(fifo_pop);
+  assign credit_words    = credit_long ? LONG_WORDS : SHORT_WORDS;
+  assign fifo_alloc_next = fifo_alloc + (credit_take ? credit_words : 5'd0) - (credit_release ? credit_words : 5'd0)
+                           - 5'(fifo_pop);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -89,15 +108,15 @@ module srch_rpt_tx (
       credit_avail <= 1'b0;
     end else begin
       if (dw_valid) begin
-        fifo_wr <= fifo_wr + 4'd1;
+        fifo_wr <= (fifo_wr == FIFO_LAST) ? 5'd0 : fifo_wr + 5'd1;
       end
       if (fifo_pop) begin
-        fifo_rd <= fifo_rd + 4'd1;
+        fifo_rd <= (fifo_rd == FIFO_LAST) ? 5'd0 : fifo_rd + 5'd1;
       end
       fifo_count   <= fifo_count + 5'(dw_valid) - 5'(fifo_pop);
       fifo_packets <= fifo_packets + 2'(dw_valid & dw_last) - 2'(fifo_pop & fifo_head[32]);
       fifo_alloc   <= fifo_alloc_next;
-      credit_avail <= (fifo_alloc_next <= 5'd8);
+      credit_avail <= (fifo_alloc_next <= 5'(FIFO_DEPTH) - LONG_WORDS);
     end
   end
 
@@ -305,10 +324,10 @@ module srch_rpt_tx (
   // Protocol checks
   // ==========================================================================
 
-  fifo_no_overflow:    assert property (@(posedge clk) disable iff (!rst_n) !(dw_valid & (fifo_count == 5'd16)));
+  fifo_no_overflow:    assert property (@(posedge clk) disable iff (!rst_n) !(dw_valid & (fifo_count == 5'(FIFO_DEPTH))));
   fifo_write_reserved: assert property (@(posedge clk) disable iff (!rst_n) !(dw_valid & (fifo_alloc <= fifo_count)));
   credit_reserved:     assert property (@(posedge clk) disable iff (!rst_n) !(credit_take & ~credit_avail));
-  alloc_in_range:      assert property (@(posedge clk) disable iff (!rst_n) fifo_alloc <= 5'd16);
+  alloc_in_range:      assert property (@(posedge clk) disable iff (!rst_n) fifo_alloc <= 5'(FIFO_DEPTH));
   slice_no_overflow:   assert property (@(posedge clk) disable iff (!rst_n) !(word_move & skid_valid));
   held_word_stable:    assert property (@(posedge clk) disable iff (!rst_n)
                                         !($past(m_axis_tvalid & ~m_axis_tready)
diff --git a/rtl/srch_sched.sv b/rtl/srch_sched.sv
index f44bb5e..3c34af3 100644
--- a/rtl/srch_sched.sv
+++ b/rtl/srch_sched.sv
@@ -33,6 +33,7 @@ module srch_sched #(
   input  logic [7:0]   ver_thr,
   input  logic [2:0]   prf_shift,
   input  logic [7:0]   path_thr,
+  input  logic [7:0]   div_thr,
   input  logic [7:0]   ps_pre,
   input  logic         auto_path,
   input  logic [3:0]   slot,
@@ -90,6 +91,8 @@ module srch_sched #(
   output logic [7:0]   job_ver_thr,
   output logic [2:0]   job_prf_shift,
   output logic [7:0]   job_path_thr,
+  output logic [7:0]   job_div_thr,
+  output logic [7:0]   job_phase,
   output logic [2:0]   job_passes,
 
   input  logic         res_valid,
@@ -105,6 +108,7 @@ module srch_sched #(
   input  logic         credit_avail,
   output logic         credit_take,
   output logic         credit_release,
+  output logic         credit_long,
 
   output logic         srch_rpt_valid,
   output logic [31:0]  srch_rpt_data,
@@ -989,6 +993,10 @@ module srch_sched #(
   // a reserved dwell that a flush removes gives its report space back
   assign credit_take = (shadow_state == P_CREDIT) & credit_avail & ~flush;
 
+  // A path search reserves the longer report. The kind is still held in the
+  // cycle after a flush, when the release is made.
+  assign credit_long = shadow_kind;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       credit_release <= 1'b0;
@@ -1041,6 +1049,8 @@ module srch_sched #(
     job_ver_thr   <= ver_thr;
     job_prf_shift <= prf_shift;
     job_path_thr  <= path_thr;
+    job_div_thr   <= div_thr;
+    job_phase     <= shadow_phase;
     job_passes    <= shadow_kind ? 3'(PATH_PASSES) : 3'd1;
   end
 
