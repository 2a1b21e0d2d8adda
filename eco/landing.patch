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
@@ -3,6 +3,7 @@
 module age_port (
   input  logic              clk,
   input  logic              reset_n,
+  input  logic              scan_en,
 
   // Pair requests for the next cycle, and this cycle's grants
   input  logic [3:0]        request,
@@ -42,42 +43,29 @@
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
@@ -86,10 +74,11 @@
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
@@ -114,6 +103,24 @@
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
 
@@ -135,52 +142,17 @@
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
@@ -191,72 +163,36 @@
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
+    .scan_en   (scan_en),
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
+    .scan_en   (scan_en),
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
@@ -324,6 +326,7 @@
   age_xbar u_xbar (
     .clk             (clk),
     .reset_n         (top_reset_n),
+    .scan_en         (scan_en),
     .lnd_valid       (lnd_valid),
     .lnd_ready       (lnd_ready),
     .lnd_data        (lnd_data),
@@ -335,6 +338,7 @@
     .write_index     (table_index),
     .read_request    (read_request),
     .read_urgent     (read_urgent),
+    .read_port       (read_port),
     .read_context    (read_context),
     .read_step       (read_step),
     .read_grant      (read_grant),
--- a/rtl/age_write_queue.sv
+++ b/rtl/age_write_queue.sv
@@ -0,0 +1,90 @@
+// Write channel queue
+
+module age_write_queue #(
+  parameter int WIDTH = 8,
+  parameter int DEPTH = 4
+) (
+  input  logic             clk,
+  input  logic             reset_n,
+  input  logic             scan_en,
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
+  logic [STORED-1:0]            entry_clk;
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
+  // Stored entries, each behind its own clock gate
+  // An entry is written on every input at the write pointer, also when the input goes straight to
+  // the output register, so that out_ready stays off the gates' enables.
+  for (genvar i = 0; i < STORED; i++) begin : g_entry
+    age_clock_gate u_gate (
+      .clk       (clk),
+      .enable    (in_valid && write_index == INDEX_BITS'(i)),
+      .scan_en   (scan_en),
+      .gated_clk (entry_clk[i])
+    );
+
+    always_ff @(posedge entry_clk[i]) begin
+      stored_data[i] <= in_data;
+    end
+  end
+
+endmodule
--- a/rtl/age_xbar.sv
+++ b/rtl/age_xbar.sv
@@ -3,6 +3,7 @@
 module age_xbar (
   input  logic              clk,
   input  logic              reset_n,
+  input  logic              scan_en,
 
   // Partition landing streams
   input  logic [3:0]        lnd_valid,
@@ -18,6 +19,7 @@
   input  logic [7:0]        write_index,
   output logic [3:0]        read_request,
   output logic [3:0]        read_urgent,
+  output logic [3:0]        read_port,
   output logic [3:0][7:0]   read_context,
   output logic [3:0][7:0]   read_step,
   input  logic [3:0]        read_grant,
@@ -101,6 +103,7 @@
       .entry_step     (entry_step[c]),
       .port_select    (port_map[c]),
       .port_next       (port_next[c]),
+      .port_active     (read_port[c]),
       .pair_offer      (pair_offer[c]),
       .pair_grant     (pair_grant[c]),
       .pair_base      (pair_base[c]),
@@ -127,6 +130,7 @@
     age_port u_port (
       .clk              (clk),
       .reset_n          (reset_n),
+      .scan_en          (scan_en),
       .request          (port_request[p]),
       .grant            (port_grant[p]),
       .address_base     (pair_base),
