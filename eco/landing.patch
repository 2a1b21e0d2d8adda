--- a/rtl/age_context.sv
+++ b/rtl/age_context.sv
@@ -9,9 +9,10 @@
   input  logic [7:0]       write_index,
   input  logic [63:0]      write_data,
 
-  // Table reads, urgent for a beat past the head
+  // Table reads, urgent for a beat past the head, each from the copy of the channel's port
   input  logic [3:0]       read_request,
   input  logic [3:0]       read_urgent,
+  input  logic [3:0]       read_port,
   input  logic [3:0][7:0]  read_context,
   input  logic [3:0][7:0]  read_step,
   output logic [3:0]       read_grant,
@@ -30,7 +31,7 @@
   logic [7:0]       pending_index;
   logic [1:0]       issue_read;
   logic [1:0][7:0]  issue_address;
-  logic [1:0]       issue_second;
+  logic [1:0][1:0]  issue_channel;
   logic [1:0][7:0]  issue_step;
   logic [63:0]      issue_data;
 
@@ -38,14 +39,20 @@
   logic [3:0][4:0]  held_shift;
   logic [3:0][7:0]  held_step;
   logic [3:0]       returned;
+  logic [3:0]       returned_first;
+  logic [3:0]       returned_second;
 
-  logic [1:0]       turn;
-  logic [1:0]       first_wins;
+  logic [1:0][3:0]  copy_request;
+  logic [1:0][3:0]  copy_urgent;
+  logic [1:0][3:0]  copy_eligible;
+  logic [1:0][3:0]  copy_wins;
+  logic [1:0][1:0]  winner;
+  logic [1:0][1:0]  last_winner;
   logic [1:0]       copy_read;
   logic [1:0][7:0]  copy_address;
   logic [1:0][7:0]  copy_step;
   logic [1:0]       return_valid;
-  logic [1:0]       return_second;
+  logic [1:0][1:0]  return_channel;
   logic [1:0][7:0]  return_step;
   logic [1:0][63:0] copy_data;
   logic [1:0][41:0] copy_base;
@@ -79,18 +86,35 @@
     end
   end
 
-  // Arbitrate each copy between its two channels
-  // A write takes both copies for its cycle. Among reads, a beat past the head wins.
+  // Arbitrate each copy among the channels of its port
+  // Copy k serves the channels that land through port k, so the channels that share a copy also
+  // share a port, whose arbiter spaces out their pairs and with them their reads. A write takes
+  // both copies for its cycle. Among reads, a beat past the head wins, then the channel after the
+  // copy's last winner.
   always_comb begin
     for (int k = 0; k < 2; k++) begin
-      first_wins[k] = read_request[2*k] && (!read_request[2*k+1]
-                      || (read_urgent[2*k] && !read_urgent[2*k+1])
-                      || (read_urgent[2*k] == read_urgent[2*k+1] && !turn[k]));
-      read_grant[2*k] = !write_go && first_wins[k];
-      read_grant[2*k+1] = !write_go && read_request[2*k+1] && !first_wins[k];
-      copy_read[k] = !write_go && (read_request[2*k] || read_request[2*k+1]);
-      copy_address[k] = write_go ? pending_index : (first_wins[k] ? read_context[2*k] : read_context[2*k+1]);
-      copy_step[k] = first_wins[k] ? read_step[2*k] : read_step[2*k+1];
+      for (int c = 0; c < 4; c++) begin
+        copy_request[k][c] = read_request[c] && read_port[c] == 1'(k);
+        copy_urgent[k][c] = copy_request[k][c] && read_urgent[c];
+      end
+      copy_eligible[k] = copy_urgent[k] != 4'd0 ? copy_urgent[k] : copy_request[k];
+
+      copy_wins[k] = 4'd0;
+      winner[k] = 2'd0;
+      for (int step = 3; step >= 0; step--) begin
+        if (copy_eligible[k][2'(last_winner[k] + 2'(step) + 2'd1)]) begin
+          copy_wins[k] = 4'd1 << 2'(last_winner[k] + 2'(step) + 2'd1);
+          winner[k] = 2'(last_winner[k] + 2'(step) + 2'd1);
+        end
+      end
+
+      copy_read[k] = !write_go && copy_request[k] != 4'd0;
+      copy_address[k] = write_go ? pending_index : read_context[winner[k]];
+      copy_step[k] = read_step[winner[k]];
+    end
+
+    for (int c = 0; c < 4; c++) begin
+      read_grant[c] = !write_go && (copy_wins[0][c] || copy_wins[1][c]);
     end
   end
 
@@ -112,7 +136,7 @@
     end
     for (int k = 0; k < 2; k++) begin
       issue_address[k] <= copy_address[k];
-      issue_second[k] <= !first_wins[k];
+      issue_channel[k] <= winner[k];
       issue_step[k] <= copy_step[k];
     end
   end
@@ -136,13 +160,13 @@
   // Read tracking
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      turn <= 2'b00;
+      last_winner <= {2'd3, 2'd3};
       return_valid <= 2'b00;
     end else begin
       for (int k = 0; k < 2; k++) begin
         return_valid[k] <= issue_read[k];
         if (copy_read[k]) begin
-          turn[k] <= first_wins[k];
+          last_winner[k] <= winner[k];
         end
       end
     end
@@ -150,27 +174,41 @@
 
   always_ff @(posedge clk) begin
     for (int k = 0; k < 2; k++) begin
-      return_second[k] <= issue_second[k];
+      return_channel[k] <= issue_channel[k];
       return_step[k] <= issue_step[k];
     end
   end
 
   // Held entries
+  // A channel's reads go to one copy a cycle, so at most one copy returns to it in a cycle, also
+  // when its port has just changed.
   always_comb begin
     for (int c = 0; c < 4; c++) begin
-      returned[c] = return_valid[c/2] && return_second[c/2] == c[0];
-      entry_base[c] = returned[c] ? copy_base[c/2] : held_base[c];
-      entry_shift[c] = returned[c] ? copy_shift[c/2] : held_shift[c];
-      entry_step[c] = returned[c] ? return_step[c/2] : held_step[c];
+      returned_first[c] = return_valid[0] && return_channel[0] == 2'(c);
+      returned_second[c] = return_valid[1] && return_channel[1] == 2'(c);
+      returned[c] = returned_first[c] || returned_second[c];
+      if (returned_first[c]) begin
+        entry_base[c] = copy_base[0];
+        entry_shift[c] = copy_shift[0];
+        entry_step[c] = return_step[0];
+      end else if (returned_second[c]) begin
+        entry_base[c] = copy_base[1];
+        entry_shift[c] = copy_shift[1];
+        entry_step[c] = return_step[1];
+      end else begin
+        entry_base[c] = held_base[c];
+        entry_shift[c] = held_shift[c];
+        entry_step[c] = held_step[c];
+      end
     end
   end
 
   always_ff @(posedge clk) begin
     for (int c = 0; c < 4; c++) begin
       if (returned[c]) begin
-        held_base[c] <= copy_base[c/2];
-        held_shift[c] <= copy_shift[c/2];
-        held_step[c] <= return_step[c/2];
+        held_base[c] <= entry_base[c];
+        held_shift[c] <= entry_shift[c];
+        held_step[c] <= entry_step[c];
       end
     end
   end
--- a/rtl/age_lane.sv
+++ b/rtl/age_lane.sv
@@ -28,6 +28,7 @@
   // Landing port
   input  logic         port_select,
   output logic         port_next,
+  output logic         port_active,
   output logic         pair_offer,
   input  logic         pair_grant,
   output logic [41:0]  pair_base,
@@ -344,6 +345,8 @@
     end
   end
 
+  assign port_active = active_port;
+
   // Port map change, only with nothing outstanding
   assign port_next = !hold_valid && outstanding == 8'd0 ? port_select : active_port;
 
--- a/rtl/age_port.sv
+++ b/rtl/age_port.sv
@@ -42,42 +42,29 @@
   logic [3:0]   masked;
   logic [3:0]   pick;
   logic [3:0]   granted;
-  logic         address_next_ready;
-  logic         data_next_ready;
+  logic [2:0]   address_free;
+  logic [2:0]   data_free;
+  logic         address_taken;
+  logic         data_taken;
   logic         room;
+  logic         picked;
   logic         push;
   logic [1:0]   winner;
   logic [41:0]  picked_base;
   logic [4:0]   picked_shift;
   logic [7:0]   picked_step;
   logic [8:0]   picked_offset;
-  logic [4:0]   address_advance;
   logic         entry_valid;
   logic [1:0]   entry_id;
   logic [41:0]  entry_base;
   logic [4:0]   entry_shift;
   logic [7:0]   entry_step;
   logic [8:0]   entry_offset;
-  logic         shift_valid;
-  logic [1:0]   shift_id;
-  logic [41:0]  shift_base;
-  logic [41:0]  shift_units;
-  logic [41:0]  shift_offset;
-  logic         save_valid;
-  logic [1:0]   save_id;
-  logic [41:0]  save_sum;
-  logic [41:0]  save_carry;
-  logic         low_valid;
-  logic [1:0]   low_id;
-  logic [20:0]  low_units;
-  logic         low_carry;
-  logic [20:0]  low_high_sum;
-  logic [20:0]  low_high_carry;
-  logic         sum_valid;
-  logic [1:0]   sum_id;
-  logic [41:0]  sum_units;
+  logic [41:0]  entry_units;
   logic [511:0] picked_data;
   logic [63:0]  picked_strobe;
+  logic [1:0]   data_halves;
+  logic [1:0]   wstrb_halves;
 
   // Fixed burst fields
   assign awlen = 8'd0;
@@ -86,10 +73,11 @@
   assign wlast = 1'b1;
 
   // Round robin a cycle ahead, channels after the last pick first
-  // A channel is picked only when both skids will have room in the next cycle, so every pick is
-  // a grant and the lanes see their grant straight from a register.
+  // A channel is picked only when both queues have a free place for it, so every pick is a grant
+  // and the lanes see their grant straight from a register.
   assign masked = request & after_last;
-  assign room = data_next_ready && address_next_ready;
+  assign room = data_free != 3'd0 && address_free != 3'd0;
+  assign picked = pick != 4'd0;
 
   always_comb begin
     for (int c = 0; c < 4; c++) begin
@@ -114,6 +102,24 @@
   end
 
   assign push = granted != 4'd0;
+
+  // Free places of each queue, taken at the pick and given back a cycle after the handshake
+  // W leaves its queue two cycles after the grant and AW three. A slave that waits for AWVALID
+  // before WREADY takes W a cycle after AW at the earliest, five cycles after the pick, so five W
+  // places and four AW places keep one write a cycle.
+  assign address_taken = awvalid && awready;
+  assign data_taken = wvalid && wready;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      address_free <= 3'd4;
+      data_free <= 3'd5;
+    end else begin
+      address_free <= address_free - 3'(picked) + 3'(address_taken);
+      data_free <= data_free - 3'(picked) + 3'(data_taken);
+    end
+  end
+
   assign grant = granted;
   assign winner = {granted[3] || granted[2], granted[3] || granted[1]};
 
@@ -135,52 +141,17 @@
     end
   end
 
-  // Sum of two half words and a carry by a parallel prefix, five levels of carry logic
-  function automatic logic [21:0] prefix_add(logic [20:0] left, logic [20:0] right, logic carry);
-    logic [21:0] generate_bits;
-    logic [21:0] propagate_bits;
-    logic [20:0] half_sum;
-    half_sum = left ^ right;
-    generate_bits = {left & right, carry};
-    propagate_bits = {left ^ right, 1'b0};
-    for (int span = 1; span < 22; span = span * 2) begin
-      for (int i = 21; i >= span; i--) begin
-        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
-        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
-      end
-    end
-    return {generate_bits[21], half_sum ^ generate_bits[20:0]};
-  endfunction
-
-  // Address pipeline, in 64-byte units
-  // Five stages stand between the grant and the address skid, so AW follows its W by five
-  // cycles or more. The stages move together, and only while the skid can take a word.
-  // Copies of the skid's ready drive the stage enables, one for each stage.
-  always_ff @(posedge clk) begin
-    if (!reset_n) begin
-      address_advance <= '1;
-    end else begin
-      address_advance <= {5{address_next_ready}};
-    end
-  end
-
+  // Address, in 64-byte units, a cycle after the grant
+  // The low six bits of the shifted step are cut, so a step_shift below 6 still gives an aligned
+  // address.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       entry_valid <= 1'b0;
-      shift_valid <= 1'b0;
-      save_valid <= 1'b0;
-      low_valid <= 1'b0;
-      sum_valid <= 1'b0;
-    end else if (address_advance[0]) begin
+    end else begin
       entry_valid <= push;
-      shift_valid <= entry_valid;
-      save_valid <= shift_valid;
-      low_valid <= save_valid;
-      sum_valid <= low_valid;
     end
   end
 
-  // Entry fields of the granted pair
   always_ff @(posedge clk) begin
     if (push) begin
       entry_id <= winner;
@@ -191,72 +162,34 @@
     end
   end
 
-  // Shift the step
-  // The low six bits of the shifted step are cut, so a step_shift below 6 still gives an
-  // aligned address.
-  always_ff @(posedge clk) begin
-    if (address_advance[1]) begin
-      shift_id <= entry_id;
-      shift_base <= entry_base;
-      shift_units <= (42'(entry_step) << entry_shift) >> 6;
-      shift_offset <= 42'(entry_offset);
-    end
-  end
-
-  // Save base, step and offset as sum and carry
-  always_ff @(posedge clk) begin
-    if (address_advance[2]) begin
-      save_id <= shift_id;
-      save_sum <= shift_base ^ shift_units ^ shift_offset;
-      save_carry <= ((shift_base & shift_units) | (shift_base & shift_offset)
-                    | (shift_units & shift_offset)) << 1;
-    end
-  end
-
-  // Add the low half, keep its carry
-  always_ff @(posedge clk) begin
-    if (address_advance[3]) begin
-      low_id <= save_id;
-      {low_carry, low_units} <= prefix_add(save_sum[20:0], save_carry[20:0], 1'b0);
-      low_high_sum <= save_sum[41:21];
-      low_high_carry <= save_carry[41:21];
-    end
-  end
+  assign entry_units = entry_base + ((42'(entry_step) << entry_shift) >> 6) + 42'(entry_offset);
 
-  // Add the high half with the carry
-  always_ff @(posedge clk) begin
-    if (address_advance[4]) begin
-      sum_id <= low_id;
-      sum_units[20:0] <= low_units;
-      sum_units[41:21] <= 21'(prefix_add(low_high_sum, low_high_carry, low_carry));
-    end
-  end
+  // Address and data queues
+  // Only the two halves' strobes are kept, because a half is written whole or not at all.
+  assign data_halves = {picked_strobe[32], picked_strobe[0]};
 
-  // Address and data skids
-  age_skid #(.WIDTH(50)) u_address (
+  age_write_queue #(.WIDTH(50), .DEPTH(4)) u_address (
     .clk       (clk),
     .reset_n   (reset_n),
-    .in_valid  (sum_valid),
-    .in_ready  (),
-    .next_ready (address_next_ready),
-    .in_data   ({sum_id, sum_units, 6'd0}),
+    .in_valid  (entry_valid),
+    .in_data   ({entry_id, entry_units, 6'd0}),
     .out_valid (awvalid),
     .out_ready (awready),
     .out_data  ({awid, awaddr})
   );
 
-  age_skid #(.WIDTH(576)) u_data (
+  age_write_queue #(.WIDTH(514), .DEPTH(5)) u_data (
     .clk       (clk),
     .reset_n   (reset_n),
     .in_valid  (push),
-    .in_ready  (),
-    .next_ready (data_next_ready),
-    .in_data   ({picked_strobe, picked_data}),
+    .in_data   ({data_halves, picked_data}),
     .out_valid (wvalid),
     .out_ready (wready),
-    .out_data  ({wstrb, wdata})
+    .out_data  ({wstrb_halves, wdata})
   );
 
+  assign wstrb = {{32{wstrb_halves[1]}}, {32{wstrb_halves[0]}}};
+
   // Write responses
   always_ff @(posedge clk) begin
     if (!reset_n) begin
--- a/rtl/age_top.sv
+++ b/rtl/age_top.sv
@@ -141,6 +141,7 @@
   logic [7:0]        table_index;
   logic [3:0]        read_request;
   logic [3:0]        read_urgent;
+  logic [3:0]        read_port;
   logic [3:0][7:0]   read_context;
   logic [3:0][7:0]   read_step;
   logic [3:0]        read_grant;
@@ -310,6 +311,7 @@
     .write_data    (context_write_data),
     .read_request  (read_request),
     .read_urgent   (read_urgent),
+    .read_port     (read_port),
     .read_context  (read_context),
     .read_step     (read_step),
     .read_grant    (read_grant),
@@ -335,6 +337,7 @@
     .write_index     (table_index),
     .read_request    (read_request),
     .read_urgent     (read_urgent),
+    .read_port       (read_port),
     .read_context    (read_context),
     .read_step       (read_step),
     .read_grant      (read_grant),
--- a/rtl/age_write_queue.sv
+++ b/rtl/age_write_queue.sv
@@ -0,0 +1,84 @@
+// Write channel queue
+
+module age_write_queue #(
+  parameter int WIDTH = 8,
+  parameter int DEPTH = 4
+) (
+  input  logic             clk,
+  input  logic             reset_n,
+
+  input  logic             in_valid,
+  input  logic [WIDTH-1:0] in_data,
+
+  output logic             out_valid,
+  input  logic             out_ready,
+  output logic [WIDTH-1:0] out_data
+);
+
+  // The output register is one of the DEPTH places, the rest are stored entries. The sender keeps
+  // count of free places, so in_valid never finds the queue full.
+  localparam int STORED = DEPTH - 1;
+  localparam int INDEX_BITS = $clog2(STORED);
+  localparam int COUNT_BITS = $clog2(DEPTH);
+
+  logic [STORED-1:0][WIDTH-1:0] stored_data;
+  logic [COUNT_BITS-1:0]        stored_count;
+  logic [INDEX_BITS-1:0]        write_index;
+  logic [INDEX_BITS-1:0]        read_index;
+  logic                         out_free;
+  logic                         stored_any;
+  logic                         take_stored;
+  logic                         keep_input;
+
+  assign out_free = !out_valid || out_ready;
+  assign stored_any = stored_count != '0;
+  assign take_stored = out_free && stored_any;
+
+  // The input is kept in a stored entry unless it goes straight to the output register
+  assign keep_input = in_valid && !(out_free && !stored_any);
+
+  // Output register
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      out_valid <= 1'b0;
+    end else if (out_free) begin
+      out_valid <= stored_any || in_valid;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (out_free) begin
+      out_data <= stored_any ? stored_data[read_index] : in_data;
+    end
+  end
+
+  // Pointers and count of stored entries
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      stored_count <= '0;
+      write_index <= '0;
+      read_index <= '0;
+    end else begin
+      stored_count <= stored_count + COUNT_BITS'(keep_input) - COUNT_BITS'(take_stored);
+      if (keep_input) begin
+        write_index <= write_index == INDEX_BITS'(STORED - 1) ? '0 : write_index + 1'b1;
+      end
+      if (take_stored) begin
+        read_index <= read_index == INDEX_BITS'(STORED - 1) ? '0 : read_index + 1'b1;
+      end
+    end
+  end
+
+  // Stored entries
+  // An entry is written on every input at the write pointer, also when the input goes straight to
+  // the output register, so that out_ready stays off the entries' enables. The entries take enables
+  // rather than clock gates, because the top's clock tree has no levels below a gate.
+  always_ff @(posedge clk) begin
+    for (int i = 0; i < STORED; i++) begin
+      if (in_valid && write_index == INDEX_BITS'(i)) begin
+        stored_data[i] <= in_data;
+      end
+    end
+  end
+
+endmodule
--- a/rtl/age_xbar.sv
+++ b/rtl/age_xbar.sv
@@ -18,6 +18,7 @@
   input  logic [7:0]        write_index,
   output logic [3:0]        read_request,
   output logic [3:0]        read_urgent,
+  output logic [3:0]        read_port,
   output logic [3:0][7:0]   read_context,
   output logic [3:0][7:0]   read_step,
   input  logic [3:0]        read_grant,
@@ -101,6 +102,7 @@
       .entry_step     (entry_step[c]),
       .port_select    (port_map[c]),
       .port_next       (port_next[c]),
+      .port_active     (read_port[c]),
       .pair_offer      (pair_offer[c]),
       .pair_grant     (pair_grant[c]),
       .pair_base      (pair_base[c]),
--- a/tb/age_tb.sv
+++ b/tb/age_tb.sv
@@ -163,6 +163,8 @@
   int aw_stall_percent[2];
   int w_stall_percent[2];
   bit landing_hold[2];
+  bit w_after_aw[2];
+  bit aw_after_w[2];
   int b_latency_min = 4;
   int b_latency_max = 20;
   int b_error_epochs[$];
@@ -616,8 +618,11 @@
     end
 
     for (int p = 0; p < 2; p++) begin
-      awready[p] <= !landing_hold[p] && !chance(aw_stall_percent[p]);
-      wready[p] <= !landing_hold[p] && !chance(w_stall_percent[p]);
+      // A slave may hold WREADY until it has the AW, or AWREADY until it has the W
+      awready[p] <= !landing_hold[p] && !chance(aw_stall_percent[p]) &&
+                    (!aw_after_w[p] || w_fifo[p].size() != 0);
+      wready[p] <= !landing_hold[p] && !chance(w_stall_percent[p]) &&
+                   (!w_after_aw[p] || aw_fifo[p].size() != 0);
       if (b_fifo[p].size() != 0 && b_fifo[p][0].due <= cycle) begin
         bvalid[p] <= 1'b1;
         bid[p] <= b_fifo[p][0].id;
@@ -917,6 +922,8 @@
       aw_stall_percent[p] = 0;
       w_stall_percent[p] = 0;
       landing_hold[p] = 0;
+      w_after_aw[p] = 0;
+      aw_after_w[p] = 0;
     end
     cq_stall_percent = 0;
     cq_hold = 0;
@@ -945,6 +952,7 @@
   task automatic run_tests();
     string names[$];
     int from;
+    int seed;
     from = 0;
     for (int i = 0; i <= test_list.len(); i++) begin
       if (i < test_list.len() && test_list[i] != ",") continue;
@@ -959,6 +967,12 @@
         apply_reset(8);
         cycles(4);
       end
+
+      // Reseed where the run gives this test a seed of its own (+seed_NAME)
+      if ($value$plusargs({"seed_", test_name, "=%d"}, seed)) begin
+        $display("test %s, seed %0d", test_name, seed);
+        random_source = new(seed);
+      end
       test_start = cycle;
       run_test();
     end
--- a/tb/age_tb_tests.svh
+++ b/tb/age_tb_tests.svh
@@ -992,6 +992,206 @@
     drain(3000);
   endtask
 
+  // Landed beats of every channel over a window
+  task automatic measure_landing(int length, output int rate[4]);
+    for (int c = 0; c < 4; c++)
+      for (int k = 0; k < 3; k++) begin
+        stream_first[c][k] = -1;
+        stream_count[c][k] = 0;
+      end
+    measure_start = cycle + 1;
+    measure_length = length;
+    measuring = 1;
+    cycles(length + 120);
+    measuring = 0;
+    for (int c = 0; c < 4; c++) begin
+      rate[c] = stream_count[c][2] * 1000 / length;
+      if (rate[c] > 1000) rate[c] = 1000;
+      $display("  ch%0d on lnd%0d: %0d beats landed in %0d cycles, %0d per mille", c,
+               model.landing_port(c), stream_count[c][2], length, rate[c]);
+    end
+  endtask
+
+  // Fail every channel of a mask that lands below its bound
+  function void expect_landed(int rate[4], logic [3:0] channels, int bound, string setting,
+                              inout int lowest);
+    for (int c = 0; c < 4; c++) begin
+      if (!channels[c]) continue;
+      if (rate[c] < lowest) lowest = rate[c];
+      if (rate[c] < bound)
+        fail($sformatf("ch%0d landed %0d per mille %s, below %0d", c, rate[c], setting, bound));
+    end
+  endfunction
+
+  // Landing-only chunks of 2 to 16 beats into slaves that order AW and W
+  task automatic test_landing_order();
+    int rate[4];
+    int lowest;
+    cycle_limit = 9000;
+    setup_contexts();
+    b_latency_min = 8;
+    b_latency_max = 24;
+    engine_forward_percent = 0;
+    engine_length_weight = '{25, 25, 25, 25};
+    lowest = 1000;
+
+    $display("map %b, WREADY only while the slave holds an AW without its W", model.port_map);
+    w_after_aw = '{1, 1};
+    start_engine(5);
+    cycles(300);
+    measure_landing(1000, rate);
+    expect_landed(rate, 4'b1111, 1000, "with WREADY after AW", lowest);
+
+    $display("AWREADY only while the slave holds a W without its AW");
+    w_after_aw = '{0, 0};
+    aw_after_w = '{1, 1};
+    cycles(200);
+    measure_landing(1000, rate);
+    expect_landed(rate, 4'b1111, 1000, "with AWREADY after W", lowest);
+    $display("landing_order: lowest %0d per mille", lowest);
+    drain(3000);
+  endtask
+
+  // Six slots a group, each opened for 32 two-beat chunks that land only
+  localparam int ROTATION_STEPS = 6;
+  localparam int ROTATION_CHUNKS = 32;
+  bit rotation_stop;
+  int rotation_running;
+
+  // Open the slots of one group of a channel, each with a step of its own
+  task automatic open_group(int c, int group, output longint asked);
+    int slot;
+    for (int k = 0; k < ROTATION_STEPS; k++) begin
+      slot = ROTATION_STEPS * group + k;
+      if (model.slot_open(c, slot)) $display("  ch%0d waits for slot %0d to close", c, slot);
+      while (model.slot_open(c, slot)) @(posedge clk);
+    end
+    asked = cycle;
+    for (int k = 0; k < ROTATION_STEPS; k++) begin
+      ctl_queue[c].push_back(open_packet(ROTATION_STEPS * group + k, engine_contexts[c][k % 4],
+                                         engine_next_step[c], ROTATION_CHUNKS, 1'b0, 0, 0, 1'b0));
+      engine_next_step[c]++;
+    end
+  endtask
+
+  // Feed a channel one chunk of each open step in turn, three groups in rotation
+  // The next group is opened halfway through a group, so the turn never waits for an open.
+  task automatic rotate_steps(int c);
+    int group;
+    int slot;
+    longint asked;
+    longint next_asked;
+    bit next_open;
+    group = 0;
+    open_group(c, group, asked);
+    forever begin
+      for (int k = 0; k < ROTATION_STEPS; k++) begin
+        slot = ROTATION_STEPS * group + k;
+        while (open_seen[c][slot] < asked || cycle < open_seen[c][slot] + open_settle) @(posedge clk);
+      end
+      next_open = 0;
+      for (int j = 0; j < ROTATION_CHUNKS; j++) begin
+        if (j == ROTATION_CHUNKS / 2 && !rotation_stop) begin
+          open_group(c, (group + 1) % 3, next_asked);
+          next_open = 1;
+        end
+        for (int k = 0; k < ROTATION_STEPS; k++) begin
+          while (rx_queue[c].size() > 2) @(posedge clk);
+          push_chunk(c, ROTATION_STEPS * group + k, j, 0, 1'b0, -1, 0);
+        end
+      end
+      if (!next_open) break;
+      group = (group + 1) % 3;
+      asked = next_asked;
+    end
+    rotation_running--;
+  endtask
+
+  // Rate a map gives a channel: full rate with at most two channels on its port, else the share
+  function automatic int port_share(logic [3:0] map, int c);
+    int sharing;
+    sharing = 0;
+    for (int other = 0; other < 4; other++)
+      if (map[other] == map[c]) sharing++;
+    return sharing <= 2 ? 1000 : 2000 / sharing;
+  endfunction
+
+  // Two-beat chunks of six steps in turn under every port map, one port slowed in the third
+  task automatic test_landing_map();
+    int rate[4];
+    int lowest;
+    int margin;
+    int bound;
+    longint asked;
+    logic [3:0] map;
+    cycle_limit = 34000;
+    setup_contexts();
+    b_latency_min = 4;
+    b_latency_max = 4;
+    lowest = 1000;
+
+    $display("map 1110 before traffic: ch0 alone on lnd0");
+    asked = cycle;
+    write_port_map(0, 4'b1110);
+    while (map_written < asked) @(posedge clk);
+    cycles(20);
+    rotation_stop = 0;
+    rotation_running = 4;
+    for (int c = 0; c < 4; c++) begin
+      automatic int channel = c;
+      fork
+        rotate_steps(channel);
+      join_none
+    end
+    cycles(300);
+    measure_landing(1000, rate);
+    expect_landed(rate, 4'b0001, 1000, "alone on lnd0", lowest);
+    expect_landed(rate, 4'b1110, 666, "three on lnd1", lowest);
+
+    $display("map 0001 under traffic: ch0 alone on lnd1");
+    remap_under_traffic(1, 4'b0001, 300);
+    cycles(200);
+    measure_landing(1000, rate);
+    expect_landed(rate, 4'b0001, 1000, "alone on lnd1", lowest);
+    expect_landed(rate, 4'b1110, 666, "three on lnd0", lowest);
+
+    $display("map 1001 under traffic, lnd1 ready in half of the cycles: ch1 and ch2 on lnd0");
+    aw_stall_percent[1] = 50;
+    w_stall_percent[1] = 50;
+    remap_under_traffic(2, 4'b1001, 300);
+    cycles(200);
+    measure_landing(1000, rate);
+    expect_landed(rate, 4'b0110, 1000, "on the ready lnd0", lowest);
+    $display("landing_map: lowest %0d per mille where the rule asks for full rate or the port share", lowest);
+    aw_stall_percent[1] = 0;
+    w_stall_percent[1] = 0;
+
+    // Visit the other thirteen maps, so that each port serves every set of channels once
+    // An arbiter fault of one table copy can show only while a given set of channels shares its port.
+    $display("the other thirteen maps under traffic, both ports ready");
+    margin = 1000;
+    for (int value = 0; value < 16; value++) begin
+      map = 4'(value);
+      if (map == 4'b1110 || map == 4'b0001 || map == 4'b1001) continue;
+      $display("map %b under traffic", map);
+      remap_under_traffic(value % 4, map, 300);
+      cycles(200);
+      measure_landing(1000, rate);
+      for (int c = 0; c < 4; c++) begin
+        bound = port_share(map, c);
+        if (rate[c] - bound < margin) margin = rate[c] - bound;
+        if (rate[c] < bound)
+          fail($sformatf("ch%0d landed %0d per mille under map %b, below %0d", c, rate[c], map,
+                         bound));
+      end
+    end
+    $display("landing_map: least margin %0d per mille over the bound in the other 13 maps", margin);
+
+    rotation_stop = 1;
+    while (rotation_running != 0) @(posedge clk);
+    drain(3000);
+  endtask
+
   // Credit ledger of the runs below: granted at the open, returned on a control lane, applied as
   // chunks forwarded
   int ledger_granted;
@@ -1362,6 +1562,8 @@
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
+      "landing_order": test_landing_order();
+      "landing_map": test_landing_map();
       "stalls": test_stalls();
       "config": test_config();
       "multipart": test_multipart();
