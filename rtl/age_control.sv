// Control-lane intake
module age_control #(
  parameter int STEP_SLOTS = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Control lane
  input  logic                   rx_ctl_valid,
  output logic                   rx_ctl_ready,
  input  logic [63:0]            rx_ctl_data,

  // Channel number from the ring
  input  logic                   take_valid,
  input  logic [39:0]            take_token,
  output logic [2:0]             node_id,

  // Credit for the own channel
  output logic                   own_valid,
  output logic [5:0]             own_slot,
  output logic [3:0]             own_step_low,
  output logic [7:0]             own_count,

  // Slot open
  output logic                   clear_start,
  output logic [5:0]             clear_slot,
  input  logic                   clear_busy,
  input  logic [STEP_SLOTS-1:0]  completion_pending,
  input  logic [STEP_SLOTS-1:0]  close,
  output logic                   open_commit,
  output logic [5:0]             open_slot,
  output logic [7:0]             open_context,
  output logic [7:0]             open_step,
  output logic [6:0]             open_expected,
  output logic                   open_forward,
  output logic [7:0]             open_credit,
  output logic [5:0]             open_next_slot,
  output logic                   open_next_forward,

  // Tokens for the ring
  output logic                   credit_token_valid,
  input  logic                   credit_token_ready,
  output logic [39:0]            credit_token,
  output logic                   config_token_valid,
  input  logic                   config_token_ready,
  output logic [39:0]            config_token
);
  import age_pkg::*;

  localparam int SLOT_BITS = $clog2(STEP_SLOTS);

  localparam int TABLE_ENTRIES = 4;

  logic            node_known;
  logic            head_valid;
  logic [63:0]     head_data;
  logic            head_pop;
  credit_packet_t  credit;
  open_packet_t    open;
  config_packet_t  configuration;
  logic [3:0]      kind;
  logic            is_credit;
  logic            is_open;
  logic            is_config;
  logic            local_credit;
  logic            open_in_range;
  logic            opening;
  logic            open_ready;
  logic            merged;
  logic            allocated;
  logic            table_done;
  logic            config_done;
  token_t          credit_out;
  token_t          config_out;
  logic            config_held;
  logic [28:0]     config_data;
  logic [1:0]      config_part;

  logic [TABLE_ENTRIES-1:0]      entry_valid;
  logic [TABLE_ENTRIES-1:0][1:0] entry_channel;
  logic [TABLE_ENTRIES-1:0][5:0] entry_slot;
  logic [TABLE_ENTRIES-1:0][3:0] entry_step_low;
  logic [TABLE_ENTRIES-1:0][7:0] entry_count;
  logic [TABLE_ENTRIES-1:0]      entry_match;
  logic [TABLE_ENTRIES-1:0]      entry_sending;
  logic [$clog2(TABLE_ENTRIES)-1:0] send_index;
  logic [$clog2(TABLE_ENTRIES)-1:0] take_pointer;
  logic [$clog2(TABLE_ENTRIES)-1:0] send_pointer;
  logic [$clog2(TABLE_ENTRIES)-1:0] match_index;
  logic [$clog2(TABLE_ENTRIES)-1:0] free_index;
  logic            any_match;
  logic            any_free;
  logic [8:0]      merged_count;

  // Learn the channel number
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_known <= 1'b0;
      node_id <= 3'd0;
    end else if (take_valid && take_token[32:31] == TOKEN_NUMBERING) begin
      node_known <= 1'b1;
      node_id <= take_token[2:0];
    end
  end

  // Register the lane, held off until numbered
  age_skid_buffer #(
    .WIDTH (64)
  ) u_lane (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (node_known),
    .in_valid  (rx_ctl_valid),
    .in_ready  (rx_ctl_ready),
    .in_data   (rx_ctl_data),
    .out_valid (head_valid),
    .out_data  (head_data),
    .out_pop   (head_pop)
  );

  // Decode the packet
  assign credit = credit_packet_t'(head_data);
  assign open = open_packet_t'(head_data);
  assign configuration = config_packet_t'(head_data);
  assign kind = head_data[63:60];
  assign is_credit = kind == CONTROL_CREDIT;
  assign is_open = kind == CONTROL_OPEN;
  assign is_config = kind == CONTROL_CONFIG;
  assign local_credit = {1'b0, credit.channel} == node_id;
  assign open_in_range = 32'(open.slot) < STEP_SLOTS;

  always_comb begin
    if (!node_known || !head_valid) begin
      head_pop = 1'b0;
    end else if (is_credit) begin
      head_pop = local_credit || table_done;
    end else if (is_open) begin
      head_pop = !open_in_range || open_ready;
    end else if (is_config) begin
      head_pop = config_done;
    end else begin
      head_pop = 1'b1;
    end
  end

  // Apply credit for the own channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid <= 1'b0;
    end else begin
      own_valid <= head_pop && is_credit && local_credit;
    end
  end

  always_ff @(posedge clk) begin
    own_slot <= credit.slot;
    own_step_low <= credit.step_low;
    own_count <= credit.count;
  end

  // Clear the rows, then commit the open
  // The commit also waits while the slot's completion is still to be sent, because the record
  // is built from the slot's fields.
  assign open_ready = opening && !clear_start && !clear_busy
                      && !completion_pending[open.slot[SLOT_BITS-1:0]]
                      && !close[open.slot[SLOT_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opening <= 1'b0;
      clear_start <= 1'b0;
      open_commit <= 1'b0;
    end else begin
      clear_start <= node_known && head_valid && is_open && open_in_range
                     && !opening && !clear_start;
      if (clear_start) begin
        opening <= 1'b1;
      end else if (open_ready) begin
        opening <= 1'b0;
      end
      open_commit <= open_ready;
    end
  end

  assign clear_slot = open.slot;

  always_ff @(posedge clk) begin
    if (open_ready) begin
      open_slot <= open.slot;
      open_context <= open.context_index;
      open_step <= open.step;
      open_expected <= {1'b0, open.expected_minus_one} + 7'd1;
      open_forward <= open.forward;
      open_credit <= open.initial_credit;
      open_next_slot <= open.next_slot;
      open_next_forward <= open.next_forward;
    end
  end

  // Merge remote credits
  // Entries are sent in the order they were taken, so that a busy destination cannot keep an
  // older credit for another one waiting.
  assign send_index = send_pointer;
  assign entry_sending = (credit_token_valid && credit_token_ready)
                         ? TABLE_ENTRIES'(1) << send_index : '0;

  always_comb begin
    entry_match = '0;
    for (int j = 0; j < TABLE_ENTRIES; j++) begin
      entry_match[j] = entry_valid[j] && !entry_sending[j] && entry_channel[j] == credit.channel
                       && entry_slot[j] == credit.slot && entry_step_low[j] == credit.step_low;
    end
  end

  assign any_match = entry_match != '0;
  assign any_free = !entry_valid[take_pointer] || entry_sending[take_pointer];
  assign match_index = credit_token_select(entry_match);
  assign free_index = take_pointer;
  assign merged_count = {1'b0, entry_count[match_index]} + {1'b0, credit.count};
  assign merged = any_match && !merged_count[8];
  assign allocated = !any_match && any_free;
  assign table_done = merged || allocated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      take_pointer <= '0;
      send_pointer <= '0;
    end else begin
      entry_valid <= entry_valid & ~entry_sending;
      if (head_pop && is_credit && !local_credit && allocated) begin
        entry_valid[free_index] <= 1'b1;
        take_pointer <= take_pointer + 1'b1;
      end
      if (entry_sending != '0) begin
        send_pointer <= send_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop && is_credit && !local_credit) begin
      if (merged) begin
        entry_count[match_index] <= merged_count[7:0];
      end else begin
        entry_channel[free_index] <= credit.channel;
        entry_slot[free_index] <= credit.slot;
        entry_step_low[free_index] <= credit.step_low;
        entry_count[free_index] <= credit.count;
      end
    end
  end

  always_comb begin
    credit_out = '0;
    credit_out.valid = 1'b1;
    credit_out.destination = {1'b0, entry_channel[send_index]};
    credit_out.source = node_id;
    credit_out.kind = TOKEN_CREDIT;
    credit_out.payload[21:16] = entry_slot[send_index];
    credit_out.payload[11:8] = entry_step_low[send_index];
    credit_out.payload[7:0] = entry_count[send_index];
  end

  assign credit_token_valid = entry_valid[send_pointer];
  assign credit_token = credit_out;

  // Pass on configuration parts
  assign config_done = !config_held || config_token_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_held <= 1'b0;
    end else if (head_pop && is_config) begin
      config_held <= 1'b1;
    end else if (config_token_ready) begin
      config_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop && is_config) begin
      config_part <= configuration.part;
      config_data <= configuration.data;
    end
  end

  always_comb begin
    config_out = '0;
    config_out.valid = 1'b1;
    config_out.destination = NODE_TOP;
    config_out.source = node_id;
    config_out.kind = TOKEN_CONFIG;
    config_out.payload = {config_part, config_data};
  end

  assign config_token_valid = config_held;
  assign config_token = config_out;

  // Find the lowest set entry
  function automatic logic [$clog2(TABLE_ENTRIES)-1:0] credit_token_select(
    input logic [TABLE_ENTRIES-1:0] entries
  );
    credit_token_select = '0;
    for (int j = TABLE_ENTRIES - 1; j >= 0; j--) begin
      if (entries[j]) begin
        credit_token_select = $clog2(TABLE_ENTRIES)'(j);
      end
    end
  endfunction

endmodule
