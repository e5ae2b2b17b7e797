--- a/tb/epc_bench_pkg.sv
+++ b/tb/epc_bench_pkg.sv
@@ -11,7 +11,14 @@
   localparam int LATENCY_MAX = 18;
   // the uncontended path as built
   localparam int LATENCY_PIPELINE = 17;
-  localparam int TICK = 256;
+  localparam int TICK = 1024;
+  // The first tick after a core reset acts this many edges after the release edge: the
+  // slices' matchers leave reset after the seventh edge and then count a whole period.
+  localparam int TICK_RELEASE = TICK + 6;
+  // uncontended, from the sampling edge to the matcher's decision, and from the expiring
+  // tick to the error flit on the egress pins
+  localparam int DECISION_EDGES = 8;
+  localparam int AGE_FLIT_EDGES = 4;
 
   // outputs are quiet from this rising edge after a reset falls
   localparam int CORE_RESET_ACT_EDGES = 3;
@@ -81,6 +88,7 @@
     int latency_of[int];
     int age_earliest[int];
     int age_latest[int];
+    int age_expire[int];
     int egress_flits[2];
     int sent_flits[4];
     int starved_cycles[4];
@@ -97,6 +105,10 @@
     int send_percent[4];
     bit lockstep = 1'b0;
 
+    // flits sampled at chosen edges; a port holds its queue while it has one waiting
+    flit_t timed_flits[4][$];
+    int timed_edges[4][$];
+
     // egress monitor
     int ready_percent[2];
     bit ready_hold[2];
@@ -189,9 +201,15 @@
           rx_err_history[c][n] = 0;
     endfunction
 
+    // the test of a chained run that is running now
+    string part = "";
+
     function void fail(string message);
       errors++;
-      $display("BENCH FAIL [%s] cycle %0d: %s", test_name, cycle, message);
+      if (part != "" && part != test_name)
+        $display("BENCH FAIL [%s, %s] cycle %0d: %s", test_name, part, cycle, message);
+      else
+        $display("BENCH FAIL [%s] cycle %0d: %s", test_name, cycle, message);
       if (errors >= 10) begin
         $display("BENCH FAIL [%s] stopped after %0d errors", test_name, errors);
         $finish;
@@ -206,6 +224,14 @@
       return (table_id << 16) | (sample & 16'hFFFF);
     endfunction
 
+    // the first edge after the given one at which the matchers' tick acts
+    function int tick_after(int edge_index);
+      int origin = core_release_edge + TICK_RELEASE;
+      if (edge_index < origin)
+        return origin;
+      return origin + ((edge_index - origin) / TICK + 1) * TICK;
+    endfunction
+
     function void model_flit(int port, flit_t flit, int edge_index);
       int table_id;
       int sample;
@@ -254,6 +280,7 @@
       live.delete();
       reserved.delete();
       lost_keys.delete();
+      age_expire.delete();
       for (int p = 0; p < 4; p++) begin
         planned[p] = 0;
         model_rx_err[p] = 0;
@@ -279,6 +306,9 @@
       int key = key_of(table_id, sample);
       int elapsed;
       embedding e;
+      // the merger's owner resets to the lower slice, and a change of owner costs a cycle
+      bit switched = (last_slice[q] >= 0) ? last_slice[q] != (sample & 3) : (sample & 3) >= 2;
+      int expected;
 
       egress_flits[q]++;
       last_slice[q] = sample & 3;
@@ -303,7 +333,14 @@
         if (index != 0 || !last || data != '0)
           fail($sformatf("tx%0d error flit tag %h data %h is not index 0, last, zero data", q, tag, data));
         elapsed = cycle - e.last_edge;
-        if (age_earliest.exists(key)) begin
+        if (age_expire.exists(key)) begin
+          expected = age_expire[key] + AGE_FLIT_EDGES + int'(switched);
+          if (e.first_valid_cycle != expected)
+            fail($sformatf("tx%0d error flit of table %0d sample %0d on the pins at cycle %0d, expected %0d (%0d cycles after the decision)",
+                           q, table_id, sample, e.first_valid_cycle, expected,
+                           e.first_valid_cycle - e.last_edge - DECISION_EDGES));
+          age_expire.delete(key);
+        end else if (age_earliest.exists(key)) begin
           if (cycle < age_earliest[key] || cycle > age_latest[key])
             fail($sformatf("tx%0d error flit of table %0d sample %0d at cycle %0d, outside %0d to %0d", q, table_id,
                            sample, cycle, age_earliest[key], age_latest[key]));
@@ -876,6 +913,23 @@
       end
       if (!sender_live[p])
         return;
+      if (timed_edges[p].size() != 0) begin
+        if (timed_edges[p][0] <= cycle)
+          fail($sformatf("rx%0d missed the edge of a timed flit (%0d)", p, timed_edges[p][0]));
+        if (timed_edges[p][0] > cycle + 1)
+          return;
+        if (credits[p] == 0)
+          fail($sformatf("rx%0d has no credit for a timed flit", p));
+        void'(timed_edges[p].pop_front());
+        flit = timed_flits[p].pop_front();
+        drive_valid[p] = 1'b1;
+        drive_header[p] = flit.header;
+        drive_data[p] = flit.data;
+        credits[p]--;
+        sent_flits[p]++;
+        model_flit(p, flit, cycle + 1);
+        return;
+      end
       if (port_queue[p].size() == 0) begin
         starved_cycles[p]++;
         return;
@@ -999,6 +1053,8 @@
         initial_run[p] = 0;
         port_queue[p].delete();
         slice_pool[p].delete();
+        timed_flits[p].delete();
+        timed_edges[p].delete();
         drive_valid[p] = 1'b0;
       end
       for (int q = 0; q < 2; q++)
@@ -1078,6 +1134,9 @@
       for (int slice = 0; slice < 4; slice++)
         if (slice_pool[slice].size() != 0)
           return 1'b0;
+      for (int p = 0; p < 4; p++)
+        if (timed_edges[p].size() != 0)
+          return 1'b0;
       return live.size() == 0 && queued_total() == 0;
     endfunction
 
--- a/tb/epc_ref_pkg.sv
+++ b/tb/epc_ref_pkg.sv
@@ -19,7 +19,7 @@
   localparam int ADDR_AGED = 16'h0130;
   localparam int ADDR_OCCUPANCY = 16'h0140;
   localparam int ADDR_DESC = 16'h1000;
-  localparam logic [63:0] ID_VALUE = 64'h0000_0000_4550_4301;
+  localparam logic [63:0] ID_VALUE = 64'h0000_0000_4550_4302;
 
   // FP32 and BF16
 
--- a/tb/epc_tb.sv
+++ b/tb/epc_tb.sv
@@ -1939,6 +1939,151 @@
     check_counters();
   endtask
 
+  // age limit: a lost contribution whose context goes at the tick of a chosen phase
+
+  // One contribution of a two-flit embedding, sampled at the given edge. Its context is
+  // abandoned at the tick that finds its age at the limit, and the error flit must reach
+  // the pins at the edge that follows from the tick's phase, to the cycle.
+  task automatic lost_at(int table_id, int slice, int port, int sample_edge, int limit, output int key);
+    int sample = b.free_sample(table_id, slice);
+    key = b.key_of(table_id, sample);
+    if (sample_edge <= cycle + 1)
+      b.fail($sformatf("edge %0d is too close to schedule a flit", sample_edge));
+    b.make_contributions(b.loaded[table_id], VALUES_NORMAL);
+    b.reserve(table_id, sample, 1'b1);
+    b.timed_flits[port].push_back(b.flit_of(table_id, sample, b.made[0]));
+    b.timed_edges[port].push_back(sample_edge);
+    b.age_expire[key] = b.tick_after(sample_edge + DECISION_EDGES) + limit * TICK;
+  endtask
+
+  // A decision one edge before a tick is counted by that tick, so its context goes
+  // TICK x limit + 1 cycles later. A decision in the tick's own cycle clears the age
+  // instead, and its context goes TICK x (limit + 1) cycles later. Each slice and each
+  // port gets both ends.
+  task automatic window_ends(int table_id, int tick, int limit);
+    int key;
+    for (int slice = 0; slice < 4; slice++)
+      lost_at(table_id, slice, slice, tick - 1 - DECISION_EDGES, limit, key);
+    for (int slice = 0; slice < 4; slice++)
+      lost_at(table_id, slice, (slice + 1) % 4, tick - DECISION_EDGES, limit, key);
+  endtask
+
+  // run 4, second part: both ends of the abandonment window at the smallest limit and a
+  // larger one
+  task automatic test_age_window();
+    table_config pair = b.new_table(1'b0, 1, '{0, 0}, '{1});
+    int limits[$] = '{1, 5};
+    int tick;
+
+    if (!block_up)
+      start_block();
+    load_table(140, pair);
+    foreach (limits[i]) begin
+      write_ctrl(limits[i]);
+      tick = b.tick_after(cycle + 2 * DECISION_EDGES);
+      window_ends(140, tick, limits[i]);
+      drain((limits[i] + 2) * TICK);
+      b.note($sformatf("limit %0d: decisions at edges %0d and %0d, against the tick at %0d", limits[i],
+                       tick - 1, tick, tick));
+    end
+    write_ctrl(0);
+    check_counters();
+  endtask
+
+  // run 8, second part: the tick's phase after a core reset
+
+  // The reset falls while the tick counters stand near 900, with both upper bits set, so
+  // every counter bit must clear for the first tick to come a whole period after the
+  // release. Both ends of the window are then met at that first tick on every slice.
+  task automatic test_tick_phase();
+    table_config pair = b.new_table(1'b0, 1, '{0, 0}, '{1});
+    int tick;
+
+    if (!block_up)
+      start_block();
+    while (((cycle - b.core_release_edge) % TICK) != 880)
+      @(negedge clk_core);
+    core_phase();
+    core_reset_pulse(CORE_RESET_MIN);
+    wait_core_up();
+    load_table(141, pair);
+    write_ctrl(1);
+    tick = b.core_release_edge + TICK_RELEASE;
+    if (b.tick_after(cycle + 2 * DECISION_EDGES) != tick)
+      b.fail("the first tick after the reset has passed before the flits could be sent");
+    window_ends(141, tick, 1);
+    drain(3 * TICK);
+    write_ctrl(0);
+    check_counters();
+  endtask
+
+  // run 5, second part: CTRL written while contexts age
+
+  // A raised limit holds contexts that the old one would have abandoned, a lowered one
+  // takes contexts already past it at the next tick, and 0 holds every context until a
+  // limit is written again, when those past it go at the next tick. Each write lands well
+  // inside a tick period.
+  task automatic ctrl_between_ticks(int limit);
+    int next_tick = b.tick_after(cycle);
+    write_ctrl(limit);
+    if (cycle >= next_tick)
+      b.fail($sformatf("the CTRL write of %0d met the tick at cycle %0d", limit, next_tick));
+  endtask
+
+  task automatic ctrl_case(int table_id, int first_limit, int ticks_before, int second_limit, int third_limit,
+                           int expire_ticks);
+    int tick;
+    int key;
+
+    write_ctrl(first_limit);
+    tick = b.tick_after(cycle + 2 * DECISION_EDGES);
+    for (int slice = 0; slice < 4; slice++) begin
+      lost_at(table_id, slice, slice, tick - 1 - DECISION_EDGES, first_limit, key);
+      b.age_expire[key] = tick + expire_ticks * TICK;
+    end
+    while (cycle < tick + ticks_before * TICK + 100)
+      @(negedge clk_core);
+    ctrl_between_ticks(second_limit);
+    if (third_limit >= 0) begin
+      while (cycle < tick + (ticks_before + 2) * TICK + 100)
+        @(negedge clk_core);
+      ctrl_between_ticks(third_limit);
+    end
+    drain((expire_ticks + 2) * TICK);
+  endtask
+
+  task automatic test_age_ctrl();
+    table_config pair = b.new_table(1'b0, 1, '{0, 0}, '{1});
+
+    if (!block_up)
+      start_block();
+    load_table(142, pair);
+    // raised from 1 to 3 after the first tick: the age reaches 3 at the fourth
+    ctrl_case(142, 1, 0, 3, -1, 3);
+    // lowered from 6 to 2 with every age at 3: gone at the next tick
+    ctrl_case(142, 6, 2, 2, -1, 3);
+    // limit 2, off before the second tick and 2 again two ticks later
+    ctrl_case(142, 2, 0, 0, 2, 3);
+    write_ctrl(0);
+    check_counters();
+  endtask
+
+  // ring register ID: the layout's revision in bits 7:0, read-only
+
+  task automatic test_id();
+    logic [63:0] value;
+
+    if (!block_up)
+      start_block();
+    ring_read(ADDR_ID, value);
+    if (value[7:0] !== ID_VALUE[7:0])
+      b.fail($sformatf("ID reads revision %h, expected %h", value[7:0], ID_VALUE[7:0]));
+    else if (value !== ID_VALUE)
+      b.fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
+    ring_expect(1'b1, ADDR_ID, ~ID_VALUE, STATUS_BAD_ADDRESS, '0, 1'b0);
+    ring_expect(1'b0, ADDR_ID, '0, STATUS_OK, ID_VALUE, 1'b1);
+  endtask
+
   // test selection
 
   // A run may chain tests with "+" (test=errors+rx_count). They run in order on one block,
@@ -1961,7 +2106,7 @@
     string tests[$];
     tests = '{"workload", "latency", "sum_lockstep", "random_targets", "egress_stall", "errors", "ring",
               "core_reset", "ring_reset", "both_resets", "contract_edge", "fp_special", "rx_count",
-              "lookup_queue", "fp_align", "smoke"};
+              "lookup_queue", "fp_align", "smoke", "age_window", "tick_phase", "age_ctrl", "id"};
     if ($value$plusargs("seed=%d", seed))
       void'($urandom(seed));
     if (!$value$plusargs("test=%s", b.test_name))
@@ -2008,6 +2153,7 @@
     turn = order_of("workload");
     if (turn >= 0) begin
       wait (tests_finished == turn);
+      b.part = "workload";
       test_workload();
       tests_finished++;
     end
@@ -2019,6 +2165,7 @@
     turn = order_of("latency");
     if (turn >= 0) begin
       wait (tests_finished == turn);
+      b.part = "latency";
       test_latency();
       tests_finished++;
     end
@@ -2030,6 +2177,7 @@
     turn = order_of("sum_lockstep");
     if (turn >= 0) begin
       wait (tests_finished == turn);
+      b.part = "sum_lockstep";
       test_sum_lockstep();
       tests_finished++;
     end
@@ -2041,6 +2189,7 @@
     turn = order_of("random_targets");
     if (turn >= 0) begin
       wait (tests_finished == turn);
+      b.part = "random_targets";
       test_random_targets();
       tests_finished++;
     end
@@ -2052,6 +2201,7 @@
     turn = order_of("egress_stall");
     if (turn >= 0) begin
       wait (tests_finished == turn);
+      b.part = "egress_stall";
       test_egress_stall();
       tests_finished++;
     end
@@ -2063,6 +2213,7 @@
     turn = order_of("errors");
     if (turn >= 0) begin
       wait (tests_finished == turn);
+      b.part = "errors";
       test_errors();
       tests_finished++;
     end
@@ -2074,6 +2225,7 @@
     turn = order_of("ring");
     if (turn >= 0) begin
       wait (tests_finished == turn);
+      b.part = "ring";
       test_ring();
       tests_finished++;
     end
@@ -2085,6 +2237,7 @@
     turn = order_of("core_reset");
     if (turn >= 0) begin
       wait (tests_finished == turn);
+      b.part = "core_reset";
       test_core_reset();
       tests_finished++;
     end
@@ -2096,6 +2249,7 @@
     turn = order_of("ring_reset");
     if (turn >= 0) begin
       wait (tests_finished == turn);
+      b.part = "ring_reset";
       test_ring_reset();
       tests_finished++;
     end
@@ -2107,6 +2261,7 @@
     turn = order_of("both_resets");
     if (turn >= 0) begin
       wait (tests_finished == turn);
+      b.part = "both_resets";
       test_both_resets();
       tests_finished++;
     end
@@ -2118,6 +2273,7 @@
     turn = order_of("contract_edge");
     if (turn >= 0) begin
       wait (tests_finished == turn);
+      b.part = "contract_edge";
       test_contract_edge();
       tests_finished++;
     end
@@ -2129,6 +2285,7 @@
     turn = order_of("fp_special");
     if (turn >= 0) begin
       wait (tests_finished == turn);
+      b.part = "fp_special";
       test_fp_special();
       tests_finished++;
     end
@@ -2140,6 +2297,7 @@
     turn = order_of("lookup_queue");
     if (turn >= 0) begin
       wait (tests_finished == turn);
+      b.part = "lookup_queue";
       test_lookup_queue();
       tests_finished++;
     end
@@ -2151,6 +2309,7 @@
     turn = order_of("rx_count");
     if (turn >= 0) begin
       wait (tests_finished == turn);
+      b.part = "rx_count";
       test_rx_count();
       tests_finished++;
     end
@@ -2162,6 +2321,7 @@
     turn = order_of("fp_align");
     if (turn >= 0) begin
       wait (tests_finished == turn);
+      b.part = "fp_align";
       test_fp_align();
       tests_finished++;
     end
@@ -2173,9 +2333,58 @@
     turn = order_of("smoke");
     if (turn >= 0) begin
       wait (tests_finished == turn);
+      b.part = "smoke";
       test_smoke();
       tests_finished++;
     end
   end
+
+  initial begin
+    int turn;
+    #0;
+    turn = order_of("age_window");
+    if (turn >= 0) begin
+      wait (tests_finished == turn);
+      b.part = "age_window";
+      test_age_window();
+      tests_finished++;
+    end
+  end
+
+  initial begin
+    int turn;
+    #0;
+    turn = order_of("tick_phase");
+    if (turn >= 0) begin
+      wait (tests_finished == turn);
+      b.part = "tick_phase";
+      test_tick_phase();
+      tests_finished++;
+    end
+  end
+
+  initial begin
+    int turn;
+    #0;
+    turn = order_of("age_ctrl");
+    if (turn >= 0) begin
+      wait (tests_finished == turn);
+      b.part = "age_ctrl";
+      test_age_ctrl();
+      tests_finished++;
+    end
+  end
+
+  initial begin
+    int turn;
+    #0;
+    turn = order_of("id");
+    if (turn >= 0) begin
+      wait (tests_finished == turn);
+      b.part = "id";
+      test_id();
+      tests_finished++;
+    end
+  end
 
 endmodule
--- a/tb/unit/epc_ring_unit_tb.sv
+++ b/tb/unit/epc_ring_unit_tb.sv
@@ -2,7 +2,7 @@
 
 module epc_ring_unit_tb;
 
-  localparam logic [63:0] ID_VALUE = 64'h0000_0000_4550_4301;
+  localparam logic [63:0] ID_VALUE = 64'h0000_0000_4550_4302;
   localparam int OK = 0;
   localparam int CORE_RESET = 1;
   localparam int BAD_ADDRESS = 2;
--- a/tb/unit/epc_slice_tb.sv
+++ b/tb/unit/epc_slice_tb.sv
@@ -5,6 +5,9 @@
   import epc_pkg::*;
   import epc_fp_reference::*;
 
+  // cycles between the matcher's age ticks
+  localparam int TICK = 1024;
+
   logic    clk = 1'b0;
   logic    rst_core_n = 1'b0;
   realtime half_period = 0.5;
@@ -405,8 +408,8 @@
         fail($sformatf("error flit of %06h not last or not zero", key));
       end
       // the upper bound holds only while the egress takes every flit
-      if (cycle - current.last_sample <= 256 * cfg_age_limit
-          || (ready_low_percent == 0 && cycle - current.last_sample > 256 * (cfg_age_limit + 1) + 32)) begin
+      if (cycle - current.last_sample <= TICK * cfg_age_limit
+          || (ready_low_percent == 0 && cycle - current.last_sample > TICK * (cfg_age_limit + 1) + 32)) begin
         fail($sformatf("embedding %06h abandoned %0d cycles after its last contribution, limit %0d",
                        key, cycle - current.last_sample, cfg_age_limit));
       end
@@ -658,12 +661,12 @@
     start(slow);
     for (int i = 0; i < 6; i++) begin
       send_queue.push_back(new_flit(slow, i % 2, random_granule()));
-      repeat (200) @(posedge clk);
+      repeat (TICK - TICK / 4) @(posedge clk);
     end
 
     while (embedding.state != ABANDONED) begin
       @(posedge clk);
-      if (cycle > 20000) begin
+      if (cycle > 80 * TICK) begin
         fail("partial embedding never abandoned");
         break;
       end
@@ -675,7 +678,7 @@
     start(slow);
     for (int i = 0; i < 5; i++) begin
       send_queue.push_back(new_flit(slow, i, random_granule()));
-      repeat (250) @(posedge clk);
+      repeat (TICK - 6) @(posedge clk);
     end
     @(negedge clk) cfg_age_limit = 8'd2;
 
@@ -684,7 +687,7 @@
     late.may_age = 1'b1;
     start(late);
     send_queue.push_back(new_flit(late, 1, random_granule()));
-    while (late.state != ABANDONED && cycle < 40000) begin
+    while (late.state != ABANDONED && cycle < 160 * TICK) begin
       @(posedge clk);
     end
     if (late.state != ABANDONED) begin
