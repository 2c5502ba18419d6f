diff --git a/model/sre_model_pkg.sv b/model/sre_model_pkg.sv
index 84ef17b..f541b43 100644
--- a/model/sre_model_pkg.sv
+++ b/model/sre_model_pkg.sv
@@ -408,8 +408,8 @@ package sre_model_pkg;
         return;
       end
 
-      // weight check
-      if (popcount32(bitmap) > MAX_INGRESS_WEIGHT) begin
+      // weight check, one to four bits set
+      if (popcount32(bitmap) == 0 || popcount32(bitmap) > MAX_INGRESS_WEIGHT) begin
         drop_weight[stream]++;
         return;
       end
diff --git a/rtl/sre_ingress.sv b/rtl/sre_ingress.sv
index e91ba23..ec859e5 100644
--- a/rtl/sre_ingress.sv
+++ b/rtl/sre_ingress.sv
@@ -33,7 +33,7 @@ module sre_ingress
   logic skid_valid_next;
 
   // check weight and job of the head flit
-  assign weight_ok = ($countones(head_data[31:0]) <= MAX_INGRESS_WEIGHT);
+  assign weight_ok = ($countones(head_data[31:0]) >= 1) && ($countones(head_data[31:0]) <= MAX_INGRESS_WEIGHT);
   assign match_job = head_data[127:120];
   assign head_pass = weight_ok && match_hit;
   assign head_request = head_valid && head_pass;
diff --git a/tb/plinth_sre_tb.sv b/tb/plinth_sre_tb.sv
index 684c98a..33f3424 100644
--- a/tb/plinth_sre_tb.sv
+++ b/tb/plinth_sre_tb.sv
@@ -193,6 +193,7 @@ module plinth_sre_tb;
   logic [191:0] model_out[$];
   longint unsigned accept_log[$];
   longint unsigned egress_log[$];
+  longint unsigned weight_drop_log[4][$];
   int egress_lanes[$];
 
   // Egress monitor
@@ -484,6 +485,9 @@ module plinth_sre_tb;
       if (weight > SLOTS || weight > 8) begin
         fail($sformatf("egress weight %0d above the limit: %s", weight, show_egress(flit)));
       end
+      if (weight == 0) begin
+        fail($sformatf("egress flit with no bit set: %s", show_egress(flit)));
+      end
       for (int s = weight; s < 8; s++) begin
         if (flit[32 + 16*s +: 16] !== 16'h0000) begin
           fail($sformatf("egress value %0d past the weight is not zero: %s", s, show_egress(flit)));
@@ -599,6 +603,9 @@ module plinth_sre_tb;
       egress_seen = 0;
       accept_log.delete();
       egress_log.delete();
+      for (int s = 0; s < 4; s++) begin
+        weight_drop_log[s].delete();
+      end
       egress_lanes.delete();
       model.reset();
     endfunction
@@ -647,8 +654,13 @@ module plinth_sre_tb;
 
     static function automatic void on_accept(int stream, logic [127:0] flit);
       int previous;
+      int unsigned previous_drops;
       previous = model.accepted;
+      previous_drops = model.drop_weight[stream];
       model.push(stream, flit, model_out);
+      if (model.drop_weight[stream] != previous_drops) begin
+        weight_drop_log[stream].push_back(cycle);
+      end
       accepted_count[stream]++;
       accept_cycle[stream] = cycle;
       if (model.accepted != previous) begin
@@ -859,23 +871,16 @@ module plinth_sre_tb;
 
     // A counter read under traffic must include every event from at least
     // 8 cycles before its address transfer and none after its data transfer.
-    static task automatic check_counter_read(logic [11:0] addr, string name, bit egress_counter);
+    static task automatic check_counter_read(logic [11:0] addr, string name, ref longint unsigned events[$]);
       logic [31:0] value;
       int lower;
       int upper;
       lower = 0;
       upper = 0;
       reg_read(addr, value);
-      if (egress_counter) begin
-        foreach (egress_log[i]) begin
-          lower += egress_log[i] + 8 <= axi_address_cycle;
-          upper += egress_log[i] <= axi_reply_cycle;
-        end
-      end else begin
-        foreach (accept_log[i]) begin
-          lower += accept_log[i] + 8 <= axi_address_cycle;
-          upper += accept_log[i] <= axi_reply_cycle;
-        end
+      foreach (events[i]) begin
+        lower += events[i] + 8 <= axi_address_cycle;
+        upper += events[i] <= axi_reply_cycle;
       end
       if (int'(value) < lower || int'(value) > upper) begin
         fail($sformatf("%s read %0d under traffic, expected %0d to %0d", name, value, lower, upper));
@@ -1097,8 +1102,8 @@ module plinth_sre_tb;
       $display("FIGURE steady_from_ns %0d", $rtoi(real'(window_start) * period_ns));
       $display("FIGURE steady_to_ns %0d", $rtoi(real'(window_start + window_cycles) * period_ns));
       for (int k = 0; k < 3; k++) begin
-        check_counter_read(REG_ACCEPTED, "ACCEPTED", 1'b0);
-        check_counter_read(REG_EGRESS, "EGRESS", 1'b1);
+        check_counter_read(REG_ACCEPTED, "ACCEPTED", accept_log);
+        check_counter_read(REG_EGRESS, "EGRESS", egress_log);
       end
 
       wait_sent(20000);
@@ -1158,12 +1163,13 @@ module plinth_sre_tb;
 
       // Four streams that all wait for lane 0 are served in turn. Every
       // block finishes with its only flit, so the order between streams
-      // does not matter.
+      // does not matter. No flit is empty, because a dropped flit leaves
+      // its port without waiting for a turn.
       ordered = 1'b0;
       set_job(3, 1'b1, single, 6'd1);
       for (int s = 0; s < 4; s++) begin
         for (int k = 0; k < 500; k++) begin
-          send(s, make_flit(random_set(rand_range(0, 4)), normal_values(4),
+          send(s, make_flit(random_set(rand_range(1, 4)), normal_values(4),
                             make_addr(0, rand_range(0, 255), s), single));
         end
       end
@@ -1304,6 +1310,233 @@ module plinth_sre_tb;
           fail($sformatf("drops: stream %0d saw no drop of one kind", s));
         end
       end
+
+      // empty bitmaps, which the weight check drops as well
+      run_empty();
+    endtask
+
+    // run: empty
+
+    // Counters in a fixed order: DROP_WEIGHT[0..3], DROP_JOB[0..3], ACCEPTED,
+    // EGRESS and EVICTED
+    localparam int COUNTERS = 11;
+
+    static function automatic logic [11:0] counter_addr(int index);
+      if (index < 4) begin
+        return REG_DROP_WEIGHT + 12'(4 * index);
+      end
+      if (index < 8) begin
+        return REG_DROP_JOB + 12'(4 * (index - 4));
+      end
+      return REG_ACCEPTED + 12'(4 * (index - 8));
+    endfunction
+
+    static function automatic string counter_label(int index);
+      if (index < 4) begin
+        return $sformatf("DROP_WEIGHT[%0d]", index);
+      end
+      if (index < 8) begin
+        return $sformatf("DROP_JOB[%0d]", index - 4);
+      end
+      return index == 8 ? "ACCEPTED" : (index == 9 ? "EGRESS" : "EVICTED");
+    endfunction
+
+    static task automatic read_counters(output logic [31:0] values[COUNTERS]);
+      for (int i = 0; i < COUNTERS; i++) begin
+        reg_read(counter_addr(i), values[i]);
+      end
+    endtask
+
+    // Compare how far each counter moved since a snapshot with the test's own
+    // count, which does not rest on the model
+    static task automatic check_counter_steps(string label, ref logic [31:0] snapshot[COUNTERS],
+                                              input int steps[COUNTERS]);
+      logic [31:0] now[COUNTERS];
+      int wrong;
+      wrong = 0;
+      read_counters(now);
+      for (int i = 0; i < COUNTERS; i++) begin
+        if (now[i] - snapshot[i] != 32'(steps[i])) begin
+          fail($sformatf("%s: %s moved by %0d, expected %0d", label, counter_label(i), now[i] - snapshot[i],
+                         steps[i]));
+          wrong++;
+        end
+      end
+      snapshot = now;
+      if (wrong == 0) begin
+        note($sformatf("%s: every counter moved as counted", label));
+      end
+    endtask
+
+    // Queue one block's contributions with empty flits of the same job and
+    // address at random places, first and last included
+    static task automatic queue_with_empties(int stream, logic [23:0] addr, logic [7:0] job,
+                                             int contributions, int empties);
+      logic [31:0] pool;
+      logic [127:0] flits[$];
+      int place;
+      pool = random_set(SLOTS < 8 ? SLOTS : 8);
+      for (int k = 0; k < contributions; k++) begin
+        flits.push_back(make_flit(pick_bits(pool, rand_range(1, 4)), int_values(), addr, job));
+      end
+      for (int k = 0; k < empties; k++) begin
+        place = rand_range(0, flits.size());
+        flits.insert(place, make_flit(32'h0, int_values(), addr, job));
+      end
+      foreach (flits[i]) begin
+        send(stream, flits[i]);
+      end
+    endtask
+
+    static task automatic run_empty();
+      localparam int BLOCKS = 48;
+      logic [7:0] three;
+      logic [7:0] two;
+      logic [7:0] unknown;
+      logic [31:0] counters[COUNTERS];
+      int steps[COUNTERS];
+      int empties;
+      logic [23:0] first;
+      logic [23:0] second;
+      longint unsigned opened;
+
+      // Each stream feeds its own lane, so every flit is compared bit for bit.
+      ordered = 1'b1;
+      check_sums = 1'b1;
+      ing_withdraw = 0;
+      for (int s = 0; s < 4; s++) begin
+        ing_duty[s] = 100;
+      end
+      egr_ready_percent = 100;
+      three = 8'hE3;
+      two = 8'hE2;
+      unknown = 8'hD9;
+      set_job(12, 1'b1, three, 6'd3);
+      set_job(13, 1'b1, two, 6'd2);
+      set_ctrl(CTRL_INGRESS_ENABLE);
+      read_counters(counters);
+
+      // empty flits among contributions on every stream
+      steps = '{default: 0};
+      for (int s = 0; s < 4; s++) begin
+        for (int block = 0; block < BLOCKS; block++) begin
+          empties = rand_range(1, 2);
+          queue_with_empties(s, make_addr(s, block, 5), three, 3, empties);
+          steps[s] += empties;
+          steps[8] += 3;
+
+          // A drop of another kind between blocks. An empty flit of an
+          // unknown job is a weight drop, because the weight is checked first.
+          case (rand_range(0, 3))
+            0: begin
+              send(s, make_flit(32'h0, int_values(), make_addr(rand_range(0, 3), block, 5), unknown));
+              steps[s]++;
+            end
+            1: begin
+              send(s, make_flit(random_set(rand_range(5, 32)), int_values(), make_addr(s, block, 5), three));
+              steps[s]++;
+            end
+            2: begin
+              send(s, make_flit(random_set(rand_range(1, 4)), int_values(), make_addr(s, block, 5), unknown));
+              steps[4 + s]++;
+            end
+            default: begin
+            end
+          endcase
+        end
+      end
+      steps[9] = 4 * BLOCKS;
+      note($sformatf("%0d blocks queued on every stream with %0d flits dropped for weight", BLOCKS,
+                     steps[0] + steps[1] + steps[2] + steps[3]));
+
+      // DROP_WEIGHT read under traffic
+      repeat (100) @(negedge core_clk);
+      for (int k = 0; k < 2; k++) begin
+        for (int s = 0; s < 4; s++) begin
+          check_counter_read(REG_DROP_WEIGHT + 12'(4 * s), $sformatf("DROP_WEIGHT[%0d]", s), weight_drop_log[s]);
+        end
+      end
+      if (queued() == 0) begin
+        fail("empty: the traffic ended before the reads under traffic");
+      end
+      wait_sent(20000);
+      settle("empty flits among contributions");
+      check_counters("empty flits among contributions");
+      check_counter_steps("empty flits among contributions", counters, steps);
+
+      // A block that one empty flit leaves short stays open and leaves by
+      // the drain of its job.
+      for (int s = 0; s < 4; s++) begin
+        first = make_addr(s, 100, 6);
+        send(s, make_flit(random_set(rand_range(1, 4)), int_values(), first, three));
+        send(s, make_flit(32'h0, int_values(), first, three));
+        send(s, make_flit(random_set(rand_range(1, 4)), int_values(), first, three));
+      end
+      wait_sent(1000);
+      settle("blocks left short by an empty flit");
+      if (model.live_entries() != 4) begin
+        fail($sformatf("empty: %0d live blocks before the drain, expected 4", model.live_entries()));
+      end
+      steps = '{0: 1, 1: 1, 2: 1, 3: 1, 8: 8, default: 0};
+      check_counter_steps("blocks left short by an empty flit", counters, steps);
+      drain_and_check(1'b0, three, "drain of the short blocks");
+      steps = '{9: 4, default: 0};
+      check_counter_steps("drain of the short blocks", counters, steps);
+      set_ctrl(CTRL_INGRESS_ENABLE);
+
+      // A block left short leaves by conflict instead. An empty flit of
+      // the other tag before it evicts nothing.
+      for (int s = 0; s < 4; s++) begin
+        first = make_addr(s, 110, 7);
+        second = make_addr(s, 110, 8);
+        send(s, make_flit(random_set(rand_range(1, 4)), int_values(), first, two));
+        send(s, make_flit(32'h0, int_values(), first, two));
+        send(s, make_flit(32'h0, int_values(), second, two));
+        send(s, make_flit(random_set(rand_range(1, 4)), int_values(), second, two));
+        send(s, make_flit(32'h0, int_values(), second, two));
+        send(s, make_flit(random_set(rand_range(1, 4)), int_values(), second, two));
+      end
+      wait_sent(1000);
+      settle("short blocks evicted");
+      steps = '{0: 3, 1: 3, 2: 3, 3: 3, 8: 12, 9: 8, 10: 4, default: 0};
+      check_counter_steps("short blocks evicted", counters, steps);
+      check_counters("short blocks evicted");
+
+      // Empty flits wait through a core reset and are taken in the first
+      // cycle after the directory clear, each with a contribution of its
+      // block behind it. The job is written during the clear.
+      fork
+        pulse_core_reset(CORE_RESET_MIN, "core reset before empty flits", 1'b0, 1'b1, 32'h0);
+        begin
+          wait (core_rst_n === 1'b0);
+          wait (core_rst_n === 1'b1);
+          @(negedge core_clk);
+          for (int s = 0; s < 4; s++) begin
+            send(s, make_flit(random_set(2), int_values(), make_addr(s, 0, 0), 8'hEE));
+          end
+          set_job(0, 1'b1, 8'hEE, 6'd1);
+          #(sample_ns);
+          if (ing_ready !== 4'b0000) begin
+            fail($sformatf("empty: ing_ready %b when the job write ended, inside the clear", ing_ready));
+          end
+          while (ing_ready !== 4'b1111) begin
+            @(negedge core_clk);
+            #(sample_ns);
+          end
+          opened = cycle;
+        end
+      join
+      settle("empty flits after the clear");
+      for (int s = 0; s < 4; s++) begin
+        if (weight_drop_log[s].size() != 1 || weight_drop_log[s][0] != opened + 1) begin
+          fail($sformatf("empty: stream %0d did not take its empty flit alone in the first cycle after the clear", s));
+        end
+        reg_expect(REG_DROP_WEIGHT + 12'(4 * s), 32'h1, "DROP_WEIGHT after the clear");
+        reg_expect(REG_DROP_JOB + 12'(4 * s), 32'h0, "DROP_JOB after the clear");
+      end
+      reg_expect(REG_ACCEPTED, 32'h4, "ACCEPTED after the clear");
+      reg_expect(REG_EGRESS, 32'h4, "EGRESS after the clear");
+      check_counters("empty flits after the clear");
     endtask
 
     // run: single, flush
@@ -1446,7 +1679,7 @@ module plinth_sre_tb;
       egr_hold = 1'b1;
       for (int s = 0; s < 4; s++) begin
         for (int k = 0; k < 24; k++) begin
-          send(s, make_flit(random_set(rand_range(0, 4)), normal_values(3), make_addr(s, 32 + k, 1), single));
+          send(s, make_flit(random_set(rand_range(1, 4)), normal_values(3), make_addr(s, 32 + k, 1), single));
         end
       end
       repeat (400) @(negedge core_clk);
@@ -1468,11 +1701,12 @@ module plinth_sre_tb;
       note("the egress served every waiting lane in turn");
 
       // Expected count 1 flushes one flit per op, which holds the engine to
-      // the egress rate. Each block is its flit alone, so order is free.
+      // the egress rate. Each block is its flit alone, so order is free. No
+      // flit is empty, so every flit taken is an op.
       ordered = 1'b0;
       for (int s = 0; s < 4; s++) begin
         for (int k = 0; k < 1000; k++) begin
-          send(s, make_flit(random_set(rand_range(0, 4)), special_values(rand_range(-20, 20)),
+          send(s, make_flit(random_set(rand_range(1, 4)), special_values(rand_range(-20, 20)),
                             24'(rand32()), single));
         end
       end
@@ -1528,7 +1762,7 @@ module plinth_sre_tb;
 
         // a block that takes all 63 contributions on a row of its own
         for (int k = 0; k < 63; k++) begin
-          send(s, make_flit(random_set(rand_range(0, 4)), normal_values(2), make_addr(s, 40, 3), many));
+          send(s, make_flit(random_set(rand_range(1, 4)), normal_values(2), make_addr(s, 40, 3), many));
         end
       end
       note("overflow, eviction and special-value traffic queued");
@@ -2036,7 +2270,7 @@ module plinth_sre_tb;
       set_ctrl(CTRL_INGRESS_ENABLE);
       for (int s = 0; s < 4; s++) begin
         for (int k = 0; k < 150; k++) begin
-          send(s, make_flit(random_set(rand_range(0, 4)), normal_values(6),
+          send(s, make_flit(random_set(rand_range(1, 4)), normal_values(6),
                             make_addr(s, rand_range(0, 255), 2), job));
         end
         for (int k = 0; k < s + 1; k++) begin
@@ -2125,7 +2359,7 @@ module plinth_sre_tb;
     // forgets what was in flight and one flit per stream is offered in the
     // first cycle after the release.
     static task automatic pulse_core_reset(int length, string label, bit with_axi = 1'b0,
-                                           bit reopen = 1'b1);
+                                           bit reopen = 1'b1, logic [31:0] first_bitmap = 32'h1);
       longint unsigned asserted;
       longint unsigned released;
       logic [31:0] id;
@@ -2158,7 +2392,7 @@ module plinth_sre_tb;
       for (int s = 0; s < 4; s++) begin
         ing_valid[s] = 1'b0;
         if (reopen) begin
-          send(s, make_flit(32'h1, 64'h3F80, make_addr(s, 0, 0), 8'hEE));
+          send(s, make_flit(first_bitmap, 64'h3F80, make_addr(s, 0, 0), 8'hEE));
         end
       end
       driving = 1'b1;
@@ -2975,6 +3209,7 @@ module plinth_sre_tb;
       "single": bench::run_single();
       "reuse": bench::run_reuse();
       "drops": bench::run_drops();
+      "empty": bench::run_empty();
       "flush": bench::run_flush();
       "drain": bench::run_drain();
       "bist": bench::run_bist();
