diff -ru a/rtl/hop_estimator.sv b/rtl/hop_estimator.sv
--- a/rtl/hop_estimator.sv
+++ b/rtl/hop_estimator.sv
@@ -63,6 +63,8 @@
   logic        hop_apply;
   logic        hop_error;
   logic        config_error;
+  logic        clipped;
+  logic        clip_sample;
   logic        config_write;
   logic        config_read;
   logic [5:0]  config_address;
@@ -94,6 +96,8 @@
     .hop_apply      (hop_apply),
     .hop_error      (hop_error),
     .config_error   (config_error),
+    .clipped        (clipped),
+    .clip_sample    (clip_sample),
     .config_write   (config_write),
     .config_read    (config_read),
     .config_address (config_address),
@@ -157,6 +161,7 @@
   logic        replay_apply;
   logic        replay_hop_error;
   logic        replay_config_error;
+  logic        replay_clipped;
   logic        replay_take;
   logic        replay_release;
   logic        read_enable;
@@ -180,6 +185,8 @@
     .hop_apply           (hop_apply),
     .hop_error           (hop_error),
     .config_error        (config_error),
+    .clipped             (clipped),
+    .clip_sample         (clip_sample),
     .write_free          (write_free),
     .spare_free          (spare_free),
     .replay_ready        (replay_ready),
@@ -189,6 +196,7 @@
     .replay_apply        (replay_apply),
     .replay_hop_error    (replay_hop_error),
     .replay_config_error (replay_config_error),
+    .replay_clipped      (replay_clipped),
     .replay_take         (replay_take),
     .replay_release      (replay_release),
     .read_enable         (read_enable),
@@ -205,6 +213,7 @@
   logic                  dwell_end;
   logic                  result_hop_error;
   logic                  result_config_error;
+  logic                  result_clipped;
 
   pass_sequencer u_pass_sequencer (
     .clk                 (clk),
@@ -217,6 +226,7 @@
     .replay_apply        (replay_apply),
     .replay_hop_error    (replay_hop_error),
     .replay_config_error (replay_config_error),
+    .replay_clipped      (replay_clipped),
     .replay_take         (replay_take),
     .replay_release      (replay_release),
     .read_enable         (read_enable),
@@ -234,7 +244,8 @@
     .dwell_end           (dwell_end),
     .result_bank         (result_bank),
     .result_hop_error    (result_hop_error),
-    .result_config_error (result_config_error)
+    .result_config_error (result_config_error),
+    .result_clipped      (result_clipped)
   );
 
   // ---------------------------------------------------------------------------
@@ -428,6 +439,7 @@
     .lock             (detected),
     .hop_error        (result_hop_error),
     .config_error     (result_config_error),
+    .clipped          (result_clipped),
     .saturated        (saturated),
     .edge_peak        (edge_peak),
     .reply_valid      (reply_valid),
diff -ru a/rtl/input_link.sv b/rtl/input_link.sv
--- a/rtl/input_link.sv
+++ b/rtl/input_link.sv
@@ -23,6 +23,8 @@
   output logic        hop_apply,
   output logic        hop_error,
   output logic        config_error,
+  output logic        clipped,
+  output logic        clip_sample,
   output logic        config_write,
   output logic        config_read,
   output logic [5:0]  config_address,
@@ -151,6 +153,27 @@
     end
   end
 
+  // Clip flag of the dwell window (release 1.2)
+  // A sample word whose I or Q byte stands at -128 or +127 marks the
+  // window, whether its hop is kept or dropped. The flag follows hop_error's
+  // window; clip_sample gives the accepted word's own compare, which the
+  // sample buffer ORs in when that word completes the dwell's last hop.
+  function automatic logic at_extreme(input logic [7:0] value);
+    return (value == 8'h80) || (value == 8'h7f);
+  endfunction
+
+  assign clip_sample = is_sample && (at_extreme(word[15:8]) || at_extreme(word[7:0]));
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      clipped <= 1'b0;
+    end else if (hop_complete && hop_last) begin
+      clipped <= 1'b0;
+    end else begin
+      clipped <= clipped || clip_sample;
+    end
+  end
+
   // Handshake
   // A read holds the link from its acceptance until its reply leaves the
   // reply register, and the word completing a hop looks ahead to the next bank.
diff -ru a/rtl/output_link.sv b/rtl/output_link.sv
--- a/rtl/output_link.sv
+++ b/rtl/output_link.sv
@@ -10,6 +10,7 @@
   input  logic        lock,
   input  logic        hop_error,
   input  logic        config_error,
+  input  logic        clipped,
   input  logic        saturated,
   input  logic        edge_peak,
   input  logic        reply_valid,
@@ -24,6 +25,7 @@
   logic        correction_full;
   logic [63:0] correction_word;
   logic [5:0]  correction_flags;
+  logic        correction_clipped;
   logic        reply_full;
   logic [21:0] reply_word;
   logic        output_free;
@@ -49,11 +51,14 @@
 
   always_ff @(posedge correction_clk or negedge reset_n) begin
     if (!reset_n) begin
-      correction_word  <= '0;
-      correction_flags <= '0;
+      correction_word    <= '0;
+      correction_flags   <= '0;
+      correction_clipped <= 1'b0;
     end else begin
-      correction_word  <= correction_data;
-      correction_flags <= {edge_peak, saturated, config_error, hop_error, overrun, lock};
+      correction_word    <= correction_data;
+      correction_flags   <= {edge_peak, saturated, config_error, hop_error, overrun, lock};
+      // A word that replaces one never presented keeps its clip (release 1.2)
+      correction_clipped <= clipped || (overrun && correction_clipped);
     end
   end
 
@@ -108,7 +113,7 @@
       out_status <= '0;
     end else if (load_correction) begin
       out_data   <= correction_word;
-      out_status <= {1'b0, correction_flags, 1'b0};
+      out_status <= {correction_clipped, correction_flags, 1'b0};
     end else begin
       out_data   <= {42'd0, reply_word};
       out_status <= 8'b0000_0001;
diff -ru a/rtl/pass_sequencer.sv b/rtl/pass_sequencer.sv
--- a/rtl/pass_sequencer.sv
+++ b/rtl/pass_sequencer.sv
@@ -14,6 +14,7 @@
   input  logic                  replay_apply,
   input  logic                  replay_hop_error,
   input  logic                  replay_config_error,
+  input  logic                  replay_clipped,
   output logic                  replay_take,
   output logic                  replay_release,
   output logic                  read_enable,
@@ -31,7 +32,8 @@
   output logic                  dwell_end,
   output logic                  result_bank,
   output logic                  result_hop_error,
-  output logic                  result_config_error
+  output logic                  result_config_error,
+  output logic                  result_clipped
 );
 
   localparam int PREAMBLE_CYCLES   = 16;
@@ -57,6 +59,7 @@
   logic current_apply;
   logic current_hop_error;
   logic current_config_error;
+  logic current_clipped;
 
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
@@ -66,6 +69,7 @@
       current_apply        <= 1'b0;
       current_hop_error    <= 1'b0;
       current_config_error <= 1'b0;
+      current_clipped      <= 1'b0;
     end else if (replay_take) begin
       current_first        <= replay_first;
       current_last         <= replay_last;
@@ -73,6 +77,7 @@
       current_apply        <= replay_apply;
       current_hop_error    <= replay_hop_error;
       current_config_error <= replay_config_error;
+      current_clipped      <= replay_clipped;
     end
   end
 
@@ -270,10 +275,12 @@
       result_bank         <= 1'b0;
       result_hop_error    <= 1'b0;
       result_config_error <= 1'b0;
+      result_clipped      <= 1'b0;
     end else if (last_launch && current_last) begin
       result_bank         <= current_bank;
       result_hop_error    <= current_hop_error;
       result_config_error <= current_config_error;
+      result_clipped      <= current_clipped;
     end
   end
 
diff -ru a/rtl/sample_buffer.sv b/rtl/sample_buffer.sv
--- a/rtl/sample_buffer.sv
+++ b/rtl/sample_buffer.sv
@@ -18,6 +18,8 @@
   input  logic        hop_apply,
   input  logic        hop_error,
   input  logic        config_error,
+  input  logic        clipped,
+  input  logic        clip_sample,
   output logic        write_free,
   output logic        spare_free,
   output logic        replay_ready,
@@ -27,6 +29,7 @@
   output logic        replay_apply,
   output logic        replay_hop_error,
   output logic        replay_config_error,
+  output logic        replay_clipped,
   input  logic        replay_take,
   input  logic        replay_release,
   input  logic        read_enable,
@@ -102,6 +105,7 @@
   logic [1:0] info_apply;
   logic [1:0] info_hop_error;
   logic [1:0] info_config_error;
+  logic [1:0] info_clipped;
 
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
@@ -111,6 +115,7 @@
       info_apply        <= '0;
       info_hop_error    <= '0;
       info_config_error <= '0;
+      info_clipped      <= '0;
     end else if (hop_complete) begin
       info_first[write_bank]        <= hop_first;
       info_last[write_bank]         <= hop_last;
@@ -118,6 +123,9 @@
       info_apply[write_bank]        <= hop_apply;
       info_hop_error[write_bank]    <= hop_error;
       info_config_error[write_bank] <= config_error;
+      // The completing word's own compare is ORed in, since the input link
+      // clears its flag in this cycle (release 1.2).
+      info_clipped[write_bank]      <= clipped || clip_sample;
     end
   end
 
@@ -127,6 +135,7 @@
   assign replay_apply        = info_apply[take_bank];
   assign replay_hop_error    = info_hop_error[take_bank];
   assign replay_config_error = info_config_error[take_bank];
+  assign replay_clipped      = info_clipped[take_bank];
 
   // Reference chips of samples 64 to 191, shifted in as they arrive
   logic         chip_sample;
