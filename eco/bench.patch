--- a/tb/age_tb.sv
+++ b/tb/age_tb.sv
@@ -138,8 +138,10 @@
 
   // Bench state
   age_model model;
+  string test_list = "workload";
   string test_name = "workload";
   longint cycle = 0;
+  longint test_start = 0;
   longint cycle_limit = 30000;
   int error_count = 0;
   string first_error = "";
@@ -503,7 +505,7 @@
   // Sample handshakes, then drive the link models
   always @(posedge clk) begin
     cycle++;
-    if (cycle > cycle_limit) begin
+    if (cycle - test_start > cycle_limit) begin
       fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
       model.report_outstanding();
       finish_bench();
@@ -900,17 +902,8 @@
     while (rx_queue[c].size() != 0 || rx_valid[c]) @(posedge clk);
   endtask
 
-  `include "age_tb_tests.svh"
-
-  initial begin
-    int seed;
-    model = new();
-    seed = 1;
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    void'($value$plusargs("period_ns=%f", period_ns));
-    trace = $test$plusargs("trace");
-    random_source = new(seed);
+  // Link-model settings that a test may change
+  function void set_defaults();
     for (int c = 0; c < 4; c++) begin
       loop_to[c] = -1;
       rx_gap_percent[c] = 0;
@@ -919,14 +912,72 @@
       tx_hold[c] = 0;
       return_on[c] = 0;
       return_cross_percent[c] = 25;
-      engine_next_step[c] = 8'(random32());
-      engine_pointer[c] = 0;
     end
     for (int p = 0; p < 2; p++) begin
       aw_stall_percent[p] = 0;
       w_stall_percent[p] = 0;
       landing_hold[p] = 0;
     end
+    cq_stall_percent = 0;
+    cq_hold = 0;
+    b_latency_min = 4;
+    b_latency_max = 20;
+    b_error_epochs.delete();
+    return_latency_min = 8;
+    return_latency_max = 30;
+    engine_active = 5;
+    engine_slot_low = 0;
+    engine_slot_high = STEP_SLOTS - 1;
+    engine_chunks_min = 8;
+    engine_chunks_max = 16;
+    engine_credit = 12;
+    engine_forward_percent = 100;
+    engine_length_weight = '{35, 10, 10, 45};
+    open_settle = 32;
+    records_closed = 0;
+    records_error = 0;
+  endfunction
+
+  `include "age_tb_tests.svh"
+
+  // Run each test of the comma-separated list, with a reset between two
+  // Sign-off takes at most twelve runs, so a run may hold several tests.
+  task automatic run_tests();
+    string names[$];
+    int from;
+    from = 0;
+    for (int i = 0; i <= test_list.len(); i++) begin
+      if (i < test_list.len() && test_list[i] != ",") continue;
+      names.push_back(test_list.substr(from, i - 1));
+      from = i + 1;
+    end
+    foreach (names[i]) begin
+      test_name = names[i];
+      if (i > 0) begin
+        $display("next test %s at cycle %0d", test_name, cycle);
+        set_defaults();
+        apply_reset(8);
+        cycles(4);
+      end
+      test_start = cycle;
+      run_test();
+    end
+  endtask
+
+  initial begin
+    int seed;
+    model = new();
+    seed = 1;
+    void'($value$plusargs("test=%s", test_list));
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("period_ns=%f", period_ns));
+    trace = $test$plusargs("trace");
+    random_source = new(seed);
+    for (int c = 0; c < 4; c++) begin
+      engine_next_step[c] = 8'(random32());
+      engine_pointer[c] = 0;
+    end
+    set_defaults();
     rx_valid = '0;
     ctl_valid = '0;
     tx_ready = '0;
@@ -938,11 +989,11 @@
     aw_stall_prev = '0;
     w_stall_prev = '0;
     cq_stall_prev = 0;
-    $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);
+    $display("test %s, seed %0d, period %0.3f ns", test_list, seed, period_ns);
 
     apply_reset(8);
     cycles(4);
-    run_test();
+    run_tests();
     finish_bench();
   end
 
--- a/tb/age_tb_probe.sv
+++ b/tb/age_tb_probe.sv
@@ -0,0 +1,144 @@
+// Credit token probes
+
+// These probes reach inside the channel by hierarchical reference, so they are bound in by the
+// probe run alone and stay out of the bench that sign-off reads, which sees only the ports.
+package age_probe_pkg;
+
+  // Cases seen over every channel
+  int partial_with_credit;
+  int two_entry_sent;
+  int two_entry_taken;
+  int own_with_two_entries;
+  int first_entry_at_open;
+  int second_entry_at_open;
+  int second_entry_at_check;
+
+endpackage
+
+// Sender: a credit taken from the lane in the cycle that 31 credits of its entry leave
+module age_probe_sender (
+  input logic        clk,
+  input logic        rst_n,
+  input logic        token_valid,
+  input logic        token_ready,
+  input logic [39:0] token,
+  input logic        head_valid,
+  input logic        head_pop,
+  input logic [63:0] head_data
+);
+  import age_probe_pkg::*;
+
+  logic       sent;
+  logic       head_credit;
+  logic       first_entry_full;
+  logic       second_entry_full;
+
+  assign sent = rst_n && token_valid && token_ready;
+  assign head_credit = head_valid && head_pop && head_data[63:60] == 4'd1
+                       && head_data[57:56] == token[37:36];
+  assign first_entry_full = token[4:0] == 5'd31 && token[14:9] == head_data[53:48]
+                       && token[8:5] == head_data[43:40];
+  assign second_entry_full = token[30] && token[19:15] == 5'd31 && token[29:24] == head_data[53:48]
+                        && token[23:20] == head_data[43:40];
+
+  always @(posedge clk) begin
+    if (sent && token[30]) two_entry_sent++;
+    if (sent && head_credit && (first_entry_full || second_entry_full)) begin
+      partial_with_credit++;
+      $display("PROBE %m: 31 credits of ch%0d slot %0d leave as a credit for it is taken", token[37:36],
+               head_data[53:48]);
+    end
+  end
+
+endmodule
+
+// Receiver: two-entry tokens against the own lane, an open and the head-of-line check
+module age_probe_receiver (
+  input logic        clk,
+  input logic        rst_n,
+  input logic        take_valid,
+  input logic [39:0] take_token,
+  input logic        own_valid,
+  input logic        open_commit,
+  input logic [5:0]  open_slot,
+  input logic        beat_valid,
+  input logic        beat_first,
+  input logic        beat_forward,
+  input logic [5:0]  beat_slot
+);
+  import age_probe_pkg::*;
+
+  logic two_entries;
+
+  assign two_entries = rst_n && take_valid && take_token[32:31] == 2'd1 && take_token[30];
+
+  always @(posedge clk) begin
+    if (two_entries) two_entry_taken++;
+    if (two_entries && own_valid) own_with_two_entries++;
+    if (two_entries && open_commit && take_token[14:9] == open_slot) first_entry_at_open++;
+    if (two_entries && open_commit && take_token[29:24] == open_slot) second_entry_at_open++;
+    if (two_entries && beat_valid && beat_first && beat_forward && take_token[29:24] == beat_slot)
+      second_entry_at_check++;
+  end
+
+endmodule
+
+// Report the cases that the runs of this simulation must reach
+module age_probe_report;
+  import age_probe_pkg::*;
+
+  string tests;
+
+  function automatic bit listed(string name);
+    for (int i = 0; i + name.len() <= tests.len(); i++)
+      if (tests.substr(i, i + name.len() - 1) == name) return 1;
+    return 0;
+  endfunction
+
+  function automatic void expect_case(string name, int count);
+    $display("PROBE %s %0d", name, count);
+    if (count == 0) $error("PROBE FAIL: %s never occurred", name);
+  endfunction
+
+  final begin
+    tests = "";
+    void'($value$plusargs("test=%s", tests));
+    if (listed("merge")) expect_case("partial_send_with_credit", partial_with_credit);
+    if (listed("two_entry")) begin
+      expect_case("two_entry_tokens_sent", two_entry_sent);
+      expect_case("two_entry_tokens_taken", two_entry_taken);
+      expect_case("own_credit_with_two_entries", own_with_two_entries);
+      expect_case("first_entry_at_open", first_entry_at_open);
+      expect_case("second_entry_at_open", second_entry_at_open);
+      expect_case("second_entry_at_check", second_entry_at_check);
+    end
+  end
+
+endmodule
+
+bind age_control age_probe_sender u_probe_sender (
+  .clk         (clk),
+  .rst_n       (rst_n),
+  .token_valid (credit_token_valid),
+  .token_ready (credit_token_ready),
+  .token       (credit_token),
+  .head_valid  (u_lane.out_valid),
+  .head_pop    (u_lane.out_pop),
+  .head_data   (u_lane.out_data)
+);
+
+bind age_channel age_probe_receiver u_probe_receiver (
+  .clk          (clk),
+  .rst_n        (reset_n),
+  .take_valid   (take_valid),
+  .take_token   (take_token),
+  .own_valid    (own_valid),
+  .open_commit  (open_commit),
+  .open_slot    (open_slot),
+  .beat_valid   (beat_valid),
+  .beat_first   (beat_first),
+  .beat_forward (beat_forward),
+  .beat_slot    (beat_slot)
+);
+
+bind age_tb age_probe_report u_probe_report ();
--- a/tb/age_tb_tests.svh
+++ b/tb/age_tb_tests.svh
@@ -976,7 +976,7 @@
   // Two-beat chunks at full rate with every credit on another port's lane
   task automatic test_crossing();
     int lowest;
-    cycle_limit = 9000;
+    cycle_limit = 14000;
     setup_contexts();
     engine_length_weight = '{100, 0, 0, 0};
     engine_credit = 12;
@@ -985,12 +985,380 @@
     for (int c = 0; c < 4; c++) return_cross_percent[c] = 100;
     start_engine(5);
     cycles(400);
-    // Ring tokens bound the rate here, so the check is that no channel starves
-    measure(2048, "crossing_rate_permille", lowest);
-    if (lowest < 100) fail($sformatf("a channel starved with crossing credits: %0d per mille", lowest));
+    // Full rate is a goal of sign-off, judged on the figure; the run fails below 900, which tokens of
+    // one slot never reach, and on a starved channel
+    measure(8192, "crossing_rate_permille", lowest);
+    if (lowest < 900) fail($sformatf("rate with crossing credits %0d per mille, below 900", lowest));
     drain(3000);
   endtask
 
+  // Credit ledger of the runs below: granted at the open, returned on a control lane, applied as
+  // chunks forwarded
+  int ledger_granted;
+  int ledger_returned;
+  int ledger_applied;
+  int ledger_slots;
+
+  function void ledger_reset();
+    ledger_granted = 0;
+    ledger_returned = 0;
+    ledger_applied = 0;
+    ledger_slots = 0;
+  endfunction
+
+  // Close the books of a slot whose every chunk is forwarded
+  function void ledger_close(int c, int slot);
+    int epoch;
+    int granted;
+    epoch = model.slots[c][slot].epoch;
+    granted = model.epochs[epoch].initial_credit;
+    ledger_granted += granted;
+    ledger_returned += returned[epoch];
+    ledger_applied += forwarded[epoch];
+    ledger_slots++;
+    if (granted + returned[epoch] != forwarded[epoch])
+      fail($sformatf("ch%0d slot %0d: %0d credits granted and %0d returned, %0d applied", c, slot,
+                     granted, returned[epoch], forwarded[epoch]));
+  endfunction
+
+  function void ledger_report();
+    $display("  credits over %0d slots: %0d granted, %0d returned, %0d applied", ledger_slots,
+             ledger_granted, ledger_returned, ledger_applied);
+    if (ledger_granted + ledger_returned != ledger_applied)
+      fail($sformatf("%0d credits granted and %0d returned, %0d applied", ledger_granted,
+                     ledger_returned, ledger_applied));
+  endfunction
+
+  function void check_chunks(int c, int slot, int count, string what);
+    if (forwarded_chunks(c, slot) != count)
+      fail($sformatf("ch%0d slot %0d forwarded %0d chunks %s, expected %0d", c, slot,
+                     forwarded_chunks(c, slot), what, count));
+  endfunction
+
+  // Wait until tx of one channel has been quiet for some cycles
+  task automatic wait_tx_settled(int c, int quiet, int timeout);
+    int previous;
+    int still;
+    int waited;
+    previous = sent_beats[c];
+    still = 0;
+    waited = 0;
+    while (still < quiet && waited < timeout) begin
+      @(posedge clk);
+      waited++;
+      still = sent_beats[c] == previous ? still + 1 : 0;
+      previous = sent_beats[c];
+    end
+  endtask
+
+  task automatic wait_lane_sent(int lane);
+    while (ctl_queue[lane].size() != 0 || ctl_valid[lane]) @(posedge clk);
+  endtask
+
+  // Credit for a slot that is never opened, so that the entries behind it wait one token
+  task automatic filler(int lane, int c);
+    return_credit(lane, c, STEP_SLOTS - 1, 8'd0, 1);
+  endtask
+
+  // Open two slots of channel c, then queue the first slot's credited chunks, the second's, and
+  // one more of each, so that the head waits on the first slot once its credit is spent
+  task automatic park_two(int c, int first, int first_initial, int first_credit, int second,
+                          int second_initial, int second_credit, logic [7:0] step);
+    ctl_queue[c].push_back(open_packet(first, engine_contexts[c][0], step, first_credit + 1, 1'b1,
+                                       first_initial, first, 1'b0));
+    ctl_queue[c].push_back(open_packet(second, engine_contexts[c][1], step, second_credit + 1, 1'b1,
+                                       second_initial, second, 1'b0));
+    wait_control(100);
+    cycles(open_settle);
+    for (int k = 0; k < first_credit; k++) push_chunk(c, first, k, 0, 1'b1, -1, 0);
+    for (int k = 0; k < second_credit; k++) push_chunk(c, second, k, 0, 1'b1, -1, 0);
+    push_chunk(c, first, first_credit, 0, 1'b1, -1, 0);
+    push_chunk(c, second, second_credit, 0, 1'b1, -1, 0);
+  endtask
+
+  // Each slot must forward exactly its credit; then one own-lane credit each releases the last chunks
+  task automatic finish_two(int c, int first, int first_credit, int second, int second_credit,
+                            logic [7:0] step, string what);
+    wait_control(300);
+    wait_tx_settled(c, 80, 1500);
+    check_chunks(c, first, first_credit, what);
+    check_chunks(c, second, second_credit, what);
+    return_credit(c, c, first, step, 1);
+    wait_control(100);
+    wait_tx_settled(c, 20, 300);
+    check_chunks(c, first, first_credit + 1, {what, " and one more"});
+    check_chunks(c, second, second_credit, {what, " and one more for the other slot"});
+    return_credit(c, c, second, step, 1);
+    wait_closed(c, first, 500);
+    wait_closed(c, second, 500);
+    ledger_close(c, first);
+    ledger_close(c, second);
+  endtask
+
+  // Credits of 20 and 20 merged for a slot of ch1 on lane 0, and a credit of 5 for the same slot
+  // swept across the cycle in which the first 31 of the merged entry leave on a token. Credits for
+  // ch2 and ch3 go first and hold the entry for two injections, so that the sweep starts before
+  // it leaves. The same follows on lanes 1 to 3, each for the next channel on the ring, so that
+  // every channel's merge table carries a merged count above 31; eight offsets a lane reach every
+  // cycle of the five-cycle injection spacing. The sweep puts the merged entry in the same place of
+  // the table each time, so each lane ends with five runs at an offset of 4: the sweep's order, one
+  // to three more fillers ahead of the credits, and the merged credits first, one entry apiece.
+  task automatic test_merge();
+    int offsets;
+    int lane_offsets;
+    cycle_limit = 36000;
+    offsets = 24;
+    lane_offsets = 8;
+    void'($value$plusargs("merge_offsets=%d", offsets));
+    void'($value$plusargs("merge_lane_offsets=%d", lane_offsets));
+    ledger_reset();
+    setup_contexts();
+    for (int lane = 0; lane < 4; lane++) begin
+      int c;
+      int count;
+      c = (lane + 1) % 4;
+      count = lane == 0 ? offsets : lane_offsets;
+      $display("ch%0d credits of 12 for one slot and 20 + 20 for another on lane %0d, then 5 more %0d to %0d cycles later",
+               c, lane, 4, count + 3);
+      for (int k = 0; k < count + 5; k++) begin
+        logic [7:0] step;
+        int slot;
+        int pair;
+        int pattern;
+        int offset;
+        pattern = k < count ? 0 : k - count;
+        offset = k < count ? k + 4 : 4;
+        step = 8'(random32());
+        slot = k % 16;
+        pair = 16 + k % 15;
+        park_two(c, slot, 0, 45, pair, 0, 12, step);
+        if (pattern == 4) begin
+          return_credit(lane, c, slot, step, 20);
+          return_credit(lane, c, slot, step, 20);
+          filler(lane, (lane + 2) % 4);
+          filler(lane, (lane + 3) % 4);
+          return_credit(lane, c, pair, step, 12);
+        end else begin
+          for (int i = 0; i < pattern; i++)
+            return_credit(lane, (lane + 2 + i % 2) % 4, STEP_SLOTS - 2 - i, 8'd0, 1);
+          filler(lane, (lane + 2) % 4);
+          filler(lane, (lane + 3) % 4);
+          return_credit(lane, c, pair, step, 12);
+          return_credit(lane, c, slot, step, 20);
+          return_credit(lane, c, slot, step, 20);
+        end
+        cycles(offset);
+        return_credit(lane, c, slot, step, 5);
+        finish_two(c, slot, 45, pair, 12, step,
+                   $sformatf("on lane %0d, order %0d, with the late credit %0d cycles behind", lane, pattern,
+                             offset));
+      end
+    end
+    ledger_report();
+  endtask
+
+  // A small credit for ch2 behind a large entry for ch1 on lane 0, against the same credit alone
+  task automatic small_behind_large(int offset, int slot, output int latency);
+    logic [7:0] step;
+    longint asked;
+    step = 8'(random32());
+    ctl_queue[2].push_back(open_packet(slot, engine_contexts[2][0], step, 1, 1'b1, 0, slot, 1'b0));
+    if (offset >= 0)
+      ctl_queue[1].push_back(open_packet(slot, engine_contexts[1][0], step, 64, 1'b1, 0, slot, 1'b0));
+    wait_control(100);
+    cycles(open_settle);
+    push_chunk(2, slot, 0, 0, 1'b1, -1, 0);
+    if (offset >= 0) for (int k = 0; k < 64; k++) push_chunk(1, slot, k, 0, 1'b1, -1, 0);
+    cycles(20);
+    if (offset >= 0) begin
+      return_credit(0, 1, slot, step, 250);
+      wait_lane_sent(0);
+      cycles(offset);
+    end
+    return_credit(0, 2, slot, step, 1);
+    wait_lane_sent(0);
+    asked = control_seen[0];
+    while (forward_seen[2] < asked && cycle < asked + 400) @(posedge clk);
+    if (forward_seen[2] < asked) fail($sformatf("ch2 slot %0d not released by its credit", slot));
+    latency = int'(forward_seen[2] - asked);
+    wait_closed(2, slot, 500);
+    ledger_close(2, slot);
+    if (offset >= 0) wait_closed(1, slot, 1000);
+  endtask
+
+  // One large entry and one small for another channel on one lane
+  // A partly sent entry goes to the back of the order, so the small credit waits for the token
+  // that the large entry is on, or for one more where it arrives just behind the rest. The bound
+  // allows three injection spacings. Behind a large entry that kept its place it would wait for
+  // up to eight tokens, 40 cycles.
+  task automatic test_large_entry();
+    localparam int OFFSETS = 12;
+    localparam int SPACING = 5;
+    int alone;
+    int latency;
+    int worst;
+    int bound;
+    string waits;
+    cycle_limit = 12000;
+    ledger_reset();
+    setup_contexts();
+    small_behind_large(-1, 0, alone);
+    bound = alone + 3 * SPACING;
+    $display("credit of 1 for ch2 on lane 0: %0d cycles to tx2 alone", alone);
+    $display("the same 0 to %0d cycles after a credit of 250 for ch1", OFFSETS - 1);
+    worst = 0;
+    waits = "";
+    for (int k = 0; k < OFFSETS; k++) begin
+      small_behind_large(k, 1 + k, latency);
+      waits = {waits, $sformatf(" %0d", latency)};
+      if (latency > worst) worst = latency;
+    end
+    $display("  latencies:%s", waits);
+    $display("  small credit latency %0d cycles at most behind the large entry, bound %0d", worst, bound);
+    if (worst > bound)
+      fail($sformatf("small credit waited %0d cycles behind a large entry, bound %0d", worst, bound));
+    ledger_report();
+  endtask
+
+  // Ring entries for ch2 slots 20 and 21, offered lead cycles before slot 20 is opened
+  // The slot holds the old step before the open in the second variant, so an entry of the old
+  // step that arrives in the cycle of the open is dropped only if it is compared with the new step.
+  task automatic entry_at_open(bit old_step, bit first_in_token, int lead, output bit applied);
+    logic [7:0] step;
+    logic [7:0] previous;
+    longint asked;
+    int settled;
+    previous = 8'(random32());
+    step = previous + 8'(1 + random_range(0, 14));
+    if (old_step) open_slot(2, 20, engine_contexts[2][2], previous, 1, 1'b1, 0, 20, 1'b0);
+    ctl_queue[2].push_back(open_packet(21, engine_contexts[2][1], step, 4, 1'b1, 0, 21, 1'b0));
+    wait_control(100);
+
+    // Offer the entries, then the open
+    filler(0, 3);
+    if (!first_in_token) return_credit(0, 2, 21, step, 3);
+    return_credit(0, 2, 20, old_step ? previous : step, 2);
+    if (first_in_token) return_credit(0, 2, 21, step, 3);
+    cycles(lead);
+    asked = cycle;
+    ctl_queue[2].push_back(open_packet(20, engine_contexts[2][0], step, 4, 1'b1, 1, 20, 1'b0));
+    while (open_seen[2][20] < asked) @(posedge clk);
+    wait_control(100);
+    cycles(open_settle);
+
+    // Queue slot 20's chunks ahead of slot 21's, so that 21 is checked once 20 has its credit
+    for (int k = 0; k < 4; k++) push_chunk(2, 20, k, 0, 1'b1, -1, 0);
+    for (int k = 0; k < 4; k++) push_chunk(2, 21, k, 0, 1'b1, -1, 0);
+    wait_tx_settled(2, 60, 600);
+    settled = forwarded_chunks(2, 20);
+    applied = settled == 3;
+    if (settled != 1 && !(settled == 3 && !old_step))
+      fail($sformatf("ch2 slot 20 forwarded %0d chunks with an entry of the %s step %0d cycles before its open",
+                     settled, old_step ? "old" : "new", lead));
+    return_credit(2, 2, 20, step, settled == 1 ? 3 : 1);
+    wait_control(100);
+    wait_tx_settled(2, 30, 300);
+    check_chunks(2, 21, 3, "on a ring entry beside one for a slot being opened");
+    return_credit(2, 2, 21, step, 1);
+    wait_closed(2, 20, 500);
+    wait_closed(2, 21, 500);
+    ledger_close(2, 21);
+  endtask
+
+  function automatic logic [63:0] other_kind(logic [3:0] kind, logic [63:0] packet);
+    packet[63:60] = kind;
+    return packet;
+  endfunction
+
+  // Tokens with two entries
+  task automatic test_two_entry();
+    logic [7:0] step;
+    bit applied;
+    int seen[2];
+    cycle_limit = 40000;
+    ledger_reset();
+    setup_contexts();
+
+    // Leave a different count in the counter of every closed slot, so that a refill that reads
+    // another slot's counter shows as a wrong count
+    $display("every slot of ch1 to ch3 closed with credit left over");
+    for (int s = 0; s < STEP_SLOTS; s++)
+      for (int c = 1; c < 4; c++)
+        ctl_queue[c].push_back(open_packet(s, engine_contexts[c][0], 8'(s), 1, 1'b1, 255 - 4 * s, s, 1'b0));
+    wait_control(1000);
+    cycles(open_settle);
+    for (int s = 0; s < STEP_SLOTS; s++) for (int c = 1; c < 4; c++) push_chunk(c, s, 0, 0, 1'b1, -1, 0);
+    for (int c = 1; c < 4; c++) for (int s = 0; s < STEP_SLOTS; s++) wait_closed(c, s, 500);
+
+    $display("two entries for ch3 in one token, below and above 31");
+    step = 8'(random32());
+    park_two(3, 4, 0, 7, 5, 0, 9, step);
+    filler(1, 0);
+    return_credit(1, 3, 4, step, 7);
+    return_credit(1, 3, 5, step, 9);
+    finish_two(3, 4, 7, 5, 9, step, "on two entries of one token");
+    step = 8'(random32());
+    park_two(3, 6, 2, 42, 7, 1, 36, step);
+    filler(1, 0);
+    return_credit(1, 3, 6, step, 40);
+    return_credit(1, 3, 7, step, 35);
+    finish_two(3, 6, 42, 7, 36, step, "on two entries above 31");
+
+    // Packets of unknown kinds among the credits must be accepted and ignored
+    $display("entries whose step low bits differ, first and second in a token");
+    step = 8'(random32());
+    park_two(2, 8, 0, 6, 9, 0, 4, step);
+    filler(3, 1);
+    return_credit(3, 2, 8, step + 8'd1, 5);
+    ctl_queue[3].push_back(other_kind(4'd0, credit_packet(2, 9, step, 7)));
+    return_credit(3, 2, 9, step, 4);
+    filler(3, 1);
+    ctl_queue[3].push_back(other_kind(4'd15, credit_packet(2, 8, step, 9)));
+    return_credit(3, 2, 8, step, 6);
+    return_credit(3, 2, 9, step + 8'd5, 3);
+    finish_two(2, 8, 6, 9, 4, step, "among entries of other steps");
+
+    $display("own-lane credit and two ring entries for ch1, swept over 16 cycles");
+    for (int k = 0; k < 16; k++) begin
+      step = 8'(random32());
+      park_two(1, 10, 0, k % 2 == 0 ? 9 : 4, 11, 0, k % 2 == 0 ? 8 : 13, step);
+      filler(0, 2);
+      return_credit(0, 1, 10, step, 4);
+      return_credit(0, 1, 11, step, 8);
+      cycles(k);
+      return_credit(1, 1, k % 2 == 0 ? 10 : 11, step, 5);
+      finish_two(1, 10, k % 2 == 0 ? 9 : 4, 11, k % 2 == 0 ? 8 : 13, step,
+                 $sformatf("with the own-lane credit %0d cycles behind", k));
+    end
+
+    $display("second entry for the slot at the head of ch3, swept over 16 cycles");
+    for (int k = 0; k < 16; k++) begin
+      step = 8'(random32());
+      park_two(3, 12, 6, 11, 13, 0, 3, step);
+      cycles(k);
+      filler(1, 0);
+      return_credit(1, 3, 13, step, 3);
+      return_credit(1, 3, 12, step, 5);
+      finish_two(3, 12, 11, 13, 3, step, $sformatf("with the token %0d cycles behind the chunks", k));
+    end
+
+    // The entries reach the slot in the cycle of the open when they are offered about 8 to 14
+    // cycles before it, depending on how long the sender holds them
+    for (int order = 0; order < 2; order++) begin
+      $display("entries for ch2 slot 20 %0s entry, offered 2 to 17 cycles before its open, new step and old",
+               order == 0 ? "second" : "first");
+      seen = '{0, 0};
+      for (int k = 2; k <= 17; k++) begin
+        entry_at_open(1'b0, order == 1, k, applied);
+        seen[applied]++;
+      end
+      $display("  new step: entry applied at %0d offsets, dropped at %0d", seen[1], seen[0]);
+      if (seen[0] == 0 || seen[1] == 0) fail("the offsets do not reach across the open");
+      for (int k = 2; k <= 17; k++) entry_at_open(1'b1, order == 1, k, applied);
+    end
+    ledger_report();
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -1005,6 +1373,9 @@
       "ring": test_ring();
       "cq_hold": test_cq_hold();
       "crossing": test_crossing();
+      "merge": test_merge();
+      "large_entry": test_large_entry();
+      "two_entry": test_two_entry();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
