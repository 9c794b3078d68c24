diff --git a/model/fac_model_pkg.sv b/model/fac_model_pkg.sv
index 24ae61e..332c464 100644
--- a/model/fac_model_pkg.sv
+++ b/model/fac_model_pkg.sv
@@ -519,7 +519,7 @@ package fac_model_pkg;
       pipe_length[index] = length;
       pipe_bucket_a[index] = hash[5:0];
       pipe_bucket_b[index] = hash_b_of(key);
-      pipe_admit[index] = lfsr[23:0] < threshold;
+      pipe_admit[index] = lfsr[23:0] < threshold || threshold == 24'hFF_FFFF;
 
       stat_packets_accepted++;
       stat_bytes_accepted += longint'(length);
diff --git a/tb/fac_tb.sv b/tb/fac_tb.sv
index ce898ee..ea6c1cd 100644
--- a/tb/fac_tb.sv
+++ b/tb/fac_tb.sv
@@ -163,7 +163,7 @@ module fac_tb;
     return 14'($urandom_range(1519, 16383));
   endfunction
 
-  // Lengths of 65 or more are admitted at a full RATE, except for one draw in 2^24.
+  // Lengths of 65 or more saturate the threshold at a full RATE, so every draw admits them.
   function automatic logic [13:0] open_length();
     return 14'($urandom_range(65, 1518));
   endfunction
@@ -1400,6 +1400,49 @@ module fac_tb;
     end
   endtask
 
+  // TEST: ADMISSION AT THE ALL-ONES DRAW
+  // Bits 62 to 38 of the seed alternate, so each of the next 24 new bits is the XOR of two
+  // unequal bits and the next draw is all ones.
+  task automatic admit_at_all_ones(logic [3:0] port, logic [13:0] length, bit admitted, string name);
+    logic [127:0] key;
+    int s;
+    int valid_before;
+
+    s = $urandom_range(0, 7);
+    key = fresh_key(s);
+    send_config(ADDR_SEED, {1'b0, 25'h155_5555, 38'({$urandom(), $urandom()})});
+    if (model.next_draw() != '1)
+      error("the seed does not make the next draw all ones");
+    valid_before = model.valid_entries(s);
+    send_packet(port, length, key);
+    idle(16);
+    check_case(model.valid_entries(s) == valid_before + int'(admitted), name);
+  endtask
+
+  task automatic test_admit();
+    ready_mode = READY_RANDOM;
+    ready_percent = 90;
+
+    // reset RATE and RATE 0
+    admit_at_all_ones(PORT_OPEN, 14'd65, 1'b1, "admitted at the reset RATE and length 65");
+    admit_at_all_ones(PORT_OPEN, 14'd16383, 1'b1, "admitted at the largest product");
+    admit_at_all_ones(PORT_OPEN, 14'd64, 1'b0, "declined at the reset RATE and length 64");
+    admit_at_all_ones(PORT_SHUT, 14'd16383, 1'b0, "declined at RATE 0 and the largest length");
+    admit_at_all_ones(PORT_SHUT, 14'd1, 1'b0, "declined at RATE 0 and length 1");
+
+    // products of exactly 2^24 - 1 and 2^24 - 2, with nothing above bit 23
+    send_config(ADDR_RATE + 8'd5, 64'h0_1001);
+    admit_at_all_ones(4'd5, 14'd4095, 1'b1, "admitted at a product of 2^24 - 1");
+    send_config(ADDR_RATE + 8'd5, 64'h2_B931);
+    admit_at_all_ones(4'd5, 14'd94, 1'b0, "declined at a product of 2^24 - 2");
+
+    // one port rewritten between packets
+    send_config(ADDR_RATE + 8'd5, 64'h3_FFFF);
+    admit_at_all_ones(4'd5, 14'd1518, 1'b1, "admitted after RATE 0x3FFFF is written");
+    send_config(ADDR_RATE + 8'd5, 64'd0);
+    admit_at_all_ones(4'd5, 14'd1518, 1'b0, "declined after RATE 0 is written");
+  endtask
+
   // TEST: RESETS
   // A reset test starts from a random state in which every block of 32 entries of every
   // slice holds a seen entry, so that the reset has seen bits to clear everywhere, and the
@@ -1943,6 +1986,7 @@ module fac_tb;
       "full":     test_full();
       "epoch":    test_epoch();
       "config":   test_config();
+      "admit":    test_admit();
       "reset":    test_reset();
       "random":   test_random();
       "pending":  test_pending();
