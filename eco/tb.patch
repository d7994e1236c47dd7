--- a/tb/hop_estimator_tb.sv
+++ b/tb/hop_estimator_tb.sv
@@ -40,6 +40,8 @@
   localparam int         HOP_LIMIT      = 4600;
   localparam int         LATENCY_LIMIT  = 561;
   localparam logic [7:0] STATUS_MASK    = 8'hFB;
+  localparam logic [7:0] MATCH_MASK     = 8'h7B;
+  localparam int         CLIPPED_BIT    = 7;
   localparam realtime    PULSE_WIDTH    = 1.0;
 
   // ---------------------------------------------------------------------------
@@ -425,8 +427,9 @@
     end
   end
 
-  function automatic logic equals_model(input logic [63:0] data, input logic [7:0] status, input int index);
-    return data == correction_data[index] && (status & STATUS_MASK) == (correction_status[index] & STATUS_MASK);
+  function automatic logic equals_model(input logic [63:0] data, input logic [7:0] status, input int index,
+                                        input logic [7:0] mask);
+    return data == correction_data[index] && (status & mask) == (correction_status[index] & mask);
   endfunction
 
   function automatic logic in_segment(input int index);
@@ -434,35 +437,50 @@
   endfunction
 
   task automatic check_correction(input logic [63:0] data, input logic [7:0] status);
-    int found;
+    int   found;
+    logic clipped;
     if (!status[2]) begin
       if (!in_segment(correction_next))
         fail($sformatf("correction %016h status %02h beyond the model's words", data, status));
-      else if (!equals_model(data, status, correction_next))
-        fail($sformatf("correction %0d is %016h status %02h, model %016h status %02h (bit 2 masked)",
+      else if (!equals_model(data, status, correction_next, MATCH_MASK))
+        fail($sformatf("correction %0d is %016h status %02h, model %016h status %02h (bits 2 and 7 masked)",
                        correction_next, data, status,
                        correction_data[correction_next], correction_status[correction_next]));
+      else if (!equals_model(data, status, correction_next, STATUS_MASK))
+        fail($sformatf("correction %0d has clipped %b, model %b (status %02h)", correction_next,
+                       status[CLIPPED_BIT], correction_status[correction_next][CLIPPED_BIT], status));
       else if (correction_status[correction_next][2])
         fail($sformatf("correction %0d arrived without the overrun flag that its timing forces", correction_next));
       correction_next++;
     end else begin
       found = correction_next + 1;
-      while (in_segment(found) && !equals_model(data, status, found))
+      while (in_segment(found) && !equals_model(data, status, found, MATCH_MASK))
         found++;
       if (!in_segment(found)) begin
         fail($sformatf("overrun correction %016h status %02h follows no skipped model word", data, status));
         correction_next++;
-      end else
+      end else begin
+        // An overrun word keeps the clip of every word that it replaced
+        clipped = 1'b0;
+        for (int i = correction_next; i <= found; i++)
+          clipped = clipped | correction_status[i][CLIPPED_BIT];
+        if (status[CLIPPED_BIT] != clipped)
+          fail($sformatf("overrun correction %0d has clipped %b, the words it replaced and its own give %b",
+                         found, status[CLIPPED_BIT], clipped));
         correction_next = found + 1;
+      end
     end
   endtask
 
   task automatic check_reply(input logic [63:0] data, input logic [7:0] status);
     if (reply_next >= reply_count || reply_segment[reply_next] != monitor_segment)
       fail($sformatf("reply %016h status %02h beyond the model's words", data, status));
-    else if (data != reply_data[reply_next] || (status & STATUS_MASK) != (reply_status[reply_next] & STATUS_MASK))
+    else if (data != reply_data[reply_next] || (status & MATCH_MASK) != (reply_status[reply_next] & MATCH_MASK))
       fail($sformatf("reply %0d is %016h status %02h, model %016h status %02h",
                      reply_next, data, status, reply_data[reply_next], reply_status[reply_next]));
+    else if (status[CLIPPED_BIT] != reply_status[reply_next][CLIPPED_BIT])
+      fail($sformatf("reply %0d has clipped %b, model %b", reply_next, status[CLIPPED_BIT],
+                     reply_status[reply_next][CLIPPED_BIT]));
     reply_next++;
   endtask
 
