diff --git a/design.json b/design.json
index bd01360..4f0ed3d 100644
--- a/design.json
+++ b/design.json
@@ -35,6 +35,7 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload_90",
+      "+test=diversity_90",
       "+test=search_90",
       "+test=window_90",
       "+test=frame_edge_90",
@@ -44,8 +45,7 @@
       "+test=backpressure_90",
       "+test=config_90",
       "+test=gaps_90",
-      "+test=reset_pick_90",
-      "+test=workload"
+      "+test=reset_pick_90"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/tb/srch_tb.sv b/tb/srch_tb.sv
index 0e21e72..4a0c4d4 100644
--- a/tb/srch_tb.sv
+++ b/tb/srch_tb.sv
@@ -14,6 +14,7 @@ module srch_tb;
   localparam int  PACKET_LINES   = 1 << 14;
   localparam int  EXPECT_LINES   = 1 << 16;
   localparam int  EVENT_LINES    = 1 << 10;
+  localparam int  CLASS_LINES    = 1 << 8;
   localparam int  DWELL_MAX      = 1 << 12;
   localparam int  CAPTURE_MAX    = 1 << 10;
   localparam int  STALL_MAX      = 1 << 8;
@@ -44,6 +45,10 @@ module srch_tb;
   localparam logic [7:0] REPORT_VERIFY  = 8'hA0;
   localparam logic [7:0] REPORT_PATH    = 8'hA1;
 
+  localparam int  VERIFY_PAYLOAD = 7;
+  localparam int  PATH_PAYLOAD   = 8;
+  localparam logic [15:0] ECIO_NONE = 16'h8000;
+
   // ==========================================================================
   // Ports and design
   // ==========================================================================
@@ -95,6 +100,7 @@ module srch_tb;
   // ==========================================================================
 
   string test_name = "";
+  string case_name = "";
   bit    verbose = 1'b0;
   int    error_count = 0;
   string first_error = "";
@@ -128,11 +134,14 @@ module srch_tb;
   logic [63:0] packet_line [0:PACKET_LINES-1];
   logic [63:0] expect_line [0:EXPECT_LINES-1];
   logic [63:0] event_line  [0:EVENT_LINES-1];
+  logic [31:0] class_line  [0:CLASS_LINES-1];
+  logic [15:0] path_class  [int];
 
   int sample_count = 0;
   int packet_lines = 0;
   int expect_lines = 0;
   int event_count  = 0;
+  int class_count  = 0;
   int desp_per_gen = 0;
   int tail_cycles  = 0;
   int finish_limit = FINISH_CYCLES;
@@ -179,8 +188,18 @@ module srch_tb;
   task automatic load_case(output bit ok);
     string folder;
     string path;
+    string cases;
     ok = 1'b0;
-    folder = {"tests/cases/", test_name, "/"};
+
+    // The final revision's cases lie in the patched copy of the tree, whose
+    // folder comes as SRCH_CASES or as +cases=.
+`ifdef SRCH_CASES
+    cases = `SRCH_CASES;
+`else
+    cases = "tests/cases/";
+`endif
+    void'($value$plusargs("cases=%s", cases));
+    folder = {cases, test_name, "/"};
 
     // sizes
     path = {folder, "params.hex"};
@@ -200,14 +219,16 @@ module srch_tb;
     finish_limit = FINISH_CYCLES + tail_cycles;
     if (params[6] != 0)
       smp_period = params[6] / 1000.0;
+    class_count  = params[7];
     if (params[7] == 32'hFFFF_FFFF) begin
       fail({path, " holds fewer than 8 words"});
       return;
     end
     if (sample_count < 1 || sample_count > SAMPLE_LINES - 1 || packet_lines > PACKET_LINES - 1
-        || expect_lines > EXPECT_LINES - 1 || event_count > EVENT_LINES - 1) begin
-      fail($sformatf("case sizes out of the bench's range: %0d %0d %0d %0d",
-                     sample_count, packet_lines, expect_lines, event_count));
+        || expect_lines > EXPECT_LINES - 1 || event_count > EVENT_LINES - 1
+        || class_count > CLASS_LINES - 1) begin
+      fail($sformatf("case sizes out of the bench's range: %0d %0d %0d %0d %0d",
+                     sample_count, packet_lines, expect_lines, event_count, class_count));
       return;
     end
     // 9 MHz is the fastest sample rate, and the period walks 24 ps below the stated one.
@@ -283,6 +304,24 @@ module srch_tb;
       end
     end
 
+    // PATH reports counted in the antenna-2 figures
+    if (class_count > 0) begin
+      path = {folder, "classes.hex"};
+      if (!file_present(path)) begin
+        fail({"missing case file ", path});
+        return;
+      end
+      class_line[class_count - 1] = '1;
+      class_line[class_count]     = '1;
+      $readmemh(path, class_line);
+      if (class_line[class_count - 1] == '1 || class_line[class_count] != '1) begin
+        fail({path, " does not hold the stated number of lines"});
+        return;
+      end
+      for (int line = 0; line < class_count; line++)
+        path_class[int'(class_line[line][15:0])] = class_line[line][31:16];
+    end
+
     // packet boundaries
     packet_count = 0;
     for (int line = 0; line < packet_lines; line++) begin
@@ -636,8 +675,19 @@ module srch_tb;
   int          rx_words = 0;
   int          received = 0;
   int          cut_reports = 0;
+  int          cut_paths = 0;
   int          lost_optional = 0;
 
+  // antenna-2 figures
+  int          class_seen = 0;
+  int          plain_paths = 0;
+  int          diverse_paths = 0;
+  int          false_flags = 0;
+  int          missed_flags = 0;
+  int          offset_count = 0;
+  int          offset_min = 0;
+  int          offset_max = 0;
+
   // dwell and capture records
   int          dwell_count = 0;
   int          dwell_epoch  [0:DWELL_MAX-1];
@@ -708,6 +758,89 @@ module srch_tb;
                           && accept_epoch[tag] == epoch && accept_cycle[tag] < capture_cycle[buffer];
   endfunction
 
+  // Antenna-2 word of a PATH report, held to its own rules before the
+  // comparison so that a fault names its field.
+  function automatic void check_path_fields();
+    int          tag;
+    bit          flag;
+    int          plus;
+    logic [15:0] ecio2;
+    int          detected;
+    tag      = int'(rx_word[0][15:0]);
+    flag     = rx_word[8][31];
+    plus     = int'(rx_word[8][26:24]);
+    ecio2    = rx_word[8][15:0];
+    detected = int'(rx_word[2][23:16]);
+    if (plus < 2 || plus > 4)
+      fail($sformatf("PATH tag %0d: n+ %0d outside 2 to 4", tag, plus));
+    if (rx_word[8][30:27] != 0 || rx_word[8][23:16] != 0)
+      fail($sformatf("PATH tag %0d: word 8 %08h has unlisted bits set", tag, rx_word[8]));
+    if (detected == 0 && (flag || ecio2 != ECIO_NONE))
+      fail($sformatf("PATH tag %0d: no detected path, but flag %0d and antenna-2 Ec/Io %04h", tag, flag, ecio2));
+    if (flag && ecio2 == ECIO_NONE)
+      fail($sformatf("PATH tag %0d: diversity flag with no antenna-2 Ec/Io", tag));
+  endfunction
+
+  // A listed PATH report counts in the antenna-2 figures by the cell that it
+  // searches, from the received words alone.
+  function automatic void count_antenna2();
+    int          tag;
+    logic [15:0] entry;
+    bit          flag;
+    int          offset;
+    tag = int'(rx_word[0][15:0]);
+    if (!path_class.exists(tag))
+      return;
+    entry = path_class[tag];
+    flag  = rx_word[8][31];
+    class_seen++;
+    $display("antenna 2, PATH tag %0d: %0s, n+ %0d, %0d paths, flag %0d, Ec/Io %04h, antenna 2 %04h", tag,
+             entry[0] ? $sformatf("antenna 2 at %0d dB", entry[15:8]) : "no antenna 2", rx_word[8][26:24],
+             rx_word[2][23:16], flag, rx_word[3][15:0], rx_word[8][15:0]);
+
+    // cells without antenna 2
+    if (!entry[0]) begin
+      if (rx_word[2][23:16] != 0) begin
+        plain_paths++;
+        if (flag)
+          false_flags++;
+      end
+      return;
+    end
+
+    // cells with antenna 2 at 10 dB below antenna 1
+    if (entry[15:8] != 8'd10)
+      return;
+    diverse_paths++;
+    if (!flag)
+      missed_flags++;
+    if (rx_word[3][15:0] == ECIO_NONE || rx_word[8][15:0] == ECIO_NONE) begin
+      fail($sformatf("PATH tag %0d: no Ec/Io for the antenna-2 offset", tag));
+      return;
+    end
+    offset = int'($signed(rx_word[3][15:0])) - int'($signed(rx_word[8][15:0]));
+    if (offset_count == 0 || offset < offset_min)
+      offset_min = offset;
+    if (offset_count == 0 || offset > offset_max)
+      offset_max = offset;
+    offset_count++;
+  endfunction
+
+  function automatic string path_difference(int packet);
+    logic [31:0] want;
+    want = expect_line[expect_first[packet] + 8][31:0];
+    if (expect_line[expect_first[packet] + 8][33] || rx_word[8] === want)
+      return "";
+    return $sformatf(", antenna 2: flag %0d n+ %0d Ec/Io %04h, expected flag %0d n+ %0d Ec/Io %04h",
+                     rx_word[8][31], rx_word[8][26:24], rx_word[8][15:0], want[31], want[26:24], want[15:0]);
+  endfunction
+
+  function automatic string dwell_cycles(logic [7:0] kind);
+    if (kind != REPORT_VERIFY && kind != REPORT_PATH)
+      return "";
+    return $sformatf(", dwell from cycle %0d to %0d", rx_word[5], rx_word[6]);
+  endfunction
+
   function automatic void take_report();
     logic [31:0] header;
     logic [7:0]  kind;
@@ -717,8 +850,13 @@ module srch_tb;
     kind   = header[31:24];
     received++;
     if (verbose)
-      $display("%0.3f ns: report %0d, header %08h, words %08h %08h %08h %08h %08h %08h %08h", $realtime, received,
-               header, rx_word[1], rx_word[2], rx_word[3], rx_word[4], rx_word[5], rx_word[6], rx_word[7]);
+      $display("%0.3f ns: report %0d, header %08h, words %08h %08h %08h %08h %08h %08h %08h %08h", $realtime,
+               received, header, rx_word[1], rx_word[2], rx_word[3], rx_word[4], rx_word[5], rx_word[6],
+               rx_word[7], rx_word[8]);
+    if (kind == REPORT_PATH && header[23:16] == 8'(PATH_PAYLOAD)) begin
+      check_path_fields();
+      count_antenna2();
+    end
 
     // first open expected packet with this header, passing over lost optional ones
     match = -1;
@@ -737,9 +875,11 @@ module srch_tb;
         lost_optional++;
         continue;
       end
-      fail($sformatf("report %0d header %08h (expected packet %0d, line %0d) word %0d: got %08h, expected %08h",
+      fail($sformatf("report %0d header %08h (expected packet %0d, line %0d) word %0d: got %08h, expected %08h%s%s",
                      received, header, p, expect_first[p] + word + 1, word, rx_word[word],
-                     expect_line[expect_first[p] + word][31:0]));
+                     expect_line[expect_first[p] + word][31:0],
+                     kind == REPORT_PATH && expect_words[p] == PATH_PAYLOAD + 1 ? path_difference(p) : "",
+                     dwell_cycles(kind)));
       if (verbose)
         for (int w = word + 1; w < expect_words[p]; w++)
           if (!expect_line[expect_first[p] + w][33] && rx_word[w] !== expect_line[expect_first[p] + w][31:0])
@@ -763,14 +903,20 @@ module srch_tb;
       capture_cycle[capture_count] = clk_count;
       capture_count++;
     end
-    if ((kind == REPORT_VERIFY || kind == REPORT_PATH) && header[23:16] == 8'd7)
+    if ((kind == REPORT_VERIFY && header[23:16] == 8'(VERIFY_PAYLOAD))
+        || (kind == REPORT_PATH && header[23:16] == 8'(PATH_PAYLOAD)))
       record_dwell(kind);
   endfunction
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      if (rx_words > 0)
+      if (rx_words > 0) begin
         cut_reports++;
+        if (rx_word[0][31:24] == REPORT_PATH && rx_words > 1)
+          cut_paths++;
+        $display("%0.3f ns: report header %08h cut by rst_n after %0d of %0d words", $realtime, rx_word[0],
+                 rx_words, int'(rx_word[0][23:16]) + 1);
+      end
       rx_words = 0;
     end else if (m_axis_tvalid && m_axis_tready) begin
       if (rx_words < RX_WORDS)
@@ -902,7 +1048,7 @@ module srch_tb;
                s, stall_end[s] - stall_start[s], during, after);
       if (during > STALL_DWELLS)
         fail($sformatf("report stall %0d: %0d dwells dispatched while the link was blocked", s, during));
-      if (test_name == "backpressure" && after == 0)
+      if (case_name == "backpressure" && after == 0)
         fail($sformatf("report stall %0d: no dwell dispatched after the stall to show the hold", s));
     end
   endtask
@@ -932,7 +1078,7 @@ module srch_tb;
     // throughput
     check_load_gaps(pairs);
     check_stalls();
-    if (test_name == "workload") begin
+    if (case_name == "workload") begin
       if (pairs == 0)
         fail("no pair of dwells queued during a capture, so the load gap went unchecked");
       $display("load gaps checked on %0d dwell pairs", pairs);
@@ -941,6 +1087,27 @@ module srch_tb;
       $display("FIGURE desp_per_gen %0d", desp_per_gen);
     end
 
+    if (case_name == "reset_core" && cut_paths == 0)
+      fail("no PATH report was cut by rst_n after its header");
+
+    // antenna-2 figures
+    if (class_count > 0) begin
+      if (class_seen != class_count)
+        fail($sformatf("%0d of the %0d PATH reports listed for the antenna-2 figures received",
+                       class_seen, class_count));
+      if (plain_paths == 0 || diverse_paths == 0 || offset_count == 0)
+        fail($sformatf("antenna-2 figures from %0d reports without antenna 2 and %0d with it",
+                       plain_paths, diverse_paths));
+      $display("FIGURE antenna2_false_flags %0d", false_flags);
+      $display("FIGURE antenna2_missed_flags %0d", missed_flags);
+      if (offset_count > 0) begin
+        $display("FIGURE antenna2_offset_min_db %0.2f", offset_min / 256.0);
+        $display("FIGURE antenna2_offset_max_db %0.2f", offset_max / 256.0);
+      end
+    end else if (case_name == "diversity") begin
+      fail("the diversity case lists no PATH reports for the antenna-2 figures");
+    end
+
     $display("reports: %0d received, %0d optional not received, %0d cut by reset, %0d dwells, %0d captures",
              received, lost_optional, cut_reports, dwell_count, capture_count);
   endtask
@@ -976,6 +1143,13 @@ module srch_tb;
       fail("no +test=NAME given");
       finish_run();
     end
+
+    // A case made for the 90 MHz grade (NAME_90) takes the checks and
+    // figures of the case NAME that it was built from.
+    case_name = test_name;
+    if (test_name.len() > 3 && test_name.substr(test_name.len() - 3, test_name.len() - 1) == "_90")
+      case_name = test_name.substr(0, test_name.len() - 4);
+
     verbose = $test$plusargs("verbose");
     if ($value$plusargs("seed=%d", seed)) begin
       flow_state   = seed * 32'h0001_0DCD + 32'h1234_5678;
