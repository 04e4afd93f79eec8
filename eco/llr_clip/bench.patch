diff -ruN a/tb/ceq_tb.sv b/tb/ceq_tb.sv
--- a/tb/ceq_tb.sv
+++ b/tb/ceq_tb.sv
@@ -182,6 +182,9 @@
   int      solver_cancels = 0;
   int      solver_flushes = 0;
   int      meta_flushes = 0;
+  int      meta_floor_llrs = -1;
+  int      floor_llrs_seen = 0;
+  int      below_floor_llrs = 0;
   longint  lane_edges_armed [USERS];
   longint  lane_edges_enabled [USERS];
   longint  lane_edges_settled [USERS];
@@ -261,6 +264,7 @@
       if (key == "samples") meta_samples = value;
       if (key == "fifo_full_test") fifo_full_test = (value != 0);
       if (key == "cancels_in_flight") meta_flushes = value;
+      if (key == "floor_llrs") meta_floor_llrs = value;
     end
     $fclose(file);
   endtask
@@ -564,10 +568,32 @@
     end
   endfunction
 
+  // Every LLR on sb_data lies in -31..+31
+  function automatic void check_llr_range(input logic [26:0] data);
+    logic [5:0] llr;
+    for (int index = 0; index < 4; index++) begin
+      llr = data[6 * index +: 6];
+      if (llr == 6'h20) begin
+        below_floor_llrs++;
+        fail($sformatf("user %0d word %0d: LLR %0d is -32", data[26:25], words_received[data[26:25]], index));
+      end
+      if (llr == 6'h21) floor_llrs_seen++;
+    end
+  endfunction
+
+  // A case whose streams arrive whole states how many LLRs sit at -31
+  task automatic check_llr_floor();
+    $display("llr floor: %0d LLRs at -31, %0d at -32", floor_llrs_seen, below_floor_llrs);
+    if (meta_floor_llrs >= 0 && floor_llrs_seen != meta_floor_llrs) begin
+      fail($sformatf("%0d LLRs at -31, meta.txt says %0d", floor_llrs_seen, meta_floor_llrs));
+    end
+  endtask
+
   function automatic void take_word(input logic [26:0] data);
     int user;
     user = data[26:25];
     words_received[user]++;
+    check_llr_range(data);
     if (data[24]) slots_received[user]++;
     last_word_cycle = core_cycle;
     if (!user_loaded[user]) begin
@@ -1121,6 +1147,7 @@
     // wait for the last words
     drain();
     check_streams();
+    check_llr_floor();
     check_lane_clocks();
     check_solver_cancels();
     if (fifo_full_test) check_drop_status();
