diff --git a/rtl/age_channel.sv b/rtl/age_channel.sv
index 078cee6..ae86564 100644
--- a/rtl/age_channel.sv
+++ b/rtl/age_channel.sv
@@ -171,6 +171,7 @@ module age_channel #(
   logic                        inject_ready;
   logic [39:0]                 inject_token;
   logic                        ring_credit;
+  credit_payload_t             ring_payload;
 
   // Decode the receive stream
   age_ingest #(
@@ -207,6 +208,7 @@ module age_channel #(
 
   // Keep the slot table and credit
   assign ring_credit = take_valid && take_token[32:31] == TOKEN_CREDIT;
+  assign ring_payload = credit_payload_t'(take_token[30:0]);
 
   age_credit #(
     .STEP_SLOTS (STEP_SLOTS)
@@ -228,10 +230,14 @@ module age_channel #(
     .own_slot          (own_slot),
     .own_step_low      (own_step_low),
     .own_count         (own_count),
-    .ring_valid        (ring_credit),
-    .ring_slot         (take_token[21:16]),
-    .ring_step_low     (take_token[11:8]),
-    .ring_count        (take_token[7:0]),
+    .first_valid       (ring_credit),
+    .first_slot        (ring_payload.first.slot),
+    .first_step_low    (ring_payload.first.step_low),
+    .first_count       (ring_payload.first.count),
+    .second_valid      (ring_credit && ring_payload.second_valid),
+    .second_slot       (ring_payload.second.slot),
+    .second_step_low   (ring_payload.second.step_low),
+    .second_count      (ring_payload.second.count),
     .check_select      (beat_select),
     .check_slot        (beat_slot),
     .take              (take),
diff --git a/rtl/age_control.sv b/rtl/age_control.sv
index 96e1337..4008a6e 100644
--- a/rtl/age_control.sv
+++ b/rtl/age_control.sv
@@ -67,8 +67,6 @@ module age_control #(
   logic            open_in_range;
   logic            opening;
   logic            open_ready;
-  logic            merged;
-  logic            allocated;
   logic            table_done;
   logic            config_done;
   token_t          credit_out;
@@ -82,16 +80,31 @@ module age_control #(
   logic [TABLE_ENTRIES-1:0][5:0] entry_slot;
   logic [TABLE_ENTRIES-1:0][3:0] entry_step_low;
   logic [TABLE_ENTRIES-1:0][7:0] entry_count;
+  logic [TABLE_ENTRIES-1:0][TABLE_ENTRIES-1:0] entry_older;
   logic [TABLE_ENTRIES-1:0]      entry_match;
+  logic [TABLE_ENTRIES-1:0]      entry_first;
+  logic [TABLE_ENTRIES-1:0]      entry_partner;
+  logic [TABLE_ENTRIES-1:0]      entry_second;
   logic [TABLE_ENTRIES-1:0]      entry_sending;
-  logic [$clog2(TABLE_ENTRIES)-1:0] send_index;
-  logic [$clog2(TABLE_ENTRIES)-1:0] take_pointer;
-  logic [$clog2(TABLE_ENTRIES)-1:0] send_pointer;
+  logic [TABLE_ENTRIES-1:0]      entry_over;
+  logic [TABLE_ENTRIES-1:0][7:0] entry_rest;
+  logic [TABLE_ENTRIES-1:0]      entry_write;
+  logic [TABLE_ENTRIES-1:0]      entry_back;
   logic [$clog2(TABLE_ENTRIES)-1:0] match_index;
   logic [$clog2(TABLE_ENTRIES)-1:0] free_index;
   logic            any_match;
   logic            any_free;
+  logic            remote_credit;
+  logic [7:0]      merge_base;
   logic [8:0]      merged_count;
+  logic [1:0]      first_channel;
+  logic [5:0]      first_slot;
+  logic [3:0]      first_step_low;
+  logic [7:0]      first_count;
+  logic [5:0]      second_slot;
+  logic [3:0]      second_step_low;
+  logic [7:0]      second_count;
+  credit_payload_t credit_payload;
 
   // Learn the channel number
   always_ff @(posedge clk) begin
@@ -200,71 +213,175 @@ module age_control #(
   end
 
   // Merge remote credits
-  // Entries are sent in the order they were taken, so that a busy destination cannot keep an
-  // older credit for another one waiting.
-  assign send_index = send_pointer;
-  assign entry_sending = (credit_token_valid && credit_token_ready)
-                         ? TABLE_ENTRIES'(1) << send_index : '0;
+  // A credit also merges into an entry that is being sent, into what the token leaves of it, so
+  // that no second entry for the same slot and step can open beside it.
+  assign remote_credit = head_pop && is_credit && !local_credit;
 
   always_comb begin
     entry_match = '0;
     for (int j = 0; j < TABLE_ENTRIES; j++) begin
-      entry_match[j] = entry_valid[j] && !entry_sending[j] && entry_channel[j] == credit.channel
+      entry_match[j] = entry_valid[j] && entry_channel[j] == credit.channel
                        && entry_slot[j] == credit.slot && entry_step_low[j] == credit.step_low;
     end
   end
 
   assign any_match = entry_match != '0;
-  assign any_free = !entry_valid[take_pointer] || entry_sending[take_pointer];
+  assign any_free = !(&entry_valid);
   assign match_index = credit_token_select(entry_match);
-  assign free_index = take_pointer;
-  assign merged_count = {1'b0, entry_count[match_index]} + {1'b0, credit.count};
-  assign merged = any_match && !merged_count[8];
-  assign allocated = !any_match && any_free;
-  assign table_done = merged || allocated;
+  assign free_index = credit_token_select(~entry_valid);
+  assign merge_base = any_match ? entry_rest[match_index] : 8'd0;
+  assign merged_count = {1'b0, merge_base} + {1'b0, credit.count};
+  assign table_done = (any_match || any_free) && !merged_count[8];
+
+  always_comb begin
+    for (int j = 0; j < TABLE_ENTRIES; j++) begin
+      entry_write[j] = remote_credit && (any_match ? entry_match[j] : 32'(free_index) == j);
+    end
+  end
+
+  // Pick the oldest entry, then the oldest other slot of its channel
+  always_comb begin
+    for (int i = 0; i < TABLE_ENTRIES; i++) begin
+      entry_first[i] = entry_valid[i];
+      for (int j = 0; j < TABLE_ENTRIES; j++) begin
+        if (j != i && entry_valid[j] && !entry_older[i][j]) begin
+          entry_first[i] = 1'b0;
+        end
+      end
+    end
+  end
+
+  always_comb begin
+    first_channel = '0;
+    first_slot = '0;
+    first_step_low = '0;
+    first_count = '0;
+    for (int j = 0; j < TABLE_ENTRIES; j++) begin
+      first_channel = first_channel | (entry_first[j] ? entry_channel[j] : 2'd0);
+      first_slot = first_slot | (entry_first[j] ? entry_slot[j] : 6'd0);
+      first_step_low = first_step_low | (entry_first[j] ? entry_step_low[j] : 4'd0);
+      first_count = first_count | (entry_first[j] ? entry_count[j] : 8'd0);
+    end
+  end
+
+  always_comb begin
+    for (int j = 0; j < TABLE_ENTRIES; j++) begin
+      entry_partner[j] = 1'b0;
+      for (int i = 0; i < TABLE_ENTRIES; i++) begin
+        if (i != j && entry_first[i] && entry_channel[i] == entry_channel[j]
+            && entry_slot[i] != entry_slot[j]) begin
+          entry_partner[j] = entry_valid[j];
+        end
+      end
+    end
+  end
+
+  always_comb begin
+    for (int i = 0; i < TABLE_ENTRIES; i++) begin
+      entry_second[i] = entry_partner[i];
+      for (int j = 0; j < TABLE_ENTRIES; j++) begin
+        if (j != i && entry_partner[j] && !entry_older[i][j]) begin
+          entry_second[i] = 1'b0;
+        end
+      end
+    end
+  end
+
+  always_comb begin
+    second_slot = '0;
+    second_step_low = '0;
+    second_count = '0;
+    for (int j = 0; j < TABLE_ENTRIES; j++) begin
+      second_slot = second_slot | (entry_second[j] ? entry_slot[j] : 6'd0);
+      second_step_low = second_step_low | (entry_second[j] ? entry_step_low[j] : 4'd0);
+      second_count = second_count | (entry_second[j] ? entry_count[j] : 8'd0);
+    end
+  end
+
+  // Keep what a token leaves of each entry
+  assign entry_sending = (credit_token_valid && credit_token_ready)
+                         ? entry_first | entry_second : '0;
+
+  always_comb begin
+    for (int j = 0; j < TABLE_ENTRIES; j++) begin
+      entry_over[j] = entry_count[j] > ENTRY_COUNT_MAX;
+      if (!entry_sending[j]) begin
+        entry_rest[j] = entry_count[j];
+      end else if (entry_over[j]) begin
+        entry_rest[j] = entry_count[j] - ENTRY_COUNT_MAX;
+      end else begin
+        entry_rest[j] = 8'd0;
+      end
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       entry_valid <= '0;
-      take_pointer <= '0;
-      send_pointer <= '0;
     end else begin
-      entry_valid <= entry_valid & ~entry_sending;
-      if (head_pop && is_credit && !local_credit && allocated) begin
-        entry_valid[free_index] <= 1'b1;
-        take_pointer <= take_pointer + 1'b1;
-      end
-      if (entry_sending != '0) begin
-        send_pointer <= send_pointer + 1'b1;
-      end
+      entry_valid <= entry_write | (entry_valid & ~(entry_sending & ~entry_over));
     end
   end
 
   always_ff @(posedge clk) begin
-    if (head_pop && is_credit && !local_credit) begin
-      if (merged) begin
-        entry_count[match_index] <= merged_count[7:0];
-      end else begin
-        entry_channel[free_index] <= credit.channel;
-        entry_slot[free_index] <= credit.slot;
-        entry_step_low[free_index] <= credit.step_low;
-        entry_count[free_index] <= credit.count;
+    for (int j = 0; j < TABLE_ENTRIES; j++) begin
+      if (entry_write[j]) begin
+        entry_channel[j] <= credit.channel;
+        entry_slot[j] <= credit.slot;
+        entry_step_low[j] <= credit.step_low;
+        entry_count[j] <= merged_count[7:0];
+      end else if (entry_sending[j]) begin
+        entry_count[j] <= entry_rest[j];
+      end
+    end
+  end
+
+  // Keep the order of entries
+  // A new entry and every entry that a token took from go behind the others. Only the pairs above
+  // the diagonal are stored. The order bits have no reset, because the order is read only
+  // between valid entries, and a pair is set when the first of the two is taken.
+  assign entry_back = entry_sending | (entry_write & ~entry_valid);
+
+  for (genvar i = 0; i < TABLE_ENTRIES; i++) begin : g_order
+    assign entry_older[i][i] = 1'b0;
+
+    for (genvar j = i + 1; j < TABLE_ENTRIES; j++) begin : g_pair
+      logic older;
+
+      always_ff @(posedge clk) begin
+        if (entry_back[j] && !entry_back[i]) begin
+          older <= 1'b1;
+        end else if (entry_back[i] && !entry_back[j]) begin
+          older <= 1'b0;
+        end
       end
+
+      assign entry_older[i][j] = older;
+      assign entry_older[j][i] = !older;
     end
   end
 
+  // Build the token, at most 31 credits an entry
+  always_comb begin
+    credit_payload.second_valid = entry_second != '0;
+    credit_payload.second.slot = second_slot;
+    credit_payload.second.step_low = second_step_low;
+    credit_payload.second.count = entry_count_field(second_count);
+    credit_payload.first.slot = first_slot;
+    credit_payload.first.step_low = first_step_low;
+    credit_payload.first.count = entry_count_field(first_count);
+  end
+
   always_comb begin
     credit_out = '0;
     credit_out.valid = 1'b1;
-    credit_out.destination = {1'b0, entry_channel[send_index]};
+    credit_out.destination = {1'b0, first_channel};
     credit_out.source = node_id;
     credit_out.kind = TOKEN_CREDIT;
-    credit_out.payload[21:16] = entry_slot[send_index];
-    credit_out.payload[11:8] = entry_step_low[send_index];
-    credit_out.payload[7:0] = entry_count[send_index];
+    credit_out.payload = credit_payload;
   end
 
-  assign credit_token_valid = entry_valid[send_pointer];
+  assign credit_token_valid = entry_valid != '0;
   assign credit_token = credit_out;
 
   // Pass on configuration parts
@@ -299,6 +416,11 @@ module age_control #(
   assign config_token_valid = config_held;
   assign config_token = config_out;
 
+  // Limit a count to one token entry
+  function automatic logic [4:0] entry_count_field(input logic [7:0] count);
+    entry_count_field = count > ENTRY_COUNT_MAX ? 5'd31 : count[4:0];
+  endfunction
+
   // Find the lowest set entry
   function automatic logic [$clog2(TABLE_ENTRIES)-1:0] credit_token_select(
     input logic [TABLE_ENTRIES-1:0] entries
diff --git a/rtl/age_credit.sv b/rtl/age_credit.sv
index efe8780..85ae8d7 100644
--- a/rtl/age_credit.sv
+++ b/rtl/age_credit.sv
@@ -26,11 +26,15 @@ module age_credit #(
   input  logic [3:0]                  own_step_low,
   input  logic [7:0]                  own_count,
 
-  // Credit from the ring
-  input  logic                        ring_valid,
-  input  logic [5:0]                  ring_slot,
-  input  logic [3:0]                  ring_step_low,
-  input  logic [7:0]                  ring_count,
+  // Credit from the ring, two entries for different slots
+  input  logic                        first_valid,
+  input  logic [5:0]                  first_slot,
+  input  logic [3:0]                  first_step_low,
+  input  logic [4:0]                  first_count,
+  input  logic                        second_valid,
+  input  logic [5:0]                  second_slot,
+  input  logic [3:0]                  second_step_low,
+  input  logic [4:0]                  second_count,
 
   // Head-of-line check
   input  logic [STEP_SLOTS-1:0]       check_select,
@@ -57,63 +61,87 @@ module age_credit #(
 
   // Refill lanes, first stage
   logic       own_in_range;
-  logic       ring_in_range;
   logic       own_hit;
-  logic       ring_hit;
-  logic       ring_opening;
+  logic       first_hit;
+  logic       second_hit;
   logic       own_hit_q;
   logic [5:0] own_slot_q;
   logic [7:0] own_count_q;
-  logic       ring_hit_q;
-  logic [5:0] ring_slot_q;
-  logic [7:0] ring_count_q;
-  logic [5:0] open_slot_q;
+  logic [4:0] first_count_q;
+  logic [4:0] second_count_q;
+  logic       own_first_q;
+  logic       own_second_q;
+  logic       take_first_q;
+  logic       take_second_q;
+  logic       open_first_q;
+  logic       open_second_q;
   logic [7:0] open_credit_q;
 
   // Refill lanes, second stage
-  logic       same_slot;
+  logic [4:0] own_ring_count;
+  logic [4:0] take_ring_count;
+  logic [4:0] open_ring_count;
   logic [8:0] own_refill;
-  logic [8:0] ring_refill;
   logic [8:0] check_refill;
   logic [8:0] open_refill;
   logic [7:0] own_value;
-  logic [7:0] ring_value;
+  logic [7:0] first_value;
+  logic [7:0] second_value;
+  logic       first_nonzero;
+  logic       second_nonzero;
   logic [7:0] open_value;
   logic [7:0] take_value;
   logic [5:0] take_slot_q;
   logic [STEP_SLOTS-1:0] own_select;
-  logic [STEP_SLOTS-1:0] ring_select;
+  logic [STEP_SLOTS-1:0] first_select;
+  logic [STEP_SLOTS-1:0] second_select;
   logic [STEP_SLOTS-1:0] open_select;
   logic [STEP_SLOTS-1:0] take_select;
   logic [7:0] own_counter;
-  logic [7:0] ring_counter;
+  logic [7:0] first_counter;
+  logic [7:0] second_counter;
   logic [7:0] take_counter;
 
   // Check head-of-line credit
   assign credit_available = |(nonzero & check_select);
 
   // Match refills to open slots
-  // A ring credit in the cycle of an open is compared with the new step, so it is not lost
-  // between the old and the new contents of the slot.
   assign own_in_range = 32'(own_slot) < STEP_SLOTS;
-  assign ring_in_range = 32'(ring_slot) < STEP_SLOTS;
-  assign ring_opening = open_valid && open_slot == ring_slot;
   assign own_hit = own_valid && own_in_range && !(open_valid && open_slot == own_slot)
                    && slot_open[own_slot[SLOT_BITS-1:0]]
                    && slot_step[own_slot[SLOT_BITS-1:0]][3:0] == own_step_low;
-  assign ring_hit = ring_valid && ring_in_range
-                    && (ring_opening
-                        ? open_step[3:0] == ring_step_low
-                        : slot_open[ring_slot[SLOT_BITS-1:0]]
-                          && slot_step[ring_slot[SLOT_BITS-1:0]][3:0] == ring_step_low);
+
+  always_comb begin
+    first_hit = ring_hit(first_valid, first_slot, first_step_low);
+    second_hit = ring_hit(second_valid, second_slot, second_step_low);
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       own_hit_q <= 1'b0;
-      ring_hit_q <= 1'b0;
     end else begin
       own_hit_q <= own_hit;
-      ring_hit_q <= ring_hit;
+    end
+  end
+
+  // Register which ring entry meets each other lane
+  // The two entries of a token never address one slot, so each lane and each slot takes at most
+  // one of them, and the second stage only chooses between the two counts.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      own_first_q <= 1'b0;
+      own_second_q <= 1'b0;
+      take_first_q <= 1'b0;
+      take_second_q <= 1'b0;
+      open_first_q <= 1'b0;
+      open_second_q <= 1'b0;
+    end else begin
+      own_first_q <= own_hit && first_hit && own_slot == first_slot;
+      own_second_q <= own_hit && second_hit && own_slot == second_slot;
+      take_first_q <= first_hit && check_slot == first_slot;
+      take_second_q <= second_hit && check_slot == second_slot;
+      open_first_q <= first_hit && open_slot == first_slot;
+      open_second_q <= second_hit && open_slot == second_slot;
     end
   end
 
@@ -121,12 +149,14 @@ module age_credit #(
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       own_select <= '0;
-      ring_select <= '0;
+      first_select <= '0;
+      second_select <= '0;
       open_select <= '0;
       take_select <= '0;
     end else begin
       own_select <= own_hit ? STEP_SLOTS'(1) << own_slot : '0;
-      ring_select <= ring_hit ? STEP_SLOTS'(1) << ring_slot : '0;
+      first_select <= first_hit ? STEP_SLOTS'(1) << first_slot : '0;
+      second_select <= second_hit ? STEP_SLOTS'(1) << second_slot : '0;
       open_select <= open_valid ? STEP_SLOTS'(1) << open_slot : '0;
       take_select <= take ? check_select : '0;
     end
@@ -135,9 +165,8 @@ module age_credit #(
   always_ff @(posedge clk) begin
     own_slot_q <= own_slot;
     own_count_q <= own_count;
-    ring_slot_q <= ring_slot;
-    ring_count_q <= ring_count;
-    open_slot_q <= open_slot;
+    first_count_q <= first_count;
+    second_count_q <= second_count;
     open_credit_q <= open_credit;
     take_slot_q <= check_slot;
   end
@@ -145,27 +174,37 @@ module age_credit #(
   // Add refills per lane
   // Credits from the own lane and the ring for one slot in one cycle are both added, and a take
   // of the same slot gives counter - 1 + refill. The take is applied a cycle after the check,
-  // which no check can see, because first beats of chunks are at least two cycles apart.
-  assign same_slot = own_hit_q && ring_hit_q && own_slot_q == ring_slot_q;
-  assign own_refill = {1'b0, own_count_q} + (same_slot ? {1'b0, ring_count_q} : 9'd0);
-  assign ring_refill = {1'b0, ring_count_q} + (same_slot ? {1'b0, own_count_q} : 9'd0);
+  // which no check can see, because first beats of chunks are at least two cycles apart. The ring
+  // lanes leave out an own credit for their slot, because the own lane wins that slot and adds both.
+  assign own_ring_count = (own_first_q ? first_count_q : 5'd0)
+                          | (own_second_q ? second_count_q : 5'd0);
+  assign take_ring_count = (take_first_q ? first_count_q : 5'd0)
+                           | (take_second_q ? second_count_q : 5'd0);
+  assign open_ring_count = (open_first_q ? first_count_q : 5'd0)
+                           | (open_second_q ? second_count_q : 5'd0);
+  assign own_refill = {1'b0, own_count_q} + {4'd0, own_ring_count};
   assign check_refill = (own_hit_q && own_slot_q == take_slot_q ? {1'b0, own_count_q} : 9'd0)
-                        + (ring_hit_q && ring_slot_q == take_slot_q ? {1'b0, ring_count_q} : 9'd0);
+                        + {4'd0, take_ring_count};
 
   always_comb begin
     own_counter = '0;
-    ring_counter = '0;
+    first_counter = '0;
+    second_counter = '0;
     take_counter = '0;
     for (int i = 0; i < STEP_SLOTS; i++) begin
       own_counter = own_counter | (own_select[i] ? counter[i] : 8'd0);
-      ring_counter = ring_counter | (ring_select[i] ? counter[i] : 8'd0);
+      first_counter = first_counter | (first_select[i] ? counter[i] : 8'd0);
+      second_counter = second_counter | (second_select[i] ? counter[i] : 8'd0);
       take_counter = take_counter | (take_select[i] ? counter[i] : 8'd0);
     end
   end
 
   assign own_value = saturate({2'b00, own_counter} + {1'b0, own_refill});
-  assign ring_value = saturate({2'b00, ring_counter} + {1'b0, ring_refill});
-  assign open_refill = (ring_hit_q && ring_slot_q == open_slot_q) ? {1'b0, ring_count_q} : 9'd0;
+  assign first_value = saturate({2'b00, first_counter} + {5'd0, first_count_q});
+  assign second_value = saturate({2'b00, second_counter} + {5'd0, second_count_q});
+  assign first_nonzero = first_value != 8'd0;
+  assign second_nonzero = second_value != 8'd0;
+  assign open_refill = {4'd0, open_ring_count};
   assign open_value = saturate({2'b00, open_credit_q} + {1'b0, open_refill});
   assign take_value = saturate({2'b00, take_counter} + {1'b0, check_refill} - 10'd1);
 
@@ -230,13 +269,29 @@ module age_credit #(
       end else if (own_select[i]) begin
         counter[i] <= own_value;
         nonzero[i] <= own_value != 8'd0;
-      end else if (ring_select[i]) begin
-        counter[i] <= ring_value;
-        nonzero[i] <= ring_value != 8'd0;
+      end else if (first_select[i] || second_select[i]) begin
+        counter[i] <= second_select[i] ? second_value : first_value;
+        nonzero[i] <= second_select[i] ? second_nonzero : first_nonzero;
       end
     end
   end
 
+  // Match a ring entry to its slot
+  // An entry in the cycle of an open of its slot is compared with the new step, so it is not lost
+  // between the old and the new contents of the slot.
+  function automatic logic ring_hit(input logic valid, input logic [5:0] slot,
+                                    input logic [3:0] step_low);
+    logic in_range;
+    logic opening;
+    in_range = 32'(slot) < STEP_SLOTS;
+    opening = open_valid && open_slot == slot;
+    ring_hit = valid && in_range
+               && (opening
+                   ? open_step[3:0] == step_low
+                   : slot_open[slot[SLOT_BITS-1:0]]
+                     && slot_step[slot[SLOT_BITS-1:0]][3:0] == step_low);
+  endfunction
+
   // Saturate at 255
   function automatic logic [7:0] saturate(input logic [9:0] sum);
     saturate = sum > 10'd255 ? 8'd255 : sum[7:0];
diff --git a/rtl/age_pkg.sv b/rtl/age_pkg.sv
index a61f902..0fc9888 100644
--- a/rtl/age_pkg.sv
+++ b/rtl/age_pkg.sv
@@ -83,15 +83,23 @@ package age_pkg;
   localparam logic [1:0] TOKEN_CONFIG = 2'd2;
   localparam logic [1:0] TOKEN_COMPLETION = 2'd3;
 
-  // Credit token payload
+  // Credit token entry
   typedef struct packed {
-    logic [8:0] unused_30;
     logic [5:0] slot;
-    logic [3:0] unused_15;
     logic [3:0] step_low;
-    logic [7:0] count;
+    logic [4:0] count;
+  } credit_entry_t;
+
+  // Credit token payload, two slots of one channel
+  typedef struct packed {
+    logic          second_valid;
+    credit_entry_t second;
+    credit_entry_t first;
   } credit_payload_t;
 
+  // Largest count of one token entry
+  localparam logic [7:0] ENTRY_COUNT_MAX = 8'd31;
+
   // Configuration token payload
   typedef struct packed {
     logic [1:0]  part;
