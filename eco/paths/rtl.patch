--- a/rtl/detector.v
+++ b/rtl/detector.v
@@ -4,7 +4,7 @@
   input  wire         rst_n,
   input  wire         run,
   input  wire         scan_en,
-  input  wire [459:0] shadow,
+  input  wire [461:0] shadow,
 
   // PATHS
   input  wire         path_done,
@@ -75,12 +75,14 @@
 
   // EVALUATION
   // Steps 0 to 7 form f * M bit-serially, MSB first. Steps 8 to 11 test paths 0 to 3 in
-  // order, so that a later path needs a strictly smaller delay to be reported.
+  // order, so that a later path needs a strictly smaller delay to be reported. Paths
+  // after the last one searched do not qualify.
+  wire [1:0]  last_path       = shadow[461:460];
   wire        multiply_step   = evaluate & ~evaluate_step[3];
   wire [1:0]  test_number     = evaluate_step[1:0];
   wire [23:0] test_magnitude  = magnitudes[24 * test_number +: 24];
   wire [15:0] test_delay      = delays[16 * test_number +: 16];
-  wire        test_qualifies  = {test_magnitude, 8'd0} >= threshold_level;
+  wire        test_qualifies  = ({test_magnitude, 8'd0} >= threshold_level) & (test_number <= last_path);
   wire        test_earlier    = {~test_delay[15], test_delay[14:0]} < {~reported_delay[15], reported_delay[14:0]};
   wire        test_reported   = evaluate & evaluate_step[3] & test_qualifies & (~found | test_earlier);
   wire [7:0]  station_threshold = shadow[4 + 8 * path_station +: 8];
@@ -149,7 +151,7 @@
     abs_q            <= abs_q_next;
     three_i          <= three_i_next[24:3];
     three_q          <= three_q_next[24:3];
-    if (path_number == 2'd3) begin
+    if (path_number == last_path) begin
       station   <= path_station;
       threshold <= station_threshold;
     end
@@ -226,10 +228,10 @@
       busy              <= 1'b0;
     end else begin
       magnitude_pending <= path_done;
-      if (path_done & (path_number == 2'd3))
+      if (path_done & (path_number == last_path))
         busy <= 1'b1;
 
-      if (magnitude_pending & (magnitude_number == 2'd3)) begin
+      if (magnitude_pending & (magnitude_number == last_path)) begin
         evaluate      <= 1'b1;
         evaluate_step <= 4'd0;
         found         <= 1'b0;
--- a/rtl/ranging_estimator.v
+++ b/rtl/ranging_estimator.v
@@ -53,7 +53,7 @@
   );
 
   // REGISTER FILE
-  wire [459:0] cfg;
+  wire [461:0] cfg;
   wire         start_req;
   wire         start_ack;
 
@@ -79,7 +79,7 @@
   // SEQUENCER
   wire         run_core;
   wire [2:0]   run_bank;
-  wire [459:0] shadow;
+  wire [461:0] shadow;
   wire         ingest_start;
   wire         ingest_done;
   wire         coarse_start;
@@ -159,7 +159,7 @@
     .rst_n        (core_rst_n),
     .run          (run_core),
     .scan_en      (scan_en),
-    .shadow       (shadow),
+    .shadow       (shadow[459:0]),
     .ingest_start (ingest_start),
     .ingest_done  (ingest_done),
     .est_valid    (est_valid),
@@ -428,7 +428,7 @@
     .rst_n        (core_rst_n),
     .run          (run_core),
     .scan_en      (scan_en),
-    .shadow       (shadow),
+    .shadow       (shadow[459:0]),
     .coarse_start (coarse_start),
     .coarse_done  (coarse_done),
     .cancel_start (cancel_start),
@@ -450,7 +450,7 @@
     .rst_n          (core_rst_n),
     .run            (run_core),
     .scan_en        (scan_en),
-    .shadow         (shadow),
+    .shadow         (shadow[459:0]),
     .path_start     (path_start),
     .path_station   (path_station),
     .path_number    (path_number),
--- a/rtl/register_file.v
+++ b/rtl/register_file.v
@@ -15,7 +15,7 @@
   output wire [31:0]  hrdata,
 
   // CONFIGURATION
-  output wire [459:0] cfg,
+  output wire [461:0] cfg,
 
   // CORE CROSSING
   output wire         start_req,
@@ -28,6 +28,7 @@
   localparam [9:0] WORD_STATUS    = 10'd1;
   localparam [9:0] WORD_MASK      = 10'd2;
   localparam [9:0] WORD_THRESHOLD = 10'd3;
+  localparam [9:0] WORD_PATHS     = 10'd8;
 
   // SYNCHRONIZERS
   // Neither has a reset. The acknowledge must keep BUSY high through a fabric reset
@@ -62,6 +63,7 @@
   reg [31:0]  threshold;
   reg [39:0]  windows;       // station s in bits 10s+9..10s
   reg [383:0] couplings;     // entry e in bits 32e+31..32e
+  reg [1:0]   paths;         // paths searched for each station, minus one
 
   // DATA PHASE
   wire write_phase = data_valid & data_write;
@@ -90,6 +92,8 @@
       config_word = 1'b1;
     if (word == WORD_THRESHOLD)
       config_word = 1'b1;
+    if (word == WORD_PATHS)
+      config_word = 1'b1;
     if (word[9:2] == 8'd1)
       config_word = 1'b1;
     if ((word[9:4] == 6'd1) && (word[3:2] != word[1:0]))
@@ -176,11 +180,14 @@
       threshold <= 32'd0;
       windows   <= 40'd0;
       couplings <= 384'd0;
+      paths     <= 2'd3;
     end else if (config_write) begin
       if (data_word == WORD_MASK)
         mask <= hwdata[3:0];
       if (data_word == WORD_THRESHOLD)
         threshold <= hwdata;
+      if (data_word == WORD_PATHS)
+        paths <= hwdata[1:0];
       for (station = 0; station < 4; station = station + 1) begin
         if ((data_word[9:2] == 8'd1) && (data_word[1:0] == station))
           windows[10 * station +: 10] <= hwdata[9:0];
@@ -192,7 +199,7 @@
     end
   end
 
-  assign cfg = {couplings, windows, threshold, mask};
+  assign cfg = {paths, couplings, windows, threshold, mask};
 
   // READ DATA
   reg [31:0] read_word;
@@ -205,6 +212,8 @@
       read_word = {28'd0, mask};
     if (data_word == WORD_THRESHOLD)
       read_word = threshold;
+    if (data_word == WORD_PATHS)
+      read_word = {30'd0, paths};
     if (data_word[9:2] == 8'd1)
       read_word = {22'd0, windows[10 * data_word[1:0] +: 10]};
     if (coupling_word)
--- a/rtl/sequencer.v
+++ b/rtl/sequencer.v
@@ -14,8 +14,8 @@
   // START HANDSHAKE
   input  wire         start_req,
   output wire         start_ack,
-  input  wire [459:0] cfg,
-  output wire [459:0] shadow,
+  input  wire [461:0] cfg,
+  output wire [461:0] shadow,
 
   // PHASES
   output wire         ingest_start,
@@ -63,7 +63,7 @@
   // takes the tone reader a few tens of cycles at most, while a pass lasts 996.
   localparam [8:0]  PUSH_WAIT     = 9'd256;
 
-  // detector_busy may rise a few cycles after the fourth path_done.
+  // detector_busy may rise a few cycles after the last path_done.
   localparam [8:0]  DETECT_SETTLE = 9'd4;
 
   localparam [3:0] S_IDLE        = 4'd0;
@@ -150,7 +150,7 @@
   reg [3:0]   state;
   reg         ack;
   reg [3:0]   shadow_mask;
-  reg [455:0] shadow_rest;
+  reg [457:0] shadow_rest;
 
   reg [1:0]   station;
   reg [5:0]   pass_index;
@@ -201,7 +201,7 @@
   // cfg is held still by the register file from before start_req rises until the
   // acknowledge returns, so it is sampled here without a synchronizer.
   always @(posedge shadow_clk) begin
-    shadow_rest <= cfg[459:4];
+    shadow_rest <= cfg[461:4];
   end
 
   always @(posedge control_clk) begin
@@ -243,6 +243,9 @@
   wire [9:0] window_first = shadow_rest[32 + 10 * first_station +: 10];
   wire [9:0] window_next  = shadow_rest[32 + 10 * next_station +: 10];
 
+  // Number of the last path searched for each station
+  wire [1:0] last_path = shadow_rest[457:456];
+
   // FINE PASS SOURCES
   // Round one of path numbers 1 to 3 subtracts the previous path and writes
   // the residual bank that the later rounds read.
@@ -436,7 +439,7 @@
             step  <= candidate_step;
             state <= S_FINE_LOAD;
           end else if (path_done) begin
-            if (path_index != 2'd3) begin
+            if (path_index != last_path) begin
               update_start_q <= 1'b1;
               state          <= S_UPDATE;
             end else begin
